# Top clock tree

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $script_dir/timing.tcl
read_db $build/3_2_place.odb
set block [ord::get_db_block]

# Load slow and fast timing, with ideal clocks until the tree stands
set top_corners {slow fast}
source $script_dir/libraries.tcl
foreach corner $top_corners {
  read_liberty -corner $corner $::env(TOP_VIEWS)/attn_part_$corner.lib
}
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5
# The platform's clock resistance suits the lowest layers, and the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# Name the clock port that drives a net through buffers only, or nothing behind a clock gate
proc leaf_root {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Take the SRAMs off the clock
# The tree builder would put them on a macro tree of their own, clocked well ahead of the
# flops. They go back on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram7_64x256}} {
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] eq "NULL" || [leaf_root [$clock_pin getNet]] ne "clk"} {
      error "cts: [$inst getName]/clk is not driven from the clk port through buffers"
    }
    $clock_pin disconnect
    lappend srams $inst
  }
}
puts "cts: [llength $srams] SRAMs taken off the clock"

# Take the partitions off the clock where their views carry an insertion delay
# Their flops see the clock that long after their clock pins, so the pins must be fed ahead of
# the top's flops. The tree builder would do it by delaying every other branch, each clock
# gate's too, with a chain of its own. One chain at the root of the top's tree does the same
# with far fewer buffers (below).
set insertion [top_view_insertion slow]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_part"} {
    lappend partitions $inst
    if {$insertion > 0} {
      [$inst findITerm clk] disconnect
    }
  }
}
puts [format "cts: partition insertion delay %.1f ps" $insertion]

# Share one trunk between the top's tree and the partitions
# The clock port is on the west edge, beside u_part0, and the partitions' clock pins stand in a
# row 130 um apart on the strip's south edge. With the top's tree rooted at the port and the
# partitions on a trunk of their own, the two branches shared only the port: the trunk ran to
# the row's centre and back west (559 ps to u_part0 at global route), the top's tree crossed
# the strip from the west edge behind 11 delay buffers, and 5% OCV acted on about 830 ps on
# each side of every path between them (top-closure-2). Now one trunk of BUFx16f in steps of
# at most 60 um runs from the port to a tap at the row's centre. The tap drives the root of
# the top's tree, at the centroid of its clock loads, and the partitions' branch, which splits
# there to the two pairs. A path between the top and a partition shares the trunk up to the
# tap. The row runs 20 um above the partitions' edge, because closer to it the stream pins'
# nets take M4 and M6, and global routing sent every step up and back.

# Add one buffer of a clock trunk, with its output net
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Add buffers of a clock trunk from one point towards another, at most step apart
# The chain runs upright first and then along the row, and stops one step short of the end,
# where the caller places the buffer that drives the loads.
proc trunk_chain {name master x y end_x end_y step input} {
  set net $input
  set count 0
  while {abs($end_x - $x) + abs($end_y - $y) > $step} {
    if {$y != $end_y} {
      set move [expr {min($step, abs($end_y - $y))}]
      set y [expr {$y + ($end_y > $y ? $move : -$move)}]
    } else {
      set move [expr {min($step, abs($end_x - $x))}]
      set x [expr {$x + ($end_x > $x ? $move : -$move)}]
    }
    set net [trunk_buffer ${name}_$count $master $x $y $net]
    incr count
  }
  return $net
}

set dbu [$block getDbUnitsPerMicron]
if {$insertion > 0} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set pins {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions] {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    lappend pins [list $inst $pin_x $pin_y]
  }
  set row_y [expr {[lindex $pins 0 2] + round(20.0 * $dbu)}]
  set centre_x [expr {([lindex $pins 1 1] + [lindex $pins 2 1]) / 2}]
  set step [expr {round(60.0 * $dbu)}]

  # The top's clock loads and their centroid
  set port_net [[$block findBTerm clk] getNet]
  set top_loads [$port_net getITerms]
  set sum_x 0
  set sum_y 0
  foreach iterm $top_loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr {$sum_x / [llength $top_loads]}]
  set load_y [expr {max($sum_y / [llength $top_loads], $row_y + round(10.0 * $dbu))}]

  # The trunk from the port to the tap
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {[$port_box xMax] + round(5.0 * $dbu)}]
  set port_y [$port_box yMin]
  set net [trunk_buffer clock_trunk_root $master $port_x $port_y $port_net]
  set net [trunk_chain clock_trunk $master $port_x $port_y $centre_x $row_y $step $net]
  set tap_net [trunk_buffer clock_tap $master $centre_x $row_y $net]

  # The root of the top's tree, fed from the tap
  set net [trunk_chain top_clock_trunk $master $centre_x $row_y $load_x $load_y $step $tap_net]
  set top_root_net [trunk_buffer top_clock_root $master $load_x $load_y $net]
  foreach iterm $top_loads {
    $iterm disconnect
    $iterm connect $top_root_net
  }
  puts [format "cts: %d clock loads of the top behind top_clock_root at (%.1f, %.1f) um, tap at\
    (%.1f, %.1f) um" [llength $top_loads] [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}] \
    [expr {double($centre_x) / $dbu}] [expr {double($row_y) / $dbu}]]
  set clock_roots {}
} else {
  set clock_roots {}
}

