// Single-port 512x64 macro with its read register

module mdfe_sram_sp512x64 (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        mem_hold,

  input  logic        access,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic        capture,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        enable;
  logic [63:0] dout;
  logic        read_clk;

  assign enable = access & ~mem_hold;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read pending
  // The macro changes its data outputs only on a read, so the read register needs to load only in the first
  // capture cycle after each read. Loading it in every capture cycle, as before, cost idle power for nothing.
  // Reset sets the flag, so that a read cut short by a reset is still taken in the first capture cycle.
  logic read;
  logic read_pending_q;

  assign read = enable & ~write;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending_q <= 1'b1;
    end else if (read | capture) begin
      read_pending_q <= read;
    end
  end

  // Read register at the macro pins, which also takes the BIST reads while bist_en is high
  mdfe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    ((capture & read_pending_q) | bist_en),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
