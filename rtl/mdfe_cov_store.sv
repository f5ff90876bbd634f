// Covariance write-back, memory clear and readout port of the covariance memories
//
// At the end of a cabin row the lane rings are turned 72 times as one chain, two lanes a step, and
// every step writes the heads of lanes 0 and 1 (entries 16k + i of even and odd lanes) to the two
// memories at 72q + 8k + i/2. Write-back and clear writes go through registers here, while readout
// reads pass straight to the memories so that their data comes back two cycles after the request.

module mdfe_cov_store #(
  parameter  int LANES      = 16,
  localparam int GROUPS     = 16 / LANES,
  localparam int GROUP_BITS = (GROUPS == 4) ? 2 : 1,
  localparam int PAIR_BITS  = (LANES == 16) ? 3 : (LANES == 8) ? 2 : 1
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             stall,

  input  logic             writeback_start,
  input  logic [1:0]       writeback_row,
  output logic             writeback_shift,
  input  logic [47:0]      chain_even,
  input  logic [47:0]      chain_odd,
  input  logic [LANES-1:0] lane_saturated,
  output logic             cov_busy,
  output logic             event_covariance_saturated,

  input  logic             clear_active,
  input  logic [8:0]       clear_addr,

  input  logic             cov_rd_access,
  input  logic [8:0]       cov_rd_addr,
  output logic [63:0]      cov_rd_data0,
  output logic [63:0]      cov_rd_data1,

  output logic             cov_mem_access,
  output logic             cov_mem_write,
  output logic [8:0]       cov_mem_addr,
  output logic [63:0]      cov_mem_wdata0,
  output logic [63:0]      cov_mem_wdata1,
  output logic             cov_mem_capture,
  input  logic [63:0]      cov_mem_rdata0,
  input  logic [63:0]      cov_mem_rdata1
);

  logic unit_clk;

  // Write-back sequence: diagonal k fastest, then channel group, then lane pair

  logic                 active_q;
  logic [1:0]           row_q;
  logic [3:0]           diagonal_q;
  logic [PAIR_BITS-1:0] pair_q;
  logic [2:0]           entry_pair;
  logic                 pair_step;
  logic                 sequence_end;

  if (GROUPS == 1) begin : g_single
    assign entry_pair = pair_q;
    assign pair_step = (diagonal_q == 4'd8);
  end else begin : g_grouped
    logic [GROUP_BITS-1:0] group_q;

    assign entry_pair = {group_q, pair_q};
    assign pair_step = (diagonal_q == 4'd8) & (&group_q);

    always_ff @(posedge unit_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        group_q <= '0;
      end else if (!stall & active_q & (diagonal_q == 4'd8)) begin
        group_q <= group_q + 1'b1;
      end
    end
  end

  assign sequence_end = pair_step & (&pair_q);

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_q <= 1'b0;
      row_q <= 2'd0;
      diagonal_q <= 4'd0;
      pair_q <= '0;
    end else if (!stall) begin
      if (active_q) begin
        if (diagonal_q == 4'd8) begin
          diagonal_q <= 4'd0;
        end else begin
          diagonal_q <= diagonal_q + 4'd1;
        end
        if (pair_step) begin
          pair_q <= pair_q + 1'b1;
        end
        if (sequence_end) begin
          active_q <= 1'b0;
        end
      end else if (writeback_start) begin
        active_q <= 1'b1;
        row_q <= writeback_row;
      end
    end
  end

  assign writeback_shift = active_q;

  // Write register: write-back entries or zeros for the clear

  logic        write_q;
  logic [8:0]  write_addr_q;
  logic        data_clk;
  logic [47:0] data_even_q;
  logic [47:0] data_odd_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_q <= 1'b0;
      write_addr_q <= 9'd0;
    end else if (!stall) begin
      write_q <= active_q | clear_active;
      if (active_q) begin
        write_addr_q <= {row_q, 6'd0} + {3'd0, row_q, 3'd0} + {1'b0, diagonal_q, 3'd0} + {6'd0, entry_pair};
      end else begin
        write_addr_q <= clear_addr;
      end
    end
  end

  mdfe_clock_gate u_gate_data (
    .clk       (unit_clk),
    .enable    ((active_q | clear_active) & ~stall),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_even_q <= chain_even & {48{active_q}};
    data_odd_q <= chain_odd & {48{active_q}};
  end

  // Memory port, readout reads in the cycles without a write

  assign cov_mem_access = (write_q | cov_rd_access) & ~stall;
  assign cov_mem_write = write_q;
  assign cov_mem_addr = write_q ? write_addr_q : cov_rd_addr;
  assign cov_mem_wdata0 = {16'd0, data_even_q};
  assign cov_mem_wdata1 = {16'd0, data_odd_q};
  assign cov_mem_capture = ~stall;
  assign cov_rd_data0 = cov_mem_rdata0;
  assign cov_rd_data1 = cov_mem_rdata1;

  assign cov_busy = active_q | write_q;

  // Saturation event

  logic saturated_q;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= |lane_saturated;
    end
  end

  assign event_covariance_saturated = saturated_q;

  // Unit clock
  // Open whenever a register of the unit would load a new value: while a write-back or the clear runs, in
  // the cycle after it while the write register empties, and while a lane's saturation flag is up. The
  // write address may go stale while the gate is shut, but it is read only behind a write, which reloads it.
  logic unit_enable;

  assign unit_enable = (~stall & (active_q | writeback_start | clear_active | write_q)) | (|lane_saturated)
                     | saturated_q;

  mdfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

endmodule
