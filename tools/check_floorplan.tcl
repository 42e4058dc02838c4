# Partition floorplan check

source [file join [file dirname [info script]] check_common.tcl]
set check_name check_floorplan
set item_width 22

read_check_db PART_DB build/part/placed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the open items
read_pending floorplan/attn_part/

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Check utilization
# The specification's 53% counts cells, taps and macros over the core. Placement
# adds port and repair buffers, so the placed figure may lie up to 3 points above it
# and 1 point below. Fillers and decaps (spacer cells) fill the rows after routing and
# are left out.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
judge utilization [expr {$utilization >= 52.0 && $utilization <= 56.0}] \
  [format "%.2f%% (target 53%%, allowed 52%% to 56%%)" $utilization]

# Check the banks
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set grid [$tech getManufacturingGrid]
judge macro_count [expr {[llength $macros] == 4}] "[llength $macros] macros (4 banks)"
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x}]
  set expected [expr {$west ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend wrong "[$inst getName] [$inst getOrient], expected $expected"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend wrong "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [corners $box] [corners [$other getBBox]]]} {
      lappend wrong "[$inst getName] overlaps [$other getName]"
    }
  }
}
judge macro_placement [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "west MY, east R0, on grid, inside the core, apart"}]

# Check the keep-outs
# Every bank needs a halo of at least 2 um on each side, no row inside it and no
# standard cell on it.
set wrong {}
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend wrong "[$inst getName] has no halo"
    continue
  }
  set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  foreach margin $margins {
    if {$margin < 2 * $dbu} {
      lappend wrong "[$inst getName] halo $margins dbu"
      break
    }
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [corners [$row getBBox]] $keepout]} {
      lappend wrong "row [$row getName] enters a halo"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [corners [$inst getBBox]] $keepout]} {
      incr intruders
    }
  }
}
if {$intruders} {
  lappend wrong "$intruders cells on a halo"
}
judge keepouts [expr {[llength $keepouts] == [llength $macros] && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $keepouts] halos, no rows or cells inside"}]

# Check the pins
set wrong {}
set signal_pins 0
set clock_x ""
set pitch [[$tech findLayer M5] getPitch]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "[$bterm getName] has no pin shape"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        lappend wrong "[$bterm getName] is off the north edge"
      }
      if {[[$box getTechLayer] getName] ni {M4 M5}} {
        lappend wrong "[$bterm getName] is on [[$box getTechLayer] getName]"
      }
      if {[$bterm getName] eq "clk"} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
  }
}
judge signal_pins [expr {$signal_pins > 0 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "$signal_pins pins on the north edge, M4/M5"}]
if {$clock_x eq ""} {
  judge clock_pin 0 "no clk pin"
} else {
  set offset [expr {abs($clock_x - $centre_x) / $dbu}]
  judge clock_pin [expr {$offset * $dbu <= $pitch}] [format "clk %.3f um from the edge centre" $offset]
}

# Check the scan chains
# Follow each chain from scan_in[k] through SI and QN to scan_out[k].
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc chain_loads {net} {
  # Look through buffers, which port buffering and repair add on chain nets.
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach port [$net getBTerms] {
      lappend found [list port [$port getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}
set chain_count 5
set lengths {}
set wrong {}
set domains {}
set enables {}
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    lappend wrong "no scan_in\[$k\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {1} {
    set next ""
    foreach load [chain_loads $net] {
      lassign $load kind object
      if {$kind eq "port" && [string match scan_out* $object]} {
        set ended $object
      } elseif {$kind eq "flop"} {
        if {$next ne ""} {
          lappend wrong "chain $k forks after [$net getName]"
        }
        set next $object
      }
    }
    if {$next eq "" || $ended ne ""} {
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name]} {
      lappend wrong "chain $k reaches $name twice"
      break
    }
    dict unset scan_flops $name
    incr length
    dict set domains [source_port [[$next findITerm CLK] getNet]] 1
    set enable [[$next findITerm SE] getNet]
    if {$enable eq "NULL"} {
      dict set enables "" 1
    } else {
      dict set enables [source_port $enable] 1
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend wrong "chain $k stops at $name"
      break
    }
  }
  if {$ended ne "scan_out\[$k\]"} {
    lappend wrong "chain $k ends at '$ended'"
  }
  lappend lengths $length
}
if {[dict size $scan_flops]} {
  lappend wrong "[dict size $scan_flops] scan flops on no chain"
}
if {$plain_flops} {
  lappend wrong "$plain_flops flops without scan"
}
judge scan_chains [expr {[llength $lengths] == $chain_count && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "$chain_count chains of $lengths flops"}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
judge scan_length [expr {$longest > 0 && $longest <= 2000}] "longest chain $longest flops (at most 2000)"
judge scan_domain [expr {[dict keys $domains] eq "clk"}] "clocked from: [dict keys $domains]"
judge scan_enable [expr {[dict keys $enables] eq "scan_en"}] "shift enabled from: [dict keys $enables]"

# Check routing layers
set top [$block getMaxRoutingLayer]
set top_name ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $top} {
    set top_name [$layer getName]
  }
}
set wrong {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > 6} {
        lappend wrong "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > 6} {
        lappend wrong "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
        lappend wrong "supply pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
judge routing_layers [expr {$top_name eq "M6" && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "max routing layer $top_name, grid and pins at or below M6"}]

# Check the signal routing layers
# The partition routes on M1 to M6.
judge_signal_layers $block signal_layers 6

# Check the threshold mix
judge_slvt_share $block

check_listed
finish
