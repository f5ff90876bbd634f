// Register port, configuration sets and the crossings between reg_clk and clk
//
// The register port runs on reg_clk and keeps the shadow configuration. Commands and STATUS
// clears cross to the core through a request/acknowledge handshake whose payload stays put
// while the request is up. The core copies the shadow into staging when a request arrives
// and moves staging into the working set at frame start. A second handshake runs without
// pause the other way and copies the core's status into the register domain. Each domain
// sees the other's reset through a reset synchronizer, samples it once, and then clears its
// own end of both handshakes, so no decision ever rests on a flop cleared in mid-cycle.

module mdfe_regs #(
  parameter int LANES = 16
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        frame_start,
  output logic [3:0]  cfg_beam_shift,
  output logic [47:0] cfg_window_start,
  output logic [47:0] cfg_window_end,
  output logic [23:0] cfg_alpha,
  output logic [23:0] cfg_beta,
  output logic        cmd_cov_readout,
  output logic        cmd_hist_readout,

  input  logic        live_readout_pending,
  input  logic        live_frame_active,
  input  logic        live_bist_active,
  input  logic        live_weights_invalid,
  input  logic [15:0] frame_count,
  input  logic        event_cube_truncated,
  input  logic        event_framing_error,
  input  logic        event_weight_error,
  input  logic        event_stray_beat,
  input  logic        event_profile_saturated,
  input  logic        event_covariance_saturated
);

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h4D444645;
  localparam logic [7:0]  VERSION = 8'd1;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_INFO = 10'd1;
  localparam logic [9:0] WORD_COMMAND = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_BEAM_SHIFT = 10'd4;
  localparam logic [6:0] WORD_ZONE_WINDOW = 7'd1;
  localparam logic [7:0] WORD_GAIN = 8'd4;

  // Configuration defaults
  localparam logic [3:0]  DEFAULT_BEAM_SHIFT = 4'd13;
  localparam logic [47:0] DEFAULT_WINDOW_START = {6'd56, 6'd48, 6'd40, 6'd32, 6'd24, 6'd16, 6'd8, 6'd0};
  localparam logic [47:0] DEFAULT_WINDOW_END = {6'd63, 6'd55, 6'd47, 6'd39, 6'd31, 6'd23, 6'd15, 6'd7};
  localparam logic [23:0] DEFAULT_ALPHA = {3{8'd64}};
  localparam logic [23:0] DEFAULT_BETA = {3{8'd8}};

  // Register-domain resets
  logic reg_domain_rst_n;
  logic core_seen_rst_n;
  logic status_copy_rst_n;
  logic core_reset_q;

  mdfe_reset_sync u_reset_sync_reg (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_domain_rst_n)
  );

  mdfe_reset_sync u_reset_sync_core_seen (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_seen_rst_n)
  );

  // The status copy, its valid flag and the flag suppression are reset by reg_rst_n, asynchronously, and
  // by the core reset as the register domain sees it, synchronously: the synchronizer's data input is
  // that view of the core reset, so the copy is cleared two reg_clk edges after core_seen_rst_n falls and
  // never in the middle of a cycle. In test mode both reset pins reset it, as before (specification,
  // section "Reset scheme").
  mdfe_reset_sync_clear u_reset_sync_status (
    .clk        (reg_clk),
    .rst_n_in   (reg_rst_n),
    .clear_n    (core_seen_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (reg_rst_n & rst_n),
    .rst_n_out  (status_copy_rst_n)
  );

  // The core reset asserts without regard to reg_clk, so it is sampled once here and every
  // decision below uses this flop.
  always_ff @(posedge reg_clk or negedge reg_domain_rst_n) begin
    if (!reg_domain_rst_n) begin
      core_reset_q <= 1'b1;
    end else begin
      core_reset_q <= ~core_seen_rst_n;
    end
  end

  // Port registers
  logic        request_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge reg_clk or negedge reg_domain_rst_n) begin
    if (!reg_domain_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q   <= reg_we;
    address_q <= reg_addr[11:2];
    wdata_q   <= reg_wdata;
  end

  // Address decode
  logic is_command;
  logic is_status;
  logic is_beam_shift;
  logic is_zone_window;
  logic is_gain;
  logic [2:0] zone_index;
  logic [1:0] gain_index;

  assign is_command     = address_q == WORD_COMMAND;
  assign is_status      = address_q == WORD_STATUS;
  assign is_beam_shift  = address_q == WORD_BEAM_SHIFT;
  assign is_zone_window = address_q[9:3] == WORD_ZONE_WINDOW;
  assign is_gain        = (address_q[9:2] == WORD_GAIN) & (address_q[1:0] != 2'd3);
  assign zone_index     = address_q[2:0];
  assign gain_index     = address_q[1:0];

  // Access control
  logic       reg_ack_q;
  logic       ack_prev_q;
  logic       cmd_req_q;
  logic       cmd_ack_sync;
  logic [3:0] cmd_command_q;
  logic [5:0] cmd_flag_clear_q;
  logic       command_busy;
  logic       apply_busy;
  logic       crossing_write;
  logic       config_write;
  logic       access_open;
  logic       access_hold;
  logic       access_fire;
  logic       crossing_start;
  logic       crossing_end;
  logic       shadow_write;
  logic       load_defaults;
  logic       status_read_hold;

  assign command_busy   = cmd_req_q | cmd_ack_sync;
  assign apply_busy     = command_busy & cmd_command_q[0];
  assign crossing_write = write_q & ((is_command & (|wdata_q[3:0])) | (is_status & (|wdata_q[14:9])));
  assign config_write   = write_q & (is_beam_shift | is_zone_window | is_gain);

  // The request seen in the cycle after an acknowledge is the one just completed
  assign access_open    = request_q & ~reg_ack_q & ~ack_prev_q & ~cmd_req_q;
  assign access_hold    = (config_write & apply_busy) | (crossing_write & ~core_reset_q & command_busy)
                        | status_read_hold;
  assign access_fire    = access_open & ~access_hold;
  assign crossing_start = access_fire & crossing_write & ~core_reset_q;
  assign crossing_end   = cmd_req_q & (core_reset_q | cmd_ack_sync);
  assign shadow_write   = access_fire & config_write;

  always_ff @(posedge reg_clk or negedge reg_domain_rst_n) begin
    if (!reg_domain_rst_n) begin
      reg_ack_q  <= 1'b0;
      ack_prev_q <= 1'b0;
      cmd_req_q  <= 1'b0;
    end else begin
      reg_ack_q  <= (access_fire & ~crossing_start) | crossing_end;
      ack_prev_q <= reg_ack_q;
      if (crossing_start) begin
        cmd_req_q <= 1'b1;
      end else if (crossing_end) begin
        cmd_req_q <= 1'b0;
      end
    end
  end

  assign reg_ack = reg_ack_q;

  // Crossing payload
  logic payload_clk;

  mdfe_clock_gate u_payload_gate (
    .clk       (reg_clk),
    .enable    (crossing_start),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    cmd_command_q    <= {4{is_command}} & wdata_q[3:0];
    cmd_flag_clear_q <= {6{is_status}} & wdata_q[14:9];
  end

  // Command dropped flag
  logic command_dropped_q;
  logic dropped_set;
  logic dropped_clear;

  assign dropped_set   = (access_fire & write_q & is_command & (|wdata_q[3:0]) & core_reset_q)
                       | (crossing_end & core_reset_q & (|cmd_command_q));
  assign dropped_clear = access_fire & write_q & ((is_status & wdata_q[8]) | (is_command & wdata_q[3]));

  always_ff @(posedge reg_clk or negedge reg_domain_rst_n) begin
    if (!reg_domain_rst_n) begin
      command_dropped_q <= 1'b0;
    end else begin
      command_dropped_q <= dropped_set | (command_dropped_q & ~dropped_clear);
    end
  end

  // Shadow configuration
  //
  // The shadow has no asynchronous reset. It keeps its value through a reset of the register
  // domain, so a core taking an apply at that moment copies a complete set, and it loads the
  // defaults in the first cycle after the reset ends, long after the request has fallen.
  logic [3:0]  shadow_beam_shift_q;
  logic [47:0] shadow_window_start_q;
  logic [47:0] shadow_window_end_q;
  logic [23:0] shadow_alpha_q;
  logic [23:0] shadow_beta_q;

  // The synchronized reset itself keeps the load off while the domain is in reset
  logic defaults_loaded_q;

  always_ff @(posedge reg_clk or negedge reg_domain_rst_n) begin
    if (!reg_domain_rst_n) begin
      defaults_loaded_q <= 1'b0;
    end else begin
      defaults_loaded_q <= 1'b1;
    end
  end

  assign load_defaults = reg_domain_rst_n & ~defaults_loaded_q;

  logic beam_shift_clk;

  mdfe_clock_gate u_beam_shift_gate (
    .clk       (reg_clk),
    .enable    (load_defaults | (shadow_write & is_beam_shift)),
    .scan_en   (scan_en),
    .gated_clk (beam_shift_clk)
  );

  always_ff @(posedge beam_shift_clk) begin
    shadow_beam_shift_q <= load_defaults ? DEFAULT_BEAM_SHIFT : wdata_q[3:0];
  end

  for (genvar z = 0; z < 8; z++) begin : gen_zone
    logic       window_clk;
    logic [5:0] start_q;
    logic [5:0] end_q;

    mdfe_clock_gate u_window_gate (
      .clk       (reg_clk),
      .enable    (load_defaults | (shadow_write & is_zone_window & (zone_index == z))),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
      start_q <= load_defaults ? DEFAULT_WINDOW_START[6 * z +: 6] : wdata_q[5:0];
      end_q   <= load_defaults ? DEFAULT_WINDOW_END[6 * z +: 6] : wdata_q[13:8];
    end

    assign shadow_window_start_q[6 * z +: 6] = start_q;
    assign shadow_window_end_q[6 * z +: 6]   = end_q;
  end

  for (genvar g = 0; g < 3; g++) begin : gen_gain
    logic       gain_clk;
    logic [7:0] alpha_q;
    logic [7:0] beta_q;

    mdfe_clock_gate u_gain_gate (
      .clk       (reg_clk),
      .enable    (load_defaults | (shadow_write & is_gain & (gain_index == g))),
      .scan_en   (scan_en),
      .gated_clk (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      alpha_q <= load_defaults ? DEFAULT_ALPHA[8 * g +: 8] : wdata_q[7:0];
      beta_q  <= load_defaults ? DEFAULT_BETA[8 * g +: 8] : wdata_q[15:8];
    end

    assign shadow_alpha_q[8 * g +: 8] = alpha_q;
    assign shadow_beta_q[8 * g +: 8]  = beta_q;
  end

  // Status copy from the core
  logic        status_req_q;
  logic        status_req_sync;
  logic        status_ack_q;
  logic        status_take;
  logic [26:0] status_data_q;
  logic [26:0] status_copy_q;
  logic        status_copy_clk;

  mdfe_sync u_sync_status_req (
    .clk   (reg_clk),
    .rst_n (reg_domain_rst_n),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  assign status_take = status_req_sync & ~status_ack_q & ~core_reset_q;

  always_ff @(posedge reg_clk or negedge reg_domain_rst_n) begin
    if (!reg_domain_rst_n) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync & ~core_reset_q;
    end
  end

  mdfe_clock_gate u_status_copy_gate (
    .clk       (reg_clk),
    .enable    (status_take),
    .scan_en   (scan_en),
    .gated_clk (status_copy_clk)
  );

  // weights_invalid resets to 1 here as in the core, so a read of the cleared copy shows it set
  always_ff @(posedge status_copy_clk or negedge status_copy_rst_n) begin
    if (!status_copy_rst_n) begin
      status_copy_q <= 27'h0000010;
    end else begin
      status_copy_q <= status_data_q;
    end
  end

  // The copy is valid from the first status copy after its reset. A STATUS read waits for it while the
  // core is seen out of reset; while the core is seen in reset, a read waits until the copy has been
  // cleared. Every read thus shows either a copy taken after the last reset, or the core's reset values
  // with core_reset set (specification, section "Register port").
  logic status_valid_q;

  always_ff @(posedge status_copy_clk or negedge status_copy_rst_n) begin
    if (!status_copy_rst_n) begin
      status_valid_q <= 1'b0;
    end else begin
      status_valid_q <= 1'b1;
    end
  end

  assign status_read_hold = ~write_q & is_status & (core_reset_q ? status_copy_rst_n : ~status_valid_q);

  // Sticky flags just cleared in the core may still be set in the first status copy that
  // follows, so they are masked until the second copy after the clear arrives.
  logic [5:0] suppress_q;
  logic [1:0] suppress_count_q;
  logic       flag_clear_done;
  logic [5:0] flag_clear_mask;

  assign flag_clear_done = crossing_end & ~core_reset_q;
  assign flag_clear_mask = cmd_flag_clear_q | {6{cmd_command_q[3]}};

  always_ff @(posedge reg_clk or negedge status_copy_rst_n) begin
    if (!status_copy_rst_n) begin
      suppress_q       <= '0;
      suppress_count_q <= '0;
    end else if (flag_clear_done & (|flag_clear_mask)) begin
      suppress_q       <= suppress_q | flag_clear_mask;
      suppress_count_q <= 2'd2;
    end else if (status_take & (suppress_count_q != 2'd0)) begin
      suppress_count_q <= suppress_count_q - 2'd1;
      if (suppress_count_q == 2'd1) begin
        suppress_q <= '0;
      end
    end
  end

  // Read data
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        rdata_clk;
  logic [31:0] rdata_q;

  assign status_value = {status_copy_q[26:11],
                         1'b0,
                         status_copy_q[10:5] & ~suppress_q,
                         command_dropped_q,
                         1'b0,
                         status_copy_q[4:0],
                         command_busy,
                         core_reset_q};

  always_comb begin
    read_value = '0;
    if (address_q == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (address_q == WORD_INFO) begin
      read_value[4:0]  = 5'(LANES);
      read_value[15:8] = VERSION;
    end
    if (is_status) begin
      read_value = status_value;
    end
    if (is_beam_shift) begin
      read_value[3:0] = shadow_beam_shift_q;
    end
    if (is_zone_window) begin
      read_value[5:0]  = shadow_window_start_q[6 * zone_index +: 6];
      read_value[13:8] = shadow_window_end_q[6 * zone_index +: 6];
    end
    if (is_gain) begin
      read_value[7:0]  = shadow_alpha_q[8 * gain_index +: 8];
      read_value[15:8] = shadow_beta_q[8 * gain_index +: 8];
    end
  end

  mdfe_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (access_fire & ~write_q),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_domain_rst_n) begin
    if (!reg_domain_rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_value;
    end
  end

  assign reg_rdata = rdata_q;

  // Core side of the crossings
  logic reg_seen_rst_n;
  logic reg_alive_q;
  logic cmd_req_sync;
  logic cmd_ack_q;
  logic cmd_take;
  logic cmd_take_apply;

  mdfe_reset_sync u_reset_sync_reg_seen (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_seen_rst_n)
  );

  // Sampled once for the same reason as core_reset_q
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_alive_q <= 1'b0;
    end else begin
      reg_alive_q <= reg_seen_rst_n;
    end
  end

  mdfe_sync u_sync_cmd_req (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cmd_req_q),
    .q     (cmd_req_sync)
  );

  assign cmd_take       = cmd_req_sync & ~cmd_ack_q & reg_alive_q;
  assign cmd_take_apply = cmd_take & cmd_command_q[0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_ack_q <= 1'b0;
    end else begin
      cmd_ack_q <= cmd_req_sync & reg_alive_q;
    end
  end

  mdfe_sync u_sync_cmd_ack (
    .clk   (reg_clk),
    .rst_n (reg_domain_rst_n),
    .d     (cmd_ack_q),
    .q     (cmd_ack_sync)
  );

  // Staging configuration
  logic        staging_clk;
  logic [3:0]  staging_beam_shift_q;
  logic [47:0] staging_window_start_q;
  logic [47:0] staging_window_end_q;
  logic [23:0] staging_alpha_q;
  logic [23:0] staging_beta_q;

  mdfe_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (cmd_take_apply),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staging_beam_shift_q   <= DEFAULT_BEAM_SHIFT;
      staging_window_start_q <= DEFAULT_WINDOW_START;
      staging_window_end_q   <= DEFAULT_WINDOW_END;
      staging_alpha_q        <= DEFAULT_ALPHA;
      staging_beta_q         <= DEFAULT_BETA;
    end else begin
      staging_beam_shift_q   <= shadow_beam_shift_q;
      staging_window_start_q <= shadow_window_start_q;
      staging_window_end_q   <= shadow_window_end_q;
      staging_alpha_q        <= shadow_alpha_q;
      staging_beta_q         <= shadow_beta_q;
    end
  end

  // Working configuration
  //
  // An apply taken in the frame start cycle goes straight from the shadow into the working
  // set, so the cube issued in that cycle already uses it.
  logic apply_pending_q;
  logic working_load;
  logic working_clk;

  assign working_load = frame_start & (apply_pending_q | cmd_take_apply);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply_pending_q <= 1'b0;
    end else begin
      apply_pending_q <= (apply_pending_q | cmd_take_apply) & ~frame_start;
    end
  end

  mdfe_clock_gate u_working_gate (
    .clk       (clk),
    .enable    (working_load),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_beam_shift   <= DEFAULT_BEAM_SHIFT;
      cfg_window_start <= DEFAULT_WINDOW_START;
      cfg_window_end   <= DEFAULT_WINDOW_END;
      cfg_alpha        <= DEFAULT_ALPHA;
      cfg_beta         <= DEFAULT_BETA;
    end else if (cmd_take_apply) begin
      cfg_beam_shift   <= shadow_beam_shift_q;
      cfg_window_start <= shadow_window_start_q;
      cfg_window_end   <= shadow_window_end_q;
      cfg_alpha        <= shadow_alpha_q;
      cfg_beta         <= shadow_beta_q;
    end else begin
      cfg_beam_shift   <= staging_beam_shift_q;
      cfg_window_start <= staging_window_start_q;
      cfg_window_end   <= staging_window_end_q;
      cfg_alpha        <= staging_alpha_q;
      cfg_beta         <= staging_beta_q;
    end
  end

  // Readout commands
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_cov_readout  <= 1'b0;
      cmd_hist_readout <= 1'b0;
    end else begin
      cmd_cov_readout  <= cmd_take & cmd_command_q[1];
      cmd_hist_readout <= cmd_take & cmd_command_q[2];
    end
  end

  // Sticky core flags, an event wins over a clear in the same cycle
  logic [5:0] sticky_q;
  logic [5:0] sticky_events;
  logic [5:0] sticky_clear;

  assign sticky_events = {event_covariance_saturated,
                          event_profile_saturated,
                          event_stray_beat,
                          event_weight_error,
                          event_framing_error,
                          event_cube_truncated};
  assign sticky_clear  = {6{cmd_take}} & (cmd_flag_clear_q | {6{cmd_command_q[3]}});

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_events;
    end
  end

  // Status loop, a new sample whenever the acknowledge has fallen
  logic status_ack_sync;
  logic status_load;
  logic status_data_clk;

  mdfe_sync u_sync_status_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  assign status_load = ~status_req_q & ~status_ack_sync & reg_alive_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req_q <= 1'b0;
    end else begin
      status_req_q <= ~status_ack_sync & reg_alive_q;
    end
  end

  mdfe_clock_gate u_status_data_gate (
    .clk       (clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .gated_clk (status_data_clk)
  );

  always_ff @(posedge status_data_clk) begin
    status_data_q <= {frame_count,
                      sticky_q,
                      live_weights_invalid,
                      live_bist_active,
                      live_frame_active,
                      live_readout_pending,
                      apply_pending_q};
  end

endmodule
