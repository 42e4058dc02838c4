# Route only the nets that a repair left without wires
#
# On a routed database the detailed router works through every region again, however few
# nets changed (14,426 violations and 41 minutes in its first iteration on the partition,
# runs/eco.rst). This session reads the patched DEF, turns every net that still has its
# wires into special wiring with the same shapes, so that global and detailed routing see
# those shapes as fixed and route only the nets without wires, and writes a DEF whose
# NETS section holds just the newly routed nets. flow/common/def_wires.py then puts those
# nets into the patched DEF.
#
# Inputs (environment): ECO_LEFS (technology LEF first), ECO_DEF_IN, ECO_HOLD, ECO_DEF_OUT,
# ECO_SIGNAL_LAYERS and ECO_CLOCK_LAYERS; ECO_END_ITER and ECO_ALLOW_VIOLATIONS for a first
# pass that may leave violations to the next. The routed nets' names, the router's violations,
# the congestion and the antenna report are written beside ECO_DEF_OUT.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set stem [file rootname $::env(ECO_DEF_OUT)]

# Hold every routed net as special wiring
# flow/common/def_wires.py has decoded each routed net of the DEF into boxes and vias
# (ECO_HOLD). They become special boxes of the net. The decoded shapes are not compared with
# the database's own wire here (its bounding box is not readable from Tcl); they only guide
# the router, and the held nets keep their original wiring in the spliced DEF.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set ::held 0
set ::held_shapes 0
proc hold_shapes {name shapes} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco route: held net $name has no wire in the database"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "B"} {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    } else {
      lassign $shape kind via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      if {$via eq "NULL"} {
        error "eco route: via $via_name of net $name is not defined"
      }
      odb::dbSBox_create $swire $via $x $y NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr ::held
  incr ::held_shapes [llength $shapes]
}
proc release_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco route: released net $name has no wire in the database"
  }
  odb::dbWire_destroy [$net getWire]
  incr ::released
}
set ::released 0
source $::env(ECO_HOLD)

set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "eco route: [$net getName] has a wire that the DEF's decoding missed"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend to_route [$net getName]
  }
}
puts "eco route: $::held nets held as special wiring ($::held_shapes shapes), $::released released,\
  [llength $to_route] nets to route"
if {![llength $to_route]} {
  error "eco route: no net without wires, nothing to route"
}
set listing [open ${stem}_nets.txt w]
puts $listing [join [lsort $to_route] \n]
close $listing

# Route the nets without wires
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) 0.2
global_route -congestion_report_file ${stem}_congestion.rpt -verbose

# Stop before the stubborn-tile iterations when a later pass follows
# Those iterations took the routing session past 44 GB on the partition (runs/part-closure-2.rst),
# so a first pass ends after its guide-tile iterations, and a second pass routes again every
# net near the violations that are left.
set end_iteration {}
if {[info exists ::env(ECO_END_ITER)]} {
  set end_iteration [list -droute_end_iter $::env(ECO_END_ITER)]
}
detailed_route -output_drc ${stem}_drc.rpt -verbose 1 {*}$end_iteration
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations after detailed routing"
if {$violations > 0 && ![info exists ::env(ECO_ALLOW_VIOLATIONS)]} {
  error "eco route: $violations routing violations left, see ${stem}_drc.rpt"
}

# Check antennas on the new wires
# A diode would be a new instance, which the splice does not carry, so a violation stops
# the round here.
set antenna_violations [check_antennas -report_file ${stem}_antennas.rpt]
if {$antenna_violations > 0} {
  error "eco route: $antenna_violations antenna violations, see ${stem}_antennas.rpt"
}

# Check that every net was routed
set unrouted {}
foreach name $to_route {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] nets left without wires, first [lindex $unrouted 0]"
}
write_def $::env(ECO_DEF_OUT)
