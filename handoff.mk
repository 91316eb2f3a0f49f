# ============================================================================
# handoff.mk: hand-off views, manifest and reading checks
# ============================================================================

HANDOFF_DIR   := build/handoff
HANDOFF_READS := $(HANDOFF_DIR)/reads
HANDOFF_LOGS  := $(HANDOFF_DIR)/logs
SRAM_MASTERS  := fakeram7_256x32|fakeram_256x128|fakeregfile_32x46
VIEW_CORNERS  := slow typical fast
IR_LEVELS     := lvd_engine barisal_lvd
IR_NETS       := VDD VSS

ENGINE_HANDOFF := lvd_engine.gds lvd_engine.lef lvd_engine.v lvd_engine.func.sdc lvd_engine.shift.sdc \
                  $(foreach corner,$(VIEW_CORNERS),lvd_engine_$(corner).lib lvd_engine_$(corner).spef)
TOP_HANDOFF    := barisal_lvd.gds barisal_lvd.v barisal_lvd.spef barisal_lvd.func.sdc barisal_lvd.shift.sdc
IR_HANDOFF     := $(foreach level,$(IR_LEVELS),$(foreach net,$(IR_NETS),ir_$(level)_$(net).png))
HANDOFF_VIEWS  := $(addprefix lvd_engine/,$(ENGINE_HANDOFF)) $(addprefix barisal_lvd/,$(TOP_HANDOFF)) \
                  $(addprefix ir/,$(IR_HANDOFF))

