Derated views, owned fill and release 1.1
=========================================

Release 1.0 handed over Liberty views that left out the 5% on-chip
variation, and the tile's views, which the top's flow and sign-off read for
every path into and out of a tile, had the same fault. This run gives both
levels' views the block's own derates, rebuilds the top on the tile's new
views, finds and removes the fill that both levels drew on TopMetal2, and
signs both levels off again. The RTL is that of commit 5201d18 throughout.

.. image:: img/r10_top_final.png
   :width: 700

.. image:: img/r10_tile_final.png
   :width: 350

Tile views
----------

``write_timing_model`` gives a check arc as one number and a clock-to-output
arc as a table over the load, both at the input slews of its session, and it
sets every ``set_timing_derate`` aside. The tile's views had been written at
an ideal edge on every pin, while the top drives some tile inputs with slews
up to 2.0 ns at slow. The views stage now writes 20 views at four clock and
five data slews, merges them into tables, and adds to every check arc what
the 5% derates take from its margin at that pair of slews (commit 068bd88).
The flow guide (Stages, views) gives the method.

``make loop-timing-views`` times the tile pins as the top's sign-off does,
with the views in place of the tile's netlist, and ``make loop-timing`` times
them flat. The table gives the hierarchical slack less the flat one, in ps,
positive where the views are optimistic. The first two columns are the
release 1.0 layout, with its own views and with the new ones. The last two
are this run's layout, rebuilt on the new views, with the release 1.0 style
of view (the ideal edge, underated) and with the new views.

==================  ============  ============  ============  ============
Tile pins, check    1.0 layout,   1.0 layout,   r10 layout,   r10 layout,
                    old views     new views     old style     new views
==================  ============  ============  ============  ============
``bc_`` setup slow  +326          +1            +51           +14
``bc_`` hold slow   +48           -7            +63           -14
``ctl_`` setup slow +244          +11           +117          +10
``ctl_`` hold slow  -9            -5            +95           -10
``sn_`` setup slow  +468          0             +392          +11
``sn_`` hold slow   +75           -4            +74           -7
``sd_`` setup slow  +84           0             +86           +3
``sd_`` hold slow   -65           0             -55           +5
``dr_`` setup slow  +88           +3            +79           -4
``dr_`` hold slow   -52           +8            -57           +3
``bc_`` setup fast  +105          +2            +30           +6
``bc_`` hold fast   +43           -8            +29           -5
``ctl_`` setup fast +82           +11           +28           +12
``ctl_`` hold fast  +15           -8            +47           -6
``sn_`` setup fast  +133          +5            +120          +2
``sn_`` hold fast   +46           -6            +48           -6
``sd_`` setup fast  +38           -1            +39           +1
``sd_`` hold fast   -27           -3            -18           -1
``dr_`` setup fast  +41           +2            +37           -1
``dr_`` hold fast   -17           +1            -18           -1
==================  ============  ============  ============  ============

The old views read the row loop's ``sn_`` inputs up to 0.47 ns optimistic at
slow, so the top of release 1.0 was built and signed off on tile pins that
looked better than they were. Flat timing (``make flat-timing``) had timed
them and found them met, so no path failed. With the new views every group
lies within 14 ps of flat timing, the largest optimism being ``bc_`` setup
at slow.

The first views of the merged kind read clock-to-output arcs 90 ps too long
at slow, because the session had read the registers' mean latency before it
wrote them. The latency is now read after the views. The three corners now
run side by side and take about 60 s each.

Top rebuilt
-----------

The top's stages from global placement on read the new views, so it was
rebuilt to GDS in the same build folder (``make stap-gds THREADS=8
THREADS_stap_tile=8 THREADS_stap=8``, commit 068bd88). Synthesis, floorplan
and power grid came out byte for byte as in r09. Stage times in seconds, on a
machine shared with other runs:

==============  ======  ======
Stage           r09     r10
==============  ======  ======
global_place    191     417
cts_repair      166     287
global_route    255     357
route           1,908   2,119
eco             980     486
eco_sizing      1,434   1,694
final           106     120
==============  ======  ======

With the new views the placer and repair see the slews at the tile pins, and
``cts_repair`` inserted 647 hold buffers where r09 inserted 618. Global route
read setup at -0.016 ns (r09 +0.041), and the two ECO rounds ended at
+0.044 ns setup and +0.045 ns hold with no electrical miss.

