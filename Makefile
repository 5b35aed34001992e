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

# STAGE_FILES lists the files that a revision's settings source in turn.
STAGE_SETTINGS ?=
STAGE_FILES    ?=
FLOW_COMMON  := flow/load.tcl flow/timing_setup.tcl flow/settings.tcl $(STAGE_SETTINGS) $(STAGE_FILES) flow/outline.tcl \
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
# ECO revision
# ----------------------------------------------------------------------------
# The ECO revision starts from the routed base database, which the stages
# above rebuild unchanged, and writes its own in build/eco. Its constraints
# are copies of the base's with eco/constraints.patch applied.
#
#   eco_constraints  build/eco/constraints  func.sdc and shift.sdc, patched
#   eco_repair       12_eco_repair          transition repair, hold at 10 ps,
#                                           setup, legal places for new and
#                                           resized cells, changed nets
#                                           stripped and globally routed
#   eco_route        13_eco_route           detailed route of those nets,
#                                           fill, views and extraction
#   eco              build/eco/final.*      final views and GDS of the ECO

ECO_DIR        := $(BUILD)/eco
ECO_FUNC_SDC   := $(ECO_DIR)/constraints/func.sdc
ECO_SHIFT_SDC  := $(ECO_DIR)/constraints/shift.sdc
ECO_PATCH      := eco/constraints.patch
ECO_COMMON     := flow/load.tcl flow/timing_setup.tcl flow/settings.tcl flow/outline.tcl flow/reports.tcl \
                  flow/eco_settings.tcl flow/kit.mk tools/tools.mk $(ECO_FUNC_SDC)
ECO_ENV        := TOP=$(TOP) FLOW_DIR=$(ECO_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
                  BASE_SPEF=$(FLOW_DIR)/final.spef

$(ECO_DIR)/constraints.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(FUNC_SDC) $(SHIFT_SDC),patch -p1)

$(ECO_FUNC_SDC): $(ECO_DIR)/constraints.stamp
	rm -rf $(ECO_DIR)/constraints
	mkdir -p $(ECO_DIR)/constraints
	cp $(FUNC_SDC) $(SHIFT_SDC) $(ECO_DIR)/constraints/
	cd $(ECO_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)

$(ECO_SHIFT_SDC): $(ECO_FUNC_SDC)

# eco_stage NAME SCRIPT INPUT_DATABASE EXTRA_INPUTS
define eco_stage
$(ECO_DIR)/$(1).stamp: $(3) $(4) $(ECO_FUNC_SDC) FORCE
	$$(call stamp,flow/$(2).tcl $(3) $(4) $(ECO_COMMON),$$(PNR))

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).stamp
	$(ECO_ENV) STAGE_INPUT=$(3) STAGE_OUTPUT=$(ECO_DIR)/$(1) /usr/bin/time -f '$(1) %e s %M kB' -o $(ECO_DIR)/$(1).time \
	  $$(PNR) $$(PNR_LOG) $(ECO_DIR)/$(1).log flow/$(2).tcl > /dev/null
	@cat $(ECO_DIR)/$(1).time
	@if grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(ECO_DIR)/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; rm -f $$@; exit 1; fi
endef

$(eval $(call eco_stage,12_eco_repair,eco_repair,$(FLOW_DIR)/final.odb,$(FLOW_DIR)/final.spef $(ECO_SHIFT_SDC)))
$(eval $(call eco_stage,13_eco_route,eco_route,$(ECO_DIR)/12_eco_repair.odb,))

$(ECO_DIR)/final.odb: $(ECO_DIR)/13_eco_route.odb
	cp $(ECO_DIR)/13_eco_route.odb $@
	cp $(ECO_DIR)/13_eco_route.def $(ECO_DIR)/final.def
	cp $(ECO_DIR)/13_eco_route.v $(ECO_DIR)/final.v
	cp $(ECO_DIR)/13_eco_route.spef $(ECO_DIR)/final.spef

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb FORCE
	$(call stamp,flow/stream_gds.py $(ECO_DIR)/final.def,$(PYTHON))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	/usr/bin/time -f 'eco gds %e s %M kB' -o $(ECO_DIR)/gds.time \
	  $(PYTHON) flow/stream_gds.py --def $(ECO_DIR)/final.def --top $(TOP) --lyt $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --black-boxes '$(subst $(space),|,$(MACRO_NAMES))' --out $@ 2>&1 | tee $(ECO_DIR)/gds.log
	@cat $(ECO_DIR)/gds.time

.PHONY: eco_constraints eco_repair eco_route eco
eco_constraints: $(ECO_FUNC_SDC)
eco_repair:      $(ECO_DIR)/12_eco_repair.odb
eco_route:       $(ECO_DIR)/13_eco_route.odb
eco:             $(ECO_DIR)/final.gds

# ----------------------------------------------------------------------------
# Edge-fix revision
# ----------------------------------------------------------------------------
# The edge-fix revision is the ECO revision with the flat-field fix of the
# finisher (specification, section 4.3), laid in by a functional ECO on the
# routed ECO database. Its RTL is a copy of rtl/ with the patch applied, and
# its synthesis the netlist that the patch's cone is taken from.
#
#   edgefix_rtl       build/edgefix/rtl        patched copy of the RTL
#   edgefix_synth     build/edgefix/synth      synthesis of that copy
#   edgefix_cone      build/edgefix/cone.txt   changed endpoints and the edit list
#   edgefix_patch     14_edgefix_patch         edits, placement of new cells
#   edgefix_repair    15_edgefix_repair        transition, hold and setup repair
#   edgefix_route     16_edgefix_route         routing of the changed nets
#   edgefix_repair2   17_edgefix_repair        repair again on the routed wiring
#   edgefix_route2    18_edgefix_route         routing of the nets it changed
#   edgefix           build/edgefix/final.*    final views and GDS

EDGEFIX_DIR       := $(BUILD)/edgefix
EDGEFIX_RTL_PATCH := designs/gummite_dde_edgefix.patch
EDGEFIX_RTL       := $(patsubst rtl/%,$(EDGEFIX_DIR)/rtl/%,$(RTL_FILES))
EDGEFIX_SYNTH_DIR := $(EDGEFIX_DIR)/synth
EDGEFIX_NETLIST   := $(EDGEFIX_SYNTH_DIR)/$(TOP).v
EDGEFIX_ENV       := TOP=$(TOP) FLOW_DIR=$(EDGEFIX_DIR) NETLIST=$(EDGEFIX_NETLIST) FUNC_SDC=$(ECO_FUNC_SDC) \
                     SHIFT_SDC=$(ECO_SHIFT_SDC) EDGEFIX_PATCH=$(EDGEFIX_DIR)/patch.tsv STAGE_SETTINGS=flow/edgefix_settings.tcl

$(EDGEFIX_DIR)/rtl.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(EDGEFIX_RTL_PATCH),patch -p1)

