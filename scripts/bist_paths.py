#!/usr/bin/env python3
"""Hold every functional SRAM path of a netlist free of register stages that BIST adds."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlists  # noqa: E402

INPUT_PINS = ("addr_in", "we_in", "wd_in", "ce_in")
READ_PIN = "rd_out"
SELECT = "bist_mode"
SCAN_PINS = ("SI", "SE")
SCAN_CELLS = ("scan_",)


def base(pin):
    return pin.split("[", 1)[0]


class Checker:
    def __init__(self, graph, bist_scopes):
        self.graph = graph
        self.bist_scopes = tuple(scope + "." for scope in bist_scopes)
        self.captures = {}
        self.passes = {}

    def bist(self, name):
        return name.startswith(self.bist_scopes)

    def scan(self, name):
        return name.startswith(SCAN_CELLS)

    def functional_start(self, start):
        kind, name = start
        if kind == "CELL":
            return not self.bist(name)
        if kind == "PORT":
            return name != SELECT
        return kind == "CONSTANT"

    def captured(self, register):
        """Functional registers and ports whose data a BIST register takes in through its D pin."""
        if register not in self.captures:
            instance = self.graph.netlist.instances[register]
            found = set()
            for pin, bit in instance.pins.items():
                if base(pin) != "D":
                    continue
                for kind, name in self.graph.fan_in(bit):
                    if kind == "CELL" and not self.bist(name):
                        found.add(name)
                    elif kind == "PORT" and name != SELECT and not name.startswith("bist_"):
                        found.add(name)
            self.captures[register] = sorted(found)
        return self.captures[register]

    def passed_on(self, register):
        """Functional registers and ports that a BIST register drives through logic alone."""
        if register not in self.passes:
            found = set()
            for bit in self.graph.outputs(register):
                for end in self.graph.fan_out(bit, SCAN_PINS):
                    if end[0] == "PORT":
                        if not end[1].startswith("scan_out") and not end[1].startswith("bist_"):
                            found.add(end[1])
                    elif not self.bist(end[1]) and not self.scan(end[1]):
                        found.add(end[1])
            self.passes[register] = sorted(found)
        return self.passes[register]

    def macro(self, instance):
        faults = {}
        inputs = [pin for pin in instance.pins if base(pin) in INPUT_PINS]
        reads = [pin for pin in instance.pins if base(pin) == READ_PIN]
        missing = [name for name in INPUT_PINS + (READ_PIN,) if not any(base(pin) == name for pin in instance.pins)]
        if missing:
            faults["not connected:"] = missing

        functional_sources = set()
        constant_bits = []
        deepest = 0
        for pin in inputs:
            starts = self.graph.fan_in(instance.pins[pin])
            if ("PORT", SELECT) not in starts:
                faults.setdefault(f"no {SELECT} multiplexer ahead of", []).append(pin)
            undriven = [name for kind, name in starts if kind == "UNDRIVEN"]
            if undriven:
                faults.setdefault(f"undriven net {undriven[0]} reaches", []).append(pin)
            functional = [start for start in starts if self.functional_start(start)]
            if not functional:
                constant_bits.append(pin)
            for start in functional:
                functional_sources.add(start[1])
                deepest = max(deepest, starts[start])
            for kind, name in starts:
                if kind != "CELL" or not self.bist(name):
                    continue
                taken = self.captured(name)
                if taken:
                    key = f"register {name}, which takes functional data from {taken[0]}, drives"
                    faults.setdefault(key, []).append(pin)

        read_ends = set()
        bist_only = []
        coverage = {}
        for pin in reads:
            ends = self.graph.fan_out(instance.pins[pin], SCAN_PINS)
            functional = {end[1] for end in ends
                          if end[0] == "CELL" and not self.bist(end[1]) and not self.scan(end[1])}
            functional |= {end[1] for end in ends
                           if end[0] == "PORT" and not end[1].startswith(("scan_out", "bist_"))}
            read_ends |= functional
            if not functional:
                bist_only.append(pin)
            for end in ends:
                if end[0] == "CELL" and self.bist(end[1]):
                    coverage.setdefault(end[1], []).append(pin)

        # a compare flag takes every read bit and may go on to the status registers, while a
        # register that takes only some bits holds read data, which must not go on to the function
        for register, pins in sorted(coverage.items()):
            if len(pins) == len(reads):
                continue
            passed = self.passed_on(register)
            if passed:
                faults[f"register {register} stands between {passed[0]} and"] = pins

        summary = (f"{len(inputs)} input bits from {plural(len(functional_sources), 'functional register')} "
                   f"through the {SELECT} multiplexer, at most {plural(deepest, 'cell')} deep; "
                   f"{len(reads) - len(bist_only)} of {len(reads)} read bits reach "
                   f"{plural(len(read_ends), 'functional register')} through logic alone")
        if constant_bits:
            summary += f"; functional side constant on {compact(constant_bits)}"
        if bist_only:
            summary += f"; no functional register takes {compact(bist_only)}"
        return [f"{key} {compact(pins)}" for key, pins in faults.items()], summary


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def compact(pins):
    groups = {}
    for pin in pins:
        name, _, rest = pin.partition("[")
        groups.setdefault(name, []).append(int(rest.rstrip("]")) if rest else None)
    words = []
    for name, bits in groups.items():
        if bits == [None]:
            words.append(name)
            continue
        bits = sorted(bits)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        words.append(", ".join(f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]"
                               for low, high in reversed(runs)))
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist: synthesized, placed or final")
    parser.add_argument("--macros", type=int, required=True, help="number of SRAM macros expected")
    parser.add_argument("--bist-scope", action="append", default=[],
                        help="instance of the BIST controller (the memory wrappers are found from the macros)")
    parser.add_argument("--top", help="module to read (default: the last one in the file)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    args = parser.parse_args()

    for path in [args.netlist] + (args.lef or netlists.default_lefs()):
        if not os.path.isfile(path):
            print(f"ERROR {path} is missing")
            return 2
    netlist, masters = netlists.load(args.netlist, args.lef, args.top)
    graph = netlists.Graph(netlist, masters)

    macros = sorted((instance for instance in netlist.instances.values()
                     if masters[instance.master].kind.startswith("BLOCK")), key=lambda item: item.name)
    wrappers = [instance.name.rsplit(".", 1)[0] for instance in macros if "." in instance.name]
    checker = Checker(graph, wrappers + args.bist_scope)

    passed = 0
    for instance in macros:
        faults, summary = checker.macro(instance)
        if faults:
            print(f"FAIL {instance.name} ({instance.master}): " + "; ".join(faults))
        else:
            passed += 1
            print(f"PASS {instance.name} ({instance.master}): {summary}")
    failed = len(macros) - passed
    if len(macros) != args.macros:
        failed += 1
        print(f"FAIL macros: {len(macros)} in the netlist, {args.macros} expected")
    print(f"bist paths: {passed} of {len(macros)} macros passed in {args.netlist}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
