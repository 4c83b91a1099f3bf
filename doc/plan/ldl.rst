9 Banded Solver (odm_ldl)
=========================

9.1 Function
------------

The solver factors the pentadiagonal Hermitian system ``(M + REG I) x = z``
written by the estimator as ``U D U^H``, with ``U`` unit upper triangular of
bandwidth two, from carrier 255 down to carrier 0. The forward substitution
runs in the same loop, and a back substitution from carrier 0 up to 255 then
sends ``x`` with the pivot ``D`` as reliability. With ``n_j = U_(j-1,j) D_j``
and ``r_j = 1 / D_j`` the recurrences are::

    D_j       = M_jj + REG - |n_(j+1)|^2 r_(j+1) - |M_(j,j+2)|^2 r_(j+2)
    n_j       = M_(j-1,j) - U_(j-1,j+1) conj(n_(j+1))
    U_(j-1,j) = n_j r_j,   U_(j-2,j) = M_(j-2,j) r_j
    w_j       = z_j - U_(j,j+1) w_(j+1) - U_(j,j+2) w_(j+2)
    y_j       = w_j r_j
    x_j       = y_j - conj(U_(j-1,j)) x_(j-1) - conj(U_(j-2,j)) x_(j-2)

Entries beyond carriers 0 and 255 are zero. ``M``, ``z`` and ``REG`` share
one unit, so ``x`` is the normalised symbol, sent as ``round(4096 x)``.

The unit has four 18 x 18 multipliers (``odm_mul``), whose products leave
as sum and carry vectors. Every sum of products reduces slices of these
vectors with 3:2 carry-save layers to two vectors, which one adder of the
width of the result then resolves. Each of these adders, the 36-bit
adders of the products, the two adders of the Newton step and the
subtractions of the pivot and of ``n`` is an instance of ``odm_adder``, a Han-Carlson prefix adder that synthesis keeps as a
module of its own, with a kept net for the group generate of each level.
The flat netlist is mapped against the delay of its slowest cone, the
multiplier trees, and area recovery had folded the prefix adders into
carry chains: in a synthesis of the unit with the flow's settings the
back substitution's path took 40 gates and 5.24 ns. With the adders kept
it takes 4.09 ns (1.75 ns in the adder), the unit's worst slack goes from
+0.760 to +1.759 ns, and its area from 378,170 to 362,038 um2. A
subtracted product enters as the
complement of both vectors, and the two ones of its negation are placed in
free low bits of the carry vectors or in the rounding constant. A product
that is shifted or rounded alone is first resolved by a 36-bit adder. For
the leak term the resolved product is shifted and registered one cycle
ahead of the pivot. For ``U1``, ``U2`` and ``y`` the four resolved products
are shifted right by the exponent of the carrier and registered every
cycle, and the rounding and saturation follow one cycle later. Lanes 0 and
3 carry only ``n Rs`` and ``c Rs``, so they always shift by ``u_shift``.
Lanes 1 and 2 shift by ``u_shift`` in cycle 1 and by ``y_shift`` in cycle
2, loaded one cycle before each use. The operand select of the multipliers
therefore sees no variable shift. Below, ``U1_j`` stands for
``U_(j-1,j)``, ``U2_j`` for ``U_(j-2,j)``, ``b_j`` for ``M_(j-1,j)``,
``c_j`` for ``M_(j-2,j)`` and ``A_j`` for ``M_jj``. Note that
``|M_(j,j+2)|^2 r_(j+2)`` is formed as ``Re(conj(c_(j+2)) U2_(j+2))``.

9.2 Ports
---------

The ports are listed below. Every output is driven by a flop.

=============== ===== ====== ====================================================
Port            Dir   Width  Description
=============== ===== ====== ====================================================
``clk``         in    1      core clock (gated copy)
``rst_n``       in    1      asynchronous reset, active low
``start``       in    1      pulse, ``nm0`` and ``nm1`` hold a complete system
``busy``        out   1      high from the cycle after ``start`` until the last
                             symbol is accepted, ``start`` is ignored meanwhile
