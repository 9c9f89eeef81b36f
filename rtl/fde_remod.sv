// Remodulator: reads decision words and feeds their constellation points to the forward transform.
module fde_remod
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // FORWARD JOB
  input  logic        forward_start,
  input  logic        forward_bank,
  input  logic [2:0]  forward_tag,
  input  logic        forward_qam,

  // DECISION READS
  output logic        read_valid,
  output logic        read_bank,
  output logic [7:0]  read_address,
  output logic [2:0]  read_tag,
  input  logic [31:0] read_data,

  // FORWARD TRANSFORM INPUT
  output logic        sample_valid,
  output logic        sample_first,
  output logic [31:0] sample_data
);

  // JOB COUNTER
  logic       active;
  logic [8:0] count;
  logic       bank;
  logic [2:0] tag;
  logic       qam;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (forward_start) begin
      active <= 1'b1;
      count <= '0;
    end else if (active) begin
      active <= count != 9'd511;
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_start) begin
      bank <= forward_bank;
      tag <= forward_tag;
      qam <= forward_qam;
    end
  end

  // READ REQUESTS
  assign read_valid = active & (count[2:0] == 3'd0);
  assign read_bank = bank;
  assign read_address = {tag[1:0], count[8:3]};
  assign read_tag = tag;

  // SELECTION PIPELINE
  logic [2:0] valid_delay;
  logic [2:0] first_delay;
  logic [2:0] qam_delay;
  logic [2:0] index_delay [3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], active};
      first_delay <= {first_delay[1:0], active & (count == 9'd0)};
    end
  end

  always_ff @(posedge clk) begin
    qam_delay <= {qam_delay[1:0], qam};
    index_delay[0] <= count[2:0];
    index_delay[1] <= index_delay[0];
    index_delay[2] <= index_delay[1];
  end

  // CONSTELLATION
  logic [3:0] decision;

  assign decision = read_data[4*index_delay[2] +: 4];

  function automatic logic [15:0] point(input logic [1:0] code, input logic qam_flag);
    case ({qam_flag, code})
      3'b001: point = -QPSK_LEVEL;
      3'b010: point = QPSK_LEVEL;
      3'b100: point = -QAM_OUTER;
      3'b101: point = -QAM_INNER;
      3'b110: point = QAM_INNER;
      3'b111: point = QAM_OUTER;
      default: point = QPSK_LEVEL;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= valid_delay[2];
      sample_first <= first_delay[2];
      sample_data <= valid_delay[2] ? {point(decision[3:2], qam_delay[2]), point(decision[1:0], qam_delay[2])}
                                    : 32'd0;
    end
  end

endmodule
