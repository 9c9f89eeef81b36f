// Streaming 512-point radix-2^2 transform with single-path delay feedback, one sample a cycle.
module fde_xform #(
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_data,
  output logic [4:0]  sat_count
);

  localparam int STAGES = 17;
  localparam int FLAGS = 30;
  localparam int DRAIN = fde_pkg::XFORM_LATENCY + 4;

  // ARITHMETIC HELPERS
  function automatic logic overflow(input logic signed [19:0] value);
    overflow = (value > 20'sd32767) || (value < -20'sd32768);
  endfunction

  function automatic logic [15:0] clip(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      clip = 16'h7fff;
    end else if (value < -20'sd32768) begin
      clip = 16'h8000;
    end else begin
      clip = value[15:0];
    end
  endfunction

  // Half of a sum, rounded; only 32767 - (-32768) rounds up out of range.
  function automatic logic signed [16:0] halve(input logic signed [16:0] value);
    logic signed [17:0] rounded;
    rounded = value + 18'sd1;
    halve = rounded[17:1];
  endfunction

  // Q2.14 factor W512^e, I in the low half; the inverse takes the conjugate.
  function automatic logic [31:0] twiddle(input int exponent);
    real angle;
    int cosine;
    int sine;
    angle = 2.0 * 3.141592653589793 * exponent / 512.0;
    cosine = $rtoi($floor($cos(angle) * 16384.0 + 0.5));
    sine = $rtoi($floor($sin(angle) * 16384.0 + 0.5));
    twiddle[15:0] = 16'(cosine);
    twiddle[31:16] = INVERSE ? 16'(sine) : 16'(-sine);
  endfunction

  // Factors W512^(step i) for i below entries, the rest zero.
  localparam int TABLE_ENTRIES = 382;

  function automatic logic [TABLE_ENTRIES*32-1:0] twiddle_table(input int step, input int entries);
    twiddle_table = '0;
    for (int i = 0; i < entries; i++) begin
      twiddle_table[i*32 +: 32] = twiddle(step * i);
    end
  endfunction

  // CLOCK GATE
  logic       gated_clk;
  logic       gate_enable;
  logic [9:0] drain_count;                      // cycles until the pipe is empty

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else if (in_valid) begin
      drain_count <= 10'(DRAIN);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 10'd1;
    end
  end

  // Reset opens the gate so that the synchronous reset reaches the gated flops.
  assign gate_enable = in_valid | (drain_count != '0) | !reset_n;

  fde_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // STAGE CHAIN
  // Boundary 0 is the input register and boundary 17 the last stage, each in natural position order.
  logic [31:0] chain_data [STAGES+1];
  logic        chain_valid [STAGES+1];
  logic        chain_first [STAGES+1];
  logic [8:0]  chain_position [STAGES+1];
  logic [FLAGS-1:0] saturation_flags;

  // INPUT REGISTER
  logic [31:0] input_data;
  logic        input_valid;
  logic        input_first;
  logic [8:0]  input_position;

  always_ff @(posedge gated_clk) begin
    input_data <= in_data;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_position <= '0;
    end else begin
      input_valid <= in_valid;
      input_first <= in_valid & in_first;
      input_position <= (in_valid & in_first) ? 9'd0 : input_position + 9'd1;
    end
  end

  assign chain_data[0] = input_data;
  assign chain_valid[0] = input_valid;
  assign chain_first[0] = input_first;
  assign chain_position[0] = input_position;

  // DELAY LINE PORTS
  // Butterfly j of span 2^j writes line_in[j] and reads line_out[j] 2^j - 1 cycles later.
  logic [31:0] line_in [9];
  logic [31:0] line_out [9];

  // BUTTERFLIES
  for (genvar j = 0; j < 9; j++) begin : g_butterfly
    localparam int SPAN = 1 << j;
    localparam int SLOT = INVERSE ? 2 * j : 16 - 2 * j;
    localparam bit HALVING = !INVERSE || (j == 1) || (j == 3) || (j == 5);
    localparam int COUNT_BITS = $clog2(SPAN + 1);

    logic [31:0] sample;
    logic [31:0] stored;
    logic        combine;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;
    logic signed [16:0] sum_re_scaled;
    logic signed [16:0] sum_im_scaled;
    logic signed [16:0] difference_re_scaled;
    logic signed [16:0] difference_im_scaled;
    logic [31:0] sum_scaled;
    logic [31:0] difference_scaled;
    logic [1:0]  sum_overflow;
    logic [1:0]  difference_overflow;
    logic [31:0] result;
    logic [31:0] feedback;
    logic [1:0]  saturated;
    logic [COUNT_BITS-1:0] countdown;
    logic        release_frame;
    logic        result_valid;
    logic        result_first;
    logic [8:0]  result_position;

    assign sample = chain_data[SLOT];
    assign stored = line_out[j];
    assign combine = chain_valid[SLOT] & chain_position[SLOT][j];

    // sum and difference
    assign sum_re = $signed(stored[15:0]) + $signed(sample[15:0]);
    assign sum_im = $signed(stored[31:16]) + $signed(sample[31:16]);
    assign difference_re = $signed(stored[15:0]) - $signed(sample[15:0]);
    assign difference_im = $signed(stored[31:16]) - $signed(sample[31:16]);

    if (HALVING) begin : g_halving
      assign sum_re_scaled = halve(sum_re);
      assign sum_im_scaled = halve(sum_im);
      assign difference_re_scaled = halve(difference_re);
      assign difference_im_scaled = halve(difference_im);
    end else begin : g_full
      assign sum_re_scaled = sum_re;
      assign sum_im_scaled = sum_im;
      assign difference_re_scaled = difference_re;
      assign difference_im_scaled = difference_im;
    end

    assign sum_scaled = {clip(sum_im_scaled), clip(sum_re_scaled)};
    assign difference_scaled = {clip(difference_im_scaled), clip(difference_re_scaled)};
    assign sum_overflow = {overflow(sum_im_scaled), overflow(sum_re_scaled)};
    assign difference_overflow = {overflow(difference_im_scaled), overflow(difference_re_scaled)};

    always_ff @(posedge gated_clk) begin
      result <= combine ? sum_scaled : stored;
      feedback <= combine ? difference_scaled : sample;
    end

    // Sum and difference of one component never both saturate.
    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        saturated <= 2'b00;
      end else begin
        saturated <= {2{combine}} & (sum_overflow | difference_overflow);
      end
    end

    // frame control
    assign release_frame = (countdown == COUNT_BITS'(1));

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        countdown <= '0;
        result_valid <= 1'b0;
        result_first <= 1'b0;
        result_position <= '0;
      end else begin
        if (chain_valid[SLOT] & chain_first[SLOT]) begin
          countdown <= COUNT_BITS'(SPAN);
        end else if (countdown != '0) begin
          countdown <= countdown - COUNT_BITS'(1);
        end
        result_first <= release_frame;
        result_valid <= release_frame | (result_valid & (result_position != 9'd511));
        result_position <= release_frame ? 9'd0 : result_position + 9'd1;
      end
    end

    assign line_in[j] = feedback;
    assign chain_data[SLOT+1] = result;
    assign chain_valid[SLOT+1] = result_valid;
    assign chain_first[SLOT+1] = result_first;
    assign chain_position[SLOT+1] = result_position;
    assign saturation_flags[2*j+1:2*j] = saturated;
  end

  // SHORT DELAY LINES
  assign line_out[0] = line_in[0];

  for (genvar j = 1; j < 6; j++) begin : g_short_line
    localparam int TAPS = (1 << j) - 1;

    logic [31:0] taps [TAPS];

    always_ff @(posedge gated_clk) begin
      taps[0] <= line_in[j];
      for (int k = 1; k < TAPS; k++) begin
        taps[k] <= taps[k-1];
      end
    end

    assign line_out[j] = taps[TAPS-1];
  end

  // MACRO LINE POINTERS
  // The packed lines write and read one word on odd phases, so a pair of samples shares a word.
  logic       phase;
  logic [6:0] line256_write_address;
  logic [6:0] line256_read_address;
  logic [5:0] line128_write_address;
  logic [5:0] line128_read_address;
  logic [5:0] line64_write_address;
  logic [5:0] line64_read_address;

  // Read pointers lead by two words (packed) and three words (single), which sets each line to 2^j - 1 cycles.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
      line256_write_address <= 7'd0;
      line256_read_address <= 7'd2;
      line128_write_address <= 6'd0;
      line128_read_address <= 6'd2;
      line64_write_address <= 6'd0;
      line64_read_address <= 6'd3;
    end else begin
      phase <= !phase;
      if (phase) begin
        line256_write_address <= line256_write_address + 7'd1;
        line256_read_address <= line256_read_address + 7'd1;
        line128_write_address <= line128_write_address + 6'd1;
        line128_read_address <= line128_read_address + 6'd1;
      end
      line64_write_address <= line64_write_address + 6'd1;
      line64_read_address <= line64_read_address + 6'd1;
    end
  end

  // 256-SAMPLE LINE
  logic [31:0] line256_hold;
  logic [63:0] line256_read_data;
  logic [63:0] line256_word;

  always_ff @(posedge gated_clk) begin
    line256_hold <= line_in[8];
    line256_word <= line256_read_data;
  end

  fde_sram_1r1w #(
    .WORDS(128),
    .BITS(64)
  ) u_line256 (
    .clk(gated_clk),
    .read_enable(phase),
    .read_address(line256_read_address),
    .read_data(line256_read_data),
    .write_enable(phase),
    .write_address(line256_write_address),
    .write_data({line_in[8], line256_hold}),
    .write_mask({64{1'b1}})
  );

  assign line_out[8] = phase ? line256_word[31:0] : line256_word[63:32];

  // 128-SAMPLE LINE
  logic [31:0] line128_hold;
  logic [63:0] line128_read_data;
  logic [63:0] line128_word;

  always_ff @(posedge gated_clk) begin
    line128_hold <= line_in[7];
    line128_word <= line128_read_data;
  end

  fde_sram_1r1w #(
    .WORDS(64),
    .BITS(64)
  ) u_line128 (
    .clk(gated_clk),
    .read_enable(phase),
    .read_address(line128_read_address),
    .read_data(line128_read_data),
    .write_enable(phase),
    .write_address(line128_write_address),
    .write_data({line_in[7], line128_hold}),
    .write_mask({64{1'b1}})
  );

  assign line_out[7] = phase ? line128_word[31:0] : line128_word[63:32];

  // 64-SAMPLE LINE
  logic [63:0] line64_read_data;
  logic [31:0] line64_word;

  always_ff @(posedge gated_clk) begin
    line64_word <= line64_read_data[31:0];
  end

  fde_sram_1r1w #(
    .WORDS(64),
    .BITS(64)
  ) u_line64 (
    .clk(gated_clk),
    .read_enable(1'b1),
    .read_address(line64_read_address),
    .read_data(line64_read_data),
    .write_enable(1'b1),
    .write_address(line64_write_address),
    .write_data({32'd0, line_in[6]}),
    .write_mask({{32{1'b0}}, {32{1'b1}}})
  );

  assign line_out[6] = line64_word;

  // TRIVIAL ROTATIONS
  // Rotation m turns by -j (forward) or +j (inverse) where position bits 2m+2 and 2m+1 are both set.
  for (genvar m = 0; m < 4; m++) begin : g_rotation
    localparam int SLOT = INVERSE ? 3 + 4 * m : 13 - 4 * m;

    logic [31:0] sample;
    logic        turn;
    logic signed [16:0] negated;
    logic [31:0] turned;
    logic [31:0] result;
    logic        saturated;
    logic        result_valid;
    logic        result_first;
    logic [8:0]  result_position;

    assign sample = chain_data[SLOT];
    assign turn = chain_valid[SLOT] & chain_position[SLOT][2*m+2] & chain_position[SLOT][2*m+1];

    if (INVERSE) begin : g_plus_j
      assign negated = -$signed(sample[31:16]);
      assign turned = {sample[15:0], clip(negated)};
    end else begin : g_minus_j
      assign negated = -$signed(sample[15:0]);
      assign turned = {clip(negated), sample[31:16]};
    end

    always_ff @(posedge gated_clk) begin
      result <= turn ? turned : sample;
    end

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        saturated <= 1'b0;
        result_valid <= 1'b0;
        result_first <= 1'b0;
        result_position <= '0;
      end else begin
        saturated <= turn & overflow(negated);
        result_valid <= chain_valid[SLOT];
        result_first <= chain_first[SLOT];
        result_position <= chain_position[SLOT];
      end
    end

    assign chain_data[SLOT+1] = result;
    assign chain_valid[SLOT+1] = result_valid;
    assign chain_first[SLOT+1] = result_first;
    assign chain_position[SLOT+1] = result_position;
    assign saturation_flags[18+m] = saturated;
  end

  // TWIDDLE MULTIPLIERS
  // Multiplier t (W32, W128, W512) takes e = STEP * (p mod 2^LOW) * (b[LOW+1] + 2 b[LOW]).
  for (genvar t = 0; t < 3; t++) begin : g_twiddle
    localparam int SLOT = INVERSE ? 5 + 4 * t : 11 - 4 * t;
    localparam int LOW = 2 * t + 3;
    localparam int STEP = 1 << (4 - 2 * t);
    localparam int ENTRIES = 3 * ((1 << LOW) - 1) + 1;
    localparam int INDEX_BITS = LOW + 2;

    localparam logic [TABLE_ENTRIES*32-1:0] FACTORS = twiddle_table(STEP, ENTRIES);

    logic [LOW-1:0]        offset;
    logic [1:0]            quarter;
    logic [INDEX_BITS-1:0] index;
    logic [31:0]           factor;
    logic [31:0]           sample_1;
    logic [31:0]           factor_1;
    logic signed [23:0]    product_rr_high;
    logic signed [23:0]    product_ii_high;
    logic signed [23:0]    product_ri_high;
    logic signed [23:0]    product_ir_high;
    logic signed [24:0]    product_rr_low;
    logic signed [24:0]    product_ii_low;
    logic signed [24:0]    product_ri_low;
    logic signed [24:0]    product_ir_low;
    logic signed [32:0]    real_sum;
    logic signed [32:0]    imaginary_sum;
    logic signed [19:0]    real_rounded;
    logic signed [19:0]    imaginary_rounded;
    logic [31:0]           result;
    logic [1:0]            saturated;
    logic [2:0]            valid_pipe;
    logic [2:0]            first_pipe;
    logic [8:0]            position_pipe [3];

    // factor lookup
    assign offset = chain_position[SLOT][LOW-1:0];
    assign quarter = chain_valid[SLOT] ? {chain_position[SLOT][LOW], chain_position[SLOT][LOW+1]} : 2'b00;
    assign index = (quarter[0] ? INDEX_BITS'(offset) : '0) + (quarter[1] ? INDEX_BITS'({offset, 1'b0}) : '0);
    assign factor = FACTORS[index*32 +: 32];

    always_ff @(posedge gated_clk) begin
      sample_1 <= chain_data[SLOT];
      factor_1 <= factor;
    end

    // partial products
    // Each product is split at bit 8 of the factor, so that the final sums share the next stage.
    always_ff @(posedge gated_clk) begin
      product_rr_high <= $signed(sample_1[15:0]) * $signed(factor_1[15:8]);
      product_ii_high <= $signed(sample_1[31:16]) * $signed(factor_1[31:24]);
      product_ri_high <= $signed(sample_1[15:0]) * $signed(factor_1[31:24]);
      product_ir_high <= $signed(sample_1[31:16]) * $signed(factor_1[15:8]);
      product_rr_low <= $signed(sample_1[15:0]) * $signed({1'b0, factor_1[7:0]});
      product_ii_low <= $signed(sample_1[31:16]) * $signed({1'b0, factor_1[23:16]});
      product_ri_low <= $signed(sample_1[15:0]) * $signed({1'b0, factor_1[23:16]});
      product_ir_low <= $signed(sample_1[31:16]) * $signed({1'b0, factor_1[7:0]});
    end

    // rounding and saturation
    assign real_sum = (33'(product_rr_high) <<< 8) + 33'(product_rr_low) - (33'(product_ii_high) <<< 8) - 33'(product_ii_low) + 33'sd8192;
    assign imaginary_sum = (33'(product_ri_high) <<< 8) + 33'(product_ri_low) + (33'(product_ir_high) <<< 8) + 33'(product_ir_low) + 33'sd8192;
    assign real_rounded = 20'(real_sum >>> 14);
    assign imaginary_rounded = 20'(imaginary_sum >>> 14);

    always_ff @(posedge gated_clk) begin
      result <= {clip(imaginary_rounded), clip(real_rounded)};
    end

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        saturated <= 2'b00;
        valid_pipe <= '0;
        first_pipe <= '0;
        position_pipe[0] <= '0;
        position_pipe[1] <= '0;
        position_pipe[2] <= '0;
      end else begin
        saturated <= {2{valid_pipe[1]}} & {overflow(imaginary_rounded), overflow(real_rounded)};
        valid_pipe <= {valid_pipe[1:0], chain_valid[SLOT]};
        first_pipe <= {first_pipe[1:0], chain_first[SLOT]};
        position_pipe[0] <= chain_position[SLOT];
        position_pipe[1] <= position_pipe[0];
        position_pipe[2] <= position_pipe[1];
      end
    end

    assign chain_data[SLOT+1] = result;
    assign chain_valid[SLOT+1] = valid_pipe[2];
    assign chain_first[SLOT+1] = first_pipe[2];
    assign chain_position[SLOT+1] = position_pipe[2];
    assign saturation_flags[22+2*t+1:22+2*t] = saturated;
  end

  // CONSTANT W8 STAGE
  // Factor W512^(64k) with k = b2 + 2 b1 on odd positions, as multiples of 11585 (diagonal) or 16384.
  localparam int W8_SLOT = INVERSE ? 1 : 15;

  logic [31:0]        w8_sample;
  logic [1:0]         w8_kind;
  logic signed [16:0] w8_total;
  logic signed [16:0] w8_delta;
  logic signed [17:0] w8_re_0;
  logic signed [17:0] w8_im_0;
  logic               w8_diagonal_0;
  logic signed [17:0] w8_re_1;
  logic signed [17:0] w8_im_1;
  logic               w8_diagonal_1;
  logic signed [31:0] w8_re_2;
  logic signed [31:0] w8_im_2;
  logic signed [19:0] w8_re_rounded;
  logic signed [19:0] w8_im_rounded;
  logic [31:0]        w8_result;
  logic [1:0]         w8_saturated;
  logic [2:0]         w8_valid_pipe;
  logic [2:0]         w8_first_pipe;
  logic [8:0]         w8_position_pipe [3];

  assign w8_sample = chain_data[W8_SLOT];
  assign w8_kind = (chain_valid[W8_SLOT] & chain_position[W8_SLOT][0]) ? {chain_position[W8_SLOT][1], chain_position[W8_SLOT][2]} : 2'd0;
  assign w8_total = $signed(w8_sample[15:0]) + $signed(w8_sample[31:16]);
  assign w8_delta = $signed(w8_sample[15:0]) - $signed(w8_sample[31:16]);

  // operand selection
  // Every signed sum is formed straight from the sample, so that one adder sits before the choice.
  logic signed [17:0] w8_sample_re;
  logic signed [17:0] w8_sample_im;
  logic signed [17:0] w8_negated_re;
  logic signed [17:0] w8_negated_im;
  logic signed [17:0] w8_negated_total;
  logic signed [17:0] w8_negated_delta;

  assign w8_sample_re = 18'(signed'(w8_sample[15:0]));
  assign w8_sample_im = 18'(signed'(w8_sample[31:16]));
  assign w8_negated_re = -w8_sample_re;
  assign w8_negated_im = -w8_sample_im;
  assign w8_negated_total = -w8_sample_re - w8_sample_im;
  assign w8_negated_delta = w8_sample_im - w8_sample_re;

  always_comb begin
    w8_re_0 = w8_sample_re;
    w8_im_0 = w8_sample_im;
    w8_diagonal_0 = 1'b0;
    if (INVERSE) begin
      case (w8_kind)
        2'd1: begin
          w8_re_0 = 18'(w8_delta);
          w8_im_0 = 18'(w8_total);
          w8_diagonal_0 = 1'b1;
        end
        2'd2: begin
          w8_re_0 = w8_negated_im;
          w8_im_0 = w8_sample_re;
        end
        2'd3: begin
          w8_re_0 = w8_negated_total;
          w8_im_0 = 18'(w8_delta);
          w8_diagonal_0 = 1'b1;
        end
        default: begin
        end
      endcase
    end else begin
      case (w8_kind)
        2'd1: begin
          w8_re_0 = 18'(w8_total);
          w8_im_0 = w8_negated_delta;
          w8_diagonal_0 = 1'b1;
        end
        2'd2: begin
          w8_re_0 = w8_sample_im;
          w8_im_0 = w8_negated_re;
        end
        2'd3: begin
          w8_re_0 = w8_negated_delta;
          w8_im_0 = w8_negated_total;
          w8_diagonal_0 = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    w8_re_1 <= w8_re_0;
    w8_im_1 <= w8_im_0;
    w8_diagonal_1 <= w8_diagonal_0;
  end

  // constant products
  always_ff @(posedge gated_clk) begin
    w8_re_2 <= w8_diagonal_1 ? w8_re_1 * 32'sd11585 : 32'(w8_re_1) <<< 14;
    w8_im_2 <= w8_diagonal_1 ? w8_im_1 * 32'sd11585 : 32'(w8_im_1) <<< 14;
  end

  // rounding and saturation
  assign w8_re_rounded = 20'((w8_re_2 + 32'sd8192) >>> 14);
  assign w8_im_rounded = 20'((w8_im_2 + 32'sd8192) >>> 14);

  always_ff @(posedge gated_clk) begin
    w8_result <= {clip(w8_im_rounded), clip(w8_re_rounded)};
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      w8_saturated <= 2'b00;
      w8_valid_pipe <= '0;
      w8_first_pipe <= '0;
      w8_position_pipe[0] <= '0;
      w8_position_pipe[1] <= '0;
      w8_position_pipe[2] <= '0;
    end else begin
      w8_saturated <= {2{w8_valid_pipe[1]}} & {overflow(w8_im_rounded), overflow(w8_re_rounded)};
      w8_valid_pipe <= {w8_valid_pipe[1:0], chain_valid[W8_SLOT]};
      w8_first_pipe <= {w8_first_pipe[1:0], chain_first[W8_SLOT]};
      w8_position_pipe[0] <= chain_position[W8_SLOT];
      w8_position_pipe[1] <= w8_position_pipe[0];
      w8_position_pipe[2] <= w8_position_pipe[1];
    end
  end

  assign chain_data[W8_SLOT+1] = w8_result;
  assign chain_valid[W8_SLOT+1] = w8_valid_pipe[2];
  assign chain_first[W8_SLOT+1] = w8_first_pipe[2];
  assign chain_position[W8_SLOT+1] = w8_position_pipe[2];
  assign saturation_flags[29:28] = w8_saturated;

  // SATURATION COUNT
  logic [4:0] saturation_total;

  always_comb begin
    saturation_total = '0;
    for (int i = 0; i < FLAGS; i++) begin
      saturation_total = saturation_total + 5'(saturation_flags[i]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= '0;
      sat_count <= '0;
    end else begin
      out_valid <= chain_valid[STAGES];
      out_first <= chain_first[STAGES];
      out_data <= chain_valid[STAGES] ? chain_data[STAGES] : 32'd0;
      sat_count <= saturation_total;
    end
  end

endmodule
