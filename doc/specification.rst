Crombec-CSI specification
=========================

Crombec-CSI evaluates multi-user CSI hypotheses for the modem's NR Type II
reports. For each occasion it receives the channel estimates of 32 NZP
CSI-RS ports on four receive antennas in 16 subbands, projects them onto
eight DFT beam-ports (four beams on two polarizations), and then, for each
hypothesis, rebuilds the co-scheduled users' effective channels, forms and
factors the interference-plus-noise covariance per subband, and scores the
own candidate precoders of ranks 1 and 2 by MMSE SINR per layer. The best
candidate per rank and its per-subband SINR codes leave on the report
stream.

The block is one ASAP7 hard macro with one clock, ``clk``, at 983.04 MHz
(period 1017.25 ps), and release 3.0 is its 1228.8 MHz speed grade (see
Speed grade). It is implemented flat, with about 82,400 placed cells in
release 3.0 (77,600 in release 2.0, see Size) and eight SRAM macros. What
is seen at the ports is specified in the interface document; this document
covers the architecture, the arithmetic and the schedule, which the
reference model in ``model/`` follows to the bit and to the cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``csi_ingest``
     - input registers and skid buffer, type decode, order check,
       port-channel writes, configuration decode and write buffer,
       descriptor bank swap, occasion state
   * - Sequencer
     - ``csi_sequencer``, ``csi_expand``
     - phase and loop counters, SRAM addresses, coefficient expansion, the
       broadcast operand, lane operations, clock-gate enables
   * - Lanes
     - ``csi_lane`` (``LANES`` copies)
     - complex multiply-accumulate with a 36-bit saturating accumulator,
       narrowing stage, local vector registers
   * - Solver
     - ``csi_solver``
     - LDL\ :sup:`H` of the 4x4 covariance, L\ :sup:`-1` by forward
       substitution, D\ :sup:`-1`
   * - Reciprocal
     - ``csi_recip``
     - table seed and one Newton step, shared by the solver (phases B and C)
       and the SINR unit (phase D), with its own clock gate
   * - SINR and search
     - ``csi_sinr``, ``csi_search``
     - per-layer MMSE SINR, 0.125 dB codes, metric, best candidate per rank
   * - Report
     - ``csi_report``
     - packet formatting and the output stage
   * - Wrappers
     - ``csi_sram``, ``csi_clock_gate``
     - SRAM macros with registered read data, the kit's clock-gating cell

``LANES`` is the only sizing parameter. It may be 3 to 6. Results do not
depend on it, only the latency does.

Memories
--------

Every macro is single-port and sits behind ``csi_sram``, which registers the
read data beside the macro. A read requested in cycle *t* is available to the
logic in cycle *t* + 2. SRAM contents are never reset.

The requester gives the wrapper its request a cycle early (``request_next``),
and the wrapper holds it in a reset register that drives the macro's clock
gate and ``ce_in``. The write flag, address and write data come in the
request's own cycle. Each requester forms ``request_next`` from state it
already has:

.. list-table::
   :header-rows: 1

   * - Memory
     - Requests
     - Formed a cycle ahead from
   * - ``u_pc0``, ``u_pc1``
     - channel beat writes; phase A reads
     - the ingest's channel write, which the ingest's write register passes
       to the macro a cycle after the beat leaves the beat register; the
       sequencer's decoded read
   * - ``u_bd``
     - gather writes; phase B and D reads
     - the gather select register, which is high in the cycle before each
       gather write; the decoded read
   * - ``u_hd``
     - descriptor reads; configuration writes
     - the fetch's next job count; the ingest buffer's next fill and
       ``rst_n``, which gives the next cycle's reset
   * - ``u_ld0`` to ``u_ld3``
     - the solver's row writes; phase D reads
     - a counter started by each ``solver_take``, which gives the rows 37
       and 38 cycles after the take; the decoded read

The lanes take the data of ``u_pc0``, ``u_pc1``, ``u_bd`` and ``u_ld`` from
registers of their own beside each lane, so the buses end in the lanes' bay
and a lane sees the data of a read in cycle *t* + 3. A lane reads one 32-bit
word of ``u_pc0``, ``u_pc1`` or ``u_bd`` per operation, so its operand
register holds only that word (32 bits), selected by the operation's
position and source, and its row register holds the 256-bit ``u_ld`` row.
The fetch and the expansion read ``u_hd`` at *t* + 2 as before.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Address
   * - ``u_pc0``, ``u_pc1``
     - fakeram_256x128
     - port channel H, one word per (subband, port) holding four Rx samples;
       even subbands in ``u_pc0``, odd in ``u_pc1``
     - 32 x (subband / 2) + port
   * - ``u_bd``
     - fakeram7_64x256
     - beam-domain channel G; one word per (half band, Rx, beam-port)
       holding the eight subbands of the half band
     - 32 x half band + 8 x Rx + beam-port
   * - ``u_hd``
     - fakeram7_128x64
     - descriptor banks 0 and 1 of 64 words each
     - 64 x bank + word
   * - ``u_ld0`` to ``u_ld3``
     - fakeram_256x64
     - L\ :sup:`-1`, D\ :sup:`-1` and exponents; the four banks form one
       256-bit row, two rows per (hypothesis, subband)
     - 32 x hypothesis + 2 x subband + row

A complex sample is 32 bits, with I in the low half and Q in the high half,
each a 16-bit two's-complement number. In a ``u_pc`` word, Rx *r* occupies
bits 32r+31 to 32r. In a ``u_bd`` word, subband slot *s* (subband 8 x half
band + *s*) occupies bits 32s+31 to 32s.

Descriptor bank
---------------

A configuration packet carries a complete bank image of 64 words. Word
*w* of a packet is written to word *w* of the shadow bank. The active bank is
read by the sequencer only.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - occasion parameters (table below)
   * - 1
     - noise power sigma\ :sup:`2`, bits 31:0, unsigned, in the units of the
       covariance (see Phase B); bits 63:32 are ignored
   * - 2 + 3h + k
     - precoder of co-user *k* (0 to 2) of hypothesis *h* (0 to 7)
   * - 26 + h
     - candidate list of hypothesis *h*
   * - 34 + c
     - rank-1 codebook entry *c* (0 to 7)
   * - 42 + 2c + layer
     - rank-2 codebook entry *c* (0 to 7), layer 0 or 1
   * - 58 to 63
     - not used

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``hyp_count_m1``
     - number of hypotheses minus one (1 to 8 hypotheses)
   * - 4:3
     - ``couser_count``
     - co-users per hypothesis, 0 to 3
   * - 8:5
     - ``rank1_count``
     - rank-1 candidates per hypothesis, 0 to 8 (9 to 15 are taken as 8)
   * - 12:9
     - ``rank2_count``
     - rank-2 candidates per hypothesis, 0 to 8 (9 to 15 are taken as 8)
   * - 18:13, 24:19, 30:25, 36:31
     - ``beam0`` to ``beam3``
     - DFT beam indices, 0 to 63
   * - 63:37
     - reserved
     - ignored

A precoder word holds, for each beam-port *b* (0 to 7), an amplitude code
in bits 6b+2:6b and a phase code in bits 6b+5:6b+3. Bits 63:48 are ignored.
The candidate list of hypothesis *h* holds in bits 3i+2:3i the rank-1
codebook entry of its candidate *i*, and in bits 24+3i+2:24+3i the rank-2
codebook entry of its candidate *i* (*i* from 0 to 7). Bits 63:48 are
ignored. Candidates keep their list position as their index in the report.

Notation
--------

All arithmetic is on integers. The following operations are used
throughout, and the model defines them once.

* ``bitlen(x)`` for x >= 0 is the number of bits of x (``bitlen(0)`` = 0).
* ``rshift_round(x, s)`` for s > 0 rounds x / 2\ :sup:`s` to the nearest
  integer, ties away from zero: sign(x) x floor((\|x\| + 2\ :sup:`s-1`) /
  2\ :sup:`s`). For s = 0 it is x, and for s < 0 it is x x 2\ :sup:`-s`.
* ``sat(x, n)`` clamps x to [-2\ :sup:`n-1`, 2\ :sup:`n-1` - 1].
* ``narrow(x, s, n)`` is ``sat(rshift_round(x, s), n)``. Every narrowing in
  the design is a ``narrow`` with the shift and width given below; each of I
  and Q is narrowed on its own.
