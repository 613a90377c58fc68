# Speed grades
# The main clock's period and the tap and monitor budgets of each grade, in ps. The
# neighbours keep their share of the cycle in both: 45.0% at the tap inputs and
# 39.94% at the monitor outputs.
set speed_grades {
  1125 {clk_period 888.9 tap_input 400 monitor_output 355}
  1250 {clk_period 800 tap_input 360 monitor_output 319.5}
}

# The top file names its grade before it sources the parts
if {![info exists speed_grade] || ![dict exists $speed_grades $speed_grade]} {
  error "grades.sdc: set speed_grade to one of [dict keys $speed_grades] before the clocks"
}
set grade [dict get $speed_grades $speed_grade]
