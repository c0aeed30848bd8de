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

.PHONY: flow synth floorplan pdn place cts groute route eco final gds handoff metal-eco synth-widths ci check-floorplan check-clock-tree bench signoff FORCE
.DELETE_ON_ERROR:

flow: gds

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.png
cts: $(BUILD_DIR)/5_cts.odb
groute: $(BUILD_DIR)/6_groute.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco2.odb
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
FINAL_INPUTS     := flow/final.tcl flow/common.tcl $(SDC_INPUTS)

# Release stages
# A make with ECO_ONLY=1 builds release 1.2 on an existing release database
# and knows none of these rules, so that it never remakes a release stage or
# renews its record, at any thread count.
ifneq ($(ECO_ONLY),1)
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

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_eco2.odb $(BUILD_DIR)/6_final.inputs
	$(call stage,6_final,$(OPENROAD) flow/final.tcl)

$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb flow/extract.tcl
	$(call stage,6_extract,$(OPENROAD) flow/extract.tcl)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/stream.py
	$(call stage,6_gds,$(PYTHON_EXE) flow/stream.py $(BUILD_DIR)/6_final.def $@ $(DESIGN))

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb flow/layout_image.py
	$(PYTHON) flow/layout_image.py $(BUILD_DIR)/6_final.def $@

$(BUILD_DIR)/6_final_units.png: $(BUILD_DIR)/6_final.odb flow/unit_image.py
	$(PYTHON_EXE) flow/unit_image.py $(BUILD_DIR)/6_final.def $@

endif

# Release 1.2: EXT_CLIP in metal alone on release 1.1
# A copy of the sources with eco/ext_clip.patch applied holds release 1.2's
# RTL, bench, model, constraints and own checks. The patched model adds the
# cases' outputs with the clip on, and every other case file must stay as it
# was. The patched RTL is synthesised with the release's synthesis script as
# the reference for equivalence. The change file rewires spare cells of
# release 1.1's final database, and the stages that read the patched
# constraints run inside the copy.
ECO_PATCH     := eco/ext_clip.patch
ECO_CHANGE    ?= eco/ext_clip_change.tcl
ECO_SRC       := build/$(DESIGN)_eco_src
ECO_SYNTH     := build/$(DESIGN)_eco_synth
ECO_DIR       ?= $(BUILD_DIR)_eco
ECO_COPY      := design.json rtl tb model tests constraints flow scripts signoff
ECO_CONFIG    := signoff/$(DESIGN)_eco.toml
RELEASE_DB    := $(BUILD_DIR)/6_final.odb
METAL_ECO_INPUTS := flow/metal_eco.tcl flow/common.tcl $(ECO_CHANGE)

define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(ECO_DIR)/logs/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/runtimes.txt
endef

.PHONY: eco-src eco-synth eco-change eco-build eco-handoff signoff-release signoff-eco prove-shadow-reset

# Build release 1.2 on the release's final database
metal-eco:
	$(MAKE) ECO_ONLY=1 eco-build

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)/1_synth.v
eco-build: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final_units.png \
	$(ECO_DIR)/scan_chains.txt $(ECO_DIR)/change_report.txt $(ECO_SYNTH)/1_synth.v eco-handoff

# Write the patched copy
$(ECO_SRC).inputs: FORCE
	$(call record,$(ECO_PATCH) $(shell find $(ECO_COPY) -type f | sort),)

$(ECO_SRC)/design.json: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPY) $(ECO_SRC).new/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $(ECO_PATCH)
	cd $(ECO_SRC).new && $(PYTHON) model/gen_cases.py > gen_cases.log
	for file in $$(find tests/cases -name '*.hex'); do cmp $$file $(ECO_SRC).new/$$file || exit 1; done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

