DRC coverage
============

Sign-off's DRC check runs the kit's deck on a sample of windows: 36 of the
slice's 100 and 177 of the top's 882. On the closed base layouts (sources of
``e55c3d3``) the check was run twice more on each level with other seeds
(``signoff run --only drc --seed N``, each with its own ``--out``), and
``scripts/drc_windows.py`` placed every window by the extent of its vias and
counted the distinct ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Windows
     - Not seen before
     - Judged markers
   * - slice
     - whole run
     - 36
     - 36
     - none
   * - slice
     - seed 2
     - 36
     - 21
     - none
   * - slice
     - seed 3
     - 36
     - 10
     - none
   * - top
     - whole run
     - 177
     - 177
     - none
   * - top
     - seed 2
     - 177
     - 97
     - none
   * - top
     - seed 3
     - 177
     - 64
     - none

In all, 67 of the slice's 100 windows and 338 of the top's 882 were checked,
and none has a marker of a rule that stock blocks keep clean (the markers of
the rules that stock blocks also break, about 14,000 a slice sample and
140,000 a top sample, are not judged by the check). No M4.W.3 marker appears
at the top in any of the three samples.

Final revision, release layouts
-------------------------------

On the final levels of the release run (``make signoff`` at ``5e37b13``; the
top's GDS is the file its sign-off recorded) the check was run with seeds 2 and
3 as well, at 5 threads for the top and 2 for the slice, side by side.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Windows
     - Not seen before
     - Judged markers
   * - final slice
     - whole run
     - 36
     - 36
     - none
   * - final slice
     - seed 2
     - 36
     - 21
     - none
   * - final slice
     - seed 3
     - 36
     - 12
     - none
   * - final top
     - whole run
     - 177
     - 177
     - none
   * - final top
     - seed 2
     - 177
     - 94
     - none
   * - final top
     - seed 3
     - 177
     - 64
     - none

In all, 69 of the final slice's 100 windows and 335 of the final top's 882
were checked, with no judged marker and no M4.W.3 marker (the unjudged
markers of rules that stock blocks also break: about 14,800 a slice sample,
140,000 to 142,000 a top sample). The base's release layouts were checked in
their whole runs and once more with seed 2 (the top at 11 threads, 1,547 s):
the slice's seed-2 sample added 21 windows (57 of 100 in all) and the top's 97
(274 of 882), with no judged marker and no M4.W.3 marker. The base top's
release layout differs from that of ``e55c3d3`` by the three clock buffers that
the ECO stage resized, the cells that legalizing them moved, and the nets
routed again.

Release 1.1 layouts
-------------------

On the levels of release 1.1 (``make signoff`` at ``6692692``) the check was
run with many more seeds, each with its own ``--out`` and 3 threads, side by
side on 2026-12-23 and 24 (the base levels and the final top on the release
run's own layouts; the final slice on a build of the same commit whose DEF
matches the release record). ``scripts/drc_windows.py --def`` then placed every
window and listed those that no run had checked, with the cells each holds.
The slice's windows have a pitch of 9.072 um (its 90.72 um cut into ten), the
top's of 9.926 by 9.874 um (416.88 um into 42, 207.36 um into 21). Every run
passed, with no judged marker.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs (windows not seen before, in order)
     - Windows checked
   * - ``vfpu_slice``
     - whole run (36), seeds 2 to 27 (21, 10, 6, 3, 4, 0, 0, 3, 0, 2, 1, 0,
       2, 0, 0, 0, 0, 1, 0, 2, then six with none)
     - 91 of 100
   * - ``vfpu_slice_final``
     - whole run (36), seeds 1 to 17 (19, 12, 9, 5, 2, 1, 0, 1, 1, 0, 0, 2,
       0, 1, 0, 0, 0)
     - 89 of 100
   * - ``vfpu``
     - whole run (177), seeds 2, 3, 4, 7, 8, 9 (92, 64, 69, 47, 41, 42)
     - 532 of 882
   * - ``vfpu_final``
     - whole run (177), seeds 2, 3, 4, 7, 8 (94, 59, 64, 44, 43)
     - 481 of 882

The goal, every slice window and three quarters of each top's (662), was not
reached. The draw favours windows with more wires, and over the last ten
seeds a slice found about one new window in three runs. The windows left:

* base slice (9): five on the west and north edges (0,8 and 0,9 with fill
  and taps only; 6,9 and 8,9 with 25 and 6 logic cells), three on the east
  edge (9,0 with 19 logic cells; 9,5 and 9,6 with fill only), and 9,7 and
  9,8, the corner beside register file c, which hold no cell;
* final slice (11): eight on the edges (0,2 with fill only; 0,9, 1,9, 3,9,
  4,9 and 6,9 on the north edge with 25, 38, 2, 4 and 1 logic cells; 9,0 and
  9,1 on the east edge with 19 and 13) and the three corner windows 9,7 to
  9,9 beside register file c;
* base top (350): 326 lie over slices, whose own runs checked 91 and 89 of
  their 100 windows, and 24 in the top's own area (channels, spine and die
  edges); 328 hold no logic cell of the top;
