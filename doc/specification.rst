Suppressor specification
========================

The suppressor is the space-time adaptive clutter filter of a four-channel SAR
moving-target processor. It stores range-compressed echoes of the last pulses,
trains an adaptive filter for every range block of a pulse line from the
block's neighbouring cells, and applies that filter to every cell of the block.
It is built in IHP SG13G2 as one top level, ``stap``, which holds four
identical hardened rotation tiles, ``stap_tile``, and ten SRAMs. The main clock
``clk`` runs at 115.2 MHz and the AXI4-Lite clock ``axi_clk`` at half that.

The register map, the port timing and every case where two requests meet are
given in the interface document. This document gives the function, the number
formats, the rotation schedule, the derived sizes, and the clocking and
floorplan.

The RTL is frozen at commit 7488173. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The registers ``recip_er`` and
``recip_exp`` have no reset, and bits 5 to 7 of ``recip_er`` hold 1 after
their first load, so synthesis keeps such flip-flops rather than a constant
(flow guide, Stages).

Sizes
-----

The number of temporal taps, ``TAPS``, sets every other size. It is a constant
of ``stap_pkg`` and is never overridden, because the tile is hardened with its
own defaults.

=========================  =====  ============================================
Name                       Value  Meaning
=========================  =====  ============================================
``TAPS``                   3      pulses in a snapshot
``CHANNELS``               4      receive channels
``N``                      12     snapshot length, ``CHANNELS * TAPS``
``CELLS``                  512    range cells in a pulse
``SLOTS``                  4      pulse slots, ``TAPS + 1``
``TRAIN``                  48     training snapshots in a block
``SNAP_CYCLES``            18     cycles between training snapshots
``ROW_CYCLES`` (D)         23     cycles between the starts of rows i and i+1
=========================  =====  ============================================

``TAPS`` is 3 because the block holds ten SRAMs: four pulse slots of two echo
SRAMs each, and the two R banks. ``TAPS`` = 2 would leave three slots and six
echo SRAMs, and it would not bring the size near its plan either (run r01).
``TAPS`` = 4 is excluded: a tile would hold 30 R elements, the snapshot
interval would be at least 31 cycles, a line at a block size of 32 would train
for 23,808 cycles, and two rows of five echo SRAMs would be 3,922 um wide.

Planned size
~~~~~~~~~~~~

The plan gave the block 84,000 placed cells, about 17,000 in each tile and
16,000 in the top's own logic. Both levels are larger, the top by about three
times. The counts below leave out the SRAMs and, at the top, the tiles.

========================================  ========  ==========  =========  ==========
Count                                     Tile      Top's own   Total      Run
========================================  ========  ==========  =========  ==========
planned                                   17,000    16,000      84,000
first synthesis, buffers left out         19,244    47,500      124,500    r01
first placement, buffers and ties in      19,739    57,546      136,502    r01
placement at commit c43b9d5               19,899    56,535      136,131    r02, r03
synthesis, buffers and ties left out      18,310    45,937      119,177    r06, r08
placement                                 19,923    54,928      134,620    r06, r07
final layout, fill left out               20,799    58,212      141,408    r06, r08
final layout of release 1.1               20,799    58,539      141,735    r06, r10
final layout of run r12                   20,799    58,632      141,828    r06, r12
final layout of run r13                   20,799    58,794      141,990    r06, r13
final layout of run r15                   20,799    58,947      142,143    r15
final layout of run r16                   20,799    58,964      142,160    r16
========================================  ========  ==========  =========  ==========

Run r01 records the top's first synthesis and the total as round figures. The
synthesis row is sign-off's count of the netlist that was signed off. The
final layout of r08 adds to it 9,307 buffers, 854 delay cells, 1,264 tie
cells, 809 antenna diodes and 41 inverters at the top, and 2,018 buffers, 59
delay cells, 276 tie cells, 135 inverters and one diode in the tile, from
repair, the clock trees, hold repair, antenna repair and the shared ties.
Sign-off holds each level's synthesized logic to 1.5 times the count locked in
its limits, so to 48,000 cells for the top and 51,000 for the tile.

