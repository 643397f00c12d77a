Release 1.0 of kenilworth-vfpu
==============================

Release 1.0 is commit ``5e37b13`` (tag ``v1.0``). It holds both revisions of
the unit: ``base``, with opcodes 14 and 15 reserved, and ``final``, which adds
the ``FRECPE`` and ``FRSQRTE`` estimates as a patch on the frozen base.

Delivered
---------

* RTL of both levels (``rtl/``) and the final revision's patch (``eco/``),
  with the specification (*kenilworth-vfpu specification* and *Interface of
  kenilworth-vfpu*), the review of the specification and the integration
  notes (``doc/``).
* Reference model, testbench and cases, Murphi models of the issue protocol.
* Constraints of both modes, layout scripts of both levels, sign-off
  configurations of all four runs with the specification's limits.
* ``make signoff``, which builds both revisions from the sources and signs
  them off, and ``make handoff``, which builds the hand-off views of a
  revision: the unit's GDS, scan netlists of both levels, SPEF and standalone
  SDC of both levels at SS, TT and FF, the unit's LEF and its Liberty at SS,
  TT and FF. Nothing built is part of the repository.

What was run
------------

The release run: ``make signoff`` on a clean clone of ``5e37b13`` with an
empty build folder, 8 threads, 2 h 30 min. Every step ran
(``runs/make_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS, hold FF
     - Drop, power at TT
   * - ``vfpu_slice``
     - ``SIGNOFF PASS``, 28 checks
     - +94.8 ps, +7.8 ps
     - 0.333%, 23.52 mW
   * - ``vfpu``
     - ``SIGNOFF PASS``, 29 checks
     - +171.0 ps, +8.4 ps
     - 1.60%, 195.6 mW
   * - ``vfpu_slice_final``
     - ``SIGNOFF PASS``, 29 checks
     - +92.1 ps, +4.2 ps
     - 0.332%, 23.63 mW
   * - ``vfpu_final``
     - ``SIGNOFF PASS``, 30 checks
     - +214.7 ps, +10.4 ps
     - 1.61%, 196.4 mW

The own checks of both revisions passed: the scan shift of every chain, the
four-state run, flat timing in both modes and the DRC rail-via stand-in. The
target checks passed on the base (10 of 10; the port registers of both levels
within 25.9 ps at SS, against 30) and on the final but for its slice
utilization (9 of 10). The hand-off views of both revisions were built from
the release run's layouts afterwards, and their pin and SDC read-back checks
passed; the hand-off GDS of each top is the file its sign-off recorded.

Not run, or run only in part
----------------------------

* DRC samples windows: the release run checked 36 of the slice's 100 windows
  and 177 of the top's 882 at each level. Two more seeds were run on the final
  levels' release layouts (69 and 335 windows in all, none failing) and, before
  the release, on the base layouts of ``e55c3d3`` (67 and 338); the base's
  release layouts with seed 2 (57 and 274), none failing
  (``runs/drc_coverage.rst``).
* No capture mode with ``test_mode`` high is timed at speed; no ATPG was run.
* The make fix that followed the release (``b3f9e04``: no step rebuilds
  another revision's netlist or layout) was run step by step on the release
  build, not as a whole ``make signoff``.

Open
----

* The final revision is not signed off: its slice places at 51.7% of its core
  against about 54% (``signoff/pending``). The base revision is signed off.
* The slice's size target (about 23,100 cells) is missed at every
  ``OQ_DEPTH``; the specification states the measured size.
* Review finding 19: the specification gives no assist latency for replayed
  ops, so the bench checks their order, results and flags, not their cycles.
* Equivalent mutants left standing, each with its reason: the final lane's
  clock-gate enable stuck at 1 (``runs/final_revision.rst``) and the slice's
  ``sto_valid`` reset stuck inactive (``runs/make_signoff.rst``).
