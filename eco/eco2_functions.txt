# Change 2 of release 1.3 as functions of spare cells, on the routed netlist of release 1.2
#
# eco/eco2_map.py carries each function on a free spare of its kind in the nearest cluster. Sources:
#   fn:NAME        output of another function
#   pin:CELL/PIN   the net on that pin (a register by its name without the suffix that synthesis adds)
#   near:GLOB/PIN  the net on that pin of the matching cell nearest to the spare
#   copy:CELL/PIN  the nearest net of that pin's buffer tree with room for one more load (fanout limit 8)
#   tiehi          the tie-high net of the spare's own cluster
#   chain          scan input: the scan-out of the nearest register-port scan flop, whose successor then
#                  shifts from this function's register
#
# The read hold is core_reset_q ? status_copy_rst_n : ~status_valid_q. With nc = ~core_reset_q and
# r = status_copy_rst_n it is ~((nc & status_valid_q) | ~(nc | r)), one NOR2 and one AOI21.
# The copy of weights_invalid resets to 1: its register keeps the inverse, between two inverters.
# Nets named by a synthesized cell: the Q of core_reset_q is nc, since synthesis keeps that register
# inverted; u_regs._0843_/Y is the STATUS address decode; u_regs._0866_ is the NOR4 that opens an
# access, taking ~request_q on D; u_regs._1004_ takes the copy of weights_invalid into read data bit 6.

# function        kind   output                  inputs
status_valid      flop   eco2_status_valid       CLK=near:u_regs.status_copy_q*/CLK RESET_B=near:u_regs.status_copy_q*/RESET_B D=fn:valid_scan
valid_scan        mux2   eco2_valid_scan         A0=tiehi A1=chain S=near:*/SCE
copy_cleared      nor2   eco2_copy_cleared       A=pin:u_regs.core_reset_q/Q B=near:u_regs.status_copy_q*/RESET_B
hold_select       aoi21  eco2_hold_select        A1=pin:u_regs.core_reset_q/Q A2=fn:status_valid B1=fn:copy_cleared
hold_n            nand2  eco2_hold_n             A=copy:u_regs._0843_/Y B=fn:hold_select
open_n            oai21  eco2_open_n             A1=fn:hold_n A2=pin:u_regs.write_q/Q B1=pin:u_regs.request_q/Q
weights_stored    inv    eco2_weights_stored     A=pin:u_regs.status_data_q[4]/Q
weights_read      inv    eco2_weights_read       A=pin:u_regs.status_copy_q[4]/Q
reset_buffer      buf    eco2_reg_rst_n          A=copy:u_regs.u_reset_sync_reg.stage_q[0]/RESET_B

# Loads that move to a new function or to another net, and the status reset synchronizer's rewiring
move  u_regs._0866_/D                               fn:open_n
move  u_regs.status_copy_q[4]/D                     fn:weights_stored
move  u_regs._1004_/A2                              fn:weights_read
move  u_regs.u_reset_sync_status.stage_q[0]/D       pin:u_regs._1123_/X
move  u_regs.u_reset_sync_status.stage_q[0]/RESET_B fn:reset_buffer
move  u_regs.u_reset_sync_status.stage_q[1]/RESET_B fn:reset_buffer
