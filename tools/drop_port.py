"""Copy a flat Verilog netlist with one output port made an internal wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
kept = ",\n    ".join(name for name in names if name != port)
text = text[: header.start(1)] + "\n    " + kept + text[header.end(1) :]

declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
if not declaration.search(text):
    sys.exit(f"{source}: no output declaration of {port}")
text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
open(target, "w").write(text)
