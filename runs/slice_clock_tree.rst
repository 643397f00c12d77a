Slice clock tree: register files on the register tree
======================================================

The slice's tree is built from ``clk_core`` on the south edge with LVT
buffers, wires priced as M4 and M5, a skew bound of 30 ps and a slew aim of
60 ps at SS. Repair then runs at SS and FF together. The three register files
take their write clock from ``clk_core`` and their read clock from the S0 clock
gate (``u_s0_gate``), as the RTL has it.

Their clock pins are taken off the nets before the tree is built, so that the
tree builder does not give them a tree of their own. In the first run each pin
was then hung on the nearest register leaf of its old net. The S0 registers
sit by the pins in the south, the macros along the north edge, so the read
clock came out on a leaf with a branch of 80 to 114 um:

.. code-block:: text

   clk_core slow mean_register_arrival_ps 204.3
            432.54 network latency u_regfile_c.u_macro/rclk

The fix gives the macros a branch of their own on the register tree: a trunk
buffer on a tree net and a BUFx12f beside each clock pin (each pin loads
25 fF). The script tries each net from the nearest leaf's parent up to the root
and keeps the one that clocks the macros nearest the registers' mean arrival
less 40 ps. The lead is taken because the macros' pins want 50 ps of hold,
while their write and address paths have over 400 ps of setup to spare.

That brought the write clock to 10 ps from its aim, but the read clock could
start no earlier than the S0 gate's output and still landed 56 ps behind the
mean. The read branch now starts from a copy of the S0 gate with the same
enables, whose clock input may sit on any net of the tree above the gate. The
copy on ``clknet_0_clk_core`` gives 165.6 ps against an aim of 164.4 ps:

.. code-block:: text

   Clock: trunk on _04810_ gives 265.9 ps at the macros, aim 164.4 ps
   Clock: trunk on clknet_0_clk_core through a copy of u_s0_gate.u_icg gives 165.6 ps at the macros, aim 164.4 ps

Sign-off's equivalence check passes with the copy (6 of 6 items).

The first repair used a hold margin of 15 ps. Nearly every scan input
(``SI``) path lies between 3 and 15 ps of hold slack at FF, so that margin put
a buffer on almost each of them, and the repair stopped at its buffer limit. A
margin of 8 ps covers the few ps that flat timing loses inside a block, and
took two fifths fewer buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Read clock (ps, SS)
     - Registers' mean (ps, SS)
     - Hold margin (ps)
     - Hold buffers at the tree
     - Utilization
     - Setup WNS (ps)
   * - nearest leaf
     - 432
     - 204
     - 15
     - 4,133
     - 55.2%
     - +54.7
   * - own branch from the gate's output
     - 261
     - 205
     - 8
     - 2,419
     - 53.6%
     - +60.5
   * - own branch through a copy of the gate
     - 166
     - 205
     - 8
     - 2,361
     - 53.5%
     - +60.4

The hold figures are the tree stage's, on estimated wires. Global routing
added 378 hold buffers and the ECO 360 more, 3,116 in all for 4,546
registers, most of them on scan paths.

The routed timing views give the slice's insertion delay. Without a driver on
``clk_core`` the registers' mean arrival is 190.3 ps at SS, 140.9 ps at TT and
113.3 ps at FF. The views' shortest clock path (130.7 ps at SS) belongs to the
register files, which are clocked 40 ps early on purpose, and the longest
(210.9 ps) to the registers. The top's tree should be balanced to the mean,
since no top-to-slice path ends at a register file.
