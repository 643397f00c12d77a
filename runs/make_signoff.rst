make signoff
============

``make signoff`` builds both levels from the sources to GDS, runs the sign-off
command on the slice and then on the top, and then the project's own checks:
the scan shift of every chain, the four-state run and its replay fault, flat
timing at SS and FF in both modes, the register-file paths of the slices,
``make check-targets`` and ``make drc-macro-rails``. The final revision's levels follow the base's, and
the target checks of both revisions come last, so that a missed target does
not keep the other revision from being built and signed off. It stops
at the first failing step and names it; ``build/signoff_steps.txt`` keeps the
wall time of each step. Threads are pinned at 8.

Run at ``1b5d17b``: the mended four-state run and the register-file paths
-------------------------------------------------------------------------

After release 1.3 the four-state run gained its ring write of ``CTRL`` and its
replay fault, and both sequences a step that reports the register-file paths
of their slices (*Register-file paths of the slices: estimates*). No RTL,
constraint or layout changed. ``make signoff`` ran on a clean clone of
``1b5d17b`` in the work area with an empty build folder, 8 threads, from 06:24
to 08:28 (UTC) on 2026-12-25, 2 h 4 min; ``make signoff-r12`` ran on another
clone at the same time and the two queued for the sign-off lock (the 1 GHz
slice's sign-off took 1,960 s and the top's 4,183 s with the waits). Every
step passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - four 1.1 levels, the 1.2 top, 1.3 sources, both 1 GHz layouts
     - built; the 1.1 levels and both 1 GHz levels match their base-layer
       records
   * - 1 GHz slice and top sign-off
     - ``SIGNOFF PASS vfpu_slice_1ghz`` (29 checks, +50.0 ps setup at SS,
       +6.3 ps hold at FF) and ``SIGNOFF PASS vfpu_1ghz`` (30 checks, +45.6 ps,
       +8.6 ps, 223.5 mW; ``lock`` and ``frozen`` passed), the figures of
       ``b480742``
   * - four-state (1 GHz sources)
     - pass, 314 cycles checked, 18 ops and 2 stores, replay flags high in
       32 cycles, full flags in none
   * - four-state replay fault
     - fails without the ``CTRL`` write on the 1.2 base and 1 GHz sources
       ("no slice's replay flag was high"), as it must
   * - flat timing
     - worst +6.6 ps in both modes; port-register skew 26.8 ps SS, 15.7 ps FF
   * - register-file paths (``ghz-macro-paths`` on the slice run's
       parasitics)
     - from the macros +58.4 ps setup at SS as constrained, -48.6 ps scaled
       (-24.0 ps at the point); hold +157.9 ps and into the macros +16.6 ps;
       the figures of ``make macro-paths-all``
   * - scan shift, pins, floorplan, rail vias, hand-off views and clocks,
       targets
     - pass, as at ``b480742`` (targets 10 of 10)

``make signoff-r12`` on the other clone of ``1b5d17b`` (06:24 to 11:18) ran
every step of release 1.2 as at ``b480742``: the four 1.1 levels matched their
record, the metal change and mask reports as before, ``SIGNOFF PASS`` at
``vfpu_slice``, ``vfpu_slice_final``, ``vfpu_r12`` and ``vfpu_final_r12``
(``lock`` passing), both changed windows' DRC (4,649 s with seed 4 on both
tops), and every own check. The four-state run passed on the 1.2 base and
final sources with the replay flags high in 32 cycles, its replay fault failed
as it must, and the register-file paths gave the figures of
``make macro-paths-all`` (base slice +3.6 ps scaled, final slice -0.1 ps).
Its last step, the final's targets, failed on the listed final slice
utilization (51.7%), as at ``7252ffa`` and ``b480742``.

Release 1.3 run: commit ``b480742``
-----------------------------------

