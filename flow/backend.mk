# BACK END
# Clock tree, routing, fill, GDS, hand-off views and sign-off of the partition. Each
# stage also times its database at SS and FF, one corner a session, in both modes.
VIEWS := $(BUILD)/views
CLOCK_TREE_SETTINGS := 'flow/$(NAME)/settings.tcl\#CLOCK TREE'
ROUTING_SETTINGS := 'flow/$(NAME)/settings.tcl\#ROUTING'
FINAL_SETTINGS := 'flow/$(NAME)/settings.tcl\#FINAL'
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef $(PLATFORM)/lef/fakeram7_256x256.lef
KIT_GDS := $(foreach tag,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# The top streams the routed partition's GDS into each of its instances.
PARTITION_GDS := build/dde_partition/6_final.gds
LEVEL_LEFS := $(if $(filter sprat_dde,$(NAME)),$(PARTITION_VIEWS)/dde_partition.lef)
LEVEL_GDS := $(if $(filter sprat_dde,$(NAME)),$(PARTITION_GDS))
PYTHON_EXE ?= python3

.PHONY: cts route eco eco-hold final views check-clock-tree check-clock-tree-fails

# One stamped job a stage: SS and FF side by side, func then shift. A failed report
# fails the stage.
define stage_reports
	$(STAGE) --stamp $(BUILD)/$(1)_reports.stamp --log $(BUILD)/logs/$(1)_reports.log \
	  --inputs $(BUILD)/$(1).odb flow/load.tcl flow/report.tcl $(CLOCK_TREE_SETTINGS) $(SDC) \
	  --outputs $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/reports/$(1)_$(mode)_$(corner).txt)) \
	  -- sh -c 'for mode in func shift; do jobs=""; \
	    for corner in SS FF; do FLOW_STAGE=$(1) FLOW_MODE=$$mode FLOW_CORNER=$$corner $(OPENROAD) flow/report.tcl & jobs="$$jobs $$!"; done; \
	    for job in $$jobs; do wait $$job || exit 1; done; done'
endef

cts: place
	$(STAGE) --stamp $(BUILD)/5_cts.stamp --log $(BUILD)/logs/5_cts.log $(CHECKED) \
	  --inputs $(LEVEL_INPUTS) $(BUILD)/4_place.odb flow/corners.tcl flow/cts.tcl $(if $(LEVEL_INPUTS),flow/cts_partitions.tcl) $(call SETTINGS,PLACEMENT) $(CLOCK_TREE_SETTINGS) $(SDC) \
	  --outputs $(BUILD)/5_cts.odb \
	  -- $(OPENROAD) flow/cts.tcl
	$(call stage_reports,5_cts)

route: cts
	$(STAGE) --stamp $(BUILD)/6_route.stamp --log $(BUILD)/logs/6_route.log $(CHECKED) \
	  --inputs $(LEVEL_INPUTS) $(BUILD)/5_cts.odb flow/corners.tcl flow/route.tcl $(call SETTINGS,PLACEMENT) $(CLOCK_TREE_SETTINGS) $(ROUTING_SETTINGS) $(SDC) \
	  --outputs $(BUILD)/6_route.odb \
	  -- $(OPENROAD) flow/route.tcl
	$(call stage_reports,6_route)

# Hold is repaired again on the extracted routing, and the block is routed afresh.
eco: route
	$(STAGE) --stamp $(BUILD)/6_eco.stamp --log $(BUILD)/logs/6_eco.log $(CHECKED) \
	  --inputs $(LEVEL_INPUTS) $(BUILD)/6_route.odb flow/corners.tcl flow/eco.tcl $(call SETTINGS,PLACEMENT) $(CLOCK_TREE_SETTINGS) $(ROUTING_SETTINGS) $(SDC) \
	  --outputs $(BUILD)/6_eco.odb \
	  -- $(OPENROAD) flow/eco.tcl

# The few hold misses that the fresh routing leaves get delay buffers. The partition is
# routed again; the top takes its hold and slew repairs straight on its first routing,
# and keeps the first routing's guides for the nets that they do not touch.
ECO_HOLD_FROM := $(if $(filter sprat_dde,$(NAME)),route,eco)
ECO_HOLD_SCRIPT := $(if $(filter sprat_dde,$(NAME)),flow/eco_incremental.tcl,flow/eco_hold.tcl)
ECO_SECTION := 'flow/$(NAME)/settings.tcl\#ECO'
ECO_SETTINGS := $(if $(filter sprat_dde,$(NAME)),$(ECO_SECTION))

