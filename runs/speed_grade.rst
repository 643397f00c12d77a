What the speed cost
===================

Release 1.3 lays out the base revision again at ``clk_core`` 1.000 ns. This
page compares it with the 850 MHz part of release 1.2, level by level, from
the two release runs: ``make signoff`` at ``7252ffa`` for 1.2 (its slice is
the 1.1 layout, its top the metal-only change ``vfpu_r12``) and
``make signoff`` at ``b480742`` for 1.3 (``vfpu_slice_1ghz``, ``vfpu_1ghz``).
Both were clean clones with empty build folders at 8 threads. The 1.2
release run at ``b480742`` (``make signoff-r12``) rebuilt the same 1.2
layouts against their record, so its levels are the ones compared here.

.. figure:: top_route_1ghz.png
   :width: 100%

   The routed 1 GHz unit, wires of M4 to M7. The floorplan, slice places and
   pins are those of the 850 MHz part.

Figures
-------

The table is written by ``scripts/speed_grade.py`` (``make speed-grade-report``)
from the sign-off runs' ``report.json``, the routed DEFs and the flat timing
of each side. Cells are counted as ``make check-targets`` counts them. Hold
buffers are the cells that hold repair adds, and the delay cells at the top's
inputs and slice outputs are those the flow puts at the head of a net.

=====  ========================================  =======  ======  ======
Level  Figure                                    850 MHz  1 GHz   Change
=====  ========================================  =======  ======  ======
Slice  Clock period (ns)                         1.176    1.000   -0.176
Slice  Placed cells, fill and taps in            53567    54538   +971
Slice  Placed cells, taps in, fill out           24023    24771   +748
Slice  Placed cells, fill and taps out           22593    23341   +748
Slice  Cell area, fill and taps out (um2)        3624.2   3673.9  +49.8
Slice  Utilization, spare cells aside (%)        54.0     54.6    +0.6
Slice  SLVT cells                                68       881     +813
Slice  SLVT share (%)                            0.3      3.8     +3.5
Slice  Hold buffers from repair                  2788     3206    +418
Slice  Clock tree buffers                        437      417     -20
Slice  Power at TT (mW)                          23.59    26.83   +3.24
Slice  IR drop (%)                               0.33     0.38    +0.04
Slice  Worst setup slack at SS (ps)              102.3    50.0    -52.3
Slice  Worst hold slack at FF (ps)               7.0      6.3     -0.7
Slice  Wire length (um)                          154789   153905  -884
Top    Clock period (ns)                         1.176    1.000   -0.176
Top    Placed cells, fill and taps in            479836   480647  +811
Top    Placed cells, taps in, fill out           29889    29325   -564
Top    Placed cells, fill and taps out           22353    21789   -564
Top    Cell area, fill and taps out (um2)        3514.9   3473.8  -41.1
Top    Utilization, spare cells aside (%)        83.0     83.0    -0.0
Top    SLVT cells                                448      409     -39
Top    SLVT share (%)                            2.0      1.9     -0.1
Top    Hold buffers from repair                  3873     4337    +464
Top    Delay cells at inputs and slice outputs   3054     2100    -954
Top    Clock tree buffers                        293      392     +99
Top    Power at TT (mW)                          195.66   223.54  +27.88
Top    IR drop (%)                               1.60     1.82    +0.22
Top    Worst setup slack at SS (ps)              150.9    45.6    -105.3
Top    Worst hold slack at FF (ps)               12.7     8.6     -4.2
Top    Replay flag loop, setup slack at SS (ps)  337.0    305.5   -31.5
Top    Full flag loop, setup slack at SS (ps)    358.5    291.5   -67.0
Top    Wire length (um)                          525520   531887  +6367
=====  ========================================  =======  ======  ======

The slice pays for the faster clock mostly in Vt: synthesis at 1.000 ns maps
881 of its cells to SLVT where 68 were, 3.8% against the cap of 32%, and it
gains 3.1% in placed cells and 1.4% in cell area. Hold repair adds 418 more
buffers a slice, because the SLVT paths are faster at FF. The top is slightly
smaller than at 850 MHz: its tree is balanced to the 1 GHz slice's shallower
insertion, so the paths into the slices need 954 fewer delay cells at their
heads, while hold repair adds 464. Power at TT rises by 13.7% in the slice
and 14.2% at the top, less than the 18% of the plan, and the unit's static
drop reads 2.20% against 3% (slice 0.38%, top 1.82%).

Hold room
---------

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - 850 MHz (1.2)
     - 1 GHz (1.3)
   * - Slice alone, sign-off
     - +7.0 ps
     - +6.3 ps
   * - Top alone, sign-off
     - +12.7 ps
     - +8.6 ps
   * - Flat, both modes (``make flat-timing``)
     - +6.9 ps (inside the slices)
     - +6.6 ps (top into slice, ``s0_ld_data`` scan input)
   * - Port registers across levels, SS / FF
     - 19.7 / 17.6 ps
     - 26.8 / 15.7 ps (limit 30)

