# Partition detailed routing
#
# Routes the global-route stage's database in detail to the router's end, fills the rows and
# writes routed.odb. The session reads one corner's libraries and no constraints, since the
# router's peak was 35.5 GB on 10 threads and a session that also held both corners was
# stopped by the kernel at 37.1 GB (part-closure-5). Each iteration's violations, time and memory are in the log.

source [file dirname [info script]]/session.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
read_db $build_dir/groute.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -verbose 1
set drc_count [llength [regexp -all -inline -line {^\s*violation type} \
  [read [set fh [open $report_dir/route_drc.rpt]]][close $fh]]]
puts "route: $drc_count violations after detailed routing"
check_antennas -report_file $report_dir/route_antennas.rpt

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
write_db $build_dir/routed.odb
if {$drc_count > 0} {
  error "route: $drc_count violations left"
}
