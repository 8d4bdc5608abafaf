Suppressor integration
======================

``stap`` is placed in the chip as one hard macro. It holds four hardened
rotation tiles and ten SRAMs, routes its signals on Metal2 to Metal5, and
brings its supplies out as TopMetal1 straps, so TopMetal2 is free for the
chip. The function, the ports and the registers are given in the interface
document, and this guide adds what you need to place the block, clock it,
reset it and feed it.

This guide describes release 1.2. Figures of both levels come from their
sign-off in run r13 (flow of commit 8089548), unless a table names another
run. Every sign-off run named here ended SIGNOFF PASS.

Block
-----

=======================  ====================================================
Item                     Final layout (run r13)
=======================  ====================================================
die                      4,058.88 x 1,852.20 um
signal pins              196, on the west, east and north edges
signal routing           Metal2 to Metal5
supply pins              VDD and VSS, TopMetal1 straps across the whole die
free for the chip        TopMetal2
=======================  ====================================================

The placement of the tiles and SRAMs inside is given in the flow guide (Top
level, Macros).

Clocks
------

==============  ==========  ====================  ==============
Pin             Period      Domain                Shift period
==============  ==========  ====================  ==============
``clk``         8.68 ns     all but ``axi_regs``  40 ns
``axi_clk``     17.36 ns    ``axi_regs``          40 ns
==============  ==========  ====================  ==============

``axi_clk`` must be a synchronous half of ``clk`` from the same source, with
rising edges aligned at the pins. Every path between the two clocks is timed
as a synchronous path. The chip must keep the skew between the two pins
within 0.15 ns in either direction. The block's constraints already add that
skew to the uncertainty of the paths between the clocks, so you need not
repeat it.

In scan shift both clocks run at 40 ns (25 MHz) from one source, with aligned
edges, while ``scan_en`` and ``test_mode`` are held high.

Insertion delay
~~~~~~~~~~~~~~~

Every port budget below counts from the mean clock arrival at the block's own
registers. The chip's registers on each interface must therefore see their
clock edge when the block's registers do on average, so your tree must balance
them against the block's mean insertion delay below. The table gives the
arrivals at the top's register clock pins (6,044 on ``clk`` and 511 on
``axi_clk``) in the final database of run r13, with its extracted parasitics
at each corner, one corner in each OpenROAD session. Times count from the
clock edge at the input of the driver that sign-off assumes on every input
pin, an ``sg13g2_buf_2``. The column "first cells" is the arrival at the
inputs of the cells on the pin's own net, which is that driver's delay and the
pin's wire, the part that your own driver replaces. Each time is midway
between the early and the late arrival, with the 5% derates, as sign-off takes
it.

==========  ===========  ===========  ===========  ===========  ===========  ============
Corner      Clock        First cells  Min (ns)     Mean (ns)    Max (ns)     Pin load (pF)
==========  ===========  ===========  ===========  ===========  ===========  ============
slow        ``clk``      0.509        2.129        2.299        2.577        0.211
slow        ``axi_clk``  0.351        2.121        2.157        2.256        0.144
typical     ``clk``      0.318        1.339        1.446        1.665        0.197
typical     ``axi_clk``  0.210        1.310        1.339        1.407        0.129
fast        ``clk``      0.201        0.887        0.958        1.135        0.183
fast        ``axi_clk``  0.126        0.856        0.883        0.931        0.114
==========  ===========  ===========  ===========  ===========  ===========  ============

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The pin load is the wire and the input pins on the
clock pin's net, the larger of rise and fall. On that net ``clk`` drives
three root buffers (registers, SRAMs and tiles), the farthest 1.1 mm from the
pin, and ``axi_clk`` drives one delay cell.

The SRAM and tile clock pins are left out of the means, as sign-off leaves
them out. The SRAMs are clocked early on purpose, and each tile's tree is set
so that its registers see ``clk`` with the top's. Timed flat with the tiles'
own netlists, the mean over every register, SRAMs and tiles included, is
0.015 ns later than the top's own at slow and 0.005 ns later at fast (flat
timing of run r08). At the sign-off of run r13 the functional port
registers lie within 0.15 ns (``clk``) and 0.08 ns (``axi_clk``) of their
means at slow.

Resets
------

Both resets are active low. Each passes a two-flop synchronizer in its own
domain on both edges, so the logic enters reset two cycles of its clock after
the pin falls and leaves it two cycles after the pin rises. A reset therefore
acts only while its clock runs.

=============  ===========  ===============================  ================================
Pin            Clock        Shortest reset, clock running    Alone
=============  ===========  ===============================  ================================
``rst_n``      ``clk``      4 cycles (34.72 ns)              clears the ``clk`` domain and its
                                                             committed configuration
``axi_rst_n``  ``axi_clk``  4 cycles (69.44 ns)              resets the registers and
                                                             withdraws a pending commit
=============  ===========  ===============================  ================================

After ``rst_n`` alone, software must set ``commit`` again unless one was
pending, because no line starts without a valid copy. After ``axi_rst_n``
alone, the core keeps running on its last committed copy. The interface
document (Resets) gives both cases in full.

The chip should reset the block in this order:

1. Start both clocks from their common source.
2. Hold both resets low from power-up for at least four cycles of
   ``axi_clk`` after both clocks run, which also covers ``rst_n``. The
   synchronizers start in an unknown state and can read released for their
   first two cycles, so the resets must be low while the clocks start.
