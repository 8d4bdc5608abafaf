Top's electrical repair and sign-off
====================================

The r07 top met setup and hold at sign-off but missed the electrical and
clock-slew checks. This run adds an electrical repair to the second ECO
round and takes the top from its r07 first round (``5_3_eco.odb``, which
did not change) to GDS again, in the clean clone by
``make stap-gds THREADS=8`` at commit 6a99571. The tile's files are those of
r06, byte for byte (see below).

.. image:: img/r08_top_final.png
   :width: 700

The picture shows the top's GDS with the echo SRAMs in two rows on the north
edge, the R banks east and the four tiles on the south edge.

What r07 missed
---------------

The sign-off run of r07 (commit a036e37) failed these items, and the flow's
own timer, loaded with the same parasitics, showed each of them:

- Slew at ``g_bank[1]`` ``A_BIST_ADDR[3:0]``: 0.78 ns at slow against the
  SRAM's 0.595 ns. The placement's tie sharing (``share_ties``) groups up to
  eight loads in bands across the die, with no bound on distance, and one
  ``tielo`` drove the four BIST pins and three tiles' ``tile_id`` pins over
  2.9 mm of wire.
- Capacitance at 21 pins: three ``buf_1`` of the placement's and the ECO's
  fanout repair (up to 391 fF against 300 fF), the flop ``bc_phase[4]``
  (602 fF against 600 fF) and 17 SRAM data outputs (up to 82 fF against
  64 fF). The SRAMs' views set no capacitance limit on ``A_DOUT``; sign-off
  holds each to the range of its delay tables, 64 fF, which the timer does
  not check.
- Clock slew at typical: ``line_end`` (294 ps) and
  ``u_feeder.capture[2][6]`` (166 ps) against 150 ps. Each hung directly on
  a trunk net of the tree, 370 um and 290 um from its 16x buffer.

Repair
------

The second ECO round (``flow/lib/eco_sizing.tcl`` with
``flow/lib/electrical.tcl``) now loads the typical corner too and, before
its timing repair:

- splits each tie net that reaches further than 500 um: 136 nets, 256 new
  ties, one for each group of loads within 100 um;
- buffers each register clock pin over 130 ps at typical with a ``buf_2``
  beside the register (two pins);
- sizes up drivers over their slew or capacitance limit (four ``buf_1`` and
  ``buf_2``), and buffers macro outputs, and cells that have no stronger
  version, with a ``buf_4`` beside them: 52 SRAM outputs over 57.6 fF, 90% of
  64 fF, and ``bc_phase[4]``.

``repair_design`` was tried first: it found the 26 capacitance misses, but
with no estimate for the nets it changed (EST-0027) it left 19 of them. The
round then sizes for setup, repairs hold, mends once more and reroutes the
changed nets. The routed result left three pins over their slew limit
(``g_echo[7]`` ``A_DIN[14]`` at 0.63 ns; a ``nand4_1``, the kit's only nand4,
driving an ``o21ai`` 260 um away at 2.52 ns against 2.51 ns), so the round
now checks its extracted result and mends it in up to two more passes. The
second pass found nothing::

    [flow] after the first round: setup -0.858 ns, hold 0.012 ns, electrical misses slew 5 capacitance 22 macro_outputs 52 clock_pins 2 far_ties 136
    [flow] rerouting 518 nets
    [flow] routed, pass 1: setup 0.165 ns, hold 0.052 ns, electrical misses slew 3 capacitance 0 macro_outputs 0 clock_pins 0 far_ties 0
    [flow] rerouting 4 nets
    [flow] routed, pass 2: setup 0.165 ns, hold 0.052 ns, electrical misses slew 0 capacitance 0 macro_outputs 0 clock_pins 0 far_ties 0

The round took 23 minutes at eight threads, most of it in the two detailed
routes. Hold at slow is +0.071 ns and at typical +0.073 ns. With extracted
wires the registers' ``clk`` arrives at 2.086 to 2.556 ns at slow (mean
2.290 ns) and 0.841 to 1.141 ns at fast; ``axi_clk`` at 2.121 to 2.273 ns
(mean 2.226 ns) at slow.

