# Worst setup path of each unit and interface on a placed or routed database,
# at SS with the flow's constraints, for the speed-grade plan
source [file dirname [info script]]/platform.tcl

set checkpoint [expr {[info exists ::env(UNITS_ODB)] ? $::env(UNITS_ODB) : "$build/placed.odb"}]
set out [expr {[info exists ::env(UNITS_OUT)] ? $::env(UNITS_OUT) : "$reports/units.txt"}]
load_stage $checkpoint
if {[info exists ::env(UNITS_PROPAGATED)]} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc pins_of {pattern {pin_names {D SI}}} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    foreach name $pin_names {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin]} {
        lappend pins {*}$pin
      }
    }
  }
  return $pins
}

proc macro_pins {pattern direction} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet [get_full_name $cell]/*] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set file [open $out w]
puts $file [format "%-28s %9s %7s %7s  %s" path slack_ps ends<0 ends<40 "worst start -> end"]

proc report_group {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    fail "no path for $label"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set many [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 40 {*}$args]
  set negative 0
  foreach path $many {
    if {[get_property $path slack] < 0} {
      incr negative
    }
  }
  puts $::file [format "%-28s %9.1f %7d %7d  %s -> %s" $label [get_property $worst slack] $negative [llength $many] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  return $worst
}

# Register-to-register paths by the unit that ends them
foreach {label pattern} {
  lanes g_lane*
  fft u_fft.*
  accumulate u_accumulate.*
  solver u_solver.*
  fit u_fit.*
  sequencer u_sequencer.*
  capture u_capture.*
  bank_array u_bank_array.*
  passthrough u_passthrough.*
  regs u_regs.*
} {
  set ends [pins_of $pattern]
  if {![llength $ends]} {
    fail "no register in $pattern"
  }
  report_group $label -to $ends
}

# Pass-through stages across the die, without the scan inputs
set passthrough [get_cells u_passthrough.*]
report_group passthrough_stages -from $passthrough -to [pins_of u_passthrough.* D]

# Bank read access cycle: capture banks to the operand registers
set bank_outputs [macro_pins u_bank_array.u_bank*.u_ram output]
set bank_worst [report_group bank_read -through $bank_outputs]

# Accumulator read-modify-write: sums read from the 1R1W macros, back into their data pins
set acc_outputs [macro_pins u_accumulate.u_acc*.u_ram output]
set acc_inputs [macro_pins u_accumulate.u_acc*.u_ram input]
report_group accumulate_read -through $acc_outputs
report_group accumulate_write -to $acc_inputs
report_group phase_macro_in -to [macro_pins u_accumulate.u_phase.u_ram input]
report_group bank_macro_in -to [macro_pins u_bank_array.u_bank*.u_ram input]

# Ports
report_group tap_inputs -from [get_ports {tx_tap_* rx_tap_*}]
report_group monitor_outputs -to [get_ports {tx_mon_* rx_mon_*}]
report_group ahb_inputs -from [get_ports {hsel haddr* htrans* hwrite hready hwdata*}]
report_group ahb_outputs -to [get_ports {hrdata* hreadyout hresp irq}]
close $file

# The worst bank read in full
report_checks -path_delay max -through $bank_outputs -format full_clock_expanded -fields {fanout cap slew} >> $out
puts [exec cat $out]
