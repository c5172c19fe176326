#!/usr/bin/env python3
"""Time the hand-off views from the SoC's side and compare each port group with its budget."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("slow", "fast")
TABLE_TITLE = "Port budgets"
MARK = "read-back table"


class Group:
    def __init__(self, name, ports, clock, budget_ps, modes):
        self.name = name
        self.ports = ports
        self.clock = clock
        self.budget_ps = budget_ps
        self.modes = modes

    @property
    def static(self):
        return self.budget_ps is None


def read_list_table(path, title):
    """Rows of the reStructuredText list-table with this title, each a list of cell texts."""
    with open(path) as text:
        lines = text.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {title}"), None)
    if start is None:
        raise ValueError(f"{path} has no list-table '{title}'")
    rows = []
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith("   "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    return rows


def expand(word):
    """Port names of a word such as ``dsp_pose_data[255:0]``."""
    word = word.strip().strip("`")
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def read_budgets(path):
    rows = read_list_table(path, TABLE_TITLE)
    header = [cell.lower() for cell in rows[0]]
    wanted = ["group", "ports", "clock", "outside delay", "modes"]
    if header != wanted:
        raise ValueError(f"{path}: the columns of '{TABLE_TITLE}' are {rows[0]}, not {wanted}")
    groups = []
    for row in rows[1:]:
        if len(row) != len(wanted):
            raise ValueError(f"{path}: row {row} of '{TABLE_TITLE}' has {len(row)} cells")
        name, ports, clock, delay, modes = row
        delay = delay.strip()
        if delay == "static":
            budget = None
        else:
            match = re.fullmatch(r"([\d.]+) ns", delay)
            if not match:
                raise ValueError(f"{path}: outside delay '{delay}' of {name} is neither 'N ns' nor 'static'")
            budget = float(match.group(1)) * 1000.0
        names = [port for word in ports.split(",") for port in expand(word)]
        groups.append(Group(name, names, clock.strip().strip("`") if budget is not None else None, budget,
                            [mode.strip().strip("`") for mode in modes.split(",")]))
    return groups


def read_wrapper_ports(path):
    ports = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)", line)
            if not match:
                continue
            direction, name = match.group(1), match.group(5)
            if match.group(2):
                for bit in range(int(match.group(4)), int(match.group(3)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_arrivals(path):
    """Mean clock arrival at the registers by clock, in ps, from the library's comment."""
    with open(path) as text:
        head = "".join(next(text, "") for _ in range(40))
    match = re.search(r'comment : "mean clock arrival at the registers: ([^"]*)"', head)
    if not match:
        raise ValueError(f"{path} gives no mean clock arrival in its library comment")
    return {clock: float(value) for clock, value in re.findall(r"(\w+) ([-\d.]+) ps", match.group(1))}


