# ============================================================================
# tools.mk: recipes for gatesyn, laypnr, poppy and eqcheck
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# Kit cells and macros are declared by their models, which are not judged.
LINT_MODELS := $(CELL_MODELS) $(MACRO_MODELS)

# $(call lint,DESIGN,OUT)
define lint
	@mkdir -p $(dir $(2))
	$(GATESYN) lint --rules chip $(addprefix --ours ,$(LINT_MODELS)) \
	    --top $$($(PYTHON) scripts/design_query.py $(1) top) \
	    $$($(PYTHON) scripts/design_query.py $(1) files) > $(2).rules.log 2>&1
	$(POPPY) sim --lint-only --top $$($(PYTHON) scripts/design_query.py $(1) top) \
	    $(LINT_MODELS) $$($(PYTHON) scripts/design_query.py $(1) files) > $(2).sim.log 2>&1
	touch $(2).passed
endef

$(LINT_DIR)/lvd_engine.passed: $(STAMPS)/lint-engine.sha
	$(call lint,$(ENGINE_DESIGN),$(LINT_DIR)/lvd_engine)

$(LINT_DIR)/barisal_lvd.passed: $(STAMPS)/lint-top.sha
	$(call lint,$(TOP_DESIGN),$(LINT_DIR)/barisal_lvd)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Each run of the design description is simulated in four states from the
# project root, as sign-off runs it, with the first clock's period last.
# $(call simulate,DESIGN,OUT)
define simulate
	@rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/design_query.py $(1) files > $(2)/files.f
	printf '%s\n' $(MACRO_MODELS) >> $(2)/files.f
	$(PYTHON) scripts/design_query.py $(1) bench-files >> $(2)/files.f
	top=$$($(PYTHON) scripts/design_query.py $(1) bench-top); \
	period=$$($(PYTHON) scripts/design_query.py $(1) period); \
	failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
	    status=0; \
	    $(POPPY) sim -f $(2)/files.f --top $$top --seed 1 $$plusargs +period_ns=$$period \
	        > $(2)/$$name.log 2>&1 || status=$$?; \
	    tools/bench_verdict.sh $(2)/$$name.log $$status || failed=1; \
	done < <($(PYTHON) scripts/design_query.py $(1) plusargs); \
	test $$failed = 0
	touch $(2)/passed
endef

$(ENGINE_DIR)/sim/passed: $(STAMPS)/sim-engine.sha
	$(call simulate,$(ENGINE_DESIGN),$(ENGINE_DIR)/sim)

$(TOP_DIR)/sim/passed: $(STAMPS)/sim-top.sha
	$(call simulate,$(TOP_DESIGN),$(TOP_DIR)/sim)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,DESIGN,SDC,OUT,PARAMS,BLACKBOX,BLOCK_LIBS,LIKE)
define synthesize
	@rm -rf $(3) && mkdir -p $(3)
	$(PYTHON) scripts/design_query.py $(1) files > $(3)/files.f
	SYNTH_TOP=$$($(PYTHON) scripts/design_query.py $(1) top) \
	SYNTH_FILES=$(3)/files.f SYNTH_SDC=$(2) SYNTH_OUT=$(3) \
	SYNTH_PARAMS="$(4)" SYNTH_BLACKBOX="$(5)" SYNTH_BLOCK_LIBS="$(6)" SYNTH_LIKE="$(7)" SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(3)/synth.log 2>&1
	$(PYTHON) scripts/cell_mix.py $(3)/$$($(PYTHON) scripts/design_query.py $(1) top).v \
	    | tee $(3)/cell_mix.txt
endef

$(ENGINE_NETLIST): $(STAMPS)/synth-engine.sha
	$(call synthesize,$(ENGINE_DESIGN),$(ENGINE_FUNC_SDC),$(ENGINE_DIR)/synth,$(ENGINE_PARAMS),,,$(ENGINE_SYNTH_LIKE))

# The engine stays a box, timed by its own Liberty once the block has one
$(TOP_NETLIST): $(STAMPS)/synth-top.sha
	$(call synthesize,$(TOP_DESIGN),$(TOP_FUNC_SDC),$(TOP_DIR)/synth,,lvd_engine,$(ENGINE_LIBS),$(TOP_SYNTH_LIKE))

# LIST_ACS sizing probe, outside the stage flow
$(FLOW_DIR)/sizing/p%/lvd_engine.v: $(ENGINE_RTL) $(ENGINE_FUNC_SDC) tools/synth.tcl
	$(call synthesize,$(ENGINE_DESIGN),$(ENGINE_FUNC_SDC),$(FLOW_DIR)/sizing/p$*,LIST_ACS=$*,,)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stage scripts run from the project root and find their inputs in the
# environment.
ENGINE_LAYOUT_ENV := ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SDC=$(ENGINE_FUNC_SDC) ENGINE_OUT=$(ENGINE_DIR)

