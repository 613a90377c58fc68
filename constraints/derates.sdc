# On-chip variation

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
#
# The macros have a typical view only, which every corner reads, so their delays and
# checks are scaled by the spread of the kit's own registers from TT to the corner
# (clock trees and power grid, section Macro derates). The timer scales a hold check
# by the early derate, so that factor is above 1.
set macro_derates {
  SS {late 1.60 early 0.90 setup 1.60 hold 1.60}
  TT {late 1.10 early 0.90 setup 1.10 hold 1.10}
  FF {late 1.10 early 0.67 setup 1.10 hold 1.10}
}

# Corners of the Liberty read so far. With several in one session, as in repair,
# setup takes the slowest one's factors and hold the fastest one's. Every name here
# starts with macro_, since the flow scripts that source this keep a corner of their own.
set macro_corners {}
foreach macro_corner {SS TT FF} {
  foreach macro_library [get_libs *] {
    if {[regexp "_${macro_corner}(_|\$)" [get_name $macro_library]]} {
      lappend macro_corners $macro_corner
      break
    }
  }
}
if {![llength $macro_corners]} {
  error "derates.sdc: no SS, TT or FF library is read, so the macros have no corner"
}
set macro_slow [dict get $macro_derates [lindex $macro_corners 0]]
set macro_fast [dict get $macro_derates [lindex $macro_corners end]]

foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  set macro_cells [get_lib_cells */$macro]
  set_timing_derate -late [dict get $macro_slow late] -cell_delay $macro_cells
  set_timing_derate -late [dict get $macro_slow setup] -cell_check $macro_cells
  set_timing_derate -early [dict get $macro_fast early] -cell_delay $macro_cells
  set_timing_derate -early [dict get $macro_fast hold] -cell_check $macro_cells
}
