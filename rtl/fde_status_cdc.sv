// Status snapshot crossing from clk to pclk over a four-phase handshake.
module fde_status_cdc #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic             clk_reset_n,
  input  logic [WIDTH-1:0] status,
  input  logic             pclk,
  input  logic             pclk_reset_n,
  output logic [WIDTH-1:0] snapshot
);

  // A request that the pclk synchronizer caught just before a clk reset still
  // loads the held word about two pclk periods later, while the reset has
  // cleared the acknowledge synchronizer. The holding register therefore stays
  // frozen for 33 clk cycles after the release (29 ns), twice the worst drain.
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;

  logic [WIDTH-1:0] holding;      // never reset
  logic             request;
  logic             acknowledge_sync;
  logic [4:0]       drain_count;
  logic             drained;
  logic             launch;
  logic             request_sync;
  logic             acknowledge;
  logic             load;

  // CLK SIDE
  assign drained = (drain_count == 5'd0);
  assign launch = clk_reset_n && drained && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      drain_count <= DRAIN_CYCLES;
    end else if (!drained) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      holding <= status;
    end
  end

  fde_sync u_acknowledge_sync (
    .clk(clk),
    .reset_n(clk_reset_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // PCLK SIDE
  fde_sync u_request_sync (
    .clk(pclk),
    .reset_n(pclk_reset_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign load = request_sync && !acknowledge;

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      snapshot <= '0;
    end else if (load) begin
      snapshot <= holding;
    end
  end

endmodule
