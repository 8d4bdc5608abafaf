Trial synthesis and the choice of TAPS
======================================

The first synthesis of the full design at ``TAPS`` = 3 was counted at each
level to choose between ``TAPS`` = 2 and 3. The flow synthesizes each level
flat with the slow-corner Liberty (``make stap_tile-synth stap-synth``), and the
placed counts come from ``make stap_tile-place stap-place``.

Figures
-------

=================================  =============  ============  ============
Figure                             ``stap_tile``  ``stap`` own  Total
=================================  =============  ============  ============
planned cells                      17,000         16,000        84,000
synthesized, buffers left out      19,244         47,500        124,500
placed, buffers and ties in        19,739         57,546        136,502
placed, buffers left out           18,421         48,347        122,031
flip-flops                         2,186          6,482         15,226
=================================  =============  ============  ============

The top's own logic is three times its estimate. Most of it does not scale
with ``TAPS``. The unit counts from their own synthesis (typical Liberty)
were: ``cmac`` 8,621, ``solver`` 6,887, ``filter`` 3,813, ``feeder`` 3,487,
``axi_regs`` 2,665 and ``cfg_shadow`` 897 cells. The solver's floating formats,
which the second review's case on the weight range called for, and the
complex multiply-accumulate unit account for almost half of the top.

Estimate for TAPS = 2
---------------------

``TAPS`` = 2 was not synthesized. Scaled from the unit counts above, a tile
would lose about 12 of its 21 register-file entries (about 2,500 cells) and
the top about 4,000 cells in the feeder, the configuration copy, the
snapshot registers and the solver's storage. That gives about 115,000 placed
cells, which is nearer 84,000 than 136,500 but still 37% over it. This is an
estimate, not a measurement.

Decision
--------

``TAPS`` stays 3. ``TAPS`` = 2 would leave six echo SRAMs and eight SRAMs in
all, where the block is specified with ten, and would break the floorplan of
two rows of four echo SRAMs. Neither value comes near the planned 84,000
cells, so the size is recorded as a miss against the estimate, and the
largest units are the first candidates for area work. The synthesized top is
just under the sign-off ceiling of 48,000 logic cells (1.5 times the locked
32,000), so any growth of the top must be paid for inside it.

Not run
-------

No ``TAPS`` = 2 netlist was built, because the schedule, the cases and the
floorplan would all have to change for it.
