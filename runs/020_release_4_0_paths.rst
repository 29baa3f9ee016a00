Paths at 833 ps for release 4.0
===============================

Release 4.0 is the block's 1.2 GHz grade. The core clock goes from 1000 ps to
833 ps, the resets and both crossings are bounded to the new period, and the
slew limits become 100 ps and 50 ps (12% and 6% of it). The rest of release
3.0's SDC is kept. Before changing the design we timed two starting points at
833 ps and sorted every setup endpoint by class, so that the work goes where
the misses are: release 3.0's routed layout, and a first synthesis of the head
(7d6b0bd) on the unchanged flow. The tables come from ``make path-table`` and
``make path-table-synth`` (``scripts/path_table.tcl``), which release 4.0's own
layout will run again for its table after the changes.

How it was run
--------------

Release 3.0 was rebuilt in a clean clone of 56f575e with ``make layout`` on 8
threads (84 s). Its final DEF has the release's SHA-256 (3ffca75c...). The
head's ``constraints/`` were then copied over the clone's, which changes only
the period, the three bounds and the slew limits. In the clone we ran
sign-off's slack check alone, for its extraction and its Liberty copies
(``signoff run signoff/spdm_top.toml -j 4 --only slack --out
build/signoff/slack``, 177 s). It failed, as it must at this period::

    FAIL  slack        34 of 36 items passed, 177 s
        fail setup/func/SS: -0.080596 ns (at least 0), u_pmul.u_addsub.state[1]$_SDFFE_PP0P_/QN
             to u_pmul.u_addsub.nonzero$_DFFE_PP_/D; 853 of 18299 endpoints miss, by 21.98 ns in all
        fail output_setup/func/SS: -0.024658 ns (at least 0), u_ctrl.u_rng_skid.spare_valid$_SDFFE_PP0P_/QN
             to rng_ready; 1 of 137 endpoints miss, by 0.02466 ns in all
        note: paths that touch fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64 are estimates:
             the timing views are typical only
    figures: period_ns=0.833 setup_slack_ns=-0.080596 hold_slack_ns=0.011654

The tables were written in a worktree of the head, with the clone's files
given by environment (``REL3`` stands for the clone)::

    LAYOUT_DEF=REL3/build/flow/final.def SPEF=REL3/build/flow/final.spef make path-table
    LAYOUT_DEF=REL3/build/flow/final.def SPEF=REL3/build/signoff/slack/parasitics/SS.spef \
      LIBERTY_DIR=REL3/build/signoff/slack make path-table
    make synth path-table-synth

The same script also ran under OpenROAD (``openroad -exit
scripts/path_table.tcl`` with the same variables) on both extractions and on
the synthesized netlist, to compare the two timers. Every run is at SS in the
functional mode. The SRAM classes are estimates, because the macros have
typical timing views only, which the SDC scales to SS by a derate.

