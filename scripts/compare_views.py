"""A few ports of a timing view against the in-context timing of the final
database at the view's corner (flow/view_ports.tcl).

For an input, the view's setup and hold arcs (the larger of rise and fall)
stand beside the clock period less the setup slack and uncertainty, and the
negated hold slack less the hold uncertainty, with the input delay at 0.
For an output, the view's clock-to-output delay at the block's 4 fF load
(interpolated) stands beside the latest and earliest arrival at the port.
"""
import argparse
import os
import re
import subprocess
import sys

LOAD_FF = 4.0


def pin_groups(path, name):
    text = open(path).read()
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"{path}: no pin {name}")
    depth, end = 0, None
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    return text[start:end]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+|-?\d+", text)]


def input_arcs(body):
    arcs = {}
    for kind in ("setup_rising", "hold_rising"):
        found = re.search(r"timing_type : %s;(.*?)\n      \}" % kind, body, re.S)
        if not found:
            continue
        values = [numbers(v)[0] for v in re.findall(r'values\("([^"]+)"\)', found.group(1))]
        arcs[kind.split("_")[0]] = max(values)
    return arcs


def output_delay(body):
    found = re.search(r"timing_type : rising_edge;(.*?)\n      \}", body, re.S)
    if not found:
        return None
    best = None
    for table in ("cell_rise", "cell_fall"):
        match = re.search(table + r'\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', found.group(1))
        if not match:
            continue
        loads, delays = numbers(match.group(1)), numbers(match.group(2))
        for low in range(len(loads) - 1):
            if loads[low] <= LOAD_FF <= loads[low + 1]:
                share = (LOAD_FF - loads[low]) / (loads[low + 1] - loads[low])
                value = delays[low] + share * (delays[low + 1] - delays[low])
                best = value if best is None else max(best, value)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="MODE_CORNER, e.g. func_FF")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--lib", help="view file; build/btb/handoff/btb_VIEW.lib by default")
    arguments = parser.parse_args()
    mode, corner = arguments.view.split("_")
    lib = arguments.lib or f"build/btb/handoff/btb_{arguments.view}.lib"
    environment = dict(os.environ, VIEW_MODE=mode, VIEW_CORNER=corner, VIEW_PORTS=" ".join(arguments.ports))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "flow/view_ports.tcl"],
                         env=environment, capture_output=True, text=True)
    context = {}
    for line in run.stdout.splitlines():
        found = re.match(r"INCONTEXT (\S+) (.*)$", line)
        if found:
            context[found.group(1)] = found.group(2)
    if run.returncode or len(context) != len(arguments.ports):
        sys.exit(f"in-context session failed or gave {len(context)} of {len(arguments.ports)} ports:\n{run.stdout[-1500:]}{run.stderr[-1500:]}")
    failed = False
    for port in arguments.ports:
        body = pin_groups(lib, port)
        fields = context[port].split()
        if fields[0] == "setup":
            arcs = input_arcs(body)
            if set(arcs) != {"setup", "hold"}:
                print(f"COMPARE {arguments.view} {port}: view has no setup and hold arcs")
                failed = True
                continue
            print(f"COMPARE {arguments.view} {port}: setup view {arcs['setup']:.1f} in context {float(fields[1]):.1f} ps, "
                  f"hold view {arcs['hold']:.1f} in context {float(fields[3]):.1f} ps")
        elif fields[0] == "late":
            delay = output_delay(body)
            if delay is None:
                print(f"COMPARE {arguments.view} {port}: view has no clock-to-output arc")
                failed = True
                continue
            print(f"COMPARE {arguments.view} {port}: clock to output view {delay:.1f} at {LOAD_FF:g} fF, "
                  f"in context latest {float(fields[1]):.1f}, earliest {float(fields[3]):.1f} ps")
        else:
            print(f"COMPARE {arguments.view} {port}: in context {context[port]}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
