#!/usr/bin/env python3
"""Hirta-MTM reference model"""

import argparse
import sys

STUBS_MAX = 16
TRACKS_MAX = 40
ROUNDS = 4
BANKS = 8
LIST_LENGTH = 4

MASK64 = (1 << 64) - 1

STUB_OVERFLOW = 1 << 2
STUB_FORMAT = 1 << 3
TRACK_OVERFLOW = 1 << 4
TRACK_FORMAT = 1 << 5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# word decoding

class Stub:
    def __init__(self, word, index):
        self.word = word
        self.index = index
        self.phi = field(word, 0, 12)
        self.eta = signed(field(word, 12, 12), 12)
        self.charge = field(word, 24, 1)
        self.pt_bin = field(word, 25, 3)
        self.station = field(word, 28, 2)
        self.wheel = field(word, 30, 2)
        self.wheel_sign = field(word, 32, 1)

    @property
    def address(self):
        return (self.charge << 7) | (self.pt_bin << 4) | (self.station << 2) | self.wheel


class Track:
    def __init__(self, word, index):
        self.word = word
        self.index = index
        self.phi = field(word, 0, 12)
        self.tanl = signed(field(word, 12, 12), 12)
        self.curvature = signed(field(word, 24, 15), 15)
        self.bank = self.phi >> 9


class Entry:
    def __init__(self, word):
        self.word = word
        self.phi_shift = signed(field(word, 0, 9), 9)
        self.eta_shift = signed(field(word, 9, 5), 5)
        self.phi_window = field(word, 14, 5)
        self.eta_window = field(word, 19, 4)
        self.curv_pred = signed(field(word, 23, 6), 6)
        self.phi_weight = field(word, 29, 1)
        self.eta_weight = field(word, 30, 1)
        self.curv_weight = field(word, 31, 1)


def make_entry(phi_shift=0, eta_shift=0, phi_window=0, eta_window=0, curv_pred=0,
               phi_weight=0, eta_weight=0, curv_weight=0):
    return ((phi_shift & 0x1FF)
            | (eta_shift & 0x1F) << 9
            | (phi_window & 0x1F) << 14
            | (eta_window & 0xF) << 19
            | (curv_pred & 0x3F) << 23
            | (phi_weight & 1) << 29
            | (eta_weight & 1) << 30
            | (curv_weight & 1) << 31)


def make_stub(phi=0, eta=0, charge=0, pt_bin=0, station=0, wheel=0, wheel_sign=0,
              reserved=0, present=1):
    return ((phi & 0xFFF)
            | (eta & 0xFFF) << 12
            | (charge & 1) << 24
            | (pt_bin & 7) << 25
            | (station & 3) << 28
            | (wheel & 3) << 30
            | (wheel_sign & 1) << 32
            | (reserved & ((1 << 30) - 1)) << 33
            | (present & 1) << 63)


def make_track(phi=0, tanl=0, curvature=0, z0=0, quality=0, reserved=0, present=1):
    return ((phi & 0xFFF)
            | (tanl & 0xFFF) << 12
            | (curvature & 0x7FFF) << 24
            | (z0 & 0x3FF) << 39
            | (quality & 0x1FF) << 49
            | (reserved & 0x1F) << 58
            | (present & 1) << 63)


def stub_address(charge, pt_bin, station, wheel):
    return (charge << 7) | (pt_bin << 4) | (station << 2) | wheel


# propagation and scoring

class Propagated:
    """Prediction and window of one stub."""

    def __init__(self, stub, entry):
        self.stub = stub
        self.entry = entry
        self.pred_phi = stub.phi + entry.phi_shift
        eta_shift = -entry.eta_shift if stub.wheel_sign else entry.eta_shift
        self.pred_eta = stub.eta + eta_shift
        self.kp = -entry.curv_pred if stub.charge else entry.curv_pred
        self.lo = self.pred_phi - entry.phi_window
        self.hi = self.pred_phi + entry.phi_window
        if self.hi < 0 or self.lo > 4095:
            self.banks = []
        else:
            bank_lo = max(self.lo, 0) >> 9
            bank_hi = min(self.hi, 4095) >> 9
            self.banks = [bank_lo] if bank_lo == bank_hi else [bank_lo, bank_hi]

    def fetch_order(self, engine):
        # odd engines start on the upper bank
        return list(reversed(self.banks)) if engine % 2 else list(self.banks)

    def score(self, track):
        """Score of a track, or None outside the window."""
        entry = self.entry
        dphi = track.phi - self.pred_phi
        deta = track.tanl - self.pred_eta
        if abs(dphi) > entry.phi_window or abs(deta) > entry.eta_window:
            return None
        dk = (track.curvature >> 9) - self.kp
        return ((dphi * dphi) << entry.phi_weight) \
            + ((deta * deta) << entry.eta_weight) \
            + (abs(dk) << entry.curv_weight)


