# Himachal-SPDM

Himachal-SPDM is the SPDM responder and ECDSA P-384 engine of a CXL type-3 memory
controller. It answers device attestation and session setup (SPDM 1.1) over the DOE
mailbox, keeps the transcript that its signatures cover, and signs and exchanges keys
with a P-384 point-multiply datapath built around a word-serial Montgomery multiplier.
It is hardened as one flat block, `spdm_top`, on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Layout of spdm_top](doc/layout.png)

The picture shows the final layout of round 7: the L outline with the config-space notch blocked
(hatched), the nine macros (dark), and the cells coloured by unit.

## Targets and results

Figures are from sign-off round 7 (`runs/007_signoff_rounds.rst`), a clean `make signoff`
of commit 6babba0's RTL with the flow of commit bcdcc4d, unless the row names another run.
Round 8, the same `make signoff` run from the checkout at commit 6973dc1, gave the same
figures with the lock check passing.
Timing rests on the SRAMs' typical-only views, derated, so every figure that touches a macro
is an estimate.

| target (specification) | measured | run |
|---|---|---|
| `clk` 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +56.7 ps (TT +177.3, FF +232.3), TNS 0 | round 7 |
| `ring_clk` 250 MHz, 120 ps setup uncertainty | met in every mode and corner | round 7 |
| scan shift 100 MHz | setup +744.1 ps at SS | round 7 |
| hold at FF, 10 ps uncertainty | +9.1 ps (SS +26.7, TT +14.8) | round 7 |
| port budgets from the mean clock arrival | met; port registers 3.5 ps from the mean, skew 12.4 ps | round 7 |
| about 50,000 placed cells, nine SRAM macros | 46,326 placed cells (40,555 synthesized), nine macros | round 7 |
| multiplier issue interval, 170 cycles at 2 elements (340 element-cycles) | 166 cycles (332) for p and n | bench `test=modmul`, round 7 |
| scalar multiplication within 1.5 M cycles | 1,162,941 cycles, the same for every scalar | bench `test=workload`, round 7 |
| KEY_EXCHANGE within 5 ms | 3,566,677 cycles (3.57 ms) of point multiplication | bench `test=workload`, round 7 |
| ladder step, at most 3,400 cycles | 2,847 cycles for bit 0 and bit 1 | bench `test=ladder`, round 7 |
| no multiplier register over 24 loads | 22 at most | `scripts/check_multiplier.tcl`, round 7 |
| multiplier stage slacks within 80 ps | 69.9 ps spread | `scripts/check_multiplier.tcl`, round 7 |
| SLVT at most 32% of cells | 0.1% | `scripts/check_slvt.py`, round 7 |
| starting utilization 54% | 53.9% over the L (60.3% as laid out) | round 7 |
| L outline, 1.6:1 box | 207.468 x 129.600 um die, upper-right quarter blocked | round 7 |
| routing on M1 to M7, M8 and M9 for power | met; no router violation, no DRC marker beyond a stock block's | round 7 |
| static IR drop 3% per rail, 1.5 mW per SRAM | 2.74% (estimate: SRAM power from the specification) | round 7 |
| coverage 90% of lines and branches | 97.9% of lines, 95.9% of branches | round 7 |
| mutants 85% and 70% caught | 26 of 30 (86.7%), 18 of 20 in control logic (90%) | round 7 |
| sign-off at both corners, both modes | SIGNOFF PASS; own checks 6 passed, 0 failed | rounds 7 and 8 |

## Status

The design is signed off. Round 8, a clean `make signoff` from the checkout at commit
6973dc1, gave SIGNOFF PASS (29 checks passed, the lock among them), and the project's own
checks (utilization and floorplan targets, SLVT share, the multiplier's fanout and stage
spread on the routed database, the four-state reset check on the synthesized and final
netlists, and the scan shift through all eight chains) passed. `signoff/pending` is empty.
The RTL is frozen at commit 6babba0 and the outline at 207.468 x 129.600 um
(`doc/spec.rst`, "RTL freeze").

Open or thin, as the records say:

- The margins are small: hold at FF is +9.1 ps and the IR drop 2.74% against 3%.
- The SRAMs have only typical timing and no power views of their own, so timing and drop
  figures that involve them are estimates.
- The DRC deck is run on 55 of the die's 273 windows per run; two further draws found
  nothing, and the other windows were not checked.
- The block is about 20% under the 50,000-cell estimate at two multiplier elements; three
  elements would miss the throughput limit (`runs/element_count.rst`).
- An abort waits for a running point-multiply program to end, up to about 1.24 ms.
- The SDC sets no clock-path slew limit, so no clock-slew script of our own runs.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis and the layout
through detailed placement (stopping on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the
placed netlist against the RTL, the sign-off command's early check on the placed DEF,
the reference model's checks, the four-state reset check and the floorplan, scan,
multiplier and SLVT checks. `.ci/run` calls it on a clean clone.

Other targets: `make signoff` (every stage from a clean checkout to GDS, the whole
sign-off and the project's own scripts), `make views` (GDS, LEF, Liberty per corner,
netlist, SPEF and SDC in `build/views/`), `make test-long` (a full KEY_EXCHANGE and a
signed MEASUREMENTS end to end against the model) and `make model`.

The project needs the machine's EDA tools and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the installed `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Which tool runs each step,
with versions, is in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/files.f` lists it in order |
| `sim/` | behavioural models of the three macros and of the clock-gate cell |
| `tb/` | the self-checking top-level bench (twelve runs) |
| `model/` | the reference model (Python): P-384, the microprograms, SPDM |
| `tests/` | the model's checks, unit tests, the four-state and scan checks, vectors (`tests/cases/`) and published values (`tests/fixtures/`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages, from floorplan to the final database and views |
| `scripts/` | the project's own checks and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`spec.rst` and its chapters), the interface, the design review |
| `runs/` | the run table and a record of each run that decided something |
