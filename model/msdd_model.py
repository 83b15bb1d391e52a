#!/usr/bin/env python3
import argparse
import json
import math
import random
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lane import run_burst  # noqa: E402

# SIZES
# LANES is read from the RTL package so that the model cannot drift from it.
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "msdd_pkg.sv"
LANES = int(re.search(r"localparam int LANES = (\d+);", PACKAGE.read_text())[1])
TILES = 6
HYPS = TILES * LANES
SLOTS = 4
BANKS = 8
MAX_LENGTH = 1024
FIFO_DEPTH = 24

# PIPELINE TIMING, in core cycles
SCAN_TO_CAPTURE = 15            # last symbol issued in I, metrics captured at the end of I + 15
CAPTURE_TO_PUSH = 4             # reprocess queue push or bank free at the end of C + 4
REPROCESS_TO_FIFO = 13          # beat issued in I is written into FIFO storage at the end of I + 13
CONFIG_WORDS = HYPS + TILES     # copy state: frequencies, then one enable word per tile
CHECK_CYCLES = 3
CORE_RESET_RELEASE = 2          # core edges after core_rst_n rises until the logic leaves reset
SYNC_STAGES = 2

# CLOCKS AND PORTS, in ps
INPUT_DELAY = 1000

# CHOICES WHERE THE SPECIFICATION LEAVES A CYCLE OPEN
# RX_BURSTS counts a burst in the cycle it is given a bank, the same cycle that
# hands out its sequence number.
RX_COUNT_AT_OPEN = True
# A dropped start that also carries end ends the drop on itself.
DROP_ENDS_ON_OWN_END = True

# Counter indices, in register order
RX_BURSTS, TX_BURSTS, NO_WINNER, PROTOCOL_ERRORS, DROPPED_BURSTS = range(5)

# A synchronizer stage that sampled its input as it changed, and may hold either value
EITHER = "either"

# Sequencer states
IDLE, HOLD, COPY, CHECK, APPLY, ACK = range(6)


class Burst:
    __slots__ = ("bank", "tag", "seq", "symbols", "hyp", "metric", "frequency", "soft")

    def __init__(self, bank, tag, seq):
        self.bank = bank
        self.tag = tag
        self.seq = seq
        self.symbols = []
        self.hyp = None
        self.metric = 0
        self.frequency = 0
        self.soft = None


def select_winner(burst, frequencies, enable):
    """Metrics of every enabled hypothesis; the largest wins, ties to the lower index."""
    metrics = {}
    best = None
    for h in range(HYPS):
        if not (enable >> h) & 1:
            continue
        frequency = frequencies[h]
        if frequency not in metrics:
            metrics[frequency] = run_burst(burst.symbols, frequency)[0]
        metric = metrics[frequency]
        if best is None or metric > best[1]:
            best = (h, metric)
    if best is None:
        return None
    return best[0], best[1], frequencies[best[0]]


class ScanSlot:
    __slots__ = ("state", "burst", "next_symbol", "capture", "winner")

    def __init__(self):
        self.state = "idle"
        self.burst = None
        self.next_symbol = 0
        self.capture = None
        self.winner = None


class ReprocessSlot:
    __slots__ = ("state", "burst", "next_symbol")

    def __init__(self):
        self.state = "idle"
        self.burst = None
        self.next_symbol = 0


def is_counter(address):
    return 0x110 <= address & 0xFFC <= 0x120


def header_data(burst):
    return (burst.tag
            | burst.seq << 8
            | len(burst.symbols) << 16
            | burst.hyp << 27
            | burst.metric << 32)


def soft_data(s1, s0):
    return (s0 & 0x1F) | (s1 & 0x1F) << 5


