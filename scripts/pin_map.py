#!/usr/bin/env python3
"""Write the scan and BIST pin map from the flow's chain report and the pin locations of a DEF."""

import argparse
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_run  # noqa: E402
import layout_files  # noqa: E402

CHAINS = 16
TEST_PINS = [
    ("clk", "Shift clock of the chains on the core clock tree, 10 ns in the shift mode"),
    ("aclk", "Shift clock of the chains on the AXI clock tree, 10 ns in the shift mode with its rising edges "
             "on those of clk"),
    ("scan_en", "Shift enable, high in the shift mode. Every scan flip-flop then takes its scan input and every "
                "clock gate is open."),
    ("scan_mode", "Test mode, static and high in the shift mode. Every scan_out is ANDed with it, so scan_out "
                  "is 0 in the other modes."),
    ("bist_mode", "Memory BIST mode, static. The memories take their inputs from the BIST controller. It is "
                  "changed only while rst_n is low."),
    ("bist_done", "High once the BIST run has ended (STATUS.bist_done), from a register on aclk"),
    ("bist_fail", "High when a macro read a wrong word in the BIST run (STATUS.bist_fail), from a register on "
                  "aclk"),
]


def read_pins(path):
    """Die, pins and units from the header and the PINS section of a DEF, without its nets."""
    units = 1000.0
    die = None
    section = []
    inside = False
    with layout_files.open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif not inside and words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").replace(".", "", 1).isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                break
            elif inside:
                section.append(line)
    layout = layout_files.Def(units=units)
    tokens = layout_files.TOKEN.findall("".join(section))
    statement = []
    for token in tokens:
        if token == ";":
            if statement and statement[0] == "-":
                layout_files.read_pin(layout, statement)
            statement = []
        else:
            statement.append(token)
    pins = {}
    for pin in layout.pins.values():
        if pin.x is None:
            continue
        x = pin.x / units
        y = pin.y / units
        if pin.rect:
            x += (pin.rect[0] + pin.rect[2]) / 2 / units
            y += (pin.rect[1] + pin.rect[3]) / 2 / units
        pins[pin.name] = (x, y, pin.layer, pin.direction)
    if die:
        die = tuple(value / units for value in die)
    return die, pins


def edge(die, x, y):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the flow's chain report")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the placed or final layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell", default="maputo_cta", help="the block's cell name")
    parser.add_argument("--level", help="the level, where its outline is not the cell's only one")
    parser.add_argument("--command", default="make views", help="command named in the generated file")
    args = parser.parse_args()

    for path in (args.chains, args.def_path):
        if not os.path.isfile(path):
            print(f"ERROR {path} is missing")
            return 2
    rows = bench_run.read_chain_report(args.chains)
    die, pins = read_pins(args.def_path)

    problems = []
    if sorted(rows) != list(range(CHAINS)):
        problems.append(f"the chain report has chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    if die is None:
        problems.append("the DEF has no DIEAREA")
    wanted = [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)]
    wanted += [name for name, _ in TEST_PINS]
    unplaced = [name for name in wanted if name not in pins]
    if unplaced:
        problems.append(f"pins without a location in the DEF: {', '.join(unplaced[:6])}")
    if problems:
        for problem in problems:
            print(f"ERROR {problem}")
        return 1

    def place(name):
        x, y, layer, _ = pins[name]
        return f"{x:.3f}, {y:.3f} ({layer})"

    chain_rows = []
    lengths = []
    for chain, row in sorted(rows.items()):
        length = int(row["length"])
        lengths.append(length)
        lockup = row.get("lockup", "-")
        chain_rows.append([str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", str(length), row["parity"],
                           "none" if lockup in ("-", "") else f"``{lockup}``",
                           place(f"scan_in[{chain}]"), place(f"scan_out[{chain}]")])
    test_rows = []
    for name, function in TEST_PINS:
        x, y, layer, direction = pins[name]
        test_rows.append([f"``{name}``", direction.lower() or "-", function, place(name)])
    edges = sorted({edge(die, *pins[name][:2]) for name in wanted})

    spread = max(lengths) / min(lengths) - 1
    paragraphs = [
        f"``{args.cell}`` holds {sum(lengths):,} scan flip-flops in {CHAINS} chains of {min(lengths)} to "
        f"{max(lengths)} ({spread:.1%} apart). The chains shift on ``clk`` and ``aclk`` at 10 ns with "
        "``scan_mode`` and ``scan_en`` high, and ``scan_in[i]`` feeds chain i. Each ``scan_out[i]`` shows the "
        "last flip-flop of chain i ANDed with ``scan_mode``. ASAP7's scan flip-flop has only an inverted "
        "output, so a chain of an odd length gives its input inverted. A bit shifted in appears at "
        "``scan_out`` after as many rising edges as the chain has flip-flops.",
        "Where a chain passes from the ``clk`` tree to the ``aclk`` tree, a lockup latch on ``clk`` passes "
        "the shifted bit while ``clk`` is low, so it adds no cycle to the chain. Locations are pin centres in "
        f"um from the lower left corner of the die ({die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um), all "
        f"on the {' and '.join(edges)} edge.",
        f"This file is generated by ``{args.command}`` from the scan chain report of the flow and the pin "
        f"locations of the layout ({os.path.basename(args.def_path)}).",
    ]
    level = args.level or args.cell
    title = "Maputo-CTA scan and BIST pin map" + ("" if level == "maputo_cta" else f" of {level}")
    text = [
        f".. generated by {args.command}; edit scripts/pin_map.py, not this file",
        "",
        title,
        "=" * len(title),
        "",
    ]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, 78, break_on_hyphens=False) + [""]
    text += [
        "Scan chains",
        "-----------",
        "",
    ]
    text += table("Chains", ["Chain", "Input", "Output", "Flip-flops", "Parity", "Lockup latch",
                             "Input at x, y", "Output at x, y"], chain_rows)
    text += ["Test and BIST pins", "------------------", ""]
    text += table("Test pins", ["Pin", "Direction", "Function", "At x, y"], test_rows, [12, 10, 50, 28])

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("\n".join(text).rstrip("\n") + "\n")
    print(f"pin map of {CHAINS} chains ({min(lengths)} to {max(lengths)} flip-flops) and {len(TEST_PINS)} test pins "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
