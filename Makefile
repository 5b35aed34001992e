# ----------------------------------------------------------------------------
# Makefile   Build targets of the gummite_dde block
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

TOP          := gummite_dde
space        := $(subst ,, )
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
# Layout
# ----------------------------------------------------------------------------
# Each stage reads the previous stage's database and writes its own, with a
# DEF, a log, a time record and reports, in build/flow.
#
#   floorplan   2_floorplan   outline, macros, keep-outs, pins, taps
#   power       3_power       supply mesh and bump feed points
#   scan        4_scan        scan flop swap
#   global      5_global      timing-driven global placement
#   stitch      6_stitch      scan chains stitched by placement
#   place       7_place       repair and legal placement, placed.png
#   cts         8_cts         scan enable tree, clock tree, memory clocks,
#                             setup and hold repair at both corners
#   groute      9_groute      global route, antenna check, repair on routes
#   route       10_route      detailed route, fill, extraction
#   hold_repair 11_hold_repair  hold repair at the fast corner alone on the
#                             extracted wiring, changed nets routed again;
#                             final.odb, final.def, final.v and final.spef
#   gds         final.gds     final DEF streamed with the cell layouts
#   layout      everything through final.gds, and routed.png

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
$(eval $(call layout_stage,9_groute,global_route,$(FLOW_DIR)/8_cts.odb,flow/reports.tcl))
$(eval $(call layout_stage,10_route,detail_route,$(FLOW_DIR)/9_groute.odb,flow/reports.tcl $(FLOW_DIR)/9_groute.ok))
$(eval $(call layout_stage,11_hold_repair,hold_repair,$(FLOW_DIR)/10_route.odb,flow/reports.tcl))

# Detailed routing starts only from a global route without overflow, whose
# setup slack at the slow corner is within ROUTE_SETUP_FLOOR_PS.
ROUTE_SETUP_FLOOR_PS ?= -20

$(FLOW_DIR)/9_groute.ok: $(FLOW_DIR)/9_groute.odb
	@overflow=$$(grep -E '^Total +[0-9]+ +[0-9]+ ' $(FLOW_DIR)/9_groute.log | tail -1 | awk '{print $$NF}'); \
	slack=$$(awk '$$1 == "slow" {print $$2}' $(FLOW_DIR)/reports/9_groute_timing.rpt); \
	echo "9_groute: overflow $$overflow, slow setup WNS $$slack ps"; \
	if [ "$$overflow" != 0 ]; then echo "9_groute: the global route overflows"; exit 1; fi; \
	if awk -v s="$$slack" -v f=$(ROUTE_SETUP_FLOOR_PS) 'BEGIN {exit !(s < f)}'; then \
	  echo "9_groute: setup is too far from met to route"; exit 1; fi
	@echo "global route accepted" > $@

# Final views of the last routed stage
FINAL_STAGE  := 11_hold_repair

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/$(FINAL_STAGE).odb
	cp $(FLOW_DIR)/$(FINAL_STAGE).odb $@
	cp $(FLOW_DIR)/$(FINAL_STAGE).def $(FLOW_DIR)/final.def
	cp $(FLOW_DIR)/$(FINAL_STAGE).v $(FLOW_DIR)/final.v
	cp $(FLOW_DIR)/$(FINAL_STAGE).spef $(FLOW_DIR)/final.spef

# The memories have no layout in the kit and stay black boxes in the GDS
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,flow/stream_gds.py $(FLOW_DIR)/final.def,$(PYTHON))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	/usr/bin/time -f 'gds %e s %M kB' -o $(FLOW_DIR)/gds.time \
	  $(PYTHON) flow/stream_gds.py --def $(FLOW_DIR)/final.def --top $(TOP) --lyt $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --black-boxes '$(subst $(space),|,$(MACRO_NAMES))' --out $@ 2>&1 | tee $(FLOW_DIR)/gds.log
	@cat $(FLOW_DIR)/gds.time

$(FLOW_DIR)/routed_picture.stamp: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,flow/routed_picture.tcl $(FLOW_DIR)/final.def,$(VIEWER))

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/routed_picture.stamp
	$(PNR_ENV) $(VIEWER) flow/routed_picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1

