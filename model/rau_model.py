"""Boehmite-RAU reference model"""

import math
import struct

MASK64 = (1 << 64) - 1
WINDOW_WORDS = 2048
SOURCES = 256
CANONICAL_NAN = 0x7FF8000000000000

# Opcodes
FETCH_ADD = 0
SWAP = 1
CAS = 2
AND = 3
OR = 4
XOR = 5
SMIN = 6
SMAX = 7
UMIN = 8
UMAX = 9
FADD = 10
FETCH_ADD_SAT = 11

# Configuration codes
WINDOW_CONTROL = 0
HISTORY_CONTROL = 1
SEQUENCE_RESET = 2

# Status codes
OK = 0
RETRY = 1
REPLAY = 2
STALE = 3
DISCARDED = 4
WINDOW_OFF = 5
UNKNOWN_OPCODE = 6
CONFIG_ACK = 7
REPLAY_NOT_EXECUTED = 8
NO_RESULT = 9
STATUS_NAMES = ["OK", "RETRY", "REPLAY", "STALE", "DISCARDED", "WINDOW_OFF",
                "UNKNOWN_OPCODE", "CONFIG_ACK", "REPLAY_NOT_EXECUTED", "NO_RESULT"]

# Cycles after a departure during which a replay may still get RETRY. The
# history write travels back to the sequencer after the response leaves, so
# a replay classified before it lands is answered from an awaiting slot.
REPLAY_RACE_CYCLES = 32

# History slot states
SLOT_NONE = 0
SLOT_AWAIT = 1
SLOT_RECORDED = 2


class ModelError(Exception):
    pass


def float_of(bits):
    return struct.unpack("<d", struct.pack("<Q", bits & MASK64))[0]


