# Metal fix, step 1: join the spare cells to the logic on release 2.0's routed
# layout. No cell is added, moved or resized: only pins change nets.
source [file dirname [info script]]/metal_eco_read.tcl
source $::env(METAL_PLAN)
read_def $::env(METAL_START)
set block [ord::get_db_block]

foreach connection $eco_connections {
  lassign $connection name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
}

# Nets that are routed again lose their wire here. The trimmed nets keep
# theirs, and their branches to the moved pins are cut from the DEF.
foreach net_name $eco_reroute_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}


write_def $build/connected.def
