// Zone features and alpha-beta filters
//
// The moments of all eight zones arrive during the drain and wait in a buffer, and the zones are
// then worked through in order with one 24-bit adder for the features and one for the filters. The
// centroid comes from a restoring division 256 |M1| = q M0 + r. The spread avoids products wider
// than 48 bits: with u = floor(r^2 / M0) and 65536 M2 - 2 q r - u = s M0 + t,
//
//   V = s - q^2 - (1 if t = 0 and r^2 mod M0 > 0)
//
// equals floor(65536 (M2 M0 - M1^2) / M0^2), and its square root is taken bit by bit. The filters
// run in two 24-bit limbs, low limb first, and their state rotates through eight entries so that
// the zone being filtered is always entry 0. Each feature's filter starts by loading its state,
// raw value and gains into local registers, and saturates X and V in a step of its own before
// the smoothed value is rounded. Each zone ends with its two record words.

module mdfe_tracker (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        stall,

  input  logic        drain_start,
  input  logic [23:0] cfg_alpha,
  input  logic [23:0] cfg_beta,

  input  logic        moment_valid,
  input  logic [2:0]  moment_zone,
  input  logic [22:0] moment_m0,
  input  logic [29:0] moment_m1,
  input  logic [34:0] moment_m2,
  input  logic [4:0]  moment_exponent,
  input  logic        moment_saturated,
  input  logic        moment_empty,
  input  logic [15:0] moment_frame,

  output logic        record_valid,
  output logic [63:0] record_data,
  output logic        record_last,
  input  logic        record_ready
);

  logic unit_clk;

  localparam logic [1:0] FEATURE_POWER    = 2'd0;
  localparam logic [1:0] FEATURE_CENTROID = 2'd1;
  localparam logic [1:0] FEATURE_SPREAD   = 2'd2;

  logic advance;

  assign advance = ~stall;

  // Gains, latched when the drain starts
  logic        gain_clk;
  logic [23:0] alpha_q;
  logic [23:0] beta_q;

  mdfe_clock_gate u_gain_gate (
    .clk       (unit_clk),
    .enable    (advance & drain_start),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    alpha_q <= cfg_alpha;
    beta_q <= cfg_beta;
  end

  // Moment buffer, one entry per zone
  logic [22:0] buffer_m0 [8];
  logic [29:0] buffer_m1 [8];
  logic [34:0] buffer_m2 [8];
  logic [4:0]  buffer_exponent [8];
  logic        buffer_saturated [8];
  logic        buffer_empty [8];

  for (genvar zone = 0; zone < 8; zone++) begin : gen_buffer
    logic        buffer_clk;
    logic [22:0] m0_q;
    logic [29:0] m1_q;
    logic [34:0] m2_q;
    logic [4:0]  exponent_q;
    logic        saturated_q;
    logic        empty_q;

    mdfe_clock_gate u_buffer_gate (
      .clk       (unit_clk),
      .enable    (advance & moment_valid & (moment_zone == zone)),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      m0_q <= moment_m0;
      m1_q <= moment_m1;
      m2_q <= moment_m2;
      exponent_q <= moment_exponent;
      saturated_q <= moment_saturated;
      empty_q <= moment_empty;
    end

    assign buffer_m0[zone] = m0_q;
    assign buffer_m1[zone] = m1_q;
    assign buffer_m2[zone] = m2_q;
    assign buffer_exponent[zone] = exponent_q;
    assign buffer_saturated[zone] = saturated_q;
    assign buffer_empty[zone] = empty_q;
  end

  logic        frame_clk;
  logic [15:0] frame_q;

  mdfe_clock_gate u_frame_gate (
    .clk       (unit_clk),
    .enable    (advance & moment_valid),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_q <= moment_frame;
  end

  // Sequence
  typedef enum logic [4:0] {
    STATE_WAIT,
    STATE_POWER,
    STATE_CENTROID_DIVIDE,
    STATE_CENTROID_ROUND,
    STATE_CENTROID_SIGN,
    STATE_Q_SQUARE,
    STATE_Q_SQUARE_SAVE,
    STATE_R_SQUARE,
    STATE_R_DIVIDE,
    STATE_K_LOAD,
    STATE_K_MULTIPLY,
    STATE_W_LOAD,
    STATE_S_DIVIDE,
    STATE_V_BORROW,
    STATE_V_LOAD,
    STATE_ROOT,
    STATE_ROOT_ROUND,
    STATE_ROOT_SAVE,
    STATE_FILTER,
    STATE_EMIT_FIRST,
    STATE_EMIT_SECOND
  } state_t;

  typedef enum logic [3:0] {
    FILTER_LOAD,
    FILTER_INIT,
    FILTER_PREDICT,
    FILTER_RESIDUAL,
    FILTER_ALPHA,
    FILTER_POSITION,
    FILTER_BETA,
    FILTER_VELOCITY,
    FILTER_SATURATE,
    FILTER_SMOOTH,
    FILTER_STORE
  } filter_step_t;

  state_t       state_q;
  filter_step_t filter_step_q;
  logic [2:0]   zone_q;
  logic [7:0]   pending_q;
  logic         first_frame_q;
  logic [1:0]   feature_q;
  logic         phase_q;
  logic [2:0]   bit_q;
  logic [4:0]   step_q;
  logic         record_taken;
  logic         zone_done;

  // Current zone's moments
  logic [22:0] m0;
  logic [29:0] m1;
  logic [34:0] m2;
  logic [29:0] m1_magnitude;

  assign m0 = buffer_m0[zone_q];
  assign m1 = buffer_m1[zone_q];
  assign m2 = buffer_m2[zone_q];
  assign m1_magnitude = m1[29] ? (~m1 + 30'd1) : m1;

  // Feature registers
  logic [23:0] acc_q;
  logic [28:0] shift_q;
  logic [14:0] quotient_q;
  logic [22:0] remainder_q;
  logic [28:0] square_q;
  logic        remainder_nonzero_q;
  logic        variance_borrow_q;
  logic        round_up_q;
  logic [31:0] power_q;
  logic [4:0]  power_count_q;
  logic        power_half_q;
  logic        power_sticky_q;
  logic [15:0] centroid_q;
  logic [15:0] spread_q;

  // Feature adder
  logic [23:0] feature_a;
  logic [23:0] feature_b;
  logic        feature_carry;
  logic [24:0] feature_sum;
  logic [23:0] multiplicand;
  logic        power_up;

  assign power_up = power_half_q & (power_sticky_q | power_q[0]);

  always_comb begin
    case (state_q)
      STATE_Q_SQUARE: multiplicand = {9'd0, quotient_q};
      STATE_R_SQUARE: multiplicand = {1'b0, remainder_q};
      default: multiplicand = {remainder_q, 1'b0};
    endcase
  end

  always_comb begin
    feature_a = acc_q;
    feature_b = 24'd0;
    feature_carry = 1'b0;
    case (state_q)
      STATE_POWER: begin
        feature_a = power_q[23:0];
        feature_carry = power_up;
      end
      STATE_CENTROID_DIVIDE, STATE_R_DIVIDE, STATE_S_DIVIDE: begin
        feature_a = {acc_q[22:0], shift_q[28]};
        feature_b = ~{1'b0, m0};
        feature_carry = 1'b1;
      end
      STATE_CENTROID_ROUND: begin
        feature_a = {acc_q[22:0], 1'b0};
        feature_b = ~{1'b0, m0};
        feature_carry = 1'b1;
      end
      STATE_CENTROID_SIGN: begin
        feature_a = m1[29] ? ~{9'd0, quotient_q} : {9'd0, quotient_q};
        feature_carry = m1[29] ^ round_up_q;
      end
      STATE_Q_SQUARE, STATE_R_SQUARE, STATE_K_MULTIPLY: begin
        feature_b = shift_q[0] ? multiplicand : 24'd0;
      end
      STATE_ROOT: begin
        feature_a = {acc_q[21:0], shift_q[28:27]};
        feature_b = ~{8'd0, quotient_q[13:0], 2'b01};
        feature_carry = 1'b1;
      end
      STATE_ROOT_ROUND: begin
        feature_b = ~{9'd0, quotient_q};
      end
      STATE_ROOT_SAVE: begin
        feature_a = {9'd0, quotient_q};
        feature_carry = round_up_q;
      end
      default: begin
        feature_a = acc_q;
      end
    endcase
  end

  assign feature_sum = {1'b0, feature_a} + {1'b0, feature_b} + {24'd0, feature_carry};

  // W = 65536 M2 - K with K = 2 q r + u in {acc, shift[28:14]}, split at bit 16
  logic [15:0] w_low;
  logic        w_borrow;
  logic [34:0] w_high;

  assign w_low = 16'd0 - {acc_q[0], shift_q[28:14]};
  assign w_borrow = |{acc_q[0], shift_q[28:14]};
  assign w_high = m2 - {12'd0, acc_q[23:1]} - {34'd0, w_borrow};

  // V = s - q^2 - correction
  logic [28:0] variance;

  assign variance = shift_q - square_q - {28'd0, variance_borrow_q};

  // Filter state, entry 0 is the zone being filtered
  logic [41:0] power_x_q [8];
  logic [41:0] power_v_q [8];
  logic [25:0] centroid_x_q [8];
  logic [25:0] centroid_v_q [8];
  logic [25:0] spread_x_q [8];
  logic [25:0] spread_v_q [8];

  // Filter registers, two limbs each
  logic [47:0] t0_q;
  logic [47:0] t1_q;
  logic [47:0] t2_q;
  logic [41:0] velocity_q;
  logic [15:0] gain_q;
  logic [2:0]  filter_feature_q;
  logic        carry_q;
  logic        half_q;
  logic        sticky_q;
  logic [15:0] smooth_centroid_q;
  logic [15:0] smooth_spread_q;
  logic [31:0] smooth_power_q;

  function automatic logic [47:0] saturate(input logic [47:0] value, input logic power);
    if (power) begin
      if (value[47:41] != {7{value[47]}}) begin
        return value[47] ? {{7{1'b1}}, 41'd0} : {7'd0, {41{1'b1}}};
      end
    end else if (value[47:25] != {23{value[47]}}) begin
      return value[47] ? {{23{1'b1}}, 25'd0} : {23'd0, {25{1'b1}}};
    end
    return value;
  endfunction

  // Operands of the current feature, taken into the filter registers at FILTER_LOAD
  logic [47:0] state_x;
  logic [41:0] state_v;
  logic [47:0] feature_z;
  logic [7:0]  feature_alpha;
  logic [7:0]  feature_beta;
  logic [2:0]  feature_select;

  always_comb begin
    case (feature_q)
      FEATURE_POWER: begin
        state_x = {{6{power_x_q[0][41]}}, power_x_q[0]};
        state_v = power_v_q[0];
        feature_z = {8'd0, power_q, 8'd0};
        feature_alpha = alpha_q[7:0];
        feature_beta = beta_q[7:0];
        feature_select = 3'b001;
      end
      FEATURE_CENTROID: begin
        state_x = {{22{centroid_x_q[0][25]}}, centroid_x_q[0]};
        state_v = {{16{centroid_v_q[0][25]}}, centroid_v_q[0]};
        feature_z = {{24{centroid_q[15]}}, centroid_q, 8'd0};
        feature_alpha = alpha_q[15:8];
        feature_beta = beta_q[15:8];
        feature_select = 3'b010;
      end
      default: begin
        state_x = {{22{spread_x_q[0][25]}}, spread_x_q[0]};
        state_v = {{16{spread_v_q[0][25]}}, spread_v_q[0]};
        feature_z = {24'd0, spread_q, 8'd0};
        feature_alpha = alpha_q[23:16];
        feature_beta = beta_q[23:16];
        feature_select = 3'b100;
      end
    endcase
  end

  logic [47:0] velocity;
  logic [47:0] scaled_x;
  logic        smooth_up;
  logic        filter_up;

  assign velocity = {{6{velocity_q[41]}}, velocity_q};
  assign scaled_x = {{8{t0_q[47]}}, t0_q[47:8]};
  assign smooth_up = t0_q[7] & ((|t0_q[6:0]) | t0_q[8]);
  assign filter_up = half_q & (sticky_q | t2_q[0]);

  // Filter adder
  logic [47:0] filter_a;
  logic [47:0] filter_b;
  logic        filter_carry_first;
  logic [24:0] filter_sum;

  always_comb begin
    filter_a = t2_q;
    filter_b = 48'd0;
    filter_carry_first = 1'b0;
    case (filter_step_q)
      FILTER_PREDICT: begin
        filter_a = t0_q;
        filter_b = velocity;
      end
      FILTER_RESIDUAL: begin
        filter_a = t2_q;
        filter_b = ~t0_q;
        filter_carry_first = 1'b1;
      end
      FILTER_ALPHA, FILTER_BETA: begin
        filter_b = gain_q[0] ? t1_q : 48'd0;
      end
      FILTER_POSITION: begin
        filter_a = t0_q;
        filter_b = t2_q;
        filter_carry_first = filter_up;
      end
      FILTER_VELOCITY: begin
        filter_a = velocity;
        filter_b = t2_q;
        filter_carry_first = filter_up;
      end
      FILTER_SMOOTH: begin
        filter_a = scaled_x;
        filter_carry_first = smooth_up;
      end
      default: begin
        filter_a = t2_q;
      end
    endcase
  end

  assign filter_sum = phase_q ? ({1'b0, filter_a[47:24]} + {1'b0, filter_b[47:24]} + {24'd0, carry_q})
                              : ({1'b0, filter_a[23:0]} + {1'b0, filter_b[23:0]} + {24'd0, filter_carry_first});

  // Filter sequence
  logic         filter_busy;
  logic         filter_store;
  filter_step_t filter_next;

  assign filter_busy = state_q == STATE_FILTER;
  assign filter_store = filter_busy & (filter_step_q == FILTER_STORE);

  always_comb begin
    case (filter_step_q)
      FILTER_PREDICT: filter_next = FILTER_RESIDUAL;
      FILTER_RESIDUAL: filter_next = FILTER_ALPHA;
      FILTER_ALPHA: filter_next = FILTER_POSITION;
      FILTER_POSITION: filter_next = FILTER_BETA;
      FILTER_BETA: filter_next = FILTER_VELOCITY;
      FILTER_VELOCITY: filter_next = FILTER_SATURATE;
      FILTER_INIT: filter_next = FILTER_SATURATE;
      FILTER_SATURATE: filter_next = FILTER_SMOOTH;
      default: filter_next = FILTER_STORE;
    endcase
  end

  // Control
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q <= STATE_WAIT;
      filter_step_q <= FILTER_LOAD;
      zone_q <= 3'd0;
      pending_q <= 8'd0;
      first_frame_q <= 1'b1;
      feature_q <= FEATURE_POWER;
      phase_q <= 1'b0;
      bit_q <= 3'd0;
      step_q <= 5'd0;
    end else if (advance) begin
      for (int zone = 0; zone < 8; zone++) begin
        if (moment_valid & (moment_zone == 3'(zone))) begin
          pending_q[zone] <= 1'b1;
        end else if (zone_done & (zone_q == 3'(zone))) begin
          pending_q[zone] <= 1'b0;
        end
      end

      if (step_q != 5'd0) begin
        step_q <= step_q - 5'd1;
      end

      case (state_q)
        STATE_WAIT: begin
          if (pending_q[zone_q]) begin
            state_q <= STATE_POWER;
          end
        end
        STATE_POWER: begin
          if (power_count_q == 5'd7) begin
            if (m0 == 23'd0) begin
              state_q <= STATE_FILTER;
              filter_step_q <= FILTER_LOAD;
            end else begin
              state_q <= STATE_CENTROID_DIVIDE;
              step_q <= 5'd14;
            end
          end
        end
        STATE_CENTROID_DIVIDE: begin
          if (step_q == 5'd0) begin
            state_q <= STATE_CENTROID_ROUND;
          end
        end
        STATE_CENTROID_ROUND: begin
          state_q <= STATE_CENTROID_SIGN;
        end
        STATE_CENTROID_SIGN: begin
          state_q <= STATE_Q_SQUARE;
          step_q <= 5'd14;
        end
        STATE_Q_SQUARE: begin
          if (step_q == 5'd0) begin
            state_q <= STATE_Q_SQUARE_SAVE;
          end
        end
        STATE_Q_SQUARE_SAVE: begin
          state_q <= STATE_R_SQUARE;
          step_q <= 5'd22;
        end
        STATE_R_SQUARE: begin
          if (step_q == 5'd0) begin
            state_q <= STATE_R_DIVIDE;
            step_q <= 5'd22;
          end
        end
        STATE_R_DIVIDE: begin
          if (step_q == 5'd0) begin
            state_q <= STATE_K_LOAD;
          end
        end
        STATE_K_LOAD: begin
          state_q <= STATE_K_MULTIPLY;
          step_q <= 5'd14;
        end
        STATE_K_MULTIPLY: begin
          if (step_q == 5'd0) begin
            state_q <= STATE_W_LOAD;
          end
        end
        STATE_W_LOAD: begin
          state_q <= STATE_S_DIVIDE;
          step_q <= 5'd28;
        end
        STATE_S_DIVIDE: begin
          if (step_q == 5'd0) begin
            state_q <= STATE_V_BORROW;
          end
        end
        STATE_V_BORROW: begin
          state_q <= STATE_V_LOAD;
        end
        STATE_V_LOAD: begin
          state_q <= STATE_ROOT;
          step_q <= 5'd13;
        end
        STATE_ROOT: begin
          if (step_q == 5'd0) begin
            state_q <= STATE_ROOT_ROUND;
          end
        end
        STATE_ROOT_ROUND: begin
          state_q <= STATE_ROOT_SAVE;
        end
        STATE_ROOT_SAVE: begin
          state_q <= STATE_FILTER;
          filter_step_q <= FILTER_LOAD;
        end
        STATE_FILTER: begin
          case (filter_step_q)
            FILTER_LOAD: begin
              filter_step_q <= first_frame_q ? FILTER_INIT : FILTER_PREDICT;
            end
            FILTER_INIT, FILTER_SATURATE: begin
              filter_step_q <= filter_next;
            end
            FILTER_STORE: begin
              if (feature_q == FEATURE_SPREAD) begin
                state_q <= STATE_EMIT_FIRST;
                feature_q <= FEATURE_POWER;
              end else begin
                feature_q <= feature_q + 2'd1;
                filter_step_q <= FILTER_LOAD;
              end
            end
            FILTER_ALPHA, FILTER_BETA: begin
              phase_q <= ~phase_q;
              if (phase_q) begin
                bit_q <= bit_q + 3'd1;
                if (bit_q == 3'd7) begin
                  filter_step_q <= filter_next;
                end
              end
            end
            default: begin
              phase_q <= ~phase_q;
              if (phase_q) begin
                filter_step_q <= filter_next;
              end
            end
          endcase
        end
        STATE_EMIT_FIRST: begin
          if (record_taken) begin
            state_q <= STATE_EMIT_SECOND;
          end
        end
        default: begin
          if (record_taken) begin
            state_q <= STATE_WAIT;
            zone_q <= zone_q + 3'd1;
            if (zone_q == 3'd7) begin
              first_frame_q <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  assign record_taken = record_valid & record_ready;
  assign zone_done = (state_q == STATE_EMIT_SECOND) & record_taken;

  // Feature datapath
  logic work_clk;

  mdfe_clock_gate u_work_gate (
    .clk       (unit_clk),
    .enable    (advance & ((state_q != STATE_WAIT) | pending_q[zone_q])),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (state_q)
      STATE_WAIT: begin
        power_q <= {9'd0, m0};
        power_count_q <= buffer_exponent[zone_q];
        power_half_q <= 1'b0;
        power_sticky_q <= 1'b0;
        centroid_q <= 16'd0;
        spread_q <= 16'd0;
      end
      STATE_POWER: begin
        // The largest result, 128 * 65535 * 2^9, fits 32 bits, so no saturation is needed
        if (power_count_q > 5'd7) begin
          power_q <= {power_q[30:0], 1'b0};
          power_count_q <= power_count_q - 5'd1;
        end else if (power_count_q < 5'd7) begin
          power_q <= {1'b0, power_q[31:1]};
          power_half_q <= power_q[0];
          power_sticky_q <= power_sticky_q | power_half_q;
          power_count_q <= power_count_q + 5'd1;
        end else begin
          power_q <= {power_q[31:24], feature_sum[23:0]};
        end
        acc_q <= {3'd0, m1_magnitude[27:7]};
        shift_q <= {m1_magnitude[6:0], 22'd0};
      end
      STATE_CENTROID_DIVIDE, STATE_R_DIVIDE, STATE_S_DIVIDE: begin
        acc_q <= feature_sum[24] ? feature_sum[23:0] : {acc_q[22:0], shift_q[28]};
        shift_q <= {shift_q[27:0], feature_sum[24]};
      end
      STATE_CENTROID_ROUND: begin
        quotient_q <= shift_q[14:0];
        remainder_q <= acc_q[22:0];
        round_up_q <= feature_sum[24] & ((feature_sum[23:0] != 24'd0) | shift_q[0]);
      end
      STATE_CENTROID_SIGN: begin
        centroid_q <= feature_sum[15:0];
        acc_q <= 24'd0;
        shift_q <= {14'd0, quotient_q};
      end
      STATE_Q_SQUARE, STATE_R_SQUARE, STATE_K_MULTIPLY: begin
        acc_q <= feature_sum[24:1];
        shift_q <= {feature_sum[0], shift_q[28:1]};
      end
      STATE_Q_SQUARE_SAVE: begin
        square_q <= {acc_q[13:0], shift_q[28:14]};
        acc_q <= 24'd0;
        shift_q <= {6'd0, remainder_q};
      end
      STATE_K_LOAD: begin
        remainder_nonzero_q <= acc_q != 24'd0;
        acc_q <= {1'b0, shift_q[22:0]};
        shift_q <= {14'd0, quotient_q};
      end
      STATE_W_LOAD: begin
        acc_q <= {2'd0, w_high[34:13]};
        shift_q <= {w_high[12:0], w_low};
      end
      STATE_V_BORROW: begin
        variance_borrow_q <= remainder_nonzero_q & (acc_q == 24'd0);
      end
      STATE_V_LOAD: begin
        acc_q <= 24'd0;
        shift_q <= {variance[27:0], 1'b0};
        quotient_q <= 15'd0;
      end
      STATE_ROOT: begin
        acc_q <= feature_sum[24] ? feature_sum[23:0] : {acc_q[21:0], shift_q[28:27]};
        shift_q <= {shift_q[26:0], 2'd0};
        quotient_q <= {quotient_q[13:0], feature_sum[24]};
      end
      STATE_ROOT_ROUND: begin
        round_up_q <= feature_sum[24];
      end
      STATE_ROOT_SAVE: begin
        spread_q <= feature_sum[15:0];
      end
      default: begin
      end
    endcase
  end

  // Filter datapath
  logic filter_clk;

  mdfe_clock_gate u_filter_gate (
    .clk       (unit_clk),
    .enable    (advance & filter_busy),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    carry_q <= filter_sum[24];
    case (filter_step_q)
      FILTER_LOAD: begin
        // Z waits in t2 until the residual, and the gains leave gain_q low bit first, alpha then beta
        t0_q <= state_x;
        t2_q <= feature_z;
        velocity_q <= state_v;
        gain_q <= {feature_beta, feature_alpha};
        filter_feature_q <= feature_select;
      end
      FILTER_INIT: begin
        t0_q <= t2_q;
        t1_q <= 48'd0;
      end
      FILTER_PREDICT: begin
        if (phase_q) begin
          t0_q[47:24] <= filter_sum[23:0];
        end else begin
          t0_q[23:0] <= filter_sum[23:0];
        end
      end
      FILTER_RESIDUAL: begin
        if (phase_q) begin
          t1_q[47:24] <= filter_sum[23:0];
          t2_q <= 48'd0;
          half_q <= 1'b0;
          sticky_q <= 1'b0;
        end else begin
          t1_q[23:0] <= filter_sum[23:0];
        end
      end
      FILTER_POSITION: begin
        if (phase_q) begin
          t0_q[47:24] <= filter_sum[23:0];
          t2_q <= 48'd0;
          half_q <= 1'b0;
          sticky_q <= 1'b0;
        end else begin
          t0_q[23:0] <= filter_sum[23:0];
        end
      end
      FILTER_VELOCITY: begin
        if (phase_q) begin
          t1_q[47:24] <= filter_sum[23:0];
        end else begin
          t1_q[23:0] <= filter_sum[23:0];
        end
      end
      FILTER_ALPHA, FILTER_BETA: begin
        if (phase_q) begin
          t2_q <= {filter_sum[23], filter_sum[23:0], t2_q[23:1]};
          half_q <= t2_q[0];
          sticky_q <= sticky_q | half_q;
          gain_q <= {1'b0, gain_q[15:1]};
        end else begin
          t2_q[23:0] <= filter_sum[23:0];
        end
      end
      FILTER_SATURATE: begin
        t0_q <= saturate(t0_q, filter_feature_q[0]);
        t1_q <= saturate(t1_q, filter_feature_q[0]);
      end
      FILTER_SMOOTH: begin
        if (phase_q) begin
          t2_q[47:24] <= filter_sum[23:0];
        end else begin
          t2_q[23:0] <= filter_sum[23:0];
        end
      end
      default: begin
        if (filter_feature_q[0]) begin
          if (t2_q[47]) begin
            smooth_power_q <= 32'd0;
          end else if (|t2_q[46:32]) begin
            smooth_power_q <= 32'hFFFF_FFFF;
          end else begin
            smooth_power_q <= t2_q[31:0];
          end
        end else if (filter_feature_q[1]) begin
          if (t2_q[47:15] == {33{t2_q[47]}}) begin
            smooth_centroid_q <= t2_q[15:0];
          end else begin
            smooth_centroid_q <= t2_q[47] ? 16'h8000 : 16'h7FFF;
          end
        end else begin
          if (t2_q[47]) begin
            smooth_spread_q <= 16'd0;
          end else if (|t2_q[46:16]) begin
            smooth_spread_q <= 16'hFFFF;
          end else begin
            smooth_spread_q <= t2_q[15:0];
          end
        end
      end
    endcase
  end

  // State rotation, the filtered zone moves to entry 7
  logic power_state_clk;
  logic centroid_state_clk;
  logic spread_state_clk;

  mdfe_clock_gate u_power_state_gate (
    .clk       (unit_clk),
    .enable    (advance & filter_store & filter_feature_q[0]),
    .scan_en   (scan_en),
    .gated_clk (power_state_clk)
  );

  mdfe_clock_gate u_centroid_state_gate (
    .clk       (unit_clk),
    .enable    (advance & filter_store & filter_feature_q[1]),
    .scan_en   (scan_en),
    .gated_clk (centroid_state_clk)
  );

  mdfe_clock_gate u_spread_state_gate (
    .clk       (unit_clk),
    .enable    (advance & filter_store & filter_feature_q[2]),
    .scan_en   (scan_en),
    .gated_clk (spread_state_clk)
  );

  always_ff @(posedge power_state_clk) begin
    for (int entry = 0; entry < 7; entry++) begin
      power_x_q[entry] <= power_x_q[entry+1];
      power_v_q[entry] <= power_v_q[entry+1];
    end
    power_x_q[7] <= t0_q[41:0];
    power_v_q[7] <= t1_q[41:0];
  end

  always_ff @(posedge centroid_state_clk) begin
    for (int entry = 0; entry < 7; entry++) begin
      centroid_x_q[entry] <= centroid_x_q[entry+1];
      centroid_v_q[entry] <= centroid_v_q[entry+1];
    end
    centroid_x_q[7] <= t0_q[25:0];
    centroid_v_q[7] <= t1_q[25:0];
  end

  always_ff @(posedge spread_state_clk) begin
    for (int entry = 0; entry < 7; entry++) begin
      spread_x_q[entry] <= spread_x_q[entry+1];
      spread_v_q[entry] <= spread_v_q[entry+1];
    end
    spread_x_q[7] <= t0_q[25:0];
    spread_v_q[7] <= t1_q[25:0];
  end

  // Record words
  logic [63:0] word_first;
  logic [63:0] word_second;

  assign word_first = {smooth_spread_q, smooth_centroid_q, smooth_power_q};
  assign word_second = {6'd0, buffer_empty[zone_q], buffer_saturated[zone_q], buffer_exponent[zone_q],
                        zone_q, frame_q, power_q};

  assign record_valid = (state_q == STATE_EMIT_FIRST) | (state_q == STATE_EMIT_SECOND);
  assign record_data = (state_q == STATE_EMIT_SECOND) ? word_second : word_first;
  assign record_last = (state_q == STATE_EMIT_SECOND) & (zone_q == 3'd7);

  // Unit clock
  // The unit's clock tree is gated once more at its root, open whenever one of the gates or registers
  // below it loads. Waiting with no zone pending and no moment arriving, the control registers hold.
  logic unit_enable;

  assign unit_enable = advance & (drain_start | moment_valid | (state_q != STATE_WAIT) | pending_q[zone_q] | filter_busy
                                  | (filter_store & (|filter_feature_q[2:0])) | (step_q != 5'd0));

  mdfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

endmodule
