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

On the levels of the release 1.1 run (``make signoff`` at ``dd3c22d``) the
check was run with more seeds on the slices, each with its own ``--out``, and
``scripts/drc_windows.py --def`` listed the windows that no run had checked
with the cells each holds.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Windows checked
     - Judged markers
   * - ``vfpu_slice``
     - whole run, seeds 2 to 5 (36 new, then 21, 10, 6 and 3)
     - 76 of 100
     - none
   * - ``vfpu_slice_final``
     - whole run, seed 2
     - 58 of 100
     - none
   * - ``vfpu``
     - whole run
     - 177 of 882
     - none
   * - ``vfpu_final``
     - whole run
     - 177 of 882
     - none

The draw favours windows with more signal wires, so each seed found fewer new
ones, and the base slice's last 24 are those it rarely draws: 21 lie on the
slice's edge rows and columns, 16 hold 50 logic cells or fewer, and 3 in the
corner beside register file c hold no cell. The goal of every slice window
and three quarters of each top's was not reached. A seed of the top took
about 48 minutes at 3 threads beside the release run, and the one started was
stopped unfinished to leave the cores to the release run's own checks.
