# Release 1.3, change 2: a metal-only change on the routed layout of release 1.2, on its spare cells
#
# Both patches are applied to a copy of rtl/ and tb/, which synthesis reads with the frozen script. The change's
# functions are mapped onto spare cells of the 1.2 layout and wired in the metal layers alone; no cell is added,
# removed, resized or moved. The change's GDS, views and checks come from a second make of this Makefile with its
# build folder set to the change's.

ECO2 := build/eco2
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2_status_reads.patch
ECO2_SRC := $(ECO2)/src
ECO2_FILELIST := $(ECO2_SRC)/files.f
ECO2_NETLIST := $(ECO2)/synth/$(DESIGN).v
ECO2_STAMPS := $(ECO2)/stamps
ECO2_LOGS := $(ECO2)/logs
ECO2_REPORTS := $(ECO2)/reports
ECO2_LAYOUT := ECO_BUILD=$(ECO2) ECO_START_DB=$(ECO)/final.odb $(LAYOUT)
ECO2_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO2) RTL_FILELIST=$(ECO2_FILELIST) FINAL_FROM=$(ECO2)/3_finish.odb \
    COMMITTED_VIEW_DIR=views/eco2
BENCH_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

$(ECO2_STAMPS) $(ECO2_LOGS) $(ECO2_REPORTS):
	mkdir -p $@

define eco2_stamp
$(ECO2_STAMPS)/$(1).sha256: $(2) FORCE | $(ECO2_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Patched copy of the RTL and the bench, its file list, and a design description that names it
$(eval $(call eco2_stamp,src,$(ECO2_PATCHES) $(RTL_FILELIST) $(RTL_FILES) $(BENCH_SOURCES) design.json))
$(ECO2_FILELIST): $(ECO2_STAMPS)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(RTL_FILES) $(filter tb/%,$(BENCH_SOURCES)) design.json $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; done
	sed -i -e 's|"rtl/|"$(ECO2_SRC)/rtl/|' -e 's|"tb/|"$(ECO2_SRC)/tb/|' $(ECO2_SRC)/design.json
	sed 's|^rtl/|$(ECO2_SRC)/rtl/|' $(RTL_FILELIST) > $@

# Synthesis of the patched RTL with the frozen script
$(eval $(call eco2_stamp,synth,tools/synth.tcl $(ECO2_STAMPS)/src.sha256 $(SYNTH_SDC) /opt/signoff/sdc.tcl $(KIT_FILES)))
$(ECO2_NETLIST): $(ECO2_STAMPS)/synth.sha256 | $(ECO2_FILELIST) $(ECO2_LOGS)
	SDC=$(SYNTH_SDC) SYNTH_DIR=$(ECO2)/synth RTL_FILELIST=$(ECO2_FILELIST) $(SYNTHESIS) 2>&1 | tee $(ECO2_LOGS)/synth.log

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_FILELIST)
eco2-synth: $(ECO2_NETLIST)

# What the patch changes, compared by value with the netlist of release 1.2: once on random patterns, and once
# with the address of STATUS held in the port's address register, which the random patterns hardly reach
STATUS_ADDRESS := $(foreach bit,0 1,--fix u_regs.address_q[$(bit)]=1) $(foreach bit,2 3 4 5 6 7 8 9,--fix u_regs.address_q[$(bit)]=0)
ECO2_COMPARE = python3 -B eco/eco2_compare.py $(addprefix --lib ,$(firstword $(SLOW_LIBS)))
$(eval $(call eco2_stamp,plan,eco/eco2_compare.py eco/eco_plan.py $(ECO_NETLIST) $(ECO2_NETLIST)))
$(ECO2_REPORTS)/plan.txt: $(ECO2_STAMPS)/plan.sha256 | $(ECO2_REPORTS)
	{ $(ECO2_COMPARE) $(ECO_NETLIST) $(ECO2_NETLIST); $(ECO2_COMPARE) $(ECO_NETLIST) $(ECO2_NETLIST) $(STATUS_ADDRESS); } | tee $@

# The start must be the routed layout of release 1.2, whose DEF digest eco/eco2_start_def.sha256 holds
ECO2_START_CHECK = sha256sum $(1) | cut -d' ' -f1 > $(2); \
    if ! cmp -s $(2) eco/eco2_start_def.sha256; then \
        echo "the start layout is not that of release 1.2: DEF $$(cat $(2)), release $$(cat eco/eco2_start_def.sha256)"; exit 1; fi; \
    echo "start layout: DEF $$(cat $(2)), that of release 1.2"
