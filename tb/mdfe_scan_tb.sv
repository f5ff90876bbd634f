// Scan flush of the gate-level netlist, with the chain lengths that the tracer writes
`timescale 1ns/10ps
module mdfe_scan_tb;
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 256;
  localparam int REPORTED_ERRORS = 4;

  logic clk = 1'b1;
  logic reg_clk = 1'b1;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire bist_done;
  wire bist_fail;

  mdfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(192'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(2'd0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Both clocks in phase while shifting. They start high so that the first rising edge takes the first
  // stream bit.
  always begin
    #(PERIOD_NS / 2);
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  int longest;
  int cycles;
  bit stream [CHAIN_COUNT][];
  int compared [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  string failed_chains;
  int flop_count;

  task automatic report_error(int chain, int cycle, string text);
    errors[chain]++;
    if (errors[chain] <= REPORTED_ERRORS) begin
      $display("FAIL chain %0d: %s at shift %0d", chain, text, cycle);
    end
  endtask

  initial begin
    longest = 0;
    flop_count = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      flop_count += CHAIN_LENGTH[chain];
    end
    cycles = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      stream[chain] = new[cycles];
      for (int position = 0; position < cycles; position++) begin
        stream[chain][position] = $urandom_range(1);
      end
      compared[chain] = 0;
      errors[chain] = 0;
    end

    // After n rising edges a chain of length L shows bit n - L of its stream
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic read;
        logic expected;
        read = scan_out[chain];
        if (cycle < CHAIN_LENGTH[chain]) begin
          if (cycle == CHAIN_LENGTH[chain] - 1 && !$isunknown(read)) begin
            report_error(chain, cycle, "known value before the chain's length");
          end
        end else begin
          expected = stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (read !== expected) begin
            report_error(chain, cycle, $sformatf("expected %b, read %b", expected, read));
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failed_chains = "";
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d errors", chain, CHAIN_LENGTH[chain],
               compared[chain], errors[chain]);
      if (errors[chain] != 0) begin
        failed_chains = {failed_chains, $sformatf(" %0d", chain)};
      end
    end
    if (failed_chains != "") begin
      $error("FAIL scan flush: wrong chains:%s", failed_chains);
    end else begin
      $display("PASS scan flush: %0d chains, %0d flops, %0d shifts", CHAIN_COUNT, flop_count, cycles);
    end
    $finish;
  end
endmodule
