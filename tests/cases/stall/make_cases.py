#!/usr/bin/env python3
# =============================================================================
# make_cases.py    Read-out stall cases outside the signed-off bench
# =============================================================================
import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from follower import APB_EFFECT, MASK32, Race, s32, stall_rule  # noqa: E402
from scenarios import Builder, Schedule, make_body, payload_for, send  # noqa: E402
import generate  # noqa: E402

COMMAND = 'python3 tests/cases/stall/make_cases.py'
FIRST_EVENT = 0x5000

# The bench runs these cases with its reset test instead of plain vectors.
RESET_CASES = ('reset',)


# =============================================================================
# Cases
# =============================================================================

class Copies:
    """Sends every copy of a payload with the same plaintext."""

    def __init__(self, b, sched):
        self.b = b
        self.sched = sched
        self.payloads = {}

    def send(self, event, se, counter, length=8, latency=None, pace=1, mic=False):
        st = self.sched.st
        if counter not in self.payloads:
            self.payloads[counter] = payload_for(self.b, st, counter, 0, length)
        payload = self.payloads[counter]
        if mic:
            payload = payload[:-1] + bytes([payload[-1] ^ 0x40])
        body = make_body(0, payload, st.crc_init)
        label = ' mic' if mic else ''
        self.b.add_pdu(st.aa, self.sched.start(event, se), self.sched.channel(event, se), body, latency=latency,
                       pace=pace, max_latency=st.max_latency,
                       note=f'stream {st.s} event {event} se {se} P{counter}{label}', counter=counter)