* A complex product of (a, b) and (c, d) is (ac - bd, ad + bc), computed
  exactly. ``conj`` negates Q.
* A lane accumulator holds I and Q as 36-bit two's-complement numbers.
  Every addition into it is followed by ``sat(., 36)``.

Lane operations
---------------

Every matrix product is a sequence of *groups* on the lanes. A group is one
to 32 consecutive operations, each adding one complex product to the lane's
accumulator. The first operation of a group adds to a preset instead of the
previous value (zero, sigma\ :sup:`2`, or a vector entry shifted left by
12). When a group ends, its accumulator is narrowed and written to a local
register of the lane. All lanes perform the same operation in the same
cycle, each on its own subband, with one operand that is either broadcast
from the sequencer (a 10-bit coefficient, sign-extended) or local.

A group's result can be an operand of an operation issued eight or more
cycles after the group's last operation. The schedules below keep that
distance. The lane pipeline (operand register, two multiplier stages,
product register, accumulator, narrowing register, local write) fits within
it.

Phase A, beam transform
-----------------------

The DFT weight of port *p* (0 to 31) for beam-port *bp* (0 to 7) is zero
unless the port's polarization ``p div 16`` equals ``bp div 4``. Otherwise,
with beam index *k* = ``beam[bp mod 4]`` and *n* = ((p mod 16) x k) mod 64,
it is the 10-bit complex number C(n) from the quarter-wave table

``QW[i] = min(511, round(512 cos(2 pi i / 64)))`` for i = 0 to 16,

with q = n div 16 and r = n mod 16:

.. list-table::
   :header-rows: 1

   * - q
     - I
     - Q
   * - 0
     - QW[r]
     - QW[16 - r]
   * - 1
     - -QW[16 - r]
     - QW[r]
   * - 2
     - -QW[r]
     - -QW[16 - r]
   * - 3
     - QW[16 - r]
     - -QW[r]

The beam-domain channel of subband *sb*, Rx *rx* and beam-port *bp* is

``G[sb][rx][bp] = narrow(sum over the 16 ports p of its polarization, in
increasing order, of H[sb][rx][p] x C(p, bp), 13, 16)``.

A *pass* covers one half band *hb* and one beam-port; passes run with
*hb* outer and *bp* inner. In a pass the 32 (subband, Rx) pairs of the half
band are numbered q = 4 x (sb - 8 hb) + rx and handed to the lanes in groups
of ``LANES``: lane *l* of group *g* takes pair q = g x LANES + l, and is idle
when q >= 32. Each group runs 16 operations, port by port. A group spans at
most two adjacent subbands, one in each port-channel SRAM, so both SRAMs are
read once per cycle at most. A pass takes 16 x ceil(32 / LANES) cycles, and
the narrowed results are gathered into the four ``u_bd`` words of the pass
while the next pass runs.

Phase B, covariance
-------------------

Phase B runs in *rounds*. A round covers ``LANES`` subbands of one half
band: in round *r* (0 to R - 1, with R_hb = ceil(8 / LANES) rounds per half
band and R = 2 R_hb), lane *l* takes subband slot s = (r mod R_hb) x LANES +
l of half band r div R_hb and is idle when s >= 8.

Co-user precoders and candidates are expanded to 10-bit coefficients as in
Coefficient expansion. For hypothesis *h* with K co-users (K = 0 to 3), each
lane computes, for k = 0 to K - 1 and rx = 0 to 3,

``u[k][rx] = narrow(sum over bp = 0..7 of G[sb][rx][bp] x c_k[bp], 9, 16)``

as 4K groups of eight operations (k outer, rx inner, bp in each group), with
the coefficient broadcast. It then forms the covariance, with K' = max(K, 1)
operations per entry, in the order R00, R11, R22, R33, R10, R20, R21, R30,
R31, R32, each entry summing over k = 0 to K - 1 in order:

``R[i][j] = P + sum over k of u[k][i] x conj(u[k][j])``

where the preset P is sigma\ :sup:`2` on the diagonal and zero off it. With
K = 0 each entry is one operation with a zero product. The diagonal entries
are kept at full width (the real part, which is never negative), the
exponent ``e = max(0, bitlen(max(R00, R11, R22, R33)) - 15)`` is formed, and
the normalized covariance is

* ``Rn[j][j] = min(rshift_round(R[j][j], e), 32767)``
* ``Rn[i][j] = narrow(R[i][j], e, 16)`` for i > j.

Four idle cycles separate the diagonal entries from the off-diagonal ones,
so that e is known before the first off-diagonal entry is narrowed. A round
of phase B therefore takes ``B_round = 32 K + 10 K' + 4`` operation cycles.

Phase C, factorization
----------------------

The solver factors Rn = L D L\ :sup:`H` by the column recursion below. W
holds L x d before the division. Sums run over k in increasing order, and
each sum is exact before its single rounding.

::

    for j in 0..3:
        acc = Rn[j][j] << 12  -  sum_{k<j} Re(W[j][k] * conj(L[j][k]))
        d[j] = rshift_round(acc, 12)
        if d[j] < 1:  d[j] = 1, floor[j] = 1
        if d[j] > 32767:  d[j] = 32767
        (rm[j], p[j]) = recip(d[j])
        for i in j+1..3:
            acc = Rn[i][j] << 12  -  sum_{k<j} W[i][k] * conj(L[j][k])
            W[i][j] = sat(rshift_round(acc, 12), 18)
            L[i][j] = narrow(W[i][j] * rm[j], p[j] + 2, 16)

    for each (i, j) with i > j, in the order (1,0) (2,0) (2,1) (3,0) (3,1) (3,2):
        acc = -(L[i][j] << 12) - sum_{j<k<i} L[i][k] * Linv[k][j]
        Linv[i][j] = narrow(acc, 12, 16)

L and L\ :sup:`-1` are in units of 2\ :sup:`-12` (Q12). Re(a conj(b)) is
the real part of the complex product, ``a.I b.I + a.Q b.Q``. A pivot below
one LSB (zero noise with three co-users gives a zero last pivot, and zero
noise with no co-users gives four) is floored to one and flagged, so every
result stays defined.

The solver stores, per (hypothesis, subband), L\ :sup:`-1`, rm[0..3],
p[0..3], the exponent e and the floor flags.

Release 1.1 adds a saturation flag per hypothesis, which the report carries
in bit 22 of both block headers. It is set when, in any of the hypothesis's
16 subbands, the rounded value (``rshift_round`` before ``sat``) of one of
these narrowings lies outside [-32768, 32767] in its I or Q part:

* ``L[i][j] = narrow(W[i][j] * rm[j], p[j] + 2, 16)``, all six entries
* ``Linv[i][j] = narrow(acc, 12, 16)``, all six entries

For a subdiagonal entry (1,0), (2,1) or (3,2) the sum is -(L[i][j] << 12)
alone, so an L entry of exactly -32768 sets the flag too. Its L\ :sup:`-1`
entry is stored as +32767. The solver keeps the flags of all eight
hypotheses and clears the flag of a hypothesis when it takes the
hypothesis's subband 0, its first matrix of the occasion. The report unit
reads the flag when it takes the hypothesis's blocks. Release 1.0 reports
bit 22 as zero.

No other narrowing sets the flag. The 18-bit W, the pivot floor and the
pivot limit of 32767 are left out, and so are these two:

* ``z`` cannot saturate. \|y\| is at most 2\ :sup:`15` and rm at most
  2\ :sup:`15` - 1, and the shift 15 + p[i] - pmin is at least 15, so the
  rounded value never exceeds 32767 in magnitude.
* The Gram entries saturate for every SINR above about 45 dB (2\ :sup:`15`
  with 16 fraction bits), so counting them would flag strong,
  well-conditioned candidates.

Reciprocal
----------

``recip(X)`` accepts an integer X >= 1 of up to 32 bits and returns a
mantissa rm and an exponent p with 1 / X ~ rm x 2\ :sup:`-(p+14)`.

