# ==============================================================================
# counters.mk -- release 1.2, saturating counters as a metal-only ECO
# ==============================================================================

# Release 1.2 makes SYNC_RESTARTS and LIST_ERRORS saturate (Brambling
# interface, section 9.1). Its RTL, model and bench are release 1.1's patched
# copy with one more patch each; its layout is release 1.1's routed database
# with spare cells rewired in the metal layers alone (Brambling
# specification, section 5).

CNT_BUILD   := build/counters
CNT_SRC     := $(CNT_BUILD)/src
CNT_FLOW    := $(CNT_BUILD)/flow
CNT_CONFIG  := signoff/brambling_counters.toml
CNT_SIGNOFF := signoff run $(CNT_CONFIG)

.PHONY: counters-src counters-synth counters-function counters-mutants counters-coverage counters-eco \
        counters-final counters-timing counters-selftest signoff-counters

counters-src:   $(CNT_BUILD)/design.json
counters-synth: $(CNT_BUILD)/synth.v

# ------------------------------------------------------------------------------
# Patched copy: release 1.1's patches, then release 1.2's
# ------------------------------------------------------------------------------

# Apply patch $(1) to the copy. A patch that needs fuzz or an offset fails,
# so that each applies to the text that it was made on.
cnt_patch = patch -d $(CNT_SRC) -p1 -F 0 --no-backup-if-mismatch < $(1) > $(CNT_BUILD)/patch.log 2>&1 && \
            ! grep -q 'offset\|fuzz' $(CNT_BUILD)/patch.log || { cat $(CNT_BUILD)/patch.log; exit 1; }

CNT_RTL_STAMP := $(CNT_SRC)/rtl/.patched

$(CNT_RTL_STAMP): eco/crc_rtl.patch eco/counters_rtl.patch $(FLOW_RTL)
	rm -rf $(CNT_SRC)/rtl
	mkdir -p $(CNT_SRC)
	cp -a rtl $(CNT_SRC)/
	$(call cnt_patch,eco/crc_rtl.patch)
	$(call cnt_patch,eco/counters_rtl.patch)
	touch $@

# The model and bench are copied apart from the RTL, so that a bench change
# leaves the synthesis and the layout stages alone.
CNT_SOURCES_STAMP := $(CNT_SRC)/.sources

