#!/usr/bin/env python3
"""Floorplan and scan targets of a placed dfa_engine (.odb, or .def with --lef).

Run with openroad -python -exit. Exits 1 on a miss and 2 on an unreadable input.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb

METAL_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CLOCKS = {"clk", "cfg_clk", "mem_clk"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--floorplan", help="database whose utilization is checked, by default DESIGN itself")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF input, technology first")
    parser.add_argument("--limits", required=True, help="the locked limits file, for the top routing layer")
    parser.add_argument("--utilization", type=float, required=True, help="target, as a fraction")
    parser.add_argument("--grid", type=float, required=True,
                        help="core grid step in um; utilization may miss its target by one step on the shorter side")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--bank-channel", type=float, required=True)
    parser.add_argument("--pin-layers", nargs="+", required=True)
    parser.add_argument("--max-signal-layer", required=True)
    return parser.parse_args()


def load_block(path, arguments):
    if not os.path.isfile(path):
        raise OSError(f"no such file {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        if not arguments.lef:
            raise OSError("a DEF input needs --lef")
        for lef in arguments.lef:
            if not os.path.isfile(lef):
                raise OSError(f"no such file {lef}")
            odb.read_lef(database, lef)
        if database.getTech() is None:
            raise OSError("the LEF files hold no technology")
        if odb.read_def(database.getTech(), path) is None:
            raise OSError(f"cannot read {path}")
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise OSError(f"no block in {path}")
    return chip.getBlock()


class Checker:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        self.passes = []

    def um(self, value):
        return value / self.dbu

    def expect(self, condition, passed, failed):
        if condition:
            self.passes.append(passed)
        else:
            self.failures.append(failed)

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def utilization(self, block, target, grid):
        core = block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        tolerance = round(100.0 * target * grid / min(self.um(core.dx()), self.um(core.dy())), 2)
        used = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
                continue
            used += self.um(master.getWidth()) * self.um(master.getHeight())
        percent = 100.0 * used / core_area if core_area else 0.0
        self.expect(abs(percent - 100.0 * target) <= tolerance,
                    f"utilization {percent:.1f}% (target {100 * target:.0f}%)",
                    f"utilization {percent:.1f}% is more than {tolerance} points from {100 * target:.0f}%")

    def halos(self, halo):
        macros = self.macros()
        self.expect(len(macros) == 8, "8 macros", f"{len(macros)} macros, expected 8")
        want = round(halo * self.dbu)
        for inst in macros:
            box = inst.getHalo()
            sides = (box.xMin(), box.yMin(), box.xMax(), box.yMax()) if box else (0, 0, 0, 0)
            self.expect(min(sides) >= want, f"{inst.getName()} halo {self.um(min(sides))} um",
                        f"{inst.getName()} has no {halo} um halo on every side")

    def pin_edge(self, inst):
        """x of the edge that carries a fakeram's pins, which are on the master's left edge."""
        box = inst.getBBox()
        if inst.getOrient() in ("MY", "R180"):
            return box.xMax(), +1
        return box.xMin(), -1

    def orientation(self, bank_channel):
        macros = self.macros()
        core = self.block.getCoreArea()
        clearance = round(8.0 * self.dbu)
        for inst in macros:
            box = inst.getBBox()
            edge, direction = self.pin_edge(inst)
            low, high = sorted((edge, edge + direction * clearance))
            blocked = low < core.xMin() or high > core.xMax()
            for other in macros:
                if other is inst:
                    continue
                other_box = other.getBBox()
                if other_box.xMin() < high and low < other_box.xMax() and \
                        other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax():
                    blocked = True
            self.expect(not blocked, f"{inst.getName()} pins face open space",
                        f"{inst.getName()} ({inst.getOrient()}) has its pins against a macro or the core edge")

        for bank in (0, 1):
            data = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"
                           and f"u_bank{bank}" in inst.getName()), key=lambda inst: inst.getName())
            tags = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x32"
                    and f"u_bank{bank}" in inst.getName()]
            if len(data) != 2 or len(tags) != 1:
                self.failures.append(f"bank {bank}: found {len(data)} data and {len(tags)} tag macros")
                continue
            (west_edge, west_direction), (east_edge, east_direction) = sorted(
                (self.pin_edge(inst) for inst in data), key=lambda pair: pair[0])
            gap = self.um(east_edge - west_edge)
            facing = west_direction == +1 and east_direction == -1
            self.expect(facing and abs(gap - bank_channel) <= 1.0,
                        f"bank {bank} ways face each other across {gap:.2f} um",
                        f"bank {bank} ways do not face each other across a {bank_channel} um channel "
                        f"(pin edges {self.um(west_edge):.2f} and {self.um(east_edge):.2f} um)")
            tag_edge, _ = self.pin_edge(tags[0])
            top = max(inst.getBBox().yMax() for inst in data)
            self.expect(west_edge <= tag_edge <= east_edge and tags[0].getBBox().yMin() >= top,
                        f"bank {bank} tag pins at the channel mouth",
                        f"bank {bank} tag {tags[0].getName()} does not have its pins at the channel mouth")

    def pin_side(self, name, box, die):
        distances = {
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
        }
        return min(distances, key=distances.get)

    def pins(self, pin_layers, max_signal_layer):
        die = self.block.getDieArea()
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if fnmatch.fnmatch(name, "s_axis_*") or fnmatch.fnmatch(name, "m_axis_*"):
                want = "west"
            elif name.startswith("mem_") and name not in CLOCKS and name != "mem_rst_n":
                want = "east"
            else:
                want = "north"
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                self.failures.append(f"pin {name} is not placed")
                continue
            for box in boxes:
                side = self.pin_side(name, box, die)
                layer = box.getTechLayer().getName()
                self.expect(side == want, f"pin {name} {side}", f"pin {name} is on the {side} side, expected {want}")
                self.expect(layer in pin_layers, f"pin {name} on {layer}",
                            f"pin {name} is on {layer}, outside {' '.join(pin_layers)}")
                self.expect(METAL_ORDER.index(layer) <= METAL_ORDER.index(max_signal_layer),
                            f"pin {name} at or below {max_signal_layer}",
                            f"pin {name} is above {max_signal_layer}")
            if name == "clk":
                centre = (boxes[0].xMin() + boxes[0].xMax()) / 2
                offset = abs(centre - (die.xMin() + die.xMax()) / 2)
                self.expect(offset <= 0.05 * die.dx(), "clk at the north centre",
                            f"clk is {self.um(offset):.1f} um from the north centre")

    def routing_layers(self, limits_file, max_signal_layer):
        with open(limits_file, "rb") as handle:
            limits = tomllib.load(handle)
        top = limits.get("routing", {}).get("top_layer")
        if top is None:
            self.failures.append(f"{limits_file} has no [routing] top_layer")
            return
        self.expect(METAL_ORDER.index(max_signal_layer) <= METAL_ORDER.index(top),
                    f"flow signal layers end at {max_signal_layer} (limit {top})",
                    f"flow routes signals up to {max_signal_layer}, above the limit {top}")
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in METAL_ORDER and \
                        METAL_ORDER.index(layer.getName()) > METAL_ORDER.index(top):
                    self.failures.append(f"net {net.getName()} has wire on {layer.getName()}")
                    break

    def scan(self):
        plain = []
        scan_flops = []
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            if re.match(r"DFF[HL]Q", master):
                plain.append(inst.getName())
            elif re.match(r"SDF[HL]x", master):
                scan_flops.append(inst)
        self.expect(not plain, "no plain flip-flop left",
                    f"{len(plain)} plain flip-flops left, for example {plain[:3]}")
        self.expect(len(scan_flops) > 0, f"{len(scan_flops)} scan flip-flops", "no scan flip-flop")
        unreached = [inst.getName() for inst in scan_flops if not self.reaches_port(inst.findITerm("SE"), "scan_en")]
        self.expect(not unreached, "every SE pin is driven from scan_en",
                    f"{len(unreached)} SE pins are not driven from scan_en, for example {unreached[:3]}")

    def reaches_port(self, iterm, port):
        """Follow the driver of a pin back through buffers to a block port."""
        for _ in range(64):
            net = iterm.getNet() if iterm else None
            if net is None:
                return False
            if any(bterm.getName() == port for bterm in net.getBTerms()):
                return True
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                return False
            iterm = drivers[0].getInst().findITerm("A")
        return False


def main():
    arguments = parse_arguments()
    try:
        block = load_block(arguments.design, arguments)
        floorplan = load_block(arguments.floorplan, arguments) if arguments.floorplan else block
    except (OSError, RuntimeError) as error:
        print(f"check_floorplan: cannot read the design: {error}")
        return 2
    checker = Checker(block)
    checker.utilization(floorplan, arguments.utilization, arguments.grid)
    checker.halos(arguments.halo)
    checker.orientation(arguments.bank_channel)
    checker.pins(arguments.pin_layers, arguments.max_signal_layer)
    checker.routing_layers(arguments.limits, arguments.max_signal_layer)
    checker.scan()
    for line in checker.failures:
        print(f"FAIL {line}")
    print(f"check_floorplan: {arguments.design}: {len(checker.passes)} passed, {len(checker.failures)} failed")
    print("check_floorplan: scan chains are not stitched yet and were not checked")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
