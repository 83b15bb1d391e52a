=====================================
Gonbad-MSDD detector specification
=====================================

Gonbad-MSDD detects DQPSK bursts from the channelizer of the satellite IoT
uplink receiver without knowing their carrier offset. Each burst is stored once
in a bank of the burst buffer and scanned by all hypothesis lanes at once. Each
lane derotates the burst by its own frequency and runs a decision-feedback
differential detector over it. The lane with the largest metric gives the
frequency at which the burst is read a second time and turned into soft bits for
the FEC decoder.

The block runs on IHP SG13G2 at 117.5 MHz (``core_clk``, 8.51 ns). It is hardened
in two levels: the detector tile ``msdd_tile``, placed six times as ``u_tile0`` to
``u_tile5``, and the top ``msdd_top``, which holds the burst buffer, the feeder,
the selector, the reprocessor and the control interface. Register and port
details are in the interface notes (Gonbad-MSDD interface, all sections).

Sizes
=====

All sizes are set in the package ``msdd_pkg``.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 2 (range 2 to 4)
     - hypothesis lanes in each tile
   * - ``HYPS``
     - ``6 * LANES``, so 12
     - hypotheses, numbered ``h = tile * LANES + lane``
   * - ``SLOTS``
     - 4
     - bursts in flight in the scan, and again in the reprocessor
   * - ``BANKS``
     - 8
     - single-port 512x32 SRAM banks, one burst each
   * - ``FIFO_DEPTH``
     - 24
     - beats of output FIFO storage

``LANES`` is the only size meant to change. The plan put it at 3, with a lane
of about 5,500 cells and a tile of about 17,000. The first synthesis of the
tile (r01) gave 18,122 cells with two lanes and 27,156 with three, so a lane
takes about 9,000 cells and two lanes come nearest 17,000. ``LANES`` is
therefore 2. The burst throughput does not depend on it.

The planned sizes against those of the synthesized netlists, with scan flops
and clock gates, in standard cells (the SRAMs and tiles not counted):

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - measured
     - run
     - cause
   * - lane (``msdd_lane``)
     - 5,500
     - 9,052 and 9,089 in the tile, 9,127 in the reprocessor
     - r01, r09, r19
     - the loop's multiply, split into twelve partial products, and the two
       quarter-wave table lookups (sine and cosine), which synthesis maps to
       logic
   * - tile (``msdd_tile``)
     - 17,000 at three lanes
     - 18,370 at two lanes
     - r06, r09
     - the lane's size; 229 cells are the tile's own control
   * - top's own logic (``msdd_top``)
     - 14,000
     - 26,653
     - r19
     - the reprocessor and the control, below
   * - reprocessor (``u_reproc``)
     - 7,000
     - 17,030
     - r19
     - its lane (9,127), the output FIFO of 24 beats of 59 bits, 1,416 flops
       (4,077), and the four slots with the reprocess queue of eight burst
       records (3,826)
   * - control (``u_control``)
     - 1,500
     - 2,542
     - r19
     - four copies of the configuration of 12 frequencies and enables: the
       AHB registers and the committed set (1,222), the core's staging and
       active copies with the sequencer (942); the counters take 372
   * - selector (``u_selector``)
     - 2,000
     - 3,651
     - r19
     - the capture registers (six of ``LANES * 24`` bits) and three stages
       of comparison
   * - burst buffer (banks and ``u_fill``)
     - 2,500
     - 2,212
     - r19
     -
   * - feeder (``u_feeder``)
     - 1,200
     - 1,167
     - r19
     -

The tile's figures are from its synthesis report (``synth_stat.txt``), those of
the top from the top's (the units with their clock gates) and from the
recorded sign-off run of r19, whose ``synth_cells`` is 26,653. The outlines
that follow from these sizes are derived under `Floorplan`_.

Arithmetic of one lane
======================

Every lane runs the same fixed-point pipeline. A lane serves four slots in turn,
one symbol per cycle, so every lane sees each slot exactly every fourth cycle.
All shifts below are arithmetic (``>>>`` rounds towards minus infinity), and all
values are two's complement unless called unsigned.

Symbols
-------

A symbol is ``x = i + jq`` with ``i`` and ``q`` signed 8-bit integers. Symbol
``n`` of a burst (``n = 0`` for the symbol that carries ``start``) is written
``x[n]``.

Phase accumulator
-----------------

Each lane holds a 16-bit frequency word ``f`` and one 16-bit phase register per
slot. Symbol ``n`` of a burst uses the phase

.. math:: \phi[n] = (n \cdot f) \bmod 2^{16}

so the first symbol of a burst is not rotated. The lane derotates by
``exp(-j * 2 * pi * phi / 2^16)``, which removes a carrier offset of
``f / 2^16`` cycles per symbol. ``f`` may be read as signed or unsigned, since the
sum wraps.

Sine table
----------

The table index is the top ten bits of the phase, ``p = phi[15:6]``, taken at the
centre of its step, so the angle is ``theta = 2 * pi * (p + 0.5) / 1024``. A
quarter-wave table of 256 unsigned 9-bit entries holds

.. math:: T[k] = \lfloor 384 \cdot \sin(\pi (2k + 1) / 1024) + 0.5 \rfloor, \quad k = 0 \ldots 255