eco-hold: $(ECO_HOLD_FROM)
	$(STAGE) --stamp $(BUILD)/6_eco_hold.stamp --log $(BUILD)/logs/6_eco_hold.log $(CHECKED) \
	  --inputs $(LEVEL_INPUTS) $(BUILD)/6_$(ECO_HOLD_FROM).odb flow/corners.tcl $(ECO_HOLD_SCRIPT) $(call SETTINGS,PLACEMENT) $(CLOCK_TREE_SETTINGS) $(ROUTING_SETTINGS) $(SDC) $(ECO_SETTINGS) \
	  --outputs $(BUILD)/6_eco_hold.odb \
	  -- $(OPENROAD) $(ECO_HOLD_SCRIPT)

# The GDS is streamed from the final database's DEF. fakeram has no layout in the kit,
# so its cells stay empty and are read as black boxes.
# Both levels go to GDS from their hold ECO.
LAST_ROUTING := eco_hold

final: $(subst _,-,$(LAST_ROUTING))
	FLOW_LAST_ROUTING=6_$(LAST_ROUTING) $(STAGE) --stamp $(BUILD)/6_final.stamp --log $(BUILD)/logs/6_final.log $(CHECKED) \
	  --inputs $(LEVEL_INPUTS) $(LEVEL_GDS) $(BUILD)/6_$(LAST_ROUTING).odb flow/load.tcl flow/final.tcl scripts/flow_gds.py $(FINAL_SETTINGS) \
	  --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds \
	  -- sh -c '$(OPENROAD) flow/final.tcl && \
	    $(PYTHON_EXE) scripts/flow_gds.py $(BUILD)/6_final.def $(NAME) $(BUILD)/6_final.gds \
	      --lyt $(KLAYOUT_TECH) --lef $(KIT_LEFS) $(LEVEL_LEFS) --gds $(KIT_GDS) --allow-empty "fakeram.*" \
	      $(if $(LEVEL_GDS),--block-gds dde_partition=$(LEVEL_GDS))'
	$(call stage_reports,6_final)

# Both levels' timing views have early models (view_tables in their settings).
early_view = $(1)

define write_views
	$(STAGE) --stamp $(VIEWS)/views.stamp --log $(BUILD)/logs/7_views.log $(CHECKED) \
	  --inputs $(LEVEL_INPUTS) $(LEVEL_EARLY_INPUTS) $(BUILD)/6_final.odb flow/load.tcl flow/views.tcl flow/view_tables.tcl scripts/view_tables.py $(call SETTINGS,SYNTHESIS) flow/$(NAME)/settings.tcl\#VIEWS $(SDC) \
	  --outputs $(VIEWS)/$(NAME).lef $(VIEWS)/$(NAME).v $(foreach corner,SS TT FF,$(VIEWS)/$(NAME)_$(corner).lib $(call early_view,$(VIEWS)/$(NAME)_$(corner)_early.lib)) \
	  -- sh -c 'for corner in SS TT FF; do FLOW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done'
endef

views: final
	$(write_views)

# Func mode only: with scan_en held at 1, OpenSTA passes no edge through the clock
# gates, so shift mode leaves the gated registers without an arrival.
check-clock-tree: final
	python3 scripts/check_clock_tree.py $(foreach corner,SS FF,$(BUILD)/reports/6_final_func_$(corner).clock.tsv)

# The check must fail on a file that holds no register.
check-clock-tree-fails:
	printf 'pin\tkind\tclock\tearly_ps\tlate_ps\n' > $(BUILD)/reports/empty.clock.tsv
	! python3 scripts/check_clock_tree.py $(BUILD)/reports/empty.clock.tsv

# OWN CHECKS OF A LEVEL
# The netlists of the level and of its hardened blocks, the final one for scan and the
# synthesised one for the four-state run. Each check has a run on a broken copy that
# must fail.
LEVEL_NETLISTS = $(BUILD)/$(1).v $(if $(filter sprat_dde,$(NAME)),build/dde_partition/$(1).v)

.PHONY: scan-shift scan-shift-fails four-state four-state-fails ir-map ir-map-fails flat-timing flat-timing-fails \
  view-check view-check-fails signoff signoff-level level-checks

