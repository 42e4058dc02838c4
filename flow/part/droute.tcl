# Partition detailed routing

# The session reads one corner's libraries and no constraints, because the router alone peaks
# at 36.6 GB on 12 threads (part-closure-8).
source [file dirname [info script]]/session.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
read_db $build_dir/groute.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -verbose 1
set drc_count [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "route: $drc_count violations after detailed routing, $antenna_violations antenna violations"

# Fill the rows
# Fillers carry no shapes beside the rails, so they go in after routing. The decaps stayed in
# the rows through routing.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect
check_supply

# Keep a database with violations under a name of its own
if {$drc_count > 0 || $antenna_violations > 0} {
  write_db $build_dir/routed_violations.odb
  error "route: $drc_count violations and $antenna_violations antenna violations left"
}
write_db $build_dir/routed.odb
