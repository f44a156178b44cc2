# STRUVITE-TSQ build: the event partition and the top, stage by stage

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS := 4
YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -gui

# Shared scripts that the stages source; the report, picture and extraction scripts run beside them.
STAGE_COMMON := flow/common/session.tcl flow/common/settings.tcl flow/common/rc.tcl flow/common/scan.tcl \
  flow/common/fanout.tcl flow/common/clock.tcl build/kit/sky130_fd_sc_hd.lef

# Run-time copy of the kit's cell LEF, which every stage of both levels reads (flow/common/cell_lef.py)
CELL_LEF := build/kit/sky130_fd_sc_hd.lef
$(CELL_LEF): flow/common/cell_lef.py
	@mkdir -p $(dir $@)
	python3 flow/common/cell_lef.py $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $@

# Stage runner: the log and the wall time of each stage go to build/<design>/logs
# $(call run,stage,design build dir,command)
define run
	@mkdir -p $(2)/logs
	@start=$$(date +%s); ( $(3) ) > $(2)/logs/$(1).log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > $(2)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -40 $(2)/logs/$(1).log; echo "$(1): failed, see $(2)/logs/$(1).log"; exit $$status; fi; \
	echo "$(1): $$(cat $(2)/logs/$(1).seconds) s"
endef

# Content stamps
# A stage depends on a stamp that holds the hashes of its inputs. The stamp is rewritten only when a hash
# changes, so a stage runs again when the content of an input changes, never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Event partition

EVENT := build/tsq_event
EVENT_ENV := BUILD_DIR=$(EVENT) FUNC_SDC=constraints/tsq_event.func.sdc
EVENT_RTL := rtl/tsq_pkg.sv rtl/tsq_clock_gate.sv rtl/tsq_word_unit.sv rtl/tsq_range_unit.sv \
  rtl/tsq_edge_unit.sv rtl/tsq_event_config.sv rtl/tsq_event.sv
EVENT_SDC := constraints/tsq_event.func.sdc constraints/tsq_event.shift.sdc
EVENT_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

.PHONY: synth-event floorplan-event pdn-event place-event cts-event route-event eco-event final-event abstract-event event
.PHONY: event-final
synth-event: $(EVENT)/synth.v
floorplan-event: $(EVENT)/2_floorplan.odb
pdn-event: $(EVENT)/3_pdn.odb
place-event: $(EVENT)/4_place.odb
cts-event: $(EVENT)/4_cts.odb
route-event: $(EVENT)/5_route.odb
eco-event: $(EVENT)/5_2_eco.odb
final-event: $(EVENT)/6_final.odb
abstract-event: $(EVENT)/views/tsq_event.lef
event: abstract-event check-floorplan

# Routed partition with its hand-off views: GDS, DEF, netlist, parasitics, LEF and Liberty
event-final: $(EVENT)/6_final.gds $(EVENT)/views/tsq_event.lef check-floorplan

$(EVENT)/stamps/synth: FORCE $(CELL_LEF)
	$(call stamp,$(EVENT_RTL) flow/tsq_event/synth.tcl flow/common/settings.tcl)

$(EVENT)/synth.v: $(EVENT)/stamps/synth
	$(call run,synth,$(EVENT),$(EVENT_ENV) RTL_FILES="$(EVENT_RTL)" $(YOSYS) -c flow/tsq_event/synth.tcl)
	@cat $(EVENT)/synth_cells.txt

$(EVENT)/stamps/floorplan: FORCE $(EVENT)/synth.v
	$(call stamp,$(EVENT)/synth.v flow/tsq_event/floorplan.tcl $(STAGE_COMMON))

$(EVENT)/2_floorplan.odb: $(EVENT)/stamps/floorplan
	$(call run,floorplan,$(EVENT),$(EVENT_ENV) $(OPENROAD) flow/tsq_event/floorplan.tcl)
	@grep '^floorplan:' $(EVENT)/logs/floorplan.log

# The early abstract, for the top's floorplan, comes with the floorplan
$(EVENT)/views/tsq_event.floorplan.lef: $(EVENT)/2_floorplan.odb ;

$(EVENT)/stamps/pdn: FORCE $(EVENT)/2_floorplan.odb
	$(call stamp,$(EVENT)/2_floorplan.odb flow/tsq_event/pdn.tcl $(STAGE_COMMON))

$(EVENT)/3_pdn.odb: $(EVENT)/stamps/pdn
	$(call run,pdn,$(EVENT),$(EVENT_ENV) $(OPENROAD) flow/tsq_event/pdn.tcl)

$(EVENT)/stamps/place: FORCE $(EVENT)/3_pdn.odb
	$(call stamp,$(EVENT)/3_pdn.odb flow/tsq_event/place.tcl $(EVENT_SDC) $(STAGE_COMMON))

# Placement, then its timing in both modes at the slow and fast corners, and the layout picture
$(EVENT)/4_place.odb: $(EVENT)/stamps/place
	$(call run,place,$(EVENT),$(EVENT_ENV) $(OPENROAD) flow/tsq_event/place.tcl)
	$(call run,place_func_fast,$(EVENT),$(EVENT_ENV) STAGE=4_place MODE=func CORNER=fast SDC=constraints/tsq_event.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,place_shift_slow,$(EVENT),$(EVENT_ENV) STAGE=4_place CORNER=slow MODE=shift SDC=constraints/tsq_event.shift.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,place_shift_fast,$(EVENT),$(EVENT_ENV) STAGE=4_place CORNER=fast MODE=shift SDC=constraints/tsq_event.shift.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,place_image,$(EVENT),$(EVENT_ENV) STAGE=4_place IMAGE=$(EVENT)/tsq_event_place.png $(OPENROAD_GUI) flow/common/image.tcl)
	@cat $(EVENT)/reports/place_timing_slow.txt $(EVENT)/reports/4_place_*_timing.txt

