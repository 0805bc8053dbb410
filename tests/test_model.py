# ---------------------------------------------------------------
# test_model.py  Unit tests of the reference model
# ---------------------------------------------------------------

import functools
import os
import random
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import peu_model as model  # noqa: E402
import pattern_cover as cover  # noqa: E402

FILLER = b"#" * model.VALUE_BYTES


def value_of(text, filler=FILLER):
    if isinstance(text, str):
        text = text.encode("latin-1")
    return (text + filler)[:model.VALUE_BYTES], len(text)


def match(pattern, text, **options):
    value, length = value_of(text)
    return model.like_match(model.like_program(pattern, **options), value, length)


# ---------------------------------------------------------------
# Independent matchers
# ---------------------------------------------------------------

def like_regex(pattern):
    parts = []
    for char in pattern:
        if char == "%":
            parts.append(b".*")
        elif char == "_":
            parts.append(b".")
        else:
            parts.append(re.escape(char.encode("latin-1")))
    return re.compile(b"".join(parts), re.DOTALL)


def program_regex(program, pattern_chars=model.PATTERN_CHARS):
    pieces = []
    current = []
    for j in range(pattern_chars):
        if program.wildcard >> j & 1:
            current.append(b".")
        else:
            current.append(re.escape(program.chars[j:j + 1]))
        if program.ends >> j & 1:
            pieces.append(b"".join(current))
            current = []
            if len(pieces) == 4:
                break
    if not pieces:
        body = b"" if program.prefix and program.suffix else b".*"
    else:
        body = b".*".join(pieces)
        if not program.prefix:
            body = b".*" + body
        if not program.suffix:
            body = body + b".*"
    return re.compile(body, re.DOTALL)


def regex_result(regex, value, length, negate):
    return int((regex.fullmatch(value[:length]) is not None) != negate)


def earliest_only_match(program, value, length):
    # deliberately wrong: a suffix-anchored last segment is taken at its earliest offset
    found = model.segments(program)
    if not found:
        matched = length == 0 or not (program.prefix and program.suffix)
        return int(matched != program.negate)
    position = 0
    offset = None
    for k, (start, stop) in enumerate(found):
        lowest = 0 if k == 0 and program.prefix else position
        highest = 0 if k == 0 and program.prefix else length - (stop - start)
        offset = None
        for candidate in range(lowest, highest + 1):
            if all(candidate + j - start < length
                   and (program.wildcard >> j & 1 or value[candidate + j - start] == program.chars[j])
                   for j in range(start, stop)):
                offset = candidate
                break
        if offset is None:
            return int(program.negate)
        position = offset + stop - start
    matched = not program.suffix or position == length
    return int(matched != program.negate)


# ---------------------------------------------------------------
# Random cases
# ---------------------------------------------------------------

def random_text(rng, alphabet, longest):
    length = rng.choice([0, 1, 2, 3, 4, 5, 6, 8, 12, rng.randint(0, longest)])
    return "".join(rng.choice(alphabet) for _ in range(length))


def like_cases(seed, count):
    rng = random.Random(seed)
    cases = []
    while len(cases) < count:
        pattern = random_text(rng, "ab%_", 14)
        try:
            program = model.like_program(pattern, negate=rng.random() < 0.2)
        except ValueError:
            continue
        text = random_text(rng, "abc", model.VALUE_BYTES)
        value, length = value_of(text, bytes(rng.choice(b"ab") for _ in range(31)))
        cases.append((program, like_regex(pattern), value, length))
    return cases


def program_cases(seed, count):
    rng = random.Random(seed)
    cases = []
    for _ in range(count):
        size = rng.randint(0, 32)
        chars = bytes(rng.choice(b"ab") for _ in range(32))
        wildcard = rng.getrandbits(32) & rng.getrandbits(32)
        ends = 0
        for _ in range(rng.randint(0, 6)):
            ends |= 1 << rng.randrange(max(size, 1))
        program = model.Program(chars, wildcard, ends, rng.random() < 0.5, rng.random() < 0.5,
                                rng.random() < 0.2, rng.getrandbits(40))
        text = random_text(rng, "ab", model.VALUE_BYTES)
        value, length = value_of(text, bytes(rng.choice(b"ab") for _ in range(31)))
        cases.append((program, program_regex(program), value, length))
    return cases


