Point-multiply microprograms
============================

The point-multiply datapath (``u_pmul``) computes every P-384 operation of the
block from a small set of fixed microprograms. The ladder sequencer
(``u_seq``) steps through a hand-written instruction ROM and hands each
instruction to one of two units: the Montgomery multiplier (``u_mul``) or the
64-bit modular add/subtract unit (``u_addsub``). Both work on the field
memory, ten 384-bit slots in two 64x64 macros that are always written
together. The programs never branch on data, so every program takes the same
number of cycles for every scalar, key and point.

This page is the reference for the programs. The RTL's ROM is the listing
below, line for line, and the reference model executes the same listing.

Field memory
------------

A field element takes six 64-bit words, word 0 least significant. Slot
``Si`` holds words ``6i`` to ``6i+5``. Words 60 to 63 are spare, and the
programs only ever clear them (operand ``SP``).

=====  ========  ==========================================================
slot   words     use
=====  ========  ==========================================================
S0     0-5       X of ladder point R0, program output 0
S1     6-11      Z of R0, program output 1, input of the inversion
S2     12-17     X of R1, inversion result
S3     18-23     Z of R1
S4     24-29     base x of the ladder in Montgomery form, or input d or Qy
S5     30-35     scalar (k, k_e), in ladder form while the ladder runs
S6     36-41     temporary T0
S7     42-47     temporary T1
S8     48-53     temporary T2
S9     54-59     input Qx or e
SP     60-63     spare, cleared by CLEAR
=====  ========  ==========================================================

Inputs and outputs are plain integers. A 48-byte big-endian string (a
key, a coordinate or a digest) goes into a slot with its last eight bytes in
word 0 and its first eight in word 5, first byte in bits 63:56 of word 5.
Everything between them is held in
the Montgomery domain with R = 2^384, that is the value a is stored as
a·R mod m, and every stored value is fully reduced. The curve constant b
needs no slot, because b·R mod p is a constant in logic like p, n, R² mod p,
R² mod n and the generator. Keeping b out of the memory frees the slot that
holds the scalar during the ladder.

Ten slots are exactly enough. The ladder needs R0, R1, the base x, the
scalar and three temporaries, nine slots in all. SIGN must also keep d and e
through its ladder, which would make eleven, so it takes the base x of G
from a constant (``GXM``) rather than from S4.

The controller loads inputs and reads results over the access port
(``fm_req``, ``fm_write``, ``fm_addr``, ``fm_wdata``, ``fm_ack``,
``fm_rdata``), one word at a time and only while no program runs. A request
is taken in a cycle in which ``fm_req`` is high and no program runs.
``fm_ack`` follows one cycle later for a write and two cycles later for a
read, together with ``fm_rdata``. The requester holds ``fm_req`` until it
sees ``fm_ack``, and the next request is taken no earlier than the cycle
after ``fm_ack``. While ``fm_req`` is high or an access is under way,
``pm_cmd_ready`` is low, so a program never starts in the middle of an
access, and a request made while a program runs waits for its end.

Programs
--------

A program starts when ``pm_cmd_valid`` and ``pm_cmd_ready`` are both high.
``pm_cmd_prog`` selects it, ``pm_status`` is cleared, and ``pm_done`` pulses
after the last instruction has finished, erasure included. Numbers 8 to 15
run CLEAR.

CLEAR, POINT_CHECK and SIGN end with the subroutine WIPE, one
multiplication and one addition whose operands are both the constant ZERO.
Both write 0 to S8, which these programs have already cleared, and their
real purpose is the datapath itself: every operand, pipeline and
accumulator register of the multiplier and every operand, buffer and result
register of the add/subtract unit is loaded with a word computed from
zeros, so that at ``pm_done`` none of them holds a word of the program that
ran before. Some of them then hold a fixed value rather than zero (the
multiplier's sign and quotient constants and the comparison flag of the
add/subtract unit), the same after every WIPE. KEYGEN and ECDH do not wipe,
since the controller always runs CLEAR after them, and LADDER and the
MODMUL programs serve the testbench only. POINT_CHECK wipes because the
controller answers a failed check with ERROR without running CLEAR. The
sequencer also clears its copy of the ladder's scalar bit once the ladder
loop has ended, and at a core reset.

