Top placement
=============

The top was taken through placement with the tile's abstract and its
Liberty at each corner, first with a copy of the flow and then through the
shared targets (``make THREADS=6 stap-place stap-groute``). The last
figures are from commit c43b9d5.

.. image:: img/top_place.png
   :width: 700

The picture shows the placed top. The SRAMs and the tiles are grey. The
top's flip-flops are coloured by unit, and the logic that synthesis renamed
is pale grey.

Floorplan
---------

The tiles (4 x 705.6^2 um2), the echo SRAMs, the R banks and the top's cells
with their scan growth add to 4.12 mm2, which at 56% gives a core of 7.36
mm2, 4,052 by 1,845 um at 2.2:1. The die is 4,058.88 by 1,852.20 um. The tiles
stand in a row on the south edge with 19.68 um channels. The echo SRAMs stand
in two rows of four in R0 with a 103.5 um channel and 150 um gaps, and the R
banks east. A macro check in the shared flow found the rows 0.42 um off the
first core edge, so every macro was off the row grid. The north and south
margins are now 3.78 um. The floorplan check passed 11 of 11 items, all
eleven scan chains included.

Worst paths and fixes
---------------------

The first placement missed setup by 0.88 ns inside the boundary unit's
vectoring, where the sign of each stage's first micro-rotation picks the
direction of the second, so each stage was two ripple adds in series::

    Startpoint: u_boundary.a_q[17]
    Endpoint:   u_boundary.a_q[71]
    slack (VIOLATED)  -0.881

The next worst was the multiply-accumulate unit at -0.47 ns. Through the
shared flow, the worst became the 32-bit ripple increment of the line
counter in ``perf`` (-1.117 ns). Three RTL changes followed, each kept
bit-exact by the bench:

- ``vector_micro`` computes the sign bit of the first micro-rotation from a
  carry tree (boundary worst stage 6.88 to 6.14 ns before wiring, 330 cells)
- the cmac's 37-bit product add and 48-bit accumulate take a registered carry
  between halves (7.70 to 4.96 ns, 382 cells fewer)
- the cycle counters carry into their upper half from a wide AND

=========================  ==========  ==========  ==========
Figure                     1c025d8     6605e95     c43b9d5
=========================  ==========  ==========  ==========
setup slack, placement     -0.881 ns   -1.117 ns   -0.087 ns
setup TNS, placement       -10.65 ns   -5.35 ns    -0.37 ns
setup slack, global route  -2.079 ns   --          -0.468 ns
global-route overflow      0           --          0
cells                      57,546      57,320      56,535
utilization, placed        56.4%       56.4%       56.3%
=========================  ==========  ==========  ==========

The worst placed paths now run from the echo SRAMs' outputs into the
feeder's capture registers (-0.087 ns), because the SRAM's read takes 6.4 ns
at the slow corner with ideal clocks. The clock tree clocks the SRAMs about
0.7 ns early, which the plan gives to these paths and to the SRAMs' input
hold. Global route has no overflow on any layer, in the gaps and the channel
included, with Metal3 36% used.

Not run
-------

No clock tree, so hold (-0.23 ns at fast, at the SRAM inputs) and the SRAM
clock arrivals are open. No detailed route, extraction or IR drop.