def disagreements(matcher, cases):
    found = []
    for program, regex, value, length in cases:
        want = regex_result(regex, value, length, program.negate)
        if matcher(program, value, length) != want:
            found.append((program, value[:length]))
    return found


# ---------------------------------------------------------------
# LIKE rules
# ---------------------------------------------------------------

class LikeExamples(unittest.TestCase):
    EXAMPLES = [
        ("%",      0, False, False, "",     1),
        ("",       0, True,  True,  "",     1),
        ("",       0, True,  True,  "abc",  0),
        ("abc",    1, True,  True,  "abc",  1),
        ("abc",    1, True,  True,  "abcd", 0),
        ("ab%",    1, True,  False, "abcd", 1),
        ("%cd",    1, False, True,  "abcd", 1),
        ("%b_d%",  1, False, False, "abcd", 1),
        ("a%c%d",  3, True,  True,  "abcd", 1),
        ("a%d%d",  3, True,  True,  "abcd", 0),
        ("%ab%ab", 2, False, True,  "abab", 1),
    ]

    def test_specification_examples(self):
        for pattern, count, prefix, suffix, text, expected in self.EXAMPLES:
            with self.subTest(pattern=pattern, value=text):
                program = model.like_program(pattern)
                self.assertEqual(len(model.segments(program)), count)
                self.assertEqual((program.prefix, program.suffix), (prefix, suffix))
                self.assertEqual(match(pattern, text), expected)

    def test_empty_pattern_and_percent(self):
        self.assertEqual(match("", ""), 1)
        self.assertEqual(match("", "abc"), 0)
        self.assertEqual(match("%", ""), 1)
        self.assertEqual(match("%", "abc"), 1)
        self.assertEqual(match("%%", "abc"), 1)

    def test_no_segments_with_one_anchor(self):
        for prefix, suffix in ((True, False), (False, True)):
            program = model.Program(prefix=prefix, suffix=suffix)
            for text in ("", "abc"):
                value, length = value_of(text)
                self.assertEqual(model.like_match(program, value, length), 1)

    def test_negate(self):
        self.assertEqual(match("abc", "abc", negate=True), 0)
        self.assertEqual(match("abc", "abd", negate=True), 1)
        self.assertEqual(match("", "abc", negate=True), 1)

    def test_bytes_past_length_never_match(self):
        value = b"abc" + b"d" * 28
        self.assertEqual(model.like_match(model.like_program("abc_"), value, 3), 0)
        self.assertEqual(model.like_match(model.like_program("%d"), value, 3), 0)
        self.assertEqual(model.like_match(model.like_program("abc_"), value, 4), 1)

    def test_suffix_segment_after_previous_end(self):
        self.assertEqual(match("%aba%aba", "ababa"), 0)
        self.assertEqual(match("%aba%aba", "abaaba"), 1)
        self.assertEqual(match("ab%b", "ab"), 0)
        self.assertEqual(match("ab%b", "abb"), 1)

    def test_wildcard_segments(self):
        self.assertEqual(match("%_%", ""), 0)
        self.assertEqual(match("%_%", "x"), 1)
        self.assertEqual(match("___", "xyz"), 1)
        self.assertEqual(match("___", "xy"), 0)
        self.assertEqual(match("a_%_c", "abc"), 0)
        self.assertEqual(match("a_%_c", "abbc"), 1)


class Diagonals(unittest.TestCase):
    def test_segment_at_offset_30(self):
        value = b"a" * 30 + b"z"
        for pattern in ("%z", "%z%", "_" * 30 + "z"):
            program = model.like_program(pattern)
            self.assertEqual(model.match_offsets(program, value, 31), [30 if pattern[0] == "%" else 0])
        self.assertEqual(model.like_match(model.like_program("%z%"), value, 30), 0)
        self.assertEqual(model.match_offsets(model.like_program("a%z"), value, 31), [0, 30])

    def test_every_diagonal(self):
        for lead in (0, 1, 3, 7):
            program = model.like_program("_" * lead + "%x%")
            start = model.segments(program)[-1][0]
            for diagonal in range(model.VALUE_BYTES - lead):
                offset = start + diagonal
                value = bytearray(b"a" * model.VALUE_BYTES)
                value[offset] = ord("x")
                with self.subTest(lead=lead, diagonal=diagonal):
                    offsets = model.match_offsets(program, bytes(value), model.VALUE_BYTES)
                    self.assertEqual(offsets[-1] - start, diagonal)
            if lead:
                value = bytearray(b"a" * model.VALUE_BYTES)
                value[lead - 1] = ord("x")
                self.assertIsNone(model.match_offsets(program, bytes(value), model.VALUE_BYTES))

    def test_pattern_needing_byte_31_never_matches(self):
        value = b"a" * model.VALUE_BYTES
        self.assertEqual(model.like_match(model.like_program("a" * 32), value, 31), 0)
        self.assertEqual(model.like_match(model.like_program("%" + "_" * 32 + "%"), value, 31), 0)
        self.assertEqual(model.like_match(model.like_program("a" * 31), value, 31), 1)


