// Profile drain, history and zone moments
//
// After the last beam of a complete cube the drain reads zone z and zone z + 4 together, 128 bins
// each, for 512 cycles. It rounds each bin to a 16-bit mantissa with the zone's block exponent,
// writes four mantissas a word to the history memories, and accumulates running sums from which
// the moments follow without multipliers. Bins are taken from Doppler bin 64 up, so that the signed
// bin is v = k - 64 for the k-th bin, and at the end of a zone pair
//
//   T1 = sum (128 - k) m[k],   T2 = sum (128 - k)(127 - k)/2 m[k]
//   M1 = 64 M0 - T1,           M2 = 4096 M0 + 2 T2 - 127 T1
//
// which the moment registers turn into M1 and M2 in three steps, modulo their widths.

module mdfe_frame_end (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         profile_done,
  input  logic [255:0] zone_max,
  input  logic [7:0]   zone_saturated,
  input  logic [7:0]   zone_empty,

  output logic         drain_rd_access,
  output logic [8:0]   drain_rd_addr,
  input  logic [31:0]  prof_rd_data0,
  input  logic [31:0]  prof_rd_data1,

  output logic         drain_busy,
  output logic         drain_start,

  output logic         moment_valid,
  output logic [2:0]   moment_zone,
  output logic [22:0]  moment_m0,
  output logic [29:0]  moment_m1,
  output logic [34:0]  moment_m2,
  output logic [4:0]   moment_exponent,
  output logic         moment_saturated,
  output logic         moment_empty,
  output logic [15:0]  moment_frame,

  output logic [15:0]  frame_count,
  output logic [159:0] hist_exponent,
  output logic [63:0]  hist_frame,

  input  logic         clear_active,
  input  logic [8:0]   clear_addr,

  input  logic         hist_rd_access,
  input  logic [8:0]   hist_rd_addr,
  output logic [63:0]  hist_rd_data0,
  output logic [63:0]  hist_rd_data1,

  output logic         hist_access,
  output logic         hist_write,
  output logic [8:0]   hist_addr,
  output logic [63:0]  hist_wdata_0,
  output logic [63:0]  hist_wdata_1,
  output logic         hist_capture,
  input  logic [63:0]  hist_rdata_0,
  input  logic [63:0]  hist_rdata_1
);

  logic unit_clk;

  logic advance;

  assign advance = ~stall;

  // Block exponents from the zone maxima
  function automatic logic [4:0] bit_length(input logic [15:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    return length;
  endfunction

  logic [4:0] exponent [8];

  for (genvar zone = 0; zone < 8; zone++) begin : gen_exponent
    assign exponent[zone] = bit_length(zone_max[32*zone+16 +: 16]);
  end

  // Drain control
  logic       drain_q;
  logic       first_q;
  logic       read_q;
  logic [8:0] read_index_q;
  logic       drain_finish;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_q <= 1'b0;
      first_q <= 1'b0;
      read_q <= 1'b0;
      read_index_q <= 9'd0;
    end else if (advance) begin
      first_q <= profile_done;
      if (profile_done) begin
        drain_q <= 1'b1;
        read_q <= 1'b1;
      end else if (drain_finish) begin
        drain_q <= 1'b0;
      end
      if (read_q) begin
        read_index_q <= read_index_q + 9'd1;
        if (read_index_q == 9'd511) begin
          read_q <= 1'b0;
        end
      end
    end
  end

  assign drain_busy = drain_q;
  assign drain_start = first_q;

  assign drain_rd_access = read_q;
  assign drain_rd_addr = {read_index_q[8:7], ~read_index_q[6], read_index_q[5:0]};

  // Read pipeline
  logic valid_1_q;
  logic valid_2_q;
  logic valid_3_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
    end else if (advance) begin
      valid_1_q <= read_q;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
    end
  end

  logic       index_1_clk;
  logic [8:0] index_1_q;

  mdfe_clock_gate u_index_1_gate (
    .clk       (unit_clk),
    .enable    (advance & read_q),
    .scan_en   (scan_en),
    .gated_clk (index_1_clk)
  );

  always_ff @(posedge index_1_clk) begin
    index_1_q <= read_index_q;
  end

  logic       index_2_clk;
  logic [8:0] index_2_q;
  logic [4:0] exponent_a_2_q;
  logic [4:0] exponent_b_2_q;
  logic       empty_a_2_q;
  logic       empty_b_2_q;

  mdfe_clock_gate u_index_2_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_1_q),
    .scan_en   (scan_en),
    .gated_clk (index_2_clk)
  );

  always_ff @(posedge index_2_clk) begin
    index_2_q <= index_1_q;
    exponent_a_2_q <= exponent[{1'b0, index_1_q[8:7]}];
    exponent_b_2_q <= exponent[{1'b1, index_1_q[8:7]}];
    empty_a_2_q <= zone_empty[{1'b0, index_1_q[8:7]}];
    empty_b_2_q <= zone_empty[{1'b1, index_1_q[8:7]}];
  end

  // Mantissa: min(65535, rhe(P, e)), zero for an empty zone
  function automatic logic [15:0] mantissa(input logic [31:0] value, input logic [4:0] shift, input logic empty);
    logic [47:0] aligned;
    logic [16:0] rounded;
    aligned = {value, 16'd0} >> shift;
    rounded = {1'b0, aligned[31:16]} + {16'd0, aligned[15] & ((|aligned[14:0]) | aligned[16])};
    if (empty) begin
      return 16'd0;
    end
    if ((|aligned[47:32]) | rounded[16]) begin
      return 16'hFFFF;
    end
    return rounded[15:0];
  endfunction

  logic        mantissa_clk;
  logic [8:0]  index_3_q;
  logic [15:0] mantissa_a_q;
  logic [15:0] mantissa_b_q;

  mdfe_clock_gate u_mantissa_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_2_q),
    .scan_en   (scan_en),
    .gated_clk (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    index_3_q <= index_2_q;
    mantissa_a_q <= mantissa(prof_rd_data0, exponent_a_2_q, empty_a_2_q);
    mantissa_b_q <= mantissa(prof_rd_data1, exponent_b_2_q, empty_b_2_q);
  end

  // History words, four mantissas each
  logic        collect_clk;
  logic [47:0] collect_a_q;
  logic [47:0] collect_b_q;
  logic        history_write;
  logic [8:0]  history_addr;

  mdfe_clock_gate u_collect_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_3_q & (index_3_q[1:0] != 2'd3)),
    .scan_en   (scan_en),
    .gated_clk (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_a_q <= {mantissa_a_q, collect_a_q[47:16]};
    collect_b_q <= {mantissa_b_q, collect_b_q[47:16]};
  end

  assign history_write = valid_3_q & (index_3_q[1:0] == 2'd3);
  assign history_addr = {frame_count[1:0], index_3_q[8:7], ~index_3_q[6], index_3_q[5:2]};

  // Running sums of both zones
  // T1 stays below 65535 * 8128 < 2^29 until the final step, so its register has 29 bits.
  logic        sum_clk;
  logic        pair_first;
  logic [22:0] sum0_a_q;
  logic [28:0] sum1_a_q;
  logic [34:0] sum2_a_q;
  logic [22:0] sum0_b_q;
  logic [28:0] sum1_b_q;
  logic [34:0] sum2_b_q;
  logic [29:0] next_sum1_a;
  logic [34:0] next_sum2_a;
  logic [29:0] next_sum1_b;
  logic [34:0] next_sum2_b;

  assign pair_first = index_3_q[6:0] == 7'd0;
  assign next_sum1_a = {1'b0, sum1_a_q} + {7'd0, sum0_a_q};
  assign next_sum2_a = sum2_a_q + {6'd0, sum1_a_q};
  assign next_sum1_b = {1'b0, sum1_b_q} + {7'd0, sum0_b_q};
  assign next_sum2_b = sum2_b_q + {6'd0, sum1_b_q};

  mdfe_clock_gate u_sum_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_3_q),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (pair_first) begin
      sum0_a_q <= {7'd0, mantissa_a_q};
      sum1_a_q <= 29'd0;
      sum2_a_q <= 35'd0;
      sum0_b_q <= {7'd0, mantissa_b_q};
      sum1_b_q <= 29'd0;
      sum2_b_q <= 35'd0;
    end else begin
      sum0_a_q <= sum0_a_q + {7'd0, mantissa_a_q};
      sum1_a_q <= next_sum1_a[28:0];
      sum2_a_q <= next_sum2_a;
      sum0_b_q <= sum0_b_q + {7'd0, mantissa_b_q};
      sum1_b_q <= next_sum1_b[28:0];
      sum2_b_q <= next_sum2_b;
    end
  end

  // The sums of a complete pair move out in the next cycle, in which the next pair's first bin loads
  // the registers without the adders.
  logic       pair_full_q;
  logic [1:0] pair_q;
  logic       transfer;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_full_q <= 1'b0;
      pair_q <= 2'd0;
    end else if (advance) begin
      pair_full_q <= valid_3_q & (index_3_q[6:0] == 7'd127);
      pair_q <= index_3_q[8:7];
    end
  end

  assign transfer = pair_full_q & advance;

  // Moment conversion and stream
  typedef enum logic [2:0] {
    FINISH_IDLE,
    FINISH_SHIFT,
    FINISH_ADD,
    FINISH_SUBTRACT,
    FINISH_SEND
  } finish_state_t;

  finish_state_t finish_state_q;
  logic          hold_valid_q;
  logic [2:0]    zone_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      finish_state_q <= FINISH_IDLE;
      hold_valid_q <= 1'b0;
      zone_q <= 3'd0;
    end else if (advance) begin
      case (finish_state_q)
        FINISH_SHIFT: begin
          finish_state_q <= FINISH_ADD;
        end
        FINISH_ADD: begin
          finish_state_q <= FINISH_SUBTRACT;
        end
        FINISH_SUBTRACT: begin
          finish_state_q <= FINISH_SEND;
        end
        FINISH_SEND: begin
          if (hold_valid_q) begin
            finish_state_q <= FINISH_SHIFT;
            hold_valid_q <= 1'b0;
            zone_q <= zone_q + 3'd4;
          end else begin
            finish_state_q <= FINISH_IDLE;
          end
        end
        default: begin
          if (pair_full_q) begin
            finish_state_q <= FINISH_SHIFT;
            hold_valid_q <= 1'b1;
            zone_q <= {1'b0, pair_q};
          end
        end
      endcase
    end
  end

  assign drain_finish = (finish_state_q == FINISH_SEND) & ~hold_valid_q & (zone_q == 3'd7);

  logic        hold_clk;
  logic [22:0] hold_m0_q;
  logic [29:0] hold_m1_q;
  logic [34:0] hold_m2_q;

  mdfe_clock_gate u_hold_gate (
    .clk       (unit_clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_m0_q <= sum0_b_q;
    hold_m1_q <= next_sum1_b;
    hold_m2_q <= next_sum2_b;
  end

  logic        moment_clk;
  logic        moment_load;
  logic [22:0] m0_q;
  logic [29:0] m1_q;
  logic [34:0] m2_q;
  logic [34:0] m2_operand;
  logic [34:0] m2_result;

  assign moment_load = (finish_state_q == FINISH_SEND) & hold_valid_q;

  always_comb begin
    case (finish_state_q)
      FINISH_SHIFT: m2_operand = {m0_q, 12'd0};
      FINISH_ADD: m2_operand = {5'd0, m1_q};
      default: m2_operand = ~{m1_q[27:0], 7'd0};
    endcase
  end

  assign m2_result = ((finish_state_q == FINISH_SHIFT) ? {m2_q[33:0], 1'b0} : m2_q)
                   + m2_operand
                   + {34'd0, finish_state_q == FINISH_SUBTRACT};

  mdfe_clock_gate u_moment_gate (
    .clk       (unit_clk),
    .enable    (transfer | (advance & (moment_load | (finish_state_q == FINISH_SHIFT)
                                       | (finish_state_q == FINISH_ADD)
                                       | (finish_state_q == FINISH_SUBTRACT)))),
    .scan_en   (scan_en),
    .gated_clk (moment_clk)
  );

  always_ff @(posedge moment_clk) begin
    if (transfer) begin
      m0_q <= sum0_a_q;
      m1_q <= next_sum1_a;
      m2_q <= next_sum2_a;
    end else if (moment_load) begin
      m0_q <= hold_m0_q;
      m1_q <= hold_m1_q;
      m2_q <= hold_m2_q;
    end else begin
      m2_q <= m2_result;
      if (finish_state_q == FINISH_SUBTRACT) begin
        m1_q <= {1'b0, m0_q, 6'd0} - m1_q;
      end
    end
  end

  assign moment_valid = finish_state_q == FINISH_SEND;
  assign moment_zone = zone_q;
  assign moment_m0 = m0_q;
  assign moment_m1 = m1_q;
  assign moment_m2 = m2_q;
  assign moment_exponent = exponent[zone_q];
  assign moment_saturated = zone_saturated[zone_q];
  assign moment_empty = zone_empty[zone_q];
  assign moment_frame = frame_count;

  // Frame counter
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count <= 16'd0;
    end else if (advance & drain_finish) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Slot exponents and frame numbers, zero after a memory clear
  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    logic        slot_clk;
    logic        slot_write;
    logic [39:0] exponent_q;
    logic [15:0] frame_q;

    assign slot_write = first_q & (frame_count[1:0] == slot);

    mdfe_clock_gate u_slot_gate (
      .clk       (unit_clk),
      .enable    (advance & (clear_active | slot_write)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        exponent_q <= 40'd0;
        frame_q <= 16'd0;
      end else if (clear_active) begin
        exponent_q <= 40'd0;
        frame_q <= 16'd0;
      end else begin
        exponent_q <= {exponent[7], exponent[6], exponent[5], exponent[4],
                       exponent[3], exponent[2], exponent[1], exponent[0]};
        frame_q <= frame_count;
      end
    end

    assign hist_exponent[40*slot +: 40] = exponent_q;
    assign hist_frame[16*slot +: 16] = frame_q;
  end

  // History memory port: clear, drain writes, readout reads
  logic history_read;
  logic read_pending_q;

  assign history_read = hist_rd_access & ~clear_active & ~history_write;

  assign hist_access = (clear_active | history_write | hist_rd_access) & advance;
  assign hist_write = clear_active | history_write;
  assign hist_addr = clear_active ? clear_addr : (history_write ? history_addr : hist_rd_addr);
  assign hist_wdata_0 = clear_active ? 64'd0 : {mantissa_a_q, collect_a_q};
  assign hist_wdata_1 = clear_active ? 64'd0 : {mantissa_b_q, collect_b_q};

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending_q <= 1'b0;
    end else if (advance) begin
      read_pending_q <= history_read;
    end
  end

  assign hist_capture = read_pending_q & advance;
  assign hist_rd_data0 = hist_rdata_0;
  assign hist_rd_data1 = hist_rdata_1;

  // Unit clock
  // The unit's clock tree is gated once more at its root, open whenever one of the gates or registers
  // below it loads. With no drain, no moment in flight, no clear and no history read, every register
  // below would load the value that it holds. The pair's zone register follows the third read stage
  // only in the cycle after that stage loads, and is read only behind a full pair.
  logic unit_enable;

  assign unit_enable = advance & (profile_done | first_q | read_q | valid_1_q | valid_2_q | valid_3_q | pair_full_q
                                  | (finish_state_q != FINISH_IDLE) | clear_active | hist_rd_access | read_pending_q);

  mdfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

endmodule
