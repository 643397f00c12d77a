Slice supply rows beside the register files
===========================================

Cause
-----

A register file's west edge lies midway between two M5 straps, so a strap
column stands 1.08 um west of it. With a halo of 1.08 um the rows beside the
macro, and the M1 and M2 rails that follow them, ended on that strap's centre
line. The grid builder drops a via that the rail covers only in half, so those
rails took their first via at the same supply's next column, 4.32 um further
out. The slice's first drop failure (VSS 0.551%, layout of ``d05477f``) came
from a clock leaf buffer at the end of such a stub, and the leaf buffers were
then set back one strap pitch.

Fix
---

Commit ``15e930e`` sets the halo to 0.54 um on every side. The rows and rails
beside the macro now run 0.54 um past the strap column and take its vias, so
every row beside a macro is fed within the normal strap pitch. The leaf
buffers keep their place one pitch out.

Drop before and after
---------------------

Both maps come from sign-off's per-pin voltages of the slice's whole runs at
TT (the register files' own pins left out): before, the layout of commit
``9cd783d`` rebuilt in a separate checkout (``signoff run --only power,ir``);
after, the ``make signoff`` run of commit ``0f79b01``. The strips are the 4.32 um
beside each register file's edge, over the macro's height (``scripts/drop_map.py``).

.. image:: slice_drop_macro_rows.png

.. list-table::
   :header-rows: 1

   * - Strip (worst pin, mV)
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - west of ``u_regfile_a``
     - 0.424
     - 0.383
     - 0.825
     - 0.227
   * - west of ``u_regfile_b``
     - 0.448
     - 0.438
     - 0.399
     - 0.275
   * - west of ``u_regfile_c``
     - 0.449
     - 0.440
     - 0.399
     - 0.276
   * - east of ``u_regfile_a``
     - 0.087
     - 0.729
     - 0.252
     - 1.617
   * - east of ``u_regfile_b``
     - 0.560
     - 0.530
     - 1.155
     - 1.992

The west strips, where the rails had ended on the strap's centre line, lose up
to 0.6 mV. The east strips were never short of vias (the first strap stands
1.36 um east of the edge). Their worst pins in the new layout are clock leaf
buffers (``clkbuf_leaf_5``, ``clkbuf_leaf_12``) with a clock gate beside them,
placed there by the new placement: 1.99 mV is 0.28% of the supply, inside the
slice's 0.5% share. The slice's
drop is still set by a register file's own pin: 0.333% VDD, as before.

The whole run of ``0f79b01`` gives ``SIGNOFF PASS vfpu_slice``: setup +94.8 ps
at SS, hold +7.8 ps at FF, 23.5 mW.
