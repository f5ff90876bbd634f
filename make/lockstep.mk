# Lockstep bench: every bench run with the RTL of release 1.0, its register port with the status fixes of 1.2 and 1.3,
# beside the design, comparing the outputs of every unit instance of the top in every half cycle

ifeq ($(value simulate_bench),)
$(error make/lockstep.mk runs the bench with simulate_bench from tools/tools.mk)
endif

LOCKSTEP := $(BUILD)/lockstep
# The stall-arm check rides along, since the sign-off's bench may not reach inside the design
LOCKSTEP_FILES := $(addprefix tests/lockstep/,$(shell cat tests/lockstep/files.f)) tb/mdfe_stall_arms.sv
# The bench's own runs, and the run that gives the stall and idle windows for power
LOCKSTEP_RUNS := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ':') for p in \
    json.load(open('design.json'))['bench']['plusargs']))") +test=pauses:+seed=12
LOCKSTEP_JOBS := 6

# $(call lockstep_runs,RTL_FILES,FOLDER): every run in FOLDER, each with its log
define lockstep_runs
rm -rf $(2)
mkdir -p $(2)
printf '%s\n' $(LOCKSTEP_RUNS) | xargs -P $(LOCKSTEP_JOBS) -I {} bash -c 'run={}; name=$${run//[+=:]/_}; \
    $(call simulate_bench,$(BENCH_FILES) $(GATE_MODELS) $(1) $(LOCKSTEP_FILES) $${run//:/ } $(BENCH_PERIOD)) \
    > $(2)/$$name.log 2>&1 || true'
endef

.PHONY: lockstep lockstep-fails

