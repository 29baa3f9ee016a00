Design review
=============

The plan was reviewed before design work, against the requirements alone,
for ordinary operation, for limits, errors and mode changes, and for the
budgets. Each finding below was worked as a concrete failing case, and the
plan was changed as its fix says. A second reading of the plan found the
cases S1 to S5. The last column names the bench run (``test=NAME``) or
script that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ring write completes with request, acknowledge and the core's seen
       copy all high. ``rst_n`` alone clears the seen copy, and two cycles
       later the core repeats the old write. A ``ring_rst_n`` during a read
       makes the core take the falling request as a new one.
     - serious
     - Four-phase handshake whose idle state is both sides' reset state,
       each reset synchronized into the other domain, abandon and report,
       held data not reset, minimum reset lengths that cover the peer's
       synchronizer.
     - ``test=resets``, ``test=reset_min``, ring unit test (core, ring and
       both resets at every phase)
   * - R2
     - The block takes digest beats 0 to 2, then ``rst_n`` pulses. The next
       signature uses old beats 3 to 5 and new 0 to 2. The key vault slips
       the same way, and a reset inside a message leaves a partial message
       that the next transcript extends.
     - serious
     - ``key_first``/``key_last`` and ``sha_dig_last`` framing, discard
       after reset (S2 below), and ``sha_msg_first`` so that the engine
       drops a partial message.
     - ``test=links``
   * - R3
     - A 6 KB certificate chain, or nine unsigned measurement pairs, pass
       the 4,096-byte store, and the signature covers another transcript.
     - serious
     - Keep only VCA, the chain hash, the current KEY_EXCHANGE pair and the
       measurement messages; derive the worst-case fill; answer ERROR on
       overflow.
     - ``test=transcript``
   * - R4
     - A 510-byte transcript ends in a beat with 6 valid bytes, and the
       engine pads at the wrong place.
     - serious
     - ``sha_msg_bytes[2:0]``, first byte in bits 63:56.
     - transcript unit test (every start offset and length modulo 8),
       ``test=debug``, ``make test-long``
   * - R5
     - KEY_EXCHANGE_RSP announces 48 bytes of ResponderVerifyData that
       nothing returns.
     - serious
     - After the signature the transcript is sent again with kind VERIFY,
       and the key schedule returns the value as the next six digest beats.
     - ``test=exchange`` (a whole KEY_EXCHANGE_RSP with ResponderVerifyData;
       in release 1.1's bench ``test=erasure`` plays it), ``make test-long``
   * - R6
     - After a signed response, d·R mod n, k⁻¹, e and r sit in slots, and
       any ring master can read them.
     - serious
     - Every program zeroes those words in fixed time; ring access to the
       field memory only in a debug state entered from idle, which clears
       the memory and blocks key intake until ``rst_n``.
     - ``test=debug``
   * - R7
     - The points (1, y) on the twist, (x_G, y_G + 1) and (0, √b) give a
       response whose header has already left.
     - serious
     - Check x, y < p and the curve equation before the first response
       word; additive differential addition.
     - ``test=points``
   * - R8
     - An ephemeral key of n-1 gives (0, 0); a nonce of 0 gives r = s = 0.
     - serious
     - DRBG scalars range-checked into [1, n-2] with redraw; nonce redrawn
       when r or s is 0; vault key outside [1, n-1] answered with ERROR.
     - ``test=scalars``
   * - R9
     - The quotient path runs about 1,270 ps at SS against 970, and the
       stage spread is 226 ps against 80.
     - serious
     - Quotient stages of their own, every stage designed to about 500 ps,
       a·b products issued before q·m products.
     - stage-spread and fanout scripts; ``test=modmul``
   * - R10
     - At 3 elements q(i) arrives late and stalls 12 to 24 cycles a
       multiplication.
     - minor
     - Issue q(i-1)·m(j ≥ 2) ahead of q(i)·m(0) at 3 elements.
     - multiplier unit test at 1, 2 and 3 elements
   * - R11
     - A 10% derate understates the macros at SS (about 305 ps
       clock-to-output, not 240).
     - minor
     - Derate macros by 1.40 late at SS and 0.75 early at FF times the 5%
       on-chip variation, since a derate on the macros' cells replaces it
       (1.47 and 0.7125, and 1.155 and 0.855 at TT). Figures marked as
       estimates.
     - timing at every corner, with the derates that sign-off reads back
       (run 008)
   * - R12
     - The macros' libraries charge 2.69 mW a clock pin at 1 GHz on top of
       the specified 1.5 mW.
     - minor
     - Every macro clock is gated by its access enable; the drop record
       states both figures.
     - power and drop analysis
   * - S1
     - No bench run of 50,000 cycles can reach a signed response, so the
       hand-over from ladder to signature, the DHE secret and
       ResponderVerifyData go untested.
     - serious
     - In the debug state, DOE requests run with a ring-loaded test key,
       and every ladder and exponentiation loop starts at a step set over
       the ring. The model does the same.
     - ``test=debug``, ``test=exchange`` (release 1.1: ``test=erasure``)
   * - S2
     - After power-on the block discards the first digest up to its
       ``last`` and waits forever; the first key is lost too; the DRBG link
       has no ``last``.
     - serious
     - Digest beats are dropped only until a message has been sent;
       ``key_first`` starts a key; no discard on the DRBG link.
     - ``test=links``
   * - S3
     - Transcript overflow clears VCA and the chain hash, so a later signed
       MEASUREMENTS or KEY_EXCHANGE fails to verify.
     - serious
     - Overflow clears only the measurement messages and any KEY_EXCHANGE
       pair.
     - ``test=transcript``, responder unit test (``log_rules``)
   * - S4
     - The DOE port's byte order is undefined; a block that reads the first
       byte from the top rejects every request.
     - serious
     - First byte of each DOE word in bits 7:0.
     - every DOE run
   * - S5
     - ``doe_abort`` has no defined effect on a KEY_EXCHANGE in flight.
     - serious
     - Abort drops the partial request and unsent words, stops the
       operation, erases its secrets and restores the transcript;
       ``doe_busy`` stays high until done.
     - ``test=doe``, ``test=links``, responder unit test (aborts at every
       point of a request)

Review of the erasure change
----------------------------

The erasure change of release 1.1 changed what the sequencer and the
control do, so its plan was reviewed again, from the requirements and the
changed chapters alone (control, microprograms, interface and the register
list). The review worked aborts in the last cycle of a program, resets
during the clearing, requests and ring jobs that arrive while it runs, and
a scan read in the first cycle after it. The findings E1 to E10 follow.
``make erasure`` runs the bench's erasure run with its register checks on
the RTL of ``rtl/``, and ``make final-scan-dump`` the scan read of the final
netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A KEY_EXCHANGE is aborted during or after its DHE message. The last
       beat of the shared secret stays in the assembler's word registers,
       in ``pass_data`` and in the SHA message slice. No pass message
       follows the DHE message, so ``pass_data`` keeps it even after a
       normal end.
     - serious
     - ``raw`` and ``piece`` return to zero at the end of each segment and
       at an abort, ``pass_data`` when taken, and the message slice clears
       used entries. The register trace follows that path.
     - ``make erasure`` (aborts around the DHE message), ``make
       final-scan-dump``
   * - E2
     - DEBUG_ENTER only marks the vault key as not loaded, so d stays in the
       key register, and the key slice can fill with two beats of a frame
       that the vault offers in the debug state.
     - moderate
     - Closed in release 2.1. A core reset and DEBUG_ENTER's key clear
       write zero into the key register, the key clear flushes the key
       slice, and the key link is shut in the debug state. Releases 1.1 to
       2.0 left it as a stated limitation, because a clear of the key
       register reaches all 384 of its flip-flops, and the parent had to
       keep scan access from a block that had taken a key.
     - bench runs, ``make erasure`` and ``make final-scan-dump``, first in
       run 017 (section "Review of the key erasure change" below)
   * - E3
     - While ``rst_n`` is low and until the CLEAR after it ends, the field
       memory and the datapath keep the words of the cut program, and d
       stays in the key register through the reset.
     - minor
     - The key register's part is closed in release 2.1 with E2. The field
       memory and the datapath keep their words as before, which is stated,
       with the rule that scan shift must not start in that window.
     - key register: as E2. Field memory and datapath: interface
       document, "Erasure"
   * - E4
     - No test checked the listed registers after each ending, nor aborts
       around the DHE message or during CLEAR, nor resets during CLEAR or
       WIPE.
     - moderate
     - The bench's erasure run ends requests in each way and checks every
       listed register.
     - ``make erasure``
   * - E5
     - The reset row said no DOE request is taken during the CLEAR after a
       reset, while "Where requests meet" said one is held in the buffer,
       and ``doe_busy`` can be low then.
     - minor
     - The reset row now says that a request is received but starts only
       after CLEAR, and when ``doe_busy`` is high.
     - interface document
   * - E6
     - The abort-time table had no row for a request handed over during the
       CLEAR after a reset.
     - minor
     - Row added: up to 282 cycles later.
     - control chapter, "Abort time"
   * - E7
     - The interface said an abort stops the program, the control chapter
       that a program always runs to its end, and the erasure table did not
       cover an abort between programs.
     - minor
     - Both now say the running program finishes, and the abort row covers
       any started request.
     - interface document
   * - E8
     - The abort figures of release 1.1 were release 1.0's measurements
       plus 182 cycles, not measurements.
     - minor
     - Measured again on the patched RTL.
     - ``make erasure``
   * - E9
     - The figures at one and three elements were release 1.0's.
     - minor
     - Labelled as release 1.0's.
     - microprogram chapter, "Cycle counts"
   * - E10
     - The effect of a ``doe_abort`` during an abort was not defined.
     - minor
     - Merged into the running abort, one ``abort_done``.
     - interface document, "Where requests meet"

Review of the key erasure change
--------------------------------

Release 2.1 makes a core reset and DEBUG_ENTER erase the key register,
flushes the key slice at DEBUG_ENTER and shuts the key link in the debug
state, in metal on release 2.0's layout. The change was reviewed from the
requirements, the specification, the interface document, the control
chapter and the RTL patch with a description of it, without the ring
chapter, the implementation chapter or the rest of the RTL. The review
worked core resets that meet a key frame before, during and at the end of
it, DEBUG_ENTER while the vault offers beats, a test key and a second
DEBUG_ENTER, the first cycle after each reset, the new paths' timing, and
what scan reads after each case. It found no case in which the key
survives a core reset or DEBUG_ENTER, a test key fails, or a ring reset
reaches the key. Its findings F1 to F6 concern how the change is planned,
tested and documented.

At release 2.1's commit the bench runs and the erasure run (``make
eco-erasure``) ran on the copy of the RTL and bench that the patches of
release 2.1 made, and from release 3.0 on they run on ``rtl/`` and ``tb/``
(``make erasure``). The erasure run requires zero in the key register and
the key slice after a core reset and after DEBUG_ENTER. The scan dumps
unload the chains of the final netlist after a core reset and after
DEBUG_ENTER. At release 2.1's commit ``make metal-change`` wrote the
connection list again from release 2.0's final netlist and failed where it
differed from the committed one, and ``make eco-final-connections`` failed
on any connection of the final layout that differed from release 2.0's
without a row in that list. Sign-off of the 2.1 configuration
(``signoff/spdm_top_eco.toml``) ran the bench with mutants drawn on the
patched RTL, timed the layout and held cells, pins and clock tree to
release 2.0's. Run 017 records release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The change came as RTL alone. Three of its four new behaviours
       cannot be seen at a port (the key register at zero after a reset,
       the slice's data at zero, no beat taken in the debug state), so
       without the key register's clear or the mask on ``key_valid`` every
       response, ring answer and STATUS bit stays the same. The bench's
       debug entry with a test key was written for release 2.0.
     - moderate
     - Bench changes on the copy. The runs cut a key frame with a core
       reset and check that the key is gone, offer a frame from the first
       cycle after a reset and check that it is taken, reset the ring alone
       in traffic and sign with the loaded key as the model does, and enter
       the debug state in a frame with the vault offering beats throughout,
       checking that ``key_ready`` stays low and no beat is taken, then sign
       with a test key. Both resets are applied at their minimum length,
       alone and together, from random start states. The erasure run and
       the scan dump require zero in the key register and the slice.
       A reset at a frame's last beat or in its status cycle, and a sixth
       beat taken one cycle before, at or after the key clear, are not run
       one by one.
     - bench runs, ``make erasure``, ``make final-scan-dump``, sign-off's
       mutants, first in run 017. Since release 4.1 the bench run
       ``key_edges`` runs the single-cycle cases one by one, with ``make
       erasure``.
   * - F2
     - ``key_ready`` came from the slice's ready register by the west-edge
       pins. It now also depends on ``debug``, a register in the responder
       control 60 to 100 µm away, through a spare AND, and ``key_valid``
       passes a spare AND before the slice. Both paths must fit in 420 ps at
       SS (1,000 ps less the 550 ps budget and 30 ps of uncertainty), and
       the change gave neither slack. The interface document still said
       that every ready is driven from a register through a skid buffer.
     - moderate
     - The connection list's generator gives the two ANDs, and the slice's
       own gates, their spares before any other gate
       (``spare_background_08``, about 9 µm from the pins). ``key_ready``
       is the slice's ready register ANDed there with the inverted output of
       ``debug``, which is not copied; a spare buffer beside ``debug``
       drives the long wire, after the first sign-off found 322 ps of slew
       on it. With its gate on a far spare the ``key_valid`` path first
       missed by 7.5 ps in the flow's timing, and with the near spare it
       met. In sign-off ``key_valid`` has +34.8 ps of setup at SS (release
       2.0: +67.6 ps) and +64.4 ps of hold at FF, and ``key_ready``
       +128.0 ps of output setup at SS and +74.9 ps of output hold at FF.
       The interface sentence is corrected.
     - sign-off of the 2.1 configuration (both ports against their budgets
       at SS and FF), run 017
   * - F3
     - The metal edit was not given. In release 2.0's netlist the slice's
       tied-low flush was propagated away, so each valid flag needs a gate
       of its own, forcing zero into the register takes about 75 spare
       gates, and the erase net's 70 loads need spare buffers. Each OR
       lengthens an enable path, and the new paths from the reset
       synchronizer and from ``key_clear`` had no stated slack.
     - moderate
     - The edit is a gate-level list, ``eco/metal_change.csv``, which
       ``scripts/metal_eco_plan.py`` finds by function in release 2.0's
       final netlist and assigns to spare cells: 104 of them
       (75 AND2, 17 OR2 and 12 BUFx4), 722 connection rows, 422 existing
       pins moved and 223 nets changed. In sign-off the changed layout's
       worst setup slack is +34.8 ps at SS, and its worst hold slack
       +11.6 ps at FF, as release 2.0's; the erase paths from the reset
       synchronizer keep +103.3 ps of setup at SS (run 017).
     - ``make metal-change``, ``make eco-final-connections`` and sign-off of
       the 2.1 configuration, at release 2.1's commit, run 017
   * - F4
     - DEBUG_ENTER, TEST_KEY and DEBUG_ENTER again is allowed. The interface
       document said that the link is open during DEBUG_ENTER's CLEAR, but
       in the second one ``debug`` is already set, so ``key_ready`` stays
       low throughout, and its CLEAR and key clear erase the test key.
     - minor
     - The interface document limits the sentence to the first DEBUG_ENTER
       after a core reset, and it and the control chapter say that a repeat
       finds the link shut, so S4 must be written and TEST_KEY set again.
       The bench runs no second DEBUG_ENTER.
     - interface document, "Link framing after reset", control chapter,
       "Debug state". Not tested in release 2.1. Since release 4.1 the
       bench run ``key_edges`` enters the debug state twice.
   * - F5
     - The vault transfers a beat in the cycle of the key clear. The flush
       drops the valid flags, and the data entry holds the word in the next
       cycle. The control chapter said that entries clear once their beat
       has moved on, which a flushed beat never does. What clears it is a
       rule of the slice that no document stated.
     - minor
     - The control chapter states the rule: an entry is written with zero
       whenever the slice advances with no beat to take, and an empty slice
       advances in every cycle.
     - ``make erasure`` (slice at zero after DEBUG_ENTER with the vault
       offering beats throughout), ``make final-scan-dump``
   * - F6
     - A frame completes, and the next sends ``key_first`` and one beat,
       then starts again or ends with a wrong ``key_last``. Words 1 to 5 of
       the first key stay in the register until a complete frame, a core
       reset or DEBUG_ENTER, and a frame's first words are in the register
       before it ends. The documents said that the register holds d from the
       end of its frame until the next frame and that the old key is gone
       once a new frame starts, which holds only for the key status.
     - minor
     - Reworded in the control chapter, the interface document, the
       protocol chapter and the integration notes: each word stays until it
       is written again, and only the status falls when a frame starts. The
       parent's rule for scan access counts from the first key beat taken.
     - documents only

The review could not decide from the documents whether the control's
field-memory write register ``fm_wdata`` has a reset. It has none. A core
reset in the cycles in which that register holds a word of d or of a drawn
scalar on its way into the field memory leaves the word there after the
CLEAR that follows the reset, until the control's next field-memory access.
We found this by reading the RTL. Release 4.1 erases the register at a core
reset and at DEBUG_ENTER's key clear (section "Review of the fm_wdata
erasure").

Review of the area and power recovery
-------------------------------------

Release 3.0 lays out release 2.1's RTL again with fewer cells and less
power. Before its first layout, the account of release 2.1's cells and
power (run 018) and the chosen changes to the flow were read against the
specification by a reviewer who had no part in the plan, on the trial
layout e5, which gated the registers of every unit. The plan was then
changed as each fix says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The outline is frozen (L of 19,623.3 µm², macros 4,541.2 µm²).
       Clock gates on every unit take the enable multiplexers out of the
       synthesized netlist, 6,109.3 to 5,591.3 µm², so it starts at 51.6% of
       the L against the specification's 54%.
     - serious
     - Gates on the assembler's registers alone, the unit that saves the
       most power for the area it loses: the netlist starts at 53.7%, and
       the workload's power is 29.7 mW in place of 25.2 mW.
     - ``make check-floorplan`` (starting utilization), run 018 trial e6
   * - P2
     - The gates lengthen the clock tree: the mean arrival of ``clk`` at SS
       moved from 177.0 to 226.7 ps with every unit gated. A parent still
       aligned to release 2.1's tree hands its inputs about 29 ps early at
       FF, which the block's worst input hold (+14.2 ps) does not cover.
     - moderate
     - The integration notes give release 3.0's arrivals and ask the parent
       to align its registers to them, as it did to release 2.1's. With the
       assembler alone gated the latency grows by about 30 ps at SS.
     - ``make handoff`` (timing views read back), ``make compare-views``
   * - P3
     - CI and ``make signoff`` still ran release 2.1's metal change, whose
       patches are gone from the head, and the ``record`` check compared with
       release 2.1's figures.
     - moderate
     - Release 2.1's machinery left the head; release 2.0 is rebuilt from
       its commit for the frozen check, and the record was renewed with
       ``--record``.
     - ``.ci/run``, ``make signoff``
   * - P4
     - Nine inferred gates stayed open through 99.4% to 100% of the
       workload (the key, SHA, DRBG and DOE slices), so they saved nothing
       and put input ports on gate enables.
     - minor
     - No longer inferred: only the assembler's registers get gates, and
       none of them is a port slice.
     - synthesis log (35 gates, all in ``u_asm``)
   * - P5
     - Hold repair ran with no setup margin, so delay cells could spend setup
       to zero, and e5's worst data slew (109.7 ps) was on a delay cell that
       the global-route stage added after its slew repair.
     - minor
     - Hold repair keeps the stage's setup margin, and slews are repaired
       again behind it.
     - sign-off ``slack`` and ``electrical``
   * - P6
     - The spare-cell rule hung a spare flop on the nearest leaf of its
       clock. With gates in the tree that leaf may be gated, and the flop
       would clock only while its gate is open.
     - minor
     - The rule now names the nearest leaf that no inferred or RTL gate
       feeds.
     - documents only (no spare is used in release 3.0)
   * - P7
     - The specification said that every clock gate stands behind a wrapper,
       and the implementation chapter still derived the stage uncertainty
       from a 10 ps margin and quoted release 2.1's hold buffers.
     - minor
     - The specification, the implementation chapter and the integration
       notes were corrected.
     - documents only

The reviewer found sound on e5: placed cells and area, the power figure
(every pin annotated), setup and the clock-gating checks at SS and FF, hold
in both modes, port registers within 5.5 ps of the mean, clock slew at
every corner, the multiplier's fanout and stage spread, the SLVT share,
the synchronous resets behind gates (every gate in front of a register with
a reset opened in the workload's reset), the equivalence proof, the scan
shift and the scan dumps after a core reset and after DEBUG_ENTER, and the
spare cells. It did not run sign-off's gatesim, rtl, equiv, crossings,
structure, frozen, ir, drc, lvs or routing checks on e5.

Review of the 1.2 GHz grade
---------------------------

Release 4.0 lays out release 3.0's RTL again with the core clock at 833 ps.
Before its release layout, the plan was read against the specification by
a reviewer who had no part in it: the path table of run 020, the flow's
changes since release 3.0 and the constraints' changes, the trials s1 to g2
with their flow logs and final reports, sign-off's timing and drop results
on trials e8 and g2, the drop map of release 3.0 at the grade's power, the
grid settings, the grade's limits and the grade's sections of the
specification and the verification plan. The reviewer ran the project's
multiplier, starting-utilization, SLVT and spare-cell checks on trial g2 and
started no layout and no sign-off run. The plan was then changed as each fix
says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The port inputs close only through the ECO's SLVT setup repair. Before
       the ECO every trial still misses on ``key_valid`` into the key skid
       (-1.9 ps on e8 and -6.6 ps on g2 on the global routes). The worst path of g2 in the
       flow, ``key_data[36]`` into the skid at +13.8 ps, carries two hold
       buffers (65.6 ps), and its capture clock arrives 29 ps before the port
       reference at SS. The next, ``sha_dig_valid`` into the digest's clock
       gates, runs through SLVT cells to gates clocked 86 ps early. The flow's
       final slack moved by 9 ps from e8 to g2 when only the grid changed.
     - moderate
     - Kept. Sign-off gives +19.8 ps of setup at SS on g2. Moving the digest
       gates lower in the tree, or leaving ``sha_dig_valid``'s enables
       ungated, was proposed and not tried.
     - sign-off ``slack`` and ``make path-table`` on the release layout
   * - G2
     - Sign-off's ``clocks`` check, which holds the port registers near
       their mean arrival, has not run on any layout of the grade, nor have
       the ``sdc``, ``constrained``, ``exceptions``, ``corners``, ``goals``,
       ``frozen`` and ``levels`` checks. The margins rest on port-register
       skew, since the key skid is clocked 29 ps early at SS and late at FF,
       and the digest's gates 86 ps early.
     - serious
     - The release run is the whole sign-off.
     - ``make signoff`` and ``signoff run --release`` in the release run
   * - G3
     - Hold at FF has about 2 ps over the plan's +10 ps. Sign-off gives
       +11.6 ps on e8 and +11.8 ps on g2, on scan links in the multiplier and
       the add/subtract unit. The ECO's hold margin is 10 ps, so every hold
       path ends near 12 ps on the repair's overshoot, and on the key inputs
       the 15 ps setup allowance lets hold buffers take setup down to
       +13.8 ps (G1).
     - moderate
     - Kept, at +11.8 ps in sign-off on g2. For a release layout under
       +11 ps, one complete run with an ECO hold margin of 12 ps, its area
       checked (G4), was proposed.
     - sign-off ``slack`` (hold, func, FF) on the release layout
   * - G4
     - Area is close to its bound. g2 has 7,790.5 µm² against 7,846.49
       (0.7% in hand) and 50,518 cells against 52,500 (3.8%). The repair is
       not monotone, as a margin change added 3,641 cells (e9), the 40 ps tree
       setting 49 µm² (e3), and the grid change alone 23 µm². Any change
       after g2, a fix for G1 or G3 among them, can go over.
     - moderate
     - No change after g2 but the computed M6 offset, which gives the same
       final DEF (G7).
     - sign-off goals ``cell_area_um2`` and ``placed_cells`` on the release
       layout
   * - G5
     - The starting utilization is 53.2%, 0.2 points above 53%, the lower
       edge of the specification's 54% within a point. Gating another unit
       would break it.
     - minor
     - Noted in the implementation chapter. No further unit is gated.
     - ``make final-floorplan`` (starting utilization)
   * - G6
     - The stage spread passes on g2 (57.1 ps from st1 183.8 ps to st5
       240.9 ps, against 80 ps, with 22 loads at most against 24), but the
       setting does not bound it. st1 ends below the 190 ps floor, and s2
       spread 90.2 ps with the same 180 ps stage uncertainty.
     - moderate
     - Kept. The implementation chapter says that the floor does not bound
       the spread, which is judged on every layout.
     - ``make final-multiplier`` on the release layout
   * - G7
     - The grid fix takes the worst drop from 2.88% (VSS, e8) to 1.00%
       (VDD, g2), but sign-off's grid, routing, DRC and LVS checks on g2
       were still running. The 5.208 µm M6 offset was a number written in
       the settings that depends on the M8 mesh's offset, width and spacing,
       and a misplaced M6 pair cuts the stacks of a rail (g1).
     - serious
     - The M6 offset is now computed from the M8 mesh, and the grid stage
       stops when the M6 pitch does not divide the mesh pitch (commit
       3a075ea, seen failing at 4.32 µm). Sign-off's grid, routing, DRC and
       LVS checks passed on g2. In g1 the stage's own supply check stopped
       the layout. After the release commit the stage also stops when an
       M6 strap would lie under an M8 strap (seen failing at 2.5 µm), with
       the same final DEF.
     - the grid stage, and sign-off ``grid``, ``routing``, ``drc``, ``lvs`` and
       ``ir`` on the release layout
   * - G8
     - The abstract LEF was not compared with release 3.0's. The placed
       abstracts of e8 and g2 are byte-equal, but no final abstract was
       built.
     - moderate
     - The abstract session of the views was run by hand on the final
       databases of g2 and of release 3.0's rebuilt layout and wrote the
       same file (integration notes, "Changes from release 3.0").
     - ``make compare-views`` in the release run
   * - G9
     - The project's clock-slew check ran on e1 (41.6 ps) and e3 only, not
       on e8 or g2, whose tree differs (clock power 3.75 to 3.96 mW).
     - moderate
     - Run on g2 after sign-off's extraction, with 41.0 ps at SS against
       50 ps.
     - ``make final-clock-slew`` in the release run
   * - G10
     - The bench's watchdog was lengthened for the grade, so that
       ``+watchdog=60097`` turned the specification's bound of 50,000 cycles
       a test into 50 µs, because ``modmul`` takes 51,952 cycles at 832 ps.
     - moderate
     - Every sign-off run keeps the bench's 50,000-cycle bound. ``modmul``
       runs at 1.0 ns in sign-off (46,932 cycles), as in release 3.0, and at
       832 ps among the long runs (commit e1e9023).
     - sign-off ``bench``, ``make test-long``
   * - G11
     - Power is 33.20 mW against 36.4 mW (8.8% in hand), 18.8 mW of it the
       macros at the 1.8 mW estimate, and the activity comes from a run
       without cell delays, so glitch power is left out.
     - minor
     - The estimate stays stated in the integration notes and the
       implementation chapter.
     - sign-off ``power`` on the release layout
   * - G12
     - A loosened constraint, or a flow change without a failing class
       behind it, would close the grade on paper only.
     - minor
     - None needed. The constraints change only in the period, the three
       bounds of one period and the slew limits, and each flow change
       answers a class of run 020's path table with a measured gain in its
       trial.
     - sign-off ``sdc`` and ``exceptions``, ``make path-table`` on the
       release layout
   * - G13
     - The head did not hold the grid change, g2 ran from a copy at 8
       threads, and placement proved sensitive (placed setup -245 ps on e8
       and -153 ps on g2).
     - moderate
     - The grid change is committed, and the head, rebuilt from its commit,
       gives g2's final DEF byte for byte (SHA-256 41d7a304…).
     - the release run from a clean clone, whose setup, hold, area and
       spread are to match g2's

The reviewer found sound on g2: the multiplier's fanout and stage spread,
the starting utilization, the SLVT share (470 of 50,518 cells, 0.9%), the
1,174 spares, the drop on both rails, and the constraints against release
3.0's. Sign-off's grid, routing, DRC, LVS, placement and macro checks on g2
passed after the review. Sign-off's bench, mutant, gate-level, equivalence,
RTL, structure, crossing, frozen, clock and constraint checks have run on no
layout of the grade, and the release run is the first to run them.

Review of the fm_wdata erasure
------------------------------

Release 4.1 erases ``fm_wdata`` at a core reset and at DEBUG_ENTER's key
clear, in metal on release 4.0's routed layout. Before the change's bench
runs and its release, a reviewer who had no part in it worked its cases
through the requirements, the specification, the change to the documents
and to the RTL, and the metal change: the generator and its list, both
final netlists, the change's layout reports and an early sign-off of the
change (``--only slack,electrical,frozen,goals,equiv,rtl``). The reviewer
ran the generator's own netlist parser on both netlists, compared them, and
timed both final layouts at SS and FF on their own parasitics, and
simulated no case. The change was then completed as each fix says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A core reset during a KEY_EXCHANGE's DHE feed leaves a word of the
       shared secret in the control's ``feed_data`` or the assembler's
       ``pass_data``, which have no reset either. Neither the interface
       document nor the integration notes' rule for scan after a reset
       said so, in release 4.0 or 4.1.
     - major
     - Not changed in release 4.1, whose metal change is fm_wdata's. The
       interface document lists both registers under what the erasure does
       not cover, and the integration notes keep scan locked after a core
       reset that met a KEY_EXCHANGE until a later KEY_EXCHANGE has ended.
       Neither register has a D cell of its own in release 4.0's netlist,
       so the generator's method does not reach them as it stands.
     - no test; open in the README
   * - H2
     - No bench run or scan dump exercised the change: the scan dumps'
       reset came after the requests had ended, when fm_wdata is zero in
       release 4.0 too.
     - major
     - The copy's bench runs ``fm_wdata_signing``, ``fm_wdata_ephemeral``
       and ``fm_wdata_exchange`` place a core reset of the minimum length in
       each cycle in which fm_wdata holds a word of d, k or k_e, and the
       scan dump's reset now cuts a signed MEASUREMENTS as fm_wdata holds
       d's first word. Both fail on release 4.0's RTL and netlist.
     - ``make erasure``, ``make final-scan-dump`` and the fault
       ``erasure_release_4_0``; the fault ``scan_dump_release_4_0`` at
       release 4.1's commit
   * - H3
     - The interface document said that a TEST_KEY job writes its words
       through fm_wdata. TEST_KEY only reads S4, and a FIELD job is refused
       in the first cycles after a reset.
     - minor
     - Reworded: a FIELD write of the debug state and the first request
       after a reset write their words.
     - ``fm_wdata_ephemeral`` (a test key written through FIELD after the
       last reset and DEBUG_ENTER)
   * - H4
     - The integration notes, the README and this document still said that
       fm_wdata has no reset.
     - minor
     - Each now says that release 4.1 erases it.
     - documents only
   * - H5
     - DEBUG_ENTER is taken only from idle, when no field-memory access is
       in progress and fm_wdata already reads zero, so the key clear's half
       of the change never changes a reachable state.
     - note
     - Kept, as the specification asks for it. The mutant draw on the
       patched RTL picks the same 51 mutants as on ``rtl/`` but for two in
       the control that the patch moved by some lines, with the same
       verdicts. None lands on the new lines, so no survivor rests on them.
     - sign-off ``mutants``
   * - H6
     - Case by case, the interface document's row for a core reset is
       right: a request already up can still be written in the reset's
       first cycle, and from the next cycle there is no request and
       fm_wdata is zero.
     - note
     - none needed
     - ``fm_wdata_signing`` and ``fm_wdata_ephemeral``
   * - H7
     - The final netlist does what the patched RTL says: the netlists
       differ in exactly the list's 15 connections, the reset copy is
       active high, the key clear net is the last cycle of DEBUG_ENTER's
       CLEAR, and each forced branch has the right polarity.
     - note
     - none needed
     - sign-off ``equiv`` and ``rtl`` on release 4.1's configuration, at its
       commit
   * - H8
     - No committed report showed a path through the four spares. The
       reviewer's own timing gave +60.4 ps of setup at SS and +113.8 ps of
       hold at FF through the worst of them, and 68.8 ps of slew at most on
       the new nets.
     - minor
     - The change's finish stage writes the worst setup and hold through
       each spare used (``final_spare_paths.rpt``): +60.2 ps and +113.8 ps.
     - ``make eco-layout``, sign-off ``slack`` and ``electrical``, at release
       4.1's commit
   * - H9
     - The early sign-off was partial, and its goals could not be read.
     - note
     - The whole sign-off of release 4.1's configuration is part of ``make
       signoff`` and of the release run.
     - ``make signoff``, ``make release``
   * - H10
     - fm_wdata, like the key register, is erased only while ``clk`` runs
       with ``scan_en`` low, and the documents said so only for the key.
     - minor
     - The interface document says it for fm_wdata too.
     - documents only
   * - H11
     - The register trace is drawn from ``rtl/``, not from the patched RTL
       that the specification now describes.
     - note
     - The trace of the patched copy was the same table, since the trace
       does not follow resets. From release 4.2 on ``rtl/`` holds the
       change.
     - ``make secret-list``

