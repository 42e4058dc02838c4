# Partition power grid

source [file dirname [info script]]/session.tcl
set build_dir $::env(PART_BUILD)
read_db $build_dir/pins.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# M6 straps are the partition's supply pins. The top lands its M7 grid on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Connect the banks
# Bank supply pins are M4 bars across the macro. The core's M5 straps cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid banks -layers {M4 M5}

# Build the grid and stop on any warning
utl::teeStringBegin
pdngen
set text [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) PDN-[0-9]+\][^\n]*} $text found]} {
  error "pdn: $found"
}

# Check supply pins and the grid
# Cells are not placed yet, so only the grid itself and the banks are judged here.
check_supply -floorplanning

write_db $build_dir/pdn.odb
