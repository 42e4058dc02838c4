# Partition scan chains

set build_dir $::env(PART_BUILD)
read_db $build_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Swap flops for scan flops
# DFFHQN and SDFH both store D and drive QN, so D connects straight through and the
# function keeps its polarity. Shift data comes out inverted at each stage, which the
# pattern generator must know. Any other register type has no scan twin here.
set flops {}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  lappend flops $flop
  incr swapped
}
puts "scan: swapped $swapped flops"

# Check the clock domain
# Every flop must be clocked from the clk port, directly or through clock gates and
# buffers, so that all chains shift in one domain.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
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
foreach flop $flops {
  set source [clock_source [[$flop findITerm CLK] getNet]]
  if {$source ne "clk"} {
    error "scan: [$flop getName] is clocked from '$source', not clk"
  }
}

# Place roughly for the chain order
global_placement -density 0.6 -overflow 0.3

# Order the flops by location
# Each chain takes a fifth of the flops, west to east. It runs south along the
# west half of its strip and back north along the east half, in bands of 20 rows
# crossed alternately, so it starts and ends near the scan pins on the north edge.
set chain_count 5
set band [expr {20 * 270 * [$block getDbUnitsPerMicron] / 1000}]
set by_x {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  lappend by_x [list $x $y $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set strip [lrange $by_x [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
  set middle [expr {[llength $strip] / 2}]
  set south [lrange $strip 0 [expr {$middle - 1}]]
  set north [lrange $strip $middle end]
  set order {}
  foreach half [list $south $north] direction {down up} {
    set keyed {}
    foreach entry $half {
      lassign $entry x y flop
      set row_band [expr {$y / $band}]
      set cross [expr {$row_band % 2 ? -$x : $x}]
      set along [expr {$direction eq "down" ? -$row_band : $row_band}]
      lappend keyed [list $along $cross $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  lappend chains $order
}

# Stitch the chains
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [[$iterm getInst] getBlock]
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

set enable_net [[$block findBTerm scan_en] getNet]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable_net
    set previous [output_net [$flop findITerm QN]]
  }
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tied [$scan_out getNet]
  $scan_out connect $previous
  remove_dangling $tied
  set last [[lindex $chain end] getName]
  if {[string match *sync_stage1* $last]} {
    error "scan: chain $k ends on a synchronizer's first stage ($last)"
  }
  puts "scan: chain $k has [llength $chain] flops, scan_in\[$k\] to scan_out\[$k\]"
  if {[llength $chain] > 2000} {
    puts "scan: warning: chain $k is longer than 2000 flops"
  }
}

write_db $build_dir/scan.odb
