// One-read one-write register file macro of the transform delay lines.
module fde_sram_1r1w #(
  parameter int WORDS = 64,
  parameter int BITS = 64,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [BITS-1:0]         read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [BITS-1:0]         write_data,
  input  logic [BITS-1:0]         write_mask
);

  // MACRO SELECTION
  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk(clk),
      .wclk(clk),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end else begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .wclk(clk),
      .ren_in(read_enable),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wen_in(write_enable),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end

  // SIZE CHECK
  initial begin
    assert ((WORDS == 128 || WORDS == 64) && BITS == 64);
  end

endmodule
