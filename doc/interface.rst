Suppressor interface
====================

This document gives what you see at the ports and registers of ``stap`` and
``stap_tile``, fully enough to verify the block from it. The function behind the
ports is in the specification.

Top ports
---------

Every output of ``stap`` comes from a flip-flop and every input lands in one.

=====================  ===  =====  ===========  ==========================================
Port                   Dir  Width  Clock        Function
=====================  ===  =====  ===========  ==========================================
``clk``                in   1                   main clock, 115.2 MHz
``rst_n``              in   1      ``clk``      reset of the ``clk`` domain, active low
``axi_clk``            in   1                   AXI4-Lite clock, 57.6 MHz, aligned with ``clk``
``axi_rst_n``          in   1      ``axi_clk``  reset of the ``axi_clk`` domain, active low
``s_echo_valid``       in   1      ``clk``      echo sample valid
``s_echo_ready``       out  1      ``clk``      echo sample accepted
``s_echo_data``        in   32     ``clk``      I in [31:16], Q in [15:0], Q1.15
``s_echo_last``        in   1      ``clk``      last sample of a pulse
``m_det_valid``        out  1      ``clk``      output valid
``m_det_ready``        in   1      ``clk``      output accepted
``m_det_data``         out  32     ``clk``      I in [31:16], Q in [15:0], Q1.15
``m_det_last``         out  1      ``clk``      cell 511 of a line
``s_axi_*``            --   --     ``axi_clk``  AXI4-Lite slave, 8-bit address, 32-bit data
``scan_in``            in   11                  scan chain inputs
``scan_out``           out  11                  scan chain outputs
``scan_en``            in   1                   scan shift enable
``test_mode``          in   1                   test mode, bypasses reset synchronizers and clock gates
=====================  ===  =====  ===========  ==========================================