$(ENGINE_DIR)/outline.txt: $(STAMPS)/outline-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) $(LAYPNR) -exit flow/engine/outline.tcl > $(ENGINE_DIR)/logs/outline.log 2>&1

$(ENGINE_DIR)/2_floorplan.odb: $(STAMPS)/floorplan-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) $(LAYPNR) -exit flow/engine/floorplan.tcl > $(ENGINE_DIR)/logs/2_floorplan.log 2>&1

$(ENGINE_DIR)/3_place.def: $(STAMPS)/place-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) $(LAYPNR) -exit flow/engine/place.tcl > $(ENGINE_DIR)/logs/3_place.log 2>&1

$(ENGINE_DIR)/4_cts.odb: $(STAMPS)/cts-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) $(LAYPNR) -exit flow/engine/cts.tcl > $(ENGINE_DIR)/logs/4_cts.log 2>&1

$(ENGINE_DIR)/5_1_grt.odb: $(STAMPS)/grt-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) $(LAYPNR) -exit flow/engine/global_route.tcl > $(ENGINE_DIR)/logs/5_1_grt.log 2>&1

$(ENGINE_DIR)/5_2_route.odb: $(STAMPS)/route-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) $(LAYPNR) -exit flow/engine/detail_route.tcl > $(ENGINE_DIR)/logs/5_2_route.log 2>&1

# The final DEF is what the GDS, the views and sign-off read.
$(ENGINE_FINAL).def: $(STAMPS)/eco-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) $(LAYPNR) -exit flow/engine/eco.tcl > $(ENGINE_DIR)/logs/5_3_eco.log 2>&1

# Views are written one corner a session, from constraints without the
# driving cell, which write_timing_model would count into every arc. The
# constraints handed off are those of the final database.
ENGINE_VIEW_CORNERS := slow typical fast

$(ENGINE_VIEWS)/lvd_engine.lef: $(STAMPS)/views-engine.sha
	@rm -rf $(ENGINE_VIEWS) && mkdir -p $(ENGINE_VIEWS)/logs
	cp $(ENGINE_FINAL).sdc $(ENGINE_VIEWS)/lvd_engine.sdc
	grep -v '^set_driving_cell' $(ENGINE_FUNC_SDC) > $(ENGINE_VIEWS)/lvd_engine.views.sdc
	for corner in $(ENGINE_VIEW_CORNERS); do \
	    $(ENGINE_LAYOUT_ENV) ENGINE_VIEW_SDC=$(ENGINE_VIEWS)/lvd_engine.views.sdc ENGINE_CORNER=$$corner \
	        $(LAYPNR) -exit flow/engine/views.tcl > $(ENGINE_VIEWS)/logs/$$corner.log 2>&1; \
	done

$(ENGINE_DIR)/reports/3_place_summary.txt: $(STAMPS)/report-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) ENGINE_STAGE=3_place $(LAYPNR) -exit flow/engine/report.tcl \
	    > $(ENGINE_DIR)/logs/3_place_report.log 2>&1

$(ENGINE_DIR)/lvd_engine.lef: $(STAMPS)/abstract-engine.sha
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_LAYOUT_ENV) ENGINE_STAGE=3_place $(LAYPNR) -exit flow/engine/abstract.tcl \
	    > $(ENGINE_DIR)/logs/abstract.log 2>&1

# Every top stage reads the engine views copied into the top's own folder.
TOP_LAYOUT_ENV := TOP_NETLIST=$(TOP_NETLIST) TOP_OUT=$(TOP_DIR) TOP_SDC=$(TOP_FUNC_SDC) ENGINE_VIEWS=$(TOP_ENGINE)

# $(call top_stage,SCRIPT,LOG)
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_LAYOUT_ENV) $(LAYPNR) -exit flow/top/$(1).tcl > $(TOP_DIR)/logs/$(2).log 2>&1
endef

$(TOP_DIR)/2_floorplan.odb: $(STAMPS)/floorplan-top.sha
	$(call top_stage,floorplan,2_floorplan)

$(TOP_DIR)/2_grid.odb: $(STAMPS)/grid-top.sha
	$(call top_stage,pdn,2_grid)

$(TOP_DIR)/3_place.odb: $(STAMPS)/place-top.sha
	$(call top_stage,place,3_place)

$(TOP_DIR)/4_cts.odb: $(STAMPS)/cts-top.sha
	$(call top_stage,cts,4_cts)

$(TOP_DIR)/5_1_grt.odb: $(STAMPS)/grt-top.sha
	$(call top_stage,global_route,5_1_grt)

$(TOP_DIR)/5_2_route.odb: $(STAMPS)/route-top.sha
	$(call top_stage,detail_route,5_2_route)

$(TOP_FINAL).def: $(STAMPS)/finish-top.sha
	$(call top_stage,finish,5_3_finish)

