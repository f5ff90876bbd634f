// Output stream: stall register, record FIFO, readouts and the pin slice
//
// Feature records wait in the FIFO until a frame's packet is complete, so a packet leaves in one
// piece and never holds up a readout. Readouts are queued from the command pulses, take the frame
// boundary from the intake and run through a three-stage read pipeline, covariance first. Every
// word enters a two-entry slice at the pins, which moves on m_axis_tvalid and m_axis_tready
// directly, while everything behind it holds on the registered stall.

module mdfe_output (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         stall,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic         record_valid,
  input  logic [63:0]  record_data,
  input  logic         record_last,
  output logic         record_ready,

  input  logic         cmd_cov_readout,
  input  logic         cmd_hist_readout,
  output logic         live_readout_pending,
  output logic         boundary_req_readout,
  input  logic         boundary_grant_readout,

  output logic         cov_rd_access,
  output logic [8:0]   cov_rd_addr,
  input  logic [63:0]  cov_rd_data0,
  input  logic [63:0]  cov_rd_data1,

  output logic         hist_rd_access,
  output logic [8:0]   hist_rd_addr,
  input  logic [63:0]  hist_rd_data0,
  input  logic [63:0]  hist_rd_data1,
  input  logic [159:0] hist_exponent,
  input  logic [63:0]  hist_frame,
  input  logic [15:0]  frame_count
);

  logic unit_clk;

  // Stall register at the pin
  logic stall_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_q <= 1'b1;
    end else begin
      stall_q <= ~m_axis_tready;
    end
  end

  assign stall = stall_q;

  logic advance;

  assign advance = ~stall_q;

  // Record FIFO, one frame's packet
  logic [4:0]  fifo_count_q;
  logic [3:0]  fifo_write_q;
  logic [3:0]  fifo_read_q;
  logic        packet_ready_q;
  logic [64:0] fifo_entry [16];
  logic        fifo_push;
  logic        fifo_pop;
  logic [64:0] fifo_head;

  assign record_ready = ~fifo_count_q[4];
  assign fifo_push = record_valid & record_ready & advance;
  assign fifo_head = fifo_entry[fifo_read_q];

  for (genvar entry = 0; entry < 16; entry++) begin : gen_fifo
    logic        entry_clk;
    logic [64:0] entry_q;

    mdfe_clock_gate u_entry_gate (
      .clk       (unit_clk),
      .enable    (fifo_push & (fifo_write_q == entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {record_last, record_data};
    end

    assign fifo_entry[entry] = entry_q;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_count_q <= 5'd0;
      fifo_write_q <= 4'd0;
      fifo_read_q <= 4'd0;
      packet_ready_q <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= fifo_write_q + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q + 4'd1;
      end
      if (fifo_push & ~fifo_pop) begin
        fifo_count_q <= fifo_count_q + 5'd1;
      end else if (fifo_pop & ~fifo_push) begin
        fifo_count_q <= fifo_count_q - 5'd1;
      end
      if (fifo_push & record_last) begin
        packet_ready_q <= 1'b1;
      end else if (fifo_pop & fifo_head[64]) begin
        packet_ready_q <= 1'b0;
      end
    end
  end

  // Queued readouts
  // The command pulses do not wait for the stall, so they are taken in every cycle.
  logic cov_queued_q;
  logic hist_queued_q;
  logic cov_start;
  logic hist_start;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cov_queued_q <= 1'b0;
      hist_queued_q <= 1'b0;
    end else begin
      cov_queued_q <= cmd_cov_readout | (cov_queued_q & ~cov_start);
      hist_queued_q <= cmd_hist_readout | (hist_queued_q & ~hist_start);
    end
  end

  // Source of the stream
  typedef enum logic [1:0] {
    SOURCE_IDLE,
    SOURCE_RECORDS,
    SOURCE_COV,
    SOURCE_HIST
  } source_t;

  source_t source_q;
  logic    issue_q;
  logic    valid_1_q;
  logic    valid_2_q;
  logic    readout_running;
  logic    readout_drained;
  logic    source_free;

  assign readout_running = (source_q == SOURCE_COV) | (source_q == SOURCE_HIST);
  assign readout_drained = ~issue_q & ~valid_1_q & ~valid_2_q;
  assign source_free = (source_q == SOURCE_IDLE) | (readout_running & readout_drained);

  assign cov_start = advance & source_free & boundary_grant_readout & cov_queued_q;
  assign hist_start = advance & source_free & boundary_grant_readout & ~cov_queued_q & hist_queued_q;

  assign boundary_req_readout = cov_queued_q | hist_queued_q | readout_running;
  assign live_readout_pending = boundary_req_readout;

  assign fifo_pop = (source_q == SOURCE_RECORDS) & (fifo_count_q != 5'd0) & advance;

  // Readout counters: row or age, zone, entry or step
  logic [1:0] outer_q;
  logic [2:0] zone_q;
  logic [7:0] inner_q;
  logic [8:0] cov_addr_q;
  logic       issue_last;
  logic       hist_header;
  logic [1:0] hist_slot;

  assign hist_header = inner_q[5:0] == 6'd0;
  assign hist_slot = frame_count[1:0] + ~outer_q;
  assign issue_last = (source_q == SOURCE_COV) ? ((outer_q == 2'd3) & (inner_q == 8'd143))
                                               : ((outer_q == 2'd3) & (zone_q == 3'd7) & (inner_q[5:0] == 6'd32));

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_q <= SOURCE_IDLE;
      issue_q <= 1'b0;
      outer_q <= 2'd0;
      zone_q <= 3'd0;
      inner_q <= 8'd0;
      cov_addr_q <= 9'd0;
    end else if (advance) begin
      if (cov_start | hist_start) begin
        source_q <= cov_start ? SOURCE_COV : SOURCE_HIST;
        issue_q <= 1'b1;
        outer_q <= 2'd0;
        zone_q <= 3'd0;
        inner_q <= 8'd0;
        cov_addr_q <= 9'd0;
      end else if (source_free & packet_ready_q) begin
        source_q <= SOURCE_RECORDS;
      end else if (source_free) begin
        source_q <= SOURCE_IDLE;
      end else if ((source_q == SOURCE_RECORDS) & fifo_pop & fifo_head[64]) begin
        source_q <= SOURCE_IDLE;
      end else if (issue_q) begin
        if (issue_last) begin
          issue_q <= 1'b0;
        end
        if (source_q == SOURCE_COV) begin
          cov_addr_q <= cov_addr_q + {8'd0, inner_q[0]};
          if (inner_q == 8'd143) begin
            inner_q <= 8'd0;
            outer_q <= outer_q + 2'd1;
          end else begin
            inner_q <= inner_q + 8'd1;
          end
        end else begin
          if (inner_q[5:0] == 6'd32) begin
            inner_q <= 8'd0;
            zone_q <= zone_q + 3'd1;
            if (zone_q == 3'd7) begin
              outer_q <= outer_q + 2'd1;
            end
          end else begin
            inner_q <= inner_q + 8'd1;
          end
        end
      end
    end
  end

  // Reads, both memories at one address
  assign cov_rd_access = issue_q & (source_q == SOURCE_COV) & ~inner_q[0] & advance;
  assign cov_rd_addr = cov_addr_q;
  assign hist_rd_access = issue_q & (source_q == SOURCE_HIST) & ~hist_header & advance;
  assign hist_rd_addr = {hist_slot, zone_q[1:0], inner_q[4:0] - 5'd1};

  // Word tags through the read latency
  logic       tag_1_clk;
  logic       tag_2_clk;
  logic       last_1_q;
  logic       header_1_q;
  logic [1:0] outer_1_q;
  logic [2:0] zone_1_q;
  logic [7:0] inner_1_q;
  logic       last_2_q;
  logic       header_2_q;
  logic [1:0] outer_2_q;
  logic [2:0] zone_2_q;
  logic [7:0] inner_2_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
    end else if (advance) begin
      valid_1_q <= issue_q;
      valid_2_q <= valid_1_q;
    end
  end

  mdfe_clock_gate u_tag_1_gate (
    .clk       (unit_clk),
    .enable    (advance & issue_q),
    .scan_en   (scan_en),
    .gated_clk (tag_1_clk)
  );

  always_ff @(posedge tag_1_clk) begin
    last_1_q <= issue_last;
    header_1_q <= (source_q == SOURCE_HIST) & hist_header;
    outer_1_q <= outer_q;
    zone_1_q <= zone_q;
    inner_1_q <= inner_q;
  end

  mdfe_clock_gate u_tag_2_gate (
    .clk       (unit_clk),
    .enable    (advance & valid_1_q),
    .scan_en   (scan_en),
    .gated_clk (tag_2_clk)
  );

  always_ff @(posedge tag_2_clk) begin
    last_2_q <= last_1_q;
    header_2_q <= header_1_q;
    outer_2_q <= outer_1_q;
    zone_2_q <= zone_1_q;
    inner_2_q <= inner_1_q;
  end

  // Readout words
  logic [1:0]  header_slot;
  logic [4:0]  header_exponent;
  logic [15:0] header_frame;
  logic [47:0] cov_entry;
  logic [63:0] readout_word;

  assign header_slot = frame_count[1:0] + ~outer_2_q;
  assign header_exponent = hist_exponent[5*{header_slot, zone_2_q} +: 5];
  assign header_frame = hist_frame[16*header_slot +: 16];
  assign cov_entry = inner_2_q[0] ? cov_rd_data1[47:0] : cov_rd_data0[47:0];

  always_comb begin
    if (source_q == SOURCE_COV) begin
      readout_word = {6'd0, outer_2_q, inner_2_q, cov_entry};
    end else if (header_2_q) begin
      readout_word = {32'd0, header_frame, 2'd0, outer_2_q, 1'b0, zone_2_q, 3'd0, header_exponent};
    end else begin
      readout_word = zone_2_q[2] ? hist_rd_data1 : hist_rd_data0;
    end
  end

  // Word into the slice
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic [1:0]  push_user;

  assign push = fifo_pop | (valid_2_q & advance);
  assign push_data = (source_q == SOURCE_RECORDS) ? fifo_head[63:0] : readout_word;
  assign push_last = (source_q == SOURCE_RECORDS) ? fifo_head[64] : last_2_q;
  assign push_user = (source_q == SOURCE_COV) ? 2'd1 : ((source_q == SOURCE_HIST) ? 2'd2 : 2'd0);

  // Two-entry slice on the pins
  // A push needs m_axis_tready high in the previous cycle, so the word pushed just before a stall
  // always finds the second entry free.
  logic        pop;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        spare_last_q;
  logic [1:0]  spare_user_q;
  logic        front_load;
  logic        spare_load;
  logic        front_clk;
  logic        spare_clk;

  assign pop = m_axis_tvalid & m_axis_tready;
  assign front_load = (~m_axis_tvalid & push) | (pop & (push | spare_valid_q));
  assign spare_load = m_axis_tvalid & ~spare_valid_q & ~pop & push;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      m_axis_tvalid <= push | spare_valid_q | (m_axis_tvalid & ~pop);
      spare_valid_q <= spare_valid_q ? ~pop : spare_load;
    end
  end

  mdfe_clock_gate u_front_gate (
    .clk       (unit_clk),
    .enable    (front_load),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  always_ff @(posedge front_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_axis_tdata <= 64'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'd0;
    end else if (spare_valid_q) begin
      m_axis_tdata <= spare_data_q;
      m_axis_tlast <= spare_last_q;
      m_axis_tuser <= spare_user_q;
    end else begin
      m_axis_tdata <= push_data;
      m_axis_tlast <= push_last;
      m_axis_tuser <= push_user;
    end
  end

  mdfe_clock_gate u_spare_gate (
    .clk       (unit_clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= push_data;
    spare_last_q <= push_last;
    spare_user_q <= push_user;
  end

  // Unit clock
  // The unit's clock tree is gated once more at its root, open whenever one of the gates or registers
  // below it loads. The stall register and the valid flags of the slice see the pins, so they stay on the
  // free clock, and so does every term here.
  logic unit_enable;

  assign unit_enable = fifo_push | push | spare_valid_q | cov_start | hist_start | cmd_cov_readout | cmd_hist_readout
                     | (advance & ((source_q != SOURCE_IDLE) | packet_ready_q | issue_q | valid_1_q | valid_2_q));

  mdfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

endmodule
