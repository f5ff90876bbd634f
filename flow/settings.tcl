# Layout settings of mdfe, by stage
# Coordinates are in um from the south-west corner of the core, on the row and site grid.

set design mdfe

# Floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_sites 6553
set core_rows 416
# Whole sites and rows from the die origin, so rows and tracks stay in step with it
set core_margin_x 20.16
set core_margin_y 22.68

# Tracks
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers {Metal2 Metal5}

# Macros: label, wrapper instance, cell, orientation, x, y
set macros {
    {W0 u_weight_mem_0 RM_IHPSG13_1P_512x64_c2_bm_bist R0      0.00 1379.70}
    {W1 u_weight_mem_1 RM_IHPSG13_1P_512x64_c2_bm_bist R0      0.00 1077.30}
    {W2 u_weight_mem_2 RM_IHPSG13_1P_512x64_c2_bm_bist R0      0.00  774.90}
    {W3 u_weight_mem_3 RM_IHPSG13_1P_512x64_c2_bm_bist MY   2360.64 1379.70}
    {W4 u_weight_mem_4 RM_IHPSG13_1P_512x64_c2_bm_bist MY   2360.64 1077.30}
    {W5 u_weight_mem_5 RM_IHPSG13_1P_512x64_c2_bm_bist MY   2360.64  774.90}
    {P0 u_prof_mem_0   RM_IHPSG13_2P_512x32_c2_bm_bist R0    852.96 1349.46}
    {P1 u_prof_mem_1   RM_IHPSG13_2P_512x32_c2_bm_bist R0   1607.04 1349.46}
    {C0 u_cov_mem_0    RM_IHPSG13_1P_512x64_c2_bm_bist MX      0.00    0.00}
    {H0 u_hist_mem_0   RM_IHPSG13_1P_512x64_c2_bm_bist R0      0.00  302.40}
    {C1 u_cov_mem_1    RM_IHPSG13_1P_512x64_c2_bm_bist R180 2360.64    0.00}
    {H1 u_hist_mem_1   RM_IHPSG13_1P_512x64_c2_bm_bist MY   2360.64  302.40}
}
set macro_leaf u_macro

# Rows are cut this far from a macro. The kit wants 2.2 um of p-well between a cell's n-well, which reaches
# 0.24 um past the cell, and the macro's n-well and buried layer at its edge (NBL.d, NW.b1). At 0.96 um the
# DRC deck found 1,490 such markers along the macro edges (r08).
set macro_row_margin 2.88

# Channels closed at one end, each kept to its own memories' wrapper cells: name, macro below, macro above, wrappers
set channel_fences {
    {W0 W1 W0 {u_weight_mem_0}}
    {W1 W2 W1 {u_weight_mem_1}}
    {W3 W4 W3 {u_weight_mem_3}}
    {W4 W5 W4 {u_weight_mem_4}}
    {CH0 C0 H0 {u_cov_mem_0 u_hist_mem_0}}
    {CH1 C1 H1 {u_cov_mem_1 u_hist_mem_1}}
}

# Hard strip in front of a macro's pins. The rest of each channel has no partial blockage, because the detailed
# placer treats one as hard and moves every cell out of it.
set pin_keepout 5.04

# Pins
set pin_layer(south) Metal4
set pin_layer(west) Metal3
set pin_size(south) {0.30 1.00}
set pin_size(west) {1.00 0.30}
set pin_span(south) {784.48 2360.64}
set pin_span(west) {497.52 771.12}

# South pins from west to east
set pins(south) {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser[0] s_axis_tuser[1]}
for {set bit 0} {$bit < 192} {incr bit} {
    lappend pins(south) s_axis_tdata\[$bit\]
}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins(south) m_axis_tdata\[$bit\]
}
lappend pins(south) m_axis_tuser\[0\] m_axis_tuser\[1\] m_axis_tlast m_axis_tvalid m_axis_tready