The AXI4-Lite ports are ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[7:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. Protection bits are not used.

Scan chains 0 to 7 run through the tiles (tile t has chains 2t and 2t + 1),
chains 8 and 9 through the top's ``clk`` flops and chain 10 through its
``axi_clk`` flops.

Streams
~~~~~~~

Both streams transfer on a cycle in which valid and ready are both high.
``s_echo_ready`` may be high without ``s_echo_valid``, and may fall before the
last sample of a pulse when no slot is free for the next one. The core never asserts
``s_echo_ready`` during ``rst_n``, and holds it low while no pulse slot is free.
Otherwise ``s_echo_ready`` is high while the slot being filled is free.
Samples are dropped, with ready high, after a missing ``s_echo_last`` until the
next one.

``m_det_valid``, once high, stays high with its data unchanged until the
transfer. A reset of ``rst_n`` drops the output in flight.

Tile ports
----------

All ports of ``stap_tile`` lie on its north edge. Every input lands in a port
register and every output leaves one, so each path between the top and a tile
is one full cycle.

===============  ===  =====  ================================================
Port             Dir  Width  Function
===============  ===  =====  ================================================
``clk``          in   1      main clock
``rst_n``        in   1      synchronized reset from the top, active low
``tile_id``      in   2      strap, tied at the top to the tile's index
``scan_in``      in   2      scan chain inputs
``scan_out``     out  2      scan chain outputs
``scan_en``      in   1      scan shift enable
``test_mode``    in   1      test mode
``sn_valid``     in   1      a snapshot element enters the rotation
``sn_data``      in   36     snapshot element, I in [35:18], Q in [17:0]
``bc_quad``      in   2      quadrant code of the row in the boundary's quadrant stage
``bc_phase``     in   16     phase bits, two from each of the eight phase stages
``bc_angle``     in   16     angle bits, two from each of the eight angle stages
``ctl_sync``     in   1      first cycle of a snapshot period
``ctl_valid``    in   1      the period carries a training snapshot
``ctl_first``    in   1      the snapshot is the first of its block
``ctl_last``     in   1      the snapshot is the last of its block
``sd_valid``     out  1      returned element
``sd_data``      out  36     ``x[i+1]`` after row i
``dr_valid``     out  1      drained R element
``dr_addr``      out  8      R bank address, ``16 i + j``
``dr_data``      out  36     R element
===============  ===  =====  ================================================

Bits ``2k`` and ``2k + 1`` of ``bc_phase`` are the bits of micro-rotations
``2k`` and ``2k + 1`` made in phase stage k, and ``bc_angle`` is arranged the
same way. The exact cycles are those of ``stap_sched_pkg``.

Registers
---------

Registers are 32 bits wide at word addresses. Bits that are not listed read
as zero and ignore writes.

=======  ================  ======  ===========  ==================================================
Offset   Name              Access  Reset        Contents
=======  ================  ======  ===========  ==================================================
0x00     ``ID``            RO      0x53540103   [31:16] 0x5354, [15:8] version 1, [7:0] ``TAPS``
0x04     ``CTRL``          RW      0            [0] enable, [1] commit
0x08     ``STATUS``        RO/W1C  0            [0] busy, a line runs until its last output is accepted (RO),
                                                [1] framing error (W1C), [2] configuration valid (RO)
0x0C     ``LOADING``       RW      0x00100      [17:0] diagonal loading, unsigned, 12 fraction bits
0x10     ``BLOCK``         RW      0x00000800   [0] block size (0: 64 cells, 1: 32 cells), [12:8] guard G
0x14     ``OUT_SHIFT``     RW      0            [5:0] output shift, signed
0x18     ``LINE_CYCLES``   RO      0            cycles of the last line
0x1C     ``TRAIN_CYCLES``  RO      0            longest block training time in the last line
0x40+4k  ``STEER[k]``      RW      0            steering element k < 12, I in [31:16], Q in [15:0]
=======  ================  ======  ===========  ==================================================

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration is ``CTRL.enable``, ``LOADING``, ``BLOCK``, ``OUT_SHIFT`` and
the steering vector. The core uses a copy of it, which is taken when
``CTRL.commit`` is set and no line runs. The copy is taken in one ``clk``
cycle, so a line never sees a half-written configuration. The core then clears
``commit`` and sets ``STATUS`` bit 2. A line starts only while the copy is
valid and its enable is set. A commit that waits when a line ends is copied
before the next line starts, so ``commit`` reads 0 within one line of being
set, even while lines run back to back, and the next line runs on the new
copy.

To change the configuration, wait until ``commit`` reads 0, write the
registers, and set ``commit``. While ``commit`` is set, a write to ``LOADING``,
``BLOCK``, ``OUT_SHIFT`` or ``STEER`` is refused with SLVERR and changes
nothing. Write ``CTRL`` with ``commit`` = 0 to withdraw a pending commit. A
withdrawal that comes after the copy leaves that copy in use, and no register
shows which came first.

``LOADING`` above 0x0FFFF is clipped to 0x0FFFF in the copy. A write to
``BLOCK`` whose strobed byte 1 holds G above 16 is refused with SLVERR.

A line starts three cycles after the edge that transfers the last sample of
its newest pulse, or two cycles after the edge that transfers the previous
line's last output, whichever is later, and one cycle later still when a
commit waits to be copied in that cycle. ``LINE_CYCLES`` counts from the cycle
in which a line starts to the cycle after its last output transfer. ``TRAIN_CYCLES`` counts, for each block, from the cycle in
which its first snapshot enters the tiles to the cycle in which its 48th does
(846 when the 48 snapshots are 18 cycles apart), and keeps the largest of the
line. Both are updated when a line ends.

Responses
~~~~~~~~~

A read of an unmapped address returns zero with SLVERR. A write to an unmapped
address or to a read-only register other than ``STATUS`` is ignored with
SLVERR. Byte strobes apply to every writable register.

The slave accepts one write and one read at a time. The write address and
data may come in either order or together, and the response follows both.

Where requests meet
-------------------

==========================================  ===============================================================
Case                                        Outcome
==========================================  ===============================================================
read and write of one register together     the read returns the value from before the write
W1C of the framing error and a new error    an error whose sample is transferred two or more ``clk``
                                            cycles after the edge that accepts the later of the W1C's
                                            address and data stays set, and an earlier one is cleared
copy of a commit and a software write of    the commit is cleared, the written enable is kept
``CTRL`` in the same ``axi_clk`` cycle
``commit`` set while a line runs or as a    the copy is taken as soon as no line runs, and a pending
pending line is about to start              line starts one cycle later on the new copy
configuration write while ``commit`` = 1    refused with SLVERR
training and filter reads of one echo SRAM  training reads first, the filter read follows one cycle
                                            later, and the outputs do not change
slot reuse                                  a slot is written only after the line that reads its
                                            oldest pulse has ended, or the pulse is barred
==========================================  ===============================================================

Resets
------

======================  =============================================================================
Reset                   What it does
======================  =============================================================================
``rst_n`` alone         The ``clk`` domain returns to idle. Stored pulses, the running line, the
                        output in flight, the committed copy and its valid flag, the framing error
                        flag and the counters are cleared. The AXI registers keep their values, and
                        a pending commit is copied once the core is idle again. After ``rst_n``,
                        software must set ``commit`` again unless one was pending.
``axi_rst_n`` alone     The AXI registers return to their reset values, so ``commit`` is withdrawn.
                        The core keeps running on its last committed copy. A commit that the core
                        copied before the AXI logic entered reset stays in use. ``STATUS`` and the
                        counters belong to the ``clk`` domain and keep their values.
both                    Everything returns to its reset state.
======================  =============================================================================

Each reset must last at least four cycles of its own clock. Its synchronizer
has two stages, so the logic enters reset two cycles of its clock after the
pin falls and leaves it two cycles after the pin rises. No port accepts a
transfer while the logic behind it is in reset: ``s_echo_ready`` and
``m_det_valid`` are low while the ``clk`` domain is in reset, and
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while the
``axi_clk`` domain is. A transfer may be offered in the first cycle after the
logic leaves reset.
