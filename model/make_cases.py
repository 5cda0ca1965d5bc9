"""Generate the testbench cases under tests/cases from fixed seeds."""

import argparse
import filecmp
import random
import shutil
import sys
import tempfile
from collections import Counter, deque
from dataclasses import dataclass, field
from pathlib import Path

from image import Image, Node, NodeLine, Range, build_image, region
from reference import cache_misses, interleave, stream_words, statistics, walk

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
GENERATOR = "model/make_cases.py"


@dataclass
class Phase:
    words: list
    suffix: str = ""


@dataclass
class Case:
    name: str
    layout: object
    phases: list
    limits: dict = field(default_factory=dict)


# Automata

def scanner(patterns, prefix="s", node_region="hot"):
    """Aho-Corasick automaton of the patterns, one node per state, the commonest target as default."""
    goto = [{}]
    accepting = [False]
    for pattern in patterns:
        state = 0
        for byte in pattern:
            if byte not in goto[state]:
                goto.append({})
                accepting.append(False)
                goto[state][byte] = len(goto) - 1
            state = goto[state][byte]
        accepting[state] = True

    delta = [[0] * 256 for _ in goto]
    failure = [0] * len(goto)
    for byte in range(256):
        delta[0][byte] = goto[0].get(byte, 0)
    queue = deque(goto[0][byte] for byte in sorted(goto[0]))
    while queue:
        state = queue.popleft()
        accepting[state] = accepting[state] or accepting[failure[state]]
        for byte in range(256):
            child = goto[state].get(byte)
            if child is None:
                delta[state][byte] = delta[failure[state]][byte]
            else:
                failure[child] = delta[failure[state]][byte]
                delta[state][byte] = child
                queue.append(child)

    nodes = []
    for state, row in enumerate(delta):
        counts = Counter(row)
        default = min(counts, key=lambda target: (-counts[target], target))
        ranges = []
        start = 0
        for byte in range(1, 257):
            if byte == 256 or row[byte] != row[start]:
                if row[start] != default:
                    ranges.append(Range(start, byte - 1, f"{prefix}{row[start]}", accepting[row[start]]))
                start = byte
        nodes.append(Node(f"{prefix}{state}", ranges, f"{prefix}{default}", accepting[default], node_region))
    return nodes, f"{prefix}0"


def quarter_ranges(children):
    return [Range(index * 64, index * 64 + 63, child) for index, child in enumerate(children[:3])]


def miss_tree(level_regions, trigger_lo, match_every):
    """Root that scans bytes and, on a byte at or above trigger_lo, enters a 4-way tree.

    The tree has one level for each region name given, top first, and every
    leaf returns to the root. Every match_every-th leaf matches on its way back.
    """
    nodes = [Node("root", [Range(trigger_lo, 0xFF, "t")], "root")]
    level = ["t"]
    depth = len(level_regions)
    for depth_index, node_region in enumerate(level_regions):
        following = []
        for name in level:
            if depth_index == depth - 1:
                leaf = len(nodes)
                nodes.append(Node(name, [], "root", leaf % match_every == 0, node_region))
                continue
            children = [f"{name}{index}" for index in range(4)]
            nodes.append(Node(name, quarter_ranges(children), children[3], region=node_region))
            following.extend(children)
        level = following
    return nodes, "root"


def dispatch_tree(bottoms, trigger_lo, match_every):
    """Root that scans bytes and, on a byte at or above trigger_lo, enters a 4-way dispatch tree.

    The tree has bottoms nodes at its bottom level and as many 4-way nodes on
    each level above as the level below needs. A bottom node sends three
    ranges to leaves of its own and its default, with a match, to the shared
    leaf w. An inner node with fewer than four children defaults to the root.
    Every leaf returns to the root, and every match_every-th leaf matches on
    its way back. Returns the nodes, the root, and
    the path (the child taken below each level) of each leaf in order, then
    the path that ends on w below each bottom node.
    """
    depth = 1
    while 4 ** (depth - 1) < bottoms:
        depth += 1

    def name(level, index):
        return "t" if level == 0 else f"d{level}_{index}"

    def digits(index):
        return [(index >> 2 * (depth - 2 - level)) & 3 for level in range(depth - 1)]

    nodes = [Node("root", [Range(trigger_lo, 0xFF, "t")], "root", region="root"),
             Node("w", [], "root", region="root")]
    for level in range(depth - 1):
        count = ((bottoms - 1) >> 2 * (depth - 1 - level)) + 1
        below = ((bottoms - 1) >> 2 * (depth - 2 - level)) + 1
        for index in range(count):
            children = [name(level + 1, child) for child in range(4 * index, min(4 * index + 4, below))]
            default = children[3] if len(children) == 4 else "root"
            nodes.append(Node(name(level, index), quarter_ranges(children), default, region="tree"))
    leaf_paths = []
    warm_paths = []
    for index in range(bottoms):
        leaves = [f"leaf{3 * index + child}" for child in range(3)]
        nodes.append(Node(name(depth - 1, index), quarter_ranges(leaves), "w", True, "tree"))
        for child, leaf in enumerate(leaves):
            nodes.append(Node(leaf, [], "root", (3 * index + child) % match_every == 0, "leaf"))
            leaf_paths.append(digits(index) + [child])
        warm_paths.append(digits(index) + [3])
    return nodes, "root", leaf_paths, warm_paths


