// Dual-polarization frequency-domain MIMO equalizer slice with two cancellation steps.
module fde
  import fde_pkg::*;
(
  input  logic         pclk,
  input  logic         preset_n,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  input  logic [2:0]   apb_prot,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         spec_valid,
  output logic         spec_ready,
  input  logic [47:0]  spec_data,
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [127:0] coef_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,            // stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  output logic         soft_valid,
  output logic [31:0]  soft_data
);

  // CLOCK DOMAIN RESET
  logic reset_n;

  fde_reset_sync u_clk_reset (
    .clk(clk),
    .raw_reset_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n)
  );

  assign scan_out = '0;

  // SPECTRUM PORT
  logic        spec_ready_register;
  logic        spec_ready_next;
  logic        spec_transfer;
  logic        spec_beat;
  logic [47:0] spec_word;

  assign spec_transfer = spec_valid & spec_ready_register;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spec_ready_register <= 1'b0;
      spec_beat <= 1'b0;
    end else begin
      spec_ready_register <= spec_ready_next;
      spec_beat <= spec_transfer;
    end
  end

  always_ff @(posedge clk) begin
    spec_word <= spec_data;
  end

  assign spec_ready = spec_ready_register & reset_n;

  // COEFFICIENT PORT
  logic         coef_ready_register;
  logic         coef_ready_next;
  logic         coef_transfer;
  logic         coef_beat;
  logic [127:0] coef_word;

  assign coef_transfer = coef_valid & coef_ready_register;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_ready_register <= 1'b0;
      coef_beat <= 1'b0;
    end else begin
      coef_ready_register <= coef_ready_next;
      coef_beat <= coef_transfer;
    end
  end

  always_ff @(posedge clk) begin
    coef_word <= coef_data;
  end

  assign coef_ready = coef_ready_register & reset_n;

  // SEQUENCER
  logic                 read_valid;
  logic                 read_first;
  logic [8:0]           read_position;
  logic [1:0]           read_buffer;
  logic                 read_cancel;
  logic                 read_stream;
  job_kind_t            job_kind;
  logic                 job_qam;
  logic [2:0]           job_tag;
  logic [TIME_BITS-1:0] job_stamp;
  logic                 forward_start;
  logic                 forward_bank;
  logic [2:0]           forward_tag;
  logic                 forward_qam;
  logic [10:0]          coef_settings;
  logic                 soft_last;
  logic [TIME_BITS-1:0] soft_stamp;
  logic [TIME_BITS-1:0] time_now;
  logic                 pair_accepted;
  logic                 load_complete;
  logic                 set_valid;
  logic                 set_stronger;
  logic [1:0]           set_qam;
  logic [7:0]           set_count;
  logic [8:0]           pairs_left;
  logic                 idle;

  fde_seq u_seq (
    .clk(clk),
    .reset_n(reset_n),
    .spec_transfer(spec_transfer),
    .spec_ready_next(spec_ready_next),
    .coef_transfer(coef_transfer),
    .coef_ready_next(coef_ready_next),
    .coef_settings(coef_settings),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_position(read_position),
    .read_buffer(read_buffer),
    .read_cancel(read_cancel),
    .read_stream(read_stream),
    .job_kind(job_kind),
    .job_qam(job_qam),
    .job_tag(job_tag),
    .job_stamp(job_stamp),
    .forward_start(forward_start),
    .forward_bank(forward_bank),
    .forward_tag(forward_tag),
    .forward_qam(forward_qam),
    .pair_out(soft_last),
    .time_now(time_now),
    .pair_accepted(pair_accepted),
    .load_complete(load_complete),
    .set_valid(set_valid),
    .set_stronger(set_stronger),
    .set_qam(set_qam),
    .set_count(set_count),
    .pairs_left(pairs_left),
    .idle(idle)
  );

  // SPECTRUM BUFFER
  logic [47:0] spectrum;

  fde_spec_buf u_spec_buf (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat(spec_beat),
    .beat_data(spec_word),
    .read_valid(read_valid),
    .read_position(read_position),
    .read_buffer(read_buffer),
    .spectrum(spectrum)
  );

  // COEFFICIENT STORE
  logic        operand_valid;
  logic        operand_first;
  logic        operand_cancel;
  logic [23:0] coef_a;
  logic [23:0] coef_b;
  logic [23:0] coef_x;

  fde_coef_store u_coef_store (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .beat(coef_beat),
    .beat_data(coef_word),
    .settings(coef_settings),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_position(read_position),
    .read_cancel(read_cancel),
    .read_stream(read_stream),
    .operand_valid(operand_valid),
    .operand_first(operand_first),
    .operand_cancel(operand_cancel),
    .coef_a(coef_a),
    .coef_b(coef_b),
    .coef_x(coef_x)
  );

  // MULTIPLY ARRAY
  logic        forward_out_valid;
  logic        forward_out_first;
  logic [31:0] forward_out_data;
  logic        z_valid;
  logic        z_first;
  logic [31:0] z_data;
  logic [1:0]  multiply_saturations;

  fde_mul_array u_mul_array (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .operand_valid(operand_valid),
    .operand_first(operand_first),
    .operand_cancel(operand_cancel),
    .spectrum(spectrum),
    .coef_a(coef_a),
    .coef_b(coef_b),
    .coef_x(coef_x),
    .decision_valid(forward_out_valid),
    .decision_first(forward_out_first),
    .decision_data(forward_out_data),
    .z_valid(z_valid),
    .z_first(z_first),
    .z_data(z_data),
    .saturations(multiply_saturations)
  );

  // INVERSE TRANSFORM
  logic        symbol_valid;
  logic        symbol_first;
  logic [31:0] symbol_data;
  logic [4:0]  inverse_saturations;

  fde_xform #(.INVERSE(1'b1)) u_ixform (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(z_valid),
    .in_first(z_first),
    .in_data(z_data),
    .out_valid(symbol_valid),
    .out_first(symbol_first),
    .out_data(symbol_data),
    .sat_count(inverse_saturations)
  );

  // SLICER
  logic        decision_write;
  logic        decision_bank;
  logic [7:0]  decision_address;
  logic [2:0]  decision_tag;
  logic [31:0] decision_word;
  logic        soft_valid_register;
  logic [31:0] soft_data_register;
  logic        energy_valid;
  job_kind_t   energy_kind;
  logic [30:0] energy;

  fde_slicer u_slicer (
    .clk(clk),
    .reset_n(reset_n),
    .job_start(read_first),
    .job_kind(job_kind),
    .job_qam(job_qam),
    .job_tag(job_tag),
    .job_stamp(job_stamp),
    .symbol_valid(symbol_valid),
    .symbol_first(symbol_first),
    .symbol_data(symbol_data),
    .decision_write(decision_write),
    .decision_bank(decision_bank),
    .decision_address(decision_address),
    .decision_tag(decision_tag),
    .decision_word(decision_word),
    .soft_valid(soft_valid_register),
    .soft_data(soft_data_register),
    .soft_last(soft_last),
    .soft_stamp(soft_stamp),
    .energy_valid(energy_valid),
    .energy_kind(energy_kind),
    .energy(energy)
  );

  // Both soft outputs drop with the asynchronous reset, so that no symbol shows while soft_valid is low.
  assign soft_valid = soft_valid_register & reset_n;
  assign soft_data = soft_data_register & {32{reset_n}};

  // DECISION STORE
  logic        remod_read_valid;
  logic        remod_read_bank;
  logic [7:0]  remod_read_address;
  logic [2:0]  remod_read_tag;
  logic [31:0] remod_read_data;

  fde_dec_store u_dec_store (
    .clk(clk),
    .reset_n(reset_n),
    .write_valid(decision_write),
    .write_bank(decision_bank),
    .write_address(decision_address),
    .write_tag(decision_tag),
    .write_data(decision_word),
    .read_valid(remod_read_valid),
    .read_bank(remod_read_bank),
    .read_address(remod_read_address),
    .read_tag(remod_read_tag),
    .read_data(remod_read_data)
  );

  // REMODULATOR
  logic        sample_valid;
  logic        sample_first;
  logic [31:0] sample_data;

  fde_remod u_remod (
    .clk(clk),
    .reset_n(reset_n),
    .forward_start(forward_start),
    .forward_bank(forward_bank),
    .forward_tag(forward_tag),
    .forward_qam(forward_qam),
    .read_valid(remod_read_valid),
    .read_bank(remod_read_bank),
    .read_address(remod_read_address),
    .read_tag(remod_read_tag),
    .read_data(remod_read_data),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_data(sample_data)
  );

  // FORWARD TRANSFORM
  logic [4:0] forward_saturations;

  fde_xform #(.INVERSE(1'b0)) u_fxform (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(sample_valid),
    .in_first(sample_first),
    .in_data(sample_data),
    .out_valid(forward_out_valid),
    .out_first(forward_out_first),
    .out_data(forward_out_data),
    .sat_count(forward_saturations)
  );

  // COUNTERS
  logic                 clear_counters;
  logic [31:0]          pairs_in_count;
  logic [31:0]          pairs_out_count;
  logic [31:0]          load_count;
  logic [31:0]          saturation_count;
  logic [6:0]           saturation_step;
  logic [31:0]          latency_max;
  logic                 latency_valid;
  logic [TIME_BITS-1:0] latency;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saturation_step <= '0;
      latency_valid <= 1'b0;
      latency <= '0;
    end else begin
      saturation_step <= 7'(multiply_saturations) + 7'(inverse_saturations) + 7'(forward_saturations);
      latency_valid <= soft_last;
      latency <= time_now - soft_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_counters) begin
      pairs_in_count <= '0;
      pairs_out_count <= '0;
      load_count <= '0;
      saturation_count <= '0;
      latency_max <= '0;
    end else begin
      pairs_in_count <= pairs_in_count + 32'(pair_accepted);
      pairs_out_count <= pairs_out_count + 32'(soft_last);
      load_count <= load_count + 32'(load_complete);
      saturation_count <= saturation_count + 32'(saturation_step);
      if (latency_valid && 32'(latency) > latency_max) begin
        latency_max <= 32'(latency);
      end
    end
  end

  // ERROR ENERGIES
  logic [30:0] error_energy [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 4; k++) begin
        error_energy[k] <= '0;
      end
    end else if (energy_valid) begin
      error_energy[energy_kind] <= energy;
    end
  end

  // STATUS VECTOR
  logic [31:0]  status_word;
  logic [319:0] status;

  assign status_word = {7'd0, pairs_left, set_count, 3'd0, set_qam, set_stronger, idle, set_valid};
  assign status = {latency_max,
                   1'b0, error_energy[JOB_C2],
                   1'b0, error_energy[JOB_C1],
                   1'b0, error_energy[JOB_P0W],
                   1'b0, error_energy[JOB_P0S],
                   saturation_count, load_count, pairs_out_count, pairs_in_count, status_word};

  // REGISTERS
  fde_regs u_regs (
    .pclk(pclk),
    .preset_n(preset_n),
    .test_mode(test_mode),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_strb(apb_strb),
    .apb_prot(apb_prot),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk(clk),
    .clk_reset_n(reset_n),
    .status(status),
    .clear_counters(clear_counters)
  );

endmodule
