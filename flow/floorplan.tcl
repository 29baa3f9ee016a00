# Floorplan: L outline, notch blockages, macros, taps and pins

set stage floorplan

source flow/config.tcl
source flow/kit.tcl
read_verilog $netlist
link_design spdm_top
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# die size from the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is 1.6 times as wide as it is high, its upper-right quarter is the notch, and the core
# sits a margin inside the outer edges. The outline was frozen with the RTL as the smallest one
# whose L held the netlist at 54%; both halves of each side land on the row and site grids, so the
# notch edges do too. The floorplan check holds the netlist's areas against this L.
set half_rows $frozen_half_rows
set half_sites $frozen_half_sites
set height [expr {2 * $half_rows * $row_height}]
set width [expr {2 * $half_sites * $site_width}]
set l_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)
                  - ($width / 2 - $core_margin) * ($height / 2 - $core_margin)}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set core_right [expr {$width - $core_margin}]
set core_top [expr {$height - $core_margin}]

# the sizing, for the floorplan check
file mkdir $report_dir
set record [open $report_dir/floorplan.txt w]
puts $record "cell_area_um2 $cell_area"
puts $record "macro_area_um2 $macro_area"
puts $record "l_area_um2 $l_area"
close $record

initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# notch: rows end short of its vertical edge
# The row under the notch's horizontal edge ends there too, since its cells' rails, implants and
# gates reach a few nm past the row's top. The rail on that edge then ends a line-end spacing
# short of the notch's routing blockage.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set notch_sites [expr {$half_sites - round($core_margin / $site_width) - $notch_row_gap_sites}]
set row_height_dbu [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] < $notch_y_dbu - $row_height_dbu} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $notch_sites [$site getWidth]
}

# notch: blocked for placement and for routing on every layer, from its edges on
set width_dbu [expr {round($width * $dbu)}]
set height_dbu [expr {round($height * $dbu)}]
odb::dbBlockage_create $block $notch_x_dbu $notch_y_dbu $width_dbu $height_dbu
# macros
# Field memory on the west edge beside the multiplier, transcript at the west end of the lower
# strip, certificate store in the south-east corner, mailbox buffers on the notch edges. The
# macros' pins are on their west side, so those on the west edge are mirrored to face east.
# Placement snaps each macro onto its pin tracks, which can move it up by a few tens of nm, so
# the stacked field-memory macro and the one under the notch keep a gap of that size.
set ram_width 16.720
set regfile_width 8.360
set fram_height 28.000
set mbox_ram_height 33.600
set cert_pitch [expr {$ram_width + $macro_channel}]
set left $core_margin
set bottom $core_margin
set macro_places [list \
  u_pmul.u_fram0.u_macro      $left [expr {$core_top - $fram_height}] MY \
  u_pmul.u_fram1.u_macro      $left [expr {$core_top - 2 * $fram_height - 0.1}] MY \
  u_transcript.u_ram0.u_macro $left $bottom MY \
  u_transcript.u_ram1.u_macro [expr {$left + $cert_pitch}] $bottom MY \
  u_cert.u_ram2.u_macro       [expr {$core_right - $ram_width}] $bottom R0 \
  u_cert.u_ram1.u_macro       [expr {$core_right - $ram_width - $cert_pitch}] $bottom R0 \
  u_cert.u_ram0.u_macro       [expr {$core_right - $ram_width - 2 * $cert_pitch}] $bottom R0 \
  u_mbox.u_rx_ram.u_macro     [expr {$notch_x - $regfile_width}] [expr {$core_top - $mbox_ram_height}] R0 \
  u_mbox.u_tx_ram.u_macro     [expr {$notch_x + $corner_channel + $macro_halo}] [expr {$notch_y - $mbox_ram_height - 0.05}] R0]

