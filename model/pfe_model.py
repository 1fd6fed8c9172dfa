#!/usr/bin/env python3
import argparse
import os
import random
import sys

TERMS = 11
PROGRAM_BEATS = (TERMS + 1 + 2) // 3
MASK32 = 0xFFFFFFFF

TYPE_PAGE = 0x01
TYPE_PROGRAM = 0x02
TYPE_DICTIONARY = 0x03
TYPE_STATUS = 0x04

TRAILER_CODE = 0xE1
REPLY_CODE = 0xE2

VECTOR_LAST = 0x1
VECTOR_END = 0x8


def word(value, index):
    return (value >> (32 * index)) & MASK32


def byte(value, index):
    return (value >> (8 * index)) & 0xFF


def words_to_beat(words):
    beat = 0
    for index, value in enumerate(words):
        beat |= (value & MASK32) << (32 * index)
    return beat


# Port behaviour from the power-up reset on, with no later reset.
class Engine:
    def __init__(self):
        self.slots = [0] * TERMS
        self.masks = [0] * 4
        self.dictionary = [[None] * 256 for _ in range(8)]
        self.pages = 0
        self.records = 0
        self.qualified = 0
        self.malformed = 0
        self.programs = 0
        self.loads = 0
        self.in_packet = False
        self.packet_type = 0
        self.payload_beats = 0
        self.header = 0
        self.page_evaluated = 0
        self.page_sent = 0
        self.rows = []

    # TERMS AND PRODUCTS

    def term(self, slot, columns):
        low = slot & MASK32
        high = (slot >> 32) & MASK32
        column = (slot >> 64) & 0x7
        masked = (slot >> 67) & 1
        negate = (slot >> 68) & 1
        value = columns[column]
        if masked:
            result = ((value ^ low) & high) == 0
        else:
            result = low <= value <= high
        return result != bool(negate)

    def qualifies(self, columns):
        results = [self.term(slot, columns) for slot in self.slots]
        for mask in self.masks:
            if mask == 0:
                continue
            if all(results[t] for t in range(TERMS) if (mask >> t) & 1):
                return True
        return False

    # RECORD EXTRACTION

    def columns(self, beat, record, stride, coded, offsets):
        base = record * stride
        result = []
        for column in range(8):
            offset = offsets[column] % stride
            if (coded >> column) & 1:
                result.append(byte(beat, base + offset))
            else:
                start = base + (offset & ~3)
                result.append((beat >> (8 * start)) & MASK32)
        return result

    def decode(self, columns, coded):
        words = []
        for column in range(8):
            if (coded >> column) & 1:
                value = self.dictionary[column][columns[column]]
                if value is None:
                    raise ValueError(f"column {column} code {columns[column]} decoded before it was loaded")
                words.append(value)
            else:
                words.append(columns[column])
        return words_to_beat(words)

    # PACKETS

    def beat(self, data, last):
        if not self.in_packet:
            self.header = data
            self.packet_type = byte(data, 0)
            self.payload_beats = 0
            self.in_packet = True
            if self.packet_type == TYPE_PAGE:
                self.page_evaluated = 0
                self.page_sent = 0
            elif self.packet_type == TYPE_STATUS:
                self.reply(word(data, 1))
        else:
            self.payload(data)
            self.payload_beats += 1
        if last:
            self.finish()
            self.in_packet = False

    def payload(self, data):
        kind = self.packet_type
        index = self.payload_beats
        if kind == TYPE_PAGE:
            stride_code = byte(self.header, 1)
            if stride_code > 2:
                return
            stride = 8 << stride_code
            coded = byte(self.header, 2)
            offsets = [byte(self.header, 8 + c) for c in range(8)]
            for record in range(32 // stride):
                columns = self.columns(data, record, stride, coded, offsets)
                self.page_evaluated += 1
                self.records += 1
                if self.qualifies(columns):
                    self.page_sent += 1
                    self.qualified += 1
                    self.rows.append((self.decode(columns, coded), 0))
        elif kind == TYPE_PROGRAM:
            if index >= PROGRAM_BEATS:
                return
            for position in range(3):
                slot = (data >> (80 * position)) & ((1 << 80) - 1)
                number = 3 * index + position
                if number < TERMS:
                    self.slots[number] = slot
                elif number == TERMS:
                    self.masks = [(slot >> (16 * p)) & ((1 << TERMS) - 1) for p in range(4)]
        elif kind == TYPE_DICTIONARY:
            column = byte(self.header, 1) & 0x7
            start = byte(self.header, 2)
            for position in range(8):
                address = (start + 8 * index + position) % 256
                self.dictionary[column][address] = word(data, position)

    def finish(self):
        kind = self.packet_type
        if kind == TYPE_PAGE:
            malformed = byte(self.header, 1) > 2 or self.payload_beats == 0
            self.pages += 1
            self.malformed += int(malformed)
            code = TRAILER_CODE | (int(malformed) << 9)
            trailer = [code, word(self.header, 1), self.page_evaluated, self.page_sent, 0, 0, 0, 0]
            self.rows.append((words_to_beat(trailer), 1))
        elif kind == TYPE_PROGRAM:
            self.programs += 1
            self.malformed += int(self.payload_beats != PROGRAM_BEATS)
        elif kind == TYPE_DICTIONARY:
            self.loads += 1
        elif kind == TYPE_STATUS:
            self.malformed += int(self.payload_beats > 0)
        else:
            self.malformed += 1

    def reply(self, tag):
        words = [REPLY_CODE | (TERMS << 8), tag, self.pages, self.records, self.qualified,
                 self.malformed, self.programs, self.loads]
        self.rows.append((words_to_beat([w & MASK32 for w in words]), 1))


# PACKET BUILDERS

class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.next_tag = 0x1000

    def random_beat(self):
        return self.rng.getrandbits(256)

    def packet(self, beats):
        for index, data in enumerate(beats):
            self.beats.append((data, int(index == len(beats) - 1)))

    def page(self, stride_code, coded, offsets, data_beats, page_id=None):
        if page_id is None:
            page_id = self.tag()
        header = TYPE_PAGE | (stride_code << 8) | (coded << 16) | (page_id << 32)
        for column, offset in enumerate(offsets):
            header |= offset << (64 + 8 * column)
        header |= self.rng.getrandbits(128) << 128
        self.packet([header] + list(data_beats))

    def program(self, slots, masks, beats=PROGRAM_BEATS):
        mask_slot = 0
        for p, mask in enumerate(masks):
            mask_slot |= mask << (16 * p)
        all_slots = list(slots) + [mask_slot]
        payload = []
        for index in range(beats):
            data = 0
            for position in range(3):
                number = 3 * index + position
                value = all_slots[number] if number < len(all_slots) else self.rng.getrandbits(80)
                data |= value << (80 * position)
            payload.append(data)
        header = TYPE_PROGRAM | (self.rng.getrandbits(248) << 8)
        self.packet([header] + payload)

    def dictionary(self, column, start, words):
        header = TYPE_DICTIONARY | (column << 8) | (start << 16)
        payload = [words_to_beat(words[i:i + 8]) for i in range(0, len(words), 8)]
        self.packet([header] + payload)

    def status(self, payload_beats=0):
        header = TYPE_STATUS | (self.tag() << 32)
        self.packet([header] + [self.random_beat() for _ in range(payload_beats)])

    def unknown(self, kind, payload_beats):
        header = kind | (self.rng.getrandbits(248) << 8)
        self.packet([header] + [self.random_beat() for _ in range(payload_beats)])

    def tag(self):
        self.next_tag += 1
        return (self.rng.getrandbits(16) << 16) | self.next_tag


def term_slot(low, high, column, masked=0, negate=0, signed=0):
    return (low & MASK32) | ((high & MASK32) << 32) | (column << 64) | (masked << 67) | (negate << 68) | (signed << 69)


def random_program(rng):
    slots = []
    for _ in range(TERMS):
        column = rng.randrange(8)
        if rng.random() < 0.5:
            low = rng.choice([0, rng.randrange(64), rng.getrandbits(32) >> 2])
            high = rng.choice([MASK32, rng.randrange(128, 256), rng.getrandbits(32) | 0x80000000])
            slots.append(term_slot(low, high, column, 0, rng.random() < 0.2, rng.randrange(2)))
        else:
            slots.append(term_slot(rng.getrandbits(32), 1 << rng.randrange(32), column, 1,
                                   rng.randrange(2), rng.randrange(2)))
    masks = [rng.getrandbits(TERMS) & rng.getrandbits(TERMS) for _ in range(4)]
    if not any(masks):
        masks[0] = 1 << rng.randrange(TERMS)
    return slots, masks


# VECTOR SET

def build_cases(seed):
    rng = random.Random(seed)
    stream = Stream(rng)

    # start of day
    stream.status()
    for column in range(8):
        stream.dictionary(column, 0, [rng.getrandbits(32) for _ in range(256)])
    accept_all = [term_slot(0, MASK32, 0)] + [term_slot(0, 0, 1)] * (TERMS - 1)
    stream.program(accept_all, [1, 0, 0, 0])
    stream.status()

    # each stride with random schemas
    for stride_code in (0, 1, 2):
        for _ in range(3):
            offsets = [rng.randrange(256) for _ in range(8)]
            stream.page(stride_code, rng.getrandbits(8), offsets,
                        [stream.random_beat() for _ in range(rng.randrange(1, 5))])
    stream.status()

    # back-to-back schemas
    stream.page(0, 0xFF, [0, 1, 2, 3, 4, 5, 6, 7], [stream.random_beat() for _ in range(3)])
    stream.page(1, 0xFC, [0, 4, 8, 12, 13, 14, 15, 3], [stream.random_beat() for _ in range(3)])
    stream.page(2, 0x00, [0, 4, 8, 12, 16, 20, 24, 28], [stream.random_beat() for _ in range(2)])
    stream.page(0, 0x0F, [7, 6, 5, 4, 3, 2, 1, 0], [stream.random_beat() for _ in range(2)])

    # selective programs
    for _ in range(4):
        slots, masks = random_program(rng)
        stream.program(slots, masks)
        for _ in range(3):
            offsets = [rng.randrange(256) for _ in range(8)]
            stream.page(rng.randrange(3), rng.getrandbits(8), offsets,
                        [stream.random_beat() for _ in range(rng.randrange(1, 6))])
        stream.status()

    # range and equality edges on column 2, raw
    edges = [term_slot(100, 200, 2), term_slot(0x50, 0xF0, 2, 1), term_slot(150, 150, 2, 0, 1),
             term_slot(201, 100, 2)] + [term_slot(0, MASK32, 0)] * (TERMS - 4)
    stream.program(edges, [0b0001, 0b0110, 0b1000, 0b0000])
    values = [99, 100, 101, 149, 150, 151, 199, 200, 201, 0x50, 0x5A, 0x150, 0xFFFFFFFF, 0]
    beats = []
    for value in values:
        beat = stream.random_beat() & ~(MASK32 << 64)
        beats.append(beat | (value << 64))
    stream.page(2, 0x00, [0, 4, 8, 12, 16, 20, 24, 28], beats)
    stream.status()

    # malformed packets
    stream.program(accept_all, [1, 0, 0, 0])
    stream.page(3, 0x00, [0] * 8, [stream.random_beat() for _ in range(2)])
    stream.page(0xFF, 0x00, [0] * 8, [stream.random_beat()])
    stream.page(0, 0x00, [0] * 8, [])
    stream.page(1, 0x00, [0] * 8, [stream.random_beat()])
    stream.unknown(0x00, 0)
    stream.unknown(0x05, 2)
    stream.unknown(0xFF, 1)
    stream.status(payload_beats=1)
    stream.status()
    stream.status(payload_beats=3)
    stream.program(accept_all, [1, 0, 0, 0], beats=0)
    stream.program(accept_all, [1, 0, 0, 0], beats=PROGRAM_BEATS + 2)
    stream.status()
    # a short program keeps the old masks
    stream.program([term_slot(0, 0, 0)] * TERMS, [1, 0, 0, 0])
    stream.program([term_slot(0, MASK32, 3)] * TERMS, [0, 0, 0, 0], beats=2)
    stream.page(0, 0x00, [0, 4, 0, 4, 0, 4, 0, 4], [stream.random_beat() | 1 for _ in range(2)])
    stream.status()

    # second dictionary load over the first
    stream.program(accept_all, [1, 0, 0, 0])
    stream.dictionary(5, 0, [MASK32] * 256)
    stream.dictionary(5, 0, [rng.getrandbits(32) & rng.getrandbits(32) for _ in range(256)])
    stream.dictionary(5, 250, [rng.getrandbits(32) for _ in range(16)])
    stream.dictionary(6, 10, [])
    codes = list(range(256))
    beats = []
    for index in range(0, 256, 4):
        beat = 0
        for record in range(4):
            beat |= rng.getrandbits(64) << (64 * record)
            beat &= ~(0xFF << (64 * record + 8 * 5))
            beat |= codes[index + record] << (64 * record + 8 * 5)
        beats.append(beat)
    stream.page(0, 1 << 5, [0, 4, 0, 4, 0, 5, 1, 2], beats)
    stream.status()

    # a load that wraps onto its own start
    stream.dictionary(1, 7, [rng.getrandbits(32) for _ in range(264)])
    stream.page(0, 0x02, [0, 7, 0, 0, 0, 0, 0, 0], [stream.random_beat() for _ in range(8)])
    stream.status()
    return stream.beats


def expected_rows(beats):
    engine = Engine()
    for data, last in beats:
        engine.beat(data, last)
    if engine.in_packet:
        raise ValueError("stream ends inside a packet")
    return engine.rows


def write_vectors(path, items):
    with open(path, "w") as handle:
        for data, last in items:
            flags = VECTOR_LAST if last else 0
            handle.write(f"{flags:01x}{data:064x}\n")
        handle.write(f"{VECTOR_END:01x}{0:064x}\n")


def read_vectors(path):
    items = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            flags = int(line[0], 16)
            if flags & VECTOR_END:
                break
            items.append((int(line[1:], 16), flags & VECTOR_LAST))
    return items


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Colac-PFE reference model and test vector generator")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write the page input and the expected host output")
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    expect = commands.add_parser("expect", help="print the host rows for a page input file")
    expect.add_argument("input")
    check = commands.add_parser("check", help="compare an output file with the rows for an input file")
    check.add_argument("input")
    check.add_argument("output")
    arguments = parser.parse_args()

    if arguments.command == "generate":
        beats = build_cases(arguments.seed)
        rows = expected_rows(beats)
        os.makedirs(arguments.out, exist_ok=True)
        write_vectors(os.path.join(arguments.out, "vectors_in.hex"), beats)
        write_vectors(os.path.join(arguments.out, "vectors_out.hex"), rows)
        print(f"{len(beats)} page beats, {len(rows)} host beats")
    elif arguments.command == "expect":
        for data, last in expected_rows(read_vectors(arguments.input)):
            print(f"{last:01x} {data:064x}")
    else:
        rows = expected_rows(read_vectors(arguments.input))
        written = read_vectors(arguments.output)
        if rows != written:
            count = min(len(rows), len(written))
            first = next((i for i in range(count) if rows[i] != written[i]), count)
            print(f"host output differs at row {first} ({len(rows)} expected, {len(written)} in file)")
            return 1
        print(f"{len(rows)} host beats agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
