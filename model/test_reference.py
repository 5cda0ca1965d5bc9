"""Small tests of the line format, the image builder, the walk and the case files."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from dataclasses import replace
from pathlib import Path

from image import (BankRuleError, FarRange, Image, ImageError, LineRange, Node, NodeLine, Range,
                   build_image, region)
from make_cases import LEAF_REGIONS, Case, case_leaf_miss, check_limits, check_warm_fills
from reference import (Record, Word, cache_misses, read_records, read_root, read_words, statistics,
                       stream_words, walk)

MODEL = Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"


def hand_image():
    # Node n is three lines at 0x10. Its third line holds a range whose
    # offset counts from 0x12, not from the first line.
    lines = {
        0x10: NodeLine(True, (LineRange(0x41, 0x41, True, 5),), False, 0x11),
        0x11: NodeLine(True, (LineRange(0x42, 0x42, False, 7),), False, 0x12),
        0x12: NodeLine(False, (LineRange(0x43, 0x43, True, 3),), False, 0x15),
        0x15: NodeLine(False, (), False, 0x10),
        0x18: NodeLine(False, (), True, 0x15),
    }
    return Image({address: line.encode() for address, line in lines.items()})


class LineFormat(unittest.TestCase):
    def test_field_positions(self):
        line = NodeLine(True, (LineRange(0xA5, 0x5A, True, -2),), True, 0xABCDEF)
        value = line.encode()
        self.assertEqual(value >> 127, 1)
        self.assertEqual((value >> 125) & 3, 1)
        self.assertEqual((value >> 124) & 1, 1)
        self.assertEqual((value >> 100) & 0xFFFFFF, 0xABCDEF)
        self.assertEqual((value >> 99) & 1, 0)
        self.assertEqual((value >> 91) & 0xFF, 0xA5)
        self.assertEqual((value >> 83) & 0xFF, 0x5A)
        self.assertEqual((value >> 82) & 1, 1)
        self.assertEqual((value >> 66) & 0xFFFF, 0xFFFE)
        self.assertEqual(value & ((1 << 66) - 1), 0)

    def test_specification_example(self):
        line = NodeLine(False, (LineRange(0x30, 0x39, False, 0x0005), LineRange(0x41, 0x5A, True, -0x41),
                                LineRange(0x61, 0x7A, False, 0x0103)), False, 0x000A43)
        self.assertEqual(line.encode(), 0x6000A431_81C80015_056BFF7E_C2F40103)
        self.assertEqual([line.target(0x000A42, item) for item in line.ranges], [0x000A47, 0x000A01, 0x000B45])

    def test_round_trip(self):
        line = NodeLine(False, (LineRange(0, 9, False, 32767), LineRange(10, 10, True, -32768),
                                LineRange(255, 255, False, 1)), False, 0x000123)
        self.assertEqual(NodeLine.decode(line.encode()), line)

    def test_target_wraps(self):
        line = NodeLine(False, (LineRange(0, 255, False, 0x301),), False, 0)
        self.assertEqual(line.target(0xFFFF00, line.ranges[0]), 0x000201)


def example_far_line():
    return NodeLine(False, (FarRange(0x61, 0x61, False, 0x00000B), FarRange(0x62, 0x62, True, 0x001389)),
                    False, 0x061A81, True)


def mixed_image():
    # Node p at 0x20 is a format-1 line continued by a format-0 line, node q
    # at 0x30 the other way round. Nodes at 0x0F4240 and 0x0F4241 are far
    # from both.
    lines = {
        0x20: NodeLine(True, (FarRange(0x41, 0x41, True, 0x0F4241),), True, 0x21, True),
        0x21: NodeLine(False, (LineRange(0x42, 0x42, True, 0x0F),), False, 0x0F4240),
        0x30: NodeLine(True, (LineRange(0x43, 0x43, False, -0x1D),), True, 0x31),
        0x31: NodeLine(False, (FarRange(0x44, 0x44, True, 0x0F4240), FarRange(0x45, 0x45, False, 0x20)),
                       True, 0x0F4240, True),
        0x13: NodeLine(False, (), False, 0x20),
        0x0F4240: NodeLine(False, (FarRange(0x47, 0x47, True, 0x13),), False, 0x0F4241, True),
        0x0F4241: NodeLine(False, (FarRange(0x46, 0x46, True, 0x30),), True, 0x20, True),
    }
    return Image({address: line.encode() for address, line in lines.items()})


class FarLineFormat(unittest.TestCase):
    def test_field_positions(self):
        line = NodeLine(True, (FarRange(0xA5, 0x5A, True, 0xABCDEF), FarRange(0x3C, 0xC3, False, 0x123457)),
                        True, 0x654321, True)
        value = line.encode()
        self.assertEqual(value >> 127, 1)
        self.assertEqual((value >> 125) & 3, 2)
        self.assertEqual((value >> 124) & 1, 1)
        self.assertEqual((value >> 100) & 0xFFFFFF, 0x654321)
        self.assertEqual((value >> 99) & 1, 1)
        self.assertEqual((value >> 91) & 0xFF, 0xA5)
        self.assertEqual((value >> 83) & 0xFF, 0x5A)
        self.assertEqual((value >> 82) & 1, 1)
        self.assertEqual((value >> 58) & 0xFFFFFF, 0xABCDEF)
        self.assertEqual((value >> 50) & 0xFF, 0x3C)
        self.assertEqual((value >> 42) & 0xFF, 0xC3)
        self.assertEqual((value >> 41) & 1, 0)
        self.assertEqual((value >> 17) & 0xFFFFFF, 0x123457)
        self.assertEqual(value & 0x1FFFF, 0)

    def test_specification_example(self):
        self.assertEqual(example_far_line().encode(), 0x4061A81B_0B080000_2D898A00_27120000)

    def test_decode_specification_example(self):
        line = NodeLine.decode(0x4061A81B_0B080000_2D898A00_27120000)
        self.assertTrue(line.far)
        self.assertFalse(line.cont)
        self.assertEqual(line.count, 2)
        self.assertEqual((line.default_match, line.default_next), (False, 0x061A81))
        self.assertEqual([(item.lo, item.hi, item.match) for item in line.ranges],
                         [(0x61, 0x61, False), (0x62, 0x62, True)])
        self.assertEqual([line.target(0x0DBBA0, item) for item in line.ranges], [0x00000B, 0x001389])

    def test_walk_specification_example(self):
        lines = {0x0DBBA0: example_far_line()}
        lines.update({address: NodeLine(False, (), False, 0x0DBBA0) for address in (0x00000B, 0x001389, 0x061A81)})
        image = Image({address: line.encode() for address, line in lines.items()})
        image.check()
        result = walk(image, 0x0DBBA0, [Word(0, True, b"a" + bytes(7) + b"b" + bytes(6) + b"c")])
        self.assertEqual(result.traces[0][:4], [0x0DBBA0, 0x00000B, 0x0DBBA0, 0x061A81])
        self.assertEqual(result.traces[0][8:10], [0x0DBBA0, 0x001389])
        self.assertEqual(result.records, [Record(0, 8, 0x001389)])

    def test_round_trip(self):
        for count in range(3):
            ranges = (FarRange(0, 9, False, 0xFFFFFF), FarRange(255, 255, True, 0))[:count]
            line = NodeLine(count == 1, ranges, count == 2, 0x000123, True)
            value = line.encode()
            decoded = NodeLine.decode(value)
            self.assertEqual(replace(decoded, unused=()), line)
            self.assertEqual(decoded.encode(), value)

    def test_count_zero(self):
        line = NodeLine.decode(NodeLine(False, (), True, 0x000301, True).encode())
        self.assertEqual((line.far, line.count, line.ranges), (True, 0, ()))
        self.assertEqual(len(line.unused), 2)

    def test_count_three_reads_as_two(self):
        value = example_far_line().encode() | (3 << 125)
        line = NodeLine.decode(value)
        self.assertEqual(line.count, 3)
        self.assertEqual(line.ranges, example_far_line().ranges)

    def test_format_zero_unchanged(self):
        value = NodeLine(False, (LineRange(0x61, 0x61, True, 3),) * 3, False, 0x000A43).encode()
        line = NodeLine.decode(value)
        self.assertFalse(line.far)
        self.assertEqual(line.target(0x000A42, line.ranges[2]), 0x000A45)

    def test_encoder_refuses_three_ranges(self):
        with self.assertRaises(ImageError):
            NodeLine(False, (FarRange(0, 0, False, 1),) * 3, False, 1, True).encode()


class FarImageCheck(unittest.TestCase):
    def test_mixed_walk(self):
        image = mixed_image()
        image.check()
        words = [Word(0, True, b"AxB"), Word(1, True, b"BzE"), Word(2, True, b"BDG"), Word(3, True, b"BEC"),
                 Word(4, True, b"BCx")]
        result = walk(image, 0x20, words)
        self.assertEqual(result.traces, {
            0: [0x20, 0x0F4241, 0x20, 0x21],
            1: [0x20, 0x21, 0x30, 0x31, 0x0F4240],
            2: [0x20, 0x21, 0x30, 0x31, 0x0F4240],
            3: [0x20, 0x21, 0x30, 0x31, 0x20, 0x21],
            4: [0x20, 0x21, 0x30, 0x13],
        })
        self.assertEqual(result.records, [
            Record(0, 0, 0x0F4241), Record(0, 1, 0x20), Record(0, 2, 0x30),
            Record(1, 0, 0x30), Record(1, 1, 0x0F4240),
            Record(2, 0, 0x30), Record(2, 1, 0x0F4240), Record(2, 2, 0x13),
            Record(3, 0, 0x30),
            Record(4, 0, 0x30),
        ])

    def test_count_three_is_rejected(self):
        image = mixed_image()
        image.lines[0x31] |= 3 << 125
        with self.assertRaisesRegex(ImageError, "count 3 on a format-1 line"):
            image.check()

    def test_low_bits_are_rejected(self):
        image = mixed_image()
        image.lines[0x31] |= 1 << 16
        self.assertEqual(image.line(0x31).ranges, mixed_image().line(0x31).ranges)
        with self.assertRaisesRegex(ImageError, "bits 16:0"):
            image.check()

    def test_unused_slot_is_rejected(self):
        image = mixed_image()
        image.lines[0x0F4241] |= 1 << 17
        with self.assertRaisesRegex(ImageError, "range slot at or above the count"):
            image.check()

    def test_absolute_target_in_own_bank_is_rejected(self):
        image = mixed_image()
        line = NodeLine.decode(image.lines[0x31])
        image.lines[0x31] = NodeLine(False, (line.ranges[0], FarRange(0x45, 0x45, False, 0x21)), True,
                                     0x0F4240, True).encode()
        with self.assertRaisesRegex(BankRuleError, "range 1 target 000021 is in bank 1 as well"):
            image.check()

    def test_absolute_target_missing_is_rejected(self):
        image = mixed_image()
        image.lines[0x20] = NodeLine(True, (FarRange(0x41, 0x41, True, 0x0F4243),), True, 0x21, True).encode()
        with self.assertRaisesRegex(ImageError, "0f4243 is not in the image"):
            image.check()


class Walk(unittest.TestCase):
    def test_hand_example(self):
        image = hand_image()
        image.check()
        words = [Word(0, True, b"CxBzzq"), Word(1, False, b"A" + b"x" * 15), Word(0, True, b""),
                 Word(0, True, b"A"), Word(1, True, b"A")]
        result = walk(image, 0x10, words)
        self.assertEqual(result.records, [
            Record(0, 0, 0x15), Record(0, 3, 0x15),
            Record(1, 0, 0x15),
            Record(0, 0, 0x15),
            Record(1, 16, 0x15),
        ])
        self.assertEqual(result.traces[0], [0x10, 0x11, 0x12, 0x15, 0x10, 0x11, 0x18, 0x15,
                                            0x10, 0x11, 0x12, 0x10])
        self.assertEqual(result.bytes, 24)

    def test_stream_words(self):
        self.assertEqual([len(word.data) for word in stream_words(3, bytes(17))], [16, 1])
        self.assertEqual([(len(word.data), word.last) for word in stream_words(3, bytes(16))],
                         [(16, False), (0, True)])
        self.assertEqual([(len(word.data), word.last) for word in stream_words(3, bytes(16), True)],
                         [(16, True)])
        self.assertEqual([(len(word.data), word.last) for word in stream_words(3, b"")], [(0, True)])

    def test_word_hex(self):
        word = Word(0x2A, True, bytes([0x11, 0x22, 0x33]))
        self.assertEqual(word.to_hex(), "2a 1 03 " + "0" * 26 + "332211")
        self.assertEqual(Word.from_hex(word.to_hex()), word)


class Builder(unittest.TestCase):
    def test_self_loop_gets_two_copies(self):
        nodes = [Node("loop", [Range(0x30, 0x39, "loop", True)], "loop")]
        layout = build_image(nodes, "loop", 0x200, {"hot": region(range(1, 2), range(4))})
        self.assertEqual(sorted(layout.places.values()), [0x200, 0x201])

    def test_bad_image_is_rejected(self):
        image = Image.read_hex(CASES / "bad_image" / "image.hex")
        with self.assertRaisesRegex(BankRuleError, "breaks the bank rule"):
            image.check()

    def test_good_image_passes(self):
        Image.read_hex(CASES / "workload" / "image.hex").check()

    def test_fixed_place_in_wrong_bank(self):
        nodes = [Node("a", [], "b"), Node("b", [], "a")]
        with self.assertRaises(BankRuleError):
            build_image(nodes, "a", 0x200, {}, {("b", 1): 0x400})

    def test_command_line_rejects_bad_image(self):
        run = subprocess.run([sys.executable, str(MODEL / "image.py"), str(CASES / "bad_image" / "image.hex")],
                             capture_output=True, text=True)
        self.assertEqual(run.returncode, 1)
        self.assertIn("breaks the bank rule", run.stderr)


class FarBuilder(unittest.TestCase):
    regions = {"near": region(range(1, 2), range(256)), "far": region(range(1000, 1001), range(256))}

    def formats(self, layout, name, parity=0):
        start = layout.places[(name, parity)]
        formats = []
        while True:
            line = layout.image.line(start + len(formats))
            formats.append(line.line_format)
            if not line.cont:
                return formats

    def test_far_target_takes_format_one(self):
        nodes = [Node("a", [Range(0x00, 0x0F, "f", True), Range(0x10, 0x1F, "b")], "b", region="near"),
                 Node("b", [Range(0x00, 0x0F, "a")], "a", region="near"),
                 Node("f", [Range(0x00, 0xFF, "b")], "b", region="far")]
        layout = build_image(nodes, "a", 0x200, self.regions)
        self.assertEqual(self.formats(layout, "a"), [1])
        self.assertEqual(self.formats(layout, "b", 1), [0])
        self.assertEqual(self.formats(layout, "f", 1), [1])
        line = layout.image.line(0x200)
        self.assertEqual(line.ranges[0].next, layout.places[("f", 1)])
        self.assertEqual(line.ranges[1].next, layout.places[("b", 1)])

    def test_three_far_ranges_are_split(self):
        nodes = [Node("a", [Range(0, 9, "f"), Range(10, 19, "f", True), Range(20, 29, "f")], "a", region="near"),
                 Node("f", [], "a", region="far")]
        layout = build_image(nodes, "a", 0x200, self.regions)
        self.assertEqual(self.formats(layout, "a"), [1, 1])
        self.assertEqual([len(layout.image.line(0x200 + index).ranges) for index in range(2)], [2, 1])

    def test_split_mixes_formats(self):
        nodes = [Node("a", [Range(0, 9, "f"), Range(10, 19, "b"), Range(20, 29, "b"), Range(30, 39, "b"),
                            Range(40, 49, "f")], "a", region="near", per_line=(1, 3, 1)),
                 Node("b", [], "a", region="near"), Node("f", [], "a", region="far")]
        layout = build_image(nodes, "a", 0x200, self.regions)
        self.assertEqual(self.formats(layout, "a"), [1, 0, 1])

    def test_explicit_format_one_for_near_targets(self):
        nodes = [Node("a", [Range(0, 9, "b"), Range(10, 19, "b"), Range(20, 29, "b")], "b", region="near",
                      formats=(1, 0)),
                 Node("b", [], "a", region="near")]
        layout = build_image(nodes, "a", 0x200, self.regions)
        self.assertEqual(self.formats(layout, "a"), [1, 0])
        self.assertEqual([len(layout.image.line(0x200 + index).ranges) for index in range(2)], [2, 1])

    def test_explicit_format_one_with_three_ranges_is_rejected(self):
        nodes = [Node("a", [Range(0, 9, "b"), Range(10, 19, "b"), Range(20, 29, "b")], "b", region="near",
                      per_line=(3,), formats=(1,)),
                 Node("b", [], "a", region="near")]
        with self.assertRaisesRegex(ImageError, "format-1 line holds at most 2 ranges, not 3"):
            build_image(nodes, "a", 0x200, self.regions)

    def test_explicit_format_zero_with_far_target_is_rejected(self):
        nodes = [Node("a", [Range(0, 9, "f")], "a", region="near", formats=(0,)),
                 Node("f", [], "a", region="far")]
        with self.assertRaisesRegex(ImageError, "away from a format-0 line"):
            build_image(nodes, "a", 0x200, self.regions)

    def test_fixed_split_with_three_far_ranges_is_rejected(self):
        nodes = [Node("a", [Range(0, 9, "f"), Range(10, 19, "f"), Range(20, 29, "f")], "a", region="near",
                      per_line=(3,)),
                 Node("f", [], "a", region="far")]
        with self.assertRaisesRegex(ImageError, "needs format 1"):
            build_image(nodes, "a", 0x200, self.regions)

    def test_builder_writes_specification_example(self):
        nodes = [Node("x", [Range(0x61, 0x61, "a"), Range(0x62, 0x62, "b", True)], "c", region="near"),
                 Node("a", [], "x"), Node("b", [], "x"), Node("c", [], "x")]
        fixed = {("a", 1): 0x00000B, ("b", 1): 0x001389, ("c", 1): 0x061A81}
        layout = build_image(nodes, "x", 0x0DBBA0, {}, fixed)
        self.assertEqual(layout.image.lines[0x0DBBA0], 0x4061A81B_0B080000_2D898A00_27120000)

    def test_far_case_uses_both_formats(self):
        image = Image.read_hex(CASES / "far_targets" / "image.hex")
        image.check()
        lines = {address: image.line(address) for address in image.lines}
        self.assertEqual(lines[0x0DBBA0], example_far_line())
        pairs = {(lines[address].line_format, lines[address + 1].line_format)
                 for address in lines if lines[address].cont}
        self.assertTrue({(0, 1), (1, 0)} <= pairs)
        self.assertTrue(any(address < 0x1000 for address in lines))
        self.assertTrue(any(390_000 < address < 410_000 for address in lines))
        self.assertTrue(any(890_000 < address < 910_000 for address in lines))


class CacheModel(unittest.TestCase):
    def test_three_tags_in_one_set(self):
        a, b, c = ((tag << 9) | (5 << 1) for tag in (1, 2, 3))
        other_bank = a | 1
        flags = cache_misses([a, b, a, c, b, other_bank, a])
        self.assertEqual(flags, [True, True, False, True, True, True, True])


class CaseFiles(unittest.TestCase):
    def test_committed_expected_follows_from_files(self):
        folders = [folder for folder in sorted(CASES.iterdir()) if (folder / "words.hex").exists()]
        self.assertTrue(folders)
        for folder in folders:
            image = Image.read_hex(folder / "image.hex")
            root = read_root(folder / "config.hex")
            for words, expected in (("words.hex", "expected.hex"), ("words2.hex", "expected2.hex")):
                if (folder / words).exists():
                    result = walk(image, root, read_words(folder / words))
                    self.assertEqual(result.records, read_records(folder / expected), f"{folder.name}/{expected}")

    def test_miss_limits_reject_refilled_lines(self):
        folder = CASES / "bad_miss"
        image = Image.read_hex(folder / "image.hex")
        result = walk(image, read_root(folder / "config.hex"), read_words(folder / "words.hex"))
        figures = statistics(image, result)
        for limits, message in (({"all_hits": True}, "missed after their first touch"),
                                ({"fill_rate": (0.049, 0.051)}, "predicted fill rate")):
            with self.assertRaisesRegex(AssertionError, message):
                check_limits(Case("bad_miss", None, [], limits), image, result, figures)

    def test_warm_fills_reject_leaves_on_dispatch_sets(self):
        regions = dict(LEAF_REGIONS, leaf=region(range(3, 8), range(0, 185)))
        case = case_leaf_miss(regions)
        results = [walk(case.layout.image, case.layout.root, phase.words) for phase in case.phases]
        with self.assertRaisesRegex(AssertionError, "[1-9][0-9]* of them walked before"):
            check_warm_fills(case, results)

    def test_check_cases_sees_a_changed_file(self):
        scratch = Path(tempfile.mkdtemp(prefix="cases-"))
        try:
            subprocess.run([sys.executable, str(MODEL / "make_cases.py"), "--out", str(scratch)],
                           check=True, capture_output=True)
            expected = scratch / "workload" / "expected.hex"
            expected.write_text("".join(expected.read_text().splitlines(keepends=True)[:-1]))
            run = subprocess.run([sys.executable, str(MODEL / "make_cases.py"), "--check", "--out", str(scratch)],
                                 capture_output=True, text=True)
            self.assertEqual(run.returncode, 1)
            self.assertIn("workload/expected.hex differs", run.stderr)
        finally:
            shutil.rmtree(scratch)


if __name__ == "__main__":
    unittest.main()