$(EDGEFIX_DIR)/rtl/.done: $(EDGEFIX_DIR)/rtl.stamp
	rm -rf $(EDGEFIX_DIR)/rtl
	mkdir -p $(EDGEFIX_DIR)/rtl
	cp $(RTL_FILES) $(EDGEFIX_DIR)/rtl/
	cd $(EDGEFIX_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(EDGEFIX_RTL_PATCH)
	@touch $@

$(EDGEFIX_RTL): $(EDGEFIX_DIR)/rtl/.done

$(EDGEFIX_SYNTH_DIR)/synth.stamp: $(EDGEFIX_DIR)/rtl/.done FORCE
	$(call stamp,$(EDGEFIX_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk,$(SYNTH) $(PARAMETERS) $(DONT_USE))

$(EDGEFIX_NETLIST): SYNTH_DIR = $(EDGEFIX_SYNTH_DIR)
$(EDGEFIX_NETLIST): $(EDGEFIX_SYNTH_DIR)/synth.stamp
	@mkdir -p $(EDGEFIX_SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(EDGEFIX_SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_FILES="$(EDGEFIX_RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	$(SYNTH) 2>&1 | tee $(EDGEFIX_SYNTH_DIR)/synth.log

# Changed endpoints against the v1.0 synthesis, and the edits that carry
# them into the routed ECO netlist. The change must stay in the finisher.
EDGEFIX_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
EDGEFIX_CONE := $(PYTHON) scripts/eco_cone.py patch --old $(NETLIST) --new $(EDGEFIX_NETLIST) --routed $(ECO_DIR)/final.v \
                --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(EDGEFIX_LIBS) --units u_grid_finisher

$(EDGEFIX_DIR)/cone.stamp: $(EDGEFIX_NETLIST) $(ECO_DIR)/final.odb FORCE
	$(call stamp,scripts/eco_cone.py $(NETLIST) $(EDGEFIX_NETLIST) $(ECO_DIR)/final.v,$(EDGEFIX_CONE))

$(EDGEFIX_DIR)/patch.tsv: $(EDGEFIX_DIR)/cone.stamp
	$(EDGEFIX_CONE) --report $(EDGEFIX_DIR)/cone.txt --patch $@ --allowed $(EDGEFIX_DIR)/allowed.tsv \
	  --command 'make edgefix_cone'

# edgefix_stage NAME SCRIPT INPUT_DATABASE EXTRA_INPUTS PARASITICS
define edgefix_stage
$(EDGEFIX_DIR)/$(1).stamp: $(3) $(4) $(ECO_FUNC_SDC) FORCE
	$$(call stamp,flow/$(2).tcl $(3) $(4) $(ECO_COMMON),$$(PNR))

$(EDGEFIX_DIR)/$(1).odb: $(EDGEFIX_DIR)/$(1).stamp
	$(EDGEFIX_ENV) BASE_SPEF=$(5) STAGE_INPUT=$(3) STAGE_OUTPUT=$(EDGEFIX_DIR)/$(1) /usr/bin/time -f '$(1) %e s %M kB' \
	  -o $(EDGEFIX_DIR)/$(1).time $$(PNR) $$(PNR_LOG) $(EDGEFIX_DIR)/$(1).log flow/$(2).tcl > /dev/null
	@cat $(EDGEFIX_DIR)/$(1).time
	@if grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(EDGEFIX_DIR)/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; rm -f $$@; exit 1; fi
endef

# The first repair sees no wiring on the new nets, so a second round repairs
# the routed database with its own extraction.
$(eval $(call edgefix_stage,14_edgefix_patch,edgefix_patch,$(ECO_DIR)/final.odb,$(EDGEFIX_DIR)/patch.tsv flow/edgefix_settings.tcl,))
$(eval $(call edgefix_stage,15_edgefix_repair,eco_repair,$(EDGEFIX_DIR)/14_edgefix_patch.odb,$(ECO_DIR)/final.spef $(ECO_SHIFT_SDC) flow/edgefix_settings.tcl,$(ECO_DIR)/final.spef))
$(eval $(call edgefix_stage,16_edgefix_route,eco_route,$(EDGEFIX_DIR)/15_edgefix_repair.odb,,))
$(eval $(call edgefix_stage,17_edgefix_repair,eco_repair,$(EDGEFIX_DIR)/16_edgefix_route.odb,$(ECO_SHIFT_SDC) flow/edgefix_settings.tcl,$(EDGEFIX_DIR)/16_edgefix_route.spef))
$(eval $(call edgefix_stage,18_edgefix_route,eco_route,$(EDGEFIX_DIR)/17_edgefix_repair.odb,,))

EDGEFIX_FINAL := 18_edgefix_route

$(EDGEFIX_DIR)/final.odb: $(EDGEFIX_DIR)/$(EDGEFIX_FINAL).odb
	cp $(EDGEFIX_DIR)/$(EDGEFIX_FINAL).odb $@
	cp $(EDGEFIX_DIR)/$(EDGEFIX_FINAL).def $(EDGEFIX_DIR)/final.def
	cp $(EDGEFIX_DIR)/$(EDGEFIX_FINAL).v $(EDGEFIX_DIR)/final.v
	cp $(EDGEFIX_DIR)/$(EDGEFIX_FINAL).spef $(EDGEFIX_DIR)/final.spef

$(EDGEFIX_DIR)/gds.stamp: $(EDGEFIX_DIR)/final.odb FORCE
	$(call stamp,flow/stream_gds.py $(EDGEFIX_DIR)/final.def,$(PYTHON))

$(EDGEFIX_DIR)/final.gds: $(EDGEFIX_DIR)/gds.stamp
	/usr/bin/time -f 'edgefix gds %e s %M kB' -o $(EDGEFIX_DIR)/gds.time \
	  $(PYTHON) flow/stream_gds.py --def $(EDGEFIX_DIR)/final.def --top $(TOP) --lyt $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --black-boxes '$(subst $(space),|,$(MACRO_NAMES))' --out $@ 2>&1 | tee $(EDGEFIX_DIR)/gds.log
	@cat $(EDGEFIX_DIR)/gds.time

# Compare points that differ between the ECO revision's routed netlist and
# the edge-fix netlist, which must all be endpoints of the changed cone
.PHONY: edgefix_points
edgefix_points: $(EDGEFIX_DIR)/final.odb $(EDGEFIX_DIR)/patch.tsv
	$(EQUIV_POINTS) --dir $(EDGEFIX_DIR)/points --golden $(ECO_DIR)/final.v --candidate $(EDGEFIX_DIR)/final.v \
	  --out $(EDGEFIX_DIR)/points.tsv
	$(PYTHON) scripts/check_points.py --points $(EDGEFIX_DIR)/points.tsv --cone $(EDGEFIX_DIR)/cone.txt \
	  --out $(EDGEFIX_DIR)/points.txt

.PHONY: edgefix_rtl edgefix_synth edgefix_cone edgefix_patch edgefix_repair edgefix_route edgefix_repair2 \
        edgefix_route2 edgefix
edgefix_rtl:    $(EDGEFIX_DIR)/rtl/.done
edgefix_synth:  $(EDGEFIX_NETLIST)
edgefix_cone:   $(EDGEFIX_DIR)/patch.tsv
edgefix_patch:  $(EDGEFIX_DIR)/14_edgefix_patch.odb
edgefix_repair: $(EDGEFIX_DIR)/15_edgefix_repair.odb
edgefix_route:  $(EDGEFIX_DIR)/16_edgefix_route.odb
edgefix_repair2: $(EDGEFIX_DIR)/17_edgefix_repair.odb
edgefix_route2: $(EDGEFIX_DIR)/18_edgefix_route.odb
edgefix:        $(EDGEFIX_DIR)/final.gds

# ----------------------------------------------------------------------------
# Low-power revision
# ----------------------------------------------------------------------------
# The low-power revision has the edge-fix revision's function with the
# memory clocks gated to the accesses that they serve (specification,
# section 15). Its RTL is a copy of rtl/ with the edge-fix patch and then its
# own patch applied, and it is laid out afresh by the stages above, in
# build/lp, with the ECO revision's constraints, the LVT clock gates'
# views and its own settings.
#
#   lp_rtl      build/lp/rtl         patched copy of the RTL
#   lp_synth    build/lp/synth       its synthesis
#   lp_place    build/lp/flow        layout through detailed placement
#   lp          build/lp/flow        the whole layout, GDS and pictures

LP_DIR        := $(BUILD)/lp
LP_RTL_PATCH  := designs/gummite_dde_lp.patch
LP_RTL        := $(patsubst rtl/%,$(LP_DIR)/rtl/%,$(RTL_FILES))
LP_FLOW_DIR   := $(LP_DIR)/flow
LP_SYNTH_DIR  := $(LP_DIR)/synth
LP_NETLIST    := $(LP_SYNTH_DIR)/$(TOP).v

# The clock gates are LVT, whose views sit in the LVT sequential library.
# Its flip-flops and the other flavours' clock gates stay unused.
LP_SLOW_LIBS  := $(firstword $(SLOW_LIBS)) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(wordlist 2,99,$(SLOW_LIBS))
LP_FAST_LIBS  := $(subst _SS_,_FF_,$(LP_SLOW_LIBS))
LP_DONT_USE   := $(DONT_USE) DFF*_ASAP7_75t_L ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

$(LP_DIR)/rtl.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(EDGEFIX_RTL_PATCH) $(LP_RTL_PATCH),patch -p1)

$(LP_DIR)/rtl/.done: $(LP_DIR)/rtl.stamp
	rm -rf $(LP_DIR)/rtl
	mkdir -p $(LP_DIR)/rtl
	cp $(RTL_FILES) $(LP_DIR)/rtl/
	cd $(LP_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(EDGEFIX_RTL_PATCH)
	cd $(LP_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(LP_RTL_PATCH)
	@touch $@

$(LP_RTL): $(LP_DIR)/rtl/.done

# The stages above, run again with the revision's folders and views
LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL)" \
          FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) SLOW_LIBS="$(LP_SLOW_LIBS)" FAST_LIBS="$(LP_FAST_LIBS)" \
          DONT_USE="$(LP_DONT_USE)" STAGE_SETTINGS=flow/lp_settings.tcl

.PHONY: lp_rtl lp_synth lp_place lp
lp_rtl: $(LP_DIR)/rtl/.done

lp_synth: $(LP_DIR)/rtl/.done
	$(LP_MAKE) synth

lp_place: $(LP_DIR)/rtl/.done $(ECO_FUNC_SDC)
	$(LP_MAKE) place

lp: $(LP_DIR)/rtl/.done $(ECO_FUNC_SDC)
	$(LP_MAKE) layout
	$(MAKE) --no-print-directory $(LP_DIR)/final.gds $(LP_DIR)/routed.png

# Sign-off reads a few routed data nets some ps over the 90 ps limit that
# the flow's own extraction leaves under it, so the ECO revision's repair
# and routing stages run once more on the routed database, in build/lp.
LP_ECO_ENV   := TOP=$(TOP) FLOW_DIR=$(LP_DIR) NETLIST=$(LP_NETLIST) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
                SLOW_LIBS="$(LP_SLOW_LIBS)" FAST_LIBS="$(LP_FAST_LIBS)" DONT_USE="$(LP_DONT_USE)" \
                STAGE_SETTINGS=flow/lp_settings.tcl

# The ECO stages and the final views of a revision laid out afresh, in its
# folder DIR, with the environment ENV and the settings files SETTINGS
# revision_stage DIR ENV SETTINGS NAME SCRIPT INPUT_DATABASE EXTRA_INPUTS PARASITICS
define revision_stage
$(1)/$(4).stamp: $(6) $(7) $(ECO_FUNC_SDC) FORCE
	$$(call stamp,flow/$(5).tcl $(6) $(7) $(ECO_COMMON) $(3),$$(PNR) $(LP_DONT_USE))

$(1)/$(4).odb: $(1)/$(4).stamp
	$$($(2)) BASE_SPEF=$(8) STAGE_INPUT=$(6) STAGE_OUTPUT=$(1)/$(4) /usr/bin/time -f '$(4) %e s %M kB' \
	  -o $(1)/$(4).time $$(PNR) $$(PNR_LOG) $(1)/$(4).log flow/$(5).tcl > /dev/null
	@cat $(1)/$(4).time
	@if grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(1)/$(4).log; then \
	  echo "$(4): a constraint matches nothing"; rm -f $$@; exit 1; fi
endef

# revision_views DIR LABEL [LAST STAGE, 13_eco_route if not given]
define revision_views
$(1)/final.odb: $(1)/$(or $(3),13_eco_route).odb
	cp $(1)/$(or $(3),13_eco_route).odb $$@
	cp $(1)/$(or $(3),13_eco_route).def $(1)/final.def
	cp $(1)/$(or $(3),13_eco_route).v $(1)/final.v
	cp $(1)/$(or $(3),13_eco_route).spef $(1)/final.spef

$(1)/gds.stamp: $(1)/final.odb FORCE
	$$(call stamp,flow/stream_gds.py $(1)/final.def,$$(PYTHON))

$(1)/final.gds: $(1)/gds.stamp
	/usr/bin/time -f '$(2) gds %e s %M kB' -o $(1)/gds.time \
	  $$(PYTHON) flow/stream_gds.py --def $(1)/final.def --top $$(TOP) --lyt $$(KLAYOUT_TECH) \
	  --lef $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) --gds $$(CELL_GDS) \
	  --black-boxes '$$(subst $$(space),|,$$(MACRO_NAMES))' --out $$@ 2>&1 | tee $(1)/gds.log
	@cat $(1)/gds.time

$(1)/routed_picture.stamp: $(1)/final.odb FORCE
	$$(call stamp,flow/routed_picture.tcl $(1)/final.def,$$(VIEWER))

$(1)/routed.png: $(1)/routed_picture.stamp
	FLOW_DIR=$(1) $$(VIEWER) flow/routed_picture.tcl > $(1)/routed_picture.log 2>&1
endef

$(eval $(call revision_stage,$(LP_DIR),LP_ECO_ENV,flow/lp_settings.tcl,12_eco_repair,eco_repair,$(LP_FLOW_DIR)/final.odb,$(LP_FLOW_DIR)/final.spef $(ECO_SHIFT_SDC),$(LP_FLOW_DIR)/final.spef))
$(eval $(call revision_stage,$(LP_DIR),LP_ECO_ENV,flow/lp_settings.tcl,13_eco_route,eco_route,$(LP_DIR)/12_eco_repair.odb,,))
$(eval $(call revision_views,$(LP_DIR),lp))

# Clock structure record of the routed layout, at SS, TT and FF
.PHONY: lp_clock_report
lp_clock_report:
	$(LP_MAKE) clock_report CLOCK_DATABASE=$(LP_DIR)/final.odb CLOCK_SPEF=$(LP_DIR)/final.spef \
	  CLOCK_SDC=$(ECO_FUNC_SDC) CLOCK_DIR=$(LP_DIR)/clock_report CLOCK_RECORD=runs/14_lp_clock_structure.txt

# Clock structure record of the grade's routed layout, at SS, TT and FF
.PHONY: fast_clock_report
fast_clock_report:
	$(FAST_MAKE) clock_report CLOCK_DATABASE=$(FAST_DIR)/final.odb CLOCK_SPEF=$(FAST_DIR)/final.spef \
	  CLOCK_SDC=$(FAST_FUNC_SDC) CLOCK_DIR=$(FAST_DIR)/clock_report CLOCK_RECORD=runs/16_fast_clock_structure.txt

# Clock structure record of the code-clip revision's routed layout
.PHONY: codeclip_clock_report
codeclip_clock_report:
	$(FAST_MAKE) clock_report CLOCK_DATABASE=$(CODECLIP_DIR)/final.odb CLOCK_SPEF=$(CODECLIP_DIR)/final.spef \
	  CLOCK_SDC=$(FAST_FUNC_SDC) CLOCK_DIR=$(CODECLIP_DIR)/clock_report CLOCK_RECORD=runs/20_codeclip_clock_structure.txt

# ----------------------------------------------------------------------------
# Memory clock gating check of the low-power revision
# ----------------------------------------------------------------------------
# The locked testbench runs unchanged inside a bench top of the project's own,
# which keeps a shadow of each memory on the ungated clock, checks every read
# that the design uses against it and counts the memory clock edges. It also
# asserts at every op that the two hazards of the rule that no stimulus can
# reach never happen. Every bench run of the revision's design file is run,
# four at a time. The 1.2 GHz grade has the same rule and takes the same
# check on its own RTL, with its design file's period.
#
#   gating_check        build/gating_check/summary.txt       counts of the workload
#   gating_check_fast   build/gating_check_fast/summary.txt  the same on the grade
#   test_gating_check   build/gating_dev/                    the hazard assertions seen failing
#   memory_clock_power  runs/14_lp_memory_clocks.txt         expected memory power

LP_DESIGN      := designs/gummite_dde_lp.json
FAST_DESIGN    := designs/gummite_dde_fast.json

# The revision under check, which gating_check_fast sets
GATING_DESIGN  := $(LP_DESIGN)
GATING_RTL     := $(LP_DIR)/rtl/.done
GATING_DIR     := $(BUILD)/gating_check
GATING_TARGET  := gating_check

GATING_BENCH   := $(GATING_DIR)/obj/gating_check
GATING_MODELS  := models/fakeregfile_128x64.v models/fakeram_256x128.v
GATING_FILES   := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(GATING_DESIGN)")); \
                  print(" ".join(d["bench"]["files"] + d["files"]))')
GATING_PERIOD  := $(shell $(PYTHON) -c 'import json; print("%g" % json.load(open("$(GATING_DESIGN)"))["clocks"][0]["period_ns"])')
GATING_JOBS    ?= 4
GATING_TIMEOUT ?= 1200

# One line per run, its name and its plusargs, e.g. "backpressure_seed1 +test=backpressure +seed=1 ..."
GATING_RUN_LIST = $(PYTHON) -c 'import json; \
  [print("_".join(w[1:].replace("test=", "").replace("=", "") for w in a.split() \
                  if not w.startswith(("+cases=", "+period_ns=", "+code_clip"))), a) \
   for a in json.load(open("$(GATING_DESIGN)"))["bench"]["plusargs"]]'

$(GATING_DIR)/bench.stamp: $(GATING_RTL) FORCE
	$(call stamp,scripts/gating_check.sv $(GATING_FILES) $(GATING_MODELS),$(SIM_VERILATE))

$(GATING_BENCH): $(GATING_DIR)/bench.stamp
	rm -rf $(GATING_DIR)/obj
	$(SIM_VERILATE) --Mdir $(GATING_DIR)/obj --top-module gating_check -o gating_check -Itb \
	  scripts/gating_check.sv $(GATING_FILES) $(GATING_MODELS) > $(GATING_DIR)/build.log 2>&1 || \
	  { tail -20 $(GATING_DIR)/build.log; exit 1; }

# A run writes its log, its table of counts, its exit code and its times. The
# verdict below reads them, so a run that crashes or is cut off fails, and so
# does a run that prints no line of either hazard assertion.
GATING_RUN = name=$$1; shift; rm -f $(GATING_DIR)/runs/$$name.*; \
  /usr/bin/time -f "%U %e" -o $(GATING_DIR)/runs/$$name.time timeout $(GATING_TIMEOUT) \
  $(GATING_BENCH) +verilator+seed+1 "$$@" +period_ns=$(GATING_PERIOD) +gating_table=$(GATING_DIR)/runs/$$name.tsv \
  > $(GATING_DIR)/runs/$$name.log 2>&1; echo $$? > $(GATING_DIR)/runs/$$name.rc

.PHONY: gating_check gating_check_fast test_gating_check memory_clock_power
gating_check: $(GATING_RTL) $(GATING_BENCH)
	@rm -rf $(GATING_DIR)/runs $(GATING_DIR)/summary.txt
	@mkdir -p $(GATING_DIR)/runs
	@$(GATING_RUN_LIST) > $(GATING_DIR)/runs.txt
	@xargs -P $(GATING_JOBS) -L 1 sh -c '$(GATING_RUN)' sh < $(GATING_DIR)/runs.txt
	@failed=0; while read -r name args; do \
	  log=$(GATING_DIR)/runs/$$name.log; \
	  read -r cpu wall < $(GATING_DIR)/runs/$$name.time 2>/dev/null || cpu=-; \
	  if [ "$$(cat $(GATING_DIR)/runs/$$name.rc 2>/dev/null)" = 0 ] && grep -q '^BENCH PASS' $$log && \
	     ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^GATING [PF]A' $$log)" = "GATING PASS" ] && \
	     grep -q '^GATING asserted splat: ' $$log && grep -q '^GATING asserted slice: ' $$log; then \
	    echo "PASS  $$name  cpu $$cpu s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL  $$name  $$(grep -m1 '^GATING FAIL' $$log || echo "no verdict, exit $$(cat $(GATING_DIR)/runs/$$name.rc 2>/dev/null)")"; \
	  fi; \
	done < $(GATING_DIR)/runs.txt > $(GATING_DIR)/verdicts.txt; \
	cat $(GATING_DIR)/verdicts.txt; \
	runs=$$(wc -l < $(GATING_DIR)/runs.txt); \
	{ echo "# Generated by make $(GATING_TARGET) (scripts/gating_check.sv) from $(GATING_DESIGN)"; \
	  echo "# runs: $$runs, failed: $$failed"; \
	  sed 's/^/# /' $(GATING_DIR)/verdicts.txt; \
	  echo "# hazard cases met in each run"; \
	  while read -r name args; do sed -n "s/^GATING hazards /# $$name /p" $(GATING_DIR)/runs/$$name.log; \
	  done < $(GATING_DIR)/runs.txt; \
	  echo "# hazards asserted never to happen, in each run"; \
	  while read -r name args; do sed -n "s/^GATING asserted /# $$name /p" $(GATING_DIR)/runs/$$name.log; \
	  done < $(GATING_DIR)/runs.txt; \
	  echo "# counts of the run workload, every clk_core edge of the run included"; \
	  cat $(GATING_DIR)/runs/workload.tsv; } > $(GATING_DIR)/summary.txt; \
	if [ $$runs = 0 ] || [ ! -s $(GATING_DIR)/runs/workload.tsv ]; then echo "gating_check: no workload run"; exit 1; fi; \
	if [ $$failed != 0 ]; then echo "gating_check: $$failed of $$runs runs failed"; exit 1; fi; \
	echo "gating_check: $$runs runs passed"

# The grade's RTL is made by its own section below
gating_check_fast:
	$(MAKE) --no-print-directory gating_check GATING_DESIGN=$(FAST_DESIGN) GATING_RTL=$(FAST_DIR)/rtl/.done \
	  GATING_DIR=$(BUILD)/gating_check_fast GATING_TARGET=gating_check_fast

# Each doctored copy of the low-power RTL must fail the reset run with its
# assertion's message. In the first, a band's end is announced a line early, so
# the finisher reads a row that the band's last line still updates. In the
# second, the slice reads the banks without waiting for a grid, so it reads
# them after a reset before the finisher has written them. In the third, the
# band's end is early as in the first, and every finisher read is made a
# clear, so a clear follows an update of its word by one cycle.
GATING_DEV     := $(BUILD)/gating_dev

# gating_doctored NAME MESSAGE, on the copy in build/gating_dev/NAME/rtl
define gating_doctored
	$(SIM_VERILATE) --Mdir $(GATING_DEV)/$(1)/obj --top-module gating_check -o gating_check -Itb scripts/gating_check.sv \
	  $(patsubst $(LP_DIR)/rtl/%,$(GATING_DEV)/$(1)/rtl/%,$(GATING_FILES)) $(GATING_MODELS) \
	  > $(GATING_DEV)/$(1)/build.log 2>&1 || { tail -20 $(GATING_DEV)/$(1)/build.log; exit 1; }
	! timeout $(GATING_TIMEOUT) $(GATING_DEV)/$(1)/obj/gating_check +verilator+seed+1 +test=reset \
	  +cases=tests/cases_edgefix +period_ns=$(GATING_PERIOD) > $(GATING_DEV)/$(1)/reset.log 2>&1
	grep '^GATING asserted' $(GATING_DEV)/$(1)/reset.log
	grep -F 'GATING FAIL: $(2)' $(GATING_DEV)/$(1)/reset.log
endef

test_gating_check: $(LP_DIR)/rtl/.done
	@rm -rf $(GATING_DEV)/band_end $(GATING_DEV)/slice_enable $(GATING_DEV)/band_end_clear
	@mkdir -p $(GATING_DEV)/band_end $(GATING_DEV)/slice_enable $(GATING_DEV)/band_end_clear
	cp -r $(LP_DIR)/rtl $(GATING_DEV)/band_end/rtl
	sed -i "/in_band_end *<=/s/7'd95/7'd94/" $(GATING_DEV)/band_end/rtl/stream_input.sv
	! cmp -s $(LP_DIR)/rtl/stream_input.sv $(GATING_DEV)/band_end/rtl/stream_input.sv
	$(call gating_doctored,band_end,splat bank 1 finisher read of word 0x00 at cycle 19192 directly follows an update)
	cp -r $(LP_DIR)/rtl $(GATING_DEV)/slice_enable/rtl
	sed -i "s/(pixel_valid\[1\] & slice_enable)/pixel_valid[1]/" $(GATING_DEV)/slice_enable/rtl/coordinates.sv
	! cmp -s $(LP_DIR)/rtl/coordinates.sv $(GATING_DEV)/slice_enable/rtl/coordinates.sv
	$(call gating_doctored,slice_enable,slice bank 0 read of word 0x00 at cycle 185 comes after a reset and before any write)
	cp -r $(LP_DIR)/rtl $(GATING_DEV)/band_end_clear/rtl
	sed -i "/in_band_end *<=/s/7'd95/7'd94/" $(GATING_DEV)/band_end_clear/rtl/stream_input.sv
	sed -i "s/^\( *op_kind *= *\)fin_req_op;/\1(fin_req_op == 2'd1) ? OP_CLEAR : fin_req_op;/" \
	  $(GATING_DEV)/band_end_clear/rtl/frame_control.sv
	! cmp -s $(LP_DIR)/rtl/stream_input.sv $(GATING_DEV)/band_end_clear/rtl/stream_input.sv
	! cmp -s $(LP_DIR)/rtl/frame_control.sv $(GATING_DEV)/band_end_clear/rtl/frame_control.sv
	$(call gating_doctored,band_end_clear,splat bank 1 clear of word 0x00 at cycle 19192 directly follows an update)
	@echo "test_gating_check: each doctored copy failed with its hazard assertion"

# Expected view power of the memories from the workload's edges and the
# memories' Liberty views, with the edge-fix sign-off as the reference
EDGEFIX_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_edgefix

memory_clock_power: gating_check
	$(PYTHON) scripts/memory_clock_power.py --summary $(GATING_DIR)/summary.txt --period-ns $(GATING_PERIOD) \
	  --liberty $(MACRO_LIBS) --limits signoff/$(TOP).limits.toml --config signoff/$(TOP)_lp.toml \
	  --reference $(EDGEFIX_SIGNOFF_DIR) --command 'make memory_clock_power' --out runs/14_lp_memory_clocks.txt

# ----------------------------------------------------------------------------
# Low-power revision: compare points against the edge-fix revision
# ----------------------------------------------------------------------------
# The RTL of both revisions is written as references for the equivalence
# checker and swept point by point, with registers paired by name and scan
# held off. Only the memory clocks, their clock gates and the gates' own
# state may differ (designs/gummite_dde_lp_points.txt).
#
#   lp_points       build/lp_points/points.txt   the sweep, judged against the list
#   test_lp_points  the judgement seen failing on a doctored sweep

LP_POINTS_DIR   := $(BUILD)/lp_points
LP_POINTS_LIST  := designs/gummite_dde_lp_points.txt

$(LP_POINTS_DIR)/%: THREADS = 4

$(LP_POINTS_DIR)/edgefix_reference.v: $(EDGEFIX_DIR)/rtl/.done tools/tools.mk flow/kit.mk
	@mkdir -p $(LP_POINTS_DIR)
	$(SYNTH_REF) -o $@ --findings $(LP_POINTS_DIR)/edgefix_reference.findings $(EDGEFIX_RTL) \
	  2>&1 | tee $(LP_POINTS_DIR)/edgefix_reference.log

$(LP_POINTS_DIR)/lp_reference.v: $(LP_DIR)/rtl/.done tools/tools.mk flow/kit.mk
	@mkdir -p $(LP_POINTS_DIR)
	$(SYNTH_REF_LP) -o $@ --findings $(LP_POINTS_DIR)/lp_reference.findings $(LP_RTL) \
	  2>&1 | tee $(LP_POINTS_DIR)/lp_reference.log

$(LP_POINTS_DIR)/points.tsv: $(LP_POINTS_DIR)/edgefix_reference.v $(LP_POINTS_DIR)/lp_reference.v \
                             tools/equiv_rtl_points.py
	$(EQUIV_RTL_POINTS) --libs $(LP_SLOW_LIBS) $(MACRO_LIBS) --dir $(LP_POINTS_DIR)/sweep \
	  --golden $(LP_POINTS_DIR)/edgefix_reference.v --candidate $(LP_POINTS_DIR)/lp_reference.v --out $@

.PHONY: lp_points test_lp_points
lp_points: $(LP_POINTS_DIR)/points.tsv
	$(PYTHON) scripts/check_lp_points.py --points $< --allowed $(LP_POINTS_LIST) --out $(LP_POINTS_DIR)/points.txt

# Each doctored copy must fail with its own message: one memory address pin
# and one flip-flop that differ, and one point left undecided.
LP_POINTS_BAD   := $(LP_POINTS_DIR)/bad
LP_POINTS_CHECK  = ! cmp -s $< $(LP_POINTS_BAD)/$(1).tsv && \
                   { $(PYTHON) scripts/check_lp_points.py --points $(LP_POINTS_BAD)/$(1).tsv --allowed $(LP_POINTS_LIST) \
                     --out $(LP_POINTS_BAD)/$(1).txt > $(LP_POINTS_BAD)/$(1).log 2>&1; test $$? -eq 1; } && \
                   grep -F '$(2)' $(LP_POINTS_BAD)/$(1).log

test_lp_points: $(LP_POINTS_DIR)/points.tsv
	@mkdir -p $(LP_POINTS_BAD)
	sed 's/^equal\tpin\t\(u_pixel_path\.u_splat_bank_3\.u_ram\.waddr_in\[0\]\)$$/differs\tpin\t\1/' $< > $(LP_POINTS_BAD)/address.tsv
	$(call LP_POINTS_CHECK,address,1 points that differ or have no partner are outside the allowed list: u_pixel_path.u_splat_bank_3.u_ram.waddr_in[0])
	sed 's/^equal\tregister\t\(u_pixel_path\.u_enhance\.base_s12\[3\]\)$$/differs\tregister\t\1:data/' $< > $(LP_POINTS_BAD)/register.tsv
	$(call LP_POINTS_CHECK,register,1 points that differ or have no partner are outside the allowed list: u_pixel_path.u_enhance.base_s12[3]:data)
	sed -e 's/^# undecided 0$$/# undecided 1/' -e 's/^equal\t\(register\tu_pixel_path\.u_enhance\.base_s12\[3\]\)$$/open\t\1/' \
	  $< > $(LP_POINTS_BAD)/undecided.tsv
	$(call LP_POINTS_CHECK,undecided,1 points undecided)
	@echo "test_lp_points: each doctored sweep failed with its message"

# ----------------------------------------------------------------------------
# 1.2 GHz speed grade of the low-power revision
# ----------------------------------------------------------------------------
# The low-power RTL, with the grade's own patch once there is one, and the
# ECO revision's constraints with the grade's period, laid out afresh in
# build/fast by the stages above.
#
#   fast_constraints  build/fast/constraints  func.sdc and shift.sdc, patched
#   fast_rtl          build/fast/rtl          patched copy of the RTL
#   fast_synth        build/fast/synth        its synthesis
#   fast_place        build/fast/flow         layout through detailed placement
#   fast              build/fast/flow         the whole layout, GDS and pictures

FAST_DIR        := $(BUILD)/fast
FAST_SDC_PATCH  := designs/gummite_dde_fast_constraints.patch
FAST_RTL_PATCH  := $(wildcard designs/gummite_dde_fast.patch)
FAST_FUNC_SDC   := $(FAST_DIR)/constraints/func.sdc
FAST_SHIFT_SDC  := $(FAST_DIR)/constraints/shift.sdc
FAST_RTL        := $(patsubst rtl/%,$(FAST_DIR)/rtl/%,$(RTL_FILES))
FAST_FLOW_DIR   := $(FAST_DIR)/flow
FAST_SYNTH_DIR  := $(FAST_DIR)/synth
FAST_NETLIST    := $(FAST_SYNTH_DIR)/$(TOP).v

$(FAST_DIR)/constraints.stamp: FORCE
	$(call stamp,$(FAST_SDC_PATCH) $(ECO_PATCH) $(FUNC_SDC) $(SHIFT_SDC),patch -p1)

$(FAST_FUNC_SDC): $(FAST_DIR)/constraints.stamp $(ECO_FUNC_SDC)
	rm -rf $(FAST_DIR)/constraints
	mkdir -p $(FAST_DIR)/constraints
	cp $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) $(FAST_DIR)/constraints/
	cd $(FAST_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(FAST_SDC_PATCH)

$(FAST_SHIFT_SDC): $(FAST_FUNC_SDC)

$(FAST_DIR)/rtl.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(EDGEFIX_RTL_PATCH) $(LP_RTL_PATCH) $(FAST_RTL_PATCH),patch -p1)

$(FAST_DIR)/rtl/.done: $(FAST_DIR)/rtl.stamp
	rm -rf $(FAST_DIR)/rtl
	mkdir -p $(FAST_DIR)/rtl
	cp $(RTL_FILES) $(FAST_DIR)/rtl/
	cd $(FAST_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(EDGEFIX_RTL_PATCH)
	cd $(FAST_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(LP_RTL_PATCH)
	$(if $(FAST_RTL_PATCH),cd $(FAST_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(FAST_RTL_PATCH))
	@touch $@

$(FAST_RTL): $(FAST_DIR)/rtl/.done

# The grade's settings source the low-power settings, and its placement
# stage the spare cell script.
FAST_STAGE_FILES := flow/lp_settings.tcl flow/spare_cells.tcl

FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_FLOW_DIR) SYNTH_DIR=$(FAST_SYNTH_DIR) RTL_FILES="$(FAST_RTL)" \
            FUNC_SDC=$(FAST_FUNC_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) SLOW_LIBS="$(LP_SLOW_LIBS)" FAST_LIBS="$(LP_FAST_LIBS)" \
            DONT_USE="$(LP_DONT_USE)" STAGE_SETTINGS=flow/fast_settings.tcl STAGE_FILES="$(FAST_STAGE_FILES)"

.PHONY: fast_constraints fast_rtl fast_synth fast_place fast
fast_constraints: $(FAST_FUNC_SDC)

fast_rtl: $(FAST_DIR)/rtl/.done

fast_synth: $(FAST_DIR)/rtl/.done $(FAST_FUNC_SDC)
	$(FAST_MAKE) synth

fast_place: $(FAST_DIR)/rtl/.done $(FAST_FUNC_SDC)
	$(FAST_MAKE) place

fast: $(FAST_DIR)/rtl/.done $(FAST_FUNC_SDC)
	$(FAST_MAKE) layout
	$(MAKE) --no-print-directory $(FAST_DIR)/final.gds $(FAST_DIR)/routed.png

# As in the low-power revision, the ECO revision's repair and routing stages
# run once more on the routed database, in build/fast, against the data
# transition limit as sign-off's extraction reads it.
FAST_ECO_ENV := TOP=$(TOP) FLOW_DIR=$(FAST_DIR) NETLIST=$(FAST_NETLIST) FUNC_SDC=$(FAST_FUNC_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) \
                SLOW_LIBS="$(LP_SLOW_LIBS)" FAST_LIBS="$(LP_FAST_LIBS)" DONT_USE="$(LP_DONT_USE)" \
                STAGE_SETTINGS=flow/fast_settings.tcl

FAST_ECO_FILES := $(FAST_FUNC_SDC) flow/lp_settings.tcl flow/fast_settings.tcl

$(eval $(call revision_stage,$(FAST_DIR),FAST_ECO_ENV,$(FAST_ECO_FILES),12_eco_repair,eco_repair,$(FAST_FLOW_DIR)/final.odb,$(FAST_FLOW_DIR)/final.spef $(FAST_SHIFT_SDC),$(FAST_FLOW_DIR)/final.spef))
$(eval $(call revision_stage,$(FAST_DIR),FAST_ECO_ENV,$(FAST_ECO_FILES),13_eco_route,eco_route,$(FAST_DIR)/12_eco_repair.odb,,))
$(eval $(call revision_views,$(FAST_DIR),fast))

# ----------------------------------------------------------------------------
# Spare cells of the 1.2 GHz grade
# ----------------------------------------------------------------------------
# The placement stage lays out the groups where the grade's settings define
# them and lists them in spare_cells.txt. The check holds a routed DEF to that
# list: every spare at its place, its inputs on its group's tie, the
# dont_touch flag on every spare and tie net, which only the database
# carries, and every standard cell within the settings' reach of a group.

SPARES_DEF   ?= $(FAST_DIR)/final.def
SPARES_DB    ?= $(FAST_DIR)/final.odb
SPARES_LIST  ?= $(FAST_FLOW_DIR)/spare_cells.txt
SPARES_FLAGS := $(dir $(SPARES_DEF))dont_touch.txt
SPARES_TEST  := $(FAST_DIR)/test_check_spares
CHECK_SPARES := $(PYTHON) scripts/check_spares.py --settings flow/fast_settings.tcl --lef $(CELL_LEFS) $(MACRO_LEFS)

# dont_touch_list DATABASE LIST [INSTANCE WHOSE FLAG IS TAKEN OFF]
define dont_touch_list
	DONT_TOUCH_DB=$(1) DONT_TOUCH_OUT=$(2) DONT_TOUCH_CLEAR=$(3) \
	  $(PNR) $(PNR_LOG) $(2:.txt=.log) scripts/dont_touch_list.tcl > /dev/null
endef

.PHONY: check_spares test_check_spares
check_spares:
	$(call dont_touch_list,$(SPARES_DB),$(SPARES_FLAGS))
	$(CHECK_SPARES) --def $(SPARES_DEF) --list $(SPARES_LIST) --dont-touch $(SPARES_FLAGS) \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

# The check must pass the layout itself and fail three bad inputs: a copy of
# the DEF without the list's first group (its cells and tie net, with the
# section counts lowered), a copy with an input of the last group cut from
# its tie, and the flags of the database with the last group's XOR2 cell's
# flag taken off.
test_check_spares:
	@mkdir -p $(SPARES_TEST)
	$(call dont_touch_list,$(SPARES_DB),$(SPARES_TEST)/dont_touch.txt)
	@last=$$(awk '!/^#/ {group = $$1} END {print group}' $(SPARES_LIST)); \
	$(call dont_touch_list,$(SPARES_DB),$(SPARES_TEST)/flag_cleared.txt,spare_$${last}_xor2_0)
	@if ! $(CHECK_SPARES) --def $(SPARES_DEF) --list $(SPARES_LIST) --dont-touch $(SPARES_TEST)/dont_touch.txt \
	  > $(SPARES_TEST)/layout.log 2>&1; then \
	  cat $(SPARES_TEST)/layout.log; echo "test_check_spares: the check fails the layout itself"; exit 1; fi
	@first=$$(awk '!/^#/ {print $$1; exit}' $(SPARES_LIST)); \
	last=$$(awk '!/^#/ {group = $$1} END {print group}' $(SPARES_LIST)); \
	awk -v prefix=spare_$${first}_ 'FNR == 1 { pass++ } \
	  /^[A-Z]+ [0-9]+ ;/ { section = $$1; if (pass == 2 && (section in cut)) $$2 -= cut[section] } \
	  $$1 == "-" && index($$2, prefix) == 1 { skip = 1; if (pass == 1) cut[section]++ } \
	  skip { if (/;[ \t]*$$/) skip = 0; next } \
	  pass == 2' $(SPARES_DEF) $(SPARES_DEF) > $(SPARES_TEST)/group_removed.def; \
	sed -E "0,/ \( spare_$${last}_[a-z]+[0-9]*_[0-9]+ [A-Z][A-Z0-9]* \)/s///" $(SPARES_DEF) > $(SPARES_TEST)/input_cut.def; \
	for case in group_removed input_cut flag_cleared; do \
	  def=$(SPARES_TEST)/$$case.def; flags=$(SPARES_TEST)/dont_touch.txt; \
	  test $$case != flag_cleared || { def=$(SPARES_DEF); flags=$(SPARES_TEST)/flag_cleared.txt; }; \
	  if $(CHECK_SPARES) --def $$def --list $(SPARES_LIST) --dont-touch $$flags \
	    > $(SPARES_TEST)/$$case.log 2>&1; then \
	    cat $(SPARES_TEST)/$$case.log; echo "test_check_spares: the check passed $$case"; exit 1; fi; \
	  echo "$$case: $$(grep FAIL $(SPARES_TEST)/$$case.log | head -3)"; \
	done; \
	grep -q "^FAIL spares in place .*groups $$first:" $(SPARES_TEST)/group_removed.log && \
	grep -q "^FAIL inputs tied .*spare_$${last}_" $(SPARES_TEST)/input_cut.log && \
	grep -q "^FAIL dont_touch .*1 spare cells without it: spare_$${last}_xor2_0$$" $(SPARES_TEST)/flag_cleared.log || \
	  { echo "test_check_spares: a bad input failed for another reason"; exit 1; }
	@rm -f $(SPARES_TEST)/group_removed.def $(SPARES_TEST)/input_cut.def
	@echo "test_check_spares: the check passed the layout and failed all three bad inputs"

# ----------------------------------------------------------------------------
# Code-clip revision
# ----------------------------------------------------------------------------
# The grade with the reserved output codes kept off the stream and the
# handshake and error ports held low by the synchronized reset
# (specification, section 17), laid out afresh with the grade's flow,
# settings and constraints. Its RTL is the grade's with the code-clip and
# port reset patches applied.
#
#   codeclip_rtl      build/codeclip/rtl          patched copy of the RTL
#   codeclip_synth    build/codeclip/synth        its synthesis
#   codeclip_place    build/codeclip/flow         layout through detailed placement
#   codeclip          build/codeclip/final.*      the whole layout, the repair and
#                                                 routing stages, GDS and pictures
#   codeclip_points   build/codeclip_points       RTL sweep against the grade

CODECLIP_DIR        := $(BUILD)/codeclip
CODECLIP_RTL_PATCH  := designs/gummite_dde_codeclip.patch
CODECLIP_RESET_PATCH := designs/gummite_dde_codeclip_reset.patch
CODECLIP_RTL        := $(patsubst rtl/%,$(CODECLIP_DIR)/rtl/%,$(RTL_FILES))
CODECLIP_SYNTH_DIR  := $(CODECLIP_DIR)/synth
CODECLIP_NETLIST    := $(CODECLIP_SYNTH_DIR)/$(TOP).v

$(CODECLIP_DIR)/rtl.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(EDGEFIX_RTL_PATCH) $(LP_RTL_PATCH) $(FAST_RTL_PATCH) $(CODECLIP_RTL_PATCH) $(CODECLIP_RESET_PATCH),patch -p1)

$(CODECLIP_DIR)/rtl/.done: $(CODECLIP_DIR)/rtl.stamp
	rm -rf $(CODECLIP_DIR)/rtl
	mkdir -p $(CODECLIP_DIR)/rtl
	cp $(RTL_FILES) $(CODECLIP_DIR)/rtl/
	cd $(CODECLIP_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(EDGEFIX_RTL_PATCH)
	cd $(CODECLIP_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(LP_RTL_PATCH)
	$(if $(FAST_RTL_PATCH),cd $(CODECLIP_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(FAST_RTL_PATCH))
	cd $(CODECLIP_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(CODECLIP_RTL_PATCH)
	cd $(CODECLIP_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(CODECLIP_RESET_PATCH)
	@touch $@

$(CODECLIP_RTL): $(CODECLIP_DIR)/rtl/.done

.PHONY: codeclip_rtl codeclip_synth codeclip_place codeclip
codeclip_rtl: $(CODECLIP_DIR)/rtl/.done

codeclip_synth: $(CODECLIP_DIR)/rtl/.done $(FAST_FUNC_SDC)
	$(CODECLIP_MAKE) synth

# The grade's layout flow, stages and settings on the code-clip RTL, with the
# grade's constraints, in build/codeclip/flow, and the ECO revision's repair
# and routing stages once more on the routed database, as in the grade
CODECLIP_FLOW_DIR := $(CODECLIP_DIR)/flow

CODECLIP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(CODECLIP_FLOW_DIR) SYNTH_DIR=$(CODECLIP_SYNTH_DIR) \
                RTL_FILES="$(CODECLIP_RTL)" FUNC_SDC=$(FAST_FUNC_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) SLOW_LIBS="$(LP_SLOW_LIBS)" \
                FAST_LIBS="$(LP_FAST_LIBS)" DONT_USE="$(LP_DONT_USE)" STAGE_SETTINGS=flow/fast_settings.tcl \
                STAGE_FILES="$(FAST_STAGE_FILES)"

codeclip_place: $(CODECLIP_DIR)/rtl/.done $(FAST_FUNC_SDC)
	$(CODECLIP_MAKE) place

CODECLIP_ECO_ENV := TOP=$(TOP) FLOW_DIR=$(CODECLIP_DIR) NETLIST=$(CODECLIP_NETLIST) FUNC_SDC=$(FAST_FUNC_SDC) \
                    SHIFT_SDC=$(FAST_SHIFT_SDC) SLOW_LIBS="$(LP_SLOW_LIBS)" FAST_LIBS="$(LP_FAST_LIBS)" \
                    DONT_USE="$(LP_DONT_USE)" STAGE_SETTINGS=flow/fast_settings.tcl

$(eval $(call revision_stage,$(CODECLIP_DIR),CODECLIP_ECO_ENV,$(FAST_ECO_FILES),12_eco_repair,eco_repair,$(CODECLIP_FLOW_DIR)/final.odb,$(CODECLIP_FLOW_DIR)/final.spef $(FAST_SHIFT_SDC),$(CODECLIP_FLOW_DIR)/final.spef))
$(eval $(call revision_stage,$(CODECLIP_DIR),CODECLIP_ECO_ENV,$(FAST_ECO_FILES),13_eco_route,eco_route,$(CODECLIP_DIR)/12_eco_repair.odb,,))

# The memory clock buffers of a tree net with a pin over clock_split_slew at
# SS move to a copy of that net's driver placed beside the driver, and the
# stage fails on any clock pin still over it (flow/clock_split.tcl)
CODECLIP_SPLIT_ENV := $(subst STAGE_SETTINGS=flow/fast_settings.tcl,STAGE_SETTINGS=flow/codeclip_settings.tcl,$(CODECLIP_ECO_ENV))

$(eval $(call revision_stage,$(CODECLIP_DIR),CODECLIP_SPLIT_ENV,$(FAST_ECO_FILES) flow/codeclip_settings.tcl,14_clock_split,clock_split,$(CODECLIP_DIR)/13_eco_route.odb,$(CODECLIP_DIR)/13_eco_route.spef,$(CODECLIP_DIR)/13_eco_route.spef))
$(eval $(call revision_views,$(CODECLIP_DIR),codeclip,14_clock_split))

codeclip: $(CODECLIP_DIR)/rtl/.done $(FAST_FUNC_SDC)
	$(CODECLIP_MAKE) layout
	$(MAKE) --no-print-directory $(CODECLIP_DIR)/final.gds $(CODECLIP_DIR)/routed.png

# The README's picture: the code-clip revision's routed picture at 1,000
# pixels wide
.PHONY: readme_picture
readme_picture: $(CODECLIP_DIR)/routed.png
	convert $< -resize 1000x runs/layout.png

# Bench, coverage and mutants on the code-clip RTL, and the memory clock
# gating check with its hazard assertions, which the change must leave as
# they are on the grade
CODECLIP_DESIGN          := designs/gummite_dde_codeclip.json
CODECLIP_SIGNOFF_CONFIG  := signoff/$(TOP)_codeclip.toml

.PHONY: mutants_codeclip gating_check_codeclip
mutants_codeclip: $(CODECLIP_DIR)/rtl/.done $(FAST_FUNC_SDC)
	signoff run $(CODECLIP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_mutants_codeclip -j $(MUTANT_JOBS)

gating_check_codeclip:
	$(MAKE) --no-print-directory gating_check GATING_DESIGN=$(CODECLIP_DESIGN) GATING_RTL=$(CODECLIP_DIR)/rtl/.done \
	  GATING_DIR=$(BUILD)/gating_check_codeclip GATING_TARGET=gating_check_codeclip

# Compare points that differ between the grade's RTL and the code-clip RTL,
# both synthesized as the references of the equivalence checks, which must be
# those of designs/gummite_dde_codeclip_points.txt: the four bit 0 registers
# of the lane and beat registers that the code rule feeds, and the three
# ports that the synchronized reset gates.
CODECLIP_POINTS_DIR  := $(BUILD)/codeclip_points
CODECLIP_POINTS_LIST := designs/gummite_dde_codeclip_points.txt

$(CODECLIP_POINTS_DIR)/%: THREADS = 4

$(CODECLIP_POINTS_DIR)/codeclip_reference.v: $(CODECLIP_DIR)/rtl/.done tools/tools.mk flow/kit.mk
	@mkdir -p $(CODECLIP_POINTS_DIR)
	$(SYNTH_REF_LP) -o $@ --findings $(CODECLIP_POINTS_DIR)/codeclip_reference.findings $(CODECLIP_RTL) \
	  2>&1 | tee $(CODECLIP_POINTS_DIR)/codeclip_reference.log

$(CODECLIP_POINTS_DIR)/points.tsv: $(BUILD)/fast_points/fast_reference.v $(CODECLIP_POINTS_DIR)/codeclip_reference.v \
                                   tools/equiv_rtl_points.py
	$(EQUIV_RTL_POINTS) --libs $(LP_SLOW_LIBS) $(MACRO_LIBS) --dir $(CODECLIP_POINTS_DIR)/sweep \
	  --golden $(FAST_POINTS_DIR)/fast_reference.v --candidate $(CODECLIP_POINTS_DIR)/codeclip_reference.v --out $@

.PHONY: codeclip_points
codeclip_points: $(CODECLIP_POINTS_DIR)/points.tsv
	$(PYTHON) scripts/check_lp_points.py --points $< --allowed $(CODECLIP_POINTS_LIST) --out $(CODECLIP_POINTS_DIR)/points.txt \
	  --compare "the code-clip RTL against the grade's RTL"

# The judgement must fail on the allowed list without frame_error, so that
# an output that differs off the list is seen, and on the sweep with one
# point undecided.
CODECLIP_POINTS_BAD := $(CODECLIP_POINTS_DIR)/bad

.PHONY: test_codeclip_points
test_codeclip_points: $(CODECLIP_POINTS_DIR)/points.tsv
	@mkdir -p $(CODECLIP_POINTS_BAD)
	grep -v '^output *frame_error ' $(CODECLIP_POINTS_LIST) > $(CODECLIP_POINTS_BAD)/list_short.txt
	sed 's/^# undecided 0$$/# undecided 1/' $< > $(CODECLIP_POINTS_BAD)/undecided.tsv
	@if $(PYTHON) scripts/check_lp_points.py --points $< --allowed $(CODECLIP_POINTS_BAD)/list_short.txt \
	  --out $(CODECLIP_POINTS_BAD)/list_short.out > $(CODECLIP_POINTS_BAD)/list_short.log 2>&1; then \
	  echo "test_codeclip_points: a differing frame_error off the list passed"; exit 1; fi
	@grep -F 'outside the allowed list: frame_error' $(CODECLIP_POINTS_BAD)/list_short.log || \
	  { echo "test_codeclip_points: the short list failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/check_lp_points.py --points $(CODECLIP_POINTS_BAD)/undecided.tsv --allowed $(CODECLIP_POINTS_LIST) \
	  --out $(CODECLIP_POINTS_BAD)/undecided.out > $(CODECLIP_POINTS_BAD)/undecided.log 2>&1; then \
	  echo "test_codeclip_points: an undecided sweep passed"; exit 1; fi
	@grep -F '1 points undecided' $(CODECLIP_POINTS_BAD)/undecided.log || \
	  { echo "test_codeclip_points: the undecided sweep failed for another reason"; exit 1; }
	@echo "test_codeclip_points: the judgement failed an output off the list and an undecided point"

# ----------------------------------------------------------------------------
# 1.2 GHz grade: RTL checks against the low-power revision
# ----------------------------------------------------------------------------
# The grade's RTL is the low-power revision's until a patch of its own is
# committed. The RTL checks of the grade run only where the two differ: the
# sign-off bench and mutants on the grade's RTL, its gating check, and the
# RTL sweep against the low-power RTL, whose differing points must all be
# listed in designs/gummite_dde_fast_points.txt.
#
#   fast_rtl_checks  the three checks below, where the RTL differs
#   mutants_fast     the bench, coverage and mutants on the grade's RTL
#   fast_points      build/fast_points/points.txt, the sweep judged

FAST_POINTS_DIR  := $(BUILD)/fast_points
FAST_POINTS_LIST := designs/gummite_dde_fast_points.txt

$(FAST_POINTS_DIR)/%: THREADS = 4

$(FAST_POINTS_DIR)/fast_reference.v: $(FAST_DIR)/rtl/.done tools/tools.mk flow/kit.mk
	@mkdir -p $(FAST_POINTS_DIR)
	$(SYNTH_REF_LP) -o $@ --findings $(FAST_POINTS_DIR)/fast_reference.findings $(FAST_RTL) \
	  2>&1 | tee $(FAST_POINTS_DIR)/fast_reference.log

$(FAST_POINTS_DIR)/points.tsv: $(LP_POINTS_DIR)/lp_reference.v $(FAST_POINTS_DIR)/fast_reference.v \
                               tools/equiv_rtl_points.py
	$(EQUIV_RTL_POINTS) --libs $(LP_SLOW_LIBS) $(MACRO_LIBS) --dir $(FAST_POINTS_DIR)/sweep \
	  --golden $(LP_POINTS_DIR)/lp_reference.v --candidate $(FAST_POINTS_DIR)/fast_reference.v --out $@

.PHONY: fast_rtl_checks mutants_fast fast_points
fast_points: $(FAST_POINTS_DIR)/points.tsv
	$(PYTHON) scripts/check_lp_points.py --points $< --allowed $(FAST_POINTS_LIST) --out $(FAST_POINTS_DIR)/points.txt \
	  --compare "the grade's RTL against the low-power RTL"

mutants_fast: $(FAST_DIR)/rtl/.done $(FAST_FUNC_SDC)
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_mutants_fast -j $(MUTANT_JOBS)

fast_rtl_checks: $(FAST_DIR)/rtl/.done $(LP_DIR)/rtl/.done
	@if diff -r -q -x .done $(LP_DIR)/rtl $(FAST_DIR)/rtl; then \
	  echo "fast_rtl_checks: the grade's RTL equals the low-power revision's, whose checks cover it"; \
	else \
	  $(MAKE) --no-print-directory mutants_fast gating_check_fast fast_points; \
	fi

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
	$(PYTHON) model/make_cases.py --revision edgefix --out tests/cases_edgefix
	$(PYTHON) model/make_cases.py --revision codeclip --out tests/cases_codeclip

# The model's self-checks must pass. With --wrong each check is given its
# deliberately wrong input, and the run exits 0 only when every check fails.
check_model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/check_model.py --wrong
	$(PYTHON) model/check_model.py --revision edgefix
	$(PYTHON) model/check_model.py --revision edgefix --wrong
	$(PYTHON) model/check_model.py --revision codeclip
	$(PYTHON) model/check_model.py --revision codeclip --wrong

# Flat frames over every last cell size in both revisions (about 15 minutes
# on four processes; not part of CI)
.PHONY: sweep_flat
sweep_flat:
	cd model && $(PYTHON) sweep_flat.py --processes 4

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

MUTANT_JOBS ?= 8

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_mutants -j $(MUTANT_JOBS)

# The edge-fix revision's bench (with the flat edge run) and mutants, on its
# patched RTL
EDGEFIX_SIGNOFF_CONFIG := signoff/$(TOP)_edgefix.toml
LP_SIGNOFF_CONFIG      := signoff/$(TOP)_lp.toml
.PHONY: mutants_edgefix test_flatedge_release
mutants_edgefix: $(EDGEFIX_DIR)/rtl/.done
	signoff run $(EDGEFIX_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_mutants_edgefix -j $(MUTANT_JOBS)

# The low-power revision's bench and mutants, on its patched RTL
.PHONY: mutants_lp
mutants_lp: $(LP_DIR)/rtl/.done
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff_mutants_lp -j $(MUTANT_JOBS)

# The flat edge run on the release 1.0 RTL must fail on the flat frame
# property, which the bench checks without the model. It runs the release
# bench, compiled here with the kit's model of the RVT clock gate, since CI
# leaves out the mutant run that also builds it when that run's inputs are
# unchanged.
FLATEDGE_DIR   := $(BUILD)/flatedge_release
FLATEDGE_BENCH := $(FLATEDGE_DIR)/obj/bench
FLATEDGE_MODELS := $(GATING_MODELS) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(FLATEDGE_DIR)/bench.stamp: FORCE
	$(call stamp,tb/gummite_dde_tb_pkg.sv tb/gummite_dde_tb.sv $(RTL_FILES) $(FLATEDGE_MODELS),$(SIM_VERILATE))

$(FLATEDGE_BENCH): $(FLATEDGE_DIR)/bench.stamp
	rm -rf $(FLATEDGE_DIR)/obj
	$(SIM_VERILATE) --Mdir $(FLATEDGE_DIR)/obj --top-module gummite_dde_tb -o bench -Itb \
	  tb/gummite_dde_tb_pkg.sv tb/gummite_dde_tb.sv $(RTL_FILES) $(FLATEDGE_MODELS) > $(FLATEDGE_DIR)/build.log 2>&1 || \
	  { tail -20 $(FLATEDGE_DIR)/build.log; exit 1; }

test_flatedge_release: $(FLATEDGE_BENCH)
	$(FLATEDGE_BENCH) +verilator+seed+1 +test=flatedge +cases=tests/cases_edgefix +error_limit=1000000 \
	  +period_ns=1 > $(BUILD)/flatedge_release.log 2>&1 || true
	@grep -E '^flat frames: worst error' $(BUILD)/flatedge_release.log
	@grep -q '^BENCH FAIL' $(BUILD)/flatedge_release.log && ! grep -q '^BENCH PASS' $(BUILD)/flatedge_release.log || \
	  { echo "test_flatedge_release: release 1.0 passed the flat edge run"; exit 1; }
	@grep -q 'pixels differ from the curve value' $(BUILD)/flatedge_release.log || \
	  { echo "test_flatedge_release: it failed, but not on the flat frame property"; exit 1; }
	@echo "test_flatedge_release: release 1.0 fails the flat edge run, as expected"

# The codes case with the code rule must fail on the grade's RTL and on its
# final netlist, with messages that name both reserved codes, because the
# grade sends them. The RTL runs in the gating check's bench top, which holds
# the model of the clock gate cell. The netlist runs four-state from X on the
# kit's cell models and the memory models, as the own checks run netlists.
CODES_DIR      := $(BUILD)/codes_dev/grade
CODES_NETLIST  ?= $(FAST_DIR)/final.v
CODES_PLUSARGS := +test=codes +code_clip +cases=$(CURDIR)/tests/cases_codeclip +period_ns=0.833 +error_limit=1000000
CODES_FILES     = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(FAST_DESIGN)")); \
                  print(" ".join(d["bench"]["files"] + d["files"]))')

# codes_verdict LOG RUN
define codes_verdict
	@grep -q '^BENCH FAIL' $(1) && ! grep -q '^BENCH PASS' $(1) || \
	  { echo "test_codes_grade: the $(2) did not end with BENCH FAIL alone"; exit 1; }
	@for code in 0x0000 0xffff; do grep -m1 "reserved code $$code" $(1) | cut -c1-160 || \
	  { echo "test_codes_grade: the $(2) failed, but no message names $$code"; exit 1; }; done
endef

# grade_runs TARGET DIR NETLIST PLUSARGS LOG: the run on the grade's RTL in
# the gating check's bench top and on a netlist, logs DIR/rtl/LOG and
# DIR/netlist/LOG
define grade_runs
	@test -f $(3) || { echo "$(1): no $(3)"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)/rtl $(2)/netlist
	$(SIM_VERILATE) --Mdir $(2)/rtl/obj --top-module gating_check -o gating_check -Itb scripts/gating_check.sv \
	  $(CODES_FILES) $(GATING_MODELS) > $(2)/rtl/build.log 2>&1 || { tail -20 $(2)/rtl/build.log; exit 1; }
	timeout 600 $(2)/rtl/obj/gating_check +verilator+seed+1 $(4) > $(2)/rtl/$(5) 2>&1 || true
	$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import gate_sim; \
	  netlist = gate_sim.Netlist("$(3)"); \
	  gate_sim.prepare(netlist, "$(2)/netlist/netlist.v"); \
	  models = gate_sim.cell_models("$(PLATFORM_DIR)") + "$(MEMORY_MODELS)".split(); \
	  missing = gate_sim.missing_models(netlist, models); \
	  missing and sys.exit("$(1): no model for %s" % missing[:8]); \
	  files = models + ["$(2)/netlist/netlist.v"] + "$(SCAN_FRAME_BENCH)".split(); \
	  status, seconds = gate_sim.simulate("timeout 1200 $(SIM_GATE) $(4)", "gummite_dde_tb", files, \
	                                      "$(2)/netlist", "$(5)"); \
	  print("$(1): netlist run exit %d in %.0f s" % (status, seconds))'
endef

.PHONY: test_codes_grade
test_codes_grade: $(FAST_DIR)/rtl/.done
	$(call grade_runs,test_codes_grade,$(CODES_DIR),$(CODES_NETLIST),$(CODES_PLUSARGS),codes.log)
	$(call codes_verdict,$(CODES_DIR)/rtl/codes.log,grade's RTL)
	$(call codes_verdict,$(CODES_DIR)/netlist/codes.log,grade's final netlist)
	@echo "test_codes_grade: the grade's RTL and final netlist fail the codes case on both reserved codes, as expected"

# The grade's reset run with the reset entry sequence must fail on the
# grade's RTL and on its final netlist, and on nothing else, with messages
# that name each of the three ports and a transfer on each stream at the
# third edge with rst_n low, because the grade's port registers clear one
# edge after the synchronized reset rises.
RESET_ENTRY_DIR      := $(BUILD)/reset_entry_dev/grade
RESET_ENTRY_NETLIST  ?= $(FAST_DIR)/final.v
RESET_ENTRY_PLUSARGS := +test=reset +reset_entry +cases=$(CURDIR)/tests/cases_edgefix +period_ns=0.833 \
                        +error_limit=1000000
RESET_ENTRY_EDGE     := at the 3rd edge with rst_n low

# reset_entry_verdict LOG RUN
define reset_entry_verdict
	@grep -q '^BENCH FAIL' $(1) && ! grep -q '^BENCH PASS' $(1) || \
	  { echo "test_reset_entry_grade: the $(2) did not end with BENCH FAIL alone"; exit 1; }
	@for port in s_axis_tready m_axis_tvalid frame_error; do grep -m1 "$$port is high $(RESET_ENTRY_EDGE)" $(1) || \
	  { echo "test_reset_entry_grade: the $(2) failed, but no message names $$port"; exit 1; }; done
	@for stream in input output; do grep -m1 "$$stream transfer $(RESET_ENTRY_EDGE)" $(1) || \
	  { echo "test_reset_entry_grade: the $(2) failed, but no message names an $$stream transfer"; exit 1; }; done
	@! grep '^ERROR' $(1) | grep -v "$(RESET_ENTRY_EDGE)" || \
	  { echo "test_reset_entry_grade: the $(2) also failed on the errors above"; exit 1; }
endef

.PHONY: test_reset_entry_grade
test_reset_entry_grade: $(FAST_DIR)/rtl/.done
	$(call grade_runs,test_reset_entry_grade,$(RESET_ENTRY_DIR),$(RESET_ENTRY_NETLIST),$(RESET_ENTRY_PLUSARGS),reset_entry.log)
	$(call reset_entry_verdict,$(RESET_ENTRY_DIR)/rtl/reset_entry.log,grade's RTL)
	$(call reset_entry_verdict,$(RESET_ENTRY_DIR)/netlist/reset_entry.log,grade's final netlist)
	@echo "test_reset_entry_grade: the grade's RTL and final netlist fail the reset entry sequence on all three ports, as expected"

early: $(PLACED).odb
	$(SIGNOFF) --early $(PLACED).def --out $(BUILD)/signoff_early

# All six revisions from the committed files: the base layout, the ECO on
# it, the edge-fix ECO on that, the low-power layout, the 1.2 GHz grade and
# the code-clip change on the grade, then for each configuration the sign-off command, the long steps' times and
# the own checks of its layout. Every step runs, and the target fails if any
# of them failed. SIGNOFF_FLAGS=--release gives the release run.
#
# Six sign-offs one after another take about six hours, so they run two at
# a time at SIGNOFF_PAIR_JOBS threads each, a long one beside a short one:
# the grade with the base, the low-power revision with the ECO revision, and
# the code-clip revision with the edge-fix revision. The short one
# starts SIGNOFF_PAIR_DELAY seconds after the long one, because a run's
# first 17 minutes hold its memory peak (21 GB of the machine's 47 GB for
# the grade at seven threads), and later it holds under 10 GB.
ECO_SIGNOFF_CONFIG  := signoff/$(TOP)_eco.toml
FAST_SIGNOFF_CONFIG := signoff/$(TOP)_fast.toml
SIGNOFF_JOBS        ?= 8
SIGNOFF_PAIR_JOBS   ?= 7
SIGNOFF_PAIR_DELAY  ?= 1080
SIGNOFF_FLAGS       ?=
SIGNOFF_LOG         := $(BUILD)/signoff_steps.log

# signoff_step NAME COMMAND
define signoff_step
	@echo "== $(1)"; start=$$(date +%s); if $(2); then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $(1) ($$(( ($$(date +%s) - start) / 60 )) min, $$(date -u -d @$$start +%H:%M)-$$(date -u +%H:%M) UTC)" >> $(SIGNOFF_LOG)
endef

.PHONY: signoff signoff_base signoff_eco signoff_edgefix signoff_lp signoff_fast signoff_codeclip
signoff:
	@mkdir -p $(BUILD)
	@rm -f $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory layout eco edgefix lp fast codeclip_synth codeclip
	$(MAKE) --no-print-directory -j 2 signoff_fast signoff_base SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) \
	  SIGNOFF_DELAY_base=$(SIGNOFF_PAIR_DELAY)
	$(MAKE) --no-print-directory -j 2 signoff_lp signoff_eco SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) \
	  SIGNOFF_DELAY_eco=$(SIGNOFF_PAIR_DELAY)
	$(MAKE) --no-print-directory -j 2 signoff_codeclip signoff_edgefix SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) \
	  SIGNOFF_DELAY_edgefix=$(SIGNOFF_PAIR_DELAY)
	@cat $(SIGNOFF_LOG)
	@! grep -q '^FAIL' $(SIGNOFF_LOG)

signoff_base:
	@sleep $(or $(SIGNOFF_DELAY_base),0)
	$(call signoff_step,base sign-off,$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,base step times,$(PYTHON) scripts/step_times.py --run $(BUILD)/signoff/$(TOP) \
	  --config $(SIGNOFF_CONFIG) --out $(BUILD)/step_times_base.txt > /dev/null)
	$(call signoff_step,base own checks,$(MAKE) --no-print-directory own_checks CHECK_NETLIST=$(FLOW_DIR)/final.v \
	  CHECK_DEF=$(FLOW_DIR)/final.def CHECK_DIR=$(BUILD)/own_checks_base)

signoff_eco:
	@sleep $(or $(SIGNOFF_DELAY_eco),0)
	$(call signoff_step,ECO sign-off,signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,ECO step times,$(PYTHON) scripts/step_times.py --run $(BUILD)/signoff/$(TOP)_eco \
	  --config $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/step_times_eco.txt > /dev/null)
	$(call signoff_step,ECO own checks,$(MAKE) --no-print-directory own_checks check_eco_targets \
	  CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_DEF=$(ECO_DIR)/final.def CHECK_DIR=$(BUILD)/own_checks_eco \
	  HOLD_LIMIT_PCT=$(ECO_HOLD_LIMIT_PCT))

signoff_edgefix:
	@sleep $(or $(SIGNOFF_DELAY_edgefix),0)
	$(call signoff_step,edge-fix sign-off,signoff run $(EDGEFIX_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,edge-fix step times,$(PYTHON) scripts/step_times.py --run $(BUILD)/signoff/$(TOP)_edgefix \
	  --config $(EDGEFIX_SIGNOFF_CONFIG) --out $(BUILD)/step_times_edgefix.txt > /dev/null)
	$(call signoff_step,edge-fix own checks,$(MAKE) --no-print-directory own_checks check_edgefix_targets \
	  CHECK_NETLIST=$(EDGEFIX_DIR)/final.v CHECK_DEF=$(EDGEFIX_DIR)/final.def CHECK_DIR=$(BUILD)/own_checks_edgefix \
	  HOLD_LIMIT_PCT=$(ECO_HOLD_LIMIT_PCT))
	$(call signoff_step,edge-fix compare points,$(MAKE) --no-print-directory edgefix_points)

signoff_lp:
	$(call signoff_step,low-power sign-off,signoff run $(LP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,low-power step times,$(PYTHON) scripts/step_times.py --run $(BUILD)/signoff/$(TOP)_lp \
	  --config $(LP_SIGNOFF_CONFIG) --out $(BUILD)/step_times_lp.txt > /dev/null)
	$(call signoff_step,low-power own checks,$(MAKE) --no-print-directory own_checks CHECK_NETLIST=$(LP_DIR)/final.v \
	  CHECK_DEF=$(LP_DIR)/final.def CHECK_START=$(LP_FLOW_DIR)/4_scan.def CHECK_CHAINS=$(LP_FLOW_DIR)/scan_chains.txt \
	  CHECK_DIR=$(BUILD)/own_checks_lp HOLD_LIMIT_PCT=$(ECO_HOLD_LIMIT_PCT))
	$(call signoff_step,low-power scan frame,$(MAKE) --no-print-directory scan_frame CHECK_NETLIST=$(LP_DIR)/final.v \
	  CHECK_CHAINS=$(LP_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(BUILD)/own_checks_lp)
	$(call signoff_step,low-power gating check,$(MAKE) --no-print-directory gating_check)
	$(call signoff_step,low-power compare points,$(MAKE) --no-print-directory lp_points)

signoff_fast:
	$(call signoff_step,grade sign-off,signoff run $(FAST_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,grade step times,$(PYTHON) scripts/step_times.py --run $(BUILD)/signoff/$(TOP)_fast \
	  --config $(FAST_SIGNOFF_CONFIG) --out $(BUILD)/step_times_fast.txt > /dev/null)
	$(call signoff_step,grade own checks,$(MAKE) --no-print-directory own_checks CHECK_NETLIST=$(FAST_DIR)/final.v \
	  CHECK_DEF=$(FAST_DIR)/final.def CHECK_START=$(FAST_FLOW_DIR)/4_scan.def CHECK_CHAINS=$(FAST_FLOW_DIR)/scan_chains.txt \
	  CHECK_DIR=$(BUILD)/own_checks_fast HOLD_LIMIT_PCT=$(ECO_HOLD_LIMIT_PCT))
	$(call signoff_step,grade scan frame,$(MAKE) --no-print-directory scan_frame CHECK_NETLIST=$(FAST_DIR)/final.v \
	  CHECK_CHAINS=$(FAST_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(BUILD)/own_checks_fast SCAN_FRAME_PERIOD=0.833)
	$(call signoff_step,grade spare cells,$(MAKE) --no-print-directory check_spares SPARES_DEF=$(FAST_DIR)/final.def \
	  SPARES_LIST=$(FAST_FLOW_DIR)/spare_cells.txt)
	$(call signoff_step,grade gating check,$(MAKE) --no-print-directory gating_check_fast)
	$(call signoff_step,grade compare points,$(MAKE) --no-print-directory fast_points)

# The code-clip revision: its sign-off, then the own checks of its layout
# against the grade's routed database (no cell moved), the scan frame at
# 833 ps, the spares left, the gating check, the compare points, the codes
# case on the grade, the GDS comparison with its mask list and the DRC windows
# of the change's nets against the runs made so far.
signoff_codeclip:
	@sleep $(or $(SIGNOFF_DELAY_codeclip),0)
	$(call signoff_step,code-clip sign-off,signoff run $(CODECLIP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call signoff_step,code-clip step times,$(PYTHON) scripts/step_times.py --run $(BUILD)/signoff/$(TOP)_codeclip \
	  --config $(CODECLIP_SIGNOFF_CONFIG) --out $(BUILD)/step_times_codeclip.txt > /dev/null)
	$(call signoff_step,code-clip own checks,$(MAKE) --no-print-directory own_checks \
	  CHECK_NETLIST=$(CODECLIP_DIR)/final.v CHECK_DEF=$(CODECLIP_DIR)/final.def CHECK_START=$(CODECLIP_FLOW_DIR)/4_scan.def \
	  CHECK_CHAINS=$(CODECLIP_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(BUILD)/own_checks_codeclip HOLD_LIMIT_PCT=$(ECO_HOLD_LIMIT_PCT))
	$(call signoff_step,code-clip scan frame,$(MAKE) --no-print-directory scan_frame CHECK_NETLIST=$(CODECLIP_DIR)/final.v \
	  CHECK_CHAINS=$(CODECLIP_FLOW_DIR)/scan_chains.txt CHECK_DIR=$(BUILD)/own_checks_codeclip SCAN_FRAME_PERIOD=0.833 \
	  SCAN_FRAME_CASES=tests/cases_codeclip SCAN_FRAME_PLUSARGS=+code_clip)
	$(call signoff_step,code-clip spare cells,$(MAKE) --no-print-directory check_spares SPARES_DEF=$(CODECLIP_DIR)/final.def \
	  SPARES_DB=$(CODECLIP_DIR)/final.odb SPARES_LIST=$(CODECLIP_FLOW_DIR)/spare_cells.txt)
	$(call signoff_step,code-clip gating check,$(MAKE) --no-print-directory gating_check_codeclip)
	$(call signoff_step,code-clip compare points,$(MAKE) --no-print-directory codeclip_points)
	$(call signoff_step,code-clip clock-path transitions,$(MAKE) --no-print-directory clock_slew CLOCK_SLEW_REVISION=codeclip)
	$(call signoff_step,code-clip clock-path transitions' bad inputs,$(MAKE) --no-print-directory test_clock_slew CLOCK_SLEW_REVISION=codeclip)
	$(call signoff_step,code-clip compare points' bad inputs,$(MAKE) --no-print-directory test_codeclip_points)
	$(call signoff_step,codes case on the grade,$(MAKE) --no-print-directory test_codes_grade)
	$(call signoff_step,reset entry on the grade,$(MAKE) --no-print-directory test_reset_entry_grade)

# The step-time table on a made-up run folder: a 26-minute activity run
# passes at patience 3 and fails at patience 1, and a run with no wall time
# fails.
STEP_TEST := $(BUILD)/test_step_times
.PHONY: test_step_times
test_step_times:
	@rm -rf $(STEP_TEST) && mkdir -p $(STEP_TEST)/run/activity
	@echo '{"name": "made-up", "verdict": "PASS", "version": "test", "checks": {"power": {"status": "pass", "seconds": 1600}}}' \
	  > $(STEP_TEST)/run/report.json
	@echo 'bench +verilator+seed+1 +test=workload' > $(STEP_TEST)/run/activity/run.log.cmd
	@echo '- Verilator: $$finish at 6ms; walltime 1566.587 s; speed 4.5 us/s' > $(STEP_TEST)/run/activity/run.log
	$(PYTHON) scripts/step_times.py --run $(STEP_TEST)/run --config signoff/$(TOP).toml --patience 3 > $(STEP_TEST)/good.log
	@if $(PYTHON) scripts/step_times.py --run $(STEP_TEST)/run --config signoff/$(TOP).toml --patience 1 \
	  > $(STEP_TEST)/short.log; then echo "test_step_times: patience 1 was not failed"; exit 1; fi
	@echo 'bench +verilator+seed+1 +test=workload' > $(STEP_TEST)/run/activity/lost.log.cmd
	@if $(PYTHON) scripts/step_times.py --run $(STEP_TEST)/run --config signoff/$(TOP).toml --patience 3 \
	  > $(STEP_TEST)/lost.log; then echo "test_step_times: a run with no log was not failed"; exit 1; fi
	@echo "test_step_times: PASS (patience 3 passes, patience 1 and a lost run fail)"

# Continuous integration: function, the flow through placement, its proof,
# the early constraint check and the floorplan targets.
CI_STEPS := check_model ci_mutants test_frozen_runs test_flatedge_release gating_check test_gating_check gating_check_codeclip fast_rtl_checks test_lp_points place equiv \
  early test_check_floorplan check_netlist own_checks test_own_checks test_step_times

# The bench, coverage and mutants of the four RTL revisions (base, edge-fix,
# low-power and code-clip) are CI's longest steps. A revision's run is made
# only when one of its inputs (configuration and included limits, design
# file, RTL and patches, bench folder and case data, models) or the version
# of the sign-off command, the simulator or Verilator differs from the
# committed record of a run that passed on them (tests/frozen_runs.txt,
# written by make frozen_record); scripts/frozen_runs.py says for each
# revision why it runs or not. The runs that are made share CI_CORES
# threads evenly, side by side.
FROZEN_RECORD    := tests/frozen_runs.txt
FROZEN_DIR       := $(BUILD)/frozen
FROZEN_REVISIONS := base edgefix lp codeclip
CI_CORES         ?= 15
FROZEN           := $(PYTHON) scripts/frozen_runs.py --root . --record $(FROZEN_RECORD) \
                    --tool "signoff --version" --tool "$(SIM_VERSION)" --tool "verilator --version"

FROZEN_TARGET_base      := mutants
FROZEN_CONFIG_base      := $(SIGNOFF_CONFIG)
FROZEN_PATCHES_base     :=
FROZEN_REPORT_base      := $(BUILD)/signoff_mutants
FROZEN_TARGET_edgefix   := mutants_edgefix
FROZEN_CONFIG_edgefix   := $(EDGEFIX_SIGNOFF_CONFIG)
FROZEN_PATCHES_edgefix  := $(EDGEFIX_RTL_PATCH)
FROZEN_REPORT_edgefix   := $(BUILD)/signoff_mutants_edgefix
FROZEN_TARGET_lp        := mutants_lp
FROZEN_CONFIG_lp        := $(LP_SIGNOFF_CONFIG)
FROZEN_PATCHES_lp       := $(EDGEFIX_RTL_PATCH) $(LP_RTL_PATCH)
FROZEN_REPORT_lp        := $(BUILD)/signoff_mutants_lp
FROZEN_TARGET_codeclip  := mutants_codeclip
FROZEN_CONFIG_codeclip  := $(CODECLIP_SIGNOFF_CONFIG)
FROZEN_PATCHES_codeclip := $(EDGEFIX_RTL_PATCH) $(LP_RTL_PATCH) $(FAST_RTL_PATCH) $(CODECLIP_RTL_PATCH) $(CODECLIP_RESET_PATCH)
FROZEN_REPORT_codeclip  := $(BUILD)/signoff_mutants_codeclip

frozen_args = --revision $(1) --target $(FROZEN_TARGET_$(1)) --config $(FROZEN_CONFIG_$(1)) \
              --patches $(FROZEN_PATCHES_$(1))

.PHONY: ci ci_mutants frozen_record
ci_mutants: $(EDGEFIX_DIR)/rtl/.done $(LP_DIR)/rtl/.done $(CODECLIP_DIR)/rtl/.done $(FAST_FUNC_SDC)
	@mkdir -p $(FROZEN_DIR)
	@runs=""; \
	$(foreach r,$(FROZEN_REVISIONS),if $(FROZEN) decide $(call frozen_args,$(r)); then :; else runs="$$runs ci_run_$(r)"; fi;) \
	count=$$(echo $$runs | wc -w); \
	if [ $$count -eq 0 ]; then echo "ci_mutants: no revision's run is due"; exit 0; fi; \
	jobs=$$(( $(CI_CORES) / count )); \
	echo "ci_mutants: $$count runs side by side at $$jobs threads each:$$runs"; \
	$(MAKE) --no-print-directory -j $$count $$runs MUTANT_JOBS=$$jobs

ci_run_%:
	@$(FROZEN) inputs $(call frozen_args,$*) --out $(FROZEN_DIR)/$*.before
	@$(MAKE) --no-print-directory $(FROZEN_TARGET_$*) > $(FROZEN_DIR)/$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF) ' $(FROZEN_DIR)/$*.log | sed 's/^/$*: /'; \
	if [ $$status -ne 0 ]; then tail -20 $(FROZEN_DIR)/$*.log; exit $$status; fi
	@$(FROZEN) entry $(call frozen_args,$*) --before $(FROZEN_DIR)/$*.before \
	  --report $(FROZEN_REPORT_$*)/report.json --log $(FROZEN_DIR)/$*.log --out $(FROZEN_DIR)/$*.entry || true

# The decision must make a run on a copy of the record with one file digest
# of the base revision changed, and on one whose base verdict is a failure.
.PHONY: test_frozen_runs
test_frozen_runs: $(EDGEFIX_DIR)/rtl/.done
	@mkdir -p $(FROZEN_DIR)
	@awk '!done && /^file / {sub(/[0-9a-f]{64}/, sprintf("%064d", 0)); done = 1} 1' $(FROZEN_RECORD) \
	  > $(FROZEN_DIR)/digest_changed.txt
	@sed '0,/^verdict  SIGNOFF PARTIAL/s//verdict  SIGNOFF FAIL/' $(FROZEN_RECORD) > $(FROZEN_DIR)/verdict_failed.txt
	@for case in digest_changed verdict_failed; do \
	  if $(PYTHON) scripts/frozen_runs.py --root . --record $(FROZEN_DIR)/$$case.txt --tool "signoff --version" \
	    --tool "$(SIM_VERSION)" --tool "verilator --version" decide $(call frozen_args,base) > $(FROZEN_DIR)/$$case.log; then \
	    echo "test_frozen_runs: the base run was skipped on $$case"; exit 1; fi; cat $(FROZEN_DIR)/$$case.log; done
	@grep -q ' differs' $(FROZEN_DIR)/digest_changed.log && grep -q 'verdict is not a pass' $(FROZEN_DIR)/verdict_failed.log || \
	  { echo "test_frozen_runs: a bad record was refused for another reason"; exit 1; }
	@echo "test_frozen_runs: a changed digest and a failed verdict each make the run"

# The committed record, from this checkout's passing runs (make ci_mutants
# first) or the entries of the record that still match the inputs
frozen_record:
	@mkdir -p $(FROZEN_DIR)
	$(foreach r,$(FROZEN_REVISIONS),$(FROZEN) select $(call frozen_args,$(r)) --candidate $(FROZEN_DIR)/$(r).entry \
	  --out $(FROZEN_DIR)/$(r).selected &&) \
	$(FROZEN) write --blocks $(foreach r,$(FROZEN_REVISIONS),$(FROZEN_DIR)/$(r).selected) --out $(FROZEN_RECORD)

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
MOVED_LIMIT_PCT    := 3
ECO_HOLD_LIMIT_PCT := 10
MEMORY_MODELS  := models/fakeram_256x128.v models/fakeregfile_128x64.v

GATE_SIM_ARGS  = --platform $(PLATFORM_DIR) --models $(MEMORY_MODELS) --simulator '$(SIM_GATE)'
SCAN_FLUSH     = $(PYTHON) scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) $(GATE_SIM_ARGS)
RESET_XCHECK   = $(PYTHON) scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) --interface doc/interface.rst $(GATE_SIM_ARGS)
CHECK_TARGETS  = $(PYTHON) scripts/check_targets.py --settings flow/settings.tcl --outline flow/outline.tcl \
                 --pins flow/pin_order.txt --slvt-limit $(SLVT_LIMIT_PCT)

.PHONY: check_netlist scan_flush reset_xcheck check_targets check_eco_targets own_checks test_own_checks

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

# The ECO layout against the routed base: moved share, frozen cells and pins,
# and the ECO revision's hold buffer limit
ECO_DEF        ?= $(BUILD)/eco/final.def
ECO_NETLIST    ?= $(BUILD)/eco/final.v
BASE_DEF       ?= $(FLOW_DIR)/final.def

check_eco_targets:
	$(CHECK_TARGETS) --def $(ECO_DEF) --netlist $(ECO_NETLIST) --start $(CHECK_START) --base $(BASE_DEF) \
	  --moved-limit $(MOVED_LIMIT_PCT) --hold-limit $(ECO_HOLD_LIMIT_PCT)

# The edge-fix layout against the routed ECO revision, with the functional
# change's allowed list: the cone's cells may be added and removed
EDGEFIX_DEF     ?= $(EDGEFIX_DIR)/final.def
EDGEFIX_NETLIST_FINAL ?= $(EDGEFIX_DIR)/final.v

.PHONY: check_edgefix_targets
check_edgefix_targets:
	$(CHECK_TARGETS) --def $(EDGEFIX_DEF) --netlist $(EDGEFIX_NETLIST_FINAL) --start $(CHECK_START) \
	  --base $(ECO_DEF) --allowed $(EDGEFIX_DIR)/allowed.tsv --moved-limit $(MOVED_LIMIT_PCT) \
	  --hold-limit $(ECO_HOLD_LIMIT_PCT)

# Each check must fail on its bad input, and for the fault put in: a chain
# cut in its middle, one active register flop loaded with the wrong reset
# bit, a small layout over the Vt and hold buffer limits, and an ECO layout
# with a flop moved, 3 of 39 cells moved and a clock buffer resized, and a
# functional ECO layout that removes a cell its allowed list does not name.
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
	$(call expect_failure,check_eco_targets_bad,FAIL frozen flip-flops .* moved,$(CHECK_TARGETS) \
	  --def tests/cases/bad_eco.def --netlist tests/cases/bad_eco.v --start tests/cases/bad_eco.def \
	  --base tests/cases/bad_eco_base.def --moved-limit $(MOVED_LIMIT_PCT) --hold-limit $(ECO_HOLD_LIMIT_PCT))
	@grep "FAIL moved instances" $(CHECK_DIR)/check_eco_targets_bad.log || { \
	  echo "check_eco_targets_bad: the moved share was not rejected"; exit 1; }
	@grep "FAIL frozen clock tree .*clkbuf_leaf_0_clk_core" $(CHECK_DIR)/check_eco_targets_bad.log || { \
	  echo "check_eco_targets_bad: the resized clock buffer was not rejected"; exit 1; }
	$(call expect_failure,check_edgefix_targets_bad,FAIL only allowed changes .*u_logic_6_c,$(CHECK_TARGETS) \
	  --def tests/cases_edgefix/bad_edgefix.def --netlist tests/cases_edgefix/bad_edgefix.v \
	  --start tests/cases_edgefix/bad_edgefix.def --base tests/cases/bad_eco_base.def \
	  --allowed tests/cases_edgefix/bad_edgefix_allowed.tsv --moved-limit $(MOVED_LIMIT_PCT) \
	  --hold-limit $(ECO_HOLD_LIMIT_PCT))

# Random data shifted through every chain, a reset, and one run of the locked
# testbench on the same netlist, for example on the low-power revision
#   make scan_frame CHECK_NETLIST=build/lp/final.v CHECK_CHAINS=build/lp/flow/scan_chains.txt
# The workload takes about 5 minutes, a case run such as flat about 15 s.
SCAN_FRAME_CASES  ?= tests/cases_edgefix
SCAN_FRAME_TEST   ?= workload
SCAN_FRAME_SEED   ?= 1
SCAN_FRAME_PERIOD ?= 1.0
SCAN_FRAME_PLUSARGS ?=
SCAN_FRAME_BENCH  := tb/gummite_dde_tb_pkg.sv tb/gummite_dde_tb.sv
SCAN_FRAME = $(PYTHON) scripts/scan_frame.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) $(GATE_SIM_ARGS) \
             --bench $(SCAN_FRAME_BENCH) --cases $(SCAN_FRAME_CASES) --seed $(SCAN_FRAME_SEED) \
             --period-ns $(SCAN_FRAME_PERIOD) $(addprefix --plusarg ,$(SCAN_FRAME_PLUSARGS))

.PHONY: scan_frame test_scan_frame
scan_frame:
	$(SCAN_FRAME) --test $(SCAN_FRAME_TEST) --out $(CHECK_DIR)/scan_frame

# Each bad input must fail for the fault put in: a chain cut in its middle, a
# slice bank clock gate with its test enable tied low, and one expected beat
# of the first frame changed. The flat case keeps the three runs short.
test_scan_frame:
	$(call expect_failure,scan_frame_cut,FAIL chain 5:,$(SCAN_FRAME) --test flat --cut-chain 5 \
	  --out $(CHECK_DIR)/scan_frame_cut)
	$(call expect_failure,scan_frame_gate,FAIL memory u_pixel_path.u_slice_bank_0.u_ram clk:,$(SCAN_FRAME) \
	  --test flat --stop-test-enable u_pixel_path.u_slice_bank_0.u_ram --out $(CHECK_DIR)/scan_frame_gate)
	$(call expect_failure,scan_frame_beat,^ERROR .*output beat 100 of section 0,$(SCAN_FRAME) --test flat \
	  --corrupt-beat 100 --out $(CHECK_DIR)/scan_frame_beat)

# ----------------------------------------------------------------------------
# Clock structure record
# ----------------------------------------------------------------------------

# Tree, insertion delay and scan enable figures of a routed database, one
# corner a session. For another database, for example
#   make clock_report CLOCK_DATABASE=build/eco/final.odb CLOCK_SPEF=build/eco/final.spef \
#     CLOCK_RECORD=runs/NN_eco_clock_structure.txt
CLOCK_DATABASE ?= $(FLOW_DIR)/final.odb
CLOCK_SPEF     ?= $(FLOW_DIR)/final.spef
CLOCK_SDC      ?= $(FUNC_SDC)
CLOCK_DIR      ?= $(BUILD)/clock_report
CLOCK_RECORD   ?= runs/05_clock_structure.txt

# clock_corner CORNER SUFFIX
define clock_corner
	$(PNR_ENV) STAGE_INPUT=$(CLOCK_DATABASE) STAGE_OUTPUT=$(CLOCK_DIR)/$(2) CLOCK_CORNER=$(1) \
	  CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_FIGURES=$(CLOCK_DIR)/$(2).tsv \
	  $(PNR) $(PNR_LOG) $(CLOCK_DIR)/$(2).log scripts/clock_report.tcl > /dev/null
endef

.PHONY: clock_report
clock_report:
	@for file in $(CLOCK_DATABASE) $(CLOCK_SPEF) $(CLOCK_SDC); do \
	  test -f $$file || { echo "clock_report: no $$file"; exit 1; }; done
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/SS.tsv $(CLOCK_DIR)/TT.tsv $(CLOCK_DIR)/FF.tsv
	$(call clock_corner,slow,SS)
	$(call clock_corner,typical,TT)
	$(call clock_corner,fast,FF)
	$(PYTHON) scripts/clock_report.py --figures $(CLOCK_DIR)/SS.tsv $(CLOCK_DIR)/TT.tsv $(CLOCK_DIR)/FF.tsv \
	  --database $(CLOCK_DATABASE) --out $(CLOCK_RECORD) \
	  --command "make clock_report CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC)"

# ----------------------------------------------------------------------------
# Path, transition and channel records of a routed layout
# ----------------------------------------------------------------------------
# Both read a routed database as it stands and never rebuild it, so they run
# on the ECO database too, for example
#   make worst_paths PATHS_DATABASE=build/eco/final.odb PATHS_SPEF=build/eco/final.spef
# A % in PATHS_SPEF stands for the corner name (SS, TT or FF).

PATHS_DATABASE   ?= $(FLOW_DIR)/final.odb
PATHS_SPEF       ?= $(FLOW_DIR)/final.spef
PATHS_FUNC_SDC   ?= $(FUNC_SDC)
PATHS_SHIFT_SDC  ?= $(SHIFT_SDC)
PATHS_SIGNOFF    ?=
PATHS_DIR        ?= $(BUILD)/paths
PATHS_REPORT     ?= runs/05_worst_paths.txt
PATHS_CENSUS     ?= runs/05_transitions.txt
CHANNEL_DATABASE ?= $(FLOW_DIR)/final.odb
CHANNEL_REPORT   ?= runs/05_channel_usage.txt

.PHONY: worst_paths channel_usage
worst_paths channel_usage: THREADS = 4

worst_paths:
	@test -f $(PATHS_DATABASE) || { echo "worst_paths: no $(PATHS_DATABASE)"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/func_*.tsv $(PATHS_DIR)/shift_*.tsv
	@for corner in SS TT FF; do for mode in func shift; do \
	  if [ $$mode = func ]; then sdc=$(PATHS_FUNC_SDC); else sdc=$(PATHS_SHIFT_SDC); fi; \
	  echo "worst_paths: $$mode $$corner"; \
	  PATHS_DATABASE=$(PATHS_DATABASE) PATHS_SPEF=$(subst %,$$corner,$(PATHS_SPEF)) PATHS_SDC=$$sdc \
	  PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_OUTPUT=$(PATHS_DIR)/$${mode}_$$corner \
	  $(PNR) $(PNR_LOG) $(PATHS_DIR)/$${mode}_$$corner.log scripts/worst_paths.tcl > /dev/null || exit 1; \
	done; done
	$(PYTHON) scripts/worst_paths.py --sessions $(PATHS_DIR) --paths $(PATHS_REPORT) --transitions $(PATHS_CENSUS) \
	  $(if $(PATHS_SIGNOFF),--signoff $(PATHS_SIGNOFF)) \
	  --command 'make worst_paths PATHS_DATABASE=$(PATHS_DATABASE) PATHS_SPEF=$(PATHS_SPEF)$(if $(PATHS_SIGNOFF), PATHS_SIGNOFF=$(PATHS_SIGNOFF))$(if $(filter-out $(FUNC_SDC),$(PATHS_FUNC_SDC)), PATHS_FUNC_SDC=$(PATHS_FUNC_SDC))$(if $(filter-out $(SHIFT_SDC),$(PATHS_SHIFT_SDC)), PATHS_SHIFT_SDC=$(PATHS_SHIFT_SDC))'

channel_usage:
	@test -f $(CHANNEL_DATABASE) || { echo "channel_usage: no $(CHANNEL_DATABASE)"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	CHANNEL_DATABASE=$(CHANNEL_DATABASE) CHANNEL_OUTPUT=$(CHANNEL_REPORT) \
	  CHANNEL_COMMAND='make channel_usage CHANNEL_DATABASE=$(CHANNEL_DATABASE)' \
	  $(PNR) $(PNR_LOG) $(PATHS_DIR)/channel_usage.log scripts/channel_usage.tcl > /dev/null

# ----------------------------------------------------------------------------
# Path families
# ----------------------------------------------------------------------------
# The worst path of each family in FAMILY_LIST, split into the parts that
# add up to its slack, one session a corner. Without FAMILY_SPEF the
# database is timed as the placement stage times it, on its wire estimate
# with ideal clocks, and with it on the extracted wiring with propagated
# clocks. A % in FAMILY_SPEF stands for the corner name. For example
#   make path_families FAMILY_DATABASE=build/lp/final.odb FAMILY_SPEF=build/lp/final.spef \
#     FAMILY_SDC=build/eco/constraints/func.sdc FAMILY_CORNERS="SS FF" FAMILY_CHECKS="setup hold" \
#     FAMILY_DIR=build/path_families_lp FAMILY_RECORD=build/path_families_lp/record.txt
# A family whose pattern matches nothing, or whose objects no path joins,
# fails the target.

FAMILY_DATABASE     ?= $(FAST_FLOW_DIR)/7_place.odb
FAMILY_SPEF         ?=
FAMILY_SDC          ?= $(FAST_FUNC_SDC)
FAMILY_CORNERS      ?= SS
FAMILY_CHECKS       ?= setup
FAMILY_SLOW_LIBS    ?= $(LP_SLOW_LIBS)
FAMILY_TYPICAL_LIBS ?= $(subst _SS_,_TT_,$(FAMILY_SLOW_LIBS))
FAMILY_FAST_LIBS    ?= $(subst _SS_,_FF_,$(FAMILY_SLOW_LIBS))
FAMILY_LIST         ?= flow/path_families.txt
FAMILY_DIR          ?= $(BUILD)/path_families
FAMILY_RECORD       ?= runs/16_fast_measure.txt
FAMILY_VARIABLES    := FAMILY_DATABASE FAMILY_SPEF FAMILY_SDC FAMILY_CORNERS FAMILY_CHECKS FAMILY_SLOW_LIBS \
                       FAMILY_TYPICAL_LIBS FAMILY_FAST_LIBS FAMILY_LIST FAMILY_DIR FAMILY_RECORD
FAMILY_COMMAND       = $(strip make path_families $(foreach name,$(FAMILY_VARIABLES),$(if $(filter command line,$(origin $(name))),\
                       $(name)=$(if $(findstring $(space),$($(name))),"$($(name))",$($(name))))))

.PHONY: path_families test_path_families lp_worst_paths fast_worst_paths codeclip_worst_paths
path_families test_path_families lp_worst_paths fast_worst_paths codeclip_worst_paths: THREADS = 4

path_families:
	@for file in $(FAMILY_DATABASE) $(FAMILY_SDC) $(FAMILY_LIST) $(foreach corner,$(FAMILY_CORNERS),$(subst %,$(corner),$(FAMILY_SPEF))); do \
	  test -f $$file || { echo "path_families: no $$file"; exit 1; }; done
	@mkdir -p $(FAMILY_DIR)
	@rm -rf $(foreach corner,$(FAMILY_CORNERS),$(FAMILY_DIR)/$(corner) $(FAMILY_DIR)/$(corner).tsv)
	@for corner in $(FAMILY_CORNERS); do \
	  echo "path_families: $$corner"; \
	  SLOW_LIBS="$(FAMILY_SLOW_LIBS)" TYPICAL_LIBS="$(FAMILY_TYPICAL_LIBS)" FAST_LIBS="$(FAMILY_FAST_LIBS)" \
	  FAMILY_DATABASE=$(FAMILY_DATABASE) FAMILY_SPEF=$(subst %,$$corner,$(FAMILY_SPEF)) FAMILY_SDC=$(FAMILY_SDC) \
	  FAMILY_CORNER=$$corner FAMILY_CHECKS="$(FAMILY_CHECKS)" FAMILY_LIST=$(FAMILY_LIST) \
	  FAMILY_OUTPUT=$(FAMILY_DIR)/$$corner \
	  $(PNR) $(PNR_LOG) $(FAMILY_DIR)/$$corner.log scripts/path_families.tcl > /dev/null || exit 1; \
	  if grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(FAMILY_DIR)/$$corner.log; then \
	    echo "path_families: a constraint matches nothing at $$corner"; exit 1; fi; \
	done
	$(PYTHON) scripts/path_families.py --sessions $(FAMILY_DIR) --corners $(FAMILY_CORNERS) --list $(FAMILY_LIST) \
	  --out $(FAMILY_RECORD) --command '$(FAMILY_COMMAND)'

# A list with a pattern that matches nothing and a family that no path
# joins, and a good session with one arrival moved by 1 ps and another cut
# short, must each fail with its own message.
FAMILY_TEST := $(BUILD)/path_families_test
FAMILY_GOOD := slice_product_from_scale | -from u_frame_control.slice_scale* \
               -to u_pixel_path.u_coordinates.slice_product_*_s2*/D | scale operand of the slice range product

# family_test NAME PATTERN COMMAND
define family_test
	@if $(3) > $(FAMILY_TEST)/$(1).log 2>&1; then \
	  echo "test_path_families: $(1) was not failed"; cat $(FAMILY_TEST)/$(1).log; exit 1; fi
	@grep -E '$(2)' $(FAMILY_TEST)/$(1).log || { \
	  echo "test_path_families: $(1) failed, but not on the fault put in"; tail -5 $(FAMILY_TEST)/$(1).log; exit 1; }
endef

test_path_families:
	@rm -rf $(FAMILY_TEST) && mkdir -p $(FAMILY_TEST)
	@{ echo '$(FAMILY_GOOD)'; \
	  echo 'no_such_register | -from u_pixel_path.u_coordinates.no_such_register* -to u_pixel_path.u_splat.weight_s5*/D | nothing'; \
	  echo 'no_such_path | -from u_frame_control.slice_scale* -to u_pixel_path.u_splat.weighted_s6*/D | no path'; \
	} > $(FAMILY_TEST)/bad_list.txt
	$(call family_test,bad_list,no_such_register: -from u_pixel_path.u_coordinates.no_such_register\* matches nothing,\
	  $(MAKE) --no-print-directory path_families FAMILY_LIST=$(FAMILY_TEST)/bad_list.txt FAMILY_DIR=$(FAMILY_TEST)/bad \
	  FAMILY_RECORD=$(FAMILY_TEST)/bad.txt)
	@grep -F 'no_such_path: no setup path' $(FAMILY_TEST)/bad_list.log || { \
	  echo "test_path_families: the family that no path joins was not failed"; exit 1; }
	@echo '$(FAMILY_GOOD)' > $(FAMILY_TEST)/good_list.txt
	$(MAKE) --no-print-directory path_families FAMILY_LIST=$(FAMILY_TEST)/good_list.txt FAMILY_DIR=$(FAMILY_TEST)/good \
	  FAMILY_RECORD=$(FAMILY_TEST)/good.txt > $(FAMILY_TEST)/good.log 2>&1 || { tail -5 $(FAMILY_TEST)/good.log; exit 1; }
	@cp -r $(FAMILY_TEST)/good $(FAMILY_TEST)/moved
	@awk -F '\t' -v OFS='\t' '{ line[NR] = $$0; if ($$1 == "point") last = NR } \
	  END { for (i = 1; i <= NR; i++) { if (i == last) { $$0 = line[i]; $$8 += 1; line[i] = $$0 } print line[i] } }' \
	  $(FAMILY_TEST)/good/SS.tsv > $(FAMILY_TEST)/moved/SS.tsv
	$(call family_test,moved,the parts add to,$(PYTHON) scripts/path_families.py --sessions $(FAMILY_TEST)/moved \
	  --corners SS --list $(FAMILY_TEST)/good_list.txt --out $(FAMILY_TEST)/moved.txt)
	@cp -r $(FAMILY_TEST)/good $(FAMILY_TEST)/cut
	@grep -v '^end$$' $(FAMILY_TEST)/good/SS.tsv > $(FAMILY_TEST)/cut/SS.tsv
	$(call family_test,cut,ends before the session did,$(PYTHON) scripts/path_families.py --sessions $(FAMILY_TEST)/cut \
	  --corners SS --list $(FAMILY_TEST)/good_list.txt --out $(FAMILY_TEST)/cut.txt)
	@echo "test_path_families: a pattern that matches nothing, a family without a path, a moved arrival and a" \
	  "cut session each failed"

# Worst path records of the low-power revision's, the grade's and the
# code-clip revision's routed layouts, each with its own constraints and views, compared with the
# sign-off run of the same layout.
LP_PATHS_DIR := $(BUILD)/path_families_lp_paths

# worst_paths_of TARGET DATABASE FUNC_SDC SHIFT_SDC FOLDER RECORD SIGNOFF_RUN
define worst_paths_of
$(1):
	@for file in $(2).odb $(2).spef $(3) $(4); do \
	  test -f $$$$file || { echo "$(1): no $$$$file"; exit 1; }; done
	@mkdir -p $(5)
	@rm -f $(5)/func_*.tsv $(5)/shift_*.tsv
	@for corner in SS TT FF; do for mode in func shift; do \
	  if [ $$$$mode = func ]; then sdc=$(3); else sdc=$(4); fi; \
	  echo "$(1): $$$$mode $$$$corner"; \
	  SLOW_LIBS="$$(LP_SLOW_LIBS)" TYPICAL_LIBS="$$(LP_TYPICAL_LIBS)" FAST_LIBS="$$(LP_FAST_LIBS)" \
	  PATHS_DATABASE=$(2).odb PATHS_SPEF=$(2).spef PATHS_SDC=$$$$sdc \
	  PATHS_CORNER=$$$$corner PATHS_MODE=$$$$mode PATHS_OUTPUT=$(5)/$$$${mode}_$$$$corner \
	  $$(PNR) $$(PNR_LOG) $(5)/$$$${mode}_$$$$corner.log scripts/worst_paths.tcl > /dev/null || exit 1; \
	done; done
	@test -f $(7)/report.json || { echo "$(1): no sign-off run in $(7)"; exit 1; }
	$$(PYTHON) scripts/worst_paths.py --sessions $(5) --paths $(6).txt \
	  --transitions $(6).transitions.txt --signoff $(7) --command 'make $(1)'
endef

$(eval $(call worst_paths_of,lp_worst_paths,$(LP_DIR)/final,$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(LP_PATHS_DIR),runs/14_lp_worst_paths,$(BUILD)/signoff/$(TOP)_lp))
$(eval $(call worst_paths_of,fast_worst_paths,$(FAST_DIR)/final,$(FAST_FUNC_SDC),$(FAST_SHIFT_SDC),$(BUILD)/path_families_fast_paths,runs/16_fast_worst_paths,$(BUILD)/signoff/$(TOP)_fast))
$(eval $(call worst_paths_of,codeclip_worst_paths,$(CODECLIP_DIR)/final,$(FAST_FUNC_SDC),$(FAST_SHIFT_SDC),$(BUILD)/path_families_codeclip_paths,runs/20_codeclip_worst_paths,$(BUILD)/signoff/$(TOP)_codeclip))

# ----------------------------------------------------------------------------
# Drop shares of the memories
# ----------------------------------------------------------------------------
# Static drop of both rails on a routed database in three cases: every
# instance at the workload power of the sign-off run DROP_SIGNOFF with the
# memories priced as sign-off prices them (view power plus the per-macro
# figure), at their view power alone, and at zero. The record is written in
# every case, and the target fails when the first case does not come within
# DROP_TOLERANCE points of that run's drop on a rail, because the shares
# then say nothing about sign-off's figure. On the base layout VSS misses.
DROP_DATABASE  ?= $(FLOW_DIR)/final.odb
DROP_SIGNOFF   ?= $(BUILD)/signoff_full
DROP_DIR       ?= $(BUILD)/drop_work
DROP_RECORD    ?= runs/05_drop_share.txt
DROP_SUPPLY    := 0.70
DROP_TOLERANCE := 0.05
DROP_ARGS       = --work $(DROP_DIR) --bumps signoff/$(TOP)_bumps.toml --limits signoff/$(TOP).limits.toml \
                  --macros '$(MACRO_NAMES)' --supply $(DROP_SUPPLY)

.PHONY: drop_share
drop_share: THREADS = 4
drop_share:
	@for file in $(DROP_DATABASE) $(DROP_SIGNOFF)/report.json $(DROP_SIGNOFF)/power/instances.tsv; do \
	  test -f $$file || { echo "drop_share: no $$file"; exit 1; }; done
	@mkdir -p $(DROP_DIR)
	$(PYTHON) scripts/drop_share.py prepare $(DROP_ARGS) --power $(DROP_SIGNOFF)/power/instances.tsv
	$(PNR_ENV) STAGE_INPUT=$(DROP_DATABASE) STAGE_OUTPUT=$(DROP_DIR)/session DROP_DIR=$(DROP_DIR) \
	  DROP_POWER=$(DROP_SIGNOFF)/power/instances.tsv DROP_SUPPLY=$(DROP_SUPPLY) \
	  $(PNR) $(PNR_LOG) $(DROP_DIR)/session.log scripts/drop_share.tcl > /dev/null
	$(PYTHON) scripts/drop_share.py report $(DROP_ARGS) --signoff $(DROP_SIGNOFF) --database $(DROP_DATABASE) \
	  --tolerance $(DROP_TOLERANCE) --out $(DROP_RECORD) \
	  --command 'make drop_share DROP_DATABASE=$(DROP_DATABASE) DROP_SIGNOFF=$(DROP_SIGNOFF)'

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views of each revision are written from its routed database as it
# stands, which these targets never rebuild, so its layout must be complete
# first. Every name carries the revision, such as gummite_dde_base_SS.lib.
#
#   handoff_base           views of the base revision
#   handoff_eco            views of the ECO revision, with its patched SDC
#   handoff_edgefix        views of the edge-fix revision, with the ECO SDC
#   handoff_lp             views of the low-power revision, with the ECO SDC
#   handoff_fast           views of the 1.2 GHz grade, with its own SDC
#   handoff_codeclip       views of the code-clip revision, with the grade's SDC
#   handoff                all six, after checking that every database exists,
#                          and their LEF pin blocks compared with the base's
#   handoff_timing_base    the base views timed alone and compared with the
#                          sign-off run HANDOFF_SIGNOFF_base of their layout
#   handoff_timing_eco     the same for the ECO views
#   handoff_timing_edgefix the same for the edge-fix views
#   handoff_timing_lp      the same for the low-power views
#   handoff_timing_fast    the same for the grade's views
#   handoff_timing_codeclip the same for the code-clip views
#   test_handoff_timing    the comparison must fail on a wrong port delay

HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_RUN       := $(HANDOFF_DIR)/run
HANDOFF_REVISIONS := base eco edgefix lp fast codeclip

# Routed database (final.odb, .def, .v, .gds) and constraint folder of each revision
HANDOFF_DB_base   ?= $(FLOW_DIR)/final
HANDOFF_SDC_base  ?= constraints
HANDOFF_DB_eco    ?= $(BUILD)/eco/final
HANDOFF_SDC_eco   ?= $(BUILD)/eco/constraints
HANDOFF_DB_edgefix  ?= $(BUILD)/edgefix/final
HANDOFF_SDC_edgefix ?= $(BUILD)/eco/constraints
HANDOFF_DB_lp     ?= $(LP_DIR)/final
HANDOFF_SDC_lp    ?= $(BUILD)/eco/constraints
HANDOFF_ENV_lp    := SLOW_LIBS="$(LP_SLOW_LIBS)" FAST_LIBS="$(LP_FAST_LIBS)" TYPICAL_LIBS="$(subst _SS_,_TT_,$(LP_SLOW_LIBS))"
HANDOFF_DB_fast   ?= $(FAST_DIR)/final
HANDOFF_SDC_fast  ?= $(FAST_DIR)/constraints
HANDOFF_ENV_fast  := $(HANDOFF_ENV_lp)
HANDOFF_DB_codeclip  ?= $(CODECLIP_DIR)/final
HANDOFF_SDC_codeclip ?= $(FAST_DIR)/constraints
HANDOFF_ENV_codeclip := $(HANDOFF_ENV_lp)

TYPICAL_LIBS      := $(subst _SS_,_TT_,$(SLOW_LIBS))
export TYPICAL_LIBS
HANDOFF_CORNER_SS := slow
HANDOFF_CORNER_TT := typical
HANDOFF_CORNER_FF := fast

# handoff_inputs REVISION
define handoff_inputs
	@for file in $(addprefix $(HANDOFF_DB_$(1)),.odb .def .v .gds) $(HANDOFF_SDC_$(1))/func.sdc $(HANDOFF_SDC_$(1))/shift.sdc; do \
	  test -f $$file || { echo "handoff_$(1): no $$file, so the $(1) revision has not been built"; exit 1; }; done
endef

# The kit has one set of extraction rules, so the three corners' SPEF files
# are the same extraction.
# handoff_spef REVISION
define handoff_spef
	HANDOFF_DEF=$(HANDOFF_DB_$(1)).def HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1)_SS.spef \
	  /usr/bin/time -f 'handoff_$(1) spef %e s %M kB' -o $(HANDOFF_RUN)/$(1)/spef.time \
	  $(EXTRACTOR) flow/handoff_spef.tcl > $(HANDOFF_RUN)/$(1)/spef.log 2>&1
	@cat $(HANDOFF_RUN)/$(1)/spef.time
	cp $(HANDOFF_DIR)/$(TOP)_$(1)_SS.spef $(HANDOFF_DIR)/$(TOP)_$(1)_TT.spef
	cp $(HANDOFF_DIR)/$(TOP)_$(1)_SS.spef $(HANDOFF_DIR)/$(TOP)_$(1)_FF.spef
endef

# Each SDC is the committed one with the sign-off procedure's picks written in,
# read at its own corner as sign-off reads it.
# handoff_sdc REVISION MODE CORNER
define handoff_sdc
	$(HANDOFF_ENV_$(1)) HANDOFF_CORNER=$(HANDOFF_CORNER_$(3)) HANDOFF_DB=$(HANDOFF_DB_$(1)).odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1)_$(3).spef \
	  HANDOFF_SOURCE_SDC=$(HANDOFF_SDC_$(1))/$(2).sdc HANDOFF_PICKS=$(HANDOFF_RUN)/$(1)/$(2)_$(3).picks \
	  HANDOFF_EFFECTIVE_SDC=$(HANDOFF_RUN)/$(1)/$(2)_$(3).effective.sdc \
	  $(PNR) $(PNR_LOG) $(HANDOFF_RUN)/$(1)/$(2)_$(3).log flow/handoff_sdc.tcl > /dev/null
	@if grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(HANDOFF_RUN)/$(1)/$(2)_$(3).log; then \
	  echo "handoff_$(1): a constraint of $(2) matches nothing at $(3)"; exit 1; fi
	$(PYTHON) flow/handoff_sdc.py --source $(HANDOFF_SDC_$(1))/$(2).sdc --picks $(HANDOFF_RUN)/$(1)/$(2)_$(3).picks \
	  --effective $(HANDOFF_RUN)/$(1)/$(2)_$(3).effective.sdc --mode $(2) --corner $(3) \
	  --database $(HANDOFF_DB_$(1)).odb --out $(HANDOFF_DIR)/$(TOP)_$(1)_$(2)_$(3).sdc
endef

# Only one corner's libraries are loaded in each session, because a timing
# view written beside other corners can take the slow clock-to-output. The
# view is written without the inputs' driving cell, because the top drives
# the ports with its own cells and times them itself.
# handoff_view REVISION CORNER LEF
define handoff_view
	grep -v '^ *set_driving_cell' $(HANDOFF_DIR)/$(TOP)_$(1)_func_$(2).sdc > $(HANDOFF_RUN)/$(1)/func_$(2)_without_driver.sdc
	$(PNR_ENV) $(HANDOFF_ENV_$(1)) FUNC_SDC=$(HANDOFF_RUN)/$(1)/func_$(2)_without_driver.sdc STAGE_INPUT=$(HANDOFF_DB_$(1)).odb \
	  STAGE_OUTPUT=$(HANDOFF_DIR)/$(TOP)_$(1)_$(2) HANDOFF_CORNER=$(HANDOFF_CORNER_$(2)) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).spef HANDOFF_LEF=$(3) \
	  /usr/bin/time -f 'handoff_$(1) $(2) %e s %M kB' -o $(HANDOFF_RUN)/$(1)/view_$(2).time \
	  $(PNR) $(PNR_LOG) $(HANDOFF_RUN)/$(1)/view_$(2).log flow/handoff.tcl > /dev/null
	@cat $(HANDOFF_RUN)/$(1)/view_$(2).time
endef

HANDOFF_TARGETS   := $(addprefix handoff_,$(HANDOFF_REVISIONS))

.PHONY: handoff $(HANDOFF_TARGETS)
handoff:
	$(call handoff_inputs,base)
	$(call handoff_inputs,eco)
	$(call handoff_inputs,edgefix)
	$(call handoff_inputs,lp)
	$(call handoff_inputs,fast)
	$(call handoff_inputs,codeclip)
	$(MAKE) --no-print-directory $(HANDOFF_TARGETS)
	$(MAKE) --no-print-directory handoff_pins

# The neighbours are built against the base revision's pins, so every
# revision's LEF must hold the same PIN blocks, byte for byte.
lef_pins = awk '/^ *PIN /{keep=1} keep{print} /^ *END /{if (keep && $$2 != "") keep=0}' $(1)

.PHONY: handoff_pins
handoff_pins:
	@$(call lef_pins,$(HANDOFF_DIR)/$(TOP)_base.lef) > $(HANDOFF_RUN)/base_pins.lef
	@test -s $(HANDOFF_RUN)/base_pins.lef || { echo "handoff_pins: no PIN block in the base LEF"; exit 1; }
	@for revision in $(filter-out base,$(HANDOFF_REVISIONS)); do \
	  $(call lef_pins,$(HANDOFF_DIR)/$(TOP)_$$revision.lef) > $(HANDOFF_RUN)/$${revision}_pins.lef; \
	  cmp -s $(HANDOFF_RUN)/base_pins.lef $(HANDOFF_RUN)/$${revision}_pins.lef || { \
	    echo "handoff_pins: the $$revision revision's LEF pins differ from the base's"; exit 1; }; \
	  echo "handoff_pins: $$revision pins equal the base's, $$(grep -c '^ *PIN ' $(HANDOFF_RUN)/base_pins.lef) PIN blocks"; \
	done

$(HANDOFF_TARGETS): handoff_%:
	$(call handoff_inputs,$*)
	@mkdir -p $(HANDOFF_RUN)/$*
	$(call handoff_spef,$*)
	$(call handoff_sdc,$*,func,SS)
	$(call handoff_sdc,$*,func,TT)
	$(call handoff_sdc,$*,func,FF)
	$(call handoff_sdc,$*,shift,SS)
	$(call handoff_sdc,$*,shift,TT)
	$(call handoff_sdc,$*,shift,FF)
	$(call handoff_view,$*,SS,$(HANDOFF_DIR)/$(TOP)_$*.lef)
	$(call handoff_view,$*,TT,)
	$(call handoff_view,$*,FF,)
	cp $(HANDOFF_DB_$*).v $(HANDOFF_DIR)/$(TOP)_$*.v
	cp $(HANDOFF_DB_$*).gds $(HANDOFF_DIR)/$(TOP)_$*.gds

# ----------------------------------------------------------------------------
# Hand-off timing against sign-off
# ----------------------------------------------------------------------------
# A session of the independent timer reads one mode and corner's views
# alone: the netlist, SPEF, the kit's and memories' Liberty and the SDC.
# Its slack and constraints are then compared with those of a sign-off run
# of the same layout, within HANDOFF_TOLERANCE_PS. The kit's sequential
# Liberty is read from a copy whose clock gate arcs are unconditional, or
# the timer leaves every gated register untimed in mode shift.

HANDOFF_LIBERTY      := $(HANDOFF_RUN)/liberty
handoff_timing_libs   = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_LIBS_SS      := $(call handoff_timing_libs,$(SLOW_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_TT      := $(call handoff_timing_libs,$(TYPICAL_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_FF      := $(call handoff_timing_libs,$(FAST_LIBS)) $(MACRO_LIBS)

# The low-power revision's LVT clock gates need the LVT sequential views
LP_TYPICAL_LIBS      := $(subst _SS_,_TT_,$(LP_SLOW_LIBS))
HANDOFF_LIBS_lp_SS   := $(call handoff_timing_libs,$(LP_SLOW_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_lp_TT   := $(call handoff_timing_libs,$(LP_TYPICAL_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_lp_FF   := $(call handoff_timing_libs,$(LP_FAST_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_fast_SS := $(HANDOFF_LIBS_lp_SS)
HANDOFF_LIBS_fast_TT := $(HANDOFF_LIBS_lp_TT)
HANDOFF_LIBS_fast_FF := $(HANDOFF_LIBS_lp_FF)
HANDOFF_LIBS_codeclip_SS := $(HANDOFF_LIBS_lp_SS)
HANDOFF_LIBS_codeclip_TT := $(HANDOFF_LIBS_lp_TT)
HANDOFF_LIBS_codeclip_FF := $(HANDOFF_LIBS_lp_FF)
handoff_libs          = $(or $(HANDOFF_LIBS_$(1)_$(2)),$(HANDOFF_LIBS_$(2)))

$(HANDOFF_LIBERTY)/%.lib: $(LIB_DIR)/%.lib scripts/handoff_liberty.py
	@mkdir -p $(HANDOFF_LIBERTY)
	$(PYTHON) scripts/handoff_liberty.py --liberty $< --out $@

HANDOFF_MODES        := func shift
HANDOFF_CORNERS      := SS TT FF
HANDOFF_TOLERANCE_PS ?= 3
HANDOFF_SIGNOFF_base ?= $(BUILD)/signoff/$(TOP)
HANDOFF_SIGNOFF_eco  ?= $(BUILD)/signoff/$(TOP)_eco
# Every record goes under build/, so that no step of a release changes a
# tracked file. runs/05_handoff_sdc.txt is the committed record, copied from
# here by hand when it is refreshed.
HANDOFF_RECORD_base  ?= $(HANDOFF_RUN)/base/compare.txt
HANDOFF_RECORD_eco   ?= $(HANDOFF_RUN)/eco/compare.txt
HANDOFF_SIGNOFF_edgefix ?= $(BUILD)/signoff/$(TOP)_edgefix
HANDOFF_RECORD_edgefix  ?= $(HANDOFF_RUN)/edgefix/compare.txt
HANDOFF_SIGNOFF_lp   ?= $(BUILD)/signoff/$(TOP)_lp
HANDOFF_RECORD_lp    ?= $(HANDOFF_RUN)/lp/compare.txt
HANDOFF_SIGNOFF_fast ?= $(BUILD)/signoff/$(TOP)_fast
HANDOFF_RECORD_fast  ?= $(HANDOFF_RUN)/fast/compare.txt
HANDOFF_SIGNOFF_codeclip ?= $(BUILD)/signoff/$(TOP)_codeclip
HANDOFF_RECORD_codeclip  ?= $(HANDOFF_RUN)/codeclip/compare.txt

# handoff_session REVISION MODE CORNER SDC OUTPUT
define handoff_session
	TOP=$(TOP) HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP)_$(1).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1)_$(3).spef HANDOFF_SDC=$(4) HANDOFF_OUTPUT=$(5) \
	  $(TIMER) scripts/handoff_timing.tcl > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }
endef

# handoff_timing_rule REVISION MODE CORNER
define handoff_timing_rule
$(HANDOFF_RUN)/$(1)/timing/$(2)_$(3).tsv: $(filter $(HANDOFF_LIBERTY)/%,$(call handoff_libs,$(1),$(3))) FORCE
	@mkdir -p $(HANDOFF_RUN)/$(1)/timing
	$(call handoff_session,$(1),$(2),$(3),$(HANDOFF_DIR)/$(TOP)_$(1)_$(2)_$(3).sdc,$(HANDOFF_RUN)/$(1)/timing/$(2)_$(3))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_rule,$(revision),$(mode),$(corner))))))

COMPARE_HANDOFF = $(PYTHON) scripts/compare_handoff_timing.py --top $(TOP) --tolerance $(HANDOFF_TOLERANCE_PS)

HANDOFF_TIMING_TARGETS := $(addprefix handoff_timing_,$(HANDOFF_REVISIONS))

.PHONY: $(HANDOFF_TIMING_TARGETS) test_handoff_timing
$(HANDOFF_TIMING_TARGETS): handoff_timing_%: \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/%/timing/$(mode)_$(corner).tsv))
	$(COMPARE_HANDOFF) --revision $* --signoff $(HANDOFF_SIGNOFF_$*) --def $(HANDOFF_DB_$*).def \
	  --constraints $(HANDOFF_SDC_$*) --sdc-dir $(HANDOFF_DIR) --spef-dir $(HANDOFF_DIR) \
	  --timing $(HANDOFF_RUN)/$*/timing --out $(HANDOFF_RECORD_$*)

# The bad SDC raises the clocked outputs' -max delay at func SS from 450 to
# 460 ps, so the comparison must fail on the worst output setup slack.
HANDOFF_BAD := $(HANDOFF_RUN)/base/bad

test_handoff_timing: $(filter $(HANDOFF_LIBERTY)/%,$(HANDOFF_LIBS_SS))
	@mkdir -p $(HANDOFF_BAD)/timing
	sed '/^set_output_delay/s/ -max 450 / -max 460 /' $(HANDOFF_DIR)/$(TOP)_base_func_SS.sdc > $(HANDOFF_BAD)/$(TOP)_base_func_SS.sdc
	@if cmp -s $(HANDOFF_DIR)/$(TOP)_base_func_SS.sdc $(HANDOFF_BAD)/$(TOP)_base_func_SS.sdc; then \
	  echo "test_handoff_timing: the output delay to change was not found"; exit 1; fi
	$(call handoff_session,base,func,SS,$(HANDOFF_BAD)/$(TOP)_base_func_SS.sdc,$(HANDOFF_BAD)/timing/func_SS)
	@if $(COMPARE_HANDOFF) --revision base --signoff $(HANDOFF_SIGNOFF_base) --def $(HANDOFF_DB_base).def \
	    --constraints $(HANDOFF_SDC_base) --sdc-dir $(HANDOFF_BAD) --timing $(HANDOFF_BAD)/timing \
	    --modes func --corners SS --out $(HANDOFF_BAD)/compare.txt > $(HANDOFF_BAD)/compare.log 2>&1; then \
	  echo "test_handoff_timing: the comparison passed a bad SDC"; cat $(HANDOFF_BAD)/compare.txt; exit 1; fi
	@grep -E '^func +SS +output setup .*FAIL' $(HANDOFF_BAD)/compare.txt || { \
	  echo "test_handoff_timing: the comparison failed, but not on the output delay"; tail -5 $(HANDOFF_BAD)/compare.log; exit 1; }
	@echo "test_handoff_timing: rejected, as expected"

# ----------------------------------------------------------------------------
# Clock-path transitions
# ----------------------------------------------------------------------------
# Both modes' SDCs hold every pin of a clock path to 80 ps with
# set_max_transition -clock_path. Sign-off's electrical check here judges
# clock pins against the design-wide limit alone, so this check stands in
# for that one part: the routed layout is extracted as for the hand-off,
# and the independent timer writes every clock pin's slew in each mode and
# corner, with the limit that the SDC sets (scripts/clock_slew.tcl). Any pin
# over it fails. For example
#   make clock_slew CLOCK_SLEW_REVISION=fast
CLOCK_SLEW_REVISION ?= codeclip
CLOCK_SLEW_DIR      ?= $(BUILD)/clock_slew/$(CLOCK_SLEW_REVISION)
CLOCK_SLEW_RECORD   ?= $(CLOCK_SLEW_DIR)/clock_slew.txt

# clock_slew_session REVISION MODE CORNER SDC OUTPUT, one shell command
clock_slew_session = { echo "clock_slew: $(2) $(3)"; TOP=$(TOP) CLOCK_SLEW_LIBS="$(call handoff_libs,$(1),$(3))" \
  CLOCK_SLEW_NETLIST=$(HANDOFF_DB_$(1)).v CLOCK_SLEW_SPEF=$(CLOCK_SLEW_DIR)/parasitics.spef CLOCK_SLEW_SDC=$(4) \
  CLOCK_SLEW_OUTPUT=$(5) $(TIMER) scripts/clock_slew.tcl > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }; }

.PHONY: clock_slew clock_slew_extract test_clock_slew
clock_slew_extract: $(filter $(HANDOFF_LIBERTY)/%,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(CLOCK_SLEW_REVISION),$(corner))))
	@for file in $(addprefix $(HANDOFF_DB_$(CLOCK_SLEW_REVISION)),.def .v) $(HANDOFF_SDC_$(CLOCK_SLEW_REVISION))/func.sdc \
	  $(HANDOFF_SDC_$(CLOCK_SLEW_REVISION))/shift.sdc; do \
	  test -f $$file || { echo "clock_slew: no $$file"; exit 1; }; done
	@rm -rf $(CLOCK_SLEW_DIR) && mkdir -p $(CLOCK_SLEW_DIR)
	HANDOFF_DEF=$(HANDOFF_DB_$(CLOCK_SLEW_REVISION)).def HANDOFF_SPEF=$(CLOCK_SLEW_DIR)/parasitics.spef \
	  $(EXTRACTOR) flow/handoff_spef.tcl > $(CLOCK_SLEW_DIR)/parasitics.log 2>&1 || { tail -5 $(CLOCK_SLEW_DIR)/parasitics.log; exit 1; }

clock_slew: clock_slew_extract
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call clock_slew_session,$(CLOCK_SLEW_REVISION),$(mode),$(corner),$(HANDOFF_SDC_$(CLOCK_SLEW_REVISION))/$(mode).sdc,$(CLOCK_SLEW_DIR)/$(mode)_$(corner)) && )) true
	$(PYTHON) scripts/clock_slew.py --dir $(CLOCK_SLEW_DIR) --out $(CLOCK_SLEW_RECORD) \
	  --label "$(HANDOFF_DB_$(CLOCK_SLEW_REVISION)).def (sha256 $$(sha256sum $(HANDOFF_DB_$(CLOCK_SLEW_REVISION)).def | cut -c1-16))" \
	  --command "make clock_slew CLOCK_SLEW_REVISION=$(CLOCK_SLEW_REVISION)"

# The check must fail on the revision's func SDC with the clock-path limit
# lowered from 80 to 60 ps, naming pins over 60 ps, and on that SDC without
# its clock-path limit. Run after clock_slew, on its extraction.
CLOCK_SLEW_BAD := $(CLOCK_SLEW_DIR)/bad

test_clock_slew:
	@test -f $(CLOCK_SLEW_DIR)/parasitics.spef || { echo "test_clock_slew: run make clock_slew first"; exit 1; }
	@rm -rf $(CLOCK_SLEW_BAD) && mkdir -p $(CLOCK_SLEW_BAD)/low $(CLOCK_SLEW_BAD)/none
	sed '/^set_max_transition -clock_path/s/ 80 / 60 /' $(HANDOFF_SDC_$(CLOCK_SLEW_REVISION))/func.sdc > $(CLOCK_SLEW_BAD)/low.sdc
	@if cmp -s $(HANDOFF_SDC_$(CLOCK_SLEW_REVISION))/func.sdc $(CLOCK_SLEW_BAD)/low.sdc; then \
	  echo "test_clock_slew: the clock-path limit to change was not found"; exit 1; fi
	grep -v '^set_max_transition -clock_path' $(HANDOFF_SDC_$(CLOCK_SLEW_REVISION))/func.sdc > $(CLOCK_SLEW_BAD)/none.sdc
	@$(call clock_slew_session,$(CLOCK_SLEW_REVISION),func,SS,$(CLOCK_SLEW_BAD)/low.sdc,$(CLOCK_SLEW_BAD)/low/func_SS)
	@if $(PYTHON) scripts/clock_slew.py --dir $(CLOCK_SLEW_BAD)/low --modes func --corners SS --label "limit lowered to 60 ps" \
	    --command "make test_clock_slew" --out $(CLOCK_SLEW_BAD)/low.txt > $(CLOCK_SLEW_BAD)/low.log; then \
	  echo "test_clock_slew: the check passed a 60 ps limit"; exit 1; fi
	@grep -E '^FAIL: func SS: .* ps, over 60 ps$$' $(CLOCK_SLEW_BAD)/low.txt | head -3
	@grep -qE '^FAIL: func SS: .* ps, over 60 ps$$' $(CLOCK_SLEW_BAD)/low.txt || { \
	  echo "test_clock_slew: the check failed, but named no pin over 60 ps"; exit 1; }
	@if TOP=$(TOP) CLOCK_SLEW_LIBS="$(call handoff_libs,$(CLOCK_SLEW_REVISION),SS)" \
	    CLOCK_SLEW_NETLIST=$(HANDOFF_DB_$(CLOCK_SLEW_REVISION)).v CLOCK_SLEW_SPEF=$(CLOCK_SLEW_DIR)/parasitics.spef \
	    CLOCK_SLEW_SDC=$(CLOCK_SLEW_BAD)/none.sdc CLOCK_SLEW_OUTPUT=$(CLOCK_SLEW_BAD)/none/func_SS \
	    $(TIMER) scripts/clock_slew.tcl > $(CLOCK_SLEW_BAD)/none.log 2>&1; then \
	  echo "test_clock_slew: the session passed an SDC without a clock-path limit"; exit 1; fi
	@grep 'the SDC sets no clock-path transition limit' $(CLOCK_SLEW_BAD)/none.log
	@if $(PYTHON) scripts/clock_slew.py --dir $(CLOCK_SLEW_BAD)/none --modes func --corners SS --label "no limit" \
	    --command "make test_clock_slew" --out $(CLOCK_SLEW_BAD)/none.txt > /dev/null; then \
	  echo "test_clock_slew: the judgement passed a session that wrote nothing"; exit 1; fi
	@echo "test_clock_slew: rejected, as expected"
