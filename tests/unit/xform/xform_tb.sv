// Unit testbench of both transform directions against vectors from xform_vectors.py.
`timescale 1ns / 1ps

module xform_tb;

  localparam int POINTS = 512;
  localparam int FRAMES = 9;
  localparam int SAMPLES = FRAMES * POINTS;
  localparam int LATENCY = fde_pkg::XFORM_LATENCY;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [31:0] forward_in;
  logic [31:0] inverse_in;

  logic [31:0] gaps [FRAMES];
  logic [31:0] forward_input [SAMPLES];
  logic [31:0] forward_expected [SAMPLES];
  logic [31:0] inverse_input [SAMPLES];
  logic [31:0] inverse_expected [SAMPLES];
  logic [31:0] forward_saturations [1];
  logic [31:0] inverse_saturations [1];

  always #0.4444 clk = !clk;

  // DEVICES
  logic        out_valid [2];
  logic        out_first [2];
  logic [31:0] out_data [2];
  logic [4:0]  sat_count [2];

  fde_xform #(.INVERSE(1'b0)) u_forward (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(forward_in),
    .out_valid(out_valid[0]),
    .out_first(out_first[0]),
    .out_data(out_data[0]),
    .sat_count(sat_count[0])
  );

  fde_xform #(.INVERSE(1'b1)) u_inverse (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(inverse_in),
    .out_valid(out_valid[1]),
    .out_first(out_first[1]),
    .out_data(out_data[1]),
    .sat_count(sat_count[1])
  );

  // CYCLE COUNT AND FIRST-SAMPLE TIMES
  int cycle = 0;
  int frames_in = 0;
  int first_cycles [FRAMES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_first) begin
      first_cycles[frames_in] <= cycle;
      frames_in <= frames_in + 1;
    end
  end

  // CHECKERS
  int received [2] = '{0, 0};
  int data_errors [2] = '{0, 0};
  int framing_errors [2] = '{0, 0};
  int saturation_total [2] = '{0, 0};
  logic previous_valid [2] = '{1'b0, 1'b0};
  int latency [2];

  for (genvar d = 0; d < 2; d++) begin : g_check
    always @(posedge clk) begin
      if (reset_n) begin
        saturation_total[d] <= saturation_total[d] + int'(sat_count[d]);
        previous_valid[d] <= out_valid[d];
        if (!out_valid[d]) begin
          if (out_data[d] !== 32'd0 || out_first[d] !== 1'b0) begin
            framing_errors[d] <= framing_errors[d] + 1;
            $error("direction %0d: output not idle at cycle %0d", d, cycle);
          end
        end else begin
          if (received[d] >= SAMPLES) begin
            framing_errors[d] <= framing_errors[d] + 1;
            $error("direction %0d: extra sample at cycle %0d", d, cycle);
          end else begin
            if (out_first[d] !== (received[d] % POINTS == 0)) begin
              framing_errors[d] <= framing_errors[d] + 1;
              $error("direction %0d: first flag wrong at sample %0d", d, received[d]);
            end
            if (received[d] % POINTS != 0 && !previous_valid[d]) begin
              framing_errors[d] <= framing_errors[d] + 1;
              $error("direction %0d: frame broken before sample %0d", d, received[d]);
            end
            if (out_first[d]) begin
              latency[d] = cycle - first_cycles[received[d] / POINTS];
              if (latency[d] != LATENCY) begin
                framing_errors[d] <= framing_errors[d] + 1;
                $error("direction %0d: latency %0d, expected %0d", d, latency[d], LATENCY);
              end
            end
            if (out_data[d] !== (d == 0 ? forward_expected[received[d]] : inverse_expected[received[d]])) begin
              data_errors[d] <= data_errors[d] + 1;
              if (data_errors[d] < 5) begin
                $error("direction %0d: sample %0d is %08h, expected %08h", d, received[d], out_data[d],
                       d == 0 ? forward_expected[received[d]] : inverse_expected[received[d]]);
              end
            end
          end
          received[d] <= received[d] + 1;
        end
      end
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, so that no simulator sees them race the gated clock.
  string folder;
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $error("FAIL %s", name);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/gaps.hex"}, gaps);
    $readmemh({folder, "/forward_input.hex"}, forward_input);
    $readmemh({folder, "/forward_expected.hex"}, forward_expected);
    $readmemh({folder, "/inverse_input.hex"}, inverse_input);
    $readmemh({folder, "/inverse_expected.hex"}, inverse_expected);
    $readmemh({folder, "/forward_saturations.hex"}, forward_saturations);
    $readmemh({folder, "/inverse_saturations.hex"}, inverse_saturations);
    if ($isunknown(forward_expected[SAMPLES-1]) || $isunknown(inverse_expected[SAMPLES-1]) || $isunknown(gaps[FRAMES-1])) begin
      $fatal(1, "vectors in %s are missing or short", folder);
    end
    forward_in = 'x;
    inverse_in = 'x;

    repeat (4) @(posedge clk);
    reset_n <= 1'b1;

    for (int frame = 0; frame < FRAMES; frame++) begin
      repeat (gaps[frame]) begin
        @(negedge clk);
        in_valid <= 1'b0;
        in_first <= 1'b0;
        forward_in <= 'x;
        inverse_in <= 'x;
      end
      for (int sample = 0; sample < POINTS; sample++) begin
        @(negedge clk);
        in_valid <= 1'b1;
        in_first <= (sample == 0);
        forward_in <= forward_input[frame * POINTS + sample];
        inverse_in <= inverse_input[frame * POINTS + sample];
      end
    end
    @(negedge clk);
    in_valid <= 1'b0;
    in_first <= 1'b0;
    forward_in <= 'x;
    inverse_in <= 'x;

    repeat (LATENCY + 40) @(posedge clk);

    check("forward samples bit exact", received[0] == SAMPLES && data_errors[0] == 0);
    check("inverse samples bit exact", received[1] == SAMPLES && data_errors[1] == 0);
    check("forward framing and latency", framing_errors[0] == 0);
    check("inverse framing and latency", framing_errors[1] == 0);
    check("forward saturation count", saturation_total[0] == int'(forward_saturations[0]));
    check("inverse saturation count", saturation_total[1] == int'(inverse_saturations[0]));
    check("clock gates closed when idle", !u_forward.gate_enable && !u_inverse.gate_enable);
    $display("forward: %0d samples, %0d wrong, %0d saturations (expected %0d)",
             received[0], data_errors[0], saturation_total[0], forward_saturations[0]);
    $display("inverse: %0d samples, %0d wrong, %0d saturations (expected %0d)",
             received[1], data_errors[1], saturation_total[1], inverse_saturations[0]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
