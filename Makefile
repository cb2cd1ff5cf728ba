NAME ?= dde_partition
BUILD := build/$(NAME)
PLATFORM := $(FLOW_HOME)/platforms/asap7
SIGNOFF_CORES := 8
export TMPDIR ?= /tmp
export FLOW_DESIGN := $(NAME)

STAGE := python3 scripts/flow_stage.py
OPENROAD := openroad -no_splash -exit
RTL = $(shell python3 scripts/flow_design.py $(NAME) files)
# A stage is redone when its own section of the level's settings changes.
SETTINGS = flow/kit.tcl flow/$(NAME)/settings.tcl\#CONSTRAINTS flow/$(NAME)/settings.tcl\#SYNTHESIS $(if $(filter-out SYNTHESIS,$(1)),flow/$(NAME)/settings.tcl\#$(1))
SDC := $(wildcard constraints/$(NAME).*.sdc)
ABSTRACT := build/dde_partition/abstract
ABSTRACT_VIEWS := $(ABSTRACT)/dde_partition.lef $(ABSTRACT)/dde_partition_SS.lib $(ABSTRACT)/dde_partition_TT.lib $(ABSTRACT)/dde_partition_FF.lib
# The top is built on the routed partition's views. PARTITION_VIEWS=$(ABSTRACT) puts
# the placed abstract in their place, for early checks; LEVEL_BUILD=0 uses the views as
# they stand, without making the partition first.
export PARTITION_VIEWS ?= build/dde_partition/views
LEVEL_BUILD ?= 1
LEVEL_VIEWS := $(foreach view,dde_partition.lef dde_partition_SS.lib dde_partition_TT.lib dde_partition_FF.lib,$(PARTITION_VIEWS)/$(view))
LEVEL_INPUTS := $(if $(filter sprat_dde,$(NAME)),$(LEVEL_VIEWS))
# The top's own views read the partition's early views as well.
LEVEL_EARLY_INPUTS := $(if $(filter sprat_dde,$(NAME)),$(foreach corner,SS TT FF,$(PARTITION_VIEWS)/dde_partition_$(corner)_early.lib))
# The floorplan and the grid read only the partition's outline, pins and obstructions.
LEVEL_OUTLINE := $(if $(filter sprat_dde,$(NAME)),$(PARTITION_VIEWS)/dde_partition.lef)
LEVEL_TARGET := $(if $(filter $(ABSTRACT),$(PARTITION_VIEWS)),abstract,views)
# The stage scripts stop on an unmatched SDC name, an unconstrained endpoint, an illegal
# macro or an unconnected supply. An error that a tool only prints stops a stage too.
CHECKED := --fail-on '^\[ERROR'

.PHONY: all vectors model-check own-checks bench kit synth floorplan pdn place level-views abstract landings bumps early check-floorplan check-floorplan-fails ci signoff

all: place

# VERIFICATION
vectors:
	python3 model/gen_vectors.py

# The model's self-checks, and the committed vectors must be what the generator writes.
model-check:
	python3 -m pytest -q -p no:cacheprovider model
	python3 model/gen_vectors.py
	git diff --exit-code --stat -- tests/cases

# The testbench, its mutants and its coverage at both levels, each in a folder of its own
# so that a sign-off run's reports stay.
bench:
	signoff run signoff/dde_partition.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/bench/dde_partition
	signoff run signoff/sprat_dde.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/bench/sprat_dde

# Checks of the RTL that the sign-off command does not make.
PARTITION_RTL := rtl/dde_partition.sv rtl/dde_sequencer.sv rtl/dde_overlap_buffer.sv rtl/dde_chirp_store.sv \
  rtl/dde_butterfly_engine.sv rtl/dde_p_carry_save_multiplier.sv rtl/dde_twiddle_rom.sv rtl/dde_detector.sv \
  rtl/dde_sram_256x64.sv rtl/dde_sram_256x32.sv rtl/dde_clock_gate.sv

