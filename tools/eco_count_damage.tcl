# Over-changed database for the ECO count

# Read the database to change
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the standard cells that carry function
# Each kind of change takes its own slice of the list, so no cell is changed twice.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
    lappend candidates $inst
  }
}
set total [llength $candidates]
puts "eco_count_damage: $total standard cells in $::env(ECO_BASE)"

# Group the masters by cell and threshold, so that another drive strength can be found
# Only a master with the same pin names can be swapped in.
set drives {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+)x[0-9p]+(_ASAP7_75t_(L|R|SL))$} [$master getName] -> stem tail]} {
      dict lappend drives $stem$tail $master
    }
  }
}

proc other_size {master} {
  if {![regexp {^(.+)x[0-9p]+(_ASAP7_75t_(L|R|SL))$} [$master getName] -> stem tail]} {
    return NULL
  }
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  foreach other [dict get $::drives $stem$tail] {
    if {$other ne $master && [lsort [lmap term [$other getMTerms] {$term getName}]] eq $pins} {
      return $other
    }
  }
  return NULL
}

# Plant 6% of changes, more than the budget allows
set planned [dict create moved 0.025 vt_swapped 0.015 resized 0.01 added 0.0025 removed 0.0025 rewired 0.005]
set count [dict create added 0 removed 0 resized 0 vt_swapped 0 moved 0 rewired 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set next 0
dict for {kind fraction} $planned {
  set wanted [expr {int(ceil($fraction * $total))}]
  while {[dict get $count $kind] < $wanted} {
    if {$next >= $total} {
      error "eco_count_damage: too few cells to plant $wanted $kind"
    }
    set inst [lindex $candidates $next]
    incr next
    set master [$inst getMaster]
    switch $kind {
      moved {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site_width}] $y
      }
      vt_swapped {
        regexp {^(.+_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt
        set other [$db findMaster $stem[expr {$vt eq "L" ? "R" : "L"}]]
        if {$other eq "NULL"} {
          continue
        }
        $inst swapMaster $other
      }
      resized {
        set other [other_size $master]
        if {$other eq "NULL"} {
          continue
        }
        $inst swapMaster $other
      }
      added {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_count_added_$next]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
      }
      removed {
        odb::dbInst_destroy $inst
      }
      rewired {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
          }
        }
        lassign $inputs first second
        if {$second eq "" || [$first getNet] eq [$second getNet]} {
          continue
        }
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
      }
    }
    dict incr count $kind
  }
}

# Write the changed database
write_db $::env(ECO_DAMAGED)
set planted [lmap kind {added removed resized vt_swapped moved rewired} {format "%s %d" $kind [dict get $count $kind]}]
puts "eco_count_damage: planted: [join $planted {, }]"
puts "eco_count_damage: wrote $::env(ECO_DAMAGED)"
