# Invocations of the team's synthesis, layout, simulation and equivalence tools. The Makefile
# names only the variables below.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# synthesis: tools/synth.tcl reads its inputs from these variables
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*
SYNTH_EFFORT ?= medium

define SYNTHESIZE
THREADS=$(THREADS) \
SYNTH_TOP=$(DESIGN) \
SYNTH_FILES="$(RTL_FILES)" \
SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
SYNTH_LIBS="$(LIB_SLOW)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_SDC=$(SDC_FUNC) \
SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_REPORTS=$(SYNTH_BUILD)/reports \
SYNTH_NETLIST=$(SYNTH_BUILD)/synth.v \
$(SYNTHESIS_TOOL) tools/synth.tcl
endef

# layout: one session for each stage script under flow/
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS = for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL); do \
	command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	$$tool --version 2>&1 | head -1; done