def write_soc_sdc(path, groups, mode, corner, arrivals=None):
    """The SoC's side of the budgets, from the views' mean arrivals, or without them from the session's own
    (``$::mean_arrival(CLOCK)``), as the flat session sets them."""
    lines = [f"# soc side of the port budgets in {mode} at the {corner} corner, from port registers clocked at the "
             "block's mean register arrival"]
    for group in groups:
        if group.static or mode not in group.modes:
            continue
        if arrivals is None:
            arrival = f"$::mean_arrival({group.clock})"
            late, early, later, earlier = (f"[expr {{{group.budget_ps:.2f} + {arrival}}}]", f"[expr {{{arrival}}}]",
                                           f"[expr {{{group.budget_ps:.2f} - {arrival}}}]", f"[expr {{-{arrival}}}]")
        else:
            if group.clock not in arrivals:
                raise ValueError(f"no mean arrival of {group.clock} in the {mode} {corner} view")
            arrival = arrivals[group.clock]
            late, early, later, earlier = (f"{group.budget_ps + arrival:.2f}", f"{arrival:.2f}",
                                           f"{group.budget_ps - arrival:.2f}", f"{-arrival:.2f}")
        ports = "[get_ports {" + " ".join(group.ports) + "}]"
        lines.append(f"# {group.name}")
        if group.direction == "input":
            lines.append(f"set_input_delay -clock {group.clock} -max {late} {ports}")
            lines.append(f"set_input_delay -clock {group.clock} -min {early} {ports}")
        else:
            lines.append(f"set_output_delay -clock {group.clock} -max {later} {ports}")
            lines.append(f"set_output_delay -clock {group.clock} -min {earlier} {ports}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_wrapper(path, wrapper, cell):
    """The wrapper with the block instantiated under the level's cell name."""
    with open(wrapper) as text:
        source = text.read()
    source, count = re.subn(r"^(\s*)\w+(\s+u_block\s*\()", rf"\g<1>{cell}\g<2>", source, flags=re.M)
    if count != 1:
        raise ValueError(f"{wrapper} instantiates u_block {count} times, not once")
    with open(path, "w") as out:
        out.write(source)


def run_session(args, wrapper, mode, corner, soc_sdc, rows_path, log_path):
    environment = dict(os.environ,
                       FLOW_LIBS=args.libs_slow if corner == "slow" else args.libs_fast,
                       FLOW_LIBERTY=os.path.join(args.views, f"{args.cell}_{mode}_{corner}.lib"),
                       FLOW_TECH_LEF=args.tech_lef, FLOW_LEF=os.path.join(args.views, f"{args.cell}.lef"),
                       FLOW_WRAPPER=wrapper,
                       FLOW_VIEW_SDC=os.path.join(args.views, f"{args.cell}_{mode}.sdc"),
                       FLOW_SOC_SDC=soc_sdc, FLOW_READBACK=rows_path)
    return run_tool(args, args.script, environment, rows_path, log_path)


def run_flat_session(args, mode, corner, budget_sdc, rows_path, log_path):
    """The flat layout on sign-off's parasitics of the corner, with the mode's constraints and the budgets."""
    spef = args.flat_spef_slow if corner == "slow" else args.flat_spef_fast
    for path in (args.flat_database, spef, args.constraints):
        if not path or not os.path.exists(path):
            return f"{path} is missing"
    environment = dict(os.environ,
                       FLOW_LIBS=args.flat_libs_slow if corner == "slow" else args.flat_libs_fast,
                       FLOW_DATABASE=args.flat_database, FLOW_SPEF=spef,
                       FLOW_MODE_SDC=os.path.join(args.constraints, f"{mode}.sdc"),
                       FLOW_VIEW_SDC=os.path.join(args.views, f"{args.cell}_{mode}.sdc"),
                       FLOW_BUDGET_SDC=budget_sdc, FLOW_READBACK=rows_path)
    return run_tool(args, args.flat_script, environment, rows_path, log_path)


def run_tool(args, script, environment, rows_path, log_path):
    words = shlex.split(args.tool) + [script]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout_s).returncode
    except subprocess.TimeoutExpired:
        return f"timed out after {args.timeout_s} s"
    except OSError as error:
        return f"cannot start {words[0]}: {error}"
    if status != 0:
        return f"exit {status}, see {log_path}"
    if not os.path.isfile(rows_path):
        return f"no rows written, see {log_path}"
    return None


