Metal fill in the timing, and a cell at every port
===================================================

Run r12 filled Metal2 and Metal3 0.42 um from signal wires at both levels,
and no extraction that the flow or sign-off runs read that fill. Behind
``sg13g2_buf_1`` its views read one input 20.3 ps optimistic, whose first
cell stood 51 um from the pin. This run finds what the fill does to the
timing, keeps the fill away from the paths that it slows most, gives every
port of the top a cell of its own at its pin, and signs both levels off
again. The RTL is that of commit 5201d18.

.. image:: img/r13_top_final.png
   :width: 700

The fill and the extraction
---------------------------

The final stage fills with OpenROAD's ``density_fill``, which keeps the fill
in the database as fill shapes. The flow's extraction and sign-off's both
run OpenRCX's ``extract_parasitics`` on that database (sign-off on its copy,
with the kit's rules file, which equals the platform's, and cut resistances
of its own). The r12 tile's final database was extracted twice with the
lines of sign-off's parasitics script, once as it is and once with its
92,639 fill shapes destroyed: both SPEF files had 19,747,417 bytes and were
the same byte for byte. Neither extraction reads fill.

With each fill shape copied onto the ground net as a special wire, the
extraction reads it: the tile's wires counted 231,268 instead of 138,629,
and the nets' total capacitance rose by 8.7% at the tile and 9.0% at the
top. Grounded fill is the bound for setup that the fill can reach: fill
left floating, as in the chip, adds its capacitance in series with the next
wire's and so adds less. The same holds for hold on the launching side, and
the capturing clock's wires gain as well, so hold is timed with the fill
grounded too; sign-off's timing without fill is the other end.

``make fill-timing`` (``scripts/fill_timing.py``) does this on each level's
final database. It copies the fill onto the ground net, extracts as
sign-off does (the kit's rules file, sign-off's cut resistances, one nominal
corner scaled by 1.12 at slow and 0.88 at fast), and times every endpoint in
both modes at slow and fast with the committed SDC, each mode and corner in
an OpenROAD session of its own that reads what sign-off's timing reads. It
compares each endpoint's slack with sign-off's own table and fails on a
negative slack. First it extracts and times the database with its fill left
as it is, and stops unless every endpoint lies within 1 ps of sign-off's: on the r12
layout and on this run's, the largest difference was 0.00 ps at both levels.
A flat run then joins both levels' SPEF files with the fill, through the
flat timing script.

On the r12 layout the fill took the top below zero:

=========================  ============  ============  ============  ============
Level, mode and corner     Setup, r12    With fill     Hold, r12     With fill
=========================  ============  ============  ============  ============
tile, func, slow           +0.234        +0.063        +0.266        +0.273
tile, func, fast           +1.811        +1.804        +0.069        +0.072
top, func, slow            +0.072        -0.316        +0.126        +0.202
top, func, fast            +3.650        +3.562        +0.063        +0.067
=========================  ============  ============  ============  ============

Eight endpoints of the top failed setup, the worst ``sv_a[20]`` at
-0.316 ns, on paths where ``sg13g2_buf_1`` cells drive 0.1 to 0.2 pF of long
wire. The largest loss of one endpoint was 581 ps (``reg_steer[128]``, whose
slack stayed above 4.6 ns), where the ``axi_clk`` port's 1.3 mm wire to its
first cell gained 85 fF. The shift mode lost as much, and hold moved by at
most 140 ps, all of it on paths with slack to spare.

Changes
-------

=========  ===========================================================
Commit     Change
=========  ===========================================================
2f53cb6    The top's second ECO session gives every data input an
           ``sg13g2_buf_4`` of its own at its pin and every output a
           cell of its own there, unless its only cell already is one
           within 20 um, and fails when a port is left without one
           after legalization. The tile keeps the older rule.
0b18670    ``make fill-timing`` and ``make fill-timing-faults``, run by
           ``make signoff``; the final stage clears the fill beside the
           paths that it slows most (below).
7411659    ``make density`` also runs sign-off's LVS on the kit-filled
           copy.
bcbb527    The second ECO session moves the 98 AXI4-Lite pins to the
           north edge east of the last echo SRAM, sizes an old port
           buffer that then drives a long wire, and allows four repair
           passes instead of two.
05f913a    The grounded fill is extracted in a session of its own, and
           the clearance widens in steps.
093d63d    The flow guide describes the above.
8089548    The final stage gives each port's net the port's name.
=========  ===========================================================

The fill clearance
------------------

