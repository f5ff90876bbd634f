// Stall arms of the unit control registers, bound into the units

// Each of these units has the inverted stall in its unit enable, so its unit clock never rises in a
// stall and the stall arms behind it stay out of coverage. A run stops if the clock rises there.
// The sign-off bench may not reach inside the design, so this file runs with the lockstep bench,
// and its binds attach to nothing in a flat netlist.
module mdfe_stall_arm_check #(
  parameter string UNIT = ""
) (
  input logic unit_clk,
  input logic core_rst_n,
  input logic stall
);

  always @(posedge unit_clk) begin
    if (core_rst_n && stall) begin
      $error("%s: unit clock rose in a stall, in an arm that coverage leaves out", UNIT);
      $fatal(1, "stall arm taken");
    end
  end

endmodule

bind mdfe_beam_sum mdfe_stall_arm_check #(.UNIT("mdfe_beam_sum")) u_stall_arm_check (
  .unit_clk   (unit_clk),
  .core_rst_n (core_rst_n),
  .stall      (stall)
);

bind mdfe_frame_end mdfe_stall_arm_check #(.UNIT("mdfe_frame_end")) u_stall_arm_check (
  .unit_clk   (unit_clk),
  .core_rst_n (core_rst_n),
  .stall      (stall)
);

bind mdfe_power mdfe_stall_arm_check #(.UNIT("mdfe_power")) u_stall_arm_check (
  .unit_clk   (unit_clk),
  .core_rst_n (core_rst_n),
  .stall      (stall)
);

bind mdfe_tracker mdfe_stall_arm_check #(.UNIT("mdfe_tracker")) u_stall_arm_check (
  .unit_clk   (unit_clk),
  .core_rst_n (core_rst_n),
  .stall      (stall)
);
