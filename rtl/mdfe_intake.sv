// Stream intake, snapshot buffers, issue sequencer, memory clear and frame boundary arbiter
//
// Beats are framed as they are accepted at the pins, and cube cells and weight rows land two beats at
// a time in the landing buffer, which hands whole items on to the snapshot buffer. This capture side
// never waits for the stall: s_axis_tready is a register that stays high only while the buffers have
// room for two more beats, so every beat that is accepted finds a place. The issue side holds on the
// stall. It sends each cell to the lanes as eight beam operations and, for every eighth Doppler bin,
// nine covariance operations, writes weight rows in stream order, clears the memories after reset
// and BIST, and grants frame boundaries to readouts and BIST.

module mdfe_intake #(
  parameter  int LANES      = 16,
  localparam int GROUPS     = 16 / LANES,
  localparam int GROUP_BITS = (GROUPS == 4) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  stall,

  input  logic [191:0]          s_axis_tdata,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,
  input  logic [1:0]            s_axis_tuser,
  output logic                  s_axis_tready,

  input  logic                  back_busy,
  input  logic                  beam_busy,
  input  logic                  cov_busy,
  input  logic                  records_done,
  input  logic                  boundary_req_readout,
  output logic                  boundary_grant_readout,
  input  logic                  boundary_req_bist,
  output logic                  boundary_grant_bist,
  input  logic                  bist_pending,
  input  logic                  clear_start,
  output logic                  clear_active,
  output logic [8:0]            clear_addr,
  output logic                  frame_start,

  output logic                  weight_access,
  output logic                  weight_write,
  output logic [8:0]            weight_addr,
  output logic [383:0]          weight_wdata,

  output logic [383:0]          snapshot,
  output logic                  lane_load_recode,
  output logic                  lane_load_rotator,
  output logic [GROUP_BITS-1:0] lane_load_group,
  output logic                  lane_multiply,
  output logic                  lane_covariance_next,
  output logic                  lane_covariance_load,
  output logic [GROUP_BITS-1:0] lane_group,
  output logic                  lane_product,
  output logic                  lane_accumulate,
  output logic                  lane_accumulate_load,

  output logic                  sum_valid,
  output logic                  sum_group_first,
  output logic                  sum_group_last,
  output logic [2:0]            sum_zone,
  output logic [5:0]            sum_range,
  output logic [6:0]            sum_doppler,
  output logic                  sum_last,

  output logic                  writeback_start,
  output logic [1:0]            writeback_row,

  output logic                  event_cube_truncated,
  output logic                  event_framing_error,
  output logic                  event_weight_error,
  output logic                  event_stray_beat,
  output logic                  live_frame_active,
  output logic                  live_weights_invalid
);

  logic unit_clk;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_CUBE = 2'd1;
  localparam logic [1:0] MODE_ROWS = 2'd2;
  localparam logic [1:0] MODE_SKIP = 2'd3;

  logic ready_q;
  logic clear_active_q;
  logic grant_readout_q;
  logic grant_bist_q;

  // Framing of accepted beats

  logic        accept;
  logic [1:0]  mode_q;
  logic [13:0] count_q;
  logic [9:0]  rows_left_q;
  logic [8:0]  row_addr_q;
  logic [1:0]  mode_d;
  logic [13:0] count_d;
  logic [9:0]  rows_left_d;
  logic [8:0]  row_addr_d;
  logic        lands_low;
  logic        lands_high;
  logic        item_row;
  logic        item_packet_last;
  logic        truncated;
  logic        framing_error;
  logic        weight_error;
  logic        stray;

  assign accept = s_axis_tvalid & ready_q;

  logic beat_clk;

  mdfe_clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_comb begin
    mode_d = mode_q;
    count_d = count_q + 14'd1;
    rows_left_d = rows_left_q;
    row_addr_d = row_addr_q;
    lands_low = 1'b0;
    lands_high = 1'b0;
    item_row = 1'b0;
    item_packet_last = 1'b0;
    truncated = 1'b0;
    framing_error = 1'b0;
    weight_error = 1'b0;
    stray = 1'b0;
    case (mode_q)
      MODE_IDLE: begin
        if (s_axis_tuser[1]) begin
          count_d = 14'd0;
          rows_left_d = s_axis_tdata[18:9];
          row_addr_d = s_axis_tdata[8:0];
          if (s_axis_tdata[18:9] == 10'd0) begin
            weight_error = 1'b1;
            if (!s_axis_tlast) begin
              mode_d = MODE_SKIP;
            end
          end else if (s_axis_tlast) begin
            weight_error = 1'b1;
          end else begin
            mode_d = MODE_ROWS;
          end
        end else if (s_axis_tuser[0]) begin
          count_d = 14'd1;
          if (s_axis_tlast) begin
            truncated = 1'b1;
          end else begin
            mode_d = MODE_CUBE;
            lands_low = 1'b1;
          end
        end else begin
          stray = 1'b1;
        end
      end
      MODE_CUBE: begin
        lands_low = ~count_q[0] & ~s_axis_tlast;
        lands_high = count_q[0];
        if (&count_q) begin
          mode_d = MODE_IDLE;
          framing_error = ~s_axis_tlast;
        end else if (s_axis_tlast) begin
          mode_d = MODE_IDLE;
          truncated = 1'b1;
        end
      end
      MODE_ROWS: begin
        lands_low = ~count_q[0] & ~s_axis_tlast;
        lands_high = count_q[0];
        item_row = 1'b1;
        item_packet_last = count_q[0] & (rows_left_q == 10'd1);
        if (count_q[0]) begin
          rows_left_d = rows_left_q - 10'd1;
          row_addr_d = row_addr_q + 9'd1;
        end
        if (item_packet_last) begin
          mode_d = MODE_IDLE;
          weight_error = ~s_axis_tlast;
        end else if (s_axis_tlast) begin
          mode_d = MODE_IDLE;
          weight_error = 1'b1;
        end
      end
      default: begin
        if (s_axis_tlast) begin
          mode_d = MODE_IDLE;
        end
      end
    endcase
  end

  // Framing state loads on every accepted beat, so it shares the port register's gate
  always_ff @(posedge beat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mode_q <= MODE_IDLE;
      count_q <= 14'd0;
      rows_left_q <= 10'd0;
      row_addr_q <= 9'd0;
    end else begin
      mode_q <= mode_d;
      count_q <= count_d;
      rows_left_q <= rows_left_d;
      row_addr_q <= row_addr_d;
    end
  end

  // Framing events

  logic cube_truncated_q;
  logic framing_error_q;
  logic weight_error_q;
  logic stray_beat_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cube_truncated_q <= 1'b0;
      framing_error_q <= 1'b0;
      weight_error_q <= 1'b0;
      stray_beat_q <= 1'b0;
    end else begin
      cube_truncated_q <= accept & truncated;
      framing_error_q <= accept & framing_error;
      weight_error_q <= accept & weight_error;
      stray_beat_q <= accept & stray;
    end
  end

  assign event_cube_truncated = cube_truncated_q;
  assign event_framing_error = framing_error_q;
  assign event_weight_error = weight_error_q;
  assign event_stray_beat = stray_beat_q;

  // Port register

  logic [191:0] beat_q;
  logic         beat_row_q;
  logic         beat_packet_last_q;
  logic [12:0]  beat_meta_q;
  logic         beat_low_q;
  logic         beat_high_q;

  // Item tag: cell number for cube cells, write address for weight rows
  always_ff @(posedge beat_clk) begin
    beat_q <= s_axis_tdata;
    beat_row_q <= item_row;
    beat_packet_last_q <= item_packet_last;
    beat_meta_q <= item_row ? {4'd0, row_addr_q} : count_q[13:1];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_low_q <= 1'b0;
      beat_high_q <= 1'b0;
    end else begin
      beat_low_q <= accept & lands_low;
      beat_high_q <= accept & lands_high;
    end
  end

  // Landing buffer

  logic         landing_low_clk;
  logic         landing_high_clk;
  logic [191:0] landing_low_q;
  logic [191:0] landing_high_q;
  logic         landing_row_q;
  logic         landing_packet_last_q;
  logic [12:0]  landing_meta_q;
  logic [1:0]   landing_count_q;
  logic         move;

  mdfe_clock_gate u_gate_landing_low (
    .clk       (unit_clk),
    .enable    (beat_low_q),
    .scan_en   (scan_en),
    .gated_clk (landing_low_clk)
  );

  mdfe_clock_gate u_gate_landing_high (
    .clk       (unit_clk),
    .enable    (beat_high_q),
    .scan_en   (scan_en),
    .gated_clk (landing_high_clk)
  );

  always_ff @(posedge landing_low_clk) begin
    landing_low_q <= beat_q;
  end

  always_ff @(posedge landing_high_clk) begin
    landing_high_q <= beat_q;
    landing_row_q <= beat_row_q;
    landing_packet_last_q <= beat_packet_last_q;
    landing_meta_q <= beat_meta_q;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      landing_count_q <= 2'd0;
    end else if (beat_high_q) begin
      landing_count_q <= 2'd2;
    end else if (beat_low_q) begin
      landing_count_q <= 2'd1;
    end else if (move) begin
      landing_count_q <= 2'd0;
    end
  end

  // Snapshot buffer, the item at the head of the issue queue

  logic         snapshot_clk;
  logic [383:0] snapshot_q;
  logic         snapshot_row_q;
  logic         snapshot_packet_last_q;
  logic [12:0]  snapshot_meta_q;
  logic         snapshot_valid_q;
  logic         snapshot_taken_q;
  logic         release_item;
  logic         take_item;
  logic         ahead_ready;
  logic         ahead_taken_q;

  assign move = (landing_count_q == 2'd2) & (~snapshot_valid_q | release_item);

  mdfe_clock_gate u_gate_snapshot (
    .clk       (unit_clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= {landing_high_q, landing_low_q};
    snapshot_row_q <= landing_row_q;
    snapshot_packet_last_q <= landing_packet_last_q;
    snapshot_meta_q <= landing_meta_q;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_valid_q <= 1'b0;
      snapshot_taken_q <= 1'b0;
    end else if (move) begin
      snapshot_valid_q <= 1'b1;
      snapshot_taken_q <= ahead_taken_q | (take_item & ahead_ready);
    end else if (release_item) begin
      snapshot_valid_q <= 1'b0;
      snapshot_taken_q <= 1'b0;
    end else if (take_item) begin
      snapshot_taken_q <= 1'b1;
    end
  end

  assign snapshot = snapshot_q;

  // Input ready
  //
  // Counting the beat in the port register, both buffers must have room for the beat that may
  // arrive now and one more. We do not count on the issue side freeing room, because it holds on
  // the stall while this side does not. With BIST waiting, the input closes after the cube or packet
  // in progress, judged on the state that includes a beat accepted in this cycle.

  logic [2:0] free_beats;
  logic [2:0] needed_beats;
  logic       room;
  logic       closing;

  assign free_beats = 3'd4 - {1'b0, landing_count_q} - {1'b0, snapshot_valid_q, 1'b0};
  assign needed_beats = 3'd2 + {2'd0, beat_low_q | beat_high_q};
  assign room = free_beats >= needed_beats;
  assign closing = bist_pending & ((accept ? mode_d : mode_q) == MODE_IDLE);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~stall & room & ~closing & ~clear_active_q & ~grant_bist_q;
    end
  end

  assign s_axis_tready = ready_q;

  // Issue sequencer

  logic                  cell_busy_q;
  logic                  phase_cov_q;
  logic [2:0]            zone_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [3:0]            diagonal_q;
  logic [12:0]           cell_q;
  logic                  cube_open_q;
  logic                  row_end_pending_q;
  logic [1:0]            frames_q;
  logic                  weights_invalid_q;

  logic                  s1_valid_q;
  logic                  s1_row_q;
  logic                  s1_first_q;
  logic                  s1_packet_last_q;
  logic                  s1_release_q;
  logic                  s2_valid_q;
  logic                  s2_release_q;
  logic                  s3_valid_q;
  logic                  s4_valid_q;
  logic                  s5_valid_q;
  logic                  s5_cov_q;
  logic                  s5_row_end_q;
  logic [12:0]           s5_cell_q;
  logic                  writeback_start_q;

  logic                  head_ready;
  logic                  head_row;
  logic [12:0]           head_meta;
  logic                  head_first;
  logic                  snapshot_first;
  logic                  pipeline_idle;
  logic                  quiet;
  logic                  cube_ended;
  logic                  boundary;
  logic                  intake_empty;
  logic                  grant_bist_set;
  logic                  grant_readout_set;
  logic                  issue_open;
  logic                  readout_waiting;
  logic                  start_cell;
  logic                  start_row;
  logic                  cov_hold;
  logic                  continue_cell;
  logic                  issue_op;

  // With fewer than 16 lanes the next cell may start from the landing buffer (see the group loads below)
  assign head_ready = (snapshot_valid_q & ~snapshot_taken_q) | ahead_ready;
  assign head_row = snapshot_row_q & ~ahead_ready;
  assign head_meta = ahead_ready ? landing_meta_q : snapshot_meta_q;
  assign head_first = ~head_row & (head_meta == 13'd0);
  assign snapshot_first = ~snapshot_row_q & (snapshot_meta_q == 13'd0);

  assign pipeline_idle = ~s1_valid_q & ~s1_row_q & ~s2_valid_q & ~s3_valid_q & ~s4_valid_q & ~s5_valid_q &
                         ~writeback_start_q & ~beam_busy;
  assign quiet = ~cell_busy_q & pipeline_idle & ~back_busy & ~cov_busy & ~row_end_pending_q & ~clear_active_q;

  // A cube ends without its last cell when the next item is not one of its cells, or when nothing
  // more of it is on the way
  assign cube_ended = cube_open_q & ~cell_busy_q &
                      ((snapshot_valid_q & ~snapshot_taken_q & (snapshot_row_q | snapshot_first)) |
                       (~snapshot_valid_q & (landing_count_q != 2'd2) & ~beat_high_q & (mode_q != MODE_CUBE)));

  assign boundary = quiet & ~cube_open_q;
  assign intake_empty = ~ready_q & (mode_q == MODE_IDLE) & ~beat_low_q & ~beat_high_q &
                        (landing_count_q == 2'd0) & ~snapshot_valid_q;

  // BIST before a queued readout; a running readout keeps its grant
  assign grant_bist_set = boundary_req_bist & ~grant_readout_q & ~grant_bist_q & boundary & intake_empty;
  assign grant_readout_set = boundary_req_readout & ~boundary_req_bist & ~grant_readout_q & ~grant_bist_q & boundary;

  assign issue_open = ~clear_active_q & ~grant_readout_q & ~grant_bist_q & ~grant_bist_set & ~grant_readout_set;

  // A waiting readout takes the boundary before the next cube. With BIST waiting too, the cube goes
  // first, because BIST needs the intake empty.
  assign readout_waiting = boundary_req_readout & ~boundary_req_bist;

  assign start_cell = issue_open & ~cell_busy_q & head_ready & ~head_row &
                      (~head_first | (quiet & ~readout_waiting));
  assign start_row = issue_open & ~cell_busy_q & head_ready & head_row;

  // The write-back reads the rings, so no covariance operation may reach them before it ends
  assign cov_hold = row_end_pending_q | writeback_start_q | cov_busy;
  assign continue_cell = issue_open & cell_busy_q & ~(phase_cov_q & cov_hold);
  assign issue_op = start_cell | continue_cell;
  assign take_item = ~stall & (start_cell | start_row);

  // Operation fields

  logic [12:0] op_cell;
  logic        group_last;
  logic        cell_has_cov;
  logic        beam_done;
  logic        cov_done;
  logic        cell_done;
  logic        op_row_end;
  logic        op_load_recode;
  logic        op_load_rotator;
  logic        op_release;

  assign op_cell = start_cell ? head_meta : cell_q;
  assign group_last = (group_q == GROUP_BITS'(GROUPS - 1));
  assign cell_has_cov = (op_cell[2:0] == 3'd0);
  assign beam_done = ~phase_cov_q & (zone_q == 3'd7) & group_last;
  assign cov_done = phase_cov_q & (diagonal_q == 4'd8) & group_last;
  assign cell_done = (beam_done & ~cell_has_cov) | cov_done;
  assign op_row_end = cov_done & (op_cell[10:7] == 4'd15) & (op_cell[6:0] == 7'd120);

  // Snapshot loads: once per cell with 16 lanes, else once per channel group and pass
  if (GROUPS == 1) begin : g_single_load
    assign group_q = 1'b0;
    assign op_load_recode = start_cell;
    assign op_load_rotator = start_cell;
    assign op_release = start_cell;
    assign ahead_ready = 1'b0;
    assign ahead_taken_q = 1'b0;
  end else begin : g_group_load
    assign op_load_recode = ~phase_cov_q | (diagonal_q == 4'd0);
    assign op_load_rotator = phase_cov_q & (diagonal_q == 4'd0);
    assign op_release = cell_has_cov ? (phase_cov_q & (diagonal_q == 4'd0) & group_last) : beam_done;

    // A cell without covariance holds the snapshot buffer until its last operation has loaded the lanes
    // in S2. Once that operation has issued, the next cell may start from the landing buffer, because
    // its own first load reaches S2 one advancing cycle later, after the hand-over. Waiting for the
    // buffer would cost two cycles a cell. Weight rows still wait, as they are written from the
    // snapshot buffer in S1.
    assign ahead_ready = snapshot_valid_q & snapshot_taken_q & ~snapshot_row_q & ~ahead_taken_q &
                         ((s1_valid_q & s1_release_q) | (s2_valid_q & s2_release_q)) &
                         (landing_count_q == 2'd2) & ~landing_row_q;

    always_ff @(posedge unit_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ahead_taken_q <= 1'b0;
      end else if (move) begin
        ahead_taken_q <= 1'b0;
      end else if (take_item & ahead_ready) begin
        ahead_taken_q <= 1'b1;
      end
    end

    // Beam operations run through the groups of a zone, covariance passes through nine diagonals
    always_ff @(posedge unit_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        group_q <= '0;
      end else if (!stall & issue_op) begin
        if (cell_done | (~phase_cov_q & group_last)) begin
          group_q <= '0;
        end else if (~phase_cov_q | (diagonal_q == 4'd8)) begin
          group_q <= group_q + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cell_busy_q <= 1'b0;
      phase_cov_q <= 1'b0;
      zone_q <= 3'd0;
      diagonal_q <= 4'd0;
      cell_q <= 13'd0;
    end else if (!stall & issue_op) begin
      cell_q <= op_cell;
      if (cell_done) begin
        cell_busy_q <= 1'b0;
        phase_cov_q <= 1'b0;
        zone_q <= 3'd0;
        diagonal_q <= 4'd0;
      end else if (!phase_cov_q) begin
        cell_busy_q <= 1'b1;
        zone_q <= zone_q + {2'd0, group_last};
        phase_cov_q <= beam_done;
      end else if (diagonal_q == 4'd8) begin
        diagonal_q <= 4'd0;
      end else begin
        diagonal_q <= diagonal_q + 4'd1;
      end
    end
  end

  // Cube, write-back and frame state

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cube_open_q <= 1'b0;
      row_end_pending_q <= 1'b0;
    end else if (!stall) begin
      if (start_cell & head_first) begin
        cube_open_q <= 1'b1;
      end else if ((issue_op & cell_done & (&op_cell)) | cube_ended) begin
        cube_open_q <= 1'b0;
      end
      if (issue_op & op_row_end) begin
        row_end_pending_q <= 1'b1;
      end else if (writeback_start_q) begin
        row_end_pending_q <= 1'b0;
      end
    end
  end

  // Frames started and not yet finished: at most the one running and the one whose records are due
  logic frame_began;
  logic frame_aborted;

  assign frame_began = ~stall & start_cell & head_first;
  assign frame_aborted = ~stall & cube_ended;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames_q <= 2'd0;
    end else begin
      frames_q <= frames_q + {1'b0, frame_began} - {1'b0, frame_aborted} - {1'b0, records_done};
    end
  end

  assign live_frame_active = (frames_q != 2'd0);

  // Boundary grants

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_readout_q <= 1'b0;
      grant_bist_q <= 1'b0;
    end else if (!stall) begin
      grant_readout_q <= boundary_req_readout & (grant_readout_q | grant_readout_set);
      grant_bist_q <= boundary_req_bist & (grant_bist_q | grant_bist_set);
    end
  end

  assign boundary_grant_readout = grant_readout_q;
  assign boundary_grant_bist = grant_bist_q;

  // Weight memory port and memory clear
  //
  // The address register counts through the clear, which starts on leaving reset and on the pulse
  // from the BIST controller. That pulse is taken even in a stall, so that it is never lost.

  logic       weight_access_q;
  logic       weight_write_q;
  logic [8:0] weight_addr_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_active_q <= 1'b1;
      weight_access_q <= 1'b1;
      weight_write_q <= 1'b1;
      weight_addr_q <= 9'd0;
    end else if (clear_start) begin
      clear_active_q <= 1'b1;
      weight_access_q <= 1'b1;
      weight_write_q <= 1'b1;
      weight_addr_q <= 9'd0;
    end else if (!stall) begin
      if (clear_active_q) begin
        weight_addr_q <= weight_addr_q + 9'd1;
        if (&weight_addr_q) begin
          clear_active_q <= 1'b0;
          weight_access_q <= 1'b0;
          weight_write_q <= 1'b0;
        end
      end else begin
        weight_access_q <= (issue_op & ~phase_cov_q) | start_row;
        weight_write_q <= start_row;
        if (start_row) begin
          weight_addr_q <= snapshot_meta_q[8:0];
        end else if (issue_op) begin
          weight_addr_q <= {op_cell[12:7], zone_q};
        end
      end
    end
  end

  assign weight_access = weight_access_q & ~stall;
  assign weight_write = weight_write_q;
  assign weight_addr = weight_addr_q;
  assign weight_wdata = snapshot_q & {384{~clear_active_q}};
  assign clear_active = clear_active_q;
  assign clear_addr = weight_addr_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      weights_invalid_q <= 1'b1;
    end else if (clear_start) begin
      weights_invalid_q <= 1'b1;
    end else if (~stall & s1_row_q & s1_packet_last_q) begin
      weights_invalid_q <= 1'b0;
    end
  end

  assign live_weights_invalid = weights_invalid_q;

  // Operation pipeline: S1 addresses the weights, S2 loads the lanes' snapshot registers, S3 and S4
  // multiply, S5 accumulates covariance or enters the beam tree

  logic                  s1_clk;
  logic                  s1_cov_q;
  logic [2:0]            s1_zone_q;
  logic [12:0]           s1_cell_q;
  logic                  s1_row_end_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s1_valid_q <= 1'b0;
      s1_row_q <= 1'b0;
      s1_first_q <= 1'b0;
      s1_packet_last_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      writeback_start_q <= 1'b0;
    end else if (!stall) begin
      s1_valid_q <= issue_op;
      s1_row_q <= start_row;
      s1_first_q <= start_cell & head_first;
      s1_packet_last_q <= start_row & snapshot_packet_last_q;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
      writeback_start_q <= s5_valid_q & s5_cov_q & s5_row_end_q;
    end
  end

  mdfe_clock_gate u_gate_s1 (
    .clk       (unit_clk),
    .enable    (issue_op & ~stall),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_cov_q <= phase_cov_q;
    s1_release_q <= op_release;
    s1_zone_q <= zone_q;
    s1_cell_q <= op_cell;
    s1_row_end_q <= op_row_end;
  end

  logic        s2_clk;
  logic        s2_cov_q;
  logic [2:0]  s2_zone_q;
  logic [12:0] s2_cell_q;
  logic        s2_row_end_q;

  mdfe_clock_gate u_gate_s2 (
    .clk       (unit_clk),
    .enable    (s1_valid_q & ~stall),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_cov_q <= s1_cov_q;
    s2_release_q <= s1_release_q;
    s2_zone_q <= s1_zone_q;
    s2_cell_q <= s1_cell_q;
    s2_row_end_q <= s1_row_end_q;
  end

  logic        s3_clk;
  logic        s3_cov_q;
  logic [2:0]  s3_zone_q;
  logic [12:0] s3_cell_q;
  logic        s3_row_end_q;

  mdfe_clock_gate u_gate_s3 (
    .clk       (unit_clk),
    .enable    (s2_valid_q & ~stall),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_cov_q <= s2_cov_q;
    s3_zone_q <= s2_zone_q;
    s3_cell_q <= s2_cell_q;
    s3_row_end_q <= s2_row_end_q;
  end

  logic        s4_clk;
  logic        s4_cov_q;
  logic [2:0]  s4_zone_q;
  logic [12:0] s4_cell_q;
  logic        s4_row_end_q;

  mdfe_clock_gate u_gate_s4 (
    .clk       (unit_clk),
    .enable    (s3_valid_q & ~stall),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_cov_q <= s3_cov_q;
    s4_zone_q <= s3_zone_q;
    s4_cell_q <= s3_cell_q;
    s4_row_end_q <= s3_row_end_q;
  end

  logic       s5_clk;
  logic [2:0] s5_zone_q;
  logic       s5_accumulate_load_q;

  mdfe_clock_gate u_gate_s5 (
    .clk       (unit_clk),
    .enable    (s4_valid_q & ~stall),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_cov_q <= s4_cov_q;
    s5_zone_q <= s4_zone_q;
    s5_cell_q <= s4_cell_q;
    s5_row_end_q <= s4_row_end_q;
    s5_accumulate_load_q <= (s4_cell_q[10:7] == 4'd0) & (s4_cell_q[6:0] == 7'd0);
  end

  // Channel group of each stage, only with fewer than 16 lanes

  logic s5_group_first;
  logic s5_group_last;

  if (GROUPS == 1) begin : g_single_group
    // The first operation of a cell loads the lanes and frees the snapshot buffer
    assign lane_load_recode = s2_valid_q & s2_release_q;
    assign lane_load_rotator = s2_valid_q & s2_release_q;
    assign lane_load_group = 1'b0;
    assign lane_group = 1'b0;
    assign s5_group_first = 1'b1;
    assign s5_group_last = 1'b1;
  end else begin : g_group
    logic                  s1_load_recode_q;
    logic                  s1_load_rotator_q;
    logic                  s2_load_recode_q;
    logic                  s2_load_rotator_q;
    logic [GROUP_BITS-1:0] s1_group_q;
    logic [GROUP_BITS-1:0] s2_group_q;
    logic [GROUP_BITS-1:0] s3_group_q;
    logic [GROUP_BITS-1:0] s4_group_q;
    logic [GROUP_BITS-1:0] s5_group_q;

    always_ff @(posedge s1_clk) begin
      s1_group_q <= group_q;
      s1_load_recode_q <= op_load_recode;
      s1_load_rotator_q <= op_load_rotator;
    end

    always_ff @(posedge s2_clk) begin
      s2_group_q <= s1_group_q;
      s2_load_recode_q <= s1_load_recode_q;
      s2_load_rotator_q <= s1_load_rotator_q;
    end

    always_ff @(posedge s3_clk) begin
      s3_group_q <= s2_group_q;
    end

    always_ff @(posedge s4_clk) begin
      s4_group_q <= s3_group_q;
    end

    always_ff @(posedge s5_clk) begin
      s5_group_q <= s4_group_q;
    end

    assign lane_load_recode = s2_valid_q & s2_load_recode_q;
    assign lane_load_rotator = s2_valid_q & s2_load_rotator_q;
    assign lane_load_group = s2_group_q;
    assign lane_group = s3_group_q;
    assign s5_group_first = (s5_group_q == '0);
    assign s5_group_last = (s5_group_q == GROUP_BITS'(GROUPS - 1));
  end

  // The snapshot buffer is free once the lanes have taken their last load of the cell, and a weight
  // row once it is written
  assign release_item = ~stall & ((s2_valid_q & s2_release_q) | s1_row_q);

  // Lane and tree controls

  assign lane_multiply = s3_valid_q;
  // Each lane keeps its own copy of the stage-3 operation, so the operand select has no die-wide fan-out
  assign lane_covariance_next = s2_cov_q;
  assign lane_covariance_load = s2_valid_q;
  assign lane_product = s4_valid_q;
  assign lane_accumulate = s5_valid_q & s5_cov_q;
  // First covariance cell of a cabin row, decoded a stage early for its fan-out to every lane
  assign lane_accumulate_load = s5_accumulate_load_q;

  assign sum_valid = s5_valid_q & ~s5_cov_q;
  assign sum_group_first = s5_group_first;
  assign sum_group_last = s5_group_last;
  assign sum_zone = s5_zone_q;
  assign sum_range = s5_cell_q[12:7];
  assign sum_doppler = s5_cell_q[6:0];
  assign sum_last = (&s5_cell_q) & (s5_zone_q == 3'd7) & s5_group_last;

  // Write-back request, held through a stall

  logic [1:0] writeback_row_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      writeback_row_q <= 2'd0;
    end else if (~stall & s5_valid_q & s5_cov_q & s5_row_end_q) begin
      writeback_row_q <= s5_cell_q[12:11];
    end
  end

  assign writeback_start = writeback_start_q;
  assign writeback_row = writeback_row_q;

  assign frame_start = s1_valid_q & s1_first_q & ~stall;

  // Unit clock
  // The unit's clock tree is gated once more at its root. It is open whenever one of the gates below it
  // is, or a control register clocked from it directly can change, so that an idle unit draws nothing
  // in its own tree.
  logic unit_enable;

  logic pipeline_busy;
  logic control_busy;

  assign pipeline_busy = issue_op | start_row | s1_valid_q | s1_row_q | s2_valid_q | s3_valid_q | s4_valid_q
                       | s5_valid_q | writeback_start_q;

  // A register that falls when it is next loaded keeps the gate open itself (weight port, grants)
  assign control_busy = cube_ended | clear_active_q | weight_access_q | weight_write_q | grant_readout_q | grant_bist_q
                      | boundary_req_readout | boundary_req_bist;

  // The clear pulse and the frame count are taken even in a stall
  assign unit_enable = ((pipeline_busy | control_busy) & ~stall) | beat_low_q | beat_high_q | move | clear_start
                     | records_done;

  mdfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

endmodule
