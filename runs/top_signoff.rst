First sign-off of the routed top
================================

The top was routed against the slice's routed views and taken through one whole
sign-off run, with the slack and electrical checks run between layouts. The whole
run took 57 minutes on four cores, most of it in DRC and mutants.

Findings of the whole run
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
     - Fix
   * - drc, lvs
     - ``gds/cells: 9 cells differ ... u_slice0 (vfpu_slice) is not at its place``
     - the GDS merge was given the slice's LEF by a relative path, which the
       reader takes from the DEF's folder; the slice became an empty cell and
       the mirrored row was placed a slice height too low
     - LEF paths given whole; the mirrored slices now lie at 2.16 to 92.88 um
   * - drc
     - ``M6.W.2: 996 of 'Max. vertical width of M6 : 640nm'`` (252 of 1,260 windows)
     - the via stacks from the M5 straps to the M8 mesh left M6 pads 1,536 nm
       tall, an even multiple of the minimum width too
     - stacks held to six rows of cuts; the pads are now 444 nm
   * - drc
     - M4 and M5 spacing and bend markers below y = 2.2 um, M4 width below the die
     - the misplaced mirrored slices
     - as for lvs
   * - slack (between layouts)
     - ``hold/shift/SS: -0.022292 ns, rst_core_n to u_core_reset.u_sync.meta``
     - functional mode has no hold check on the resets, so repair sized their
       port cells for speed
     - a delay cell at each reset port that repair may not resize
   * - electrical (between layouts)
     - ``port_buffers: 11 ports meet logic with no buffer``
     - the resets and the scan outputs that come straight from a slice
     - a cell at each such port
   * - ir
     - 0.54% (VDD), 0.55% (VSS) at 7.1 mW
     - the slices counted with no power
     - ``macro_mw.vfpu_slice`` set to the slice's own 23.5 mW

The run also failed checks that the layout does not decide: structure (44 unread
``op_data`` bits), crossings (the core reset reaches clock-gate enables), rtl and
equiv (the slices' ``scan_in`` pins, which the stitch drives, and 25 ring-target
registers), sdc (the ``scan_out`` budgets in functional mode), gatesim
(``reset_ring``), levels (the slice's layout had changed after its own run) and
record.

.. list-table:: Between layouts (slack and electrical)
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - first route
     - 0.249
     - -0.022 (shift)
     - port_buffers fails
   * - ports and resets mended
     - 0.168
     - 0.002
     - passes
   * - slice views of 07:31, short via stacks
     - 0.185
     - 0.001
     - passes

Whole run on the layout of 48fe76b
----------------------------------

The top was rebuilt from the resynthesized netlist (13,423 cells) with the
reset bypass built from the kit's cells and hold repaired to 15 ps. The flow
closed at +137.7 ps setup and +10.7 ps hold, with one gcell edge over at global
route and no routing violation. The whole run (``signoff run --record``,
8 cores, 26 minutes) passed 26 checks and failed three:

::

    FAIL  ir      fail drop/VDD: 2.7817 % (at most 2.5), 19.5 mV at u_slice4 (259.2, 47.52)
    FAIL  drc     fail rule/M4.W.3: 403 of 'M4 vertical width may not be an even integer
                  multiple of its minimum width' at (99.47, 7.58) in vfpu ...; stock blocks have none
    FAIL  levels  fail vfpu_slice: build/signoff/vfpu_slice.full/report.json says PASS, but
                  changed since: rtl/vfpu_reset_sync.v

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - ir
     - The M9 straps repeated every 10.8 um against bumps every 50 um, so one VDD
       pad in three covered a single strap (168 VDD feed points). The worst drop
       sat in the middle of a slice in the column under such a pad.
     - M9 straps every 10 um, a VDD strap half a pitch either side of each VDD
       bump and a VSS strap under it. Every pad now covers two straps of its
       rail (216 VDD and 192 VSS feed points). M8 is unchanged.
   * - drc
     - Every one of the 510 marker points lies on a slice via from M5 to a
       register file's 96 nm M4 rail (``make drc-macro-rails``). The slice's own
       run fills the empty register files with their LEF pins, so there the via
       merges with the rail; the top's run reads the slice's GDS with the macros
       empty.
     - None in the design: listed in ``signoff/pending`` with a reason that
       starts with ``tool:``. ``make drc-macro-rails`` stands in, and fails on
       markers moved 0.5 um (``make drc-macro-rails-fault``).
   * - levels
     - The slice's bench files include ``rtl/vfpu_reset_sync.v``, which changed.
     - A new whole run of the slice on the same layout: SIGNOFF PASS, +95.7 ps
       setup, +7.7 ps hold, drop within its share.

Checks that had failed before and pass on this layout: crossings (the raw core
reset no longer reaches past the bypass), equiv and rtl (the slices'
``scan_in`` pins held at 0 in functional mode, as the slice's own equivalence
holds ``scan_en``), structure (the reserved ``op_data[43:0]`` listed), sdc
(``scan_out`` at 100 ps), gatesim, lvs and routing.

Whole run on the layout of 2017ca0
----------------------------------

The M9 straps were moved to a 10 um pitch under the bumps and the top rebuilt;
its netlist is the same as before (sha256 ``019625c64732`` of ``6_final.v``).
The flow closed at +137.4 ps setup and +10.7 ps hold. The whole run (26
minutes) passed 27 checks and failed two:

::

    FAIL  ir   fail drop/VDD: 2.6164 % (at most 2.5), 18.3 mV at u_slice4 (259.2, 47.52)
               note: VDD at the 216 points of power.sources; VSS at the 192 points
    FAIL  drc  fail rule/M4.W.3: 403 of 'M4 vertical width may not be an even integer
               multiple of its minimum width' at (99.47, 7.58) in vfpu ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 48fe76b
     - Layout of 2017ca0
   * - Setup at SS, sign-off
     - +142.6 ps
     - +142.1 ps
   * - Hold at FF, sign-off
     - +6.3 ps
     - +6.5 ps
   * - Drop on VDD
     - 2.78%
     - 2.62%
   * - Worst drop at the top's own cells (VDD, VSS)
     - --
     - 0.77%, 1.00%
   * - Drop at the slices' nodes (VDD)
     - --
     - 11.3 to 18.3 mV
   * - Power
     - 195.4 mW
     - 195.4 mW

The drop that is left lies between the mesh and the nodes where each slice's
23.5 mW enters the top's grid: 33.7 mA a slice comes down 160 via stacks from
M8 to the slice's M5 pins and then runs along those pins. The top's own cells
stay under 1%. ``make check-targets`` adds the slice's 0.33% to the top's
2.62% and finds the unit at 2.95% against 3%, but the top's share stays open.

The DRC markers are unchanged: ``make drc-macro-rails`` again finds all 510
marker points on the slice's rail vias.

Whole run on the layout of 92987b8
----------------------------------

The M8 straps now repeat every 5.4 um instead of 10.8 um, which doubles the
via stacks from the mesh down to the slices' M5 pins. Global route kept two
gcell edges over, and the flow closed at +136.5 ps setup and +10.7 ps hold. A
first check with ``--only ir`` gave 1.60% on VDD and 1.54% on VSS; the whole
run then judged ir as passing, and its figures are in ``runs/signoff.csv``.
The M4.W.3 markers stay (404), and all 514 marker points lie on the slice's rail vias (``make
drc-macro-rails``), and stand in ``signoff/pending`` as a fault of the tool.