# Track grid of a layer across its direction, as {origin step} in microns.
proc track_grid {layer_name} {
  global block dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  list [expr {double([lindex $tracks 0]) / $dbu}] [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
}

# The macros' M4 pins are 24 nm squares at the edge, beside M4 supply bars that start 48 nm in.
# Where an M5 track runs over that column, the router drops a via onto each pin, and the via's M4
# enclosure comes too close to the bars. Such a macro moves half an M5 pitch toward the side that
# holds its pins, away from the edge that it stands against, so that its pins are reached along M4.
lassign [track_grid M5] m5_origin m5_pitch
foreach {name x y orient} $macro_places {
  set master [[$block findInst $name] getMaster]
  set pin_centre [expr {$orient eq "MY" ? $x + [$master getWidth] / double($dbu) - 0.012 : $x + 0.012}]
  set offset [expr {fmod($pin_centre - $m5_origin, $m5_pitch)}]
  if {$offset < $m5_pitch / 4 || $offset > 3 * $m5_pitch / 4} {
    set x [expr {$x + ($orient eq "MY" ? 1 : -1) * $m5_pitch / 2}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Spread a group of ports at the pin pitch along one edge, centred on a span of it.
proc ports_of {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# Pins sit on the layer's tracks, at the first whole number of tracks from the pin pitch up.
proc spread_pins {names edge position from to layer} {
  global pin_pitch pin_length
  lassign [track_grid $layer] origin step
  set pitch [expr {ceil($pin_pitch / $step - 1e-6) * $step}]
  set length [expr {$pitch * ([llength $names] - 1)}]
  set along [expr {($from + $to - $length) / 2}]
  set along [expr {$origin + ceil(($along - $origin) / $step - 1e-6) * $step}]
  foreach name $names {
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer -location [list $position $along] -pin_size [list $pin_length 0.024]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $position] -pin_size [list 0.018 $pin_length]
    }
    set along [expr {$along + $pitch}]
  }
}

# west edge, between the transcript and field-memory macros: SHA, key vault, DRBG
set west_from [expr {$bottom + 42.0 + $macro_halo}]
set west_to [expr {$core_top - 2 * $fram_height - $macro_halo}]
set west_ports [concat \
  [ports_of {sha_msg_*}] [ports_of {sha_dig_*}] [ports_of {key_*}] [ports_of {rng_*}]]
set edge_position [expr {$pin_length / 2}]
spread_pins $west_ports vertical $edge_position $west_from $west_to $horizontal_pin_layer

# south edge, between the transcript and certificate macros: clocks, resets and scan, then the ring
set south_from [expr {$left + $cert_pitch + $ram_width + $macro_halo}]
set south_to [expr {$core_right - $ram_width - 2 * $cert_pitch - $macro_halo}]
set south_middle [expr {($south_from + $south_to) / 2}]
spread_pins [ports_of {clk rst_n ring_clk ring_rst_n scan_en scan_in* scan_out*}] horizontal $edge_position \
  $south_from $south_middle $vertical_pin_layer
spread_pins [ports_of {ring_in_* ring_out_*}] horizontal $edge_position $south_middle $south_to $vertical_pin_layer

# notch: control at the inner corner, requests up the vertical edge, responses along the horizontal edge
set corner_x [expr {$notch_x - $pin_length / 2}]
set corner_y [expr {$notch_y - $pin_length / 2}]
spread_pins [ports_of {doe_abort doe_busy doe_error}] vertical $corner_x \
  [expr {$notch_y + 0.5}] [expr {$notch_y + 0.5}] $horizontal_pin_layer
spread_pins [ports_of {doe_req_*}] vertical $corner_x \
  [expr {$notch_y + 1.0}] [expr {$core_top - $mbox_ram_height - $macro_halo}] $horizontal_pin_layer
spread_pins [ports_of {doe_rsp_*}] horizontal $corner_y \
  [expr {$notch_x + 1.0}] [expr {$notch_x + $corner_channel}] $vertical_pin_layer

# notch: routing blocked on every layer from its edges on, once the pins stand on them
# On the pin layers the blockage keeps a spacing from the pins' ends: M4 off the vertical edge and
# M3 off the horizontal one. Those layers run across that gap, so only a pin's own wire reaches it.
set pin_gap_dbu [expr {round($notch_pin_gap * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set x0 $notch_x_dbu
  set y0 $notch_y_dbu
  if {[$layer getName] eq $horizontal_pin_layer} {
    incr x0 $pin_gap_dbu
  }
  if {[$layer getName] eq $vertical_pin_layer} {
    incr y0 $pin_gap_dbu
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $width_dbu $height_dbu
}

file mkdir $result_dir
write_db $result_dir/1_floorplan.odb

# the layout tool's own end-of-stage checks, where it has them
if {[info exists ::env(FLOW_STAGE_CHECKS)]} {
  source $::env(FLOW_STAGE_CHECKS)
}
