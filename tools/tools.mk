# Tool commands for the Makefile. Nothing outside tools/ names a tool.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad

# Versions go into the stage stamps, so a new tool release redoes the stages
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)

# Synthesis: the script reads its inputs from LEVEL, BUILD_DIR, RTL_FILES,
# SDC_FILE and THREADS
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

SYNTH_SUMMARY = grep -h "^cells\|^area\|^worst\|^total"

# Place and route: one stage script a session
RUN_PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
CONGESTION_SUMMARY = grep -h "GRT-9011\|^Total  "

# Pictures from DEF (the place-and-route database can't be read by the GUI)
RUN_PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit

# Simulation from all unknown, in four states: $(call RUN_SIM,TOP,FILES,LISTS)
# with LISTS of further files. Gate-level runs leave out the cells' timing.
RUN_SIM = $(SIM_TOOL) sim --seed 1 --top $(1) $(2) $(addprefix -f ,$(3))
RUN_GATE_SIM = $(SIM_TOOL) sim --seed 1 -nospecify --top $(1) $(2) $(addprefix -f ,$(3))

# Equivalence of a stage's netlist with the RTL: $(RUN_EQUIV) BUILD_DIR STAGE
RUN_EQUIV = tools/equiv.sh

# laypnr's own repair settings, sourced by flow/place.tcl, flow/cts.tcl and
# flow/route.tcl
REPAIR_SETTINGS_SCRIPT := tools/repair_settings.tcl

# Repair on extracted wires after routing, sourced by flow/finish.tcl when the
# routed design misses setup or hold
ROUTED_REPAIR_SCRIPT := tools/routed_repair.tcl
