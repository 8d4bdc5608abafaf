Release notes
=============

Release 1.0
-----------

Release 1.0 is the suppressor ``stap`` as one hard macro in IHP SG13G2: the
top level with four hardened rotation tiles ``stap_tile`` and ten SRAMs,
signed off at 115.2 MHz. The layouts of this release were rebuilt from an
empty build folder by ``make signoff`` at commit 14bdf4b (run r09). Every
final database, netlist and view of both levels repeated those of the
signed-off runs r06 and r08 byte for byte, and each GDS shape for shape. The RTL is that of commit 5201d18. Release 1.0 is commit 8545d35, and its ``make handoff`` writes the views
from the same build, since no stage of the flow changed after commit 14bdf4b.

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
- Silent snapshots. 48 silent snapshots raise the diagonal of R by about
  2.3 LSB each, an unplanned loading of about 0.027, for the same reason.
- Timing views. The Liberty views leave out the 5% on-chip variation, which
  ``write_timing_model`` sets aside, so they are optimistic at the inputs by
  up to 0.29 ns at setup and 0.17 ns at hold at the slow corner. The
  integration guide (Views) gives the slack to keep at each corner.
- DRC. Sign-off runs the kit's main deck on the top. The kit's extra decks
  (well, latch-up and metal spacing rule sets) and the density rules were not
  run on the final GDS. They ran on the GDS of run r05, where all six extra
  decks ended with no marker, the longest (latch-up, LU.c) after 5.3 hours.
- Mutants. Four mutants of control logic survive, each with the argument
  that no port or register shows it in the bench guide (Surviving mutants).
