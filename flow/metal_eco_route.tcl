# Metal fix, step 3: route the changed nets on M2 to M4 with every other
# net held. The router may move wires of nets that it does not route, so in
# this session every other net is special and its wire turns into fixed
# shapes. Only the changed nets' new wire leaves this session.
source [file dirname [info script]]/metal_eco_read.tcl
source $::env(METAL_PLAN)
read_def $build/trimmed.def
set block [ord::get_db_block]

set routed [dict create]
foreach net_name $eco_reroute_nets {
  dict set routed $net_name 1
}

# Held nets
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
          [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets $held, nets to route [dict size $routed]"

# Changed nets
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $reports/route_drc.rpt -verbose 1

write_def $build/routed_nets.def
