#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

# The check's module is imported from scripts/. No bytecode is written, so
# that the import leaves nothing behind in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import electromigration as em

RAILS = ("VDD", "VSS")
SHOWN = 10
LIFETIME = 0.5             # the LEF limit halved for 15 years at 125 C junction
SPEC_DROP_PCT = 2.0        # static drop a rail at PEAK_MARGIN times the peak power
POWER_PARTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]


class ReportError(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise ReportError(f"{path} does not exist")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: cannot read '{text}' as a number")


# SIGN-OFF RUN
def read_report(run):
    path = need(os.path.join(run, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            raise ReportError(f"{path}: no {check} check in this run")
    return path, report


def figure(report, path, name):
    for figures in [report.get("figures", {})] + [check.get("figures", {}) for check in report["checks"].values()]:
        if name in figures:
            value = figures[name]
            return float(value["value"] if isinstance(value, dict) else value)
    raise ReportError(f"{path}: no figure {name}")


def read_config(config):
    settings = tomllib.load(open(need(config), "rb"))
    limits = {}
    for include in [settings.get("include")] if isinstance(settings.get("include"), str) else settings.get("include", []):
        limits.update(tomllib.load(open(need(include), "rb")).get("limits", {}))
    limits.update(settings.get("limits", {}))
    if "ir_drop_pct" not in limits:
        raise ReportError(f"{config}: no ir_drop_pct in [limits] or its includes")
    power = settings.get("power")
    if not power or "sources" not in power:
        raise ReportError(f"{config}: no [power] sources")
    return power, float(limits["ir_drop_pct"])


# The window is the one that the activity run was given, read from its
# command line rather than from the configuration, which only names figures.
def read_window(run):
    path = need(os.path.join(run, "activity", "run.log.cmd"))
    text = open(path).read()
    found = {key: re.search(rf"\+so_{key}_ns=(\S+)", text) for key in ("from", "to")}
    if not all(found.values()):
        raise ReportError(f"{path}: no +so_from_ns and +so_to_ns")
    return tuple(number(found[key].group(1), path) for key in ("from", "to"))


def read_annotation(run):
    log = need(os.path.join(run, "power", "power.log"))
    match = re.search(r"^PINS (\d+)$", open(log).read(), re.M)
    if not match:
        raise ReportError(f"{log}: no PINS line")
    pins = int(match.group(1))
    if pins == 0:
        raise ReportError(f"{log}: no pins counted")
    with open(need(os.path.join(run, "power", "unannotated.txt"))) as handle:
        left = sum(1 for line in handle if line.strip())
    return pins, left


def read_solver_log(run, net):
    path = need(os.path.join(run, "ir", f"{net}.log"))
    text = open(path).read()
    values = {}
    for key, pattern in (("supply", r"Supply voltage\s*:\s*(\S+) V"), ("percent", r"Percentage drop\s*:\s*(\S+) %")):
        match = re.search(pattern, text)
        if not match:
            raise ReportError(f"{path}: no '{pattern}' line")
        values[key] = number(match.group(1), path)
    return values


# Worst pin voltage of a rail, against the supply for VDD and against 0 V for VSS.
def read_voltages(run, net, supply):
    path = need(os.path.join(run, "ir", f"{net}.voltage.csv"))
    worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        if not {"Instance", "X location", "Y location", "Voltage"} <= set(header):
            raise ReportError(f"{path}: columns {header}, expected Instance, X location, Y location and Voltage")
        column = header.index("Voltage")
        place = [header.index(name) for name in ("Instance", "X location", "Y location")]
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise ReportError(f"{path}:{line}: {len(row)} fields")
            volts = number(row[column], f"{path}:{line}")
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[place[0]].replace("\\", ""), row[place[1]], row[place[2]])
    if worst is None:
        raise ReportError(f"{path}: no pins")
    return worst


# TAPS
def layer_below(tech, layer):
    routing = [name for name, kind, _ in tech if kind == "ROUTING"]
    if layer not in routing or routing.index(layer) == 0:
        raise ReportError(f"no routing layer below {layer}")
    return routing[routing.index(layer) - 1]


def read_taps(def_file, net, sources, tech, currents):
    _, vias, _, wires, placed_vias, _ = em.read_def(def_file, net, tech)
    taps = []
    for layer, x, y in sources:
        holding = [wire for wire in wires if wire[0] == layer and em.inside(wire[1:], x, y)]
        if not holding:
            raise ReportError(f"{def_file}: no {layer} wire of {net} under the tap at {x} {y}")
        x0, y0, x1, y1 = min(holding, key=lambda wire: min(wire[3] - wire[1], wire[4] - wire[2]))[1:]
        width = min(x1 - x0, y1 - y0)
        along_x = x1 - x0 >= y1 - y0
        cut = em.cut_between(tech, layer_below(tech, layer), layer)
        sides = {}
        for name, (vx, vy) in placed_vias:
            if vias[name][0] != cut or not em.inside((x0, y0, x1, y1), vx, vy):
                continue
            offset = (vx - x) if along_x else (vy - y)
            side = "west" if along_x and offset < 0 else "east" if along_x else "south" if offset < 0 else "north"
            if side not in sides or abs(offset) < sides[side][0]:
                sides[side] = (abs(offset), vias[name][1])
        milliamps = currents.get((layer, round(x, 3), round(y, 3)))
        if milliamps is None:
            # The solver may tie the source to another node of the shape under
            # it: the nearest node on that shape is taken.
            nodes = [(abs(nx - x) + abs(ny - y), key) for key in currents for nl, nx, ny in [key]
                     if nl == layer and em.inside((x0, y0, x1, y1), nx, ny)]
            if not nodes:
                raise ReportError(f"no segment of the {net} currents ends at the tap at {x} {y}")
            milliamps = currents[min(nodes)[1]]
        taps.append({"layer": layer, "x": x, "y": y, "width": width, "cut": cut, "sides": sides,
                     "milliamps": milliamps})
    return taps


# The solver ties each source to one node of the strap, so a tap's current
# is the sum over the segments that end on that node.
def tap_currents(path, sources):
    layers = {layer for layer, x, y in sources}
    totals = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        if header != em.COLUMNS:
            raise ReportError(f"{path}: columns {header}, expected {em.COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(em.COLUMNS):
                raise ReportError(f"{path}:{line}: {len(row)} fields")
            for layer, x, y in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                key = (layer, round(number(x, f"{path}:{line}"), 3), round(number(y, f"{path}:{line}"), 3))
                if key[0] in layers:
                    totals[key] = totals.get(key, 0.0) + abs(number(row[6], f"{path}:{line}")) * 1000.0
    return totals


# ELECTROMIGRATION
# The worst lists come from the electromigration check's own code, so that
# its bar and its matching of segments to shapes are reused as they stand.
# Its module keeps the length of those lists in a global, which is raised
# here for the report.
def worst_segments(def_file, net, csv_path, tech):
    em.WORST_SHOWN = SHOWN
    options = argparse.Namespace(def_file=def_file)
    counts, worst, unmatched, in_cells, missing = em.check_net(csv_path, net, options, tech)
    rows = defaultdict(list)
    for layer, entries in worst.items():
        for ratio, density, allowed, where in entries:
            match = re.match(r"(.*), (\S+) (um wide|cuts)$", where)
            if not match:
                raise ReportError(f"cannot read the place '{where}' of a {layer} segment")
            size = number(match.group(2), where)
            rows[layer].append({"place": match.group(1), "size": size, "unit": match.group(3),
                                "milliamps": density * size / em.PEAK_MARGIN, "density": density,
                                "allowed": allowed, "ratio": ratio})
    return counts, rows, unmatched, in_cells, missing


# OUTPUT
def table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(cell).rjust(width) if side == ">" else str(cell).ljust(width)
                 for cell, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power, IR drop and supply electromigration tables of a sign-off run")
    parser.add_argument("run", help="folder of a sign-off run that holds the power and ir checks")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the run was given")
    parser.add_argument("--config", default="signoff/kolyma_dba.toml")
    parser.add_argument("--lef", help="technology LEF (default: the flow platform's, else the kit's)")
    parser.add_argument("--label", help="run and commit named in the title (default: the run folder)")
    args = parser.parse_args()

    try:
        need(args.def_file)
        report_path, report = read_report(args.run)
        power, limit_pct = read_config(args.config)
        tech_lef = args.lef or em.kit_view("lef", "sg13g2_tech.lef")
        if not tech_lef or not os.path.exists(tech_lef):
            raise ReportError(f"no technology LEF ({tech_lef})")
        tech = em.read_tech(tech_lef)
        label = args.label or args.run
        out = [f"Power integrity of {label}", ""]
        statuses = ", ".join(f"{check} {report['checks'][check].get('status', '?')}" for check in ("power", "ir"))
        out += textwrap.wrap(f"Sign-off {report.get('version', '?')} run in {args.run} ({statuses}), "
                             f"layout {args.def_file}", 100)

        # WORKLOAD
        start, end = read_window(args.run)
        workload_ns = figure(report, report_path, "workload_ns")
        if abs((end - start) - workload_ns) > 1.0:
            raise ReportError(f"window {start} to {end} ns does not match workload_ns {workload_ns}")
        pins, left = read_annotation(args.run)
        out += ["", "Workload", ""]
        out += table(["Mode", "Bench run", "From (ns)", "To (ns)", "Length (us)", "Pins annotated"],
                     [[power.get("mode", "?"), power.get("workload", "?"), f"{start:,.0f}", f"{end:,.0f}",
                       f"{workload_ns / 1000:.3f}", f"{pins - left:,} of {pins:,} ({100 * (pins - left) / pins:.2f}%)"]],
                     "<<>>>>")

        # POWER
        total = figure(report, report_path, "power_mw")
        rows = []
        for part in POWER_PARTS:
            value = figure(report, report_path, f"{part}_power_mw")
            rows.append([part, f"{value:.2f}", f"{value * em.PEAK_MARGIN:.2f}"])
        rows.append(["total", f"{total:.2f}", f"{total * em.PEAK_MARGIN:.2f}"])
        out += ["", f"Power (mW), at the workload and at {em.PEAK_MARGIN} times it", ""]
        out += table(["Part", "Workload", f"{em.PEAK_MARGIN}x"], rows, "<>>")
        out += textwrap.wrap("Internal, switching and leakage add up to the total. Clock, sequential, combinational "
                             "and macro split it again.", 100)

        # STATIC DROP
        peak_limit = limit_pct * em.PEAK_MARGIN
        if abs(peak_limit - SPEC_DROP_PCT) > 1e-6:
            raise ReportError(f"ir_drop_pct {limit_pct} times {em.PEAK_MARGIN} is not the specification's {SPEC_DROP_PCT}%")
        rows = []
        supply = None
        currents_by_net = {}
        for net in RAILS:
            solver = read_solver_log(args.run, net)
            if net == "VDD":
                supply = solver["supply"]
            if not supply or supply <= 0:
                raise ReportError(f"{args.run}: the VDD solver log gives no supply voltage")
            drop, instance, x, y = read_voltages(args.run, net, supply)
            percent = 100 * drop / supply
            if abs(percent - solver["percent"]) > 0.006:
                raise ReportError(f"{net}: the voltage file gives {percent:.3f}%, the solver's log {solver['percent']}%")
            rows.append([net, f"{1000 * drop:.2f}", f"{percent:.3f}", f"{limit_pct:.2f}", f"{percent * em.PEAK_MARGIN:.3f}",
                         f"{peak_limit:.2f}", f"{percent / limit_pct:.0%}", f"{instance} ({float(x):.2f}, {float(y):.2f})"])
        out += ["", f"Static drop, supply {supply:.2f} V, counted from the taps", ""]
        out += table(["Rail", "Worst (mV)", "Workload (%)", "Limit (%)", f"{em.PEAK_MARGIN}x (%)", "Spec (%)",
                      "Of limit", "Worst cell (um)"], rows, "<>>>>>><")
        out += textwrap.wrap(f"The locked limit is {limit_pct}% at the workload, the specification's {SPEC_DROP_PCT}% at "
                             f"{em.PEAK_MARGIN} times the peak scaled down by {em.PEAK_MARGIN}, since the drop is linear "
                             f"in current.", 100)

        # DERATE
        out += ["", "Electromigration bar, layer by layer", ""]
        rows = []
        for name, kind, limit in tech:
            if limit is None:
                continue
            unit = "mA/um" if kind == "ROUTING" else "mA/cut"
            rows.append([name, unit, f"{limit:g}", f"{limit * LIFETIME:g}", f"{em.SHARE / LIFETIME:.0%}",
                         f"{limit * em.SHARE:.3f}"])
        out += table(["Layer", "Unit", "LEF DC limit", f"x {LIFETIME:g}, 15 years", "Share", "Bar"], rows, "<<>>>>")
        out += textwrap.wrap(f"The LEF's DCCURRENTDENSITY is halved for 15 years at a 125 C junction, and "
                             f"{em.SHARE / LIFETIME:.0%} of that is allowed, {em.SHARE:.0%} of the LEF value. Currents "
                             f"are taken at {em.PEAK_MARGIN} times the workload's, the peak margin of the static drop.",
                             100)

        # WORST SEGMENTS
        failures = []
        for net in RAILS:
            csv_path = need(os.path.join(args.run, "ir", f"{net}.current.csv"))
            counts, worst, unmatched, in_cells, missing = worst_segments(args.def_file, net, csv_path, tech)
            out += ["", f"Worst straps and vias of {net}, {SHOWN} a layer", ""]
            rows = []
            for name, _, _ in tech:
                for rank, entry in enumerate(worst.get(name, []), start=1):
                    size = f"{entry['size']:.2f} um" if entry["unit"] == "um wide" else f"{entry['size']:.0f} cuts"
                    rows.append([name if rank == 1 else "", counts[name] if rank == 1 else "", rank, entry["place"],
                                 size, f"{entry['milliamps']:.3f}", f"{entry['milliamps'] * em.PEAK_MARGIN:.3f}",
                                 f"{entry['density']:.3f}", f"{entry['allowed']:.3f}", f"{100 * entry['ratio']:.1f}%"])
                    if entry["ratio"] > 1.0:
                        failures.append(f"{net} {name} at {entry['place']}")
            out += table(["Layer", "Judged", "Rank", "Place (um)", "Size", "Workload", f"{em.PEAK_MARGIN}x",
                          "Density", "Bar", "Of bar"], rows, "<>><>>>>>>")
            out += textwrap.wrap(f"Currents in mA. Density and bar at {em.PEAK_MARGIN} times the workload, in mA/um "
                                 f"of width for straps and in mA a cut for vias. A strap appears once for each "
                                 f"segment of the solver's mesh.", 100)
            for layer, count in sorted(in_cells.items()):
                out.append(f"{layer}: {count} segments inside standard cells, not judged")
            for layer, count in sorted(unmatched.items()):
                out.append(f"{layer}: {count} segments on no shape or via of the layout, not judged")
            for layer in sorted(missing):
                out.append(f"{layer}: no DCCURRENTDENSITY in the LEF, not judged")
            currents_by_net[net] = csv_path

        # TAPS
        out += ["", "Taps", ""]
        rows = []
        for net in RAILS:
            sources = power["sources"].get(net)
            if not sources:
                raise ReportError(f"{args.config}: no [power] sources.{net}")
            totals = tap_currents(currents_by_net[net], sources)
            taps = read_taps(args.def_file, net, sources, tech, totals)
            rail = sum(tap["milliamps"] for tap in taps)
            if rail <= 0:
                raise ReportError(f"the taps of {net} carry no current")
            for tap in taps:
                sides = ", ".join(f"{side} {tap['sides'][side][0]:.2f} um, {tap['sides'][side][1]} cuts"
                                  for side in ("west", "east", "south", "north") if side in tap["sides"])
                rows.append([net, tap["layer"], f"{tap['x']:.2f}", f"{tap['y']:.2f}", f"{tap['width']:.2f}",
                             f"{tap['milliamps']:.2f}", f"{tap['milliamps'] * em.PEAK_MARGIN:.2f}",
                             f"{tap['milliamps'] / rail:.1%}", f"{tap['cut']}: {sides or 'none on the strap'}"])
            rows.append([net, "all", "", "", "", f"{rail:.2f}", f"{rail * em.PEAK_MARGIN:.2f}", "100.0%", ""])
        out += table(["Rail", "Layer", "x (um)", "y (um)", "Strap (um)", "Workload (mA)", f"{em.PEAK_MARGIN}x (mA)",
                      "Share", "Nearest vias down, each side"], rows, "<<>>>>>><")
        out.append("A tap's current is the sum over the strap segments that end on its node.")

        print("\n".join(out))
        print()
        if failures:
            print(f"Over the electromigration bar: {', '.join(failures)}")
        print(f"POWER INTEGRITY REPORT WRITTEN: {len(RAILS)} rails, {len(failures)} of the listed straps and vias "
              f"over the bar")
        return 0
    except (ReportError, em.CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"POWER INTEGRITY FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
