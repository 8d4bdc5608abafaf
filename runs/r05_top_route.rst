Top clock tree, route and timing ECO
====================================

The top was taken from placement through its clock tree, global and detailed
route and the route repair with ``THREADS_stap=4`` and the tile's views from
its clock-tree database (``TILE_VIEWS`` pointing at a copy of them), using the
flow scripts of commit 24dc1bb. The tile's final abstract was later found
equal to that one, and its final Liberty views moved the tile's slow latency
from 0.976 to 0.938 ns. The timing ECO, the final stage and the GDS were then
run by hand with ``THREADS=8`` on that database against the tile's final
views (commit bb5a76c scripts). ``make stap-gds`` rebuilds the top from
synthesis against the final views, so it will not repeat these figures
exactly.

.. image:: img/top_final.png
   :width: 700

The picture shows the top's GDS with the echo SRAMs in two rows on the north
edge, the R banks east, and the four tiles on the south edge.

Clock trees
-----------

The tree builder's own trees reach the top's 6,138 ``clk`` registers through
18 to 19 levels, with a mean latency of 3.29 ns at the slow corner, and
``axi_clk``'s 511 registers through 7 or 8 levels (2.00 ns). The SRAM and tile
clock pins are taken off ``clk`` before the tree and given trees of their own
from root buffers at the ``clk`` port. The tiles' tree could not be early
enough, so the register tree was put behind a root buffer, ``axi_clk`` behind
five delay cells, the SRAMs behind one and the tiles behind two::

    [flow] axi_clk: 5 delay cells, mean arrival 3.623 ns, target 3.638 ns
    [flow] sram: 1 delay cells, mean arrival 2.951 ns, target 2.938 ns
    [flow] tile: 2 delay cells, mean arrival 2.655 ns, target 2.662 ns

====================  ==============  ==============
Arrival after CTS     slow (ns)       fast (ns)
====================  ==============  ==============
``clk`` registers     3.449 to 3.767  1.746 to 1.969
mean of them          3.592           1.814
``axi_clk`` mean      3.663           1.725
SRAM ``A_CLK``        2.809 to 3.038  1.392 to 1.600
tile ``clk``          2.545 to 2.671  1.329 to 1.448
====================  ==============  ==============

The SRAMs are early by about 0.7 ns at the slow corner, as planned, but only
by about 0.3 ns at the fast corner, because the delay cells and the shorter
trees scale differently with the corner. The tree is deep because the 4 mm
die takes a buffer every 150 um on 8x buffers. A trunk on wider buffers
would shorten it and is left for a later run.

Route
-----

Global route put 660 diodes at the tiles' pins and loads and left no overflow
on any layer, in the SRAM gaps and the channel included (Metal2 30.1%,
Metal3 38.2%, Metal4 9.1%, Metal5 19.1%). Repair at global route met setup
(+0.007 ns) and hold (+0.055 ns at fast). Detailed routing reached no marker
after about 25 minutes, and two rounds of antenna repair (26 nets, then a few)
took the stage to 47 minutes.

Timing ECO
----------

With the kit's nominal extraction the routed top missed setup on the SRAM
read paths into the feeder's capture registers and hold at the SRAM inputs::

    setup  sv_a[28]/D                                 -0.36
    setup  u_feeder.capture[3][41]/D                  -0.33
    hold   g_echo[5].u_sram.u_macro/A_ADDR[5] (fast)  -0.31
    hold   g_echo[6].u_sram.u_macro/A_DIN[9] (fast)   -0.25

One ECO round repaired 324 hold and 47 setup endpoints, freed and rerouted
1,806 nets, and repaired the antennas of the rerouted nets. The first ECO
attempt stopped with DRT-1010 on non-orthogonal wires, because it had
extracted in the same session before rerouting. The first complete round had
no antenna repair and left 74 nets over the ratio, so the stage now repairs
them as the route stage does.

=========================  ==========  ==========  ==========  ==========
Stage                      Setup (ns)  TNS (ns)    Hold slow   Hold fast
=========================  ==========  ==========  ==========  ==========
clock tree                 +0.054      0           +0.079      +0.060
global route, repaired     +0.007      0           +0.115      +0.055
routed, extracted          -0.358      -6.35       -0.349      -0.314
after the ECO (first run)  -0.077      -0.28       -0.038      +0.009
=========================  ==========  ==========  ==========  ==========

Not run or not checked
----------------------

The top's GDS and its whole sign-off run follow in this record when they
exist. The top's scan chains were flushed on its placed and clock-tree
netlists, not on its final one. No flat timing across the tile boundary has
been run.