class Compile(unittest.TestCase):
    def test_fields(self):
        program = model.like_program("ab%_c%%d")
        self.assertEqual(program.chars[:5], b"ab\0cd")
        self.assertEqual(program.wildcard, 0b00100)
        self.assertEqual(program.ends, 0b11010)
        self.assertTrue(program.prefix and program.suffix)
        self.assertEqual(model.Program.from_bits(program.bits()), program)

    def test_escape(self):
        program = model.like_program("a!%b%", escape="!")
        self.assertEqual(program.chars[:3], b"a%b")
        self.assertEqual(len(model.segments(program)), 1)
        self.assertEqual(match("a!%b%", "a%bc", escape="!"), 1)
        self.assertEqual(match("a!%b%", "axbc", escape="!"), 0)

    def test_limits(self):
        model.like_program("a%b%c%d")
        model.like_program("a" * 32)
        with self.assertRaises(ValueError):
            model.like_program("a%b%c%d%e")
        with self.assertRaises(ValueError):
            model.like_program("a" * 33)
        with self.assertRaises(ValueError):
            model.like_program("a" * 25, pattern_chars=24)

    def test_only_four_segments_count(self):
        program = model.Program(b"abcde" + bytes(27), 0, 0b11111, True, False)
        self.assertEqual(model.segments(program), [(0, 1), (1, 2), (2, 3), (3, 4)])
        value, length = value_of("abcdx")
        self.assertEqual(model.like_match(program, value, length), 1)

    def test_narrow_build_ignores_high_ends(self):
        program = model.Program(b"a" * 32, 0, 1 << 25 | 1 << 1, False, False)
        self.assertEqual(model.segments(program, 24), [(0, 2)])
        self.assertEqual(model.segments(program, 32), [(0, 2), (2, 26)])

    def test_reserved_bits_ignored(self):
        plain = model.like_program("%ab%")
        noisy = model.Program.from_bits(plain.bits() | ((1 << 189) - 1) << 323)
        value, length = value_of("xaby")
        self.assertEqual(model.like_match(noisy, value, length), 1)
        self.assertEqual(model.segments(noisy), model.segments(plain))


class CrossCheck(unittest.TestCase):
    def test_like_strings_agree_with_regex(self):
        found = disagreements(model.like_match, like_cases(11, 20000))
        self.assertEqual(found[:5], [])

    def test_programs_agree_with_regex(self):
        found = disagreements(model.like_match, program_cases(12, 20000))
        self.assertEqual(found[:5], [])

    def test_cross_check_catches_a_wrong_matcher(self):
        found = disagreements(earliest_only_match, like_cases(11, 20000))
        self.assertGreater(len(found), 0)
        value, length = value_of("abab")
        self.assertEqual(earliest_only_match(model.like_program("%ab"), value, length), 0)
        self.assertEqual(model.like_match(model.like_program("%ab"), value, length), 1)


# ---------------------------------------------------------------
# Comparator cover of the patterns case
# ---------------------------------------------------------------

