#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("bench", help="bench binary built with tb/kd_gate_watch.sv")
parser.add_argument("--design", default="design.json")
parser.add_argument("--period-ns", default="8")
args = parser.parse_args()

design = json.load(open(args.design))
logs = Path(args.bench).parent
closed_total = 0
failed = []

# RUNS
for plusargs in design["bench"]["plusargs"]:
    name = plusargs.replace("+", "").replace(" ", ",")
    command = [args.bench, "+verilator+seed+1", *plusargs.split(), "+gate_watch", f"+period_ns={args.period_ns}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    log = result.stdout + result.stderr
    (logs / f"{name}.log").write_text(log)

    watched = re.search(r"(\d+) clock gates closed over (\d+) cycles between maps, (\d+) edges passed", log)
    problem = re.search(r"(clock gate .*|\d+ clock gate cells watched.*)", log)
    passed = result.returncode == 0 and re.search(r"^BENCH PASS$", log, re.M) and "BENCH FAIL" not in log \
        and "%Error" not in log and watched
    if passed:
        closed_total += int(watched.group(2))
        print(f"pass  {name}: {watched.group(1)} gates closed over {watched.group(2)} cycles")
    else:
        failed.append(name)
        print(f"FAIL  {name}: {problem.group(1) if problem else 'no verdict, see ' + str(logs / (name + '.log'))}")

# VERDICT
if failed:
    print(f"GATE WATCH FAIL: {len(failed)} of {len(design['bench']['plusargs'])} runs ({', '.join(failed)})")
    sys.exit(1)
if closed_total == 0:
    print("GATE WATCH FAIL: no run closed the gates after a map")
    sys.exit(1)
print(f"GATE WATCH PASS: {len(design['bench']['plusargs'])} runs, gates closed over {closed_total} cycles, no edge passed")