``nm_free``     out   1      pulse, ``nm0`` and ``nm1`` are no longer read
``reg_value``   in    16     ``REG``, unsigned, added to every diagonal entry
``nm0_*``       out   --     ``en``, ``we``, ``addr`` (8), ``wdata`` (64)
``nm0_rdata``   in    64     read data, latency two cycles
``nm1_*``       --    --     as ``nm0``
``sym_valid``   out   1      symbol valid
``sym_ready``   in    1      symbol accepted when both are high
``sym_carrier`` out   8      carrier of the symbol, 0 to 255 ascending
``sym_data``    out   48     ``{D_j, Q, I}``, each 16 bits
``sym_last``    out   1      carrier 255
=============== ===== ====== ====================================================

``reg_value`` is loaded into a register of the unit when ``start`` is taken,
so a write of REG during a factorization takes effect from the next block.

9.3 Fixed-Point Formats
-----------------------

All arithmetic is on two's complement integers. ``rnd(v, k)`` is
``floor((v + 2^(k-1)) / 2^k)``, an arithmetic right shift by ``k`` after
adding half an LSB. ``satN`` clamps to the range of an ``N``-bit signed
number. Every sum is exact before its single rounding, except that the
leak term is floored before it is subtracted. The formats are
given in the next table, where ``Qa.b`` has ``a`` integer bits including the
sign and ``b`` fraction bits, and ``int`` counts in units of ``M``.

========== ======= =============== ===============================================
Quantity   Bits    Format          Range and note
========== ======= =============== ===============================================
A, REG     16      int, unsigned   from ``nm0`` and ``reg_value``
b, c, z    16 + 16 int             from ``nm0`` and ``nm1``
AR         34      int, 14 frac    diagonal term before the leak is removed
D          16      int             saturated, the reliability
Rs         18      signed          reciprocal mantissa, ``2^15 < abs(Rs) < 2^16``
s          4       unsigned        reciprocal exponent, ``r = Rs 2^(s-31)``
n          18 + 18 int             saturated
N2         36      int, unsigned   ``|n|^2``, exact
Nm, t      17, 5   unsigned        ``N2 = Nm 2^t`` (truncated)
U1, U2     16 + 16 Q2.14           saturated to -2 .. 2 - 2^-14
w          18 + 18 Q17.1           saturated
y          20 + 20 Q6.14           saturated
x          18 + 18 Q4.14           saturated
x out      16 + 16 Q4.12           ``sat16(rnd(x, 2))``
========== ======= =============== ===============================================

The steps of carrier ``j`` in the factorization are defined below for both
components of a complex value. ``U2_256``, ``U2_257``, ``U1_256``, ``n_256``,
``w_256``, ``w_257`` and ``Nm_256`` are zero, as are ``b_0``, ``c_0`` and
``c_1``. The products are ``mul_conj(a, b) = a conj(b)`` and
``mul(a, b) = a b``.

=========== ======================================================================
Step        Definition
=========== ======================================================================
Pb          ``c_(j+2),I U2_(j+2),I + c_(j+2),Q U2_(j+2),Q``
AR          ``(A_j + REG) 2^14 + 2^13 - Pb``
leak        ``floor(Nm_(j+1) Rs_(j+1) 2^(t_(j+1) + s_(j+1) - 17))``
D           ``sat16(floor((AR - leak) / 2^14))``
n           ``sat18(rnd(b_j 2^14 - mul_conj(U2_(j+1), n_(j+1)), 14))``
N2, t, Nm   ``N2 = n_I^2 + n_Q^2``, ``t = max(0, bits(N2) - 17)``, ``Nm = floor(N2 / 2^t)``
w           ``sat18(rnd(z_j 2^15 - mul(U1_(j+1), w_(j+1)) - mul(U2_(j+2), w_(j+2)), 14))``
U1          ``sat16(rnd(n_j Rs_j, 17 - s_j))``
U2          ``sat16(rnd(c_j Rs_j, 17 - s_j))``
y           ``sat20(rnd(w_j Rs_j, 18 - s_j))``
=========== ======================================================================

