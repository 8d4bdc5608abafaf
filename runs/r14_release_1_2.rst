Kit rules and hand-off of release 1.2
=====================================

Run r13 left the kit's extra DRC decks unrun on its GDS, and ``make
density`` had not ended as one command on it. This run lets both end on the
GDS that release 1.2 carries, reads the markers that the extra rules leave
inside the tiles, renews the integration guide's own figures, runs
``--release`` again at both levels, and writes the hand-off from a clean
checkout of the release commit. The layout
is that of run r13 throughout (``build/stap/6_final.gds`` of the flow of
commit 8089548), and no stage of the flow ran again: every stage of both
levels reported ``up to date`` at the start of each target.

.. image:: img/r13_top_final.png
   :width: 700

Extra DRC rules
---------------

``make drc-extra THREADS=6 THREADS_stap_tile=8 THREADS_stap=8`` started at
20:37, ahead of every other run, on the r13 GDS. Its configuration differs
from ``signoff/stap.toml`` only in ``extra_rules = true``. It ended at 01:01
with sign-off's drc check passing::

    PASS  drc          3 of 3 items passed, 15860 s
            note: black boxes, not checked inside: stap_tile (passed in /var/cache/stap-r13/build/signoff/stap_tile/report.json)
    deck: ran 862 KLayout rules; markers in /var/cache/stap-r13/build/signoff/stap.extra/drc

======  ==================  ===========================  ========  =====
Deck    Rules               Markers in the report        Time (s)  Ended
======  ==================  ===========================  ========  =====
extra0  194 rules, wells    0                            8,355     23:03
        and more
extra1  LU.a                0                            1,746     21:13
extra2  LU.d                0                            827       20:58
extra3  LU.d1               0                            854       21:35
extra4  LU.c, LU.c1         0                            15,410    01:01
extra5  93 metal rules      58 (M2.d 56, M3.d 2),        554       21:28
                            inside the tiles
======  ==================  ===========================  ========  =====

The main deck's three parts (``back``, ``front`` and ``wells``) ended as
well, with no marker. The latch-up rules LU.c and LU.c1 ran on one thread,
15,410 s against 17,300 s on the GDS of release 1.1 (run r11). All 862 of
the kit's rules have now run on the GDS that release 1.2 carries.

