# ----------------------------------------------------------------------------
# kit.mk   ASAP7 views used by synthesis and layout
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Slow corner, RVT first so that flops, clock gates and clock buffers come from it
VT_ORDER     := RVT LVT SLVT
LOGIC_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz

SLOW_LIBS    := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(foreach vt,$(VT_ORDER),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LOGIC_GROUPS))))
FAST_LIBS    := $(subst _SS_,_FF_,$(SLOW_LIBS))

# Typical-only memory views, read last
MACRO_NAMES  := fakeregfile_128x64 fakeram_256x128
MACRO_LIBS   := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS   := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells barred from synthesis and repair
#   *x1p*, *xp*  thin variants the platform keeps out for routability
#   SDF*         scan flops, swapped in by the layout flow
#   DFFHQx4      plain flop with no scan twin
#   DFFASRHQN*, DFFL*, SDFL*, DHL*, DLL*  no scan twin, or not used by the design
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL* SDFL* DHL* DLL*

export PLATFORM_DIR MACRO_NAMES SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS RC_TCL RCX_RULES TRACKS_TCL DONT_USE
