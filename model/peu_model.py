# ---------------------------------------------------------------
# peu_model.py  Transaction-level reference model of peu
# ---------------------------------------------------------------

import argparse
import sys
from collections import deque
from dataclasses import dataclass

# ---------------------------------------------------------------
# Sizes, message types and register map
# ---------------------------------------------------------------

LANES          = 8
PATTERN_CHARS  = 32
PROGRAM_CHARS  = 32
MAX_SEGMENTS   = 4
VALUE_BYTES    = 31
ENTRIES        = 512
SLOTS          = 32
BEAT_BITS      = 256
WORD_BITS      = 64
GROUP_MODULUS  = 1 << 16
LANE_QUERIES   = 3

TYPE_CODES     = 0
TYPE_PRIOR     = 1
TYPE_PAGE      = 2
TYPE_PROGRAM   = 3

OP_NONE        = 0
OP_AND         = 1
OP_OR          = 2
OP_NONE_ALT    = 3
OP_AND_NOT     = 3

# Operation 3 writes the result in revision 0x01, prior AND NOT result from 0x02 on
REVISION       = 0x03
ID_DEVICE      = 0x50455500
ID_VALUE       = ID_DEVICE | REVISION

ADDRESS_ID          = 0x0000
ADDRESS_STATUS      = 0x0004
ADDRESS_GROUPS_DONE = 0x0010
ADDRESS_QUERY       = 0x0100
QUERY_STRIDE        = 0x10
QUERY_CTRL          = 0x0
QUERY_ROWS          = 0x4
QUERY_GROUPS        = 0x8
QUERY_PUSH          = 0xC

CTRL_MASK      = 0x1FFF
ROWS_MASK      = 0x3FFF
WORD_MASK      = (1 << WORD_BITS) - 1
BEAT_MASK      = (1 << BEAT_BITS) - 1


class ModelError(Exception):
    pass


def query_address(lane, register):
    return ADDRESS_QUERY + QUERY_STRIDE * lane + register


def groups_done_address(lane):
    return ADDRESS_GROUPS_DONE + 4 * lane


# ---------------------------------------------------------------
# Pattern programs
# ---------------------------------------------------------------

@dataclass(frozen=True)
class Program:
    chars:    bytes = bytes(PROGRAM_CHARS)
    wildcard: int   = 0
    ends:     int   = 0
    prefix:   bool  = False
    suffix:   bool  = False
    negate:   bool  = False
    reserved: int   = 0

    def bits(self):
        chars = self.chars.ljust(PROGRAM_CHARS, b"\0")
        value = int.from_bytes(chars[:PROGRAM_CHARS], "little")
        value |= (self.wildcard & 0xFFFFFFFF) << 256
        value |= (self.ends & 0xFFFFFFFF) << 288
        value |= int(self.prefix) << 320
        value |= int(self.suffix) << 321
        value |= int(self.negate) << 322
        value |= (self.reserved & ((1 << 189) - 1)) << 323
        return value

    @classmethod
    def from_bits(cls, value):
        return cls(
            chars=(value & BEAT_MASK).to_bytes(PROGRAM_CHARS, "little"),
            wildcard=(value >> 256) & 0xFFFFFFFF,
            ends=(value >> 288) & 0xFFFFFFFF,
            prefix=bool(value >> 320 & 1),
            suffix=bool(value >> 321 & 1),
            negate=bool(value >> 322 & 1),
            reserved=value >> 323,
        )


def as_program(program):
    if isinstance(program, Program):
        return program
    return Program.from_bits(program)


def segments(program, pattern_chars=PATTERN_CHARS):
    program = as_program(program)
    found = []
    start = 0
    for j in range(min(pattern_chars, PROGRAM_CHARS)):
        if program.ends >> j & 1:
            found.append((start, j + 1))
            start = j + 1
            if len(found) == MAX_SEGMENTS:
                break
    return found


