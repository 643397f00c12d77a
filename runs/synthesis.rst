First synthesis of both levels
==============================

Both levels were synthesized at SS (0.63 V, 100 C) from the RTL as it stood
at its first landing, with the settings of the synthesis script (LVT cells,
SLVT logic allowed, registers kept by name and polarity, the RTL's clock gates
kept, the register-file macros as black boxes). The top took the slice as a
black box with the Liberty view of the placed slice. Cells are counted
without the buffers, taps and clock tree that the layout adds, and before the
scan flop swap, which changes no count.

.. list-table::
   :header-rows: 1

   * - Level
     - OQ_DEPTH
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Estimated slack (ps)
   * - vfpu_slice
     - 8
     - 16,480
     - 3,755
     - 3,200
     - 2.6%
     - +1
   * - vfpu
     - 8
     - 12,531
     - 5,011
     - 2,122
     - 1.1%
     - +1

The top's figures leave out its eight slice instances, whose Liberty area
(24,402 um2) the report adds. Its own logic is under half of the planned
26,000 cells.

The slice was also built with ``OQ_DEPTH`` set on the command line, to size
the ordering queue. Each entry adds about 440 cells, 197 of them registers.

.. list-table::
   :header-rows: 1

   * - OQ_DEPTH
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated slack (ps)
   * - 4
     - 14,647
     - 2,967
     - 2,839
     - +4
   * - 8
     - 16,480
     - 3,755
     - 3,200
     - +1
   * - 12
     - 18,160
     - 4,543
     - 3,545
     - 0

The placed slice at ``OQ_DEPTH`` 8 holds 17,012 cells with taps, repair
buffers and lockup latches, against the 23,100 of the plan. The deepest queue
comes nearest that figure.

Every level meets 1,176 ps by the synthesis estimate of wires and buffering,
and none has margin left. The latest paths are these:

- slice: register-file read data (``u_regfile_a`` ``rdata_out[59]``, 240 ps
  after the clock) through unpack and classify into the E2 alignment shift of
  lane 1 (``u_lane1.e2_shift[6]``), 0.6 ps to spare.
- top: the completion table's head pointer (``u_completion.at_head[9]``,
  fan-out 25) into the entry count, 1.4 ps to spare.

Timed with ideal clocks and unbuffered fan-out, the same netlists read
-31 ps (slice, E4 leading-zero count into the rounded result of lane 1) and
-91 ps (top, the head pointer into ``table_full``). Repair in the layout has
to close these. No hold was timed, since synthesis times setup alone.