so ``T[0] = 1`` and ``T[255] = 384``. With ``q = p[9:8]`` and ``k = p[7:0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``sin(theta)``
   * - 0
     - ``+T[k]``
   * - 1
     - ``+T[255 - k]``
   * - 2
     - ``-T[k]``
   * - 3
     - ``-T[255 - k]``

``cos(theta)`` is the same lookup at ``p + 256`` (mod 1024). Both are signed
10-bit values in -384 to +384. The table carries a gain of 1.5 (384 for 256), so
that a symbol of about two thirds of full scale uses the whole 9-bit range after
derotation. The table is generated by ``model/sine_table.py``, which writes the
package ``msdd_sine_pkg``.

Derotation
----------

.. math::

   u_r = i \cos\theta + q \sin\theta, \qquad u_i = q \cos\theta - i \sin\theta

Each product is 18 bits and each sum 19 bits, with no loss. The derotated sample
``y`` rounds half up and saturates to 9 bits:

.. math:: y_r = \mathrm{sat}_9((u_r + 128) \ggg 8), \qquad y_i = \mathrm{sat}_9((u_i + 128) \ggg 8)

where ``sat_9`` clips to -256 .. 255. The largest derotated component is
``181 * 1.5 = 271.5``, reached by a full-scale corner symbol such as
(-128, -128) at an angle that turns it onto an axis, so both saturation limits
can be reached. A symbol within a magnitude of about 170 never saturates.

Decision-feedback loop
----------------------

Each slot has a complex reference ``r`` with 13-bit parts. For each symbol the
loop computes:

1. ``z = y * conj(r)``, that is ``z_r = y_r r_r + y_i r_i`` and
   ``z_i = y_i r_r - y_r r_i``. Products are 22 bits and sums 23 bits.
2. ``a = z_r + z_i`` and ``b = z_r - z_i``, 24 bits each. These are ``z`` turned
   by +45 degrees and scaled by the square root of two.
3. The quadrant decision ``k``: 0 when ``a >= 0`` and ``b >= 0``, 1 when
   ``a >= 0`` and ``b < 0``, 2 when ``a < 0`` and ``b < 0``, 3 when ``a < 0`` and
   ``b >= 0``. The decided differential symbol is ``j^k``, so a phase step of
   ``k * 90`` degrees. These inequalities also settle every tie: a sum of
   exactly 0 counts as not negative.
4. The projection ``d``: ``z_r``, ``z_i``, ``-z_r`` or ``-z_i`` for ``k`` = 0, 1,
   2 or 3. It is the component of ``z`` along the decided symbol and is never
   negative.
5. The reference update. ``r`` is turned by the decided symbol,
   ``s = r * j^k`` (for ``k`` = 1, ``s = (-r_i, r_r)``), and then
   ``r' = s - (s >>> 3) + y`` on each part. This is a leaky sum with factor 1/8,
   so the reference tracks about eight past symbols, each turned onto the
   current one.

At the first symbol of a burst the reference is taken as zero, so ``z``, ``d``
and ``k`` are 0 and the new reference is ``y``.

Bounds. For any ``x`` with ``|x| <= R``, ``x - (x >>> 3)`` lies between
``7x/8`` and ``7x/8 + 7/8``. With ``|y| <= 256`` the reference parts therefore
stay within -2048 to 2047 in every state reachable from zero, and 13 bits carry
them with one guard bit, including the negation in the turn. ``|z_r|`` and
``|z_i|`` are at most ``2 * 256 * 2048 = 1,048,576``, so ``d`` fits 21 bits.

Metric
------

The per-symbol term is ``t = d >>> 7`` (at most 8,192), and the burst's metric is
the sum of its terms, as a 24-bit unsigned value. 1,024 terms sum to at most
8,388,608, which is below ``2^24``, so the metric cannot overflow and needs no
saturation. The fill writer never stores more than 1,024 symbols in a burst.

The metric measures how well the reference collects energy. At the right
frequency the rotated samples add up in the leaky sum and ``d`` is large. At a
wrong one the residual rotation between symbols makes the reference cancel
itself and ``d`` is small.

Soft bits
---------

The reprocessor's lane gives two soft bits per symbol from ``a`` and ``b``:

.. math:: s_1 = \mathrm{sat}_5(a \ggg 15), \qquad s_0 = \mathrm{sat}_5(b \ggg 15)

where ``sat_5`` clips to -16 .. 15. A positive soft bit stands for a 0. The
symbol ``k`` maps to bits ``(b1, b0)`` by Gray code: 0 to 00, 1 to 01, 2 to 11,
3 to 10, so ``b1`` is the sign of ``a`` and ``b0`` the sign of ``b``. The first
symbol of a burst has ``a = b = 0`` and gives soft bits of 0.

Lane pipeline
=============

Each row is one register stage. A symbol that is on the ``bc_`` pins of a tile in
cycle ``B`` is held in stage ``n`` in cycle ``B + n``.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - content
   * - 1
     - tile input registers
     - ``bc_`` pins, captured every cycle
   * - 2
     - phase
     - ``phi`` of the symbol; the slot's phase register is written with
       ``phi + f`` in the same cycle
   * - 3
     - sine and cosine
     - ``cos(theta)``, ``sin(theta)``, symbol
   * - 4
     - derotation products
     - four 18-bit products
   * - 5
     - derotated sample
     - ``y``
   * - 6
     - ``loop_s1_*``
     - twelve partial products of ``z``: ``y`` times the reference cut into
       its signed bits 12:10 and its unsigned bits 9:5 and 4:0
   * - 7
     - ``loop_s2_*``
     - ``z``, the partial products joined and summed
   * - 8
     - ``loop_s3_*``
     - ``k``, ``t = d >>> 7``, ``a >>> 15``, ``b >>> 15``, the reference not yet
       turned
   * - 9
     - ``loop_s4_*``
     - new reference ``r'`` (turn and leaky sum), ``t``, saturated soft bits
   * - 10
     - metric
     - ``t`` added to the slot's metric register; soft bits
   * - 11
     - tile metric outputs
     - ``met_`` pins

The balance target asks for the worst slacks of the four loop stages to lie
within 1.0 ns of each other. The multiply is cut at bits 10 and 5 of the
reference, so that ``loop_s1`` keeps room for the buffering of ``y`` and of the
reference, which drive every partial product, and the sum of the parts falls
into ``loop_s2``. At synthesis the four stages lie within about 0.4 ns. The zero reference of a burst's first
symbol is made by clearing ``loop_s4`` while that symbol is in stage 4, which
keeps the wide clear out of the multiply stage.

The loop is exactly four stages long, so the reference that ``loop_s4`` holds in
cycle ``c`` is the one that the next symbol of the same slot needs when it enters
``loop_s1`` at the end of cycle ``c``. Each slot's reference simply travels round
the loop and no reference store is needed. When a slot has no symbol in a cycle
(a bubble), the loop passes its reference round unchanged, and neither its phase
register nor its metric register changes.

The tile latency, from the ``bc_`` pins to the metric update, is 10 cycles: the
metric register of the slot holds the new sum in cycle ``B + 10``, and the
``met_`` pins show the final metric of a burst in cycle ``B + 11`` when ``B`` is
its last symbol. It is the same in every tile because the tile is one hardened
block and the top drives all six from the same registers in the same cycle.

The tile
========

The tile holds ``LANES`` lanes and its own control:

- input registers on every ``bc_`` and ``cfg_`` pin;
- staging and active registers for each lane's frequency and enable;
- a pipeline of ``valid``, ``end`` and ``slot`` that gives ``met_valid`` and
  ``met_slot`` whether or not any lane is enabled;
- the ``met_`` output registers.

A lane whose enable is 0 sees every symbol as a bubble. Its phase and metric
registers do not change, and the ``met_value`` field of that lane is not
meaningful. The selector ignores it.

Configuration bus
-----------------

The top writes the tile's staging registers over ``cfg_valid``, ``cfg_addr[5:0]``
and ``cfg_data[15:0]``. Every tile sees every write and takes those for its own
``tile_id``.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - write
   * - ``0b0_ttt_ll``
     - frequency of lane ``ll`` of tile ``ttt`` from ``cfg_data``; ``ll >= LANES``
       is ignored
   * - ``0b1_ttt_00``
     - enables of the lanes of tile ``ttt`` from ``cfg_data[LANES-1:0]``
   * - ``0x3F``
     - apply, for every tile: active registers take the staging registers
   * - others
     - ignored

A write on the pins in cycle ``a`` is in the tile's input registers in cycle
``a + 1`` and in the staging or active registers in cycle ``a + 2``. Staging
registers reset to 0. Active registers reset to 0, so every lane is disabled
after a reset until the first apply.

Burst buffer and bank rotation
==============================

Bursts are stored in eight banks, one burst each, two symbols a word:
``word m = {q[2m+1], i[2m+1], q[2m], i[2m]}`` with ``i[2m]`` in bits 7:0. A bank
is in one of the roles free, fill, scan queue, scan, selection, reprocess queue
or reprocess. Each role has exactly one user of the bank's port, so no two
accesses ever meet on one bank.

We count cycles of ``core_clk`` from the release of the core reset. Cycle 0 is
the first cycle in which the synchronized core reset is inactive. The slot phase
of cycle ``c`` is ``c mod 4``. Every event below takes effect at the end of the
cycle named, so it is seen from the next cycle on.

Fill writer
-----------

The channelizer offers a symbol with ``ch_valid``; it is accepted at the end of a
cycle in which ``ch_valid`` and ``ch_ready`` are both high. The fill writer
handles each accepted symbol in the cycle after it is accepted. Its rules, for a
symbol accepted at the end of cycle ``k``:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``start``, no burst open
     - A new burst opens in the lowest-numbered bank that is free at the start
       of cycle ``k + 1``. Its tag is ``ch_tag`` of this symbol and its sequence
       number is the count of bursts stored before it since the core reset,
       modulo 256, so 0 for the first.
   * - no ``start``, burst open
     - The symbol is appended.
   * - ``start``, burst open
     - Protocol error. The open burst closes after its previous symbol, and a
       new burst opens with this symbol as above. If no bank is free, the new
       burst is dropped: this symbol and the following ones are accepted and
       discarded up to and including the next symbol with ``end`` (or up to the
       next ``start``, which is handled as a start even if it also carries
       ``end``), and the dropped-burst counter counts it. A dropped start that
       carries ``end`` is the whole dropped burst.
   * - no ``start``, no burst open
     - Protocol error. The symbol is accepted and discarded.
   * - ``end``
     - The burst closes with this symbol. ``start`` and ``end`` on one symbol
       give a burst of one symbol.
   * - 1,024th symbol without ``end``
     - Protocol error, counted at this symbol. The burst closes with this
       symbol, and the symbols that follow are discarded up to and including the
       next ``end`` (or up to the next ``start``, which is handled as a start
       even if it also carries ``end``).

A burst that closes on the symbol accepted at the end of cycle ``k`` joins the
scan queue at the end of cycle ``k + 1``. A burst that closes on a ``start``
symbol joins it at the same time as that symbol is handled. The last word of a
burst is written to the SRAM at the end of cycle ``k + 2`` at the latest, which
is before any scan can read it.

``ch_ready`` is a register output. It is high in cycle ``k + 1`` when the core is
out of reset and, counting every symbol accepted up to the end of cycle ``k`` and
every bank freed up to the end of cycle ``k``, either a burst is open or a bank is
free. While symbols are being discarded after a dropped or over-long burst, no burst
counts as open for this rule, so those symbols too wait for a free bank before
they are accepted and discarded. So a channelizer that keeps to the protocol never
loses a symbol, and a symbol is refused only while no burst is open and every bank
is taken. ``ch_ready`` resets to 0, so it is low in cycle 0 and can first be high
in cycle 1.

Scan slots and the feeder
-------------------------

The feeder serves four scan slots. Slot ``s`` has its turn in every cycle with
phase ``s``. A slot is idle, active, or waiting for its metrics. In its turn:

- an idle slot takes the burst at the head of the scan queue, if there is one and
  scans are allowed (see `Configuration commit and apply`_), and becomes active.
  It issues nothing in this turn;
- an active slot issues its next symbol ``n``. When ``n`` is the last symbol the
  slot becomes waiting;
- a waiting slot does nothing.

A symbol issued in cycle ``I`` is on the ``bc_`` pins of every tile in cycle
``I + 4``, with ``bc_start`` for ``n = 0`` and ``bc_end`` for the last. In between,
the bank's address register is loaded at the end of ``I`` (for even ``n``), the
SRAM reads at the end of ``I + 1``, the read-data register at the SRAM's pins
takes the word at the end of ``I + 2``, and the broadcast registers take the
symbol at the end of ``I + 3``. An odd symbol comes from the upper half of the
word read for the even one before it, which the slot keeps. Each slot therefore
reads its bank once every eight cycles. In cycles where the slot of that phase
issues nothing, ``bc_valid`` is 0. ``bc_slot`` equals the phase of the cycle in
every cycle after reset.

Selector
--------

The last symbol of a burst issued in cycle ``I`` gives its metrics on the
``met_`` pins of all tiles in cycle ``C = I + 15``. The selector captures them at
the end of ``C``, and the slot becomes idle then, so it can take a new burst in its
next turn, ``C + 1``.

The winner is the enabled hypothesis with the largest metric; of equal metrics
the lower index ``h`` wins. The enables and the frequency of the winner come from
the top's active configuration, which cannot change between the start of a scan
and its selection. At the end of cycle ``C + 4`` the burst joins the reprocess
queue with its winning hypothesis, metric and frequency. When no hypothesis is
enabled there is no winner: the bank is freed at the end of ``C + 4`` instead and
the no-winner counter counts the burst.

Reprocessor
-----------

The reprocessor serves four reprocess slots with the same round robin and one
lane. Slot ``r`` has its turn in cycles with phase ``r``. Each slot carries the
frequency of its burst, and the lane takes the frequency of the slot whose symbol
it is given. The reprocessor decides once per round of four cycles whether to
issue: in each cycle with phase 0 it takes ``go = (FIFO_DEPTH - stored -
in_flight >= 4)``, where ``stored`` is the number of beats in FIFO storage and
``in_flight`` the number of beats issued and not yet written, both as they stand
at the start of that cycle. ``go`` holds for the four turns of the round. So every
slot issues in the same rounds, and no slot is starved by a decoder that takes
beats at a fixed phase.

A reprocess slot is idle, header, active or done. In its turn:

- an idle slot takes the head of the reprocess queue, if there is one, and goes
  to header. This does not need ``go``;
- a slot in header issues the header beat if ``go``, and becomes active;
- an active slot issues its next symbol if ``go``. At its last symbol the bank is
  freed at the end of that cycle, and the slot goes to done;
- a done slot becomes idle. This turn lets the header registers of the slot's
  last burst reach the FIFO before a new header can overwrite them.

A beat issued in cycle ``I`` is written into FIFO storage at the end of
``I + 13``: the symbol is read as in the feeder and is in the lane's stage 1 in
cycle ``I + 4``, and its soft bits are in stage 10 in cycle ``I + 13``. A header
beat takes the same path as a bubble of the lane, so the beats of one slot keep
their order.

Output FIFO and FEC port
------------------------

FIFO storage holds ``FIFO_DEPTH`` beats, and the ``fec_`` output registers hold
one more. In a cycle in which storage is not empty at the start of the cycle and
either ``fec_valid`` is low or ``fec_ready`` is high, the head beat moves into the
output registers at the end of the cycle. A beat is transferred to the decoder at
the end of a cycle in which ``fec_valid`` and ``fec_ready`` are both high. A beat
written into storage at the end of cycle ``w`` is on the pins from cycle ``w + 2``
at the earliest. Beat formats are in the interface notes.

Each burst gives one header beat and then one data beat per symbol, all with the
``fec_slot`` of its reprocess slot. Beats of different slots are interleaved.

Throughput
----------

A bank is held for the fill (at least 1,024 cycles for a burst of 1,024 symbols),
the scan queue, the scan (one take turn, 1,024 symbol turns and the 15 cycles to
the selector, 4,111 cycles), the selection (4 cycles), the reprocess queue and
the reprocess (take, header and 1,024 symbol turns, 4,104 cycles). That is 9,243
cycles plus queueing. Eight banks at one burst every 1,280 cycles allow
10,240 cycles a burst, so queueing may take up to 997 cycles a burst.

Scan and reprocess each handle one burst of 1,024 symbols per 1,028 and 1,027
rounds of one slot, that is one burst every 1,028 cycles over four slots. With the
decoder always ready, the reprocessor's in-flight count stays at about 13, which
leaves room for ``go`` in every round.

The sustained rate is therefore set by the banks, not by the scan. With bursts
offered back to back, each bank goes round in 9,244 cycles (the 9,243 above and
the cycle in which ``ch_ready`` rises after the bank is freed), so eight banks
give one burst every 1,155.5 cycles, 10% inside the 1,280 required. The reference
model gives this interval, and the bench measures it as
``FIGURE cycles_per_burst``, the mean header interval over 16 bursts after the
banks have filled.

Configuration commit and apply
==============================

Software writes frequencies and enables into AHB registers and then writes the
commit register. The commit copies the registers into a committed set on the
``fab_clk`` side and raises the request ``req``. The committed set stays frozen
until the four-phase handshake ``req``, ``ack`` has finished. Register writes
never stall. A commit written while a handshake is still busy
(``req`` or the synchronized ``ack`` high) is ignored and sets the sticky
``COMMIT_IGNORED`` status bit, so software must see ``COMMIT_BUSY`` low before it
commits again.

The core acts only on a rising edge of the synchronized request, so no reset of
either domain can look like a commit. Its sequencer:

.. list-table::
   :header-rows: 1

   * - state
     - action
   * - idle
     - on a rising request, go to hold
   * - hold
     - no scan slot takes a new burst. If the request has fallen, go back to
       idle. When every scan slot is idle, go to copy
   * - copy
     - one word a cycle on the configuration bus: the frequencies of tiles 0 to 5,
       lanes 0 to ``LANES - 1``, then the enables of tiles 0 to 5. The top keeps
       its own staging copy of the same words
   * - check
     - three cycles in which the request must stay high
   * - apply
     - the apply word goes out; the top's active copy changes in the same cycle
       as the tiles' active registers; ``ack`` rises
   * - ack
     - ``ack`` stays high until the request falls, then the sequencer is idle
       again

If the synchronized request is low in any cycle of copy or check, the sequencer
goes back to idle without the apply. The staging registers are then ignored, the
previous active set stays in use, and scans resume. The request falls there only
when a fabric reset has cleared it, and the committed set with it, since a fabric
reset lasts long enough (Resets) that no acknowledge from before it can lower a
request made after it. The check
covers the two stages of the request's synchronizer, so the committed set was
stable through every cycle of the copy when the apply goes out. Scans may start in
idle and in ack, once the core holds a configuration.

After a core reset the core holds no configuration. The core's ``reload`` request
to the ``fab_clk`` side resets high, and the ``fab_clk`` side answers it, when no
handshake is busy, by raising ``req`` without copying the registers. The apply
clears ``reload``. So no burst is scanned with reset values, and while the
``fab_clk`` domain is in reset no scan starts. Bursts are still stored while the
core waits, until the banks are full.

A commit holds scans for up to about 4,200 cycles, while the longest scan
finishes. Input is then held off only by the banks filling.

Counter snapshots
=================

Counters live in the ``core_clk`` domain. A write to ``SNAPSHOT`` raises the
request ``snap_req``, unless a snapshot handshake is busy. On its rising edge the
core copies every counter, as it stands at the start of the cycle in which the
rising edge is seen, into snapshot registers, sets the flag ``snap_valid`` and
raises ``snap_ack``. The ``fab_clk`` side then lowers ``snap_req``, and the core
lowers ``snap_ack``.

The snapshot registers have no reset and are loaded only at that rising edge,
which the core sees within four core cycles of the rise of ``snap_req``. So
they change only while ``snap_req`` is high and the synchronized ``snap_ack``
is low, or while a fabric reset that lowered ``snap_req`` in those four cycles
is still low, because it lasts at least eight core cycles (Resets). A counter
read samples its snapshot register at the end of its address phase, and only
outside those times. No transfer is taken during a fabric reset, and in the two
cycles after it the synchronized ``snap_valid`` restarts from 0, so those reads
return 0. A core reset clears ``snap_valid`` and
leaves the snapshot registers alone. The ``fab_clk`` side synchronizes
``snap_valid``, and a counter read that samples it low returns 0. A request
that is already high when the core leaves reset is acknowledged without a copy,
because the ``fab_clk`` side may already hold the acknowledge from before the
reset, so that snapshot reads 0. The interface notes give what each counter
read returns.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low and independent.

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in the top, so the core logic leaves reset at the second rising
edge of ``core_clk`` after ``core_rst_n`` rises. The tiles take the top's
synchronized reset, so all seven parts of the core domain leave reset in the same
cycle. In ``test_mode`` the synchronizer is bypassed.

A core reset alone:

- loses every burst in flight and frees every bank;
- drops ``ch_ready`` and ``fec_valid`` to 0 for the whole reset, so neither port
  accepts or offers a transfer;
- clears the counters, ``snap_valid`` and the sequence number. The snapshot
  registers keep their values, and counter reads return 0 until the next
  snapshot once ``snap_valid`` has crossed;
- clears the active configuration and raises ``reload``, so the committed set is
  applied again before the first scan. ``ack`` and ``snap_ack`` go low;
- leaves the ``fab_clk`` registers and the committed set unchanged. A handshake
  that was busy completes against the core once it is out of reset.

``fab_rst_n`` is the fabric's HRESETn, released synchronously to ``fab_clk`` by
the fabric, and the ``fab_clk`` logic uses it directly with recovery and removal
timed. An AHB transfer in the first cycle after it rises is accepted. While it is
low the slave accepts no transfer. A fabric reset alone:

- returns every AHB register except the counters, which keep the last
  snapshot, and the committed set to its reset value, and lowers ``req`` and
  ``snap_req``. The synchronized ``snap_valid`` restarts at 0, so counter reads
  return 0 for two cycles after the reset;
- does not touch the core. The core keeps its active configuration and goes on
  scanning. A commit whose falling request the core sees in hold, copy or check
  is abandoned, and the core keeps its previous set. If the core sees it fall only
  after the check, the apply goes ahead with the set copied before the reset,
  which was stable through the copy. Nothing from the reset values reaches the
  core until the next commit.

While the core is out of reset, ``fab_rst_n`` must stay low for at least eight
``core_clk`` periods (68.1 ns at 8.51 ns), with ``core_clk`` running. The fabric
reset lowers ``req`` and ``snap_req`` at once and restarts the ``fab_clk``
synchronizers from 0, but the core keeps ``ack`` and ``snap_ack`` high until it
sees its request fall, and a sequencer in its last check cycle still applies and
raises ``ack`` for one cycle. The first samples of the ``fab_clk`` synchronizers
after the release must therefore find both acknowledges low for good. Counted
from the fall of ``fab_rst_n``, the constraints bound the steps as follows:

.. list-table::
   :header-rows: 1

   * - step
     - bound
   * - reset net to the request flops, within the recovery check of
       ``fab_rst_n`` (11.0 ns input delay, 0.25 ns uncertainty, 0.3 ns
       recovery time), whose rising edge takes the same buffers
     - 8.45 ns
   * - cleared request to the core's first synchronizer stage, within the
       crossing's maximum delay
     - 4.26 ns
   * - first ``core_clk`` edge after that, one more if the first stage goes
       metastable, the second stage, the last check cycle's apply and the cycle
       of its ``ack``
     - 5 periods, 42.55 ns
   * - ``ack`` or ``snap_ack`` to the ``fab_clk`` first stage with its setup,
       within the crossing's maximum delay
     - 4.26 ns
   * - total
     - 59.5 ns

Eight periods leave 8.6 ns to spare, and the first ``fab_clk`` edge after the
release comes at least one ``fab_clk`` period later still. At the rated clocks a
reset of four ``fab_clk`` periods (80 ns) is long enough. ``snap_ack`` settles a
cycle before ``ack``, since the core copies the counters at the edge at which it
sees the request rise. A shorter reset can let an acknowledge from before it end
a commit or a snapshot written in the first cycles after it. The commit is then
lost without ``COMMIT_IGNORED``, and a counter read can return the snapshot from
before the reset while ``SNAPSHOT_BUSY`` is high, or sample a snapshot register
while it changes. The synchronized ``reload`` restarts from 0 as well, which only
delays the answer to a waiting reload by two cycles.

When both domains are reset, the core's reload applies the committed set's reset
values, so every lane is disabled and bursts are discarded as having no winner
until software commits a configuration.

Clocks, modes and test
======================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 8.51 ns
     - datapath, burst buffer, tiles, core side of control
   * - ``fab_clk``
     - 20 ns, asynchronous to ``core_clk``
     - AHB slave, registers, committed set

Crossings are only these: ``req`` and ``snap_req`` through two-stage
synchronizers into ``core_clk``; ``ack``, ``snap_ack``, ``snap_valid`` and the core's
``reload`` request through two-stage synchronizers into ``fab_clk``; the committed set, read by
the core's copy only while the synchronized ``req`` holds it still; and the
snapshot registers, loaded only between the rise of ``snap_req`` and the
synchronized ``snap_ack``, or during a fabric reset that cut that window, and
read by the AHB only outside those times.

The modes are ``func`` and ``shift``. ``test_mode`` and ``scan_en`` are 0 in
``func`` and 1 in ``shift``, where both clocks run at 40 ns. In ``shift`` the reset
synchronizer is bypassed and every clock gate is open. Scan chains never mix
clock domains. The tile has 2 chains. The top has 3 ``core_clk`` chains and one
``fab_clk`` chain of its own and brings all 16 chains to ``scan_in[15:0]`` and
``scan_out[15:0]``: chains 0 to 11 are the tiles' (tile ``t`` has chains
``2t`` and ``2t + 1``), 12 to 14 the top's ``core_clk`` chains, 15 the
``fab_clk`` chain. No chain ends on the first stage of a synchronizer.

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper ``msdd_clock_gate``.
Every register group with an enable that loads four bits or more has one: the
slots' phase and metric registers, the bank registers, the slot records and the
AHB registers.