def like_program(pattern, negate=False, escape=None, pattern_chars=PATTERN_CHARS):
    if isinstance(pattern, str):
        pattern = pattern.encode("latin-1")
    if isinstance(escape, str):
        escape = escape.encode("latin-1")[0]

    # tokens: None for '%', -1 for '_', else a literal byte
    tokens = []
    index = 0
    while index < len(pattern):
        byte = pattern[index]
        if escape is not None and byte == escape:
            if index + 1 == len(pattern):
                raise ValueError("LIKE pattern ends with its escape character")
            tokens.append(pattern[index + 1])
            index += 2
            continue
        if byte == ord("%"):
            tokens.append(None)
        elif byte == ord("_"):
            tokens.append(-1)
        else:
            tokens.append(byte)
        index += 1

    pieces = [[]]
    for token in tokens:
        if token is None:
            pieces.append([])
        else:
            pieces[-1].append(token)
    pieces = [piece for piece in pieces if piece]

    if len(pieces) > MAX_SEGMENTS:
        raise ValueError("LIKE pattern has %d segments, at most %d fit"
                         % (len(pieces), MAX_SEGMENTS))
    count = sum(len(piece) for piece in pieces)
    if count > pattern_chars:
        raise ValueError("LIKE pattern has %d characters, at most %d fit"
                         % (count, pattern_chars))

    chars = bytearray(PROGRAM_CHARS)
    wildcard = 0
    ends = 0
    position = 0
    for piece in pieces:
        for token in piece:
            if token == -1:
                wildcard |= 1 << position
            else:
                chars[position] = token
            position += 1
        ends |= 1 << (position - 1)

    starts_open = bool(tokens) and tokens[0] is None
    ends_open = bool(tokens) and tokens[-1] is None
    return Program(bytes(chars), wildcard, ends,
                   prefix=not starts_open, suffix=not ends_open, negate=negate)


# ---------------------------------------------------------------
# LIKE evaluation
# ---------------------------------------------------------------

def _matches_at(program, start, stop, value, length, offset):
    for j in range(start, stop):
        position = offset + j - start
        if position >= length:
            return False
        if program.wildcard >> j & 1:
            continue
        if value[position] != program.chars[j]:
            return False
    return True


def _earliest(program, start, stop, value, length, lowest):
    for offset in range(lowest, length - (stop - start) + 1):
        if _matches_at(program, start, stop, value, length, offset):
            return offset
    return None


def match_offsets(program, value, length, pattern_chars=PATTERN_CHARS):
    program = as_program(program)
    found = segments(program, pattern_chars)
    if not found:
        if length == 0 or not (program.prefix and program.suffix):
            return []
        return None

    offsets = []
    position = 0
    for k, (start, stop) in enumerate(found):
        size = stop - start
        last = k == len(found) - 1

        # suffix anchor: the last segment ends exactly at the length
        if last and program.suffix:
            offset = length - size
            if offset < position:
                return None
            if k == 0 and program.prefix and offset != 0:
                return None
            if not _matches_at(program, start, stop, value, length, offset):
                return None
        elif k == 0 and program.prefix:
            if not _matches_at(program, start, stop, value, length, 0):
                return None
            offset = 0
        else:
            offset = _earliest(program, start, stop, value, length, position)
            if offset is None:
                return None
        offsets.append(offset)
        position = offset + size
    return offsets


def like_match(program, value, length, pattern_chars=PATTERN_CHARS):
    program = as_program(program)
    matched = match_offsets(program, value, length, pattern_chars) is not None
    return int(matched != program.negate)


def combine(op, prior, result, revision=REVISION):
    if op == OP_AND:
        return prior & result
    if op == OP_OR:
        return prior | result
    if op == OP_AND_NOT and revision >= 0x02:
        return prior & (result ^ 1)
    return result


# ---------------------------------------------------------------
# Dictionary entries and descriptors
# ---------------------------------------------------------------

def entry_bits(value, length=None, filler=b"", spare=0):
    if isinstance(value, str):
        value = value.encode("latin-1")
    if length is None:
        length = len(value)
    if not 0 <= length <= VALUE_BYTES or len(value) > VALUE_BYTES:
        raise ValueError("a dictionary value holds at most %d bytes" % VALUE_BYTES)
    body = (value + filler)[:VALUE_BYTES].ljust(VALUE_BYTES, b"\0")
    return int.from_bytes(body, "little") | length << 248 | (spare & 7) << 253


