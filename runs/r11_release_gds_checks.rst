Kit rules and hand-off checks on the release 1.1 GDS
====================================================

Run r10 left the kit's extra DRC decks unfinished on the GDS of release 1.1.
This run lets them end, and adds three checks that a chip integrator would
make on the same layout: a stricter reading of the antenna rules, the
hand-off views behind other drivers than the specification's, and the
density of every 800 um window with what lies under it. A trial of a denser
metal fill closes the run. The layout is that of run r10 throughout
(``build/stap/6_final.gds`` of commit 6b7920a, as release 1.1 carries it),
and no stage of the flow ran again.

.. image:: img/r10_top_final.png
   :width: 700

Extra DRC rules
---------------

``make drc-extra THREADS=8 THREADS_stap_tile=8 THREADS_stap=8`` ran from
08:15, ahead of every other run, on the GDS that release 1.1 carries. Its
configuration differs from ``signoff/stap.toml`` only in ``extra_rules =
true``. It ended after 17,668 s with no marker in any deck::

    PASS  drc          3 of 3 items passed, 17668 s
            note: black boxes, not checked inside: stap_tile (passed in /var/cache/stap-r10/build/signoff/stap_tile/report.json)
    deck pass ran 862 KLayout rules; markers in /var/cache/stap-r10/build/signoff/stap.extra/drc

======================  ================  ===========  ========
Deck                    Rules             Markers      Time (s)
======================  ================  ===========  ========
extra0                  194 rules, wells  0            9,196
                        and more
extra1                  LU.a              0            1,766
extra2                  LU.d              0            759
extra3                  LU.d1             0            872
extra4                  LU.c, LU.c1       0            17,300
extra5                  93 metal rules    0            518
======================  ================  ===========  ========

The run counts 862 KLayout rules, the main deck's 590 among them, which
the whole sign-off run of run r10 had run alone. All of the kit's rules have
now run on the top's GDS. Sign-off reads the
tiles as black boxes here, and the tile's own sign-off runs all 862 rules on
its GDS (run r10, no marker). The SRAMs are the kit's and are not checked
inside. The latch-up rules LU.c and LU.c1 took 4.8 hours on one thread,
against 5.3 hours on the GDS of run r05.

Stricter antenna rules
----------------------

The kit's antenna deck gives a net the limit of Ant.e (20,000) once a diode
over 0.16 um2 joins it on any layer, so a gate whose driver joins it only on
a higher metal is judged as protected on the metals beneath. ``make
antenna-strict`` runs a copy, written at run time from the kit's deck, that
counts a layer's area unless a diode has joined the net by that layer, and
holds the sum to the 200 of Ant.b. Its six cases passed (``make
antenna-strict-faults``): the kit's deck credits a diode that only Metal2
joins and the copy does not, a gate without a diode fails the copy, and a
missing report, a cut one and one short of a category stop it with status 2.

On the release 1.1 GDS the copy took 1,478 s on two threads and found three
gates over the limit, each with its two gate shapes marked from Ant.b on
Metal4 up::

    antenna_strict: Ant.b_Metal4: 6 markers
    antenna_strict: gate at (3131.015,1046.39) um, highest cumulative metal ratio 208.62
    antenna_strict: gate at (2899.365,781.02) um, highest cumulative metal ratio 200.52
    antenna_strict: gate at (2085.66,1117.44) um, highest cumulative metal ratio 200.48
    antenna_strict: 24 markers in 4 of 31 categories

==========================  ============================  ========  ===========
Gate at (um)                Cell and net                  Ratio     Metal4 part
==========================  ============================  ========  ===========
(3131.0, 1046.4)            bank SRAM 0, ``A_DIN[27]``    208.6     194.7
                            (``net24609``)
(2899.4, 781.0)             ``_138570_`` (a21oi_1), B1    200.5     196.7
                            (``net23875``)
(2085.7, 1117.4)            ``place24954`` (buf_1),       200.5     173.8
                            ``net24969``
==========================  ============================  ========  ===========

The SRAM pin is the one nearest the marked gate inside the macro, and its
net also feeds the same pin of bank SRAM 1. In each net a long Metal4 run
reaches the driver's diffusion only through Metal5, and none of the nets
holds an antenna diode cell. Sign-off's antenna check and the kit's deck
pass all three. A copy of the same kind found no marker on the GDS of run
r08, so the rebuild of the top in run r10 made them. They stay open in
release 1.1, and run r12 repairs them in the next layout.

