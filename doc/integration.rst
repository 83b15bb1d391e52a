=================
Integration notes
=================

These notes are for the chip team that places ``msdd_top``, the Gonbad-MSDD
detector: one hard block of 2,824.32 x 1,871.10 um on IHP SG13G2, with six
``msdd_tile`` blocks and eight 512x32 SRAMs inside, clocked at 117.5 MHz on
``core_clk`` and 50 MHz on ``fab_clk``. The ports and registers are in the
interface notes (Gonbad-MSDD interface), and the behaviour in the
specification (Gonbad-MSDD detector specification).

These notes describe release 1.6, r39: ``make signoff RECORD=--record``
at commit ``99ac658`` from an empty build folder, which rebuilt the
databases of r38 (release 1.5, commit ``72cfe81``) byte for byte and
wrote the same sign-off figures, so figures that name r38 hold for r39.
Release 1.6 changes no RTL and adds the shortest fabric reset
(`Resets`_). Both levels pass the
sign-off command (tile SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30
passed), and every one of the project's own checks passes, the strict
antenna deck included; release bars: tile pass (29 passed); top
pass (31 passed). The AHB inputs have no hold margin at fast beyond the
50 ps uncertainty. Sign-off reads +0.004 ns at ``ahb_haddr[5]``, short of
the 0.03 ns of hold margin that release 1.4 aimed at (see `Port budgets`_
and `Open and not checked`_).

r38's tile is that of r34 (release 1.4), and its views give the same
pins. The top's layout is new since r34. Its RTL changed (the
counters' snapshot registers have no reset, and a ``snap_valid`` flag is
synchronized to ``fab_clk``), its route stage leaves global-route
overflow to the detailed router (0 violations after detailed routing),
and a new flow stage after the ECO, ``window``, put a ``sg13g2_buf_8``
beside the one tile or SRAM input over its slew limit
(``u_tile3/bc_start``) and moved the clock root delay chain. The top's
pins are where r34 had them.

Every figure names the run it comes from. r38's tile ``final.odb`` is
r34's byte for byte (md5 ``9b5bb643``), as r34's was r30's, r31's and
r33's, and its sign-off wrote the same figures as r34's and r09's, so
rows that name r34 or r09 hold for r38's tile. Other rows that name an
earlier run give figures that r38 did not measure again.

Views
=====

