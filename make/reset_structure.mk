# Reset structure of a gate-level netlist against the reset scheme of the specification

ifeq ($(SLOW_LIBS),)
$(error make/reset_structure.mk takes the Liberty files from the Makefile, so include it after them)
endif

PYTHON ?= python3
# Netlist under check, by default the routed netlist of the change order
RESET_CHECK_NETLIST ?= build/eco/final.v
RESET_CHECK = $(PYTHON) -B scripts/check_reset_structure.py --design design.json --liberty $(SLOW_LIBS)

.PHONY: reset-structure reset-structure-fails

reset-structure: $(RESET_CHECK_NETLIST) scripts/check_reset_structure.py design.json | $(LOGS)
	$(RESET_CHECK) --netlist $(RESET_CHECK_NETLIST) 2>&1 | tee $(LOGS)/reset_structure.log

# Release 1.1 resets the status copy from the AND of two synchronizer outputs, so its routed netlist must fail there.
# That netlist is read as it stands and is no prerequisite, so that this check never starts the layout stages.
reset-structure-fails: scripts/check_reset_structure.py design.json | $(LOGS)
	test -s $(BUILD)/final.v || { echo "no routed netlist $(BUILD)/final.v"; exit 1; }
	if $(RESET_CHECK) --netlist $(BUILD)/final.v > $(LOGS)/reset_structure_fails.log 2>&1; then \
	    echo "reset structure check passed the release 1.1 netlist"; exit 1; fi
	grep '^FAIL reset driver .*: logic of synchronizer outputs [^;]*; reaches RESET_B of [0-9]* registers: u_regs\.status_copy_q\[' \
	    $(LOGS)/reset_structure_fails.log
	echo "reset structure check failed the release 1.1 netlist, as it must"
