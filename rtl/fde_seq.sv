// Pass sequencer: plans the transform jobs by deadline, owns buffer lifetimes and both input handshakes.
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
  localparam int WAIT_BITS = 11;

  // No pass-0 job fits ahead of a committed cancellation job, so the plan has a single end.
  initial begin
    assert (LEAD - PASS0_LEAD < JOB_CYCLES);
    assert (LEAD + JOB_CYCLES < 2 ** WAIT_BITS);
  end

  function automatic logic [1:0] buffer_next(input logic [1:0] buffer);
    buffer_next = (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
  endfunction

  function automatic logic signed [TIME_BITS-1:0] time_to(input logic [TIME_BITS-1:0] moment,
                                                         input logic [TIME_BITS-1:0] current);
    time_to = $signed(moment - current);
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

  // PAIR BUFFERS
  logic [2:0]           busy;
  logic [2:0]           complete;
  logic [2:0]           tag [3];
  logic [2:0]           stronger;
  logic [1:0]           qam [3];
  logic [TIME_BITS-1:0] stamp [3];
  logic [TIME_BITS-1:0] c2_latest [3];
  logic [2:0]           p0s_placed;
  logic [2:0]           p0w_placed;
  logic [2:0]           c1_placed;
  logic [TIME_BITS-1:0] p0s_go [3];
  logic [TIME_BITS-1:0] c1_go [3];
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
  logic        pace_done;
  logic        load_finishing;
  logic        first_beat;
  logic        last_beat;
  logic        ready_hold;
  logic        ready_after_beat;
  logic        all_read;

  assign pace_done = pace_count == PACE_DONE;
  assign load_finishing = coef_transfer & (coef_count == 10'(COEF_BEATS - 1));
  assign first_beat = spec_transfer & (beat_count == 9'd0);
  assign last_beat = spec_transfer & (beat_count == 9'd511);

  // SPECTRUM READY
  // The ready register must know whether the beat now on the port is taken, so the pin-side
  // transfer only selects between two values that come from registers. Only pacing holds a last
  // beat. A buffer counts as free one cycle after it is freed, which keeps the running job's
  // state off the path to the pins.
  always_comb begin
    if (beat_count == 9'd0) begin
      ready_hold = set_valid & (pairs_left != 9'd0) & ~busy[write_buffer];
    end else if (beat_count == 9'd511) begin
      ready_hold = pace_done;
    end else begin
      ready_hold = 1'b1;
    end
    if (beat_count == 9'd511) begin
      ready_after_beat = (pairs_left > 9'd1) & ~busy[buffer_next(write_buffer)];
    end else if (beat_count == 9'd510) begin
      ready_after_beat = pace_done;
    end else begin
      ready_after_beat = 1'b1;
    end
  end

  assign spec_ready_next = load_finishing ? ~busy[write_buffer]
                                          : (spec_transfer ? ready_after_beat : ready_hold);

  // COEFFICIENT READY
  // P0W may run after its pair's C2, so the store is free for a load only once every buffer is,
  // which is when both jobs have read it.
  assign all_read = (busy == 3'b000);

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

  // PLAN
  // plan_wait counts down to the end of the plan, the first cycle at which another job may start.
  // Two jobs at most are placed and not started: go_wait counts down to the start of each.
  logic [WAIT_BITS-1:0] plan_wait;
  logic [1:0]           placed;
  logic [WAIT_BITS-1:0] go_wait [2];
  job_kind_t            go_kind [2];
  logic [1:0]           go_buffer [2];
  logic                 ix_go;
  logic                 aligned;

  assign aligned = plan_wait >= WAIT_BITS'(PASS0_LEAD);

  // PASS-0 CANDIDATE
  // P0S of the oldest pair whose last beat is in, else P0W of the oldest pair with its P0S placed.
  logic [1:0] p0s_buffer;
  logic [1:0] p0w_buffer;
  logic       p0s_ready;
  logic       p0w_ready;
  logic       pass0_ready;
  logic [1:0] pass0_buffer;
  job_kind_t  pass0_kind;

  assign p0s_ready = busy[p0s_buffer] & complete[p0s_buffer] & ~p0s_placed[p0s_buffer];
  assign p0w_ready = busy[p0w_buffer] & p0s_placed[p0w_buffer] & ~p0w_placed[p0w_buffer];
  assign pass0_ready = p0s_ready | p0w_ready;
  assign pass0_buffer = p0s_ready ? p0s_buffer : p0w_buffer;
  assign pass0_kind = p0s_ready ? JOB_P0S : JOB_P0W;

  // ARRIVING PAIR
  // While the oldest pair without a P0S is still arriving, its P0S starts at the earliest when the
  // last beat can come (at one beat a cycle, and once pacing allows it) plus the pass-0 lead.
  logic                        arriving;
  logic [WAIT_BITS-1:0]        beats_left;
  logic [WAIT_BITS-1:0]        pace_left;
  logic [WAIT_BITS-1:0]        arrival_wait;
  logic signed [WAIT_BITS+1:0] expected_rel;

  assign arriving = (p0s_buffer == write_buffer) & (beat_count != 9'd0) & ~pass0_ready;
  assign beats_left = WAIT_BITS'(9'd511 - beat_count);
  assign pace_left = WAIT_BITS'(PACE_DONE - pace_count);
  assign arrival_wait = (beats_left > pace_left) ? beats_left : pace_left;
  assign expected_rel = $signed({2'b00, arrival_wait}) + (WAIT_BITS + 2)'(1 + PASS0_LEAD);

  // CANCELLATION CANDIDATE
  // Cancellation jobs run C1(n), C2(n), C1(n+1) in pair order. The next one may start D after the
  // start of the job whose decisions it uses, and C2 by its pair's deadline.
  logic                        cancel_c2;
  logic [1:0]                  cancel_buffer;
  logic                        cancel_exists;
  logic [TIME_BITS-1:0]        cancel_eligible;
  logic [TIME_BITS-1:0]        cancel_latest;
  logic signed [TIME_BITS-1:0] eligible_rel;
  logic signed [TIME_BITS-1:0] latest_rel;
  logic                        due;
  logic signed [TIME_BITS-1:0] after_rel;
  logic                        overlap;
  logic                        defer;
  logic                        commit;
  logic                        urgent;
  logic                        pass0_go;

  assign cancel_exists = busy[cancel_buffer] & (cancel_c2 ? c1_placed[cancel_buffer] : p0s_placed[cancel_buffer]);
  assign cancel_eligible = (cancel_c2 ? c1_go[cancel_buffer] : p0s_go[cancel_buffer]) + TIME_BITS'(D);
  assign cancel_latest = c2_latest[cancel_buffer] - (cancel_c2 ? '0 : TIME_BITS'(D));
  assign eligible_rel = time_to(cancel_eligible, now);
  assign latest_rel = time_to(cancel_latest, now);

  // While a pass-0 job can still be decided for the slot at the end of the plan, the cancellation
  // job is offered that slot alone. After that the transform idles and any cycle will do.
  always_comb begin
    if (aligned) begin
      due = (eligible_rel <= TIME_BITS'(LEAD)) & (TIME_BITS'(plan_wait) <= TIME_BITS'(LEAD))
            & ((eligible_rel == TIME_BITS'(LEAD)) | (plan_wait == WAIT_BITS'(LEAD)));
    end else begin
      due = eligible_rel <= TIME_BITS'(LEAD);
    end
  end

  // The job is put off for a pass-0 job that is ready, or for the P0S of an arriving pair that it
  // would delay, if its latest start still follows that job.
  assign overlap = arriving & (expected_rel > (WAIT_BITS + 2)'(LEAD - JOB_CYCLES))
                   & (expected_rel < (WAIT_BITS + 2)'(LEAD + JOB_CYCLES));

  always_comb begin
    if (pass0_ready) begin
      after_rel = TIME_BITS'(aligned ? plan_wait : WAIT_BITS'(PASS0_LEAD)) + TIME_BITS'(JOB_CYCLES);
    end else begin
      after_rel = TIME_BITS'(expected_rel) + TIME_BITS'(JOB_CYCLES);
    end
  end

  assign defer = (pass0_ready | overlap) & (latest_rel >= after_rel + TIME_BITS'(DEFER_GUARD));
  assign commit = cancel_exists & due & ~defer;

  // A pass-0 job may not push the next cancellation job past its latest start.
  assign urgent = cancel_exists & (eligible_rel < TIME_BITS'(PASS0_LEAD + JOB_CYCLES))
                  & (latest_rel < TIME_BITS'(PASS0_LEAD + JOB_CYCLES + DEFER_GUARD));
  assign pass0_go = pass0_ready & (plan_wait <= WAIT_BITS'(PASS0_LEAD)) & ~urgent & ~commit;

  // PLAN UPDATES
  logic                 place;
  logic [WAIT_BITS-1:0] place_wait;
  job_kind_t            place_kind;
  logic [1:0]           place_buffer;

  assign place = commit | pass0_go;

  // The start is registered: the head entry's count is at 1 one cycle before, and the next entry
  // is at least a job behind.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ix_go <= 1'b0;
    end else begin
      ix_go <= placed[0] & (go_wait[0] == WAIT_BITS'(1)) & ~ix_go;
    end
  end
  assign place_wait = commit ? WAIT_BITS'(LEAD) : WAIT_BITS'(PASS0_LEAD);
  assign place_kind = commit ? (cancel_c2 ? JOB_C2 : JOB_C1) : pass0_kind;
  assign place_buffer = commit ? cancel_buffer : pass0_buffer;

  logic [1:0]           placed_shift;
  logic [WAIT_BITS-1:0] wait_shift [2];
  job_kind_t            kind_shift [2];
  logic [1:0]           buffer_shift [2];

  // entry 1 moves up when entry 0 starts
  always_comb begin
    if (ix_go) begin
      placed_shift = {1'b0, placed[1]};
      wait_shift[0] = go_wait[1] - 1'b1;
      wait_shift[1] = '0;
      kind_shift[0] = go_kind[1];
      kind_shift[1] = go_kind[1];
      buffer_shift[0] = go_buffer[1];
      buffer_shift[1] = go_buffer[1];
    end else begin
      placed_shift = placed;
      for (int k = 0; k < 2; k++) begin
        wait_shift[k] = go_wait[k] - WAIT_BITS'(placed[k]);
        kind_shift[k] = go_kind[k];
        buffer_shift[k] = go_buffer[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_wait <= '0;
      placed <= '0;
      go_wait[0] <= '0;
      go_wait[1] <= '0;
    end else begin
      if (place) begin
        plan_wait <= place_wait + WAIT_BITS'(JOB_CYCLES - 1);
      end else if (plan_wait != '0) begin
        plan_wait <= plan_wait - 1'b1;
      end
      placed <= placed_shift;
      go_wait <= wait_shift;
      if (place) begin
        placed[placed_shift[0]] <= 1'b1;
        go_wait[placed_shift[0]] <= place_wait - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    go_kind <= kind_shift;
    go_buffer <= buffer_shift;
    if (place) begin
      go_kind[placed_shift[0]] <= place_kind;
      go_buffer[placed_shift[0]] <= place_buffer;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) place |-> !placed_shift[1]);
  assert property (@(posedge clk) disable iff (!reset_n) ix_go |-> !run_active || run_last);
  assert property (@(posedge clk) disable iff (!reset_n) commit && cancel_c2 |-> latest_rel >= TIME_BITS'(LEAD));

  // CANDIDATE POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p0s_buffer <= '0;
      p0w_buffer <= '0;
      cancel_buffer <= '0;
      cancel_c2 <= 1'b0;
    end else if (place) begin
      if (place_kind == JOB_P0S) begin
        p0s_buffer <= buffer_next(p0s_buffer);
      end
      if (place_kind == JOB_P0W) begin
        p0w_buffer <= buffer_next(p0w_buffer);
      end
      if (place_kind == JOB_C1) begin
        cancel_c2 <= 1'b1;
      end
      if (place_kind == JOB_C2) begin
        cancel_c2 <= 1'b0;
        cancel_buffer <= buffer_next(cancel_buffer);
      end
    end
  end

  // BUFFER UPDATES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      complete <= '0;
      p0s_placed <= '0;
      p0w_placed <= '0;
      c1_placed <= '0;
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
          complete[i] <= 1'b0;
          p0s_placed[i] <= 1'b0;
          p0w_placed[i] <= 1'b0;
          c1_placed[i] <= 1'b0;
          p0w_read[i] <= 1'b0;
          c2_read[i] <= 1'b0;
        end
        if (last_beat && write_buffer == 2'(i)) begin
          complete[i] <= 1'b1;
        end
        if (place && place_buffer == 2'(i)) begin
          if (place_kind == JOB_P0S) begin
            p0s_placed[i] <= 1'b1;
          end
          if (place_kind == JOB_P0W) begin
            p0w_placed[i] <= 1'b1;
          end
          if (place_kind == JOB_C1) begin
            c1_placed[i] <= 1'b1;
          end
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
        c2_latest[i] <= now + TIME_BITS'(C2_LATEST);
      end
      if (place && place_buffer == 2'(i) && place_kind == JOB_P0S) begin
        p0s_go[i] <= now + TIME_BITS'(PASS0_LEAD);
      end
      if (place && place_buffer == 2'(i) && place_kind == JOB_C1) begin
        c1_go[i] <= now + TIME_BITS'(LEAD);
      end
    end
  end

  // INVERSE JOB RUN
  logic       head_stream;
  job_kind_t  head_kind;
  logic [1:0] head_buffer;

  assign head_kind = go_kind[0];
  assign head_buffer = go_buffer[0];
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
  // A committed cancellation job's forward job starts now, LEAD cycles ahead of it. A C1 job
  // cancels the stronger stream, whose decisions sit in bank 0, and C2 the weaker one.
  logic forward_stream;

  assign forward_stream = stronger[cancel_buffer] ^ cancel_c2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_start <= 1'b0;
    end else begin
      forward_start <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      forward_bank <= cancel_c2;
      forward_tag <= tag[cancel_buffer];
      forward_qam <= qam[cancel_buffer][forward_stream];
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
