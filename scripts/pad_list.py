import argparse
import json
import pathlib
import re
import sys

SIDES = ("west", "south", "east", "north")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
DIRECTIONS = {
    "sg13g2_IOPadIn": "in",
    "sg13g2_IOPadOut30mA": "out",
    "sg13g2_IOPadInOut30mA": "inout",
}
SUPPLIES = {
    "sg13g2_IOPadVdd": "core supply VDD",
    "sg13g2_IOPadVss": "core ground VSS",
    "sg13g2_IOPadIOVdd": "I/O supply IOVDD",
    "sg13g2_IOPadIOVss": "I/O ground IOVSS",
}
CHECK_ITEMS = {
    "setup": "setup",
    "output setup": "output_setup",
    "hold": "hold",
    "output hold": "output_hold",
    "recovery": "recovery",
    "removal": "removal",
}
# In shift these functional clock inputs only reach their clock muxes, which test_mode turns away from them, so
# they start no path although the tester budget covers them. clk_sdram still reaches sdram_clk.
NO_PATH = {"shift": {"clk_pixel", "clk_host", "clk_ring"}}


class ReportError(Exception):
    pass


# LAYOUT

def read_pads(def_file):
    """Pad and corner cells of the DEF: instance, master and bond pad centre in um."""
    masters = {}
    bond_pads = {}
    units = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as stream:
        inside = False
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = component.match(line)
            if not match:
                continue
            name, master, x, y = match.groups()
            if name.startswith("IO_BOND_"):
                bond_pads[name[len("IO_BOND_"):]] = (int(x), int(y))
            elif name.startswith(("u_pad_", "u_corner_")):
                masters[name] = master
    if units is None or not masters:
        raise ReportError(f"{def_file}: no units or no pad cells")

    pads = []
    for name, master in masters.items():
        if name.startswith("u_corner_"):
            continue
        if name not in bond_pads:
            raise ReportError(f"{def_file}: pad {name} has no bond pad")
        x, y = bond_pads[name]
        pads.append({"instance": name, "master": master,
                     "x": x / units + 35.0, "y": y / units + 35.0})
    corners = sorted(name for name in masters if name.startswith("u_corner_"))
    return pads, corners


def ring_order(pads):
    """Sides by the nearest die edge; west and east run south to north, south and north west to east."""
    extent = max(max(pad["x"], pad["y"]) for pad in pads) + min(min(pad["x"], pad["y"]) for pad in pads)
    sides = {side: [] for side in SIDES}
    for pad in pads:
        distances = {"west": pad["x"], "east": extent - pad["x"], "south": pad["y"], "north": extent - pad["y"]}
        pad["side"] = min(distances, key=distances.get)
        sides[pad["side"]].append(pad)
    for side, members in sides.items():
        members.sort(key=lambda pad: pad["y"] if side in ("west", "east") else pad["x"])
        for index, pad in enumerate(members, 1):
            pad["position"] = f"{side[0].upper()}{index}"
            pad["along"] = pad["y"] if side in ("west", "east") else pad["x"]
    return sides


def port_name(instance):
    stem = instance[len("u_pad_"):].removesuffix(".u_cell")
    match = re.fullmatch(r"(\w+?)_(\d+)", stem)
    if match and match.group(1) in ("host_data", "sdram_dq", "sdram_a", "sdram_ba", "sdram_dqm", "disp_data"):
        return f"{match.group(1)}[{match.group(2)}]"
    return stem


# SIGN-OFF REPORTS

def read_run(folder):
    """Verdict, open items and, for each mode and corner, the constraints and slacks of every port."""
    folder = pathlib.Path(folder)
    report_file = folder / "report.json"
    if not report_file.is_file():
        raise ReportError(f"{report_file}: missing")
    report = json.loads(report_file.read_text())
    for key in ("verdict", "checks"):
        if key not in report:
            raise ReportError(f"{report_file}: no {key}")
    if "slack" not in report["checks"]:
        raise ReportError(f"{report_file}: no slack check")
    run = {"name": report.get("name", folder.name), "verdict": report["verdict"], "report": report, "timing": {}}

    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            tsv = folder / "timing" / mode / corner_name / "sta.tsv"
            if not tsv.is_file():
                raise ReportError(f"{tsv}: missing")
            run["timing"][mode, corner] = read_timing(tsv)
    return run


