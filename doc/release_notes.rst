Release notes
=============

Release 1.2
-----------

Release 1.2 keeps the RTL of commit 5201d18 and the floorplan of release
1.1, apart from the AXI4-Lite pins. It carries the layout of run r13 (flow of commit 8089548): the metal
fill is timed with the rest of the parasitics and kept away from the paths
that it slows most, every port of the top has a cell of its own at its pin,
and the kit's whole rule set has run on the GDS. Run r12 (commit 9e608b4)
was the step between: it mended the three faults that run r11 found on the
GDS of release 1.1 (inputs with no cell near their pin, three gates over a
stricter reading of the antenna rules, and metal density windows under their
minimum inside the block), and was signed off but not released.

Changes
~~~~~~~

- Fill in the timing. Neither the flow's extraction nor sign-off's reads
  metal fill: both run OpenRCX on the final database, which keeps fill as
  fill shapes, and the tile's SPEF was the same byte for byte with its 92,639
  fill shapes removed. ``make fill-timing`` (new, run by ``make signoff``)
  copies each level's fill onto the ground net, extracts and times as
  sign-off does, and fails on a negative slack. On the layout of run r12 the
  top's setup at slow fell from +0.072 to -0.316 ns with the fill grounded.
- Fill clearance. The final stage of each level times the block with a
  grounded copy of its fill, extracted in a session of its own, and removes
  the fill beside every wire of a path under 0.1 ns: 1.5 um on the wire's
  own layer and 0.5 um on the layers above and below, then 3.0 and 1.5 um,
  then 5.0 and 3.0 um for a net still on such a path. It removed 1,863 fill
  shapes in the tile (2.0%) and 35,080 at the top (3.3%). Every metal layer
  still meets the kit's global and window density rules.
- Ports. Every data input of the top has an ``sg13g2_buf_4`` of its own,
  and every output a buffer or tie cell of its own, within 20 um of the pin
  (15.5 um at most over all 190 ports with a load). For this the AXI4-Lite
  pins moved east of the fourth echo SRAM (x = 3,889.92 to 4,029.60 um on
  the north edge), where rows reach the die edge. Behind ``sg13g2_buf_1``
  the views now read at most 13 ps optimistic, against 20.3 ps in run r12
  and 102 ps in release 1.1.
- Antennas (run r12). Repair runs with the metals' cumulative limits 10%
  lower, and a stricter copy of the kit's antenna deck marks no gate.
- Density (run r12). Metal1 to Metal5 are filled with smaller shapes closer
  to the wires, so that every window inside the block meets the kit's
  minimum on those layers.
- Checks. ``make fill-timing`` and ``make fill-timing-faults``; ``make
  density`` also runs sign-off's LVS on the kit-filled copy.

Sign-off
~~~~~~~~

=================================  =====================  =====================
Item                               ``stap_tile``          ``stap``
=================================  =====================  =====================
Whole sign-off run (run r13)       SIGNOFF PASS, 28       SIGNOFF PASS, 30
                                   checks                 checks
``--release``, runs r13 and r14    SIGNOFF PASS, 29       SIGNOFF PASS, 31
Setup, slow, 8.68 ns               +0.234 ns              +0.071 ns
Hold, worst corner and mode        +0.069 ns              +0.064 ns
Setup and hold, fill grounded      +0.192, +0.070 ns      +0.059, +0.071 ns
DRC (kit's main deck), LVS         clean                  clean
Static IR drop, worst rail         0.09%                  0.10%
Power at typical, workload         27.3 mW                182.9 mW
Placed cells                       20,799                 58,794
=================================  =====================  =====================

Flat timing across the tile boundary reads +2.288 ns of setup and +0.118 ns
of hold, and with the fill grounded it passes in both modes at slow and
fast. The scan flush of both levels and the four-state simulation passed on
the final netlists. The run record ``runs/r13_fill_timing_port_cells.rst``
gives the comparisons with run r12, and ``runs/r14_release_1_2.rst`` the
checks on the GDS and the hand-off.

Checks on the GDS
~~~~~~~~~~~~~~~~~

- Extra DRC rules. Sign-off's drc check with the kit's extra rules passed
  on the GDS of this release, all 862 rules, in 15,860 s (run r14). The
  latch-up rules LU.c and LU.c1 took 15,410 s of it on one thread. The
  tiles are black boxes there, and the tile's own sign-off ran all 862
  rules on the tile with no marker.
- Density. ``make density`` ran whole on the GDS of this release (run r14).
  Metal1 to Metal5, TopMetal1 and GatPoly meet every global and window
  minimum, and no layer and no window is over a maximum. The deck marks only
  the chip's layers: Activ (27.7% over the die, 7 windows under 25%) and the
  empty TopMetal2. The kit-filled copy marks the same layers, with one Activ
  window, and passes sign-off's LVS.
- Stricter antenna rules. ``make antenna-strict`` marks no gate (run r13).
- Chip-level routing. ``make handoff-route-check`` routed all 196 signal
  pins of the new LEF to a wrapper's edges without a router marker (run
  r13).