The largest units come from a synthesis of the signed-off RTL with its
hierarchy kept, on one thread, with the flow's slow Liberty and ABC script.
Logic is then neither shared nor removed across unit boundaries, so the units
add up to 49,064 cells in the top and 18,929 in the tile, 7% and 3% above the
flat counts. Cells are counted without buffers, and each unit with its
submodules.

================  =====  =======  ==========  ==========
Unit              Level  Cells    Flip-flops  Share
================  =====  =======  ==========  ==========
``rot_unit``      tile   14,344   1,114       76%
``regfile_3r2w``  tile   3,213    756         17%
``tile_sched``    tile   861      53          5%
``boundary``      top    9,953    978         20%
``cmac``          top    9,500    702         19%
``solver``        top    7,620    1,009       16%
``filter``        top    6,442    748         13%
``feeder``        top    4,974    1,234       10%
``axi_regs``      top    3,182    509         6%
``cfg_shadow``    top    1,743    417         4%
================  =====  =======  ==========  ==========

The top's own logic is about three times its estimate because five units of
the datapath hold 78% of it, and the three largest alone hold 27,073 cells,
1.7 times the whole estimate. The boundary unit pipelines both vectorings of
every row, sixteen stages of two 18-bit micro-rotations and two compensation
multiplies. The multiply-accumulate unit is an 18 by 18 complex multiply with
a shifted 48-bit accumulate. The solver carries an exponent for every element
of u and w and normalizes every result, as the second review's case on the
weight range (S4) called for. The filter holds a cell's twelve samples, and
shifts both 48-bit sums by a variable amount before it rounds and saturates
them. The top also holds 6,555 flip-flops, 41% of the estimate on their own,
and the feeder's capture registers, the AXI registers and the committed copy
of the configuration hold a third of them. Most of this logic does not scale
with ``TAPS``, so no value of ``TAPS`` would have met the plan. The size stays
a miss against the plan and an open item of the sign-off.

Function
--------

Echo storage
~~~~~~~~~~~~

Samples arrive on ``s_echo_`` with channels 0 to 3 interleaved, so a pulse is
2048 samples. Sample n of a pulse belongs to channel ``n mod 4`` and range cell
``n / 4``. Each pulse slot is two 512x64 SRAMs, one for channels 0 and 1 and one
for channels 2 and 3. Channel c is written into SRAM ``c / 2`` of the filling
slot at address equal to the cell, in the upper half of the word for an even
channel and the lower half for an odd one, under the bit mask. A 32-bit half is
the sample as received, I in bits 31 to 16 and Q in bits 15 to 0.

A pulse is good when ``s_echo_last`` comes with its 2048th sample and with no
other sample. If ``s_echo_last`` comes early, the pulse ends there and is
discarded. If the 2048th sample comes without it, the pulse is discarded and
every sample up to and including the next ``s_echo_last`` is dropped. Either
case sets the sticky framing error flag.

Slots and lines
~~~~~~~~~~~~~~~

Slots are filled in turn. A discarded pulse leaves its slot free for the next
pulse. The slot controller counts consecutive good pulses. When a good pulse
completes and the count is at least ``TAPS``, a line of that pulse becomes
pending. A line uses the newest pulse as tap 0, the one before as tap 1 and the
one before that as tap 2. Lines run one at a time. A pending line starts when
no line runs, no commit waits to be copied, and the committed configuration is
valid with enable set. If the committed copy is not valid or not enabled at
that moment, the pending line is dropped. A waiting commit is copied in the
first cycle in which no line runs, and the pending line is started or dropped
in the next cycle on the new copy. Without this order, lines that follow each
other with no gap would take every idle cycle and the commit would never be
copied.

When a line ends, or is dropped, the slot of its oldest pulse is freed, since
no later line uses it. ``s_echo_ready`` is low while no slot is free for the
next pulse, so the stream is held off rather than overwriting a pulse that a
line still needs.

A framing error bars every stored pulse from later lines. The consecutive
count returns to zero, a pending line is dropped, and every slot that the
running line does not use is freed at once. The slots of a running line stay
busy until the line ends, and are then all freed. The running line therefore
finishes on its own three pulses, and the next line waits for ``TAPS`` new good
pulses, as it does after a reset.

