# Timing ECO rounds of the 0.943 ns revision

# Round folders and inputs
# A round starts from the routed base database, or from the previous round's, and reads the
# parasitics that sign-off extracted from that very database. Every round is counted against
# the base database.
ECO_PERIOD := 943
ECO_THREADS ?= 4
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
PART_ECO_BUILD ?= build/part-eco1
PART_ECO_START ?= build/part/final.odb
PART_ECO_BASE ?= build/part/final.odb
PART_ECO_PARASITICS ?= build/signoff/attn_part/parasitics
PART_ECO_EDITS ?= swaps
TOP_ECO_BUILD ?= build/top-eco1
TOP_ECO_START ?= build/top/final.odb
TOP_ECO_BASE ?= build/top/final.odb
TOP_ECO_PARASITICS ?= build/signoff/attn_engine/parasitics
TOP_ECO_VIEWS = $(TOP_ECO_BUILD)/views

PART_ECO_OUTPUTS = $(addprefix $(PART_ECO_BUILD)/final.,odb def v spef sdc)
TOP_ECO_OUTPUTS = $(addprefix $(TOP_ECO_BUILD)/final.,odb def v spef sdc)
TOP_ECO_VIEW_FILES = $(addprefix $(TOP_ECO_VIEWS)/attn_part,.lef _slow.lib _typical.lib _fast.lib)

.PHONY: part-eco part-eco2 top-eco top-eco-views signoff-eco flat-timing-eco signoff-part-eco signoff-top-eco handoff-eco eco-count-selftest

part-eco: $(PART_ECO_BUILD)/final.gds

# Round 2 starts from round 1's database, with the parasitics of round 1's sign-off run
# The script is round 1's, with threshold swaps alone unless PART_ECO_EDITS=all lets the
# resizer and an ECO route follow.
# A round that sign-off leaves open still gives its parasitics, so only a run without them fails.
PART_ECO1_SIGNOFF := build/signoff/part-eco1
$(PART_ECO1_SIGNOFF)/report.json $(PART_ECO1_SIGNOFF)/parasitics/SS.spef $(PART_ECO1_SIGNOFF)/parasitics/FF.spef &: \
    build/part-eco1/final.gds
	$(MAKE) --no-print-directory signoff-part-eco PART_ECO_BUILD=build/part-eco1 \
	  || test -f $(PART_ECO1_SIGNOFF)/parasitics/FF.spef

part-eco2: $(PART_ECO1_SIGNOFF)/report.json
	$(MAKE) --no-print-directory part-eco PART_ECO_BUILD=build/part-eco2 PART_ECO_START=build/part-eco1/final.odb \
	  PART_ECO_PARASITICS=$(PART_ECO1_SIGNOFF)/parasitics

top-eco-views: $(TOP_ECO_VIEWS)/attn_part.lef
top-eco: $(TOP_ECO_BUILD)/final.gds

# Stamp the inputs by content
$(PART_ECO_BUILD)/edits.txt: part-force
	@mkdir -p $(dir $@)
	@echo $(PART_ECO_EDITS) | cmp -s - $@ || echo $(PART_ECO_EDITS) > $@

$(PART_ECO_BUILD)/stamps/eco: $(PART_ECO_BUILD)/edits.txt $(PART_ECO_START) $(PART_ECO_PARASITICS)/SS.spef $(PART_ECO_PARASITICS)/FF.spef \
    $(dir $(PART_ECO_PARASITICS))report.json constraints/attn_part.sdc flow/part/session.tcl flow/part/eco_1.tcl \
    flow/common/vt_swap.tcl flow/eco.tcl flow/common/annotation.tcl flow/eco_route.sh flow/eco_route.tcl \
    flow/common/def_wires.py tools/eco_count.tcl part-force
	$(part_stamp)

$(TOP_ECO_BUILD)/stamps/views: $(PART_ECO_BUILD)/final.odb $(PART_ECO_BUILD)/final.spef constraints/attn_part.sdc \
    flow/top/abstract.tcl flow/top/libraries.tcl part-force
	$(part_stamp)