- Hand-off. The views of this layout passed ``make handoff-check`` at slow,
  typical and fast in both modes behind ``sg13g2_buf_1``, ``buf_2``,
  ``buf_4``, ``buf_8`` and ``buf_16`` (run r13). The hand-off of the
  release was written from a clean checkout of the release commit, bb9ca46.
  Its 24 files equal those of run r13 by SHA-256, and ``make handoff-check``
  passed on it behind the same five drivers with the same figures (run
  r14).

Known limits
~~~~~~~~~~~~

- The open items of release 1.0 stand: the size (141,990 placed cells in
  this layout against 84,000), the two model misses and the four surviving
  control mutants.
- Sign-off's extraction reads no metal fill. ``make fill-timing`` stands in
  with the fill grounded, and ``signoff/pending`` lists it under
  ``fill-timing``. The fill floats in the chip; it was timed neither
  floating nor with the chip's own fill around the block.
- Activ is under its density minimum over the die and in 7 windows, and
  TopMetal2 is empty, both for the chip's fill.
- CI took 30 minutes at ``THREADS=8`` and 36 at ``THREADS=4``, beside other
  runs, against the specification's aim of 20.
- Configuration commit. With lines back to back, a commit set while a line
  runs is not copied until the pulses stop, because a pending line takes the
  one idle cycle between lines, and every configuration write is refused in
  that time. This holds for releases 1.0 to 1.2. The RTL of commit 7488173
  copies such a commit before the next line starts, and bench run
  ``commit_backlog`` fails on the RTL of these releases.

Release 1.1
-----------

Release 1.1 keeps the RTL of commit 5201d18 and the tile's layout, and
hands over views that carry the on-chip variation. The top was rebuilt on
the tile's new views, and both levels were signed off again in run r10.

Changes
~~~~~~~

- Timing views. Every check arc of the tile's views and of the hand-off
  views now carries what the block's own 5% derates take from its margin.
  The tile's views are tables over the clock's and the data pin's slew, and
  the hand-off views are corrected for the lumped pin that the chip's driver
  sees. The top's timing at the tile pins lies within 14 ps of flat timing
  (it was up to 468 ps optimistic), and the hand-off views within 6 ps of
  sign-off at every port (up to 400 ps optimistic). The integration guide no
  longer asks for a margin kept by hand.
- Integrator's check. ``make handoff-check`` now times slow, typical and
  fast in both modes and fails on a port more than 20 ps optimistic. The
  views of release 1.0 fail it at 1,611 checks.
- Fill. Both levels filled every layer up to TopMetal2, which left 4.21 mm2
  of fill under the chip's TopMetal2. The top now fills Metal1 to TopMetal1
  and the tile Metal1 to Metal5.
- Flow. The top's GDS stage depends on the tile's and the SRAMs' GDS that it
  merges, and the tile's GDS is built before the tile's views are written.
- New targets. ``make handoff-route-check`` routes the hand-off LEF in a
  wrapper die, ``make density`` runs the kit's density rules on the GDS and
  on a copy filled by the kit's filler, ``make drc-extra`` runs the kit's
  extra DRC rules on the top, and ``make loop-timing-views`` times the tile
  pins as the top's sign-off does.
- CI. The mutants check runs in a lane of its own beside the other steps.

Sign-off
~~~~~~~~

=================================  =====================  =====================
Item                               ``stap_tile``          ``stap``
=================================  =====================  =====================
Whole sign-off run (run r10)       SIGNOFF PASS, 28       SIGNOFF PASS, 30
                                   checks                 checks
Release run (``--release``)        SIGNOFF PASS           SIGNOFF PASS
Setup, slow, 8.68 ns               +0.234 ns              +0.044 ns
Hold, worst corner and mode        +0.069 ns              +0.045 ns
DRC (kit's main deck), LVS         clean                  clean
Static IR drop, worst rail         0.09%                  0.10%
Power at typical, workload         27.3 mW                182.9 mW
Placed cells                       20,799                 58,539
=================================  =====================  =====================

The top's setup slack fell from +0.165 ns to +0.044 ns. Its worst path now
runs inside the top (``dp_k[1]`` to ``sv_a[18]``), not at a tile pin. The
run record ``runs/r10_views_release.rst`` gives the comparisons.

Checks on the GDS
~~~~~~~~~~~~~~~~~

- Density. The kit's density rules ran on the GDS of this release and on a
  copy filled by the kit's filler. No layer and no window is over a maximum.
  Activ and Metal1 to Metal4 miss their minima over the die and in some
  windows, and TopMetal2 is empty, which the chip's own fill and wiring must
  make up. Windows inside the block stay under 25% on Metal1 to Metal4 and
  Activ even after the kit's filler. The integration guide (Fill and
  density) gives the figures and the arrangement.
- Chip-level routing. ``make handoff-route-check`` routed all 196 signal
  pins of the hand-off LEF to a wrapper's edges without a router marker, and
  fed every TopMetal1 strap from a TopMetal2 grid.
