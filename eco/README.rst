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

Release 1.2
-----------

Release 1.2 is a metal-only change of both revisions. ``CTRL`` resets to
``0x08``, so flush-to-zero is on from a core reset, and the metal step of
``REVISION`` goes from 0 to 1 (``0x11`` in the base, ``0x91`` in the final).
The frozen sources stay as they are, so ``make`` still builds release 1.1 from
them, and the changes of 1.2 are three more patches. ``make r12-src`` applies
them to a copy of ``rtl/``, ``tb/``, ``tests/cases/``, ``designs/`` and
``model/`` in ``build/r12/src/``. ``make r12-final-src`` makes the same copy in
``build/r12/final/src/`` and applies ``final.patch`` and ``final_tb.patch``
before them. Both copies are redone only when an input changes in content, and
a patch that does not apply exactly leaves no copy behind, as with
``final-src``. The design files ``designs/vfpu_r12.json`` and
``designs/vfpu_final_r12.json`` and the sign-off configurations
``signoff/vfpu_r12.toml`` and ``signoff/vfpu_final_r12.toml`` point into the
copies. Their testbench reads the cases of its own copy, which the design file
names in the bench's define ``VFPU_CASES``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``r12.patch``
     - The top's RTL: the reset value of ``ctrl_ftz`` in
       ``rtl/vfpu_config_regs.v`` and ``REVISION_STEP`` in ``rtl/vfpu.v``.
   * - ``r12_tb.patch``
     - The testbench expects ``0x08`` from ``CTRL`` after a core reset and
       metal step 1 in ``REVISION``, and its programs that need the assist
       write ``0x00`` to ``CTRL`` after their first loads. It adds the checks
       of the change: ops flushed before the first write of ``CTRL`` and
       replayed after it (``+test=timing``), and a core reset among replayed
       ops that turns flush-to-zero on again (``+test=reset_core``). It reads
       the cases from the folder that ``VFPU_CASES`` names, ``tests/cases``
       unless it is set.
   * - ``r12_cases.patch``
     - The case generator (``model/gen_cases.c``) starts every case from
       ``CTRL`` at ``0x08``. The four cases that run their first ops with
       flush-to-zero off (``subnormal``, ``dependency``, ``loadstore`` and
       ``estimate_subnormal``) write ``0x00`` to ``CTRL`` after their first
       loads. Their ``.prog.hex`` files gain that one step, and no expected
       completion or store changes.
   * - ``r12.mk``
     - The make targets below, read by the top ``Makefile``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``r12-src``
     - The base sources with the 1.2 patches.
   * - ``r12-final-src``
     - The final revision's sources with the 1.2 patches.
   * - ``r12-cases``
     - The generator of each copy, built from the copy, must write exactly
       the copy's cases. With ``r12-cases-fault`` the same comparison
       against the 1.1 cases must fail.
   * - ``r12-bench-fault``
     - The 1.2 testbench's ring run on the copy's RTL with ``ctrl_ftz``
       resetting to 0, as in 1.1. It must fail on its first read of
       ``CTRL``.

The lines that 1.2 changes in ``vfpu.v`` and ``vfpu_tb_build.svh`` lie next
to ``REVISION_FINAL``, which the final revision's patches change. A 1.2 hunk
with the usual three lines of context would then not apply to the final's
copy with fuzz 0. The 1.2 patches are therefore written with one line of
context (``diff -U1``), and the hunks of ``vfpu_tb_build.svh`` with none
(``diff -U0``). They are written against the base files like the final's, and
each must apply to both copies.

Release 1.3
-----------

Release 1.3 is the base revision laid out anew at 1 GHz, on base layers of
its own. Its function is that of the 1.2 base, and only the code of
``REVISION`` changes, to ``0x20`` (release field 2, metal step 0). ``make
r13-src`` makes a copy of ``rtl/``, ``tb/``, ``tests/cases/``, ``designs/``
and ``model/`` in ``build/r13/src/`` and applies the 1.2 patches and then the
two below, by the rules of ``r12-src``. The design files
``designs/vfpu_slice_1ghz.json`` and ``designs/vfpu_1ghz.json`` and the
sign-off configurations ``signoff/vfpu_slice_1ghz.toml`` and
``signoff/vfpu_1ghz.toml`` point into the copy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``r13.patch``
     - ``REVISION_RELEASE`` 2 and ``REVISION_STEP`` 0 in ``rtl/vfpu.v``.
   * - ``r13_tb.patch``
     - The one line of ``tb/vfpu_tb_build.svh`` that gives the expected
       code, ``{REVISION_FINAL, 3'd2, 4'd0}``. The rest of the testbench and
       the cases are those of 1.2.
   * - ``r13.mk``
     - The make targets below, read by the top ``Makefile``.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``r13-src``
     - The base sources with the 1.2 and 1.3 patches.
   * - ``r13-tb-patch-check``
     - ``scripts/tb_patch_check.py`` on the bench and cases of the 1.3 and
       1.2 copies, which must differ in that one line alone. With
       ``r13-tb-patch-fault`` the check runs on a copy with a second changed
       line and must fail.
   * - ``r13-bench-fault``
     - The 1.3 testbench's ring run on the copy's RTL with the release field
       left at 1. It must fail at its read of ``REVISION``.
   * - ``r13-slice-bench``
     - The slice's own testbench on the 1.3 copy.