$(TOP_ECO_BUILD)/stamps/eco: $(TOP_ECO_START) $(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef \
    $(dir $(TOP_ECO_PARASITICS))report.json $(TOP_ECO_VIEWS)/attn_part_slow.lib $(TOP_ECO_VIEWS)/attn_part_fast.lib \
    constraints/attn_engine.sdc flow/top/eco_1.tcl flow/top/timing.tcl flow/top/libraries.tcl flow/eco.tcl \
    flow/common/vt_swap.tcl flow/common/annotation.tcl tools/eco_count.tcl part-force
	$(part_stamp)

# Repair the partition and count its changes
# The round and its count are one stage. A round over its share of changed cells loses its
# database, so that make never takes it as built.
$(PART_ECO_OUTPUTS) &: $(PART_ECO_BUILD)/stamps/eco
	@mkdir -p $(PART_ECO_BUILD)/logs
	rm -f $(PART_ECO_OUTPUTS) $(PART_ECO_BUILD)/eco_*.def $(PART_ECO_BUILD)/eco_*.tcl $(PART_ECO_BUILD)/eco_*.txt
	$(PART_CORNERS_ENV) ECO_PHASE=edit ECO_EDITS=$(PART_ECO_EDITS) CORE_PERIOD=$(ECO_PERIOD) ECO_BUILD=$(PART_ECO_BUILD) \
	  ECO_START=$(PART_ECO_START) ECO_PARASITICS=$(PART_ECO_PARASITICS) /usr/bin/time -f "eco_1 edit: %e s, %M kB" -o $(PART_ECO_BUILD)/logs/eco_1.time \
	  $(ECO_OPENROAD) -log $(PART_ECO_BUILD)/logs/eco_1.log flow/part/eco_1.tcl
	test -s $(PART_ECO_BUILD)/eco_unrouted.txt || { echo "eco: no count of unrouted nets"; exit 1; }
	if [ "$$(cat $(PART_ECO_BUILD)/eco_unrouted.txt)" -gt 0 ]; then \
	  flow/eco_route.sh $(PART_ECO_BUILD)/eco_patched.def $(PART_ECO_BUILD)/eco_spliced.def $(PART_ECO_BUILD)/eco 6 $(PART_LEF_FILES); \
	else echo "eco: swaps alone, no routing"; : > $(PART_ECO_BUILD)/eco_wires.tcl; fi
	$(PART_CORNERS_ENV) ECO_PHASE=finish CORE_PERIOD=$(ECO_PERIOD) ECO_BUILD=$(PART_ECO_BUILD) \
	  /usr/bin/time -a -f "eco_1 finish: %e s, %M kB" -o $(PART_ECO_BUILD)/logs/eco_1.time \
	  $(ECO_OPENROAD) -log $(PART_ECO_BUILD)/logs/eco_finish.log flow/part/eco_1.tcl || { rm -f $(PART_ECO_BUILD)/final.odb; exit 1; }
	ECO_BASE=$(PART_ECO_BASE) ECO_ROUND=$(PART_ECO_BUILD)/final.odb $(ECO_OPENROAD) -log $(PART_ECO_BUILD)/logs/eco_count.log \
	  tools/eco_count.tcl || { rm -f $(PART_ECO_BUILD)/final.odb; exit 1; }

# Stream the partition's GDS as the base flow does
$(PART_ECO_BUILD)/final.gds: $(PART_ECO_BUILD)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(PART_ECO_BUILD)/klayout.lyt --lef-files $(PART_LEF_FILES) --reference-dir $(abspath $(PART_ECO_BUILD))
	rm -f $@; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=attn_part -rd in_def=$(PART_ECO_BUILD)/final.def \
	  -rd in_files="$(PART_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PART_ECO_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PART_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(PART_ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# Write the revised partition's abstract and timing models, one corner a session
$(TOP_ECO_VIEW_FILES) &: $(TOP_ECO_BUILD)/stamps/views
	@mkdir -p $(TOP_ECO_VIEWS) $(TOP_ECO_BUILD)/logs
	for corner in slow fast typical; do \
	  TOP_CORNER=$$corner TOP_VIEWS=$(TOP_ECO_VIEWS) PART_DB=$(PART_ECO_BUILD)/final.odb PART_SDC=constraints/attn_part.sdc \
	    PART_SPEF=$(PART_ECO_BUILD)/final.spef CORE_PERIOD=$(ECO_PERIOD) \
	    $(ECO_OPENROAD) -log $(TOP_ECO_BUILD)/logs/views_$$corner.log flow/top/abstract.tcl \
	    || { rm -f $(TOP_ECO_VIEWS)/attn_part.lef; exit 1; }; \
	done

# Swap the top's thresholds and count its changes
$(TOP_ECO_OUTPUTS) &: $(TOP_ECO_BUILD)/stamps/eco
	@mkdir -p $(TOP_ECO_BUILD)/logs
	rm -f $(TOP_ECO_OUTPUTS)
	TOP_BUILD=$(TOP_ECO_BUILD) TOP_VIEWS=$(TOP_ECO_VIEWS) TOP_SDC=constraints/attn_engine.sdc CORE_PERIOD=$(ECO_PERIOD) \
	  ECO_BUILD=$(TOP_ECO_BUILD) ECO_START=$(TOP_ECO_START) ECO_PARASITICS=$(TOP_ECO_PARASITICS) \
	  /usr/bin/time -f "eco_1: %e s, %M kB" -o $(TOP_ECO_BUILD)/logs/eco_1.time \
	  $(ECO_OPENROAD) -log $(TOP_ECO_BUILD)/logs/eco_1.log flow/top/eco_1.tcl || { rm -f $(TOP_ECO_BUILD)/final.odb; exit 1; }
	ECO_BASE=$(TOP_ECO_BASE) ECO_ROUND=$(TOP_ECO_BUILD)/final.odb $(ECO_OPENROAD) -log $(TOP_ECO_BUILD)/logs/eco_count.log \
	  tools/eco_count.tcl || { rm -f $(TOP_ECO_BUILD)/final.odb; exit 1; }

# Stream the top's GDS with the revised partition's layout
# The DEF names the partition by the base abstract that the top was placed with.
TOP_ECO_GDS_FILES = $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_ECO_BUILD)/final.gds

