# Truncation run: a cube cut short by tlast with the next cube following at once, whose frame must end
# before the next cube starts. Its failure run applies the intake mutant '~snapshot_row_q' stuck at 0 in
# the snapshot buffer's first-cell term (tests/mutants/intake_snapshot_first.patch) and must see the miss.

ifeq ($(value simulate_top),)
$(error make/truncation.mk runs its bench with simulate_top from tools/tools.mk)
endif

TRUNCATION := $(BUILD)/truncation
TRUNCATION_BENCH := tb/mdfe_truncation_tb.sv

.PHONY: truncation truncation-fails

truncation: $(RTL_FILES) $(TRUNCATION_BENCH) $(GATE_MODELS)
	mkdir -p $(TRUNCATION)
	$(call simulate_top,mdfe_truncation_tb,$(TRUNCATION_BENCH) $(GATE_MODELS) $(RTL_FILES) $(BENCH_PERIOD)) \
	    > $(TRUNCATION)/run.log 2>&1 || true
	grep '^STATUS' $(TRUNCATION)/run.log || true
	grep -q '^BENCH PASS$$' $(TRUNCATION)/run.log || { grep '^ERROR' $(TRUNCATION)/run.log; echo "truncation run did not pass"; exit 1; }

# The mutant copy must leave frame_active set
truncation-fails: $(RTL_FILES) $(TRUNCATION_BENCH) $(GATE_MODELS) tests/mutants/intake_snapshot_first.patch
	rm -rf $(TRUNCATION)-mutant
	mkdir -p $(TRUNCATION)-mutant/rtl
	cp $(RTL_FILES) $(TRUNCATION)-mutant/rtl/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(TRUNCATION)-mutant < tests/mutants/intake_snapshot_first.patch
	$(call simulate_top,mdfe_truncation_tb,$(TRUNCATION_BENCH) $(GATE_MODELS) \
	    $(addprefix $(TRUNCATION)-mutant/,$(RTL_FILES)) $(BENCH_PERIOD)) > $(TRUNCATION)-mutant/run.log 2>&1 \
	    && { echo "truncation run passed the mutant"; exit 1; } || true
	grep -q 'frame_active still set after the full cube' $(TRUNCATION)-mutant/run.log \
	    || { echo "no frame_active error from the mutant"; exit 1; }
	echo "truncation run caught the mutant, as it must"