def read_timing(tsv):
    ports = {}
    constraints = {}
    slacks = {}

    def constrain(port, entry):
        constraints.setdefault(port, []).append(entry)

    with open(tsv) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port":
                ports[fields[1]] = fields[2]
            elif kind == "slack":
                if len(fields) != 7:
                    raise ReportError(f"{tsv}:{number}: unread slack line")
                _, min_max, check, _, value, end, start = fields
                if check not in CHECK_ITEMS:
                    continue
                for port in (end, start):
                    if "/" not in port:
                        side = "max" if min_max == "max" else "min"
                        worst = slacks.setdefault(port, {}).get(side)
                        if worst is None or float(value) < worst[0]:
                            slacks[port][side] = (float(value), CHECK_ITEMS[check])
            elif kind == "sdc":
                command = fields[1]
                targets = [field[len("ports:"):] for field in fields if field.startswith("ports:")]
                clocks = [field[len("clocks:"):] for field in fields if field.startswith("clocks:")]
                if command in ("set_input_delay", "set_output_delay"):
                    bounds = [bound for bound in ("min", "max") if f"-{bound}" in fields] or ["min", "max"]
                    for bound in bounds:
                        constrain(targets[-1], {"command": command, "value": float(fields[2]), "clock": clocks[0],
                                                "bound": bound, "fall": "-clock_fall" in fields})
                elif command == "create_clock":
                    constrain(targets[-1], {"command": command, "clock": fields[3], "period": float(fields[5])})
                elif command == "create_generated_clock":
                    constrain(targets[-1], {"command": command, "clock": fields[3], "master": clocks[0]})
                elif command == "set_case_analysis":
                    constrain(targets[-1], {"command": command, "value": fields[2]})
                elif command == "set_load":
                    constrain(targets[-1], {"command": command, "value": float(fields[-2])})
                elif command == "set_max_delay" and "-from" in fields:
                    constrain(fields[fields.index("-from") + 1][len("ports:"):],
                              {"command": command, "value": float(fields[-1])})
    if not ports:
        raise ReportError(f"{tsv}: no port lines")
    return {"ports": ports, "constraints": constraints, "slacks": slacks}


def open_items(run):
    """Failed items of the sign-off checks by name, with their listed reason or None."""
    items = {}
    for check, content in run["report"]["checks"].items():
        for item in content.get("items", []):
            if item.get("status") == "fail":
                items[f"{check}:{item['name']}"] = item
    return items


# TABLE CONTENT

def board_figure(port, constraints):
    entries = constraints.get(port, [])
    by_command = {}
    for entry in entries:
        by_command.setdefault(entry["command"], []).append(entry)
    parts = []
    if "create_clock" in by_command:
        clock = by_command["create_clock"][0]
        parts.append(f"clock {clock['clock']}, {clock['period']:.3f} ns")
    if "create_generated_clock" in by_command:
        parts.append(f"forwarded {by_command['create_generated_clock'][0]['master']}")
    if "set_case_analysis" in by_command:
        parts.append(f"held at {by_command['set_case_analysis'][0]['value']}")
    for command, words in (("set_input_delay", "arrives {min:g} to {max:g} after"),
                           ("set_output_delay", "setup {max:g}, hold {hold:g} at")):
        delays = by_command.get(command, [])
        if not delays:
            continue
        bounds = {entry["bound"]: entry["value"] for entry in delays}
        if set(bounds) != {"min", "max"}:
            raise ReportError(f"{port}: {command} without both bounds")
        edges = "both edges of" if any(entry["fall"] for entry in delays) else "the rise of"
        parts.append(words.format(min=bounds["min"], max=bounds["max"], hold=-bounds["min"]) + f" {edges} "
                     + delays[0]["clock"])
    if "set_max_delay" in by_command:
        parts.append(f"asynchronous, within {by_command['set_max_delay'][0]['value']:g}")
    if "set_load" in by_command:
        parts.append(f"{by_command['set_load'][0]['value'] / 1000:g} pF")
    return ", ".join(parts)


