# Sign-off configuration of spdm_top release 4.2, the 1.2 GHz grade: files, modes, macros and crossings
include = "signoff/spdm_top_1200mhz.limits.toml"
design = "design.json"

[files]
synth = "build/synth/spdm_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The grade is laid out into the floorplan that the parent keeps for releases 2.1 to 4.1. Release 3.0's
# own frozen check found its pins, pin order and outline equal to those of release 2.0, whose final DEF
# make release-2.0 builds from the release commit.
[frozen]
start = "build/release_2_0/build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the parent places the block by release 3.0's pins, pin order and outline, which release 3.0's frozen check showed equal to release 2.0's"

# Release 3.0 has 51,595 placed cells, 7,633.6 um2 of cells and 29.73 mW at 1.0 GHz. The grade keeps
# within 5% of the specification's 50,000 cells and within release 2.1's cell area. Its power bound is
# release 3.0's times 1.2 plus 2%, so that the energy of one cycle grows by 2% at most.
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

# release 1.0's erasure behaviour, which the erasure run must fail
[[fault]]
patch = "tests/faults/erasure_release_1_0.patch"
command = "make erasure"
says = "FAIL  rst_n in KEYGEN / u_pmul.u_seq"

# release 4.0's fm_wdata, which keeps its word through a core reset: the run that cuts a signed
# MEASUREMENTS while fm_wdata holds d must fail
[[fault]]
patch = "tests/faults/erasure_release_4_0.patch"
command = "make erasure-signing"
says = "FAIL  rst_n with d word 0 in fm_wdata, cycle 1 / u_ctrl"

# release 4.1's digest intake, which drops a digest that starts in the cycle after its message: the
# bench's links run must fail
[[fault]]
patch = "tests/faults/digest_release_4_1.patch"
command = "bash tb/run.sh links"
says = "BENCH FAIL: links"

# release 4.1's add/subtract operand check, which three multiplier elements break: the runs at one
# and three elements must fail
[[fault]]
patch = "tests/faults/addsub_check_release_4_1.patch"
command = "make elements"
says = "FAIL  3 elements"

# the layout check's start rule applied to layouts without measurement blocks in place of those
# with them: part 1 of the bench's resets run, which plays store_start, must fail
[[fault]]
patch = "tests/faults/layout_start_rule.patch"
command = "bash tb/run.sh resets"
says = "BENCH FAIL: resets"

# the spare cells' own check, on a copy of the final layout with one spare moved and one loaded
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_fault.py move build/flow/final.def"
command = "make -o build/flow/final.def final-spares"
says = "is not at its planned place"
needs = ["build/flow/final.def"]

[[fault]]
name = "spare_loaded"
build = "python3 tests/faults/spare_fault.py load build/flow/final.def"
command = "make -o build/flow/final.def final-spares"
says = "output is loaded"
needs = ["build/flow/final.def"]

# the scan test, on a copy of the final netlist with a spare flip-flop put into a chain
[[fault]]
name = "spare_on_chain"
build = "python3 tests/faults/spare_on_chain.py build/flow/final.v"
command = "make -o build/flow/final.def final-scan"
says = "spare flops on a chain"
needs = ["build/flow/final.v"]

# the scan dump after a core reset, on release 2.0's final netlist in place of this one: its key
# register still holds the key
[[fault]]
name = "scan_dump_release_2_0"
build = "cp build/release_2_0/build/flow/final.v build/flow/final.v"
command = "make -o build/flow/final.def -o build/secret_registers.txt final-scan-dump-reset"
says = "FAIL  u_ctrl.u_keyin.key_value"
needs = ["build/release_2_0/build/flow/final.v", "build/flow/final.v", "build/flow/final.def", "build/secret_registers.txt"]
