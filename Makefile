# ----------------------------------------------------------------------------
# Makefile   Build targets of the gummite_dde block
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

TOP          := gummite_dde
PARAMETERS   ?= RANGE_VERTICES=8
PYTHON       ?= python3

include tools/tools.mk
include flow/kit.mk

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------

# design.json lists the sources once it exists; until then every file in rtl/
ifneq ($(wildcard design.json),)
RTL_FILES    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
endif

BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
FLOW_DIR     := $(BUILD)/flow
NETLIST      := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the command and the sums of a step's inputs. It is rewritten
# only when that text changes, so a fresh checkout over an old build/ keeps
# every step whose inputs are the same, whatever the file dates say.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(NETLIST)

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk

$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH) $(PARAMETERS) $(DONT_USE))

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(SYNTH_REF) -o $(SYNTH_DIR)/reference.v --findings $(SYNTH_DIR)/reference.findings $(RTL_FILES) \
	  2>&1 | tee $(SYNTH_DIR)/reference.log
	$(SYNTH_REF_SCAN) -o $(SYNTH_DIR)/reference_scan.v $(RTL_FILES) 2>&1 | tee -a $(SYNTH_DIR)/reference.log
	$(PYTHON) flow/size_outline.py --netlist $(NETLIST) --report | tee $(SYNTH_DIR)/cells.rpt

# ----------------------------------------------------------------------------
# Outline and pin order
# ----------------------------------------------------------------------------

# Both files are committed: the outline is fixed at RTL freeze, and this
# target is run by hand to size it again from a new netlist.
.PHONY: outline
outline: $(NETLIST)
	$(PYTHON) flow/size_outline.py --netlist $(NETLIST) --write flow/outline.tcl
	$(PYTHON) flow/pin_order.py

# ----------------------------------------------------------------------------
# Layout through detailed placement
# ----------------------------------------------------------------------------

FLOW_COMMON  := flow/load.tcl flow/timing_setup.tcl flow/settings.tcl flow/outline.tcl \
                flow/kit.mk tools/tools.mk $(FUNC_SDC)
PNR_ENV      := TOP=$(TOP) FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

# layout_stage NAME SCRIPT INPUT_DATABASE EXTRA_INPUTS
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(3) $(4) FORCE
	$$(call stamp,flow/$(2).tcl $(3) $(4) $(FLOW_COMMON),$$(PNR))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@mkdir -p $(FLOW_DIR)
	$(PNR_ENV) STAGE_INPUT=$(3) STAGE_OUTPUT=$(FLOW_DIR)/$(1) /usr/bin/time -f '$(1) %e s %M kB' -o $(FLOW_DIR)/$(1).time \
	  $$(PNR) $$(PNR_LOG) $(FLOW_DIR)/$(1).log flow/$(2).tcl > /dev/null
	@cat $(FLOW_DIR)/$(1).time
	@if grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_DIR)/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; rm -f $$@; exit 1; fi
endef

$(eval $(call layout_stage,2_floorplan,floorplan,,$(NETLIST) flow/pin_order.txt))
$(eval $(call layout_stage,3_power,power,$(FLOW_DIR)/2_floorplan.odb,))
$(eval $(call layout_stage,4_scan,scan_swap,$(FLOW_DIR)/3_power.odb,))
$(eval $(call layout_stage,5_global,global_place,$(FLOW_DIR)/4_scan.odb,))
$(eval $(call layout_stage,6_stitch,scan_stitch,$(FLOW_DIR)/5_global.odb,))
$(eval $(call layout_stage,7_place,detail_place,$(FLOW_DIR)/6_stitch.odb,))
$(eval $(call layout_stage,8_cts,clock_tree,$(FLOW_DIR)/7_place.odb,flow/reports.tcl))

$(FLOW_DIR)/picture.stamp: $(FLOW_DIR)/7_place.odb FORCE
	$(call stamp,flow/picture.tcl $(FLOW_DIR)/7_place.def,$(VIEWER))

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/picture.stamp
	$(PNR_ENV) $(VIEWER) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

.PHONY: floorplan power scan global stitch place picture cts
floorplan: $(FLOW_DIR)/2_floorplan.odb
power:     $(FLOW_DIR)/3_power.odb
scan:      $(FLOW_DIR)/4_scan.odb
global:    $(FLOW_DIR)/5_global.odb
stitch:    $(FLOW_DIR)/6_stitch.odb
place:     $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/placed.png check_floorplan
picture:   $(FLOW_DIR)/placed.png
cts:       $(FLOW_DIR)/8_cts.odb

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --outline flow/outline.tcl \
                   --pins flow/pin_order.txt

.PHONY: check_floorplan test_check_floorplan
check_floorplan: $(FLOW_DIR)/7_place.odb
	$(CHECK_FLOORPLAN) --start $(FLOW_DIR)/4_scan.def --placed $(FLOW_DIR)/7_place.def

# The case holds a placed DEF with deliberate faults, so the check must fail.
test_check_floorplan:
	@mkdir -p $(FLOW_DIR)
	@if $(CHECK_FLOORPLAN) --start tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def \
	    > $(FLOW_DIR)/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; cat $(FLOW_DIR)/bad_floorplan.log; exit 1; \
	else grep FAIL $(FLOW_DIR)/bad_floorplan.log; echo "check_floorplan rejected the bad floorplan, as expected"; fi

# ----------------------------------------------------------------------------
# Integration targets (RTL, bench, sign-off)
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF        := signoff run $(SIGNOFF_CONFIG)
PLACED         := $(FLOW_DIR)/7_place

# Reference model and its cases
.PHONY: cases check_model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# The model's self-checks must pass, and each must fail on its wrong input.
check_model:
	$(PYTHON) model/check_model.py
	@mkdir -p $(BUILD)
	@if $(PYTHON) model/check_model.py --wrong > $(BUILD)/check_model_wrong.log 2>&1; then \
	  echo "check_model passed its wrong inputs"; cat $(BUILD)/check_model_wrong.log; exit 1; \
	else echo "check_model rejected every wrong input, as expected"; fi

# Layout netlist and its proof against the RTL
$(PLACED).v: $(PLACED).odb flow/write_netlist.tcl
	$(PNR_ENV) STAGE_INPUT=$(PLACED).odb STAGE_OUTPUT=$(PLACED) NETLIST_OUTPUT=$@ \
	  $(PNR) $(PNR_LOG) $(PLACED)_netlist.log flow/write_netlist.tcl > /dev/null

.PHONY: equiv
equiv: $(PLACED).v
	$(EQUIV_PLACED) --dir $(BUILD)/equiv/7_place --netlist $(PLACED).v

# Sign-off command runs, each in a folder of its own
.PHONY: bench mutants early signoff
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_mutants -j 8

early: $(PLACED).odb
	$(SIGNOFF) --early $(PLACED).def --out $(BUILD)/signoff_early

signoff:
	$(SIGNOFF) -j 8

# Continuous integration: function, the flow through placement, its proof,
# the early constraint check and the floorplan targets.
.PHONY: ci
ci: check_model mutants place equiv early test_check_floorplan

