# ============================================================================
# gatesim.mk: memory BIST on the final netlists
# ============================================================================

GATESIM_DIR    := build/gatesim
GATESIM_FAULTS := fakeram7_256x32_bridge fakeregfile_32x46_couple fakeram_256x128_couple
GATESIM_INPUTS := $(CHECK_CELLS)/ready $(MACRO_MODELS) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) \
                  tb/barisal_lvd_tb.sv tests/cases/top_random.hex

# ----------------------------------------------------------------------------
# Common recipe
# ----------------------------------------------------------------------------
# Both levels' final netlists run untimed with the kit's cell models and the
# macro models. A run passes only with exit code 0 and the bench's own PASS
# line, and its wall time is kept beside its log.
# $(call gatesim_run,OUT,PLUSARGS)
define gatesim_run
	@rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(CHECK_CELLS)/*.v $(MACRO_MODELS) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) \
	    tb/barisal_lvd_tb.sv > $(1)/files.f
	status=0; start=$$(date +%s); \
	$(POPPY) sim -nospecify --threads 1 -f $(1)/files.f --top barisal_lvd_tb --seed 1 $(2) > $(1)/sim.log 2>&1 \
	    || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -x -E 'BENCH (PASS|FAIL)' $(1)/sim.log || echo "BENCH FAIL (no verdict, exit $$status)"); \
	echo "$(notdir $(1)): $$verdict, exit $$status, $$seconds s: $(2)" | tee $(1)/verdict.txt; \
	[[ $$status == 0 && $$verdict == "BENCH PASS" ]]
	touch $(1)/passed
endef

# ----------------------------------------------------------------------------
# Clean run and planted faults
# ----------------------------------------------------------------------------
$(GATESIM_DIR)/clean/passed: $(GATESIM_INPUTS)
	$(call gatesim_run,$(@D),+test=bist +seed=1)

$(GATESIM_DIR)/%/passed: $(GATESIM_INPUTS)
	$(call gatesim_run,$(@D),+test=bist_faults +seed=1 +fault_$*)

$(GATESIM_DIR)/summary.txt: $(GATESIM_DIR)/clean/passed $(addsuffix /passed,$(addprefix $(GATESIM_DIR)/,$(GATESIM_FAULTS)))
	cat $(patsubst %/passed,%/verdict.txt,$^) > $@

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The clean run must fail once a macro fault is planted, on the flags that
# the TAP reads back. The bench ends a failed run with $finish and exit code
# 0, so only its own lines are judged here.
$(GATESIM_DIR)/bad/passed: $(GATESIM_INPUTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(CHECK_CELLS)/*.v $(MACRO_MODELS) $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST) \
	    tb/barisal_lvd_tb.sv > $(@D)/files.f
	$(POPPY) sim -nospecify --threads 1 -f $(@D)/files.f --top barisal_lvd_tb --seed 1 \
	    +test=bist +seed=1 +fault_fakeregfile_32x46_couple > $(@D)/sim.log 2>&1 || true
	if grep -x 'BENCH PASS' $(@D)/sim.log; then \
	    echo "bist-gatesim: a planted fault passed the clean run, see $(@D)/sim.log"; false; fi
	grep -x 'BENCH FAIL' $(@D)/sim.log
	grep -m1 'ERROR BIST fail flags' $(@D)/sim.log
	touch $@

.PHONY: bist-gatesim bist-gatesim-bad
bist-gatesim:     $(GATESIM_DIR)/summary.txt
bist-gatesim-bad: $(GATESIM_DIR)/bad/passed
