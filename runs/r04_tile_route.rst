Tile clock tree, route and GDS
==============================

The tile was taken from placement through its clock tree, global and detailed
route, the timing ECO, metal fill and GDS with ``THREADS_stap_tile=8``, using
the flow scripts of commit bb5a76c. The ECO stage's database was written by
that commit's ``eco.tcl``, whose session then stopped on a script edited
while it ran, so ``final.tcl``, ``write_gds.sh`` and the views were run by
hand on that database. A rerun of ``make stap_tile-gds`` repeats the ECO
stage, which changes nothing on this tile.

.. image:: img/tile_final.png
   :width: 500

The picture shows the tile's GDS with every layer of the kit's palette. The
Metal5 straps run east to west every 30.24 um, and every port is on the north
edge.

Clock tree
----------

With the whole buffer list the tree builder took the 16x buffer for nearly
every branch (647 of them), and the tree added 10% to the cell area. Held to
the 4x and 8x buffers under a 16x root, with leaf clusters of at most eight
sinks, it has 271 branch and 203 leaf buffers and 151 dummy loads, in five or
six levels.

===========================  ====================  ====================
Figure                       slow_1p08V_125C       fast_1p32V_m40C
===========================  ====================  ====================
register arrivals (2,201)    1.114 to 1.368 ns     0.493 to 0.621 ns
mean arrival                 1.273 ns              0.568 ns
mean latency of the view     0.938 ns              0.432 ns
===========================  ====================  ====================

The view's latency is lower because the views are written without the
driving cell on ``clk``, which the flow's SDC gives every input. The top
clocks each tile early by the slow view's figure.

Route
-----

Global route left no overflow. Metal2 was 68.8% used with its capacity
reduced by 0.65, Metal3 39.0% and Metal4 17.1%. The routed estimate cost
0.70 ns of setup against the tree's figure, and repair at global route
(97 buffers, 32 resized cells) won it back::

    groute_pre_repair  setup worst slack at slow_1p08V_125C  -0.663 ns
    groute             setup worst slack at slow_1p08V_125C   0.035 ns

Detailed routing started with 6,787 markers and took 51 iterations and
1 h 57 min to reach none. The last six, spacing and shorts on Metal2, took
the final 30 iterations. A first run was stopped at 6 markers and rerun
unchanged after an edit of the tie sharing, which gave the same route. The
antenna check found nothing after the route, and the ECO found no setup or
hold miss to repair.

=========================  ==========  ==========  ==========  ==========
Stage                      Setup (ns)  TNS (ns)    Hold slow   Hold fast
=========================  ==========  ==========  ==========  ==========
clock tree                 +0.318      0           +0.288      +0.071
global route, repaired     +0.035      0           +0.285      +0.080
extracted, after the ECO   +0.158      0           +0.233      +0.056
=========================  ==========  ==========  ==========  ==========

The worst extracted path runs from the schedule counter ``u_sched.count[0]``
into the rotation unit's ``a_q[41]``. Extraction uses the kit's nominal rules,
and sign-off extracts its own corners, so the sign-off run's figures stand
over these.

Not checked here
----------------

The layout picture was read for gross faults only. Timing in this record is
OpenROAD's, not sign-off's.
