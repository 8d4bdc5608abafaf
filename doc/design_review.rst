Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later read a second time against the
requirements. Each finding below was shown with a failing case. The table keeps
the fix and the test or run that covers it, with its result once it has run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, result
   * - R1
     - high
     - Rotating the pairs (R, x) appends the row x, so ``R^H R`` becomes the
       conjugate of the sample covariance. With one clutter line 50 dB above
       noise the clutter stays at about -16.5 dB instead of about -71 dB, and
       a model written the same way agrees with the RTL.
     - The feeder negates Q of every training element, so the row ``x^H`` is
       appended. The filter uses x as stored.
     - Model test of suppression: conjugated training is 37.5 dB below the
       unconjugated variant. At 30 dB clutter the fixed point is within
       3.2 dB of double precision; at 50 dB it leaves -38.6 dB against
       -48.6 dB, a listed miss. Bench run ``clutter`` passes.
   * - R2
     - medium
     - At B = 64 and G = 8 a window moved inward at a line end trains block 0
       on 56 cells.
     - A block trains on the 24 cells beyond each guard band, and cells
       missing at a line end come from the far side, continuing outward.
     - Model test of training cells passes at B = 32 and 64 with G = 0, 8
       and 16. Bench run ``small_blocks`` (G = 16) passes.
   * - R3
     - high
     - With the detector holding ready low, block 3's drain overwrote block
       1's unsolved R, and the last block of a line was never checked.
     - The first snapshot of block b waits for the release of bank
       ``b mod 2`` by the solver of block ``b - 2``.
     - Bench run ``det_stall`` passes (ready low for 6,000 and 3,000
       cycles).
   * - R4
     - high
     - TAPS = 4 gives 30 R elements a tile, a snapshot interval of at least
       31 cycles and echo SRAM rows 3,922 um wide.
     - TAPS is 3, chosen at the first synthesis.
     - Trial-synthesis run record r01: TAPS stays 3.
   * - R5
     - medium
     - A misplaced or missing last flag had no defined outcome, and a missing
       one would wrap the cell address.
     - The pulse is discarded with the framing error set, samples are dropped
       to the next last flag, and the stored pulses are barred.
     - Bench run ``framing`` passes.
   * - R6
     - medium
     - A configuration copy inside a burst of register writes mixed old and
       new values.
     - ``CTRL.commit``: the core copies only while it is set, in one cycle,
       and clears it.
     - Bench runs ``commit`` and ``commit_backlog`` pass.
   * - R7
     - high
     - The northern SRAM row's nets face the back of the southern row, which
       left no gaps.
     - A channel of about 100 um between the rows and three gaps of about
       150 um between the southern macros.
     - First top placement: global route with no overflow on any layer,
       gaps and channel included. Floorplan check of the top: see the run
       records. The top with its clock tree routed globally with no overflow
       and in detail with no marker (run r05). The rebuilt top again
       left no overflow on any layer (run r07), and its routed layout
       signed off with no router violation, DRC marker or short (run
       r08).
   * - R8
     - medium
     - A row-to-row time of 24 makes rows 0 and 3 collide in the boundary
       unit, and so do 20 to 22.
     - D is 23, and the row starts must differ modulo 18.
     - Schedule test passes at D = 23 and shows the generator failing at
       D = 24 (rows 0 and 3) and D = 21 (rows 0 and 6).
   * - R9
     - medium
     - A 700 um tile is at 71%, and a 3,700 by 1,700 um top at about 62%.
     - Both outlines are recomputed from the first synthesis.
     - Tile 705.6 um square at 62.0%, top 4,058.88 by 1,851.36 um at 55.3%
       at the floorplan (run records r01 to r03).
   * - R10
     - medium
     - At the slow corner the SRAMs need about 1.0 ns of hold on their data
       and mask inputs, and a register beside the macro gives about 0.37 ns.
     - Hold is met at both corners, the SRAM clock pins are clocked about
       0.7 ns early, and delay cells cover the rest.
     - The tree clocks every SRAM 0.70 ns before the top's registers at the
       slow corner (run r05). With extracted wires the routed top missed
       hold by 0.35 ns (slow) and 0.31 ns (fast), mostly at the SRAM
       inputs, and one ECO round left -0.038 ns (slow) and +0.009 ns (fast)
       in the flow's timing. The top's first whole sign-off run misses hold
       by 0.003 ns at slow on one SRAM data input and meets it at fast
       (+0.036 ns). The top rebuilt with the flow's corner parasitics, which
       equal sign-off's, meets hold everywhere after its two ECO rounds,
       SRAM inputs included (+0.076 ns slow, +0.055 ns fast, run r07). The
       top's whole sign-off run after the electrical repair meets hold at
       every corner in both modes: +0.071 ns at slow on the SRAM data
       inputs (``echo_din[149]`` to ``g_echo[5]``) and +0.052 ns at fast
       (run r08, SIGNOFF PASS).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run, result
   * - S1
     - high
     - A framing error emptied every slot, including those of the running
       line, so a stalled line later trained and filtered on newer pulses.
     - A framing error bars the stored pulses, but the running line's slots
       stay busy until it ends.
     - Bench run ``framing`` (error while a line runs) and the unit test of
       the slot controller pass.
   * - S2
     - medium
     - The two clocks were signed off exactly aligned, so 200 ps of skew
       between their pins in the chip could break a hold check with 10 ps of
       slack.
     - The chip must keep the pin skew within 0.15 ns, and the constraints
       add it to the uncertainty of the paths between the clocks.
     - The constraints add the skew to the inter-clock uncertainty (0.41 ns
       setup, 0.20 ns hold). The routed top's first whole sign-off run
       times the paths between the clocks with it, and none of them misses
       in functional mode (run r05).
   * - S3
     - medium
     - After ``rst_n`` alone the core kept running on reset values of its
       configuration copy, with no sign of it.
     - ``rst_n`` clears the copy's valid flag (``STATUS`` bit 2), no line
       starts without a valid copy, and a pending commit survives.
     - Bench runs ``framing`` and ``resets`` pass.
   * - S4
     - medium
     - One fixed 18-bit weight format could not cover a quiet block
       (weights near 2,500) and a loud one (weights near 0.04).
     - u and w carry an exponent each, the weights share a block exponent,
       and the output shift undoes it.
     - Model test of arithmetic passes: the weights of a quiet and a loud
       block span 206 dB within 8-bit exponents.
   * - S5
     - medium
     - A second update written while a commit was pending was copied half
       written.
     - Configuration writes are refused with SLVERR while ``commit`` is set.
     - Bench runs ``commit`` and ``axi`` pass.
   * - S6
     - medium
     - ``CTRL.enable`` used directly stopped the core on an AXI reset, and
       used through a copy taken only at line starts it could never start.
     - Enable is part of the committed copy, and a pending commit is copied
       whenever no line runs.
     - Bench run ``commit`` passes.