The channelizer and the decoder build their trees to the same 4.6 ns insertion
delay from the chip root as ``core_clk`` here. Our port budgets count from the
mean arrival of ``core_clk`` at our port registers, which matches the neighbours'
registers only if our tree is built to that figure too. We therefore build
the ``core_clk`` tree to an insertion delay of 3.9 to 4.6 ns, not merely under
4.6 ns, and check the figure with the insertion delay script.

The tree is built in two steps. The tree builder first balances the top's
registers and SRAMs against the tiles' clock pins, counting each tile's own
latency from its timing view (its clock tree paths). The sinks then lie about
1.2 to 2.5 ns from the pin, well short of the window. A chain of delay cells
right after the ``core_clk`` pin then moves every sink by the same amount, until
the middle of the sinks' spread lies within 0.1 ns of 4.25 ns, the middle of the
window. The chain is common to every path between our registers, so it changes
no internal slack, and the port budgets move with the mean arrival. It starts
with a ``sg13g2_buf_8`` that drives the tree's roots, then takes
``sg13g2_dlygate4sd3_1`` cells (about 1.6 ns each at the slow corner) while more
than 1.2 ns is missing and ``sg13g2_dlygate4sd1_1`` cells (about 0.2 ns) after
that.

Before the root delay, each SRAM's clock pin is moved up its branch of the
tree to the last net whose arrival is no earlier than the earliest register's.
The SRAMs are then clocked about 0.3 ns ahead of the registers around them,
within the skew limit, which helps both their read path and the hold of their
inputs. The hold cells of the tree stage's repair are taken out and hold is
repaired again on the moved clocks. Every clock net takes the default routing
rule, since the tree builder's double spacing could not be carried at the
west end.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - note
   * - channelizer, ``ch_``
     - 3.4 ns in and out
     - registered at the pins
   * - FEC decoder, ``fec_``
     - 3.8 ns in and out
     - ``fec_ready`` reaches the FIFO's pop in the same cycle, 4.5 ns
   * - AHB, ``ahb_``, ``fab_rst_n``
     - 11 ns in and out on ``fab_clk``
     - 9 ns of 20 for decode and read data
   * - tile ``bc_``, ``cfg_`` in, ``met_`` out
     - 2.5 ns inside the tile at each port
     - registered on both sides; the tile's SDC gives the top 6.01 ns, which
       holds the top's register and 3.5 ns of wire across the channel
   * - tile ``core_rst_n``
     - 4.0 ns in
     - from the top's reset synchronizer
   * - scan ports
     - a quarter of the 40 ns shift period at each end of the top, half at the
       tile
     -

