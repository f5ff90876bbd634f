// Beam power and profile accumulation
//
// Each beam is rounded to 16-bit I and Q, squared and added into its zone's profile bin by a
// read-modify-write of the profile memories: the read is issued from stage 2 and its data meets the
// power in stage 4, and stage 5 holds the write. The first range bin of a window writes its power
// instead of adding, bins outside the window are left alone, and the final range bin feeds the
// zone's maximum for the block exponent. While the drain runs, the read port belongs to mdfe_frame_end.

module mdfe_power (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         frame_start,
  input  logic [3:0]   cfg_beam_shift,
  input  logic [47:0]  cfg_window_start,
  input  logic [47:0]  cfg_window_end,

  input  logic         beam_valid,
  input  logic [28:0]  beam_i,
  input  logic [28:0]  beam_q,
  input  logic [2:0]   beam_zone,
  input  logic [5:0]   beam_range,
  input  logic [6:0]   beam_doppler,
  input  logic         beam_last,

  output logic         power_busy,
  output logic         profile_done,
  output logic [255:0] zone_max,
  output logic [7:0]   zone_saturated,
  output logic [7:0]   zone_empty,
  output logic         event_profile_saturated,

  input  logic         drain_rd_access,
  input  logic [8:0]   drain_rd_addr,
  output logic [31:0]  prof_rd_data0,
  output logic [31:0]  prof_rd_data1,

  output logic         prof_wr_access_0,
  output logic         prof_wr_access_1,
  output logic [8:0]   prof_wr_addr,
  output logic [31:0]  prof_wr_data,
  output logic         prof_rd_access_0,
  output logic         prof_rd_access_1,
  output logic [8:0]   prof_rd_addr,
  output logic         prof_capture_0,
  output logic         prof_capture_1,
  input  logic [31:0]  prof_rdata_0,
  input  logic [31:0]  prof_rdata_1
);

  logic unit_clk;

  logic advance;

  assign advance = ~stall;

  // Valid bits
  logic valid_1_q;
  logic valid_2_q;
  logic valid_3_q;
  logic valid_4_q;
  logic valid_5_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      valid_4_q <= 1'b0;
      valid_5_q <= 1'b0;
    end else if (advance) begin
      valid_1_q <= beam_valid;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      valid_4_q <= valid_3_q;
      valid_5_q <= valid_4_q;
    end
  end

  assign power_busy = valid_1_q | valid_2_q | valid_3_q | valid_4_q | valid_5_q;

  // Stage 1: window, magnitude and shift
  logic [5:0]  window_start;
  logic [5:0]  window_end;
  logic        in_window;
  logic [28:0] magnitude_i;
  logic [28:0] magnitude_q;
  logic [44:0] aligned_i;
  logic [44:0] aligned_q;

  assign window_start = cfg_window_start[6*beam_zone +: 6];
  assign window_end = cfg_window_end[6*beam_zone +: 6];
  assign in_window = (beam_range >= window_start) & (beam_range <= window_end);

  assign magnitude_i = beam_i[28] ? (~beam_i + 29'd1) : beam_i;
  assign magnitude_q = beam_q[28] ? (~beam_q + 29'd1) : beam_q;

  // Bit 15 is the half bit and bits 14:0 hold every bit below it, since the shift is at most 15
  assign aligned_i = {magnitude_i, 16'd0} >> cfg_beam_shift;
  assign aligned_q = {magnitude_q, 16'd0} >> cfg_beam_shift;

  logic        control_1_clk;
  logic        data_1_clk;
  logic        write_1_q;
  logic        first_1_q;
  logic        final_1_q;
  logic        last_1_q;
  logic [2:0]  zone_1_q;
  logic [6:0]  doppler_1_q;
  logic [15:0] truncated_i_1_q;
  logic [15:0] truncated_q_1_q;
  logic        over_i_1_q;
  logic        over_q_1_q;
  logic        half_i_1_q;
  logic        half_q_1_q;
  logic        sticky_i_1_q;
  logic        sticky_q_1_q;
  logic        negative_i_1_q;
  logic        negative_q_1_q;

  mdfe_clock_gate u_control_1_gate (
    .clk       (unit_clk),
    .enable    (advance & beam_valid),
    .scan_en   (scan_en),
    .gated_clk (control_1_clk)
  );

  always_ff @(posedge control_1_clk) begin
    write_1_q <= in_window;
    first_1_q <= beam_range == window_start;
    final_1_q <= beam_range == window_end;
    last_1_q <= beam_last;
    zone_1_q <= beam_zone;
    doppler_1_q <= beam_doppler;
  end

  mdfe_clock_gate u_data_1_gate (
    .clk       (unit_clk),
    .enable    (advance & beam_valid & in_window),
    .scan_en   (scan_en),
    .gated_clk (data_1_clk)
  );

  always_ff @(posedge data_1_clk) begin
    truncated_i_1_q <= aligned_i[31:16];
    truncated_q_1_q <= aligned_q[31:16];
    over_i_1_q <= |aligned_i[44:32];
    over_q_1_q <= |aligned_q[44:32];
    half_i_1_q <= aligned_i[15];
    half_q_1_q <= aligned_q[15];
    sticky_i_1_q <= |aligned_i[14:0];
    sticky_q_1_q <= |aligned_q[14:0];
    negative_i_1_q <= beam_i[28];
    negative_q_1_q <= beam_q[28];
  end

  // Stage 2: round half to even and saturate, as magnitudes
  function automatic logic [15:0] round_magnitude(
    input logic [15:0] truncated,
    input logic        over,
    input logic        half,
    input logic        sticky,
    input logic        negative
  );
    logic [16:0] rounded;
    rounded = {1'b0, truncated} + {16'd0, half & (sticky | truncated[0])};
    // A negative beam keeps 32768 itself, which is also its limit
    if (over | rounded[16] | rounded[15]) begin
      return negative ? 16'h8000 : 16'h7FFF;
    end
    return rounded[15:0];
  endfunction

  logic        control_2_clk;
  logic        data_2_clk;
  logic        write_2_q;
  logic        first_2_q;
  logic        final_2_q;
  logic        last_2_q;
  logic [2:0]  zone_2_q;
  logic [6:0]  doppler_2_q;
  logic [15:0] magnitude_i_2_q;
  logic [15:0] magnitude_q_2_q;

  mdfe_clock_gate u_control_2_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_1_q),
    .scan_en   (scan_en),
    .gated_clk (control_2_clk)
  );

  always_ff @(posedge control_2_clk) begin
    write_2_q <= write_1_q;
    first_2_q <= first_1_q;
    final_2_q <= final_1_q;
    last_2_q <= last_1_q;
    zone_2_q <= zone_1_q;
    doppler_2_q <= doppler_1_q;
  end

  mdfe_clock_gate u_data_2_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_1_q & write_1_q),
    .scan_en   (scan_en),
    .gated_clk (data_2_clk)
  );

  always_ff @(posedge data_2_clk) begin
    magnitude_i_2_q <= round_magnitude(truncated_i_1_q, over_i_1_q, half_i_1_q, sticky_i_1_q, negative_i_1_q);
    magnitude_q_2_q <= round_magnitude(truncated_q_1_q, over_q_1_q, half_q_1_q, sticky_q_1_q, negative_q_1_q);
  end

  // Profile read, issued from stage 2
  logic accumulate_read;
  logic read_request_0;
  logic read_request_1;
  logic read_pending_0_q;
  logic read_pending_1_q;

  assign accumulate_read = valid_2_q & write_2_q & ~first_2_q;
  assign read_request_0 = (accumulate_read & ~zone_2_q[2]) | drain_rd_access;
  assign read_request_1 = (accumulate_read & zone_2_q[2]) | drain_rd_access;

  assign prof_rd_access_0 = read_request_0 & advance;
  assign prof_rd_access_1 = read_request_1 & advance;
  assign prof_rd_addr = drain_rd_access ? drain_rd_addr : {zone_2_q[1:0], doppler_2_q};

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending_0_q <= 1'b0;
      read_pending_1_q <= 1'b0;
    end else if (advance) begin
      read_pending_0_q <= read_request_0;
      read_pending_1_q <= read_request_1;
    end
  end

  assign prof_capture_0 = read_pending_0_q & advance;
  assign prof_capture_1 = read_pending_1_q & advance;

  assign prof_rd_data0 = prof_rdata_0;
  assign prof_rd_data1 = prof_rdata_1;

  // Stage 3: byte products of both squares
  logic        control_3_clk;
  logic        data_3_clk;
  logic        write_3_q;
  logic        first_3_q;
  logic        final_3_q;
  logic        last_3_q;
  logic [2:0]  zone_3_q;
  logic [6:0]  doppler_3_q;
  logic [15:0] high_high_i_3_q;
  logic [15:0] high_low_i_3_q;
  logic [15:0] low_low_i_3_q;
  logic [15:0] high_high_q_3_q;
  logic [15:0] high_low_q_3_q;
  logic [15:0] low_low_q_3_q;

  mdfe_clock_gate u_control_3_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_2_q),
    .scan_en   (scan_en),
    .gated_clk (control_3_clk)
  );

  always_ff @(posedge control_3_clk) begin
    write_3_q <= write_2_q;
    first_3_q <= first_2_q;
    final_3_q <= final_2_q;
    last_3_q <= last_2_q;
    zone_3_q <= zone_2_q;
    doppler_3_q <= doppler_2_q;
  end

  mdfe_clock_gate u_data_3_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_2_q & write_2_q),
    .scan_en   (scan_en),
    .gated_clk (data_3_clk)
  );

  always_ff @(posedge data_3_clk) begin
    high_high_i_3_q <= magnitude_i_2_q[15:8] * magnitude_i_2_q[15:8];
    high_low_i_3_q <= magnitude_i_2_q[15:8] * magnitude_i_2_q[7:0];
    low_low_i_3_q <= magnitude_i_2_q[7:0] * magnitude_i_2_q[7:0];
    high_high_q_3_q <= magnitude_q_2_q[15:8] * magnitude_q_2_q[15:8];
    high_low_q_3_q <= magnitude_q_2_q[15:8] * magnitude_q_2_q[7:0];
    low_low_q_3_q <= magnitude_q_2_q[7:0] * magnitude_q_2_q[7:0];
  end

  // Stage 4: power, at most 2^31
  logic        control_4_clk;
  logic        data_4_clk;
  logic        write_4_q;
  logic        first_4_q;
  logic        final_4_q;
  logic        last_4_q;
  logic [2:0]  zone_4_q;
  logic [6:0]  doppler_4_q;
  logic [31:0] power_4_q;

  mdfe_clock_gate u_control_4_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_3_q),
    .scan_en   (scan_en),
    .gated_clk (control_4_clk)
  );

  always_ff @(posedge control_4_clk) begin
    write_4_q <= write_3_q;
    first_4_q <= first_3_q;
    final_4_q <= final_3_q;
    last_4_q <= last_3_q;
    zone_4_q <= zone_3_q;
    doppler_4_q <= doppler_3_q;
  end

  mdfe_clock_gate u_data_4_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_3_q & write_3_q),
    .scan_en   (scan_en),
    .gated_clk (data_4_clk)
  );

  always_ff @(posedge data_4_clk) begin
    power_4_q <= ({16'd0, high_high_i_3_q + high_high_q_3_q} << 16)
               + ({15'd0, {1'b0, high_low_i_3_q} + {1'b0, high_low_q_3_q}} << 9)
               + {15'd0, {1'b0, low_low_i_3_q} + {1'b0, low_low_q_3_q}};
  end

  // Stage 5: saturating add, held for the write
  logic [31:0] profile_old;
  logic [32:0] profile_sum;
  logic        sum_saturated;

  assign profile_old = zone_4_q[2] ? prof_rdata_1 : prof_rdata_0;
  assign profile_sum = {1'b0, profile_old} + {1'b0, power_4_q};
  assign sum_saturated = ~first_4_q & profile_sum[32];

  logic        control_5_clk;
  logic        data_5_clk;
  logic        write_5_q;
  logic        final_5_q;
  logic        last_5_q;
  logic [2:0]  zone_5_q;
  logic [6:0]  doppler_5_q;
  logic [31:0] profile_5_q;
  logic        saturated_5_q;

  mdfe_clock_gate u_control_5_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_4_q),
    .scan_en   (scan_en),
    .gated_clk (control_5_clk)
  );

  always_ff @(posedge control_5_clk) begin
    write_5_q <= write_4_q;
    final_5_q <= final_4_q;
    last_5_q <= last_4_q;
    zone_5_q <= zone_4_q;
    doppler_5_q <= doppler_4_q;
  end

  mdfe_clock_gate u_data_5_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_4_q & write_4_q),
    .scan_en   (scan_en),
    .gated_clk (data_5_clk)
  );

  always_ff @(posedge data_5_clk) begin
    if (first_4_q) begin
      profile_5_q <= power_4_q;
    end else if (profile_sum[32]) begin
      profile_5_q <= 32'hFFFF_FFFF;
    end else begin
      profile_5_q <= profile_sum[31:0];
    end
    saturated_5_q <= sum_saturated;
  end

  // Profile write
  logic profile_write;

  assign profile_write = valid_5_q & write_5_q;

  assign prof_wr_access_0 = profile_write & ~zone_5_q[2] & advance;
  assign prof_wr_access_1 = profile_write & zone_5_q[2] & advance;
  assign prof_wr_addr = {zone_5_q[1:0], doppler_5_q};
  assign prof_wr_data = profile_5_q;

  assign profile_done = valid_5_q & last_5_q;
  assign event_profile_saturated = profile_write & saturated_5_q & advance;

  // Zone maxima, upper halves only
  logic [15:0] maximum [8];
  logic [15:0] current_maximum;
  logic        maximum_raise;

  assign current_maximum = maximum[zone_5_q];
  assign maximum_raise = profile_write & final_5_q & (profile_5_q[31:16] > current_maximum);

  for (genvar zone = 0; zone < 8; zone++) begin : gen_zone
    logic        maximum_clk;
    logic [15:0] maximum_q;

    mdfe_clock_gate u_maximum_gate (
      .clk       (unit_clk),
      .enable    (advance & (frame_start | (maximum_raise & (zone_5_q == zone)))),
      .scan_en   (scan_en),
      .gated_clk (maximum_clk)
    );

    always_ff @(posedge maximum_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        maximum_q <= 16'd0;
      end else if (frame_start) begin
        maximum_q <= 16'd0;
      end else begin
        maximum_q <= profile_5_q[31:16];
      end
    end

    assign maximum[zone] = maximum_q;
    assign zone_max[32*zone +: 32] = {maximum_q, 16'd0};
    assign zone_empty[zone] = cfg_window_start[6*zone +: 6] > cfg_window_end[6*zone +: 6];
  end

  // Saturation flags
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      zone_saturated <= 8'd0;
    end else if (advance) begin
      if (frame_start) begin
        zone_saturated <= 8'd0;
      end else if (profile_write & saturated_5_q) begin
        zone_saturated[zone_5_q] <= 1'b1;
      end
    end
  end

  // Unit clock
  // The unit's clock tree is gated once more at its root, open whenever one of the gates or registers
  // below it loads, so that an idle unit draws nothing in its own tree. With the pipeline empty, no drain
  // read and no frame start, every register below would load the value that it holds.
  logic unit_enable;

  assign unit_enable = advance & (beam_valid | valid_1_q | valid_2_q | valid_3_q | valid_4_q | valid_5_q | frame_start
                                 | drain_rd_access | read_pending_0_q | read_pending_1_q);

  mdfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

endmodule
