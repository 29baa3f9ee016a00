Montgomery multiplier
=====================

The multiplier (``u_mul``, modules ``spdm_mont_mul`` and ``spdm_mul_pe``)
computes r = a·b·2^-384 mod m, where m is the field prime p or the group
order n, and writes r fully reduced (r < m). It follows the word-serial
(scalable) Montgomery scheme of *A Simpler Sieving Device: Combining ECM and
TWIRL*, appendix A, with 32-bit digits. The operand b must be below m, while a
may be any value below 2^384, so that a digest e ≥ n can be reduced by
multiplying it with R² mod n. ``MUL_ELEMENTS`` sets the number of processing
elements: 2 in this build, and 1 and 3 are supported and tested.

Operation
---------

A 384-bit value is twelve digits of 32 bits, digit 2k in bits 31:0 and digit
2k+1 in bits 63:32 of word k. We keep one carry-save accumulator T for the
whole product and walk the digits a(i) of a, one *frame* per digit. In frame
i every element first adds a(i)·b(j) for its own digit positions j, then
q(i)·m(j) for the same positions, with the quotient digit

   q(i) = T₀·m' mod 2^32, where m' = -m^-1 mod 2^32,

taken from the accumulator's low digit T₀ right after a(i)·b(0) went in. For
p the low digit of p is all ones, so m' = 1 and q(i) = T₀. For n, m' is
0xE88FDC45 (``N_PRIME_N``). Once q(i)·m(0) is in, T₀ is zero and the
accumulator drops it, which divides T by 2^32. After twelve frames T is below
b + m < 2m, so one conditional subtraction of m gives the result.

With L = 12 / ``MUL_ELEMENTS`` digits each, element e owns the positions
j = L·e to L·e + L - 1. All elements work on the same broadcast digit, a(i)
or q(i), in a cycle, and each multiplies it by its own digit b(j) or m(j).

Digit schedule
--------------

A frame is 24 cycles with one element, 12 with two and 8 with three. The
table gives the product that element e starts in each slot of frame i.

==========  ================  ==================  ============================
slot        1 element         2 elements          3 elements
==========  ================  ==================  ============================
0 to 3      a(i)·b(s)         a(i)·b(6e+s)        a(i)·b(4e+s)
4, 5        a(i)·b(s)         a(i)·b(6e+s)        q(i-1)·m(4e+s-2), one digit down
6, 7        a(i)·b(s)         q(i)·m(6e+s-6)      q(i)·m(4e+s-6)
8 to 11     a(i)·b(s)         q(i)·m(6e+s-6)
12 to 23    q(i)·m(s-12)
==========  ================  ==================  ============================

With three elements the quotient digit comes two cycles too late for the
slot after the four a·b products. Slots 4 and 5 therefore take the upper half
of each element's block for the previous digit, q(i-1)·m(4e+2) and
q(i-1)·m(4e+3), which frame i-1 had no room for. They land one digit lower,
because the accumulator has dropped a digit since they were due. They never
touch digit 0, from which q(i) is taken, and they are in before q(i+1) is
taken. Slots 4 and 5 of frame 0 are idle, and the last two such products, of
q(11), run in two more cycles after frame 11, so three elements take 98
product cycles against 144 for two and 288 for one.

Pipeline
--------

Every register of the product and quotient pipelines carries its stage in
its name, from ``st1_`` to ``st6_`` and ``stq1_``, ``stq2_``. The port and
issue registers before st1 (``rd0_*``, ``rd1_*``, ``a_odd_copy``,
``issue_*``), the b buffer, the control counters and the final passes are not
pipeline stages and carry no such prefix.

Each element multiplies its own digit b(j) or m(j) by the broadcast digit
a(i) or q(i). The broadcast digit is Booth-recoded (radix 4) by every element
in st2, and the element's digit is the multiplicand of the rows. Recoding in
st2 rather than st1 puts it behind the quotient adder, where the stage has
room, and leaves st1 with the operand selection alone.