From release 1.3, ``make signoff`` builds and signs off the 1 GHz speed grade
(``vfpu_slice_1ghz``, ``vfpu_1ghz``); ``make signoff-r12`` keeps the 1.2
sequence below. A clean clone of ``b480742`` in the work area (so ``lock``
compares the locked files) with an empty build folder, 8 threads, from 15:21
to 16:44 (UTC) on 2026-12-24, 1 h 22 min. ``make signoff-r12`` ran on another
clone of the same commit at the same time and the two queued for the sign-off
lock, so each level's wait is in its wall time.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - layouts of the four 1.1 levels
     - 92, 145, 132, 143 s
     - done
   * - 1.1 levels against the base-layer record
     - 18 s
     - all four match
   * - 1.2 top (sources, synthesis, metal change)
     - 87 s
     - the top that ``frozen`` compares with
   * - 1.3 sources, bench-patch check and its fault
     - 0 s, 1 s
     - one changed bench line; the fault caught
   * - 1 GHz slice and top layouts
     - 132 s, 101 s
     - synthesis at 1.000 ns, the base floorplans
   * - 1 GHz levels against their base-layer record
     - 9 s
     - both match ``signoff/base_layers_1ghz`` (written from the development
       build of the same sources)
   * - 1 GHz feed points
     - 1 s
     - equal to ``signoff/vfpu_1ghz.power.toml``
   * - 1 GHz slice sign-off
     - 1,448 s (with the wait)
     - ``SIGNOFF PASS vfpu_slice_1ghz``, 29 checks: +50.0 ps setup at SS,
       +6.3 ps hold at FF, 0.38%, 26.83 mW; ``lock`` passed
   * - 1 GHz top sign-off
     - 2,485 s (with the wait)
     - ``SIGNOFF PASS vfpu_1ghz``, 30 checks: +45.6 ps, +8.6 ps, 1.82%,
       223.5 mW; ``frozen`` outline, pins and pin order as the rebuilt 1.2
       top; ``lock`` passed; mutants 29 of 30 (the equivalent ``REVISION``
       bit 3 tie)
   * - floorplan against the base, pins against the 1.0 record
     - 3 s, 2 s
     - pass
   * - scan shift, four-state
     - 10 s, 1 s
     - 17 chains of the top and 8 of the slice shift; pass
   * - flat timing, both modes
     - 40 s
     - worst +6.6 ps (hold, top into a slice's scan input at FF); flag
       loops +305.5 and +291.5 ps at SS
   * - DRC rail vias
     - 2 s
     - pass
   * - hand-off views, their clock check
     - 86 s, 1 s
     - 12 SDCs at 1,000 ps (func) and 10 ns (shift), three Liberty views
   * - targets
     - 4 s
     - 10 passed: utilization 50.5%, SLVT 3.8% slice, 1.9% top, 3.6% unit,
       drop 2.20%, port-register skew 26.8 ps SS and 15.7 ps FF

``make signoff: every step passed``. The excerpts are in
``runs/signoff_excerpts_1ghz.txt`` and ``runs/flat_timing_1ghz.txt``.

Release 1.2 sequence at ``b480742``
-----------------------------------

``make signoff-r12`` on another clean clone of ``b480742`` (in the work area,
empty build folder, 8 threads), from 15:21 to 18:56 on 2026-12-24, alongside
the 1.3 run; the waits for the sign-off lock are in the sign-off steps' times.
Every step of the 1.2 sequence below ran with the result it had at
``7252ffa``: the four 1.1 layouts (93, 148, 132, 140 s) matched the
base-layer record, the change touched four nets of each top and no cell, the
mask reports found the same layers, and the four levels gave ``SIGNOFF PASS``
with the same setup, hold, drop and power (now with ``lock`` passing, since the
clone lies in the work area). The changed windows were all checked (3,359 s
with the waits), and every own check passed; the last step, the final's
targets, failed on the listed final slice utilization (51.7%), as at
``7252ffa``.

Release 1.2 run: commit ``7252ffa``
-----------------------------------

From release 1.2, ``make signoff`` rebuilds the four 1.1 levels, checks them
against the base-layer record, makes the metal-only change on both tops and
signs off the slices on their 1.1 layouts and the changed tops
(``make signoff-r11`` keeps the 1.1 sequence). A clean clone of ``7252ffa``
with an empty build folder, 8 threads, from 04:34 to 06:59 (UTC) on
2026-12-24, 2 h 25 min. The hand-off of the changed tops (4 threads) and a
CI run on another clone shared the machine during its first hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - layouts of the four 1.1 levels
     - 76, 115, 89, 97 s
     - done
   * - 1.1 levels against the base-layer record, and its fault
     - 19 s, 8 s
     - all four levels match (cells with fill, wires and vias per layer)
   * - 1.2 sources, 1.2 synthesis of both tops
     - 0 s, 14 s
     - 13,414 cells (base), 13,453 (final), for ``equiv``
   * - metal change, splice fault
     - 71 s, 12 s
     - 4 nets changed in each top, no cell; splice PASS; the fault caught
   * - mask reports, mask report fault
     - 106 s, 49 s
     - base top M2 M3 V1 V2, final top M2 M3 M4 V1 V2 V3, slices none; the
       moved cell caught
   * - slice sign-off
     - 647 s
     - ``SIGNOFF PASS vfpu_slice``, 28 checks: +102.3 ps setup at SS, +7.0 ps
       hold at FF, 0.333%, 23.59 mW
   * - final slice sign-off
     - 753 s
     - ``SIGNOFF PASS vfpu_slice_final``, 29 checks: +102.0 ps, +6.7 ps,
       0.332%, 23.71 mW
   * - 1.2 top sign-off
     - 1,788 s
     - ``SIGNOFF PASS vfpu_r12``, 29 checks: +150.9 ps, +12.7 ps, 1.60%,
       195.7 mW; ``frozen`` 0 cells added, removed, resized or moved, 4 nets
       rerouted; mutants 29 of 30 (the equivalent ``REVISION`` bit 3 tie)
   * - 1.2 final top sign-off
     - 1,869 s
     - ``SIGNOFF PASS vfpu_final_r12``, 29 checks: +162.3 ps, +5.2 ps,
       1.61%, 196.4 mW (worst slew 274.3 ps); ``frozen`` as the base's
   * - changed windows DRC
     - 2,916 s
     - seed 4 of each top (1,342 s and 1,494 s), DRC passing; every window
       with a changed wire checked
   * - pins against the 1.0 record, final floorplan against the base
     - 4 s, 2 s
     - pass, the changed tops included
   * - scan shift, four-state, flat timing, DRC rail vias (both revisions)
     - 1 to 22 s each
     - pass; 41,490 and 41,970 top flops shifted; flat worst +6.9 ps and
       +6.3 ps (hold at FF)
   * - targets, final targets
     - 4 s, 4 s
     - 10 of 10; 9 of 10, the final slice's utilization (51.7%) the listed
       miss, which ends the run

``lock`` had nothing to judge in this run (``not applicable``): the clone
stood outside the project's work area, with no lock folder beside it. The
checks count 28 and 29 where 1.1's run counted 29 and 30 for that reason.
The CI steps, which run ``lock``, passed on a clean clone of ``7252ffa``
(27 of 27).

Every figure of the four levels equals 1.1's, as a change of four nets
in the spine far from any critical path should leave it. The hold room at FF
therefore stands as in 1.1: +7.0 and +6.7 ps in the slices, +12.7 and +5.2 ps
at the tops, +6.9 and +6.3 ps flat.

After the run the two 1.2 configurations gained the change's own targets as
goals: ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at most 0, and ``nets_rerouted`` at most 4. On the
development build, whose changed tops are this run's byte for byte,
``signoff run --only design,bench,placement,frozen,goals`` passed 8 of 8
goals on each top (0, 0, 0, 0 and 4). No whole run has been made with them.

Release 1.1 from the same repository
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-r11`` then ran on the same clone and build, 8 threads, from
07:01 to 08:18 (UTC). It reused the layouts that the 1.2 run had rebuilt and
matched to the record, and signed off the four 1.1 levels: ``SIGNOFF PASS``
for ``vfpu_slice`` (565 s), ``vfpu`` (1,656 s; +150.9 ps, +12.7 ps, 1.60%,
195.7 mW), ``vfpu_slice_final`` (576 s) and ``vfpu_final`` (1,553 s; +162.3
ps, +5.2 ps, 1.61%, 196.4 mW), with ``lock`` not applicable as above. Its own
checks passed, the base-layer records it wrote equal the committed ones at all
four levels, the base's targets passed 10 of 10, and its last step failed on
the final slice's utilization, as at ``6692692``.

The hand-off views of both revisions were built from the changed tops
(``make r12-handoff``, 4 threads) beside the run. Their pin, layout and SDC
read-back checks passed. The unit's LEF holds the same 2,353 pins with the
same shapes as 1.1's hand-off, and the netlist differs from 1.1's, line for
line once sorted, in the two moved pins alone.

Release 1.1 run: commit ``6692692``
-----------------------------------

A clean clone of ``6692692`` with an empty build folder, 8 threads, from
21:57 to 23:06 (UTC) on 2026-12-23. Each level was synthesized once. DRC seed
runs of the slices (3 threads) and a second clean build (4 threads) ran beside
it, and so did the metal trial (3 threads), so the wall times are those of a
shared machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - slice layout
     - 63 s
     - done; 240 spare cells in 16 clusters
   * - slice sign-off
     - 524 s
     - ``SIGNOFF PASS vfpu_slice``, 29 checks: setup +102.3 ps at SS, hold
       +7.0 ps at FF, drop 0.333%, 23.59 mW; mutants 100% and control 100%;
       the ``sto_valid`` fault entry caught
   * - top layout, power sources
     - 78 s, 0 s
     - done; 360 spare cells in 24 clusters, one on ``clk_ring``
   * - top sign-off
     - 1,353 s
     - ``SIGNOFF PASS vfpu``, 29 checks: setup +150.9 ps, hold +12.7 ps,
       drop 1.60%, 195.7 mW; electrical worst slew 284.9 ps at SS against 320
   * - final slice layout and sign-off
     - 52 s, 481 s
     - ``SIGNOFF PASS vfpu_slice_final``, 30 checks: +102.0 ps, +6.7 ps,
       0.332%, 23.71 mW; the lane clock-gate fault entry caught
   * - final top layout, floorplan against the base, pins against 1.0
     - 69 s, 1 s, 3 s
     - done; both revisions' levels as recorded in ``signoff/pins``
   * - final top sign-off
     - 1,389 s
     - ``SIGNOFF PASS vfpu_final``, 30 checks: +162.3 ps, +5.2 ps, 1.61%,
       196.4 mW; electrical worst slew 274.3 ps at SS
   * - scan shift, base and final
     - 6 s, 6 s
     - 17 chains at the top (41,490 and 41,970 flops) and 8 a slice (4,543
       and 4,603), all shift
   * - four-state, base and final
     - 0 s, 1 s
     - pass (RTL, 223 cycles, 18 ops and 2 stores completed)
   * - flat timing, both modes, base and final
     - 22 s, 22 s
     - worst +6.9 ps and +6.3 ps (hold at FF); flag loops at SS, worst
       endpoint the issue clock gate's enable: replay +455.1 and full +490.0
       ps (base), +367.7 and +427.7 ps (final); ``runs/flat_timing.txt``
   * - DRC rail vias, base and final
     - 2 s, 2 s
     - no M4.W.3 marker
   * - base-layer record and its fault
     - 21 s, 7 s
     - records of all four levels written (``signoff/base_layers``); the
       check named the moved cell
   * - targets, base
     - 3 s
     - 10 of 10; port registers within 19.7 ps at SS and 17.6 ps at FF
   * - targets, final
     - 2 s
     - 9 of 10: slice utilization 51.7% (52.1% with spares) against 54%; the
       run ends here, on this listed miss

The top's mutant runs each left one survivor, the same in both revisions:
bit 3 of ``REVISION``, whose kept buffer takes its TIELO, with the TIELO's
output stuck at 0. It is equivalent (the tie drives 0), and no test can catch
it.

Hold room of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change can add no hold buffer, so these margins at FF are what
its rerouted nets may spend: base slice +7.0 ps, base top +12.7 ps, final
slice +6.7 ps, final top +5.2 ps (sign-off, each level on its own views); flat
across the levels +6.9 ps (base) and +6.3 ps (final), inside the slices, with
top-to-slice paths at +8.2 ps (base) and +8.9 ps (final).

The second build
~~~~~~~~~~~~~~~~

A second clean clone of ``6692692`` with an empty build folder built the
layouts of all four levels at 4 threads (``make gds-slice views-slice
gds-top``, then ``make final-layout-slice final-layout-top``), side by side
with the release run. Every level matched the release run's record under
``scripts/base_layers.py`` (every placed cell with fill, every wire and via per
layer), and so did the working build at 8 threads on which the metal trial
and the final slice's DRC seeds ran. A third clean clone, of ``4951f6e`` (the
reader of held ports moved to a file of its own and made stricter, with the
same result on the committed constraint files), built at 3 threads, matched
all four records as well (``make check-base-layers``).

