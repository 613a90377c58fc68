# Stage 5: scan flip-flops
source [file dirname [info script]]/platform.tcl

read_db $build/4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Every plain flip-flop is replaced by its scan twin under the same name. The
# twin keeps CLK, D and QN with the same polarity and adds SE and SI, which the
# stitch stage connects once the cells have places. odb cannot swap masters
# with different pins, so each flop is rebuilt. Flops with an asynchronous
# reset (only the reset synchronizer) have no twin and stay out of the chains,
# since test_mode bypasses them.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    fail "no master $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" && $pin ne "QN"} {
      fail "$name has no net on $pin"
    }
    lappend nets $pin $net
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

# Test enables of the clock gates
# Synthesis ties the test enable of each clock gate that it infers from a
# register enable low. Every gate must be open while scan_en shifts the chains,
# so each such gate gets scan_en here, as the gates of the RTL have.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no net scan_en"
}
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    fail "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rewired
}

# Tie cells that drive nothing now
set unused_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr unused_ties
  }
}

global_connect

set summary [open $reports/5_scan_swap.txt w]
puts $summary "swapped $swapped flip-flops to scan flip-flops"
puts $summary "clock gates: $gates, test enables moved from a tie cell to scan_en: $rewired"
puts $summary "tie cells removed with no load left: $unused_ties"
puts $summary "left without scan: [llength $kept]"
foreach name $kept {
  puts $summary "  $name"
}
close $summary
puts [exec cat $reports/5_scan_swap.txt]

write_db $build/5_scan_swap.odb
