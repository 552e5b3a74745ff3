#!/usr/bin/env python3
"""Transaction-level reference model of Badenite-PFC as seen at its eight ports."""

import argparse
import sys

PORTS = 8
STREAMS = 8
PROBE_DEPTH = 4
WHOLE_WINDOW = 1 << 24
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

OP_READ = 0
OP_WRITE = 1
OP_RESERVED = 2
OP_CONFIG = 3

REG_BASE = 0
REG_LIMIT = 1
REG_DEPTH = 2

END_WORD = (1 << 128) - 1


def initial_word(index):
    """128-bit board word at word index board_addr[39:4] after reset of the board model."""
    word = 0
    for lane in range(4):
        x = ((index & ((1 << 30) - 1)) * 4 + lane) & MASK32
        word |= ((x * 0x9E3779B1 + 0x7F4A7C15) & MASK32) << (32 * lane)
    return word


class BoardMemory:
    """Board memory with writes kept per 128-bit word; words never written read as initial."""

    def __init__(self):
        self.words = {}
        self.error_words = set()

    def read_word(self, index):
        if index in self.error_words:
            return 0
        return self.words.get(index, initial_word(index))

    def write_half(self, index, half, data, strobes):
        word = self.words.get(index, initial_word(index))
        for byte in range(8):
            if strobes >> byte & 1:
                shift = 64 * half + 8 * byte
                word &= ~(0xFF << shift)
                word |= (data >> (8 * byte) & 0xFF) << shift
        self.words[index] = word


class Stream:
    def __init__(self):
        self.valid = False
        self.last = 0
        self.stride = 0
        self.confirmed = False


class StrideDetector:
    """Per-port stream table; returns the candidate pages an access queues."""

    def __init__(self):
        self.streams = [[Stream() for _ in range(STREAMS)] for _ in range(PORTS)]
        self.order = [list(range(STREAMS)) for _ in range(PORTS)]

    def _touch(self, port, index):
        self.order[port].remove(index)
        self.order[port].append(index)

    def _choose(self, port, page):
        best = None
        best_distance = None
        for index, stream in enumerate(self.streams[port]):
            if not stream.valid:
                continue
            delta = (page - stream.last) & 0xFFFF
            distance = min(delta, 0x10000 - delta)
            if distance <= 16 and (best is None or distance < best_distance):
                best = index
                best_distance = distance
        return best

    def access(self, port, page, depth, base, limit):
        index = self._choose(port, page)
        if index is None:
            invalid = [i for i, s in enumerate(self.streams[port]) if not s.valid]
            index = invalid[0] if invalid else self.order[port][0]
            stream = self.streams[port][index]
            stream.valid = True
            stream.last = page
            stream.stride = 0
            stream.confirmed = False
            self._touch(port, index)
            return []

        stream = self.streams[port][index]
        self._touch(port, index)
        if page == stream.last:
            return []

        # Differences are taken as signed 32-bit page steps.
        difference = (page - stream.last) & MASK32
        if difference >= 1 << 31:
            difference -= 1 << 32
        stream.last = page
        pages = []
        if difference == stream.stride and difference != 0:
            if not stream.confirmed:
                stream.confirmed = True
                pages = [page + difference * k for k in range(1, depth + 1)]
            elif depth:
                pages = [page + difference * depth]
        else:
            stream.stride = difference
            stream.confirmed = False

        window = min(limit, WHOLE_WINDOW)
        return [p & MASK32 for p in pages if ((p - base) & MASK32) < window]


class PfcModel:
    def __init__(self):
        self.board = BoardMemory()
        self.base = [0] * PORTS
        self.limit = [WHOLE_WINDOW] * PORTS
        self.depth = [0] * PORTS
        self.stride = StrideDetector()
        self.prefetched = []

    def translate(self, port, addr):
        """Board address of a port address, or None outside the port's window."""
        page = addr >> 8
        if page >= min(self.limit[port], WHOLE_WINDOW):
            return None
        board_page = (self.base[port] + page) & MASK32
        return board_page << 8 | (addr & 0xFF)

    def config(self, addr, wdata):
        target = addr >> 4 & 7
        register = addr >> 2 & 3
        if register == REG_BASE:
            self.base[target] = wdata & MASK32
        elif register == REG_LIMIT:
            self.limit[target] = wdata & ((1 << 25) - 1)
        elif register == REG_DEPTH:
            self.depth[target] = min(wdata & 7, PROBE_DEPTH)

    def request(self, port, op, addr, wdata=0, wstrb=0):
        """Apply one request; returns the 64-bit read data, or None when there is no response."""
        if op == OP_CONFIG:
            if port == 0:
                self.config(addr, wdata)
            return None
        if op == OP_RESERVED:
            return None

        board_addr = self.translate(port, addr)
        if board_addr is None:
            return 0 if op == OP_READ else None

        self.prefetched += self.stride.access(port, board_addr >> 8, self.depth[port],
                                              self.base[port], self.limit[port])
        index = board_addr >> 4
        half = board_addr >> 3 & 1
        if op == OP_WRITE:
            if index in self.board.error_words:
                raise ValueError("write to a word that answers with an AXI error")
            self.board.write_half(index, half, wdata & MASK64, wstrb & 0xFF)
            return None
        return self.board.read_word(index) >> (64 * half) & MASK64


