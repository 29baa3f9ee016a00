# Hand-off views of the final layout for one corner (VIEW_CORNER) and mode (VIEW_MODE), in a
# session of its own

set stage views

source flow/config.tcl
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
set corners [list $view_corner]
source flow/kit.tcl
read_db $result_dir/11_final.odb
set ::env(SIGNOFF_ROLE) $view_corner
set ::clock_tree_built 1
set view_dir build/views

if {$view_mode eq "shift"} {
  # the constraints of the shift mode, as the parent reads them
  source $shift_sdc_file
  write_sdc $view_dir/spdm_top_shift.sdc
} else {
  # The Liberty view leaves out the port drivers, which the parent's own cells replace. With
  # several corners loaded, every corner's model would take the slow clock-to-output, so each
  # corner has its own session.
  set ::views_without_drivers 1
  source $sdc_file
  read_spef $result_dir/final.spef
  write_timing_model -library_name spdm_top_$view_corner $view_dir/spdm_top_$view_corner.lib
  file copy -force $result_dir/final.spef $view_dir/spdm_top_$view_corner.spef

  # the corner-free views, from the slow session
  if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/spdm_top.lef
    write_verilog -remove_cells $physical_cells $view_dir/spdm_top.v
    unset ::views_without_drivers
    source $sdc_file
    write_sdc $view_dir/spdm_top_func.sdc
  }
}