$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/final.def $(PART_ECO_BUILD)/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_ECO_BUILD)/final.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_ECO_BUILD)
	rm -f $@; GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=attn_engine \
	  -rd in_def=$(TOP_ECO_BUILD)/final.def -rd in_files="$(TOP_ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_ECO_BUILD)/final.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	grep -E "ERROR|WARNING" $(TOP_ECO_BUILD)/logs/gds.log || true

# Sign off both levels of the revision
# The partition goes first, because the top's levels check needs its passing run on the same GDS.
# Both run even after a failure.
signoff-part-eco: $(PART_ECO_BUILD)/final.gds
	$(SIGNOFF) run signoff/attn_part_eco.toml -j $(SIGNOFF_JOBS) -D build=$(PART_ECO_BUILD) \
	  --out build/signoff/$(notdir $(PART_ECO_BUILD))

signoff-top-eco: $(TOP_ECO_BUILD)/final.gds
	$(SIGNOFF) run signoff/attn_engine_eco.toml -j $(SIGNOFF_JOBS) -D build=$(TOP_ECO_BUILD) \
	  -D part_build=$(PART_ECO_BUILD) --out build/signoff/attn_engine_eco

signoff-eco:
	@failed=""; \
	for target in signoff-part-eco signoff-top-eco flat-timing-eco; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: both levels and flat timing passed"

