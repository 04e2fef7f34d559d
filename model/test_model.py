# =============================================================================
# test_model.py    Self-test of the reference model
# =============================================================================
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aes import encrypt_block  # noqa: E402
from ccm import ccm_decrypt, ccm_encrypt  # noqa: E402
import follower  # noqa: E402
from follower import Follower  # noqa: E402
from link import channel_id, crc24, crc_bytes, event_channel, inverse_map  # noqa: E402
import generate  # noqa: E402
import scenarios  # noqa: E402


# FIPS-197, Appendix C.1
def test_aes128():
    key = bytes.fromhex('000102030405060708090a0b0c0d0e0f')
    plaintext = bytes.fromhex('00112233445566778899aabbccddeeff')
    assert encrypt_block(key, plaintext) == bytes.fromhex('69c4e0d86a7b0430d8cdb78070b4c55a')


# NIST SP 800-38C, Appendix C, Example 1 (tag length 4)
def test_ccm_example1():
    key = bytes.fromhex('404142434445464748494a4b4c4d4e4f')
    nonce = bytes.fromhex('10111213141516')
    aad = bytes.fromhex('0001020304050607')
    plaintext = bytes.fromhex('20212223')
    expected = bytes.fromhex('7162015b4dac255d')
    assert ccm_encrypt(key, nonce, aad, plaintext, 4) == expected
    assert ccm_decrypt(key, nonce, aad, expected, 4) == (plaintext, True)
    damaged = expected[:-1] + bytes([expected[-1] ^ 1])
    assert ccm_decrypt(key, nonce, aad, damaged, 4)[1] is False


# Bluetooth Core Specification, Vol 6, Part C, sample data for Channel Selection Algorithm #2
def test_csa2_sample_data():
    chid = channel_id(0x8E89BED6)
    assert chid == 0x305F
    used = list(range(37))
    assert [event_channel(c, chid, used, inverse_map(used))[0] for c in (1, 2, 3)] == [20, 6, 21]
    used = [9, 10, 21, 22, 23, 33, 34, 35, 36]
    assert [event_channel(c, chid, used, inverse_map(used))[0] for c in (6, 7, 8)] == [23, 9, 34]


def test_crc24_residue():
    data = bytes(range(40))
    assert crc24(data + crc_bytes(data, 0x3A51C7), 0x3A51C7) == 0
    assert crc24(data + crc_bytes(data, 0x3A51C7), 0x3A51C6) != 0


def compare_form(body, init):
    """CRC check as a compare of the register after the payload with the CRC bytes."""
    length = body[1]
    if len(body) != length + 5:
        return False
    return crc24(body[:length + 2], init) == int.from_bytes(body[length + 2:], 'little')


def test_crc24_residue_equals_compare():
    rng = random.Random(5)
    for _ in range(300):
        init = rng.randrange(1 << 24)
        payload = bytes(rng.randrange(256) for _ in range(rng.randrange(0, 40)))
        header = bytes([rng.randrange(256), len(payload)])
        body = bytearray(header + payload + crc_bytes(header + payload, init))
        if rng.randrange(2):
            body[rng.randrange(len(body))] ^= 1 << rng.randrange(8)
        residue = crc24(bytes(body), init) == 0
        assert residue == compare_form(bytes(body), init)

        # trailing zero bytes keep a zero register zero and any other non-zero
        assert (crc24(bytes(body) + bytes(3), init) == 0) == residue


def stim_pdus(records):
    """PDU bodies straight from the stimulus, keyed by (timestamp, channel)."""
    open_pdus, bodies = {}, {}
    for record in records:
        if record[0] != 'beat':
            continue
        _, t, chan, phy, tdata, ts, keep, last = record
        if chan not in open_pdus:
            open_pdus[chan] = (ts, bytearray())
        else:
            count = bin(keep).count('1') if last else 4
            open_pdus[chan][1].extend(tdata.to_bytes(4, 'little')[:count])
        if last:
            key, body = open_pdus.pop(chan)
            bodies[(key, chan)] = bytes(body)
    return bodies


def test_crc_verdicts_agree_on_vectors():
    verdicts = set()
    for name in ('cis_bidir', 'bis', 'errors'):
        builder, model, pdus, records, end = generate.build(name)
        bodies = stim_pdus(records)
        for pdu in pdus:
            d = pdu.decision
            if not d:
                continue
            expected = compare_form(bodies[(pdu.ts, pdu.chan)], d['table']['crc_init'])
            assert d['crc_ok'] == expected, (name, pdu.index)
            verdicts.add(expected)
    assert verdicts == {True, False}


def run_scenario(name):
    builder, model, pdus, records, end = generate.build(name)
    truth = {(p['ts'], p['chan']): p for p in builder.pdus}
    return builder, model, pdus, truth


def test_scenarios_number_every_received_payload_as_sent():
    for name in scenarios.SCENARIOS:
        builder, model, pdus, truth = run_scenario(name)
        received = 0
        for pdu in pdus:
            if pdu.outcome == 'mic failure':
                assert truth[(pdu.ts, pdu.chan)]['note'].endswith(' mic'), (name, pdu.index)
            if pdu.outcome == 'received':
                received += 1
                assert pdu.decision['number'] == truth[(pdu.ts, pdu.chan)]['counter'], (name, pdu.index)
        assert received > 0, name
        assert not model.drained(), name


def test_sn_noise_keeps_flow_state():
    builder, model, pdus, truth = run_scenario('cis_retx')
    noisy = [p for p in pdus if truth[(p.ts, p.chan)]['note'].endswith(' sn')]
    assert len(noisy) == 1 and noisy[0].outcome == 'crc error'
    after = [p for p in pdus if p.index > noisy[0].index and p.decision and p.decision['stream'] == 6]
    assert after[0].outcome.startswith('duplicate')
    assert after[1].outcome == 'received'
    assert after[1].decision['number'] == truth[(after[1].ts, after[1].chan)]['counter']


def test_drift_needs_anchor_correction():
    builder, model, pdus, records, end = generate.build('drift')
    assert model.stats[Follower.STAT_WINDOW] == 0

    class WithoutCorrection(Follower):
        def end_of_pdu(self, pdu):
            super().end_of_pdu(pdu)
            for p in self.pred:
                p.pending = 0

    plain = WithoutCorrection(16)
    plain.run(records)
    assert plain.stats[Follower.STAT_WINDOW] > 100