$(FLOW_DIR)/picture.stamp: $(FLOW_DIR)/7_place.odb FORCE
	$(call stamp,flow/picture.tcl $(FLOW_DIR)/7_place.def,$(VIEWER))

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/picture.stamp
	$(PNR_ENV) $(VIEWER) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

.PHONY: floorplan power scan global stitch place picture cts groute route hold_repair gds layout
floorplan: $(FLOW_DIR)/2_floorplan.odb
power:     $(FLOW_DIR)/3_power.odb
scan:      $(FLOW_DIR)/4_scan.odb
global:    $(FLOW_DIR)/5_global.odb
stitch:    $(FLOW_DIR)/6_stitch.odb
place:     $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/placed.png check_floorplan
picture:   $(FLOW_DIR)/placed.png
cts:       $(FLOW_DIR)/8_cts.odb
groute:    $(FLOW_DIR)/9_groute.odb
route:     $(FLOW_DIR)/10_route.odb
hold_repair: $(FLOW_DIR)/final.odb
gds:       $(FLOW_DIR)/final.gds
layout:    $(FLOW_DIR)/placed.png $(FLOW_DIR)/final.gds $(FLOW_DIR)/routed.png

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

# The model's self-checks must pass. With --wrong each check is given its
# deliberately wrong input, and the run exits 0 only when every check fails.
check_model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/check_model.py --wrong

# Layout netlist and its proof against the RTL
$(PLACED).v: $(PLACED).odb flow/write_netlist.tcl
	$(PNR_ENV) STAGE_INPUT=$(PLACED).odb STAGE_OUTPUT=$(PLACED) NETLIST_OUTPUT=$@ \
	  $(PNR) $(PNR_LOG) $(PLACED)_netlist.log flow/write_netlist.tcl > /dev/null

.PHONY: equiv
equiv: $(PLACED).v
	$(EQUIV_PLACED) --dir $(BUILD)/equiv/7_place --netlist $(PLACED).v

# Sign-off supply feed points, from the power stage's bump list. The file is
# committed, and written again by hand when the outline or grid changes.
.PHONY: bump_sources
bump_sources: $(FLOW_DIR)/3_power.odb
	$(PYTHON) flow/bump_sources.py --bumps $(FLOW_DIR)/bumps.txt --output signoff/$(TOP)_bumps.toml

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
CI_STEPS := check_model mutants place equiv early test_check_floorplan check_netlist own_checks test_own_checks

.PHONY: ci
ci:
	@for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"


# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state reset and layout targets
# ----------------------------------------------------------------------------

# The checks take their files as variables and build nothing, so they run on
# the placed design as on the routed one, for example
#   make own_checks CHECK_NETLIST=build/flow/final.v CHECK_DEF=build/flow/final.def
CHECK_DIR      ?= $(BUILD)/own_checks
CHECK_STAGE    ?= 7_place
CHECK_NETLIST  ?= $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_DEF      ?= $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_START    ?= $(FLOW_DIR)/4_scan.def
CHECK_CHAINS   ?= $(FLOW_DIR)/scan_chains.txt
SLVT_LIMIT_PCT := 28
HOLD_LIMIT_PCT ?=
MEMORY_MODELS  := models/fakeram_256x128.v models/fakeregfile_128x64.v

GATE_SIM_ARGS  = --platform $(PLATFORM_DIR) --models $(MEMORY_MODELS) --simulator '$(SIM_GATE)'
SCAN_FLUSH     = $(PYTHON) scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) $(GATE_SIM_ARGS)
RESET_XCHECK   = $(PYTHON) scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) --interface doc/interface.rst $(GATE_SIM_ARGS)
CHECK_TARGETS  = $(PYTHON) scripts/check_targets.py --settings flow/settings.tcl --outline flow/outline.tcl \
                 --pins flow/pin_order.txt --slvt-limit $(SLVT_LIMIT_PCT)

.PHONY: check_netlist scan_flush reset_xcheck check_targets own_checks test_own_checks

