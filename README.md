# Himachal-SPDM

Himachal-SPDM is the SPDM responder and ECDSA P-384 engine of a CXL type-3 memory
controller. It answers device attestation and session setup (SPDM 1.1) over the DOE
mailbox, keeps the transcript that its signatures cover, and signs and exchanges keys
with a P-384 point-multiply datapath built around a word-serial Montgomery multiplier.
It is hardened as one flat block, `spdm_top`, on ASAP7, with nine SRAM macros. Releases 4.0
and 4.1 run its core clock at 1.2 GHz; releases 1.0 to 3.0 ran it at 1.0 GHz.

![Layout of spdm_top](doc/layout.png)

The picture shows the final layout of release 4.1 (run 022): the L outline with the
config-space notch (hatched), the nine macros (dark), the cells coloured by unit as the legend
names them, and in magenta the four spare cells that release 4.1's metal change uses.

## Releases

| release | commit | what it is | rebuilt and signed off by |
|---|---|---|---|
| 4.1 | a4c5203 | release 4.0 with the field-memory write register erased at a core reset and at DEBUG_ENTER, made in metal on four of its spare cells | `make signoff SIGNOFF_FLAGS=--record`, then `make release` |
| 4.0 | 3a075ea | the 1.2 GHz grade of release 3.0: its RTL laid out again with the core clock at 833 ps, on its outline, pins and pin order | at the head, `make layout` rebuilds its final DEF (SHA-256 41d7a304..., the released file), and `make signoff` signs it off beside release 4.1; `make release-4.0` runs its release bars and hand-off set |
| 3.0 | 56f575e | a new layout of release 2.1's RTL with fewer cells and less power, on release 2.1's outline, pins and pin order | in a clone at 56f575e, `make signoff`, then `make release`; `make layout` there rebuilds its final DEF (tried from a clean clone: SHA-256 3ffca75c..., the released file) |
| 2.1 | dcd2eb1 | release 2.0 with the key register erased at a core reset and at DEBUG_ENTER, made in metal on its spare cells | in a clone at dcd2eb1, `make signoff`, then `make release`; `make eco-layout` there rebuilds its final DEF (tried from a clean clone: SHA-256 78f7c33d..., the released file) |
| 2.0 | a30e585 | a new layout of release 1.1's RTL, with a spare-cell pool and scan chains within clock leaves | in a clone at a30e585, `make signoff`, then `make release`; `make layout` there rebuilds its final DEF (tried from a clean clone: d0c82782..., the released file), which the head's `make release-2.0` builds for the frozen check |
| 1.1 | 904777b | the erasure ECO on release 1.0's routed layout | in a clean clone at 904777b, `make layout eco-layout`, then `make signoff` (`runs/013_release_1_1.rst`) |
| 1.0 | f35e0c1 | the first layout of the RTL | `make signoff` in a clone at f35e0c1 (`runs/010_release.rst`) |

Each release's own commit holds its patches, stages and configuration. The head holds release
4.0's and release 4.1's, and builds of the others only release 2.0's final layout, whose pins,
pin order and outline release 4.0's frozen check reads. The sections below on releases 4.0 to
1.0 describe them as they were made.

## Release 4.1

Release 4.1 is release 4.0 with the control's field-memory write register `fm_wdata` written
with zero at every core reset of the specification's minimum length and at DEBUG_ENTER's key
clear (interface document, "Erasure"). Up to release 4.0 a core reset in the two cycles in
which that register held a word of d or of a nonce or ephemeral key left the word within reach
of the scan chains after the CLEAR. The change is made in metal alone on release 4.0's routed
database, by release 2.1's method: `eco/rtl.patch` holds the RTL change for the copy that
sign-off proves the netlist against, `scripts/metal_eco_plan.py` finds the nets by function in
release 4.0's final netlist and writes the committed connection list `eco/metal_change.csv`,
and two layout stages apply it and route only the nets that it changes. Four spare cells make
the erase condition and its complement and force fm_wdata's enable tree, so that the change
stays off every data path (implementation chapter, "Metal change of release 4.1"). No cell is
added, removed, resized or moved, and the base layers, pins, pin order, outline, clock tree and
M8 and M9 grid are release 4.0's. `signoff/spdm_top_1200mhz_eco.toml` signs it off on the
grade's limits, with its frozen check against release 4.0's final DEF, which `make layout`
builds at the head.

