# Top final views

set script_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $script_dir/timing.tcl
read_db $build/5_2_swapped.odb
set block [ord::get_db_block]

# Load slow and fast cells, so that physical-only masters can be told apart
set top_corners {slow fast}
source $script_dir/libraries.tcl
foreach corner $top_corners {
  read_liberty -corner $corner $::env(TOP_VIEWS)/attn_part_$corner.lib
}
connect_supplies
source $script_dir/../common/net_names.tcl
rename_nets_apart_from_insts $block final

# Write the database, the netlist and the DEF
# Write them before extraction, which drops the router's patches. The netlist leaves out taps,
# fill and decap cells, which have no Liberty view.
write_db $build/final.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v
write_def $build/final.def

# Extract parasitics
# The platform has one set of extraction rules, a single process corner, so one SPEF serves
# the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/final.spef
}

# Write the functional constraints with the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
write_sdc -no_timestamp $build/final.sdc

# Report the tree and the timing in functional mode
report_top_clocks final
report_top_timing final
report_design_area

# Analyze static IR drop
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so they take
# the extraction rules' values. The grid is fed at its M9 pins here, which is gentler than the
# chip's bumps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $reports/final_ir_$net.rpt
}

# Draw the layout without the supply grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