# Synthesise the patched RTL with the release's script
$(ECO_SYNTH)/1_synth.v: $(ECO_SRC)/design.json flow/synth.tcl flow/common.tcl
	@mkdir -p $(ECO_SYNTH)/logs
	BUILD_DIR=$(ECO_SYNTH) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | sort)" $(YOSYS) -c flow/synth.tcl \
	    > $(ECO_SYNTH)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/logs/1_synth.log; exit 1; }

# Write the change file afresh from the release's database
# eco-change renews the committed file. The ECO stage writes one of its own
# and stops when it differs from the committed one.
eco-change:
	@test -f $(RELEASE_DB) || { echo "eco-change: $(RELEASE_DB) is missing; run make final first"; exit 1; }
	RELEASE_DB=$(RELEASE_DB) CHANGE_FILE=$(ECO_CHANGE) PLAN_REPORT=$(ECO_DIR)/plan.txt \
	    $(OPENROAD) eco/make_ext_clip_change.tcl

$(ECO_DIR)/change_check.tcl: $(RELEASE_DB) eco/make_ext_clip_change.tcl $(ECO_CHANGE)
	@mkdir -p $(ECO_DIR)
	$(call eco_stage,6_change,RELEASE_DB=$(RELEASE_DB) CHANGE_FILE=$@.new PLAN_REPORT=$(ECO_DIR)/plan.txt \
	    $(OPENROAD) eco/make_ext_clip_change.tcl)
	@cmp -s $@.new $(ECO_CHANGE) || { echo "metal-eco: $(ECO_CHANGE) differs from a fresh one, see $@.new"; exit 1; }
	mv $@.new $@

# Rewire, route and check the spares
$(ECO_DIR)/6_final.inputs: FORCE
	$(call record,$(METAL_ECO_INPUTS),$(NUM_THREADS))

$(ECO_DIR)/6_final.odb: $(RELEASE_DB) $(ECO_DIR)/6_final.inputs $(ECO_DIR)/change_check.tcl
	$(call eco_stage,6_metal_eco,ECO_DIR=$(ECO_DIR) ECO_CHANGE=$(ECO_CHANGE) $(OPENROAD) flow/metal_eco.tcl)

