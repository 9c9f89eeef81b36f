// Counter clear crossing from pclk to clk over a four-phase handshake.
module fde_clear_cdc (
  input  logic pclk,
  input  logic pclk_reset_n,
  input  logic clear_write,
  input  logic clk,
  input  logic clk_reset_n,
  output logic clear_counters
);

  logic pending;
  logic request;
  logic acknowledge_sync;
  logic waiting;
  logic launch;
  logic request_sync;
  logic acknowledge;

  // PCLK SIDE
  assign waiting = request && !acknowledge_sync;
  assign launch = pending && !request && !acknowledge_sync;

  // A write while the request still waits for its acknowledge is merged with
  // it. A later one is kept and sent once the handshake is back at rest.
  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      pending <= 1'b0;
    end else if (launch) begin
      pending <= 1'b0;
    end else if (clear_write && !waiting) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  fde_sync u_acknowledge_sync (
    .clk(pclk),
    .reset_n(pclk_reset_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // CLK SIDE
  fde_sync u_request_sync (
    .clk(clk),
    .reset_n(clk_reset_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      acknowledge <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      clear_counters <= request_sync && !acknowledge;
    end
  end

endmodule
