Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported only faults that a failing case shows. A second
round of cases, found by reading the plan and the requirements, came later and
is in the second table. Cycle numbers count from an op's issue cycle I: it
reads the register file at the end of I+2 and writes it at the end of I+7.

Bench runs are named by their plusargs (``test=NAME``), and the Murphi models
live in ``model/murphi``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At ``OQ_DEPTH`` 4, X (subnormal result) issues at 0, independent ops
       at 1 to 3 and H (writes r10) at 8 or 9. The queue fills and the slice
       holds, so H is late. The queue empties and the replay flag falls at
       14, and D (reads r10) issues on the fixed schedule and reads r10 one
       edge before H writes it. Fails at depths 4 to 6.
     - serious
     - The replay flag stays high until the assist is idle, the queue and
       skid buffer are empty and seven cycles have passed since the last
       hold cycle.
     - ``test=timing`` (hold, then a dependent of the held op, at depth
       12); Murphi pipeline model at depths 4 and 8. With the seven-cycle
       term removed the model finds no failure, because under the full rule
       as built the queue still holds at least ``OQ_DEPTH`` - 1 entries when
       a hold ends and keeps the flag up until the held ops have written.
       The term stays, as a margin the model does not need.
   * - 2
     - 1e-20 x 1e-20 + 0 in both lanes of a slice, or two such ops back to
       back: the assist takes one lane's intermediate and the next op's E3
       overwrites the other.
     - serious
     - Each queue entry holds a pending bit and the wide intermediate for
       each lane, and the assist serves the oldest pending lane.
     - ``tests/cases`` subnormal (both lanes, back to back, runs that fill
       the queue) in ``test=cases``; Murphi pipeline model.
   * - 3
     - A hold with op B in E1 and op C in S0: the macros' read clock keeps
       running, and B leaves the hold with C's operands.
     - serious
     - The three macros' read clocks run through the S0 clock gate.
     - ``test=cases`` (subnormal runs that hold the slice with ops in S0 and
       E1); the macro model drives unknown data on a read without read
       enable.
   * - 4
     - Two stores ready and ``st_ready`` high: if ``st_ready`` were
       registered, the taken beat would still be offered in the next cycle
       and taken twice.
     - serious
     - ``st_ready`` drives the store buffer's advance directly.
     - ``test=timing`` (back-to-back stores under steady and random
       ``st_ready``), ``tests/cases`` loadstore; every beat checked once.
       Murphi messages model (store beats in order, each with all its parts;
       it fails when a beat may leave with a part missing).
   * - 5
     - ``op_ready`` still shows 1 in the first cycle of a core reset, so an
       op or load beat handed over then is lost, and later load data pairs
       with the wrong load.
     - serious
     - Three-flop reset synchronizers; the ports' handshake registers reset
       from the OR of the second and third stages.
     - ``test=reset_core`` (transfers offered in every cycle around the
       assertion and in the first cycle after the release); Murphi messages
       model (no stale report, part or load transfer accepted after a reset;
       it fails with a report that survives the reset).
   * - 6
     - Final revision: x = 1.5 x 2^-127 indexes the seed table by its raw
       fraction and gives 0.571 x 2^126 in place of 1.333 x 2^126.
     - serious
     - For a subnormal input the assist pre-normalizes the operand and
       indexes its own seed tables with the corrected exponent and parity.
     - ``tests/cases`` estimate_specials (``0x00600000`` and its negative
       in every lane, flush-to-zero off and on) and estimate_subnormal (both
       in the two lanes of a slice, among other assisted ops) in the final
       revision's ``test=cases``. The model's estimate check
       (``make -C model check-estimates``) holds it as a hand-derived case.
   * - 7
     - 106 mW at TT over 350 x 176 um: fed by one point per bump on a 50 um
       pitch, the top alone drops 2.9%, against a 2% share.
     - serious
     - 0.5% for the slice and 2.5% for the top; each bump is a 16 um pad
       feeding every M9 strap under it.
     - Sign-off ``ir`` at both levels, and the project's target check that
       adds the two levels' drops.
   * - 8
     - A dependent FMA writes 14 cycles after its own acceptance, because it
       waits 6 cycles for its producer.
     - minor
     - None. The 12-cycle limit is for an op that waits on nothing, as the
       specification states. A forward from E4 would move the replay flag to
       an E1 prediction.
     - ``FIGURE fma_latency_cycles`` of ``test=workload``;
       ``test=timing`` checks the dependent-issue distance of 6.
   * - 9
     - A ring write races a short core reset: the ring reports failure, and
       the core applies the write after its reset ends.
     - minor
     - The core acts only on a request edge seen after its reset; the ring
       starts an access only while the acknowledge is low; a core reset lasts
       at least three ``clk_ring`` cycles.
     - ``test=reset_core`` (a ring write in flight across a short core
       reset).
   * - 10
     - The full flag stopped issue with a queue entry free (three of four
       used, a bubble at W).
     - minor
     - Full is raised only when occupancy plus the ops entering E4 and W
       would exceed ``OQ_DEPTH``.
     - Murphi pipeline model (no stall while room remains).
   * - 11
     - Stage and loop budgets were optimistic: about 970 ps per stage, not
       1,020, and about 760 ps for the flag loops, not 400.
     - minor
     - Restated in the specification.
     - Placed timing at SS, and ``scripts/flat_timing.tcl`` across the
       hierarchy.
   * - 12
     - The completion table, sized for the 10 ops of the normal schedule,
       stopped issue before a replaying slice's queue was full.
     - minor
     - The completion table, which also serves as the pending-write table,
       has ``OQ_DEPTH`` + 6 entries.
     - Murphi pipeline model.
   * - 13
     - Slice flops clocked about 85 ps after the top's would need thousands
       of hold buffers on 1,320 paths at FF, and the flag loops lose the
       same time.
     - minor
     - The top's tree is balanced to each slice's insertion delay from its
       routed timing view.
     - Flat timing at SS and FF; the hold-buffer count in the run record.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - X has two subnormal lanes and keeps the assist busy in cycles 6 to 11.
       Independent subnormal op Y issues at 6. X is written at 12, and at 13
       Y is in W with the queue and skid buffer empty and the assist idle, so
       the flag falls at 14. Y's dependent Z issues at 14 and reads before Y
       is written.
     - serious
     - The replay flag also stays high while an op with a lane bound for the
       assist is in E4 or W.
     - Murphi pipeline model: with the term removed it finds a stale read
       even with a single delayed op (H writes r10 and needs the assist at
       issue cycle 1, the flag is high only in cycle 7, D reads r10 at 8);
       ``tests/cases`` subnormal (two subnormal ops and dependents of both at every spacing
       from 0 to 8) in ``test=cases``.
   * - 15
     - A core reset of this unit cleared both pass-through stages for about
       25 ``clk_core`` cycles, and the load/store unit's beats on the bus,
       which has no ready signal, were lost.
     - serious
     - The pass-through stages have no reset and no enable.
     - ``test=reset_core`` (pass-through traffic checked beat by beat
       through a core reset).
   * - 16
     - A load op L1 is discarded by a core reset while its data is still
       outside the unit. After the reset the load/store unit delivers L1's
       data, which the next load takes, and every later load is off by one.
     - serious
     - The interface specification states the reset contract at the load
       port: the load/store unit cancels the transfers of loads accepted
       before the reset, before ``ld_ready`` rises again.
     - ``test=reset_core`` (a reset between a load op and its data, with
       the load/store model cancelling that transfer).