def entry_fields(bits):
    value = (bits & ((1 << 248) - 1)).to_bytes(VALUE_BYTES, "little")
    return value, (bits >> 248) & 0x1F


@dataclass(frozen=True)
class Descriptor:
    width:       int  = 1
    slot:        int  = 0
    op:          int  = OP_NONE
    prior_bank:  bool = False
    prior_value: int  = 0
    rows:        int  = 1
    groups:      int  = 1
    first:       int  = 0

    @property
    def code_width(self):
        return min(max(self.width, 1), 9)

    def registers(self):
        ctrl = (self.width & 0xF) | (self.slot & 0x1F) << 4 | (self.op & 3) << 9
        ctrl |= int(self.prior_bank) << 11 | (self.prior_value & 1) << 12
        rows = (self.rows - 1) & ROWS_MASK
        groups = (self.first & 0xFFFF) | ((self.groups - 1) & 0xFFFF) << 16
        return ctrl, rows, groups

    @classmethod
    def from_registers(cls, ctrl, rows, groups):
        return cls(
            width=ctrl & 0xF,
            slot=(ctrl >> 4) & 0x1F,
            op=(ctrl >> 9) & 3,
            prior_bank=bool(ctrl >> 11 & 1),
            prior_value=(ctrl >> 12) & 1,
            rows=(rows & ROWS_MASK) + 1,
            groups=((groups >> 16) & 0xFFFF) + 1,
            first=groups & 0xFFFF,
        )


# ---------------------------------------------------------------
# Message encoding
# ---------------------------------------------------------------

def pack_bits(fields, width, beats, filler=0):
    packed = 0
    for index, field in enumerate(fields):
        packed |= (field & ((1 << width) - 1)) << (index * width)
    used = len(fields) * width
    total = beats * BEAT_BITS
    packed |= (filler << used) & ((1 << total) - 1)
    return [(packed >> (BEAT_BITS * k)) & BEAT_MASK for k in range(beats)]