The hand-off views of both revisions (``make handoff`` and ``make handoff
PNR_DIR=build/pnr/final``, 2 threads) were built from the release run's
layouts afterwards: the unit LEF's and each Liberty view's 2,351 pins agree
with the netlist, the GDS holds the slice eight times, and every SDC read back
equal at SS, TT and FF in both modes. The LEF is written from the routed
database whose DEF the pin check holds to the 1.0 record.

First release 1.1 run: commit ``dd3c22d``
-----------------------------------------

A clean clone of ``dd3c22d`` with an empty build folder, 8 threads, from
17:47 to 20:15 (UTC). Each level was synthesized once.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - slice layout
     - 139 s
     - done; 240 spare cells in 16 clusters
   * - slice sign-off
     - 1,211 s
     - ``SIGNOFF PASS vfpu_slice``, 29 checks: setup +103.4 ps at SS, hold
       +6.7 ps at FF, drop 0.333%, 23.59 mW; the ``sto_valid`` fault entry
       caught; mutants 30 of 30 and 20 of 20
   * - top layout
     - 250 s
     - done; 360 spare cells in 24 clusters, one on ``clk_ring``
   * - top sign-off
     - 2,841 s
     - ``SIGNOFF PASS vfpu``, 29 checks: setup +139.1 ps, hold +4.2 ps,
       drop 1.60%, 195.8 mW
   * - final slice layout and sign-off
     - 128 s, 1,041 s
     - ``SIGNOFF PASS vfpu_slice_final``, 30 checks: +101.8 ps, +6.6 ps,
       0.332%, 23.71 mW; the lane clock-gate fault entry caught
   * - final top layout, floorplan against the base, pins against 1.0
     - 120 s, 2 s, 5 s
     - done; both revisions' levels as recorded in ``signoff/pins``
   * - final top sign-off
     - 2,879 s
     - ``SIGNOFF FAIL vfpu_final``: electrical; the run stopped here