A line ends when its last output, the one with ``m_det_last``, has been
accepted by the detector.

Blocks and training cells
~~~~~~~~~~~~~~~~~~~~~~~~~

A line is processed in blocks of B cells, where B is 64 or 32, so it has 8 or
16 blocks. Block k covers cells ``kB`` to ``kB + B - 1``. Its guard band is the
G cells next to each edge, ``0 <= G <= 16``. The block trains on exactly 48
cells: the 24 cells beyond the guard band on each side, that is ``kB - G - 24``
to ``kB - G - 1`` and ``kB + B + G`` to ``kB + B + G + 23``. Where one side runs
past cell 0 or cell 511, its missing cells are taken from the other side,
continuing outward. The 48 cells are used in ascending cell order.

At B = 64 and G = 8, block 0 trains on cells 72 to 119, block 1 on cells 32 to
55 and 136 to 159, and block 7 on cells 392 to 439.

Snapshots
~~~~~~~~~

A snapshot at cell r has ``N`` complex elements ``x[4t + c]``, where t is the
tap and c the channel. For training, each element is converted to the rotation
format and conjugated::

    I18 = I16 >>> 3
    Q18 = -(Q16 >>> 3)

Here and below, ``>>>`` is an arithmetic right shift, which truncates toward
minus infinity. The filter uses the 16-bit samples as stored, with no
conjugate.

The conjugate is needed because appending the row x to R makes ``R^H R`` the
complex conjugate of the sample covariance, and the filter would then null the
mirror image of the clutter.

QR update
~~~~~~~~~

R is the upper-triangular ``N x N`` factor with a real, non-negative diagonal.
At the first snapshot of a block it is seeded with the loading L on its
diagonal and zero above it, so that after the block ``R^H R = L^2 I + sum of
x x^H`` over the 48 training snapshots.

Each training snapshot is rotated into R row by row, rows 0 to 11 in order.
Row i zeroes ``x[i]`` against ``R[i][i]`` with a complex Givens rotation that is
found by two CORDIC vectorings in the boundary unit and applied to the pairs
``(R[i][j], x[j])``, ``j > i``, in the tiles.

Every CORDIC value is 18 bits, and every add and shift below wraps to 18 bits.
A micro-rotation k, for k from 0 to 15, with direction bit d is::

    d = 1:  a' = a + (b >>> k)    b' = b - (a >>> k)
    d = 0:  a' = a - (b >>> k)    b' = b + (a >>> k)

In vectoring, d is taken from the current value, ``d = (b >= 0)``, which turns
the vector toward the positive a axis. In rotation, d is the bit that the
vectoring produced at the same k. A CORDIC performs the 16 micro-rotations in
order. Its gain is compensated after the last one by a constant multiply that
rounds once::

    comp(v) = (39797 v + 2^15) >>> 16

The constant is 0.6072540 against the exact 0.6072529, and is built from the
shift-and-add terms 1/2 + 1/8 - 1/64 - 1/512 - 1/8192 - 1/32768 - 1/65536.
Truncating each of the seven terms instead would add a bias of about three
LSBs in every compensation, which on a strong-clutter scene cost 5 dB of
suppression.

For row i, with ``r = R[i][i]`` and ``x[i] = (a, b)``:

1. Quadrant correction. If ``a < 0`` and ``b >= 0``, ``(a, b)`` becomes
   ``(b, -a)`` with code ``q = 2``. If ``a < 0`` and ``b < 0``, it becomes
   ``(-b, a)`` with ``q = 3``. Otherwise ``q = 0``.
2. Phase vectoring of ``(a, b)`` gives the phase bits ``p[0..15]`` and
   ``m = comp(a16)``, the magnitude of ``x[i]``.
3. Angle vectoring of ``(r, m)`` gives the angle bits ``t[0..15]`` and the new
   ``R[i][i] = comp(r16)``.

For every ``j > i``, with ``x[j] = (c, d)`` and ``R[i][j] = (e, f)``:

