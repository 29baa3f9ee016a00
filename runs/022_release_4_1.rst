Release 4.1
===========

Release 4.1 is release 4.0 with the control's field-memory write register
``fm_wdata`` written with zero at every core reset and at DEBUG_ENTER's key
clear, made in metal alone on release 4.0's routed database. This record
gives the lists tried and why the last one was kept, the spares and nets
used against the spare plan's reach, the worst paths against release 4.0's,
the bench's new runs, and the release run.

The change list
---------------

Every list was written by ``scripts/metal_eco_plan.py`` from release 4.0's
final netlist and DEF (the head's ``make layout``, SHA-256 41d7a304...) and
laid out by ``make eco-layout`` (about 20 s). Slacks are the layout's own
timing at SS (setup) and FF (hold) on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - list
     - gates
     - spares
     - layout
   * - t1
     - an AND2 of each flop's D net and the erase condition's complement,
       taken beside the flop; seven BUFx4 for the complement's 64 loads
     - 72
     - stopped in the finish stage: 7 slew violations, up to 105.7 ps at
       ``spare_key_10_and2_3/A`` against 100 ps, on the weak D cells' new
       wires
   * - t2
     - as t1, each AND2 taken beside its D cell, the D cell farthest from a
       free AND2 first
     - 72
     - slew met; setup -32.8 ps at ``u_ctrl.fm_wdata[22]`` and 18 more
       ``fm_wdata`` endpoints under 0 (TNS -157.6 ps); that bit's data
       select reached its D cell with +47.3 ps in release 4.0
   * - t3
     - the enable tree forced: an OR2 and a NOR2 of the reset and the key
       clear beside the tree's driver, an OR2 on the tree's two buffers and
       an AND2 on its inverter; the reset taken at the synchronizer's output
     - 4
     - stopped in the finish stage: the synchronizer's output net at 112.7
       ps of slew, with the two new loads 25 µm and more away
   * - t4 (kept)
     - as t3, the reset taken from the copy in its buffer tree nearest the
       tree's driver (``net39801``)
     - 4
     - setup +13.8 ps and hold +12.2 ps, both release 4.0's; through the
       four spares +60.2 ps and +113.8 ps

The erase condition had to be made: release 4.0's netlist has no net for
``!rst_n || clear``, where release 2.0's had one. The generator found the
reset as the synchronizer's inverted output (``_0820_``, high in 9,122 of
16,384 random patterns) and the key clear as ``u_ctrl._1797_`` (213 more
patterns). Release 2.1's cover (the hold terms by the enable tree, the
write terms by each data net) would take 64 OR2 on the data nets, at a
median 43 µm from them, on the same data-select paths as t2, and was not
laid out.

The kept list has 15 rows: three existing pins move (the tree's two buffers
and its inverter) and ten nets change, of which three are the tie nets of
the spares' sets. ``make eco-final-connections`` found 15 pins on another net,
all listed, and 10 nets with other wiring, none outside the list.

Spares and wires against the plan
---------------------------------

The implementation chapter's reach table gives, from a control cell, a
median of 3.2 µm and at most 11.3 µm to an AND2 and 3.9 and 12.2 µm to an
OR2. The four spares stand 5.8 to 8.1 µm from the centre of their pins, but
their loads are further away, since the tree's buffers and inverter sit 17
to 26 µm from the tree's driver, which the spares stand beside
(``scripts/metal_change_wires.py``)::

    net eco_erase_1: 30.5 um routed, 2 pins
    net eco_fm_3: 21.1 um routed, 3 pins
    net eco_fm_4: 22.1 um routed, 2 pins
    net eco_keep_2: 19.2 um routed, 2 pins
    net net39801: 98.8 um routed, 7 pins
    net u_ctrl._1256_: 30.1 um routed, 3 pins
    net u_ctrl._1797_: 47.0 um routed, 7 pins
    spare spare_control_04_or2 (control): drives eco_erase_1, loads 26.3 to 26.3 um away
    spare spare_key_16_and2_3 (key): drives eco_fm_4, loads 21.2 to 21.2 um away
    spare spare_key_16_or2 (key): drives eco_fm_3, loads 19.5 to 20.1 um away
    spare spare_key_19_nor2 (key): drives eco_keep_2, loads 17.2 to 17.2 um away