# West pins from north to south, in the order of the interface's port table
set pins(west) {clk rst_n reg_clk reg_rst_n reg_req reg_we}
foreach {bus width} {reg_addr 12 reg_wdata 32 reg_rdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins(west) $bus\[$bit\]
    }
}
lappend pins(west) reg_ack scan_en test_mode
foreach bus {scan_in scan_out} {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend pins(west) $bus\[$bit\]
    }
}
lappend pins(west) bist_start bist_done bist_fail

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
# VDD straps of the pitch plus the width must fit in the 38.83 um periphery strip of VDD! on each macro
set strap_layer Metal5
set strap_width 2.0
set strap_pitch 35.0
set strap_offset 4.0
set supply_pin_layer TopMetal1
set supply_pin_width 2.2
set supply_pin_pitch 75.6
set supply_pin_offset 13.6

# Scan
set flop_cell sg13g2_dfrbpq_1
set scan_cell sg13g2_sdfrbpq_1
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
# Chains per clock, numbered in this order
set scan_clocks {clk 15 reg_clk 1}
set synchronizer_pattern {(^|[./])u_(reset_)?sync_[^./]*[./]stage_q}

# Spare cells: a cluster on a square grid of this pitch, so that no register lies much over 150 um from one,
# and a grid point within the merge distance of another dropped
set spare_pitch 200.0
set spare_merge 60.0
set spare_reach 150.0
set spare_row_inset 12.0
set spare_pattern {^spare_[0-9]+_}
set spare_tie_fanout 7
set spare_cells {
    inv1 sg13g2_inv_1
    inv2 sg13g2_inv_2
    inv3 sg13g2_inv_1
    buf1 sg13g2_buf_2
    buf2 sg13g2_buf_2
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    mux1 sg13g2_mux2_1
    mux2 sg13g2_mux2_1
    flop sg13g2_sdfrbp_1
    flopset sg13g2_sdfbbp_1
}
set spare_scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfbbp_1}
# The spare flops' clock gate, its enable register (added on the routed layout, data tied low), and its gated clock
set spare_gate_name spare_clock_gate
set spare_enable_name spare_clock_gate_enable
set spare_clock_name spare_clock

# Placement
set place_density 0.70
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# Placed reports
set density_bin 100.0
set centre_region {784.48 0.00 2360.64 1349.46}
set centre_density_limit 0.70
set stall_pattern {(^|[./])u_output[./].*stall}

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too
set cts_cluster_size 8
# The macro clock taps are traced through buffers, so the tree keeps to them; with fences it took inverters
set clock_gate_cell sg13g2_slgcp_1
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cell_pattern {^sg13g2_buf_}
# Span of the sinks that share a buffer of their own, beside a macro, as the tree's clusters span
set clock_side_reach 60.0

# Macro clocks, hung on a tap of the clk tree ahead of the registers' mean arrival (slow corner)
# The tree aims at the lead plus a headroom, since routing moves the lead either way and the buffer, sized or made
# a delay cell on the extracted routes, can only take lead away.
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set macro_clock_lead 0.75
# On the routed wires the buffer is sized toward this lead. At 0.75 ns the two-port memory P0 missed its read by
# 18 ps on the extracted routes.
set macro_clock_routed_lead 0.85
set macro_clock_headroom 0.15
set macro_clock_window {0.55 0.9}
set macro_clock_tolerance 0.03
set macro_clock_cell sg13g2_buf_4
set macro_clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set macro_tap_reach 1200.0

# Scan enable tree: buffers by level from the leaves up, the last repeated
set scan_enable_fanout 8
set scan_enable_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Reset trees and the trees of nets into two or more memory wrappers, built the same way: resets of at least this
# many registers
set tree_fanout 8
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_min_loads 64
set memory_wrapper_pattern {^(u_(?:weight|prof|cov|hist)_mem_[0-9]+)[./]}

# Timing repair
# IHP's SRAMs need hold margin at the fast corner
set hold_margin 0.1
# The repair on the routed wires times them at nominal capacitance, so it aims beyond the slow corner's 12% more
# (0.43 ns on the worst lane path of r08) and keeps slew and load that far inside their limits.
set routed_setup_margin 0.35
set routed_limit_margin 12

# Global routing: capacity kept back on each layer, more on the crowded lower ones
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set repair_rounds 6
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed routing: plain fill, since decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