4. The same quadrant correction by q: ``q = 2`` gives ``(d, -c)``, ``q = 3``
   gives ``(-d, c)``.
5. Phase rotation of ``(c, d)`` by p, then ``c' = comp(c16)`` and
   ``d' = comp(d16)``.
6. Angle rotation of ``(e, c')`` and of ``(f, d')`` by t. The new ``R[i][j]`` is
   ``(comp(e16), comp(f16))`` and the new ``x[j]`` is
   ``(comp(c''16), comp(d''16))``.

Rotation format
~~~~~~~~~~~~~~~

R, x and every CORDIC value share one signed 18-bit format with 12 fraction
bits, so they range from -32 to just under 32. The column norm of R after a
block is at most ``sqrt(L^2 + 48 * 2)``, because a Q1.15 element has a
magnitude of at most ``sqrt(2)``. The configuration clips the loading to
0x0FFFF, just under 16.0, so the norm stays below 18.8, and below 31 after the
CORDIC gain of 1.647. No CORDIC value can overflow, whatever the echoes.

Precision
~~~~~~~~~

The truncating shifts of the micro-rotations bias every rotation slightly
toward larger magnitudes. Over a block of 48 silent snapshots the diagonal of R
grows by 0 to 5.3 LSB a snapshot, depending on the loading (2.3 at 0.02, 4.6 at
the reset value 0x00100, 0 at 16 and 64, and at most 5.31 at 1,323), which acts
as an extra loading of up to about 0.062. On the model's strong-clutter scene, with clutter 50 dB above the noise,
the fixed-point filter leaves the clutter at -38.6 dB, against -48.6 dB for a
double-precision solve of the same data. At 30 dB above the noise the two are
within 3.2 dB. Both figures come from the model test of clutter suppression,
and the 50 dB case is listed as a miss against its 6 dB margin.

Solution
~~~~~~~~

