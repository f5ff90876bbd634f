// Bit-exact reference model of the feature extractor, written from the specification
package mdfe_model_pkg;

  localparam int LANES = 16;
  localparam int ZONES = 8;
  localparam int RANGES = 64;
  localparam int DOPPLERS = 128;
  localparam int CELLS = RANGES * DOPPLERS;
  localparam int CUBE_BEATS = 2 * CELLS;
  localparam int WEIGHT_ROWS = 512;
  localparam int FEATURES = 3;
  localparam int COV_ROWS = 4;
  localparam int COV_ENTRIES = 144;
  localparam int HISTORY_SLOTS = 4;
  localparam int RECORD_WORDS = 2 * ZONES;
  localparam int COV_WORDS = COV_ROWS * COV_ENTRIES;
  localparam int HISTORY_WORDS = HISTORY_SLOTS * ZONES * 33;

  // feature index
  localparam int FEATURE_POWER = 0;
  localparam int FEATURE_CENTROID = 1;
  localparam int FEATURE_SPREAD = 2;

  // packet types
  localparam logic [1:0] TYPE_RECORD = 2'd0;
  localparam logic [1:0] TYPE_COVARIANCE = 2'd1;
  localparam logic [1:0] TYPE_HISTORY = 2'd2;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_INFO = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BEAM_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_ZONE_WINDOW = 12'h020;
  localparam logic [11:0] ADDR_GAIN_POWER = 12'h040;
  localparam logic [11:0] ADDR_GAIN_CENTROID = 12'h044;
  localparam logic [11:0] ADDR_GAIN_SPREAD = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h4D44_4645;
  localparam logic [31:0] INFO_VALUE = {16'd0, 8'd1, 3'd0, 5'(LANES)};

  // COMMAND bits
  localparam int COMMAND_APPLY = 0;
  localparam int COMMAND_COV_READOUT = 1;
  localparam int COMMAND_HIST_READOUT = 2;
  localparam int COMMAND_CLEAR_FLAGS = 3;

  // STATUS bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_COMMAND_BUSY = 1;
  localparam int STATUS_APPLY_PENDING = 2;
  localparam int STATUS_READOUT_PENDING = 3;
  localparam int STATUS_FRAME_ACTIVE = 4;
  localparam int STATUS_BIST_ACTIVE = 5;
  localparam int STATUS_WEIGHTS_INVALID = 6;
  localparam int STATUS_COMMAND_DROPPED = 8;
  localparam int STATUS_CUBE_TRUNCATED = 9;
  localparam int STATUS_FRAMING_ERROR = 10;
  localparam int STATUS_WEIGHT_ERROR = 11;
  localparam int STATUS_STRAY_BEAT = 12;
  localparam int STATUS_PROFILE_SATURATED = 13;
  localparam int STATUS_COVARIANCE_SATURATED = 14;

  typedef struct packed {
    logic [3:0] beam_shift;
    logic [ZONES-1:0][5:0] window_start;
    logic [ZONES-1:0][5:0] window_end;
    logic [FEATURES-1:0][7:0] alpha;
    logic [FEATURES-1:0][7:0] beta;
  } config_t;

  // Configuration registers

  function automatic config_t default_config();
    config_t cfg;
    cfg.beam_shift = 4'd13;
    for (int z = 0; z < ZONES; z++) begin
      cfg.window_start[z] = 6'(8 * z);
      cfg.window_end[z] = 6'(8 * z + 7);
    end
    for (int f = 0; f < FEATURES; f++) begin
      cfg.alpha[f] = 8'd64;
      cfg.beta[f] = 8'd8;
    end
    return cfg;
  endfunction

  function automatic bit is_config_address(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDR_BEAM_SHIFT
        || (word >= ADDR_ZONE_WINDOW && word < ADDR_ZONE_WINDOW + 12'd32)
        || word == ADDR_GAIN_POWER || word == ADDR_GAIN_CENTROID || word == ADDR_GAIN_SPREAD;
  endfunction

  // Read value of every register but STATUS, which is live
  function automatic logic [31:0] register_read(config_t cfg, logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_ID) return ID_VALUE;
    if (word == ADDR_INFO) return INFO_VALUE;
    if (word == ADDR_BEAM_SHIFT) return {28'd0, cfg.beam_shift};
    if (word >= ADDR_ZONE_WINDOW && word < ADDR_ZONE_WINDOW + 12'd32) begin
      int z;
      z = int'(word - ADDR_ZONE_WINDOW) / 4;
      return {18'd0, cfg.window_end[z], 2'd0, cfg.window_start[z]};
    end
    if (word == ADDR_GAIN_POWER) return {16'd0, cfg.beta[FEATURE_POWER], cfg.alpha[FEATURE_POWER]};
    if (word == ADDR_GAIN_CENTROID) return {16'd0, cfg.beta[FEATURE_CENTROID], cfg.alpha[FEATURE_CENTROID]};
    if (word == ADDR_GAIN_SPREAD) return {16'd0, cfg.beta[FEATURE_SPREAD], cfg.alpha[FEATURE_SPREAD]};
    return 32'd0;
  endfunction

  function automatic config_t register_write(config_t cfg, logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_BEAM_SHIFT) cfg.beam_shift = data[3:0];
    if (word >= ADDR_ZONE_WINDOW && word < ADDR_ZONE_WINDOW + 12'd32) begin
      int z;
      z = int'(word - ADDR_ZONE_WINDOW) / 4;
      cfg.window_start[z] = data[5:0];
      cfg.window_end[z] = data[13:8];
    end
    if (word == ADDR_GAIN_POWER) {cfg.beta[FEATURE_POWER], cfg.alpha[FEATURE_POWER]} = data[15:0];
    if (word == ADDR_GAIN_CENTROID) {cfg.beta[FEATURE_CENTROID], cfg.alpha[FEATURE_CENTROID]} = data[15:0];
    if (word == ADDR_GAIN_SPREAD) {cfg.beta[FEATURE_SPREAD], cfg.alpha[FEATURE_SPREAD]} = data[15:0];
    return cfg;
  endfunction

  // Arithmetic

  // value / 2^shift, nearest, ties to even
  function automatic longint rhe(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat_signed(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sat_unsigned(longint value, int bits);
    longint high;
    high = (longint'(1) <<< bits) - 1;
    if (value > high) return high;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >>> 1;
      length++;
    end
    return length;
  endfunction

  // Exact quotient rounded to nearest, ties to even, symmetric in sign
  function automatic longint divide_half_even(longint numerator, longint denominator);
    longint magnitude;
    longint quotient;
    longint remainder;
    magnitude = numerator < 0 ? -numerator : numerator;
    quotient = magnitude / denominator;
    remainder = magnitude - quotient * denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) quotient = quotient + 1;
    return numerator < 0 ? -quotient : quotient;
  endfunction

  function automatic longint sqrt_floor(longint value);
    longint root;
    longint bit_value;
    root = 0;
    bit_value = longint'(1) <<< 62;
    while (bit_value > value) bit_value = bit_value >>> 2;
    while (bit_value != 0) begin
      if (value >= root + bit_value) begin
        value = value - (root + bit_value);
        root = (root >>> 1) + bit_value;
      end else begin
        root = root >>> 1;
      end
      bit_value = bit_value >>> 2;
    end
    return root;
  endfunction

  function automatic longint sqrt_rounded(longint value);
    longint root;
    root = sqrt_floor(value);
    return root + ((value - root * root > root) ? 1 : 0);
  endfunction

  // floor(65536 (M2 M0 - M1^2) / M0^2); the numerator needs 75 bits
  function automatic longint variance_q16(longint m0, longint m1, longint m2);
    logic [127:0] numerator;
    logic [127:0] denominator;
    logic [127:0] quotient;
    if (m0 == 0) return 0;
    numerator = 128'(m2 * m0 - m1 * m1) << 16;
    denominator = 128'(m0 * m0);
    quotient = numerator / denominator;
    return longint'(quotient[62:0]);
  endfunction

  // Signed Doppler bin of bin d
  function automatic longint doppler_value(int d);
    return d < DOPPLERS / 2 ? longint'(d) : longint'(d - DOPPLERS);
  endfunction

  // Record timing. ISSUE_CYCLES are clock cycles from the cube's last beat to the cycle that may issue its
  // last cell; every other count is of cycles in which the block advances.
  localparam int ISSUE_CYCLES = 3;
  localparam int PROFILE_CYCLES = 19;
  localparam int MOMENT_CYCLES = 136;
  localparam int ZONE_PAIR_CYCLES = 128;
  localparam int UPPER_ZONE_CYCLES = 4;
  localparam int FEATURE_CYCLES = 143;
  localparam int FILTER_CYCLES = 135;
  localparam int FIRST_FILTER_CYCLES = 18;
  localparam int PACKET_START_CYCLES = 2;

  // Tracker work of one zone, from its start to its first record word
  function automatic int zone_work_cycles(int exponent, bit empty_moments, bit started);
    int power_cycles;
    power_cycles = exponent > 7 ? exponent - 7 : 7 - exponent;
    return 2 + power_cycles + (empty_moments ? 0 : FEATURE_CYCLES) + (started ? FILTER_CYCLES : FIRST_FILTER_CYCLES);
  endfunction

  // Results of one frame under one configuration
  class mdfe_frame_result;
    config_t cfg;
    longint profile [ZONES][DOPPLERS];
    logic [15:0] mantissa [ZONES][DOPPLERS];
    int exponent [ZONES];
    bit saturated [ZONES];
    bit empty [ZONES];
    longint m0 [ZONES];
    longint m1 [ZONES];
    longint m2 [ZONES];
    longint raw [ZONES][FEATURES];

    // Block exponent, mantissas, moments and raw features of every zone
    function void finish();
      for (int z = 0; z < ZONES; z++) begin
        longint peak;
        longint variance;
        if (empty[z]) begin
          for (int d = 0; d < DOPPLERS; d++) profile[z][d] = 0;
        end
        peak = 0;
        for (int d = 0; d < DOPPLERS; d++) if (profile[z][d] > peak) peak = profile[z][d];
        exponent[z] = bit_length(peak) > 16 ? bit_length(peak) - 16 : 0;
        m0[z] = 0;
        m1[z] = 0;
        m2[z] = 0;
        for (int d = 0; d < DOPPLERS; d++) begin
          longint value;
          longint bin;
          value = rhe(profile[z][d], exponent[z]);
          if (value > 65535) value = 65535;
          mantissa[z][d] = 16'(value);
          bin = doppler_value(d);
          m0[z] += value;
          m1[z] += bin * value;
          m2[z] += bin * bin * value;
        end
        raw[z][FEATURE_POWER] = sat_unsigned(rhe(m0[z] <<< exponent[z], 7), 32);
        raw[z][FEATURE_CENTROID] = m0[z] == 0 ? 0 : sat_signed(divide_half_even(256 * m1[z], m0[z]), 16);
        variance = variance_q16(m0[z], m1[z], m2[z]);
        raw[z][FEATURE_SPREAD] = sqrt_rounded(variance);
      end
    endfunction

    // Cycle of each zone's first record word into the output FIFO, counted from the issue of the cube's
    // last cell; the second word follows in the next cycle
    function void record_cycles(bit started, output int first_word [ZONES]);
      int zone_start;
      int moment;
      for (int z = 0; z < ZONES; z++) begin
        moment = PROFILE_CYCLES + MOMENT_CYCLES + ZONE_PAIR_CYCLES * (z % 4) + UPPER_ZONE_CYCLES * (z / 4);
        zone_start = moment + 1;
        if (z > 0 && first_word[z - 1] + 2 > zone_start) zone_start = first_word[z - 1] + 2;
        first_word[z] = zone_start + zone_work_cycles(exponent[z], m0[z] == 0, started);
      end
    endfunction
  endclass

  class mdfe_model;
    // cube being sent, and the weight memory
    shortint cell_real [CELLS][LANES];
    shortint cell_imag [CELLS][LANES];
    int weight_real [WEIGHT_ROWS][LANES];
    int weight_imag [WEIGHT_ROWS][LANES];

    // covariance accumulators and memory
    longint cov_acc_real [COV_ENTRIES];
    longint cov_acc_imag [COV_ENTRIES];
    longint cov_real [COV_ROWS][COV_ENTRIES];
    longint cov_imag [COV_ROWS][COV_ENTRIES];
    bit cov_saturated;

    // history slots
    logic [15:0] history_mantissa [HISTORY_SLOTS][ZONES][DOPPLERS];
    logic [4:0] history_exponent [HISTORY_SLOTS][ZONES];
    logic [15:0] history_frame [HISTORY_SLOTS];

    // tracker
    longint track_x [ZONES][FEATURES];
    longint track_v [ZONES][FEATURES];
    bit track_started;
    int frame_count;

    logic [63:0] record_word [RECORD_WORDS];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      frame_count = 0;
      track_started = 0;
      for (int z = 0; z < ZONES; z++) begin
        for (int f = 0; f < FEATURES; f++) begin
          track_x[z][f] = 0;
          track_v[z][f] = 0;
        end
      end
      clear_memories();
    endfunction

    // Zeros in every weight, covariance and history word
    function void clear_memories();
      for (int a = 0; a < WEIGHT_ROWS; a++) begin
        for (int i = 0; i < LANES; i++) begin
          weight_real[a][i] = 0;
          weight_imag[a][i] = 0;
        end
      end
      for (int q = 0; q < COV_ROWS; q++) begin
        for (int e = 0; e < COV_ENTRIES; e++) begin
          cov_real[q][e] = 0;
          cov_imag[q][e] = 0;
        end
      end
      for (int s = 0; s < HISTORY_SLOTS; s++) begin
        history_frame[s] = 0;
        for (int z = 0; z < ZONES; z++) begin
          history_exponent[s][z] = 0;
          for (int d = 0; d < DOPPLERS; d++) history_mantissa[s][z][d] = 0;
        end
      end
    endfunction

    function void write_weight_row(int address, logic [383:0] row);
      for (int i = 0; i < LANES; i++) begin
        weight_real[address % WEIGHT_ROWS][i] = int'($signed(row[24 * i +: 12]));
        weight_imag[address % WEIGHT_ROWS][i] = int'($signed(row[24 * i + 12 +: 12]));
      end
    endfunction

    function void set_channel(int cell_index, int channel, int value_real, int value_imag);
      cell_real[cell_index][channel] = shortint'(value_real);
      cell_imag[cell_index][channel] = shortint'(value_imag);
    endfunction

    // Beat 2n + half of cell n
    function logic [191:0] cell_beat(int cell_index, int half);
      logic [191:0] beat;
      for (int c = 0; c < 8; c++) begin
        beat[24 * c +: 12] = 12'(cell_real[cell_index][8 * half + c]);
        beat[24 * c + 12 +: 12] = 12'(cell_imag[cell_index][8 * half + c]);
      end
      return beat;
    endfunction

    // Covariance over the first cell_count cells of the cube, rows written at their end
    function void run_covariance(int cell_count);
      cov_saturated = 0;
      for (int n = 0; n < cell_count; n++) begin
        int r;
        int d;
        int q;
        bit first;
        r = n / DOPPLERS;
        d = n % DOPPLERS;
        if (d % 8 != 0) continue;
        q = r / 16;
        first = (r % 16 == 0) && (d == 0);
        for (int k = 0; k < 9; k++) begin
          for (int i = 0; i < LANES; i++) begin
            int j;
            int e;
            longint product_real;
            longint product_imag;
            longint sum_real;
            longint sum_imag;
            j = (i + k) % LANES;
            e = 16 * k + i;
            product_real = longint'(cell_real[n][i]) * cell_real[n][j] + longint'(cell_imag[n][i]) * cell_imag[n][j];
            product_imag = longint'(cell_imag[n][i]) * cell_real[n][j] - longint'(cell_real[n][i]) * cell_imag[n][j];
            if (first) begin
              cov_acc_real[e] = rhe(product_real, 8);
              cov_acc_imag[e] = rhe(product_imag, 8);
            end else begin
              sum_real = cov_acc_real[e] + rhe(product_real, 8);
              sum_imag = cov_acc_imag[e] + rhe(product_imag, 8);
              cov_acc_real[e] = sat_signed(sum_real, 24);
              cov_acc_imag[e] = sat_signed(sum_imag, 24);
              if (cov_acc_real[e] != sum_real || cov_acc_imag[e] != sum_imag) cov_saturated = 1;
            end
          end
        end
        if (r % 16 == 15 && d == 120) begin
          for (int e = 0; e < COV_ENTRIES; e++) begin
            cov_real[q][e] = cov_acc_real[e];
            cov_imag[q][e] = cov_acc_imag[e];
          end
        end
      end
    endfunction

    // Beams, powers and profiles of a complete cube under one configuration
    function mdfe_frame_result run_profile(config_t cfg);
      mdfe_frame_result result;
      result = new();
      result.cfg = cfg;
      for (int z = 0; z < ZONES; z++) begin
        int start;
        int stop;
        start = int'(cfg.window_start[z]);
        stop = int'(cfg.window_end[z]);
        result.empty[z] = start > stop;
        result.saturated[z] = 0;
        if (result.empty[z]) continue;
        for (int r = start; r <= stop; r++) begin
          int address;
          address = 8 * r + z;
          for (int d = 0; d < DOPPLERS; d++) begin
            int n;
            longint beam_real;
            longint beam_imag;
            longint power;
            longint sum;
            n = DOPPLERS * r + d;
            beam_real = 0;
            beam_imag = 0;
            for (int c = 0; c < LANES; c++) begin
              beam_real += longint'(weight_real[address][c] * cell_real[n][c] - weight_imag[address][c] * cell_imag[n][c]);
              beam_imag += longint'(weight_real[address][c] * cell_imag[n][c] + weight_imag[address][c] * cell_real[n][c]);
            end
            beam_real = sat_signed(rhe(beam_real, int'(cfg.beam_shift)), 16);
            beam_imag = sat_signed(rhe(beam_imag, int'(cfg.beam_shift)), 16);
            power = beam_real * beam_real + beam_imag * beam_imag;
            if (r == start) begin
              result.profile[z][d] = power;
            end else begin
              sum = result.profile[z][d] + power;
              result.profile[z][d] = sat_unsigned(sum, 32);
              if (sum != result.profile[z][d]) result.saturated[z] = 1;
            end
          end
        end
      end
      result.finish();
      return result;
    endfunction

    // Alpha-beta step of one feature; state passed in and out
    function longint track_step(int feature, longint raw, int alpha, int beta, bit started,
                                inout longint x, inout longint v);
      int width;
      longint target;
      longint predicted;
      longint residual;
      longint smoothed;
      width = feature == FEATURE_POWER ? 42 : 26;
      target = raw * 256;
      if (!started) begin
        x = target;
        v = 0;
      end else begin
        predicted = x + v;
        residual = target - predicted;
        x = sat_signed(predicted + rhe(alpha * residual, 8), width);
        v = sat_signed(v + rhe(beta * residual, 8), width);
      end
      smoothed = rhe(x, 8);
      if (feature == FEATURE_POWER) return sat_unsigned(smoothed, 32);
      if (feature == FEATURE_CENTROID) return sat_signed(smoothed, 16);
      return sat_unsigned(smoothed, 16);
    endfunction

    // Sixteen record words into record_word; the tracker state moves only with commit
    function void make_records(mdfe_frame_result result, int frame_number, bit commit);
      for (int z = 0; z < ZONES; z++) begin
        longint smoothed [FEATURES];
        for (int f = 0; f < FEATURES; f++) begin
          longint x;
          longint v;
          x = track_x[z][f];
          v = track_v[z][f];
          smoothed[f] = track_step(f, result.raw[z][f], int'(result.cfg.alpha[f]), int'(result.cfg.beta[f]),
                                   track_started, x, v);
          if (commit) begin
            track_x[z][f] = x;
            track_v[z][f] = v;
          end
        end
        record_word[2 * z] = {16'(smoothed[FEATURE_SPREAD]), 16'(smoothed[FEATURE_CENTROID]),
                              32'(smoothed[FEATURE_POWER])};
        record_word[2 * z + 1] = {6'd0, result.empty[z], result.saturated[z], 5'(result.exponent[z]), 3'(z),
                                  16'(frame_number), 32'(result.raw[z][FEATURE_POWER])};
      end
      if (commit) track_started = 1;
    endfunction

    function void write_history(mdfe_frame_result result, int frame_number);
      int slot;
      slot = frame_number % HISTORY_SLOTS;
      history_frame[slot] = 16'(frame_number);
      for (int z = 0; z < ZONES; z++) begin
        history_exponent[slot][z] = 5'(result.exponent[z]);
        for (int d = 0; d < DOPPLERS; d++) history_mantissa[slot][z][d] = result.mantissa[z][d];
      end
    endfunction

    function logic [63:0] cov_word(int index);
      int q;
      int e;
      q = index / COV_ENTRIES;
      e = index % COV_ENTRIES;
      return {6'd0, 2'(q), 8'(e), 24'(cov_imag[q][e]), 24'(cov_real[q][e])};
    endfunction

    // Word of the history readout; slots hold zeros until written after a clear
    function logic [63:0] history_word(int index);
      int block;
      int position;
      int age;
      int zone;
      int slot;
      logic [63:0] word;
      block = index / 33;
      position = index % 33;
      age = block / ZONES;
      zone = block % ZONES;
      slot = ((frame_count - 1 - age) % HISTORY_SLOTS + HISTORY_SLOTS) % HISTORY_SLOTS;
      if (position == 0) begin
        word = {32'd0, history_frame[slot], 2'd0, 2'(age), 1'b0, 3'(zone), 3'd0, history_exponent[slot][zone]};
      end else begin
        for (int j = 0; j < 4; j++) word[16 * j +: 16] = history_mantissa[slot][zone][4 * (position - 1) + j];
      end
      return word;
    endfunction
  endclass

endpackage
