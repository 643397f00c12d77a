kenilworth-vfpu specification
=============================

kenilworth-vfpu is the vector floating-point unit of the radar DSP. Each of the
SoC's two DSP cores has one. It executes decoded IEEE 754 binary32 vector ops
(FMA, add, multiply, compare, convert) on 16 lanes, two lanes in each of eight
identical 64-bit slices. It is built in ASAP7 at 850 MHz (1.176 ns) as two
hardened levels: the slice partition ``vfpu_slice``, placed eight times, and the
top ``vfpu``, which holds the shared logic and the slices as blocks.

The ports, the op format, the arithmetic rules, the ring registers and the
outcome of every collision are given in the interface specification (see
*Interface of kenilworth-vfpu*). This document explains how the unit works and
why it is built the way it is. Two revisions are built from the same
floorplan: ``base``, without the estimate ops, and ``final``, which adds
reciprocal and reciprocal-square-root estimates on the two reserved opcodes.

Operation
---------

The scalar front end sends one decoded op per cycle on ``op_valid``,
``op_data`` and ``op_ready``. The op goes into the decoded-op queue of the top.
The issue stage looks at the head of the queue, checks its sources against the
ops in flight, and when nothing blocks it, loads it into the issue register.
From there it is broadcast to all eight slices in the next cycle. Each slice
reads its 64 bits of the three source registers, runs its two lanes through a
four-stage FMA pipeline and writes its 64 bits of the destination. Every slice
then reports the write to the top, which completes the op in program order on
``cpl_valid``.

With no stall an op moves like this (cycle A is its acceptance):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - A
     - top
     - ``op_valid`` and ``op_ready`` high; the op is written into the queue
   * - A+1 (I)
     - top
     - issue gate on the queue head; the op is loaded into the issue register
   * - A+2
     - top to slices
     - the issue register drives the slice pins; each slice captures the op
       in its S0 register
   * - A+3 (S0)
     - slice
     - read addresses go to the three register-file macros, which read at
       the end of the cycle
   * - A+4 (E1)
     - slice
     - read data arrives 218 ps (typical) after the clock; unpack, classify,
       Booth encoding, exponent difference
   * - A+5 (E2)
     - slice
     - partial-product tree, addend alignment
   * - A+6 (E3)
     - slice
     - carry-propagate add, leading-zero anticipation, detection of a
       possibly tiny result; the replay flag is set at the end of E3
   * - A+7 (E4)
     - slice
     - normalize, round, pack
   * - A+8 (W)
     - slice
     - direct write, or entry into the ordering queue; the three macros are
       written at the end of W
   * - A+9
     - slice to top
     - write report with the op's flags reaches the top
   * - A+10
     - top
     - ``cpl_valid`` with the op's tag and flags

A normal FMA therefore writes its register 9 cycles after acceptance and
completes 10 cycles after it, inside the limit of 12. This is the latency of an
op that waits on no source and no resource. An op that reads the destination
of an older op waits for it: a dependent op can issue 6 cycles after its
producer (I+6), because its read happens one edge after the producer's write
(end of I+8 against end of I+7). There is no bypass. A chain of dependent FMAs
thus completes one op every six cycles, and the sustained rate of one FMA per
cycle needs six independent chains.

Issue rules
~~~~~~~~~~~

The issue gate holds the queue head while any of these is true:

1. one of the sources it reads is the destination of an op issued 1 to 5
   cycles earlier;
2. some slice's replay flag is high, and one of its sources has a write that
   not all eight slices have reported;
3. some slice's full flag is high;
4. it is a ``LOAD`` and the load buffer has no data, or a ``STORE`` and the
   store buffer has no free entry, or the completion table is full.

Only the sources that the opcode reads count (the *Sources read* column of the
op table). Several writes to one register may be in flight, since every slice
writes in program order.

Rule 1 is enough while every slice is on the fixed schedule. Rule 2 takes over
while a slice is behind: the top then waits for the write reports of the
producer from all eight slices before it lets a dependent op go. A report
leaves the slice in the cycle after the write, so a dependent op released by
rule 2 always reads the new value.

Rules 2 and 3 are one-cycle loops across the hierarchy. The path starts at a
slice's flag register, crosses to the spine, goes through an 8-input OR, the
source match against the completion table and the issue gate, and ends at the
clock-gate enable of the issue register. The source match is computed from
registered state, so only the OR and two gates are in series with the wire.

Replay, assist and ordering queue
---------------------------------

Each lane classifies its operands in E1 and estimates the result's exponent in
E3. With flush-to-zero off, an FMA-class op with a subnormal operand, or whose
result may be tiny, cannot be finished by E4, which only handles normal
results. Such a lane is handed to the slice's assist. The lane passes on its
wide intermediate: sign, exponent, the unrounded significand with a sticky bit,
the rounding mode and the flags known so far. The assist runs it through a
pre-normalization shifter (leading-zero count, left shift) and a
post-denormalization shifter (right shift with sticky, rounding) over a few
cycles. The test in E3 is conservative, because the assist rounds every
intermediate correctly, normal or not.

Meanwhile the other lane, the other slices and the ops behind keep going. Their
results reach W on schedule and wait in the slice's ordering queue behind the
delayed op, so every register is still written in program order. An entry of
the queue holds, for each lane, either the packed result and its flags, or a
pending bit with the lane's wide intermediate. An op takes one entry, however
many of its lanes are pending, and the assist always serves the oldest pending
lane (the lower lane first within an entry).
The head of the queue writes the macros as soon as neither of its lanes is
pending, one write per cycle. When the queue is empty and nothing at W needs the
assist, W writes the macros directly.

Replay flag
~~~~~~~~~~~