A block with no miss still passes the first round's files through. The tile
ran the new round (setup +0.234 ns, hold +0.069 ns, no miss) and its final
database, GDS, netlist, LEF and Liberty views kept the r06 hashes; only the
date lines of its SPEF files changed. While the tile's build was brought up
to the current Makefile, its ECO stage ran again at eight threads and wrote
a ``5_3_eco.odb`` with the hash of r06's.

The sign-off limits' tie, clock and macro-output margins are the flow's:
20 ps on clock slew and 10% on SRAM outputs.

Sign-off
--------

``make signoff THREADS=12 THREADS_stap_tile=8 THREADS_stap=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit 2d82068 found every stage
of both levels up to date and ran the whole sign-off of each level. The tile
was SIGNOFF PASS again (27 checks, 264 s) with the figures of r06. The top's
timing::

    func slow  setup  +0.165 ns  g_echo[3] A_DOUT to u_feeder.capture[3][8]
    func slow  setup  +0.193 ns  dp_k[0] to u_solver.base17[9]
    func fast  hold   +0.052 ns  reg_steer[258] to cfg_steer[258]
    func slow  hold   +0.071 ns  echo_din[149] to g_echo[5] A_DIN
    shift      hold   +0.052 ns  (fast), +0.071 ns (slow)

Every check passed, and the run ended::

    PASS  electrical   19 of 19 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 424 s
    PASS  lvs          12 of 12 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1394 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS stap: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst clock-pin slew at typical is 124 ps (``s_axi_rvalid``), and the
port registers' arrivals lie within 0.21 ns (``clk``) and 0.11 ns
(``axi_clk``) of their means at slow. Power in the bench workload is
182.4 mW at typical, of which the SRAMs and tiles take 110.1 mW. Static IR
drop is 0.076% on VDD and 0.130% on VSS. Lines and branches are 99.2% and
97.5% covered, and 96.7% of the mutants are caught. The top's row of
``runs/signoff.csv`` comes from this run; the tile's rows did not change.

make signoff
------------

The same ``make signoff`` then ran the project's own checks on the final
netlists, and passed all nine steps in 46 minutes::

    scan_flush stap: PASS, 11 chains of lengths 1100 1101 1100 1101 1100 1101 1100 1101 3022 3022 511, 3096 bits each, 6120 cycles, simulated in 814 s (826 s)
    xprop: PASS, 12 control bits known in all 461 cycles after reset
    flat_timing func slow_1p08V_125C: PASS setup 0.165 hold 0.071, boundary setup 2.788 hold 0.427, violating endpoints setup 0 hold 0
    flat_timing func fast_1p32V_m40C: PASS setup 3.759 hold 0.052, boundary setup 4.981 hold 0.112, violating endpoints setup 0 hold 0
    flat_timing shift slow_1p08V_125C: PASS setup 23.683 hold 0.071, boundary setup 24.404 hold 0.427, violating endpoints setup 0 hold 0
    flat_timing shift fast_1p32V_m40C: PASS setup 27.648 hold 0.052, boundary setup 27.823 hold 0.112, violating endpoints setup 0 hold 0
    signoff: 9 of 9 steps passed, 2743 s

Flat timing reads both levels' sign-off netlists and parasitics, the tiles
by their own SPEF. Across the tile boundary the worst setup is +2.788 ns
and the worst hold +0.112 ns; over the whole design it repeats the top's
sign-off figures. Every stage of both levels was up to date, so the run
shows that the committed flow rebuilds the recorded layouts; a run from an
empty build, which takes the stages' times of r06 to r08 on top, was not
made.

Not run or not checked
----------------------

The top's DRC runs the kit's main deck alone (``[decks] extra_rules =
false``, as a release of over 10,000 cells does). The extra decks were last
run on the r05 GDS, where five of six found nothing and the latch-up deck
had not ended after five hours. Sign-off's antenna check leaves out the
tiles' inputs, whose abstract has no gate area; the flow puts a diode beside
each of them. As a one-off probe, a copy of the kit's antenna deck that
gives no credit for diodes over 0.16 um2 (the stricter reading of the
tool's closing notes) ran in KLayout on the final GDS in 23 minutes and
reported no marker in any of its 31 categories. It is not part of the flow
or of ``make signoff``. The tie sharing at
placement still groups far-flung loads; the ECO mends the result, and the
placement stage is unchanged so that the tile's r06 files stand.
