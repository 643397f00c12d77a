Final revision
==============

The final revision adds ``FRECPE`` and ``FRSQRTE`` on opcodes 14 and 15. The
RTL in ``rtl/`` stays the frozen base, so the final revision is kept as patches
that ``make final-src`` applies to a copy of ``rtl/``, ``tb/``,
``tests/cases/`` and ``designs/`` in ``build/final/src/``. The copy is redone
only when one of its inputs changes in content, and a patch that does not apply
exactly leaves no copy behind. The design files ``designs/vfpu_slice_final.json``
and ``designs/vfpu_final.json`` and the sign-off configurations
``signoff/vfpu_slice_final.toml`` and ``signoff/vfpu_final.toml`` point into
the copy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``final.patch``
     - The slice's RTL: the estimates in the lane and the assist, the
       intermediate widened by two bits that name an estimate and its kind,
       and the seed tables ``rtl/vfpu_estimate_tables.vh``. In the top's RTL,
       the revision bit of ``REVISION`` (1 for the final).
   * - ``final_tb.patch``
     - The testbench's model of both ops (``tb/vfpu_tb_estimate.svh``), so
       that the programs the testbench writes itself expect the final
       results. Its random traffic and its timing and ring runs use opcodes
       14 and 15. It also sets the revision under test, so that the
       testbench expects ``0x90`` from ``REVISION`` and estimate lanes that
       take the assist.
   * - ``estimate_tables.py``
     - Generator of ``rtl/vfpu_estimate_tables.vh``. The copy of that file in
       ``final.patch`` is its output, which ``make final-tables`` checks.
   * - ``final.mk``
     - The make targets below, read by the top ``Makefile``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``final-src``
     - The patched copy of the sources.
   * - ``final-tables``
     - The seed tables in the copy against their generator, and with
       ``final-tables-fault`` against a table with one entry changed, which
       must fail.
   * - ``final-synth``
     - Synthesis of the final slice by the base's rule, into
       ``build/final/synth/vfpu_slice``.
   * - ``final-unit``
     - The estimate unit bench (``tests/unit/estimate``) on the final slice.
   * - ``final-unit-fault``
     - The same bench on an assist that indexes the tables by the raw
       fraction of a subnormal operand, which must fail.

How the estimates are computed
------------------------------

A lane sends the operand of an estimate down E2 and E3 as the addend of an
empty product, the way a conversion to integer travels. E4 then finds it as it
was unpacked, with the hidden bit at window bit 75 and the biased exponent as
the window's, looks up the 7-bit seed and packs
``{sign, exponent, seed, 16'b0}``. A normal operand with a normal result
therefore writes and completes on the FMA's schedule. Zeros, infinities and
flushed results are packed in E4 as well, and NaNs and negative ``FRSQRTE``
operands take the lane's NaN path.

With flush-to-zero off, a subnormal operand of either op and either sign, and
an ``FRECPE`` operand with a biased exponent of 253 or 254, go to the assist
like an FMA with a subnormal operand. A negative subnormal ``FRSQRTE`` operand
is replayed too and gets its default NaN and NV in the assist, so that every
subnormal operand follows one replay rule. The intermediate is the operand in
the lane's usual form,
so the assist's leading-zero count and left shift normalize it. The assist
indexes its own copy of the tables with the normalized fraction and the
parity of the corrected exponent, and puts ``{1, seed, 16'b0}`` with the
estimate's exponent in place of the normalized sum. Its right shift then gives
the subnormal results of ``FRECPE`` (one or two places, exactly), and its pack
gives the overflow of tiny operands by rounding mode.

Changing the patches
--------------------

Edit a copy of the base files and write the patch with paths from the
repository's root, for example ``diff -ruN a/rtl b/rtl > eco/final.patch`` with
``a`` the base and ``b`` the edited copy. ``make final-src`` then applies it.
