# Engine top flow

TOP_BUILD := build/top
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/attn_engine/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/attn_engine/base
TOP_CONFIG := $(abspath flow/top/config.mk)
TOP_SDC := constraints/attn_engine.sdc
TOP_VIEWS := $(TOP_BUILD)/views
TOP_OPENROAD := openroad -exit -no_splash
TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_VIEWS=$(TOP_VIEWS) TOP_SDC=$(TOP_SDC)

# Run one stage in a session of its own, with its log and its time, on 4 threads unless a third
# argument names another count. A stage that fails removes its database, because its script
# saves it before the reports.
TOP_RUN = rm -f $(TOP_BUILD)/logs/$(1).log; $(TOP_ENV) $(2) /usr/bin/time -f "$(1): %e s, %M kB" \
  -o $(TOP_BUILD)/logs/$(1).time $(TOP_OPENROAD) -threads $(or $(3),4) -log $(TOP_BUILD)/logs/$(1).log

# Partition database, the furthest built of routed, clock tree, placed, power grid or floorplan.
# A routed one brings its SPEF beside it.
PART_DB ?= $(firstword $(wildcard build/part/final.odb build/part/cts.odb build/part/placed.odb \
  build/part/pdn.odb build/part/pins.odb build/part/floorplan.odb))
PART_SDC ?= constraints/attn_part.sdc
PART_SPEF ?= $(wildcard $(basename $(PART_DB)).spef)

# Layouts merged into the GDS. The platform ships no layout for the fakeram macros, so they stay
# empty cells. Streaming without the partition's layout takes PART_GDS= and attn_part named in
# TOP_GDS_ALLOW_EMPTY.
PART_GDS ?= build/part/final.gds
TOP_GDS_ALLOW_EMPTY ?= fakeram.*
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_FILES := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PART_GDS)
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_PLATFORM)/lef/fakeram7_64x256.lef $(TOP_VIEWS)/attn_part.lef

TOP_PART_ENV = PART_DB=$(PART_DB) PART_SDC=$(PART_SDC) $(if $(PART_SPEF),PART_SPEF=$(PART_SPEF))

