# ----------------------------------------------------------------------------
# tools.mk   Command lines of the synthesis, layout, simulation and proof tools
# ----------------------------------------------------------------------------

THREADS        ?= 8

SYNTH_VERSION   = gatesyn --version
PNR_VERSION     = laypnr --version
SIM_VERSION     = poppy --version
EQUIV_VERSION   = eqcheck --version

# Synthesis: the script reads SYNTH_* and the kit's variables from the environment
SYNTH           = SYNTH_THREADS=$(THREADS) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_REF       = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
                  $(addprefix -G,$(PARAMETERS)) --threads $(THREADS)
SYNTH_REF_SCAN  = $(SYNTH_REF) --remove-port scan_out
SYNTH_REF_LP    = gatesyn ref --top $(TOP) $(addprefix --lib ,$(LP_SLOW_LIBS) $(MACRO_LIBS)) \
                  $(addprefix -G,$(PARAMETERS)) --threads $(THREADS)

# Layout: PNR STAGE.tcl LOG
PNR             = laypnr -threads $(THREADS) -no_splash -exit
PNR_LOG         = -log

# Procedures of the layout stages that need laypnr's own commands
LAYOUT_HOOKS    = tools/layout_hooks.tcl

# Layout pictures and independent timing use the open tools
VIEWER          = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Hand-off parasitics as sign-off extracts them, and the views timed alone
EXTRACTOR       = openroad -no_splash -exit -threads $(THREADS)
TIMER           = sta -no_splash -exit -threads $(THREADS)

# Simulation and equivalence
SIM             = poppy sim
EQUIV           = eqcheck --config

# Bench tops of the project's own, compiled as sign-off compiles the locked
# bench (two states, random start), with one simulation thread
SIM_VERILATE    = poppy verilate --binary --timing -O2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
                  --x-initial unique --x-assign unique

# Equivalence of a layout netlist with the RTL reference. Scan is held off
# and its outputs left out, as the chains are not in the RTL.
EQUIV_PLACED    = $(PYTHON) tools/equiv.py --top $(TOP) --clock clk_core --threads $(THREADS) \
                  --hints $(SYNTH_DIR)/stages --libs $(SLOW_LIBS) $(MACRO_LIBS) \
                  --reference $(SYNTH_DIR)/reference_scan.v --constant scan_en=0 --drop-port scan_out

# Gate-level runs of a layout netlist, four-state from X, without timing.
# The scripts fill in {top} and {files}.
GATE_SIM_THREADS ?= 4
SIM_GATE        = poppy sim -nospecify --threads $(GATE_SIM_THREADS) --top {top} -f {files}

# Compare points that differ between two layout netlists, by eqcheck's sweep
EQUIV_POINTS    = $(PYTHON) tools/equiv_points.py --top $(TOP) --clock clk_core --threads 4 \
                  --libs $(SLOW_LIBS) $(MACRO_LIBS) --constant scan_en=0

# The same sweep between two RTL references; the libraries follow --libs
EQUIV_RTL_POINTS = $(PYTHON) tools/equiv_rtl_points.py --top $(TOP) --clock clk_core --threads 4 \
                   --constant scan_en=0
