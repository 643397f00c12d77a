Trial metal-only change on release 1.1
======================================

Before any real fix depends on the spare cells and the revision code, a trial
change was made by metal alone on copies of the routed base slice and base top
of release 1.1 (``make metal-trial``, ``flow/metal/trial.tcl``, 3 threads, on
2026-12-23). It is not released. The copies came from a build of the release
commit ``6692692`` whose DEFs match the release run's record under
``scripts/base_layers.py`` (every placed cell and every wire and via), so they
are the release layouts. The same trial on the layouts of the first 1.1 run
(``dd3c22d``) gave the same outcome; its figures are at the end.

The change
----------

* Top: bit 0 of ``REVISION`` (the metal step) moved from its TIELO to its
  TIEHI by reconnecting the input of the bit's kept buffer, so the register
  reads ``0x11``.
* Both levels: two spare inverters of one cluster put in series in front of a
  register's D input. The script takes the register input nearest a cluster
  among those with at least a third of the period to spare at SS on extracted
  wires, so the function does not change and setup keeps its room.
* No cell was added, moved or resized. Only the changed nets lost their wires,
  and the router routed those alone (incremental global route, then detailed
  route); the flow's hold and fill repair did not run.

.. code-block:: text

   top:   revision bit 0: u_config_regs.g_revision\[0\].u_bit.u_keep from _10590_ to _12953_ (TIEHIx1_ASAP7_75t_L)
          spare inverters spare_1_15_inv0 and spare_1_15_inv1 in series on _12938_ in front of
          u_issue.full_stall$_SDFF_PP0_/D, 0.2 um from the cluster
   slice: spare inverters spare_3_2_inv0 and spare_3_2_inv1 in series on net806 in front of
          u_queue.g_entry\[3\].high0\[3\]$_DFF_P_/D, 0.5 um from the cluster

Routing took a few seconds and left no violation. A net-by-net comparison of
each copy's DEF with the release layout's found at the top only the 6 changed
nets different. In the slice it found the 4 changed nets and one more,
``_03128_``: the detailed router had split one of its M4 segments with a
0.5 um detour through M2 and M3 to make room for the new wires. So "only the
changed nets are routed" holds for the router's input, not always for its
output; ``frozen`` does not judge signal wires, and a real change must list
every net whose wires differ.

Sign-off of the copies
----------------------

``signoff run signoff/metal/<level>.toml --only frozen,equiv,timing``, each
with its own ``--out``. ``[frozen]`` keeps ``base_layers`` and ``clock_tree``
against the release's routed DEF. ``equiv`` compares the copy with the RTL
synthesized again: for the top with ``REVISION_STEP`` = 1
(``TOP_PARAMETERS``), for the slice the release's own netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - frozen
     - equiv
     - timing
     - Setup SS, hold FF
     - The release's sign-off
   * - ``vfpu_slice``
     - pass: 0 cells added, removed, resized or moved; clock tree kept;
       5 nets with other wires
     - pass, 6 of 6
     - pass (slack, corners, clocks, electrical and the rest)
     - +102.3 ps, +7.0 ps
     - +102.3 ps, +7.0 ps
   * - ``vfpu``
     - pass: 0 cells added, removed, resized or moved; clock tree kept;
       6 nets rerouted
     - pass, 6 of 6
     - pass
     - +150.9 ps, +12.7 ps
     - +150.9 ps, +12.7 ps

What it showed
--------------

The tie pair of a revision bit survives synthesis, tie-fanout repair, every
repair stage and the router, and stepping it is a two-net change that passes
``equiv`` against the stepped RTL (review finding 24). The spare inverters'
inputs come off the cluster's own tie net, which is rerouted with them. Setup and
hold at the worst endpoint did not move at either level: the rerouted nets
are short and lie away from the critical paths, and the clock tree was not
touched. The room that is left is the release's own, +7.0 ps at FF in the
base slice and +12.7 ps at the base top (+6.7 ps and +5.2 ps in the final),
which a change that reroutes a net near a hold-critical path must keep in view
(review finding 26).

One obstacle was met and handled in the script: the spare cells, their tie
nets and the revision cells are dont_touch, and the database refuses to
disconnect a pin of a dont_touch cell or net (ODB-0370, ODB-0372). The script
lifts the mark only while it moves a pin and sets it again.

Not tried: a spare flop joined to a scan chain (review finding 28's metal
path), and the other spare gates. The hold room of each level is recorded in
``runs/make_signoff.rst``.

First 1.1 run's layouts
-----------------------

On the layouts of ``dd3c22d`` the top's trial stepped bit 0 from ``_10614_``
to ``_12912_`` and put ``spare_1_18_inv0`` and ``spare_1_18_inv1`` on
``net877`` in front of ``u_completion.g_entry\[3\].dst\[1\]$_DFF_P_/D``;
the slice's was the same as above. Both passed ``frozen``, ``equiv`` and
timing with slacks unchanged (top +139.1 ps and +4.2 ps, slice +103.4 ps and
+6.7 ps), and only the changed nets' wires differed (6 and 4).

