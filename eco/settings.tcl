# ECO settings

# Spare clusters: grid pitch, so that no register lies much over 150 um from a cluster (floorplan and
# clocking, section "Spare cells"), the distance within which a second cluster is dropped, and the reach
# beyond which a register gets a cluster of its own
set spare_pitch 200.0
set spare_merge 60.0
set spare_reach 150.0
set spare_row_inset 12.0

# Cells of a cluster, named spare_CLUSTER_SUFFIX: name suffix and cell
set spare_pattern {^spare_[0-9]+_}
set spare_cells {
    inv1 sg13g2_inv_1
    inv2 sg13g2_inv_2
    buf2 sg13g2_buf_2
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    mux2 sg13g2_mux2_1
    flop sg13g2_dfrbpq_1
}
set spare_tie_fanout 7

# Fill cells that the new cells displace are named so
set eco_fill_prefix ECO1_FILL_

# Change 2 of release 1.3: the only layers that its new wires may take, and the routing grid's adjustments
# for them. Every other net is held as it is, so the layers above the highest one here keep their masks.
set eco2_bottom_layer Metal1
set eco2_top_layer Metal3
# Highest layer of the wiring that extended nets keep, which the router must be allowed to read
set eco2_kept_top_layer Metal5
# The cells' fanout limit (Liberty's max_fanout), which a net that gains loads must keep
set max_fanout 8
