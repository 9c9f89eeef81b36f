// Reset synchronizer: asserts at once, releases on the second clock edge.
module fde_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // These two stages are the only flops with an asynchronous clear, and stay out of the scan chains.
  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode hands the pin straight to the logic, so that scan capture controls the reset.
  assign reset_n = test_mode ? raw_reset_n : second_stage;

endmodule
