# Top timing ECO, round 1

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $script_dir/timing.tcl
source $script_dir/../eco.tcl
source $script_dir/../common/vt_swap.tcl
if {![info exists ::env(CORE_PERIOD)]} {
  error "eco: CORE_PERIOD is not set"
}

# Load the start database at the revision clock, with the revised partition's views
set start_db $::env(ECO_START)
read_db $start_db
set block [ord::get_db_block]
load_top_timing
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts "eco: $start_db at a core period of $::env(CORE_PERIOD) ps, partition views in $::env(TOP_VIEWS)"

# Read sign-off's parasitics
# The estimate from placement comes first, so that a swapped cell's nets, which the timer
# estimates again, have a value until the extraction is read back.
estimate_parasitics -placement
set reannotate [list eco_read_parasitics $start_db $::env(ECO_PARASITICS) $top_corners]
uplevel #0 $reannotate

# Read the constraints again on the extracted clock tree, and stop on any warning
# The port delays count from the mean clock arrival at the registers, which the SDC takes
# when it is read.
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set text [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $text found]} {
  error "constraints: $found"
}
eco_report_slack "eco start" $top_corners
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Cap the SLVT share
# The swaps stop at 31% of the cells, one point under the limit. A round changes at most 5%
# of the cells, so with less headroom than that below 32% the share is held where it stands.
lassign [eco_slvt_share $block] slvt cells
puts [format "eco: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
set slvt_cap 0.31
if {$slvt + 0.05 * $cells > 0.32 * $cells} {
  set slvt_cap [expr {double($slvt) / $cells}]
  puts "eco: SLVT held at its present share in this round"
}

# Swap thresholds on the failing paths
# A swap keeps the footprint and pin shapes, so the round changes no wire. The partition's
# round with the resizer and an ECO route left corner-spacing violations against the wires
# held as special nets, and one rerouted net 50 ps long (runs/eco.rst), so the top keeps to
# swaps. Setup goes first, then the capture registers, then hold one threshold slower where
# setup keeps 5 ps.
set record [eco_record $block]
set hold_margin 6
vt_swap_paths $block slow 5 $hold_margin $slvt_cap $reannotate "eco swap" $top_corners 10
vt_swap_capture $block slow $hold_margin $slvt_cap $reannotate "eco capture"
foreach corner {fast slow} {
  vt_swap_hold $block $corner 2 5 $reannotate "eco hold" $top_corners
}
set changes [eco_changes $block $record]
eco_report_changes "eco" $changes
foreach kind {added removed resized moved rewired} {
  if {[llength [dict get $changes $kind]]} {
    error "eco: [llength [dict get $changes $kind]] cells $kind, only threshold swaps are allowed"
  }
}
eco_report_slack "eco swapped" $top_corners

# Hold SLVT to its limit
lassign [eco_slvt_share $block] slvt cells
set share [expr {100.0 * $slvt / $cells}]
puts [format "eco: %d of %d cells SLVT (%.1f%%, at most 32%%)" $slvt $cells $share]
if {$share > 32.0} {
  error "eco: SLVT share over 32%"
}

# Write the database, netlist and DEF
# The netlist leaves out taps, fill and decap cells, which have no Liberty view.
write_db $build/final.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v
write_def $build/final.def

# Extract parasitics
# The platform has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/final.spef
}
read_sdc $::env(TOP_SDC)

# Report timing at the revision clock
eco_report_slack "eco final" $top_corners
foreach corner $top_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/eco_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/eco_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area

# Write the functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
write_sdc -no_timestamp $build/final.sdc
