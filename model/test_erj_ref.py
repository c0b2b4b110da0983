import sys

from erj_ref import POINTER_MASK, WORD_BYTES, Header, Lane, Rejoin, WindowError, cell_bytes, pack
from gen_reference import beat_line, build_case, check_sender_rule, word_line


def header(tag, length=15, payload_length=0, drop=False, pointer=0x100, lane=0):
    data = bytes((tag * 7 + i) % 256 for i in range(2 * WORD_BYTES))
    return Header(lane=lane, tag=tag, length=length, drop=drop, pointer=pointer,
                  payload_length=payload_length, data=data)


def first_bytes(words):
    return [word.data[0] for word in words if word.first]


# checks, each run on the model and on wrong models

def check_cell_content(rejoin_class):
    rejoin = rejoin_class()
    words = rejoin.run([header(0, length=0, payload_length=64, pointer=0x12345)])[0]
    assert words[0].data[1] == (0x45 + 3 * 0x23 + 5 * 0x1) % 256
    assert words[0].data[2] == (0x45 + 3 * 0x23 + 5 * 0x1 + 11) % 256
    assert words[1].data[0] == (0x45 + 3 * 0x23 + 5 * 0x1 + 11 * 63) % 256


def check_packing(rejoin_class):
    cases = [(1, 0, 1, 63), (64, 0, 1, 0), (65, 0, 2, 63), (40, 24, 1, 0), (40, 25, 2, 63), (100, 30, 3, 62),
             (128, 300, 7, 20), (64, 64, 2, 0)]
    for length, payload_length, count, empty in cases:
        rejoin = rejoin_class()
        item = header(0, length=length - 1, payload_length=payload_length, pointer=0x40)
        words = rejoin.run([item])[0]
        assert len(words) == count, (length, payload_length, len(words))
        assert [word.first for word in words] == [True] + [False] * (count - 1)
        assert [word.last for word in words] == [False] * (count - 1) + [True]
        assert [word.empty for word in words] == [0] * (count - 1) + [empty]
        stream = b"".join(word.data for word in words)
        payload = b"".join(cell_bytes(0x40 + k) for k in range(5))[:payload_length]
        assert stream[:length] == item.data[:length]
        assert stream[length:length + payload_length] == payload


def check_reorder(rejoin_class):
    rejoin = rejoin_class()
    words = rejoin.run([header(tag) for tag in (2, 0, 3, 1, 5, 4)])[0]
    assert first_bytes(words) == [tag * 7 % 256 for tag in range(6)]


def check_drop(rejoin_class):
    rejoin = rejoin_class()
    words = rejoin.run([header(1, drop=True, payload_length=100), header(0), header(2)])[0]
    assert first_bytes(words) == [0, 14]
    assert rejoin.lanes[0].fetches == []
    assert rejoin.counters()[0] == (2, 1, 0)


def check_stale(rejoin_class):
    rejoin = rejoin_class(window_depth=4)
    words = rejoin.run([header(0), header(1), header(200), header(2), header(0)])[0]
    assert first_bytes(words) == [0, 7, 14]
    assert rejoin.counters()[0] == (3, 2, 0)


def check_ahead_stall(rejoin_class):
    rejoin = rejoin_class(window_depth=4)
    lane = rejoin.lanes[0]
    arrivals = [(1, 0), (5, 0), (6, 0), (2, 1), (3, 1)]
    for tag, pipe in arrivals:
        item = header(tag)
        item.pipe = pipe
        lane.present(item)
    assert lane.words == [] and len(lane.waiting[0]) == 2
    for tag in (0, 4):
        item = header(tag)
        item.pipe = 1
        lane.present(item)
    lane.check_idle()
    assert first_bytes(lane.words) == [tag * 7 % 256 for tag in range(7)]


def check_sender_rule_broken(rejoin_class):
    rejoin = rejoin_class(window_depth=4)
    try:
        rejoin.run([header(4), header(0), header(1), header(2), header(3)])
    except WindowError:
        return
    raise AssertionError("tag 4 ahead of tag 0 on one pipe did not hang the lane")


def check_tag_wrap(rejoin_class):
    rejoin = rejoin_class(window_depth=4)
    tags = [tag % 256 for tag in range(300)]
    order = []
    for base in range(0, 300, 4):
        order += list(reversed(tags[base:base + 4]))
    words = rejoin.run([header(tag) for tag in order])[0]
    assert first_bytes(words) == [tag * 7 % 256 for tag in tags]


def check_pointer_wrap(rejoin_class):
    rejoin = rejoin_class()
    rejoin.run([header(0, payload_length=130, pointer=POINTER_MASK)])
    assert rejoin.lanes[0].fetches == [POINTER_MASK, 0, 1]