``bits(N2)`` is the position of the leading one plus one (0 for zero). When
``t + s - 17`` exceeds 2 the RTL replaces the leak by plus or minus 2^36,
which gives the same ``D`` because ``D`` saturates in both cases. The
back substitution forms
``x_j = sat18(rnd(y_j 2^14 - conj(U1_j) x_(j-1) - conj(U2_j) x_(j-2), 14))``
with ``x_(-1) = x_(-2) = 0``, where ``conj(a) b`` has the real part
``a_I b_I + a_Q b_Q`` and the imaginary part ``a_I b_Q - a_Q b_I``.

9.4 Reciprocal
--------------

The pivot is made positive and normalised. ``mag = abs(D)`` (0 to 32,768),
``s`` is the number of leading zeros of ``mag`` in 16 bits, at most 15, and
the mantissa ``Dn`` is ``mag`` shifted left by ``s`` with bit 15 forced to
one. Seven bits below the leading one, ``Dn[14:8]``, address a table of
seeds ``S(i) = rnd(floor(2^19 / (257 + 2i)), 1)`` (513 to 1,020), the reciprocal of
the middle of each interval at 1.0 = 2^10. One Newton step follows::

    E  = rnd(2^26 - Dn S, 9)        (1.0 = 2^16)
    Q  = rnd(S E, 10)               (1.0 = 2^16, 2^15 < Q < 2^16)
    Rs = -Q when D < 0, else Q

so ``r = Rs 2^(s-31)``. Over every pivot from 1 to 32,768 the relative error
of ``r`` is at most 2.8e-5 (2^-15.1), and ``E`` stays within 65,263 to
65,812, which the study of section 9.9 checks.

A0 has no pivot guard. A negative pivot gets the reciprocal of its own
value, so the loop goes on with a signed ``r``. A zero pivot is taken as 1,
because the forced leading one makes ``Dn = 2^15`` at ``s = 15``, and gives
``r`` close to 1. In both cases the symbols near that carrier are wrong and
can saturate, and the reliability ``D`` is sent as it is (zero or negative),
which marks them. Revision A1 takes ``REG`` in place of such a pivot for
the reciprocal (section 15).

9.5 Factorization Loop
----------------------

A carrier takes ten cycles. The pivot loop from ``r_(j+1)`` to ``r_j`` uses
cycles 1 to 8, and cycles 9 and 10 hold no step of it. The operations of
carrier ``j`` are listed below. The multiplier column names the products of
a cycle, whose operands were loaded at the end of the cycle before. The
adder column names the results registered at the end of the cycle.

===== ====================================== ==========================================
Cycle Multipliers                            Adders and registers
===== ====================================== ==========================================
1     ``n_(j+1) Rs_(j+1)``,                  ``AR_j``, leak of ``D_j``, shifted
      ``w_(j+1) Rs``                         ``c_(j+1) Rs``
2     none                                   ``D_j`` and its valid strobe,
                                             ``U2_(j+1)``, ``D_(j+1)`` into the
                                             write data, shifted ``w_(j+1) Rs``
                                             and ``n_(j+1) Rs``
3     ``U2_(j+1) conj(n_(j+1))``             ``abs(D_j)``, leading zeros ``s_j``,
                                             ``U1_(j+1)``, ``y_(j+1)``, write
                                             request of carrier ``j+1``
4     ``U1_(j+1) w_(j+1)``                   product sum of ``n_j``, ``Dn`` and seed
                                             ``S`` (multiplier operands)
5     ``Dn S``                               ``n_j``, first half of ``w_j``
6     none                                   ``E``
7     ``S E``, squares of ``n_j``            none
8     ``U2_(j+2) w_(j+2)``                   ``Rs_j``, ``N2_j``
9     ``Pb_(j-1)``                           ``w_j``, ``t_j``, ``Nm_j`` (multiplier
                                             operand)
10    ``Nm_j Rs_j``, ``c_j Rs_j``            ``t_j + s_j``, ``Pb_(j-1)``
===== ====================================== ==========================================

25 of the 40 multiplier slots are used. ``U2_(j+1)`` is loaded into the
multipliers at the end of cycle 2 from the same logic that loads its
register. ``U1_(j+1)`` has no register. It is rounded in cycle 3 and goes
from the rounding to the multipliers and to the write data. ``Nm_j`` is
not registered either, because the normalization of ``N2_j`` feeds the
multiplier operand directly. The product ``Nm_j Rs_j`` is thus ready one
cycle before ``D_(j-1)``, and the stage into the ``D`` register holds only
the subtraction of the registered leak and the saturation.