====  ===========  =====================  ==================  ====================  ==========================
prog  name         inputs                 outputs             left unchanged        cleared at the end
====  ===========  =====================  ==================  ====================  ==========================
0     CLEAR        none                   none                none                  every word (0 to 63)
1     POINT_CHECK  S9 Qx, S4 Qy           status bit 0        every other slot      S6, S7, S8
2     KEYGEN       S5 k_e                 S0 x, S1 y (k_e·G)  S5 (k_e), S9          S2, S3, S4, S6, S7, S8
3     ECDH         S5 k_e, S9 Qx          S0 x of k_e·Q       none                  S1 to S9
4     SIGN         S4 d, S5 k, S9 e       S0 r, S1 s          none                  S2 to S9
5     LADDER       S0-S3, S4, S5          S0-S3               S4, S5, S9            S6, S7, S8
6     MODMUL_P     S0 a, S1 b             S2 a·b·R⁻¹ mod p    every other slot      none
7     MODMUL_N     S0 a, S1 b             S2 a·b·R⁻¹ mod n    every other slot      none
====  ===========  =====================  ==================  ====================  ==========================

KEYGEN keeps k_e in S5 on purpose, because ECDH needs it next. ECDH erases
it together with every temporary, and leaves only the shared secret in S0.
The controller reads the secret over the access port and then runs CLEAR, so
after a KEY_EXCHANGE no word holds d, k, k⁻¹, k_e or the secret, and WIPE
leaves none in the datapath's registers either. The scalars
of KEYGEN, ECDH and SIGN must lie in [1, n-2], and d in [1, n-1]. The
controller checks this at intake (an ephemeral key of n-1 would put R1 at
infinity and break the y-recovery).

LADDER and the two MODMUL programs are for the testbench. LADDER runs only the
ladder loop on a state loaded over the ring. S0 to S3 hold R0 and R1 in
projective Montgomery form, S4 the base x in Montgomery form and S5 the
scalar in ladder form. MODMUL_P and MODMUL_N issue exactly one
multiplication, so ``pm_cycles`` gives the issue interval plus the fixed
start and end overhead.

Status
~~~~~~

===  ===========  ============================================================
bit  name         meaning
===  ===========  ============================================================
0    VALID        POINT_CHECK: Qx < p, Qy < p and Qy² = Qx³ - 3Qx + b
1    R_ZERO       SIGN: r = 0
2    S_ZERO       SIGN: s = 0
7:3  none         always 0
===  ===========  ============================================================

Instructions
------------

An instruction names an operation, a destination slot, up to two operands
and the modulus (``p`` or ``n``). An operand is a slot, a constant from the
table below, or ``XB``, which stands for the base x named by the last CALL.

========  ====================================================
operand   value
========  ====================================================
S0-S9     the slot
SP        words 60 to 63 (CLR only)
XB        the operand given in the last CALL (S4 or GXM)
ZERO      0
ONE       1
P         p
N         n
R2P       R² mod p
R2N       R² mod n
BM        b·R mod p
GY        y of the generator, plain
GXM       Gx·R mod p
========  ====================================================

In the table of operations, a and b are the operand values, m the modulus
and every result is taken mod 2^384. Each add/subtract operation is done in
two passes over the six words. The first forms t and two flags: the carry or
borrow out of t (f1), and whether t < m (f2). The second adds or subtracts m
once, as the flags say, and writes the result.

=====  ===============================================  ==========================
op     result                                           use
=====  ===============================================  ==========================
MUL    a·b·R⁻¹ mod m, needs b < m and a < 2^384          every product
ADD    t = a + b, then t - m if t ≥ m (needs t < 2m)     modular add, copy, reduce
SUB    t = a - b, then t + m if a < b                    modular subtract
FIX    t = a + b, then t + m if t < 2^384                scalar to ladder form
UNFIX  t = a - b, then t - m if t ≥ m                    ladder form back to scalar
CMP    no result, flag a < b                             range check
CLR    0 in every word of the destination                erasure
=====  ===============================================  ==========================