3. Release ``rst_n`` no later than ``axi_rst_n``. The four-state simulation
   releases them in this order, and the bench's ``resets`` run also releases
   each alone while the other domain runs.
4. Offer the first transfer on each interface in the first cycle after its
   logic leaves reset, two cycles of its clock after the release. No port
   accepts a transfer while the logic behind it is in reset.
5. Write the configuration over AXI4-Lite and set ``commit`` before the first
   echo pulse.

In functional mode each reset pin is bounded to 8.68 ns from the pin to the
first stage of its synchronizer and has no hold check, so the chip may drive
it asynchronously. In scan shift ``test_mode`` passes both pins through their
synchronizers, and the tester must drive them in step with the shift clock,
within the shift budget below.

Pins
----

Every port is placed in bit order. The positions below are in die
coordinates of the final layout (run r13). The pitches are given in the flow
guide (Top level, Pins). From run r13 on, the AXI4-Lite pins stand east of
the fourth echo SRAM instead of over the gap between the third and the
fourth, and every port has a cell of its own within 20 um of its pin (15.5 um
at most), a buffer behind each data input and a buffer or a tie cell ahead
of each output.

===================================  =====  =====  =========  =========================
Ports                                Pins   Edge   Layer      Span (um)
===================================  =====  =====  =========  =========================
``s_echo_*``                         35     west   Metal3     y = 992.46 to 1,078.14
``m_det_*``                          35     east   Metal3     y = 313.74 to 399.42
``scan_in``, ``scan_en``,            24     north  Metal2     x = 1,062.24 to 1,128.48
``test_mode``, ``scan_out``
``rst_n``, ``clk``, ``axi_clk``,     4      north  Metal2     x = 2,021.28 to 2,038.56
``axi_rst_n``
``s_axi_*``                          98     north  Metal2     x = 3,889.92 to 4,029.60
===================================  =====  =====  =========  =========================

Budgets
~~~~~~~

Each budget is the time outside the block, counted from the clock edge at the
block's mean register arrival. At an input it is the latest time at which
the data reach the pin, and the block uses the rest of the cycle less 0.26 ns
of uncertainty. At an output it is the time that the chip needs after the pin,
for its wire and the setup of its register. Every port also has a minimum of
0.0 ns, so an input must hold its value until that clock edge, and an output
does not change at the pin before it.

=========================================  ===========  =============  =============
Ports                                      Clock        ``func`` (ns)  ``shift`` (ns)
=========================================  ===========  =============  =============
``s_echo_*``                               ``clk``      3.9            10.0
``m_det_*``                                ``clk``      3.5            10.0
``s_axi_*``                                ``axi_clk``  8.7            10.0
``scan_in[9:0]``, ``scan_out[9:0]``        ``clk``      2.17           10.0
``scan_in[10]``, ``scan_out[10]``          ``axi_clk``  4.34           10.0
``rst_n``, ``axi_rst_n``                   own clock    8.68 to the    10.0
                                                        synchronizer
``scan_en``, ``test_mode``                              held at 0      held at 1
=========================================  ===========  =============  =============

The budgets hold for an ``sg13g2_buf_2`` driving every input, the clock pins
included, and 20 fF on every output. A weaker driver or a heavier load takes
time from the block's side of the path, which has not been timed.

Scan chains
~~~~~~~~~~~

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain mixes the
two clocks. The lengths are those that the scan shift simulation traced and
flushed on the final netlists of runs r08, r10 and r13.

======  ===========  ============  =================================
Chain   Clock        Flip-flops    Flip-flops of
======  ===========  ============  =================================
0 to 7  ``clk``      1,100 (even)  tile k / 2, two chains a tile
                     1,101 (odd)
8, 9    ``clk``      3,022 each    the top
10      ``axi_clk``  511           the top's ``axi_regs``
======  ===========  ============  =================================

The shift order of every chain is written to ``reports/scan_chains.txt`` of
each level's build.

Latency
-------

A line starts at the third ``clk`` edge after the edge that transfers the last
echo sample of its newest pulse, or at the second edge after the edge that
transfers the last output of the line before, whichever is later. The
committed configuration must then be valid and enabled, or the line is
dropped. A commit that waits to be copied at that edge takes the cycle, and
the line starts one cycle later on the new copy.

The latency counts from the edge that transfers the last echo sample of the
newest pulse, with ``m_det_ready`` held high. Training runs on a free-running
snapshot period of 18 cycles, which the ports do not show, so the latency
takes one of 18 values with the cycle of the period in which the line starts.
The table gives the bounds over all 18 phases from ``make loop-phases`` at
commit ba8a59d, in which every line starts three cycles after its newest
pulse. The last output follows the first by exactly 10,388 cycles at B = 64
and 15,252 at B = 32. ``LINE_CYCLES`` reads two less than the last output
figure, because it counts from the start to the cycle after the last output.

================  ==============  ==============  ================  ================  ============
Bench run         Blocks          First output    Last output       ``LINE_CYCLES``   Last output
                                  (cycles)        (cycles)                            (us)
================  ==============  ==============  ================  ================  ============
``workload``      B = 64, G = 8   1,789 to 1,806  12,177 to 12,194  12,175 to 12,192  105.8
``small_blocks``  B = 32, G = 16  1,789 to 1,806  17,041 to 17,058  17,039 to 17,056  148.1
================  ==============  ==============  ================  ================  ============

A detector that holds ``m_det_ready`` low lengthens its line by the stall,
the next line waits for it, and ``s_echo_ready`` falls once no pulse slot is
free.