# Clock tree and timing repair, then the tree's latency and timing in both modes at both corners
$(EVENT)/stamps/cts: FORCE $(EVENT)/4_place.odb
	$(call stamp,$(EVENT)/4_place.odb flow/tsq_event/cts.tcl $(EVENT_SDC) $(STAGE_COMMON))

$(EVENT)/4_cts.odb: $(EVENT)/stamps/cts
	$(call run,cts,$(EVENT),$(EVENT_ENV) $(OPENROAD) flow/tsq_event/cts.tcl)
	$(call run,cts_func_slow,$(EVENT),$(EVENT_ENV) STAGE=4_cts MODE=func CORNER=slow CLOCK_TREE=1 SDC=constraints/tsq_event.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,cts_func_fast,$(EVENT),$(EVENT_ENV) STAGE=4_cts MODE=func CORNER=fast CLOCK_TREE=1 SDC=constraints/tsq_event.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,cts_shift_slow,$(EVENT),$(EVENT_ENV) STAGE=4_cts MODE=shift CORNER=slow CLOCK_TREE=1 SDC=constraints/tsq_event.shift.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,cts_shift_fast,$(EVENT),$(EVENT_ENV) STAGE=4_cts MODE=shift CORNER=fast CLOCK_TREE=1 SDC=constraints/tsq_event.shift.sdc $(OPENROAD) flow/common/report_corner.tcl)
	@cat $(EVENT)/reports/4_cts_func_*_clock.txt $(EVENT)/reports/4_cts_*_timing.txt

# Routing, then extraction and timing in both modes at both corners
$(EVENT)/stamps/route: FORCE $(EVENT)/4_cts.odb
	$(call stamp,$(EVENT)/4_cts.odb flow/tsq_event/route.tcl $(EVENT_SDC) $(STAGE_COMMON))

$(EVENT)/5_route.odb: $(EVENT)/stamps/route
	$(call run,route,$(EVENT),$(EVENT_ENV) $(OPENROAD) flow/tsq_event/route.tcl)
	$(call run,route_extract_slow,$(EVENT),$(EVENT_ENV) STAGE=5_route CORNER=slow $(OPENROAD) flow/common/extract.tcl)
	$(call run,route_extract_fast,$(EVENT),$(EVENT_ENV) STAGE=5_route CORNER=fast $(OPENROAD) flow/common/extract.tcl)
	$(call run,route_func_slow,$(EVENT),$(EVENT_ENV) STAGE=5_route MODE=func CORNER=slow CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_event.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,route_func_fast,$(EVENT),$(EVENT_ENV) STAGE=5_route MODE=func CORNER=fast CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_event.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,route_shift_slow,$(EVENT),$(EVENT_ENV) STAGE=5_route MODE=shift CORNER=slow CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_event.shift.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,route_shift_fast,$(EVENT),$(EVENT_ENV) STAGE=5_route MODE=shift CORNER=fast CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_event.shift.sdc $(OPENROAD) flow/common/report_corner.tcl)
	@cat $(EVENT)/reports/route_summary.txt $(EVENT)/reports/5_route_func_*_clock.txt $(EVENT)/reports/5_route_*_timing.txt

# ECO on the routed database: split clock leaves and the last setup repair, routed again in place
$(EVENT)/stamps/eco: FORCE $(EVENT)/5_route.odb
	$(call stamp,$(EVENT)/5_route.odb flow/tsq_event/names.tcl flow/tsq_event/eco.tcl $(EVENT_SDC) $(STAGE_COMMON))

$(EVENT)/5_2_eco.odb: $(EVENT)/stamps/eco
	$(call run,eco_names,$(EVENT),$(EVENT_ENV) $(OPENROAD) flow/tsq_event/names.tcl)
	$(call run,eco_extract_slow,$(EVENT),$(EVENT_ENV) STAGE=5_1_named CORNER=slow $(OPENROAD) flow/common/extract.tcl)
	$(call run,eco_extract_fast,$(EVENT),$(EVENT_ENV) STAGE=5_1_named CORNER=fast $(OPENROAD) flow/common/extract.tcl)
	$(call run,eco,$(EVENT),$(EVENT_ENV) $(OPENROAD) flow/tsq_event/eco.tcl)
	@cat $(EVENT)/reports/eco_summary.txt

# Fill, checks, database, DEF, netlist and GDS; the hand-off parasitics at every corner; the picture
$(EVENT)/stamps/finish: FORCE $(EVENT)/5_2_eco.odb
	$(call stamp,$(EVENT)/5_2_eco.odb flow/tsq_event/finish.tcl $(STAGE_COMMON))

$(EVENT)/6_final.odb: $(EVENT)/stamps/finish
	$(call run,finish,$(EVENT),$(EVENT_ENV) $(OPENROAD) flow/tsq_event/finish.tcl)
	$(call run,final_extract_slow,$(EVENT),$(EVENT_ENV) STAGE=6_final CORNER=slow $(OPENROAD) flow/common/extract.tcl)
	$(call run,final_extract_fast,$(EVENT),$(EVENT_ENV) STAGE=6_final CORNER=fast $(OPENROAD) flow/common/extract.tcl)
	$(call run,final_extract_typical,$(EVENT),$(EVENT_ENV) STAGE=6_final CORNER=typical $(OPENROAD) flow/common/extract.tcl)
	$(call run,route_image,$(EVENT),$(EVENT_ENV) STAGE=6_final IMAGE=$(EVENT)/tsq_event_route.png $(OPENROAD_GUI) flow/common/image.tcl)
	@cat $(EVENT)/reports/final_cells.txt

