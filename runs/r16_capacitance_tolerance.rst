Capacitance misses under 1 fF, the top's second ECO round again
================================================================

The top of run r15 failed sign-off's electrical check on one pin, an
``sg13g2_inv_1`` at 300.6 fF against its 300 fF limit, which the flow's
repair had never seen. On the r15 database with sign-off's slow SPEF, loaded
as sign-off loads it, the timer gives::

    report_check_types -max_capacitance              _175225_/Y  300.0000  300.6034  -0.6034 (VIOLATED)
    report_check_types -max_capacitance -violators   (no pin)
    sta::max_capacitance_violation_count             0

With a design limit of 299.5 fF set over the Liberty limits, the same pin
appears in the violator list at -1.10 fF, and the count goes from 0 to 123.
The violator list and the count compare each slack with zero at a tolerance
of 1e-15 in SI units, which for a capacitance is 1 fF, so they drop a pin
that is less than 1 fF over. The report of the worst pins compares exactly,
and so does sign-off. The SRAM output at 64.6 fF that passed the flow and
failed sign-off in run r08 was 0.6 fF over as well, and the SRAMs' views
hold ``A_DOUT`` to 64 fF, so it was most likely the same fault and not a
missing limit in the views, as that record reads it.

Commit af50c0c reads the misses from
``report_check_types -max_slew -max_capacitance -max_count 1000`` without
``-violators``, taking the lines marked VIOLATED, and counts them the same
way. Commit 922f6c2 corrects the two comments on the SRAM outputs. Only the
second ECO stage (``eco_sizing``) reads these procedures, so only that stage
and the ones after it ran again, at the thread counts of run r15.

.. image:: img/r16_top_final.png
   :width: 700

Build
-----

::

    make stap-gds THREADS_stap_tile=8 THREADS_stap=10

The tile's ``eco_sizing`` found no miss with the new reading either, passed
its database through byte for byte in 12 s, and no later tile stage ran.
The tile's layout is that of run r15. The top's ``eco_sizing`` took 2,335 s,
its final stage 549 s and its GDS 19 s. The new reading counted two more pins
than the old one, each less than 1 fF over its limit. The SRAM output got a buffer in
both runs, in run r15 under the flow's 57.6 fF rule. The buffer
``load_slew31566`` was within its limit at run r15's sign-off and was sized
up in this one:

==================================  ==========================  ===========================
Round                               Run r15                     This run
==================================  ==========================  ===========================
First, on the ECO's database        capacitance 33              capacitance 34
                                                                (``A_DOUT[4]`` of
                                                                ``g_echo[2]``, 64.5 to
                                                                65 fF)
Routed, pass 1                      capacitance 2               capacitance 3
                                                                (``load_slew31566/X``,
                                                                300.0 to 300.5 fF, sized to
                                                                ``sg13g2_buf_2``)
Routed, pass 2                      0 (misses under 1 fF not    0
                                    read)
==================================  ==========================  ===========================

The flow's lines::

    [flow] after the first round: setup 0.065 ns, hold 0.057 ns, electrical misses slew 6 capacitance 34 macro_outputs 52 clock_pins 1 far_ties 140, ports without a cell at the pin 79
    [flow] routed, pass 1: setup 0.058 ns, hold 0.041 ns, electrical misses slew 0 capacitance 3 macro_outputs 5 clock_pins 0 far_ties 0
    [flow] load_slew31566/X: capacitance 0.300 against 0.300, sg13g2_buf_1 sized to sg13g2_buf_2
    [flow] routed, pass 2: setup 0.058 ns, hold 0.041 ns, electrical misses slew 0 capacitance 0 macro_outputs 0 clock_pins 0 far_ties 0
    [flow] fill round 4: with the fill grounded setup 0.068 ns, hold 0.056 ns, 3 endpoints under 0.10 ns, 0 nets to clear further

Because the order of the first round's repairs changed, the later repairs
fell a little differently, and ``_175225_`` of run r15 ended under its
limit. The final stage removed 23,864 fill shapes beside the paths under
0.1 ns with the fill grounded (run r15: 23,966). The router ended with no
marker.

Sign-off
--------