Loops
~~~~~

Two loops of the QR update set the schedule. The R element loop reads an R
element from a tile's register file, rotates it and writes it back. It closes
inside the tile, and the direction bits that steer each rotation reach it
from the boundary unit on ``bc_``, with the snapshot period's flags on
``ctl_``. The row loop starts when ``x[i]`` is in the boundary unit's input
register, goes out on ``bc_`` to the tile that owns column i + 1, and brings
``x[i+1]`` back on ``sd_`` into the same register to start row i + 1.

================  ========================================  ======  ==============
Loop              Schedule (cycles)                         Limit   Measured
================  ========================================  ======  ==============
R element         10, read at E + 9 and written at E + 19   18      10
row               23, made of 2 on ``bc_``, 20 in the tile  23      23
                  and 1 into the boundary
================  ========================================  ======  ==============

``make loop-latency`` measures both loops in simulation, and the Measured
column gives its shortest and longest figure, which are equal in every run
and tile (commit e5bcf9b). Two
monitors in ``tests/loops/loop_monitor.sv`` are bound into every
``tile_sched`` and into ``boundary``. The R element monitor pairs each write
of an R entry with the read of the same entry for the same snapshot, which it
finds from the flag lag that the tile's schedule uses. The row monitor labels
each load of the boundary's input register with the row and snapshot of the
diagonal that it writes 18 cycles later, and times the load of ``x[i+1]``
from ``sd_`` against the load of ``x[i]`` of the same snapshot. It also fails
when a tile returns ``x`` on ``sd_`` in a cycle in which the input register
takes another source. A run fails when a loop exceeds its limit, a write or
load finds no partner, or a monitor sees no sample.

========================  =====  ==========  ===========  ===========  ==========
Run                       Lines  R writes    R element    Row returns  Row
                                             (cycles)                  (cycles)
========================  =====  ==========  ===========  ===========  ==========
rotation test             3      101,376     10           16,896       23
bench ``workload``        5      126,720     10           21,120       23
bench ``small_blocks``    3      152,064     10           25,344       23
========================  =====  ==========  ===========  ===========  ==========

The rotation test (``tests/rotation``) runs the tiles and the boundary unit
alone, and its third line leaves empty snapshot periods inside its blocks.
The bench runs are built with the monitors under ``build/loops``, apart from
the bench that sign-off builds. The target took 65 s with both builds out of
date, and it runs in CI. To see the checks fail, lower the limits with
``make loop-latency LOOP_PLUSARGS="+r_loop_limit=9 +row_loop_limit=22"``, or
run a bench test that starts no line with ``make loop-latency LOOP_TESTS=axi``.

A third monitor in ``tests/loops/line_monitor.sv``, bound into ``stap``,
checks the start of every line against the rule in Latency. ``make
loop-phases`` runs ``workload`` and ``small_blocks`` once for each
``+last_delay`` from 0 to 17, which moves each line's start against the
snapshot period, and fails unless their lines start at all 18 phases. It also
checks the start rule in the runs in which lines wait behind a line or a
commit. It took 285 s with the bench out of date, and it runs outside CI.

The tile's own assertion ``a_r_loop`` pairs a write with the entry's latest
read. Every entry is read once in each 18-cycle period, so a loop longer than
the period would look short to it, which is why the monitor pairs by
snapshot. The schedule test checks the generator's figure of 10 cycles.

Every path across the tile edge runs in one cycle from a flip-flop on one
side to a port register on the other. The table gives the worst slack through
each group of tile pins, timed flat with both levels' sign-off netlists and
parasitics of run r13 and the top's
functional constraints, one corner in each OpenSTA session. The flat timing
check does not split its report by interface, so these rows come from
``make loop-timing``, described below.

=============================  ==========  ======  ==========  ==========  ==========  ==========
Tile pins                      Loop        Pins    Setup slow  Hold slow   Setup fast  Hold fast
=============================  ==========  ======  ==========  ==========  ==========  ==========
``bc_quad``, ``bc_phase``,     both        136     +5.543 ns   +0.946 ns   +7.234 ns   +0.332 ns
``bc_angle``
``ctl_``                       R element   16      +5.963 ns   +0.889 ns   +7.398 ns   +0.326 ns
``sd_``                        row         148     +3.229 ns   +1.276 ns   +6.644 ns   +0.400 ns
``sn_``                        none        148     +5.539 ns   +1.050 ns   +7.390 ns   +0.360 ns
``dr_``                        none        180     +5.777 ns   +0.429 ns   +7.443 ns   +0.118 ns
=============================  ==========  ======  ==========  ==========  ==========  ==========

The worst setup path of the row loop runs from tile 3's ``sd_data[18]`` into
``u_boundary.in_q[18]``. ``make loop-timing-views`` times the same pins as
the top's sign-off does, with the tile's views, and every group lies within
15 ps of the flat figures above (run r13; 14 ps in run r10). The largest is
the setup of ``bc_`` at slow, which the views read 15 ps optimistic.

Power
-----

The supply pins are TopMetal1 straps 3.0 um wide that run from the south edge
to the north edge, VDD and VSS alternating every 30.24 um. Sign-off counts 202
pin shapes on VDD and 201 on VSS. Inside, the cell rails climb to the straps,
each SRAM has a Metal5 grid under the straps, and each tile's Metal5 straps
join them through TopVia1. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are both on
VDD, so the block has one supply. TopMetal2 carries nothing, and your grid
must feed the TopMetal1 straps from above.