.PHONY: eco2-start eco2-start-fails
eco2-start: $(ECO)/final.def | $(ECO2_REPORTS)
	$(call ECO2_START_CHECK,$(ECO)/final.def,$(ECO2)/start_def.sha256)

# A copy of the start DEF with one wire moved by one database unit must fail
eco2-start-fails: $(ECO)/final.def | $(ECO2_REPORTS)
	mkdir -p $(ECO2)/check
	awk '!done && match($$0, /ROUTED Metal[0-9] \( [0-9]+ /) { split(substr($$0, RSTART, RLENGTH), word, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "ROUTED " word[2] " ( " word[4] + 1 " " substr($$0, RSTART + RLENGTH); done = 1 } 1' \
	    $(ECO)/final.def > $(ECO2)/check/moved.def
	! cmp -s $(ECO)/final.def $(ECO2)/check/moved.def
	if ( $(call ECO2_START_CHECK,$(ECO2)/check/moved.def,$(ECO2)/check/moved.sha256) ) > $(ECO2)/check/start_fails.log 2>&1; then \
	    echo "start check passed a moved layout"; exit 1; fi
	grep -q '^the start layout is not that of release 1.2' $(ECO2)/check/start_fails.log
	echo "start check failed the moved layout, as it must"

# The change's functions on spare cells of the 1.2 layout
$(eval $(call eco2_stamp,map,eco/eco2_map.py eco/eco2_compare.py eco/eco2_functions.txt eco/settings.tcl $(ECO)/final.v $(ECO)/final.def))
$(ECO2)/map.tcl: $(ECO2_STAMPS)/map.sha256 | $(ECO2_REPORTS) $(ECO2_LOGS)
	python3 -B eco/eco2_map.py --functions eco/eco2_functions.txt --netlist $(ECO)/final.v --def $(ECO)/final.def \
	    --max-fanout $$(sed -n 's/^set max_fanout //p' eco/settings.tcl) \
	    --plan $@ --table $(ECO2_REPORTS)/spare_map.csv 2>&1 | tee $(ECO2_LOGS)/map.log

# Steps on the layout, each from the output of the one before
ECO2_STEP = start=$$(date +%s); $(ECO2_LAYOUT) eco/$(1).tcl 2>&1 | tee $(ECO2_LOGS)/$(1).log; \
    echo "$(1): $$(($$(date +%s) - start)) s wall" | tee -a $(ECO2_LOGS)/$(1).log
$(eval $(call eco2_stamp,1_connect,eco/eco2_1_connect.tcl flow/settings.tcl $(ECO2)/map.tcl $(ECO)/final.odb))
$(ECO2)/1_connect.def: $(ECO2_STAMPS)/1_connect.sha256 | $(ECO2_LOGS)
	$(call ECO2_STEP,eco2_1_connect)

$(eval $(call eco2_stamp,cut,eco/eco2_cut.py eco/eco2_splice.py eco/settings.tcl $(ECO2)/1_connect.def))
$(ECO2)/1_cut.def: $(ECO2_STAMPS)/cut.sha256 | $(ECO2_REPORTS)
	python3 -B eco/eco2_cut.py --def $(ECO2)/1_connect.def --cuts $(ECO2)/cut_pins.txt --kept $(ECO2)/kept_pins.txt \
	    --top-layer $$(sed -n 's/^set eco2_top_layer //p' eco/settings.tcl) --out $@ > $(ECO2_REPORTS)/cut.txt

$(eval $(call eco2_stamp,2_route,eco/eco2_2_route.tcl flow/settings.tcl eco/settings.tcl $(ECO2)/1_cut.def $(KIT_FILES)))
$(ECO2)/2_scratch.def: $(ECO2_STAMPS)/2_route.sha256 | $(ECO2_LOGS)
	$(call ECO2_STEP,eco2_2_route)

$(ECO2)/2_route.def: $(ECO2)/2_scratch.def eco/eco2_splice.py
	python3 -B eco/eco2_splice.py --connected $(ECO2)/1_cut.def --routed $(ECO2)/2_scratch.def \
	    --branches $(ECO2)/branch_nets.txt --out $@ | tee $(ECO2_LOGS)/splice.log