The tile was signed off at commit af50c0c while the top was built, and the
top at commit 922f6c2, both with ``SIGNOFF_FLAGS=--record``. The tile wrote
the same rows to ``runs/signoff.csv`` as in run r15. The top's first run
failed only on the pending row of run r15, under which nothing failed any
more. With the row removed, the whole run was repeated into
``build/signoff/stap.pass`` without ``--record``, and its ``record`` check
passed against the rows that the first run wrote::

    make signoff-stap_tile THREADS=4 THREADS_stap_tile=8 THREADS_stap=10 SIGNOFF_FLAGS=--record
    make signoff-stap THREADS=8 THREADS_stap_tile=8 THREADS_stap=10 SIGNOFF_FLAGS=--record
    signoff run signoff/stap.toml -j 8 --out build/signoff/stap.pass

    SIGNOFF PASS stap_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL stap (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
            fail pending/capacitance/*: nothing fails under the pending row stap:electrical:capacitance/*: remove the row
    PASS  electrical   19 of 19 items passed, 512 s
    SIGNOFF PASS stap: 31 passed; not applicable: frozen, rebuilt, faults

==========================================  ================  ================
Sign-off figure (top)                       Run r15           This run
==========================================  ================  ================
Setup, slow                                 +0.055 ns         +0.058 ns
Hold, worst (fast)                          +0.039 ns         +0.041 ns
Placed cells                                58,947            58,964
Cell area                                   948,340 um2       948,425 um2
Wire length                                 4,796,774 um      4,796,974 um
Static IR drop, VDD                         0.161%            0.161%
Clock slew at typical                       85.1 ps           85.1 ps
Power at typical, workload                  183.1 mW          183.1 mW
Mutants, all and control                    30 of 30, 16/20   30 of 30, 16/20
Lines and branches covered                  99.3%, 97.7%      99.3%, 97.7%
Capacitance misses                          1                 0
==========================================  ================  ================

Sign-off's worst capacitance at the top is now an SRAM output,
``g_echo[0]`` ``A_DOUT[53]`` at 57.4 fF against 64 fF at slow. The bench
gives ``bench_snapshot_cycles=18``, ``bench_line_cycles=12183`` at B = 64,
and 17,054 at B = 32 (``small_blocks``), as in run r15, since the RTL is
the same.

Checks of the change and own checks
-----------------------------------

The new reading was seen to catch pins that the old one passed. On the
r15 database the report that it reads marks ``_175225_/Y`` VIOLATED, as
shown at the top of this record, and on the ECO's database, which this run
did not change, its first round counted 34 capacitance misses where the
old reading counted 33 in run r15.

::

    scan_flush stap_tile: PASS, 2 chains of lengths 1100 1101, 1176 bits each, 2279 cycles, simulated in 20 s (22 s)
    scan_flush stap: PASS, 11 chains of lengths 1100 1101 1100 1101 1100 1101 1100 1101 3022 3022 511, 3096 bits each, 6120 cycles, simulated in 925 s (940 s)
    xprop: PASS, 12 control bits known in all 461 cycles after reset
    flat_timing func slow_1p08V_125C: PASS setup 0.058 hold 0.128, boundary setup 1.998 hold 0.450, violating endpoints setup 0 hold 0
    flat_timing func fast_1p32V_m40C: PASS setup 3.724 hold 0.041, boundary setup 4.731 hold 0.159, violating endpoints setup 0 hold 0
    fill_timing stap_tile: PASS worst setup 0.192 hold 0.070 ns with the fill, largest loss setup -236.7 ps hold -14.2 ps, negative endpoints 0
    fill_timing stap: PASS worst setup 0.068 hold 0.056 ns with the fill, largest loss setup -555.6 ps hold -107.0 ps, negative endpoints 0
    fill_timing flat func slow_1p08V_125C: PASS setup 0.068 hold 0.193, boundary setup 1.660 hold 0.493, violating endpoints setup 0 hold 0
    fill_timing flat func fast_1p32V_m40C: PASS setup 3.677 hold 0.056, boundary setup 4.616 hold 0.173, violating endpoints setup 0 hold 0

The shift mode passed in flat timing and in the flat run with the fill as
well. The parts of ``make fill-timing`` ran one at a time, the top at
``--jobs 3``, the tile at ``--jobs 2`` and then the flat run, on the
parasitics of the top's first sign-off run. The floorplan check on the
top's placement, which this run did not change, passed its 12 checks.

What failed or was not run
--------------------------

- The first whole run of the top failed only because the pending row of
  run r15 was still listed while nothing failed under it. The row was
  removed and the whole run repeated.
- The top's static IR drop stays at 0.161% against 0.099% in run r13. Its
  cause was not traced. The limit is 1.5%.
- The fill-timing ``tool:`` row was tried again. Sign-off is still 1.6d, and
  its parasitics script still runs ``extract_parasitics`` on the final
  database as it is.
- ``make antenna-strict ANTENNA_THREADS=2`` on this run's GDS (1,469 s)
  marks one gate, where runs r12 and r13 had none. The gate lies inside
  the SRAM ``g_echo[3]``, 44 um above its pins ``A_ADDR[2]``, ``A_ADDR[3]``
  and ``A_BIST_ADDR[3]``, and which net reaches it was not traced. The GDS
  of run r15 was not run through the deck, so it is not known whether that
  layout had it too. Sign-off's antenna and drc checks pass. The item
  stands in ``signoff/pending``::

      antenna_strict: Ant.b_Metal3: 2 markers
      antenna_strict: gate at (3435.105,1698.765) um, highest cumulative metal ratio 202.56
      antenna_strict: gate at (3435.105,1700.79) um, highest cumulative metal ratio 202.56
      antenna_strict: 10 markers in 5 of 31 categories

- ``make density THREADS=4 THREADS_stap_tile=8 THREADS_stap=10`` ran whole
  on this run's GDS and the kit-filled copy. Sign-off's drc check with the
  density rules took 2,010 s on the delivered GDS and 1,938 s on the copy.
  Both mark only the chip's layers, as in run r14: Activ under its global
  minimum (AFil.g) and in 6 windows of the delivered GDS and 1 of the copy
  (AFil.g2), and the empty TopMetal2 (TM2.c)::

      density_report: delivered: 7,517,858 um2, markers {'AFil.g': 1, 'AFil.g2': 6, 'TM2.c': 1}
      density_report: delivered: no window and no layer over a maximum
      density_report: filled: 7,517,858 um2, markers {'AFil.g': 1, 'AFil.g2': 1, 'TM2.c': 1}
      density_report: filled: no window and no layer over a maximum

  On Metal1 to Metal5 the delivered GDS has 36.39 to 41.03% globally and
  26.67 to 56.55% in its windows (run r14 on the release 1.2 GDS: 36.22 to
  40.94% and 26.26 to 56.57%). Sign-off's LVS of the filled copy passed
  (``PASS  lvs 12 of 12 items passed, 937 s``), and the target ended with
  status 0.
- On the GDS of this run, the kit's extra DRC rules (more than five hours
  on the top), the hand-off with its checks and ``signoff run --release``
  were not run. No release was made from it.
