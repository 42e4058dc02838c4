# Partition slew repair on the routed database
#
# Three sessions of one stage (REPAIR_PHASE):
#   extract  extracts the routed wires of routed.odb into repair_start.spef.
#   edit     times the extraction, buffers the nets with a pin over the repair target,
#            places the new cells in the gaps, removes the wires of the nets it changed,
#            writes the patched DEF for flow/eco_route.sh, the boxes of the nets to route and
#            the patched database. With no pin over the target it writes routed.odb again as
#            repaired.odb.
#   finish   puts the routed nets' wiring on the patched database and writes repaired.odb.
#
# The global-route stage repairs slew on its estimate, and sign-off reads the routed wires,
# which on the partition put 17 pins up to 347 ps against the 320 ps limit (part-closure-9):
# long nets of 21 and 26 loads whose wires, not their drivers, set the slew. A threshold swap
# changes no wire and moved the worst pin by 4.5 ps, so the nets are split by buffers here.
#
# Routing: flow/eco_route.sh routes the nets without wires with the far nets held as special
# wiring and the nets within 3 um of the nets to route kept as regular nets with their wires,
# so that the router checks every rule between the new wires and their neighbours, corner
# spacing included, which it does not check against special wiring (runs/eco.rst). A detailed
# route of the whole database, which keeps every net's wires and routes the others, grew past
# 22 GB within a tenth of its first iteration on 4 threads (part-closure-10).

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../eco.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
if {$::env(REPAIR_PHASE) ne "finish"} {
  read_db $build_dir/routed.odb
}

# Extract in a session of its own, as the swap stage does
# The platform ships one rule set, so both corners read the same parasitics.
if {$::env(REPAIR_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/repair_start.spef
  exit
}

# Put the routed wiring on the patched database
if {$::env(REPAIR_PHASE) eq "finish"} {
  read_db $build_dir/repair_patched.odb
  eco_apply_wires $build_dir/repair_eco_wires.tcl
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "repair: $unrouted nets without wires after the ECO route"
  }
  check_placement
  check_supply
  write_db $build_dir/repaired.odb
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

# Repair target
# 290 ps, 30 ps under the Liberty limit of 320 ps: the new nets are judged on the placement
# estimate until they are routed, and the swap stage's extraction and sign-off's read the
# same wires within a few picoseconds (part-closure-9: 347.38 ps on both).
set target_ps 290
set_max_transition $target_ps [current_design]
set over [sta::max_slew_violation_count]
puts "repair: $over pins over $target_ps ps on the extraction"
file delete $build_dir/repair_unrouted.txt
if {$over == 0} {
  puts "repair: nothing to repair, routed.odb written again as repaired.odb"
  write_db $build_dir/repaired.odb
  set stream [open $build_dir/repair_unrouted.txt w]
  puts $stream 0
  close $stream
  exit
}

# Take the fillers out and record the cells
# Removing the fillers leaves the timer's parasitics inconsistent (EST-0104 in repair_design),
# so the estimate and the extraction are read again after it.
eco_remove_fillers $block
set record [eco_record $block]
estimate_parasitics -placement
read_extraction $build_dir/repair_start.spef $corners

# Buffer the nets over the target
# With every net routed, the resizer's edits go through the global router's incremental
# callback, which crashes in a session that never ran global_route (runs/eco.rst, trial 3).
# With the check answering no, the resizer estimates the nets it edits from placement.
rename design_is_routed repair_design_is_routed
proc design_is_routed {args} {
  return 0
}
repair_design -verbose
rename design_is_routed {}
rename repair_design_is_routed design_is_routed
eco_report_slack "repair buffered" $corners
report_check_types -max_slew -max_capacitance -violators > $report_dir/repair_buffered_electrical.rpt

# Place the new and resized cells in the gaps
eco_legalize $block [eco_changes $block $record]
check_placement -verbose
set changes [eco_changes $block $record]
eco_report_changes "repair placed" $changes
foreach kind {removed swapped} {
  if {[llength [dict get $changes $kind]]} {
    error "repair: [llength [dict get $changes $kind]] cells $kind, the stage only adds and resizes"
  }
}

# Remove the wires of the changed nets and write the patched DEF
# The DEF for routing is written before the rows are filled; fillers have no shapes.
eco_destroy_wires $block $record $changes
global_connect
write_def $build_dir/repair_patched.def

# List the nets to route and their pins' boxes, around which the ECO route keeps the nets
set unrouted 0
set stream [open $build_dir/repair_keep.txt w]
puts $stream "# Pin boxes of the nets without wires, in database units (flow/part/repair.tcl)"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set box [$net getTermBBox]
    puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr unrouted
  }
}
close $stream
set stream [open $build_dir/repair_unrouted.txt w]
puts $stream $unrouted
close $stream
puts "repair: $unrouted nets to route"

# Fill the rows here, in the session that took the fillers out
eco_fill_gaps $block
check_placement -verbose
global_connect
write_db $build_dir/repair_patched.odb