The replay flag tells the top that the slice's writes may be off the fixed
schedule. It is a register that drives the slice pin. It rises at the end of
the E3 stage of the first op with a lane bound for the assist, and it stays
high while any of these holds:

* the assist is busy;
* the ordering queue is not empty;
* the skid buffer is not empty;
* an op with a lane bound for the assist is in E4 or W;
* fewer than seven cycles have passed since the last hold cycle.

The E4 and W term covers a second delayed op that has left E3 but not yet
reached its queue entry when the first one is written (the queue is then empty
and the assist idle for two cycles). The seven cycles cover an op that was held
between S0 and E4: it is still late by the length of the hold when the queue
empties, and rule 1 would let its dependents read too early.

Full flag and hold
~~~~~~~~~~~~~~~~~~

The slice raises its full flag when the queue's occupancy plus the ops entering
E4 and W would exceed ``OQ_DEPTH``. It then holds its own pipeline from S0 to
E4 by the enables of the stage clock gates. The read clocks of the three macros
run through the S0 clock gate, because E1 takes its operands straight from the
macros: a read edge during a hold would replace them. W is not held, so a held
E4 leaves a bubble at W.

The top sees the full flag one cycle after it rises and stops issuing. The two
ops that were already in the issue register and on the broadcast wires land in
a two-entry skid buffer at the slice input, and S0 takes from the skid buffer
first when the hold ends. Apart from rule 2, this is the only case in which a
replay stalls issue. The completion table has ``OQ_DEPTH`` + 6 entries, so it
does not stop issue before a queue is full.

With flush-to-zero on, subnormal inputs read as zero and tiny results are
flushed in the lane itself, and nothing is replayed. Compare and convert never
use the assist.

Clock gates of a lane
~~~~~~~~~~~~~~~~~~~~~

Each lane register from E2 to W sits in one of eight banks, each behind its
own clock gate. The control banks carry an op's kind and what travels with it,
so they take every edge. The data banks carry the operands, the carry-save
rows and the unrounded sum, which only an op that the lane computes needs. Such
an op is one in an enabled lane that is an arithmetic op (``FMADD`` to
``FMUL``) whose operands are all finite, or a conversion (``FCVTWS``,
``FCVTSW``). Compares, loads, stores, reserved opcodes, arithmetic ops with a
NaN or infinite operand and a lane that the mask disables never clock a data
bank.

.. list-table::
   :header-rows: 1

   * - Bank
     - Clocked at the end of a cycle in which
   * - E2, E3 and E4 control
     - the slice is not held
   * - E2 data
     - the slice is not held and E1 holds an op that the lane computes
   * - E3 data
     - the slice is not held and E2 holds an op that the lane computes
   * - E4 data
     - the slice is not held and E3 holds an op that the lane computes
   * - W
     - the slice is not held
   * - W intermediate
     - the slice is not held and E4 holds an op whose lane goes to the assist

A lane with no such op in E1 to E4 therefore gets no edge on its data banks.
For example, an ``FMADD`` broadcast in cycle t with normal operands and a
normal result clocks the E2, E3 and E4 data banks of each enabled lane once,
at the ends of t+2, t+3 and t+4, and a compare clocks none of them.

Loads, stores and completions
-----------------------------

The top's load buffer holds two 512-bit transfers. ``ld_ready`` is registered:
it is high while both entries are free and, while one transfer is held, in
every second cycle. Transfers are matched to ``LOAD`` ops
by count. A ``LOAD`` issues only with its data present. The data travels with
the broadcast, each slice taking its 64 bits, and follows a delay path through
S0 to E4, held with the pipeline, to W. Loads therefore share the write schedule
and the ordering queue with arithmetic ops, and a load and an arithmetic write
to one register stay in order.

A ``STORE`` reads register C through the third macro in S0. Each slice loads its
64 bits into a store output register at the end of E1 and sends them to the
top's store buffer, which has two entries of eight parts. ``st_valid`` rises
when all eight parts of the oldest entry are present. ``st_ready`` drives the
buffer's advance directly: if it were registered first, the registered outputs
would still show the taken beat in the next cycle and it would be offered
twice.

Completions leave in program order from the completion table, which also
serves as the pending-write table of rule 2. An entry holds the op's tag, its
destination, a bit for each slice's report and the OR of the reported flags.
An arithmetic op, a load or a reserved op completes when all eight slices have
reported. A store completes in the cycle after its data is taken, once every
older op has completed. Completions of younger ops
wait behind a store whose data is not yet taken, and with ``st_ready`` held low
the completion table fills and rule 4 stops issue.

Register ring and configuration
-------------------------------

The unit is one target on the DSP's 8-bit daisy-chained register ring, clocked
by ``clk_ring`` at 100 MHz. Targets are addressed by position: a request
carries a hop count, which each target decrements as it forwards the frame,
and the target that receives a count of zero answers. The unit thus needs no
strap for its identity, although the SoC has two of them. Every frame leaves
eight ``clk_ring`` cycles after it enters, so the ring's timing does not depend
on what is addressed.

The registers live in the ``clk_core`` domain. An access crosses by a
four-phase request/acknowledge handshake through two-flop synchronizers, with
the address and data held stable by the ring side while the request is high. A
full handshake takes about six ``clk_ring`` cycles. The response of a frame
leaves eight cycles after its first byte, and the acknowledge is back after
about five, so the status is known in time. If it is not back (the core is in
reset, or the previous handshake is still finishing), the ring answers with an
error and lowers the request. The core acts only on a request edge that it sees
after its own reset has ended, and a core reset pulse lasts at least three
``clk_ring`` cycles, so a write answered with error is never applied later.

