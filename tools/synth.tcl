# Synthesis of gibbon_ske at the slow corner
#
#   gatesyn tools/synth.tcl [lanes=N] [out=DIR] [rtl=DIR] [vt=RVT,LVT] [threads=N]

array set option {lanes 2 out build/synth rtl rtl vt RVT,LVT threads 4}
foreach word $argv {
  lassign [split $word =] key value
  if {![info exists option($key)]} {
    error "unknown option $key"
  }
  set option($key) $value
}
set out $option(out)
file mkdir $out
set_thread_count $option(threads)

# Libraries: the first sets the units (ps, fF), the macros come last
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt [split $option(vt) ,] {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $nldm/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the flow inserts the scan flops itself.
# The xp and x1p cells are barred as in the platform, whose repair steps follow.
# Only ICGx1 stays, for the gates that the RTL instantiates.
set_dont_use {
  DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers keep their names and polarity, so that equivalence and the RTL check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [list $option(rtl)/ske_pkg.sv]
foreach file [lsort [glob $option(rtl)/*.sv]] {
  if {[file tail $file] ne "ske_pkg.sv"} {
    lappend sources $file
  }
}
read_rtl -top gibbon_ske -parameter LANES=$option(lanes) {*}$sources

# The reset bypass keeps its two cells, so that raw rst_n is not merged into the
# functional reset logic and reaches nothing in front of clk registers in func mode
set reset_mux_cells [get_cells {u_reset_mux.u_inv u_reset_mux.u_ao22}]
if {[llength $reset_mux_cells] != 2} {
  error "u_reset_mux.u_inv and u_reset_mux.u_ao22 are not both in the design"
}
set_dont_touch $reset_mux_cells

read_sdc -read_dir /opt/signoff constraints/gibbon_ske_flow.sdc

# Register enables become clock gates, one ICGx1 for each enable. Their test
# enable is tied low here, and the scan stage of the layout moves it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/gibbon_ske.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_design_area > $out/area.txt

# Cells by class, with the share of each threshold voltage
proc cell_class {name} {
  switch -glob $name {
    fakeram* - fakeregfile* { return macro }
    ICG* { return clock_gate }
    DFF* - SDF* - DHL* - DLL* { return sequential }
    BUF* - HB* { return buffer }
    INV* - CKINV* { return inverter }
    TIE* { return tie }
    default { return combinational }
  }
}

set classes {sequential clock_gate combinational buffer inverter tie macro}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach vt {R L SL} {
  set flavour($vt) 0
}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set class [cell_class $name]
  incr count($class)
  set area($class) [expr {$area($class) + [get_property $cell area]}]
  if {[regexp {_(R|L|SL)$} $name -> vt]} {
    incr flavour($vt)
  }
}

set report [open $out/cell_classes.txt w]
puts $report [format "%-14s %8s %12s" class cells area_um2]
set total 0
set total_area 0.0
foreach class $classes {
  puts $report [format "%-14s %8d %12.1f" $class $count($class) $area($class)]
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts $report [format "%-14s %8d %12.1f" total $total $total_area]
set standard [expr {$total - $count(macro)}]
foreach vt {R L SL} {
  puts $report [format "vt_%-11s %8d %11.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / max($standard, 1)}]]
}
close $report
