// Unit testbench of the status snapshot crossing with an unknown or skewed clk reset.
module tb_status_cdc;

  timeunit 1ps;
  timeprecision 1ps;

  localparam realtime CLK_HALF = 444.4;
  localparam realtime PCLK_HALF = 2500.0;
  localparam int WORDS = 10;
  localparam int EVENTS = 24;

  // PORTS
  logic         clk = 1'b0;
  logic         clk_reset_n = 1'b0;
  logic [319:0] status;
  logic         pclk = 1'b0;
  logic         pclk_reset_n = 1'b0;
  logic [319:0] snapshot;

  // DEVICE UNDER TEST
  fde_status_cdc u_dut (
    .clk(clk),
    .clk_reset_n(clk_reset_n),
    .status(status),
    .pclk(pclk),
    .pclk_reset_n(pclk_reset_n),
    .snapshot(snapshot)
  );

  // CLOCKS
  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #1370.0;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ERRORS
  int    errors = 0;
  string trial = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns%s: %s", $realtime / 1000.0, trial == "" ? "" : {" (", trial, ")"}, message);
    end
  endtask

  // STATUS SOURCE
  // Every word carries the clk cycle count and a check field, so that a word mixed from two cycles is seen.
  // A word in reset reads zero, which fails the check field. Each word has its own reset, so that the clk
  // reset can reach some words an edge later than others.
  logic [15:0]      stamp = 16'd1;
  logic [WORDS-1:0] status_reset_n = '1;
  logic [WORDS-1:0] cleared = '0;

  function automatic logic [31:0] encode(input int index, input logic [15:0] count);
    return {count, ~count ^ (16'(index) * 16'h1111)};
  endfunction

  function automatic string word_cycles(input logic [319:0] value);
    string text = "";
    for (int index = 0; index < WORDS; index++) begin
      text = {text, $sformatf(" %0d", value[32*index+16 +: 16])};
    end
    return text;
  endfunction

  function automatic bit whole(input logic [319:0] value);
    if ($isunknown(value)) begin
      return 1'b0;
    end
    for (int index = 0; index < WORDS; index++) begin
      if (value[32*index +: 32] != encode(index, value[31:16])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    stamp <= stamp + 16'd1;
    cleared <= ~status_reset_n;
  end

  always_comb begin
    for (int index = 0; index < WORDS; index++) begin
      status[32*index +: 32] = cleared[index] ? 32'h0 : encode(index, stamp);
    end
  end

  // HOLDING REGISTER AND ITS ENABLE
  // An unknown enable keeps the old word in the simulator, so the holding register stays known even then. The
  // enable is therefore checked at every clk edge, and for any change between edges.
  bit      started = 1'b0;
  realtime clk_edge_time = 0.0;
  int      unknown_enables = 0;
  int      unknown_holdings = 0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (started && $isunknown(u_dut.launch)) begin
      unknown_enables++;
      fail("holding register's load enable unknown at a clk edge");
    end
    #1;
    if (started && $isunknown(u_dut.holding)) begin
      unknown_holdings++;
      fail("holding register has unknown bits after a clk edge");
    end
  end

  // The enable may only change at clk edges. A change between them comes from the asynchronous reset.
  always @(u_dut.launch) begin
    if (started && $realtime != clk_edge_time) begin
      fail($sformatf("holding register's load enable changed to %b between clk edges with clk_reset_n at %b", u_dut.launch, clk_reset_n));
    end
  end

  // SNAPSHOTS ON THE PCLK SIDE
  logic [319:0] snapshot_before = '0;
  int           snapshot_loads = 0;
  int           loads_in_reset = 0;

  always @(posedge pclk) begin
    #1;
    if (started && snapshot !== snapshot_before) begin
      snapshot_loads++;
      if (clk_reset_n !== 1'b1) begin
        loads_in_reset++;
      end
      if (!whole(snapshot)) begin
        fail($sformatf("snapshot not whole with clk_reset_n at %b, cycles of words 0 to 9:%s", clk_reset_n, word_cycles(snapshot)));
      end else if (snapshot[31:16] >= stamp) begin
        fail($sformatf("snapshot of cycle %0d, beyond the status input at cycle %0d", snapshot[31:16], stamp));
      end
    end
    snapshot_before = snapshot;
  end

  // UNKNOWN RESET AT A LAUNCH EDGE
  // clk_reset_n is unknown from before to after the edge, then low, and released just after an edge.
  int launch_edges = 0;

  task automatic unknown_reset_at_launch(input realtime lead, input realtime trail, input int low_cycles);
    int loads;
    do begin
      @(posedge clk);
      #10;
    end while (u_dut.launch !== 1'b1);
    launch_edges++;
    #(2.0 * CLK_HALF - 10.0 - lead);
    clk_reset_n = 1'bx;
    #(lead + trail);
    clk_reset_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #100;
    clk_reset_n = 1'b1;

    // a later load on the pclk side
    loads = snapshot_loads;
    repeat (40) @(posedge pclk);
    if (snapshot_loads == loads) begin
      fail("no snapshot loaded after the clk reset");
    end
  endtask

  // SKEWED RESET ACROSS A HANDSHAKE
  // clk_reset_n falls just before edge E, an edge from a launch to past the next one. At E half of the status
  // words and all of the crossing's flops but one see the reset. That flop, request or drain_count, takes its
  // value without reset at E by force, and the other half of the words see the reset from E+1.
  localparam realtime SKEW_LEAD = 51.0;
  localparam int SWEEP_EDGES = 40;

  int         skewed_resets = 0;
  int         past_next_launch = 0;
  int         loads_before_skew = 0;
  int         loads_in_reset_before_skew = 0;
  logic [4:0] drain_held;
  logic       request_held;

  task automatic skewed_reset(input bit drain_late, input int edges_after_launch, input int low_edges);
    logic [4:0]  drain_next;
    logic        request_next;
    logic [15:0] release_stamp;
    bit          next_launch = 1'b0;
    bit          fresh = 1'b0;

    trial = $sformatf("%s late, reset at edge %0d after a launch, low for %0d edges",
                      drain_late ? "drain_count" : "request", edges_after_launch, low_edges);
    skewed_resets++;

    // the edge before a launch
    do begin
      @(posedge clk);
      #10;
    end while (u_dut.launch !== 1'b1);
    for (int edge_index = 0; edge_index < edges_after_launch; edge_index++) begin
      @(posedge clk);
      #10;
      if (u_dut.launch === 1'b1) begin
        next_launch = 1'b1;
      end
    end
    if (next_launch) begin
      past_next_launch++;
    end

    // reset just before E
    #(2.0 * CLK_HALF - 10.0 - SKEW_LEAD);
    clk_reset_n = 1'b0;
    status_reset_n[WORDS/2-1:0] = '0;
    drain_held = u_dut.drain_count;
    request_held = u_dut.request;
    if (drain_late) begin
      force u_dut.drain_count = drain_held;
    end else begin
      force u_dut.request = request_held;
    end

    // edge E
    // The values without reset are read before the edge's updates and forced 1 ps later, so that the force
    // cannot reach the flops' inputs at E.
    @(posedge clk);
    drain_next = (u_dut.drain_count == 5'd0) ? 5'd0 : u_dut.drain_count - 5'd1;
    request_next = u_dut.launch ? 1'b1 : u_dut.acknowledge_sync ? 1'b0 : u_dut.request;
    #1;
    drain_held = drain_next;
    request_held = request_next;
    status_reset_n = '0;

    // release before E+1
    #(2.0 * CLK_HALF - 31.0);
    if (drain_late) begin
      release u_dut.drain_count;
    end else begin
      release u_dut.request;
    end

    repeat (low_edges - 1) @(posedge clk);
    #100;
    clk_reset_n = 1'b1;
    status_reset_n = '1;

    // fresh load after the release
    release_stamp = stamp;
    for (int pclk_edge = 0; pclk_edge < 60 && !fresh; pclk_edge++) begin
      @(posedge pclk);
      #2;
      fresh = whole(snapshot) && snapshot[31:16] > release_stamp;
    end
    if (!fresh) begin
      fail("no snapshot taken after the release loaded within 60 pclk cycles");
    end
    trial = "";
  endtask

  // SEQUENCE
  initial begin
    #20000;
    @(posedge clk);
    #100;
    clk_reset_n = 1'b1;
    @(posedge pclk);
    #1000;
    pclk_reset_n = 1'b1;
    while (snapshot == '0) begin
      @(posedge pclk);
    end
    started = 1'b1;

    for (int step = 0; step < EVENTS; step++) begin
      unknown_reset_at_launch(20.0 + 140.0 * (step % 3), 20.0 + 140.0 * ((step / 3) % 3), 2 + 7 * (step % 5));
    end

    $display("clk_reset_n unknown across %0d launch edges: enable unknown at %0d edges, holding unknown after %0d, %0d snapshot loads",
             launch_edges, unknown_enables, unknown_holdings, snapshot_loads);
    if (unknown_enables > 0 && unknown_holdings == 0) begin
      $display("note: the simulator kept the old held word at each unknown enable, so only the enable check shows the fault");
    end

    // skewed reset sweep
    loads_before_skew = snapshot_loads;
    loads_in_reset_before_skew = loads_in_reset;
    for (int drain_late = 1; drain_late >= 0; drain_late--) begin
      past_next_launch = 0;
      for (int edges_after_launch = 0; edges_after_launch < SWEEP_EDGES; edges_after_launch++) begin
        skewed_reset(drain_late, edges_after_launch, 2);
        skewed_reset(drain_late, edges_after_launch, 21);
      end
      if (past_next_launch == 0) begin
        fail($sformatf("%s late: no reset edge reached the launch after the first one", drain_late ? "drain_count" : "request"));
      end
    end

    $display("clk_reset_n skewed at %0d edges over a handshake: %0d snapshot loads, %0d of them with clk_reset_n low",
             skewed_resets, snapshot_loads - loads_before_skew, loads_in_reset - loads_in_reset_before_skew);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