.. list-table::
   :header-rows: 1

   * - stage
     - contents
     - worst path at placement
     - slack
   * - st1
     - a's digit from the read word (digit select), or each element's digit
       from the b buffer or the modulus constants
     - the sequencer's constant index through the point-multiply unit's
       constant table into ``st1_a``
     - 324.6 ps
   * - st2
     - broadcast digit, a(i) from st1 or q(i) as the sum of stq2's two rows
       (Brent-Kung); its Booth code in each element
     - ``stq2_carry`` through the adder and the recoding into
       ``st2_two_later``
     - 342.5 ps
   * - st3
     - Booth rows 0 to 5 and their sum in two rows
     - ``st2_neg_copy`` into ``st3_sum``
     - 312.9 ps
   * - st4
     - rows 6 to 11 added, from the digit and selects passed on
     - ``st3_neg_copy`` into ``st4_sum``
     - 295.7 ps
   * - st5
     - rows 12 to 16 and the sign constant added; the product in two rows
     - ``st4_neg_copy`` into ``st5_sum``
     - 329.7 ps
   * - st6
     - accumulator: keep or drop the low digit, place the product at its
       digit, 4:2 compression; in element 0 the carry out of the low digit's
       next value
     - ``st5_sum`` through the compression and the carry tree into
       ``st6_drop_carry``
     - 246.4 ps
   * - stq1
     - new low digit: two compression levels of the accumulator's digit 1,
       the product's low digit and the drop carry, then a Kogge-Stone adder
     - ``st5_sum`` into ``stq1_value_copy``
     - 308.3 ps
   * - stq2
     - times n' as nine shifted rows and the frame's constant, in two rows;
       for p the low digit and the constant
     - ``stq1_value_copy`` through five compression levels into
       ``stq2_sum``
     - 348.4 ps

The slacks are the worst setup slack at the data pins of each stage's
registers, at two elements, from the placement described under
Verification. Apart from st6, every stage's worst path arrives 587 to 637 ps
after the clock edge, and those slacks lie within 52.7 ps of each other. In
that placement st6's worst path starts at a product bit of element 0 whose
st5 register stands about 50 µm from the accumulator columns that it feeds,
which costs it about 100 ps, so the stages span 102.1 ps and the spread check
fails.

Synthesis builds each path only as fast as the clock asks and spends the
rest on area, so a carry chain written as gates comes out as a ripple chain
as long as the whole stage. The first placements showed st2 and stq1 about
200 ps behind the other stages for that reason. The three carry trees of the
quotient path therefore keep their group signals (``(* keep *)``), and each
is the form that fits the time left in its stage: Kogge-Stone in stq1, after
two compression levels, Brent-Kung in st2, ahead of the recoding, and a
binary carry tree in st6, after the 4:2 compression. The last two rows of
stq2's tree are kept as well, so that the frame's constant, which comes from
a table about as deep as four compression levels, joins the tree at its last
level.

Each element spreads its 17 radix-4 Booth rows over three stages, six rows a
stage, so st3 to st5 each hold a partial-product group and four levels of
3:2 compression. The multiplicand and the selects of the later rows travel
along with the sums. A row carries its inverted sign bit in place of its sign
extension, and the sixteen constants this leaves are folded into one,
0x5555_5556 · 2^32, so that the two product rows out of st5 always sum to
exactly a·b + 2^64. Nothing negative ever reaches the accumulator, and no
carry is ever lost, which would otherwise need a carry-propagate add per
product.

From address issue to the product being in the accumulator, the a operand
takes 7 cycles: the read address in cycle t-3, st1 at the end of t-2, st2 at
t-1, the partial-product cycle t, st4 at t+1, st5 at t+2 and the accumulate
in t+3. b is read once, into a six-word buffer, and every product selects its
digit from there. Its first use takes 8 cycles, which is the bound.
The accumulator's carry-save feedback closes in st6, in one cycle.

Quotient digit
--------------

