# Top floorplan check

set db_file build/top/3_2_place.odb
if {[info exists ::env(TOP_DB)]} {
  set db_file $::env(TOP_DB)
}
if {![file readable $db_file]} {
  puts "check_top: FAIL, cannot read $db_file"
  exit 1
}
puts "check_top: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set open_items 0
set unjudged 0

# Read the open items
# A failing item listed in signoff/pending as floorplan/attn_engine/ITEM is reported as open,
# and a listed item that passes fails, so the list cannot go stale.
set pending_items {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^floorplan/attn_engine/(\S+)\s+\S} $line -> listed]} {
      lappend pending_items $listed
    } elseif {[string match floorplan/attn_engine/* $line]} {
      puts "check_top: FAIL, cannot read this row of signoff/pending: '$line'"
      exit 1
    }
  }
  close $stream
}

set judged {}

proc judge {item passed detail} {
  global failures open_items pending_items judged
  lappend judged $item
  set listed [expr {$item in $pending_items}]
  if {$passed && !$listed} {
    puts [format "PASS  %-16s %s" $item $detail]
  } elseif {$passed} {
    puts [format "FAIL  %-16s %s (passes, so remove its row from signoff/pending)" $item $detail]
    incr failures
  } elseif {$listed} {
    puts [format "OPEN  %-16s %s (listed in signoff/pending)" $item $detail]
    incr open_items
  } else {
    puts [format "FAIL  %-16s %s" $item $detail]
    incr failures
  }
}

# Report an item that this database cannot show
# With CHECK_FINAL set the database must be the routed one, so such an item fails.
proc not_judged {item reason} {
  global unjudged judged
  if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)} {
    judge $item 0 "not judged: $reason"
  } else {
    lappend judged $item
    puts [format "SKIP  %-16s not judged: %s" $item $reason]
    incr unjudged
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Check the outline
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$width / $height}]
judge outline [expr {$width > $height && abs($ratio / 1.6 - 1.0) <= 0.01}] \
  [format "%.3f x %.3f um, ratio %.4f (1.6 within 1%%, long side north)" $width $height $ratio]

# Find the partitions
set partitions {}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_part"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend others $inst
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
set names [lmap inst $partitions {$inst getName}]
puts "check_top: partitions west to east: $names"

# Check the partition row
# Ports up means the north edge stays north, so R0 and its mirror MY are the only legal
# orientations. The floorplan places u_part0 to u_part3 west to east, flush with the core's
# south edge, with the strip and its buffers above them.
set wrong {}
if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
  lappend wrong "expected u_part0 to u_part3 west to east, found '$names'"
}
set row_top 0
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    lappend wrong [format "%s at y %.3f um, core edge %.3f um" [$inst getName] [microns [$box yMin]] [microns [$core yMin]]]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[$inst getName] is [$inst getOrient]"
  }
  set row_top [expr {max($row_top, [$box yMax])}]
}
set west_edge [expr {[llength $partitions] ? [[[lindex $partitions 0] getBBox] xMin] : 0}]
foreach inst $others {
  set box [$inst getBBox]
  if {[$box yMin] < $row_top && [$box xMax] > $west_edge} {
    lappend wrong "[$inst getName] stands beside the partition row, not in the strip"
  }
}
judge partition_row [expr {[llength $partitions] == 4 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "4 partitions in one row at the south edge, [lsort -unique [lmap inst $partitions {$inst getOrient}]], strip above"}]

# Check the channels
set gaps {}
set wrong {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west [[lindex $partitions [expr {$index - 1}]] getBBox]
  set east [[lindex $partitions $index] getBBox]
  set gap [microns [expr {[$east xMin] - [$west xMax]}]]
  lappend gaps [format %.3f $gap]
  if {$gap <= 0 || $gap > 12.0} {
    lappend wrong "[lindex $names [expr {$index - 1}]] to [lindex $names $index] $gap um"
  }
}
judge channels [expr {[llength $gaps] == 3 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "$gaps um (above 0, at most 12 um)"}]

# Collect the pins by edge
# A pin belongs to an edge when one of its shapes touches it.
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  return [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
}
set north {}
set edges {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set side north
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      }
    }
  }
  if {$side eq ""} {
    lappend unplaced $name
    continue
  }
  dict set edges $name $side
  if {$side eq "north"} {
    lappend north [list $x $name]
  }
}
set north [lmap item [lsort -integer -index 0 $north] {lindex $item 1}]

# Check the stream pins
set expected [concat bias_valid bias_ready [bus_bits bias_data] \
  aln_valid aln_ready [bus_bits aln_data] \
  res_valid res_ready [bus_bits res_data]]
set wrong {}
if {[llength $expected] != 646} {
  lappend wrong "[llength $expected] stream ports in the netlist, expected 646"
}
foreach name $expected {
  if {![dict exists $edges $name]} {
    lappend wrong "$name has no pin on an edge"
  } elseif {[dict get $edges $name] ne "north"} {
    lappend wrong "$name on the [dict get $edges $name] edge"
  }
}
if {![llength $wrong] && $north ne $expected} {
  for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $north $index] ne [lindex $expected $index]} {
      lappend wrong "pin $index from the west is '[lindex $north $index]', expected [lindex $expected $index]"
      break
    }
  }
}
judge north_pins [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $expected] stream pins on the north edge in the sequencer's order"}]

# Check the west pins
set west_names [concat reg_clk reg_rst_n reg_req reg_ack reg_we [bus_bits reg_addr] [bus_bits reg_wdata] \
  [bus_bits reg_rdata] clk rst_n test_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
set wrong {}
foreach name $west_names {
  if {![dict exists $edges $name]} {
    lappend wrong "$name has no pin on an edge"
  } elseif {[dict get $edges $name] ne "west"} {
    lappend wrong "$name on the [dict get $edges $name] edge"
  }
}
dict for {name side} $edges {
  if {$name ni $expected && $name ni $west_names} {
    lappend wrong "$name on the $side edge belongs to no listed group"
  }
}
foreach name $unplaced {
  lappend wrong "$name is not on the die edge"
}
set scan_count [llength [bus_bits scan_in]]
judge west_pins [expr {[llength $west_names] > 0 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $west_names] register, clock, reset, test and scan pins ($scan_count chains) on the west edge"}]

# Check the threshold mix
# Count the top's own logic cells only. Taps, fillers and decaps are left out, which gives the
# higher share, and the partitions are judged in their own check.
set counts {L 0 R 0 SL 0}
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
judge slvt_share [expr {$cells > 0 && $share <= 32.0}] \
  [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d, SLVT %d, other %d; at most 32%%)" $share $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other]

# Check the signal routing layers
# Read every wire shape and via of the signal nets. The top routes on M1 to M7.
proc layer_of_via {decoder opcode} {
  set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
  return [$via getTopLayer]
}
set routed 0
set wrong {}
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {6 7}} {
      set layer [layer_of_via $decoder $opcode]
    } elseif {$opcode in {0 1 2 4 5 8}} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    set level [$layer getRoutingLevel]
    set highest [expr {max($highest, $level)}]
    if {$level > 7} {
      lappend wrong "[$net getName] on [$layer getName]"
      break
    }
  }
}
if {!$routed} {
  not_judged routing_layers "no signal net has a wire (placed database)"
} else {
  judge routing_layers [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] nets above M7: [join [lrange $wrong 0 4] {; }]" : "$routed routed nets, highest layer M$highest (at most M7)"}]
}

# Check that every listed item exists
foreach listed $pending_items {
  if {$listed ni $judged} {
    puts [format "FAIL  %-16s listed in signoff/pending, but this check has no such item" $listed]
    incr failures
  }
}

if {$failures} {
  puts "check_top: $failures items failed"
  exit 1
}
set summary "no item failed"
if {$open_items} {
  append summary ", $open_items open as listed in signoff/pending"
}
if {$unjudged} {
  append summary ", $unjudged not judged on this database"
}
puts "check_top: $summary"
exit 0