def bits_of(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def fadd(old, a):
    # Python floats are binary64 with round to nearest even and subnormals
    total = float_of(old) + float_of(a)
    if math.isnan(total):
        return CANONICAL_NAN
    return bits_of(total)


def signed(value):
    return value - (1 << 64) if value >> 63 else value


def execute(opcode, old, a, b):
    """New word value for a known opcode; None where old is unknown."""
    if opcode == SWAP:
        return a
    if old is None:
        return None
    if opcode == FETCH_ADD:
        return (old + a) & MASK64
    if opcode == FETCH_ADD_SAT:
        return min(old + a, MASK64)
    if opcode == CAS:
        return b if old == a else old
    if opcode == AND:
        return old & a
    if opcode == OR:
        return old | a
    if opcode == XOR:
        return old ^ a
    if opcode == SMIN:
        return old if signed(old) <= signed(a) else a
    if opcode == SMAX:
        return old if signed(old) >= signed(a) else a
    if opcode == UMIN:
        return min(old, a)
    if opcode == UMAX:
        return max(old, a)
    if opcode == FADD:
        return fadd(old, a)
    raise ValueError("opcode %d has no operation" % opcode)


def distance(seq, expected):
    return (seq - expected) & 0xFFFF


def classify(d):
    if d == 0:
        return "release"
    if d <= 4:
        return "wait"
    if d <= 32767:
        return "retry"
    if d >= 65532:
        return "replay"
    return "stale"


class Request:
    def __init__(self, source, seq, opcode, offset=0, a=0, b=0, config=False,
                 reserved=0):
        self.source = source & 0xFF
        self.seq = seq & 0xFFFF
        self.opcode = opcode & 0xF
        self.offset = offset & 0x7FF
        self.a = a & MASK64
        self.b = b & MASK64
        self.config = bool(config)
        self.reserved = reserved & ((1 << 88) - 1)

    def encode(self):
        return (self.a
                | self.b << 64
                | self.offset << 128
                | self.opcode << 139
                | self.seq << 143
                | self.source << 159
                | int(self.config) << 167
                | self.reserved << 168)

    @classmethod
    def decode(cls, beat):
        return cls(source=beat >> 159, seq=beat >> 143, opcode=beat >> 139,
                   offset=beat >> 128, a=beat, b=beat >> 64,
                   config=(beat >> 167) & 1, reserved=beat >> 168)

    def __repr__(self):
        kind = "config" if self.config else "op"
        return "Request(%s src=%d seq=%d code=%d offset=%d a=%#x b=%#x)" % (
            kind, self.source, self.seq, self.opcode, self.offset, self.a, self.b)


class Response:
    def __init__(self, source, seq, status, value=0):
        self.source = source & 0xFF
        self.seq = seq & 0xFFFF
        self.status = status & 0xF
        self.value = value & MASK64

    def encode(self):
        return self.value | self.seq << 64 | self.source << 80 | self.status << 88

    @classmethod
    def decode(cls, beat):
        if beat >> 92:
            raise ModelError("response bits 127:92 are not zero: %#x" % beat)
        return cls(source=beat >> 80, seq=beat >> 64, status=beat >> 88, value=beat)

    def __repr__(self):
        name = STATUS_NAMES[self.status] if self.status < len(STATUS_NAMES) else str(self.status)
        return "Response(src=%d seq=%d %s value=%#x)" % (self.source, self.seq, name, self.value)


class Expectation:
    """One response that the block owes, with the outcomes it may take."""

    def __init__(self, ident, source, seq, kind, cycle):
        self.ident = ident
        self.source = source
        self.seq = seq
        self.kind = kind
        self.accept_cycle = cycle
        # status -> value, or None for any value
        self.outcomes = {}
        self.released = False
        self.executed = False
        # history enable at release; a change waits until this response has left
        self.history = False
        # replay of an awaiting slot: the released request it repeats
        self.original = None
        # configuration drain: released requests it must wait for
        self.drain = []
        self.departed = False
        self.depart_cycle = None
        self.depart_status = None
        self.depart_value = None

    def admits(self, response, cycle):
        if response.status not in self.outcomes:
            return False
        value = self.outcomes[response.status]
        if self.original is not None and response.status in (REPLAY, REPLAY_NOT_EXECUTED):
            original = self.original
            if not original.departed or original.depart_cycle >= cycle:
                return False
            value = original.depart_value if original.executed else 0
        return value is None or value == response.value

    def __repr__(self):
        names = ",".join(STATUS_NAMES[s] for s in sorted(self.outcomes))
        return "Expectation(#%d %s src=%d seq=%d {%s})" % (
            self.ident, self.kind, self.source, self.seq, names)


class HistorySlot:
    def __init__(self):
        self.state = SLOT_NONE
        self.owner = None


class RauModel:
    """Transaction-level model: feed accepted requests and departed responses in cycle order."""

    def __init__(self, eco=False):
        # The frozen design answers FETCH_ADD_SAT with UNKNOWN_OPCODE, the ECO's design executes it
        self.eco = eco
        self.last_opcode = FETCH_ADD_SAT if eco else FADD
        self.next_ident = 0
        self.reset()

    def known(self, opcode):
        return opcode <= self.last_opcode

    def reset(self):
        self.window_enable = False
        self.history_enable = False
        self.expected = [0] * SOURCES
        self.store = [[None] * 4 for _ in range(SOURCES)]
        self.history = [[HistorySlot() for _ in range(4)] for _ in range(SOURCES)]
        self.window = [None] * WINDOW_WORDS
        self.outstanding = []
        self.drain = []

    # Bookkeeping

    def _expect(self, source, seq, kind, cycle):
        entry = Expectation(self.next_ident, source, seq, kind, cycle)
        self.next_ident += 1
        self.outstanding.append(entry)
        return entry

    def _answer(self, request, status, cycle, kind="answer"):
        entry = self._expect(request.source, request.seq, kind, cycle)
        entry.outcomes[status] = 0
        return entry

    def released_outstanding(self):
        return [entry for entry in self.outstanding if entry.released]

    # Release and execution

    def _release(self, request, cycle):
        entry = self._expect(request.source, request.seq, "released", cycle)
        entry.released = True
        if not self.window_enable:
            entry.outcomes[WINDOW_OFF] = 0
            if not self.known(request.opcode):
                # Both conditions hold; the specification gives no precedence.
                entry.outcomes[UNKNOWN_OPCODE] = 0
        elif not self.known(request.opcode):
            entry.outcomes[UNKNOWN_OPCODE] = 0
        else:
            old = self.window[request.offset]
            self.window[request.offset] = execute(request.opcode, old, request.a, request.b)
            entry.outcomes[OK] = old
            entry.executed = True
        slot = self.history[request.source][request.seq & 3]
        entry.history = self.history_enable
        if self.history_enable:
            slot.state = SLOT_AWAIT
            slot.owner = entry
        else:
            slot.state = SLOT_NONE
            slot.owner = None
        return entry

    def _replay(self, request, cycle):
        entry = self._expect(request.source, request.seq, "replay", cycle)
        slot = self.history[request.source][request.seq & 3]
        if slot.state == SLOT_NONE:
            entry.outcomes[NO_RESULT] = 0
            return entry
        owner = slot.owner
        assert owner.seq == request.seq
        answer = REPLAY if owner.executed else REPLAY_NOT_EXECUTED
        if slot.state == SLOT_AWAIT:
            entry.outcomes[RETRY] = 0
            entry.outcomes[answer] = None
            entry.original = owner
            return entry
        value = owner.depart_value if owner.executed else 0
        entry.outcomes[answer] = value
        if cycle < owner.depart_cycle + REPLAY_RACE_CYCLES:
            entry.outcomes[RETRY] = 0
        return entry

    def _configure(self, request, cycle):
        entry = self._expect(request.source, request.seq, "config", cycle)
        if request.opcode > SEQUENCE_RESET:
            entry.outcomes[UNKNOWN_OPCODE] = 0
            return [entry]
        entry.outcomes[CONFIG_ACK] = 0
        entry.drain = self.released_outstanding()
        self.drain = list(entry.drain)
        answers = [entry]
        if request.opcode == WINDOW_CONTROL:
            self.window_enable = bool(request.a & 1)
        elif request.opcode == HISTORY_CONTROL:
            self.history_enable = bool(request.a & 1)
        else:
            source = request.source
            for slot in range(4):
                waiting = self.store[source][slot]
                if waiting is not None:
                    discarded = self._answer(waiting, DISCARDED, cycle, "discarded")
                    discarded.drain = entry.drain
                    answers.append(discarded)
                    self.store[source][slot] = None
                self.history[source][slot] = HistorySlot()
            self.expected[source] = request.a & 0xFFFF
        return answers

    # Events

    def accept(self, request, cycle):
        """Classify one request taken on the west port; returns the new expectations."""
        for entry in self.drain:
            if not entry.departed or entry.depart_cycle >= cycle:
                raise ModelError("cycle %d: %r taken before the configuration change, "
                                 "%r has not left" % (cycle, request, entry))
        self.drain = []
        if request.config:
            return self._configure(request, cycle)
        source = request.source
        d = distance(request.seq, self.expected[source])
        outcome = classify(d)
        if outcome == "release":
            answers = [self._release(request, cycle)]
            following = (request.seq + 1) & 0xFFFF
            while self.store[source][following & 3] is not None:
                waiting = self.store[source][following & 3]
                assert waiting.seq == following
                self.store[source][following & 3] = None
                answers.append(self._release(waiting, cycle))
                following = (following + 1) & 0xFFFF
            self.expected[source] = following
            return answers
        if outcome == "wait":
            slot = request.seq & 3
            if self.store[source][slot] is not None:
                return [self._answer(request, RETRY, cycle)]
            self.store[source][slot] = request
            return []
        if outcome == "retry":
            return [self._answer(request, RETRY, cycle)]
        if outcome == "stale":
            return [self._answer(request, STALE, cycle)]
        return [self._replay(request, cycle)]

    def depart(self, response, cycle):
        """Match one response taken on the east port; returns the expectation it answers."""
        candidates = [entry for entry in self.outstanding
                      if entry.source == response.source and entry.seq == response.seq
                      and entry.admits(response, cycle)]
        if not candidates:
            owed = [entry for entry in self.outstanding
                    if entry.source == response.source and entry.seq == response.seq]
            raise ModelError("cycle %d: unexpected %r, owed for this source and seq: %r"
                             % (cycle, response, owed))
        # Take the most constrained match first: the sets are nested, so this never
        # strands a later response.
        entry = min(candidates, key=lambda item: (len(item.outcomes), item.ident))
        if entry.kind in ("config", "discarded"):
            for drained in entry.drain:
                if not drained.departed or drained.depart_cycle >= cycle:
                    raise ModelError("cycle %d: %r left before %r finished"
                                     % (cycle, response, drained))
        self.outstanding.remove(entry)
        entry.departed = True
        entry.depart_cycle = cycle
        entry.depart_status = response.status
        entry.depart_value = response.value
        if entry.released and entry.history:
            self._write_history(entry)
        return entry

    def _write_history(self, entry):
        source = entry.source
        if not 1 <= distance(self.expected[source], entry.seq) <= 4:
            return
        slot = self.history[source][entry.seq & 3]
        if slot.state == SLOT_AWAIT and slot.owner is entry:
            slot.state = SLOT_RECORDED

    def check_idle(self):
        if self.outstanding:
            raise ModelError("responses never sent: %r" % self.outstanding)

