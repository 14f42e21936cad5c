#!/usr/bin/env python3
"""Run a testbench of the block on the RTL, also at other DECODE_POSITIONS values."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ALLOWED_POSITIONS = (16, 32, 64)
MODELS = [Path("sim/fakeram_256x64.v"), Path("sim/fakeregfile_128x64.v"), Path("sim/clock_gate_cell.v")]
CONFIG = Path("signoff/btb.toml")
RUN_SECONDS = 120
DEFAULT = re.compile(r"(parameter\s+int\s+DECODE_POSITIONS\s*=\s*)(\d+)")


class BenchError(Exception):
    pass


def find_bench(design, top):
    """The design's own bench, or an extra bench of the sign-off configuration."""
    if top in (None, design["bench"]["top"]):
        return design["bench"]
    for bench in tomllib.loads(CONFIG.read_text()).get("extra_bench", []):
        if bench["top"] == top:
            return bench
    raise BenchError(f"no bench {top} in design.json or {CONFIG}")


def top_source(design, positions, folder):
    """The top's RTL, or a copy of it with the default of DECODE_POSITIONS changed."""
    top = Path(f"rtl/{design['top']}.sv")
    text = top.read_text()
    defaults = DEFAULT.findall(text)
    if len(defaults) != 1:
        raise BenchError(f"{top}: {len(defaults)} defaults of DECODE_POSITIONS found, expected 1")
    if positions is None or positions == int(defaults[0][1]):
        return top, int(defaults[0][1])
    copy = folder / top.name
    copy.write_text(DEFAULT.sub(rf"\g<1>{positions}", text))
    return copy, positions


def build(design, bench, source, folder, threads):
    top = Path(f"rtl/{design['top']}.sv")
    sources = [source if Path(name) == top else Path(name) for name in design["files"]]
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
        "-j", str(threads),
        *map(str, MODELS), *map(str, sources), *bench["files"],
    ]
    log = folder / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise BenchError(f"{bench['top']}: build failed, see {log}")
    return binary


def judge(text):
    """Return None for a pass, else the reason."""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")
                or "Assertion failed" in line]
    if failures:
        return failures[0]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def run(binary, plusargs, period_ns, log):
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return f"no end within {RUN_SECONDS} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    return judge(result.stdout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--positions", type=int, nargs="+", default=[None])
    parser.add_argument("--top", help="top module of the bench; default the design's own")
    parser.add_argument("--out", type=Path, default=Path("build/benches"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    bench = find_bench(design, args.top)
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = bench["plusargs"]
    if not plusargs:
        raise BenchError(f"{bench['top']}: no runs listed")

    failed = 0
    for positions in args.positions:
        if positions is not None and positions not in ALLOWED_POSITIONS:
            raise BenchError(f"DECODE_POSITIONS={positions} is not one of {ALLOWED_POSITIONS}")
        folder = args.out / f"{bench['top']}_{positions or 'default'}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        source, width = top_source(design, positions, folder)
        binary = build(design, bench, source, folder, args.threads)

        logs = [folder / ("run_" + re.sub(r"\W+", "_", item.strip("+")) + ".log") for item in plusargs]
        with ThreadPoolExecutor(args.threads) as pool:
            reasons = list(pool.map(run, [binary] * len(plusargs), plusargs, [period_ns] * len(plusargs), logs))
        for item, reason, log in zip(plusargs, reasons, logs):
            if reason is None:
                print(f"pass {bench['top']} DECODE_POSITIONS={width} {item}")
            else:
                failed += 1
                print(f"FAIL {bench['top']} DECODE_POSITIONS={width} {item}: {reason} ({log})")

    if failed:
        print(f"BENCH RUNS FAIL: {failed} runs failed")
        return 1
    print("BENCH RUNS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BenchError as error:
        print(f"BENCH RUNS FAIL: {error}")
        sys.exit(1)
