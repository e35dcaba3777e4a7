# ==============================================================================
# spi.mk -- release 1.3, SPI input timing repaired by ECO
# ==============================================================================

# Release 1.3 is release 1.2's routed database with the SPI input paths
# repaired for a mode-0 host (Brambling specification, section 6). The RTL,
# model and bench are release 1.2's patched copy, unchanged.

SPI_BUILD   := build/spi
SPI_FLOW    := $(SPI_BUILD)/flow
SPI_CONFIG  := signoff/brambling_spi.toml
SPI_SIGNOFF := signoff run $(SPI_CONFIG)

.PHONY: spi-final spi-ports signoff-spi spi-command spi-own-beside spi-pinout spi-antenna

spi-final: $(SPI_FLOW)/final.odb $(SPI_FLOW)/final.gds $(SPI_FLOW)/spi_map.png

# The stream step runs make again with FLOW_BUILD set to this folder, which
# must not see these rules a second time.
ifneq ($(FLOW_BUILD),$(SPI_FLOW))

SPI_ENV = FLOW_DIR=$(abspath $(FLOW_SOURCE)) BUILD_DIR=$(abspath $(SPI_FLOW)) ECO_DIR=$(abspath eco) \
          SPI_START=$(abspath $(CNT_FLOW)/final.odb) QT_QPA_PLATFORM=offscreen \
          PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

# Delay cells off spi_mosi, setup repair of its paths, a delay cell ahead of
# the spi_miso register's clear, and the changed nets routed around the
# held wiring of release 1.2
$(SPI_FLOW)/final.odb $(SPI_FLOW)/final.def $(SPI_FLOW)/final.v &: $(CNT_FLOW)/final.odb eco/spi_eco.tcl \
                                                               eco/counters_logic.tcl eco/crc_route.tcl \
                                                               eco/crc_held.tcl eco/crc_check.tcl eco/crc_wires.tcl \
                                                               $(FLOW_SOURCE)/brambling_func.sdc $(ECO_COMMON)
	mkdir -p $(SPI_FLOW)/logs $(SPI_FLOW)/reports
	cp $(CNT_FLOW)/reports/scan_chains.rpt $(SPI_FLOW)/reports/scan_chains.rpt
	$(SPI_ENV) openroad -no_init -no_splash -exit -threads 8 eco/spi_eco.tcl > $(SPI_FLOW)/logs/spi_eco.log 2>&1 || \
	  { tail -n 40 $(SPI_FLOW)/logs/spi_eco.log; rm -f $(SPI_FLOW)/final.odb; exit 1; }
	grep -E '^(spi_|delay cells|clear of|nets routed)' $(SPI_FLOW)/logs/spi_eco.log

# Port paths of each corner on the sign-off constraints, each corner in a
# session of its own, failing on a negative slack
spi-ports: $(SPI_FLOW)/final.odb scripts/port_timing.tcl $(FLOW_SOURCE)/brambling_func.sdc
	for corner in slow fast; do \
	  $(SPI_ENV) FLOW_CORNERS=$$corner PORT_LABEL=func PORT_ODB=$(abspath $(SPI_FLOW)/final.odb) \
	    PORT_SDC=$(abspath $(FLOW_SOURCE)/brambling_func.sdc) PORT_STRICT=1 \
	    openroad -no_init -no_splash -exit -threads 4 scripts/port_timing.tcl \
	    > $(SPI_FLOW)/logs/ports_$$corner.log 2>&1 || { tail -n 20 $(SPI_FLOW)/logs/ports_$$corner.log; exit 1; }; \
	  grep '^ports ' $(SPI_FLOW)/logs/ports_$$corner.log; \
	done

# Layout picture: the changed cells and wires
$(SPI_FLOW)/spi_map.png: $(SPI_FLOW)/final.def eco/spi_map.py eco/counters_map.py
	$(PYTHON) eco/spi_map.py $(SPI_FLOW)/final.def $(SPI_FLOW)/reports/spi_cells.rpt $(SPI_FLOW)/reports/spi_nets.rpt \
	  $(SPI_FLOW)/spi_map.ppm $(ECO_MAP_LEFS)
	convert $(SPI_FLOW)/spi_map.ppm $@

