Release 1.2: the metal-only change
==================================

Release 1.2 makes ``CTRL`` reset to ``0x08`` and steps ``REVISION`` to metal
step 1, by metal alone, on the rebuilt 1.1 tops of both revisions
(specification, section Release 1.2: a metal-only change). The figures below
come from the release run, ``make signoff`` at ``7252ffa`` on a clean clone
(``runs/make_signoff.rst``). The change stage gave the same DEFs, byte for
byte, on the development build before it.

Start
-----

All four 1.1 levels were rebuilt from the sources and matched the base-layer
record before the change began (``make r12-base-layers``):

.. code-block:: text

   PASS base_layers vfpu_slice: 53570 cells and 514513 wires and vias as recorded
   PASS base_layers vfpu: 479844 cells and 569512 wires and vias as recorded
   PASS base_layers vfpu_slice: 55838 cells and 537660 wires and vias as recorded  (final)
   PASS base_layers vfpu: 481231 cells and 565945 wires and vias as recorded       (final)

What the stage found
--------------------

``flow/metal/change.tcl`` printed, for the base top:

.. code-block:: text

   core reset: net _05884_ from u_core_reset.u_rst_mux, asserted at 0
   CTRL flush-to-zero: u_config_regs.ctrl_ftz$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) at (156.94, 107.58), D on _12927_, cone leaves _02161_ _05884_
     data in reset: 0 now, 1 wanted; wanted table over the leaves: 1 1 1 0
     candidate net _10960_, driver 1.06 um away, feeds u_config_regs.xmask\[3\]$_SDFF_PP1_/D: the wanted function, no cell
     candidate spares of cluster 1_13 (7.23 um away): spare_1_13_inv0 on the old data, spare_1_13_nand0 of that and the reset: the wanted function, two cells
   chosen: net _10960_, which already carries the function, so no cell is used
     u_config_regs.ctrl_ftz$_SDFF_PP0_/D moved from _12927_ to _10960_; the old driver _21086_ stays with its inputs on their nets
   REVISION bit 0: u_config_regs.g_revision\[0\].u_bit.u_keep/A from _10590_ to _12953_, the output of u_config_regs.g_revision\[0\].u_bit.u_tie_high (TIEHIx1_ASAP7_75t_L), for step 1
   changed nets: _10590_ _10960_ _12927_ _12953_
   held nets: 23798 made special

The final top gave the same choice on its own nets: ``_10965_`` (the data
net of its ``xmask[3]``, driver 3.49 um away) in place of ``_12921_``, and
bit 0 from ``_10643_`` to ``_12946_``; the spare pair of cluster 1_13 stood
3.22 um away. No spare cell is used in either top (spare report: 312 of 312
spare gates and flops left, 48 ties).

Routing with every other net held
---------------------------------

In the scratch database 23,798 routed nets of the base top (23,316 of the
final) became special nets with their segments and vias as special wires, and
the router routed the two changed nets that have loads left. It reported no
violation. ``flow/metal/splice.py`` then compared the spliced DEF with the 1.1
top's: every section but the nets is the same text, and of 23,935 nets only
the four changed ones differ. The 1.1 trial, routed without holding the other
nets, had seen the router detour a neighbour net in the slice; here no
neighbour moved. ``make r12-splice-fault`` moves one wire of an untouched net
in a copy of the reference, and the splice then fails and names that net.

.. code-block:: text

   changed net _10590_: rewired, no wires
   changed net _10960_: rewired, routed
   changed net _12927_: rewired, no wires
   changed net _12953_: rewired, routed
   nets whose wires or pins differ from the reference: 4 of 23935, changed nets 4
   PASS splice: cells, pins, supplies and every other net as in the reference

The router rerouted the whole of ``_10960_`` (10 segments and vias on M2 and
M3, to both D pins) rather than adding a branch.

Timing at the changed endpoints
-------------------------------

``flow/metal/timing.tcl`` on extracted wires, with the flow's constraints,
the 1.1 top and the 1.2 top side by side (ps). The revision bit's buffer has
no timed path, since its input is a tie.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - ``ctrl_ftz`` D, base
     - SS / FF
     - 1011.7 / 1090.6
     - 1006.4 / 1088.0
     - 237.9 / 121.8
     - 267.3 / 134.3
   * - ``xmask[3]`` D, base
     - SS / FF
     - 1009.5 / 1089.7
     - 1006.6 / 1088.3
     - 263.2 / 132.0
     - 265.5 / 133.3
   * - ``ctrl_ftz`` D, final
     - SS / FF
     - 997.9 / 1084.5
     - 989.8 / 1080.7
     - 196.1 / 104.2
     - 252.3 / 129.7
   * - ``xmask[3]`` D, final
     - SS / FF
     - 995.2 / 1083.3
     - 990.6 / 1081.1
     - 246.1 / 126.5
     - 249.9 / 128.5

