Commit copy behind back-to-back lines, both levels from an empty build
======================================================================

With lines back to back, a commit set while a line ran was never copied
until the pulses stopped. ``cfg_shadow`` copied only in a cycle with neither
``line_active`` nor ``line_start``, and ``slot_ctrl`` started a pending line
in the first cycle with no line running, so the pending line always took the
one idle cycle between lines. Bench run ``commit_backlog`` (a detector that
holds ``m_det_ready`` low for 12,000 cycles in every line at B = 32, then
pulses back to back) fails on the RTL of releases 1.0 to 1.2::

    [117773] line ended with window 2 pending since cycle 117376
    BENCH FAIL: CTRL.commit still set 983 cycles after the line running at its write ended (cycle 118762, 2 lines done)

Commit 7488173 lets ``cfg_shadow`` copy whenever no line runs and holds a
pending line's start and drop in ``slot_ctrl`` while a commit waits
(``copy_wait``), so the copy takes the first idle cycle and the line starts
one cycle later on the new copy. The same run then passes (``[276336] 10
lines checked``, ``BENCH PASS``). The tile is not touched, and the top was
built again from the new RTL. The build folder was empty, since the machine
had been replaced, so both levels were rebuilt from the committed files
alone.

.. image:: img/r15_top_final.png
   :width: 700

Changes
-------

=========  ===========================================================
Commit     Change
=========  ===========================================================
7488173    ``cfg_shadow`` copies whenever no line runs and gives
           ``copy_wait`` to ``slot_ctrl``, which holds a pending line's
           start and drop while it is high. The top's settings name the
           macro orientation and the 20 um limit on tile channels.
f8957ff    The floorplan check fails a macro whose master has no
           orientation in ``macro_orientation``, and its new
           ``tile_channels`` check measures each channel between the
           tiles.
91c2a21    ``make check-floorplan-faults-stap``, in CI after the top's
           floorplan check: one SRAM turned to MX and one tile moved
           4.8 um east must each fail their own check.
273945e    Bench run ``commit_backlog``.
8a791ac    The ``resets`` run sweeps ``axi_rst_n`` alone and both resets
           across the commit handshake, and each reset and both across
           the framing clear.
0a140db    A line start monitor and ``make loop-phases``, which moves
           each line's start over the 18 phases of the snapshot period.
=========  ===========================================================

The interface, the specification, the integration guide and the release
notes were brought up to date in the same commits that followed.

Build
-----

The build folder was empty. Both levels were built at commit 2e72b5b or
its parent commits, whose tile inputs equal those of commit 8089548::

    make stap_tile-gds stap_tile-views THREADS=8 THREADS_stap_tile=8 THREADS_stap=8
    make stap-gds THREADS=10 THREADS_stap_tile=8 THREADS_stap=10

The tile's stages took 6,258 s, its detailed route 5,650 s of them. Its
sign-off figures equal those of run r13 to the last digit, and sign-off's
``record`` check wrote the same rows to ``runs/signoff.csv``. The top ran
at ten threads, two more than in run r13, because the tile was finished
and the machine had the threads free. Its stages took 7,946 s:

==============  ======
Stage           Time (s)
==============  ======
synth           54
global_place    174
cts_repair      169
global_route    239
route           1,965
eco             2,280
eco_sizing      2,437
final           475
others          153
==============  ======

The top's worst slack through the flow, at slow with 5% OCV, and hold at
fast::

    [flow] stage groute                   setup -0.001 ns, hold 0.082 ns, overflow 0
    [flow] stage route_fix (extracted)    setup -1.295 ns, hold -0.088 ns
    [flow] after the first round: setup 0.065 ns, hold 0.057 ns, electrical misses slew 6 capacitance 33 macro_outputs 52 clock_pins 1 far_ties 140, ports without a cell at the pin 79
    [flow] routed, pass 2: setup 0.055 ns, hold 0.039 ns, electrical misses slew 0 capacitance 0 macro_outputs 0 clock_pins 0 far_ties 0
    [flow] fill round 4: with the fill grounded setup 0.065 ns, hold 0.055 ns, 3 endpoints under 0.10 ns, 0 nets to clear further