def check_lanes_apart(rejoin_class):
    rejoin = rejoin_class()
    words = rejoin.run([header(1, lane=2), header(0, lane=3), header(0, lane=2), header(1, lane=3)])
    assert first_bytes(words[2]) == [0, 7]
    assert first_bytes(words[3]) == [0, 7]


def check_missing_tag(rejoin_class):
    rejoin = rejoin_class()
    try:
        rejoin.run([header(1)])
    except WindowError:
        return
    raise AssertionError("a missing tag went unnoticed")


CHECKS = [check_cell_content, check_packing, check_reorder, check_drop, check_stale, check_ahead_stall,
          check_sender_rule_broken, check_tag_wrap, check_pointer_wrap, check_lanes_apart, check_missing_tag]


# wrong models

class PaddedHeaderLane(Lane):
    def emit(self, item):
        padded = Header(**{**item.__dict__, "length": WORD_BYTES * item.beats - 1,
                           "data": item.data[:item.header_bytes].ljust(WORD_BYTES * item.beats, b"\0")})
        self.words.extend(pack(self.lane, padded))
        self.packets += 1


class ArrivalOrderLane(Lane):
    def write(self):
        wrote = False
        for queue in self.waiting.values():
            while queue:
                item = queue.popleft()
                wrote = True
                if item.drop:
                    self.dropped_headers += 1
                else:
                    self.emit(item)
        return wrote

    def retire(self):
        return False


class NoDiscardLane(Lane):
    def classify(self, tag):
        decision = super().classify(tag)
        return "write" if decision == "behind" else decision


class DropEmitsLane(Lane):
    def retire(self):
        for item in self.entries.values():
            item.drop = False
        return super().retire()


class NoPointerWrapLane(Lane):
    def emit(self, item):
        super().emit(item)
        count = item.cells
        del self.fetches[len(self.fetches) - count:]
        self.fetches.extend(item.pointer + k for k in range(count))


class EmptyOffByOneLane(Lane):
    def emit(self, item):
        super().emit(item)
        self.words[-1].empty = (self.words[-1].empty + 1) % WORD_BYTES


def wrong_model(lane_class):
    return type(lane_class.__name__ + "Rejoin", (Rejoin,), {"lane_class": lane_class})


WRONG_MODELS = [PaddedHeaderLane, ArrivalOrderLane, NoDiscardLane, DropEmitsLane, NoPointerWrapLane,
                EmptyOffByOneLane]


# tests

def test_model_passes_every_check():
    for check in CHECKS:
        check(Rejoin)


def test_every_wrong_model_fails_a_check():
    for lane_class in WRONG_MODELS:
        failed = []
        for check in CHECKS:
            try:
                check(wrong_model(lane_class))
            except (AssertionError, WindowError):
                failed.append(check.__name__)
        assert failed, f"{lane_class.__name__} passed every check"


def test_duplicate_in_window_is_an_error():
    lane = Lane(0, 4)
    lane.present(header(2))
    try:
        lane.present(header(2))
    except WindowError:
        return
    raise AssertionError("duplicate tag accepted")


def test_reference_case():
    order = build_case()
    check_sender_rule(order)
    words = Rejoin().run(order)
    assert 190 <= len(order) <= 210
    assert any(item.drop for item in order)
    assert any(item.beats == 2 for item in order) and any(item.beats == 1 for item in order)
    assert sum(len(lane_words) for lane_words in words) < 1000
    assert len(beat_line(order[0], 0)) == 142
    assert len(word_line(words[0][0])) == 131


def test_line_fields():
    item = Header(lane=3, tag=0xA5, length=0x41, drop=True, pointer=0xABCDE, payload_length=0x1234,
                  data=bytes(range(128)), pipe=2)
    value = int(beat_line(item, 1), 16)
    assert value >> 567 == 0
    assert (value >> 565) & 3 == 2
    assert (value >> 563) & 3 == 3
    assert (value >> 562) & 1 == 1
    assert (value >> 554) & 0xFF == 0xA5
    assert (value >> 547) & 0x7F == 0x41
    assert (value >> 546) & 1 == 1
    assert (value >> 526) & 0xFFFFF == 0xABCDE
    assert (value >> 512) & 0x3FFF == 0x1234
    assert value & 0xFF == 64
    word = pack(2, Header(lane=2, tag=0, length=9, drop=False, pointer=0, payload_length=0, data=bytes(range(10))))[0]
    value = int(word_line(word), 16)
    assert value >> 520 == 2
    assert (value >> 519) & 1 == 1 and (value >> 518) & 1 == 1
    assert (value >> 512) & 0x3F == 54
    assert value & 0xFF == 0 and (value >> 72) & 0xFF == 9 and (value >> 80) == (value >> 512) << 432


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error!r}")
    sys.exit(1 if failures else 0)
