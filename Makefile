# ============================================================================
# Makefile: barisal-lvd build from RTL to sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := all

PYTHON  ?= python3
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
TEST_CASES   := $(sort $(wildcard tests/cases/*))

ENGINE_FUNC_SDC := constraints/lvd_engine.func.sdc
TOP_FUNC_SDC    := constraints/barisal_lvd.func.sdc

ENGINE_DIR     := build/lvd_engine
ENGINE_NETLIST := $(ENGINE_DIR)/synth/lvd_engine.v
ENGINE_PLACED  := $(ENGINE_DIR)/3_place.def
ENGINE_LIBS    := $(wildcard $(ENGINE_DIR)/lvd_engine_slow.lib)
TOP_DIR        := build/barisal_lvd
TOP_NETLIST    := $(TOP_DIR)/synth/barisal_lvd.v
MODEL_DIR      := build/model
MODEL_BIN      := $(MODEL_DIR)/lvd_model
FLOW_DIR       := build/flow
LINT_DIR       := build/lint
STAMPS         := build/stamps

# LIST_ACS is left at the RTL's value in the flow
ENGINE_PARAMS :=

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs, or its settings, change.
INPUTS_lint-engine          := $(ENGINE_RTL) $(MACRO_MODELS) tb/models/icg_model.sv
INPUTS_lint-top             := $(TOP_RTL) $(MACRO_MODELS) tb/models/icg_model.sv
INPUTS_sim-engine           := tools/bench_verdict.sh $(ENGINE_DESIGN) $(ENGINE_RTL) $(MACRO_MODELS) $(call design_bench,$(ENGINE_DESIGN)) $(TEST_CASES)
INPUTS_sim-top              := tools/bench_verdict.sh $(TOP_DESIGN) $(TOP_RTL) $(MACRO_MODELS) $(call design_bench,$(TOP_DESIGN)) $(TEST_CASES)
INPUTS_synth-engine         := $(ENGINE_DESIGN) $(ENGINE_RTL) $(ENGINE_FUNC_SDC) tools/synth.tcl
SETTINGS_synth-engine       := $(ENGINE_PARAMS)
INPUTS_synth-top            := $(TOP_DESIGN) $(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(ENGINE_LIBS)
ENGINE_COMMON_SCRIPTS       := $(addprefix flow/engine/,settings.tcl read_design.tcl)
INPUTS_outline-engine       := $(ENGINE_NETLIST) $(ENGINE_COMMON_SCRIPTS) flow/engine/outline.tcl
INPUTS_floorplan-engine     := $(ENGINE_NETLIST) $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) \
                               $(addprefix flow/engine/,floorplan.tcl scan_swap.tcl macros.tcl pdn.tcl pins.tcl)
INPUTS_place-engine         := $(ENGINE_DIR)/2_floorplan.odb $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) \
                               $(addprefix flow/engine/,place.tcl scan_stitch.tcl scan_enable_tree.tcl)
INPUTS_report-engine        := $(ENGINE_PLACED) $(ENGINE_FUNC_SDC) $(ENGINE_COMMON_SCRIPTS) flow/engine/report.tcl
INPUTS_abstract-engine      := $(ENGINE_PLACED) $(ENGINE_COMMON_SCRIPTS) flow/engine/abstract.tcl
INPUTS_floorplan-top        := $(TOP_NETLIST) $(TOP_FUNC_SDC) $(ENGINE_DIR)/lvd_engine.lef \
                               $(wildcard flow/top/*.tcl)
INPUTS_check-placed-engine  := $(ENGINE_DIR)/3_place.odb $(ENGINE_FUNC_SDC) tools/check_placed.tcl
INPUTS_eqcheck-engine       := $(ENGINE_DIR)/3_place.v $(ENGINE_NETLIST) $(ENGINE_RTL) tools/eqcheck.sh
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
$(STAMPS)/report-engine.sha:       $(ENGINE_PLACED)
$(STAMPS)/abstract-engine.sha:     $(ENGINE_PLACED)
$(STAMPS)/place-engine.sha:        $(ENGINE_DIR)/2_floorplan.odb
$(STAMPS)/floorplan-top.sha:       $(TOP_NETLIST) $(ENGINE_DIR)/lvd_engine.lef
$(STAMPS)/check-placed-engine.sha: $(ENGINE_PLACED)
$(STAMPS)/eqcheck-engine.sha:      $(ENGINE_PLACED) $(ENGINE_NETLIST)
$(STAMPS)/early-engine.sha:        $(ENGINE_PLACED)
$(STAMPS)/early-top.sha:           $(TOP_NETLIST)
$(STAMPS)/cases-check.sha:         $(MODEL_BIN)

include tools/tools.mk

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

PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_HEATMAP="$(3)" \
          openroad -gui -exit flow/engine/picture.tcl > $(basename $(2)).log 2>&1

pictures-engine: $(ENGINE_PLACED)
	@mkdir -p doc/images $(ENGINE_DIR)/reports
	$(call PICTURE,$(ENGINE_PLACED),doc/images/lvd_engine_placed.png,)
	$(call PICTURE,$(ENGINE_PLACED),$(ENGINE_DIR)/reports/density.png,Placement Density)
	$(call PICTURE,$(ENGINE_PLACED),$(ENGINE_DIR)/reports/congestion.png,Estimated Congestion (RUDY))

pictures-top: $(TOP_DIR)/2_floorplan.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(TOP_LAYOUT_ENV) PICTURE_FILE=doc/images/barisal_lvd_floorplan.png \
	    openroad -gui -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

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
.PHONY: all model cases-check lint sim-engine sim-top synth-engine synth-top outline-engine \
        floorplan-engine place-engine report-engine abstract-engine check-placed-engine \
        floorplan-top check-floorplan pictures-engine pictures-top eqcheck-engine early sizing ci signoff signoff-engine \
        signoff-top clean FORCE

TOP_READY := $(wildcard rtl/top/barisal_lvd.sv)
TOP_BENCH := $(wildcard tb/barisal_lvd_tb.sv)

all: model cases-check lint sim-engine $(if $(TOP_BENCH),sim-top) synth-engine \
     $(if $(TOP_READY),synth-top) outline-engine floorplan-engine place-engine report-engine \
     check-placed-engine check-floorplan eqcheck-engine early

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
report-engine:       $(ENGINE_DIR)/reports/3_place_summary.txt
abstract-engine:     $(ENGINE_DIR)/lvd_engine.lef
floorplan-top:       $(TOP_DIR)/2_floorplan.odb
check-placed-engine: $(ENGINE_DIR)/checks/placed.passed
eqcheck-engine:      $(ENGINE_DIR)/eqcheck/passed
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
# The engine is signed off whole before the top, which reads its views.
signoff: signoff-engine signoff-top

signoff-engine: $(ENGINE_NETLIST)
	signoff run signoff/lvd_engine.toml

signoff-top: signoff-engine $(TOP_NETLIST)
	signoff run signoff/barisal_lvd.toml

FORCE:

clean:
	rm -rf $(ENGINE_DIR) $(TOP_DIR) $(LINT_DIR) $(FLOW_DIR) $(STAMPS)
