# Weaving-ATTN build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all ci tables-check model-test docs bench mutants early early-part early-top signoff signoff-part \
  signoff-top handoff handoff-base

all: ci

# Generated tables and cases
# Regenerate in place and compare with the committed files, so that a committed hand edit or a
# generated file left out of the commit fails.
tables-check:
	$(PYTHON) tools/gen_tables.py
	$(PYTHON) tools/gen_cases.py
	git diff --exit-code -- rtl/gen tests/cases
	@untracked=$$(git status --porcelain --untracked-files=all -- rtl/gen tests/cases); \
	test -z "$$untracked" || { echo "tables-check: not committed: $$untracked"; exit 1; }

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
	$(SIGNOFF) run signoff/attn_part.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench-part
	$(SIGNOFF) run signoff/attn_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench-engine

# Constraints and taps before routing, on the placed partition and the synthesized top
early: early-part early-top

early-part: build/part/placed.odb
	$(SIGNOFF) run signoff/attn_part.toml -j $(SIGNOFF_JOBS) --early build/part/placed.odb --out build/signoff/early-part

early-top: build/top/1_synth.v build/top/views/attn_part.lef
	$(SIGNOFF) run signoff/attn_engine.toml -j $(SIGNOFF_JOBS) --early build/top/1_synth.v --out build/signoff/early-top

# Continuous integration
# The bench and mutants (8 threads) run beside the partition flow (4 threads).
ci: tables-check model-test docs scan-proof-selftest bench-lanes
	$(MAKE) --no-print-directory -j2 bench part-ci
	$(MAKE) --no-print-directory early

mutants:
	$(SIGNOFF) run signoff/attn_engine.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants-engine

# Full sign-off of both levels, from a clean checkout
# The partition is signed off first, because the top reads its GDS and views. The project's
# own checks and netlist simulations run last, and every one runs even after a failure.
signoff-part: build/part/final.gds
	$(SIGNOFF) run signoff/attn_part.toml -j $(SIGNOFF_JOBS) --out build/signoff/attn_part

signoff-top: build/top/final.gds
	$(SIGNOFF) run signoff/attn_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/attn_engine

signoff:
	@failed=""; \
	for target in signoff-part signoff-top checks scan-shift fourstate signoff-eco; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# Hand-off views
# GDS, abstract LEF, Liberty for three corners, netlists, SPEF and SDC of both levels. The kit
# has one set of extraction rules, so one SPEF serves every corner. Each mode's SDC is written
# from the source constraints with that mode's case analysis settled.
HANDOFF := build/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 2

# Write both modes' SDC: level, database, SPEF, output stem, extra environment
define handoff_sdc
	for mode in func shift; do \
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) HANDOFF_SDC=$(4)_$$mode.sdc $(5) \
	    $(HANDOFF_OPENROAD) -log $(4)_$$mode.log flow/handoff_sdc.tcl || exit 1; \
	done
endef

# Write the engine's abstract and its Liberty at each corner, one corner a session:
# database, SPEF, output folder, extra environment
define handoff_views
	for corner in slow typical fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_DB=$(1) HANDOFF_SPEF=$(2) HANDOFF_OUT=$(3) $(4) \
	    $(HANDOFF_OPENROAD) -log $(3)/attn_engine_$$corner.log flow/handoff_views.tcl || exit 1; \
	done
endef

handoff: handoff-base handoff-eco

handoff-base: build/part/final.gds build/top/final.gds
	@mkdir -p $(HANDOFF)
	cp build/part/final.gds $(HANDOFF)/attn_part.gds
	cp build/part/final.v $(HANDOFF)/attn_part.v
	cp build/part/final.spef $(HANDOFF)/attn_part.spef
	$(call handoff_sdc,attn_part,build/part/final.odb,build/part/final.spef,$(HANDOFF)/attn_part)
	cp build/top/views/attn_part.lef build/top/views/attn_part_slow.lib build/top/views/attn_part_typical.lib \
	  build/top/views/attn_part_fast.lib $(HANDOFF)/
	cp build/top/final.gds $(HANDOFF)/attn_engine.gds
	cp build/top/final.v $(HANDOFF)/attn_engine.v
	cp build/top/final.spef $(HANDOFF)/attn_engine.spef
	$(call handoff_sdc,attn_engine,build/top/final.odb,build/top/final.spef,$(HANDOFF)/attn_engine,TOP_VIEWS=build/top/views)
	$(call handoff_views,build/top/final.odb,build/top/final.spef,$(HANDOFF),TOP_VIEWS=build/top/views)
	ls -l $(HANDOFF)

include flow/part/part.mk
include flow/top/top.mk
include flow/eco.mk
include tools/checks.mk
include tools/sim.mk
