# Top detailed routing

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $script_dir/timing.tcl
read_db $build/5_1_groute.odb
set block [ord::get_db_block]
load_top_timing
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the filler cells out for routing
# The global-route stage fills the rows with decaps and fillers. The decaps have M1 shapes and
# stay, so that the router sees them; the fillers have none and are placed again after routing.
set removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "route: $removed filler cells taken out for routing"

# Route in detail
# The router runs to its own end. Each iteration's violations, time and memory are in the log.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set drc_count [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $drc_count DRC violations after detailed route, $antenna_violations antenna violations"

# Put the fillers back
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
connect_supplies

# Keep a database with violations under a name of its own
if {$drc_count > 0 || $antenna_violations > 0} {
  write_db $build/5_route_violations.odb
  error "route: $drc_count DRC and $antenna_violations antenna violations left"
}
write_db $build/5_route.odb
