# Weaving-ATTN build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all ci tables-check model-test docs bench mutants early early-part early-top

all: ci

# Generated tables and cases
# Regenerate into the build folder and compare, so a hand edit of a generated file fails.
tables-check:
	$(PYTHON) tools/gen_tables.py
	$(PYTHON) tools/gen_cases.py
	git diff --exit-code -- rtl/gen tests/cases

# Reference model self-test
model-test:
	$(PYTHON) tools/test_model.py

# Documents
docs:
	@mkdir -p build/doc
	for file in doc/*.rst tests/cases/README.rst; do \
	  name=$$(echo $$file | tr / _); \
	  $(PYTHON) -m docutils --halt=warning $$file build/doc/$${name%.rst}.html || exit 1; \
	done

# Sign-off of sources and bench
bench:
	$(SIGNOFF) run signoff/attn_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/bench-part
	$(SIGNOFF) run signoff/attn_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/bench-engine

# Constraints and taps before routing, on the placed partition and the synthesized top
early: early-part early-top

early-part: build/part/placed.odb
	$(SIGNOFF) run signoff/attn_part.toml -j $(SIGNOFF_JOBS) --early build/part/placed.odb --out build/signoff/early-part

early-top: build/top/1_synth.v build/top/views/attn_part.lef
	$(SIGNOFF) run signoff/attn_engine.toml -j $(SIGNOFF_JOBS) --early build/top/1_synth.v --out build/signoff/early-top

# Continuous integration
# The bench and mutants (8 threads) run beside the partition flow (4 threads).
ci: tables-check model-test docs
	$(MAKE) --no-print-directory -j2 bench part-ci
	$(MAKE) --no-print-directory early

mutants:
	$(SIGNOFF) run signoff/attn_engine.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants-engine

include flow/part/part.mk
include flow/top/top.mk
