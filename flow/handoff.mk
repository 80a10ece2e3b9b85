# Hand-off views of the slice for chip integration, from the routed top of
# one outline (OUTLINE)

HANDOFF_TOP := build/rop_slice$(SUFFIX)

HANDOFF_DIR := build/handoff$(SUFFIX)
HANDOFF_WORK := build/handoff_work$(SUFFIX)
HANDOFF_NEW := $(HANDOFF_DIR).new
HANDOFF_RUN ?=
HANDOFF_MODES := func shift

# Files taken as the levels' rules left them
HANDOFF_COPIES := \
	gds/rop_slice.gds=$(HANDOFF_TOP)/final.gds \
	lib/rop_slice_ss.lib=$(HANDOFF_TOP)/rop_slice_slow.lib \
	lib/rop_slice_tt.lib=$(HANDOFF_TOP)/rop_slice_typical.lib \
	lib/rop_slice_ff.lib=$(HANDOFF_TOP)/rop_slice_fast.lib \
	lib/rop_slice_shift_ss.lib=$(HANDOFF_TOP)/shift/rop_slice_shift_slow.lib \
	lib/rop_slice_shift_tt.lib=$(HANDOFF_TOP)/shift/rop_slice_shift_typical.lib \
	lib/rop_slice_shift_ff.lib=$(HANDOFF_TOP)/shift/rop_slice_shift_fast.lib \
	netlist/rop_slice.v=$(HANDOFF_TOP)/final.v \
	netlist/rop_blend.v=$(BLOCK_BUILD)/final.v \
	spef/rop_slice.spef=$(HANDOFF_TOP)/final.spef \
	spef/rop_blend.spef=$(BLOCK_BUILD)/final.spef \
	models/rop_blend.lef=$(BLOCK_BUILD)/rop_blend.lef \
	models/rop_blend_ss.lib=$(BLOCK_BUILD)/rop_blend_slow.lib \
	models/rop_blend_tt.lib=$(BLOCK_BUILD)/rop_blend_typical.lib \
	models/rop_blend_ff.lib=$(BLOCK_BUILD)/rop_blend_fast.lib \
	spares/rop_slice.txt=$(HANDOFF_TOP)/spares.rpt \
	spares/rop_blend.txt=$(BLOCK_BUILD)/spares.rpt
# Files made from build files or sources
HANDOFF_MADE := \
	lef/rop_slice.lef=$(HANDOFF_TOP)/rop_slice.lef \
	sdc/rop_slice.func.sdc=constraints/rop_slice.func.sdc \
	sdc/rop_slice.shift.sdc=constraints/rop_slice.shift.sdc

# Models of the top in shift mode, each corner in a session of its own. A
# scan flop's setup at its scan input depends on scan_en, so a model written
# from the functional constraints is off where a chain's first flop sets a
# scan_in port's slack. The shift constraints drive every input, and the
# model must not hold the driver, so that line goes from its copy.
$(HANDOFF_TOP)/shift/views.sdc: constraints/rop_slice.shift.sdc
	@mkdir -p $(@D)
	{ echo 'set ::skip_port_drivers 1'; grep -v '^set_driving_cell' $<; } > $@

$(HANDOFF_TOP)/shift/rop_slice_shift_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/shift/views.sdc flow/handoff_model.tcl
	LEVEL=rop_slice BUILD_DIR=$(HANDOFF_TOP) CORNER=$(VIEW_CORNER_$*) VIEW_NAME=rop_slice_shift_$* VIEW_FILE=$@ \
		SDC_FILE=$(HANDOFF_TOP)/shift/views.sdc $(RUN_PNR) flow/handoff_model.tcl \
		2>&1 | tee $(@D)/model_$*.log > /dev/null || { tail -30 $(@D)/model_$*.log; exit 1; }

HANDOFF_SHIFT_MODELS := $(foreach role,slow typical fast,$(HANDOFF_TOP)/shift/rop_slice_shift_$(role).lib)

