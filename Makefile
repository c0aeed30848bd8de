# Falcon-SISO build

DESIGN      := falcon_siso
SM_W        ?= 9
SYNTH_MAPPING ?= mixed
NUM_THREADS ?= 8
ROUTE_ITERATIONS ?= 10
BUILD_DIR   ?= build/$(DESIGN)
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
SDC_FILE    ?= constraints/flow.sdc
SDC_INPUTS  := $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)

# Yosys's ABC can hang with a long temporary path
export TMPDIR := /tmp
export SM_W SYNTH_MAPPING NUM_THREADS ROUTE_ITERATIONS BUILD_DIR RTL_FILES SDC_FILE

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
YOSYS       := yosys
OPENROAD    := openroad -exit -no_init -no_splash
PYTHON      ?= python3
LOGS        := $(BUILD_DIR)/logs

# Run a stage, keep its log and note its run time
define stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/runtimes.txt
endef

.PHONY: flow synth floorplan pdn place cts groute route eco final gds handoff synth-widths ci check-floorplan check-clock-tree check-kit-rules check-kit-rules-case bench bench-faults signoff FORCE
.DELETE_ON_ERROR:

flow: gds

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.png
cts: $(BUILD_DIR)/5_cts.odb
groute: $(BUILD_DIR)/6_groute.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco3.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef
gds: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png $(BUILD_DIR)/6_final_units.png

# Synthesise at both accepted state-metric widths
synth-widths:
	for width in 9 10; do \
	    $(MAKE) synth SM_W=$$width BUILD_DIR=build/synth_w$$width || exit 1; \
	done