def candidates(stubs, tracks, table):
    """Per stub, the in-window tracks of its fetched banks as sorted (score, track index)."""
    result = []
    for stub in stubs:
        propagated = Propagated(stub, Entry(table[stub.address]))
        scored = []
        for bank in propagated.banks:
            for track in tracks:
                if track.bank != bank:
                    continue
                value = propagated.score(track)
                if value is not None:
                    scored.append((value, track.index))
        scored.sort()
        result.append(scored)
    return result


# arbitration

def arbitrate(scored):
    """Rounds of 'best free track'. Returns [(round, stub, track, score)] in round, stub order."""
    matched = {}
    claimed = set()
    for round_number in range(1, ROUNDS + 1):
        proposals = {}
        for stub, options in enumerate(scored):
            if stub in matched:
                continue
            free = [option for option in options if option[1] not in claimed]
            if not free:
                continue
            score, track = free[0]
            best = proposals.get(track)
            if best is None or (score, stub) < best:
                proposals[track] = (score, stub)
        if not proposals:
            break
        for track, (score, stub) in proposals.items():
            matched[stub] = (round_number, track, score)
            claimed.add(track)
    order = sorted((entry[0], stub, entry[1], entry[2]) for stub, entry in matched.items())
    return order


def arbitrate_lists(scored):
    """The same rounds with a best-four list per stub and refills, as the hardware keeps them.

    Returns (matches, refill count); matches must equal arbitrate()."""
    lists = [options[:LIST_LENGTH] for options in scored]
    matched = {}
    claimed = set()
    refills = 0
    for round_number in range(1, ROUNDS + 1):
        proposals = {}
        for stub, options in enumerate(scored):
            if stub in matched:
                continue
            entries = [entry for entry in lists[stub] if entry[1] not in claimed]
            if not entries:
                remaining = [option for option in options if option[1] not in claimed]
                if not remaining:
                    continue
                refills += 1
                lists[stub] = remaining[:LIST_LENGTH]
                entries = lists[stub]
            score, track = entries[0]
            best = proposals.get(track)
            if best is None or (score, stub) < best:
                proposals[track] = (score, stub)
        if not proposals:
            break
        for track, (score, stub) in proposals.items():
            matched[stub] = (round_number, track, score)
            claimed.add(track)
    order = sorted((entry[0], stub, entry[1], entry[2]) for stub, entry in matched.items())
    return order, refills


def candidate_word(track, score, round_number, stub_index):
    return ((track.word & ((1 << 39) - 1))
            | (score & 0xFFF) << 39
            | (round_number - 1) << 51
            | track.index << 53
            | stub_index << 59
            | 1 << 63)


def decode_candidate(word):
    return {
        "phi": field(word, 0, 12),
        "tanl": signed(field(word, 12, 12), 12),
        "curvature": signed(field(word, 24, 15), 15),
        "score": field(word, 39, 12),
        "round": field(word, 51, 2) + 1,
        "track": field(word, 53, 6),
        "stub": field(word, 59, 4),
        "present": field(word, 63, 1),
    }


# events

class Event:
    def __init__(self, stub_words, track_words, table):
        self.stubs = [Stub(word, index) for index, word in enumerate(stub_words)]
        self.tracks = [Track(word, index) for index, word in enumerate(track_words)]
        self.scored = candidates(self.stubs, self.tracks, table)
        self.matches = arbitrate(self.scored)
        list_matches, self.refills = arbitrate_lists(self.scored)
        if list_matches != self.matches:
            raise AssertionError("best-four lists with refill differ from the round rule")

    def words(self):
        """Candidate words of the event as (last, word)."""
        if not self.matches:
            return [(1, 0)]
        words = []
        for round_number, stub, track, score in self.matches:
            words.append((0, candidate_word(self.tracks[track], score, round_number, stub)))
        words[-1] = (1, words[-1][1])
        return words

    def bank_reads(self, table):
        reads = [0] * BANKS
        counts = [0] * BANKS
        for track in self.tracks:
            counts[track.bank] += 1
        for stub in self.stubs:
            for bank in Propagated(stub, Entry(table[stub.address])).banks:
                reads[bank] += counts[bank]
        return reads

    def engine_reads(self, table, engines=8):
        reads = [0] * engines
        counts = [0] * BANKS
        for track in self.tracks:
            counts[track.bank] += 1
        for stub in self.stubs:
            for bank in Propagated(stub, Entry(table[stub.address])).banks:
                reads[stub.index % engines] += counts[bank]
        return reads

    @property
    def last_round(self):
        return max((match[0] for match in self.matches), default=0)


