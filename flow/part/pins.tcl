# Partition pins

set build_dir $::env(PART_BUILD)
read_db $build_dir/floorplan.odb

# Group the ports by interface
# West to east: load, pair bias, reset and test, the clock at the centre, then
# sequence and result. Buses run from bit 0 upwards.
set block [ord::get_db_block]
set groups {ld pb test seq out}
foreach group $groups {
  set members($group) {}
}
set clock_pin {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^clk$} { set clock_pin $name }
    {^ld_} { lappend members(ld) $name }
    {^pb_} { lappend members(pb) $name }
    {^seq_} { lappend members(seq) $name }
    {^out_} { lappend members(out) $name }
    {^(rst_n|test_mode|scan_en|scan_in|scan_out|part_id)} { lappend members(test) $name }
    default { error "pins: port $name belongs to no interface" }
  }
}
if {$clock_pin eq ""} {
  error "pins: no clk port"
}
set west {}
foreach group {ld pb test} {
  lappend west {*}[lsort -dictionary $members($group)] {}
}
set west [lrange $west 0 end-1]
set east {}
foreach group {seq out} {
  lappend east {} {*}[lsort -dictionary $members($group)]
}

# Choose the pitch
# Pins sit on M5 tracks (offset 0.012 um, pitch 0.048 um). An empty entry in a side's
# list is a gap of one pin between interfaces.
set track_offset 0.012
set track_pitch 0.048
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set centre_track [expr {round(($die_width / 2 - $track_offset) / $track_pitch)}]
set side_tracks [expr {$centre_track - round(2.0 / $track_pitch)}]
set longest [expr {max([llength $west], [llength $east]) + 1}]
set pitch [expr {min(4, $side_tracks / $longest)}]
if {$pitch < 2} {
  error "pins: $longest pins a side do not fit at two tracks each"
}
puts "pins: [llength $west] west, [llength $east] east, one every $pitch M5 tracks"

# Place the pins on the north edge
proc place_north {name track} {
  upvar track_offset track_offset track_pitch track_pitch die_top die_top
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}
place_north $clock_pin $centre_track
set track [expr {$centre_track - $pitch * [llength $west]}]
foreach name $west {
  if {$name ne ""} {
    place_north $name $track
  }
  incr track $pitch
}
set track $centre_track
foreach name $east {
  incr track $pitch
  if {$name ne ""} {
    place_north $name $track
  }
}

write_db $build_dir/pins.odb
