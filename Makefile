# ==============================================================================
# Makefile -- brambling build, checks and sign-off
# ==============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/brambling.toml
SIGNOFF := signoff run $(CONFIG)
PYTHON  ?= python3

.PHONY: all ci function mutants coverage early cases cases-check signoff docs clean

all: place

include flow/flow.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: cases-check docs function mutants ci-flow early

function:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/function -j 8

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants -j 8

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: $(FLOW_BUILD)/global_place.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/global_place.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Test tables
# ------------------------------------------------------------------------------

EMITTERS := $(shell sed -n 's/.*EMITTERS *= *\([0-9]*\);.*/\1/p' rtl/brambling_pkg.sv)

cases:
	for table in basic conflicts realistic virus; do \
	  $(PYTHON) tools/list_layout.py $$table -o tests/cases/$$table || exit 1; \
	done
	$(PYTHON) tools/list_layout.py basic --active $$(( $(EMITTERS) / 2 )) -o tests/cases/basic_half

# The committed tables must be what the generator writes for this EMITTERS.
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# ------------------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------------------

docs:
	mkdir -p build/doc
	for f in doc/*.rst; do $(PYTHON) -m docutils --halt=warning $$f build/doc/$$(basename $$f .rst).html || exit 1; done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff: place
	$(SIGNOFF)

clean:
	rm -rf build/flow build/signoff build/doc
