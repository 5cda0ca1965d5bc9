"""Node line format, automaton image layout and the bank rule check."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

ADDRESS_BITS = 24
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
RANGES_PER_LINE = 3
OFFSET_MIN = -(1 << 15)
OFFSET_MAX = (1 << 15) - 1

# Line fields
CONTINUE_BIT = 127
COUNT_LSB = 125
DEFAULT_MATCH_BIT = 124
DEFAULT_NEXT_LSB = 100
SPARE_BIT = 99
RANGE_WIDTH = 33
RANGE_LSBS = (66, 33, 0)

class ImageError(Exception):
    pass


class BankRuleError(ImageError):
    pass


def bank(address):
    return address & 1


def cache_set(address):
    return (address >> 1) & 0xFF


def cache_tag(address):
    return (address >> 9) & 0x7FFF


@dataclass(frozen=True)
class LineRange:
    lo: int
    hi: int
    match: bool
    offset: int

    def holds(self, byte):
        return self.lo <= byte <= self.hi


@dataclass(frozen=True)
class NodeLine:
    cont: bool
    ranges: tuple
    default_match: bool
    default_next: int
    spare: int = 0
    unused: tuple = ()

    def target(self, address, line_range):
        return (address + line_range.offset) & ADDRESS_MASK

    def encode(self):
        if len(self.ranges) > RANGES_PER_LINE:
            raise ImageError(f"{len(self.ranges)} ranges on one line")
        value = int(self.cont) << CONTINUE_BIT
        value |= len(self.ranges) << COUNT_LSB
        value |= int(self.default_match) << DEFAULT_MATCH_BIT
        value |= (self.default_next & ADDRESS_MASK) << DEFAULT_NEXT_LSB
        value |= (self.spare & 1) << SPARE_BIT
        slots = list(self.ranges) + list(self.unused)
        for lsb, item in zip(RANGE_LSBS, slots):
            value |= encode_range(item) << lsb
        return value

    @staticmethod
    def decode(value):
        count = (value >> COUNT_LSB) & 3
        slots = [decode_range((value >> lsb) & ((1 << RANGE_WIDTH) - 1)) for lsb in RANGE_LSBS]
        return NodeLine(
            cont=bool((value >> CONTINUE_BIT) & 1),
            ranges=tuple(slots[:count]),
            default_match=bool((value >> DEFAULT_MATCH_BIT) & 1),
            default_next=(value >> DEFAULT_NEXT_LSB) & ADDRESS_MASK,
            spare=(value >> SPARE_BIT) & 1,
            unused=tuple(slots[count:]),
        )


def encode_range(item):
    if isinstance(item, tuple):
        item = LineRange(*item)
    if not (0 <= item.lo <= 0xFF and 0 <= item.hi <= 0xFF):
        raise ImageError(f"range bound out of 0..255: {item}")
    if not OFFSET_MIN <= item.offset <= OFFSET_MAX:
        raise ImageError(f"range offset {item.offset} does not fit 16 bits")
    return (item.lo << 25) | (item.hi << 17) | (int(item.match) << 16) | (item.offset & 0xFFFF)


def decode_range(value):
    offset = value & 0xFFFF
    if offset & 0x8000:
        offset -= 0x10000
    return LineRange(lo=(value >> 25) & 0xFF, hi=(value >> 17) & 0xFF,
                     match=bool((value >> 16) & 1), offset=offset)


def signed_distance(source, target):
    return ((target - source + (1 << 23)) & ADDRESS_MASK) - (1 << 23)


class Image:
    def __init__(self, lines=None):
        self.lines = dict(lines or {})

    def __len__(self):
        return len(self.lines)

    def line(self, address):
        try:
            return NodeLine.decode(self.lines[address])
        except KeyError:
            raise ImageError(f"no node line at {address:06x}") from None

    def named_targets(self, address):
        """Every address that the line at address names, with a label for messages."""
        line = self.line(address)
        targets = []
        for index, line_range in enumerate(line.ranges):
            targets.append((f"range {index} target", line.target(address, line_range)))
        targets.append(("default target", line.default_next))
        if line.cont:
            targets.append(("continuation line", (address + 1) & ADDRESS_MASK))
        return targets

    def check(self):
        for address in sorted(self.lines):
            if not 0 <= address <= ADDRESS_MASK:
                raise ImageError(f"line address {address:x} is outside 24 bits")
            line = self.line(address)
            if line.spare:
                raise ImageError(f"line {address:06x}: spare bit 99 is set")
            if any(encode_range(item) for item in line.unused):
                raise ImageError(f"line {address:06x}: a range slot at or above the count is not 0")
            for label, target in self.named_targets(address):
                if bank(target) == bank(address):
                    raise BankRuleError(
                        f"line {address:06x} breaks the bank rule: "
                        f"{label} {target:06x} is in bank {bank(target)} as well")
                if target not in self.lines:
                    raise ImageError(f"line {address:06x}: {label} {target:06x} is not in the image")

    def write_hex(self, path, comment):
        with open(path, "w") as stream:
            stream.write(f"// {comment}\n")
            for address in sorted(self.lines):
                stream.write(f"{address:06x} {self.lines[address]:032x}\n")

    @classmethod
    def read_hex(cls, path):
        lines = {}
        for number, text in enumerate(Path(path).read_text().splitlines(), 1):
            if text.startswith("//") or not text.strip():
                continue
            fields = text.split()
            if len(fields) != 2 or len(fields[0]) != 6 or len(fields[1]) != 32:
                raise ImageError(f"{path}:{number}: cannot parse '{text}'")
            address = int(fields[0], 16)
            if address in lines:
                raise ImageError(f"{path}:{number}: line {address:06x} given twice")
            lines[address] = int(fields[1], 16)
        return cls(lines)


# Automaton description

@dataclass
class Range:
    lo: int
    hi: int
    target: str
    match: bool = False


@dataclass
class Node:
    name: str
    ranges: list
    default: str
    default_match: bool = False
    region: str = "hot"
    per_line: tuple = None

    def line_split(self):
        if self.per_line is not None:
            if sum(self.per_line) != len(self.ranges) or max(self.per_line) > RANGES_PER_LINE:
                raise ImageError(f"node {self.name}: line split {self.per_line} does not fit its ranges")
            return list(self.per_line)
        split = [RANGES_PER_LINE] * (len(self.ranges) // RANGES_PER_LINE)
        if len(self.ranges) % RANGES_PER_LINE or not split:
            split.append(len(self.ranges) % RANGES_PER_LINE)
        return split


def region(tags, sets, banks=(0, 1)):
    return sorted((tag << 9) | (set_index << 1) | bank_index
                  for tag in tags for set_index in sets for bank_index in banks)


class Allocator:
    def __init__(self, addresses):
        self.addresses = list(addresses)
        self.free = set(self.addresses)
        self.cursor = 0

    def take(self, parity, length):
        while self.cursor < len(self.addresses) and self.addresses[self.cursor] not in self.free:
            self.cursor += 1
        for index in range(self.cursor, len(self.addresses) - length + 1):
            start = self.addresses[index]
            if start & 1 != parity:
                continue
            run = self.addresses[index:index + length]
            if run == list(range(start, start + length)) and all(item in self.free for item in run):
                self.free.difference_update(run)
                return start
        raise ImageError(f"region is full: no room for {length} lines at parity {parity}")

    def reserve(self, start, length):
        self.free.difference_update(range(start, start + length))


@dataclass
class Layout:
    image: Image
    root: int
    places: dict = field(default_factory=dict)
    names: dict = field(default_factory=dict)


def build_image(nodes, root, root_address, regions, fixed=None):
    """Place a copy of each node for each bank parity that reaches it, and encode the lines.

    A line's targets are all taken in the other bank, so a node reached from
    lines of both banks gets two copies. Fixed places win over the regions.
    """
    by_name = {node.name: node for node in nodes}
    fixed = dict(fixed or {})
    fixed[(root, root_address & 1)] = root_address
    allocators = {name: Allocator(addresses) for name, addresses in regions.items()}
    occupied = {}
    places = {}
    queue = deque()

    def place(name, parity):
        key = (name, parity)
        if key in places:
            return places[key]
        if name not in by_name:
            raise ImageError(f"node {name} is named but not defined")
        node = by_name[name]
        length = len(node.line_split())
        if key in fixed:
            start = fixed[key]
            if start & 1 != parity:
                raise BankRuleError(f"node {name} is fixed at {start:06x}, which is not in bank {parity}")
            for allocator in allocators.values():
                allocator.reserve(start, length)
        else:
            if node.region not in allocators:
                raise ImageError(f"node {name} needs region {node.region}, which is not given")
            start = allocators[node.region].take(parity, length)
        for line_address in range(start, start + length):
            if line_address in occupied:
                raise ImageError(f"node {name} at {start:06x} overlaps {occupied[line_address]}")
            occupied[line_address] = name
        places[key] = start
        queue.append(key)
        return start

    place(root, root_address & 1)
    encoded = {}
    while queue:
        name, parity = queue.popleft()
        node = by_name[name]
        start = places[(name, parity)]
        split = node.line_split()
        first = 0
        for index, count in enumerate(split):
            address = (start + index) & ADDRESS_MASK
            other = (parity ^ index ^ 1) & 1
            ranges = []
            for item in node.ranges[first:first + count]:
                target = place(item.target, other)
                offset = signed_distance(address, target)
                if not OFFSET_MIN <= offset <= OFFSET_MAX:
                    raise ImageError(f"node {name}: target {item.target} is {offset} lines away")
                ranges.append(LineRange(item.lo, item.hi, item.match, offset))
            first += count
            last = index == len(split) - 1
            if last:
                line = NodeLine(False, tuple(ranges), node.default_match, place(node.default, other))
            else:
                # The default of a continuation line is never taken. It names
                # the next line and matches, so taking it by mistake is seen.
                line = NodeLine(True, tuple(ranges), True, (address + 1) & ADDRESS_MASK)
            encoded[address] = line.encode()

    image = Image(encoded)
    image.check()
    names = {address: name for (name, parity), address in places.items()}
    return Layout(image=image, root=root_address, places=places, names=names)


def main():
    parser = argparse.ArgumentParser(description="Check a node image against the line format and the bank rule.")
    parser.add_argument("image", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.image:
        try:
            image = Image.read_hex(path)
            if not image.lines:
                raise ImageError("no node lines")
            image.check()
            print(f"{path}: {len(image)} lines, bank rule holds")
        except (ImageError, OSError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
