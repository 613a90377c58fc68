# Functional mode of either speed grade, after the top file has named it

set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

# Scan is idle in functional operation: both test controls are tied low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $constraints/derates.sdc
source $constraints/boundary.sdc
source $constraints/ports_func.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
