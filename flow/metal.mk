# Metal-only ECO on the routed top from its spare cells. The base layers
# stay those of the build that the digest records. Every run names its fix:
#   make metal METAL_PATCH=FILE METAL_CONFIG=FILE METAL_DELTA=FILE METAL_DIGEST=FILE METAL_NETS=FILE
#   make metal            start checked against the digest, delta, routing, GDS
#   make metal-bench      the configuration's design and bench checks on the patched copy
#   make metal-signoff    the configuration's sign-off
#   make metal-own-checks the own checks on the ECO's slice
# Release 1.4's masked clear was made so, on the 1.3 build; its inputs are
# in that release's commit.

# Digest of the routed top's base layers, placements and pins, and a rebuild
# compared with it, for each outline. A later metal fix starts from the build
# it records. The digests of 2.0 and of the compact build of 2.1 are kept for
# the checkout of 8671c63, whose RTL builds them.
DIGEST_base := eco/rop_slice_2.2.digest.json
DIGEST_compact := eco/rop_slice_compact_2.2.digest.json
DIGEST ?= $(DIGEST_$(OUTLINE))
digest: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) flow/base_digest.py record --gds $(TOP_BUILD)/final.gds --def $(TOP_BUILD)/final.def --out $(DIGEST)

digest-check: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) flow/base_digest.py compare --gds $(TOP_BUILD)/final.gds --def $(TOP_BUILD)/final.def --digest $(DIGEST)

.PHONY: digest digest-check

METAL_PATCH ?=
METAL_CONFIG ?=
METAL_DELTA ?=
METAL_DIGEST ?=
METAL_NETS ?=

# Every metal target needs the fix named
METAL_TARGETS := metal metal-picture metal-views metal-layout metal-def metal-start-check metal-bench metal-signoff \
	metal-own-checks
