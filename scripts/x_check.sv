`timescale 1ns / 1ps

module x_check;

  localparam int CLK_RESET_CYCLES = 16;
  localparam int PCLK_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 600;  // clk cycles after the rst_n release
  localparam int FIRST_CHECKED_EDGE = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic spec_ready;
  logic coef_ready;
  logic soft_valid;
  logic [31:0] soft_data;
  wire [15:0] scan_out;

  fde dut (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .preset_n(preset_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out),
    .apb_addr(apb_addr), .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write),
    .apb_wdata(32'd0), .apb_strb(4'd0), .apb_prot(3'd0),
    .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .spec_valid(1'b0), .spec_data(48'd0), .spec_ready(spec_ready),
    .coef_valid(1'b0), .coef_data(128'd0), .coef_ready(coef_ready),
    .soft_valid(soft_valid), .soft_data(soft_data)
  );

  always #0.4444 clk = ~clk;
  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // CHECKS
  // Outputs are judged at every edge from the fourth in reset, while both resets are asserted and after.
  int clk_edges = 0;
  int pclk_edges = 0;
  int unknown = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges >= FIRST_CHECKED_EDGE && $isunknown({spec_ready, coef_ready, soft_valid, soft_data})) begin
      if (unknown < 10)
        $display("%t: unknown on clk outputs: spec_ready %b coef_ready %b soft_valid %b soft_data %h",
                 $realtime, spec_ready, coef_ready, soft_valid, soft_data);
      unknown++;
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges >= FIRST_CHECKED_EDGE && $isunknown({apb_ready, apb_slverr, apb_rdata})) begin
      if (unknown < 10)
        $display("%t: unknown on APB outputs: apb_ready %b apb_slverr %b apb_rdata %h",
                 $realtime, apb_ready, apb_slverr, apb_rdata);
      unknown++;
    end
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_addr = address;
    apb_sel = 1'b1;
    @(negedge pclk);
    apb_enable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge pclk);
      if (apb_ready === 1'b1) break;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // RESETS AND TRAFFIC
  initial begin
    repeat (PCLK_RESET_CYCLES) @(negedge pclk);
    preset_n = 1'b1;
    apb_read(12'h000);
    apb_read(12'h030);
  end

  initial begin
    repeat (CLK_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECKED_CYCLES) @(negedge clk);
    apb_read(12'h008);
    if (unknown) $fatal(1, "X CHECK FAIL: %0d edges with an unknown control output", unknown);
    $display("X CHECK PASS: %0d clk and %0d pclk edges checked", clk_edges - FIRST_CHECKED_EDGE + 1,
             pclk_edges - FIRST_CHECKED_EDGE + 1);
    $finish;
  end

endmodule