The final stage now times the block with a grounded copy of its fill after
``density_fill``. The copy is written out and extracted in an OpenROAD
session of its own (``flow/lib/fill_extract.tcl``), with the flow's rules
and the corners' scaling, and read back. On the paths under 0.1 ns of setup
slack there, the fill within 1.5 um of each wire on the wire's own layer and
within 0.5 um on the routing layers above and below is removed; a net still
on such a path in the next round gets 3.0 and 1.5 um, then 5.0 and 3.0 um.
Up to four rounds clear, and one more measures. The first version extracted
in the final session itself, and ``extract_parasitics`` dropped the wires'
patches from the database that was then saved: the tile's sign-off found
15,465 Metal2 and 1,236 Metal3 shapes under the minimum area, and the
router's check 9,183 and 584. With the session of its own the tile's DEF has
exactly the r12 count of rectangles less the 1,863 removed fill shapes.

The tile needed one round: 51 nets, 1,863 shapes, setup with the fill
grounded from +0.063 to +0.192 ns. The top::

    [flow] fill round 1: with the fill grounded setup -0.500 ns, hold 0.066 ns, 20 endpoints under 0.10 ns, 245 nets to clear further
    [flow] fill round 1: 245 nets at 1.5 and 0.5 um, removed 23359 fill shapes (Metal2 6862 Metal3 6212 Metal4 6690 Metal5 1646 TopMetal1 914 Metal1 1035)
    [flow] fill round 2: with the fill grounded setup -0.099 ns, hold 0.074 ns, 4 endpoints under 0.10 ns, 69 nets to clear further
    [flow] fill round 3: with the fill grounded setup -0.061 ns, hold 0.072 ns, 3 endpoints under 0.10 ns, 42 nets to clear further
    [flow] fill round 4: with the fill grounded setup -0.042 ns, hold 0.071 ns, 3 endpoints under 0.10 ns, 10 nets to clear further
    [flow] fill round 5: with the fill grounded setup -0.042 ns, hold 0.071 ns, 3 endpoints under 0.10 ns, 0 nets to clear further

It removed 35,080 of 1,076,711 fill shapes (3.3%). The three endpoints left
under 0.1 ns are reached from ``rst_n``, such as
``g_echo[3].u_sram.men``, which the flow times from the clock's arrival at
the registers under the 8.68 ns bound, so that it reads them 2.46 ns
tighter than sign-off's functional mode does. Sign-off reads that endpoint
at +1.950 ns, and +1.693 ns with the fill grounded.

The cell at every port
----------------------

On the r12 top, 50 data inputs and 32 outputs had their first cell 6 to
62 um from the pin, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, both
constant, shared one tie cell 3.3 mm away. The first try put the new cells
at the pins where they stood, and the legalizer moved the AXI4-Lite ones up
to 92 um away: the floorplan centres those 98 pins, 140 um of them at a
pitch of 1.44 um, over the 150 um gap between the third and fourth echo
SRAMs, whose 40 um halos leave 70 um of rows. The stage stopped on its own
check with 79 ports over 20 um.

The second ECO session therefore first moves the AXI4-Lite pins, in the
floorplan's order and pitch, to the north edge east of the fourth echo SRAM
and its halo, from x = 3,889.92 to 4,029.60 um, where rows reach the edge.
A trial on the ECO database put every new cell within 15.5 um of its pin.
Moving them in the floorplan would have rebuilt the whole top. The
session then gave 61 inputs a buffer and 41 outputs a cell of their own
(39 buffers and two tie cells; the old tie, left without a load, was
removed). The old port buffers of 39 outputs, which now drive the wire of
about 900 um to the moved pins, were sized from ``sg13g2_buf_1`` to
``sg13g2_buf_4``; before that, two repair passes had left one of them at
0.33 pF against 0.30. Every port of the top now has its own cell within
20 um of the pin, as the stage checks.

Build
-----