# Streams

def payload(rng, length, patterns=(), gap=(64, 160)):
    data = bytearray(rng.randbytes(length))
    if patterns:
        position = rng.randint(0, gap[1])
        while position < length:
            pattern = rng.choice(patterns)
            data[position:position + len(pattern)] = pattern
            position += len(pattern) + rng.randint(*gap)
    return bytes(data[:length])


def spread_walks(rng, contexts, length, count, span, jitter=4, parity=None):
    """Start offsets of count walks into a tree, spread evenly over the offsets of the streams.

    Walk n starts on a byte of parity n % 2, or of the parity given, near the
    n-th of count evenly spaced places. The walks are dealt to the contexts in
    a shuffled order, one round at a time. Each context gets a list of (n, start).
    Without a parity, a walk clamped to the last start takes that start's
    parity, which is how the miss case was generated.
    """
    order = rng.sample(range(contexts), contexts)
    walks = [[] for _ in range(contexts)]
    last = length - span
    for index in range(count):
        place = (2 * index + 1) * (last + 1) // (2 * count) + rng.randint(-jitter, jitter)
        if parity is None:
            start = min(max(place, 0) & ~1 | index % 2, last)
        else:
            start = min(max(place, 0) & ~1 | parity, last - (last - parity) % 2)
        walks[order[index % contexts]].append((index, start))
    return walks


def tree_walks(rng, length, walks, trigger_lo):
    """Random root bytes below trigger_lo, with a walk into a miss tree at each (start, path) given.

    A path holds the child to take below each level, and the leaf's own byte is random.
    """
    data = bytearray(rng.randrange(trigger_lo) for _ in range(length))
    free = 0
    for start, path in walks:
        end = start + len(path) + 2
        if start < free or end > length:
            raise ValueError(f"a walk at byte {start} overlaps another or runs past byte {length - 1}")
        data[start] = rng.randint(trigger_lo, 0xFF)
        data[start + 1:end - 1] = bytes(64 * child + rng.randrange(64) for child in path)
        data[end - 1] = rng.randrange(256)
        free = end
    return bytes(data)


def fill_rates(image, result):
    """Fills per lookup over the whole walk and between its 20% and 80% points, from the model's cache."""
    flags = cache_misses(interleave(result.traces))
    low, high = len(flags) // 5, len(flags) * 4 // 5
    return sum(flags) / len(flags), sum(flags[low:high]) / (high - low)


def round_robin(per_context):
    queues = [deque(words) for words in per_context if words]
    order = []
    while queues:
        for queue in queues:
            order.append(queue.popleft())
        queues = [queue for queue in queues if queue]
    return order


def random_order(rng, per_context):
    queues = [deque(words) for words in per_context if words]
    order = []
    while queues:
        queue = rng.choices(queues, weights=[len(item) for item in queues])[0]
        order.append(queue.popleft())
        queues = [item for item in queues if item]
    return order


# Cases

def case_workload():
    rng = random.Random(1001)
    patterns = [b"cmd.exe", b"MZ\x90"]
    nodes, root = scanner(patterns)
    layout = build_image(nodes, root, 0x000200, {"hot": region(range(1, 2), range(256))})
    per_context = [stream_words(context, payload(rng, 160 * 16, patterns, (64, 192)), full_last=True)
                   for context in range(10)]
    return Case("workload", layout, [Phase(round_robin(per_context))],
                {"lines_per_byte": 1.0, "match_density": 1 / 8, "all_hits": True})