The 3% drop allowed on each rail is shared equally between the top's grid and
the tile's, because the two drops add at every cell of a tile. Each level's
static drop was computed by its own sign-off with ideal supplies at its pins,
the top's at every strap shape and the tile's where the straps cross its
Metal5 pins, so the figures hold only if your grid holds every strap at the
supply.

=======  ==========  ========  ========  ========
Level    Share       VDD       VSS       Run
=======  ==========  ========  ========  ========
top      1.5%        0.099%    0.085%    r13
tile     1.5%        0.090%    0.064%    r13
=======  ==========  ========  ========  ========

Power was computed at ``typ_1p20V_25C`` on the activity of the bench run
``workload`` (B = 64, G = 8, five lines at the full echo rate), which runs
without cell delays and so leaves out glitch power.

================================  =========  =====
Part                              Power      Run
================================  =========  =====
whole block                       182.9 mW   r13
each tile, counted four times     27.29 mW   r13
ten SRAMs                         0.92 mW    r13
top's own cells                   72.9 mW    r13
================================  =========  =====

The top's own cells include its clock network, 29.5 mW.

Fill and density
----------------

The block fills its own metal, and your chip's fill adds Activ, GatPoly and
TopMetal2. The final stage of each level runs OpenROAD's ``density_fill`` on
the layers that the level owns, Metal1 to TopMetal1 at the top and Metal1 to
Metal5 in the tile (datatype 22, in the cells ``stap_DEF_FILL`` and
``stap_tile_DEF_FILL``). From run r12 on, Metal1 to Metal5 are filled with
shapes from 5 x 2 down to 1 x 1 um, 0.6 um apart and 0.42 um from other
metal on Metal2 and Metal3, and 1.2 and 1.0 um on the other metals, so that
every window inside the block meets the kit's minimum on those layers.
TopMetal1 keeps the platform's rules. Release 1.1 (run r10) was filled with
the platform's 2 x 5 um shapes alone and leaves windows under their minimum
(Density, below). The block draws nothing on TopMetal2.

Activ, GatPoly and TopMetal2 are left to the chip for these reasons:

* The LEF obstructs Metal1 to TopMetal1 over the whole block, so nothing of
  the chip but its fill reaches inside, and a fill run on the merged GDS sees
  every shape of the block.
* The kit's global rules are taken over the whole die, and its 800 um windows
  cross the block's edge, so only the chip can judge them.

Fill and timing
~~~~~~~~~~~~~~~

Neither the flow's extraction nor sign-off's reads the fill: both run
OpenRCX on the final database, which keeps fill as fill shapes, and the
tile's SPEF came out byte for byte the same with all 92,639 of them removed
(run r13). Sign-off's timing, and the views made from the flow's parasitics,
therefore leave the fill out. ``make fill-timing`` times each level again
with its fill copied onto the ground net, which the extraction reads, as
sign-off extracts and times otherwise, and compares every endpoint with
sign-off's slack. Grounded fill adds the most capacitance that the fill can
add; the fill in your chip floats, so the truth lies between sign-off's
figures and these. It added 8.4% to the tile's net capacitance and 8.2% to
the top's.

On the layout of run r12 the top's setup slack at slow fell from +0.072 to
-0.316 ns with the fill grounded, on paths where small buffers drive long
wires. From run r13 on, the final stage times each level with its fill
grounded and removes the fill beside the paths under 0.1 ns of setup slack
there: within 1.5 um of each wire on its own layer and 0.5 um on the layers
above and below, and 3.0 and 1.5 um, then 5.0 and 3.0 um, for a net that
stays on such a path. It removed 1,863 fill shapes in the tile (2.0%) and
35,080 at the top (3.3%). Run r13 then reads, in ns:

=====  ==========  ===============  ===============  ===============  ===============
Level  Mode        Setup, slow      Hold, slow       Setup, fast      Hold, fast
                   sign-off / fill  sign-off / fill  sign-off / fill  sign-off / fill
=====  ==========  ===============  ===============  ===============  ===============
tile   func        +0.234 / +0.192  +0.266 / +0.266  +1.811 / +1.801  +0.069 / +0.070
tile   shift       +18.17 / +18.13  +0.266 / +0.266  +19.13 / +19.12  +0.069 / +0.070
top    func        +0.071 / +0.059  +0.148 / +0.190  +3.652 / +3.566  +0.064 / +0.071
top    shift       +23.50 / +23.45  +0.148 / +0.190  +27.54 / +27.49  +0.064 / +0.071
=====  ==========  ===============  ===============  ===============  ===============

The largest loss of one endpoint was 0.52 ns of setup and 0.28 ns of hold,
on paths with 5.3 ns and 1.0 ns to spare; the wire from the ``axi_clk`` pin
to its first cell gains 79 fF. Sign-off's timing is the other bound, and
the views follow it. The chip's own fill stays outside the block, since the
LEF obstructs Metal1 to TopMetal1, and the block carries only supplies on
TopMetal1, so your TopMetal2 fill couples to no signal of the block. Sign-off
itself cannot time the fill, and ``signoff/pending`` says so under
``fill-timing``.

The GDS of release 1.0 held 4.21 mm2 of TopMetal2 fill that the LEF does not
show, and the tiles' GDS held fill on TopMetal1 and TopMetal2 under the top's
straps. Release 1.1 (run r10) leaves both out. Use no GDS of release 1.0
under your TopMetal2 wiring.

Density
~~~~~~~

