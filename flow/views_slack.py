# ----------------------------------------------------------------------------
# views_slack.py: port slacks of hand-off and block constraints
# ----------------------------------------------------------------------------
"""Compare the port slacks that two constraint files give on one database.

Usage: views_slack.py setup|hold BLOCK_TABLE HANDOFF_TABLE. Each table is written by
views_slack.tcl, one line per port: name, setup slack, hold slack (ps, or INF where no
path is timed). Every port must be in both tables with the same slack, within 0.01 ps.
"""

import math
import sys

TOLERANCE_PS = 0.01


def table(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"views_slack: {path}:{number}: unparsed line: {line.rstrip()}")
        try:
            rows[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            sys.exit(f"views_slack: {path}:{number}: unparsed slack: {line.rstrip()}")
    if not rows:
        sys.exit(f"views_slack: {path} is empty")
    return rows


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("setup", "hold"):
        sys.exit(__doc__)
    check, block_path, handoff_path = sys.argv[1:]
    column = 0 if check == "setup" else 1
    block, handoff = table(block_path), table(handoff_path)

    if block.keys() != handoff.keys():
        missing = sorted(block.keys() ^ handoff.keys())
        sys.exit(f"views_slack: ports in one table only: {', '.join(missing[:5])}")

    # A port without a timed path must be untimed in both.
    worst, worst_port, timed = 0.0, None, 0
    for port in sorted(block):
        ours, theirs = block[port][column], handoff[port][column]
        if math.isinf(ours) or math.isinf(theirs):
            if ours != theirs:
                sys.exit(f"views_slack: {port} {check} slack {ours} against {theirs}")
            continue
        timed += 1
        difference = abs(ours - theirs)
        if difference > worst:
            worst, worst_port = difference, port
        if difference > TOLERANCE_PS:
            sys.exit(f"views_slack: {port} {check} slack {ours:.3f} ps against {theirs:.3f} ps")

    print(f"ok    {handoff_path}: {check} slack of {timed} ports within {worst:.4f} ps "
          f"of the block's constraints, largest at {worst_port} ({len(block) - timed} untimed in both)")


if __name__ == "__main__":
    main()
