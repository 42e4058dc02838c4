# Top floorplan check

source [file join [file dirname [info script]] check_common.tcl]
set check_name check_top
set item_width 16

read_check_db TOP_DB build/top/3_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Read the open items
read_pending floorplan/attn_engine/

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
# The partitions are judged in their own check.
judge_slvt_share $block

# Check the signal routing layers
# The top routes on M1 to M7.
judge_signal_layers $block routing_layers 7

check_listed
finish "no item failed"
