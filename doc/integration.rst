Integration notes
=================

kenilworth-vfpu is delivered as one hardened block, ``vfpu``, of 416.88 by
207.36 um. Inside it the eight ``vfpu_slice`` blocks sit in two rows of four
columns about a central spine, the south row mirrored so that every slice
turns its pins to the spine. The unit routes its signals on M1 to M7 and uses
M8 and M9 for its supply mesh alone. Its supply pins are the M9 straps, and the
DSP feeds them from bumps directly above the unit. The ports, the op format and
the behaviour at every port are given in the interface specification
(*Interface of kenilworth-vfpu*). This page gives what the DSP team needs to
place, feed, clock and test the block.

Unless a table says otherwise, figures are those of the base revision. They
come from the whole sign-off runs of the release run, ``make signoff`` at
``5e37b13`` from a clean checkout, whose reports are
``build/signoff/vfpu_slice.full/report.json`` and
``build/signoff/vfpu.full/report.json`` (both ``SIGNOFF PASS``), and from the
hand-off views in ``build/handoff/base``, which ``make handoff`` built from the
same layouts. The hand-off GDS is the file that the top's sign-off checked
(sha256 ``f0aa8bb232f1``). The final revision's figures are given in the
section Revisions. The unit is not yet signed off, for the reasons in the last
section.

The views to use for release 1.2 are those of the changed tops, which
``make r12-handoff`` builds into ``build/handoff/base_r12`` and
``build/handoff/final_r12`` from the layouts of the 1.2 release run
(``make signoff`` at ``7252ffa``). Their GDS files are the ones that the 1.2
sign-off runs checked (sha256 ``4a57a6746a46`` base, ``bb6f4b86d3b1``
final). Their pins are those of releases 1.0 and 1.1, and their timing and
supply figures equal release 1.1's (``doc/release.rst``), since the change
moved none of them (section Release 1.2).

Outline and pins
----------------

The LEF abstract ``build/handoff/base/lef/vfpu.lef`` has 2,351 signal pins, the
same names, widths and directions as the netlist. Every pin is a 32 by 70 nm
shape at the die edge, on M7 on the north and south edges and on M6 on the
west and east edges.

.. list-table:: Pins by edge and layer
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north
     - M7
     - 171
     - front end, completions, register ring, both clocks and resets,
       ``test_mode``, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
   * - south
     - M7
     - 1,028
     - ``ld_data[511:0]``, ``st_data[511:0]``, ``ld_valid``, ``ld_ready``,
       ``st_valid``, ``st_ready``
   * - west
     - M6
     - 576
     - ``pt_in[575:0]``
   * - east
     - M6
     - 576
     - ``pt_out[575:0]``

The front end's pins stand about the middle of the north edge, over the issue
logic in the spine, and the scan pins of each column stand above that column.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - ``scan_in`` and ``scan_out`` of chains 0 to 3, in pairs
     - 8
     - 20.82 to 40.78
   * - the same of chains 4 to 7, then chain 16
     - 10
     - 122.32 to 142.29
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in_data[7:0]``,
       ``ring_in_valid``, ``ring_out_data[7:0]``, ``ring_out_valid``
     - 20
     - 148.50 to 163.92
   * - ``op_valid``, ``op_ready``, ``op_data[95:0]`` (bit 0 first)
     - 98
     - 167.95 to 246.54
   * - ``scan_in`` and ``scan_out`` of chains 8 to 11, among
       ``op_data[95:68]``
     - 8
     - 223.95 to 243.79
   * - ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``
     - 4
     - 250.58 to 253.01
   * - ``cpl_flags[4:0]``, ``cpl_tag[7:0]``, ``cpl_trap``, ``cpl_valid``
     - 15
     - 257.10 to 268.43
   * - ``scan_in`` and ``scan_out`` of chains 12 to 15
     - 8
     - 325.39 to 345.36

On the south edge each load and store bit stands under the slice pin that
takes it, so the bits of slice column c (slices 2c and 2c+1) lie under that
column. Within a group, bit i of slice 2c is followed 0.128 um further east by
bit i of slice 2c+1. For example, the first pins of column 0 are
``ld_data[0]``, ``ld_data[64]``, ``ld_data[1]`` and ``ld_data[65]``.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - ``ld_data[127:0]``, then ``st_data[127:0]`` (column 0)
     - 256
     - 28.56 to 85.33
   * - ``ld_data[255:128]``, then ``st_data[255:128]`` (column 1)
     - 256
     - 130.06 to 186.83
   * - ``ld_valid``, ``ld_ready``, ``st_valid``, ``st_ready``
     - 4
     - 204.50 to 212.43
   * - ``ld_data[383:256]``, then ``st_data[383:256]`` (column 2)
     - 256
     - 231.63 to 288.40
   * - ``ld_data[511:384]``, then ``st_data[511:384]`` (column 3)
     - 256
     - 333.14 to 389.90

``pt_in[i]`` and ``pt_out[i]`` stand at the same height, from bit 0 at
y = 3.216 um to bit 575 at y = 204.176 um, on a pitch that alternates between
0.320 and 0.384 um.

Supplies and bumps
------------------

