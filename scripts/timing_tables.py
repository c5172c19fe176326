#!/usr/bin/env python3
"""Timing tables by interface, unit and macro from the paths of one timing session per mode, corner and check."""

import argparse
import hashlib
import json
import os
import re
import sys

MODES = ("func", "shift", "bist")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")
# the tables by interface, unit and macro read setup at the slow corner and hold at the fast one
VIEWS = (("SS", "setup"), ("FF", "hold"))
# path roles that each check's session may report
ROLES = {"setup": {"setup", "latch setup", "output setup", "recovery"},
         "hold": {"hold", "latch hold", "output hold", "removal"}}
WORST_COUNT = 5
# the macro clock pins are shown at the corners of the setup sessions that bound their slew
CLOCK_CORNERS = ("SS", "TT")
CORE_CLOCK = "clk"
AGREEMENT_PS = 1.0

# path classes, first match wins; a path belongs to a row when its start matches the start pattern or its end
# matches the end pattern, and {macro} stands for the pin of any macro of the layout
BIST_REGISTERS = r"^(bist_(mode|done|fail)$|u_mbist\.|u_\w*mem\w*\.(command_|expect_|read_check|bist_fail))"
RULES = [
    ("scan", r"^(scan_in\[\d+\]|scan_en|scan_mode)$|^scan_lockup_\w+/",
     r"^scan_out\[\d+\]$|^scan_lockup_\w+/|/SI$"),
    ("reset", r"^(rst_n|aresetn)$|^u_reset_sync\.", r"^u_reset_sync\."),
    ("BIST", BIST_REGISTERS, BIST_REGISTERS),
    ("dsp_result_ready hold enables", r"^dsp_result_ready$", None),
    ("DSP result output", None, r"^dsp_result_(valid|data\[\d+\])$"),
    ("DSP pose input", r"^dsp_pose_(valid|data\[\d+\])$", r"^dsp_pose_ready$"),
    ("blob stream", r"^blob_(valid|camera\[\d+\]|data\[\d+\])$", r"^blob_ready$"),
    ("AXI", r"^(s_axi_\w+(\[\d+\])?|irq)$|^u_axi(_bridge)?\.", r"^(s_axi_\w+(\[\d+\])?|irq)$|^u_axi(_bridge)?\."),
    ("memory input paths", None, r"^{macro}/"),
    ("memory output paths", r"^{macro}/", None),
    ("association lanes' compare-and-select loop", None, r"^u_assoc\[\d+\]\.u_lane\.best_(valid|distance|index)\b"),
    ("inlier pipeline (projection lane)", r"^u_proj\[\d+\]\.", r"^u_proj\[\d+\]\."),
    ("other", r"", None),
]
CLASSES = [rule[0] for rule in RULES]

PORT_GROUPS = [
    ("dsp pose in", r"^dsp_pose_(valid|ready|data\[\d+\])$"),
    ("dsp result out", r"^dsp_result_(valid|data\[\d+\])$"),
    ("dsp_result_ready", r"^dsp_result_ready$"),
    ("blob in", r"^blob_(valid|camera\[\d+\]|data\[\d+\])$"),
    ("blob out", r"^blob_ready$"),
    ("AXI in", r"^s_axi_(awvalid|awaddr\[\d+\]|wvalid|wdata\[\d+\]|wstrb\[\d+\]|bready|arvalid|araddr\[\d+\]|rready)$"),
    ("AXI out", r"^s_axi_(awready|wready|bvalid|bresp\[\d+\]|arready|rvalid|rdata\[\d+\]|rresp\[\d+\])$"),
    ("irq", r"^irq$"),
    ("bist pins", r"^bist_(mode|done|fail)$"),
    ("scan in", r"^(scan_in\[\d+\]|scan_en|scan_mode)$"),
    ("scan out", r"^scan_out\[\d+\]$"),
    ("resets", r"^(rst_n|aresetn)$"),
]
OTHER_PORTS = "other ports"

MACRO_NAMES = [
    (r"^u_blob_mem_c(\d+)_b(\d+)$", "blob buffer camera {0} bank {1}"),
    (r"^u_track_mem_c(\d+)$", "track table camera {0}"),
    (r"^u_hist_mem_c(\d+)$", "history camera {0}"),
    (r"^u_queue_mem$", "hypothesis queue"),
    (r"^u_model_mem_l(\d+)$", "LED model copy, lane {0}"),
]
WRAPPER_BIST = r"\.(command_|expect_|read_check|bist_fail)"