# Time the revision flat, both netlists with their SPEF
flat-timing-eco: $(PART_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/final.gds
	CORE_PERIOD=$(ECO_PERIOD) $(MAKE) --no-print-directory flat-timing CHECKS_BUILD=build/checks-eco \
	  CHECKS_TOP_NETLIST=$(TOP_ECO_BUILD)/final.v CHECKS_PART_NETLIST=$(PART_ECO_BUILD)/final.v \
	  CHECKS_TOP_SPEF_SLOW=$(TOP_ECO_BUILD)/final.spef CHECKS_TOP_SPEF_FAST=$(TOP_ECO_BUILD)/final.spef \
	  CHECKS_PART_SPEF_SLOW=$(PART_ECO_BUILD)/final.spef CHECKS_PART_SPEF_FAST=$(PART_ECO_BUILD)/final.spef

# Hand-off views of the revision
# The same views as the base revision's, from the last round, in a folder of their own.
HANDOFF_ECO := $(HANDOFF)/eco

handoff-eco: $(PART_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/final.gds
	@mkdir -p $(HANDOFF_ECO)
	cp $(PART_ECO_BUILD)/final.gds $(HANDOFF_ECO)/attn_part.gds
	cp $(PART_ECO_BUILD)/final.v $(HANDOFF_ECO)/attn_part.v
	cp $(PART_ECO_BUILD)/final.spef $(HANDOFF_ECO)/attn_part.spef
	$(call handoff_sdc,attn_part,$(PART_ECO_BUILD)/final.odb,$(PART_ECO_BUILD)/final.spef,$(HANDOFF_ECO)/attn_part,CORE_PERIOD=$(ECO_PERIOD))
	cp $(TOP_ECO_VIEW_FILES) $(HANDOFF_ECO)/
	cp $(TOP_ECO_BUILD)/final.gds $(HANDOFF_ECO)/attn_engine.gds
	cp $(TOP_ECO_BUILD)/final.v $(HANDOFF_ECO)/attn_engine.v
	cp $(TOP_ECO_BUILD)/final.spef $(HANDOFF_ECO)/attn_engine.spef
	$(call handoff_sdc,attn_engine,$(TOP_ECO_BUILD)/final.odb,$(TOP_ECO_BUILD)/final.spef,$(HANDOFF_ECO)/attn_engine,TOP_VIEWS=$(TOP_ECO_VIEWS) CORE_PERIOD=$(ECO_PERIOD))
	$(call handoff_views,$(TOP_ECO_BUILD)/final.odb,$(TOP_ECO_BUILD)/final.spef,$(HANDOFF_ECO),TOP_VIEWS=$(TOP_ECO_VIEWS) CORE_PERIOD=$(ECO_PERIOD))
	ls -l $(HANDOFF_ECO)

# Show that the count fails on an over-changed database
# A copy of a small database of this project must pass with no change. The same database with
# 6% of its cells moved, swapped, resized, added, removed or rewired must fail on the budget, with every
# planted change counted; a crash is no such failure.
ECO_SELFTEST_BUILD ?= build/eco-selftest
ECO_SELFTEST_DB ?= build/part/placed.odb

eco-count-selftest:
	@test -f $(ECO_SELFTEST_DB) || { echo "eco-count-selftest: FAIL, no database at $(ECO_SELFTEST_DB)"; exit 1; }
	@mkdir -p $(ECO_SELFTEST_BUILD)
	@echo "eco-count-selftest: unchanged copy of $(ECO_SELFTEST_DB)"
	cp $(ECO_SELFTEST_DB) $(ECO_SELFTEST_BUILD)/unchanged.odb
	ECO_BASE=$(ECO_SELFTEST_DB) ECO_ROUND=$(ECO_SELFTEST_BUILD)/unchanged.odb $(ECO_OPENROAD) \
	  -log $(ECO_SELFTEST_BUILD)/unchanged.log tools/eco_count.tcl
	grep -q "^eco_count: 0 instances changed" $(ECO_SELFTEST_BUILD)/unchanged.log
	@echo "eco-count-selftest: over-changed copy of $(ECO_SELFTEST_DB)"
	ECO_BASE=$(ECO_SELFTEST_DB) ECO_DAMAGED=$(ECO_SELFTEST_BUILD)/over_changed.odb $(ECO_OPENROAD) \
	  -log $(ECO_SELFTEST_BUILD)/damage.log tools/eco_count_damage.tcl
	@status=0; ECO_BASE=$(ECO_SELFTEST_DB) ECO_ROUND=$(ECO_SELFTEST_BUILD)/over_changed.odb $(ECO_OPENROAD) \
	  -log $(ECO_SELFTEST_BUILD)/over_changed.log tools/eco_count.tcl || status=$$?; \
	planted=$$(sed -n 's/^eco_count_damage: planted: //p' $(ECO_SELFTEST_BUILD)/damage.log); \
	counted=$$(sed -n 's/^eco_count: by kind: //p' $(ECO_SELFTEST_BUILD)/over_changed.log); \
	echo "eco-count-selftest: planted $$planted"; \
	echo "eco-count-selftest: counted $$counted, exit status $$status"; \
	if [ $$status -eq 1 ] && [ -n "$$planted" ] && [ "$$planted" = "$$counted" ] \
	    && grep -q "^eco_count: FAIL, over the 5% budget" $(ECO_SELFTEST_BUILD)/over_changed.log; then \
	  echo "eco-count-selftest: PASS, the count failed on the over-changed database"; \
	else \
	  echo "eco-count-selftest: FAIL, the count did not fail on the budget as planted"; exit 1; \
	fi
