# ==============================================================================
# flow.mk -- synthesis and placement targets for brambling
# ==============================================================================

FLOW_SOURCE  := flow
FLOW_BUILD   := build/flow
FLOW_RTL     ?= $(sort $(wildcard rtl/*.sv))
FLOW_ORFS    := $(FLOW_BUILD)/orfs
FLOW_RESULTS := $(FLOW_ORFS)/results/ihp-sg13g2/brambling/base

FLOW_ENV      = FLOW_DIR=$(abspath $(FLOW_SOURCE)) BUILD_DIR=$(abspath $(FLOW_BUILD)) QT_QPA_PLATFORM=offscreen \
                PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_OPENROAD = $(FLOW_ENV) openroad -no_init -no_splash -exit -threads 4

# Run one OpenROAD stage into its own log. On failure show the log's end and
# drop the target, so that make starts from this stage next time.
flow_stage = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
             $(FLOW_OPENROAD) $(FLOW_SOURCE)/scripts/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
             { tail -n 40 $(FLOW_BUILD)/logs/$(1).log; rm -f $@; exit 1; }

FLOW_COMMON = $(FLOW_SOURCE)/scripts/setup.tcl $(FLOW_SOURCE)/brambling_func.sdc

.PHONY: synth floorplan place route eco final handoff ci-flow

synth:     $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
place:     $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/shift_timing.rpt
route:     $(FLOW_BUILD)/route.odb
eco:       $(FLOW_BUILD)/eco_shift.odb
final:     $(FLOW_BUILD)/final.odb

ci-flow: $(FLOW_BUILD)/stitch.odb
	openroad -no_init -no_splash -exit -db $(FLOW_BUILD)/stitch.odb scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 || { cat $(FLOW_BUILD)/logs/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/logs/check_floorplan.log

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/synth.odb: $(FLOW_RTL) $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/clock_cells_map.v \
                         $(FLOW_SOURCE)/scripts/synth_hooks.tcl $(FLOW_SOURCE)/brambling_func.sdc \
                         $(FLOW_SOURCE)/scripts/synth_report.tcl
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_SOURCE)/config.mk) \
	  WORK_HOME=$(abspath $(FLOW_ORFS)) BRAMBLING_RTL="$(abspath $(FLOW_RTL))" clean_synth synth \
	  > $(FLOW_BUILD)/logs/synth.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb
	$(call flow_stage,synth_report)

# ------------------------------------------------------------------------------
# Floorplan to placement
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb $(FLOW_SOURCE)/scripts/floorplan.tcl $(FLOW_COMMON)
	$(call flow_stage,floorplan)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_SOURCE)/scripts/scan.tcl $(FLOW_COMMON)
	$(call flow_stage,scan)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/scan.odb $(FLOW_SOURCE)/scripts/pdn.tcl $(FLOW_SOURCE)/scripts/strap_widen.tcl \
                        $(FLOW_COMMON)
	$(call flow_stage,pdn)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_SOURCE)/scripts/global_place.tcl $(FLOW_COMMON)
	$(call flow_stage,global_place)

$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/global_place.odb $(FLOW_SOURCE)/scripts/stitch.tcl $(FLOW_COMMON)
	$(call flow_stage,stitch)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/stitch.odb $(FLOW_SOURCE)/scripts/detail_place.tcl $(FLOW_COMMON)
	$(call flow_stage,detail_place)

$(FLOW_BUILD)/reports/shift_timing.rpt: $(FLOW_BUILD)/place.odb $(FLOW_SOURCE)/scripts/shift_report.tcl \
                                        $(FLOW_SOURCE)/brambling_shift.sdc $(FLOW_SOURCE)/scripts/setup.tcl
	$(call flow_stage,shift_report)

# ------------------------------------------------------------------------------
# Clock trees to the routed database
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_SOURCE)/scripts/cts.tcl $(FLOW_SOURCE)/scripts/clock_balance.tcl \
                       $(FLOW_COMMON)
	$(call flow_stage,cts)

$(FLOW_BUILD)/repair.odb: $(FLOW_BUILD)/cts.odb $(FLOW_SOURCE)/scripts/repair.tcl $(FLOW_COMMON)
	$(call flow_stage,repair)

$(FLOW_BUILD)/shift_hold.odb: $(FLOW_BUILD)/repair.odb $(FLOW_SOURCE)/scripts/shift_hold.tcl $(FLOW_COMMON) \
                              $(FLOW_SOURCE)/brambling_shift.sdc
	$(call flow_stage,shift_hold)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/shift_hold.odb $(FLOW_SOURCE)/scripts/grt.tcl $(FLOW_SOURCE)/scripts/clock_balance.tcl \
                       $(FLOW_COMMON)
	$(call flow_stage,grt)

$(FLOW_BUILD)/grt_shift.odb: $(FLOW_BUILD)/grt.odb $(FLOW_SOURCE)/scripts/grt_shift.tcl $(FLOW_COMMON) \
                             $(FLOW_SOURCE)/brambling_shift.sdc
	$(call flow_stage,grt_shift)

$(FLOW_BUILD)/grt_func.odb: $(FLOW_BUILD)/grt_shift.odb $(FLOW_SOURCE)/scripts/grt_func.tcl $(FLOW_COMMON)
	$(call flow_stage,grt_func)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt_func.odb $(FLOW_SOURCE)/scripts/drt.tcl $(FLOW_COMMON)
	$(call flow_stage,drt)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_SOURCE)/scripts/eco.tcl $(FLOW_SOURCE)/scripts/extract.tcl \
                       $(FLOW_SOURCE)/scripts/extract_spef.tcl $(FLOW_COMMON)
	$(call flow_stage,eco)

ECO_COMMON = $(FLOW_SOURCE)/scripts/eco_common.tcl $(FLOW_SOURCE)/scripts/clock_balance.tcl \
             $(FLOW_SOURCE)/scripts/extract.tcl $(FLOW_SOURCE)/scripts/extract_spef.tcl

$(FLOW_BUILD)/eco_clock.odb: $(FLOW_BUILD)/eco.odb $(FLOW_SOURCE)/scripts/eco_clock.tcl \
                             $(FLOW_SOURCE)/scripts/clock_trim.tcl $(ECO_COMMON) $(FLOW_COMMON)
	$(call flow_stage,eco_clock)

$(FLOW_BUILD)/eco_shift.odb: $(FLOW_BUILD)/eco_clock.odb $(FLOW_SOURCE)/scripts/eco_shift.tcl $(ECO_COMMON) \
                             $(FLOW_SOURCE)/brambling_shift.sdc $(FLOW_COMMON)
	$(call flow_stage,eco_shift)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/eco_shift.odb \
                                                                  $(FLOW_SOURCE)/scripts/final.tcl \
                                                                  $(FLOW_SOURCE)/scripts/extract.tcl \
                                                                  $(FLOW_SOURCE)/scripts/extract_spef.tcl \
                                                                  $(FLOW_SOURCE)/scripts/pad_vias.tcl $(FLOW_COMMON)
	$(call flow_stage,final)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Abstract, netlist, constraints, and a timing model and parasitics for each
# corner, each corner in a session of its own.
handoff: $(foreach corner,slow typ fast,$(FLOW_BUILD)/handoff/brambling_$(corner).lib)

$(FLOW_BUILD)/handoff/brambling_%.lib: $(FLOW_BUILD)/final.odb $(FLOW_SOURCE)/scripts/handoff.tcl \
                                       $(FLOW_SOURCE)/scripts/extract.tcl \
                                       $(FLOW_SOURCE)/scripts/extract_spef.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_BUILD)/logs
	FLOW_CORNERS=$* HANDOFF_CORNER=$* $(FLOW_OPENROAD) $(FLOW_SOURCE)/scripts/handoff.tcl \
	  > $(FLOW_BUILD)/logs/handoff_$*.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/logs/handoff_$*.log; exit 1; }

include $(FLOW_SOURCE)/gds.mk