The issue stage attaches ``CTRL.rm`` and ``CTRL.ftz`` to each op as it issues,
so a configuration change needs no drain. The exception masks only decide
``cpl_trap``. ``XFLAGS`` collects the flags of every completion. The replay
counters count, for each slice, the cycles in which its replay flag was high,
and ``FULLSTALL`` counts the cycles in which the op at the head of the queue is
held by a full flag and by no other issue rule.

Pass-through bus
----------------

``pt_in`` passes through two register stages, the first in a column along the
west edge and the second in a column along the east edge, and leaves on
``pt_out`` two cycles later. Bit i enters and leaves at the same height. The
stages have no enable and no reset. The bus belongs to the load/store unit and
only crosses this one, and it has no ready signal, so a core reset of this unit
must not stop it or clear it. The stages hold known data two cycles after their
input is known.

Clocks, resets and test
-----------------------

``clk_core`` and ``clk_ring`` are asynchronous to each other. The only
crossings are the ring handshake (request, acknowledge, the held address and
data in each direction) and the two resets' state.

Each reset is synchronized by three flip-flops in its own domain and used as a
synchronous reset, because the kit's scan flops have no asynchronous reset. The
handshake registers of the ports (``op_ready``, ``ld_ready``, ``st_valid``,
``cpl_valid``, ``ring_out_valid``) are reset from the OR of the second and
third stages. A port therefore closes one cycle before the logic behind it
enters reset and opens only after that logic has left it. The slices take the
synchronized core reset from the top and register it once more, so they leave
reset one cycle after the top, well before the first op can reach them.

A core reset alone closes the core ports, discards the ops in flight without
completions, drops load data held and store data not taken, and returns the
configuration to its defaults. Until the ports close, ops accepted before the
reset can still complete and hand over store data; the front end ignores
completions from the fall of ``rst_core_n`` on. Ring accesses are answered with
an error until two ``clk_ring`` cycles before the ports open again. The
load/store unit must cancel the load transfers that belong to ops accepted
before the reset, before ``ld_ready`` rises again, because
transfers are matched to ops by count. A ring reset alone idles the ring output
and drops frames in flight; a write in a dropped frame may or may not have been
applied. Computation goes on with the current
configuration.

Full scan uses the kit's scan flops. Their output is inverted, so chains
invert. The flops are swapped after the floorplan and stitched by location
after the first global placement. Each slice has eight chains, each ending in a
lockup latch. The top puts its own segments in front of the slice chains and
forms 16 ``clk_core`` chains and one ``clk_ring`` chain. With ``test_mode``
high the reset inputs bypass their synchronizers. Every register bank with an
enable has a clock gate, all through one wrapper of the kit's integrated clock
gate, whose test enable is ``scan_en``. SRAMs, clock gates and synchronizers
sit behind wrappers.

``scan_en`` switches between every shift and capture, and ``test_mode`` on
entering and leaving test, so both trees meet the slew and capacitance limits
although the functional constraints hold them by case analysis. The timer gives
a held port's tree no slew, so the layout buffers the scan-enable tree at its
stitch, and runs every design-rule repair and its limit reports, with the ports
that the constraint file holds released, and their values restored after. (The
first release 1.1 run, which repaired with them held, left 13 scan-enable pins
of the final top at up to 367 ps against 320 ps at SS.)

Floorplan
---------

Slice
~~~~~

The slice is square, at 50% utilization (standard cells, taps and macros over
the core) of the base scan-inserted netlist. All its pins lie on the south
edge, which faces the spine. The three macros (fakeregfile_64x64, 8.36 by
28 um) sit along the north edge with their pin edges facing logic channels.
Lane 0 takes the west half and lane 1 the east half. The ordering queue and
write register lie under the macros, and the skid buffer, load delay path and
store output register along the pin edge. Signals and supplies use M1 to M5,
and the supply pins are M5 straps.

The outline follows from the first synthesis at ``OQ_DEPTH`` 12: 18,228 cells
with 2,868.1 um2 of area. Swapping the 4,543 flops for scan flops adds
331.2 um2, the eight lockup latches 1.7 um2, the three macros 702.2 um2 and the
taps about 57.6 um2, 3,960.8 um2 in all. At 50% that needs a core of 89.00 um
square. With a 0.54 um margin, rounded up to the 2.16 um step on which rows,
tracks and sites all repeat (so the eight placed copies line up with the top's
grid), the die is 90.72 um square.