The classes are tried in order, and an endpoint goes into the first whose rule
its worst path matches: a crossing (launch and capture clocks differ), a port
input or output, an SRAM read or an SRAM write and address, a clock-gate
enable, a multiplier stage (the launch or capture register is one of
``u_pmul.u_mul``'s st1 to st6, stq1 and stq2 registers), and register to
register within a unit or across units. A unit is the first level of the
instance name, or the second under ``u_pmul``, ``u_ctrl`` and ``u_transcript``.
An endpoint that fits no class stops the table.

Release 3.0's layout at 833 ps
------------------------------

The first three columns are ``make path-table`` on the layout's own
extraction, the way release 4.0's table will be made. The last three are
OpenROAD on sign-off's extraction and Liberty copies, which gives sign-off's
own figures.

.. list-table:: Setup endpoints of release 3.0's layout by class at 833 ps
   :header-rows: 1

   * - class
     - failing
     - worst (ps)
     - TNS (ns)
     - failing, sign-off
     - worst (ps), sign-off
     - TNS (ns), sign-off
   * - crossing
     - 0
     - +676.4
     - 0
     - 0
     - +678.3
     - 0
   * - port input
     - 710
     - -83.5
     - -18.849
     - 706
     - -77.2
     - -18.006
   * - port output
     - 4
     - -50.2
     - -0.117
     - 1
     - -24.7
     - -0.025
   * - SRAM read (estimate)
     - 5
     - -57.2
     - -0.146
     - 5
     - -45.1
     - -0.128
   * - SRAM write and address (estimate)
     - 24
     - -73.4
     - -0.520
     - 12
     - -63.5
     - -0.339
   * - clock-gate enable
     - 3
     - -51.0
     - -0.071
     - 2
     - -36.3
     - -0.042
   * - multiplier stage
     - 25
     - -64.4
     - -0.831
     - 22
     - -47.6
     - -0.461
   * - register to register within a unit
     - 90
     - -93.1
     - -3.300
     - 82
     - -80.6
     - -2.278
   * - register to register across units
     - 38
     - -76.1
     - -1.178
     - 24
     - -68.6
     - -0.731
   * - total
     - 899
     - -93.1
     - -25.012
     - 854
     - -80.6
     - -22.009

The port inputs dominate, with 79% of the failing endpoints and 75% of the TNS.
They come from four one-bit handshake inputs of the links, each fanning out to
the enables of a wide register: ``sha_dig_valid`` (389 endpoints, worst -78.1
ps), ``sha_msg_ready`` (139, -83.5 ps), ``rng_valid`` (109, -49.1 ps) and
``key_valid`` (73, -62.3 ps). The links' 550 ps budget leaves 253 ps of the
833 ps period once the 30 ps uncertainty is taken, against 420 ps at 1000
ps. Register to register paths come next, with 90 endpoints within a unit (52
in ``u_ctrl``, 21 in ``u_pmul.u_addsub``) and 38 across units (14 from
``u_ctrl`` into ``u_ctrl.u_rng_skid``). No crossing fails, and no path from
one multiplier stage register to the next.

The worst path of each class on the layout's own extraction (data path from
the launch clock pin or the input port, skew as the capture clock arrival
minus the launch clock arrival plus the CRPR credit, and its share of the miss
as minus the skew over minus the slack):

.. list-table:: Worst path of each class, release 3.0's layout at 833 ps
   :header-rows: 1

   * - class
     - slack (ps)
     - cells (buffers, inverters)
     - data path (ps)
     - wire
     - skew (ps)
     - skew share
     - path
   * - port input
     - -83.5
     - 8 (4, 1)
     - 279.2
     - 2%
     - n/a
     - n/a
     - ``sha_msg_ready`` to ``u_transcript.u_msg_slice.spare_data[66]``
   * - port output
     - -50.2
     - 6 (2, 3)
     - 278.5
     - 5%
     - n/a
     - n/a
     - ``u_ctrl.u_rng_skid.spare_valid`` to ``rng_ready``
   * - SRAM read
     - -57.2
     - 16 (0, 5)
     - 808.7
     - 2%
     - -32.8
     - 57%
     - ``u_mbox.u_rx_ram`` ``rdata_out[27]`` to ``u_asm.u_decode.state[1]``
   * - SRAM write and address
     - -73.4
     - 18 (3, 3)
     - 790.7
     - 1%
     - -12.2
     - 17%
     - ``u_pmul.u_seq.mul_a_addr[0]`` to ``u_pmul.u_fram1`` ``raddr_in[5]``
   * - clock-gate enable
     - -51.0
     - 15 (2, 2)
     - 724.1
     - 1%
     - -87.2
     - 171%
     - ``u_transcript.beat[2]`` to ``u_transcript.u_ram0.u_cg.u_icg`` ``ENA``
   * - multiplier stage
     - -64.4
     - 23 (1, 3)
     - 814.4
     - 1%
     - -28.5
     - 44%
     - ``u_pmul.u_mul.g_element[0].u_pe.st6_carry[128]`` to ``u_pmul.u_mul.write_word[62]``
   * - within a unit
     - -93.1
     - 29 (0, 3)
     - 870.0
     - 1%
     - -9.8
     - 10%
     - ``u_pmul.u_addsub.state[1]`` to ``u_pmul.u_addsub.nonzero``
   * - across units
     - -76.1
     - 25 (1, 5)
     - 825.8
     - 2%
     - -30.6
     - 40%
     - ``u_ctrl.state[3]`` to ``u_ctrl.u_keyin.u_range.less_so_far``