Final revision
--------------

The sections of the specification on ``FRECPE`` and ``FRSQRTE`` were reviewed
before their RTL by a reviewer who had no part in them and was given only the
requirements and the specification. The reviewer recomputed both seed tables,
the worked examples, the edge operands and the accuracy figures from the
stated formulas and found them right. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - ``FRECPE`` of ``0x00000001`` in RTZ gives ``0x7F7FFFFF`` with OF and
       NX, a finite nonzero estimate whose relative error is about 1, against
       the stated bound of 2^-7.48 over every finite nonzero estimate.
     - moderate
     - The bound covers estimates that are neither overflow nor flushed
       results, and does not depend on ``CTRL.rm``.
     - ``make -C model check-estimates`` (every operand, every mode; the
       bound over the estimates, the overflow and flush rules checked apart)
   * - 18
     - ``FRSQRTE`` of ``0xFFC00000`` (negative quiet NaN) gives the default
       NaN with no flag by its table, but the NV rule named every negative
       operand other than ``-0``. ``0x80000001`` with flush-to-zero on gives
       ``-inf`` and DZ, and the same rule also asked for NV.
     - moderate
     - The NV rule names a negative nonzero number (finite or ``-inf``,
       after flush-to-zero) as the operand of ``FRSQRTE``.
     - ``make -C model check-estimates`` (every operand, flush on and off);
       ``tests/cases`` estimate_specials
   * - 19
     - One ``FRECPE`` with lane 0 = ``0x00600000`` on an idle unit: the
       specification gives no write or completion cycle and no value of
       ``REPLAY0`` for it, only that the op is written late.
     - moderate
     - The specification states the assist's latency for every replayed
       lane, FMA-class or estimate: six cycles a lane, in program order from
       the cycle after W. The op is written at the end of A+15, completes in
       A+17, and ``REPLAY0`` counts 10.
     - bench ``test=cases`` estimate_subnormal (results, flags and order);
       ``test=timing`` (completion cycles and ``REPLAYk`` of replayed
       FMA-class ops and estimates)
   * - 20
     - ``FRECPE`` with mask bit 0 clear and lane 0 = ``0x00600000``: the
       rule read as if the disabled lane took the assist and raised the
       replay flag.
     - moderate
     - Only an enabled lane is handed to the assist.
     - ``tests/cases`` estimate_specials (partial and empty masks)
   * - 21
     - Base revision, opcode 14 with a subnormal operand: the text did not
       say whether the slice replays.
     - minor
     - In the base revision opcodes 14 and 15 never take the assist.
     - ``tests/cases`` reserved (base bench)
   * - 22
     - The plan's hand-over to the assist carried no op kind and no
       operand, yet an ``FRECPE`` with a normal operand of exponent 253 must
       still be looked up in the table; the plan said the assist already had
       all it needed.
     - minor
     - The hand-over carries the op kind and the operand's fields, and the
       plan names the op kind and the assist's tables as new logic.
     - ``tests/cases`` estimate_subnormal, estimate_tables (every entry
       through the assist)
   * - 23
     - ``FRSQRTE`` with both lanes of slice 0 subnormal: the plan said both
       that an entry holds both lanes and that a second subnormal lane waits
       in its own entry, so the queue's filling, and ``full``, were unclear.
     - minor
     - An op takes one entry however many of its lanes are pending, and
       the assist serves the lower lane first within an entry.
     - ``tests/cases`` estimate_subnormal (both lanes back to back)

