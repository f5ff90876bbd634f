# Release 1.2, change 1: a functional ECO on the routed layout of release 1.1
#
# The RTL patch is applied to a copy of rtl/, which synthesis reads with the frozen script. The ECO steps in eco/
# then edit the routed database of the frozen design, each saving a database. The ECO's GDS, views and checks
# come from a second make of this Makefile with its build folder set to the ECO's.

ECO := build/eco
ECO_PATCHES := eco/eco1_status_reset.patch
ECO_SRC := $(ECO)/src
ECO_FILELIST := $(ECO_SRC)/files.f
ECO_NETLIST := $(ECO)/synth/$(DESIGN).v
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_LAYOUT := ECO_BUILD=$(ECO) ECO_START_DB=$(BUILD)/final.odb $(LAYOUT)
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO) RTL_FILELIST=$(ECO_FILELIST) FINAL_FROM=$(ECO)/5_finish.odb \
    COMMITTED_VIEW_DIR=views/eco1

$(ECO_STAMPS) $(ECO_LOGS):
	mkdir -p $@

define eco_stamp
$(ECO_STAMPS)/$(1).sha256: $(2) FORCE | $(ECO_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Patched copy of the RTL, its file list, and a design description that names it
$(eval $(call eco_stamp,src,$(ECO_PATCHES) $(RTL_FILELIST) $(RTL_FILES) design.json))
$(ECO_FILELIST): $(ECO_STAMPS)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	sed 's|"rtl/|"$(ECO_SRC)/rtl/|' design.json > $(ECO_SRC)/design.json
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(RTL_FILELIST) > $@

# Synthesis of the patched RTL with the frozen script
# The patched sources follow from the inputs of the copy, whose digest stands for them
$(eval $(call eco_stamp,synth,tools/synth.tcl $(ECO_STAMPS)/src.sha256 $(SYNTH_SDC) /opt/signoff/sdc.tcl $(KIT_FILES)))
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha256 | $(ECO_FILELIST) $(ECO_LOGS)
	SDC=$(SYNTH_SDC) SYNTH_DIR=$(ECO)/synth RTL_FILELIST=$(ECO_FILELIST) $(SYNTHESIS) 2>&1 | tee $(ECO_LOGS)/synth.log

# Plan: the changed registers and their cones
$(eval $(call eco_stamp,plan,eco/eco_plan.py $(NETLIST) $(ECO_NETLIST)))
$(ECO)/plan.tcl: $(ECO_STAMPS)/plan.sha256 | $(ECO_LOGS)
	python3 -B eco/eco_plan.py $(NETLIST) $(ECO_NETLIST) $(addprefix --lib ,$(firstword $(SLOW_LIBS))) --plan $@ 2>&1 | \
	    tee $(ECO_LOGS)/plan.log

# The start must be the routed layout of release 1.1, whose DEF digest eco/start_def.sha256 holds
START_CHECK = sha256sum $(1) | cut -d' ' -f1 > $(2); \
    if ! cmp -s $(2) eco/start_def.sha256; then \
        echo "the start layout is not that of release 1.1: DEF $$(cat $(2)), release $$(cat eco/start_def.sha256)"; exit 1; fi; \
    echo "start layout: DEF $$(cat $(2)), that of release 1.1"
.PHONY: eco-start eco-start-fails
eco-start: $(BUILD)/final.def
	mkdir -p $(ECO)
	$(call START_CHECK,$(BUILD)/final.def,$(ECO)/start_def.sha256)

# A copy of the start DEF with one component moved by one database unit must fail
eco-start-fails: $(BUILD)/final.def
	mkdir -p $(ECO)/check
	awk '!done && match($$0, /\+ PLACED \( [0-9]+ /) { split(substr($$0, RSTART, RLENGTH), word, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " word[4] + 1 " " substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	    $(BUILD)/final.def > $(ECO)/check/moved.def
	! cmp -s $(BUILD)/final.def $(ECO)/check/moved.def
	if ( $(call START_CHECK,$(ECO)/check/moved.def,$(ECO)/check/moved.sha256) ) > $(ECO)/check/start_fails.log 2>&1; then \
	    echo "start check passed a moved layout"; exit 1; fi
	grep -q '^the start layout is not that of release 1.1' $(ECO)/check/start_fails.log
	echo "start check failed the moved layout, as it must"

# ECO steps, each from the database of the one before
ECO_COMMON := flow/settings.tcl eco/settings.tcl $(KIT_FILES)
define eco_step
$(eval $(call eco_stamp,$(1),eco/$(1).tcl $(ECO_COMMON) $(2)))
$(ECO)/$(1).odb: $(ECO_STAMPS)/$(1).sha256 | $(ECO_LOGS)
	start=$$$$(date +%s); $(ECO_LAYOUT) eco/$(1).tcl 2>&1 | tee $(ECO_LOGS)/$(1).log; \
	    echo "$(1): $$$$(($$$$(date +%s) - start)) s wall" | tee -a $(ECO_LOGS)/$(1).log
endef
$(eval $(call eco_step,1_patch,$(ECO)/plan.tcl $(BUILD)/final.odb))
$(eval $(call eco_step,2_spares,$(ECO)/1_patch.odb))
$(eval $(call eco_step,3_place,$(ECO)/2_spares.odb flow/fences.tcl))
$(eval $(call eco_step,4_route,$(ECO)/3_place.odb $(CORNER_FILES)))
$(eval $(call eco_step,5_finish,$(ECO)/4_route.odb $(CORNER_FILES) $(RCX_RULES)))

.PHONY: eco eco-gds eco-views eco-checks
eco: eco-start $(ECO)/5_finish.odb

eco-gds: eco
	$(ECO_MAKE) gds route

eco-views: eco
	$(ECO_MAKE) views

# The project's checks of the routed block on the ECO's layout, and the reset structure of both layouts
ECO_CHECKS := check-routed check-timing equivalence scan-flush reset-x port-clocks risk-paths flop-coverage macro-loads
eco-checks: eco eco-start-fails reset-structure reset-structure-fails
	$(ECO_MAKE) $(ECO_CHECKS)

# Picture with the patch and the spare clusters marked
.PHONY: eco-picture
eco-picture: eco
	python3 -B eco/eco_picture.py --def $(ECO)/final.def --lef $(MACRO_LEFS) --clusters $(ECO)/reports/spare_clusters.csv \
	    --patch '^(eco1_|u_regs\.u_reset_sync_status\.)' --out $(ECO)/eco.png

# The patched copy of the RTL alone, for the ECO's function checks
.PHONY: eco-src
eco-src: $(ECO_FILELIST)

# Congestion of the incremental global route, on the start and on the ECO's layout
.PHONY: eco-congestion
eco-congestion: eco
	$(ECO_LAYOUT) eco/start_congestion.tcl 2>&1 | tee $(ECO_LOGS)/start_congestion.log
	for layout in start eco; do \
	    python3 -c 'import re, sys; c = [int(x) for x in re.findall(r"congestion:(\d+)", open(sys.argv[1]).read())]; \
	        print(f"{sys.argv[2]}: {len(c)} gcell edges over capacity by {sum(c)} tracks, at most {max(c or [0])}")' \
	        $(ECO)/reports/congestion_$$layout.rpt $$layout; done | tee $(ECO)/reports/congestion.txt

# Committed copies of the ECO's views, in views/eco1
.PHONY: eco-views-update
eco-views-update: eco-views
	$(ECO_MAKE) views-update

# Committed records of the ECO: the picture, and the spare clusters as placed for the integration notes
.PHONY: eco-records
eco-records: eco-picture
	cp $(ECO)/eco.png runs/eco.png
	cp $(ECO)/reports/spare_clusters.csv doc/spare_clusters.csv
