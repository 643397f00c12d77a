Slice sign-off: supply drop at the register files' clock leaves
================================================================

The first whole sign-off run of the routed slice failed the static drop on
VSS and found no committed run record:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 576 s
           fail drop/VSS: 0.55086 % (at most 0.5), 3.86 mV at clkbuf_macro_0_0 (18.036, 88.02)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vfpu_slice

All 24 nodes over the limit lay in the rows just west of each register file,
where the macros' clock leaf buffers stood beside the pins. Those rows end at
the macro's halo, and their last strap column (1.08 um out) has no vias, so a
rail there is fed from the strap column 4.32 um further west. The voltage along
the row rose from 0.03 mV at that column to 3.8 mV at the halo. The leaf
buffers, each switching 25 fF every cycle, now stand on the strap column one
pitch out from the halo. The drop fell to 0.33% (VDD, at a macro) and 0.27%
(VSS). The record error is cleared by a run with ``--record``, whose rows
stand in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Drop (%)
     - Clock skew (ps)
     - Verdict
   * - leaves at the halo
     - +96.1
     - +8.2
     - 0.551 (VSS)
     - 33.8
     - FAIL (ir, record)
   * - leaves on the strap column, read branch through a copy of the S0 gate
     - +95.7
     - +7.7
     - 0.333 (VDD)
     - 28.2
     - PASS

In the final run every check passed: 27 in all, with drc clean beside
15,023 markers of the rules that stock blocks break too (36 of 100 windows
checked), a clock slew of 45.4 ps at TT, port skew of 8.3 ps and 23.5 mW.
The register files' paths rest on their typical-only timing view, so their
slack is an estimate. Flat timing with the top was not run.