def test_overflow_drops_exactly_the_claims_beyond_32_slots():
    builder, model, pdus, truth = run_scenario('errors')
    assert model.stats[Follower.STAT_OVERFLOW] == 3
    first = [p for p in pdus if p.outcome == 'overflow']
    assert all(p.decision['burst'] == 6 for p in first)


def test_errors_outcomes():
    builder, model, pdus, truth = run_scenario('errors')
    outcomes = {truth[(p.ts, p.chan)]['note']: p.outcome for p in pdus}
    assert outcomes['before window'] == 'window miss (time)'
    assert outcomes['extra byte'] == 'crc error'
    assert outcomes['open pair, outside window'] == 'window miss (time)'
    assert outcomes['disabled'] == 'address miss'
    # following is enabled again for the frame queue hold at the end
    status = model.read_register(0x008)
    assert (status >> 8) & 0x3F == 32 and status & 2 == 2, hex(status)


def test_frame_queue_hold():
    """A result that arrives while its flushed frame is held for room is discarded, as without the stall."""
    builder, model, pdus, truth = run_scenario('errors')
    assert model.held_discards == 1
    held = [p for p in pdus if p.decision and p.decision['stream'] == 6 and p.outcome.startswith('discarded')]
    assert len(held) == 1 and held[0].decision['length'] == 247
    frame = [f for f in model.output[6] if f[1][3] == held[0].decision['frame']]
    assert len(frame) == 1 and len(frame[0]) == 2 and (frame[0][0][3] >> 8) & 1

    free = scenarios.errors()
    free.stalls = []
    end = max(t for t, _, _ in free.schedule_beats()) + free.drain
    records, _ = free.records(end)
    other = Follower(16)
    other.run(records)
    assert other.held_discards == 0
    assert other.output == model.output and other.stats == model.stats


def test_cis_numbering():
    number = Follower.cis_number

    # BN 2 and FT 3: floor 10 in event 7, bound 14 in subevent 0 and 15 after it
    assert number(None, 0, 0, 0, 3, 2) == (0, False)
    assert number(None, 1, 7, 0, 3, 2) == (14, False)
    assert number(None, 1, 7, 1, 3, 2) == (15, False)
    assert number(None, 0, 7, 2, 3, 2) == (15, False)
    assert number((0, 4), 1, 3, 1, 3, 2) == (5, False)
    assert number((0, 4), 1, 7, 1, 3, 2) == (10, False)
    assert number((0, 10), 0, 7, 0, 3, 2) == (10, True)
    assert number((0, 4), 0, 7, 1, 3, 2) == (10, False)
    assert number((0, 9), 0, 7, 1, 3, 2) == (11, False)
    assert number((1, 12), 0, 7, 1, 3, 2) == (13, False)
    assert number((1, 12), 1, 7, 1, 3, 2) == (12, True)


def test_cis_number_bound():
    """Every row is clamped to E x BN + min(k, BN - 1), and a clamped PDU is no copy of R."""
    number = Follower.cis_number
    assert number((0, 14), 1, 7, 1, 3, 2) == (15, False)
    assert number((0, 15), 1, 7, 1, 3, 2) == (15, False)
    assert number((0, 15), 0, 7, 1, 3, 2) == (15, True)
    assert number((0, 15), 0, 7, 0, 3, 2) == (14, False)

    # the bound equals R, and the row is still not the copy row
    assert number((0, 14), 1, 7, 0, 3, 2) == (14, False)

    # R past its flush point, with R + 2 above the bound
    assert number((0, 6), 0, 7, 2, 1, 1) == (7, False)


def test_reference_follows_the_peer():
    step = Follower.next_reference
    assert step((0, 5), 0, 1) == ((0, 5), 1)
    assert step((0, 5), 0, 0) == ((0, 5), 0)
    assert step((0, 5), 1, 1) == ((0, 5), 1)
    assert step((0, 5), 1, 0) == ((1, 6), 1)
    assert step((1, 6), 1, 1) == ((0, 7), 1)
    assert step((0, follower.MASK39), 1, 0) == ((1, 0), 1)

    # three payloads taken by the peer and missed by the follower
    flow, acknowledged = (1, 20), 0
    for nesn in (0, 1, 0, 1):
        flow, acknowledged = step(flow, acknowledged, nesn)
    assert flow == (0, 23) and Follower.cis_number(flow, 1, 30, 0, 5, 1) == (26, False)


class StillReference(Follower):
    """Keeps R at the last payload taken, whatever the peer acknowledges."""

    @staticmethod
    def next_reference(flow, acknowledged, nesn):
        return flow, acknowledged


class CountToTwo(Follower):
    """Counts the peer's acknowledgements past the last payload taken up to 2, as before the reference payload."""

    def number_cis(self, stream, sn, event, se, ft, bn):
        floor = max(event - ft + 1, 0) * bn
        flow = self.flow[stream]
        if flow is None or sn != flow[0]:
            return self.cis_number(flow, sn, event, se, ft, bn)
        if self.acknowledged[stream] == 2:
            return max(flow[1] + 2, floor), False
        return self.cis_number(flow, sn, event, se, ft, bn)

    def write_flow(self, d):
        if d['sn'] is None:
            return
        stream, peer = d['stream'], d['stream'] ^ 1
        self.flow[stream] = (d['sn'], d['number'])
        self.acknowledged[stream] = 0
        if self.flow[peer] is not None:
            nesn, count = (d['header0'] >> 2) & 1, self.acknowledged[peer]
            if count == 0 and nesn != self.flow[peer][0]:
                self.acknowledged[peer] = 1
            elif count == 1 and nesn == self.flow[peer][0]:
                self.acknowledged[peer] = 2


def test_acks_need_the_reference():
    """After a missed or refused payload every later payload keeps its number, and not with R left behind."""
    builder, model, pdus, records, end = generate.build('acks')
    refused = [p for p in pdus if p.outcome == 'overflow']
    assert len(refused) == 1 and refused[0].decision['stream'] == 0
    later = [p for p in pdus if p.decision and p.decision['stream'] == 0 and p.index > refused[0].index]
    assert later and all(p.outcome == 'received' for p in later)
    sent = sum(1 for p in builder.pdus if p['note'] != 'foreign')
    assert model.stats[Follower.STAT_COMPLETE] == sent - 1 and model.stats[Follower.STAT_MIC] == 0
    plain = StillReference(16)
    plain.run(records)
    assert plain.stats[Follower.STAT_MIC] > 10, plain.stats


