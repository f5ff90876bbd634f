// Reset synchronizer, asynchronous assertion and two-stage release

module mdfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 2'b00;
    end else begin
      stage_q[0] <= 1'b1;
      stage_q[1] <= stage_q[0];
    end
  end

  // Scan controls the reset directly from its pin
  assign rst_n_out = test_mode ? rst_n_in : stage_q[1];

endmodule

// Reset synchronizer with a synchronous clear: asserted at once by its raw reset, and two clock edges
// after clear_n falls; released two edges after both are high. clear_n may change at any time, since
// the first stage resolves it like any synchronizer's. In test mode the output is test_rst_n.
module mdfe_reset_sync_clear (
  input  logic clk,
  input  logic rst_n_in,
  input  logic clear_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 2'b00;
    end else begin
      stage_q[0] <= clear_n;
      stage_q[1] <= stage_q[0];
    end
  end

  assign rst_n_out = test_mode ? test_rst_n : stage_q[1];

endmodule
