# Himachal-SPDM

Himachal-SPDM is the SPDM responder and ECDSA P-384 engine of a CXL type-3 memory
controller. It answers device attestation and session setup (SPDM 1.1) over the DOE
mailbox, keeps the transcript that its signatures cover, and signs and exchanges keys
with a P-384 point-multiply datapath built around a word-serial Montgomery multiplier.
It is hardened as one flat block, `spdm_top`, on ASAP7, with nine SRAM macros. Releases 4.0
to 4.2 run its core clock at 1.2 GHz; releases 1.0 to 3.0 ran it at 1.0 GHz.

![Layout of spdm_top](doc/layout.png)

The picture shows the final layout of release 4.2 (run 023): the L outline with the
config-space notch (hatched), the nine macros (dark), the cells coloured by unit as the legend
names them, and in magenta the 1,174 unused spare cells.

## Releases

| release | commit | what it is | rebuilt and signed off by |
|---|---|---|---|
| 4.2 | c86f151 | the RTL of `rtl/`, which now holds release 4.1's change and mends the digest intake and the add/subtract operand check, laid out again on release 4.0's outline, pins and pin order | `make signoff SIGNOFF_FLAGS=--record`, then `make release` |
| 4.1 | a4c5203 | release 4.0 with the field-memory write register erased at a core reset and at DEBUG_ENTER, made in metal on four of its spare cells | in a clone at 425437c, `make signoff SIGNOFF_FLAGS=--record`, then `make release`; `make layout eco-layout` there rebuilds its final DEF (b66e6c92..., run 022) |
| 4.0 | 3a075ea | the 1.2 GHz grade of release 3.0: its RTL laid out again with the core clock at 833 ps, on its outline, pins and pin order | in a clone at 425437c, `make layout` rebuilds its final DEF (SHA-256 41d7a304..., the released file, rebuilt again in run 023's session), and `make signoff` signs it off beside release 4.1; `make release-4.0` there runs its release bars and hand-off set |
| 3.0 | 56f575e | a new layout of release 2.1's RTL with fewer cells and less power, on release 2.1's outline, pins and pin order | in a clone at 56f575e, `make signoff`, then `make release`; `make layout` there rebuilds its final DEF (tried from a clean clone: SHA-256 3ffca75c..., the released file) |
| 2.1 | dcd2eb1 | release 2.0 with the key register erased at a core reset and at DEBUG_ENTER, made in metal on its spare cells | in a clone at dcd2eb1, `make signoff`, then `make release`; `make eco-layout` there rebuilds its final DEF (tried from a clean clone: SHA-256 78f7c33d..., the released file) |
| 2.0 | a30e585 | a new layout of release 1.1's RTL, with a spare-cell pool and scan chains within clock leaves | in a clone at a30e585, `make signoff`, then `make release`; `make layout` there rebuilds its final DEF (tried from a clean clone: d0c82782..., the released file), which the head's `make release-2.0` builds for the frozen check |
| 1.1 | 904777b | the erasure ECO on release 1.0's routed layout | in a clean clone at 904777b, `make layout eco-layout`, then `make signoff` (`runs/013_release_1_1.rst`) |
| 1.0 | f35e0c1 | the first layout of the RTL | `make signoff` in a clone at f35e0c1 (`runs/010_release.rst`) |

Each release's own commit holds its patches, stages and configuration. The head holds release
4.2's, and builds of the others only release 2.0's final layout, whose pins, pin order and
outline the frozen check reads. Release 4.1's metal change stays in the tree outside the build
and CI, and runs at commit 425437c: its patches and change list in `eco/`, its stages
`flow/metal_eco.tcl` and `flow/metal_finish.tcl`, its generator and checks
`scripts/metal_eco_plan.py`, `scripts/check_metal_change.py`, `scripts/eco_design.py` and
`tests/faults/metal_connection.py`, and its configuration `signoff/spdm_top_1200mhz_eco.toml`.
The sections below on releases 4.1 to 1.0 describe them as they were made.

## Release 4.2

Release 4.2 takes release 4.1's change into `rtl/` and `tb/`, so that the RTL in `rtl/` is the
block's function, and mends two faults of release 4.1's RTL that a test at the ports found.
The block is laid out again from that RTL with release 4.0's flow and settings, on release
4.0's outline, pins and pin order, which sign-off's frozen check holds against release 2.0's
final DEF.

- **Digest right after its message.** After a core reset or RESTORE, a digest whose first beat
  came in the cycle right after `sha_msg_last` was taken was dropped, because the transcript
  store sees that event one cycle late. The lock job or the signed request then waited forever.
  The digest intake now judges a beat in that cycle as the event says, and likewise starts a
  new frame on a beat right after a one-beat message (mailbox chapter, "Digests"). The bench's
  `links` run locks the store with digests from the next cycle after a core reset, also with a
  one-beat blocks message, and part 1 of `resets` aborts a signed MEASUREMENTS and sends
  another in the debug state with its digest from the next cycle. Both fail on release 4.1's
  RTL, which the planted fault `digest_release_4_1` shows in every sign-off.
- **Add/subtract check at three elements.** The RTL's check that no b operand word comes
  before its a word stopped the simulator at three multiplier elements, where the unit still
  pairs its words right. It is replaced by checks of what the pairing needs, proved at one, two
  and three elements (`make formal`), and `make elements` runs the bench's datapath and control
  runs on builds with one and three elements, with the figures that follow from the element
  count. The synthesized netlist is the same file with either check.

The reset runs now take the core reset's minimum length from the clock, nine periods of the
run's `period_ns`, so at 832 ps the ring side sees some core resets at a single `ring_clk`
edge, the case that the minimum is derived for. Every run passed as before.

In a clean clone, `make signoff SIGNOFF_FLAGS=--record` at 066d89d rebuilt the final DEF
(SHA-256 daa9cd35...) and passed every check of the sign-off command but `faults`, and every
own check but `formal`. Two planted faults ran out of time in the erasure check's slow bench
build, one fault's expected line lacked a space, and one proof had no answer within its limit
on the loaded machine. After the two fixes (638a7c8, c86f151), `make release` in the same
clone ran `signoff run --release` with SIGNOFF PASS (faults 8 of 8), the full-length scan dumps (117 of 117 each), the hand-off set with its checks (the abstract LEF
the same file as release 2.0's) and a second GDS with the same SHA-256 (a865c8a7...), and
`make formal` passed 29 of 29 when run again. A whole `make signoff` at c86f151 in a fresh
clone then passed every step but the record check, which missed the new figure
`bench_clear_cycles` that `runs/signoff.csv` now holds (run 023). Setup is +5.6 ps at SS and hold +11.5
ps at FF, with 51,184 placed cells of 7,836.2 µm² and 33.31 mW.

## Earlier releases

**Release 4.1** (`runs/022_release_4_1.rst`) is release 4.0 with the control's field-memory
write register `fm_wdata` written with zero at every core reset of the specification's minimum
length and at DEBUG_ENTER's key clear, made in metal alone on release 4.0's routed database
with four spare cells and 10 nets rerouted. It added the bench runs that reset the block in
each cycle in which fm_wdata holds a word of d, k or k_e, and was signed off with SIGNOFF PASS
beside release 4.0 and with `--release` from a clean clone of a4c5203. Setup was +19.8 ps and
hold +11.8 ps, on release 4.0's 50,518 cells.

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

Release 4.2's figures are from its release run, run 023, and release 4.1's from run 022, both
against the grade's limits; release 3.0's from run 019, against the limits at 1.0 GHz. Releases
4.0, 2.1, 2.0, 1.1 and 1.0 are in runs 021, 017, 016, 013 and 010. Timing rests on the SRAMs'
typical-only views, derated, so every figure that touches a macro is an estimate.

| target (specification, or the release's goal) | release 4.2, run 023 | release 4.1, run 022 | release 3.0, run 019 |
|---|---|---|---|
| `clk` at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty: 1.2 GHz (833 ps) from release 4.0, 1.0 GHz before | setup +5.6 ps (TT +77.6, FF +114.1), TNS 0, on `sha_dig_valid` into the digest's clock gates | setup +19.8 ps (TT +86.3, FF +118.0), TNS 0, on `sha_dig_valid` into the digest's clock gates; +60.2 ps through the four spares | setup +86.4 ps (TT +186.0, FF +237.1), TNS 0 |
| `ring_clk` 250 MHz, 120 ps setup uncertainty | met in every mode and corner | met in every mode and corner | met in every mode and corner |
| scan shift 100 MHz | setup +546.0 ps at SS | setup +514.9 ps at SS | setup +808.2 ps at SS |
| hold at FF, 10 ps uncertainty | +11.5 ps (SS +32.7, TT +18.5) | +11.8 ps (SS +32.2, TT +19.2); +113.8 ps through the four spares | +11.7 ps (SS +35.8, TT +20.3) |
| port budgets from the mean clock arrival | met; port registers 8.4 ps from the mean | met; port registers 6.5 ps from the mean | met; port registers 8.6 ps from the mean |
| slew: data 100 ps and clock paths 50 ps from release 4.0, 120 ps and 60 ps before | 88.2 ps data, 41.9 ps on the clock trees at SS (sign-off's parasitics) | 87.9 ps data, 41.0 ps on the clock trees at SS (sign-off's parasitics) | 113.4 ps data, 50.3 ps on the clock trees at SS (sign-off's parasitics) |
| about 50,000 placed cells; releases 3.0 to 4.2: at most 52,500 | 51,184 placed cells, 1,174 of them spares (39,372 synthesized) | 50,518 placed cells, 1,174 of them spares, 4 of those in use | 51,595 placed cells, 1,174 of them spares (40,148 synthesized) |
| cell area without fill and taps; releases 3.0 to 4.2: at most 7,846.49 µm² | 7,836.2 µm² | 7,790.5 µm² | 7,633.6 µm² |
| power on the bench's workload; from release 4.0: at most 36.4 mW at 1.2 GHz, release 3.0: 30.5 mW at 1.0 GHz | 33.31 mW, 18.80 mW of it in the macros (estimate) | 33.20 mW, 18.80 mW of it in the macros (estimate) | 29.73 mW, 15.91 mW of it in the macros (estimate) |
| multiplier issue interval, 170 cycles at 2 elements (340 element-cycles) | 166 cycles (332) for p and n, in 41,673 cycles at 832 ps; 310 and 121 cycles at one and three elements (`make elements`) | 166 cycles (332) for p and n, in 41,020 cycles at 832 ps | 166 cycles (332) for p and n |
| scalar multiplication within 1.5 M cycles | 1,162,941 cycles | 1,162,941 cycles | 1,162,941 cycles |
| KEY_EXCHANGE within 5 ms | 3,568,204 cycles from the request's last DWORD to the response's last DWORD (2.97 ms), in the long run `long_key_exchange` | 3,567,009 cycles from the issue counts (2.97 ms) | 3,567,009 cycles from the issue counts (3.57 ms) |
| ladder step, at most 3,400 cycles | 2,847 cycles | 2,847 cycles | 2,847 cycles |
| no register of the trace keeps a secret after a request | erasure check 814 of 814, fm_wdata zero after every reset that met a word of d, k or k_e; scan dumps after a core reset that meets d in fm_wdata and after DEBUG_ENTER 117 of 117 each, also at full length | erasure check 814 of 814 on the patched copy; scan dumps after a core reset that meets d in fm_wdata and after DEBUG_ENTER 117 of 117 each, also at full length | erasure run 182 of 182; scan dumps after a core reset and after DEBUG_ENTER 116 of 116 each, also at full length; key register and slice read zero after both |
| no multiplier register over 24 loads | 22 at most | 22 at most | 22 at most |
| multiplier stage slacks within 80 ps | 55.2 ps spread (st1 197.2 to st5 252.4 ps) | 57.1 ps spread (st1 183.8 to st5 240.9 ps) | 56.2 ps spread (st1 346.9 to st5 403.1 ps) |
| SLVT at most 32% of cells | 1.5% | 0.9% | 0.5% |
| starting utilization 54% | 53.3% over the frozen L (63.5% as laid out) | 53.2% over the frozen L (release 4.0's placement) | 53.7% over the frozen L (62.5% as laid out) |
| L outline, 1.6:1 box, fixed at RTL freeze | release 4.0's pins, pin order and outline, 0 changes in the frozen check against release 2.0's final DEF | release 4.0's base layers, pins, pin order, outline, clock tree and M8 and M9 grid, 0 changes in the frozen check against release 4.0's final DEF | release 2.1's pins, pin order and outline, 0 changes in the frozen check against release 2.0's final DEF |
| routing on M1 to M7, M8 and M9 for power | met; no router violation, no DRC marker beyond a stock block's | met; no router violation, no DRC marker beyond a stock block's | met; no router violation, no DRC marker beyond a stock block's |
| static IR drop 3% per rail; per SRAM 1.8 mW from release 4.0, 1.5 mW before | 1.00% VDD, 0.95% VSS (estimate) | 1.00% VDD, 0.95% VSS (estimate) | 2.53% VSS, 1.89% VDD (estimate) |
| coverage 90% of lines and branches | 98.1% of lines, 96.3% of branches | 98.1% of lines, 96.3% of branches, on the patched RTL | 98.1% of lines, 96.3% of branches |
| mutants 85% and 70% caught | 26 of 30 (86.7%), 19 of 20 in control logic (95%) | 26 of 30 (86.7%), 19 of 20 in control logic (95%), drawn on the patched RTL | 26 of 30 (86.7%), 19 of 20 in control logic (95%), drawn on the head's RTL |
| spare pool of about 2%, unused | 1,174 spares (2.3%), none used, at their planned places | 1,174 spares (2.3%), 4 used by the metal change, the rest at their planned places | 1,174 spares (2.3%), none used, at their planned places |
| release 4.1: metal only, at most 0 cells added, removed, moved or resized, and no more nets rerouted than the change list changes | n/a | 0, 0, 0 and 0; 10 nets rerouted, the list's 10 | n/a |
| sign-off at both corners, both modes | SIGNOFF PASS with --release; the run with --record failed on faults only, which the release run then passed after two fixes; every own check passed, `formal` when run again | SIGNOFF PASS with --record and with --release, beside release 4.0's SIGNOFF PASS; every own check passed | SIGNOFF PASS with --record and with --release; every own check passed |

## Status

Release 4.2 is signed off and released. The RTL of `rtl/` is release 4.2's, which has release
4.1's function with the digest intake mended. `tb/pending` is empty, and there is no
`signoff/pending` row. The outline is 207.468 x 129.600 um, which the specification's limits
hold as a goal.

Open or thin, as the records say:

- Setup at SS is +5.6 ps, on `sha_dig_valid` into the digest's clock gates, against +19.8 ps in
  releases 4.0 and 4.1 on the same path; the new layout put a second buffer on the port's net.
  The margin rests on the flow's ECO stage, which took the worst setup from -7.5 to +5.5 ps in
  the flow's own timing. Hold at FF is +11.5 ps against the flow's 10 ps in hand (run 023).
- Cell area is 10.3 µm² under its goal of 7,846.49 µm², and the placed cells 1,316 under 52,500.
  The same RTL written with the port's valid in the last gate of the digest's enable gave +20.8
  ps of setup in the flow but 53,919 placed cells, over the goal, and was not kept (run 023).
- The mean register arrival of `clk` at SS is 192.2 ps, 4.9 ps later than release 4.1's, so the
  parent must take release 4.2's timing views and align its registers again (integration notes,
  "Changes from release 4.1").
- A core reset during a KEY_EXCHANGE's DHE message can leave a word of the shared secret in the
  control's `feed_data` or the assembler's `pass_data`, which have no reset, until a later
  KEY_EXCHANGE; the review of release 4.1 found it (design review H1), no release changes it,
  and no test covers it. The parent keeps scan locked after such a reset (integration notes,
  "Changes from release 4.0").
- The key clear's half of the fm_wdata erasure never acts on a reachable state, since
  DEBUG_ENTER is taken only when fm_wdata already reads zero (design review H5).
- Starting utilization is 53.3% against 54%, within the check's one point by 0.3.
- Every sign-off run of the bench is at 832 ps. `reset_min`, `transcript` and `debug` come
  within 4.1% of 50,000 cycles there, because each run loads the block through the 250 MHz ring
  (verification document, "Bench runs at the grade clock").
- Sign-off takes twelve bench runs at most, and every run stays within 50,000 cycles, so
  `resets` runs in two parts and the erasure run, in five parts, `key_edges` and the fm_wdata
  runs run only in the project's erasure check, which sign-off's gate-level repeat does not
  reach (verification document, "Sign-off testbench"). The scan dumps stand in for it on the
  final netlist.
- The simulator models no metastability, so the top-level bench never gives the node the 8
  cycles of a core reset that the minimum allows for; only the ring unit test at 416 ps does.
  `reset_min` in sign-off runs with `+power_on=both` alone, and the core and ring variants run
  in `make reset-random`.
- The digest cases check that the lock job ends and the signed response is bit-exact, but not
  the value of the blocks' digest from a one-beat message, which only a KEY_EXCHANGE_RSP would
  show. No top-level run sends a misframed digest; the transcript store's unit bench does.
- LOCK's rule on where the measurement blocks start is shown at the ports from both sides by the
  scenario `store_start` in part 1 of `resets`, now 43,493 cycles at 832 ps, and the planted fault
  `layout_start_rule` fails it. A whole `make signoff` at 981ac27, in a clean clone, gave SIGNOFF
  PASS with faults 9 of 9 and release 4.2's final DEF (run 024). No run of the bench sends a
  layout with CHAIN_BYTES under 53, MEAS_BYTES over 1,016, MEAS_COUNT over 254, only one of the
  two at 0, or blocks past word 767; only the model's tests refuse those (verification document,
  "Sign-off testbench").
- `addsub_ports` and `addsub_pairing`, the proofs behind mutant 97, hold at two elements only:
  at three the multiplier can hold both read ports in an addition's first READ cycle. Sign-off
  builds and draws its mutants at two elements. The datapath proof `addsub_operands_datapath`
  covers the new checks at one, two and three elements.
- `make elements` runs seven of the bench's runs at one and three elements (verification
  document, "Other element counts"); at one element five of them pass 50,000 cycles.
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
  what only assertions in the RTL hold (`doc/verification.rst`).
- The Liberty views read input hold about 7 to 16 ps better than flat timing
  (`doc/integration.rst`, read-back).
- An abort waits for a running point-multiply program to end, up to about 1.03 ms at 1.2 GHz.

## Building and testing

The test command is

    make ci

`.ci/run` calls it on a clean clone. It runs the function checks followed by the flow, beside
the short checks and the erasure group, and prints each group's log in turn; on a clean clone of
638a7c8 with an empty HOME it took 26 min 8 s. Every check runs in CI, in `make signoff` or in
`make release`; the times below are those of that CI run, and the release run's (run 023):

| check | where | time |
|---|---|---|
| the sign-off command's lock, design, bench, coverage and mutant checks (`make function`) | CI | 517 s |
| the reference model's checks (`make model`) | CI | 39 s |
| the datapath's unit test (`make unit-pmul`) | CI | 449 s |
| the proofs that settle surviving mutants and those of the add/subtract unit's operand checks at one, two and three elements (`make formal`) | CI, signoff | 947 s |
| the bench's reset runs from random and unknown start states (`make reset-random`) | CI | 132 s |
| the register trace against the interface document's table (`make secret-list`) | CI, signoff | under 1 s |
| the scan dump's 64-bit run search on its planted dump (`make scan-dump-planted`) | CI, signoff | 1 s |
| the bench's datapath and control runs on builds with one and three multiplier elements (`make elements`) | CI, signoff | 448 s |
| the erasure check: the erasure run's five parts, `key_edges` and the fm_wdata runs with the register checks (`make erasure`) | CI, signoff | 431 s |
| synthesis and layout through detailed placement, with the stage checks (`make place`) | CI | 60 s |
| the spare-cell plan written again and compared (`make spare-plan`) | CI | 12 s |
| an abstract of the placed database and its check (`make check-abstract`) | CI | 5 s |
| equivalence of the placed netlist with the RTL (`make equivalence`) | CI | 38 s |
| the sign-off command's early check on the placed DEF (`make signoff-early`) | CI | 239 s |
| floorplan, scan and starting-utilization checks (`make check-floorplan`, `final-floorplan`) | CI, signoff | 29 s |
| multiplier fanout and stage spread (`make check-multiplier`, `final-multiplier`) | CI, signoff | 75 s |
| SLVT share (`make check-slvt`, `final-slvt`) | CI, signoff | under 1 s |
| four-state reset check (`make xprop`, `final-xprop`) | CI, signoff | 7 s |
| the layout to GDS (`make layout`) | CI, signoff | 346 s |
| release 2.0's final DEF from a30e585, for the frozen check | signoff | see run 023 |
| the sign-off command's whole run (`make signoff-run`) | signoff | see run 023 |
| scan shift through every chain (`make final-scan`) | signoff | see run 023 |
| clock slew at every pin of both trees (`make final-clock-slew`) | signoff | see run 023 |
| spare cells against their plan (`make final-spares`) | signoff | see run 023 |
| scan dumps after a core reset that meets d in fm_wdata and after DEBUG_ENTER (`make final-scan-dump`) | signoff | see run 023 |
| the release bars (`signoff run --release`) | release | see run 023 |
| full-length scan dumps with the vault's key (`make final-scan-dump-vault`) | release | see run 023 |
| the hand-off set with the Liberty read-back, pin table, GDS notch check and manifest (`make handoff`) | release | see run 023 |
| release 2.0's views against this release's (`make compare-views`) | release | see run 023 |
| the GDS built a second time and compared (`make gds-repeat`) | release | see run 023 |

Other targets:

| target | what it does |
|---|---|
| `make signoff` | release 2.0's final DEF for the frozen check and the layout to GDS, then the sign-off command beside every own check of the table; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | after `make signoff` on the same build: the release bars into `build/signoff/release`, the full-length scan dumps, the hand-off set in `build/views`, release 2.0's views beside it and the repeated GDS |
| `make erasure-signing` | the fm_wdata run that cuts a signed MEASUREMENTS, alone, which the planted fault `erasure_release_4_0` must fail |
| `make cell-account` | after `make signoff`: the final layout's cells, area and power by kind of cell, and the registers' clock-pin power |
| `make release-2.0`, `make views-2.0` | release 2.0's final layout and its views, built from a30e585 in a worktree at `build/release_2_0` |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC in `build/views/`, with the abstract checked |
| `make layout-picture` | `doc/layout.png` from the final layout, with the spare cells marked |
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
