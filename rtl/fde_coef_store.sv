// Coefficient store of one packet, loaded over two beats a bin and read one word a cycle.
module fde_coef_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // PORT BEATS
  input  logic         beat,
  input  logic [127:0] beat_data,
  output logic [10:0]  settings,           // bits 251:244 and 242:240 of bin 0 of the latest load

  // JOB READS
  input  logic        read_valid,
  input  logic        read_first,
  input  logic [8:0]  read_position,
  input  logic        read_cancel,
  input  logic        read_stream,

  // MULTIPLIER OPERANDS
  output logic        operand_valid,
  output logic        operand_first,
  output logic        operand_cancel,
  output logic [23:0] coef_a,              // applied to Y0
  output logic [23:0] coef_b,              // applied to Y1
  output logic [23:0] coef_x               // applied to the decision spectrum
);

  // SECOND BEAT STAGE
  logic         carry_beat;
  logic         carry_clock;
  logic [127:0] carry_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry_beat <= 1'b0;
    end else begin
      carry_beat <= beat;
    end
  end

  fde_clock_gate u_carry_gate (
    .clk(clk),
    .enable(beat),
    .test_enable(scan_en),
    .gated_clk(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_data <= beat_data;
  end

  // LOAD COUNTER
  logic [9:0] load_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_beat <= '0;
    end else if (carry_beat) begin
      load_beat <= load_beat + 10'd1;
    end
  end

  // PACKET SETTINGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings <= '0;
    end else if (carry_beat && load_beat == 10'd1) begin
      settings <= {carry_data[123:116], carry_data[114:112]};
    end
  end

  // LOWER HALF HOLD
  logic         lower_clock;
  logic [127:0] lower_half;

  fde_clock_gate u_lower_gate (
    .clk(clk),
    .enable(carry_beat & ~load_beat[0]),
    .test_enable(scan_en),
    .gated_clk(lower_clock)
  );

  always_ff @(posedge lower_clock) begin
    lower_half <= carry_data;
  end

  // WRITE DATA
  logic         write_now;
  logic         data_clock;
  logic [239:0] write_word;

  assign write_now = carry_beat & load_beat[0];

  fde_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_word <= {carry_data[111:0], lower_half};
  end

  // READ ADDRESS
  logic [7:0] read_address;

  assign read_address = {read_position[1], read_position[2], read_position[3], read_position[4],
                         read_position[5], read_position[6], read_position[7], read_position[8]};

  // BANKS
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [1:0]   bank_returned;
  logic [239:0] bank_data [2];
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] macro_data [2];            // bits 255:240 are read through the settings register
  // verilator lint_on UNUSEDSIGNAL

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic read_here;
    logic write_here;
    logic capture_clock;

    assign read_here = read_valid & (read_position[0] == b[0]);
    assign write_here = write_now & (load_beat[9] == b[0]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_returned[b] <= 1'b0;
      end else begin
        bank_enable[b] <= read_here | write_here;
        bank_write[b] <= write_here;
        bank_returned[b] <= bank_enable[b] & ~bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_address[b] <= write_here ? load_beat[8:1] : read_address;
    end

    fde_clock_gate u_capture_gate (
      .clk(clk),
      .enable(bank_returned[b]),
      .test_enable(scan_en),
      .gated_clk(capture_clock)
    );

    logic [239:0] captured;

    always_ff @(posedge capture_clock) begin
      captured <= macro_data[b][239:0];
    end

    assign bank_data[b] = captured;

    // A load runs only while no job reads the store.
    assert property (@(posedge clk) disable iff (!reset_n) !(read_here & write_here));
  end

  fde_sram_1rw #(.WORDS(256), .BITS(256)) u_bank0 (
    .clk(clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data({16'd0, write_word}),
    .read_data(macro_data[0])
  );

  fde_sram_1rw #(.WORDS(256), .BITS(256)) u_bank1 (
    .clk(clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data({16'd0, write_word}),
    .read_data(macro_data[1])
  );

  // SELECTION PIPELINE
  logic [2:0] valid_delay;
  logic [2:0] first_delay;
  logic [2:0] bank_delay;
  logic [2:0] cancel_delay;
  logic [2:0] stream_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], read_valid};
      first_delay <= {first_delay[1:0], read_first};
    end
  end

  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[1:0], read_position[0]};
    cancel_delay <= {cancel_delay[1:0], read_cancel};
    stream_delay <= {stream_delay[1:0], read_stream};
  end

  // COEFFICIENT SELECTION
  logic [239:0] word;
  logic [23:0]  coefficient [10];

  assign word = bank_delay[2] ? bank_data[1] : bank_data[0];

  for (genvar i = 0; i < 10; i++) begin : g_coefficient
    assign coefficient[i] = word[24*i+23:24*i];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
    end else begin
      operand_valid <= valid_delay[2];
      operand_first <= first_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    operand_cancel <= cancel_delay[2];
    case ({cancel_delay[2], stream_delay[2]})
      2'b00: begin
        coef_a <= coefficient[0];
        coef_b <= coefficient[1];
        coef_x <= '0;
      end
      2'b01: begin
        coef_a <= coefficient[2];
        coef_b <= coefficient[3];
        coef_x <= '0;
      end
      2'b10: begin
        coef_a <= coefficient[4];
        coef_b <= coefficient[5];
        coef_x <= coefficient[6];
      end
      default: begin
        coef_a <= coefficient[7];
        coef_b <= coefficient[8];
        coef_x <= coefficient[9];
      end
    endcase
  end

endmodule