Three spares come from the key region and one from the control region.
The control region keeps 24 AND2, 5 OR2 and 6 each of the other kinds, and
the reach from a control cell to the spares left (``make eco-final-spares``
on the change's final DEF) is a median of 3.5 to 4.3 µm and at most 13.0 to
13.8 µm for each kind of gate, 8.1 and 25.9 µm for the flip-flop.

Timing against release 4.0
--------------------------

The worst paths through the spares (``final_spare_paths.rpt``)::

    spare_control_04_or2   setup at SS   234.9 ps to u_ctrl.fm_wdata[44]$_DFFE_PP_/D, hold at FF   128.0 ps to u_ctrl.fm_wdata[39]$_DFFE_PP_/D
    spare_key_19_nor2      setup at SS   240.8 ps to u_ctrl.fm_wdata[28]$_DFFE_PP_/D, hold at FF   117.6 ps to u_ctrl.fm_wdata[0]$_DFFE_PP_/D
    spare_key_16_or2       setup at SS    73.6 ps to u_ctrl.fm_wdata[44]$_DFFE_PP_/D, hold at FF   123.4 ps to u_ctrl.fm_wdata[39]$_DFFE_PP_/D
    spare_key_16_and2_3    setup at SS    60.2 ps to u_ctrl.fm_wdata[28]$_DFFE_PP_/D, hold at FF   113.8 ps to u_ctrl.fm_wdata[0]$_DFFE_PP_/D

Through the tree's root, release 4.0 had +91.8 ps of setup at SS and
+101.5 ps of hold at FF (the review's own timing, design review H8). The
worst paths of the layout are release 4.0's: setup on ``sha_dig_valid``
into the transcript's digest clock gates and hold on a multiplier stage.
In sign-off's timing setup at SS moved from +19.817 to +19.790 ps, since the
changed nets were extracted again beside their neighbours, and hold at FF
stayed at +11.808 ps.

The team's equivalence tool left the change's final netlist against the
patched RTL undecided twice (exit 2, "no relation between the registers was
found"), once with the patched synthesis's hints and once with release
4.0's, after about 10 and 15 minutes. Sign-off's ``equiv`` and ``rtl``
checks, which are the sign-off, proved it.

The bench
---------

The bench is no longer locked. What holds for release 4.0's function went
into ``tb/``, and release 4.0's configuration passes it; the runs that need
the new function are ``eco/tb.patch`` on the copy. The verification
document gives each in full; in short:

- ``fm_wdata_signing``, ``fm_wdata_ephemeral`` and ``fm_wdata_exchange``
  (copy only) place a core reset of the minimum length in each of the 38
  cycles planned, from events at the ports, and read every register of the
  trace after each (34,697, 35,872 and 38,774 cycles at 832 ps).
  ``make eco-erasure`` passed 814 of 814; the same bench on ``rtl/`` failed
  41, each on fm_wdata alone.
- The scan dump's reset now cuts a signed MEASUREMENTS as fm_wdata holds
  d's first word, and release 4.1's dumps require fm_wdata at zero: 117 of
  117 after a core reset and after DEBUG_ENTER on 4.1's final netlist, and
  two failures (fm_wdata holding ``0deb060011112222``) on 4.0's.
- ``key_edges`` runs the key link's single-cycle cases of finding F1 and a
  second DEBUG_ENTER (F4) one by one (8,688 cycles); ``wait_key_taken`` is
  the one key-wait task; ``make test-long`` runs the bit-exact signature
  with the vault key taken in the first cycle after a reset (1,249,830
  cycles, 22.4 s).
- ``modmul`` plays nine multiplications of each modulus and takes 41,020
  cycles at 832 ps, so every run of ``design.json`` is at 832 ps. ``resets``
  runs in two parts. Sign-off takes twelve runs at most, so the erasure
  run's five parts, ``key_edges`` and the fm_wdata runs stand outside the
  list, in the erasure check; with the twelve runs sign-off's coverage and
  mutant figures were those of release 4.0's list.
- The control-output check gates ``ring_out_valid`` on the ring reset.
  ``reset_min`` from unknown starts passed from seeds 1 to 8, where it failed
  from 2, 3, 4, 6, 7 and 8.
- Survivors 24 and 97 are settled by the proofs ``cert_select``,
  ``addsub_ports`` and ``addsub_pairing``, each with a broken variant that
  fails (``make formal``, 19 of 19).
- The faults ``erasure_release_4_0`` and ``scan_dump_release_4_0`` of
  release 4.1's configuration plant release 4.0's behaviour; ``--only
  faults`` passed 4 of 4 before the release run (966 s).

The release run
---------------

From a clean clone of a4c5203, with ``build/`` a link to an empty folder:

1. ``make signoff SIGNOFF_FLAGS=--record``: release 2.0's final DEF built
   from a30e585 in a worktree (SHA-256 d0c82782..., the released file),
   release 4.0's layout to GDS (final DEF 41d7a304... and GDS 0f4a3fb0...,
   both release 4.0's files), release 4.1's metal change on it (final DEF
   b66e6c92..., GDS acdabb72...), then the sign-off command on both
   configurations with ``--record`` beside every own check of both layouts.
2. ``make release``, started once step 1 had ended: ``signoff run
   --release`` on release 4.1's configuration into
   ``build/signoff/release``, the full-length scan dumps with the vault's
   key on release 4.1's netlist, its hand-off set with the Liberty
   read-back, pin table, GDS notch check and manifest, release 4.0's views
   against it, and its GDS built a second time and compared.

Step 1 took 70 minutes (4,197 s): about 9 minutes for the inputs, then the
command lane, 4,040 s (release 4.0's sign-off 2,295 s, of it the faults
1,728 s, and release 4.1's 1,638 s, of it the faults 1,111 s), with the
checks lane beside it, 2,171 s, most of it the erasure checks (945 s on
``tb/``, 1,010 s on the copy). All 26 steps passed::

    SIGNOFF PASS spdm_top_1200mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
        pass setup/func/SS : 0.019817 ns (at least 0), sha_dig_valid to u_transcript.u_digest.clockgate$_5/ENA
        pass hold/func/FF : 0.011808 ns (at least 0)
        pass power_mw : 33.204 (at most 36.4)
    SIGNOFF PASS spdm_top_1200mhz_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
        pass setup/func/SS : 0.01979 ns (at least 0), sha_dig_valid to u_transcript.u_digest.clockgate$_5/ENA
        pass hold/func/FF : 0.011808 ns (at least 0), u_pmul.u_mul.g_element[1].u_pe.st5_sum[4]$_DFF_P_/QN
             to u_pmul.u_mul.g_element[1].u_pe.st5_sum[2]$_DFF_P_/SI
        pass port_skew/func/SS/clk : 0.006455 ns (at most 0.04165); 0 of 606 port registers over
        pass drop/VDD : 1.0044 %, drop/VSS : 0.94686 % (at most 3)
        PASS  frozen  9 of 9: base_layers, pins, pin_order, outline, clock_tree, M8, M9, V7, V8: 0 changes
        pass cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
        pass nets_rerouted : 10 (at most 10)
        pass placed_cells : 50518 (at most 52500)
        pass power_mw : 33.205 (at most 36.4)
        pass cell_area_um2 : 7790.5 (at most 7846.5)
        pass lines 98.064 %, branches 96.294 % (on the patched RTL)
        pass all 26 of 30 caught, control 19 of 20 caught
        PASS  faults  4 of 4: connection_not_listed, spare_moved, erasure_release_4_0, scan_dump_release_4_0
    release 4.0's layout: floorplan and scan, starting utilization, multiplier (st1 183.8 to st5
        240.9 ps), slvt 0.9%, reset X 9 passed, scan shift, clock slew (41.0 ps at SS), spares,
        register trace, erasure 331 passed, scan dumps 115 passed each, formal 19 passed,
        planted 64-bit run found
    release 4.1's layout: change list found again, connections (15 pins, 10 nets, all listed),
        spares (1,170 unused as planned), floorplan and scan, multiplier, slvt 0.9%, reset X
        9 passed, scan shift, clock slew (41.0 ps at SS), erasure on the copy 814 passed, scan
        dumps 117 passed each, formal on the copy 19 passed
    signoff: 26 passed, 0 failed

``runs/signoff.csv`` now holds both configurations' figures from this run.
In the clone sign-off's ``lock`` check found no locked copies to compare
with and was not applicable there. ``signoff lock`` in the project's own
checkout passed (``LOCK PASS``, 0 of 2 locked files missing or changed).

Step 2 took 27 minutes (1,645 s) and passed in every part, the record check
among them against the figures that step 1 had just written::

    signoff run signoff/spdm_top_1200mhz_eco.toml --release
    PASS  faults       4 of 4 items passed, 917 s
    PASS  record       25 of 25 items passed
    SIGNOFF PASS spdm_top_1200mhz_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

    eco-final-scan-dump-vault  after a core reset that meets d in fm_wdata 117 passed, after
                               DEBUG_ENTER 117 passed (full-length requests with the vault's
                               key, 42 s and 44 s of simulation; longest run of d on any
                               chain 21 bits)
    handoff                    abstract check: all passed (402 signal pins, 66 obstruction
                               rectangles on 13 layers); Liberty read-back done; pin table
                               equal to doc/pins.rst; GDS notch check: all layers clear;
                               manifest: 76 files, SIGNOFF PASS, commit a4c5203 with
                               runs/signoff.csv not yet committed
    compare-views-4.0          spdm_top.lef same as release 4.0's: 404 pins and 66
                               obstruction rectangles, none added, removed or reshaped;
                               the shift SDC the same; the timing views within 0.36 ps of
                               release 4.0's in every table (rng_data[57]'s hold at SS)
    gds-repeat                 acdabb72... twice

The functional SDC view differs from release 4.0's in its reference pin
only: each port's delay counts from the register nearest the mean clock
arrival, which the extraction of the changed nets moved by a fraction of a
picosecond, so the view names ``u_mbox.u_tx.ahead_q[57]`` where release 4.0's
named ``u_asm.piece[19]``. The budgets are the same.

What was not run
----------------

- DEBUG_ENTER's own clear of fm_wdata can't be seen apart from the core
  reset's, since DEBUG_ENTER is taken only when fm_wdata reads zero; the
  runs show the register at zero after DEBUG_ENTER, which release 4.0 also
  passes once no reset has left a word there.
- The 22 cycles of d and k in a KEY_EXCHANGE's SIGN between its first and
  last are not cut one by one; the signed MEASUREMENTS' SIGN runs the same
  steps and is cut in all of them.
- Sign-off's gate-level repeat no longer runs the erasure run, which left
  the list of twelve; the fm_wdata runs were never in it. On the netlists
  only the scan dumps show fm_wdata's erasure.
- The shared secret's words in ``feed_data`` and ``pass_data`` after a core
  reset (design review H1) are listed, not changed and not tested.
- ``make test-long`` ran whole at 832 ps in the release clone after step 2
  and passed 27 of 27 in 169 s, the signature with the vault key taken in
  the first cycle after a core reset among them. It runs the bench on
  ``rtl/``, release 4.0's function, not on the patched copy.

CI (``.ci/run`` with an empty HOME) passed 24 of 24 steps on a clean clone of
0e2b528, the release commit with the first part of this record, in 889 s.


After the release run, a reading of the change simplified three scripts
without changing what they do: the generator lost two pieces that only the
first lists used (51f1f8a), the scan dump's word search takes one list of
registers left out and the erasure check runs its listed runs through one
function (64845ac), and the patched copies' description is written straight
from ``design.json`` (ebf099e). The committed change list came out again
byte for byte, the description and bench copies equal the release run's,
and the checks gave the release run's counts: 331 passed on ``tb/``, 301 in
the fm_wdata signing run on the copy, 115 and 117 in the scan dumps, and the
dumps of release 4.0's and release 2.0's netlists failed with the faults'
texts. The release run was not repeated on these commits.
