# ==============================================================================
# gate_sims.mk -- scan flush and reset X simulations
# ==============================================================================

NETLIST ?= build/flow/final.v
CHAINS  ?= build/flow/reports/scan_chains.rpt

PYTHON ?= python3

GATE_SIM_BUILD := build/checks/gate_sims
GATE_SIM_CASES := tests/cases/gate_sims
GATE_SIM_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

GATE_SIM_STDCELL := $(GATE_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_SIM_MODELS  := $(GATE_SIM_STDCELL) \
                    $(GATE_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
GATE_SIM_MACROS  := $(GATE_SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                    $(GATE_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(GATE_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                    $(GATE_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_SIM_RTL     := rtl/brambling_pkg.sv $(filter-out rtl/brambling_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# FUNCTIONAL takes the SRAM models without their timing-check wrappers.
GATE_SIM_IVERILOG := iverilog -g2012 -DFUNCTIONAL

GATE_SIM_FLUSH_SECONDS := 900
GATE_SIM_RESET_SECONDS := 300

.PHONY: scan-flush scan-flush-bad reset-x reset-x-rtl reset-x-bad gate-sims-selftest

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Copy a netlist with every flip-flop and latch output 0.1 ns late. The kit
# models have no delay, so without it a flop behind a deeper clock tree
# takes the data that its neighbour launched on the same edge.
# $(1) netlist, $(2) run name, $(3) check name
gate_sim_delay = mkdir -p $(GATE_SIM_BUILD) && \
                 $(PYTHON) scripts/gate_sim_cells.py $(1) $(GATE_SIM_STDCELL) --check $(3) \
                   -o $(GATE_SIM_BUILD)/$(2).v -w $(GATE_SIM_BUILD)/$(2)_cells.v

# Compile into a log, which is shown only when iverilog fails. Its notes on
# the specify blocks of the kit models ('sorry: ifnone') are expected.
# $(1) testbench top, $(2) run name, $(3) design sources
gate_sim_compile = $(GATE_SIM_IVERILOG) -s $(1) -o $(GATE_SIM_BUILD)/$(2).vvp tb/$(1).sv $(3) \
                     > $(GATE_SIM_BUILD)/$(2).compile.log 2>&1 || \
                   { grep -v 'sorry:' $(GATE_SIM_BUILD)/$(2).compile.log | tail -n 20; \
                     echo "FAIL $(patsubst %_tb,%,$(1)): iverilog failed (see $(GATE_SIM_BUILD)/$(2).compile.log)"; exit 1; }

# Run, and pass only on a last line of exactly PASS CHECK.
# $(1) check name, $(2) run name, $(3) seconds, $(4) plusargs
gate_sim_run = timeout $(3) vvp -n $(GATE_SIM_BUILD)/$(2).vvp $(4) > $(GATE_SIM_BUILD)/$(2).log 2>&1; \
               status=$$?; \
               cat $(GATE_SIM_BUILD)/$(2).log; \
               last=$$(tail -n 1 $(GATE_SIM_BUILD)/$(2).log); \
               if [ $$status -eq 124 ]; then echo "FAIL $(1): no verdict within $(3) s"; exit 1; fi; \
               case "$$last" in \
                 "PASS $(1)") [ $$status -eq 0 ] || { echo "FAIL $(1): vvp exit status $$status"; exit 1; } ;; \
                 "FAIL $(1):"*) exit 1 ;; \
                 *) echo "FAIL $(1): simulation ended without a verdict (exit status $$status)"; exit 1 ;; \
               esac

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------

# Runs of the broken cases take their own names, so that they can share a
# parallel make with the real run.
GATE_SIM_FLUSH_RUN ?= scan_flush
GATE_SIM_RESET_RUN ?= reset_x
GATE_SIM_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

scan-flush:
	mkdir -p $(GATE_SIM_BUILD)
	$(PYTHON) scripts/gate_sim_chains.py $(CHAINS) > $(GATE_SIM_BUILD)/$(GATE_SIM_FLUSH_RUN).args || \
	  { cat $(GATE_SIM_BUILD)/$(GATE_SIM_FLUSH_RUN).args; exit 1; }
	$(call gate_sim_delay,$(NETLIST),$(GATE_SIM_FLUSH_RUN),scan_flush)
	$(call gate_sim_compile,scan_flush_tb,$(GATE_SIM_FLUSH_RUN),$(GATE_SIM_BUILD)/$(GATE_SIM_FLUSH_RUN).v \
	  $(GATE_SIM_BUILD)/$(GATE_SIM_FLUSH_RUN)_cells.v $(GATE_SIM_MODELS) $(GATE_SIM_MACROS))
	$(call gate_sim_run,scan_flush,$(GATE_SIM_FLUSH_RUN),$(GATE_SIM_FLUSH_SECONDS),$$(cat $(GATE_SIM_BUILD)/$(GATE_SIM_FLUSH_RUN).args))

# Two neighbours in one chain trade scan inputs, so the chain loses a flop.
scan-flush-bad:
	mkdir -p $(GATE_SIM_BUILD)
	$(PYTHON) scripts/gate_sim_break.py scan $(NETLIST) -o $(GATE_SIM_BUILD)/swapped_scan_netlist.v
	$(GATE_SIM_MAKE) scan-flush NETLIST=$(GATE_SIM_BUILD)/swapped_scan_netlist.v GATE_SIM_FLUSH_RUN=swapped_scan

# ------------------------------------------------------------------------------
# Reset X
# ------------------------------------------------------------------------------

reset-x:
	$(call gate_sim_delay,$(NETLIST),$(GATE_SIM_RESET_RUN),reset_x)
	$(call gate_sim_compile,reset_x_tb,$(GATE_SIM_RESET_RUN),$(GATE_SIM_BUILD)/$(GATE_SIM_RESET_RUN).v \
	  $(GATE_SIM_BUILD)/$(GATE_SIM_RESET_RUN)_cells.v $(GATE_SIM_MODELS) $(GATE_SIM_MACROS))
	$(call gate_sim_run,reset_x,$(GATE_SIM_RESET_RUN),$(GATE_SIM_RESET_SECONDS),)

reset-x-rtl:
	mkdir -p $(GATE_SIM_BUILD)
	$(call gate_sim_compile,reset_x_tb,reset_x_rtl,$(GATE_SIM_RTL) $(GATE_SIM_MACROS))
	$(call gate_sim_run,reset_x,reset_x_rtl,$(GATE_SIM_RESET_SECONDS),)

# One emitter state register loses its reset and keeps its unknown value.
reset-x-bad:
	mkdir -p $(GATE_SIM_BUILD)
	$(PYTHON) scripts/gate_sim_break.py reset $(NETLIST) -o $(GATE_SIM_BUILD)/lost_reset_netlist.v
	$(GATE_SIM_MAKE) reset-x NETLIST=$(GATE_SIM_BUILD)/lost_reset_netlist.v GATE_SIM_RESET_RUN=lost_reset

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Every case must fail with the check's own verdict, not with a crash.
# $(1) target and variables, $(2) expected verdict text, $(3) case name
gate_sim_expect_fail = if $(GATE_SIM_MAKE) $(1) > $(GATE_SIM_BUILD)/selftest_$(3).log 2>&1; then \
                         echo "$(3): passed, must fail"; failed=1; \
                       elif grep -q '$(2)' $(GATE_SIM_BUILD)/selftest_$(3).log; then \
                         echo "$(3): $$(grep -m1 '$(2)' $(GATE_SIM_BUILD)/selftest_$(3).log)"; \
                       else \
                         echo "$(3): failed without '$(2)' (see $(GATE_SIM_BUILD)/selftest_$(3).log)"; failed=1; \
                       fi

gate-sims-selftest:
	@mkdir -p $(GATE_SIM_BUILD)
	@failed=0; \
	$(call gate_sim_expect_fail,scan-flush-bad,^FAIL scan_flush: .* chains broken,swapped_scan); \
	$(call gate_sim_expect_fail,reset-x-bad,^FAIL reset_x: .* outputs unknown,lost_reset); \
	$(call gate_sim_expect_fail,scan-flush CHAINS=$(GATE_SIM_CASES)/truncated_chains.rpt GATE_SIM_FLUSH_RUN=truncated_chains,^FAIL scan_flush: .*cannot parse,truncated_chains); \
	$(call gate_sim_expect_fail,reset-x NETLIST=$(GATE_SIM_BUILD)/absent.v GATE_SIM_RESET_RUN=absent_netlist,^FAIL reset_x: .* is missing,absent_netlist); \
	if [ $$failed -ne 0 ]; then echo "FAIL gate_sims_selftest: a broken input was not caught"; exit 1; fi; \
	echo "PASS gate_sims_selftest"
