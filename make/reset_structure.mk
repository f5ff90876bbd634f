# Reset structure of a gate-level netlist against the reset scheme of the specification

ifeq ($(SLOW_LIBS),)
$(error make/reset_structure.mk takes the Liberty files from the Makefile, so include it after them)
endif

PYTHON ?= python3
# Netlist under check, by default the routed netlist of the flow
RESET_CHECK_NETLIST ?= $(BUILD)/final.v
RESET_CHECK = $(PYTHON) -B scripts/check_reset_structure.py --design design.json --liberty $(SLOW_LIBS)
RESET_BROKEN := $(dir $(RESET_CHECK_NETLIST))check/reset_structure

.PHONY: reset-structure reset-structure-fails

reset-structure: $(RESET_CHECK_NETLIST) scripts/check_reset_structure.py design.json | $(LOGS)
	$(RESET_CHECK) --netlist $(RESET_CHECK_NETLIST) 2>&1 | tee $(LOGS)/reset_structure.log

# A copy with the reset of status copy bit 0 taken from reg_rst_n past its synchronizer, and the set of the first spare
# flop with a set tied low, must fail on both. The netlist is read as it stands and is no prerequisite, so that this
# check never starts the layout stages.
reset-structure-fails: scripts/check_reset_structure.py design.json | $(LOGS)
	test -s $(RESET_CHECK_NETLIST) || { echo "no netlist $(RESET_CHECK_NETLIST)"; exit 1; }
	mkdir -p $(RESET_BROKEN)
	awk '/^ *sg13g2_[a-z0-9_]+ \\u_regs\.status_copy_q\[0\]/ { status++ } /^ *sg13g2_sdfbbp_1 spare_/ { spare++ } \
	    status == 1 && !raw && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(reg_rst_n)") { raw = 1 } \
	    spare == 1 && !set && sub(/\.SET_B\([^)]*\)/, ".SET_B(1\047b0)") { set = 1 } { print } \
	    END { if (!raw || !set) exit 1 }' $(RESET_CHECK_NETLIST) > $(RESET_BROKEN)/final.v
	if $(RESET_CHECK) --netlist $(RESET_BROKEN)/final.v > $(LOGS)/reset_structure_fails.log 2>&1; then \
	    echo "reset structure check passed a raw reset past its synchronizer and a spare set tied low"; exit 1; fi
	for line in '^FAIL reset driver port reg_rst_n: raw reset reg_rst_n on a register that is not a stage of a synchronizer with that raw reset; reaches RESET_B of 1 register: u_regs\.status_copy_q\[0\]' \
	    '^FAIL reset driver constant 0: tied to its active level 0; reaches SET_B of 1 register: spare_[0-9]*_flopset$$'; do \
	    grep -q "$$line" $(LOGS)/reset_structure_fails.log || { echo "no '$$line' on the damaged netlist"; exit 1; }; done
	echo "reset structure check failed the damaged netlist, as it must"
