// Moorland-MDFE micro-Doppler feature extractor

module mdfe #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [191:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  localparam int GROUPS     = 16 / LANES;
  localparam int GROUP_BITS = (GROUPS == 4) ? 2 : 1;
  localparam int WIDE       = 24 * GROUPS;

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // Core reset

  logic core_rst_n;

  mdfe_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Nets between units

  logic                  stall;
  logic                  mem_hold;
  logic                  frame_start;
  logic                  back_busy;
  logic                  beam_busy;
  logic                  cov_busy;
  logic                  records_done;
  logic                  boundary_req_readout;
  logic                  boundary_grant_readout;
  logic                  boundary_req_bist;
  logic                  boundary_grant_bist;
  logic                  bist_pending;
  logic                  clear_start;
  logic                  clear_active;
  logic [8:0]            clear_addr;

  logic                  weight_access;
  logic                  weight_write;
  logic [8:0]            weight_addr;
  logic [383:0]          weight_wdata;
  logic [383:0]          weight_rdata;

  logic [383:0]          snapshot;
  logic                  lane_load_recode;
  logic                  lane_load_rotator;
  logic [GROUP_BITS-1:0] lane_load_group;
  logic                  lane_multiply;
  logic                  lane_covariance_next;
  logic                  lane_covariance_load;
  logic [GROUP_BITS-1:0] lane_group;
  logic                  lane_product;
  logic                  lane_accumulate;
  logic                  lane_accumulate_load;
  logic                  writeback_shift;
  logic [LANES-1:0][WIDE-1:0] rotator;
  logic [LANES-1:0][47:0] chain;
  logic [25*LANES-1:0]   product_i;
  logic [25*LANES-1:0]   product_q;
  logic [LANES-1:0]      lane_saturated;

  logic                  sum_valid;
  logic                  sum_group_first;
  logic                  sum_group_last;
  logic [2:0]            sum_zone;
  logic [5:0]            sum_range;
  logic [6:0]            sum_doppler;
  logic                  sum_last;
  logic                  writeback_start;
  logic [1:0]            writeback_row;

  logic                  beam_valid;
  logic [28:0]           beam_i;
  logic [28:0]           beam_q;
  logic [2:0]            beam_zone;
  logic [5:0]            beam_range;
  logic [6:0]            beam_doppler;
  logic                  beam_last;

  logic                  cov_mem_access;
  logic                  cov_mem_write;
  logic [8:0]            cov_mem_addr;
  logic [63:0]           cov_mem_wdata0;
  logic [63:0]           cov_mem_wdata1;
  logic                  cov_mem_capture;
  logic [63:0]           cov_mem_rdata0;
  logic [63:0]           cov_mem_rdata1;
  logic                  cov_rd_access;
  logic [8:0]            cov_rd_addr;
  logic [63:0]           cov_rd_data0;
  logic [63:0]           cov_rd_data1;

  logic                  power_busy;
  logic                  profile_done;
  logic [255:0]          zone_max;
  logic [7:0]            zone_saturated;
  logic [7:0]            zone_empty;
  logic                  drain_rd_access;
  logic [8:0]            drain_rd_addr;
  logic [31:0]           prof_rd_data0;
  logic [31:0]           prof_rd_data1;
  logic                  prof_wr_access_0;
  logic                  prof_wr_access_1;
  logic [8:0]            prof_wr_addr;
  logic [31:0]           prof_wr_data;
  logic                  prof_rd_access_0;
  logic                  prof_rd_access_1;
  logic [8:0]            prof_rd_addr;
  logic                  prof_capture_0;
  logic                  prof_capture_1;
  logic [31:0]           prof_rdata_0;
  logic [31:0]           prof_rdata_1;

  logic                  drain_busy;
  logic                  drain_start;
  logic                  moment_valid;
  logic [2:0]            moment_zone;
  logic [22:0]           moment_m0;
  logic [29:0]           moment_m1;
  logic [34:0]           moment_m2;
  logic [4:0]            moment_exponent;
  logic                  moment_saturated;
  logic                  moment_empty;
  logic [15:0]           moment_frame;
  logic [15:0]           frame_count;
  logic [159:0]          hist_exponent;
  logic [63:0]           hist_frame;
  logic                  hist_rd_access;
  logic [8:0]            hist_rd_addr;
  logic [63:0]           hist_rd_data0;
  logic [63:0]           hist_rd_data1;
  logic                  hist_access;
  logic                  hist_write;
  logic [8:0]            hist_addr;
  logic [63:0]           hist_wdata_0;
  logic [63:0]           hist_wdata_1;
  logic                  hist_capture;
  logic [63:0]           hist_rdata_0;
  logic [63:0]           hist_rdata_1;

  logic                  record_valid;
  logic [63:0]           record_data;
  logic                  record_last;
  logic                  record_ready;

  logic [3:0]            cfg_beam_shift;
  logic [47:0]           cfg_window_start;
  logic [47:0]           cfg_window_end;
  logic [23:0]           cfg_alpha;
  logic [23:0]           cfg_beta;
  logic                  cmd_cov_readout;
  logic                  cmd_hist_readout;
  logic                  live_readout_pending;
  logic                  live_frame_active;
  logic                  live_bist_active;
  logic                  live_weights_invalid;
  logic                  event_cube_truncated;
  logic                  event_framing_error;
  logic                  event_weight_error;
  logic                  event_stray_beat;
  logic                  event_profile_saturated;
  logic                  event_covariance_saturated;

  logic                  bist_en;
  logic                  sp_bist_access;
  logic                  sp_bist_write;
  logic [8:0]            sp_bist_addr;
  logic [63:0]           sp_bist_wdata;
  logic                  dp_bist_wr_access;
  logic [8:0]            dp_bist_wr_addr;
  logic [31:0]           dp_bist_wr_data;
  logic                  dp_bist_rd_access;
  logic [8:0]            dp_bist_rd_addr;

  assign back_busy = power_busy | drain_busy;

  // Last record word of a frame, taken by the output FIFO
  assign records_done = record_valid & record_ready & record_last & ~stall;

  // Intake

  mdfe_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .stall                  (stall),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tready          (s_axis_tready),
    .back_busy              (back_busy),
    .beam_busy              (beam_busy),
    .cov_busy               (cov_busy),
    .records_done           (records_done),
    .boundary_req_readout   (boundary_req_readout),
    .boundary_grant_readout (boundary_grant_readout),
    .boundary_req_bist      (boundary_req_bist),
    .boundary_grant_bist    (boundary_grant_bist),
    .bist_pending           (bist_pending),
    .clear_start            (clear_start),
    .clear_active           (clear_active),
    .clear_addr             (clear_addr),
    .frame_start            (frame_start),
    .weight_access          (weight_access),
    .weight_write           (weight_write),
    .weight_addr            (weight_addr),
    .weight_wdata           (weight_wdata),
    .snapshot               (snapshot),
    .lane_load_recode       (lane_load_recode),
    .lane_load_rotator      (lane_load_rotator),
    .lane_load_group        (lane_load_group),
    .lane_multiply          (lane_multiply),
    .lane_covariance_next   (lane_covariance_next),
    .lane_covariance_load   (lane_covariance_load),
    .lane_group             (lane_group),
    .lane_product           (lane_product),
    .lane_accumulate        (lane_accumulate),
    .lane_accumulate_load   (lane_accumulate_load),
    .sum_valid              (sum_valid),
    .sum_group_first        (sum_group_first),
    .sum_group_last         (sum_group_last),
    .sum_zone               (sum_zone),
    .sum_range              (sum_range),
    .sum_doppler            (sum_doppler),
    .sum_last               (sum_last),
    .writeback_start        (writeback_start),
    .writeback_row          (writeback_row),
    .event_cube_truncated   (event_cube_truncated),
    .event_framing_error    (event_framing_error),
    .event_weight_error     (event_weight_error),
    .event_stray_beat       (event_stray_beat),
    .live_frame_active      (live_frame_active),
    .live_weights_invalid   (live_weights_invalid)
  );

  // Lane array clock
  // The lanes share their controls, so one gate at the root of their clock tree serves all sixteen. It is
  // open whenever a gate or register in any lane loads, and while a lane's saturation flag is set, so that
  // the flag falls in the next cycle as before.
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = ((lane_covariance_load | lane_load_recode | lane_load_rotator | lane_multiply | lane_product
                         | lane_accumulate | writeback_shift) & ~stall)
                     | (|lane_saturated);

  mdfe_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Lanes, in ring order
  //
  // Lane i takes channels i, i + LANES and so on. The rotator moves every value one channel down
  // the ring, so the last lane takes lane 0's stages, one channel group on.

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [WIDE-1:0] lane_snapshot;
    logic [WIDE-1:0] lane_weight;
    logic [WIDE-1:0] rotator_in;
    logic [47:0]     chain_in;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign lane_snapshot[24*group +: 24] = snapshot[24*(lane + LANES*group) +: 24];
      assign lane_weight[24*group +: 24] = weight_rdata[24*(lane + LANES*group) +: 24];
      if (lane < LANES - 1) begin : gen_next
        assign rotator_in[24*group +: 24] = rotator[lane+1][24*group +: 24];
      end else begin : gen_wrap
        assign rotator_in[24*group +: 24] = rotator[0][24*((group + 1) % GROUPS) +: 24];
      end
    end

    if (lane < LANES - 2) begin : gen_chain
      assign chain_in = chain[lane+2];
    end else begin : gen_chain_end
      assign chain_in = 48'd0;
    end

    mdfe_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk             (lane_clk),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .stall           (stall),
      .snapshot        (lane_snapshot),
      .weight          (lane_weight),
      .rotator_in      (rotator_in),
      .rotator_out     (rotator[lane]),
      .load_recode     (lane_load_recode),
      .load_rotator    (lane_load_rotator),
      .load_group      (lane_load_group),
      .multiply        (lane_multiply),
      .covariance_next (lane_covariance_next),
      .covariance_load (lane_covariance_load),
      .group           (lane_group),
      .product_enable  (lane_product),
      .accumulate      (lane_accumulate),
      .accumulate_load (lane_accumulate_load),
      .writeback_shift (writeback_shift),
      .chain_in        (chain_in),
      .chain_out       (chain[lane]),
      .product_i       (product_i[25*lane +: 25]),
      .product_q       (product_q[25*lane +: 25]),
      .saturated       (lane_saturated[lane])
    );
  end

  // Beam tree

  mdfe_beam_sum #(
    .LANES (LANES)
  ) u_beam_sum (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .product_i       (product_i),
    .product_q       (product_q),
    .sum_valid       (sum_valid),
    .sum_group_first (sum_group_first),
    .sum_group_last  (sum_group_last),
    .sum_zone        (sum_zone),
    .sum_range       (sum_range),
    .sum_doppler     (sum_doppler),
    .sum_last        (sum_last),
    .beam_valid      (beam_valid),
    .beam_i          (beam_i),
    .beam_q          (beam_q),
    .beam_zone       (beam_zone),
    .beam_range      (beam_range),
    .beam_doppler    (beam_doppler),
    .beam_last       (beam_last),
    .beam_busy       (beam_busy)
  );

  // Covariance store

  mdfe_cov_store #(
    .LANES (LANES)
  ) u_cov_store (
    .clk                        (clk),
    .core_rst_n                 (core_rst_n),
    .scan_en                    (scan_en),
    .stall                      (stall),
    .writeback_start            (writeback_start),
    .writeback_row              (writeback_row),
    .writeback_shift            (writeback_shift),
    .chain_even                 (chain[0]),
    .chain_odd                  (chain[1]),
    .lane_saturated             (lane_saturated),
    .cov_busy                   (cov_busy),
    .event_covariance_saturated (event_covariance_saturated),
    .clear_active               (clear_active),
    .clear_addr                 (clear_addr),
    .cov_rd_access              (cov_rd_access),
    .cov_rd_addr                (cov_rd_addr),
    .cov_rd_data0               (cov_rd_data0),
    .cov_rd_data1               (cov_rd_data1),
    .cov_mem_access             (cov_mem_access),
    .cov_mem_write              (cov_mem_write),
    .cov_mem_addr               (cov_mem_addr),
    .cov_mem_wdata0             (cov_mem_wdata0),
    .cov_mem_wdata1             (cov_mem_wdata1),
    .cov_mem_capture            (cov_mem_capture),
    .cov_mem_rdata0             (cov_mem_rdata0),
    .cov_mem_rdata1             (cov_mem_rdata1)
  );

  // Power and profiles

  mdfe_power u_power (
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .scan_en                 (scan_en),
    .stall                   (stall),
    .frame_start             (frame_start),
    .cfg_beam_shift          (cfg_beam_shift),
    .cfg_window_start        (cfg_window_start),
    .cfg_window_end          (cfg_window_end),
    .beam_valid              (beam_valid),
    .beam_i                  (beam_i),
    .beam_q                  (beam_q),
    .beam_zone               (beam_zone),
    .beam_range              (beam_range),
    .beam_doppler            (beam_doppler),
    .beam_last               (beam_last),
    .power_busy              (power_busy),
    .profile_done            (profile_done),
    .zone_max                (zone_max),
    .zone_saturated          (zone_saturated),
    .zone_empty              (zone_empty),
    .event_profile_saturated (event_profile_saturated),
    .drain_rd_access         (drain_rd_access),
    .drain_rd_addr           (drain_rd_addr),
    .prof_rd_data0           (prof_rd_data0),
    .prof_rd_data1           (prof_rd_data1),
    .prof_wr_access_0        (prof_wr_access_0),
    .prof_wr_access_1        (prof_wr_access_1),
    .prof_wr_addr            (prof_wr_addr),
    .prof_wr_data            (prof_wr_data),
    .prof_rd_access_0        (prof_rd_access_0),
    .prof_rd_access_1        (prof_rd_access_1),
    .prof_rd_addr            (prof_rd_addr),
    .prof_capture_0          (prof_capture_0),
    .prof_capture_1          (prof_capture_1),
    .prof_rdata_0            (prof_rdata_0),
    .prof_rdata_1            (prof_rdata_1)
  );

  // Frame end

  mdfe_frame_end u_frame_end (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .profile_done     (profile_done),
    .zone_max         (zone_max),
    .zone_saturated   (zone_saturated),
    .zone_empty       (zone_empty),
    .drain_rd_access  (drain_rd_access),
    .drain_rd_addr    (drain_rd_addr),
    .prof_rd_data0    (prof_rd_data0),
    .prof_rd_data1    (prof_rd_data1),
    .drain_busy       (drain_busy),
    .drain_start      (drain_start),
    .moment_valid     (moment_valid),
    .moment_zone      (moment_zone),
    .moment_m0        (moment_m0),
    .moment_m1        (moment_m1),
    .moment_m2        (moment_m2),
    .moment_exponent  (moment_exponent),
    .moment_saturated (moment_saturated),
    .moment_empty     (moment_empty),
    .moment_frame     (moment_frame),
    .frame_count      (frame_count),
    .hist_exponent    (hist_exponent),
    .hist_frame       (hist_frame),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .hist_rd_access   (hist_rd_access),
    .hist_rd_addr     (hist_rd_addr),
    .hist_rd_data0    (hist_rd_data0),
    .hist_rd_data1    (hist_rd_data1),
    .hist_access      (hist_access),
    .hist_write       (hist_write),
    .hist_addr        (hist_addr),
    .hist_wdata_0     (hist_wdata_0),
    .hist_wdata_1     (hist_wdata_1),
    .hist_capture     (hist_capture),
    .hist_rdata_0     (hist_rdata_0),
    .hist_rdata_1     (hist_rdata_1)
  );

  // Tracker

  mdfe_tracker u_tracker (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .drain_start      (drain_start),
    .cfg_alpha        (cfg_alpha),
    .cfg_beta         (cfg_beta),
    .moment_valid     (moment_valid),
    .moment_zone      (moment_zone),
    .moment_m0        (moment_m0),
    .moment_m1        (moment_m1),
    .moment_m2        (moment_m2),
    .moment_exponent  (moment_exponent),
    .moment_saturated (moment_saturated),
    .moment_empty     (moment_empty),
    .moment_frame     (moment_frame),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_last      (record_last),
    .record_ready     (record_ready)
  );

  // Output stream

  mdfe_output u_output (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .stall                  (stall),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tuser           (m_axis_tuser),
    .m_axis_tready          (m_axis_tready),
    .record_valid           (record_valid),
    .record_data            (record_data),
    .record_last            (record_last),
    .record_ready           (record_ready),
    .cmd_cov_readout        (cmd_cov_readout),
    .cmd_hist_readout       (cmd_hist_readout),
    .live_readout_pending   (live_readout_pending),
    .boundary_req_readout   (boundary_req_readout),
    .boundary_grant_readout (boundary_grant_readout),
    .cov_rd_access          (cov_rd_access),
    .cov_rd_addr            (cov_rd_addr),
    .cov_rd_data0           (cov_rd_data0),
    .cov_rd_data1           (cov_rd_data1),
    .hist_rd_access         (hist_rd_access),
    .hist_rd_addr           (hist_rd_addr),
    .hist_rd_data0          (hist_rd_data0),
    .hist_rd_data1          (hist_rd_data1),
    .hist_exponent          (hist_exponent),
    .hist_frame             (hist_frame),
    .frame_count            (frame_count)
  );

  // Register port

  mdfe_regs #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk                    (reg_clk),
    .reg_rst_n                  (reg_rst_n),
    .clk                        (clk),
    .rst_n                      (rst_n),
    .core_rst_n                 (core_rst_n),
    .test_mode                  (test_mode),
    .scan_en                    (scan_en),
    .reg_req                    (reg_req),
    .reg_we                     (reg_we),
    .reg_addr                   (reg_addr),
    .reg_wdata                  (reg_wdata),
    .reg_rdata                  (reg_rdata),
    .reg_ack                    (reg_ack),
    .frame_start                (frame_start),
    .cfg_beam_shift             (cfg_beam_shift),
    .cfg_window_start           (cfg_window_start),
    .cfg_window_end             (cfg_window_end),
    .cfg_alpha                  (cfg_alpha),
    .cfg_beta                   (cfg_beta),
    .cmd_cov_readout            (cmd_cov_readout),
    .cmd_hist_readout           (cmd_hist_readout),
    .live_readout_pending       (live_readout_pending),
    .live_frame_active          (live_frame_active),
    .live_bist_active           (live_bist_active),
    .live_weights_invalid       (live_weights_invalid),
    .frame_count                (frame_count),
    .event_cube_truncated       (event_cube_truncated),
    .event_framing_error        (event_framing_error),
    .event_weight_error         (event_weight_error),
    .event_stray_beat           (event_stray_beat),
    .event_profile_saturated    (event_profile_saturated),
    .event_covariance_saturated (event_covariance_saturated)
  );

  // Memory BIST

  mdfe_mbist u_mbist (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_active         (live_bist_active),
    .bist_pending        (bist_pending),
    .boundary_req_bist   (boundary_req_bist),
    .boundary_grant_bist (boundary_grant_bist),
    .clear_start         (clear_start),
    .clear_active        (clear_active),
    .mem_hold            (mem_hold),
    .bist_en             (bist_en),
    .sp_bist_access      (sp_bist_access),
    .sp_bist_write       (sp_bist_write),
    .sp_bist_addr        (sp_bist_addr),
    .sp_bist_wdata       (sp_bist_wdata),
    .sp_rdata            ({hist_rdata_1, hist_rdata_0, cov_mem_rdata1, cov_mem_rdata0, weight_rdata}),
    .dp_bist_wr_access   (dp_bist_wr_access),
    .dp_bist_wr_addr     (dp_bist_wr_addr),
    .dp_bist_wr_data     (dp_bist_wr_data),
    .dp_bist_rd_access   (dp_bist_rd_access),
    .dp_bist_rd_addr     (dp_bist_rd_addr),
    .dp_rdata            ({prof_rdata_1, prof_rdata_0})
  );

  // Weight memories, 64 bits of the 384-bit row each

  mdfe_sram_sp512x64 u_weight_mem_0 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (weight_access),
    .write       (weight_write),
    .addr        (weight_addr),
    .wdata       (weight_wdata[63:0]),
    .capture     (~stall),
    .rdata       (weight_rdata[63:0]),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  mdfe_sram_sp512x64 u_weight_mem_1 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (weight_access),
    .write       (weight_write),
    .addr        (weight_addr),
    .wdata       (weight_wdata[127:64]),
    .capture     (~stall),
    .rdata       (weight_rdata[127:64]),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  mdfe_sram_sp512x64 u_weight_mem_2 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (weight_access),
    .write       (weight_write),
    .addr        (weight_addr),
    .wdata       (weight_wdata[191:128]),
    .capture     (~stall),
    .rdata       (weight_rdata[191:128]),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  mdfe_sram_sp512x64 u_weight_mem_3 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (weight_access),
    .write       (weight_write),
    .addr        (weight_addr),
    .wdata       (weight_wdata[255:192]),
    .capture     (~stall),
    .rdata       (weight_rdata[255:192]),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  mdfe_sram_sp512x64 u_weight_mem_4 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (weight_access),
    .write       (weight_write),
    .addr        (weight_addr),
    .wdata       (weight_wdata[319:256]),
    .capture     (~stall),
    .rdata       (weight_rdata[319:256]),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  mdfe_sram_sp512x64 u_weight_mem_5 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (weight_access),
    .write       (weight_write),
    .addr        (weight_addr),
    .wdata       (weight_wdata[383:320]),
    .capture     (~stall),
    .rdata       (weight_rdata[383:320]),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  // Covariance memories, even entries in memory 0

  mdfe_sram_sp512x64 u_cov_mem_0 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (cov_mem_access),
    .write       (cov_mem_write),
    .addr        (cov_mem_addr),
    .wdata       (cov_mem_wdata0),
    .capture     (cov_mem_capture),
    .rdata       (cov_mem_rdata0),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  mdfe_sram_sp512x64 u_cov_mem_1 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (cov_mem_access),
    .write       (cov_mem_write),
    .addr        (cov_mem_addr),
    .wdata       (cov_mem_wdata1),
    .capture     (cov_mem_capture),
    .rdata       (cov_mem_rdata1),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  // Profile memories, zones 0 to 3 in memory 0

  mdfe_sram_dp512x32 u_prof_mem_0 (
    .clk            (clk),
    .scan_en        (scan_en),
    .mem_hold       (mem_hold),
    .wr_access      (prof_wr_access_0),
    .wr_addr        (prof_wr_addr),
    .wr_data        (prof_wr_data),
    .rd_access      (prof_rd_access_0),
    .rd_addr        (prof_rd_addr),
    .capture        (prof_capture_0),
    .rdata          (prof_rdata_0),
    .bist_en        (bist_en),
    .bist_wr_access (dp_bist_wr_access),
    .bist_wr_addr   (dp_bist_wr_addr),
    .bist_wr_data   (dp_bist_wr_data),
    .bist_rd_access (dp_bist_rd_access),
    .bist_rd_addr   (dp_bist_rd_addr)
  );

  mdfe_sram_dp512x32 u_prof_mem_1 (
    .clk            (clk),
    .scan_en        (scan_en),
    .mem_hold       (mem_hold),
    .wr_access      (prof_wr_access_1),
    .wr_addr        (prof_wr_addr),
    .wr_data        (prof_wr_data),
    .rd_access      (prof_rd_access_1),
    .rd_addr        (prof_rd_addr),
    .capture        (prof_capture_1),
    .rdata          (prof_rdata_1),
    .bist_en        (bist_en),
    .bist_wr_access (dp_bist_wr_access),
    .bist_wr_addr   (dp_bist_wr_addr),
    .bist_wr_data   (dp_bist_wr_data),
    .bist_rd_access (dp_bist_rd_access),
    .bist_rd_addr   (dp_bist_rd_addr)
  );

  // History memories, zones 0 to 3 in memory 0

  mdfe_sram_sp512x64 u_hist_mem_0 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (hist_access),
    .write       (hist_write),
    .addr        (hist_addr),
    .wdata       (hist_wdata_0),
    .capture     (hist_capture),
    .rdata       (hist_rdata_0),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

  mdfe_sram_sp512x64 u_hist_mem_1 (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .mem_hold    (mem_hold),
    .access      (hist_access),
    .write       (hist_write),
    .addr        (hist_addr),
    .wdata       (hist_wdata_1),
    .capture     (hist_capture),
    .rdata       (hist_rdata_1),
    .bist_en     (bist_en),
    .bist_access (sp_bist_access),
    .bist_write  (sp_bist_write),
    .bist_addr   (sp_bist_addr),
    .bist_wdata  (sp_bist_wdata)
  );

endmodule
