# Partition detailed routing

source [file dirname [info script]]/session.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
read_db $build_dir/groute.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $sdc_file
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}
set_routing_layers -signal M2-M6 -clock M4-M6

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt
check_placement
global_connect
check_supply

write_db $build_dir/routed.odb
