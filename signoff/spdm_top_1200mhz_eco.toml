# Sign-off configuration of spdm_top release 4.1: fm_wdata erased at a core reset and at DEBUG_ENTER,
# made in metal on the spare cells of release 4.0's routed layout
include = "signoff/spdm_top_1200mhz.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/spdm_top.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Only metal changes: the base layers, the pins and outline, the clock tree and the top power grid
# stay as release 4.0 has them. make layout builds release 4.0's final DEF at the head.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on release 4.0's spares: no cell, pin or tree changes, and the M8 and M9 grid stays"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that eco/metal_change.csv changes (make metal-change reports the count)
[[goal]]
figure = "nets_rerouted"
max = 10

# release 4.0's bounds
[[goal]]
figure = "placed_cells"
max = 52500

[[goal]]
figure = "power_mw"
max = 36.4

[[goal]]
figure = "cell_area_um2"
max = 7846.49

# modes
[[mode]]
name = "func"
sdc = ["constraints/spdm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spdm_top_shift.sdc"]

# SRAM macros, with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# scan ports, and every port in shift, as the SDC budgets them
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# port drivers and loads
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "doe_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# crossings between ring_clk and clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each reaching only the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.ring_req", "u_ring.u_agent.core_ack", "u_core_rst_sync.stage2", "u_ring_rst_sync.stage2"]
reason = "four-phase request and acknowledge of the register ring, and each synchronized reset passed to the other side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.held_write", "u_ring.u_link.held_addr", "u_ring.u_link.held_wdata", "u_ring.u_agent.held_rdata", "u_ring.u_agent.held_error"]
reason = "held request and response data, stable while the synchronized request or acknowledge is up"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# switching activity of the workload run
[power]
workload = "test=workload,period_ns=0.832"

# the connection check, on a copy of the change's final layout with one connection more than the list
[[fault]]
name = "connection_not_listed"
build = "python3 tests/faults/metal_connection.py build/eco/flow/final.def"
command = "make -o build/eco/flow/final.def -o build/flow/final.def eco-final-connections"
says = "made but not listed"
needs = ["build/eco/flow/final.def", "build/flow/final.def"]

# the spare cells' own check, on a copy of the change's final layout with one unused spare moved
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_fault.py move build/eco/flow/final.def"
command = "make -o build/eco/flow/final.def eco-final-spares"
says = "is not at its planned place"
needs = ["build/eco/flow/final.def"]

# the erasure check's run that cuts a signed MEASUREMENTS while fm_wdata holds d and k, with release
# 4.0's control in the copy's RTL, whose fm_wdata keeps its word through a core reset
[[fault]]
name = "erasure_release_4_0"
build = "cp rtl/spdm_ctrl.sv build/eco/rtl/spdm_ctrl.sv"
command = "make -o build/eco/files.f -o build/eco/secret_registers.txt eco-erasure-signing"
says = "FAIL  rst_n with d word 0 in fm_wdata, cycle 1 / u_ctrl"
needs = ["build/eco/files.f", "build/eco/rtl", "build/eco/tb", "build/eco/secret_registers.txt"]

# the scan dump after a core reset that meets a word of d in fm_wdata, on release 4.0's final netlist
# in place of this one: its fm_wdata keeps the word
[[fault]]
name = "scan_dump_release_4_0"
build = "cp build/flow/final.v build/eco/flow/final.v"
command = "make -o build/eco/flow/final.def -o build/eco/secret_registers.txt eco-final-scan-dump-reset"
says = "FAIL  u_ctrl.fm_wdata"
needs = ["build/flow/final.v", "build/eco/flow/final.v", "build/eco/flow/final.def", "build/eco/secret_registers.txt", "build/eco/files.f", "build/eco/rtl", "build/eco/tb"]