The paths are made of cells. Interconnect delay is 1% to 5% of each data path,
and the wires cost time mainly as load on the cells that drive them, which the
table books to the cells. Half of the worst input path is buffering: a hold
buffer that repair put at the port (28 ps), the port buffer, and two buffers
in the fanout tree of ``sha_msg_ready`` (4 and 14 loads). In both worst port
paths the clock costs about 32 ps, because the budgets count from the mean
clock arrival at the port registers. The input's delay starts from 220.7 ps
while its register's clock arrives at 188.2 ps, and the output's register
launches at 220.3 ps against a reference of 188.6 ps. The worst output,
``rng_ready``, passes through six cells after its register, where synthesis
had one. The clock-gate enable would pass with equal clock arrivals, since the
gate's clock arrives 94 ps before the launching register's. Every failing
multiplier endpoint is launched by the same register, ``st6_carry[128]``, into
the final carry chain (five full adders, then a chain of AO21 and AO32 cells)
that writes ``write_word`` and ``final_reduce_copy``. The worst path within a
unit runs through 29 cells of the add and subtract unit, from its state
register to its ``nonzero`` flag.

The two timers and the two extractions give these totals:

.. list-table:: Release 3.0's layout at 833 ps, SS, by timer and extraction
   :header-rows: 1

   * - timer, extraction and Liberty
     - failing endpoints
     - WNS (ps)
     - TNS (ns)
   * - layout tool, the layout's own, the kit's (``make path-table``)
     - 899
     - -93.1
     - -25.012
   * - OpenROAD, the layout's own, the kit's
     - 882
     - -88.7
     - -23.588
   * - layout tool, sign-off's with its Liberty copies
     - 860
     - -84.9
     - -22.864
   * - OpenROAD, sign-off's with its Liberty copies
     - 854
     - -80.6
     - -22.009
   * - sign-off's slack check
     - 854
     - -80.6
     - -22.005