Fill on TopMetal2
-----------------

The density runs below found 4.21 mm2 of fill on TopMetal2 in the top's
GDS, 56% of the die, which the LEF does not show and which the chip's
TopMetal2 wiring would meet. The tile's GDS also held fill on TopMetal1 and
TopMetal2 (0.23 mm2 each), under the top's straps. The final stage filled
every layer of the platform's rules. It now fills only the layers that the
level owns, Metal1 to TopMetal1 at the top and Metal1 to Metal5 in the tile
(commit 6b7920a).

The same commit mends two dependencies that the change showed. The top's GDS
stage merges the tile's and the SRAMs' GDS but did not list them as inputs,
so a new tile GDS would not have remade the top's. And ``make stap-gds``
built the tile's views before the tile's final stage, so they could come
from an older database. The tile's GDS is now made first. After the change
the tile's views, LEF and latencies came out byte for byte as before, so the
top's stages ahead of ``final`` stayed up to date.

Sign-off
--------

Both levels were signed off again on the new layouts, each with
``SIGNOFF_FLAGS=--record``, which renewed the top's rows of
``runs/signoff.csv`` and wrote the tile's rows unchanged::

    make signoff-stap_tile THREADS=4 THREADS_stap_tile=8 THREADS_stap=8 SIGNOFF_FLAGS=--record
    make signoff-stap THREADS=8 THREADS_stap_tile=8 THREADS_stap=8 SIGNOFF_FLAGS=--record

    SIGNOFF PASS stap_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS stap: 30 passed; not applicable: frozen, rebuilt, faults, record
    stap_tile --release: SIGNOFF PASS stap_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    stap --release:      SIGNOFF PASS stap: 31 passed; not applicable: frozen, rebuilt, faults

A first sign-off of the top, on the layout that still held the TopMetal2
fill, was stopped once the fill was found, and a second was ended by the
kernel's out-of-memory killer while the extra DRC run of release 1.0 and the
density runs shared the machine. The passes above were the third.

The project's own checks on the final netlists::

    scan_flush stap_tile: PASS, 2 chains of lengths 1100 1101, 1176 bits each, 2279 cycles
    scan_flush stap: PASS, 11 chains of lengths 1100 1101 1100 1101 1100 1101 1100 1101 3022 3022 511, 3096 bits each, 6120 cycles
    xprop: PASS, 12 control bits known in all 461 cycles after reset
    flat_timing func slow_1p08V_125C: PASS setup 0.044 hold 0.104, boundary setup 2.250 hold 0.430
    flat_timing func fast_1p32V_m40C: PASS setup 3.648 hold 0.045, boundary setup 4.853 hold 0.118
    flat_timing shift slow_1p08V_125C: PASS setup 23.658 hold 0.104, boundary setup 25.740 hold 0.430
    flat_timing shift fast_1p32V_m40C: PASS setup 27.585 hold 0.046, boundary setup 28.343 hold 0.118

Worst paths of the top, from ``build/signoff/stap/timing``::

    func  slow  setup +0.044  dp_k[1] -> sv_a[18]
    func  slow  hold  +0.104  echo_din[130] -> g_echo[5].u_sram.u_macro (A_DIN)
    func  typ   setup +2.911  m_det_ready (port) -> m_det_data[27]
    func  typ   hold  +0.079  echo_din[130] -> g_echo[5].u_sram.u_macro (A_DIN)
    func  fast  setup +3.652  m_det_ready (port) -> m_det_data[27]
    func  fast  hold  +0.045  echo_din[130] -> g_echo[5].u_sram.u_macro (A_DIN)
    shift slow  setup +23.666 rst_n (port) -> g_echo[2].u_sram.ren
    shift fast  hold  +0.045  echo_din[130] -> g_echo[5].u_sram.u_macro (A_DIN)

The tile's worst paths are those of r09, with the same slack.

