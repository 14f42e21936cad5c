"""Every port that has a timed path in a view's mode carries arcs in that view.

Each committed timing view is held against the mode's own timing session of
the final database at the view's corner (flow/timed_ports.tcl).
"""
import argparse
import os
import re
import subprocess
import sys


def view_arcs(path):
    """Pins of a Liberty view that hold at least one timing group."""
    arcs = set()
    pins = set()
    current = None
    with open(path) as lib:
        for line in lib:
            found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
            if found:
                current = found.group(1)
                pins.add(current)
            elif re.match(r'\s*bus\(', line):
                current = None
            elif re.match(r'\s*timing\s*\(\s*\)', line) and current is not None:
                arcs.add(current)
    return pins, arcs


def start_session(mode, corner, threads):
    environment = dict(os.environ, VIEW_MODE=mode, VIEW_CORNER=corner)
    return subprocess.Popen(
        ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), "flow/timed_ports.tcl"],
        env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def timed_ports(mode, corner, session):
    output, _ = session.communicate()
    if session.returncode:
        sys.exit(f"timing session for {mode} {corner} failed:\n{output[-3000:]}")
    timed, untimed = set(), set()
    for line in output.splitlines():
        found = re.match(r"(TIMED|UNTIMED) (\S+)$", line)
        if found:
            (timed if found.group(1) == "TIMED" else untimed).add(found.group(2))
    if not timed:
        sys.exit(f"timing session for {mode} {corner} listed no timed port")
    return timed, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="views")
    parser.add_argument("--design", default="btb")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
    parser.add_argument("names", nargs="+", help="views as MODE_CORNER, e.g. func_FF")
    arguments = parser.parse_args()

    failed = False
    # One timing session a view, all side by side.
    sessions = {name: start_session(*name.split("_"), arguments.threads) for name in arguments.names}
    for name in arguments.names:
        mode, corner = name.split("_")
        path = os.path.join(arguments.views, f"{arguments.design}_{name}.lib")
        pins, arcs = view_arcs(path)
        timed, untimed = timed_ports(mode, corner, sessions[name])
        missing = sorted(timed - arcs)
        unknown = sorted((timed | untimed) - pins)
        print(f"{name}: {len(timed & arcs)} of {len(timed)} timed ports carry arcs, "
              f"{len(untimed)} ports without a timed path")
        print(f"{name} untimed: {' '.join(sorted(untimed))}")
        if unknown:
            print(f"FAIL {name}: {len(unknown)} ports missing from the view: {' '.join(unknown[:20])}")
            failed = True
        if missing:
            print(f"FAIL {name}: {len(missing)} timed ports without arcs: {' '.join(missing[:20])}"
                  + (" ..." if len(missing) > 20 else ""))
            failed = True
    print("VIEW CHECK FAIL" if failed else "VIEW CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