The channelizer and the decoder clock their registers at 4.6 ns from the chip
root, and our tree may be up to 0.7 ns earlier (3.9 ns). The ``ch_`` and ``fec_``
inputs therefore carry 0.7 ns more setup delay, and the outputs 0.7 ns of hold.

Every input is driven by ``sg13g2_buf_4`` and the clock inputs by
``sg13g2_buf_8``, and every output drives 20 fF: a register or tree buffer of
the chip on one side and a register of a neighbouring block on the other.

The SRAM's clock-to-output is about 6.45 ns at the slow corner, or 6.8 ns with the
5% derate, against 8.26 ns of period less uncertainty. Every read-data bit goes
straight from the macro into a register placed at its pins, and bank multiplexing
follows that register. The SRAM's inputs need about 0.85 ns of hold at the slow
corner, so their registers stand in the street between the SRAM rows and the flow
leaves room for delay cells.

Floorplan
=========

The top is a horizontal spine with three tiles above it (R0) and three below
(MX). Every tile has its pins on the long edge that faces the spine. The spine
runs, west to east: channelizer ports, input register and fill writer; banks 0 to
3 as a 2 x 2 cluster with a street of 268 um between its rows; the middle
region with the feeder, selector, configuration bus, control and the clock root;
banks 4 to 7 as a second cluster; the reprocessor, the output FIFO and the FEC
ports. Channels between tiles are 30 um, the channels between the tile rows and
the spine about 45 um, and a pin strip of about 30 um runs along the south edge.
Channels and the pin strip hold only port buffers and repeaters.

