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

Sign-off
--------

The GDS merged cleanly, and the scan flush of the final netlists passed on
all eleven chains (1,100 and 1,101 flops in each tile's pair, 3,069, 3,069
and 511 in the top's own). The whole sign-off run (``signoff run -j 11``)
passed bench, gatesim, equiv, coverage, mutants, placement, grid, routing,
power, IR drop and macros. Its open items, each now a row of the pending
list::

    setup/func/slow_1p08V_125C: -0.69502 ns, dp_k[1]/Q to sv_a[27]/D; 103 of 14822 endpoints miss
    hold/func/slow_1p08V_125C: -0.002779 ns, echo_din[384]/Q to g_echo[1].u_sram.u_macro/A_DIN[32]
    hold/shift/fast_1p32V_m40C: -0.060346 ns, axi_rst_n to u_axi_rst_sync.meta/D
    slew/func/slow_1p08V_125C: 49 pins over; worst g_echo[6].u_sram.u_macro/A_CLK 1.133 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C: 52 pins over; worst u_feeder.capture[0][57]/Q 415.9 fF (at most 300)
    nets: 1 nets break an antenna rule: net23558 on Metal2 (ratio 316.52, at most 200.00)
    registers: 1048 of 6617 registers' next states differ from the RTL: train_x[0], ...

Setup at sign-off is 0.62 ns worse than the flow's nominal extraction gave,
in the solver rather than at the SRAMs, so the next ECO round must time with
sign-off's own parasitics at each corner. The SRAM clock pins have slow slews
because their trees were not repaired after the delay cells went in, and the
ECO repaired slew before it added hold buffers in front of the SRAM inputs.
The RTL comparison disagrees with equiv and with gatesim's bit-exact bench on
the same netlist, so its register matching is suspected and is still to be
examined. Three items failed on the configuration alone (constant response
bit 0, unread byte-offset address bits, and a shift-mode reset crossing that
the shift SDC times as synchronous), which is now corrected.

Not run or not checked
----------------------

LVS of the top passed. DRC had not finished when this record was written.
Flat timing of both levels' sign-off outputs (``make flat-timing``) finds
every path across the tile boundary met, at worst +1.872 ns setup
(``g_tile[3].u_tile/sd_data[32]`` to ``u_boundary.in_q[32]``) and +0.103 ns
hold at fast (``g_tile[2].u_tile/dr_data[31]`` to ``u_r_drain.in_data[103]``),
and repeats the top's own misses. The top's figures here come from a build
that ``make`` does not repeat exactly (see above).
