// APB register slave with the crossings to and from the clk domain.
module fde_regs (
  input  logic         pclk,
  input  logic         preset_n,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_addr,    // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  apb_wdata,   // bit 0 only
  input  logic [3:0]   apb_strb,    // byte 0 only
  input  logic [2:0]   apb_prot,    // not used
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         clk,
  input  logic         clk_reset_n,
  input  logic [319:0] status,
  output logic         clear_counters
);

  localparam int WORDS = 2 + fde_pkg::STATUS_WORDS;
  localparam logic [9:0] ID_WORD = 10'd0;
  localparam logic [9:0] CONTROL_WORD = 10'd1;
  localparam int STATUS_FIRST = 2;

  logic                                 pclk_reset_n;
  logic [9:0]                           word;
  logic                                 mapped;
  logic                                 respond;
  logic                                 complete;
  logic                                 clear_write;
  logic [31:0]                          read_word;
  logic                                 ready_register;
  logic [32*fde_pkg::STATUS_WORDS-1:0]  snapshot;

  // RESET SYNCHRONIZER
  fde_reset_sync u_pclk_reset (
    .clk(pclk),
    .raw_reset_n(preset_n),
    .test_mode(test_mode),
    .reset_n(pclk_reset_n)
  );

  // DECODE
  assign word = apb_addr[11:2];
  assign mapped = (word < 10'(WORDS));

  // The setup phase, or an access phase held by a reset, loads the response.
  assign respond = apb_sel && (!apb_enable || !ready_register);
  assign complete = apb_sel && apb_enable && ready_register;
  assign clear_write = complete && apb_write && (word == CONTROL_WORD) && apb_strb[0] && apb_wdata[0];

  // READ MUX
  always_comb begin
    read_word = 32'd0;
    if (word == ID_WORD) begin
      read_word = fde_pkg::ID_VALUE;
    end
    for (int index = 0; index < fde_pkg::STATUS_WORDS; index++) begin
      if (word == 10'(STATUS_FIRST + index)) begin
        read_word = snapshot[32*index +: 32];
      end
    end
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      ready_register <= 1'b0;
      apb_rdata <= 32'd0;
      apb_slverr <= 1'b0;
    end else begin
      ready_register <= respond;
      apb_rdata <= (respond && !apb_write) ? read_word : 32'd0;
      apb_slverr <= respond && !mapped;
    end
  end

  assign apb_ready = ready_register && pclk_reset_n;

  // CROSSINGS
  fde_status_cdc #(
    .WIDTH(32*fde_pkg::STATUS_WORDS)
  ) u_status_cdc (
    .clk(clk),
    .clk_reset_n(clk_reset_n),
    .status(status),
    .pclk(pclk),
    .pclk_reset_n(pclk_reset_n),
    .snapshot(snapshot)
  );

  fde_clear_cdc u_clear_cdc (
    .pclk(pclk),
    .pclk_reset_n(pclk_reset_n),
    .clear_write(clear_write),
    .clk(clk),
    .clk_reset_n(clk_reset_n),
    .clear_counters(clear_counters)
  );

endmodule