# Build the trees
# The builder puts the clock gates, and the partitions left on the clock, on a tree of their
# own and delays the branches that arrive early until the flops behind the gates, the free
# flops and the partition pins see one arrival. Without that balancing the flops behind a gate
# were clocked about 145 ps after their free neighbours, and hold repair on the scan chains ran
# out of buffers (RSZ-0060). Leave out dummy loads, because with two corners loaded the builder
# picks a fast-corner inverter for them that has no layout master (CTS-0118).
clock_tree_synthesis {*}$clock_roots -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Hang each SRAM on the clk register tree
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the
# nearest ungated leaf buffer, so it sees the flops' arrival without a long leaf wire. Hung on
# the leaf net itself, the bias bank was 100 um from its driver and its clock came 86 ps late.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[leaf_root $net] ne "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend leaves [list $x $y [$iterm getInst]]
    }
  }
}
if {![llength $leaves]} {
  error "cts: no ungated leaf of clk for the SRAMs"
}
foreach inst $srams {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y driver
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set name [string map {/ _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_leaf]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf_net
  $clock_pin connect $leaf_net
  set box [$inst getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s, fed from %s, nearest leaf buffer %.1f um away" [$inst getName] \
    [$leaf_net getName] [$feed getName] [expr {double($best_distance) / $dbu}]]
}

# Order the top's own chains on clk by clock leaf
# Chains 0 to 19 run through the partitions, and chain 26 is the register port's.
source $script_dir/../common/scan_order.tcl
scan_order_by_leaf {20 21 22 23 24 25}

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Balance the partitions against their insertion delay by hand
# The partitions get their branch from the tap once the top's tree stands. The top's own tree
# is then delayed at its root by a chain of buffers until the mean arrival at its flops
# matches the latest partition's pin arrival plus insertion delay, and each earlier partition
# gets buffers in front of its pin until it matches too. The offsets come from timing.tcl.
proc retime_clock {} {
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -placement
  sta::worst_slack -max
}

if {$insertion > 0} {
  # The partitions' branch from the tap
  set root_loads {}
  foreach iterm [$top_root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_loads [$iterm getName]
    }
  }
  set root_location [list [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}]]
  set centre_y [expr {$row_y - round(2.0 * $dbu)}]
  set centre [trunk_buffer partition_clock_centre $master $centre_x $centre_y $tap_net]
  foreach pair {{0 1} {2 3}} side {west east} {
    set pair_x [expr {([lindex $pins [lindex $pair 0] 1] + [lindex $pins [lindex $pair 1] 1]) / 2}]
    set net [trunk_chain partition_clock_$side $master $centre_x $row_y $pair_x $row_y $step $centre]
    set pair_net [trunk_buffer partition_clock_$side $master $pair_x $row_y $net]
    foreach index $pair {
      set inst [lindex $pins $index 0]
      set pin_x [lindex $pins $index 1]
      set net [trunk_chain [$inst getName]_clock_trunk $master $pair_x $row_y $pin_x $row_y $step $pair_net]
      set leaf [trunk_buffer [$inst getName]_clock_leaf $master $pin_x $row_y $net]
      [$inst findITerm clk] connect $leaf
    }
  }
  estimate_parasitics -placement
  retime_clock
  foreach entry $pins {
    set name [[lindex $entry 0] getName]
    puts [format "cts: %s/clk at %.1f ps slow and %.1f ps fast on the trunk" $name \
      [clock_arrival_at $name/clk slow] [clock_arrival_at $name/clk fast]]
  }

  # Delay the top's tree to the latest partition
  set step 0
  while {[latest_offset $partitions] > 5.0 && $step < 60} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$top_root_net getName] -load_pins $root_loads \
      -location $root_location -buffer_name clock_delay_$step
    # insert_buffer appends a number to the name it is given
    set created [get_full_name [lindex [get_cells clock_delay_${step}*] 0]]
    set root_loads [list $created/A]
    incr step
    retime_clock
  }
  puts [format "cts: %d buffers ahead of the tree, flops at %.1f ps slow and %.1f ps fast,\
    latest partition %.1f ps later" $step [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] \
    [latest_offset $partitions]]

  # Delay each earlier partition to the flops
  foreach inst $partitions {
    set name [$inst getName]
    set step 0
    while {[partition_offset $name] < -5.0 && $step < 30} {
      lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name/clk] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 2.0}]] \
        -buffer_name ${name}_clock_delay_$step
      incr step
      retime_clock
    }
    foreach corner {slow fast} {
      puts [format "cts: %s/clk %s at %.1f ps with %d delay buffers, %.1f ps with its insertion,\
        flops at %.1f ps" $name $corner [clock_arrival_at $name/clk $corner] $step \
        [expr {[clock_arrival_at $name/clk $corner] + [top_view_insertion $corner]}] \
        [mean_clock_arrival clk $corner]]
    }
  }
}
puts [format "cts: before repair, setup wns %.1f ps (slow), hold wns %.1f ps (fast)" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/cts_before_repair_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/cts_before_repair_hold.rpt

# Repair setup, then hold
# The SRAM inputs need 50 ps of hold by their Liberty, which the repair meets like any other
# check. Most hold repairs are on scan chain steps between flops on different branches, about
# one buffer for each flop, so the buffer limit is raised from 20% to 40% of the instances. The
# margin for routed wires is added at global route.
repair_timing -setup -setup_margin 5 -repair_tns 100
set held_nets [hold_gate_inputs cts]
repair_timing -hold -hold_margin 0 -max_buffer_percent 40
release_nets $held_nets
detailed_placement -max_displacement {100 100}
check_placement -verbose
connect_supplies
estimate_parasitics -placement
write_db $build/4_cts.odb

# Report the tree and the timing
report_top_clocks cts
report_top_timing cts
report_design_area