- Extra DRC rules. All six extra decks ended on the GDS of this release
  with no marker, in 17,668 s (run r11), so every one of the kit's 862 rules
  has run on it.
- Stricter antenna rules. A copy of the kit's antenna deck that credits a
  diode only on the metals that it has joined (``make antenna-strict``)
  marks three gates at ratios of 200.5 to 208.6 against 200, which the
  kit's deck and sign-off pass (run r11).
- Drivers. Behind other drivers than ``sg13g2_buf_2`` five inputs read up to
  106 ps optimistic (``make handoff-check HANDOFF_DRIVER=CELL``, run r11).
  The integration guide (Views) gives the figures.

Known limits
~~~~~~~~~~~~

- The open items of release 1.0 stand: the size (141,735 placed cells in
  this layout against 84,000), the two model misses and the four surviving
  control mutants.
- The density minima above.
- The three gates of the stricter antenna reading.
- The hand-off views are corrected for ``sg13g2_buf_2`` on every input. At
  ``s_echo_last`` and ``scan_in[2]``, ``[3]``, ``[5]`` and ``[6]`` a
  stronger driver reads hold and a weaker one setup optimistic, by the
  figures of the integration guide (Views).
- CI took 26 minutes at 15 threads with other runs on the machine, against
  the specification's aim of 20.

Release 1.0
-----------

Release 1.0 is the suppressor ``stap`` as one hard macro in IHP SG13G2: the
top level with four hardened rotation tiles ``stap_tile`` and ten SRAMs,
signed off at 115.2 MHz. The layouts of this release were rebuilt from an
empty build folder by ``make signoff`` at commit 14bdf4b (run r09). Every
final database, netlist and view of both levels repeated those of the signed-
off runs r06 and r08 byte for byte, and each GDS shape for shape. The RTL is
that of commit 5201d18. Release 1.0 is commit 8545d35, and its ``make
handoff`` writes the views from the same build, since no stage of the flow
changed after commit 14bdf4b.

Sign-off
~~~~~~~~

=================================  =====================  =====================
Item                               ``stap_tile``          ``stap``
=================================  =====================  =====================
Whole sign-off run (run r09)       SIGNOFF PASS, 28       SIGNOFF PASS, 30
                                   checks                 checks
Release run (``--release``)        SIGNOFF PASS           SIGNOFF PASS
Setup, slow, 8.68 ns               +0.234 ns              +0.165 ns
Hold, worst corner and mode        +0.069 ns              +0.052 ns
DRC (kit's main deck), LVS         clean                  clean
Static IR drop, worst rail         0.09%                  0.13%
Power at typical, workload         27.3 mW                182.4 mW
=================================  =====================  =====================

The run record ``runs/r09_empty_build.rst`` gives the stage times, the worst
paths of each mode and corner, and the comparison with runs r06 and r08.

Views
~~~~~

``make handoff`` writes the views into ``build/handoff`` with a manifest of
sizes and SHA-256 sums: the merged GDS, a LEF with the pins' antenna figures,
Liberty of each mode at the slow, typical and fast corners, the netlists of
both levels for timing and for LVS, their parasitics at each corner, and
stand-alone SDC of each mode and corner. In run r09 it wrote the 24 views
in 480 s, and ``make handoff-check``, which times one ``stap`` from the LEF
and Liberty alone against sign-off's port slacks, passed. The flow guide
(Hand-off) describes each file, and the integration guide gives what you
need to place, clock, reset and feed the block.

Known limits
~~~~~~~~~~~~

- Size. The final layout holds 141,408 placed cells without fill, 58,212 in
  the top and 20,799 in each tile, against the 84,000 of the plan. The
  specification (Planned size) gives the cause. It stays an open item of the
  sign-off.
- Strong clutter. With clutter 50 dB above noise the fixed-point datapath
  leaves clutter at -38.6 dB against -48.6 dB in double precision, because
  the 18-bit CORDIC truncates its micro-rotations. The model tests list it as
  a miss.
- Silent snapshots. 48 silent snapshots raise the diagonal of R by 0 to
  5.3 LSB each, depending on the loading (2.3 at 0.02, 4.6 at the reset
  value), an unplanned loading of up to about 0.062, for the same reason.
- Timing views. The Liberty views leave out the 5% on-chip variation, which
  ``write_timing_model`` sets aside, so they are optimistic at the inputs by
  up to 0.29 ns at setup and 0.17 ns at hold at the slow corner. The
  integration guide of that release (Views) gave the slack to keep at each
  corner. Release 1.1 corrects the views.
- DRC. Sign-off runs the kit's main deck on the top. The kit's extra decks
  (well, latch-up and metal spacing rule sets) and the density rules were not
  run on the final GDS. They ran on the GDS of run r05, where all six extra
  decks ended with no marker, the longest (latch-up, LU.c) after 5.3 hours.
- Mutants. Four mutants of control logic survive, each with the argument
  that no port or register shows it in the bench guide (Surviving mutants).
