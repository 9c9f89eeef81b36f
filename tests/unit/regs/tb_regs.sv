// Unit testbench of the register slave and its two crossings.
module tb_regs;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CLK_HALF = 444.4;
  localparam realtime PCLK_HALF = 2500.0;
  localparam int WORDS = 10;
  localparam realtime AGE_LIMIT = 150000.0;
  localparam logic [31:0] ID_VALUE = 32'h4644_4531;

  // PORTS
  logic         pclk = 1'b0;
  logic         preset_n = 1'b0;
  logic [11:0]  apb_addr = 12'd0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = 32'd0;
  logic [3:0]   apb_strb = 4'd0;
  logic [2:0]   apb_prot = 3'd0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_reset_n;
  logic [319:0] status;
  logic         clear_counters;

  // DEVICE UNDER TEST
  fde_reset_sync u_clk_reset (
    .clk(clk),
    .raw_reset_n(rst_n),
    .test_mode(1'b0),
    .reset_n(clk_reset_n)
  );

  fde_regs u_dut (
    .pclk(pclk),
    .preset_n(preset_n),
    .test_mode(1'b0),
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
    .clk_reset_n(clk_reset_n),
    .status(status),
    .clear_counters(clear_counters)
  );

  // CLOCKS
  realtime pclk_phase;

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk_phase = real'($urandom_range(4999));
    #(pclk_phase);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  // STATUS SOURCE
  // Every word carries the clk cycle count since reset and a check field, so
  // that a word or a snapshot mixed from two cycles is seen.
  logic [15:0] stamp;
  realtime     stamp_time [65536];
  int          clk_epoch = 0;
  realtime     clk_reset_time = 0.0;
  realtime     clk_release_time = 0.0;

  function automatic logic [15:0] pattern(input int index);
    return 16'(index) * 16'h1111;
  endfunction

  function automatic logic [31:0] encode(input int index, input logic [15:0] count);
    if (count == 16'd0) begin
      return 32'd0;
    end
    return {count, ~count ^ pattern(index)};
  endfunction

  function automatic bit word_ok(input int index, input logic [31:0] value);
    return (value == 32'd0) || (value[15:0] == (~value[31:16] ^ pattern(index)));
  endfunction

  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      stamp <= 16'd0;
    end else begin
      stamp <= stamp + 16'd1;
    end
  end

  always @(stamp) begin
    stamp_time[stamp] = $realtime;
    if (stamp == 16'hffff) begin
      fail("stamp wrapped; the bench runs too long without a clk reset");
    end
  end

  always_comb begin
    for (int index = 0; index < WORDS; index++) begin
      status[32*index +: 32] = encode(index, stamp);
    end
  end

  always @(negedge rst_n) begin
    clk_epoch++;
    clk_reset_time = $realtime;
  end

  always @(posedge clk_reset_n) begin
    clk_release_time = $realtime;
  end

  int      pclk_resets = 0;
  realtime pclk_reset_time = 0.0;
  realtime pclk_release_time = 0.0;
  realtime preset_release_time = 0.0;
  logic [15:0] stamp_at_release;

  always @(negedge preset_n) begin
    pclk_resets++;
    pclk_reset_time = $realtime;
  end

  always @(posedge preset_n) begin
    preset_release_time = $realtime;
    stamp_at_release = stamp;
  end

  always @(posedge u_dut.pclk_reset_n) begin
    pclk_release_time = $realtime;
  end

  // SAMPLES AT THE PCLK EDGE
  logic        ready_seen;
  logic        slverr_seen;
  logic [31:0] rdata_seen;
  logic        pclk_reset_seen;

  always @(posedge pclk) begin
    ready_seen <= apb_ready;
    slverr_seen <= apb_slverr;
    rdata_seen <= apb_rdata;
    pclk_reset_seen <= u_dut.pclk_reset_n;
  end

  // PORT RULES
  bit started = 1'b0;

  always @(negedge pclk) begin
    if (started) begin
      if ($isunknown({apb_ready, apb_slverr, apb_rdata})) begin
        fail("APB output unknown");
      end
      if (!(apb_sel && apb_enable && !apb_write) && (apb_rdata != 32'd0)) begin
        fail("apb_rdata not zero outside a read access phase");
      end
      if (!preset_n && apb_ready) begin
        fail("apb_ready high while preset_n is low");
      end
    end
  end

  always @(negedge preset_n) begin
    #1;
    if (apb_ready !== 1'b0) begin
      fail("apb_ready not low at once when preset_n falls");
    end
  end

  // CLEAR PULSES
  int      clear_pulses = 0;
  realtime last_clear_write = -1.0e9;
  realtime last_pulse_time = 0.0;
  logic    clear_before = 1'b0;

  always @(posedge clk) begin
    if (started && $isunknown(clear_counters)) begin
      fail("clear_counters unknown");
    end
    if (clear_counters === 1'b1) begin
      clear_pulses++;
      last_pulse_time = $realtime;
      if (clear_before) begin
        fail("clear_counters high for more than one clk cycle");
      end
      if ($realtime - last_clear_write > 100000.0) begin
        fail("clear_counters pulse without a CLEAR write");
      end
    end
    clear_before <= clear_counters;
  end

  // HOLDING REGISTER STABILITY
  // The held word may change only while no request is on its way through the
  // pclk synchronizer, since the pclk side may load it at any later edge.
  logic [319:0] holding_before;
  int           holding_loads = 0;

  always @(posedge clk) begin
    #1;
    if (started && (u_dut.u_status_cdc.holding !== holding_before)) begin
      holding_loads++;
      if (u_dut.u_status_cdc.u_request_sync.first_stage || u_dut.u_status_cdc.request_sync) begin
        fail("holding register changed while the pclk side can still load it");
      end
    end
    holding_before = u_dut.u_status_cdc.holding;
  end

  // SNAPSHOT CONSISTENCY
  logic [319:0] snapshot_before = '0;
  int           snapshot_loads = 0;
  int           zero_loads = 0;

  function automatic bit snapshot_whole(input logic [319:0] value);
    logic [15:0] first;
    first = value[31:16];
    for (int index = 0; index < WORDS; index++) begin
      if (!word_ok(index, value[32*index +: 32])) begin
        return 1'b0;
      end
      if (value[32*index+16 +: 16] != first) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge pclk) begin
    #1;
    if (started && (u_dut.snapshot !== snapshot_before)) begin
      if (!snapshot_whole(u_dut.snapshot)) begin
        fail($sformatf("snapshot mixes words: %h", u_dut.snapshot));
      end
      if (pclk_reset_seen) begin
        snapshot_loads++;
        if (u_dut.snapshot == '0) begin
          zero_loads++;
          fail("snapshot loaded with zeros");
        end
      end
    end
    snapshot_before = u_dut.snapshot;
  end

  // HANDSHAKE TIMING
  function automatic bit quiet_since(input realtime moment);
    return moment > clk_reset_time + 100000.0 && moment > clk_release_time + 100000.0
           && moment > pclk_reset_time + 100000.0 && moment > pclk_release_time + 100000.0;
  endfunction

  realtime launch_time = 0.0;
  realtime trip_min = 1.0e9;
  realtime trip_max = 0.0;
  realtime load_delay_max = 0.0;
  realtime age_max = 0.0;
  int      trips = 0;

  always @(posedge u_dut.u_status_cdc.request) begin
    if (quiet_since(launch_time)) begin
      trips++;
      if ($realtime - launch_time < trip_min) begin
        trip_min = $realtime - launch_time;
      end
      if ($realtime - launch_time > trip_max) begin
        trip_max = $realtime - launch_time;
      end
    end
    launch_time = $realtime;
  end

  always @(posedge u_dut.u_status_cdc.acknowledge) begin
    if (quiet_since(launch_time)) begin
      if ($realtime - launch_time > load_delay_max) begin
        load_delay_max = $realtime - launch_time;
      end
    end
  end

  // APB MASTER
  int accesses = 0;
  int held_accesses = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        input bit back_to_back, output logic [31:0] read_data, output logic error, output int waits);
    int      resets_at_start;
    bit      quiet;
    int      word;
    realtime done;
    if (!back_to_back) begin
      @(posedge pclk);
      #1000;
    end
    resets_at_start = pclk_resets;
    quiet = preset_n && u_dut.pclk_reset_n;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'(int'($urandom));
    apb_strb = write ? strobe : 4'd0;
    apb_prot = 3'($urandom);
    @(posedge pclk);
    #1000;
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      #1;
      if (ready_seen) begin
        break;
      end
      waits++;
      if (waits > 100) begin
        fail("access never completes");
        break;
      end
    end
    done = $realtime;
    read_data = rdata_seen;
    error = slverr_seen;
    accesses++;
    if (waits > 0) begin
      held_accesses++;
    end
    if (quiet && (pclk_resets == resets_at_start) && (waits != 0)) begin
      fail($sformatf("wait state without a reset at %h", address));
    end
    word = int'(address[11:2]);
    if (error != (word >= 12)) begin
      fail($sformatf("slverr %0d at %h", error, address));
    end
    if (!write) begin
      if (word == 0 && read_data != ID_VALUE) begin
        fail($sformatf("ID reads %h", read_data));
      end
      if (word == 1 && read_data != 32'd0) begin
        fail($sformatf("CONTROL reads %h", read_data));
      end
      if (word >= 12 && read_data != 32'd0) begin
        fail($sformatf("unmapped %h reads %h", address, read_data));
      end
      if (word >= 2 && word < 12) begin
        if (!word_ok(word - 2, read_data)) begin
          fail($sformatf("status word %0d reads a mixed value %h", word - 2, read_data));
        end
        if (read_data != 32'd0 && done - clk_reset_time > 400000.0 && done - pclk_release_time > 400000.0
            && pclk_reset_time < pclk_release_time) begin
          if (done - stamp_time[read_data[31:16]] > age_max) begin
            age_max = done - stamp_time[read_data[31:16]];
          end
          if (done - stamp_time[read_data[31:16]] > AGE_LIMIT) begin
            fail($sformatf("status word %0d is %0.1f ns old", word - 2, (done - stamp_time[read_data[31:16]]) / 1000.0));
          end
        end
      end
    end
    if (write && word == 1 && strobe[0] && data[0]) begin
      last_clear_write = done;
    end
    #999;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'($urandom);
    apb_wdata = 32'(int'($urandom));
    apb_strb = 4'd0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    int   waits;
    access(1'b0, address, 32'd0, 4'd0, 1'b0, read_data, error, waits);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    access(1'b1, address, data, strobe, 1'b0, read_data, error, waits);
  endtask

  task automatic random_reads(input int count);
    logic [31:0] value;
    for (int step = 0; step < count; step++) begin
      read(12'(4 * $urandom_range(2, 11)), value);
      repeat ($urandom_range(0, 3)) @(posedge pclk);
    end
  endtask

  task automatic wait_for_clear_rest();
    while (u_dut.u_clear_cdc.pending || u_dut.u_clear_cdc.request || u_dut.u_clear_cdc.acknowledge_sync) begin
      @(posedge pclk);
    end
    repeat (4) @(posedge pclk);
  endtask

  // SCENARIOS
  task automatic check_map();
    logic [31:0] value;
    logic        error;
    int          waits;
    for (int word = 0; word < 12; word++) begin
      access(1'b0, 12'(4 * word + $urandom_range(0, 3)), 32'd0, 4'd0, 1'b0, value, error, waits);
    end
    access(1'b0, 12'h030, 32'd0, 4'd0, 1'b0, value, error, waits);
    access(1'b0, 12'h034, 32'd0, 4'd0, 1'b0, value, error, waits);
    access(1'b0, 12'h0ff, 32'd0, 4'd0, 1'b0, value, error, waits);
    access(1'b0, 12'hffc, 32'd0, 4'd0, 1'b0, value, error, waits);
    access(1'b1, 12'h030, 32'hffff_ffff, 4'hf, 1'b0, value, error, waits);
    access(1'b1, 12'h800, 32'hffff_ffff, 4'hf, 1'b0, value, error, waits);
    $display("register map read, unmapped addresses answered with slverr");
  endtask

  task automatic check_read_only();
    int pulses;
    logic [31:0] value;
    pulses = clear_pulses;
    write(12'h000, 32'h0000_0000, 4'hf);
    for (int word = 2; word < 12; word++) begin
      write(12'(4 * word), 32'hffff_ffff, 4'hf);
    end
    write(12'h004, 32'h0000_0001, 4'he);
    write(12'h004, 32'hffff_fffe, 4'hf);
    write(12'h030, 32'h0000_0001, 4'hf);
    repeat (20) @(posedge pclk);
    read(12'h000, value);
    read(12'h004, value);
    random_reads(12);
    if (clear_pulses != pulses) begin
      fail("a write without CLEAR gave a clear pulse");
    end
    $display("writes to read-only registers ignored");
  endtask

  task automatic check_clear();
    int          pulses;
    logic [31:0] value;
    logic        error;
    int          waits;
    realtime     written;

    // single
    wait_for_clear_rest();
    pulses = clear_pulses;
    write(12'h004, 32'h0000_0001, 4'h1);
    written = $realtime;
    wait_for_clear_rest();
    if (clear_pulses != pulses + 1) begin
      fail($sformatf("one CLEAR gave %0d pulses", clear_pulses - pulses));
    end
    $display("CLEAR pulse %0.1f ns after the write completed", (last_pulse_time - written) / 1000.0);

    // back to back writes merge
    pulses = clear_pulses;
    access(1'b1, 12'h004, 32'h0000_0001, 4'h1, 1'b0, value, error, waits);
    access(1'b1, 12'h004, 32'h0000_0001, 4'h1, 1'b1, value, error, waits);
    wait_for_clear_rest();
    if (clear_pulses != pulses + 1) begin
      fail($sformatf("two CLEAR writes while crossing gave %0d pulses", clear_pulses - pulses));
    end

    // a write after the acknowledge is kept
    for (int gap = 0; gap < 8; gap++) begin
      pulses = clear_pulses;
      write(12'h004, 32'h0000_0001, 4'h1);
      while (!u_dut.u_clear_cdc.acknowledge_sync) begin
        @(posedge pclk);
      end
      repeat (gap) @(posedge pclk);
      #1000;
      written = $realtime;
      access(1'b1, 12'h004, 32'h0000_0001, 4'h1, 1'b1, value, error, waits);
      wait_for_clear_rest();
      if (clear_pulses != pulses + 2) begin
        fail($sformatf("CLEAR after the acknowledge, gap %0d: %0d pulses", gap, clear_pulses - pulses));
      end
      if (last_pulse_time < written) begin
        fail("second CLEAR took effect before it was written");
      end
    end
    $display("CLEAR pulses one clk cycle, merged while crossing, kept after the acknowledge");
  endtask

  task automatic check_snapshots(input int count);
    random_reads(count);
    $display("snapshot reads under changing status: %0d accesses so far", accesses);
  endtask

  // rst_n alone at a random moment, with reads running
  task automatic clk_reset_alone();
    realtime length;
    fork
      random_reads(30);
      begin
        #(real'($urandom_range(1000, 60000)));
        rst_n = 1'b0;
        length = real'($urandom_range(300, 40000));
        #(length);
        rst_n = 1'b1;
      end
    join
  endtask

  // the review case: rst_n 1 ns after the pclk side caught a request
  int review_cases = 0;

  task automatic review_case();
    logic [319:0] held;
    logic [319:0] shown;
    logic [31:0]  value;
    logic         error;
    int           waits;
    bit           caught;
    caught = 1'b0;
    while (!caught) begin
      @(posedge u_dut.u_status_cdc.request);
      @(posedge pclk);
      #1;
      caught = u_dut.u_status_cdc.u_request_sync.first_stage && !u_dut.u_status_cdc.request_sync;
    end
    held = u_dut.u_status_cdc.holding;
    #999;
    rst_n = 1'b0;
    #(real'($urandom_range(300, 3000)));
    rst_n = 1'b1;

    // the caught request loads within two more pclk edges
    repeat (2) @(posedge pclk);
    #2;
    shown = u_dut.snapshot;
    if (shown !== held) begin
      fail($sformatf("review case: pclk shows %h, not the held snapshot %h", shown[31:0], held[31:0]));
    end
    review_cases++;

    // reads right after show that whole snapshot or a later one
    for (int word = 2; word < 12; word++) begin
      access(1'b0, 12'(4 * word), 32'd0, 4'd0, 1'b0, value, error, waits);
      if (value == 32'd0) begin
        fail("review case: zero status after the reset");
      end
    end
    repeat ($urandom_range(20, 60)) @(posedge clk);
  endtask

  // preset_n alone, sometimes inside the access phase of a read
  task automatic pclk_reset_alone(input bit inside_access);
    logic [31:0] value;
    logic        error;
    int          waits;
    int          pulses;
    logic [11:0] address;
    realtime     released;
    pulses = clear_pulses;
    address = 12'(4 * $urandom_range(0, 11));
    fork
      begin
        access(1'b0, address, 32'd0, 4'd0, 1'b0, value, error, waits);
        if (inside_access && waits == 0) begin
          fail("access cut by preset_n took no wait state");
        end
      end
      begin
        if (inside_access) begin
          wait (apb_sel && apb_enable);
          #(real'($urandom_range(500, 3900)));
        end else begin
          #(real'($urandom_range(0, 20000)));
        end
        preset_n = 1'b0;
        #(real'($urandom_range(300, 30000)));
        preset_n = 1'b1;
      end
    join

    // reload within 150 ns of the release
    wait (u_dut.pclk_reset_n);
    released = $realtime;
    while (u_dut.snapshot == '0 && $realtime - released < 200000.0) begin
      @(posedge pclk);
    end
    if ($realtime - released > AGE_LIMIT) begin
      fail($sformatf("snapshot reloaded %0.1f ns after the release", ($realtime - released) / 1000.0));
    end
    if (u_dut.snapshot != '0 && u_dut.snapshot[31:16] < stamp_at_release) begin
      fail($sformatf("first snapshot after preset_n is of clk cycle %0d, before the release at cycle %0d",
                     u_dut.snapshot[31:16], stamp_at_release));
    end
    if (clear_pulses != pulses) begin
      fail("preset_n alone gave a clear pulse");
    end
  endtask

  // an access in the first pclk cycle after preset_n rises
  int first_pclk_waits = 0;

  task automatic first_access_after_pclk_reset(input bit write_clear);
    logic [31:0] value;
    logic        error;
    int          waits;
    int          pulses;
    wait_for_clear_rest();
    pulses = clear_pulses;
    @(posedge pclk);
    #(real'($urandom_range(1000, 4000)));
    preset_n = 1'b0;
    #(real'($urandom_range(300, 20000)));
    preset_n = 1'b1;
    if (write_clear) begin
      access(1'b1, 12'h004, 32'h0000_0001, 4'h1, 1'b0, value, error, waits);
    end else begin
      access(1'b0, 12'h000, 32'd0, 4'd0, 1'b0, value, error, waits);
    end
    if (waits == 0) begin
      fail("access in the first cycle after preset_n took no wait state");
    end
    if (error) begin
      fail("access after preset_n got slverr");
    end
    if (write_clear) begin
      wait_for_clear_rest();
      if (clear_pulses != pulses + 1) begin
        fail($sformatf("CLEAR just after preset_n gave %0d pulses", clear_pulses - pulses));
      end
    end
    first_pclk_waits = waits;

    // the first cycle after the synchronizer has released takes no wait
    preset_n = 1'b0;
    #(real'($urandom_range(300, 20000)));
    preset_n = 1'b1;
    wait (u_dut.pclk_reset_n);
    #1000;
    access(1'b0, 12'h000, 32'd0, 4'd0, 1'b1, value, error, waits);
    if (waits != 0) begin
      fail("access after the pclk synchronizer released took a wait state");
    end
  endtask

  // an access in the first pclk cycle after the clk domain leaves reset
  task automatic first_access_after_clk_reset();
    logic [31:0] value;
    logic        error;
    int          waits;

    // A snapshot taken after the last preset_n release is loaded by now.
    if ($realtime < preset_release_time + AGE_LIMIT) begin
      #(preset_release_time + AGE_LIMIT - $realtime);
    end
    rst_n = 1'b0;
    #(real'($urandom_range(300, 20000)));
    rst_n = 1'b1;
    wait (clk_reset_n);
    @(posedge pclk);
    #1000;
    access(1'b0, 12'(4 * $urandom_range(2, 11)), 32'd0, 4'd0, 1'b1, value, error, waits);
    if (waits != 0) begin
      fail("access just after rst_n took a wait state");
    end
    if (value == 32'd0) begin
      fail("status just after rst_n is zero rather than the last snapshot");
    end
  endtask

  // a clear cut by either reset must leave the crossing working
  task automatic clear_with_reset(input bit on_clk);
    int pulses;
    write(12'h004, 32'h0000_0001, 4'h1);
    #(real'($urandom_range(0, 12000)));
    if (on_clk) begin
      rst_n = 1'b0;
    end else begin
      preset_n = 1'b0;
    end
    #(real'($urandom_range(300, 20000)));
    rst_n = 1'b1;
    preset_n = 1'b1;
    wait (u_dut.pclk_reset_n && clk_reset_n);
    wait_for_clear_rest();
    pulses = clear_pulses;
    write(12'h004, 32'h0000_0001, 4'h1);
    wait_for_clear_rest();
    if (clear_pulses != pulses + 1) begin
      fail($sformatf("CLEAR after a cut clear gave %0d pulses", clear_pulses - pulses));
    end
  endtask

  // SEQUENCE
  initial begin
    $display("pclk phase %0.1f ns", pclk_phase / 1000.0);
    #(real'($urandom_range(20000, 40000)));
    rst_n = 1'b1;
    #(real'($urandom_range(0, 10000)));
    preset_n = 1'b1;
    wait (u_dut.pclk_reset_n && clk_reset_n);
    repeat (4) @(posedge pclk);
    started = 1'b1;
    while (u_dut.snapshot == '0) begin
      @(posedge pclk);
    end

    check_map();
    check_read_only();
    check_clear();
    check_snapshots(1500);

    for (int step = 0; step < 40; step++) begin
      clk_reset_alone();
    end
    $display("rst_n alone in mid-transfer: 40 runs");

    for (int step = 0; step < 40; step++) begin
      review_case();
    end
    $display("rst_n 1 ns after the request was caught: %0d runs, pclk kept the held snapshot", review_cases);

    for (int step = 0; step < 40; step++) begin
      pclk_reset_alone(step % 2 == 0);
    end
    $display("preset_n alone in mid-transfer: 40 runs, half inside an access phase");

    for (int step = 0; step < 10; step++) begin
      first_access_after_pclk_reset(step % 2 == 1);
      first_access_after_clk_reset();
    end
    $display("first access after preset_n: %0d wait states, then completion", first_pclk_waits);
    $display("first access after rst_n: no wait state, last snapshot");

    for (int step = 0; step < 10; step++) begin
      clear_with_reset(step % 2 == 0);
    end
    $display("CLEAR cut by either reset: the next CLEAR gives one pulse");

    rst_n = 1'b0;
    #20000;
    rst_n = 1'b1;
    #200000;
    check_snapshots(1000);

    $display("FIGURE snapshot_round_trip_min_ns %0.2f", trip_min / 1000.0);
    $display("FIGURE snapshot_round_trip_max_ns %0.2f", trip_max / 1000.0);
    $display("FIGURE snapshot_request_to_load_max_ns %0.2f", load_delay_max / 1000.0);
    $display("FIGURE snapshot_age_max_ns %0.2f", age_max / 1000.0);
    $display("handshakes %0d, holding loads %0d, snapshot loads %0d, accesses %0d (%0d with wait states), clear pulses %0d",
             trips, holding_loads, snapshot_loads, accesses, held_accesses, clear_pulses);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
