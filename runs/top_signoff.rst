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

What is unchecked
-----------------

The second whole run, on the last layout, had not ended when this record was
written. Hold keeps only 1 to 2 ps at FF in sign-off, against 2.7 ps in the flow's
own extraction.
