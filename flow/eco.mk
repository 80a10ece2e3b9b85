# Functional ECO on a routed top. The change is a patch, applied to a copy
# of the sources under build/, so that the frozen sources still rebuild the
# start. Every run names its change:
#   make eco ECO_PATCH=FILE ECO_CONFIG=FILE ECO_PINS=PATTERN [ECO_REWIRE=PATTERN]
#   make eco          the patched copy, its synthesis, the ECO stage and GDS
#   make eco-bench    the ECO configuration's design and bench checks
#   make eco-signoff  the ECO configuration's sign-off
# ECO_PINS: the pins the change drives, whose slew, load and slack the stage
# reports. ECO_REWIRE: tied pins of the start that the new logic drives.
# ECO_START: the routed database, by default the top's own.

ECO_PATCH ?=
ECO_CONFIG ?=
ECO_PINS ?=
ECO_REWIRE ?=
ECO_START ?= build/rop_slice/final.odb
ECO_SRC := build/eco/src
ECO_BUILD := build/rop_slice_eco
ECO_COPIED := rtl tb tests model sim

# Every ECO target needs the change named
ECO_TARGETS := eco eco-src eco-bench eco-signoff eco-own-checks eco-views eco-image
ifneq ($(filter $(ECO_TARGETS) $(ECO_BUILD)/%,$(MAKECMDGOALS)),)
ifeq ($(and $(ECO_PATCH),$(ECO_CONFIG),$(ECO_PINS)),)
$(error an ECO needs ECO_PATCH, ECO_CONFIG and ECO_PINS)
endif
endif
ECO_LOG = 2>&1 | tee $(ECO_BUILD)/$(1).log > /dev/null || { tail -30 $(ECO_BUILD)/$(1).log; exit 1; }

# Patched copy, remade when the patch or any copied source changes. No
# section of a level's settings goes into the stamp, so that a call from
# either level finds the same stamp.
$(ECO_BUILD)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),ECO,)

$(ECO_SRC)/.applied: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/.applied

# The patched RTL, synthesized as the top is: the ECO's reference. The
# copy appears during the run, so its files are listed by the shell.
ECO_RTL = $$(cd $(ECO_SRC)/rtl && LC_ALL=C ls blend/*_pkg.sv; LC_ALL=C ls blend/*.sv | grep -v _pkg.sv; \
	LC_ALL=C ls top/*_pkg.sv; LC_ALL=C ls top/*.sv | grep -v _pkg.sv; LC_ALL=C ls common/*.sv) 

$(ECO_BUILD)/synth.v: $(ECO_SRC)/.applied tools/synth.tcl flow/platform.tcl flow/rop_slice.tcl constraints/rop_slice.func.sdc
	rm -rf $(ECO_BUILD)/synth_stages
	LEVEL=rop_slice BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/rop_slice.func.sdc \
		RTL_FILES="$$(for file in $(ECO_RTL); do echo $(ECO_SRC)/rtl/$$file; done)" \
		$(RUN_SYNTH) $(call ECO_LOG,synth)
	@$(SYNTH_SUMMARY) $(ECO_BUILD)/synth.results.rpt

# New and changed logic against the start's synthesis
ECO_LIBERTY = $(SS_LIBS) $(SRAM_LIBS) build/rop_blend/rop_blend_slow.lib
$(ECO_BUILD)/eco_cells.tcl: $(ECO_BUILD)/synth.v build/rop_slice/synth.v flow/eco_logic.py
	python3 flow/eco_logic.py --reference $(ECO_BUILD)/synth.v --base build/rop_slice/synth.v \
		--liberty $(ECO_LIBERTY) $(if $(ECO_REWIRE),--rewire '$(ECO_REWIRE)') --out $@ \
		| tee $(ECO_BUILD)/eco_logic.log | head -1

# The ECO stage on the routed top
$(ECO_BUILD)/final.odb: $(ECO_START) $(ECO_BUILD)/eco_cells.tcl flow/eco.tcl flow/load.tcl \
		flow/platform.tcl flow/rop_slice.tcl $(REPAIR_SETTINGS_SCRIPT)
	LEVEL=rop_slice BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/rop_slice.func.sdc CORNERS="SS FF" \
		ECO_START=$(ECO_START) ECO_PINS='$(ECO_PINS)' ECO_CELLS=$(ECO_BUILD)/eco_cells.tcl \
		ECO_CHAINS_IN=build/rop_slice/scan_chains.txt REPAIR_SETTINGS_SCRIPT=$(REPAIR_SETTINGS_SCRIPT) \
		$(RUN_PNR) flow/eco.tcl $(call ECO_LOG,eco)
	@cat $(ECO_BUILD)/eco.rpt

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/merge_gds.py build/rop_blend/final.gds
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_BUILD)/final.def --top rop_slice \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) build/rop_blend/rop_blend.lef \
		--gds $(KIT_GDS) build/rop_blend/final.gds --allow-empty 'fake.*' --out $@ $(call ECO_LOG,gds)
	@tail -1 $(ECO_BUILD)/gds.log

# The start's layouts come first, through the levels' own rules
eco:
	$(MAKE) --no-print-directory LEVEL=rop_blend finish views
	$(MAKE) --no-print-directory LEVEL=rop_slice finish
	$(MAKE) --no-print-directory LEVEL=rop_slice $(ECO_BUILD)/final.gds

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out build/signoff_ci/rop_slice_eco

eco-signoff: eco
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# Own checks on the ECO's slice
ECO_SIGNOFF = build/signoff/$(shell sed -n 's/^name = "\(.*\)"/\1/p' $(ECO_CONFIG))
ECO_CHECKS := FINAL_TOP=$(ECO_BUILD)/final.v \
	FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef \
	FOUR_STATE_RTL="$$(for file in $(ECO_RTL); do printf '%s ' $(ECO_SRC)/rtl/$$file; done) sim/ICGx1_ASAP7_75t_R.v"
eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

.PHONY: eco eco-src eco-bench eco-signoff eco-own-checks

# Views of the ECO's top for the hand-off, each corner in a session of its own
$(ECO_BUILD)/views.sdc: constraints/rop_slice.func.sdc
	@mkdir -p $(@D)
	{ echo 'set ::skip_port_drivers 1'; cat $<; } > $@

$(ECO_BUILD)/rop_slice_%.lib: $(ECO_BUILD)/final.odb $(ECO_BUILD)/views.sdc flow/views.tcl
	LEVEL=rop_slice BUILD_DIR=$(ECO_BUILD) CORNER=$(VIEW_CORNER_$*) VIEW_NAME=rop_slice_$* \
		SDC_FILE=$(ECO_BUILD)/views.sdc $(RUN_PNR) flow/views.tcl $(call ECO_LOG,views_$*)

$(ECO_BUILD)/rop_slice.lef: $(ECO_BUILD)/rop_slice_slow.lib

eco-views: eco
	$(MAKE) --no-print-directory LEVEL=rop_slice $(foreach role,slow typical fast,$(ECO_BUILD)/rop_slice_$(role).lib) \
		$(ECO_BUILD)/rop_slice.lef

.PHONY: eco-views

# Picture of the ECO's layout
eco-image: $(ECO_BUILD)/final.odb flow/image.tcl
	LEVEL=rop_slice IMAGE_DEF=$(ECO_BUILD)/final.def IMAGE_PNG=$(abspath $(ECO_BUILD)/rop_slice.png) \
		IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_rop_slice) $(RUN_PICTURE) flow/image.tcl $(call ECO_LOG,image)

.PHONY: eco-image