After the 48th snapshot, R is drained into R bank ``b mod 2``, where b is the
block's index in the line. Element ``(i, j)``, ``j >= i``, is stored at address
``16 i + j``, as ``{12'b0, e[17:0], f[17:0]}``. A diagonal element is stored as
``{12'b0, r[17:0], 18'b0}``.

The solver finds u from ``R^H u = s`` by forward substitution and w from
``R w = u`` by back substitution, where s is the committed steering vector.
The weights scale with the inverse of the echo power, so from a quiet block to
a loud one they span more than 90 dB. u and w therefore carry an exponent each.

A floating value is a pair of 18-bit signed mantissas and an 8-bit signed
exponent, worth ``(mI + j mQ) * 2^e``. Zero is ``(0, 0, -128)``. Normalizing a
wide pair ``(AI, AQ)`` with exponent ``eA`` shifts it so that the larger
magnitude needs exactly 17 bits besides the sign::

    n  = max(bits(AI), bits(AQ))        bits(v) = bit length of v, or of ~v if v < 0
    sh = n - 17
    m  = A >>> sh if sh > 0, else A << -sh
    e  = eA + sh

A pair of zeros normalizes to zero. The reciprocal of a diagonal element
``r > 0`` is a 17-bit mantissa q and an exponent::

    n  = bits(r)                        1 to 17
    rn = r << (17 - n)
    q  = min(floor(2^33 / rn), 2^17 - 1)
    er = -4 - n

For ``r = 0`` the reciprocal is zero, so the element of u or w that divides by
it is zero.

Forward substitution, for k from 0 to 11:

1. The accumulator exponent is ``EA = max(-15, eu[i] - 12 for i < k)``,
   computed in 10 bits so that the exponent of zero cannot wrap.
2. The accumulator is 48 bits for each of I and Q. It starts at
   ``s[k] >>> (EA + 15)``, and each term ``conj(R[i][k]) * u[i]`` for i < k
   is subtracted after a shift of ``(P >>> min(EA - eu[i] + 12, 63))``. The
   integer product is ``PI = e mI + f mQ`` and ``PQ = e mQ - f mI``.
3. The accumulator is normalized to ``(aI, aQ, ea)`` with ``eA = EA``.
4. ``u[k] = normalize(aI q, aQ q, ea + er)``, with the reciprocal of
   ``R[k][k]``.

Back substitution, for k from 11 down to 0, is the same with
``EA = max(eu[k], ew[j] - 12 for j > k)``, the accumulator starting at the
mantissas of ``u[k] >>> min(EA - eu[k], 63)``, and the terms
``R[k][j] * w[j]``, whose integer product is ``PI = e mI - f mQ`` and
``PQ = e mQ + f mI``.

The weights go to the filter with one exponent for the block,
``Ew = max(ew[k])``. Each mantissa is shifted to it,
``wf[k] = mw[k] >>> min(Ew - ew[k], 17)``, and stays 18 bits. Exponents are
8-bit signed. With the loading clipped as above and at least one LSB, they stay
between -100 and +60.

Filter and output
~~~~~~~~~~~~~~~~~

For each cell of the block, with the stored samples ``x[k] = (xI, xQ)``::

    YI = sum over k of (wfI xI + wfQ xQ)
    YQ = sum over k of (wfI xQ - wfQ xI)

in 48 bits, which is exact. The output is ``y * 2^-OUT_SHIFT`` in Q1.15. With
``sh = OUT_SHIFT - Ew``, each of I and Q is::

    sh > 0:   floor((Y + 2^(sh-1)) / 2^sh)       round half up
    sh <= 0:  Y * 2^-sh

saturated to -32768 and 32767. OUT_SHIFT is 6-bit signed, -32 to 31.

Outputs leave on ``m_det_`` in cell order, I in bits 31 to 16, with
``m_det_last`` on cell 511.

Reference model
~~~~~~~~~~~~~~~

The model in ``model/`` computes every value above with Python integers and
gives the bench its expected outputs, bit for bit. Where this document and the
model disagree, the model is wrong and is corrected.

Processing schedule
-------------------

Training
~~~~~~~~

Snapshot s of a block enters the rotation at cycle ``18 s`` of the block, and
row i of it at cycle ``18 s + 23 i``, the cycle in which ``x[i]`` sits in the
boundary unit's input register. The twelve row starts fall on distinct cycles
modulo 18 (``5 i mod 18`` is 0, 5, 10, 15, 2, 7, 12, 17, 4, 9, 14, 1), so the
boundary starts at most one row a cycle. A row-to-row time of 24, or of 20 to
22, makes two rows collide, which is why D is 23, with 25 as the fallback.

The boundary unit's pipeline is the quadrant correction, eight phase stages of
two micro-rotations, the phase compensation, eight angle stages and the angle
compensation. It broadcasts each stage's direction bits on ``bc_`` as they are
made. The tile that owns column ``i + 1`` rotates ``x[i+1]`` two cycles behind
the boundary, stage by stage, and returns it on ``sd_`` so that it reaches the
boundary's input register 23 cycles after row i started. Other elements of row
i are rotated later, from the direction bits that each tile holds in
``rot_hist``.

Columns are dealt to tiles so that each has at most 17 off-diagonal elements.

====  ============  ========
Tile  Columns       Elements
====  ============  ========
0     0, 7, 9       16
1     1, 5, 10      16
2     2, 4, 11      17
3     3, 6, 8       17
====  ============  ========

The schedule is static and repeats every 18 cycles. The generator
``model/schedule.py`` derives it from the pipeline latencies and writes
``rtl/stap_sched_pkg.sv``. It fails, and names the cycle, unless every budget
holds:

======================================  ===================  ============
Budget                                  Limit                Schedule
======================================  ===================  ============
snapshot interval                       18 cycles            18
R element loop, read to write           at most 18 cycles    10
row-to-row time D                       23, distinct starts  23
register-file entries live in a tile    at most 32           19 to 20
register-file accesses in a cycle       3 reads, 2 writes    3, 2
boundary operations                     1 a cycle            1
writes into an R bank                   1 a cycle            1
======================================  ===================  ============

The generator measures, besides: 21 register-file entries in use (17 R elements
and 4 waiting ``x`` values; the other 11 are never written, so they are not
built and read as zero), a ``rot_hist`` delay of at most 3 cycles (an element
of row i starts 2 to 5 cycles after T), a ctl flag history of 16 snapshot
periods, and the last bank write of a block 274 cycles after its last snapshot
enters. The exact cycles are those below, with T the cycle in which ``x[i]`` is
in the boundary's input register, E the cycle in which an element is in the
input register of a tile's ``rot_unit``, and gc the cycle in the snapshot
period (0 when ``x[0]`` is in the boundary's input register).

=========================  ===================================================
Cycle                      Event
=========================  ===================================================
gc 10, 12                  ``train_seq`` decides the next snapshot; ``train_req``
gc 16 to gc 15             ``train_x`` held; sampled for ``x[0]`` at gc 16 and
                           for a tile's ``sn_`` flop at E - 3
gc 17                      ``x[0]`` flop and ``ctl_`` flops; ``ctl_sync`` is in
                           the tiles' port registers at gc 0
T                          quadrant stage; ``bc_quad`` valid at T + 1
T + 1 + k                  phase stage k; its ``bc_phase`` bits valid T + 2 + k
T + 9                      phase compensation, ``R[i][i]`` read (loading if first)
T + 10 + k                 angle stage k; its ``bc_angle`` bits valid T + 11 + k
T + 18                     ``R[i][i]`` written (if the snapshot is valid)
T_last + 19 to + 36        diagonal drain read, ``dd_`` flop one cycle later,
                           ``r_drain`` input register and bank write two
E = T + 2 + d              tile quadrant stage, d = ``rot_hist`` delay 0 to 3;
                           source (``sn_``, register file, forward) at E - 1
E + 1 + k, E + 10 + k      tile phase stage k, angle stage k
E + 9                      tile phase compensation, R element read on port 1
                           (0 if first)
E + 18                     compensation of the R element and of x
E + 19                     output register; R written on port 0 (if valid),
                           x on port 1
E + 20 (d = 0)             ``sd_`` flop (if valid); boundary input register at
                           T + 23
E_last + 20 to + 37        drain read on port 2; ``dr_`` flop one cycle later,
                           ``r_drain`` input register and bank write two
=========================  ===================================================

The events from gc 10 to gc 17 prepare a snapshot in the period before it
enters. T_last and E_last belong to the last snapshot of the block.

New snapshot elements enter a tile's rotation pipeline from ``sn_`` directly.
A finished R element is read on the third register-file port within the 18
cycles between its last update and the next block's first, and reaches
``r_drain`` in a cycle of its own.

Block order
~~~~~~~~~~~

Training of block b + 1 follows block b with no gap. Both banks are free when a
line starts. The first snapshot of block b waits until bank ``b mod 2`` has
been released by the solver of block ``b - 2``, so a block always drains at its
fixed cycles. One multiply-accumulate unit serves the solver and the filter, in
the order solve 0, filter 0, solve 1, filter 1, and so on. A bank is released
when the solver has read the last value it needs.

The multiply-accumulate unit sets the pace at both block sizes, and the
training waits for it between blocks. A solve takes about 600 cycles, a
block of 64 cells about 780 and a block of 32 about 390, against 864 cycles
of training a block. A line therefore takes about 12,200 cycles at B = 64 and
about 17,100 at B = 32, both under 20,000. The bench measures them as
``line_cycles``.

Clocks, resets and modes
------------------------

===========  ========  =========================================
Clock        Period    Domain
===========  ========  =========================================
``clk``      8.68 ns   everything but the AXI4-Lite registers
``axi_clk``  17.36 ns  ``axi_regs``
===========  ========  =========================================

``axi_clk`` is a synchronous half of ``clk`` from the same source, with rising
edges aligned at the pins, and every path between the two is timed as a
synchronous path. The chip must keep the skew between the two pins within
0.15 ns in either direction. The constraints add that skew to the uncertainty
of the paths between the two clocks.

A signal from ``clk`` to ``axi_clk`` is always a level that stays for at least
two ``clk`` cycles, so the slower clock cannot miss it. The commit handshake and
the status clear follow that rule.

``rst_n`` belongs to ``clk`` and ``axi_rst_n`` to ``axi_clk``. Each is active
low and passes a two-flop synchronizer in its own domain for both edges, so
every flop sees a synchronous reset. A reset must last at least four cycles of
its own clock while that clock runs: two cycles fill the synchronizer and the
rest clear the logic, in which every control flop has a synchronous reset. The
tiles take the top's synchronized ``rst_n`` through one port register.
The synchronizer starts in an unknown state, so the synchronized reset can read
high for the first two cycles after power-up. The RTL assertions therefore check
nothing until they have seen the reset asserted.

=========  ===================================  ===========================
Mode       Case analysis                        Clocks
=========  ===================================  ===========================
``func``   ``scan_en`` = 0, ``test_mode`` = 0   as above
``shift``  ``scan_en`` = 1, ``test_mode`` = 1   both at 40 ns (25 MHz)
=========  ===================================  ===========================

In ``shift`` the reset synchronizers pass the pin through and every clock gate
is held open by its test enable. No chain mixes clock domains. Each tile has
two chains, the top's ``clk`` domain two and its ``axi_clk`` domain one, so
eleven chains reach ``scan_in[10:0]`` and ``scan_out[10:0]``.

Units
-----

``stap`` holds instances only, and ``stap_tile`` holds its units and its port
registers. Every state machine has its own module and every SRAM sits behind a
thin wrapper whose control comes from outside. All signals below are in the
``clk`` domain unless marked, and a pulse lasts one cycle. Sizes come from
``stap_pkg``.

=================  =====  =====================================================
Unit               Level  Function
=================  =====  =====================================================
``echo_in``        top    echo stream, sample count, framing check
``slot_ctrl``      top    slot rotation, line start and end
``cfg_shadow``     top    committed copy of the configuration
``feeder``         top    echo SRAM ports, training and filter reads
``sram_512x64``    top    echo SRAM wrapper
``sram_256x48``    top    R bank wrapper
``sched_ctrl``     top    global schedule, snapshot distribution, ``ctl_`` and ``sn_``
``train_seq``      top    training cells of each block, bank wait
``boundary``       top    diagonal of R, both vectorings, ``bc_`` broadcast
``r_drain``        top    drained R into the banks, bank read port
``solve_ctrl``     top    solver sequence
``solver``         top    substitutions, normalization, weights
``recip``          top    reciprocal of a diagonal element
``cmac``           top    18x18 complex multiply with shifted accumulate
``filter``         top    filter sequence, rounding and saturation
``det_out``        top    detector stream with skid buffer
``axi_regs``       top    AXI4-Lite slave and registers (``axi_clk``)
``perf``           top    status flags and cycle counters
``rst_sync``       both   reset synchronizer with test bypass
``clk_gate``       both   clock-gate wrapper around ``sg13g2_slgcp_1``
``rot_unit``       tile   complex rotation pipeline
``regfile_3r2w``   tile   32 x 36 flip-flops, three read and two write ports
``tile_sched``     tile   the tile's element schedule
``rot_hist``       tile   held direction bits of recent rows
=================  =====  =====================================================

Unit interfaces
~~~~~~~~~~~~~~~

Line control, from ``slot_ctrl``:

``line_start``
    pulse, a line starts
``line_active``
    level, from the cycle after ``line_start`` until the line ends
``line_slot[TAPS][1:0]``
    slot of each tap, stable while ``line_active``

``det_out`` sends ``line_end``, a pulse in the cycle after the transfer with
``m_det_last``. It is registered so that the detector's ready pin reaches no
logic beyond the output registers.

Configuration, from ``cfg_shadow``: ``cfg_valid``, ``cfg_enable``,
``cfg_loading[17:0]`` (clipped), ``cfg_block_small`` (1 for 32 cells),
``cfg_guard[4:0]``, ``cfg_out_shift[5:0]`` and ``cfg_steer[N][31:0]``. They
change only while no line runs. ``axi_regs`` gives ``cfg_shadow`` the register
values and ``reg_commit`` across the clock boundary, and ``cfg_shadow`` answers
with ``copy_ack``. The copy is taken in a cycle with ``reg_commit`` high,
``copy_ack`` low and ``line_active`` low. ``cfg_shadow`` gives ``slot_ctrl``
``copy_wait`` (``reg_commit`` high and ``copy_ack`` low), which holds a line's
start and drop. ``copy_ack`` then rises and stays high until ``reg_commit`` is
seen low, and ``axi_regs`` clears ``commit`` while ``copy_ack`` is high.

Training reads, from ``sched_ctrl`` to ``feeder``: ``train_req`` (pulse) with
``train_cell[8:0]``. ``feeder`` returns ``train_x[N*36-1:0]``, element k in
bits ``36k + 35`` down to ``36k``, I in the upper half, converted and
conjugated, exactly ``FEED_LATENCY`` cycles after the request, and holds it
until the next. A training read always wins the SRAM port.

Filter reads, from ``filter`` to ``feeder``: ``fx_req`` with ``fx_cell[8:0]``,
held until ``fx_ack``. ``feeder`` returns ``fx_data[N*32-1:0]``, the stored
samples of element k in bits ``32k + 31`` down to ``32k``, with the pulse
``fx_valid`` exactly ``FX_LATENCY`` cycles after ``fx_ack``.

Element ``4t + c`` of a snapshot is in echo SRAM ``2 line_slot[t] + c / 2``, in
the upper half of the word for even c.

R banks, through ``r_drain``: ``rb_rd_en`` (pulse), ``rb_rd_bank`` and
``rb_rd_addr[7:0]`` from ``solver``, answered with ``rb_rd_data[47:0]`` exactly
``RB_LATENCY`` cycles later and held until the next read. ``r_drain`` sends
``drain_done`` (pulse) with ``drain_bank`` when the last element of a block is
in its bank. ``solve_ctrl`` sends ``bank_release`` (pulse) with
``bank_release_id`` to ``train_seq`` when the solver has read the last value it
needs.

Output, from ``filter`` to ``det_out``: ``y_valid``, ``y_ready``,
``y_data[31:0]`` and ``y_last``.

Status, to ``perf``: ``line_start``, ``line_end``, ``line_active``,
``frame_error`` (pulse, from ``echo_in``), ``train_block_first`` and
``train_block_last`` (pulses, from ``train_seq``, in the cycles in which a
block's first and 48th snapshots enter the tiles). ``perf`` gives
``stat_framing``, ``line_cycles[31:0]`` and ``train_cycles[31:0]``. The
framing error is cleared on the rising edge of ``framing_clear``, a level that
``axi_regs`` holds for one ``axi_clk`` cycle after a W1C write, and a new error
in the same cycle wins.

Floorplan and power
-------------------

=====================  ================================  ================================
Item                   ``stap``                          ``stap_tile``
=====================  ================================  ================================
outline                4,058.88 x 1,852.20 um, 2.19:1    705.6 um square
utilization            56% (cells, SRAMs and tiles)      62% (cells)
signal routing         Metal2 to Metal5                  Metal2 to Metal4
power grid             Metal5 macro grids, TopMetal1     Metal4 and Metal5, pins on
                       straps as pins                    Metal5
pins                   echo west, detector east, AXI4-   all on the north edge
                       Lite, scan, clocks and resets
                       north
static IR drop         1.5% of the supply                1.5% of the supply
=====================  ================================  ================================

The tile's core follows from its synthesized cell area with the scan swap,
301,468 um2, at 62%. The top's core follows from the four tiles, the ten SRAMs
and its own cells, 4.12 mm2 in all, at 56% and 2.2:1. The flow guide derives
both in full. The four tiles stand in a row along the south edge with 19.68 um
channels. The eight echo SRAMs stand in two rows of four in R0 with their
pins facing the tiles, with a 103.5 um channel between the rows and 150 um
gaps in each row, so the northern row's nets reach the tiles through the
gaps. The R banks stand east beside the detector pins. The top's cells are
placed freely in the band between the SRAM rows and the tiles, with no
region of their own yet.

The 3% drop allowed over both levels is shared equally, because the drops of
the top's grid and the tile's grid add at every cell of a tile. The top's
TopMetal1 straps cross the tiles and join the tiles' Metal5 straps through
TopVia1, so the tile's drop is judged from those crossings.