# The folder is written beside the old one and replaces it only when whole
handoff:
	$(MAKE) --no-print-directory LEVEL=rop_blend OUTLINE=$(OUTLINE) finish views
	$(MAKE) --no-print-directory LEVEL=rop_slice OUTLINE=$(OUTLINE) finish views
	$(MAKE) --no-print-directory $(HANDOFF_SHIFT_MODELS)
	rm -rf $(HANDOFF_WORK) $(HANDOFF_NEW)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF_NEW)/,gds lef lib netlist spef sdc models spares)
	for pair in $(HANDOFF_COPIES); do cp $${pair#*=} $(HANDOFF_NEW)/$${pair%%=*} || exit 1; done

# Abstract
	$(PYTHON_EXE) flow/handoff_lef.py $(HANDOFF_TOP)/rop_slice.lef --out $(HANDOFF_NEW)/lef/rop_slice.lef

# Constraints: each mode read on the routed top at SS and FF and written out
# with numbers, then timed again with the numbers
	@for mode in $(HANDOFF_MODES); do \
		for corner in SS FF; do \
			prefix=$(HANDOFF_WORK)/sdc_$${mode}_$$corner; \
			CORNER=$$corner HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_SDC_SOURCE=constraints/rop_slice.$$mode.sdc HANDOFF_SDC_OUT=$$prefix \
				$(RUN_PNR) flow/handoff_sdc.tcl > $$prefix.log 2>&1 || { tail -20 $$prefix.log; exit 1; }; \
		done; \
		$(PYTHON_EXE) flow/handoff_sdc.py merge --source constraints/rop_slice.$$mode.sdc \
			--setup $(HANDOFF_WORK)/sdc_$${mode}_SS --hold $(HANDOFF_WORK)/sdc_$${mode}_FF \
			--out $(HANDOFF_NEW)/sdc/rop_slice.$$mode.sdc || exit 1; \
		for corner in SS FF; do \
			prefix=$(HANDOFF_WORK)/sdc_$${mode}_$$corner; \
			CORNER=$$corner HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_SDC_SOURCE=$(HANDOFF_NEW)/sdc/rop_slice.$$mode.sdc HANDOFF_SDC_OUT=$${prefix}_numbers \
				$(RUN_PNR) flow/handoff_sdc.tcl > $${prefix}_numbers.log 2>&1 || { tail -20 $${prefix}_numbers.log; exit 1; }; \
			$(PYTHON_EXE) flow/handoff_sdc.py verify --mode $$mode --corner $$corner \
				--reference $$prefix --numeric $${prefix}_numbers || exit 1; \
		done; \
	done

# Clock latency on exactly these netlists and parasitics. Any row over
# budget fails the hand-off, because the reference registers picked on this
# extraction can differ from sign-off's.
	FLAT_TOP_NETLIST=$(HANDOFF_NEW)/netlist/rop_slice.v FLAT_BLOCK_NETLIST=$(HANDOFF_NEW)/netlist/rop_blend.v \
	FLAT_TOP_SPEF=$(HANDOFF_NEW)/spef/rop_slice.spef FLAT_BLOCK_SPEF=$(HANDOFF_NEW)/spef/rop_blend.spef \
		$(MAKE) --no-print-directory check-clocks FLAT_OUT=$(HANDOFF_WORK)/flat \
		CLOCK_TABLE=$(HANDOFF_NEW)/clock_latency.rst > $(HANDOFF_WORK)/clocks.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/clocks.log; exit 1; }
	@grep -h "^CLOCK TABLE PASS" $(HANDOFF_WORK)/clocks.log || { tail -20 $(HANDOFF_WORK)/clocks.log; exit 1; }
	$(PYTHON_EXE) flow/handoff_clocks.py $(HANDOFF_NEW)/clock_latency.rst --out $(HANDOFF_NEW)/clock_latency.tsv

# Scan chains
	$(PYTHON_EXE) flow/handoff_scan.py --top $(HANDOFF_TOP)/final.v --block $(BLOCK_BUILD)/final.v \
		--top-chains $(HANDOFF_TOP)/scan_chains.txt --block-chains $(BLOCK_BUILD)/scan_chains.txt \
		--out $(HANDOFF_NEW)/scan_chains.tsv

# Checksums, origin and sign-off coverage
	$(PYTHON_EXE) flow/handoff_manifest.py $(HANDOFF_NEW) --run "$(HANDOFF_RUN)" --builds rop_blend$(SUFFIX) rop_slice$(SUFFIX) \
		--reports build/signoff/rop_blend$(SUFFIX)/report.json build/signoff/rop_slice$(SUFFIX)/report.json \
		--source $(HANDOFF_COPIES) $(HANDOFF_MADE)
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_NEW) $(HANDOFF_DIR)
	@du -sh $(HANDOFF_DIR)

# Reading the views back: the model as a black box against both levels flat,
# and the layout against the abstract. A model may differ from flat timing by
# the tolerance at any port.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_WORK ?= build/handoff_check$(SUFFIX)
HANDOFF_TOLERANCE_PS ?= 5

# Release 2.0 is a drop-in for release 1.4, so the abstract must equal 1.4's
# in every statement: the library lines, outline, class, foreign, origin,
# symmetry and site, each pin in file order with its direction, use and
# shapes, and the obstructions. Its pins are also held to the 1.3 digest.
# The compact outline's abstract is its own, held to the record of its first
# release (make handoff-lef-record OUTLINE=compact HANDOFF_RUN=run).
HANDOFF_LEF ?= $(HANDOFF_CHECK_DIR)/lef/rop_slice.lef
HANDOFF_LEF_RECORD_base := handoff/rop_slice_1.4.lef.json
HANDOFF_LEF_RECORD_compact := handoff/rop_slice_compact_2.1.lef.json
HANDOFF_LEF_RECORD ?= $(HANDOFF_LEF_RECORD_$(OUTLINE))
HANDOFF_PIN_DIGEST_base := eco/rop_slice_1.3.digest.json
HANDOFF_PIN_DIGEST ?= $(HANDOFF_PIN_DIGEST_$(OUTLINE))
HANDOFF_LEF_CHECK = $(PYTHON_EXE) flow/lef_record.py compare $(HANDOFF_LEF) --record $(HANDOFF_LEF_RECORD) \
	$(if $(HANDOFF_PIN_DIGEST),--digest $(HANDOFF_PIN_DIGEST))