The worst path after the route, ``dp_k[3]`` to ``sv_a[6]`` in the solver,
had an ``sg13g2_o21ai_1`` driving 182 fF with a 2.7 ns slew. The first ECO
round resized four cells and reached +0.066 ns. Its antenna repair ran all
five rounds, each a reroute of seven to ten minutes, on one clock leaf pin
(``u_feeder.capture[4][34]``, Metal2 ratio 205.9 against 200). The second
session's repair, with the limits narrowed by 10%, found 73 nets and ended
with none after three rounds. The final stage removed 23,966 fill
shapes beside the paths under 0.1 ns with the fill grounded. The layout is
routed with no marker from the router.

Sign-off
--------

Both levels were signed off at commit 2e72b5b with ``SIGNOFF_FLAGS=--record``,
the tile while the top was built::

    make signoff-stap_tile THREADS=4 THREADS_stap_tile=8 THREADS_stap=10 SIGNOFF_FLAGS=--record
    make signoff-stap THREADS=8 THREADS_stap_tile=8 THREADS_stap=10 SIGNOFF_FLAGS=--record

    SIGNOFF PASS stap_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL stap (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
    FAIL  electrical   17 of 19 items passed, 606 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _175225_/Y 300.6 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _175225_/Y 300.6 fF (at most 300)

The pin is an ``sg13g2_inv_1`` on ``echo_wr_data[9]`` that drives four loads
over 289.5 fF of wire at slow. Both extractions give the net the same
258.5 fF at nominal. On the final database with its slow SPEF, in a session
with the slow corner alone and in one with both corners, as the flow runs,
``report_check_types -max_capacitance -violators`` lists no pin, while
``report_net`` gives the net 300.1 to 300.6 fF. The flow's repair therefore
never saw it. Why the two readings differ was not traced. The miss stands
in ``signoff/pending`` under ``stap:electrical:capacitance/*``, and the top of
this run is not signed off. The whole run again at commit b6dcfac, with the
row in place and without ``--record``, read it as open, and its ``record``
check passed against the rows written above::

    SIGNOFF OPEN stap (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

==========================================  ================  ================
Sign-off figure (top)                       Run r13           This run
==========================================  ================  ================
Setup, slow                                 +0.071 ns         +0.055 ns
Hold, worst (fast)                          +0.064 ns         +0.039 ns
Placed cells                                58,794            58,947
Cell area                                   945,705 um2       948,340 um2
Wire length                                 4,808,465 um      4,796,774 um
Static IR drop                              0.099%            0.161%
Clock slew at typical                       111.9 ps          85.1 ps
Power at typical, workload                  182.9 mW          183.1 mW
Mutants, all and control                    30 of 30, 16/20   30 of 30, 16/20
Lines and branches covered                  99.2%, 97.5%      99.3%, 97.7%
Capacitance misses                          0                 1
==========================================  ================  ================

The bench's figures are those of release 1.2: ``bench_snapshot_cycles=18``,
``bench_line_cycles=12183`` at B = 64, and 17,054 at B = 32. The four
surviving control mutants are those of the bench guide (94, 107, 108 and
110).

Checks of the change
--------------------

The bench's eleven runs pass on the new RTL and on the netlists of the
gate-level check. ``commit_backlog`` takes 276,335 ``clk`` cycles, 1.5 to 2 s
on the RTL. It fails on the RTL of commit 420d9d1, as above. The ``resets``
run now also sweeps ``axi_rst_n`` alone and both resets across the commit
handshake (offsets -6 to 24), and each reset and both across the framing
clear (offsets -6 to 12), each at its shortest length, and takes 104,779
cycles against 82,646. Every case meets the outcome that the interface
document gives. With ``reg_commit`` left out of the ``axi_rst_n`` reset in a
copy of ``axi_regs``, the run fails (``copy kept after both resets 1 cycles
from the commit write``), where the run before passed that copy.

``make loop-phases`` at commit ba8a59d ran ``workload`` and ``small_blocks``
with the newest pulse's last sample held 0 to 17 cycles after the line
before ended, so that their lines started at all 18 phases of the snapshot
period, and checked the line start of every line (377 passed, 285 s)::

    workload      B = 64   first output 1,789 to 1,806   last output 12,177 to 12,194   LINE_CYCLES 12,175 to 12,192
    small_blocks  B = 32   first output 1,789 to 1,806   last output 17,041 to 17,058   LINE_CYCLES 17,039 to 17,056

Every line started at max(P + 3, E + 2), where P is the edge that
transferred its newest pulse's last sample and E the edge that transferred
the previous line's last output. In the ``commit`` run the copy took edge
E + 2 and the line started at E + 3.

The floorplan check on the r15 top::

    PASS  macros: 14 macros, 0 wrong
    PASS  tile_channels: 4 tiles, channels 19.68 to 19.68 um, limit 20.00 um
    12 passed, 0 failed

    PASS  flipped_sram: FAIL  macros: 14 macros, 1 wrong {g_bank\[0\].u_sram.u_macro is MX, not R0} (4 s)
    PASS  wide_tile_channel: FAIL  tile_channels: 4 tiles, channels 14.88 to 24.48 um, limit 20.00 um {g_tile\[0\].u_tile to g_tile\[1\].u_tile is 24.48 um} (4 s)
    floorplan_faults stap: 3 passed, 0 failed

The project's own checks on the new netlists::

    scan_flush stap_tile: PASS, 2 chains of lengths 1100 1101, 1176 bits each, 2279 cycles, simulated in 22 s (24 s)
    scan_flush stap: PASS, 11 chains of lengths 1100 1101 1100 1101 1100 1101 1100 1101 3022 3022 511, 3096 bits each, 6120 cycles, simulated in 609 s (621 s)
    xprop: PASS, 12 control bits known in all 461 cycles after reset

Flat timing and timing with the fill, from the same commit, the parts of
``make fill-timing`` run one at a time (the tile at ``--jobs 2``, the top at
``--jobs 3``, then the flat run)::

    flat_timing func slow_1p08V_125C: PASS setup 0.055 hold 0.124, boundary setup 1.998 hold 0.450, violating endpoints setup 0 hold 0
    flat_timing func fast_1p32V_m40C: PASS setup 3.724 hold 0.039, boundary setup 4.731 hold 0.159, violating endpoints setup 0 hold 0
    fill_timing stap_tile: PASS worst setup 0.192 hold 0.070 ns with the fill, largest loss setup -236.7 ps hold -14.2 ps, negative endpoints 0
    fill_timing stap: PASS worst setup 0.065 hold 0.055 ns with the fill, largest loss setup -553.1 ps hold -104.5 ps, negative endpoints 0
    fill_timing flat func slow_1p08V_125C: PASS setup 0.065 hold 0.189, boundary setup 1.660 hold 0.493, violating endpoints setup 0 hold 0
    fill_timing flat func fast_1p32V_m40C: PASS setup 3.677 hold 0.055, boundary setup 4.615 hold 0.173, violating endpoints setup 0 hold 0

The shift mode passed in both as well. The fill-timing ``tool:`` row was
tried again: sign-off is still 1.6d, and its parasitics script still runs
``extract_parasitics`` on the final database as it is.

What failed or was not run
--------------------------

- The top's electrical check, as above. The next step is to find why the
  flow's check and sign-off's read that pin differently, repair it in the
  flow, and build the top again.
- The top's static IR drop rose from 0.099% to 0.161% on VDD with the same
  grid and the same power. The cause was not traced; the limit is 1.5%.
- After the layout was finished, ``make check-floorplan-faults-stap`` was
  run with ``THREADS_stap=2``, and since the thread count is part of each
  stage's command, make ran the top's floorplan, power grid and placement
  stages again at two threads in this build folder. The later stages, the
  GDS and everything above were not touched (their files keep their times),
  but those three databases are no longer the ones that the layout was
  built from. The floorplan check above ran on the placement at ten
  threads, before that, and the fault target on the one at two. ``make
  stap-place`` at ten threads then wrote the placement again with the same
  SHA-256 as the clock tree stage's record of its input, so the build
  folder's later stages stand as built.
- On the r15 GDS, the kit's extra DRC rules, ``make density``, ``make
  antenna-strict``, the hand-off with its checks and ``signoff run
  --release`` were not run.