$(CNT_SOURCES_STAMP): $(CNT_RTL_STAMP) eco/crc_model.patch eco/crc_bench.patch eco/counters_model.patch \
                      eco/counters_bench.patch model/brambling_model.sv $(wildcard tb/*.sv)
	rm -rf $(CNT_SRC)/model $(CNT_SRC)/tb $@
	cp -a model tb $(CNT_SRC)/
	$(call cnt_patch,eco/crc_model.patch)
	$(call cnt_patch,eco/crc_bench.patch)
	$(call cnt_patch,eco/counters_model.patch)
	$(call cnt_patch,eco/counters_bench.patch)
	touch $@

# The sign-off configuration reads the patched sources through a design.json
# whose paths lead into the copy (generated, not committed), with the bench
# run of the saturating counters added.
CNT_BENCH_RUNS := +test=counters

$(CNT_BUILD)/design.json: $(CNT_SOURCES_STAMP) design.json eco/design_copy.py
	$(PYTHON) eco/design_copy.py design.json $(CNT_SRC) $@ $(CNT_BENCH_RUNS)

# ------------------------------------------------------------------------------
# Function checks of the patched copy
# ------------------------------------------------------------------------------

counters-function: $(CNT_BUILD)/design.json
	$(CNT_SIGNOFF) --only lock,design,bench --out build/signoff/counters_function -j 8

counters-mutants: $(CNT_BUILD)/design.json
	$(CNT_SIGNOFF) --only mutants --out build/signoff/counters_mutants -j 8

counters-coverage: $(CNT_BUILD)/design.json
	$(CNT_SIGNOFF) --only coverage --out build/signoff/counters_coverage

# The stage's logic proofs, the mask check and the antenna report's reader
# on small cases, good and bad
CNT_ANTENNA_CASES := tests/cases/eco/antenna
CNT_ANTENNA_CASE   = $(CNT_ANTENNA_CASES)/case.def $(CNT_ANTENNA_CASES)/nets.rpt \
                     $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

counters-selftest:
	mkdir -p $(CNT_BUILD)/logs
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -no_init -no_splash -exit \
	  tests/cases/eco/counters_selftest.tcl > $(CNT_BUILD)/logs/counters_selftest.log 2>&1 || \
	  { cat $(CNT_BUILD)/logs/counters_selftest.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(CNT_BUILD)/logs/counters_selftest.log
	$(GDS_PYTHON) tests/cases/eco/base_layers_selftest.py $(CNT_BUILD)/base_layers_selftest
	$(PYTHON) eco/antenna_strict.py $(CNT_ANTENNA_CASES)/below_bar.lyrdb $(CNT_ANTENNA_CASE)
	! $(PYTHON) eco/antenna_strict.py $(CNT_ANTENNA_CASES)/over_bar.lyrdb $(CNT_ANTENNA_CASE)
	! $(PYTHON) eco/antenna_strict.py $(CNT_ANTENNA_CASES)/changed_net.lyrdb $(CNT_ANTENNA_CASE)

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The flow's own synthesis and settings. The ECO stage finds the nets that it
# taps by their names in release 1.1's database; this netlist is the one that
# the equivalence check proves the rewired layout against.
$(CNT_BUILD)/synth.v: $(CNT_RTL_STAMP) $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/clock_cells_map.v \
                      $(FLOW_SOURCE)/scripts/synth_hooks.tcl $(FLOW_SOURCE)/brambling_func_layout.sdc
	mkdir -p $(CNT_BUILD)/logs
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_SOURCE)/config.mk) \
	  WORK_HOME=$(abspath $(CNT_BUILD)/orfs) BRAMBLING_RTL="$$(ls $(abspath $(CNT_SRC))/rtl/*.sv | sort | tr '\n' ' ')" \
	  clean_synth synth \
	  > $(CNT_BUILD)/logs/synth.log 2>&1 || { tail -n 40 $(CNT_BUILD)/logs/synth.log; exit 1; }
	cp $(CNT_BUILD)/orfs/results/ihp-sg13g2/brambling/base/1_2_yosys.v $@

# ------------------------------------------------------------------------------
# Metal-only ECO on release 1.1's routed database
# ------------------------------------------------------------------------------

# The stream step runs make again with FLOW_BUILD set to this folder, which
# must not see these rules a second time.
ifneq ($(FLOW_BUILD),$(CNT_FLOW))

CNT_ENV      = FLOW_DIR=$(abspath $(FLOW_SOURCE)) BUILD_DIR=$(abspath $(CNT_FLOW)) ECO_DIR=$(abspath eco) \
               CNT_START=$(abspath $(ECO_FLOW)/final.odb) CNT_START_CHAINS=$(abspath $(ECO_FLOW)/reports/scan_chains.rpt) \
               QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
CNT_OPENROAD = $(CNT_ENV) openroad -no_init -no_splash -exit -threads 8

cnt_stage = mkdir -p $(CNT_FLOW)/logs $(CNT_FLOW)/reports && \
            $(CNT_OPENROAD) eco/$(1).tcl > $(CNT_FLOW)/logs/$(1).log 2>&1 || \
            { tail -n 40 $(CNT_FLOW)/logs/$(1).log; rm -f $@; exit 1; }

counters-eco:   $(CNT_FLOW)/counters_eco.odb
counters-final: $(CNT_FLOW)/final.odb $(CNT_FLOW)/final.gds $(CNT_FLOW)/counters_map.png

# Spare gates rewired and the changed nets routed around release 1.1's
# wiring, which is held
$(CNT_FLOW)/counters_eco.odb: $(ECO_FLOW)/final.odb eco/counters_eco.tcl eco/counters_logic.tcl eco/crc_route.tcl \
                              eco/crc_held.tcl eco/crc_check.tcl eco/crc_wires.tcl $(ECO_COMMON)
	$(call cnt_stage,counters_eco)

$(CNT_FLOW)/final.odb $(CNT_FLOW)/final.def $(CNT_FLOW)/final.v &: $(CNT_FLOW)/counters_eco.odb \
                                                               eco/counters_final.tcl $(ECO_COMMON)
	$(call cnt_stage,counters_final)

# Setup and hold of each mode on the extraction, the changed enables apart
counters-timing: $(CNT_FLOW)/final.odb eco/counters_timing.tcl $(ECO_COMMON)
	for mode in func shift; do \
	  CNT_MODE=$$mode $(CNT_OPENROAD) eco/counters_timing.tcl > $(CNT_FLOW)/logs/counters_timing_$$mode.log 2>&1 || \
	    { tail -n 20 $(CNT_FLOW)/logs/counters_timing_$$mode.log; exit 1; }; \
	  grep -E '^(worst slack|tns|enable)' $(CNT_FLOW)/logs/counters_timing_$$mode.log; \
	done

# Layout picture: the used spares and the new wires
$(CNT_FLOW)/counters_map.png: $(ECO_FLOW)/final.def $(CNT_FLOW)/final.def eco/counters_map.py
	$(PYTHON) eco/counters_map.py $(ECO_FLOW)/final.def $(CNT_FLOW)/final.def $(CNT_FLOW)/reports/counters_nets.rpt \
	  $(CNT_FLOW)/counters_map.ppm $(ECO_MAP_LEFS)
	convert $(CNT_FLOW)/counters_map.ppm $@

# Release 1.0's stream rule, seal ring and fill, on this DEF, as release
# 1.1's rule runs it (the GDS is removed first, since the inner make takes
# the DEF as old). That rule keeps the Activ and GatPoly fill 1.2 um from
# every via, so a new via beside a row moves it (run m6-02): release 1.1's
# units of that fill then replace the stream's.
$(CNT_FLOW)/final.gds: $(CNT_FLOW)/final.def $(ECO_FLOW)/final.gds $(GDS_SCRIPTS) $(FLOW_SOURCE)/gds.mk \
                       eco/counters_fill.py
	rm -f $@ $(CNT_FLOW)/gds/stream.gds
	$(MAKE) --no-print-directory FLOW_BUILD=$(CNT_FLOW) -o $(CNT_FLOW)/final.def $@
	mv $@ $(CNT_FLOW)/gds/stream.gds
	$(GDS_PYTHON) eco/counters_fill.py $(ECO_FLOW)/final.gds $(CNT_FLOW)/gds/stream.gds $(CNT_FLOW)/gds/filled.gds \
	  > $(CNT_FLOW)/logs/counters_fill.log 2>&1 || { cat $(CNT_FLOW)/logs/counters_fill.log; exit 1; }
	cat $(CNT_FLOW)/logs/counters_fill.log
	mv $(CNT_FLOW)/gds/filled.gds $@

endif

# ------------------------------------------------------------------------------
# Sign-off of release 1.2
# ------------------------------------------------------------------------------

# Release 1.1's own checks on this netlist, chains and layout, with the same
# utilization limit (the ECO adds no cell).
CNT_CHECK_VARS = NETLIST=$(CNT_FLOW)/final.v CHAINS=$(CNT_FLOW)/reports/scan_chains.rpt \
                 GATE_SIM_BUILD=$(CNT_BUILD)/checks/gate_sims \
                 GATE_SIM_RTL="$(CNT_SRC)/rtl/brambling_pkg.sv $(filter-out $(CNT_SRC)/rtl/brambling_pkg.sv,$(patsubst rtl/%,$(CNT_SRC)/rtl/%,$(FLOW_RTL)))" \
                 LAYOUT_ODB=$(CNT_FLOW)/final.odb LAYOUT_GDS=$(CNT_FLOW)/final.gds LAYOUT_DEF=$(CNT_FLOW)/final.def \
                 LAYOUT_SIGNOFF=build/signoff/brambling_counters LAYOUT_CHECKS_DIR=$(CNT_BUILD)/layout_checks \
                 UTILIZATION_LIMIT=$(ECO_UTILIZATION_LIMIT)

.PHONY: counters-command counters-own-beside counters-pinout counters-antenna counters-base-layers

signoff-counters: $(CNT_FLOW)/final.odb $(CNT_FLOW)/final.gds $(CNT_FLOW)/counters_map.png $(CNT_BUILD)/design.json \
                  $(CNT_BUILD)/synth.v
	status=0; \
	$(MAKE) -k -j 4 --output-sync=target counters-command counters-own-beside counters-antenna \
	  counters-base-layers || status=1; \
	$(MAKE) -k $(CNT_CHECK_VARS) $(ECO_OWN_CHECKS_AFTER) || status=1; \
	exit $$status

counters-command:
	$(CNT_SIGNOFF) -j 8

counters-own-beside:
	$(MAKE) -k $(CNT_CHECK_VARS) $(filter-out eco-pinout,$(ECO_OWN_CHECKS_BESIDE)) counters-pinout

# Every mask but Metal1 to Metal5 and Via1 to Via4 as release 1.1's, and
# those changed only within 10 um of the changed nets' wires
counters-base-layers: $(CNT_FLOW)/final.gds $(ECO_FLOW)/final.gds eco/check_base_layers.py
	mkdir -p $(CNT_BUILD)/layout_checks
	set -o pipefail && $(GDS_PYTHON) eco/check_base_layers.py $(ECO_FLOW)/final.gds $(CNT_FLOW)/final.gds \
	  $(ECO_FLOW)/final.def $(CNT_FLOW)/final.def $(CNT_FLOW)/reports/counters_nets.rpt 10 \
	  | tee $(CNT_BUILD)/layout_checks/check_base_layers.rpt

counters-pinout:
	mkdir -p $(CNT_FLOW)/handoff $(CNT_FLOW)/logs
	PINOUT_ODB=$(CNT_FLOW)/final.odb PINOUT_OUT=$(CNT_FLOW)/handoff/brambling_pinout.csv \
	  $(PINOUT_OPENROAD) scripts/write_pinout.tcl > $(CNT_FLOW)/logs/pinout.log 2>&1 && \
	  grep '^write_pinout: ' $(CNT_FLOW)/logs/pinout.log || { tail -n 20 $(CNT_FLOW)/logs/pinout.log; exit 1; }

# The stricter antenna deck of the sign-off notes, which counts a driver
# only once a lower metal joins it, on the GDS of release 1.2
CNT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

STRICT_ANTENNA_SED = sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
                         -e "s|^ *script_dir = .*|script_dir = '$(CNT_ANTENNA_DECK)'|" $(CNT_ANTENNA_DECK)/antenna.drc

counters-antenna: $(CNT_FLOW)/final.gds eco/antenna_strict.py
	mkdir -p $(CNT_BUILD)/antenna
	$(STRICT_ANTENNA_SED) > $(CNT_BUILD)/antenna/strict.drc
	! cmp -s $(CNT_BUILD)/antenna/strict.drc $(CNT_ANTENNA_DECK)/antenna.drc
	klayout -b -r $(CNT_BUILD)/antenna/strict.drc -rd input=$(abspath $(CNT_FLOW)/final.gds) -rd topcell=brambling \
	  -rd report=$(abspath $(CNT_BUILD)/antenna/antenna.lyrdb) > $(CNT_BUILD)/antenna/antenna.log 2>&1 || \
	  { tail -n 20 $(CNT_BUILD)/antenna/antenna.log; exit 1; }
	$(PYTHON) eco/antenna_strict.py $(CNT_BUILD)/antenna/antenna.lyrdb $(CNT_FLOW)/final.def \
	  $(CNT_FLOW)/reports/counters_nets.rpt $(GDS_LEFS) \
	  > $(CNT_FLOW)/reports/antenna_strict.rpt || { cat $(CNT_FLOW)/reports/antenna_strict.rpt; exit 1; }
	cat $(CNT_FLOW)/reports/antenna_strict.rpt
