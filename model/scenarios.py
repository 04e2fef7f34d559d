# =============================================================================
# scenarios.py    Transmitter side of the testbench scenarios
# =============================================================================
import random

from ccm import le_encrypt
from link import channel_id, crc_bytes, event_channel, inverse_map, subevent_channel

MASK32 = 0xFFFFFFFF
MIN_LATENCY = 64
ALL_CHANNELS = list(range(37))
NINE_CHANNELS = [9, 10, 21, 22, 23, 33, 34, 35, 36]


# =============================================================================
# Builder: configuration, PDUs and live writes of one scenario
# =============================================================================

class Stream:
    def __init__(self, **fields):
        self.__dict__.update(fields)


class Builder:
    def __init__(self, name, seed, origin):
        self.name = name
        self.rng = random.Random(seed)
        self.pre = []
        self.live = []
        self.pdus = []
        self.stalls = []
        self.streams = {}
        self.keys = {}
        self.origin = origin
        self.drain = 4000
        self.pre.append(('cfg', 0x004, MIN_LATENCY << 16 | 1))

    # ------------------------------------------------------------------
    # configuration

    def cfg(self, addr, data):
        self.pre.append(('cfg', addr, data & MASK32))

    def group(self, g, used, write=None):
        write = write or self.cfg
        inverse = inverse_map(used)
        words = [0] * 21
        words[0] = len(used)
        for i, channel in enumerate(used):
            words[1 + i // 4] |= channel << (8 * (i % 4))
        for c in range(37):
            words[11 + c // 4] |= inverse[c] << (8 * (c % 4))
        for w, value in enumerate(words):
            write(0x800 + 4 * (32 * g + w), value)

    def key(self, k, key=None, iv=None, write=None):
        write = write or self.cfg
        key = key or bytes(self.rng.randrange(256) for _ in range(16))
        iv = iv or bytes(self.rng.randrange(256) for _ in range(8))
        raw = key + iv
        for w in range(6):
            write(0xC00 + 4 * (8 * k + w), int.from_bytes(raw[4 * w:4 * w + 4], 'little'))
        self.keys[k] = (key, iv)
        return key, iv

    def stream(self, s, aa, stype, bn, nse, sub_interval, iso, anchor, event_start, ww=24,
               max_latency=400, ft=1, group=0, encrypted=False, direction=0, used=ALL_CHANNELS,
               preload=True):
        event_gap = iso - (nse - 1) * sub_interval
        st = Stream(s=s, aa=aa, stype=stype, bn=bn, nse=nse, sub_interval=sub_interval, iso=iso,
                    event_gap=event_gap, anchor=anchor & MASK32, event_start=event_start, ww=ww,
                    max_latency=max_latency, ft=ft, group=group, encrypted=encrypted,
                    direction=direction, used=used)
        self.streams[s] = st
        if preload:
            self.write_loop(s, self.cfg)
        return st

    def loop_words(self, s):
        st = self.streams[s]
        return [st.aa, st.sub_interval, st.event_gap, st.ww << 16 | st.max_latency,
                st.nse | st.bn << 8 | st.ft << 16 | st.stype << 24 | st.group << 28,
                st.anchor, st.event_start & MASK32, st.event_start >> 32]

    def write_loop(self, s, write):
        for w, value in enumerate(self.loop_words(s)):
            write(0x100 + 32 * s + 4 * w, value)

    def pair(self, p, crc_init, key_index=0, irc=1, pto=0, write=None):
        write = write or self.cfg
        words = self.pair_words(p, crc_init, key_index, irc, pto)
        for w, value in enumerate(words):
            write(0x400 + 4 * (8 * p + w), value)
        for s in (2 * p, 2 * p + 1):
            if s in self.streams:
                self.streams[s].crc_init = crc_init
                self.streams[s].key_index = key_index
                self.streams[s].irc = irc
                self.streams[s].pto = pto
        return words

    def pair_words(self, p, crc_init, key_index, irc, pto):
        low = self.streams.get(2 * p)
        high = self.streams.get(2 * p + 1)
        kinds = {st.stype != 0 for st in (low, high) if st}
        if len(kinds) > 1:
            raise ValueError(f'{self.name}: pair {p} holds a BIS and a CIS stream')

        # bits 23:8 hold FT of both streams for a CIS pair, IRC and PTO for a BIS pair
        cis = kinds == {True}
        w0 = 0 if cis else irc << 8 | pto << 12
        w1 = crc_init | key_index << 24
        if low:
            w0 |= low.bn | int(low.encrypted) << 30 | (low.ft << 8 if cis else 0)
            w1 |= low.direction << 29
        if high:
            w0 |= high.bn << 4 | int(high.encrypted) << 31 | (high.ft << 16 if cis else 0)
            w1 |= high.direction << 30
        return [w0, w1]

    def enable(self, mask):
        self.cfg(0x010, mask)

    # ------------------------------------------------------------------
    # time

    def t_of(self, capture):
        """Bench cycle at which capture time `capture` is reached."""
        return (capture - self.origin) & MASK32

    def stall(self, t_start, t_end):
        """m_axis_tready held low from bench cycle t_start to t_end."""
        self.stalls.append((t_start, t_end))

    def live_write(self, t_min, addr, data, t_max=None):
        """APB write placed at the first gap in the beats at or after t_min."""
        self.live.append((t_min, t_max if t_max is not None else t_min + 2000, addr, data & MASK32))

    # ------------------------------------------------------------------
    # PDUs

    def add_pdu(self, aa, ts, chan, body, latency=None, pace=1, max_latency=400, note='', counter=None):
        latency = MIN_LATENCY + 24 if latency is None else latency
        words = [aa]
        padded = bytes(body) + bytes(-len(body) % 4)
        words += [int.from_bytes(padded[i:i + 4], 'little') for i in range(0, len(padded), 4)]
        last_bytes = len(body) % 4 or 4
        self.pdus.append(dict(t0=self.t_of(ts) + latency, ts=ts & MASK32, chan=chan, words=words,
                              keep=(1 << last_bytes) - 1, pace=pace, max_latency=max_latency,
                              note=note, counter=counter))

    def foreign_pdu(self, t0, chan, length, pace=2):
        aa = self.rng.randrange(1 << 32) | 0x01000000
        payload = bytes(self.rng.randrange(256) for _ in range(length))
        header = bytes([0x00, length])
        body = header + payload + crc_bytes(header + payload, 0x555555)
        ts = (t0 + self.origin - MIN_LATENCY - 16) & MASK32
        self.add_pdu(aa, ts, chan, body, latency=MIN_LATENCY + 16, pace=pace, note='foreign')
        self.pdus[-1]['t0'] = t0

    # ------------------------------------------------------------------
    # stim records

    def schedule_beats(self):
        pending = sorted(self.pdus, key=lambda p: p['t0'])
        for index, pdu in enumerate(pending):
            pdu['order'] = index
        beats = []
        busy = {}
        active = []
        t = pending[0]['t0'] if pending else 0
        queue = list(pending)
        reserved = None
        turn = 0
        while queue or active or reserved:
            if reserved and reserved[0] == t:
                pdu = reserved[1]
                beats.append((t, pdu, 1))
                pdu['next'] = 2
                pdu['ready'] = t + pdu['pace']
                if len(pdu['words']) > 2:
                    active.append(pdu)
                else:
                    busy.pop(pdu['chan'])
                reserved = None
                t += 1
                continue
            start = None
            for pdu in queue:
                if pdu['t0'] > t:
                    break
                if pdu['chan'] not in busy:
                    start = pdu
                    break
            if start:
                queue.remove(start)
                busy[start['chan']] = start
                beats.append((t, start, 0))
                reserved = (t + 1, start)
                t += 1
                continue
            ready = [p for p in active if p['ready'] <= t]
            if ready:
                turn = (turn + 1) % len(ready)
                pdu = ready[turn]
                beats.append((t, pdu, pdu['next']))
                pdu['next'] += 1
                pdu['ready'] = t + pdu['pace']
                if pdu['next'] == len(pdu['words']):
                    active.remove(pdu)
                    busy.pop(pdu['chan'])
                t += 1
                continue
            candidates = [p['ready'] for p in active]
            candidates += [p['t0'] for p in queue if p['chan'] not in busy]
            t = max(t + 1, min(candidates)) if candidates else t + 1
        return beats

    def records(self, end):
        records = list(self.pre)
        records.append(('chk', 0x000, 0x15150100, MASK32))
        records.append(('go',))
        beats = self.schedule_beats()
        beat_times = sorted(t for t, _, _ in beats)
        placed = []
        previous = None
        for t_min, t_max, addr, data in sorted(self.live, key=lambda w: w[0]):
            t = t_min if previous is None else max(t_min, previous + 100)
            while True:
                clash = [b for b in beat_times if t <= b < t + 150]
                if not clash:
                    break
                t = clash[-1] + 1
            if t > t_max:
                raise ValueError(f'{self.name}: no gap for the write to {addr:#x} between T={t_min} and T={t_max}')
            placed.append((t, addr, data))
            previous = t
        timeline = []
        for t, pdu, index in beats:
            words = pdu['words']
            last = index == len(words) - 1
            ts = pdu['ts'] if index == 0 else (pdu['ts'] + 1200 * index) & MASK32
            keep = pdu['keep'] if last else 0xF
            timeline.append((t, 1, ('beat', t, pdu['chan'], 1, words[index], ts, keep, int(last))))
        for t, addr, data in placed:
            timeline.append((t, 0, ('idle', t)))
            timeline.append((t, 0, ('cfg', addr, data)))
        taken = set(beat_times)
        for t_start, t_end in self.stalls:
            for t, value in ((t_start, 0), (t_end, 1)):
                while t in taken:
                    t += 1
                timeline.append((t, 0, ('ready', t, value)))
        timeline.sort(key=lambda item: (item[0], item[1]))
        for t, kind, record in timeline:
            records.append(record)
        records.append(('idle', end))
        return records, beats


# =============================================================================
# Transmitter schedules
# =============================================================================

class Schedule:
    """Times and channels of one stream as its transmitter sends them."""

    def __init__(self, builder, st, drift_ppm=0.0, iso_change=None, map_change=None):
        self.b = builder
        self.st = st
        self.drift = drift_ppm
        self.iso_change = iso_change or {}
        self.map_change = map_change or {}
        self.starts = {st.event_start: st.anchor}
        self.channels = {}

    def iso(self, event):
        value = self.st.iso
        for first, iso in sorted(self.iso_change.items()):
            if event >= first:
                value = iso
        return value

    def used(self, event):
        used = self.st.used
        for first, new in sorted(self.map_change.items()):
            if event >= first:
                used = new
        return used

    def start(self, event, se=0):
        st = self.st
        if self.drift:
            offset = round((event - st.event_start) * st.iso * (1 + self.drift * 1e-6))
            return (st.anchor + offset + se * st.sub_interval) & MASK32
        e = max(e for e in self.starts if e <= event)
        while e < event:
            self.starts[e + 1] = (self.starts[e] + self.iso(e + 1)) & MASK32
            e += 1
        return (self.starts[event] + se * st.sub_interval) & MASK32

    def channel(self, event, se):
        if event not in self.channels:
            used = self.used(event)
            inverse = inverse_map(used)
            chid = channel_id(self.st.aa)
            chan, index, lu = event_channel(event & 0xFFFF, chid, used, inverse)
            chain = [chan]
            for _ in range(1, self.st.nse):
                chan, index, lu = subevent_channel(index, lu, chid, used)
                chain.append(chan)
            self.channels[event] = chain
        return self.channels[event][se]


def make_body(header0, payload, crc_init, corrupt=None, rng=None):
    header = bytes([header0, len(payload)])
    body = bytearray(header + payload + crc_bytes(header + payload, crc_init))
    if corrupt == 'crc':
        body[2 + rng.randrange(max(1, len(payload)))] ^= 1 << rng.randrange(8)
    elif corrupt == 'sn':
        body[0] ^= 0x08
    return bytes(body)


def payload_for(b, st, counter, header0, length, key=None):
    plain = bytes(b.rng.randrange(256) for _ in range(length))
    if not st.encrypted:
        return plain
    key, iv = key or b.keys[st.key_index]
    return le_encrypt(key, iv, counter, st.direction, header0, st.stype != 0, plain)


def corrupt_mic(payload, index=3):
    damaged = bytearray(payload)
    damaged[index - 4] ^= 0x40
    return bytes(damaged)


def send(b, sched, event, se, counter, header0, length, capture='ok', offset=0, latency=None,
         pace=1, key=None, note=''):
    """Adds one PDU of stream sched.st as captured by the analyzer."""
    st = sched.st
    if capture == 'miss':
        return
    payload = payload_for(b, st, counter, header0, length, key)
    if capture == 'mic':
        payload = corrupt_mic(payload)
    elif capture.startswith('mic'):
        payload = corrupt_mic(payload, int(capture[3:]))
    corrupt = capture if capture in ('crc', 'sn') else None
    body = make_body(header0, payload, st.crc_init, corrupt, b.rng)
    ts = (sched.start(event, se) + offset) & MASK32
    label = f'byte {capture[3:]} mic' if capture.startswith('mic') and capture != 'mic' else capture
    b.add_pdu(st.aa, ts, sched.channel(event, se), body, latency=latency, pace=pace,
              max_latency=st.max_latency, note=note or f'stream {st.s} event {event} se {se} P{counter} {label}',
              counter=counter)


# =============================================================================
# CIS transmitter
# =============================================================================

class CisDirection:
    """One direction of a CIS: sends the oldest payload that is neither acknowledged nor flushed.

    A sender joins in step, with every payload before its first event
    acknowledged, or, with behind, FT - 1 events behind at the oldest payload
    not yet flushed.
    """

    def __init__(self, bn, ft, first_event, behind=False):
        self.bn = bn
        self.ft = ft
        self.payload = (max(first_event - ft + 1, 0) if behind else first_event) * bn
        self.sn = 0
        self.sent = None
        self.held = None

    def start_event(self, event):
        oldest = max(event - self.ft + 1, 0) * self.bn
        if self.payload < oldest:
            self.payload = oldest

    def current(self, event):
        if self.payload // self.bn > event:
            return None
        if self.sent is not None and self.sent != self.payload:
            self.sn ^= 1
        self.sent = self.payload
        return self.payload

    def acknowledged(self):
        self.payload += 1

    def unseen(self):
        """The peer takes the payload sent, and the sender misses its answer."""
        self.held = self.sent

    def expected_sn(self):
        """SN of the payload that the peer expects next, which is the NESN it sends."""
        if self.sent is None or (self.sent == self.payload and self.held != self.sent):
            return self.sn
        return self.sn ^ 1


def cis_header(sn, nesn):
    return sn << 3 | nesn << 2


def link_header(b, sender, peer):
    """Header byte 0 of a PDU of `sender`, whose NESN answers the payloads of `peer`."""
    # One draw per header, so that the lengths and payloads of the committed
    # vectors stay as they are.
    b.rng.randrange(2)
    return cis_header(sender.sn, peer.expected_sn())


def acknowledge(sender, ack):
    if ack == 'unseen':
        sender.unseen()
    elif ack:
        sender.acknowledged()


def run_cis(b, central, peripheral, events, script, lengths=(20, 60), peripheral_offset=600, early=(),
            behind=False):
    """script(direction, j, k) -> (capture, acknowledged) with direction 'c' or 'p'.

    acknowledged is 'unseen' when the peer takes the payload and the sender
    misses the answer, so that it sends the payload again. In the events
    listed in early the peripheral answers soon enough to be decided before
    its window becomes current.
    """
    sc, sp = central, peripheral
    tc = CisDirection(sc.st.bn, sc.st.ft, sc.st.event_start, behind)
    tp = CisDirection(sp.st.bn, sp.st.ft, sp.st.event_start, behind)
    for j in range(events):
        event = sc.st.event_start + j
        tc.start_event(event)
        tp.start_event(event)
        for k in range(sc.st.nse):
            pc = tc.current(event)
            if pc is None:
                continue
            capture, ack = script('c', j, k)
            header = link_header(b, tc, tp)
            send(b, sc, event, k, pc, header, b.rng.randrange(*lengths), capture)
            acknowledge(tc, ack)
            pp = tp.current(event)
            if pp is None:
                continue
            capture, ack = script('p', j, k)
            header = link_header(b, tp, tc)
            offset = 120 if j in early else peripheral_offset
            send(b, sp, event, k, pp, header, b.rng.randrange(*lengths), capture, offset=offset)
            acknowledge(tp, ack)


# =============================================================================
# Scenarios
# =============================================================================

def cis_bidir():
    b = Builder('cis_bidir', 101, origin=0x1230_0000)
    anchor = b.origin + 3000
    e0 = 0x2_1F40
    b.key(1)
    c = b.stream(0, 0x6B3D_91A6, 1, bn=1, nse=2, sub_interval=1200, iso=3000, anchor=anchor,
                 event_start=e0, encrypted=True, direction=1)
    p = b.stream(1, 0x6B3D_91A6, 2, bn=1, nse=2, sub_interval=1200, iso=3000, anchor=anchor,
                 event_start=e0, encrypted=True, direction=0)
    b.group(0, ALL_CHANNELS)
    b.pair(0, crc_init=0x3A51C7, key_index=1)
    b.enable(0b11)

    plan = {
        ('c', 2, 0): ('ok', False),
        ('c', 4, 0): ('crc', False),
        ('p', 6, 0): ('crc', True),
        ('c', 8, 0): ('miss', False),
        ('p', 9, 0): ('ok', False),
        ('c', 10, 0): ('crc', False),
        ('c', 10, 1): ('crc', True),
    }
    run_cis(b, Schedule(b, c), Schedule(b, p), 12, lambda d, j, k: plan.get((d, j, k), ('ok', True)),
            early=(3,))

    # foreign PDUs on advertising channels interleave with the stream
    for j in (1, 5, 7):
        b.foreign_pdu(b.t_of(anchor + 3000 * j) + 70, 37 + j % 3, 120, pace=2)
    b.drain = 9000
    return b


def cis_retx():
    b = Builder('cis_retx', 202, origin=0x0400_0000)
    anchor = b.origin + 3000
    e0 = 0
    b.key(5)
    c = b.stream(6, 0x5A0F_3C96, 1, bn=2, ft=2, nse=3, sub_interval=1200, iso=4800, anchor=anchor,
                 event_start=e0, encrypted=True, direction=1, group=1, used=NINE_CHANNELS)
    p = b.stream(7, 0x5A0F_3C96, 2, bn=1, ft=1, nse=3, sub_interval=1200, iso=4800, anchor=anchor,
                 event_start=e0, encrypted=True, direction=0, group=1, used=NINE_CHANNELS)
    b.group(1, NINE_CHANNELS)
    b.pair(3, crc_init=0x8E21F4, key_index=5)
    b.enable(0b11 << 6)

    plan = {
        # unacknowledged payload, resent and dropped as duplicate
        ('c', 1, 0): ('ok', False),
        # CRC error, then a good retransmission
        ('c', 2, 0): ('crc', False),
        # MIC failure, then a good retransmission
        ('c', 3, 0): ('mic', False),
        ('p', 3, 0): ('ok', False),
        # SN flipped by noise: CRC fails, flow state must stay
        ('c', 4, 0): ('ok', False),
        ('c', 4, 1): ('sn', False),
        # every copy of a carried-over payload is lost, so its frame is flushed
        ('c', 5, 0): ('miss', False),
        ('c', 5, 1): ('miss', False),
        ('c', 5, 2): ('miss', False),
        ('p', 7, 0): ('crc', True),
        # payload carried over across a flush point with the same SN
        ('c', 9, 1): ('ok', False),
        ('c', 9, 2): ('ok', False),
    }
    run_cis(b, Schedule(b, c), Schedule(b, p), 12, lambda d, j, k: plan.get((d, j, k), ('ok', True)))
    b.drain = 16000
    return b


def bis():
    b = Builder('bis', 303, origin=0xC3A0_0000)
    anchor = b.origin + 3000
    e0 = 0x0_7FF0
    b.key(2)
    s4 = b.stream(4, 0x4E21_B7C5, 0, bn=2, nse=6, sub_interval=600, iso=4000, anchor=anchor,
                  event_start=e0, encrypted=True, direction=0, group=2, used=list(range(0, 37, 2)))
    s5 = b.stream(5, 0x4E22_38A9, 0, bn=2, nse=6, sub_interval=600, iso=4000, anchor=anchor + 300,
                  event_start=e0, encrypted=False, group=2, used=list(range(0, 37, 2)))
    b.group(2, list(range(0, 37, 2)))
    b.pair(2, crc_init=0x1B77E0, key_index=2, irc=2, pto=1)

    # Streams 6 to 11 share one schedule, so their flush requests reach the
    # aligner in consecutive cycles. The event gap of 101 cycles, below
    # max_latency because nse is 2, puts each flush point soon after
    # subevent 1. Each stream has its own channels, so that no two of their
    # PDUs meet on one channel.
    train = {}
    for lane, (s, g) in enumerate(zip(range(6, 12), (0, 1, 3, 4, 5, 6))):
        used = [c for c in range(37) if c % 6 == lane]
        aa = 0x35C0_0000 | (0x2F1 * s) << 8 | 0x1B ^ s
        train[s] = b.stream(s, aa, 0, bn=1, nse=2, sub_interval=600, iso=701, anchor=anchor + 9000,
                            event_start=0x5_5550, ww=20, encrypted=s == 10, direction=0, group=g,
                            used=used)
        b.group(g, used)
    b.key(6)
    b.pair(3, crc_init=0x29D4E6, irc=2)
    b.pair(4, crc_init=0x3B8C15, irc=2)
    b.pair(5, crc_init=0x0E72A9, key_index=6, irc=2)
    b.enable(0b1111_1111 << 4)

    # (stream, event index, subevent) -> capture
    plan = {
        (4, 1, 4): 'crc', (4, 3, 4): 'miss', (4, 4, 0): 'crc', (4, 4, 2): 'miss',
        (5, 4, 5): 'miss', (5, 5, 1): 'crc', (4, 6, 1): 'crc', (5, 7, 0): 'crc', (5, 7, 2): 'crc',
        (5, 7, 4): 'miss', (5, 8, 0): 'miss', (5, 8, 2): 'miss',
        # burst 1 of frame 8 arrives only in its last copy, and that copy is
        # still in the CCM when frame 9 takes its first claim
        (4, 7, 5): 'miss', (4, 8, 1): 'miss', (4, 8, 3): 'slow',
    }
    schedules = {st.s: Schedule(b, st) for st in (s4, s5)}
    for j in range(10):
        event = e0 + j
        for st in (s4, s5):
            sched = schedules[st.s]
            for k in range(6):
                group, burst = divmod(k, 2)
                frame = event if group < 2 else event + 1
                counter = frame * 2 + burst
                header = (event % 8) << 2
                capture = plan.get((st.s, j, k), 'ok')
                if capture == 'slow':
                    send(b, sched, event, k, counter, header, 247, 'ok', latency=150, pace=3)
                else:
                    send(b, sched, event, k, counter, header, 40, capture)
    for j in (2, 6):
        b.foreign_pdu(b.t_of(anchor + 4000 * j + 600) + 60, 38, 200, pace=3)

    # Subevent 0 of streams 6, 8 and 10 fails its CRC and is claimed in every
    # second cycle just after the flush point. The latencies include the 17
    # cycles by which now trails capture time in this scenario. An ISO
    # interval of 701 cycles moves the predictor's visit by 5 of 12 cycles per
    # event, so in some events these claims hold the operation lane while the
    # six flush requests arrive, and four of them wait together. The long copy
    # of stream 10 in subevent 1 holds the CCM and the other copies queue
    # behind it, so every frame of the six is flushed with its copy pending.
    schedules = {s: Schedule(b, st) for s, st in train.items()}
    claim_latency = {6: 17, 8: 19, 10: 21}
    copy_latency = {6: 190, 7: 220, 8: 200, 9: 230, 11: 250}
    for j in range(24):
        event = train[6].event_start + j
        for s, extra in claim_latency.items():
            st = train[s]
            send(b, schedules[s], event, 0, event, 0, 8, 'crc', latency=st.max_latency - st.ww + extra)
        send(b, schedules[10], event, 1, event, 0, 247, 'ok', latency=100)
        for s, latency in copy_latency.items():
            send(b, schedules[s], event, 1, event, 0, 8, 'ok', latency=latency)
    b.drain = 12000
    return b


def drift():
    b = Builder('drift', 404, origin=0x7FFF_0000)
    anchor = b.origin + 2500
    s8 = b.stream(8, 0x3C5A_A5C3, 0, bn=1, nse=1, sub_interval=400, iso=400, anchor=anchor,
                  event_start=0x12_0000, ww=3, max_latency=300, group=0)
    b.group(0, ALL_CHANNELS)
    b.pair(4, crc_init=0x0F0F0F)
    b.enable(1 << 8)
    sched = Schedule(b, s8, drift_ppm=50)
    for j in range(300):
        event = s8.event_start + j
        send(b, sched, event, 0, event, 0, 8, 'ok')
    b.drain = 3000
    return b


def longft():
    iso = 300_000_000
    b = Builder('longft', 505, origin=0xEFF0_0000)
    anchor = b.origin + 3000
    e0 = 0xFFFF_FFFA
    b.key(9)
    c = b.stream(10, 0x1D6B_E24A, 1, bn=2, ft=9, nse=4, sub_interval=1500, iso=iso, anchor=anchor,
                 event_start=e0, encrypted=True, direction=1)
    p = b.stream(11, 0x1D6B_E24A, 2, bn=1, ft=9, nse=4, sub_interval=1500, iso=iso, anchor=anchor,
                 event_start=e0, encrypted=True, direction=0)
    b.group(0, ALL_CHANNELS)
    b.pair(5, crc_init=0x6C02D3, key_index=9)
    b.enable(0b11 << 10)

    # capture time jumps by one ISO interval per event, bench time does not
    b.longft_events = 12
    plan = {
        # burst 1 of one frame is lost for two events (8 s) and then received
        ('c', 2, 1): ('miss', False), ('c', 2, 2): ('crc', False), ('c', 2, 3): ('miss', False),
        ('c', 3, 0): ('crc', False), ('c', 3, 1): ('miss', False), ('c', 3, 2): ('miss', False),
        ('c', 3, 3): ('miss', False),
        ('c', 4, 1): ('mic', False), ('p', 5, 1): ('ok', False),
        # burst 1 of event 7 comes again in event 8, after its frame has left
        ('c', 7, 1): ('ok', False), ('c', 7, 2): ('miss', False), ('c', 7, 3): ('miss', False),
        # burst 1 of the last event is lost, so its frame leaves at a flush
        ('c', 11, 1): ('miss', False), ('c', 11, 2): ('miss', False), ('c', 11, 3): ('miss', False),
    }
    sc, sp = Schedule(b, c), Schedule(b, p)
    run_cis(b, sc, sp, 12, lambda d, j, k: plan.get((d, j, k), ('ok', True)), lengths=(16, 40))

    # place each event 12,000 bench cycles after the previous one
    step = 6_000
    for pdu in b.pdus:
        j = ((pdu['ts'] - anchor) & MASK32) // iso
        pdu['t0'] -= j * iso - j * step
        pdu['t0'] &= MASK32

    # two jumps of five events carry capture time past the last flush point
    last = sc.start(e0 + 11)
    for n in (1, 2):
        t0 = 3000 + (11 + n) * step
        ts = (last + 5 * n * iso) & MASK32
        aa = 0x7A11_0000 + n
        body = make_body(0, b'\x00' * 4, 0x555555)
        b.add_pdu(aa, ts, 37, body, note='time jump')
        b.pdus[-1]['t0'] = t0
    b.drain = 4000
    return b


def errors():
    b = Builder('errors', 606, origin=0x2000_0000)
    anchor = b.origin + 4000
    e0 = 0x300
    streams = []
    for s in range(5):
        aa = 0x2B00_0000 | (0x1F3 * (s + 1)) << 8 | 0x96 ^ s
        st = b.stream(s, aa, 0, bn=8, nse=8, sub_interval=200, iso=7 * 200 + 2000,
                      anchor=anchor + 40 * s, event_start=e0, ww=10, max_latency=150)
        streams.append(st)
    b.group(0, ALL_CHANNELS)
    b.pair(0, crc_init=0x2468AC)
    b.pair(1, crc_init=0x13579B)
    b.pair(2, crc_init=0x0BEEF1)
    b.enable(0b11111)
    scheds = [Schedule(b, st) for st in streams]
    iso = 3400

    # event 0: untracked addresses, wrong channel, outside any window, one
    # cycle before a window, one byte too many
    for n in range(4):
        b.foreign_pdu(b.t_of(anchor) + 60 + 200 * n, [3, 17, 38, 21][n], 30 + 10 * n, pace=1)
    st, sched = streams[0], scheds[0]
    wrong = (sched.channel(e0, 0) + 1) % 37
    b.add_pdu(st.aa, sched.start(e0, 0), wrong, make_body(0, bytes(8), st.crc_init), latency=88,
              note='wrong channel')
    st, sched = streams[1], scheds[1]
    b.add_pdu(st.aa, sched.start(e0, 1) + 100, sched.channel(e0, 1), make_body(0, bytes(8), st.crc_init),
              latency=88, note='between windows')
    st, sched = streams[2], scheds[2]
    b.add_pdu(st.aa, sched.start(e0, 2) - st.ww - 1, sched.channel(e0, 2), make_body(0, bytes(8), st.crc_init),
              latency=88, note='before window')

    # a zero byte after the CRC leaves the CRC register at zero, so only the
    # byte count rejects this PDU
    st, sched = streams[3], scheds[3]
    b.add_pdu(st.aa, sched.start(e0, 3), sched.channel(e0, 3), make_body(0, bytes(8), st.crc_init) + b'\x00',
              latency=88, note='extra byte')

    # event 1: seven bursts of each of five streams hold 35 slots until the flush
    for k in range(7):
        for s in range(5):
            send(b, scheds[s], e0 + 1, k, (e0 + 1) * 8 + k, 0, 8, 'ok', latency=90)

    # statistics clear between events
    b.live_write(b.t_of(anchor + 2 * iso) - 400, 0x028, 0)

    # events 3 and 4: after the flush the pool is free again
    for j in (3, 4):
        for k in range(8):
            for s in (0, 3):
                send(b, scheds[s], e0 + j, k, (e0 + j) * 8 + k, 0, 8, 'ok', latency=90)
    b.foreign_pdu(b.t_of(anchor + 4 * iso) + 1900, 11, 16, pace=1)

    # a PDU of stream 1 while the pair's PDU of stream 0 is still open
    send(b, scheds[0], e0 + 5, 0, (e0 + 5) * 8, 0, 36, 'ok', latency=120, pace=4)
    send(b, scheds[1], e0 + 5, 0, (e0 + 5) * 8, 0, 8, 'ok', latency=96)

    # a PDU of the open pair outside every window is a window miss
    st, sched = streams[1], scheds[1]
    b.add_pdu(st.aa, sched.start(e0 + 5, 0) + 30, sched.channel(e0 + 5, 1), make_body(0, bytes(8), st.crc_init),
              latency=70, note='open pair, outside window')

    # with CTRL.enable at 0 a tracked address counts as an address miss
    b.live_write(b.t_of(scheds[0].start(e0 + 6)) + 2200, 0x004, MIN_LATENCY << 16)
    st, sched = streams[3], scheds[3]
    b.add_pdu(st.aa, sched.start(e0 + 7, 2), sched.channel(e0 + 7, 2), make_body(0, bytes(8), st.crc_init),
              latency=88, note='disabled')

    # Frame queue hold: stream 6 alone, enabled again after the errors above.
    # The read-out is stalled while eight flushed frames fill the frame queue,
    # so the flush of frame a8 leaves it held in the stream's record. The long
    # copy of burst 1 in subevent 3 gets its MIC result while the frame is
    # held, and the result is discarded as it would be without the stall.
    b.key(7)
    hold_anchor = b.origin + 31000
    a0 = 0x5000
    st = b.stream(6, 0x2E4D_61B3, 0, bn=2, nse=4, sub_interval=160, iso=640, anchor=hold_anchor,
                  event_start=a0, ww=8, max_latency=150, encrypted=True)
    b.pair(3, crc_init=0x61C0DE, key_index=7, irc=2)
    b.live_write(29000, 0x010, 1 << 6)
    b.live_write(29500, 0x004, MIN_LATENCY << 16 | 1)
    sched = Schedule(b, st)
    for j in range(8):
        send(b, sched, a0 + j, 0, (a0 + j) * 2, 0, 8, 'ok')
    send(b, sched, a0 + 8, 3, (a0 + 8) * 2 + 1, 0, 243, 'ok', latency=MIN_LATENCY + 8)
    for j in (10, 11):
        for k in (0, 1):
            send(b, sched, a0 + j, k, (a0 + j) * 2 + k, 0, 8, 'ok')
    b.stall(b.t_of(sched.start(a0)) + 100, b.t_of(sched.start(a0 + 8)) + 1180)
    b.held_discards = 1
    b.drain = 9000
    return b


def workload():
    b = Builder('workload', 707, origin=0x0010_0000)
    anchor = b.origin + 3000
    e0 = 0x4_4000
    iso = 5600
    streams = {}
    for p in range(6):
        b.key(p)

    # pairs send together, each on its own channels
    lanes = [[c for c in range(37) if c % 6 == lane] for lane in range(6)]
    for lane, used in enumerate(lanes):
        b.group(lane, used)

    # Odd streams start after their pair partner has ended, because a pair
    # takes one PDU at a time. The long max_latency holds back each flush
    # until the event's CCM backlog has drained.
    for s in range(12):
        p = s // 2
        start = anchor + 520 * (s % 2) + 11 * p
        aa = 0x50A0_0000 | (0x9B1 * (s + 3)) & 0xFFFF00 | 0x3C ^ s
        streams[s] = b.stream(s, aa, 0, bn=1, nse=1, sub_interval=iso, iso=iso, anchor=start,
                              event_start=e0, max_latency=3000, encrypted=True, direction=0,
                              group=p, used=lanes[p])
    for p in range(6):
        b.pair(p, crc_init=0x100001 * (p + 1) & 0xFFFFFF, key_index=p)
    b.enable(0xFFF)

    # two shorter PDUs per event separate block time from per-PDU overhead
    scheds = {s: Schedule(b, st) for s, st in streams.items()}
    for j in range(8):
        event = e0 + j
        for s in range(12):
            length = 151 if (s + j) % 6 == 0 else 247
            send(b, scheds[s], event, 0, event, 0, length, 'ok')

    # the testbench fits its CCM figures to PDUs that waited behind another
    b.ccm_queue = 8
    b.drain = 6000
    return b


def reconfig():
    b = Builder('reconfig', 808, origin=0x6000_0000)
    anchor = b.origin + 3000
    e0 = 0x1_2000
    key_old = b.key(2)
    b.key(4)
    s0 = b.stream(0, 0x4A7C_1E35, 0, bn=1, nse=2, sub_interval=800, iso=3000, anchor=anchor,
                  event_start=e0, ww=20, encrypted=True, group=1, used=NINE_CHANNELS)
    s1 = b.stream(1, 0x4A7D_9E1C, 0, bn=1, nse=2, sub_interval=800, iso=3000, anchor=anchor + 400,
                  event_start=e0, ww=20, group=1, used=NINE_CHANNELS)
    b.group(1, NINE_CHANNELS)
    new_map = list(range(5, 37, 3))
    b.group(3, new_map)
    table0 = b.pair(0, crc_init=0x5D3B1A, key_index=2, irc=2)
    b.enable(0b11)

    iso_event = e0 + 5
    map_event = e0 + 9
    key_event = e0 + 12
    sched = {st.s: Schedule(b, st, iso_change={iso_event: 3600}, map_change={map_event: new_map})
             for st in (s0, s1)}

    # live stream 2, enabled while the others run
    s2_anchor = sched[0].start(e0 + 4) + 1500
    s2 = b.stream(2, 0x3A91_5C27, 0, bn=1, nse=1, sub_interval=3000, iso=3000, anchor=s2_anchor,
                  event_start=0x77, encrypted=True, group=0, used=ALL_CHANNELS, preload=False)
    b.group(0, ALL_CHANNELS)
    s2.crc_init = 0x0A0B0C
    s2.key_index = 4
    sched[2] = Schedule(b, s2)

    key_new = None
    for j in range(15):
        event = e0 + j
        if event == key_event:
            key_new = (bytes(b.rng.randrange(256) for _ in range(16)), bytes(b.rng.randrange(256) for _ in range(8)))
        for st in (s0, s1):
            for k in range(2):
                send(b, sched[st.s], event, k, event, 0, 30, 'ok', key=key_new if st.encrypted else None)
    for j in range(8):
        send(b, sched[2], 0x77 + j, 0, 0x77 + j, 0, 24, 'ok')

    t = b.t_of
    start = sched[0].start

    # enable stream 2 a few thousand cycles ahead of its first window
    enable_t = t(s2_anchor) - 4000
    for w, value in enumerate(b.loop_words(2)):
        b.live_write(enable_t - 2600, 0x100 + 32 * 2 + 4 * w, value)
    for i, value in enumerate(b.pair_words(1, 0x0A0B0C, 4, 1, 0)):
        b.live_write(enable_t - 2600, 0x400 + 4 * (8 + i), value)
    b.live_write(enable_t, 0x010, 0b111, t_max=enable_t + 800)

    # unchanged rewrites of live words: stream table, key during decryption,
    # group table during schedule advances
    for i, value in enumerate(table0):
        b.live_write(t(start(e0 + 2)) + 100, 0x400 + 4 * i, value)
    raw = key_old[0] + key_old[1]
    for i in range(6):
        b.live_write(t(start(e0 + 3)) + 100, 0xC00 + 4 * (16 + i), int.from_bytes(raw[4 * i:4 * i + 4], 'little'))
    words = []
    b.group(1, NINE_CHANNELS, write=lambda addr, value: words.append((addr, value)))
    for addr, value in words[:6]:
        b.live_write(t(start(e0 + 3)) + 1520, addr, value)

    # ISO interval change: new event_gap between the advances into subevents 0 and 1
    for s in (0, 1):
        b.streams[s].event_gap = 3600 - 800
        b.streams[s].iso = 3600
    b.live_write(t(start(iso_event - 1)) + 500, 0x100 + 4 * 2, 2800, t_max=t(start(iso_event - 1)) + 740)
    b.live_write(t(start(iso_event - 1)) + 900, 0x100 + 32 + 4 * 2, 2800, t_max=t(start(iso_event - 1)) + 1130)

    # Channel map change by moving both streams to group 3. A window's channel
    # is requested one window ahead, so the writes come before the advance
    # into subevent 0 of the event before the change.
    for s in (0, 1):
        b.streams[s].group = 3
    b.live_write(t(start(map_event - 1)) - 1500, 0x100 + 4 * 4, b.loop_words(0)[4], t_max=t(start(map_event - 1)) - 1260)
    b.live_write(t(start(map_event - 1)) - 1100, 0x100 + 32 + 4 * 4, b.loop_words(1)[4], t_max=t(start(map_event - 1)) - 860)

    # key change between two events
    raw = key_new[0] + key_new[1]
    for i in range(6):
        b.live_write(t(start(key_event - 1)) + 1300, 0xC00 + 4 * (16 + i),
                     int.from_bytes(raw[4 * i:4 * i + 4], 'little'))
    b.drain = 10000
    return b


def bursts():
    b = Builder('bursts', 909, origin=0x3C00_0000)
    anchor = b.origin + 3000
    e0 = 0x0_2A10
    b.key(3)
    used = list(range(1, 37, 3))
    bn, nse, sub_interval, iso = 6, 12, 500, 7000
    s2 = b.stream(2, 0x6E59_A3C1, 0, bn=bn, nse=nse, sub_interval=sub_interval, iso=iso, anchor=anchor,
                  event_start=e0, encrypted=True, direction=0, group=1, used=used)
    s3 = b.stream(3, 0x6E5A_2B47, 0, bn=bn, nse=nse, sub_interval=sub_interval, iso=iso, anchor=anchor + 250,
                  event_start=e0, encrypted=True, direction=0, group=1, used=used)
    b.group(1, used)
    b.pair(1, crc_init=0x47C2E9, key_index=3, irc=2)

    # Every other stream carries all-ones loop registers and stays disabled,
    # so any of its parameters that leaks into a visit moves the schedule.
    for s in range(12):
        if s not in (2, 3):
            for w in range(8):
                b.cfg(0x100 + 32 * s + 4 * w, MASK32)
    b.enable(0b1100)

    # (stream, event index, subevent) -> capture; subevent k + 6 repeats burst k
    plan = {
        # a burst lost in both copies keeps the frame open for the repeats
        (2, 1, 2): 'miss', (2, 1, 8): 'miss',
        (3, 1, 5): 'miss', (3, 1, 11): 'miss',
        # a MIC failure in each byte of a MIC that straddles two blocks
        (2, 2, 4): 'mic0', (3, 2, 0): 'mic1',
        (2, 3, 3): 'mic2', (2, 3, 9): 'mic3',
        (3, 4, 1): 'crc',
        (2, 5, 0): 'crc', (2, 5, 6): 'miss',
    }

    # Payload lengths 13 to 15 modulo 16 put the MIC across a block boundary.
    lengths = [13, 14, 15, 29, 30, 31, 45, 46, 47, 61, 62, 63]
    schedules = {st.s: Schedule(b, st) for st in (s2, s3)}
    for j in range(8):
        event = e0 + j
        for st in (s2, s3):
            for k in range(nse):
                counter = event * bn + k % bn
                header = (event % 4) << 2
                length = lengths[b.rng.randrange(len(lengths))]
                send(b, schedules[st.s], event, k, counter, header, length, plan.get((st.s, j, k), 'ok'))
    b.drain = 12000
    return b


def reload():
    b = Builder('reload', 919, origin=0x2000_0000)
    b.key(7)
    a0 = 0x5000
    st = b.stream(6, 0x2E4D_61B3, 0, bn=2, nse=4, sub_interval=160, iso=640, anchor=b.origin + 3000,
                  event_start=a0, ww=8, max_latency=150, encrypted=True)
    b.group(0, ALL_CHANNELS)
    b.pair(3, crc_init=0x61C0DE, key_index=7, irc=2)
    b.enable(1 << 6)
    sched = Schedule(b, st)
    for j in (0, 1):
        for k in (0, 1):
            send(b, sched, a0 + j, k, 2 * (a0 + j) + k, 0, 8, 'ok')

    # Frame a2 is open with burst 0 and a3 is not when the stream is
    # disabled, moved to a5 and enabled again, so the reload closes a2 alone.
    a2, a5 = a0 + 2, a0 + 5
    send(b, sched, a2, 0, 2 * a2, 0, 8, 'ok')
    t2 = b.t_of(sched.start(a2))
    b.live_write(t2 + 180, 0x010, 0, t_max=t2 + 260)
    st.anchor, st.event_start = sched.start(a5), a5
    for w in (5, 6, 7):
        b.live_write(t2 + 300, 0x100 + 32 * 6 + 4 * w, b.loop_words(6)[w], t_max=t2 + 560)
    b.live_write(t2 + 600, 0x010, 1 << 6, t_max=t2 + 900)
    for j in (5, 6):
        for k in (0, 1):
            send(b, sched, a0 + j, k, 2 * (a0 + j) + k, 0, 8, 'ok')
    return b


def edges():
    b = Builder('edges', 1010, origin=0x5800_0000)
    anchor = b.origin + 3000
    e0 = 0x3_0A00
    iso, sub = 2400, 1000
    b.key(4)
    c = b.stream(2, 0x71C6_2B5D, 1, bn=1, nse=2, sub_interval=sub, iso=iso, anchor=anchor, event_start=e0,
                 encrypted=True, direction=1)
    p = b.stream(3, 0x71C6_2B5D, 2, bn=1, nse=2, sub_interval=sub, iso=iso, anchor=anchor, event_start=e0,
                 encrypted=True, direction=0)
    b.group(0, ALL_CHANNELS)
    b.pair(1, crc_init=0x52A6E3, key_index=4)
    b.enable(0b1100)

    # Central PDUs by event index, as offsets from the window that the
    # corrections so far have placed. Corrections of -3, +5 and -1 are each
    # followed by a PDU at the far edge (+ww) of the next window.
    central = {1: -3, 2: c.ww, 4: 5, 5: c.ww, 8: -1, 9: c.ww}

    # In these events the peripheral answers 44 cycles before the next window
    # opens and is delivered 360 cycles late, so it is decided less than 128
    # cycles before the advance that closes its window.
    late = (3, 7)

    sc, sp = Schedule(b, c), Schedule(b, p)
    tc = CisDirection(c.bn, c.ft, e0)
    tp = CisDirection(p.bn, p.ft, e0)
    shift = 0
    for j in range(10):
        event = e0 + j
        tc.start_event(event)
        tp.start_event(event)
        offset = central.get(j, 0)
        correction = max(-c.ww, min(c.ww, offset))

        # a MIC failure, then the same payload in subevent 1
        capture = 'mic' if j == 6 else 'ok'
        counter = tc.current(event)
        header = link_header(b, tc, tp)
        send(b, sc, event, 0, counter, header, b.rng.randrange(20, 60), capture, offset=shift + offset)
        if capture == 'mic':
            counter = tc.current(event)
            header = link_header(b, tc, tp)
            send(b, sc, event, 1, counter, header, b.rng.randrange(20, 60), offset=shift + correction)
        tc.acknowledged()

        counter = tp.current(event)
        header = link_header(b, tp, tc)
        if j in late:
            send(b, sp, event, 0, counter, header, b.rng.randrange(20, 40),
                 offset=shift + correction + sub - 44, latency=360)
        else:
            send(b, sp, event, 0, counter, header, b.rng.randrange(20, 60), offset=shift + 600)
        tp.acknowledged()
        shift += correction
    b.drain = 6000
    return b


def enables():
    b = Builder('enables', 1111, origin=0x2400_0000)
    e0 = 0x4C2D
    st = b.stream(1, 0x29E3_5A17, 0, bn=1, nse=1, sub_interval=400, iso=400, anchor=b.origin + 1400,
                  event_start=e0, ww=8, max_latency=150, group=0)
    b.group(0, ALL_CHANNELS)
    b.pair(0, crc_init=0x3D19A4)

    # The channel of event 1, which a request made from the windows left by
    # a core reset would give, differs from that of the first window.
    sched = Schedule(b, st)
    assert sched.channel(e0, 0) != Schedule(b, Stream(**dict(st.__dict__, event_start=1))).channel(1, 0)

    # A foreign PDU loads now, so the visit that meets the enable could
    # advance the stream.
    b.foreign_pdu(200, 38, 12, pace=1)
    b.live_write(500, 0x010, 1 << 1)
    send(b, sched, e0, 0, e0, 0, 8, 'ok')
    b.drain = 1200
    return b


def queue():
    b = Builder('queue', 1111, origin=0x4800_0000)
    anchor = b.origin + 3000
    e0 = 0x3_0A00
    evens = [c for c in range(37) if c % 2 == 0]
    odds = [c for c in range(37) if c % 2 == 1]
    b.key(1)
    b.key(2)

    # The CIS central PDUs arrive while a long BIS PDU of pair 2 is still
    # open, so they are claimed in framing context 1 and the flow state that
    # numbers burst 1 comes from that context.
    c = b.stream(0, 0x71C3_5A8E, 1, bn=2, nse=4, sub_interval=1000, iso=4800, anchor=anchor,
                 event_start=e0, encrypted=True, direction=1, group=0, used=evens)
    p = b.stream(1, 0x71C3_5A8E, 2, bn=2, nse=4, sub_interval=1000, iso=4800, anchor=anchor,
                 event_start=e0, encrypted=True, direction=0, group=0, used=evens)
    s4 = b.stream(4, 0x5D2E_94B1, 0, bn=2, nse=2, sub_interval=1000, iso=4800, anchor=anchor - 40,
                  event_start=e0, encrypted=True, group=1, used=odds)
    b.group(0, evens)
    b.group(1, odds)
    b.pair(0, crc_init=0x52A7E1, key_index=1)
    b.pair(2, crc_init=0x1E6C39, key_index=2, irc=1)
    b.enable(0b10011)

    events = 5
    run_cis(b, Schedule(b, c), Schedule(b, p), events, lambda d, j, k: ('ok', True))
    bis = Schedule(b, s4)
    for j in range(events):
        for k in range(2):
            send(b, bis, e0 + j, k, (e0 + j) * 2 + k, 0, 180, 'ok', pace=2)

    # Stream 7 alone, BN 2, IRC 2, PTO 1, so subevents 4 and 5 of event E
    # carry frame E + 1
    b.key(3)
    a0 = 0x6101
    st = b.stream(7, 0x3B95_C62D, 0, bn=2, nse=6, sub_interval=160, iso=960, anchor=b.origin + 32000,
                  event_start=a0, ww=8, max_latency=150, encrypted=True, group=2, used=ALL_CHANNELS)
    b.group(2, ALL_CHANNELS)
    b.pair(3, crc_init=0x2C9D47, key_index=3, irc=2, pto=1)
    b.live_write(29000, 0x010, 0b10011 | 1 << 7)
    sched = Schedule(b, st)

    def burst(frame, number, event, se):
        send(b, sched, event, se, frame * 2 + number, 0, 12, 'ok')

    # Frame a0 takes both bursts in its own event. Frame a0 + j takes burst 0
    # then 1 from the pre-transmission (early), or burst 1 from it and burst 0
    # in its own event (late), or burst 1 only (lost), so that it waits for
    # its flush. A lost frame is odd, and its flush sends it with the complete
    # even frame above it.
    #
    # The 15 frames before stream 7 leave the frame queue at entry 7, so frame
    # a0 + j takes entry (j + 7) mod 8. Frames a0 + 6 and a0 + 7 enter as a
    # pair and write entry 6 as the second frame. Frames a0 + 15 and a0 + 23
    # take burst 1 first and write it as a single frame.
    plan = ['own', 'late', 'early', 'late', 'lost', 'early', 'lost', 'early', 'late', 'early',
            'lost', 'early', 'late', 'early', 'late', 'late', 'early', 'late', 'lost', 'early',
            'early', 'late', 'early', 'late']
    stalled = ['early'] * 11
    for j, kind in enumerate(plan + stalled):
        frame = a0 + j
        if kind == 'own':
            burst(frame, 0, frame, 0)
            burst(frame, 1, frame, 1)
        elif kind == 'early':
            burst(frame, 0, frame - 1, 4)
            burst(frame, 1, frame - 1, 5)
        elif kind == 'late':
            burst(frame, 1, frame - 1, 5)
            burst(frame, 0, frame, 0)
        else:
            burst(frame, 1, frame - 1, 5)

    # The read-out stalls while the last eleven frames close, so stream 7
    # holds the frames that find the frame queue full.
    stall_start = b.t_of(sched.start(a0 + len(plan) - 1, 3))
    b.stall(stall_start, b.t_of(sched.start(a0 + len(plan) + len(stalled) + 2)))
    b.drain = 6000
    return b


def flushes():
    b = Builder('flushes', 1212, origin=0x5600_0000)
    anchor = b.origin + 4000
    e0 = 0x1_4400
    lanes = [[c for c in range(37) if c % 6 == lane] for lane in range(6)]
    for lane, used in enumerate(lanes):
        b.group(lane, used)

    # Twelve BISes on one schedule, so the predictor issues their flush
    # requests in twelve consecutive cycles
    scheds = {}
    for s in range(12):
        aa = 0x4C30_0000 | (0x7A3 * (s + 5)) & 0xFFFF00 | 0x59 ^ s
        st = b.stream(s, aa, 0, bn=2, nse=2, sub_interval=400, iso=2000, anchor=anchor, event_start=e0,
                      ww=60, max_latency=150, group=s // 2, used=lanes[s // 2])
        scheds[s] = Schedule(b, st)
    for p in range(6):
        b.pair(p, crc_init=0x0A0A0B * (p + 3) & 0xFFFFFF, irc=1)
    b.enable(0xFFF)
    b.foreign_pdu(300, 37, 4)

    def short(s, event, se, latency=None):
        sched = scheds[s]
        body = make_body(0, b'', sched.st.crc_init)
        b.add_pdu(sched.st.aa, sched.start(event, se), sched.channel(event, se), body, latency=latency,
                  note=f'stream {s} event {event} se {se}', counter=event * 2 + se)

    # Frame e0 of streams 0 to 7 has burst 0 only and waits for its flush.
    # Eight frames are as many as the frame queue is sure to take at once.
    for s in range(8):
        short(s, e0, 0, latency=80 + 40 * (s % 2))

    # The claims of the even streams for frame e0 + 1 take the lane in every
    # other cycle of the flush requests, and the frame read of the CCM job of
    # stream 11 takes one more cycle, so the flush queue fills to all eight
    # entries. The latencies were set in simulation of the RTL, and the model
    # gives the same frames for any timing.
    short(11, e0 + 1, 0, latency=94)
    for s in range(0, 12, 2):
        short(s, e0 + 1, 0, latency=104)
    for s in range(0, 12, 2):
        short(s, e0 + 1, 1)
    short(11, e0 + 1, 1, latency=120)

    # Without a later flush request a lost one leaves its frame open for good.
    # The streams whose requests reach the top of the flush queue depend on
    # the predictor's visit phase at go, so a change to the run before this
    # scenario can move them off streams 0 to 7.
    b.live_write(b.t_of(scheds[0].start(e0 + 1, 1)) + 700, 0x010, 0)
    b.drain = 4000
    return b


def reloads():
    b = Builder('reloads', 1313, origin=0x2800_0000)
    b.key(5)
    a0 = 0x5400
    scheds = {}
    for s, aa, shift in ((2, 0x35D1_6A4B, 0), (6, 0x4A93_2C6D, 80)):
        st = b.stream(s, aa, 0, bn=2, nse=4, sub_interval=160, iso=640, anchor=b.origin + 3000 + shift,
                      event_start=a0, ww=8, max_latency=150, encrypted=True)
        scheds[s] = Schedule(b, st)
    b.group(0, ALL_CHANNELS)
    b.pair(1, crc_init=0x4D17A5, key_index=5, irc=2)
    b.pair(3, crc_init=0x61C0DE, key_index=5, irc=2)
    b.enable(1 << 2 | 1 << 6)
    for sched in scheds.values():
        for j in (0, 1):
            for k in (0, 1):
                send(b, sched, a0 + j, k, 2 * (a0 + j) + k, 0, 8, 'ok')

    # Streams 2 and 6 each have frame a2 open with burst 0 when both are
    # disabled, moved to a5 and enabled again in one write. Their reloads are
    # then pending together, and the second runs from the pick made while the
    # first one executes.
    a2, a5 = a0 + 2, a0 + 5
    for sched in scheds.values():
        send(b, sched, a2, 0, 2 * a2, 0, 8, 'ok')
    t2 = b.t_of(scheds[6].start(a2))
    b.live_write(t2 + 180, 0x010, 0, t_max=t2 + 260)
    for s, sched in scheds.items():
        sched.st.anchor, sched.st.event_start = sched.start(a5), a5
        for w in (5, 6, 7):
            b.live_write(t2 + 300, 0x100 + 32 * s + 4 * w, b.loop_words(s)[w], t_max=t2 + 1200)
    b.live_write(t2 + 1300, 0x010, 1 << 2 | 1 << 6, t_max=t2 + 1600)
    for sched in scheds.values():
        for j in (5, 6):
            for k in (0, 1):
                send(b, sched, a0 + j, k, 2 * (a0 + j) + k, 0, 8, 'ok')
    return b


def moves():
    b = Builder('moves', 1414, origin=0x3000_0000)
    anchor = b.origin + 4000
    e0 = 0x2_6001
    lanes = [[c for c in range(37) if c % 6 == lane] for lane in range(6)]
    for lane, used in enumerate(lanes):
        b.group(lane, used)

    # Twelve BISes with BN 1 on one schedule, so every advance brings twelve
    # flush requests in consecutive cycles
    scheds = {}
    for s in range(12):
        aa = 0x5B20_0000 | (0x6C5 * (s + 3)) & 0xFFFF00 | 0x35 ^ s
        st = b.stream(s, aa, 0, bn=1, nse=1, sub_interval=400, iso=2000, anchor=anchor, event_start=e0,
                      ww=60, max_latency=150, group=s // 2, used=lanes[s // 2])
        scheds[s] = Schedule(b, st)
    for p in range(6):
        b.pair(p, crc_init=0x1B2C3D * (p + 5) & 0xFFFFFF, irc=1)
    b.enable(0xFFF)
    b.foreign_pdu(300, 37, 4)

    # Frame e0 of streams 0 to 7 fails its CRC and is flushed empty into the
    # stalled read-out, which then holds eight frames of two beats each.
    for s in range(8):
        send(b, scheds[s], e0, 0, e0, 0, 4, 'crc', latency=80 + 40 * (s % 2))

    # Odd frame e0 + 2 of streams 3, 4, 5 and 9 completes against the full
    # queue, so each of them holds one frame.
    for s in (3, 4, 5, 9):
        send(b, scheds[s], e0 + 2, 0, e0 + 2, 0, 8, 'ok', latency=80 + 40 * (s % 2))

    # The stall ends so that the first two empty frames leave while the
    # flush requests of frame e0 + 3 hold the lane, and the first move after
    # them finds room for two frames. The end was set in simulation of the
    # RTL, where offsets 91 to 113 give that, and the model gives the same
    # frames for any end. The four held frames leave in round-robin order.
    t_end = b.t_of(scheds[0].start(e0 + 4)) + 102
    b.stall(b.t_of(scheds[0].start(e0)), t_end)
    b.move_order = [(s, e0 + 2) for s in (3, 4, 5, 9)]
    b.drain = 8000
    return b


def contexts():
    b = Builder('contexts', 1313, origin=0x3400_0000)
    anchor = b.origin + 3000
    e0 = 0x2_5C00
    lanes = [[c for c in range(37) if c % 6 == lane] for lane in range(6)]
    for p in range(6):
        b.key(p)
        b.group(p, lanes[p])

    # The central direction of a CIS in each pair, all on one schedule and
    # each on its own channels. With BN 5 and every payload acknowledged,
    # subevent k carries burst k, and the 30 slots of an event stay just
    # within the pool.
    scheds = {}
    senders = {}
    for p in range(6):
        s = 2 * p
        aa = 0x6A10_0000 | (0x5C3 * (p + 7)) & 0xFFFF00 | 0x2D ^ s
        st = b.stream(s, aa, 1, bn=5, nse=5, sub_interval=700, iso=5000, anchor=anchor, event_start=e0,
                      encrypted=True, direction=1, group=p, used=lanes[p])
        scheds[s] = Schedule(b, st)
        senders[s] = CisDirection(st.bn, st.ft, e0)
    for p in range(6):
        b.pair(p, crc_init=0x2B0C17 * (p + 1) & 0xFFFFFF, key_index=p)
    b.enable(0b0101_0101_0101)

    # The six PDUs of a subevent arrive 3 cycles apart and stay open until
    # the last is claimed, so the PDU in position i takes framing context i,
    # and the next PDU of its stream is numbered from the flow state that
    # this context wrote. The order turns by one stream per subevent and per
    # event, so every context carries every burst number.
    for j in range(2):
        event = e0 + j
        for sender in senders.values():
            sender.start_event(event)
        for k in range(5):
            for position in range(6):
                s = 2 * ((position + k + j) % 6)
                sender = senders[s]
                counter = sender.current(event)
                header = cis_header(sender.sn, b.rng.randrange(2))
                send(b, scheds[s], event, k, counter, header, b.rng.randrange(24, 37), 'ok',
                     latency=MIN_LATENCY + 24 + 3 * position, pace=3)
                sender.acknowledged()
    b.drain = 6000
    return b


def rooms():
    b = Builder('rooms', 1515, origin=0x3800_0000)
    a0 = 0x7200
    scheds = {}
    for s, aa, shift in ((6, 0x2B74_C91D, 0), (2, 0x5E0B_3A67, 80)):
        st = b.stream(s, aa, 0, bn=2, nse=4, sub_interval=160, iso=640, anchor=b.origin + 3000 + shift,
                      event_start=a0, ww=8, max_latency=150)
        scheds[s] = Schedule(b, st)
    b.group(0, ALL_CHANNELS)
    b.pair(1, crc_init=0x3A5C17, irc=1, pto=2)
    b.pair(3, crc_init=0x47E2B9, irc=1, pto=2)
    b.enable(1 << 2 | 1 << 6)
    s6, s2 = scheds[6], scheds[2]
    a = [a0 + j for j in range(16)]

    # Subevents 2 and 3 of event E carry bursts 0 and 1 of frame E + 2.
    # Stream 2 opens with a complete a0, which leaves before the stall, and
    # then sends nothing until a7, so that its flushes leave both entries
    # unopened.
    for k in (0, 1):
        send(b, s2, a[0], k, 2 * a[0] + k, 0, 8, 'ok')

    # Stream 6 fills the stalled frame queue with a1 to a4, flushed with
    # burst 0 only, and a5, which the claim of a7 closes. The claim of a8
    # then closes a6 and the complete a7 as a pair into a queue of five.
    for j in range(1, 6):
        send(b, s6, a[j], 0, 2 * a[j], 0, 8, 'ok')
    for k in (0, 1):
        send(b, s6, a[5], 2 + k, 2 * a[7] + k, 0, 8, 'ok')
    send(b, s6, a[6], 0, 2 * a[6], 0, 8, 'ok')
    send(b, s6, a[6], 2, 2 * a[8], 0, 8, 'ok')

    # With seven frames queued, the claim of a10 that would close a8 and the
    # complete a9 is refused, and the flush of a8 holds both.
    for k in (0, 1):
        send(b, s6, a[7], 2 + k, 2 * a[9] + k, 0, 8, 'ok')
    send(b, s6, a[8], 2, 2 * a[10], 0, 8, 'ok')

    # Stream 2 completes a9 over its unopened base a8, and its claim of a10,
    # just after the refused one, closes a9 alone into the last entry.
    for k in (0, 1):
        send(b, s2, a[7], 2 + k, 2 * a[9] + k, 0, 8, 'ok')
    send(b, s2, a[8], 2, 2 * a[10], 0, 8, 'ok')

    # Both streams go on once the held frames have moved.
    for sched in scheds.values():
        for j in (14, 15):
            for k in (0, 1):
                send(b, sched, a[j], k, 2 * a[j] + k, 0, 8, 'ok')
    b.stall(b.t_of(s6.start(a[1])) - 60, b.t_of(s6.start(a[12])))
    b.drain = 6000
    return b


def shifts():
    b = Builder('shifts', 1616, origin=0x5A00_0000)
    anchor = b.origin + 4000
    e0 = 0x1_7300
    lanes = [[c for c in range(37) if c % 6 == lane] for lane in range(6)]
    for lane, used in enumerate(lanes):
        b.group(lane, used)

    # The flushes scenario with its own frame numbers in every stream, so
    # that a flush request carrying another stream's frame or stream number
    # closes the wrong frames. Stream s has frame F(s) = e0 + 5 s at the
    # shared event.
    scheds = {}
    for s in range(12):
        aa = 0x4E50_0000 | (0x6B1 * (s + 9)) & 0xFFFF00 | 0x3C ^ s
        st = b.stream(s, aa, 0, bn=2, nse=2, sub_interval=400, iso=2000, anchor=anchor, event_start=e0 + 5 * s,
                      ww=60, max_latency=150, group=s // 2, used=lanes[s // 2])
        scheds[s] = Schedule(b, st)
    for p in range(6):
        b.pair(p, crc_init=0x0B0C0D * (p + 5) & 0xFFFFFF, irc=1)
    b.enable(0xFFF)
    b.foreign_pdu(300, 37, 4)

    def short(s, step, se, latency=None):
        sched = scheds[s]
        event = e0 + 5 * s + step
        body = make_body(0, b'', sched.st.crc_init)
        b.add_pdu(sched.st.aa, sched.start(event, se), sched.channel(event, se), body, latency=latency,
                  note=f'stream {s} event {event} se {se}', counter=event * 2 + se)

    # F(s) of streams 0 to 7 has burst 0 only and waits for its flush.
    for s in range(8):
        short(s, 0, 0, latency=80 + 40 * (s % 2))

    # The claims of F(s) + 1 of the even streams hold the lane during the
    # flush requests, as in the flushes scenario, so the flush queue fills.
    # F(s) + 1 of the even streams and of streams 9 and 11 then completes.
    # A lost flush leaves F(s) or F(s) + 1 open, and a flush that moves the
    # base past F(s) + 1 refuses its later burst.
    short(11, 1, 0, latency=94)
    for s in range(0, 12, 2):
        short(s, 1, 0, latency=104)
    short(9, 1, 0, latency=150)
    for s in range(0, 12, 2):
        short(s, 1, 1)
    short(9, 1, 1, latency=140)
    short(11, 1, 1, latency=120)

    b.live_write(b.t_of(scheds[0].start(e0 + 1, 1)) + 700, 0x010, 0)
    b.drain = 4000
    return b


def lengths():
    b = Builder('lengths', 1717, origin=0x6600_0000)
    e0 = 0x2_3C00
    b.key(3)
    scheds = {}
    for s, aa, shift, encrypted in ((0, 0x3D5A_E619, 0, False), (1, 0x3D5B_0C72, 600, True)):
        st = b.stream(s, aa, 0, bn=1, nse=1, sub_interval=1200, iso=1200, anchor=b.origin + 3000 + shift,
                      event_start=e0, encrypted=encrypted, direction=0)
        scheds[s] = Schedule(b, st)
    b.group(0, ALL_CHANNELS)
    b.pair(0, crc_init=0x5C3A91, key_index=3)
    b.enable(0b11)

    # Payloads of 249 bytes and more take 32 read-out beats. The encrypted
    # stream carries length bytes 247, 248 and 253 to 255.
    plain = {0: (247, 248, 249, 250, 255), 1: (243, 244, 249, 250, 251)}
    for j in range(5):
        event = e0 + j
        for s, sched in scheds.items():
            send(b, sched, event, 0, event, (event % 8) << 2, plain[s][j], 'ok')
    return b


def regroup():
    b = Builder('regroup', 1818, origin=0x4C00_0000)
    e0 = 0x101A
    six = [2, 8, 9, 16, 31, 32]
    b.key(5)
    c = b.stream(4, 0x6A3E_91C4, 1, bn=1, nse=4, sub_interval=1000, iso=4600, anchor=b.origin + 3000,
                 event_start=e0, encrypted=True, direction=1)
    p = b.stream(5, 0x6A3E_91C4, 2, bn=1, nse=4, sub_interval=1000, iso=4600, anchor=b.origin + 3000,
                 event_start=e0, encrypted=True, direction=0)
    b.group(0, ALL_CHANNELS)
    b.group(1, six)
    b.pair(2, crc_init=0x2B6F4D, key_index=5)
    b.enable(0b11 << 4)

    # Both group fields move to the six-channel map after the channel of
    # subevent 1 of event e0 + 1 is requested and before that of subevent 2,
    # one window ahead of each window's creation (specification 5.3), so
    # subevents 2 and 3 take the new map with a previous index of 28 against
    # 6 channels.
    e1 = e0 + 1
    sc, sp = Schedule(b, c, map_change={e1 + 1: six}), Schedule(b, p, map_change={e1 + 1: six})
    chid = channel_id(c.aa)
    chan, index, lu = event_channel(e1 & 0xFFFF, chid, ALL_CHANNELS, inverse_map(ALL_CHANNELS))
    chain = [chan]
    for se in range(1, 4):
        chan, index, lu = subevent_channel(index, lu, chid, ALL_CHANNELS if se < 2 else six)
        chain.append(chan)
    assert chain[2] == 2
    sc.channels[e1] = sp.channels[e1] = chain
    start = b.t_of(sc.start(e1))
    for st in (c, p):
        st.group = 1
        b.live_write(start - 1000, 0x100 + 32 * st.s + 16, b.loop_words(st.s)[4], t_max=start - 200)

    # Both payloads of e0 + 1 are captured first in subevent 2.
    def script(direction, j, k):
        if j == 1:
            return ('miss', False) if k < 2 else ('ok', True)
        return 'ok', True

    run_cis(b, sc, sp, 4, script)
    return b


def acks():
    b = Builder('acks', 1717, origin=0x4C00_0000)
    anchor = b.origin + 3000
    e0 = 0x1_2340
    b.key(6)
    c = b.stream(0, 0x4A7C_1E93, 1, bn=1, nse=3, sub_interval=800, iso=2400, anchor=anchor, event_start=e0,
                 ft=5, encrypted=True, direction=1)
    p = b.stream(1, 0x4A7C_1E93, 2, bn=1, nse=3, sub_interval=800, iso=2400, anchor=anchor, event_start=e0,
                 ft=3, encrypted=True, direction=0)
    b.group(0, ALL_CHANNELS)
    b.pair(0, crc_init=0x6D2A91, key_index=6)
    b.enable(0b11)

    # Every payload is acknowledged in subevent 0 of its own event. The
    # central payload of event 3 and the peripheral payload of event 7 are
    # not captured, and the other direction's PDU that acknowledges each is.
    plan = {
        ('c', 3, 0): ('miss', True),
        ('p', 7, 0): ('miss', True),
    }
    sc, sp = Schedule(b, c), Schedule(b, p)
    run_cis(b, sc, sp, 18, lambda d, j, k: plan.get((d, j, k), ('ok', True)))

    # The stall lets the frames of events 10 to 13 fill the frame queue, so
    # both streams hold their frame of event 14 and the central claim of
    # event 15 is refused. The stall ends before the peripheral PDU of event
    # 15, whose claim is taken and acknowledges the refused payload.
    b.stall(b.t_of(sc.start(e0 + 10)) - 100, b.t_of(sc.start(e0 + 15)) + 300)
    b.drain = 9000
    return b


def ahead():
    b = Builder('ahead', 2020, origin=0x6C00_0000)
    anchor = b.origin + 3000
    b.key(4)
    b.group(0, list(range(0, 37, 2)))
    b.group(1, list(range(1, 37, 2)))

    # Streams 8 and 9, BN 1, IRC 1, NSE 2, PTO 4: subevent 1 of event E
    # carries frame E + 4. Every seventh pre-transmitted copy is lost, and
    # every frame must leave with its own copy.
    a0 = 0x2_4C10
    big = {}
    for s, aa, shift in ((8, 0x5B3E_1C47, 0), (9, 0x5B3F_92D5, 350)):
        st = b.stream(s, aa, 0, bn=1, nse=2, sub_interval=300, iso=700, anchor=anchor + shift, event_start=a0,
                      ww=16, max_latency=200, encrypted=s == 8, group=0, used=list(range(0, 37, 2)))
        big[s] = Schedule(b, st)
    b.pair(4, crc_init=0x2D61B5, key_index=4, irc=1, pto=4)
    copies = 0
    for j in range(40):
        event = a0 + j
        for s, sched in big.items():
            send(b, sched, event, 0, event, (event % 8) << 2, 20, 'ok')
            if j + 4 < 40:
                copies += 1
                send(b, sched, event, 1, event + 4, ((event + 4) % 8) << 2, 20, 'miss' if copies % 7 == 0 else 'ok')

    # Streams 10 and 11, BN 1, IRC 1, NSE 4, PTO 1: event E carries frames
    # E to E + 3. Stream 10 first sees copies two and three frames ahead,
    # which must not open it, and stream 11 opens with one a frame ahead.
    # The second copy of frame 3 of stream 10 is lost, since two parked
    # copies of one burst that fall due together are taken in either order.
    # Later copies are lost at random, so that copies three frames ahead
    # meet a base both near and far.
    b0 = 0x9_0300
    near = {}
    for s, aa, shift in ((10, 0x6A19_E3C2, 40), (11, 0x6A1A_5D71, 100)):
        st = b.stream(s, aa, 0, bn=1, nse=4, sub_interval=180, iso=800, anchor=anchor + shift, event_start=b0,
                      ww=16, max_latency=150, group=1, used=list(range(1, 37, 2)))
        near[s] = Schedule(b, st)
    b.pair(5, crc_init=0x3E90C7, irc=1, pto=1)
    first = {(10, 0, 0): 'miss', (10, 0, 1): 'miss', (10, 1, 2): 'miss', (11, 0, 0): 'miss'}
    for j in range(34):
        event = b0 + j
        for s, sched in near.items():
            for k in range(4):
                capture = first.get((s, j, k), 'miss' if j and b.rng.random() < 0.45 else 'ok')
                send(b, sched, event, k, event + k, ((event + k) % 8) << 2, 12, capture)

    # Then IRC and PTO above 7. Stream 4, encrypted, BN 1, IRC 1, NSE 3,
    # PTO 9, carries frames E + 9 and E + 18 in subevents 1 and 2, and every
    # fourth own copy is lost. Copies of frames beyond the last event are not
    # sent, and every third frame loses its copy of lead 9, so that no chain
    # of parked copies fills the frame queue when the base reaches it. Stream 6, BN 1, IRC 9, NSE 11, PTO 1, sends
    # one of its nine own copies and frames E + 1 and E + 2 in subevents 9
    # and 10. Every third own copy is lost, and so are both pre-transmitted
    # copies of every fourth frame.
    c0 = 0x31_70A0
    late = anchor + 31000
    st = b.stream(4, 0x47D2_A90E, 0, bn=1, nse=3, sub_interval=300, iso=1200, anchor=late, event_start=c0,
                  ww=16, max_latency=200, encrypted=True, direction=1, group=0, used=list(range(0, 37, 2)))
    far = Schedule(b, st)
    b.pair(2, crc_init=0x15A3E8, key_index=4, irc=1, pto=9)
    for j in range(16):
        event = c0 + j
        send(b, far, event, 0, event, (event % 8) << 2, 16, 'miss' if j % 4 == 3 else 'ok')
        for k in (1, 2):
            frame = event + 9 * k
            if frame < c0 + 16:
                send(b, far, event, k, frame, (frame % 8) << 2, 16, 'miss' if (frame - c0) % 3 == 0 else 'ok')
    st = b.stream(6, 0x52E8_14B7, 0, bn=1, nse=11, sub_interval=150, iso=2000, anchor=late + 90, event_start=c0,
                  ww=16, max_latency=120, group=1, used=list(range(1, 37, 2)))
    many = Schedule(b, st)
    b.pair(3, crc_init=0x0C57D1, irc=9, pto=1)
    for j in range(16):
        event = c0 + j
        send(b, many, event, j % 9, event, (event % 8) << 2, 12, 'miss' if j % 3 == 0 else 'ok')
        for k in (9, 10):
            frame = event + k - 8
            send(b, many, event, k, frame, (frame % 8) << 2, 12, 'miss' if (frame - c0) % 4 == 2 else 'ok')
    b.enable(0xF << 8 | 1 << 6 | 1 << 4)
    b.drain = 3000
    return b


def lockstep():
    b = Builder('lockstep', 2020, origin=0x6C00_0000)
    b.pre[0] = ('cfg', 0x004, 1)
    anchor = b.origin + 6000
    e0 = 0x2_6A00
    b.group(0, ALL_CHANNELS)

    # Twelve BISes on one schedule, nse 2, with max_latency at its largest
    # legal value at 24 streams (Linnet-ISF interface, section 6.5) and
    # min_latency 0. All twelve streams decide their following windows in
    # one visit round, so their channel requests meet at the CSA#2 unit.
    # The even streams send in even events and the odd ones in odd events,
    # so that no two PDUs of a pair meet in the header. Each PDU is sent in
    # subevent 1 at its window's start, and the beats 0 arrive two cycles
    # apart from two cycles after it.
    step, ww = 2000, 4
    scheds = {}
    for s in range(12):
        aa = 0x5B40_0000 | (0x6D1 * (s + 3)) & 0xFFFF00 | 0x27 ^ s
        st = b.stream(s, aa, 0, bn=1, nse=2, sub_interval=step, iso=2 * step, anchor=anchor,
                      event_start=e0, ww=ww, max_latency=step - ww - 24)
        scheds[s] = Schedule(b, st)
    for p in range(6):
        b.pair(p, crc_init=0x1C2D3E * (p + 5) & 0xFFFFFF, irc=2)
    b.enable(0xFFF)
    b.foreign_pdu(300, 37, 4)
    b.pdus[-1]['ts'] = (b.origin + 300) & MASK32

    for j in range(1, 7):
        for s in range(j % 2, 12, 2):
            send(b, scheds[s], e0 + j, 1, e0 + j, 0, 6, latency=2 + s - s % 2)
    b.drain = 6000
    return b


def refusals():
    b = Builder('refusals', 2121, origin=0x5300_0000)
    anchor = b.origin + 3000
    e0 = 0x2_0A10
    b.key(4)
    c = b.stream(2, 0x35E2_A7C9, 1, bn=1, nse=3, sub_interval=800, iso=2400, anchor=anchor, event_start=e0,
                 ft=4, encrypted=True, direction=1)
    p = b.stream(3, 0x35E2_A7C9, 2, bn=1, nse=3, sub_interval=800, iso=2400, anchor=anchor, event_start=e0,
                 ft=3, encrypted=True, direction=0)
    b.group(0, ALL_CHANNELS)
    b.pair(1, crc_init=0x47B1D5, key_index=4)
    b.enable(0b11 << 2)

    # Every payload is acknowledged in subevent 0 of its own event. The
    # frames of events 4 to 7 fill the frame queue during the stall, both
    # streams hold their frame of event 8, and both claims of event 9 are
    # refused. The stall ends before the central PDU of event 10.
    sc, sp = Schedule(b, c), Schedule(b, p)
    run_cis(b, sc, sp, 16, lambda d, j, k: ('ok', True))
    b.stall(b.t_of(sc.start(e0 + 4)) - 100, b.t_of(sc.start(e0 + 9)) + 1000)
    b.drain = 9000
    return b


def catchup():
    b = Builder('catchup', 2121, origin=0x5A00_0000)
    e0 = 0x4_1C00
    jump, t_jump = 30_000, 9_000
    b.group(0, ALL_CHANNELS)

    # Stream 4 follows a schedule of 4,300 cycles, stream 3 one of 200,000
    # and the other ten schedules of 300 cycles. A PDU of an unknown address
    # raises `now` by 30,000 cycles, so the ten fast streams walk about 100
    # windows each and keep the CSA#2 unit busy for about 3,000 cycles, while
    # stream 4 walks 7 and stream 3 none. The next PDU of stream 4 falls in
    # the first window that the walk rate must have reached, so a pick order
    # that passes over it while stream 3 is idle loses that frame.
    # latest cycles per walked window, 12 streams enabled at N_STREAMS 24
    walk = 4 * 12 + 26 + 24 + 6
    scheds = {}
    targets = {}
    for s in range(12):
        if s == 3:
            step, anchor = 200_000, b.origin + 2_500
        elif s != 4:
            step, anchor = 300, b.origin + 2_000 + 20 * s
        else:
            step = 4_300
            delay = 400
            while delay < ((jump + delay) // step + 3) * walk + 300:
                delay += 100
            target = b.origin + t_jump + jump + delay
            first = (target - b.origin - 2_000) // step
            anchor = target - first * step
            targets[s] = e0 + first
        aa = 0x6A10_0000 | (0x9B3 * (s + 5)) & 0xFFFF00 | 0x4C ^ s
        st = b.stream(s, aa, 0, bn=1, nse=1, sub_interval=step, iso=step, anchor=anchor,
                      event_start=e0, ww=8, max_latency=200)
        scheds[s] = Schedule(b, st)
    for p in range(6):
        b.pair(p, crc_init=0x2B4C6D * (p + 3) & 0xFFFFFF)
    b.enable(0xFFF)

    # one frame of every stream before the jump and one of stream 4 after it
    for s, sched in scheds.items():
        before = e0 if s in (3, 4) else e0 + 10 + 2 * (s % 2)
        send(b, sched, before, 0, before, 0, 6)
    for s, event in targets.items():
        send(b, scheds[s], event, 0, event, 0, 6)
        b.pdus[-1]['t0'] -= jump
    body = make_body(0, bytes(4), 0x555555)
    b.add_pdu(0x7C3E_9A51, b.origin + t_jump + jump - MIN_LATENCY - 16, 37, body, note='time jump')
    b.pdus[-1]['t0'] = t_jump
    return b


def misses():
    b = Builder('misses', 2323, origin=0x3A00_0000)
    anchor = b.origin + 3000
    e0 = 0x3_1A20
    b.key(3)
    b.group(0, ALL_CHANNELS)

    # Three CIS, FT 3, 4 and 5, 1,000 cycles apart. Every payload is taken
    # and acknowledged at its first transmission, so payload n is sent in
    # subevent 0 of event n. The central PDUs of four, three and two events in
    # a row from event 2 are not captured, while the peripheral PDUs that
    # acknowledge them are. The frames after the gap wait for the flush of its
    # last frame.
    for p, ft, aa, crc_init in ((0, 3, 0x29C4_B7E5, 0x1B7E43), (1, 4, 0x2A51_6D38, 0x52D0A9),
                                (2, 5, 0x2B0E_93C1, 0x6E3B17)):
        start = anchor + 1000 * p
        c = b.stream(2 * p, aa, 1, bn=1, nse=3, sub_interval=3000, iso=12000, anchor=start, event_start=e0,
                     ww=16, max_latency=600, ft=ft, encrypted=True, direction=1)
        q = b.stream(2 * p + 1, aa, 2, bn=1, nse=3, sub_interval=3000, iso=12000, anchor=start, event_start=e0,
                     ww=16, max_latency=600, ft=ft, encrypted=True, direction=0)
        b.pair(p, crc_init=crc_init, key_index=3)
        missed = range(2, 9 - ft)
        run_cis(b, Schedule(b, c), Schedule(b, q), 7,
                lambda d, j, k, missed=missed: ('miss' if d == 'c' and k == 0 and j in missed else 'ok', True))
    b.enable(0x3F)
    b.drain = 24000
    return b


def parks():
    b = Builder('parks', 2424, origin=0x7400_0000)
    anchor = b.origin + 3000
    e0 = 0x1_5E30
    events = 18
    b.group(0, ALL_CHANNELS)

    # One BIS in each of pairs 0, 1 and 2, BN 1, IRC 1, NSE 2 and PTO 3, 7
    # and 15, so subevent 1 of event E carries frame E + PTO. Every fifth own
    # copy and every seventh pre-transmitted copy is lost. Streams 0 and 4
    # miss their first own copies, so their first far copies arrive before
    # they open. The transmitter sends no copy of a frame beyond the last
    # event.
    scheds = {}
    for p, pto, aa, crc_init in ((0, 3, 0x3C71_A2D9, 0x4F2A6B), (1, 7, 0x3D18_5E67, 0x2E95C3),
                                 (2, 15, 0x3E4B_C90A, 0x71D04E)):
        st = b.stream(2 * p, aa, 0, bn=1, nse=2, sub_interval=2000, iso=5000, anchor=anchor + 700 * p,
                      event_start=e0, ww=12, max_latency=400)
        b.pair(p, crc_init=crc_init, irc=1, pto=pto)
        scheds[2 * p] = (Schedule(b, st), pto)
    b.enable(0b10101)

    # Stream 2 is disabled while it holds parked copies, moved on by two
    # events and enabled again, so its reload frees them and the frame whose
    # own copy is lost after it is not sent.
    gap = (5, 6)
    sched = scheds[2][0]
    t9 = b.t_of(sched.start(e0 + gap[0]))
    b.live_write(t9 - 1600, 0x010, 0b10001, t_max=t9 - 1200)
    st = b.streams[2]
    st.anchor, st.event_start = sched.start(e0 + gap[-1] + 1), e0 + gap[-1] + 1
    for w in (5, 6, 7):
        b.live_write(t9 - 1000, 0x100 + 32 * 2 + 4 * w, b.loop_words(2)[w], t_max=t9)
    b.live_write(t9 + 2000, 0x010, 0b10101, t_max=t9 + 3000)

    for s, (sched, pto) in scheds.items():
        copies = 0
        for j in range(events):
            if s == 2 and j in gap:
                continue
            event = e0 + j
            own = 'miss' if (j + s) % 5 == 4 or (s == 0 and j < 2) else 'ok'
            send(b, sched, event, 0, event, 0, 12, own)
            if j + pto < events:
                copies += 1
                send(b, sched, event, 1, event + pto, 0, 12, 'miss' if copies % 7 == 0 else 'ok')
    b.drain = 7000
    return b


def bnmisses():
    b = Builder('bnmisses', 2525, origin=0x3C00_0000)
    anchor = b.origin + 3000
    e0 = 0x2_6B40
    b.key(3)
    b.group(0, ALL_CHANNELS)

    # Three CIS with BN 2 in both directions, NSE 4 and FT 3, in streams 0
    # to 5, 1,200 cycles apart. Every payload is taken and acknowledged at
    # its first transmission, so payloads 2n and 2n + 1 are sent in
    # subevents 0 and 1 of event n. The reference payload then steps
    # through the bursts of a frame and into the next on the peer's
    # acknowledgements alone (specification 7.2), five payloads in a row:
    # the central PDUs from subevent 0 of event 3 to subevent 0 of event 5,
    # from subevent 1 of event 3 to subevent 1 of event 5, and from subevent
    # 0 of event 4 to subevent 0 of event 6 are not captured, and in each
    # CIS the peripheral PDU of subevent 1 of event 8, while the PDUs of the
    # other direction that acknowledge them are. In the third CIS the central
    # misses the acknowledgement of the last of them, which steps the
    # reference payload into a new frame, and sends it again in subevent 1,
    # where it is captured as a copy of R.
    slots = [(j, k) for j in range(3, 8) for k in (0, 1)]
    plans = [{('c',) + slot for slot in slots[first:first + 5]} | {('p', 8, 1)} for first in (0, 1, 2)]
    unseen = {('c', 6, 0)}
    for p, (aa, crc_init) in enumerate(((0x2C57_0E9B, 0x3A61D5), (0x2D93_B46E, 0x5C0E27),
                                        (0x2E1A_6CD3, 0x47B3E9))):
        start = anchor + 1200 * p
        c = b.stream(2 * p, aa, 1, bn=2, nse=4, sub_interval=2500, iso=12000, anchor=start, event_start=e0,
                     ww=16, max_latency=600, ft=3, encrypted=True, direction=1)
        q = b.stream(2 * p + 1, aa, 2, bn=2, nse=4, sub_interval=2500, iso=12000, anchor=start, event_start=e0,
                     ww=16, max_latency=600, ft=3, encrypted=True, direction=0)
        b.pair(p, crc_init=crc_init, key_index=3)
        run_cis(b, Schedule(b, c), Schedule(b, q), 11,
                lambda d, j, k, plan=plans[p], p=p: ('miss' if (d, j, k) in plan else 'ok',
                                                     'unseen' if p == 2 and (d, j, k) in unseen else True))
    b.enable(0x3F)
    b.drain = 24000
    return b


def joins():
    b = Builder('joins', 2626, origin=0x4600_0000)
    anchor = b.origin + 3000
    b.key(2)
    b.group(0, ALL_CHANNELS)

    # Two CIS followed from a late event, 1,500 cycles apart: BN 2 and FT 2
    # from event 1183, and BN 1 and FT 5 from event 1069. Both senders of
    # each are in step and every PDU is captured, so every payload is
    # numbered from the first PDU of its direction on.
    for p, bn, ft, e0, aa, crc_init in ((0, 2, 2, 1183, 0x2D4B_86E3, 0x5A17C2),
                                        (1, 1, 5, 1069, 0x2E19_C475, 0x3B9E06)):
        start = anchor + 1500 * p
        c = b.stream(2 * p, aa, 1, bn=bn, nse=3, sub_interval=3000, iso=12000, anchor=start, event_start=e0,
                     ww=16, max_latency=600, ft=ft, encrypted=True, direction=1)
        q = b.stream(2 * p + 1, aa, 2, bn=bn, nse=3, sub_interval=3000, iso=12000, anchor=start, event_start=e0,
                     ww=16, max_latency=600, ft=ft, encrypted=True, direction=0)
        b.pair(p, crc_init=crc_init, key_index=2)
        run_cis(b, Schedule(b, c), Schedule(b, q), 30, lambda d, j, k: ('ok', True))
    b.enable(0b1111)
    return b


def ackfirst():
    b = Builder('ackfirst', 2727, origin=0x4A00_0000)
    anchor = b.origin + 3000
    b.key(6)
    b.group(0, ALL_CHANNELS)

    # Four CIS from event 0, BN 1, 750 cycles apart. In pairs 0 to 2, FT 3,
    # 4 and 5, the central's payload 0 is not captured in subevent 0 and the
    # peripheral's answer that takes it is. The central misses that answer
    # and sends payload 0 again in subevent 1, where it is captured and its
    # answer is not. Payload 1 is not captured, and the peripheral's answer
    # that takes it is.
    central = {
        ('c', 0, 0): ('miss', 'unseen'),
        ('p', 0, 0): ('ok', False),
        ('c', 0, 1): ('ok', True),
        ('p', 0, 1): ('miss', True),
        ('c', 1, 0): ('miss', True),
    }

    # Pair 3, FT 4, turns it round. The peripheral's payload 0 is not
    # captured, and the central's answer that takes it is, in subevent 1.
    # The peripheral misses that answer and sends payload 0 again, which is
    # captured. The central's payload 1 is sent twice in event 1, so that its
    # second copy answers the peripheral's payload 1, which is not captured.
    peripheral = {
        ('c', 0, 0): ('miss', False),
        ('p', 0, 0): ('miss', 'unseen'),
        ('c', 0, 1): ('ok', False),
        ('p', 0, 1): ('ok', True),
        ('c', 0, 2): ('miss', True),
        ('c', 1, 0): ('miss', False),
        ('p', 1, 0): ('miss', True),
    }
    for p, ft, plan, aa, crc_init in ((0, 3, central,    0x2A6C_D193, 0x61B4E5),
                                      (1, 4, central,    0x2B35_8E4D, 0x17C9A3),
                                      (2, 5, central,    0x2C8E_57B2, 0x4E2D71),
                                      (3, 4, peripheral, 0x2DD1_3A6C, 0x7A5C19)):
        start = anchor + 750 * p
        c = b.stream(2 * p, aa, 1, bn=1, nse=3, sub_interval=3000, iso=12000, anchor=start, event_start=0,
                     ww=16, max_latency=600, ft=ft, encrypted=True, direction=1)
        q = b.stream(2 * p + 1, aa, 2, bn=1, nse=3, sub_interval=3000, iso=12000, anchor=start, event_start=0,
                     ww=16, max_latency=600, ft=ft, encrypted=True, direction=0)
        b.pair(p, crc_init=crc_init, key_index=6)
        run_cis(b, Schedule(b, c), Schedule(b, q), 40, lambda d, j, k, plan=plan: plan.get((d, j, k), ('ok', True)))
    b.enable(0xFF)
    return b


SCENARIOS = {
    'cis_bidir': cis_bidir,
    'cis_retx': cis_retx,
    'bis': bis,
    'drift': drift,
    'longft': longft,
    'errors': errors,
    'workload': workload,
    'reconfig': reconfig,
    'bursts': bursts,
    'reload': reload,
    'edges': edges,
    'enables': enables,
    'queue': queue,
    'flushes': flushes,
    'reloads': reloads,
    'moves': moves,
    'contexts': contexts,
    'rooms': rooms,
    'shifts': shifts,
    'lengths': lengths,
    'regroup': regroup,
    'acks': acks,
    'ahead': ahead,
    'lockstep': lockstep,
    'refusals': refusals,
    'catchup': catchup,
    'misses': misses,
    'parks': parks,
    'bnmisses': bnmisses,
    'joins': joins,
    'ackfirst': ackfirst,
}
