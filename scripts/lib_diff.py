#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lib_diff.py: how far each pin's arcs move between two Liberty models
# ----------------------------------------------------------------------------
"""Usage: lib_diff.py OLD.lib NEW.lib [PIN]

A reading aid for the hand-off models of two runs, or of a release and its ECO. For every
pin it takes each timing group (related pin, timing type, and the tables in the order the
file gives them) and prints the largest change of any table value, in the file's time
unit, largest first, with the number of pins that move by more than 0.5. With PIN it prints
that pin's tables side by side. Both files must hold the same arcs: a table in one and not
in the other, or a table of another size, stops the script.
"""

import re
import sys

# Pin and timing groups as the view writer lays them out (flow/views_check.py reads them alike)
PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', re.M | re.S)
TIMING = re.compile(r"timing\(\) \{(.*?)\n      \}", re.S)


def tables(path):
    """Map (pin, related pin, timing type, group, table) to the table's values."""
    result = {}
    for pin, body in PIN.findall(open(path).read()):
        for group, text in enumerate(TIMING.findall(body)):
            related = re.search(r'related_pin : "(\S+)";', text)
            kind = re.search(r"timing_type : (\w+);", text)
            for table, values in enumerate(re.findall(r"values\(([^)]*)\)", text)):
                key = (pin, related and related.group(1), kind and kind.group(1), group, table)
                result[key] = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values)]
    return result


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    if not old or old.keys() != new.keys():
        sys.exit(f"lib_diff: the models hold different arcs ({len(old)} and {len(new)} tables)")
    moved = {}
    for key, values in old.items():
        if len(values) != len(new[key]):
            sys.exit(f"lib_diff: table {key} has {len(values)} values against {len(new[key])}")
        change = max(abs(a - b) for a, b in zip(values, new[key]))
        moved[key[0]] = max(moved.get(key[0], 0.0), change)
    if len(sys.argv) == 4:
        for key, values in old.items():
            if key[0] == sys.argv[3]:
                print(key, values, new[key])
        return
    for pin, change in sorted(moved.items(), key=lambda item: -item[1]):
        if change > 0.05:
            print(f"{change:9.3f}  {pin}")
    over = sum(1 for change in moved.values() if change > 0.5)
    print(f"lib_diff: {len(old)} tables on {len(moved)} pins; {over} pins move by more than 0.5")


if __name__ == "__main__":
    main()
