import re
import sys

banks, path = sys.argv[1], sys.argv[2]
top = sys.argv[3] if len(sys.argv) > 3 else "ostuni_dmc"
text = open(path).read()
hierarchy = text[text.index("=== design hierarchy ==="):]
units = {}
total = 0
for line in hierarchy.splitlines():
    match = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)\$" + top + r"\.(\w+)", line)
    if match:
        units[match.group(3)] = units.get(match.group(3), 0) + int(match.group(1))
    match = re.match(r"^\s+(\d+)\s+\S+\s+" + top + "$", line)
    if match:
        total = int(match.group(1))
print(f"{top}, FRAME_BANKS = {banks}: {total} cells in the hierarchical netlist")
for unit, count in sorted(units.items()):
    print(f"  {unit:<12} {count:>7}")
print(f"  {'top level':<12} {total - sum(units.values()):>7}")
