import os
import re
from collections import deque
from dataclasses import dataclass

# the lane's sizing parameter, as the RTL package sets it
def package_constant(name):
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "erj_pkg.sv")
    with open(package) as source:
        match = re.search(rf"localparam int {name} = (\d+);", source.read())
    if match is None:
        raise RuntimeError(f"{name} not found in {package}")
    return int(match.group(1))


WINDOW_DEPTH = package_constant("WINDOW_DEPTH")
TAG_COUNT = 256
BEHIND_OFFSET = package_constant("BEHIND_OFFSET")
WORD_BYTES = 64
POINTER_MASK = (1 << 20) - 1
LANES = 4


def cell_bytes(pointer):
    pointer &= POINTER_MASK
    base = (pointer & 0xFF) + 3 * ((pointer >> 8) & 0xFF) + 5 * ((pointer >> 16) & 0xF)
    return bytes((base + 11 * j) % 256 for j in range(WORD_BYTES))


def cell_count(payload_length):
    return (payload_length + WORD_BYTES - 1) // WORD_BYTES


@dataclass
class Header:
    lane: int
    tag: int
    length: int
    drop: bool
    pointer: int
    payload_length: int
    data: bytes
    pipe: int = 0

    @property
    def header_bytes(self):
        return self.length + 1

    @property
    def beats(self):
        return 1 if self.header_bytes <= WORD_BYTES else 2

    @property
    def cells(self):
        return cell_count(self.payload_length)

    def beat_data(self, beat):
        chunk = self.data[beat * WORD_BYTES:(beat + 1) * WORD_BYTES]
        return chunk + bytes(WORD_BYTES - len(chunk))


@dataclass
class Word:
    lane: int
    first: bool
    last: bool
    empty: int
    data: bytes


class WindowError(Exception):
    pass


def payload_bytes(pointer, payload_length):
    cells = b"".join(cell_bytes(pointer + k) for k in range(cell_count(payload_length)))
    return cells[:payload_length]


def pack(lane, header):
    packet = header.data[:header.header_bytes] + payload_bytes(header.pointer, header.payload_length)
    count = (len(packet) + WORD_BYTES - 1) // WORD_BYTES
    words = []
    for w in range(count):
        chunk = packet[w * WORD_BYTES:(w + 1) * WORD_BYTES]
        last = w == count - 1
        empty = WORD_BYTES - len(chunk) if last else 0
        words.append(Word(lane, w == 0, last, empty, chunk + bytes(WORD_BYTES - len(chunk))))
    return words


class Lane:
    def __init__(self, lane, window_depth=WINDOW_DEPTH):
        self.lane = lane
        self.window_depth = window_depth
        self.reset()

    def reset(self):
        self.head_tag = 0
        self.entries = {}
        self.waiting = {}
        self.words = []
        self.fetches = []
        self.packets = 0
        self.dropped_headers = 0
        self.dropped_cells = 0

    def offset(self, tag):
        return (tag - self.head_tag) % TAG_COUNT

    def classify(self, tag):
        offset = self.offset(tag)
        if offset < self.window_depth:
            return "write"
        if offset < BEHIND_OFFSET:
            return "ahead"
        return "behind"

    def present(self, header):
        self.waiting.setdefault(header.pipe, deque()).append(header)
        self.advance()

    def advance(self):
        moved = True
        while moved:
            moved = self.write() | self.retire()

    # a header ahead of the window waits in its pipe's queue, so later headers of that pipe wait behind it
    def write(self):
        wrote = False
        for queue in self.waiting.values():
            while queue:
                header = queue[0]
                decision = self.classify(header.tag)
                if decision == "ahead":
                    break
                queue.popleft()
                wrote = True
                if decision == "behind":
                    self.dropped_headers += 1
                    continue
                slot = header.tag % self.window_depth
                if slot in self.entries:
                    raise WindowError(f"lane {self.lane} tag {header.tag} written twice")
                self.entries[slot] = header
        return wrote

    # head retires every valid entry in tag order
    def retire(self):
        retired = False
        while self.head_tag % self.window_depth in self.entries:
            header = self.entries.pop(self.head_tag % self.window_depth)
            if header.drop:
                self.dropped_headers += 1
            else:
                self.emit(header)
            self.head_tag = (self.head_tag + 1) % TAG_COUNT
            retired = True
        return retired

    def emit(self, header):
        self.fetches.extend((header.pointer + k) & POINTER_MASK for k in range(header.cells))
        self.words.extend(pack(self.lane, header))
        self.packets += 1

    def stray_cell(self):
        self.dropped_cells += 1

    def check_idle(self):
        for queue in self.waiting.values():
            if not queue:
                continue
            tag = queue[0].tag
            raise WindowError(f"lane {self.lane} stalled at tag {tag} with head {self.head_tag}")
        if self.entries:
            raise WindowError(f"lane {self.lane} holds {len(self.entries)} entries behind a missing tag {self.head_tag}")


class Rejoin:
    lane_class = Lane

    def __init__(self, window_depth=WINDOW_DEPTH):
        self.lanes = [self.lane_class(k, window_depth) for k in range(LANES)]

    def present(self, header):
        self.lanes[header.lane].present(header)

    def run(self, headers):
        for header in headers:
            self.present(header)
        for lane in self.lanes:
            lane.check_idle()
        return [lane.words for lane in self.lanes]

    def counters(self):
        return [(lane.packets, lane.dropped_headers, lane.dropped_cells) for lane in self.lanes]
