#!/usr/bin/env python3
"""Writes the idle-power and clock-switch records of one run from the check outputs."""

import argparse
import json
import os
import re
import subprocess
import sys

GENERATOR = "checks/records.py"
CORNERS = ("slow", "fast")
CAUSES = (
    ("food_to_baggage", "switch, ref_food to ref_bag"),
    ("baggage_to_food", "switch, ref_bag to ref_food"),
    ("reset", "rst_n pulse"),
    ("steady_food", "steady, ref_food"),
    ("steady_baggage", "steady, ref_bag"),
)
MODES = (("food", ""), ("baggage", "_baggage"))


class RecordError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RecordError(f"missing or empty input {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def lines_matching(pattern, text, path, count=1):
    found = [m for m in (re.match(pattern, line) for line in text.splitlines()) if m]
    if len(found) != count:
        raise RecordError(f"{path}: expected {count} line(s) matching {pattern!r}, found {len(found)}")
    return found


def one_line(pattern, text, path):
    return lines_matching(pattern, text, path)[0]


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{path}: {what} is not a number: {text!r}") from None


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        out.extend("     - " + str(cell) for cell in row[1:])
    return out


def literal(name):
    return f"``{name}``"


# idle power

def power_json(path):
    try:
        report = json.loads(read_text(path))
        groups = {group: float(report[group]["total"]) for group in ("Sequential", "Combinational", "Clock", "Macro")}
    except (ValueError, KeyError, TypeError) as error:
        raise RecordError(f"{path}: unreadable power report ({error})") from None
    return groups


def power_table(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or not lines[0].startswith("row ") or not lines[0].split()[-1] == "total_uw":
        raise RecordError(f"{path}: no header line")
    rows = {}
    total = None
    sram = {}
    for line in lines[1:]:
        row = re.match(r"^(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        all_rows = re.match(r"^standard cells in all rows\s+(-?[\d.]+)$", line)
        pins = re.match(r"^SRAM clock pins on (.+): (\d+)$", line)
        if all_rows:
            total = number(all_rows.group(1), path, "total")
        elif pins:
            sram[pins.group(1)] = int(pins.group(2))
        elif row:
            name = row.group(1).strip()
            if name in rows:
                raise RecordError(f"{path}: row {name!r} appears twice")
            rows[name] = (int(row.group(2)), number(row.group(6), path, name))
        else:
            raise RecordError(f"{path}: unparsed line {line!r}")
    if total is None or not rows:
        raise RecordError(f"{path}: no rows or no total")
    return rows, total, sram


def idle_mode(checks, mode, suffix):
    log_path = os.path.join(checks, f"idle_power{suffix}.log")
    log = read_text(log_path)
    if mode == "food":
        result = one_line(r"^CHECK idle-power (PASS|FAIL) idle_over_load_pct ([\d.]+) \(limit ([\d.]+)\) "
                          r"idle_mw ([\d.]+) load_mw ([\d.]+) standard cells, food mode(.*)$", log, log_path)
        verdict, ratio, limit, idle, load, note = result.groups()
    else:
        result = one_line(r"^CHECK idle-power-baggage (INFO) idle_over_load_pct ([\d.]+) \(no limit, for information\) "
                          r"idle_mw ([\d.]+) load_mw ([\d.]+) standard cells, baggage mode(.*)$", log, log_path)
        verdict, ratio, idle, load, note = result.groups()
        limit = None
    if note:
        raise RecordError(f"{log_path}: the figures are not from the final layout ({note.strip(', ')})")
    source = one_line(r"^database: (\S+) netlist: (\S+) parasitics: (\S+) mode: (\S+) workload: test=(\S+)$", log, log_path)
    database, netlist, spef, logged_mode, workload = source.groups()
    if logged_mode != mode:
        raise RecordError(f"{log_path}: mode {logged_mode}, expected {mode}")
    windows = one_line(r"^windows: idle (\d+) to (\d+) ns, load (\d+) to (\d+) ns, bench passed$", log, log_path)
    annotated = [int(m.group(1)) for m in lines_matching(r"^Annotated (\d+) pin activities\.$", log, log_path, 2)]
    unannotated = [int(m.group(1)) for m in lines_matching(r"^unannotated\s+(\d+)$", log, log_path, 2)]

    run_path = os.path.join(checks, f"power_workload{suffix}.log")
    run_log = read_text(run_path)
    case = one_line(r"^case (\S+): (\d+) hi and (\d+) lo detector entries, (\d+) ticks, (\d+) output lines$", run_log, run_path)
    if case.group(1) != workload:
        raise RecordError(f"{run_path}: case {case.group(1)}, expected {workload}")
    outcome = one_line(r"^lines (\d+), pixel mismatches (\d+), shortest out_clk phases high ([\d.]+) ns low ([\d.]+) ns$",
                       run_log, run_path)
    one_line(r"^BENCH PASS$", run_log, run_path)
    for name, value in zip(("idle_start_ns", "idle_end_ns", "load_start_ns", "load_end_ns"), windows.groups()):
        figure = one_line(rf"^FIGURE {name} (\d+)$", run_log, run_path)
        if figure.group(1) != value:
            raise RecordError(f"{run_path}: {name} {figure.group(1)} differs from {value} in {log_path}")

    figures = {"verdict": verdict, "ratio": number(ratio, log_path, "ratio"), "limit": limit,
               "idle": number(idle, log_path, "idle_mw"), "load": number(load, log_path, "load_mw")}
    tables = {}
    for window in ("idle", "load"):
        groups = power_json(os.path.join(checks, f"power_{window}{suffix}.json"))
        standard = 1e3 * (groups["Sequential"] + groups["Combinational"] + groups["Clock"])
        if abs(standard - figures[window]) > 0.0006:
            raise RecordError(f"power_{window}{suffix}.json gives {standard:.4f} mW, the check line {figures[window]}")
        table_path = os.path.join(checks, f"power_{window}{suffix}_table.txt")
        rows, total, sram = power_table(table_path)
        if abs(total / 1e3 - figures[window]) > 0.0006:
            raise RecordError(f"{table_path}: total {total} uW, the check line {figures[window]} mW")
        branch_sum = sum(power for name, (_, power) in rows.items() if " by unit: " not in name)
        if abs(branch_sum - total) > 0.5:
            raise RecordError(f"{table_path}: rows add up to {branch_sum:.2f} uW, total {total}")
        tables[window] = (rows, sram, total)
    if set(tables["idle"][0]) != set(tables["load"][0]):
        raise RecordError(f"the idle and load tables of {mode} mode have different rows")
    return {
        "figures": figures,
        "database": os.path.basename(database), "netlist": os.path.basename(netlist), "spef": os.path.basename(spef),
        "workload": workload, "windows": [int(value) for value in windows.groups()],
        "annotated": annotated, "unannotated": unannotated,
        "entries": (int(case.group(2)), int(case.group(3))), "ticks": int(case.group(4)),
        "lines": int(outcome.group(1)), "mismatches": int(outcome.group(2)), "tables": tables,
    }


def idle_record(checks, run, commit):
    modes = {mode: idle_mode(checks, mode, suffix) for mode, suffix in MODES}
    food = modes["food"]
    bag = modes["baggage"]
    for window in ("idle", "load"):
        if set(food["tables"][window][0]) != set(bag["tables"][window][0]):
            raise RecordError("the food and baggage tables have different rows")
    figures = food["figures"]
    title = f"{run}: idle power"
    out = [title, "=" * len(title), ""]
    out.append(f"This record was generated by {GENERATOR} from the outputs of ``make idle-power`` and "
               f"``make idle-power-baggage`` in the build folder of run {run}, commit {commit}. "
               "Edit the generator, not the record.")
    out.append("")
    within = "within" if figures["verdict"] == "PASS" else "over"
    out.append(f"Idle standard-cell power in food mode is {figures['idle']:.3f} mW against {figures['load']:.3f} mW "
               f"at full load, {figures['ratio']:.2f}%, {within} the {figures['limit']}% limit "
               f"(idle-power {figures['verdict']}). Baggage mode has no limit. Its figures are given for information, "
               f"{bag['figures']['idle']:.3f} mW idle against {bag['figures']['load']:.3f} mW at full load, "
               f"{bag['figures']['ratio']:.2f}%.")
    out.append("")
    out.extend(table(["mode", "idle (mW)", "full load (mW)", "idle over full load", "limit", "result"], [
        ["food", f"{figures['idle']:.3f}", f"{figures['load']:.3f}", f"{figures['ratio']:.2f}%",
         f"{figures['limit']}%", figures["verdict"]],
        ["baggage", f"{bag['figures']['idle']:.3f}", f"{bag['figures']['load']:.3f}",
         f"{bag['figures']['ratio']:.2f}%", "none", "for information"],
    ]))
    out.append("")

    out += ["Activity", "--------", ""]
    out.append(f"The activity comes from the bench's own workload runs on the final netlist (final.v, written as "
               f"{food['netlist']} and {bag['netlist']} with nets that clash with instance names renamed), compiled "
               "by Verilator with cell models made from the slow-corner Liberty's functions. "
               f"In food mode it is ``test={food['workload']}`` and in baggage mode ``test={bag['workload']}``, "
               "which runs the same streams, coefficients and map with ticks spaced for the longer baggage line and the delays "
               "scaled to match. "
               "Idle is a line gap with every clock running and no detector beat, and full load is an output line "
               "at one pair per cycle with both detector streams at the full rate, columns 64 to 960. "
               "The bench marks both windows itself and checks them. Each window was run again and dumped to its own "
               f"VCD, and OpenROAD read it with {food['database']}, the slow-corner Liberty, the mode's constraints "
               f"and {food['spef']}.")
    out.append("")
    rows = []
    for mode in ("food", "baggage"):
        data = modes[mode]
        suffix = dict(MODES)[mode]
        for index, window in enumerate(("idle", "load")):
            start, end = data["windows"][2 * index], data["windows"][2 * index + 1]
            rows.append([mode, "idle" if window == "idle" else "full load", f"{start:,} to {end:,}",
                         f"{(end - start) / 1000:.3f}", f"power_{window}{suffix}.vcd",
                         f"{data['annotated'][index]:,}", f"{data['unannotated'][index]}"])
    out.extend(table(["mode", "window", "time (ns)", "length (us)", "VCD", "pins annotated", "pins not annotated"], rows))
    out.append("")
    bench = []
    for mode in ("food", "baggage"):
        data = modes[mode]
        bench.append([f"``test={data['workload']}``", f"{data['entries'][0]} and {data['entries'][1]}",
                      data["ticks"], data["lines"], data["mismatches"], "BENCH PASS"])
    out.extend(table(["workload run", "detector lines hi and lo", "ticks", "output lines", "pixel mismatches", "result"],
                     bench))
    out.append("")

    def power_rows(select):
        names = sorted(name for name in food["tables"]["idle"][0] if select(name))
        result = []
        for name in names:
            cells = food["tables"]["idle"][0][name][0]
            values = [modes[mode]["tables"][window][0][name][1] for mode in ("food", "baggage") for window in ("idle", "load")]
            result.append([name, f"{cells:,}"] + [f"{value:,.2f}" for value in values])
        return result

    values = ["food idle (uW)", "food full load (uW)", "baggage idle (uW)", "baggage full load (uW)"]
    header = ["row", "cells"] + values
    out += ["By clock branch", "---------------", ""]
    out.append("Each cell is counted once, under the clock branch that it belongs to or under its kind. Write-enable "
               "gates and the cells below them are listed under their branch with ``/ write-enable gates``.")
    out.append("")
    branch = power_rows(lambda name: " by unit: " not in name)
    totals = [f"{modes[mode]['tables'][window][2]:,.2f}" for mode in ("food", "baggage") for window in ("idle", "load")]
    cells = sum(count for name, (count, _) in food["tables"]["idle"][0].items() if " by unit: " not in name)
    out.extend(table(header, branch + [["standard cells", f"{cells:,}"] + totals]))
    out.append("")
    pins = food["tables"]["idle"][1]
    if pins:
        out.append("SRAM clock pins: " + ", ".join(f"{count} on {name}" for name, count in sorted(pins.items())) + ".")
        out.append("")
    out += ["By unit", "-------", ""]
    out.append("Flops and latches, and the other logic, by the unit in the cell's name. Cells whose flat name "
               "holds no unit are listed as such.")
    out.append("")
    units = []
    for row in power_rows(lambda name: " by unit: " in name):
        flops = re.match(r"^flops by unit: (.+) on (.+)$", row[0])
        other = re.match(r"^other logic by unit: (.+)$", row[0])
        if flops:
            units.append(["flops and latches", flops.group(1), flops.group(2)] + row[1:])
        elif other:
            units.append(["other logic", other.group(1), "n/a"] + row[1:])
        else:
            raise RecordError(f"unit row {row[0]!r} not understood")
    out.extend(table(["cells of", "unit", "clock branch", "cells"] + values, units))
    out.append("")
    out += ["Not covered", "-----------", ""]
    out.append("The figures are standard-cell power at the slow corner with the slow-corner parasitics, and the "
               "SRAMs are left out. The typical and fast corners were not computed.")
    return "\n".join(out) + "\n"


# clock switch

def clock_record(checks, run, commit):
    log_path = os.path.join(checks, "mux_phases.log")
    log = read_text(log_path)
    database = os.path.basename(one_line(r"^database: (\S+)$", log, log_path).group(1))
    result = one_line(r"^CHECK mux-phases (PASS|FAIL) shortest_phase_ns ([\d.]+) \(limit ([\d.]+), high/low\)", log, log_path)
    verdict, shortest, limit = result.groups()
    corners = {}
    for corner in CORNERS:
        phases = one_line(rf"^PHASES {corner} (PASS|FAIL) probes (\d+) failing (\d+) fewest_phases (\d+) short (\d+) unknown (\d+)$",
                          log, log_path)
        probes = one_line(rf"^PROBES {corner} (\d+) (\S+)/(\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\S+)$", log, log_path)
        events = one_line(rf"^EVENTS {corner} food_to_baggage (\d+) baggage_to_food (\d+) resets (\d+) settle_ns ([\d.]+)$",
                          log, log_path)
        causes = {}
        for cause, _ in CAUSES:
            line = one_line(rf"^BYCAUSE {corner} {cause} (\d+) (\S+)/(\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", log, log_path)
            sinks, nand_high, nand_low, high, high_sink, _, low, low_sink, _ = line.groups()
            high, low, high_sink, low_sink = [value if value != "-" else "none" for value in (high, low, high_sink, low_sink)]
            for value in (high, low):
                if value != "none":
                    number(value, log_path, f"{corner} {cause} phase")
            causes[cause] = {"sinks": int(sinks), "nand": (nand_high, nand_low), "high": (high, high_sink),
                             "low": (low, low_sink)}
        sim_path = os.path.join(checks, f"mux_{corner}", "simulation.log")
        seed = one_line(r"^\+ vvp .*\+seed=(\d+)$", read_text(sim_path), sim_path).group(1)
        core = int(probes.group(1))
        registers = int(probes.group(10))
        if int(phases.group(2)) != core + registers + 1:
            raise RecordError(f"{log_path}: {phases.group(2)} probes at the {corner} corner, "
                              f"expected {core} clk_core and {registers} clk_reg sinks and the NAND")
        corners[corner] = {
            "verdict": phases.group(1), "probes": int(phases.group(2)), "failing": int(phases.group(3)),
            "fewest": int(phases.group(4)), "unknown": int(phases.group(6)), "core": core,
            "nand": (probes.group(2), probes.group(3)), "high": (probes.group(4), probes.group(5)),
            "low": (probes.group(7), probes.group(8)), "registers": registers, "divided": probes.group(11),
            "events": [int(value) for value in events.groups()[:3]], "settle": events.group(4), "causes": causes,
            "seed": seed,
        }
    slow = corners["slow"]
    title = f"{run}: clock switch"
    out = [title, "=" * len(title), ""]
    out.append(f"This record was generated by {GENERATOR} from the outputs of ``make mux-phases`` in the build "
               f"folder of run {run}, commit {commit}. Edit the generator, not the record.")
    out.append("")
    out.append("clk_core comes from ``u_mux_ref``, which selects ref_food or ref_bag by clk_sel, through "
               "``u_mux_test``. The check simulates the final layout's clock cone in Icarus at the slow and fast "
               f"corners, with delays written from {database} and the corner's extracted parasitics, and measures "
               f"every high and low phase from {slow['core']:,} clk_core sinks, {slow['registers']:,} clk_reg sinks "
               f"and the output NAND. Every clk_core phase must be at least {limit} ns.")
    out.append("")
    out.append(f"The check reads {verdict} with a shortest clk_core phase of {shortest} ns. " + " ".join(
        f"At the {corner} corner {data['failing']} of {data['probes']:,} probes failed"
        f"{', with ' + str(data['unknown']) + ' unknown values' if data['unknown'] else ''}."
        for corner, data in corners.items()))
    out.append("")
    out.extend(table(["corner", "result", "clk_core sinks", "probes failing", "shortest high (ns)", "at",
                      "shortest low (ns)", "at", "NAND high/low (ns)"], [
        [corner, data["verdict"], f"{data['core']:,}", data["failing"], data["high"][0], literal(data["high"][1]),
         data["low"][0], literal(data["low"][1]), f"{data['nand'][0]}/{data['nand'][1]}"]
        for corner, data in corners.items()]))
    out.append("")

    out += ["By switch direction", "-------------------", ""]
    out.append("The simulation starts in food mode, toggles clk_sel at random intervals and then gives it a random "
               f"value before each of {slow['events'][2]} rst_n pulses (seed {slow['seed']}). In all clk_sel switched "
               f"{slow['events'][0]} times from ref_food to ref_bag and {slow['events'][1]} times back. A phase is "
               f"counted to a switch when it ends within {slow['settle']} ns of the clk_sel edge, to a reset when it "
               f"ends between the assertion of rst_n and {slow['settle']} ns after its release, and to the steady "
               "clock of the selected side otherwise. The window is about three times the longest stop of clk_core "
               "in a switch. The figures are of the clk_core sinks, with the NAND beside them.")
    out.append("")
    rows = []
    for corner, data in corners.items():
        counts = {"food_to_baggage": data["events"][0], "baggage_to_food": data["events"][1], "reset": data["events"][2]}
        for cause, label in CAUSES:
            entry = data["causes"][cause]
            rows.append([corner, label, counts.get(cause, "n/a"), f"{entry['sinks']:,}", entry["high"][0],
                         literal(entry["high"][1]), entry["low"][0], literal(entry["low"][1]),
                         f"{entry['nand'][0]}/{entry['nand'][1]}"])
    out.extend(table(["corner", "phases after", "events", "sinks measured", "shortest high (ns)", "at",
                      "shortest low (ns)", "at", "NAND high/low (ns)"], rows))
    out.append("")

    def shortest_of(entry):
        values = [float(entry[side][0]) for side in ("high", "low") if entry[side][0] != "none"]
        if not values:
            raise RecordError("a cause without any phase")
        return min(values)

    findings = []
    for corner, data in corners.items():
        steady = shortest_of(data["causes"]["steady_food"])
        for cause, label in CAUSES[:3]:
            value = shortest_of(data["causes"][cause])
            if value < steady:
                findings.append(f"at the {corner} corner the {label.replace('switch, ', 'switch from ')} gave "
                                f"{value:.4f} ns, {1000 * (steady - value):.1f} ps under the steady ref_food phase")
    if findings:
        out.append("Phases shorter than those of the steady clock were seen: " + "; ".join(findings) + ".")
    else:
        out.append("No switch in either direction and no reset gave a phase shorter than the steady ref_food phase "
                   "at the same corner, so the shortest phases are those of the tree in food mode.")
    out.append("")
    out.append("The clk_reg sinks see one clk_core high phase through the divider gate. They are reported and not "
               "held to the limit: " + ", ".join(f"{data['registers']:,} sinks with a shortest phase of "
                                                  f"{data['divided']} ns at the {corner} corner"
                                                  for corner, data in corners.items()) + ".")
    out.append("")
    out += ["Not covered", "-----------", ""]
    out.append("Only the clock cone is simulated, with every clock-gate enable tied high, so a gate's own enable "
               "timing is left to static timing. The typical corner and other seeds were not run.")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name, r followed by digits")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--checks", required=True, help="the build's checks folder")
    parser.add_argument("--runs", default="runs", help="folder the records go to")
    arguments = parser.parse_args()
    try:
        if not re.fullmatch(r"r\d+", arguments.run):
            raise RecordError(f"run {arguments.run!r} is not r followed by digits")
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            raise RecordError(f"commit {arguments.commit!r} is not a hash")
        known = subprocess.run(["git", "cat-file", "-e", f"{arguments.commit}^{{commit}}"], capture_output=True)
        if known.returncode != 0:
            raise RecordError(f"commit {arguments.commit} is not in this repository")
        records = {
            f"{arguments.run}_idle_power.rst": idle_record(arguments.checks, arguments.run, arguments.commit),
            f"{arguments.run}_clock_switch.rst": clock_record(arguments.checks, arguments.run, arguments.commit),
        }
    except RecordError as error:
        print(f"records: FAIL {error}", file=sys.stderr)
        return 1
    # both records are complete before either is written
    for name, text in records.items():
        path = os.path.join(arguments.runs, name)
        with open(path + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(path + ".tmp", path)
        print(f"records: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
