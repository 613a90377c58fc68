# Bad input for the floorplan check: a DEF copy with input B of spare_0_nand2 moved
# from its group's tie net to scan_en
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set iterm [[$block findInst spare_0_nand2] findITerm B]
set live [$block findNet scan_en]
if {$iterm eq "NULL" || $live eq "NULL"} {
  puts "no spare_0_nand2/B or no net scan_en in $::env(SPARE_DEF)"
  exit 1
}
$iterm disconnect
$iterm connect $live

file mkdir [file dirname $::env(SPARE_BAD_DEF)]
write_def $::env(SPARE_BAD_DEF)