The optional flag field after the operands sets a status bit from the
result. ``V=`` sets VALID to a < b, ``V&`` clears VALID unless a < b, ``VZ``
clears VALID unless the result is 0, ``RZ`` and ``SZ`` set R_ZERO and
S_ZERO to "result is 0". The flag ``E`` is the exception. It makes a MUL in
an exponent loop conditional on the current exponent bit.

A scalar k in [1, n-1] is turned into the 385-bit value k + n when that
reaches 2^384, and k + 2n otherwise. Both are congruent to k mod n, both lie
in [2^384, 2^385), and only the low 384 bits are stored (the ``FIX`` line).
The selection is by the carry, so it takes the same time either way.
``UNFIX`` undoes it, since (2^384 + low bits) mod n is low - n mod 2^384,
less n once more if that is still at least n.

Control
~~~~~~~

====================================  ==================================================
instruction                           action
====================================  ==================================================
``CALL label, base``                  run from label until RET, then go on after the
                                      CALL. ``base`` sets what XB means. One level
                                      only, a subroutine never calls.
``RET``                               back to the instruction after the last CALL
``LOOP count, length[, kind]``        run the next ``length`` instructions for
                                      iterations ``pm_start_step`` to ``count`` - 1
``END``                               wait until both units are idle, then pm_done
====================================  ==================================================

Every LOOP starts at iteration ``pm_start_step`` (normally 0). A loop whose
count is not above ``pm_start_step`` runs no iteration at all and the program
continues after its body. In the debug state this shortens every ladder and
exponentiation in a program, so a signed response can be produced in a short
run and still be predicted exactly by the model. Loops do not nest.

A ``LADDER`` loop runs the Montgomery ladder. At the start of iteration i
the sequencer reads bit 383 - i of S5 (bit 384 of the ladder form is always
1 and is taken care of by the set-up before the loop). For the whole
iteration, slots S0 to S3 are renamed by that bit: Si stands for slot
``i xor 2·bit``. With bit 0, S0/S1 is R0 and S2/S3 is R1, so the body doubles
R0 into R0 and adds R0 + R1 into R1. With bit 1 the roles are swapped. Only
slot addresses change with the bit, never the instruction sequence.

An ``EXP`` loop runs the tail of the Fermat inversion mod n. Iteration i
uses bit count-1-i of the constant (n - 2) mod 2^192, and a MUL flagged
``E`` is skipped when that bit is 0. The exponent is a public constant, so
the skipped multiplications are the same in every run.

Execution
~~~~~~~~~

The result of a program is defined by running its instructions one after the
other, and the model does exactly that. The hardware overlaps them where
this cannot change any result. The sequencer issues instructions in order,
one at a time, to the two units. One MUL and one add/subtract operation can
be in flight together. An add/subtract waits for the MUL in flight if it
writes one of the MUL's operands or its destination, or reads its
destination. A MUL waits in the same way for the add/subtract in flight.
Constants never cause a wait, and a unit takes its next operation in the
cycle in which it reports the previous one done.

These waits compare slot numbers after renaming, so they could depend on
the scalar where two instructions were named under different bits. To
avoid that, the sequencer lets both units run empty before it reads the
next scalar bit and again after the last iteration of a ladder loop. Every
other decision depends on the program alone, so the cycle count of a
program never depends on its data.

The multiplier owns the field memory's ports in the cycles that its fixed
schedule uses them. The add/subtract unit reads one operand word per free
read port and writes in the free write cycles, so the additions of a ladder
step run beside its multiplications. A MUL whose operand is a constant gets
the constant's words on that read port's data and leaves the macro read
idle. The scalar bit of a ladder step is read over a free read port.

Formulas
--------

The curve is y² = x³ + ax + b with a = -3. All formulas are written for the
stored (Montgomery) values, since Montgomery multiplication keeps the domain.

Set-up (``SMUL``)
~~~~~~~~~~~~~~~~~

