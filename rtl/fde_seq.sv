// Pass sequencer: books transform jobs on a slot grid, owns buffer lifetimes and both input handshakes.
module fde_seq
  import fde_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // SPECTRUM PORT
  input  logic                 spec_transfer,     // beat taken at the coming edge
  output logic                 spec_ready_next,

  // COEFFICIENT PORT
  input  logic                 coef_transfer,     // beat taken at the coming edge
  output logic                 coef_ready_next,
  input  logic [10:0]          coef_settings,     // pair count, 16-QAM flags, stronger stream

  // INVERSE JOB READS
  output logic                 read_valid,
  output logic                 read_first,
  output logic [INDEX_BITS-1:0] read_position,
  output logic [1:0]           read_buffer,
  output logic                 read_cancel,
  output logic                 read_stream,

  // INVERSE JOB CONTEXT
  output job_kind_t            job_kind,
  output logic                 job_qam,
  output logic [2:0]           job_tag,
  output logic [TIME_BITS-1:0] job_stamp,

  // FORWARD JOBS
  output logic                 forward_start,
  output logic                 forward_bank,
  output logic [2:0]           forward_tag,
  output logic                 forward_qam,

  // PAIR EVENTS AND STATUS
  input  logic                 pair_out,
  output logic [TIME_BITS-1:0] time_now,
  output logic                 pair_accepted,
  output logic                 load_complete,
  output logic                 set_valid,
  output logic                 set_stronger,
  output logic [1:0]           set_qam,
  output logic [7:0]           set_count,
  output logic [8:0]           pairs_left,
  output logic                 idle
);

  localparam logic [10:0] PACE_DONE = 11'(PACING - 1);
  localparam logic [8:0] PHASE_LAST = 9'(JOB_CYCLES - 1);
  localparam logic [8:0] FORWARD_GO = 9'(FORWARD_PHASE - 1);

  // A cancellation job must start no earlier than D after the job whose decisions it uses, and
  // its forward job is started from the slot FORWARD_SLOTS ahead.
  initial begin
    assert (D <= 3 * JOB_CYCLES);
    assert (FORWARD_SLOTS == 2 && FORWARD_PHASE >= 1);
  end

  function automatic logic [1:0] buffer_next(input logic [1:0] buffer);
    buffer_next = (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
  endfunction

  // TIME
  logic [TIME_BITS-1:0] now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  assign time_now = now;

  // SLOT GRID
  logic [8:0] phase;
  logic [2:0] slot;
  logic       slot_end;

  assign slot_end = (phase == PHASE_LAST);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      slot <= '0;
    end else begin
      phase <= phase + 9'd1;
      if (slot_end) begin
        slot <= slot + 3'd1;
      end
    end
  end

  // SLOT TABLE
  // Entry k holds the job of the slot whose number is k modulo 8; an entry is freed when its job starts.
  logic [7:0] entry_valid;
  job_kind_t  entry_kind [8];
  logic [1:0] entry_buffer [8];

  // PAIR BUFFERS
  logic [2:0]           busy;
  logic [2:0]           tag [3];
  logic [2:0]           stronger;
  logic [1:0]           qam [3];
  logic [TIME_BITS-1:0] stamp [3];
  logic [2:0]           p0w_read;
  logic [2:0]           c2_read;
  logic [1:0]           oldest_buffer;

  // RUNNING INVERSE JOB
  logic                  run_active;
  logic [INDEX_BITS-1:0] run_position;
  job_kind_t             run_kind;
  logic [1:0]            run_buffer;
  logic                  run_stream;
  logic                  run_qam;
  logic [2:0]            run_tag;
  logic [TIME_BITS-1:0]  run_stamp;
  logic                  run_last;
  logic [2:0]            freed;

  assign run_last = run_active & (run_position == 9'd511);

  for (genvar i = 0; i < 3; i++) begin : g_free
    logic reads_p0w;
    logic reads_c2;

    assign reads_p0w = run_last & (run_buffer == i[1:0]) & (run_kind == JOB_P0W);
    assign reads_c2 = run_last & (run_buffer == i[1:0]) & (run_kind == JOB_C2);
    assign freed[i] = busy[i] & (p0w_read[i] | reads_p0w) & (c2_read[i] | reads_c2)
                      & (reads_p0w | reads_c2);
  end

  // INPUT SIDE STATE
  logic [8:0]  beat_count;
  logic [1:0]  write_buffer;
  logic [2:0]  pair_number;
  logic [10:0] pace_count;
  logic [9:0]  coef_count;
  logic [2:0]  in_flight;
  logic [2:0]  busy_next;
  logic        pace_done;
  logic        load_finishing;
  logic        first_beat;
  logic        last_beat;
  logic        ready_hold;
  logic        ready_after_beat;
  logic        all_read;

  assign busy_next = busy & ~freed;
  assign pace_done = pace_count == PACE_DONE;
  assign load_finishing = coef_transfer & (coef_count == 10'(COEF_BEATS - 1));
  assign first_beat = spec_transfer & (beat_count == 9'd0);
  assign last_beat = spec_transfer & (beat_count == 9'd511);

  // ACCEPTANCE WINDOW
  // The last beat is taken in the next cycle only if that cycle lies in the window and the pair's
  // four slots are free then. Nothing else books in between, and no entry of those slots starts.
  logic [2:0] offset_p0s;
  logic [2:0] offset_p0w_early;
  logic [2:0] offset_p0w_late;
  logic [2:0] offset_c1;
  logic [2:0] offset_c2;
  logic       window_next;
  logic       slots_free;

  assign offset_p0s = slot + 3'd1;
  assign offset_p0w_early = slot + 3'd2;
  assign offset_p0w_late = slot + 3'd3;
  assign offset_c1 = slot + 3'd4;
  assign offset_c2 = slot + 3'd7;
  assign window_next = (phase >= 9'(WINDOW_FIRST - 1)) & (phase <= 9'(WINDOW_LAST - 1));
  assign slots_free = ~entry_valid[offset_p0s] & ~entry_valid[offset_c1] & ~entry_valid[offset_c2]
                      & (~entry_valid[offset_p0w_early] | ~entry_valid[offset_p0w_late]);

  // SPECTRUM READY
  // The ready register must know whether the beat now on the port is taken, so the pin-side
  // transfer only selects between two values that come from registers.
  always_comb begin
    if (beat_count == 9'd0) begin
      ready_hold = set_valid & (pairs_left != 9'd0) & ~busy_next[write_buffer];
    end else if (beat_count == 9'd511) begin
      ready_hold = pace_done & window_next & slots_free;
    end else begin
      ready_hold = 1'b1;
    end
    if (beat_count == 9'd511) begin
      ready_after_beat = (pairs_left > 9'd1) & ~busy_next[buffer_next(write_buffer)];
    end else if (beat_count == 9'd510) begin
      ready_after_beat = pace_done & window_next & slots_free;
    end else begin
      ready_after_beat = 1'b1;
    end
  end

  assign spec_ready_next = load_finishing ? ~busy_next[write_buffer]
                                          : (spec_transfer ? ready_after_beat : ready_hold);

  // COEFFICIENT READY
  always_comb begin
    all_read = 1'b1;
    for (int i = 0; i < 3; i++) begin
      if (busy[i] && !c2_read[i] && !(run_last && run_buffer == 2'(i) && run_kind == JOB_C2)) begin
        all_read = 1'b0;
      end
    end
  end

  assign coef_ready_next = ~load_finishing
                           & (~set_valid | ((pairs_left == 9'd0) & (beat_count == 9'd0) & all_read));

  // INPUT COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= '0;
      write_buffer <= '0;
      pair_number <= '0;
      pace_count <= PACE_DONE;
      coef_count <= '0;
      pairs_left <= '0;
      set_valid <= 1'b0;
      set_stronger <= 1'b0;
      set_qam <= '0;
      set_count <= '0;
      pair_accepted <= 1'b0;
      load_complete <= 1'b0;
      in_flight <= '0;
    end else begin
      pair_accepted <= last_beat;
      load_complete <= load_finishing;
      if (spec_transfer) begin
        beat_count <= beat_count + 9'd1;
      end
      if (last_beat) begin
        write_buffer <= buffer_next(write_buffer);
        pair_number <= pair_number + 3'd1;
        pairs_left <= pairs_left - 9'd1;
        pace_count <= 11'd1;
      end else if (!pace_done) begin
        pace_count <= pace_count + 11'd1;
      end
      if (coef_transfer) begin
        coef_count <= coef_count + 10'd1;
      end
      if (load_finishing) begin
        set_valid <= 1'b1;
        set_stronger <= coef_settings[0];
        set_qam <= coef_settings[2:1];
        set_count <= coef_settings[10:3];
        pairs_left <= (coef_settings[10:3] == 8'd0) ? 9'd256 : {1'b0, coef_settings[10:3]};
      end
      in_flight <= in_flight + 3'(first_beat) - 3'(pair_out);
    end
  end

  assign idle = (in_flight == 3'd0);

  // BOOKING
  // The last beat books P0S in the next slot, P0W right after it or one later, C1 three slots
  // after P0S and C2 three slots after C1.
  logic       p0w_early;
  logic       ix_go;
  logic [2:0] slot_next;

  assign p0w_early = ~entry_valid[offset_p0w_early];
  assign slot_next = slot + 3'd1;
  assign ix_go = slot_end & entry_valid[slot_next];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      if (ix_go) begin
        entry_valid[slot_next] <= 1'b0;
      end
      if (last_beat) begin
        entry_valid[offset_p0s] <= 1'b1;
        entry_valid[p0w_early ? offset_p0w_early : offset_p0w_late] <= 1'b1;
        entry_valid[offset_c1] <= 1'b1;
        entry_valid[offset_c2] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      entry_kind[offset_p0s] <= JOB_P0S;
      entry_kind[p0w_early ? offset_p0w_early : offset_p0w_late] <= JOB_P0W;
      entry_kind[offset_c1] <= JOB_C1;
      entry_kind[offset_c2] <= JOB_C2;
      entry_buffer[offset_p0s] <= write_buffer;
      entry_buffer[p0w_early ? offset_p0w_early : offset_p0w_late] <= write_buffer;
      entry_buffer[offset_c1] <= write_buffer;
      entry_buffer[offset_c2] <= write_buffer;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n)
    last_beat |-> (phase >= 9'(WINDOW_FIRST)) && (phase <= 9'(WINDOW_LAST)) && slots_free);
  assert property (@(posedge clk) disable iff (!reset_n) last_beat |-> $past(pace_done));

  // BUFFER UPDATES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      p0w_read <= '0;
      c2_read <= '0;
      oldest_buffer <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (freed[i]) begin
          busy[i] <= 1'b0;
        end
        if (first_beat && write_buffer == 2'(i)) begin
          busy[i] <= 1'b1;
          p0w_read[i] <= 1'b0;
          c2_read[i] <= 1'b0;
        end
        if (run_last && run_buffer == 2'(i) && run_kind == JOB_P0W) begin
          p0w_read[i] <= 1'b1;
        end
        if (run_last && run_buffer == 2'(i) && run_kind == JOB_C2) begin
          c2_read[i] <= 1'b1;
        end
      end
      if (freed[oldest_buffer]) begin
        oldest_buffer <= buffer_next(oldest_buffer);
      end
    end
  end

  // Buffers free in pair order, so the oldest buffer is always the next to free.
  assert property (@(posedge clk) disable iff (!reset_n) (freed & ~(3'd1 << oldest_buffer)) == 3'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (first_beat && write_buffer == 2'(i)) begin
        tag[i] <= pair_number;
        stronger[i] <= set_stronger;
        qam[i] <= set_qam;
      end
      if (last_beat && write_buffer == 2'(i)) begin
        stamp[i] <= now;
      end
    end
  end

  // INVERSE JOB RUN
  logic      head_stream;
  job_kind_t head_kind;
  logic [1:0] head_buffer;

  assign head_kind = entry_kind[slot_next];
  assign head_buffer = entry_buffer[slot_next];
  assign head_stream = stronger[head_buffer] ^ (head_kind == JOB_P0W || head_kind == JOB_C1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_active <= 1'b0;
      run_position <= '0;
    end else if (ix_go) begin
      run_active <= 1'b1;
      run_position <= '0;
    end else if (run_active) begin
      run_active <= ~run_last;
      run_position <= run_position + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ix_go) begin
      run_kind <= head_kind;
      run_buffer <= head_buffer;
      run_stream <= head_stream;
      run_qam <= qam[head_buffer][head_stream];
      run_tag <= tag[head_buffer];
      run_stamp <= stamp[head_buffer];
    end
  end

  assign read_valid = run_active;
  assign read_first = run_active & (run_position == 9'd0);
  assign read_position = run_position;
  assign read_buffer = run_buffer;
  assign read_cancel = run_kind[1];
  assign read_stream = run_stream;
  assign job_kind = run_kind;
  assign job_qam = run_qam;
  assign job_tag = run_tag;
  assign job_stamp = run_stamp;

  // FORWARD JOB START
  // The forward job of the slot FORWARD_SLOTS ahead starts LEAD cycles before that slot. A C1 job
  // cancels the stronger stream, whose decisions sit in bank 0, and C2 the weaker one.
  logic       fx_go;
  logic [2:0] forward_entry;
  logic [1:0] forward_buffer;
  job_kind_t  forward_kind;
  logic       forward_stream;

  assign forward_entry = slot + 3'(FORWARD_SLOTS);
  assign forward_buffer = entry_buffer[forward_entry];
  assign forward_kind = entry_kind[forward_entry];
  assign fx_go = (phase == FORWARD_GO) & entry_valid[forward_entry] & forward_kind[1];
  assign forward_stream = stronger[forward_buffer] ^ (forward_kind == JOB_C2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_start <= 1'b0;
    end else begin
      forward_start <= fx_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fx_go) begin
      forward_bank <= forward_kind == JOB_C2;
      forward_tag <= tag[forward_buffer];
      forward_qam <= qam[forward_buffer][forward_stream];
    end
  end

  // CHECKS
  // Soft symbols leave in job order, so the cancellation jobs must run C1(n), C2(n), C1(n+1).
  logic       expect_c2;
  logic [2:0] expect_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_c2 <= 1'b0;
      expect_tag <= '0;
    end else if (read_first && read_cancel) begin
      expect_c2 <= ~expect_c2;
      if (expect_c2) begin
        expect_tag <= expect_tag + 3'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n)
    read_first & read_cancel |-> (run_kind == (expect_c2 ? JOB_C2 : JOB_C1)) && run_tag == expect_tag);

endmodule
