# mdfe implementation flow; a stage reruns only when the contents of its inputs change

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

export DESIGN := mdfe
export THREADS := 8
export TMPDIR := /tmp

BUILD := build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
export FLOW_BUILD := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# Kit views, slow corner. Sign-off reads the layout with the flow platform's views of the kit where it
# has them (its technology LEF names the TopMetal1 via rule differently), so the layout uses the same.
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_SINGLE := RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_DUAL := RM_IHPSG13_2P_512x32_c2_bm_bist
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(PLATFORM)/lef/$(MACRO_SINGLE).lef $(KIT)/sg13g2_sram/lef/$(MACRO_DUAL).lef
# The SRAMs' timing views are the kit's own. The flow platform's view of the single-port macro gives its data outputs
# a max_capacitance of 6.4e-14 in pF, which no load meets, so repair put a useless buffer on each of them.
export SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/$(MACRO_SINGLE)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(MACRO_DUAL)_slow_1p08V_125C.lib
export WIRE_RC := $(PLATFORM)/setRC.tcl
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS)
TIMING_FILES = flow/timing_setup.tcl flow/read_parasitics.tcl $(WIRE_RC) $(SDC_FILES)

# Fast corner, timed from the clock tree on (the SRAMs have views at -55 C only), and the extraction rules
export FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(KIT)/sg13g2_sram/lib/$(MACRO_SINGLE)_fast_1p32V_m55C.lib $(KIT)/sg13g2_sram/lib/$(MACRO_DUAL)_fast_1p32V_m55C.lib
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules
CORNER_FILES = flow/timing_corners.tcl flow/read_parasitics.tcl flow/report_stage.tcl flow/macro_clocks.tcl $(WIRE_RC) $(SDC_FILES) /opt/signoff/sdc.tcl \
    $(FAST_LIBS)

# Layouts of the cells and macros, and the kit's stream setup. The SRAMs' layouts hold empty placeholders for
# some bit-cell parts.
GDS_FILES := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(MACRO_SINGLE).gds \
    $(KIT)/sg13g2_sram/gds/$(MACRO_DUAL).gds
KLAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
KLAYOUT_MAP := $(PLATFORM)/sg13g2.map
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_.*

# Design sources
export RTL_FILELIST := rtl/files.f
# Synthesis reads the functional constraints, and the layout those with the scan controls left free
SYNTH_SDC := constraints/mdfe_func.sdc
export SDC := constraints/mdfe_layout.sdc
SDC_FILES := $(SDC) $(SYNTH_SDC)
RTL_FILES = $(shell grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*//' -e '^[[:space:]]*\#' $(RTL_FILELIST))

.PHONY: synth floorplan place reports picture check-floorplan check-floorplan-fails clean FORCE
.PHONY: cts global-route route gds

synth: $(NETLIST)
floorplan: $(BUILD)/4_spares.odb
place: $(BUILD)/7_detail_place.odb reports picture check-floorplan
reports: $(BUILD)/reports/placed_timing.rpt
picture: $(BUILD)/placement.png
cts: $(BUILD)/8_cts.odb
global-route: $(BUILD)/9_global_route.odb
route: $(BUILD)/final.def $(BUILD)/routed.png
gds: $(BUILD)/final.gds

$(STAMPS) $(LOGS):
	mkdir -p $@

# $(call stamp,NAME,INPUTS): a digest of the inputs, rewritten only when it changes
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE | $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call stamp,synth,tools/synth.tcl $(RTL_FILELIST) $(RTL_FILES) $(SYNTH_SDC) /opt/signoff/sdc.tcl $(KIT_FILES)))
$(NETLIST): $(STAMPS)/synth.sha256 | $(LOGS)
	SDC=$(SYNTH_SDC) $(SYNTHESIS) 2>&1 | tee $(LOGS)/synth.log

# Layout stages, each from the database of the one before
FLOW_COMMON := flow/settings.tcl flow/fences.tcl $(KIT_FILES)
define layout_stage
$(eval $(call stamp,$(1),flow/$(1).tcl $(FLOW_COMMON) $(2)))
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha256 | $(LOGS)
	start=$$$$(date +%s); $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log; \
	    echo "$(1): $$$$(($$$$(date +%s) - start)) s wall" | tee -a $(LOGS)/$(1).log
