# ----------------------------------------------------------------------------
# views_sdc.py: hand-off constraints of one mode, delays from ports
# ----------------------------------------------------------------------------

import re
import sys

slow_sdc, slow_arrivals, fast_sdc, fast_arrivals, mode, target = sys.argv[1:7]

REFERENCED = re.compile(r"(set_input_delay|set_output_delay) (\S+) (.*?) ?-reference_pin \[get_pins \{([^}]+)\}\] (.*)")


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines()
            if line.strip() and not line.startswith("#")]


def arrivals(path):
    table = {}
    for line in open(path):
        name, late, early = line.split()
        table[name] = {"max": float(late), "min": float(early)}
    return table


# A delay from a reference pin becomes one from the clock port, with the pin's clock
# arrival added to an input delay and taken from an output delay. The late arrival at
# the slow corner sets -max, and the early arrival at the fast corner sets -min, since
# setup binds at the one and hold at the other.
def resolved(command, table, side):
    kind, value, options, pin, ports = REFERENCED.fullmatch(command).groups()
    words = options.split()
    if "-clock_fall" in words:
        sys.exit(f"views_sdc: no rule for a delay from a falling edge: {command}")
    words = [word for word in words if word not in ("-max", "-min")]
    sign = 1 if kind == "set_input_delay" else -1
    delay = float(value) + sign * table[pin][side]
    return f"{kind} {delay:.3f} {' '.join(words)} -{side} {ports}"


def key(command):
    kind, _, options, _, ports = REFERENCED.fullmatch(command).groups()
    return kind, " ".join(word for word in options.split() if word not in ("-max", "-min")), ports


def sides(command):
    words = REFERENCED.fullmatch(command).group(3).split()
    return [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]


slow, fast = commands(slow_sdc), commands(fast_sdc)
late, early = arrivals(slow_arrivals), arrivals(fast_arrivals)

plain_slow = [command for command in slow if not REFERENCED.fullmatch(command)]
plain_fast = [command for command in fast if not REFERENCED.fullmatch(command)]
if plain_slow != plain_fast:
    changed = next(a for a, b in zip(plain_slow + [""], plain_fast + [""]) if a != b)
    sys.exit(f"views_sdc: the corners' constraints differ beyond their reference pins, first at: {changed}")

fast_by_key = {}
for command in fast:
    if REFERENCED.fullmatch(command):
        for side in sides(command):
            fast_by_key[key(command) + (side,)] = command

lines = []
for command in slow:
    if not REFERENCED.fullmatch(command):
        lines.append(command)
        continue
    for side in sides(command):
        if side == "max":
            lines.append(resolved(command, late, "max"))
        elif key(command) + ("min",) in fast_by_key:
            lines.append(resolved(fast_by_key[key(command) + ("min",)], early, "min"))
        else:
            sys.exit(f"views_sdc: the fast corner has no -min delay for: {command}")

header = [
    f"# stevia_zfp, {mode} mode: times in ps, capacitances in fF",
    "# Port delays count from the clock ports: -max at SS with the late clock arrival,",
    "# -min at FF with the early one.",
]
with open(target, "w") as out:
    out.write("\n".join(header + lines) + "\n")
print(f"views_sdc: {mode}, {len(lines)} commands, {len(late)} reference pins resolved")