The top's supply grid is an M8 and M9 mesh over the whole outline. The M8
straps join it down to the slices' M5 strap pins and to M5 straps over the
top's own rows. The M9 straps are the VDD and VSS pins of the abstract.
No signal is routed on M8 or M9 (0 um of wire on either in the top's sign-off).
The straps stop at least 2.1 um inside the outline, so the unit has no supply
connection at its edges and takes all its current from the bumps above it.

.. list-table:: M8 and M9 of the unit (``flow/top/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - First strap centre
     - Straps
   * - M8
     - horizontal, x 2.64 to 414.24 um
     - 1.6 um
     - 5.4 um, the nets alternating every 2.7 um
     - VSS at y = 3.51 um, VDD at y = 6.21 um
     - 38 VSS, 37 VDD
   * - M9
     - vertical, y 2.151 to 205.209 um
     - 1.6 um
     - 10.0 um, the nets alternating every 5.0 um
     - VDD at x = 3.44 um, VSS at x = 8.44 um
     - 42 VDD, 41 VSS

The unit expects the DSP's supply bumps on a pitch of 50 um for each rail, each
bump a 16 um square pad. Both rails together stand on a lattice of 25 um that
is centred on the die with every pad wholly on it. VDD takes the even points of
that lattice and VSS the odd ones, so the VSS bumps sit 25 um east and 25 um
north of the VDD bumps. The coordinates below are for the unit placed in R0.

.. list-table:: Bump plan (``flow/top/bumps.tcl``, ``signoff/vfpu.power.toml``)
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
     - Feed points
   * - VDD
     - x = 8.44 + 50i (i = 0 to 8), y = 16.18 + 50j (j = 0 to 3)
     - 36
     - 216
   * - VSS
     - x = 33.44 + 50i (i = 0 to 7), y = 41.18 + 50j (j = 0 to 3)
     - 32
     - 192

Every pad covers two M9 straps of its own rail, 5 um either side of its centre,
and a strap of the other rail runs under its centre. The pad's vias must
therefore land only on the two straps of its rail. The sign-off drop analysis
feeds each such strap at three points under the pad, at its middle and 0.5 um
inside each end, which gives six feed points a bump. For example, the VDD bump
at (8.44, 16.18) feeds the VDD straps at x = 3.44 and 13.44 um at
y = 8.68, 16.18 and 23.68 um.

The DSP must provide the 68 supply bumps at these places. The drop figures
below treat the feed points as ideal, so any drop before the bumps falls to
the DSP. The abstract blocks M1 to M9 over the whole outline, so the DSP
routes no wire of its own across the unit and connects only at the pins and
the M9 straps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - 850 MHz
     - 1,176 ps
     - 35 ps, 10 ps
   * - ``clk_ring``
     - 100 MHz
     - 10 ns
     - 35 ps, 10 ps

The two clocks are asynchronous, and the DSP need not relate their phases or
balance one tree against the other. They meet only in the ring handshake,
where the address and data are held stable by a request and acknowledge pair
through two-flop synchronizers, and in the crossing of each domain's reset
state. The constraints bound each such path to one ``clk_core`` period without
clock latency and drop its hold check. The ring's response time assumes
``clk_core`` at its full rate, because a frame's status is sent eight
``clk_ring`` cycles after its first byte. An access whose acknowledge is not
back by then is answered with an error and is not applied.

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each enters
a three-flop synchronizer of its own domain and is then used as a synchronous
reset, because the kit's scan flops have no asynchronous reset. A reset
therefore acts only on clock edges, and the clock of its domain must run while
it is low. Each reset must be held low for at least three ``clk_ring`` cycles
(30 ns). The core reset needs this length as well, because the core acts only
on a ring request that it sees after its reset has ended, and the three cycles
make sure that a ring write answered with an error is never applied later. The
constraints bound each reset input to one period of its domain (1,176 ps and
10 ns) and check no hold on it. Either reset can be asserted alone, and no
order between them is needed.

.. list-table:: Each reset alone (interface specification, section Resets)
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Counting from the first ``clk_core`` edge that samples it low,
       ``op_ready``, ``ld_ready``, ``st_valid`` and ``cpl_valid`` are low
       after the third edge, the top's logic is reset at the fourth and the
       slices' at the fifth. After the release the top's logic runs from the
       fourth edge that samples the reset high, and the first transfer can
       take place at the fifth. Until the ports close, ops accepted before
       the reset can still complete and hand over store data; the front end
       ignores completions from the fall of ``rst_core_n`` on. Then ops in
       flight, load data held and store data not yet taken are discarded
       without completions. ``CTRL``,
       ``XMASK``, ``XFLAGS`` and the counters return to their reset values,
       and ring accesses are answered with error status. The register file
       is not reset. The pass-through bus is not affected.
   * - ``rst_ring_n``
     - Ring frames in flight are dropped and ``ring_out_valid`` is low from
       the third ``clk_ring`` edge that samples the reset low until the reset
       ends. A write in a dropped frame may or may not have been applied.
       After the reset the unit takes a frame only from a first byte that
       enters at the third ``clk_ring`` edge that samples ``rst_ring_n`` high
       or later, and that follows a cycle with ``ring_in_valid`` low, so a
       frame that straddles the end of the reset is dropped whole. The core
       registers keep their values and ops go on with them.

Load transfers are matched to ``LOAD`` ops by count, so a core reset puts two
duties on the units around this one. The load/store unit must cancel every
load transfer that belongs to a ``LOAD`` accepted before the reset, before
``ld_ready`` rises again. Otherwise the next load takes the stale transfer and
every later load is off by one (design review, finding 16). The front end must
take every op accepted before the reset as discarded. Both rules include the
ops and transfers taken in the two or three cycles between the fall of
``rst_core_n`` and the closing of the ports. Until the ports close, ops
accepted before the reset can still complete and hand over store data; the
front end ignores completions from the fall of ``rst_core_n`` on. A
transfer offered while the port's ready is low is not taken, so traffic may go
on offering through a reset (interface specification, section Integration
rules for a core reset).

The unit is one target on the DSP's register ring and is addressed by its
position, so two units on one ring need no strap. Every frame leaves eight
``clk_ring`` cycles after it enters, forwarded or answered. Accesses to this
unit should start at least 16 ``clk_ring`` cycles apart, because a closer one
may be answered with an error and is then not applied.

Timing at the ports
-------------------

Every input is captured in a register at its pin and every output comes from a
register, except ``st_ready``, which drives the store buffer's advance
directly and leaves the unit 671 ps of the cycle at SS (1,176 ps less 470 ps
and 35 ps of uncertainty). The budgets below are the time the DSP has outside
the unit, at SS with 5% on-chip variation. For an input it runs from the clock
edge to the data's arrival at the pin, and for an output from the pin to the
DSP's capturing register. The minimum delay is 0 ps on every port, so the unit
holds each input that changes at the clock edge, and the DSP must meet hold on
its own side of each output.

.. list-table:: Port budgets, functional mode (``constraints/vfpu.func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the unit
   * - ``op_valid``, ``op_data`` in, ``op_ready``, ``cpl_*`` out
     - ``clk_core``
     - 530 ps
   * - ``ld_valid``, ``ld_data``, ``st_ready`` in, ``ld_ready``,
       ``st_valid``, ``st_data`` out
     - ``clk_core``
     - 470 ps
   * - ``pt_in``
     - ``clk_core``
     - 640 ps
   * - ``pt_out``
     - ``clk_core``
     - 590 ps
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``clk_ring``
     - 4,000 ps
   * - ``scan_en``, ``scan_in[15:0]``
     - ``clk_core``
     - 530 ps
   * - ``scan_out[15:0]``
     - ``clk_core``
     - 100 ps (read by nothing in this mode)
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_ring``
     - 4,000 ps

The functional mode holds ``test_mode`` and ``scan_en`` low. The budgets of the
functional ports are the specification's, and those of the test ports were
chosen for the unit. The top's sign-off, which checks these budgets with every
other path, closed at +171.0 ps of setup slack at SS and at +18.8 ps and
+8.4 ps of hold at SS and FF.

Where the clock arrives
~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the clock's arrival at the unit's own registers, not
from the ``clk_core`` pin. The hand-off SDC resolves that arrival to one
reference register, the one nearest the mean arrival of the top's registers,
and writes its latency as a plain number at each corner. The Liberty views
state the spread of the whole tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin. The table gives these figures
in ps, the arcs at 20 ps of transition at the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - ``clk_core``, reference register, early to late
     - 345.3 to 400.5
     - 254.5 to 292.9
     - 202.9 to 232.5
     - ``build/handoff/base/logs/vfpu.func.*.sdc.log``
   * - ``clk_core``, reference register, mean
     - 372.9
     - 273.7
     - 217.7
     - the same
   * - ``clk_core``, mean of the top's registers, by which the reference
       register is chosen
     - 380.0
     - 279.7
     - 223.0
     - top's sign-off (``clock_arrival_clk_core_func_*``)
   * - ``clk_core``, clock tree path arcs, min to max
     - 291.4 to 389.9
     - 222.9 to 290.6
     - 183.6 to 234.6
     - ``build/handoff/base/lib/vfpu.*.lib``
   * - ``clk_core``, port registers of both levels, min to max (mean)
     - 355.2 to 388.0 (367.8)
     - not measured
     - 208.4 to 233.3 (218.3)
     - flat timing of both levels (``build/pnr/flat/clock_levels.txt``)
   * - ``clk_ring``, reference register, mean
     - 148.3
     - 111.1
     - 90.0
     - ``build/handoff/base/logs/vfpu.func.*.sdc.log``
   * - ``clk_ring``, clock tree path arcs, min to max
     - 118.4 to 131.6
     - 92.6 to 101.9
     - 77.2 to 84.7
     - ``build/handoff/base/lib/vfpu.*.lib``

The DSP's clock tree must deliver the edge to the unit's ``clk_core`` pin
earlier than to its own registers on the interface, by the reference mean of
the corner (362.3 ps at SS, 266.6 ps at TT, 212.9 ps at FF), and likewise for
``clk_ring``. The Liberty's ``max_clock_tree_path`` is not the figure to
balance to, because it gives the latest sink of the unit. A tree builder that
reads it would clock the unit's registers about 28 ps before the DSP's at SS,
24 ps at TT and 22 ps at FF. Each input budget would then lose that time, and
each output path would lose it from its hold margin at the DSP. Timing the DSP
against the Liberty views is exact either way, since their arcs already include
the unit's tree. The unit was timed with 35 ps of setup and 10 ps of hold
uncertainty, so the DSP's jitter and its skew against the reference register
must stay within those figures. The reference latencies change with every new
layout of the unit and must be taken from the hand-off of the revision being
integrated.

Pass-through bus
----------------

``pt_in[575:0]`` enters on the west edge and leaves on ``pt_out[575:0]`` on the
east edge exactly two ``clk_core`` cycles later. The first register stage
stands in a column along the west edge and the second along the east edge,
each bit in the rows at the height of its pins, with one inverter in the
middle channel between them. Each of a bit's two long nets runs straight on M6
over the slices, about 200 um. The west stage uses SDFHx4 flops, and the
middle inverter is an INVx4 that the repair stages must not resize, because a
larger inverter loads the west half's wire. The transition on the long nets
then stays within the kit's 320 ps, at worst 271 ps at SS at the east stage's
inputs. The bus's budgets are 640 ps outside the unit at the input and 590 ps
at the output.

The bus belongs to the load/store unit and has no ready signal, so its stages
have no reset and no enable. Neither reset of this unit affects it, and its
output is known two cycles after its input is known. Both stages are scan
flops on the ``clk_core`` chains, so the bus passes data only while
``scan_en`` is low.

Scan and test mode
------------------

Full scan uses the kit's scan flops, whose output is inverted, so a chain that
holds an odd number of flops inverts its data (chains 0, 3, 6, 9, 12 and 16 in
both revisions). Patterns must be generated from the hand-off netlists, which
hold the chains as stitched. With ``test_mode`` high both reset inputs bypass
their synchronizers and act on the logic directly. ``scan_en`` shifts every
chain and is the test enable of every clock gate, so all registers are clocked
while shifting.

.. list-table:: Chains, as stitched in ``build/handoff/base/netlist``
   :header-rows: 1

   * - Chains
     - Clock
     - Path from ``scan_in`` to ``scan_out``
     - Scan flops a chain
   * - 0 to 3
     - ``clk_core``
     - top segment, lockup latch, two chains of slice 0, two of slice 1
     - 2,583 to 2,586
   * - 4 to 7
     - ``clk_core``
     - the same through slices 2 and 3
     - 2,584 to 2,586
   * - 8 to 11
     - ``clk_core``
     - the same through slices 4 and 5
     - 2,584 to 2,586
   * - 12 to 15
     - ``clk_core``
     - the same through slices 6 and 7
     - 2,583 to 2,586
   * - 16
     - ``clk_ring``
     - the top's ring-domain flops, lockup latch
     - 127

Chain 4c + m (m = 0 to 3) runs through chains 2m and 2m + 1 of slice 2c and
then of slice 2c + 1. A top segment holds 313 or 314 flops and a slice chain
567 (its chain 0) or 568, each ending in a lockup latch. The unit holds 41,490
scan flops (5,146 in the top and 4,543 in each slice) and 81 lockup latches. A
full load takes 2,586 shift cycles, 25.9 us at the shift rate.
``make scan-shift`` shifts data through all 17 chains of the routed top and all
8 of the routed slice, and every bit checked comes out as expected
(``build/checks/scan_shift``). Every chain ends in a lockup latch, so
``scan_out`` changes half a cycle after the rising edge.

In the shift mode (``constraints/vfpu.shift.sdc``) the tester runs both clocks
at 100 MHz with no fixed phase between them, ``test_mode`` and ``scan_en`` are
high, and every port has 3 ns of the 10 ns period outside the unit, inputs and
outputs alike. The top's sign-off met the shift mode with +1,747 ps of setup
at SS and +8.4 ps of hold at FF. Only the functional and shift modes are
constrained and signed off, and no capture mode with ``test_mode`` high was
timed at speed.

Power
-----

Power comes from the testbench's workload run at TT (0.7 V), in the functional
mode at full clock rates. The drop is static, with the supplies ideal at the
slice's M5 pins and at the top's feed points. The 3% static limit of the unit
is shared out as 0.5% inside a slice and 2.5% at the top, because the drops of
the two levels add (the specification, section Supplies).

.. list-table:: Power and static drop (whole sign-off runs of the release run at ``5e37b13``)
   :header-rows: 1

   * - Level
     - Power
     - Of which
     - Drop VDD
     - Drop VSS
     - Share
   * - ``vfpu_slice``
     - 23.52 mW
     - 18.06 mW in the three register files, 5.46 mW in standard cells
     - 0.333% (2.33 mV)
     - 0.285% (1.99 mV)
     - 0.5%
   * - ``vfpu``, top
     - 195.60 mW
     - 188.0 mW in the eight slices, 7.60 mW in the top's own cells
     - 1.599% (11.2 mV)
     - 1.545% (10.8 mV)
     - 2.5%
   * - unit, both levels added
     - 195.60 mW
     -
     - 1.93%
     - 1.83%
     - 3%

The slice row is from ``build/signoff/vfpu_slice.full/report.json`` and the top
row from ``build/signoff/vfpu.full/report.json``. The unit row adds the two
worst drops. The top's worst drops lie where the slices' current enters its
grid, on VDD at slice 4 (259.2, 47.52 um) and on VSS at slice 1 (56.16,
159.84 um). The unit draws about 279 mA, some 7.8 mA for each VDD bump.

The figures are estimates in three ways. The activity comes from a simulation
without cell delays, so glitch power is left out. The register files are the
kit's model macro, whose power is what its Liberty and a stated 1.5 mW each
give. The top counts each slice at the 23.5 mW of the slice's own run
(``signoff/vfpu.power.toml``) and does not analyse the slices' cells again.

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) builds a revision's views from its
routed layouts and checks them. It takes each layout as it stands and never
starts a layout stage. ``PNR_DIR`` names the revision's layouts and the views
land in ``build/handoff/REVISION``, so ``build/pnr`` gives ``base``. Times are
in ps and capacitances in fF. The corners are the kit's SS, TT and FF.

.. list-table:: Views (``build/handoff/base/README.txt``)
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/vfpu.gds``
     - Merged layout of the unit, with the slices' own layout in the cell
       ``vfpu_slice``. The register files have no layout of their own, so the
       cell ``fakeregfile_64x64`` holds only its LEF pins, the VDD and VSS
       rails among them, drawn on their metal (M4). The DSP's merge must
       replace that cell with the register file's real layout, whose pins lie
       on the same shapes.
   * - ``lef/vfpu.lef``
     - Abstract of the unit, written from the routed top with its occupied
       layers blocked.
   * - ``lib/vfpu.{SS,TT,FF}.lib``
     - Timing view of the unit at each corner, from the routed top on its
       extracted wires and the slices' own views, one corner a session, from
       the functional constraints without driving cells on the ports.
   * - ``netlist/vfpu.v``, ``netlist/vfpu_slice.v``
     - Scan-inserted netlists of both levels as routed. The top's includes
       its fill and tap cells.
   * - ``spef/{vfpu,vfpu_slice}.{SS,TT,FF}.spef``
     - Parasitics of each level on its own.
   * - ``sdc/{vfpu,vfpu_slice}.{func,shift}.{SS,TT,FF}.sdc``
     - Constraints of each level and mode. They source no file, and each
       corner has its own file because the reference latencies are written
       in as plain numbers.

The make rules check every view and write the results into the README.

* Each SDC is read back into a fresh session on the netlist and that
  corner's parasitics, and must give the same clocks, port delays and
  required time, arrival and slack at every endpoint within 0.01 ps. All 12
  passed.
* The pins of the LEF, each Liberty view and the netlist must agree by name,
  bus width and direction (2,351 pins, 11 buses, all passed).
* Every clock-to-output arc must fall from SS to TT to FF (2,264 arcs passed,
  for example ``cpl_flags[0]`` at 558.3, 399.0 and 309.5 ps).
* The merged GDS must place the slice's own layout once for each slice of the
  netlist (eight, passed).

``make handoff-fault`` shows each check failing on a damaged view: a LEF
without ``op_valid``, a fast view that is the slow one, a block with no layout
of its own and an SDC with one input delay moved by 5 ps. The results are in
``build/handoff/base/fault``.

The SDC files give no reconvergence credit on a clock path that the reference
register shares with another, so paths to the outputs time a little
pessimistically against them. The README gives the worst slack of each file
with and without that credit.

Revisions
---------

The unit comes in two revisions. ``base`` keeps opcodes 14 and 15 reserved, and
``final`` adds the ``FRECPE`` and ``FRSQRTE`` estimates on them. The final is
a patch in ``eco/`` to the slice's RTL alone, and its layouts are built on the
base's floorplan (``flow/final.mk``). ``make handoff PNR_DIR=build/pnr/final``
writes its views to ``build/handoff/final`` under the same file names, so they
replace the base's file for file. They pass the same checks as the base's
(``build/handoff/final/README.txt``), with ``cpl_flags[0]`` at 512.9, 370.7 and
290.5 ps, and the final GDS is the file that the final top's sign-off checked
(sha256 ``a2fc6d05e080``).

.. list-table:: What the final shares with the base by construction
   :header-rows: 1

   * - Item
     - How it is kept and checked
   * - Outline, 416.88 by 207.36 um
     - The final floorplan takes the base's die and core areas from the
       base's database. The ``frozen`` check of the final top's sign-off
       finds no change against the base's routed DEF.
   * - Signal pins, their layers, places and order
     - Every pin is placed at the base pin's layer and centre, and the
       floorplan stops if a port has no base pin or the counts differ. The
       ``frozen`` check finds no change of pin or pin order, and the two
       hand-off LEF files hold the same pins.
   * - Slice places and orientations
     - Taken from the base's database. The final slice keeps the base slice's
       outline, pins and register-file places. ``make final-check-floorplan``
       compares the slice and register-file places of both final levels with
       the base's, and passes.
   * - M8 and M9 straps, bump plan
     - The same grid script on the same outline. The final's sign-off reads
       ``signoff/vfpu_final.power.toml``, whose feed points equal those of
       ``signoff/vfpu.power.toml``. Only the slice's power differs.
   * - The top's netlist
     - The base's synthesized netlist (13,403 cells), placed, clocked and
       routed afresh.
   * - Chain count and scan ports
     - The same 17 chains on the same pins, with top segments of 313 or 314
       flops.

What differs is the following.

* The function of opcodes 14 and 15. In the base every enabled lane writes
  the default NaN and raises NV. In the final they return estimates, raise DZ
  for a zero operand, and with flush-to-zero off send a subnormal operand
  (and an ``FRECPE`` operand with an exponent field of 253 or 254) through
  the slice's assist, which replays the op like an FMA with a subnormal
  operand (interface specification, section Estimate ops).
* The netlists, parasitics, GDS, Liberty and SDC views, and with them timing,
  power and the clock arrival. The DSP's clock balance and timing must be
  redone with the final's views (table below).
* The chain lengths. A final slice holds 4,603 scan flops in chains of 575 or
  576 (576 in its chains 2, 5 and 7), so chains 0 to 15 hold 2,613 to 2,616
  flops and chain 16 keeps its 127. The unit holds 41,970 scan flops, and a
  full load takes 2,616 shift cycles, 26.2 us at the shift rate.
  ``make scan-shift`` passes on all chains of both final levels
  (``build/checks/final/scan_shift``).

.. list-table:: Timing, power and drop of both revisions
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Slice, setup at SS, hold at FF (estimates through the register files)
     - +94.8 ps, +7.8 ps
     - +92.1 ps, +4.2 ps
   * - Top, functional mode, setup at SS, hold at SS and FF
     - +171.0 ps, +18.8 ps, +8.4 ps
     - +214.7 ps, +17.5 ps, +10.4 ps
   * - Top, shift mode, setup at SS, hold at FF
     - +1,747 ps, +8.4 ps
     - +1,761 ps, +10.4 ps
   * - Both levels flat, functional mode, setup, hold (estimates through the
       register files)
     - +76.7 ps, +6.3 ps
     - +88.4 ps, +6.0 ps
   * - Port registers of both levels, spread at SS, FF
     - 25.9 ps, 26.1 ps
     - 22.5 ps, 16.7 ps
   * - Power at TT, slice
     - 23.52 mW
     - 23.63 mW
   * - Power at TT, top (each slice counted at)
     - 195.60 mW (23.5 mW)
     - 196.39 mW (23.6 mW)
   * - Drop VDD, slice, top, both levels added
     - 0.333%, 1.599%, 1.93%
     - 0.332%, 1.606%, 1.94%
   * - Drop VSS, slice, top, both levels added
     - 0.285%, 1.545%, 1.83%
     - 0.272%, 1.551%, 1.82%

The final's figures come from its whole sign-off runs in the release run
(``build/signoff/vfpu_slice_final.full`` and
``build/signoff/vfpu_final.full``) and from flat timing of the same layouts
(``build/pnr/final/flat``), the base's from the runs and files named above.
The final's worst drops lie at the same places as the base's, and the unit
draws about 281 mA.

.. list-table:: Clock arrival of the final, in ps
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - ``clk_core``, reference register, early to late
     - 313.9 to 365.9
     - 233.0 to 270.1
     - 187.0 to 216.9
     - ``build/handoff/final/logs/vfpu.func.*.sdc.log``
   * - ``clk_core``, reference register, mean
     - 339.9
     - 251.5
     - 201.9
     - the same
   * - ``clk_core``, mean of the top's registers
     - 345.2
     - 256.4
     - 206.5
     - final top's sign-off
   * - ``clk_core``, clock tree path arcs, min to max
     - 264.5 to 347.8
     - 206.4 to 262.0
     - 172.7 to 214.3
     - ``build/handoff/final/lib/vfpu.*.lib``
   * - ``clk_core``, port registers of both levels, min to max (mean)
     - 332.8 to 355.3 (342.7)
     - not measured
     - 193.9 to 210.6 (203.5)
     - ``build/pnr/final/flat/clock_levels.txt``
   * - ``clk_ring``, reference register, mean
     - 175.8
     - 130.8
     - 104.6
     - ``build/handoff/final/logs/vfpu.func.*.sdc.log``
   * - ``clk_ring``, clock tree path arcs, min to max
     - 139.6 to 153.4
     - 107.5 to 118.0
     - 88.0 to 96.9
     - ``build/handoff/final/lib/vfpu.*.lib``

The final's ``clk_core`` reference arrives 33 ps earlier than the base's at SS
and 16 ps earlier at FF, and its ``clk_ring`` reference 28 ps later at SS, so a
clock tree balanced for one revision does not suit the other. In the final the
``max_clock_tree_path`` arc lies 8 to 12 ps after the reference mean, the more
the faster the corner.

Spare cells, revision code and metal-only changes
-------------------------------------------------

From release 1.1 each level of both revisions holds spare cells (16 clusters
of 15 cells in a slice, 24 at the top, about 1% of the placed cells; section
Spare cells of the specification), and the ring register ``REVISION``
(``0x03``) tells which layout a part carries: ``0x10`` for the base and
``0x90`` for the final at release 1.1. Software should read it once after the
ring comes up, and after a core reset only once an access is answered OK. A
write to it is answered with error.

A later functional fix is delivered as a metal-only change on the base layers
of release 1.1. The team places no new cell and moves none. The spare gates
and flops of the nearest cluster are wired into the fix, the metal step of
``REVISION`` is stepped by moving one bit's buffer to its other tie, and only
the changed nets are routed. Such a change comes with its sign-off runs, in
which ``frozen`` holds every cell of the base layers and the clock tree to the
release, and with new GDS, SPEF and netlists of the changed levels. Its base
layers match the digests committed in ``signoff/base_layers`` at the release,
so masks of the layers below the first changed metal can be reused.

The pin and outline record of release 1.0 (``signoff/pins``) holds for 1.1 in
both revisions, so the DSP's floorplan and the slice abstract's pins do not
change. The spares change the placed cells of every level, so 1.1 needs a full
mask set once.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the first such change. ``CTRL`` resets to ``0x08``, so
flush-to-zero is on from a core reset: software that wants subnormal operands
and results must write ``CTRL`` with ``ftz`` clear after every core reset and
before its first op. ``REVISION`` reads ``0x11`` in the base and ``0x91`` in
the final, and a part that reads ``0x10`` or ``0x90`` carries the 1.1 metal
and keeps the old reset value. Nothing else at the ports or registers changes
(*Interface of kenilworth-vfpu*, section Registers).

The change moves two pins of each top onto other nets and uses no cell
(``runs/metal_change.rst``). A 1.2 part is made on the 1.1 base layers with
new masks for these layers of the top only; the slices' masks are the 1.1
masks.

.. list-table::
   :header-rows: 1

   * - Revision
     - Layers of the top that differ from 1.1
   * - base
     - M2, M3, V1, V2
   * - final
     - M2, M3, M4, V1, V2, V3

Every other layer of the top, and every layer of each slice, is the 1.1 mask
by the mask report of the release run (``scripts/mask_report.py``). The unit's
LEF and Liberty views are those of 1.1, pin for pin, and the hand-off netlist
of each revision differs from 1.1's in the two moved pins alone, so the DSP's
floorplan, timing and pattern set stand. The hand-off views are built by
``make r12-handoff`` into ``build/handoff/base_r12`` and
``build/handoff/final_r12``.

Release 1.3: the 1 GHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds a 1 GHz speed grade of the base revision. Its function is
that of the 1.2 base part, ``CTRL`` resetting to ``0x08`` included, and there
is no final part at 1 GHz. Both levels are laid out anew with ``clk_core`` at
1.000 ns on a new set of base layers, so ``REVISION`` reads ``0x20`` and the
part needs a full mask set of its own.

The 1 GHz part is a drop-in for the 850 MHz one. Its outline, LEF pins and pin
order are those of the 1.0 record (``signoff/pins``), which the ``frozen``
check of the top's sign-off holds against the rebuilt 1.2 top. The slices
stand in the same places, and the M8 and M9 straps and the bump plan are
unchanged (``signoff/vfpu_1ghz.power.toml`` has the feed points of
``signoff/vfpu.power.toml``), so the DSP's floorplan, bumps and pin
assignment stand. The port budgets outside the unit keep their values in ps,
``clk_ring`` and scan shift stay at 100 MHz, and the shift mode's 3 ns at every
port is unchanged.

What the DSP top sees differently is the following. The 1.2 figures are
those of the 1.2 release run (*Release 1.2 of kenilworth-vfpu*, section What
was run), the 1.3 figures those of the 1.3 release run (``make signoff`` at
``b480742``).

.. list-table:: The 1 GHz part against the 1.2 base part
   :header-rows: 1

   * - Figure
     - 1.2 base part
     - 1.3 part
   * - ``clk_core``
     - 850 MHz, 1,176 ps
     - 1 GHz, 1,000 ps
   * - One-period bounds of the ring crossing and of ``rst_core_n``
     - 1,176 ps
     - 1,000 ps
   * - Cycle left to the unit behind ``st_ready`` at SS (the period less
       470 ps and 35 ps of uncertainty)
     - 671 ps
     - 495 ps
   * - Slice, setup at SS, hold at FF (estimates through the register files)
     - +102.3 ps, +7.0 ps
     - +50.0 ps, +6.3 ps
   * - Slice read path from the register files, setup at SS, with the macro's
       delays scaled by the kit's spread between corners (estimate)
     - +3.6 ps
     - -48.6 ps, a miss
   * - Top, setup at SS, hold at FF
     - +150.9 ps, +12.7 ps
     - +45.6 ps, +8.6 ps
   * - Power at TT, slice
     - 23.59 mW
     - 26.83 mW
   * - Power at TT, top
     - 195.7 mW
     - 223.5 mW, 14.2% more
   * - Drop at the top
     - 1.60%
     - 1.82% (unit 2.20%)
   * - ``REVISION``
     - ``0x11``
     - ``0x20``

The register file has a typical view only, so every slack through it is an
estimate at both grades. Scaled by the spread of the kit's own flop between TT
and SS (x1.515 at its widest), the 218 ps read takes 347 ps at SS, and the read
path into E1 misses setup at 1 GHz by 48.6 ps (by 24.0 ps at the spread of the
flop's first table entry, x1.407); the 850 MHz final slice's misses by 0.1 ps
and the base slice's keeps +3.6 ps (*Register-file paths of the slices:
estimates*). A register file whose SS view is slower than 240 ps, the figure
that the constraints time, takes that time from E1.

The power rises roughly with the clock rate, since the workload is the same
per cycle. The Liberty views give the unit's timing at 1 GHz, from the new
layout on its own parasitics, so every arc differs from the 850 MHz views,
the clock tree path arcs included. The DSP's timing and clock balance must be
redone with them, with the reference latencies of the 1 GHz hand-off
(``build/handoff/1ghz/logs/vfpu.func.*.sdc.log``). The chains are stitched
anew as well, so scan patterns must be generated from the 1 GHz netlists.

``make ghz-handoff`` builds the views from the 1 GHz layouts in
``build/pnr/1ghz`` into ``build/handoff/1ghz``. It runs ``make handoff`` with
the grade's variables, which name the layouts' folder and the grade's
constraints (``constraints/vfpu_slice_1ghz.*.sdc`` and
``constraints/vfpu_1ghz.*.sdc``). The views keep the base's file, library and
cell names, so they replace the 850 MHz views file for file, and the make
rules check them as they check the base's.

``make ghz-handoff-clock-check`` then compares the clocks of every hand-off
SDC, both levels in both modes at the three corners, with the grade's
sign-off configurations. ``clk_core`` must have 1,000 ps in the functional
mode, and every clock 10 ns in the shift mode. The Liberty views carry no
clock period, only the ``minimum_period`` arc of each clock pin, and the check
requires that of ``clk_core`` to lie within 1,000 ps at every corner.
``make ghz-handoff-clock-fault`` runs the same check on the 850 MHz views of
``make handoff``, where it must fail on each functional SDC with 1,176 ps
against 1,000 ps.

The 1.3 release run built these views and the clock check passed on all 12
SDCs and the three Liberty views. The pin shapes of the unit's LEF are those
of the 1.2 hand-off LEF, all 4,787 of them, and the SHA-256 of the hand-off
GDS begins with ``b4ab8c2eaef8``.

What is not signed off
----------------------

In release 1.2 (``make signoff`` at ``7252ffa``) the two slices on their 1.1
layouts and the two changed tops give ``SIGNOFF PASS``, with every figure of
1.1 unchanged (``doc/release.rst``). The one target missed is still the final
slice's utilization. The rest of this section describes releases 1.1 and 1.0.

In release 1.1 (``make signoff`` at ``6692692``) all four levels give
``SIGNOFF PASS``, and every own check of both revisions passes. The one target
missed is the final slice's utilization (51.7% of its core against about 54%,
in ``signoff/pending``), which changes no view that the DSP team uses. The
first 1.1 run (``dd3c22d``) had failed the final top's electrical check on its
scan-enable tree; that layout was not released. The rest of this section
describes release 1.0.

The release run, ``make signoff`` at ``5e37b13`` from a clean checkout with
an empty build folder, built both revisions from their sources and ran every
step to the last. Every level of both revisions passes its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks passed
   * - ``vfpu_slice``
     - ``SIGNOFF PASS``
     - 28
   * - ``vfpu``
     - ``SIGNOFF PASS``
     - 29
   * - ``vfpu_slice_final``
     - ``SIGNOFF PASS``
     - 29, ``frozen`` among them
   * - ``vfpu_final``
     - ``SIGNOFF PASS``
     - 30, ``frozen`` among them

The top's electrical check passes in both revisions with no pin over the
kit's 320 ps of transition. The worst pin is an input of the pass-through bus's
east stage, at 270.9 ps in the base and 295.6 ps in the final at SS. DRC
passes at the top as well. The GDS merge (``flow/common/gds.py --abstract``)
now draws each register file's LEF pins on their metal, so the top's deck sees
the register files' M4 rails under the slice's M4-M5 vias, and neither top run
has an M4.W.3 marker. The deck checks a sample of windows, 177 of the top's 882
and 36 of the slice's 100, and ``signoff run --only drc --seed N`` draws others.

The base revision is signed off: both levels give ``SIGNOFF PASS`` and every
own check passes, the targets among them (``make check-targets``: 10 of 10;
the port registers of both levels lie within 25.9 ps at SS and 26.1 ps at FF
since the ECO stage balances the clock across the levels on extracted wires).

The final revision is not, for one reason.

* The final slice places at 51.7% of its core, against about 54% in the
  specification, so its target check fails (the last step of
  ``make signoff``). The estimates add 3.0% of synthesized area where about 8%
  was expected, and no cells are added to reach a size. Both final levels give
  ``SIGNOFF PASS`` and every other own check passes.

The miss stands in ``signoff/pending`` with its cause. In the release run the
final's steps synthesized the top against the final slice's views into the
base's synthesis folder, so that later steps synthesized it again and rebuilt
layouts of both tops between their sign-off and the own checks; every
rebuilt layout had the same components and nets as the one signed off, and the
make files were fixed after the release (``b3f9e04``), but no whole run has
been made on the fix (``runs/make_signoff.rst``).
