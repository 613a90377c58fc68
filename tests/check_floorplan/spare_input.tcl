# Bad input for the floorplan check: a DEF copy with one spare input moved to
# another net, by default input B of spare_0_nand2 from its group's tie net
# to scan_en
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(SPARE_DEF)

set inst_name [expr {[info exists ::env(SPARE_INST)] ? $::env(SPARE_INST) : "spare_0_nand2"}]
set pin_name [expr {[info exists ::env(SPARE_PIN)] ? $::env(SPARE_PIN) : "B"}]
set net_name [expr {[info exists ::env(SPARE_NET)] ? $::env(SPARE_NET) : "scan_en"}]

set block [ord::get_db_block]
set inst [$block findInst $inst_name]
set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
set live [$block findNet $net_name]
if {$iterm eq "NULL" || $live eq "NULL"} {
  puts "no $inst_name/$pin_name or no net $net_name in $::env(SPARE_DEF)"
  exit 1
}
$iterm disconnect
$iterm connect $live

file mkdir [file dirname $::env(SPARE_BAD_DEF)]
write_def $::env(SPARE_BAD_DEF)
