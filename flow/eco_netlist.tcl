# ECO: the erasure change on release 1.0's routed database, its cells placed and globally routed

set stage eco_netlist

source flow/eco_common.tcl
read_db build/flow/11_final.odb
set ::clock_tree_built 1
source $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $report_dir

set db [ord::get_db]
set block [ord::get_db_block]

# Edits between the start and end of incremental global routing are rerouted at its end.
global_route -start_incremental

# A net of release 1.0 by its driver's cell and pin, as the routed netlist names them, or the net
# after a primary input's buffer.
proc released_net {inst_name pin_name} {
  set block [ord::get_db_block]
  if {$inst_name eq "port"} {
    set net [[$block findBTerm $pin_name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[[$buffer getMaster] getType] eq "CORE" && [string match "BUF*" [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm Y] getNet]
      }
    }
    return $net
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_netlist: no cell $inst_name in the database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco_netlist: $inst_name/$pin_name drives no net"
  }
  return $net
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# the change computed from the two syntheses
set touched [dict create]
set change [open build/eco/change.txt]
set added 0
while {[gets $change line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco_netlist: no master $master_name"
      }
      odb::dbInst_create $block $master $name
      incr added
    }
    pin -
    move {
      lassign $fields kind inst_name pin_name source
      if {$source eq "new"} {
        set net [eco_net [lindex $fields 4]]
      } else {
        set net [released_net [lindex $fields 4] [lindex $fields 5]]
      }
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {$kind eq "move"} {
        set old_net [$iterm getNet]
        dict set touched [$old_net getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    default {
      error "eco_netlist: unknown line $line"
    }
  }
}
close $change
puts "eco_netlist: $added cells added"

# Logic of release 1.0 that drives nothing any more goes, round by round. Registers, macros,
# clock gates, taps and fill stay.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  return [expr {![string match "TAPCELL*" [$master getName]] && ![string match "FILLER*" [$master getName]] \
    && ![string match "ICG*" [$master getName]] && ![string match "TIE*" [$master getName]]}]
}

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set candidates [dict keys $touched]
while {[llength $candidates] > 0} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [string match "${eco_prefix}*" [$inst getName]] || ![is_logic $inst]} continue
      if {![drives_nothing $inst]} continue
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
          dict set touched [$pin_net getName] 1
          if {[$pin isInputSignal]} {
            lappend next [$pin_net getName]
          }
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set candidates [lsort -unique $next]
}

# nets left with no pins
set deleted_nets 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
    incr deleted_nets
  }
}
set out [open $result_dir/removed_cells.txt w]
foreach name [lsort $removed] {
  puts $out $name
}
close $out
puts "eco_netlist: [llength $removed] cells of release 1.0 removed, $deleted_nets nets deleted"

# sign-off's exceptions for the removed cells
puts [exec python3 scripts/eco_frozen.py $result_dir/removed_cells.txt $result_dir/frozen_except.toml]

# Fill goes and comes back at the end, where the rows are filled again around the new cells.
remove_fillers

# Each new cell starts at the mean of the placed pins it connects to, taken over a few rounds so
# that chains of new cells settle between their ends. Nets of wide fanout, such as a shared clear,
# are left out of the mean where a cell has other nets, so that a gate lands by its register.
set placement_fanout 8
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match "${eco_prefix}*" [$inst getName]]} {
    lappend new_cells $inst
  }
}
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set near {}
    set wide {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      set fanout [llength [$net getITerms]]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[string match "${eco_prefix}*" [$other_inst getName]]} {
          if {![dict exists $placed $other_inst]} continue
          set point [dict get $placed $other_inst]
        } else {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [$other_inst getLocation] x y
          }
          set point [list [expr {int($x)}] [expr {int($y)}]]
        }
        if {$fanout > $placement_fanout} {
          lappend wide $point
        } else {
          lappend near $point
        }
      }
    }
    set points [expr {[llength $near] ? $near : $wide}]
    if {[llength $points]} {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      dict set placed $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco_netlist: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set released [released_cells]
set origins [cell_origins $released]
set held [hold_cells $released]
detailed_placement
restore_held $held
global_connect
check_placement -verbose

check_unmoved $origins

# wires of every net whose pins changed
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $result_dir/touched_nets.txt w]
foreach net_name [lsort [dict keys $touched]] {
  puts $out $net_name
}
close $out
puts "eco_netlist: [dict size $touched] nets to route again"

file delete $report_dir/congestion_eco_netlist.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_netlist.rpt
report_eco_cells $report_dir/eco_netlist_cells.txt

write_db $result_dir/1_netlist.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