lockstep: $(RTL_FILES) $(LOCKSTEP_FILES) $(BENCH_FILES) $(GATE_MODELS)
	$(call lockstep_runs,$(RTL_FILES),$(LOCKSTEP))
	failed=0; for run in $(LOCKSTEP_RUNS); do log=$(LOCKSTEP)/$${run//[+=:]/_}.log; \
	    line=$$(grep '^LOCKSTEP [0-9]' $$log || true); echo "$$run: $$line"; \
	    grep -q '^BENCH PASS$$' $$log || { echo "  bench did not pass"; failed=1; }; \
	    echo "$$line" | grep -Eq ' [1-9][0-9]* compares, 0 mismatches$$' || { echo "  no clean lockstep line"; failed=1; }; \
	    done; \
	exit $$failed

# A copy of the RTL whose power unit loses the drain read from its unit clock enable must show mismatches
lockstep-fails: $(RTL_FILES) $(LOCKSTEP_FILES) tests/lockstep/damage.patch
	rm -rf $(LOCKSTEP)-damaged
	mkdir -p $(LOCKSTEP)-damaged/rtl
	cp $(RTL_FILES) $(LOCKSTEP)-damaged/rtl/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(LOCKSTEP)-damaged < tests/lockstep/damage.patch
	$(MAKE) --no-print-directory lockstep RTL_FILES="$(addprefix $(LOCKSTEP)-damaged/,$(RTL_FILES))" \
	    LOCKSTEP=$(LOCKSTEP)-damaged/runs LOCKSTEP_RUNS=+test=workload:+seed=1 > $(LOCKSTEP)-damaged/check.log 2>&1 \
	    && { echo "lockstep passed a damaged copy"; exit 1; } || true
	grep -q 'LOCKSTEP MISMATCH u_power' $(LOCKSTEP)-damaged/runs/*.log || { echo "no mismatch at u_power"; exit 1; }
	echo "lockstep bench failed the damaged copy, as it must"

# A copy of the RTL with the stall taken out of four unit enables must stop on the stall-arm check
.PHONY: stall-arms-fails
stall-arms-fails: $(RTL_FILES) $(LOCKSTEP_FILES) tests/cases/stall_arms_damage.patch
	rm -rf $(LOCKSTEP)-stall
	mkdir -p $(LOCKSTEP)-stall/rtl
	cp $(RTL_FILES) $(LOCKSTEP)-stall/rtl/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(LOCKSTEP)-stall < tests/cases/stall_arms_damage.patch
	$(MAKE) --no-print-directory lockstep RTL_FILES="$(addprefix $(LOCKSTEP)-stall/,$(RTL_FILES))" \
	    LOCKSTEP=$(LOCKSTEP)-stall/runs LOCKSTEP_RUNS=+test=stalls:+seed=2 > $(LOCKSTEP)-stall/check.log 2>&1 \
	    && { echo "stall-arm check passed a damaged copy"; exit 1; } || true
	grep -q 'unit clock rose in a stall' $(LOCKSTEP)-stall/runs/*.log || { echo "no stall-arm error"; exit 1; }
	echo "stall-arm check stopped the damaged copy, as it must"

# A copy of the RTL whose tracker starts zone 0 late must fail the main bench's record timing check
.PHONY: record-timing-fails
record-timing-fails: $(RTL_FILES) $(BENCH_FILES) $(GATE_MODELS) tests/cases/record_timing_damage.patch
	rm -rf $(LOCKSTEP)-timing
	mkdir -p $(LOCKSTEP)-timing/rtl
	cp $(RTL_FILES) $(LOCKSTEP)-timing/rtl/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(LOCKSTEP)-timing < tests/cases/record_timing_damage.patch
	$(call simulate_bench,$(BENCH_FILES) $(GATE_MODELS) $(addprefix $(LOCKSTEP)-timing/,$(RTL_FILES)) \
	    +test=workload +seed=1 $(BENCH_PERIOD)) > $(LOCKSTEP)-timing/run.log 2>&1 \
	    && { echo "record timing check passed a damaged copy"; exit 1; } || true
	grep -q 'record word 0 (zone 0) left' $(LOCKSTEP)-timing/run.log || { echo "no record timing error"; exit 1; }
	echo "record timing check stopped the damaged copy, as it must"

# A copy of the RTL without the status read fix of release 1.3 must fail the main bench's reset_reads run at the first
# read after a register reset, which then shows zeros where the core holds its flags
RESET_READS_RUN := $(shell python3 -c "import json; print(' '.join(p for p in json.load(open('design.json'))['bench']['plusargs'] \
    if 'reset_reads' in p.split()[0]))")
.PHONY: reset-reads-fails
reset-reads-fails: $(RTL_FILES) $(BENCH_FILES) $(GATE_MODELS) tests/cases/reset_reads_damage.patch
	test -n "$(RESET_READS_RUN)" || { echo "no bench run of reset_reads in design.json"; exit 1; }
	rm -rf $(LOCKSTEP)-reads
	mkdir -p $(LOCKSTEP)-reads/rtl
	cp $(RTL_FILES) $(LOCKSTEP)-reads/rtl/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(LOCKSTEP)-reads < tests/cases/reset_reads_damage.patch
	$(call simulate_bench,$(BENCH_FILES) $(GATE_MODELS) $(addprefix $(LOCKSTEP)-reads/,$(RTL_FILES)) \
	    $(RESET_READS_RUN) $(BENCH_PERIOD)) > $(LOCKSTEP)-reads/run.log 2>&1 \
	    && { echo "reset_reads run passed without the status read fix"; exit 1; } || true
	grep -q '^BENCH FAIL' $(LOCKSTEP)-reads/run.log || { echo "no bench verdict"; exit 1; }
	grep -m1 'reg_rst_n alone 0, first read: STATUS 00000000 with core_reset 0' $(LOCKSTEP)-reads/run.log \
	    || { echo "no wrong first read after a register reset"; exit 1; }
	echo "reset_reads run failed without the status read fix, as it must"

# The reference copy in tests/lockstep, generated from the commit of release 1.0 (tags are not always carried along)
# with the status fixes of releases 1.2 and 1.3 applied as released. RTL revision 2.0 changes the STATUS reads on
# purpose, and against plain 1.0 the reset_reads run differs at reg_ack and reg_rdata of u_regs and the top. Leaving
# those out would take every register read out of the comparison, so the reference takes the fixes instead. Its
# mdfe_regs and mdfe_reset_sync then equal those of 2.0, every other unit is 1.0's, and u_regs is compared in full.
LOCKSTEP_RELEASE := 1501f75
LOCKSTEP_PATCHES := eco/eco1_status_reset.patch eco/eco2_status_reads.patch
.PHONY: lockstep-reference
lockstep-reference:
	rm -rf $(LOCKSTEP)/reference
	mkdir -p $(LOCKSTEP)/reference
	git archive $(LOCKSTEP_RELEASE) rtl | tar -x -C $(LOCKSTEP)/reference
	python3 -B scripts/lockstep_reference.py --reference $(LOCKSTEP)/reference/rtl --files $(notdir $(RTL_FILES)) \
	    $(addprefix --patch ,$(LOCKSTEP_PATCHES)) --out tests/lockstep
