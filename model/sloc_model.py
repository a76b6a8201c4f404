import bisect

NBINS = 1272
NRB = 106
BIN_MASK = (1 << 11) - 1
REVISIONS = ("base", "final", "final-eco")

# OPCODES
OP_NOP, OP_WR_PEER_LO, OP_WR_PEER_HI, OP_WR_SINE = 0x0, 0x1, 0x2, 0x3
OP_WR_MAP, OP_SET_EXP, OP_SLOT_START, OP_EST_READY = 0x4, 0x5, 0x6, 0x7
OP_DRAIN, OP_DISCARD, OP_READ = 0x8, 0x9, 0xA
OP_RSRP_CFG, OP_RSRP_READ = 0xB, 0xC

# RESPONSE CODES
RESP_READ_DATA, RESP_DRAIN_DONE, RESP_ERROR = 0x1, 0x2, 0xE
RESP_RSRP_DATA = 0x4
REASON_OPCODE, REASON_ADDRESS, REASON_DRAIN = 1, 2, 3

# REGISTERS
REG_ID, REG_STATUS, REG_PROTOCOL_ERRORS, REG_SYMBOLS_DROPPED = 0x0, 0x1, 0x2, 0x3
REG_BUFFERS_DISCARDED, REG_CAPTURES_ABORTED = 0x4, 0x5
REG_SATURATED_A0, REG_SATURATED_A1 = 0x6, 0x7
REG_LIVE_LATE, REG_LIVE_DROPPED, REG_RESPONSES_DROPPED = 0x8, 0x9, 0xA
REG_LAST_STORE_SYMBOL = 0xB
ID_VALUE = 0x534C0001
ID_VALUES = {"base": ID_VALUE, "final": 0x534C0002, "final-eco": 0x534C0003}

# RECEIVED POWER
DMRS_SYMBOLS = 14
ENERGY_MAX = (1 << 40) - 1
COUNT_MAX = 0xFFFF

# EVENT BITS
EV_SYMBOL_DROPPED, EV_BUFFERS_DISCARDED, EV_CAPTURE_ABORTED = 0, 1, 2
EV_PROTOCOL, EV_LIVE_LATE, EV_LIVE_DROPPED, EV_RESPONSE_DROPPED = 3, 4, 5, 6

# BUFFER STATES
EMPTY, FILLING, FULL, DRAINING = 0, 1, 2, 3

# Settling margins in cycles.  A register that an ingress event changed this
# close before a READ may or may not show the change, so the read is marked
# don't-care.  The drain bounds are deliberately loose.
REG_SETTLE = 8
SAT_SETTLE = 24
LIVE_SETTLE = 24
DRAIN_SLACK = 64
DRAIN_PAUSE_COST = 24
INFLIGHT = 16
TABLE_SETTLE = 12
STORE_SETTLE = 8
RSRP_SETTLE = 20
RSRP_AHEAD = 8


class ModelError(Exception):
    """The stimulus asks for an outcome that the model cannot predict."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def split_bin(word):
    return signed(word, 16), signed(word >> 16, 16)


def join_bin(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


# RECEIVED POWER

def bin_energy(word0, word1):
    i0, q0 = split_bin(word0)
    i1, q1 = split_bin(word1)
    return i0 * i0 + q0 * q0 + i1 * i1 + q1 * q1


def rsrp_selects(mask, comb, sym, idx, page=0, only_page=None):
    """Verdict of one bin; only_page is the filter's page, None with the filter off."""
    if sym >= DMRS_SYMBOLS or not (mask >> sym) & 1:
        return False
    if only_page is not None and page != only_page:
        return False
    return comb == 0 or idx % 2 == comb - 1


def rsrp_word(energy, count):
    return min(energy, ENERGY_MAX) | (min(count, COUNT_MAX) << 40)


class Measured:
    """A bin that may reach a peer's accumulator.

    earliest and latest bound the cycle, counted like a live arrival, in
    which the bin leaves the lanes; latest is None while a drain runs.
    split is set once a read may already have taken the bin.  page is the
    page that the bin was corrected with.
    """
    __slots__ = ("sym", "idx", "page", "energy", "earliest", "latest", "split")

    def __init__(self, sym, idx, page, energy, earliest, latest):
        self.sym, self.idx, self.page, self.energy = sym, idx, page, energy
        self.earliest, self.latest = earliest, latest
        self.split = False


