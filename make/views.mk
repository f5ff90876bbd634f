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