The ``D_j`` register holds a pivot for the ten cycles of the next carrier,
and its valid strobe is high in cycle 3 only. The strobe has no load in A0
and carries a ``keep`` attribute, so synthesis leaves it in place for A1. The path from the ``D_j``
register to the normalizer (cycle 3) forms the magnitude and counts its
leading zeros. It must keep at least 3 ns of slack at the slow corner,
because revision A1 places the pivot guard there: a zero and sign test on
``D_j``, qualified by the strobe, that selects ``REG`` in place of ``D_j``.
The magnitude is not formed by a negation. A bit of ``-D_j`` is the inverse
of the bit of ``D_j`` wherever a lower bit is set, so a four-level prefix OR
of the lower bits and an exclusive OR give it. Synthesis of the unit alone
gives 4.2 ns on this path, against 3.4 ns with a negation. If layout cannot
hold 3 ns, an empty register stage is placed after ``D_j``. The reciprocal
then ends in cycle 9, and the products of cycle 10, which use it, must move
to a later slot.

The subtraction of cycle 5 that gives ``n_j`` is shortened in the same way.
Cycle 4 keeps only the 23 bits of the product sum above the rounding point
and a borrow, which is set when the 14 bits below it exceed one half. Cycle
5 then subtracts the high part and the borrow from ``b_j``, which gives the
same value as the full 37-bit subtraction with its rounding constant.
The zero test of ``b_j`` for carrier 0 is registered in cycle 4, and that
of ``c_j`` for carriers 0 and 1 in cycle 8, so the selects of cycles 5 and 9
are driven by registers placed beside them.

The registers of ``n_j``, ``w_j`` (``w_a``) and ``x_j`` hold the rounded sum
before its saturation: 23 bits for ``n`` and ``w``, 26 for ``x``, which
carry every bit that the saturation tests. ``sat18`` is applied where they
are read, in the multiplier operand selects, in the copy of ``w`` to
``w_(j+1)`` and in the symbol output. The values that the steps see are
unchanged. The cycle that ends in each of these registers then holds the
carry-save layers and the final adder alone: in run route_07 the saturation
and the fanout of its decision to 18 bits took about 1 ns of the paths into
``w_a`` (-0.281 ns, the worst) and ``x`` (-0.132 ns) at the slow corner,
and the operand selects have the slack to take it.

The memories are read once per carrier. The request for ``nm0[j-1]`` and
``nm1[j-2]`` is presented in cycle 1 of carrier ``j``, and the data are used
from cycle 3 until the next request returns. ``b_j`` and ``A_(j-1)`` come
from ``nm0[j-1]``, and ``c_j`` and ``z_(j-2)`` from ``nm1[j-2]``. ``z`` is
held two carriers and ``c`` one. The factors of carrier ``j+1`` are written
in cycle 4 of carrier ``j``. A word is therefore always written after its
last read. The factors of carrier 0 are requested in the first cycle of the
back substitution, which presents no read.

9.6 Back Substitution
---------------------

The back substitution takes three cycles per carrier. In the first cycle the
solver loads ``conj(U1_j)`` and ``x_(j-1)`` into the multipliers and loads
the output register with carrier ``j-1``. In the second it multiplies,
loads ``conj(U2_(j+1)) x_(j-1)``, which belongs to the next carrier, and
presents the read of carrier ``j+2``. In the third it adds and registers
``x_j``. The read data are taken in the second cycle of the next carrier,
which is the earliest edge at which they are valid. The loop-carried path is the product of ``x_(j-1)`` followed by one
add, round and saturate.

The first cycle waits while the output register holds a symbol that is not
accepted. No other cycle stalls, so ``sym_ready`` only decides whether the
first cycle of a carrier ends.

9.7 Memory Use
--------------

The input words have the estimator's layout. The factorization overwrites
each carrier in place with the words below, and the back substitution reads
them.

