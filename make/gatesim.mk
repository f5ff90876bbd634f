# Gate-level checks of the routed netlist: scan flush through every chain, and known outputs after reset

ifeq ($(KIT),)
$(error make/gatesim.mk takes the kit's paths from the Makefile, so include it after them)
endif

GATESIM := $(BUILD)/gatesim
GATESIM_TIMEOUT := 300
SCAN_CHAINS := 16

# Cell models: the tracer reads their pin directions, the simulator runs them
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/$(MACRO_SINGLE).v $(KIT)/sg13g2_sram/verilog/$(MACRO_DUAL).v
TRACE_MODELS := $(CELL_MODELS) $(SRAM_MODELS)
GATE_MODELS := $(GATESIM)/models/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

TRACE := python3 scripts/trace_scan_chains.py --top $(DESIGN) --models $(TRACE_MODELS) --chains $(SCAN_CHAINS)
BREAK := python3 -B scripts/break_netlist.py --top $(DESIGN) --models $(TRACE_MODELS) --chains $(SCAN_CHAINS)

# $(call run_gates,TOP,INCLUDE_DIR,NETLIST,TESTBENCH)
run_gates = timeout $(GATESIM_TIMEOUT) $(call simulate_gates,$(1),$(2),$(GATE_MODELS) $(3) $(4))

.PHONY: scan-flush scan-flush-fails reset-x reset-x-fails

# The kit's flops change Q in the same time step as their clock. Behind a tree of zero-delay clock buffers a
# simulator may then let a flop take its neighbour's new value, so this copy gives Q a delay of 0.1 ns.
$(GATESIM)/models/sg13g2_stdcell.v: $(CELL_MODELS)
	mkdir -p $(@D)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
	    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@.new
	grep -q '^\s*buf #0.1 (Q, int_fwire_IQ);' $@.new
	! grep -q '^\s*buf (Q' $@.new
	mv $@.new $@

# Chain lengths and inversions, traced in the netlist
$(GATESIM)/scan/scan_chains.svh: $(BUILD)/final.v scripts/trace_scan_chains.py $(TRACE_MODELS)
	mkdir -p $(@D)
	$(TRACE) --netlist $< --header $@ --report $(@D)/scan_chains.rpt 2>&1 | tee $(@D)/trace.log

# Scan flush
scan-flush: $(GATESIM)/scan/scan_chains.svh $(BUILD)/final.v $(GATE_MODELS) tb/mdfe_scan_tb.sv
	start=$$(date +%s); \
	$(call run_gates,mdfe_scan_tb,$(GATESIM)/scan,$(BUILD)/final.v,tb/mdfe_scan_tb.sv) 2>&1 | \
	    tee $(GATESIM)/scan/flush.log; \
	echo "scan-flush: $$(($$(date +%s) - start)) s wall" | tee -a $(GATESIM)/scan/flush.log
	grep -q '^PASS scan flush: $(SCAN_CHAINS) chains' $(GATESIM)/scan/flush.log

# A copy with the scan inputs of a flop in chain 2 and one in chain 9 swapped. The tracer must find both chains
# crossed, and the flush with the lengths of the intact netlist must fail on both.
SCAN_BROKEN := $(GATESIM)/scan_broken
scan-flush-fails: $(GATESIM)/scan/scan_chains.svh $(BUILD)/final.v $(GATE_MODELS) tb/mdfe_scan_tb.sv
	mkdir -p $(SCAN_BROKEN)
	$(BREAK) --netlist $(BUILD)/final.v --out $(SCAN_BROKEN)/final.v --swap-scan 2 9
	! cmp -s $(BUILD)/final.v $(SCAN_BROKEN)/final.v
	if $(TRACE) --netlist $(SCAN_BROKEN)/final.v --header $(SCAN_BROKEN)/scan_chains.svh \
	    --report $(SCAN_BROKEN)/scan_chains.rpt > $(SCAN_BROKEN)/trace.log 2>&1; then \
	    echo "tracer passed the broken netlist"; exit 1; fi
	for line in '^FAIL chain 2: scan_in\[2\] reaches scan_out\[9\]$$' \
	    '^FAIL chain 9: scan_in\[9\] reaches scan_out\[2\]$$'; do \
	    grep -q "$$line" $(SCAN_BROKEN)/trace.log || { echo "no '$$line' from the tracer"; exit 1; }; done
	if $(call run_gates,mdfe_scan_tb,$(GATESIM)/scan,$(SCAN_BROKEN)/final.v,tb/mdfe_scan_tb.sv) \
	    > $(SCAN_BROKEN)/flush.log 2>&1; then \
	    echo "flush passed the broken netlist"; exit 1; fi
	for line in '^FAIL chain 2: expected ' '^FAIL chain 9: expected ' 'FAIL scan flush: wrong chains: 2 9$$'; do \
	    grep -q "$$line" $(SCAN_BROKEN)/flush.log || { echo "no '$$line' from the flush"; exit 1; }; done
	echo "tracer and flush failed the broken netlist, as they must"

# Outputs known after reset
reset-x: $(BUILD)/final.v $(GATE_MODELS) tb/mdfe_reset_x_tb.sv
	mkdir -p $(GATESIM)/reset
	start=$$(date +%s); \
	$(call run_gates,mdfe_reset_x_tb,$(GATESIM)/reset,$(BUILD)/final.v,tb/mdfe_reset_x_tb.sv) 2>&1 | \
	    tee $(GATESIM)/reset/reset_x.log; \
	echo "reset-x: $$(($$(date +%s) - start)) s wall" | tee -a $(GATESIM)/reset/reset_x.log
	grep -q '^PASS reset X check: ' $(GATESIM)/reset/reset_x.log

# A copy with the reset of the flop behind bist_fail tied high must leave bist_fail unknown
RESET_BROKEN := $(GATESIM)/reset_broken
reset-x-fails: $(BUILD)/final.v $(GATE_MODELS) tb/mdfe_reset_x_tb.sv
	mkdir -p $(RESET_BROKEN)
	$(BREAK) --netlist $(BUILD)/final.v --out $(RESET_BROKEN)/final.v --tie-reset bist_fail
	! cmp -s $(BUILD)/final.v $(RESET_BROKEN)/final.v
	if $(call run_gates,mdfe_reset_x_tb,$(RESET_BROKEN),$(RESET_BROKEN)/final.v,tb/mdfe_reset_x_tb.sv) \
	    > $(RESET_BROKEN)/reset_x.log 2>&1; then \
	    echo "reset check passed the broken netlist"; exit 1; fi
	for line in '^FAIL bist_fail unknown at ' 'FAIL reset X check: unknown after reset: bist_fail$$'; do \
	    grep -q "$$line" $(RESET_BROKEN)/reset_x.log || { echo "no '$$line' from the reset check"; exit 1; }; done
	echo "reset check failed the broken netlist, as it must"