The failure::

    fail slew/func/SS: 13 pins over; worst load_slew11686/A 0.3667 ns (at most 0.32), u_store_buffer.g_part[0].data0[27]$_DFF_P_/SE 0.3654 ns (at most 0.32)

The pins are one branch of the scan-enable tree into store-buffer part 0
(``rebuffer229`` drives ``rebuffer230``, two load buffers and six SE pins, and
its own output slews at 364 ps) and three SE pins of ``u_completion.pending``.
The flow's constraints hold ``scan_en`` at 0 by case analysis in the
functional mode, in which every repair runs, so no stage saw the tree's slew;
the flow's own limit report of the final top is empty. Sign-off checks slew in
both modes. The base top's tree stayed under the limit.

The cause was then read on a rebuild of the same layout: with ``scan_en``
held, the timer gave that branch 0 ps of slew, and with the case analysis
lifted 383 ps at ``rebuffer229/Y`` (an INVx1 on 31 fF), the same 13 SE pins and
eight more just over the limit. The tree had been buffered at the stitch for
fanout alone, blind to its slew. The fix (``6692692``) runs every design-rule
repair and the flow's limit reports with the ports that the constraint file
holds by case analysis released, and restores their values after; the ports'
values are read from the file, and a case-analysis line that the reader does
not understand stops the stage. On the rebuilt layouts
``signoff run --only slack,electrical`` passed on all four levels (final top
worst 274.3 ps), and the release run above was made from that commit.

