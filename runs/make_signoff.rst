make signoff
============

``make signoff`` builds both levels from the sources to GDS, runs the sign-off
command on the slice and then on the top, and then the project's own checks:
the scan shift of every chain, the four-state run, flat timing at SS and FF in
both modes, ``make check-targets`` and ``make drc-macro-rails``. The final revision's levels follow the base's, and
the target checks of both revisions come last, so that a missed target does
not keep the other revision from being built and signed off. It stops
at the first failing step and names it; ``build/signoff_steps.txt`` keeps the
wall time of each step. Threads are pinned at 8.

First run: commit ``0f79b01``
-----------------------------

The build folder began empty at the start of the session, and the slice had
been laid out once from the same sources before the run (the grid change of
``15e930e``), so the first step found it built except for the floorplan
stage onwards, which the run redid.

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

A whole ``make signoff`` from a clean checkout on one commit, which would stop
at the base's target step, has not been run since these fixes.
