Top rebuilt on corner parasitics
================================

The top was first taken to its ECO as a trial in the working build, against
the views of the r04 tile with their parasitics scaled to each corner
(``make stap-eco THREADS_stap=4``, scripts of commits 4bb388a and b77bf36).
The trial judged the new clock tree at global route and the ECO on a routed
top. The top was then rebuilt in a clean clone against the r06 tile's views
(``make stap-gds THREADS_stap=8``, scripts of commit 7cee240).

Clock tree
----------

On the r05 placement, 4x and 8x buffers every 150 um gave a mean latency of
3.43 ns at slow through 18 or 19 levels, and 8x and 16x buffers every 400 um
gave 2.31 ns with 1,052 clock buffers against 1,212. The top now uses the
second.

The tree builder's wire repair put a repeater between the ``clk`` port and
the SRAM and tile roots, so the register tree's delay cell went in ahead of
the roots as well and delayed them with the registers. In the trial the
groups ended short of their targets::

    [flow] registers: 1 delay cells, mean arrival 2.403 ns, target 2.411 ns
    [flow] sram: 0 delay cells, mean arrival 1.798 ns, target 1.703 ns
    [flow] tile: 0 delay cells, mean arrival 1.519 ns, target 1.447 ns

The roots now move back to the port's net after the tree, and the register
tree hangs on a root buffer of its own beside the port. A buffer beside each
SRAM clock pin drives it alone. In the clean rebuild every group met its
target within the 0.03 ns tolerance:

======================  ==============  ==============  ==============
Arrival at slow         min (ns)        mean (ns)       max (ns)
======================  ==============  ==============  ==============
``clk`` registers       2.384           2.628           3.032
``axi_clk`` registers   2.558           2.662           2.775
SRAM ``A_CLK``          1.780                           2.076
tile ``clk``            1.572                           1.751
======================  ==============  ==============  ==============

The SRAMs' mean is 1.959 ns (target 1.977 ns) and the tiles' 1.713 ns
(target 1.734 ns, the tile's view latency being 0.943 ns).

Trial route and ECO
-------------------

The trial routed with no marker in 69 minutes at four threads, with three
antenna rounds. With the scaled parasitics the routed trial missed setup by
0.346 ns and hold by 0.257 ns (slow) and 0.160 ns (fast). The ECO repaired
68 nets for slew, capacitance and fanout (34 buffers), resized 6 cells for
setup, inserted 112 hold buffers and rerouted 1,512 nets. Its setup repair
ended at -0.038 ns, but the routed result was worse::

    route_fix  setup worst slack at slow_1p08V_125C  -0.346 ns
    eco        setup worst slack at slow_1p08V_125C  -0.483 ns
    eco        hold worst slack at fast_1p32V_m40C   -0.002 ns

The worst path runs from ``dp_k[3]`` to ``sv_a[23]`` through a broadcast
tree of ``buf_1`` and ``buf_2`` cells from the placement's fanout repair.
Before the ECO, ``place25498`` drove nine loads (163 fF, 1.03 ns slew). The
ECO's fanout repair split it with another ``buf_1`` (``fanout31088``, eleven
loads, 161 fF, 0.97 ns), which setup repair timed on an estimated wire. The
weak buffers of the placement's fanout trees, and ECO buffers timed without
their routed wire, are the next things to fix.

======================  ==========  ==========  ==========  ==========
Stage                   Setup (ns)  TNS (ns)    Hold slow   Hold fast
======================  ==========  ==========  ==========  ==========
trial, clock tree       +0.046      0           +0.115      +0.006
trial, global route     +0.017      0           +0.115      +0.068
trial, routed           -0.346      -0.90       -0.257      -0.160
trial, after the ECO    -0.483      -2.94       +0.038      -0.002
clean, placement        -0.237      -0.87       --          --
clean, clock tree       +0.119      0           +0.179      +0.040
clean, global route     +0.041      0           +0.227      +0.032
======================  ==========  ==========  ==========  ==========

Global route of the clean rebuild left no overflow (Metal2 29.7%, Metal3
38.2%, Metal4 9.4%, Metal5 19.1%) and found no chained rebuffer cell.
