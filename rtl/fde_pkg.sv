// Shared sizes and constants of the equalizer slice.
package fde_pkg;

  // TRANSFORM SIZE
  localparam int POINTS = 512;
  localparam int INDEX_BITS = 9;

  // PIPELINE DEPTHS
  localparam int XFORM_LATENCY = 540;      // in_first to out_first of either transform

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
