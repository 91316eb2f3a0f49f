# ============================================================================
# own_checks.mk: X check, scan shift, SLVT and flat timing recipes
# ============================================================================

POPPY ?= poppy

CHECKS_DIR           := build/checks
CHECK_CELLS          := $(CHECKS_DIR)/cells
CHECK_ENGINE_NETLIST ?= $(ENGINE_DIR)/3_place.v
CHECK_TOP_NETLIST    ?= $(TOP_DIR)/3_place.v
ENGINE_SCAN_CHAINS   := 4
TOP_SCAN_CHAINS      := 35

# ----------------------------------------------------------------------------
# Common recipes
# ----------------------------------------------------------------------------
# A run passes only with exit code 0 and its own PASS line, so a bench that
# stops early or never reaches its verdict fails.
# $(call run_check,OUT,BENCH,CHECK,OPTIONS)
define run_check
	status=0; \
	$(POPPY) sim $(4) -f $(1)/files.f --top $(2) --seed 1 > $(1)/sim.log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^$(3): (PASS|FAIL)' $(1)/sim.log || echo "$(3): FAIL (no verdict, exit $$status)"); \
	echo "$$verdict" | tee $(1)/verdict.txt; \
	[[ $$status == 0 && $$verdict == "$(3): PASS"* ]]
	touch $(1)/passed
endef

# $(call expect_fail,CHECK,COMMAND,LOG)
define expect_fail
	if $(2) > $(3) 2>&1; then echo "$(1): a bad input passed, see $(3)"; false; fi
	grep -E '^$(1): FAIL' $(3)
endef

# Kit cell models in every threshold flavour
$(CHECK_CELLS)/ready: scripts/xcheck/cell_models.sh
	scripts/xcheck/cell_models.sh $(CHECK_CELLS)
	touch $@

# ----------------------------------------------------------------------------
# X check after reset
# ----------------------------------------------------------------------------
XCHECK_RTL_MODELS := $(MACRO_MODELS) $(CELL_MODELS)

$(CHECKS_DIR)/xcheck/lvd_engine_rtl/passed: $(ENGINE_RTL) $(XCHECK_RTL_MODELS) tests/own/xcheck_engine_tb.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $^ > $(@D)/files.f
	$(call run_check,$(@D),xcheck_engine_tb,xcheck,)

$(CHECKS_DIR)/xcheck/barisal_lvd_rtl/passed: $(TOP_RTL) $(XCHECK_RTL_MODELS) tests/own/xcheck_top_tb.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $^ > $(@D)/files.f
	$(call run_check,$(@D),xcheck_top_tb,xcheck,)