* final top (401): 369 over slices and 32 in the top's own area; 375 hold no
  logic cell of the top.

A top seed took about 50 minutes at 3 threads, a slice seed about 6. The
windows that the draw reaches least are those with the fewest wires, and so
the fewest places a rule can break, but they are unchecked all the same.

Earlier counts of the top's windows (the sections above and the first 1.1
run) placed the top's windows on the slice's pitch of 9.072 um. That can put
two windows on one place; the script now takes the pitch per axis and stops
when two windows of one run fall on one place (it did so on the base top's
seed 8 with the slice's pitch). The earlier top counts may be off by a few
windows.

First release 1.1 run
~~~~~~~~~~~~~~~~~~~~~

On the levels of the first release 1.1 run (``dd3c22d``) the base slice was
checked by its whole run and seeds 2 to 5 (36 new, then 21, 10, 6 and 3: 76 of
100), the final slice by its whole run and seed 2 (58 of 100), and each top by
its whole run (177 of 882). No window failed. Those layouts were replaced by
the release's.

Release 1.2: the changed windows
--------------------------------

Release 1.2 changes only the tops, in the wires of four nets each, so only the
windows that hold a changed wire need the deck again; every other window has
the 1.1 layout. ``scripts/changed_windows.py`` places each segment and via of
the changed nets, widened by 0.1 um, on the top's window grid: (15,10) and
(15,11) in the base, (16,10) and (16,11) in the final. In the release run
(``make signoff`` at ``7252ffa``) ``make r12-drc-windows`` read the windows of
each top's whole run and then ran seed 4, the first of its list, and
``scripts/drc_windows.py --wanted`` found every changed window checked:

.. code-block:: text

   wanted window 15,10: checked in build/signoff/vfpu_r12.drc4/drc
   wanted window 15,11: checked in build/signoff/vfpu_r12.full/drc
   PASS wanted windows: all 2 checked
   wanted window 16,10: checked in build/signoff/vfpu_final_r12.full/drc build/signoff/vfpu_final_r12.drc4/drc
   wanted window 16,11: checked in build/signoff/vfpu_final_r12.drc4/drc
   PASS wanted windows: all 2 checked

Both seed runs passed DRC (1,342 s and 1,494 s at 8 threads), and together
with the whole runs they checked 272 of the base top's 882 windows and 269 of
the final's, none failing. The whole run alone leaves one changed window of
each top unchecked, and on the whole run's windows alone
``scripts/drc_windows.py --wanted`` failed (``runs/metal_change.rst`` has
the windows of each draw). The slices are the
1.1 layouts, whose coverage is given above.

Release 1.3, the 1 GHz levels
-----------------------------

On the layouts of the 1.3 release run (``make signoff`` at ``b480742``) the
slice's DRC was run with seeds 2 to 9 (``scripts/drc_coverage.sh``, each seed
with its own ``--out``, queued on the sign-off lock) and the windows were
counted by ``scripts/drc_windows.py``. Every run's DRC passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Windows checked
     - Goal
   * - ``vfpu_slice_1ghz``
     - whole run and seeds 2 to 9 (new windows per run: 36, 19, 12, 8, 3, 3,
       0, 2, 1)
     - 84 of 100
     - every window: **not reached**
   * - ``vfpu_1ghz``
     - whole run
     - 177 of 882
     - three quarters: **not reached**

The seeds return fewer new windows each time, as in 1.1 (91 of 100 after 26
seeds). No top seed was run: a top DRC run takes about 25 minutes at 8
threads, and three quarters of the windows would need about seven more, more
than the time left after both release runs. A tenth slice seed was stopped
unfinished and is not counted.