def codes_message(codes, width, filler=0):
    width = min(max(width, 1), 9)
    return pack_bits(codes, width, -(-len(codes) * width // BEAT_BITS), filler)


def prior_message(bits, filler=0):
    return pack_bits(bits, 1, -(-len(bits) // BEAT_BITS), filler)


def page_message(first, entries, header_spare=0):
    header = (first & (ENTRIES - 1)) | (header_spare << 9 & BEAT_MASK)
    return [header] + list(entries)


def program_message(slot, program, header_spare=0):
    bits = as_program(program).bits()
    header = (slot & (SLOTS - 1)) | (header_spare << 5 & BEAT_MASK)
    return [header, bits & BEAT_MASK, bits >> BEAT_BITS & BEAT_MASK]


def codes_beats(descriptor):
    return -(-descriptor.rows * descriptor.code_width // BEAT_BITS)


def prior_beats(descriptor):
    return -(-descriptor.rows // BEAT_BITS)


def group_words(descriptor):
    return -(-descriptor.rows // WORD_BITS)


# ---------------------------------------------------------------
# Lane
# ---------------------------------------------------------------

class Message:
    def __init__(self, kind, first):
        self.kind = kind
        self.beats = []
        self.first = first
        self.last = first
        self.dictionary = None
        self.programs = None


class Query:
    def __init__(self, descriptor):
        self.descriptor = descriptor
        self.next_group = 0
        self.program = None


class Lane:
    def __init__(self, index, pattern_chars, revision=REVISION):
        self.index = index
        self.pattern_chars = pattern_chars
        self.revision = revision
        self.results = {}
        self.reset()

    def reset(self):
        # memories keep their content through a reset, but no test may rely on it
        self.dictionary = [None] * ENTRIES
        self.programs = [None] * SLOTS
        self.dictionary_view = None
        self.programs_view = None
        self.stream_message = None
        self.prior_message = None
        self.codes = deque()
        self.priors = deque()
        self.queries = deque()
        self.beats_seen = 0
        self.groups_started = 0
        self.groups_done = 0
        self.codes_spans = []
        self.words = []
        self.rows_done = 0

    # ingress beats
    def beat(self, kind, last, data):
        ordinal = self.beats_seen
        self.beats_seen += 1

        if kind == TYPE_PRIOR:
            if self.prior_message is None:
                self.prior_message = Message(kind, ordinal)
            message = self.prior_message
        else:
            if self.stream_message is None:
                self.stream_message = Message(kind, ordinal)
            elif self.stream_message.kind != kind:
                raise ModelError("lane %d: a type %d beat inside an open type %d message"
                                 % (self.index, kind, self.stream_message.kind))
            message = self.stream_message

        message.beats.append(data & BEAT_MASK)
        message.last = ordinal
        if not last:
            return

        if kind == TYPE_PRIOR:
            self.prior_message = None
            self.priors.append(message)
        else:
            self.stream_message = None
            self.finish_stream(message)
        self.advance()

    def finish_stream(self, message):
        if message.kind == TYPE_CODES:
            if self.dictionary_view is None:
                self.dictionary_view = tuple(self.dictionary)
            if self.programs_view is None:
                self.programs_view = tuple(self.programs)
            message.dictionary = self.dictionary_view
            message.programs = self.programs_view
            self.codes.append(message)

        elif message.kind == TYPE_PAGE:
            index = message.beats[0] & (ENTRIES - 1)
            for entry in message.beats[1:]:
                self.dictionary[index] = entry
                index = (index + 1) % ENTRIES
            if len(message.beats) > 1:
                self.dictionary_view = None

        elif message.kind == TYPE_PROGRAM:
            if len(message.beats) != 3:
                raise ModelError("lane %d: a program message has %d beats, not 3"
                                 % (self.index, len(message.beats)))
            slot = message.beats[0] & (SLOTS - 1)
            self.programs[slot] = message.beats[1] | message.beats[2] << BEAT_BITS
            self.programs_view = None

    # descriptors
    def push(self, descriptor):
        self.queries.append(Query(descriptor))
        self.advance()

    def outstanding(self):
        return len(self.queries)

    # group start and evaluation
    def advance(self):
        while self.queries and self.codes:
            query = self.queries[0]
            descriptor = query.descriptor
            if descriptor.prior_bank and not self.priors:
                return

            codes = self.codes.popleft()
            prior = self.priors.popleft() if descriptor.prior_bank else None
            ordinal = self.groups_started
            self.check_group(descriptor, codes, prior, ordinal)
            self.codes_spans.append((codes.first, codes.last))

            if query.next_group == 0:
                query.program = codes.programs[descriptor.slot]
                if query.program is None:
                    raise ModelError("lane %d: query on slot %d meets an unloaded program"
                                     % (self.index, descriptor.slot))

            number = (descriptor.first + query.next_group) % GROUP_MODULUS
            self.evaluate(descriptor, query.program, codes, prior, number)

            query.next_group += 1
            self.groups_started += 1
            self.groups_done += 1
            if query.next_group == descriptor.groups:
                self.queries.popleft()

    def check_group(self, descriptor, codes, prior, ordinal):
        if len(codes.beats) != codes_beats(descriptor):
            raise ModelError("lane %d group %d: codes message of %d beats, %d expected"
                             % (self.index, ordinal, len(codes.beats), codes_beats(descriptor)))
        if prior is None:
            return
        if len(prior.beats) != prior_beats(descriptor):
            raise ModelError("lane %d group %d: prior message of %d beats, %d expected"
                             % (self.index, ordinal, len(prior.beats), prior_beats(descriptor)))

        # prior rule of the ordering section
        if prior.last >= codes.first:
            raise ModelError("lane %d group %d: prior not complete before the group's codes"
                             % (self.index, ordinal))
        if ordinal >= 2 and prior.first <= self.codes_spans[ordinal - 2][1]:
            raise ModelError("lane %d group %d: prior sent before the codes of group %d ended"
                             % (self.index, ordinal, ordinal - 2))

    def evaluate(self, descriptor, program, codes, prior, number):
        rows = descriptor.rows
        width = descriptor.code_width
        mask = (1 << width) - 1
        dictionary = codes.dictionary
        packed = b"".join(beat.to_bytes(32, "little") for beat in codes.beats) + b"\0\0\0"
        if prior is not None:
            prior_bits = b"".join(beat.to_bytes(32, "little") for beat in prior.beats)

        results = self.results.setdefault(program, {})
        bits = bytearray(rows)
        for row in range(rows):
            position = row * width
            code = (int.from_bytes(packed[position >> 3:(position >> 3) + 3], "little")
                    >> (position & 7)) & mask
            entry = dictionary[code]
            if entry is None:
                raise ModelError("lane %d group %04x row %d: code %d reads an unloaded entry"
                                 % (self.index, number, row, code))
            result = results.get(entry)
            if result is None:
                value, length = entry_fields(entry)
                result = like_match(program, value, length, self.pattern_chars)
                results[entry] = result

            if prior is None:
                prior_bit = descriptor.prior_value & 1
            else:
                prior_bit = prior_bits[row >> 3] >> (row & 7) & 1
            bits[row] = combine(descriptor.op, prior_bit, result, self.revision)

        self.rows_done += rows
        count = group_words(descriptor)
        for index in range(count):
            chunk = bits[index * WORD_BITS:(index + 1) * WORD_BITS]
            data = 0
            for position, bit in enumerate(chunk):
                data |= bit << position
            self.words.append((number, int(index == count - 1), data))

    # end of a run
    def leftovers(self):
        problems = []
        if self.stream_message is not None:
            problems.append("lane %d: stream message left open" % self.index)
        if self.prior_message is not None:
            problems.append("lane %d: prior message left open" % self.index)
        if self.codes:
            problems.append("lane %d: %d codes messages without a group"
                            % (self.index, len(self.codes)))
        if self.priors:
            problems.append("lane %d: %d prior messages without a group"
                            % (self.index, len(self.priors)))
        if self.outstanding() > LANE_QUERIES:
            problems.append("lane %d: a descriptor push never completes" % self.index)
        return problems


# ---------------------------------------------------------------
# Block
# ---------------------------------------------------------------

class Peu:
    def __init__(self, pattern_chars=PATTERN_CHARS, revision=REVISION):
        self.pattern_chars = pattern_chars
        self.revision = revision
        self.lanes = [Lane(n, pattern_chars, revision) for n in range(LANES)]
        self.reset_registers()

    def reset_registers(self):
        self.staging = [[0, 0, 0] for _ in range(LANES)]

    def reset_core(self):
        for lane in self.lanes:
            lane.reset()
        self.reset_registers()

    def reset_register_port(self):
        # every request is performed exactly once, so no state of the model changes
        pass

    def beat(self, lane, kind, last, data):
        self.lanes[lane].beat(kind, last, data)

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        offset = address - ADDRESS_QUERY
        if not 0 <= offset < QUERY_STRIDE * LANES:
            return
        lane, register = divmod(offset, QUERY_STRIDE)
        staging = self.staging[lane]
        if register == QUERY_CTRL:
            staging[0] = data & CTRL_MASK
        elif register == QUERY_ROWS:
            staging[1] = data & ROWS_MASK
        elif register == QUERY_GROUPS:
            staging[2] = data
        else:
            self.lanes[lane].push(Descriptor.from_registers(*staging))

    # STATUS and GROUPS_DONE are given for a quiet block, with every earlier beat handled
    def read(self, address):
        address &= 0xFFFC
        if address == ADDRESS_ID:
            return ID_DEVICE | self.revision
        if address == ADDRESS_STATUS:
            status = 0
            for lane in self.lanes:
                if lane.outstanding() >= 1:
                    status |= 1 << lane.index
                if lane.outstanding() >= LANE_QUERIES:
                    status |= 1 << (8 + lane.index)
            return status
        offset = address - ADDRESS_GROUPS_DONE
        if 0 <= offset < 4 * LANES:
            return self.lanes[offset // 4].groups_done & 0xFFFFFFFF
        offset = address - ADDRESS_QUERY
        if 0 <= offset < QUERY_STRIDE * LANES:
            lane, register = divmod(offset, QUERY_STRIDE)
            if register == QUERY_PUSH:
                return 0
            return self.staging[lane][register // 4]
        return 0

    def take_words(self):
        words = []
        for lane in self.lanes:
            words.extend((lane.index,) + word for word in lane.words)
            lane.words = []
        return words

    def blocked_pushes(self):
        return [lane.index for lane in self.lanes if lane.outstanding() > LANE_QUERIES]

    def leftovers(self):
        problems = []
        for lane in self.lanes:
            problems.extend(lane.leftovers())
        return problems


# ---------------------------------------------------------------
# Vector lines
# ---------------------------------------------------------------

def beat_line(lane, kind, last, data):
    return "B %d %d %d %064x" % (lane, kind, last, data & BEAT_MASK)


def word_line(lane, group, last, data):
    return "E %d %04x %d %016x" % (lane, group, last, data & WORD_MASK)


def write_line(address, data):
    return "W %04x %08x" % (address, data & 0xFFFFFFFF)


def read_line(address, data):
    return "R %04x %08x" % (address, data & 0xFFFFFFFF)


def check_vectors(lines, pattern_chars=PATTERN_CHARS, revision=REVISION):
    model = Peu(pattern_chars, revision)
    errors = []
    expected = []

    def compare_epoch(where):
        produced = model.take_words()
        for lane in range(LANES):
            want = [word[1:] for word in expected if word[0] == lane]
            got = [word[1:] for word in produced if word[0] == lane]
            if want != got:
                for index, (a, b) in enumerate(zip(want, got)):
                    if a != b:
                        errors.append("%s: lane %d word %d is %04x %d %016x in the file, "
                                      "%04x %d %016x in the model" % ((where, lane, index) + a + b))
                        break
                else:
                    errors.append("%s: lane %d has %d words in the file, %d in the model"
                                  % (where, lane, len(want), len(got)))
        expected.clear()

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = "line %d" % number
        try:
            code = fields[0]
            if code == "B":
                model.beat(int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16))
            elif code == "W":
                model.write(int(fields[1], 16), int(fields[2], 16))
            elif code == "R":
                want = int(fields[2], 16)
                got = model.read(int(fields[1], 16))
                if want != got:
                    errors.append("%s: read of %s expects %08x, the model gives %08x"
                                  % (where, fields[1], want, got))
            elif code == "E":
                expected.append((int(fields[1]), int(fields[2], 16), int(fields[3]),
                                 int(fields[4], 16)))
            elif code == "X":
                compare_epoch(where)
                if fields[1] == "core":
                    model.reset_core()
                elif fields[1] == "reg":
                    model.reset_register_port()
                else:
                    errors.append("%s: unknown reset domain %s" % (where, fields[1]))
            elif code == "T":
                for lane in model.blocked_pushes():
                    errors.append("%s: ingress waits for a push that waits for lane %d's codes"
                                  % (where, lane))
            elif code in ("G", "S"):
                int(fields[1], 16)
            elif code == "F":
                int(fields[2])
            else:
                errors.append("%s: unknown line %s" % (where, code))
        except (IndexError, ValueError) as problem:
            errors.append("%s: cannot parse (%s)" % (where, problem))
        except ModelError as problem:
            errors.append("%s: %s" % (where, problem))

    compare_epoch("end of file")
    errors.extend(model.leftovers())
    return errors


# ---------------------------------------------------------------
# Command line
# ---------------------------------------------------------------

def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Check vector files against the reference model.")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--pattern-chars", type=int, default=PATTERN_CHARS)
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=REVISION)
    options = parser.parse_args(arguments)

    failed = 0
    for path in options.files:
        with open(path) as handle:
            errors = check_vectors(handle.read().splitlines(), options.pattern_chars, options.revision)
        for error in errors[:20]:
            print("%s: %s" % (path, error))
        print("%s %s" % ("FAIL" if errors else "PASS", path))
        failed += bool(errors)
    print("%d passed, %d failed" % (len(options.files) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