=====================================  ==============  ==============  ==============
Figure                                 Tile r10        Top r09         Top r10
=====================================  ==============  ==============  ==============
Verdict                                PASS            PASS            PASS
Setup, func slow (ns)                  +0.234          +0.165          +0.044
Hold, worst (ns)                       +0.069          +0.052          +0.045
Clock slew at typical (ps)             65.7            124.5           108.9
Placed cells                           20,799          58,212          58,539
Cell area (um2)                        333,830         936,348         943,080
Wire length (mm)                       738             4,614           4,688
Power at typical (mW)                  27.29           182.41          182.92
Static IR drop (%)                     0.090           0.130           0.099
Mutants, all and control (%)           90, 75          100, 80         100, 80
DRC markers, LVS                       0, clean        0, clean        0, clean
Flat boundary setup, hold (ns)         --              +2.788, +0.112  +2.250, +0.118
=====================================  ==============  ==============  ==============

The top's setup margin fell by 121 ps. The worst path lies inside the top's
solver datapath and touches no tile pin, so the loss comes from the
rebuilt placement, not from the views at the tile pins, whose flat slack
improved (``sn_`` setup at slow from +4.144 to +5.540 ns) once the placer
and repair saw the slews there. The margin was not worked back, since the
target is met at every corner.

Hand-off views
--------------

``scripts/handoff.sh --run r10 --threads 2`` (the recipe of ``make
handoff``) wrote the 24 views from the final layout in 649 s::

    handoff manifest: 24 files of run r10 at commit 02ee523b6aefb93d06bfe86541069a721e53b1e9-modified
    handoff: done in 649 s, build/handoff/manifest.tsv

The checkout held uncommitted documents at the time. The hand-off was
written again at commit 96c2f4a, with the checkout clean, in 487 s
(``handoff manifest: 24 files of run r10 at commit 96c2f4a5bbd1962a41134d5a9065e8a741f44aa2``),
and ``make handoff-check THREADS=2`` passed on it too, in 259 s, with the
same largest optimism of 5.8 ps. Each view's Liberty
session logged its corrections, for example at slow in ``func``::

    view liberty: driver errors of 412 pin edges, largest 45.3 ps at clk fall max, 170 delay tables moved by -37.7 to -31.2 ps
    view liberty: 1 views merged, 400 check tables derated, largest offset 292.6 ps at s_axi_wvalid setup rise

``make handoff-check THREADS=3`` then passed, and ``make
handoff-check-faults`` caught both of its faults::

    handoff check: PASS: 2 groups over 20 ps, 0 checks optimistic by over 20 ps, 0 checks timed on one side only, 292 s
    handoff-check-faults: broken_arc caught: handoff check: FAIL: ... s_echo_data[0] setup 498 ps in func at slow_1p08V_125C ...
    handoff-check-faults: missing_arc caught: handoff check: FAIL: ... 12 checks timed on one side only (m_det_data[0] hold ...)

The tightened check was seen to fail on the views of release 1.0, run
against the layout of that release in a scratch build (``--liberty`` on the
views of r09, the reference slacks of its sign-off)::

    handoff check: inputs optimistic by up to 400 ps setup and 170 ps hold at slow_1p08V_125C, 254 ps setup and 121 ps hold at typ_1p20V_25C, 154 ps setup and 78 ps hold at fast_1p32V_m40C
    handoff check: FAIL: 62 groups over 20 ps, 1611 checks optimistic by over 20 ps