def case_random_bank():
    # Under the bank rule every flow alternates banks lookup by lookup, so no
    # image can give a flow a random bank. What is left random is the phase of
    # each flow against the others: twelve flows with streams of random length
    # and random ends, restarting at the root at unrelated times, and words
    # sent in a random order.
    rng = random.Random(1002)
    patterns = [b"GET /", b"\x7fELF"]
    nodes, root = scanner(patterns)
    layout = build_image(nodes, root, 0x000400, {"hot": region(range(2, 3), range(256))})
    per_context = []
    for context in range(12):
        words = []
        while len(words) < 28:
            length = rng.randint(1, 200)
            words += stream_words(context, payload(rng, length, patterns, (40, 160)), rng.random() < 0.5)
        per_context.append(words)
    return Case("random_bank", layout, [Phase(random_order(rng, per_context))],
                {"lines_per_byte": 1.0, "match_density": 1 / 8, "all_hits": True})


MISS_LEVELS = ["hot", "hot", "hot", "third", "fourth", "leaf"]
MISS_TRIGGER = 0xF6
MISS_ROOT = (1 << 9) | (212 << 1)


def miss_traffic(layout, contexts, length, count):
    """Words of count walks down the miss tree. Walk n takes leaf n // 2 of the copy of parity n % 2."""
    rng = random.Random(1003)
    depth = len(MISS_LEVELS)
    per_context = []
    for context, walks in enumerate(spread_walks(rng, contexts, length, count, depth + 1)):
        paths = [(start, [(index // 2 >> 2 * (depth - 2 - level)) & 3 for level in range(depth - 1)])
                 for index, start in walks]
        per_context.append(stream_words(context, tree_walks(rng, length, paths, MISS_TRIGGER), full_last=True))
    return round_robin(per_context)


def case_miss():
    # Every line is filled once and never evicted, so the fills are the distinct
    # lines walked, in any order of lookups. The leaves are taken in order, so
    # each inner node is first reached once every 4, 16, 64 or 256 walks of its
    # parity, and the fills are spread evenly over the run. Each level has its
    # own sets, and no set of a bank holds more than two lines that are walked.
    nodes, root = miss_tree(MISS_LEVELS, MISS_TRIGGER, match_every=8)
    regions = {"leaf": region(range(1, 8), range(0, 160)), "fourth": region(range(1, 8), range(160, 200)),
               "third": region(range(1, 7), range(200, 212)), "hot": region(range(1, 2), range(212, 256))}
    layout = build_image(nodes, root, MISS_ROOT, regions)
    contexts = 64
    length = 16 * 16

    # The bench counts fills per byte over the whole run and measures throughput
    # over its middle, so the walk count is the one that keeps both rates nearest 5%.
    # A walk fills about 4/3 lines.
    target = 0.05
    estimate = round(target * contexts * length * 3 / 4)
    best = None
    for count in range(estimate - 12, estimate + 5):
        words = miss_traffic(layout, contexts, length, count)
        rates = fill_rates(layout.image, walk(layout.image, layout.root, words))
        error = max(abs(rate - target) for rate in rates)
        if best is None or error < best[0]:
            best = (error, words)
    return Case("miss", layout, [Phase(best[1])],
                {"lines_per_byte": 1.0, "all_hits": True, "fill_rate": (0.049, 0.051), "match_density": 1 / 8})


LEAF_WALKS = 820
LEAF_ROOT = (1 << 9) | (255 << 1)
LEAF_REGIONS = {"root": region(range(1, 3), range(255, 256)), "tree": region(range(1, 3), range(0, 185)),
                "leaf": region(range(1, 13), range(185, 255))}


def case_leaf_miss(regions=LEAF_REGIONS):
    # All walks start on even bytes, so one copy of each dispatch node is walked,
    # and the warm-up walks every one of them once through the defaults of the
    # bottom nodes, never into a leaf. The dispatch nodes have sets of their own
    # with one line of each node in a bank, two to a set, so leaf fills cannot
    # evict them. Each measured walk then misses once, on a leaf of its own.
    rng = random.Random(1011)
    nodes, root, leaf_paths, warm_paths = dispatch_tree(-(-LEAF_WALKS // 3), MISS_TRIGGER, match_every=8)
    layout = build_image(nodes, root, LEAF_ROOT, regions)
    contexts = 64
    span = len(leaf_paths[0]) + 2

    # Warm-up. Two root bytes ahead of each walk, so that both copies of the root are walked.
    warm = [[] for _ in range(contexts)]
    for index, path in enumerate(warm_paths):
        walks = warm[index % contexts]
        walks.append(((span + 2) * len(walks) + 2, path))
    warm_words = round_robin([stream_words(context, tree_walks(rng, (span + 2) * len(walks), walks, MISS_TRIGGER),
                                           full_last=True)
                              for context, walks in enumerate(warm)])

    # Measured phase: walk n takes leaf n. A leaf is looked up seven bytes into
    # its walk, so the fills fall on bytes 7 to 255 of the streams, and the
    # middle of the run has about 5.14% of its bytes missing against 5.00% overall.
    length = 16 * 16
    per_context = []
    for context, walks in enumerate(spread_walks(rng, contexts, length, LEAF_WALKS, span, parity=0)):
        paths = [(start, leaf_paths[index]) for index, start in walks]
        per_context.append(stream_words(context, tree_walks(rng, length, paths, MISS_TRIGGER), full_last=True))
    return Case("leaf_miss", layout, [Phase(warm_words), Phase(round_robin(per_context), "2")],
                {"lines_per_byte": 1.0, "all_hits": True, "match_density": 1 / 8,
                 "warm_fills": LEAF_WALKS, "warm_fill_rate": (0.049, 0.052)})


def case_table_full():
    rng = random.Random(1004)
    chain = 8
    nodes = [Node("s", [Range(0x55, 0x55, "s", True)], "s")]
    paths = {}
    level = [("r", "")]
    for depth in range(3):
        following = []
        for name, path in level:
            children = [(f"l{path}{index}", path + str(index)) for index in range(4)]
            nodes.append(Node(name, quarter_ranges([child for child, _ in children]), children[3][0]))
            following.extend(children)
        level = following
    for index, (name, path) in enumerate(level):
        paths[index] = path
        steps = [f"c{index}_{step}" for step in range(chain)]
        nodes.append(Node(name, [], steps[0], region="cold"))
        for step, step_name in enumerate(steps):
            following = steps[step + 1] if step + 1 < chain else "s"
            nodes.append(Node(step_name, [], following, step + 1 == chain, "cold"))
    regions = {"hot": region(range(1, 2), range(0, 64)), "cold": region(range(2, 8), range(64, 256))}
    layout = build_image(nodes, "r", 0x000200, regions)

    # Contexts 48 to 63 repeat the paths of 0 to 15, so their misses merge.
    per_context = []
    for context in range(64):
        path = paths[context % 48]
        steer = bytes(int(digit) * 64 + rng.randint(0, 63) for digit in path)
        per_context.append(stream_words(context, steer + payload(rng, 64 - len(steer)), full_last=True))

    # The second phase walks each context alone down its own leaf, so that every
    # context misses on both banks with no other flow on the same lines.
    alone = []
    for context in range(64):
        steer = bytes(int(digit) * 64 + rng.randint(0, 63) for digit in paths[context])
        alone += stream_words(context, steer + payload(rng, 16 - len(steer)), full_last=True)
    return Case("table_full", layout, [Phase(round_robin(per_context)), Phase(alone, "2")],
                {"match_density": 1 / 8})


def case_wide_nodes():
    rng = random.Random(1005)
    nodes = [
        Node("r", [Range(0x00, 0x0F, "a", True), Range(0x10, 0x1F, "b"), Range(0x20, 0x2F, "w"),
                   Range(0x30, 0x3F, "r", True), Range(0x28, 0x4F, "c"), Range(0x50, 0x50, "d", True),
                   Range(0x60, 0xBF, "a", True), Range(0xC0, 0xCF, "e")], "r"),
        Node("w", [Range(0x00, 0x7F, "b"), Range(0x80, 0x80, "d", True), Range(0x90, 0x9F, "c"),
                   Range(0xF0, 0xFF, "a", True)], "r", True, per_line=(0, 3, 1)),
        Node("a", [Range(0x00, 0x3F, "r"), Range(0x40, 0x5F, "c", True), Range(0x60, 0x6F, "d"),
                   Range(0x70, 0x8F, "w", True), Range(0x90, 0x9F, "e")], "b", True),
        Node("b", [Range(0xFF, 0xFF, "w", True)], "r"),
        Node("c", [], "r", True),
        Node("d", [Range(0x00, 0x00, "r", True), Range(0x10, 0x3F, "a"), Range(0x20, 0x2F, "b", True),
                   Range(0x90, 0x80, "c", True), Range(0x40, 0x5F, "w"), Range(0x60, 0x7F, "c"),
                   Range(0x80, 0x9F, "d", True), Range(0xA0, 0xDF, "r"), Range(0x00, 0xFF, "b", True)],
             "w"),
        Node("e", [Range(0x00, 0x7F, "r", True), Range(0x80, 0xBF, "a")], "d", True),
    ]
    # Node e sits at the top of the address space, so its ranges and the
    # ranges that reach it wrap around 2^24.
    fixed = {("e", 0): 0xFFFF00, ("e", 1): 0xFFFF01}
    layout = build_image(nodes, "r", 0x000200, {"hot": region(range(1, 2), range(256))}, fixed)
    per_context = []
    for context in range(8):
        words = []
        for _ in range(3):
            words += stream_words(context, payload(rng, rng.randint(100, 400)), rng.random() < 0.5)
        per_context.append(words)
    return Case("wide_nodes", layout, [Phase(round_robin(per_context))], {"third_line": True})


def case_far_targets():
    rng = random.Random(1010)
    nodes = [
        Node("r", [Range(0x00, 0x3F, "x"), Range(0x40, 0x7F, "m", True), Range(0x80, 0x9F, "l")], "h",
             region="low"),
        Node("x", [Range(0x61, 0x61, "a"), Range(0x62, 0x62, "b", True)], "c", region="high"),
        Node("a", [Range(0x00, 0x5F, "h", True), Range(0x60, 0x9F, "l")], "r", region="low"),
        Node("b", [Range(0x00, 0x3F, "t")], "r", True, "low"),
        Node("l", [Range(0x00, 0x1F, "r"), Range(0x20, 0x3F, "a"), Range(0x40, 0x5F, "b")], "m", region="low"),
        Node("c", [Range(0x00, 0x2F, "m"), Range(0x30, 0x5F, "n", True), Range(0x60, 0x8F, "x")], "r", True,
             "mid"),
        Node("m", [Range(0x00, 0x1F, "x", True), Range(0x20, 0x3F, "r"), Range(0x40, 0x5F, "n"),
                   Range(0x60, 0x7F, "c", True), Range(0x80, 0x9F, "m")], "h", region="mid", formats=(1, 0)),
        Node("n", [Range(0x00, 0x1F, "c"), Range(0x20, 0x3F, "m"), Range(0x40, 0x4F, "n", True),
                   Range(0x50, 0x7F, "l", True), Range(0x80, 0xBF, "h")], "r", region="mid", per_line=(3, 2)),
        Node("h", [Range(0x00, 0x3F, "x"), Range(0x40, 0x5F, "t"), Range(0x60, 0x6F, "h", True)], "c",
             region="high"),
        Node("t", [Range(0x00, 0x2F, "r", True), Range(0x30, 0x5F, "n"), Range(0x60, 0x8F, "b")], "h",
             region="high"),
    ]
    # The nodes sit in three groups about 400,000 lines apart, so most lines
    # need format 1. Node x at 0x0DBBA0 and its targets are placed so that its
    # line is the format-1 example of the specification.
    fixed = {("x", 0): 0x0DBBA0, ("a", 1): 0x00000B, ("b", 1): 0x001389, ("c", 1): 0x061A81}
    regions = {"low": region(range(0, 2), range(256)), "mid": region(range(781, 782), range(256)),
               "high": region(range(1757, 1758), range(256))}
    layout = build_image(nodes, "r", 0x000010, regions, fixed)
    per_context = []
    for context in range(8):
        words = []
        for _ in range(3):
            words += stream_words(context, payload(rng, rng.randint(100, 400)), rng.random() < 0.5)
        per_context.append(words)
    return Case("far_targets", layout, [Phase(round_robin(per_context))], {"far_lines": True})


def case_backpressure():
    rng = random.Random(1006)
    nodes = [Node("h", [Range(0x00, 0x7F, "g", True)], "h"),
             Node("g", [Range(0x20, 0xDF, "h", True)], "g")]
    layout = build_image(nodes, "h", 0x000600, {"hot": region(range(3, 4), range(256))})
    lengths = {0: 96, 1: 12, 2: 12, 3: 12}
    per_context = [stream_words(context, payload(rng, words * 16), full_last=True)
                   for context, words in lengths.items()]
    return Case("backpressure", layout, [Phase(round_robin(per_context))])


def case_resets():
    rng = random.Random(1007)
    nodes, root = miss_tree(["hot", "hot", "cold", "cold"], trigger_lo=0xE0, match_every=8)
    regions = {"hot": region(range(1, 2), range(0, 128)), "cold": region(range(1, 21), range(128, 136))}
    layout = build_image(nodes, root, 0x000200, regions)
    phases = []
    for suffix, words in (("", 10), ("2", 6)):
        per_context = [stream_words(context, payload(rng, words * 16), full_last=True) for context in range(16)]
        phases.append(Phase(round_robin(per_context), suffix))
    return Case("resets", layout, phases, {"match_density": 1 / 8})


def case_collisions():
    rng = random.Random(1008)
    count = 6
    nodes = []
    fixed = {}
    for index in range(count):
        for name, other, parity in (("x", "y", 0), ("y", "x", 1)):
            targets = [f"{other}{(index + step) % count}" for step in range(1, 5)]
            nodes.append(Node(f"{name}{index}", [Range(0x00, 0x54, targets[0]), Range(0x55, 0xA9, targets[1]),
                                                 Range(0xAA, 0xAD, targets[2], True)], targets[3]))
            fixed[(f"{name}{index}", parity)] = ((index + 1) << 9) | (5 << 1) | parity
    layout = build_image(nodes, "x0", fixed[("x0", 0)], {}, fixed)
    per_context = []
    for context in range(16):
        words = []
        for _ in range(5):
            words += stream_words(context, payload(rng, rng.randint(1, 48)), rng.random() < 0.5)
        per_context.append(words)
    return Case("collisions", layout, [Phase(random_order(rng, per_context))])


def case_partial():
    rng = random.Random(1009)
    patterns = [b"ab", b"abc", b"bca", b"\x00\xff", b"zz"]
    nodes, root = scanner(patterns)
    layout = build_image(nodes, root, 0x000800, {"hot": region(range(4, 5), range(256))})
    lengths = [0, 1, 15, 16, 17, 31, 32, 33]
    per_context = []
    for context in range(6):
        words = []
        for stream in range(10):
            length = lengths[stream] if stream < len(lengths) else rng.randint(2, 80)
            data = bytearray(payload(rng, length, patterns, (0, 12)))
            # A pattern cut by the end of a stream must not match in the next one.
            if stream % 3 == 2 and length >= 2:
                data[-2:] = b"\x00a"
            elif stream % 3 == 0 and length >= 2:
                data[:2] = b"\xffb"
            words += stream_words(context, bytes(data), rng.random() < 0.5)
        per_context.append(words)

    # Context 5 goes last and alone, so its streams are sent back to back.
    order = round_robin(per_context[:5]) + per_context[5]

    # The second phase ends three streams on every context, with ending lengths
    # that step through 0 to 16 from one context to the next.
    spread = []
    for context in range(64):
        words = []
        for stream in range(3):
            rest = (3 * context + 7 * stream) % 17
            data = payload(rng, 16 * rng.randint(0, 2) + rest, patterns, (0, 12))
            words += stream_words(context, data, rest == 16)
        spread.append(words)
    return Case("partial", layout, [Phase(order), Phase(random_order(rng, spread), "2")])


CROWDED_ROOT = 0x0E0200
CROWDED_X = 0x0E0145
CROWDED_Y = (0x710 << 9) | (0x30 << 1)


def crowded_set(name, lines, per_line, contexts_per_line, y_first):
    """Flows over more lines than the two ways of a set, in both banks.

    Line Xk lies in bank 1, set 0xA2, and line Yk in bank 0, set 0x30, all within
    reach of a format-0 range from the root. Each
    defaults with a match to its partner, so a flow alternates between the two
    sets. Root byte k leads to Xk, or to Yk from byte y_first on, and is
    given to contexts_per_line contexts, each walking it and 40 bytes of 0x78.
    The root's lines are cached first by a stream of 0x10, which no range holds.
    """
    targets = [f"x{k}" if k < y_first else f"y{k}" for k in range(lines)]
    bank_zero = [k for k in range(lines) if k < y_first]
    bank_one = [k for k in range(lines) if k >= y_first]
    order = []
    for line_index, count in enumerate(per_line):
        source = bank_zero if line_index % 2 == 0 else bank_one
        order += [source.pop(0) for _ in range(count)]
    if bank_zero or bank_one:
        raise ValueError(f"{name}: the root's lines do not hold every byte")
    nodes = [Node("root", [Range(k, k, targets[k], True) for k in order], "root", per_line=per_line)]
    fixed = {}
    for k in range(lines):
        nodes.append(Node(f"x{k}", [], f"y{k}", True))
        nodes.append(Node(f"y{k}", [], f"x{k}", True))
        fixed[(f"x{k}", 1)] = CROWDED_X + (k << 9)
        fixed[(f"y{k}", 0)] = CROWDED_Y + (k << 9)
    layout = build_image(nodes, "root", CROWDED_ROOT, {}, fixed)
    warm = stream_words(0, b"\x10" * 16, full_last=True)
    per_context = [stream_words(context, bytes([context // contexts_per_line]) + b"\x78" * 40, full_last=True)
                   for context in range(lines * contexts_per_line)]
    return Case(name, layout, [Phase(warm), Phase(round_robin(per_context), "2")])


def case_crowded_set():
    # Four lines in each set, the root sending bytes 0 to 2 to X0 to X2 and byte 3 to Y3
    return crowded_set("crowded_set", 4, (2, 0, 1, 1), 4, 3)


def case_crowded_set_wide():
    # Twelve lines in each set, six flows starting in each bank
    return crowded_set("crowded_set_wide", 12, (3, 3, 3, 3), 2, 6)


def bad_image():
    nodes = [Node("h", [Range(0x00, 0x7F, "g", True)], "h"),
             Node("g", [Range(0x20, 0xDF, "h", True)], "g")]
    layout = build_image(nodes, "h", 0x000200, {"hot": region(range(1, 2), range(256))})
    image = Image(layout.image.lines)
    address = layout.root
    line = NodeLine.decode(image.lines[address])
    image.lines[address] = NodeLine(line.cont, line.ranges, line.default_match, address,
                                    unused=line.unused).encode()
    return image, address


def bad_miss():
    """The miss tree with its top levels in one set of each bank, so lines are evicted and filled again."""
    nodes, root = miss_tree(MISS_LEVELS, MISS_TRIGGER, match_every=8)
    regions = {"leaf": region(range(1, 8), range(0, 160)), "fourth": region(range(1, 8), range(160, 200)),
               "third": region(range(1, 7), range(200, 212)), "hot": region(range(1, 45), range(212, 213))}
    layout = build_image(nodes, root, MISS_ROOT, regions)
    return Case("bad_miss", layout, [Phase(miss_traffic(layout, 8, 64, 16))])


BUILDERS = [case_workload, case_random_bank, case_miss, case_table_full, case_wide_nodes,
            case_backpressure, case_resets, case_collisions, case_partial, case_far_targets,
            case_crowded_set, case_crowded_set_wide, case_leaf_miss]


# Output

def header(case, what):
    return f"generated by {GENERATOR} (case {case}): {what}"


def write_lines(path, comment, lines):
    with open(path, "w") as stream:
        stream.write(f"// {comment}\n")
        for line in lines:
            stream.write(f"{line}\n")


def check_limits(case, image, result, figures):
    limits = case.limits
    if "lines_per_byte" in limits and figures["lines_per_byte"] != limits["lines_per_byte"]:
        raise AssertionError(f"{case.name}: {figures['lines_per_byte']} lines per byte")
    if "match_density" in limits and figures["matches"] > figures["bytes"] * limits["match_density"]:
        raise AssertionError(f"{case.name}: {figures['matches']} matches in {figures['bytes']} bytes")
    if limits.get("all_hits") and figures["predicted_misses"] != figures["distinct_lines"]:
        raise AssertionError(f"{case.name}: lines are missed after their first touch")
    if "fill_rate" in limits:
        low, high = limits["fill_rate"]
        for name, rate in zip(("run", "window"), fill_rates(image, result)):
            if not low <= rate <= high:
                raise AssertionError(f"{case.name}: predicted fill rate {rate:.4f} over the {name}")
    if limits.get("third_line"):
        if not (result.resolved[(2, "range")] and result.resolved[(1, "default")]
                and result.resolved[(2, "default")]):
            raise AssertionError(f"{case.name}: wide-node events missing: {dict(result.resolved)}")
    if limits.get("far_lines"):
        events = {"format-1 range match": lambda path, kind, match: path[-1] == "1" and kind == "range" and match,
                  "format-1 default": lambda path, kind, match: path[-1] == "1" and kind == "default",
                  "format-1 line continued in format 0": lambda path, kind, match: "10" in path,
                  "format-0 line continued in format 1": lambda path, kind, match: "01" in path}
        for name, seen in events.items():
            if not any(seen(*key) for key in result.formats):
                raise AssertionError(f"{case.name}: no {name} on the walk: {dict(result.formats)}")


def check_warm_fills(case, results):
    """Fills of the last phase on the cache that the earlier phases leave, from the model's cache.

    Each must be a line of its own that no earlier phase walked, as many as
    the case gives, at the case's rate over the phase and over its window.
    Returns the stats lines.
    """
    limits = case.limits
    earlier = [address for result in results[:-1] for address in interleave(result.traces)]
    last = list(interleave(results[-1].traces))
    flags = cache_misses(earlier + last)[len(earlier):]
    fills = [address for address, flag in zip(last, flags) if flag]
    refilled = set(fills) & set(earlier)
    if len(fills) != limits["warm_fills"] or len(set(fills)) != len(fills) or refilled:
        raise AssertionError(f"{case.name}: {len(fills)} fills after the warm-up, {len(set(fills))} lines, "
                             f"{len(refilled)} of them walked before; expected {limits['warm_fills']} new lines")
    low, high = limits["warm_fill_rate"]
    window = flags[len(flags) // 5:len(flags) * 4 // 5]
    rates = {"run": sum(flags) / len(flags), "window": sum(window) / len(window)}
    for name, rate in rates.items():
        if not low <= rate <= high:
            raise AssertionError(f"{case.name}: predicted fill rate {rate:.4f} after the warm-up over the {name}")
    return [f"fills_after_warm {len(fills)}", f"fill_rate_after_warm {rates['run']:.4f}",
            f"window_fill_rate_after_warm {rates['window']:.4f}"]


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    layout = case.layout
    layout.image.write_hex(folder / "image.hex", header(case.name, "node image, address and 128-bit line"))
    write_lines(folder / "config.hex", header(case.name, "ROOT_NODE"), [f"{layout.root:06x}"])
    summary = {}
    stats = []
    results = []
    for phase in case.phases:
        result = walk(layout.image, layout.root, phase.words)
        results.append(result)
        figures = statistics(layout.image, result)
        check_limits(case, layout.image, result, figures)
        stage = f"phase {phase.suffix}, " if phase.suffix else ""
        write_lines(folder / f"words{phase.suffix}.hex",
                    header(case.name, f"{stage}words in send order, context last count data"),
                    [word.to_hex() for word in phase.words])
        write_lines(folder / f"expected{phase.suffix}.hex",
                    header(case.name, f"{stage}match records, context offset node"),
                    [record.to_hex() for record in result.records])
        prefix = f"phase{phase.suffix}_" if phase.suffix else ""
        stats += [f"{prefix}{key} {value}" for key, value in figures.items()]
        if case.name == "wide_nodes":
            stats += [f"resolved_line{depth + 1}_{kind} {count}"
                      for (depth, kind), count in sorted(result.resolved.items())]
        if case.name == "far_targets":
            stats += [f"resolved_formats{path}_{kind}{'_match' if match else ''} {count}"
                      for (path, kind, match), count in sorted(result.formats.items())]
        summary[case.name + (f" ({phase.suffix})" if phase.suffix else "")] = figures
    if "warm_fills" in case.limits:
        stats += check_warm_fills(case, results)
    write_lines(folder / "stats.txt", header(case.name, "reference model statistics"), stats)
    return summary


def generate(root):
    summary = {}
    for builder in BUILDERS:
        case = builder()
        summary.update(write_case(case, root / case.name))
    write_case(bad_miss(), root / "bad_miss")
    image, address = bad_image()
    folder = root / "bad_image"
    folder.mkdir(parents=True, exist_ok=True)
    image.write_hex(folder / "image.hex",
                    header("bad_image", f"breaks the bank rule on purpose, line {address:06x} defaults to itself"))
    return summary


def compare(fresh, committed):
    problems = []
    for folder in sorted(path for path in fresh.iterdir() if path.is_dir()):
        other = committed / folder.name
        if not other.is_dir():
            problems.append(f"{folder.name}/ is missing")
            continue
        names = sorted({path.name for path in folder.iterdir()} | {path.name for path in other.iterdir()})
        for name in names:
            if not (folder / name).exists():
                problems.append(f"{folder.name}/{name} is not generated")
            elif not (other / name).exists():
                problems.append(f"{folder.name}/{name} is missing")
            elif not filecmp.cmp(folder / name, other / name, shallow=False):
                problems.append(f"{folder.name}/{name} differs from a fresh generation")
    return problems


def print_summary(summary):
    columns = ["contexts", "bytes", "lookups", "lines_per_byte", "matches", "image_lines",
               "distinct_lines", "predicted_misses", "predicted_miss_rate", "predicted_late_miss_rate"]
    print(f"{'case':<14}" + "".join(f"{column:>{len(column) + 2}}" for column in columns))
    for name, figures in summary.items():
        print(f"{name:<14}" + "".join(f"{figures[column]:>{len(column) + 2}}" for column in columns))


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--out", type=Path, default=CASES, help="folder to write the cases into")
    parser.add_argument("--check", action="store_true",
                        help="generate into a scratch folder and compare with --out instead of writing")
    arguments = parser.parse_args()
    if not arguments.check:
        print_summary(generate(arguments.out))
        return 0
    scratch = Path(tempfile.mkdtemp(prefix="cases-"))
    try:
        generate(scratch)
        problems = compare(scratch, arguments.out)
    finally:
        shutil.rmtree(scratch)
    for problem in problems:
        print(f"check-cases: {problem}", file=sys.stderr)
    if problems:
        return 1
    print(f"check-cases: {arguments.out} equals a fresh generation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