class Core:
    """core_clk domain: burst buffer, feeder, selector, reprocessor, core side of control."""

    def __init__(self):
        self.snapshot = [0] * 5      # no reset
        self.reset()

    def reset(self):
        self.cycle = 0

        # fill writer
        self.ch_ready = 0
        self.pending = None
        self.open = None
        self.discarding = False
        self.bank_busy = [False] * BANKS
        self.seq_count = 0

        # feeder and selector
        self.scan_queue = deque()
        self.scan_slots = [ScanSlot() for _ in range(SLOTS)]
        self.selections = deque()

        # reprocessor and FEC port
        self.reprocess_queue = deque()
        self.reprocess_slots = [ReprocessSlot() for _ in range(SLOTS)]
        self.go = False
        self.in_flight = deque()
        self.storage = deque()
        self.fec_valid = 0
        self.fec_beat = None

        # counters
        self.counters = [0] * 5
        self.snap_valid = 0

        # configuration
        self.configured = False
        self.staging_freq = [0] * HYPS
        self.staging_enable = 0
        self.active_freq = [0] * HYPS
        self.active_enable = 0
        self.state = IDLE
        self.copy_count = 0
        self.ack = 0
        self.reload = 1
        self.req_sync = [0, 0]
        self.req_prev = 0
        self.snap_ack = 0
        self.snap_req_sync = [0, 0]
        self.snap_req_seen = 1
        self.settled = 0

    # FILL WRITER

    def _open_burst(self, symbol, events):
        """A start symbol with no burst open; returns the new burst, or None when it is dropped."""
        start, end, tag, i, q = symbol
        bank = next((b for b in range(BANKS) if not self.bank_busy[b]), None)
        if bank is None:
            events[DROPPED_BURSTS] += 1
            self.discarding = not (end and DROP_ENDS_ON_OWN_END)
            return None
        self.discarding = False
        self.bank_busy[bank] = True
        burst = Burst(bank, tag, self.seq_count & 0xFF)
        burst.symbols.append((i, q))
        self.seq_count += 1
        if RX_COUNT_AT_OPEN:
            events[RX_BURSTS] += 1
        return burst

    def _handle(self, symbol, events):
        """Handle one accepted symbol; returns the bursts that close on it."""
        start, end, tag, i, q = symbol
        closed = []

        if start:
            if self.open is not None:
                events[PROTOCOL_ERRORS] += 1
                closed.append(self.open)
                self.open = None
            burst = self._open_burst(symbol, events)
            if burst is not None:
                if end:
                    closed.append(burst)
                else:
                    self.open = burst
            return closed

        if self.open is not None:
            burst = self.open
            burst.symbols.append((i, q))
            if end:
                self.open = None
                closed.append(burst)
            elif len(burst.symbols) == MAX_LENGTH:
                events[PROTOCOL_ERRORS] += 1
                self.open = None
                self.discarding = True
                closed.append(burst)
            return closed

        if self.discarding:
            if end:
                self.discarding = False
        else:
            events[PROTOCOL_ERRORS] += 1
        return closed

    def _ready_after(self, symbol):
        """ch_ready for the next cycle, counting the symbol just accepted."""
        free = self.bank_busy.count(False)
        is_open = self.open is not None
        if symbol is not None:
            start, end = symbol[0], symbol[1]
            if start:
                if free > 0:
                    free -= 1
                    is_open = not end
                else:
                    is_open = False
            elif is_open:
                if end or len(self.open.symbols) + 1 == MAX_LENGTH:
                    is_open = False
        return 1 if is_open or free > 0 else 0

    # CONFIGURATION COPY

    def _copy_word(self, word, fabric):
        """One word of the committed set into the staging copy, in bus order."""
        if word < HYPS:
            self.staging_freq[word] = fabric.committed_freq[word]
            return
        tile = word - HYPS
        mask = ((1 << LANES) - 1) << (tile * LANES)
        self.staging_enable = (self.staging_enable & ~mask) | (fabric.committed_enable & mask)

    # ONE CYCLE

    def step(self, offer, fec_ready, fabric):
        """Advance over one cycle; returns (accepted, transferred beat or None)."""
        c = self.cycle
        phase = c & 3
        events = [0] * 5
        frees = []

        accepted = offer is not None and self.ch_ready == 1

        # control outputs of this cycle
        req = self.req_sync[1]
        scan_allowed = self.configured and self.state in (IDLE, ACK)
        scan_idle = all(slot.state == "idle" for slot in self.scan_slots)

        # fill writer
        closed = []
        if self.pending is not None:
            closed = self._handle(self.pending, events)

        # scan slot turn
        slot = self.scan_slots[phase]
        if slot.state == "idle":
            if scan_allowed and self.scan_queue:
                burst = self.scan_queue.popleft()
                slot.state = "active"
                slot.burst = burst
                slot.next_symbol = 0
                slot.winner = select_winner(burst, self.active_freq, self.active_enable)
        elif slot.state == "active":
            slot.next_symbol += 1
            if slot.next_symbol == len(slot.burst.symbols):
                slot.state = "waiting"
                slot.capture = c + SCAN_TO_CAPTURE

        # metric capture
        for slot in self.scan_slots:
            if slot.state == "waiting" and slot.capture == c:
                self.selections.append((c + CAPTURE_TO_PUSH, slot.burst, slot.winner))
                slot.state = "idle"
                slot.burst = None

        # selection result
        push = None
        if self.selections and self.selections[0][0] == c:
            _, burst, winner = self.selections.popleft()
            if winner is None:
                frees.append(burst.bank)
                events[NO_WINNER] += 1
            else:
                burst.hyp, burst.metric, burst.frequency = winner
                push = burst

        # reprocessor
        stored = len(self.storage)
        if phase == 0:
            self.go = FIFO_DEPTH - stored - len(self.in_flight) >= 4
        rslot = self.reprocess_slots[phase]
        if rslot.state == "idle":
            if self.reprocess_queue:
                rslot.burst = self.reprocess_queue.popleft()
                rslot.state = "header"
        elif rslot.state == "header":
            if self.go:
                burst = rslot.burst
                burst.soft = run_burst(burst.symbols, burst.frequency, soft=True)[1]
                self.in_flight.append((c + REPROCESS_TO_FIFO, (1, phase, header_data(burst))))
                rslot.state = "active"
                rslot.next_symbol = 0
        elif rslot.state == "active":
            if self.go:
                burst = rslot.burst
                s1, s0 = burst.soft[rslot.next_symbol]
                self.in_flight.append((c + REPROCESS_TO_FIFO, (0, phase, soft_data(s1, s0))))
                rslot.next_symbol += 1
                if rslot.next_symbol == len(burst.symbols):
                    frees.append(burst.bank)
                    rslot.state = "done"
        else:
            rslot.state = "idle"
            rslot.burst = None

        # output FIFO and FEC port
        transferred = None
        if self.fec_valid and fec_ready:
            transferred = self.fec_beat
            if transferred[0]:
                events[TX_BURSTS] += 1
        if stored > 0 and (not self.fec_valid or fec_ready):
            self.fec_beat = self.storage.popleft()
            self.fec_valid = 1
        elif transferred is not None:
            self.fec_valid = 0
            self.fec_beat = None
        while self.in_flight and self.in_flight[0][0] == c:
            self.storage.append(self.in_flight.popleft()[1])
        assert len(self.storage) <= FIFO_DEPTH

        # queues and banks at the end of the cycle
        for burst in closed:
            self.scan_queue.append(burst)
            if not RX_COUNT_AT_OPEN:
                events[RX_BURSTS] += 1
        if push is not None:
            self.reprocess_queue.append(push)
        for bank in frees:
            assert self.bank_busy[bank]
            self.bank_busy[bank] = False

        # channelizer port
        self.pending = offer if accepted else None
        self.ch_ready = self._ready_after(self.pending)

        # sequencer
        rising = req and not self.req_prev
        if self.state == IDLE:
            if rising:
                self.state = HOLD
        elif not req and self.state in (HOLD, COPY, CHECK):
            self.state = IDLE
        elif self.state == HOLD:
            if scan_idle:
                self.state = COPY
                self.copy_count = 0
        elif self.state == COPY:
            self._copy_word(self.copy_count, fabric)
            self.copy_count += 1
            if self.copy_count == CONFIG_WORDS:
                self.state = CHECK
                self.copy_count = 0
        elif self.state == CHECK:
            self.copy_count += 1
            if self.copy_count == CHECK_CYCLES:
                self.state = APPLY
        elif self.state == APPLY:
            self.active_freq = self.staging_freq[:]
            self.active_enable = self.staging_enable
            self.configured = True
            self.reload = 0
            self.ack = 1
            self.state = ACK
        elif self.state == ACK:
            if not req:
                self.ack = 0
                self.state = IDLE
        self.req_prev = req

        # counter snapshot
        # A request already high at the first edge out of reset is acknowledged without a copy, so the
        # request is taken as seen until the synchronizer has filled.
        snap_req = self.snap_req_sync[1]
        if snap_req and not self.snap_req_seen:
            self.snapshot = self.counters[:]
            self.snap_valid = 1
        self.snap_ack = snap_req
        if self.settled == SYNC_STAGES:
            self.snap_req_seen = snap_req
        self.settled = min(self.settled + 1, SYNC_STAGES)

        # counters
        for index, count in enumerate(events):
            if count:
                self.counters[index] = (self.counters[index] + count) & 0xFFFF

        # synchronizers from fab_clk
        self.req_sync = [fabric.req, self.req_sync[0]]
        self.snap_req_sync = [fabric.snap_req, self.snap_req_sync[0]]

        self.cycle += 1
        return accepted, transferred


