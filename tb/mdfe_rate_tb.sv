// Issue rate of mdfe at a lane count below 16, beside the design at 16 lanes on the same stream
//
// Both designs get a full weight packet and four cubes back to back, each from a source whose valid
// stays high. The design under test is timed at its input handshakes against the cell cycles and the
// frame budget of the specification, and every word of its output, records and a covariance and
// history readout, must equal the output of the design at 16 lanes. During the last cube its sink
// stalls at random, and the stall must reach its pins as at 16 lanes.

`ifndef RATE_LANES
`define RATE_LANES 4
`endif

module mdfe_rate_tb;

  localparam int LANES = `RATE_LANES;
  localparam int DESIGNS = 2;
  localparam int DOPPLERS = 128;
  localparam int RANGES = 64;
  localparam int CELLS = RANGES * DOPPLERS;
  localparam int CUBE_BEATS = 2 * CELLS;
  localparam int WEIGHT_ROWS = 512;
  localparam int WEIGHT_BEATS = 1 + 2 * WEIGHT_ROWS;
  localparam int CUBES = 4;
  localparam int ITEMS = 1 + CUBES;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;

  // Cycles of the specification
  localparam int CELL_CYCLES = 128 / LANES;
  localparam int COVARIANCE_CYCLES = CELL_CYCLES + 144 / LANES;
  localparam int BIN_CYCLES = (DOPPLERS - DOPPLERS / 8) * CELL_CYCLES + (DOPPLERS / 8) * COVARIANCE_CYCLES;
  localparam int FRAME_BUDGET = LANES == 16 ? 76000 : 1196032 / LANES + 1250;

  real period_ns;
  int error_count;
  longint cycle;

  // Ports of both designs: 0 has LANES lanes, 1 has 16
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [191:0] s_tdata [DESIGNS];
  logic s_tvalid [DESIGNS];
  wire s_tready [DESIGNS];
  logic s_tlast [DESIGNS];
  logic [1:0] s_tuser [DESIGNS];
  wire [63:0] m_tdata [DESIGNS];
  wire m_tvalid [DESIGNS];
  logic m_tready [DESIGNS];
  wire m_tlast [DESIGNS];
  wire [1:0] m_tuser [DESIGNS];
  logic reg_req [DESIGNS];
  logic reg_we [DESIGNS];
  logic [11:0] reg_addr [DESIGNS];
  logic [31:0] reg_wdata [DESIGNS];
  wire [31:0] reg_rdata [DESIGNS];
  wire reg_ack [DESIGNS];
  wire [15:0] scan_out [DESIGNS];
  wire bist_done [DESIGNS];
  wire bist_fail [DESIGNS];

  mdfe #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_tdata[0]),
    .s_axis_tvalid(s_tvalid[0]),
    .s_axis_tready(s_tready[0]),
    .s_axis_tlast(s_tlast[0]),
    .s_axis_tuser(s_tuser[0]),
    .m_axis_tdata(m_tdata[0]),
    .m_axis_tvalid(m_tvalid[0]),
    .m_axis_tready(m_tready[0]),
    .m_axis_tlast(m_tlast[0]),
    .m_axis_tuser(m_tuser[0]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req[0]),
    .reg_we(reg_we[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_rdata(reg_rdata[0]),
    .reg_ack(reg_ack[0]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out[0]),
    .bist_start(1'b0),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0])
  );

  mdfe reference (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_tdata[1]),
    .s_axis_tvalid(s_tvalid[1]),
    .s_axis_tready(s_tready[1]),
    .s_axis_tlast(s_tlast[1]),
    .s_axis_tuser(s_tuser[1]),
    .m_axis_tdata(m_tdata[1]),
    .m_axis_tvalid(m_tvalid[1]),
    .m_axis_tready(m_tready[1]),
    .m_axis_tlast(m_tlast[1]),
    .m_axis_tuser(m_tuser[1]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req[1]),
    .reg_we(reg_we[1]),
    .reg_addr(reg_addr[1]),
    .reg_wdata(reg_wdata[1]),
    .reg_rdata(reg_rdata[1]),
    .reg_ack(reg_ack[1]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out[1]),
    .bist_start(1'b0),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1])
  );

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Stream content

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    return h ^ (h >> 13);
  endfunction

  // One 12-bit part of a channel: a Doppler line per zone on a low floor, with a phase step across
  // the channels and some noise
  function automatic logic [11:0] cell_part(int cube, int cell_index, int channel, int part);
    int zone;
    int doppler;
    int centre;
    int distance;
    real amplitude;
    real angle;
    int value;
    zone = cell_index / DOPPLERS / 8;
    doppler = cell_index % DOPPLERS;
    centre = (17 * zone + 29 * cube) % DOPPLERS;
    distance = doppler > centre ? doppler - centre : centre - doppler;
    if (distance > DOPPLERS / 2) distance = DOPPLERS - distance;
    amplitude = distance <= 2 + zone ? 1600.0 : 90.0;
    angle = 6.283185307 * (real'(channel * (zone + 1)) / 16.0 + real'(doppler) / 128.0);
    value = int'(amplitude * (part == 0 ? $cos(angle) : $sin(angle)));
    value += int'(mix(cube, cell_index, 2 * channel + part) % 64) - 32;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return 12'(value);
  endfunction

  function automatic logic [11:0] weight_part(int row, int lane, int part);
    return 12'(int'(mix(row, lane, part + 7) % 1024) - 512);
  endfunction

  function automatic int item_beats(int item);
    return item == 0 ? WEIGHT_BEATS : CUBE_BEATS;
  endfunction

  function automatic logic [191:0] beat_data(int item, int beat);
    logic [191:0] data;
    if (item == 0) begin
      if (beat == 0) return {173'd0, 10'(WEIGHT_ROWS), 9'd0};
      for (int k = 0; k < 8; k++) begin
        int lane;
        lane = 8 * ((beat - 1) % 2) + k;
        data[24 * k +: 12] = weight_part((beat - 1) / 2, lane, 0);
        data[24 * k + 12 +: 12] = weight_part((beat - 1) / 2, lane, 1);
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        data[24 * k +: 12] = cell_part(item - 1, beat / 2, 8 * (beat % 2) + k, 0);
        data[24 * k + 12 +: 12] = cell_part(item - 1, beat / 2, 8 * (beat % 2) + k, 1);
      end
    end
    return data;
  endfunction

  // Sources, one per design, with valid high whenever a beat is left

  int item [DESIGNS];
  int beat [DESIGNS];
  bit sending;
  longint cube_first [CUBES];
  longint handshake [CUBES][CELLS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int d = 0; d < DESIGNS; d++) begin
      if (s_tvalid[d] && s_tready[d]) begin
        if (d == 0 && item[d] > 0) begin
          if (beat[d] == 0) cube_first[item[d] - 1] = cycle;
          if (beat[d] % 2 == 1) handshake[item[d] - 1][beat[d] / 2] = cycle;
        end
        beat[d]++;
        if (beat[d] == item_beats(item[d])) begin
          item[d]++;
          beat[d] = 0;
        end
      end
      if (sending && item[d] < ITEMS) begin
        s_tvalid[d] <= 1'b1;
        s_tdata[d] <= beat_data(item[d], beat[d]);
        s_tlast[d] <= beat[d] == item_beats(item[d]) - 1;
        s_tuser[d] <= beat[d] != 0 ? 2'b00 : item[d] == 0 ? 2'b10 : 2'b01;
      end else begin
        s_tvalid[d] <= 1'b0;
      end
    end
  end

  // Sinks: every word of both outputs, and the stall rules of the design under test

  logic [66:0] words [DESIGNS][$];
  bit stalling;
  int ready_low_run;
  bit previous_valid;
  bit previous_ready;
  logic [66:0] previous_word;

  always @(posedge clk) begin
    for (int d = 0; d < DESIGNS; d++) begin
      if (rst_n && m_tvalid[d] && m_tready[d]) words[d].push_back({m_tlast[d], m_tuser[d], m_tdata[d]});
    end

    ready_low_run = m_tready[0] ? 0 : ready_low_run + 1;
    if (rst_n) begin
      if (previous_valid && !previous_ready && (!m_tvalid[0] || {m_tlast[0], m_tuser[0], m_tdata[0]} !== previous_word))
        fail("m_axis word changed or fell before it was taken");
      if (ready_low_run >= 3 && (m_tvalid[0] !== previous_valid || (m_tvalid[0] && {m_tlast[0], m_tuser[0], m_tdata[0]} !== previous_word)))
        fail($sformatf("m_axis advanced %0d cycles into a sink stall", ready_low_run));
      if (ready_low_run >= 4 && s_tready[0])
        fail($sformatf("s_axis_tready still high %0d cycles after m_axis_tready fell", ready_low_run - 1));
    end
    previous_valid = rst_n && m_tvalid[0];
    previous_ready = m_tready[0];
    previous_word = {m_tlast[0], m_tuser[0], m_tdata[0]};

    m_tready[1] <= 1'b1;
    m_tready[0] <= !stalling || mix(cycle, 3, 5) % 4 != 0;
  end

  // Register port: one command write to each design, side by side

  task automatic command_one(input int d, input logic [3:0] bits);
    int waited;
    @(posedge reg_clk);
    #(1.0);
    reg_req[d] = 1'b1;
    reg_we[d] = 1'b1;
    reg_addr[d] = ADDR_COMMAND;
    reg_wdata[d] = {28'd0, bits};
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack[d] && waited < 100);
    if (!reg_ack[d]) fail($sformatf("design %0d: command %b not acknowledged", d, bits));
    #(1.0);
    reg_req[d] = 1'b0;
    reg_we[d] = 1'b0;
  endtask

  task automatic command(input logic [3:0] bits);
    fork
      command_one(0, bits);
      command_one(1, bits);
    join
  endtask

  // Wait until neither output has moved for a while
  task automatic wait_outputs_quiet(input int quiet_cycles);
    int quiet;
    int seen [DESIGNS];
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      if (words[0].size() != seen[0] || words[1].size() != seen[1]) quiet = 0;
      else quiet++;
      seen[0] = words[0].size();
      seen[1] = words[1].size();
    end
  endtask

  // Cycles of the design under test from its input handshakes. Past the first range bin the intake is
  // full, and each cell's second beat is taken when the buffer of the cell two ahead is handed over. A
  // cell without covariance hands it over at its first operation with 16 lanes and at its last with
  // fewer, a covariance cell earlier than its last. So the spacing of two handshakes gives the cycles
  // of one cell when the two cells behind them are both without covariance, and eight handshakes span
  // seven such cells and one covariance cell. The covariance write-back at the first three cabin row
  // ends holds the next covariance cell, so its group and range bin are timed apart. The last cube
  // runs into sink stalls and is left out.
  task automatic check_rate();
    int plain [2];
    int covariance [2];
    int bin_span [2];
    int held [2];
    int plain_off;
    int covariance_off;
    int bins_off;
    plain = '{1 << 30, 0};
    covariance = '{1 << 30, 0};
    bin_span = '{1 << 30, 0};
    held = '{1 << 30, 0};
    plain_off = 0;
    covariance_off = 0;
    bins_off = 0;
    for (int k = 0; k < CUBES - 1; k++) begin
      // Cells without covariance, n - 2 and n - 1
      for (int n = DOPPLERS + 2; n < CELLS - 1; n++) begin
        int spacing;
        if ((n - 2) % 8 == 0 || (n - 1) % 8 == 0) continue;
        spacing = int'(handshake[k][n + 1] - handshake[k][n]);
        if (spacing < plain[0]) plain[0] = spacing;
        if (spacing > plain[1]) plain[1] = spacing;
        if (spacing != CELL_CYCLES) begin
          if (plain_off < 4)
            fail($sformatf("cube %0d: cells %0d and %0d taken %0d cycles apart, specification %0d", k, n, n + 1,
                           spacing, CELL_CYCLES));
          plain_off++;
        end
      end

      // Groups of eight cells, the covariance cell c last but one, less seven cells as timed in the group
      for (int c = 2 * DOPPLERS; c + 3 < CELLS; c += 8) begin
        int cycles;
        cycles = int'(handshake[k][c + 3] - handshake[k][c - 5]) - 7 * int'(handshake[k][c - 4] - handshake[k][c - 5]);
        if (c % (16 * DOPPLERS) == 0) begin
          if (cycles < held[0]) held[0] = cycles;
          if (cycles > held[1]) held[1] = cycles;
          continue;
        end
        if (cycles < covariance[0]) covariance[0] = cycles;
        if (cycles > covariance[1]) covariance[1] = cycles;
        if (cycles != COVARIANCE_CYCLES) begin
          if (covariance_off < 4)
            fail($sformatf("cube %0d: covariance cell %0d took %0d cycles, specification %0d", k, c, cycles,
                           COVARIANCE_CYCLES));
          covariance_off++;
        end
      end

      // Range bins 1 to 62 but those behind a write-back
      for (int r = 1; r < RANGES - 1; r++) begin
        int span;
        if (r % 16 == 0) continue;
        span = int'(handshake[k][DOPPLERS * (r + 1) + 2] - handshake[k][DOPPLERS * r + 2]);
        if (span < bin_span[0]) bin_span[0] = span;
        if (span > bin_span[1]) bin_span[1] = span;
        if (span != BIN_CYCLES) begin
          if (bins_off < 4) fail($sformatf("cube %0d range bin %0d: %0d cycles, specification %0d", k, r, span, BIN_CYCLES));
          bins_off++;
        end
      end
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE plain_cell_cycles %0d to %0d, specification %0d", plain[0], plain[1], CELL_CYCLES);
    $display("FIGURE covariance_cell_cycles %0d to %0d, specification %0d", covariance[0], covariance[1],
             COVARIANCE_CYCLES);
    $display("FIGURE range_bin_cycles %0d to %0d, specification %0d", bin_span[0], bin_span[1], BIN_CYCLES);
    $display("FIGURE covariance_cell_cycles_after_write_back %0d to %0d", held[0], held[1]);

    // Frames from the first beat of one cube to that of the next
    for (int k = 1; k < CUBES; k++) begin
      longint frame_cycles;
      frame_cycles = cube_first[k] - cube_first[k - 1];
      $display("FIGURE frame_cycles %0d (cube %0d to %0d), budget %0d", frame_cycles, k - 1, k, FRAME_BUDGET);
      if (frame_cycles > FRAME_BUDGET)
        fail($sformatf("frame of cube %0d took %0d cycles, budget %0d", k - 1, frame_cycles, FRAME_BUDGET));
    end
  endtask

  // Output of the design under test against that of the design at 16 lanes
  task automatic check_outputs();
    int records;
    int first_difference;
    records = 0;
    first_difference = -1;
    for (int w = 0; w < words[1].size(); w++) if (words[1][w][65:64] == 2'd0) records++;
    if (records != 16 * CUBES) fail($sformatf("the design at 16 lanes gave %0d record words for %0d cubes", records, CUBES));
    for (int w = 0; w < words[0].size() && w < words[1].size(); w++) begin
      if (words[0][w] !== words[1][w]) begin
        first_difference = w;
        break;
      end
    end
    if (first_difference >= 0)
      fail($sformatf("output word %0d is %h, at 16 lanes %h", first_difference, words[0][first_difference],
                     words[1][first_difference]));
    if (words[0].size() != words[1].size())
      fail($sformatf("%0d output words, %0d at 16 lanes", words[0].size(), words[1].size()));
    $display("FIGURE output_words %0d, %0d of them records", words[0].size(), records);
  endtask

  // Run

  initial begin
    string period_text;
    period_ns = 6.944;
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    error_count = 0;
    cycle = 0;
    sending = 1'b0;
    stalling = 1'b0;
    ready_low_run = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b1;
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int d = 0; d < DESIGNS; d++) begin
      item[d] = 0;
      beat[d] = 0;
      s_tvalid[d] = 1'b0;
      s_tdata[d] = '0;
      s_tlast[d] = 1'b0;
      s_tuser[d] = 2'b00;
      m_tready[d] = 1'b1;
      reg_req[d] = 1'b0;
      reg_we[d] = 1'b0;
      reg_addr[d] = '0;
      reg_wdata[d] = '0;
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(10.0) reg_clk = ~reg_clk;
      end
      begin
        #(real'(CUBES + 2) * real'(FRAME_BUDGET) * period_ns);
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

    // Sink stalls from the last cube's first beat on
    wait (item[0] == ITEMS - 1 && beat[0] > 0);
    stalling = 1'b1;
    wait (item[0] == ITEMS);
    wait_outputs_quiet(20000);
    stalling = 1'b0;

    // Covariance and history readouts
    command(4'b0110);
    wait_outputs_quiet(20000);

    check_rate();
    check_outputs();
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
