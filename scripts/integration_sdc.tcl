# Chip-level crossing bounds of the integration notes, timed on the SS model in a wrapper

set doc_file [expr {[info exists env(INTEG_DOC)] ? $env(INTEG_DOC) : "doc/integration.rst"}]
set model_file [expr {[info exists env(INTEG_MODEL)] ? $env(INTEG_MODEL) : "views/release_1_1/gibbon_ske_SS.lib"}]
set out_dir [expr {[info exists env(INTEG_OUT)] ? $env(INTEG_OUT) : "build/views/integration_sdc"}]

# The main clock of the speed grade under check
set main_period [expr {[info exists env(INTEG_MAIN_PERIOD)] ? $env(INTEG_MAIN_PERIOD) : 888.9}]
set fabric_period 2000.0
set fabric_input_delay 900.0

proc fail {message} {
  puts "integration SDC check: FAIL $message"
  exit 1
}

# A step's own output is scanned, because the timer only warns about an
# object it cannot find and goes on without it.
proc run_step {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} result]
  set text [sta::redirect_string_end]
  if {$text ne ""} { puts -nonewline $text }
  if {$failed} { fail "$label: $result" }
  foreach line [split $text "\n"] {
    if {[regexp -nocase {^\s*(warning|error)} $line]} { fail "$label: $line" }
  }
}

proc first_end {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0
}

proc ps {time} {
  format %.2f [sta::time_sta_ui $time]
}

foreach file [list $doc_file $model_file] {
  if {![file readable $file]} { fail "no $file" }
}
file mkdir $out_dir

# Constraint lines of the notes
set stream [open $doc_file]
set doc_lines [split [read $stream] "\n"]
close $stream

set heading [lsearch -exact $doc_lines "Crossing bounds at the top"]
if {$heading < 0 || ![regexp {^-+$} [lindex $doc_lines [expr {$heading + 1}]]]} {
  fail "no section Crossing bounds at the top in $doc_file"
}
set block_start -1
for {set index [expr {$heading + 2}]} {$index < [llength $doc_lines]} {incr index} {
  set line [lindex $doc_lines $index]
  if {[regexp {^[-=~]{3,}$} $line]} break
  if {[regexp {::\s*$} $line]} { set block_start [expr {$index + 1}]; break }
}
if {$block_start < 0} { fail "no literal block in section Crossing bounds at the top" }

set sdc_lines {}
for {set index $block_start} {$index < [llength $doc_lines]} {incr index} {
  set line [lindex $doc_lines $index]
  if {[regexp {^\S} $line]} { break }
  lappend sdc_lines $line
}
while {[llength $sdc_lines] > 0 && [string trim [lindex $sdc_lines end]] eq ""} {
  set sdc_lines [lrange $sdc_lines 0 end-1]
}
while {[llength $sdc_lines] > 0 && [string trim [lindex $sdc_lines 0]] eq ""} {
  set sdc_lines [lrange $sdc_lines 1 end]
}
if {[llength $sdc_lines] == 0} { fail "empty literal block in section Crossing bounds at the top" }

set indent [string length [lindex $sdc_lines 0]]
foreach line $sdc_lines {
  if {[string trim $line] eq ""} continue
  regexp {^ *} $line lead
  set indent [expr {min($indent, [string length $lead])}]
}
set crossing_sdc [file join $out_dir crossing_bounds.sdc]
set stream [open $crossing_sdc w]
puts $stream "# Written by scripts/integration_sdc.tcl from the literal block of $doc_file"
foreach line $sdc_lines { puts $stream [string range $line $indent end] }
close $stream

set insertion_lines [regexp -all -inline -line {^\s*set\s+ske_clk_insertion\s+(\S+)\s*$} [join $sdc_lines "\n"]]
if {[llength $insertion_lines] != 2 || ![string is double -strict [lindex $insertion_lines 1]]} {
  fail "no single numeric set ske_clk_insertion line in the notes"
}
set doc_insertion [lindex $insertion_lines 1]

# Insertion of clk in the model
# The model's max_clock_tree_path of clk at the smallest input slew, the first
# entry of its cell_rise table
set stream [open $model_file]
set in_clk 0
set in_tree 0
set model_insertion ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
    if {$in_clk} break
    set in_clk [expr {$pin_name eq "clk"}]
    continue
  }
  if {!$in_clk} continue
  if {[regexp {timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    set in_tree [expr {$timing_type eq "max_clock_tree_path"}]
  } elseif {$in_tree && [regexp {^\s*cell_rise} $line]} {
    if {[gets $stream line] < 0 || ![regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> model_insertion]} {
      fail "unread cell_rise values of the clk clock tree path in $model_file: $line"
    }
    break
  }
}
close $stream
if {![string is double -strict $model_insertion]} {
  fail "no max_clock_tree_path cell_rise of pin clk in $model_file"
}
puts "clk insertion at SS: notes $doc_insertion ps, model $model_insertion ps"
if {$doc_insertion != $model_insertion} {
  fail "ske_clk_insertion $doc_insertion in the notes differs from the model's $model_insertion ps"
}

# Wrapper around the block
set ports {}
set connections {}
run_step "model $model_file" { read_liberty $model_file }
set model_cell [get_lib_cells -quiet gibbon_ske]
if {$model_cell eq ""} { fail "no cell gibbon_ske in $model_file" }
set port_iterator [$model_cell liberty_port_iterator]
while {[$port_iterator has_next]} {
  set port [$port_iterator next]
  if {[$port is_pwr_gnd]} continue
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} { regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range }
  lappend ports "  [get_property $port direction] $range $name"
  lappend connections "    .$name\($name\)"
}
$port_iterator finish

