import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: density_change.py BEFORE.json AFTER.json")
    before, after = (json.load(open(path))["layers"] for path in sys.argv[1:])
    if set(before) != set(after):
        sys.exit(f"density change: layers differ, {sorted(before)} against {sorted(after)}")
    print("Density before and after (%), global and the least and most covered 800 um window")
    print()
    print(f"{'':10} {'global':>15} {'least window':>15} {'most window':>15}")
    print(f"{'layer':10} {'before  after':>15} {'before  after':>15} {'before  after':>15}  limits")
    for layer, old in before.items():
        new = after[layer]
        limits = old["limits"]
        if limits["global_max"] is None:
            text = f"global {limits['global_min']} or more"
        else:
            text = f"global {limits['global_min']}..{limits['global_max']}"
        if limits["window_min"] is not None:
            text += f", window {limits['window_min']}..{limits['window_max']}"
        columns = [f"{old[key]:6.2f} {new[key]:6.2f}" for key in ("global_pct", "window_min_pct", "window_max_pct")]
        print(f"{layer:10} {columns[0]:>15} {columns[1]:>15} {columns[2]:>15}  {text}")


main()
