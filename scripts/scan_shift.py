#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import json
import re
import shutil

from common import BUILD, ROOT, cell_models, fail, need_file, need_tool, run

CHECK = "scan_shift"
CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/3_place.odb")
parser.add_argument("--cut", metavar="CHAIN:POSITION", help="bad input: leave the scan input of one flop open")
parser.add_argument("--swap", metavar="CHAIN:POSITION,CHAIN:POSITION",
                    help="bad input: exchange the scan inputs of two flops")
options = parser.parse_args()

need_tool(CHECK, "openroad", "iverilog", "vvp")
work = BUILD / ("scan_shift_cut" if options.cut else "scan_shift_swap" if options.swap else "scan_shift")
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)

# The flow may rewrite its database during the run, so both reads take one copy.
database = work / "design.odb"
shutil.copyfile(need_file(CHECK, ROOT / options.database), database)

# ----------------------------------------------------------------------------
# Chains and netlist from the database
# ----------------------------------------------------------------------------

run(CHECK, ["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts" / "scan_chains.py")],
    work / "scan_chains.log", timeout=900,
    env={"IN_DB": str(database), "SCAN_CHAINS": str(CHAINS), "OUT_JSON": str(work / "chains.json")})
traced = json.loads((work / "chains.json").read_text())
chains = traced["chains"]
if traced["on_chains"] != traced["scan_flops"]:
    fail(CHECK, f"{traced['scan_flops'] - traced['on_chains']} scan flops on no chain")

netlist = work / "netlist.v"
run(CHECK, ["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "write_netlist.tcl")],
    work / "write_netlist.log", timeout=900, env={"IN_DB": str(database), "OUT_NETLIST": str(netlist)})

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------


def flop_at(place):
    chain, position = (int(part) for part in place.split(":"))
    return chains[chain]["flops"][position]


# The database escapes brackets in flattened names, while Verilog escapes the whole name.
def scan_input(text, name):
    plain = name.replace("\\", "")
    written = plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "
    match = re.search(r"\s" + re.escape(written) + r"\s*\((?:(?!\);).)*?\.SI\(([^()]*)\)", text, re.S)
    if match is None:
        fail(CHECK, f"flop {plain} or its SI pin not found in {netlist}")
    return match.span(1), match.group(1)


text = netlist.read_text()
if options.cut:
    (start, end), net = scan_input(text, flop_at(options.cut))
    text = text[:start] + text[end:]
    print(f"scan_shift: bad input, scan input of chain flop {options.cut} ({net.strip()}) left open")
if options.swap:
    first, second = (scan_input(text, flop_at(place)) for place in options.swap.split(","))
    for (start, end), net in sorted([(first[0], second[1]), (second[0], first[1])], reverse=True):
        text = text[:start] + net + text[end:]
    print(f"scan_shift: bad input, scan inputs of chain flops {options.swap} exchanged")
netlist.write_text(text)

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# Each chain is loaded with its own length of pattern and emptied again, with 32 bits to spare.
ctrl_mask = sum(1 << chain["index"] for chain in chains if chain["clock"] == "clk_ctrl")
edges = max((1 if chain["clock"] == "clk_core" else 2) * (2 * chain["length"] + 32) for chain in chains)

models = cell_models(CHECK, work / "models", netlist)
bench = need_file(CHECK, ROOT / "tests" / "scan_shift_tb.sv")
run(CHECK, ["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_tb", str(bench)]
    + [str(model) for model in models] + [str(netlist)], work / "iverilog.log", timeout=1800)
log = run(CHECK, ["vvp", "-n", str(work / "shift.vvp"), f"+edges={edges}", f"+ctrl_chains={ctrl_mask:02x}"],
          work / "vvp.log", timeout=5400)

rows = re.findall(r"^edge (\d+) ([01]) ([01xz]{8}) ([01xz]{8})$", log, re.M)
if len(rows) != edges or "shift: done" not in log:
    fail(CHECK, f"{len(rows)} of {edges} shift edges in {work / 'vvp.log'}")

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

# Sample k of a chain is taken just before its k-th clock edge. A chain of L
# flops returns input k at output sample k + L, inverted when an odd number of
# QN outputs and inverters lies along it.
failed = 0
print(f"scan_shift: {edges} core edges, {traced['scan_flops']} scan flops")
for chain in chains:
    index = chain["index"]
    on_ctrl = chain["clock"] == "clk_ctrl"
    samples = [(row[2][7 - index], row[3][7 - index]) for row in rows if not on_ctrl or row[1] == "1"]
    inputs = [value for value, _ in samples]
    outputs = [value for _, value in samples]
    flip = {"0": "1", "1": "0"} if chain["inverting"] else {"0": "0", "1": "1"}

    def matches(delay):
        return all(flip[inputs[k - delay]] == outputs[k] for k in range(delay, len(samples)))

    length = chain["length"]
    compared = len(samples) - length
    measured = [delay for delay in range(1, len(samples) - 32) if matches(delay)]
    good = compared >= length and matches(length)
    unknown = sum(value not in "01" for value in outputs[length:])
    found = ", ".join(map(str, measured)) or "none"
    print(f"scan_shift: chain {index}  {chain['clock']:8s}  {length:5d} flops in the database, "
          f"delay {found:>5s}, {compared} bits compared, {unknown} unknown  {'ok' if good else 'FAIL'}")
    if not good:
        failed += 1
        for line in re.findall(rf"^.*\bscan_out\[{index}\].*$", text, re.M)[:4]:
            print(f"scan_shift:   netlist: {line.strip()}")

print(f"FIGURE scan_chains_failed {failed}")
if failed:
    fail(CHECK, f"{failed} of {len(chains)} chains do not shift their pattern through unchanged")
print(f"scan_shift: PASS {len(chains)} chains, {traced['scan_flops']} flops, every pattern returned unchanged")
