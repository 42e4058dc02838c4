# Partition timing ECO, round 1
#
# Two sessions of one stage (ECO_PHASE):
#   edit    reads the start database at the revision clock with sign-off's parasitics,
#           repairs, legalizes the changed cells only, removes the wires of their nets and
#           writes the patched DEF. flow/eco_route.sh then routes those nets alone, with
#           the other nets held as special wiring, and splices them into the patched DEF.
#   finish  puts the routed nets' wiring on the edited database and writes the database,
#           netlist, SPEF and reports.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/../eco.tcl
source [file dirname [info script]]/../common/vt_swap.tcl
set build_dir $::env(ECO_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
if {![info exists ::env(CORE_PERIOD)]} {
  error "eco: CORE_PERIOD is not set"
}

if {$::env(ECO_PHASE) eq "finish"} {
  read_db $build_dir/eco_patched.odb
  eco_apply_wires $build_dir/eco_wires.tcl
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set block [ord::get_db_block]
  check_supply

  # Hold SLVT to its limit
  lassign [eco_slvt_share $block] slvt cells
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "eco: %d of %d cells SLVT (%.1f%%, at most 32%%)" $slvt $cells $share]
  if {$share > 32.0} {
    error "eco: SLVT share over 32%"
  }

  # Write the database, DEF and netlist
  # Extraction drops the router's patches, so they are written first.
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v

  # Extract the routed wires
  # The platform ships one rule set, so both corners read the same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
  }
  read_constraints $sdc_file

  # Report timing at the revision clock
  eco_report_slack "eco final" $corners
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
      > $report_dir/eco_paths_${corner}.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
      > $report_dir/eco_hold_${corner}.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
  report_design_area

  # Write the functional constraints
  set ::env(SIGNOFF_MODE) func
  read_constraints $sdc_file
  write_sdc -no_timestamp $build_dir/final.sdc
  exit
}

# Load the start database at the revision clock
set start_db $::env(ECO_START)
read_db $start_db
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $sdc_file
check_constraints
set block [ord::get_db_block]
puts "eco: $start_db at a core period of $::env(CORE_PERIOD) ps"

# Read sign-off's parasitics
# The estimate from placement comes first, so that the nets that the round creates or
# changes are estimated; every routed net then takes sign-off's extracted parasitics.
estimate_parasitics -placement
eco_read_parasitics $start_db $::env(ECO_PARASITICS) $corners

# Read the constraints again on the extracted clock tree
# The port delays count from the mean clock arrival at the registers, which the SDC takes
# when it is read. Read on the placement estimate, it left out_data[80] at least 1.3 ps
# inside its budget, where sign-off read it 2.4 ps outside.
read_constraints $sdc_file
eco_report_slack "eco start" $corners

# Keep unbuildable cells out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}

# Cap the SLVT share
# The swaps stop at 31% of the cells, one point under the limit. A round changes at most 5%
# of the cells, so with less headroom than that below 32% the share is held where it stands.
lassign [eco_slvt_share $block] slvt cells
puts [format "eco: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
set slvt_cap 0.31
if {$slvt + 0.05 * $cells > 0.32 * $cells} {
  set_dont_use {*_ASAP7_75t_SL}
  set slvt_cap [expr {double($slvt) / $cells}]
  puts "eco: SLVT barred in this round"
}

# Record the cells
eco_remove_fillers $block
set record [eco_record $block]

# Swap thresholds first
# A swap changes no wire, so a round that needs nothing else keeps the base's routing as it
# is. The ECO routing below holds every other net as special wiring, and the router checks no
# corner spacing against such wires (part-closure-5).
set setup_margin 5
set hold_margin 6
set reannotate [list eco_read_parasitics $start_db $::env(ECO_PARASITICS) $corners]
vt_swap_paths $block slow $setup_margin $hold_margin $slvt_cap $reannotate "eco swap" $corners 10

# Swap the capture registers of the paths still failing
# On the base the swaps above stopped at -1.4 ps with every data cell SLVT and the capture
# register LVT.
vt_swap_capture $block slow $hold_margin $slvt_cap $reannotate "eco capture"
eco_report_slack "eco capture swaps" $corners
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 \
  > $report_dir/eco_swapped_paths_slow.rpt
set repair_needed [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
  || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]

# Stop at the swaps in a swaps-only round
# The ECO route holds every other net as special wiring, against which the router checks no
# corner spacing, and round 1's route left 25 such violations on M2 and M3 (runs/eco.rst).
# A round with ECO_EDITS=swaps changes no wire.
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) eq "swaps"} {
  set repair_needed 0
}
puts "eco: [expr {$repair_needed ? {repair after the swaps} : {swaps alone}}]"

# Hide the routing from repair_timing
# On a database whose every net is routed, repair_timing takes the detailed-routing
# parasitics source, and the resizer then edits through the global router's incremental
# callback, which crashes on the first edit in a session that never ran global_route
# (trial 3 in eco.rst). With the check answering no, the resizer estimates the nets it edits
# from placement and removes no wire; the round reads sign-off's parasitics back after each
# repair.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}

# Repair slew and capacitance
# The resizer stopped with EST-0104 after the swaps' rounds of read_spef, so the placement
# estimate comes first again and the parasitics are read back over it.
if {$repair_needed} {
  estimate_parasitics -placement
  uplevel #0 $reannotate
  repair_design
}

# Repair setup, then hold, in rounds against sign-off's parasitics
# The resizer estimates each net that it touches from placement, which drops that net's
# extracted wire, so a repair judged on the estimate left the partition's repair stage 37 ps
# short (part-closure-3). After each round, every net that existed before the round takes
# sign-off's parasitics again, and the next round repairs what that shows. Setup goes by
# threshold swaps and sizing first, then by buffering what is left. The hold margin covers the
# few picoseconds that flat timing finds worse than the block alone, and the buffer cap keeps
# the round inside its share of changed cells.
for {set round 1} {$repair_needed && $round <= 4} {incr round} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap,sizeup,swap"
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  eco_read_parasitics $start_db $::env(ECO_PARASITICS) $corners
  eco_report_slack "eco round $round" $corners
  if {[sta::worst_slack -max] >= $setup_margin / 2 && [sta::worst_slack -min] >= $hold_margin / 2} {
    break
  }
}
eco_report_slack "eco repaired" $corners
rename design_is_routed {}
rename eco_design_is_routed design_is_routed

# Legalize the new and resized cells only
eco_legalize $block [eco_changes $block $record]
check_placement -verbose
set changes [eco_changes $block $record]
eco_report_changes "eco placed" $changes

# Remove the wires of the changed nets and write the patched DEF
eco_destroy_wires $block $record $changes
global_connect
write_def $build_dir/eco_patched.def

# Tell the stage whether any net lost its wires
# With swaps alone none did, and the routing session is left out.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set stream [open $build_dir/eco_unrouted.txt w]
puts $stream $unrouted
close $stream
puts "eco: $unrouted nets to route"

# Fill the rows here, in the session that took the fillers out
# The DEF for routing is written first and holds no fillers, which have no shapes.
eco_fill_gaps $block
check_placement -verbose
global_connect
write_db $build_dir/eco_patched.odb