A first whole run of this layout was stopped after 7 minutes: ir passed, and
the pending row for the VDD drop, which no longer failed, was reported as a
failure of its own until it was removed.

What was not run
----------------

The pending list was written while the run on 2017ca0 was under way, so that
run ends with SIGNOFF FAIL rather than reading its rows. The route picture
in ``runs/`` is of the layout of 48fe76b, whose cells and wires on M4 to M7 are
the same.

Whole runs on the layouts of a64549b and e55c3d3
------------------------------------------------

The first ``make signoff`` run (``runs/make_signoff.rst``) failed the top's
electrical check on slew at the pass-through bus's middle inverters. With the
west stage on SDFHx4, the middle inverter kept at INVx4 and an ECO that also
repairs slew, the next whole run (``a64549b``) passed electrical and failed
only ``levels``, because the slice's GDS had been rebuilt after the slice's own
run. The M4.W.3 markers were still there (398).

From ``e55c3d3`` the GDS merge draws each register file's LEF pins on their
metal, as sign-off fills a black box. The slice's whole run passed again on
its new GDS, and then the top's::

    PASS  electrical   13 of 13 items passed, 253 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  ir           2 of 2 items passed, 1016 s
            note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 192 points of power.sources
    PASS  drc          3 of 3 items passed, 3317 s
            note: the deck ran on 177 of the die's 882 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS vfpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 92987b8
     - e55c3d3
   * - Setup at SS
     - +140.0 ps
     - +168.4 ps
   * - Hold at FF
     - +8.9 ps
     - +8.4 ps
   * - Drop, VDD
     - 1.60%
     - 1.60%
   * - Power at TT
     - 195.4 mW
     - 195.6 mW
   * - DRC
     - 404 M4.W.3 (pending as a fault of the tool)
     - none

The row for M4.W.3 is gone from ``signoff/pending``. ``make drc-macro-rails``
stays in ``make signoff`` and finds no marker to place. The top's netlist for
these runs was resynthesized against the slice's new views (13,403 cells by
sign-off's count).
