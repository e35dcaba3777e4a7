# ==============================================================================
# gds.mk -- final stream with seal ring and fill
# ==============================================================================

GDS_DESIGN   := brambling
GDS_BUILD    := $(FLOW_BUILD)/gds
GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_KIT      := $(PDK_ROOT)/ihp-sg13g2
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
GDS_SRAMS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

# LEFs that the database was built from
GDS_LEFS := $(GDS_PLATFORM)/lef/sg13g2_tech.lef \
            $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
            $(foreach sram,$(GDS_SRAMS),$(GDS_PLATFORM)/lef/$(sram).lef) \
            $(GDS_PLATFORM)/lef/sg13g2_io.lef \
            $(GDS_PLATFORM)/lef/bondpad_70x70.lef

# Layouts of every master, from the kit where it ships them
GDS_CELLS := $(GDS_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach sram,$(GDS_SRAMS),$(GDS_KIT)/libs.ref/sg13g2_sram/gds/$(sram).gds) \
             $(GDS_KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
             $(GDS_PLATFORM)/gds/bondpad_70x70.gds

# The SRAM layouts hold these cells empty.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

GDS_SCRIPTS := $(FLOW_SOURCE)/scripts/gds_finish.py $(FLOW_SOURCE)/scripts/gds_check.py

GDS_MERGE       = GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(GDS_DESIGN) \
                  -rd tech_file=$(GDS_BUILD)/$(GDS_DESIGN).lyt -rd layer_map=$(GDS_PLATFORM)/sg13g2.map -rd seal_file=
GDS_KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KIT)/libs.tech/klayout klayout -n sg13g2 -zz
GDS_CHECK       = $(GDS_PYTHON) $(FLOW_SOURCE)/scripts/gds_check.py --allow-empty '$(GDS_ALLOW_EMPTY)'

# Run one step into its own log. On failure show the log's end and drop the
# target.
gds_step = $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
           { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; rm -f $@; exit 1; }

.PHONY: gds gds-density gds-check-cases gds-check-density-case

gds: $(FLOW_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

# KLayout reads the .lyt's LEF paths from the DEF's folder, and a DEF read
# through another path loses every LEF macro and via without an error. Both
# paths are therefore resolved, and the merge log must name no missing macro.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(GDS_SCRIPTS) $(FLOW_SOURCE)/gds.mk
	mkdir -p $(GDS_BUILD) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -f $@ $(GDS_BUILD)/merged.gds $(GDS_BUILD)/finished.gds
	$(GDS_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GDS_PLATFORM)/sg13g2.lyt \
	  --output $(GDS_BUILD)/$(GDS_DESIGN).lyt --lef-files $(GDS_LEFS) \
	  --reference-dir $(dir $(realpath $<)) --map-files $(GDS_PLATFORM)/sg13g2.map
	$(call gds_step,gds_merge,$(GDS_MERGE) -rd in_def=$(realpath $<) -rd in_files="$(GDS_CELLS)" \
	  -rd out_file=$(GDS_BUILD)/merged.gds -r $(FLOW_HOME)/util/def2stream.py)
	! grep -m 5 'not found in LEF' $(FLOW_BUILD)/logs/gds_merge.log
	$(call gds_step,gds_finish,$(GDS_KIT_KLAYOUT) -rd input=$(GDS_BUILD)/merged.gds \
	  -rd output=$(GDS_BUILD)/finished.gds -r $(FLOW_SOURCE)/scripts/gds_finish.py)
	$(GDS_CHECK) --def $< --gds $(GDS_BUILD)/finished.gds > $(FLOW_BUILD)/reports/gds_check.rpt || \
	  { cat $(FLOW_BUILD)/reports/gds_check.rpt; exit 1; }
	grep '^PASS gds_check' $(FLOW_BUILD)/reports/gds_check.rpt
	mv $(GDS_BUILD)/finished.gds $@

# ------------------------------------------------------------------------------
# Kit density deck
# ------------------------------------------------------------------------------

# The kit's density rules alone, in 8 to 45 minutes. The deck exits 0 whatever
# it finds, so its markers are counted here.
GDS_DENSITY = $(GDS_BUILD)/density/final_$(GDS_DESIGN)_density

gds-density: $(FLOW_BUILD)/final.gds
	rm -rf $(GDS_BUILD)/density
	mkdir -p $(GDS_BUILD)/density
	$(GDS_PYTHON) $(GDS_KIT)/libs.tech/klayout/tech/drc/run_drc.py --path $(abspath $<) --topcell $(GDS_DESIGN) \
	  --density_only --density_thr 4 --mp 1 --run_dir $(abspath $(GDS_BUILD)/density) > $(FLOW_BUILD)/logs/gds_density.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/gds_density.log; exit 1; }
	grep -h 'Density %' $(GDS_DENSITY).log | sed 's/.*: //'
	test $$(grep -c '<item>' $(GDS_DENSITY).lyrdb) -eq 0 || \
	  { grep "<category>'" $(GDS_DENSITY).lyrdb | sort | uniq -c; exit 1; }

