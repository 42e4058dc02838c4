# Project checks beyond sign-off

CHECKS_BUILD ?= build/checks
CHECKS_PART_DB ?= build/part/final.odb
CHECKS_TOP_DB ?= build/top/final.odb
CHECKS_VIEWS ?= build/top/views
CHECKS_PART_NETLIST ?= build/part/final.v
CHECKS_TOP_NETLIST ?= build/top/final.v

# Parasitics by corner
# The platform has one set of extraction rules, so each level's flow writes one final.spef for
# both corners. A SPEF written for one corner takes its place where it exists.
CHECKS_PART_SPEF_SLOW ?= $(firstword $(wildcard build/part/final_slow.spef) build/part/final.spef)
CHECKS_PART_SPEF_FAST ?= $(firstword $(wildcard build/part/final_fast.spef) build/part/final.spef)
CHECKS_TOP_SPEF_SLOW ?= $(firstword $(wildcard build/top/final_slow.spef) build/top/final.spef)
CHECKS_TOP_SPEF_FAST ?= $(firstword $(wildcard build/top/final_fast.spef) build/top/final.spef)

# Judge the final databases
# CHECKS_FINAL=0 lets the floorplan checks skip what a placed database cannot show, and
# CHECK_DEVELOPMENT=1 lets the timing checks run without SPEF. Neither is a sign-off result.
CHECKS_FINAL ?= 1
CHECK_DEVELOPMENT ?= 0
CHECKS_ENV = CHECK_FINAL=$(CHECKS_FINAL) CHECK_DEVELOPMENT=$(CHECK_DEVELOPMENT)
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads 2
CHECKS_STA = sta -no_init -no_splash -exit -threads 2

# Keep each log, and fail with the script
# The kit's Liberty warns on every timing group from an output pin (STA-1212), so those lines
# are dropped from the log.
CHECKS_LOGGED = @mkdir -p $(CHECKS_BUILD)/logs; set -o pipefail; echo "$@: starting"; \
  $(1) 2>&1 | sed -u '/STA-1212/d' | tee $(CHECKS_BUILD)/logs/$@.log
checks_upper = $(if $(filter slow,$(1)),SLOW,FAST)

CHECKS_CLOCK_TARGETS := check-clocks-part-slow check-clocks-part-fast check-clocks-top-slow check-clocks-top-fast
CHECKS_TIMING_TARGETS := flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast
CHECKS_TARGETS := check-part check-top $(CHECKS_CLOCK_TARGETS) $(CHECKS_TIMING_TARGETS)

.PHONY: checks check-part check-top check-clocks flat-timing scan-proof-selftest $(CHECKS_CLOCK_TARGETS) $(CHECKS_TIMING_TARGETS)

# Run every check
# Each runs to its end even after another has failed, so one call reports all of them.
checks:
	@failed=""; \
	for target in $(CHECKS_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Floorplans
check-part:
	$(call CHECKS_LOGGED,$(CHECKS_ENV) PART_DB=$(CHECKS_PART_DB) $(CHECKS_OPENROAD) tools/check_floorplan.tcl)

check-top:
	$(call CHECKS_LOGGED,$(CHECKS_ENV) TOP_DB=$(CHECKS_TOP_DB) $(CHECKS_OPENROAD) tools/check_top.tcl)

# Clock trees, one corner a session
check-clocks: $(CHECKS_CLOCK_TARGETS)

check-clocks-part-slow check-clocks-part-fast: check-clocks-part-%:
	$(call CHECKS_LOGGED,$(CHECKS_ENV) CLOCK_LEVEL=part CLOCK_CORNER=$* CLOCK_DB=$(CHECKS_PART_DB) \
	  CLOCK_SPEF=$(CHECKS_PART_SPEF_$(call checks_upper,$*)) $(CHECKS_OPENROAD) tools/check_clocks.tcl)

check-clocks-top-slow check-clocks-top-fast: check-clocks-top-%:
	$(call CHECKS_LOGGED,$(CHECKS_ENV) CLOCK_LEVEL=top CLOCK_CORNER=$* CLOCK_DB=$(CHECKS_TOP_DB) \
	  CLOCK_VIEWS=$(CHECKS_VIEWS) CLOCK_SPEF=$(CHECKS_TOP_SPEF_$(call checks_upper,$*)) \
	  $(CHECKS_OPENROAD) tools/check_clocks.tcl)

# Flat timing, one mode and corner a session
flat-timing: $(CHECKS_TIMING_TARGETS)

$(CHECKS_TIMING_TARGETS): flat-timing-%:
	$(call CHECKS_LOGGED,$(CHECKS_ENV) TIMING_MODE=$(word 1,$(subst -, ,$*)) TIMING_CORNER=$(word 2,$(subst -, ,$*)) \
	  TOP_NETLIST=$(CHECKS_TOP_NETLIST) PART_NETLIST=$(CHECKS_PART_NETLIST) \
	  TOP_SPEF_SLOW=$(CHECKS_TOP_SPEF_SLOW) TOP_SPEF_FAST=$(CHECKS_TOP_SPEF_FAST) \
	  PART_SPEF_SLOW=$(CHECKS_PART_SPEF_SLOW) PART_SPEF_FAST=$(CHECKS_PART_SPEF_FAST) \
	  $(CHECKS_STA) tools/flat_timing.tcl)

# Show the scan-input proof of flat timing failing on planted inputs
scan-proof-selftest:
	$(call CHECKS_LOGGED,$(CHECKS_STA) tools/scan_inputs_selftest.tcl)
