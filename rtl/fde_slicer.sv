// Slicer: decisions, error energy per job and the soft-symbol register.
module fde_slicer
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // JOB CONTEXT AT INVERSE TRANSFORM INPUT
  input  logic                 job_start,
  input  job_kind_t            job_kind,
  input  logic                 job_qam,
  input  logic [2:0]           job_tag,
  input  logic [TIME_BITS-1:0] job_stamp,

  // INVERSE TRANSFORM OUTPUT
  input  logic        symbol_valid,
  input  logic        symbol_first,
  input  logic [31:0] symbol_data,

  // DECISION WORDS
  output logic        decision_write,
  output logic        decision_bank,        // 0 stronger role (P0S), 1 weaker role (C1)
  output logic [7:0]  decision_address,
  output logic [2:0]  decision_tag,
  output logic [31:0] decision_word,

  // SOFT SYMBOLS
  output logic                 soft_valid,
  output logic [31:0]          soft_data,
  output logic                 soft_last,     // last symbol of a pair on the port
  output logic [TIME_BITS-1:0] soft_stamp,

  // ERROR ENERGY
  output logic        energy_valid,
  output job_kind_t   energy_kind,
  output logic [30:0] energy
);

  // CONTEXT QUEUE
  // At most two jobs are inside the transform, because its latency is shorter than two jobs.
  logic [1:0]           queue_valid;
  job_kind_t            queue_kind [2];
  logic [1:0]           queue_qam;
  logic [2:0]           queue_tag [2];
  logic [TIME_BITS-1:0] queue_stamp [2];
  logic                 pop;

  assign pop = symbol_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      case ({job_start, pop})
        2'b10: queue_valid <= queue_valid[0] ? 2'b11 : 2'b01;
        2'b01: queue_valid <= {1'b0, queue_valid[1]};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_kind[0] <= queue_valid[1] ? queue_kind[1] : job_kind;
      queue_qam[0] <= queue_valid[1] ? queue_qam[1] : job_qam;
      queue_tag[0] <= queue_valid[1] ? queue_tag[1] : job_tag;
      queue_stamp[0] <= queue_valid[1] ? queue_stamp[1] : job_stamp;
    end else if (job_start && !queue_valid[0]) begin
      queue_kind[0] <= job_kind;
      queue_qam[0] <= job_qam;
      queue_tag[0] <= job_tag;
      queue_stamp[0] <= job_stamp;
    end
    if (job_start && (pop ? queue_valid[1] : queue_valid[0])) begin
      queue_kind[1] <= job_kind;
      queue_qam[1] <= job_qam;
      queue_tag[1] <= job_tag;
      queue_stamp[1] <= job_stamp;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) pop |-> queue_valid[0]);
  assert property (@(posedge clk) disable iff (!reset_n) job_start & ~pop |-> ~queue_valid[1]);

  // INPUT STAGE
  logic                 input_valid;
  logic [8:0]           input_position;
  logic signed [15:0]   input_re;
  logic signed [15:0]   input_im;
  job_kind_t            input_kind;
  logic                 input_qam;
  logic [2:0]           input_tag;
  logic [TIME_BITS-1:0] input_stamp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_position <= '0;
    end else begin
      input_valid <= symbol_valid;
      input_position <= symbol_first ? 9'd0 : input_position + 9'(input_valid);
    end
  end

  always_ff @(posedge clk) begin
    input_re <= symbol_data[15:0];
    input_im <= symbol_data[31:16];
    if (pop) begin
      input_kind <= queue_kind[0];
      input_qam <= queue_qam[0];
      input_tag <= queue_tag[0];
      input_stamp <= queue_stamp[0];
    end
  end

  // SOFT SYMBOL REGISTER
  logic soft_job;

  assign soft_job = input_kind == JOB_C1 || input_kind == JOB_C2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      soft_valid <= 1'b0;
      soft_data <= '0;
      soft_last <= 1'b0;
    end else begin
      soft_valid <= input_valid & soft_job;
      soft_data <= (input_valid & soft_job) ? {input_im, input_re} : 32'd0;
      soft_last <= input_valid & (input_kind == JOB_C2) & (input_position == 9'd511);
    end
  end

  always_ff @(posedge clk) begin
    soft_stamp <= input_stamp;
  end

  // DECISION
  logic [1:0]         code_re;
  logic [1:0]         code_im;
  logic signed [15:0] level_re;
  logic signed [15:0] level_im;

  function automatic logic [1:0] slice(input logic signed [15:0] value, input logic qam);
    if (!qam) begin
      slice = value[15] ? 2'd1 : 2'd2;
    end else if (value < -QAM_THRESHOLD) begin
      slice = 2'd0;
    end else if (value[15]) begin
      slice = 2'd1;
    end else if (value < QAM_THRESHOLD) begin
      slice = 2'd2;
    end else begin
      slice = 2'd3;
    end
  endfunction

  function automatic logic signed [15:0] level(input logic [1:0] code, input logic qam);
    case ({qam, code})
      3'b001: level = -QPSK_LEVEL;
      3'b010: level = QPSK_LEVEL;
      3'b100: level = -QAM_OUTER;
      3'b101: level = -QAM_INNER;
      3'b110: level = QAM_INNER;
      3'b111: level = QAM_OUTER;
      default: level = QPSK_LEVEL;
    endcase
  endfunction

  assign code_re = slice(input_re, input_qam);
  assign code_im = slice(input_im, input_qam);
  assign level_re = level(code_re, input_qam);
  assign level_im = level(code_im, input_qam);

  // ERROR AND CODE STAGE
  logic               error_valid;
  logic               error_first;
  logic               error_last;
  logic [8:0]         error_position;
  job_kind_t          error_kind;
  logic [2:0]         error_tag;
  logic signed [16:0] error_re;
  logic signed [16:0] error_im;
  logic [3:0]         error_code;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
      error_first <= 1'b0;
      error_last <= 1'b0;
    end else begin
      error_valid <= input_valid;
      error_first <= input_valid & (input_position == 9'd0);
      error_last <= input_valid & (input_position == 9'd511);
    end
  end

  always_ff @(posedge clk) begin
    error_position <= input_position;
    error_kind <= input_kind;
    error_tag <= input_tag;
    error_re <= 17'(input_re) - 17'(level_re);
    error_im <= 17'(input_im) - 17'(level_im);
    error_code <= {code_im, code_re};
  end

  // DECISION WORD
  logic [27:0] word_fill;
  logic        keep_decisions;

  assign keep_decisions = error_valid & (error_kind == JOB_P0S || error_kind == JOB_C1);

  // One enable a nibble: a part-select at a variable offset was read differently by the tools.
  for (genvar slot = 0; slot < 7; slot++) begin : g_fill
    always_ff @(posedge clk) begin
      if (keep_decisions && error_position[2:0] == 3'(slot)) begin
        word_fill[4*slot +: 4] <= error_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_write <= 1'b0;
    end else begin
      decision_write <= keep_decisions & (error_position[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    decision_bank <= error_kind == JOB_C1;
    decision_address <= {error_tag[1:0], error_position[8:3]};
    decision_tag <= error_tag;
    decision_word <= {error_code, word_fill};
  end

  // SQUARED ERROR
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  job_kind_t   square_kind;
  logic [32:0] square;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= error_valid;
      square_first <= error_first;
      square_last <= error_last;
    end
  end

  always_ff @(posedge clk) begin
    square_kind <= error_kind;
    square <= 33'(34'(error_re) * 34'(error_re) + 34'(error_im) * 34'(error_im));
  end

  // ACCUMULATOR
  logic [42:0] total;
  logic        total_last;
  job_kind_t   total_kind;

  always_ff @(posedge clk) begin
    if (square_valid) begin
      total <= (square_first ? 43'd0 : total) + 43'(square);
    end
    total_kind <= square_kind;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_last <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      total_last <= square_valid & square_last;
      energy_valid <= total_last;
    end
  end

  // ENERGY
  always_ff @(posedge clk) begin
    if (total_last) begin
      energy <= 31'((total + 43'd2048) >> 12);
      energy_kind <= total_kind;
    end
  end

endmodule
