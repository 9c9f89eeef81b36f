`timescale 1ns / 1ps

module scan_shift;

  localparam int CHAINS = 16;
  localparam int EXTRA = 200;  // pattern bits beyond the longest chain

  logic clk = 0;
  logic pclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][];
  int errors [CHAINS];

  // SHIFT MODE
  // Both clocks run in phase at the shift rate, and every functional input is held low.
  fde dut (
    .clk(clk), .pclk(pclk), .rst_n(1'b1), .preset_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .apb_addr(12'd0), .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0),
    .apb_wdata(32'd0), .apb_strb(4'd0), .apb_prot(3'd0),
    .apb_rdata(), .apb_ready(), .apb_slverr(),
    .spec_valid(1'b0), .spec_data(48'd0), .spec_ready(),
    .coef_valid(1'b0), .coef_data(128'd0), .coef_ready(),
    .soft_valid(), .soft_data()
  );

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
    string file_name;
    int file;
    automatic int longest = 0;
    automatic int failed = 0;

    // CHAIN LENGTHS AND INVERSION
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: cannot open %s", file_name);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($fscanf(file, "%d %d", length[chain], value) != 2 || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d in %s", chain, file_name);
      inverting[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);

    // PATTERN
    // Each chain gets its own random bits, so that crossed chains show too.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new [longest + EXTRA];
      for (int index = 0; index < longest + EXTRA; index++) pattern[chain][index] = $urandom_range(1);
    end

    // SHIFT
    // A bit applied before edge c leaves its chain before edge c + length.
    for (int cycle = 0; cycle < 2 * longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - length[chain];
        if (index >= 0 && index < longest + EXTRA) begin
          automatic logic expected = pattern[chain][index] ^ inverting[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("chain %0d: bit %0d read %b, expected %b", chain, index, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < longest + EXTRA ? pattern[chain][cycle] : 1'b0;
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d wrong bits", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", errors[chain]);
      if (errors[chain]) failed++;
    end
    if (failed) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, longest + EXTRA);
    $finish;
  end

endmodule