class Fabric:
    """fab_clk domain: AHB-Lite slave, registers, committed set, fab side of the handshakes."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.freq = [0] * HYPS
        self.enable = 0
        self.ignored = 0
        self.committed_freq = [0] * HYPS
        self.committed_enable = 0
        self.req = 0
        self.snap_req = 0
        self.ack_sync = [0, 0]
        self.reload_sync = [0, 0]
        self.snap_ack_sync = [0, 0]
        self.snap_valid_sync = [0, 0]
        self.snap_valid_dropped = False
        self.data_phase = None

    def commit_busy(self):
        return 1 if self.req or self.ack_sync[1] else 0

    def snapshot_busy(self):
        return 1 if self.snap_req or self.snap_ack_sync[1] else 0

    def read(self, address):
        address &= 0xFFC
        if address < 0x100:
            tile = address >> 4
            lane = (address >> 2) & 3
            if tile < TILES and lane < LANES:
                return self.freq[tile * LANES + lane]
            return 0
        if address == 0x100:
            return self.enable
        if address == 0x108:
            return self.commit_busy() | self.ignored << 1 | self.snapshot_busy() << 2
        return 0

    def sample_counter(self, address, core):
        """A counter read's value, taken at the end of its address phase."""
        if self.snapshot_busy():
            return None
        valid = self.snap_valid_sync[1]
        if not valid:
            return 0
        value = core.snapshot[((address & 0xFFC) - 0x110) >> 2]
        if valid == EITHER and value:
            return (value, 0)
        return value

    def step(self, transfer, hwdata, core):
        """End of one fab cycle; returns (read taken, its data) for the data phase."""
        read = False
        rdata = None
        write = None
        if self.data_phase is not None:
            is_write, address, sample = self.data_phase
            if is_write:
                write = (address & 0xFFC, hwdata)
            else:
                read = True
                rdata = sample if is_counter(address) else self.read(address)

        # counter read, sampled before this edge moves the handshake
        sample = None
        if transfer is not None and not transfer[1] and is_counter(transfer[2]):
            sample = self.sample_counter(transfer[2], core)

        busy = self.commit_busy()
        commit = False
        snapshot = False
        if write is not None:
            address, data = write
            if address < 0x100:
                tile = address >> 4
                lane = (address >> 2) & 3
                if tile < TILES and lane < LANES:
                    self.freq[tile * LANES + lane] = data & 0xFFFF
            elif address == 0x100:
                self.enable = data & ((1 << HYPS) - 1)
            elif address == 0x104:
                commit = bool(data & 1)
            elif address == 0x108:
                if data & 2:
                    self.ignored = 0
            elif address == 0x10C:
                snapshot = bool(data & 1)

        # commit handshake
        if commit:
            if busy:
                self.ignored = 1
            else:
                self.committed_freq = self.freq[:]
                self.committed_enable = self.enable
                self.req = 1
        elif self.reload_sync[1] and not busy:
            self.req = 1
        if self.req and self.ack_sync[1]:
            self.req = 0

        # snapshot handshake
        if snapshot and not self.snapshot_busy():
            self.snap_req = 1
        elif self.snap_req and self.snap_ack_sync[1]:
            self.snap_req = 0

        # synchronizers from core_clk
        self.ack_sync = [core.ack, self.ack_sync[0]]
        self.reload_sync = [core.reload, self.reload_sync[0]]
        self.snap_ack_sync = [core.snap_ack, self.snap_ack_sync[0]]
        valid = EITHER if self.snap_valid_dropped else core.snap_valid
        self.snap_valid_sync = [valid, self.snap_valid_sync[0]]
        self.snap_valid_dropped = False

        # address phase
        if transfer is not None:
            self.data_phase = (transfer[1], transfer[2] & 0xFFF, sample)
        else:
            self.data_phase = None
        return read, rdata


