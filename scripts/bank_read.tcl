# Bank-read access cycle of the bank array, one corner
# Run in OpenROAD with BANK_DEF, BANK_SPEF, BANK_SDC, BANK_CORNER and BANK_OUT set

proc fail {message} {
  puts "FAIL bank_read: $message"
  exit 1
}

foreach name {BANK_DEF BANK_SPEF BANK_SDC BANK_CORNER BANK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {BANK_DEF BANK_SPEF BANK_SDC} {
  if {![file readable $::env($name)]} {
    fail "no file at $::env($name) ($name)"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(BANK_CORNER)
set macro_masters {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# The macros have a typical view only, which serves every corner
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    if {![llength $files]} {
      fail "no $group $flavour Liberty at $corner"
    }
    foreach file $files {
      read_liberty $file
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

read_def $::env(BANK_DEF)
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# Operand registers behind the read select
set operands {}
foreach pattern {fft_rd_data lane_tx_data lane_rx_data} {
  set cells [get_cells -quiet u_bank_array.${pattern}*]
  if {![llength $cells]} {
    fail "no operand register matches u_bank_array.${pattern}*"
  }
  set operands [concat $operands $cells]
}

# Worst path from each bank's macro clock, and from the read select
proc worst_path {from} {
  set ends [find_timing_paths -path_delay max -from $from -to $::operands -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  return [lindex $ends 0]
}

proc arrival_at {end pin_name} {
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  return ""
}

set rows {}
set worst_slack 1e9
set worst_bank ""
for {set bank 0} {$bank < 8} {incr bank} {
  set macro u_bank_array.u_bank$bank.u_ram
  set clock_pin [get_pins -quiet $macro/clk]
  if {![llength $clock_pin]} {
    fail "no macro clock pin $macro/clk"
  }

  # A pin query can renew the search and free earlier path ends, so it comes first
  set launch [get_property $clock_pin arrival_max_rise]
  set end [worst_path $clock_pin]
  if {$end eq ""} {
    fail "no timed path from $macro to the operand registers"
  }
  set slack [get_property $end slack]
  set points [get_property $end points]
  set output [get_property [lindex $points 0] arrival]
  if {![string match $macro/rd_out* [get_full_name [get_property [lindex $points 0] pin]]]} {
    fail "the path from $macro leaves by no rd_out pin"
  }
  set arrival [get_property [lindex $points end] arrival]
  set endpoint [get_full_name [get_property $end endpoint]]
  lappend rows [format "u_bank%d %7.1f %7.1f %7.1f %7.1f  %s" $bank $slack $launch [expr {$output - $launch}] \
    [expr {$arrival - $output}] $endpoint]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_bank u_bank$bank
  }
}

set select_end [worst_path [get_cells u_bank_array.*_select_2*]]
if {$select_end eq ""} {
  fail "no timed path from the read select to the operand registers"
}

set lines [list \
  "# Bank-read access cycle at $corner, from scripts/bank_read.tcl (ps)" \
  "# bank  slack  macro_clock  clock_to_output  output_to_operand  endpoint" \
  {*}$rows \
  [format "select  %7.1f  %s" [get_property $select_end slack] [get_full_name [get_property $select_end endpoint]]] \
  [format "farthest %s %.1f" $worst_bank $worst_slack]]

file mkdir $::env(BANK_OUT)
set table [open $::env(BANK_OUT)/bank_read_$corner.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

report_checks -path_delay max -from [get_pins u_bank_array.$worst_bank.u_ram/clk] -to $operands \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1

# The margin that the plan asks of the farthest bank
if {[info exists ::env(BANK_MIN_SLACK)] && $::env(BANK_MIN_SLACK) ne ""} {
  if {$worst_slack < $::env(BANK_MIN_SLACK)} {
    fail [format "farthest %s %.1f ps under the %s ps asked" $worst_bank $worst_slack $::env(BANK_MIN_SLACK)]
  }
  puts [format "PASS bank_read: farthest %s %.1f ps, at least %s ps" $worst_bank $worst_slack $::env(BANK_MIN_SLACK)]
}
puts "BANK done"
