// Multiply array: two coefficient products on the spectrum and one on the decision spectrum.
module fde_mul_array (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // OPERANDS
  input  logic        operand_valid,
  input  logic        operand_first,
  input  logic        operand_cancel,
  input  logic [47:0] spectrum,            // Y0 I, Y0 Q, Y1 I, Y1 Q from bit 0
  input  logic [23:0] coef_a,
  input  logic [23:0] coef_b,
  input  logic [23:0] coef_x,

  // DECISION SPECTRUM
  input  logic        decision_valid,
  input  logic        decision_first,
  input  logic [31:0] decision_data,

  // RESULT
  output logic        z_valid,
  output logic        z_first,
  output logic [31:0] z_data,
  output logic [1:0]  saturations
);

  // OPERAND FIELDS
  logic signed [11:0] y0_re;
  logic signed [11:0] y0_im;
  logic signed [11:0] y1_re;
  logic signed [11:0] y1_im;
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;
  logic signed [11:0] x_re;
  logic signed [11:0] x_im;

  assign y0_re = spectrum[11:0];
  assign y0_im = spectrum[23:12];
  assign y1_re = spectrum[35:24];
  assign y1_im = spectrum[47:36];
  assign a_re = coef_a[11:0];
  assign a_im = coef_a[23:12];
  assign b_re = coef_b[11:0];
  assign b_im = coef_b[23:12];
  assign x_re = coef_x[11:0];
  assign x_im = coef_x[23:12];

  // DECISION OPERAND
  // Only cancellation jobs feed the third multiplier, so its registers run on their own gated clock.
  logic               third_clock;
  logic               decision_held;
  logic               decision_held_first;
  logic signed [15:0] s_re;
  logic signed [15:0] s_im;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_held <= 1'b0;
      decision_held_first <= 1'b0;
    end else begin
      decision_held <= decision_valid;
      decision_held_first <= decision_first;
    end
  end

  fde_clock_gate u_third_gate (
    .clk(clk),
    .enable(decision_valid | decision_held),
    .test_enable(scan_en),
    .gated_clk(third_clock)
  );

  always_ff @(posedge third_clock) begin
    s_re <= decision_data[15:0];
    s_im <= decision_data[31:16];
  end

  // PRODUCTS
  // Each complex product leaves this stage as its real and imaginary sums of two products.
  logic signed [23:0] a_rr;
  logic signed [23:0] a_ii;
  logic signed [23:0] a_ri;
  logic signed [23:0] a_ir;
  logic signed [23:0] b_rr;
  logic signed [23:0] b_ii;
  logic signed [23:0] b_ri;
  logic signed [23:0] b_ir;
  logic signed [27:0] x_rr;
  logic signed [27:0] x_ii;
  logic signed [27:0] x_ri;
  logic signed [27:0] x_ir;
  logic signed [24:0] ay_re;
  logic signed [24:0] ay_im;
  logic signed [24:0] by_re;
  logic signed [24:0] by_im;
  logic signed [28:0] xs_re;
  logic signed [28:0] xs_im;

  assign a_rr = a_re * y0_re;
  assign a_ii = a_im * y0_im;
  assign a_ri = a_re * y0_im;
  assign a_ir = a_im * y0_re;
  assign b_rr = b_re * y1_re;
  assign b_ii = b_im * y1_im;
  assign b_ri = b_re * y1_im;
  assign b_ir = b_im * y1_re;
  assign x_rr = x_re * s_re;
  assign x_ii = x_im * s_im;
  assign x_ri = x_re * s_im;
  assign x_ir = x_im * s_re;

  always_ff @(posedge clk) begin
    ay_re <= 25'(a_rr) - 25'(a_ii);
    ay_im <= 25'(a_ri) + 25'(a_ir);
    by_re <= 25'(b_rr) - 25'(b_ii);
    by_im <= 25'(b_ri) + 25'(b_ir);
  end

  always_ff @(posedge third_clock) begin
    xs_re <= 29'(x_rr) - 29'(x_ii);
    xs_im <= 29'(x_ri) + 29'(x_ir);
  end

  // SUMS
  // The cancellation sum keeps one more fraction bit, and the decision term enters with a gain of 8.
  logic signed [31:0] direct_re;
  logic signed [31:0] direct_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic               product_cancel;

  assign direct_re = 32'(ay_re) + 32'(by_re);
  assign direct_im = 32'(ay_im) + 32'(by_im);

  always_ff @(posedge clk) begin
    product_cancel <= operand_cancel;
  end

  always_ff @(posedge clk) begin
    if (product_cancel) begin
      sum_re <= (direct_re <<< 1) - 32'(xs_re) + 32'sd64;
      sum_im <= (direct_im <<< 1) - 32'(xs_im) + 32'sd64;
    end else begin
      sum_re <= direct_re + 32'sd32;
      sum_im <= direct_im + 32'sd32;
    end
  end

  // ROUND AND SATURATE
  logic               sum_cancel;
  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;
  logic               high_re;
  logic               low_re;
  logic               high_im;
  logic               low_im;

  always_ff @(posedge clk) begin
    sum_cancel <= product_cancel;
  end

  assign shifted_re = sum_cancel ? sum_re >>> 7 : sum_re >>> 6;
  assign shifted_im = sum_cancel ? sum_im >>> 7 : sum_im >>> 6;
  assign high_re = shifted_re > 32'sd32767;
  assign low_re = shifted_re < -32'sd32768;
  assign high_im = shifted_im > 32'sd32767;
  assign low_im = shifted_im < -32'sd32768;

  always_ff @(posedge clk) begin
    if (high_re) begin
      z_data[15:0] <= 16'h7fff;
    end else if (low_re) begin
      z_data[15:0] <= 16'h8000;
    end else begin
      z_data[15:0] <= shifted_re[15:0];
    end
    if (high_im) begin
      z_data[31:16] <= 16'h7fff;
    end else if (low_im) begin
      z_data[31:16] <= 16'h8000;
    end else begin
      z_data[31:16] <= shifted_im[15:0];
    end
  end

  // VALID PIPELINE
  logic [1:0] valid_delay;
  logic [1:0] first_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      z_valid <= 1'b0;
      z_first <= 1'b0;
      saturations <= '0;
    end else begin
      valid_delay <= {valid_delay[0], operand_valid};
      first_delay <= {first_delay[0], operand_first};
      z_valid <= valid_delay[1];
      z_first <= first_delay[1];
      saturations <= valid_delay[1] ? 2'(high_re | low_re) + 2'(high_im | low_im) : 2'd0;
    end
  end

  // The forward job leads by exactly the offset that puts S(k) beside Y(k).
  assert property (@(posedge clk) disable iff (!reset_n)
    operand_valid & operand_cancel |-> decision_held & (operand_first == decision_held_first));

endmodule
