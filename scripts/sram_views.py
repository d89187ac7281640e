#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

LIMIT_FF = 64.0                 # the kit's characterised A_DOUT limit
FLOW_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")
SIGNOFF_ROLES = ("slow", "typical", "fast")
UNIT_FF = {"pf": 1000.0, "ff": 1.0}


def fail(message):
    print(f"SRAM VIEWS FAIL: {message}")
    sys.exit(1)


def flow_views():
    """{(master, corner): path} as flow/settings.tcl picks them in this environment."""
    script = ("source flow/settings.tcl\n"
              "puts [join $sram_masters]\n"
              f"foreach master $sram_masters {{ foreach corner {{{' '.join(FLOW_CORNERS)}}} {{\n"
              "    puts \"$master $corner [kit_view lib ${master}_$corner.lib]\"\n"
              "}}\n")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"flow/settings.tcl: {run.stderr.strip() or run.stdout.strip()}")
    lines = run.stdout.splitlines()
    masters = lines[0].split()
    views = {}
    for line in lines[1:]:
        master, corner, path = line.split(maxsplit=2)
        views[(master, corner)] = path
    if not masters or len(views) != len(masters) * len(FLOW_CORNERS):
        fail(f"flow/settings.tcl names {len(masters)} SRAMs and {len(views)} views")
    return masters, views


def signoff_views(config, masters):
    """{(master, role): path} from the [[macro]] entries of a sign-off configuration."""
    with open(config, "rb") as file:
        entries = {entry.get("name"): entry for entry in tomllib.load(file).get("macro", [])}
    views = {}
    for master in masters:
        lib = entries.get(master, {}).get("lib")
        if not isinstance(lib, dict):
            fail(f"{config} gives {master} no Liberty for each corner")
        for role in SIGNOFF_ROLES:
            if role not in lib:
                fail(f"{config} gives {master} no {role} Liberty")
            views[(master, role)] = os.path.expandvars(lib[role])
    return views


def read_limit(path):
    """A_DOUT's max_capacitance in fF."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit[2].lower() not in UNIT_FF:
        fail(f"no capacitive_load_unit in {path}")
    bus = re.search(r"\bbus\s*\(\s*A_DOUT\s*\)\s*\{(.*?)\bpin\s*\(", text, re.S)
    if not bus:
        fail(f"no A_DOUT bus in {path}")
    limit = re.search(r"\bmax_capacitance\s*:\s*\"?([-+\d.eE]+)\"?\s*;", bus[1])
    if not limit:
        fail(f"no A_DOUT max_capacitance in {path}")
    return float(limit[1]) * float(unit[1]) * UNIT_FF[unit[2].lower()]


def main():
    parser = argparse.ArgumentParser(description="A_DOUT capacitance limit of every SRAM Liberty view that the flow and sign-off read")
    parser.add_argument("config", help="sign-off configuration")
    args = parser.parse_args()

    masters, flow = flow_views()
    signoff = signoff_views(args.config, masters)
    rows = [("flow", master, corner, path) for (master, corner), path in flow.items()]
    rows += [("sign-off", master, role, path) for (master, role), path in signoff.items()]

    sram_liberty = os.environ.get("SRAM_LIBERTY") or "platform"
    print(f"SRAM read pin limits of the flow's views (SRAM_LIBERTY {sram_liberty}) and {args.config}, against {LIMIT_FF:g} fF")
    print(f"{'Reader':9} {'Macro':32} {'Corner':16} {'Limit fF':>12}  File")
    wrong = []
    for reader, master, corner, path in rows:
        limit = read_limit(path)
        mark = ""
        if abs(limit - LIMIT_FF) > 1e-6:
            wrong.append(f"{reader} {master} {corner}")
            mark = "  wrong"
        print(f"{reader:9} {master:32} {corner:16} {limit:12.6g}  {path}{mark}")
    if wrong:
        fail(f"{len(wrong)} of {len(rows)} views give A_DOUT another limit than {LIMIT_FF:g} fF, first {wrong[0]}")
    print("SRAM VIEWS PASS")


if __name__ == "__main__":
    main()
