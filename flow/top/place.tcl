# Top placement

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/2_3_pdn.odb

# Load timing at the slow corner
source $script_dir/libraries.tcl
read_liberty $::env(TOP_VIEWS)/attn_part_slow.lib
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set density 0.55

# Place for timing
# Leave out the routability mode, because its congestion estimate never reached its target here
# and it took three times as long.
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# Put each partition's reset register beside its rst_n pin
# The register drives the partition's whole reset tree through that pin, and the placer would
# put it anywhere on the line from the reset controller, which stands in the west column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_part"} {
    continue
  }
  regexp {u_part(\d)} [$inst getName] -> index
  lassign [[$inst findITerm rst_n] getAvgXY] found pin_x pin_y
  set moved 0
  foreach cell [$block getInsts] {
    if {[string match "u_reset/u_part${index}_reset/*" [$cell getName]]} {
      $cell setLocation $pin_x [expr {$pin_y + round(2.0 * $dbu)}]
      incr moved
    }
  }
  if {!$moved} {
    error "place: no reset register for [$inst getName]"
  }
  puts [format "place: %d cells of the reset register of %s moved beside its rst_n pin at %.1f um" \
    $moved [$inst getName] [expr {double($pin_x) / $dbu}]]
}
write_db $build/3_1_place_gp.odb

# Clone clock gates over spread flops
# The flops behind one gate follow their data: the router's word registers of port 3 spread
# over 115 um behind one gate, whose leaf buffer then drove 8 of them along a row with 120 ps
# of clock slew at TT (limit 60 ps; top-closure-7). As in the partition, each clone serves at
# most 16 flops within 20 um of half perimeter.
source $script_dir/../common/clock_gates.tcl
clone_clock_gates ICG* 20 16

# Stitch the chains by location
source $script_dir/scan.tcl
stitch_scan_chains

# Give each load of a constant its own tie cell
# Synthesis put a BUFx2 behind the sequencer's TIELO for each bit of seq_offset[3:0], which
# is always 0, and each drove 390 um of wire to the four partitions: up to 578 ps of slew at
# global route, which the resizer left (top-closure-6). Buffers fed by a tie cell are taken
# out unless they drive a port, and repair_tie_fanout then puts a tie cell beside each load.
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    continue
  }
  set tied 0
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set loads [lsearch -all -inline -not [$out_net getITerms] [$inst findITerm Y]]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  incr removed
}
puts "place: $removed buffers behind tie cells taken out"
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Buffer the ports and repair slew, load and long wires
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement -max_displacement {100 100}

# Repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {100 100}
check_placement -verbose
report_design_area
write_db $build/3_2_place.odb

# Report timing at 0.980 ns
estimate_parasitics -placement
check_setup -verbose > $reports/place_check_setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/place_paths_980.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints_980.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
puts "place: at 980 ps, worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps"

# Report timing at 0.943 ns
set ::env(CORE_PERIOD) 943
read_sdc $::env(TOP_SDC)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/place_paths_943.rpt
puts "place: at 943 ps, worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps"

# Report threshold mix
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "place: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# Report congestion from a global route
# Stop rip-up and reroute after ten rounds, because this route only measures congestion.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/place_congestion.rpt

# Draw the placement without the supply grid
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