Late changes by metal only
--------------------------

The plan's section on spare cells, the revision code and the first metal-only
change was reviewed before any of it was built, in the same way. The faults
found:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The revision code's tie pair did not survive the flow. Synthesis
       folds a tie into the read multiplexer and drops the unwired twin, and
       tie-fanout repair puts a copy of each wired tie beside its load, so
       no connection is left for a metal change to move.
     - serious
     - Each bit's wrapper is kept whole through synthesis (both ties and a
       kept buffer as the bit's load), left alone by tie-fanout repair and
       placed as a pair by script.
     - The trial metal-only step of one bit on a copy of the routed top,
       which must pass ``equiv`` against the stepped RTL and ``frozen``
       base_layers (``runs/metal_trial.rst``).
   * - 25
     - A metal-only change would be checked against a rebuild, not the
       masks made. One cell placed differently still passes base_layers
       against a rebuild, while the new masks no longer fit the base layers
       made from the release.
     - serious
     - The release commits digests of each level's placed cells and of its
       wires per layer (``signoff/base_layers``), and a change starts only
       from a rebuild that matches them.
     - ``make check-base-layers`` and its fault (a cell moved a site); the
       release run matched by a second clean build.
   * - 26
     - A metal-only reroute can break hold with nothing to repair it.
       Routing alone moved the cross-level clock balance by 7.6 to 16.0 ps
       in release 1.0, against hold margins of +4.2 to +10.4 ps at FF, and
       hold buffers are base-layer cells.
     - serious
     - Each cluster holds a hold-delay buffer. A change routes only its own
       nets, keeps the clock tree frozen and runs no hold or fill repair,
       and the release records the hold margins across the levels.
     - The hold margins of the release run per level and flat; the trial's
       ``frozen`` clock_tree and its timing.
   * - 27
     - All the top's spare flops were on one tree, but the ring target runs
       on ``clk_ring``. A ring fix with a ``clk_core`` spare flop makes an
       unsynchronized crossing, and moving a flop to another tree is a clock
       change that metal alone cannot balance.
     - serious
     - Spare flops at the ring target are sinks of ``clk_ring``, the rest of
       ``clk_core``, and the spare report gives each cluster's clock.
     - The top's spare report; ``crossings`` in the release's sign-off.
   * - 28
     - Spare flops broke scan. Placed before stitching, they were taken into
       the chains with SE tied low, so every chain through a cluster loaded
       0 in shift, and a spare flop used later with SE tied low would be a
       functional flop outside scan.
     - serious
     - The spare stage runs after stitching with a name prefix that the
       stitcher passes over. A change that uses a spare flop joins it to its
       nearest chain by metal.
     - The scan shift of every chain in the release run.
   * - 29
     - A write to ``REVISION`` had no expected answer, since the registers
       had no read-only kind.
     - minor
     - The interface specification states the answer to a write and to a
       read during a core reset.
     - Bench cases that write ``REVISION`` and read it in and out of a core
       reset, in both revisions.

