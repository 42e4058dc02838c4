# Partition slew repair on the routed database
#
# Three sessions of one stage (REPAIR_PHASE):
#   extract  extracts the routed wires of routed.odb into repair_start.spef.
#   edit     times the extraction, buffers the nets with a pin over the repair target,
#            places the new cells in the gaps, removes the wires of the nets it changed and
#            writes the patched database (eco_slew_edit in flow/eco.tcl). With no pin over
#            the target it writes routed.odb again as repaired.odb.
#   route    routes the nets without wires in detail on the whole patched database, every
#            other net keeping its wires unless a violation names it (eco_slew_route), and
#            writes repaired.odb.
#
# The global-route stage repairs slew on its estimate, and sign-off reads the routed wires,
# which on the partition put 17 pins up to 347 ps against the 320 ps limit (part-closure-9):
# long nets of 21 and 26 loads whose wires, not their drivers, set the slew. A threshold swap
# changes no wire and moved the worst pin by 4.5 ps, so the nets are split by buffers here.
# The held-wiring ECO route of flow/eco_route.sh, tried first, left 46 corner-spacing misses
# against the held nets in sign-off (part-closure-10).

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../eco.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Route the changed nets on the whole database
if {$::env(REPAIR_PHASE) eq "route"} {
  lassign [eco_slew_route $build_dir/repair M2-M6 M4-M6 $report_dir/repair_drc.rpt $report_dir/repair_antennas.rpt] \
    drc_count antenna_violations unrouted
  global_connect
  check_supply
  if {$drc_count > 0 || $antenna_violations > 0 || $unrouted > 0} {
    write_db $build_dir/repaired_violations.odb
    error "repair: $drc_count violations, $antenna_violations antenna violations and $unrouted nets without wires left"
  }
  write_db $build_dir/repaired.odb
  exit
}
read_db $build_dir/routed.odb

# Extract in a session of its own, as the swap stage does
# The platform ships one rule set, so both corners read the same parasitics.
if {$::env(REPAIR_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/repair_start.spef
  exit
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}
set_routing_layers -signal M2-M6 -clock M4-M6

# Time on the extraction
# The estimate from placement comes first, so that the nets that repair creates are
# estimated; every routed net then takes the extracted parasitics.
proc read_extraction {spef corners} {
  if {[llength $corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
estimate_parasitics -placement
read_extraction $build_dir/repair_start.spef $corners
eco_report_slack "repair start" $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/repair_start_electrical.rpt

# Repair to 290 ps, 30 ps under the Liberty limit of 320 ps
# The new nets are judged on the placement estimate until they are routed; the swap stage's
# extraction and sign-off's read the same wires within a few picoseconds (part-closure-9:
# 347.38 ps on both).
set reannotate [list read_extraction $build_dir/repair_start.spef $corners]
if {[eco_slew_edit $block 290 $reannotate $corners $report_dir $build_dir/repair global_connect] == 0} {
  puts "repair: nothing to repair, routed.odb written again as repaired.odb"
  write_db $build_dir/repaired.odb
}