def _in_reset(ranges, cycle, extra):
    return any(first <= cycle <= last + extra for first, last in ranges)


def simulate(case):
    core_period = case.get("core_period_ps", 8510)
    fab_period = case.get("fab_period_ps", 20000)
    fab_first = case.get("fab_first_edge_ps", 13333)
    core_cycles = case["core_cycles"]
    core_reset = [tuple(r) for r in case.get("core_reset", [])]
    fab_reset = [tuple(r) for r in case.get("fab_reset", [])]
    symbols = case.get("symbols", [])
    fec_ready = case.get("fec_ready", "")
    transfers = {t[0]: t for t in case.get("ahb", [])}

    def core_edge(e):
        return core_period // 2 + e * core_period

    def fab_edge(m):
        return fab_first + m * fab_period

    end_time = core_edge(core_cycles)

    # every edge and every asynchronous reset assertion, in time order
    events = [(core_edge(e), 0, e) for e in range(1, core_cycles + 1)]
    m = 1
    while fab_edge(m) < end_time:
        events.append((fab_edge(m), 1, m))
        m += 1
    events += [(core_edge(first) + INPUT_DELAY, 2, 0) for first, _ in core_reset]
    events += [(fab_edge(first) + INPUT_DELAY, 3, 0) for first, _ in fab_reset]
    events.sort()

    core = Core()
    fabric = Fabric()
    ch_ready = []
    fec_valid = []
    beats = []
    accepted = []
    ahb_reads = []

    next_symbol = 0
    offer_from = symbols[0][0] if symbols else None

    for _, kind, index in events:
        if kind == 2:
            # The first fab edge after the reset falls may still take snap_valid as high.
            if core.snap_valid:
                fabric.snap_valid_dropped = True
            core.reset()
            continue
        if kind == 3:
            fabric.reset()
            continue

        if kind == 0:
            cycle = index - 1

            # channelizer source
            offer = None
            if next_symbol < len(symbols) and cycle >= offer_from:
                _, start, end, tag, i, q = symbols[next_symbol]
                offer = (start, end, tag, i, q)

            if _in_reset(core_reset, cycle, CORE_RESET_RELEASE):
                core.reset()
                ch_ready.append("0")
                fec_valid.append("0")
                continue

            ch_ready.append(str(core.ch_ready))
            fec_valid.append(str(core.fec_valid))
            ready = cycle < len(fec_ready) and fec_ready[cycle] == "1"
            took, beat = core.step(offer, ready, fabric)
            if took:
                accepted.append(cycle)
                next_symbol += 1
                if next_symbol < len(symbols):
                    offer_from = cycle + 1 + symbols[next_symbol][0]
            if beat is not None:
                beats.append([cycle, beat[0], beat[1], beat[2]])
            continue

        # fab_clk edge that ends fab cycle m - 1
        cycle = index - 1
        previous = transfers.get(cycle - 1)
        if _in_reset(fab_reset, cycle, 0):
            fabric.reset()
            if previous is not None and not previous[1]:
                ahb_reads.append([cycle, 0])
            continue
        hwdata = previous[3] if previous is not None and previous[1] else 0
        read, rdata = fabric.step(transfers.get(cycle), hwdata, core)
        if previous is not None and not previous[1]:
            ahb_reads.append([cycle, rdata if read else 0])

    result = {
        "ch_ready": "".join(ch_ready),
        "fec_valid": "".join(fec_valid),
        "beats": beats,
        "accepted": accepted,
        "ahb_reads": ahb_reads,
        "figures": {},
    }
    if case.get("name", "").startswith("workload"):
        result["figures"]["cycles_per_burst"] = cycles_per_burst(beats)
    return result