Release 1.2: the first metal-only change
----------------------------------------

The plan's section on the first metal-only change (``CTRL`` resetting with
flush-to-zero on, and the metal step of ``REVISION``) was reviewed before the
change was built, in the same way. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - Sources of 1.2 edited in place break one revision or the other. With
       the stepped code as the default, the final revision's patches (which
       hold the old ``REVISION_STEP`` line beside their own edit) no longer
       apply. With 1.1's values as defaults and 1.2's passed only to
       synthesis, sign-off's ``bench`` and ``rtl`` read ``CTRL`` 0x00 and
       ``REVISION`` 0x10 and fail. Either way the 1.1 rebuild is
       synthesized from edited text.
     - serious
     - The 1.1 RTL, bench, model, cases and scripts stay as they are. Every
       1.2 source change is a patch in ``eco/`` that make applies to a copy,
       after the final's own patches for the final, and the 1.2 design files
       and sign-off configurations name the copies.
     - CI runs the benches of the 1.1 and the 1.2 sources of both
       revisions. The 1.2 release run rebuilds 1.1 and matches its
       base-layer record.
   * - 31
     - The slices' rebuilds were never held to their records. Only the top's
       was checked, and the top sees a slice only through its abstract, so a
       slice cell moved by a shared script still passes the slice's runs and
       a mask report against the same rebuild.
     - serious
     - The change starts only when the rebuilds of all four levels match
       their records (``make r12-base-layers``).
     - That check as the first step after the layouts in ``make signoff``,
       and ``make check-base-layers-fault``.
   * - 32
     - The changed top overwrote its own reference. Written as the level's
       routed result, the 1.2 top became the DEF that ``[frozen]`` and the
       mask report compare it with, so a moved cell would pass; written
       elsewhere, the own checks and the hand-off would still read the 1.1
       rebuild.
     - serious
     - The 1.2 tops go to ``build/pnr/r12``. The rebuilt 1.1 tops stay the
       start of the change and the reference of ``[frozen]`` and of the mask
       report, and the 1.2 sign-off configurations, own checks and hand-off
       read the new folder.
     - The mask report's fault (a moved cell found), and the 1.2 release
       run's flat timing, scan shift and hand-off on ``build/pnr/r12``.
   * - 33
     - The scan shift check could not judge a chain lengthened by metal. It
       took chain lengths from the stitch stage's list and left every
       ``spare_`` cell out of its count, so a joined spare flop failed as one
       flop too many, or, run on the unchanged netlist, passed without
       shifting through the spare.
     - serious
     - A change that joins a spare flop writes its own chain list (chain,
       position, flop, inversion) beside the changed netlist. The scan shift
       check reads that netlist and list and counts the spares that the list
       names.
     - The spare-flop trial (``make metal-spare-trial``): its scan shift
       passes with its own list and fails with the unchanged one.

