# =============================================================================
# follower.py    Transaction-level reference model of the follower
# =============================================================================
import heapq

from ccm import le_decrypt
from link import crc24, channel_id, event_channel, subevent_channel

MASK32 = 0xFFFFFFFF
MASK39 = (1 << 39) - 1
SLOTS = 32
CONTEXTS = 8
PARK_LIMIT = 16

# Closed frames that the aligner's frame queue holds, the one being sent
# included. A closed frame that finds no room waits in its stream's record.
FRAME_QUEUE = 8

# Timing bounds in core cycles, used only to prove that no outcome rests on an
# order that the design leaves free. Offsets are from beat 0 (T0) or from the
# last beat (TL) of a PDU.
MARGIN = 4
READ_WINDOW = (2, 6)
CLAIM_WINDOW = (5, 10)
EOP_WINDOW = (6, 16)
APB_EFFECT = (0, 60)

# A parked slot is taken within this many cycles of the operation or result
# that makes its frame at most B + 1.
TAKE_WINDOW = (1, 40)


def channel_bound(enabled):
    """Cycles from an advance to the channel of the window it decides, with
    `enabled` streams taking turns at the CSA#2 unit."""
    return 4 * enabled + 26

# A move is picked in the cycle after room appears and written a cycle after
# its decision. The upper bound allows for higher-priority lane work.
MOVE_WINDOW = (1, 8)


class Race(Exception):
    pass


def s32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def overlap(a, b, margin=MARGIN):
    return a[0] - margin <= b[1] and b[0] - margin <= a[1]


class Window:
    __slots__ = ('start', 'event', 'se', 'chan', 'created')

    def __init__(self, start, event, se, chan, created):
        self.start = start & MASK32
        self.event = event & MASK39
        self.se = se
        self.chan = chan
        self.created = created

    def key(self):
        return (self.event, self.se)


class Predictor:
    def __init__(self):
        self.loaded = False
        self.cur = None
        self.nxt = None
        self.pending = 0
        self.lu = 0
        self.last_index = 0
        self.following = None
        self.previous = None
        self.last_interval = None
        self.last_nominal = None
        self.load_interval = None
        self.request = None
        self.corrections = []


class Frame:
    def __init__(self, number, bn):
        self.number = number
        self.bn = bn
        self.received = 0
        self.pending = 0
        self.mic_fail = 0
        self.bursts = {}
        self.first_ts = None
        self.pending_pdu = {}


class Closed:
    """A closed frame on its way through the frame queue."""

    def __init__(self, stream, number, beats, slots, complete):
        self.stream = stream
        self.number = number
        self.beats = beats
        self.slots = slots
        self.complete = complete
        self.held_at = None
        self.entered = None
        self.left = None
        self.version = 0


class StreamFrames:
    """Base frame B, None while the stream is not open, and the open frames B and B + 1."""

    def __init__(self):
        self.base = None
        self.open = []


class Pdu:
    def __init__(self, index, aa, ts, chan, t0):
        self.index = index
        self.aa = aa
        self.ts = ts
        self.chan = chan
        self.t0 = t0
        self.t_last = None
        self.body = bytearray()
        self.beats = []


