// BIST unit behind the core reset synchronizer, with the single-port access seen as the macro takes it

module mbist_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic         bist_active,
  output logic         bist_pending,
  output logic         boundary_req_bist,
  input  logic         boundary_grant_bist,
  output logic         clear_start,
  input  logic         clear_active,
  output logic         mem_hold,
  output logic         bist_en,
  output logic         sp_bist_access_taken,
  output logic         sp_bist_write,
  output logic [8:0]   sp_bist_addr,
  output logic [63:0]  sp_bist_wdata,
  input  logic [639:0] sp_rdata,
  output logic         dp_bist_wr_access,
  output logic [8:0]   dp_bist_wr_addr,
  output logic [31:0]  dp_bist_wr_data,
  output logic         dp_bist_rd_access,
  output logic [8:0]   dp_bist_rd_addr,
  input  logic [63:0]  dp_rdata
);

  logic core_rst_n;
  logic sp_bist_access;

  mdfe_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  mdfe_mbist u_mbist (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_active         (bist_active),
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
    .sp_rdata            (sp_rdata),
    .dp_bist_wr_access   (dp_bist_wr_access),
    .dp_bist_wr_addr     (dp_bist_wr_addr),
    .dp_bist_wr_data     (dp_bist_wr_data),
    .dp_bist_rd_access   (dp_bist_rd_access),
    .dp_bist_rd_addr     (dp_bist_rd_addr),
    .dp_rdata            (dp_rdata)
  );

  // The macro takes A_BIST_MEN only while A_BIST_EN is high
  assign sp_bist_access_taken = sp_bist_access & bist_en;

endmodule
