SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/dedisperser_rtl
DATA  := $(BUILD)/data
LANES ?= 16

RTL := $(addprefix $(ROOT)/rtl/, \
  dde_clock_gate.sv dde_sram_256x256.sv dde_t_collect_ram.sv dde_t_tree_ram.sv \
  dde_t_shifter.sv dde_t_operand_fifo.sv dde_t_lanes.sv dde_tree_sum.sv \
  dde_t_row_stage.sv dde_collector.sv dde_output.sv dde_dedisperser.sv)
MODELS := $(ROOT)/tests/models/fakeram7_256x256.v $(ROOT)/tests/models/ICGx2_ASAP7_75t_R.v

.PHONY: all steady stall lanes lint
all: steady stall

$(DATA)/expected.hex: tree_reference.py
	python3 tree_reference.py --out $(DATA)

$(BUILD)/lanes_%/Vdedisperser_tb: $(RTL) dedisperser_tb.sv
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dedisperser_tb -GLANES=$* -Mdir $(BUILD)/lanes_$* \
	  $(MODELS) $(RTL) dedisperser_tb.sv

steady: $(BUILD)/lanes_$(LANES)/Vdedisperser_tb $(DATA)/expected.hex
	$< +data=$(DATA) | tee $(BUILD)/steady_$(LANES).log
	grep -q '^BENCH PASS' $(BUILD)/steady_$(LANES).log

stall: $(BUILD)/lanes_$(LANES)/Vdedisperser_tb $(DATA)/expected.hex
	$< +data=$(DATA) +stall | tee $(BUILD)/stall_$(LANES).log
	grep -q '^BENCH PASS' $(BUILD)/stall_$(LANES).log

lanes:
	$(MAKE) steady LANES=8
	$(MAKE) steady LANES=32

lint:
	verilator --lint-only -Wall --top-module dde_dedisperser -GTREE_LANES=$(LANES) $(MODELS) $(RTL)