The port-register skew at SS is the figure with the least room: the top's
registers arrive 343.0 ps after the clock pin at SS on average and the
slices' 334.1 ps, and the spread across the 3,340 port registers is 26.8 ps.

Closure
-------

The 1.2 layouts, timed with the 1 GHz constraints on their own extracted
wires, show what had to be closed: the slice misses by 80.3 ps into
``u_lane1.e4_leading_zeros[0]`` (E3 carry-propagate add and leading-zero
anticipation), the top by 27.1 ps into ``u_completion.table_full`` and by
3.7 ps into ``u_pt_west.q[560]``.

.. list-table::
   :header-rows: 1

   * - Step
     - Slice setup at SS
     - Top setup at SS
     - Run
   * - 1.2 layouts timed at 1.000 ns
     - -80.3 ps
     - -27.1 ps
     - the flow's timer on the 1.2 release layouts
   * - Synthesis at 1.000 ns (estimate)
     - +51.8 ps
     - +102 ps
     - ``make ghz-synth-slice``, top synthesis in ``ghz-layout-top``
   * - Layout with the 1.1 stages unchanged, routed
     - +30.4 ps
     - +41.9 ps
     - the flow's ``6_final`` report
   * - Sign-off
     - +50.0 ps
     - +45.6 ps
     - release run at ``b480742``

Synthesis at the new period was the only step needed. It maps the E3 add and
the anticipation logic with SLVT cells on the critical cone: 13 of the 29
cells of the worst path into ``e4_leading_zeros`` are SLVT (2 of 27 in the
1.2 layout), and that path keeps +41.5 ps in flat timing. At the top,
``table_full`` keeps +51.0 ps. SLVT on chosen cones, further sizing, placement
of the E3/E4 logic, useful skew and a logic change were therefore not tried,
and ``eco/`` holds no logic change for 1.3.

Port stages
-----------

Each ``pt_in`` bit passes through delay cells straight to its flop in
``u_pt_west``. ``make pt-window`` reports each bit's window, the hold
requirement at FF and the setup limit at SS, and where its path lies in it
(``reports/pt_window.txt`` of the routed top), and the worst slacks of the
other port stages. The 1 GHz figures are from the layouts of the release run,
reported at ``344daf3`` on the development build, whose levels match the
release's base-layer record.

.. list-table:: ``pt_in`` to ``u_pt_west.q[*]``
   :header-rows: 1

   * - Top
     - Cells a bit
     - Cells in all
     - Hold at FF
     - Hold at SS
     - Setup at SS
   * - 1.2, at 1.176 ns
     - 2 (183 bits), 3 (393 bits)
     - 1,545
     - +23.2 ps
     - +54.9 ps
     - +169.6 ps
   * - 1.2 layout at 1.000 ns
     - as above
     - 1,545
     - +23.2 ps
     - +54.9 ps
     - -3.7 ps
   * - 1 GHz
     - 2 (576 bits)
     - 1,152
     - +20.9 ps
     - +43.3 ps
     - +89.3 ps

.. list-table:: Other port stages, worst slack
   :header-rows: 1

   * - Ports
     - 1.2 setup SS / hold FF
     - 1 GHz setup SS / hold FF
   * - ``pt_out``
     - +321.6 / +30.8 ps
     - +156.1 / +31.2 ps
   * - ``op_valid``, ``op_data`` in
     - +291.7 / +17.1 ps
     - +145.9 / +16.9 ps
   * - ``op_ready``, ``cpl_*`` out
     - +302.2 / +41.8 ps
     - +110.3 / +40.3 ps
   * - ``ld_*``, ``st_ready`` in
     - +146.2 / +15.2 ps
     - +49.5 / +16.1 ps
   * - ``ld_ready``, ``st_*`` out
     - +345.9 / +35.4 ps
     - +140.6 / +31.4 ps

The window of a ``pt_in`` bit at 1 GHz closes about 280 ps after the pin at
SS, and two ``HB4xp67`` cells (about 55 ps each at SS, 30 ps at FF) with their
wire sit inside it on every bit. The 1.2 layout had a third cell on 393 bits.
The 1 GHz top needed no early capture clock and no faster capture flop.

What was not checked
--------------------

The windows of ``pt_in`` are stated in the plan from the constraints and the
cells' delays, and measured on the routed top; they were written after the
first 1 GHz layout, not before it. The flow's padding rule was not changed for
them: the head-of-net padding sized at each corner, the rule of every release,
gave two cells a bit. The port stages other than ``pt_in``
are reported by their worst path, not bit by bit.
