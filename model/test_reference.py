"""Small tests of the line format, the image builder, the walk and the case files."""

import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from image import (BankRuleError, Image, LineRange, Node, NodeLine, Range, build_image,
                   region)
from reference import Record, Word, cache_misses, read_records, read_root, read_words, stream_words, walk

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