def read_rows(path):
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["port", "check", "slack_ps", "pin_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in text:
            port, check, slack, pin = line.rstrip("\n").split("\t")
            rows[(port, check)] = (slack, pin)
    return rows


def read_flat_rows(path):
    """Mean clock arrivals and the rows of a flat session: slack by port and check, or why there is none."""
    arrivals = {}
    rows = {}
    with open(path) as text:
        lines = text.read().splitlines()
    while lines and lines[0].startswith("#"):
        match = re.fullmatch(r"# mean clock arrival (\w+) ([-\d.]+) ps", lines.pop(0))
        if match:
            arrivals[match.group(1)] = float(match.group(2))
    if not lines or lines[0].split("\t") != ["port", "check", "slack_ps"]:
        raise ValueError(f"{path}: unexpected header {lines[:1]}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("setup", "hold"):
            raise ValueError(f"{path}: unreadable row '{line}'")
        rows[(fields[0], fields[1])] = fields[2]
    if not arrivals:
        raise ValueError(f"{path} gives no mean clock arrival")
    return arrivals, rows


def judge_flat(group, rows):
    """Worst setup and hold slack of a group in the flat session, and its ports without a timed path."""
    result = {"setup": None, "hold": None, "untimed": []}
    for port in group.ports:
        for check in ("setup", "hold"):
            text = rows.get((port, check), "no row")
            try:
                slack = float(text)
            except ValueError:
                result["untimed"].append(f"{port} ({text})")
                continue
            result[check] = slack if result[check] is None else min(result[check], slack)
    return result


def compare(view, flat, bound_ps):
    """The views' slack less the flat slack of a group, by check; positive where the views are optimistic."""
    result = {"setup": None, "hold": None, "largest": None, "untimed": flat["untimed"]}
    if flat["untimed"] or view["untimed"] or view["constant"]:
        result["verdict"] = "MISS"
        return result
    for check in ("setup", "hold"):
        result[check] = view[f"{check}_slack"] - flat[check]
    result["largest"] = max(result["setup"], result["hold"], key=abs)
    result["verdict"] = "within" if abs(result["largest"]) <= bound_ps else "DIFF"
    return result


def judge(group, rows):
    """One line of figures for a group in one session: worst slacks, figures at the pin, untimed ports."""
    result = {"setup_slack": None, "hold_slack": None, "setup_pin": None, "hold_pin": None, "untimed": [],
              "constant": []}
    for port in group.ports:
        for check in ("setup", "hold"):
            slack, pin = rows.get((port, check), ("no row", "-"))
            if slack.startswith("constant"):
                result["constant"].append(port)
                continue
            try:
                slack, pin = float(slack), float(pin)
            except ValueError:
                result["untimed"].append(port)
                continue
            key = f"{check}_slack"
            result[key] = slack if result[key] is None else min(result[key], slack)
            key = f"{check}_pin"
            # the largest setup or hold time of an input; the longest and the shortest clock-to-output of an output
            pick = min if (group.direction == "output" and check == "hold") else max
            result[key] = pin if result[key] is None else pick(result[key], pin)
    result["untimed"] = sorted(set(result["untimed"]))
    result["constant"] = sorted(set(result["constant"]))
    if group.static:
        result["verdict"] = "static" if len(result["constant"]) == len(group.ports) else "MISS"
    elif result["untimed"] or result["constant"]:
        result["verdict"] = "MISS"
    else:
        result["verdict"] = "meets" if min(result["setup_slack"], result["hold_slack"]) >= 0 else "MISS"
    return result


def number(value):
    return "-" if value is None else f"{value:.1f}"


def write_report(path, groups, results, arrivals):
    lines = ["mean clock arrival at the registers, ps"]
    for (mode, corner), values in sorted(arrivals.items()):
        lines.append(f"  {mode:6} {corner:5} " + ", ".join(f"{clock} {value:.2f}" for clock, value in values.items()))
    lines.append("")
    header = (f"{'group':18} {'dir':6} {'budget':>7} {'mode':6} {'corner':6} {'setup/max':>10} {'hold/min':>10} "
              f"{'setup slack':>12} {'hold slack':>11}  result")
    lines += ["setup and hold times at the pins of inputs, longest and shortest clock-to-output of outputs, ps", "",
              header, "-" * len(header)]
    for group in groups:
        for mode in group.modes:
            for corner in CORNERS:
                result = results.get((group.name, mode, corner))
                if result is None:
                    continue
                budget = "static" if group.static else f"{group.budget_ps:.0f}"
                note = ""
                if result["untimed"]:
                    note = f" (no path: {', '.join(result['untimed'][:4])})"
                elif result["constant"] and not group.static:
                    note = f" (constant: {', '.join(result['constant'][:4])})"
                lines.append(f"{group.name:18} {group.direction[:3]:6} {budget:>7} {mode:6} {corner:6} "
                             f"{number(result['setup_pin']):>10} {number(result['hold_pin']):>10} "
                             f"{number(result['setup_slack']):>12} {number(result['hold_slack']):>11}  "
                             f"{result['verdict']}{note}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_flat_report(path, groups, results, flat_results, flat_arrivals, bound_ps):
    lines = ["", "mean clock arrival at the registers in the flat sessions, ps"]
    for (mode, corner), values in sorted(flat_arrivals.items()):
        lines.append(f"  {mode:6} {corner:5} " + ", ".join(f"{clock} {value:.2f}" for clock, value in values.items()))
    lines.append("")
    header = (f"{'group':18} {'mode':6} {'corner':6} {'setup views':>11} {'flat':>8} {'less flat':>9} "
              f"{'hold views':>10} {'flat':>8} {'less flat':>9}  result")
    lines += [f"slack of the views against the flat layout on sign-off's parasitics, ps; bound {bound_ps:g} ps", "",
              header, "-" * len(header)]
    for group in groups:
        for mode in group.modes:
            for corner in CORNERS:
                result = flat_results.get((group.name, mode, corner))
                if result is None:
                    continue
                view = results[(group.name, mode, corner)]
                flat = {check: (None if result[check] is None else view[f"{check}_slack"] - result[check])
                        for check in ("setup", "hold")}
                note = f" (no flat path: {', '.join(result['untimed'][:4])})" if result["untimed"] else ""
                lines.append(f"{group.name:18} {mode:6} {corner:6} {number(view['setup_slack']):>11} "
                             f"{number(flat['setup']):>8} {signed(result['setup']):>9} "
                             f"{number(view['hold_slack']):>10} {number(flat['hold']):>8} "
                             f"{signed(result['hold']):>9}  {result['verdict']}{note}")
    with open(path, "a") as out:
        out.write("\n".join(lines) + "\n")


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def list_table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write_table(path, groups, results, arrivals, flat_results=None, bound_ps=None):
    """The doc's tables: the mean clock arrivals, per group the worst figures over the modes of its budget, and the
    largest difference from the flat layout."""
    clocks = list(dict.fromkeys(clock for values in arrivals.values() for clock in values))
    arrival_rows = [["Clock"] + [f"{corner.capitalize()}" for corner in CORNERS]]
    for clock in clocks:
        cells = [f"``{clock}``"]
        for corner in CORNERS:
            values = sorted({round(values[clock], 1) for (mode, where), values in arrivals.items()
                             if where == corner and clock in values})
            cells.append(f"{values[0]:.1f} ps" if len(values) == 1 else f"{values[0]:.1f} to {values[-1]:.1f} ps")
        arrival_rows.append(cells)
    rows = [["Group", "Outside delay", "Slow: setup or longest output", "Slow: hold or shortest output",
             "Fast: setup or longest output", "Fast: hold or shortest output", "Least slack", "Result"]]
    for group in groups:
        cells = [group.name, "static" if group.static else f"{group.budget_ps / 1000:g} ns"]
        margins = []
        verdicts = set()
        for corner in CORNERS:
            found = [results[(group.name, mode, corner)] for mode in group.modes
                     if (group.name, mode, corner) in results]
            verdicts |= {result["verdict"] for result in found}
            for check in ("setup", "hold"):
                values = [result[f"{check}_pin"] for result in found if result[f"{check}_pin"] is not None]
                pick = min if (group.direction == "output" and check == "hold") else max
                cells.append(f"{pick(values):.0f} ps" if values else "-")
            for result in found:
                margins += [value for value in (result["setup_slack"], result["hold_slack"]) if value is not None]
        cells.append(f"{min(margins):.0f} ps" if margins else "-")
        cells.append("miss" if "MISS" in verdicts else ("static" if group.static else "meets"))
        rows.append(cells)
    lines = list_table("Mean clock arrival at the registers", arrival_rows) + [""]
    lines += list_table("Port timing of the views", rows)
    if flat_results is not None:
        rows = [["Group", "Setup: views less flat", "Hold: views less flat", "Result"]]
        for group in groups:
            found = [result for (name, mode, corner), result in flat_results.items() if name == group.name]
            if not found:
                continue
            cells = [group.name]
            for check in ("setup", "hold"):
                values = [result[check] for result in found if result[check] is not None]
                cells.append(f"{max(values, key=abs):+.1f} ps" if values else "-")
            verdicts = {result["verdict"] for result in found}
            cells.append("within" if verdicts == {"within"} else f"beyond {bound_ps:g} ps")
            rows.append(cells)
        lines += [""] + list_table("Port slack of the views against the flat layout", rows)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def marked(line, mark):
    """A comment line that opens with the mark, alone or followed by a comma."""
    return line == mark or line.startswith(mark + ",")


def splice(doc, table, mark):
    begin_mark = f".. begin {mark}"
    end_mark = f".. end {mark}"
    with open(doc) as text:
        lines = text.read().splitlines()
    begin = [index for index, line in enumerate(lines) if marked(line, begin_mark)]
    end = [index for index, line in enumerate(lines) if marked(line, end_mark)]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        print(f"ERROR {doc} needs one '{begin_mark}' line and one '{end_mark}' line after it")
        return 2
    if not os.path.isfile(table):
        print(f"ERROR {table} is missing: the read-back did not run")
        return 2
    with open(table) as text:
        new = text.read().splitlines()
    lines = lines[:begin[0] + 1] + [""] + new + [""] + lines[end[0]:]
    with open(doc, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{doc}: read-back table replaced from {table}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", help="folder of the hand-off views")
    parser.add_argument("--cell", default="maputo_cta", help="the block's cell name, which the views are named after")
    parser.add_argument("--budgets", help="document with the list-table 'Port budgets'")
    parser.add_argument("--wrapper", help="netlist that instantiates the block with ports of the same names")
    parser.add_argument("--script", help="the timing session's Tcl script")
    parser.add_argument("--tool", help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--tech-lef")
    parser.add_argument("--libs-slow", default="", help="cell libraries of the slow corner, for the port drivers")
    parser.add_argument("--libs-fast", default="", help="cell libraries of the fast corner")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--work", help="folder for the SoC-side constraints, rows and logs")
    parser.add_argument("--report")
    parser.add_argument("--table", help="reStructuredText table of the worst figures by group")
    parser.add_argument("--splice", help="replace the read-back table of this document with --table, and stop")
    parser.add_argument("--mark", default=MARK, help="the words that open the table's begin and end comments")
    parser.add_argument("--timeout-s", type=int, default=900)
    flat = parser.add_argument_group("comparison with the flat layout on sign-off's parasitics")
    flat.add_argument("--flat-script", help="the flat timing session's Tcl script")
    flat.add_argument("--flat-database", help="the layout that the views were written from")
    flat.add_argument("--flat-spef-slow", help="sign-off's parasitics of the layout at the slow corner")
    flat.add_argument("--flat-spef-fast", help="and at the fast corner")
    flat.add_argument("--flat-libs-slow", default="", help="cell and memory libraries of the slow corner")
    flat.add_argument("--flat-libs-fast", default="", help="cell and memory libraries of the fast corner")
    flat.add_argument("--constraints", help="folder of the mode SDCs without their driving cells")
    flat.add_argument("--flat-rows", help="folder of rows from earlier flat sessions (MODE_CORNER.tsv), in place of "
                      "running them")
    flat.add_argument("--bound-ps", type=float, help="largest difference allowed between the views' slack and the "
                      "flat slack of a group")
    args = parser.parse_args()
    compare_flat = bool(args.flat_script or args.flat_rows)
    if compare_flat and args.bound_ps is None:
        print("ERROR the comparison with the flat layout needs --bound-ps")
        return 2

    if args.splice:
        return splice(args.splice, args.table, args.mark)

    try:
        groups = read_budgets(args.budgets)
        ports = read_wrapper_ports(args.wrapper)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    unknown = [port for group in groups for port in group.ports if port not in ports]
    if unknown:
        print(f"ERROR ports of the budget table that the block does not have: {', '.join(unknown[:6])}")
        return 2
    for group in groups:
        directions = {ports[port] for port in group.ports}
        if len(directions) != 1:
            print(f"ERROR group {group.name} mixes inputs and outputs")
            return 2
        group.direction = directions.pop()

    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "wrapper.v")
    try:
        write_wrapper(wrapper, args.wrapper, args.cell)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    modes = [mode for mode in args.modes]
    results = {}
    arrivals = {}
    flat_results = {}
    flat_arrivals = {}
    errors = []
    for mode in modes:
        for corner in CORNERS:
            session = f"{mode}_{corner}"
            try:
                arrivals[(mode, corner)] = read_arrivals(os.path.join(args.views, f"{args.cell}_{session}.lib"))
                soc_sdc = os.path.join(args.work, f"soc_{session}.sdc")
                write_soc_sdc(soc_sdc, groups, mode, corner, arrivals[(mode, corner)])
            except (OSError, ValueError) as error:
                errors.append(f"{session}: {error}")
                continue
            rows_path = os.path.join(args.work, f"{session}.tsv")
            if os.path.exists(rows_path):
                os.remove(rows_path)
            error = run_session(args, wrapper, mode, corner, soc_sdc, rows_path,
                                os.path.join(args.work, f"{session}.log"))
            if error:
                errors.append(f"{session}: {error}")
                continue
            rows = read_rows(rows_path)
            for group in groups:
                if mode in group.modes:
                    results[(group.name, mode, corner)] = judge(group, rows)
            if not compare_flat:
                continue

            if args.flat_rows:
                flat_path = os.path.join(args.flat_rows, f"{session}.tsv")
            else:
                flat_path = os.path.join(args.work, f"flat_{session}.tsv")
                budget_sdc = os.path.join(args.work, f"flat_{session}.sdc")
                write_soc_sdc(budget_sdc, groups, mode, corner)
                if os.path.exists(flat_path):
                    os.remove(flat_path)
                error = run_flat_session(args, mode, corner, budget_sdc, flat_path,
                                         os.path.join(args.work, f"flat_{session}.log"))
                if error:
                    errors.append(f"flat {session}: {error}")
                    continue
            try:
                flat_arrivals[(mode, corner)], flat_rows = read_flat_rows(flat_path)
            except (OSError, ValueError) as error:
                errors.append(f"flat {session}: {error}")
                continue
            for group in groups:
                if mode in group.modes and not group.static:
                    flat_results[(group.name, mode, corner)] = compare(
                        results[(group.name, mode, corner)], judge_flat(group, flat_rows), args.bound_ps)

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        return 2
    write_report(args.report, groups, results, arrivals)
    if compare_flat:
        write_flat_report(args.report, groups, results, flat_results, flat_arrivals, args.bound_ps)
    if args.table:
        write_table(args.table, groups, results, arrivals, flat_results if compare_flat else None, args.bound_ps)

    misses = 0
    for group in groups:
        for mode in group.modes:
            for corner in CORNERS:
                result = results.get((group.name, mode, corner))
                if result and result["verdict"] == "MISS":
                    misses += 1
                    reason = (f"no path from or to {', '.join(result['untimed'][:4])}" if result["untimed"] else
                              f"setup slack {number(result['setup_slack'])} ps, "
                              f"hold slack {number(result['hold_slack'])} ps")
                    if group.static:
                        reason = "not held constant"
                    print(f"MISS {group.name} in {mode} at {corner}: {reason}")
    checks = len(results)
    print(f"read-back: {checks - misses} of {checks} group checks meet their budgets; report {args.report}")
    if not compare_flat:
        return 1 if misses else 0

    apart = 0
    for (name, mode, corner), result in flat_results.items():
        if result["verdict"] == "MISS":
            apart += 1
            print(f"DIFF {name} in {mode} at {corner}: no flat path from or to {', '.join(result['untimed'][:4])}"
                  if result["untimed"] else f"DIFF {name} in {mode} at {corner}: the views time no path")
        elif result["verdict"] == "DIFF":
            apart += 1
            print(f"DIFF {name} in {mode} at {corner}: views less flat {result['setup']:+.2f} ps in setup, "
                  f"{result['hold']:+.2f} ps in hold, beyond {args.bound_ps:g} ps")
    compared = [item for item in flat_results.items() if item[1]["largest"] is not None]
    if compared:
        (name, mode, corner), result = max(compared, key=lambda item: abs(item[1]["largest"]))
        check = "setup" if result["largest"] == result["setup"] else "hold"
        print(f"flat comparison: largest difference {result['largest']:+.2f} ps ({name}, {mode}, {corner}, {check})")
    print(f"flat comparison: {len(flat_results) - apart} of {len(flat_results)} group checks within "
          f"{args.bound_ps:g} ps of the flat layout on sign-off's parasitics")
    return 1 if misses or apart or not flat_results else 0


if __name__ == "__main__":
    sys.exit(main())