========== ============================================================
Word       Content after the factorization
========== ============================================================
``nm0[j]`` ``{U1_j (Q, I), U2_j (Q, I)}``, 16 bits each
``nm1[j]`` ``{8'h00, D_j, y_j (Q), y_j (I)}``, 16, 20 and 20 bits
========== ============================================================

``nm_free`` pulses one cycle after the data of carrier 255 are taken, before
the last symbols leave, so the estimator of the next block can start writing.

9.8 Cycle Counts
----------------

The cycle counts below are counted in edges from the one that samples
``start``, with ``sym_ready`` held high. They do not depend on the data.

================================================ ==========
Event                                            Edge
================================================ ==========
Read requests of the prologue presented          1, 2
First pivot (carrier 255) registered             6
Pivot of carrier ``j`` registered                ``6 + 10 (255 - j)``
Factors of carrier 0 written                     2,568
``nm_free`` registered                           3,336
Carrier 0 loaded into the output register        2,576
Carrier 255 loaded into the output register      3,341
================================================ ==========

The factorization and forward substitution take 2,560 cycles, the prologue
four and the last write two. The back substitution takes three cycles per
carrier and 775 in all, of which seven fill and drain the pipeline. Backpressure adds
the cycles in which the output register is full. The unit test measures 16
more cycles with 40 % random stalls and 1,728 more with 90 %.

9.9 Accuracy
------------

The accuracy is measured against a float solve of the same integer system
(``numpy.linalg.solve``) by ``study.py`` in ``tests/unit/ldl``. The systems
are built from random multipath channels in the channel model of the
estimator, with QPSK data, unit pilots and zero nulls. The error is the
largest difference of a component from ``round(4096 x)``, in output LSBs.

=============== ============ ============= ============== ==========
System          Condition    Pivot range   Error, max     Error, RMS
=============== ============ ============= ============== ==========
flat, 2^13      2.4          5,730..12,925 1              0.61
delay 32, 2^13  10.5         3,082..16,254 1              0.72
delay 32, 2^14  33           1,499..31,649 2              0.57
delay 20, 2^12  17           1,613..8,725  3              0.91
one phone, 2^13 416          111..32,831   12             1.44
=============== ============ ============= ============== ==========

The error grows as the pivot falls, because ``D`` is an integer and ``w``
has one fraction bit, so a pivot near 100 loses about 0.5 % of ``x``. Such
a carrier is also marked by its low reliability. The study fails when the
error of a four-hydrophone system exceeds 4 LSB.

9.10 Saturation
---------------

The pivot is saturated to 16 bits and keeps its sign, so a sign test on
``D`` holds for every pivot. Two cases reach it.

1. ``M_jj + REG`` above 32,767 saturates ``D`` at 32,767 and scales ``x`` of
   that carrier up by the same ratio. The estimator limits ``M_jj`` to
   32,767, so with ``REG = 64`` a diagonal above 32,703 is affected. This
   is seen once in the one-phone system above.
2. A pivot below -32,768 is held at -32,768. This happens only in an
   indefinite system, and the unit test has a case where the subtraction
   gives about -40,000.

9.11 Verification
-----------------

The unit test in ``tests/unit/ldl`` loads each case into two
``odm_sram_sp256x64`` wrappers with the kit's macro model, runs the solver and
compares every symbol with ``model/ldl.py``. It also checks that the pivot
strobe comes every ten cycles, the counts of section 9.8, that a symbol holds
until it is accepted, that a second ``start`` while busy is ignored, and,
after the block, every factor word in both memories. Each case runs once
with ``sym_ready`` high and once with 40 % random stalls over two blocks.
The cases in ``tests/cases/unit_ldl`` are generated from the model.

=============== ==================================================================
Case            Content
=============== ==================================================================
flat            nearly flat channel, diagonal near 2^13
spread32        six paths over 32 samples, diagonal near 2^14
one_phone       one hydrophone with deep fades, pivots down to 101
wrap40k         pivot of carrier 101 near -40,000, saturated to -32,768
zero_pivot      pivot of carrier 60 exactly zero
indefinite      unstructured words, off-diagonals far above the diagonal
full_range      unstructured words over the full ranges, ``REG`` = 0xFFFF
silent          all-zero system, every pivot equal to ``REG``
=============== ==================================================================

