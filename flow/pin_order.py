import argparse
import csv
import os
import re
from pathlib import Path

import odb

# Supply pins are M9 stripes over the core and belong to no edge.
SUPPLY = ("POWER", "GROUND")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def edges_touched(box, die):
    touched = set()
    if box.xMin() == die.xMin():
        touched.add("west")
    if box.xMax() == die.xMax():
        touched.add("east")
    if box.yMin() == die.yMin():
        touched.add("south")
    if box.yMax() == die.yMax():
        touched.add("north")
    return touched


def bus_and_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), match.group(2)) if match else (name, "")


def collect(block):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    edges = {"north": [], "south": [], "east": [], "west": []}
    faults = []
    for term in block.getBTerms():
        if term.getSigType() in SUPPLY:
            continue
        name = term.getName()
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{name} has no pin")
            continue
        touched = set()
        for box in boxes:
            touched |= edges_touched(box, die)
        if not touched:
            faults.append(f"{name} is on no edge")
            continue
        if len(touched) > 1:
            faults.append(f"{name} is on the {' and '.join(sorted(touched))} edges")
            continue
        if len(boxes) > 1:
            faults.append(f"{name} has {len(boxes)} shapes")
            continue

        edge = touched.pop()
        box = boxes[0]
        along_x = edge in ("north", "south")
        low, high = (box.xMin(), box.xMax()) if along_x else (box.yMin(), box.yMax())
        bus, bit = bus_and_bit(name)
        edges[edge].append({
            "port": name,
            "bus": bus,
            "bit": bit,
            "direction": term.getIoType().lower(),
            "layer": box.getTechLayer().getName(),
            "position": (low + high) / 2 / units,
            "width": (high - low) / units,
        })
    return edges, faults


def write_edge(path, edge, pins):
    axis = "x" if edge in ("north", "south") else "y"
    pins.sort(key=lambda pin: (pin["position"], pin["port"]))
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["order", "port", "bus", "bit", "direction", "layer", f"{axis}_um", "width_um"])
        for order, pin in enumerate(pins):
            writer.writerow([order, pin["port"], pin["bus"], pin["bit"], pin["direction"], pin["layer"],
                             f"{pin['position']:.3f}", f"{pin['width']:.3f}"])


def main():
    parser = argparse.ArgumentParser(description="Write the order of the signal pins along each edge of the block.")
    parser.add_argument("database", help="routed database, for example build/btb/10_final.odb")
    parser.add_argument("output", help="folder for one CSV file per edge")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        print(f"PIN ORDER FAIL: no database {arguments.database}", flush=True)
        return 1
    block = load(arguments.database)
    edges, faults = collect(block)
    if faults:
        for fault in faults[:20]:
            print(f"PIN ORDER FAIL: {fault}")
        print(f"PIN ORDER FAIL: {len(faults)} ports without exactly one edge, no files written", flush=True)
        return 1

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    for edge, pins in edges.items():
        path = output / f"{block.getName()}_pins_{edge}.csv"
        write_edge(path, edge, pins)
        print(f"{path}: {len(pins)} pins")
    print(f"PIN ORDER PASS: {sum(len(pins) for pins in edges.values())} signal pins on four edges", flush=True)
    return 0


# openroad -python turns SystemExit into a failure, whatever its code.
os._exit(main())
