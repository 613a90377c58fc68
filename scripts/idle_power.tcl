# Power at the typical corner from the activity of a gate-level simulation
# Run in OpenROAD with POWER_NETLIST, POWER_SPEF, POWER_SDC, POWER_SAIF, POWER_SCOPE and POWER_MACRO_LIBERTY set

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# TT Liberty of the cells, and copies of the macros' only view
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach file $::env(POWER_MACRO_LIBERTY) {
  read_liberty $file
}

read_verilog $::env(POWER_NETLIST)
link_design gibbon_ske
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power -digits 6

# Pins by the source of their activity: the file, the clock (OpenSTA gives the
# clock's own rate to the pins of the ungated tree, and to any clock pin that
# the file misses) or none (held unknown in the simulation). Toggling counts
# the pins with a non-zero rate.
set pins 0
set toggling 0
array set origins {saif 0 clock 0}
foreach pin [get_pins *] {
  incr pins
  lassign [get_property $pin activity] activity duty origin
  incr origins($origin)
  if {$origin in {saif clock} && $activity > 0.0} {
    incr toggling
  }
}
puts "POWER pins $pins saif $origins(saif) clock $origins(clock) toggling $toggling"

foreach master $macro_masters {
  puts "POWER macro $master [llength [get_cells -quiet -filter ref_name==$master *]]"
}
puts "POWER done"