# vector files

def pack_request(port, op, idle, addr, wstrb=0, wdata=0):
    return port << 124 | op << 120 | idle << 112 | (addr & MASK32) << 80 | wstrb << 72 | (wdata & MASK64) << 8


def unpack_request(word):
    return {
        "port": word >> 124 & 0xF,
        "op": word >> 120 & 0x3,
        "idle": word >> 112 & 0xFF,
        "addr": word >> 80 & MASK32,
        "wstrb": word >> 72 & 0xFF,
        "wdata": word >> 8 & MASK64,
    }


def pack_response(port, data):
    return port << 124 | (data & MASK64)


def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line, 16)
            if word == END_WORD:
                break
            words.append(word)
    return words


def run_vectors(requests, model=None):
    """Responses of a request list as (port, data), in file order."""
    model = model or PfcModel()
    responses = []
    for word in requests:
        fields = unpack_request(word)
        data = model.request(fields["port"], fields["op"], fields["addr"], fields["wdata"], fields["wstrb"])
        if data is not None:
            responses.append((fields["port"], data))
    return responses


# self-test

def self_test():
    failures = 0

    def check(name, got, want):
        nonlocal failures
        if got != want:
            failures += 1
            print(f"FAIL {name}: got {got:#x}, expected {want:#x}")

    check("initial lane 0 of word 0", initial_word(0) & MASK32, 0x7F4A7C15)
    check("initial lane 1 of word 0", initial_word(0) >> 32 & MASK32, 0x1D81F5C6)

    model = PfcModel()
    check("read of the initial low half", model.request(2, OP_READ, 0x1230), initial_word(0x123) & MASK64)
    check("read of the initial high half", model.request(2, OP_READ, 0x1238), initial_word(0x123) >> 64)

    model.request(2, OP_WRITE, 0x1238, 0x1122334455667788, 0x0F)
    expected = (initial_word(0x123) >> 64 & ~0xFFFFFFFF | 0x55667788) & MASK64
    check("write with strobes", model.request(2, OP_READ, 0x1238), expected)

    model.request(0, OP_CONFIG, 3 << 4 | REG_BASE << 2, 0x100)
    model.request(0, OP_CONFIG, 3 << 4 | REG_LIMIT << 2, 2)
    check("based read", model.request(3, OP_READ, 0x0110), initial_word(0x1011) & MASK64)
    check("out-of-window read", model.request(3, OP_READ, 0x0200), 0)
    check("out-of-window write gives no response", model.request(3, OP_WRITE, 0x0200, 5, 0xFF) is None, True)
    model.request(0, OP_CONFIG, 3 << 4 | REG_LIMIT << 2, 4)
    check("dropped write left the board alone", model.request(3, OP_READ, 0x0200), initial_word(0x1020) & MASK64)
    check("config on port 1 is ignored", model.request(1, OP_CONFIG, 3 << 4 | REG_BASE << 2, 0) is None, True)
    check("port 3 base kept", model.base[3], 0x100)

    model.board.error_words.add(0x777)
    check("AXI error reads as zero", model.request(4, OP_READ, 0x7770), 0)

    model = PfcModel()
    model.request(0, OP_CONFIG, 5 << 4 | REG_DEPTH << 2, 2)
    for page in (0x40, 0x42, 0x44, 0x46):
        model.request(5, OP_READ, page << 8)
    check("stride 2 at depth 2", model.prefetched == [0x46, 0x48, 0x48 + 2], True)

    model = PfcModel()
    model.request(0, OP_CONFIG, 6 << 4 | REG_DEPTH << 2, 7)
    model.request(0, OP_CONFIG, 6 << 4 | REG_LIMIT << 2, 0x22)
    for page in (0x1E, 0x1F, 0x20):
        model.request(6, OP_READ, page << 8)
    check("depth 7 acts as 4, clipped at the limit", model.prefetched == [0x21], True)

    print("self-test", "failed" if failures else "passed", f"({failures} failures)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--prefetch", metavar="VEC", help="list the pages the stride detector queues for a vector file")
    parser.add_argument("--check", metavar="CASE", help="compare CASE.exp with the model's responses to CASE.vec")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1

    if args.prefetch:
        model = PfcModel()
        run_vectors(read_hex_words(args.prefetch), model)
        for page in model.prefetched:
            print(f"{page:08x}")
        return 0

    if args.check:
        got = [pack_response(p, d) for p, d in run_vectors(read_hex_words(args.check + ".vec"))]
        want = read_hex_words(args.check + ".exp")
        if got != want:
            print(f"{args.check}: {len(got)} responses from the model, {len(want)} expected, first difference at "
                  f"{next((i for i, (g, w) in enumerate(zip(got, want)) if g != w), min(len(got), len(want)))}")
            return 1
        print(f"{args.check}: {len(got)} responses match")
        return 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