def forced_result(program, value, length, fault):
    # diagonal search by brute force, with one fault of the comparators or the search
    found = model.segments(program)
    if not found:
        return model.like_match(program, value, length)
    kind = fault[0]

    def compare(j, d):
        equal = value[j + d] == program.chars[j]
        if kind == "equal" and (j, d) == fault[1:3]:
            equal = bool(fault[3])
        return j + d < length and bool(program.wildcard >> j & 1 or equal)

    def placed(k, d):
        start, stop = found[k]
        if stop - 1 + d >= model.VALUE_BYTES:
            return False
        if k == 0 and program.prefix and d and fault != ("prefix", d):
            return False
        if k == len(found) - 1 and program.suffix and d != length - stop and fault != ("suffix", k, d):
            return False
        if kind == "found" and (k, d) == fault[1:3]:
            return bool(fault[3])
        return all(compare(j, d) for j in range(start, stop))

    lowest = 0
    for k in range(len(found)):
        diagonals = [d for d in range(lowest, model.VALUE_BYTES) if placed(k, d)]
        if not diagonals:
            return int(program.negate)
        lowest = diagonals[0]
    return int(not program.negate)


def cover_disagreements(kind, cases):
    found = []
    for program, _, value, length in cases:
        result, faults = kind(program).decided(value, length)
        expected = {fault for fault in cover.all_faults() if forced_result(program, value, length, fault) != result}
        if faults != expected:
            found.append((program, value[:length]))
    return found


class PrefixBlindTriangle(cover.Triangle):
    # deliberately wrong: the prefix anchor does not hold segment 0 on diagonal 0
    def starts(self, k):
        if k == 0 and self.program.prefix and len(self.segments) > 1:
            return cover.ALL_DIAGONALS
        return super().starts(k)


class TriangleCover(unittest.TestCase):
    def test_result_agrees_with_model(self):
        for program, _, value, length in program_cases(13, 5000):
            self.assertEqual(cover.Triangle(program).decided(value, length)[0],
                             model.like_match(program, value, length))

    def test_decided_comparators_agree_with_brute_force(self):
        self.assertEqual(cover_disagreements(cover.Triangle, program_cases(14, 50))[:3], [])

    def test_cross_check_catches_a_wrong_cover(self):
        self.assertGreater(len(cover_disagreements(PrefixBlindTriangle, program_cases(14, 50))), 0)
        value, length = value_of("xabzc")
        program = model.like_program("ab%c%")
        self.assertEqual(cover.Triangle(program).decided(value, length)[0], 0)
        self.assertEqual(PrefixBlindTriangle(program).decided(value, length)[0], 1)

    def test_choice_decides_every_reachable_fault(self):
        rng = random.Random(15)
        programs = [model.like_program(pattern) for pattern in ("%abc%", "a_b%cd", "%dd%a%b", "%_c")]
        chosen, covered, reachable = cover.choose_values(rng, programs, 400, 200)
        self.assertEqual(covered, reachable)
        for index, value, length in chosen:
            result, faults = cover.Triangle(programs[index]).decided(value, length)
            self.assertTrue(faults)
            self.assertEqual(result, model.like_match(programs[index], value, length))


def derived_segments(counts):
    # used segments, the characters of each and the last bound, from the counts
    bounds = []
    for k in range(model.MAX_SEGMENTS):
        bounds.append(1 | sum(1 << j for j in range(1, 32) if not counts[j - 1] >> k & 1))
    used = counts[31]
    members = tuple((bounds[k] & ~bounds[k - 1] if k else bounds[0]) if used >> k & 1 else 0
                    for k in range(model.MAX_SEGMENTS))
    last = bounds[max([k for k in range(1, model.MAX_SEGMENTS) if used >> k & 1], default=0)]
    return used, members, last


def faulty_segments(ends, number, fault):
    # the whole count tree again, with one join fault
    faulty_level, faulty_j, _ = cover.JOINS[number]
    counts = [ends >> j & 1 for j in range(32)]
    for level, span in enumerate(cover.COUNT_LEVELS):
        joined = list(counts)
        for j in range(32):
            if j & span:
                low, high = counts[(j & ~(span - 1)) - 1], counts[j]
                if (level, j) == (faulty_level, faulty_j):
                    joined[j] = cover.join_terms(low, high, cover.JOIN_FAULTS[fault])
                else:
                    joined[j] = cover.JOIN[low][high]
        counts = joined
    return derived_segments(counts)


@functools.lru_cache(maxsize=None)
def brute_reach(ends):
    good = derived_segments(cover.count_levels(ends)[-1])
    reached = 0
    for number in range(len(cover.JOINS)):
        for fault in range(len(cover.JOIN_FAULTS)):
            if faulty_segments(ends, number, fault) != good:
                reached |= 1 << (number * len(cover.JOIN_FAULTS) + fault)
    return reached


