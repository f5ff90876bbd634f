# laypnr: timing repair on the extracted routes, which routes and extracts again itself

repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args [list -output_drc $reports/route_drc.rpt]