$(EVENT)/6_final.gds $(EVENT)/6_final.def $(EVENT)/6_final.v: $(EVENT)/6_final.odb ;

$(EVENT)/stamps/abstract: FORCE $(EVENT)/6_final.odb
	$(call stamp,$(EVENT)/6_final.odb $(wildcard $(EVENT)/6_final.*.spef) flow/tsq_event/abstract.tcl constraints/tsq_event.func.sdc $(STAGE_COMMON))

# One session for each corner, so that no view takes another corner's delays
$(EVENT)/views/tsq_event.lef: $(EVENT)/stamps/abstract
	$(call run,abstract_slow,$(EVENT),$(EVENT_ENV) CORNER=slow $(OPENROAD) flow/tsq_event/abstract.tcl)
	$(call run,abstract_fast,$(EVENT),$(EVENT_ENV) CORNER=fast $(OPENROAD) flow/tsq_event/abstract.tcl)
	$(call run,abstract_typical,$(EVENT),$(EVENT_ENV) CORNER=typical $(OPENROAD) flow/tsq_event/abstract.tcl)
	@ls $(EVENT)/views

# Early views of the clock-tree checkpoint, for a trial top: make place-top TOP=build/tsq_top_trial EVENT_VIEW_DIR=$(EVENT)/views_4_cts
$(EVENT)/views_4_cts/tsq_event.lef: $(EVENT)/4_cts.odb flow/tsq_event/abstract.tcl
	$(call run,abstract_cts_slow,$(EVENT),$(EVENT_ENV) VIEW_STAGE=4_cts CORNER=slow $(OPENROAD) flow/tsq_event/abstract.tcl)
	$(call run,abstract_cts_fast,$(EVENT),$(EVENT_ENV) VIEW_STAGE=4_cts CORNER=fast $(OPENROAD) flow/tsq_event/abstract.tcl)
	$(call run,abstract_cts_typical,$(EVENT),$(EVENT_ENV) VIEW_STAGE=4_cts CORNER=typical $(OPENROAD) flow/tsq_event/abstract.tcl)

# Floorplan and scan targets
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(EVENT)/2_floorplan.odb $(EVENT)/4_place.odb
	$(call run,check_floorplan,$(EVENT),CHECK_STAGE=floorplan CHECK_INPUT=$(EVENT)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl)
	$(call run,check_placed,$(EVENT),CHECK_STAGE=placed CHECK_INPUT=$(EVENT)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl)

# The case has smp_d0[0] on the north edge, so the check must fail and name that pin.
check-floorplan-selftest: $(CELL_LEF)
	@mkdir -p $(EVENT)/logs
	@if CHECK_STAGE=placed CHECK_INPUT=tests/cases/tsq_event_wrong_edge.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(EVENT)/logs/check_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a pin on the wrong edge"; exit 1; fi
	@grep -F 'VIOLATION: pin smp_d0[0] is on the north edge, planned south' $(EVENT)/logs/check_selftest.log
	@echo "check-floorplan-selftest: failed as expected"

# Landing flow: synthesis through placement, then constraints, legality and supplies in both modes
.PHONY: ci-flow
ci-flow: $(EVENT)/4_place.odb
	$(call run,ci_func,$(EVENT),$(EVENT_ENV) STAGE=4_place SDC=constraints/tsq_event.func.sdc $(OPENROAD) flow/common/ci_check.tcl)
	$(call run,ci_shift,$(EVENT),$(EVENT_ENV) STAGE=4_place SDC=constraints/tsq_event.shift.sdc $(OPENROAD) flow/common/ci_check.tcl)

.PHONY: ci
ci: ci-signoff ci-flow ci-early check-floorplan check-floorplan-selftest ci-xprop scan-shift-selftest \
  antenna-gds-selftest

# Four-state simulation: no control output unknown after reset
.PHONY: ci-xprop
ci-xprop:
	bash scripts/check_xprop.sh

# Landing checks of the sign-off command: the bench runs at the top, where the partitions stand
.PHONY: ci-signoff ci-early
ci-signoff:
	signoff run signoff/tsq_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
	signoff run signoff/tsq_event.toml --only lock,design,bench,coverage --out build/signoff/ci_event

# Constraints and taps before routing: the partition on its placed database, the top on its netlist
ci-early: $(EVENT)/4_place.odb build/tsq_top/synth.v
	signoff run signoff/tsq_event.toml --early $(EVENT)/4_place.odb --out build/signoff/ci_event_early
	signoff run signoff/tsq_top.toml --early build/tsq_top/synth.v --out build/signoff/ci_top_early

# Top level
# The top's stages are its own scripts in flow/tsq_top, each reading the previous checkpoint, and they
# take the partition through its abstract views.