The steps after it were run one by one on the same build with the commands of
``make signoff`` (8 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift, base and final
     - 17 chains at the top (41,490 and 41,970 flops) and 8 a slice, all shift
   * - four-state, base and final
     - pass
   * - flat timing, both modes, base and final
     - worst +6.6 ps and +6.5 ps (hold inside the slices at FF); flag loops
       replay +490.6 and full +479.4 ps (base), +484.8 and +542.0 ps (final)
   * - DRC rail vias, base and final
     - no M4.W.3 marker
   * - base-layer record and its fault
     - records of all four levels written; the check named the moved cell
   * - targets, base
     - 10 of 10; port registers within 22.9 ps at SS and 18.0 ps at FF
   * - targets, final
     - 9 of 10: slice utilization 51.7% (52.1% with spares) against 54%

Hold room of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change can add no hold buffer, so these margins at FF are what
its rerouted nets may spend: base slice +6.7 ps, base top +4.2 ps, final slice
+6.6 ps, final top +11.0 ps (sign-off, each level on its own views); flat
across the levels +6.6 ps (base) and +6.5 ps (final), inside the slices, with
top-to-slice paths at +8.1 ps in the base.

The second build of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second clean clone of ``dd3c22d``, built with one make call of all four
layouts at 4 threads, matched the slice's record but not the top's: the top
netlist had been synthesized before the slice's views existed (the view
variables were read when make started), so the slices were black boxes with no
timing. ``make signoff`` runs the slice and the top in separate calls and was
not affected. The views are now looked up when the rule runs and the top's
floorplan builds them before the netlist (the two commits after ``dd3c22d``).
A third clean clone with the fix, built the same way, matched the records of
all four levels (``make check-base-layers``: every cell with fill, every wire
and via per layer).

