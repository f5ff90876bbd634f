mdfe_clock_gate_v10.sv
mdfe_sync_v10.sv
mdfe_reset_sync_v10.sv
mdfe_sram_sp512x64_v10.sv
mdfe_sram_dp512x32_v10.sv
mdfe_regs_v10.sv
mdfe_mbist_v10.sv
mdfe_intake_v10.sv
mdfe_lane_v10.sv
mdfe_beam_sum_v10.sv
mdfe_cov_store_v10.sv
mdfe_power_v10.sv
mdfe_frame_end_v10.sv
mdfe_tracker_v10.sv
mdfe_output_v10.sv
mdfe_v10.sv
mdfe_lockstep.sv
