# ============================================================================
# census_banks.py : register banks, clock domains and load shares
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

GATES = {
    "$_AND_": ("&", 2), "$_OR_": ("|", 2), "$_XOR_": ("^", 2), "$_NAND_": ("~&", 2), "$_NOR_": ("~|", 2),
    "$_XNOR_": ("~^", 2), "$_ANDNOT_": ("&~", 2), "$_ORNOT_": ("|~", 2), "$_NOT_": ("~", 1), "$_BUF_": ("", 1),
    "$_MUX_": ("?", 3),
}
FLOPS = {"$_DFF_P_": None, "$_DFFE_PP_": 1, "$_DFFE_PN_": 0}
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_\w+$")
INSTANCE = re.compile(r"^  (\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\n  \);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^  assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^  (input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ANONYMOUS = re.compile(r"^_\d+_$")
BIT = re.compile(r"\[\d+\]$")


class CensusError(Exception):
    pass


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def is_constant(net):
    return re.match(r"^\d+'[bh][01xz]+$", net) is not None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CensusError(f"cannot read {path}: {error.strerror}")
        if not re.search(r"^module\s+\w+\s*\(", text, re.M) or "endmodule" not in text:
            raise CensusError(f"{path} holds no module")

        self.text = text
        self.inputs = set()
        for direction, high, low, name in PORT.findall(text):
            if direction != "input":
                continue
            if high:
                self.inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                self.inputs.add(name)

        self.driver = {}
        self.flops = []
        self.gates = {}
        self.tokens = {}
        for cell, instance, body in INSTANCE.findall(text):
            cell = net_name(cell)
            instance = net_name(instance)
            pins = {pin: net_list(value) for pin, value in PIN.findall(body)}
            for pin, value in PIN.findall(body):
                if not value.strip().startswith("{"):
                    self.tokens[net_name(value)] = value.strip()
            if cell in GATES:
                self.driver[pins["Y"][0]] = (cell, [pins[pin][0] for pin in ("A", "B", "S") if pin in pins])
            elif cell in FLOPS:
                self.flops.append((instance, cell, pins))
                self.driver[pins["Q"][0]] = ("flop", [])
            elif GATE_CELL.match(cell):
                self.gates[instance] = pins
                self.driver[pins["GCLK"][0]] = ("gate", [pins["CLK"][0]], instance)
            elif cell.startswith("$_"):
                raise CensusError(f"{instance}: cell {cell} is of no known class")
            else:
                for nets in pins.values():
                    for net in nets:
                        self.driver.setdefault(net, ("macro", []))
        for target, source in ASSIGN.findall(text):
            self.driver[net_name(target)] = ("$_BUF_", [net_name(source)])
        if not self.flops:
            raise CensusError(f"{path} holds no registers")

        self.clock_memo = {}
        self.depth_memo = {}
        self.condition_memo = {}

    def token(self, net):
        return self.tokens.get(net, net)

    def source(self, net):
        if net in self.inputs or is_constant(net):
            return ("input", [])
        if net not in self.driver:
            raise CensusError(f"net {net} has no driver")
        return self.driver[net]

    # Ports and clock gates that a clock net comes from
    def clock_roots(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        kind, *rest = self.source(net)
        if kind == "input":
            roots = (frozenset([net]) if not is_constant(net) else frozenset(), frozenset())
        elif kind == "gate":
            ports, gates = self.clock_roots(rest[0][0])
            roots = (ports, gates | {rest[1]})
        elif kind in ("flop", "macro"):
            raise CensusError(f"clock net {net} comes from a {kind}")
        else:
            ports, gates = frozenset(), frozenset()
            for pin in rest[0]:
                more_ports, more_gates = self.clock_roots(pin)
                ports |= more_ports
                gates |= more_gates
            roots = (ports, gates)
        self.clock_memo[net] = roots
        return roots

    # Gates of two or more inputs between a register or port and a net
    def depth(self, net):
        if net in self.depth_memo:
            return self.depth_memo[net]
        kind, pins = self.source(net)[:2]
        if kind in ("input", "flop", "macro", "gate"):
            value = 0
        else:
            value = max(self.depth(pin) for pin in pins) + (1 if len(pins) > 1 else 0)
        self.depth_memo[net] = value
        return value

    def leaves(self, net, found, seen):
        if net in seen:
            return
        seen.add(net)
        if not ANONYMOUS.match(net) or net in self.inputs:
            if not is_constant(net):
                found.add(BIT.sub("", net))
            return
        kind, pins = self.source(net)[:2]
        if kind in ("flop", "macro", "gate", "input"):
            found.add("SRAM read data" if kind == "macro" else net)
            return
        for pin in pins:
            self.leaves(pin, found, seen)

    def expression(self, net, unit, budget):
        if budget[0] <= 0:
            raise OverflowError
        budget[0] -= 1
        if not ANONYMOUS.match(net) or net in self.inputs:
            return local_name(net, unit)
        kind, pins = self.source(net)[:2]
        if kind not in GATES:
            return net
        operator, _ = GATES[kind]
        terms = [self.expression(pin, unit, budget) for pin in pins]
        if kind == "$_NOT_":
            return "~" + terms[0]
        if kind == "$_BUF_":
            return terms[0]
        if kind == "$_MUX_":
            return f"({terms[2]} ? {terms[1]} : {terms[0]})"
        return f"({terms[0]} {operator} {terms[1]})"

    def condition(self, net, unit):
        if (net, unit) not in self.condition_memo:
            self.condition_memo[(net, unit)] = self.spell(net, unit)
        return self.condition_memo[(net, unit)]

    def spell(self, net, unit):
        try:
            text = self.expression(net, unit, [12])
            return text[1:-1] if text.startswith("(") and text.endswith(")") else text
        except OverflowError:
            found = set()
            self.leaves(net, found, set())
            names = sorted(local_name(name, unit) for name in found)
            more = f", {len(names) - 6} more" if len(names) > 6 else ""
            return "f(" + ", ".join(names[:6]) + more + ")"


def local_name(net, unit):
    return net[len(unit) + 1:] if unit != "pfe" and net.startswith(unit + ".") else net


def register_of(instance):
    name = instance.split("$")[0]
    name = BIT.sub("", name)
    unit, _, register = name.rpartition(".")
    return (unit or "pfe"), register


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

def find_banks(netlist, clocks, shift_clocks):
    banks = {}
    faults = []
    for instance, cell, pins in netlist.flops:
        unit, register = register_of(instance)
        try:
            clock = pins["C"][0]
            ports, gates = netlist.clock_roots(clock)
            domains = sorted(ports & set(clocks))
            unknown = sorted(ports - set(clocks) - set(shift_clocks))
            if len(domains) != 1 or unknown:
                raise CensusError(f"clock of {instance} comes from {sorted(ports) or 'no port'}")
            if FLOPS[cell] is None:
                enable, polarity, depth, condition = "1'b1", 1, 0, "every cycle"
            else:
                enable, polarity = pins["E"][0], FLOPS[cell]
                depth = netlist.depth(enable)
                condition = netlist.condition(enable, unit)
                if polarity == 0:
                    condition = f"~({condition})"
        except CensusError as error:
            faults.append(str(error))
            continue
        key = (unit, clock, enable, polarity)
        bank = banks.setdefault(key, {
            "unit": unit, "domain": domains[0], "clock": clock, "enable": enable, "polarity": polarity,
            "gates": sorted(gates), "depth": depth, "condition": condition, "registers": [], "flops": 0,
        })
        bank["flops"] += 1
        if register not in bank["registers"]:
            bank["registers"].append(register)
    return list(banks.values()), faults


def note_of(bank):
    names = " ".join(bank["registers"])
    if "_sync" in bank["unit"]:
        return "synchronizer"
    if "gray" in names:
        return "Gray pointer"
    return ""


# ----------------------------------------------------------------------------
# Counting copy
# ----------------------------------------------------------------------------

def counting_copy(netlist, banks, clocks, path):
    lines = ["", "  // census counters"]
    for number, clock in enumerate(clocks):
        lines.append(f"  integer census_cycles_{number} = 0;")
        lines.append(f"  always @(posedge {netlist.token(clock)}) census_cycles_{number} = census_cycles_{number} + 1;")
    counters = {}
    for bank in banks:
        key = (bank["clock"], bank["enable"], bank["polarity"])
        if key in counters:
            bank["counter"] = counters[key]
            continue
        number = len(counters)
        counters[key] = number
        bank["counter"] = number
        level = "1'b1" if bank["polarity"] else "1'b0"
        test = "1'b1" if bank["enable"] == "1'b1" else f"{netlist.token(bank['enable'])} === {level}"
        lines.append(f"  integer census_count_{number} = 0;")
        lines.append(f"  always @(posedge {netlist.token(bank['clock'])}) if ({test}) "
                     f"census_count_{number} = census_count_{number} + 1;")
    lines.append("  final begin")
    for number, clock in enumerate(clocks):
        lines.append(f'    $display("CENSUS cycles {clock} %0d", census_cycles_{number});')
    for number in range(len(counters)):
        lines.append(f'    $display("CENSUS count {number} %0d", census_count_{number});')
    lines.append("  end")
    end = netlist.text.rfind("endmodule")
    with open(path, "w") as out:
        out.write(netlist.text[:end] + "\n".join(lines) + "\n" + netlist.text[end:])
    return len(counters)


CELL_MODELS = """\
module \\$_AND_ (input A, input B, output Y); assign Y = A & B; endmodule
module \\$_OR_ (input A, input B, output Y); assign Y = A | B; endmodule
module \\$_XOR_ (input A, input B, output Y); assign Y = A ^ B; endmodule
module \\$_NAND_ (input A, input B, output Y); assign Y = ~(A & B); endmodule
module \\$_NOR_ (input A, input B, output Y); assign Y = ~(A | B); endmodule
module \\$_XNOR_ (input A, input B, output Y); assign Y = ~(A ^ B); endmodule
module \\$_ANDNOT_ (input A, input B, output Y); assign Y = A & ~B; endmodule
module \\$_ORNOT_ (input A, input B, output Y); assign Y = A | ~B; endmodule
module \\$_NOT_ (input A, output Y); assign Y = ~A; endmodule
module \\$_BUF_ (input A, output Y); assign Y = A; endmodule
module \\$_MUX_ (input A, input B, input S, output Y); assign Y = S ? B : A; endmodule
module \\$_DFF_P_ (input C, input D, output reg Q); always @(posedge C) Q <= D; endmodule
module \\$_DFFE_PP_ (input C, input D, input E, output reg Q); always @(posedge C) if (E) Q <= D; endmodule
module \\$_DFFE_PN_ (input C, input D, input E, output reg Q); always @(posedge C) if (!E) Q <= D; endmodule
"""


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_counts(path, clocks, counters):
    try:
        text = open(path).read()
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^\s*BENCH PASS\s*$", text, re.M):
        raise CensusError(f"{path}: the workload run did not pass")
    cycles = {name: int(value) for name, value in re.findall(r"^CENSUS cycles (\S+) (\d+)$", text, re.M)}
    counts = {int(number): int(value) for number, value in re.findall(r"^CENSUS count (\d+) (\d+)$", text, re.M)}
    faults = [f"no cycle count of {clock}" for clock in clocks if not cycles.get(clock)]
    faults += [f"no load count {number}" for number in range(counters) if number not in counts]
    return cycles, counts, faults


def table(banks, cycles, counts, header, minimum):
    rows = []
    for bank in banks:
        bank["share"] = counts[bank["counter"]] / cycles[bank["domain"]]
    held = [bank for bank in banks if bank["enable"] != "1'b1" or bank["gates"]]
    free = [bank for bank in banks if bank["enable"] == "1'b1" and not bank["gates"]]
    held.sort(key=lambda bank: (-bank["flops"], bank["unit"], bank["condition"]))

    rows.append(header)
    rows.append("")
    rows.append("Cycles of the workload run: " + ", ".join(f"{clock} {cycles[clock]:,}" for clock in sorted(cycles)))
    rows.append("")
    rows.append("Register banks (flops that hold on a shared condition, or behind a clock gate)")
    rows.append("")
    form = "{:<4} {:<44} {:<10} {:>5} {:>7} {:<5} {:>5} {:<12} {:<24} {}"
    rows.append(form.format("bank", "unit", "domain", "flops", "loads", "gated", "depth", "note", "registers",
                            "load condition"))
    for number, bank in enumerate(held, 1):
        registers = ", ".join(bank["registers"][:2]) + (f" +{len(bank['registers']) - 2}"
                                                          if len(bank["registers"]) > 2 else "")
        gated = "yes" if bank["gates"] else "no"
        condition = bank["condition"] if bank["enable"] != "1'b1" else "clock gate " + ", ".join(
            gate.rsplit(".", 2)[-2] for gate in bank["gates"])
        rows.append(form.format(number, bank["unit"], bank["domain"], bank["flops"], f"{100 * bank['share']:.2f}%",
                                gated, bank["depth"], note_of(bank), registers, condition))

    rows.append("")
    rows.append("Registers with no hold condition (load every cycle), by unit")
    rows.append("")
    per_unit = defaultdict(lambda: [0, set()])
    for bank in free:
        entry = per_unit[(bank["unit"], bank["domain"])]
        entry[0] += bank["flops"]
        entry[1].update(bank["registers"])
    form = "{:<44} {:<10} {:>5}  {}"
    rows.append(form.format("unit", "domain", "flops", "registers"))
    for (unit, domain), (flops, registers) in sorted(per_unit.items(), key=lambda item: -item[1][0]):
        names = sorted(registers)
        rows.append(form.format(unit, domain, flops, ", ".join(names[:4]) + (f" +{len(names) - 4}" if len(names) > 4 else "")))

    large = sum(bank["flops"] for bank in held if not bank["gates"] and bank["flops"] >= minimum)
    small = sum(bank["flops"] for bank in held if not bank["gates"] and bank["flops"] < minimum)
    gated = sum(bank["flops"] for bank in held if bank["gates"])
    loose = sum(bank["flops"] for bank in free)
    total = large + small + gated + loose
    large_banks = sum(1 for bank in held if not bank["gates"] and bank["flops"] >= minimum)
    small_banks = sum(1 for bank in held if not bank["gates"] and bank["flops"] < minimum)
    weighted = sum(bank["flops"] * bank["share"] for bank in held if not bank["gates"] and bank["flops"] >= minimum)
    rows.append("")
    rows.append("Totals")
    rows.append("")
    form = "{:<52} {:>6} {:>6}"
    rows.append(form.format("class", "banks", "flops"))
    rows.append(form.format(f"ungated banks of {minimum} or more flops", large_banks, large))
    rows.append(form.format(f"ungated banks of fewer than {minimum} flops", small_banks, small))
    rows.append(form.format("flops with no hold condition", "", loose))
    rows.append(form.format("flops behind a clock gate", sum(1 for bank in held if bank["gates"]), gated))
    rows.append(form.format("all flops", "", total))
    if large:
        rows.append("")
        rows.append(f"Mean load share of the flops in ungated banks of {minimum} or more: {100 * weighted / large:.2f}%")
    return rows, total


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Register banks of a generic gate netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--design", required=True)
    prepare.add_argument("--out-dir", required=True)
    report = commands.add_parser("report")
    report.add_argument("--out-dir", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--header", required=True)
    report.add_argument("--minimum", type=int, default=8)
    report.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            try:
                design = json.load(open(arguments.design))
                ports = [clock["port"] for clock in design["clocks"]]
            except (OSError, ValueError, KeyError) as error:
                raise CensusError(f"cannot read the clocks of {arguments.design}: {error}")
            shift = [port for port in ports if port.startswith("scan")]
            clocks = [port for port in ports if port not in shift]
            netlist = Netlist(arguments.netlist)
            banks, faults = find_banks(netlist, clocks, shift + ["scan_mode", "scan_en"])
            if faults:
                for fault in faults[:20]:
                    print(f"census: {fault}")
                print(f"census: {len(faults)} failed")
                return 1
            counters = counting_copy(netlist, banks, clocks, f"{arguments.out_dir}/pfe_census.v")
            with open(f"{arguments.out_dir}/cells.v", "w") as out:
                out.write(CELL_MODELS)
            with open(f"{arguments.out_dir}/banks.json", "w") as out:
                json.dump({"clocks": clocks, "counters": counters, "flops": len(netlist.flops), "banks": banks}, out)
            print(f"census: {len(netlist.flops)} flops in {len(banks)} groups, {counters} counters")
            return 0

        try:
            data = json.load(open(f"{arguments.out_dir}/banks.json"))
        except (OSError, ValueError) as error:
            raise CensusError(f"cannot read the banks: {error}")
        cycles, counts, faults = read_counts(arguments.log, data["clocks"], data["counters"])
        if faults:
            for fault in faults[:20]:
                print(f"census: {fault}")
            print(f"census: {len(faults)} failed")
            return 1
        rows, total = table(data["banks"], cycles, counts, arguments.header, arguments.minimum)
        if total != data["flops"]:
            raise CensusError(f"the table holds {total} flops of {data['flops']}")
        with open(arguments.output, "w") as out:
            out.write("\n".join(rows) + "\n")
        print(f"census: {total} flops, table in {arguments.output}")
        return 0
    except CensusError as error:
        print(f"census: {error}")
        print("census: 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