The bench's open gaps are closed with it: a run that resets the block in each cycle in which
fm_wdata holds a word of d, k or k_e, which fails on release 4.0 and passes on 4.1, the scan
dumps with their reset in such a cycle, the key link's single-cycle cases and a second
DEBUG_ENTER (`key_edges`), a bit-exact signature with a vault key taken in the first cycle
after a reset (`make test-long`), one key-wait task, every sign-off run at 832 ps within 50,000
cycles, the control-output check gated by each output's own reset, and proofs for the two
mutant survivors that rested on assertions (verification document). A reviewer who had no part
in the change worked its cases through first (design review, "Review of the fm_wdata
erasure"); one finding stays open: a core reset during a KEY_EXCHANGE's DHE message can leave a
word of the shared secret in two other registers without a reset, which the integration notes'
scan rule now covers.

Release 4.1's figures are release 4.0's but for the change: setup +19.8 ps at SS and hold
+11.8 ps at FF, 50,518 placed cells of 7,790.5 µm², 33.20 mW, and no path through the four
spares within 60 ps of its bound.

From a clean clone of a4c5203, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS of
both `spdm_top_1200mhz` and `spdm_top_1200mhz_eco` with every own check of both layouts passing
(26 of 26 steps, 70 minutes), and `make release` ran `signoff run --release` on release 4.1
(SIGNOFF PASS), the full-length scan dumps with the vault's key after a core reset that meets
d in fm_wdata and after DEBUG_ENTER (117 of 117 each), the hand-off set with its abstract and
GDS notch checks, release 4.0's views beside it (the abstract LEF the same file, so also
release 3.0's and 2.0's) and a second GDS with the same SHA-256 (acdabb72...)
(`runs/022_release_4_1.rst`). Release 4.1's final DEF has the SHA-256 b66e6c92..., and release
4.0's, rebuilt in the same run, 41d7a304..., the released file.

## Earlier releases

**Release 4.0** (`runs/021_release_4_0.rst`) is the 1.2 GHz grade of release 3.0: its RTL laid
out again with the core clock at 833 ps on release 3.0's outline, pins and pin order, with
stage uncertainty of 180 ps in the multiplier's repair, clock gates on the transcript store,
hold repair keeping 15 ps of setup, SLVT cells in the ECO's setup repair and M6 straps in the
gaps of the mesh pairs. It had 50,518 placed cells, 7,790.5 µm² and 33.20 mW, with setup
+19.8 ps and hold +11.8 ps, and was signed off with SIGNOFF PASS and `--release` from a clean
clone of 3a075ea. Its final DEF's SHA-256 is 41d7a304..., which `make layout` at the head
rebuilds.

**Release 3.0** (`runs/019_release_3_0.rst`) laid out release 2.1's RTL again with fewer
cells and less power: clock gates on the response assembler's registers, a placer that keeps
none of its repair cells, delay cells for hold repair alone and 40 ps of setup in hand in every
repair, from an account of release 2.1's cells and power (run 018). It had 51,595 placed cells,
7,633.6 µm² of cells and 29.73 mW at 1.0 GHz, with setup +86.4 ps and hold +11.7 ps, and was
signed off with SIGNOFF PASS and `--release`. `make layout` in a clean clone of 56f575e still
gives its final DEF (SHA-256 3ffca75c..., tried for release 4.0).

