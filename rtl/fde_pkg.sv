// Shared sizes and constants of the equalizer slice.
package fde_pkg;

  // TRANSFORM SIZE
  localparam int POINTS = 512;
  localparam int INDEX_BITS = 9;

  // PIPELINE DEPTHS
  localparam int XFORM_LATENCY = 538;      // in_first to out_first of either transform

  // SEQUENCER TIMING
  localparam int JOB_CYCLES = POINTS;
  localparam int TIME_BITS = 16;
  localparam int READ_STAGES = 4;          // read position to multiplier operands
  localparam int MULTIPLY_STAGES = 3;      // operands to inverse transform input
  localparam int SLICE_STAGES = 4;         // inverse transform output to decision store write
  localparam int WORD_FILL = 7;            // symbols after the first of a decision word
  localparam int DECISION_READ_STAGES = 2; // forward job start to decision store read
  localparam int REMOD_STAGES = 5;         // forward job start to forward transform input
  localparam int LEAD = REMOD_STAGES + XFORM_LATENCY + 1 - READ_STAGES;
  localparam int READY = READ_STAGES + MULTIPLY_STAGES + XFORM_LATENCY + WORD_FILL + SLICE_STAGES
                         + 1 - DECISION_READ_STAGES;
  localparam int D = READY + LEAD;
  localparam int PACING = 2048;

  // BOOKING
  // A pass-0 job is decided PASS0_LEAD cycles before it starts, a cancellation job LEAD cycles
  // before. C2 starts at the latest C2_LATEST cycles after its pair's last beat, which leaves a
  // margin of 100 cycles below the 4,600-cycle limit.
  localparam int PASS0_LEAD = 32;
  localparam int OUTPUT_CYCLES = 1059;     // C2 start to the last soft symbol
  localparam int C2_LATEST = 4600 - OUTPUT_CYCLES - 100;
  localparam int DEFER_GUARD = 40;         // slack kept when a cancellation job is put off
  localparam int COEF_BEATS = 1024;

  // JOB KINDS
  typedef enum logic [1:0] {
    JOB_P0S = 2'd0,
    JOB_P0W = 2'd1,
    JOB_C1  = 2'd2,
    JOB_C2  = 2'd3
  } job_kind_t;

  // CONSTELLATION AT HALF SCALE
  localparam logic signed [15:0] QPSK_LEVEL = 16'sd11585;
  localparam logic signed [15:0] QAM_INNER = 16'sd5181;
  localparam logic signed [15:0] QAM_OUTER = 16'sd15543;
  localparam logic signed [15:0] QAM_THRESHOLD = 16'sd10362;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4644_4531;
  localparam int STATUS_WORDS = 10;

endpackage
