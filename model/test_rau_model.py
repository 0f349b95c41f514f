"""Boehmite-RAU reference model tests"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rau_model import (  # noqa: E402
    AND, CANONICAL_NAN, CAS, CONFIG_ACK, DISCARDED, FADD, FETCH_ADD, FETCH_ADD_SAT, HISTORY_CONTROL,
    MASK64, NO_RESULT, OK, REPLAY, REPLAY_NOT_EXECUTED, REPLAY_RACE_CYCLES, RETRY,
    SEQUENCE_RESET, SMAX, SMIN, STALE, SWAP, UMAX, UMIN, UNKNOWN_OPCODE, WINDOW_CONTROL,
    WINDOW_OFF, XOR, OR, ModelError, RauModel, Request, Response, bits_of, classify, execute,
    fadd,
)


class Bench:
    """Drives the model with one event per cycle and answers each expectation."""

    def __init__(self, window=True, history=True, eco=False):
        self.model = RauModel(eco=eco)
        self.cycle = 0
        if window:
            self.config(WINDOW_CONTROL, 1)
        if history:
            self.config(HISTORY_CONTROL, 1)
        self.finish_all()

    def tick(self, count=1):
        self.cycle += count

    def send(self, source, seq, opcode=FETCH_ADD, offset=0, a=0, b=0):
        self.tick()
        return self.model.accept(Request(source, seq, opcode, offset, a, b), self.cycle)

    def config(self, code, a=0, source=0, seq=0):
        self.tick()
        return self.model.accept(Request(source, seq, code, a=a, config=True), self.cycle)

    def leave(self, source, seq, status, value=0):
        self.tick()
        return self.model.depart(Response(source, seq, status, value), self.cycle)

    def answer(self, entry):
        # Answer with the only outcome, or the executed one when several are allowed
        status = sorted(entry.outcomes)[0]
        value = entry.outcomes[status]
        if entry.original is not None:
            status = RETRY
            value = 0
        return self.leave(entry.source, entry.seq, status, 0 if value is None else value)

    def finish_all(self):
        while self.model.outstanding:
            self.answer(self.model.outstanding[0])


def outcome(entry):
    assert len(entry.outcomes) == 1, entry
    status, value = next(iter(entry.outcomes.items()))
    return status, value


def expect_error(function, *args):
    try:
        function(*args)
    except ModelError:
        return
    raise AssertionError("no model error")


def test_distance_table():
    assert classify(0) == "release"
    assert [classify(d) for d in (1, 4)] == ["wait", "wait"]
    assert [classify(d) for d in (5, 32767)] == ["retry", "retry"]
    assert [classify(d) for d in (32768, 65531)] == ["stale", "stale"]
    assert [classify(d) for d in (65532, 65535)] == ["replay", "replay"]


def test_opcodes():
    bench = Bench()
    bench.send(1, 0, SWAP, 8, a=5)
    bench.finish_all()
    cases = [
        (FETCH_ADD, MASK64, 0, 5), (SWAP, 7, 0, 4), (CAS, 7, 9, 7), (CAS, 8, 1, 9),
        (AND, 0xC, 0, 9), (OR, 0x30, 0, 8), (XOR, 0x31, 0, 0x38), (SMIN, MASK64, 0, 9),
        (SMAX, 3, 0, MASK64), (UMIN, 2, 0, 3), (UMAX, 10, 0, 2), (12, 99, 0, 10),
    ]
    seq = 1
    for opcode, a, b, old in cases:
        entries = bench.send(1, seq, opcode, 8, a=a, b=b)
        seq += 1
        if opcode > FADD:
            assert outcome(entries[0]) == (UNKNOWN_OPCODE, 0)
        else:
            assert outcome(entries[0]) == (OK, old), (opcode, entries)
        bench.finish_all()
    assert bench.model.window[8] == 10


def test_saturating_add_values():
    # Sums at and around the top of the range
    top = MASK64
    assert execute(FETCH_ADD_SAT, top - 2, 1, 0) == top - 1
    assert execute(FETCH_ADD_SAT, top - 1, 1, 0) == top
    assert execute(FETCH_ADD_SAT, 1 << 63, (1 << 63) - 1, 0) == top
    assert execute(FETCH_ADD_SAT, 1 << 63, 1 << 63, 0) == top
    assert execute(FETCH_ADD_SAT, top, 1, 0) == top
    assert execute(FETCH_ADD_SAT, top, top, 0) == top
    assert execute(FETCH_ADD_SAT, 2, top - 1, 0) == top
    assert execute(FETCH_ADD, 2, top - 1, 0) == 0

    # Zero operand
    for old in (0, 1, 0x8000000000000000, top - 1, top):
        assert execute(FETCH_ADD_SAT, old, 0, 0) == old
    assert execute(FETCH_ADD_SAT, 0, top, 0) == top

    # Carry across each byte boundary, then out of bit 63 from each byte
    for byte in range(1, 8):
        low = (1 << (8 * byte)) - 1
        assert execute(FETCH_ADD_SAT, low, 1, 0) == low + 1, byte
        assert execute(FETCH_ADD_SAT, 1, low, 0) == low + 1, byte
        high = top & ~low
        assert execute(FETCH_ADD_SAT, high, 1 << (8 * byte), 0) == top, byte
        assert execute(FETCH_ADD_SAT, high, (1 << (8 * byte)) - 1, 0) == top, byte
    assert execute(FETCH_ADD_SAT, 0x00FFFFFFFFFFFFFF, 0xFF00000000000001, 0) == top
    assert execute(FETCH_ADD_SAT, 0x00FFFFFFFFFFFFFF, 0xFF00000000000000, 0) == top
    assert execute(FETCH_ADD_SAT, 0x0F0F0F0F0F0F0F0F, 0xF0F0F0F0F0F0F0F0, 0) == top
    assert execute(FETCH_ADD_SAT, 0x0F0F0F0F0F0F0F0F, 0xF0F0F0F0F0F0F0F1, 0) == top


def test_saturating_add_on_one_word():
    bench = Bench(eco=True)
    bench.send(3, 0, SWAP, 20, a=MASK64 - 3)
    bench.finish_all()

    # Same-word operations take effect in release order, each returns the old word
    expected = [
        (FETCH_ADD_SAT, 1, MASK64 - 3),
        (FETCH_ADD_SAT, 1, MASK64 - 2),
        (FETCH_ADD_SAT, 1, MASK64 - 1),
        (FETCH_ADD_SAT, 5, MASK64),
        (FETCH_ADD_SAT, 0, MASK64),
        (FETCH_ADD, 1, MASK64),
        (FETCH_ADD_SAT, 0, 0),
        (FETCH_ADD_SAT, MASK64, 0),
    ]
    entries = []
    for seq, (opcode, a, old) in enumerate(expected, 1):
        entries += bench.send(3, seq, opcode, 20, a=a)
    assert [outcome(entry) for entry in entries] == [(OK, old) for _, _, old in expected]
    assert bench.model.window[20] == MASK64
    bench.finish_all()

    # A replay returns the old word that the saturating add saw
    bench.tick(REPLAY_RACE_CYCLES)
    assert outcome(bench.send(3, 5)[0]) == (REPLAY, MASK64)


def test_saturating_add_opcode_by_release():
    # The frozen design answers code 11 unexecuted and leaves the word as it was
    frozen = Bench()
    frozen.send(2, 0, SWAP, 7, a=40)
    frozen.finish_all()
    assert outcome(frozen.send(2, 1, FETCH_ADD_SAT, 7, a=2)[0]) == (UNKNOWN_OPCODE, 0)
    frozen.finish_all()
    assert frozen.model.window[7] == 40
    frozen.tick(REPLAY_RACE_CYCLES)
    assert outcome(frozen.send(2, 1)[0]) == (REPLAY_NOT_EXECUTED, 0)

    # The ECO's design executes it, and codes 12 to 15 stay unknown
    eco = Bench(eco=True)
    eco.send(2, 0, SWAP, 7, a=40)
    eco.finish_all()
    assert outcome(eco.send(2, 1, FETCH_ADD_SAT, 7, a=2)[0]) == (OK, 40)
    seq = 2
    for opcode in range(12, 16):
        assert outcome(eco.send(2, seq, opcode, 7, a=2)[0]) == (UNKNOWN_OPCODE, 0), opcode
        seq += 1
    eco.finish_all()
    assert eco.model.window[7] == 42

    # With the window disabled, only the frozen design may also answer UNKNOWN_OPCODE
    off = Bench(window=False)
    assert set(off.send(2, 0, FETCH_ADD_SAT, 7, a=2)[0].outcomes) == {WINDOW_OFF, UNKNOWN_OPCODE}
    off = Bench(window=False, eco=True)
    assert outcome(off.send(2, 0, FETCH_ADD_SAT, 7, a=2)[0]) == (WINDOW_OFF, 0)


def test_fadd_values():
    one = bits_of(1.0)
    assert fadd(one, bits_of(2.0 ** -53)) == one
    assert fadd(bits_of(1.0 + 2.0 ** -52), bits_of(2.0 ** -53)) == bits_of(1.0 + 2.0 ** -51)
    assert fadd(bits_of(float("inf")), bits_of(float("-inf"))) == CANONICAL_NAN
    assert fadd(0xFFF0000000000001, one) == CANONICAL_NAN
    assert fadd(bits_of(-0.0), bits_of(0.0)) == 0
    assert fadd(bits_of(-0.0), bits_of(-0.0)) == 1 << 63
    assert fadd(bits_of(1.5), bits_of(-1.5)) == 0
    assert fadd(1, 1) == 2
    assert fadd(0x000FFFFFFFFFFFFF, 1) == 0x0010000000000000
    assert fadd(0x7FEFFFFFFFFFFFFF, 0x7C8FFFFFFFFFFFFF) == 0x7FEFFFFFFFFFFFFF
    assert fadd(0x7FEFFFFFFFFFFFFF, 0x7C90000000000000) == 0x7FF0000000000000


def test_reordered_arrivals_keep_every_request():
    # A waiting request must not be overwritten by one four ahead of the new expected
    bench = Bench()
    bench.send(7, 0, SWAP, 3, a=0)
    bench.finish_all()
    bench.config(SEQUENCE_RESET, a=100, source=7)
    bench.finish_all()
    released = []
    for seq in (101, 100, 102, 103, 104, 105):
        released += bench.send(7, seq, FETCH_ADD, 3, a=1)
    assert [entry.seq for entry in released] == [100, 101, 102, 103, 104, 105]
    assert [outcome(entry) for entry in released] == [(OK, n) for n in range(6)]
    assert bench.model.expected[7] == 106


def test_run_of_five_released_in_order():
    bench = Bench()
    for seq in (4, 3, 2, 1):
        assert bench.send(8, seq) == []
    released = bench.send(8, 0)
    assert [entry.seq for entry in released] == [0, 1, 2, 3, 4]


def test_gap_is_never_overtaken():
    bench = Bench()
    assert bench.send(2, 2) == [] and bench.send(2, 3) == []
    assert [entry.seq for entry in bench.send(2, 0)] == [0]
    assert [entry.seq for entry in bench.send(2, 1)] == [1, 2, 3]


def test_duplicate_of_waiting_request_gets_retry():
    bench = Bench()
    bench.config(SEQUENCE_RESET, a=10, source=1)
    bench.finish_all()
    assert bench.send(1, 12) == []
    duplicate = bench.send(1, 12)
    assert outcome(duplicate[0]) == (RETRY, 0)
    bench.send(1, 11)
    released = bench.send(1, 10)
    assert [entry.seq for entry in released] == [10, 11, 12]
    bench.finish_all()
    expect_error(bench.leave, 1, 12, OK, 0)


def test_far_ahead_and_stale():
    bench = Bench()
    assert outcome(bench.send(4, 5)[0]) == (RETRY, 0)
    assert outcome(bench.send(4, 32767)[0]) == (RETRY, 0)
    assert outcome(bench.send(4, 32768)[0]) == (STALE, 0)
    assert outcome(bench.send(4, 65531)[0]) == (STALE, 0)
    assert outcome(bench.send(4, 65535)[0]) == (NO_RESULT, 0)


def test_late_history_write_does_not_overwrite_newer_result():
    # 20 waits behind other sums, 24 shares its history bank and leaves first
    bench = Bench()
    bench.config(SEQUENCE_RESET, a=20, source=3)
    bench.send(9, 0, SWAP, 0, a=bits_of(1.0))
    bench.send(9, 1, SWAP, 5, a=100)
    bench.finish_all()
    bench.send(3, 20, FADD, 0, a=bits_of(2.0))
    others = [bench.send(3, seq, FETCH_ADD, 6)[0] for seq in (21, 22, 23)]
    fast = bench.send(3, 24, FETCH_ADD, 5, a=1)[0]
    for entry in others + [fast]:
        bench.answer(entry)
    bench.leave(3, 20, OK, bits_of(1.0))
    bench.tick(REPLAY_RACE_CYCLES)
    assert outcome(bench.send(3, 24)[0]) == (REPLAY, 100)
    assert outcome(bench.send(3, 20)[0]) == (STALE, 0)


def test_replay_of_own_result_and_race():
    bench = Bench()
    bench.send(9, 0, SWAP, 0, a=bits_of(1.0))
    bench.finish_all()
    bench.config(SEQUENCE_RESET, a=40, source=4)
    bench.finish_all()
    slow = bench.send(4, 40, FADD, 0, a=bits_of(2.0))[0]
    early = bench.send(4, 40)[0]
    assert set(early.outcomes) == {RETRY, REPLAY}
    # A REPLAY before the original left is wrong
    expect_error(bench.leave, 4, 40, REPLAY, bits_of(1.0))
    bench.leave(4, 40, OK, bits_of(1.0))
    assert slow.departed
    bench.leave(4, 40, REPLAY, bits_of(1.0))
    racing = bench.send(4, 40)[0]
    assert set(racing.outcomes) == {RETRY, REPLAY}
    bench.leave(4, 40, RETRY)
    bench.tick(REPLAY_RACE_CYCLES)
    late = bench.send(4, 40)[0]
    assert outcome(late) == (REPLAY, bits_of(1.0))
    expect_error(bench.leave, 4, 40, RETRY)


def test_window_off_replay_not_executed():
    bench = Bench(window=False)
    entry = bench.send(5, 0, FETCH_ADD, 9, a=3)[0]
    assert outcome(entry) == (WINDOW_OFF, 0)
    bench.finish_all()
    bench.config(WINDOW_CONTROL, 1)
    bench.finish_all()
    bench.tick(REPLAY_RACE_CYCLES)
    assert outcome(bench.send(5, 0)[0]) == (REPLAY_NOT_EXECUTED, 0)
    unknown = bench.send(5, 1, 13, 9)[0]
    assert outcome(unknown) == (UNKNOWN_OPCODE, 0)
    bench.finish_all()
    bench.tick(REPLAY_RACE_CYCLES)
    assert outcome(bench.send(5, 1)[0]) == (REPLAY_NOT_EXECUTED, 0)


def test_history_disabled_and_sequence_reset_give_no_result():
    bench = Bench(history=False)
    bench.send(6, 0)
    bench.finish_all()
    bench.config(HISTORY_CONTROL, 1)
    bench.finish_all()
    assert outcome(bench.send(6, 0)[0]) == (NO_RESULT, 0)
    bench.send(6, 1, SWAP, 2, a=4)
    bench.finish_all()
    bench.tick(REPLAY_RACE_CYCLES)
    assert set(bench.send(6, 1)[0].outcomes) == {REPLAY}
    bench.finish_all()
    bench.config(SEQUENCE_RESET, a=1000, source=6)
    bench.finish_all()
    assert outcome(bench.send(6, 999)[0]) == (NO_RESULT, 0)
    bench.config(SEQUENCE_RESET, a=2, source=6)
    assert outcome(bench.send(6, 1)[0]) == (NO_RESULT, 0)


def test_sequence_reset_discards_waiting_requests():
    bench = Bench()
    bench.send(13, 2)
    bench.send(13, 3)
    answers = bench.config(SEQUENCE_RESET, a=50, source=13)
    assert sorted((entry.seq, outcome(entry)[0]) for entry in answers) == [
        (0, CONFIG_ACK), (2, DISCARDED), (3, DISCARDED)]
    bench.finish_all()
    assert [entry.seq for entry in bench.send(13, 50)] == [50]


def test_configuration_drain():
    # Waiting requests stay through a change and do not hold up the drain
    bench = Bench()
    bench.send(4, 1)
    flight = bench.send(2, 0, SWAP, 1, a=3)[0]
    ack = bench.config(WINDOW_CONTROL, 0)[0]
    expect_error(bench.send, 2, 1)
    bench = Bench()
    bench.send(4, 1)
    flight = bench.send(2, 0, SWAP, 1, a=3)[0]
    ack = bench.config(WINDOW_CONTROL, 0)[0]
    expect_error(bench.answer, ack)
    bench.answer(flight)
    bench.answer(ack)
    released = bench.send(4, 0)
    assert [outcome(entry)[0] for entry in released] == [WINDOW_OFF, WINDOW_OFF]
    assert outcome(bench.config(7, 1)[0]) == (UNKNOWN_OPCODE, 0)


def test_history_change_waits_for_released_request():
    bench = Bench()
    bench.send(9, 0, SWAP, 4, a=11)
    bench.finish_all()
    add = bench.send(9, 1, FETCH_ADD, 4, a=1)[0]
    ack = bench.config(HISTORY_CONTROL, 0)[0]
    bench.answer(add)
    bench.answer(ack)
    bench.tick(REPLAY_RACE_CYCLES)
    assert outcome(bench.send(9, 1)[0]) == (REPLAY, 11)


def test_history_write_of_overtaken_request_is_dropped():
    bench = Bench()
    bench.send(5, 0, SWAP, 0, a=bits_of(1.0))
    bench.send(5, 1, SWAP, 1, a=0)
    bench.finish_all()
    slow = bench.send(8, 0, FETCH_ADD, 0, a=0)[0]
    for seq in range(1, 257):
        entry = bench.send(8, seq, FETCH_ADD, 1, a=1)[0]
        bench.answer(entry)
    bench.answer(slow)
    bench.tick(REPLAY_RACE_CYCLES)
    for seq in range(253, 257):
        assert outcome(bench.send(8, seq)[0]) == (REPLAY, seq - 1)


def test_reset_clears_streams_and_owed_responses():
    bench = Bench()
    bench.send(9, 1)
    bench.send(10, 0)
    bench.model.reset()
    bench.config(WINDOW_CONTROL, 1)
    assert [entry.seq for entry in bench.send(9, 0)] == [0]
    bench.finish_all()
    expect_error(bench.leave, 10, 0, OK, 0)
    assert outcome(bench.send(9, 65535)[0]) == (NO_RESULT, 0)


def test_beat_encoding():
    request = Request(0xA5, 0x1234, 10, 0x7FF, a=MASK64, b=5, reserved=7)
    assert Request.decode(request.encode()).encode() == request.encode()
    assert (request.encode() >> 159) & 0xFF == 0xA5
    response = Response(3, 20, REPLAY, 99)
    assert Response.decode(response.encode()).encode() == response.encode()
    expect_error(Response.decode, 1 << 100)


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass %s" % name)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d of %d model tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