class Session:
    def __init__(self, path, check):
        self.path = path
        self.worst = None
        self.paths = []
        self.untimed = set()
        self.macros = {}
        self.macro_inputs = {}
        self.macro_clocks = {}
        self.register_clocks = {}
        self.reach = []
        ended = False
        with open(path) as text:
            for number, line in enumerate(text, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "path" and len(fields) == 8:
                    query, slack, start, end, start_clock, end_clock, role = fields[1:]
                    if role not in ROLES[check]:
                        sys.exit(f"{path}:{number}: a {role} path in a {check} session")
                    self.paths.append({"query": query, "slack_ns": float(slack), "start": start, "end": end,
                                       "start_clock": start_clock, "end_clock": end_clock, "role": role})
                elif kind == "untimed" and len(fields) == 2:
                    self.untimed.add(fields[1])
                elif kind == "worst" and len(fields) == 2:
                    self.worst = float(fields[1])
                elif kind == "macro" and len(fields) == 4:
                    self.macros[fields[1]] = {"master": fields[2], "wrapper": fields[3]}
                elif kind == "macro_inputs" and len(fields) == 4:
                    self.macro_inputs[fields[1]] = (int(fields[2]), int(fields[3]))
                elif kind == "macro_clock" and len(fields) == 7:
                    self.macro_clocks[fields[1]] = {"pin": fields[2], "driver": fields[3],
                                                    "arrival_ns": nanoseconds(fields[4]),
                                                    "slew_ns": nanoseconds(fields[5]),
                                                    "driver_slew_ns": nanoseconds(fields[6])}
                elif kind == "register_clock" and len(fields) == 4:
                    self.register_clocks[fields[1]] = (int(fields[2]), float(fields[3]))
                elif kind == "reach" and len(fields) == 3:
                    self.reach.append((fields[1], fields[2]))
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
        if not ended:
            sys.exit(f"{path}: the session ended before its last line")
        if self.worst is None or not any(path["query"] == "all" for path in self.paths):
            sys.exit(f"{path}: no worst slack or no endpoint paths")

    def query(self, name):
        return [path for path in self.paths if path["query"] == name]


def nanoseconds(field):
    return None if field == "-" else float(field)


def liberty_slew_limits(paths):
    """max_transition of every pin in the given Liberty files, in ns, by cell and pin, with the library's
    default_max_transition where a pin sets none."""
    limits = {}
    for path in paths:
        with open(path) as text:
            source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.S)
        unit = re.search(r'time_unit\s*:\s*"?1(ns|ps)"?', source)
        scale = 1e-3 if unit and unit.group(1) == "ps" else 1.0
        default = re.search(r"default_max_transition\s*:\s*([\d.eE+-]+)", source)
        default = None if default is None else float(default.group(1)) * scale
        groups = []
        cell = None
        for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|\bmax_transition\s*:\s*([\d.eE+-]+)", source):
            if token.group(0) == "}":
                if groups and groups.pop()[0] == "cell":
                    cell = None
            elif token.group(1):
                name = token.group(2).strip().strip('"')
                groups.append((token.group(1), name))
                if token.group(1) == "cell":
                    cell = name
                elif token.group(1) == "pin" and cell is not None:
                    limits[cell, name] = (default, "library default")
            elif groups and groups[-1][0] == "pin" and cell is not None:
                limits[cell, groups[-1][1]] = (float(token.group(3)) * scale, "pin")
    return limits


def local(name, prefix):
    """An instance or pin name below the derivative's wrapper instance and below a generate block of the top, such
    as the one that holds the second lane's model copy."""
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    return re.sub(r"^gen_\w+\.", "", name)


class Classifier:
    def __init__(self, macros, prefix=""):
        self.prefix = prefix
        names = sorted(local(name, prefix) for name in macros)
        macro = "(" + "|".join(re.escape(name) for name in names) + ")" if names else "(?!)"
        self.rules = [(name, self.compile(start, macro), self.compile(end, macro)) for name, start, end in RULES]

    @staticmethod
    def compile(pattern, macro):
        return None if pattern is None else re.compile(pattern.replace("{macro}", macro))

    def __call__(self, path):
        start_name = local(path["start"], self.prefix)
        end_name = local(path["end"], self.prefix)
        for name, start, end in self.rules:
            if (start is not None and start.search(start_name)) or (end is not None and end.search(end_name)):
                return name
        return "other"