def frame_stubs(words):
    """Split (last, word) stub words into events. Returns (events, status bits)."""
    events = []
    status = 0
    current = []
    first = True
    for last, word in words:
        if word >> 63:
            if len(current) < STUBS_MAX:
                current.append(word & MASK64)
            else:
                status |= STUB_OVERFLOW
        elif not (first and last):
            status |= STUB_FORMAT
        first = False
        if last:
            events.append(current)
            current = []
            first = True
    return events, status


def frame_tracks(beats):
    """Split (last, 128-bit beat) track beats into events. Returns (events, status bits)."""
    events = []
    status = 0
    current = []
    first = True
    for last, beat in beats:
        halves = [beat & MASK64, (beat >> 64) & MASK64]
        present = [half for half in halves if half >> 63]
        if not present:
            if not (first and last):
                status |= TRACK_FORMAT
        for word in present:
            if len(current) < TRACKS_MAX:
                current.append(word)
            else:
                status |= TRACK_OVERFLOW
        first = False
        if last:
            events.append(current)
            current = []
            first = True
    return events, status


def run(stub_words, track_beats, table):
    """Whole streams in, (events, candidate words as (last, word), status bits) out."""
    stub_events, stub_status = frame_stubs(stub_words)
    track_events, track_status = frame_tracks(track_beats)
    if len(stub_events) != len(track_events):
        raise ValueError("stub and track streams hold %d and %d events"
                         % (len(stub_events), len(track_events)))
    events = [Event(stubs, tracks, table) for stubs, tracks in zip(stub_events, track_events)]
    words = [word for event in events for word in event.words()]
    return events, words, stub_status | track_status


# self-test

def check(name, got, expected):
    if got != expected:
        print("FAIL %s: got %r, expected %r" % (name, got, expected))
        return False
    print("ok   %s" % name)
    return True


def pack_beats(track_words):
    beats = []
    for position in range(0, len(track_words), 2):
        pair = track_words[position:position + 2]
        beat = pair[0] | ((pair[1] if len(pair) > 1 else 0) << 64)
        beats.append([0, beat])
    if not beats:
        beats.append([0, 0])
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