The tile passes the second ECO session through as before. Its final stage
ran again for the clearance; its SPEF files, LEF and three Liberty views
came out as in run r12 (the SPEF files differ in their date line alone), so
the top's stages ahead of the second ECO session stayed up to date. The top
ran its second ECO session (2,441 s), final stage (692 s) and GDS (15 s)
again, at ``THREADS_stap=8``::

    [flow] after the first round: setup -0.395 ns, hold 0.052 ns, electrical misses slew 6 capacitance 35 macro_outputs 56 clock_pins 0 far_ties 137, ports without a cell at the pin 88
    [flow] moved 98 pins to the north edge from x 3889.92 to 4029.60 um
    [INFO GRT-0012] Found 88 antenna violations.
    [INFO GRT-0015] Inserted 140 diodes.
    [INFO GRT-0012] Found 9 antenna violations.
    [INFO GRT-0015] Inserted 12 diodes.
    [flow] routed, pass 1: setup 0.036 ns, hold 0.064 ns, electrical misses slew 0 capacitance 3 macro_outputs 6 clock_pins 0 far_ties 0
    [flow] routed, pass 2: setup 0.044 ns, hold 0.064 ns, electrical misses slew 0 capacitance 0 macro_outputs 0 clock_pins 0 far_ties 0
    [flow] 41 port nets given their port's name

The flow's setup figure, +0.044 ns, is the reset path above; sign-off's is
+0.071 ns.

Sign-off
--------

Both levels were signed off from the checkout at commit 8089548 with
``SIGNOFF_FLAGS=--record``, the tile first::

    make signoff-stap_tile THREADS=4 THREADS_stap_tile=8 THREADS_stap=8 SIGNOFF_FLAGS=--record
    make signoff-stap THREADS=8 THREADS_stap_tile=8 THREADS_stap=8 SIGNOFF_FLAGS=--record
    signoff run -j 3 signoff/stap_tile.toml --release --out build/signoff/stap_tile.release
    signoff run -j 4 signoff/stap.toml --release --out build/signoff/stap.release

    SIGNOFF PASS stap_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS stap: 30 passed; not applicable: frozen, rebuilt, faults, record
    stap_tile --release: SIGNOFF PASS stap_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    stap --release:      SIGNOFF PASS stap: 31 passed; not applicable: frozen, rebuilt, faults

Two earlier runs of this run failed and were mended at the cause: the tile's
first run with the clearance (the lost patches above), and the top's first
run, whose ``structure`` and ``equiv`` checks found 39 outputs with two
drivers and a loop through the new buffer. The second ECO session had left
the old net of each moved output with the port's name, and the Verilog
writer joins a net of that name to the port. The final stage now renames
such nets (``flow/lib/port_nets.tcl``); only names change.

==========================================  ================  ================
Sign-off figure (top)                       Run r12           This run
==========================================  ================  ================
Setup, slow                                 +0.072 ns         +0.071 ns
Hold, worst (fast)                          +0.063 ns         +0.064 ns
Placed cells                                58,632            58,794
Cell area                                   943,659 um2       945,705 um2
Wire length                                 4,687,036 um      4,808,465 um
Static IR drop, VDD                         0.099%            0.099%
Clock slew at typical                       108.0 ps          111.9 ps
Power at typical, workload                  182.9 mW          182.9 mW
Flat timing, boundary setup and hold        +2.290, +0.118    +2.288, +0.118
==========================================  ================  ================

The wire grew by 121 mm, most of it the AXI4-Lite nets to the moved pins.
The project's own checks passed on the new netlists: the scan flush of both
levels (``scan_flush stap: PASS, 11 chains``, 628 s; the tile's two
chains in 29 s), the four-state simulation (``xprop: PASS, 12 control bits
known in all 461 cycles after reset``) and flat timing in both modes at
slow and fast.

Fill timing of this layout
--------------------------

``make fill-timing`` ran its parts one at a time at commit 8089548 (the
tile at ``--jobs 2``, the top at ``--jobs 3``, then the flat run). Timing
with the fill as it is equalled sign-off at every endpoint of both levels,
in both modes at slow and fast (largest difference 0.00 ps). With the fill
grounded:

=====  ==========  ===============  ===============  ===============  ===============
Level  Mode        Setup, slow      Hold, slow       Setup, fast      Hold, fast
                   sign-off / fill  sign-off / fill  sign-off / fill  sign-off / fill
=====  ==========  ===============  ===============  ===============  ===============
tile   func        +0.234 / +0.192  +0.266 / +0.266  +1.811 / +1.801  +0.069 / +0.070
tile   shift       +18.17 / +18.13  +0.266 / +0.266  +19.13 / +19.12  +0.069 / +0.070
top    func        +0.071 / +0.059  +0.148 / +0.190  +3.652 / +3.566  +0.064 / +0.071
top    shift       +23.50 / +23.45  +0.148 / +0.190  +27.54 / +27.49  +0.064 / +0.071
=====  ==========  ===============  ===============  ===============  ===============