# Both parts always run, and either one fails the check
handoff-check: THREADS = 4
handoff-check:
	$(HANDOFF_LEF_CHECK); lef=$$?; \
	$(PYTHON_EXE) checks/handoff_check.py --dir $(HANDOFF_CHECK_DIR) --work $(HANDOFF_CHECK_WORK) \
		--timer "$(RUN_PNR)" --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--kit-libs $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_CORNER_nldm_220122.lib.gz --tolerance-ps $(HANDOFF_TOLERANCE_PS); \
	views=$$?; [ $$lef -eq 0 ] && [ $$views -eq 0 ]

handoff-lef-check:
	$(HANDOFF_LEF_CHECK)

handoff-lef-record:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "name the run and commit that made the abstract: HANDOFF_RUN=..."; exit 1; }
	$(PYTHON_EXE) flow/lef_record.py record $(HANDOFF_DIR)/lef/rop_slice.lef --run "$(HANDOFF_RUN)" \
		$(if $(HANDOFF_PIN_DIGEST),--digest $(HANDOFF_PIN_DIGEST)) --out $(HANDOFF_LEF_RECORD)

# The abstract check must fail on a copy of the abstract with frag_valid one
# M4 track higher, and the record must not be made from that copy
HANDOFF_MOVED := $(HANDOFF_WORK)/lef_moved
handoff-lef-selftest:
	rm -rf $(HANDOFF_MOVED) && mkdir -p $(HANDOFF_MOVED)
	$(PYTHON_EXE) tests/cases/lef_record/move_pin.py $(HANDOFF_DIR)/lef/rop_slice.lef --pin frag_valid --dy 0.048 \
		--out $(HANDOFF_MOVED)/rop_slice.lef
	if $(MAKE) --no-print-directory handoff-lef-check HANDOFF_LEF=$(HANDOFF_MOVED)/rop_slice.lef \
		> $(HANDOFF_MOVED)/check.log 2>&1; then \
		echo "FAIL  the abstract check passed a moved pin"; exit 1; fi
	@grep -h "^FAULT\|^LEF CHECK" $(HANDOFF_MOVED)/check.log
	@grep -q "^FAULT pin frag_valid shapes" $(HANDOFF_MOVED)/check.log
ifneq ($(HANDOFF_PIN_DIGEST),)
	@grep -q "^FAULT digest: pin frag_valid" $(HANDOFF_MOVED)/check.log
	if $(PYTHON_EXE) flow/lef_record.py record $(HANDOFF_MOVED)/rop_slice.lef --digest $(HANDOFF_PIN_DIGEST) \
		--run selftest --out $(HANDOFF_MOVED)/record.json > $(HANDOFF_MOVED)/record.log 2>&1; then \
		echo "FAIL  a record was made from a moved pin"; exit 1; fi
	@grep -h "^LEF RECORD FAIL" $(HANDOFF_MOVED)/record.log
endif

# The clock budget in the converter, the read-back and the hand-off's clock
# step, on hand-made tables and with check-clocks stood in for
handoff-clocks-selftest:
	python3 -m pytest -q -p no:cacheprovider tests/checks/test_handoff_clocks.py

# The check must fail on a folder whose fast model is the slow one
handoff-check-selftest: handoff-lef-selftest handoff-clocks-selftest
	rm -rf $(HANDOFF_WORK)/bad && mkdir -p $(HANDOFF_WORK)/bad
	cp -r $(HANDOFF_DIR)/. $(HANDOFF_WORK)/bad/
	cp $(HANDOFF_DIR)/lib/rop_slice_ss.lib $(HANDOFF_WORK)/bad/lib/rop_slice_ff.lib
	$(PYTHON_EXE) flow/handoff_manifest.py $(HANDOFF_WORK)/bad > /dev/null
	if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_WORK)/bad \
		HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/bad_check > $(HANDOFF_WORK)/bad_check.log 2>&1; then \
		echo "FAIL  the check passed a folder with the slow model as the fast one"; exit 1; fi
	@grep -h "^FAULT.*rop_slice_ff.lib\|^HANDOFF CHECK" $(HANDOFF_WORK)/bad_check.log | head -5
	@grep -q "^FAULT.*rop_slice_ff.lib" $(HANDOFF_WORK)/bad_check.log

.PHONY: handoff handoff-check handoff-check-selftest handoff-clocks-selftest handoff-lef-check handoff-lef-record \
	handoff-lef-selftest