def join_disagreements(reach, masks):
    return [ends for ends in masks if reach(ends) != brute_reach(ends)]


def every_change_reached(ends):
    # deliberately wrong: a changed count counts even where it changes no segment
    saved = cover.VISIBLE
    cover.VISIBLE = [{(old, new) for old in range(16) for new in range(16)} for _ in range(16)]
    try:
        return cover.reached_faults(ends)
    finally:
        cover.VISIBLE = saved


class EndMarkCover(unittest.TestCase):
    MASKS = [0x8000_0100, 0x0000_0C00, 0x00F0_0000, 0x4400_0322]

    def test_counts(self):
        for ends in self.MASKS:
            final = cover.count_levels(ends)[-1]
            for j in range(32):
                count = min(bin(ends & ((2 << j) - 1)).count("1"), 4)
                self.assertEqual(final[j], (1 << count) - 1)

    def test_reached_faults_agree_with_brute_force(self):
        self.assertEqual(join_disagreements(cover.reached_faults, self.MASKS), [])

    def test_cross_check_catches_a_wrong_reach(self):
        self.assertGreater(len(join_disagreements(every_change_reached, self.MASKS)), 0)

    def test_choice_keeps_last_ends(self):
        rng = random.Random(16)
        candidates = {end: [(mask, cover.reached_faults(mask)) for mask in cover.end_masks(rng, end, 3)]
                      for end in (0, 9, 30)}
        masks, reached = cover.choose_ends(rng, [30, 0, 9], 2, candidates)
        self.assertEqual([cover.last_counted_end(mask) for mask in masks[:3]], [30, 0, 9])
        self.assertEqual(len(masks), 5)
        self.assertGreater(reached.bit_count(), 0)


# ---------------------------------------------------------------
# Block model
# ---------------------------------------------------------------

def send(peu, lane, kind, beats):
    for index, data in enumerate(beats):
        peu.beat(lane, kind, int(index == len(beats) - 1), data)


def push(peu, lane, descriptor):
    ctrl, rows, groups = descriptor.registers()
    peu.write(model.query_address(lane, model.QUERY_CTRL), ctrl)
    peu.write(model.query_address(lane, model.QUERY_ROWS), rows)
    peu.write(model.query_address(lane, model.QUERY_GROUPS), groups)
    peu.write(model.query_address(lane, model.QUERY_PUSH), 0)


def words_of(peu, lane):
    return [word[1:] for word in peu.take_words() if word[0] == lane]


