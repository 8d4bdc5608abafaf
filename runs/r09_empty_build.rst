Both levels from an empty build
===============================

Runs r06 and r08 signed off both levels, but their layouts had been built
across several commits, and the ``make signoff`` of r08 found every stage up
to date. This run rebuilt both levels from the committed files alone: a
fresh clone of commit 14bdf4b with a new, empty build folder, and no
database, view, SPEF or report carried over, the tile's views included::

    make signoff THREADS=8 THREADS_stap_tile=8 THREADS_stap=8

It ran without ``--record``, so sign-off's ``record`` check held both levels
to the rows of ``runs/signoff.csv`` that r06 and r08 wrote. While the top was
built, ``signoff run --release`` ran on the finished tile, and later on the
finished top, each with its own ``--out``.

.. image:: img/r09_top_final.png
   :width: 700

.. image:: img/r09_tile_final.png
   :width: 350

Result
------

Both levels repeated their signed-off layouts. Every stage output was
compared with the clean clone that holds r06 and r08::

    stap_tile  1_synth.v ... 4_cts.odb     same bytes
    stap_tile  5_1_grt.odb                 differs (16 bytes longer)
    stap_tile  5_route.odb ... 6_final.v   same bytes
    stap_tile  LEF, slow, typ, fast Liberty same bytes
    stap_tile  6_final.gds                 same cells and shapes (KLayout LayoutDiff), dates differ
    stap       1_synth.v ... 4_cts.odb     same bytes
    stap       5_1_grt.odb                 differs
    stap       5_route.odb ... 6_final.v   same bytes
    stap       6_final.gds                 same cells and shapes (KLayout LayoutDiff), dates differ

The global-route databases differ in bytes at both levels, while the detailed
routes that are read from them come out identical, so the difference lies in
data that the router does not use. It was not traced further. Each GDS
differs from the earlier one only in the date fields that KLayout writes.

No stage had to be fixed: no step done by hand, unpinned thread count, file
outside the checkout or input read by date showed up. The stamps hash each
stage's inputs, including the tile's views in the top's settings, so the top
was built on the tile's final views.

Stage times
-----------

Every OpenROAD stage ran at eight threads. Yosys and ABC run on one, and
sign-off ran with ``-j 8``. Wall times in seconds, from each level's
``reports/stage_times.txt``:

==============  ==========  ======
Stage           stap_tile   stap
==============  ==========  ======
synth           16          60
floorplan       2           7
pdn             2           7
global_place    40          191
place           13          38
cts             11          30
cts_repair      16          166
global_route    147         255
route           7,102       1,908
route_fix       17          68
eco             316         980
eco_sizing      16          1,434
final           23          106
gds             3           16
views           25          --
==============  ==========  ======

The tile's detailed route takes two hours. Its passes reach three markers
within 40 minutes and hold them for 33 more passes, and the last pass
clears them in 35 minutes. r06 routed through the same marker counts.

The whole ``make signoff`` passed its nine steps in 16,413 s (4 h 34 min),
with a peak memory of 15.7 GB::

    signoff: [1/9] stap_tile-gds passed in 7729 s
    signoff: [2/9] stap_tile-views passed in 27 s
    signoff: [3/9] signoff-stap_tile passed in 462 s
    signoff: [4/9] stap-gds passed in 5276 s
    signoff: [5/9] signoff-stap passed in 1872 s
    signoff: [6/9] scan-flush-stap_tile passed in 24 s
    signoff: [7/9] scan-flush-stap passed in 798 s
    signoff: [8/9] xprop passed in 6 s
    signoff: [9/9] flat-timing passed in 219 s
    signoff: 9 of 9 steps passed, 16413 s

Sign-off
--------

Both levels are SIGNOFF PASS, and so are their release runs::

    SIGNOFF PASS stap_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS stap: 30 passed; not applicable: lock, frozen, rebuilt, faults
    stap_tile --release: SIGNOFF PASS stap_tile: 28 passed
    stap --release:      SIGNOFF PASS stap: 30 passed

The new outline goals of the specification (``die_area_um2`` at most
497,872 um2 for the tile and 7,517,858 um2 for the top) pass at 497,871 and
7,517,858 um2, and the ``record`` check passed at both levels, 16 and 17
items. The lock is not applicable in the build's clone, which has nothing to
compare with. ``make signoff-lock`` passes in the working checkout. The
release runs leave out the kit's extra DRC decks, as sign-off does for a
release of over 10,000 cells, and the mutants check counts only the bench's
own runs there.