OpenROAD on sign-off's inputs repeats the slack check. Sign-off's extraction
is 8 ps kinder than the layout's own, and the layout tool's timer is about 4 ps harsher than OpenROAD's on the same
inputs (data paths about 0.5% longer, and the worst SRAM read and output 13 ps
and 15 ps later). The figures quoted for this layout at 833 ps before this run
(-88.8 ps, TNS -24.4 ns, on sign-off's extraction) have the same worst
endpoints, but we could not reproduce them. Sign-off's extraction gives -80.6
ps in both timers, and the nearest figures are OpenROAD's on the layout's own
extraction (-88.7 ps, -23.6 ns). A table after release 4.0's changes is best
read against the first row, which the same command writes.

First synthesis at 833 ps
-------------------------

``make synth`` on the head took 18 s and gave 40,861 cells, 8,827 of them
registers, and 10,498.3 µm². ``make path-table-synth`` times that netlist with
ideal clocks and no wires, so every wire and skew share is zero.

.. list-table:: Setup endpoints of the first synthesis by class at 833 ps
   :header-rows: 1

   * - class
     - failing
     - worst (ps)
     - TNS (ns)
     - cells
     - data path (ps)
     - worst path
   * - crossing
     - 0
     - +655.2
     - 0
     - 3
     - 161.6
     - ``u_core_rst_sync.stage2`` to ``u_ring.u_core_alive_sync.stage1``
   * - port input
     - 72
     - -77.0
     - -0.737
     - 11
     - 319.6
     - ``sha_dig_valid`` to ``u_transcript.u_digest.resync``
   * - port output
     - 0
     - +115.4
     - 0
     - 2
     - 137.6
     - ``u_core_rst_sync.stage2`` to ``sha_dig_ready``
   * - SRAM read (estimate)
     - 0
     - +82.0
     - 0
     - 15
     - 703.3
     - ``u_mbox.u_rx_ram`` ``rdata_out[27]`` to ``u_asm.u_decode.state[1]``
   * - SRAM write and address (estimate)
     - 0
     - +144.7
     - 0
     - 16
     - 584.8
     - ``u_transcript.beat[1]`` to ``u_transcript.u_ram0`` ``ce_in``
   * - clock-gate enable
     - 0
     - +176.6
     - 0
     - 16
     - 584.8
     - ``u_transcript.beat[1]`` to ``u_transcript.u_ram1.u_cg.u_icg`` ``ENA``
   * - multiplier stage
     - 0
     - +254.0
     - 0
     - 15
     - 540.5
     - ``u_pmul.u_mul.stq2_carry[2]`` to ``st2_two_later[15]`` of ``g_element[0]``
   * - register to register within a unit
     - 0
     - +73.6
     - 0
     - 20
     - 720.7
     - ``u_pmul.u_addsub.kind[0]`` to ``u_pmul.u_addsub.buffer[5][63]``
   * - register to register across units
     - 0
     - +119.8
     - 0
     - 22
     - 666.6
     - ``u_ctrl.state[1]`` to ``u_ctrl.u_keyin.u_range.less_so_far``
   * - total
     - 72
     - -77.0
     - -0.737
     -
     -
     -

Only port inputs fail in synthesis: 65 endpoints of ``key_valid`` (worst
-15.0 ps), 5 of ``sha_dig_valid`` (-77.0 ps) and 2 of ``sha_msg_ready`` (-0.3
ps). Every internal class meets with 73.6 ps or more, the least in the add and
subtract unit again. OpenROAD on the same netlist gives 41 failing endpoints,
-76.4 ps and -0.502 ns. Synthesis' own estimate of the layout, with wires, a
clock tree and port buffers, misses the clock by 53 ps. The hold figures of
this table (-17.0 ps, 26 endpoints) mean nothing before the clock tree and the
layout's hold repair.

The worst path of each layout class, timed again on the synthesized netlist,
shows what the layout adds:

.. list-table:: The same paths in synthesis and in release 3.0's layout, at 833 ps
   :header-rows: 1

   * - path
     - synthesis slack (ps)
     - synthesis cells
     - layout slack (ps)
     - layout cells
   * - ``sha_msg_ready`` to ``u_transcript.u_msg_slice.spare_data[66]``
     - +8.9
     - 7
     - -83.5
     - 8
   * - ``u_ctrl.u_rng_skid.spare_valid`` to ``rng_ready``
     - +164.7
     - 1
     - -50.2
     - 6
   * - ``u_mbox.u_rx_ram`` ``rdata_out[27]`` to ``u_asm.u_decode.state[1]``
     - +82.0
     - 15
     - -57.2
     - 16
   * - ``u_pmul.u_seq.mul_a_addr[0]`` to ``u_pmul.u_fram1`` ``raddr_in[5]``
     - +148.4
     - 15
     - -73.4
     - 18
   * - ``u_transcript.beat[2]`` to ``u_transcript.u_ram0.u_cg.u_icg`` ``ENA``
     - +177.0
     - 16
     - -51.0
     - 15
   * - ``st6_carry[128]`` to ``u_pmul.u_mul.write_word[62]``
     - +162.4
     - 19
     - -64.4
     - 23
   * - ``u_pmul.u_addsub.state[1]`` to ``u_pmul.u_addsub.nonzero``
     - +82.3
     - 26
     - -93.1
     - 29
   * - ``u_ctrl.state[3]`` to ``u_ctrl.u_keyin.u_range.less_so_far``
     - +130.3
     - 22
     - -76.1
     - 25

The layout loses 92 to 228 ps on these paths. Release 3.0 was repaired against
the 1000 ps clock with 40 ps in hand, so its repair had no reason to speed up
a path that met 1 GHz. The losses therefore say what release 3.0's repair
left, not what a layout repaired against 833 ps must give up.

Bad inputs
----------

The table must stop where it cannot be trusted. Each of these was run with
``make path-table`` on release 3.0's final DEF, and again under OpenROAD:

* ``SPEF`` naming a file that does not exist stops the script before the
  timer starts (``FAIL path table: cannot read the parasitics
  .../missing.spef``), and make fails.
* ``CONSTRAINTS=tests/cases/path_table`` adds a bound that ends on a gate's
  input, an endpoint in no class. The layout tool stops at the SDC itself, and
  make fails. Under OpenROAD the script stops at its class check (``FAIL path
  table: endpoints in no class: 1, the first u_pmul.u_addsub._3451_/A``).
* ``SPEF`` naming the routed extraction from before the ECO, which lacks the
  ECO's nets, stops the layout tool at the SPEF. Under OpenROAD the script
  stops at its annotation check (``FAIL path table: loaded drivers of
  .../final.def with no or only part of their parasitics in
  .../9_detail_route.spef: 1096, the first hold38099/Y``).

The layout tool's own lines on these inputs are kept with the tools' notes.

Not run
-------

Only setup at SS in the functional mode was tabled. Hold, the shift mode and
the other corners were not, apart from sign-off's hold figure in the slack
check (+11.7 ps). The synthesized netlist was not laid out at 833 ps, and no
change for release 4.0 was tried. The unit of a register is read from its
name, so a register that synthesis or the layout moves into another module's
name space is counted there.