First run: commit ``0f79b01``
-----------------------------

The build folder began empty; the slice was then laid out once from the same
sources before the run (the grid change of ``15e930e``), so the first step
found it built except for the floorplan stage onwards, which the run redid.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - slice layout
     - 109 s
     - done
   * - slice sign-off
     - 870 s
     - ``SIGNOFF PASS vfpu_slice``: setup +94.8 ps at SS, hold +7.8 ps at FF,
       drop 0.333%, 23.5 mW
   * - top layout
     - 129 s
     - done, from the top netlist resynthesized against the new slice views
       (13,421 cells)
   * - top power sources
     - 0 s
     - the committed feed points equal the routed top's
   * - top sign-off
     - 2,580 s
     - ``SIGNOFF FAIL vfpu``: electrical failed, drc M4.W.3 open (398
       markers, then listed as a fault of the tool); the run stopped here

The electrical failure::

    fail slew/func/SS: 20 pins over; worst _19475_/A 0.3895 ns (at most 0.32), _19441_/A 0.3859 ns (at most 0.32)
    fail slew/func/TT: 2 pins over; worst _19475_/A 0.3672 ns (at most 0.32), _19441_/A 0.3671 ns (at most 0.32)

Every pin over the limit was the input of a pass-through bus's middle inverter,
at the end of the west stage's half of about 190 um. Repair had upsized some
of those inverters (to CKINVDCx16 and INVx13) for their own halves, which put
their input capacitance on the west stage's wire, and the router had taken a
few of those wires down to M4 and M5 where M6 was full. The flow's own final
report showed the same pins, since the ECO stage repaired only setup and hold.

