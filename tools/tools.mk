# Tool commands of the flow

SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
OPENROAD := openroad -exit
OPENROAD_PYTHON := openroad -python
KLAYOUT := klayout -zz

# Options and hooks of laypnr's own for the layout scripts
# The tree builder spends skew on timing unless a bound holds it.
export CTS_ARGS := -max_skew 0.15
export POST_DETAIL_ROUTE_TCL := tools/post_detail_route.tcl

# Equivalence of a netlist and the RTL: exit 0 equal, 1 a difference, 2 no answer
EQUIVALENCE := tools/equivalence.sh

# Equivalence of a mutated copy of a unit and the unit as written, from reset: exit 0 equal, 1 a difference, 2 no answer
MUTANT_EQUIVALENCE := tools/mutant_proof.sh

# $(call simulate_gates,TOP,INCLUDE_DIR,FILES): a four-state run of a netlist and its cell models, timing off
SIMULATE := poppy sim
simulate_gates = $(SIMULATE) -nospecify --threads 4 --build-threads 4 --seed 1 +define+FUNCTIONAL +incdir+$(2) \
    --top $(1) $(3)

# $(call simulate_activity,ARGUMENTS,SAIF,FROM_PS,TO_PS): a run of mdfe_tb at the bench's timescale, timing off, that
# writes the switching activity under its dut as SAIF from FROM_PS on; it ends at TO_PS, which counts as a pass
simulate_activity = ( $(SIMULATE) -nospecify --threads 4 --build-threads 4 --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps \
    --top mdfe_tb --activity $(2) --activity-scope mdfe_tb.dut --activity-from $(3) -timeout $(4) \
    --status $(2).status --status-ended $(1) || sed -n 2p $(2).status | grep -q '^timeout ' )

# Commands above that CI expects on the machine
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck openroad klayout

# $(call simulate_top,TOP,ARGUMENTS): a run of the bench top TOP at the bench's timescale, timing off, on two threads
simulate_top = $(SIMULATE) -nospecify --threads 2 --build-threads 2 --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps \
    --top $(1) $(2)

# $(call simulate_bench,ARGUMENTS): a run of mdfe_tb at the bench's timescale, timing off, on two threads
simulate_bench = $(SIMULATE) -nospecify --threads 2 --build-threads 2 --seed 1 +define+FUNCTIONAL --timescale 1ns/1ps \
    --top mdfe_tb $(1)
