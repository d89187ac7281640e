import json
import re
import sys


# Start cells that the ECO removed or moved, from its report, without the
# database's escapes, as sign-off prints them.
def read_report(path):
    names = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] not in ("removed", "moved") or len(words) < 2:
                sys.exit(f"frozen except: {path}:{number}: cannot read {line.strip()!r}")
            names.append(words[1].replace("\\", ""))
    return sorted(set(names))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_except.py REPORT CONFIG.toml")
    report_path, config_path = sys.argv[1:]
    names = read_report(report_path)
    lines = open(config_path).read().split("\n")
    table = None
    written = False
    for index, line in enumerate(lines):
        heading = re.match(r"\s*\[+([^\]]+)\]+", line)
        if heading:
            table = heading.group(1).strip()
        elif table == "frozen" and re.match(r"except\s*=", line):
            lines[index] = "except = " + json.dumps(names)
            written = True
    if not written:
        sys.exit(f"frozen except: no except line in the [frozen] table of {config_path}")
    with open(config_path, "w") as config:
        config.write("\n".join(lines))
    print(f"frozen except: {len(names)} start cells from {report_path} into {config_path}")


main()