ifneq ($(filter $(METAL_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(and $(METAL_PATCH),$(METAL_CONFIG),$(METAL_DELTA),$(METAL_DIGEST),$(METAL_NETS)),)
$(error a metal fix needs METAL_PATCH, METAL_CONFIG, METAL_DELTA, METAL_DIGEST and METAL_NETS)
endif
endif
METAL_START ?= build/rop_slice
METAL_BUILD ?= build/rop_slice_metal
METAL_LEFS = $(KIT_LEFS) $(BLOCK_LEFS_rop_slice)
METAL_LOG = 2>&1 | tee $(METAL_BUILD)/$(1).log > /dev/null || { tail -30 $(METAL_BUILD)/$(1).log; exit 1; }
METAL_SCRIPTS := flow/metal_eco.py flow/metal_route.tcl flow/metal_finish.tcl flow/base_digest.py \
	flow/load.tcl flow/platform.tcl flow/rop_slice.tcl flow/sram_slew.tcl

# Stamps of the stages' inputs, by content
$(METAL_BUILD)/start.stamp: FORCE
	$(call stamp,$(METAL_START)/final.def $(METAL_START)/final.gds $(METAL_DIGEST) $(METAL_NETS) flow/base_digest.py,Metal ECO,)

$(METAL_BUILD)/layout.stamp: FORCE
	$(call stamp,$(METAL_DELTA) $(METAL_SCRIPTS) $(METAL_LEFS),Metal ECO,$(PNR_VERSION))

$(METAL_BUILD)/synth.stamp: FORCE
	$(call stamp,$(METAL_PATCH) tools/synth.tcl flow/platform.tcl flow/rop_slice.tcl constraints/rop_slice.func.sdc,Metal ECO,$(SYNTH_VERSION))

# The start must be the 1.3 build the masks were made from
$(METAL_BUILD)/start.check: $(METAL_BUILD)/start.stamp
	$(PYTHON_EXE) flow/base_digest.py compare --gds $(METAL_START)/final.gds --def $(METAL_START)/final.def \
		--taps $(METAL_NETS) --digest $(METAL_DIGEST) $(call METAL_LOG,start_check)
	@tail -1 $(METAL_BUILD)/start_check.log
	@cp $(METAL_BUILD)/start_check.log $@

metal-start-check: $(METAL_BUILD)/start.check

# The delta on the start, then one routing stage for each tap and one for
# the new nets. A tap that leaves router violations is tried again from its
# next anchor.
$(METAL_BUILD)/final.def: $(METAL_BUILD)/start.check $(METAL_BUILD)/layout.stamp
	rm -f $(METAL_BUILD)/work_*.def $(METAL_BUILD)/stages.txt
	python3 flow/metal_eco.py prepare --def $(METAL_START)/final.def --lef $(METAL_LEFS) \
		--delta $(METAL_DELTA) --out $(METAL_BUILD) $(call METAL_LOG,prepare)
	@head -1 $(METAL_BUILD)/prepare.log
	cp $(METAL_BUILD)/patched.def $(METAL_BUILD)/work_0.def
	@set -e; index=0; \
	for stage in $$(python3 -c "import json; print(' '.join(json.load(open('$(METAL_BUILD)/eco.json'))['stages']))"); do \
		for choice in 0 1 2 3 4 5; do \
			python3 flow/metal_eco.py scratch --work $(METAL_BUILD)/work_$$index.def --stage $$stage --choice $$choice \
				--eco $(METAL_BUILD)/eco.json --lef $(METAL_LEFS) --out $(METAL_BUILD)/scratch.def; \
			METAL_SCRATCH=$(METAL_BUILD)/scratch.def METAL_ROUTED=$(METAL_BUILD)/routed.def METAL_DRC=$(METAL_BUILD)/route.drc.rpt \
				BLOCK_LEFS="$(BLOCK_LEFS_rop_slice)" $(RUN_PNR) flow/metal_route.tcl > $(METAL_BUILD)/route_$$index.log 2>&1; \
			if python3 flow/metal_eco.py splice --work $(METAL_BUILD)/work_$$index.def --routed $(METAL_BUILD)/routed.def \
					--stage $$stage --drc $(METAL_BUILD)/route.drc.rpt --eco $(METAL_BUILD)/eco.json --lef $(METAL_LEFS) \
					--out $(METAL_BUILD)/work_$$((index + 1)).def; then \
				echo "$$stage anchor $$choice" >> $(METAL_BUILD)/stages.txt; break; \
			fi; \
			[ $$stage != new ] || exit 1; \
		done; \
		[ -f $(METAL_BUILD)/work_$$((index + 1)).def ] || { echo "stage $$stage did not route clean"; exit 1; }; \
		index=$$((index + 1)); \
	done; \
	cp $(METAL_BUILD)/work_$$index.def $@

# Router check of the whole layout, database, netlist, timing of the fix
$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.def
	LEVEL=rop_slice BUILD_DIR=$(METAL_BUILD) SDC_FILE=constraints/rop_slice.func.sdc CORNERS="SS FF" \
		METAL_DESIGN=$< METAL_PREFIX=final METAL_FLOP=$$(python3 -c "import json; print([s for s in json.load(open('$(METAL_BUILD)/eco.json'))['spares'] if s.endswith('_flop')][0])") \
		METAL_SPARES="$$(python3 -c "import json; print(' '.join(json.load(open('$(METAL_BUILD)/eco.json'))['spares']))")" \
		$(RUN_PNR) flow/metal_finish.tcl $(call METAL_LOG,finish)
	@grep -h "^router violations\|^Violations left\|^SRAM input" $(METAL_BUILD)/finish.log
	LEVEL=rop_slice BUILD_DIR=$(METAL_BUILD) SDC_FILE=constraints/rop_slice.func.sdc CORNERS="SS FF" \
		METAL_DESIGN=$(METAL_START)/final.odb METAL_PREFIX=start METAL_REPORT_ONLY=1 \
		$(RUN_PNR) flow/metal_finish.tcl $(call METAL_LOG,start_timing)

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb flow/merge_gds.py build/rop_blend/final.gds
	$(PYTHON_EXE) flow/merge_gds.py --def $(METAL_BUILD)/final.def --top rop_slice \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) build/rop_blend/rop_blend.lef \
		--gds $(KIT_GDS) build/rop_blend/final.gds --allow-empty 'fake.*' --out $@ $(call METAL_LOG,gds)
	$(PYTHON_EXE) flow/base_digest.py masks --gds $@ --digest $(METAL_DIGEST) $(call METAL_LOG,masks)
	@cat $(METAL_BUILD)/masks.log

# Views of the ECO's top for the hand-off, each corner in a session of its own
$(METAL_BUILD)/views.sdc: constraints/rop_slice.func.sdc
	@mkdir -p $(@D)
	{ echo 'set ::skip_port_drivers 1'; cat $<; } > $@

$(METAL_BUILD)/rop_slice_%.lib: $(METAL_BUILD)/final.odb $(METAL_BUILD)/views.sdc flow/views.tcl
	LEVEL=rop_slice BUILD_DIR=$(METAL_BUILD) CORNER=$(VIEW_CORNER_$*) VIEW_NAME=rop_slice_$* \
		SDC_FILE=$(METAL_BUILD)/views.sdc $(RUN_PNR) flow/views.tcl $(call METAL_LOG,views_$*)

$(METAL_BUILD)/rop_slice.lef: $(METAL_BUILD)/rop_slice_slow.lib

$(METAL_BUILD)/spares.rpt: $(METAL_BUILD)/final.def $(METAL_START)/spares.rpt
	{ cat $(METAL_START)/spares.rpt; echo "# used by the metal-only ECO (spare, function):"; \
		tail -n +2 $(METAL_BUILD)/spares_used.csv | grep -v '^move:' | awk -F, '{print "used", $$3, $$1}'; } > $@

metal-views: $(foreach role,slow typical fast,$(METAL_BUILD)/rop_slice_$(role).lib) $(METAL_BUILD)/rop_slice.lef \
	$(METAL_BUILD)/spares.rpt

# Picture of the fix: M1 to M4 around it, metal added in red and removed in
# blue against the start
METAL_PICTURE_BOX ?= 128 76 150 97
doc/images/rop_slice_metal_fix.png: $(METAL_BUILD)/final.gds flow/metal_picture.py
	$(PYTHON_EXE) flow/metal_picture.py --base $(METAL_START)/final.gds --eco $< --box $(METAL_PICTURE_BOX) --out $@

metal-picture: doc/images/rop_slice_metal_fix.png

# The patched RTL, synthesized as the top is: the reference of equivalence
$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.stamp
	$(MAKE) --no-print-directory eco-src ECO_PATCH=$(METAL_PATCH) ECO_CONFIG=$(METAL_CONFIG) ECO_PINS=none
	rm -rf $(METAL_BUILD)/synth_stages
	LEVEL=rop_slice BUILD_DIR=$(METAL_BUILD) SDC_FILE=constraints/rop_slice.func.sdc \
		RTL_FILES="$$(for file in $(ECO_RTL); do echo $(ECO_SRC)/rtl/$$file; done)" \
		$(RUN_SYNTH) $(call METAL_LOG,synth)
	@$(SYNTH_SUMMARY) $(METAL_BUILD)/synth.results.rpt

# The ECO's layout alone, on starts already built, and its routed DEF alone
# (the faults' builds)
metal-layout: $(METAL_BUILD)/final.gds
metal-def: $(METAL_BUILD)/final.def

# The start's layouts come first, through the levels' own rules
metal:
	$(MAKE) --no-print-directory LEVEL=rop_blend finish views
	$(MAKE) --no-print-directory LEVEL=rop_slice finish
	$(MAKE) --no-print-directory LEVEL=rop_slice $(METAL_BUILD)/final.gds $(METAL_BUILD)/synth.v

metal-bench:
	$(MAKE) --no-print-directory eco-src ECO_PATCH=$(METAL_PATCH) ECO_CONFIG=$(METAL_CONFIG) ECO_PINS=none
	signoff run $(METAL_CONFIG) --only lock,design,bench -j 8 --out build/signoff_ci/rop_slice_metal

metal-signoff: metal
	signoff run $(METAL_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# Own checks on the ECO's slice. The floorplan check leaves out the spares
# that the ECO uses.
METAL_SIGNOFF = build/signoff/rop_slice-metal
metal-own-checks:
	$(MAKE) --no-print-directory own-checks FINAL_TOP=$(METAL_BUILD)/final.v \
		FLAT_TOP_NETLIST=$(METAL_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(METAL_SIGNOFF)/parasitics/CORNER.spef \
		FOUR_STATE_RTL="$$(for file in $(ECO_RTL); do printf '%s ' $(ECO_SRC)/rtl/$$file; done) sim/ICGx1_ASAP7_75t_R.v"
	python3 checks/floorplan_check.py rop_slice --def $(METAL_BUILD)/final.def \
		--used-spares $$(python3 -c "import json; print(' '.join(json.load(open('$(METAL_BUILD)/eco.json'))['spares']))")

.PHONY: metal metal-picture metal-views metal-layout metal-def metal-start-check metal-bench metal-signoff metal-own-checks