$(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb flow/extract.tcl $(ECO_SRC)/design.json
	$(call eco_stage,6_extract,BUILD_DIR=$(ECO_DIR) SDC_FILE=$(ECO_SRC)/constraints/flow.sdc $(OPENROAD) flow/extract.tcl)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/stream.py
	$(call eco_stage,6_gds,$(PYTHON_EXE) flow/stream.py $(ECO_DIR)/6_final.def $@ $(DESIGN))

$(ECO_DIR)/6_final_units.png: $(ECO_DIR)/6_final.odb flow/unit_image.py $(ECO_CHANGE)
	$(PYTHON_EXE) flow/unit_image.py $(ECO_DIR)/6_final.def $@ 1800 $(ECO_CHANGE)

# Trace the chains and report the change
$(ECO_DIR)/scan_chains.txt $(ECO_DIR)/change_report.txt &: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef eco/report_ext_clip.tcl
	$(call eco_stage,6_report,BUILD_DIR=$(ECO_DIR) RELEASE_CHAINS=$(BUILD_DIR)/scan_chains.txt \
	    SDC_FILE=$(ECO_SRC)/constraints/func.sdc ECO_CHANGE=$(ECO_CHANGE) $(OPENROAD) eco/report_ext_clip.tcl)

# Prove the clip mutant that no bench run catches equivalent at the ports
# The patched copy's check_clip_mutants.sh runs the same proof on its own
# mutant tree; this target runs it alone, for CI.
SHADOW_PROOF := build/shadow_reset_proof
prove-shadow-reset: $(ECO_SRC)/design.json
	rm -rf $(SHADOW_PROOF)
	mkdir -p $(SHADOW_PROOF)/mutant
	cp -R $(ECO_SRC)/rtl $(SHADOW_PROOF)/mutant/rtl
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(SHADOW_PROOF)/mutant \
	    < $(ECO_SRC)/tests/cases/clip_mutants/shadow_reset_one.patch
	$(ECO_SRC)/scripts/prove_shadow_reset.sh $(ECO_SRC)/rtl $(SHADOW_PROOF)/mutant/rtl $(SHADOW_PROOF)/work

# Write release 1.2's hand-off views inside the copy, from its constraints
eco-handoff: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.gds
	$(MAKE) -C $(ECO_SRC) -f $(CURDIR)/Makefile ECO_ONLY=1 BUILD_DIR=$(abspath $(ECO_DIR)) \
	    OPENROAD="$(OPENROAD)" handoff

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
# Release 1.1 is built and signed off, then release 1.2 on its final
# database. The project's own checks run beside sign-off, each on one
# process, except the IR maps, which read sign-off's voltage files and run
# after it. Every part runs even when another fails. SIGNOFF_ARGS=--record
# renews both configurations' rows in runs/signoff.csv.
signoff: gds final handoff
	status=0; \
	$(MAKE) signoff-release || status=1; \
	$(MAKE) ECO_ONLY=1 signoff-eco || status=1; \
	exit $$status

signoff-release:
	@mkdir -p build/own_checks
	status=0; \
	scripts/own_checks.sh layout > build/own_checks/layout.log 2>&1 & layout=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out build/signoff/$(DESIGN) $(SIGNOFF_ARGS) || status=1; \
	scripts/own_checks.sh ir || status=1; \
	wait $$layout || status=1; \
	cat build/own_checks/layout.log; \
	exit $$status

# Release 1.2's own checks run inside its copy, on the ECO's results. Its
# placement is release 1.1's, which sign-off's frozen group holds, so the
# floorplan check reads the release's placed database.
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco
ECO_CHECKS = cd $(ECO_SRC) && BUILD_DIR=$(abspath $(ECO_DIR)) SIGNOFF_OUT=$(abspath $(ECO_SIGNOFF_OUT)) \
	CHECK_DB=$(abspath $(BUILD_DIR))/4_place.odb scripts/own_checks.sh

signoff-eco: eco-build
	@mkdir -p $(ECO_SRC)/build/own_checks
	status=0; \
	( $(ECO_CHECKS) layout ) > $(ECO_SRC)/build/own_checks/layout.log 2>&1 & layout=$$!; \
	signoff run $(ECO_CONFIG) -j $(NUM_THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	( $(ECO_CHECKS) ir ) || status=1; \
	wait $$layout || status=1; \
	cat $(ECO_SRC)/build/own_checks/layout.log; \
	exit $$status

# Run the testbench alone
bench:
	tb/run.sh

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Test command of continuous integration
# The functional checks run beside the flow through placement, on cores of
# their own: CI_JOBS sign-off jobs and NUM_THREADS flow threads. The floorplan
# check and the early sign-off run then read the placed database side by
# side, and release 1.2's patched copy gets its functional checks last.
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
	echo "ci: release 1.2's patched copy and its functional checks"; \
	if $(MAKE) ECO_ONLY=1 eco-src > $(CI_OUT)/ci_eco_src.log 2>&1; then \
	    signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) \
	        --out $(CI_OUT)/ci_eco_function || { status=1; echo "ci: release 1.2's functional checks FAILED"; }; \
	    if $(MAKE) ECO_ONLY=1 prove-shadow-reset > $(CI_OUT)/ci_shadow_proof.log 2>&1; then \
	        tail -6 $(CI_OUT)/ci_shadow_proof.log; \
	    else \
	        status=1; echo "ci: release 1.2's proof of the clip mutant shadow_reset_one FAILED"; \
	        tail -20 $(CI_OUT)/ci_shadow_proof.log; \
	    fi; \
	else \
	    status=1; echo "ci: release 1.2's patched copy FAILED"; tail -20 $(CI_OUT)/ci_eco_src.log; \
	fi; \
	echo "ci: done after $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

FORCE:
