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
  logic             request_delayed;  // never reset
  logic             acknowledge_sync;
  logic [4:0]       drain_count;
  logic             drained;
  logic             launch;
  logic             request_sync;
  logic [1:0]       refill;       // ones shifted in from the release
  logic             armed;
  logic             acknowledge;
  logic             load;

  // CLK SIDE
  // The reset stays out of launch, since it falls between edges and the holding register has no
  // reset. It can also reach request and the drain count at different edges, so a request that
  // the reset cut still blocks the next edge through its unreset copy. From then on the drain
  // count, loaded at every edge in reset, stops every launch until the drain has passed.
  assign drained = (drain_count == 5'd0);
  assign launch = drained && !request && !request_delayed && !acknowledge_sync;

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
    request_delayed <= request;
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

  // After preset_n alone the clk side can still hold a request raised before the reset, over a
  // word as old as the reset. That request is acknowledged without a load. A load is armed once
  // the request is seen low through a synchronizer refilled since the release.
  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      refill <= 2'b00;
      armed <= 1'b0;
    end else begin
      refill <= {refill[0], 1'b1};
      if (refill[1] && !request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign load = armed && request_sync && !acknowledge;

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
