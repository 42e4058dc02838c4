# Partition reroute of the repaired netlist
#
# Two sessions of one stage (REROUTE_PHASE):
#   global  reads the repaired database, takes out the fillers, removes every signal and
#           clock wire, routes globally, repairs slew, capacitance, setup and hold on the
#           global-route estimate, legalizes and writes rerouted_groute.odb.
#   detail  routes that database in detail to the router's end, puts fillers in the rows
#           again and writes rerouted.odb.
#
# Why: the two repairs routed their changed nets with every other net held as special
# wiring, and the router then checked no corner spacing against the held wires. Sign-off
# found 1,819 corner-spacing misses on the rerouted nets, 1,620 of them beside held wires,
# and its passes had reported none (part-closure-5). Their passes also rerouted unchanged
# neighbours onto lower layers. A full detailed route sees every wire alike.
# The detail session loads no timing libraries, since the router's peak was 35.5 GB on 10
# threads and the session that also held them was stopped by the kernel at 37.1 GB.

source [file dirname [info script]]/session.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set phase $::env(REROUTE_PHASE)

if {$phase eq "detail"} {
  read_db $build_dir/rerouted_groute.odb
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M6 -clock M4-M6
  detailed_route -output_drc $report_dir/reroute_drc.rpt -output_maze $build_dir/reroute_maze.log \
    -verbose 1
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} \
    [read [set fh [open $report_dir/reroute_drc.rpt]]][close $fh]]]
  puts "reroute: $drc_count violations after detailed routing"
  check_antennas -report_file $report_dir/reroute_antennas.rpt

  # Fill the rows
  # Fillers carry no shapes beside the rails, so they go in after routing. The decaps
  # stayed in the rows through routing.
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement
  global_connect
  check_supply
  write_db $build_dir/rerouted.odb
  if {$drc_count > 0} {
    error "reroute: $drc_count violations left"
  }
  exit
}

read_db $build_dir/repaired2_named.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Estimate with extracted capacitance
# Fitted to the first routed partition's extraction (part-closure-1), the layers carry 2 to
# 27% more capacitance per um than the platform's estimate and less resistance. The
# estimate keeps the larger of each: the fitted capacitance and the platform's resistance.
foreach {layer capacitance} {M2 0.1977 M3 0.1728 M4 0.1938 M5 0.1853 M6 0.2234} {
  set resistance [dict get {M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
    M6 1.18619E-02} $layer]
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Take out the fillers and every routed wire
# The decaps have M1 shapes and stay, so that the router sees them.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "reroute: $fillers fillers taken out, $wires nets' wires removed"

# Route globally with the global-route stage's layer adjustments
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
# The worst tenth of the nets by slack is routed with the layers' resistance in view. Without
# it this stage's first trial ended at -24.6 ps of setup with M6 at 11.7% of its tracks and M3
# at 59%, and the top's global route with it ended at +0.4 ps against -42.8 ps without
# (top-closure-6).
pin_access
global_route -congestion_iterations 50 -verbose -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $report_dir/reroute_congestion.rpt

# Repair on the estimate
# The repaired netlist met setup within 7.4 ps on its own extraction. A margin covers the
# difference between this estimate and the extraction of the new wires. The slew margin is
# 20%: with 10% the rerouted database still had 2 pins over the limit at SS and 12 at FF in
# sign-off (part-closure-6), on high-fanout nets whose slew the wire sets (39 loads over 60 um
# behind a BUFx6f, 52 clock-gate SE pins over 40 um behind a BUFx16f). Sign-off read 12% more
# slew than the swap stage's own extraction on such nets, and a threshold swap of the driver
# took off 1.7 ps of the 7.5 ps over; only a split of the net mends them.
estimate_parasitics -global_routing
puts [format "reroute: before repair, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > $report_dir/reroute_start_electrical.rpt
repair_design -slew_margin 20 -cap_margin 10

# Repair setup and hold in rounds, each judged on the global route of its own changes
# One round met setup by 10.4 ps on the estimate, and after its hold buffers, legalization and
# the incremental global route the stage read -7.0 ps, on a path whose cells are nearly all
# SLVT, so the swap stage after routing could not mend it (first trial of the 20% slew
# margin). A round ends when both setup and hold are met on the rerouted nets.
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 8 -allow_setup_violations
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/reroute_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts [format "reroute: repair round %d, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $round \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    break
  }
}
check_placement
global_connect
check_supply
estimate_parasitics -global_routing
puts [format "reroute: global route, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > $report_dir/reroute_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/reroute_paths.rpt
write_db $build_dir/rerouted_groute.odb