TOP := build/tsq_top
EVENT_VIEW_DIR := $(EVENT)/views
TOP_ENV := BUILD_DIR=$(TOP) FUNC_SDC=constraints/tsq_top.func.sdc EVENT_VIEWS=$(EVENT_VIEW_DIR)
TOP_RTL := rtl/tsq_pkg.sv $(filter-out rtl/tsq_pkg.sv,$(wildcard rtl/*.sv))
TOP_SDC := $(wildcard constraints/tsq_top.*.sdc)
TOP_COMMON := $(STAGE_COMMON) flow/tsq_top/settings.tcl
SRAM_VIEWS := $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EVENT_VIEWS := $(EVENT_VIEW_DIR)/tsq_event.lef $(foreach corner,$(EVENT_CORNERS),$(EVENT_VIEW_DIR)/tsq_event_$(corner).lib) \
  $(foreach corner,$(EVENT_CORNERS),$(EVENT_VIEW_DIR)/tsq_event_clock_$(corner).txt)

$(wordlist 2,7,$(EVENT_VIEWS)): $(EVENT_VIEW_DIR)/tsq_event.lef ;

.PHONY: sram-views-top synth-top floorplan-top pdn-top place-top cts-top route-top eco-top final-top top
sram-views-top: $(firstword $(SRAM_VIEWS))
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_5_eco_last.odb
final-top: $(TOP)/6_final.odb
top: final-top

$(TOP)/stamps/sram-views: FORCE
	$(call stamp,flow/tsq_top/sram_views.tcl)

$(firstword $(SRAM_VIEWS)): $(TOP)/stamps/sram-views
	$(call run,sram_views,$(TOP),$(TOP_ENV) $(OPENROAD) flow/tsq_top/sram_views.tcl)

$(lastword $(SRAM_VIEWS)): $(firstword $(SRAM_VIEWS)) ;

$(TOP)/stamps/synth: FORCE $(SRAM_VIEWS) $(CELL_LEF)
	$(call stamp,$(TOP_RTL) $(SRAM_VIEWS) flow/tsq_top/synth.tcl flow/common/settings.tcl)

$(TOP)/synth.v: $(TOP)/stamps/synth
	$(call run,synth,$(TOP),$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/tsq_top/synth.tcl)

$(TOP)/stamps/floorplan: FORCE $(TOP)/synth.v $(EVENT_VIEWS)
	$(call stamp,$(TOP)/synth.v $(SRAM_VIEWS) $(EVENT_VIEW_DIR)/tsq_event.lef flow/tsq_top/floorplan.tcl $(TOP_COMMON))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call run,floorplan,$(TOP),$(TOP_ENV) $(OPENROAD) flow/tsq_top/floorplan.tcl)

$(TOP)/stamps/pdn: FORCE $(TOP)/2_floorplan.odb
	$(call stamp,$(TOP)/2_floorplan.odb flow/tsq_top/pdn.tcl $(TOP_COMMON))

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn
	$(call run,pdn,$(TOP),$(TOP_ENV) $(OPENROAD) flow/tsq_top/pdn.tcl)

$(TOP)/stamps/place: FORCE $(TOP)/3_pdn.odb
	$(call stamp,$(TOP)/3_pdn.odb $(EVENT_VIEWS) $(TOP_SDC) flow/tsq_top/place.tcl $(TOP_COMMON))

$(TOP)/4_place.odb: $(TOP)/stamps/place
	$(call run,place,$(TOP),$(TOP_ENV) $(OPENROAD) flow/tsq_top/place.tcl)

# H-tree, the top's own branch and the hclk tree, balanced against the partition's latency, then repair
$(TOP)/stamps/cts: FORCE $(TOP)/4_place.odb
	$(call stamp,$(TOP)/4_place.odb $(EVENT_VIEWS) $(TOP_SDC) flow/tsq_top/cts.tcl $(TOP_COMMON))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call run,cts,$(TOP),$(TOP_ENV) $(OPENROAD) flow/tsq_top/cts.tcl)
	$(call run,cts_func_slow,$(TOP),$(TOP_ENV) STAGE=4_cts MODE=func CORNER=slow CLOCK_TREE=1 SDC=constraints/tsq_top.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,cts_func_fast,$(TOP),$(TOP_ENV) STAGE=4_cts MODE=func CORNER=fast CLOCK_TREE=1 SDC=constraints/tsq_top.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	@cat $(TOP)/reports/cts_balance.txt $(TOP)/reports/4_cts_func_*_timing.txt

$(TOP)/stamps/route: FORCE $(TOP)/4_cts.odb
	$(call stamp,$(TOP)/4_cts.odb $(EVENT_VIEWS) $(TOP_SDC) flow/tsq_top/route.tcl flow/tsq_top/htree_route.tcl $(TOP_COMMON))

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(call run,route,$(TOP),$(TOP_ENV) $(OPENROAD) flow/tsq_top/route.tcl)
	@cat $(TOP)/reports/route_summary.txt

# ECO on the routed database, in four rounds, each routed in place around the clock nets that it leaves
# alone, then extracted and timed at both corners. The second reads every net that the first did not change
# on the first's extracted parasitics.
ECO_ROUND_SCRIPTS := flow/tsq_top/detours.py flow/tsq_top/eco.tcl flow/tsq_top/clock_balance.tcl flow/tsq_top/clock_clone.tcl \
  flow/tsq_top/useful_skew.tcl flow/tsq_top/routed_slew.tcl flow/tsq_top/eco_round.sh

# A round's stamp holds its switches beside the hashes of its inputs, so that a round runs again when they
# change: $(call eco_stamp,files,switches)
define eco_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "switches $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ECO_SWITCHES_eco := ECO_CLOCK_CLONES=1 ECO_CLONE_PASS=3 ECO_CLOCK_DETOURS=1 ECO_BALANCE=0 ECO_REPAIR=0 \
  ECO_USEFUL_SKEW=0 ECO_ROUTED_SLEW=0
ECO_SWITCHES_eco_final := ECO_CLOCK_CLONES=0 ECO_CLOCK_DETOURS=0 ECO_BALANCE=1 ECO_BALANCE_PASS=2 ECO_REPAIR=1 \
  ECO_USEFUL_SKEW=1 ECO_ROUTED_SLEW=1 ECO_NEIGHBOURS=0
ECO_SWITCHES_eco_timing := ECO_CLOCK_CLONES=0 ECO_CLOCK_DETOURS=0 ECO_BALANCE=0 ECO_REPAIR=timing ECO_USEFUL_SKEW=1 \
  ECO_ROUTED_SLEW=1 ECO_NEIGHBOURS=0
ECO_SWITCHES_eco_last := ECO_CLOCK_CLONES=1 ECO_CLONE_PASS=4 ECO_CLONE_MOVES=1 ECO_CLOCK_DETOURS=0 ECO_BALANCE=0 ECO_REPAIR=0 \
  ECO_USEFUL_SKEW=0 ECO_ROUTED_SLEW=1 ECO_NEIGHBOURS=0 ECO_SLEW_DRIVER=1 \
  ECO_ANTENNA_SPLIT=$(TOP)/reports/eco_timing_antennas.txt

# One round: prefix, input and output checkpoints, switches
define eco_round
	$(call run,$(1)_detours,$(TOP),ODB=$(TOP)/$(2).odb OUTPUT=$(TOP)/reports/$(1)_detours.txt $(OPENROAD_PYTHON) flow/tsq_top/detours.py)
	@tail -n 1 $(TOP)/logs/$(1)_detours.log
	$(call run,$(1),$(TOP),$(TOP_ENV) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_PREFIX=$(1) ECO_OWN_DIODES=1 $(4) \
	  bash flow/tsq_top/eco_round.sh $(TOP)/reports/$(1)_no_access.txt $(OPENROAD) flow/tsq_top/eco.tcl)
	$(call run,$(1)_extract_slow,$(TOP),$(TOP_ENV) STAGE=$(3) CORNER=slow $(OPENROAD) flow/common/extract.tcl)
	$(call run,$(1)_extract_fast,$(TOP),$(TOP_ENV) STAGE=$(3) CORNER=fast $(OPENROAD) flow/common/extract.tcl)
	$(call run,$(1)_func_slow,$(TOP),$(TOP_ENV) STAGE=$(3) MODE=func CORNER=slow CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_top.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,$(1)_func_fast,$(TOP),$(TOP_ENV) STAGE=$(3) MODE=func CORNER=fast CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_top.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	@cat $(TOP)/reports/$(1)_summary.txt $(TOP)/reports/$(3)_func_*_timing.txt
endef

# First round: net names apart from instance names, the route stage's result extracted, the detoured nets
# routed again, and clock nets over the slew limit split between their buffer and a copy beside it; no
# balance and no repair, since placement estimates read the tree's long upper nets up to 0.6 ns early
$(TOP)/stamps/eco: FORCE $(TOP)/5_route.odb
	$(call eco_stamp,$(TOP)/5_route.odb $(EVENT_VIEWS) $(TOP_SDC) flow/tsq_top/names.tcl $(ECO_ROUND_SCRIPTS) $(TOP_COMMON),$(ECO_SWITCHES_eco))

$(TOP)/5_2_eco.odb: $(TOP)/stamps/eco
	$(call run,eco_names,$(TOP),$(TOP_ENV) $(OPENROAD) flow/tsq_top/names.tcl)
	$(call run,eco_extract_slow,$(TOP),$(TOP_ENV) STAGE=5_1_named CORNER=slow $(OPENROAD) flow/common/extract.tcl)
	$(call run,eco_extract_fast,$(TOP),$(TOP_ENV) STAGE=5_1_named CORNER=fast $(OPENROAD) flow/common/extract.tcl)
	$(call eco_round,eco,5_1_named,5_2_eco,$(ECO_SWITCHES_eco))

# Second round: the clock balance, useful skew for the last setup misses, buffers for the slew misses that
# only routed wires show, and the slew, setup and hold repair
$(TOP)/stamps/eco_final: FORCE $(TOP)/5_2_eco.odb
	$(call eco_stamp,$(TOP)/5_2_eco.odb $(EVENT_VIEWS) $(TOP_SDC) $(ECO_ROUND_SCRIPTS) $(TOP_COMMON),$(ECO_SWITCHES_eco_final))

$(TOP)/5_3_eco_final.odb: $(TOP)/stamps/eco_final
	$(call eco_round,eco_final,5_2_eco,5_3_eco_final,$(ECO_SWITCHES_eco_final))

# Third round: setup and hold repair, with useful skew, on the second round's extracted result, whose clock
# balance moved leaves that its repair could read only on estimates (run release-6: the configuration read
# path, read there at +0.078 ns at ss, came out at -0.238 ns extracted), and buffers for the slew misses of
# the nets that the second round routed again; no balance and no slew repair, so that few nets are routed
# again
$(TOP)/stamps/eco_timing: FORCE $(TOP)/5_3_eco_final.odb
	$(call eco_stamp,$(TOP)/5_3_eco_final.odb $(EVENT_VIEWS) $(TOP_SDC) $(ECO_ROUND_SCRIPTS) $(TOP_COMMON),$(ECO_SWITCHES_eco_timing))

$(TOP)/5_4_eco_timing.odb: $(TOP)/stamps/eco_timing
	$(call eco_round,eco_timing,5_3_eco_final,5_4_eco_timing,$(ECO_SWITCHES_eco_timing))

# Fourth round: the last slew misses and antenna pins, on the third round's extracted result. Buffers for
# routed slew as before, but beside a driver that is itself too weak for its load, a buffer halfway to
# each gate pin that still breaks an antenna rule after the third round's diodes, and a copy of the buffer
# of each clock net over the slew limit, which takes half its loads; no repair and no balance
$(TOP)/stamps/eco_last: FORCE $(TOP)/5_4_eco_timing.odb
	$(call eco_stamp,$(TOP)/5_4_eco_timing.odb $(TOP)/reports/eco_timing_antennas.txt $(EVENT_VIEWS) $(TOP_SDC) $(ECO_ROUND_SCRIPTS) $(TOP_COMMON),$(ECO_SWITCHES_eco_last))

$(TOP)/5_5_eco_last.odb: $(TOP)/stamps/eco_last
	$(call eco_round,eco_last,5_4_eco_timing,5_5_eco_last,$(ECO_SWITCHES_eco_last))

# Fill, checks, database, DEF, netlist and GDS with the partitions' and SRAMs' layouts merged in, then
# parasitics at every corner, timing in both modes and the picture
$(TOP)/stamps/finish: FORCE $(TOP)/5_5_eco_last.odb $(EVENT)/6_final.gds
	$(call stamp,$(TOP)/5_5_eco_last.odb $(EVENT)/6_final.gds flow/tsq_top/finish.tcl $(TOP_COMMON))

$(TOP)/6_final.odb: $(TOP)/stamps/finish
	$(call run,finish,$(TOP),$(TOP_ENV) $(OPENROAD) flow/tsq_top/finish.tcl)
	$(call run,final_extract_slow,$(TOP),$(TOP_ENV) STAGE=6_final CORNER=slow $(OPENROAD) flow/common/extract.tcl)
	$(call run,final_extract_fast,$(TOP),$(TOP_ENV) STAGE=6_final CORNER=fast $(OPENROAD) flow/common/extract.tcl)
	$(call run,final_extract_typical,$(TOP),$(TOP_ENV) STAGE=6_final CORNER=typical $(OPENROAD) flow/common/extract.tcl)
	$(call run,final_func_slow,$(TOP),$(TOP_ENV) STAGE=6_final MODE=func CORNER=slow CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_top.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,final_func_fast,$(TOP),$(TOP_ENV) STAGE=6_final MODE=func CORNER=fast CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_top.func.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,final_shift_slow,$(TOP),$(TOP_ENV) STAGE=6_final MODE=shift CORNER=slow CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_top.shift.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,final_shift_fast,$(TOP),$(TOP_ENV) STAGE=6_final MODE=shift CORNER=fast CLOCK_TREE=1 PARASITICS=extracted SDC=constraints/tsq_top.shift.sdc $(OPENROAD) flow/common/report_corner.tcl)
	$(call run,route_image,$(TOP),$(TOP_ENV) STAGE=6_final IMAGE=$(TOP)/tsq_top_route.png $(OPENROAD_GUI) flow/common/image.tcl)
	@cat $(TOP)/reports/final_cells.txt $(TOP)/reports/6_final_*_timing.txt

$(TOP)/6_final.gds $(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb ;

# Hand-off views of the top, one corner a session
.PHONY: abstract-top
abstract-top: $(TOP)/views/tsq_top.lef

$(TOP)/stamps/abstract: FORCE $(TOP)/6_final.odb
	$(call stamp,$(TOP)/6_final.odb $(wildcard $(TOP)/6_final.*.spef) flow/tsq_top/abstract.tcl constraints/tsq_top.func.sdc $(TOP_COMMON))

$(TOP)/views/tsq_top.lef: $(TOP)/stamps/abstract
	$(call run,abstract_slow,$(TOP),$(TOP_ENV) CORNER=slow $(OPENROAD) flow/tsq_top/abstract.tcl)
	$(call run,abstract_fast,$(TOP),$(TOP_ENV) CORNER=fast $(OPENROAD) flow/tsq_top/abstract.tcl)
	$(call run,abstract_typical,$(TOP),$(TOP_ENV) CORNER=typical $(OPENROAD) flow/tsq_top/abstract.tcl)

# Feed points of the supply nets for the sign-off drop analysis; the fragment is committed, and the
# sign-off target writes it again from the power grid that it built, so that it never lags the grid
signoff/tsq_top.power.toml: $(TOP)/3_pdn.odb scripts/power_sources.tcl
	$(call run,power_sources,$(TOP),ODB=$(TOP)/3_pdn.odb OUTPUT=$@ $(OPENROAD) scripts/power_sources.tcl)

# Floorplan targets of the top on its floorplan and on its routed database
.PHONY: check-floorplan-top check-floorplan-top-selftest
check-floorplan-top: $(TOP)/2_floorplan.odb $(TOP)/6_final.odb
	$(call run,check_top_floorplan,$(TOP),CHECK_STAGE=floorplan CHECK_INPUT=$(TOP)/2_floorplan.odb $(OPENROAD) scripts/check_top_floorplan.tcl)
	$(call run,check_top_routed,$(TOP),CHECK_STAGE=routed CHECK_INPUT=$(TOP)/6_final.odb $(OPENROAD) scripts/check_top_floorplan.tcl)

# The floorplan case has one SRAM moved out of its slot and u_event2 in R0, the routed case u_event3 on
# u_event2's tap and a loose met3 wire on the H-tree's center net. The check must fail on each and name them.
TOP_CASES := $(TOP)/selftest
check-floorplan-top-selftest: $(TOP)/2_floorplan.odb $(TOP)/6_final.odb
	$(call run,check_top_case_floorplan,$(TOP),CASE=floorplan CASE_INPUT=$(TOP)/2_floorplan.odb CASE_OUTPUT=$(TOP_CASES)/2_floorplan_broken.odb $(OPENROAD) tests/cases/break_top_floorplan.tcl)
	$(call run,check_top_case_routed,$(TOP),CASE=routed CASE_INPUT=$(TOP)/6_final.odb CASE_OUTPUT=$(TOP_CASES)/6_final_broken.odb $(OPENROAD) tests/cases/break_top_floorplan.tcl)
	@if CHECK_STAGE=floorplan CHECK_INPUT=$(TOP_CASES)/2_floorplan_broken.odb $(OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(TOP)/logs/check_top_selftest_floorplan.log 2>&1; then \
	  echo "check-floorplan-top-selftest: the check passed a moved SRAM and an unmirrored u_event2"; exit 1; fi
	@grep -F 'VIOLATION: SRAM u_buffer.u_bank1_col2.u_macro at (888.72, 1557.66), planned (883.20, 1557.66) in row 3 middle' \
	  $(TOP)/logs/check_top_selftest_floorplan.log
	@grep -F 'VIOLATION: partition u_event2 is R0, planned MY' $(TOP)/logs/check_top_selftest_floorplan.log
	@if CHECK_STAGE=routed CHECK_INPUT=$(TOP_CASES)/6_final_broken.odb $(OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(TOP)/logs/check_top_selftest_routed.log 2>&1; then \
	  echo "check-floorplan-top-selftest: the check passed two partitions on one tap and a met3 wire in the H-tree"; exit 1; fi
	@grep -F 'VIOLATION: partitions u_event2 and u_event3 share the tap clock_htree_tap2' $(TOP)/logs/check_top_selftest_routed.log
	@grep -F 'VIOLATION: H-tree net clock_htree_center_net has wire met3 at (1125.00, 498.10) outside met4 and met5' \
	  $(TOP)/logs/check_top_selftest_routed.log
	@echo "check-floorplan-top-selftest: failed as expected"

# GDS antenna check (scripts/antenna_gds.py): the final GDS read as the wafer is built, with the metal
# and gates inside the SRAMs and the partitions, which check_antennas does not see, against the technology
# LEF's side-area limits. The self-test runs it on drawn cases that must pass or fail as stated.
PYTHON_EXE ?= python3
ANTENNA_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
.PHONY: antenna-gds-event antenna-gds-top antenna-gds-selftest
antenna-gds-event: $(EVENT)/6_final.gds
	@mkdir -p $(EVENT)/reports
	$(call run,antenna_gds,$(EVENT),$(PYTHON_EXE) scripts/antenna_gds.py $< tsq_event $(ANTENNA_TECH_LEF) $(EVENT)/reports/antenna_gds.txt $(THREADS))

antenna-gds-top: $(TOP)/6_final.gds
	@mkdir -p $(TOP)/reports
	$(call run,antenna_gds,$(TOP),$(PYTHON_EXE) scripts/antenna_gds.py $< tsq_top $(ANTENNA_TECH_LEF) $(TOP)/reports/antenna_gds.txt $(THREADS))

antenna-gds-selftest:
	PYTHON_EXE=$(PYTHON_EXE) TECH_LEF=$(ANTENNA_TECH_LEF) bash scripts/antenna_gds_selftest.sh build/antenna_gds_selftest

# Scan shift simulation of every chain, traced in the netlist and flushed with a pattern, at each level
.PHONY: scan-shift-event scan-shift-top scan-shift-selftest
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_EVENT_NETLIST := $(EVENT)/6_final.v
SCAN_TOP_NETLIST := $(TOP)/6_final.v

scan-shift-event: $(SCAN_EVENT_NETLIST)
	$(SCAN_SHIFT) tsq_event $(SCAN_EVENT_NETLIST) --out build/scan/tsq_event

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_EVENT_NETLIST)
	$(SCAN_SHIFT) tsq_top $(SCAN_TOP_NETLIST) $(SCAN_EVENT_NETLIST) --out build/scan/tsq_top

# Broken copies of the placed partition must fail and name their chains
scan-shift-selftest: $(EVENT)/4_place.odb
	$(SCAN_SHIFT) tsq_event $(EVENT)/4_place.v --selftest --out build/scan/selftest

# Flat timing of both levels, clock figures, hold-buffer share and SRAM read window (results in build/timing)
TIMING := build/timing
STA := sta -no_init -no_splash -exit
TIMING_ENV := TOP_DIR=$(TOP) EVENT_DIR=$(EVENT) TIMING_DIR=$(TIMING)
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing clock-figures hold-buffer-share sram-read-window timing-selftest
.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS)) sram-read-window-slow sram-read-window-fast
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS)) clock-figures hold-buffer-share sram-read-window

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call run,flat_timing_$(subst -,_,$*),$(TIMING),$(TIMING_ENV) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(STA) scripts/flat_timing.tcl)
	@tail -n 1 $(TIMING)/flat_timing_$(subst -,_,$*).txt

clock-figures:
	$(call run,clock_figures,$(TIMING),$(TIMING_ENV) MODE=func CORNER=slow $(STA) scripts/clock_figures.tcl)
	@tail -n 1 $(TIMING)/clock_figures.txt

hold-buffer-share:
	$(call run,hold_buffer_share,$(TIMING),$(TIMING_ENV) $(STA) scripts/hold_buffer_share.tcl)
	@tail -n 1 $(TIMING)/hold_buffer_share.txt

sram-read-window: sram-read-window-slow sram-read-window-fast
sram-read-window-slow sram-read-window-fast: sram-read-window-%:
	$(call run,sram_read_window_$*,$(TIMING),$(TIMING_ENV) MODE=func CORNER=$* $(STA) scripts/sram_read_window.tcl)
	@tail -n 1 $(TIMING)/sram_read_window_$*.txt

# Every check above must fail on its bad input from tests/cases and name what failed
timing-selftest:
	$(TIMING_ENV) bash scripts/timing_selftest.sh

# Sign-off
# Every level from its sources to GDS, the sign-off command on the partition and then on the top, and the
# project's own checks. Every step runs even when an earlier one fails, and the verdicts are collected in
# build/signoff/verdicts.txt; the target fails if any of them did.
.PHONY: signoff
signoff: event-final final-top abstract-top signoff/tsq_top.power.toml
	@mkdir -p build/signoff
	@status=0; : > build/signoff/verdicts.txt; \
	for level in tsq_event tsq_top; do \
	  signoff run signoff/$$level.toml > build/signoff/$$level.log 2>&1 || status=1; \
	  echo "$$level: $$(tail -n 1 build/signoff/$$level.log)" >> build/signoff/verdicts.txt; \
	done; \
	for check in flat-timing timing-selftest scan-shift-event scan-shift-top scan-shift-selftest \
	  check-floorplan-top check-floorplan-top-selftest antenna-gds-event antenna-gds-top antenna-gds-selftest; do \
	  if $(MAKE) -k $$check > build/signoff/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$check: $$result" >> build/signoff/verdicts.txt; \
	done; \
	cat build/signoff/verdicts.txt; exit $$status

# Hand-off
# One folder with the views that chip integration takes, the flat timing of the same database and a
# manifest of every file with its hash, the run, the commit and the tools. The folder is written anew each
# time from the stages above, and the manifest fails on a file that is missing, empty or not listed.
HANDOFF := build/handoff
RUN ?= unnamed
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
OPENROAD_PYTHON := openroad -python -no_init -threads $(THREADS) -exit

.PHONY: handoff handoff-selftest
handoff: event-final final-top abstract-top
	@# A block that is not signed off is still handed off from its routed database, so a failing verdict of
	@# the flat timing does not stop the folder; the manifest records each verdict and fails on any report
	@# that is missing. The old reports go first, so that a check that does not run leaves none behind.
	rm -f $(TIMING)/*.txt
	-$(MAKE) -k flat-timing
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/partition $(HANDOFF)/scripts $(HANDOFF)/timing

	cp $(TOP)/6_final.gds $(HANDOFF)/tsq_top.gds
	cp $(TOP)/6_final.def $(HANDOFF)/tsq_top.def
	cp $(TOP)/6_final.v $(HANDOFF)/tsq_top.v
	cp $(TOP)/6_final_power.v $(HANDOFF)/tsq_top_power.v
	cp constraints/tsq_top.func.sdc constraints/tsq_top.shift.sdc $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP)/6_final.$$corner.spef $(HANDOFF)/tsq_top.$$corner.spef && \
	  cp $(TOP)/views/tsq_top_$$corner.lib $(TOP)/views/tsq_top_clock_$$corner.txt $(HANDOFF)/ && \
	  cp $(EVENT_VIEW_DIR)/tsq_event_$$corner.lib $(HANDOFF)/partition/ || exit 1; \
	done
	$(call run,handoff_antenna,$(TOP),ODB=$(TOP)/6_final.odb LEF_INPUT=$(TOP)/views/tsq_top.lef LEF_OUTPUT=$(HANDOFF)/tsq_top.lef $(OPENROAD_PYTHON) flow/tsq_top/antenna_lef.py)
	@tail -n 1 $(TOP)/logs/handoff_antenna.log

	cp $(EVENT_VIEW_DIR)/tsq_event.lef constraints/tsq_event.func.sdc constraints/tsq_event.shift.sdc $(HANDOFF)/partition/
	cp flow/tsq_top/floorplan.tcl flow/tsq_top/cts.tcl flow/tsq_top/htree_route.tcl $(HANDOFF)/scripts/
	for mode in func shift; do \
	  cp $(TIMING)/flat_timing_$${mode}_slow.txt $(TIMING)/flat_timing_$${mode}_fast.txt \
	    $(TIMING)/flat_$${mode}_slow_setup_paths.txt $(TIMING)/flat_$${mode}_slow_hold_paths.txt \
	    $(TIMING)/flat_$${mode}_fast_hold_paths.txt $(TIMING)/flat_$${mode}_slow_boundary_paths.txt \
	    $(TIMING)/flat_$${mode}_fast_boundary_paths.txt $(HANDOFF)/timing/ || exit 1; \
	done
	cp $(TIMING)/clock_figures.txt $(TIMING)/hold_buffer_share.txt $(TIMING)/sram_read_window_slow.txt \
	  $(TIMING)/sram_read_window_fast.txt $(HANDOFF)/timing/

	python3 scripts/handoff_manifest.py $(HANDOFF) --run "$(RUN)"

# The manifest must fail on a hand-off folder without the shift SDC and on a clock report cut before its
# verdict. Both cases link the files of the last hand-off, so that no view is copied.
HANDOFF_SELFTEST := build/handoff_selftest

handoff-selftest:
	@test -f $(HANDOFF)/manifest.txt || { echo "handoff-selftest: no hand-off in $(HANDOFF), run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST); mkdir -p $(HANDOFF_SELFTEST)/logs
	@cp -rs $(CURDIR)/$(HANDOFF) $(HANDOFF_SELFTEST)/no_shift_sdc
	@rm $(HANDOFF_SELFTEST)/no_shift_sdc/manifest.txt $(HANDOFF_SELFTEST)/no_shift_sdc/tsq_top.shift.sdc
	@cp -rs $(CURDIR)/$(HANDOFF) $(HANDOFF_SELFTEST)/cut_clock_report
	@rm $(HANDOFF_SELFTEST)/cut_clock_report/manifest.txt $(HANDOFF_SELFTEST)/cut_clock_report/timing/clock_figures.txt
	@cp tests/cases/clock_figures_cut.txt $(HANDOFF_SELFTEST)/cut_clock_report/timing/clock_figures.txt
	@status=0; \
	for case in no_shift_sdc:'missing tsq_top.shift.sdc' cut_clock_report:'no PASS or FAIL line in timing/clock_figures.txt'; do \
	  name=$${case%%:*}; pattern=$${case#*:}; log=$(HANDOFF_SELFTEST)/logs/$$name.log; \
	  if python3 scripts/handoff_manifest.py $(HANDOFF_SELFTEST)/$$name > $$log 2>&1; then \
	    echo "handoff-selftest: $$name passed"; status=1; \
	  elif ! grep -qF "$$pattern" $$log; then \
	    echo "handoff-selftest: $$name failed without naming '$$pattern', see $$log"; status=1; \
	  else \
	    echo "handoff-selftest: $$name failed as expected: $$pattern"; \
	  fi; \
	done; exit $$status

.PHONY: clean-event clean-top
clean-event:
	rm -rf $(EVENT)

clean-top:
	rm -rf $(TOP)
