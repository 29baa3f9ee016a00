Checks seen to fail
===================

Each of the project's own checks, and each check that ends a flow stage, was seen to
fail once on a bad input before it was trusted. The inputs were then restored, or the
cause was mended as described. Stage messages are in ``tools/excerpts/stage_checks.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
     - after
   * - floorplan and scan (``make check-floorplan``)
     - flow settings left at 30% starting utilization from bring-up
     - the setting and the measured 30.0% over the L, both against 54%
     - restored to 54%, passes at 53.9%
   * - floorplan and scan
     - core equal to the die
     - VDD and VSS pins on M1, M2, M5, M6 and M8 as well as M9
     - core inset by 1.08 µm, pins on M9 only
   * - multiplier fanout and spread (``make check-multiplier``)
     - the real netlist at placement
     - 55 registers over 24 loads, no ``st6_`` registers, 222 ps spread
     - open, listed in ``signoff/pending``
   * - SLVT share (``make check-slvt``)
     - bring-up netlist after timing-driven placement
     - 36.9% SLVT, against 32%
     - layout repairs use LVT only, 0.4% on the real netlist
   * - own checks against ``signoff/pending``
     - a planted row for the SLVT check, which passes
     - the stale row, with a failing status
     - row removed
   * - stage checks, detailed placement
     - reset pins bounded by a maximum delay with no arrival
     - two unconstrained endpoints at the reset synchronizers
     - zero arrival on the reset pins in their own domains, passes
   * - stage checks, global placement
     - all endpoints asked for before stitching
     - 2,932 unconstrained SI pins, grid not whole before legalization
     - those stages check clocks only
   * - stage checks, floorplan
     - a false path from a port that does not exist, in a scratch copy of the SDC
     - the stage stopped at the constraint that matches nothing
     - scratch copy removed
   * - stage checks, detailed placement
     - a certificate macro moved 9 µm west onto the taps beside it, in a scratch copy of the stage
     - 312 overlaps, and the stage failed its placement check
     - scratch copy removed
   * - equivalence (``make equivalence``)
     - the RTL's x values (cases without a default) taken as fixed
     - a difference at ``sha_dig_ready`` from a power-up state
     - x values free where the reference's findings name them, then proved
   * - equivalence
     - a netlist synthesized from an older RTL than the reference
     - not equivalent after 2 minutes, or no answer after 12 to 21 minutes
     - both from one RTL, proved in 15 s

The last case matters in a working checkout, where the RTL can change while a build
runs. CI starts from a clean clone, so its netlist and reference always come from the
same sources.

The checks that ``make signoff`` adds on the final layout were seen to fail
the same way (run 007).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
     - after
   * - floorplan and scan, on the routed DEF
     - the receive buffer moved 24 nm east, into the notch, by a first rule
       for the macros' M5 alignment
     - one instance in the notch
     - the rule moves a macro toward its pin side; passes
   * - floorplan and scan, on the routed DEF
     - hold buffers and inverter pairs on the scan links, which the chain
       trace did not pass through
     - chains 0, 1, 2, 4 and 7 not reaching their ports, 2,570 flops on no
       chain
     - the trace follows buffers and inverters; eight chains found
   * - four-state reset check (``tests/xprop/run.sh``)
     - a copy of the final netlist with an unknown D on ``u_mbox.busy_q``
     - ``doe_busy`` unknown in 4,858 cycles, the netlist run failed
     - copy removed
   * - scan shift (``tests/scan/run.sh``)
     - a copy of the final netlist with one SI pin in chain 4 tied low
     - chain 4 with a constant input, 1,191 flops on no chain
     - copy removed