TOP_RTL := $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv rtl/gen/*.sv)) rtl/part/attn_part.sv

# Rewrite a stamp only when the hash of its inputs changes, so that each step follows content
define top_stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out top-always,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-always top-synth top-views top-floorplan top-pdn top-place top-cts top-groute top-route top-repair top-swap top-final

$(TOP_BUILD)/stamps/synth: $(TOP_RTL) $(TOP_CONFIG) flow/top/synth_canonicalize.tcl flow/top/synth_report.tcl \
    top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/views: $(PART_DB) $(PART_SPEF) $(PART_SDC) flow/top/abstract.tcl flow/top/libraries.tcl \
    top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/attn_part.lef \
    flow/top/floorplan.tcl flow/top/scan.tcl flow/top/pins.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/2_2_pins.odb flow/top/pdn.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/2_3_pdn.odb $(TOP_VIEWS)/attn_part_slow.lib $(TOP_SDC) \
    flow/top/place.tcl flow/top/scan.tcl flow/top/libraries.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/3_2_place.odb $(TOP_VIEWS)/attn_part_slow.lib $(TOP_VIEWS)/attn_part_fast.lib \
    $(TOP_SDC) flow/top/cts.tcl flow/common/scan_order.tcl flow/top/timing.tcl flow/top/libraries.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/groute: $(TOP_BUILD)/4_cts.odb flow/top/groute.tcl flow/top/timing.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/5_1_groute.odb flow/top/droute.tcl flow/top/timing.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/repair: $(TOP_BUILD)/5_route.odb flow/top/repair.tcl flow/top/timing.tcl flow/top/libraries.tcl \
    flow/eco.tcl $(TOP_VIEWS)/attn_part_slow.lib $(TOP_VIEWS)/attn_part_fast.lib $(TOP_SDC) top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/swap: $(TOP_BUILD)/5_repaired.odb flow/top/swap.tcl flow/top/timing.tcl flow/top/libraries.tcl \
    flow/eco.tcl flow/common/annotation.tcl flow/common/vt_swap.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/5_2_swapped.odb $(wildcard $(PART_GDS)) flow/top/final.tcl flow/top/timing.tcl \
    flow/common/net_names.tcl \
    top-always
	$(top_stamp)

# Synthesis, with the partition as a black box
top-synth: $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	sed -n '/^module attn_part/,/^);/p' rtl/part/attn_part.sv > $(TOP_BUILD)/attn_part_ports.sv
	echo endmodule >> $(TOP_BUILD)/attn_part_ports.sv
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) clean_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	tclsh flow/top/synth_report.tcl $(TOP_BUILD)/reports/synth_stat.txt > $(TOP_BUILD)/reports/synth_summary.txt
	tail -1 $(TOP_BUILD)/reports/synth_summary.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# Partition abstract and timing models, one corner a session
top-views: $(TOP_VIEWS)/attn_part.lef
$(TOP_VIEWS)/attn_part.lef $(TOP_VIEWS)/attn_part_slow.lib $(TOP_VIEWS)/attn_part_typical.lib $(TOP_VIEWS)/attn_part_fast.lib &: $(TOP_BUILD)/stamps/views
	@test -n "$(PART_DB)" || { echo "top-views: no partition database under build/part"; exit 1; }
	@mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
	$(call TOP_RUN,views_slow,TOP_CORNER=slow $(TOP_PART_ENV)) flow/top/abstract.tcl \
	  || { rm -f $(TOP_VIEWS)/attn_part.lef; exit 1; }
	$(call TOP_RUN,views_fast,TOP_CORNER=fast $(TOP_PART_ENV)) flow/top/abstract.tcl \
	  || { rm -f $(TOP_VIEWS)/attn_part.lef; exit 1; }
	$(call TOP_RUN,views_typical,TOP_CORNER=typical $(TOP_PART_ENV)) flow/top/abstract.tcl \
	  || { rm -f $(TOP_VIEWS)/attn_part.lef; exit 1; }

# Floorplan, scan flops and pins
top-floorplan: $(TOP_BUILD)/2_2_pins.odb
$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/stamps/floorplan
	@mkdir -p $(TOP_BUILD)/logs
	$(call TOP_RUN,floorplan) flow/top/floorplan.tcl
	$(call TOP_RUN,pins) flow/top/pins.tcl || { rm -f $@; exit 1; }

# Power grid
top-pdn: $(TOP_BUILD)/2_3_pdn.odb
$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(call TOP_RUN,pdn) flow/top/pdn.tcl || { rm -f $@; exit 1; }

# Global placement, scan chains, repair and reports
top-place: $(TOP_BUILD)/3_2_place.odb
$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/stamps/place
	$(call TOP_RUN,place,QT_QPA_PLATFORM=offscreen) flow/top/place.tcl || { rm -f $@; exit 1; }

# Clock tree, timing repair and reports
top-cts: $(TOP_BUILD)/4_cts.odb
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call TOP_RUN,cts) flow/top/cts.tcl || { rm -f $@; exit 1; }

# Global route, repair and fill
top-groute: $(TOP_BUILD)/5_1_groute.odb
$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/stamps/groute
	$(call TOP_RUN,groute) flow/top/groute.tcl || { rm -f $@; exit 1; }

# Detailed route, on 12 threads
top-route: $(TOP_BUILD)/5_route.odb
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/stamps/route
	$(call TOP_RUN,route,,12) flow/top/droute.tcl || { rm -f $@; exit 1; }

# Buffer the nets whose routed wires put a pin over the slew target, and route them again
# Extraction and repair on 4 threads, the detailed route of the changed nets on 10. A route that
# stops on a pin without access point is run again, up to four times in all, with the nets
# named so far routed from the start (eco_slew_route in flow/eco.tcl).
top-repair: $(TOP_BUILD)/5_repaired.odb
$(TOP_BUILD)/5_repaired.odb: $(TOP_BUILD)/stamps/repair
	rm -f $@ $(TOP_BUILD)/5_repair_patched.odb $(TOP_BUILD)/5_repair_unrouted.txt $(TOP_BUILD)/5_repair_no_access.txt
	$(call TOP_RUN,repair_extract,REPAIR_PHASE=extract) flow/top/repair.tcl
	$(call TOP_RUN,repair_edit,REPAIR_PHASE=edit) flow/top/repair.tcl
	test -s $(TOP_BUILD)/5_repair_unrouted.txt || { echo "repair: no count of nets to route"; exit 1; }
	if [ "$$(cat $(TOP_BUILD)/5_repair_unrouted.txt)" -gt 0 ]; then \
	  for attempt in 1 2 3 4; do \
	    { $(call TOP_RUN,repair_route$$attempt,REPAIR_PHASE=route,10) flow/top/repair.tcl; } && break; \
	    grep -q "repair: retry" $(TOP_BUILD)/logs/repair_route$$attempt.log && [ $$attempt -lt 4 ] || { rm -f $@; exit 1; }; \
	  done; \
	fi

# Threshold swaps on the extraction of the routed top, which change no wire
top-swap: $(TOP_BUILD)/5_2_swapped.odb
$(TOP_BUILD)/5_2_swapped.odb: $(TOP_BUILD)/stamps/swap
	$(call TOP_RUN,swap_extract,SWAP_PHASE=extract) flow/top/swap.tcl
	$(call TOP_RUN,swap,SWAP_PHASE=swap) flow/top/swap.tcl || { rm -f $@; exit 1; }

# Hand-off files: database, netlist, SPEF, SDC, GDS and picture
top-final: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/final
	@test -z "$(PART_GDS)" || test -f $(PART_GDS) || { echo "top-final: no partition layout at $(PART_GDS)"; exit 1; }
	@test -z "$(PART_GDS)" || test "$(PART_DB)" = build/part/final.odb \
	  || { echo "top-final: partition views from $(PART_DB), not from the routed build/part/final.odb"; exit 1; }
	$(call TOP_RUN,final,QT_QPA_PLATFORM=offscreen) flow/top/final.tcl || { rm -f $(TOP_BUILD)/final.odb; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/final.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	rm -f $@; GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' /usr/bin/time -f "gds: %e s, %M kB" -o $(TOP_BUILD)/logs/gds.time \
	  klayout -zz -rd design_name=attn_engine -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	grep -E "ERROR|WARNING" $(TOP_BUILD)/logs/gds.log || true