The street was first about 100 um, enough for each bank's registers and
delay cells. After the clock tree, that floorplan overflowed at global route
in the channelizer end and beside the first cluster, because the strips above
and below each cluster were dead ends and every wire past the cluster crowded
into its street or the narrow end. With a 268 um street each SRAM row stands
about one cell row from the spine's edge, and the wires past each cluster run
through its street (r10).

The reprocessor's lane keeps its four loop stages together in a box of its
own in the second cluster's street, with that cluster's bank registers,
between the read data that feed it and the output FIFO at the east end.
The box reaches east past the cluster far enough to hold the lane at 61%
after synthesis, the density of the decoder end beside it. In the street
alone it was 70% full, the clock tree and its repair took it to 83%, and
legalization then pushed the lane's cells aside and broke the loop
balance (r30); at 61% the tree fits beside the lane (r31).

Utilization. The tile's utilization is its cell area over its core. The top's is
its own cell area over its placeable area: the core less the tiles, the SRAMs and
their halos, the channels and the pin strip. Both are measured on the synthesized
netlist with scan flops, before the tree and repair. The targets are 58% for the
tile and 52% for the top, with the die near 1.5 to 1.

Sizes
-----

The outlines are derived from the synthesized netlists with scan flops, and are
fixed at RTL freeze (see Outlines at RTL freeze, below); the figures are those of
the runs named.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - tile cell area
     - two lanes, with scan flops (r06)
     - 269,155 um2
   * - tile core
     - 269,155 / 0.58, aspect 0.56 so that three tiles and two channels span the
       spine
     - 910.08 x 510.30 um
   * - tile die
     - core and a margin of 4.32 um on the sides and 7.56 um at top and bottom
     - 918.72 x 525.42 um
   * - top cell area
     - the top's own cells with scan flops (r07)
     - 615,942 um2
   * - top placeable area
     - 615,942 / 0.52, less nothing else: the spine between the SRAM keep-outs
     - 1,188,196 um2
   * - spine height
     - (placeable area + eight SRAM keep-outs) / core width, at least two SRAM
       rows (191.34 um), the street (268 um) and the halos (10 um)
     - 684.18 um
   * - top core
     - three tiles and two channels wide; two tile rows, two spine channels,
       the spine and the pin strip high
     - 2,815.68 x 1,855.98 um
   * - top die
     - core and a margin of 4 um
     - about 2,824 x 1,871 um, 1.51 to 1

