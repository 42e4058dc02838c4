# Partition threshold swaps on the routed and repaired database

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../eco.tcl
source [file dirname [info script]]/../common/vt_swap.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
read_db $build_dir/repaired.odb

# Extract in a session of its own
# A swap in the session that had extracted crashed in the global router's callback
# (odb::dbInst::swapMaster). The platform ships one rule set, so both corners read the same
# parasitics.
if {$::env(SWAP_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/swap_start.spef
  exit
}
# Wire values for the placement estimate below
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}
# Routing layers as in the global-route stage
set_routing_layers -signal M2-M6 -clock M4-M6

# Time on the extraction
# The estimate from placement comes first. A swap re-estimates the
# nets of the swapped cell from placement, but the wires do not change, so reading the
# extraction again after each round gives exact timing.
# Each corner reads the extraction by name, since one read_spef without -corner left the fast
# corner's hold about 6 ps off sign-off's (`signoff help closing`, section asap7, at 20,000
# cells and more).
estimate_parasitics -placement
proc read_extraction {spef corners} {
  if {[llength $corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_extraction $build_dir/swap_start.spef $corners
eco_report_slack "swap start" $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/swap_start_electrical.rpt

# Swap thresholds on the failing paths
# The margin is the difference seen between this extraction and sign-off's (part-closure-1).
set record [eco_record $block]
set reannotate [list read_extraction $build_dir/swap_start.spef $corners]
vt_swap_paths $block slow 5 5 0.30 $reannotate swap $corners
# Hold is mended the same way, one threshold slower, where setup leaves 20 ps.
foreach corner {fast slow} {
  vt_swap_hold $block $corner 2 20 $reannotate swap $corners
}
# Slew: sign-off read 18 pins at SS up to 357 ps, against 320 ps, on the rerouted partition,
# and 13 clock-gate SE pins at FF at 327.5 ps (part-closure-6). Drivers are swapped until no
# pin is over 300 ps on this extraction.
vt_swap_slew $block 300 5 0.30 $reannotate $report_dir/swap_slew.rpt swap $corners
set changes [eco_changes $block $record]
eco_report_changes "swap" $changes
foreach kind {added removed resized moved rewired} {
  if {[llength [dict get $changes $kind]]} {
    error "swap: [llength [dict get $changes $kind]] cells $kind, only threshold swaps are allowed"
  }
}
eco_report_slack "swap end" $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/swap_electrical.rpt
lassign [eco_slvt_share $block] slvt cells
puts [format "swap: SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
write_db $build_dir/swapped.odb
