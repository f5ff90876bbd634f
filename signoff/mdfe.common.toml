# Sign-off settings that release 1.1 and its change orders share: modes, macros, crossings and exceptions

[[mode]]
name = "func"
sdc = ["constraints/mdfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdfe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset asserts asynchronously and is released through a two-stage reset synchronizer of each clock that it serves."

# BIST start level
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "bist_start is an asynchronous level that a two-stage synchronizer takes into clk."

# register port handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_req_q", "u_regs.cmd_ack_q", "u_regs.status_req_q", "u_regs.status_ack_q"]
reason = "The command and status requests and acknowledges cross between reg_clk and clk through two-stage synchronizers."

# register port payloads
[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_beam_shift_q", "u_regs.gen_zone*.start_q", "u_regs.gen_zone*.end_q", "u_regs.gen_gain*.alpha_q", "u_regs.gen_gain*.beta_q"]
to = ["u_regs.staging_*", "u_regs.cfg_*"]
reason = "The register port holds every write to the shadow configuration while an apply is crossing, until the acknowledge has returned. The core copies the shadow into staging or the working set only in the cycle that the synchronized command request arrives."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_command_q", "u_regs.cmd_flag_clear_q"]
to = ["u_regs.cfg_*", "u_regs.apply_pending_q", "u_regs.cmd_cov_readout", "u_regs.cmd_hist_readout", "u_regs.sticky_q", "u_regs.u_staging_gate.u_cell", "u_regs.u_working_gate.u_cell"]
reason = "The command and flag-clear masks are loaded only as a command request is raised and stay still until its acknowledge has returned. The core reads them only in the cycle that the synchronized request arrives."

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_data_q"]
to = ["u_regs.status_copy_q"]
reason = "The core loads the status sample only while its request and the synchronized acknowledge are both low, and holds it while the request is up. The register domain copies it only in the cycle that the synchronized request arrives."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched after the floorplan."

# single-port SRAM data outputs, whose Liberty limit is off by its unit
[[timing.macro_pin]]
name = ["u_weight_mem_*.u_macro/A_DOUT*", "u_cov_mem_*.u_macro/A_DOUT*", "u_hist_mem_*.u_macro/A_DOUT*"]
reason = "The flow platform's Liberty of the single-port SRAM states a maximum capacitance of 6.4e-14 pF on the data outputs, evidently meant in farads. The functional and shift constraints hold these pins to 64 fF, the value of the kit's own Liberty, by set_max_capacitance."

# register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "Addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored, and no register has a writable bit above bit 15."

# Stall arms of control registers behind unit gates
[[coverage.exclude]]
module = "mdfe_beam_sum"
text = ["end else if (!stall) begin"]
reason = "The unit enable holds the inverted stall, so no unit clock edge reaches the stall arm. A check bound into the unit stops a run that takes one."

[[coverage.exclude]]
module = "mdfe_frame_end"
text = ["end else if (advance) begin"]
reason = "The unit enable holds advance, the inverted stall, so no unit clock edge reaches the stall arms. A check bound into the unit stops a run that takes one."

[[coverage.exclude]]
module = "mdfe_power"
text = ["end else if (advance) begin"]
reason = "The unit enable holds advance, the inverted stall, so no unit clock edge reaches the stall arms. A check bound into the unit stops a run that takes one."

[[coverage.exclude]]
module = "mdfe_tracker"
text = ["end else if (advance) begin"]
reason = "The unit enable holds advance, the inverted stall, so no unit clock edge reaches the stall arm. A check bound into the unit stops a run that takes one."
