Port buffers, antenna margin and denser fill
============================================

Run r11 found three faults on the layout of release 1.1 that sign-off does
not see: five data inputs and ``test_mode`` with no cell near the pin, three
gates over the antenna limit in a stricter reading of the kit's deck, and
the metal density under its minimum in windows inside the block. This run
mends all three in the top's second ECO session and the final stage of both
levels, and signs both levels off again. The RTL is that of commit 5201d18,
and the flow is that of commit 9e608b4.

.. image:: img/r12_top_final.png
   :width: 700

Causes
------

Timing-driven global placement inserts long-wire buffers and keeps them.
Its first pass put long-wire buffers (``wire6701`` to ``wire6714``) on port
nets, on six of them far from the pins, so that in ``4_1_gpl.odb`` the only load of ``scan_in[2]`` is
``wire6710`` (an ``sg13g2_buf_8``) 1,235 um inside the block.
``buffer_ports`` in the placement stage then skips every input whose loads
are all buffers, and the six ports never got a port buffer. The other
inputs got theirs about 6 um from the pin.

The kit's LEF gives Metal1 to TopMetal2 a cumulative antenna limit of 200
and no partial limit. OpenROAD adds the layers up as the deck does, but it
leaves out the metal inside cells and macros, so it read the three marked
gates at 198.5 to 199.9 where the deck reads 200.5 to 208.6. The flow's
``-ratio_margin`` narrows only the partial limits and so never reached the
metals.

The metal fill is described in run r11: the platform's rules leave the
windows over the tiles at 13% on Metal2 and 19% on Metal3.

Changes
-------

=========  ===========================================================
Commit     Change
=========  ===========================================================
5cb5824,   ``scripts/fill_rules.py`` gives Metal1 to Metal5 fill shapes
b3b1a1c    of 5 x 2, 5 x 1, 2 x 1 and 1 x 1 um, 0.6 um apart and 0.42 um
           from other metal on Metal2 and Metal3, and 1.2 and 1.0 um on
           the other metals. It reads the kit's limits (MnFil.a1, a2, b,
           c) from the kit's rule values and maximal deck, which are now
           inputs of the final stage, and stops on a shape or a space
           outside them.
d8b53a0    The top's second ECO session puts an ``sg13g2_buf_4`` at the
           pin of every data input whose nearest load is more than
           100 um away, ahead of its other edits, and no longer passes
           such a block through unchanged.
9e608b4    Antenna check and repair in the second ECO session run with
           the metals' cumulative limits 10% lower (180), and the limits
           are put back before the database is saved.
=========  ===========================================================

The tile passes the second ECO session through as before, so its
``5_4_eco.odb`` and SPEF are unchanged. Its final stage, GDS, abstract and
views ran again for the fill. The LEF, the three Liberty views, the latency
and the derate tables came out byte for byte as in run r10, so the top's
stages ahead of the second ECO session stayed up to date. The top ran its
second ECO session (2,228 s, against 1,694 s in run r10), final stage
(129 s) and GDS (20 s) again, at ``THREADS_stap=8``::

    [flow] after the first round: setup -0.395 ns, hold 0.052 ns, electrical misses slew 6 capacitance 35 macro_outputs 56 clock_pins 0 far_ties 137, far inputs 6
    [flow] scan_in[2]: nearest load 1236 um from the pin, buffered by input_buf31758
    [flow] test_mode: nearest load 784 um from the pin, buffered by input_buf31762
    [INFO GRT-0012] Found 45 antenna violations.
    [INFO GRT-0015] Inserted 84 diodes.
    [INFO GRT-0012] Found 4 antenna violations.
    [INFO GRT-0015] Inserted 4 diodes.
    [flow] after the second round: setup 0.072 ns, hold 0.063 ns, electrical misses slew 0 capacitance 0 macro_outputs 0 clock_pins 0 far_ties 0

Flow figures
------------

