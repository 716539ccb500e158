# ============================================================================
# power_classes.py : sign-off power report split by cell class
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# SRAM figures in mW, added to the report's sum as sign-off does
SRAM_MW = {"fakeregfile_64x64": 3.0, "fakeram_256x64": 5.0, "fakeram_256x128": 8.0}

CLOCK_NAMES = re.compile(r"^(clkbuf_|(core|fab|mac_rx|scan)_clk_(port_buffer|scan_delay|delay)|sram_clock_tap)")
CLASSES = ["registers", "clock tree", "clock gates", "other logic", "SRAMs", "physical cells"]


def cell_class(instance, cell, muxes):
    if cell in SRAM_MW:
        return "SRAMs"
    match = re.match(r"^([A-Za-z0-9]+?)(x\d+\w*)?_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        return None
    base = match.group(1)
    if base in ("FILLER", "FILLERxp5", "TAPCELL", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10") \
            or base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical cells"
    if base.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")):
        return "registers"
    if base.startswith("ICG"):
        return "clock gates"
    if CLOCK_NAMES.match(instance) or instance in muxes:
        return "clock tree"
    if re.match(r"^(INV|BUF|HB|CKINV|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|MAJI|FA|HA|TIE|O2A|A2O)", base):
        return "other logic"
    return None


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off report by cell class")
    parser.add_argument("report")
    parser.add_argument("--clock-muxes", default="", help="instances of the clock muxes, as the layout named them")
    arguments = parser.parse_args()

    faults = []
    muxes = set(arguments.clock_muxes.split())
    seen = set()
    power = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = defaultdict(int)
    figures = 0.0
    try:
        lines = open(arguments.report).read().splitlines()
    except OSError as error:
        print(f"power classes: cannot read {arguments.report}: {error.strerror}")
        print("power classes: 1 failed")
        return 1
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        faults.append("the report has no header of instance, cell and the four powers")
        lines = [""]

    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(field) for field in fields[2:6])
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ValueError
        except (ValueError, IndexError):
            faults.append(f"line {number} cannot be read: {line[:80]}")
            continue
        kind = cell_class(instance, cell, muxes)
        seen.add(instance)
        if kind is None:
            faults.append(f"line {number}: cell {cell} of {instance} is of no known class")
            continue
        if cell in SRAM_MW:
            figures += SRAM_MW[cell]
        entry = power[kind]
        entry[0] += internal * 1e3
        entry[1] += switching * 1e3
        entry[2] += leakage * 1e3
        counts[kind] += 1

    faults += [f"clock mux {name} is not in the report" for name in sorted(muxes - seen)]
    if not counts:
        faults.append("the report lists no instance")
    if faults:
        for fault in faults[:20]:
            print(f"power classes: {fault}")
        print(f"power classes: {len(faults)} failed")
        return 1

    form = "{:<16} {:>9} {:>10} {:>10} {:>10} {:>10} {:>8}"
    print(form.format("class", "cells", "internal", "switching", "leakage", "total", "share"))
    totals = [0.0, 0.0, 0.0, 0.0]
    grand = sum(sum(entry) for entry in power.values()) + figures
    for kind in CLASSES:
        internal, switching, leakage = power[kind]
        extra = figures if kind == "SRAMs" else 0.0
        total = internal + switching + leakage + extra
        for index, value in enumerate((internal, switching, leakage + extra, total)):
            totals[index] += value
        print(form.format(kind, f"{counts[kind]:,}", f"{internal:.3f}", f"{switching:.3f}",
                          f"{leakage + extra:.3f}", f"{total:.3f}", f"{100 * total / grand:.1f}%"))
    print(form.format("all", f"{sum(counts.values()):,}", *(f"{value:.3f}" for value in totals), "100.0%"))
    print()
    print(f"Powers in mW. The SRAMs' leakage column holds the {figures:.0f} mW of SRAM figures "
          f"({counts['SRAMs']} macros), beside what the report gives for them.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
