# Hand-off views of the routed block: abstract, timing views of both modes and of the scan switch at three corners,
# and the layout's own files

VIEWS ?= $(BUILD)/views
VIEW_CORNERS := slow typ fast

# Typical corner, read only for its timing view, from the same places as the slow corner's views
TYP_LIBS = $(subst slow_1p08V_125C,typ_1p20V_25C,$(SLOW_LIBS))
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)

# Views that are also committed, in views/
COMMITTED_VIEWS := $(DESIGN).lef \
    $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_shift_$(corner).lib $(DESIGN)_scan_$(corner).lib)
MODE_SDCS := constraints/mdfe_func.sdc constraints/mdfe_shift.sdc
VIEW_FILES := $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS) $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef) \
    final.v final.gds $(notdir $(MODE_SDCS)))

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS):
	mkdir -p $@

# Abstract
$(eval $(call stamp,views_lef,flow/write_abstract.tcl flow/settings.tcl $(BUILD)/final.odb))
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views_lef.sha256 | $(VIEWS) $(LOGS)
	VIEW_DB=$(BUILD)/final.odb VIEW_LEF=$@ $(LAYOUT) flow/write_abstract.tcl 2>&1 | tee $(LOGS)/views_lef.log

# Timing views, one session a corner, each with the corner's parasitics beside it
VIEW_TIMING_FILES := flow/write_timing_views.tcl flow/settings.tcl flow/read_parasitics.tcl constraints/mdfe_views.sdc \
    constraints/mdfe_func.sdc /opt/signoff/sdc.tcl $(BUILD)/final.odb $(BUILD)/final.spef
define timing_view
$(eval $(call stamp,views_$(1),$(VIEW_TIMING_FILES) $(VIEW_LIBS_$(1))))
$(VIEWS)/$(DESIGN)_$(1).lib: $(STAMPS)/views_$(1).sha256 | $(VIEWS) $(LOGS)
	VIEW_MODE=func VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_DB=$(BUILD)/final.odb VIEW_SPEF=$(BUILD)/final.spef \
	    VIEW_SDC=constraints/mdfe_views.sdc VIEW_DIR=$(VIEWS) $(LAYOUT) flow/write_timing_views.tcl 2>&1 | \
	    tee $(LOGS)/views_$(1).log
$(VIEWS)/final_$(1).spef: $(VIEWS)/$(DESIGN)_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# Shift-mode timing views, one session a corner, on the corner's parasitics that the functional view wrote
SHIFT_VIEW_FILES := flow/write_timing_views.tcl flow/settings.tcl flow/read_parasitics.tcl constraints/mdfe_shift_views.sdc \
    constraints/mdfe_shift.sdc /opt/signoff/sdc.tcl $(BUILD)/final.odb
define shift_view
$(eval $(call stamp,views_shift_$(1),$(SHIFT_VIEW_FILES) $(VIEW_LIBS_$(1))))
$(VIEWS)/$(DESIGN)_shift_$(1).lib: $(STAMPS)/views_shift_$(1).sha256 $(VIEWS)/final_$(1).spef | $(VIEWS) $(LOGS)
	VIEW_MODE=shift VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_DB=$(BUILD)/final.odb \
	    VIEW_CORNER_SPEF=$(VIEWS)/final_$(1).spef VIEW_SDC=constraints/mdfe_shift_views.sdc VIEW_DIR=$(VIEWS) \
	    $(LAYOUT) flow/write_timing_views.tcl 2>&1 | tee $(LOGS)/views_shift_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call shift_view,$(corner))))

# Views of the switch between shift and capture, with scan_en free, one session a corner like the shift views
SCAN_VIEW_FILES := flow/write_timing_views.tcl flow/settings.tcl flow/read_parasitics.tcl constraints/mdfe_scan_views.sdc \
    constraints/mdfe_shift_views.sdc constraints/mdfe_shift.sdc /opt/signoff/sdc.tcl $(BUILD)/final.odb