own-checks:
	python3 scripts/check_clock_gates.py --top dde_partition --max-gates 32 $(PARTITION_RTL) tests/models/fake*.v
	python3 scripts/check_clock_gates.py --top sprat_dde --max-gates 200 rtl/*.sv tests/models/fake*.v
	sh tests/pass_latency/run.sh
	bash tests/chirp_refill/run.sh

# KIT
# Liberty is unpacked once into run-time copies, since Yosys reads no compressed files.
kit: build/kit/unpacked

build/kit/unpacked:
	mkdir -p build/kit
	for lib in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	  case $$lib in *.gz) gunzip -c $$lib > build/kit/$$(basename $$lib .gz) ;; *) cp $$lib build/kit/ ;; esac ; \
	done
	touch $@

# FLOW
synth: kit
	FLOW_RTL="$(RTL)" $(STAGE) --stamp $(BUILD)/1_synth.stamp --log $(BUILD)/logs/1_synth.log \
	  --inputs $(RTL) flow/synth.tcl $(call SETTINGS,SYNTHESIS) --outputs $(BUILD)/1_synth.v \
	  -- yosys -c flow/synth.tcl

floorplan: synth $(if $(and $(LEVEL_INPUTS),$(filter 1,$(LEVEL_BUILD))),level-views)
	$(STAGE) --stamp $(BUILD)/2_floorplan.stamp --log $(BUILD)/logs/2_floorplan.log $(CHECKED) \
	  --inputs $(BUILD)/1_synth.v flow/load.tcl flow/scan_swap.tcl flow/$(NAME)/floorplan.tcl $(call SETTINGS,FLOORPLAN) $(SDC) $(LEVEL_OUTLINE) \
	  --outputs $(BUILD)/2_floorplan.odb \
	  -- $(OPENROAD) flow/$(NAME)/floorplan.tcl

pdn: floorplan
	$(STAGE) --stamp $(BUILD)/3_pdn.stamp --log $(BUILD)/logs/3_pdn.log $(CHECKED) \
	  --inputs $(BUILD)/2_floorplan.odb flow/load.tcl flow/$(NAME)/pdn.tcl $(call SETTINGS,PDN) $(LEVEL_OUTLINE) \
	  --outputs $(BUILD)/3_pdn.odb \
	  -- $(OPENROAD) flow/$(NAME)/pdn.tcl

place: pdn
	$(STAGE) --stamp $(BUILD)/4_place.stamp --log $(BUILD)/logs/4_place.log $(CHECKED) \
	  --inputs $(BUILD)/3_pdn.odb flow/load.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/place.tcl $(call SETTINGS,PLACEMENT) $(SDC) $(LEVEL_INPUTS) \
	  --outputs $(BUILD)/4_place.odb $(BUILD)/reports/4_place_timing.txt \
	  -- $(OPENROAD) flow/place.tcl

# The top places the partition's views.
level-views:
	$(MAKE) $(LEVEL_TARGET) NAME=dde_partition

abstract: place
	$(STAGE) --stamp $(ABSTRACT)/abstract.stamp --log $(BUILD)/logs/5_abstract.log \
	  --inputs $(BUILD)/4_place.odb flow/load.tcl flow/abstract.tcl $(call SETTINGS,ABSTRACT) $(SDC) \
	  --outputs $(ABSTRACT_VIEWS) \
	  -- sh -c 'for corner in SS TT FF; do FLOW_CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done'

# The partition's IR feed points sit where the top's M7 straps land on its M6 straps.
# They follow the abstract, so they are written again whenever its outline changes.
landings: abstract
	python3 scripts/flow_landings.py $(ABSTRACT)/dde_partition.lef signoff/dde_partition.landings.toml

# The top's IR feed points are the bump pads that its power grid stage drew.
bumps:
	$(MAKE) pdn NAME=sprat_dde
	python3 scripts/flow_bumps.py build/sprat_dde/reports/3_pdn_bumps.txt signoff/sprat_dde.bumps.toml

# CHECKS
# The top is judged on its netlist unless a placed database is named.
EARLY_TOP ?= build/sprat_dde/1_synth.v

early:
	signoff run signoff/dde_partition.toml -j $(SIGNOFF_CORES) --early build/dde_partition/4_place.odb
	signoff run signoff/sprat_dde.toml -j $(SIGNOFF_CORES) --early $(EARLY_TOP) -D partition_views=$(PARTITION_VIEWS)

check-floorplan:
	python3 scripts/check_floorplan.py $(NAME)

# The check must fail on a copy of the placed database with a macro turned and a pin moved.
check-floorplan-fails:
	python3 scripts/check_floorplan.py --expect-failure $(NAME)

# Every step runs, and the last line counts them, so that one failure hides no other.
CI_STEPS := model-check bench own-checks synth,dde_partition floorplan,dde_partition pdn,dde_partition place,dde_partition \
  abstract,dde_partition synth,sprat_dde early check-floorplan check-floorplan-fails

ci:
	@passed=0; failed=0; started=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  target=$${step%%,*}; level=$${step#*,}; \
	  if [ "$$level" = "$$step" ]; then level=$(NAME); fi; \
	  echo "== $$target $$level"; \
	  if $(MAKE) --no-print-directory $$target NAME=$$level PARTITION_VIEWS=$(ABSTRACT); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== failed: $$target $$level"; fi; \
	done; \
	echo "ci steps took $$(( $$(date +%s) - started )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include flow/backend.mk