::

    p = bitlen(X)
    x = rshift_round(X, p - 16)          # left shift when p < 16
    if x == 65536:  x = 32768, p = p + 1
    i = (x >> 8) & 127
    y0 = SEED[i]
    t = (1 << 31) - x * y0
    y1 = rshift_round(y0 * rshift_round(t, 14), 16)
    rm = min(y1, 32767)

``SEED[i] = round(2^30 / (32768 + 256 i + 128))`` for i = 0 to 127 (the
reciprocal of the middle of each table interval, 15 to 16 bits). The seed is
within 2\ :sup:`-8` of the reciprocal, and the Newton step brings rm to
within a few LSB of 2\ :sup:`30` / x.

Phase D, search
---------------

Phase D loops over hypotheses, then rank 1 before rank 2, then candidates,
then rounds as in phase B. Rank-1 candidates go in pairs (list positions 2i
and 2i + 1) as the two columns of one pass. With an odd count the last pair
has a zero second column, whose results are discarded. A rank-2 candidate
has its two layers as the columns. One (candidate or pair, round) is an
*item*.

For each item, each active lane computes, for column c = 0, 1 and Rx i,

* ``h[c][i] = narrow(sum over bp of G[sb][i][bp] x w_c[bp], 9, 16)``
  (64 operations, groups in the order c, i; bp inner)
* whitening: ``y[c][0] = h[c][0]``, and for i = 1 to 3,
  ``y[c][i] = narrow((h[c][i] << 12) + sum_{k<i} Linv[i][k] x h[c][k], 12,
  16)``, the preset being h[c][i] shifted by 12 (12 operations, in the
  order (i, c) = (1,0) (1,1) (2,0) (2,1) (3,0) (3,1))
* ``z[c][i] = narrow(y[c][i] x rm[i], 15 + p[i] - pmin, 16)`` with
  ``pmin = min(p[0..3])`` (8 operations, i outer, c inner)
* the Gram entries, ``m_ab = sum over i of conj(y[a][i]) x z[b][i]``, for
  m00, m11 and, at rank 2 only, m01 (4 operations each, i = 0 to 3)

and narrows each Gram entry to absolute units with 16 fraction bits,
``M_ab = narrow(m_ab, e + pmin - 17, 32)`` (a left shift when the shift is
negative). M00 and M11 take the I part. Because h and the covariance are in
the same units, M = H\ :sup:`H` R\ :sup:`-1` H needs no further scale.

Coefficient expansion
---------------------

A precoder word is expanded to eight 10-bit complex coefficients, one per
beam-port, scaled to unit power. Amplitude code *a* (0 to 7) has the power
PA[a] = 0, 1, 2, 4, 8, 16, 32, 64 in units of 1/64, and the amplitude
A[a] = sqrt(PA[a] / 64). Phase code *f* (0 to 7) is the angle 2 pi f / 8.

* ``E[a][f] = (round(16384 A[a] cos(pi f / 4)), round(16384 A[a] sin(pi f /
  4)))``
* S = sum over the eight beam-ports of PA[a], from 0 to 512
* t is the smallest integer >= 0 with ``rshift_round(S, 2t) <= 64``, and
  s = ``rshift_round(S, 2t)``
* ``N1[s] = round(2048 x 8 / sqrt(s))`` and ``N2[s] = round(2048 x 8 /
  sqrt(2 s))`` for s = 1 to 64
* the coefficient is ``narrow(E[a][f] x N[s], 16 + t, 10)``, with N1 for
  co-users and rank-1 candidates and N2 for the two layers of a rank-2
  candidate

A precoder with S = 0 expands to zeros. The largest single coefficient
(one beam at full amplitude) saturates at 511 of 512.

SINR and codes
--------------

From the Gram entries of a subband, the SINR in units of 2\ :sup:`-16` is

* rank 1: ``SINR = M00`` for the pair's first candidate and ``M11`` for its
  second
* rank 2, layer 0: ``SINR0 = M00 - I(M01, M11)``; layer 1:
  ``SINR1 = M11 - I(M01, M00)``

where the interference term is

::

    k = max(0, bitlen(max(|M01.I|, |M01.Q|)) - 15)
    a = narrow(M01.I, k, 16),  b = narrow(M01.Q, k, 16)
    P = a*a + b*b
    D = min(Mdiag + 65536, 2^31 - 1)          # 1 + m, saturating
    (rm, p) = recip(D)
    I = min(rshift_round(P * rm, p + 14 - 2k), 2^32 - 1)

A code is an unsigned 9-bit number with SINR in dB = code / 8 - 20, so
codes 0 and 511 stand for -20 dB and 43.875 dB. For SINR S:

::

    if S <= 0:  code = 0
    else:
        b = bitlen(S)
        f = ((S << 7) >> b) & 63                # six bits below the leading one
        v = (b - 17) * 6165 + LOG[f]
        code = clamp(rshift_round(v, 8) + 160, 0, 511)

with ``LOG[f] = round(256 x 80 log10(1 + (f + 0.5) / 64))`` for f = 0 to
63, and 6165 = round(256 x 80 log10 2). An SINR of zero or below, and one
below the range, takes code 0; one above the range takes code 511.

A candidate's metric is the sum of its codes over its subbands and layers
(16 codes at rank 1 and 32 at rank 2, at most 16,352). The best candidate of
each rank is the one with the highest metric, and a tie goes to the lower
list position.

Numerical range
---------------

On the draws below, the SINR stays within one code of a floating-point
evaluation while the interference-to-noise ratio (INR) per Rx stays at or
below about 12 dB. Channels of one to three plane waves per polarization
give larger errors at the same INR, because their interference gathers in
some subbands and antennas. About one code in 7,000 is 2 or more codes off
at 6 dB, and one in 400 at 12 dB, the largest by 8 codes in 24,000 draws.
The INR per Rx is the co-users' received power per Rx antenna, averaged
over the antennas, subbands and hypotheses, over sigma\ :sup:`2`. The
reference code is round(80 log10 SINR) + 160, clamped to 0 to 511, of the
MMSE SINR computed in floating point from the same G and expanded
coefficients. Beyond 12 dB the error grows. Three narrowings cause it, and
the table below separates them.

We measure the error on eight random draws (seed 31) of independent
Gaussian channel samples, each with two hypotheses of three co-users and
four rank-1 and two rank-2 candidates, and with the noise power set for
each INR. That gives 2,048 codes per point, each compared with a
floating-point evaluation from the same G and coefficients. The model test
``test_code_error_against_interference_to_noise_ratio`` checks the as-built
row. The other rows widen formats and keep every other narrowing bit-exact:

* Rn to 24 bits (``e = max(0, bitlen(max diagonal) - 23)``), with W and the
  pivot in its units
* the fraction of L and L\ :sup:`-1` to Q20 in 24 bits, with the same range
* the range of L and L\ :sup:`-1` to Q12 in 24 bits, so magnitudes up to
  2,048 instead of 8
* the pivot to 8 fraction bits, floored at 2\ :sup:`-8`
* the reciprocal to the exact value rounded to 24 bits, in the solver and
  in the SINR unit
* ``z`` to 8 fraction bits in 24 bits, with the Gram narrowing shifted to
  match

Each widened row also has a 64-bit lane accumulator, which alone changes
nothing. The last four rows add one format at a time to the row above. The
table is generated by ``python3 -m model.accuracy --rst`` (about 15 s on two
processes). Each cell gives the largest error in codes and, in parentheses,
the RMS error.