Drivers of the hand-off views
-----------------------------

The hand-off views are corrected for ``sg13g2_buf_2`` on every input.
``make handoff-check HANDOFF_DRIVER=CELL`` now drives the data inputs from
another cell in both the wrapper and the reference. With ``sg13g2_buf_2``
named so, it passes as the plain check did in run r10 (inputs within 1 ps).
The other buffers, at ``THREADS=2``, about 280 s each:

==================  ==============  ==============  ==============  =======
Driver              Slow            Typical         Fast            Verdict
                    setup / hold    setup / hold    setup / hold
==================  ==============  ==============  ==============  =======
``sg13g2_buf_1``    102 / --        53 / --         26 / --         FAIL
``sg13g2_buf_2``    -- / --         -- / --         -- / --         PASS
``sg13g2_buf_4``    2 / 57          1 / 22          0 / 10          FAIL
``sg13g2_buf_8``    -- / 89         -- / 40         -- / 18         FAIL
``sg13g2_buf_16``   -- / 106        -- / 47         -- / 21         FAIL
==================  ==============  ==============  ==============  =======

The figures are the largest optimism at any input, in ps, and a dash stands
for none. Everything over 20 ps lies at five inputs::

    buf_16: scan_in[2] hold 106, scan_in[3] 93, scan_in[6] 89, s_echo_last 82, scan_in[5] 39 ps (shift, slow)
    buf_1:  scan_in[2] setup 102, scan_in[3] 89, s_echo_last 95, scan_in[6] 71, scan_in[5] 29 ps (shift, slow)

Their first cell lies far inside the block, so the wire behind the pin is
long and its delay depends on the driver::

    scan_in[2]   INPUT   1238.3 um to the nearest cell, 1 loads
    scan_in[3]   INPUT   1218.5 um to the nearest cell, 1 loads
    s_echo_last  INPUT   1225.8 um to the nearest cell, 2 loads
    scan_in[6]   INPUT    971.1 um to the nearest cell, 1 loads
    scan_in[5]   INPUT    239.4 um to the nearest cell, 1 loads

For ``scan_in[2]``, ``scan_in[3]`` and ``s_echo_last`` the first cell is
an ``sg13g2_buf_8`` that timing-driven global placement inserted near the
loads (``wire6710``, ``wire6709`` and ``wire6714``), and no buffer stands
at the pin. The
other inputs stay within 18 ps with every driver. ``test_mode`` (787 um) and
``axi_clk`` (1,346 um to its first clock buffer) are also far from their
cells, but the views hold no data arc on ``test_mode`` and the clock's
latency is part of the views. The integration guide (Views) gives the table
and asks for ``sg13g2_buf_2`` or a margin on the five inputs. Run r12 places
a buffer at each of these pins, and at ``test_mode``, in the next layout.

Density windows
---------------

``make density-windows THREADS=3`` measures each of the deck's 40 windows
of 800 um on the delivered GDS in about four minutes, and must agree with
the deck's figures of ``make density`` on the same GDS (it did on every
layer, and against the figures of the filled copy it stopped with status 1).
Under each low window it gives the share and density of the SRAMs, the tiles
and the top's own logic:

========  ===========  =================  ===============  ==================
Layer     Low windows  Tiles inside them  SRAMs            Top's logic inside
                                                           them
========  ===========  =================  ===============  ==================
Activ     7            34.6 to 36.4%      35.3 to 36.0%    15.8 to 21.7%
Metal1    6            29.8 to 32.7%      38.6%            14.5 to 21.0%
Metal2    19           12.9 to 13.6%      36.4 to 38.3%    13.9 to 35.7%
Metal3    16           18.6 to 20.5%      40.4 to 42.2%    18.1 to 30.9%
Metal4    3            25.5 to 25.8%      43.6%            20.9 to 23.4%
========  ===========  =================  ===============  ==================

The SRAMs are not the cause. On Metal2 and Metal3 the tiles hold 13% and
19%, and the top's logic areas are thin on every layer.

Denser fill, a trial
--------------------

