# ==============================================================================
# layout_checks.mk -- own checks on the final layout
# ==============================================================================

LAYOUT_ODB        ?= build/flow/final.odb
LAYOUT_GDS        ?= build/flow/final.gds
LAYOUT_DEF        ?= build/flow/final.def
LAYOUT_SIGNOFF    ?= build/signoff/brambling
LAYOUT_CHECKS_DIR ?= build/layout_checks
LAYOUT_PYTHON     ?= $(or $(PYTHON_EXE),python3)

LAYOUT_PLATFORM   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_ENV         = FLOW_DIR=$(abspath flow) BUILD_DIR=$(abspath build/flow) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
                     LAYOUT_ODB=$(LAYOUT_ODB) QT_QPA_PLATFORM=offscreen
LAYOUT_OPENROAD    = openroad -no_init -no_splash -exit -threads 4
layout_comma      := ,

.PHONY: layout-checks check-clock-tree check-clock-ir check-tm2 check-utilization check-signal-layers \
        check-pad-straps layout-checks-selftest check-clock-tree-bad check-clock-ir-bad check-tm2-bad \
        check-utilization-bad check-signal-layers-bad check-pad-straps-bad

layout-checks: check-clock-tree check-clock-ir check-tm2 check-utilization check-signal-layers check-pad-straps

# Run a check into its log. A check passes only on its own PASS line, so a
# crash that still exits with 0 fails.
layout_check = mkdir -p $(LAYOUT_CHECKS_DIR) && set -o pipefail && \
               $(2) 2>&1 | tee $(LAYOUT_CHECKS_DIR)/$(1).log && \
               grep -q '^PASS $(1)' $(LAYOUT_CHECKS_DIR)/$(1).log

# Bad-input run, planted reason
layout_check_bad = mkdir -p $(LAYOUT_CHECKS_DIR)/bad && \
                   if $(2) > $(LAYOUT_CHECKS_DIR)/bad/$(1).log 2>&1; then \
                     echo "$(1) passed a bad input, see $(LAYOUT_CHECKS_DIR)/bad/$(1).log"; exit 1; \
                   fi && \
                   if ! grep -E '^FAIL $(1): $(strip $(3))' $(LAYOUT_CHECKS_DIR)/bad/$(1).log; then \
                     echo "$(1) failed for another reason:"; tail -n 3 $(LAYOUT_CHECKS_DIR)/bad/$(1).log; exit 1; \
                   fi

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-clock-tree:
	$(call layout_check,check_clock_tree,\
	  $(LAYOUT_ENV) CLOCK_SPEF_DIR=$(LAYOUT_SIGNOFF)/parasitics CLOCK_WORK_DIR=$(LAYOUT_CHECKS_DIR) \
	  $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl)

check-clock-ir:
	$(call layout_check,check_clock_ir,\
	  $(LAYOUT_ENV) CLOCK_IR_DIR=$(LAYOUT_SIGNOFF)/ir CLOCK_IR_CSV=$(LAYOUT_CHECKS_DIR)/clock_ir.csv \
	  $(LAYOUT_OPENROAD) scripts/check_clock_ir.tcl)

check-tm2:
	$(call layout_check,check_tm2_spacing,\
	  $(LAYOUT_PYTHON) scripts/check_tm2_spacing.py --gds $(LAYOUT_GDS) --odb $(LAYOUT_ODB))

check-utilization:
	$(call layout_check,check_utilization,\
	  $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/check_utilization.tcl)

check-signal-layers:
	$(call layout_check,check_signal_layers,\
	  $(LAYOUT_PYTHON) scripts/check_signal_layers.py --def $(LAYOUT_DEF))

check-pad-straps:
	$(call layout_check,check_pad_straps,\
	  $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/check_pad_straps.tcl)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

layout-checks-selftest: check-clock-tree-bad check-clock-ir-bad check-tm2-bad check-utilization-bad \
                        check-signal-layers-bad check-pad-straps-bad
	@echo "PASS layout-checks-selftest: all six checks fail on their bad inputs"

check-clock-tree-bad:
	$(call layout_check_bad,check_clock_tree,\
	  $(LAYOUT_ENV) CLOCK_SPEF_DIR=$(LAYOUT_SIGNOFF)/parasitics CLOCK_WORK_DIR=$(LAYOUT_CHECKS_DIR) \
	  CLOCK_INSERTION_LIMIT=1.0 $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl,\
	  clk at the slow corner: insertion [0-9.]+ ns over 1 ns)