``SMUL`` puts the scalar in ladder form, sets R0 = (x : 1) and computes
R1 = 2·R0 with the doubling formula for Z = 1::

    X(2P) = (x² + 3)² - 8bx
    Z(2P) = 4(x³ - 3x + b)

The ladder then runs bits 383 down to 0 of the ladder form. At the end R0
holds k·P and R1 holds (k+1)·P.

Ladder step
~~~~~~~~~~~

Write (XA, ZA) for the point being doubled and (XO, ZO) for the other one.
The doubling is the Brier-Joye formula::

    X(2A) = (XA² + 3ZA²)² - 8b·XA·ZA·ZA²
    Z(2A) = 4·XA·ZA·(XA² - 3ZA²) + 4b·ZA⁴

The sum uses the additive form of the differential addition, where x is the
affine x of the base point (the difference of the two ladder points)::

    X(A+O) = 2(XA·ZO + XO·ZA)(XA·XO + a·ZA·ZO) + 4b(ZA·ZO)² - x(XA·ZO - XO·ZA)²
    Z(A+O) = (XA·ZO - XO·ZA)²

The multiplicative form multiplies its X by the base x, so every step would
collapse to Z = 0 for a base point with x = 0, such as (0, √b). The
additive form has x only in one product and stays correct there. A step
costs 17 multiplications (8 for the doubling, 9 for the sum) and 25
add/subtract operations. It uses three temporaries (S6 to S8), and only its
last addition has no multiplication to run beside.

y-recovery (KEYGEN)
~~~~~~~~~~~~~~~~~~~

With R0 = (X0 : Z0) = k·G, R1 = (X1 : Z1) = (k+1)·G and G = (x, y), the
Okeya-Sakurai recovery gives the full point k·G = (X'/Z', Y'/Z')::

    X' = 2y·Z0·Z1·X0
    Y' = 2b·Z0²·Z1 + Z1(a·Z0 + x·X0)(x·Z0 + X0) - X1(x·Z0 - X0)²
    Z' = 2y·Z0²·Z1

It costs 13 multiplications, and one inversion serves both coordinates.