# The placed engine is read again under --no-guess, which stops at an SDC
# name that matches nothing, and the run record then judges placement,
# supplies, clocks and unconstrained endpoints.
$(ENGINE_DIR)/checks/placed.passed: $(STAMPS)/check-placed-engine.sha
	@mkdir -p $(ENGINE_DIR)/checks
	$(ENGINE_LAYOUT_ENV) $(LAYPNR) --no-guess --run-record $(ENGINE_DIR)/checks/placed.json \
	    -exit tools/check_placed.tcl > $(ENGINE_DIR)/checks/placed.log 2>&1
	touch $@

# ----------------------------------------------------------------------------
# Metal-only change trial
# ----------------------------------------------------------------------------
# The stage reads a level's final database and writes below ECO_TRIAL_DIR
# alone.
# $(call metal_eco,LEVEL,START,ENV,CHANGES,OUT)
define metal_eco
	@test -f $(2) || { echo "metal_eco: no start database $(2)"; false; }
	@rm -rf $(5) && mkdir -p $(5)/logs
	$(3) METAL_ECO_START=$(2) METAL_ECO_CHANGES=$(4) METAL_ECO_OUT=$(5) METAL_ECO_THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/$(1)/metal_eco.tcl > $(5)/logs/metal_eco.log 2>&1 \
	    || { grep -A4 '^Error' $(5)/logs/metal_eco.log; false; }
	cat $(5)/reports/metal_eco.txt
endef

eco-trial-layout-engine:
	$(call metal_eco,engine,$(ENGINE_FINAL).odb,$(ENGINE_LAYOUT_ENV),$(ECO_TRIAL)/engine.changes,$(ECO_TRIAL_DIR)/lvd_engine)

eco-trial-layout-top:
	$(call metal_eco,top,$(TOP_FINAL).odb,$(TOP_LAYOUT_ENV),$(ECO_TRIAL)/top.changes,$(ECO_TRIAL_DIR)/barisal_lvd)

# A change that would move a cell, and one that leaves a spare's input
# open, must both be refused.
ECO_BAD_DIR := $(ECO_TRIAL_DIR)/bad

eco-trial-bad:
	@test -f $(ENGINE_FINAL).odb || { echo "metal_eco: no start database $(ENGINE_FINAL).odb"; false; }
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	printf 'rebuffer densest\nplace spare_acs_0_inv1_0 10 10\n' > $(ECO_BAD_DIR)/move.changes
	printf 'disconnect spare_acs_0_nand2_0/A\n' > $(ECO_BAD_DIR)/open.changes
	for change in move open; do \
	    ! $(ENGINE_LAYOUT_ENV) METAL_ECO_START=$(ENGINE_FINAL).odb METAL_ECO_CHANGES=$(ECO_BAD_DIR)/$$change.changes \
	        METAL_ECO_OUT=$(ECO_BAD_DIR)/$$change METAL_ECO_THREADS=$(THREADS) \
	        $(LAYPNR) -exit flow/engine/metal_eco.tcl > $(ECO_BAD_DIR)/$$change.log 2>&1 || exit 1; \
	done
	grep "'place' is no metal-only change" $(ECO_BAD_DIR)/move.log
	grep 'input spare_acs_0_nand2_0/A is open' $(ECO_BAD_DIR)/open.log
	test ! -e $(ECO_BAD_DIR)/move/lvd_engine.odb && test ! -e $(ECO_BAD_DIR)/open/lvd_engine.odb

.PHONY: eco-trial-layout-engine eco-trial-layout-top eco-trial-bad

# Release 1.2 of each level, from its release 1.1 database. The top reads
# the 1.2 engine views of the patched copy.
$(R12_BUILD)/lvd_engine/final/lvd_engine.def: $(STAMPS)/r12-engine.sha
	$(call metal_eco,engine,$(ENGINE_FINAL).odb,$(ENGINE_LAYOUT_ENV),$(R12)/engine.changes,$(@D))

$(R12_BUILD)/barisal_lvd/final/barisal_lvd.def: $(STAMPS)/r12-top.sha
	$(call metal_eco,top,$(TOP_FINAL).odb,$(TOP_LAYOUT_ENV) ENGINE_VIEWS=$(R12_BUILD)/barisal_lvd/engine,$(R12)/top.changes,$(@D))

r12-layout-engine: $(R12_BUILD)/lvd_engine/final/lvd_engine.def
r12-layout-top:    $(R12_BUILD)/barisal_lvd/final/barisal_lvd.def

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
$(ENGINE_DIR)/equivalence/passed: $(STAMPS)/equivalence-engine.sha
	tools/equivalence.sh $(ENGINE_DIR)/equivalence $(ENGINE_DESIGN) $(ENGINE_DIR)/3_place.v $(ENGINE_DIR)/synth/stages \
	    > $(ENGINE_DIR)/equivalence.log 2>&1
	touch $@