def unit(path, prefix=""):
    pin = path["end"] if "/" in path["end"] else path["start"]
    if "/" not in pin:
        return "port"
    return local(pin, prefix).split("/")[0].split(".")[0]


def label(path, classify):
    name = classify(path)
    return f"{name} ({unit(path, classify.prefix)})" if name == "other" else name


def macro_function(wrapper, lanes):
    for pattern, text in MACRO_NAMES:
        match = re.match(pattern, wrapper)
        if match:
            name = text.format(*match.groups())
            return name.split(",")[0] if name.startswith("LED model") and lanes == 1 else name
    return wrapper


def macro_order(wrapper):
    for index, (pattern, _) in enumerate(MACRO_NAMES):
        match = re.match(pattern, wrapper)
        if match:
            return (index, tuple(int(group) for group in match.groups()))
    return (len(MACRO_NAMES), (wrapper,))


def worst(paths):
    return min((path["slack_ns"] for path in paths), default=None)


def ranked_paths(session):
    return sorted(session.query("all"), key=lambda path: path["slack_ns"])[:WORST_COUNT]


def unsigned_picoseconds(value):
    return "no clock" if value is None else f"{value * 1000:.2f}"


def picoseconds(value):
    return "not timed" if value is None else f"{value * 1000:+.2f}"


def compress_ports(names):
    """Bus bits folded into ranges: scan_in[0:15]."""
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    folded = []
    for bus, bits in buses.items():
        bits.sort()
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        folded += [f"{bus}[{low}]" if low == high else f"{bus}[{low}:{high}]" for low, high in runs]
    return sorted(folded + singles)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else "\\-"))
    return lines + [""]


def literal(text):
    return f"``{text}``"