set wrapper [file join $out_dir chip.v]
set stream [open $wrapper w]
puts $stream "// Written by scripts/integration_sdc.tcl from the ports of $model_file"
puts $stream "module chip ("
puts $stream "[join $ports ",\n"]\n);"
puts $stream "  gibbon_ske u_gibbon_ske (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream

run_step "wrapper" {
  read_verilog $wrapper
  link_design chip
}

# Chip clocks and the notes' lines
# The clocks are propagated as at the chip's sign-off. An ideal clock would
# take the model's own tree delay off its hclk setup and hold.
run_step "clocks" {
  create_clock -name main_clk -period $main_period [get_ports clk]
  create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
  set_propagated_clock [all_clocks]
}
run_step "lines of the notes" { source $crossing_sdc }

# Reset arrivals at the chip ports
# rst_n launches at the main_clk edge with no delay, so the slack is all that
# the chip's reset wiring may take. hresetn arrives after the fabric's 900 ps.
run_step "input delays" {
  set_input_delay 0 -clock main_clk [get_ports rst_n]
  set_input_delay $fabric_input_delay -clock fabric_clk [get_ports hresetn]
}

# rst_n bound
set rst_end [first_end -through [get_pins u_gibbon_ske/rst_n] -path_delay max]
if {$rst_end eq "" || [$rst_end is_unconstrained] || ![$rst_end is_path_delay]} {
  fail "rst_n is not timed by the max delay bound"
}
set rst_bound [ps [expr {[$rst_end data_required_time] + [$rst_end margin]}]]
set rst_setup [ps [$rst_end margin]]
set rst_slack [ps [$rst_end slack]]

# hresetn to clk
set hresetn_pin [get_pins u_gibbon_ske/hresetn]
set hresetn_end [first_end -through $hresetn_pin -to [get_clocks main_clk] -path_delay max]
if {$hresetn_end eq "" || [$hresetn_end is_unconstrained] || ![$hresetn_end is_path_delay]} {
  fail "hresetn to clk is not timed by the max delay bound"
}
set hresetn_bound [ps [expr {[$hresetn_end data_required_time] + [$hresetn_end margin]}]]
set hresetn_setup [ps [$hresetn_end margin]]
set hresetn_slack [ps [$hresetn_end slack]]
if {[first_end -through $hresetn_pin -to [get_clocks main_clk] -path_delay min] ne ""} {
  fail "hresetn hold into clk is still timed"
}

# hresetn on hclk
foreach {min_max role} {max setup min hold} {
  set end [first_end -through $hresetn_pin -to [get_clocks fabric_clk] -path_delay $min_max]
  if {$end eq "" || [$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]} {
    fail "hclk $role of hresetn is no longer timed"
  }
  set hclk_slack($role) [ps [$end slack]]
}

foreach {name value} [list rst_slack $rst_slack hresetn_slack $hresetn_slack \
                        hclk_setup $hclk_slack(setup) hclk_hold $hclk_slack(hold)] {
  if {![string is double -strict $value]} { fail "unread figure $name: $value" }
}
if {$rst_slack <= 0 || $hresetn_slack <= 0} {
  fail "no positive slack on a reset bound: rst_n $rst_slack ps, hresetn $hresetn_slack ps"
}

set figures [file join $out_dir figures.txt]
set stream [open $figures w]
puts $stream "# Written by scripts/integration_sdc.tcl"
puts $stream [format "%-34s %10s %10s %10s" path "bound" "setup arc" "slack"]
puts $stream [format "%-34s %10s %10s %10s" "rst_n (arrival 0)" $rst_bound $rst_setup $rst_slack]
puts $stream [format "%-34s %10s %10s %10s" "hresetn to clk (arrival 900)" $hresetn_bound $hresetn_setup $hresetn_slack]
puts $stream [format "%-34s %10s %10s %10s" "hresetn hclk setup (arrival 900)" - - $hclk_slack(setup)]
puts $stream [format "%-34s %10s %10s %10s" "hresetn hclk hold (arrival 900)" - - $hclk_slack(hold)]
close $stream
set stream [open $figures]
puts -nonewline [read $stream]
close $stream

puts "integration SDC check: PASS insertion $model_insertion ps, rst_n slack $rst_slack ps,\
  hresetn to clk slack $hresetn_slack ps, hclk setup and hold of hresetn timed"
exit 0