The accumulate of a(i)·b(0) in cycle t+3 also loads stq1 with the new low
digit t, the dropped digit's carry included. stq2 multiplies it by m' at the
end of t+4, st2 adds stq2's two rows and holds q(i) at the end of t+5, and
q(i)·m(0) starts its partial products in cycle t+6. Since the p and n paths
take the same stages, the schedule is the same for both moduli. With two
elements the six a(i)·b products fill exactly the cycles t to t+5, so the
eighth latency cycle is not spent. With one element q(i) waits six cycles,
and with three elements the deferred products fill the gap.

The accumulator's low digit includes the bias described below, so

   q(i) = (t - 2(i-1))·m' mod 2^32

(frame 0 has no bias term). For n the three negative terms of
n' = 2^0 + 2^2 + 2^6 - 2^10 - 2^13 + 2^20 + 2^23 + 2^27 - 2^29 are inverted
rows, and their +1s and the bias term make one constant per frame. For p,
stq2 holds t and the constant -2(i-1) as its two rows. The bias digits are
even, so that constant fits the carry row, whose bit 0 is always clear.

Accumulator
-----------

The accumulator is 419 bits, thirteen digits and three bits above them, in
sum and carry rows. Element e holds bits 32·L·e to 32·L·(e+1) - 1, and the
last element also holds the 35 bits from 384 up. A product at position p
adds its low half at digit p, its high half at p+1 and its bit 64 at bit 0 of
p+2, which may be in the next element's share. In one cycle all elements
start at the same local position, so no digit ever takes two products. A
drop moves every digit down one place and takes the next element's low digit
into the top of the share. The compressor's carries chain across the
elements.

Every product brings 2^64 with it, so the accumulator holds T plus a known
bias: 2 at every digit from 2 to 13 of each frame, moved down with the
drops. Its low digit in frame i is 2(i-1) for i ≥ 1 and 0 in frame 0. The
value stays below 2^419 (T below 2^417 within a frame, the bias below
2^418), so the rows are exact. When the low digit is dropped at the start of
frame i, its two rows sum to 2(i-2) (0 for frame 1), or to that plus 2^32 if
a carry belongs to the next digit. That carry is the carry out of the 32-bit
sum of the two rows.

Element 0 finds it a cycle ahead. In every accumulate cycle a carry tree over
the low digit's next value, as the 4:2 compression leaves it, loads
``st6_drop_carry``. In the cycle that drops the digit, that register goes
into bit 0 of the carry row, which is free, and into stq1's low digit. Both
uses are gated with the drop of that cycle, so a value left by a
multiplication that a reset cut short never enters the next one.

The first product of each frame drops the previous frame's low digit. With
one or two elements the last product of frame 11 drops it together with its
own accumulate, one position down, and with three elements the first of the
two extra products does. Frame index 0, the cycles before the first product,
clears the accumulator.

Final passes
------------

After the last accumulate the accumulator is frozen and read one 64-bit word
a cycle through a six-way tap. Pass 1 adds 2^384 - m and minus the final bias
(a constant of the design) to words 0 to 5, and bit 384 of that sum tells
whether T ≥ m. Pass 2 adds minus the bias and, if T ≥ m, 2^384 - m again,
which leaves T - m or T modulo 2^384, and each word goes to ``wr_data`` for
the next cycle's write. Every operand read comes before the first write, so
r may be a's or b's slot.

Ports and timing
----------------

================  ===  ===================================================
port              dir  use
================  ===  ===================================================
``start``         in   one-cycle pulse, taken only when ``busy`` is low
``mod_n``         in   0 for p, 1 for n, taken with ``start``
``a_addr``        in   word address of a's word 0, taken with ``start``
``b_addr``        in   the same for b
``r_addr``        in   the same for the result
``busy``          out  high from the cycle after ``start`` to ``done``
``done``          out  one-cycle pulse, the cycle after the last write
``rd0_*``         out  read port 0, b words; data taken the next cycle
``rd1_*``         out  read port 1, a words and, with 2 or 3 elements, some
                       b words; data taken the next cycle
``wr_*``          out  write port, both macros
``scan_en``       in   test enable of the clock gates
================  ===  ===================================================

