// Behavioural model of the fakeram7_256x32 single-port SRAM: read before write, output held while idle.
module fakeram7_256x32 (
  output logic [32-1:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [32-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [32-1:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
