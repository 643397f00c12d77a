Top clock tree balanced to the slices' registers
=================================================

The top's clock tree has to clock its own registers at about the time that the
slices clock theirs. A slice's registers sit behind its own tree, so its clock
pin must see the edge earlier by the slice's insertion. Otherwise the 1,320
paths from the top's issue register into the slices miss hold at FF, and the
flag loops (specification, Budgets, Flag loops) lose the same time.

The tree builder reads a block's insertion from the ``max_clock_tree_path``
arc of its timing view and balances the block's pin against the registers with
it. We tried three sources for that figure.

Runs
----

The first trees were built against the abstract of the placed slice, whose
clock is ideal, so the arc reads 0 ps. The slice pins then came out within
14 ps of the top's mean register arrival (353 ps at SS), which puts the
slices' registers one whole slice tree later than the top's.

The routed slice's view gives 238.7 ps at SS and 153.2 ps at FF. That is the
slice's latest sink, the read clock of a register file, and not its registers.
A tree built to it, in a run that still had the placed abstract's 0 ps at FF,
spread its leaves from 165 to 423 ps and failed badly: setup missed by 604 ps
at the clock-gate enables of the replay counters, and hold repair added
11,756 buffers at the tree and 5,716 more at global route.

The slice's layout also writes its mean register arrival at each corner
(188.6 ps at SS and 112.1 ps at FF in that run). The top's make rules now copy
each corner's timing view with its clock tree path moved from the latest sink
to that mean (``flow/top/slice_view.tcl``). The timing arcs are untouched, and
the tree builder then clocks the slice pins that much before the top's
registers.

.. list-table:: Slice clock pin plus the slice's mean arrival, against the top's mean register arrival (extracted, final database)
   :header-rows: 1

   * - Corner
     - Slice pins (ps)
     - Slice insertion (ps)
     - Top mean (ps)
     - Slices against top (ps)
   * - SS
     - 158.8 to 160.7
     - 189.3
     - 342.2
     - +5.9 to +7.8
   * - FF
     - 101.7 to 103.6
     - 112.7
     - 207.5
     - +6.9 to +8.8

.. list-table:: Before and after
   :header-rows: 1

   * - Insertion used
     - Top WNS at the tree (ps)
     - Hold cells, tree and global route
     - Worst slice offset at SS (ps)
   * - 0 (placed abstract)
     - +221 (scan_out aside)
     - 3,850
     - slices about +175 (their own tree)
   * - 238.7 latest sink, 0 at FF
     - -604
     - 17,472
     - not measured
   * - 188.6 mean register arrival
     - +157
     - 3,540 (with the input cells, see the hold record)
     - +7.8

Flat timing on the routed levels, with extracted parasitics for both, confirms
the balance. Hold from the top into the slices is +31.3 ps at SS and +10.4 ps
at FF, and from the slices to the top +50.8 ps and +19.5 ps, with no hold cell
on the paths into the slices. The replay loop keeps 452.4 ps of setup slack at
the issue register and 389.9 ps at the clock gate that it enables, the full loop
478.6 ps and 416.0 ps.

What is open
------------

The insertion comes from the slice's own report of its mean register arrival.
The interface registers alone (S0 capture, the flags, the report and store
outputs) could sit a few ps off that mean, and flat timing is the check for
that. Every rebuild of the slice's views needs the top's tree built again.

Balance across the levels in the ECO stage (``5e37b13``)
--------------------------------------------------------

The tree above is balanced on estimated wires. On the extracted wires of the
routed base top (sources of ``e55c3d3``) the slices' clock pins came 7.6 to
16.0 ps after the top's mean register, and flat timing put the port registers
of both levels 32.8 ps apart at SS, against the 30 ps of the target. Two causes
show in the tree: the eastern level-2 branch and one slice leaf are
``BUFx6f`` where their western twins are ``BUFx12f``, which the estimate
balanced and the extraction did not, and the slew at a slice's clock pin (26 to
29 ps at SS) adds 7 ps inside the slice, which the slice's report of its mean
arrival, taken at no slew, does not hold.

Since ``5e37b13`` the slice's insertion report also gives its port registers'
earliest, mean and latest arrival (184.4, 197.9 and 206.7 ps at SS; 111.9,
120.9 and 127.2 ps at FF, 172 registers), and the top's ECO stage
(``balance_slice_clocks`` in ``flow/top/clock.tcl``) estimates the span that
flat timing measures: each slice's pin arrival plus that range, moved by the
view's clock tree path table at the pin's slew, against the top's own port
registers where they are. It resizes the first buffer of each branch that feeds
only slices or only top port registers, among the tree's buffers, one at a
time while the worst corner's span falls; the nets it touches are routed again
with the rest of the ECO.

.. list-table:: Base top, ECO stage log (run in ``make signoff`` at ``5e37b13``; the same on a copy of the ``e55c3d3`` layout)
   :header-rows: 1

   * - Step
     - Span SS (ps)
     - Span FF (ps)
   * - before
     - 32.9
     - 25.1
   * - ``clkbuf_leaf_2`` ``BUFx6f`` to ``BUFx12f`` (slices 4 and 5)
     - 29.3
     - 24.8
   * - ``clkbuf_3_0_0`` ``BUFx12f`` to ``BUFx6f`` (west top registers)
     - 27.9
     - 24.5
   * - ``clkbuf_leaf_0`` ``BUFx6f`` to ``BUFx8`` (slices 0 and 1)
     - 25.5
     - 26.3
   * - ``clkbuf_3_0_0`` ``BUFx6f`` to ``BUFx8``
     - 25.8
     - 26.2

Flat timing on the copy of the ``e55c3d3`` layout after this stage measured
358.5 to 384.4 ps at SS (25.9 ps) and 209.0 to 235.1 ps at FF (26.1 ps), within
0.1 ps of the estimate; the worst flat hold rose from +4.9 to +6.3 ps. On the
final top of ``e55c3d3`` the same estimate gave 26.5 and 21.8 ps before (flat
timing had measured 26.6 and 21.8) and 22.2 and 16.8 ps after two resizes.


In the release run (``make signoff`` at ``5e37b13``) the base top's ECO stage
made the same three resizes, and flat timing of the routed levels measured the
port registers of both levels within 358.5 to 384.4 ps at SS (25.9 ps) and
209.0 to 235.1 ps at FF (26.1 ps), worst flat hold +6.3 ps; the final top's
made two (``clkbuf_3_0_0`` to ``BUFx8``, ``clkbuf_3_1_0`` to ``BUFx6f``), and
flat timing measured 22.5 ps at SS and 16.7 ps at FF.
