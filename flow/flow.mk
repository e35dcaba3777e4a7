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

FLOW_COMMON = $(FLOW_SOURCE)/scripts/setup.tcl $(FLOW_SOURCE)/brambling_func_layout.sdc

.PHONY: synth floorplan place route eco final handoff ci-flow ci-flow-bad

synth:     $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
place:     $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/reports/shift_timing.rpt
route:     $(FLOW_BUILD)/route.odb
eco:       $(FLOW_BUILD)/eco_shift.odb
final:     $(FLOW_BUILD)/final.odb

# The check passes only on its closing PASS line, so a crash that still
# exits with 0 fails.
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit -threads 4 -db $(1) scripts/check_floorplan.tcl > $(2) 2>&1 < /dev/null

ci-flow: $(FLOW_BUILD)/stitch.odb
	mkdir -p $(FLOW_BUILD)/logs
	$(call FLOORPLAN_CHECK,$(FLOW_BUILD)/stitch.odb,$(FLOW_BUILD)/logs/check_floorplan.log) || \
	  { cat $(FLOW_BUILD)/logs/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/logs/check_floorplan.log
	grep -q '^PASS all checks$$' $(FLOW_BUILD)/logs/check_floorplan.log

# Copies of the stitched design with one scan fault each. Every copy must
# fail the check on its planted item and on that item alone.
FLOORPLAN_BAD   := $(FLOW_BUILD)/floorplan_bad
FLOORPLAN_CASES := tests/cases/floorplan

ci-flow-bad: $(FLOW_BUILD)/stitch.odb $(FLOORPLAN_CASES)/break_chains.tcl $(FLOORPLAN_CASES)/expected.txt
	rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)
	BAD_DIR=$(abspath $(FLOORPLAN_BAD)) openroad -no_init -no_splash -exit -threads 4 -db $(FLOW_BUILD)/stitch.odb \
	  $(FLOORPLAN_CASES)/break_chains.tcl > $(FLOORPLAN_BAD)/break_chains.log 2>&1 < /dev/null || \
	  { tail -n 20 $(FLOORPLAN_BAD)/break_chains.log; exit 1; }
	$(call FLOORPLAN_CHECK,$(FLOW_BUILD)/stitch.odb,$(FLOORPLAN_BAD)/good.log) || { cat $(FLOORPLAN_BAD)/good.log; exit 1; }
	grep '^PASS scan_chains' $(FLOORPLAN_BAD)/good.log
	grep -q '^PASS all checks$$' $(FLOORPLAN_BAD)/good.log
	status=0; copies=0; \
	while read -r copy item phrase; do \
	  [[ -z $$copy || $$copy == '#'* ]] && continue; \
	  copies=$$((copies + 1)); \
	  log=$(FLOORPLAN_BAD)/$$copy.log; \
	  $(call FLOORPLAN_CHECK,$(FLOORPLAN_BAD)/$$copy.odb,$$log) && { echo "$$copy passed the check"; status=1; continue; }; \
	  failed=$$(grep '^FAIL' $$log | grep -v '^FAIL 1 checks$$'); \
	  if grep -q '^FAIL 1 checks$$' $$log && [[ $$failed == "FAIL $$item "* && $$failed != *$$'\n'* \
	        && $$failed == *"$$phrase"* ]]; then \
	    echo "$$copy: $$failed"; \
	  else \
	    echo "$$copy failed for another reason, expected $$item with '$$phrase':"; tail -n 5 $$log; status=1; \
	  fi; \
	done < $(FLOORPLAN_CASES)/expected.txt; \
	(( copies > 0 )) || { echo "no copies listed in $(FLOORPLAN_CASES)/expected.txt"; status=1; }; \
	exit $$status

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(FLOW_BUILD)/synth.odb: $(FLOW_RTL) $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/clock_cells_map.v \
                         $(FLOW_SOURCE)/scripts/synth_hooks.tcl $(FLOW_SOURCE)/brambling_func_layout.sdc \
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
                                       $(FLOW_SOURCE)/scripts/extract_spef.tcl $(FLOW_COMMON) \
                                       $(FLOW_SOURCE)/brambling_func.sdc
	mkdir -p $(FLOW_BUILD)/logs
	FLOW_CORNERS=$* HANDOFF_CORNER=$* $(FLOW_OPENROAD) $(FLOW_SOURCE)/scripts/handoff.tcl \
	  > $(FLOW_BUILD)/logs/handoff_$*.log 2>&1 || { tail -n 40 $(FLOW_BUILD)/logs/handoff_$*.log; exit 1; }

include $(FLOW_SOURCE)/gds.mk
