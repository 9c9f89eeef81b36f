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

  // TEST BYPASS
  // Test mode hands the pin straight to the logic, so that scan capture controls the reset. The
  // select is built from kit cells because synthesis mapped an inferred one with a consensus term,
  // which kept the raw reset on the logic with test_mode at 0.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1(raw_reset_n),
    .A2(test_mode),
    .B1(second_stage),
    .B2(test_mode_n),
    .Y(reset_n)
  );

endmodule
