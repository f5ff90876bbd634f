// A cube cut short by tlast with the next cube following at once: the frame of the cut cube must end
//
// The source keeps valid high, so the next cube's first cell is already in the snapshot buffer when
// the cut cube's last cell is done, and the intake ends the cut cube on that head alone. Afterwards
// the full cube gives its records, and STATUS shows cube_truncated with frame_active clear.

module mdfe_truncation_tb;

  localparam int DOPPLERS = 128;
  localparam int CELLS = 64 * DOPPLERS;
  localparam int CUBE_BEATS = 2 * CELLS;
  localparam int WEIGHT_ROWS = 512;
  localparam int WEIGHT_BEATS = 1 + 2 * WEIGHT_ROWS;
  localparam int CUT_CELLS = 1000;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam int STATUS_FRAME_ACTIVE = 4;
  localparam int STATUS_CUBE_TRUNCATED = 9;

  real period_ns;
  int error_count;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [191:0] s_axis_tdata;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic s_axis_tlast;
  logic [1:0] s_axis_tuser;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  logic reg_req;
  logic [11:0] reg_addr;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [15:0] scan_out;
  wire bist_done;
  wire bist_fail;

  mdfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(1'b0),
    .reg_addr(reg_addr),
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

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Stream: the weight packet, the cut cube, then a full cube

  function automatic int item_beats(int item);
    return item == 0 ? WEIGHT_BEATS : item == 1 ? 2 * CUT_CELLS : CUBE_BEATS;
  endfunction

  function automatic logic [191:0] beat_data(int item, int beat);
    logic [191:0] data;
    if (item == 0 && beat == 0) return {173'd0, 10'(WEIGHT_ROWS), 9'd0};
    for (int k = 0; k < 8; k++) begin
      int value;
      value = ((item * 7919 + beat * 104729 + k * 1299709) % 1501) - 750;
      data[24 * k +: 12] = 12'(value);
      data[24 * k + 12 +: 12] = 12'(-value / 2);
    end
    return data;
  endfunction

  int item;
  int beat;
  bit sending;
  int records;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat++;
      if (beat == item_beats(item)) begin
        item++;
        beat = 0;
      end
    end
    if (sending && item < 3) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_data(item, beat);
      s_axis_tlast <= beat == item_beats(item) - 1;
      s_axis_tuser <= beat != 0 ? 2'b00 : item == 0 ? 2'b10 : 2'b01;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
    if (rst_n && m_axis_tvalid && m_axis_tuser == 2'd0) records++;
  end

  task automatic read_status(output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    #(1.0);
    reg_req = 1'b1;
    reg_addr = ADDR_STATUS;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack) fail("STATUS read not acknowledged");
    value = reg_rdata;
    #(1.0);
    reg_req = 1'b0;
  endtask

  initial begin
    string period_text;
    logic [31:0] status;
    period_ns = 6.944;
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    error_count = 0;
    item = 0;
    beat = 0;
    sending = 1'b0;
    records = 0;
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(10.0) reg_clk = ~reg_clk;
      end
      begin
        #(400000.0 * period_ns);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    #(200.0);
    reg_rst_n = 1'b1;
    #(30.0);
    rst_n = 1'b1;
    repeat (600) @(posedge clk);
    sending = 1'b1;
    wait (item == 3);
    repeat (20000) @(posedge clk);

    read_status(status);
    $display("STATUS %h after a cube cut at cell %0d and a full cube, %0d record words", status, CUT_CELLS, records);
    if (records != 16) fail($sformatf("%0d record words, one packet of 16 expected", records));
    if (!status[STATUS_CUBE_TRUNCATED]) fail("cube_truncated not set");
    if (status[STATUS_FRAME_ACTIVE]) fail("frame_active still set after the full cube's records");
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
