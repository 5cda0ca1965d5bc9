#!/usr/bin/env python3
"""Holds an SDC, and every file it sources, to the long-life grade's derates and transition limits."""

import argparse
import itertools
import re
import sys
from pathlib import Path

SRAMS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64")
GATED = "gated clock cells"

# The grade: 5% sign-off OCV with 4% aging on data and ungated clock cells,
# 6% on clock cells below gates, and 10% typical-view derate with 8% aging on SRAM access.
EXPECTED = {}
for path, side, edge in itertools.product(("clock", "data"), ("early", "late"), ("rise", "fall")):
    EXPECTED["design", "cell_delay", path, side, edge] = 1.092 if side == "late" else 0.95
    EXPECTED["design", "net_delay", path, side, edge] = 1.05 if side == "late" else 0.95
    for sram in SRAMS:
        EXPECTED[sram, "cell_delay", path, side, edge] = 1.188 if side == "late" else 0.812
for edge in ("rise", "fall"):
    EXPECTED[GATED, "cell_delay", "clock", "late", edge] = 1.113
TRANSITIONS = {"data": 70.0, "clock": 45.0}

FLAGS = {"early", "late", "rise", "fall", "clock", "data", "cell_delay", "net_delay"}


class Unparsed(Exception):
    pass


def commands(path, root, seen):
    """(file, line, text) of each command line, with sourced files read in place."""
    if path in seen:
        return
    seen.add(path)
    if not path.is_file():
        raise Unparsed(f"{path}: no such file")
    text = path.read_text().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        sourced = re.match(r"source\s+(\S+)$", line)
        if sourced:
            name = sourced[1]
            if re.search(r"[$\[\]{}\"]", name):
                raise Unparsed(f"{path}:{number}: cannot follow '{line}'")
            target = Path(name)
            yield from commands(target if target.is_absolute() else root / target, root, seen)
        else:
            yield path, number, line


def target_of(text, where):
    if not text:
        return "design"
    lib_cell = re.fullmatch(r"\[get_lib_cells\s+\*/(\w+)\]", text)
    if lib_cell:
        return lib_cell[1]
    if re.fullmatch(r"\$[\w:]+|\[get_cells\s.*\]", text):
        return GATED
    raise Unparsed(f"{where}: unknown derate target '{text}'")


def derate(line, where):
    """The cases that one set_timing_derate sets, with its value."""
    body = line.split(None, 1)[1] if " " in line else ""
    start = min([at for at in (body.find("["), body.find("$")) if at >= 0], default=len(body))
    words, target = body[:start].split(), target_of(body[start:].strip(), where)
    flags = {word[1:] for word in words if word.startswith("-")}
    values = [word for word in words if not word.startswith("-")]
    if flags - FLAGS or len(values) != 1 or not re.fullmatch(r"\d+(\.\d+)?", values[0]):
        raise Unparsed(f"{where}: cannot read '{line}'")

    def among(*choices):
        return [choice for choice in choices if choice in flags] or list(choices)

    cases = itertools.product(among("cell_delay", "net_delay"), among("clock", "data"), among("early", "late"), among("rise", "fall"))
    return {(target, *case): float(values[0]) for case in cases}


def transition(line, where):
    match = re.fullmatch(r"set_max_transition\s+(\d+(?:\.\d+)?)\s+(\[current_design\]|-clock_path\s+\[all_clocks\])", line)
    if not match:
        raise Unparsed(f"{where}: cannot read '{line}'")
    return ("data" if "current_design" in match[2] else "clock"), float(match[1])


def check(sdc, root):
    """Findings for one SDC; an empty list when it holds the grade."""
    derates, transitions = {}, {}
    for path, number, line in commands(sdc, root, set()):
        where = f"{path}:{number}"
        if re.match(r"set_timing_derate\b", line):
            derates.update(derate(line, where))
        elif re.match(r"set_max_transition\b", line):
            kind, value = transition(line, where)
            transitions[kind] = value
    findings = []
    for key, wanted in EXPECTED.items():
        target, what, path, side, edge = key
        label = f"{target} -{side} -{what} -{path} -{edge}"
        if key not in derates:
            findings.append(f"{label}: not set, the grade has {wanted:g}")
        elif abs(derates[key] - wanted) > 1e-6:
            findings.append(f"{label}: {derates[key]:g}, the grade has {wanted:g}")
    for key in sorted(derates.keys() - EXPECTED.keys()):
        findings.append(f"{' -'.join(key)}: {derates[key]:g} set, which the grade does not give")
    for kind, wanted in TRANSITIONS.items():
        if kind not in transitions:
            findings.append(f"{kind} max transition: not set, the grade has {wanted:g} ps")
        elif transitions[kind] != wanted:
            findings.append(f"{kind} max transition: {transitions[kind]:g} ps, the grade has {wanted:g} ps")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", type=Path)
    parser.add_argument("--root", type=Path, default=Path.cwd(), help="where relative source paths start (the project root)")
    arguments = parser.parse_args()
    failed = False
    for sdc in arguments.sdc:
        try:
            findings = check(sdc, arguments.root)
        except (Unparsed, OSError, UnicodeDecodeError) as error:
            findings = [f"cannot check: {error}"]
        for finding in findings:
            print(f"check_grade: {sdc}: {finding}")
        if findings:
            failed = True
        else:
            print(f"check_grade: {sdc}: {len(EXPECTED)} derate cases and {len(TRANSITIONS)} transition limits hold the grade")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