==========================================  ================  ================
Figure                                      Run r10           This run
==========================================  ================  ================
Setup, slow (final stage)                   +0.044 ns         +0.072 ns
Hold, slow and fast (final stage)           +0.104, +0.045    +0.126, +0.063
Router markers                              0                 0
Antenna diodes                              826               911
Stricter antenna deck (r11)                 3 gates, 24       no marker
                                            markers
Inputs with no cell within 100 um           6                 0
(clocks aside)
Metal1 to Metal5, lowest 800 um window      13.5 to 25.6%     28.1 to 33.8%
Metal1 to Metal5, global                    24.9 to 36.6%     36.5 to 41.7%
Top's GDS                                   164 MB            206 MB
==========================================  ================  ================

Sign-off
--------

Both levels were signed off with ``SIGNOFF_FLAGS=--record``, which renewed
the top's rows of ``runs/signoff.csv`` and wrote the tile's unchanged::

    make signoff-stap_tile THREADS=4 THREADS_stap_tile=8 THREADS_stap=8 SIGNOFF_FLAGS=--record
    make signoff-stap THREADS=8 THREADS_stap_tile=8 THREADS_stap=8 SIGNOFF_FLAGS=--record
    signoff run -j 3 signoff/stap_tile.toml --release --out build/signoff/stap_tile.release
    signoff run -j 5 signoff/stap.toml --release --out build/signoff/stap.release

    SIGNOFF PASS stap_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS stap: 30 passed; not applicable: frozen, rebuilt, faults, record
    stap_tile --release: SIGNOFF PASS stap_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    stap --release:      SIGNOFF PASS stap: 31 passed; not applicable: frozen, rebuilt, faults

A first run of the top, started beside the tile's, ended in ERROR at LVS
("nothing shows that this macro is clean"), because the tile's sign-off of
its new GDS had not yet ended when the top's LVS looked for it. It was
stopped and run again once the tile had passed. Sign-off must run the tile
first, as ``make signoff`` does.

==========================================  ================  ================
Sign-off figure (top)                       Run r10           This run
==========================================  ================  ================
Setup, slow                                 +0.044 ns         +0.072 ns
Hold, worst (fast)                          +0.045 ns         +0.063 ns
Placed cells                                58,539            58,632
Cell area                                   943,080 um2       943,659 um2
Wire length                                 4,687,570 um      4,687,036 um
Static IR drop, VDD                         0.099%            0.099%
Clock slew at typical                       108.9 ps          108.0 ps
Power at typical, workload                  182.9 mW          182.9 mW
Flat timing, boundary setup and hold        +2.250, +0.118    +2.290, +0.118
==========================================  ================  ================

The worst setup path is still ``dp_k[1]`` to ``sv_a[18]`` inside the top.
The project's own checks passed on the new netlists: the scan flush of both
levels (``scan_flush stap: PASS, 11 chains``, 963 s), the four-state
simulation (``xprop: PASS, 12 control bits known in all 461 cycles after
reset``) and flat timing in both modes at slow and fast.

Hand-off
--------

``make handoff THREADS=2 HANDOFF_RUN=r12`` wrote the views in 772 s, and
``make handoff-check THREADS=2`` passed on them::

    handoff check: inputs optimistic by up to -1 ps setup and -1 ps hold at slow_1p08V_125C, -1 ps setup and -1 ps hold at typ_1p20V_25C, -1 ps setup and -1 ps hold at fast_1p32V_m40C
    handoff check: PASS: 2 groups over 20 ps, 0 checks optimistic by over 20 ps, 0 checks timed on one side only, 306 s, build/handoff_check/report.txt

The two groups over 20 ps are the resets, pessimistic as in run r10. Behind
other drivers (``HANDOFF_DRIVER``) the largest optimism at any input fell
as below, in ps at slow. Only ``sg13g2_buf_1`` still fails, at
``s_axi_awaddr[3]`` by 0.3 ps over the limit, whose first cell is 51 um from
its pin:

==================  ==================  ==================
Driver              Release 1.1 (r11)   This run
==================  ==================  ==================
``sg13g2_buf_1``    102 setup           20.3 setup (FAIL)
``sg13g2_buf_4``    57 hold             5 hold
``sg13g2_buf_8``    89 hold             14 hold
``sg13g2_buf_16``   106 hold            17 hold
==================  ==================  ==================