def timed(port, constraints):
    commands = {entry["command"] for entry in constraints.get(port, [])}
    if commands & {"create_clock", "create_generated_clock", "set_case_analysis"}:
        return bool(commands & {"set_output_delay"}) and "create_generated_clock" not in commands
    return bool(commands & {"set_input_delay", "set_output_delay", "set_max_delay"})


def slack_cell(run_label, run, mode, corner, port, items, misses):
    timing = run["timing"][mode, corner]
    if port not in timing["ports"]:
        raise ReportError(f"{run['name']} {mode} {corner}: no port {port}")
    expected = timed(port, timing["constraints"])
    found = timing["slacks"].get(port)
    commands = {entry["command"] for entry in timing["constraints"].get(port, [])}
    if port in NO_PATH.get(mode, set()):
        if found:
            raise ReportError(f"{run['name']} {mode} {corner}: {port} starts a path, listed as starting none")
        return "no path"
    if not expected:
        if found and "create_clock" not in commands:
            raise ReportError(f"{run['name']} {mode} {corner}: {port} has slacks but no budget")
        return "held" if "set_case_analysis" in commands else "clock"
    if not found:
        raise ReportError(f"{run['name']} {mode} {corner}: no slack line for {port}")
    text = []
    for side in ("max", "min"):
        if side not in found:
            text.append("-")
            continue
        value, item = found[side]
        text.append(f"{value:+.3f}")
        if value < 0:
            key = f"slack:{item}/{mode}/{CORNERS[corner]}"
            listed = items.get(key, {}).get("pending")
            misses.setdefault((run_label, key), listed)
    return " / ".join(text)


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell if cell else ""))
    lines.append("")
    return lines