The metal rules' report holds 58 markers, which sign-off does not count,
because each lies inside a tile, which it reads as a black box (``0``
``drc_violations``). They are those of the r12 GDS, at the same places: 14
on Metal2 in each tile, at y = 8.67 to 9.34 um in die coordinates (4.9 to
5.6 um inside the tile's south edge), and two on Metal3 in tile 0 at x =
590.74 um (2.3 um inside its west edge). The GDS that the decks read
(``drc/checked.gds``) keeps pieces of the tiles' shapes along the tiles'
edges, cut up to about 6 um inside (101 Metal2 pieces in tile 0 of this GDS;
25 in the copy of run r11, where no piece was under the minimum), so that
the minimum-area rules M2.d and M3.d mark cut pieces of 0.058 to 0.135 um2.
In the delivered GDS the polygons under the markers, taken whole through
the tile, have 0.1459 to 0.1469 um2 (Metal2) and 1.882 and 7.831 um2
(Metal3), against 0.144, and the tile's own sign-off ran all 862 rules on
the tile with no marker (run r13).

The r12 run had been stopped before sign-off counted, so its record read
the markers as open and proposed a ``tool:`` row with an own check of the
polygons. This run added both (``make drc-extra-band`` at commit 70763cb,
and the row at commit dd6dc34, which was first made the release commit)
while LU.c still ran. With sign-off's count in hand, neither is needed:
sign-off serves here, and an own check would only judge its drc check
again. Both are removed, and the release commit is the commit that removes
them (Hand-off, below).

Density
-------

``make density THREADS=3 THREADS_stap_tile=8 THREADS_stap=8`` started at
20:38 beside the extra decks and ran whole, the kit-filled copy's LVS
included.

The kit's filler made the copy in 32 minutes: the metals over the whole die
(20:38 to 20:45), then Activ and GatPoly in eight pieces (to 21:10). It
placed 32,391 Activ and 32,391 GatPoly fill cells and 6,285, 8,093, 3,551,
14,818, 6,159 and 481 shapes on Metal1 to TopMetal1; on the GDS of release
1.1 it had placed 9,209, 49,197, 13,896, 34,301, 14,529 and 16 metal shapes,
since the block's own fill now takes most of the room that the filler's
spacing allows. Sign-off's drc check with the density rules took 1,938 s on
the delivered GDS and 1,724 s on the copy::

    density_report: delivered: 7,517,858 um2, markers {'AFil.g': 1, 'AFil.g2': 7, 'TM2.c': 1}
    density_report: delivered: no window and no layer over a maximum
    density_report: filled: 7,517,858 um2, markers {'AFil.g': 1, 'AFil.g2': 1, 'TM2.c': 1}
    density_report: filled: no window and no layer over a maximum

=========  =============  ======================  ======================
Layer      Global rule    Delivered, global and   Filled, global and
                          windows (%)             windows (%)
=========  =============  ======================  ======================
Activ      35 to 55%      27.73, 23.12 to 32.77   32.71, 24.93 to 36.73
GatPoly    15% at least   17.35                   20.37
Metal1     35 to 60%      36.34, 33.79 to 39.54   36.52, 33.92 to 39.74
Metal2     35 to 60%      39.29, 27.51 to 56.04   39.44, 27.57 to 56.10
Metal3     35 to 60%      40.94, 30.41 to 56.57   41.04, 30.46 to 56.62
Metal4     35 to 60%      36.22, 26.26 to 43.94   36.61, 26.63 to 44.34
Metal5     35 to 60%      40.31, 29.40 to 46.96   40.47, 29.52 to 47.14
TopMetal1  25 to 70%      34.53                   34.85
TopMetal2  25 to 70%      0.00                    0.00
=========  =============  ======================  ======================

The window rule is 25 to 75% on the metals and 25 to 65% on Activ. The
delivered figures equal those of run r13. Both GDS mark only the chip's
layers: Activ under its global minimum (AFil.g) and in 7 windows of the
delivered GDS and 1 of the copy (AFil.g2), and the empty TopMetal2
(TM2.c). No rule of the main deck marks either GDS.

Sign-off's LVS of the filled copy then passed in 921 s, the tiles and
SRAMs as black boxes and the tile by its own sign-off::

    PASS  lvs          12 of 12 items passed, 921 s

The target ended at 22:40 with status 0, two hours and two minutes after it
started. It fails on a window or a layer over its maximum, on any other
density rule and on a failed LVS, and prints the minima that are left to
the chip.

The fill-timing row
-------------------

``signoff/pending`` keeps ``fill-timing``, since sign-off is the version of
run r13 (1.6d) and extracts as it did then: its parasitics script for each
level runs OpenRCX's ``extract_parasitics`` on ``layout/final.odb``, which
keeps the fill as fill shapes (``build/signoff/stap_tile/parasitics``), and
``make fill-timing`` found its own timing of the unchanged fill equal to
sign-off's at every endpoint (run r13).

Integration figures
-------------------

``make clock-insertion``, ``make loop-timing`` and ``make
loop-timing-views``, at ``THREADS=2`` on the r13 build, renewed the
integration guide's tables (Insertion delay, Loops). The clock arrivals
moved by at most 13 ps from run r10 (``clk`` latest at slow 2.577 against
2.564 ns). Timed flat, the worst slack through each group of tile pins
moved by at most 4 ps; the row loop keeps +3.229 ns at slow. Timed with the
tile's views in place of its netlist, every group lies within 15 ps of flat
timing, the largest the setup of ``bc_`` at slow (5.558 against 5.543 ns).

Release runs
------------

``signoff run --release`` ran again at both levels beside the extra decks,
from the checkout at commit 7714193, whose design, flow and sign-off files
are those of the release, the tile with ``-j 4`` and the top with ``-j 8``,
each with its own ``--out``::

    SIGNOFF PASS stap_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS stap: 31 passed; not applicable: frozen, rebuilt, faults

Both read the figures of run r13: setup +0.234 and +0.071 ns, hold +0.069
and +0.064 ns.

Hand-off
--------

The release commit is bb9ca46. The hand-off of release 1.2 was written from
a clean clone of it, checked out with no change and with the build of run
r13 linked in as ``build``::

    make handoff THREADS=2 THREADS_stap_tile=8 THREADS_stap=8 HANDOFF_RUN=r14
    handoff manifest: 24 files of run r14 at commit bb9ca46bdd3396fa251901c88b952ef0951296f6
    handoff: done in 540 s, build/handoff/manifest.tsv

Every stage of both levels reported ``up to date``, and all 24 files have
the SHA-256 sums of the views that run r13 wrote. From the same checkout,
``make handoff-check THREADS=2``, plain and with each ``HANDOFF_DRIVER``,
ran side by side and passed at slow, typical and fast in both modes
267 to 273 s each, beside CI)::

    handoff check: PASS: 2 groups over 20 ps, 0 checks optimistic by over 20 ps, 0 checks timed on one side only, 271 s, build/handoff_check/report.txt

==================  ==================  ==================  ==================
Driver              Slow                Typical             Fast
==================  ==================  ==================  ==================
``sg13g2_buf_1``    13 / --             8 / --              3 / --
``sg13g2_buf_2``    -- / --             -- / --             -- / --
``sg13g2_buf_4``    1 / 1               -- / 0              -- / --
``sg13g2_buf_8``    -- / 7              -- / 4              -- / 2
``sg13g2_buf_16``   -- / 9              -- / 4              -- / 2
==================  ==================  ==================  ==================

The figures are the largest optimism at any input in ps, setup / hold, a
dash where none reads optimistic, and equal those of run r13. The two groups
over 20 ps are the resets, pessimistic as before.

Before that, the hand-off had been written in the same way from a clean
clone of commit dd6dc34, the commit that added this record and was first
made the release commit, which still carried the own re-check of the drc
markers and its pending row (Extra DRC rules, above). It gave the same 24
sums in 543 s and the same ``make handoff-check`` figures (230 to 231 s
each), and ``make handoff-route-check`` passed on its LEF, the same file, as
on run r13's: 196 nets routed in the wrapper, 220,023 um, 418 vias, no
marker, 135 straps fed from TopMetal2 (6 s).

Not run or open
---------------

- The open items of release 1.0 stand: the planned size (141,990 placed
  cells against 84,000), the two model misses and the four surviving
  control mutants.
- Fill floats in the chip, and grounded fill is its bound: neither was timed
  with floating fill.
- CI passed on clean clones with an empty HOME, 19 of 19 steps each time,
  beside the other runs: commit 7714193 at ``THREADS=4`` in 2,144 s and
  commit 9699100 at ``THREADS=8`` in 1,772 s. It stays over the 20-minute
  aim.