.. list-table::
   :header-rows: 1

   * - Formats widened
     - 6 dB
     - 12 dB
     - 22 dB
     - 27.5 dB
     - 32 dB
   * - as built
     - 1 (0.33)
     - 1 (0.33)
     - 4 (0.50)
     - 13 (1.27)
     - 45 (3.90)
   * - lane accumulator, 64 bits
     - 1 (0.33)
     - 1 (0.33)
     - 4 (0.50)
     - 13 (1.27)
     - 45 (3.90)
   * - Rn, 24 bits
     - 1 (0.33)
     - 1 (0.32)
     - 3 (0.47)
     - 15 (1.20)
     - 136 (4.55)
   * - L and L\ :sup:`-1` fraction, Q20 in 24 bits
     - 1 (0.33)
     - 1 (0.32)
     - 3 (0.45)
     - 15 (1.15)
     - 46 (3.41)
   * - L and L\ :sup:`-1` range, Q12 in 24 bits
     - 1 (0.33)
     - 1 (0.33)
     - 4 (0.50)
     - 13 (1.18)
     - 32 (3.23)
   * - pivot, 8 fraction bits
     - 1 (0.33)
     - 1 (0.32)
     - 3 (0.48)
     - 13 (1.26)
     - 136 (4.76)
   * - reciprocal, 24 bits
     - 1 (0.33)
     - 1 (0.33)
     - 3 (0.48)
     - 15 (1.28)
     - 45 (3.90)
   * - z, 8 fraction bits in 24 bits
     - 1 (0.33)
     - 1 (0.32)
     - 2 (0.42)
     - 13 (1.00)
     - 45 (3.07)
   * - z, and L and L\ :sup:`-1` range
     - 1 (0.33)
     - 1 (0.32)
     - 2 (0.42)
     - 6 (0.87)
     - 10 (2.12)
   * - + L and L\ :sup:`-1` fraction
     - 1 (0.33)
     - 1 (0.31)
     - 1 (0.36)
     - 3 (0.63)
     - 7 (1.49)
   * - + Rn
     - 1 (0.33)
     - 1 (0.32)
     - 1 (0.33)
     - 1 (0.35)
     - 2 (0.44)
   * - + reciprocal
     - 1 (0.33)
     - 1 (0.32)
     - 1 (0.33)
     - 1 (0.33)
     - 1 (0.35)

No single widening removes the error. Three narrowings set it:

* The range of L and L\ :sup:`-1`. Q12 in 16 bits holds magnitudes below 8.
  When the co-users leave a leading block of Rn nearly singular, the pivot
  of its last column is small, and the entry of L below it exceeds 8 and
  saturates. The next pivot and every code of that subband are then wrong.
  The 45-code error at 32 dB comes from such a subband. Of the 256 factors
  per point, ``python3 -m model.accuracy`` finds one that sets the
  saturation flag (see Phase C) at 27.5 dB and two at 32 dB, and none
  below.
* ``z``. Each entry is ``y[i] / d[i]`` scaled so that the smallest pivot
  fills the 16-bit word, so an entry whose pivot is 2\ :sup:`n` times larger
  keeps n fewer bits. At high INR the co-user pivots exceed the noise pivot
  by about the INR, and their terms of the Gram sum round to a few LSB.
  These terms carry most of the SINR of a candidate that lies close to the
  co-users' space, so codes near 0 dB suffer most. Widening ``z`` alone
  takes the largest error at 22 dB from 4 to 2 codes and lowers the RMS
  error at every point from 22 dB on.
* The noise pivot itself. It is formed by cancellation, from Rn at 16 bits
  less the products of W and of L with 12 fraction bits, and at high INR it
  is small against both. With ``z`` and the range widened, the L fraction
  takes the 32 dB error from 10 to 7 codes and Rn takes it on to 2.

The 24-bit reciprocal removes the last code. Widening Rn or the pivot alone
makes the 32 dB figure worse (136 codes), because one code at -3 dB then
falls to code 0: its SINR rests on the co-user terms that ``z`` rounds away.
No pivot is floored in these draws. Seeds 41 to 44 (``--seed``) give the
same picture, with 37 to 69 codes as built at 32 dB, 11 to 13 with ``z`` and
the range widened, and 1 to 4 with every format widened. The RTL keeps the
built formats.

The saturation flag marks only some of the large errors. The table below
counts the codes with an error above 2 by the flag of their hypothesis. Of
the unflagged ones it also counts those that come from ``z``, that is,
whose error falls to 2 or less when only ``z`` is widened (the row "z, 8
fraction bits in 24 bits" above). It is generated by
``python3 -m model.accuracy --large-errors --rst`` (about 4 s on two
processes).

.. list-table::
   :header-rows: 1

   * - Codes with an error above 2
     - 6 dB
     - 12 dB
     - 22 dB
     - 27.5 dB
     - 32 dB
   * - in a flagged hypothesis
     - 0
     - 0
     - 0
     - 5
     - 90
   * - in an unflagged hypothesis
     - 0
     - 0
     - 2
     - 68
     - 486
   * - of these, from z
     - 0
     - 0
     - 2
     - 41
     - 203

A set flag means that a subband of the hypothesis has a wrong factor. A
clear flag bounds nothing above about 22 dB, where most large errors lie in
unflagged hypotheses. ``z`` accounts for 41 of these 68 codes at 27.5 dB and
for 203 of 486 at 32 dB.

Two more limits follow from the formats:

* When e + pmin < 17 the Gram entries are shifted left, so weak inputs
  (e = 0, pmin = 1) resolve the SINR only to one linear unit.
* With zero noise and no co-users the Gram entries saturate, M01 saturates
  too, and every rank-2 code is 0 while rank 1 gives 511. The result is
  defined and flagged by the pivot floor, but it is not meaningful.

Schedule
--------

The schedule depends only on the occasion's counts and ``LANES``. The one
exception is back-pressure on the report stream (see Report stalls). Cycle 0
is the cycle after the handshake of the occasion's 512th channel beat, and
the *report latency* is the number of cycles from that handshake to the
handshake of the report's last beat with ``m_axis_tready`` held high.

With H hypotheses, K co-users, n1 and n2 candidates, P1 = ceil(n1 / 2),
R = 2 ceil(8 / LANES) and K' = max(K, 1):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - start, parameter read
     - 4
   * - phase A
     - 16 x 16 x ceil(32 / LANES)
   * - hand-off A to B
     - 16
   * - phases B and C, H x R slots
     - H x R x max(32 K + 10 K' + 4, 40 LANES)
   * - solver drain
     - 40 (L_last - 1) + 8 + 100, with L_last the lanes active in round
       R - 1
   * - phase D, each hypothesis with n1 + n2 > 0
     - 16 + R (92 P1 + 96 n2) + 16 + 32 + 2 LANES
   * - report of the last hypothesis
     - 1 + its beats (5 for a rank-1 block, 9 for a rank-2 block)

Phases B and C run in *slots* of ``T_slot = max(B_round, 40 LANES)``
cycles. In slot *s* the lanes compute the covariances of round *s*: the
co-user vectors in slot cycles 0 to 32K - 1 and the covariance entries in
the last 10 K' + 4 cycles. In slot *s* + 1 the solver takes the matrix of
lane *l* at slot cycle 40 l + 8 and writes its two ``u_ld`` rows within 100
cycles. One slot follows the last (the drain), in which the lanes are idle.

In phase D the items of a hypothesis form a stream. Each item's 64
h-operations run in a *period*, interleaved with the tail (whitening, z and
Gram operations) of the previous item:

.. list-table::
   :header-rows: 1

   * - Period cycles
     - after a rank-2 item
     - after a rank-1 pair
   * - 0 to 7
     - h of this item
     - h of this item
   * - 8 to 19
     - whitening of the previous item
     - whitening of the previous item
   * - 20 to 27
     - z of the previous item
     - z of the previous item
   * - 28 to 35
     - h of this item
     - h of this item
   * - 36 to 47
     - m00, m11, m01 of the previous item
     - m00, m11 of the previous item (36 to 43)
   * - 48 to 95
     - h of this item
     - h of this item (44 to 91)

The first period of a hypothesis holds the first item's 64 h-operations
alone, and the last has only the last item's tail in the same positions (48
or 44 cycles). A hypothesis therefore takes R (92 P1 + 96 n2) + 16
operation cycles, after 16 cycles to fetch its first coefficients and G
words and before 32 + 2 ``LANES`` cycles for the last SINR codes, the
search and the hand-off to the report. L\ :sup:`-1` and D\ :sup:`-1` of
each item are read from ``u_ld`` during its own h-operations. Phase D starts
only after the solver's last write.

The sequencer decodes each operation four cycles before the lanes issue it:
one cycle registers the decode, two are the memory read and one is the read
register beside the lane. Each lane has its own issue register, loaded from
the sequencer's stage 3, so the decode of the operation into the lane's
operand selects starts in the lane's own bay. The factor loads, the solver
takes and the gathers follow the issue. A gather word is selected from the
lanes in the cycle in which release 2.1 wrote it and written to ``u_bd``
from a register a cycle later, so the select across the lane bay has a
cycle of its own. The last word of phase A is then written four cycles
before phase B's first read of ``u_bd``. The result tags of phase D are
taken a cycle before the last Gram issue and reach the SINR unit 15 cycles
later, when the Gram entries have been ready for eight cycles. The register stages of release
3.0 for the gate enables, the lanes' read data, the lanes' issue registers
and the gather words add no cycle to any step,
so the table above and the figures below hold for releases 2.1 and 3.0.

For the largest configuration (8 hypotheses of 3 co-users, 8 candidates at
each rank) this gives:

.. list-table::
   :header-rows: 1

   * - Step
     - 3 lanes
     - 4 lanes
   * - start
     - 4
     - 4
   * - A
     - 2,816
     - 2,048
   * - hand-off A to B
     - 16
     - 16
   * - B and C
     - 6,240
     - 5,120
   * - solver drain
     - 148
     - 228
   * - D
     - 55,088
     - 36,928
   * - last report block
     - 15
     - 15
   * - report latency
     - 64,327
     - 44,359

The bound is 70,000 cycles at three lanes, which leaves 8.1%. Five and six
lanes are slower than four because phases B and C become solver-bound at 40
``LANES`` cycles a round.

Report stalls
-------------

The report unit holds one hypothesis's results while it sends them, and the
search holds the hypothesis being evaluated. When a hypothesis ends while the
report unit is still sending the previous one, the sequencer waits before
handing it over and before starting the next hypothesis. Results are never
overwritten before they are sent. Only back-pressure on ``m_axis_tready``
can cause this wait, and only it moves the schedule.

Report header flags
-------------------

The sequencer loads the report header when it sees ``occasion_end`` while
idle. This is the sampling event. ``occasion_end`` is registered, so it is
high in the cycle after the occasion's ending beat (its 512th channel beat or
the header that ends it early) has left the ingest's beat register. Two
flags collect events between reports:

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Set by
     - Header bit
   * - ``config_error``
     - ingest
     - ``u_gate_unit``
     - a configuration packet that ends with the wrong length or is cut
       short
     - 35
   * - ``reserved_seen``
     - sequencer
     - ``clk``
     - ``reserved_beat``, a beat of reserved type taken from the beat
       register
     - 37

