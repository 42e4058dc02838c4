# Top slew repair on the routed database
#
# Three sessions of one stage (REPAIR_PHASE), as in the partition's repair stage
# (flow/part/repair.tcl, which gives the reasons):
#   extract  extracts the routed wires of 5_route.odb into 5_repair_start.spef.
#   edit     times the extraction on the partitions' views, buffers the nets with a pin over
#            the repair target, places the new cells in the gaps, removes the wires of the
#            nets it changed and writes the patched database (eco_slew_edit in
#            flow/eco.tcl). With no pin over the target it writes 5_route.odb again as
#            5_repaired.odb.
#   route    routes the nets without wires in detail on the whole patched database and
#            writes 5_repaired.odb.
#
# On the earlier RTL the routed top kept 29 pins over the 320 ps limit at SS after its
# threshold swaps (top-closure-10), in the load router's word selection and the first result
# FIFO, where the wires set the slew.

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $script_dir/timing.tcl
source $script_dir/../eco.tcl

# Route the changed nets on the whole database
if {$::env(REPAIR_PHASE) eq "route"} {
  lassign [eco_slew_route $build/5_repair M2-M7 M4-M7 $reports/repair_drc.rpt $reports/repair_antennas.rpt] \
    drc_count antenna_violations unrouted
  connect_supplies
  if {$drc_count > 0 || $antenna_violations > 0 || $unrouted > 0} {
    write_db $build/5_repaired_violations.odb
    error "repair: $drc_count violations, $antenna_violations antenna violations and $unrouted nets without wires left"
  }
  write_db $build/5_repaired.odb
  exit
}
read_db $build/5_route.odb
set block [ord::get_db_block]

# Extract in a session of its own
if {$::env(REPAIR_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_repair_start.spef
  exit
}

load_top_timing
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Time on the extraction
proc read_extraction {} {
  foreach corner $::top_corners {
    read_spef -corner $corner $::env(TOP_BUILD)/5_repair_start.spef
  }
}
estimate_parasitics -placement
read_extraction

# Read the constraints again on the extracted clock tree, as the swap stage does
read_sdc $::env(TOP_SDC)
eco_report_slack "repair start" $top_corners
report_check_types -max_slew -max_capacitance -violators > $reports/repair_start_electrical.rpt

# Repair to 290 ps, 30 ps under the Liberty limit of 320 ps, as in the partition
# The loads over the target go to buffers at their centres, which stand among the loads in the
# strip; the resizer's wire buffers are left out (eco_slew_edit).
if {[eco_slew_edit $block 290 read_extraction $top_corners $reports $build/5_repair connect_supplies 0] == 0} {
  puts "repair: nothing to repair, 5_route.odb written again as 5_repaired.odb"
  write_db $build/5_repaired.odb
}