def stream6(name, bn, irc=None, pto=0, nse=4, max_latency=150):
    b = Builder(name, 11, origin=0x2000_0000)
    b.key(7)
    st = b.stream(6, 0x2E4D_61B3, 0, bn=bn, nse=nse, sub_interval=640 // nse, iso=640, anchor=b.origin + 3000,
                  event_start=FIRST_EVENT, ww=8, max_latency=max_latency, encrypted=True)
    b.group(0, list(range(37)))
    b.pair(3, crc_init=0x61C0DE, key_index=7, irc=irc or nse // bn, pto=pto)
    b.enable(1 << 6)
    b.drain = 6000
    return b, Schedule(b, st)


def held(model, stream=6):
    return sorted(r.number - FIRST_EVENT for r in model.closed.values() if r.stream == stream and r.held_at)


def outcomes(pdus, stream=6):
    return [(p.decision['frame'] - FIRST_EVENT, p.decision['se'], p.outcome) for p in pdus
            if p.decision and p.decision['stream'] == stream]


def complete():
    # Frames a0 to a7 fill the frame queue, so frame a8 completes against a
    # full queue and is held. Its flush is requested while it is held.
    b, sched = stream6('complete', bn=1)
    for event in [FIRST_EVENT + j for j in (*range(9), 11, 12)]:
        send(b, sched, event, 0, event, 0, 8, 'ok')
    stall = (b.t_of(sched.start(FIRST_EVENT)) + 100, b.t_of(sched.start(FIRST_EVENT + 9)) + 400)

    # frames are counted at their last beat, so none during the stall
    b.reads = [(b.t_of(sched.start(FIRST_EVENT + 9)) + 200, 0x03C)]

    def check(model, pdus, refused):
        return held(model) == [8] and not refused
    return b, stall, check


def fifo():
    # Burst 0 of each frame only, so every frame closes by its flush. The
    # flushes of a8 to a19 are taken while the queue stays full.
    b, sched = stream6('fifo', bn=2)
    for event in [FIRST_EVENT + j for j in (*range(9), 22, 23)]:
        send(b, sched, event, 0, 2 * event, 0, 8, 'ok')
    stall = (b.t_of(sched.start(FIRST_EVENT)) + 100, b.t_of(sched.start(FIRST_EVENT + 20)))
    b.reads = [(b.t_of(sched.start(FIRST_EVENT + 15)), 0x040)]

    def check(model, pdus, refused):
        return held(model) == [8] and not refused
    return b, stall, check


def late():
    # Subevents 1 to 3 repeat the burst of subevent 0. Frame a8 completes
    # against a full queue and is held, and its copies are answered late.
    b, sched = stream6('late', bn=1)
    copies = Copies(b, sched)
    for j in range(8):
        copies.send(FIRST_EVENT + j, 0, FIRST_EVENT + j)
    a8 = FIRST_EVENT + 8
    for se in range(4):
        copies.send(a8, se, a8)
    for j in (11, 12):
        for se in range(2):
            copies.send(FIRST_EVENT + j, se, FIRST_EVENT + j)
    stall = (b.t_of(sched.start(FIRST_EVENT)) + 100, b.t_of(sched.start(FIRST_EVENT + 9)) + 400)

    def check(model, pdus, refused):
        answers = [o for o in outcomes(pdus) if o[0] == 8]
        return (held(model) == [8] and not refused
                and answers == [(8, 0, 'received')] + [(8, se, 'duplicate (late)') for se in (1, 2, 3)])
    return b, stall, check


def mic():
    # Frame a8 is flushed against a full queue while its long burst 1 is
    # still in the CCM. The MIC of that burst fails after the flush, so the
    # result is discarded and counted, and a8 is sent with burst 0 only.
    b, sched = stream6('mic', bn=2)
    copies = Copies(b, sched)
    for j in range(9):
        copies.send(FIRST_EVENT + j, 0, 2 * (FIRST_EVENT + j))
    a8 = FIRST_EVENT + 8
    copies.send(a8, 3, 2 * a8 + 1, length=200, mic=True)
    for j in (11, 12):
        for k in (0, 1):
            copies.send(FIRST_EVENT + j, k, 2 * (FIRST_EVENT + j) + k)
    stall = (b.t_of(sched.start(FIRST_EVENT)) + 100, b.t_of(sched.start(a8)) + 1180)

    def check(model, pdus, refused):
        answers = [o for o in outcomes(pdus) if o[0] == 8]
        return (held(model) == [8] and not refused and model.held_discards == 1
                and answers == [(8, 0, 'received'), (8, 3, 'discarded (frame closed)')]
                and model.stats[model.STAT_MIC] == 1)
    return b, stall, check


def toggle():
    # Stream 6 is disabled while frame a8 is open and the queue is full, moved
    # to event a12 and enabled again. The reload closes a8 into the record.
    # The claims of a12 meet the hold and overflow, and a13 is taken after it.
    b, sched = stream6('toggle', bn=2)
    copies = Copies(b, sched)
    for j in range(9):
        copies.send(FIRST_EVENT + j, 0, 2 * (FIRST_EVENT + j))
    a8, a12 = FIRST_EVENT + 8, FIRST_EVENT + 12
    st = b.streams[6]
    moved = Schedule(b, st)
    moved.starts = {a12: sched.start(a12)}
    t8 = b.t_of(sched.start(a8))
    b.live_write(t8 + 180, 0x010, 0, t_max=t8 + 260)
    st.anchor, st.event_start = sched.start(a12), a12
    for w in (5, 6, 7):
        b.live_write(t8 + 300, 0x100 + 32 * 6 + 4 * w, b.loop_words(6)[w], t_max=t8 + 560)
    b.live_write(t8 + 600, 0x010, 1 << 6, t_max=t8 + 900)
    for j in (12, 13):
        for k in (0, 1):
            copies.sched = moved
            copies.send(FIRST_EVENT + j, k, 2 * (FIRST_EVENT + j) + k)
    stall = (b.t_of(sched.start(FIRST_EVENT)) + 100, b.t_of(sched.start(a12)) + 400)

    def check(model, pdus, refused):
        answers = [o[2] for o in outcomes(pdus) if o[0] in (12, 13)]
        return held(model) == [8] and answers == ['overflow'] * 2 + ['received'] * 2 and len(refused) == 2
    return b, stall, check


def streams():
    # All 12 streams, one burst per event, 180 cycles apart so that their CCM
    # results keep their order, and pairs on disjoint channel maps. The stall
    # covers events 1 to 3. Streams 0 to 7 fill the queue in event 1 and every
    # later frame is held, so each stream's claims overflow once it holds a
    # frame. Event 4 is taken after the moves.
    b = Builder('streams', 12, origin=0x2000_0000)
    iso = 3600
    e0 = FIRST_EVENT
    lanes = [[c for c in range(37) if c % 6 == lane] for lane in range(6)]
    for lane, used in enumerate(lanes):
        b.group(lane, used)
    b.key(3)
    scheds = {}
    for s in range(12):
        p = s // 2
        aa = 0x51C0_0000 | (0x7A3 * (s + 5)) & 0xFFFF00 | 0x5A ^ s
        st = b.stream(s, aa, 0, bn=1, nse=1, sub_interval=iso, iso=iso, anchor=b.origin + 3000 + 180 * s,
                      event_start=e0, ww=8, max_latency=300, encrypted=True, group=p, used=lanes[p])
        scheds[s] = Schedule(b, st)
    for p in range(6):
        b.pair(p, crc_init=0x2A0001 * (p + 3) & 0xFFFFFF, key_index=3)
    b.enable(0xFFF)
    for j in range(6):
        for s in range(12):
            send(b, scheds[s], e0 + j, 0, e0 + j, 0, 8, 'ok')
    start = scheds[0].start
    stall = (b.t_of(start(e0 + 1)) - 300, b.t_of(start(e0 + 3)) + 2500)
    b.drain = 6000

    def check(model, pdus, refused):
        holders = {r.stream for r in model.closed.values() if r.held_at}
        return holders == set(range(12)) and len(refused) >= 12 and model.stats[model.STAT_OVERFLOW] == len(refused)
    return b, stall, check


def overflow():
    # Burst 0 of frame E+1 is pre-transmitted in subevent 2 of event E. The
    # flush of a8 leaves a8 held while a9 is open. Burst 1 of a9 is still
    # taken and completes a9, which is held behind a8, and the claims that
    # would open a10 and a11 overflow. Frame a12 is taken after the moves.
    b, sched = stream6('overflow', bn=2, irc=1, pto=1)
    copies = Copies(b, sched)
    copies.send(FIRST_EVENT, 0, 2 * FIRST_EVENT)
    for j in range(11):
        event = FIRST_EVENT + j
        if j >= 1:
            copies.send(event, 0, 2 * event)
        if j == 9:
            copies.send(event, 1, 2 * event + 1)
        copies.send(event, 2, 2 * (event + 1))
    a12 = FIRST_EVENT + 12
    for k in range(2):
        copies.send(a12, k, 2 * a12 + k)
    stall = (b.t_of(sched.start(FIRST_EVENT)) + 100, b.t_of(sched.start(FIRST_EVENT + 11)) + 400)

    def check(model, pdus, refused):
        answers = {(o[0], o[1]): o[2] for o in outcomes(pdus)}
        return (held(model) == [8, 9] and answers[(9, 1)] == 'received' and answers[(12, 1)] == 'received'
                and {(o[0], o[1]) for o in outcomes(refused)} == {(10, 2), (10, 0), (11, 2)}
                and model.stats[model.STAT_OVERFLOW] == 3)
    return b, stall, check


def cascade():
    # Burst 0 of frame E+2 is pre-transmitted in subevent 2 of event E and
    # burst 1 in subevent 3. Seven flushed frames leave room for one. Frame
    # a9 lacks burst 1 and a10 is complete behind it, so the claim of a11
    # would close both and is refused, and nothing closes. The flush of a9
    # then closes a9 and a10 together, both are held, and the later copy of
    # a10 burst 1 is answered late.
    b, sched = stream6('cascade', bn=2, irc=1, pto=2)
    copies = Copies(b, sched)
    for j in range(7):
        copies.send(FIRST_EVENT + j, 0, 2 * (FIRST_EVENT + j))
    a7, a8, a9, a10, a11, a12 = (FIRST_EVENT + j for j in range(7, 13))
    copies.send(a7, 2, 2 * a9)
    copies.send(a8, 2, 2 * a10)
    copies.send(a8, 3, 2 * a10 + 1)
    copies.send(a9, 0, 2 * a9)
    copies.send(a9, 2, 2 * a11)
    copies.send(a10, 0, 2 * a10)
    copies.send(a10, 1, 2 * a10 + 1)
    copies.send(a10, 2, 2 * a12)
    for event in (a11, a12):
        for k in (0, 1):
            copies.send(event, k, 2 * event + k)
    stall = (b.t_of(sched.start(FIRST_EVENT)) + 100, b.t_of(sched.start(a10)) + 480)

    def check(model, pdus, refused):
        answers = {(o[0], o[1]): o[2] for o in outcomes(pdus)}
        return (held(model) == [9, 10] and answers[(11, 2)] == 'overflow' and answers[(12, 2)] == 'overflow'
                and answers[(10, 0)] == 'duplicate' and answers[(10, 1)] == 'duplicate (late)'
                and len(refused) == 2)
    return b, stall, check


def pair():
    # Eight empty frames (burst 0 fails its CRC) fill the queue, so the read-out
    # frees room every few cycles after the stall. Frame a8 is flushed while
    # a9 is open, a9 completes, and both are held when the stall ends, so the
    # move may take one frame or two.
    b, sched = stream6('pair', bn=2, irc=1, pto=1)
    for j in range(8):
        send(b, sched, FIRST_EVENT + j, 0, 2 * (FIRST_EVENT + j), 0, 8, 'crc')
    copies = Copies(b, sched)
    a7, a8, a9, a10, a11 = (FIRST_EVENT + j for j in range(7, 12))
    copies.send(a7, 2, 2 * a8)
    copies.send(a8, 2, 2 * a9)
    copies.send(a9, 1, 2 * a9 + 1)
    for k in (0, 1):
        copies.send(a11, k, 2 * a11 + k)
    stall = (b.t_of(sched.start(FIRST_EVENT)) + 100, b.t_of(sched.start(a10)) + 400)

    def check(model, pdus, refused):
        return held(model) == [8, 9] and not refused and model.stats[model.STAT_CRC] == 8
    return b, stall, check


def reset():
    # Stall from 25 to 85 percent of the run, over the bench's core reset at
    # 55 to 75 percent. Burst 0 of a1 is long and slow for the bench's reset
    # inside a PDU.
    b, sched = stream6('reset', bn=2, nse=2, max_latency=250)
    copies = Copies(b, sched)
    for j in range(17):
        for k in (0, 1):
            slow = j == 1 and k == 0
            copies.send(FIRST_EVENT + j, k, 2 * (FIRST_EVENT + j) + k, length=160 if slow else 8,
                        pace=2 if slow else 1)
    end = max(t for t, _, _ in b.schedule_beats()) + b.drain
    stall = (int(end * 0.25), int(end * 0.85))

    def check(model, pdus, refused):
        return len(held(model)) >= 1 and len(refused) >= 1
    return b, stall, check


CASES = {
    'complete': complete,
    'fifo': fifo,
    'late': late,
    'mic': mic,
    'toggle': toggle,
    'streams': streams,
    'overflow': overflow,
    'cascade': cascade,
    'pair': pair,
    'reset': reset,
}


# =============================================================================
# Expectation
# =============================================================================

def build(name):
    builder, stall, check = CASES[name]()
    end = max(t for t, _, _ in builder.schedule_beats()) + builder.drain
    builder.stall(*stall)
    records, _ = builder.records(end)

    # The expectation is the model's run with the stall, and that run may
    # differ from the one without it only through PDUs refused as overflow.
    try:
        model, pdus, refused, problems = stall_rule(records)
    except Race as error:
        raise SystemExit(f'{name}: refused by the model: {error}')
    if problems:
        raise SystemExit(f'{name}: the stall changes more than slot overflow: ' + '; '.join(problems[:5]))
    if not check(model, pdus, refused):
        raise SystemExit(f'{name}: the model does not give what the case is for')
    drained = model.drained()
    if drained:
        raise SystemExit(f'{name}: not drained at T={end}: ' + '; '.join(drained[:5]))
    for pdu in pdus:
        decision = getattr(pdu, 'decision', None)
        if not decision:
            continue
        for t in pdu.beats:
            latency = s32(((t + 1 + pdu.k) & MASK32) - pdu.ts)
            if not model.min_latency() <= latency <= model.max_latency(decision['stream']):
                raise SystemExit(f'{name}: PDU {pdu.index} beat at T={t} has latency {latency}')
    generate.check_sizes(name, records, model)
    records = insert_reads(records, model, getattr(builder, 'reads', []))

    records = [r for r in records if r[0] != 'end']
    for index in range(9):
        records.append(('chk', 0x020 + 4 * index, model.stats[index], MASK32))
    records.append(('chk', 0x008, model.read_register(0x008), 0x3F03))
    records.append(('end',))
    return model, pdus, refused, records, end, stall


def insert_reads(records, model, reads):
    """Statistics reads after go, each in a gap of 150 cycles without beats."""
    for t, addr in reads:
        beats = [r[1] for r in records if r[0] == 'beat']
        if any(t <= beat < t + 150 for beat in beats):
            raise SystemExit(f'read of {addr:#x} at T={t} meets a beat')
        value = model.stat_at((addr - 0x020) // 4, (t, t + APB_EFFECT[1]))
        index = next(i for i, r in enumerate(records) if r[0] in ('beat', 'idle', 'ready') and r[1] > t)
        records = records[:index] + [('idle', t), ('chk', addr, value, MASK32)] + records[index:]
    return records


# =============================================================================
# Files
# =============================================================================

def write(name, directory):
    model, pdus, refused, records, end, stall = build(name)
    os.makedirs(directory, exist_ok=True)
    header = f'# Generated by {COMMAND}; do not edit.\n'
    frames = sum(len(frames) for frames in model.output)
    with open(os.path.join(directory, 'stim.txt'), 'w') as stim:
        stim.write(header)
        stim.write(f'# Case {name}: {len(pdus)} PDUs, {end} core cycles after go, m_axis_tready low '
                   f'from T={stall[0]} to T={stall[1]}, {len(refused)} PDUs refused because of the stall.\n')
        for r in records:
            if r[0] == 'cfg':
                stim.write(f'cfg {r[1]:03x} {r[2]:08x}\n')
            elif r[0] == 'chk':
                stim.write(f'chk {r[1]:03x} {r[2]:08x} {r[3]:08x}\n')
            elif r[0] == 'beat':
                _, t, chan, phy, tdata, ts, keep, last = r
                stim.write(f'beat {t} {chan} {phy} {tdata:08x} {ts:08x} {keep:x} {last}\n')
            elif r[0] == 'idle':
                stim.write(f'idle {r[1]}\n')
            elif r[0] == 'ready':
                stim.write(f'ready {r[1]} {r[2]}\n')
            else:
                stim.write(f'{r[0]}\n')
    with open(os.path.join(directory, 'expect.txt'), 'w') as expect:
        expect.write(header)
        for s in range(model.n):
            for frame in model.output[s]:
                expect.write(f'frame {s} {len(frame)}\n')
                for tuser, keep, last, tdata in frame:
                    expect.write(f'{tuser:x} {keep:02x} {last} {tdata:016x}\n')
    stats = ' '.join(f'{n}={v}' for n, v in zip(generate.STAT_NAMES, model.stats))
    holders = sorted({r.stream for r in model.closed.values() if r.held_at})
    print(f'{name:10s} cycles={end:6d} pdus={len(pdus):3d} frames={frames:3d} stall={stall[0]}-{stall[1]}  {stats}')
    print(f'{"":10s} held frames in streams {holders}, {len(refused)} PDUs refused by the stall')


def main():
    parser = argparse.ArgumentParser(description='Write the read-out stall cases from the reference model')
    parser.add_argument('cases', nargs='*', default=list(CASES))
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases', 'stall'))
    args = parser.parse_args()
    for name in args.cases:
        write(name, os.path.join(args.out, name))


if __name__ == '__main__':
    main()
