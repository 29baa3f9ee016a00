# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh with the supply pins on M9

set stage pdn

source flow/config.tcl
source flow/kit.tcl
read_db $result_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 pairs in the gaps of the mesh pairs
set mesh_pitch [dict get $mesh_m8 pitch]
set m6_pitch [dict get $strap_m6 pitch]
if {abs($mesh_pitch / $m6_pitch - round($mesh_pitch / $m6_pitch)) > 1e-6} {
  error "pdn: the M6 pitch $m6_pitch um does not divide the mesh pitch $mesh_pitch um"
}
set m6_offset [expr {[dict get $mesh_m8 offset] + ([dict get $mesh_m8 width] + [dict get $mesh_m8 spacing] \
  - [dict get $strap_m6 width] - [dict get $strap_m6 spacing]) / 2}]
dict set strap_m6 offset [expr {round($m6_offset * 1000) / 1000.0}]

# Every M6 strap of a mesh period must clear both M8 straps, or a row loses its stacks.
set m8_width [dict get $mesh_m8 width]
set m8_low [expr {[dict get $mesh_m8 offset] - $m8_width / 2}]
set m8_straps [list $m8_low [expr {$m8_low + $m8_width + [dict get $mesh_m8 spacing]}]]
set m6_width [dict get $strap_m6 width]
for {set pair 0} {$pair < round($mesh_pitch / $m6_pitch)} {incr pair} {
  set ground_low [expr {[dict get $strap_m6 offset] - $m6_width / 2 + $pair * $m6_pitch}]
  foreach m6_low [list $ground_low [expr {$ground_low + $m6_width + [dict get $strap_m6 spacing]}]] {
    foreach m8_strap $m8_straps {
      foreach shift {-1 0 1} {
        set m8_start [expr {$m8_strap + $shift * $mesh_pitch}]
        if {$m6_low < $m8_start + $m8_width && $m8_start < $m6_low + $m6_width} {
          error "pdn: the M6 strap from $m6_low um lies under an M8 strap from $m8_start um"
        }
      }
    }
  }
}
puts "pdn: M6 straps from [dict get $strap_m6 offset] um at a [dict get $strap_m6 pitch] um pitch"

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M8 $mesh_m8 M9 $mesh_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# The mesh is reached from the M5 straps, which cross the M8 straps. A stack is left out where an M6
# strap of either net lies under the M8 strap, so the M6 straps keep out of the mesh rows, as set
# above. M6 runs the same way as M8,
# and a connection between them fills every overlap with a via array and a long M7 pad, which
# break the kit's V6 spacing and M7 width rules. Via pitches above M5 follow the cut spacing rules.
# The stack from M5 to M8 leaves an M6 pad as tall as its via array, and M6 may be at most
# 0.64 um wide across its direction, so the array has at most six rows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are M4 bars across their width, reached by the M5 straps above them.
define_pdn_grid -name macros -macro -cells $macro_cells -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# Over a macro and its halo the M6 straps feed nothing, and M6 is the only horizontal layer left
# for the wires that cross the macro. M6 obstructions there keep the straps out, and go again once
# the grid is built. They leave out the bands under each pair of M8 straps, where the via stacks
# from the M5 straps up to the mesh pass, and which feed the macro.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set band_margin 0.2
set band_low [expr {$core_bottom + $m8_low - $band_margin}]
set band_height [expr {2 * $m8_width + [dict get $mesh_m8 spacing] + 2 * $band_margin}]
set strap_gaps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($macro_halo * $dbu)}]
  set x1 [expr {[$box xMax] + round($macro_halo * $dbu)}]
  set y0 [expr {double([$box yMin]) / $dbu - $macro_halo}]
  set y1 [expr {double([$box yMax]) / $dbu + $macro_halo}]
  # from the macro's bottom up, a gap below each band
  set band [expr {int(floor(($y0 - $band_low) / $mesh_pitch))}]
  set gap_low $y0
  while {$gap_low < $y1} {
    set band_start [expr {$band_low + $band * $mesh_pitch}]
    if {$band_start > $gap_low} {
      set gap_high [expr {min($band_start, $y1)}]
      lappend strap_gaps [odb::dbObstruction_create $block $m6 $x0 [expr {round($gap_low * $dbu)}] \
        $x1 [expr {round($gap_high * $dbu)}]]
    }
    set gap_low [expr {max($gap_low, $band_start + $band_height)}]
    incr band
  }
}
puts "pdn: [llength $strap_gaps] M6 strap gaps over the macros"

pdngen

foreach gap $strap_gaps {
  odb::dbObstruction_destroy $gap
}

write_db $result_dir/2_pdn.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
