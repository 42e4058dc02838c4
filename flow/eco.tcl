# Timing ECO bookkeeping

source [file join [file dirname [info script]] common annotation.tcl]

# Read sign-off's parasitics of the start database
# A sign-off run lists a digest of every file that it read in report.json beside its
# parasitics folder, so the parasitics are taken only from a run on this very database.
# Sign-off writes | as the SPEF divider where flat names hold a slash, but it spells every
# slash bare, both those that part the hierarchy and those that are part of a name: the clock
# tree's buffers and nets are named after the gated clock nets and hold a slash of their own
# (stored as \/). Read as they stand, neither the buffers nor their nets were found, and
# 4,162 drivers of the partition's clock tree went unannotated, timed without their wires. So
# a copy in the round's folder takes / as the divider, with each such name's slash escaped.
proc eco_read_parasitics {start_db folder corners} {
  set report [file dirname $folder]/report.json
  if {![file readable $report]} {
    error "eco: no sign-off report at $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set digest [lindex [exec sha256sum $start_db] 0]
  if {[string first $digest $text] < 0} {
    error "eco: the sign-off run in [file dirname $report] did not read $start_db"
  }
  set escaped [eco_escaped_names]
  foreach corner $corners {
    set spef $folder/[dict get {slow SS typical TT fast FF} $corner].spef
    if {![file readable $spef]} {
      error "eco: no sign-off parasitics at $spef"
    }
    set corner_option {}
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    if {[lindex [exec grep -m1 {^\*DIVIDER} $spef] 1] ne "/"} {
      set spef [eco_escape_spef $spef $::env(ECO_BUILD)/signoff_[file tail $spef] $escaped]
    }
    read_spef {*}$corner_option $spef
    puts "eco: $corner corner parasitics from $spef"
  }
  lassign [unannotated_loaded_drivers] missing partial
  puts "eco: [llength $missing] loaded drivers without parasitics, $partial partly annotated"
  if {[llength $missing] || $partial} {
    error "eco: [llength $missing] loaded drivers without parasitics (for example\
      [join [lrange $missing 0 4] {, }]) and $partial partly annotated"
  }
}

# Names of instances and nets that hold a slash as part of the name
# The database spells them with the slash and the brackets escaped and the dots bare; a
# |-divided SPEF spells them with the slash bare and the dots escaped. Returns a dict from
# the SPEF's spelling to the one that the reader matches, with the slash escaped.
proc eco_escaped_names {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} {
      continue
    }
    set spelled [string map {. "\\."} $name]
    dict set names [string map {"\\/" /} $spelled] $spelled
  }
  return $names
}

# Copy a SPEF with / as its divider and those names respelled in its name map, and return
# the copy's path. The divider that the file declares must appear nowhere else.
proc eco_escape_spef {spef copy escaped} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  set uses [exec grep -c -F --regexp=$divider $spef]
  if {$uses != 1} {
    error "eco: $spef uses its divider $divider in [expr {$uses - 1}] lines besides *DIVIDER"
  }
  set in [open $spef]
  set out [open $copy w]
  set in_map 0
  set changed 0
  while {[gets $in line] >= 0} {
    if {[string match {\*DIVIDER *} $line]} {
      set line "*DIVIDER /"
    } elseif {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+ )(.*)$} $line -> index name]} {
      if {[dict exists $escaped $name]} {
        set line $index[dict get $escaped $name]
        incr changed
      }
    } elseif {$in_map && $line ne ""} {
      puts $out $line
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  puts "eco: $changed of [dict size $escaped] names with a slash of their own respelled in $copy"
  return $copy
}