class Block(unittest.TestCase):
    def setUp(self):
        self.peu = model.Peu()
        entries = [model.entry_bits(text) for text in ("abc", "xabcx", "", "zzz")]
        send(self.peu, 0, model.TYPE_PAGE, model.page_message(0, entries))
        send(self.peu, 0, model.TYPE_PROGRAM, model.program_message(5, model.like_program("%abc%")))

    def test_group_words_and_tail_bits(self):
        push(self.peu, 0, model.Descriptor(width=2, slot=5, rows=70, first=0x1234))
        codes = [row % 4 for row in range(70)]
        send(self.peu, 0, model.TYPE_CODES, model.codes_message(codes, 2, filler=-1))
        expected = sum(1 << row for row in range(70) if row % 4 in (0, 1))
        self.assertEqual(words_of(self.peu, 0), [(0x1234, 0, expected & model.WORD_MASK),
                                                  (0x1234, 1, expected >> 64)])

    def test_combine_and_prior_sources(self):
        prior = [row % 3 == 0 for row in range(8)]
        for op in range(4):
            push(self.peu, 0, model.Descriptor(width=2, slot=5, op=op, prior_bank=True, rows=8))
            send(self.peu, 0, model.TYPE_PRIOR, model.prior_message(prior, filler=-1))
            send(self.peu, 0, model.TYPE_CODES, model.codes_message([0, 3] * 4, 2))
        result = [row % 2 == 0 for row in range(8)]
        expected = {0: result, 1: [a and b for a, b in zip(prior, result)],
                    2: [a or b for a, b in zip(prior, result)], 3: [a and not b for a, b in zip(prior, result)]}
        words = words_of(self.peu, 0)
        for op in range(4):
            self.assertEqual(words[op][2], sum(int(bit) << row for row, bit in enumerate(expected[op])))
        for prior_bit in (0, 1):
            for result_bit in (0, 1):
                self.assertEqual(model.combine(model.OP_AND_NOT, prior_bit, result_bit), prior_bit & (1 - result_bit))
                self.assertEqual(model.combine(model.OP_AND_NOT, prior_bit, result_bit, 0x01), result_bit)
        push(self.peu, 0, model.Descriptor(width=2, slot=5, op=model.OP_OR, prior_value=1, rows=8))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([3] * 8, 2))
        self.assertEqual(words_of(self.peu, 0)[0][2], 0xFF)

    def test_codes_after_page_see_new_entries(self):
        push(self.peu, 0, model.Descriptor(width=2, slot=5, rows=4, groups=2))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([3, 3, 0, 0], 2))
        send(self.peu, 0, model.TYPE_PAGE, model.page_message(3, [model.entry_bits("abc")]))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([3, 3, 0, 0], 2))
        self.assertEqual([word[2] for word in words_of(self.peu, 0)], [0b1100, 0b1111])

    def test_query_keeps_program_of_its_first_code(self):
        push(self.peu, 0, model.Descriptor(width=2, slot=5, rows=4, groups=3, first=1))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([0, 1, 2, 3], 2))
        send(self.peu, 0, model.TYPE_PROGRAM, model.program_message(5, model.like_program("zzz")))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([0, 1, 2, 3], 2))
        push(self.peu, 0, model.Descriptor(width=2, slot=5, rows=4, first=9))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([0, 1, 2, 3], 2))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([0, 1, 2, 3], 2))
        words = words_of(self.peu, 0)
        self.assertEqual([(word[0], word[2]) for word in words],
                         [(1, 0b0011), (2, 0b0011), (3, 0b0011), (9, 0b1000)])

    def test_load_before_first_code_counts(self):
        push(self.peu, 0, model.Descriptor(width=2, slot=5, rows=4))
        send(self.peu, 0, model.TYPE_PROGRAM, model.program_message(5, model.like_program("zzz")))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([0, 1, 2, 3], 2))
        self.assertEqual(words_of(self.peu, 0)[0][2], 0b1000)

    def test_codes_before_descriptor_wait(self):
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([0, 0, 0], 2))
        self.assertEqual(words_of(self.peu, 0), [])
        self.assertEqual(self.peu.read(model.ADDRESS_STATUS), 0)
        push(self.peu, 0, model.Descriptor(width=2, slot=5, rows=3, first=0xFFFF, groups=2))
        self.assertEqual(words_of(self.peu, 0), [(0xFFFF, 1, 0b111)])
        self.assertEqual(self.peu.read(model.ADDRESS_STATUS), 0x0001)
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([2, 2, 2], 2))
        self.assertEqual(words_of(self.peu, 0), [(0x0000, 1, 0)])
        self.assertEqual(self.peu.read(model.groups_done_address(0)), 2)

    def test_width_limits(self):
        for width, effective, codes, expected in ((0, 1, [1, 0, 1], 0b111),
                                                   (15, 9, [3, 0, 1], 0b110),
                                                   (12, 9, [0, 2, 3], 0b001)):
            push(self.peu, 0, model.Descriptor(width=width, slot=5, rows=3))
            send(self.peu, 0, model.TYPE_CODES, model.codes_message(codes, effective))
            self.assertEqual(words_of(self.peu, 0)[0][2], expected)

    def test_status_and_blocked_push(self):
        for _ in range(3):
            push(self.peu, 2, model.Descriptor(slot=5))
        self.assertEqual(self.peu.read(model.ADDRESS_STATUS), 0x0404)
        push(self.peu, 2, model.Descriptor(slot=5))
        self.assertEqual(self.peu.blocked_pushes(), [2])

    def test_registers(self):
        peu = self.peu
        self.assertEqual(model.ID_VALUE, 0x50455503)
        self.assertEqual(model.Peu(revision=0x01).read(0x0000), 0x50455501)
        self.assertEqual(peu.read(0x0000), model.ID_VALUE)
        self.assertEqual(peu.read(0x0003), model.ID_VALUE)
        peu.write(0x0000, 0)
        self.assertEqual(peu.read(0x0000), model.ID_VALUE)
        peu.write(model.query_address(7, model.QUERY_CTRL), 0xFFFFFFFF)
        peu.write(model.query_address(7, model.QUERY_ROWS), 0xFFFFFFFF)
        peu.write(model.query_address(7, model.QUERY_GROUPS), 0xFFFFFFFF)
        self.assertEqual(peu.read(model.query_address(7, model.QUERY_CTRL)), 0x1FFF)
        self.assertEqual(peu.read(model.query_address(7, model.QUERY_ROWS)), 0x3FFF)
        self.assertEqual(peu.read(model.query_address(7, model.QUERY_GROUPS)), 0xFFFFFFFF)
        self.assertEqual(peu.read(model.query_address(7, model.QUERY_PUSH)), 0)
        for address in (0x0008, 0x000C, 0x0030, 0x0180, 0x0200, 0xFFFC):
            self.assertEqual(peu.read(address), 0)
        peu.reset_core()
        self.assertEqual(peu.read(model.query_address(7, model.QUERY_GROUPS)), 0)

    def test_protocol_errors(self):
        push(self.peu, 0, model.Descriptor(width=2, slot=5, rows=4, prior_bank=True))
        send(self.peu, 0, model.TYPE_CODES, model.codes_message([0] * 4, 2))
        with self.assertRaises(model.ModelError):
            send(self.peu, 0, model.TYPE_PRIOR, model.prior_message([1] * 4))
        with self.assertRaises(model.ModelError):
            send(self.peu, 1, model.TYPE_PROGRAM, model.program_message(1, 0)[:2])
        peu = model.Peu()
        push(peu, 3, model.Descriptor(width=2, slot=0, rows=4))
        send(peu, 3, model.TYPE_PROGRAM, model.program_message(0, model.like_program("%")))
        with self.assertRaises(model.ModelError):
            send(peu, 3, model.TYPE_CODES, model.codes_message([0] * 4, 2))