scan-shift:
	python3 tests/scan_shift/run.py $(call LEVEL_NETLISTS,6_final) --top $(NAME)

scan-shift-fails:
	python3 tests/scan_shift/run.py $(call LEVEL_NETLISTS,6_final) --top $(NAME) --selftest

four-state:
	python3 tests/four_state/run.py $(call LEVEL_NETLISTS,1_synth) --top $(NAME)

four-state-fails:
	python3 tests/four_state/run.py $(call LEVEL_NETLISTS,1_synth) --top $(NAME) --selftest

# The IR maps are drawn from the level's sign-off run; the pictures are committed. At the
# top the partition's own drop is added to the worse of the top's cells and the top's grid
# at the partition's landings, and the sum at 1.25 times the virus power must stay within
# the specification's 3% a rail.
ir-map:
	python3 scripts/ir_map.py build/signoff/$(NAME) $(NAME) runs/ir \
	  $(if $(filter sprat_dde,$(NAME)),--block dde_partition=build/signoff/dde_partition)

ir-map-fails:
	python3 scripts/ir_map.py --selftest --work build/ir_map_selftest

# Flat timing of the top with the partition's netlist in each copy, from the netlists and
# parasitics of the two sign-off runs. The broken run reads the partition's parasitics as
# the top's, which must fail.
SIGNED_TOP := build/signoff/sprat_dde
SIGNED_PARTITION := build/signoff/dde_partition
FLAT_INPUTS = --top-netlist $(SIGNED_TOP)/layout/final.v \
  --partition-netlist $(SIGNED_PARTITION)/layout/final.v \
  $(foreach corner,SS FF,--partition-spef $(corner)=$(SIGNED_PARTITION)/parasitics/$(corner).spef)

flat-timing: kit
	python3 scripts/flat_timing.py --out build/flat_timing --jobs 4 $(FLAT_INPUTS) \
	  $(foreach corner,SS FF,--top-spef $(corner)=$(SIGNED_TOP)/parasitics/$(corner).spef)

flat-timing-fails: kit
	! python3 scripts/flat_timing.py --out build/flat_timing_fails --jobs 4 $(FLAT_INPUTS) \
	  $(foreach corner,SS FF,--top-spef $(corner)=$(SIGNED_PARTITION)/parasitics/$(corner).spef)

# The level's timing views against its netlist at every port group, from the level's
# sign-off outputs, with the partition's netlist in each copy at the top. The broken run
# reads the FF view at SS and the SS view at FF. It counts only where every session ran
# and the figures alone are over the tolerance.
SIGNED_LEVEL = build/signoff/$(NAME)
VIEW_INPUTS = --level $(NAME) --netlist $(SIGNED_LEVEL)/layout/final.v \
  $(foreach corner,SS FF,--spef $(corner)=$(SIGNED_LEVEL)/parasitics/$(corner).spef) \
  $(if $(filter sprat_dde,$(NAME)),--partition-netlist $(SIGNED_PARTITION)/layout/final.v \
    $(foreach corner,SS FF,--partition-spef $(corner)=$(SIGNED_PARTITION)/parasitics/$(corner).spef))

view-check: kit views
	python3 scripts/view_check.py --out build/view_check/$(NAME) --jobs 4 $(VIEW_INPUTS) \
	  $(foreach corner,SS FF,--view $(corner)=$(VIEWS)/$(NAME)_$(corner).lib $(call early_view,--early-view $(corner)=$(VIEWS)/$(NAME)_$(corner)_early.lib))

view-check-fails: kit views
	! python3 scripts/view_check.py --out build/view_check_fails/$(NAME) --jobs 4 $(VIEW_INPUTS) \
	  --view SS=$(VIEWS)/$(NAME)_FF.lib --view FF=$(VIEWS)/$(NAME)_SS.lib \
	  $(call early_view,--early-view SS=$(VIEWS)/$(NAME)_FF_early.lib --early-view FF=$(VIEWS)/$(NAME)_SS_early.lib) > /dev/null
	grep -q ' OVER$$' build/view_check_fails/$(NAME)/view_check.txt
	! grep -q '^FAIL\|^  FAIL' build/view_check_fails/$(NAME)/view_check.txt

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, then the own
# checks. Every step runs, and the last line counts them, so that one failure hides no
# other. The sign-off verdict of each level is in build/signoff/NAME/report.json.
LEVEL_CHECKS := check-floorplan check-floorplan-fails check-clock-tree check-clock-tree-fails \
  scan-shift scan-shift-fails four-state four-state-fails ir-map ir-map-fails