``make handoff-route-check`` passed on the new LEF as on the old one (196
nets, 0 markers, 135 straps fed, 6 s). The first hand-off named its commit
``9e608b4...-modified``, because the run records lay uncommitted in the
checkout. ``make handoff`` ran again on the clean checkout of commit d28c05f
(612 s), whose flow equals 9e608b4, and its manifest names that commit.
``make handoff-check`` on those views passed again with the same figures
(277 s).

Density
-------

The kit's density rules ran through sign-off on the delivered GDS as
``make density`` runs them, with ``density = true`` as the only change to
``signoff/stap.toml``, in 2,403 s (``-j 3``). The filled copy was not made.
Every metal layer now meets its global and window rules, and only the
chip's layers are marked::

    density_report: delivered: 7,517,858 um2, markers {'AFil.g': 1, 'AFil.g2': 7, 'TM2.c': 1}
    density_report: delivered: Metal2    40.21%, windows 28.81 to 56.15%
    density_report: delivered: under a minimum: AFil.g, AFil.g2, TM2.c
    density_report: delivered: no window and no layer over a maximum

==========  ======================  ======================
Layer       Run r10, global and     This run, global and
            windows (%)             windows (%)
==========  ======================  ======================
Activ       27.72, 23.12 to 32.77   27.72, 23.12 to 32.77
Metal1      29.23, 16.37 to 37.94   36.48, 33.79 to 39.90
Metal2      24.92, 13.52 to 35.00   40.21, 28.81 to 56.15
Metal3      27.99, 18.76 to 36.58   41.73, 31.69 to 56.58
Metal4      33.39, 22.65 to 42.07   37.23, 28.07 to 43.98
Metal5      36.59, 25.59 to 43.08   40.90, 30.10 to 47.52
TopMetal1   35.20                   35.20
==========  ======================  ======================

``make density-windows THREADS=3`` agreed with the deck's figures on every
layer and found low windows on Activ alone, the same 7 as in run r10::

    density_windows: Metal2  global 40.21% (35 to 60), 40 windows 28.81 to 56.15% (25 to 75), 0 low, 0 high
    density_windows: agrees with build/density/delivered/figures.json on every layer

Not run or open
---------------

- The kit's extra DRC decks have not ended on this GDS, so the layout is not
  released. ``make drc-extra THREADS=6`` started on it at 13:14, after the
  sign-off runs. When the run landed, LU.a (1,926 s) and LU.d (949 s) had
  ended with no marker, and the well rules, LU.d1, LU.c, LU.c1 and the metal
  rules had not ended.
- CI passed on a clean clone of commit d28c05f with an empty HOME at
  ``THREADS=8``, 19 of 19 steps in 1,948 s, while the extra decks and a
  hand-off run shared the machine. The other lane's steps added up to
  1,144 s.
- The flow's extraction does not read fill, and sign-off's parasitics were
  not compared with and without fill, so the coupling of fill 0.42 um from
  Metal2 and Metal3 wires is not in the timing.
- Behind ``sg13g2_buf_1`` the views read ``s_axi_awaddr[3]`` 20.3 ps
  optimistic, 0.3 ps over the check's limit. Its first cell is 51 um from
  the pin, inside the 100 um that the ECO session allows.
- The narrowed antenna limit acts only in the top's second ECO session. The
  tile passes that session through and keeps the plain limit, although the
  stricter deck found no marker in the merged GDS, tiles included. The 10%
  margin covers the largest gap seen between OpenROAD and the deck, 5.1% at
  the SRAM pin, with no further study.
- The filled copy of ``make density`` and its LVS were not made for this
  GDS. ``make loop-timing-views`` was not run again, since the tile's views
  are unchanged and the top changed only from its second ECO session.
- The open items of release 1.0 stand: the planned size (141,828 placed
  cells against 84,000), the two model misses and the four surviving control
  mutants.
