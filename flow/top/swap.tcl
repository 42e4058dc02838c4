# Top threshold swaps on the routed and repaired database

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $script_dir/timing.tcl
source $script_dir/../eco.tcl
source $script_dir/../common/vt_swap.tcl
read_db $build/5_repaired.odb
set block [ord::get_db_block]


# Extract in a session of its own
# In the partition a swap in the session that had extracted crashed in the global router's
# callback (odb::dbInst::swapMaster). The platform ships one rule set, so both corners read
# the same parasitics.
if {$::env(SWAP_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_2_swap_start.spef
  exit
}

# Time on the extraction
# The estimate from placement comes first; a swap re-estimates the nets of the swapped cell
# from placement, but the wires do not change, so reading the extraction again after each
# round gives exact timing.
load_top_timing
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set reannotate {
  foreach corner $::top_corners {
    read_spef -corner $corner $::env(TOP_BUILD)/5_2_swap_start.spef
  }
}
uplevel #0 $reannotate

# Read the constraints again on the extracted clock tree
# The port delays count from the mean clock arrival at the registers, which the SDC takes
# when it is read. Read before the extraction, it put hold at FF on droute 9 at -33.2 ps on
# output ports, against -9.9 ps read after it (top-closure-11).
read_sdc $::env(TOP_SDC)
eco_report_slack "swap start" $top_corners
report_check_types -max_slew -max_capacitance -violators > $reports/swap_start_electrical.rpt

# Swap thresholds on the failing paths
# Setup first, keeping 5 ps of hold at each swapped output; then hold, one threshold slower,
# where setup keeps 20 ps. The SLVT cap leaves the ECO rounds their room under 32%.
set record [eco_record $block]
vt_swap_paths $block slow 5 5 0.27 $reannotate swap $top_corners
foreach corner {fast slow} {
  vt_swap_hold $block $corner 2 20 $reannotate swap $top_corners
}

# Swap the drivers of slow nets
# The routed groute 17 had 201 pins over the slew limit at SS in sign-off (top-closure-7), and
# global route still leaves a few on high-fanout buffers (top-closure-8). A driver one threshold
# faster takes a few ps off each, as in the partition's stage.
vt_swap_slew $block 300 5 0.27 $reannotate $reports/swap_slew.rpt swap $top_corners
set changes [eco_changes $block $record]
eco_report_changes "swap" $changes
foreach kind {added removed resized moved rewired} {
  if {[llength [dict get $changes $kind]]} {
    error "swap: [llength [dict get $changes $kind]] cells $kind, only threshold swaps are allowed"
  }
}
eco_report_slack "swap end" $top_corners
report_check_types -max_slew -max_capacitance -violators > $reports/swap_electrical.rpt
lassign [eco_slvt_share $block] slvt cells
puts [format "swap: SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $build/5_2_swapped.odb
