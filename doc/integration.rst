Integration notes
=================

These notes are for the team that places kenilworth-vfpu in the DSP. The unit
is delivered as one hardened block, ``vfpu``, with the eight slices already
placed inside it. The ports, registers and the behaviour at each port are in
the interface specification (see *Interface of kenilworth-vfpu*).

Hand-off views
--------------

``make`` builds the views of each level under ``build/``: the scan-inserted
netlist, the SDC of each mode, the GDS, the LEF abstract, and Liberty for SS,
TT and FF. Each Liberty view is written in a session with only its corner
loaded, from an SDC without the ``set_driving_cell`` lines, so that the input
arcs do not carry the delay of an assumed driver. The SPEF of each level comes
from the sign-off extraction.

Outline and pins
----------------

The top is a rectangle of about 2:1 with its long edges north and south. Pins
are grouped by the edge that faces their partner:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``op_*``, ``cpl_*``, ``ring_*``, ``clk_core``, ``clk_ring``, the resets,
       ``scan_*``, ``test_mode``
   * - south
     - ``ld_*`` and ``st_*``, with the 64 bits of slice k under slice column
       k/2
   * - west
     - ``pt_in``, bit i at the same height as ``pt_out`` bit i
   * - east
     - ``pt_out``

Signals use M1 to M7. The supplies are an M8 and M9 mesh, and the M9 straps
are the supply pins. The unit expects VDD and VSS bumps on a 50 um pitch for
each rail, each a 16 um pad over the M9 straps, as the DSP feeds it. The
static drop budget of 3% is shared out as 2.5% for the top and 0.5% inside
each slice.

Timing at the ports
-------------------

Every input is captured in a register before any logic, and every output comes
from a register, so the outside has the budgets below at SS with 35 ps of
setup uncertainty and 5% OCV. The one exception is ``st_ready``, which drives
the store buffer's advance directly, inside the unit's 671 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the unit
   * - ``op_*`` in, ``op_ready`` and ``cpl_*`` out
     - 530 ps
   * - ``ring_*`` in and out
     - 4 ns of the 10 ns ``clk_ring`` period
   * - ``ld_*`` and ``st_ready`` in, ``ld_ready``, ``st_*`` out
     - 470 ps
   * - ``pt_in``
     - 640 ps
   * - ``pt_out``
     - 590 ps

The budgets count from the mean clock arrival at the unit's registers. The
clock tree inside the unit is balanced so that its registers on port paths lie
within 30 ps of that mean.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each must be
held low for at least three ``clk_ring`` cycles. Either can be asserted alone.
After a core reset, the load/store unit must cancel the load transfers that
belong to load ops accepted before the reset, before ``ld_ready`` rises again,
because transfers are matched to load ops by count. The front end must take
every op accepted before the reset as discarded. The pass-through bus is not
affected by either reset.

Register ring
-------------

The unit answers the frames whose hop count reaches zero at it, and forwards
every frame eight ``clk_ring`` cycles after it enters. Two units on one ring
therefore need no strap: the ring master addresses them by position. Accesses
to this unit should start at least 16 ``clk_ring`` cycles apart. A closer one
may be answered with an error and is then not applied.

Test
----

With ``test_mode`` high both resets bypass their synchronizers. ``scan_en``
shifts all chains and also opens every clock gate. There are 17 chains:
``scan_in[15:0]`` to ``scan_out[15:0]`` on ``clk_core`` and chain 16 on
``clk_ring``. The chains invert, because the kit's scan flops have an inverted
output. Each core chain runs through the top's own flops and then through four
slice chains, each of which ends in a lockup latch. Shift mode runs both clocks
at 100 MHz.
