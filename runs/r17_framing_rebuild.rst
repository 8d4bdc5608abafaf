Framing run with lines back to back, both levels rebuilt and signed off
======================================================================

A ``slot_ctrl`` that never clears ``barred`` once a line has ended passed
every bench run. After a framing error in a running line, such a slot
controller frees all three slots of every later line when it ends, where it
must free only the slot of the oldest pulse. No run sent more than three
good pulses in a row after a framing error, so no line ever ran while a
pulse waited for the slot of that line's oldest pulse.

Commit 9bbe2f0 adds a last part to the ``framing`` run. An early last comes
while window 2 runs, and pulses 0 to 5 follow at full rate. Windows 0 to 3
then run back to back. Pulse 5 fills the slot of pulse 1, the oldest pulse
of window 1, so it must be held off until window 1 has ended, and the bench
checks that its first sample has not been taken by then. The RTL is not
changed. On the RTL the run now takes 131,889 cycles against 79,041 before::

    [68461] early last while window 2 runs, then six pulses at full rate
    [78741] line 4 matches window 2 of configuration 0, 12194 cycles after its last echo
    [95031] line 5 matches window 0 of configuration 0, 12192 cycles after its last echo
    [107217] line 6 matches window 1 of configuration 0, 22330 cycles after its last echo
    [107217] window 1 ended with pulse 5 held off
    [119403] line 7 matches window 2 of configuration 0, 22322 cycles after its last echo
    [131589] line 8 matches window 3 of configuration 0, 22322 cycles after its last echo

The fault was made by hand in a copy of the RTL, with the clearing
assignment of ``barred`` removed, and sign-off's bench check was run on the
copy. Only ``framing`` failed, 14 of 15 items passed::

    BENCH FAIL: window 1 cell 36: output 0x7fff7fff, expected 0xeba905a9 (configuration 0) (cycle 97261, 5 lines done)

In a second copy, whose bench prints a wrong output and goes on, the same
fault fails at the new check::

    BENCH FAIL: pulse 5 was written into the slot of pulse 1 while window 1 ran (cycle 107217, 6 lines done)

Build
-----

The build folder was empty, and both levels were built at commit 9bbe2f0
with the thread counts of run r16::

    make stap-gds THREADS_stap_tile=8 THREADS_stap=10

The machine also ran the mutants check, coverage and a CI run during the
tile's detailed route, which took 8,742 s against 5,650 s in run r15. The
top's stages printed the same flow lines as in run r16, for example::

    [flow] after the first round: setup 0.065 ns, hold 0.057 ns, electrical misses slew 6 capacitance 34 macro_outputs 52 clock_pins 1 far_ties 140, ports without a cell at the pin 79
    [flow] routed, pass 2: setup 0.058 ns, hold 0.041 ns, electrical misses slew 0 capacitance 0 macro_outputs 0 clock_pins 0 far_ties 0

The picture of the top's GDS, made by ``scripts/gds_picture.py`` at 1,200
pixels, is byte for byte that of run r16 (``runs/img/r16_top_final.png``).

Sign-off
--------

::

    make signoff-stap_tile THREADS=4 THREADS_stap_tile=8 THREADS_stap=10 SIGNOFF_FLAGS=--record
    make signoff-stap THREADS=8 THREADS_stap_tile=8 THREADS_stap=10 SIGNOFF_FLAGS=--record

    SIGNOFF PASS stap_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS stap: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels wrote the same rows to ``runs/signoff.csv`` as in run r16, and
``git diff`` shows no change to the file, so every figure there is
unchanged (top setup +0.058 ns, hold +0.041 ns, 948,425 um2, 183.1 mW).
Since ``--record`` writes the rows, the ``record`` check compared nothing,
and no whole run without it was made. Sign-off's gate-level check ran the
longer ``framing`` run on the synthesized and the final netlist, from three random
starts and from all ones, and all eight runs passed with window 1 ending
before pulse 5 was taken.

The top's mutants check caught 30 of 30 and 16 of 20 in control logic, with
the four survivors listed in the bench guide, as did ``make mutants-stap
THREADS=4`` at commit 9bbe2f0 alone in 2,863 s. Coverage at the same commit is 99.3% of
lines and 97.7% of branches, 99.2% and 97.5% by the listed runs alone. The
clean clone of commit 9bbe2f0 passed ``.ci/run`` with an empty HOME at
``THREADS=6`` in 48 min 24 s, 20 of 20 steps, while the tile was routed
beside it.

What failed or was not run
--------------------------

- The project's own checks (scan flush, four-state simulation, flat timing,
  fill timing, floorplan check) were not run again on this build, and
  neither were ``make density`` and ``make antenna-strict``. Their results
  on run r16 stand for this layout only as far as the equal sign-off
  figures and the equal picture show it to be the same.
- The fault of this record is not in sign-off's draw of mutants, so the
  mutants check does not count it.
