# Release 4.1's metal change on release 4.0's routed database: the committed connection list on the
# spare cells, then new wires for the nets that it changes and for no other net

set stage metal_eco

source flow/config.tcl
set result_dir build/eco/flow
set report_dir build/eco/flow/reports
file mkdir $report_dir
set corners {slow fast}
source flow/kit.tcl
set change_file eco/metal_change.csv
if {[info exists ::env(METAL_CHANGE)]} {
  set change_file $::env(METAL_CHANGE)
}

read_db build/flow/11_final.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# instance names as the netlist writes them, with the brackets escaped as the database keeps them
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# the list, checked against the database before anything changes
set rows {}
set source [open $change_file]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line] || [string match "instance,*" $line] || $line eq ""} continue
  set fields [split $line ,]
  lassign $fields inst_name pin old_name new_name
  set inst [find_instance $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$now ne $old_name && $now ne [string map {[ \\[ ] \\]} $old_name]} {
    error "metal_eco: $inst_name/$pin is on '$now', the list says '$old_name'"
  }
  lappend rows [list $iterm $old_name $new_name]
}
close $source
puts "metal_eco: [llength $rows] connections from $change_file"

# The incremental global route follows every connection made between its start and end.
global_route -start_incremental
set changed {}
foreach row $rows {
  lassign $row iterm old_name new_name
  set net [find_net $new_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $new_name]
    $net setSigType SIGNAL
  }
  # The spares and their tie nets are dont_touch, so that the flow leaves them; this change may.
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && [$old_net isDoNotTouch]} {
    $old_net setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  dict set changed $new_name 1
  if {$old_name ne ""} {
    dict set changed $old_name 1
  }
}

# The changed nets lose their old wires; every other wire stays as release 4.0 has it.
set destroyed 0
foreach name [dict keys $changed] {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal_eco: [dict size $changed] nets changed, $destroyed old wires removed"

# The router makes way by moving wires that it finds in its path. Every other net near the change
# is therefore held as special wiring with the same shapes while the changed nets are routed, and its
# own wires are left as they are; the copies go again after the route.
set reach 5000
set boxes {}
foreach name [dict keys $changed] {
  set net [find_net $name]
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bbox [$wire getBBox]
  set near 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
        odb::dbSBox_create $swire $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
      } else {
        odb::dbSBox_create $swire $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "metal_eco: [llength $held] nets near the change held as special wiring"
global_route -end_incremental -congestion_report_file $report_dir/congestion_metal_eco.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1

foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# The route's own last count saw the held copies beside the wires that they copy, so the layout
# is counted again as it stands.
detailed_route -check_only -output_drc $report_dir/metal_eco_drc.rpt -verbose 1
check_placement -verbose

write_db $result_dir/1_metal_eco.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
