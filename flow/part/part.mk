# Attention partition flow

PART_BUILD ?= build/part
PART_SDC := constraints/attn_part.sdc
PART_RTL = $(sort $(wildcard rtl/part/*.sv rtl/common/*.sv rtl/gen/*.sv))
PART_ORFS_RESULTS = $(PART_BUILD)/results/asap7/attn_part/base
PART_ORFS_REPORTS = $(PART_BUILD)/reports/asap7/attn_part/base
PART_OPENROAD = PART_BUILD=$(PART_BUILD) PART_SDC=$(PART_SDC) openroad -no_init -no_splash -exit -threads 4

.PHONY: part-synth part-floorplan part-pdn part-scan part-place part-cts part-groute part-route part-repair part-swap part-final \
  part-gds part-check part-ci part-force

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/pins.odb
part-pdn: $(PART_BUILD)/pdn.odb
part-scan: $(PART_BUILD)/scan.odb
part-place: $(PART_BUILD)/placed.odb
part-cts: $(PART_BUILD)/cts.odb
part-groute: $(PART_BUILD)/groute.odb
part-route: $(PART_BUILD)/routed.odb
part-repair: $(PART_BUILD)/repaired.odb
part-swap: $(PART_BUILD)/swapped.odb
part-final: $(PART_BUILD)/final.odb
part-gds: $(PART_BUILD)/final.gds

# Stamp the inputs by content
# A stamp is rewritten only when the digest of its inputs changes, so a touched but
# unchanged file reruns nothing.
define part_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out part-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Time a stage into its log folder
define part_timed
	@mkdir -p $(PART_BUILD)/logs
	@start=$$(date +%s); $(1) && echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(PART_BUILD)/logs/$(2).time
endef

part-force:

$(PART_BUILD)/stamps/synth: $(PART_RTL) flow/part/config.mk part-force
	$(part_stamp)

$(PART_BUILD)/stamps/floorplan: $(PART_BUILD)/synth.v flow/part/session.tcl flow/part/floorplan.tcl flow/part/pins.tcl $(PART_SDC) part-force
	$(part_stamp)

$(PART_BUILD)/stamps/pdn: $(PART_BUILD)/pins.odb flow/part/pdn.tcl part-force
	$(part_stamp)

$(PART_BUILD)/stamps/scan: $(PART_BUILD)/pdn.odb flow/part/scan.tcl part-force
	$(part_stamp)

$(PART_BUILD)/stamps/place: $(PART_BUILD)/scan.odb flow/part/session.tcl flow/part/place.tcl flow/common/clock_gates.tcl $(PART_SDC) part-force
	$(part_stamp)

$(PART_BUILD)/stamps/cts: $(PART_BUILD)/placed.odb flow/part/session.tcl flow/part/cts.tcl flow/common/scan_order.tcl $(PART_SDC) part-force
	$(part_stamp)

$(PART_BUILD)/stamps/groute: $(PART_BUILD)/cts.odb flow/part/session.tcl flow/part/groute.tcl $(PART_SDC) part-force
	$(part_stamp)

$(PART_BUILD)/stamps/route: $(PART_BUILD)/groute.odb flow/part/session.tcl flow/part/droute.tcl $(PART_SDC) part-force
	$(part_stamp)

$(PART_BUILD)/stamps/repair: $(PART_BUILD)/routed.odb flow/part/session.tcl flow/part/repair.tcl flow/eco.tcl $(PART_SDC) \
    part-force
	$(part_stamp)

$(PART_BUILD)/stamps/swap: $(PART_BUILD)/repaired.odb flow/part/session.tcl flow/part/swap.tcl flow/eco.tcl flow/common/vt_swap.tcl \
    $(PART_SDC) part-force
	$(part_stamp)

$(PART_BUILD)/stamps/final: $(PART_BUILD)/swapped.odb flow/part/session.tcl flow/part/final.tcl \
  flow/common/net_names.tcl $(PART_SDC) part-force
	$(part_stamp)

# Synthesize with ORFS
# ORFS judges its own inputs by time, so its synthesis results are removed first.
# Synthesis takes only the period from the SDC, and config.mk states it.
$(PART_BUILD)/synth.v: $(PART_BUILD)/stamps/synth
	rm -f $(PART_ORFS_RESULTS)/1_* $(PART_ORFS_RESULTS)/clock_period.txt
	$(call part_timed,$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(abspath $(PART_BUILD)) synth,synth)
	cp $(PART_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(PART_ORFS_REPORTS)/synth_stat.txt $(PART_BUILD)/synth_stat.txt

# Floorplan and pins
$(PART_BUILD)/floorplan.odb $(PART_BUILD)/pins.odb &: $(PART_BUILD)/stamps/floorplan
	$(call part_timed,$(PART_OPENROAD) -log $(PART_BUILD)/logs/floorplan.log flow/part/floorplan.tcl,floorplan)
	$(call part_timed,$(PART_OPENROAD) -log $(PART_BUILD)/logs/pins.log flow/part/pins.tcl,pins)

$(PART_BUILD)/pdn.odb: $(PART_BUILD)/stamps/pdn
	$(call part_timed,$(PART_OPENROAD) -log $(PART_BUILD)/logs/pdn.log flow/part/pdn.tcl,pdn)

$(PART_BUILD)/scan.odb: $(PART_BUILD)/stamps/scan
	$(call part_timed,$(PART_OPENROAD) -log $(PART_BUILD)/logs/scan.log flow/part/scan.tcl,scan)

$(PART_BUILD)/placed.odb: $(PART_BUILD)/stamps/place
	$(call part_timed,$(PART_OPENROAD) -log $(PART_BUILD)/logs/place.log flow/part/place.tcl,place)

# Clock tree and routing, timed at the slow and fast corners
# Detailed routing runs on 12 threads with the slow corner's libraries alone, the other
# stages on 4. The route is the longest stage (3 h 46 min on 10 threads in part-closure-6),
# and memory grew little with threads there (34.3 GB on 8, 35.5 GB on 10), so 12 leave room
# on the 47 GB machine.
PART_CORNERS_ENV = PART_CORNERS="slow fast"

$(PART_BUILD)/cts.odb: $(PART_BUILD)/stamps/cts
	$(call part_timed,$(PART_CORNERS_ENV) $(PART_OPENROAD) -log $(PART_BUILD)/logs/cts.log flow/part/cts.tcl,cts)

$(PART_BUILD)/groute.odb: $(PART_BUILD)/stamps/groute
	$(call part_timed,$(PART_CORNERS_ENV) $(PART_OPENROAD) -log $(PART_BUILD)/logs/groute.log flow/part/groute.tcl,groute)

$(PART_BUILD)/routed.odb: $(PART_BUILD)/stamps/route
	$(call part_timed,$(subst -threads 4,-threads 12,$(PART_OPENROAD)) -log $(PART_BUILD)/logs/route.log flow/part/droute.tcl,route)

# Buffer the nets whose routed wires put a pin over the slew target, and route them again
# Extraction and repair on 4 threads; the detailed route of the changed nets on the whole
# database on 10. A route that stops on a pin without access point is run again, up to four
# times in all, with the nets named so far routed from the start (eco_slew_route).
$(PART_BUILD)/repaired.odb: $(PART_BUILD)/stamps/repair
	rm -f $@ $(PART_BUILD)/repair_patched.odb $(PART_BUILD)/repair_unrouted.txt $(PART_BUILD)/repair_no_access.txt
	$(call part_timed,REPAIR_PHASE=extract $(PART_OPENROAD) -log $(PART_BUILD)/logs/repair_extract.log flow/part/repair.tcl,repair_extract)
	$(call part_timed,REPAIR_PHASE=edit $(PART_CORNERS_ENV) $(PART_OPENROAD) -log $(PART_BUILD)/logs/repair_edit.log flow/part/repair.tcl,repair_edit)
	test -s $(PART_BUILD)/repair_unrouted.txt || { echo "repair: no count of nets to route"; exit 1; }
	if [ "$$(cat $(PART_BUILD)/repair_unrouted.txt)" -gt 0 ]; then \
	  start=$$(date +%s); \
	  for attempt in 1 2 3 4; do \
	    REPAIR_PHASE=route $(subst -threads 4,-threads 10,$(PART_OPENROAD)) \
	      -log $(PART_BUILD)/logs/repair_route.log flow/part/repair.tcl && break; \
	    grep -q "repair: retry" $(PART_BUILD)/logs/repair_route.log && [ $$attempt -lt 4 ] || { rm -f $@; exit 1; }; \
	    cp $(PART_BUILD)/logs/repair_route.log $(PART_BUILD)/logs/repair_route_attempt$$attempt.log; \
	  done; \
	  echo "repair_route: $$(( $$(date +%s) - start )) s" | tee $(PART_BUILD)/logs/repair_route.time; \
	fi

# Mend setup on the extracted wires by threshold swaps, which move no cell and change no wire
$(PART_BUILD)/swapped.odb: $(PART_BUILD)/stamps/swap
	$(call part_timed,SWAP_PHASE=extract $(PART_OPENROAD) -log $(PART_BUILD)/logs/swap_extract.log flow/part/swap.tcl,swap_extract)
	$(call part_timed,SWAP_PHASE=swap $(PART_CORNERS_ENV) $(PART_OPENROAD) -log $(PART_BUILD)/logs/swap.log flow/part/swap.tcl,swap)

# Extract, report and write the netlist, SPEF, SDC and DEF
$(PART_BUILD)/final.odb $(PART_BUILD)/final.def $(PART_BUILD)/final.v $(PART_BUILD)/final.spef &: $(PART_BUILD)/stamps/final
	$(call part_timed,QT_QPA_PLATFORM=offscreen $(PART_CORNERS_ENV) $(PART_OPENROAD) -log $(PART_BUILD)/logs/final.log flow/part/final.tcl,final)

# Stream the GDS
# The bank macros have no layout in the platform, so they stay empty cells named by
# their LEF. The technology file is written beside the DEF, because KLayout finds the
# LEF files relative to the DEF's folder.
PART_GDS_FILES = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_LEF_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

$(PART_BUILD)/final.gds: $(PART_BUILD)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(PART_BUILD)/klayout.lyt --lef-files $(PART_LEF_FILES) --reference-dir $(abspath $(PART_BUILD))
	$(call part_timed,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=attn_part -rd in_def=$(PART_BUILD)/final.def \
	  -rd in_files="$(PART_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PART_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,gds)

# Hold the placed partition to its floorplan targets
part-check: $(PART_BUILD)/placed.odb
	PART_DB=$(PART_BUILD)/placed.odb openroad -no_init -no_splash -exit tools/check_floorplan.tcl

# Run the partition from RTL to placement for CI
# Each stage stops on its own checks: constraints that match nothing, an unconstrained
# endpoint, an illegal bank placement and an unconnected supply pin.
PART_MAKEFILE := $(firstword $(MAKEFILE_LIST))

part-ci:
	$(call part_timed,$(MAKE) --no-print-directory -f $(PART_MAKEFILE) part-place part-check,part-ci)