Both flags are cleared by reset. At the sampling event each is copied into
``report_header`` and cleared in the same cycle, and an event in that cycle
sets it again for the next report. The ingest decodes the end of a packet and
a reserved beat in the beat register, at the same stage as the ending beat,
and beats leave that register in stream order. So an event ahead of the
ending beat is in the flag by the sampling event, and one behind it is not.
A packet cut short by the ending beat itself is decoded with that beat and
is included. This gives the rule of the interface document, Report.

A reserved beat is never held. It leaves the beat register in the cycle in
which it arrives there, so ``reserved_beat`` is high for exactly one cycle
per accepted beat. ``reserved_seen`` is on the free-running clock beside
``report_header``, so no gate enable has to cover it. Header-only reports
are loaded at the same event and carry both bits.

Release 2.1 adds bit 37, and earlier releases send it as zero. Releases 1.0
to 2.0 also sampled bit 35 a second time for a clean occasion, and cleared
``config_error`` there, at ``header_pending && parameters_valid``, three
cycles after the sampling event. A packet that ended badly in those three
cycles was reported with the earlier occasion and missing from the next
report. Release 2.1 samples and clears bit 35 only at the sampling event.
Both changes are made as a metal-only ECO on release 2.0's layout, with the
spare cells (see Spare cells).

Clocks, gating and reset
------------------------

``clk`` is the only clock. Every clock gate is ``csi_clock_gate`` around
the kit's ICGx2 cell, fed from the free-running clock, so no gate stands
behind another. The gates' test enable is ``scan_en``. An ICG samples its
enable while the clock is low, so a gate passes the edge that ends the cycle
in which its enable is high, and a group's gate enable is the group's own
load enable of that cycle. Reset forces every gate of a unit with reset
flops on, so the synchronous reset reaches every gated flop.

Each lane, the solver and the reciprocal have a unit gate, whose enable is
a register set one cycle before the unit's first active cycle and cleared
after its pipeline has drained. The reciprocal's gate is enabled while the
solver works and through the whole of phase D, since the SINR unit may issue
to it in any cycle there, so its clock also runs while a report stall holds
phase D.

Release 2.0 adds gates where the power of release 1.1 went (run records,
power table of run 05). The SRAM macros draw their clock pin's energy on
every edge, whether ``ce_in`` is high or not, about 2.6 mW each, and most
of the other register power was spent on flops that held their value:

.. list-table::
   :header-rows: 1
   :widths: 28 22 14 36

   * - Gate
     - Unit
     - Flops
     - Enable
   * - ``u_gate_macro`` in each ``csi_sram`` (8)
     - SRAM wrapper
     - the macro's clock pin
     - ``request`` (a register of ``request_next``)
   * - ``u_gate_read`` in each ``csi_sram`` (8)
     - SRAM wrapper
     - 64 to 256 (``read_data``)
     - ``read_pending`` (a register)
   * - ``u_gate_operand``, each lane
     - top, beside the lane
     - 32 (``operand_copy``)
     - ``operand_load``, a sequencer register set from stage 2 for an
       operation that reads ``u_pc`` or ``u_bd``
   * - ``u_gate_row``, each lane
     - top, beside the lane
     - 256 (``row_copy``)
     - ``row_load``, the stage 2 ``ld_load`` registered
   * - ``u_gate_vector``, each lane
     - lane
     - 960
     - ``vector_load``, a vector entry written
   * - ``u_gate_factor``, each lane
     - lane
     - 285
     - ``ld_load``
   * - ``u_gate_rn``, each lane
     - lane
     - 393
     - ``rn_load``, a raw diagonal or Rn result written
   * - ``u_gate_gram``, each lane
     - lane
     - 132
     - ``gram_load``, a Gram result written
   * - ``u_gate_schedule``, ``u_gate_result``
     - sequencer
     - 34, 14
     - occasion parameters read; a result event
   * - ``u_gate_gather``
     - sequencer
     - 262 (``gather_data``, ``gather_address``)
     - ``gather_select``, set from the next value of the gather counter
   * - ``u_gate_descriptor``, ``u_gate_store``
     - sequencer fetch
     - 144, 640
     - ``descriptor_load``, registered from the read tag of the previous
       cycle; ``expand_done``
   * - ``u_gate_scale``, ``u_gate_level``, ``u_gate_output``
     - expansion
     - 65, 128, 160
     - each stage's valid
   * - ``u_gate_unit``, ``u_gate_item``
     - SINR unit
     - 927, 17
     - reset, or an issue slot or a slot before stage 14; ``result_valid``
   * - ``u_gate_unit``, ``u_gate_rank1``, ``u_gate_rank2``
     - search
     - 334, 161, 305
     - reset, or a code, item end, finish, offered block or hand-off;
       ``rank1_done``, ``rank2_done``
   * - ``u_gate_unit``, ``u_gate_header``, ``u_gate_block``
     - report
     - 6, 69, 471
     - reset, or a pending header, held block or block taken;
       ``report_header_valid``; ``block_take``
   * - ``u_gate_unit``, ``u_gate_buffer``
     - ingest
     - 199, 268
     - ``unit_enable``, registered from the next cycle's reset (``rst_n``
       low), beat, occasion end, buffered word or error; ``config_beat``, a
       configuration beat in the beat register

The port stages stay on the free clock: ``s_axis_tready`` and the ingest's
skid and beat registers, and the report's output and skid registers, take a
transfer in any cycle and fall at the first edge of reset.

Every gate is enabled straight from a register that is set in the cycle
before the one that the gate opens, so the SRAM gates, whose clock pins are
about 92 ps early, see a register-to-gate path only, and no unit gate
decodes its enable in its own cycle. Where such a register covers more
cycles than a group loads in (``config_beat``, ``unit_enable``), the
group's registers keep their own load conditions. The schedule is the same
as with decoded enables.

* Each SRAM wrapper takes its request a cycle early (``request_next``) and
  holds it in a register that drives both the macro's gate and ``ce_in``.
* In a lane, ``vector_load``, ``rn_load`` and ``gram_load`` are set on the
  lane clock from the stage before the write, and ``ld_load`` is a
  sequencer register. The lane clock stops only after the pipeline has
  drained, so none of them is high while the lane clock is stopped.