# Release 1.0's stream rule, seal ring and fill, on this DEF (the GDS is
# removed first, since the inner make takes the DEF as old)
$(SPI_FLOW)/final.gds: $(SPI_FLOW)/final.def $(GDS_SCRIPTS) $(FLOW_SOURCE)/gds.mk
	rm -f $@
	$(MAKE) --no-print-directory FLOW_BUILD=$(SPI_FLOW) -o $(SPI_FLOW)/final.def $@

endif

# ------------------------------------------------------------------------------
# Sign-off of release 1.3
# ------------------------------------------------------------------------------

SPI_CHECK_VARS = NETLIST=$(SPI_FLOW)/final.v CHAINS=$(SPI_FLOW)/reports/scan_chains.rpt \
                 GATE_SIM_BUILD=$(SPI_BUILD)/checks/gate_sims \
                 GATE_SIM_RTL="$(CNT_SRC)/rtl/brambling_pkg.sv $(filter-out $(CNT_SRC)/rtl/brambling_pkg.sv,$(patsubst rtl/%,$(CNT_SRC)/rtl/%,$(FLOW_RTL)))" \
                 LAYOUT_ODB=$(SPI_FLOW)/final.odb LAYOUT_GDS=$(SPI_FLOW)/final.gds LAYOUT_DEF=$(SPI_FLOW)/final.def \
                 LAYOUT_SIGNOFF=build/signoff/brambling_spi LAYOUT_CHECKS_DIR=$(SPI_BUILD)/layout_checks \
                 UTILIZATION_LIMIT=$(ECO_UTILIZATION_LIMIT)

signoff-spi: $(SPI_FLOW)/final.odb $(SPI_FLOW)/final.gds $(SPI_FLOW)/spi_map.png $(CNT_BUILD)/design.json \
             $(CNT_BUILD)/synth.v
	status=0; \
	$(MAKE) -k -j 4 --output-sync=target spi-command spi-own-beside spi-ports spi-antenna || status=1; \
	$(MAKE) -k $(SPI_CHECK_VARS) $(ECO_OWN_CHECKS_AFTER) || status=1; \
	exit $$status

spi-command:
	$(SPI_SIGNOFF) -j 8

spi-own-beside:
	$(MAKE) -k $(SPI_CHECK_VARS) $(filter-out eco-pinout,$(ECO_OWN_CHECKS_BESIDE)) spi-pinout

spi-pinout:
	mkdir -p $(SPI_FLOW)/handoff $(SPI_FLOW)/logs
	PINOUT_ODB=$(SPI_FLOW)/final.odb PINOUT_OUT=$(SPI_FLOW)/handoff/brambling_pinout.csv \
	  $(PINOUT_OPENROAD) scripts/write_pinout.tcl > $(SPI_FLOW)/logs/pinout.log 2>&1 && \
	  grep '^write_pinout: ' $(SPI_FLOW)/logs/pinout.log || { tail -n 20 $(SPI_FLOW)/logs/pinout.log; exit 1; }

# The stricter antenna deck of the sign-off notes on the GDS of release 1.3,
# as for release 1.2, with the nets that this stage routed
spi-antenna: $(SPI_FLOW)/final.gds eco/antenna_strict.py
	mkdir -p $(SPI_BUILD)/antenna
	$(STRICT_ANTENNA_SED) > $(SPI_BUILD)/antenna/strict.drc
	! cmp -s $(SPI_BUILD)/antenna/strict.drc $(CNT_ANTENNA_DECK)/antenna.drc
	klayout -b -r $(SPI_BUILD)/antenna/strict.drc -rd input=$(abspath $(SPI_FLOW)/final.gds) -rd topcell=brambling \
	  -rd report=$(abspath $(SPI_BUILD)/antenna/antenna.lyrdb) > $(SPI_BUILD)/antenna/antenna.log 2>&1 || \
	  { tail -n 20 $(SPI_BUILD)/antenna/antenna.log; exit 1; }
	$(PYTHON) eco/antenna_strict.py $(SPI_BUILD)/antenna/antenna.lyrdb $(SPI_FLOW)/final.def \
	  $(SPI_FLOW)/reports/spi_nets.rpt $(GDS_LEFS) \
	  > $(SPI_FLOW)/reports/antenna_strict.rpt || { cat $(SPI_FLOW)/reports/antenna_strict.rpt; exit 1; }
	cat $(SPI_FLOW)/reports/antenna_strict.rpt