class Follower:
    def __init__(self, n_streams=16):
        self.n = n_streams
        self.ctrl = 0
        self.stream_en = 0
        self.loop = [[0] * 8 for _ in range(n_streams)]
        self.tbl = [0] * 256
        self.grp = [0] * 256
        self.key = [0] * 256
        self.stats = [0] * 9
        self.now_valid = False
        self.k = 0
        self.k_from = 0
        self.pred = [Predictor() for _ in range(n_streams)]
        self.flow = [None] * n_streams
        self.acknowledged = [0] * n_streams
        self.last = [None] * (n_streams // 2)
        self.flow_writes = [[] for _ in range(n_streams)]
        self.frames = [StreamFrames() for _ in range(n_streams)]
        self.pair_busy = [None] * (n_streams // 2)
        self.slots_held = {}
        self.next_slot_id = 0
        self.contexts = []
        self.ccm_free = (-10**9, -10**9)
        self.readout_free = (-10**9, -10**9)
        self.stalls = []
        self.queue = []
        self.waiting = []
        self.closed = {}
        self.held_discards = 0
        self.refused_claims = set()
        self.parked = []
        self.take_windows = [[] for _ in range(n_streams)]
        self.burst_results = {}
        self.takes_after_result = {}
        self.output = [[] for _ in range(n_streams)]
        self.events = []
        self.sequence = 0
        self.table_reads = []
        self.apb_writes = []
        self.stat_clears = []
        self.stat_times = []
        self.count_log = []
        self.notes = []

    # ------------------------------------------------------------------
    # configuration fields

    def aa(self, s):
        return self.loop[s][0]

    def sub_interval(self, s):
        return self.loop[s][1] & 0xFFFFFF

    def event_gap(self, s):
        return self.loop[s][2] & 0x1FFFFFFF

    def max_latency(self, s):
        return self.loop[s][3] & 0xFFFF

    def ww(self, s):
        return self.loop[s][3] >> 16

    def nse(self, s):
        return self.loop[s][4] & 0x1F

    def ft(self, s):
        return (self.loop[s][4] >> 16) & 0xFF

    def stype(self, s):
        return (self.loop[s][4] >> 24) & 3

    def group(self, s):
        return (self.loop[s][4] >> 28) & 7

    def min_latency(self):
        return self.ctrl >> 16

    def enabled(self, s):
        return (self.stream_en >> s) & 1

    def pair_table(self, p, time):
        self.table_reads.append(('tbl', 8 * p, time))
        self.table_reads.append(('tbl', 8 * p + 1, time))
        w0, w1 = self.tbl[8 * p], self.tbl[8 * p + 1]
        return {
            'bn': [w0 & 0xF, (w0 >> 4) & 0xF],
            'ft': [(w0 >> 8) & 0xFF, (w0 >> 16) & 0xFF],
            'irc': (w0 >> 8) & 0xF,
            'pto': (w0 >> 12) & 0xF,
            'enc': [(w0 >> 30) & 1, (w0 >> 31) & 1],
            'crc_init': w1 & 0xFFFFFF,
            'key': (w1 >> 24) & 0x1F,
            'dir': [(w1 >> 29) & 1, (w1 >> 30) & 1],
        }

    def group_map(self, g, time):
        base = 32 * g
        for w in range(21):
            self.table_reads.append(('grp', base + w, time))
            self.check_table_read('grp', base + w, time)
        n = self.grp[base] & 0x3F
        used = [(self.grp[base + 1 + i // 4] >> (8 * (i % 4))) & 0x3F for i in range(n)]
        inverse = [(self.grp[base + 11 + c // 4] >> (8 * (c % 4))) & 0x3F for c in range(37)]
        return used, inverse

    def key_entry(self, k, time):
        if time is not None:
            for w in range(6):
                self.table_reads.append(('key', 8 * k + w, time))
        words = self.key[8 * k:8 * k + 6]
        raw = b''.join(w.to_bytes(4, 'little') for w in words)
        return raw[:16], raw[16:24]

    # ------------------------------------------------------------------
    # event queue

    def schedule(self, nominal, handler, *args):
        self.sequence += 1
        heapq.heappush(self.events, (nominal, self.sequence, handler, args))

    def run_until(self, t):
        while self.events and self.events[0][0] <= t:
            nominal, _, handler, args = heapq.heappop(self.events)
            self.catch_up(nominal)
            handler(*args)
        self.catch_up(t)

    # ------------------------------------------------------------------
    # time base and schedule

    def now(self, t):
        return (t + self.k) & MASK32

    def condition_time(self, s):
        p = self.pred[s]
        target = p.nxt.start - self.ww(s) + self.max_latency(s)
        delta = s32(target - self.now(self.k_from))
        return self.k_from + max(delta, 0)

    def advance_timing(self, s):
        p = self.pred[s]
        cond = self.condition_time(s)
        # The advance waits for the channel of the window that the previous
        # one decided.
        late = max(cond, p.last_interval[1] + self.channel_bound()) + self.n + 6
        if p.last_nominal is not None:
            nominal = max(cond, p.last_nominal + self.n) + self.n // 2
            lo = max(cond, p.last_interval[0] + 1) - 2
        else:
            nominal = cond + self.n // 2
            lo = cond - 2
        return min(nominal, late), (lo, late)

    def channel_bound(self):
        return channel_bound(bin(self.stream_en).count('1'))

    def can_advance(self, s):
        return (self.now_valid and (self.ctrl & 1) and self.enabled(s)
                and self.pred[s].loaded and self.pred[s].last_interval is not None)

    def catch_up(self, t):
        while True:
            best = None
            for s in range(self.n):
                if not self.can_advance(s):
                    continue
                nominal, interval = self.advance_timing(s)
                if nominal <= t and (best is None or nominal < best[0]):
                    best = (nominal, s, interval)
            if best is None:
                return
            self.advance(best[1], best[0], best[2])

    def next_window(self, s, base, pending, created):
        nse = self.nse(s)
        if base.se < nse - 1:
            start = base.start + self.sub_interval(s) + pending
            return Window(start, base.event, base.se + 1, None, created)
        start = base.start + self.event_gap(s) + pending
        return Window(start, base.event + 1, 0, None, created)

    @staticmethod
    def corrected(window, pending):
        # the advance moves the window it makes current by the pending correction
        return Window(window.start + pending, window.event, window.se, window.chan, window.created)

    def successor(self, s, base, following, pending, created):
        """The following window, decided one advance earlier, placed after base."""
        step = self.event_gap(s) if following.se == 0 else self.sub_interval(s)
        return Window(base.start + step + pending, following.event, following.se, following.chan, created)

    def fill_channel(self, s, window, time):
        p = self.pred[s]
        p.request = time
        self.check_request_fields(s, time)
        used, inverse = self.group_map(self.group(s), time)
        chid = channel_id(self.aa(s))
        if window.se == 0:
            chan, index, lu = event_channel(window.event & 0xFFFF, chid, used, inverse)
        else:
            chan, index, lu = subevent_channel(p.last_index, p.lu, chid, used)
        p.lu = lu
        p.last_index = index
        window.chan = chan

    def load(self, s, interval):
        p = self.pred[s]
        event = self.loop[s][6] | (self.loop[s][7] & 0x7F) << 32
        # Until the first advance the design holds the first window as its next
        # window, which has its channel once the first request is answered.
        requests = (interval[0], interval[1] + 2 * self.channel_bound())
        p.cur = Window(self.loop[s][5], event, 0, None, (interval[0], interval[1] + self.channel_bound()))
        self.fill_channel(s, p.cur, requests)
        p.nxt = self.next_window(s, p.cur, 0, interval)
        self.fill_channel(s, p.nxt, requests)
        p.pending = 0
        p.loaded = True
        p.previous = None
        p.load_interval = interval
        self.prime(s)

        # a newly enabled stream starts with no flow state and no frames
        self.flow[s] = None
        self.acknowledged[s] = 0
        if self.last[s // 2] is not None:
            self.last[s // 2]['passed'] = False
        self.lane_mark(s, interval, f'reload of stream {s}')
        for entry in [e for e in self.parked if e['stream'] == s and e['gone'] is None]:
            entry['pdu'].outcome = 'discarded (reload)'
            self.unpark(entry, interval, free=entry['ready'] is not None)
        if self.frames[s].open:
            self.close_frames(s, list(self.frames[s].open), interval, f'reload of stream {s}')
        self.frames[s].base = None
        p.last_nominal = None

    def prime(self, s):
        """The first advance after a load, once both channels are in and `now` is valid.

        The model takes the windows of that advance at the load. The second one
        is in place with its channel by the latest time of the advance, and its
        successor is decided then."""
        p = self.pred[s]
        p.last_interval = None
        if not self.now_valid:
            return
        lo, hi = p.load_interval
        hi = max(hi + 2 * self.channel_bound(), self.k_from) + self.n + 6
        p.nxt.created = (lo, hi)
        p.last_interval = (lo, hi)
        p.following = self.next_window(s, p.nxt, 0, None)
        self.fill_channel(s, p.following, (lo, hi + self.channel_bound()))

    def check_corrections(self, s, interval):
        for arrival, value in self.pred[s].corrections:
            if overlap(arrival, interval) and (value != 0 or self.pred[s].pending != 0):
                raise Race(f'stream {s}: anchor correction {value} meets an advance at {interval}')

    def advance(self, s, nominal, interval):
        p = self.pred[s]
        self.check_corrections(s, interval)
        self.check_loop_writes(s, interval)
        p.previous = (p.cur, p.nxt)
        p.cur = self.corrected(p.nxt, p.pending)
        p.nxt = self.successor(s, p.cur, p.following, 0, interval)
        p.pending = 0
        p.following = self.next_window(s, p.nxt, 0, None)
        self.fill_channel(s, p.following, (interval[0], interval[1] + self.channel_bound()))
        p.last_interval = interval
        p.last_nominal = nominal
        if p.cur.se == 0:
            depth = self.ft(s) if self.stype(s) != 0 else 1
            if p.cur.event >= depth:
                self.flush(s, p.cur.event - depth, interval)

    def peek_advance(self, s):
        p = self.pred[s]
        if not self.can_advance(s):
            return None
        nominal, interval = self.advance_timing(s)
        cur = self.corrected(p.nxt, p.pending)
        return interval, (cur, self.successor(s, cur, p.following, 0, interval))

    def states_for(self, s, read):
        p = self.pred[s]
        states = [(p.cur, p.nxt)]
        if p.previous is not None and p.last_interval and overlap(p.last_interval, read):
            states.append(p.previous)
        peek = self.peek_advance(s)
        if peek and overlap(peek[0], read):
            states.append(peek[1])
        return states

    # ------------------------------------------------------------------
    # APB

    def apb_write(self, addr, data, interval):
        addr &= 0xFFC
        data &= MASK32
        if interval is not None:
            self.check_apb_write(addr, data, interval)
        if addr == 0x004:
            if interval is not None and (data ^ self.ctrl) & 1:
                self.check_enable_write(interval)
                self.apb_writes.append(('ctrl', 0, interval))
            self.ctrl = data & 0xFFFF0001
        elif addr == 0x010:
            rising = data & ~self.stream_en & ((1 << self.n) - 1)
            self.stream_en = data & ((1 << self.n) - 1)
            for s in range(self.n):
                if (rising >> s) & 1:
                    self.load(s, interval or (-10**9, -10**9))
        elif 0x020 <= addr <= 0x040:
            index = (addr - 0x020) // 4
            self.stats[index] = 0
            if interval is not None:
                self.stat_clears.append(interval)
                for t in self.stat_times:
                    if overlap(t, interval):
                        raise Race(f'statistics clear at {interval} meets a count at {t}')
        elif 0x100 <= addr < 0x100 + 32 * self.n:
            s, w = (addr - 0x100) // 32, ((addr - 0x100) % 32) // 4
            old = self.loop[s][w]
            self.loop[s][w] = data
            if interval is not None and old != data:
                self.apb_writes.append(('loop', s, interval))
                if w in (0, 4):
                    self.apb_writes.append(('request', s, interval))
        elif 0x400 <= addr < 0x800:
            self.table_write('tbl', self.tbl, (addr - 0x400) // 4, data, interval)
        elif 0x800 <= addr < 0xC00:
            self.table_write('grp', self.grp, (addr - 0x800) // 4, data, interval)
        elif 0xC00 <= addr:
            self.table_write('key', self.key, (addr - 0xC00) // 4, data, interval)
        else:
            raise ValueError(f'write to unmapped or read-only address {addr:#x}')

    def table_write(self, name, memory, word, data, interval):
        old = memory[word]
        memory[word] = data
        if interval is None or old == data:
            return
        for kind, address, time in self.table_reads:
            if kind == name and address == word and overlap(time, interval):
                raise Race(f'{name} word {word} written at {interval} while read at {time}')
        self.apb_writes.append((name, word, interval))

    def check_apb_write(self, addr, data, interval):
        if not 0x100 <= addr < 0x100 + 32 * self.n:
            return
        s, w = (addr - 0x100) // 32, ((addr - 0x100) % 32) // 4
        if self.loop[s][w] == data or not self.pred[s].loaded:
            return
        p = self.pred[s]
        if p.last_interval and overlap(p.last_interval, interval):
            raise Race(f'loop register write of stream {s} at {interval} meets an advance')
        if w in (0, 4) and p.request and overlap(p.request, interval):
            raise Race(f'aa or group write of stream {s} at {interval} meets a channel request')
        peek = self.peek_advance(s)
        if peek and overlap(peek[0], interval):
            raise Race(f'loop register write of stream {s} at {interval} meets an advance')

    def check_enable_write(self, interval):
        for s in range(self.n):
            p = self.pred[s]
            if not p.loaded or not self.enabled(s):
                continue
            if p.last_interval and overlap(p.last_interval, interval):
                raise Race(f'CTRL.enable write at {interval} meets an advance of stream {s}')
            if self.now_valid:
                nominal, advance = self.advance_timing(s)
                if overlap(advance, interval):
                    raise Race(f'CTRL.enable write at {interval} meets an advance of stream {s}')

    def check_table_read(self, name, word, time):
        for entry in self.apb_writes:
            if entry[0] == name and entry[1] == word and overlap(entry[2], time):
                raise Race(f'{name} word {word} read at {time} while written at {entry[2]}')

    def check_request_fields(self, s, interval):
        for entry in self.apb_writes:
            if entry[0] == 'request' and entry[1] == s and overlap(entry[2], interval):
                raise Race(f'aa or group of stream {s} written at {entry[2]} during a channel request at {interval}')

    def check_loop_writes(self, s, interval):
        for entry in self.apb_writes:
            if entry[0] == 'loop' and entry[1] == s and overlap(entry[2], interval):
                raise Race(f'loop registers of stream {s} written at {entry[2]} during an advance at {interval}')

    def read_register(self, addr):
        if addr == 0x000:
            return 0x15150100
        if addr == 0x004:
            return self.ctrl
        if addr == 0x008:
            return int(self.now_valid) | (self.ctrl & 1) << 1 | (SLOTS - len(self.slots_held)) << 8
        if addr == 0x010:
            return self.stream_en
        if addr == 0x014:
            return self.n
        if 0x020 <= addr <= 0x040:
            return self.stats[(addr - 0x020) // 4]
        if 0x100 <= addr < 0x100 + 32 * self.n:
            s, w = (addr - 0x100) // 32, ((addr - 0x100) % 32) // 4
            masks = [MASK32, 0xFFFFFF, 0x1FFFFFFF, MASK32, 0x73FF0F1F, MASK32, MASK32, 0x7F]
            return self.loop[s][w] & masks[w]
        if 0x400 <= addr < 0x800:
            return self.tbl[(addr - 0x400) // 4]
        if 0x800 <= addr < 0xC00:
            return self.grp[(addr - 0x800) // 4]
        raise ValueError(f'read of unmapped or write-only address {addr:#x}')

    # ------------------------------------------------------------------
    # statistics

    STAT_PDU, STAT_CRC, STAT_ADDR, STAT_WINDOW, STAT_DUP, STAT_MIC, STAT_OVERFLOW, STAT_COMPLETE, STAT_FLUSHED = range(9)

    def count(self, index, interval):
        self.stats[index] = min(self.stats[index] + 1, MASK32)
        self.stat_times.append(interval)
        self.count_log.append((index, interval))
        for clear in self.stat_clears:
            if overlap(clear, interval):
                raise Race(f'count at {interval} meets a statistics clear at {clear}')

    def stat_at(self, index, interval):
        """Value of a statistics counter read at `interval`, with no clear before it."""
        value = 0
        for logged, time in self.count_log:
            if logged != index:
                continue
            if overlap(time, interval):
                raise Race(f'read of STAT{index} at {interval} meets a count at {time}')
            value += time[1] < interval[0]
        return value

    # ------------------------------------------------------------------
    # ingest

    def beat0(self, pdu):
        t = pdu.t0 + 1
        level = (pdu.ts + self.min_latency()) & MASK32
        if not self.now_valid:
            self.now_valid = True
            self.k = level - t
            self.k_from = t
            for s in range(self.n):
                if self.pred[s].loaded and self.pred[s].last_interval is None:
                    self.prime(s)
        elif s32(level - self.now(t)) > 0:
            self.notes.append(f'now raised by {s32(level - self.now(t))} at T={pdu.t0}')
            self.k = level - t
            self.k_from = t
        pdu.k = self.k
        self.schedule(pdu.t0 + 4, self.decide, pdu)

    def matches(self, hit, pdu, states, read):
        results = [self.match_state(hit, pdu, state) for state in states]
        first = results[0]
        for other in results[1:]:
            if other[:3] != first[:3]:
                raise Race(f'PDU {pdu.index}: window decision depends on an advance near {read}: {results}')
        if first[0] == 'hit':
            window = first[3]
            if window.chan is None or window.created[1] > read[0] - MARGIN:
                raise Race(f'PDU {pdu.index}: channel of its window may not be ready')
        return first

    def match_state(self, hit, pdu, state):
        """Window and direction against the windows of the lowest matching stream."""
        cur, nxt = state
        ww = self.ww(hit)
        cis = self.stype(hit) != 0
        low = hit & ~1
        d_cur = s32(pdu.ts - cur.start)
        d_nxt = s32(pdu.ts - nxt.start)

        # central (or BIS) within ww of either window, peripheral after it
        if abs(d_cur) <= ww:
            window, peripheral = cur, False
        elif cis and d_cur > ww and d_nxt < -ww:
            window, peripheral = cur, True
        elif abs(d_nxt) <= ww:
            window, peripheral = nxt, False
        elif cis and d_nxt > ww:
            window, peripheral = nxt, True
        else:
            return ('miss', 'time', None)
        if window.chan is not None and window.chan != pdu.chan:
            return ('miss', 'channel', None)
        stream = low + int(peripheral) if cis else hit
        if not self.enabled(stream) or self.aa(stream) != pdu.aa:
            return ('miss', 'direction', None)
        return ('hit', stream, window.key(), window, 'next' if window is nxt else 'current')

    @staticmethod
    def cis_number(flow, sn, event, se, ft, bn):
        """CIS payload number from the flow state (SN of R, reference payload R) and the SN bit,
        and whether the PDU is a copy of R."""
        floor = max(event - ft + 1, 0) * bn
        upper = event * bn + min(se, bn - 1)
        if flow is None:
            return upper, False
        reference_sn, reference = flow
        if sn != reference_sn:
            return min(max(reference + 1, floor), upper), False
        # Only this row is a copy of R. A number clamped to the bound is none,
        # even where the bound equals R.
        if reference >= floor:
            if reference <= upper:
                return reference, True
            return upper, False

        # R is past its flush point, so the same SN means at least two new
        # payloads since then
        return min(max(reference + 2, floor), upper), False

    @staticmethod
    def next_reference(flow, acknowledged, nesn):
        """Flow state and acknowledged flag after a good PDU of the other stream of the pair."""
        reference_sn, reference = flow
        if not acknowledged and nesn != reference_sn:
            return flow, 1
        if acknowledged and nesn == reference_sn:
            return (reference_sn ^ 1, (reference + 1) & MASK39), 1
        return flow, acknowledged

    def number_cis(self, stream, sn, event, se, ft, bn):
        return self.cis_number(self.flow[stream], sn, event, se, ft, bn)

    def peer_holds(self, stream, window, sn):
        """True when the pair's last claimed PDU is the peer's PDU just before
        this one in its event, passed its CRC, and holds this payload by its NESN."""
        last = self.last[stream // 2]
        if last is None or not last['passed'] or last['event'] != window.event:
            return False
        if stream & 1:
            before = not last['peripheral'] and last['se'] == window.se
        else:
            before = last['peripheral'] and window.se > 0 and last['se'] == window.se - 1
        return before and last['nesn'] != sn

    def decide(self, pdu):
        t0 = pdu.t0
        read = (t0 + READ_WINDOW[0], t0 + READ_WINDOW[1])
        claim = (t0 + CLAIM_WINDOW[0], t0 + CLAIM_WINDOW[1])
        pdu.decision = None

        # address match, masked while CTRL.enable is 0
        for entry in self.apb_writes:
            if entry[0] in ('loop', 'ctrl') and overlap(entry[2], read):
                raise Race(f'PDU {pdu.index}: address match meets a {entry[0]} write')
        hits = [s for s in range(self.n) if self.enabled(s) and self.aa(s) == pdu.aa]
        if not self.ctrl & 1:
            hits = []
        if not hits:
            self.count(self.STAT_ADDR, claim)
            pdu.outcome = 'address miss'
            return
        hit = hits[0]
        pair = hit // 2
        table = self.pair_table(pair, read)
        for w in range(2):
            self.check_table_read('tbl', 8 * pair + w, read)
        length = pdu.body[1] if len(pdu.body) > 1 else 0

        # window and direction
        result = self.matches(hit, pdu, self.states_for(hit, read), read)
        if result[0] != 'hit':
            self.count(self.STAT_WINDOW, claim)
            pdu.outcome = f'window miss ({result[1]})'
            return
        stream, window = result[1], result[3]
        odd = stream & 1
        bn = table['bn'][odd]

        # one open PDU per pair
        busy = self.pair_busy[pair]
        if busy is not None:
            if read[0] <= busy[2] + MARGIN:
                raise Race(f'PDU {pdu.index}: pair {pair} is decided while its previous PDU is still in the pipeline')
            if busy[1] + MARGIN < read[0]:
                self.pair_busy[pair] = None
            elif busy[0] > claim[1] + MARGIN:
                self.count(self.STAT_DUP, claim)
                pdu.outcome = 'duplicate (pair open)'
                return
            else:
                raise Race(f'PDU {pdu.index}: pair {pair} may or may not still be open')

        # payload number
        header0 = pdu.body[0]
        lead = 0
        copy = held = False
        if self.stype(stream) == 0:
            group, burst = divmod(window.se, bn)
            if group >= table['irc']:
                lead = table['pto'] * (group - table['irc'] + 1)
            number = (window.event + lead) * bn + burst
            sn = None
        else:
            for write in self.flow_writes[stream]:
                if overlap(write, read):
                    raise Race(f'PDU {pdu.index}: flow state of stream {stream} is written near its decision')
            sn = (header0 >> 3) & 1
            number, copy = self.number_cis(stream, sn, window.event, window.se, table['ft'][odd], bn)
            held = self.flow[stream] is None and self.peer_holds(stream, window, sn)
        number &= MASK39
        frame, burst = divmod(number, bn)

        body = bytes(pdu.body)
        crc_ok = len(body) == length + 5 and crc24(body, table['crc_init']) == 0
        encrypted = table['enc'][odd]
        eop = (pdu.t_last + EOP_WINDOW[0], pdu.t_last + EOP_WINDOW[1])
        d = dict(stream=stream, pair=pair, event=window.event, se=window.se, start=window.start,
                 number=number, frame=frame, burst=burst, bn=bn, sn=sn, header0=header0,
                 length=length, table=table, ww=self.ww(stream), crc_ok=crc_ok,
                 encrypted=encrypted, eop=eop, window=result[4], copy=copy, held=held)
        d['plain'], d['mic_ok'] = self.decrypt(d, body)
        pdu.decision = d

        # claim, recorded as the pair's last CIS PDU whatever its answer
        if sn is not None:
            self.last[pair] = dict(peripheral=odd, event=window.event, se=window.se, passed=False, nesn=None)
        outcome = self.claim(stream, frame, burst, bn, lead, claim, pdu)
        if outcome not in ('ok', 'parked'):
            self.count(self.STAT_OVERFLOW if outcome == 'overflow' else self.STAT_DUP, claim)
            pdu.outcome = outcome

            # A CIS PDU refused as a slot overflow keeps its framing context
            # for the CRC alone, so that its end still moves the flow state.
            # Only an accepted PDU starts a flow state, because a refused one
            # opens no frame.
            if outcome == 'overflow' and sn is not None and self.flow[stream] is not None:
                self.open_context(pdu, pair, claim, eop, crc_ok)
                self.schedule(pdu.t_last + 10, self.end_of_refused, pdu)
                return

            # any other refused claim keeps its pair busy until the refusal
            self.pair_busy[pair] = (claim[1] + 1, claim[1] + 2, claim[1])
            return
        self.count(self.STAT_PDU, claim)
        pdu.outcome = 'accepted' if outcome == 'ok' else 'parked'

        # framing context, pair busy, flow state and correction timing
        self.open_context(pdu, pair, claim, eop, crc_ok)
        if crc_ok and self.stype(stream) in (0, 1):
            value = max(-d['ww'], min(d['ww'], s32(pdu.ts - window.start)))
            for s in (2 * pair, 2 * pair + 1):
                self.pred[s].corrections.append(((eop[0], eop[1] + 3), value))
        self.schedule(pdu.t_last + 10, self.end_of_pdu, pdu)

    def open_context(self, pdu, pair, claim, eop, crc_ok):
        self.contexts = [c for c in self.contexts if c[1] + MARGIN >= claim[0]]
        if len(self.contexts) >= CONTEXTS:
            raise Race(f'PDU {pdu.index}: more than {CONTEXTS} PDUs may be open')
        self.contexts.append(eop)
        self.pair_busy[pair] = (pdu.t_last + 1, pdu.t_last + 12, claim[1])
        stream = pdu.decision['stream']
        if crc_ok and pdu.decision['sn'] is not None:
            for s in (stream, stream ^ 1):
                self.flow_writes[s].append((eop[0], eop[1] + 2))

    def decrypt(self, d, body):
        payload = body[2:2 + d['length']]
        if not d['encrypted']:
            return payload, True
        if d['length'] < 4:
            return b'', False
        key, iv = self.key_entry(d['table']['key'], None)
        return le_decrypt(key, iv, d['number'], d['table']['dir'][d['stream'] & 1],
                          d['header0'], self.stype(d['stream']) != 0, payload)

    def end_of_pdu(self, pdu):
        d = pdu.decision
        stream, pair, eop = d['stream'], d['pair'], d['eop']
        self.record_end(d)
        if not d['crc_ok']:
            self.count(self.STAT_CRC, eop)
            self.result(stream, d['frame'], d['burst'], False, eop, pdu, crc=True)
            return
        self.write_flow(d)
        if self.stype(stream) in (0, 1):
            value = max(-d['ww'], min(d['ww'], s32(pdu.ts - d['start'])))
            for s in (2 * pair, 2 * pair + 1):
                self.pred[s].pending = value

        # CCM jobs run in order
        start = (max(eop[0], self.ccm_free[0]), max(eop[1], self.ccm_free[1]))
        if d['encrypted']:
            blocks = max(0, (d['length'] - 4 + 15) // 16)
            done = (start[0] + 22 * (blocks + 1), start[1] + 24 * (blocks + 2) + 50)
            key_read = (start[0], start[1] + 12)
            for w in range(6):
                self.check_table_read('key', 8 * d['table']['key'] + w, key_read)
            plain, ok = self.decrypt(d, bytes(pdu.body))
            if (plain, ok) != (d['plain'], d['mic_ok']):
                raise Race(f'PDU {pdu.index}: key changed while the PDU was in flight')
        else:
            done = (start[0] + 1, start[1] + 8)
        self.ccm_free = done
        d['done'] = done
        self.schedule((done[0] + done[1]) // 2, self.ccm_done, pdu)

    def end_of_refused(self, pdu):
        # no CRC count, slot, CCM job or anchor correction
        self.record_end(pdu.decision)
        if pdu.decision['crc_ok']:
            self.write_flow(pdu.decision)

    def record_end(self, d):
        if d['sn'] is not None:
            self.last[d['pair']].update(passed=d['crc_ok'], nesn=(d['header0'] >> 2) & 1)

    def write_flow(self, d):
        if d['sn'] is None:
            return
        stream = d['stream']

        # A copy of R keeps the acknowledged flag, because the peer answers a
        # payload that it holds with the same NESN. Any other write takes the
        # flag from the peer's PDU before it, which is 0 unless the write
        # makes the flow state valid.
        if not (d['copy'] and self.flow[stream] is not None):
            self.acknowledged[stream] = int(d['held'])
        self.flow[stream] = (d['sn'], d['number'])
        peer = stream ^ 1
        if self.flow[peer] is not None:
            nesn = (d['header0'] >> 2) & 1
            moved = self.next_reference(self.flow[peer], self.acknowledged[peer], nesn)
            self.flow[peer], self.acknowledged[peer] = moved

    def ccm_done(self, pdu):
        d = pdu.decision
        if not d['mic_ok']:
            self.count(self.STAT_MIC, d['done'])
        self.result(d['stream'], d['frame'], d['burst'], d['mic_ok'], d['done'], pdu)

    # ------------------------------------------------------------------
    # aligner

    def find(self, s, number):
        for frame in self.frames[s].open:
            if frame.number == number:
                return frame
        return None

    @staticmethod
    def result_bounds(pdu):
        """Earliest and latest time of the PDU's CRC or MIC result."""
        d = pdu.decision
        if not d['crc_ok']:
            return d['eop']
        if 'done' in d:
            return d['done']
        return (d['eop'][0] + 1, 10**12)

    @staticmethod
    def fails(pdu):
        d = pdu.decision
        return not d['crc_ok'] or not d['mic_ok']

    def claim(self, s, number, burst, bn, lead, interval, pdu):
        state = self.frames[s]
        if pdu.index in self.refused_claims:
            return 'overflow'

        # A pre-transmitted copy may not pass frames that can still receive
        # their own copies, so one that would is parked in a slot of its own.
        if state.base is None and lead >= 2:
            return self.park(s, number, burst, bn, interval, pdu)
        if state.base is not None and number < state.base:
            return 'duplicate (late)'
        if state.base is not None and number >= state.base + 2 and lead >= 3:
            return self.park(s, number, burst, bn, interval, pdu)
        self.lane_mark(s, interval, f'PDU {pdu.index}: claim for frame {number}')
        frame = self.find(s, number)
        if frame is None:
            # A claim never waits. It is refused while its stream holds a
            # closed frame, and when the frames it closes find no room.
            what = f'PDU {pdu.index}: claim for frame {number}'
            closing, base = self.claim_plan(s, number)
            holding = self.holding(s, interval)
            room = self.has_room(interval, len(closing)) if closing else True
            if holding or room is False:
                return 'overflow'
            if holding is None:
                raise Race(f'{what} at {interval} meets the move of the held frames of stream {s}')
            if room is None:
                raise Race(f'{what} at {interval}: the frame queue may or may not have room')
            if closing:
                self.close_frames(s, closing, interval, what)

            # The base moves with the close, even when no slot is free.
            if state.base is not None and state.base != base:
                state.base = base
                self.offer_takes(s, interval)
        else:
            earlier = self.burst_results.get((s, number, burst))
            if earlier is not None and not earlier[1] and overlap(earlier[0], interval):
                raise Race(f'PDU {pdu.index}: claim meets the failure of an earlier copy')
            if (frame.pending >> burst) & 1:
                other = frame.pending_pdu[burst]
                if self.fails(other) and self.result_bounds(other)[0] <= interval[1] + MARGIN:
                    raise Race(f'PDU {pdu.index}: claim meets the failure of pending PDU {other.index}')
                return 'duplicate'
            if (frame.received >> burst) & 1:
                return 'duplicate'
        held = len(self.slots_held)
        if held >= SLOTS - 1:
            for release in self.slots_held.values():
                if release is not None and overlap(release, interval):
                    raise Race(f'PDU {pdu.index}: free slot count is uncertain at its claim')
        if held >= SLOTS:
            return 'overflow'
        if frame is None:
            if state.base is None:
                state.base = number
                self.offer_takes(s, interval)
            frame = Frame(number, bn)
            state.open.append(frame)
            state.open.sort(key=lambda f: f.number)
        frame.pending |= 1 << burst
        frame.pending_pdu[burst] = pdu
        pdu.slot = self.next_slot_id
        self.next_slot_id += 1
        self.slots_held[pdu.slot] = None
        return 'ok'

    def free_slot(self, slot, interval):
        self.slots_held.pop(slot)

    def result(self, s, number, burst, ok, interval, pdu, crc=False):
        entry = getattr(pdu, 'parked', None)
        if entry is not None:
            self.parked_result(entry, ok, interval, crc)
            return
        self.burst_results[(s, number, burst)] = (interval, ok)
        for waiting in self.takes_after_result.pop((s, number, burst), []):
            self.schedule_take(waiting, (interval[0] + TAKE_WINDOW[0], interval[1] + TAKE_WINDOW[1]))
        frame = self.find(s, number)
        if frame is None or frame.pending_pdu.get(burst) is not pdu:
            pdu.outcome = 'discarded (frame closed)'
            record = self.closed.get((s, number))
            if (record is not None and record.held_at is not None and record.held_at[1] + MARGIN < interval[0]
                    and record.entered[0] > interval[1] + MARGIN):
                self.held_discards += 1
            self.free_slot(pdu.slot, interval)
            return
        frame.pending &= ~(1 << burst)
        del frame.pending_pdu[burst]
        if not ok:
            if not crc:
                frame.mic_fail |= 1 << burst
            self.free_slot(pdu.slot, interval)
            pdu.outcome = 'crc error' if crc else 'mic failure'
            return
        d = pdu.decision
        frame.received |= 1 << burst
        length = d['length'] - (4 if d['encrypted'] else 0)
        frame.bursts[burst] = (length, d['header0'], d['number'], d['plain'], pdu.slot)
        if frame.first_ts is None:
            frame.first_ts = pdu.ts
        pdu.outcome = 'received'
        self.emit_complete(s, number, interval)

    @staticmethod
    def complete(frame):
        return frame is not None and frame.received == (1 << frame.bn) - 1

    def claim_plan(self, s, number):
        """Open frames that a claim for the unopened frame `number` closes, and the base after it."""
        base = self.frames[s].base
        if base is None:
            return [], number
        if number <= base + 1:
            return [], base
        lower, upper = self.find(s, base), self.find(s, base + 1)
        if number == base + 2 and not self.complete(upper):
            return [f for f in (lower,) if f], base + 1
        return [f for f in (lower, upper) if f], number if number == base + 2 else number - 1

    def emit_complete(self, s, number, interval):
        """A complete frame closes only as the base, taking a complete B + 1 with it."""
        state = self.frames[s]
        frame = self.find(s, number)
        if number != state.base or not self.complete(frame):
            return
        closing = [frame]
        upper = self.find(s, number + 1)
        if self.complete(upper):
            closing.append(upper)
        self.close_frames(s, closing, interval, f'completion of stream {s}', checked=False)
        state.base = number + len(closing)
        self.offer_takes(s, interval)

    def flush(self, s, number, interval):
        state = self.frames[s]
        base = state.base
        if base is None or number < base:
            return
        self.lane_mark(s, interval, f'flush of stream {s} frame {number}')
        lower, upper = self.find(s, base), self.find(s, base + 1)
        if number == base and not self.complete(upper):
            closing, state.base = [lower], base + 1
        else:
            closing, state.base = [lower, upper], base + 2 if number == base else number + 1
        closing = [f for f in closing if f]
        for frame in closing:
            if frame.number <= number:
                self.check_close(s, frame, interval)
        if closing:
            self.close_frames(s, closing, interval, f'flush of stream {s} frame {number}', checked=False)
        self.offer_takes(s, interval)


    # ------------------------------------------------------------------
    # parked copies
    #
    # A parked copy goes through its CRC check and CCM job like any other,
    # but opens no frame and moves no base. Once its result is good and its
    # stream is open with the frame at most B + 1, the aligner takes it into
    # the frame within TAKE_WINDOW of whatever made that true. Every claim,
    # flush or reload of the stream that may change the answer must stay clear
    # of that window.

    def parked_count(self, interval):
        """Parked slots at `interval`, or None when a take or free may fall on either side."""
        most = sum(1 for e in self.parked if e['gone'] is None or e['gone'][1] + MARGIN >= interval[0])
        least = sum(1 for e in self.parked if e['gone'] is None or e['gone'][0] > interval[1] + MARGIN)
        if most >= PARK_LIMIT > least:
            return None
        return least

    def park(self, s, number, burst, bn, interval, pdu):
        self.parked = [e for e in self.parked if e['gone'] is None or e['gone'][1] + MARGIN >= interval[0]]
        count = self.parked_count(interval)
        if count is None:
            raise Race(f'PDU {pdu.index}: parked slot count is uncertain at its claim')
        held = len(self.slots_held)
        if held >= SLOTS - 1:
            for release in self.slots_held.values():
                if release is not None and overlap(release, interval):
                    raise Race(f'PDU {pdu.index}: free slot count is uncertain at its claim')
        if count >= PARK_LIMIT or held >= SLOTS:
            return 'overflow'
        entry = dict(stream=s, frame=number, burst=burst, bn=bn, pdu=pdu, ready=None, take=None, gone=None)
        self.parked.append(entry)
        pdu.parked = entry
        pdu.slot = self.next_slot_id
        self.next_slot_id += 1
        self.slots_held[pdu.slot] = None
        return 'parked'

    def unpark(self, entry, interval, free=True):
        if entry['gone'] is None:
            entry['gone'] = interval
        if free and entry['pdu'].slot in self.slots_held:
            self.free_slot(entry['pdu'].slot, interval)

    def parked_result(self, entry, ok, interval, crc):
        pdu = entry['pdu']
        if entry['gone'] is not None:
            self.unpark(entry, interval)
            return
        if not ok:
            pdu.outcome = 'crc error' if crc else 'mic failure'
            self.unpark(entry, interval)
            return
        entry['ready'] = interval
        self.offer_takes(entry['stream'], interval)

    def offer_takes(self, s, interval):
        base = self.frames[s].base
        if base is None:
            return
        for entry in self.parked:
            if (entry['stream'] != s or entry['gone'] is not None or entry['ready'] is None
                    or entry['take'] is not None or entry['frame'] > base + 1):
                continue
            ready = entry['ready']
            window = (max(interval[0], ready[0]) + TAKE_WINDOW[0], max(interval[1], ready[1]) + TAKE_WINDOW[1])
            self.schedule_take(entry, window)

    def schedule_take(self, entry, window):
        # The aligner visits its parking entries in turn, so of two copies of
        # one burst that are due together either may be taken first.
        for other in self.parked:
            if (other is not entry and other['gone'] is None and other['take'] is not None
                    and (other['stream'], other['frame'], other['burst']) == (entry['stream'], entry['frame'], entry['burst'])
                    and overlap(other['take'], window)):
                raise Race(f'PDU {entry["pdu"].index}: take at {window} meets the take of another parked copy '
                           f'of the same burst at {other["take"]}')
        entry['take'] = window
        self.take_windows[entry['stream']].append(window)
        self.schedule((window[0] + window[1]) // 2, self.take, entry)

    def lane_mark(self, s, interval, what):
        """An operation of stream s that may change the answer to a take."""
        for window in self.take_windows[s]:
            if overlap(window, interval):
                raise Race(f'{what} at {interval} meets the take of a parked slot at {window}')

    def take(self, entry):
        if entry['gone'] is not None:
            return
        s, number, burst = entry['stream'], entry['frame'], entry['burst']
        window, pdu = entry['take'], entry['pdu']
        state = self.frames[s]
        frame = self.find(s, number)
        if number < state.base:
            pdu.outcome = 'discarded (late)'
            self.unpark(entry, window)
            return
        if frame is not None and (frame.received >> burst) & 1:
            pdu.outcome = 'discarded (duplicate)'
            self.unpark(entry, window)
            return
        if frame is not None and (frame.pending >> burst) & 1:
            # kept parked, since the pending copy may still fail, and taken
            # again after that copy's result
            self.takes_after_result.setdefault((s, number, burst), []).append(entry)
            return
        if frame is None:
            holding = self.holding(s, window)
            if holding is None:
                raise Race(f'PDU {pdu.index}: take at {window} meets the move of the held frames of stream {s}')
            if holding:
                # kept parked and taken at a visit after the move
                last = [c for c in self.waiting if c.stream == s][-1]
                self.schedule_take(entry, (last.entered[0] + TAKE_WINDOW[0], last.entered[1] + TAKE_WINDOW[1]))
                return
            frame = Frame(number, entry['bn'])
            state.open.append(frame)
            state.open.sort(key=lambda f: f.number)
        entry['gone'] = window
        d = pdu.decision
        frame.received |= 1 << burst
        length = d['length'] - (4 if d['encrypted'] else 0)
        frame.bursts[burst] = (length, d['header0'], d['number'], d['plain'], pdu.slot)
        if frame.first_ts is None:
            frame.first_ts = pdu.ts
        self.burst_results[(s, number, burst)] = (window, True)
        pdu.outcome = 'received'
        self.emit_complete(s, number, window)

    # ------------------------------------------------------------------
    # frame queue
    #
    # Closing never waits for the read-out. The frames that one operation
    # closes enter the frame queue together when it has room for all of them
    # and their stream holds no closed frame. Otherwise they are held in the
    # stream's record and moved in as the read-out makes room, lower frames
    # first within a stream and in any order across streams. The moves are
    # round robin, but the model allows any order, so its bounds are wider.
    # Flushes, reloads and slot events are decided the same way with or
    # without a stall. Only claims read the hold and the room, and a claim
    # can only be refused as a slot overflow, so a read-out stall changes the
    # frames sent and the statistics only through those refusals at the
    # input. stall_rule checks this on every stalled run it is given.

    def has_room(self, interval, needed):
        """True when the frame queue certainly has room, False when it certainly has none, else None."""
        self.queue = [c for c in self.queue if c.left[1] >= interval[0] - 10000]
        most = sum(1 for c in self.queue
                   if c.entered[0] <= interval[1] + MARGIN and c.left[1] >= interval[0] - MARGIN)
        least = sum(1 for c in self.queue
                    if c.entered[1] + MARGIN < interval[0] and c.left[0] > interval[1] + MARGIN)
        if most + needed <= FRAME_QUEUE:
            return True
        if least + needed > FRAME_QUEUE:
            return False
        return None

    def holding(self, s, interval):
        """True while stream s certainly holds a closed frame, False when it certainly holds none, else None."""
        frames = [c for c in self.waiting if c.stream == s]
        if not frames:
            return False
        last = frames[-1]
        if last.entered[0] > interval[1] + MARGIN:
            return True
        if last.entered[1] + MARGIN < interval[0]:
            return False
        return None

    def close_frames(self, s, frames, interval, what, checked=True):
        holding = self.holding(s, interval)
        room = self.has_room(interval, len(frames))
        direct = holding is False and room is True
        if not direct and holding is not True and room is not False:
            raise Race(f'{what} at {interval}: the frame queue may or may not take its frames')
        records = [self.close(s, frame, interval, checked) for frame in frames]
        if direct:
            for record in records:
                self.enter(record, interval)
            return
        still = [c for c in self.waiting if c.stream == s and c.entered[1] + MARGIN >= interval[0]]
        if len(still) + len(records) + len(self.frames[s].open) > 2:
            raise RuntimeError(f'stream {s} would have more than two frames open or held at {interval}')
        for record in records:
            record.held_at = interval
            self.waiting.append(record)
            self.queue.append(record)
        self.notes.append(f'{what} at {interval}: frames {[r.number for r in records]} held')
        self.plan_moves(interval)

    def enter(self, record, interval):
        """Frame queue entry at `interval`, with the serial read-out behind it."""
        record.entered = interval
        start = (max(interval[0] + 2, self.readout_free[0]), max(interval[1] + 4, self.readout_free[1]))
        end = (self.ready_time(start[0], record.beats, False) + 2,
               self.ready_time(start[1], 4 * record.beats + 24, True))
        self.readout_free = end
        self.queue.append(record)
        self.set_left(record, end)

    def plan_moves(self, now):
        """Entry and exit bounds of every held frame.

        With n frames in the queue, the held frame with r lower held frames of
        its own stream needs at least n + r - 7 departures, and at most
        n + r + (frames held by other streams) - 7, because a move may pick any
        stream. Frames that need more departures than the queue holds wait for
        frames moved before them, which leave by the end of the whole batch.
        """
        self.waiting = [c for c in self.waiting if c.entered is None or c.entered[1] + MARGIN >= now[0]]
        batch = set(map(id, self.waiting))
        present = sorted((c for c in self.queue if id(c) not in batch and c.left[1] + MARGIN >= now[0]),
                         key=lambda c: c.left)
        departures = [c.left for c in present]
        n = len(departures)
        base = (max([now[0]] + [d[0] for d in departures]), max([now[1]] + [d[1] for d in departures]))
        total = sum(4 * c.beats + 24 + MOVE_WINDOW[1] for c in self.waiting)
        batch_end = self.ready_time(base[1] + MOVE_WINDOW[1], total, True)
        free_lo = base[0]
        for index, c in enumerate(self.waiting):
            rank = sum(1 for other in self.waiting[:index] if other.stream == c.stream)
            others = sum(1 for other in self.waiting if other.stream != c.stream)
            first = n + rank - (FRAME_QUEUE - 1)
            last = first + others
            if first <= 0:
                lo = c.held_at[0]
            else:
                lo = departures[min(first, n) - 1][0]
            if last <= 0:
                hi = c.held_at[1]
            elif last <= n:
                hi = departures[last - 1][1]
            else:
                hi = batch_end
            entered = (max(lo, c.held_at[0]) + MOVE_WINDOW[0], max(hi, c.held_at[1]) + MOVE_WINDOW[1])
            if c.entered is not None:
                entered = (max(entered[0], c.entered[0]), max(entered[1], c.entered[1]))
            c.entered = entered
            left = (self.ready_time(entered[0] + 2, c.beats, False) + 2,
                    max(batch_end, self.ready_time(entered[1] + 4, 4 * c.beats + 24, True)))
            free_lo = max(free_lo, left[0])
            self.set_left(c, left)
        self.readout_free = (free_lo, max([batch_end] + [c.left[1] for c in self.waiting]))

    def set_left(self, record, left):
        """A frame is counted and its slots return after its last beat."""
        record.left = left
        record.version += 1
        for slot in record.slots:
            self.slots_held[slot] = left
        self.schedule((left[0] + left[1]) // 2, self.release, record, record.version)

    def release(self, record, version):
        if version != record.version:
            return
        self.count(self.STAT_COMPLETE if record.complete else self.STAT_FLUSHED, record.left)
        for slot in record.slots:
            self.free_slot(slot, record.left)

    def ready_time(self, t, cycles, late):
        """Time at which `cycles` cycles with m_axis_tready high have passed since t."""
        for start, end in self.stalls:
            start, end = (start, end + 2) if late else (start + 2, end)
            if end <= t:
                continue
            if start >= t + cycles:
                break
            if start > t:
                cycles -= start - t
            t = end
        return t + cycles

    def check_close(self, s, frame, interval):
        for burst in range(frame.bn):
            earlier = self.burst_results.get((s, frame.number, burst))
            if earlier is not None and overlap(earlier[0], interval):
                raise Race(f'stream {s} frame {frame.number}: closing meets the result of burst {burst}')
        for burst, pdu in frame.pending_pdu.items():
            if self.result_bounds(pdu)[0] <= interval[1] + MARGIN:
                raise Race(f'stream {s} frame {frame.number}: closing meets pending PDU {pdu.index}')

    def close(self, s, frame, interval, checked=True):
        if checked:
            self.check_close(s, frame, interval)
        self.frames[s].open.remove(frame)
        complete = frame.received == (1 << frame.bn) - 1
        beats = []
        ts = frame.first_ts if frame.first_ts is not None else 0
        descriptor = (s | (0 if complete else 1) << 8 | frame.bn << 12 | frame.received << 16
                      | frame.mic_fail << 24 | (ts & MASK32) << 32)
        beats.append((1, 0xFF, descriptor))
        beats.append((2, 0xFF, frame.number & MASK39))
        slots = []
        for burst in range(frame.bn):
            if not (frame.received >> burst) & 1:
                continue
            length, header0, number, plain, slot = frame.bursts[burst]
            slots.append(slot)
            beats.append((3, 0xFF, burst | length << 8 | header0 << 16 | (number & MASK39) << 24))
            data = plain[:length]
            for i in range(0, length, 8):
                chunk = data[i:i + 8]
                beats.append((4, (1 << len(chunk)) - 1, int.from_bytes(chunk, 'little')))
        self.output[s].append([(tuser, keep, int(i == len(beats) - 1), tdata)
                               for i, (tuser, keep, tdata) in enumerate(beats)])
        record = Closed(s, frame.number, len(beats), slots, complete)
        self.closed[(s, frame.number)] = record
        return record

    # ------------------------------------------------------------------
    # input records

    def parse(self, records):
        """Groups beats into PDUs exactly as the ingest frames them."""
        actions = []
        open_pdus = {}
        pdus = []
        last_t = None
        started = False
        stall_from = None
        for record in records:
            kind = record[0]
            if kind == 'cfg':
                actions.append(('cfg', last_t if started else None, record[1], record[2]))
            elif kind == 'go':
                started = True
                last_t = 0
            elif kind == 'beat':
                _, t, chan, phy, tdata, ts, keep, last = record
                if last_t is not None and pdus and t <= last_t:
                    raise ValueError(f'beat times must increase (T={t})')
                last_t = t
                if chan >= 40:
                    continue
                pdu = open_pdus.get(chan)
                if pdu is None:
                    pdu = Pdu(len(pdus), tdata, ts, chan, t)
                    pdus.append(pdu)
                    open_pdus[chan] = pdu
                    actions.append(('pdu', t, pdu))
                else:
                    if len(pdu.beats) == 1 and t != pdu.beats[0] + 1:
                        raise ValueError(f'beat 1 of PDU {pdu.index} is not in the cycle after beat 0')
                    count = bin(keep).count('1') if last else 4
                    pdu.body += tdata.to_bytes(4, 'little')[:count]
                pdu.beats.append(t)
                if last:
                    pdu.t_last = t
                    del open_pdus[chan]
                last_t = t
            elif kind == 'idle':
                last_t = record[1]
                actions.append(('idle', last_t))
            elif kind == 'ready':
                if last_t is not None and record[1] < last_t:
                    raise ValueError(f'ready record at T={record[1]} is not in time order')
                last_t = record[1]
                if record[2] == 0 and stall_from is None:
                    stall_from = last_t
                elif record[2] == 1 and stall_from is not None:
                    self.stalls.append((stall_from, last_t))
                    stall_from = None
                actions.append(('idle', last_t))
            elif kind == 'end':
                break
        if open_pdus:
            raise ValueError('a PDU has no last beat')
        if stall_from is not None:
            raise ValueError(f'm_axis_tready is held low from T={stall_from} to the end')
        return actions, pdus, last_t

    def run(self, records):
        actions, pdus, end = self.parse(records)
        for action in actions:
            if action[0] == 'cfg':
                if action[1] is None:
                    self.apb_write(action[2], action[3], None)
                else:
                    t = action[1]
                    self.run_until(t)
                    self.apb_write(action[2], action[3], (t + APB_EFFECT[0], t + APB_EFFECT[1]))
            elif action[0] == 'pdu':
                self.run_until(action[1])
                self.beat0(action[2])
            else:
                self.run_until(action[1])
        self.run_until(end)
        return pdus

    def drained(self):
        problems = []
        for s in range(self.n):
            for frame in self.frames[s].open:
                problems.append(f'stream {s} frame {frame.number} still open')
        if self.slots_held:
            problems.append(f'{len(self.slots_held)} slots still held')
        if self.events:
            problems.append(f'{len(self.events)} events still queued')
        return problems


def stall_rule(records, n_streams=16, model=None):
    """Runs the records with their read-out stalls and checks what the stalls change.

    The frames and statistics of the stalled run must equal those of the same
    records without the stalls in which every PDU that the stalled run
    refused as a slot overflow is refused at its claim. Returns the stalled
    model, its PDUs, the PDUs that only the stalls refused and a list of
    differences.
    """
    model = model or Follower
    stalled = model(n_streams)
    pdus = stalled.run(records)
    free_records = [r for r in records if r[0] != 'ready']
    free_pdus = model(n_streams).run(free_records)
    refused = [p for p, q in zip(pdus, free_pdus) if p.outcome == 'overflow' and q.outcome != 'overflow']
    forced = model(n_streams)
    forced.refused_claims = {p.index for p in pdus if p.outcome == 'overflow'}
    forced.run(free_records)
    problems = []
    for s in range(n_streams):
        if forced.output[s] != stalled.output[s]:
            problems.append(f'stream {s}: {len(stalled.output[s])} frames with the stall, '
                            f'{len(forced.output[s])} without it and with its refusals')
    if forced.stats != stalled.stats:
        problems.append(f'statistics {stalled.stats} with the stall, {forced.stats} without it and with its refusals')
    return stalled, pdus, refused, problems