# ---------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------

CASES = os.path.join(ROOT, "tests", "cases")


def case_files():
    if not os.path.isdir(CASES):
        return []
    return sorted(os.path.join(CASES, name) for name in os.listdir(CASES) if name.endswith(".vec"))


class Vectors(unittest.TestCase):
    def test_cases_exist(self):
        names = {os.path.basename(path)[:-4] for path in case_files()}
        for name in ("workload", "likes", "patterns", "loads", "descriptors", "short", "stall",
                     "counters", "core_reset", "reg_reset", "registers"):
            self.assertIn(name, names)

    def test_cases_agree_with_model(self):
        for path in case_files():
            with self.subTest(case=os.path.basename(path)):
                with open(path) as handle:
                    lines = handle.read().splitlines()
                self.assertTrue(lines[0].startswith("# generated by tests/gen_cases.py"))
                self.assertEqual(model.check_vectors(lines), [])

    def test_check_catches_a_wrong_expectation(self):
        path = os.path.join(CASES, "descriptors.vec")
        with open(path) as handle:
            lines = handle.read().splitlines()
        word = next(index for index, line in enumerate(lines) if line.startswith("E "))
        read = next(index for index, line in enumerate(lines) if line.startswith("R "))
        wrong = list(lines)
        fields = wrong[word].split()
        fields[4] = "%016x" % (int(fields[4], 16) ^ 1)
        wrong[word] = " ".join(fields)
        fields = wrong[read].split()
        fields[2] = "%08x" % (int(fields[2], 16) ^ 0x100)
        wrong[read] = " ".join(fields)
        self.assertEqual(len(model.check_vectors(wrong)), 2)
        self.assertTrue(model.check_vectors(lines[:word] + lines[word + 1:]))


class Generator(unittest.TestCase):
    def test_files_match_the_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(ROOT, "tests", "gen_cases.py"), "--out", folder],
                           check=True, capture_output=True)
            names = sorted(name for name in os.listdir(folder) if name.endswith(".vec"))
            self.assertEqual(names, [os.path.basename(path) for path in case_files()])
            for name in names:
                with self.subTest(case=name):
                    with open(os.path.join(folder, name)) as fresh, open(os.path.join(CASES, name)) as kept:
                        self.assertTrue(fresh.read() == kept.read(), "%s differs from the generator" % name)


if __name__ == "__main__":
    unittest.main()
