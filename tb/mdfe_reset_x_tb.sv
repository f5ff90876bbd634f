// Four-state reset check of the gate-level netlist
`timescale 1ns/1ps
module mdfe_reset_x_tb;
  localparam real CLK_PERIOD_NS = 6.944;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.3;
  localparam real RESET_NS = 160.0;
  localparam int RUN_CYCLES = 1500;
  localparam int REPORTED_ERRORS = 4;

  localparam int OUTPUT_COUNT = 9;
  localparam string OUTPUT_NAME [OUTPUT_COUNT] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "reg_ack", "bist_done", "bist_fail",
    "m_axis_tdata", "reg_rdata"
  };

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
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

  // The sink is always ready, so that the memory clear runs and the intake opens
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
    .m_axis_tready(1'b1),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  bit released;
  int checked [OUTPUT_COUNT];
  int unknown [OUTPUT_COUNT];
  int ready_cycles;
  string failed_outputs;

  task automatic sample(int index, logic [63:0] value, bit relevant);
    if (!released || !relevant) begin
      return;
    end
    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= REPORTED_ERRORS) begin
        $display("FAIL %s unknown at %0.3f ns", OUTPUT_NAME[index], $realtime);
      end
    end
  endtask

  // Core outputs at each clk cycle, register port outputs at each reg_clk cycle
  always @(negedge clk) begin
    sample(0, s_axis_tready, 1'b1);
    sample(1, m_axis_tvalid, 1'b1);
    sample(2, m_axis_tlast, 1'b1);
    sample(3, m_axis_tuser, 1'b1);
    sample(5, bist_done, 1'b1);
    sample(6, bist_fail, 1'b1);
    sample(7, m_axis_tdata, m_axis_tvalid === 1'b1);
    if (released && s_axis_tready === 1'b1) begin
      ready_cycles++;
    end
  end

  always @(negedge reg_clk) begin
    sample(4, reg_ack, 1'b1);
    sample(8, reg_rdata, reg_ack === 1'b1);
  end

  initial begin
    released = 1'b0;
    ready_cycles = 0;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    failed_outputs = "";
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      $display("%s: %0d samples, %0d unknown", OUTPUT_NAME[index], checked[index], unknown[index]);
      if (unknown[index] != 0) begin
        failed_outputs = {failed_outputs, " ", OUTPUT_NAME[index]};
      end
    end
    $display("s_axis_tready high in %0d of %0d cycles", ready_cycles, RUN_CYCLES);
    if (checked[0] == 0 || checked[4] == 0) begin
      $error("FAIL reset X check: no samples taken");
    end else if (ready_cycles == 0) begin
      $error("FAIL reset X check: s_axis_tready never rose after the memory clear");
    end else if (failed_outputs != "") begin
      $error("FAIL reset X check: unknown after reset:%s", failed_outputs);
    end else begin
      $display("PASS reset X check: %0d clk cycles after a %0.0f ns reset", RUN_CYCLES, RESET_NS);
    end
    $finish;
  end
endmodule