HANDOFF_SCRIPTS := $(wildcard scripts/handoff/*.py) scripts/ir_map.py
HANDOFF_SOURCES := $(ENGINE_FINAL).gds $(ENGINE_FINAL).sdc $(ENGINE_VIEWS)/lvd_engine.lef $(TOP_ENGINE)/lvd_engine.lef \
                   $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).spef $(TOP_FINAL).sdc \
                   $(SIGNOFF_OUT)/lvd_engine/report.json $(SIGNOFF_OUT)/barisal_lvd/report.json

# Views written together with the stage outputs named on the right
$(ENGINE_FINAL).sdc: $(ENGINE_FINAL).def
$(TOP_FINAL).spef $(TOP_FINAL).sdc: $(TOP_FINAL).def

# A whole sign-off run is started only where its report is missing. The
# top's run ends OPEN on its mutant score and still leaves its IR results,
# so a report that exists is taken. ir_sheet.py refuses a report whose run
# read another GDS.
$(SIGNOFF_OUT)/lvd_engine/report.json:
	$(MAKE) $(COPY_KEEP) signoff-engine || test -f $@

$(SIGNOFF_OUT)/barisal_lvd/report.json:
	$(MAKE) $(COPY_KEEP) signoff-top || test -f $@

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The engine's abstract is the top's copy, with its obstructions held to the
# outline, which the top was placed and routed against. Every read runs, and
# the manifest records the failures before the target fails.
MODE_SDC = openroad -python -exit scripts/handoff/mode_sdc.py

# The hand-off is release 1.3's, made in its copy. handoff-views makes that
# of the layouts in the folder where it runs, release 1.1's here.
ifeq ($(R12_COPY)$(R13_COPY),)
handoff:
	$(R13_MAKE) handoff-views
	rm -rf $(HANDOFF_DIR) && cp -a $(R13_BUILD)/handoff $(HANDOFF_DIR)
else
handoff: handoff-views
endif

handoff-views: $(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/lvd_engine $(HANDOFF_DIR)/barisal_lvd $(HANDOFF_DIR)/ir \
	    $(HANDOFF_READS) $(HANDOFF_LOGS)

	cp $(ENGINE_FINAL).gds $(TOP_ENGINE)/lvd_engine.lef $(ENGINE_VIEWS)/lvd_engine.v \
	    $(addprefix $(ENGINE_VIEWS)/lvd_engine_,$(addsuffix .lib,$(VIEW_CORNERS)) $(addsuffix .spef,$(VIEW_CORNERS))) \
	    $(HANDOFF_DIR)/lvd_engine/
	cp $(ENGINE_FINAL).sdc $(HANDOFF_DIR)/lvd_engine/lvd_engine.func.sdc
	cp $(addprefix $(TOP_FINAL),.gds .v .spef) $(HANDOFF_DIR)/barisal_lvd/
	cp $(TOP_FINAL).sdc $(HANDOFF_DIR)/barisal_lvd/barisal_lvd.func.sdc

# Shift mode
	$(MODE_SDC) --def $(ENGINE_FINAL).def --spef $(ENGINE_VIEWS)/lvd_engine_slow.spef \
	    --sdc constraints/lvd_engine.shift.sdc $(HANDOFF_DIR)/lvd_engine/lvd_engine.shift.sdc \
	    > $(HANDOFF_LOGS)/lvd_engine.shift.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/lvd_engine.shift.log; false; }
	$(MODE_SDC) --def $(TOP_FINAL).def --spef $(TOP_FINAL).spef --sdc constraints/barisal_lvd.shift.sdc \
	    --block-lef $(TOP_ENGINE)/lvd_engine.lef --block-liberty $(TOP_ENGINE)/lvd_engine_slow.lib \
	    $(HANDOFF_DIR)/barisal_lvd/barisal_lvd.shift.sdc \
	    > $(HANDOFF_LOGS)/barisal_lvd.shift.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/barisal_lvd.shift.log; false; }
	grep -h '^mode_sdc:' $(HANDOFF_LOGS)/*.shift.log

# IR maps, reads and manifest
	status=0; \
	for net in $(IR_NETS); do \
	    nominal=$$([[ $$net == VDD ]] && echo $(IR_SUPPLY_V) || echo 0); \
	    $(PYTHON_EXE) scripts/handoff/ir_sheet.py $(SIGNOFF_OUT)/lvd_engine signoff/lvd_engine.limits.toml \
	        $(HANDOFF_DIR)/ir/ir_lvd_engine_$$net.png --layout $(ENGINE_FINAL).gds \
	        --macro-power signoff/lvd_engine.limits.toml --design lvd_engine --net $$net \
	        --nominal $$nominal --vdd $(IR_SUPPLY_V) | tee -a $(HANDOFF_READS)/ir.txt || status=1; \
	    $(PYTHON_EXE) scripts/handoff/ir_sheet.py $(SIGNOFF_OUT)/barisal_lvd signoff/barisal_lvd.limits.toml \
	        $(HANDOFF_DIR)/ir/ir_barisal_lvd_$$net.png --layout $(TOP_FINAL).gds \
	        --macro-power signoff/barisal_lvd.toml --design barisal_lvd --net $$net \
	        --nominal $$nominal --vdd $(IR_SUPPLY_V) | tee -a $(HANDOFF_READS)/ir.txt || status=1; \
	done; \
	$(PYTHON_EXE) scripts/handoff/read_abstract.py $(HANDOFF_DIR)/lvd_engine/lvd_engine.lef \
	    $(HANDOFF_DIR)/lvd_engine/lvd_engine.gds --cell lvd_engine --pin-edge south \
	    --obstructed M1 M2 M3 M4 M5 --power-layer M6 --report $(HANDOFF_READS)/lef_gds.txt || status=1; \
	$(PYTHON) scripts/handoff/read_timing_model.py $(HANDOFF_DIR)/lvd_engine/lvd_engine.v \
	    $(addprefix $(HANDOFF_DIR)/lvd_engine/lvd_engine_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	    --cell lvd_engine --clock core_clk --case-sdc $(HANDOFF_DIR)/lvd_engine/lvd_engine.func.sdc --slowest-first \
	    --report $(HANDOFF_READS)/liberty.txt || status=1; \
	$(PYTHON_EXE) scripts/handoff/read_merged_gds.py $(HANDOFF_DIR)/barisal_lvd/barisal_lvd.gds --top barisal_lvd \
	    --block-gds $(HANDOFF_DIR)/lvd_engine/lvd_engine.gds --block lvd_engine --count 8 \
	    --black-box '$(SRAM_MASTERS)' --black-box-count 96 --report $(HANDOFF_READS)/merged_gds.txt || status=1; \
	$(PYTHON) scripts/handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_VIEWS) --ignore logs \
	    --reads $(addprefix $(HANDOFF_READS)/,ir.txt lef_gds.txt liberty.txt merged_gds.txt) \
	    --output $(HANDOFF_DIR)/manifest.txt || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each reading script must fail on a copy known to be wrong: an abstract
# without the pin bist_abort, one with that pin moved to the north edge, a
# slow Liberty without the pin ld_data[5], a fast Liberty that carries the
# slow corner's delays, as a view written with several corners loaded
# would, a top GDS with one kit cell
# emptied, an IR map asked of a run on another layout, and a manifest with a
# view missing.
HANDOFF_BAD := build/handoff_bad

# $(call handoff_expect_fail,CHECK,COMMAND,LOG)
define handoff_expect_fail
	if $(2) > $(3) 2>&1; then echo "$(1): a bad input passed, see $(3)"; false; fi
	grep -E '^$(1): FAIL' $(3)
endef

READ_ABSTRACT := $(PYTHON_EXE) scripts/handoff/read_abstract.py --cell lvd_engine --pin-edge south \
                 --obstructed M1 M2 M3 M4 M5 --power-layer M6

$(HANDOFF_BAD)/passed: $(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS)
	@rm -rf $(@D) && mkdir -p $(@D)/manifest
	awk '/^  PIN bist_abort$$/{skip = 1} !skip {print} /^  END bist_abort$$/{skip = 0}' \
	    $(TOP_ENGINE)/lvd_engine.lef > $(@D)/missing_pin.lef
	! cmp -s $(TOP_ENGINE)/lvd_engine.lef $(@D)/missing_pin.lef
	$(call handoff_expect_fail,lef_gds,$(READ_ABSTRACT) $(@D)/missing_pin.lef $(ENGINE_FINAL).gds,$(@D)/missing_pin.log)

	awk '/^  PIN bist_abort$$/{pin = 1} pin && /^ *RECT / {$$0 = "        RECT  38.256 131.676 38.28 131.76 ;"} \
	    {print} /^  END bist_abort$$/{pin = 0}' $(TOP_ENGINE)/lvd_engine.lef > $(@D)/moved_pin.lef
	! cmp -s $(TOP_ENGINE)/lvd_engine.lef $(@D)/moved_pin.lef
	$(call handoff_expect_fail,lef_gds,$(READ_ABSTRACT) $(@D)/moved_pin.lef $(ENGINE_FINAL).gds,$(@D)/moved_pin.log)

	awk '/pin\("ld_data\[5\]"\)/{skip = 1; depth = 0} \
	    skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0 && /\}/) skip = 0; next} {print}' \
	    $(ENGINE_VIEWS)/lvd_engine_slow.lib > $(@D)/missing_pin.lib
	! cmp -s $(ENGINE_VIEWS)/lvd_engine_slow.lib $(@D)/missing_pin.lib
	$(call handoff_expect_fail,liberty,$(PYTHON) scripts/handoff/read_timing_model.py $(ENGINE_VIEWS)/lvd_engine.v \
	    $(@D)/missing_pin.lib --cell lvd_engine --clock core_clk --case-sdc $(ENGINE_FINAL).sdc,$(@D)/missing_pin_lib.log)

	cp $(ENGINE_VIEWS)/lvd_engine_slow.lib $(@D)/slow_as_fast.lib
	$(call handoff_expect_fail,liberty,$(PYTHON) scripts/handoff/read_timing_model.py $(ENGINE_VIEWS)/lvd_engine.v \
	    $(addprefix $(ENGINE_VIEWS)/lvd_engine_,slow.lib typical.lib) $(@D)/slow_as_fast.lib --cell lvd_engine \
	    --clock core_clk --case-sdc $(ENGINE_FINAL).sdc --slowest-first,$(@D)/slow_as_fast.log)

	$(PYTHON_EXE) scripts/handoff/empty_cell.py $(TOP_FINAL).gds $(@D)/empty_cell.gds AND2x2_ASAP7_75t_R
	$(call handoff_expect_fail,merged_gds,$(PYTHON_EXE) scripts/handoff/read_merged_gds.py $(@D)/empty_cell.gds \
	    --top barisal_lvd --block-gds $(ENGINE_FINAL).gds --block lvd_engine --count 8 \
	    --black-box '$(SRAM_MASTERS)' --black-box-count 96,$(@D)/empty_cell.log)

	$(call handoff_expect_fail,ir_sheet,$(PYTHON_EXE) scripts/handoff/ir_sheet.py $(SIGNOFF_OUT)/lvd_engine \
	    signoff/lvd_engine.limits.toml $(@D)/ir.png --layout $(TOP_FINAL).gds --design lvd_engine --net VDD \
	    --nominal $(IR_SUPPLY_V) --vdd $(IR_SUPPLY_V),$(@D)/ir_sheet.log)

	cp $(TOP_FINAL).sdc $(@D)/manifest/barisal_lvd.func.sdc
	$(call handoff_expect_fail,manifest,$(PYTHON) scripts/handoff/manifest.py $(@D)/manifest \
	    barisal_lvd.func.sdc barisal_lvd.shift.sdc --output $(@D)/manifest/manifest.txt,$(@D)/manifest.log)
	touch $@

.PHONY: handoff handoff-views handoff-bad
handoff-bad: $(HANDOFF_BAD)/passed