* ``result_valid`` is not known a cycle ahead, so the SINR unit's item
  registers have a gate of their own on it, and its issue counter is on the
  free clock. The unit gate's enable is registered from the next cycle's
  issue and slot state.
* ``code_valid`` and ``item_end`` leave the SINR unit from stage 13, a cycle
  ahead of the code, and the search registers them. ``rank1_done`` and
  ``rank2_done`` are set together with ``finish``. The search cannot tell a
  cycle ahead when the report will take a block, so its unit gate stays
  open while a block is offered.
* ``block_valid`` gives the offer of the next cycle, so the report registers
  ``block_take`` from it and from its own next state. ``header_pending``
  follows ``report_header_valid`` and stays on the free clock.

A unit gate's enable register is set by reset, so the gate is open from the
second cycle of a reset.

``scan_en`` drives the scan enable of every flop and the test enable of
every gate through a buffer tree. The functional mode holds it at 0. The
shift mode times it from its port with an input delay of up to 3,000 ps
(30% of the 10 ns shift period) and a minimum of 0, so its tree is checked
for setup, hold, slew and load at SS and FF. The flow repairs shift mode's
hold in a session of its own after the tree and after the routed ECO,
because the timer holds one mode at a time. The integration notes give what
the top must drive on ``scan_en``.

``rst_n`` is synchronous and active low. It is registered once, and the
registered reset drives every control flop. Datapath pipeline registers
without reset are qualified by reset valid flags. The minimum reset length is
8 cycles (rst_n sampled low at 8 consecutive rising edges), which covers the
reset register, the enable registers and the deepest unreset pipeline
(6 stages). The effects of reset at the ports are given in the interface
document.

Size
----

The requirements estimate about 50,000 placed cells. At three lanes, the
fewest that meet the latency bound, the block needed about 77,600 at
983.04 MHz, taps included, and release 3.0 needs about 82,400. The table
gives the cells of each unit in the final layout of run 04 and in the
placed trial netlist of release 3.0 (run 09), as ``make unit-map`` counts
them with ``scripts/unit_map.py`` from the names that synthesis keeps.
Areas are cell areas, without the SRAMs, fill and decap.

.. list-table::
   :header-rows: 1

   * - Unit or kind
     - Cells, run 04 (final)
     - Area (um\ :sup:`2`), run 04
     - Cells, run 09 (placed)
     - Area (um\ :sup:`2`), run 09
   * - ingest
     - 1,750
     - 323
     - 2,035
     - 380
   * - sequencer with expansion
     - 7,051
     - 1,199
     - 8,543
     - 1,445
   * - lane 0
     - 11,818
     - 1,903
     - 12,238
     - 2,065
   * - lane 1
     - 11,510
     - 1,892
     - 12,093
     - 2,044
   * - lane 2
     - 11,570
     - 1,882
     - 12,349
     - 2,049
   * - solver
     - 6,068
     - 944
     - 7,353
     - 1,067
   * - reciprocal
     - 1,353
     - 180
     - 1,431
     - 190
   * - SINR and search
     - 7,172
     - 1,237
     - 7,519
     - 1,272
   * - report
     - 2,120
     - 392
     - 2,009
     - 392
   * - SRAM wrappers' registers, the lanes' read and issue registers and top-level logic
     - 6,115
     - 713
     - 6,688
     - 748
   * - scan enable tree
     - 391
     - 91
     - 335
     - 88
   * - clock tree
     - 365
     - 91
     - not yet built
     - not yet built
   * - hold buffers
     - 1,557
     - 133
     - not yet built
     - not yet built
   * - port buffers and other cells that the flow adds
     - 227
     - 17
     - 369
     - 48
   * - repair buffers, logic remapped by repair, tie cells
     - 4,140
     - 415
     - 2,873
     - 236
   * - taps
     - 4,407
     - 129
     - 4,657
     - 136
   * - total
     - 77,614
     - 11,542
     - 80,492
     - 12,161

In run 04 the units from synthesis account for 66,527 cells and the back
end adds 11,087 (14%), taps, repair and hold buffers first. Scan adds no
cells, since every flop is swapped for its scan twin in place, but the scan
enable needs a tree of 391 buffers. The lanes dominate: each holds 2,405
flops and a complex multiply-accumulate with its operand registers. Nothing
is padded or cut to meet an estimate.

Release 3.0's units hold 72,258 cells at placement, 5,731 more than run
04's. Synthesis for 813.80 ps maps faster and larger logic (about 3,800
cells), and the registers for the gate enables, the lanes' read and issue
registers and the gather word add 1,509 flops. With the clock tree and the
hold buffers of run 04 added, the block comes to about 82,400 cells. The
starting utilization, with flops counted as their scan twins and the
macros, is 56.7% of the core, against the 54% at which the outline was
sized; placed with taps and repair it is 58.3%.

Floorplan
---------

The outline is a rectangle of 222.70 x 159.30 um (1.398:1 west to east),
with a core of 218.38 x 154.98 um. It was sized from the first synthesis at
three lanes: 10,716 um\ :sup:`2` of cells (flops counted at the size of
their scan twins) and 7,535 um\ :sup:`2` of macros at 54% utilization, and
is now fixed in the flow's settings. Data flows west to east through the
SRAMs, so the core is cut into five columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Width (um)
     - Contents
   * - ingest strip
     - 14.04
     - input registers and skid buffer, in a 1.62 um strip at the west
       edge, and the pin face of ``u_pc0``
   * - port-channel pair
     - 33.44
     - ``u_pc0`` (R0, pins west) and ``u_pc1`` (MY, pins east) back to back
       and centred; ``u_hd`` (MY) above ``u_pc1``
   * - lane bay
     - 85.21
     - sequencer, broadcast registers and the three lanes
   * - macro column
     - 33.44
     - ``u_bd`` (R0) in the middle, ``u_ld0`` (R0) and ``u_ld2`` (MY) above
       it, ``u_ld1`` (R0) and ``u_ld3`` (MY) below
   * - east bay
     - 52.24
     - solver, reciprocal and SINR unit; the report's output registers in a
       1.62 um strip at the east edge

Release 3.0 moved the macro column 10.96 um east, giving the lane bay 62%
of the width between the port-channel pair and the macro column in place
of 54%. Placed at 62% density, the lanes with their read and issue
registers, the sequencer and the memory-port logic need about 12,700
um\ :sup:`2` against 10,800 in the old bay, while the east-bay units need
about 4,700 against 8,900. The lanes' share of their bay rose from 66% to
82% of their area, with 1.4% less wire (run 09).

Every macro pin face (all fakeram pins are on one edge, in M4) has a soft
blockage 4.32 um wide, which keeps the channel free for hold buffers and
pin access. Macros carry a 0.54 um halo and stand 1.08 um apart when
stacked. The ``s_axis_`` pins take the middle 60% of the west edge and the
``m_axis_`` pins the middle 60% of the east edge, in M4. ``clk`` is at the
middle of the north edge, ``rst_n`` at the middle of the south edge,
``scan_en`` and ``scan_in`` spread along the north and ``scan_out`` along the
south, in M5.

The power grid has M1 and M2 rails on every row, M5 (0.12 um every 2.16 um)
and M6 (0.288 um every 4.32 um) straps over cells and macros, and an M8 and
M9 mesh of 1.6 um straps every 21.6 um, with the block's supply pins on M9.
M6 and M8 both run east to west, so M7 carries 0.544 um straps every 21.6
um that join them. Signals use M2 to M7 and never M8 or M9.

Spare cells
-----------

For later metal-only fixes the block carries 45 groups of spare cells on a
grid of about 25 um over the standard-cell area, 495 cells in all (0.72%).
A grid point over a macro, its halo, a pin-face channel or a port strip is
moved to the nearest free gap within 6 um, or left out. Each group lies in
one row:

.. list-table::
   :header-rows: 1

   * - Cells
     - Connections
   * - TIELOx1 and TIEHIx1
     - the TIELO drives the inputs of the inverters, the buffer, NAND2,
       NOR2 and the flop's D, the TIEHI those of AOI22, OAI22 and XOR2, so
       that a metal fix can take either constant from its group
   * - two INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1
     - inputs tied, outputs open
   * - SDFHx1
     - clock on ``clk``, scan enable on ``scan_en``, scan input and output
       in a chain, D tied low

