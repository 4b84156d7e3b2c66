#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_def.py: hold routed nets fixed, and splice rerouted nets back
# ----------------------------------------------------------------------------
"""Usage:
    route_def.py hold TECH_LEF IN_DEF NETS OUT_DEF
    route_def.py blockers DRC_REPORT NETS OUT_NETS

hold writes a copy of IN_DEF in which every routed net not listed in NETS is a special net,
with its wires as special wiring, so that the router sees them as fixed shapes, and the
listed nets are regular nets without wiring. blockers writes NETS with the nets added that
a router marker names beside a listed net, and fails if the report has no marker.
"""
import re
import sys


# ----------------------------------------------------------------------------
# DEF sections and net entries
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path) as f:
        return f.read().split("\n")


def section(lines, name):
    """Index of the header line and of the END line of a section."""
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Net entries of a section as (name, text) in file order."""
    found = []
    current = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and not current:
            current = [line]
        elif current:
            current.append(line)
        else:
            raise SystemExit(f"route_def: line outside an entry: {line!r}")
        if current and line.rstrip().endswith(";"):
            text = "\n".join(current)
            found.append((text.split()[1], text))
            current = []
    if current:
        raise SystemExit("route_def: unterminated net entry")
    return found


def read_names(path):
    with open(path) as f:
        return {line.strip() for line in f if line.strip()}


# ----------------------------------------------------------------------------
# Regular wiring as special wiring
# ----------------------------------------------------------------------------

def layer_widths(tech_lef):
    widths = {}
    layer = None
    units = None
    with open(tech_lef) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) > 2:
                units = int(words[2])
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if units is None:
        raise SystemExit(f"route_def: no DATABASE MICRONS in {tech_lef}")
    return {name: round(width * units) for name, width in widths.items()}


def special_paths(wiring, widths):
    """Special wiring paths for the tokens of one net's regular wiring."""
    paths = []
    for path in " ".join(wiring).split(" NEW "):
        tokens = path.split()
        layer = tokens[0]
        if layer not in widths:
            raise SystemExit(f"route_def: no width for layer {layer}")
        width = widths[layer]
        items = []
        rects = []
        x = y = None
        i = 1
        while i < len(tokens):
            token = tokens[i]
            if token in ("TAPER",):
                i += 1
            elif token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                items.append(f"( {x} {y} {ext} )")
                i = close + 1
            elif token == "RECT":
                close = tokens.index(")", i)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:close])
                rects.append((x + dx1, y + dy1, x + dx2, y + dy2))
                i = close + 1
            elif re.match(r"^[A-Za-z_][\w]*$", token):
                items.append(token)
                i += 1
            else:
                raise SystemExit(f"route_def: token {token!r} not understood in {path!r}")
        points = sum(item.startswith("(") for item in items)
        if points > 1 or (points == 1 and len(items) > 1):
            paths.append(f"{layer} {width} " + " ".join(items))
        for x1, y1, x2, y2 in rects:
            # A patch becomes a path along its longer side, whose centre line must lie on the grid.
            if x2 - x1 >= y2 - y1:
                if (y1 + y2) % 2:
                    y1 -= 1
                paths.append(f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} 0 ) ( {x2} * 0 )")
            else:
                if (x1 + x2) % 2:
                    x1 -= 1
                paths.append(f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} 0 ) ( * {y2} 0 )")
    return paths


def unwired(text):
    """A net entry without its wiring."""
    lines = []
    for line in text.split("\n"):
        if line.lstrip().startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW ")):
            continue
        lines.append(line.rstrip(" ;"))
    return "\n".join(lines) + " ;"


def as_special(text, widths):
    """A regular net entry as a special one; None if it has no wiring."""
    tokens = text.replace(";", " ").split()
    head = []
    wiring = []
    options = []
    i = 0
    while i < len(tokens):
        if tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER"):
            i += 2
            while i < len(tokens) and tokens[i] != "+":
                wiring.append(tokens[i])
                i += 1
        elif tokens[i] == "+":
            option = [tokens[i], tokens[i + 1]]
            i += 2
            while i < len(tokens) and tokens[i] != "+":
                option.append(tokens[i])
                i += 1
            # Non-default rules and weights have no place on a special net.
            if option[1] in ("USE", "SOURCE"):
                options.append(" ".join(option))
        elif options or wiring:
            raise SystemExit(f"route_def: unexpected token {tokens[i]!r}")
        else:
            head.append(tokens[i])
            i += 1
    if not wiring:
        return None
    paths = special_paths(wiring, widths)
    lines = ["    " + " ".join(head)]
    lines += ["      " + option for option in options]
    lines.append("      + ROUTED " + paths[0])
    lines += ["      NEW " + path for path in paths[1:]]
    lines[-1] += " ;"
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def segment_boxes(text):
    """Boxes spanned by the points of each path of a net's wiring."""
    tokens = text.replace(";", " ").split()
    if "ROUTED" not in tokens:
        return []
    boxes = []
    for path in " ".join(tokens[tokens.index("ROUTED") + 1:]).split(" NEW "):
        points = []
        x = y = None
        for found in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = x if found.group(1) == "*" else int(found.group(1))
            y = y if found.group(2) == "*" else int(found.group(2))
            points.append((x, y))
        if points:
            xs, ys = zip(*points)
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def hold(tech_lef, in_def, nets_file, out_def):
    lines = read_lines(in_def)
    names = read_names(nets_file)
    widths = layer_widths(tech_lef)
    net_start, net_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    if special_start > net_start:
        raise SystemExit("route_def: SPECIALNETS must come before NETS")
    specials = entries(lines, special_start, special_end)
    nets = entries(lines, net_start, net_end)

    kept = []
    held = []
    unrouted = []
    for name, text in nets:
        if name in names:
            kept.append(unwired(text))
            continue
        special = as_special(text, widths)
        if special is None:
            kept.append(text)
            if text.count("(") > 1:
                unrouted.append(name)
        else:
            held.append(special)
    missing = names - {name for name, _ in nets}
    if missing:
        raise SystemExit(f"route_def: {len(missing)} listed nets not in {in_def}, such as {sorted(missing)[0]}")
    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;")
    out += [text for _, text in specials] + held
    out += lines[special_end:net_start]
    out.append(f"NETS {len(kept)} ;")
    out += kept
    out += lines[net_end:]
    with open(out_def, "w") as f:
        f.write("\n".join(out))
    print(f"route_def: {len(held)} nets held as special, {len(names)} to route, "
          f"{len(kept) - len(names)} others without wiring")
    for name in unrouted[:20]:
        print(f"route_def: {name} has pins and no wiring")


def blockers(report, nets_file, out_nets):
    names = read_names(nets_file)
    markers = 0
    added = set()
    with open(report) as f:
        for line in f:
            if line.startswith("violation type:"):
                markers += 1
            elif line.strip().startswith("srcs:"):
                sources = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
                if any(source in names for source in sources):
                    added.update(source for source in sources if source not in names)
    if not markers:
        raise SystemExit(f"route_def: no marker in {report}")
    with open(out_nets, "w") as f:
        f.write("".join(name + "\n" for name in sorted(names | added)))
    print(f"route_def: {markers} markers; {len(added)} fixed nets beside them are routed again: "
          + ", ".join(sorted(added)))


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "blockers":
        blockers(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