``make views`` builds both levels to GDS and writes their views into
``build/views/msdd_tile`` and ``build/views/msdd_top``. The corners are
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` of the standard
cells, with the SRAM's views of the same names (its fast view is at -55 C).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - how it is made
   * - layout
     - ``LEVEL.gds``
     -
     - the finish stage streams the final DEF through KLayout and merges in
       the cells' layouts, at the top also the SRAMs' and the tile's
       (``build/flow/msdd_tile/final.gds``)
   * - abstract
     - ``LEVEL.lef``
     -
     - the abstract stage writes ``write_abstract_lef -bloat_occupied_layers``,
       widens every obstruction to the outline (Metal1 to Metal5 for the
       tile, Metal1 to TopMetal1 for the top, pins included) and gives each
       signal pin its antenna gate and diffusion areas (see `Antennas`_)
   * - netlist
     - ``LEVEL.v``
     -
     - the finish stage writes it without fill cells; the top's netlist
       instantiates ``msdd_tile`` and the SRAMs as cells
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - slow, typical, fast
     - the abstract stage runs ``write_timing_model`` once per view, each in
       an OpenROAD session with only that corner's libraries loaded (cells,
       and at the top the SRAM's and the tile's of the same corner); the
       typical view is timed on the nominal extraction, the slow and fast
       views on the extraction scaled as sign-off scales it (1.12 at slow,
       0.88 at fast), the slow one with its data inputs at 0.5 ns of slew,
       and at the top on the tile's views of the same kind; the slow and
       fast views' input constraints are then raised for the 5% derates
       (see below)
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - slow, typical, fast
     - the finish stage extracts the routed layout with the kit's
       ``rcx_patterns.rules``, which hold nominal values only; ``make views``
       writes the nominal extraction as the typical SPEF, and scales its
       ``*C_UNIT`` by 1.12 for the slow and by 0.88 for the fast SPEF, as
       sign-off does
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``func``, ``shift``
     - ``make views`` reads each mode's SDC from ``constraints/`` on the
       final database with the slow libraries and the SPEF, and writes it
       back with ``write_sdc`` with every value resolved

Points to note about these views:

- Each timing model is written from the flow's constraints (``LEVEL.sdc``, at
  the functional periods) without ``set_driving_cell``, since the driving cell
  of the clock port would otherwise be counted into every arc. The models keep the block's clock tree,
  so a clock-to-output includes the insertion delay below.
- The slow and fast models read the SPEF of their corner, the nominal
  extraction with its capacitance times 1.12 and 0.88, as sign-off times
  those corners. The slow model is written with every data input driven at
  0.5 ns of slew, the fast one with ideal inputs, and both give every data
  input a ``max_transition`` of 0.5 ns: a model's constraints are scalars
  for the input slew it was written at, and the chip must drive these
  inputs within that limit. For the tile's ``core_rst_n`` the slow model
  gives a setup constraint of 2.811 ns, where one from the scaled
  extraction with an ideal input gives 2.624 ns and one from the nominal
  extraction 2.491 ns (probes in r27). The slow model's hold constraints are
  those of a 0.5 ns input, optimistic for faster inputs; hold binds at fast.
- ``write_timing_model`` leaves the constraints' 5% derates out of a model.
  The chip's own derates apply to the model's delay arcs (clock to output,
  clock tree) as to any cell's, but not to its setup and hold constraints,
  so the abstract stage raises each input's setup and recovery constraints,
  and its hold and removal constraints, by what the derates take from the
  slack of its worst path inside the block. Without this the top's slow
  model read the channelizer inputs' setup 0.322 ns better than the routed
  top (r32). Apply the SDC's derates (``set_timing_derate -early 0.95
  -late 1.05`` on cells and nets) to the block's model as to the chip's own
  cells.
- A model keeps one clock-to-output arc per output and edge, that of the
  longest path, and uses it for hold too. Where an output has several paths
  its hold is optimistic: ``ahb_hrdata[9]`` by 3.3 ns at slow (r32), and
  ``ahb_hrdata[8]`` by 4.632 ns at slow in r38's view check. A
  flat analysis with ``LEVEL.v`` and the SPEF gives the real figure.
- ``make own-checks`` compares ``msdd_top.lef`` with the final database
  pin by pin, and times each sign-off model around one instance against
  the routed top on its own extraction, port group by port group
  (``scripts/view_check.py``, see `Open and not checked`_ for the result).
- The abstract stage also writes views from the nominal extraction with
  ideal inputs at every corner (``LEVEL_slow.lib`` and so on in the build
  folder): the top's stages up to the route place and route with the
  tile's nominal views, since a top built on the scaled ones overflowed its
  first global route (r26), and its ECO stage and sign-off time it with the
  sign-off views. ``make views`` hands off the sign-off views.
- The top's SPEF stops at the tiles' pins. A flat analysis reads the tile's
  SPEF of the same corner once for each of ``u_tile0`` to ``u_tile5``.
- The resolved SDC counts each port budget from a register of the built
  tree (``-reference_pin``), which is why it is written on the final database
  (see `Port budgets`_). It names instances of ``LEVEL.v`` and suits no other
  netlist.

Placement and pins
==================

- The die is 2,824.32 x 1,871.10 um. The channelizer port, ``core_clk`` and
  ``core_rst_n`` are on the west edge and the FEC port on the east edge, all on
  Metal3. The AHB port, scan, ``fab_clk`` and ``fab_rst_n`` are on the south
  edge, all on Metal2 in r38.
- The block routes signals on Metal1 to Metal5. Its grid is on Metal5 and
  TopMetal1, and its supply pins are TopMetal1 straps. TopMetal2 is the chip's.

Antennas
========

Each signal pin of ``msdd_top.lef`` and ``msdd_tile.lef`` carries the
antenna areas behind it, in the form of the kit's cell LEF, on the pin's
layer: ``ANTENNAGATEAREA`` (oxide model ``OXIDE1``) is the gate area of the
cell inputs on the pin's net inside the block, and ``ANTENNADIFFAREA`` the
diffusion area of the cell outputs and antenna diodes on it, each summed
over the net in um2. An output pin has the diffusion of its driver, and an
input pin the gates it reaches and any diode beside them. The block's own
wires up to the pin are left out (no ``ANTENNAPARTIALMETALAREA``); the
block's antenna check covers them. The chip's router and antenna check
should therefore judge a net into ``msdd_top`` by the chip's wires on it
against these areas, with the kit's ratio rules, as for a standard cell.

29 of the top's 222 pins carry none: AHB inputs that no logic reads
(``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``), whose nets end at the pin.
In the tile only ``test_mode`` carries none, for the same reason.

Inside the top the router and sign-off read the tile's values, and every
tile input and every top gate that a tile drives also has a diode beside
it, because the top's wires and the tile's add up on those nets in the
GDS. A stricter copy of the kit's antenna deck on the top's GDS
(``scripts/strict_antenna.py``) judges the flat nets; its figure is in
`Open and not checked`_.

Supply
======

The block's supply pins are upright TopMetal1 straps of ``VDD`` and ``VSS``,
2.2 um wide, that run over the whole core. The chip feeds the block through
horizontal TopMetal2 straps that cross these pins, with a TopVia2 array at every
crossing of the same net. The block's sign-off assumes this TopMetal2 grid,
which we ask of the chip:

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - straps
     - ``VDD`` and ``VSS`` alternating, horizontal, over the whole width of the
       block
   * - width
     - at least 10 um
   * - pitch of each net
     - 150 um
   * - position
     - ``VDD`` centres at 37.5 + 150k um and ``VSS`` centres at 112.5 + 150k um
       above the block's lower edge
   * - connection
     - TopVia2 at every crossing with a TopMetal1 pin of the same net

More TopMetal2 straps of the same nets, joined at their crossings too, can only
lower the drop.

The TopMetal1 straps have a pitch of 72.96 um for each net, with ``VSS`` 25.92
um and ``VDD`` 62.40 um from the block's left edge. That pitch is the step from
one tile column to the next (948.48 um) divided by 13, so all six tiles see the
same straps over their Metal5 pins, and a strap sits in the middle of each
channel between tiles. The power grid stage derives it from the tile placement.
The grid generator also adds short TopMetal1 straps beside the SRAM clusters
and in the channels. They are pins as well, and the chip's straps cross them
like the others.

IR drop
-------

The static IR drop limit of 3% counts from the TopMetal2 crossings to any cell.
It is shared as 1.5% for the top and 1.5% for each tile, and each level's
analysis is fed only where its supply enters it:

- the top at the crossings of the TopMetal2 grid above with its TopMetal1 pins;
- the tile at the crossings of the top's TopMetal1 straps with its Metal5 pins
  (12 ``VDD`` straps over 16 pins and 13 ``VSS`` straps over 17 pins).

``scripts/supply_sources.py`` writes both sets of points from the top's database
into ``signoff/msdd_top.sources.toml`` and ``signoff/msdd_tile.sources.toml``.
It fails when the tiles see different straps or when the committed points
differ from the database.

.. list-table::
   :header-rows: 1

   * - level
     - fed at
     - drop ``VDD`` / ``VSS``
     - over the whole pins
     - run
   * - tile
     - 192 ``VDD`` and 221 ``VSS`` crossings with the 72.96 um TopMetal1 straps
     - 0.110% (1.32 mV) / 0.088% (1.06 mV)
     - 0.108% / 0.086% (commit ``c00e8bc``, layout r09)
     - r34
   * - top
     - 502 ``VDD`` and 482 ``VSS`` crossings of a chip TopMetal2 grid of
       10 um straps at 150 um with the top's TopMetal1 straps
       (``signoff/msdd_top.sources.toml``)
     - 0.180% (2.16 mV) / 0.181% (2.17 mV)
     - r19: 0.175% / 0.164%
     - r38

Together the two levels take at most 0.29% of the 3% (0.110% in the tile,
r34, and 0.181% in the top, r38). Most of the top's drop lies in
Metal1 to Metal5 of the spine, so the chip's pitch matters little there: a trial
with TopMetal2 straps 20 um wide at 300 um gave 0.187%.

Note the following about these figures:

- The analysis holds the feed points at the ideal supply. TopVia2 at the
  crossings is not in it: a 2.2 um pin under a 10 um strap takes one column of
  five cuts, about 0.44 ohm, which adds about 0.15 mV at the average crossing
  current of 0.35 mA. The chip's TopMetal2 and its pads are in the chip's own
  budget.

The supply pins are TopMetal1 straps running north to south, most of them over
the full height, with VDD and VSS alternating every 36.48 um. TopMetal1 is
vertical and TopMetal2 horizontal in this kit, so the chip's TopMetal2 straps
run east to west across the block and
join every strap they cross with TopVia2. The abstract obstructs TopMetal1
over the whole outline, pin shapes included, and leaves TopMetal2 free.

Pins of ``msdd_top``
--------------------

.. pin table msdd_top begin

Generated by ``scripts/lef_pins.py`` from ``build/views/msdd_top/msdd_top.lef``
(r38). The outline is 2824.32 x 1871.10 um. Positions are pin centres in um from
its lower left corner, x on the south and north edges and y on the west and east
edges. Rerun the script on a new LEF rather than editing these tables.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - direction
     - layer
     - position (um)
   * - west
     - ``ch_q[7:0]``
     - input
     - Metal3
     - 917.70 to 946.68
   * - west
     - ``core_rst_n``
     - input
     - Metal3
     - 918.96
   * - west
     - ``ch_i[7:0]``
     - input
     - Metal3
     - 921.48 to 941.64
   * - west
     - ``ch_tag[7:0]``
     - input
     - Metal3
     - 922.74 to 952.98
   * - west
     - ``ch_ready``
     - output
     - Metal3
     - 930.30
   * - west
     - ``ch_start``
     - input
     - Metal3
     - 940.38
   * - west
     - ``ch_valid``
     - input
     - Metal3
     - 947.94
   * - west
     - ``core_clk``
     - input
     - Metal3
     - 950.46
   * - west
     - ``ch_end``
     - input
     - Metal3
     - 954.24
   * - south
     - ``scan_out[15:0]``
     - output
     - Metal2
     - 661.44 to 755.52
   * - south
     - ``scan_in[15:0]``
     - input
     - Metal2
     - 662.40 to 762.24
   * - south
     - ``scan_en``
     - input
     - Metal2
     - 671.04
   * - south
     - ``test_mode``
     - input
     - Metal2
     - 675.84
   * - south
     - ``ahb_haddr[11:0]``
     - input
     - Metal2
     - 894.72 to 981.12
   * - south
     - ``ahb_hburst[2:0]``
     - input
     - Metal2
     - 896.64 to 898.56
   * - south
     - ``ahb_hprot[3:0]``
     - input
     - Metal2
     - 899.52 to 902.40
   * - south
     - ``ahb_hsize[2:0]``
     - input
     - Metal2
     - 903.36 to 905.28
   * - south
     - ``ahb_htrans[1:0]``
     - input
     - Metal2
     - 906.24 to 970.56
   * - south
     - ``fab_rst_n``
     - input
     - Metal2
     - 967.68
   * - south
     - ``fab_clk``
     - input
     - Metal2
     - 968.64
   * - south
     - ``ahb_hwrite``
     - input
     - Metal2
     - 969.60
   * - south
     - ``ahb_hsel``
     - input
     - Metal2
     - 971.52
   * - south
     - ``ahb_hready``
     - input
     - Metal2
     - 972.48
   * - south
     - ``ahb_hrdata[31:0]``
     - output
     - Metal2
     - 1787.52 to 1834.56
   * - south
     - ``ahb_hwdata[31:0]``
     - input
     - Metal2
     - 1796.16 to 1849.92
   * - south
     - ``ahb_hresp``
     - output
     - Metal2
     - 1802.88
   * - south
     - ``ahb_hreadyout``
     - output
     - Metal2
     - 1829.76
   * - east
     - ``fec_data[55:0]``
     - output
     - Metal3
     - 897.54 to 973.14
   * - east
     - ``fec_valid``
     - output
     - Metal3
     - 898.80
   * - east
     - ``fec_slot[1:0]``
     - output
     - Metal3
     - 901.32 to 954.24
   * - east
     - ``fec_ready``
     - input
     - Metal3
     - 907.62
   * - east
     - ``fec_header``
     - output
     - Metal3
     - 913.92

.. list-table::
   :header-rows: 1

   * - supply
     - layer
     - direction
     - full-length straps
     - width (um)
     - pitch (um)
     - span (um)
   * - ``VSS``
     - TopMetal1
     - vertical
     - 39
     - 2.20
     - 72.96
     - x 25.92 to 2798.40, y 7.34 to 1863.76
   * - ``VDD``
     - TopMetal1
     - vertical
     - 38
     - 2.20
     - 72.96
     - x 62.40 to 2761.92, y 7.34 to 1863.76

``VSS`` also has 4 shorter TopMetal1 pieces: x = 929.60 (y 7.34 to 575.66); x =
929.60 (y 1329.46 to 1863.76); x = 1878.08 (y 7.34 to 575.66); x = 1878.08 (y
1329.46 to 1863.76).

``VDD`` also has 4 shorter TopMetal1 pieces: x = 15.32 (y 611.26 to 840.26); x =
15.32 (y 1064.86 to 1293.86); x = 1932.80 (y 611.26 to 840.26); x = 1932.80 (y
1064.86 to 1293.86).

.. pin table msdd_top end

Pins of ``msdd_tile``
---------------------

The tile is placed by the top, not by the chip. Its pins are given here for a
flat analysis and for the tile's own views.

.. pin table msdd_tile begin

Generated by ``scripts/lef_pins.py`` from
``build/views/msdd_tile/msdd_tile.lef`` (r38). The outline is 918.72 x 525.42
um. Positions are pin centres in um from its lower left corner, x on the south
and north edges and y on the west and east edges. Rerun the script on a new LEF
rather than editing these tables.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - direction
     - layer
     - position (um)
   * - south
     - ``scan_in[1:0]``
     - input
     - Metal2
     - 20.16 to 495.36
   * - south
     - ``test_mode``
     - input
     - Metal2
     - 21.12
   * - south
     - ``scan_en``
     - input
     - Metal2
     - 29.76
   * - south
     - ``met_value[47:0]``
     - output
     - Metal2
     - 231.36 to 687.36
   * - south
     - ``bc_end``
     - input
     - Metal2
     - 449.28
   * - south
     - ``bc_valid``
     - input
     - Metal2
     - 450.24
   * - south
     - ``bc_q[7:0]``
     - input
     - Metal2
     - 451.20 to 466.56
   * - south
     - ``bc_i[7:0]``
     - input
     - Metal2
     - 454.08 to 467.52
   * - south
     - ``bc_start``
     - input
     - Metal2
     - 457.92
   * - south
     - ``bc_slot[1:0]``
     - input
     - Metal2
     - 463.68 to 468.48
   * - south
     - ``met_slot[1:0]``
     - output
     - Metal2
     - 482.88 to 483.84
   * - south
     - ``core_rst_n``
     - input
     - Metal2
     - 484.80
   * - south
     - ``met_valid``
     - output
     - Metal2
     - 485.76
   * - south
     - ``core_clk``
     - input
     - Metal2
     - 486.72
   * - south
     - ``scan_out[1:0]``
     - output
     - Metal2
     - 494.40 to 888.96
   * - south
     - ``cfg_addr[5:0]``
     - input
     - Metal2
     - 835.20 to 859.20
   * - south
     - ``cfg_data[15:0]``
     - input
     - Metal2
     - 836.16 to 858.24
   * - south
     - ``tile_id[2:0]``
     - input
     - Metal2
     - 837.12 to 854.40
   * - south
     - ``cfg_valid``
     - input
     - Metal2
     - 848.64

.. list-table::
   :header-rows: 1

   * - supply
     - layer
     - direction
     - full-length straps
     - width (um)
     - pitch (um)
     - span (um)
   * - ``VSS``
     - Metal5
     - horizontal
     - 17
     - 3.20
     - 30.24
     - y 22.68 to 506.52, x 4.32 to 914.40
   * - ``VDD``
     - Metal5
     - horizontal
     - 16
     - 3.20
     - 30.24
     - y 37.80 to 491.40, x 4.32 to 914.40

.. pin table msdd_tile end

The release run writes both tables again with::

   python3 scripts/lef_pins.py build/views/msdd_top/msdd_top.lef --run RUN --update doc/integration.rst
   python3 scripts/lef_pins.py build/views/msdd_tile/msdd_tile.lef --run RUN --update doc/integration.rst

Clocks
======

``core_clk`` runs at 117.5 MHz (8.51 ns) and ``fab_clk``, the AHB clock, at
50 MHz. The two are asynchronous. Both run at 25 MHz in scan shift.

The channelizer's and the decoder's registers see ``core_clk`` 4.6 ns after
the chip root at the slow corner. Our port budgets assume that the top's
registers see it 3.9 to 4.6 ns after the chip root, so up to 0.7 ns early and
never late. The block's own tree gives the arrival below from the ``core_clk``
pin. The chip's tree should therefore take the ``core_clk`` pin as a sink
with this insertion delay and feed it 0 to 0.044 ns after the chip root at
slow, so that no sink of the block arrives later than 4.6 ns; the top's
registers (4.007 to 4.556 ns, mean 4.325 ns, r38) and the tiles' (from
4.090 ns) then land in that window.

Arrival of the ``core_clk`` rise from the pin, midway between early and late
(ns):

.. list-table::
   :header-rows: 1

   * - sinks
     - corner
     - min
     - mean
     - max
     - skew
     - run
   * - every flop and SRAM of both levels (16,871)
     - slow
     - 4.007
     - 4.307
     - 4.556
     - 0.549
     - r38
   * - every flop and SRAM of both levels (16,871)
     - fast
     - 1.719
     - 1.872
     - 2.123
     - 0.405
     - r38
   * - of these, the top's flops (5,997)
     - slow
     - 4.007
     - 4.325
     - 4.556
     -
     - r38
   * - of these, the SRAMs (8)
     - slow
     - 4.080
     - 4.236
     - 4.425
     -
     - r38
   * - of these, the tiles' flops (10,866)
     - slow
     - 4.090
     - 4.298
     - 4.393
     -
     - r38
   * - the top's own registers, SRAMs and tiles left out
     - slow / typical / fast
     -
     - 4.325 / 2.740 / 1.870
     -
     -
     - r38
   * - the top's port registers, about their mean
     - worst corner
     -
     -
     -
     - 0.337
     - r38
   * - the tile's flops, from the tile's pin (1,811)
     - slow
     - 0.956
     - 1.116
     - 1.165
     - 0.209
     - r09
   * - the tile's flops, from the tile's pin (1,811)
     - fast
     - 0.427
     - 0.493
     - 0.517
     - 0.090
     - r09

The rows over both levels are the output of the insertion delay check
(``scripts/insertion_delay.py``) on r38's netlists and SPEFs of both levels.
The rows of the top's own registers are the figures of r38's sign-off run
(``clock_arrival_core_clk`` and the port skew items). The port skew row is
that of the ``fab_clk`` port registers at slow, against the command's
0.6 ns; the ``core_clk`` port registers read 0.161 ns at slow, against
0.5 ns. The limit is 4.6 ns with 0.7 ns of skew at slow, which r38 meets,
and the registers of both levels and the SRAMs lie in the window of 3.9 to
4.6 ns. The latest sinks are the selector's ``g_capture[3].metric_q``
registers (4.556 ns), and the earliest the counters' snapshot registers
(4.007 ns). The ECO stage's first round set the root delay on the routed
parasitics (three cells of the root chain shortened), and its later rounds
routed clock nets again, which left the registers from 3.745 ns on its
extraction. The window stage then replaced one ``sg13g2_buf_4`` of the
chain by a ``sg13g2_dlygate4sd1_1`` and another by a
``sg13g2_dlygate4sd2_1``, which put the registers at 4.007 to 4.556 ns on
its extraction.

``fab_clk`` reaches the top's 448 registers at a mean of 1.360, 0.878 and
0.605 ns at slow, typical and fast (r38). The AHB budgets count from the
register nearest that mean (see `Port budgets`_).

Port budgets
============

Each port delay counts from the mean arrival of its clock at the top's own
registers, not from the clock pin. The constraints (``constraints/msdd_top.sdc``)
find that mean on the built tree and name the register nearest it as the
reference pin. In r38's views these are
``u_reproc/u_fifo/g_entry[1].beat[9]$_DFF_P_/CLK`` for ``core_clk`` and
``u_control/u_ahb_regs/committed_freq[1]$_DFF_PN0_/CLK`` for ``fab_clk``.
Sign-off resolves the constraints again at each corner on its own
extraction, so its reference registers differ by corner. r38's sign-off
read the means at slow as 4.325 ns for ``core_clk`` and 1.360 ns for
``fab_clk``, and at fast it counted the ``fab_clk`` ports from
``u_control/u_ahb_regs/g_freq[7].value[2]$_DFF_PN0_/CLK``, clocked 0.574 ns
after the ``fab_clk`` pin. Delays in ns, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min
     - output max / min
     - note
   * - ``ch_valid``, ``ch_i``, ``ch_q``, ``ch_start``, ``ch_end``,
       ``ch_tag``
     - ``core_clk``
     - 4.1 / 0
     -
     - the 3.4 ns budget and the 0.7 ns tree window
   * - ``ch_ready``
     - ``core_clk``
     -
     - 3.4 / -0.7
     - the window as hold
   * - ``fec_ready``
     - ``core_clk``
     - 4.5 / 0
     -
     - the 3.8 ns budget and the tree window
   * - ``fec_valid``, ``fec_header``, ``fec_slot``, ``fec_data``
     - ``core_clk``
     -
     - 3.8 / -0.7
     - the window as hold
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``, ``fab_rst_n``
     - ``fab_clk``
     - 11.0 / 0
     -
     - ``fab_rst_n`` is timed as an AHB input (recovery and removal);
       hold at fast has no margin beyond the uncertainty, see below
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``fab_clk``
     -
     - 11.0 / 0
     -
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 2.13 / 0
     - 2.13 / 0
     - a quarter of the period; 10.0 in ``shift``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - 5.0 / 0
     - 5.0 / 0
     - a quarter of the period; 10.0 in ``shift``
   * - ``core_rst_n``
     -
     - at most 8.01 from the pin
     -
     - asserted at any time and released through the synchronizer, so no
       hold check; in ``shift`` a ``core_clk`` input of 10.0 / 0
   * - ``scan_en``, ``test_mode``
     -
     -
     -
     - held by case analysis at 0 in ``func`` and 1 in ``shift``

The AHB inputs' hold at fast has no margin beyond the 50 ps uncertainty.
r38's sign-off reads +0.004 ns in both modes from ``ahb_haddr[5]`` to
``u_control/u_ahb_regs/data_addr[3]``. The input delay of ``-min 0``
counts from the reference register at fast,
``u_control/u_ahb_regs/g_freq[7].value[2]``, clocked 0.574 ns after the
``fab_clk`` pin, and ``data_addr[3]`` is clocked at 0.835 ns, 0.26 ns
later. The slack includes the 50 ps hold uncertainty. The constraints
take the AHB inputs as changing at this block's pins no earlier than
0.574 ns after the ``fab_clk`` edge at this block's ``fab_clk`` pin at
fast, which is the arrival at that register plus the ``-min 0``. The
chip's AHB master must hold its outputs that long, its own
clock-to-output included, as the SDC assumes. An input that changes
earlier takes the difference from the 0.004 ns. The next input,
``ahb_haddr[4]`` to ``data_addr[2]``, reads +0.023 ns.

The view check (`Open and not checked`_) counts the port delays from
another register near the mean
(``u_control/u_ahb_regs/committed_freq[107]``, early arrival 0.535 ns at
fast) and reads the ``ahb_`` group's hold at fast as -0.001 ns on both
the model and the layout. At the FEC port the output hold at fast is
+0.018 ns at ``fec_data[51]`` and +0.020 ns at ``fec_data[36]`` (r38's
sign-off, both modes).

Every input is taken as driven by ``sg13g2_buf_4`` and each clock input by
``sg13g2_buf_8``, and every output as loaded by 20 fF. The uncertainty is
0.25 ns for setup and 0.05 ns for hold, with 5% derates on cells and nets.

The tile's budgets (``constraints/msdd_tile.sdc``) are the top's business, but
they matter for a flat analysis. They count from the mean arrival of
``core_clk`` at the tile's registers, 1.116 ns after the tile's pin at slow
(r09), with ``g_lane[1].u_lane/loop_s1_ri_low[3]$_DFF_P_/CLK`` as the
reference pin in r09's views. Delays in ns, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - ports
     - input max / min
     - output max / min
     - note
   * - ``bc_*``, ``cfg_*``, ``tile_id``
     - 6.01 / 0
     -
     - the tile keeps 2.5 ns of the period
   * - ``met_valid``, ``met_slot``, ``met_value``
     -
     - 6.01 / 0
     - the tile keeps 2.5 ns of the period
   * - ``core_rst_n``
     - 4.0 / 0
     -
     - from the top's reset synchronizer
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 4.255 / 0
     - 4.255 / 0
     - half the period; 20.0 in ``shift``

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and independent, and either
may be applied alone.

- ``core_rst_n`` may be asserted at any time. A low pulse of at least 1 ns
  gives a whole core reset: outside ``test_mode`` the pin acts only through
  the two flip-flops of the reset synchronizer, whose minimum reset pulse width at the slow corner is
  0.85 ns with the 0.5 ns of input slew that the Liberty views allow, and
  they hold the core in reset until the second edge after release. Its
  release goes through that synchronizer, so the core leaves reset at the
  second rising edge of ``core_clk`` after the pin rises, and the six tiles
  take the same synchronized reset. ``ch_ready`` and ``fec_valid`` are low throughout
  the reset, and ``ch_ready`` can first be high in the second cycle out of
  reset. A core reset alone loses every burst in flight, clears the counters
  and reloads the committed configuration before the first scan.
- ``fab_rst_n`` is the fabric's HRESETn and must be released synchronously to
  ``fab_clk``, since the ``fab_clk`` logic uses it directly. No AHB transfer is
  taken while it is low, and one in the first cycle after it rises is taken.
  While the core is out of reset, ``fab_rst_n`` must stay low for at least eight
  ``core_clk`` periods (68.1 ns at 8.51 ns, so four ``fab_clk`` periods at the
  rated clocks) with ``core_clk`` running. The core then has dropped the
  acknowledges of any handshake from before the reset when the ``fab_clk``
  synchronizers first sample them, so a commit or snapshot written in the
  first cycle after the reset is taken and completed. The specification
  derives the bound (Resets).
  A fabric reset alone returns every AHB register except the counters, which
  keep the last snapshot, and the committed set to 0, and leaves the core
  scanning with its configuration.
- In ``test_mode`` the synchronizer is bypassed, so ``core_rst_n`` acts
  directly.

At power-up we expect both clocks to run while both resets are low, then
``fab_rst_n`` to be released on a ``fab_clk`` edge and ``core_rst_n`` at any
time, in either order. After the core reset the core asks the ``fab_clk`` side
for the committed set and starts no scan until it has applied it, which needs
the ``fab_clk`` side out of reset. After both resets that set has every
hypothesis disabled, so bursts are stored, scanned and discarded as having no
winner until software commits a configuration.

Software
========

The register map is in the interface notes (Register map). With ``LANES`` = 2
there are 12 hypotheses, ``h = 2 * t + l`` for tile ``t`` and lane ``l``. To
configure them:

1. write ``FREQ_t_l`` at ``0x000 + 0x10 * t + 4 * l`` for ``t`` = 0 to 5 and
   ``l`` = 0 and 1, 16 bits each;
2. write ``ENABLE`` (``0x100``), bit ``h`` for hypothesis ``h``;
3. write 1 to ``COMMIT`` (``0x104``);
4. poll ``STATUS`` (``0x108``) until ``COMMIT_BUSY`` (bit 0) is 0 before the
   next commit.

A commit holds new scans for up to about 4,200 ``core_clk`` cycles (36 us)
while the running scans finish, and the channelizer port may be held off
meanwhile once the banks fill. A commit written while ``COMMIT_BUSY`` is 1 is
ignored and sets ``COMMIT_IGNORED`` (bit 1), which stays set until software
writes 1 to it. Register writes never stall and may go on during a commit,
which carries the values of its own cycle.

To read the counters, write 1 to ``SNAPSHOT`` (``0x10C``), wait until
``SNAPSHOT_BUSY`` (bit 2 of ``STATUS``) is 0, then read ``0x110`` to ``0x120``.

Test
====

The block has 16 scan chains, each on one clock, on ``scan_in[15:0]`` and
``scan_out[15:0]``. Tile ``t`` holds chains ``2t`` and ``2t + 1``, which go
straight from the top's ports to the tile's. From the flow's chain reports
(``build/flow/msdd_*/reports/scan_chains.rpt``):

.. list-table::
   :header-rows: 1

   * - chains
     - in
     - clock
     - flops each
     - run
   * - 0, 2, 4, 6, 8, 10
     - ``u_tile0`` to ``u_tile5``, tile chain 0
     - ``core_clk``
     - 905
     - r34
   * - 1, 3, 5, 7, 9, 11
     - ``u_tile0`` to ``u_tile5``, tile chain 1
     - ``core_clk``
     - 906
     - r34
   * - 12
     - top
     - ``core_clk``
     - 1,999
     - r38
   * - 13, 14
     - top
     - ``core_clk``
     - 1,999
     - r38
   * - 15
     - top
     - ``fab_clk``
     - 448
     - r38

Shift:

- hold ``test_mode`` and ``scan_en`` at 1 and both resets high;
- run ``core_clk`` and ``fab_clk`` at up to 25 MHz (40 ns); our simulation ran
  them in phase;
- drive ``scan_in`` after a rising edge and sample ``scan_out`` before the
  next one; the ``shift`` constraints give each end of the top 10 ns;
- a bit taken at the rising edge that ends cycle ``c`` is on ``scan_out`` in
  cycle ``c + N`` for a chain of ``N`` flops, not inverted.

The longest chain takes 1,999 shift cycles, about 80 us at 40 ns. The scan shift
simulation (``scripts/scan_shift.py``) shifted a random pattern through all 16
chains of r38's final netlists of both levels in this way and got it back unchanged
after each chain's length. That simulation has no cell delays. The shift
timing is checked by sign-off's ``shift`` mode, which r38 meets with the
same thinnest hold margins as ``func`` (see `Open and not checked`_).
Clock gates are open while ``scan_en`` is 1. Capture was not simulated,
and no test patterns have been generated.

Open and not checked
====================

On r38's layout:

- The AHB inputs' hold at fast has no margin beyond the 50 ps
  uncertainty. The top's worst hold at fast is +0.004 ns (sign-off, both
  modes), from ``ahb_haddr[5]`` to ``u_control/u_ahb_regs/data_addr[3]``.
  Its input delay of ``-min 0`` counts from the register nearest the mean
  ``fab_clk`` arrival, ``u_control/u_ahb_regs/g_freq[7].value[2]``, at
  0.574 ns; ``data_addr[3]`` is clocked at 0.835 ns, 0.26 ns later, and
  the 50 ps hold uncertainty is included. The view check counts the port
  delays from another register near the mean
  (``u_control/u_ahb_regs/committed_freq[107]``, early arrival 0.535 ns)
  and reads the ``ahb_`` group's hold at fast as -0.001 ns on both the
  model and the layout. It judges only the model against the layout, so
  it passed. The chip's AHB master must hold its outputs at this block's
  pins until at least 0.574 ns after the ``fab_clk`` edge at this block's
  pin at fast, as the SDC assumes (see `Port budgets`_).
- Release 1.4 aimed at 0.03 ns of hold margin at every level, mode and
  corner. r38 misses that aim at four ports at fast, in both modes: the
  inputs ``ahb_haddr[5]`` (+0.004 ns) and ``ahb_haddr[4]`` (+0.023 ns), and
  the outputs ``fec_data[51]`` (+0.018 ns) and ``fec_data[36]``
  (+0.020 ns). The next endpoint at fast is ``fec_data[20]`` at
  +0.0305 ns, and the top holds +0.098 ns at slow and +0.062 ns at
  typical; the tile holds +0.095 ns at fast (r34). The ECO stage's own
  hold check leaves ports to sign-off, so no delay cell was put at these
  ports. r34's worst hold at the top was +0.028 ns at fast, at an SRAM
  input. The figures are sign-off's, on its own extraction.
- The view check (``scripts/view_check.py``) passes: the LEF's 222 pins
  and 305 rectangles equal the final database's, and every port group's
  worst setup and hold from the slow and fast models lies within
  0.001 ns of the routed top.
- The strict copy of the kit's antenna deck (``scripts/strict_antenna.py``)
  reads 38 items on the top's GDS, none over the limits, the highest at a
  ratio of 215.5 against 220. r34 read no item, and r33, whose SRAM clock
  inputs had no diode, read 221.0 against 220 beside SRAM 1's clock input.
- Earlier layouts (r28d, r30, r31, r34) are superseded; their views are not
  the ones to integrate.

From an earlier layout, not measured again on r38's:

- The reprocessor lane's clock gate (``u_reproc/u_lane_gate``) clocks the
  lane's 32 input registers (``lane_i``, ``lane_q``, ``lane_freq``), which
  lie in the middle, not in the lane's box, and it lies 40 um from their
  mean. Twelve of the top's 148 clock gates lie more than 100 um from
  the mean of their registers, each at the centre of registers spread
  over 200 to 700 um (``scripts/clock_gate_sites.tcl``, r32a; listed in
  the run record r32).

What was not checked, and why:

- The view check compares each port group's worst slack, not every port:
  ``core_rst_n``'s setup reads 0.083 ns more pessimistic in the slow model
  than in the layout, because its bound counts from a reference register
  of the block, and output hold is optimistic where an output has several
  paths (see `Views`_). The typical model is not checked. These figures are
  r38's.
- The tile's views are compared with the tile's layout in the top's run for
  their pins only. The top is timed by the tile's Liberty models, not flat,
  and sign-off does not judge those models against the tile's layout. Our flat
  timing script covers that, with both levels' netlists and SPEFs.
- DRC did not check density at either level. At the top, DRC and LVS take the
  tiles and the SRAMs as black boxes: the tile is checked in its own run (r38),
  and the SRAM is the kit's.
- The abstracts' antenna areas leave out the block's own wires on each
  net; the level's own check covers them, and the strict deck judges the
  flat nets of the top's GDS.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0
  and do not compare ``scan_out``. The scan shift simulation covers the chains.
  At the top, 40 of 20,459 compare points of the RTL comparison rest on 20,000
  random cycles instead of a proof.
- The crossing check searched ``func`` only, by structure. The handshakes'
  behaviour is tested by the bench, and under fabric resets by the fabric
  reset check (``scripts/fab_reset.py``), which simulates the RTL without
  delays or metastability. Its failures stop at 20 ns of reset, so the
  margin of the shortest fabric reset (68.1 ns) rests on the
  specification's derivation from the constraints, not on simulation.
- Power leaves out glitches, since its activity comes from a simulation
  without delays, and counts each tile with its own run's power.
- The corners' RC: the kit's extraction rules are nominal, so slow and fast
  are the nominal capacitance times 1.12 and 0.88, as noted above.
- IR drop is static only, with ideal supplies at the supply pins.
- The release bars (``signoff run --release``) on r38's build, and again
  on r39's, with nothing pending: tile SIGNOFF PASS (29 passed); top pass
  (31 passed). The
  tile's release run left out the kit's extra DRC rules, as the command
  does for a release of over 10,000 cells (590 rules, against 862 in the
  recorded run); r38's recorded sign-off runs ran them at both levels and
  passed.
- The sign-off views' slow hold constraints are those of an input driven
  at 0.5 ns, which is optimistic for inputs driven faster; the fast views,
  where hold binds, are written for an ideal input.