The cells are named ``spare_<column>_<row>_<cell>`` and placed and fixed
after the scan swap, before global placement. The tie nets and the logic
spares are marked dont_touch, so that placement repair leaves one tie per
group rather than one per pin. The spare flops are sinks of the tree and
are stitched and ordered like every other flop. None of them is hidden
from a check, and in run 06 each check took them as follows:

- scan: the chains hold 13,874 flops (13,829 of the design and 45 spare),
  and the shift check of the final netlist passes through them;
- structure: no constant output, unread input or undriven net is reported
  for them (the open outputs drive no net, and each tie drives the group's
  inputs);
- equivalence and the RTL comparison: they pass with the spare flops in the
  final netlist, since a flop that holds 0 and drives only a scan input
  reaches no compared output with ``scan_en`` at 0;
- utilization and placement: they count in the placed cells and the cell
  area like any cell.

A metal-only fix maps its changed cones onto these cells with
``scripts/spare_map.py``, which proves each cone against a fresh synthesis
of the patched RTL, and routes only the new branches on M1 to M5 with
``scripts/eco_route.py``, ``flow/eco_branches.tcl`` and
``flow/eco_load.tcl``, keeping every other wire. Release 2.1 was made so;
its make rules and configuration stay at its own commit (7ee4e99), and the
next fix writes its own.

Clock tree
----------