Fix (``e55c3d3`` and before it): the middle inverter keeps its INVx4 (dont
touch), the west stage takes SDFHx4 in place of the twin of DFFHQNx3, and the
ECO stage also repairs slew and capacitance, with a 15% margin. The flow's
report then showed no pin over the limit, and the top's next whole run passed
electrical.

The second whole run of the top (layout of ``e55c3d3``'s flow) failed only
``levels``: a change to the scan swap script had made the top's make rebuild
the slice's layout and GDS after the slice's own run, so no run of the slice
had judged that GDS. Both levels were then signed off again in order.

The M4.W.3 markers
------------------

At the top the deck read the slice's GDS with its register files empty, while
the slice's own run fills those black boxes with their LEF pins. Each of the
slice's M4-M5 vias on a register file's 96 nm rail then stood alone and was
flagged. Since ``e55c3d3`` the GDS merge draws a register file's LEF pins on
their metal in its cell, as sign-off does for a black box, so the top's deck
sees the same rails as the slice's. See the top's record for the run that
judged it.

The levels on the sources of ``e55c3d3``, step by step
------------------------------------------------------

After the fixes the steps of ``make signoff`` were run one at a time, on the
same build folder, with the two top runs side by side (7 and 6 threads) and so
slower than alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - base slice layout (8 threads)
     - 109 s
     - done (first run; GDS redrawn at ``e55c3d3``)
   * - base slice sign-off
     - 18 min
     - ``SIGNOFF PASS vfpu_slice``, 28 checks
   * - base top layout (8 threads)
     - 4 min
     - done, the flow's limits report empty
   * - base top sign-off
     - 55 min
     - ``SIGNOFF PASS vfpu``, 29 checks
   * - final slice layout (4 threads)
     - 3 min
     - done on the base floorplan
   * - final slice sign-off
     - 18 min
     - ``SIGNOFF PASS vfpu_slice_final``, 29 checks
   * - final top layout (4 threads)
     - 6 min
     - done on the base floorplan
   * - final top sign-off
     - 65 min
     - ``SIGNOFF PASS vfpu_final``, 30 checks
   * - own checks, both revisions
     - 10 min
     - scan shift, four-state, flat timing in both modes, drc rail vias: pass
   * - ``make check-targets``, base
     - 1 min
     - 9 of 10: clock_across_levels 32.8 ps at SS against 30 (pending)
   * - ``make check-targets``, final
     - 1 min
     - 9 of 10: slice_utilization 51.7% against 54% (pending)

A whole ``make signoff`` from a clean checkout on one commit followed: the
release run below.

Release run: commit ``5e37b13``
-------------------------------

A clean clone of ``5e37b13`` with its build folder empty, ``make signoff`` at 8
threads, started 03:42 and ended 06:12 UTC (2 h 30 min). Every step ran; the
last, the final revision's target check, failed on its listed miss, so the
run's log ends ``make signoff: step 'final targets' failed``. The steps' wall
times are those of ``build/signoff_steps.txt``; the sign-off verdicts and
figures are in ``runs/signoff_excerpts.txt``, flat timing in
``runs/flat_timing.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - slice layout (synthesis to GDS and views)
     - 180 s
     - done
   * - slice sign-off
     - 1,047 s
     - ``SIGNOFF PASS vfpu_slice``, 28 checks: +94.8 ps SS, +7.8 ps FF,
       drop 0.333%, 23.52 mW
   * - top layout
     - 169 s
     - done; the ECO stage resized three clock buffers (span of the port
       registers estimated 32.9 to 25.8 ps at SS)
   * - top power sources
     - 1 s
     - the committed feed points equal the routed top's
   * - top sign-off
     - 2,793 s
     - ``SIGNOFF PASS vfpu``, 29 checks: +171.0 ps SS, +8.4 ps FF, drop
       1.60%, 195.6 mW
   * - final slice layout
     - 115 s
     - done on the base floorplan
   * - final slice sign-off
     - 862 s
     - ``SIGNOFF PASS vfpu_slice_final``, 29 checks (``frozen`` among them):
       +92.1 ps, +4.2 ps, 0.332%, 23.63 mW
   * - final top layout
     - 145 s
     - done; the ECO stage resized two clock buffers (26.5 to 22.2 ps)
   * - final floorplan against the base
     - 42 s
     - pass (see below for what it rebuilt)
   * - final top power sources
     - 88 s
     - pass
   * - final top sign-off
     - 3,020 s
     - ``SIGNOFF PASS vfpu_final``, 30 checks (``frozen`` among them):
       +214.7 ps, +10.4 ps, 1.61%, 196.4 mW
   * - scan shift, four-state, flat timing in both modes, drc rail vias (base)
     - 235 s
     - pass: 17 top chains (41,490 flops) and 8 slice chains (4,543), flag
       loops +495.6 and +577.9 ps at SS, worst flat slack +6.3 ps (hold)
   * - the same, final
     - 240 s
     - pass: 41,970 and 4,603 flops, flag loops +437.3 and +502.9 ps,
       worst +6.0 ps
   * - targets, base
     - 5 s
     - 10 of 10 pass; port registers of both levels within 25.9 ps at SS
       and 26.1 ps at FF (at most 30)
   * - targets, final
     - 6 s
     - 9 of 10: slice utilization 51.7% against 54% (listed in
       ``signoff/pending``); skew 22.5 and 16.7 ps

Each slice's mutant check passed with one survivor among its drawn control
mutants: the reset term of ``sto_valid`` stuck inactive (``rtl/vfpu_slice.v``,
line 226, in the base and in the final). It is equivalent at the unit's
ports: the slice's reset is the top's core reset registered once more, so the
one cycle in which the mutant's ``sto_valid`` can still be high (a store left
in E1 when the reset reaches the slice) falls while the top's store buffer is
held in reset, whose minimum length is three ``clk_ring`` cycles; once E1 is
cleared both versions give 0. No test at the unit's ports can tell them apart.
The mutants are drawn anew in each run, and the runs of ``e55c3d3`` had not
drawn it.