# Netlists run with the kit's cell models, untimed
$(CHECKS_DIR)/xcheck/lvd_engine_netlist/passed: $(CHECK_CELLS)/ready $(MACRO_MODELS) $(CHECK_ENGINE_NETLIST) \
                                                tests/own/xcheck_engine_tb.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(CHECK_CELLS)/*.v $(filter-out $<,$^) > $(@D)/files.f
	$(call run_check,$(@D),xcheck_engine_tb,xcheck,-nospecify)

$(CHECKS_DIR)/xcheck/barisal_lvd_netlist/passed: $(CHECK_CELLS)/ready $(MACRO_MODELS) $(CHECK_ENGINE_NETLIST) \
                                                 $(CHECK_TOP_NETLIST) tests/own/xcheck_top_tb.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(CHECK_CELLS)/*.v $(filter-out $<,$^) > $(@D)/files.f
	$(call run_check,$(@D),xcheck_top_tb,xcheck,-nospecify)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Only the scan clocks of the chains run, so a chain that strays into the
# tck domain loses its pattern.
# $(call scan_shift,OUT,TOP,CHAINS,NETLISTS,CLOCKS,TIES)
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/scan_shift/trace_chains.py $(4) --top $(2) --chains $(3) --out $(1) \
	    $(addprefix --clock ,$(5)) $(addprefix --tie ,$(6)) | tee $(1)/trace.log
	printf '%s\n' $(CHECK_CELLS)/*.v $(MACRO_MODELS) $(4) tests/own/scan_shift_check.sv \
	    $(1)/scan_shift_tb.sv > $(1)/files.f
	$(call run_check,$(1),scan_shift_tb,scan_shift,-nospecify)
endef

TOP_SCAN_CLOCKS   := core_clk pclk
TOP_SCAN_TIES     := rst_n=1 presetn=1 trst_n=1

SCAN_SHIFT_INPUTS := $(CHECK_CELLS)/ready $(MACRO_MODELS) scripts/scan_shift/trace_chains.py \
                     tests/own/scan_shift_check.sv

$(CHECKS_DIR)/scan_shift/lvd_engine/passed: $(SCAN_SHIFT_INPUTS) $(CHECK_ENGINE_NETLIST)
	$(call scan_shift,$(@D),lvd_engine,$(ENGINE_SCAN_CHAINS),$(CHECK_ENGINE_NETLIST),core_clk,rst_n=1)

$(CHECKS_DIR)/scan_shift/barisal_lvd/passed: $(SCAN_SHIFT_INPUTS) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call scan_shift,$(@D),barisal_lvd,$(TOP_SCAN_CHAINS),$(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST),$(TOP_SCAN_CLOCKS),$(TOP_SCAN_TIES))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# The top's figure counts its own cells, and again with every engine in it.
# $(call slvt_share,OUT,ENGINE,TOP)
define slvt_share
	@mkdir -p $(dir $(1))
	$(PYTHON) scripts/slvt_share.py $(2) $(3) --block lvd_engine=$(2) | tee $(1)
endef

$(CHECKS_DIR)/slvt_share/synth.txt: $(ENGINE_NETLIST) $(TOP_NETLIST) scripts/slvt_share.py scripts/cell_mix.py
	$(call slvt_share,$@,$(ENGINE_NETLIST),$(TOP_NETLIST))

$(CHECKS_DIR)/slvt_share/final.txt: $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) scripts/slvt_share.py scripts/cell_mix.py
	$(call slvt_share,$@,$(CHECK_ENGINE_NETLIST),$(CHECK_TOP_NETLIST))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both levels' final netlists and parasitics in one session for each mode and
# corner. Each session also measures the clock tree at both levels.
FLAT_DIR     := build/flat
FLAT_RUNS    := func/SS func/TT func/FF shift/SS shift/TT shift/FF
FLAT_SPEFS   := $(addprefix $(ENGINE_VIEWS)/lvd_engine_,slow.spef typical.spef fast.spef)
FLAT_INPUTS  := scripts/flat_timing.tcl flow/engine/settings.tcl $(TOP_SDCS) $(TOP_FINAL).v $(TOP_FINAL).spef \
                $(ENGINE_FINAL).v $(FLAT_SPEFS)

# $(call flat_timing,OUT,MODE,CORNER)
define flat_timing
	@rm -rf $(1) && mkdir -p $(1)
	status=0; \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FLAT_DIR) \
	    $(LAYPNR) -exit scripts/flat_timing.tcl > $(1)/run.log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^flat_timing: (PASS|FAIL)' $(1)/run.log || echo "flat_timing: FAIL $(2) $(3) (no verdict, exit $$status)"); \
	echo "$$verdict" | tee $(1)/verdict.txt; \
	[[ $$status == 0 && $$verdict == "flat_timing: PASS"* ]]
	touch $(1)/passed
endef

$(FLAT_DIR)/%/passed: $(FLAT_INPUTS)
	$(call flat_timing,$(@D),$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)))

$(FLAT_DIR)/summary.txt: $(addsuffix /passed,$(addprefix $(FLAT_DIR)/,$(FLAT_RUNS)))
	cat $(addsuffix /verdict.txt,$(addprefix $(FLAT_DIR)/,$(FLAT_RUNS))) > $@
	cat $(addsuffix /clock.txt,$(addprefix $(FLAT_DIR)/,$(filter func/%,$(FLAT_RUNS)))) > $(FLAT_DIR)/clock.txt

# A core_clk period of 950 ps must fail setup, and an engine SPEF without its
# first hundred nets must leave nets unannotated.
FLAT_BAD := $(FLAT_DIR)/bad

$(FLAT_BAD)/passed: $(FLAT_INPUTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	sed 's/-name core_clk -period 1111 /-name core_clk -period 950 /' $(TOP_FUNC_SDC) > $(@D)/short_period.sdc
	! cmp -s $(TOP_FUNC_SDC) $(@D)/short_period.sdc
	$(call expect_fail,flat_timing,env FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(@D) FLAT_SDC=$(@D)/short_period.sdc \
	    $(LAYPNR) -exit scripts/flat_timing.tcl,$(@D)/short_period.log)

	awk '/^\*D_NET /{count++; drop = count <= 100} !drop {print} /^\*END/{drop = 0}' \
	    $(ENGINE_VIEWS)/lvd_engine_slow.spef > $(@D)/lvd_engine_cut.spef
	$(call expect_fail,flat_timing,env FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(@D) FLAT_ENGINE_SPEF=$(@D)/lvd_engine_cut.spef \
	    $(LAYPNR) -exit scripts/flat_timing.tcl,$(@D)/cut_spef.log)
	touch $@

# Slack through the pins that release 1.2 changes, at SS for setup and FF
# for hold, for that release's record. Release 1.1's layouts give the slack
# before the change.
ECO_PINS := eco/release_1_2/pins.txt

$(FLAT_DIR)/pins/func/%/pins.txt: $(FLAT_INPUTS) $(ECO_PINS)
	@mkdir -p $(FLAT_DIR)/pins
	FLAT_MODE=func FLAT_CORNER=$* FLAT_OUT=$(FLAT_DIR)/pins FLAT_PINS=$(ECO_PINS) \
	    $(LAYPNR) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/pins/$*.log 2>&1 \
	    || { tail -3 $(FLAT_DIR)/pins/$*.log; false; }

eco-pins: $(FLAT_DIR)/pins/func/SS/pins.txt $(FLAT_DIR)/pins/func/FF/pins.txt
	paste $^ | awk 'NR == 1 {print "pattern", "pins", "setup_SS_ps", "hold_FF_ps"; next} \
	    !/^#/ {print $$1, $$2, $$3, $$8}' | column -t | tee $(FLAT_DIR)/pins/summary.txt

.PHONY: eco-pins

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on a copy that is known to be wrong: an engine
# control flop left without reset, a chain cut open, a chain whose flop never
# shifts, and a netlist in SLVT alone.
BAD_DIR := $(CHECKS_DIR)/bad

$(BAD_DIR)/passed: $(ENGINE_RTL) $(XCHECK_RTL_MODELS) tests/own/xcheck_engine_tb.sv $(SCAN_SHIFT_INPUTS) \
                   scripts/scan_shift/break_chain.py $(CHECK_ENGINE_NETLIST) scripts/slvt_share.py
	@rm -rf $(@D) && mkdir -p $(@D)/unreset $(@D)/open $(@D)/stuck
	sed '0,/bist_running <= 1.b0;/{//d}' rtl/engine/eng_ctrl.sv > $(@D)/unreset/eng_ctrl.sv
	! cmp -s rtl/engine/eng_ctrl.sv $(@D)/unreset/eng_ctrl.sv
	printf '%s\n' $(patsubst rtl/engine/eng_ctrl.sv,$(@D)/unreset/eng_ctrl.sv,$(ENGINE_RTL)) \
	    $(XCHECK_RTL_MODELS) tests/own/xcheck_engine_tb.sv > $(@D)/unreset/files.f
	$(call expect_fail,xcheck,$(POPPY) sim -f $(@D)/unreset/files.f --top xcheck_engine_tb --seed 1,$(@D)/unreset/sim.log)

	$(PYTHON) scripts/scan_shift/break_chain.py $(CHECK_ENGINE_NETLIST) $(@D)/open/lvd_engine.v --pin SI
	$(call expect_fail,scan_shift,$(PYTHON) scripts/scan_shift/trace_chains.py $(@D)/open/lvd_engine.v \
	    --top lvd_engine --chains $(ENGINE_SCAN_CHAINS) --out $(@D)/open,$(@D)/open/trace.log)

	$(PYTHON) scripts/scan_shift/break_chain.py $(CHECK_ENGINE_NETLIST) $(@D)/stuck/lvd_engine.v --pin SE
	$(PYTHON) scripts/scan_shift/trace_chains.py $(@D)/stuck/lvd_engine.v --top lvd_engine \
	    --chains $(ENGINE_SCAN_CHAINS) --out $(@D)/stuck --clock core_clk --tie rst_n=1 > $(@D)/stuck/trace.log
	printf '%s\n' $(CHECK_CELLS)/*.v $(MACRO_MODELS) $(@D)/stuck/lvd_engine.v tests/own/scan_shift_check.sv \
	    $(@D)/stuck/scan_shift_tb.sv > $(@D)/stuck/files.f
	$(call expect_fail,scan_shift,$(POPPY) sim -nospecify -f $(@D)/stuck/files.f --top scan_shift_tb --seed 1,$(@D)/stuck/sim.log)

	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_ENGINE_NETLIST) > $(@D)/lvd_engine_slvt.v
	$(call expect_fail,slvt_share,$(PYTHON) scripts/slvt_share.py $(@D)/lvd_engine_slvt.v,$(@D)/slvt_share.log)
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: xcheck xcheck-netlist scan-shift slvt-share-synth slvt-share flat-timing flat-timing-bad own-checks \
        own-checks-bad

xcheck:           $(CHECKS_DIR)/xcheck/lvd_engine_rtl/passed $(CHECKS_DIR)/xcheck/barisal_lvd_rtl/passed
xcheck-netlist:   $(CHECKS_DIR)/xcheck/lvd_engine_netlist/passed $(CHECKS_DIR)/xcheck/barisal_lvd_netlist/passed
scan-shift:       $(CHECKS_DIR)/scan_shift/lvd_engine/passed $(CHECKS_DIR)/scan_shift/barisal_lvd/passed
slvt-share-synth: $(CHECKS_DIR)/slvt_share/synth.txt
slvt-share:       $(CHECKS_DIR)/slvt_share/final.txt
flat-timing:      $(FLAT_DIR)/summary.txt
flat-timing-bad:  $(FLAT_BAD)/passed
own-checks:       xcheck xcheck-netlist scan-shift slvt-share flat-timing
own-checks-bad:   $(BAD_DIR)/passed
