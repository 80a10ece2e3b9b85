# Unit and smoke benches of the blend partition. From the repository root:
#   make -C tests/unit/blend
#   make -C tests/unit/blend smoke SEEDS="5 6 7"
# Build output goes to build/unit_blend. The simulator is RUN_SIM from
# tools/tools.mk where that defines it, and Verilator otherwise.

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_blend
PYTHON ?= python3
SEEDS ?= 1 2 3 4
.DEFAULT_GOAL := all

-include $(ROOT)/tools/tools.mk

BLEND := $(ROOT)/rtl/blend
UNIT_FILES := $(BLEND)/blend_pkg.sv $(BLEND)/blend_fma.sv $(BLEND)/blend_minmax.sv \
	$(BLEND)/blend_rcp.sv $(BLEND)/blend_pack.sv $(ROOT)/rtl/common/rop_clock_gate.sv \
	$(ROOT)/sim/ICGx1_ASAP7_75t_R.v $(CURDIR)/blend_unit_tb.sv
SMOKE_FILES := $(BLEND)/blend_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(BLEND)/*.sv))) \
	$(ROOT)/rtl/common/rop_clock_gate.sv $(ROOT)/rtl/common/rop_sram_1p_256x64.sv \
	$(ROOT)/rtl/common/rop_sram_2p_128x64.sv $(ROOT)/rtl/macros/fakeram_256x64.v \
	$(ROOT)/rtl/macros/fakeregfile_128x64.v $(ROOT)/sim/ICGx1_ASAP7_75t_R.v $(CURDIR)/blend_smoke_tb.sv

# RUN_SIM top, plusargs, file list: runs one bench, with its arguments in
# the order that the tools include takes. Verilator builds each bench once
# and reruns the binary.
ifndef RUN_SIM
VERILATOR_FLAGS := --binary --timing --assert -O2 -Wno-fatal -Wno-LATCH
RUN_SIM = $(MAKE) -s $(BUILD)/obj_$(1)/$(1) && $(BUILD)/obj_$(1)/$(1) $(2)

VERILATE = verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module $(@F) -f $< -o $(@F) > $(@D).log

$(BUILD)/obj_blend_unit_tb/blend_unit_tb: $(BUILD)/blend_unit.f $(UNIT_FILES)
	$(VERILATE)

$(BUILD)/obj_blend_smoke_tb/blend_smoke_tb: $(BUILD)/blend_smoke.f $(SMOKE_FILES)
	$(VERILATE)
endif

.PHONY: all units smoke clean
all: units smoke

$(BUILD)/blend_unit.f: $(UNIT_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BUILD)/blend_smoke.f: $(SMOKE_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BUILD)/vectors/fma.hex: gen_vectors.py $(wildcard $(ROOT)/model/rop_model/*.py)
	$(PYTHON) gen_vectors.py $(BUILD)/vectors

units: $(BUILD)/blend_unit.f $(BUILD)/vectors/fma.hex
	$(call RUN_SIM,blend_unit_tb,+vectors=$(BUILD)/vectors,$(BUILD)/blend_unit.f)

# The directed case, random cases with more and more gaps between quads, and
# the rate of programs of one to five instructions
smoke: $(BUILD)/blend_smoke.f
	$(PYTHON) gen_smoke.py $(BUILD)/directed.txt directed
	$(call RUN_SIM,blend_smoke_tb,+scenario=$(BUILD)/directed.txt,$(BUILD)/blend_smoke.f)
	for seed in $(SEEDS); do \
		$(PYTHON) gen_smoke.py $(BUILD)/random$$seed.txt random $$seed && \
		$(call RUN_SIM,blend_smoke_tb,+scenario=$(BUILD)/random$$seed.txt +gap=$$((seed * 7 % 50)),$(BUILD)/blend_smoke.f) \
		|| exit 1; \
	done
	for length in 1 2 3 4 5; do \
		$(PYTHON) gen_smoke.py $(BUILD)/rate$$length.txt rate $$length && \
		$(call RUN_SIM,blend_smoke_tb,+scenario=$(BUILD)/rate$$length.txt +rate=$$length,$(BUILD)/blend_smoke.f) \
		|| exit 1; \
	done

clean:
	rm -rf $(BUILD)
