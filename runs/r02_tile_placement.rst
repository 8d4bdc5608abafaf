Tile placement
==============

The tile was taken through synthesis, floorplan, power grid, scan and
placement with ``make THREADS=4 stap_tile-place``, and through global route
with ``make THREADS=4 stap_tile-groute``. The figures of the second run are
from commit c43b9d5.

.. image:: img/tile_place.png
   :width: 400

The picture shows the placed tile, with the flip-flops coloured by unit
(register file green, rotation unit red, direction-bit history orange,
schedule purple) and the logic that synthesis renamed in pale grey. Every
port is on the north edge.

Floorplan
---------

The synthesized cell area, less the ABC buffers and plus the growth of the
scan swap, was 301,468 um2. At 62% that gives a core of 698.88 by 695.52 um
in a die of 705.6 um square. The floorplan check passed 10 of 10 items.

Worst path
----------

The first placement met setup by 29 ps. All ten worst paths ran inside
``rot_unit`` from a delay tag through the direction-bit lookup of
``rot_hist`` (1.3 to 1.7 ns with its fanout to 36 bits) and then two 18-bit
micro-rotations::

    Startpoint: u_rot.dly_p[10]
    Endpoint:   u_rot.p_q[233]
    slack (MET)  0.029

``rot_hist`` now selects each stage's bits one cycle early and registers
them, and elements with no delay take the live port register through a 2:1
multiplexer whose select comes from a flip-flop. Every R bank word and every
tile output of the nine bench runs was traced before and after and is
identical.

=======================  ==========  ==========
Figure                   22bb86f     c43b9d5
=======================  ==========  ==========
setup slack, placement   +0.029 ns   +0.433 ns
global-route slack       -0.907 ns   -0.447 ns
cells                    19,739      19,899
flip-flops               2,186       2,201
utilization, floorplan   62.0%       62.4%
=======================  ==========  ==========

The first global-route figure comes from a trial route outside the flow.
Global route has no overflow, with Metal2 68% used. The worst path is now
the two micro-rotations alone, from ``u_hist.a_live[0]`` to
``u_rot.a_q[143]``.

Not run
-------

No clock tree, detailed route or extraction. Hold is with ideal clocks.
