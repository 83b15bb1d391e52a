==========================
Gonbad-MSDD interface
==========================

This note gives what is seen at the ports and registers of ``msdd_top`` and
``msdd_tile``. The behaviour behind them, with its cycle timing, is in the
specification (Gonbad-MSDD detector specification).

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 117.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``fab_clk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - HRESETn, released synchronously by the fabric
   * - ``ch_valid``
     - in
     - 1
     - ``core_clk``
     - symbol offered
   * - ``ch_ready``
     - out
     - 1
     - ``core_clk``
     - symbol taken when ``ch_valid`` is high too
   * - ``ch_i``, ``ch_q``
     - in
     - 8 each
     - ``core_clk``
     - symbol, two's complement
   * - ``ch_start``, ``ch_end``
     - in
     - 1 each
     - ``core_clk``
     - first and last symbol of a burst
   * - ``ch_tag``
     - in
     - 8
     - ``core_clk``
     - channel tag, read with ``ch_start``
   * - ``fec_valid``
     - out
     - 1
     - ``core_clk``
     - beat offered
   * - ``fec_ready``
     - in
     - 1
     - ``core_clk``
     - beat taken when ``fec_valid`` is high too
   * - ``fec_header``
     - out
     - 1
     - ``core_clk``
     - the beat is a header
   * - ``fec_slot``
     - out
     - 2
     - ``core_clk``
     - reprocess slot of the beat's burst
   * - ``fec_data``
     - out
     - 56
     - ``core_clk``
     - header fields or soft bits
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``fab_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``fab_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains

Channelizer port
================

A transfer happens at the end of a cycle in which ``ch_valid`` and ``ch_ready``
are both high. ``ch_ready`` does not depend on ``ch_valid`` in the same cycle. The
channelizer may hold ``ch_valid`` low between any two symbols. It may also
lower ``ch_valid`` or change the symbol while it is not taken. A burst is the
symbols from one with ``ch_start`` to the next with ``ch_end``, at most 1,024 of
them. The outcome of every error case (a ``start`` inside an open burst, a symbol
with no open burst, a 1,024th symbol without ``end``) is given in the specification under
Fill writer, and each counts one protocol error, except that the symbols that are
discarded after an over-long burst or a dropped burst do not count again.

``ch_ready`` is low while the core is in reset and while no burst is open and
every bank holds a burst. A channelizer that keeps to the protocol never has a
symbol discarded.

FEC port
========

A beat is transferred at the end of a cycle in which ``fec_valid`` and
``fec_ready`` are both high. Once ``fec_valid`` is high, it and the beat stay
unchanged until the transfer. The decoder may hold ``fec_ready`` low for any
time, and the detector's internal loops never stall for it.

