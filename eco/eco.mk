# ==============================================================================
# eco.mk -- release 1.1, the frame-CRC ECO on release 1.0
# ==============================================================================

ECO_BUILD   := build/eco

# Detailed route of the ECO: 'held' keeps release 1.0's wiring and routes
# the new and changed nets around it (specification section 4.3);
# 'incremental' runs the detailed router on the whole database, as release
# 1.1's first record did (run m5-04), and rewires start nets beside the new
# ones. The mode is part of the stage folder's name, so that the two never
# share stage outputs; the sign-off configuration reads the held one.
ECO_ROUTE   ?= held
ifneq ($(filter-out incremental held,$(ECO_ROUTE)),)
  $(error ECO_ROUTE is '$(ECO_ROUTE)', neither 'incremental' nor 'held')
endif
ifeq ($(ECO_ROUTE)$(filter signoff-crc,$(MAKECMDGOALS)),incrementalsignoff-crc)
  $(error signoff-crc: the sign-off configuration reads the held route's stages; build ECO_ROUTE=incremental with eco-final)
endif
ECO_SRC     := $(ECO_BUILD)/src
ECO_FLOW    := $(ECO_BUILD)/flow$(if $(filter incremental,$(ECO_ROUTE)),_incremental)
ECO_CONFIG  := signoff/brambling_crc.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG)

.PHONY: eco-src eco-synth eco-function eco-mutants eco-coverage eco-route eco-final eco-timing eco-handoff signoff-crc \
        eco-wires-selftest eco-grid-selftest

eco-src:   $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth.v

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Apply patch $(1) to the copy. A patch that needs fuzz or an offset fails,
# so that it always applies to the frozen text that it was made on.
eco_patch = patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch < $(1) > $(ECO_BUILD)/patch.log 2>&1 && \
            ! grep -q 'offset\|fuzz' $(ECO_BUILD)/patch.log || { cat $(ECO_BUILD)/patch.log; exit 1; }

# The RTL is copied apart from the model and bench, so that a bench change
# leaves the synthesis and the layout stages alone.
ECO_RTL_STAMP := $(ECO_SRC)/rtl/.patched

$(ECO_RTL_STAMP): eco/crc_rtl.patch $(FLOW_RTL)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -a rtl $(ECO_SRC)/
	$(call eco_patch,eco/crc_rtl.patch)
	touch $@

$(ECO_SRC)/design.json: $(ECO_RTL_STAMP) eco/crc_model.patch eco/crc_bench.patch design.json model/brambling_model.sv \
                        $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)/model $(ECO_SRC)/tb $@
	cp -a model tb $(ECO_SRC)/
	cp design.json $(ECO_SRC)/design.json.copy
	$(call eco_patch,eco/crc_model.patch)
	$(call eco_patch,eco/crc_bench.patch)
	mv $(ECO_SRC)/design.json.copy $@

# The sign-off configuration of the ECO reads the patched sources through a
# design.json whose paths lead into the copy (generated, not committed).
$(ECO_BUILD)/design.json: $(ECO_SRC)/design.json
	$(PYTHON) -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); \
	  moved = lambda p: sys.argv[2] + "/" + p if p.split("/")[0] in ("rtl", "model", "tb") else p; \
	  d["files"] = [moved(p) for p in d["files"]]; \
	  d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
	  d["model"] = moved(d["model"]); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(ECO_SRC) $@

# ------------------------------------------------------------------------------
# Function checks of the patched copy
# ------------------------------------------------------------------------------

eco-function: $(ECO_BUILD)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/crc_function -j 8

eco-mutants: $(ECO_BUILD)/design.json
	$(ECO_SIGNOFF) --only mutants --out build/signoff/crc_mutants -j 8

eco-coverage: $(ECO_BUILD)/design.json
	$(ECO_SIGNOFF) --only coverage --out build/signoff/crc_coverage

# The routing stage's wire read-back and marker checks on bad inputs
eco-wires-selftest:
	mkdir -p $(ECO_BUILD)/logs
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -no_splash -exit \
	  tests/cases/eco/wires_selftest.tcl > $(ECO_BUILD)/logs/wires_selftest.log 2>&1 || \
	  { cat $(ECO_BUILD)/logs/wires_selftest.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(ECO_BUILD)/logs/wires_selftest.log

# The crc_grid stage's clearance and marker checks on bad inputs
eco-grid-selftest:
	mkdir -p $(ECO_BUILD)/logs
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -no_splash -exit \
	  tests/cases/eco/grid_selftest.tcl > $(ECO_BUILD)/logs/grid_selftest.log 2>&1 || \
	  { cat $(ECO_BUILD)/logs/grid_selftest.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(ECO_BUILD)/logs/grid_selftest.log

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The flow's own synthesis and settings, on the patched sources. The result is
# the netlist that the ECO copies its new logic from, and the one that the
# sign-off equivalence check proves the ECO's layout against.
$(ECO_BUILD)/synth.v: $(ECO_RTL_STAMP) $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/clock_cells_map.v \
                      $(FLOW_SOURCE)/scripts/synth_hooks.tcl $(FLOW_SOURCE)/brambling_func_layout.sdc
	mkdir -p $(ECO_BUILD)/logs
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_SOURCE)/config.mk) \
	  WORK_HOME=$(abspath $(ECO_BUILD)/orfs) BRAMBLING_RTL="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | sort | tr '\n' ' ')" \
	  clean_synth synth \
	  > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -n 40 $(ECO_BUILD)/logs/synth.log; exit 1; }
	cp $(ECO_BUILD)/orfs/results/ihp-sg13g2/brambling/base/1_2_yosys.v $@