$(eval $(call eco2_stamp,3_finish,eco/eco2_3_finish.tcl flow/settings.tcl eco/settings.tcl $(ECO2)/2_route.def $(CORNER_FILES) $(RCX_RULES)))
$(ECO2)/3_finish.odb: $(ECO2_STAMPS)/3_finish.sha256 | $(ECO2_LOGS)
	$(call ECO2_STEP,eco2_3_finish)

# Masks: the drawn metal and via layers of the change's layout against the start's
$(ECO2_REPORTS)/layers.tsv: $(ECO2)/3_finish.odb scripts/compare_layers.py
	$(KLAYOUT) -r scripts/compare_layers.py -rd start=$(ECO)/final.def -rd final=$(ECO2)/final.def \
	    -rd tech_file=$(KLAYOUT_TECH) -rd map_file=$(KLAYOUT_MAP) -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	    -rd report=$@ 2>&1 | grep -v '^Warning: No mapping for purpose' | tee $(ECO2_LOGS)/layers.log
	test -s $@

# The change's routed netlist against the patched RTL's netlist, by value. The routed netlist of release 1.2 differs
# from its own synthesized netlist at some register inputs on the random patterns (repair and scan restructure the
# logic), so the change's must differ from its synthesized netlist at exactly those and no others. Scan is held off;
# the used spare flop stands for the new register, and unused spares are left out.
ECO2_VALID_SPARE = $$(awk -F, '$$1 == "status_valid" { print $$3 }' $(ECO2_REPORTS)/spare_map.csv)
$(ECO2_REPORTS)/compare_final.txt: $(ECO2)/3_finish.odb $(ECO2_NETLIST) eco/eco2_compare.py
	for fix in '' '$(STATUS_ADDRESS)'; do \
	    $(ECO2_COMPARE) $(ECO)/final.v $(ECO_NETLIST) --hold scan_en=0 --ignore 'spare_*' $$fix > $(ECO2_REPORTS)/compare_start.txt; \
	    $(ECO2_COMPARE) $(ECO2)/final.v $(ECO2_NETLIST) --hold scan_en=0 --same $(ECO2_VALID_SPARE)=u_regs.status_valid_q \
	        --ignore 'spare_*' $$fix --expect-as $(ECO2_REPORTS)/compare_start.txt | tail -1; \
	done | tee $@.new
	grep -c '^PASS' $@.new | grep -qx 2
	mv $@.new $@

.PHONY: eco2
eco2: eco2-start $(ECO2_REPORTS)/plan.txt $(ECO2)/3_finish.odb $(ECO2_REPORTS)/layers.tsv $(ECO2_REPORTS)/compare_final.txt

.PHONY: eco2-gds eco2-views eco2-checks eco2-src-check
eco2-gds: eco2
	$(ECO2_MAKE) gds route

eco2-views: eco2
	$(ECO2_MAKE) views

# The project's checks of the routed block on the change's layout, and its reset structure
eco2-checks: eco2 eco2-start-fails eco2-checks-fails eco2-reset-arcs
	$(MAKE) --no-print-directory reset-structure RESET_CHECK_NETLIST=$(ECO2)/final.v
	$(ECO2_MAKE) $(ECO_CHECKS)

# Committed copies of the change's views, in views/eco2
.PHONY: eco2-views-update
eco2-views-update: eco2-views
	$(ECO2_MAKE) views-update

# The bench run of the reads after resets: it passes on the RTL of release 1.3 and must fail on that of release 1.2,
# at the first read after a register reset, which then shows zeros where the core holds its flags
ECO2_BENCH = $(shell python3 -c "import json; d = json.load(open('$(1)')); print(' '.join(d['files'] + d['bench']['files']))")
ECO2_READS_RUN := +test=reset_reads +seed=13
$(ECO2)/bench/reads.log: $(ECO2_FILELIST) $(GATE_MODELS)
	mkdir -p $(@D)
	$(call simulate_bench,$(GATE_MODELS) +incdir+$(ECO2_SRC)/tb $(call ECO2_BENCH,$(ECO2_SRC)/design.json) \
	    $(ECO2_READS_RUN) $(BENCH_PERIOD)) > $@.new 2>&1 || true
	mv $@.new $@
	grep '^reset_reads: ' $@
	grep -qx 'BENCH PASS' $@

.PHONY: eco2-reads eco2-reads-fails
eco2-reads: $(ECO2)/bench/reads.log