def test_missed_central_payloads_in_a_row():
    """Central payloads missed in a row while the peripheral acknowledges them cost only themselves."""
    builder, model, pdus, records, end = generate.build('misses')
    truth = {(p['ts'], p['chan']): p for p in builder.pdus}
    assert model.stats[Follower.STAT_MIC] == 0 and model.stats[Follower.STAT_DUP] == 0
    assert model.stats[Follower.STAT_COMPLETE] == len(builder.pdus) == len(pdus)
    gaps = {}
    for pdu in pdus:
        d = pdu.decision
        assert pdu.outcome == 'received' and d['number'] == truth[(pdu.ts, pdu.chan)]['counter'], pdu.index
        if d['stream'] % 2 == 0:
            gaps.setdefault(d['stream'], []).append(d['event'])
    runs = sorted(max(b - a for a, b in zip(events, events[1:])) - 1 for events in gaps.values())
    assert runs == [2, 3, 4], runs
    for model_class in (CountToTwo, StillReference):
        other = model_class(16)
        other.run(records)
        assert other.stats[Follower.STAT_MIC] >= 6, (model_class.__name__, other.stats)


class CopyClearsFlag(Follower):
    """Clears the acknowledged flag at every write of the flow state, also by a copy of R."""

    def write_flow(self, d):
        super().write_flow(d)
        if d['sn'] is not None:
            self.acknowledged[d['stream']] = 0


COPY_EVENTS = 12
COPY_MISSED = 3


def copy_of_r(ft):
    """One CIS, BN 1, NSE 3, payload k sent in subevent 0 of event k and taken at once.

    In event COPY_MISSED the central payload is not captured and the
    peripheral PDU that takes it is. The central misses that answer and
    sends the payload again in subevent 1, which is captured, and the
    peripheral's answer to the copy is not. In the next event only the
    peripheral PDU that takes the central payload is captured.
    """
    b = scenarios.Builder('copy_of_r', 2600 + ft, origin=0x3E00_0000)
    anchor = b.origin + 3000
    b.key(3)
    b.group(0, scenarios.ALL_CHANNELS)
    fields = dict(bn=1, nse=3, sub_interval=3000, iso=12000, anchor=anchor, event_start=0, ww=16,
                  max_latency=600, ft=ft, encrypted=True)
    central = scenarios.Schedule(b, b.stream(0, 0x2F6A_1C59, 1, direction=1, **fields))
    peripheral = scenarios.Schedule(b, b.stream(1, 0x2F6A_1C59, 2, direction=0, **fields))
    b.pair(0, crc_init=0x4D2B83, key_index=3)
    b.enable(0b11)

    for event in range(COPY_EVENTS):
        sn = event % 2
        capture = 'miss' if event in (COPY_MISSED, COPY_MISSED + 1) else 'ok'
        scenarios.send(b, central, event, 0, event, scenarios.cis_header(sn, sn), b.rng.randrange(20, 60),
                       capture)
        scenarios.send(b, peripheral, event, 0, event, scenarios.cis_header(sn, sn ^ 1),
                       b.rng.randrange(20, 60), offset=600)
        if event == COPY_MISSED:
            scenarios.send(b, central, event, 1, event, scenarios.cis_header(sn, sn), b.rng.randrange(20, 60))
    end = max(t for t, _, _ in b.schedule_beats()) + 24000
    records, _ = b.records(end)
    return b, records


def test_copy_of_r_keeps_the_flag():
    """A copy of R taken after the peer has taken R costs only the payload missed after it."""
    captured = [k for k in range(COPY_EVENTS) if k != COPY_MISSED + 1]
    for ft in (3, 4, 5):
        builder, records = copy_of_r(ft)
        truth = {(p['ts'], p['chan']): p['counter'] for p in builder.pdus}
        for model_class in (Follower, CopyClearsFlag):
            model = model_class(16)
            filed = {0: [], 1: []}
            lost = []
            for pdu in model.run(records):
                counter = truth[(pdu.ts, pdu.chan)]
                if pdu.outcome == 'received' and pdu.decision['number'] == counter:
                    filed[pdu.decision['stream']].append(counter)
                elif pdu.decision and pdu.decision['stream'] == 0:
                    lost.append(counter)
            if model_class is Follower:
                assert filed == {0: captured, 1: list(range(COPY_EVENTS))}, (ft, filed)
                assert model.stats[Follower.STAT_MIC] == 0 and model.stats[Follower.STAT_DUP] == 0, model.stats
            else:
                assert lost == list(range(COPY_MISSED + 2, COPY_EVENTS)), (ft, lost)


class RefusalsUnchecked(Follower):
    """Treats a CIS PDU refused as a slot overflow as one that was not captured."""

    def end_of_refused(self, pdu):
        pass


def test_refused_pdus_keep_the_numbering():
    """After both PDUs of a subevent are refused, every later payload keeps its number.

    A refusal before the stream has a valid flow state is not checked.
    """
    builder, model, pdus, records, end = generate.build('refusals')
    refused = [p for p in pdus if p.outcome == 'overflow']
    assert sorted(p.decision['stream'] for p in refused) == [2, 3]
    assert len({(p.decision['event'], p.decision['se']) for p in refused}) == 1
    later = [p for p in pdus if p.index > max(r.index for r in refused)]
    assert later and all(p.outcome == 'received' for p in later)
    sent = sum(1 for p in builder.pdus if p['note'] != 'foreign')
    assert model.stats[Follower.STAT_COMPLETE] == sent - 2 and model.stats[Follower.STAT_MIC] == 0
    unchecked = RefusalsUnchecked(16)
    unchecked.run(records)
    assert unchecked.stats[Follower.STAT_MIC] > 5, unchecked.stats

    # refused before the flow state is valid, so the next payload starts at its bound
    truth = {(p['ts'], p['chan']): p['counter'] for p in builder.pdus}
    first = [p for p in pdus if p.decision and p.decision['stream'] == 2][0]
    early = Follower(16)
    early.refused_claims = {first.index}
    central = [p for p in early.run(records) if p.decision and p.decision['stream'] == 2]
    assert central[0].outcome == 'overflow'
    assert central[1].outcome == 'received'
    number = central[1].decision['number']
    assert number == truth[(central[1].ts, central[1].chan)] == central[0].decision['number'] + 1


