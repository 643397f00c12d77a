Interface of kenilworth-vfpu
============================

This page gives everything that can be seen at the ports and registers of the
unit (``vfpu``) and of its slice partition (``vfpu_slice``). The unit executes
decoded IEEE 754 binary32 vector ops on 16 lanes. A vector register is 512 bits
wide, and lane ``l`` is bits ``[32l+31:32l]`` of it. Slice ``k`` holds lanes
``2k`` and ``2k+1``, which are bits ``[64k+63:64k]`` of a register, of
``ld_data`` and of ``st_data``.

All ports of ``vfpu`` except the ring and scan ports are synchronous to
``clk_core`` and sampled on its rising edge. Every input is captured in a
register before any logic and every output comes from a register, with one
exception: ``st_ready`` drives the store buffer's advance directly.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - --
     - north
     - Core clock, 850 MHz.
   * - ``clk_ring``
     - in
     - 1
     - --
     - north
     - Register ring clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low. Must be held low for at least three
       ``clk_ring`` cycles.
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - Ring reset, active low. Must be held low for at least three
       ``clk_ring`` cycles.
   * - ``op_valid``
     - in
     - 1
     - clk_core
     - north
     - A decoded op is offered.
   * - ``op_data``
     - in
     - 96
     - clk_core
     - north
     - The decoded op (format below).
   * - ``op_ready``
     - out
     - 1
     - clk_core
     - north
     - The op queue takes the op in this cycle if ``op_valid`` is high.
   * - ``cpl_valid``
     - out
     - 1
     - clk_core
     - north
     - One op completes. There is no back-pressure.
   * - ``cpl_tag``
     - out
     - 8
     - clk_core
     - north
     - Tag of the completing op, copied from its ``op_data``.
   * - ``cpl_flags``
     - out
     - 5
     - clk_core
     - north
     - Exception flags raised by the op over all its enabled lanes
       (bit 4 NV, 3 DZ, 2 OF, 1 UF, 0 NX).
   * - ``cpl_trap``
     - out
     - 1
     - clk_core
     - north
     - High when ``cpl_flags`` holds a flag that ``XMASK`` does not mask.
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - north
     - A ring byte is present on ``ring_in_data``.
   * - ``ring_in_data``
     - in
     - 8
     - clk_ring
     - north
     - Ring byte.
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - north
     - A ring byte is present on ``ring_out_data``.
   * - ``ring_out_data``
     - out
     - 8
     - clk_ring
     - north
     - Ring byte.
   * - ``ld_valid``
     - in
     - 1
     - clk_core
     - south
     - A 512-bit load transfer is offered.
   * - ``ld_data``
     - in
     - 512
     - clk_core
     - south
     - Load data for the oldest load op that has no data yet.
   * - ``ld_ready``
     - out
     - 1
     - clk_core
     - south
     - The load buffer takes the transfer in this cycle if ``ld_valid`` is
       high.
   * - ``st_valid``
     - out
     - 1
     - clk_core
     - south
     - Store data of the oldest store op is offered.
   * - ``st_data``
     - out
     - 512
     - clk_core
     - south
     - Store data.
   * - ``st_ready``
     - in
     - 1
     - clk_core
     - south
     - The load/store unit takes the store data in this cycle if
       ``st_valid`` is high.
   * - ``pt_in``
     - in
     - 576
     - clk_core
     - west
     - Pass-through bus of the load/store unit.
   * - ``pt_out``
     - out
     - 576
     - clk_core
     - east
     - ``pt_in`` delayed by exactly two ``clk_core`` cycles.
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - High in every test mode. Connects both resets straight to the logic,
       around their synchronizers.
   * - ``scan_in``
     - in
     - 17
     - both
     - north
     - Scan chain inputs. Chains 0 to 15 are on ``clk_core``, chain 16 on
       ``clk_ring``.
   * - ``scan_out``
     - out
     - 17
     - both
     - north
     - Scan chain outputs. Low in the RTL, connected by scan insertion.

Handshakes
~~~~~~~~~~

A transfer takes place in a cycle in which both valid and ready are high at the
rising edge of ``clk_core``. ``op_ready`` and ``ld_ready`` do not depend on
``op_valid`` and ``ld_valid`` in the same cycle. Once ``st_valid`` is high it
stays high, with ``st_data`` unchanged, until the transfer takes place or a core
reset discards it. ``op_valid`` and ``ld_valid`` may rise and fall at will.