# ARITHMETIC

def peer_fields(entry):
    """Step, start phase and taps {d: (re, im)} of a 92-bit peer entry."""
    taps = {}
    for d, lsb in ((-2, 28), (-1, 44), (1, 60), (2, 76)):
        taps[d] = (signed(entry >> lsb, 8), signed(entry >> (lsb + 8), 8))
    return entry & 0x3FFF, (entry >> 14) & 0x3FFF, taps


def make_peer(step, start, taps=None):
    entry = (step & 0x3FFF) | ((start & 0x3FFF) << 14)
    for d, lsb in ((-2, 28), (-1, 44), (1, 60), (2, 76)):
        re, im = (taps or {}).get(d, (0, 0))
        entry |= ((re & 0xFF) << lsb) | ((im & 0xFF) << (lsb + 8))
    return entry


def sine_table():
    import math
    table = []
    for a in range(256):
        c = math.floor(16384 * math.cos(2 * math.pi * a / 1024) + 0.5)
        s = math.floor(16384 * math.sin(2 * math.pi * a / 1024) + 0.5)
        table.append(join_bin(c, s))
    return table


def rotation_factor(phi, sine):
    quadrant = (phi >> 12) & 3
    entry = sine[(phi >> 4) & 0xFF]
    if entry is None:
        raise ModelError("sine-table entry %d used before it was written" % ((phi >> 4) & 0xFF))
    c, s = split_bin(entry)
    return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]


def normalize(z, shift):
    return sat16((z + (1 << (shift - 1))) >> shift)