# -----------------------------------------------------------------------------
# Joins and acknowledgements before the flow state
# -----------------------------------------------------------------------------

def cis_pair(name, bn, ft, nse=3, event_start=0):
    """One encrypted CIS in streams 0 and 1, with the timing of the misses scenario."""
    b = scenarios.Builder(name, 2800 + bn * 10 + ft, origin=0x3E00_0000)
    b.key(3)
    b.group(0, scenarios.ALL_CHANNELS)
    fields = dict(bn=bn, nse=nse, sub_interval=3000, iso=3000 * nse + 6000, anchor=b.origin + 3000,
                  event_start=event_start, ww=16, max_latency=600, ft=ft, encrypted=True)
    central = scenarios.Schedule(b, b.stream(0, 0x2F6A_1C59, 1, direction=1, **fields))
    peripheral = scenarios.Schedule(b, b.stream(1, 0x2F6A_1C59, 2, direction=0, **fields))
    b.pair(0, crc_init=0x4D2B83, key_index=3)
    b.enable(0b11)
    b.drain = 24000
    return b, central, peripheral


def play(b, model_class=Follower):
    end = max(t for t, _, _ in b.schedule_beats()) + b.drain
    records, _ = b.records(end)
    model = model_class(16)
    pdus = model.run(records)
    truth = {(p['ts'], p['chan']): p['counter'] for p in b.pdus}
    return model, pdus, truth


def filed(pdus, truth):
    """Payloads received under their own number, by stream."""
    streams = {}
    for pdu in pdus:
        d = pdu.decision
        if d and pdu.outcome == 'received' and d['number'] == truth[(pdu.ts, pdu.chan)]:
            streams.setdefault(d['stream'], []).append(d['number'])
    return streams


def scripted(plan):
    return lambda d, j, k: plan.get((d, j, k), ('ok', True))


def test_clamped_number_is_no_copy():
    """A write numbered by a row other than the copy row clears the flag, even at the number of R."""
    model = Follower(16)
    model.flow[0], model.acknowledged[0] = (0, 14), 1
    model.write_flow(dict(stream=0, pair=0, sn=1, number=14, copy=False, held=False,
                          header0=scenarios.cis_header(1, 0)))
    assert model.flow[0] == (1, 14) and model.acknowledged[0] == 0

    model.acknowledged[0] = 1
    model.write_flow(dict(stream=0, pair=0, sn=1, number=14, copy=True, held=False,
                          header0=scenarios.cis_header(1, 0)))
    assert model.flow[0] == (1, 14) and model.acknowledged[0] == 1


class UnboundedSteps(Follower):
    """Starts a flow state at the bound, but leaves the other rows unclamped."""

    @staticmethod
    def cis_number(flow, sn, event, se, ft, bn):
        if flow is None:
            return Follower.cis_number(flow, sn, event, se, ft, bn)
        floor = max(event - ft + 1, 0) * bn
        reference_sn, reference = flow
        if sn != reference_sn:
            return max(reference + 1, floor), False
        if reference >= floor:
            return reference, True
        return max(reference + 2, floor), False


def test_sender_behind_comes_right_at_the_bound():
    """Senders two payloads behind at the join are numbered at the bound until they reach it."""
    b, central, peripheral = cis_pair('behind', bn=1, ft=3, event_start=10)
    scenarios.run_cis(b, central, peripheral, 6, scripted({}), behind=True)
    model, pdus, truth = play(b)
    numbers = {0: [], 1: []}
    for pdu in pdus:
        numbers[pdu.decision['stream']].append(pdu.decision['number'])
    assert numbers[0] == numbers[1] == [10, 10, 10, 11, 12, 13, 14, 15], numbers
    assert filed(pdus, truth) == {0: list(range(10, 16)), 1: list(range(10, 16))}
    assert model.stats[Follower.STAT_MIC] == 4, model.stats

    other, pdus, truth = play(b, UnboundedSteps)
    assert other.stats[Follower.STAT_MIC] == len(pdus), other.stats


def test_join_in_step():
    """Senders in step at a late join are numbered right from their first PDU."""
    b = scenarios.joins()
    model, pdus, truth = play(b)
    assert all(p.outcome == 'received' for p in pdus)
    assert sum(map(len, filed(pdus, truth).values())) == len(pdus) == 180
    assert model.stats[Follower.STAT_MIC] == 0 and model.stats[Follower.STAT_COMPLETE] == 120, model.stats
    for s in range(4):
        first = [p for p in pdus if p.decision['stream'] == s][0]
        st = b.streams[s]
        assert first.decision['number'] == st.event_start * st.bn, (s, first.decision)


class WithoutHeld(Follower):
    """Leaves the flag at 0 at the write that makes a flow state valid."""

    def peer_holds(self, stream, window, sn):
        return False


def test_acknowledgement_before_the_flow_state():
    """The peer's PDU just before the write that makes the flow state valid sets the flag when it holds the payload."""
    model, pdus, truth = play(scenarios.ackfirst())
    after = [0] + list(range(2, 40))
    assert filed(pdus, truth) == {0: after, 1: list(range(40)), 2: after, 3: list(range(40)), 4: after,
                                  5: list(range(40)), 6: list(range(40)), 7: after}
    assert model.stats[Follower.STAT_MIC] == 0 and model.stats[Follower.STAT_DUP] == 0, model.stats
    held = sorted((p.decision['stream'], p.decision['event'], p.decision['se']) for p in pdus if p.decision['held'])
    assert held == [(0, 0, 1), (2, 0, 1), (4, 0, 1), (7, 0, 1)], held

    # 37 MIC failures and 38 payloads lost in each of the four streams
    other, pdus, truth = play(scenarios.ackfirst(), WithoutHeld)
    assert other.stats[Follower.STAT_MIC] == 4 * 37, other.stats
    assert sum(map(len, filed(pdus, truth).values())) == 4 * 40 + 4 * 1