# Netlist of a saved stage, written into the check folder. The stage's
# database is read as it is and never rebuilt from here.
check_netlist:
	@test -f $(FLOW_DIR)/$(CHECK_STAGE).odb || { echo "check_netlist: no $(FLOW_DIR)/$(CHECK_STAGE).odb"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(PNR_ENV) STAGE_INPUT=$(FLOW_DIR)/$(CHECK_STAGE).odb STAGE_OUTPUT=$(CHECK_DIR)/$(CHECK_STAGE) \
	  NETLIST_OUTPUT=$(CHECK_DIR)/$(CHECK_STAGE).v \
	  $(PNR) $(PNR_LOG) $(CHECK_DIR)/$(CHECK_STAGE)_netlist.log flow/write_netlist.tcl > /dev/null

scan_flush:
	$(SCAN_FLUSH) --out $(CHECK_DIR)/scan_flush

reset_xcheck:
	$(RESET_XCHECK) --out $(CHECK_DIR)/reset_xcheck

check_targets:
	$(CHECK_TARGETS) --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) --start $(CHECK_START) \
	  $(if $(HOLD_LIMIT_PCT),--hold-limit $(HOLD_LIMIT_PCT))

own_checks: scan_flush reset_xcheck check_targets

# Each check must fail on its bad input, and for the fault put in: a chain
# cut in its middle, one active register flop loaded with the wrong reset
# bit, and a small layout over the Vt and hold buffer limits.
# expect_failure NAME PATTERN COMMAND
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@if $(3) > $(CHECK_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed its bad input"; cat $(CHECK_DIR)/$(1).log; exit 1; fi
	@grep -E '$(2)' $(CHECK_DIR)/$(1).log || { \
	  echo "$(1): the check failed, but not on the fault put in"; tail -5 $(CHECK_DIR)/$(1).log; exit 1; }
	@echo "$(1): rejected, as expected"
endef

test_own_checks:
	$(call expect_failure,scan_flush_cut,^5 .* FAIL,$(SCAN_FLUSH) --cut-chain 5 --out $(CHECK_DIR)/scan_flush_cut)
	$(call expect_failure,reset_xcheck_broken,noise_gate .* FAIL,$(RESET_XCHECK) --break-reset 'noise_gate[6]' \
	  --out $(CHECK_DIR)/reset_xcheck_broken)
	$(call expect_failure,check_targets_bad,FAIL slvt share,$(CHECK_TARGETS) --def tests/cases/bad_targets.def \
	  --netlist tests/cases/bad_targets.v --start tests/cases/bad_targets.def --hold-limit 10)
	@grep "FAIL hold buffer area" $(CHECK_DIR)/check_targets_bad.log || { \
	  echo "check_targets_bad: the hold buffer share was not rejected"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are written from the routed database as it stands, which this
# target never rebuilds, so the layout must be complete first.

HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_RUN  := $(HANDOFF_DIR)/run

# The timing views are written without the inputs' driving cell, because
# the top drives the ports with its own cells and times them itself.
HANDOFF_SDC  := $(HANDOFF_RUN)/func_without_driver.sdc
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
export TYPICAL_LIBS

# handoff_corner CORNER SUFFIX LEF
define handoff_corner
	$(PNR_ENV) FUNC_SDC=$(HANDOFF_SDC) STAGE_INPUT=$(FLOW_DIR)/final.odb STAGE_OUTPUT=$(HANDOFF_DIR)/$(TOP)_$(2) \
	  HANDOFF_CORNER=$(1) HANDOFF_LEF=$(3) /usr/bin/time -f 'handoff $(2) %e s %M kB' -o $(HANDOFF_RUN)/$(2).time \
	  $(PNR) $(PNR_LOG) $(HANDOFF_RUN)/$(2).log flow/handoff.tcl > /dev/null
	@cat $(HANDOFF_RUN)/$(2).time
endef

.PHONY: handoff
handoff:
	@test -f $(FLOW_DIR)/final.odb || { echo "handoff: no $(FLOW_DIR)/final.odb"; exit 1; }
	@mkdir -p $(HANDOFF_RUN)
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $(HANDOFF_SDC)
	$(call handoff_corner,slow,SS,$(HANDOFF_DIR)/$(TOP).lef)
	$(call handoff_corner,typical,TT,)
	$(call handoff_corner,fast,FF,)
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(FUNC_SDC) $(HANDOFF_DIR)/$(TOP)_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/$(TOP)_shift.sdc
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