eco2-reads-fails: $(ECO2_FILELIST) $(ECO_FILELIST) $(GATE_MODELS)
	mkdir -p $(ECO2)/bench
	$(call simulate_bench,$(GATE_MODELS) +incdir+$(ECO2_SRC)/tb \
	    $(filter-out $(ECO2_SRC)/rtl/%,$(call ECO2_BENCH,$(ECO2_SRC)/design.json)) \
	    $(filter $(ECO_SRC)/rtl/%,$(call ECO2_BENCH,$(ECO_SRC)/design.json)) \
	    $(ECO2_READS_RUN) $(BENCH_PERIOD)) > $(ECO2)/bench/reads_release12.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(ECO2)/bench/reads_release12.log; then echo "the reads run passed on release 1.2"; exit 1; fi
	grep -m1 'reg_rst_n alone 0, first read: STATUS 00000000 with core_reset 0' $(ECO2)/bench/reads_release12.log
	echo "the reads run failed on the RTL of release 1.2, as it must"

# Committed records of the change: the picture, and the spares that it uses for the integration notes
.PHONY: eco2-records
$(ECO2)/eco2.png: $(ECO2)/3_finish.odb eco/eco2_picture.py
	python3 -B eco/eco2_picture.py --start $(ECO)/final.def --final $(ECO2)/final.def --touched $(ECO2)/touched_nets.txt \
	    --map $(ECO2_REPORTS)/spare_map.csv --lef $(CELL_LEF) $(MACRO_LEFS) --out $@
eco2-records: $(ECO2)/eco2.png
	cp $(ECO2)/eco2.png runs/eco2.png
	cp $(ECO2_REPORTS)/spare_map.csv doc/spares_used.csv

# Failure runs of what the checks accept for this change: a status synchronizer cleared from a synchronizer on clk
# must fail the reset-structure check, and a spare scan mux selected by test_mode must fail the scan trace
.PHONY: eco2-checks-fails
eco2-checks-fails: $(ECO2)/3_finish.odb eco/eco2_break.py scripts/check_reset_structure.py scripts/trace_scan_chains.py
	mkdir -p $(ECO2)/check
	python3 -B eco/eco2_break.py --netlist $(ECO2)/final.v --damage clear-from-clk --out $(ECO2)/check/clear_from_clk.v
	if $(RESET_CHECK) --netlist $(ECO2)/check/clear_from_clk.v > $(ECO2)/check/clear_from_clk.log 2>&1; then \
	    echo "reset structure check passed a status synchronizer cleared from clk"; exit 1; fi
	grep -m1 'u_regs.u_reset_sync_reg_seen (second stage) on clock clk, not reg_clk' $(ECO2)/check/clear_from_clk.log
	python3 -B eco/eco2_break.py --netlist $(ECO2)/final.v --damage scan-mux-on-test-mode \
	    --spare-mux $$(awk -F, '$$1 == "valid_scan" { print $$3 }' $(ECO2_REPORTS)/spare_map.csv) --out $(ECO2)/check/mux_on_test_mode.v
	if $(TRACE) --netlist $(ECO2)/check/mux_on_test_mode.v --header $(ECO2)/check/mux_on_test_mode.svh \
	    --report $(ECO2)/check/mux_on_test_mode.rpt > $(ECO2)/check/mux_on_test_mode.log 2>&1; then \
	    echo "scan trace passed a scan mux selected by test_mode"; exit 1; fi
	grep -m1 'selected by port test_mode, not by port scan_en' $(ECO2)/check/mux_on_test_mode.log
	echo "both checks failed the damaged netlists, as they must"

# Report of the hold and setup paths through the reset-to-output arcs of the status copy, its suppression and its
# valid flag (design review row V3), which the sign-off's slack check leaves out
.PHONY: eco2-reset-arcs
eco2-reset-arcs: $(ECO2_REPORTS)/reset_arcs.rpt
$(ECO2_REPORTS)/reset_arcs.rpt: $(ECO2)/3_finish.odb scripts/report_reset_arcs.tcl $(CORNER_FILES)
	ARCS_DB=$(ECO2)/final.odb ARCS_SPEF=$(ECO2)/final.spef ARCS_REPORT=$@ $(LAYOUT) scripts/report_reset_arcs.tcl 2>&1 | \
	    tee $(ECO2_LOGS)/reset_arcs.log
	cat $@
