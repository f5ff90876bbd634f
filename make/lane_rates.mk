# Lane rates: the rate bench with the design built at 4, 8 and 16 lanes, each timed against the specification's
# cell cycles and frame budget and compared word by word with the design at 16 lanes. The sign-off's bench builds
# the design at 16 lanes alone.

ifeq ($(value simulate_top),)
$(error make/lane_rates.mk runs the rate bench with simulate_top from tools/tools.mk)
endif

LANE_RATES := $(BUILD)/lane_rates
LANE_COUNTS := 4 8 16
RATE_BENCH := tb/mdfe_rate_tb.sv

# $(call lane_rate_runs,RTL_FILES,FOLDER): the rate run at every lane count in FOLDER, each with its log
define lane_rate_runs
rm -rf $(2)
mkdir -p $(2)
printf '%s\n' $(LANE_COUNTS) | xargs -P 3 -I {} bash -c '$(call simulate_top,mdfe_rate_tb,+define+RATE_LANES={} \
    $(RATE_BENCH) $(GATE_MODELS) $(1) $(BENCH_PERIOD)) > $(2)/lanes_{}.log 2>&1 || true'
endef

.PHONY: lane-rates lane-rates-fails

lane-rates: $(RTL_FILES) $(RATE_BENCH) $(GATE_MODELS)
	$(call lane_rate_runs,$(RTL_FILES),$(LANE_RATES))
	failed=0; for lanes in $(LANE_COUNTS); do log=$(LANE_RATES)/lanes_$$lanes.log; \
	    grep '^FIGURE' $$log | sed "s/^/L = $$lanes: /"; \
	    grep -q '^BENCH PASS$$' $$log || { echo "L = $$lanes: bench did not pass"; grep -m8 '^ERROR' $$log; failed=1; }; \
	    done; \
	exit $$failed

# A copy of the RTL whose intake waits for the snapshot buffer before every cell must miss the cell cycles and the
# frame budget with fewer than 16 lanes
lane-rates-fails: $(RTL_FILES) $(RATE_BENCH) $(GATE_MODELS) tests/cases/lane_rates_damage.patch
	rm -rf $(LANE_RATES)-damaged
	mkdir -p $(LANE_RATES)-damaged/rtl
	cp $(RTL_FILES) $(LANE_RATES)-damaged/rtl/
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(LANE_RATES)-damaged < tests/cases/lane_rates_damage.patch
	$(MAKE) --no-print-directory lane-rates RTL_FILES="$(addprefix $(LANE_RATES)-damaged/,$(RTL_FILES))" \
	    LANE_RATES=$(LANE_RATES)-damaged/runs LANE_COUNTS=4 > $(LANE_RATES)-damaged/check.log 2>&1 \
	    && { echo "rate run passed a damaged copy"; exit 1; } || true
	for line in 'cells [0-9]* and [0-9]* taken 34 cycles apart, specification 32' \
	    'range bin 1: 4896 cycles, specification 4672' 'frame of cube 1 took [0-9]* cycles, budget 300258'; do \
	    grep -q "$$line" $(LANE_RATES)-damaged/runs/lanes_4.log || { echo "no '$$line' from the damaged copy"; exit 1; }; done
	echo "rate run failed the damaged copy, as it must"
