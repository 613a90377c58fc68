# Lookups and connections shared by the ECO steps

# Names in the plan are as the netlists print them; the database escapes brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    fail "no net $name in the routed database"
  }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name in the routed database"
  }
  return $inst
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}
# Connections through cells and nets that earlier stages marked dont_touch
# (the port buffers and the scan enable tree); the mark is restored after.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set marks {}
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $marks {
    $object setDoNotTouch 1
  }
}
proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  return $master
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
