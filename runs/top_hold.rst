Hold at the top's inputs
========================

Every input of the top is captured by a register at its pin, and its port
budget counts from the mean register's clock. At a hold check the timer takes
that register's early clock (less 5%) against the capturing register's late
clock (plus 5%), and no reconvergence credit comes back for a delay that has a
reference pin. On a tree of about 350 ps at SS that is some 35 ps, and with the
10 ps of uncertainty and the flop's hold time an input misses by 50 to 77 ps at
SS and 35 to 53 ps at FF before repair. About 1,150 inputs are affected
(``pt_in``, ``ld_data``, ``op_data``). The sign-off timer reports the same paths
with no reconvergence credit either.

Cause of the cell count
-----------------------

The first repairs used the kit's buffers and gave each register its own. Each
``ld_data`` bit feeds two load-buffer entries, so it took two chains, and
``pt_in`` needs about four BUFx2 at SS. The repair also keeps slack in hand at
ends that already meet the margin, and on global routes it padded them again.

Fix
---

The top's hold repair may now use the kit's delay cells HB3xp67 and HB4xp67,
which the platform bars from other steps. Before repair, each net that an input
or a slice output drives gets a chain of HB4xp67 at its head, sized by its miss
at each corner (55 ps a cell at SS, 30 ps at FF), so one chain serves every
register on the net. Hold repair then keeps nothing in hand at ends that meet
its 5 ps margin (a setting of the router's own, in ``tools/``). The resets,
which functional mode does not hold-check, get a delay cell that repair may not
resize, because scan shift checks them.

.. list-table:: Hold cells at the top
   :header-rows: 1

   * - Run
     - Views
     - Cells added for hold
     - Hold WNS after route (ps)
   * - buffers only
     - placed abstract
     - 6,799 at the tree
     - not routed
   * - delay cells allowed
     - placed abstract
     - 3,878 at the tree
     - not routed
   * - delay cells, routed slice views
     - routed
     - 3,511 at the tree, 4,158 at global route
     - +4.3
   * - head chains, no padding (final)
     - routed
     - 1,770 chain cells, 1,179 and 429 at the tree, 162 at global route
     - +3.7

The cells by where they end: 1,596 on the load buffer (``ld_data``), 1,176 on
the west pass-through stage, 214 on the store buffer, 131 on the op queue's
input, the rest inside the spine. None lies on a path into a slice. Cell area
went from 3,007 um2 after placement to 3,374 um2 at the end.

What failed or went unchecked
-----------------------------

The repair still adds about one cell per ``ld_data`` register after the chain,
because a chain of one HB4xp67 falls short at FF. A chain sized to FF alone, or
clocking the input registers a few ps ahead of the mean, would save up to 1,000
cells; neither was tried. Sign-off's port skew rule limits how far the second can
go.