define scan_view
$(eval $(call stamp,views_scan_$(1),$(SCAN_VIEW_FILES) $(VIEW_LIBS_$(1))))
$(VIEWS)/$(DESIGN)_scan_$(1).lib: $(STAMPS)/views_scan_$(1).sha256 $(VIEWS)/final_$(1).spef | $(VIEWS) $(LOGS)
	VIEW_MODE=scan VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_DB=$(BUILD)/final.odb \
	    VIEW_CORNER_SPEF=$(VIEWS)/final_$(1).spef VIEW_SDC=constraints/mdfe_scan_views.sdc VIEW_DIR=$(VIEWS) \
	    $(LAYOUT) flow/write_timing_views.tcl 2>&1 | tee $(LOGS)/views_scan_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call scan_view,$(corner))))

# Netlist, layout and mode constraints as the flow and the project have them
$(VIEWS)/final.v $(VIEWS)/final.gds: $(VIEWS)/%: $(BUILD)/% | $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc | $(VIEWS)
	cp $< $@

# Committed copies, renewed from the built ones: release 1.1's in views/, a change order's in a folder of its own
COMMITTED_VIEW_DIR ?= views
.PHONY: views-update
views-update: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	mkdir -p $(COMMITTED_VIEW_DIR)
	cp $^ $(COMMITTED_VIEW_DIR)/

# The abstract keeps the outline and pins of release 1.3, whose abstract is copied in views/mdfe_v1.3.lef
ABSTRACT_REFERENCE := views/mdfe_v1.3.lef
ABSTRACT ?= $(VIEWS)/$(DESIGN).lef
ABSTRACT_CHECK_DIR ?= $(VIEWS)/check
ABSTRACT_CHECK := python3 -B scripts/check_abstract_pins.py --reference $(ABSTRACT_REFERENCE)

.PHONY: abstract-pins abstract-pins-fails
abstract-pins: $(ABSTRACT) $(ABSTRACT_REFERENCE) scripts/check_abstract_pins.py
	mkdir -p $(ABSTRACT_CHECK_DIR)
	$(ABSTRACT_CHECK) --abstract $(ABSTRACT) 2>&1 | tee $(ABSTRACT_CHECK_DIR)/abstract_pins.log

# A copy with clk moved north by one database unit and scan_en on Metal2 must fail on exactly those two pins
abstract-pins-fails: $(ABSTRACT) $(ABSTRACT_REFERENCE) scripts/check_abstract_pins.py
	mkdir -p $(ABSTRACT_CHECK_DIR)
	awk '$$1 == "DATABASE" && $$2 == "MICRONS" { unit = 1 / $$3 } \
	    $$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	    pin == "clk" && $$1 == "RECT" && !moved { $$3 += unit; $$5 += unit; moved = 1 } \
	    pin == "scan_en" && $$1 == "LAYER" && $$2 == "Metal3" && !relayered { $$2 = "Metal2"; relayered = 1 } \
	    { print } END { if (!moved || !relayered) exit 1 }' CONVFMT=%.10g OFMT=%.10g \
	    $(ABSTRACT) > $(ABSTRACT_CHECK_DIR)/damaged.lef
	if $(ABSTRACT_CHECK) --abstract $(ABSTRACT_CHECK_DIR)/damaged.lef > $(ABSTRACT_CHECK_DIR)/abstract_pins_fails.log 2>&1; then \
	    echo "abstract check passed a moved pin and a pin on another layer"; exit 1; fi
	for line in '^FAIL pin clk: Metal3 shapes differ, 1 of the reference missing (RECT 0 792.39 1 792.69), 1 not in it (RECT 0 792.391 1 792.691)$$' \
	    '^FAIL pin scan_en: on layer Metal2, reference on Metal3$$'; do \
	    grep -q "$$line" $(ABSTRACT_CHECK_DIR)/abstract_pins_fails.log || { echo "no '$$line' on the damaged abstract"; exit 1; }; done
	test "$$(grep -c '^FAIL pin ' $(ABSTRACT_CHECK_DIR)/abstract_pins_fails.log)" -eq 2
	echo "abstract check failed the damaged abstract, as it must"