# Record each stage's inputs by content
# A stage reruns when the hash of its scripts, sources and settings changes,
# not when a fresh checkout gives the files new dates.
define record
	@mkdir -p $(@D)
	@{ cat $(1); echo "$(2)"; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS     := flow/synth.tcl flow/common.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan.tcl flow/common.tcl $(SDC_INPUTS)
PDN_INPUTS       := flow/pdn.tcl flow/common.tcl
PLACE_INPUTS     := flow/place.tcl flow/scan.tcl flow/common.tcl $(SDC_INPUTS)
CTS_INPUTS       := flow/cts.tcl flow/common.tcl $(SDC_INPUTS)
REPAIR_INPUTS    := flow/cts_repair.tcl flow/common.tcl $(SDC_INPUTS)
GROUTE_INPUTS    := flow/groute.tcl flow/common.tcl $(SDC_INPUTS)
ROUTE_INPUTS     := flow/route.tcl flow/common.tcl
ECO_INPUTS       := flow/eco.tcl flow/eco_bounds.tcl flow/common.tcl $(SDC_INPUTS)
RESIZE_INPUTS    := flow/eco_resize.tcl flow/eco_bounds.tcl flow/common.tcl $(SDC_INPUTS)
REROUTE_INPUTS   := flow/reroute.tcl flow/common.tcl
FINAL_INPUTS     := flow/final.tcl flow/common.tcl $(SDC_INPUTS)

# Flow stages
$(BUILD_DIR)/1_synth.inputs: FORCE
	$(call record,$(SYNTH_INPUTS),$(SM_W) $(SYNTH_MAPPING))

$(BUILD_DIR)/2_floorplan.inputs: FORCE
	$(call record,$(FLOORPLAN_INPUTS),)

$(BUILD_DIR)/3_pdn.inputs: FORCE
	$(call record,$(PDN_INPUTS),)

$(BUILD_DIR)/4_place.inputs: FORCE
	$(call record,$(PLACE_INPUTS),$(NUM_THREADS))

$(BUILD_DIR)/5_cts_tree.inputs: FORCE
	$(call record,$(CTS_INPUTS),$(NUM_THREADS))

$(BUILD_DIR)/5_cts.inputs: FORCE
	$(call record,$(REPAIR_INPUTS),$(NUM_THREADS))

$(BUILD_DIR)/6_groute.inputs: FORCE
	$(call record,$(GROUTE_INPUTS),$(NUM_THREADS))

$(BUILD_DIR)/6_route.inputs: FORCE
	$(call record,$(ROUTE_INPUTS),$(NUM_THREADS) $(ROUTE_ITERATIONS))

$(BUILD_DIR)/6_eco.inputs: FORCE
	$(call record,$(ECO_INPUTS),$(NUM_THREADS) $(ECO_ROUTE_ITERATIONS))

$(BUILD_DIR)/6_eco2.inputs: FORCE
	$(call record,$(ECO_INPUTS),$(NUM_THREADS) $(ECO_ROUTE_ITERATIONS) second pass)

$(BUILD_DIR)/6_eco3.inputs: FORCE
	$(call record,$(RESIZE_INPUTS),$(NUM_THREADS))

$(BUILD_DIR)/6_reroute.inputs: FORCE
	$(call record,$(REROUTE_INPUTS),$(NUM_THREADS))

$(BUILD_DIR)/6_final.inputs: FORCE
	$(call record,$(FINAL_INPUTS),)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/2_floorplan.inputs
	$(call stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_pdn.inputs
	$(call stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/4_place.inputs
	$(call stage,4_place,$(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/4_place.png: $(BUILD_DIR)/4_place.odb flow/layout_image.py
	$(PYTHON) flow/layout_image.py $(BUILD_DIR)/4_place.def $@

$(BUILD_DIR)/4_place_units.png: $(BUILD_DIR)/4_place.odb flow/unit_image.py
	$(PYTHON_EXE) flow/unit_image.py $(BUILD_DIR)/4_place.def $@

$(BUILD_DIR)/5_cts_tree.odb: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/5_cts_tree.inputs
	$(call stage,5_cts_tree,$(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts_tree.odb $(BUILD_DIR)/5_cts.inputs
	$(call stage,5_cts,$(OPENROAD) flow/cts_repair.tcl)

$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/6_groute.inputs
	$(call stage,6_groute,$(OPENROAD) flow/groute.tcl)

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/6_groute.odb $(BUILD_DIR)/6_route.inputs
	$(call stage,6_route,$(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_route.odb $(BUILD_DIR)/6_eco.inputs
	$(call stage,6_eco,$(OPENROAD) flow/eco.tcl)

# Repair once more on the first ECO's own extraction
$(BUILD_DIR)/6_eco2.odb: $(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/6_eco2.inputs
	$(call stage,6_eco2,ECO_INPUT=6_eco ECO_OUTPUT=6_eco2 $(OPENROAD) flow/eco.tcl)

# Trim the macro clock pins and move the port registers that the clock-tree
# check bounds, and strengthen the registers that launch the last setup misses
$(BUILD_DIR)/6_eco3.odb: $(BUILD_DIR)/6_eco2.odb $(BUILD_DIR)/6_eco3.inputs
	$(call stage,6_eco3,$(OPENROAD) flow/eco_resize.tcl)

# Route again each net that the extraction splits
$(BUILD_DIR)/6_reroute.odb: $(BUILD_DIR)/6_eco3.odb $(BUILD_DIR)/6_reroute.inputs
	$(call stage,6_reroute,$(OPENROAD) flow/reroute.tcl)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_reroute.odb $(BUILD_DIR)/6_final.inputs
	$(call stage,6_final,$(OPENROAD) flow/final.tcl)

$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb flow/extract.tcl
	$(call stage,6_extract,$(OPENROAD) flow/extract.tcl)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/stream.py
	$(call stage,6_gds,$(PYTHON_EXE) flow/stream.py $(BUILD_DIR)/6_final.def $@ $(DESIGN))

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb flow/layout_image.py
	$(PYTHON) flow/layout_image.py $(BUILD_DIR)/6_final.def $@

$(BUILD_DIR)/6_final_units.png: $(BUILD_DIR)/6_final.odb flow/unit_image.py
	$(PYTHON_EXE) flow/unit_image.py $(BUILD_DIR)/6_final.def $@

# Prove the clip mutant that no bench run catches equivalent at the ports
# check_clip_mutants.sh runs the same proof on its own mutant tree; this
# target runs it alone, for CI.
SHADOW_PROOF := build/shadow_reset_proof
.PHONY: prove-shadow-reset
prove-shadow-reset:
	rm -rf $(SHADOW_PROOF)
	mkdir -p $(SHADOW_PROOF)/mutant
	cp -R rtl $(SHADOW_PROOF)/mutant/rtl
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(SHADOW_PROOF)/mutant \
	    < tests/cases/clip_mutants/shadow_reset_one.patch
	scripts/prove_shadow_reset.sh rtl $(SHADOW_PROOF)/mutant/rtl $(SHADOW_PROOF)/work

# Hand-off views
# Each corner's timing models are written in a session of their own, because
# with several corners loaded the fast model takes the slow clock-to-output
# delays. The stream and the parasitics are the final ones, linked.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow fast typ
HANDOFF_MODES := func off shift
HANDOFF_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/handoff.tcl flow/common.tcl \
	$(wildcard constraints/*.sdc constraints/*.tcl)
handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN).upf \
	$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v \
	$(HANDOFF_MODES:%=$(HANDOFF)/$(DESIGN)_%.sdc) \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%_min.lib)

$(HANDOFF)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	ln -f $< $@ || cp $< $@

$(HANDOFF)/$(DESIGN).spef: $(BUILD_DIR)/6_final.spef
	@mkdir -p $(@D)
	ln -f $< $@ || cp $< $@

$(HANDOFF)/$(DESIGN).upf: flow/$(DESIGN).upf
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v &: $(BUILD_DIR)/6_final.odb flow/handoff.tcl flow/common.tcl signoff/$(DESIGN).toml
	$(call stage,handoff_layout,VIEW=layout $(OPENROAD) flow/handoff.tcl)

$(HANDOFF_MODES:%=$(HANDOFF)/$(DESIGN)_%.sdc): $(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_INPUTS)
	$(call stage,handoff_$*,VIEW=constraints MODE=$* $(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF)/$(DESIGN)_slow_min.lib &: $(HANDOFF_INPUTS)
	$(call stage,handoff_slow,VIEW=timing CORNER=slow $(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(DESIGN)_fast.lib $(HANDOFF)/$(DESIGN)_fast_min.lib &: $(HANDOFF_INPUTS)
	$(call stage,handoff_fast,VIEW=timing CORNER=fast $(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(DESIGN)_typ.lib $(HANDOFF)/$(DESIGN)_typ_min.lib &: $(HANDOFF_INPUTS)
	$(call stage,handoff_typ,VIEW=timing CORNER=typ $(OPENROAD) flow/handoff.tcl)

# Measure the clock tree
check-clock-tree: $(BUILD_DIR)/5_cts.odb
	$(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(LOGS)/check_clock_tree.log

# Whole sign-off from the sources
# The project's own checks run beside sign-off, each on one process, except
# the IR maps, which read sign-off's voltage files and run after it. Every
# part runs even when another fails. SIGNOFF_ARGS=--record renews the
# configuration's rows in runs/signoff.csv.
signoff: gds final handoff
	@mkdir -p build/own_checks
	status=0; \
	scripts/own_checks.sh layout > build/own_checks/layout.log 2>&1 & layout=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS) || status=1; \
	scripts/own_checks.sh ir || status=1; \
	wait $$layout || status=1; \
	cat build/own_checks/layout.log; \
	exit $$status

# Run the testbench alone
bench:
	tb/run.sh

# Run the bench's runs of resets, drops and races at the crossings and ports
bench-faults:
	RUNS_FILE=tb/fault_runs.txt TB_BUILD_DIR=build/tb_faults tb/run.sh

# Kit rules that sign-off leaves out, on the final GDS: the main deck and the
# extra rules in windows, and a strict antenna deck on the whole layout
check-kit-rules: $(BUILD_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/check_kit_rules.py --gds $< --top $(DESIGN) --out $(BUILD_DIR)/kit_rules \
	    --windows scripts/kit_rules_windows.txt --antenna --threads 2 2>&1 | tee $(LOGS)/check_kit_rules.log

# The kit rules check and the own TopMetal2 deck on a layout that breaks them
check-kit-rules-case:
	sh scripts/check_kit_rules_case.sh

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Test command of continuous integration
# The functional checks run beside the flow through placement, on cores of
# their own: CI_JOBS sign-off jobs and NUM_THREADS flow threads. The floorplan
# check and the early sign-off run then read the placed database side by
# side, and the bench runs beyond sign-off's twelve, the proof of the clip
# mutant that no bench run catches and the reset count check run last.
# Every part runs to its end, and the target fails if any part fails.
CI_JOBS ?= 6
CI_OUT  := build/signoff
ci:
	@mkdir -p $(LOGS) $(CI_OUT)
	@start=$$(date +%s); status=0; \
	echo "ci: functional checks started beside the flow, log $(CI_OUT)/ci_function.log"; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	    --out $(CI_OUT)/ci_function > $(CI_OUT)/ci_function.log 2>&1 & functional=$$!; \
	if $(MAKE) $(BUILD_DIR)/4_place.odb; then \
	    echo "ci: placed after $$(( $$(date +%s) - start )) s; floorplan check and early sign-off started"; \
	    $(MAKE) check-floorplan > $(CI_OUT)/ci_floorplan.log 2>&1 & floorplan=$$!; \
	    signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb -j $(CI_JOBS) \
	        --out $(CI_OUT)/ci_early || { status=1; echo "ci: early sign-off FAILED"; }; \
	    wait $$floorplan || { status=1; echo "ci: floorplan check FAILED"; }; \
	    tail -n 40 $(CI_OUT)/ci_floorplan.log; \
	else \
	    status=1; echo "ci: flow through placement FAILED"; \
	fi; \
	echo "ci: flow part done after $$(( $$(date +%s) - start )) s, waiting for the functional checks"; \
	wait $$functional || { status=1; echo "ci: functional checks FAILED"; }; \
	cat $(CI_OUT)/ci_function.log; \
	echo "ci: bench runs of resets, drops and races"; \
	if $(MAKE) bench-faults > $(CI_OUT)/ci_bench_faults.log 2>&1; then \
	    tail -8 $(CI_OUT)/ci_bench_faults.log; \
	else \
	    status=1; echo "ci: bench runs of resets, drops and races FAILED"; \
	    tail -20 $(CI_OUT)/ci_bench_faults.log; \
	fi; \
	echo "ci: proof of the clip mutant shadow_reset_one"; \
	if $(MAKE) prove-shadow-reset > $(CI_OUT)/ci_shadow_proof.log 2>&1; then \
	    tail -6 $(CI_OUT)/ci_shadow_proof.log; \
	else \
	    status=1; echo "ci: proof of the clip mutant shadow_reset_one FAILED"; \
	    tail -20 $(CI_OUT)/ci_shadow_proof.log; \
	fi; \
	echo "ci: kit rules check and TopMetal2 deck on a bad layout"; \
	if $(MAKE) check-kit-rules-case > $(CI_OUT)/ci_kit_rules_case.log 2>&1; then \
	    tail -4 $(CI_OUT)/ci_kit_rules_case.log; \
	else \
	    status=1; echo "ci: kit rules check on a bad layout FAILED"; \
	    tail -20 $(CI_OUT)/ci_kit_rules_case.log; \
	fi; \
	echo "ci: detector reset count check"; \
	if sh scripts/check_gray_count.sh > $(CI_OUT)/ci_gray_count.log 2>&1; then \
	    tail -3 $(CI_OUT)/ci_gray_count.log; \
	else \
	    status=1; echo "ci: detector reset count check FAILED"; \
	    tail -20 $(CI_OUT)/ci_gray_count.log; \
	fi; \
	echo "ci: done after $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

FORCE:
