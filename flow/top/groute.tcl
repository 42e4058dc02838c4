# Top global routing

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $script_dir/timing.tcl
read_db $build/4_cts.odb
set block [ord::get_db_block]

# Load slow and fast timing with the built tree
load_top_timing
source $platform/setRC.tcl

# Estimate with extracted capacitance
# Fitted to the extraction of the top's routed groute 17 (top-closure-7), M4 carries 9% and M6
# 29% more capacitance per um than the platform's estimate, and every layer less resistance.
# Routed and extracted, that database had 201 pins over the slew limit at SS, up to 439 ps,
# where its global route had shown 10. The estimate keeps the larger of each: the fitted
# capacitance and the platform's resistance.
foreach {layer resistance capacitance} {M4 2.03083E-02 0.2061 M6 1.18619E-02 0.2268} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Route signals on M2 to M7 and the clock on M4 to M7
# M8 and M9 carry only the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the horizontal layers less than the vertical ones, but keep room on M2 for pin access
# The streams cross the strip east to west, and with every layer derated by the platform's 25%
# the global route overflowed on M2, M4 and M6 around the buffers after 50 rounds. With 10% on
# the horizontal layers the router's first iteration left 1,131 end-of-line keep-out misses on
# M2 and 600 on M4 (top-closure-5).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# Count the overflow in a congestion report, one entry per congested tile
# The router writes the report only where congestion is left.
proc route_overflow {path} {
  set total 0
  if {![file exists $path]} {
    return 0
  }
  foreach {match overflow} [regexp -all -inline {overflow:(\d+)} [read_text $path]] {
    incr total $overflow
  }
  return $total
}

# Stop the stage on any overflow in a congestion report, with the database and the report kept
proc stop_on_overflow {path step} {
  set overflow [route_overflow $path]
  puts "route: overflow after $step $overflow"
  if {$overflow > 0} {
    write_db $::env(TOP_BUILD)/5_1_groute_overflow.odb
    error "route: $step left an overflow of $overflow, see [file tail $path]"
  }
}

# Route globally
# Detailed routing starts only from a global route without overflow, so any overflow left
# after rip-up and reroute stops the stage here, with the database and the report kept.
# The worst tenth of the nets by slack is routed with the layers' resistance in view. Without
# it, the path from scan_in[15] to u_part3 (about 450 um) saw up to 49 ps of wire delay on
# each leg between its buffers, and the stage ended at -42.8 ps of setup; with it, at +0.4 ps
# (top-closure-6).
file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose -resistance_aware \
  -critical_nets_percentage 10 \
  -congestion_report_file $reports/route_congestion.rpt
stop_on_overflow $reports/route_congestion.rpt "global route"

# Repair on the global route's wires
estimate_parasitics -global_routing
puts [format "route: after global route, setup wns %.1f ps (slow), hold wns %.1f ps (fast)" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# Balance the partitions against the top's tree on the global route's wires
# The tree stage balances them on the placement estimate. From that estimate to the global
# route the top's tree grew 132 to 172 ps and the partitions' pins 58 to 125 ps, so the
# partitions' flops came up to 100 ps ahead of the top's, and hold failed by 73.1 ps at FF on
# the paths from the partitions into the result FIFOs (top-closure-3). Buffers go in front of
# each early partition's pin, or at the root of the top's tree if a partition is late, a
# round at a time with the nets rerouted incrementally, until every offset is within 10 ps.
# A buffer moves an offset by 15 to 20 ps, and with 5 ps allowed the rounds went on adding
# on both sides.
# They are made in the database beside the driver of the net they split, and legalized with
# the repairs below: insert_buffer with a location crashes in this session (SIGFPE in
# dpl::Opendp::pointOffMacro), since the detailed placer has not run in it.

# Put a buffer ahead of the given loads of a net, beside the net's driver
proc clock_delay_buffer {name net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set location {0 0}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $out
}

proc balance_partitions_routed {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "attn_part"} {
      lappend partitions $inst
    }
  }
  # partition_offset reads arrivals, which are there only once the timing is updated
  sta::worst_slack -max
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set plan {}
    set late [latest_offset $partitions]
    if {$late > 10.0} {
      lappend plan top [expr {max(1, int($late / 20.0))}]
    }
    foreach inst $partitions {
      set offset [expr {[partition_offset [$inst getName]] - max($late, 0.0)}]
      if {$offset < -10.0} {
        lappend plan [$inst getName] [expr {max(1, int(-$offset / 20.0))}]
      }
    }
    if {![llength $plan]} {
      break
    }
    global_route -start_incremental
    foreach {name count} $plan {
      for {set index 0} {$index < $count} {incr index} {
        if {$name eq "top"} {
          set net [[[$block findInst top_clock_root] findITerm Y] getNet]
          set loads {}
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads $iterm
            }
          }
          clock_delay_buffer clock_delay_routed_${round}_$index $net $loads
        } else {
          set pin [[$block findInst $name] findITerm clk]
          clock_delay_buffer ${name}_clock_delay_routed_${round}_$index [$pin getNet] [list $pin]
        }
        incr added
      }
    }
    global_route -end_incremental -allow_congestion
    # The clock network is found again only when the constraints are read, and the arrivals
    # that partition_offset reads are there only once the timing is updated. The estimate from
    # placement comes first, because the global route's alone leaves the new nets marked
    # invalid, and repair_design then stops (EST-0104).
    read_sdc $::env(TOP_SDC)
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    sta::worst_slack -max
    puts "route: balance round $round, buffers $plan"
  }
  foreach inst $partitions {
    set name [$inst getName]
    puts [format "route: %s offset %.1f ps from the top's flops after %d buffers" $name \
      [partition_offset $name] $added]
  }
}
balance_partitions_routed
puts [format "route: after balance, setup wns %.1f ps (slow), hold wns %.1f ps (fast), %d hold\
  endpoints failing at fast" [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] \
  [sta::endpoint_violation_count min]]