Release 1.3: the 1 GHz speed grade
----------------------------------

Faults found in the plan's section on the 1 GHz speed grade. The last column
says whether the run that covers a finding has been made, and with what result.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 26 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 34
     - The testbench is locked with the design and expects the 1.2 code
       ``0x11`` from ``REVISION``. The 1 GHz top reads ``0x20``, so the ring
       run fails at that read. A bench reworked more widely for the grade
       would no longer be the bench that 1.2 was signed off with.
     - serious
     - The grade's bench patch, applied after the 1.2 bench patch, changes
       only the line of the expected code, to
       ``{REVISION_FINAL, 3'd2, 4'd0}``.
     - ``make r13-tb-patch-check`` (the grade's bench differs from 1.2's in
       that line alone) and ``r13-tb-patch-fault`` (a second changed line
       fails); ``r13-bench-fault`` (RTL with the release field left at 1
       fails ``test=ring`` at the read of ``REVISION``); the sign-off run of
       the 1 GHz top with the lock, design and bench.
     - closed: every check passed in the 1.3 release run at ``b480742`` (``lock``, ``design`` and ``bench`` of both levels) and in CI
   * - 35
     - Closing 1.3 in the shared flow can leave release 1.2 unbuildable. A
       setting changed for 1 GHz in a shared script also changes the rebuild
       of a 1.1 level, which then no longer matches its base-layer record,
       and the 1.2 change cannot start.
     - serious
     - Every 1 GHz setting sits in a file of its own or behind a variable
       whose default leaves each 1.1 stage as it is. The 1.3 base-layer
       record has a folder of its own.
     - ``make signoff-r12`` from a clean checkout of the 1.3 release commit
       rebuilds the four 1.1 levels, matches them to their record and signs
       off all four 1.2 levels.
     - closed: ``make signoff-r12`` on a clean clone of ``b480742`` matched the four 1.1 levels to their record and gave ``SIGNOFF PASS`` at all four 1.2 levels; its last step fails on the listed final slice utilization, as at ``7252ffa``
   * - 36
     - Synthesis at the new period, SLVT, sizing, placement and useful skew
       cannot close the west pass-through stage. It has no logic to work on,
       and its setup goes to the hold padding against the 0 ns minimum input
       delay of ``pt_in``.
     - serious
     - Each bit is closed as a hold window, from its hold requirement at FF
       to its setup limit at SS. It is padded with the least delay that
       holds at FF, wire before gates, and its capture clock moves early only
       within the 30 ps of port-register skew. A faster capture flop counts
       in the SLVT cap.
     - Routed timing and sign-off of the 1 GHz top: ``u_pt_west.q[*]`` meets
       setup at SS and hold at SS and FF, the port registers lie within
       30 ps, and the hold cells per ``pt_in`` bit are compared with 1.2's.
     - closed: ``u_pt_west.q[*]`` +89.3 ps setup at SS, +43.3 ps and +20.9 ps hold at SS and FF, 2 cells a bit against 2 or 3 in 1.2, port registers within 26.8 ps (``runs/speed_grade.rst``)
   * - 37
     - The hand-off rules name each level's constraint files after its
       module, so the 1 GHz views would be written with the 850 MHz
       constraints.
     - serious
     - The hand-off rules take the grade's constraint files through a
       variable, ``HANDOFF_SDC_SUFFIX``.
     - ``make ghz-handoff-clock-check`` (``scripts/check_handoff_clock.py``
       on the 1 GHz views) and its fault ``ghz-handoff-clock-fault``, which
       runs the check on the 850 MHz views and must fail.
     - closed: 12 of 12 SDCs at 1,000 ps (func) in the release run; the fault fails on the 850 MHz views