The table gives the kit's density rules on the GDS of release 1.2 (run r13)
and on a copy filled by the kit's filler, from ``make density`` run whole
(run r14). The delivered GDS is ``build/stap/6_final.gds``, which sign-off
judges and which the hand-off copies unchanged. Global figures are the
deck's, over the die's 7.518 mm2. Window figures are the lowest and the
highest of the 40 windows of 800 by 800 um that the deck places on the die,
measured again by the target and held to the deck's markers.

=========  =============  =========  ======  ===========  ===============  ===============
Layer      Global rule    Delivered  Filled  Window rule  Delivered        Filled
                                                          windows          windows
=========  =============  =========  ======  ===========  ===============  ===============
Activ      35 to 55%      27.73%     32.71%  25 to 65%    23.12 to 32.77%  24.93 to 36.73%
GatPoly    15% at least   17.35%     20.37%
Metal1     35 to 60%      36.34%     36.52%  25 to 75%    33.79 to 39.54%  33.92 to 39.74%
Metal2     35 to 60%      39.29%     39.44%  25 to 75%    27.51 to 56.04%  27.57 to 56.10%
Metal3     35 to 60%      40.94%     41.04%  25 to 75%    30.41 to 56.57%  30.46 to 56.62%
Metal4     35 to 60%      36.22%     36.61%  25 to 75%    26.26 to 43.94%  26.63 to 44.34%
Metal5     35 to 60%      40.31%     40.47%  25 to 75%    29.40 to 46.96%  29.52 to 47.14%
TopMetal1  25 to 70%      34.53%     34.85%
TopMetal2  25 to 70%      0.00%      0.00%
LBE        20% at most    0.00%      0.00%
=========  =============  =========  ======  ===========  ===============  ===============

No layer and no window is over its maximum in either GDS, so nothing in the
block limits your fill. Metal1 to Metal5, TopMetal1 and GatPoly meet every
global and window minimum in the delivered GDS; the lowest window is 26.26%
on Metal4, 1.26 points over the rule, after the fill was cleared beside the
paths that it slowed (Fill and timing, above). The kit's deck marks only
layers that are yours: Activ is under 35% over the die (AFil.g) and under
25% in 7 windows of the delivered GDS and 1 of the filled copy (AFil.g2),
and TopMetal2 is empty (TM2.c). The kit's filler raises Activ by 5.0 points
and each metal by under half a point, because the block's own fill already
takes most of the room that the filler's spacing allows. ``make
density-windows`` measured the same figures on every layer of the delivered
GDS, and low windows on Activ alone (run r13).

Release 1.1 (run r10) was filled with the platform's 2 x 5 um shapes alone:
Metal1 to Metal4 missed their global minima (24.9 to 33.4%), and windows
inside the block stayed under 25% on Metal1 to Metal4, the lowest 13.5% on
Metal2 over the tiles, and 14.1% after the kit's filler. Run r12 filled
denser, and from then on the delivered GDS meets every metal rule.

Filled copy
~~~~~~~~~~~

The kit's filler (``filler.py``) fills only inside the holes of the EdgeSeal
layer (39/0). ``make density-fill`` therefore draws a temporary ring on that
layer whose hole is the die outline, and a TopMetal2 no-fill shape (134/23)
over the die to keep TopMetal2 free. It runs the filler from
``$PDK_ROOT/ihp-sg13g2`` with ``PDK=ihp-sg13g2`` and ``KLAYOUT_PATH`` set, and
then removes both shapes. The filler's Activ and GatPoly step reads every
layer flat and passed 23 GB within seven minutes on the whole top, so that
step runs on eight pieces of the die (4 by 2) without the metal layers, each
in a ring of its own, and the fill cells are gathered into the copy. The
filler aligns its patterns to the origin, so the pieces' fill lies on one
grid. Before it writes ``build/density/stap_filled.gds``, the target checks
that every cell of the delivered GDS is unchanged and that the new cells hold
only fill on datatype 22.

On the GDS of release 1.0 the filler added these shapes, part of them inside
the tiles and the SRAMs, because neither carries a no-fill layer:

=========  ======  ==========  ============  ============
Layer      Shapes  Area (mm2)  Inside tiles  Inside SRAMs
=========  ======  ==========  ============  ============
Activ      32,391  0.374       0.008         0
GatPoly    32,391  0.227       0.006         0
Metal1     9,280   0.026       0.008         0
Metal2     50,201  0.073       0.012         0
Metal3     13,199  0.022       0.006         0
Metal4     35,146  0.058       0.012         0.010
Metal5     15,401  0.027       0.006         0.001
TopMetal1  16      0.001       0             0
=========  ======  ==========  ============  ============

On the GDS of run r10 it placed the same 32,391 Activ and GatPoly fill cells
and 9,209, 49,197, 13,896, 34,301, 14,529 and 16 shapes on Metal1 to
TopMetal1, and on the GDS of release 1.2 (run r14) the same fill cells and
6,285, 8,093, 3,551, 14,818, 6,159 and 481 shapes.

``make density`` then runs the drc check of sign-off with the density rules on
each GDS, and prints the figures above. Its configurations,
``build/density/delivered/stap.toml`` and ``build/density/filled/stap.toml``,
differ from ``signoff/stap.toml`` only in ``density = true`` under
``[decks]`` and, for the copy, in ``files.gds``. The density rules run only
inside the drc check, which also runs the kit's main deck. ``make
density-faults`` runs the target's own checks on broken inputs (a window over
its maximum, markers of another layout, a missing or cut report, a run
without the density rules, a fill that removed a shape, a copy without the
marks and a configuration without ``[decks]``), and each must fail.

