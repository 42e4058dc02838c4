# Top pin placement

set build $::env(TOP_BUILD)
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# List a bus from bit 0 upwards
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
}

# North edge in the sequencer's order, west to east
set north [concat bias_valid bias_ready [bus_bits bias_data] \
  aln_valid aln_ready [bus_bits aln_data] \
  res_valid res_ready [bus_bits res_data]]

# Centre the row on M5 tracks (0.012 um offset, 0.048 um pitch) at 0.48 um, ten tracks apart
set pitch 0.48
set span [expr {([llength $north] - 1) * $pitch}]
set x [expr {0.012 + round(($die_w / 2 - $span / 2 - 0.012) / 0.048) * 0.048}]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_h] -pin_size {0.024 0.192} \
    -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "pins: %d north pins from x %.3f to %.3f um" [llength $north] \
  [expr {$x - [llength $north] * $pitch}] [expr {$x - $pitch}]]

# West edge, north to south, below the bias bank
# Start 2 um under the bank, on M4 tracks (0.012 um offset, 0.048 um pitch) at 0.96 um.
set west [concat reg_clk reg_rst_n reg_req reg_ack reg_we [bus_bits reg_addr] [bus_bits reg_wdata] \
  [bus_bits reg_rdata] clk rst_n test_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set top [expr {double([[$inst getBBox] yMin]) / $dbu}]
  }
}
set pitch 0.96
set y [expr {0.012 + floor(($top - 2.0 - 0.012) / 0.048) * 0.048}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} \
    -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts [format "pins: %d west pins from y %.3f down to %.3f um" [llength $west] \
  [expr {$y + [llength $west] * $pitch}] [expr {$y + $pitch}]]

# Check that every port is placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: [llength $missing] ports unplaced: [lrange $missing 0 9]"
}

write_db $build/2_2_pins.odb
