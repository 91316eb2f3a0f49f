# ============================================================================
# Makefile: barisal-lvd build from RTL to sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := all

PYTHON  ?= python3
# Python with KLayout's module
PYTHON_EXE ?= python3
CC      ?= gcc
THREADS ?= 4

# ----------------------------------------------------------------------------
# Designs and folders
# ----------------------------------------------------------------------------
ENGINE_DESIGN := designs/lvd_engine.json
TOP_DESIGN    := design.json

design_files = $(shell $(PYTHON) scripts/design_query.py $(1) files)
design_bench = $(shell $(PYTHON) scripts/design_query.py $(1) bench-files)

ENGINE_RTL   := $(call design_files,$(ENGINE_DESIGN))
TOP_RTL      := $(call design_files,$(TOP_DESIGN))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
CELL_MODELS  := $(sort $(wildcard tb/models/*_model.sv))
TEST_CASES   := $(sort $(wildcard tests/cases/*))

ENGINE_FUNC_SDC := constraints/lvd_engine.func.sdc
TOP_FUNC_SDC    := constraints/barisal_lvd.func.sdc

ENGINE_DIR     := build/lvd_engine
ENGINE_NETLIST := $(ENGINE_DIR)/synth/lvd_engine.v
ENGINE_PLACED  := $(ENGINE_DIR)/3_place.def
ENGINE_FINAL   := $(ENGINE_DIR)/final/lvd_engine
ENGINE_VIEWS   := $(ENGINE_DIR)/views
ENGINE_LIBS    := $(wildcard $(ENGINE_VIEWS)/lvd_engine_slow.lib)
TOP_DIR        := build/barisal_lvd
TOP_NETLIST    := $(TOP_DIR)/synth/barisal_lvd.v
TOP_ENGINE     := $(TOP_DIR)/engine
TOP_FINAL      := $(TOP_DIR)/final/barisal_lvd
MODEL_DIR      := build/model
MODEL_BIN      := $(MODEL_DIR)/lvd_model
FLOW_DIR       := build/flow
LINT_DIR       := build/lint
STAMPS         := build/stamps

# Metal-only change trial, which no other target builds or reads
ECO_TRIAL      := eco/trial_1_2
ECO_TRIAL_DIR  ?= build/eco_trial

# Release 1.2, described with its targets below
R12         := eco/release_1_2
R12_DIR     := build/release_1_2
R12_BUILD   := $(R12_DIR)/build
R12_COPY    := $(wildcard .release_1_2)
R12_PATCHES := $(sort $(wildcard $(R12)/*.patch))
R12_FINALS  := $(addprefix build/lvd_engine/final/lvd_engine,.odb .def .v .sdc .spef) \
               $(addprefix build/barisal_lvd/final/barisal_lvd,.odb .def .v .sdc .spef)
R12_MAKE     = $(MAKE) -C $(R12_DIR) $(addprefix -o ,$(R12_FINALS))

# Make passes no -o to a make that it calls, so the copy repeats them
R12_KEEP    := $(if $(R12_COPY),$(addprefix -o ,$(R12_FINALS)))

# Release 1.3, described with its targets below
R13         := eco/release_1_3
R13_DIR     := build/release_1_3
R13_BUILD   := $(R13_DIR)/build
R13_COPY    := $(wildcard .release_1_3)
R13_PATCHES := $(R12_PATCHES) $(sort $(wildcard $(R13)/*.patch))
R13_ENGINE  := $(addprefix build/lvd_engine/,synth/lvd_engine.v views/lvd_engine.lef) \
               $(addprefix build/lvd_engine/final/lvd_engine,.odb .def .v .sdc .spef .gds)
R13_MAKE     = $(MAKE) -C $(R13_DIR) $(addprefix -o ,$(R13_ENGINE))
R13_KEEP    := $(if $(R13_COPY),$(addprefix -o ,$(R13_ENGINE)))
COPY_KEEP   := $(R12_KEEP) $(R13_KEEP)


# LIST_ACS is left at the RTL's value in the flow
ENGINE_PARAMS :=

# In the release 1.2 copy, synthesis builds as the release 1.1 synthesis did
ENGINE_SYNTH_LIKE := $(if $(R12_COPY),../lvd_engine/synth/choices.txt)
TOP_SYNTH_LIKE    := $(if $(R12_COPY),../barisal_lvd/synth/choices.txt)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs, or its settings, change.
INPUTS_lint-engine          := $(ENGINE_RTL) $(MACRO_MODELS) $(CELL_MODELS)
INPUTS_lint-top             := $(TOP_RTL) $(MACRO_MODELS) $(CELL_MODELS)
INPUTS_sim-engine           := tools/bench_verdict.sh $(ENGINE_DESIGN) $(ENGINE_RTL) $(MACRO_MODELS) $(call design_bench,$(ENGINE_DESIGN)) $(TEST_CASES)
INPUTS_sim-top              := tools/bench_verdict.sh $(TOP_DESIGN) $(TOP_RTL) $(MACRO_MODELS) $(call design_bench,$(TOP_DESIGN)) $(TEST_CASES)
INPUTS_synth-engine         := $(ENGINE_RTL) $(ENGINE_FUNC_SDC) tools/synth.tcl $(ENGINE_SYNTH_LIKE)
# Synthesis reads the design's top and RTL, not its bench
SETTINGS_synth-engine       := $(ENGINE_PARAMS) $(shell $(PYTHON) scripts/design_query.py $(ENGINE_DESIGN) top)
SETTINGS_synth-top          := $(shell $(PYTHON) scripts/design_query.py $(TOP_DESIGN) top)
INPUTS_synth-top            := $(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(ENGINE_LIBS) $(TOP_SYNTH_LIKE)
ENGINE_COMMON_SCRIPTS       := $(addprefix flow/engine/,settings.tcl read_design.tcl)
INPUTS_outline-engine       := $(ENGINE_NETLIST) $(ENGINE_COMMON_SCRIPTS) $(addprefix flow/engine/,outline.tcl macros.tcl)
INPUTS_floorplan-engine     := $(ENGINE_NETLIST) $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) \
                               $(addprefix flow/engine/,floorplan.tcl scan_swap.tcl macros.tcl pin_regions.tcl pdn.tcl pins.tcl)
INPUTS_place-engine         := $(ENGINE_DIR)/2_floorplan.odb $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) \
                               $(addprefix flow/engine/,place.tcl scan_stitch.tcl scan_enable_tree.tcl region_adopt.tcl spares.tcl) \
                               flow/common/spare_cells.tcl
INPUTS_cts-engine           := $(ENGINE_DIR)/3_place.odb $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) \
                               $(addprefix flow/engine/,cts.tcl region_adopt.tcl)
INPUTS_grt-engine           := $(ENGINE_DIR)/4_cts.odb $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) \
                               $(addprefix flow/engine/,global_route.tcl region_adopt.tcl)
INPUTS_route-engine         := $(ENGINE_DIR)/5_1_grt.odb $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) \
                               flow/engine/detail_route.tcl
INPUTS_eco-engine           := $(ENGINE_DIR)/5_2_route.odb $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) \
                               flow/engine/eco.tcl
INPUTS_gds-engine           := $(ENGINE_FINAL).def flow/engine/stream_gds.py
INPUTS_views-engine         := $(ENGINE_FINAL).odb $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) flow/engine/views.tcl
INPUTS_report-engine        := $(ENGINE_PLACED) $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) flow/engine/report.tcl
INPUTS_abstract-engine      := $(ENGINE_PLACED) $(ENGINE_COMMON_SCRIPTS) flow/engine/abstract.tcl
INPUTS_engine-views-top     := $(ENGINE_VIEWS)/lvd_engine.lef $(wildcard $(ENGINE_VIEWS)/lvd_engine_*.lib) $(ENGINE_VIEWS)/lvd_engine.v \
                               $(ENGINE_FINAL).gds flow/top/engine_abstract.py
TOP_COMMON_SCRIPTS          := flow/engine/settings.tcl $(addprefix flow/top/,settings.tcl read_design.tcl)
TOP_SDCS                    := $(TOP_FUNC_SDC) constraints/barisal_lvd.shift.sdc
INPUTS_floorplan-top        := $(TOP_NETLIST) $(TOP_ENGINE)/lvd_engine.lef flow/engine/settings.tcl \
                               flow/top/settings.tcl flow/top/floorplan.tcl
INPUTS_grid-top             := $(TOP_DIR)/2_floorplan.odb $(TOP_COMMON_SCRIPTS) flow/top/pdn.tcl
INPUTS_place-top            := $(TOP_DIR)/2_grid.odb $(TOP_SDCS) $(TOP_COMMON_SCRIPTS) \
                               $(addprefix flow/top/,place.tcl scan_swap.tcl scan_stitch.tcl scan_enable_tree.tcl spares.tcl) \
                               flow/common/spare_cells.tcl \
                               $(TOP_ENGINE)/lvd_engine.v
INPUTS_cts-top              := $(TOP_DIR)/3_place.odb $(TOP_SDCS) $(TOP_COMMON_SCRIPTS) flow/top/cts.tcl
INPUTS_grt-top              := $(TOP_DIR)/4_cts.odb $(TOP_SDCS) $(TOP_COMMON_SCRIPTS) flow/top/global_route.tcl
INPUTS_route-top            := $(TOP_DIR)/5_1_grt.odb $(TOP_SDCS) $(TOP_COMMON_SCRIPTS) flow/top/detail_route.tcl
INPUTS_finish-top           := $(TOP_DIR)/5_2_route.odb $(TOP_SDCS) $(TOP_COMMON_SCRIPTS) flow/top/finish.tcl
INPUTS_gds-top              := $(TOP_FINAL).def $(TOP_ENGINE)/lvd_engine.gds flow/top/stream_gds.py
INPUTS_check-placed-engine  := $(ENGINE_DIR)/3_place.odb $(ENGINE_FUNC_SDC) tools/check_placed.tcl
INPUTS_equivalence-engine       := $(ENGINE_DIR)/3_place.v $(ENGINE_NETLIST) $(ENGINE_RTL) tools/equivalence.sh
INPUTS_early-engine         := $(ENGINE_PLACED) $(ENGINE_DESIGN) $(wildcard constraints/lvd_engine.*.sdc) \
                               signoff/lvd_engine.toml signoff/lvd_engine.limits.toml
INPUTS_early-top            := $(TOP_NETLIST) $(TOP_DESIGN) $(wildcard constraints/barisal_lvd.*.sdc) \
                               signoff/barisal_lvd.toml signoff/barisal_lvd.limits.toml
INPUTS_model                := $(wildcard model/*.c model/*.h)
INPUTS_cases-check          := $(MODEL_BIN) $(TEST_CASES)

$(STAMPS)/%.sha: FORCE
	@scripts/hash_inputs.sh $@ '$(SETTINGS_$*)' $(INPUTS_$*)

# Stamps of later stages are hashed after the earlier stage has run
$(STAMPS)/outline-engine.sha:      $(ENGINE_NETLIST)
$(STAMPS)/floorplan-engine.sha:    $(ENGINE_NETLIST)
$(STAMPS)/cts-engine.sha:          $(ENGINE_PLACED)
$(STAMPS)/grt-engine.sha:          $(ENGINE_DIR)/4_cts.odb
$(STAMPS)/route-engine.sha:        $(ENGINE_DIR)/5_1_grt.odb
$(STAMPS)/eco-engine.sha:          $(ENGINE_DIR)/5_2_route.odb
$(STAMPS)/gds-engine.sha:          $(ENGINE_FINAL).def
$(STAMPS)/views-engine.sha:        $(ENGINE_FINAL).def
$(STAMPS)/report-engine.sha:       $(ENGINE_PLACED)
$(STAMPS)/abstract-engine.sha:     $(ENGINE_PLACED)
$(STAMPS)/place-engine.sha:        $(ENGINE_DIR)/2_floorplan.odb
$(STAMPS)/engine-views-top.sha:    $(ENGINE_VIEWS)/lvd_engine.lef $(ENGINE_FINAL).gds
$(STAMPS)/floorplan-top.sha:       $(TOP_NETLIST) $(TOP_ENGINE)/lvd_engine.lef
$(STAMPS)/grid-top.sha:            $(TOP_DIR)/2_floorplan.odb
$(STAMPS)/place-top.sha:           $(TOP_DIR)/2_grid.odb
$(STAMPS)/cts-top.sha:             $(TOP_DIR)/3_place.odb
$(STAMPS)/grt-top.sha:             $(TOP_DIR)/4_cts.odb
$(STAMPS)/route-top.sha:           $(TOP_DIR)/5_1_grt.odb
$(STAMPS)/finish-top.sha:          $(TOP_DIR)/5_2_route.odb
$(STAMPS)/gds-top.sha:             $(TOP_FINAL).def
$(STAMPS)/check-placed-engine.sha: $(ENGINE_PLACED)
$(STAMPS)/equivalence-engine.sha:      $(ENGINE_PLACED) $(ENGINE_NETLIST)
$(STAMPS)/early-engine.sha:        $(ENGINE_PLACED)
$(STAMPS)/early-top.sha:           $(TOP_NETLIST)
$(STAMPS)/cases-check.sha:         $(MODEL_BIN)

include tools/tools.mk

# Own checks read the last netlist of the engine flow
CHECK_ENGINE_NETLIST := $(ENGINE_FINAL).v
$(ENGINE_FINAL).v: $(ENGINE_FINAL).def
CHECK_TOP_NETLIST := $(TOP_FINAL).v
$(TOP_FINAL).v: $(TOP_FINAL).def
include tools/own_checks.mk
include tools/gatesim.mk

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------
$(MODEL_BIN): $(STAMPS)/model.sha
	@mkdir -p $(MODEL_DIR)
	$(CC) -O2 -std=c11 -Wall -o $@ $(filter %.c,$(INPUTS_model)) -lm

# The committed cases must equal a fresh run of their generator
$(MODEL_DIR)/cases-check.passed: $(STAMPS)/cases-check.sha
	$(MODEL_BIN) --selftest > $(MODEL_DIR)/selftest.log 2>&1
	rm -rf $(MODEL_DIR)/cases
	$(MODEL_BIN) --check $(MODEL_DIR)/cases tests/cases > $(MODEL_DIR)/cases-check.log 2>&1
	$(MODEL_BIN) --verify tests/cases/*.hex >> $(MODEL_DIR)/cases-check.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# Floorplan check and pictures
# ----------------------------------------------------------------------------
# CI holds the design after global placement, the full flow after detailed
# placement.
CHECK_PLACED_STAGE ?= 3_place

check-floorplan: $(ENGINE_PLACED)
	CHECK_FLOORPLAN_DEF=$(ENGINE_DIR)/2_floorplan.def \
	CHECK_PLACED_DEF=$(ENGINE_DIR)/$(CHECK_PLACED_STAGE).def \
	    openroad -exit scripts/check_floorplan.tcl

# The same check on the placed engine with one spare cluster taken out must
# fail on the cluster count and the reach
check-floorplan-bad: $(ENGINE_PLACED)
	! CHECK_REMOVE_CLUSTER=spare_acs_3 CHECK_FLOORPLAN_DEF=$(ENGINE_DIR)/2_floorplan.def \
	    CHECK_PLACED_DEF=$(ENGINE_PLACED) openroad -exit scripts/check_floorplan.tcl \
	    > $(ENGINE_DIR)/reports/check_floorplan_bad.txt 2>&1
	grep '^FAIL  spare_clusters' $(ENGINE_DIR)/reports/check_floorplan_bad.txt
	grep '^FAIL  spare_reach' $(ENGINE_DIR)/reports/check_floorplan_bad.txt

# The top's outline, engines, channels, keep-out, bumps, pin edges, spares
# and revision cells, on the final layout
check-floorplan-top: $(TOP_FINAL).def
	CHECK_LEVEL=top CHECK_TOP_DEF=$(TOP_FINAL).def openroad -exit scripts/check_floorplan.tcl

PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(abspath $(2)) PICTURE_HEATMAP="$(3)" \
          openroad -gui -exit flow/engine/picture.tcl > $(ENGINE_DIR)/logs/$(notdir $(basename $(2))).log 2>&1

pictures-engine: $(ENGINE_PLACED) $(ENGINE_FINAL).def
	@mkdir -p doc/images $(ENGINE_DIR)/reports
	$(call PICTURE,$(ENGINE_FINAL).def,doc/images/lvd_engine.png,)
	$(call PICTURE,$(ENGINE_PLACED),doc/images/lvd_engine_placed.png,)
	$(call PICTURE,$(ENGINE_PLACED),$(ENGINE_DIR)/reports/density.png,Placement Density)
	$(call PICTURE,$(ENGINE_PLACED),$(ENGINE_DIR)/reports/congestion.png,Estimated Congestion (RUDY))

pictures-top: $(TOP_DIR)/2_floorplan.odb $(TOP_FINAL).def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(TOP_LAYOUT_ENV) PICTURE_FILE=doc/images/barisal_lvd_floorplan.png \
	    openroad -gui -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen $(TOP_LAYOUT_ENV) PICTURE_DEF=$(TOP_FINAL).def PICTURE_FILE=doc/images/barisal_lvd.png \
	    openroad -gui -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1

# ----------------------------------------------------------------------------
# Top engine views and GDS
# ----------------------------------------------------------------------------
# The top reads its own copy of the engine's views, taken at one time, with
# the abstract's obstructions held to the engine outline.
$(TOP_ENGINE)/lvd_engine.lef: $(STAMPS)/engine-views-top.sha
	@rm -rf $(TOP_ENGINE) && mkdir -p $(TOP_ENGINE)
	cp $(ENGINE_VIEWS)/lvd_engine_*.lib $(ENGINE_VIEWS)/lvd_engine.v $(ENGINE_FINAL).gds $(TOP_ENGINE)/
	$(PYTHON_EXE) flow/top/engine_abstract.py $(ENGINE_VIEWS)/lvd_engine.lef $(TOP_ENGINE)/lvd_engine.gds $@

$(TOP_FINAL).gds: $(STAMPS)/gds-top.sha
	$(PYTHON_EXE) flow/top/stream_gds.py $(TOP_FINAL).def $(TOP_ENGINE)/lvd_engine.lef $(TOP_ENGINE)/lvd_engine.gds $@ \
	    > $(TOP_DIR)/logs/gds.log 2>&1

# ----------------------------------------------------------------------------
# Engine GDS
# ----------------------------------------------------------------------------
$(ENGINE_FINAL).gds: $(STAMPS)/gds-engine.sha
	$(PYTHON_EXE) flow/engine/stream_gds.py $(ENGINE_FINAL).def $@ > $(ENGINE_DIR)/logs/gds.log 2>&1

# ----------------------------------------------------------------------------
# Early sign-off of constraints
# ----------------------------------------------------------------------------
$(FLOW_DIR)/early/lvd_engine.passed: $(STAMPS)/early-engine.sha
	@mkdir -p $(dir $@)
	signoff run signoff/lvd_engine.toml --early $(ENGINE_PLACED) --out $(FLOW_DIR)/early/lvd_engine \
	    > $(FLOW_DIR)/early/lvd_engine.log 2>&1
	touch $@

$(FLOW_DIR)/early/barisal_lvd.passed: $(STAMPS)/early-top.sha
	@mkdir -p $(dir $@)
	signoff run signoff/barisal_lvd.toml --early $(TOP_NETLIST) --out $(FLOW_DIR)/early/barisal_lvd \
	    > $(FLOW_DIR)/early/barisal_lvd.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: all engine top model cases-check lint sim-engine sim-top synth-engine synth-top outline-engine \
        floorplan-engine place-engine cts-engine grt-engine route-engine eco-engine gds-engine views-engine report-engine abstract-engine check-placed-engine \
        floorplan-top check-floorplan check-floorplan-bad check-floorplan-top pictures-engine pictures-top equivalence-engine early sizing ci signoff signoff-engine \
        signoff-top clean FORCE

TOP_READY := $(wildcard rtl/top/barisal_lvd.sv)
TOP_BENCH := $(wildcard tb/barisal_lvd_tb.sv)

# The top reads the engine's views, and make learns which views exist when
# it starts, so the top is built by a second make once the engine is done.
all: model cases-check lint sim-engine $(if $(TOP_BENCH),sim-top) engine
	$(MAKE) top
	$(if $(R12_COPY)$(R13_COPY),,$(MAKE) release-1-2)
	$(if $(R12_COPY)$(R13_COPY),,$(MAKE) release-1-3)

engine: synth-engine outline-engine floorplan-engine place-engine report-engine check-placed-engine \
        check-floorplan equivalence-engine gds-engine views-engine $(FLOW_DIR)/early/lvd_engine.passed

top: synth-top gds-top $(if $(TOP_READY),$(FLOW_DIR)/early/barisal_lvd.passed)
	@test -f $(ENGINE_VIEWS)/lvd_engine_slow.lib || { echo "top: the engine's views are missing"; false; }

model:               $(MODEL_BIN)
cases-check:         $(MODEL_DIR)/cases-check.passed
lint:                $(LINT_DIR)/lvd_engine.passed $(if $(TOP_READY),$(LINT_DIR)/barisal_lvd.passed)
sim-engine:          $(ENGINE_DIR)/sim/passed
sim-top:             $(TOP_DIR)/sim/passed
synth-engine:        $(ENGINE_NETLIST)
synth-top:           $(TOP_NETLIST)
outline-engine:      $(ENGINE_DIR)/outline.txt
floorplan-engine:    $(ENGINE_DIR)/2_floorplan.odb
place-engine:        $(ENGINE_PLACED)
cts-engine:          $(ENGINE_DIR)/4_cts.odb
grt-engine:          $(ENGINE_DIR)/5_1_grt.odb
route-engine:        $(ENGINE_DIR)/5_2_route.odb
eco-engine:          $(ENGINE_FINAL).def
gds-engine:          $(ENGINE_FINAL).gds
views-engine:        $(ENGINE_VIEWS)/lvd_engine.lef
report-engine:       $(ENGINE_DIR)/reports/3_place_summary.txt
abstract-engine:     $(ENGINE_DIR)/lvd_engine.lef
floorplan-top:       $(TOP_DIR)/2_floorplan.odb
engine-views-top:    $(TOP_ENGINE)/lvd_engine.lef
grid-top:            $(TOP_DIR)/2_grid.odb
place-top:           $(TOP_DIR)/3_place.odb
cts-top:             $(TOP_DIR)/4_cts.odb
grt-top:             $(TOP_DIR)/5_1_grt.odb
route-top:           $(TOP_DIR)/5_2_route.odb
finish-top:          $(TOP_FINAL).def
gds-top:             $(TOP_FINAL).gds
check-placed-engine: $(ENGINE_DIR)/checks/placed.passed
equivalence-engine:      $(ENGINE_DIR)/equivalence/passed
early:               $(FLOW_DIR)/early/lvd_engine.passed $(if $(TOP_READY),$(FLOW_DIR)/early/barisal_lvd.passed)

# Cell counts at both accepted LIST_ACS values
sizing: $(FLOW_DIR)/sizing/p8/lvd_engine.v $(FLOW_DIR)/sizing/p4/lvd_engine.v
	for size in 8 4; do \
	    echo "LIST_ACS=$$size $$(tr '\n' ' ' < $(FLOW_DIR)/sizing/p$$size/cell_mix.txt)"; \
	done | tee $(FLOW_DIR)/sizing.txt

ci:
	bash .ci/run

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.3 is signed off in its copy, the engine first, since the top's
# run reads the engine's. The own checks of the release 1.1 tree and of the
# copy run beside the engine's run, and the top's run has the machine to
# itself. A top run's main process holds up to 13.7 GB, its proof steps
# several more. The hand-off's bad inputs and the IR maps come last.
signoff: all
	status=0; \
	$(MAKE) -j 2 r13-signoff-engine signoff-own-both || status=1; \
	$(MAKE) r13-signoff-top || status=1; \
	$(MAKE) -k r13-handoff-bad r13-ir-maps || status=1; \
	exit $$status

signoff-own-both:
	status=0; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) r13-signoff-own || status=1; \
	exit $$status

signoff-own:
	status=0; \
	$(MAKE) -k own-checks own-checks-bad flat-timing-bad || status=1; \
	$(MAKE) -k bist-gatesim bist-gatesim-bad || status=1; \
	$(MAKE) -k mutant-proofs || status=1; \
	$(MAKE) check-floorplan CHECK_PLACED_STAGE=3_place || status=1; \
	$(MAKE) check-floorplan-bad || status=1; \
	$(MAKE) check-floorplan-top || status=1; \
	exit $$status

# Runs at the release bars, in folders of their own. The top's run reads the
# engine's whole run of the same layouts.
release-runs:
	status=0; \
	$(MAKE) $(COPY_KEEP) release-engine || status=1; \
	$(MAKE) $(COPY_KEEP) release-top || status=1; \
	exit $$status

release-engine:
	@mkdir -p $(ENGINE_DIR)/logs
	signoff run $(ENGINE_SIGNOFF_CONFIG)/lvd_engine.toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/release/lvd_engine \
	    > $(ENGINE_DIR)/logs/release.log 2>&1 || { tail -1 $(ENGINE_DIR)/logs/release.log; false; }
	tail -1 $(ENGINE_DIR)/logs/release.log

release-top:
	@mkdir -p $(TOP_DIR)/logs
	signoff run $(SIGNOFF_CONFIG)/barisal_lvd.toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/release/barisal_lvd \
	    > $(TOP_DIR)/logs/release.log 2>&1 || { tail -1 $(TOP_DIR)/logs/release.log; false; }
	tail -1 $(TOP_DIR)/logs/release.log

# The top's sign-off reads the bump feed points from a committed copy of the
# list that the grid stage writes, and stops while the two differ.
BUMP_SOURCES := signoff/barisal_lvd.bumps.toml

bump-sources: $(TOP_DIR)/2_grid.odb
	$(PYTHON) scripts/bump_sources.py $(TOP_DIR)/bump_sources.toml $(BUMP_SOURCES) --write

bump-sources-check: $(TOP_DIR)/2_grid.odb
	$(PYTHON) scripts/bump_sources.py $(TOP_DIR)/bump_sources.toml $(BUMP_SOURCES)

.PHONY: bump-sources bump-sources-check signoff-engines signoff-own signoff-own-both release-runs release-engine release-top

# Each run keeps its own folder. The release 1.2 copy signs off with its own
# configurations, and the release 1.3 copy its top with its own and its
# engine, which is release 1.2's, with release 1.2's.
SIGNOFF_OUT           ?= build/signoff
SIGNOFF_CONFIG        := $(if $(R13_COPY),signoff/release_1_3,$(if $(R12_COPY),signoff/release_1_2,signoff))
ENGINE_SIGNOFF_CONFIG := $(if $(R13_COPY),signoff/release_1_2,$(SIGNOFF_CONFIG))
SIGNOFF_FLAGS         ?=

signoff-engine: $(ENGINE_NETLIST) $(ENGINE_FINAL).gds $(ENGINE_VIEWS)/lvd_engine.lef
	@mkdir -p $(ENGINE_DIR)/logs
	signoff run $(ENGINE_SIGNOFF_CONFIG)/lvd_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/lvd_engine > $(ENGINE_DIR)/logs/signoff.log 2>&1 \
	    || { tail -5 $(ENGINE_DIR)/logs/signoff.log; false; }

# The copy's top is release 1.1's with its metal changed, so its bumps are
# those checked here.
signoff-top: $(TOP_NETLIST) $(TOP_FINAL).gds $(if $(R12_COPY),,bump-sources-check)
	@mkdir -p $(TOP_DIR)/logs
	signoff run $(SIGNOFF_CONFIG)/barisal_lvd.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/barisal_lvd > $(TOP_DIR)/logs/signoff.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/logs/signoff.log; false; }

include handoff.mk

.PHONY: engine-views-top grid-top place-top cts-top grt-top route-top finish-top gds-top

FORCE:

clean:
	rm -rf $(ENGINE_DIR) $(TOP_DIR) $(LINT_DIR) $(FLOW_DIR) $(STAMPS)

# ----------------------------------------------------------------------------
# Metal-only change trial
# ----------------------------------------------------------------------------
# Each level's change list is applied to its final database in a folder of
# its own, and signed off against that database as the frozen start. The
# trial's RTL patch is kept for the record: none of these checks reads the
# RTL.
ECO_TRIAL_ONLY := frozen,layout,decks,timing

eco-trial-engine: eco-trial-layout-engine
	$(PYTHON_EXE) flow/engine/stream_gds.py $(ECO_TRIAL_DIR)/lvd_engine/lvd_engine.def \
	    $(ECO_TRIAL_DIR)/lvd_engine/lvd_engine.gds > $(ECO_TRIAL_DIR)/lvd_engine/logs/gds.log 2>&1

eco-trial-top: eco-trial-layout-top
	$(PYTHON_EXE) flow/top/stream_gds.py $(ECO_TRIAL_DIR)/barisal_lvd/barisal_lvd.def \
	    $(TOP_ENGINE)/lvd_engine.lef $(TOP_ENGINE)/lvd_engine.gds \
	    $(ECO_TRIAL_DIR)/barisal_lvd/barisal_lvd.gds > $(ECO_TRIAL_DIR)/barisal_lvd/logs/gds.log 2>&1

eco-trial: eco-trial-bad eco-trial-engine eco-trial-top

# $(call eco_trial_signoff,DESIGN)
define eco_trial_signoff
	signoff run signoff/eco_trial/$(1).toml -D trial=$(ECO_TRIAL_DIR) --only $(ECO_TRIAL_ONLY) -j $(THREADS) \
	    --out $(ECO_TRIAL_DIR)/signoff/$(1) > $(ECO_TRIAL_DIR)/$(1)/logs/signoff.log 2>&1 \
	    || { tail -5 $(ECO_TRIAL_DIR)/$(1)/logs/signoff.log; false; }
	tail -1 $(ECO_TRIAL_DIR)/$(1)/logs/signoff.log
endef

eco-trial-signoff-engine:
	$(call eco_trial_signoff,lvd_engine)

eco-trial-signoff-top:
	$(call eco_trial_signoff,barisal_lvd)

# One sign-off run at a time
eco-trial-signoff:
	status=0; \
	$(MAKE) eco-trial-signoff-engine || status=1; \
	$(MAKE) eco-trial-signoff-top || status=1; \
	exit $$status

.PHONY: eco-trial eco-trial-engine eco-trial-top eco-trial-signoff eco-trial-signoff-engine eco-trial-signoff-top

# ----------------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------------
# Drawn from the whole sign-off runs of each level, so those must come first.
IR_SUPPLY_V := 0.7
IR_DESIGNS  := lvd_engine barisal_lvd
IR_MAPS     := $(foreach design,$(IR_DESIGNS),doc/images/ir_$(design)_VDD.png doc/images/ir_$(design)_VSS.png)

# $(call ir_map_rule,DESIGN,NET,NOMINAL)
define ir_map_rule
doc/images/ir_$(1)_$(2).png: $(SIGNOFF_OUT)/$(1)/ir/$(2).voltage.csv scripts/ir_map.py
	$$(PYTHON) scripts/ir_map.py $$< $$@ --design $(1) --net $(2) --nominal $(3) --vdd $(IR_SUPPLY_V)
endef
$(foreach design,$(IR_DESIGNS),$(eval $(call ir_map_rule,$(design),VDD,$(IR_SUPPLY_V))))
$(foreach design,$(IR_DESIGNS),$(eval $(call ir_map_rule,$(design),VSS,0)))

.PHONY: ir-maps
ir-maps: $(IR_MAPS)

include tools/mutant_proofs.mk

# ----------------------------------------------------------------------------
# Release 1.2: a metal-only change of release 1.1
# ----------------------------------------------------------------------------
# The patched copy is the whole project in build/release_1_2, its build
# folder aside, with the RTL, model and bench patches applied. Its own make
# runs its model, vectors, lint, benches and synthesis, and its views and
# GDS, in its own build folder. Its final databases are the metal-only
# change of the release 1.1 databases here, written where its own flow
# would have written them, so its make is told to take those as they are.
INPUTS_r12-engine := $(ENGINE_FINAL).odb $(R12)/engine.changes flow/common/metal_eco.tcl flow/engine/metal_eco.tcl \
                     $(ENGINE_COMMON_SCRIPTS) $(ENGINE_FUNC_SDC)
INPUTS_r12-top     = $(TOP_FINAL).odb $(R12)/top.changes flow/common/metal_eco.tcl flow/top/metal_eco.tcl \
                     $(TOP_COMMON_SCRIPTS) $(TOP_SDCS) $(R12_BUILD)/barisal_lvd/engine/lvd_engine.lef \
                     $(wildcard $(R12_BUILD)/barisal_lvd/engine/lvd_engine_*.lib)

# Unchanged files keep their dates in the copy, and its stages rerun on a
# change of content alone.
r12-tree:
	@rm -rf $(R12_DIR).stage && mkdir -p $(R12_DIR).stage $(R12_BUILD)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(R12_DIR).stage
	for patch in $(R12_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(R12_DIR).stage < $$patch; done
	touch $(R12_DIR).stage/.release_1_2
	rsync -a --checksum --delete --exclude /build $(R12_DIR).stage/ $(R12_DIR)/
	rm -rf $(R12_DIR).stage
	mkdir -p $(R12_BUILD)/lvd_engine/logs $(R12_BUILD)/barisal_lvd/logs

# The patched copy's checks, then the engine's change and views. Release
# 1.3 lays the top out again, so the top's change of release 1.2
# (r12-layout-top) and the targets that read it are no longer built.
release-1-2: r12-tree
	$(R12_MAKE) model cases-check lint sim-engine synth-engine
	$(MAKE) r12-layout-engine
	$(R12_MAKE) gds-engine views-engine

# Sign-off runs of release 1.2 start from the copy's root, the engine's
# first, since the top's run reads it.
r12-signoff-engine:
	$(R12_MAKE) signoff-engine
	tail -1 $(R12_BUILD)/lvd_engine/logs/signoff.log

r12-signoff-top:
	$(R12_MAKE) signoff-top
	tail -1 $(R12_BUILD)/barisal_lvd/logs/signoff.log

# Design and bench checks of the copy alone, for CI
r12-bench-%:
	cd $(R12_DIR) && signoff run signoff/release_1_2/$*.toml --only design,bench -j 4 --out build/signoff/bench_$*

# Release runs of release 1.2, in folders of their own
r12-release-runs:
	$(R12_MAKE) release-runs

r12-release-engine:
	$(R12_MAKE) release-engine

r12-release-top:
	$(R12_MAKE) release-top

# The own checks of the copy's netlists, and the spares and revision bits
# of both 1.2 layouts
r12-signoff-own:
	status=0; \
	$(R12_MAKE) -k own-checks own-checks-bad flat-timing-bad || status=1; \
	$(R12_MAKE) -k bist-gatesim bist-gatesim-bad || status=1; \
	$(MAKE) -k r12-check-floorplan r12-check-floorplan-bad || status=1; \
	exit $$status

R12_CHECK_TOP = CHECK_LEVEL=top CHECK_TOP_DEF=$(R12_BUILD)/barisal_lvd/final/barisal_lvd.def \
                CHECK_REVISION="id=0x12 idcode=3"

r12-check-floorplan:
	@mkdir -p $(R12_BUILD)/checks
	CHECK_LEVEL=engine_spares CHECK_PLACED_DEF=$(R12_BUILD)/lvd_engine/final/lvd_engine.def \
	    CHECK_CHANGES=$(R12)/engine.changes openroad -exit scripts/check_floorplan.tcl \
	    | tee $(R12_BUILD)/checks/floorplan_engine.txt
	$(R12_CHECK_TOP) CHECK_CHANGES=$(R12)/top.changes openroad -exit scripts/check_floorplan.tcl \
	    | tee $(R12_BUILD)/checks/floorplan_top.txt

# A spare that the change names but does not use, and the release 1.1
# version, must each fail
r12-check-floorplan-bad:
	@mkdir -p $(R12_BUILD)/checks/bad
	{ cat $(R12)/top.changes; echo 'disconnect spare_bay_1_nand2_0/A'; } > $(R12_BUILD)/checks/bad/extra.changes
	! $(R12_CHECK_TOP) CHECK_CHANGES=$(R12_BUILD)/checks/bad/extra.changes openroad -exit scripts/check_floorplan.tcl \
	    > $(R12_BUILD)/checks/bad/extra.txt 2>&1
	grep '^FAIL  spares_used' $(R12_BUILD)/checks/bad/extra.txt
	! CHECK_LEVEL=top CHECK_TOP_DEF=$(R12_BUILD)/barisal_lvd/final/barisal_lvd.def CHECK_CHANGES=$(R12)/top.changes \
	    openroad -exit scripts/check_floorplan.tcl > $(R12_BUILD)/checks/bad/version.txt 2>&1
	grep '^FAIL  revision_ties .* id 0x12, idcode 0x3' $(R12_BUILD)/checks/bad/version.txt

# Pictures of each level's change, drawn in the copy
# $(call r12_picture,LEVEL,DESIGN)
define r12_picture
	cd $(R12_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=$(1) PICTURE_DEF=build/$(2)/final/$(2).def \
	    PICTURE_REPORT=build/$(2)/final/reports/metal_eco.txt PICTURE_FILE=$(abspath doc/images/release_1_2/$(2)_change.png) \
	    openroad -gui -exit scripts/eco/change_picture.tcl > build/$(2)/logs/change_picture.log 2>&1
endef

r12-pictures:
	@mkdir -p doc/images/release_1_2
	$(call r12_picture,engine,lvd_engine)
	$(call r12_picture,top,barisal_lvd)

# Slack through the changed pins, before and after
r12-eco-pins:
	$(MAKE) eco-pins
	$(R12_MAKE) eco-pins

# The copy draws its maps over its own copies of the release 1.1 maps, and
# those of release 1.2 are kept beside them.
r12-ir-maps:
	$(R12_MAKE) ir-maps
	@mkdir -p doc/images/release_1_2
	cp $(addprefix $(R12_DIR)/,$(IR_MAPS)) doc/images/release_1_2/

.PHONY: r12-tree release-1-2 r12-layout-engine r12-layout-top r12-signoff-engine r12-signoff-top r12-release-runs \
        r12-release-engine r12-release-top \
        r12-signoff-own r12-check-floorplan r12-check-floorplan-bad r12-ir-maps r12-eco-pins r12-pictures


# ----------------------------------------------------------------------------
# Release 1.3: release 1.2 with the top laid out again
# ----------------------------------------------------------------------------
# The patched copy is the whole project in build/release_1_3, its build
# folder aside, with the patches of release 1.2 and then those of release
# 1.3 applied. Its engine is release 1.2's, copied from that copy's build
# folder and taken as it is. Its own make builds the top from synthesis to
# GDS with the flow of release 1.1.
r13-tree:
	@rm -rf $(R13_DIR).stage && mkdir -p $(R13_DIR).stage $(R13_BUILD)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(R13_DIR).stage
	for patch in $(R13_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(R13_DIR).stage < $$patch; done
	touch $(R13_DIR).stage/.release_1_3
	rsync -a --checksum --delete --exclude /build $(R13_DIR).stage/ $(R13_DIR)/
	rm -rf $(R13_DIR).stage
	mkdir -p $(R13_BUILD)/lvd_engine/logs $(R13_BUILD)/barisal_lvd/logs

r13-engine: $(R12_BUILD)/lvd_engine/final/lvd_engine.def
	rsync -a --checksum $(R12_BUILD)/lvd_engine/ $(R13_BUILD)/lvd_engine/

release-1-3: r13-tree r13-engine
	$(R13_MAKE) model cases-check lint sim-top top

# Sign-off runs of release 1.3 start from the copy's root, the engine's
# first, since the top's run reads it.
r13-signoff-engine:
	$(R13_MAKE) signoff-engine
	tail -1 $(R13_BUILD)/lvd_engine/logs/signoff.log

r13-signoff-top:
	$(R13_MAKE) signoff-top
	tail -1 $(R13_BUILD)/barisal_lvd/logs/signoff.log

# Design and bench checks of the copy alone, for CI
r13-bench-lvd_engine:
	cd $(R13_DIR) && signoff run signoff/release_1_2/lvd_engine.toml --only design,bench -j 4 --out build/signoff/bench_lvd_engine

r13-bench-barisal_lvd:
	cd $(R13_DIR) && signoff run signoff/release_1_3/barisal_lvd.toml --only design,bench -j 4 --out build/signoff/bench_barisal_lvd

# Release runs of release 1.3, in folders of their own
r13-release-engine:
	$(R13_MAKE) release-engine

r13-release-top:
	$(R13_MAKE) release-top

# The own checks of the copy's netlists, the engine's spares and the top's
# floorplan, spares and revision bits
r13-signoff-own:
	status=0; \
	$(R13_MAKE) -k own-checks own-checks-bad flat-timing-bad || status=1; \
	$(R13_MAKE) -k bist-gatesim bist-gatesim-bad || status=1; \
	$(MAKE) -k r13-check-floorplan r13-check-floorplan-bad || status=1; \
	exit $$status

R13_CHECK_TOP = CHECK_LEVEL=top CHECK_TOP_DEF=$(R13_BUILD)/barisal_lvd/final/barisal_lvd.def

r13-check-floorplan:
	@mkdir -p $(R13_BUILD)/checks
	CHECK_LEVEL=engine_spares CHECK_PLACED_DEF=$(R13_BUILD)/lvd_engine/final/lvd_engine.def \
	    CHECK_CHANGES=$(R12)/engine.changes openroad -exit scripts/check_floorplan.tcl \
	    | tee $(R13_BUILD)/checks/floorplan_engine.txt
	$(R13_CHECK_TOP) CHECK_REVISION="id=0x13 idcode=4" openroad -exit scripts/check_floorplan.tcl \
	    | tee $(R13_BUILD)/checks/floorplan_top.txt

# The release 1.2 version must fail on the release 1.3 layout
r13-check-floorplan-bad:
	@mkdir -p $(R13_BUILD)/checks/bad
	! $(R13_CHECK_TOP) CHECK_REVISION="id=0x12 idcode=3" openroad -exit scripts/check_floorplan.tcl \
	    > $(R13_BUILD)/checks/bad/version.txt 2>&1
	grep '^FAIL  revision_ties .* id 0x13, idcode 0x4' $(R13_BUILD)/checks/bad/version.txt

# Pictures of the top, drawn in the copy
r13-pictures:
	$(R13_MAKE) pictures-top
	@mkdir -p doc/images/release_1_3
	cp $(R13_DIR)/doc/images/barisal_lvd.png $(R13_DIR)/doc/images/barisal_lvd_floorplan.png doc/images/release_1_3/

# The copy draws its maps over its own copies of the release 1.1 maps, and
# those of release 1.3 are kept beside them.
r13-ir-maps:
	$(R13_MAKE) ir-maps
	@mkdir -p doc/images/release_1_3
	cp $(addprefix $(R13_DIR)/,$(IR_MAPS)) doc/images/release_1_3/

r13-handoff-bad:
	$(R13_MAKE) handoff-bad

.PHONY: r13-tree r13-engine release-1-3 r13-signoff-engine r13-signoff-top r13-bench-lvd_engine r13-bench-barisal_lvd \
        r13-release-engine r13-release-top r13-signoff-own r13-check-floorplan r13-check-floorplan-bad r13-pictures \
        r13-ir-maps r13-handoff-bad