# Slew and capacitance keep margins, setup a margin of 10 ps
# Extracted, groute 17 read -29.4 ps of setup where its global route read -6.7 ps. The
# margins go on this first repair, ahead of the hold rounds: on the last electrical round
# below, a slew margin of 15% put buffers on hold-critical nets after hold was repaired
# (groute 15, -66.1 ps of hold at FF).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100

# Repair hold on the global route's wires
# With the partitions balanced, 1,805 endpoints still missed hold at FF by up to 59.4 ps, scan
# steps between the top's own leaves, whose arrivals spread further on the global route than
# on the tree stage's estimate (top-closure-4). Repaired with the global route as the resizer's
# source, each of about 3,600 hold buffers rerouted its nets incrementally and the step had
# not ended after 37 minutes. So the unchanged nets keep the global route's parasitics, read
# back from a SPEF, the nets that the repair changes are estimated from placement, and the
# changed nets are rerouted once, with the legalized cells, at the end.
# The estimate writes one SPEF a corner, named with the corner. One round left -17.9 ps at FF
# (3,238 buffers), the new nets being longer once routed than their estimate, so a second
# round repairs what the rerouted wires show.
#
# The nets from input ports into clock-gate enables are held meanwhile (hold_gate_inputs).
set held_nets [hold_gate_inputs route]
set hold_margin [expr {[info exists ::env(TOP_HOLD_MARGIN)] ? $::env(TOP_HOLD_MARGIN) : 10}]
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing -spef_file $build/5_1_groute_hold.spef
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_1_groute_hold_$corner.spef
  }
  puts [format "route: before hold repair %d, setup wns %.1f ps (slow), hold wns %.1f ps (fast)" $round \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
  # The margin is 10 ps. Routed and extracted, groute 17 read -27.2 ps of hold at FF where
  # its global route read +0.5 ps, on scan steps between leaves that parted by 134 ps once
  # routed (top-closure-7), but a 20 ps margin on every endpoint put 11,099 buffers on the
  # global route of groute 25, 8,662 of the chains on scan steps, and its detailed route
  # converged slowly; 10 ps put 2,122 (top-closure-9). The swap stage after routing now swaps
  # registers for hold too. TOP_HOLD_MARGIN sets another margin for a trial.
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

  # Legalize the repairs and reroute the nets they touched
  detailed_placement -max_displacement {100 100}
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/route_congestion_repair.rpt
  stop_on_overflow $reports/route_congestion_repair.rpt "hold repair $round"
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if {[sta::worst_slack -min -scene fast] >= 0 && [sta::worst_slack -min -scene slow] >= 0} {
    break
  }
}

release_nets $held_nets

# Repair slew and capacitance on the rerouted wires
# The hold rounds time their new nets from placement, and after them 80 pins were over the slew
# limit on the global route, up to 647 ps on sequencer nets (top-closure-4). One more round
# on the global route's own parasitics repairs them, and the nets it changes are rerouted.
# The estimate from placement comes first, as in the balance above (EST-0104).
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement -max_displacement {100 100}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/route_congestion_repair.rpt
stop_on_overflow $reports/route_congestion_repair.rpt "electrical repair"

check_placement -verbose
connect_supplies
estimate_parasitics -global_routing
report_top_clocks groute
report_top_timing groute

# Repair antennas
# The kit's LEF has no antenna rules and no diode cell, so the check finds nothing to repair.
# The check still runs, and a finding stops the stage.
set antenna_violations [check_antennas -report_file $reports/groute_antennas.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations after global route and no diode in the kit"
}

# Fill the rows
# Place fill and decap cells before detailed routing, so that the router sees them and no
# decap lands next to a finished wire.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
connect_supplies

write_db $build/5_1_groute.odb