The project's own checks on the final netlists::

    scan_flush stap_tile: PASS, 2 chains of lengths 1100 1101, 1176 bits each, 2279 cycles
    scan_flush stap: PASS, 11 chains of lengths 1100 1101 1100 1101 1100 1101 1100 1101 3022 3022 511, 3096 bits each, 6120 cycles
    xprop: PASS, 12 control bits known in all 461 cycles after reset
    flat_timing func slow_1p08V_125C: PASS setup 0.165 hold 0.071, boundary setup 2.788 hold 0.427
    flat_timing func fast_1p32V_m40C: PASS setup 3.759 hold 0.052, boundary setup 4.981 hold 0.112
    flat_timing shift slow_1p08V_125C: PASS setup 23.683 hold 0.071, boundary setup 24.404 hold 0.427
    flat_timing shift fast_1p32V_m40C: PASS setup 27.648 hold 0.052, boundary setup 27.823 hold 0.112

Worst paths
-----------

Tile, from ``build/signoff/stap_tile/timing``::

    func  slow  setup +0.234  u_sched.count[2] -> dr_data[27]
    func  slow  hold  +0.266  sn_data_q[30] -> u_rf.g_entry[20].g_store.q[30]
    func  typ   setup +1.469  sn_data[29] (port) -> sn_data_q[29]
    func  typ   hold  +0.141  sn_data_q[30] -> u_rf.g_entry[20].g_store.q[30]
    func  fast  setup +1.811  sn_data[29] (port) -> sn_data_q[29]
    func  fast  hold  +0.069  u_hist.p_held[4] -> u_rf.g_entry[19].g_store.q[3]
    shift slow  setup +18.166 sn_data[29] (port) -> sn_data_q[29]
    shift slow  hold  +0.266  sn_data_q[30] -> u_rf.g_entry[20].g_store.q[30]
    shift typ   setup +18.789 sn_data[29] (port) -> sn_data_q[29]
    shift typ   hold  +0.141  sn_data_q[30] -> u_rf.g_entry[20].g_store.q[30]
    shift fast  setup +19.131 sn_data[29] (port) -> sn_data_q[29]
    shift fast  hold  +0.069  u_hist.p_held[4] -> u_rf.g_entry[19].g_store.q[3]

Top, from ``build/signoff/stap/timing``::

    func  slow  setup +0.165  g_echo[3].u_sram.u_macro (A_DOUT) -> u_feeder.capture[3][8]
    func  slow  hold  +0.071  echo_din[149] -> g_echo[5].u_sram.u_macro (A_DIN)
    func  typ   setup +3.101  m_det_ready (port) -> u_det_out.skid_data[27]
    func  typ   hold  +0.073  echo_din[149] -> g_echo[5].u_sram.u_macro (A_DIN)
    func  fast  setup +3.764  m_det_ready (port) -> u_det_out.skid_data[27]
    func  fast  hold  +0.052  reg_steer[258] -> cfg_steer[258]
    shift slow  setup +23.699 rst_n (port) -> g_echo[0].u_sram.ren
    shift slow  hold  +0.071  echo_din[149] -> g_echo[5].u_sram.u_macro (A_DIN)
    shift typ   setup +26.258 rst_n (port) -> g_echo[0].u_sram.ren
    shift typ   hold  +0.073  echo_din[149] -> g_echo[5].u_sram.u_macro (A_DIN)
    shift fast  setup +27.648 axi_rst_n (port) -> reg_steer[2]
    shift fast  hold  +0.052  reg_steer[258] -> cfg_steer[258]

Each worst path is the one of r06 or r08, with the same slack.

Before and after
----------------

Every main figure of sign-off equals that of r06 or r08. Only the bench's
simulation time differs (3.5 s against 6.2 s at the top, on a busier
machine).

=====================================  ==============  ==============  ==============  ==============
Figure                                 Tile r06        Tile r09        Top r08         Top r09
=====================================  ==============  ==============  ==============  ==============
Verdict                                PASS            PASS            PASS            PASS
Setup, func slow (ns)                  +0.234          +0.234          +0.165          +0.165
Hold, worst (ns)                       +0.069          +0.069          +0.052          +0.052
Clock slew at typical (ps)             65.7            65.7            124.5           124.5
Placed cells                           20,799          20,799          58,212          58,212
Cell area (um2)                        333,830         333,830         936,348         936,348
Power at typical (mW)                  27.29           27.29           182.41          182.41
Static IR drop (%)                     0.090           0.090           0.130           0.130
Lines, branches covered (%)            100, 100        100, 100        99.2, 97.5      99.2, 97.5
Mutants, all and control (%)           90, 75          90, 75          96.7, 80        96.7, 80
DRC markers, LVS                       0, clean        0, clean        0, clean        0, clean
Flat boundary setup, hold (ns)         --              --              +2.788, +0.112  +2.788, +0.112
=====================================  ==============  ==============  ==============  ==============

