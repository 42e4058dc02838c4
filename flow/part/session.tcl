# Partition session setup

# Read the libraries
# Stages up to placement time the slow corner alone. From the clock tree on, PART_CORNERS
# names slow and fast, so that hold is repaired where it binds.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set corners slow
if {[info exists ::env(PART_CORNERS)]} {
  set corners $::env(PART_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_option [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
    }
  }
  read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeram_256x128.lib
}

# Choose the constraints
set sdc_file constraints/attn_part.sdc
if {[info exists ::env(PART_SDC)]} {
  set sdc_file $::env(PART_SDC)
}

# Read the constraints and stop on any warning
# An SDC line whose query matches nothing only warns in OpenSTA, and check_setup only
# prints, so both are captured and turned into errors here.
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set text [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $text found]} {
    error "constraints: $found"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  if {[regexp {(Warning|Error)[^\n]*} $text found]} {
    error "check_setup: $found"
  }
  puts "check_setup: clean"
}

# Check every supply pin and both grids
# Cells that repair adds after the grid is built need global_connect again.
proc check_supply {args} {
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "supply: $open_pins supply pins are not on VDD or VSS"
  }
  foreach net {VDD VSS} {
    utl::teeStringBegin
    check_power_grid -net $net {*}$args
    set text [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) PSM-[0-9]+\][^\n]*} $text found]} {
      error "supply: $net: $found"
    }
  }
  puts "supply: every pin on VDD or VSS, both grids connected"
}