The requirements estimate about 23,100 cells per base slice (25,000 with the
final revision's 8%), about 13,000 at the top and about 213,000 placed cells
for the unit. The base slice, with its function complete, synthesizes to 14,647,
16,480 and 18,228 cells at ``OQ_DEPTH`` 4, 8 and 12, and the top to 13,423. No
depth in the accepted range reaches the slice's estimate, and no cells are
added to reach it, so we plan with the measured size: about 18,200 base cells
per slice at ``OQ_DEPTH`` 12, the depth nearest the estimate, and 13,400 at the
top. ``make check-targets`` reports the placed cells of the whole unit (eight
slices and the top, with taps, buffers and the clock trees, without fill)
against the estimate of 213,000.

The three macros stand flush with the north edge at the east end of each third
of the core, so each west pin edge faces a logic channel of about 20 um that
runs down to the lanes. Their halo is 0.54 um on every side. A macro's west
edge lies midway between two straps, so a strap column stands 1.08 um west of
it, and the rails of the rows beside the macro run past that column and take
its vias. With a halo of 1.08 um the rails ended on the strap's centre line, lost
those vias and were fed from 4.32 um further out. The 191
pins are M5 shapes on the south edge, grouped from west to east as the top
drives them: issue bus and reset, load data, clock, store data, flags, reports
and scan.

Top
~~~

The top is about 2:1 with its long edges north and south. The slices sit in two
rows of four columns. Column c (west to east) holds slice 2c in the south row,
mirrored about the x axis, and slice 2c+1 in the north row in R0, so every
slice's pins face a central spine. The spine runs the whole width and holds the
top's logic: the decoded-op queue, scoreboard and issue at its centre, the
completion table, the ring target, and the load and store buffers under their
columns. Vertical channels between columns are at most 12 um and hold only
repeaters and clock buffers. The west and east columns hold the pass-through
stages. With s the slice side, channels of 10 um, edge columns of about 8 um
and a spine of about 20 um, the die is about (4s + 46) by (2s + 24) um.

With the slice at 90.72 um, edge columns of 8.64 um, channels of 10.8 um, a
spine of 21.6 um and 2.16 um margins, the top is 416.88 by 207.36 um (2.01:1).
The pass-through stages are placed at the height of their bit in the edge
columns, with one inverter in the middle channel, so each long net is about
200 um of M6.

The top routes M1 to M7 and keeps M8 and M9 for supplies. The pass-through bus
runs on M6 over both slice rows, the load and store bits on M7 straight up from
their pins under each column, and the op broadcast along the spine.

Supplies
~~~~~~~~

The slice grid has M1 and M2 followpins and M5 straps, which also cross the
macros' M4 pins. The top grid is an M8 and M9 mesh joined down to each slice's
M5 straps and to M5 straps over the top's own rows. The static drop limit of
3% is shared out as 0.5% inside a slice, fed at its M5 pins, and 2.5% at the
top, because the drops of the two levels add. The top is fed as the DSP feeds
it: VDD and VSS bumps on a 50 um pitch for each rail, each a 16 um pad that
feeds every M9 strap under it.

Spare cells
~~~~~~~~~~~

Spare cells let a later change mend logic in the metal layers alone. The
layout places them in its stitch stage, after the scan chains and before the
first legalization, in clusters of 15 LVT cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Inputs
   * - two INVx2, two NOR2x1, AOI22x1, XOR2x2, AO21x1, BUFx8 (strong enough
       for a channel crossing), HB4xp67 (hold delay)
     - tied low
   * - two NAND2x1, OAI22x1
     - tied high
   * - SDFHx1, the design's own scan flop
     - D, SI and SE tied low, CLK on the clock tree
   * - TIEHIx1, TIELOx1
     - none; they tie every input of the cluster

Each input is held at the level that leaves the gate's other inputs in
control, so a NAND2 can serve as an inverter and an AOI22 as a NAND2. The
outputs stay open. Every spare is named ``spare_<row>_<column>_<kind>``, and
the scan stitch and the checks leave cells of that prefix out. The gates, the
tie cells and their nets are dont_touch, so repair, resizing and the tie
fan-out repair leave them alone. The flop is not, because the clock tree
builder cannot take a dont_touch sink. It is connected to the clock that most
of the 16 registers nearest to it use, or in a cluster added for a group of
registers to that group's clock, and becomes a sink of that tree like any
other register, so a change that uses it needs no clock work. It stays off the
scan chains.

The slice has a 4 by 4 grid over its core, 22.4 um apart, so that every gate
has a cluster within about 16 um. A point whose cluster would reach a macro's
halo moves sideways out of it, which takes the north row's point at register
file b 4.6 um east. The top has 17 clusters along the middle of
the spine, 24.3 um apart. One more stands midway between two of them at the
ring target, and two more at the decoded-op queue, where the registers of
those groups gather. Each of the two pass-through columns has one 4.32 um in
from either end. The cluster at the ring target is clocked by ``clk_ring`` and
the other 23 by ``clk_core``.

The spares are 240 cells (27.8 um2) in the slice and 360 (41.6 um2) at the
top, 1.2% and 1.6% of the placed cells at the stitch. They are no part of the
utilization target, which belongs to the scan-inserted netlist. The floorplan
check and ``make check-targets`` measure it without them and give the figure
with them beside it. Every stage from the stitch on writes
``<stage>.spares.txt`` among its reports, with the spares by master, the place
of each cluster and the tree buffer that clocks its flop.

Budgets
-------

Stage budget
~~~~~~~~~~~~

At SS, 0.63 V and 100 C, a stage has about 970 ps of logic: the period less
35 ps of setup uncertainty and about 25 ps of flop setup, divided by 1.05 for
the late derate, less 84 ps of scan-flop clock-to-output and 10 ps for the
derate on the clock tree ((1,176 - 35 - 25) / 1.05 - 84 - 10 = 969 ps). The FMA
gets four stages, E1 to E4. E1 starts 218 ps late, because its operands come
from the macros: 218 ps is the register file's typical read time, the only
view it has, which the constraints derate to 240 ps at SS. Every slack through
the macros is therefore an estimate. With the read time scaled by the kit's
own spread between TT and SS (up to 347 ps), the read path keeps +3.6 ps in the
base slice and misses by 0.1 ps in the final slice (*Register-file paths of
the slices: estimates*).

Flag loops
~~~~~~~~~~

The two flag loops cross about 150 um of wire to the spine and back along it,
an 8-input OR, the source match, the fan-out of the issue enable and the setup
of its clock gate. With the slice's clock insertion that is about 760 ps, inside
the 970 ps of a stage. The top's clock tree is balanced to each slice's mean
register clock arrival in its routed layout (190.3 ps at SS, 113.3 ps at FF),
because the 1,320 paths from the top's registers into the slices would
otherwise need thousands of hold buffers at FF, and the flag loops would lose
the same time. The clock arc of the slice's timing view is not the figure to
balance to: it gives the latest sink, a register file's read clock, and a tree
built to it missed setup by 604 ps. The tree is built on estimated wires; on the extracted
wires of the routed top, the ECO stage resizes the first buffer of the
branches that feed only slices or only the top's port registers until the port
registers of both levels lie within the 30 ps that the slice's input budget
leaves, counting the slew at each slice's clock pin, which adds about 7 ps
inside the slice at SS.

Two points came out of the Murphi models. The top's logic must stay in reset
for at least two ``clk_core`` cycles, because the slices register the reset
once more and a shorter reset would let a stale write report in; the minimum
pulse of three ``clk_ring`` cycles gives far more. Hold and full share one
next state, so only the op broadcast in the flag's first cycle lands in the
skid buffer, and its second entry is kept as margin for a flag that may later
be registered again on the spine. A slice's store parts and write reports are
each in program order, but a store part can arrive before the report of an
older write.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is timed alone against budgets taken from the top's floorplan. The
issue register sits in the spine's centre and reaches the farthest slice pins
across about 180 um: 85 ps of clock-to-output, about 110 ps of repeated wire,
50 ps for the eight-way fan-out and 30 ps of skew, 275 ps in all. The slice
therefore gets its inputs 350 ps after the clock. The flags must leave from
registers at the pins, because the top needs 600 to 700 ps of the cycle for
its half of the loops, so they are budgeted at 950 ps outside the slice.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Outside the slice (func)
     - Left to the slice
   * - ``iss_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - 350 ps
     - 791 ps
   * - ``replay``, ``full``
     - 950 ps
     - 191 ps
   * - ``rpt_*``, ``sto_*``
     - 600 ps
     - 541 ps
   * - ``scan_out``
     - 300 ps
     - the lockup latch, half a cycle later

Shift mode gives every port 3 ns of its 10 ns period.

Vt mix
~~~~~~

LVT is the main flavour. SLVT is kept to at most 32% of the cells of each level
and of the unit.

Final revision
--------------

The final revision adds ``FRECPE`` and ``FRSQRTE`` on opcodes 14 and 15. They
give 8-bit estimates of ``1/a`` and ``1/sqrt(a)``, good to about 2^-7.3, which
software refines with one or two Newton-Raphson steps of FMAs. Each estimate
is a table lookup and an exponent subtraction, so it fits the FMA pipeline
without a stage of its own. Their full rules, results and flags are in the
interface specification, sections Estimate ops and Estimate accuracy. The
base revision keeps these opcodes reserved (default NaN and NV), and the
final one is built from the same floorplan.

Each lane holds its own copy of both 128-entry seed tables as a small ROM. A
lane with a normal operand and a normal result finishes the estimate within
the FMA's stages and writes it on the FMA schedule, at the end of A+8 with
completion at A+10. The tables are not typed in by hand. The reference model
computes them from their formulas in integer arithmetic, and its generator
``model/gen_seed_tables.c`` writes the Verilog include for the RTL from the
same code.

Two kinds of lane cannot finish in the lane, and with flush-to-zero off they
go to the slice's assist exactly as an FMA lane with a subnormal operand does:
a subnormal operand of either op, and an ``FRECPE`` operand with an exponent
field of 253 or 254, whose result is subnormal. Only an enabled lane is
handed over, and in the base revision opcodes 14 and 15 never take the assist.
The hand-over carries the op's kind (FMA class, ``FRECPE`` or ``FRSQRTE``) and,
for an estimate, the operand's sign, exponent and fraction in the fields of the
wide intermediate. The assist's leading-zero count and left shift normalize
the operand, a copy of the tables of its own is indexed with the corrected
exponent and fraction, its right shift places a subnormal result, and it
applies the overflow rule of the rounding mode. The op kind and the tables are
the assist's new logic. In the lane, an estimate whose result is not a NaN is
an op that the lane computes, so it clocks the E2, E3 and E4 data banks like
an ``FMADD`` (section Clock gates of a lane). The replay flag, the ordering
queue and the issue rules work as for FMAs. An op takes one queue entry whether one or both of its lanes
are pending, and the assist serves the older entry first and, within an entry,
the lower lane, so a run of such ops fills the queue as subnormal FMAs do. With
flush-to-zero on, a subnormal operand reads as zero and a subnormal result is
flushed in the lane, and nothing is replayed. Only the slice's RTL changes,
as a patch on a copy of the frozen base. The top already decodes opcodes 14
and 15 as reading source A alone.

Normalization matters for every subnormal operand, and the design review
found the trap (review finding 6). Take x = 1.5 x 2^-127, encoded as
``0x00600000``. Its stored fraction ``0x600000`` reads as 1.75 if the lane
treats it like a normal number, but the value is 0.75 x 2^-126:

.. list-table:: ``FRECPE`` of ``0x00600000``
   :header-rows: 1

   * - Step
     - Normalized first, as specified
     - Raw fraction, as in the faulty reading
   * - Significand and exponent field
     - lz = 0, so 1.5 (``f'`` = ``0x400000``) with ``E'`` = 0
     - 1.75 (``f`` = ``0x600000``) with ``E`` read as 1
   * - Table index
     - ``f'[22:16]`` = 64
     - ``f[22:16]`` = 96
   * - Entry
     - ``T_rec[64]`` = 42
     - ``T_rec[96]`` = 18
   * - Exponent field of the result
     - 253 - 0 = 253
     - 253 - 1 = 252
   * - Result
     - ``0x7EAA0000`` = 1.328125 x 2^126
     - ``0x7E120000`` = 0.570 x 2^126
   * - Error against 1/x = 1.3333 x 2^126
     - 0.4%
     - 57%

``FRSQRTE`` of the same operand uses index ``{0, 32}``, because ``E'`` = 0 is
even, and gives ``0x5F130000`` = 1.1484 x 2^63 against 1.1547 x 2^63. The
reference model checks this operand among its hand-derived cases. The
testbench case estimate_specials runs it and its negative in every lane with
flush-to-zero off and on, and estimate_subnormal runs both in the two lanes of
a slice, next to other ops that need the assist.

The final slice is rebuilt on the base outline, pins and macro placement, and
the final top keeps the base outline, pins and slice placement.

Late changes by metal only
--------------------------

Release 1.0 held no spare cells, so any fix after tapeout would have needed new
base layers, and a part could not tell which layout it carried. From release
1.1 every level of both revisions holds spare cells and the top holds a
revision code, so that a later functional fix can be made in the metal and via
layers alone, on base layers already made.

Use of a spare
~~~~~~~~~~~~~~

The clusters are described in section Spare cells. A change uses a spare gate
by moving its inputs from the cluster's ties to the nets of the fix and
connecting its output, all in metal. A change that uses a spare flop joins it
to its nearest scan chain by metal as well (SI from the chain, SE from
``scan_en``, its output to the next SI), so that the chain stays whole and the
flop is tested, and its clock is already in place. Such a change writes its
own chain list (chain, position, flop, inversion) beside its netlist, and the
scan shift check reads that list and counts the spare flops that it names. A
trial on the 1.2 top joined a spare flop so with no new cell
(``runs/metal_change.rst``). Its output link held by only 10.6 ps at FF in
shift mode, so the cluster's hold cell went in series there, and the chain,
one flop longer, now inverts.

Revision code
~~~~~~~~~~~~~

The ring register ``REVISION`` (``0x03``) tells which layout a part carries:
bit 7 the revision (0 base, 1 final), bits 6 to 4 the set of base layers (1
for the 850 MHz layouts) and bits 3 to 0 the metal step (0 in release 1.1). The
top's RTL takes the three fields as parameters, and the final revision's patch
sets bit 7. Each bit comes from a wrapper of its own (``vfpu_revision_bit``)
that holds a TIEHI and a TIELO cell side by side and drives the bit from one of
them through a buffer. Synthesis keeps all three cells, so no constant reaches
the read multiplexer. The floorplan stage keeps the ties out of tie-fanout
repair, and the placement stage fixes each bit's three cells in one row where
the placer put the buffer. A metal-only change steps a bit by moving the
buffer's input to the other tie.

Base-layer record
~~~~~~~~~~~~~~~~~

A metal-only change must start from exactly the base layers that were made.
Since nothing built is committed, each release records every level's placed
cells (master, place and orientation, fill included) and its wires per layer
as digests in ``signoff/base_layers``, written by ``scripts/base_layers.py``.
A later change starts only from a rebuild whose cells match that record.

Room for hold
~~~~~~~~~~~~~

A metal-only change cannot add hold buffers, and rerouting moves neighbouring
wires and clock trunks. The release therefore records the hold margin of each
level at FF and the flat margin across the levels as the room that such a
change has. A change routes only the nets it touches, with every other net
kept as it is, keeps the clock tree frozen, and does not run the flow's hold
or fill repair. Where a rerouted net needs delay, the cluster's hold-delay
buffer provides it.

Release 1.2: a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 makes ``CTRL`` reset to ``0x08``, so flush-to-zero is on from a
core reset and ops issued before the first write of ``CTRL`` flush subnormal
operands and results instead of replaying them through the assist. The
rounding mode still resets to round to nearest even, and ``REVISION`` steps
its metal step from 0 to 1 (``0x11`` base, ``0x91`` final). Nothing else in
the function changes. Both revisions carry the change. Only their tops change,
and the slices keep the 1.1 layout, wires included.

The sources are kept as an ECO: the 1.1 RTL, bench, model, cases and scripts
stay as they are, so make still rebuilds release 1.1, and the 1.2 changes are
patches in ``eco/`` applied to copies (``eco/README.rst``).

In the layout the change needs no cell. ``XMASK`` bit 3 resets to 1 and
loads ``req_wdata[3]`` on a write, so the net at its register's D input
already carries the new data function of the flush-to-zero register, which
is clocked only in reset and on a write of ``CTRL``. The change therefore
moves the D pin of ``u_config_regs.ctrl_ftz`` onto that net and leaves the
AND2 that drove it in place with its inputs on their nets. For ``REVISION``
bit 0 the kept buffer's input moves from the TIELO of its pair to the TIEHI.
In the base top these are the following nets; the final top's are found the
same way.

.. list-table::
   :header-rows: 1

   * - Pin
     - 1.1 net and driver
     - 1.2 net and driver
   * - ``u_config_regs.ctrl_ftz`` D
     - ``_12927_``, AND2 ``_21086_``
     - ``_10960_``, OR2 ``_19128_`` (also D of ``xmask[3]``, 1.06 um away)
   * - ``g_revision[0].u_bit.u_keep`` A
     - ``_10590_``, ``u_tie_low``
     - ``_12953_``, ``u_tie_high``

The change is the scripted stage ``flow/metal/change.tcl`` (``make
r12-layout``). It starts only when the rebuilds of all four 1.1 levels match
the base-layer record. It finds the flush-to-zero register by name and the
core reset as the output of the reset synchronizer's test bypass, works out
the register's data function from the Liberty functions of its cone, and
looks for an existing net within 30 um whose cone has the same leaves and the
wanted function: the old data outside reset and the other value in reset.
Only where no net carries it would it use a spare inverter and NAND2 of the
nearest cluster. The stage prints each candidate and the reason for its
choice, and steps every ``REVISION`` bit whose tie differs from the metal
step asked for.

The changed nets lose their wires, and the router routes them alone in a
scratch database read from DEF, in which every other routed net is a special
net with its segments and vias as special wires, so nothing else can move.
``flow/metal/splice.py`` then puts the new wires into the patched DEF and
fails unless every section but the nets, and every net but the changed ones,
is the same text as in the 1.1 top. No hold, slew or fill repair runs. The
changed top goes to ``build/pnr/r12``, with its database, netlist, GDS, SPEF,
spare report and the timing of every changed endpoint against 1.1's, and the
rebuilt 1.1 top stays in place as the reference.

Each changed top has its own sign-off configuration (``signoff/vfpu_r12.toml``,
``signoff/vfpu_final_r12.toml``) with the same limits and a ``[frozen]``
table that holds base layers, clock tree, outline and pins to the rebuilt 1.1
top. ``scripts/mask_report.py`` compares each level's GDS with the rebuilt
1.1 GDS layer by layer, and ``scripts/drc_changed_windows.sh`` runs further
DRC seeds until every window with a changed wire has been checked.

Release 1.3: a 1 GHz speed grade
--------------------------------

Release 1.3 is the base revision at 1 GHz. The function is that of the 1.2
base part, ``CTRL`` resetting to ``0x08`` included, but both levels are laid
out anew with ``clk_core`` at 1.000 ns in place of 1.176 ns. The levels are
``vfpu_slice_1ghz`` and ``vfpu_1ghz``, and their modules keep the names
``vfpu_slice`` and ``vfpu``. A new layout means new base layers, so the
release field of ``REVISION`` now counts sets of base layers. The 850 MHz
parts of releases 1.0 to 1.2 all carry set 1, and the 1 GHz part reads
``0x20``: set 2, metal step 0.

Every other requirement holds as it stands. Timing is met at SS (0.63 V,
100 C) with OCV, and hold at FF as well, with 35 ps of setup and 10 ps of hold
uncertainty. The port delays keep their values in ns, ``clk_ring`` and scan
shift stay at 100 MHz, and the SLVT cap, the layers and the drop limits are
unchanged. The pipeline is counted in cycles, so one FMA a cycle, the latency
of 10 cycles against the limit of 12, dependent issue at I+6 and the replay
timing all carry over. The part is a drop-in for the 850 MHz one, with the
outline, pins and pin order of the 1.0 record.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 base part
     - 1.3 part
   * - Levels
     - ``vfpu_slice``, ``vfpu``
     - ``vfpu_slice_1ghz``, ``vfpu_1ghz``
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - 1.000 ns (1 GHz)
   * - ``REVISION``
     - ``0x11``
     - ``0x20``
   * - Power at TT, slice and top
     - 23.6 mW, 195.7 mW
     - about 28 mW and 230 mW (+18%)

The 1.1 sources stay as they are here too. ``make r13-src`` takes a copy of
the base sources with the 1.2 patches and applies two more:
``eco/r13.patch`` sets the release field to 2 and the metal step to 0, and
``eco/r13_tb.patch`` changes the one line of the testbench that gives the
``REVISION`` code it expects.

Stage budget at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~

With the terms of section Stage budget, a stage at 1.000 ns has
(1,000 - 35 - 25) / 1.05 - 84 - 10 = 801 ps of logic at SS, 168 ps less than
at 850 MHz. E1 still gives 218 ps of it to the register file's typical read,
240 ps as constrained at SS. Scaled from the 1.2 layouts, three paths are
expected to fail:

.. list-table::
   :header-rows: 1

   * - Path
     - Level
     - Expected slack at SS
   * - E3 carry-propagate add and leading-zero anticipation into
       ``e4_leading_zeros``
     - slice
     - about -80 ps
   * - completion table into ``table_full``
     - top
     - about -30 ps
   * - west pass-through stage
     - top
     - about -7 ps

The first two are logic and are closed with the steps below. The third is
not, and has a subsection of its own.

Slice port budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 850 MHz the slice's port budgets were estimated from the top's floorplan.
For 1 GHz they are taken from the routed 1.2 top instead, measured at SS with
its own parasitics and counted from the slice's mean register clock arrival,
as the slice's constraints count them.

The op broadcast (``iss_*``) and ``rst_n`` arrive up to 433 ps after that
clock (``iss_src_c``, with ``iss_opcode`` at 328 ps), so the input budget
becomes 450 ps. Note that the 1.2 top did not meet the old 350 ps. The pair
still closed because the 1.2 slice had 367 ps or more of slack on those
inputs. ``scan_en`` and ``scan_in`` are timed like the op inputs.

``replay`` and ``full`` still leave from registers at the pins. Behind the pin
the 1.2 top uses 684 ps at SS, which put its required time 457 ps after the
slice's mean clock at 1.176 ns. The slice keeps the 191 ps that it had (120 ps
of it used), so the output budget is 1,000 - 35 - 191 = 774 ps, 90 ps more
than the 1.2 top used. The write reports and store data get 630 ps, because
the top takes up to 625 ps behind the pin (``rpt_flags``).

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Outside the slice (func)
     - Left to the slice
     - Outside at 850 MHz
   * - ``iss_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - 450 ps
     - 515 ps
     - 350 ps
   * - ``replay``, ``full``
     - 774 ps
     - 191 ps
     - 950 ps
   * - ``rpt_*``, ``sto_*``
     - 630 ps
     - 335 ps
     - 600 ps
   * - ``scan_out``
     - 300 ps
     - the lockup latch, half a cycle later
     - 300 ps

Shift mode is unchanged, with 3 ns of the 10 ns period at every port. The
grade's constraints are ``constraints/vfpu_slice_1ghz.func.sdc`` and
``constraints/vfpu_1ghz.func.sdc``. The top's file is the base top's with
1,176 replaced by 1,000 in the clock and in the one-period bounds of the ring
crossing and the reset. The shift files are the base's.

Flag loops
~~~~~~~~~~

Flat timing of the routed unit at SS counts each loop as the worst of its three
groups (into the issue register, into the head gate's enable and into the
rest of the top). At 850 MHz the replay loop kept +337.0 ps and the full loop
+358.5 ps. The routed 1 GHz unit keeps +305.5 and +291.5 ps, so the loops
lose far less than the 176 ps of the period: the top's tree is balanced to the
1 GHz slice's shallower insertion (337.7 ps at SS against 403.2), so the loop
starts earlier in the cycle.

The west pass-through stage as a hold window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west stage has no logic for the usual levers to work on. Each ``pt_in``
bit goes from its pin through delay cells straight to its flop in
``u_pt_west``, and the minimum input delay is 0 ns, so the path must be slow
enough to hold at FF and fast enough to meet the 640 ps input delay at SS.
We close each bit as a window on its pin-to-flop delay. It opens at the hold
requirement at FF, the flop's hold time and 10 ps of uncertainty plus the
capture clock's lead over the launch reference (about 20 to 30 ps), and it
closes at the setup limit at SS, 1,000 - 35 - 640 ps less the flop's setup
time and the late derate, about 280 ps. One ``HB4xp67`` delay cell gives
about 55 ps at SS and 30 ps at FF, so the window holds two of them with
wire, where the 1.2 layout needed up to three at 1.176 ns. The padding rules:

* pad with the least delay that holds at FF, since each ps of hold added at
  FF costs about 1.8 ps at SS;
* take wire before gates, because wire spreads less from SS to FF;
* move the capture clock early only within the 30 ps of port-register skew;
* count a faster capture flop in the SLVT cap.

The flow pads at the head of each ``pt_in`` net with the least number of delay
cells that meets the hold margin at each corner, and hold repair trims what is
left. The report ``make pt-window`` (and ``ghz-pt-window``) gives every
bit's window and where its path lies in it, on the routed top at SS and FF.

.. list-table:: ``pt_in`` to ``u_pt_west.q[*]`` on the routed tops
   :header-rows: 1

   * - Top
     - Cells a bit
     - Cells in all
     - Worst hold at FF
     - Worst setup at SS
   * - 1.2 at 1.176 ns
     - 2 (183 bits), 3 (393 bits)
     - 1,545
     - +23.2 ps
     - +169.6 ps
   * - 1.2 layout timed at 1.000 ns
     - as above
     - 1,545
     - +23.2 ps
     - -3.7 ps
   * - 1 GHz
     - 2 (576 bits)
     - 1,152
     - +20.9 ps
     - +89.3 ps

We did not need a faster capture flop or an early capture clock, so the stage
adds no SLVT cells, and the port-register skew stays within its 30 ps.

Vt plan
~~~~~~~

LVT stays the main flavour. Synthesis may map any cell to SLVT where its
timing asks for it, and the placed levels are held to 32% of the cells of
each level and of the unit. At 1 GHz the slice carries 3.8% SLVT cells
(881 of 23,341), the top 1.9% and the unit 3.6%, against 0.3%, 2.0% and 0.5%
at 850 MHz.

Closure steps
~~~~~~~~~~~~~

The 1.2 layouts timed with the 1 GHz constraints on their own extracted wires
show the gaps that closure had to remove: the slice misses by 80.3 ps at
``u_lane1.e4_leading_zeros[0]``, on a path from ``e3_sum`` through the
carry-propagate add and the anticipation logic that holds two SLVT cells,
and the top by 27.1 ps at ``u_completion.table_full`` and 3.7 ps at
``u_pt_west.q[560]``.

The first step closed both levels, so the later ones were not taken.

.. list-table::
   :header-rows: 1

   * - Step
     - Slice worst setup at SS
     - Top worst setup at SS
   * - 1.2 layouts at 1.000 ns
     - -80.3 ps
     - -27.1 ps
   * - Synthesis at 1.000 ns (estimate)
     - +51.8 ps
     - +102 ps
   * - Layout with the unchanged stages, flow's routed timing
     - +30.4 ps
     - +41.9 ps
   * - Sign-off (release run at ``b480742``)
     - +50.0 ps, estimate through the register files
     - +45.6 ps

The slice's figures include the paths from the register files, whose typical
view makes them estimates. With the macro's read time scaled by the kit's
spread between TT and SS, the read path into ``e2_assist`` misses by 48.6 ps
(24.0 ps at the spread of the flop's first table entry), listed in
``signoff/pending`` (*Register-file paths of the slices: estimates*).

Synthesis at the new period maps the E3 add and the leading-zero logic with
SLVT cells on its critical cone (13 of the 29 cells of the worst path into
``e4_leading_zeros`` are SLVT, which now keeps +41.5 ps in flat timing), and
the top's completion table with faster cells (``table_full`` +51.0 ps). The
slice grows by 1.5% in cells at synthesis and by 3.1% after routing. Placement
changes, useful skew and logic changes were not needed, so no patch in
``eco/`` changes logic, and ``equiv`` compares against the grade's sources as
they are.

Make targets
~~~~~~~~~~~~

``make signoff`` is the sign-off of release 1.3, and ``make signoff-r12``
keeps the run of release 1.2. The 1 GHz settings live in ``flow/grade.mk``,
in the hook and settings files of ``flow/grade/`` and in the grade's own
constraint files, and reach the shared flow on make's command line. Every
1.1 stage therefore builds as before, and 1.2 still starts from rebuilds that
match its record. The record of the 1 GHz base layers is kept apart, in
``signoff/base_layers_1ghz/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``ghz-synth-slice``
     - Synthesis of the grade's slice at 1.000 ns.
   * - ``ghz-layout-slice``
     - The slice's layout and views on the base slice's floorplan.
   * - ``ghz-layout-top``
     - The top's synthesis against the 1 GHz slice's views, and its layout
       on the base top's floorplan.
   * - ``ghz-check-floorplan``
     - Outline, pins and places of both levels against the base.
