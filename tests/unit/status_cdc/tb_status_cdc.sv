// Unit testbench of the status snapshot crossing with an unknown clk reset.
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
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  // STATUS SOURCE
  // Every word carries the clk cycle count and a check field, so that a word mixed from two cycles is seen.
  logic [15:0] stamp = 16'd1;

  function automatic logic [31:0] encode(input int index, input logic [15:0] count);
    return {count, ~count ^ (16'(index) * 16'h1111)};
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
  end

  always_comb begin
    for (int index = 0; index < WORDS; index++) begin
      status[32*index +: 32] = encode(index, stamp);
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

  always @(posedge pclk) begin
    #1;
    if (started && snapshot !== snapshot_before) begin
      snapshot_loads++;
      if (!whole(snapshot)) begin
        fail($sformatf("snapshot not whole: %h", snapshot[63:0]));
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
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
