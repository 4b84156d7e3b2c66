#!/usr/bin/env python3
"""Run flow/eco_route.tcl until the router ends without DRT-1231, at most ATTEMPTS times.

The router reports a pin that lost its access point (DRT-1231) while its pass goes on, and
the pass ends in an error only after it has crossed the whole die. This driver stops the
router at the first such line, adds the pins named to NO_ACCESS_PINS, and starts again, so
that eco_route.tcl takes up their nets too. Any other failure ends the stage.

Environment: OPENROAD (the command with its thread count), IN_DB, OUT_DB, REPORTS, LOG (the
log of the stage; attempt N writes LOG with .N before its suffix), NO_ACCESS_PINS, ATTEMPTS,
and ECO_ROUTE_TCL (the script, flow/eco_route.tcl unless given; the driver's check gives stand-ins).
"""
import os
import pty
import re
import select
import shlex
import subprocess
import sys
import time
import tty

PATTERN = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")


def attempt(number, log):
    """Run one attempt; return (return code, pins that lost access).

    The router writes its log in blocks, so its output is read from a terminal, where it
    comes line by line, and copied to the log here.
    """
    cmd = shlex.split(os.environ["OPENROAD"]) + [os.environ.get("ECO_ROUTE_TCL", "flow/eco_route.tcl")]
    print(f"eco_route: attempt {number}: {' '.join(cmd)} > {log}", flush=True)
    master, slave = pty.openpty()
    tty.setraw(slave)
    proc = subprocess.Popen(cmd, stdin=subprocess.DEVNULL, stdout=slave, stderr=slave)
    os.close(slave)
    pins = []
    stop_at = None
    pending = b""
    with open(log, "wb") as out:
        while True:
            ready, _, _ = select.select([master], [], [], 5)
            if ready:
                try:
                    data = os.read(master, 65536)
                except OSError:
                    data = b""
                if not data:
                    break
                out.write(data.replace(b"\r\n", b"\n"))
                out.flush()
                pending += data
                *lines, pending = pending.split(b"\n")
                for line in lines:
                    found = PATTERN.search(line.decode(errors="replace"))
                    if found:
                        pins.append(found.group(1))
                        # Other workers may report pins of their own for a little while.
                        stop_at = stop_at or time.time() + 30
            if stop_at and time.time() > stop_at and proc.poll() is None:
                proc.kill()
            if proc.poll() is not None and not ready:
                break
    os.close(master)
    code = proc.wait()
    return (-1 if pins else code), pins


def main():
    attempts = int(os.environ.get("ATTEMPTS", "4"))
    listing = os.environ["NO_ACCESS_PINS"]
    log = os.environ["LOG"]
    stem, suffix = os.path.splitext(log)
    # Pins listed already (the stage's recipe starts from an empty list) count as known.
    known = []
    if os.path.exists(listing):
        with open(listing) as f:
            known = [line.strip() for line in f if line.strip()]
    for number in range(1, attempts + 1):
        code, pins = attempt(number, f"{stem}.{number}{suffix}")
        new = [p for p in pins if p not in known]
        if code == 0 and not pins:
            print(f"eco_route: attempt {number} routed; {len(known)} pins had lost access")
            return 0
        if not new:
            print(f"eco_route: attempt {number} failed (code {code}) with no new pin without access",
                  file=sys.stderr)
            return 1
        known += new
        with open(listing, "w") as f:
            f.write("".join(p + "\n" for p in known))
        print(f"eco_route: attempt {number} stopped on DRT-1231 at {', '.join(new)}", flush=True)
    print(f"eco_route: {attempts} attempts without a clean route", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