Cycles are counted from the start cycle, which is cycle 0. The multiplier
uses a port only in the cycles below, whatever the data, and leaves it to the
add/subtract unit in every other cycle. Read data is taken only in the cycle
after the read. a's word i/2 (rounded down) is read once in every frame i, so
the macro's output is never relied on to hold between reads.

.. list-table::
   :header-rows: 1

   * -
     - 1 element
     - 2 elements
     - 3 elements
   * - ``rd0``, b words
     - 0 to 5 in cycles 1 to 6
     - 0, 1, 4, 2, 5 in cycles 1 to 5
     - 0, 4, 3, 5 in cycles 1 to 4
   * - ``rd1``, b words
     -
     - 3 in cycle 1
     - 2, 1 in cycles 1, 2
   * - ``rd1``, a word i/2 of frame i
     - 2 + 24i
     - 2 + 12i
     - 3 + 8i
   * - ``wr``, words 0 to 5
     - 303 to 308
     - 159 to 164
     - 114 to 119
   * - ``done``
     - 309
     - 165
     - 120
   * - next ``start``
     - 310
     - 166
     - 121

The interval follows from the first partial-product cycle t₀ (5 with one or
two elements, 6 with three, where the first slot needs three b words that
both ports read in cycles 1 and 2), the product cycles, three cycles to the
last accumulate, and 13 more for the two passes and the writes:
``done`` = t₀ + products + 16. With two elements that is 5 + 144 + 16 = 165,
and the next multiplication can start in cycle 166, within the 170 cycles
that the plan allows. One element takes 310 cycles. Three elements take 121,
above the 114 that scaling 170 inversely would give, because the 22 cycles
of fill, final passes and write-back do not shrink with the element count.

Clock gating
------------

All gates are ``spdm_clock_gate`` with ``scan_en`` as test enable.

======================  =================================================
gate                    enabled
======================  =================================================
``u_pipeline_gate``     while ``busy``, for st1 to st5, the copies and
                        the final passes
``u_accumulator_gate``  from the clear in cycle 7 to the last accumulate,
                        for st6, so the accumulator holds still for the
                        passes
``u_operand_gate``      the cycle a's word arrives, for ``st1_a``
``u_quotient1_gate``    the accumulate of each a(i)·b(0), for stq1
``u_quotient2_gate``    the cycle after, for stq2, so that q(i-1) stays
                        until the deferred products have it
``g_b_word[w].u_gate``  the cycle b's word w arrives
======================  =================================================

Register replication
--------------------

No register of the multiplier may drive more than 24 loads after placement.
The broadcast digit's code, the element's digit, the operand selects and the
accumulator controls would drive hundreds, so each is held in copies with a
fixed group of loads, and every such register's name ends in ``_copy``.
Synthesis keeps every register as written, copies included. In the placed
netlist a multiplexer's select often reaches two or three pins of one cell,
and scan stitching adds a load to every flop, so a copy is sized for about
eight multiplexers or sixteen AND terms.

.. list-table::
   :header-rows: 1

   * - register
     - copies
     - loads of a copy
   * - ``st2_operand_copy``, ``st3_operand_copy``
     - 2 per element and stage
     - three rows and the next copy
   * - ``st4_operand_copy``
     - one per element
     - rows 12 to 16
   * - ``st2_one_copy``, ``st2_two_copy``, ``st2_neg_copy``, and likewise in st3 and st4
     - 2 per row, one per half row
     - up to 17 bits
   * - ``st5_low_copy``, ``st5_high_copy``
     - 4 per digit
     - 16 (8 bits of 2 rows)
   * - ``st5_keep_copy``, ``st5_shift_copy``
     - one per 8 accumulator bits
     - 16
   * - ``st4_keep_copy``, ``st4_shift_copy``
     - one per 16 st5 copies
     - 16
   * - ``issue_b_select_copy``
     - 4 per element and digit, one per byte
     - 8
   * - ``issue_p_select_copy``, ``issue_n_select_copy``
     - 2 per element and digit
     - up to 16, fewer where the constant has zeros
   * - ``a_odd_copy``, ``st1_use_a_copy``
     - 8
     - 4 multiplexers
   * - ``stq1_value_copy``
     - 2
     - about 15
   * - ``stq1_frame_copy``
     - 4, one for each third of n's constant table and one for p's
     - a third of n's table, or p's whole table, which is simple
   * - ``quotient_modulus_copy``
     - 16
     - 4 multiplexers
   * - ``final_select_copy``
     - 16 per word
     - 8 (4 bits of 2 rows)
   * - ``final_reduce_copy``
     - 8
     - 8 multiplexers

