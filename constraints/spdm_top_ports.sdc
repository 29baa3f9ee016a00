# Ports, crossings and derates of spdm_top, shared by both modes

# drivers and loads
# The block's timing views are written without the drivers, because the parent times its own cells
# at the ports, and a driver kept in the view would be counted twice.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 2 [get_ports {doe_req_ready doe_rsp_valid doe_rsp_data* doe_rsp_last doe_busy doe_error}]
set_load 4 [get_ports {sha_msg_valid sha_msg_data* sha_msg_first sha_msg_last sha_msg_bytes* sha_msg_kind* sha_dig_ready key_ready rng_ready}]
set_load 4 [get_ports {ring_out_valid ring_out_data* scan_out*}]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# DOE mailbox, beside the notch
set doe_inputs [get_ports {doe_req_valid doe_req_data* doe_req_last doe_rsp_ready doe_abort}]
set doe_outputs [get_ports {doe_req_ready doe_rsp_valid doe_rsp_data* doe_rsp_last doe_busy doe_error}]
set_input_delay {*}$core_edge -max 350 $doe_inputs
set_input_delay {*}$core_edge -min 0 $doe_inputs
set_output_delay {*}$core_edge -max 350 $doe_outputs
set_output_delay {*}$core_edge -min 0 $doe_outputs

# SHA-384, key vault and DRBG links, across the die
set link_inputs [get_ports {sha_msg_ready sha_dig_valid sha_dig_data* sha_dig_last key_valid key_data* key_first key_last rng_valid rng_data*}]
set link_outputs [get_ports {sha_msg_valid sha_msg_data* sha_msg_first sha_msg_last sha_msg_bytes* sha_msg_kind* sha_dig_ready key_ready rng_ready}]
set_input_delay {*}$core_edge -max 550 $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs
set_output_delay {*}$core_edge -max 550 $link_outputs
set_output_delay {*}$core_edge -min 0 $link_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_edge -max 1800 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 1800 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan: chains 0 to 6 on clk, chain 7 on ring_clk
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 550 $core_scan
set_input_delay {*}$core_edge -min 0 $core_scan
set_output_delay {*}$core_edge -max 550 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 1800 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 1800 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# resets
# The reset pins get a zero arrival in their own domain only so that the timer starts the bounded path below at the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# The resets are asynchronous at the pins and reach only their synchronizers, so the wire is bounded to one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous edge has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# core to ring
# Requests, acknowledges and reset copies reach two-stage synchronizers, and the data beside them is held
# stable while the request is up, so one core period bounds the crossing well inside the synchronizer's delay.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizers and the held data make hold meaningless across the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring to core
# The same handshake runs the other way, with the request and acknowledge synchronized and the register data held.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizers and the held data make hold meaningless across the crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation, 5%
set ocv_early 0.95
set ocv_late 1.05
set_timing_derate -early $ocv_early -cell_delay
set_timing_derate -late $ocv_late -cell_delay
set_timing_derate -early $ocv_early -net_delay
set_timing_derate -late $ocv_late -net_delay

# SRAM macros
# The macros have only a typical view, and the kit's cells are about 1.40 times slower at SS and 0.75
# times as fast at FF. A derate on a lib cell replaces the design-wide one on its instances, so the
# corner ratio is multiplied by the on-chip variation here: 1.47 late at SS, 0.7125 early at FF, and
# sign-off's 10% for a typical-only view with the 5% on top at TT and on the other side of each corner.
# The macros' setup and hold checks take only the late factor, which can only lengthen them.
# The layout flow times SS and FF in one session, where a derate holds for both corners, so without a
# named corner role the macros get the slow late factor and the fast early one together.
set corner_role both
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set macro_late_ratio 1.10
set macro_early_ratio 0.90
if {$corner_role in {slow both}} {
  set macro_late_ratio 1.40
}
if {$corner_role in {fast both}} {
  set macro_early_ratio 0.75
}
set macro_late [expr {$macro_late_ratio * $ocv_late}]
set macro_early [expr {$macro_early_ratio * $ocv_early}]
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late $macro_late -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_check $macro_cells
set_timing_derate -early $macro_early -cell_delay $macro_cells

# slew limits, at every corner
# Data edges are held to 12% of the core period and clock edges to 6%, as the specification derives
# them from the slow corner's tables. The timer holds the clock tree's pins to the data limit, not to
# the clock-path one, so the project's own clock-slew check reads the latter from here.
set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]