**Release 2.1** (`runs/017_release_2_1.rst`) erased the key register at every core reset of
the specification's minimum length and at DEBUG_ENTER, flushed the key slice and shut the key
link in the debug state (design review E2 and the key register's part of E3). It was made in
metal alone on release 2.0's routed database, with 104 of its spare cells and 223 nets
rerouted, and signed off with SIGNOFF PASS for both configurations and with `--release`.

**Release 2.0** (`runs/016_release_2_0.rst`) laid out release 1.1's RTL again with a pool of
1,174 spare cells placed before global placement from a committed plan, and with the scan
chains stitched again by clock leaf after the tree, which took the hold buffers from 3,023 to
1,658. It kept release 1.1's pins, pin order and outline and its abstract byte for byte.

**Release 1.1** (`runs/013_release_1_1.rst`) added the erasure of every secret but the key
register after a request, as a functional ECO on release 1.0's routed layout. One weakness of
its sign-off: the frozen check's exceptions for the 213 removed cells were written by the ECO
stage that the check judged.

**Release 1.0** (`runs/010_release.rst`) is the first layout, signed off with SIGNOFF PASS and
`--release`, with its hand-off set and the integration notes (`doc/integration.rst`).

## Targets and results

Release 4.1's figures are from its release run, run 022, and release 4.0's from run 021, both
against the grade's limits; release 3.0's from run 019, against the limits at 1.0 GHz. Releases
2.1, 2.0, 1.1 and 1.0 are in runs 017, 016, 013 and 010. Timing rests on
the SRAMs' typical-only views, derated, so every figure that touches a macro is an estimate.

| target (specification, or the release's goal) | release 4.1, run 022 | release 4.0, run 021 | release 3.0, run 019 |
|---|---|---|---|
| `clk` at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty: 1.2 GHz (833 ps) from release 4.0, 1.0 GHz before | setup +19.8 ps (TT +86.3, FF +118.0), TNS 0, on `sha_dig_valid` into the digest's clock gates; +60.2 ps through the four spares | setup +19.8 ps (TT +85.2, FF +118.1), TNS 0, on `sha_dig_valid` into the digest's clock gates | setup +86.4 ps (TT +186.0, FF +237.1), TNS 0 |
| `ring_clk` 250 MHz, 120 ps setup uncertainty | met in every mode and corner | met in every mode and corner | met in every mode and corner |
| scan shift 100 MHz | setup +514.9 ps at SS | setup +514.9 ps at SS | setup +808.2 ps at SS |
| hold at FF, 10 ps uncertainty | +11.8 ps (SS +32.2, TT +19.2); +113.8 ps through the four spares | +11.8 ps (SS +32.2, TT +19.2) | +11.7 ps (SS +35.8, TT +20.3) |
| port budgets from the mean clock arrival | met; port registers 6.5 ps from the mean | met; port registers 6.6 ps from the mean | met; port registers 8.6 ps from the mean |
| slew: data 100 ps and clock paths 50 ps from release 4.0, 120 ps and 60 ps before | 87.9 ps data, 41.0 ps on the clock trees at SS (sign-off's parasitics) | 87.9 ps data, 41.0 ps on the clock trees at SS (sign-off's parasitics) | 113.4 ps data, 50.3 ps on the clock trees at SS (sign-off's parasitics) |
| about 50,000 placed cells; releases 3.0 and 4.0: at most 52,500 | 50,518 placed cells, 1,174 of them spares, 4 of those in use | 50,518 placed cells, 1,174 of them spares (39,118 synthesized) | 51,595 placed cells, 1,174 of them spares (40,148 synthesized) |
| cell area without fill and taps; releases 3.0 and 4.0: at most 7,846.49 µm² | 7,790.5 µm² | 7,790.5 µm² | 7,633.6 µm² |
| power on the bench's workload; release 4.0: at most 36.4 mW at 1.2 GHz, release 3.0: 30.5 mW at 1.0 GHz | 33.20 mW, 18.80 mW of it in the macros (estimate) | 33.20 mW, 18.80 mW of it in the macros (estimate) | 29.73 mW, 15.91 mW of it in the macros (estimate) |
| multiplier issue interval, 170 cycles at 2 elements (340 element-cycles) | 166 cycles (332) for p and n, in 41,020 cycles at 832 ps | 166 cycles (332) for p and n | 166 cycles (332) for p and n |
| scalar multiplication within 1.5 M cycles | 1,162,941 cycles | 1,162,941 cycles | 1,162,941 cycles |
| KEY_EXCHANGE within 5 ms | 3,567,009 cycles (2.97 ms) | 3,567,009 cycles (2.97 ms) | 3,567,009 cycles (3.57 ms) |
| ladder step, at most 3,400 cycles | 2,847 cycles | 2,847 cycles | 2,847 cycles |
| no register of the trace keeps a secret after a request | erasure check 814 of 814 on the patched copy, fm_wdata zero after every reset that met a word of d, k or k_e; scan dumps after a core reset that meets d in fm_wdata and after DEBUG_ENTER 117 of 117 each, also at full length | erasure run 182 of 182; scan dumps after a core reset and after DEBUG_ENTER 116 of 116 each, also at full length; key register and slice read zero after both | erasure run 182 of 182; scan dumps after a core reset and after DEBUG_ENTER 116 of 116 each, also at full length; key register and slice read zero after both |
| no multiplier register over 24 loads | 22 at most | 22 at most | 22 at most |
| multiplier stage slacks within 80 ps | 57.1 ps spread (st1 183.8 to st5 240.9 ps) | 57.1 ps spread (st1 183.8 to st5 240.9 ps) | 56.2 ps spread (st1 346.9 to st5 403.1 ps) |
| SLVT at most 32% of cells | 0.9% | 0.9% | 0.5% |
| starting utilization 54% | 53.2% over the frozen L (release 4.0's placement) | 53.2% over the frozen L (63.3% as laid out) | 53.7% over the frozen L (62.5% as laid out) |
| L outline, 1.6:1 box, fixed at RTL freeze | release 4.0's base layers, pins, pin order, outline, clock tree and M8 and M9 grid, 0 changes in the frozen check against release 4.0's final DEF | release 3.0's pins, pin order and outline, 0 changes in the frozen check against release 2.0's final DEF | release 2.1's pins, pin order and outline, 0 changes in the frozen check against release 2.0's final DEF |
| routing on M1 to M7, M8 and M9 for power | met; no router violation, no DRC marker beyond a stock block's | met; no router violation, no DRC marker beyond a stock block's | met; no router violation, no DRC marker beyond a stock block's |
| static IR drop 3% per rail; per SRAM 1.8 mW from release 4.0, 1.5 mW before | 1.00% VDD, 0.95% VSS (estimate) | 1.00% VDD, 0.95% VSS (estimate) | 2.53% VSS, 1.89% VDD (estimate) |
| coverage 90% of lines and branches | 98.1% of lines, 96.3% of branches, on the patched RTL | 98.1% of lines, 96.3% of branches | 98.1% of lines, 96.3% of branches |
| mutants 85% and 70% caught | 26 of 30 (86.7%), 19 of 20 in control logic (95%), drawn on the patched RTL | 26 of 30 (86.7%), 19 of 20 in control logic (95%), drawn on the head's RTL | 26 of 30 (86.7%), 19 of 20 in control logic (95%), drawn on the head's RTL |
| spare pool of about 2%, unused | 1,174 spares (2.3%), 4 used by the metal change, the rest at their planned places | 1,174 spares (2.3%), none used, at their planned places | 1,174 spares (2.3%), none used, at their planned places |
| release 4.1: metal only, at most 0 cells added, removed, moved or resized, and no more nets rerouted than the change list changes | 0, 0, 0 and 0; 10 nets rerouted, the list's 10 | n/a | n/a |
| sign-off at both corners, both modes | SIGNOFF PASS with --record and with --release, beside release 4.0's SIGNOFF PASS; every own check passed | SIGNOFF PASS with --record and with --release; every own check passed | SIGNOFF PASS with --record and with --release; every own check passed |

## Status

Release 4.1 is signed off and released, and release 4.0 still rebuilds and signs off at the
head. The RTL of `rtl/` is release 2.1's, unchanged since then, and release 4.1's RTL is that
with `eco/rtl.patch`. `tb/pending` is empty. The outline is 207.468 x 129.600 um, which the
specification's limits hold as a goal.

Open or thin, as the records say:

- A core reset during a KEY_EXCHANGE's DHE message can leave a word of the shared secret in the
  control's `feed_data` or the assembler's `pass_data`, which have no reset, until a later
  KEY_EXCHANGE; the review of release 4.1 found it (design review H1), release 4.1 does not
  change it, and no test covers it. The parent keeps scan locked after such a reset
  (integration notes, "Changes from release 4.0").
- The key clear's half of release 4.1's change never acts on a reachable state, since
  DEBUG_ENTER is taken only when fm_wdata already reads zero (design review H5).
- Release 4.0's cell area is 56 µm² under its goal of 7,846.49 µm², its placed cells 1,982
  under 52,500, and its starting utilization 53.2% against 54%, within the check's one point
  by 0.2. Gates on the control unit or the point multiplier as well would take the netlist
  to about 52.7%, below the check's bound; the mailbox would leave about 53.0% (run 021).
- The grade's setup margin rests on the ECO: before it, the key input's skid registers still
  missed by a few picoseconds in every trial, and the ECO's setup repair closes them with SLVT
  cells. Hold at FF is +11.8 ps against the flow's 10 ps in hand.
- The clock tree is 18.6 ps shorter at SS than release 3.0's (mean register arrival of `clk`
  187.3 ps against 205.9 ps), so the parent must take release 4.0's timing views and align its
  registers again. A neighbour left at release 3.0's alignment would leave the link inputs
  1.2 ps of their setup at SS (integration notes, "Changes from release 3.0").
- Every sign-off run of the bench is at 832 ps. `reset_min`, `transcript` and `debug` come
  within 4.1% of 50,000 cycles there (`transcript` within 863), because each run loads the block
  through the 250 MHz ring (verification document, "Bench runs at the grade clock").
- Sign-off takes twelve bench runs at most, and every run stays within 50,000 cycles, so
  `resets` runs in two parts and the erasure run, in five parts, and `key_edges` run only in the
  project's erasure check, which sign-off's gate-level repeat does not reach (verification
  document, "Sign-off testbench").
- The datapath keeps the cut program's words until the CLEAR after a core reset ends, and scan
  must stay locked while a key is loaded outside the debug state (interface document,
  "Erasure").
- The fm_wdata runs cut 38 of the cycles that hold a word of d, k or k_e: all of them in a
  signed MEASUREMENTS and in KEYGEN, and the first and last in a KEY_EXCHANGE's SIGN, whose other
  22 are the same steps (verification document, "Resets while fm_wdata holds a secret").
- The SRAMs have only typical timing and no power views of their own, so timing, power and
  drop figures that involve them are estimates.
- The DRC deck is run on 55 of the die's 273 windows per run; the other windows were not
  checked.
- Four mutants of the over-all draw survive the bench (26 of 30 caught), and one control
  mutant. All five are settled by proofs (`make formal`). For two of them the proofs assume
  what only assertions in the RTL hold, which every bench run exercises but nothing proves
  (`doc/verification.rst`).
- The Liberty views read input hold about 7 to 16 ps better than flat timing
  (`doc/integration.rst`, read-back).
- An abort waits for a running point-multiply program to end, up to about 1.03 ms at 1.2 GHz.

## Building and testing

The test command is

    make ci

`.ci/run` calls it on a clean clone. It makes release 4.1's patched copies, then runs the
function checks followed by the flow beside the short checks, and prints each group's log in
turn; on a clean clone of 0e2b528 with an empty HOME it took 14 min 49 s. Every check runs in CI, in `make signoff` or in `make release`; the
times below are those of CI on a clean clone of 2580db7 with an empty HOME, and the release run's
(run 022):

| check | where | time |
|---|---|---|
| the sign-off command's lock, design, bench, coverage and mutant checks (`make function`), and the same on release 4.1's patched copies (`make eco-function`) | CI | 161 s, 185 s |
| the reference model's checks (`make model`) | CI | 10 s |
| the datapath's unit test (`make unit-pmul`) | CI | 123 s |
| the proofs that settle surviving mutants, on `rtl/` and on the patched RTL (`make formal`, `eco-formal`), and those of the add/subtract unit's operand checks at 1, 2 and 3 elements | CI, signoff | 64 s, 55 s before the latter; 11 min 38 s by hand at 9040097 |
| the bench's reset runs from random and unknown start states (`make reset-random`) | CI | 41 s |
| the bench's datapath and control runs on builds with one and three multiplier elements (`make elements`) | CI | 216 s by hand at 9040097, on three threads |
| the register trace against the interface document's table (`make secret-list`) | CI, signoff | 3 s |
| the scan dump's 64-bit run search on its planted dump (`make scan-dump-planted`) | CI, signoff | 1 s |
| the erasure check on the patched copies: the erasure run's five parts, `key_edges` and the fm_wdata runs with the register checks (`make eco-erasure`) | CI, signoff | 586 s |
| synthesis and layout through detailed placement, with the stage checks (`make place`) | CI | 15 s |
| the spare-cell plan written again and compared (`make spare-plan`) | CI | 2 s |
| an abstract of the placed database and its check (`make check-abstract`) | CI | 1 s |
| equivalence of the placed netlist with the RTL (`make equivalence`) | CI | 8 s |
| the sign-off command's early check on the placed DEF (`make signoff-early`) | CI | 44 s |
| floorplan, scan and starting-utilization checks (`make check-floorplan`, `final-floorplan`, `eco-final-floorplan`) | CI, signoff | 5 s |
| multiplier fanout and stage spread (`make check-multiplier`, `final-multiplier`, `eco-final-multiplier`) | CI, signoff | 14 s |
| SLVT share (`make check-slvt`, `final-slvt`, `eco-final-slvt`) | CI, signoff | under 1 s |
| four-state reset check (`make xprop`, `final-xprop`, `eco-final-xprop`) | CI, signoff | 2 s |
| release 4.0's layout to GDS (`make layout`) | CI, signoff | 49 s |
| release 4.1's change list found again in release 4.0's netlist (`make metal-change`) | CI, signoff | 4 s |
| release 4.1's layout (`make eco-layout`) and its connection check (`make eco-final-connections`) | CI, signoff | 22 s, 3 s |
| release 2.0's final DEF from a30e585, for release 4.0's frozen check | signoff | see run 022 |
| the sign-off command's whole run on release 4.0 and on release 4.1 (`make signoff-run`, `eco-signoff-run`) | signoff | see run 022 |
| scan shift through every chain (`make final-scan`, `eco-final-scan`) | signoff | see run 022 |
| clock slew at every pin of both trees (`make final-clock-slew`, `eco-final-clock-slew`) | signoff | see run 022 |
| spare cells against their plan (`make final-spares`, `eco-final-spares`) | signoff | see run 022 |
| the erasure check on `tb/` and `rtl/` (`make erasure`) | signoff | see run 022 |
| scan dumps after a core reset that meets d in fm_wdata and after DEBUG_ENTER (`make final-scan-dump`, `eco-final-scan-dump`) | signoff | see run 022 |
| the release bars on release 4.1 (`signoff run --release`) | release | see run 022 |
| full-length scan dumps with the vault's key (`make eco-final-scan-dump-vault`) | release | see run 022 |
| the hand-off set with the Liberty read-back, pin table, GDS notch check and manifest (`make handoff`) | release | see run 022 |
| release 4.0's views against release 4.1's (`make compare-views-4.0`) | release | see run 022 |
| the GDS built a second time and compared (`make gds-repeat`) | release | see run 022 |

Other targets:

| target | what it does |
|---|---|
| `make signoff` | release 2.0's final DEF for release 4.0's frozen check, release 4.0's layout and release 4.1's metal change to GDS, then the sign-off command on both configurations beside every own check of the table; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | after `make signoff` on the same build: release 4.1's release bars into `build/signoff/release`, its full-length scan dumps, its hand-off set in `build/eco/views`, release 4.0's views in `build/views` beside it and its repeated GDS |
| `make release-4.0` | release 4.0's release bars, scan dumps, hand-off set in `build/views`, release 2.0's views beside it and its repeated GDS |
| `make eco-sources`, `make eco-synth` | the patched copies of the RTL and bench in `build/eco`, and their synthesis |
| `make eco-layout-picture` | `doc/layout.png` from release 4.1's final layout, with the spares that its change uses marked |
| `make cell-account` | after `make signoff`: release 4.0's final layout's cells, area and power by kind of cell, and the registers' clock-pin power |
| `make release-2.0`, `make views-2.0` | release 2.0's final layout and its views, built from a30e585 in a worktree at `build/release_2_0` |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC of release 4.0 in `build/views/`, with the abstract checked |
| `make layout-picture` | `doc/layout.png` from release 4.0's final layout, with the spare cells marked |
| `make path-table` | setup endpoints by class at SS in the functional mode on the final layout and its own extraction, into `build/path_table.rst`; `LAYOUT_DEF`, `SPEF`, `LIBERTY_DIR` (a sign-off run folder) and `CONSTRAINTS` time another layout as it stands |
| `make path-table-synth` | the same table for the synthesized netlist, with ideal clocks and no wires |
| `make test-long` | full-length runs against the model: KEY_EXCHANGE, signed MEASUREMENTS (one with the vault key taken in the first cycle after a reset), every scenario and every datapath vector |

The project needs these, all installed on the machine:

- the team's tools for synthesis, layout, simulation and equivalence, which
  [tools/README.rst](tools/README.rst) names with their versions and the steps they run
- OpenROAD, with the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`)
- Verilator
- Yosys with `read_slang` built in, for the register trace
- SymbiYosys with `yosys-abc`, for the proofs
- KLayout's Python module, for the GDS scripts
- Python 3, git and GNU make
- the `signoff` command, which is the project's sign-off (only its SIGNOFF PASS counts as
  signed off)

The drop maps of the implementation chapter (`scripts/drop_map.py`) also need matplotlib, numpy
and pandas. No target or CI step runs that script, and matplotlib is not installed on the machine.

`.ci/run` looks for each command that `make ci` calls before it starts. The clock-slew check
(`scripts/check_clock_slew.tcl`) is the project's own, because the SDC limits clock-path slew
and the sign-off command times clock-tree pins against the data limit only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/files.f` lists it in order |
| `sim/` | behavioural models of the three macros and of the clock-gate cell |
| `tb/` | the self-checking top-level bench (twelve runs), locked, and the open-item list `tb/pending` |
| `model/` | the reference model (Python): P-384, the microprograms, SPDM |
| `tests/` | the model's checks, unit tests, the four-state, scan, erasure and scan-dump checks, the sign-off fault (`tests/faults/`), vectors (`tests/cases/`) and published values (`tests/fixtures/`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages, from floorplan to the final database and views |
| `scripts/` | the project's own checks, reports, hand-off scripts and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the specification (`spec.rst` and its chapters), the interface, the design review, the verification plan, the integration notes and the generated pin table |
| `runs/` | the run table and a record of each run that decided something |