Inversion mod p (``INVP``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``INVP`` raises the value z in S1 to p - 2 by a fixed addition chain and
leaves z^(p-2) = 1/z (in Montgomery form) in S2. Write t_j for z^(2^j - 1).
The chain builds t2, t3, t6, t12, t15, t30, t60, t120, t240 and t255, each
as a run of squarings of the previous value times an earlier one, and then
adds the low bits of p - 2, which are one zero, 32 ones, 64 zeros, 30 ones,
a zero and a one. It keeps t3 (later t30) and t15 beside the running value
and uses S2, S3, S6, S7 and S8. That is 383 squarings and 15 further
multiplications, 398 in all. It leaves S0, S4, S5 and S9 alone.

Inversion mod n (in SIGN)
~~~~~~~~~~~~~~~~~~~~~~~~~

The top 192 bits of n - 2 are all ones, so the chain t2, t3, t6, t12, t24,
t48, t96, t192 reaches z^(2^192 - 1) with 191 squarings and 8
multiplications, alternating between S1 and S2. An EXP loop then works
through the low 192 bits of n - 2, squaring once per bit and multiplying by
z for each of its 96 one bits. That is 487 multiplications.

Signature (SIGN)
~~~~~~~~~~~~~~~~

SIGN computes R = k·G with the ladder and x = X0/Z0, then r = x mod n with
one ADD of zero (x < p < 2n). With k⁻¹·R from the inversion mod n::

    s = MUL(k⁻¹·R, e mod n + MUL(r, d·R))  = k⁻¹(e + r·d) mod n

A plain integer times a Montgomery one gives a plain result, which saves the
conversions back. The digest e may exceed n, so it is reduced by one ADD of
zero before it is used. R_ZERO and S_ZERO report r = 0 and s = 0, so that
the controller can draw a new nonce.

Point check (POINT_CHECK)
~~~~~~~~~~~~~~~~~~~~~~~~~

Two CMP instructions check Qx < p and Qy < p. The inputs then enter the
Montgomery domain as the a operand of a MUL by R² mod p, which takes any
value below 2^384. The check computes x³ - 3x + b - y² with five
multiplications and clears VALID unless the result is 0.

Listing
-------

Labels start a program or a subroutine. The three-digit number is the ROM
address. Text after ``#`` is a comment.

::

   CLEAR:
   000  CLR   S0
   001  CLR   S1
   002  CLR   S2
   003  CLR   S3
   004  CLR   S4
   005  CLR   S5
   006  CLR   S6
   007  CLR   S7
   008  CLR   S8
   009  CLR   S9
   010  CLR   SP
   011  CALL  WIPE, -
   POINT_CHECK:
   012  CMP   S9, P          V=             # x < p
   013  CMP   S4, P          V&             # y < p
   014  MUL   S6, S9, R2P, p                # x
   015  MUL   S7, S4, R2P, p                # y
   016  MUL   S8, S6, S6, p                 # x^2
   017  MUL   S7, S7, S7, p                 # y^2
   018  MUL   S8, S6, S8, p                 # x^3
   019  SUB   S8, S8, S6, p
   020  SUB   S8, S8, S6, p
   021  SUB   S8, S8, S6, p                 # x^3 - 3x
   022  ADD   S8, S8, BM, p                 # x^3 - 3x + b
   023  SUB   S8, S8, S7, p  VZ             # equal to y^2
   024  CLR   S6
   025  CLR   S7
   026  CLR   S8
   027  CALL  WIPE, -
   KEYGEN:
   028  CALL  SMUL, GXM
   029  MUL   S6, GXM, S1, p                # x Z0
   030  MUL   S7, GXM, S0, p                # x X0
   031  ADD   S8, S6, S0, p                 # x Z0 + X0
   032  SUB   S6, S6, S0, p                 # x Z0 - X0
   033  MUL   S6, S6, S6, p                 # (x Z0 - X0)^2
   034  SUB   S7, S7, S1, p
   035  SUB   S7, S7, S1, p
   036  SUB   S7, S7, S1, p                 # x X0 + a Z0
   037  MUL   S7, S7, S8, p
   038  MUL   S8, S1, S3, p                 # Z0 Z1
   039  MUL   S7, S7, S3, p                 # Z1 (x X0 + a Z0)(x Z0 + X0)
   040  MUL   S6, S2, S6, p                 # X1 (x Z0 - X0)^2
   041  MUL   S2, BM, S1, p                 # b Z0
   042  SUB   S7, S7, S6, p
   043  MUL   S2, S2, S8, p                 # b Z0^2 Z1
   044  MUL   S6, GY, R2P, p                # y
   045  ADD   S2, S2, S2, p
   046  ADD   S4, S2, S7, p                 # Y'
   047  MUL   S6, S6, S8, p                 # y Z0 Z1
   048  MUL   S7, S6, S0, p
   049  MUL   S6, S6, S1, p
   050  ADD   S0, S7, S7, p                 # X' = 2y Z0 Z1 X0
   051  ADD   S1, S6, S6, p                 # Z' = 2y Z0^2 Z1
   052  CALL  INVP, -
   053  MUL   S2, S2, ONE, p                # 1/Z'
   054  MUL   S0, S0, S2, p                 # x
   055  MUL   S1, S4, S2, p                 # y
   056  UNFIX S5, S5, N, n                  # k_e back from its ladder form
   057  CLR   S2
   058  CLR   S3
   059  CLR   S4
   060  CLR   S6
   061  CLR   S7
   062  CLR   S8
   063  END
   ECDH:
   064  MUL   S4, S9, R2P, p                # base x
   065  CALL  SMUL, S4
   066  CALL  INVP, -
   067  MUL   S2, S2, ONE, p                # 1/Z0
   068  MUL   S0, S0, S2, p                 # shared secret x
   069  CLR   S1
   070  CLR   S2
   071  CLR   S3
   072  CLR   S4
   073  CLR   S5
   074  CLR   S6
   075  CLR   S7
   076  CLR   S8
   077  CLR   S9
   078  END
   SIGN:
   079  CALL  SMUL, GXM
   080  CALL  INVP, -
   081  MUL   S2, S2, ONE, p                # 1/Z0
   082  MUL   S0, S0, S2, p                 # x
   083  ADD   S0, S0, ZERO, n  RZ           # r = x mod n
   084  UNFIX S5, S5, N, n                  # k
   085  MUL   S5, S5, R2N, n                # k R
   086  MUL   S1, S5, S5, n
   087  MUL   S1, S1, S5, n                 # t2
   088  MUL   S2, S1, S1, n
   089  MUL   S2, S2, S5, n                 # t3
   090  MUL   S1, S2, S2, n
   091  LOOP  2, 1
   092  MUL   S1, S1, S1, n
   093  MUL   S1, S1, S2, n                 # t6
   094  MUL   S2, S1, S1, n
   095  LOOP  5, 1
   096  MUL   S2, S2, S2, n
   097  MUL   S2, S2, S1, n                 # t12
   098  MUL   S1, S2, S2, n
   099  LOOP  11, 1
   100  MUL   S1, S1, S1, n
   101  MUL   S1, S1, S2, n                 # t24
   102  MUL   S2, S1, S1, n
   103  LOOP  23, 1
   104  MUL   S2, S2, S2, n
   105  MUL   S2, S2, S1, n                 # t48
   106  MUL   S1, S2, S2, n
   107  LOOP  47, 1
   108  MUL   S1, S1, S1, n
   109  MUL   S1, S1, S2, n                 # t96
   110  MUL   S2, S1, S1, n
   111  LOOP  95, 1
   112  MUL   S2, S2, S2, n
   113  MUL   S2, S2, S1, n                 # t192
   114  LOOP  192, 2, EXP
   115  MUL   S2, S2, S2, n
   116  MUL   S2, S2, S5, n  E              # k^-1 R
   117  MUL   S3, S4, R2N, n                # d R
   118  MUL   S3, S0, S3, n                 # r d
   119  ADD   S6, S9, ZERO, n               # e mod n
   120  ADD   S6, S6, S3, n                 # e + r d
   121  MUL   S1, S2, S6, n                 # s
   122  ADD   S1, S1, ZERO, n  SZ
   123  CLR   S2
   124  CLR   S3
   125  CLR   S4
   126  CLR   S5
   127  CLR   S6
   128  CLR   S7
   129  CLR   S8
   130  CLR   S9
   131  CALL  WIPE, -
   LADDER:
   132  CALL  SMUL_LOOP, S4
   133  CLR   S6
   134  CLR   S7
   135  CLR   S8
   136  END
   MODMUL_P:
   137  MUL   S2, S0, S1, p
   138  END
   MODMUL_N:
   139  MUL   S2, S0, S1, n
   140  END
   SMUL:
   141  MUL   S1, ONE, R2P, p               # Z0 = 1
   142  FIX   S5, S5, N, n                  # 385-bit scalar
   143  ADD   S0, XB, ZERO, p               # X0 = x
   144  MUL   S6, XB, XB, p                 # x^2
   145  MUL   S7, BM, XB, p                 # b x
   146  ADD   S8, S1, S1, p
   147  ADD   S8, S8, S1, p                 # 3
   148  ADD   S2, S6, S8, p                 # x^2 + 3
   149  SUB   S6, S6, S8, p                 # x^2 - 3
   150  MUL   S2, S2, S2, p
   151  MUL   S3, XB, S6, p                 # x^3 - 3x
   152  ADD   S7, S7, S7, p
   153  ADD   S7, S7, S7, p
   154  ADD   S7, S7, S7, p                 # 8 b x
   155  SUB   S2, S2, S7, p                 # X1
   156  ADD   S3, S3, BM, p
   157  ADD   S3, S3, S3, p
   158  ADD   S3, S3, S3, p                 # Z1
   SMUL_LOOP:
   159  LOOP  384, 42, LADDER
   160  MUL   S6, S0, S3, p                 # XA ZO
   161  MUL   S7, S1, S3, p                 # ZA ZO
   162  MUL   S3, S2, S1, p                 # XO ZA
   163  MUL   S2, S0, S2, p                 # XA XO
   164  SUB   S3, S6, S3, p                 # V = XA ZO - XO ZA
   165  ADD   S6, S6, S6, p
   166  SUB   S6, S6, S3, p                 # U = XA ZO + XO ZA
   167  MUL   S3, S3, S3, p                 # Z of the sum
   168  SUB   S2, S2, S7, p
   169  SUB   S2, S2, S7, p
   170  SUB   S2, S2, S7, p                 # XA XO + a ZA ZO
   171  MUL   S6, S6, S2, p
   172  MUL   S7, S7, S7, p
   173  ADD   S6, S6, S6, p
   174  MUL   S2, XB, S3, p
   175  MUL   S7, BM, S7, p
   176  SUB   S6, S6, S2, p
   177  MUL   S8, S0, S1, p                 # XZ
   178  ADD   S7, S7, S7, p
   179  ADD   S7, S7, S7, p
   180  ADD   S2, S6, S7, p                 # X of the sum
   181  MUL   S0, S0, S0, p                 # XX
   182  MUL   S1, S1, S1, p                 # ZZ
   183  MUL   S6, BM, S1, p                 # b ZZ
   184  ADD   S7, S1, S1, p
   185  ADD   S7, S7, S1, p                 # 3 ZZ
   186  ADD   S0, S0, S7, p                 # XX + 3 ZZ
   187  ADD   S7, S7, S7, p
   188  SUB   S7, S0, S7, p                 # XX - 3 ZZ
   189  ADD   S7, S7, S7, p
   190  ADD   S7, S7, S7, p
   191  MUL   S0, S0, S0, p
   192  MUL   S1, S1, S6, p                 # b ZZ^2
   193  MUL   S6, S8, S6, p                 # b XZ ZZ
   194  ADD   S1, S1, S1, p
   195  ADD   S1, S1, S1, p
   196  MUL   S7, S8, S7, p                 # 4 XZ (XX - 3 ZZ)
   197  ADD   S6, S6, S6, p
   198  ADD   S6, S6, S6, p
   199  ADD   S6, S6, S6, p
   200  SUB   S0, S0, S6, p                 # X of the double
   201  ADD   S1, S1, S7, p                 # Z of the double
   202  RET
   INVP:
   203  MUL   S3, S1, S1, p
   204  MUL   S3, S3, S1, p                 # t2
   205  MUL   S6, S3, S3, p
   206  MUL   S6, S6, S1, p                 # t3
   207  MUL   S7, S6, S6, p
   208  LOOP  2, 1
   209  MUL   S7, S7, S7, p
   210  MUL   S7, S7, S6, p                 # t6
   211  MUL   S3, S7, S7, p
   212  LOOP  5, 1
   213  MUL   S3, S3, S3, p
   214  MUL   S3, S3, S7, p                 # t12
   215  MUL   S7, S3, S3, p
   216  LOOP  2, 1
   217  MUL   S7, S7, S7, p
   218  MUL   S7, S7, S6, p                 # t15
   219  MUL   S6, S7, S7, p
   220  LOOP  14, 1
   221  MUL   S6, S6, S6, p
   222  MUL   S6, S6, S7, p                 # t30
   223  MUL   S3, S6, S6, p
   224  LOOP  29, 1
   225  MUL   S3, S3, S3, p
   226  MUL   S3, S3, S6, p                 # t60
   227  MUL   S8, S3, S3, p
   228  LOOP  59, 1
   229  MUL   S8, S8, S8, p
   230  MUL   S8, S8, S3, p                 # t120
   231  MUL   S3, S8, S8, p
   232  LOOP  119, 1
   233  MUL   S3, S3, S3, p
   234  MUL   S3, S3, S8, p                 # t240
   235  MUL   S2, S3, S3, p
   236  LOOP  14, 1
   237  MUL   S2, S2, S2, p
   238  MUL   S2, S2, S7, p                 # t255
   239  LOOP  31, 1
   240  MUL   S2, S2, S2, p
   241  MUL   S2, S2, S6, p
   242  MUL   S2, S2, S2, p
   243  MUL   S2, S2, S1, p
   244  MUL   S2, S2, S2, p
   245  MUL   S2, S2, S1, p
   246  LOOP  94, 1
   247  MUL   S2, S2, S2, p
   248  MUL   S2, S2, S6, p
   249  LOOP  2, 1
   250  MUL   S2, S2, S2, p
   251  MUL   S2, S2, S1, p                 # z^(p-2)
   252  RET
   WIPE:
   253  MUL   S8, ZERO, ZERO, p              # flush the multiplier
   254  ADD   S8, ZERO, ZERO, p              # flush the add/subtract unit
   255  END

Cycle counts
------------

The multiplier dominates. With two processing elements it starts a
multiplication every 166 cycles (the plan allows 170), so a program lasts
about 166 cycles times its multiplications, plus the cycles in which the
multiplier waits for an addition or for the sequencer. The table gives the
multiplications that each program issues (from the listing, with
``pm_start_step`` = 0) and the cycles from the accepted command to
``pm_done``, as the unit test (``tests/unit/pmul/run.sh``) measured them
with the RTL multiplier at two elements, on the RTL of release 1.1 in
``rtl/``, which has the erasure change. Release 1.0 had no WIPE, and there SIGN
took 1,242,200 cycles, CLEAR 100 and POINT_CHECK 969. The other programs
are unchanged.

===================  ======  ==========  =============================================
part                 issues  cycles      made of
===================  ======  ==========  =============================================
MODMUL_P, MODMUL_N   1       169         the issue interval and 3 cycles of start and end
ladder step          17      2,847       8 doubling, 9 differential addition
SMUL set-up          5                   Z0 = R mod p, x², b·x, (x² + 3)², x(x² - 3)
INVP                 398                 383 squarings, 15 multiplications
inversion mod n      487                 383 squarings, 104 multiplications
y-recovery           13
POINT_CHECK          6       1,154       5 multiplications, WIPE
KEYGEN               6,947   1,162,941   set-up, ladder, y-recovery, INVP, 3 to affine
ECDH                 6,934   1,160,782   base conversion, set-up, ladder, INVP, 2 to affine
SIGN                 7,425   1,242,380   set-up, ladder, INVP, 2 to affine, 491 mod n, WIPE
CLEAR                1       282         64 words through the add/subtract unit, WIPE
WIPE                 1       180 to 185  after SIGN, CLEAR and POINT_CHECK
===================  ======  ==========  =============================================

A ladder step takes 25 cycles more than its 17 multiplications. About 20 of
them are the last addition (Z of the double), which needs the last product,
and the rest is the read of the next scalar bit. The other additions run
entirely beside multiplications. The step was measured as the difference of
two LADDER runs of one and two steps, and it was the same for scalar bits 0
and 1. Every KEYGEN, ECDH and SIGN case took the same number of cycles
whatever its scalar, key or point, and so did every POINT_CHECK case, valid
or not.

A scalar multiplication is the set-up, 384 steps (1,093,248 cycles) and the
conversion back, so KEYGEN with its y-recovery and inversion stays under
1.2 M cycles against the budget of 1.5 M. A KEY_EXCHANGE runs POINT_CHECK,
KEYGEN, ECDH and SIGN, 3,567,257 cycles, and CLEAR once more after ECDH, 282
cycles, or 3.57 ms at 1 GHz in all. The two
SHA-384 round trips and the mailbox traffic add a few microseconds, which
leaves more than a millisecond of the 5 ms. At one element the programs take
about twice as long, and KEY_EXCHANGE no longer fits.

At one and three elements a multiplication takes 310 and 121 cycles, and
each figure that holds one multiplication moves by the difference: MODMUL
313 and 124, CLEAR 426 and 237, the CLEAR after a core reset 429 and 240, an
abort with a request and no program c+434 and c+245.

On release 1.0's RTL, before WIPE, the same test at other element counts gave 310 cycles per multiplication and
6,635,532 cycles for the four programs of a KEY_EXCHANGE at one element, which
misses the 5 ms, and 121 cycles and 2,612,550 at three. At three elements the
interval is above the 114 cycles that scaling 170 inversely would give.
