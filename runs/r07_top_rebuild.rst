Top rebuilt on corner parasitics
================================

The top was first taken to its ECO as a trial in the working build, against
the views of the r04 tile with their parasitics scaled to each corner
(``make stap-eco THREADS_stap=4``, scripts of commits 4bb388a and b77bf36).
The trial judged the new clock tree at global route and the ECO on a routed
top. The top was then rebuilt in a clean clone against the r06 tile's views
(``make stap-gds THREADS_stap=8``, scripts of commit 7cee240 up to the
first ECO round and of a036e37 from the second round on).

.. image:: img/r07_top_final.png
   :width: 700

The picture shows the rebuilt top's GDS with the echo SRAMs in two rows on
the north edge, the R banks east and the four tiles on the south edge.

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

A second session on the trial's extracted result, resizing without new
buffers and repairing hold, resized three cells, inserted four hold buffers
and rerouted 174 nets in about 12 minutes::

    eco, second round  setup worst slack at slow_1p08V_125C  -0.087 ns
    eco, second round  hold worst slack at fast_1p32V_m40C   +0.058 ns

This round is now the flow's ``eco_sizing`` stage (commit a036e37).

======================  ==========  ==========  ==========  ==========
Stage                   Setup (ns)  TNS (ns)    Hold slow   Hold fast
======================  ==========  ==========  ==========  ==========
trial, clock tree       +0.046      0           +0.115      +0.006
trial, global route     +0.017      0           +0.115      +0.068
trial, routed           -0.346      -0.90       -0.257      -0.160
trial, after the ECO    -0.483      -2.94       +0.038      -0.002
trial, second round     -0.087      -0.09       +0.135      +0.058
clean, placement        -0.237      -0.87       --          --
clean, clock tree       +0.119      0           +0.179      +0.040
clean, global route     +0.041      0           +0.227      +0.032
clean, routed           -0.448      -0.45       -0.070      -0.045
clean, first ECO round  -0.858      -2.42       +0.012      +0.034
clean, second round     +0.149      0           +0.076      +0.055
======================  ==========  ==========  ==========  ==========

Global route of the clean rebuild left no overflow (Metal2 29.7%, Metal3
38.2%, Metal4 9.4%, Metal5 19.1%) and found no chained rebuffer cell.

Clean rebuild
-------------

Detailed routing reached no marker in 30 minutes at eight threads, with two
antenna rounds. The first ECO round repaired 41 nets for slew, capacitance
and fanout (18 buffers), resized two cells for setup, inserted 151 hold
buffers and rerouted 1,327 nets in 14 minutes. Once routed, its fanout
buffer ``fanout30992`` (``buf_1``, eight loads, 267 fF, 1.68 ns slew) on the
``rst_n`` path into ``g_echo[0].u_sram.ren`` left -0.858 ns. The second
round resized three cells, inserted two hold buffers and rerouted 163 nets
in 7 minutes, and met setup and hold at both corners in the flow, whose
parasitics equal sign-off's::

    eco_sizing  setup worst slack at slow_1p08V_125C  0.149 ns
    eco_sizing  hold worst slack at slow_1p08V_125C   0.076 ns
    eco_sizing  hold worst slack at fast_1p32V_m40C   0.055 ns

With extracted wires the registers' clock arrives at 2.088 to 2.560 ns at
slow (mean 2.292 ns) and at 0.841 to 1.141 ns at fast. Every stage from
synthesis to GDS took 68 minutes of run time. Cell area at global route is
930,824 um2 (57,696 cells).

Sign-off
--------

The whole sign-off run (``signoff run signoff/stap.toml -j 10 --record``,
from a clean clone of commit a036e37) had finished every item but DRC at the
time of writing. Setup and hold are met at every corner in both modes, with
the flow's figures::

    func slow  setup  +0.149 ns  g_echo[3] A_DOUT[8] to u_feeder.capture[3][8]
    func fast  hold   +0.055 ns  reg_steer[258] to cfg_steer[258]
    func slow  hold   +0.076 ns  echo_din[146] to g_echo[5] A_DIN[18]

The slack, rtl and antenna items failed only on pending rows of r05 under
which nothing failed any longer, and those rows are removed. Electrical stays
open (tied BIST address pins of ``g_bank[1]`` at 0.78 ns against 0.60 ns,
21 outputs over 300 fF or the SRAMs' 64 fF), and so does the clock slew at
two registers (294 ps at typical against 150 ps). The scan flush of the final
netlists passed on all eleven chains (3,022, 3,022 and 511 in the top).

Not run or not checked
----------------------

DRC of the rebuilt top had not finished, so the run has no verdict and no
record row yet. Flat timing has not been run on the r06 tile and the rebuilt
top. The first ECO round's fanout buffers are still chosen without their
routed wire, and the second round mends them afterwards.
