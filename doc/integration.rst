=================
Integration notes
=================

These notes are for the chip team that places ``msdd_top``. The ports and
registers are in the interface notes (Gonbad-MSDD interface), and the behaviour
in the specification (Gonbad-MSDD detector specification).

Views
=====

``make views`` builds both levels and writes their views into
``build/views/msdd_tile`` and ``build/views/msdd_top``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``LEVEL.gds``, with the SRAMs' and the tiles' layouts merged in
   * - abstract
     - ``LEVEL.lef``, blocked on Metal1 to Metal5 over the whole outline
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - netlist
     - ``LEVEL.v``, without fill cells
   * - parasitics
     - ``LEVEL.spef``, extracted at the nominal corner
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, with the port budgets resolved
       against the built tree

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
(the SRAM's fast view is at -55 C). Each timing view is written in a session
with only its own corner loaded, from constraints without driving cells, and
keeps the block's clock tree paths. The tile ``msdd_tile`` is a hardened block
inside ``msdd_top`` and needs no separate placement. Until the block is signed
off, the README says which checks are still open.

Placement and pins
==================

- The die is 2,824.32 x 1,871.10 um. Pins: the channelizer port and ``core_clk``,
  ``core_rst_n`` on the west edge; the FEC port on the east edge; the AHB port,
  scan, ``fab_clk`` and ``fab_rst_n`` on the south edge (Metal2 and Metal4).
- The block routes signals on Metal1 to Metal5. Its grid is on Metal5 and
  TopMetal1, and its supply pins are TopMetal1 straps. TopMetal2 is the chip's:
  cross the TopMetal1 pins with TopMetal2 straps to feed the block.
- The 3% static IR drop limit counts from the chip's TopMetal2 straps to any
  cell: 1.5% in the top, fed where TopMetal2 crosses its TopMetal1 pins, and
  1.5% in each tile, fed where the top's TopMetal1 crosses the tile's Metal5
  pins. The chip's own grid above TopMetal2 is outside this budget.

Clocks and resets
=================

- ``core_clk`` is 117.5 MHz. Its tree inside the block is built to an insertion
  delay of 3.9 to 4.6 ns from the pin to every flop and SRAM, tiles included,
  with at most 0.7 ns of skew. Build the channelizer's and the decoder's trees to
  4.6 ns from the chip root, as the port budgets assume.
- ``fab_clk`` is the AHB clock, 50 MHz, asynchronous to ``core_clk``.
- ``core_rst_n`` may be asserted at any time; the block synchronizes its release.
  ``fab_rst_n`` is HRESETn and must be released synchronously to ``fab_clk``.
  Either reset may be applied alone.

Test
====

``test_mode`` and ``scan_en`` are 0 in functional use and 1 for scan shift at up
to 25 MHz on both clocks. There are 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``: 0 to 11 through the tiles, 12 to 14 through the top on
``core_clk``, 15 on ``fab_clk``. In ``test_mode`` the core reset synchronizer is
bypassed, so ``core_rst_n`` acts directly.

Software
========

After both resets, every hypothesis is disabled and bursts are stored, scanned
and discarded as having no winner until software commits a configuration:

1. write ``FREQ_t_l`` for every hypothesis and ``ENABLE``;
2. write 1 to ``COMMIT``;
3. poll ``STATUS`` until ``COMMIT_BUSY`` is 0 before the next commit.

A commit holds new scans for up to about 35 us while running scans finish, and
the channelizer port may be held off meanwhile. A commit written while
``COMMIT_BUSY`` is 1 is ignored and sets ``COMMIT_IGNORED``. To read counters,
write 1 to ``SNAPSHOT``, wait for ``SNAPSHOT_BUSY`` to be 0, then read them.
