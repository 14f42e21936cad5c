"""How far routed hold at FF lies below a stage's estimate, by class.

Reads two endpoint tables written by write_hold_endpoints (flow/branches.tcl):
the stage's estimate and the routed, extracted database. Each line is
'endpoint slack_ps launch_branch capture_branch'. Over the endpoints in both
tables whose routed slack is under --limit, it prints the spread (the
estimate minus the routed slack, largest first) of all endpoints pooled and
of the crossing class alone: endpoints whose launch and capture branches
differ, or whose launch or capture is a port.
"""
import argparse
import sys


def read_table(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 4 fields, found {len(fields)}: {line.strip()}")
            name, slack, launch, capture = fields
            try:
                table[name] = (float(slack), launch, capture)
            except ValueError:
                sys.exit(f"{path}:{number}: slack is not a number: {slack}")
    if not table:
        sys.exit(f"{path}: no endpoint")
    return table


def crossing(launch, capture):
    return launch != capture or "port" in (launch, capture)


def summary(label, drops):
    if not drops:
        return f"{label:9s} no endpoint"
    drops = sorted(drops, reverse=True)
    def quantile(q):
        return drops[min(len(drops) - 1, int(round((1 - q) * (len(drops) - 1))))]
    below = sum(1 for drop in drops if drop > 0)
    return (f"{label:9s} {len(drops):6d} endpoints, {below:6d} below the estimate, "
            f"worst {drops[0]:+6.1f}, 99.9% {quantile(0.999):+6.1f}, 99% {quantile(0.99):+6.1f}, "
            f"median {quantile(0.5):+6.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate")
    parser.add_argument("routed")
    parser.add_argument("--limit", type=float, default=30.0, help="routed slack under which endpoints count, ps")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    estimate = read_table(arguments.estimate)
    routed = read_table(arguments.routed)
    pooled, crossed = [], []
    worst = []
    for name, (slack, launch, capture) in routed.items():
        if slack >= arguments.limit or name not in estimate:
            continue
        drop = estimate[name][0] - slack
        pooled.append(drop)
        if crossing(launch, capture):
            crossed.append(drop)
            worst.append((drop, name, launch, capture))
    missing = sum(1 for name, row in routed.items() if row[0] < arguments.limit and name not in estimate)
    print(f"HOLD SPREAD {arguments.label} routed under {arguments.limit:g} ps: "
          f"{len(pooled)} endpoints in both tables, {missing} not in the estimate's table")
    print("HOLD SPREAD " + summary("pooled", pooled))
    print("HOLD SPREAD " + summary("crossing", crossed))
    for drop, name, launch, capture in sorted(worst, reverse=True)[:5]:
        print(f"HOLD SPREAD crossing {drop:+6.1f} ps {name} ({launch} to {capture})")
    return 0 if pooled else 1


if __name__ == "__main__":
    sys.exit(main())