Decoded op
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[95:88]``
     - ``tag``
     - Returned on ``cpl_tag``. The unit does not interpret it.
   * - ``[87:84]``
     - ``opcode``
     - Operation (table below).
   * - ``[83:78]``
     - ``dst``
     - Destination register.
   * - ``[77:72]``
     - ``src_a``
     - Source register A.
   * - ``[71:66]``
     - ``src_b``
     - Source register B.
   * - ``[65:60]``
     - ``src_c``
     - Source register C. A store reads the register named here.
   * - ``[59:44]``
     - ``mask``
     - Lane enables, bit ``l`` for lane ``l``. A disabled lane keeps the old
       contents of ``dst`` and raises no flags. Stores ignore the mask.
   * - ``[43:0]``
     - --
     - Reserved for the front end. Ignored.

Ops
~~~

``a``, ``b`` and ``c`` stand for the lane's values of registers ``src_a``,
``src_b`` and ``src_c``. Every arithmetic result is rounded once, in the
rounding mode of ``CTRL``.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Result per lane
     - Sources read
   * - 0
     - ``FMADD``
     - ``a * b + c``
     - A, B, C
   * - 1
     - ``FMSUB``
     - ``a * b - c``
     - A, B, C
   * - 2
     - ``FNMSUB``
     - ``-(a * b) + c``
     - A, B, C
   * - 3
     - ``FNMADD``
     - ``-(a * b) - c``
     - A, B, C
   * - 4
     - ``FADD``
     - ``a + b``
     - A, B
   * - 5
     - ``FSUB``
     - ``a - b``
     - A, B
   * - 6
     - ``FMUL``
     - ``a * b``
     - A, B
   * - 7
     - ``FCMPEQ``
     - all ones if ``a == b``, else zero (quiet)
     - A, B
   * - 8
     - ``FCMPLT``
     - all ones if ``a < b``, else zero (signaling)
     - A, B
   * - 9
     - ``FCMPLE``
     - all ones if ``a <= b``, else zero (signaling)
     - A, B
   * - 10
     - ``FCVTWS``
     - ``a`` converted to a signed 32-bit integer, rounded by ``CTRL.rm``,
       NX when inexact
     - A
   * - 11
     - ``FCVTSW``
     - ``a`` read as a signed 32-bit integer, converted to binary32, rounded
       by ``CTRL.rm``, NX when inexact
     - A
   * - 12
     - ``LOAD``
     - the op's load transfer
     - none
   * - 13
     - ``STORE``
     - no register is written; register C goes to ``st_data``
     - C
   * - 14
     - ``FRECPE``
     - base revision: reserved. Final revision: reciprocal estimate of ``a``
     - A
   * - 15
     - ``FRSQRTE``
     - base revision: reserved. Final revision: reciprocal square-root
       estimate of ``a``
     - A

The scoreboard waits only for the sources that an op reads. In the base
revision opcodes 14 and 15 are reserved: whatever the operand, ``CTRL.rm`` and
``CTRL.ftz``, they write the default NaN to every enabled lane of ``dst`` and
raise NV in each. The final revision computes the estimates described in
section Estimate ops.

Arithmetic rules
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - NaN results
     - Every NaN result is the default NaN ``0x7FC00000``. Payloads are not
       propagated.
   * - NV
     - A signaling NaN operand of an arithmetic op, an estimate or
       ``FCMPEQ``, any NaN operand of ``FCMPLT`` or ``FCMPLE``, ``inf * 0``
       in any multiply (also when ``c`` is a quiet NaN), ``inf - inf`` in an
       add, a NaN or an out-of-range operand of ``FCVTWS``, a negative
       nonzero number (finite or ``-inf``, after flush-to-zero) as the
       operand of ``FRSQRTE``, and every lane of opcodes 14 and 15 in the
       base revision.
   * - DZ
     - Never raised in the base revision. The final revision raises it for
       ``FRECPE`` and ``FRSQRTE`` of a zero.
   * - OF, NX on overflow
     - As IEEE 754: the rounded result with unbounded exponent exceeds the
       largest finite number. The result is infinity or the largest finite
       number, as the rounding mode directs. ``FRECPE`` overflows by the
       rule of section Estimate ops.
   * - UF
     - Tininess is detected after rounding. UF is raised when the result is
       tiny and inexact, or when flush-to-zero replaces a result by zero.
   * - Exact zero sums
     - ``+0`` in every mode except RDN, where it is ``-0``. Two zeros of the
       same sign sum to that sign.
   * - ``FCVTWS`` out of range
     - NaN and positive overflow give ``0x7FFFFFFF``, negative overflow
       ``0x80000000``, with NV and without NX.
   * - Compare
     - A compare raises no flag other than NV. ``-0 == +0``.