The tree is built from ``clk`` in LVT buffers (BUFx16f at the root, BUFx8 to
BUFx16f below), with its wires estimated on M5, at most 60 ps of slew on
register clock pins at SS and 30 ps of skew as the builder's target. The
clock gates (57 since release 3.0's registered enables and the lanes' read
registers) hang on the same tree, so gated and free branches are balanced
together. The routed insertion at the registers is 204.2 to 234.6 ps at SS
from the ``clk`` pin with no driver (225.7 to 256.2 ps behind the
constraints' BUFx4), with 30.5 ps of skew (run 13), inside the 41 ps that
the period's budget holds (Speed grade).

The SRAMs are clocked 40 ps ahead of the mean register arrival at SS. The
lead gives every SRAM input most of the macro's 50 ps hold requirement, at
the cost of 40 ps of setup into the macro, while the read data still reach
the capture register beside the macro long after its hold. The SRAM gates'
clock inputs are taken off the tree before it is built and fed from a branch
of their own:

- one trunk buffer beside the root, on the root buffer's output, so the
  register nets gain one pin in all and none of the SRAM taps' load;
- one group buffer for each group of SRAMs (west ``u_pc0``, ``u_pc1``,
  ``u_hd``; north ``u_bd``, ``u_ld0``, ``u_ld2``; south ``u_ld1``,
  ``u_ld3``), halfway from the root to the group's gates;
- one tap buffer beside each SRAM gate's clock pin, and the gate itself as
  an ICGx5, 52 ps at SS into the macro's 25 fF.

The tree stage reads the mean register arrival late at SS on the legalized,
globally routed tree, chooses the group and tap sizes so that each SRAM pin
comes nearest the lead, late against late, and reads the mean again, with
the skew and the port registers' distance from it, until it moves by less
than 5 ps. After routing, the trim stage resizes the taps against extracted
arrivals, with a small buffer behind a tap where a size alone cannot delay
its SRAM enough, and keeps each lead within 3 ps of 40 where it can. The
project's clock check bounds the routed lead at 20 to 60 ps at SS for every
macro, and reports it at TT and FF beside the SRAM inputs' hold slack and
hold buffers.

Speed grade
-----------

Release 3.0 is the same block at 1228.8 MHz, ten times the sample rate.
That is 813.802 ps, and the functional constraints take 813.80 ps, rounded
down so that the clock is never slower. Function, ports, pins, pin order,
outline and the latency bound in cycles are release 2.1's. The sign-off at
983.04 MHz times the same layout with the period set to 1017.25 ps.

A register-to-register path at SS has this budget:

.. list-table::
   :header-rows: 1

   * - Term
     - 983.04 MHz (ps)
     - 1228.8 MHz (ps)
     - Basis
   * - period
     - 1017.25
     - 813.80
     -
   * - setup uncertainty
     - 30
     - 30
     - the specification's limits
   * - clock-to-output of the launching flop
     - 94
     - 94
     - SDFHx1 at SS (53 ps for SDFHx4), run 08
   * - setup of the capturing flop
     - 36
     - 36
     - SDFH at SS (28 to 36 ps), run 08
   * - skew
     - 41
     - 41
     - run 06's routed tree at SS, kept as the budget
   * - logic and wire, with 5% OCV
     - 816
     - 613
     - the rest
   * - logic and wire at nominal delay
     - 777
     - 584
     - the row above over 1.05

About 194 ps of logic and wire must therefore come off every long path.
Placement timing has no tree, so it carries neither the skew nor the clock
paths' OCV, and the trial netlist is judged there against 5% of the
period (-40.7 ps), with the SRAM clock pins 40 ps and the SRAM gates'
clock pins 92 ps early (the lead plus the gate's 52 ps) as the tree builds
them. The placement stages
alone set these leads; synthesis, the stages from the tree on and the
sign-off time the clock as it is.

Synthesis for the shorter period takes most of the 194 ps. Mapped for
813.80 ps, the same RTL that misses by 202 ps when mapped for 1017.25 ps
meets the period at placement (run 08), with 4% more cells and 11.5%
SLVT. The register stages that release 3.0 adds serve the plan's structure
rather than timing, and none of them adds a cycle:

.. list-table::
   :header-rows: 1

   * - Unit
     - Stages added in release 3.0
     - Effect on the schedule
   * - SRAM wrappers
     - the request register, loaded from ``request_next``, drives the
       macro's gate and ``ce_in``
     - none: each requester forms the request a cycle ahead
   * - ingest
     - the channel write register in front of ``u_pc0`` and ``u_pc1``
     - none: a beat is written a cycle after it leaves the beat register
   * - sequencer
     - a third operation stage and a fourth event stage
     - none: each operation is decoded a cycle earlier
   * - beside each lane
     - the operand register (32 bits) and the row register (256 bits);
       a copy of the issue register's operation fields
     - none: the lanes take a read's data at *t* + 3, and the reads are
       issued a cycle earlier; the issue register was the sequencer's
   * - sequencer, gather
     - the gather word register in front of ``u_bd``, with a one-hot select
       for each 32-bit slot
     - none: the last phase A word is written 4 cycles before phase B's
       first ``u_bd`` read, in place of 5
   * - lanes, SINR unit, search, report
     - load flags and handshakes for the registered gate enables
     - none

The pipeline by unit, with the worst slack of each unit's own paths at
placement in run 10 (all other classes have more than 40.7 ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Register stages
     - Worst slack (ps)
   * - ingest
     - input and skid registers, beat register, channel write register
     - more than 40.7
   * - sequencer and fetch
     - decode with the memory request, coefficient lookup, issue (copied
       beside each lane), events
     - more than 40.7
   * - expansion
     - ``u_hd`` read data, scale, levels, output
     - +16.0 from ``u_hd``, +21.6 inside
   * - SRAM wrappers and lane-side registers
     - request register, macro, capture register, operand and row registers
       beside each lane (a read's data at *t* + 3)
     - more than 40.7
   * - lanes
     - operand register, two multiplier stages, product register,
       accumulator, two narrowing stages, local write
     - +24.6
   * - solver
     - the column recursion, 40 cycles a matrix, through the reciprocal
     - +11.1
   * - reciprocal
     - table seed and Newton step, 4 cycles
     - +7.0
   * - SINR unit
     - 14 stages to the code
     - +10.3
   * - search and report
     - registered hand-offs, the output stage
     - more than 40.7

With these stages the trial netlist places at +7.0 ps (run 10), within 5%
of the period, and a first tree and route with the present flow passes the
sign-off's slack check at 813.80 ps. The lane accumulator loop (36-bit add,
saturate and write-back) is unchanged, single-cycle and without an
exception. Its worst endpoint had +19.5 ps at placement in run 08 and
+37.2 ps in run 10, so neither a prefix adder nor an overflow from the
carries around bit 35 was needed.

The latency bound is a budget that a stage is charged against before it is
built, in the model's table of added cycles by step
(``model/schedule.py``). At three lanes the largest configuration takes
64,327 cycles against 70,000, so 5,673 are left. One cycle added to each
phase-D item costs 8 hypotheses x 6 rounds x 12 items = 576 cycles, so at
most nine could be added there, less what the other steps take. Release 3.0
adds none, so its latency by phase is release 2.1's (Schedule): at three
lanes 4 cycles of start, 2,816 of phase A, 16 of hand-off, 6,240 of phases
B and C, 148 of solver drain, 55,088 of phase D and 15 for the last report
block, 64,327 in all. Four lanes would meet the bound with room but add
about 12,000 cells inside the fixed outline; they were not needed.

The RTL is frozen at commit c527c2a, the RTL of runs 16 and 17 and of
both parts. With the clock tree of run 12 the view check passes every port
at both periods, so no capture stage was added ahead of the ingest's skid logic
and the latency by phase stays release 2.1's. A later RTL change names the
report, review row or failing test that calls for it.

Unit interfaces
---------------

These are internal and not visible at the ports.

* Lane to solver: each lane holds its normalized covariance (Rn diagonal as
  four 16-bit values, six off-diagonal complex values and e) stable from
  slot cycle 6 of the slot after it was computed to slot cycle 40 (LANES -
  1) + 9. The sequencer pulses ``solver_take`` with the lane number, the
  hypothesis and the subband at slot cycle 40 l + 8.
* Solver to ``u_ld``: row 0 (bits 255:0) holds Linv10, Linv20, Linv21,
  Linv30, Linv31, Linv32 as complex words in bits 32n+31:32n (n = 0 to 5)
  and rm[0..3] in bits 16j+207:16j+192. Row 1 holds p[0..3] in bits
  4j+3:4j, e in bits 20:16 and the floor flags in bits 27:24; all other
  bits are zero. The solver writes both rows of a matrix on consecutive
  cycles and owns the ``u_ld`` port outside phase D.
* Reciprocal: a request (X, valid) is accepted every cycle and answered
  after a fixed latency of 4 cycles. The solver drives it outside phase D,
  the SINR unit inside.
* Lane to SINR: at the end of each item's tail each lane presents M00,
  M11, M01 and its subband's floor flags, with the item's rank, candidate
  index, round and a last-round flag from the sequencer, and holds them for
  at least 40 cycles.
* Search to report: at the end of a hypothesis the search offers the
  hypothesis number, per rank the best list position, metric and codes, and
  the OR of the floor flags; the report accepts when its buffer is free.

Compact derivative
------------------

Release 4.0 adds a second part in a smaller outline. It is release 3.0's
design: the same RTL, the same synthesized netlist,
bench and case files, and the same ports, pin sides and pin order. Only the
floorplan differs, so the reports and the latency in cycles are release
3.0's. Release 4.0 signs the derivative off at 983.04 MHz, and release 4.1
at 1228.8 MHz (813.80 ps) as well, so both parts
are offered at both clocks. Each clock has its own configuration with the
derivative's outline goal of at most 31,000 um\ :sup:`2`, and the 1228.8 MHz
one carries the speed grade's goals of release 3.0. Release 3.0's layout
keeps the specification's outline and the 54% starting utilization it was
sized at.

The derivative starts from release 3.0's own netlist, mapped for 813.80 ps,
so it keeps that netlist's margin and its equivalence run. Its layout is
also placed, repaired and routed at 813.80 ps. Placed at 1017.25 ps, the
timing-driven placer saw no critical path and the first placement had
+39.9 ps at 983.04 MHz, against +221.1 ps when the same outline is placed at
813.80 ps (run 14).

Outline
~~~~~~~

At 54% the derivative would need a larger die than release 3.0's, so its
utilization is its own. The floorplan script sizes the outline from what
each column must hold rather than from a whole-core utilization. Each
cell's netlist area (flops at their scan twins' size) is counted toward a
column, grown by 1.047 for the taps, ties, scan-enable tree and repair that
placement adds (run 13 placed 12,174 um\ :sup:`2` from 11,624), and divided
by the placement density of 0.62. The pin-face channels are added to the
column that holds them.

.. list-table::
   :header-rows: 1

   * - Column
     - Units
     - Netlist area (um\ :sup:`2`)
     - Demand at 0.62 (um\ :sup:`2`)
   * - west (ingest strip, port-channel pair)
     - ingest, expansion, ``u_pc0``'s port logic
     - 895.9
     - 1,513 against 2,941 of room, less ``u_pc0``'s pin channel
   * - lane bay
     - lanes with their read and issue registers, sequencer, memory ports,
       the top's own logic
     - 7,791.7
     - 14,179 with five pin channels, less 1,428 lent by the west column
       and 393 north of the macro column
   * - east bay
     - solver, reciprocal, SINR unit, search, report
     - 2,936.8
     - 5,322 with two pin channels

The ingest strip (14.04 um), the port-channel pair (33.44 um) and the macro
column (33.44 um) keep their widths. At a core height *h* the bays are the
demands above divided by *h*. With the 2.16 um margin a die of 1.4:1 needs
*h* = 144.28 um, which is rounded up to a whole number of row pairs
(144.72 um, a die of 1.392:1):

.. list-table::
   :header-rows: 1

   * - Column
     - Release 3.0 (um)
     - Derivative (um)
   * - ingest strip
     - 14.04
     - 14.04
   * - port-channel pair
     - 33.44
     - 33.44
   * - lane bay
     - 85.21
     - 85.45
   * - macro column
     - 33.44
     - 33.44
   * - east bay
     - 52.24
     - 36.83
   * - core
     - 218.38 x 154.98
     - 203.20 x 144.72
   * - die
     - 222.70 x 159.30 (35,475.5 um\ :sup:`2`)
     - 207.52 x 149.04 (30,929.1 um\ :sup:`2`)
   * - starting utilization
     - 54% at the first synthesis
     - 65.2%

The outline is fixed in the derivative's settings. The flow's placement
density stays 0.62, since the first global placement put the movable cells
at 59.2% of the free area and needed no more.

The macro column is 132.96 um tall, and ``u_pc1`` with ``u_hd`` above it
106.68 um. With its halos each stack must leave two pin channels' height of
the core free, as it would standing centred, so the core must be at least
142.68 um high. The floorplan script stops before placement when a stack
does not fit.

Rooms
~~~~~

Both stacks stand on the core's south edge, so no room is left south of the
port-channel pair, where release 3.0's placer put whichever lane's
multiplier came nearest. One room remains north of each stack:

- north of ``u_hd``, 33.44 x 38.02 um, joined to the ingest strip's spare
  rows. It is given to the sequencer and the units that work with it on
  ``u_hd``'s descriptors (expansion, search and report). The sizing lends
  what the west column leaves of it to the lane bay's demand.
- north of the macro column, 33.44 x 11.76 um, between the lane bay and
  the east bay. It is given to the lanes, whose reads of ``u_ld2`` and
  ``u_ld3`` cross there, and its area is lent to the lane bay.

A pocket of 16.72 x 22.68 um north of ``u_pc0`` and beside ``u_hd`` joins
the ingest strip. The sizing does not count it, so the derivative has about
380 um\ :sup:`2` more room than its demand asks.

Global placement reports the share of each room's cells that its named
units hold (91.5% and 83.9% in run 14). Search and report, counted in the
east bay's demand, are placed in the room north of ``u_hd`` beside the
sequencer, and the lanes take their place at the east bay's west edge, in
front of ``u_ld2`` and ``u_ld3``.

Pins, grid and clock
~~~~~~~~~~~~~~~~~~~~

Pins keep release 3.0's sides, layers and order. The ``s_axis_`` pins take
the middle 60% of the shorter west edge (143 pins, their centres spread
over 88.8 um) and the ``m_axis_`` pins the middle 60% of the east edge (67
pins). ``clk``,
``rst_n`` and the scan pins stand on the north and south edges as in
release 3.0. The power grid keeps its straps and pitches. The clock tree
stage and the trim are release 3.0's, run on the derivative's geometry, with
the SRAM branch's group buffers placed halfway to the groups' new positions.
