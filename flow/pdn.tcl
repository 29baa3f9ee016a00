# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh with the supply pins on M9

set stage pdn

source flow/config.tcl
source flow/kit.tcl
read_db $result_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M8 $mesh_m8 M9 $mesh_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Via pitches above M6 follow the kit's cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are M4 bars across their width, reached by the M5 straps above them.
define_pdn_grid -name macros -macro -cells $macro_cells -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $result_dir/2_pdn.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