# ------------------------------------------------------------------------------
# ECO stages on the routed database of release 1.0
# ------------------------------------------------------------------------------

# The stream step below runs make again with FLOW_BUILD set to the ECO's
# folder, which must not see these rules a second time.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

ECO_ENV      = FLOW_DIR=$(abspath $(FLOW_SOURCE)) BUILD_DIR=$(abspath $(ECO_FLOW)) ECO_DIR=$(abspath eco) ECO_ROUTE=$(ECO_ROUTE) \
               ECO_START=$(abspath $(FLOW_BUILD)/final.odb) ECO_NETLIST=$(abspath $(ECO_BUILD)/synth.v) \
               ECO_BASE_NETLIST=$(abspath $(FLOW_BUILD)/final.v) \
               ECO_CHAINS=$(abspath $(FLOW_BUILD)/reports/scan_chains.rpt) \
               QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
ECO_OPENROAD = $(ECO_ENV) openroad -no_init -no_splash -exit -threads 8

eco_stage = mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports && \
            $(ECO_OPENROAD) eco/$(1).tcl > $(ECO_FLOW)/logs/$(1).log 2>&1 || \
            { tail -n 40 $(ECO_FLOW)/logs/$(1).log; rm -f $@; exit 1; }

ECO_COMMON = $(FLOW_COMMON) $(FLOW_SOURCE)/scripts/eco_common.tcl $(FLOW_SOURCE)/scripts/extract.tcl \
             $(FLOW_SOURCE)/scripts/extract_spef.tcl $(FLOW_SOURCE)/brambling_shift.sdc

eco-route: $(ECO_FLOW)/crc_route.odb
eco-final: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(ECO_FLOW)/crc_map.png

$(ECO_FLOW)/crc_eco.odb: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v $(ECO_BUILD)/synth.v eco/crc_eco.tcl \
                         eco/crc_wires.tcl eco/crc_access.tcl eco/crc_pins.tcl $(wildcard eco/crc_cone.py) \
                         $(ECO_COMMON)
	$(call eco_stage,crc_eco)

$(ECO_FLOW)/crc_route.odb: $(ECO_FLOW)/crc_eco.odb eco/crc_route.tcl eco/crc_held.tcl eco/crc_check.tcl eco/crc_wires.tcl \
                           $(FLOW_SOURCE)/scripts/clock_balance.tcl $(ECO_COMMON)
	$(call eco_stage,crc_route)

# Pins left over their limit by the routing stage's repair (run m5-09)
$(ECO_FLOW)/crc_fix.odb: $(ECO_FLOW)/crc_route.odb eco/crc_fix.tcl eco/crc_route.tcl eco/crc_held.tcl eco/crc_check.tcl \
                         eco/crc_wires.tcl $(FLOW_SOURCE)/scripts/clock_balance.tcl $(ECO_COMMON)
	$(call eco_stage,crc_fix)

# Rail via stacks beside the clock cells nearest the drop limit (run m5-10)
$(ECO_FLOW)/crc_grid.odb: $(ECO_FLOW)/crc_fix.odb eco/crc_grid.tcl eco/crc_wires.tcl $(ECO_COMMON)
	$(call eco_stage,crc_grid)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v &: $(ECO_FLOW)/crc_grid.odb eco/crc_final.tcl \
                                                               $(ECO_COMMON)
	$(call eco_stage,crc_final)

# Setup and hold of each mode on the ECO's extraction, the new logic apart
eco-timing: $(ECO_FLOW)/final.odb eco/crc_timing.tcl $(ECO_COMMON)
	for mode in func shift; do \
	  CRC_MODE=$$mode CRC_LABEL=final_$$mode CRC_ODB=$(abspath $(ECO_FLOW)/final.odb) \
	    $(ECO_OPENROAD) eco/crc_timing.tcl > $(ECO_FLOW)/logs/crc_timing_$$mode.log 2>&1 || \
	    { tail -n 20 $(ECO_FLOW)/logs/crc_timing_$$mode.log; exit 1; }; \
	  grep -E '^(worst slack|tns|new logic)' $(ECO_FLOW)/logs/crc_timing_$$mode.log; \
	done

