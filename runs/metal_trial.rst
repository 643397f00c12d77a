Trial metal-only change on release 1.1
======================================

Before any real fix depends on the spare cells and the revision code, a trial
change was made by metal alone on copies of the routed base slice and base top
of the release 1.1 run (``make metal-trial``, ``flow/metal/trial.tcl``). It is
not released. The copies came from a build of the same sources whose DEF
matches the release run's under ``scripts/base_layers.py`` (every placed cell
and every wire and via), so they are the release layouts.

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

   top:   revision bit 0: u_config_regs.g_revision\[0\].u_bit.u_keep from _10614_ to _12912_ (TIEHIx1_ASAP7_75t_L)
          spare inverters spare_1_18_inv0 and spare_1_18_inv1 in series on net877 in front of
          u_completion.g_entry\[3\].dst\[1\]$_DFF_P_/D, 0.4 um from the cluster
   slice: spare inverters spare_3_2_inv0 and spare_3_2_inv1 in series on net806 in front of
          u_queue.g_entry\[3\].high0\[3\]$_DFF_P_/D, 0.5 um from the cluster

Routing took a few seconds and left no violation. A net-by-net comparison of
the DEF with the release's found only the changed nets different (6 at the
top, 4 in the slice).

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
     - pass: 0 cells added, removed, resized or moved; 4 nets rerouted
     - pass, 6 of 6
     - pass (slack, corners, clocks, electrical and the rest)
     - +103.4 ps, +6.7 ps
     - +103.4 ps, +6.7 ps
   * - ``vfpu``
     - pass: 0 cells added, removed, resized or moved; 6 nets rerouted
     - pass, 6 of 6
     - pass
     - +139.1 ps, +4.2 ps
     - +139.1 ps, +4.2 ps

What it showed
--------------

The tie pair of a revision bit survives synthesis, tie-fanout repair, every
repair stage and the router, and stepping it is a two-net change that passes
``equiv`` against the stepped RTL (review finding 24). The spare inverters'
inputs come off the cluster's own tie net, which is rerouted with them. Setup and
hold at the worst endpoint did not move at either level: the rerouted nets
are short and lie away from the critical paths, and the clock tree was not
touched. The room that is left is the release's own, +6.7 ps at FF in the
slice and +4.2 ps at the top, which a change that reroutes a net near a
hold-critical path must keep in view (review finding 26).

One obstacle was met and handled in the script: the spare cells, their tie
nets and the revision cells are dont_touch, and the database refuses to
disconnect a pin of a dont_touch cell or net (ODB-0370, ODB-0372). The script
lifts the mark only while it moves a pin and sets it again.

Not tried: a spare flop joined to a scan chain (review finding 28's metal
path), and the other spare gates. The hold room of each level is recorded in
``runs/make_signoff.rst``.