At placement the most loads on any of these is 22, on the ``neg`` selects.
The frame copies first split each table in halves, and synthesis then moved
most of n's decoding onto one copy, which reached 25 loads. At that placement
the one register over the limit was ``wr_en``, with 144 loads, because the
point-multiply unit used it as the select of its write multiplexers. The
multiplier now drives ``wr_addr`` and ``wr_data`` to zero outside its write
cycles, gated by five copies of the write enable (``wr_enable_copy``, 16 or
6 loads each), and the field-memory port merges its three writers with an
OR, so ``wr_en`` itself has only the port's enable and the add/subtract
unit's ``wr_free``. Assertions in ``spdm_top``, gated on both resets, check
that the writers never meet and that the multiplier's write data is zero when
idle.
The placed fanout after this change is not yet measured.

Verification
------------

``tests/unit/mul/run.sh`` lints both files with Verilator (``-Wall``, clean
but for the package's unused constants) and runs the testbench
``tests/unit/mul/tb_mont_mul.sv`` in Verilator at 1, 2 and 3 elements. The
bench keeps the field memory in the two macros' models behind their wrapper
and reads other words in every free read cycle, as the add/subtract unit
would. Its 96 cases come from ``tests/unit/mul/gen_vectors.py``: operands 0,
1, m-1 and 2^384-1 with b = m-1 and other edge pairs, both moduli, results
written over a or b, squarings from one slot, unreduced values between m and
2^384 and above 2^384, and random operands. For every case it checks each
port cycle against the table above, ``busy`` and ``done``, the written words
and the whole memory. It also pulses ``start`` while busy, starts cases in
the first idle cycle, and resets in the middle of a multiplication.

The run of this revision passed all 99 checks at each element count (96
cases, a rerun after the reset and two reset checks), with ``done`` in cycles
309, 165 and 120. The same bench passed in the four-state simulator at all
three counts. Four deliberately broken copies of the RTL each failed between
87 and 97 of the 99 checks at every count: a wrong quotient constant, no
carry out of the dropped digit, the writes one cycle late, and the st2 adder
without its last level. The point-multiply unit's test
(``tests/unit/pmul/run.sh``) passed all 24 cases with this multiplier.

The placed figures come from one run of this revision at two elements, with
the layout scripts as they stood in the work tree: synthesis of the whole
block, the layout stages through detailed placement on four threads, and
``scripts/check_multiplier.tcl``. Synthesis gave the multiplier 15,010
cells, 3,522 of them registers (``scripts/count_cells.py``). The block placed
with no failing setup endpoint (worst slack +57.7 ps), and the equivalence
checker proved the placed netlist equal to the RTL. The check failed its
fanout on ``wr_en`` alone and its spread on st6 (102.1 ps, table above).

Placement moves these slacks more than the logic does, because the stage
paths have some 300 ps of slack and the placer keeps only late paths short.
One long wire is the product bit into st6 described above. The other is the
end of a scan chain: the chains are stitched so that they end in the north
of the die, where the multiplier lies, and the last flop of a chain drives
the ``scan_out`` pin on the south edge over about 80 µm of wire with no
repeater, which adds about 80 ps to any path that starts there. Where that
flop was an stq2 register, st2 lost 80 to 100 ps. In eight placements of
this netlist and of one that differed only in how the frame copies split n's
table, the spread was 32.2 to 45.7 ps in three and 77.3 to 102.1 ps in the
other five. We traced three of those five, and each had one of these two
wires on a stage's worst path. The multiplier was not synthesized at 1 or 3
elements for this revision.