The figures of run r10 come from the steps of ``make density`` at commit
d6c8339, run one at a time: ``make density-fill``, then the drc check with
the density rules and ``-j 3`` and the figures, first on the delivered GDS
(2,595 s in the drc check) and then on the copy (2,169 s). The steps took
these times at commit ff88ca7 on the GDS of release 1.0:

=======================================  ========  ===========
Step                                     Time      Peak memory
=======================================  ========  ===========
metal and TopMetal1 fill, whole die      9.8 min   6.8 GB
Activ and GatPoly fill, eight pieces     33 min    6.5 GB
drc with density, delivered, ``-j 2``    48 min    4.8 GB
drc with density, filled copy, ``-j 3``  38 min    4.8 GB
figures of each GDS                      7 min     10.9 GB
=======================================  ========  ===========

The density deck alone took 2,159 s on the delivered GDS and 1,765 s on the
copy. The main deck's three parts took 1,114, 589 and 551 s on the delivered
GDS and 952, 496 and 496 s on the copy, so the fill adds nothing to its time.
On the copy, the main deck left one M2.b marker inside a tile, where the
kit's fill lies within 3 um of the tile's own Metal2 and sign-off keeps that
metal without its Via1 pads. Sign-off counts it as the tile's, and the tile's
GDS has the pad that closes the gap.

``make density-fill`` was then run whole at commit d3b5b87. It took 40
minutes and wrote the same layout as the steps above, by ``strmcmp``.

``make density THREADS=3`` ran from start to end on the GDS of release 1.2
(run r14): the filler in 32 minutes, the drc check with the density rules in
1,938 s on the delivered GDS and 1,724 s on the copy, and sign-off's LVS of
the copy in 921 s (``PASS lvs 12 of 12 items passed``), two hours and two
minutes in all. It ended with status 0: the target fails on a window or a
layer over its maximum, on another density rule and on a failed LVS, and
prints the minima that are left to your chip.

Views
-----

``make handoff`` writes the views that you need in ``build/handoff`` from
the final layout, and the flow guide (Hand-off) describes how each is made.
The figures below are from ``make handoff-check`` at commit 02ee523 on the
layout of run r10, at commit 9e608b4 on that of run r12, and at commit
8089548 on that of run r13, which release 1.2 carries. The hand-off of
release 1.2, written from a clean checkout of its release commit bb9ca46,
equals that of run r13 file by file and gave the same figures (run r14).

===============================  ==================================================
File                             Use
===============================  ==================================================
``stap.lef``                     abstract with pins and antenna figures
``stap_func_ROLE.lib``           timing in functional mode
``stap_shift_ROLE.lib``          timing in scan shift
``stap_MODE_ROLE.sdc``           the block's own constraints, standing alone
``stap.gds``                     layout with the tiles and SRAMs merged
``stap.v``, ``stap_lvs.v``       netlists for timing and for LVS, with the tile's
                                 netlists beside them
``stap.CORNER.spef``             extracted parasitics of the top, with the tile's
                                 beside them
===============================  ==================================================

ROLE is ``slow``, ``typ`` or ``fast`` for ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Time each mode with its own
view, because each holds only that mode's arcs. The functional view was
written with ``scan_en`` and ``test_mode`` held at 0 and the shift view with
both at 1, so neither has an arc on those two pins, and your constraints must
hold them at the same values.

The LEF obstructs every layer from Metal1 to TopMetal1 over the whole block,
so your router can use only TopMetal2 above it. The block's GDS draws
nothing on TopMetal2 (the GDS of release 1.0 held fill there). The pins lie
at the die edge inside that obstruction, so each is reached from outside the
block on its own layer.

Time the Liberty views with 5% derates, early and late, on cells and nets,
as the block's sign-off does. The check arcs at the inputs already carry the
block's own derates inside, and the derates in your constraints act on the
clock-to-output arcs, so nothing else is needed and no margin must be kept
by hand. Do not derate check arcs (``set_timing_derate -cell_check``), or the
block's derates count twice.

A Liberty pin is a capacitance alone, while inside the block the wire behind
each pin shields part of its load from your driver. The views are corrected
for ``sg13g2_buf_2`` on every input, the clock pins included, which is also
what every budget assumes. The flow guide (Hand-off, Liberty views)
describes both corrections. Timed so in a wrapper, the views of runs r10,
r12 and r13 are at most 6 ps optimistic at any output and at most 11 ps
pessimistic at any input but the resets, at slow, typical and fast in both
modes, and no input reads optimistic.

The correction holds for that driver alone. ``make handoff-check
HANDOFF_DRIVER=CELL`` drives every data input from another cell, in the
wrapper and in the reference alike. The inputs then read optimistic by up
to these figures, in ps, in either mode (setup / hold, a dash for none):

==================  ============  ============  ============  ============  ============  ============
Driver              Release 1.1   Release 1.1   Release 1.1   Run r13       Run r13       Run r13
                    slow          typical       fast          slow          typical       fast
==================  ============  ============  ============  ============  ============  ============
``sg13g2_buf_1``    102 / --      53 / --       26 / --       13 / --       8 / --        3 / --
``sg13g2_buf_2``    -- / --       -- / --       -- / --       -- / --       -- / --       -- / --
``sg13g2_buf_4``    2 / 57        1 / 22        0 / 10        1 / 1         -- / 0        -- / --
``sg13g2_buf_8``    -- / 89       -- / 40       -- / 18       -- / 7        -- / 4        -- / 2
``sg13g2_buf_16``   -- / 106      -- / 47       -- / 21       -- / 9        -- / 4        -- / 2
==================  ============  ============  ============  ============  ============  ============

