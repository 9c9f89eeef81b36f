// Single-port SRAM wrapper over the kit's 256-word macros.
module fde_sram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic                     clk,
  input  logic                     chip_enable,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  // MACRO BY WIDTH
  if (BITS == 256) begin : g_wide
    fakeram7_256x256 u_macro (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (BITS == 128) begin : g_medium
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else begin : g_narrow
    fakeram7_256x32 u_macro (
      .clk(clk),
      .ce_in(chip_enable),
      .we_in(write_enable),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end

endmodule