Outlines at RTL freeze. RTL freeze is declared with the first recorded sign-off
of both levels (r19 for the top, r09 for the tile); the RTL has not changed since
commit ``cc7adfd``. These outlines are fixed from then on:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization at start
   * - ``msdd_tile``
     - 918.72 x 525.42
     - 910.08 x 510.30
     - 58.10% (r02)
   * - ``msdd_top``
     - 2,824.32 x 1,871.10
     - 2,815.68 x 1,855.98
     - 51.84% of the placeable area (r19)

Pins. ``core_clk`` enters the west edge on the spine's centre line, and the
other west pins stand within the street's height, since the SRAMs beside the
channelizer end block Metal2 to Metal4. The decoder pins spread over the
spine's height on the east edge. The south pins are grouped at the mouths of the two channels between the
southern tiles.

Margins. Channels between tiles are 29.76 um (the 30 um limit snapped down to
the site), the spine channels 45.36 um and the pin strip 30.24 um (snapped up to
the row height). SRAMs keep a 10 um halo and 40 um between the two of a row.
The spine is cut into four regions sized to the same density, which hold the
fill writer (west), the feeder, control and reprocessor's control (middle,
with banks 0 to 3), the selector (a strip at the middle's east end, 188.64 um
wide) and the reprocessor's lane and FIFO (east, with banks 4 to 7) during
global placement. The selector has its own strip so that the lane metrics
of all six tiles are compared in one place. With its capture registers at the
tiles' pins, the comparison of a western tile's lanes ran between the pins
and the stage registers four times across an SRAM of the first cluster,
and missed setup by 2.47 ns at sign-off (r10). Now only the wires from the
tiles' ``met_value`` pins to the capture registers are long, and the tile
leaves the top 6 ns for them. Each region is one box, since the global
placer put all cells of a region with two boxes into its second box. The
reprocessor's ``go`` register and the gates of its input cone (38 cells) go to
the east region: they decide each round from ``fec_ready`` and the output
FIFO's count, both at the east edge, while ``go`` itself has a whole cycle to
reach the middle. With the middle they sat 2.3 mm from the ``fec_ready`` pin
and missed setup by 1.4 ns (r17).

