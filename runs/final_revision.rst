Final revision
==============

The final revision adds ``FRECPE`` and ``FRSQRTE`` (the specification, section
Final revision). Its RTL and testbench changes are the patches in ``eco/``,
which ``make final-src`` applies to a copy of the frozen base. The final slice
is synthesized from that copy and laid out by the base's scripts on the base's
floorplan: outline, pins and the three register files' places are read from
the base slice's database (``flow/common/base_floorplan.tcl``), and everything
else is placed, clocked and routed afresh. The final top keeps the base top's
RTL, outline, pins and slice places the same way; its RTL is synthesized
against the final slice's views, which it reads.

Growth per slice
----------------

Synthesis figures are the synthesis summaries, the scan-inserted figures come
from the placed and stitched DEF (``4_stitch``), and the rest from each slice's
whole sign-off run. Both runs are those of the release run, ``make signoff`` at
``5e37b13`` from a clean checkout (both slices' routed DEFs have the same components as those
of ``e55c3d3``). The table is written by
``scripts/growth_report.py``.


.. list-table::
   :header-rows: 1

   * - Per slice
     - Base (release run, 5e37b13)
     - Final (release run, 5e37b13)
     - Growth
     - Unit, base (8 slices)
     - Unit, final (8 slices)
   * - Synthesized cells
     - 18,228
     - 19,233
     - +5.5%
     - 145,824
     - 153,864
   * - Synthesized area, um2 (register files in)
     - 3,556.0
     - 3,661.3
     - +3.0%
     - 28,448.0
     - 29,290.4
   * - Scan-inserted cells, placed (taps in)
     - 20,400
     - 21,496
     - +5.4%
     - 163,200
     - 171,968
   * - Scan-inserted cell area, um2
     - 3,326.9
     - 3,452.6
     - +3.8%
     - 26,615.1
     - 27,620.7
   * - Utilization of the scan-inserted netlist, %
     - 50.1
     - 51.7
     - +1.6
     - 
     - 
   * - Placed cells, routed (fill out)
     - 22,583
     - 23,963
     - +6.1%
     - 180,664
     - 191,704
   * - Placed cell area, routed, um2
     - 3,615.9
     - 3,753.7
     - +3.8%
     - 28,927.2
     - 30,029.2
   * - Setup slack at SS, ps
     - +94.8
     - +92.1
     - -2.7
     - 
     - 
   * - Hold slack at FF, ps
     - +7.8
     - +4.2
     - -3.6
     - 
     - 
   * - Static drop, % of the supply
     - 0.333
     - 0.332
     - -0.001
     - 
     - 
   * - Power at TT, mW
     - 23.52
     - 23.63
     - +0.5%
     - 188.14
     - 189.07

Sign-off verdict of the base slice: PASS.
Sign-off verdict of the final slice: PASS.

The drop adds 3.0% of synthesized area and 3.8% of placed cell area, against
the requirements' estimate of about 8%. The seed tables are six small ROMs a
slice (both tables in each lane and in the assist), and the assist gains an op
kind and a short path for negative operands; nothing else grows. The final slice
therefore places at 51.7% of its core, not near 54%. No cells are added to
reach a size, so this target stays open in ``signoff/pending`` with its cause.

Sign-off of the final levels
----------------------------

``SIGNOFF PASS vfpu_slice_final``: 29 checks pass, ``frozen`` among them
(outline, pins and pin order against the base slice's routed DEF). Setup
+92.1 ps at SS, hold +4.2 ps at FF, drop 0.332%, 23.63 mW.

``make final-check-floorplan`` passes on both final levels: the register
files' and the slices' places, the outline and every pin equal the base's
(``base_places``, ``base_pins``). ``make final-check-floorplan-fault`` moves
one register file of the final slice a strap step west, and the check fails on
it as it must::

    FAIL base_places: u_regfile_a.u_macro at (18.360, 62.160) R0, base (20.520, 62.160) R0

On the final levels' routed netlists, the scan shift passes through all 17
chains of the top (41,970 scan flops) and all 8 of the slice, and the
four-state run of the final RTL passes. Flat timing of the final top with its
slices: setup +88.4 ps and hold +8.1 ps overall in the functional mode, hold
+8.1 ps in shift mode, and the port registers of both levels lie within 26.6 ps
at SS and 21.8 ps at FF (target 30 ps).

Mutants of the new logic
------------------------

The final revision's whole runs and CI draw mutants over the patched copy.
Every mutant that landed in the new logic during the bench work was caught (a
table bit, ``estimate_of_zero``, ``assist_estimate``, ``op_reciprocal``,
``op_root``). The final top's whole run left one control survivor in a line
that the patch changed::

    vfpu_fma_lane.v:248: '(kind_e1 == KIND_ARITH) | (kind_e1 == KIND_INT)' stuck at 1 in
    '(kind_e1 == KIND_ARITH) | (kind_e1 == KIND_INT) | (kind_e1 == KIND_ESTIMATE)', in u_slice4.u_lane0.datapath_e1

``datapath_e1`` is only the enable of the E2 data registers' clock gate, so the
mutant clocks those registers in every cycle and changes no result, flag or
cycle at any port. No test can tell it apart; it is listed here as an
equivalent survivor, and the check's bar (at least 19 of 20 control mutants)
is met.

The final top
-------------

``SIGNOFF PASS vfpu_final``: 30 checks pass, ``frozen`` among them (outline,
pins and pin order against the base top's routed DEF). Setup +216.6 ps at SS,
hold +10.1 ps at FF, drop 1.61%, 196.4 mW with each slice at its own 23.6 mW
(``signoff/vfpu_final.power.toml``). ``make check-targets`` on the final
levels passes 9 of its 10 targets; the tenth is the slice's utilization above.
The unit places 231,310 cells (top 28,166 and eight slices of 25,393, fill
left out), against the requirements' estimate of about 213,000.
