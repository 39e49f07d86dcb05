DESIGN := betony_pi
OUTLINE ?= base
LEVEL := $(DESIGN)$(if $(filter revised,$(OUTLINE)),_revised)
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
# both outlines are laid out from the one netlist of the base level
SYNTH_BUILD := build/$(DESIGN)
THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

# sources
DOCUMENTS := $(wildcard doc/*.rst) README.rst tools/README.rst
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STREAMS ?=
RTL_PARAMETERS := $(if $(STREAMS),STREAMS=$(STREAMS))
SDC_FUNC := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc

# libraries: slow and fast corners, each threshold flavour that synthesis may use, SRAM views last
THRESHOLDS ?= LVT RVT SLVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
cell_libs = $(foreach vt,$(1),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
LIB_SLOW := $(strip $(call cell_libs,$(THRESHOLDS),SS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib))
LIB_FAST := $(strip $(call cell_libs,$(THRESHOLDS),FF) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib))

export PLATFORM_DIR OUTLINE LIB_SLOW LIB_FAST SDC_FUNC
export BUILD_DIR := $(BUILD)
export NETLIST := $(SYNTH_BUILD)/synth.v

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all flow synth floorplan pdn scan place cts route eco final gds views early check-floorplan \
	check-floorplan-fails check-routed check-routed-fails check-clocks check-clocks-fails \
	check-scan check-scan-fails check-reset check-reset-fails check-pins check-pins-fails \
	flow-gate flow-gate-fails equivalence docs bench-signoff image \
	versions ci layout-script signoff clean FORCE

all: flow gds views
flow: final image
synth: $(SYNTH_BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan_stitch.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/routed.v
gds: $(BUILD)/final.gds
views: $(BUILD)/views/$(DESIGN).lef
image: $(BUILD)/placed.png

# Each stage keeps a stamp: the hash of its input files, of its sections of flow/settings.tcl and
# of its make variables. The stamp is rewritten only when that hash changes, so a stage is redone
# when the content of its inputs changes, whatever their dates.
stamp = mkdir -p $(dir $@) $(dir $@)../logs $(dir $@)../reports && { sha256sum $(2) && \
	for section in $(3); do sed -n "/^\# $${section}\$$/,/^\$$/p" flow/settings.tcl; done && \
	echo '$(4)'; } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LAYOUT_SCRIPTS := flow/settings.tcl flow/load.tcl flow/constraints.tcl $(SDC_FUNC) $(LAYOUT_HOOK_FILES)
run_stage = echo "layout stage $(1)" && $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }

# synthesis
$(SYNTH_BUILD)/stamps/synth.sha: FORCE
	@$(call stamp,synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,,$(RTL_PARAMETERS) $(LIB_SLOW))
$(SYNTH_BUILD)/synth.v: $(SYNTH_BUILD)/stamps/synth.sha
	@echo "synthesis of $(DESIGN) $(RTL_PARAMETERS)"
	@$(SYNTHESIZE) > $(SYNTH_BUILD)/logs/synth.log 2>&1 || { tail -30 $(SYNTH_BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_BUILD)/logs/synth.log || true

# floorplan: outline, keep-out, macros, taps and pins
$(STAMPS)/floorplan.sha: FORCE | $(SYNTH_BUILD)/synth.v
	@$(call stamp,floorplan,$(SYNTH_BUILD)/synth.v $(LAYOUT_SCRIPTS) flow/floorplan.tcl,'design and kit' floorplan,$(OUTLINE) $(LIB_SLOW))
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	@$(call run_stage,floorplan)

# power grid
$(STAMPS)/pdn.sha: FORCE | $(BUILD)/floorplan.odb
	@$(call stamp,pdn,$(BUILD)/floorplan.odb $(LAYOUT_SCRIPTS) flow/pdn.tcl,'design and kit' 'power grid',)
$(BUILD)/pdn.odb: $(STAMPS)/pdn.sha
	@$(call run_stage,pdn)

# scan flops in place of plain ones, then global placement, then chains by location
$(STAMPS)/scan_swap.sha: FORCE | $(BUILD)/pdn.odb
	@$(call stamp,scan_swap,$(BUILD)/pdn.odb $(LAYOUT_SCRIPTS) flow/scan_swap.tcl,'design and kit' scan,)
$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.sha
	@$(call run_stage,scan_swap)

$(STAMPS)/global_place.sha: FORCE | $(BUILD)/scan_swap.odb
	@$(call stamp,global_place,$(BUILD)/scan_swap.odb $(LAYOUT_SCRIPTS) flow/global_place.tcl,'design and kit' placement,)
$(BUILD)/global_place.odb: $(STAMPS)/global_place.sha
	@$(call run_stage,global_place)

$(STAMPS)/scan_stitch.sha: FORCE | $(BUILD)/global_place.odb
	@$(call stamp,scan_stitch,$(BUILD)/global_place.odb $(LAYOUT_SCRIPTS) flow/scan_stitch.tcl,'design and kit' scan,)
$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	@$(call run_stage,scan_stitch)

# detailed placement with repair; placed.def is the input of the early sign-off run
$(STAMPS)/detail_place.sha: FORCE | $(BUILD)/scan_stitch.odb
	@$(call stamp,detail_place,$(BUILD)/scan_stitch.odb $(LAYOUT_SCRIPTS) flow/detail_place.tcl,'design and kit' placement,)
$(BUILD)/placed.odb: $(STAMPS)/detail_place.sha
	@$(call run_stage,detail_place)
	@cat $(BUILD)/reports/placed_summary.rpt

# clock tree, with hold repair at the fast corner
$(STAMPS)/cts.sha: FORCE | $(BUILD)/placed.odb
	@$(call stamp,cts,$(BUILD)/placed.odb $(LAYOUT_SCRIPTS) flow/cts.tcl,'design and kit' placement 'clock tree',$(LIB_FAST))
$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	@$(call run_stage,cts)
	@cat $(BUILD)/reports/cts_summary.rpt

# global and detailed routing, signals on M2 to M7
$(STAMPS)/route.sha: FORCE | $(BUILD)/cts.odb
	@$(call stamp,route,$(BUILD)/cts.odb $(LAYOUT_SCRIPTS) flow/route.tcl,'design and kit' placement 'clock tree' routing,$(LIB_FAST))
$(BUILD)/routed.odb: $(STAMPS)/route.sha
	@$(call run_stage,route)
	@cat $(BUILD)/reports/route.summary

# repair of hold and setup on the extracted layout, and routing of what it changed
$(STAMPS)/eco.sha: FORCE | $(BUILD)/routed.odb
	@$(call stamp,eco,$(BUILD)/routed.odb $(LAYOUT_SCRIPTS) flow/eco.tcl flow/eco_hold.tcl flow/eco_flavors.tcl,'design and kit' routing 'repair on the extracted layout',$(LIB_FAST))
$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	@$(call run_stage,eco)
	@cat $(BUILD)/reports/eco.summary

# extracted timing, the routed netlist and the figures that the flow gate reads
$(STAMPS)/final.sha: FORCE | $(BUILD)/eco.odb
	@$(call stamp,final,$(BUILD)/eco.odb $(LAYOUT_SCRIPTS) flow/final.tcl,'design and kit',$(LIB_FAST))
$(BUILD)/routed.v: $(STAMPS)/final.sha
	@$(call run_stage,final)
	@cat $(BUILD)/reports/route_summary.rpt $(BUILD)/reports/final.summary

# GDS: the routed DEF merged with the cell libraries' layouts. The kit ships the fakeram macros as
# abstracts only, so they stay empty cells, which sign-off takes as their LEF pins.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/gds.sha: FORCE | $(BUILD)/eco.odb
	@$(call stamp,gds,$(BUILD)/final.def flow/gds.py $(LAYOUT_TECHNOLOGY) $(LAYOUT_LEFS) $(CELL_GDS),,$(MACROS))
$(BUILD)/final.gds: $(STAMPS)/gds.sha
	@echo "GDS merge"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/final.def --top $(DESIGN) --technology $(LAYOUT_TECHNOLOGY) \
		--lef $(LAYOUT_LEFS) --gds $(CELL_GDS) --no-layout $(MACROS) --out $@ > $(LOGS)/gds.log 2>&1 \
		|| { tail -30 $(LOGS)/gds.log; exit 1; }
	@grep -E "^(no layout|wrote)" $(LOGS)/gds.log

# hand-off views from the routed database: abstract, netlist, pin order, a timing model for each
# corner, the extracted parasitics and the constraints of each mode
VIEWS := $(BUILD)/views
$(STAMPS)/views.sha: FORCE | $(BUILD)/routed.v
	@$(call stamp,views,$(BUILD)/eco.odb $(BUILD)/routed.spef flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT),'design and kit',$(LIB_SLOW) $(LIB_FAST))
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	@for view in abstract slow fast; do \
		echo "views: $$view"; \
		VIEW=$$view $(LAYOUT) flow/views.tcl > $(LOGS)/views_$$view.log 2>&1 || { tail -30 $(LOGS)/views_$$view.log; exit 1; }; \
	done
	@cp $(BUILD)/routed.v $(VIEWS)/$(DESIGN).v
	@cp $(BUILD)/routed.spef $(VIEWS)/$(DESIGN).spef
	@cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS)/

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/placed.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1

# checks
docs: $(DOCUMENTS)
	mkdir -p build/docs
	for document in $^; do \
		$(PYTHON) -m docutils --halt=warning $$document build/docs/$$(echo $$document | tr / _ | sed 's/rst$$/html/') \
			|| { echo "$$document does not render"; exit 1; }; \
	done

# coverage runs from RTL freeze on, and mutants once every run passes. The runs that fail are listed in signoff/pending. With --only the best verdict is PARTIAL, which
# passes here when the line names no failed check, as PASS and OPEN do
bench-signoff:
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS) \
		> build/signoff/bench.log 2>&1; status=$$?; cat build/signoff/bench.log; \
	verdict=$$(grep "^SIGNOFF " build/signoff/bench.log | tail -1); \
	[ $$status -eq 0 ] && echo "$$verdict" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" \
		&& ! echo "$$verdict" | grep -q "failed:"

# the whole sign-off: every stage to GDS and the views, the sign-off command on both modes, then the
# project's own checks of what the command does not measure. It runs outside CI and takes hours.
OWN_CHECKS := check-floorplan check-floorplan-fails check-routed check-routed-fails check-clocks \
	check-clocks-fails check-scan check-scan-fails check-reset check-reset-fails flow-gate
# two jobs keep a whole run of this size within about 10 GB
SIGNOFF_JOBS ?= 2
signoff: flow gds views
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(DESIGN).toml --out build/signoff/$(LEVEL) -j $(SIGNOFF_JOBS) \
		> build/signoff/$(LEVEL).log 2>&1; status=$$?; tail -60 build/signoff/$(LEVEL).log; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

early: $(BUILD)/placed.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out build/signoff/early-$(LEVEL) -j $(THREADS)

# the flow gate reads the figures that the route and final stages wrote, and fails on each miss
# that signoff/pending does not list
flow-gate:
	$(PYTHON) scripts/flow_gate.py --pending signoff/pending $(BUILD)/reports/eco.summary $(BUILD)/reports/final.summary

flow-gate-fails:
	if $(PYTHON) scripts/flow_gate.py --pending tests/cases/flow_gate/pending \
		tests/cases/flow_gate/route.summary tests/cases/flow_gate/final.summary; then \
		echo "the flow gate passed a failing layout"; exit 1; \
	else echo "the flow gate failed the failing layout, as it must"; fi

equivalence:
	@$(PROVE_EQUIVALENCE)

check-floorplan: $(BUILD)/placed.odb
	CHECK_DEF=$(BUILD)/scan_swap.def CHECK_UTILIZATION=1 \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_utilization.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|NOTE|PENDING)" $(LOGS)/check_utilization.log; \
	CHECK_DEF=$(BUILD)/placed.def \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
		|| status=1; grep -E "^(PASS|FAIL|NOTE|floorplan)" $(LOGS)/check_floorplan.log; exit $$status

# the check must fail on a floorplan that breaks its rules, built from the placed one
check-floorplan-fails: $(BUILD)/placed.odb
	mkdir -p $(BUILD)/cases
	CASE_IN=$(BUILD)/placed.def CASE_OUT=$(BUILD)/cases/broken.def \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/broken_floorplan.tcl > $(LOGS)/broken_floorplan.log 2>&1
	if CHECK_DEF=$(BUILD)/cases/broken.def \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_broken.log 2>&1; then \
		echo "the floorplan check passed a broken floorplan"; exit 1; \
	else grep FAIL $(LOGS)/check_broken.log; echo "the floorplan check failed the broken floorplan, as it must"; fi

# the floorplan's rules held again on the routed layout, with its wires and threshold flavours
check-routed:
	mkdir -p $(LOGS)
	CHECK_DEF=$(BUILD)/final.def CHECK_ROUTED=1 \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_routed.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|NOTE|floorplan)" $(LOGS)/check_routed.log || tail -5 $(LOGS)/check_routed.log; \
		exit $$status

check-routed-fails:
	mkdir -p $(BUILD)/cases $(LOGS)
	CASE_IN=$(BUILD)/final.def CASE_OUT=$(BUILD)/cases/broken_routing.def \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/broken_routing.tcl > $(LOGS)/broken_routing.log 2>&1
	CHECK_DEF=$(BUILD)/cases/broken_routing.def CHECK_ROUTED=1 \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_routed_broken.log 2>&1; \
		grep FAIL $(LOGS)/check_routed_broken.log; \
	if [ $$(grep -cE "^FAIL (keepout_wires|routing_layers|slvt_share):" $(LOGS)/check_routed_broken.log) -eq 3 ]; then \
		echo "the routed check failed the broken routing, as it must"; \
	else echo "the routed check missed a broken rule"; exit 1; fi

# the revised outline's pins against the base: west, north and south in place, east in order and moved with
# the edge. Both layouts and their views must be built (make views, and make views OUTLINE=revised).
REVISED := build/$(DESIGN)_revised
check-pins:
	$(PYTHON) scripts/compare_pins.py $(SYNTH_BUILD)/views/$(DESIGN).pins.tsv $(SYNTH_BUILD)/final.def \
		$(REVISED)/views/$(DESIGN).pins.tsv $(REVISED)/final.def

check-pins-fails:
	mkdir -p $(REVISED)/cases
	$(PYTHON) tests/cases/broken_pins.py $(REVISED)/views/$(DESIGN).pins.tsv $(REVISED)/cases/broken.pins.tsv
	if $(PYTHON) scripts/compare_pins.py $(SYNTH_BUILD)/views/$(DESIGN).pins.tsv $(SYNTH_BUILD)/final.def \
		$(REVISED)/cases/broken.pins.tsv $(REVISED)/final.def; then \
		echo "the pin comparison passed a broken listing"; exit 1; \
	else echo "the pin comparison failed the broken listing, as it must"; fi

# insertion delay and skew of both clocks at every register and macro, on the extracted layout
check-clocks:
	mkdir -p $(LOGS)
	$(LAYOUT) scripts/clock_skew.tcl > $(LOGS)/check_clocks.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|NOTE|clock skew)" $(LOGS)/check_clocks.log || tail -5 $(LOGS)/check_clocks.log; \
		exit $$status

check-clocks-fails:
	mkdir -p $(BUILD)/cases $(LOGS)
	CASE_IN=$(BUILD)/eco.odb CASE_OUT=$(BUILD)/cases/broken_clock.odb \
		$(LAYOUT) tests/cases/broken_clock.tcl > $(LOGS)/broken_clock.log 2>&1
	CHECK_START=cases/broken_clock $(LAYOUT) scripts/clock_skew.tcl > $(LOGS)/check_clocks_broken.log 2>&1; \
		grep FAIL $(LOGS)/check_clocks_broken.log; \
	if grep -q "^FAIL clock_sinks:.* 2 reached by no clock" $(LOGS)/check_clocks_broken.log; then \
		echo "the clock check failed the unclocked flop and macro, as it must"; \
	else echo "the clock check missed an unclocked sink"; exit 1; fi

# scan shift through every chain of the routed netlist, with the kit's cell models
CHECKS := $(BUILD)/checks
CELL_MODELS := build/sim/asap7_cells.v
MACRO_MODELS := $(foreach macro,$(MACROS),macros/$(macro).sv)

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

scan_shift = $(PYTHON) scripts/scan_shift.py prepare --netlist $(1) --chains $(2) --cells $(CELL_MODELS) \
	--macros $(MACRO_MODELS) --bench scripts/scan_shift_bench.sv --out $(3) && \
	{ $(call simulate,scan_shift_bench,$(3)/bench.f) > $(3)/simulation.log 2>&1; \
	$(PYTHON) scripts/scan_shift.py judge --netlist $(1) --chains $(2) --log $(3)/simulation.log --status $$?; }

check-scan: $(CELL_MODELS)
	@$(call scan_shift,$(BUILD)/routed.v,$(BUILD)/scan_chains.txt,$(CHECKS)/scan_shift)

check-scan-fails: $(CELL_MODELS)
	$(PYTHON) tests/cases/broken_scan.py --netlist $(BUILD)/routed.v --chains $(BUILD)/scan_chains.txt --out $(BUILD)/cases
	@$(call scan_shift,$(BUILD)/cases/broken_scan.v,$(BUILD)/cases/broken_scan_chains.txt,$(CHECKS)/scan_shift_broken) \
		> $(BUILD)/cases/check_scan.log 2>&1; grep FAIL $(BUILD)/cases/check_scan.log; \
	if [ $$(grep -cE "^FAIL scan_(chain_(3|9|12)|flops):" $(BUILD)/cases/check_scan.log) -eq 4 ]; then \
		echo "the scan check failed the broken chains, as it must"; \
	else echo "the scan check missed a broken chain"; exit 1; fi

# four-state reset from an unknown start: both resets held for the specification's minimum length,
# then every control output judged for the time below
RESET_NS := 20
RESET_OBSERVE_NS := 200

reset_unknowns = $(PYTHON) scripts/reset_unknowns.py prepare --name $(1) --sources $(2) --cells $(CELL_MODELS) \
	--macros $(MACRO_MODELS) --bench scripts/reset_bench.sv --reset-ns $(RESET_NS) --observe-ns $(RESET_OBSERVE_NS) \
	--out $(CHECKS)/reset_$(1) && \
	{ $(call simulate_without_assertions,reset_bench,$(CHECKS)/reset_$(1)/bench.f) > $(CHECKS)/reset_$(1)/simulation.log 2>&1; \
	$(PYTHON) scripts/reset_unknowns.py judge --name $(1) --reset-ns $(RESET_NS) --log $(CHECKS)/reset_$(1)/simulation.log --status $$?; }

check-reset: $(CELL_MODELS)
	@status=0; \
	$(call reset_unknowns,rtl,$(RTL_FILES)) || status=1; \
	$(call reset_unknowns,synthesized,$(SYNTH_BUILD)/synth.v) || status=1; \
	$(call reset_unknowns,routed,$(BUILD)/routed.v) || status=1; \
	exit $$status

# the status queue's free count without its reset must leave a control output unknown (cmd_ready,
# through the front end's status credit)
check-reset-fails: $(CELL_MODELS)
	mkdir -p $(BUILD)/cases
	patch -s -o - rtl/betony_status_queue.sv tests/cases/unreset_status_count.patch > $(BUILD)/cases/betony_status_queue.sv
	@$(call reset_unknowns,broken,$(patsubst rtl/betony_status_queue.sv,$(BUILD)/cases/betony_status_queue.sv,$(RTL_FILES))) \
		> $(BUILD)/cases/check_reset.log 2>&1; grep FAIL $(BUILD)/cases/check_reset.log; \
	if grep -q "^FAIL reset_broken_cmd_ready:" $(BUILD)/cases/check_reset.log; then \
		echo "the reset check failed the unreset status count, as it must"; \
	else echo "the reset check passed an unreset status count"; exit 1; fi

versions:
	@$(TOOL_VERSIONS)

ci:
	bash scripts/ci.sh

# a layout script of one's own with the flow's environment, for analysis: make layout-script SCRIPT=x.tcl
layout-script:
	$(LAYOUT) $(SCRIPT)

clean:
	rm -rf $(BUILD)

FORCE:
