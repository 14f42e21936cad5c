import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
GROUPS = [
    ("fetch_inputs", "``fetch*`` inputs"),
    ("fetch_outputs", "``fetch_ready``, ``pred*``"),
    ("line_in", "``line_in_*``"),
    ("line_out", "``line_out_*``"),
    ("upd_inputs", "``upd_*`` inputs"),
    ("upd_outputs", "``upd_ready``"),
    ("axi_inputs", "AXI4-Lite inputs"),
    ("axi_outputs", "AXI4-Lite outputs"),
    ("control_inputs", "``rst_n``, ``axi_rst_n``, ``axi_clk_phase``, ``scan_in*``"),
    ("scan_enable", "``scan_en``"),
    ("scan_outputs", "``scan_out*``"),
]
START = ".. port slack table: written by scripts/port_slack.py, do not edit by hand"
END = ".. end of port slack table"


def measure(run, workdir):
    jobs = []
    for mode, corner in SESSIONS:
        out = Path(workdir) / f"{mode}_{corner}.tsv"
        environment = dict(os.environ, PORT_SLACK_RUN=run, PORT_SLACK_MODE=mode,
                           PORT_SLACK_CORNER=corner, PORT_SLACK_OUT=str(out))
        log = open(Path(workdir) / f"{mode}_{corner}.log", "w")
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "flow/port_slack.tcl"]
        jobs.append((mode, corner, out, subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)))
    figures = {}
    for mode, corner, out, job in jobs:
        if job.wait(timeout=1800) != 0 or not out.exists():
            sys.exit(f"PORT SLACK FAIL: the {mode} {corner} session stopped, see {out.with_suffix('.log')}")
        for line in out.read_text().splitlines():
            group, _, _, _, slack, start, end = line.split("\t")
            figures[group, mode, corner] = (slack, start, end)
    missing = [(group, mode, corner) for group, _ in GROUPS for mode, corner in SESSIONS
               if (group, mode, corner) not in figures]
    if missing:
        sys.exit(f"PORT SLACK FAIL: no figure for {missing}")
    return figures


def table(figures, label):
    rows = [START, "", f"Worst slack in ps from {label}.", "", ".. list-table::", "   :header-rows: 1", "",
            "   * - ports", "     - func setup at SS", "     - func hold at FF",
            "     - shift setup at SS", "     - shift hold at FF"]
    for group, title in GROUPS:
        rows.append(f"   * - {title}")
        for mode, corner in SESSIONS:
            slack = figures[group, mode, corner][0]
            rows.append(f"     - {'no path' if slack == '-' else slack}")
    rows += ["", END]
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="Fill the port slack table of the integration notes from a whole sign-off run.")
    parser.add_argument("run", help="the sign-off run's --out folder")
    parser.add_argument("label", help="the run and commit, as the table names them")
    parser.add_argument("--notes", default="doc/integration.rst")
    arguments = parser.parse_args()
    if not Path(arguments.run, "timing").is_dir():
        sys.exit(f"PORT SLACK FAIL: {arguments.run} holds no timing folder")
    with tempfile.TemporaryDirectory() as workdir:
        figures = measure(arguments.run, workdir)
    text = Path(arguments.notes).read_text()
    if START not in text or END not in text:
        sys.exit(f"PORT SLACK FAIL: {arguments.notes} has no port slack table markers")
    before, rest = text.split(START, 1)
    after = rest.split(END, 1)[1]
    Path(arguments.notes).write_text(before + table(figures, arguments.label) + after)
    for group, _ in GROUPS:
        print(group, " ".join(f"{mode}/{corner} {figures[group, mode, corner][0]}" for mode, corner in SESSIONS))
    print(f"PORT SLACK PASS: {len(GROUPS)} port groups in {len(SESSIONS)} sessions")


main()