def tsv(path, generator, header, rows):
    with open(path, "w") as out:
        out.write(f"# {generator}\n")
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join("" if cell is None else str(cell) for cell in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True,
                        help="folder of MODE_CORNER_CHECK.tsv from flow/timing_tables.tcl")
    parser.add_argument("--chains", required=True, help="the flow's chain report")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run of this layout")
    parser.add_argument("--layout-def", required=True, help="the layout's DEF, which sign-off must have judged")
    parser.add_argument("--constraints", nargs="+", required=True, help="the mode constraints as timed here")
    parser.add_argument("--run", required=True, help="the run's name, as the documents cite it")
    parser.add_argument("--out", required=True, help="folder for the tables, TSV and JSON")
    parser.add_argument("--doc", help="folder that receives the reStructuredText tables")
    parser.add_argument("--macro-libs", nargs="+", required=True,
                        help="the macros' Liberty files, for the slew limit of their clock pins")
    parser.add_argument("--instance-prefix", default="",
                        help="wrapper instance that every instance name starts with, left out where names are matched")
    args = parser.parse_args()
    prefix = args.instance_prefix

    generator = f"generated by make tables from run {args.run}; edit scripts/timing_tables.py, not this file"
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                path = os.path.join(args.sessions, f"{mode}_{corner}_{check}.tsv")
                if not os.path.exists(path):
                    sys.exit(f"no timing session {path}")
                sessions[mode, corner, check] = Session(path, check)

    with open(args.signoff_report) as text:
        signoff = json.load(text)
    digest = sha256(args.layout_def)
    if not any(name.endswith(".def") and value == digest for name, value in signoff.get("inputs", {}).items()):
        sys.exit(f"{args.signoff_report} judged another layout than {args.layout_def}")
    changed = [name for name in args.constraints
               if name in signoff["inputs"] and sha256(name) != signoff["inputs"][name]]
    figures = signoff.get("figures", {})

    macros = sessions["func", "SS", "setup"].macros
    for key, session in sessions.items():
        if session.macros.keys() != macros.keys():
            sys.exit(f"{session.path}: another set of macros than the func SS setup session")
    classify = Classifier(macros, prefix)
    lanes = sum(1 for entry in macros.values() if re.match(r"^u_model_mem_l\d+$", local(entry["wrapper"], prefix)))
    result = {"run": args.run, "generator": generator, "sessions": {}, "signoff": [], "port_groups": [],
              "classes": [], "macros": [], "chains": [], "reach": [], "rules": RULES, "groups": PORT_GROUPS}
    rst = {}

    # worst paths
    lines = []
    worst_rows = []
    for mode in MODES:
        rows = []
        for corner, check in VIEWS:
            for path in ranked_paths(sessions[mode, corner, check]):
                name = label(path, classify)
                rows.append([f"{check} {corner}", literal(path["start"]), literal(path["end"]),
                             picoseconds(path["slack_ns"]), name])
                worst_rows.append([mode, corner, check, path["start"], path["end"], f"{path['slack_ns']:.6f}", name])
        lines += list_table(f"Worst {WORST_COUNT} endpoints in {mode}",
                            ["Check", "Start", "End", "Slack (ps)", "Class"], rows, [8, 34, 34, 8, 16])
    rst["worst_paths"] = lines
    result["worst_paths"] = worst_rows

    # worst setup and hold paths of every mode and corner
    lines = [f"The paths below are from run {args.run}.", ""]
    corner_rows = []
    for mode in MODES:
        for corner in CORNERS:
            rows = []
            for check in CHECKS:
                for path in ranked_paths(sessions[mode, corner, check]):
                    name = label(path, classify)
                    rows.append([check, literal(path["start"]), literal(path["end"]), picoseconds(path["slack_ns"]),
                                 name])
                    corner_rows.append([mode, corner, check, path["start"], path["end"],
                                        f"{path['slack_ns']:.6f}", name])
            lines += list_table(f"Worst {WORST_COUNT} setup and hold endpoints in {mode} at {corner}",
                                ["Check", "Start", "End", "Slack (ps)", "Class"], rows, [8, 34, 34, 8, 16])
    rst["corner_paths"] = lines
    result["corner_paths"] = corner_rows

    # sign-off's worst slack against this run's
    rows = []
    agreeing = 0
    for mode in MODES:
        for check in CHECKS:
            for corner in CORNERS:
                session = sessions[mode, corner, check]
                key = f"{check}_slack_{mode}_{corner}_ns"
                theirs = figures.get(key)
                difference = None if theirs is None else (session.worst - theirs) * 1000
                agrees = None if difference is None else abs(difference) <= AGREEMENT_PS
                agreeing += bool(agrees)
                if agrees is None:
                    rows.append([mode, f"{check} {corner}", picoseconds(session.worst), "no figure", "", "no figure"])
                else:
                    rows.append([mode, f"{check} {corner}", picoseconds(session.worst), picoseconds(theirs),
                                 f"{difference:+.2f}", "yes" if agrees else "no"])
                result["signoff"].append({"mode": mode, "corner": corner, "check": check, "ns": session.worst,
                                          "signoff_ns": theirs, "figure": key, "difference_ps": difference,
                                          "agrees": agrees})
    lines = list_table(f"Worst slack against sign-off's, run {args.run}",
                       ["Mode", "Check", "This run (ps)", "Sign-off (ps)", "Difference (ps)",
                        f"Within {AGREEMENT_PS:g} ps"], rows)
    lines += [f"{agreeing} of {len(rows)} figures agree within {AGREEMENT_PS:g} ps.", ""]
    missing = [entry["figure"] for entry in result["signoff"] if entry["agrees"] is None]
    if missing:
        lines += ["Sign-off's report has no figure " + ", ".join(literal(name) for name in missing) + ".", ""]
    if changed:
        lines += ["The constraints " + ", ".join(literal(name) for name in changed) +
                  " changed after the sign-off run, which timed the earlier ones.", ""]
    rst["signoff"] = lines

    # port groups
    ports = set()
    for session in sessions.values():
        ports |= {path["query"][5:] for path in session.paths if path["query"].startswith("port:")}
        ports |= {query[5:] for query in session.untimed if query.startswith("port:")}
    groups = {}
    for port in sorted(ports):
        for name, pattern in PORT_GROUPS:
            if re.match(pattern, port):
                groups.setdefault(name, []).append(port)
                break
        else:
            groups.setdefault(OTHER_PORTS, []).append(port)
    names = [name for name, _ in PORT_GROUPS if name in groups] + ([OTHER_PORTS] if OTHER_PORTS in groups else [])
    rows = []
    for name in names:
        row = [name, len(groups[name])]
        entry = {"group": name, "ports": groups[name]}
        for mode in MODES:
            for corner, check in VIEWS:
                session = sessions[mode, corner, check]
                paths = [path for port in groups[name] for path in session.query(f"port:{port}")]
                row.append(picoseconds(worst(paths)))
                entry[f"{mode}_{check}_{corner}_ns"] = worst(paths)
        rows.append(row)
        result["port_groups"].append(entry)
    header = ["Port group", "Ports"] + [f"{mode} {check} {corner}" for mode in MODES for corner, check in VIEWS]
    lines = list_table("Worst slack of each port group (ps)", header, rows)
    for mode in MODES:
        untimed = {check: {query[5:] for query in sessions[mode, corner, check].untimed
                           if query.startswith("port:")} for corner, check in VIEWS}
        both = untimed["setup"] & untimed["hold"]
        if both:
            lines += [f"Ports without a timed path in ``{mode}``: " +
                      ", ".join(literal(name) for name in compress_ports(both)) + ".", ""]
        for check in ("setup", "hold"):
            alone = untimed[check] - both
            if alone:
                lines += [f"Ports without a {check} path in ``{mode}``: " +
                          ", ".join(literal(name) for name in compress_ports(alone)) + ".", ""]

    # scan pins in shift, with the port that sets each figure
    rows = []
    for name in ("scan in", "scan out"):
        row = [name]
        for corner, check in VIEWS:
            session = sessions["shift", corner, check]
            paths = [path for port in groups.get(name, []) for path in session.query(f"port:{port}")]
            path = min(paths, key=lambda path: path["slack_ns"]) if paths else None
            port = "" if path is None else (path["start"] if "/" not in path["start"] else path["end"])
            row += [picoseconds(None if path is None else path["slack_ns"]), literal(port) if port else ""]
        rows.append(row)
    rst["scan_ports"] = list_table("Scan pins in shift", ["Pins", "Setup SS (ps)", "Worst setup at",
                                                          "Hold FF (ps)", "Worst hold at"], rows)
    rst["port_groups"] = lines

    # classes
    rows = []
    for name in CLASSES:
        row = [name]
        entry = {"class": name}
        for mode in MODES:
            for corner, check in VIEWS:
                paths = [path for path in sessions[mode, corner, check].paths if classify(path) == name]
                row.append(picoseconds(worst(paths)))
                entry[f"{mode}_{check}_{corner}_ns"] = worst(paths)
        rows.append(row)
        result["classes"].append(entry)
    rst["classes"] = list_table("Worst slack of each path class (ps)", ["Class"] + header[2:], rows)

    def show(pattern):
        if pattern is None:
            return ""
        if pattern == "":
            return "any"
        return literal(pattern.replace("{macro}", "MACRO"))

    rows = [[index + 1, name, show(start), show(end)] for index, (name, start, end) in enumerate(RULES)]
    rst["rules"] = list_table("Path classes, first match wins", ["Order", "Class", "Start matches", "End matches"],
                              rows, [6, 22, 36, 36])
    if prefix:
        rst["rules"] += [f"Instance names are matched without their prefix {literal(prefix)} and without a generate "
                         "block of the top, such as ``gen_model_l1``.", ""]

    # macros
    func_rows = []
    bist_rows = []
    for name in sorted(macros, key=lambda name: macro_order(local(macros[name]["wrapper"], prefix))):
        wrapper = macros[name]["wrapper"]
        function = macro_function(local(wrapper, prefix), lanes)
        own_bist = re.compile("^" + re.escape(wrapper) + WRAPPER_BIST)
        entry = {"macro": name, "function": function, "master": macros[name]["master"]}
        func_row = [function, literal(name)]
        bist_row = [function, literal(name)]
        for corner, check in VIEWS:
            func = sessions["func", corner, check]
            bist = sessions["bist", corner, check]
            values = {
                "func_in": worst(func.query(f"macro_in:{name}")),
                "func_out": worst([path for path in func.query(f"macro_out:{name}")
                                   if not own_bist.search(path["end"])]),
                "bist_in": worst(bist.query(f"bist_in:{name}")),
                "bist_out": worst(bist.query(f"bist_out:{name}")),
            }
            for key, value in values.items():
                entry[f"{key}_{check}_{corner}_ns"] = value
        timed, total = sessions["func", "SS", "setup"].macro_inputs.get(name, (0, 0))
        entry["func_inputs_timed"] = [timed, total]
        for corner, check in VIEWS:
            func_row.append(picoseconds(entry[f"func_in_{check}_{corner}_ns"]))
        for corner, check in VIEWS:
            func_row.append(picoseconds(entry[f"func_out_{check}_{corner}_ns"]))
        func_row.append(f"{timed} of {total}")
        for corner, check in VIEWS:
            bist_row.append(picoseconds(entry[f"bist_in_{check}_{corner}_ns"]))
        for corner, check in VIEWS:
            bist_row.append(picoseconds(entry[f"bist_out_{check}_{corner}_ns"]))
        func_rows.append(func_row)
        bist_rows.append(bist_row)
        result["macros"].append(entry)
    lines = list_table("Functional paths of each macro in func (ps)",
                       ["Macro", "Instance", "Inputs setup SS", "Inputs hold FF", "Read data setup SS",
                        "Read data hold FF", "Input pins timed"], func_rows)
    lines += list_table("BIST paths of each macro in bist (ps)",
                        ["Macro", "Instance", "Commands setup SS", "Commands hold FF", "Compare setup SS",
                         "Compare hold FF"], bist_rows)

    # clock at each macro pin in func, late arrival and slew at the setup sessions' corners
    limits = liberty_slew_limits(args.macro_libs)
    rows = []
    limit_sources = set()
    for entry in result["macros"]:
        name = entry["macro"]
        clocks = {corner: sessions["func", corner, "setup"].macro_clocks.get(name) for corner in CLOCK_CORNERS}
        missing = [corner for corner, clock in clocks.items() if clock is None]
        if missing:
            sys.exit(f"macro {name}: no clock pin line in the func setup session at {', '.join(missing)}")
        pin = clocks["SS"]["pin"]
        if (entry["master"], pin) not in limits:
            sys.exit(f"macro {name}: no pin {pin} of {entry['master']} in " + " ".join(args.macro_libs))
        limit, source = limits[entry["master"], pin]
        limit_sources.add(source)
        entry["clock_pin"] = pin
        entry["clock_driver"] = clocks["SS"]["driver"]
        entry["clock_slew_limit_ns"] = limit
        row = [entry["function"], literal(f"{name}/{pin}")]
        for corner in CLOCK_CORNERS:
            entry[f"clock_arrival_{corner}_ns"] = clocks[corner]["arrival_ns"]
            row.append(unsigned_picoseconds(clocks[corner]["arrival_ns"]))
        for corner in CLOCK_CORNERS:
            entry[f"clock_slew_{corner}_ns"] = clocks[corner]["slew_ns"]
            row.append(unsigned_picoseconds(clocks[corner]["slew_ns"]))
        for corner in CLOCK_CORNERS:
            entry[f"clock_driver_slew_{corner}_ns"] = clocks[corner]["driver_slew_ns"]
            row.append(unsigned_picoseconds(clocks[corner]["driver_slew_ns"]))
        row.append(unsigned_picoseconds(limit))
        rows.append(row)
    lines += list_table("Clock at each macro clock pin in func (ps)",
                        ["Macro", "Pin"] + [f"Arrival {corner}" for corner in CLOCK_CORNERS] +
                        [f"Slew {corner}" for corner in CLOCK_CORNERS] +
                        [f"Driver slew {corner}" for corner in CLOCK_CORNERS] + ["Slew limit SS"], rows)
    means = []
    for corner in CLOCK_CORNERS:
        registers = sessions["func", corner, "setup"].register_clocks.get(CORE_CLOCK)
        result[f"register_clock_{corner}"] = registers
        if registers is None:
            sys.exit(f"no {CORE_CLOCK} registers in the func setup session at {corner}")
        means.append(f"{registers[1] * 1000:.2f} ps at {corner}")
    strays = [entry["macro"] for entry in result["macros"]
              if not entry["clock_driver"].startswith(macros[entry["macro"]]["wrapper"] + ".u_clock_gate.u_cell/")]
    if strays:
        driven = "The clock pin of " + ", ".join(literal(name) for name in strays) + " is not on its own clock gate."
    else:
        driven = "Every macro clock pin is driven by its own wrapper's clock gate."
    lines += [f"Arrival is the rising edge's late arrival on the propagated clock, and slew the worse of rising and "
              f"falling. The pin's slew is measured at the macro view's thresholds (20 and 80%) and the driver's at "
              f"the cell library's (10 and 90%), so the first is about three quarters of the second. {driven} The "
              f"{registers[0]:,} flip-flops on ``{CORE_CLOCK}`` have a mean clock arrival of {' and '.join(means)}.",
              ""]
    if limit_sources == {"library default"}:
        lines += ["The slew limit is the default_max_transition of the macro views, whose clock pins set none. The "
                  "views are typical only and serve every corner, so the limit is an estimate.", ""]
    else:
        lines += ["The slew limit is the max_transition of the macro views' clock pins, or the library's "
                  "default_max_transition where a pin sets none. The views are typical only and serve every corner, "
                  "so the limit is an estimate.", ""]
    rst["macros"] = lines

    # where the inputs that carry exceptions reach in func
    reach = {}
    for port, pin in sessions["func", "SS", "setup"].reach:
        reach.setdefault(port, []).append(pin)
    result["reach"] = reach
    lines = []
    for port, pins in sorted(reach.items()):
        shown = ", ".join(literal(pin) for pin in pins[:8]) + (f" and {len(pins) - 8} more" if len(pins) > 8 else "")
        lines += [f"In ``func``, ``{port}`` reaches {len(pins)} timing endpoint{'s' if len(pins) != 1 else ''}: "
                  f"{shown}.", ""]
    rst["reach"] = lines

    # scan chains traced through the shift session's scan paths
    report = {}
    with open(args.chains) as text:
        header_fields = text.readline().rstrip("\n").split("\t")
        for line in text:
            row = dict(zip(header_fields, line.rstrip("\n").split("\t")))
            report[int(row["chain"])] = row
    lockups = {row["lockup"] for row in report.values() if row.get("lockup", "-") != "-"}
    links = {}
    for corner, check in VIEWS:
        for path in sessions["shift", corner, check].query("all"):
            end_instance = path["end"].rsplit("/", 1)[0] if "/" in path["end"] else path["end"]
            is_link = (path["end"].endswith("/SI") or end_instance in lockups
                       or re.fullmatch(r"scan_out\[\d+\]", path["end"]))
            if not is_link:
                continue
            start_instance = path["start"].rsplit("/", 1)[0] if "/" in path["start"] else path["start"]
            link = links.setdefault((start_instance, end_instance), dict(path, start=start_instance, end=end_instance))
            link[corner] = path["slack_ns"]
    following = {}
    for start, end in links:
        following.setdefault(start, []).append(end)
    rows = []
    for chain in sorted(report):
        row = report[chain]
        element = f"scan_in[{chain}]"
        order = []
        problem = ""
        while not re.fullmatch(r"scan_out\[\d+\]", element):
            successors = following.get(element, [])
            if len(successors) != 1:
                problem = f"{element} leads to {len(successors)} scan inputs"
                break
            link = links[element, successors[0]]
            order.append(link)
            element = successors[0]
            if len(order) > 100000:
                problem = "the chain does not end"
                break
        flops = [link for link in order[:-1] if link["end"] not in lockups] if order else []
        if not problem and element != f"scan_out[{chain}]":
            problem = f"ends at {element}"
        crossings = []
        for position, link in enumerate(order):
            if link["start"] in lockups:
                previous = order[position - 1]
                crossings.append({"latch": link["start"], "before": previous["start"], "after": link["end"],
                                  "from_clock": previous["start_clock"], "to_clock": link["end_clock"],
                                  "position": sum(1 for item in order[:position] if item["end"] not in lockups),
                                  "setup_ns": link.get("SS"), "hold_ns": link.get("FF")})
        # the scan ports are timed against clk, so only links between two cells count as crossings
        bare = [link for link in order if link["start"] not in lockups and link["start_clock"] != link["end_clock"]
                and not re.fullmatch(r"scan_(in|out)\[\d+\]", link["start"])
                and not re.fullmatch(r"scan_(in|out)\[\d+\]", link["end"])]
        entry = {"chain": chain, "traced": len(flops), "report_length": int(row["length"]), "parity": row["parity"],
                 "lockup": row.get("lockup", "-"), "crossings": crossings, "problem": problem,
                 "crossings_without_latch": [(link["start"], link["end"]) for link in bare]}
        result["chains"].append(entry)
        if crossings:
            where = "; ".join(f"after flip-flop {item['position']} of {len(flops)}: {literal(item['before'])} "
                              f"({item['from_clock']}), {literal(item['latch'])}, {literal(item['after'])} "
                              f"({item['to_clock']})" for item in crossings)
            margins = "; ".join(f"{picoseconds(item['setup_ns'])} / {picoseconds(item['hold_ns'])}"
                                for item in crossings)
        else:
            where = "none"
            margins = ""
        if bare:
            where += f"; {len(bare)} crossings without a latch"
        if problem:
            where += f"; not traced: {problem}"
        rows.append([chain, len(flops), int(row["length"]), row["parity"], where, margins])
    rst["scan_chains"] = list_table("Scan chains traced in shift", ["Chain", "Flip-flops traced", "Report length",
                                                                    "Parity", "Clock tree crossing",
                                                                    "Latch to next flip-flop, setup SS / hold FF (ps)"],
                                    rows, [6, 9, 9, 12, 50, 14])

    # outputs
    os.makedirs(args.out, exist_ok=True)
    for name, lines in rst.items():
        with open(os.path.join(args.out, f"{name}.rst"), "w") as out:
            out.write(f".. {generator}\n\n" + "\n".join(lines))
    with open(os.path.join(args.out, "tables.json"), "w") as out:
        json.dump(result, out, indent=1)
    tsv(os.path.join(args.out, "worst_paths.tsv"), generator,
        ["mode", "corner", "check", "start", "end", "slack_ns", "class"], worst_rows)
    tsv(os.path.join(args.out, "corner_paths.tsv"), generator,
        ["mode", "corner", "check", "start", "end", "slack_ns", "class"], corner_rows)
    tsv(os.path.join(args.out, "port_groups.tsv"), generator,
        ["group", "ports"] + [f"{mode}_{check}_{corner}_ns" for mode in MODES for corner, check in VIEWS],
        [[entry["group"], len(entry["ports"])] +
         [entry[f"{mode}_{check}_{corner}_ns"] for mode in MODES for corner, check in VIEWS]
         for entry in result["port_groups"]])
    tsv(os.path.join(args.out, "classes.tsv"), generator,
        ["class"] + [f"{mode}_{check}_{corner}_ns" for mode in MODES for corner, check in VIEWS],
        [[entry["class"]] + [entry[f"{mode}_{check}_{corner}_ns"] for mode in MODES for corner, check in VIEWS]
         for entry in result["classes"]])
    keys = [f"{kind}_{check}_{corner}_ns" for kind in ("func_in", "func_out", "bist_in", "bist_out")
            for corner, check in VIEWS]
    keys += [f"clock_{kind}_{corner}_ns" for kind in ("arrival", "slew", "driver_slew") for corner in CLOCK_CORNERS]
    keys += ["clock_slew_limit_ns"]
    tsv(os.path.join(args.out, "macros.tsv"), generator, ["macro", "function", "master"] + keys,
        [[entry["macro"], entry["function"], entry["master"]] + [entry[key] for key in keys]
         for entry in result["macros"]])
    if args.doc:
        os.makedirs(args.doc, exist_ok=True)
        for name, lines in rst.items():
            with open(os.path.join(args.doc, f"{name}.rst"), "w") as out:
                out.write(f".. {generator}\n\n" + "\n".join(lines))

    for entry in result["signoff"]:
        theirs = "no figure" if entry["agrees"] is None else f"{picoseconds(entry['signoff_ns'])} ps"
        within = {None: "", True: f", within {AGREEMENT_PS:g} ps", False: f", NOT within {AGREEMENT_PS:g} ps"}
        print(f"{entry['mode']:5} {entry['check']:5} {entry['corner']} {picoseconds(entry['ns']):>10} ps, "
              f"sign-off {theirs:>13}{within[entry['agrees']]}")
    print(f"tables of run {args.run} in {args.out}")


if __name__ == "__main__":
    main()
