# ----------------------------------------------------------------------------
# views_check.py: hand-off constraints and timing models read as text
# ----------------------------------------------------------------------------

import re
import sys

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def some(items):
    return f" ({len(items)}, first {items[0]})" if items else ""


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def lef_ports(path):
    ports = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", open(path).read(), re.M | re.S):
        if "USE SIGNAL" in body:
            ports[name] = re.search(r"DIRECTION (\w+) ;", body).group(1)
    return ports


def ports_named(command):
    return [name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", command) for name in group.split()]


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The chip reads these files on its own machine, so they may hold plain SDC commands only,
# every object a port, clock or library cell of the block, and every delay a number.
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing",
}
OBJECT_COMMANDS = {"get_ports", "get_clocks", "get_lib_cells", "list"}


def check_sdc(path, lef):
    block = lef_ports(lef)
    lines = commands(path)
    clocks = {}
    for line in lines:
        if line.startswith("create_clock"):
            clocks[re.search(r"-name (\S+)", line).group(1)] = ports_named(line)

    unknown = [line for line in lines if line.split()[0] not in SDC_COMMANDS]
    check(not unknown, f"{path}: {len(lines)} lines, all SDC commands{some(unknown)}")

    bare = {line: re.sub(r"\{[^}]*\}", "{}", line) for line in lines}
    scripted = [line for line in lines
                if re.search(r"\$|/opt/|platforms/|\.tcl\b|\benv\(", bare[line])
                or any(word not in OBJECT_COMMANDS for word in re.findall(r"\[(\w+)", bare[line]))]
    check(not scripted, f"no variable, path, script or query but ports, clocks and library cells{some(scripted)}")

    names = sorted({name for line in lines for name in ports_named(line)})
    missing = [name for name in names if name not in block]
    check(names and not missing, f"{len(names)} ports named, all of them the block's{some(missing)}")

    delays = [line for line in lines if line.split()[0] in ("set_input_delay", "set_output_delay")]
    loose = [line for line in delays
             if not re.fullmatch(r"-?\d+(\.\d+)?", line.split()[1])
             or "-reference_pin" in line
             or re.search(r"-clock \[get_clocks \{(\S+)\}\]", line) is None
             or re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1) not in clocks]
    check(delays and not loose, f"{len(delays)} port delays, each a number from a clock of the file{some(loose)}")

    # Every signal port needs both bounds, except clock ports and inputs bounded only by
    # set_max_delay (the asynchronous resets).
    bounded = {}
    for line in delays:
        sides = [side for side in ("max", "min") if f"-{side}" in line.split()] or ["max", "min"]
        for name in ports_named(line):
            bounded.setdefault(name, set()).update(sides)
    exempt = {name for ports in clocks.values() for name in ports}
    exempt |= {name for line in lines if line.startswith("set_max_delay") for name in ports_named(line)}
    open_ports = [name for name in sorted(block) if name not in exempt and bounded.get(name) != {"max", "min"}]
    check(not open_ports, f"{len(block) - len(exempt & set(block))} signal ports with -max and -min delays{some(open_ports)}")


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

def arcs(path):
    """{port: [(related pin, timing type, first delay or constraint value)]} of a Liberty model."""
    found = {}
    text = open(path).read()
    for port, body in re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.M | re.S):
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin : "(\S+)";', group)
            kind = re.search(r"timing_type : (\w+);", group)
            value = re.search(r'values\("([-\d.]+)', group)
            if related and kind and value:
                found.setdefault(port, []).append((related.group(1), kind.group(1), float(value.group(1))))
    return found


def check_liberty(slow_path, fast_path, sdc):
    clocks = {}
    for line in commands(sdc):
        if line.startswith("create_clock"):
            clocks[re.search(r"-name (\S+)", line).group(1)] = ports_named(line)[0]
    slow, fast = arcs(slow_path), arcs(fast_path)

    for label, model in (("slow", slow), ("fast", fast)):
        for clock, port in clocks.items():
            kinds = {}
            for timing in model.values():
                for related, kind, _ in timing:
                    if related == port:
                        kinds[kind] = kinds.get(kind, 0) + 1
            check(all(kinds.get(kind) for kind in ("setup_rising", "hold_rising", "rising_edge")),
                  f"{label}: {clock} times {kinds.get('setup_rising', 0)} setup, {kinds.get('hold_rising', 0)} hold "
                  f"and {kinds.get('rising_edge', 0)} clock-to-output arcs")
        strangers = sorted({related for timing in model.values() for related, _, _ in timing} - set(clocks.values()))
        check(not strangers, f"{label}: arcs relate to clock ports only{some(strangers)}")

    check(sorted(slow) == sorted(fast), f"both corners time the same {len(slow)} ports")

    # The fast model must be quicker on every output, else it took another corner's clock-to-output.
    outputs = [(port, related) for port, timing in slow.items() for related, kind, _ in timing if kind == "rising_edge"]
    slower = []
    for port, related in outputs:
        late = min(value for clock, kind, value in slow[port] if (clock, kind) == (related, "rising_edge"))
        early = [value for clock, kind, value in fast.get(port, []) if (clock, kind) == (related, "rising_edge")]
        if not early or min(early) >= late:
            slower.append(port)
    check(outputs and not slower, f"fast clock-to-output below slow on all {len(outputs)} outputs{some(slower)}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["sdc"] and len(sys.argv) == 4:
        check_sdc(sys.argv[2], sys.argv[3])
    elif sys.argv[1:2] == ["liberty"] and len(sys.argv) == 5:
        check_liberty(*sys.argv[2:5])
    else:
        sys.exit("usage: views_check.py sdc SDC LEF | liberty SLOW_LIB FAST_LIB SDC")
    if failures:
        sys.exit(f"views_check: {len(failures)} failed")
    print("views_check: all passed")