In release 1.1 every figure over 20 ps lies at ``s_echo_last`` or
``scan_in[2]``, ``scan_in[3]``, ``scan_in[5]`` and ``scan_in[6]``, whose
first cell lies 240 to 1,240 um inside the block, so the wire behind the pin
is long and its delay depends on your driver. Drive those five inputs with
``sg13g2_buf_2`` there, or keep the figures of your driver as margin on
them: hold behind a stronger driver, setup behind a weaker one. Every other
input stays within 18 ps with each of these drivers. In run r12 each data
input had a cell within 62 um of its pin, and ``s_axi_awaddr[3]``, whose
first cell stood 51 um away, read 20.3 ps behind ``sg13g2_buf_1``. From run
r13 on, each data input has a buffer of its own within 15.5 um of its pin,
or a buffer that was already there within 20 um, and the largest figure is
13 ps, at ``s_echo_valid`` behind ``sg13g2_buf_1``, whose pin drives an
``sg13g2_buf_8`` 10 um away.

The functional view gives each reset a setup arc to its clock pin, with the
clock's latency inside the block already taken off. A bound with
``-ignore_clock_latency``, as the block's SDC sets it, would therefore read
about 2 ns optimistic. Count the 8.68 ns bound from the clock's late arrival
that the SDC of the corner states (``clk`` 2.41 ns at slow) and keep the
clock latency. That is 0.31 to 0.53 ns pessimistic against sign-off.

What rests on an estimate
-------------------------

SRAM views
    The kit gives the SRAMs' Liberty at ``slow_1p08V_125C``,
    ``typ_1p20V_25C`` and ``fast_1p32V_m55C``, so the fast corner is timed on
    a -55 C view in place of -40 C. The views set no capacitance limit on the
    data outputs, and sign-off holds each to 64 fF, the range of its delay
    tables. The SRAM power above is the views' figure. The bench simulates
    the kit's functional models.

The tile's abstract
    The top's sign-off times each tile by its Liberty view, so its slack
    leaves out the paths inside the tiles and takes the view's arcs at the
    tile pins. The flat timing check covers both. The top's power counts every
    tile with tile 0's activity in the tile's own run. The tile's LEF carries
    no antenna gate area, so sign-off's antenna check leaves out the tile
    inputs, and the flow places a diode beside each of them. The top's DRC and
    LVS treat the tiles and the SRAMs as black boxes. The tile's own DRC and
    LVS passed in run r13, and the SRAMs are the kit's.

DRC decks
    The top's DRC runs the kit's main deck alone, as a release of over 10,000
    cells does. ``make drc-extra`` ran the six extra decks on the GDS of
    release 1.2 (run r14), and sign-off's drc check passed with all 862
    rules, the longest LU.c and LU.c1 after 15,410 s on one thread.
    On the GDS of release 1.1 the six decks marked nothing (run r11). The
    tile's own sign-off runs all 862 rules on its GDS. The density rules ran
    on the GDS of release 1.2 and on its filled copy (Fill and density,
    above). ``make antenna-strict``, a stricter copy of the kit's antenna
    deck, marks three gates at ratios of 200.5 to 208.6 in release 1.1,
    none in runs r12 and r13, and one gate inside an echo SRAM at 202.6 in
    run r16.

Rebuilding
----------

``make signoff`` rebuilds both levels to GDS, runs the whole sign-off of
each, and runs the project's own checks (scan shift simulation, four-state
simulation and flat timing). From an empty build it took four and a half hours
in run r09, and run r10 rebuilt the top alone in about an hour and a half::

    make signoff THREADS=8 THREADS_stap_tile=8 THREADS_stap=8

The OpenROAD stages repeat exactly only at the thread counts of the recorded
build, so keep ``THREADS_stap_tile`` and ``THREADS_stap`` at 8.
``make handoff`` writes the views above in about eleven minutes with
``THREADS=2``, and ``make handoff-check`` gives their figures in about five.

Four targets renew the figures of this guide that sign-off does not report.
Each prints its figures as it goes, and the two timing targets run one
session a corner.

============================  =====================================================
Target                        What it writes
============================  =====================================================
``make loop-latency``         the loop and line latencies of the rotation test and
                              of the bench runs ``workload`` and ``small_blocks``,
                              with ``tests/loops/run_loops.py``, into
                              ``build/rotation`` and ``build/loops``
``make loop-timing``          the worst slack through each group of tile pins,
                              with ``scripts/loop_timing.tcl``, from the sign-off
                              folders that ``make flat-timing`` reads, into
                              ``build/flat_timing/loops``
``make loop-timing-views``    the same slack with the tile's Liberty views in
                              place of its netlist, into
                              ``build/flat_timing/loops_views``
``make clock-insertion``      the register clock arrivals in
                              ``build/stap/6_final.odb`` at each corner, with
                              ``scripts/clock_insertion.tcl``, into
                              ``build/stap/reports/clock_insertion_CORNER.txt``
============================  =====================================================

The slack and arrival figures above were made with ``THREADS=2`` from the
build of run r13 at commit b400459, and the latencies from the RTL at commit e5bcf9b.
``make loop-timing`` stops with status 2, as the flat timing check does, when
an input is missing or empty, a SPEF cannot be read, a loaded driver has no
parasitics or a group of pins has no path.

