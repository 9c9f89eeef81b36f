// Spectrum buffer of three block pairs, written in bin order and read in bit-reversed order.
module fde_spec_buf (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // PORT BEATS
  input  logic        beat,
  input  logic [47:0] beat_data,

  // JOB READS
  input  logic        read_valid,
  input  logic [8:0]  read_position,
  input  logic [1:0]  read_buffer,
  output logic [47:0] spectrum
);

  // WRITE COUNTERS
  logic [8:0] write_bin;
  logic [1:0] write_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bin <= '0;
      write_buffer <= '0;
    end else if (beat) begin
      write_bin <= write_bin + 9'd1;
      if (write_bin == 9'd511) begin
        write_buffer <= (write_buffer == 2'd2) ? 2'd0 : write_buffer + 2'd1;
      end
    end
  end

  // EVEN BIN HOLD
  logic        even_clock;
  logic [47:0] even_bin;

  fde_clock_gate u_even_gate (
    .clk(clk),
    .enable(beat & ~write_bin[0]),
    .test_enable(scan_en),
    .gated_clk(even_clock)
  );

  always_ff @(posedge even_clock) begin
    even_bin <= beat_data;
  end

  // WRITE DATA
  logic        write_now;
  logic        data_clock;
  logic [95:0] write_word;

  assign write_now = beat & write_bin[0];

  fde_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_now),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_word <= {beat_data, even_bin};
  end

  // READ ADDRESS
  logic [7:0] read_address;

  assign read_address = {read_position[0], read_position[1], read_position[2], read_position[3],
                         read_position[4], read_position[5], read_position[6], read_position[7]};

  // BANKS
  logic [2:0]  bank_enable;
  logic [2:0]  bank_write;
  logic [7:0]  bank_address [3];
  logic [2:0]  bank_returned;
  logic [95:0] bank_data [3];
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] macro_data [3];           // bits 127:96 stay unused
  // verilator lint_on UNUSEDSIGNAL

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic         read_here;
    logic         write_here;
    logic         capture_clock;

    assign read_here = read_valid & (read_buffer == b[1:0]);
    assign write_here = write_now & (write_buffer == b[1:0]);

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
      bank_address[b] <= write_here ? write_bin[8:1] : read_address;
    end

    // Every macro output is registered before the bank and half selection.
    fde_clock_gate u_capture_gate (
      .clk(clk),
      .enable(bank_returned[b]),
      .test_enable(scan_en),
      .gated_clk(capture_clock)
    );

    logic [95:0] captured;

    always_ff @(posedge capture_clock) begin
      captured <= macro_data[b][95:0];
    end

    assign bank_data[b] = captured;

    // Read and write never meet on one bank, because a pair is read only after its last bin is written.
    assert property (@(posedge clk) disable iff (!reset_n) !(read_here & write_here));
  end

  fde_sram_1rw #(.WORDS(256), .BITS(128)) u_bank0 (
    .clk(clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data({32'd0, write_word}),
    .read_data(macro_data[0])
  );

  fde_sram_1rw #(.WORDS(256), .BITS(128)) u_bank1 (
    .clk(clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data({32'd0, write_word}),
    .read_data(macro_data[1])
  );

  fde_sram_1rw #(.WORDS(256), .BITS(128)) u_bank2 (
    .clk(clk),
    .chip_enable(bank_enable[2]),
    .write_enable(bank_write[2]),
    .address(bank_address[2]),
    .write_data({32'd0, write_word}),
    .read_data(macro_data[2])
  );

  // SELECTION PIPELINE
  logic [1:0] buffer_delay [3];
  logic [2:0] half_delay;

  always_ff @(posedge clk) begin
    buffer_delay[0] <= read_buffer;
    buffer_delay[1] <= buffer_delay[0];
    buffer_delay[2] <= buffer_delay[1];
    half_delay <= {half_delay[1:0], read_position[8]};
  end

  // BIN SELECTION
  logic [95:0] selected_word;

  always_comb begin
    case (buffer_delay[2])
      2'd1: selected_word = bank_data[1];
      2'd2: selected_word = bank_data[2];
      default: selected_word = bank_data[0];
    endcase
  end

  always_ff @(posedge clk) begin
    spectrum <= half_delay[2] ? selected_word[95:48] : selected_word[47:0];
  end

endmodule