Antennas. Each level's abstract gives every signal pin the gate area and
the diffusion area behind it, as the kit's cells give theirs, so the top's
router, its antenna check and sign-off judge the nets into the tiles. The
abstract leaves out the tile's own wires on those nets, which the GDS's
antenna deck adds to the top's, so every tile input and every top gate that
a tile drives still has a diode beside it. Every SRAM input that
the top's logic or clock tree drives has one beside its pin as well, the
clock inputs included (r33's layout, whose SRAM clock inputs had none,
read 221.0 at SRAM 1's clock input in the strict deck below), and a delay
that the ECO stage puts ahead of such a pin takes its diode along. The SRAM's LEF gives
such an input about 9 of antenna ratio in the macro's own Metal2, while on
r10 the kit's deck counted 60.5 up to Metal2 on one input net of SRAM 7. With
the top's Metal3 and Metal4 that net reached 244, against the rule's 200,
which only a stricter copy of the kit's deck shows
(``scripts/strict_antenna.py``).

Wire estimates. The top's route stage estimates each corner as sign-off
extracts it: 1.12 times the nominal capacitance at slow, 0.88 times at fast,
and 20 ohm in each via from Via1 to Via4. Metal5 takes 0.188 fF/um, the fit of
``scripts/fit_layer_rc.py`` to the extraction of r10, where the platform gives
0.086 fF/um. With the platform's figure, the route stage saw +0.217 ns of setup
slack where the extraction gave -1.682 ns.

Power
=====

The tile routes signals on Metal1 to Metal4 and has its grid and supply pins on
Metal5. The top routes on Metal1 to Metal5, has its grid on Metal5 and TopMetal1,
Metal5 straps over the SRAMs' Metal4 supply pins and TopMetal1 straps over the
tiles' Metal5 pins. TopMetal2 is left to the chip. The static IR drop limit of 3%
is shared as 1.5% for the tile and 1.5% for the top.

The top's TopMetal1 pitch is the step between tile columns divided by 13
(72.96 um), so every tile sees the same straps. The tile's analysis is fed where
those straps cross its Metal5 pins, and the top's where the chip's TopMetal2
grid, as the integration notes state it, crosses the TopMetal1 pins.