# Report setup and hold at every corner
proc eco_report_slack {stage corners} {
  foreach corner $corners {
    puts [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Take the fillers out
# Decaps stay for now, because the wires were routed around their M1 shapes.
proc eco_remove_fillers {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed fillers taken out"
}

# Put a routed net's wiring on the edited database
# The steps come from flow/common/def_wires.py encode, as the DEF reader would give them to
# the wire encoder. A name that DEF escapes with a backslash before a slash is held without it.
proc encode_net {name rule steps} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\/ /} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: routed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set ndr NULL
  if {$rule ne "-"} {
    set ndr [$block findNonDefaultRule $rule]
    if {$ndr eq "NULL"} {
      error "eco: rule $rule of net $name is not in the database"
    }
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    switch -- [lindex $step 0] {
      P {
        lassign $step kind layer_name taper
        set layer [$tech findLayer $layer_name]
        set layer_rule NULL
        if {$ndr ne "NULL" && !$taper} {
          set layer_rule [$ndr getLayerRule $layer]
        }
        if {$layer_rule ne "NULL"} {
          $encoder newPath $layer ROUTED $layer_rule
        } else {
          $encoder newPath $layer ROUTED
        }
      }
      X {
        $encoder addPoint [lindex $step 1] [lindex $step 2]
      }
      E {
        $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3]
      }
      V {
        set via [$tech findVia [lindex $step 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia [lindex $step 1]]
          if {$via eq "NULL"} {
            error "eco: via [lindex $step 1] of net $name is not in the database"
          }
          $encoder addVia $via
        }
      }
      R {
        $encoder addRect {*}[lrange $step 1 4]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  incr ::encoded_nets
}

# Put the routed wiring on the edited database
proc eco_apply_wires {wires} {
  set ::encoded_nets 0
  source $wires
  puts "eco: wiring of $::encoded_nets routed nets put on the database"
  global_connect
}

# Fill every gap in the rows with fillers
# Runs in the edit session, in which the fillers were taken out, before the database is
# written. An instance created in a later session, on a slot that an earlier session freed,
# sent instance creation into the name table's chains for over 15 minutes and a later
# destroy into a double free (OpenROAD 26Q2); this is also what stalled filler_placement
# there. A filler takes the threshold of the cell on its left, or on its right at the start
# of a row, so that no implant changes inside a gap. Rows split around the banks, so each
# row is filled within its own span.
proc eco_fill_gaps {block} {
  set db [ord::get_db]
  set row_y0 {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    lappend row_y0 [$box yMin]
  }
  set row_y0 [tcl::mathfunc::min {*}$row_y0]
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set vt R
    regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
    set first [expr {$row_y0 + (([$box yMin] - $row_y0) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend spans $y [list [$box xMin] [$box xMax] $vt]
    }
  }
  set created 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set orient [$row getOrient]
    set step [[$row getSite] getWidth]
    set cursor $row_x0
    set left_vt ""
    set row_spans {}
    if {[dict exists $spans $y]} {
      set row_spans [lsort -integer -index 0 [dict get $spans $y]]
    }
    lappend row_spans [list $row_x1 $row_x1 ""]
    foreach span $row_spans {
      lassign $span x0 x1 vt
      if {$x1 <= $row_x0 || $x0 > $row_x1} {
        continue
      }
      set x0 [expr {min($x0, $row_x1)}]
      set fill_vt [expr {$left_vt ne "" ? $left_vt : ($vt ne "" ? $vt : "R")}]
      while {$cursor + $step <= $x0} {
        set master [$db findMaster FILLER_ASAP7_75t_$fill_vt]
        if {$cursor + [$master getWidth] > $x0} {
          set master [$db findMaster FILLERxp5_ASAP7_75t_$fill_vt]
        }
        set filler [odb::dbInst_create $block $master ECO_FILLER_$created]
        $filler setOrient $orient
        $filler setLocation $cursor $y
        $filler setPlacementStatus PLACED
        incr cursor [$master getWidth]
        incr created
      }
      set cursor [expr {max($cursor, $x1)}]
      if {$vt ne ""} {
        set left_vt $vt
      }
    }
  }
  puts "eco: $created fillers placed in the row gaps"
}

# List an instance's signal connections as pin=net
proc eco_connections {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend found [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [lsort $found]
}

# Tell fill, decap and tap cells, which carry no function
proc eco_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Record every instance with a function before the edits
proc eco_record {block} {
  set record {}
  foreach inst [$block getInsts] {
    if {[eco_physical [$inst getMaster]]} {
      continue
    }
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [eco_connections $inst]]
  }
  return $record
}

# Sort the instances by what the edits did to them
# A change of threshold alone keeps the footprint and pin shapes, so it needs no new
# placement or wiring.
proc eco_changes {block record} {
  set changes [dict create added {} removed {} resized {} swapped {} moved {} rewired {}]
  set seen {}
  foreach inst [$block getInsts] {
    if {[eco_physical [$inst getMaster]]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $record $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $record $name] master location orient connections
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      regsub {_ASAP7_75t_(L|R|SL)$} $now {} now_stem
      regsub {_ASAP7_75t_(L|R|SL)$} $master {} was_stem
      dict lappend changes [expr {$now_stem eq $was_stem ? "swapped" : "resized"}] $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict lappend changes moved $name
    }
    if {[eco_connections $inst] ne $connections} {
      dict lappend changes rewired $name
    }
  }
  foreach name [dict keys $record] {
    if {![dict exists $seen $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc eco_report_changes {stage changes} {
  set words {}
  foreach kind {added removed resized swapped moved rewired} {
    lappend words "[llength [dict get $changes $kind]] $kind"
  }
  puts "$stage: [join $words {, }]"
}

# Clear the decaps around cells that must be legalized
# The base flows fill the rows with decaps ahead of the fillers, so the gaps that the
# fillers leave are a site or two wide and the legalizer finds no room for a new buffer
# in them. The decaps within the window around each cell are removed. A new cell need
# not sit on a row yet, so the window counts from its box. The decaps are not placed
# again, because a decap placed beside a finished wire can break its spacing.
proc eco_clear_decaps {block names x_um y_um} {
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round($x_um * $dbu)}]
  set reach_y [expr {round($y_um * $dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
    }
  }
  set removed 0
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set left [expr {[$box xMin] - $reach_x}]
    set right [expr {[$box xMax] + $reach_x}]
    set bottom [expr {[$box yMin] - $reach_y}]
    set top [expr {[$box yMax] + $reach_y}]
    foreach y [dict keys $rows] {
      if {$y >= $top || $y < $bottom - $dbu} {
        continue
      }
      set kept {}
      foreach decap [dict get $rows $y] {
        lassign $decap x0 x1 y1 inst
        if {$x1 > $left && $x0 < $right && $y1 > $bottom} {
          odb::dbInst_destroy $inst
          incr removed
        } else {
          lappend kept $decap
        }
      }
      dict set rows $y $kept
    }
  }
  puts "eco: $removed decaps removed within $x_um by $y_um um of [llength $names] cells"
}

# Legalize the added and resized cells only
# Every other instance stays where it is. Each free cell goes to the free, site-aligned place
# nearest to where the repair left it, in its own row or the nearest rows with room, in the
# row's orientation. Where a cell finds no room within 12 rows, the decaps around it are
# cleared in a wider window and it is placed again, and at last within 200 rows. This
# replaces detailed_placement here: after detailed_placement on the repaired partition
# (OpenROAD 26Q2) the instance name table held a cycle, and the next instance created, a
# filler, never returned from the name check.
proc eco_legalize {block changes} {
  set free {}
  foreach kind {added resized} {
    foreach name [dict get $changes $kind] {
      dict set free $name 1
    }
  }
  set names [dict keys $free]
  foreach {window_x window_y} {3.0 0.2 10.0 10.0 30.0 30.0} {
    eco_clear_decaps $block $names $window_x $window_y
    set names [eco_place_cells $block $names]
    if {![llength $names]} {
      return
    }
    puts "eco: [llength $names] cells found no room, decaps cleared wider"
  }
  set names [eco_place_cells $block $names 200]
  if {![llength $names]} {
    return
  }
  error "eco: no room for [llength $names] cells: [lrange $names 0 9]"
}

# Place the named cells at the nearest free sites; return those that found none
# The search takes the rows within reach_rows of where the cell stands. A buffer that the
# resizer puts on a wire over a partition stands where the rows are cut: on droute 9 of the
# top, 72 of the new buffers stood up to 8 um inside a partition's top edge, out of reach of 12
# rows (3.2 um), so the last round of eco_legalize reaches 200 rows (54 um).
proc eco_place_cells {block names {reach_rows 12}} {
  set row_height 0
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set row_y0 [lindex $row_ys 0]
  set moving {}
  foreach name $names {
    dict set moving $name 1
  }
  set spans {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {$row_y0 + (([$box yMin] - $row_y0) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set first [expr {$row_y0 + (([$box yMin] - $row_y0) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach y [dict keys $spans] {
    dict set spans $y [lsort -integer -index 0 [dict get $spans $y]]
  }
  set failed {}
  set moved 0
  set total 0
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    lassign [$inst getLocation] want_x want_y
    set want_row [expr {$row_y0 + round(double($want_y - $row_y0) / $row_height) * $row_height}]
    set best {}
    set best_cost 0
    for {set step 0} {$step <= 2 * $reach_rows} {incr step} {
      set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $row_height}]
      set y [expr {$want_row + $offset}]
      if {![dict exists $rows $y]} {
        continue
      }
      set dy [expr {abs($y - $want_y)}]
      if {$best ne "" && $dy >= $best_cost} {
        continue
      }
      set row_spans [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
      foreach segment [dict get $rows $y] {
        lassign $segment row_x0 row_x1 orient site
        set cursor $row_x0
        foreach span [concat $row_spans [list [list $row_x1 $row_x1]]] {
          lassign $span x0 x1
          set gap_end [expr {min($x0, $row_x1)}]
          if {$gap_end - $cursor >= $width} {
            set low [expr {$row_x0 + (($cursor - $row_x0 + $site - 1) / $site) * $site}]
            set high [expr {$row_x0 + (($gap_end - $width - $row_x0) / $site) * $site}]
            if {$low <= $high} {
              set x [expr {$row_x0 + round(double($want_x - $row_x0) / $site) * $site}]
              set x [expr {min(max($x, $low), $high)}]
              set cost [expr {abs($x - $want_x) + $dy}]
              if {$best eq "" || $cost < $best_cost} {
                set best [list $x $y $orient]
                set best_cost $cost
              }
            }
          }
          set cursor [expr {max($cursor, $x1)}]
          if {$cursor >= $row_x1} {
            break
          }
        }
      }
    }
    if {$best eq ""} {
      lappend failed $name
      continue
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend spans $y [list $x [expr {$x + $width}]]
    dict set spans $y [lsort -integer -index 0 [dict get $spans $y]]
    incr moved
    incr total $best_cost
  }
  if {$moved} {
    puts [format "eco: %d cells legalized, mean displacement %.2f um" $moved \
      [expr {double($total) / $moved / [$block getDbUnitsPerMicron]}]]
  }
  return $failed
}

# Remove the wires of every net whose pins changed or moved
# The nets of removed instances come from the record, since those instances are gone. An
# added, resized, moved or removed cell takes the wires of all its nets. A cell that is only
# rewired takes those of the nets on the pins whose connection changed, so that a clock gate
# whose SE pin moves to a new buffer keeps the wires of its clock nets.
proc eco_destroy_wires {block record changes} {
  set nets {}
  set moved_cells {}
  foreach kind {added resized moved removed} {
    foreach name [dict get $changes $kind] {
      dict set moved_cells $name 1
    }
  }
  foreach kind {added resized moved rewired removed} {
    foreach name [dict get $changes $kind] {
      set old {}
      if {[dict exists $record $name]} {
        set old [lindex [dict get $record $name] 3]
      }
      set new {}
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set new [eco_connections $inst]
      }
      if {[dict exists $moved_cells $name]} {
        set pairs [concat $old $new]
      } else {
        set pairs {}
        foreach pair [concat $old $new] {
          if {$pair ni $old || $pair ni $new} {
            lappend pairs $pair
          }
        }
      }
      foreach pair $pairs {
        set net [string range $pair [expr {[string first = $pair] + 1}] end]
        if {$net ne ""} {
          dict set nets $net 1
        }
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco: wires of $destroyed nets removed for rerouting"
}

# Count the logic cells and their SLVT share
# Macros, taps, fillers and decaps are left out, which gives the higher share.
proc eco_slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [eco_physical $master]} {
      continue
    }
    incr cells
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
  }
  return [list $slvt $cells]
}

# Slew repair on a routed database (the repair stages of both levels)
# eco_slew_edit buffers the nets with a pin over target_ps on the parasitics that reannotate
# (a Tcl script) reads, places the new and resized cells in the gaps, removes the wires of the
# nets it changed and writes PREFIX_unrouted.txt with the count of nets to route and
# PREFIX_patched.odb with the rows filled, for eco_slew_route. connect (a Tcl
# script) puts new cells on the supplies. With no pin over the target it writes the count 0
# and nothing else, and the caller keeps its database. Returns the count.
#
# With use_resizer 0 the resizer is left out and only eco_split_slow_loads buffers, in up to
# three rounds, with each buffer halfway between the net's driver and its loads over the
# target: at the top the resizer's wire buffers stand on each net's Steiner tree, many of them
# over the partitions, and moved 18 to 59 um to the rows on average, which left 157 pins over
# 320 ps (up to 2,109 ps) after the route and swaps (top-closure-12). A buffer at the loads'
# centre left its own input at up to 415 ps on the estimate, since the driver's long wire
# stayed; halfway, it is a repeater, and a later round repeats the wire in front of it.
proc eco_slew_edit {block target_ps reannotate corners report_dir prefix connect {use_resizer 1}} {
  set_max_transition $target_ps [current_design]
  set over [sta::max_slew_violation_count]
  puts "repair: $over pins over $target_ps ps on the extraction"
  file delete ${prefix}_unrouted.txt
  if {$over == 0} {
    set stream [open ${prefix}_unrouted.txt w]
    puts $stream 0
    close $stream
    return 0
  }

  # Take the fillers out and record the cells
  # Removing the fillers leaves the timer's parasitics inconsistent (EST-0104 in
  # repair_design), so the estimate and the extraction are read again after it.
  eco_remove_fillers $block
  set record [eco_record $block]
  estimate_parasitics -placement
  uplevel #0 $reannotate

  # Buffer the nets over the target
  # With every net routed, the resizer's edits go through the global router's incremental
  # callback, which crashes in a session that never ran global_route (runs/eco.rst, trial 3).
  # With the check answering no, the resizer estimates the nets it edits from placement.
  if {$use_resizer} {
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} {
      return 0
    }
    repair_design -verbose
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    eco_split_slow_loads $block BUFx6f_ASAP7_75t_L
  } else {
    for {set round 1} {$round <= 3} {incr round} {
      if {[eco_split_slow_loads $block BUFx6f_ASAP7_75t_L 1 midpoint] == 0} {
        break
      }
    }
  }
  eco_report_slack "repair buffered" $corners
  report_check_types -max_slew -max_capacitance -violators > $report_dir/repair_buffered_electrical.rpt

  # Place the new and resized cells in the gaps
  eco_legalize $block [eco_changes $block $record]
  check_placement -verbose
  set changes [eco_changes $block $record]
  eco_report_changes "repair placed" $changes
  foreach kind {removed swapped} {
    if {[llength [dict get $changes $kind]]} {
      error "repair: [llength [dict get $changes $kind]] cells $kind, the stage only adds and resizes"
    }
  }

  # Remove the wires of the changed nets
  eco_destroy_wires $block $record $changes
  uplevel #0 $connect
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  set stream [open ${prefix}_unrouted.txt w]
  puts $stream $unrouted
  close $stream
  puts "repair: $unrouted nets to route"

  # Fill the rows here, in the session that took the fillers out
  eco_fill_gaps $block
  check_placement -verbose
  uplevel #0 $connect
  write_db ${prefix}_patched.odb
  return $unrouted
}

# The boxes (um) of the block and macro instances
proc eco_block_boxes {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  return $boxes
}

# Whether a point (um) lies within margin um of one of the boxes
proc eco_over_block {boxes x y margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Split the loads that repair_design left over the slew limit
# repair_design decides by its own estimate of a net's wire, and on droute 6 it left the
# clock gates' SE net (21 loads, 347 ps on the extraction) as it was (part-closure-10). The
# load pins still over the limit on each net go to a new buffer at their centre, which the
# caller legalizes. The report spells names as the timer does, so the pins are found through
# the timer. With both corners read the cell name matches a cell of each corner's library,
# and the first stands for it. A net with fewer than min_loads such pins is left as it is.
# With place midpoint the buffer goes halfway between the net's driver and the loads' centre,
# as a repeater, so that neither wire is longer than half the way, or nearer the driver where
# the halfway point lies over a block. Returns the number of buffers.
proc eco_split_slow_loads {block buffer_cell {min_loads 1} {place centre}} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set nets {}
  set pattern {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)}
  foreach {line pin_name} [regexp -all -line -inline $pattern $text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      if {[get_ports -quiet $pin_name] ne ""} {
        continue
      }
      error "repair: the slew report names $pin_name, which the timer does not find"
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend nets [get_full_name $net] $pin
  }
  set added 0
  set dbu [$block getDbUnitsPerMicron]
  set block_boxes [eco_block_boxes $block]
  dict for {name pins} $nets {
    if {[llength $pins] < $min_loads} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      # A load on a partition or a macro stands where its pin is, not at the block's centre
      set inst [sta::sta_to_db_inst [$pin instance]]
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL"} {
          error "repair: no pin [get_full_name $pin] on [$inst getName] in the database"
        }
        set box [$iterm getBBox]
      }
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set count [llength $pins]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    if {$place eq "midpoint"} {
      set db_net [sta::sta_to_db_net [get_nets $name]]
      set driver [$db_net getFirstOutput]
      if {$driver ne "NULL"} {
        set box [$driver getBBox]
      } elseif {[llength [$db_net getBTerms]] == 1} {
        set box [[lindex [$db_net getBTerms] 0] getBBox]
      } else {
        error "repair: no driver of $name found in the database"
      }
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      # A halfway point over a block moves towards the driver until it is 2 um clear of
      # every block: on the top's repair 2, 36 buffers whose point lay over a partition were
      # legalized 86 to 172 um away (top-closure-12).
      set load_x $x
      set load_y $y
      for {set step 25} {$step <= 50} {incr step} {
        set t [expr {$step / 50.0}]
        set x [expr {$load_x + $t * ($driver_x - $load_x)}]
        set y [expr {$load_y + $t * ($driver_y - $load_y)}]
        if {![eco_over_block $block_boxes $x $y 2.0]} {
          break
        }
      }
    }
    set location [list $x $y]
    insert_buffer -buffer_cell [lindex [get_lib_cells $buffer_cell] 0] -net [get_nets $name] -load_pins $pins \
      -location $location -buffer_name split_slew
    puts [format "repair: %d loads of %s over the limit moved to a new %s at (%.1f, %.1f) um" \
      $count $name $buffer_cell {*}$location]
    incr added
  }
  puts "repair: $added buffers split loads that repair_design left over the limit"
  return $added
}

# eco_slew_route reads PREFIX_patched.odb, takes the fillers out and routes the nets without
# wires in detail on the whole database: the global router routes only those nets, and the
# detailed router keeps the wires of every other net through its first three iterations and
# then mends the violations left, which may move wires of the nets next to them. Every net
# stays a regular net, so the router checks corner spacing between the new wires and the old,
# which it does not against the special wiring of flow/eco_route.sh (46 corner-spacing misses
# in sign-off after that route, part-closure-10). The rows are filled again as the route stage
# fills them.
#
# The clock nets' non-default rule (double spacing) is taken off for the route and put back
# after it. Read back from the database, the wires of a net under that rule are all checked at
# its spacing, the vias down to the cells' pins on M1 and M2 too, which the route that drew them
# left at the default spacing to the rails: on the patched partition the first iteration read
# 5,298 violations, 4,233 of them between a clock net and VDD or VSS on M1 or M2, where the
# route that drew those wires had ended at 0 (part-closure-10). Without the rule the router
# checks the clock wires at the default spacing, as sign-off does. Returns
# {violations antenna_violations unrouted_nets}.
proc eco_slew_route {prefix signal_layers clock_layers drc_report antenna_report} {
  read_db ${prefix}_patched.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  eco_remove_fillers $block
  set ruled {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "repair: non-default rule taken off [expr {[llength $ruled] / 2}] nets for the route"

  # Route again the nets whose pins found no access point in an earlier attempt
  # The router stops with DRT-1231 when it rips up a kept net near a violation and finds no
  # access point on one of its pins inside the worker (on the top's repair, a scan flop's SI
  # pin in the result FIFO, in the third iteration). Such a net loses its wires here and is
  # routed from the start, and the caller runs the phase again.
  set access_file ${prefix}_no_access.txt
  if {[file exists $access_file]} {
    set stream [open $access_file]
    set names [split [string trim [read $stream]] \n]
    close $stream
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "repair: $access_file names $name, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "repair: wires of [llength $names] nets removed, whose pins found no access point before"
  }
  global_route -verbose
  utl::teeStringBegin
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    set text [utl::teeStringEnd]
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "repair: the router names $pin_name without access point, which the database does not hold"
    }
    set stream [open $access_file a]
    puts $stream [[$iterm getNet] getName]
    close $stream
    set retry "repair: retry, no access point on $pin_name (net [[$iterm getNet] getName])"
    puts $retry
    error $retry
  }
  utl::teeStringEnd
  set drc_count [detailed_route_num_drvs]
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }
  set antenna_violations [check_antennas -report_file $antenna_report]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "repair: $drc_count violations after detailed routing, $antenna_violations antenna\
    violations, $unrouted nets without wires"
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement
  return [list $drc_count $antenna_violations $unrouted]
}