def correct_symbol(x0, x1, good, exp0, exp1, page_map, peers, slot_exp, sine, ntaps):
    """Corrected bins 0..good-1 of one symbol.

    x0 and x1 hold the raw 32-bit words of both antennas; bins at or beyond
    good are taken as zero.  Returns (index, word0, word1, peer field,
    saturated0, saturated1) for each bin.
    """
    if slot_exp is None:
        raise ModelError("slot exponent used before it was written")

    owners = []
    for rb in range(NRB):
        entry = page_map[rb]
        if entry is None:
            raise ModelError("map entry %d used before it was written" % rb)
        owners.append(entry & 0xF if entry & 0x10 else None)

    tap_cache = {}

    def fields(peer):
        if peer not in tap_cache:
            entry = peers[peer]
            if entry is None or None in entry:
                raise ModelError("peer %d used before both halves were written" % peer)
            tap_cache[peer] = peer_fields(entry[0] | (entry[1] << 46))
        return tap_cache[peer]

    raw = [[split_bin(x[k]) for k in range(good)] for x in (x0, x1)]
    shifts = [22 - (exp0 - slot_exp), 22 - (exp1 - slot_exp)]
    offsets = [d for d in (-2, -1, 1, 2) if abs(d) <= ntaps]
    out = []
    for k in range(good):
        owner = owners[k // 12]
        if owner is None:
            factor = (16384, 0)
        else:
            step, start, _ = fields(owner)
            factor = rotation_factor((start + k * step) & 0x3FFF, sine)

        words = []
        flags = []
        for lane in range(2):
            yr = 256 * raw[lane][k][0]
            yi = 256 * raw[lane][k][1]
            for d in offsets:
                n = k + d
                if n < 0 or n >= good:
                    continue
                neighbour = owners[n // 12]
                if neighbour is None:
                    continue
                cr, ci = fields(neighbour)[2][d]
                xr, xi = raw[lane][n]
                yr -= cr * xr - ci * xi
                yi -= cr * xi + ci * xr
            zr = yr * factor[0] - yi * factor[1]
            zi = yr * factor[1] + yi * factor[0]
            shift = shifts[lane]
            unclipped = [(v + (1 << (shift - 1))) >> shift for v in (zr, zi)]
            clipped = [sat16(v) for v in unclipped]
            words.append(join_bin(*clipped))
            flags.append(clipped != unclipped)
        peer_field = 0x10 if owner is None else owner
        out.append((k, words[0], words[1], peer_field, flags[0], flags[1]))
    return out


# TRANSACTION MODEL

class Beat:
    """One expected east-edge beat."""

    def __init__(self, a0, a1, idx, peer, sym, stamp, optional=False, dont_care=False):
        self.a0, self.a1, self.idx, self.peer, self.sym = a0, a1, idx, peer, sym
        self.stamp = stamp
        self.optional = optional
        self.dont_care = dont_care

    def word(self):
        return (self.a0 | (self.a1 << 32) | (self.idx << 64) | (self.peer << 75)
                | (self.sym << 80) | (int(self.optional) << 84) | (int(self.dont_care) << 85))


def response(code, idx, sym, data, stamp, dont_care=False):
    a0 = data & 0xFFFFFFFF
    a1 = (code << 28) | ((data >> 32) & 0xFFFFFFF)
    return Beat(a0, a1, idx & BIN_MASK, 0, sym, stamp, dont_care=dont_care)


class Symbol:
    def __init__(self, number, kind, start, exp0, exp1, buffer=None, page=0):
        self.number, self.kind, self.start = number, kind, start
        self.exp0, self.exp1 = exp0, exp1
        self.buffer, self.page = buffer, page
        self.x0, self.x1 = [], []
        self.blocked = False


class Drain:
    def __init__(self, buffer, page, stamp, beats, saturated):
        self.buffer, self.page, self.stamp = buffer, page, stamp
        self.beats = beats
        self.saturated = saturated
        self.measured = []
        self.idle = 0         # cycles without a beat since the command
        self.eligible = 0     # cycles in which the drain surely advanced
        self.pauses = 0
        self.was_eligible = False


class SlocModel:
    def __init__(self, ntaps=2, revision="base"):
        if ntaps not in (1, 2):
            raise ValueError("NTAPS must be 1 or 2")
        if revision not in REVISIONS:
            raise ValueError("revision must be one of " + ", ".join(REVISIONS))
        self.ntaps = ntaps
        self.revision = revision
        self.measures = revision != "base"
        self.page_filter = revision == "final-eco"
        self.cycle = 0
        self.sine = [None] * 256
        self.peers = [[[None, None] for _ in range(16)] for _ in range(2)]
        self.maps = [[None] * NRB for _ in range(2)]
        self.slot_exp = [None, None]

        self.live = []
        self.drained = []
        self.responses = []
        self.events = []          # (cycle, bit)
        self.uncertain_before = []  # reset windows: events at or after these cycles are uncertain
        self.ready_history = []
        self.in_reset = False
        self.last_live_arrival = -10 ** 9
        self.test_mode = 0
        self.last_table_write = -10 ** 9
        self.last_store_write = -10 ** 9
        self._clear_control()

    def _clear_control(self):
        self.estimates_ready = 0
        self.live_page = 0
        self.buffers = [{"state": EMPTY} for _ in range(3)]
        self.drain = None
        self.symbol_counter = 0
        self.open = None
        self.skip = False
        self.counters = {reg: 0 for reg in range(REG_PROTOCOL_ERRORS, REG_RESPONSES_DROPPED + 1)}
        self.last_store_symbol = 0
        self.drain_buffer = 0
        self.drain_page = 0
        self.changed = {}
        self.saturated_at = [-10 ** 9, -10 ** 9]
        self.rsrp_history = [(-10 ** 9, 0, 0, None)]     # (cycle, mask, comb, filter page or None)
        self.rsrp_pending = [[] for _ in range(16)]

    # STATE QUERIES

    def drain_state(self):
        """'none', 'running' (surely not finished), 'ambiguous' or 'done'."""
        d = self.drain
        if d is None:
            return "none"
        if d.idle < NBINS:
            return "running"
        if d.eligible >= NBINS + DRAIN_SLACK + DRAIN_PAUSE_COST * d.pauses:
            return "done"
        return "ambiguous"

    def _require_drain_settled(self, what):
        state = self.drain_state()
        if state == "ambiguous":
            raise ModelError("%s at cycle %d while the drain may or may not have finished" % (what, self.cycle))
        return state

    # COUNTERS AND EVENTS

    def _count(self, reg, amount=1, ingress=True):
        self.counters[reg] = min(0xFFFF, self.counters[reg] + amount)
        if ingress:
            self.changed[reg] = self.cycle

    def _event(self, bit):
        self.events.append((self.cycle, bit))

    def _status_changed(self):
        self.changed[REG_STATUS] = self.cycle

    # CYCLE STEP

    def step(self, rst_n=1, ready=1, valid=0, cfg=0, sos=0, idx=0, exp0=0, exp1=0, a0=0, a1=0, test_mode=0):
        t = self.cycle
        self.ready_history.append(ready)
        if test_mode != self.test_mode:
            self._set_test_mode(test_mode, quiet=self.in_reset and not rst_n)
        if not rst_n:
            if not self.in_reset:
                self._reset(t)
            self.in_reset = True
            self.cycle += 1
            return
        self.in_reset = False

        if self.drain_state() == "done":
            self._finish_drain()

        open_before = self.open is not None
        if valid and not cfg:
            self._bin(sos, idx & BIN_MASK, exp0 & 0xF, exp1 & 0xF, a0, a1)
        elif valid:
            if self.open is not None:
                self._protocol_error()
            else:
                self._command((a1 >> 28) & 0xF, idx & BIN_MASK,
                              ((a1 & 0xFFFFFFF) << 32) | (a0 & 0xFFFFFFFF))
        elif self.open is not None:
            self._protocol_error()

        d = self.drain
        if d is not None and d.stamp < t:
            if not valid:
                d.idle += 1
            eligible = (not valid and not open_before and ready
                        and t - self.last_live_arrival > LIVE_SETTLE)
            if eligible:
                d.eligible += 1
            elif d.was_eligible:
                d.pauses += 1
            d.was_eligible = eligible
        self.cycle += 1

    # BIN STREAM

    def _bin(self, sos, idx, exp0, exp1, a0, a1):
        if sos:
            if idx != 0:
                if self.open is not None:
                    self._close(broken=True)
                self._protocol_error()
                return
            if self.open is not None:
                self._close(broken=True)
                self._protocol_error()
            self.skip = False
            self._open(exp0, exp1)
            self._take(a0, a1)
            return
        if self.open is None:
            if not self.skip:
                self._protocol_error()
            return
        if idx != len(self.open.x0):
            self._close(broken=True)
            self._protocol_error()
            return
        self._take(a0, a1)

    def _take(self, a0, a1):
        sym = self.open
        sym.x0.append(a0 & 0xFFFFFFFF)
        sym.x1.append(a1 & 0xFFFFFFFF)
        if sym.kind == "live":
            if self.test_mode:
                raise ModelError("live bin at cycle %d in test mode, whose table reads are disabled" % self.cycle)
            self.last_live_arrival = self.cycle
        elif sym.kind == "capture":
            self.last_store_write = self.cycle
        if len(sym.x0) == NBINS:
            self._close(broken=False)

    def _protocol_error(self):
        if self.open is not None:
            self._close(broken=True)
        self._count(REG_PROTOCOL_ERRORS)
        self._event(EV_PROTOCOL)
        self.skip = True

    def _open(self, exp0, exp1):
        number = self.symbol_counter
        self.symbol_counter = (self.symbol_counter + 1) & 0xF
        self._status_changed()
        if self.estimates_ready:
            self.open = Symbol(number, "live", self.cycle, exp0, exp1, page=self.live_page)
            return
        self._require_drain_settled("capture decision")
        for b, buf in enumerate(self.buffers):
            if buf["state"] == EMPTY:
                buf["state"] = FILLING
                self.open = Symbol(number, "capture", self.cycle, exp0, exp1, buffer=b)
                self.open.blocked = bool(self.test_mode)
                return
        self.open = Symbol(number, "dropped", self.cycle, exp0, exp1)
        self._count(REG_SYMBOLS_DROPPED)
        self.last_store_symbol = number
        self.changed[REG_LAST_STORE_SYMBOL] = self.cycle
        self._event(EV_SYMBOL_DROPPED)

    def _close(self, broken):
        sym, self.open = self.open, None
        self._status_changed()
        if sym.kind == "live":
            self._send_live(sym)
        elif sym.kind == "capture":
            buf = self.buffers[sym.buffer]
            if broken:
                buf.clear()
                buf["state"] = EMPTY
                self._count(REG_CAPTURES_ABORTED)
                self.last_store_symbol = sym.number
                self.changed[REG_LAST_STORE_SYMBOL] = self.cycle
                self._event(EV_CAPTURE_ABORTED)
            else:
                buf.update(state=FULL, number=sym.number, exp0=sym.exp0, exp1=sym.exp1,
                           x0=None if sym.blocked else sym.x0, x1=None if sym.blocked else sym.x1)

    def _send_live(self, sym):
        page = sym.page
        bins = correct_symbol(sym.x0, sym.x1, len(sym.x0), sym.exp0, sym.exp1, self.maps[page],
                              self.peers[page], self.slot_exp[page], self.sine, self.ntaps)
        for k, w0, w1, peer, s0, s1 in bins:
            arrival = sym.start + k
            self.live.append(Beat(w0, w1, k, peer, sym.number, arrival))
            self._measure(peer, sym.number, k, page, w0, w1, arrival, arrival)
            for lane, flag in enumerate((s0, s1)):
                if flag:
                    self._count(REG_SATURATED_A0 + lane, ingress=False)
                    self.saturated_at[lane] = arrival

    # COMMANDS

    def _respond(self, beat):
        if self.drain is not None:
            self._require_drain_settled("response")
        self.responses.append(beat)

    def _error(self, op, addr, reason):
        self._respond(response(RESP_ERROR, addr, 0, op | (reason << 4), self.cycle))

    def _guard_drain_page(self, page, what):
        if self.drain is not None and self.drain.page == page:
            raise ModelError("%s to page %d at cycle %d while it is being drained" % (what, page, self.cycle))

    def _command(self, op, addr, data):
        if op == OP_NOP:
            return
        if op in (OP_WR_PEER_LO, OP_WR_PEER_HI, OP_WR_SINE):
            self.last_table_write = self.cycle
            if self.test_mode:
                return
        if op in (OP_WR_PEER_LO, OP_WR_PEER_HI):
            page, peer = (addr >> 4) & 1, addr & 0xF
            self._guard_drain_page(page, "peer write")
            self.peers[page][peer][op - OP_WR_PEER_LO] = data & ((1 << 46) - 1)
        elif op == OP_WR_SINE:
            entry = addr & 0xFF
            if self.drain is not None and self.sine[entry] != data & 0xFFFFFFFF:
                raise ModelError("sine-table write at cycle %d during a drain" % self.cycle)
            self.sine[entry] = data & 0xFFFFFFFF
        elif op == OP_WR_MAP:
            page, rb = (addr >> 7) & 1, addr & 0x7F
            if rb >= NRB:
                self._error(op, addr, REASON_ADDRESS)
                return
            self._guard_drain_page(page, "map write")
            self.maps[page][rb] = data & 0x1F
        elif op == OP_SET_EXP:
            self._guard_drain_page(addr & 1, "slot exponent")
            self.slot_exp[addr & 1] = data & 0xF
        elif op == OP_SLOT_START:
            self.estimates_ready = 0
            self.symbol_counter = 0
            self._discard()
        elif op == OP_EST_READY:
            self.estimates_ready = 1
            self.live_page = addr & 1
        elif op == OP_DRAIN:
            self._start_drain(addr)
        elif op == OP_DISCARD:
            self._discard()
        elif op == OP_READ:
            reg = addr & 0xF
            if reg > REG_LAST_STORE_SYMBOL:
                self._error(op, addr, REASON_ADDRESS)
                return
            value, dont_care = self._register(reg)
            self._respond(response(RESP_READ_DATA, reg, 0, value, self.cycle, dont_care))
        elif op == OP_RSRP_CFG and self.measures:
            comb = (data >> 14) & 3
            if comb == 3:
                self._error(op, addr, REASON_ADDRESS)
                return
            only_page = None
            if self.page_filter and (data >> 17) & 1:
                only_page = (data >> 16) & 1
            self.rsrp_history.append((self.cycle, data & 0x3FFF, comb, only_page))
        elif op == OP_RSRP_READ and self.measures:
            peer = addr & 0xF
            value, dont_care = self._rsrp_read(peer)
            self._respond(response(RESP_RSRP_DATA, peer, 0, value, self.cycle, dont_care))
        else:
            self._error(op, addr, REASON_OPCODE)

    def _discard(self):
        freed = 0
        for buf in self.buffers:
            if buf["state"] == FULL:
                buf.clear()
                buf["state"] = EMPTY
                freed += 1
        if freed:
            self._count(REG_BUFFERS_DISCARDED, freed, ingress=False)
            self._event(EV_BUFFERS_DISCARDED)

    def _start_drain(self, addr):
        page, b = (addr >> 2) & 1, addr & 3
        state = self._require_drain_settled("DRAIN")
        if state != "none" or b == 3 or self.buffers[b]["state"] != FULL:
            self._error(OP_DRAIN, addr, REASON_DRAIN)
            return
        if self.test_mode:
            raise ModelError("DRAIN at cycle %d in test mode, whose store reads are disabled" % self.cycle)
        buf = self.buffers[b]
        if buf["x0"] is None:
            raise ModelError("buffer %d was captured in test mode, which writes no store word" % b)
        buf["state"] = DRAINING
        self.drain_buffer, self.drain_page = b, page
        bins = correct_symbol(buf["x0"], buf["x1"], NBINS, buf["exp0"], buf["exp1"], self.maps[page],
                              self.peers[page], self.slot_exp[page], self.sine, self.ntaps)
        beats = []
        saturated = [0, 0]
        measured = []
        for k, w0, w1, peer, s0, s1 in bins:
            beat = Beat(w0, w1, k, peer, buf["number"], self.cycle)
            beats.append(beat)
            self.drained.append(beat)
            saturated[0] += s0
            saturated[1] += s1
            measured.append(self._measure(peer, buf["number"], k, page, w0, w1, self.cycle + 1 + k, None))
        self.drain = Drain(b, page, self.cycle, beats, saturated)
        self.drain.measured = [rec for rec in measured if rec is not None]

    def _finish_drain(self, interrupted=False):
        d, self.drain = self.drain, None
        buf = self.buffers[d.buffer]
        done = response(RESP_DRAIN_DONE, d.buffer, buf["number"], 0, self.cycle)
        buf.clear()
        buf["state"] = EMPTY
        if interrupted:
            for beat in d.beats:
                beat.optional = True
            done.optional = True
        else:
            self._count(REG_SATURATED_A0, d.saturated[0], ingress=False)
            self._count(REG_SATURATED_A1, d.saturated[1], ingress=False)
            for rec in d.measured:
                rec.latest = self.cycle
        self.responses.append(done)

    def _register(self, reg):
        t = self.cycle
        recent = t - self.changed.get(reg, -10 ** 9) < REG_SETTLE
        if reg == REG_ID:
            return ID_VALUES[self.revision], False
        if reg == REG_STATUS:
            state = self.drain_state()
            value = self.estimates_ready | (self.live_page << 1)
            for b, buf in enumerate(self.buffers):
                value |= buf["state"] << (2 + 2 * b)
            value |= (int(self.drain is not None) << 8) | (self.drain_buffer << 9) | (self.drain_page << 11)
            value |= self.symbol_counter << 12
            for page in (0, 1):
                value |= (self.slot_exp[page] or 0) << (16 + 4 * page)
            dont_care = recent or state == "ambiguous" or None in self.slot_exp
            return value, dont_care
        if reg in (REG_SATURATED_A0, REG_SATURATED_A1):
            lane = reg - REG_SATURATED_A0
            dont_care = t - self.saturated_at[lane] < SAT_SETTLE
            if self.drain is not None and self.drain.saturated[lane]:
                dont_care = True
            return self.counters[reg], dont_care
        if reg in (REG_LIVE_LATE, REG_LIVE_DROPPED, REG_RESPONSES_DROPPED):
            return 0, True
        if reg == REG_LAST_STORE_SYMBOL:
            return self.last_store_symbol, recent
        return self.counters[reg], recent

    # RECEIVED POWER

    def _measure(self, peer, sym, idx, page, word0, word1, earliest, latest):
        if not self.measures or peer == 0x10:
            return None
        rec = Measured(sym, idx, page, bin_energy(word0, word1), earliest, latest)
        self.rsrp_pending[peer].append(rec)
        return rec

    def _rsrp_choices(self, rec, end, cycles):
        """Whether the bin is measured, under every setting it may meet.

        A setting that arrives within RSRP_SETTLE cycles after the bin may
        or may not reach it, because the command acts ahead of the lanes.
        """
        first = bisect.bisect_left(cycles, rec.earliest) - 1
        last = bisect.bisect_left(cycles, end) - 1
        return {rsrp_selects(mask, comb, rec.sym, rec.idx, rec.page, only_page)
                for _, mask, comb, only_page in self.rsrp_history[first:last + 1]}

    def _rsrp_read(self, peer):
        """Value of the peer's accumulator at a read in this cycle, and whether it is uncertain."""
        t = self.cycle
        energy = count = 0
        dont_care = False
        keep = []
        cycles = [entry[0] for entry in self.rsrp_history]
        for rec in self.rsrp_pending[peer]:
            # A live bin leaves the lanes 11 cycles after it arrives, so one that
            # arrived within RSRP_AHEAD cycles of the read surely misses it.
            if rec.earliest > t - RSRP_AHEAD:
                keep.append(rec)
                continue
            settled = rec.latest is not None and rec.latest + RSRP_SETTLE <= t
            end = rec.latest + RSRP_SETTLE if settled else t
            choices = self._rsrp_choices(rec, end, cycles)
            if settled:
                if choices == {True} and not rec.split:
                    energy += rec.energy
                    count += 1
                elif True in choices:
                    dont_care = True
                continue
            if True in choices:
                dont_care = True
                rec.split = True
            keep.append(rec)
        self.rsrp_pending[peer] = keep
        return rsrp_word(energy, count), dont_care

    # RESET

    def _reset(self, t):
        low = sum(1 for c in range(max(0, t - 64), t) if not self.ready_history[c])
        window = t - INFLIGHT - low
        if self.open is not None and self.open.kind == "live":
            sym, self.open = self.open, None
            self._send_live(sym)
        for beat in self.live:
            if beat.stamp >= window:
                beat.optional = True
        for beat in self.responses:
            if beat.stamp >= window:
                beat.optional = True
        if self.drain is not None:
            self._finish_drain(interrupted=True)
        self.uncertain_before.append((window - INFLIGHT, t))
        self._clear_control()

    # TEST MODE

    def _set_test_mode(self, level, quiet):
        """Follow test_mode, which holds every macro's enables low.

        The registers run on with scan_en low, so table writes in test mode
        are lost and a symbol captured then fills a buffer whose words were
        never written.  Such a buffer is not drained: the reset that ends
        test mode empties it.  A change is refused while a table write,
        store write or table read may be in flight, unless a reset has
        already cleared the pipeline.
        """
        t = self.cycle
        if not quiet:
            if t - self.last_table_write < TABLE_SETTLE:
                raise ModelError("test_mode changes at cycle %d next to a table write" % t)
            capturing = self.open is not None and self.open.kind == "capture"
            if capturing or t - self.last_store_write < STORE_SETTLE:
                raise ModelError("test_mode changes at cycle %d during a capture" % t)
            if level and (self.drain is not None or t - self.last_live_arrival < LIVE_SETTLE):
                raise ModelError("test_mode rises at cycle %d while the tables are read" % t)
        self.test_mode = level

    # RESULTS

    def event_masks(self):
        """Union of event bits and the bits whose union the model is sure of."""
        union = 0
        sure = 0
        for cycle, bit in self.events:
            union |= 1 << bit
            if not any(lo <= cycle <= hi for lo, hi in self.uncertain_before):
                sure |= 1 << bit
        care = 0x7F & ~(union & ~sure)
        return union & care, care