endef
$(eval $(call layout_stage,1_floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_macros_pins,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,$(BUILD)/2_macros_pins.odb))
$(eval $(call layout_stage,4_pdn,$(BUILD)/3_scan_swap.odb))
$(eval $(call layout_stage,4_spares,$(BUILD)/4_pdn.odb))
$(eval $(call layout_stage,5_global_place,$(BUILD)/4_spares.odb $(TIMING_FILES)))
$(eval $(call layout_stage,6_scan_stitch,$(BUILD)/5_global_place.odb))
$(eval $(call layout_stage,7_detail_place,$(BUILD)/6_scan_stitch.odb flow/read_registers.tcl $(TIMING_FILES)))
$(eval $(call layout_stage,8_cts,$(BUILD)/7_detail_place.odb $(CORNER_FILES) tools/tools.mk))
$(eval $(call layout_stage,9_global_route,$(BUILD)/8_cts.odb $(CORNER_FILES)))
$(eval $(call layout_stage,10_detail_route,$(BUILD)/9_global_route.odb $(CORNER_FILES) $(RCX_RULES) \
    tools/tools.mk tools/post_detail_route.tcl))
$(eval $(call layout_stage,11_eco,$(BUILD)/10_detail_route.odb $(CORNER_FILES) $(RCX_RULES)))
# The routed layout
$(BUILD)/final.def $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/11_eco.odb

# GDS: the routed DEF with the kit's cell and macro layouts
GDS_INPUTS = scripts/merge_gds.py $(BUILD)/final.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(GDS_FILES) \
    $(KLAYOUT_TECH) $(KLAYOUT_MAP)
$(eval $(call stamp,11_gds,$(GDS_INPUTS)))
$(BUILD)/final.gds: $(STAMPS)/11_gds.sha256 | $(LOGS)
	$(KLAYOUT) -r scripts/merge_gds.py -rd def_file=$(BUILD)/final.def -rd out_file=$@ \
	    -rd tech_file=$(KLAYOUT_TECH) -rd map_file=$(KLAYOUT_MAP) \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" \
	    -rd top=$(DESIGN) -rd allow_empty='$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(LOGS)/11_gds.log

# Placed timing and density
$(eval $(call stamp,report_placed,flow/report_placed.tcl $(TIMING_FILES) $(FLOW_COMMON) $(BUILD)/7_detail_place.odb))
$(BUILD)/reports/placed_timing.rpt: $(STAMPS)/report_placed.sha256 | $(LOGS)
	$(LAYOUT) flow/report_placed.tcl 2>&1 | tee $(LOGS)/report_placed.log

# Picture of the placement
$(eval $(call stamp,picture,flow/picture.tcl $(FLOW_COMMON) $(BUILD)/7_detail_place.def))
$(BUILD)/placement.png: $(STAMPS)/picture.sha256 | $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

$(BUILD)/7_detail_place.def: $(BUILD)/7_detail_place.odb

# Picture of the routed block
$(eval $(call stamp,picture_routed,flow/picture_routed.tcl $(FLOW_COMMON) $(BUILD)/final.def))
$(BUILD)/routed.png: $(STAMPS)/picture_routed.sha256 | $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture_routed.tcl 2>&1 | tee $(LOGS)/picture_routed.log

# Floorplan and scan check of the placed design
check-floorplan: $(BUILD)/7_detail_place.def | $(LOGS)
	CHECK_DEF=$< CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same check fed settings with W3 unmirrored must fail on that macro
check-floorplan-fails: $(BUILD)/7_detail_place.def | $(LOGS)
	mkdir -p $(BUILD)/check
	sed 's/^\( *{W3 .*\) MY /\1 R0 /' flow/settings.tcl > $(BUILD)/check/wrong_settings.tcl
	! cmp -s flow/settings.tcl $(BUILD)/check/wrong_settings.tcl
	if CHECK_DEF=$< CHECK_SETTINGS=$(BUILD)/check/wrong_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_fails.log 2>&1; then \
	    echo "check passed wrong settings"; exit 1; fi
	grep -q '^FAIL setting W3: orientation R0, plan MY' $(LOGS)/check_floorplan_fails.log
	grep -q '^FAIL macro W3: ' $(LOGS)/check_floorplan_fails.log
	echo "check failed the wrong settings, as it must"

# Routed layout: macros, supplies, routes and router violations, then the same check on a damaged copy
ROUTED_CHECK := CHECK_SETTINGS=flow/settings.tcl CHECK_DB=$(BUILD)/final.odb \
    CHECK_ROUTE_DRC=$(BUILD)/reports/route_drc.rpt
