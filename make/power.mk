# Power of the routed block by bench run and corner, from the switching activity of the final netlist

ifeq ($(KIT),)
$(error make/power.mk takes the kit's paths from the Makefile, so include it after them)
endif
ifeq ($(value simulate_activity),)
$(error make/power.mk runs the bench with simulate_activity from tools/tools.mk)
endif

POWER := $(BUILD)/power
# Layout under analysis; POWER_LAYOUT=build/flow takes another build's
POWER_LAYOUT ?= $(BUILD)

# Bench runs, each with the two figures that bound its window; a run with no figures counts whole
POWER_MODES := workload stall idle
power_run_workload := +test=workload +seed=1
power_run_stall := +test=pauses +seed=12
power_window_stall := stall_start_ns stall_end_ns
power_run_idle := +test=pauses +seed=12
power_window_idle := idle_start_ns idle_end_ns
# The window opens this long after its first figure, because a sink stall reaches the input three cycles late
POWER_SETTLE_NS := 200
# End of a whole run, far behind the bench's watchdog
POWER_WHOLE_PS := 1000000000000

BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_PERIOD := +period_ns=$(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# Corners: Liberty of the cells and both SRAMs, each with its own parasitics scale in the script
POWER_SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM)/lib/$(MACRO_SINGLE)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(MACRO_DUAL)_slow_1p08V_125C.lib
POWER_TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PLATFORM)/lib/$(MACRO_SINGLE)_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(MACRO_DUAL)_typ_1p20V_25C.lib
POWER_SDC := constraints/mdfe_func.sdc

.PHONY: power-modes power-activity

power-modes: $(BUILD)/reports/power_modes.rpt
power-activity: $(foreach mode,$(POWER_MODES),$(POWER)/$(mode)/gates.saif)

# The layout's contents and place, so that another POWER_LAYOUT, even an older one, is analysed afresh
$(eval $(call stamp,power_layout,$(POWER_LAYOUT)/final.v $(POWER_LAYOUT)/final.def $(POWER_LAYOUT)/final.spef))

# Each window is timed on the RTL first, then the final netlist runs up to its end and gives the activity.
# A windowed run is cut at the window's end, so only the whole workload run ends on its verdict; the others
# must print the window's first figure at the time that the RTL gave.
define power_activity
$(POWER)/$(1)/window.txt: $(RTL_FILES) $(BENCH_FILES) $(GATE_MODELS) design.json
	mkdir -p $$(@D)
	$$(call simulate_activity,$(BENCH_FILES) $(GATE_MODELS) $(RTL_FILES) $(power_run_$(1)) $(BENCH_PERIOD),$$(@D)/rtl.saif,0,$(POWER_WHOLE_PS)) \
	    > $$(@D)/rtl.log 2>&1 || { tail -5 $$(@D)/rtl.log; exit 1; }
	grep -q '^BENCH PASS$$$$' $$(@D)/rtl.log
	if [ -z "$(power_window_$(1))" ]; then echo "whole" > $$@.new; else \
	    awk -v first=$(word 1,$(power_window_$(1))) -v last=$(word 2,$(power_window_$(1))) \
	        '$$$$1 == "FIGURE" && $$$$2 == first { from = $$$$3 } $$$$1 == "FIGURE" && $$$$2 == last { to = $$$$3 } \
	        END { if (from == "" || to == "") exit 1; print first, from, last, to }' $$(@D)/rtl.log > $$@.new; fi
	mv $$@.new $$@

$(POWER)/$(1)/gates.saif: $(POWER)/$(1)/window.txt $(STAMPS)/power_layout.sha256 $(BENCH_FILES) $(GATE_MODELS)
	read first from last to < $$< || true; \
	if [ "$$$$first" = whole ]; then start=0; end=$(POWER_WHOLE_PS); \
	else start=$$$$(( (from + $(POWER_SETTLE_NS)) * 1000 )); end=$$$$(( to * 1000 )); fi; \
	$$(call simulate_activity,$(BENCH_FILES) $(GATE_MODELS) $(POWER_LAYOUT)/final.v $(power_run_$(1)) $(BENCH_PERIOD),$$@.new,$$$$start,$$$$end) \
	    > $$(@D)/gates.log 2>&1 || { tail -5 $$(@D)/gates.log; exit 1; }; \
	if [ "$$$$first" = whole ]; then grep -q '^BENCH PASS$$$$' $$(@D)/gates.log; \
	else grep -q "^FIGURE $$$$first $$$$from$$$$" $$(@D)/gates.log || \
	    { echo "the final netlist does not reach $$$$first at $$$$from ns"; exit 1; }; fi
	mv $$@.new $$@
endef
$(foreach mode,$(POWER_MODES),$(eval $(call power_activity,$(mode))))

# Power of each mode at both corners, with the clock gates open as a second figure
POWER_INPUTS = scripts/report_power_modes.tcl flow/net_weights.tcl flow/read_parasitics.tcl $(STAMPS)/power_layout.sha256 \
    $(POWER_SDC) $(POWER_SLOW_LIBS) $(POWER_TYP_LIBS) \
    $(foreach mode,$(POWER_MODES),$(POWER)/$(mode)/window.txt $(POWER)/$(mode)/gates.saif)
