# Invocations of the team's synthesis, layout, simulation and equivalence tools. The Makefile
# names only the variables below.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# synthesis: tools/synth.tcl reads its inputs from these variables
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*
SYNTH_STAGES := $(SYNTH_BUILD)/stages

define SYNTHESIZE
THREADS=$(THREADS) \
SYNTH_TOP=$(DESIGN) \
SYNTH_FILES="$(RTL_FILES)" \
SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
SYNTH_LIBS="$(LIB_SLOW)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_SDC=$(SDC_FUNC) \
SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
SYNTH_STAGES=$(SYNTH_STAGES) \
SYNTH_REPORTS=$(SYNTH_BUILD)/reports \
SYNTH_NETLIST=$(SYNTH_BUILD)/synth.v \
$(SYNTHESIS_TOOL) tools/synth.tcl
endef

# equivalence: tools/equivalence.sh proves the routed netlist against a reference of the RTL
define PROVE_EQUIVALENCE
THREADS=$(THREADS) \
EQUIVALENCE_DIR=$(BUILD)/equivalence \
EQUIVALENCE_TOP=$(DESIGN) \
EQUIVALENCE_RTL="$(RTL_FILES)" \
EQUIVALENCE_LIBS="$(LIB_SLOW)" \
EQUIVALENCE_NETLIST=$(BUILD)/routed.v \
EQUIVALENCE_STAGES=$(SYNTH_STAGES) \
EQUIVALENCE_BUDGET=1800 \
bash tools/equivalence.sh
endef

# simulation: $(1) is the bench's top module and $(2) a file of its sources and plusargs. Every run
# is four-state from unknown, with the cells' specify blocks left out. The reset check drops the
# RTL's own assertions, which fail on the unknown state before the reset acts.
simulate = $(SIMULATION_TOOL) sim --threads $(THREADS) -nospecify --top $(1) -f $(2)
simulate_without_assertions = $(SIMULATION_TOOL) sim --threads $(THREADS) -nospecify --no-assert --top $(1) -f $(2)

# layout: one session for each stage script under flow/. laypnr's extraction refuses a layout with
# shorts; it is told to keep the result, so that the timing of a layout with router violations
# left is still judged, beside the violations themselves.
LAYOUT_HOOK_FILES := tools/layout_hooks.tcl
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl EXTRACT_OPTIONS=-allow_connection_faults $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS = for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL); do \
	command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	$$tool --version 2>&1 | head -1; done