Header beat (``fec_header = 1``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - channel tag
   * - 15:8
     - burst sequence number, as the specification gives it under Fill writer
       (0 for the first burst after a core reset)
   * - 26:16
     - length in symbols, 1 to 1,024
   * - 31:27
     - winning hypothesis ``h = tile * LANES + lane``
   * - 55:32
     - its metric, unsigned

Data beat (``fec_header = 0``), one per symbol in order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - soft bit ``s0``, signed; positive for a 0
   * - 9:5
     - soft bit ``s1``, signed; positive for a 0
   * - 55:10
     - 0

A burst's beats all carry its reprocess slot in ``fec_slot``. Beats of different
slots interleave, and bursts need not leave in the order they arrived; the
sequence number gives that order.

AHB-Lite slave
==============

The slave has no wait states and never signals an error: ``ahb_hreadyout`` is 1
and ``ahb_hresp`` is OKAY. A transfer is taken in the address phase when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. Every access is
taken as a 32-bit word access at ``ahb_haddr[11:2]``; ``ahb_hsize``,
``ahb_hburst`` and ``ahb_hprot`` are not used. Writes take effect at the end of
the data phase. A read returns, in its data phase, the register as it stands
after every earlier write, including a write whose data phase is the read's
address phase. Unmapped addresses, and bits that the map does not list, read
as 0 and ignore writes. While
``fab_rst_n`` is low no transfer is taken.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - ``0x000 + 0x10 * t + 4 * l``
     - ``FREQ_t_l``
     - RW
     - 0
     - 15:0 frequency of lane ``l`` of tile ``t`` (``t`` < 6, ``l`` < ``LANES``),
       hypothesis ``t * LANES + l``
   * - ``0x100``
     - ``ENABLE``
     - RW
     - 0
     - bit ``h`` enables hypothesis ``h``, ``HYPS`` bits
   * - ``0x104``
     - ``COMMIT``
     - W
     - 0
     - writing 1 to bit 0 commits the registers
   * - ``0x108``
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``COMMIT_BUSY`` (R), bit 1 ``COMMIT_IGNORED`` (sticky, write 1 to
       clear), bit 2 ``SNAPSHOT_BUSY`` (R)
   * - ``0x10C``
     - ``SNAPSHOT``
     - W
     - 0
     - writing 1 to bit 0 takes a counter snapshot
   * - ``0x110``
     - ``RX_BURSTS``
     - R
     - 0 (core reset)
     - 15:0 bursts given a bank, counted in the cycle in which the ``start``
       symbol is handled
   * - ``0x114``
     - ``TX_BURSTS``
     - R
     - 0 (core reset)
     - 15:0 header beats transferred at the FEC port
   * - ``0x118``
     - ``NO_WINNER``
     - R
     - 0 (core reset)
     - 15:0 bursts discarded after their scan because no hypothesis was enabled
   * - ``0x11C``
     - ``PROTOCOL_ERRORS``
     - R
     - 0 (core reset)
     - 15:0 protocol errors at the channelizer port
   * - ``0x120``
     - ``DROPPED_BURSTS``
     - R
     - 0 (core reset)
     - 15:0 bursts dropped because no bank was free

Read data are driven in the data phase from the registers as they stand in
that cycle, after the edge that begins it, except the counters' (below).
Write-only registers read as 0. A read
whose address or data phase falls in a fabric reset returns 0.

Counters are 16 bits and wrap. A counter read returns its snapshot register as
it stands at the end of the read's address phase: the values of the last
snapshot, or 0 when no snapshot has been taken since the last core reset. A
counter read whose address phase falls while ``SNAPSHOT_BUSY`` is high returns
0 or the new snapshot, and one whose address phase is one of the first two
cycles after a fabric reset returns 0. Both hold for a fabric reset of at least
its shortest low time, eight ``core_clk`` periods (integration notes, Resets).

``COMMIT_BUSY`` is ``req`` or the synchronized ``ack``, so it rises with a
commit or with the fabric side's answer to a reload request. ``SNAPSHOT_BUSY``
is ``snap_req`` or the synchronized ``snap_ack``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - commit while ``COMMIT_BUSY``
     - ignored; ``COMMIT_IGNORED`` is set
   * - commit in the cycle in which a reload request would raise ``req``
     - the commit is taken, with the registers' values
   * - register write after a commit, before its apply
     - the register changes; the commit carries the values of the commit cycle
   * - read of a register in the data phase of a write to it
     - returns the value after that write
   * - snapshot while ``SNAPSHOT_BUSY``
     - ignored
   * - fabric reset during a commit
     - abandoned if the core sees the request fall before the apply; the core
       then keeps its previous configuration
   * - commit or snapshot written in the first cycle after a fabric reset
     - taken, since no handshake is busy. A commit is applied with the
       registers' reset values, so every lane is disabled. A snapshot copies
       the counters as the core sees the request rise; counter reads in the
       first two cycles return 0, and later ones return 0 or the new snapshot
       until ``SNAPSHOT_BUSY`` falls
   * - core reset during a commit
     - the core applies the committed set once it is out of reset
   * - counter read and a core reset, asserted in ``fab_clk`` cycle ``r``
       (the cycle whose ending edge is the first after ``core_rst_n`` falls)
     - a read whose address phase is cycle ``r - 1``, ``r`` or ``r + 1`` (the
       reset falls in its data phase, its address phase or the cycle before)
       returns the last snapshot; one in ``r + 2`` returns the last snapshot
       or 0; one in ``r + 3`` or later returns 0 until the next snapshot
   * - core reset during a snapshot handshake, or a snapshot written while
       the core is in reset
     - the handshake completes once the core is out of reset, and the
       counters then read 0; a request still high when the core leaves reset
       is acknowledged without a copy
   * - channelizer symbol and a bank freed in the same cycle
     - a ``start`` handled in the next cycle may take that bank
   * - scan slot turn and a commit request
     - the slot may take a burst in the cycle in which the rising request is
       seen, not later, until the apply

Tile ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock and the top's synchronized core reset
   * - ``bc_valid``, ``bc_slot[1:0]``, ``bc_start``, ``bc_end``, ``bc_i[7:0]``,
       ``bc_q[7:0]``
     - in
     -
     - broadcast symbol
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``
     - in
     -
     - configuration bus
   * - ``tile_id``
     - in
     - 3
     - tied at the top
   * - ``met_valid``, ``met_slot[1:0]``
     - out
     -
     - a burst's metrics are on ``met_value``
   * - ``met_value``
     - out
     - ``LANES * 24``
     - lane ``l`` in bits ``24l + 23 : 24l``
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     -
     - scan