# Layout picture with the new cells in red and the spares in blue
ECO_MAP_LEFS = $(foreach lef,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist sg13g2_io bondpad_70x70,\
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(lef).lef)

$(ECO_FLOW)/crc_map.png: $(FLOW_BUILD)/final.def $(ECO_FLOW)/final.def eco/crc_map.py
	$(PYTHON) eco/crc_map.py $(FLOW_BUILD)/final.def $(ECO_FLOW)/final.def $(ECO_FLOW)/crc_map.ppm $(ECO_MAP_LEFS)
	convert $(ECO_FLOW)/crc_map.ppm $@

# Release 1.0's hand-off rule on the ECO's database: abstract, netlist,
# constraints, and a timing model and parasitics for each corner, each corner
# in a session of its own
# As in the stream rule below, the inner make takes the database as old
# (-o) and would judge earlier views up to date: the targets of its corner
# sessions are removed first, so that each session writes its views again.
eco-handoff: $(ECO_FLOW)/final.odb
	rm -f $(foreach corner,slow typ fast,$(ECO_FLOW)/handoff/brambling_$(corner).lib)
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb handoff

# Release 1.0's stream rule, seal ring and fill, on the ECO's DEF. The
# inner make takes the DEF as old (-o), so that it leaves the ECO's DEF to
# these rules, and would then judge an existing GDS up to date: the GDS is
# removed first (run m5-10 first signed off the GDS of run m5-09 so).
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(GDS_SCRIPTS) $(FLOW_SOURCE)/gds.mk
	rm -f $@
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/final.def $@

endif

# ------------------------------------------------------------------------------
# Sign-off of release 1.1
# ------------------------------------------------------------------------------

# The own checks of release 1.0 on the ECO's netlist, chains, layout and the
# sign-off run of brambling_crc.toml. The utilization limit is derived in
# Brambling floorplan, section 11.
ECO_UTILIZATION_LIMIT := 52.9
ECO_CHECK_VARS = NETLIST=$(ECO_FLOW)/final.v CHAINS=$(ECO_FLOW)/reports/scan_chains.rpt \
                 GATE_SIM_BUILD=$(ECO_BUILD)/checks/gate_sims \
                 GATE_SIM_RTL="$(ECO_SRC)/rtl/brambling_pkg.sv $(filter-out $(ECO_SRC)/rtl/brambling_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(FLOW_RTL)))" \
                 LAYOUT_ODB=$(ECO_FLOW)/final.odb LAYOUT_GDS=$(ECO_FLOW)/final.gds LAYOUT_DEF=$(ECO_FLOW)/final.def \
                 LAYOUT_SIGNOFF=build/signoff/brambling_crc LAYOUT_CHECKS_DIR=$(ECO_BUILD)/layout_checks \
                 UTILIZATION_LIMIT=$(ECO_UTILIZATION_LIMIT)
# Own checks that read only the ECO's layout and netlist run beside the
# command; those that read its parasitics and drop follow it.
ECO_OWN_CHECKS_BESIDE = scan-flush reset-x reset-x-rtl gate-sims-selftest check-tm2 check-utilization \
                        check-signal-layers check-pad-straps eco-pinout
ECO_OWN_CHECKS_AFTER  = check-clock-tree check-clock-ir layout-checks-selftest

.PHONY: crc-command crc-own-beside

signoff-crc: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(ECO_FLOW)/crc_map.png $(ECO_BUILD)/design.json
	status=0; \
	$(MAKE) -k -j 2 --output-sync=target crc-command crc-own-beside || status=1; \
	$(MAKE) -k $(ECO_CHECK_VARS) $(ECO_OWN_CHECKS_AFTER) || status=1; \
	exit $$status

crc-command:
	$(ECO_SIGNOFF) -j 8

crc-own-beside:
	$(MAKE) -k $(ECO_CHECK_VARS) $(ECO_OWN_CHECKS_BESIDE)

eco-pinout:
	mkdir -p $(ECO_FLOW)/handoff $(ECO_FLOW)/logs
	PINOUT_ODB=$(ECO_FLOW)/final.odb PINOUT_OUT=$(ECO_FLOW)/handoff/brambling_pinout.csv \
	  $(PINOUT_OPENROAD) scripts/write_pinout.tcl > $(ECO_FLOW)/logs/pinout.log 2>&1 && \
	  grep '^write_pinout: ' $(ECO_FLOW)/logs/pinout.log || { tail -n 20 $(ECO_FLOW)/logs/pinout.log; exit 1; }