# Voltage files with one raised cell
LAYOUT_IR_CASE    ?= ^clkbuf_
check-clock-ir-bad:
	mkdir -p $(LAYOUT_CHECKS_DIR)/bad
	$(LAYOUT_PYTHON) tests/cases/layout_checks/make_ir_case.py $(LAYOUT_SIGNOFF)/ir \
	  $(LAYOUT_CHECKS_DIR)/bad/ir '$(LAYOUT_IR_CASE)' > $(LAYOUT_CHECKS_DIR)/bad/ir_instance.txt
	$(call layout_check_bad,check_clock_ir,\
	  $(LAYOUT_ENV) CLOCK_IR_DIR=$(LAYOUT_CHECKS_DIR)/bad/ir $(LAYOUT_OPENROAD) scripts/check_clock_ir.tcl,\
	  [0-9]+ of [0-9]+ clock-tree cells over)
	grep -q -F "at $$(cat $(LAYOUT_CHECKS_DIR)/bad/ir_instance.txt)" $(LAYOUT_CHECKS_DIR)/bad/check_clock_ir.log || \
	  { echo "check_clock_ir did not name the raised cell"; exit 1; }

check-tm2-bad:
	mkdir -p $(LAYOUT_CHECKS_DIR)/bad
	$(LAYOUT_PYTHON) tests/cases/layout_checks/make_tm2_case.py $(LAYOUT_CHECKS_DIR)/bad/tm2_case.gds
	$(call layout_check_bad,check_tm2_spacing,\
	  $(LAYOUT_PYTHON) scripts/check_tm2_spacing.py --gds $(LAYOUT_CHECKS_DIR)/bad/tm2_case.gds,\
	  2 violations$(layout_comma) smallest spacing 3.00 um)

check-utilization-bad:
	$(call layout_check_bad,check_utilization,\
	  $(LAYOUT_ENV) UTILIZATION_LIMIT=10 $(LAYOUT_OPENROAD) scripts/check_utilization.tcl,\
	  [0-9.]+% of the free area .* limit 10%)

check-signal-layers-bad:
	$(call layout_check_bad,check_signal_layers,\
	  $(LAYOUT_PYTHON) scripts/check_signal_layers.py --def tests/cases/layout_checks/signal_layers_bad.def,\
	  1 nets above Metal5: high_net)

# A VDD pad whose strap lands on its vss rail
check-pad-straps-bad:
	$(call layout_check_bad,check_pad_straps,\
	  PAD_STRAPS_DEF=tests/cases/layout_checks/pad_straps_bad.def \
	  PAD_STRAPS_LEFS="$(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_io.lef" \
	  $(LAYOUT_OPENROAD) scripts/check_pad_straps.tcl,\
	  2 faults at 1 supply pads)

# ------------------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------------------

# Port paths of one routed database at each corner, under the sign-off
# constraints and under the constraints that laid it out. A report, not a
# check: sign-off judges these paths. The database is read as it stands,
# and never rebuilt from here.
PORT_ODB ?= build/eco/flow/final.odb
PORT_DIR ?= build/port_timing

.PHONY: port-timing
port-timing: scripts/port_timing.tcl flow/brambling_func.sdc flow/brambling_func_layout.sdc
	@test -f $(PORT_ODB) || { echo "port-timing: no database $(PORT_ODB)"; exit 1; }
	mkdir -p $(PORT_DIR)/logs
	for sdc in func func_layout; do \
	  for corner in slow fast; do \
	    FLOW_DIR=$(abspath flow) BUILD_DIR=$(abspath $(PORT_DIR)) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	      FLOW_CORNERS=$$corner PORT_LABEL=$$sdc PORT_ODB=$(abspath $(PORT_ODB)) \
	      PORT_SDC=$(abspath flow/brambling_$$sdc.sdc) \
	      $(LAYOUT_OPENROAD) scripts/port_timing.tcl > $(PORT_DIR)/logs/ports_$${sdc}_$$corner.log 2>&1 || \
	      { tail -n 20 $(PORT_DIR)/logs/ports_$${sdc}_$$corner.log; exit 1; }; \
	    grep '^ports ' $(PORT_DIR)/logs/ports_$${sdc}_$$corner.log; \
	  done; \
	done
