# Attention partition flow

PART_BUILD ?= build/part
PART_SDC := constraints/attn_part.sdc
PART_RTL = $(sort $(wildcard rtl/part/*.sv rtl/common/*.sv rtl/gen/*.sv))
PART_ORFS_RESULTS = $(PART_BUILD)/results/asap7/attn_part/base
PART_ORFS_REPORTS = $(PART_BUILD)/reports/asap7/attn_part/base
PART_OPENROAD = PART_BUILD=$(PART_BUILD) PART_SDC=$(PART_SDC) openroad -no_init -no_splash -exit -threads 4

.PHONY: part-synth part-floorplan part-pdn part-scan part-place part-check part-ci part-force

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/pins.odb
part-pdn: $(PART_BUILD)/pdn.odb
part-scan: $(PART_BUILD)/scan.odb
part-place: $(PART_BUILD)/placed.odb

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

$(PART_BUILD)/stamps/place: $(PART_BUILD)/scan.odb flow/part/session.tcl flow/part/place.tcl $(PART_SDC) part-force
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

# Hold the placed partition to its floorplan targets
part-check: $(PART_BUILD)/placed.odb
	PART_DB=$(PART_BUILD)/placed.odb openroad -no_init -no_splash -exit tools/check_floorplan.tcl

# Run the partition from RTL to placement for CI
# Each stage stops on its own checks: constraints that match nothing, an unconstrained
# endpoint, an illegal bank placement and an unconnected supply pin.
PART_MAKEFILE := $(firstword $(MAKEFILE_LIST))

part-ci:
	$(call part_timed,$(MAKE) --no-print-directory -f $(PART_MAKEFILE) part-place part-check,part-ci)