SIGNOFF_STEPS := views,dde_partition signoff-level,dde_partition level-checks,dde_partition \
  view-check,dde_partition view-check-fails,dde_partition \
  final,sprat_dde signoff-level,sprat_dde level-checks,sprat_dde flat-timing,sprat_dde flat-timing-fails,sprat_dde \
  view-check,sprat_dde view-check-fails,sprat_dde own-checks,dde_partition

signoff-level: final
	signoff run signoff/$(NAME).toml -j $(SIGNOFF_CORES)

level-checks:
	@failed=0; for check in $(LEVEL_CHECKS); do \
	  echo "== $$check $(NAME)"; \
	  $(MAKE) --no-print-directory $$check NAME=$(NAME) || { failed=$$((failed + 1)); echo "== failed: $$check $(NAME)"; }; \
	done; [ $$failed -eq 0 ]

signoff:
	@passed=0; failed=0; started=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
	  target=$${step%%,*}; level=$${step#*,}; \
	  echo "== $$target $$level"; \
	  if $(MAKE) --no-print-directory $$target NAME=$$level; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== failed: $$target $$level"; fi; \
	done; \
	echo "signoff steps took $$(( $$(date +%s) - started )) s"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# HAND-OFF
# The views for chip integration, in build/handoff: the top's GDS, abstract, timing
# models, netlist, parasitics and constraints, and the same of the partition with its
# routed database. They are made from what make signoff leaves, the final databases of
# both levels and the parasitics of their sign-off runs, and no earlier stage is run
# again, so a missing input stops the target.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

.PHONY: final-views mode-constraints handoff check-handoff check-handoff-fails

# The views of a level from its final database as it stands.
final-views:
	$(write_views)

# Each mode's constraints as OpenSTA reads them on the extracted layout, with every port
# delay resolved, for tools that lack the sign-off command's helpers.
mode-constraints:
	$(STAGE) --stamp $(VIEWS)/constraints.stamp --log $(BUILD)/logs/7_constraints.log $(CHECKED) \
	  --inputs $(LEVEL_INPUTS) $(BUILD)/6_final.odb flow/load.tcl flow/mode_constraints.tcl $(call SETTINGS,SYNTHESIS) $(SDC) \
	  --outputs $(foreach mode,$(HANDOFF_MODES),$(VIEWS)/$(NAME).$(mode).sdc) \
	  -- sh -c 'for mode in $(HANDOFF_MODES); do FLOW_MODE=$$mode $(OPENROAD) flow/mode_constraints.tcl || exit 1; done'

# One level's pieces into a folder: level, folder.
define handoff_level
	cp build/$(1)/6_final.gds $(2)/$(1).gds
	cp build/$(1)/views/$(1).lef build/$(1)/views/$(1).v $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib) $(2)/
	cp $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner)_early.lib) $(2)/
	$(foreach corner,$(HANDOFF_CORNERS),cp build/signoff/$(1)/parasitics/$(corner).spef $(2)/$(1)_$(corner).spef &&) true
	cp $(foreach mode,$(HANDOFF_MODES),build/$(1)/views/$(1).$(mode).sdc) $(2)/
endef

handoff:
	$(MAKE) --no-print-directory final-views mode-constraints NAME=dde_partition
	$(MAKE) --no-print-directory final-views mode-constraints NAME=sprat_dde
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/dde_partition
	$(call handoff_level,sprat_dde,$(HANDOFF))
	$(call handoff_level,dde_partition,$(HANDOFF)/dde_partition)
	cp build/dde_partition/6_final.odb $(HANDOFF)/dde_partition/dde_partition.odb
	cp build/dde_partition/6_final.def $(HANDOFF)/dde_partition/dde_partition.def
	$(MAKE) --no-print-directory check-handoff

check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF)

# The check must fail on a copy with the top's LEF emptied, a SPEF taken away and the
# partition's netlist in place of the top's.
check-handoff-fails:
	python3 scripts/check_handoff.py $(HANDOFF) --selftest build/handoff_broken