.PHONY: check-routed check-routed-fails check-timing check-timing-fails
check-routed: $(BUILD)/final.odb | $(LOGS)
	$(ROUTED_CHECK) $(LAYOUT) scripts/check_routed.tcl 2>&1 | tee $(LOGS)/check_routed.log

check-routed-fails: $(BUILD)/final.odb | $(LOGS)
	if CHECK_BREAK=1 $(ROUTED_CHECK) $(LAYOUT) scripts/check_routed.tcl > $(LOGS)/check_routed_fails.log 2>&1; then \
	    echo "check passed a damaged layout"; exit 1; fi
	for line in '^FAIL macro ' '^FAIL supplies: ' '^FAIL routes: ' '^FAIL router violations: '; do \
	    grep -q "$$line" $(LOGS)/check_routed_fails.log || { echo "no '$$line' on the damaged layout"; exit 1; }; done
	echo "check failed the damaged layout, as it must"

# Routed timing of each mode against the pending list, then with broken constraints
TIMING_CHECK = CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef CHECK_PENDING=tb/pending
MODES := func shift
check-timing: $(addprefix check-timing-,$(MODES))

check-timing-%: $(BUILD)/final.odb $(BUILD)/final.spef | $(LOGS)
	$(TIMING_CHECK) CHECK_MODE=$* CHECK_SDC=constraints/mdfe_$*.sdc $(LAYOUT) scripts/check_timing.tcl 2>&1 | \
	    tee $(LOGS)/check_timing_$*.log

check-timing-fails: $(BUILD)/final.odb $(BUILD)/final.spef | $(LOGS)
	if $(TIMING_CHECK) CHECK_MODE=func CHECK_SDC=constraints/mdfe_func.sdc CHECK_EXTRA_SDC=tests/cases/broken_timing.sdc \
	    $(LAYOUT) scripts/check_timing.tcl > $(LOGS)/check_timing_fails.log 2>&1; then \
	    echo "check passed broken constraints"; exit 1; fi
	for line in '^FAIL constraints match: ' '^FAIL unconstrained endpoints: ' '^FAIL slack setup/func/slow'; do \
	    grep -q "$$line" $(LOGS)/check_timing_fails.log || { echo "no '$$line' with broken constraints"; exit 1; }; done
	echo "check failed the broken constraints, as it must"

clean:
	rm -rf $(BUILD)

# Continuous integration: function checks of sign-off, the project's bench checks, the flow at full size to
# the GDS, the early sign-off, and the checks of the routed block, each beside its failure run
SIGNOFF_CONFIG := signoff/mdfe-144.toml
.PHONY: ci ci-function ci-early

ci: check-tools ci-function lockstep lockstep-fails lane-rates lane-rates-fails truncation truncation-fails \
    stall-arms-fails record-timing-fails reset-reads-fails mutant-proofs \
    mutant-proofs-fails place check-floorplan-fails route gds ci-early ci-routed

.PHONY: check-tools
check-tools:
	for tool in $(TOOL_COMMANDS) signoff python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Checks of the routed block, each beside its failure run
ROUTED_CHECKS := check-routed check-timing equivalence scan-flush reset-x reset-structure port-clocks risk-paths \
    flop-coverage macro-loads congestion-picture abstract-pins
.PHONY: ci-routed
ci-routed: $(ROUTED_CHECKS) $(addsuffix -fails,$(ROUTED_CHECKS))

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function

# The early sign-off (constraints, exceptions, constrained endpoints) reads the routed layout: the spare flops'
# clock gate gets its enable register only in the last stage, and up to then its enable is tied low, so on the
# placed layout the spare flops have no clock and the 133 scan inputs behind them no launch (r19's placed layout)
ci-early: $(BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/ci-early

# Whole sign-off of the routed block after the project's own checks; SIGNOFF_ARGS=--record writes runs/signoff.csv
.PHONY: signoff
signoff: gds check-floorplan ci-routed views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/mdfe-144 $(SIGNOFF_ARGS)

# Equivalence, gate-level simulation and port clock reports, after the paths above
include make/equivalence.mk make/gatesim.mk make/reports.mk make/macro_loads.mk make/records.mk make/views.mk make/power.mk make/mutant_proofs.mk \
    make/lockstep.mk
include make/reset_structure.mk make/lane_rates.mk make/truncation.mk
