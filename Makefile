# Maroua-ROP implementation flow. One level at a time:
#   make LEVEL=rop_blend finish views
#   make LEVEL=rop_slice finish
# OUTLINE=compact builds the same level in the compact outline, with its own
# settings (flow/LEVEL_compact.tcl) and build folder.

LEVEL ?= rop_blend
OUTLINE ?= base
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

ifeq ($(OUTLINE),base)
SUFFIX :=
else ifeq ($(OUTLINE),compact)
SUFFIX := _compact
else
$(error OUTLINE is base or compact, not $(OUTLINE))
endif
LEVEL_NAME := $(LEVEL)$(SUFFIX)
BUILD := build/$(LEVEL_NAME)
SETTINGS := flow/$(LEVEL).tcl $(if $(SUFFIX),flow/$(LEVEL_NAME).tcl)

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

export LEVEL LEVEL_NAME OUTLINE THREADS FLOW_HOME
export BUILD_DIR := $(BUILD)

# RTL, packages first. The top reads the partition only for its ports, as a
# black box that its own views stand for.
rtl_of = $(sort $(wildcard rtl/$(1)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/$(1)/*.sv)))
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_rop_blend := $(call rtl_of,blend) $(RTL_COMMON)
RTL_rop_slice := $(call rtl_of,blend) $(call rtl_of,top) $(RTL_COMMON)
export RTL_FILES := $(RTL_$(LEVEL))

# Functional constraints; a clock-only stand-in until the level has its own
SDC_FILE := $(firstword $(wildcard constraints/$(LEVEL).func.sdc) $(BUILD)/clock.sdc)
export SDC_FILE

# Stage inputs are stamped by content, not by date, because the build folder
# outlives the checkout. A stamp is rewritten only when the hash of its files,
# its settings sections and its tool version changes.
SECTIONS := Views|Synthesis|Floorplan|Power|Scan|Placement|Clock tree|Routing|Finish
section = awk 'FNR == 1 { keep = 0 } /^\# ($(SECTIONS))/ { keep = ($$0 ~ /^\# ($(1))/) } keep' $(SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(call section,$(2)); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(foreach name,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(LIB_DIR)/$(name).lib)
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
export EQUIV_LIBS := $(SS_LIBS) $(SRAM_LIBS)

# The top reads the partition's views, which the partition's own run writes
BLOCK_BUILD := build/rop_blend$(SUFFIX)
ifeq ($(LEVEL),rop_slice)
BLOCK_VIEWS := $(BLOCK_BUILD)/rop_blend.lef $(foreach role,slow typical fast,$(BLOCK_BUILD)/rop_blend_$(role).lib) \
	$(BLOCK_BUILD)/final.gds
$(BLOCK_VIEWS) &: FORCE
	$(MAKE) LEVEL=rop_blend OUTLINE=$(OUTLINE) views finish
endif

STAGE_SCRIPTS := flow/platform.tcl flow/settings.tcl flow/load.tcl flow/sram_slew.tcl $(SDC_FILE)
# Port budgets in the repair after the tree: the partition's, and the
# top's own counted from the estimated tree
BUDGET_SCRIPTS := flow/block_budgets.tcl constraints/rop_blend.func.sdc flow/hold_reference.tcl
PNR_LOG = 2>&1 | tee $(BUILD)/$(1).log > /dev/null || { tail -30 $(BUILD)/$(1).log; exit 1; }

# Synthesis
$(BUILD)/clock.sdc:
	@mkdir -p $(@D)
	printf '%s\n' 'create_clock -name clk -period 1111 [get_ports clk]' \
		'set_clock_uncertainty -setup 40 [get_clocks clk]' \
		'set_clock_uncertainty -hold 8 [get_clocks clk]' > $@

ifeq ($(OUTLINE),base)
$(BUILD)/synth.stamp: FORCE | $(SDC_FILE)
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/platform.tcl,Views|Synthesis,$(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	rm -rf $(BUILD)/synth_stages
	$(RUN_SYNTH) $(call PNR_LOG,synth)
	@$(SYNTH_SUMMARY) $(BUILD)/synth.results.rpt
else
# The compact outline takes the base outline's netlist as it is
build/$(LEVEL)/synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) OUTLINE=base synth

$(BUILD)/synth.v: build/$(LEVEL)/synth.v
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
endif

# Floorplan: outline, macros, pins, taps, power grid, scan flops
FLOORPLAN_SCRIPTS := $(wildcard flow/floorplan_$(LEVEL).tcl flow/floorplan_$(LEVEL_NAME).tcl) \
	$(if $(filter rop_blend,$(LEVEL)),flow/partition_pins.tcl)
$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,$(STAGE_SCRIPTS) flow/floorplan.tcl $(FLOORPLAN_SCRIPTS) flow/pdn.tcl flow/spares.tcl flow/scan_swap.tcl,Views|Floorplan|Power,$(PNR_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.stamp $(BLOCK_VIEWS)
	$(RUN_PNR) flow/floorplan.tcl $(call PNR_LOG,floorplan)

# Global placement and scan stitching, where CI stops
$(BUILD)/global_place.stamp: FORCE
	$(call stamp,$(STAGE_SCRIPTS) flow/global_place.tcl flow/port_registers.tcl flow/scan_stitch.tcl,Views|Scan|Placement,$(PNR_VERSION))

$(BUILD)/global_place.odb: $(BUILD)/floorplan.odb $(BUILD)/global_place.stamp
	$(RUN_PNR) flow/global_place.tcl $(call PNR_LOG,global_place)

# Repair and legal placement
$(BUILD)/place.stamp: FORCE
	$(call stamp,$(STAGE_SCRIPTS) flow/place.tcl flow/scan_enable.tcl $(REPAIR_SETTINGS_SCRIPT),Views|Placement,$(PNR_VERSION))

$(BUILD)/place.odb: $(BUILD)/global_place.odb $(BUILD)/place.stamp
	REPAIR_SETTINGS_SCRIPT=$(REPAIR_SETTINGS_SCRIPT) $(RUN_PNR) flow/place.tcl $(call PNR_LOG,place)
	@cat $(BUILD)/place.summary.rpt

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

# Clock tree, then setup repair at SS and hold repair at FF, one session with
# both corners from here on
$(BUILD)/cts.stamp: FORCE
	$(call stamp,$(STAGE_SCRIPTS) flow/cts.tcl flow/scan_enable.tcl flow/coupling_hold.tcl $(BUDGET_SCRIPTS) $(REPAIR_SETTINGS_SCRIPT),Views|Clock tree|Placement,$(PNR_VERSION))

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.stamp
	CORNERS="SS FF" REPAIR_SETTINGS_SCRIPT=$(REPAIR_SETTINGS_SCRIPT) $(RUN_PNR) flow/cts.tcl $(call PNR_LOG,cts)
	@cat $(BUILD)/cts.summary.rpt

# Global routing, repair on its estimates, detailed routing
$(BUILD)/route.stamp: FORCE
	$(call stamp,$(STAGE_SCRIPTS) flow/route.tcl flow/coupling_hold.tcl $(BUDGET_SCRIPTS) $(REPAIR_SETTINGS_SCRIPT),Views|Clock tree|Placement|Routing,$(PNR_VERSION))

$(BUILD)/route.odb: $(BUILD)/cts.odb $(BUILD)/route.stamp
	CORNERS="SS FF" REPAIR_SETTINGS_SCRIPT=$(REPAIR_SETTINGS_SCRIPT) $(RUN_PNR) flow/route.tcl $(call PNR_LOG,route)
	@cat $(BUILD)/route.summary.rpt

# Extraction, routed repair where needed, fill, final database and reports
$(BUILD)/finish.stamp: FORCE
	$(call stamp,$(STAGE_SCRIPTS) flow/finish.tcl flow/hold_trim.tcl $(ROUTED_REPAIR_SCRIPT),Views|Clock tree|Placement|Routing|Finish,$(PNR_VERSION))

$(BUILD)/final.odb: $(BUILD)/route.odb $(BUILD)/finish.stamp
	CORNERS="SS FF" ROUTED_REPAIR_SCRIPT=$(ROUTED_REPAIR_SCRIPT) $(RUN_PNR) flow/finish.tcl $(call PNR_LOG,finish)
	@cat $(BUILD)/final.timing.rpt $(BUILD)/final.summary.rpt

# GDS: the level's DEF with the kit's cells and, at the top, the partition's
# GDS. The SRAMs have no layout in the kit and stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(name).lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_GDS_rop_slice := $(BLOCK_BUILD)/final.gds
BLOCK_LEFS_rop_slice := $(BLOCK_BUILD)/rop_blend.lef

$(BUILD)/final.gds: $(BUILD)/final.odb flow/merge_gds.py $(BLOCK_GDS_$(LEVEL))
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/final.def --top $(LEVEL) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) $(BLOCK_LEFS_$(LEVEL)) \
		--gds $(KIT_GDS) $(BLOCK_GDS_$(LEVEL)) --allow-empty 'fake.*' --out $@ $(call PNR_LOG,gds)
	@tail -1 $(BUILD)/gds.log

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds

# Partition views for the top, from the routed partition: an abstract, and a
# timing model per corner, each in a session of its own
VIEW_CORNER_slow := SS
VIEW_CORNER_typical := TT
VIEW_CORNER_fast := FF
$(BUILD)/views.sdc: $(SDC_FILE)
	{ echo 'set ::skip_port_drivers 1'; cat $<; } > $@

$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/final.odb $(BUILD)/views.sdc flow/views.tcl
	CORNER=$(VIEW_CORNER_$*) VIEW_NAME=$(@F:.lib=) SDC_FILE=$(BUILD)/views.sdc \
		$(RUN_PNR) flow/views.tcl $(call PNR_LOG,views_$*)

$(BUILD)/$(LEVEL).lef: $(BUILD)/$(LEVEL)_slow.lib

views: $(foreach role,slow typical fast,$(BUILD)/$(LEVEL)_$(role).lib) $(BUILD)/$(LEVEL).lef

# Static drop of the floorplan's grid with the SRAM power alone
ir: $(BUILD)/floorplan.odb
	$(RUN_PNR) flow/ir.tcl $(call PNR_LOG,ir)
	@grep -h "bumps\|^macro power\|^IR drop" $(BUILD)/ir.log

# Congestion of the placed level after global routing (nothing is saved)
congestion: $(BUILD)/place.odb
	$(RUN_PNR) flow/congestion.tcl $(call PNR_LOG,congestion)
	@$(CONGESTION_SUMMARY) $(BUILD)/congestion.log

# Checks on the placed level
check-%: $(BUILD)/%.odb
	CHECK_STAGE=$* $(RUN_PNR) flow/check_place.tcl $(call PNR_LOG,check_$*)
	@grep -h "^FAULT\|^check_place" $(BUILD)/check_$*.log

# Picture of the placed level for the documents
IMAGE_PNG := doc/images/$(LEVEL_NAME).png
$(IMAGE_PNG): $(BUILD)/final.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(LEVEL)) \
		$(RUN_PICTURE) flow/image.tcl $(call PNR_LOG,image)
IMAGE_RESOLUTION_rop_blend := 0.25
IMAGE_RESOLUTION_rop_slice := 0.26
image: $(IMAGE_PNG)

# Global-route congestion of the placed level as a heat map
MAP_PNG := doc/images/congestion_$(LEVEL_NAME).png
MAP_RESOLUTION_rop_blend := 0.15
MAP_RESOLUTION_rop_slice := 0.35
congestion-map: $(BUILD)/place.odb flow/congestion_map.tcl
	@mkdir -p $(dir $(MAP_PNG))
	MAP_DEF=$(BUILD)/place.def MAP_PNG=$(abspath $(MAP_PNG)) MAP_RESOLUTION=$(MAP_RESOLUTION_$(LEVEL)) \
		$(RUN_PICTURE) flow/congestion_map.tcl $(call PNR_LOG,congestion_map)

# SLVT share of one level at every stage, and the cells that change only
# their Vt between stages
report-vt-stages:
	python3 checks/vt_stages.py $(LEVEL) --build $(BUILD)

# Worst setup path of each pipeline and port group at one stage, at SS
STAGE ?= place
report-stage-paths:
	STAGE=$(STAGE) $(RUN_PNR) checks/stage_paths.tcl $(call PNR_LOG,stage_paths_$(STAGE))
	@cat $(BUILD)/$(STAGE).stage_paths.rpt

# Equivalence of the globally placed partition netlist with its RTL
equiv: $(BUILD)/global_place.odb
	$(RUN_EQUIV) $(BUILD) global_place $(call PNR_LOG,equiv)

# CI entry points
ci-place:
	$(MAKE) LEVEL=rop_blend THREADS=8 check-global_place

ci-equiv:
	$(MAKE) LEVEL=rop_blend THREADS=8 equiv

# The partition is judged on its placed DEF, the top, which CI doesn't place,
# on its netlist, in both outlines
early:
	$(MAKE) LEVEL=rop_blend THREADS=8 global_place
	$(MAKE) LEVEL=rop_slice THREADS=8 synth
	signoff run signoff/rop_blend.toml --early build/rop_blend/global_place.def
	signoff run signoff/rop_slice.toml --early build/rop_slice/synth.v
	$(MAKE) LEVEL=rop_blend OUTLINE=compact THREADS=8 global_place
	$(MAKE) LEVEL=rop_slice OUTLINE=compact THREADS=8 synth
	signoff run signoff/rop_blend_compact.toml --early build/rop_blend_compact/global_place.def
	signoff run signoff/rop_slice_compact.toml --early build/rop_slice_compact/synth.v

# The floorplan check on the compact partition, legalized after its global
# placement, since the global placer leaves cells in the macro halos
ci-compact:
	$(MAKE) LEVEL=rop_blend OUTLINE=compact THREADS=8 checks

bench:
	signoff run signoff/rop_blend.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci/rop_blend
	signoff run signoff/rop_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci/rop_slice

CHECK_STAGE ?= place
checks: $(BUILD)/$(CHECK_STAGE).odb
	python3 checks/floorplan_check.py $(LEVEL_NAME) --def $(BUILD)/$(CHECK_STAGE).def

# Cells and cell area of the level at each stage, by origin
ORIGINS_BUILD ?= $(BUILD)
ORIGINS_STAGES ?= synth floorplan global_place place cts route final
cell-origins:
	python3 checks/cell_origins.py $(LEVEL) --build $(ORIGINS_BUILD) --stages $(ORIGINS_STAGES)

test:
	bash tests/run_ci.sh

# The top's write-mask copy and decode on their own, against every state
# word index (CI)
UNIT_MASK := build/unit/write_mask
unit-mask:
	@mkdir -p $(UNIT_MASK)
	verilator --binary --timing -Wno-fatal --top-module rop_write_mask_tb --Mdir $(UNIT_MASK)/obj \
		-o rop_write_mask_tb rtl/top/rop_pkg.sv rtl/top/rop_write_mask.sv tests/unit/top/rop_write_mask_tb.sv \
		> $(UNIT_MASK)/build.log 2>&1 || { tail -20 $(UNIT_MASK)/build.log; exit 1; }
	$(UNIT_MASK)/obj/rop_write_mask_tb > $(UNIT_MASK)/sim.log 2>&1; grep -h "checks,\|^BENCH" $(UNIT_MASK)/sim.log | head -5
	@grep -q "^BENCH PASS" $(UNIT_MASK)/sim.log

# Faults planted in copies of the mask logic, each run against the bench's
# write_disable and the unit bench (about 7 minutes at -j 4)
fault-campaign:
	python3 tests/faults/mask_faults.py -j 4

model:
	$(MAKE) -C model/murphi

# Both levels of each outline to GDS and through sign-off, the partition
# first, then the own checks on that outline's slice. Each step runs even when
# an earlier sign-off fails, and the target fails if any does.
# SIGNOFF_ARGS=--record also renews runs/signoff.csv. The flat checks' inputs
# and their output folder are exported, so each outline's own checks start
# without the first one's.
SIGNOFF_ARGS ?=
SIGNOFF_OUTLINES ?= base compact
signoff:
	status=0; for outline in $(SIGNOFF_OUTLINES); do \
		suffix=$$([ $$outline = base ] || echo _compact); \
		$(MAKE) LEVEL=rop_blend OUTLINE=$$outline finish views || exit 1; \
		signoff run signoff/rop_blend$$suffix.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) LEVEL=rop_slice OUTLINE=$$outline finish || exit 1; \
		signoff run signoff/rop_slice$$suffix.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
		env -u FLAT_TOP_NETLIST -u FLAT_BLOCK_NETLIST -u FLAT_TOP_SPEF -u FLAT_BLOCK_SPEF -u FLAT_OUT \
			$(MAKE) OUTLINE=$$outline own-checks || status=1; \
	done; exit $$status

FORCE:
.PHONY: FORCE synth floorplan global_place place cts route finish views ir congestion congestion-map image equiv ci-place ci-equiv \
	early bench checks cell-origins report-vt-stages report-stage-paths test unit-mask fault-campaign model signoff report-gates report-scan-enable

# Own checks: what sign-off does not measure, on the final layouts of both
# levels of one outline. Each input can be given on the command line, and a
# check whose input is missing fails.
CHECKS_DIR := build/checks$(SUFFIX)
TOP_BUILD := build/rop_slice$(SUFFIX)
FINAL_BLOCK ?= $(BLOCK_BUILD)/final.v
FINAL_TOP ?= $(TOP_BUILD)/final.v
FLAT_OUT ?= $(CHECKS_DIR)/flat
CLOCK_TABLE ?= doc/clock_latency$(SUFFIX).rst
CONGESTION_DB ?= $(TOP_BUILD)/place.odb
SIGNOFF_TOP ?= build/signoff/rop_slice$(SUFFIX)
SIGNOFF_BLOCK ?= build/signoff/rop_blend$(SUFFIX)
export FLAT_TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
export FLAT_BLOCK_NETLIST ?= $(SIGNOFF_BLOCK)/layout/final.v
export FLAT_TOP_SPEF ?= $(SIGNOFF_TOP)/parasitics/CORNER.spef
export FLAT_BLOCK_SPEF ?= $(SIGNOFF_BLOCK)/parasitics/CORNER.spef
SCAN_LEVELS ?= rop_blend rop_slice
FOUR_STATE_RTL ?= $(RTL_rop_slice) sim/ICGx1_ASAP7_75t_R.v
FOUR_STATE_NETLISTS ?= $(FINAL_BLOCK) $(FINAL_TOP)
SIM_MACROS := $(sort $(wildcard rtl/macros/*.v))
OWN_CHECKS := check-floorplan check-flat check-clocks check-sram-slew check-budgets check-coupling check-vt check-hold check-congestion check-scan check-four-state
export FLAT_OUT

check-flat check-clocks check-sram-slew check-budgets check-congestion report-gates: THREADS = 4

# Flat setup at SS and hold at FF, in both modes
check-flat:
	@mkdir -p $(FLAT_OUT)
	@status=0; for run in func_SS func_FF shift_SS shift_FF; do \
		FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} $(RUN_PNR) checks/flat_timing.tcl \
			> $(FLAT_OUT)/timing_$$run.log 2>&1 || status=1; \
		grep -h "^FAIL\|^FAULT\|^FLAT TIMING" $(FLAT_OUT)/timing_$$run.log || status=1; \
	done; exit $$status

# Insertion delay and skew at SS and FF, and the hand-off table
check-clocks:
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in SS FF; do \
		FLAT_CORNER=$$corner $(RUN_PNR) checks/clock_report.tcl > $(FLAT_OUT)/clocks_$$corner.log 2>&1 || status=1; \
		grep -h "^FAIL\|^FAULT\|^insertion\|^skew\|^CLOCK CHECK" $(FLAT_OUT)/clocks_$$corner.log || status=1; \
	done; \
	python3 checks/clock_table.py --tsv $(FLAT_OUT)/clocks_CORNER.tsv --output $(CLOCK_TABLE) || status=1; \
	exit $$status

# SRAM clock pins by group: arrival, gate delay and enable slack, late at SS
# and early at FF. A report, not a check.
report-gates:
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in SS FF; do \
		FLAT_CORNER=$$corner $(RUN_PNR) checks/gate_report.tcl > $(FLAT_OUT)/gates_$$corner.log 2>&1 || status=1; \
		sed -n '/^SRAM clock pins/,/^color queue/p' $(FLAT_OUT)/gates_$$corner.log; \
		grep -h "^Error\|^FAIL" $(FLAT_OUT)/gates_$$corner.log; \
	done; exit $$status

# The scan_en tree of one routed level with the case lifted. A report, not a
# check.
report-scan-enable:
	CORNERS="SS FF" SCAN_ENABLE_DB=$(BUILD)/final.odb SCAN_ENABLE_SPEF=$(BUILD)/final.spef \
		$(RUN_PNR) checks/scan_enable_report.tcl 2>&1 | tee $(BUILD)/scan_enable.log | grep "^scan_en tree\|^FAIL\|^Error"

# Flat timing with every coupling capacitance counted twice for setup at SS
# and not at all for hold at FF, beside the nominal figures. A report for the
# hand-off, not a check: it fails only when it cannot run.
COUPLING_OUT ?= $(CHECKS_DIR)/coupling
report-coupling: THREADS = 4
report-coupling:
	@mkdir -p $(COUPLING_OUT)
	@status=0; for run in func_SS func_FF shift_SS shift_FF; do \
		FLAT_OUT=$(COUPLING_OUT) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} $(RUN_PNR) checks/coupling.tcl \
			> $(COUPLING_OUT)/coupling_$$run.log 2>&1 || status=1; \
		grep -h "^FAIL\|^COUPLING" $(COUPLING_OUT)/coupling_$$run.log || status=1; \
	done; exit $$status

# Hold at FF under the coupling bound, at least 0 in both modes
check-coupling:
	@$(MAKE) --no-print-directory report-coupling; status=$$?; \
	python3 checks/coupling_hold.py --dir $(COUPLING_OUT) || status=1; exit $$status

# Slew of every SRAM input pin of the slice at SS, by group and pin kind
check-sram-slew:
	@mkdir -p $(FLAT_OUT)
	@FLAT_CORNER=SS $(RUN_PNR) checks/sram_slew.tcl > $(FLAT_OUT)/sram_slew.log 2>&1; status=$$?; \
	sed -n '/^group/,/^worst SRAM/p; /^FAIL/p; /^FAULT/p; /^SRAM SLEW/p' $(FLAT_OUT)/sram_slew.log; \
	grep -q "^SRAM SLEW PASS" $(FLAT_OUT)/sram_slew.log && exit $$status || exit 1

# Partition port budgets against the flat paths, late at SS and early at FF
check-budgets:
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in SS FF; do \
		FLAT_CORNER=$$corner $(RUN_PNR) checks/budgets.tcl > $(FLAT_OUT)/budgets_$$corner.log 2>&1 || status=1; \
		grep -h "^FAIL\|^FAULT\|^BUDGET CHECK" $(FLAT_OUT)/budgets_$$corner.log || status=1; \
	done; exit $$status

# The floorplan check on both placed levels: outline, pins, macros, scan,
# spares and the top's port registers
check-floorplan:
	@status=0; for level in rop_blend$(SUFFIX) rop_slice$(SUFFIX); do \
		python3 checks/floorplan_check.py $$level --def build/$$level/place.def | grep -v "^PASS" || status=1; \
	done; exit $$status

check-vt:
	python3 checks/vt_share.py --outline $(OUTLINE) --block $(FINAL_BLOCK) --top $(FINAL_TOP)

check-hold:
	python3 checks/hold_buffers.py --outline $(OUTLINE) --block $(FINAL_BLOCK) --top $(FINAL_TOP)

# Power by SRAM group, from the power reports of a partition run and a top run
POWER_BLOCK ?= $(SIGNOFF_BLOCK)
POWER_TOP ?= $(SIGNOFF_TOP)
POWER_BLOCK_LIMITS ?= signoff/rop_blend$(SUFFIX).limits.toml
POWER_TOP_LIMITS ?= signoff/rop_slice$(SUFFIX).limits.toml
check-power-groups:
	python3 checks/power_groups.py --block $(POWER_BLOCK) --top $(POWER_TOP) \
		--block-limits $(POWER_BLOCK_LIMITS) --top-limits $(POWER_TOP_LIMITS)

# The top's global routing over the partitions, routed as the congestion step does
check-congestion:
	@mkdir -p $(CHECKS_DIR)/congestion
	@LEVEL=rop_slice BUILD_DIR=$(CHECKS_DIR)/congestion SDC_FILE=constraints/rop_slice.func.sdc \
		CONGESTION_DB=$(CONGESTION_DB) $(RUN_PNR) checks/congestion.tcl > $(CHECKS_DIR)/congestion/check.log 2>&1; \
	status=$$?; sed -n '/^Global-route congestion/,$$p; /^FAIL/p' $(CHECKS_DIR)/congestion/check.log; exit $$status

# A shift through every chain of each level's final netlist
check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	@python3 checks/cell_models.py --out $(CHECKS_DIR)/cells > /dev/null
	@status=0; for level in $(SCAN_LEVELS); do \
		python3 checks/scan_shift.py $$level --block $(FINAL_BLOCK) --top $(FINAL_TOP) --out $(CHECKS_DIR)/scan \
			|| { status=1; continue; }; \
		$(call RUN_GATE_SIM,scan_shift_tb,$(SIM_MACROS),$(CHECKS_DIR)/cells/models.f $(CHECKS_DIR)/scan/$$level/files.f) \
			> $(CHECKS_DIR)/scan/$$level/sim.log 2>&1 || status=1; \
		grep -h "^chain\|^SCAN SHIFT" $(CHECKS_DIR)/scan/$$level/sim.log | head -12; \
		grep -q "^SCAN SHIFT PASS" $(CHECKS_DIR)/scan/$$level/sim.log || status=1; \
	done; exit $$status

# Reset from all unknown, on the RTL and then on the final netlists
check-four-state:
	@mkdir -p $(CHECKS_DIR)/four_state
	@status=0; \
	$(call RUN_SIM,four_state_tb,$(SIM_MACROS) $(FOUR_STATE_RTL) checks/four_state_tb.sv) \
		> $(CHECKS_DIR)/four_state/rtl.log 2>&1 || status=1; \
	echo "RTL:"; grep -h "^edge" $(CHECKS_DIR)/four_state/rtl.log | head -5; \
	grep -h "ERROR" $(CHECKS_DIR)/four_state/rtl.log | sort | uniq -c | head -10; \
	grep -h "^FOUR STATE" $(CHECKS_DIR)/four_state/rtl.log; \
	grep -q "^FOUR STATE PASS" $(CHECKS_DIR)/four_state/rtl.log || status=1; \
	if [ -n "$(strip $(FOUR_STATE_NETLISTS))" ]; then \
		for file in $(FOUR_STATE_NETLISTS); do \
			[ -f $$file ] || { echo "FAIL  missing final netlist: $$file"; exit 1; }; \
		done; \
		python3 checks/cell_models.py --out $(CHECKS_DIR)/cells > /dev/null; \
		$(call RUN_GATE_SIM,four_state_tb,$(SIM_MACROS) $(FOUR_STATE_NETLISTS) checks/four_state_tb.sv,$(CHECKS_DIR)/cells/models.f) \
			> $(CHECKS_DIR)/four_state/netlist.log 2>&1 || status=1; \
		echo "final netlists:"; grep -h "^edge" $(CHECKS_DIR)/four_state/netlist.log | head -5; \
		grep -h "ERROR" $(CHECKS_DIR)/four_state/netlist.log | sort | uniq -c | head -10; \
		grep -h "^FOUR STATE" $(CHECKS_DIR)/four_state/netlist.log; \
		grep -q "^FOUR STATE PASS" $(CHECKS_DIR)/four_state/netlist.log || status=1; \
	fi; exit $$status

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; echo "own checks failed:$${failed:- none}"; [ -z "$$failed" ]

# Each own check must fail on a bad input, and for the fault it was given
own-checks-selftest:
	tests/checks/selftest.sh

.PHONY: $(OWN_CHECKS) own-checks own-checks-selftest check-power-groups report-coupling

include flow/handoff.mk
include flow/eco.mk
include flow/metal.mk