class WrapsToLastSubevent(Follower):
    """Takes the peripheral PDU of the last subevent of the event before as the one before subevent 0."""

    def peer_holds(self, stream, window, sn):
        last = self.last[stream // 2]
        if stream & 1 or window.se or last is None or not last['passed']:
            return super().peer_holds(stream, window, sn)
        return (last['peripheral'] and last['event'] == window.event - 1 and last['se'] == self.nse(stream) - 1
                and last['nesn'] != sn)


def test_no_held_flag_in_subevent_0():
    """The peripheral PDU of the event before says nothing of a central PDU in subevent 0.

    BN 2, FT 1, NSE 2. No central PDU of event 0 is captured and the
    peripheral takes none of them, so its NESN differs from the SN of payload
    2, which is new in event 1. The peripheral does not take payload 2 in
    subevent 0 and takes its copy in subevent 1.
    """
    b, central, peripheral = cis_pair('subevent0', bn=2, ft=1, nse=2)
    plan = {('c', 0, 0): ('miss', False), ('c', 0, 1): ('miss', False), ('c', 1, 0): ('ok', False)}
    scenarios.run_cis(b, central, peripheral, 4, scripted(plan))
    model, pdus, truth = play(b)
    first = [p for p in pdus if p.decision['stream'] == 0][0]
    assert (first.decision['event'], first.decision['se'], first.decision['held']) == (1, 0, False)
    assert first.outcome == 'received' and first.decision['number'] == 2
    assert model.stats[Follower.STAT_MIC] == 0 and model.stats[Follower.STAT_DUP] == 1, model.stats

    other, pdus, truth = play(b, WrapsToLastSubevent)
    assert other.stats[Follower.STAT_MIC] >= 1, other.stats


class ClaimKeepsVerdict(Follower):
    """Leaves the CRC verdict and NESN of the pair's last PDU in place at a claim."""

    def decide(self, pdu):
        before = list(self.last)
        super().decide(pdu)
        for pair, last in enumerate(self.last):
            if last is not before[pair] and before[pair] is not None:
                last.update(passed=before[pair]['passed'], nesn=before[pair]['nesn'])


def test_claim_clears_the_record():
    """A claim refused as a duplicate leaves the pair's record without a verdict.

    BN 2, FT 2. The peripheral's payload 0 is captured twice, since the
    central misses it first, and the second copy is refused as a duplicate.
    The central's payload 1 is captured next, in subevent 2, and the
    peripheral does not take it until its copy in event 1.
    """
    b, central, peripheral = cis_pair('claim', bn=2, ft=2)
    plan = {('c', 0, 0): ('miss', False), ('p', 0, 0): ('ok', False), ('c', 0, 1): ('miss', True),
            ('c', 0, 2): ('ok', False)}
    scenarios.run_cis(b, central, peripheral, 4, scripted(plan))
    model, pdus, truth = play(b)
    outcomes = [(p.decision['stream'], p.decision['event'], p.decision['se'], p.outcome) for p in pdus[:5]]
    assert outcomes == [(1, 0, 0, 'received'), (1, 0, 1, 'duplicate'), (0, 0, 2, 'received'),
                        (1, 0, 2, 'received'), (0, 1, 0, 'duplicate')], outcomes
    assert not pdus[2].decision['held']
    assert model.stats[Follower.STAT_MIC] == 0, model.stats

    other, pdus, truth = play(b, ClaimKeepsVerdict)
    assert other.stats[Follower.STAT_MIC] >= 1, other.stats


def test_enable_clears_the_record():
    """A reload of the peripheral stream between its PDU and the central's leaves the central's flag at 0."""
    held = {}
    for reload in (False, True):
        b, central, peripheral = cis_pair('enable', bn=1, ft=3)
        plan = {('c', 0, 0): ('miss', 'unseen'), ('p', 0, 0): ('ok', False), ('p', 0, 1): ('miss', True)}
        scenarios.run_cis(b, central, peripheral, 3, scripted(plan))
        if reload:
            t = b.t_of(central.start(0, 0)) + 1200
            b.live_write(t, 0x010, 0b01)
            b.live_write(t + 400, 0x010, 0b11)
        model, pdus, truth = play(b)
        first = [p for p in pdus if p.decision['stream'] == 0][0]
        assert (first.decision['event'], first.decision['se']) == (0, 1)
        held[reload] = first.decision['held']
    assert held == {False: True, True: False}, held


def test_peripheral_in_next_window():
    builder, model, pdus, truth = run_scenario('cis_bidir')
    early = [p for p in pdus if p.outcome == 'received' and p.decision['stream'] == 1
             and p.decision['window'] == 'next']
    assert len(early) == 1


def test_direction_needs_its_own_stream():
    """With only the peripheral stream enabled, central PDUs miss their window."""
    builder, model, pdus, records, end = generate.build('cis_bidir')
    truth = {(p['ts'], p['chan']): p['note'].split()[:2] for p in builder.pdus}
    records = [('cfg', 0x010, 0b10) if r[:2] == ('cfg', 0x010) else r for r in records]
    outcomes = set()
    for pdu in Follower(16).run(records):
        outcomes.add((' '.join(truth[(pdu.ts, pdu.chan)]), pdu.outcome.split(' (')[0]))
    assert ('stream 0', 'window miss') in outcomes
    assert ('stream 1', 'received') in outcomes
    assert not any(source == 'stream 0' and outcome != 'window miss' for source, outcome in outcomes), outcomes


def test_loop_word_read_back():
    model = Follower(16)
    model.apb_write(0x110, 0xFFFFFFFF, None)
    assert model.read_register(0x110) == 0x73FF0F1F


def test_race_detection():
    """A loop register write is refused where it could meet an advance."""
    outcomes = set()
    for offset in range(0, 3000, 100):
        builder = scenarios.cis_bidir()
        builder.live_write(builder.t_of(builder.streams[0].anchor + 4 * 3000) + offset, 0x108, 2000, t_max=10**9)
        end = max(t for t, _, _ in builder.schedule_beats()) + builder.drain
        records, _ = builder.records(end)
        try:
            Follower(16).run(records)
            outcomes.add('clean')
        except follower.Race:
            outcomes.add('race')
    assert outcomes == {'clean', 'race'}


# -----------------------------------------------------------------------------
# Read-out stalls
# -----------------------------------------------------------------------------

HOLD_EVENT = 0x5000


def hold_builder(bn, irc=None, pto=0, streams=(6,)):
    """Encrypted BIS streams of pair 3 with a 640-cycle ISO interval and four subevents."""
    b = scenarios.Builder('hold', 11, origin=0x2000_0000)
    b.key(7)
    scheds = {}
    for s in streams:
        st = b.stream(s, 0x2E4D_61B3 + 0x0101_0000 * (s - 6), 0, bn=bn, nse=4, sub_interval=160, iso=640,
                      anchor=b.origin + 3000 + 80 * (s - 6), event_start=HOLD_EVENT, ww=8, max_latency=150,
                      encrypted=True)
        scheds[s] = scenarios.Schedule(b, st)
    b.group(0, list(range(37)))
    b.pair(3, crc_init=0x61C0DE, key_index=7, irc=irc or 4 // bn, pto=pto)
    b.enable(sum(1 << s for s in streams))
    b.drain = 6000
    return b, scheds


def hold_records(b, stall):
    b.stalls = [stall]
    end = max(t for t, _, _ in b.schedule_beats()) + b.drain
    records, _ = b.records(end)
    return records


def frame_of(output, number):
    frames = [f for f in output if f[1][3] == number]
    assert len(frames) == 1, (number, len(frames))
    return frames[0]


def completion_hold():
    """Frame a8 completes while a0 to a7 fill the frame queue."""
    b, scheds = hold_builder(bn=1)
    sched = scheds[6]
    for j in (*range(9), 11, 12):
        event = HOLD_EVENT + j
        scenarios.send(b, sched, event, 0, event, 0, 8, 'ok')
    return hold_records(b, (b.t_of(sched.start(HOLD_EVENT)) + 100, b.t_of(sched.start(HOLD_EVENT + 9)) + 400))


def test_stall_holds_a_completed_frame():
    """A frame that completes against a full frame queue is held and sent complete."""
    records = completion_hold()
    model = Follower(16)
    model.run(records)
    a8 = HOLD_EVENT + 8
    assert model.closed[(6, a8)].held_at is not None
    assert not model.drained()
    descriptor = frame_of(model.output[6], a8)[0][3]
    assert (descriptor >> 8) & 1 == 0 and (descriptor >> 16) & 1 == 1
    free = Follower(16)
    free.run([r for r in records if r[0] != 'ready'])
    assert free.output == model.output and free.stats == model.stats
    assert not any(r.held_at for r in free.closed.values())


def claims_against_hold(stall_end=None):
    """Frame a8 is flushed while a9 is open, and the claims of a10 meet the hold."""
    b, scheds = hold_builder(bn=2, irc=1, pto=1)
    sched = scheds[6]
    scenarios.send(b, sched, HOLD_EVENT, 0, 2 * HOLD_EVENT, 0, 8, 'ok')
    for j in range(9):
        event = HOLD_EVENT + j
        scenarios.send(b, sched, event, 2, 2 * (event + 1), 0, 8, 'ok')
    a9, a10, a11 = HOLD_EVENT + 9, HOLD_EVENT + 10, HOLD_EVENT + 11
    scenarios.send(b, sched, a9, 1, 2 * a9 + 1, 0, 8, 'ok')
    scenarios.send(b, sched, a9, 2, 2 * a10, 0, 8, 'ok')
    scenarios.send(b, sched, a10, 0, 2 * a10, 0, 8, 'ok')
    scenarios.send(b, sched, a11, 0, 2 * a11, 0, 8, 'ok')
    scenarios.send(b, sched, a11, 1, 2 * a11 + 1, 0, 8, 'ok')
    end = b.t_of(sched.start(a10)) + 400 if stall_end is None else stall_end
    return b, hold_records(b, (b.t_of(sched.start(HOLD_EVENT)) + 100, end))


def test_stall_refuses_claims_that_open_a_frame():
    """While a stream holds a closed frame, a claim that would open a frame is a slot overflow."""
    b, records = claims_against_hold()
    model, pdus, refused, problems = follower.stall_rule(records)
    assert not problems, problems
    a8, a9, a10, a11 = (HOLD_EVENT + j for j in (8, 9, 10, 11))
    outcomes = {(p.decision['frame'], p.decision['burst']): p.outcome for p in pdus if p.decision}
    assert model.closed[(6, a8)].held_at is not None and model.closed[(6, a9)].held_at is not None
    assert outcomes[(a9, 1)] == 'received'
    assert outcomes[(a11, 0)] == outcomes[(a11, 1)] == 'received'
    assert sorted((p.decision['frame'], p.decision['burst']) for p in refused) == [(a10, 0), (a10, 0)]
    assert model.stats[Follower.STAT_OVERFLOW] == 2
    assert [f[1][3] for f in model.output[6]] == list(range(HOLD_EVENT, a10)) + [a11]
    assert (frame_of(model.output[6], a8)[0][3] >> 8) & 1 == 1
    assert (frame_of(model.output[6], a9)[0][3] >> 8) & 1 == 0


class FlushesHeldFrames(Follower):
    """Sends a frame that finds the frame queue full without its bursts, as a waiting flush did."""

    def close(self, s, frame, interval, checked=True):
        if self.has_room(interval, 1) is False:
            frame.received = 0
        return super().close(s, frame, interval, checked)


def test_stall_rule_fails_on_a_changed_frame():
    records = completion_hold()
    assert not follower.stall_rule(records)[3]
    problems = follower.stall_rule(records, model=FlushesHeldFrames)[3]
    assert any(p.startswith('stream 6:') for p in problems), problems


def test_stall_race_at_the_move():
    """A claim near the move of its stream's held frames is refused as a race."""
    b, records = claims_against_hold()
    a10 = scenarios.Schedule(b, b.streams[6]).start(HOLD_EVENT + 10)
    outcomes = set()
    for offset in range(-1200, 200, 50):
        b, records = claims_against_hold(b.t_of(a10) + offset)
        try:
            pdus = Follower(16).run(records)
        except follower.Race:
            outcomes.add('race')
            continue
        claim = [p.outcome for p in pdus if p.decision and p.decision['frame'] == HOLD_EVENT + 10
                 and p.decision['se'] == 0]
        outcomes.add(claim[0])

    # an early end lets the pre-transmitted copy in, so the claim is a duplicate
    assert outcomes == {'race', 'overflow', 'received', 'duplicate'}, outcomes


def test_stall_moves_keep_stream_order():
    """Held frames of one stream enter in increasing number, and streams may overtake each other."""
    b, scheds = hold_builder(bn=1, streams=(6, 7))
    for j in range(7):
        for s in (6, 7):
            event = HOLD_EVENT + j
            scenarios.send(b, scheds[s], event, 0, event, 0, 8, 'ok')
    start = scheds[6].start
    records = hold_records(b, (b.t_of(start(HOLD_EVENT)) + 100, b.t_of(start(HOLD_EVENT + 5)) + 300))
    model, pdus, refused, problems = follower.stall_rule(records)
    assert not problems, problems
    held = {s: sorted((r for r in model.closed.values() if r.stream == s and r.held_at), key=lambda r: r.number)
            for s in (6, 7)}
    assert all(held[s] for s in (6, 7)), held
    for s in (6, 7):
        for lower, upper in zip(held[s], held[s][1:]):
            assert lower.entered[0] <= upper.entered[0] and lower.entered[1] <= upper.entered[1]
    assert follower.overlap(held[6][0].entered, held[7][0].entered, 0)
    assert refused and {p.decision['stream'] for p in refused} == {6, 7}


def cascade_records(filled):
    """Frame c lacks burst 1 and c + 1 is complete behind it when the claim of c + 2 arrives."""
    b, scheds = hold_builder(bn=2, irc=1, pto=2)
    sched = scheds[6]
    for j in range(filled):
        event = HOLD_EVENT + j
        scenarios.send(b, sched, event, 0, 2 * event, 0, 8, 'ok')
    c = HOLD_EVENT + filled + 2
    scenarios.send(b, sched, c - 2, 2, 2 * c, 0, 8, 'ok')
    scenarios.send(b, sched, c - 1, 2, 2 * (c + 1), 0, 8, 'ok')
    scenarios.send(b, sched, c - 1, 3, 2 * (c + 1) + 1, 0, 8, 'ok')
    scenarios.send(b, sched, c, 2, 2 * (c + 2), 0, 8, 'ok')
    start = sched.start
    return c, hold_records(b, (b.t_of(start(HOLD_EVENT)) + 100, b.t_of(start(c + 3))))


def test_claim_cascade_needs_room_for_both():
    """A claim that closes F - 2 and a complete F - 1 needs room for two, or nothing closes."""
    for filled, answer in ((6, 'received'), (7, 'overflow')):
        c, records = cascade_records(filled)
        model, pdus, refused, problems = follower.stall_rule(records)
        assert not problems, problems
        claim = [p for p in pdus if p.decision and p.decision['frame'] == c + 2]
        assert len(claim) == 1 and claim[0].outcome == answer, (filled, claim[0].outcome)
        both = [model.closed[(6, number)] for number in (c, c + 1)]
        assert all(r.held_at is None for r in both) if filled == 6 else all(r.held_at for r in both)
        numbers = [f[1][3] for f in model.output[6]]
        assert numbers[numbers.index(c):] == [c, c + 1] + ([c + 2] if filled == 6 else [])


# -----------------------------------------------------------------------------
# Frame base
# -----------------------------------------------------------------------------

class Lane:
    """Claims, results and flushes of one stream given straight to the model's aligner, 100 cycles apart."""

    def __init__(self, model=Follower, stream=6):
        self.model = model(16)
        self.stream = stream
        self.t = 1000
        self.count = 0

    def interval(self):
        self.t += 100
        self.model.run_until(self.t)
        return (self.t, self.t + 10)

    def claim(self, frame, burst, bn, lead=0):
        pdu = follower.Pdu(self.count, 0, self.t, 0, self.t)
        self.count += 1
        pdu.decision = dict(length=4, encrypted=False, header0=0, number=frame * bn + burst, plain=bytes(4),
                            crc_ok=True, mic_ok=True, eop=(self.t, self.t), done=(self.t, self.t))
        return self.model.claim(self.stream, frame, burst, bn, lead, self.interval(), pdu), pdu

    def receive(self, frame, burst, bn, lead=0):
        outcome, pdu = self.claim(frame, burst, bn, lead)
        if outcome in ('ok', 'parked'):
            self.model.result(self.stream, frame, burst, True, self.interval(), pdu)
        return outcome

    def flush(self, frame):
        self.model.flush(self.stream, frame, self.interval())

    def sent(self):
        return [(f[1][3], (f[0][3] >> 8) & 1) for f in self.model.output[self.stream]]


class BaseFromClosedFrames(Follower):
    """Moves the base only past the frames that a claim closes."""

    def claim_plan(self, s, number):
        closing, base = super().claim_plan(s, number)
        if self.frames[s].base is None:
            return closing, base
        return closing, max([self.frames[s].base] + [f.number + 1 for f in closing])


class ClosesLowestComplete(Follower):
    """Closes a complete frame as soon as no open frame lies below it."""

    def emit_complete(self, s, number, interval):
        state = self.frames[s]
        closing = []
        for frame in state.open:
            if not self.complete(frame):
                break
            closing.append(frame)
        if closing:
            self.close_frames(s, closing, interval, f'completion of stream {s}', checked=False)
            state.base = closing[-1].number + 1


def claims_past_the_base(model):
    """Answers to F - 2 and F - 1 after claims for B + 3 and B + 2 over no open frame."""
    lane = Lane(model)
    answers = [lane.receive(20, 0, 1)]
    answers += [lane.receive(frame, 0, 2) for frame in (24, 22, 23)]
    lane.flush(24)
    answers += [lane.receive(frame, 0, 2) for frame in (27, 25, 26)]
    lane.flush(27)
    return answers, lane.sent()


def test_claim_moves_the_base():
    """A claim for F from B + 2 up makes F - 1 the base whether or not a frame was open."""
    late = 'duplicate (late)'
    expected = ['ok', 'ok', late, 'ok', 'ok', late, 'ok']
    assert claims_past_the_base(Follower) == (expected, [(20, 0), (23, 1), (24, 1), (26, 1), (27, 1)])
    answers, sent = claims_past_the_base(BaseFromClosedFrames)
    assert answers != expected, answers


def completion_over_an_unopened_base(model):
    """B + 1 completes over an unopened B, which a flush closes, then again before a claim for B."""
    lane = Lane(model)
    lane.receive(10, 0, 1)
    lane.receive(12, 0, 1)
    steps = [lane.sent()]
    lane.flush(11)
    steps.append(lane.sent())
    lane.receive(14, 0, 1)
    steps.append(lane.receive(13, 0, 1))
    steps.append(lane.sent())
    return steps


def test_completion_waits_for_the_base():
    """A complete frame above an unopened base waits for the base to close."""
    expected = [[(10, 0)], [(10, 0), (12, 0)], 'ok', [(10, 0), (12, 0), (13, 0), (14, 0)]]
    assert completion_over_an_unopened_base(Follower) == expected
    assert completion_over_an_unopened_base(ClosesLowestComplete) != expected


class IgnoresLead(Follower):
    """Answers every claim as if it came from its own event."""

    def claim(self, s, number, burst, bn, lead, interval, pdu):
        return super().claim(s, number, burst, bn, 0, interval, pdu)


def early_copies(model):
    """Pre-transmitted claims of leads 2 and 3 around an open base of BN 2."""
    lane = Lane(model)
    answers = [lane.receive(30, 0, 2, lead=2), lane.receive(28, 0, 2), lane.receive(31, 0, 2, lead=3)]
    steps = [lane.sent()]
    answers += [lane.receive(29, 0, 2, lead=3), lane.receive(30, 0, 2, lead=2)]
    steps.append(lane.sent())
    lane.flush(30)
    steps.append(lane.sent())
    lane.flush(31)
    lane.interval()
    steps.append(lane.sent())
    received = (lane.model.output[lane.stream][-1][0][3] >> 16) & 0xFF
    return answers, steps, received


def test_early_copies():
    """A copy that would pass frames still due for their own copies is parked and taken once its frame is near."""
    expected = (['parked', 'ok', 'parked', 'ok', 'ok'],
                [[], [(28, 1)], [(28, 1), (29, 1), (30, 1)], [(28, 1), (29, 1), (30, 1), (31, 1)]], 1)
    assert early_copies(Follower) == expected
    assert early_copies(IgnoresLead) != expected


def test_parking_limit():
    """At most 16 copies are parked, and a take makes room for the next."""
    lane = Lane()
    outcome, opener = lane.claim(10, 0, 1)
    answers = [lane.receive(frame, 0, 1, lead=3) for frame in range(12, 29)]
    assert outcome == 'ok' and answers == ['parked'] * 16 + ['overflow'], answers
    assert len(lane.model.slots_held) == 17
    lane.model.result(lane.stream, 10, 0, True, lane.interval(), opener)
    lane.interval()
    assert lane.sent() == [(10, 0)] and lane.model.find(lane.stream, 12) is not None
    assert lane.receive(29, 0, 1, lead=3) == 'parked'
    assert lane.receive(30, 0, 1, lead=3) == 'overflow'


def test_parked_copy_waits_for_a_pending_burst():
    """A parked copy whose burst is pending stays parked, and is taken if that copy fails and freed if it passes."""
    outcomes = []
    for own_ok in (False, True):
        lane = Lane()
        lane.receive(10, 0, 2)
        parked, copy = lane.claim(12, 0, 2, lead=3)
        lane.model.result(lane.stream, 12, 0, True, lane.interval(), copy)
        own, pdu = lane.claim(12, 0, 2)
        lane.interval()
        waiting = copy.parked['gone'] is None
        lane.model.result(lane.stream, 12, 0, own_ok, lane.interval(), pdu, crc=True)
        lane.interval()
        frame = lane.model.find(lane.stream, 12)
        outcomes.append((parked, own, waiting, copy.outcome, frame.received))
    assert outcomes == [('parked', 'ok', True, 'received', 1),
                        ('parked', 'ok', True, 'discarded (duplicate)', 1)], outcomes


class DropsFarCopies(Follower):
    """Drops a copy that would park, as before parking."""

    def park(self, s, number, burst, bn, interval, pdu):
        return 'duplicate (early)'


def test_parked_copies_reach_their_frames():
    """Every payload with a good copy leaves in its own frame, unless a reload freed its only copy."""
    builder, model, pdus, records, end = generate.build('parks')
    truth = {(p['ts'], p['chan']): p for p in builder.pdus}
    outcomes = {}
    for pdu in pdus:
        d = pdu.decision
        outcomes.setdefault((d['stream'], d['frame']), []).append(pdu.outcome)
    kept = {key for key, seen in outcomes.items() if set(seen) != {'discarded (reload)'}}
    sent = {(s, f[1][3]) for s in range(16) for f in model.output[s]}
    assert sent == kept, sorted(sent ^ kept)
    assert model.stats[Follower.STAT_FLUSHED] == 0 and model.stats[Follower.STAT_OVERFLOW] == 0
    assert 0 < len(outcomes) - len(kept) and sum(seen.count('discarded (reload)') for seen in outcomes.values()) >= 3

    # frames that only a parked copy brings, in every stream
    own = {(p.decision['stream'], p.decision['frame']) for p in pdus if p.decision['se'] == 0}
    rescued = {s for s, frame in sent - own}
    assert rescued == {0, 2, 4}, rescued
    for pdu in pdus:
        if pdu.outcome == 'received':
            assert pdu.decision['number'] == truth[(pdu.ts, pdu.chan)]['counter']
    dropped = DropsFarCopies(16)
    dropped.run(records)
    assert sum(map(len, dropped.output)) <= sum(map(len, model.output)) - 4


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith('test_')]
    failed = 0
    for name, fn in tests:
        try:
            fn()
            print(f'PASS {name}')
        except AssertionError as error:
            failed += 1
            print(f'FAIL {name} {error}')

        # a test that cannot run counts as failed, not as an aborted run
        except (Exception, SystemExit) as error:
            failed += 1
            print(f'FAIL {name} {type(error).__name__}: {error}')
    print(f'{len(tests) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