The final stage fills Metal1 to Metal5 with the platform's rules: one shape
of 2 by 5 um, 1.2 um between fills and 1.0 um from other metal. The kit
allows fill from 1 um wide up to 5 um long (MnFil.a1, MnFil.a2), 0.42 um
apart (MnFil.b) and 0.42 um from drawn metal (MnFil.c). Copies of both
levels' ``5_4_eco.odb`` were filled with several rule sets outside the
build, streamed and measured with the script above. Each new set used the
shapes 5 x 2, 5 x 1, 2 x 1 and 1 x 1 um, with the spacings given as
between fills and to other metal, in um. Figures are global and lowest
window, in percent:

=======================  =============  =============  =============  =============  =============
Rule set                 Metal1         Metal2         Metal3         Metal4         Metal5
=======================  =============  =============  =============  =============  =============
release 1.1 (2 x 5 only  29.2, 16.4     24.9, 13.5     28.0, 18.8     33.4, 22.7     36.6, 25.6
at 1.2 / 1.0)
0.42 / 0.42              50.1, 45.6     43.1, 30.0     44.4, 33.0     55.9, 45.4     62.6, 46.5
0.6 / 1.0                39.2, 36.2     33.9, 18.9     35.3, 22.4     46.0, 34.2     50.5, 33.9
1.2 / 0.42               41.8, 38.7     32.1, 23.3     34.2, 26.7     40.9, 34.0     45.8, 37.1
0.6 / 0.42 on Metal2     36.5, 33.8     40.2, 28.8     41.8, 31.7     37.2, 28.1     40.9, 30.0
and Metal3, 1.2 / 1.0
on the others
=======================  =============  =============  =============  =============  =============

The first new set breaks the global maximum of Metal5 (62.6% against 60%),
and the next two leave Metal2 windows under 25%. The last set meets every
minimum and maximum on Metal1 to Metal5 (highest
window 56.6% on Metal3, limit 75%), and the kit's density deck on its GDS
agreed and marked only Activ and TopMetal2, which are the chip's. Metal2
needs fill within 0.42 um of the wires to reach 25% in the windows over the
tiles, where the tile alone reaches 27% with it. The tile's GDS with that
fill was clean in the kit's main deck (BEOL rules) and in its maximal deck.
OpenRCX gives the same SPEF with and without fill, because it does not read
fill. Fill 0.42 um from Metal2 and Metal3 wires adds coupling that the
flow's extraction does not see. The last set went into the flow in run r12,
and the release 1.1 layout stays as it is.

The VDD piece on TopMetal1
--------------------------

The routing trial of run r10 found one VDD piece on TopMetal1, 205 um long
at x = 3,413 um, that got only 2 vias from the trial's TopMetal2 grid. It is
the grid generator's strap in the 100 um channel between the two bank
SRAMs, already in ``3_pdn.odb``. The two VDD straps that cross the channel
(x = 3,373.62 and 3,434.10 um) have no via down to the rails between
y = 1,039.50 and 1,158.28 um, beside the SRAM grids, so the rows there reach
TopMetal1 only through this piece, by 16 via stacks. The integration guide
(Chip-level routing trial) now says so.

CI
--

``env -i PATH=$PATH HOME= THREADS=4 bash .ci/run`` in a fresh clone of
commit 4ff03ba passed while this run's decks, the trials and a hand-off
check shared the machine::

    ci: [6/19] mutants-stap passed in 2408 s
    ci: 19 of 19 steps passed, 2408 s
    ci: passed

The other lane's steps added up to 1,387 s. At four threads the mutants
lane has three, and its nine mutants that reach ``long_line`` take three
rounds. The time is close to the 2,401 s of the earlier run at
``THREADS=4`` in run r10 and says nothing new about the default of 15.

Not run or open
---------------

- The three gates of the stricter antenna reading, the five inputs whose
  views depend on the driver and the low metal windows stay in release 1.1.
  Run r12 mends them in the next layout.
- The fill trial measured each rule set with the window script, and the
  kit's density deck ran on two of them. Sign-off's own parasitics were not
  compared with and without fill.
- CI was not timed at its default of 15 threads in this run.
- The open items of release 1.0 stand: the planned size, the two model
  misses and the four surviving control mutants.