What the run showed about make
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The log shows the top synthesized six times. The final's make (``PNR_DIR`` at
the final's folder) held the rule that copied the base top's netlist, so it
synthesized ``build/synth/vfpu`` again against the final slice's views (the
synthesis stamp reads the views of the layout folder that make points at), and
each later base step found the stamp changed and synthesized it back. Layouts
were rebuilt in turn: the base top's first stage in the final floorplan step,
the final top in its power-sources step (before its sign-off), the base top
in the base flat timing step and the final top in the final flat timing step
(both after their sign-off). Every rebuild used the same inputs and threads.
Checked after the run: the final top that its sign-off exported and the one
that flat timing and the targets read have the same DEF components and nets,
and so do the base top as signed off and as rebuilt at the end (the base's
rebuild of the flat timing step was itself rebuilt since); the hand-off GDS of
each top is the file its sign-off recorded (sha256 ``f0aa8bb232f1`` base,
``970c2b067a05`` final).

Fix (``b3f9e04``): the final top's netlist is the top RTL synthesized against
the final slice's views in ``build/final/synth/vfpu`` and copied only when its
content changes (content equal to the release run's copy), the base floorplan
files of the final are replaced only when their content changes, those rules
exist only in the base's make, and every final step runs with the final's
variables. On the release build, each step of ``make signoff`` from the final
slice layout on was then run again one at a time: none reran a layout stage
or a synthesis. No whole run has been made on the fix.