::

    fill_timing stap_tile: PASS worst setup 0.192 hold 0.070 ns with the fill, largest loss setup -236.7 ps hold -14.2 ps, negative endpoints 0
    fill_timing stap: PASS worst setup 0.059 hold 0.071 ns with the fill, largest loss setup -523.2 ps hold -281.3 ps, negative endpoints 0
    fill_timing flat func slow_1p08V_125C: PASS setup 0.059 hold 0.190, boundary setup 1.910 hold 0.469, violating endpoints setup 0 hold 0
    fill_timing flat func fast_1p32V_m40C: PASS setup 3.558 hold 0.071, boundary setup 4.742 hold 0.130, violating endpoints setup 0 hold 0

The fill added 8.4% to the tile's net capacitance and 8.2% to the top's.
The top's largest loss is ``reg_steer[128]`` (5.331 to 4.808 ns), behind
``axi_clk``, whose wire from the pin to its first cell gains 79 fF
(127.7 to 207.0 fF). The largest hold loss is ``reg_commit`` (1.015 to
0.734 ns). The nets that gain the most are the long AXI4-Lite nets to the
moved pins (``input_net31803`` behind ``s_axi_wdata[7]``, 196 to
280 fF) and the clock port nets;
each report lists its 15 largest and the nets of both worst paths
(``build/fill_timing/LEVEL/report.txt``).

``make fill-timing-faults THREADS=2`` passed its four cases on the tile:
grounded metal at the minimum spacing along every net of the worst setup
path failed the check (``FAIL worst setup -1.474``, 42 negative endpoints),
and a missing sign-off table, an unreadable line in it, and a sign-off slack
5 ps off the timing of the fill as it is stopped it with status 2.

Hand-off
--------

``make handoff THREADS=2 HANDOFF_RUN=r13`` wrote the views in 548 s. Its
manifest names commit 8089548 with ``-modified``, since this record lay
uncommitted in the checkout; the release's hand-off is to be written from a
clean checkout of the release commit. ``make handoff-check THREADS=2``
passed on them, and so did each run with ``HANDOFF_DRIVER``::

    handoff check: inputs optimistic by up to -1 ps setup and -1 ps hold at slow_1p08V_125C, -1 ps setup and -1 ps hold at typ_1p20V_25C, -1 ps setup and -1 ps hold at fast_1p32V_m40C
    handoff check: PASS: 2 groups over 20 ps, 0 checks optimistic by over 20 ps, 0 checks timed on one side only, 230 s, build/handoff_check/report.txt

The two groups over 20 ps are the resets, pessimistic as before. Outputs
read at most 5.8 ps optimistic. The largest optimism at any input, in ps,
setup / hold, a dash where none reads optimistic, in either mode:

==================  ==================  ==================  ==================  ==================
Driver              Run r12, slow       This run, slow      This run, typical   This run, fast
==================  ==================  ==================  ==================  ==================
``sg13g2_buf_1``    20.3 / -- (FAIL)    13 / --             8 / --              3 / --
``sg13g2_buf_4``    2 / 5               1 / 1               -- / 0              -- / --
``sg13g2_buf_8``    -- / 14             -- / 7              -- / 4              -- / 2
``sg13g2_buf_16``   -- / 17             -- / 9              -- / 4              -- / 2
==================  ==================  ==================  ==================  ==================

Every run passed at slow, typical and fast in both modes (228 to 238 s
each). Behind ``sg13g2_buf_1`` the largest is ``s_echo_valid`` in the shift
mode, whose pin drives an ``sg13g2_buf_8`` 10 um away, which the ECO
session keeps as the port's buffer; the AXI4-Lite inputs read at most 10 ps.

``make handoff-route-check`` passed on the new LEF: 196 nets routed in the
wrapper, 220,023 um, 418 vias, no marker, 135 straps fed from TopMetal2
(6 s).

``make antenna-strict THREADS=2`` found no marker in the 31 categories of
the stricter deck on the final GDS (1,464 s).

Density
-------

``make density THREADS=3`` started at 18:29 on the final GDS. The kit's
filler made the copy (metal over the whole die, Activ and GatPoly in eight
pieces), and sign-off's drc check with the density rules on the delivered
GDS took 1,762 s. Every metal layer still meets its global and window rules
after the clearance; the kit marks only the chip's layers::

    density_report: delivered: Metal2    39.29%, windows 27.51 to 56.04%
    density_report: delivered: Metal4    36.22%, windows 26.26 to 43.94%
    density_report: delivered: under a minimum: AFil.g, AFil.g2, TM2.c
    density_report: delivered: no window and no layer over a maximum

