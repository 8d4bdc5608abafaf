Tile rebuilt with corner parasitics
===================================

The tile was rebuilt from synthesis to its views in a clean clone with
``make stap_tile-gds stap_tile-views THREADS_stap_tile=8``. The stages up to
the clock tree ran on the scripts of commit a6847cb, global route on af3ece2
and the later stages on 7cee240. The synthesis change of 9515f01 left the
tile's netlist byte for byte as it was, so those stages stood.

.. image:: img/r06_tile_final.png
   :width: 500

Cause
-----

Run r04 met setup in the flow (+0.158 ns) and missed it by 0.379 ns at
sign-off on the same layout. Sign-off extracts with the kit's rules and scales
every capacitance by 1.12 at ``slow_1p08V_125C`` and by 0.88 at
``fast_1p32V_m40C``, as the ``C_UNIT`` lines of its SPEF files show. Read
into a flow session, its SPEF files gave -0.379 ns and +0.051 ns, and the
flow's own nominal SPEF with ``C_UNIT`` scaled by hand gave the same figures,
so the scaling was the whole difference. The r04 worst path ran from
``u_sched.count[0]`` through weak gates driving 80 to 110 fF with 1 ns slews,
loads that the repair had seen 12% lighter.

Fix
---

Every flow stage now times each corner with its scaled capacitance: the
platform's layer and wire RC for the estimates and a scaled copy of every
extracted SPEF for the routed stages. With the scaled estimate, setup repair
at global route strung 17 ``buf_1`` rebuffer cells in a row on the worst path
and stopped at -0.165 ns. Global route now removes every rebuffer cell that
drives only another one and repairs again by sizing alone::

    groute_pre_repair  setup worst slack at slow_1p08V_125C  -0.732 ns
    [flow] removed 17 chained rebuffer cells
    groute             setup worst slack at slow_1p08V_125C   0.001 ns

Route
-----

Global route left no overflow (Metal2 69.6%, Metal3 39.1%, Metal4 16.7%).
Detailed routing took 2 h 2 min at eight threads. Three Metal2 shorts stood
from about the twentieth iteration and cleared only near the 64th, so the
route-fix stage found no marker. The ECO found no setup or hold miss and
rerouted no net.

=========================  ==========  ==========  ==========  ==========
Stage                      Setup (ns)  TNS (ns)    Hold slow   Hold fast
=========================  ==========  ==========  ==========  ==========
clock tree                 +0.309      0           +0.256      +0.074
global route, unrepaired   -0.732      -36.85      +0.253      +0.045
global route, repaired     +0.001      0           +0.292      +0.085
routed, extracted          +0.247      0           +0.263      +0.069
after the ECO              +0.234      0           +0.266      +0.069
=========================  ==========  ==========  ==========  ==========

The registers' mean clock arrival is 1.237 ns at slow and 0.514 ns at fast
(2,201 sinks, 1.038 to 1.368 ns at slow). The views give a mean latency of
0.943 ns (slow), 0.602 ns (typical) and 0.412 ns (fast), which the top's tree
uses. Cell area at global route is 333,830 um2.

Sign-off
--------

The whole sign-off run (``signoff run signoff/stap_tile.toml -j 4
--record``, from a clean clone of commit 2efad2e on this build) passed::

    SIGNOFF PASS stap_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

A first run on the same layout failed only its slack item, on the pending
row of the r04 setup miss, under which nothing failed any longer. The row
was removed and the run repeated.

=====================  ==============  ==============
Figure                 r04             r06
=====================  ==============  ==============
setup at slow          -0.379 ns       +0.234 ns
hold                   +0.051 ns       +0.069 ns
cell area              332,576 um2     333,830 um2
wire length            739,824 um      737,746 um
power at typical       27.17 mW        27.29 mW
IR drop                0.09%           0.09%
=====================  ==============  ==============

The flow's ECO read +0.234 ns and +0.069 ns on the same layout, the figures
that sign-off gives.

The scan flush of the final netlist (``make scan-flush-stap_tile``) passed on
both chains (1,100 and 1,101 flip-flops, 1,176 bits each).