You need the tools of this machine's EDA image: ``signoff`` (the project's
sign-off command) and the tools below. The stage stamps of run r08 name its
Yosys and OpenROAD, and its bench ran on its Verilator. The other versions are
those installed beside them.

==========================  ========
Tool                        Version
==========================  ========
OpenROAD                    26Q2
OpenSTA                     3.1.0
Yosys with ``read_slang``   0.69
Verilator                   5.046
Icarus Verilog              13.0
KLayout                     0.30.8
Python with NumPy           3.11
==========================  ========

The IHP SG13G2 kit is read from ``$PDK_ROOT/ihp-sg13g2`` and the platform
files of OpenROAD-flow-scripts from ``$FLOW_HOME/platforms/ihp-sg13g2``.

Chip-level routing trial
------------------------

``make handoff-route-check`` routes the abstract in a small wrapper die, as
your chip's router would see it. The block is placed from
``build/handoff/stap.lef`` as a FIRM macro at (80.64, 80.64) um in a die of
4,220.16 x 2,013.48 um, with the platform's tech LEF and tracks. Each signal
pin gets a port on the die edge that faces it, on the pin's own layer. The
ports of an edge are spread in pin order over the length of the block, so
nearly every net must leave its pin, turn and change layer in the margin.
OpenROAD's global and detailed routers then route the nets on Metal2 to
Metal5. The margin is 24 times 3.36 um, the least common multiple of the
0.48 and 0.42 um track pitches, so every pin keeps its place relative to the
tracks.

The wrapper's power grid is made of TopMetal2 stripes alone, 10 um wide,
with VDD and VSS alternating 45 um apart at a pitch of 90 um. pdngen joins
them to the block's TopMetal1 straps with a TopVia2 array wherever they
cross.

The check prints its figures as it runs and ends with a verdict line. It
fails with status 1 on any of these:

- a net whose wires do not join its port to its block pin, or a pin that
  the detailed router finds no access point for
- any marker of the detailed router
- a TopMetal1 supply shape of the block without a TopVia2 via

It stops with status 2 when an input is missing, when OpenROAD ends with an
error or runs past an hour, or when a line of its reports cannot be read.
The routed wrapper is kept in ``build/handoff_route/wrapper.odb``.
``make handoff-route-check-faults`` runs the check on three broken copies
of the LEF, each of which must fail for its own reason, and leaves each
log in ``build/handoff_route_faults``.

The table gives the runs on the LEF of run r09's hand-off, with the scripts
of commit 15f0f9a and ``THREADS=3``. The first fault moves ``m_det_data[0]``
on the east edge 20 um into the block, the second lays the nearest pin of
that edge half over it, and the third adds a VDD piece of 3 x 10 um at
(30, 100) um of the block, between two straps and two TopMetal2 stripes.

=======================  ==========  ============  ===========  =====  =======  ================  =======
Run                      Verdict     Nets routed   Wirelength   Vias   Markers  Vias per strap    Time
=======================  ==========  ============  ===========  =====  =======  ================  =======
hand-off LEF             pass        196 of 196    156,514 um   420    0        2 to 21           7 s
pin 20 um inside         fail        0 of 196      not routed                   2 to 21           2 s
another pin half over    fail        196 of 196    156,516 um   424    1        2 to 21           425 s
extra VDD piece          fail        196 of 196    156,514 um   420    0        0 to 21           6 s
=======================  ==========  ============  ===========  =====  =======  ================  =======

A pin inside the obstruction has no access point, so the detailed router
stops before it routes any net. The overlapping pin (``m_det_last``) gives
a short on Metal3 that 64 iterations of the router cannot remove, which is
why that run takes seven minutes. The extra VDD piece is reported with its
place in the verdict.

The block's pins lie on the flow's own tracks (0.48 um across and 0.42 um
up), but the platform's tracks have the opposite pitches on Metal2 and
Metal3, so only 19 of the 196 pins are centred on a platform track. The
router still reaches every pin, with a short jog beside each pin that is off
its track, and leaves no marker. With ports facing their pins
(``scripts/handoff_route_check.py --ports facing``) every net runs out on its
pin's layer, 15,718 um in all, without a via or a marker.

VDD has one TopMetal1 shape besides its 67 straps. It is 205.38 um long, at
x = 3,413.12 to 3,416.12 um and y = 997.29 to 1,202.67 um of the block, and
lies 6.26 um east of a VSS strap. The power grid generator adds it in the
100 um channel between the two bank SRAMs, because the two VDD straps that
cross the channel get no via down to the cell rails beside the SRAM grids.
The rows in the channel between y = 1,039.50 and 1,158.28 um therefore reach
TopMetal1 only through this piece, by 16 via stacks. It got 2 vias in the
trial, against 20 or 21 on every strap. Your TopMetal2 grid must cross it
with VDD, so keep the pitch of your VDD stripes below 205 um or place a
stripe over that span.

The trial routes against the block's own abstract and so tests the LEF,
not the layout behind it. The wrapper holds no other block, pad or chip
wiring, so the margin is free, and a chip that crowds the edges was not
tried. Only the platform's tracks, the layers Metal2 to Metal5 and the
grid above were tried. No DRC, antenna check, timing or IR drop was run on
the wrapper, and the router's own rules skip the kit's LEF58 enclosure
rules (warning DRT-0349).