==========  ======================  ======================
Layer       Run r12, global and     This run, global and
            windows (%)             windows (%)
==========  ======================  ======================
Activ       27.72, 23.12 to 32.77   27.73, 23.12 to 32.77
Metal1      36.48, 33.79 to 39.90   36.34, 33.79 to 39.54
Metal2      40.21, 28.81 to 56.15   39.29, 27.51 to 56.04
Metal3      41.73, 31.69 to 56.58   40.94, 30.41 to 56.57
Metal4      37.23, 28.07 to 43.98   36.22, 26.26 to 43.94
Metal5      40.90, 30.10 to 47.52   40.31, 29.40 to 46.96
TopMetal1   35.20                   34.53
==========  ======================  ======================

The lowest window, 26.26% on Metal4, lies 1.26 points over the rule.
``make density-windows THREADS=3`` agreed with the deck's figures on every
layer and found low windows on Activ alone, the same 7 as before::

    density_windows: Metal4  global 36.22% (35 to 60), 40 windows 26.26 to 43.94% (25 to 75), 0 low, 0 high
    density_windows: agrees with build/density/delivered/figures.json on every layer

The
drc check on the filled copy started at 19:43, and sign-off's LVS of the
copy, run by hand beside it (``signoff run -j 4
build/density/filled/stap.toml --only lvs``), at 19:44. The drc check on the copy took 1,776 s and marked only the
chip's layers (AFil.g, AFil.g2 in 1 window, TM2.c), and no rule of the main
deck; the LVS passed (``PASS lvs 12 of 12 items passed, 957 s``, the tiles
and SRAMs as black boxes, the tile by its own sign-off).

Extra DRC decks
---------------

``make drc-extra THREADS=6`` started on the r12 GDS at 14:35, the candidate
then, and was stopped at 17:58, when this run's GDS had replaced it. The
port cells change the top's devices and the fill changes every metal layer,
so no deck's input layers are the same in both GDS, and every deck must run
on this run's GDS. On the r12 GDS these decks had ended:

======  ================  =======================  =========
Deck    Rules             Markers                  Ended
======  ================  =======================  =========
extra1  LU.a              0                        15:16
extra2  LU.d              0                        14:58
extra3  LU.d1             0                        15:40
extra5  93 metal rules    58 (M2.d 56, M3.d 2)     15:33
======  ================  =======================  =========

The well rules (extra0) and LU.c and LU.c1 (extra4) had not ended. In run
r11 the metal rules found nothing on the GDS of release 1.1. Each of the 58
markers lies inside a tile, within 6 um of its edge: the M2.d ones in a row
at y = 8.67 to 9.34 um across all four tiles, the M3.d ones at x = 590.7 um
in tile 0. In the GDS that sign-off checks (its ``checked.gds``), where the
tiles are black boxes, shapes of the tile near its edge appear in the top
cell, cut; in r11's copy that band held no tile shape. In the tile's own GDS
the marked shapes belong to polygons of 0.146 um2 (Metal2, with the via
pads over them) and 7.83 um2 (Metal3), over the minimum area of 0.144 um2,
and the tile's own sign-off, which runs every rule, marks none. The markers
thus come from the cut, not from the layout; why the band appears in the
r12 run and not in r11 was not found. If the run on this GDS shows them
again, they go into ``signoff/pending`` as a ``tool:`` row with the tile's
polygons as the own check.

Not run or open
---------------

- The kit's extra DRC decks on this run's GDS (``make drc-extra``, about
  4.9 hours). Release 1.2 waits for them. Run r14 runs them, and ``make
  density`` whole (``runs/r14_release_1_2.rst``).
- The hand-off from a clean checkout of the release commit, and the release
  notes of 1.2.
- ``make density`` did not end as one command before the work landed: its
  figures of the filled copy and its own LVS step were still running. The
  copy's LVS ran by hand beside it, as above. It must run whole on the
  release GDS.
- ``make fill-timing`` ran in its parts one at a time (the two levels and the
  flat run), as listed above, not as the one target; ``make signoff`` now
  runs it after flat timing.
- Fill floats in the chip, and grounded fill is its bound: neither was timed
  with floating fill.
- CI passed on a clean clone of commit 8089548 with an empty HOME at
  ``THREADS=4``, 19 of 19 steps in 1,995 s, beside the sign-off, density and
  hand-off runs. It stays over the 20-minute aim.
- The open items of release 1.0 stand: the planned size (141,990 placed
  cells against 84,000), the two model misses and the four surviving control
  mutants.