Flush-to-zero
~~~~~~~~~~~~~

With ``CTRL.ftz`` set, every subnormal binary32 operand reads as a zero of the
same sign (the integer operand of ``FCVTSW`` is not flushed), and raises no flag by itself. A
nonzero result of an arithmetic op whose exact value lies below ``2^-126`` in
magnitude (tininess before rounding, in this mode alone) is replaced by a zero
of the same sign, with UF and NX raised. So is a subnormal result of
``FRECPE``. No op is then replayed.

Rounding modes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``CTRL.rm``
     - Mode
   * - 0
     - RNE, to nearest, ties to even
   * - 1
     - RTZ, toward zero
   * - 2
     - RDN, toward minus infinity
   * - 3
     - RUP, toward plus infinity
   * - 4
     - RMM, to nearest, ties away from zero
   * - 5 to 7
     - reserved, act as RNE

The issue stage attaches the current ``CTRL.rm`` and ``CTRL.ftz`` to each op
as it issues. A ring write to ``CTRL`` applies to every op that issues after
the write has been acknowledged inside the core, and to none that issued
before it.

Estimate ops
~~~~~~~~~~~~

In the final revision ``FRECPE`` and ``FRSQRTE`` return estimates of ``1/a``
and ``1/sqrt(a)`` with an 8-bit significand, read from two seed tables of 128
entries of 7 bits. Each lane is one binary32 element, and only source A is
read. We write a finite nonzero operand as ``(-1)^s * 1.f * 2^(E-127)``. The
tables are indexed from the normalized fraction ``f'`` and exponent ``E'``:

* a normal operand has ``f' = f`` and ``E' = E``;
* a subnormal operand (``E = 0``, ``f != 0``, flush-to-zero off) with ``lz``
  leading zeros in its 23-bit ``f`` has ``f' = (f << (lz + 1)) mod 2^23`` and
  ``E' = -lz``, so that ``1.f' * 2^(E'-127)`` is exactly the operand. ``E'``
  then lies from -22 to 0.

A table is never indexed by the raw fraction of a subnormal operand.

.. list-table::
   :header-rows: 1

   * - Finite nonzero operand
     - ``FRECPE``
     - ``FRSQRTE`` (positive operands)
   * - Table index ``i``
     - ``f'[22:16]``
     - ``{E'[0], f'[22:17]}``, with ``E'`` in two's complement
   * - Result sign
     - ``s``
     - 0
   * - Result exponent field
     - ``253 - E'``
     - ``(380 - E') >> 1``, between 63 and 201
   * - Result fraction
     - ``{T_rec[i], 16'b0}``
     - ``{T_rsq[i], 16'b0}``

Each entry is the significand of the estimate at the middle of its interval,
less one, in units of 2^-7, rounded to nearest even:

* ``T_rec[i] = min(127, round(128 * (2 / (1 + (i + 0.5) / 128) - 1)))``;
* ``T_rsq[i] = min(127, round(128 * (2 / sqrt(m) - 1)))`` with
  ``j = i[5:0]``, ``m = 1 + (j + 0.5) / 64`` when ``i[6]`` is 1 (the
  unbiased exponent is even) and ``m = 2 * (1 + (j + 0.5) / 64)`` when
  ``i[6]`` is 0.

No entry's value is a tie, and none reaches 128, so the clamp never acts. The ends of
the tables are ``T_rec[0] = 127``, ``T_rec[127] = 0``, ``T_rsq[0] = 52``,
``T_rsq[63] = 0``, ``T_rsq[64] = 127`` and ``T_rsq[127] = 53``. The entries
are generated from these formulas by ``model/gen_seed_tables.c``.

Two results fall outside the normal range, both of ``FRECPE``. An operand
below 2^-128 in magnitude (a subnormal with ``lz`` of 2 or more) overflows. An
operand of 2^126 or more (``E`` of 253 or 254) gives a subnormal result. Its
fraction field is the 24-bit significand ``{1, T_rec[i], 16'b0}`` shifted
right by ``E - 252`` places (one or two), and its exponent field is zero. No
bit is lost in that shift. ``FRSQRTE`` never overflows or underflows.

.. list-table:: ``FRECPE``
   :header-rows: 1

   * - Operand ``a``
     - Result
     - Flags
   * - ±0, or a subnormal with flush-to-zero on
     - ±inf
     - DZ
   * - ±inf
     - ±0
     - none
   * - quiet NaN of either sign
     - ``0x7FC00000``
     - none
   * - signaling NaN of either sign
     - ``0x7FC00000``
     - NV
   * - subnormal below 2^-128 in magnitude, flush-to-zero off
     - overflow result of ``CTRL.rm`` (table below)
     - OF, NX
   * - from 2^-128 to below 2^126 in magnitude (a subnormal only with
       flush-to-zero off)
     - normal estimate
     - none
   * - ``E`` of 253 or 254, flush-to-zero off
     - subnormal estimate
     - none
   * - ``E`` of 253 or 254, flush-to-zero on
     - ±0
     - UF, NX

.. list-table:: ``FRECPE`` overflow
   :header-rows: 1

   * - ``CTRL.rm``
     - Positive operand
     - Negative operand
   * - RNE, RMM, 5 to 7
     - ``0x7F800000``
     - ``0xFF800000``
   * - RTZ
     - ``0x7F7FFFFF``
     - ``0xFF7FFFFF``
   * - RDN
     - ``0x7F7FFFFF``
     - ``0xFF800000``
   * - RUP
     - ``0x7F800000``
     - ``0xFF7FFFFF``

.. list-table:: ``FRSQRTE``
   :header-rows: 1

   * - Operand ``a``
     - Result
     - Flags
   * - +0, or a positive subnormal with flush-to-zero on
     - +inf
     - DZ
   * - -0, or a negative subnormal with flush-to-zero on
     - -inf
     - DZ
   * - +inf
     - +0
     - none
   * - quiet NaN of either sign
     - ``0x7FC00000``
     - none
   * - signaling NaN of either sign
     - ``0x7FC00000``
     - NV
   * - -inf, a negative normal, or a negative subnormal with flush-to-zero off
     - ``0x7FC00000``
     - NV
   * - positive normal, or positive subnormal with flush-to-zero off
     - estimate
     - none

An estimate is not a rounded result. ``CTRL.rm`` acts only on the overflow of
``FRECPE``, and NX and UF are raised only where a result is replaced (the
overflow and the flush). Flags reach ``cpl_flags`` and ``XFLAGS`` as for every
op.

For example, ``FRECPE`` of ``0x3F800000`` (1.0) is ``0x3F7F0000``
(0.99609375), ``FRSQRTE`` of ``0x40000000`` (2.0) is ``0x3F340000``
(0.703125), and ``FRECPE`` of ``0x7F7FFFFF`` is ``0x00200000`` (2^-128).

Estimate accuracy
~~~~~~~~~~~~~~~~~

Over every binary32 operand whose estimate is finite and nonzero and is
neither an overflow result nor a flushed one, the relative error against
``1/a`` and ``1/sqrt(a)`` computed in binary64 is at most the figures below.
They do not depend on ``CTRL.rm``, which acts only on overflow.

.. list-table::
   :header-rows: 1

   * - Op
     - Largest relative error
     - Where it occurs
     - Limit checked
   * - ``FRECPE``
     - 5.5847e-3 = 2^-7.484
     - normalized significand 1.9140625 (``T_rec[117] = 5``), first at
       ``0x003D4000``
     - 2^-7.4
   * - ``FRSQRTE``
     - 6.2835e-3 = 2^-7.314
     - normalized significand 1.09375 with an odd unbiased exponent
       (``T_rsq[6] = 44``), first at ``0x00000046``
     - 2^-7.3

``make -C model check-estimates`` measures these figures over all 2^32
operands and fails when an error exceeds its limit. A subnormal result of
``FRECPE`` has the same relative error as a normal one, because its shift is
exact, and flush-to-zero only takes operands out of the set.

Timing of an op
---------------

An op is accepted in cycle A. With no wait on a source, a resource or a replay,
its destination register is written at the end of cycle A+8 and ``cpl_valid``
is high in cycle A+10. An op issues at the earliest in A+1, one cycle after the
op ahead of it, and a dependent op (one that reads a destination of an earlier
op) issues at the earliest six cycles after its producer. An op that waits on
nothing but these rules completes nine cycles after it issues, and a store in
the cycle after its data is taken, once every older op has completed.

Completions leave in program order, one per cycle at most. A store completes at
the earliest in the cycle after its data is taken on the store port, and never
before an older op. A load completes after its
register is written. Opcodes 14 and 15 complete like an arithmetic op in both
revisions.

In the final revision an enabled estimate lane takes the slice's assist when
flush-to-zero is off and its operand is subnormal (either op, either sign),
or, for ``FRECPE``, when its operand has ``E`` of 253 or 254. The op is then
replayed exactly as an FMA-class op with a subnormal operand: the slice's
replay flag rises, the op is written late and in program order, and
``REPLAYk`` counts the cycles. Zeros, infinities and NaNs never take the
assist, a lane that the mask disables never does, and with flush-to-zero on no
estimate does. In the base revision opcodes 14 and 15 never take the assist.

Replayed ops
~~~~~~~~~~~~

With flush-to-zero off, an enabled lane of an FMA-class op (opcodes 0 to 6)
whose operands are neither NaNs nor infinities takes its slice's assist when
one of the values it sums is subnormal (an operand of ``FADD`` or ``FSUB``, a
factor of a nonzero product, or the addend), or when its exact result is
nonzero and below 2^-126 in magnitude. The test is made on exponents alone, so
a lane may also take it when it has no addend (or a zero one) and its product
is below 2^-124 (``FADD`` and ``FSUB`` count a as the product and b as the
addend), or when it subtracts and its larger summand is below 2^-77; no other
lane takes the assist. Every lane that takes the assist is timed by the
rules below, whatever its op.

We count from cycle W, the cycle at whose end the op would be written on the
fixed schedule (A+8 for an op that issues in A+1, and in general its issue
cycle plus seven). While the slice's full flag stays low, each slice follows
these rules on its own:

1. The assist serves one lane at a time, in program order and the lower lane
   of an op first. A lane's service begins in W+1 of its op, or in the cycle
   after the service of the lane ahead of it ends if that is later, and ends
   five cycles after it begins.
2. The slice writes an op with an assisted lane at the end of the cycle after
   the service of its last assisted lane ends. It writes any other op at the
   end of W, or of the cycle after it wrote the op ahead if that is later.
3. ``cpl_valid`` for the op is high two cycles after the last slice has
   written it, and completions stay in program order.
4. The replay flag rises in W-1 of an op with an assisted lane and falls after
   the cycle that follows the slice's last write off the fixed schedule. For
   one run of replayed ops, ``REPLAYk`` therefore grows by the last late
   write's cycle less W of the first assisted op, plus three.

While any replay flag is high, an op that reads a register with a write not yet
reported by every slice issues at the earliest two cycles after the last slice
has written it.

Ops accepted in consecutive cycles, each reading no result of another, give
the figures below. A_0 is the cycle in which the first op of the run is
accepted, and i counts the ops of the run from zero. A slice without an
assisted lane writes on the fixed schedule and its ``REPLAYk`` stays at zero.

.. list-table::
   :header-rows: 1

   * - Assisted lanes in the slice
     - Register written at the end of
     - ``cpl_valid``
     - ``REPLAYk`` added
   * - One lane of one op (either lane)
     - A_0+15
     - A_0+17
     - 10
   * - Both lanes of one op
     - A_0+21
     - A_0+23
     - 16
   * - One lane in each of n ops
     - A_0+15+6i
     - A_0+17+6i
     - 4+6n
   * - Both lanes in each of n ops
     - A_0+21+12i
     - A_0+23+12i
     - 4+12n
   * - Ops without an assisted lane right behind such a run
     - one cycle after the op ahead
     - one cycle after the op ahead
     - one for each op

For example, one ``FRECPE`` of the final revision with ``0x00600000`` in lane
0 alone, on an idle unit, is written at the end of A+15 and completes in A+17.
``REPLAY0`` counts 10 cycles and the other counters none.

Loads and stores
----------------

The n-th load transfer after reset belongs to the n-th ``LOAD`` op after
reset, in program order. A transfer may arrive before or after its op. The load
buffer holds two transfers. ``ld_ready`` is high while both entries are free
and, while one transfer is held, in every second cycle.
A ``LOAD`` op waits at issue until its data is present.

The n-th store transfer belongs to the n-th ``STORE`` op. ``st_data`` carries
the 512 bits of register C as it stood when the store issued, after every
earlier write to that register.

Register ring
-------------

The unit is one target on an 8-bit daisy-chained ring clocked by ``clk_ring``.
A frame is three consecutive bytes with ``ring_in_valid`` high on each. Frames
may follow each other without a gap. Every frame leaves on ``ring_out_*``
exactly eight ``clk_ring`` cycles after it enters, byte by byte, whether it is
forwarded or answered.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Contents
   * - 0
     - ``[7:6]``
     - Kind: 0 read request, 1 write request, 2 response OK,
       3 response error.
   * - 0
     - ``[5:0]``
     - Hops: the number of targets still to pass before the addressed one.
   * - 1
     - ``[7:0]``
     - Register address.
   * - 2
     - ``[7:0]``
     - Write data, or read data in a response.

A request whose hop count is not zero is forwarded with its hop count less one.
A request whose hop count is zero is for this unit: it is answered in place by
a response frame with the same hop count (zero) and address, carrying the read
data (or the write data of a write) and the status. A response is forwarded
unchanged.

The status is error, and the register is not accessed, when the core is in
reset (every access whose first byte enters six or more ``clk_ring`` cycles
after ``rst_core_n`` falls and more than two before the core ports open again),
when the previous access to this unit has not finished its crossing into the
core (accesses closer than 16 ``clk_ring`` cycles may meet this), when the
address is not in the register table, or when a write addresses the read-only
``REVISION``. An access whose first byte enters within two ``clk_ring`` cycles
before or five after the core ports open may be answered either way, and every
later one is served. An error response carries zero as data. A write answered
OK has been applied in the core; a write answered with an error has not, and
never will be.

A ring reset alone idles ``ring_out_valid`` from the third ``clk_ring`` edge
that samples it low, drops the frames in flight and leaves the core registers
and the computation as they are. A write in a dropped frame may or may not have
been applied. After the reset the unit takes a frame only from a first byte
that enters at the third ``clk_ring`` edge that samples ``rst_ring_n`` high or
later, and that follows a cycle with ``ring_in_valid`` low, so a frame that
straddles the end of the reset is dropped whole.

Registers
~~~~~~~~~

All registers are 8 bits wide and live in the ``clk_core`` domain. A core reset
returns them to their reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - ``0x00``
     - ``CTRL``
     - ``[2:0]`` rm, ``[3]`` ftz
     - RW
     - ``0x08``
     - Rounding mode and flush-to-zero for ops that issue later.
       Bits ``[7:4]`` read as zero. The reset value was ``0x00`` in
       releases 1.0 and 1.1.
   * - ``0x01``
     - ``XMASK``
     - ``[4:0]``
     - RW
     - ``0x1F``
     - Exception masks. A flag whose mask bit is clear sets ``cpl_trap``,
       by the mask as it stands when the op completes. Bits ``[7:5]``
       read as zero.
   * - ``0x02``
     - ``XFLAGS``
     - ``[4:0]``
     - RW1C
     - ``0x00``
     - Sticky flags: the OR of ``cpl_flags`` of every completion. Writing
       a one clears that bit. A flag raised in the same cycle stays set.
       Bits ``[7:5]`` read as zero.
   * - ``0x03``
     - ``REVISION``
     - ``[7]`` revision, ``[6:4]`` release, ``[3:0]`` step
     - R
     - see below
     - Which layout the part carries: the revision (0 base, 1 final), the
       set of base layers (1 for the 850 MHz parts, 2 for the 1 GHz part)
       and the metal step. The codes of each release are listed below.
   * - ``0x10 + 2k``
     - ``REPLAYk_LO``
     - ``[7:0]``
     - R, W clears
     - ``0x00``
     - Low byte of slice k's replay counter: cycles in which slice k's
       replay flag was high, saturating at ``0xFFFF``. Reading it copies
       the high byte into a holding register.
   * - ``0x11 + 2k``
     - ``REPLAYk_HI``
     - ``[7:0]``
     - R, W clears
     - ``0x00``
     - The high byte held by the last read of ``REPLAYk_LO``.
   * - ``0x20``
     - ``FULLSTALL_LO``
     - ``[7:0]``
     - R, W clears
     - ``0x00``
     - Low byte of the count of cycles in which the op at the head of the
       queue is held by a full flag and by no other issue rule, saturating
       at ``0xFFFF``. Reading it copies the high byte into a
       holding register.
   * - ``0x21``
     - ``FULLSTALL_HI``
     - ``[7:0]``
     - R, W clears
     - ``0x00``
     - The high byte held by the last read of ``FULLSTALL_LO``.

A write to any byte of a counter clears the whole counter and its holding
register.

``REVISION`` is read-only and holds no state, so a core reset does not change
it. A write to it is answered with error status and zero data and changes
nothing, as a write to an address outside the table. A read during a core
reset is answered with error status, as every access then is, and the first
read answered OK after the reset returns the code. A metal-only change of a
layout steps the metal step by one, so two parts with the same revision and
release field but a different step carry different metal layers. A layout on
new base layers steps the release field, which counts the sets of base layers
made, and starts again at metal step 0. Release 1.0 has no ``REVISION``, and a
read of ``0x03`` there is answered with error status.

.. list-table::
   :header-rows: 1

   * - Release
     - ``clk_core``
     - Revision
     - Base layers
     - Metal step
     - ``REVISION``
   * - 1.1
     - 850 MHz
     - base
     - 1
     - 0
     - ``0x10``
   * - 1.1
     - 850 MHz
     - final
     - 1
     - 0
     - ``0x90``
   * - 1.2
     - 850 MHz
     - base
     - 1
     - 1
     - ``0x11``
   * - 1.2
     - 850 MHz
     - final
     - 1
     - 1
     - ``0x91``
   * - 1.3
     - 1 GHz
     - base
     - 2
     - 0
     - ``0x20``

Release 1.2 is a metal-only change of both 1.1 layouts. It changes the reset
value of ``CTRL``, so that flush-to-zero is on from a core reset, and nothing
else in the function. Between two parts of one revision with metal steps 0
and 1, only the entries below differ. Every port and every other register
behaves the same, and so does every op after a write of ``CTRL``.

.. list-table::
   :header-rows: 1

   * - Seen at
     - Metal step 0 (1.1)
     - Metal step 1 (1.2)
   * - ``CTRL`` after a core reset
     - ``0x00`` (RNE, flush-to-zero off)
     - ``0x08`` (RNE, flush-to-zero on)
   * - Ops after a core reset and before the first write of ``CTRL``
     - Computed with flush-to-zero off. An op that needs the assist is
       replayed, completes late and counts in ``REPLAYk``.
     - Computed with flush-to-zero on, so subnormal operands read as zero,
       tiny results are flushed and no op is replayed.
   * - ``REVISION``
     - ``0x10`` base, ``0x90`` final
     - ``0x11`` base, ``0x91`` final

Software that needs subnormal operands and results writes ``CTRL`` with
``ftz`` clear after every core reset, before its first op, and then sees the
same results and timing on both steps.

Release 1.3 is a 1 GHz speed grade of the base revision. Its function is that
of the 1.2 base part, ``CTRL`` resetting to ``0x08`` included, and its ports,
pins and cycle timing are the same, with ``clk_core`` at 1 GHz. Its layout is
new, on the second set of base layers, so ``REVISION`` reads ``0x20``. There
is no final part at 1 GHz.

Resets
------

Each reset input is synchronized in its own domain by three flip-flops. With
``test_mode`` high the reset inputs act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Counting from the first ``clk_core`` edge that samples the reset
       low, ``op_ready``, ``ld_ready``, ``st_valid`` and ``cpl_valid`` are
       low after the third edge, one cycle before the top's logic is reset
       at the fourth and the slices' at the fifth. After the release, the
       top's logic runs from the fourth edge that samples the reset high,
       and the ports open after it, so the first transfer can take place
       at the fifth. Until the ports close, ops accepted before the reset can
       still complete and hand over store data; the front end ignores
       completions from the fall of ``rst_core_n`` on. Then ops in flight,
       load data held and store data not yet taken are discarded without
       completions. ``CTRL``, ``XMASK``, ``XFLAGS`` and the counters return
       to their reset values. Ring accesses are answered with error status.
       The pass-through bus is not affected.
   * - ``rst_ring_n`` alone
     - Ring frames in flight are dropped and ``ring_out_valid`` is low until
       the reset has ended. A write in a dropped frame may or may not have
       been applied. The core registers keep their values, and ops go on
       with them.

Integration rules for a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because load transfers are matched to load ops by count, the load/store unit
must cancel every load transfer that belongs to an op accepted before the core
reset, before ``ld_ready`` rises again after it. In the same way, the front end
must treat every op accepted before the reset as discarded. This includes the
ops and load transfers taken in the two or three cycles between the assertion
of ``rst_core_n`` and the closing of the ports. Until the ports close, ops
accepted before the reset can still complete and hand over store data; the
front end ignores completions from the fall of ``rst_core_n`` on. The register
file is not reset, so its contents after a core reset are unknown until
written. A transfer offered in any cycle in which the port's ready is
low is not taken, so offering traffic through a reset is harmless.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two writes to one register in flight
     - Allowed. Each slice writes them in program order, so the register ends
       with the younger result.
   * - An op reads a register that an older op writes
     - It reads the older op's result. The issue stage holds it until the
       value is in the register file.
   * - An older op reads a register that a younger op writes
     - The older op reads the old value. Reads happen in program order,
       before any younger write.
   * - Read during write on one macro address
     - Never happens: the issue rules keep a read of a register from the edge
       that writes it. The macro model drives unknown read data if it does.
   * - Load write against an arithmetic write to one register
     - Both are writes and follow program order.
   * - Store against writes to its register
     - The store reads the value left by every older write and by no younger
       one. It reads through the third macro.
   * - Ring write to ``CTRL`` against ops in flight
     - Ops already issued keep the mode they issued with. The order between
       the write and an op that issues in the cycles around the write's
       acknowledgement is free; every op that issues after the ring response
       frame has left uses the new value.
   * - Ring write to ``XFLAGS`` against a completion
     - A flag set by a completion in the same cycle as the clearing write
       stays set.
   * - Ring access during a core reset
     - Answered with error status, and not applied.
   * - Ring access during a ring reset
     - The frame is dropped. A write in a dropped frame may or may not have
       been applied.
   * - ``st_ready`` low
     - ``st_valid`` and ``st_data`` hold. Store ops keep issuing while the
       store buffer has a free entry, and the completion table fills.
       Completions of younger ops wait behind the store's completion.
   * - Load data arriving before its op
     - Held in the load buffer, at most two transfers.

Slice partition ports
---------------------

``vfpu_slice`` is hardened once and placed eight times. Every input is driven
by a register of the top and every output comes from a register of the slice.
All pins lie on the south edge of the slice in R0, the edge that faces the
spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's core reset
       synchronizer. The slice registers it once more before use.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, each behind a lockup latch. Low in the RTL.
   * - ``iss_valid``
     - in
     - 1
     - An op is broadcast in this cycle.
   * - ``iss_opcode``
     - in
     - 4
     - Opcode.
   * - ``iss_dst``, ``iss_src_a``, ``iss_src_b``, ``iss_src_c``
     - in
     - 6 each
     - Register numbers.
   * - ``iss_mask``
     - in
     - 2
     - Enables of the slice's two lanes (bits ``2k+1`` and ``2k`` of the
       op's mask).
   * - ``iss_rm``, ``iss_ftz``
     - in
     - 3, 1
     - Rounding mode and flush-to-zero attached at issue.
   * - ``iss_ld_data``
     - in
     - 64
     - The slice's 64 bits of a ``LOAD`` op's transfer, valid with it.
   * - ``replay``
     - out
     - 1
     - Replay flag: high while the slice's writes may be off the fixed
       schedule.
   * - ``full``
     - out
     - 1
     - Full flag: the top must not issue in a cycle in which it is high.
   * - ``rpt_valid``
     - out
     - 1
     - Write report: the slice has written one register, in program order.
       Every op but a store gives exactly one report in each slice, also
       when both of the slice's lanes are disabled.
   * - ``rpt_flags``
     - out
     - 5
     - The reported op's flags, OR of the slice's enabled lanes.
   * - ``sto_valid``
     - out
     - 1
     - The slice's 64 bits of a store's data, one per ``STORE`` op in
       program order.
   * - ``sto_data``
     - out
     - 64
     - Store data.

Schedule seen at the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An op broadcast in cycle t (``iss_valid`` high in t, captured at the end of t)
reads the register file at the end of t+1 and, with the slice on its fixed
schedule, writes it at the end of t+6, and ``rpt_valid`` is high in t+7. A
store's ``sto_valid`` is high in t+3 on the fixed schedule. Off the fixed
schedule the slice writes by the rules of section Replayed ops, with W = t+6,
and ``rpt_valid`` is high in the cycle after the write.

The slice registers ``rst_n`` once more, so its logic is reset from the second
``clk_core`` edge that samples ``rst_n`` low. From the cycle after that edge,
``sto_valid``, ``rpt_valid``, ``replay`` and ``full`` are low, also when a
store or another op was in flight, and they stay low until an op broadcast
after the reset reaches them. Only in the cycle after the first edge can they still show an op
broadcast before the reset. The slice takes a broadcast again at the second
edge that samples ``rst_n`` high.

``full`` seen high in cycle u means that the top broadcasts nothing in cycle
u+1. At most two ops broadcast in cycles u-1 and u after the flag rose arrive
behind it, and the slice's two-entry skid buffer takes them. ``replay`` rises
at the end of the E3 stage of the first op that needs the assist, so the top
sees it in the cycle in which a dependent of that op could first issue.
