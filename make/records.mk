# Records of the routed block: stall and snapshot paths, flop coverage, and the congestion picture

ifeq ($(KIT),)
$(error make/records.mk takes the kit's paths from the Makefile, so include it after them)
endif

RECORDS := $(BUILD)/reports

.PHONY: risk-paths risk-paths-fails flop-coverage flop-coverage-fails congestion-picture congestion-picture-fails

# Slack at the slow corner from the stall register to the enables and from the snapshot register to the lanes
RISK_SDC := constraints/mdfe_func.sdc
RISK_INPUTS = scripts/report_risk_paths.tcl flow/settings.tcl flow/read_parasitics.tcl $(BUILD)/final.odb \
    $(BUILD)/final.spef $(RISK_SDC) /opt/signoff/sdc.tcl $(SLOW_LIBS) $(FAST_LIBS) $(WIRE_RC)
RISK = RISK_DB=$(BUILD)/final.odb RISK_SPEF=$(BUILD)/final.spef RISK_SDC=$(RISK_SDC) $(LAYOUT) scripts/report_risk_paths.tcl

risk-paths: $(RECORDS)/risk_paths.passed

# The report is written before the check, so it stays when a class has no path
$(RECORDS)/risk_paths.passed: $(RISK_INPUTS)
	mkdir -p $(@D)
	RISK_REPORT=$(RECORDS)/risk_paths.rpt $(RISK) 2>&1 | tee $(RECORDS)/risk_paths.log
	touch $@

# The same report with the stall register's paths cut, and the snapshot's to lane 5, must fail on exactly those
risk-paths-fails: $(RISK_INPUTS)
	mkdir -p $(RECORDS)
	printf '%s\n' 'set_false_path -from [get_cells {u_output.stall_q*}]' \
	    'set_false_path -from [get_cells {u_intake.snapshot_q*}] -to [get_cells {gen_lane[5].u_lane.*}]' \
	    > $(RECORDS)/risk_paths_cut.sdc
	if RISK_EXTRA_SDC=$(RECORDS)/risk_paths_cut.sdc RISK_REPORT=$(RECORDS)/risk_paths_fails.rpt $(RISK) \
	    > $(RECORDS)/risk_paths_fails.log 2>&1; then \
	    echo "risk path report passed with the paths cut"; exit 1; fi
	for line in '^FAIL class clock-gate GATE: no path' '^FAIL class state-machine D: no path' \
	    '^FAIL class memory MEN/WEN/REN: no path' '^FAIL lane 5: no path'; do \
	    grep -q "$$line" $(RECORDS)/risk_paths_fails.log || { echo "no '$$line' with the paths cut"; exit 1; }; done
	test "$$(grep -c '^FAIL ' $(RECORDS)/risk_paths_fails.log)" -eq 4
	echo "risk path report failed with the paths cut, as it must"

# Flops on the scan chains and behind clock gates, by unit
COVERAGE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_sram/verilog/$(MACRO_SINGLE).v \
    $(KIT)/sg13g2_sram/verilog/$(MACRO_DUAL).v
COVERAGE_INPUTS = scripts/report_flop_coverage.py scripts/trace_scan_chains.py flow/settings.tcl $(COVERAGE_MODELS)
COVERAGE = python3 -B scripts/report_flop_coverage.py --top $(DESIGN) --models $(COVERAGE_MODELS) --settings flow/settings.tcl
COVERAGE_BROKEN := $(RECORDS)/coverage_broken

flop-coverage: $(RECORDS)/flop_coverage.passed

$(RECORDS)/flop_coverage.passed: $(BUILD)/final.v $(COVERAGE_INPUTS)
	mkdir -p $(@D)
	$(COVERAGE) --netlist $< --report $(RECORDS)/flop_coverage.rpt --list $(RECORDS)/flop_coverage_flops.txt 2>&1 \
	    | tee $(RECORDS)/flop_coverage.log
	touch $@

# A copy with the scan enable of the first flop tied low and the clock of the second tied low must fail on both, and
# so must the first spare flop with its clock tied low and the first spare flop with a set with its scan enable tied low
flop-coverage-fails: $(BUILD)/final.v $(COVERAGE_INPUTS)
	mkdir -p $(COVERAGE_BROKEN)
	awk '/^ *sg13g2_sdfrbpq_1 / { flop++ } /^ *sg13g2_sdfrbp_1 spare_/ { spare++ } /^ *sg13g2_sdfbbp_1 spare_/ { spare_set++ } \
	    flop == 1 && !enable && sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)") { enable = 1 } \
	    flop == 2 && !clock && sub(/\.CLK\([^)]*\)/, ".CLK(1\047b0)") { clock = 1 } \
	    spare == 1 && !spare_clock && sub(/\.CLK\([^)]*\)/, ".CLK(1\047b0)") { spare_clock = 1 } \
	    spare_set == 1 && !spare_enable && sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)") { spare_enable = 1 } { print } \
	    END { if (!enable || !clock || !spare_clock || !spare_enable) exit 1 }' \
	    $< > $(COVERAGE_BROKEN)/final.v
	if $(COVERAGE) --netlist $(COVERAGE_BROKEN)/final.v --report $(COVERAGE_BROKEN)/flop_coverage.rpt \
	    --list $(COVERAGE_BROKEN)/flop_coverage_flops.txt > $(COVERAGE_BROKEN)/flop_coverage.log 2>&1; then \
	    echo "flop coverage passed a netlist with flops off their chains and flops without a clock"; exit 1; fi
	for line in '^FAIL [^ ]*: off the chains, unexplained (scan enable from ' \
	    '^FAIL [^ ]*: not behind a clock gate, unexplained (clock from ' \
	    '^FAIL spare_[0-9]*_flopset: off the chains, unexplained (unused spare, scan enable from ' \
	    '^FAIL spare_[0-9]*_flop: not behind a clock gate, unexplained (unused spare, clock from '; do \
	    grep -q "$$line" $(COVERAGE_BROKEN)/flop_coverage.log || { echo "no '$$line' on the damaged netlist"; exit 1; }; done
	echo "flop coverage failed the damaged netlist, as it must"

# Congestion of the first global route and of the last, which the flow's report holds
CONGESTION_FIRST := $(RECORDS)/congestion_first.rpt
CONGESTION_LAST := $(BUILD)/reports/congestion.rpt
CONGESTION_PICTURE = python3 -B scripts/congestion_picture.py --def $(BUILD)/9_global_route.def --lef $(MACRO_LEFS)

congestion-picture: $(BUILD)/congestion.png

$(CONGESTION_FIRST): scripts/first_route_congestion.tcl flow/settings.tcl flow/timing_corners.tcl flow/read_parasitics.tcl \
    $(BUILD)/8_cts.odb $(SDC) $(SLOW_LIBS) $(FAST_LIBS) $(WIRE_RC)
	mkdir -p $(@D)
	CONGESTION_DB=$(BUILD)/8_cts.odb CONGESTION_REPORT=$@ $(LAYOUT) scripts/first_route_congestion.tcl 2>&1 \
	    | tee $(RECORDS)/congestion_first.log

$(BUILD)/congestion.png: scripts/congestion_picture.py $(CONGESTION_FIRST) $(CONGESTION_LAST) $(BUILD)/9_global_route.def \
    $(MACRO_LEFS)
	$(CONGESTION_PICTURE) --report "first global route=$(CONGESTION_FIRST)" \
	    --report "global route after the repair rounds=$(CONGESTION_LAST)" --out $@

# A report with one line it can't read must stop the picture
congestion-picture-fails: $(CONGESTION_LAST) $(BUILD)/9_global_route.def scripts/congestion_picture.py
	mkdir -p $(RECORDS)
	sed '0,/^\tcomment: capacity:/s//\tcomment: capacity is/' $(CONGESTION_LAST) > $(RECORDS)/congestion_damaged.rpt
	! cmp -s $(CONGESTION_LAST) $(RECORDS)/congestion_damaged.rpt
	if $(CONGESTION_PICTURE) --report "damaged=$(RECORDS)/congestion_damaged.rpt" \
	    --out $(RECORDS)/congestion_damaged.png > $(RECORDS)/congestion_damaged.log 2>&1; then \
	    echo "congestion picture took a damaged report"; exit 1; fi
	grep -q "^FAIL .*congestion_damaged.rpt:[0-9]*: cannot read 'comment: capacity is" $(RECORDS)/congestion_damaged.log
	echo "congestion picture refused the damaged report, as it must"

# Spare cells: their share of cells and area, and the register farthest from a cluster
.PHONY: spare-report
spare-report: $(BUILD)/reports/spares.rpt
$(BUILD)/reports/spares.rpt: scripts/report_spares.py $(BUILD)/final.def flow/settings.tcl $(CELL_LEF) $(MACRO_LEFS)
	python3 -B scripts/report_spares.py --def $(BUILD)/final.def --lef $(CELL_LEF) $(MACRO_LEFS) --settings flow/settings.tcl \
	    --report $@
	cat $@

# Cluster places of the integration notes, generated from the routed layout
.PHONY: spare-clusters
spare-clusters: scripts/spare_clusters.py scripts/report_spares.py $(BUILD)/final.def $(CELL_LEF)
	python3 -B scripts/spare_clusters.py --def $(BUILD)/final.def --lef $(CELL_LEF) --output doc/spare_clusters.csv
