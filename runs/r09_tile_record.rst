=====================================
r09: tile sign-off with its record
=====================================

``signoff run signoff/msdd_tile.toml --record -j 4`` was run on the tile's
layout as the flow of commit ``3a599ae`` builds it (the tile's stages did not
change through ``43eb26b``). It wrote the tile's rows of ``runs/signoff.csv``.

Verdict: ``SIGNOFF PASS msdd_tile: 27 passed; not applicable: frozen, macros,
rebuilt, levels, goals, faults, record``. The whole run took 16 minutes, most of
it mutants (968 s) and DRC (981 s), which ran side by side.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func``, slow / typical / fast
     - +0.091 / +0.958 / +1.437 ns
   * - hold slack, ``func``, slow / typical / fast
     - +0.291 / +0.165 / +0.095 ns
   * - setup and hold slack, ``shift``, worst
     - +18.50 / +0.095 ns
   * - clock latency at slow, skew, slew at typical
     - 1.116 ns, 0.209 ns, 57 ps
   * - port skew
     - 0.161 ns
   * - placed cells, cell area, utilisation
     - 20,173, 299,706 um2, 64.5% of the core after the tree and repair
   * - router violations, DRC markers
     - 0, 0
   * - power of the workload, IR drop
     - 28.18 mW, 0.108% (1.29 mV)
   * - mutants, control mutants, lines, branches
     - 96.7%, 80.0%, 100%, 100%

The setup slack at slow is 0.055 ns better than r08 read on an earlier build of
the same stages. The notes of r08 still hold: DRC did not check density, max and
min RC are 1.12 and 0.88 times the nominal extraction, two compare points of
``rtl`` rest on 20,000 random cycles, and the IR drop is fed over the tile's
Metal5 pins with ideal supplies.
