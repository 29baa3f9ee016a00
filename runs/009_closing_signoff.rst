Closing sign-off
================

Run 009 is the whole sign-off of the layout closed under the corrected
constraints (run 008), with the notch cleared in the drawn layout (the rows
beside and under the notch end two sites short of it, its routing blockage
starts at its edges, and the DOE pins end on them), the new limits with the
frozen outline's die-area goal, and the RTL with its assertions gated on both
resets. ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit d4b3a9a, with an empty build folder, in 1,215 s: synthesis and layout
about 1.5 min, the sign-off command 1,040 s, the project's own checks 175 s.
The command wrote ``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  ir           2 of 2 items passed, 747 s
    PASS  gatesim      24 of 24 items passed, 835 s
    PASS  drc          3 of 3 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 927 s
    SIGNOFF PASS spdm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock slew: PASS at SS, TT and FF in func and shift
    signoff: 7 passed, 0 failed

``signoff/pending`` is empty. The seven own checks are the floorplan and scan
targets, the multiplier's fanout and stage spread on the routed database, the
SLVT share, the four-state reset check on the RTL and both netlists, the scan
shift through all eight chains, and the clock slew at every pin of both trees.

Figures against round 8
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - round 8
     - run 009
   * - setup, func: SS, TT, FF
     - +56.7, +177.3, +232.3 ps
     - +44.4, +158.9, +217.4 ps
   * - setup, shift: SS, TT, FF
     - +744.1, +822.8, +864.5 ps
     - +695.3, +787.7, +839.2 ps
   * - hold, both modes: SS, TT, FF
     - +26.7, +14.8, +9.1 ps
     - +29.5, +16.5, +8.5 ps
   * - worst data slew at SS (limit)
     - 294.1 ps (Liberty's 320)
     - 95.9 ps (the SDC's 120)
   * - worst clock-tree slew at SS (limit), own check
     - 44.6 ps (none)
     - 49.1 ps (the SDC's 60)
   * - worst clock-pin slew at TT, sign-off (limit 60 ps)
     - 28.2 ps
     - 31.3 ps
   * - clock skew, port registers from the mean at SS
     - 12.4, 3.5 ps
     - 19.5, 12.1 ps
   * - multiplier: most loads, stage spread
     - 22, 69.9 ps
     - 21, 50.8 ps
   * - synthesized cells (scripts/count_cells.py, = synth_cells)
     - 40,591
     - 41,595
   * - placed cells
     - 46,326
     - 54,780
   * - cell area (no fill or taps), with the macros
     - 7,201.1, 11,742.2 µm²
     - 7,834.6, 12,375.7 µm²
   * - utilization over the L, at the start and as laid out
     - 53.9%, 60.3%
     - 54.3%, 63.5%
   * - wire length
     - 343,578 µm
     - 356,433 µm
   * - power on the workload (TT)
     - 31.32 mW
     - 31.39 mW
   * - IR drop, VDD and VSS
     - 2.74% at worst
     - 2.46%, 2.74%
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 97.9%, 95.9%
     - 97.9%, 95.9%

Synthesis reads the SDC too, and with the slew limit it gave 1,004 more cells
than with round 8's SDC. Most of the 8,454 further placed cells are the
buffers that the slew repair adds (run 008, "Slew limits"). The DRC deck
ran on 55 of the die's 273 windows; 40,207 markers lie in the 13 rules that
stock blocks break too. Timing, power and drop figures that touch an SRAM
rest on its typical view under the derates and are estimates.

Signed-off paths by class
-------------------------

``scripts/report_path_classes.tcl`` on the final DEF with the sign-off
command's parasitics of this run, one corner and mode a session. Its worst
setup and hold equal the command's ``setup.rpt`` and ``hold.rpt`` within
0.05 ps at each of the four corners and modes below. Slack in ps; the
command's own reports go with the views (``make handoff``).

Setup at SS, ``func``:

::

    class                          check  slack ps  start -> end
    all paths                      max        44.4  key_valid -> u_ctrl.u_keyin.u_skid.spare_data[56]/D
    multiplier stages              max       363.1  ..u_pe.st5_sum[9]/QN -> ..u_pe.g_drop.st6_drop_carry/D
    quotient stages                max       389.0  ..u_pe.st6_sum[36]/QN -> u_pmul.u_mul.stq1_value_copy[0][29]/D
    SRAM read                      max       113.6  u_mbox.u_rx_ram.u_macro/rdata_out[48] -> u_asm.u_decode.alg_position[10]/D
    SRAM address                   max       119.9  u_transcript.beat[1]/QN -> u_transcript.u_ram0.u_macro/addr_in[7]
    SRAM write data and mask       max       153.6  u_transcript.fill[0]/QN -> u_transcript.u_ram0.u_macro/wd_in[45]
    SRAM enables                   max       118.3  u_transcript.prime/QN -> u_transcript.u_ram0.u_macro/ce_in
    DOE inputs                     max       247.3  doe_rsp_ready -> u_mbox.u_rsp_slice.spare_data[24]/D
    DOE outputs                    max       253.6  u_core_rst_sync.stage2/QN -> doe_rsp_valid
    SHA, key, DRBG inputs          max        44.4  key_valid -> u_ctrl.u_keyin.u_skid.spare_data[56]/D
    SHA, key, DRBG outputs         max       163.0  u_ctrl.u_rng_skid.spare_valid/QN -> rng_ready
    ring inputs                    max      1948.8  ring_in_data[3] -> u_ring.u_link.in_data[3]/D
    ring outputs                   max      1886.2  u_ring.u_link.ring_out_valid/QN -> ring_out_valid
    crossing clk to ring_clk       max       860.9  u_ring.u_agent.held_rdata[24]/QN -> u_ring.u_link.rsp_data[24]/D
    crossing ring_clk to clk       max       695.3  u_ring_rst_sync.stage2/QN -> u_ring.u_ring_alive_sync.stage1/D
    reset rst_n                    max       938.6  rst_n -> u_core_rst_sync.stage1/D
    reset ring_rst_n               max       952.8  ring_rst_n -> u_ring_rst_sync.stage1/D

What limits each class:

- multiplier and quotient stages: the repair after the clock tree brings every
  stage to about 330 ps or more (run 008, "Multiplier stages"), so that their
  worst slacks lie within 80 ps of each other.
- SRAM read: the receive buffer's read data into the request decoder's
  compare and position logic, after the macro's clock-to-output at 1.47 times
  its typical view.
- into the SRAM pins: the macros' setup times, at 1.47 times their typical
  view.
- DOE ports: the 350 ps budget; the worst input is ``doe_rsp_ready`` into the
  response slice's load enables.
- SHA, key and DRBG inputs: the 550 ps budget and ``key_valid``, which reaches
  the load enables of the key link's skid buffer. This is the block's worst
  setup path at every corner.
- ring ports and crossings: the 1.8 ns ring budgets and the 1 ns bound on the
  crossings leave large margins; the crossings' worst is the ring reset copy.
- reset synchronizers: the 1 ns bound from each reset pin.

Hold at FF, ``func`` (the ten worst):

::

      8.5  u_transcript.u_msg_slice.main_data[69]/QN -> u_transcript.u_msg_slice.main_data[3]/SI
      8.5  u_transcript.u_msg_slice.main_data[5]/QN -> u_transcript.u_msg_slice.main_data[4]/SI
      8.6  ..g_element[0].u_pe.st4_sum[53]/QN -> ..g_element[0].u_pe.st4_sum[52]/SI
      8.7  u_transcript.chain_hash[164]/QN -> u_transcript.chain_hash[59]/SI
      8.9  ..g_element[1].u_pe.st2_neg_copy[1][5]/QN -> ..g_element[0].u_pe.st2_one_copy[1][5]/SI
      8.9  ..g_element[1].u_pe.st6_carry[224]/QN -> ..g_element[0].u_pe.st6_sum[21]/SI
      9.0  u_ctrl.cfg_chain_bytes[14]/QN -> u_ctrl.cfg_chain_bytes[8]/SI
      9.1  u_ctrl.u_keyin.key_value[370]/QN -> u_transcript.u_digest.dig_data[209]/SI
      9.3  u_ctrl.u_keyin.key_value[276]/QN -> u_transcript.chain_hash[217]/SI
      9.3  ..g_element[0].u_pe.st3_one_later[15]/QN -> ..g_element[0].u_pe.st2_neg_later[13]/SI

The worst functional hold paths at FF were, in order: ``key_data[49]`` into
the key link's skid buffer (+16.2 ps), the ring input ``ring_in_data[15]``
(+11.5 ps) and the ring agent's register address and write data into the
certificate store's pins (+17.9 and +13.7 ps).

Shift, at SS: setup +695.3 ps, ``u_ring_rst_sync.stage2`` to
``u_ring.u_ring_alive_sync.stage1`` (the crossing's 1 ns bound); hold
+29.5 ps, the same scan links as in ``func``. At FF: hold +8.5 ps, the same
path as in ``func``.

The hold figure
~~~~~~~~~~~~~~~

Round 8's +9.1 ps and this run's +8.5 ps at FF come from the same kind of
path: a scan link from one flop's ``QN`` straight to the next flop's ``SI``,
with no gate between, where the two flops hang on different leaves of the
clock tree and the capture clock arrives 11 to 17 ps after the launch clock.
The 10 ps hold uncertainty is inside the figure. The ECO keeps 2 ps of hold
margin, so such a link gets no delay cell. Two things would act at the cause:
stitching the chains after the clock tree, leaf by leaf, so that a link
stays within one leaf; or a larger hold margin in the ECO, which costs about
900 delay cells for 10 ps. Neither was done; hold is met with the
specification's uncertainty in it.
