# Scan stitching by location: chains 0 to 6 on clk, chain 7 on ring_clk

set stage scan_stitch

source flow/config.tcl
source flow/kit.tcl
read_db $result_dir/4_global_place.odb
read_sdc $sdc_file

set block [ord::get_db_block]

# The clock port that reaches a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# scan flops by clock, with their places, the spare flops left out
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch -- $source {
    clk { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { error "scan stitch: [$inst getName] has no clock from a port" }
  }
}

# Order flops along a serpentine over horizontal bands, so that each link is short.
proc serpentine {flops band} {
  set ordered {}
  foreach flop [lsort -integer -index 2 $flops] {
    lassign $flop inst x y
    dict lappend bands [expr {$y / $band}] $flop
  }
  set forward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend ordered [lindex $flop 0]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# A synchronizer's second stage follows its first, so that the first stage feeds only
# the second and no chain ends on a first stage.
proc keep_synchronizers_together {flops} {
  set second_stages {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *.stage2* $name]} {
      dict set second_stages [string map {.stage2 .stage1} $name] $inst
    }
  }
  set ordered {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *.stage2* $name]} continue
    lappend ordered $inst
    if {[dict exists $second_stages $name]} {
      lappend ordered [dict get $second_stages $name]
    }
  }
  return $ordered
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]
set core_order [keep_synchronizers_together [serpentine $core_flops $band]]
set ring_order [keep_synchronizers_together [serpentine $ring_flops $band]]

# chains 0 to 6 share the clk flops, cut where no synchronizer pair is split
set chains {}
set core_chain_count [expr {$scan_chain_count - 1}]
set total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chain_count}]
  while {$end < $total && [string match *.stage2* [[lindex $core_order $end] getName]]} {
    incr end
  }
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains $ring_order

# Each flop's SI takes the previous flop's QN; the chain's output buffer, which synthesis
# left on a tie cell, takes the last QN.
set chain 0
foreach flops $chains {
  if {![llength $flops]} {
    error "scan stitch: chain $chain is empty"
  }
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "scan stitch: scan_out\[$chain\] has no buffer to take the chain"
  }
  [$driver findITerm A] connect $previous
  puts "scan stitch: chain $chain, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}

# The tie cell that fed the scan outputs now drives nothing.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set out [$inst findITerm L]
  set net [$out getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

write_db $result_dir/5_scan_stitch.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