def self_test():
    passed = True

    # plain table for hand-worked cases
    table = [make_entry(phi_window=15, eta_window=7)] * 256

    # one stub, one track, every term of the score
    table_one = list(table)
    table_one[stub_address(1, 2, 1, 3)] = make_entry(
        phi_shift=-20, eta_shift=3, phi_window=10, eta_window=5, curv_pred=4,
        phi_weight=1, eta_weight=0, curv_weight=1)
    stub = make_stub(phi=1040, eta=-7, charge=1, pt_bin=2, station=1, wheel=3, wheel_sign=1)
    track = make_track(phi=1023, tanl=-12, curvature=-3 << 9)
    # pred_phi 1020, pred_eta -10 and kp -4 give dphi 3, deta -2 and dk 1
    event = Event([stub], [track], table_one)
    passed &= check("score with weights", event.matches, [(1, 0, 0, 9 * 2 + 4 + 1 * 2)])
    word = event.words()[0][1]
    fields = decode_candidate(word)
    passed &= check("candidate fields",
                    (fields["phi"], fields["tanl"], fields["curvature"], fields["score"],
                     fields["round"], fields["track"], fields["stub"], fields["present"]),
                    (1023, -12, -3 << 9, 24, 1, 0, 0, 1))

    # window edges, where a residual equal to the half-width is in and one more is out
    stub = make_stub(phi=2000)
    inside = make_track(phi=2015, tanl=7)
    outside = make_track(phi=1984, tanl=0)
    event = Event([stub], [outside, inside], table)
    passed &= check("window edge", event.scored, [[(15 * 15 + 49 + 0, 1)]])

    # bank selection at a boundary and off the phi range
    propagated = Propagated(Stub(make_stub(phi=510), 0), Entry(table[0]))
    passed &= check("straddling banks", (propagated.banks, propagated.fetch_order(1)), ([0, 1], [1, 0]))
    low_table = [make_entry(phi_shift=-40, phi_window=15)] * 256
    propagated = Propagated(Stub(make_stub(phi=20), 0), Entry(low_table[0]))
    passed &= check("window below zero", propagated.banks, [])
    propagated = Propagated(Stub(make_stub(phi=30), 0), Entry(low_table[0]))
    passed &= check("window clipped at zero", propagated.banks, [0])

    # equal scores go to the lower track, then to the lower stub
    stubs = [make_stub(phi=1000), make_stub(phi=1000)]
    tracks = [make_track(phi=1002), make_track(phi=998)]
    event = Event(stubs, tracks, table)
    passed &= check("ties by index", event.matches, [(1, 0, 0, 4), (2, 1, 1, 4)])

    # S0 to S3 take T0 to T3 in round 1, the four best of S4 are all claimed, and T4 is still free
    stubs = [make_stub(phi=1000 + 4 * index) for index in range(4)] + [make_stub(phi=1006)]
    tracks = [make_track(phi=1000 + 4 * index) for index in range(5)]
    event = Event(stubs, tracks, table)
    expected = [(1, 0, 0, 0), (1, 1, 1, 0), (1, 2, 2, 0), (1, 3, 3, 0), (2, 4, 4, 100)]
    passed &= check("refill after four claims", (event.matches, event.refills), (expected, 1))

    # rounds end after the fourth
    chain_table = [make_entry(phi_window=31, eta_window=15)] * 256
    stubs = [make_stub(phi=1000 - 2 * index) for index in range(6)]
    tracks = [make_track(phi=1000 - 2 * index) for index in range(6)]
    event = Event(stubs, tracks, chain_table)
    passed &= check("one round when nobody collides", event.last_round, 1)
    stubs = [make_stub(phi=1000)] * 6
    tracks = [make_track(phi=1000 + index) for index in range(6)]
    event = Event(stubs, tracks, chain_table)
    passed &= check("four rounds, then stop",
                    [(match[0], match[1], match[2]) for match in event.matches],
                    [(1, 0, 0), (2, 1, 1), (3, 2, 2), (4, 3, 3)])

    # framing
    absent = make_stub(present=0)
    words = [(0, make_stub(phi=1)), (0, absent), (1, make_stub(phi=2)), (1, absent)]
    events, status = frame_stubs(words)
    passed &= check("stub format error", ([len(event) for event in events], status), ([2, 0], STUB_FORMAT))
    words = [(0, make_stub(phi=index)) for index in range(16)] + [(1, make_stub(phi=99))]
    events, status = frame_stubs(words)
    passed &= check("stub overflow", (len(events[0]), status), (16, STUB_OVERFLOW))
    beats = pack_beats([make_track(phi=index) for index in range(42)])
    events, status = frame_tracks(beats)
    passed &= check("track overflow", (len(events[0]), status), (40, TRACK_OVERFLOW))
    beats = [(0, make_track(phi=5)), (0, 0), (1, make_track(phi=6) << 64)]
    events, status = frame_tracks(beats)
    passed &= check("track format error", (len(events[0]), status), (2, TRACK_FORMAT))
    events, status = frame_tracks([(1, 0)])
    passed &= check("empty track event", (events, status), ([[]], 0))

    # empty events still give one word
    _, words, status = run([(1, absent)], [(1, 0)], table)
    passed &= check("empty event word", (words, status), ([(1, 0)], 0))

    # list with refill agrees with the round rule on random dense events
    state = [0x2545F4914F6CDD1D]

    def draw(bound):
        state[0] ^= (state[0] << 13) & MASK64
        state[0] ^= state[0] >> 7
        state[0] ^= (state[0] << 17) & MASK64
        return state[0] % bound

    refills = 0
    for _ in range(300):
        stubs = [make_stub(phi=1000 + draw(40), eta=draw(16)) for _ in range(1 + draw(16))]
        tracks = [make_track(phi=1000 + draw(40), tanl=draw(16), curvature=draw(1 << 15))
                  for _ in range(draw(41))]
        refills += Event(stubs, tracks, chain_table).refills
    passed &= check("random dense events need refills", refills > 0, True)

    print("SELF-TEST %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Hirta-MTM reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