$(BUILD)/reports/power_modes.rpt: $(POWER_INPUTS)
	mkdir -p $(@D)
	POWER_DEF=$(POWER_LAYOUT)/final.def POWER_SPEF=$(POWER_LAYOUT)/final.spef POWER_SDC=$(POWER_SDC) \
	    POWER_SLOW_LIBS="$(POWER_SLOW_LIBS)" POWER_TYP_LIBS="$(POWER_TYP_LIBS)" \
	    POWER_RUNS="$(foreach mode,$(POWER_MODES),$(mode) {$(power_run_$(mode))} $(POWER)/$(mode))" \
	    POWER_SETTLE_NS=$(POWER_SETTLE_NS) POWER_REPORT=$@.new POWER_WORK=$(POWER) \
	    $(OPENROAD) scripts/report_power_modes.tcl 2>&1 | tee $(POWER)/report_power_modes.log
	mv $@.new $@

# Current density of the supply grid, from the currents of the sign-off's drop run, against the technology LEF
CURRENT_DENSITY_IR ?= build/signoff/mdfe/ir
CURRENT_FILES = $(sort $(wildcard $(CURRENT_DENSITY_IR)/*.current.csv))
CURRENT_DENSITY = python3 -B scripts/check_current_density.py --lef $(TECH_LEF) --def $(POWER_LAYOUT)/final.def
CURRENT_LAYERS := Metal1 'Metal1 pins' Via1 Via2 Via3 'Metal4 pins' Via4 Metal5 TopVia1 TopMetal1

.PHONY: current-density current-density-fails

current-density: $(POWER_LAYOUT)/final.def scripts/check_current_density.py
	test -n "$(CURRENT_FILES)" || { echo "no current files in $(CURRENT_DENSITY_IR)"; exit 1; }
	mkdir -p $(BUILD)/reports
	$(CURRENT_DENSITY) --currents $(CURRENT_FILES) 2>&1 | tee $(BUILD)/reports/current_density.rpt

# The same check on copies with every current a thousand times larger must fail on every layer
current-density-fails: $(POWER_LAYOUT)/final.def scripts/check_current_density.py
	test -n "$(CURRENT_FILES)" || { echo "no current files in $(CURRENT_DENSITY_IR)"; exit 1; }
	mkdir -p $(POWER)/damaged_currents
	for file in $(CURRENT_FILES); do \
	    awk -F, -v OFS=, 'NR == 1 { print; next } { $$7 = sprintf("%.4e", $$7 * 1000); print }' $$file \
	        > $(POWER)/damaged_currents/$$(basename $$file); done
	if $(CURRENT_DENSITY) --currents $(POWER)/damaged_currents/*.current.csv > $(POWER)/damaged_currents/check.log 2>&1; \
	    then echo "check passed currents a thousand times too large"; exit 1; fi
	for layer in $(CURRENT_LAYERS) 'worst segment' 'current density'; do \
	    grep -q "^FAIL $$layer: " $(POWER)/damaged_currents/check.log || \
	        { echo "no FAIL line for $$layer on the damaged currents"; exit 1; }; done
	echo "current density check failed the damaged currents, as it must"

# Power by clock-tree level and unit in the same windows, the clock gates open in each, and each unit's clock tree
.PHONY: clock-tree-power
clock-tree-power: $(BUILD)/reports/clock_tree_power.rpt $(BUILD)/reports/clock_wires.rpt

CLOCK_POWER_INPUTS = scripts/report_clock_tree_power.tcl flow/net_weights.tcl $(STAMPS)/power_layout.sha256 \
    $(POWER_SDC) $(POWER_TYP_LIBS) $(foreach mode,$(POWER_MODES),$(POWER)/$(mode)/gates.saif)
$(BUILD)/reports/clock_tree_power.rpt: $(CLOCK_POWER_INPUTS)
	mkdir -p $(@D)
	POWER_DEF=$(POWER_LAYOUT)/final.def POWER_SPEF=$(POWER_LAYOUT)/final.spef POWER_SDC=$(POWER_SDC) \
	    POWER_TYP_LIBS="$(POWER_TYP_LIBS)" POWER_RUNS="$(foreach mode,$(POWER_MODES),$(mode) $(POWER)/$(mode))" \
	    CLOCK_POWER_REPORT=$@.new CLOCK_POWER_TABLE=$(@D)/clock_tree.tsv CLOCK_POWER_NETS=$(@D)/clock_nets.tsv \
	    $(OPENROAD) scripts/report_clock_tree_power.tcl 2>&1 | tee $(POWER)/report_clock_tree_power.log
	mv $@.new $@

# Routed length of the clock nets that the power report lists
$(BUILD)/reports/clock_wires.rpt: scripts/report_clock_wires.py $(BUILD)/reports/clock_tree_power.rpt
	CLOCK_WIRES_DEF=$(POWER_LAYOUT)/final.def CLOCK_POWER_NETS=$(@D)/clock_nets.tsv CLOCK_WIRES_REPORT=$@.new \
	    $(OPENROAD_PYTHON) scripts/report_clock_wires.py 2>&1 | tee $(POWER)/report_clock_wires.log
	mv $@.new $@
