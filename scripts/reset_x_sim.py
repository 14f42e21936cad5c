#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
import scan_flush  # noqa: E402
from scan_flush import CheckError, Netlist, compile_bench, simulate, write_cell_models  # noqa: E402

# CONTROL OUTPUTS
# Each output is checked in every sample of its domain once the domain's
# synchronized reset has released: always, while its valid is high, or,
# for a field of a prediction slot, while that slot's hit bit is high.
SLOT_FIELDS = {"source": 1, "way": 2, "offset": 5, "type": 3, "target": 57}

CONTROL = {
    "fetch_ready": ("core", None),
    "upd_ready": ("core", None),
    "line_out_valid": ("core", None),
    "line_out_addr": ("core", None),
    "line_out_entry": ("core", None),
    "line_out_exit": ("core", None),
    "line_out_data": ("core", None),
    "axi_awready": ("axi", None),
    "axi_wready": ("axi", None),
    "axi_arready": ("axi", None),
    "axi_bvalid": ("axi", None),
    "axi_bresp": ("axi", "axi_bvalid"),
    "axi_rvalid": ("axi", None),
    "axi_rdata": ("axi", "axi_rvalid"),
    "axi_rresp": ("axi", "axi_rvalid"),
}
for port in ("pred0", "pred1"):
    CONTROL[f"{port}_valid"] = ("core", None)
    CONTROL[f"{port}_conflict"] = ("core", f"{port}_valid")
    CONTROL[f"{port}_hit"] = ("core", f"{port}_valid")
    for field in SLOT_FIELDS:
        CONTROL[f"{port}_{field}"] = ("core", f"{port}_valid")

# scan_out shows the last flop of each chain, which needs no reset.
NOT_CONTROL = {"scan_out"}

SYNC_EDGES = 2


def read_samples(output):
    samples = {}
    phases = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[0] not in ("S", "P", "A") or not fields[1].isdigit():
            continue
        cycle = int(fields[1])
        values = samples.setdefault(cycle, {})
        for field in fields[2:]:
            name, _, value = field.partition("=")
            if not re.fullmatch(r"[01xzXZ]+", value):
                raise CheckError(f"cycle {cycle}: unreadable sample {field}")
            values[name] = value.lower()
        if "phase" in values:
            phases[cycle] = values["phase"]
    return samples, phases


def check_samples(samples, phases, widths, release):
    core_start = release + SYNC_EDGES
    axi_edges = [edge for edge in sorted(samples) if edge > release and phases.get(edge - 2) == "1"]
    if len(axi_edges) < SYNC_EDGES:
        raise CheckError("fewer than two AXI edges after the release")
    starts = {"core": core_start, "axi": axi_edges[SYNC_EDGES - 1]}

    errors = []
    checked = {name: 0 for name in CONTROL}
    for cycle in sorted(samples):
        values = samples[cycle]
        for name, (domain, valid) in CONTROL.items():
            if cycle < starts[domain]:
                continue
            if name not in values:
                raise CheckError(f"cycle {cycle}: no sample of {name}")
            value = values[name]
            if len(value) != widths[name]:
                raise CheckError(f"cycle {cycle}: {name} has {len(value)} bits, the netlist {widths[name]}")
            if valid is not None and values[valid] != "1":
                continue
            field = name.split("_", 1)[1]
            if name.startswith("pred") and field in SLOT_FIELDS:
                hit = values[f"{name.split('_')[0]}_hit"]
                size = SLOT_FIELDS[field]
                bits = "".join(value[len(value) - size * (slot + 1):len(value) - size * slot]
                               for slot in range(2) if hit[1 - slot] == "1")
                if not bits:
                    continue
            else:
                bits = value
            checked[name] += 1
            if re.search(r"[xz]", bits):
                errors.append(f"cycle {cycle}: {name} = {value}")
    return starts, errors, checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/btb/final.v")
    parser.add_argument("--no-reset", action="store_true", help="never assert rst_n or axi_rst_n")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", type=Path, default=scan_flush.BUILD, help="folder for the models, the binary and the logs")
    args = parser.parse_args()

    started = time.monotonic()
    # compile_bench writes its binary and log under scan_flush.BUILD.
    build = scan_flush.BUILD = args.out
    build.mkdir(parents=True, exist_ok=True)
    try:
        netlist = Netlist(args.netlist)
        outputs = {name: width for name, (kind, width) in netlist.ports.items() if kind == "output"}
        missing = sorted(set(CONTROL) - set(outputs))
        if missing:
            raise CheckError("control outputs missing from the netlist: " + " ".join(missing))
        unlisted = sorted(set(outputs) - set(CONTROL) - NOT_CONTROL)
        if unlisted:
            raise CheckError("outputs not classified as control or not: " + " ".join(unlisted))

        models = build / "reset_cells.v"
        _, empty = write_cell_models(netlist.cells(), models)
        print(f"netlist {args.netlist}: {len(netlist.instances)} instances of {len(netlist.cells())} cells")
        print("empty models: " + (" ".join(empty) if empty else "none needed"))

        binary = compile_bench(Path(args.netlist), models, Path("tb/reset_x_tb.sv"), "reset_x_tb", {}, args.timeout)
        log = build / "reset_x.log"
        plusargs = ["+no_reset"] if args.no_reset else []
        output = simulate(binary, [(log, plusargs)], args.timeout)[0]

        release = re.search(r"^RELEASE (\d+)$", output, re.M)
        if not release:
            raise CheckError(f"the reset was never released, see {log}")
        samples, phases = read_samples(output)
        starts, errors, checked = check_samples(samples, phases, outputs, int(release.group(1)))
        end = re.search(r"^END (\d+)$", output, re.M)
        stop = re.search(r"^STOP (.*)$", output, re.M)
    except CheckError as error:
        print(f"RESET X FAIL: {error}")
        print(f"time {time.monotonic() - started:.0f} s")
        return 1

    problems = []
    for line in errors[:10]:
        print(f"unknown {line}")
    if errors:
        names = sorted({line.split(": ")[1].split(" = ")[0] for line in errors})
        problems.append(f"{len(errors)} unknown samples of {' '.join(names)}")
    if stop or not end:
        problems.append(f"the simulation stopped early ({stop.group(1) if stop else 'no END line'})")
    for valid in ("pred0_valid", "pred1_valid", "axi_bvalid", "axi_rvalid"):
        if not any(values.get(valid) == "1" for values in samples.values()):
            problems.append(f"{valid} never rose, so its fields went unchecked")

    unchecked = [name for name, count in checked.items() if count == 0]
    if unchecked:
        names = " ".join(unchecked[:6]) + (f" and {len(unchecked) - 6} more" if len(unchecked) > 6 else "")
        problems.append(f"no checked sample of {names}")
    print(f"checks from cycle {starts['core']} (core) and {starts['axi']} (AXI) to cycle {max(samples)}")
    print("checked samples: " + " ".join(f"{name} {count}" for name, count in checked.items() if count))
    print("never qualified: " + (" ".join(unchecked) if unchecked else "none"))
    print(f"time {time.monotonic() - started:.0f} s")
    if problems:
        print("RESET X FAIL: " + "; ".join(problems))
        return 1
    print(f"RESET X PASS: {len(CONTROL)} control outputs known after release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
