# Stage 10: timing repair behind the clock trees, setup at SS and hold at FF
source [file dirname [info script]]/platform.tcl

# Both corners
# The macros have a typical view only, which serves at both corners under the
# derates of the constraints.
define_corners slow fast
foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
    read_liberty -corner fast $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp
  }
}
foreach master $macro_masters {
  read_liberty -corner slow $platform/lib/NLDM/$master.lib
  read_liberty -corner fast $platform/lib/NLDM/$master.lib
}
read_db $build/9_cts.odb

# Constraints behind the tree
# Port budgets count from the mean arrival of the built tree. The FF view of
# the RVT simple cells lacks a few XOR and XNOR arcs (STA-1122), which
# sign-off reads the same way, so that warning alone is let through.
set ::clock_tree_built 1
tee -variable log [list read_sdc $::env(FLOW_SDC)]
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR} $line] && ![string match *STA-1122* $line]} {
    fail "constraints: $line"
  }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

proc report_stage {file} {
  set out [open $file w]
  foreach {corner side} {slow max fast min} {
    puts $out [format "%-5s %-4s worst %9.2f ps  total %12.2f ps" $corner $side \
      [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
  }
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

report_stage $reports/10_before_repair.txt
puts [exec head -4 $reports/10_before_repair.txt]

# Port buffers
# Every port must meet a buffer or an inverter before any logic, which
# sign-off checks. The AHB-Lite ports of the slave and a few others meet
# gates directly, so each such port gets a buffer next to it here, kept from
# the later repairs, which would take out some of them. Ports that drive
# nothing and the clock ports are left alone.
proc meets_logic {net} {
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk hclk} || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[meets_logic $net]} {
    set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr buffered
  }
}
puts "ports buffered: $buffered"

# Repair
# Setup first, then hold with the platform's margin for what routing and
# extraction change
repair_design
repair_timing -setup -setup_margin 5
repair_hold $hold_margin
detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement after repair is not legal: $message"
}

estimate_parasitics -placement
report_stage $reports/10_cts_repair_timing.txt
report_clock_skew >> $reports/10_cts_repair_timing.txt
puts [exec head -4 $reports/10_cts_repair_timing.txt]
report_reset_tree $reports/10_reset_tree.txt {slow fast}

check_slvt_share 10_cts_repair
write_db $build/10_cts_repair.odb
