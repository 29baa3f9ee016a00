# Layout settings of spdm_top, by stage

# kit
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir $flow_home/platforms/asap7
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set macro_cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set threads 8
set corner_tags {slow SS fast FF typical TT}

# the kit's abstracts, the macros' among them
proc kit_lef_files {} {
  set files {}
  foreach name {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef} {
    lappend files $::platform_dir/lef/$name
  }
  foreach macro $::macro_cells {
    lappend files $::platform_dir/lef/$macro.lef
  }
  return $files
}

# the kit's Liberty at one corner (SS, TT or FF), LVT then SLVT
proc kit_liberty_files {tag} {
  set files {}
  foreach flavour {LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $tag]
    }
  }
  return $files
}

# Layout repairs add LVT cells, but for the ECO's setup repair, so that the SLVT share stays near
# where synthesis left it. As in synthesis, no quarter-size cells, no flop without a scan twin and
# no latch.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}

# inputs and results
set netlist build/synth/spdm_top.v
set sdc_file constraints/spdm_top.sdc
set shift_sdc_file constraints/spdm_top_shift.sdc
set result_dir build/flow
set report_dir build/flow/reports

# floorplan
set start_utilization 0.54
set width_over_height 1.6
# outline frozen with the RTL: 240 row pairs high, 1,921 site pairs wide (207.468 x 129.600 um)
set frozen_half_rows 240
set frozen_half_sites 1921
set core_margin 1.080
set macro_halo 2.0
set macro_channel 8.0
set corner_channel 10.0
set notch_pin_gap 0.1
set notch_row_gap_sites 2
set tap_distance 25
set pin_pitch 0.096
set pin_length 0.192
set horizontal_pin_layer M4
set vertical_pin_layer M3

# power grid
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 2.160 offset 1.500}
# The M5 straps reach the mesh by via stacks that need an M8 strap with no M6 strap under it, so
# the M6 pitch divides the mesh pitch and the grid stage centres an M6 pair in the 1.2 um gap between
# the two M8 straps of each mesh pair. At 4.32 um only three or four of the seven M8 rows of a net
# were fed.
set strap_m6 {width 0.288 spacing 0.096 pitch 5.000}
set mesh_m8 {width 1.600 spacing 1.200 pitch 20.000 offset 4.000}
set mesh_m9 {width 1.600 spacing 1.200 pitch 20.000 offset 4.000}
set supply_pin_layer M9

# spare cells
# A set is one row of cells with its tie cell in the middle, and the sets of the regions in
# spare_flop_regions take the flip-flop too. The regions are where the units' cells lay in a flow
# without spares on this floorplan, the middle 70% of their x and y in microns
# (scripts/unit_regions.py), each with its grid of sets across and up. The background grid covers
# the rest of the core.
set spare_flavour _ASAP7_75t_L
set spare_set {AND2x2 AND2x2 OR2x2 NAND2x1 NOR2x1 TIELOx1 INVx2 BUFx4 AO22x1 AND2x2 AND2x2}
set spare_flop SDFHx1
set spare_flop_regions {control background}
set spare_regions {
  key       {62.6 17.6 94.5 46.4}   {5 4}
  drbg      {6.8 43.7 50.5 56.4}    {6 3}
  ring      {112.2 46.7 143.9 60.8} {6 3}
  assembler {77.2 7.0 132.6 32.1}   {6 3}
  control   {70.6 27.0 127.2 48.3}  {3 2}
}
set spare_background_pitch 25.0
set spare_plan flow/spare_plan.csv

# placement
set place_density 0.65
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chain_count 8

# clock tree
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 50
set clock_cluster_size 24

# routing: capacity kept back for pin access and vias, less on the layers above the macros
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
set congestion_iterations 100

# fill, and the cells that carry no logic
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# slew repair after the tree, routing and the ECO
# The SDC's limits are met with a share in hand (percent of the limit), more on estimated wires.
set slew_margin 10
set eco_slew_margin 5

# multiplier stages after the tree
# The stages' worst setup slacks must lie within 80 ps of each other, and at the 833 ps period the
# fastest stage has about 240 ps at SS. Timed with 180 ps of setup uncertainty in place of the clock's
# 30, and with the 40 ps setup margin, every stage register is repaired to 190 ps. The 1.0 GHz figure
# of 320 ps would ask 330 ps of every stage and cost about 2,200 cells.
set multiplier_stage_uncertainty 180

# timing repair after the tree, routing and the ECO
# Hold keeps 10 ps in hand before routing, on estimated wires, and again in the ECO on extracted
# wires, which sign-off's extraction matched within 0.4 ps (run 007). With the chains stitched by
# clock leaf, the ECO's 10 ps took 355 buffers; release 1.1 kept 2 ps.
# Setup repair keeps 40 ps in hand at every stage. Behind inferred clock gates a capture register's clock
# can come 35 ps before its launch register's, and with 10 ps in hand the routed layout kept +32 ps.
set setup_margin 40
set hold_margin 10
set eco_hold_margin 10

# Hold repair may spend setup slack down to 15 ps. With the setup margin, it left the key input's
# skid registers, whose clock comes late at FF, at +8 ps of hold.
set hold_setup_margin 15
