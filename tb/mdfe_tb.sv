// Self-checking testbench of mdfe; runs are selected with +test=NAME (several joined by '+') and +seed=N
module mdfe_tb;
  import mdfe_model_pkg::*;

  // run options
  string test_name;
  int seed;
  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;

  // stream item kinds
  localparam int ITEM_CUBE = 0;
  localparam int ITEM_WEIGHTS = 1;
  localparam int ITEM_STRAY = 2;

  // cube data styles
  localparam int STYLE_DOPPLER = 0;
  localparam int STYLE_UNIFORM = 1;
  localparam int STYLE_EXTREME = 2;
  localparam int STYLE_LOWER = 3;
  localparam int STYLE_UPPER = 4;
  localparam int STYLE_EXPONENT = 5;
  localparam int STYLE_DIVIDER = 6;
  localparam int STYLE_SATURATE = 7;

  // sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_SPANS = 2;
  localparam int SINK_LAST = 3;
  localparam int SINK_HOLD = 4;
  localparam int SINK_ALTERNATE = 5;

  // register host behaviour at a register-domain reset
  localparam int HOST_RESET = 0;
  localparam int HOST_HOLD = 1;

  localparam int REG_TIMEOUT = 400;
  localparam int CLEAR_CYCLES = 512;

  // DUT ports
  logic clk;
  logic rst_n;
  logic [191:0] s_axis_tdata;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic s_axis_tlast;
  logic [1:0] s_axis_tuser;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic bist_start;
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
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Bench state classes

  class stream_item;
    int kind;
    int id;
    int beats;
    int tlast_beat;
    logic [1:0] first_user;
    int style;
    int exponent [ZONES];
    int start_address;
    int row_count;
    logic [383:0] rows [$];
    realtime first_time;
    realtime late_time;
    longint first_cycle;
    longint last_cycle;
  endclass

  class apply_event;
    realtime request_time;
    realtime ack_time;
    bit acked;
    config_t cfg;
  endclass

  class frame_expect;
    int frame_number;
    mdfe_frame_result candidate [$];
    bit history_written;
    longint last_beat_cycle;
  endclass

  class packet_expect;
    logic [1:0] kind;
    int group;
    bit optional;
    logic [63:0] words [$];
  endclass

  class readout_request;
    logic [1:0] kind;
    int item_id;
    int group;
  endclass

  mdfe_model model;

  // Random numbers

  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // inclusive range
  function automatic int random_range(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  // uniform in [-amplitude, amplitude]; the full 12-bit range from 2047 up
  function automatic int random_sample(int amplitude);
    if (amplitude >= 2047) return int'($signed(12'(next_random())));
    if (amplitude <= 0) return 0;
    return random_range(-amplitude, amplitude);
  endfunction

  // Errors

  int error_count;
  int check_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void bench_fault(string message);
    error_count++;
    $display("ERROR at %0.1f ns: bench sequence: %s", $realtime, message);
  endfunction

  // Clock cycle counter and pin history

  longint cycle;
  bit checks_enabled;
  int ready_low_run;
  bit previous_valid;
  bit previous_ready;
  logic [63:0] previous_data;
  logic [1:0] previous_user;
  bit previous_last;
  longint clear_check_until;
  realtime last_ready_low_time;
  longint beats_accepted;
  longint beats_accepted_in_stall;

  // Reference state kept by the bench

  config_t cfg_shadow;
  config_t cfg_working;
  config_t cfg_staged;
  bit staged_valid;
  apply_event applies [$];
  frame_expect frames_expected [$];
  packet_expect cov_expected [$];
  packet_expect hist_expected [$];
  readout_request readouts_pending [$];
  bit weights_invalid_expected;
  logic [31:0] sticky_expected;
  int next_item_id;
  int next_group;
  int weight_amplitude [ZONES];
  longint records_received;
  longint frames_completed;
  longint cov_packets_received;
  longint hist_packets_received;
  longint frames_dropped;
  longint beats_sent_total;

  // Stream source

  stream_item stream_queue [$];
  stream_item current_item;
  int beat_index;
  bit driver_hold;
  bit abort_pending;
  bit item_active;
  int gap_percent;

  // Stream sink and monitor

  int sink_mode;
  int sink_run_left;
  int sink_words;
  bit sink_dropped;
  bit packet_open;
  logic [1:0] packet_kind;
  int packet_index;
  int packet_length;
  frame_expect packet_frame;
  bit packet_is_record;
  packet_expect packet_words;
  logic [63:0] candidate_words [2][RECORD_WORDS];
  bit candidate_match [2];
  int candidate_count;
  int packet_first_error;
  longint packet_end_cycle;
  logic [1:0] packet_kind_log [$];
  longint packet_gap_log [$];

  // Record timing
  // Edge flags of the log: the block advances, ready, a word is taken, a record word, the last word
  localparam int TAIL_HOLD_CYCLES = 24;
  localparam int EDGE_ADVANCE = 0;
  localparam int EDGE_READY = 1;
  localparam int EDGE_TAKEN = 2;
  localparam int EDGE_RECORD = 3;
  localparam int EDGE_LAST = 4;
  longint driver_advances;
  bit driver_ready_sampled;
  longint tail_release;
  bit log_ready_sampled;
  logic [4:0] edge_log [$];
  longint edge_log_start;
  bit timing_due;
  frame_expect timing_frame;
  mdfe_frame_result timing_result;
  bit timing_started;
  longint timed_packets;
  longint timed_behind_readout;

  // Register port

  bit reg_busy;
  longint reg_cycle;
  realtime reg_last_ack_time;
  realtime last_command_ack_time;
  realtime reg_reset_release_time;
  realtime core_reset_assert_time;
  bit core_in_reset;
  bit ack_previous;
  bit ack_sampled;
  int reg_request_count;
  realtime reg_request_drive_time;
  logic [31:0] rdata_sampled;

  // Options and clocks

  initial begin
    string period_text;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    period_ns = 7.8125;
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    reg_period_ns = 20.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(next_random());
    void'(next_random());
    reg_phase_ns = 1.0 + real'(random_range(0, 1899)) / 100.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      run_test();
    join_none
  end

  // Pin checks on clk

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!m_axis_tready) begin
      ready_low_run = ready_low_run + 1;
      last_ready_low_time = $realtime;
    end else begin
      ready_low_run = 0;
    end

    if (checks_enabled) begin
      if (!rst_n) begin
        if (s_axis_tready) fail("s_axis_tready high during core reset");
        if (m_axis_tvalid) fail("m_axis_tvalid high during core reset");
      end else begin
        if (cycle < clear_check_until) begin
          if (s_axis_tready) fail($sformatf("s_axis_tready high %0d cycles after core reset release, during the memory clear",
                                             CLEAR_CYCLES - (clear_check_until - cycle)));
          if (m_axis_tvalid) fail("m_axis_tvalid high during the memory clear after core reset");
        end

        // a refused word holds
        if (previous_valid && !previous_ready) begin
          if (!m_axis_tvalid) fail("m_axis_tvalid fell before the word was taken");
          else if (m_axis_tdata !== previous_data || m_axis_tuser !== previous_user || m_axis_tlast !== previous_last)
            fail("m_axis word changed before it was taken");
        end

        // stall reaches the output and the input
        if (ready_low_run >= 3) begin
          if (m_axis_tvalid !== previous_valid || (m_axis_tvalid && m_axis_tdata !== previous_data))
            fail($sformatf("m_axis advanced %0d cycles into a sink stall", ready_low_run));
        end
        if (ready_low_run >= 4 && s_axis_tready)
          fail($sformatf("s_axis_tready still high %0d cycles after m_axis_tready fell", ready_low_run - 1));
        if (ready_low_run >= 1 && s_axis_tvalid && s_axis_tready) begin
          beats_accepted_in_stall++;
          if (ready_low_run > 3) fail("beat accepted deep in a sink stall");
        end

        if (bist_done && bist_fail) fail("bist_fail with bist_done");
      end
    end
    previous_valid = m_axis_tvalid && rst_n;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;
  end

  // Stream source

  function automatic logic [191:0] item_beat(stream_item item, int index);
    if (item.kind == ITEM_CUBE) return model.cell_beat(index / 2, index % 2);
    if (item.kind == ITEM_WEIGHTS) begin
      if (index == 0) return {173'd0, 10'(item.row_count), 9'(item.start_address)};
      if ((index - 1) / 2 < item.rows.size()) return (index % 2 == 1) ? item.rows[(index - 1) / 2][191:0]
                                                                        : item.rows[(index - 1) / 2][383:192];
    end
    return {next_random(), next_random(), next_random()};
  endfunction

  function automatic void generate_cube(stream_item item);
    int style;
    int center [ZONES];
    int width [ZONES];
    int low_level;
    style = item.style;
    if (style == STYLE_EXPONENT) begin
      generate_exponent_cube(item);
      return;
    end
    if (style == STYLE_DIVIDER) begin
      generate_divider_cube(item);
      return;
    end
    if (style == STYLE_SATURATE) begin
      generate_saturating_cube();
      return;
    end
    low_level = random_range(16, 200);
    for (int g = 0; g < ZONES; g++) begin
      center[g] = random_range(0, DOPPLERS - 1);
      width[g] = random_range(0, 20);
    end
    for (int n = 0; n < CELLS; n++) begin
      int r;
      int d;
      int distance;
      int amplitude;
      r = n / DOPPLERS;
      d = n % DOPPLERS;
      distance = d - center[r / 8];
      if (distance < 0) distance = -distance;
      if (distance > DOPPLERS / 2) distance = DOPPLERS - distance;
      amplitude = distance <= width[r / 8] ? 2047 : low_level;
      if (style == STYLE_UNIFORM) amplitude = 2047;
      for (int c = 0; c < LANES; c++) begin
        if ((style == STYLE_EXTREME && r >= 48) || (style == STYLE_LOWER && r < 32) || (style == STYLE_UPPER && r >= 32))
          model.set_channel(n, c, -2048, -2048);
        else if (style == STYLE_LOWER || style == STYLE_UPPER) model.set_channel(n, c, 0, 0);
        else model.set_channel(n, c, random_sample(amplitude), random_sample(amplitude));
      end
    end
  endfunction

  // Cell whose channels are all (a, a) with the a summing to total, spread at random
  function automatic void set_cell_sum(int cell_index, int total);
    int value [LANES];
    int base;
    base = total >>> 4;
    for (int c = 0; c < LANES; c++) value[c] = base + ((c < total - 16 * base) ? 1 : 0);
    for (int k = 0; k < 8; k++) begin
      int i;
      int j;
      int step;
      i = random_range(0, LANES - 1);
      j = random_range(0, LANES - 1);
      step = random_range(0, (2047 - value[i]) < (value[j] + 2048) ? 2047 - value[i] : value[j] + 2048);
      value[i] += step;
      value[j] -= step;
    end
    for (int c = 0; c < LANES; c++) model.set_channel(cell_index, c, value[c], value[c]);
  endfunction

  // Zone maxima of chosen bit lengths under the default windows and beam shift 13. With every
  // weight at (-2048, -2048) and every channel at (a, a), the beam of a cell is (0, rhe(-sum a, 1)),
  // so the peak bin of zone z sums squares up to a bit length of 16 + item.exponent[z] and every
  // other bin stays below a quarter of it.
  function automatic void generate_exponent_cube(stream_item item);
    config_t cfg;
    cfg = default_config();
    for (int z = 0; z < ZONES; z++) begin
      longint low;
      longint left;
      longint quiet_root;
      int peak;
      low = longint'(1) <<< (15 + item.exponent[z]);
      if (item.exponent[z] == 16) left = low;
      else left = low + low / 4 + longint'(next_random() % longint'(low - low / 4));
      quiet_root = sqrt_floor(low / 32);
      peak = random_range(0, DOPPLERS - 1);
      for (int r = int'(cfg.window_start[z]); r <= int'(cfg.window_end[z]); r++) begin
        longint root;
        root = sqrt_floor(left);
        if (root > 16384) root = 16384;
        left -= root * root;
        for (int d = 0; d < DOPPLERS; d++) begin
          int total;
          if (d != peak) total = random_range(-2 * int'(quiet_root), 2 * int'(quiet_root));
          else if (root <= 16376 && random_range(0, 1) == 1) total = 2 * int'(root);
          else total = -2 * int'(root);
          set_cell_sum(DOPPLERS * r + d, total);
        end
      end
    end
  endfunction

  // Two-bin zone profiles as bin, mantissa, bin, mantissa: M1 = 0; a centroid remainder of zero with
  // M1 nonzero; a spread remainder t of zero with r^2 mod M0 nonzero and V = k^2 + k; centroid ties at
  // +1.5, -1.5 and -0.5 bins; V = k^2 + k + 1; V = k^2 + k with t nonzero
  localparam int DIVIDER_PROFILE [ZONES][4] = '{'{0, 4321, 0, 0}, '{82, 1764, 56, 28224}, '{0, 27, 127, 1},
                                                 '{0, 509, 1, 3}, '{0, 509, 127, 3}, '{0, 511, 127, 1},
                                                 '{0, 1, 127, 36}, '{124, 9216, 126, 11449}};

  // Divider corners under the default windows and beam shift 13, with every weight at (-2048, -2048).
  // A cell whose channels sum to 2k gives a power of k^2, so each mantissa is laid out as a sum of
  // squares over the rows of the zone's window, with the profiles in item.exponent order.
  function automatic void generate_divider_cube(stream_item item);
    config_t cfg;
    cfg = default_config();
    for (int n = 0; n < CELLS; n++) set_cell_sum(n, 0);
    for (int z = 0; z < ZONES; z++) begin
      int profile;
      profile = item.exponent[z];
      for (int pair = 0; pair < 2; pair++) begin
        int d;
        longint left;
        d = DIVIDER_PROFILE[profile][2 * pair];
        left = DIVIDER_PROFILE[profile][2 * pair + 1];
        if (left == 0) continue;
        for (int r = int'(cfg.window_start[z]); r <= int'(cfg.window_end[z]); r++) begin
          longint root;
          root = sqrt_floor(left);
          left -= root * root;
          set_cell_sum(DOPPLERS * r + d, (random_range(0, 1) == 1 ? 2 : -2) * int'(root));
        end
        if (left != 0) bench_fault($sformatf("zone %0d bin %0d is no sum of eight squares", z, d));
      end
    end
  endfunction

  // Every covariance cell at (-2048, -2048) on all channels, so that each entry reaches 255 * 32768
  // before the last covariance cell of its row. That cell has channels 8 to 15 at zero, so an entry
  // saturates only where both of its channels lie in 0 to 7, and a rotator one step off changes
  // the entries that saturate.
  function automatic void generate_saturating_cube();
    for (int n = 0; n < CELLS; n++) begin
      int r;
      int d;
      r = n / DOPPLERS;
      d = n % DOPPLERS;
      for (int c = 0; c < LANES; c++) begin
        if (d % 8 != 0) model.set_channel(n, c, random_sample(2047), random_sample(2047));
        else if (r % 16 == 15 && d == 120 && c >= 8) model.set_channel(n, c, 0, 0);
        else model.set_channel(n, c, -2048, -2048);
      end
    end
  endfunction

  // The last cell of a complete cube waits until the block has surely issued the cells before it, so that
  // the cube's last beat alone sets the cycles of the frame's records. The hold covers the cell in issue
  // and the two buffered behind it, 8 advancing cycles each.
  function automatic bit tail_held();
    if (current_item == null) return 1'b0;
    return current_item.kind == ITEM_CUBE && current_item.beats == CUBE_BEATS && beat_index == CUBE_BEATS - 2
        && driver_advances < tail_release;
  endfunction

  always @(posedge clk) begin
    if (driver_ready_sampled) driver_advances++;
    driver_ready_sampled = m_axis_tready;
    if (abort_pending) begin
      if (item_active) beats_sent_total += beat_index;
      item_active = 1'b0;
      abort_pending = 1'b0;
    end
    if (s_axis_tvalid && s_axis_tready && rst_n && item_active) begin
      if (beat_index == 0) begin
        current_item.first_time = $realtime;
        current_item.first_cycle = cycle;
      end
      if (beat_index == 63 || beat_index == current_item.beats - 1) begin
        if (current_item.late_time == 0) current_item.late_time = $realtime;
      end
      beats_accepted++;
      beat_index++;
      if (beat_index == CUBE_BEATS - 2) tail_release = driver_advances + TAIL_HOLD_CYCLES;
      s_axis_tvalid <= 1'b0;
    end
    if (item_active && beat_index == current_item.beats) begin
      current_item.last_cycle = cycle;
      item_complete(current_item);
      item_active = 1'b0;
    end

    if (!(s_axis_tvalid && !s_axis_tready) || !item_active) begin
      if (!item_active && stream_queue.size() > 0 && !driver_hold) begin
        current_item = stream_queue.pop_front();
        item_active = 1'b1;
        beat_index = 0;
        if (current_item.kind == ITEM_CUBE) generate_cube(current_item);
      end
      if (item_active && !driver_hold && !tail_held() && random_range(0, 99) >= gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= item_beat(current_item, beat_index);
        s_axis_tlast <= beat_index == current_item.tlast_beat;
        if (beat_index == 0) s_axis_tuser <= current_item.first_user;
        else if (current_item.kind == ITEM_STRAY) s_axis_tuser <= 2'b00;
        else s_axis_tuser <= 2'(next_random());
      end else if (!item_active || driver_hold || !s_axis_tvalid) begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Drop the item in flight and everything queued
  function automatic void driver_abort();
    abort_pending = 1'b1;
    stream_queue.delete();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endfunction

  // Model side of a finished stream item

  function automatic void item_complete(stream_item item);
    beats_sent_total += item.beats;
    if (item.kind == ITEM_WEIGHTS) weights_complete(item);
    if (item.kind == ITEM_STRAY) sticky_expected[STATUS_STRAY_BEAT] = 1'b1;
    if (item.kind == ITEM_CUBE) cube_complete(item);
  endfunction

  function automatic void weights_complete(stream_item item);
    int rows_written;
    if (item.row_count == 0) begin
      rows_written = 0;
      sticky_expected[STATUS_WEIGHT_ERROR] = 1'b1;
    end else if (item.tlast_beat >= 0 && item.tlast_beat < 2 * item.row_count) begin
      rows_written = item.tlast_beat / 2;
      sticky_expected[STATUS_WEIGHT_ERROR] = 1'b1;
    end else begin
      rows_written = item.row_count;
      if (item.tlast_beat < 0) sticky_expected[STATUS_WEIGHT_ERROR] = 1'b1;
      else weights_invalid_expected = 1'b0;
    end
    for (int j = 0; j < rows_written; j++) model.write_weight_row(item.start_address + j, item.rows[j]);
  endfunction

  // Configuration of the frame that this cube started, per the apply times
  function automatic void cube_complete(stream_item item);
    frame_expect expect_entry;
    apply_event ambiguous;
    bit has_ambiguous;
    bit complete;
    int cells_issued;

    while (applies.size() > 0 && applies[0].acked && applies[0].ack_time < item.first_time) begin
      cfg_staged = applies[0].cfg;
      staged_valid = 1'b1;
      void'(applies.pop_front());
    end
    if (staged_valid) begin
      cfg_working = cfg_staged;
      staged_valid = 1'b0;
    end
    has_ambiguous = 1'b0;
    if (applies.size() > 0 && applies[0].request_time <= item.late_time) begin
      if (!applies[0].acked) bench_fault("apply still crossing at the end of a cube");
      ambiguous = applies.pop_front();
      has_ambiguous = 1'b1;
      if (applies.size() > 0 && applies[0].request_time <= item.late_time) bench_fault("two applies at one frame start");
    end

    complete = item.beats == CUBE_BEATS;
    cells_issued = complete ? CELLS : item.beats / 2;
    model.run_covariance(cells_issued);
    if (model.cov_saturated) sticky_expected[STATUS_COVARIANCE_SATURATED] = 1'b1;
    if (item.tlast_beat < 0) sticky_expected[STATUS_FRAMING_ERROR] = 1'b1;

    if (!complete) begin
      sticky_expected[STATUS_CUBE_TRUNCATED] = 1'b1;
      if (has_ambiguous) bench_fault("apply at the start of a truncated cube");
    end else begin
      expect_entry = new();
      expect_entry.frame_number = model.frame_count;
      expect_entry.last_beat_cycle = item.last_cycle;
      expect_entry.candidate.push_back(model.run_profile(cfg_working));
      if (has_ambiguous) expect_entry.candidate.push_back(model.run_profile(ambiguous.cfg));
      if (item.style == STYLE_EXPONENT) begin
        for (int z = 0; z < ZONES; z++) begin
          if (expect_entry.candidate[0].exponent[z] != item.exponent[z])
            bench_fault($sformatf("zone %0d of the exponent cube has block exponent %0d instead of %0d", z,
                                  expect_entry.candidate[0].exponent[z], item.exponent[z]));
        end
      end
      expect_entry.history_written = 1'b0;
      if (!has_ambiguous) commit_frame(expect_entry, 0);
      model.frame_count++;
      frames_completed++;
      frames_expected.push_back(expect_entry);
    end

    for (int k = 0; k < readouts_pending.size(); k++) begin
      if (readouts_pending[k].item_id == item.id) begin
        materialize_readout(readouts_pending[k]);
        readouts_pending.delete(k);
        k--;
      end
    end
  endfunction

  // History and flags of the configuration that the frame used
  function automatic void commit_frame(frame_expect entry, int choice);
    mdfe_frame_result result;
    result = entry.candidate[choice];
    model.write_history(result, entry.frame_number);
    entry.history_written = 1'b1;
    for (int z = 0; z < ZONES; z++) if (result.saturated[z]) sticky_expected[STATUS_PROFILE_SATURATED] = 1'b1;
    if (entry.candidate.size() == 2) begin
      if (choice == 1) begin
        cfg_working = entry.candidate[1].cfg;
      end else begin
        cfg_staged = entry.candidate[1].cfg;
        staged_valid = 1'b1;
      end
    end
  endfunction

  function automatic void materialize_readout(readout_request request);
    packet_expect packet;
    packet = new();
    packet.kind = request.kind;
    packet.group = request.group;
    packet.optional = 1'b0;
    foreach (frames_expected[k]) begin
      if (!frames_expected[k].history_written && request.kind == TYPE_HISTORY)
        bench_fault("history readout of a frame whose configuration is not yet known");
    end
    if (request.kind == TYPE_COVARIANCE) begin
      for (int w = 0; w < COV_WORDS; w++) packet.words.push_back(model.cov_word(w));
      cov_expected.push_back(packet);
    end else begin
      for (int w = 0; w < HISTORY_WORDS; w++) packet.words.push_back(model.history_word(w));
      hist_expected.push_back(packet);
    end
  endfunction

  // Stream sink

  function automatic int packet_words_of(logic [1:0] kind);
    if (kind == TYPE_COVARIANCE) return COV_WORDS;
    if (kind == TYPE_HISTORY) return HISTORY_WORDS;
    return RECORD_WORDS;
  endfunction

  always @(posedge clk) begin
    if (sink_mode == SINK_READY) begin
      m_axis_tready <= 1'b1;
    end else if (sink_mode == SINK_HOLD) begin
      m_axis_tready <= 1'b0;
    end else if (sink_mode == SINK_ALTERNATE) begin
      m_axis_tready <= !m_axis_tready;
    end else if (sink_mode == SINK_LAST) begin
      if (!rst_n) sink_words = 0;
      else if (m_axis_tvalid && m_axis_tready) begin
        sink_words = m_axis_tlast ? 0 : sink_words + 1;
        sink_dropped = 1'b0;
      end
      if (!sink_dropped && sink_words > 0 && sink_words == packet_words_of(m_axis_tuser) - 2) begin
        m_axis_tready <= 1'b0;
        sink_dropped = 1'b1;
      end else begin
        m_axis_tready <= 1'b1;
      end
    end else if (sink_run_left > 0) begin
      sink_run_left = sink_run_left - 1;
    end else begin
      int pattern;
      pattern = random_range(0, 9);
      if (sink_mode == SINK_SPANS) begin
        m_axis_tready <= !m_axis_tready;
        sink_run_left = m_axis_tready ? random_range(20, 600) : random_range(50, 1500);
      end else if (pattern < 3) begin
        m_axis_tready <= !m_axis_tready;
        sink_run_left = 0;
      end else if (pattern < 7) begin
        m_axis_tready <= 1'b1;
        sink_run_left = random_range(1, 40);
      end else begin
        m_axis_tready <= 1'b0;
        sink_run_left = random_range(1, 12);
      end
    end
  end

  // Output monitor and scoreboard

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_open = 1'b0;
    end else if (m_axis_tvalid && m_axis_tready && checks_enabled) begin
      if (!packet_open) packet_begin();
      if (packet_open) packet_word();
    end
  end

  function automatic void packet_begin();
    packet_kind_log.push_back(m_axis_tuser);
    packet_gap_log.push_back(cycle - packet_end_cycle);
    packet_kind = m_axis_tuser;
    packet_index = 0;
    packet_first_error = -1;
    packet_is_record = 1'b0;
    if (m_axis_tuser == TYPE_RECORD) begin
      if (frames_expected.size() == 0) begin
        fail($sformatf("unexpected feature record packet, word %h", m_axis_tdata));
        return;
      end
      packet_frame = frames_expected[0];
      packet_is_record = 1'b1;
      packet_length = RECORD_WORDS;
      candidate_count = packet_frame.candidate.size();
      for (int c = 0; c < candidate_count; c++) begin
        model.make_records(packet_frame.candidate[c], packet_frame.frame_number, 1'b0);
        for (int w = 0; w < RECORD_WORDS; w++) candidate_words[c][w] = model.record_word[w];
        candidate_match[c] = 1'b1;
      end
    end else if (m_axis_tuser == TYPE_COVARIANCE) begin
      if (cov_expected.size() == 0) begin
        fail("unexpected covariance readout packet");
        return;
      end
      packet_words = cov_expected[0];
      packet_length = COV_WORDS;
    end else if (m_axis_tuser == TYPE_HISTORY) begin
      if (hist_expected.size() == 0) begin
        fail("unexpected history readout packet");
        return;
      end
      packet_words = hist_expected[0];
      packet_length = HISTORY_WORDS;
      foreach (cov_expected[k]) begin
        if (cov_expected[k].group == packet_words.group) fail("history readout ahead of the covariance readout queued with it");
      end
    end else begin
      fail($sformatf("m_axis_tuser %0d is no packet type", m_axis_tuser));
      return;
    end
    packet_open = 1'b1;
  endfunction

  function automatic void packet_word();
    bit last_expected;
    check_count++;
    if (m_axis_tuser !== packet_kind) fail($sformatf("m_axis_tuser changed inside a packet at word %0d", packet_index));
    last_expected = packet_index == packet_length - 1;
    if (m_axis_tlast !== last_expected)
      fail($sformatf("m_axis_tlast %0d at word %0d of a %0d-word packet of type %0d", m_axis_tlast, packet_index,
                     packet_length, packet_kind));

    if (packet_is_record) begin
      for (int c = 0; c < candidate_count; c++) begin
        if (m_axis_tdata !== candidate_words[c][packet_index]) begin
          if (candidate_count == 1)
            fail($sformatf("frame %0d record word %0d (zone %0d): got %h, expected %h", packet_frame.frame_number,
                           packet_index, packet_index / 2, m_axis_tdata, candidate_words[c][packet_index]));
          candidate_match[c] = 1'b0;
        end
      end
    end else if (m_axis_tdata !== packet_words.words[packet_index]) begin
      if (packet_first_error < 0 || packet_index < packet_first_error + 4)
        fail($sformatf("readout type %0d word %0d: got %h, expected %h", packet_kind, packet_index, m_axis_tdata,
                       packet_words.words[packet_index]));
      if (packet_first_error < 0) packet_first_error = packet_index;
    end

    packet_index++;
    if (packet_index == packet_length || m_axis_tlast) begin
      packet_open = 1'b0;
      packet_end_cycle = cycle;
      if (packet_is_record) record_packet_end();
      else begin
        if (packet_kind == TYPE_COVARIANCE) begin
          void'(cov_expected.pop_front());
          cov_packets_received++;
        end else begin
          void'(hist_expected.pop_front());
          hist_packets_received++;
        end
      end
    end
  endfunction

  function automatic void record_packet_end();
    int choice;
    void'(frames_expected.pop_front());
    records_received++;
    choice = -1;
    for (int c = candidate_count - 1; c >= 0; c--) if (candidate_match[c]) choice = c;
    if (candidate_count == 2) begin
      if (choice < 0) begin
        fail($sformatf("frame %0d records match neither the old nor the new configuration", packet_frame.frame_number));
        for (int w = 0; w < RECORD_WORDS; w++)
          $display("  word %0d: old %h new %h", w, candidate_words[0][w], candidate_words[1][w]);
      end else begin
        $display("frame %0d at the apply boundary used the %s configuration", packet_frame.frame_number,
                 choice == 0 ? "old" : "new");
      end
    end
    if (choice < 0) choice = 0;
    timing_frame = packet_frame;
    timing_result = packet_frame.candidate[choice];
    timing_started = model.track_started;
    timing_due = 1'b1;
    model.make_records(packet_frame.candidate[choice], packet_frame.frame_number, 1'b1);
    if (!packet_frame.history_written) commit_frame(packet_frame, choice);
  endfunction

  // Record timing against the reference

  // Every clock edge is logged from the last beat of the oldest frame whose records are due
  always @(posedge clk) begin
    logic [4:0] flags;
    flags = '0;
    flags[EDGE_ADVANCE] = log_ready_sampled;
    flags[EDGE_READY] = m_axis_tready;
    flags[EDGE_TAKEN] = m_axis_tvalid && m_axis_tready && rst_n;
    flags[EDGE_RECORD] = m_axis_tuser == TYPE_RECORD;
    flags[EDGE_LAST] = m_axis_tlast;
    log_ready_sampled = m_axis_tready;
    if (edge_log.size() == 0) edge_log_start = cycle;
    edge_log.push_back(flags);
    if (timing_due) begin
      timing_due = 1'b0;
      if (checks_enabled) record_timing_check(timing_frame, timing_result, timing_started);
    end
    edge_log_trim();
  end

  function automatic void edge_log_trim();
    longint keep_from;
    keep_from = cycle - 2;
    if (timing_due) keep_from = timing_frame.last_beat_cycle;
    else if (frames_expected.size() > 0) keep_from = frames_expected[0].last_beat_cycle;
    while (edge_log.size() > 0 && edge_log_start < keep_from) begin
      void'(edge_log.pop_front());
      edge_log_start++;
    end
  endfunction

  // Advancing edges from log position from on, at most count of them
  function automatic void advancing_edges(int from, int count, ref int edges [$]);
    edges.delete();
    for (int e = from; e < edge_log.size() && edges.size() < count; e++)
      if (edge_log[e][EDGE_ADVANCE]) edges.push_back(e);
  endfunction

  // The output register holds two words. A word leaves at the first ready edge after the edge that pushed
  // it, behind the words pushed before it.
  function automatic void output_departures(int pushes [$], ref int departures [$]);
    int waiting;
    int next_push;
    waiting = 0;
    next_push = 0;
    departures.delete();
    for (int e = pushes[0]; e < edge_log.size() && departures.size() < pushes.size(); e++) begin
      if (edge_log[e][EDGE_READY] && waiting > 0) begin
        departures.push_back(e);
        waiting--;
      end
      if (next_push < pushes.size() && pushes[next_push] == e) begin
        waiting++;
        next_push++;
      end
    end
  endfunction

  function automatic void record_timing_check(frame_expect frame, mdfe_frame_result result, bit started);
    int first_word [ZONES];
    int beat;
    int issue;
    int words_due;
    int found [$];
    int records [$];
    int readout [$];
    int candidates [$];
    int fitting;
    int expected [$];
    beat = int'(frame.last_beat_cycle - edge_log_start);
    if (beat < 0) begin
      bench_fault($sformatf("frame %0d record timing: the edge log starts after the cube's last beat", frame.frame_number));
      return;
    end
    result.record_cycles(started, first_word);
    words_due = first_word[ZONES - 1] + 1 + PACKET_START_CYCLES;
    advancing_edges(beat + ISSUE_CYCLES, 1, found);
    if (found.size() == 0) begin
      bench_fault($sformatf("frame %0d record timing: no advancing edge after the cube's last beat", frame.frame_number));
      return;
    end
    issue = found[0];

    // Words taken since the last beat: this packet's, and the readouts ahead of it
    for (int e = beat; e < edge_log.size(); e++) begin
      if (edge_log[e][EDGE_TAKEN] && edge_log[e][EDGE_RECORD]) records.push_back(e);
      else if (edge_log[e][EDGE_TAKEN]) readout.push_back(e);
    end
    while (records.size() > RECORD_WORDS) void'(records.pop_front());
    if (records.size() < RECORD_WORDS) begin
      bench_fault($sformatf("frame %0d record timing: %0d record words in the edge log", frame.frame_number,
                            records.size()));
      return;
    end
    while (readout.size() > 0 && readout[readout.size() - 1] > records[0]) void'(readout.pop_back());
    for (int k = readout.size() - 2; k >= 0; k--) begin
      if (edge_log[readout[k]][EDGE_LAST]) begin
        readout = readout[k + 1:$];
        break;
      end
    end

    // A readout's words are pushed in consecutive advancing edges, and records that wait for it follow its
    // last push after one advancing edge. Its first push is at the last ready edge before its first word
    // left, or at the edge after, whichever gives the departures seen.
    if (readout.size() > 0) begin
      int last_ready;
      last_ready = readout[0] - 1;
      while (last_ready > beat && !edge_log[last_ready][EDGE_READY]) last_ready--;
      if (edge_log[last_ready][EDGE_ADVANCE]) candidates.push_back(last_ready);
      if (last_ready + 1 < readout[0]) candidates.push_back(last_ready + 1);
    end else begin
      candidates.push_back(-1);
    end

    fitting = 0;
    foreach (candidates[c]) begin
      int pushes [$];
      int departures [$];
      int advancing [$];
      int record_push;
      bit fits;
      if (candidates[c] >= 0) advancing_edges(candidates[c], readout.size(), pushes);
      advancing_edges(issue, words_due + 1, advancing);
      if (advancing.size() <= words_due) continue;
      record_push = advancing[words_due];
      if (pushes.size() > 0) begin
        advancing_edges(pushes[pushes.size() - 1] + 1, 2, advancing);
        if (advancing.size() < 2) continue;
        if (advancing[1] > record_push) record_push = advancing[1];
      end
      advancing_edges(record_push, RECORD_WORDS, advancing);
      foreach (advancing[k]) pushes.push_back(advancing[k]);
      output_departures(pushes, departures);
      fits = departures.size() == readout.size() + RECORD_WORDS;
      for (int k = 0; fits && k < readout.size(); k++) fits = departures[k] == readout[k];
      if (fits) begin
        fitting++;
        expected = departures[readout.size():$];
      end
    end
    if (fitting != 1) begin
      fail($sformatf("frame %0d record timing: %0d output histories fit the %0d readout words ahead of the records",
                     frame.frame_number, fitting, readout.size()));
      return;
    end

    timed_packets++;
    if (readout.size() > 0) timed_behind_readout++;
    for (int k = 0; k < RECORD_WORDS; k++) begin
      if (records[k] != expected[k]) begin
        fail($sformatf("frame %0d record word %0d (zone %0d) left %0d cycles after the cube's last beat, reference %0d",
                       frame.frame_number, k, k / 2, records[k] - beat, expected[k] - beat));
        break;
      end
    end
  endfunction

  // Register port monitor

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    if (checks_enabled) begin
      if (reg_ack && ack_previous) fail("reg_ack high in two consecutive cycles");
      if (reg_ack && !reg_req) fail("reg_ack without a request");
      if (reg_ack && !reg_rst_n) fail("reg_ack during register-domain reset");
    end
    ack_previous = reg_ack;
    ack_sampled = reg_ack;
    rdata_sampled = reg_rdata;
  end

  // One register access; returns the reg_clk cycles from request to acknowledge
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output int cycles, output bit aborted,
                              input int host_mode);
    realtime request_time;
    bit reset_seen;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    if ($realtime != reg_last_ack_time) begin
      @(posedge reg_clk);
      #(1.0);
    end
    reg_req = 1'b1;
    reg_request_count++;
    reg_request_drive_time = $realtime;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'(next_random());
    request_time = $realtime;
    cycles = 0;
    aborted = 1'b0;
    reset_seen = 1'b0;
    read_data = 32'd0;
    forever begin
      @(posedge reg_clk);
      #(1.0);
      cycles++;
      if (!reg_rst_n) reset_seen = 1'b1;
      if (ack_sampled && reg_rst_n) begin
        read_data = rdata_sampled;
        break;
      end
      if (!reg_rst_n && host_mode == HOST_RESET) begin
        aborted = 1'b1;
        break;
      end
      if (cycles > REG_TIMEOUT) begin
        fail($sformatf("register access to %h not acknowledged in %0d cycles", address, REG_TIMEOUT));
        aborted = 1'b1;
        break;
      end
    end
    reg_req = 1'b0;
    reg_last_ack_time = $realtime;
    reg_busy = 1'b0;
    if (!aborted) reg_latency_check(write, address, data, cycles, request_time, reset_seen);
  endtask

  // Access time bounds of the interface document
  function automatic void reg_latency_check(bit write, logic [11:0] address, logic [31:0] data, int cycles,
                                            realtime request_time, bit reset_seen);
    int bound;
    bit is_command;
    realtime reg_period;
    reg_period = reg_period_ns;
    // STATUS writes clear core flags, so they cross to the core like COMMAND writes
    is_command = write && ({address[11:2], 2'b00} == ADDR_COMMAND || {address[11:2], 2'b00} == ADDR_STATUS);
    if (reset_seen || request_time < reg_reset_release_time + 4 * reg_period) return;
    if (core_reset_assert_time > request_time) return;
    bound = 3;
    if (is_command) begin
      if (core_in_reset && request_time > core_reset_assert_time + 5 * reg_period) bound = 3;
      else if (core_in_reset || request_time < core_reset_assert_time + 40 * reg_period) return;
      else if (last_ready_low_time > request_time - 100.0) return;
      else bound = 11;
    end else if (request_time <= last_command_ack_time + 9 * reg_period) begin
      bound = 11;
    end
    if (cycles > bound)
      fail($sformatf("%s of %h took %0d reg_clk cycles, bound %0d", write ? "write" : "read", address, cycles, bound));
    if (is_command) last_command_ack_time = $realtime;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int cycles;
    bit aborted;
    reg_transfer(1'b1, address, data, read_data, cycles, aborted, HOST_RESET);
    if (!aborted) cfg_shadow = register_write(cfg_shadow, address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] read_data);
    int cycles;
    bit aborted;
    reg_transfer(1'b0, address, 32'd0, read_data, cycles, aborted, HOST_RESET);
  endtask

  // Read of a register whose value the bench knows
  task automatic reg_read_check(input logic [11:0] address);
    logic [31:0] read_data;
    logic [31:0] expected;
    int cycles;
    bit aborted;
    reg_transfer(1'b0, address, 32'd0, read_data, cycles, aborted, HOST_RESET);
    expected = register_read(cfg_shadow, address);
    if (!aborted && read_data !== expected)
      fail($sformatf("register %h read %h, expected %h", address, read_data, expected));
  endtask

  // Write to COMMAND with the model side of each bit
  task automatic command(input logic [3:0] bits);
    logic [31:0] read_data;
    int cycles;
    bit aborted;
    apply_event apply;
    bit has_apply;
    int group;
    has_apply = 1'b0;
    if (core_in_reset) begin
      sticky_expected[STATUS_COMMAND_DROPPED] = 1'b1;
    end else begin
      if (bits[COMMAND_APPLY]) begin
        apply = new();
        has_apply = 1'b1;
        apply.cfg = cfg_shadow;
        apply.acked = 1'b0;
        apply.request_time = $realtime;
        applies.push_back(apply);
      end
      group = next_group++;
      if (bits[COMMAND_COV_READOUT]) readout_request_add(TYPE_COVARIANCE, group);
      if (bits[COMMAND_HIST_READOUT]) readout_request_add(TYPE_HISTORY, group);
      if (bits[COMMAND_CLEAR_FLAGS]) sticky_expected[14:8] = 7'd0;
    end
    reg_transfer(1'b1, ADDR_COMMAND, {28'd0, bits}, read_data, cycles, aborted, HOST_RESET);
    if (has_apply) begin
      apply.acked = 1'b1;
      apply.ack_time = $realtime;
    end
  endtask

  // Readout tied to the cube in progress, or taken now when the stream is idle
  function automatic void readout_request_add(logic [1:0] kind, int group);
    readout_request request;
    request = new();
    request.kind = kind;
    request.group = group;
    if (item_active && current_item.kind == ITEM_CUBE) begin
      if (beat_index < 64 || beat_index > current_item.beats - 1500)
        bench_fault("readout requested near a cube boundary");
      request.item_id = current_item.id;
      foreach (readouts_pending[k]) begin
        if (readouts_pending[k].item_id == request.item_id && readouts_pending[k].kind == kind) return;
      end
      readouts_pending.push_back(request);
    end else begin
      if (item_active || (stream_queue.size() > 0 && !driver_hold))
        bench_fault("readout requested while the stream is not idle");
      request.item_id = -1;
      materialize_readout(request);
    end
  endfunction

  // Register helpers

  task automatic write_config(input config_t cfg);
    reg_write(ADDR_BEAM_SHIFT | 12'(random_range(0, 3)), {28'(next_random()), cfg.beam_shift});
    for (int z = 0; z < ZONES; z++)
      reg_write(ADDR_ZONE_WINDOW + 12'(4 * z), {18'(next_random()), cfg.window_end[z], 2'(next_random()),
                                                cfg.window_start[z]});
    reg_write(ADDR_GAIN_POWER, {16'(next_random()), cfg.beta[FEATURE_POWER], cfg.alpha[FEATURE_POWER]});
    reg_write(ADDR_GAIN_CENTROID, {16'(next_random()), cfg.beta[FEATURE_CENTROID], cfg.alpha[FEATURE_CENTROID]});
    reg_write(ADDR_GAIN_SPREAD, {16'(next_random()), cfg.beta[FEATURE_SPREAD], cfg.alpha[FEATURE_SPREAD]});
  endtask

  task automatic configure(input config_t cfg);
    write_config(cfg);
    command(4'b0001);
  endtask

  function automatic config_t random_config();
    config_t cfg;
    cfg.beam_shift = 4'(random_range(10, 14));
    for (int z = 0; z < ZONES; z++) begin
      int start;
      int stop;
      start = random_range(0, 60);
      stop = start + random_range(0, 10);
      if (random_range(0, 15) == 0) stop = start - random_range(1, start + 1);
      cfg.window_start[z] = 6'(start);
      cfg.window_end[z] = 6'(stop > 63 ? 63 : stop < 0 ? 0 : stop);
    end
    for (int f = 0; f < FEATURES; f++) begin
      cfg.alpha[f] = 8'(random_range(0, 255));
      cfg.beta[f] = 8'(random_range(0, 255));
    end
    return cfg;
  endfunction

  // STATUS compared under a mask
  task automatic status_check(input string when, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("STATUS %s: read %h, expected %h under mask %h", when, status, expected, mask));
  endtask

  // STATUS of an idle block: live bits clear, flags and frame count as the model has them
  task automatic status_idle_check(input string when);
    logic [31:0] expected;
    repeat (20) @(posedge reg_clk);
    expected = sticky_expected;
    expected[6:0] = 7'd0;
    expected[STATUS_WEIGHTS_INVALID] = weights_invalid_expected;
    expected[STATUS_APPLY_PENDING] = staged_valid || applies.size() > 0;
    expected[31:16] = 16'(model.frame_count);
    status_check(when, 32'hFFFF_7F7F, expected);
  endtask

  // Stream items

  function automatic stream_item new_item(int kind);
    stream_item item;
    item = new();
    item.kind = kind;
    item.id = next_item_id++;
    item.tlast_beat = -1;
    item.first_time = 0;
    item.late_time = 0;
    return item;
  endfunction

  function automatic stream_item push_cube(int style);
    stream_item item;
    item = new_item(ITEM_CUBE);
    item.beats = CUBE_BEATS;
    item.tlast_beat = CUBE_BEATS - 1;
    item.first_user = 2'b01;
    item.style = style;
    stream_queue.push_back(item);
    return item;
  endfunction

  // Block exponents 1 to 16 in a random order
  typedef int exponent_list_t [16];

  function automatic exponent_list_t shuffled_exponents();
    exponent_list_t list;
    for (int k = 0; k < 16; k++) list[k] = k + 1;
    for (int k = 15; k > 0; k--) begin
      int other;
      int kept;
      other = random_range(0, k);
      kept = list[k];
      list[k] = list[other];
      list[other] = kept;
    end
    return list;
  endfunction

  // Row of the Latin square that gives zone z the block exponent (row + z) mod 16 + 1, so that over
  // the 16 rows every zone takes every exponent once. reset_core sends rows 0 and 8, reset_both
  // row 4, and the sweep run the other 13.
  function automatic exponent_list_t exponent_row(int row);
    exponent_list_t list;
    for (int k = 0; k < 16; k++) list[k] = (row + k) % 16 + 1;
    return list;
  endfunction

  // Cube whose zones take eight block exponents of the list, from entry first on
  function automatic stream_item push_cube_exponents(exponent_list_t list, int first);
    stream_item item;
    item = push_cube(STYLE_EXPONENT);
    for (int z = 0; z < ZONES; z++) item.exponent[z] = list[first + z];
    $display("exponent cube: block exponents %0d %0d %0d %0d %0d %0d %0d %0d for zones 0 to 7", item.exponent[0],
             item.exponent[1], item.exponent[2], item.exponent[3], item.exponent[4], item.exponent[5], item.exponent[6],
             item.exponent[7]);
    return item;
  endfunction

  // Divider profiles in a random zone order
  function automatic stream_item push_cube_divider();
    stream_item item;
    exponent_list_t order;
    int z;
    item = push_cube(STYLE_DIVIDER);
    order = shuffled_exponents();
    z = 0;
    for (int k = 0; k < 16; k++) begin
      if (order[k] <= ZONES) begin
        item.exponent[z] = order[k] - 1;
        z++;
      end
    end
    return item;
  endfunction

  // Every weight at (-2048, -2048), for the exponent cubes
  function automatic stream_item push_weights_exponent();
    stream_item item;
    item = push_weights_complete(0, WEIGHT_ROWS);
    for (int j = 0; j < WEIGHT_ROWS; j++) item.rows[j] = {LANES{24'h800800}};
    return item;
  endfunction

  function automatic logic [383:0] weight_row(int address);
    logic [383:0] row;
    for (int i = 0; i < LANES; i++) begin
      row[24 * i +: 12] = 12'(random_sample(weight_amplitude[address % ZONES]));
      row[24 * i + 12 +: 12] = 12'(random_sample(weight_amplitude[address % ZONES]));
    end
    return row;
  endfunction

  // Weight packet; tlast_beat -1 leaves tlast off
  function automatic stream_item push_weights(int start_address, int row_count, int beats, int tlast_beat);
    stream_item item;
    item = new_item(ITEM_WEIGHTS);
    item.start_address = start_address;
    item.row_count = row_count;
    item.beats = beats;
    item.tlast_beat = tlast_beat;
    item.first_user = random_range(0, 1) == 1 ? 2'b11 : 2'b10;
    for (int j = 0; j < row_count; j++) item.rows.push_back(weight_row(start_address + j));
    stream_queue.push_back(item);
    return item;
  endfunction

  function automatic stream_item push_weights_complete(int start_address, int row_count);
    return push_weights(start_address, row_count, 2 * row_count + 1, 2 * row_count);
  endfunction

  function automatic stream_item push_stray(int beats);
    stream_item item;
    item = new_item(ITEM_STRAY);
    item.beats = beats;
    item.tlast_beat = random_range(-1, beats - 1);
    item.first_user = 2'b00;
    stream_queue.push_back(item);
    return item;
  endfunction

  // Waiting

  task automatic wait_stream_idle();
    while (item_active || stream_queue.size() > 0) @(posedge clk);
  endtask

  // Stream idle within a bound, else the items are dropped
  task automatic wait_stream_idle_within(input longint limit, input string what);
    longint start;
    start = cycle;
    while ((item_active || stream_queue.size() > 0) && cycle < start + limit) @(posedge clk);
    if (item_active || stream_queue.size() > 0) begin
      fail($sformatf("%s not taken in %0d cycles", what, limit));
      driver_abort();
      @(posedge clk);
    end
  endtask

  task automatic wait_item_beat(stream_item item, int beat);
    while (!(current_item == item && beat_index >= beat)) @(posedge clk);
  endtask

  task automatic wait_outputs_done();
    longint start;
    wait_stream_idle();
    start = cycle;
    while ((frames_expected.size() > 0 || cov_expected.size() > 0 || hist_expected.size() > 0
            || readouts_pending.size() > 0 || packet_open) && cycle < start + 100000) @(posedge clk);
    if (frames_expected.size() > 0 || cov_expected.size() > 0 || hist_expected.size() > 0 || readouts_pending.size() > 0) begin
      fail($sformatf("outputs missing %0d cycles after the stream went idle: %0d record, %0d covariance, %0d history packets",
                     cycle - start, frames_expected.size(), cov_expected.size(), hist_expected.size()));
      frames_dropped += frames_expected.size();
      frames_expected.delete();
      cov_expected.delete();
      hist_expected.delete();
      readouts_pending.delete();
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic wait_first_beat(stream_item item);
    while (item.first_time == 0) @(posedge clk);
  endtask

  // Resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_assert_time = $realtime;
    driver_abort();
    frames_dropped += frames_expected.size();
    frames_expected.delete();
    cov_expected.delete();
    hist_expected.delete();
    readouts_pending.delete();
    applies.delete();
    packet_open = 1'b0;
    model.core_reset();
    cfg_working = default_config();
    staged_valid = 1'b0;
    weights_invalid_expected = 1'b1;
    sticky_expected[14:9] = 6'd0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    clear_check_until = cycle + CLEAR_CYCLES;
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    cfg_shadow = default_config();
    sticky_expected[STATUS_COMMAND_DROPPED] = 1'b0;
  endtask

  task automatic reg_reset_release();
    reg_rst_n = 1'b1;
    reg_reset_release_time = $realtime;
  endtask

  // Run start: both resets, then the register port and the memory clear

  task automatic run_start();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    cycle = 0;
    reg_cycle = 0;
    error_count = 0;
    check_count = 0;
    checks_enabled = 1'b0;
    ready_low_run = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b1;
    clear_check_until = 0;
    last_ready_low_time = 0;
    beats_accepted = 0;
    beats_accepted_in_stall = 0;
    item_active = 1'b0;
    driver_hold = 1'b0;
    gap_percent = 0;
    sink_mode = SINK_READY;
    sink_run_left = 0;
    sink_words = 0;
    sink_dropped = 1'b0;
    packet_open = 1'b0;
    packet_end_cycle = 0;
    reg_busy = 1'b0;
    reg_last_ack_time = -1;
    last_command_ack_time = -1000;
    reg_reset_release_time = 0;
    core_reset_assert_time = -1000000;
    ack_previous = 1'b0;
    reg_request_count = 0;
    next_item_id = 0;
    next_group = 0;
    records_received = 0;
    frames_completed = 0;
    frames_dropped = 0;
    beats_sent_total = 0;
    cov_packets_received = 0;
    hist_packets_received = 0;
    driver_advances = 0;
    driver_ready_sampled = 1'b0;
    tail_release = 0;
    log_ready_sampled = 1'b0;
    edge_log.delete();
    timing_due = 1'b0;
    timed_packets = 0;
    timed_behind_readout = 0;
    sticky_expected = 32'd0;
    for (int z = 0; z < ZONES; z++) weight_amplitude[z] = 2047;
    model = new();
    cfg_shadow = default_config();
    cfg_working = default_config();
    staged_valid = 1'b0;

    // Both resets start released so that the synchronizers see a falling edge.
    #(120.0);
    core_reset_assert();
    reg_reset_assert();
    #(20.0);
    checks_enabled = 1'b1;
    #(180.0 + real'(random_range(0, 400)) / 10.0);
    reg_reset_release();
    #(real'(random_range(0, 300)) / 10.0);
    core_reset_release();
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic run_end();
    wait_outputs_done();
    status_idle_check("at the end of the run");
    if (beats_accepted != beats_sent_total)
      fail($sformatf("%0d beats accepted, %0d sent", beats_accepted, beats_sent_total));
    if (records_received != frames_completed - frames_dropped)
      fail($sformatf("%0d record packets for %0d frames", records_received, frames_completed - frames_dropped));
    $display("run %s seed %0d: %0d frames, %0d record packets, %0d covariance and %0d history readouts, %0d words checked",
             test_name, seed, frames_completed, records_received, cov_packets_received, hist_packets_received,
             check_count);
    $display("record timing: %0d packets timed against the reference, %0d of them behind a readout", timed_packets,
             timed_behind_readout);
    if (timed_packets != records_received)
      fail($sformatf("%0d record packets, %0d timed against the reference", records_received, timed_packets));
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    $display("ERROR at %0.1f ns: watchdog after %0.0f ns", $realtime, limit_ns);
    $display("  stream: item active %0d, beat %0d, queued %0d, hold %0d, s_axis_tvalid %0d, s_axis_tready %0d",
             item_active, beat_index, stream_queue.size(), driver_hold, s_axis_tvalid, s_axis_tready);
    $display("  outputs: %0d frames, %0d covariance, %0d history, %0d pending readouts, packet open %0d at word %0d",
             frames_expected.size(), cov_expected.size(), hist_expected.size(), readouts_pending.size(), packet_open,
             packet_index);
    $display("  register port: busy %0d, reg_req %0d, reg_rst_n %0d, rst_n %0d", reg_busy, reg_req, reg_rst_n, rst_n);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  endtask

  // Runs

  // A run takes one test or several joined by '+', one after the other from a single power-up
  task automatic run_test();
    int failures;
    string tests [$];
    int first;
    first = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        tests.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    end
    failures = mdfe_model_check_pkg::model_check();
    run_start();
    if (failures > 0) fail($sformatf("%0d reference model checks failed", failures));
    foreach (tests[k]) run_one(tests[k]);
    run_end();
  endtask

  task automatic run_one(input string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "weights": test_weights();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "reset_order": test_reset_order();
      "readout": test_readout();
      "bist": test_bist();
      "malformed": test_malformed();
      "corners": test_corners();
      "pauses": test_pauses();
      "sweep": test_sweep();
      "reset_reads": test_reset_reads();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $fatal(1, "unknown test");
      end
    endcase
  endtask

  // Sustained workload: two frames back to back, then random sink stalls
  task automatic test_workload();
    stream_item first;
    stream_item second;
    fork watchdog(3.0e6); join_none
    void'(push_weights_complete(0, WEIGHT_ROWS));
    first = push_cube(STYLE_DOPPLER);
    second = push_cube(STYLE_DOPPLER);
    wait_first_beat(second);
    $display("FIGURE frame_cycles %0d", second.first_cycle - first.first_cycle);
    sink_mode = SINK_RANDOM;
    wait_outputs_done();
    $display("beats accepted at a stall onset: %0d", beats_accepted_in_stall);
  endtask

  // Random sink stalls over a frame, its records and both readouts
  task automatic test_stalls();
    stream_item cube;
    fork watchdog(3.0e6); join_none
    void'(push_weights_complete(0, WEIGHT_ROWS));
    configure(random_config());
    sink_mode = SINK_RANDOM;
    cube = push_cube(STYLE_DOPPLER);
    wait_item_beat(cube, 10000);
    command(4'b0110);
    wait_outputs_done();
    sink_mode = SINK_SPANS;
    command(4'b0110);
    wait_outputs_done();

    // Ready low for one cycle as the word before the last of each packet reaches the pins, so that
    // the last word waits in the second entry of the output slice
    sink_mode = SINK_LAST;
    command(4'b0110);
    wait_outputs_done();

    // Covariance saturation in the last covariance cell of the first row, with ready falling in
    // every other cycle around it. Each saturating add is then followed by the first cycle of a
    // stall, in which the saturation flag alone opens the lane and covariance unit gates. The cube
    // ends with the first row, which it completes.
    sink_mode = SINK_READY;
    driver_hold = 1'b0;
    cube = push_cube_shaped(STYLE_SATURATE, 2 * DOPPLERS * 16, 2 * DOPPLERS * 16 - 1);
    wait_item_beat(cube, 2 * (DOPPLERS * 15 + 120) - 24);
    sink_mode = SINK_ALTERNATE;
    wait_item_beat(cube, 2 * DOPPLERS * 16);
    sink_mode = SINK_READY;
    wait_outputs_done();
    driver_hold = 1'b1;
    command(4'b0010);
    wait_outputs_done();
  endtask

  // Weight packets of every shape between cubes
  task automatic test_weights();
    fork watchdog(3.0e6); join_none
    gap_percent = 20;
    configure(random_config());
    void'(push_weights_complete(0, WEIGHT_ROWS));
    void'(push_cube(STYLE_DOPPLER));
    void'(push_weights_complete(100, 20));
    void'(push_weights_complete(500, 30));
    void'(push_weights(200, 8, 10, 9));
    void'(push_weights(300, 0, 4, 3));
    void'(push_weights(310, 0, 1, 0));
    void'(push_weights(400, 5, 11, -1));
    void'(push_weights_complete(40, 1));
    void'(push_cube(STYLE_DOPPLER));
    wait_outputs_done();
    driver_hold = 1'b1;
    command(4'b0100);
    wait_outputs_done();
  endtask

  // Register map, configuration apply at frame start, STATUS and W1C
  task automatic test_regs();
    config_t first;
    config_t middle;
    config_t second;
    stream_item cube;
    int offset;
    logic [11:0] unmapped [6];
    fork watchdog(3.0e6); join_none

    unmapped = '{12'h014, 12'h01C, 12'h04C, 12'h050, 12'h100, 12'hFFC};
    reg_read_check(ADDR_ID);
    reg_read_check(ADDR_INFO | 12'h3);
    reg_read_check(ADDR_COMMAND);
    reg_read_check(ADDR_BEAM_SHIFT);
    for (int z = 0; z < ZONES; z++) reg_read_check(ADDR_ZONE_WINDOW + 12'(4 * z));
    reg_read_check(ADDR_GAIN_POWER);
    reg_read_check(ADDR_GAIN_CENTROID | 12'h1);
    reg_read_check(ADDR_GAIN_SPREAD);
    foreach (unmapped[k]) begin
      reg_write(unmapped[k] | 12'(random_range(0, 3)), 32'hFFFF_FFFF);
      reg_read_check(unmapped[k]);
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_INFO, 32'h0);
    reg_read_check(ADDR_ID);
    reg_read_check(ADDR_INFO);
    for (int k = 0; k < 40; k++) begin
      logic [11:0] address;
      address = random_range(0, 1) == 1 ? ADDR_BEAM_SHIFT : ADDR_ZONE_WINDOW + 12'(4 * random_range(0, 10));
      address = address | 12'(random_range(0, 3));
      if (random_range(0, 1) == 1) reg_write(address, 32'(next_random()));
      else reg_read_check(address);
    end
    status_idle_check("after reset");

    // apply while idle, then a configuration write right behind it
    void'(push_weights_complete(0, WEIGHT_ROWS));
    wait_stream_idle();
    first = random_config();
    configure(first);
    reg_write(ADDR_GAIN_SPREAD, 32'h0000_1234);
    repeat (20) @(posedge reg_clk);
    status_check("apply pending while idle", 32'h0000_0004, 32'h0000_0004);

    // the staged set holds through register traffic during the frame
    cube = push_cube(STYLE_DOPPLER);
    wait_item_beat(cube, 3000);
    status_check("frame active", 32'h0000_0014, 32'h0000_0010);
    for (int k = 0; k < 30; k++) begin
      logic [11:0] address;
      address = random_range(0, 1) == 1 ? ADDR_GAIN_POWER + 12'(4 * random_range(0, 2))
                                        : ADDR_ZONE_WINDOW + 12'(4 * random_range(0, 7));
      if (random_range(0, 1) == 1) reg_write(address, 32'(next_random()));
      else reg_read_check(address);
    end

    // an apply in mid-frame waits for the next frame start
    reg_write(ADDR_BEAM_SHIFT, {28'd0, first.beam_shift == 4'd13 ? 4'd11 : 4'd13});
    middle = cfg_shadow;
    command(4'b0001);
    repeat (20) @(posedge reg_clk);
    status_check("apply pending in mid-frame", 32'h0000_0014, 32'h0000_0014);
    wait_outputs_done();

    // apply at a random phase around the next frame start
    second = random_config();
    if (second.beam_shift == middle.beam_shift) second.beam_shift = middle.beam_shift == 4'd13 ? 4'd11 : 4'd13;
    write_config(second);
    driver_hold = 1'b1;
    cube = push_cube(STYLE_DOPPLER);
    repeat (3) @(posedge clk);
    offset = random_range(-200, 60);
    $display("apply issued %0d ns from the release of the next cube", offset);
    if (offset < 0) begin
      fork
        command(4'b0001);
        begin
          #(real'(-offset));
          driver_hold = 1'b0;
        end
      join
    end else begin
      driver_hold = 1'b0;
      #(real'(offset));
      command(4'b0001);
    end
    wait_outputs_done();

    // sticky flags and W1C
    void'(push_stray(2));
    void'(push_weights(0, 0, 2, 1));
    wait_outputs_done();
    status_idle_check("flags set");
    status_clear(32'h0000_1000);
    status_idle_check("stray_beat cleared by W1C");
    status_clear(32'h0000_0000);
    status_idle_check("W1C of nothing");
    command(4'b1000);
    status_idle_check("flags cleared by command");
    void'(push_stray(1));
    wait_outputs_done();
    status_clear(32'hFFFF_FFFF);
    status_idle_check("W1C of every bit");

    // reads right behind the clear no longer show the flag
    for (int k = 0; k < 12; k++) begin
      logic [31:0] status;
      string clear_name;
      clear_name = k % 2 == 0 ? "W1C" : "clear-flags command";
      void'(push_stray(1));
      wait_stream_idle();
      repeat (random_range(17, 40)) @(posedge reg_clk);
      status_check("stray_beat before its clear", 32'h0000_1000, 32'h0000_1000);
      if (k % 2 == 0) status_clear(32'h0000_1000);
      else command(4'b1000);
      for (int read = 0; read < 3; read++) begin
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_STRAY_BEAT])
          fail($sformatf("stray_beat in read %0d right after the %s", read, clear_name));
      end
    end
  endtask

  // W1C of STATUS with the model side
  task automatic status_clear(input logic [31:0] bits);
    logic [31:0] read_data;
    int cycles;
    bit aborted;
    reg_transfer(1'b1, ADDR_STATUS, bits, read_data, cycles, aborted, HOST_RESET);
    sticky_expected[14:8] = sticky_expected[14:8] & ~bits[14:8];
  endtask

  // COMMAND with a readout while a reset of one or both domains lands at a chosen delay
  task automatic crossing_reset(input int step, input bit reset_core, input bit reset_reg,
                                output realtime request_time, output realtime reset_time,
                                output realtime ack_time, output bit acknowledged);
    logic [31:0] read_data;
    int cycles;
    bit aborted;
    int requests_before;
    request_time = 0;
    reset_time = 0;
    ack_time = 0;
    requests_before = reg_request_count;
    fork
      begin
        readout_request_add(TYPE_COVARIANCE, next_group++);
        cov_expected[cov_expected.size() - 1].optional = 1'b1;
        reg_transfer(1'b1, ADDR_COMMAND, 32'h0000_0002, read_data, cycles, aborted, HOST_RESET);
        acknowledged = !aborted;
        ack_time = $realtime;
      end
      begin
        wait (reg_request_count != requests_before);
        request_time = reg_request_drive_time;
        #(real'(step) * 7.8125 + 0.77);
        reset_time = $realtime;
        if (reset_core) core_reset_assert();
        if (reset_reg) reg_reset_assert();
        #(160.0);
        if (reset_reg) reg_reset_release();
        if (reset_core) core_reset_release();
      end
    join
  endtask

  // Drop optional readouts that did not come
  function automatic int optional_left();
    int left;
    left = 0;
    for (int k = 0; k < cov_expected.size(); k++) begin
      if (cov_expected[k].optional) begin
        cov_expected.delete(k);
        k--;
        left++;
      end
    end
    return left;
  endfunction

  // Core reset in mid-traffic, across a command crossing, and held long
  task automatic test_reset_core();
    stream_item cube;
    logic [31:0] status;
    int crossing_cycles;
    bit crossing_aborted;
    exponent_list_t exponents;
    fork watchdog(3.0e6); join_none

    // zone maxima for half of the block exponents 1 to 16, the other half after the resets
    exponents = exponent_row(0);
    void'(push_weights_exponent());
    void'(push_cube_exponents(exponents, 0));
    wait_outputs_done();
    configure(random_config());

    // covariance readout cut off, with the next cube arriving
    driver_hold = 1'b1;
    command(4'b0010);
    cube = push_cube(STYLE_DOPPLER);
    driver_hold = 1'b0;
    while (!(packet_open && packet_kind == TYPE_COVARIANCE && packet_index > 100)) @(posedge clk);
    #(0.3 + real'(random_range(0, 74)) / 10.0);
    fork
      reg_read_check(ADDR_BEAM_SHIFT);
    join_none
    core_reset_assert();
    #(160.0);
    void'(push_weights_complete(0, WEIGHT_ROWS));
    core_reset_release();
    fork
      reg_read_check(ADDR_BEAM_SHIFT);
    join_none
    wait_stream_idle();
    repeat (25) @(posedge reg_clk);
    status_check("weights loaded after reset", 32'hFFFF_0040, 32'h0000_0000);

    // Reset in each cycle of a command crossing. A reset that lands more than four reg_clk cycles (the
    // acknowledge return path of synchronizer and port register, and one cycle of phase) before an
    // undisturbed crossing would end finds the command not yet taken, so it is lost and must be flagged.
    driver_hold = 1'b1;
    reg_transfer(1'b1, ADDR_COMMAND, 32'h0000_0008, status, crossing_cycles, crossing_aborted, HOST_RESET);
    sticky_expected[14:8] = 7'd0;
    for (int step = 0; step < 24; step++) begin
      realtime request_time;
      realtime reset_time;
      realtime ack_time;
      bit acknowledged;
      status_clear(32'h0000_0100);
      repeat (4) @(posedge reg_clk);
      crossing_reset(step, 1'b1, 1'b0, request_time, reset_time, ack_time, acknowledged);
      if (!acknowledged) fail($sformatf("command not acknowledged with a core reset %0d steps into it", step));
      repeat (CLEAR_CYCLES + 100) @(posedge clk);
      repeat (20) @(posedge reg_clk);
      reg_read(ADDR_STATUS, status);
      void'(optional_left());
      if (reset_time < request_time + real'(crossing_cycles - 4) * reg_period_ns && !status[STATUS_COMMAND_DROPPED])
        fail($sformatf("command_dropped clear after a core reset %0.1f ns into a %0d-cycle crossing",
                       reset_time - request_time, crossing_cycles));
      if (reset_time > ack_time && status[STATUS_COMMAND_DROPPED])
        fail("command_dropped set for a command acknowledged before the core reset");
      sticky_expected[STATUS_COMMAND_DROPPED] = status[STATUS_COMMAND_DROPPED];
    end
    status_idle_check("after the crossing resets");

    // long reset with a command into it
    core_reset_assert();
    repeat (10) @(posedge reg_clk);
    command(4'b0110);
    repeat (20) @(posedge reg_clk);
    status_check("core held in reset", 32'h0000_0101, 32'h0000_0101);
    core_reset_release();
    repeat (CLEAR_CYCLES + 100) @(posedge clk);
    status_clear(32'h0000_0100);

    // core reset in the march of a BIST run
    bist_start = 1'b1;
    repeat (random_range(200, 5000)) @(posedge clk);
    if (bist_done) fail("BIST finished before the core reset meant for its march");
    #(1.1);
    core_reset_assert();
    bist_start = 1'b0;
    #(160.0);
    core_reset_release();
    repeat (CLEAR_CYCLES + 100) @(posedge clk);
    if (bist_done) fail("bist_done high after a core reset cut BIST off");
    status_idle_check("after a core reset in mid-BIST");

    // memories cleared, defaults at work
    command(4'b0110);
    wait_outputs_done();
    driver_hold = 1'b0;
    void'(push_weights_exponent());
    void'(push_cube_exponents(exponents, ZONES));
    wait_outputs_done();
  endtask

  // Register-domain reset in mid-traffic and across command crossings
  task automatic test_reset_reg();
    stream_item cube;
    int requests_before;
    logic [31:0] read_data;
    int cycles;
    bit aborted;
    fork watchdog(3.0e6); join_none
    void'(push_weights_complete(0, WEIGHT_ROWS));
    configure(random_config());
    write_config(random_config());
    cube = push_cube(STYLE_DOPPLER);
    wait_item_beat(cube, 6000);

    // a write held through the reset is taken after it
    requests_before = reg_request_count;
    fork
      begin
        reg_transfer(1'b1, ADDR_GAIN_POWER, 32'h0000_A55A, read_data, cycles, aborted, HOST_HOLD);
        if (aborted) fail("held write lost to the register reset");
        cfg_shadow = register_write(cfg_shadow, ADDR_GAIN_POWER, 32'h0000_A55A);
      end
      begin
        wait (reg_request_count != requests_before);
        #(real'(random_range(1, 150)) / 10.0);
        reg_reset_assert();
        #(160.0);
        reg_reset_release();
      end
    join
    reg_read_check(ADDR_GAIN_POWER);
    reg_read_check(ADDR_BEAM_SHIFT);
    for (int z = 0; z < ZONES; z++) reg_read_check(ADDR_ZONE_WINDOW + 12'(4 * z));
    reg_read_check(ADDR_GAIN_CENTROID);
    reg_read_check(ADDR_GAIN_SPREAD);
    wait_outputs_done();

    // reset in each cycle of a command crossing
    driver_hold = 1'b1;
    for (int step = 0; step < 24; step++) begin
      realtime request_time;
      realtime reset_time;
      realtime ack_time;
      bit acknowledged;
      longint packets_before;
      int left;
      packets_before = cov_packets_received;
      crossing_reset(step, 1'b0, 1'b1, request_time, reset_time, ack_time, acknowledged);
      repeat (4) @(posedge reg_clk);
      while (packet_open) @(posedge clk);
      repeat (300) @(posedge clk);
      while (packet_open) @(posedge clk);
      left = optional_left();
      if (reset_time < request_time + 19.0 && cov_packets_received != packets_before)
        fail("readout ran although the register reset came before the port took the command");
      if (acknowledged && reset_time > ack_time && cov_packets_received == packets_before)
        fail("acknowledged readout lost to a later register reset");
      reg_read_check(ADDR_BEAM_SHIFT);
    end
    command(4'b0010);
    wait_outputs_done();
  endtask

  // Both resets together in mid-traffic, then both again in test mode
  task automatic test_reset_both();
    stream_item cube;
    fork watchdog(3.0e6); join_none

    // both resets across a command crossing
    driver_hold = 1'b1;
    for (int step = 0; step < 10; step++) begin
      realtime request_time;
      realtime reset_time;
      realtime ack_time;
      bit acknowledged;
      crossing_reset(2 * step, 1'b1, 1'b1, request_time, reset_time, ack_time, acknowledged);
      repeat (CLEAR_CYCLES + 100) @(posedge clk);
      void'(optional_left());
      reg_read_check(ADDR_BEAM_SHIFT);
    end
    driver_hold = 1'b0;

    void'(push_weights_complete(0, WEIGHT_ROWS));
    configure(random_config());
    write_config(random_config());
    cube = push_cube(STYLE_DOPPLER);
    wait_item_beat(cube, 7000);
    repeat (random_range(0, 7)) @(posedge clk);
    #(0.3 + real'(random_range(0, 74)) / 10.0);
    fork
      reg_read_check(ADDR_ID);
    join_none
    core_reset_assert();
    #(real'(random_range(0, 30)) / 10.0);
    reg_reset_assert();
    #(160.0);
    void'(push_weights_exponent());
    void'(push_cube_exponents(exponent_row(4), 0));
    if (random_range(0, 1) == 1) begin
      reg_reset_release();
      #(real'(random_range(0, 30)) / 10.0);
      core_reset_release();
    end else begin
      core_reset_release();
      #(real'(random_range(0, 30)) / 10.0);
      reg_reset_release();
    end
    reg_read_check(ADDR_BEAM_SHIFT);
    repeat (20) @(posedge reg_clk);
    status_check("after both resets", 32'hFFFF_7F40, 32'h0000_0040);
    reg_read_check(ADDR_GAIN_POWER);
    for (int z = 0; z < ZONES; z++) reg_read_check(ADDR_ZONE_WINDOW + 12'(4 * z));
    wait_outputs_done();
    driver_hold = 1'b1;
    command(4'b0110);
    wait_outputs_done();

    // Test mode: both resets act straight from their pins and bist_start is ignored. The releases
    // keep clear of the clock edges, because nothing retimes them in this mode.
    test_mode = 1'b1;
    bist_start = 1'b1;
    reg_read_check(ADDR_ID);
    status_idle_check("in test mode");
    @(posedge clk);
    #(2.0);
    core_reset_assert();
    reg_reset_assert();
    #(160.0);
    @(posedge reg_clk);
    #(3.0);
    reg_reset_release();
    reg_read_check(ADDR_BEAM_SHIFT);
    status_check("core reset in test mode", 32'h0000_0101, 32'h0000_0001);
    @(posedge clk);
    #(2.0);
    core_reset_release();
    repeat (CLEAR_CYCLES + 100) @(posedge clk);
    driver_hold = 1'b0;
    void'(push_weights_complete(0, 32));
    wait_stream_idle_within(2000, "weight packet after the resets in test mode");
    driver_hold = 1'b1;
    command(4'b0110);
    wait_outputs_done();
    status_idle_check("after the resets in test mode");
    if (bist_done) fail("bist_done high while test_mode holds BIST off");
    bist_start = 1'b0;
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
  endtask

  // Reset order, and resets that meet a register read, a status copy or a flag clear

  // Both resets asserted, then both released, the second of each pair delay ns after the first and
  // both within one reg_clk period
  task automatic both_resets(input bit register_first, input real offset, input real delay);
    @(posedge reg_clk);
    #(offset);
    if (register_first) reg_reset_assert();
    else core_reset_assert();
    #(delay);
    if (register_first) core_reset_assert();
    else reg_reset_assert();
    #(200.0);
    @(posedge reg_clk);
    #(offset);
    if (register_first) reg_reset_release();
    else core_reset_release();
    #(delay);
    if (register_first) core_reset_release();
    else reg_reset_release();
  endtask

  // Core reset long enough for the register port to see it, with a command written into it
  task automatic dropped_command();
    core_reset_assert();
    repeat (10) @(posedge reg_clk);
    command(4'b0010);
    repeat (20) @(posedge reg_clk);
    status_check("command written into a core reset", 32'h0000_0101, 32'h0000_0101);
    core_reset_release();
    repeat (CLEAR_CYCLES + 100) @(posedge clk);
  endtask

  task automatic stray_flag();
    void'(push_stray(1));
    wait_stream_idle();
  endtask

  // Configuration in the shadow that differs from the defaults
  task automatic shadow_changed();
    config_t cfg;
    cfg = random_config();
    cfg.beam_shift = 4'd11;
    write_config(cfg);
  endtask

  task automatic shadow_defaults_check();
    reg_read_check(ADDR_BEAM_SHIFT);
    for (int z = 0; z < ZONES; z++) reg_read_check(ADDR_ZONE_WINDOW + 12'(4 * z));
    reg_read_check(ADDR_GAIN_POWER);
    reg_read_check(ADDR_GAIN_CENTROID);
    reg_read_check(ADDR_GAIN_SPREAD);
  endtask

  // Register access whose request meets a register reset delay ns after it is driven
  task automatic access_into_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int host_mode, input real delay, output logic [31:0] read_data,
                                   output bit aborted);
    int cycles;
    int requests_before;
    requests_before = reg_request_count;
    fork
      reg_transfer(write, address, data, read_data, cycles, aborted, host_mode);
      begin
        wait (reg_request_count != requests_before);
        #(delay);
        reg_reset_assert();
        #(160.0);
        reg_reset_release();
      end
    join
  endtask

  task automatic test_reset_order();
    logic [31:0] read_data;
    logic [31:0] status;
    bit aborted;
    int cycles;
    int requests_before;
    fork watchdog(3.0e6); join_none

    // power-up: reset values throughout
    reg_read_check(ADDR_ID);
    shadow_defaults_check();
    status_idle_check("after power-up");

    // a frame, core flags and command_dropped for the resets to keep or clear
    dropped_command();
    void'(push_weights_complete(0, WEIGHT_ROWS));
    void'(push_cube(STYLE_DOPPLER));
    wait_outputs_done();
    stray_flag();
    shadow_changed();
    status_idle_check("before the resets");

    // Register reset alone, at several phases of the status copy loop, into a configuration read
    // that is held through it, before and after the port registers the request (reg_ack would come
    // 38 ns after the request). The read is taken after the reset and sees the defaults, and the
    // status keeps the core's frame count and flags but loses command_dropped.
    for (int step = 0; step < 12; step++) begin
      real delay;
      delay = 3.0 + 10.0 * real'(step % 4);
      repeat (step / 4) @(posedge reg_clk);
      access_into_reset(1'b0, ADDR_BEAM_SHIFT, 32'd0, HOST_HOLD, delay, read_data, aborted);
      if (aborted) fail("configuration read held through a register reset was dropped");
      else if (read_data !== 32'd13)
        fail($sformatf("configuration read held through a register reset returned %h, not the default", read_data));
      access_into_reset(1'b0, ADDR_STATUS, 32'd0, HOST_HOLD, delay, status, aborted);
      if (status[STATUS_COMMAND_DROPPED]) fail("command_dropped in a status read held through a register reset");
      status_idle_check($sformatf("after register reset %0d", step));
      shadow_defaults_check();
      shadow_changed();
    end

    // A read that the host gives up at the reset, which the port must not acknowledge
    access_into_reset(1'b0, ADDR_STATUS, 32'd0, HOST_RESET, 5.0, status, aborted);
    if (!aborted) fail("read abandoned at a register reset was acknowledged");
    status_idle_check("after a read abandoned at a register reset");

    // Core reset alone, across the phases of the status copy loop, with a read crossing each
    // assertion. Frame count, core flags and weights return to reset values; command_dropped stays.
    for (int step = 0; step < 12; step++) begin
      stray_flag();
      @(posedge reg_clk);
      #(2.0 + 9.1 * real'(step));
      fork
        reg_read_check(ADDR_BEAM_SHIFT);
      join_none
      core_reset_assert();
      repeat (20) @(posedge reg_clk);
      status_check("in a core reset", 32'h0000_7F01, 32'h0000_0001 | {sticky_expected[8], 8'd0});
      core_reset_release();
      repeat (CLEAR_CYCLES + 100) @(posedge clk);
      status_idle_check($sformatf("after core reset %0d", step));
    end

    // Both resets within one reg_clk period, in both orders, once across a reg_clk edge and once
    // nearly a period apart
    for (int order = 0; order < 4; order++) begin
      bit register_first;
      register_first = order % 2 == 0;
      if (order > 0) dropped_command();
      stray_flag();
      shadow_changed();
      status_idle_check($sformatf("before both resets %0d", order));
      if (order < 2) both_resets(register_first, 19.0, 2.0);
      else both_resets(register_first, 1.5, 17.0);
      repeat (CLEAR_CYCLES + 100) @(posedge clk);
      status_idle_check($sformatf("after both resets, %s first, %0d ns apart", register_first ? "reg_rst_n" : "rst_n",
                                  order < 2 ? 2 : 17));
      shadow_defaults_check();
    end

    // A flag clear cut off by a register reset before the port registers it, and 5 ns after, before
    // the crossing can start. The core never sees it, so stray_beat stays.
    for (int step = 0; step < 2; step++) begin
      stray_flag();
      status_idle_check($sformatf("before the flag clear %0d", step));
      access_into_reset(1'b1, ADDR_STATUS, 32'h0000_1000, HOST_RESET, step == 0 ? 5.0 : 24.0, read_data, aborted);
      if (!aborted) fail("flag clear acknowledged across a register reset");
      status_idle_check($sformatf("after flag clear %0d cut off by a register reset", step));
    end

    // A clear-flags command whose crossing meets a core reset is dropped and flagged, and the
    // core reset clears the core flags itself
    stray_flag();
    status_idle_check("before the clear-flags command");
    requests_before = reg_request_count;
    fork
      begin
        reg_transfer(1'b1, ADDR_COMMAND, 32'h0000_0008, read_data, cycles, aborted, HOST_RESET);
        if (aborted) fail("clear-flags command not acknowledged across a core reset");
      end
      begin
        wait (reg_request_count != requests_before);
        #(24.0);
        core_reset_assert();
        #(200.0);
        core_reset_release();
      end
    join
    sticky_expected[STATUS_COMMAND_DROPPED] = 1'b1;
    repeat (CLEAR_CYCLES + 100) @(posedge clk);
    status_idle_check("after a clear-flags command cut off by a core reset");
  endtask

  // Readouts queued during cubes, merged, and taken when idle
  task automatic test_readout();
    stream_item first;
    stream_item second;
    fork watchdog(3.0e6); join_none
    gap_percent = 20;
    void'(push_weights_complete(0, WEIGHT_ROWS));
    configure(random_config());
    first = push_cube(STYLE_DOPPLER);
    second = push_cube_shaped(STYLE_UNIFORM, 9001, 9000);
    wait_item_beat(first, 4000);
    command(4'b0110);
    wait_item_beat(first, 6000);
    command(4'b0010);
    repeat (20) @(posedge reg_clk);
    status_check("readout queued", 32'h0000_0008, 32'h0000_0008);
    wait_item_beat(second, 5000);
    command(4'b0100);
    wait_outputs_done();
    driver_hold = 1'b1;
    sink_mode = SINK_RANDOM;
    command(4'b0010);
    wait_outputs_done();
    command(4'b0100);
    wait_outputs_done();
    command(4'b0110);
    wait_outputs_done();
  endtask

  // BIST requested mid-cube, then the cleared memories, then BIST in mid-packet
  task automatic test_bist();
    stream_item first;
    stream_item load;
    longint done_cycle;
    int done_high;
    fork watchdog(3.0e6); join_none
    gap_percent = 20;
    repeat (10) @(posedge clk);
    if (bist_done) fail("bist_done high before any BIST");
    void'(push_weights_complete(0, WEIGHT_ROWS));
    configure(random_config());
    first = push_cube(STYLE_DOPPLER);
    load = push_weights_complete(0, 256);
    wait_item_beat(first, 5000);
    #(1.3);
    bist_start = 1'b1;
    repeat (30) @(posedge reg_clk);
    status_check("BIST waiting", 32'h0000_0020, 32'h0000_0020);
    while (!bist_done) @(posedge clk);
    done_cycle = cycle;
    model.clear_memories();
    weights_invalid_expected = 1'b1;
    if (bist_fail) fail("BIST reported a fault");
    if (first.last_cycle == 0) fail("BIST finished before the cube in progress");
    if (load.first_cycle != 0 && load.first_cycle < done_cycle - 2)
      fail($sformatf("weight beat accepted %0d cycles before bist_done", done_cycle - load.first_cycle));
    repeat (17) @(posedge reg_clk);
    status_check("weights cleared by BIST", 32'h0000_0060, 32'h0000_0040);
    repeat (10) @(posedge clk);
    if (!bist_done) fail("bist_done fell while bist_start is high");
    bist_start = 1'b0;
    repeat (8) @(posedge clk);
    if (bist_done) fail("bist_done still high after bist_start fell");
    wait_stream_idle();
    driver_hold = 1'b1;
    command(4'b0110);
    wait_outputs_done();
    driver_hold = 1'b0;
    void'(push_cube(STYLE_DOPPLER));
    wait_outputs_done();

    // BIST requested in mid-packet, with pauses in the stream and sink stalls
    gap_percent = 80;
    sink_mode = SINK_RANDOM;
    load = push_weights_complete(0, 256);
    wait_item_beat(load, 40);
    bist_start = 1'b1;
    while (!bist_done) @(posedge clk);
    done_cycle = cycle;
    model.clear_memories();
    weights_invalid_expected = 1'b1;
    if (bist_fail) fail("BIST reported a fault");
    if (load.last_cycle == 0 || load.last_cycle > done_cycle) fail("BIST finished before the weight packet in progress");
    bist_start = 1'b0;
    repeat (8) @(posedge clk);

    // A request that falls while a cube holds the boundary still runs once, and bist_done then
    // pulses for one cycle. The window after the pulse covers a whole second run.
    gap_percent = 0;
    sink_mode = SINK_READY;
    first = push_cube_shaped(STYLE_DOPPLER, 4001, 4000);
    wait_item_beat(first, 1000);
    #(1.3);
    bist_start = 1'b1;
    repeat (6) @(posedge clk);
    bist_start = 1'b0;
    repeat (30) @(posedge reg_clk);
    status_check("BIST waiting after a brief request", 32'h0000_0020, 32'h0000_0020);
    while (!bist_done) @(posedge clk);
    model.clear_memories();
    weights_invalid_expected = 1'b1;
    if (first.last_cycle == 0) fail("BIST of a brief request finished before the cube in progress");
    done_high = 0;
    for (int k = 0; k < 12000; k++) begin
      @(posedge clk);
      if (bist_done) done_high++;
    end
    if (done_high > 0) fail($sformatf("bist_done high in %0d more cycles after a brief request", done_high));
    status_check("after a brief BIST request", 32'h0000_0060, 32'h0000_0040);
    driver_hold = 1'b1;
    command(4'b0110);
    wait_outputs_done();
    driver_hold = 1'b0;
  endtask

  // Cube shaped by its beat count and tlast position
  function automatic stream_item push_cube_shaped(int style, int beats, int tlast_beat);
    stream_item item;
    item = push_cube(style);
    item.beats = beats;
    item.tlast_beat = tlast_beat;
    return item;
  endfunction

  // Malformed stream input and the frames after it
  task automatic test_malformed();
    fork watchdog(3.0e6); join_none
    gap_percent = 20;
    void'(push_stray(3));
    void'(push_weights_complete(0, WEIGHT_ROWS));
    configure(random_config());
    void'(push_cube_shaped(STYLE_DOPPLER, 4201, 4200));
    wait_outputs_done();
    driver_hold = 1'b1;
    command(4'b0010);
    wait_outputs_done();
    status_idle_check("after the truncated cube");
    driver_hold = 1'b0;
    void'(push_weights(10, 6, 8, 7));
    void'(push_weights(20, 0, 3, 2));
    void'(push_weights(30, 4, 9, -1));
    // A cube cut short with the next cube right behind it must end its frame before that cube starts
    void'(push_cube_shaped(STYLE_DOPPLER, 1001, 1000));
    void'(push_cube_shaped(STYLE_DOPPLER, CUBE_BEATS, -1));
    void'(push_stray(2));
    void'(push_cube(STYLE_DOPPLER));
    wait_outputs_done();
    status_idle_check("after malformed packets");
    status_clear(32'h0000_0600);
    status_idle_check("after W1C");
    command(4'b1000);
    status_idle_check("after clear flags");
  endtask

  // Saturation, empty and single-bin windows, zero weights, tracker overshoot
  task automatic test_corners();
    config_t cfg;
    fork watchdog(3.0e6); join_none
    cfg = random_config();
    cfg.beam_shift = 4'd4;
    cfg.window_start[0] = 6'd9;
    cfg.window_end[0] = 6'd3;
    cfg.window_start[1] = 6'd10;
    cfg.window_end[1] = 6'd10;
    cfg.window_start[2] = 6'd0;
    cfg.window_end[2] = 6'd31;
    cfg.window_start[3] = 6'd60;
    cfg.window_end[3] = 6'd63;
    cfg.window_start[4] = 6'd16;
    cfg.window_end[4] = 6'd23;
    cfg.window_start[6] = 6'd32;
    cfg.window_end[6] = 6'd63;
    for (int f = 0; f < FEATURES; f++) begin
      cfg.alpha[f] = 8'd255;
      cfg.beta[f] = 8'd255;
    end
    weight_amplitude[4] = 0;
    weight_amplitude[5] = 1;
    configure(cfg);
    void'(push_weights_complete(0, WEIGHT_ROWS));
    void'(push_cube(STYLE_LOWER));
    void'(push_cube(STYLE_UPPER));
    wait_stream_idle();

    // with alpha 0 the third frame keeps the prediction, which overshoots both clamps
    driver_hold = 1'b1;
    for (int f = 0; f < FEATURES; f++) cfg.alpha[f] = 8'd0;
    configure(cfg);
    driver_hold = 1'b0;
    void'(push_cube(STYLE_EXTREME));
    wait_outputs_done();
    driver_hold = 1'b1;
    command(4'b0110);
    wait_outputs_done();

    // ties and exact remainders in the divider and square root
    cfg = default_config();
    for (int f = 0; f < FEATURES; f++) begin
      cfg.alpha[f] = 8'(random_range(0, 255));
      cfg.beta[f] = 8'(random_range(0, 255));
    end
    configure(cfg);
    driver_hold = 1'b0;
    void'(push_weights_exponent());
    void'(push_cube_divider());
    wait_outputs_done();
  endtask

  // The 13 rows of block exponents that the other runs leave out, one row a frame, in a random
  // order. In the first four frames a history readout is queued in the cube, and a covariance and
  // a history readout while the first one runs, so that the records of the frame wait behind them.
  // Frames 1 and 3 run with the sink that drops ready once before the last word of each packet.
  // Such a stall holds the whole block for a cycle, so the frame's packets must come in the order
  // and at the distances of frames 0 and 2, whichever order that is.
  task automatic test_sweep();
    exponent_list_t order;
    int rows [$];
    string reference;
    bit reference_seen;
    fork watchdog(1.5e7); join_none
    order = shuffled_exponents();
    foreach (order[k]) if (!((order[k] - 1) inside {0, 4, 8})) rows.push_back(order[k] - 1);
    reference_seen = 1'b0;
    void'(push_weights_exponent());
    foreach (rows[frame]) begin
      stream_item cube;
      int logged;
      string packets;
      bit stalled;
      stalled = frame == 1 || frame == 3;
      sink_mode = stalled ? SINK_LAST : SINK_READY;
      logged = packet_kind_log.size();
      cube = push_cube_exponents(exponent_row(rows[frame]), 0);
      if (frame >= 4) continue;
      wait_item_beat(cube, 8000);
      command(4'b0100);
      while (!(packet_open && packet_kind == TYPE_HISTORY && packet_index > 100)) @(posedge clk);
      command(4'b0110);
      wait_outputs_done();

      // packet types, and the cycles from each packet's last word to the next packet's first
      packets = $sformatf("%0d", packet_kind_log[logged]);
      for (int k = logged + 1; k < packet_kind_log.size(); k++)
        packets = {packets, $sformatf(" +%0d %0d", packet_gap_log[k], packet_kind_log[k])};
      $display("frame %0d, sink drops %0d: packets %s", frame, stalled, packets);
      if (!stalled && !reference_seen) begin
        reference = packets;
        reference_seen = 1'b1;
      end else if (!stalled && packets != reference) begin
        bench_fault($sformatf("frame %0d packets %s differ from %s in another frame without stalls", frame, packets,
                              reference));
      end else if (stalled && packets != reference) begin
        fail($sformatf("frame %0d under stalls: packets %s, without stalls %s", frame, packets, reference));
      end
    end
  endtask

  // A long sink stall in mid-cube, then an idle block between two frames, each of a length that a plusarg
  // can set. The figures give the span of each, for power windows.
  task automatic test_pauses();
    stream_item first;
    int stall_cycles;
    int idle_cycles;
    int held_beat;
    longint held_frames;
    int busy_cycles;
    fork watchdog(3.0e6); join_none
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) stall_cycles = 20000;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 20000;
    void'(push_weights_complete(0, WEIGHT_ROWS));
    first = push_cube(STYLE_DOPPLER);
    wait_item_beat(first, 4000);

    // ready held low; the block must hold its input and output throughout
    sink_mode = SINK_HOLD;
    @(posedge clk);
    $display("FIGURE stall_start_ns %0.0f", $realtime);
    repeat (8) @(posedge clk);
    held_beat = beat_index;
    held_frames = frames_completed;
    repeat (stall_cycles - 8) @(posedge clk);
    if (beat_index != held_beat) fail($sformatf("%0d beats taken during a long sink stall", beat_index - held_beat));
    if (frames_completed != held_frames) fail("frame completed during a long sink stall");
    $display("FIGURE stall_end_ns %0.0f", $realtime);
    sink_mode = SINK_READY;
    wait_outputs_done();

    // nothing in or out between the frames
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    busy_cycles = 0;
    repeat (idle_cycles) begin
      @(posedge clk);
      if (m_axis_tvalid) busy_cycles++;
    end
    if (busy_cycles > 0) fail($sformatf("m_axis_tvalid high in %0d cycles of an idle block", busy_cycles));
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    void'(push_cube(STYLE_DOPPLER));
    wait_outputs_done();
  endtask

`include "mdfe_reset_reads.svh"

endmodule
