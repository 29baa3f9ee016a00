Erasure ECO
===========

Release 1.0 cleared the field memory at the end of every request, but its
integration notes listed the datapath's operand and pipeline registers,
which kept the last words they had handled. Release 1.1 erases them, as a
functional ECO on release 1.0's routed database (implementation chapter,
"Erasure ECO"; control chapter, "Erasure").

The tests, failing on release 1.0
---------------------------------

Both tests were run on release 1.0's RTL and final netlist with release
1.1's bench (``eco/tb.patch``) and the register trace of the patched RTL,
which lists the same registers. The bench's erasure run, built with its
register checks (``tests/erasure/run.sh rtl/files.f build/eco/tb``), failed
93 of 144 checks. Every group of the trace held words after the endings that
ran a program, and the key slice after every ending, since the bench's
vault leaves its last beat on the link::

    FAIL  ERROR after POINT_CHECK / u_pmul.u_addsub
    FAIL  abort in a CERTIFICATE response / u_pmul.u_mul.g_element[0].u_pe
    FAIL  rst_n in KEYGEN / u_ctrl.u_rng_skid
    FAIL  bench run ends with BENCH PASS (build/erasure/rtl_files_f/erasure.log)
    51 passed, 93 failed

The scan dump of release 1.0's final netlist
(``tests/scan_dump/run.sh build/flow/final.v``) failed 67 of 106 checks and
found the low 64 bits of the signed MEASUREMENTS' nonce and of the shared
secret::

    FAIL  u_asm.pass_data: 32 of 64 bits not zero (0 unknown), d4a0ab022fafd535
    FAIL  u_pmul.u_addsub.a_word: d5c2a6a132f70bd0, after the power-on erasure 0000000000000000
    FAIL  nonce_measurements: 2 register words hold its pieces
          u_ctrl.u_rng_skid.spare_data[31:0] = 11ac0c76 = nonce_measurements[31:0]
          u_ctrl.u_rng_skid.spare_data[63:32] = 9bf05d61 = nonce_measurements[63:32]
    FAIL  secret: 2 register words hold its pieces
          u_asm.pass_data[31:0] = 2fafd535 = secret[31:0]
          u_asm.pass_data[63:32] = d4a0ab02 = secret[63:32]
    39 passed, 67 failed

The change and what moved it
----------------------------

The first change ended CLEAR and SIGN with WIPE, cleared the ladder bit
after the ladder, erased after a core reset and cleared the control's copies
and the key and DRBG slices once used. Three faults were found in it before
any layout was signed off. The review of the changed plan (design review,
E1) found that the DHE message's last beat stayed in the assembler's
``pass_data`` after every key exchange, since no pass message follows it,
and in ``raw``, ``piece`` and the SHA message slice after an abort. The
bench's erasure run found that a core reset in mid-ladder left the ladder
bit, which only the end of a ladder cleared, and that an ERROR after a
failed POINT_CHECK left that program's words, since the control runs no
CLEAR there. The final change clears the assembler's word registers and
the slice, clears the ladder bit at a reset, and wipes at the end of
POINT_CHECK as well, into S8. The scan dump of the patched design showed
18 registers of the multiplier and the adder that WIPE leaves at fixed
values (sign and quotient constants, the adder's comparison flag). They are
the same after every request, and after the erasure that follows power-on,
so both tests hold those units to that reference rather than to zero.

Three ways of computing the netlist change were tried. Reusing release
1.0's nets by the names of the synthesized cells failed sign-off's
equivalence check on 349 registers, because the repair of release 1.0 had
put inverter pairs behind 311 of the names it kept. Matching nets by
simulation signatures alone, with 32,768 patterns, failed it on 268
registers. With every cut and condition proved by an SMT solver, and nets
taken from the routed netlist by function, equivalence passed. The first
repair let released cells move by a site or two while it legalized its
buffers (23 cells, failed by the frozen check); they are now held locked
through the repair, and the stage fails if one moved.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
4f9e444 ran sign-off on both configurations and the project's own checks on
both layouts, and renewed ``runs/signoff.csv`` with the ECO's figures::

    SIGNOFF PASS spdm_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spdm_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 17 passed, 0 failed

Release 1.0's final DEF came out with its released SHA-256 (246fc2fe...),
and the ECO's final DEF was the same as in the run before (3443c90f...).
That earlier clone, of d273df3, had given the same figures, but its ECO
configuration failed the design check, because the scan-dump run wrote its
results with ``$fopen`` and sign-off refuses a bench that writes files. The
run now prints them (commit 3a06c48).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - setup slack, func: SS, TT, FF
     - +44.4, +158.9, +217.4 ps
     - +18.4, +141.3, +204.2 ps
   * - hold slack: SS, TT, FF
     - +29.5, +16.5, +8.5 ps
     - +29.5, +16.5, +8.5 ps
   * - worst slew before the ECO's repair, after it
     -
     - 1,032.8 ps on the shared condition nets (857 pins), none over 120 ps
   * - setup at SS before the ECO's repair
     -
     - -169.3 ps, TNS -36,964 ps (flow's extraction)
   * - cells added, removed, resized, moved
     -
     - 1,276, 213, 0, 0 (goals: at most 1,350 and 0)
   * - nets rerouted
     -
     - 2,986
   * - placed cells, cell area
     - 54,780, 7,834.6 µm²
     - 55,843, 7,927.7 µm²
   * - static IR drop, worst rail
     - 2.74%
     - 2.74%
   * - power on the workload
     - 31.39 mW
     - 31.37 mW
   * - mutants caught, over all and in control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - bench: scalar multiplication, KEY_EXCHANGE estimate
     - 1,162,941, 3,566,677 cycles
     - 1,162,941, 3,567,009 cycles

The worst setup path at SS now runs from ``key_valid`` through the key
slice's new clear to ``u_ctrl.u_keyin.u_skid.spare_data[56]`` (18.4 ps,
``scripts/report_path_classes.tcl`` on sign-off's parasitics). The ECO
neither moved nor added a clock-tree cell, and hold is where release 1.0 left
it.

The erasure run passed 144 of 144 checks on the patched copy, and the scan
dump of the ECO's final netlist passed 106 of 106: every listed register
zero or at WIPE's reference, the key register holding d, and no piece of d,
k_e, either k or the secret in any other register. The scan dump at full
length with the vault's key (``SCAN_DUMP_VAULT=1``, 414 s of gate-level
simulation) passed 106 of 106 as well; that run was made by hand and is not
a step of ``make signoff``. The datapath's unit test on the patched RTL
(``make eco-unit-pmul``, by hand) measured SIGN at 1,242,380 cycles,
POINT_CHECK at 1,154 and CLEAR at 282, with KEYGEN and ECDH unchanged.

Not checked: the DRC deck ran on 55 of the die's 273 windows, as in every
run. The multiplier's and adder's reference values are compared with the
power-on erasure of the same netlist, not derived. The erasure run's abort
in ECDH is placed by a fixed delay, which only the build with register checks
confirms.
