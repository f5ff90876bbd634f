# Tool commands of the flow

SYNTHESIS := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit
OPENROAD := openroad -exit
KLAYOUT := klayout -zz

# Options and hooks of laypnr's own for the layout scripts
# The tree builder spends skew on timing unless a bound holds it.
export CTS_ARGS := -max_skew 0.15
export POST_DETAIL_ROUTE_TCL := tools/post_detail_route.tcl

# Equivalence of a netlist and the RTL: exit 0 equal, 1 a difference, 2 no answer
EQUIVALENCE := tools/equivalence.sh

# $(call simulate_gates,TOP,INCLUDE_DIR,FILES): a four-state run of a netlist and its cell models, timing off
SIMULATE := poppy sim
simulate_gates = $(SIMULATE) -nospecify --threads 4 --build-threads 4 --seed 1 +define+FUNCTIONAL +incdir+$(2) \
    --top $(1) $(3)

# Commands above that CI expects on the machine
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck openroad klayout
