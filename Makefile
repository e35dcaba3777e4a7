# ==============================================================================
# Makefile -- brambling build, checks and sign-off
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/brambling.toml
SIGNOFF := signoff run $(CONFIG)
PYTHON  ?= python3

.PHONY: all ci function mutants coverage early cases cases-check signoff ir-maps virus-activity docs clean

all: place

include flow/flow.mk
include scripts/gate_sims.mk
include scripts/layout_checks.mk
include scripts/pinout.mk
include eco/eco.mk
include eco/counters.mk
include eco/spi.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The tables are checked before any run reads them. The function checks of
# releases 1.1 and 1.2 run on their patched copies beside those of release
# 1.0; their mutants run in make signoff-crc and make signoff-counters.
ci:
	$(MAKE) cases-check docs
	$(MAKE) function mutants coverage ci-flow ci-flow-bad early eco-function eco-wires-selftest eco-grid-selftest \
	  counters-function counters-selftest

function:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/function -j 8

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants -j 8

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: $(FLOW_BUILD)/stitch.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/stitch.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Test tables
# ------------------------------------------------------------------------------

EMITTERS := $(shell sed -n 's/.*EMITTERS *= *\([0-9]*\);.*/\1/p' rtl/brambling_pkg.sv)

cases:
	for table in basic conflicts realistic virus; do \
	  $(PYTHON) tools/list_layout.py $$table -o tests/cases/$$table || exit 1; \
	done
	$(PYTHON) tools/list_layout.py basic --active $$(( $(EMITTERS) / 2 )) -o tests/cases/basic_half

# The committed tables must be what the generator writes for this EMITTERS,
# and the generator must reject the two tables that break the layout rule.
cases-check: cases
	git diff --exit-code --stat -- tests/cases
	mkdir -p build/cases
	$(PYTHON) tools/list_layout.py build -o build/cases/long_lists tests/cases/long_lists.fp 2>&1 \
	  | grep 'more than 3776'
	$(PYTHON) tools/list_layout.py check tests/cases/split_end.hex 2>&1 \
	  | grep 'lists differ in length'

# ------------------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------------------

docs:
	mkdir -p build/doc
	for f in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The command runs first and the project's own checks run whatever its
# verdict, so that one pass lists every miss. Either failing fails the target.
OWN_CHECKS = scan-flush reset-x reset-x-rtl gate-sims-selftest \
             check-clock-tree check-clock-ir check-tm2 check-utilization check-signal-layers \
             check-pad-straps layout-checks-selftest pinout pinout-bad

signoff: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
	status=0; \
	$(SIGNOFF) -j 8 || status=1; \
	$(MAKE) -k $(OWN_CHECKS) ir-maps virus-activity || status=1; \
	exit $$status

# The virus workload's switching activity, as the power check read it
virus-activity:
	test -s $(LAYOUT_SIGNOFF)/activity/activity.tcl || \
	  { echo "FAIL virus-activity: no activity from the sign-off power run"; exit 1; }
	mkdir -p $(FLOW_BUILD)/handoff
	gzip -c $(LAYOUT_SIGNOFF)/activity/activity.tcl > $(FLOW_BUILD)/handoff/brambling_virus_activity.tcl.gz

# Drop maps of both rails from the sign-off IR run
IR_DIR := build/signoff/brambling/ir

ir-maps:
	mkdir -p build/checks
	for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py $(IR_DIR)/$$net.voltage.csv $$net 1.2 $(FLOW_BUILD)/final.def build/checks/ir_$$net.ppm && \
	  convert build/checks/ir_$$net.ppm build/checks/ir_$$net.png || exit 1; \
	done
	$(PYTHON) scripts/ir_map.py $(LAYOUT_CHECKS_DIR)/clock_ir.csv CLOCK 1.2 $(FLOW_BUILD)/final.def build/checks/ir_clock.ppm
	convert build/checks/ir_clock.ppm build/checks/ir_clock.png

clean:
	rm -rf build/flow build/eco build/signoff build/doc