def cycles_per_burst(beats):
    headers = [beat[0] for beat in beats if beat[1]]
    if len(headers) < 25:
        return None
    return math.floor((headers[24] - headers[8]) / 16 + 0.5)


# SUSTAINED WORKLOAD

def sustained_case(bursts=32, seed=1):
    """Bursts of 1,024 symbols offered back to back, decoder always ready."""
    generator = random.Random(seed)
    ahb = []
    m = 2
    for h in range(HYPS):
        tile, lane = divmod(h, LANES)
        ahb.append([m, 1, 0x10 * tile + 4 * lane, (h - HYPS // 2) * 64 & 0xFFFF])
        m += 1
    ahb.append([m, 1, 0x100, (1 << HYPS) - 1])

    # commit once the reload handshake after reset has finished
    ahb.append([60, 1, 0x104, 1])

    symbols = []
    offset = 5 * 64
    for burst in range(bursts):
        phase = generator.randrange(1 << 16)
        for n in range(MAX_LENGTH):
            phase = (phase + offset + generator.randrange(4) * (1 << 14)) & 0xFFFF
            angle = 2 * math.pi * phase / (1 << 16)
            i = round(90 * math.cos(angle)) + generator.randint(-8, 8)
            q = round(90 * math.sin(angle)) + generator.randint(-8, 8)
            gap = 400 if burst == 0 and n == 0 else 0
            symbols.append([gap, int(n == 0), int(n == MAX_LENGTH - 1), burst & 0xFF, i, q])

    core_cycles = 400 + bursts * 1300 + 6000
    return {
        "name": "workload_sustained",
        "core_period_ps": 8510,
        "fab_period_ps": 20000,
        "fab_first_edge_ps": 13333,
        "core_cycles": core_cycles,
        "core_reset": [[0, 3]],
        "fab_reset": [[0, 1]],
        "symbols": symbols,
        "fec_ready": "1" * core_cycles,
        "ahb": ahb,
    }


def throughput():
    """Figure of the sustained workload, and the exact mean over the same headers."""
    result = simulate(sustained_case())
    headers = [beat[0] for beat in result["beats"] if beat[1]]
    return result["figures"]["cycles_per_burst"], (headers[24] - headers[8]) / 16


def summary(case, result):
    headers = sum(1 for beat in result["beats"] if beat[1])
    lines = [
        f"case {case.get('name', '')}: {case['core_cycles']} core cycles",
        f"symbols accepted {len(result['accepted'])} of {len(case.get('symbols', []))}",
        f"beats {len(result['beats'])} ({headers} headers)",
        f"ahb reads {len(result['ahb_reads'])}",
    ]
    for name, value in result["figures"].items():
        lines.append(f"FIGURE {name} {value}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Reference model of msdd_top.")
    parser.add_argument("case", nargs="?", help="case file (JSON)")
    parser.add_argument("--throughput", action="store_true",
                        help="steady-state cycles per burst of the sustained workload")
    parser.add_argument("--output", help="write the result as JSON")
    args = parser.parse_args()

    if args.throughput:
        figure, mean = throughput()
        print(f"sustained workload: {mean:.2f} core cycles per burst between headers 9 and 25")
        print(f"FIGURE cycles_per_burst {figure}")
        return 0
    if not args.case:
        parser.error("a case file or --throughput is needed")

    case = json.loads(Path(args.case).read_text())
    result = simulate(case)
    print(summary(case, result))
    if args.output:
        Path(args.output).write_text(json.dumps(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
