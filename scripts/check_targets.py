#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHAINS = 16
CHAIN_SPREAD = 0.05
# unrotated (R0) or mirrored about the vertical axis (MY) only
ORIENTATIONS = {"N", "FN"}
SIGNAL_TOP_LAYER = "M7"
SETTINGS = ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_NETS = ("VDD", "VSS")
SIDES = (("dsp_", "north"), ("blob_", "west"))
OTHER_SIDE = "south"
PHYSICAL_ONLY = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

PLATFORM_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
    "fakeram7_256x32.lef",
    "fakeram7_64x256.lef",
]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def read_settings(path, level):
    """The flow's settings as make evaluates them for the level, so that conditionals and includes count."""
    rule = "settings: ; @" + " ".join(f"echo '{name}=$({name})';" for name in SETTINGS)
    command = ["make", "--no-print-directory", "-s", "-f", path, f"--eval={rule}", f"FLOW_LEVEL={level}", "settings"]
    # a make that runs this check passes down its flags and command-line variables, which must not reach this one
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKEOVERRIDES", "MAKELEVEL")}
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise ValueError(f"make cannot read {path}: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in SETTINGS and value.strip():
            settings[name] = value.strip()
    return settings


def read_chain_report(path):
    """Chain lengths by chain index, from a table with 'chain' and 'length' columns."""
    lengths = {}
    header = None
    with open(path) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if header is None:
                header = [word.lower() for word in words]
                if "chain" not in header or "length" not in header:
                    raise ValueError(f"{path}: no 'chain' and 'length' columns in '{line.strip()}'")
                continue
            chain = re.sub(r"\D", "", words[header.index("chain")])
            lengths[int(chain)] = int(words[header.index("length")])
    return lengths


def outline(placed):
    die = placed.die
    if die is None:
        return False, "the DEF has no DIEAREA"
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    shape = "a rectangle" if die[4] == 2 else f"a polygon of {die[4]} points"
    ok = die[4] == 2 and abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE
    return ok, f"die {width:.3f} x {height:.3f} um, {shape}, {ratio:.4f}:1 (3:2 is 1.5, within {ASPECT_TOLERANCE:.0%})"


def utilization(floorplan, masters, sites, target):
    core = floorplan.core(sites)
    if core is None:
        return False, "the floorplan DEF has no rows"
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    unknown = set()
    for component in floorplan.components.values():
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        if master.kind.startswith(PHYSICAL_ONLY):
            continue
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        else:
            cells += area
    if unknown:
        return False, f"no LEF for {len(unknown)} masters: {', '.join(sorted(unknown)[:5])}"
    percent = 100 * (cells + macros) / core_area
    ok = round(percent) == target
    return ok, (f"{percent:.2f}% of the core ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros "
                f"over {core_area:.0f} um2), against {target}%")


def macro_placement(placed, masters):
    macros = [c for c in placed.components.values()
              if masters.get(c.master) and masters[c.master].kind.startswith("BLOCK")]
    if not macros:
        return [(False, "macros", "the placed DEF holds no macro")]
    turned = [f"{m.name} ({m.orient})" for m in macros if m.orient not in ORIENTATIONS]
    loose = [m.name for m in macros if m.status not in ("PLACED", "FIXED", "FIRM")]
    results = [(not turned and not loose, "macro_orientation",
                f"{len(macros)} macros, {len(turned)} turned" + (": " + ", ".join(turned[:5]) if turned else "")
                + (f", {len(loose)} unplaced: " + ", ".join(loose[:5]) if loose else ""))]

    bare = []
    for macro in macros:
        if macro.halo and min(macro.halo) > 0:
            continue
        master = masters[macro.master]
        turned_sideways = macro.orient in ("W", "E", "FW", "FE")
        width = master.height if turned_sideways else master.width
        height = master.width if turned_sideways else master.height
        box = (macro.x, macro.y, macro.x + width, macro.y + height)
        ring = (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1)
        near = [b for b in placed.blockages if b["kind"] == "PLACEMENT" and overlaps(b["rect"], ring)
                and not inside(b["rect"], box)]
        if not near:
            bare.append(macro.name)
    results.append((not bare, "macro_keepout",
                    f"{len(macros) - len(bare)} of {len(macros)} macros have a halo or a placement blockage beside them"
                    + (": missing on " + ", ".join(bare[:5]) if bare else "")))
    return results


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def pin_sides(placed):
    die = placed.die
    wrong = []
    for pin in placed.pins.values():
        if pin.net in SUPPLY_NETS or pin.x is None:
            if pin.net not in SUPPLY_NETS:
                wrong.append(f"{pin.name} (unplaced)")
            continue
        gaps = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
        side = min(gaps, key=gaps.get)
        wanted = next((edge for prefix, edge in SIDES if pin.name.startswith(prefix)), OTHER_SIDE)
        if side != wanted:
            wrong.append(f"{pin.name} on {side}, not {wanted}")
    count = sum(1 for pin in placed.pins.values() if pin.net not in SUPPLY_NETS)
    return not wrong and count > 0, f"{count} pins, {len(wrong)} on the wrong edge" + (": " + "; ".join(wrong[:6]) if wrong else "")


def trace_chains(placed, masters):
    """Follow each scan_in through SI pins, lockup latches and buffers to a scan_out."""
    loads = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                loads.setdefault(net, []).append((instance, pin))
    drives = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            component = placed.components.get(instance)
            master = masters.get(component.master) if component else None
            if master and master.pins.get(pin) == "OUTPUT":
                drives.setdefault(instance, {})[pin] = net
    ports_on = {}
    for net, connections in placed.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                ports_on.setdefault(net, []).append(pin)

    def outputs(instance):
        return list(drives.get(instance, {}).values())

    def scan_outputs(net, depth=4):
        found = {p for p in ports_on.get(net, []) if p.startswith("scan_out")}
        if depth:
            for instance, pin in loads.get(net, []):
                master = placed.components[instance].master if instance in placed.components else ""
                if PASS_THROUGH.match(master) and pin == "A":
                    for out in outputs(instance):
                        found |= scan_outputs(out, depth - 1)
        return found

    def step(net):
        found_flops = set()
        found_ports = set()
        seen = set()
        frontier = [net]
        for _ in range(12):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                found_ports.update(p for p in ports_on.get(current, []) if p.startswith("scan_out"))
                for instance, pin in loads.get(current, []):
                    master = placed.components[instance].master if instance in placed.components else ""
                    if SCAN_FLOP.match(master):
                        if pin == "SI":
                            found_flops.add(instance)
                    elif PASS_THROUGH.match(master) and pin in ("A", "D"):
                        following.extend(outputs(instance))
                    else:
                        for out in outputs(instance):
                            found_ports |= scan_outputs(out)
            frontier = following
        return found_flops, found_ports

    chains = {}
    problems = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in placed.pins:
            problems.append(f"no pin {port}")
            continue
        net = placed.pins[port].net
        flops = []
        while True:
            found_flops, found_ports = step(net)
            if found_flops and found_ports:
                problems.append(f"chain {index} reaches both {sorted(found_ports)[0]} and a scan input after {len(flops)} flops")
                break
            if len(found_flops) > 1:
                problems.append(f"chain {index} forks after {len(flops)} flops")
                break
            if found_flops:
                flop = found_flops.pop()
                if flop in flops:
                    problems.append(f"chain {index} loops at {flop}")
                    break
                flops.append(flop)
                net = drives.get(flop, {}).get("QN") or drives.get(flop, {}).get("Q")
                if net is None:
                    problems.append(f"chain {index} stops at {flop}, whose output drives nothing")
                    break
                continue
            if found_ports != {f"scan_out[{index}]"}:
                ends = ", ".join(sorted(found_ports)) or "nothing"
                problems.append(f"chain {index} ends on {ends} after {len(flops)} flops")
            break
        chains[index] = flops
    return chains, problems


def scan_chains(placed, masters, report):
    chains, problems = trace_chains(placed, masters)
    lengths = {index: len(flops) for index, flops in chains.items()}
    in_chains = {flop for flops in chains.values() for flop in flops}
    flops = [c.name for c in placed.components.values() if FLOP.match(c.master)]
    outside = [name for name in flops if name not in in_chains]
    results = []
    detail = f"{len([n for n in lengths.values() if n])} chains traced, {len(in_chains)} of {len(flops)} flip-flops in them"
    if outside:
        detail += f"; outside any chain: {', '.join(outside[:4])}"
    if problems:
        detail += "; " + "; ".join(problems[:4])
    results.append((not problems and not outside and len(lengths) == CHAINS, "scan_chains", detail))

    if lengths and min(lengths.values()) > 0:
        spread = max(lengths.values()) / min(lengths.values()) - 1
        results.append((spread <= CHAIN_SPREAD, "scan_lengths",
                         f"lengths {min(lengths.values())} to {max(lengths.values())}, {spread:.1%} apart (at most {CHAIN_SPREAD:.0%})"))
    else:
        results.append((False, "scan_lengths", "an empty or missing chain"))

    if report is not None:
        differ = [f"chain {i}: report {report.get(i)}, layout {lengths.get(i)}"
                  for i in sorted(set(report) | set(lengths)) if report.get(i) != lengths.get(i)]
        results.append((not differ, "scan_report",
                        f"{len(report)} chains in the report" + ("; " + "; ".join(differ[:4]) if differ else ", equal to the layout's")))
    return results


def layers(placed, settings):
    results = []
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER", "M1")
    ok = top == SIGNAL_TOP_LAYER and layer_number(bottom) is not None and layer_number(bottom) <= layer_number(SIGNAL_TOP_LAYER)
    results.append((ok, "signal_layers", f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top} (signals on M1 to {SIGNAL_TOP_LAYER})"))

    high_pins = [p.name for p in placed.pins.values()
                 if p.net not in SUPPLY_NETS and (layer_number(p.layer) or 0) > layer_number(SIGNAL_TOP_LAYER)]
    results.append((not high_pins, "pin_layers", f"{len(high_pins)} signal pins above {SIGNAL_TOP_LAYER}"
                    + (": " + ", ".join(high_pins[:4]) if high_pins else "")))

    missing = []
    for net in SUPPLY_NETS:
        found = {w.layer for w in placed.special_wires if w.net == net}
        for layer in sorted(SUPPLY_LAYERS - found):
            missing.append(f"{net} has no {layer} straps")
    above = sorted({w.layer for w in placed.special_wires if (layer_number(w.layer) or 0) > 9})
    results.append((not missing and not above, "supply_layers",
                    "VDD and VSS straps on M8 and M9" if not missing and not above else "; ".join(missing + above)))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF after global placement and scan stitching")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, after the scan swap")
    parser.add_argument("--settings", required=True, help="the flow's configuration (make syntax)")
    parser.add_argument("--level", default="maputo_cta", help="the level that the configuration is read for")
    parser.add_argument("--utilization", type=int, default=54, help="the level's start utilization in percent")
    parser.add_argument("--chains", help="the flow's scan chain report")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(folder, name) for name in PLATFORM_LEFS]
    for path in lefs + [args.placed, args.floorplan, args.settings] + ([args.chains] if args.chains else []):
        if not os.path.isfile(path):
            print(f"ERROR {path} is missing")
            return 2

    masters, sites = layout_files.read_lef(lefs)
    placed = layout_files.read_def(args.placed)
    floorplan = layout_files.read_def(args.floorplan)
    try:
        settings = read_settings(args.settings, args.level)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    report = read_chain_report(args.chains) if args.chains else None

    results = []
    ok, detail = outline(placed)
    results.append((ok, "outline", detail))
    ok, detail = utilization(floorplan, masters, sites, args.utilization)
    results.append((ok, "utilization", detail))
    results.extend(macro_placement(placed, masters))
    ok, detail = pin_sides(placed)
    results.append((ok, "pin_sides", detail))
    results.extend(scan_chains(placed, masters, report))
    results.extend(layers(placed, settings))

    for ok, name, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failed = sum(1 for ok, _, _ in results if not ok)
    print(f"targets: {len(results) - failed} of {len(results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