The table gives the most optimistic difference of each port group, wrapper
slack less sign-off slack in ps over both modes and the three corners,
positive where the views are optimistic. The first two columns are the views
of release 1.0 on their layout, the last two the views of this run on the
r10 layout. Each reset's setup in ``func`` reads pessimistic in both
(flow guide, Integrator's check), so its figure comes from ``shift``.

=====================  ==========  ==========  ==========  ==========
Port group             1.0 setup   1.0 hold    r10 setup   r10 hold
=====================  ==========  ==========  ==========  ==========
``s_echo_data``        +163.8      +83.1       -1.2        -7.7
``s_echo_valid``       +147.7      +70.7       -1.3        -7.8
``s_echo_last``        +130.9      +90.6       -2.5        -8.8
``s_echo_ready``       -34.1       +36.2       0.0         +0.3
``m_det_data``         -34.0       +36.3       +0.2        +0.5
``m_det_valid``        -34.1       +36.0       0.0         +0.4
``m_det_last``         -34.1       +36.1       +0.1        +0.4
``m_det_ready``        +241.4      +83.2       -1.4        -7.8
``s_axi_*`` inputs     +287.0      +123.9      -0.9        -0.8
``s_axi_*`` outputs    -21.8       +34.4       +1.1        0.0
``scan_in`` (clk)      +210.1      +169.5      -1.3        -2.3
``scan_in`` (axi_clk)  +217.8      +135.8      -1.1        -1.1
``scan_out``           -22.7       +36.2       +5.8        +0.5
``rst_n``              +400.0      +61.2       -1.4        -7.8
``axi_rst_n``          +347.1      +98.6       -1.0        -1.0
=====================  ==========  ==========  ==========  ==========

The views were tried three times on the layout of release 1.0 in a scratch
build before this one. With the derates alone the inputs read up to 36 ps
optimistic at setup, ``scan_in[6]`` 84 ps at hold and the outputs 36 ps at
hold. All of it came from the lumped pin: the chip's driver reads slower into
the pin's whole capacitance than into the net behind it. A correction
measured at each input's first load brought that to 22 ps, all on the
``axi_clk`` ports, because the delay cell behind ``axi_clk`` ran 23 ps faster
behind the driver's slew than behind the view's ideal edge. Measured behind
each input's first buffer, the correction brought every port within 6 ps.

Kit rule decks
--------------

Density. ``make density`` (commits 80b0b69 to d2bdb5a) fills a copy of the
top's GDS with the kit's own filler, run in place from the kit, and runs
sign-off's drc with ``density = true`` on both GDS. On this run's GDS the
steps ran one at a time: ``make density-fill`` and the two sign-off runs with
``-j 3``, then ``scripts/density_report.py`` on each. The delivered GDS took
2,595 s in the drc check::

    density_report: delivered: TopMetal1 35.20%
    density_report: delivered: TopMetal2  0.00%, markers {'TM2.c': 1}
    density_report: delivered: under a minimum: AFil.g, AFil.g2, M1.j, M1Fil.h, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, TM2.c
    density_report: delivered: no window and no layer over a maximum

The filled copy took 2,169 s in the drc check::

    density_report: filled: Activ     32.70%, windows 24.93 to 36.73%, markers {'AFil.g': 1, 'AFil.g2': 1}
    density_report: filled: Metal2    25.86%, windows 14.12 to 36.24%, markers {'M2.j': 1, 'M2Fil.h': 19}
    density_report: filled: under a minimum: AFil.g, AFil.g2, M1.j, M1Fil.h, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, TM2.c
    density_report: filled: no window and no layer over a maximum

No layer and no window of either GDS is over a maximum. The minima that fail
are chip-level rules, which the chip's own fill and TopMetal2 wiring must
make up, except the windows that lie inside the block, which stay under 25%
on Activ and Metal1 to Metal4 even after the kit's filler. The integration
guide (Fill and density) gives every layer and the arrangement: the chip's
fill runs over the block. Those window minima stay open.

Extra rules. ``make drc-extra THREADS=8`` started on this run's GDS at
commit 96c2f4a once the sign-off was done, with no time left in the session
for the latch-up deck, which alone took 5.3 hours on the top of run r05. It
was still running when the release landed, so sign-off wrote no verdict.
The decks' own logs read as follows when the release landed:

======================  ================  ===========  ========
Deck                    Rules             Markers      Time (s)
======================  ================  ===========  ========
extra1                  LU.a              0            1,714
extra2                  LU.d              0            815
extra5                  93 metal rules    0            501
extra3                  LU.d1             0            811
extra0                  wells and more    --           not ended
extra4                  LU.c, LU.c1       --           not ended
======================  ================  ===========  ========

At the start of the session the same
configuration (``extra_rules = true``, all else as ``signoff/stap.toml``)
ran on the GDS of release 1.0. It was stopped after 2 h 56 min, unfinished,
to free memory for this run's sign-off, so sign-off wrote no verdict. The
decks' own logs read at that point:

======================  ================  ===========  ========
Deck                    Rules             Markers      Time (s)
======================  ================  ===========  ========
extra1                  LU.a              0            2,644
extra2                  LU.d              0            1,080
extra3                  LU.d1             0            1,350
extra5                  metal rules       0            747
extra0                  wells and more    0 in the 97  not ended
                                          rules done
extra4                  LU.c, LU.c1       --           not ended
======================  ================  ===========  ========

The decks of the release 1.0 run are no result for this release's GDS.

Chip-level routing trial
------------------------

``make handoff-route-check THREADS=3`` on this run's hand-off LEF::

    handoff route check: nets routed from port to pin: 196 of 196
    handoff route check: wirelength 156514 um, 420 vias, 0 router markers
    handoff route check: VDD: 68 TopMetal1 straps, TopVia2 vias per strap 2 to 20, fewest on x = 3413.12 to 3416.12, y = 997.29 to 1202.67 um of the block
    handoff route check: VSS: 67 TopMetal1 straps, TopVia2 vias per strap 21 to 21
    handoff route check: PASS 196 nets routed, 156514 um, 420 vias, no marker, 135 straps fed from TopMetal2 (6 s)

``make handoff-route-check-faults THREADS=2`` caught its three broken LEFs
again, in 560 s::

    handoff-route-check-faults: pin_in_obstruction caught: handoff route check: FAIL no access point for m_det_data[0], the detailed router stopped
    handoff-route-check-faults: pin_overlap caught: handoff route check: FAIL 1 router marker (m_det_data[0], m_det_last) (549 s)
    handoff-route-check-faults: strap_without_via caught: handoff route check: FAIL 1 strap without a via from TopMetal2 (VDD at x = 30.00 to 33.00, y = 100.00 to 110.00) (8 s)

Only 19 of the 196 pins lie on a track of the platform's track file, whose
Metal2 and Metal3 pitches are the other way round from the flow's. The
router reached every pin all the same. VDD has one TopMetal1 piece besides
its straps, 205 um long, which got 2 vias, so a chip grid with a VDD pitch
over 205 um could miss it. It was not traced to its source in the top's
grid.

CI
--

The mutants check runs in a lane of its own beside the other steps, which
share ``THREADS`` with it (two fifths to the other lane), and ``.ci/run``
now defaults to 15 threads. The bench was left as it is: under callgrind a
held cycle of ``long_line`` costs about 55,000 instructions, 96% of them the
design's own evaluation. A clean clone of commit d6c8339, with an empty
build folder and environment, passed at the default of 15 threads while
this run's release sign-off and density runs shared the machine::

    ci: [6/19] mutants-stap passed in 1575 s
    ci: 19 of 19 steps passed, 1575 s
    ci: passed

==========================  ==========  ==========  ===========================
Run                         THREADS     Time (s)    Machine
==========================  ==========  ==========  ===========================
8545d35, one lane           6           2,966       other runs beside it
12c0296, two lanes          4           2,401       load of about 13
d6c8339, two lanes          15          1,575       release and density runs
==========================  ==========  ==========  ===========================

The other lane's steps added up to 1,044 s, so the mutants check sets the
time. It runs ``long_line`` three times one after another, about 300 s each
on one thread, so CI stays over the specification's aim of 20 minutes. The
flow guide (Continuous integration) gives every step's time.

Not run or open
---------------

- The kit's extra DRC rules have not finished on this release's GDS (four
  of six decks ended, with no marker). ``make drc-extra`` must run first in
  the next session, in the background, since the latch-up rules need over
  five hours.
- The density window minima inside the block (Activ and Metal1 to Metal4)
  are not met, even with the kit's filler over the block. The block's own
  metal fill would have to be denser. Not worked on.
- The top's setup margin is +0.044 ns, against +0.165 ns in release 1.0.
- The hand-off views are corrected for ``sg13g2_buf_2`` on every input.
  Behind a stronger driver the inputs read their hold slightly optimistic.
  No other driver was timed.
- The top's hand-off views are written at the slews of the specification's
  driver alone. Only the tile's views are tables over the slews.
- The short VDD piece on TopMetal1 that the routing trial found with 2 vias
  was not traced to its source.
- A stricter copy of the kit's antenna deck was not run on this GDS, and LVS
  was not run on the filled copy.
- ``make density`` was not run from start to end as one command. Its steps
  ran one at a time as above.
- The open items of release 1.0 stand: the planned size (141,735 placed
  cells against 84,000), the two model misses and the four surviving control
  mutants with their arguments in the bench guide.
