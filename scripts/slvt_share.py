#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 25.0
TOP = "rrm_top"
PARTITION = "rrm_merger"
MACROS = {"fakeram_256x64"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DECLARATION = re.compile(r"(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")
INSTANCE = re.compile(r"(\w+)\s+(?:#\s*\(.*\)\s*)?(@\d+|\w+)\s*\((.*)\)$", re.S)


class NetlistError(Exception):
    pass


# PARSING
# Escaped names may hold any character, so each is swapped for a token before the text is split
# into statements.
def read_modules(path, modules):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    text = re.sub(r"\\\S+", lambda match: "@%d" % match.start(), text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`\w+[^\n]*", " ", text)
    found = re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S)
    rest = re.sub(r"\bmodule\s+\w+.*?\bendmodule\b", " ", text, flags=re.S).strip()
    if rest:
        raise NetlistError(f"{path}: text outside any module: {rest[:60]!r}")
    if not found:
        raise NetlistError(f"{path}: no module")
    for name, body in found:
        if name in modules:
            raise NetlistError(f"{path}: module {name} defined twice")
        header, _, statements = body.partition(";")
        cells = {}
        for statement in statements.split(";"):
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{path}: module {name}: statement not parsed: {statement[:60]!r}")
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
        modules[name] = cells


# COUNTING
# Cells by flavour under a module, through every submodule defined in the netlists. The
# partition stops the descent at the top, because it is counted as a level of its own.
def count(modules, name, stop=()):
    totals = {"L": 0, "R": 0, "SL": 0, "physical": 0, "macros": 0}
    for cell, copies in modules[name].items():
        if cell in stop:
            continue
        if cell in modules:
            for key, value in count(modules, cell, stop).items():
                totals[key] += value * copies
        elif cell in MACROS:
            totals["macros"] += copies
        elif PHYSICAL.search(cell):
            totals["physical"] += copies
        elif FLAVOUR.search(cell):
            totals[FLAVOUR.search(cell).group(1)] += copies
        else:
            raise NetlistError(f"module {name}: cell {cell} is neither a kit cell nor a module")
    return totals


def share(totals):
    cells = totals["L"] + totals["R"] + totals["SL"]
    return cells, (100.0 * totals["SL"] / cells if cells else None)


def main(paths):
    if not paths:
        print("usage: slvt_share.py NETLIST ...")
        return 2
    modules = {}
    failures = []
    try:
        for path in paths:
            read_modules(path, modules)
            print(f"read: {path}")
        for name in (TOP, PARTITION):
            if name not in modules:
                raise NetlistError(f"no module {name} in {' '.join(paths)}")
        copies = modules[TOP].get(PARTITION, 0)
        levels = [
            (TOP, count(modules, TOP, stop={PARTITION}), 1),
            (PARTITION, count(modules, PARTITION), copies),
        ]
    except NetlistError as error:
        print(f"FAIL {error}")
        print("slvt_share: nothing counted")
        return 1

    # LEVELS AND TOTAL
    total = {"L": 0, "R": 0, "SL": 0}
    print(f"{'level':<12} {'copies':>6} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for name, totals, number in levels:
        cells, percent = share(totals)
        if percent is None:
            failures.append(f"{name} has no standard cells")
            continue
        print(f"{name:<12} {number:>6} {totals['L']:>8} {totals['R']:>8} {totals['SL']:>8} {percent:>7.1f}")
        if totals["physical"]:
            print(f"  {name}: {totals['physical']} tap, fill and decap cells not counted")
        for key in total:
            total[key] += totals[key] * number
        if percent > LIMIT_PCT:
            failures.append(f"{name} SLVT share {percent:.1f}% is above {LIMIT_PCT:.0f}%")
    if copies != 8:
        failures.append(f"{TOP} holds {copies} copies of {PARTITION}, not 8")
    cells, percent = share(total)
    print(f"{'total':<12} {'':>6} {total['L']:>8} {total['R']:>8} {total['SL']:>8} {percent:>7.1f}")
    if percent > LIMIT_PCT:
        failures.append(f"total SLVT share {percent:.1f}% is above {LIMIT_PCT:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"slvt_share: {len(failures)} failures" if failures else "slvt_share: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
