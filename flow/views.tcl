# Hand-off views of the final layout for one corner (VIEW_CORNER) and mode (VIEW_MODE: func, shift,
# abstract or placed_abstract), in a session of its own

set stage views

source flow/config.tcl
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
set corners [list $view_corner]
source flow/kit.tcl
set ::env(SIGNOFF_ROLE) $view_corner

# layout and views folders, release 1.0's unless the make targets of another layout set them
set layout_dir $result_dir
if {[info exists ::env(VIEW_LAYOUT_DIR)]} {
  set layout_dir $::env(VIEW_LAYOUT_DIR)
}
set database_name 11_final.odb
if {[info exists ::env(VIEW_DATABASE)]} {
  set database_name $::env(VIEW_DATABASE)
}
set view_dir build/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}

# CI builds no further than placement, so it checks an abstract of release 1.0's placed database.
set database $layout_dir/$database_name
set layout_def $layout_dir/final.def
if {$view_mode eq "placed_abstract"} {
  set database $result_dir/6_place.odb
  set layout_def $result_dir/6_place.def
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1

if {$view_mode in {abstract placed_abstract}} {
  # The database must give back, byte for byte, the DEF that the flow wrote beside it and that
  # sign-off or the early check read.
  set written $view_dir/database.def
  write_def $written
  set files {}
  foreach name [list $written $layout_def] {
    set channel [open $name rb]
    lappend files [read $channel]
    close $channel
  }
  file delete $written
  if {[lindex $files 0] ne [lindex $files 1]} {
    error "views: $database does not give back $layout_def"
  }

  # The notch's routing obstructions lie inside its placement blockage. They are left out, so that
  # the parent can route there, and scripts/abstract_lef.py draws the obstructions over the L.
  foreach blockage [$block getBlockages] {
    set notch [$blockage getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] >= [$notch xMin] && [$box yMin] >= [$notch yMin]
          && [$box xMax] <= [$notch xMax] && [$box yMax] <= [$notch yMax]} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers [file rootname $database]_bloated.lef
} elseif {$view_mode eq "shift"} {
  # the constraints of the shift mode, as the parent reads them
  source $shift_sdc_file
  write_sdc $view_dir/spdm_top_shift.sdc
} else {
  # The Liberty view leaves out the port drivers, which the parent's own cells replace. With
  # several corners loaded, every corner's model would take the slow clock-to-output, so each
  # corner has its own session.
  set ::views_without_drivers 1
  source $sdc_file
  read_spef $layout_dir/final.spef
  write_timing_model -library_name spdm_top_$view_corner $view_dir/spdm_top_$view_corner.lib
  file copy -force $layout_dir/final.spef $view_dir/spdm_top_$view_corner.spef

  # the corner-free views, from the slow session
  if {$view_corner eq "slow"} {
    write_verilog -remove_cells $physical_cells $view_dir/spdm_top.v
    unset ::views_without_drivers
    source $sdc_file
    write_sdc $view_dir/spdm_top_func.sdc
  }
}
