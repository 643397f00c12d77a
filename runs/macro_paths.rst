Register-file paths of the slices: estimates
============================================

``fakeregfile_64x64`` has one timing view, typical (0.7 V, 25 C): 218 ps from
``rclk`` to ``rdata_out`` at every slew and load, and 50 ps of setup and of
hold on every input. The slice's constraints time it at SS and FF with a cell
derate of 1.10 late and 0.90 early (``constraints/vfpu_slice.func.sdc`` and
the 1 GHz, shift and top files), which leaves its setup and hold times at their
typical values. Every slack of a path that starts or ends at the macros is
therefore an estimate; sign-off's slack check says so in a note. This record
gives those paths' slack at the three slices of the release runs, as
constrained and with the macro's delays scaled by the kit's own spread between
corners.

What was run
------------

* The three slice layouts, rebuilt in the work area from the sources of
  ``ce6a4a6`` at 8 threads: ``make gds-slice`` (the 850 MHz base slice, which
  the 1.2 base part carries), ``make final-layout-slice`` (the final slice of
  the 1.2 final part) and ``make ghz-layout-slice`` (the 1 GHz slice of
  release 1.3). Each matched its base-layer record
  (``signoff/base_layers/vfpu_slice.txt``, ``vfpu_slice_final.txt`` and
  ``signoff/base_layers_1ghz/vfpu_slice.txt``: every cell, wire and via), so
  they are the databases of the release runs.
* ``signoff run signoff/LEVEL.toml --only slack`` on each, for its parasitics.
  Its figures equal the release runs': setup at SS and hold at FF +102.3 and
  +7.0 ps (``vfpu_slice``), +102.0 and +6.7 ps (``vfpu_slice_final``), +50.0
  and +6.3 ps (``vfpu_slice_1ghz``).
* ``make macro-paths-all`` at ``7506d77`` (``scripts/macro_paths.tcl``,
  ``scripts/corner_spread.py``): one corner a session, on sign-off's SS and FF
  parasitics of each level and the flow's reading of the level's SDC. The
  report lines are in ``runs/macro_paths.txt``.

The spread
----------

``scripts/corner_spread.py`` reads the CLK-to-QN tables of the kit's
``DFFHQNx1`` (LVT, the slice's flop Vt) at TT, SS and FF. Over every entry of
the rise and fall tables, SS is at most 1.515 times TT and FF at least 0.703
times TT (the widest spread); at the entry of 5 ps clock slew and 1.44 fF
(40.8, 57.4 and 30.7 ps) the ratios are 1.407 and 0.754 (the point). Scaled,
the macro's read delay is derated late by the spread times the usual on-chip
variation at SS (1.515 x 1.05 = 1.591, in place of 1.10: 346.8 ps for 239.8)
and early at FF (0.703 x 0.95 = 0.668, in place of 0.90), and at SS its setup
times are derated by the spread (50 ps to 75.8 ps). Its hold times stay at
their typical 50 ps at FF, because the kit's flops give no spread that serves
to scale a hold time (their hold times at TT and FF lie within a few ps of
zero, of either sign). The output slew of the macro is not scaled.

Results
-------

Worst slack in ps. *From* is the worst path that starts at a macro's read
clock, *to* the worst that ends at a macro input (read address and enable, or
write port).

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS from, as constrained
     - scaled (widest / point)
     - Setup at SS to, as constrained
     - scaled (widest / point)
     - Hold at FF from, as constrained
     - scaled (widest / point)
     - Hold at FF to
   * - 850 MHz base
     - +110.6
     - +3.6 / +28.2
     - +252.9
     - +227.2 / +232.6
     - +149.4
     - +98.8 / +109.4
     - +27.0
   * - 850 MHz final
     - +106.9
     - **-0.1** / +24.5
     - +346.0
     - +320.2 / +325.6
     - +160.3
     - +109.6 / +120.2
     - +19.2
   * - 1 GHz
     - +58.4
     - **-48.6** / **-24.0**
     - +217.1
     - +191.3 / +196.7
     - +157.9
     - +107.2 / +117.8
     - +16.6

The worst path from the macros is a read into the E1 classification of a lane
that ends at ``e2_assist`` (``u_regfile_a`` into lane 0 at 850 MHz base,
``u_regfile_b`` into lane 0 in the final, ``u_regfile_a`` into lane 1 at
1 GHz). The worst path to the macros is a queue head or valid bit into a write
data pin at SS, and an S0 source address into a read address at FF. Hold into
the macros does not change with the read delay, so its scaled figure equals
the constrained one.

The report's worst path between any two registers is within 0.5 to 4.5 ps of
sign-off's on the same path, on its pessimistic side: +103.8 against +105.6 ps
(base, ``e3_carry`` into ``e4_leading_zeros``), +106.9 against +111.4 ps
(final, the macro path above) and +49.5 against +50.0 ps (1 GHz), and the hold
figures equal sign-off's (+7.0, +6.7, +6.3 ps).

Misses
------

A negative scaled slack is a miss. Two are listed in ``signoff/pending``:

* The 850 MHz final slice: -0.1 ps with the widest spread (+24.5 ps at the
  point), from ``u_regfile_b.u_macro/rdata_out[26]`` to
  ``u_lane0.e2_assist``. The report reads this path 4.5 ps below sign-off.
* The 1 GHz slice: -48.6 ps with the widest spread and -24.0 ps at the point,
  from ``u_regfile_a.u_macro/rdata_out[55]`` to ``u_lane1.e2_assist``. At
  1.000 ns E1 has 801 ps of logic at SS, of which the read takes 218 ps
  typical, 240 ps as constrained and 347 ps scaled.

The 850 MHz base slice keeps +3.6 ps. No constraint was changed. A real
register file's SS and FF views would settle these figures; until then the
slice's sign-off slack through the macros stays an estimate at both grades.

Not done
--------

* TT and the shift mode (10 ns) were not reported.
* The macro's output slew and its ``min_period`` and pulse-width checks on
  ``rclk`` and ``wclk`` were not scaled.
* Flat timing of the unit, which also times the slices' macro paths, was not
  rerun with the scaled delays.