def miss_marks(pad_misses):
    keys = sorted({key.rsplit("/", 1)[0] for _, key in pad_misses})
    return f" (miss, open item {', '.join(keys)})" if keys else ""


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--frozen", required=True, help="sign-off folder of the frozen design")
    parser.add_argument("--eco", required=True, help="sign-off folder of the ECO")
    parser.add_argument("--frozen-run", required=True, help="name of the run that made the frozen reports")
    parser.add_argument("--eco-run", required=True, help="name of the run that made the ECO reports")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if not arguments.frozen_run.strip() or not arguments.eco_run.strip():
        raise ReportError("the runs that made the reports must be named")

    pads, corners = read_pads(arguments.def_file)
    sides = ring_order(pads)
    runs = {"frozen": read_run(arguments.frozen), "ECO": read_run(arguments.eco)}
    labels = {"frozen": arguments.frozen_run, "ECO": arguments.eco_run}
    database_names = {label: f"{label} in run {run}" for label, run in labels.items()}
    items = {label: open_items(run) for label, run in runs.items()}
    constraints = {mode: runs["frozen"]["timing"][mode, "slow"]["constraints"] for mode in MODES}
    for label, run in runs.items():
        for (mode, corner), timing in run["timing"].items():
            if timing["constraints"] != constraints[mode]:
                raise ReportError(f"{run['name']} {mode} {corner}: port constraints differ from the frozen slow ones")

    lines = [
        f".. Generated by scripts/pad_list.py (make pad-list) from the routed DEF and the sign-off reports of "
        f"{runs['frozen']['name']} ({labels['frozen']}) and {runs['ECO']['name']} ({labels['ECO']}); "
        "not edited by hand.",
        "",
    ]
    if labels["frozen"] == labels["ECO"]:
        made_by = (f"run {labels['frozen']} (frozen design, verdict {runs['frozen']['verdict']}; ECO, verdict "
                   f"{runs['ECO']['verdict']})")
    else:
        made_by = (f"run {labels['frozen']} (frozen design, verdict {runs['frozen']['verdict']}) and run "
                   f"{labels['ECO']} (ECO, verdict {runs['ECO']['verdict']})")
    lines += [
        f"Slacks are the worst of each pad in the sign-off reports of {made_by}, "
        "in ns, as setup / hold. A clock pin and a pin held by case analysis show no slack, and a miss is marked "
        "and its open item listed below the tables.",
        "",
    ]

    misses = {}
    headers = ["Position", "Pad", "Along side (um)", "Cell", "Dir", "Clock or use", "Board figure (ns)",
               "frozen slow", "frozen fast", "ECO slow", "ECO fast"]
    for mode, title in (("func", "Functional mode"), ("shift", "Scan shift (tester)")):
        lines += [title, "~" * len(title), ""]
        for side in SIDES:
            rows = []
            for pad in sides[side]:
                master = pad["master"]
                if master in SUPPLIES:
                    if mode == "shift":
                        continue
                    rows.append([pad["position"], f"``{pad['instance']}``", f"{pad['along']:.0f}", master,
                                 "supply", SUPPLIES[master], "", "", "", "", ""])
                    continue
                if master not in DIRECTIONS:
                    raise ReportError(f"{pad['instance']}: unknown pad cell {master}")
                port = port_name(pad["instance"])
                clocks = sorted({entry["clock"] for entry in constraints[mode].get(port, [])
                                 if "clock" in entry and entry["command"] != "create_clock"})
                pad_misses = {}
                cells = []
                for label in ("frozen", "ECO"):
                    for corner in CORNERS:
                        cells.append(slack_cell(database_names[label], runs[label], mode, corner, port, items[label],
                                                pad_misses))
                misses.update(pad_misses)
                commands = {entry["command"] for entry in constraints[mode].get(port, [])}
                if "create_clock" in commands:
                    use = "clock"
                elif "create_generated_clock" in commands:
                    use = "forwarded clock"
                elif "set_case_analysis" in commands:
                    use = "static"
                elif clocks:
                    use = ", ".join(clocks)
                elif "set_max_delay" in commands:
                    use = "asynchronous"
                else:
                    use = "untimed"
                rows.append([pad["position"], f"``{port}``{miss_marks(pad_misses)}", f"{pad['along']:.0f}", master,
                             DIRECTIONS[master], use, board_figure(port, constraints[mode])] + cells)
            lines += [f"{side.capitalize()} side ({len(sides[side])} pads)" if mode == "func"
                      else f"{side.capitalize()} side", "", *list_table(headers, rows,
                                                                         [4, 12, 6, 12, 5, 9, 22, 8, 8, 8, 8])]

    lines += ["Open items", "~~~~~~~~~~", ""]
    grouped = {}

    def group(name, where, run_label, reason):
        entry = grouped.setdefault(name, {"runs": set(), "corners": set(), "reason": reason})
        entry["runs"].add(run_label)
        entry["corners"].add(where)

    for (run_label, key), reason in misses.items():
        name, corner_name = key.rsplit("/", 1)
        group(name, corner_name, run_label, reason)
    for label, run_items in items.items():
        for key, item in run_items.items():
            if key.startswith("electrical:"):
                name, mode, corner_name = key.rsplit("/", 2)
                group(name, f"{mode}/{corner_name}", database_names[label], item.get("pending"))
    if not grouped:
        lines.append("- no pad misses its timing or load in these runs")
    for key, entry in sorted(grouped.items()):
        reason = entry["reason"] if entry["reason"] else "not listed, so the run fails on it"
        lines.append(f"- ``{key}`` ({', '.join(sorted(entry['corners']))}; "
                     f"{' and '.join(sorted(entry['runs']))}): {reason}")
    lines += ["", f"The corner cells ({', '.join(f'``{name}``' for name in corners)}, sg13g2_Corner) are not pads. "
              "The SDRAM's chip select and clock enable have no pad: they are tied on the board.", ""]

    sides_found = {side: len(members) for side, members in sides.items()}
    if len(pads) != 84 or set(sides_found.values()) != {21}:
        raise ReportError(f"pads by side {sides_found}, not 21 a side")
    pathlib.Path(arguments.output).write_text("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"pad_list: {error}", file=sys.stderr)
        sys.exit(1)