# ------------------------------------------------------------------------------
# Check cases
# ------------------------------------------------------------------------------

# gds_check must fail on the stream before seal ring and fill, on a stream
# whose bond pads have no layout, and on top metal outside the kit's global
# density. The merge log must name missing macros when the DEF is read from
# another folder.
gds-check-cases: $(FLOW_BUILD)/final.gds gds-check-density-case
	! $(GDS_CHECK) --def $(FLOW_BUILD)/final.def --gds $(GDS_BUILD)/merged.gds > $(GDS_BUILD)/case_unfinished.rpt
	grep '^FAIL seal_ring' $(GDS_BUILD)/case_unfinished.rpt
	! $(GDS_MERGE) -rd in_def=$(realpath $(FLOW_BUILD)/final.def) -rd in_files="$(filter-out %/bondpad_70x70.gds,$(GDS_CELLS))" \
	  -rd out_file=$(GDS_BUILD)/case_no_bond_pads.gds -r $(FLOW_HOME)/util/def2stream.py > $(GDS_BUILD)/case_no_bond_pads.log 2>&1
	! $(GDS_CHECK) --def $(FLOW_BUILD)/final.def --gds $(GDS_BUILD)/case_no_bond_pads.gds > $(GDS_BUILD)/case_no_bond_pads.rpt
	grep '^FAIL layouts .*bondpad_70x70' $(GDS_BUILD)/case_no_bond_pads.rpt
	mkdir -p $(GDS_BUILD)/elsewhere
	ln -f $(realpath $(FLOW_BUILD)/final.def) $(GDS_BUILD)/elsewhere/final.def
	-$(GDS_MERGE) -rd in_def=$(abspath $(GDS_BUILD)/elsewhere/final.def) -rd in_files="$(GDS_CELLS)" \
	  -rd out_file=$(GDS_BUILD)/case_elsewhere.gds -r $(FLOW_HOME)/util/def2stream.py > $(GDS_BUILD)/case_elsewhere.log 2>&1
	grep -m 3 'not found in LEF' $(GDS_BUILD)/case_elsewhere.log
	rm -rf $(GDS_BUILD)/elsewhere $(GDS_BUILD)/case_*.gds

gds-check-density-case:
	mkdir -p $(GDS_BUILD)
	$(GDS_PYTHON) tests/cases/gds_check/make_density_case.py $(GDS_BUILD)/case_density.gds $(GDS_BUILD)/case_density.def
	! $(GDS_PYTHON) $(FLOW_SOURCE)/scripts/gds_check.py --allow-empty 'none' --def $(GDS_BUILD)/case_density.def \
	  --gds $(GDS_BUILD)/case_density.gds > $(GDS_BUILD)/case_density.rpt
	grep '^FAIL TopMetal1 dens 81.0%' $(GDS_BUILD)/case_density.rpt
	grep '^FAIL TopMetal2 dens 0.0%' $(GDS_BUILD)/case_density.rpt
	rm -f $(GDS_BUILD)/case_density.gds $(GDS_BUILD)/case_density.def
