// Decision store: one bank per stream role, a ring of four frames of 64 words each.
module fde_dec_store (
  input  logic        clk,
  input  logic        reset_n,

  // SLICER WRITES
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic [2:0]  write_tag,
  input  logic [31:0] write_data,

  // REMODULATOR READS
  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  input  logic [2:0]  read_tag,
  output logic [31:0] read_data
);

  // WRITE HOLD
  // A read and a write can meet on one bank, since both come once in eight cycles at unrelated
  // phases. The read goes first because the forward transform cannot wait, and the write waits
  // one cycle in this register. The next write is seven cycles behind, so one entry is enough.
  logic        hold_valid;
  logic        hold_bank;
  logic [7:0]  hold_address;
  logic [2:0]  hold_tag;
  logic [31:0] hold_data;
  logic        pending_valid;
  logic        pending_bank;
  logic [7:0]  pending_address;
  logic [2:0]  pending_tag;
  logic [31:0] pending_data;
  logic        blocked;

  assign pending_valid = hold_valid | write_valid;
  assign pending_bank = hold_valid ? hold_bank : write_bank;
  assign pending_address = hold_valid ? hold_address : write_address;
  assign pending_tag = hold_valid ? hold_tag : write_tag;
  assign pending_data = hold_valid ? hold_data : write_data;
  assign blocked = pending_valid & read_valid & (read_bank == pending_bank);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (blocked) begin
      hold_bank <= pending_bank;
      hold_address <= pending_address;
      hold_tag <= pending_tag;
      hold_data <= pending_data;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) !(hold_valid & write_valid));
  assert property (@(posedge clk) disable iff (!reset_n) !(hold_valid & blocked));

  // MACRO INPUTS
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [31:0] bank_write_data;
  logic [1:0]  bank_returned;
  logic [31:0] macro_data [2];
  logic [31:0] bank_data [2];
  logic        last_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = read_valid & (read_bank == b[0]);
    assign write_here = pending_valid & (pending_bank == b[0]) & ~read_here;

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
      bank_address[b] <= read_here ? read_address : pending_address;
    end

    always_ff @(posedge clk) begin
      if (bank_returned[b]) begin
        bank_data[b] <= macro_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      bank_write_data <= pending_data;
    end
  end

  fde_sram_1rw #(.WORDS(256), .BITS(32)) u_bank0 (
    .clk(clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(macro_data[0])
  );

  fde_sram_1rw #(.WORDS(256), .BITS(32)) u_bank1 (
    .clk(clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(macro_data[1])
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_bank <= 1'b0;
    end else if (bank_returned[1]) begin
      last_bank <= 1'b1;
    end else if (bank_returned[0]) begin
      last_bank <= 1'b0;
    end
  end

  assign read_data = last_bank ? bank_data[1] : bank_data[0];

  // FRAME CHECK
  // Tracks, for each frame of each bank, which pair wrote it and how far, so that a read of a word
  // not yet written for its own pair is caught. These registers feed only the assertion.
  logic [2:0] written_tag [2][4];
  logic [6:0] written_words [2][4];
  logic [1:0] write_frame;
  logic [5:0] write_word;
  logic [1:0] read_frame;
  logic [5:0] read_word;
  logic       write_issued;

  assign write_frame = pending_address[7:6];
  assign write_word = pending_address[5:0];
  assign read_frame = read_address[7:6];
  assign read_word = read_address[5:0];
  assign write_issued = pending_valid & ~blocked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int f = 0; f < 4; f++) begin
          written_tag[b][f] <= '0;
          written_words[b][f] <= '0;
        end
      end
    end else if (write_issued) begin
      written_tag[pending_bank][write_frame] <= pending_tag;
      written_words[pending_bank][write_frame] <= 7'(write_word) + 7'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n)
    read_valid |-> written_tag[read_bank][read_frame] == read_tag
                   && written_words[read_bank][read_frame] > 7'(read_word));

endmodule
