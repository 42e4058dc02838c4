# Partition global routing and repair on the global-route estimate

source [file dirname [info script]]/session.tcl
set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
read_db $build_dir/cts.odb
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

# Route globally on M2 to M6
# M1 holds the rails and pin shapes, so signals start on M2. global_route stops with an
# error while any edge overflows, because a partition that overflows here never routes
# clean and goes back to placement.
set_routing_layers -signal M2-M6 -clock M4-M6

# Derate the layers by their use
# M2 carries the cells' pin access, and the router's violations after a uniform 0.25 were
# mostly M2 end-of-line and short errors, so M2 keeps half of its tracks free. M3 was the
# busiest layer at 59% while M6 carried 11.7% (part-closure-6), so long wires are pushed
# upwards.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
# The worst tenth of the nets by slack is routed with the layers' resistance in view. Without
# it the reroute's first trial ended at -24.6 ps of setup with M6 at 11.7% of its tracks and
# M3 at 59%, and the top's global route with it ended at +0.4 ps against -42.8 ps without
# (top-closure-6).
pin_access
global_route -congestion_iterations 50 -verbose -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $report_dir/route_congestion.rpt
write_db $build_dir/groute_initial.odb

# Repair on the estimate
# The slew margin is 20%: with 10% the rerouted database still had 2 pins over the limit at
# SS and 12 at FF in sign-off (part-closure-6), on high-fanout nets whose slew the wire sets
# (39 loads over 60 um behind a BUFx6f, 52 clock-gate SE pins over 40 um behind a BUFx16f).
# Sign-off read 12% more slew than the swap stage's own extraction on such nets, and a
# threshold swap of the driver took off 1.7 ps of the 7.5 ps over; only a split of the net
# mends them.
estimate_parasitics -global_routing
puts [format "route: before repair, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_start_electrical.rpt

# Split nets of more than 32 loads
# Every slew miss that sign-off found on a routed partition sat on a net of 39 to 66 loads spread
# over 40 to 60 um, which the estimate read under the limit with the margin (part-closure-6,
# part-closure-8: 346.7 ps at SS behind a BUFx10 with 66 loads). The limit holds in this
# session only.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup and hold in rounds, each judged on the global route of its own changes
# The hold margin is 12 ps: with 8 ps, a scan step across clock leaves read +8.0 ps here and
# -2.8 ps on the extraction, with no cell that a threshold swap could slow (part-closure-8).
# One round met setup by 10.4 ps on the estimate, and after its hold buffers, legalization and
# the incremental global route the stage read -7.0 ps, on a path whose cells are nearly all
# SLVT, so the swap stage after routing could not mend it (part-closure-7). A round ends when
# both setup and hold are met on the rerouted nets.
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 12 -allow_setup_violations
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts [format "route: repair round %d, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $round \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    break
  }
}
check_placement
global_connect
check_supply
estimate_parasitics -global_routing
puts [format "route: global route, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/route_paths.rpt
write_db $build_dir/groute_unfilled.odb

# Put decaps in the rows before detailed routing
# Each threshold has its own implant layer, so every flavour is offered. Decaps placed after
# routing can break spacing to the wires. The rows are filled with decaps and fillers, and the
# fillers are taken out again: they have no shapes beside the rails, and with them the router
# held a quarter more instances. The detailed-route stage fills the rows after routing.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "route: $removed fillers taken out for routing"
check_placement -verbose
global_connect
check_supply
write_db $build_dir/groute.odb
