# ==============================================================================
# pinout.mk -- pad list of the routed chip and its document
# ==============================================================================

PYTHON ?= python3

PINOUT_CSV      := $(FLOW_BUILD)/handoff/brambling_pinout.csv
PINOUT_LOG      := $(FLOW_BUILD)/logs/pinout.log
PINOUT_BAD_DIR  ?= build/checks/pinout
PINOUT_BAD_ODB  ?= $(FLOW_BUILD)/synth.odb
PINOUT_BAD_BASE ?= $(FLOW_BUILD)/final.odb
PINOUT_OPENROAD  = openroad -no_init -no_splash -exit -threads 4
pinout_comma    := ,

.PHONY: pinout pinout-doc pinout-bad

# ------------------------------------------------------------------------------
# Pad list and document
# ------------------------------------------------------------------------------

pinout: $(PINOUT_CSV)

$(PINOUT_CSV): $(FLOW_BUILD)/final.odb scripts/write_pinout.tcl
	mkdir -p $(dir $(PINOUT_LOG))
	PINOUT_ODB=$< PINOUT_OUT=$@ $(PINOUT_OPENROAD) scripts/write_pinout.tcl > $(PINOUT_LOG) 2>&1 && \
	  grep '^write_pinout: ' $(PINOUT_LOG) || { tail -n 20 $(PINOUT_LOG); rm -f $@; exit 1; }

pinout-doc: $(PINOUT_CSV) scripts/pinout_rst.py
	$(PYTHON) scripts/pinout_rst.py $(PINOUT_CSV) -o doc/pinout.rst

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Run the writer on one bad database and expect its own verdict.
# $(1) case name, $(2) database, $(3) expected reason
pinout_expect_fail = if PINOUT_ODB=$(2) PINOUT_OUT=$(PINOUT_BAD_DIR)/$(1).csv \
                          $(PINOUT_OPENROAD) scripts/write_pinout.tcl > $(PINOUT_BAD_DIR)/$(1).log 2>&1; then \
                       echo "$(1): passed, must fail"; failed=1; \
                     elif grep -E '^FAIL write_pinout: $(3)' $(PINOUT_BAD_DIR)/$(1).log; then \
                       :; \
                     else \
                       echo "$(1): failed for another reason:"; tail -n 3 $(PINOUT_BAD_DIR)/$(1).log; failed=1; \
                     fi

# Copies of the final database without the clk bond pad and without one
# supply pad. The synthesized database has its pads but none placed.
# $(1) case name, $(2) instance to remove
pinout_remove = printf 'read_db %s\nodb::dbInst_destroy [[ord::get_db_block] findInst %s]\nwrite_db %s\n' \
                  $(PINOUT_BAD_BASE) $(2) $(PINOUT_BAD_DIR)/$(1).odb | \
                $(PINOUT_OPENROAD) /dev/stdin > $(PINOUT_BAD_DIR)/$(1)_odb.log 2>&1 || \
                { tail -n 3 $(PINOUT_BAD_DIR)/$(1)_odb.log; echo "FAIL pinout_bad: no $(1) case"; exit 1; }

pinout-bad:
	mkdir -p $(PINOUT_BAD_DIR)
	rm -f $(PINOUT_BAD_DIR)/*.odb $(PINOUT_BAD_DIR)/*.csv
	$(call pinout_remove,lost_bond,IO_BOND_pad_clk)
	$(call pinout_remove,lost_pad,pad_vss_3)
	@failed=0; \
	$(call pinout_expect_fail,absent,$(PINOUT_BAD_DIR)/absent.odb,.*absent.odb does not exist); \
	$(call pinout_expect_fail,unplaced,$(PINOUT_BAD_ODB),73 of 73 pads are not placed); \
	$(call pinout_expect_fail,lost_bond,$(PINOUT_BAD_DIR)/lost_bond.odb,1 of 73 pads have no bond pad$(pinout_comma) first pad_clk); \
	$(call pinout_expect_fail,lost_pad,$(PINOUT_BAD_DIR)/lost_pad.odb,72 pad cells); \
	rm -f $(PINOUT_BAD_DIR)/*.odb; \
	if [ $$failed -ne 0 ]; then echo "FAIL pinout_bad: a bad database was not caught"; exit 1; fi; \
	echo "PASS pinout_bad: four bad databases refused"
