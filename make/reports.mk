# Clock insertion delay and skew at the port registers of the routed block

# Spread of the clock arrivals at the port registers that the integration notes allow for
PORT_SKEW_LIMIT := 0.5

PORT_CLOCKS_SDC := constraints/mdfe_func.sdc

# Resets and BIST levels, which the constraints bound by a maximum delay and give no budget against the clock
export PORT_CLOCKS_LEVELS := rst_n reg_rst_n bist_start bist_done bist_fail
PORT_CLOCKS_INPUTS = scripts/report_port_clocks.tcl flow/macro_clocks.tcl flow/read_parasitics.tcl $(BUILD)/final.odb $(BUILD)/final.spef \
    $(PORT_CLOCKS_SDC) /opt/signoff/sdc.tcl $(SLOW_LIBS) $(FAST_LIBS)
PORT_CLOCKS = PORT_CLOCKS_SDC=$(PORT_CLOCKS_SDC) $(LAYOUT) scripts/report_port_clocks.tcl

.PHONY: port-clocks port-clocks-fails

port-clocks: $(BUILD)/reports/port_clocks.passed

# The table is written before the check, so it stays when the check fails
$(BUILD)/reports/port_clocks.passed: $(PORT_CLOCKS_INPUTS)
	mkdir -p $(@D)
	PORT_CLOCKS_REPORT=$(BUILD)/reports/port_clocks.rpt PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) $(PORT_CLOCKS) 2>&1 \
	    | tee $(BUILD)/reports/port_clocks.log
	touch $@

# The same report with a bound that no layout meets must fail on every clock at both corners
port-clocks-fails: $(PORT_CLOCKS_INPUTS)
	mkdir -p $(BUILD)/reports
	if PORT_CLOCKS_REPORT=$(BUILD)/reports/port_clocks_fails.rpt PORT_SKEW_LIMIT=0.0001 $(PORT_CLOCKS) \
	    > $(BUILD)/reports/port_clocks_fails.log 2>&1; then \
	    echo "port clock check passed a bound of 0.0001 ns"; exit 1; fi
	test "$$(grep -c '^FAIL .*: port register skew .* exceeds the limit of 0.0001 ns$$' \
	    $(BUILD)/reports/port_clocks_fails.log)" -eq 4
	test "$$(grep -c '^FAIL ' $(BUILD)/reports/port_clocks_fails.log)" -eq 4
	echo "port clock check failed the impossible bound, as it must"