Both registers are clocked through their own clock gates, which open only in
reset and on a ring write, so their data has most of a cycle to spare. In the
flow's own timing the base top's worst paths did not change (627.0 ps of setup
at SS, 14.5 ps of hold at FF), and the final's worst setup moved from 623.8 to
623.5 ps with its worst hold at 6.3 ps. Sign-off's figures are in
``runs/make_signoff.rst``.

Masks
-----

``make r12-mask-reports`` (``scripts/mask_report.py``) compared each GDS with
its rebuilt 1.1 GDS, layer by layer:

.. code-block:: text

   vfpu:              M2 0.0291 um2 (7 polygons), V1 0.0023 (7), V2 0.0032 (10), M3 0.0171 (5)
                      mask report: PASS, 4 of 47 layers differ, all routing
   vfpu final:        M2 0.0494 (6), V1 0.0016 (5), V2 0.0023 (7), M3 0.0232 (5), V3 0.0009 (2), M4 0.0131 (1)
                      mask report: PASS, 6 of 47 layers differ, all routing
   vfpu_slice:        mask report: PASS, 0 of 32 layers differ
   vfpu_slice final:  mask report: PASS, 0 of 32 layers differ

A slice's report compares the slice cell that the changed top carries with
the rebuilt 1.1 slice GDS. ``make mask-report-fault`` moves one logic cell of
the top a site east, and the report fails with its base layers (Active,
Gate, GCut, LIG, LISD, V0, the implants and wells).

DRC of the changed windows
--------------------------

Every changed wire lies in two of the top's windows: (15,10) and (15,11) in
the base, (16,10) and (16,11) in the final (``scripts/changed_windows.py``).
Before the release run the windows that each draw would check were read from
runs stopped once their windows were cut:

.. list-table::
   :header-rows: 1

   * - Draw
     - Base (15,10) (15,11)
     - Final (16,10) (16,11)
   * - whole run
     - no, yes
     - yes, no
   * - seed 2
     - yes, yes
     - yes, no
   * - seed 4
     - yes, no
     - yes, yes
   * - seed 8
     - yes, yes
     - no, yes

The whole run alone leaves one window of each top unchecked, and
``scripts/drc_windows.py --wanted`` fails on it. ``make r12-drc-windows``
therefore runs seeds in the order 4, 2, 8, 3, 7 after the whole run, each
with its own ``--out``, until every changed window has been checked.

Spare-flop trial
----------------

Not released (``make metal-spare-trial``, ``flow/metal/spare_flop.tcl``).
On a copy of the routed 1.2 base top, one spare flop joined scan chain 11 by
metal alone: ``spare_1_25_flop0`` between ``u_completion.flags[21]`` and
``u_completion.flags[15]``, whose link net ``_00090_`` ran 4.07 um. The stage
prefers a link whose two flops and spare share one leaf of the clock tree
(``clknet_leaf_60_clk_core`` here), so the new links see no skew beyond that
leaf's, and among those the one that adds the least wire (0.27 um). The
spare's SI takes ``_00090_``, its QN drives the next flop's SI, its SE moves
from its tie to ``net548`` of the ``scan_en`` tree (65 loads, the nearest SE
pin 1.27 um away), and its D stays tied, where a real change would give it
its function. The chain grows from 2,586 to 2,587 flops and now inverts.

.. list-table:: Shift-mode timing of the link (ps)
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - 1.2 link into ``flags[15]`` SI
     - 9863.7
     - 45.5
     - 9912.0
     - 16.6
   * - new link into the spare's SI
     - 9865.7
     - 45.7
     - 9912.2
     - 16.9
   * - new link out, direct
     - 9881.0
     - 34.6
     - 9920.2
     - 10.6
   * - new link out, through the hold cell
     - 9804.1
     - 106.8
     - 9880.6
     - 46.6

The direct link held by 10.6 ps at FF, under the flow's hold margin of 15 ps,
so the cluster's hold cell (``spare_1_25_hold0``) went in series on it. Five
nets changed, two of them new, and the splice found no other net different.
The change wrote its own chain list beside its netlist, and the scan shift
check read both: ``PASS chain 11: 2587 flops, inverting``, 41,491 of 41,491
flops shifted. With the unchanged 1.2 chain list it fails on the same netlist
(``FAIL chain 11: 2587 flops shifted, 2586 stitched``), as it must.

Sign-off's ``frozen``, ``equiv``, timing and electrical groups then ran on the
trial copy (``signoff/metal/vfpu_spare.toml``, 4 threads, on the development
build of ``7252ffa``, whose 1.2 top is the release run's byte for byte):

.. code-block:: text

   PASS  frozen       2 of 2 items passed     base_layers 0 changes, clock_tree 0 changes; 5 nets rerouted
   PASS  equiv        6 of 6 items passed     against the 1.2 RTL, scan_en held at 0
   PASS  electrical   13 of 13 items passed   worst slew 284.9 ps (at most 320), net548's loads included
   PASS  slack        36 of 36 items passed   setup +149.9 ps at SS, hold +12.7 ps at FF (1.2 top: +150.9, +12.7)

Not done in the trial: DRC and LVS of the trial copy, and the final
revision's top.