No violation was met on the way, so no fix went into the flow.

Hand-off views
--------------

``make handoff THREADS=4 THREADS_stap_tile=8 THREADS_stap=8 HANDOFF_RUN=r09``
then ran in the same build at commit 5c51ee1, found all 23 stages of both
levels up to date, and wrote 24 views in 480 s. The GDS is the one that
sign-off read::

    handoff gds: stap is 4058.88 by 1852.20 um
    handoff lef: wrote build/handoff/stap.lef with antenna figures on 192 pins, 0 of their nets followed into a tile
    handoff manifest: 24 files of run r09 at commit 5c51ee19a243961c64ff58be21d5f0614b8f27e9
    handoff: done in 480 s, build/handoff/manifest.tsv

``make handoff-check`` timed a wrapper that holds one ``stap`` from the LEF
and the Liberty of each mode alone, with the specification's port budgets,
``sg13g2_buf_2`` on every input and 20 fF on every output, at slow and fast
in both modes, and compared each port with the final database timed as
sign-off times it. It passed in 172 s, and ``make handoff-check-faults`` saw
it fail on a Liberty with a broken arc and on one with a missing arc. The
largest differences, wrapper slack less sign-off slack (positive where the
views are optimistic):

=======================  =====  =======  =========  ========  =======================
Ports                    Check  Diff ps  Sign-off   Wrapper   Worst at
=======================  =====  =======  =========  ========  =======================
``rst_n``                setup  -410.7   8.0367     7.6260    func, slow
``axi_rst_n``            setup  +347.1   24.2266    24.5737   shift, slow
``s_axi_wvalid``         setup  +287.0   4.3355     4.6225    func, slow
``m_det_ready``          setup  +241.4   1.9466     2.1880    func, slow
``scan_in[10]``          setup  +217.8   10.2331    10.4509   func, slow
``scan_in[9:0]``         hold   +169.5   2.0330     2.2025    func, slow
``s_echo_data``          setup  +163.8   28.0706    28.2344   shift, slow
``s_axi_wdata``          hold   +123.9   1.3236     1.4475    func, slow
``s_echo_data``          hold   +83.1    0.8846     0.9677    func, slow
every output             setup  -40.0    4.8533     4.8133    ``scan_out[8]``, func, slow
every output             hold   +36.3    0.5159     0.5522    ``m_det_data[26]``, func, slow
=======================  =====  =======  =========  ========  =======================

At slow the inputs read up to 400 ps optimistic at setup and 170 ps at hold,
at fast 154 ps and 78 ps. Sixty-two port groups differ by more than 20 ps,
for three reasons:

- ``write_timing_model`` sets the 5% derates aside while it writes a view,
  so each input's setup and hold margin lacks 5% of the data delay and clock
  latency inside the block. For ``m_det_ready`` that predicts 245 ps, and
  241 ps was measured. No mechanism of OpenSTA was found to carry the
  derates into the view: an ``ocv_derate`` group in the Liberty was read and
  changed nothing. The integration guide (Views) gives the slack to keep at
  the inputs of each corner.
- At the outputs the views read 22 to 40 ps pessimistic at setup and 20 to
  37 ps optimistic at hold. About 27 ps of it comes from the wrapper's driver
  seeing the ``clk`` pin as one lumped 208 fF, against the RC network in the
  database. The rest was not traced.
- The reset bound in func is counted from the clock's late arrival, since
  the view's arc already holds the clock latency inside the block. The
  wrapper then reads 0.25 to 0.41 ns pessimistic, of which 0.26 ns is setup
  uncertainty that sign-off's bound leaves out.

The check fails at over 500 ps of optimism or a port timed on one side only.

Not run or not checked
----------------------

- The kit's extra DRC decks and the density rules were not run on the final
  GDS. On the GDS of r05 all six extra decks ended with no marker, the
  latch-up rules LU.c and LU.c1 after 5.3 hours.
- The byte difference in the global-route databases was not traced.
- The lock check is not applicable in the build's clone. It was run in the
  working checkout only.
- The integrator's check compares slow and fast only, not typical. The LEF
  blocks Metal1 to TopMetal1 over the whole block, the pins included, and no
  chip-level router has tried its pin access.
