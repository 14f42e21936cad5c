import argparse
import fnmatch
import os
import re

import odb

EDGES = [
    ("west", r"clk$|fetch|pred"),
    ("north", r"line_in_"),
    ("south", r"line_out_"),
    ("east", r"upd_|axi_|rst_n$|scan_"),
]

# Port groups of each edge in order, west and east from the top, north and
# south from the west. A port named exactly belongs to that group and not to
# a wildcard group.
PIN_GROUPS = {
    "west": ["fetch0_*", "fetch1_*", "fetch_ready", "clk", "pred0_*", "pred1_*"],
    "north": ["line_in_valid", "line_in_addr", "line_in_entry", "line_in_exit", "line_in_data"],
    "south": ["line_out_valid", "line_out_addr", "line_out_entry", "line_out_exit", "line_out_data"],
    "east": ["upd_*", "axi_*", "axi_clk_phase", "rst_n", "axi_rst_n", "scan_en", "scan_in", "scan_out"],
}


def read_settings(path, overrides):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for override in overrides:
        name, value = override.split("=", 1)
        settings[name] = value
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL")


def check_outline(report, block, settings):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not physical_only(master):
            cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    report.check("utilization", abs(utilization - target) <= 1.0,
                 f"{utilization:.1f}% of the core at the floorplan, target {target:.0f}%")
    ratio = core.dx() / core.dy()
    target = float(settings["CORE_ASPECT_RATIO"])
    report.check("aspect_ratio", abs(ratio / target - 1) <= 0.01,
                 f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, width/height {ratio:.3f}, target {target}")


def macros(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def check_macros(report, block, settings):
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight()
    rams = macros(block, "fakeram_256x64")
    middle = (core.yMin() + core.yMax()) / 2
    north = sorted((inst for inst in rams if inst.getBBox().yMin() > middle), key=lambda inst: inst.getBBox().xMin())
    south = sorted((inst for inst in rams if inst.getBBox().yMin() <= middle), key=lambda inst: inst.getBBox().xMin())
    report.check("macro_rows", len(north) == 8 and len(south) == 8,
                 f"{len(north)} BTB macros in the north row and {len(south)} in the south row")
    for row, insts, expected in (("north", north, ["MY", "R0"]), ("south", south, ["R180", "MX"])):
        orientations = [inst.getOrient() for inst in insts]
        wanted = expected * (len(insts) // 2)
        report.check(f"orientation_{row}", orientations == wanted, " ".join(orientations))
        if row == "north":
            gap = max(core.yMax() - inst.getBBox().yMax() for inst in insts)
        else:
            gap = max(inst.getBBox().yMin() - core.yMin() for inst in insts)
        report.check(f"flush_{row}", 0 <= gap <= row_height,
                     f"at most {microns(block, gap):.3f} um from the {row} core edge")
        groups = sorted({re.sub(r"\.gen_way.*", "", inst.getName()) for inst in insts})
        report.check(f"groups_{row}", len(groups) == 2, f"groups {', '.join(groups)}")
        for left, right in zip(insts[0::2], insts[1::2]):
            width = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            report.check("channel", abs(width - float(settings["CHANNEL_WIDTH"])) <= 0.2,
                         f"{width:.2f} um between {left.getName()} and {right.getName()}")
    shadows = macros(block, "fakeregfile_128x64")
    report.check("orientation_shadow", len(shadows) == 2 and all(inst.getOrient() == "R0" for inst in shadows),
                 " ".join(inst.getOrient() for inst in shadows) + ", pins to the west")


def check_keepouts(report, block, settings):
    halo = round(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    rows = [row.getBBox() for row in block.getRows()]
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    crossed = []
    for inst in blocks:
        box = inst.getBBox()
        for row in rows:
            if (row.xMin() < box.xMax() + halo - 1 and box.xMin() - halo + 1 < row.xMax()
                    and row.yMin() < box.yMax() + halo - 1 and box.yMin() - halo + 1 < row.yMax()):
                crossed.append(inst.getName())
                break
    report.check("halos", not crossed,
                 f"no row within {settings['MACRO_HALO']} um of a macro" if not crossed else "rows reach " + ", ".join(crossed))
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    rams = sorted(macros(block, "fakeram_256x64"), key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    open_channels = 0
    for left, right in zip(rams[0::2], rams[1::2]):
        x = (left.getBBox().xMax() + right.getBBox().xMin()) // 2
        y = (left.getBBox().yMin() + left.getBBox().yMax()) // 2
        if not any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in soft):
            open_channels += 1
    report.check("channel_blockages", open_channels == 0 and len(soft) >= 8,
                 f"{len(soft)} soft blockages, {open_channels} pin channels without one")


def pin_boxes(term):
    return [box for pin in term.getBPins() for box in pin.getBoxes()]


def check_pins(report, block, settings):
    die = block.getDieArea()
    horizontal = settings["PIN_LAYERS_HORIZONTAL"].split()
    vertical = settings["PIN_LAYERS_VERTICAL"].split()
    signal_layers = settings["SIGNAL_LAYERS"].split()
    wrong_edge, wrong_layer, supply = [], [], []
    centres = {}
    for term in block.getBTerms():
        name = term.getName()
        boxes = pin_boxes(term)
        if term.getSigType() in ("POWER", "GROUND"):
            supply += [box.getTechLayer().getName() for box in boxes]
            continue
        if len(boxes) != 1:
            wrong_edge.append(f"{name} ({len(boxes)} shapes)")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                   "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        edge = next((edge for edge, pattern in EDGES if re.match(pattern, name)), None)
        if edge is None or not touches[edge]:
            wrong_edge.append(name)
        allowed = horizontal if edge in ("west", "east", None) else vertical
        if layer not in allowed or layer not in signal_layers:
            wrong_layer.append(f"{name} on {layer}")
        centres[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, layer)
    report.check("pin_edges", not wrong_edge, "every pin on its edge" if not wrong_edge else ", ".join(wrong_edge[:10]))
    report.check("pin_layers", not wrong_layer, "signal pins on the edge layers" if not wrong_layer else ", ".join(wrong_layer[:10]))
    clock_y = centres.get("clk", (0, 0))[1]
    middle = (die.yMin() + die.yMax()) / 2
    report.check("clock_pin", abs(clock_y - middle) <= block.getDbUnitsPerMicron(),
                 f"clk {microns(block, clock_y - middle):+.3f} um from mid-height")
    wanted = settings["SUPPLY_PIN_LAYER"]
    report.check("supply_pins", bool(supply) and set(supply) == {wanted}, f"supply pins on {', '.join(sorted(set(supply)))}")


def check_line_bus(report, block, stage):
    sides = {"in": {}, "out": {}}
    faults = []
    for term in block.getBTerms():
        match = re.fullmatch(r"line_(in|out)_(\w+?)(\[\d+\])?", term.getName())
        if not match:
            continue
        boxes = pin_boxes(term)
        if len(boxes) != 1:
            faults.append(f"{term.getName()} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        key = match.group(2) + (match.group(3) or "")
        sides[match.group(1)][key] = ((box.xMin() + box.xMax()) // 2, box.getTechLayer().getName())

    for key in sorted(sides["in"].keys() | sides["out"].keys()):
        north, south = sides["in"].get(key), sides["out"].get(key)
        if north is None or south is None:
            faults.append(f"line_{'out' if north else 'in'}_{key} missing")
        elif north != south:
            faults.append(f"line_out_{key} at x {microns(block, south[0]):.3f} um on {south[1]}, "
                          f"line_in_{key} at {microns(block, north[0]):.3f} um on {north[1]}")
    buses = {re.sub(r"\[\d+\]$", "", key) for key in sides["in"]}
    report.check(f"line_bus_{stage}", bool(sides["in"]) and not faults,
                 f"{len(sides['in'])} bits of {len(buses)} buses, each line_out bit at the x and layer of its line_in bit"
                 if not faults else f"{len(faults)} faults: " + "; ".join(faults[:6]))


def edge_pins(block):
    # Signal pins of each edge in reading order, y falling on the west and east
    die = block.getDieArea()
    edges = {edge: [] for edge in PIN_GROUPS}
    for term in block.getBTerms():
        boxes = pin_boxes(term)
        if term.getSigType() in ("POWER", "GROUND") or len(boxes) != 1:
            continue
        box = boxes[0]
        touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                   "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        edge = next((edge for edge, touched in touches.items() if touched), None)
        if edge is None:
            continue
        if edge in ("west", "east"):
            position = microns(block, (box.yMin() + box.yMax()) / 2)
            key = -position
        else:
            position = key = microns(block, (box.xMin() + box.xMax()) / 2)
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", term.getName())
        bit = int(match.group(2)) if match.group(2) else None
        edges[edge].append((key, position, term.getName(), match.group(1), bit))
    return {edge: sorted(pins) for edge, pins in edges.items()}


def pin_group(bus, groups):
    if bus in groups:
        return bus
    return next((group for group in groups if fnmatch.fnmatchcase(bus, group)), None)


def span(axis, positions):
    if len(positions) == 1:
        return f"{axis} {positions[0]:.3f} um"
    return f"{axis} {positions[0]:.3f} to {positions[-1]:.3f} um"


def check_pin_order(report, block, stage):
    group_faults, bit_faults, buses = [], [], 0
    for edge, pins in edge_pins(block).items():
        groups = PIN_GROUPS[edge]
        axis, before, sign = ("y", "above", -1) if edge in ("west", "east") else ("x", "west of", 1)
        spans, bits = {}, {}
        for index, (_, position, name, bus, bit) in enumerate(pins):
            group = pin_group(bus, groups)
            if group is None:
                group_faults.append(f"{name} is in no group of the {edge} edge")
                continue
            spans.setdefault(group, []).append(position)
            if bit is not None:
                bits.setdefault(bus, []).append((bit, index))

        # Groups
        group_faults += [f"no {group} pins on the {edge} edge" for group in groups if group not in spans]
        present = [group for group in groups if group in spans]
        for first, second in zip(present, present[1:]):
            if sign * spans[second][0] <= sign * spans[first][-1]:
                group_faults.append(f"{edge} {first} ({span(axis, spans[first])}) is not {before} "
                                    f"{second} ({span(axis, spans[second])})")

        # Bits, each right after the one before in reading order
        for bus, indices in bits.items():
            buses += 1
            indices.sort()
            for (bit, index), (next_bit, next_index) in zip(indices, indices[1:]):
                if next_index < index:
                    bit_faults.append(f"{bus}[{next_bit}] at {axis} {pins[next_index][1]:.3f} um is {before} "
                                      f"{bus}[{bit}] at {pins[index][1]:.3f} um")
                    break
                if next_index > index + 1:
                    bit_faults.append(f"{pins[index + 1][2]} lies between {bus}[{bit}] and {bus}[{next_bit}]")
                    break

    report.check(f"pin_groups_{stage}", not group_faults,
                 "port groups of every edge in the agreed order, west and east from the top, north and south from the west"
                 if not group_faults else f"{len(group_faults)} faults: " + "; ".join(group_faults[:8]))
    report.check(f"pin_bits_{stage}", not bit_faults,
                 f"{buses} buses, each with bit 0 first from the top or the west and its bits next to each other"
                 if not bit_faults else f"{len(bit_faults)} of {buses} buses out of bit order: " + "; ".join(bit_faults[:8]))


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
    return layers


def check_layers(report, block, settings):
    signal_layers = set(settings["SIGNAL_LAYERS"].split())
    misplaced, routed = [], 0
    power_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                power_layers |= {box.getTechLayer().getName() for box in swire.getWires() if box.getTechLayer()}
            continue
        if net.getSWires():
            misplaced.append(f"{net.getName()} (special wiring)")
        wire = net.getWire()
        if wire is not None:
            routed += 1
            outside = wire_layers(wire) - signal_layers
            if outside:
                misplaced.append(f"{net.getName()} on {' '.join(sorted(outside))}")
    report.check("signal_layers", not misplaced,
                 f"{routed} routed signal nets, all on {' '.join(sorted(signal_layers))}"
                 if not misplaced else ", ".join(misplaced[:10]))
    report.check("power_mesh", {"M8", "M9"} <= power_layers, f"supply wiring on {' '.join(sorted(power_layers))}")


def next_flops(net, visited):
    # Scan inputs and scan output ports reached through buffers and inverters
    found, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        ports += [term.getName() for term in net.getBTerms() if term.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"(BUF|INV|HB\d)", master):
                nets.append(inst.findITerm("Y").getNet())
    return found, ports


def check_chains(report, block, settings):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    report.check("scan_flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")
    chains = int(settings["SCAN_CHAINS"])
    seen, lengths, faults = set(), [], []
    for chain in range(chains):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length, last = 0, None
        while net is not None:
            found, ports = next_flops(net, set())
            if ports and not found:
                if ports != [f"scan_out[{chain}]"]:
                    faults.append(f"chain {chain} ends at {ports}")
                break
            if len(found) != 1 or ports:
                faults.append(f"chain {chain} forks after {last.getName() if last else 'its input'}")
                break
            last = found[0]
            if last.getName() in seen:
                faults.append(f"chain {chain} loops at {last.getName()}")
                break
            seen.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        else:
            faults.append(f"chain {chain} has no input")
        if last is not None and "sync.first" in last.getName():
            faults.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)
    missing = len(flops) - len(seen)
    report.check("scan_chains", not faults and missing == 0 and len(lengths) == chains,
                 f"{chains} chains of {', '.join(map(str, lengths))} flops, {missing} flops in no chain"
                 + ("; " + "; ".join(faults[:5]) if faults else ""))
    if lengths and min(lengths):
        report.check("scan_balance", max(lengths) - min(lengths) <= 2 + max(lengths) // 100,
                     f"chains from {min(lengths)} to {max(lengths)} flops")


def check_flavours(report, block, settings):
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE":
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        flavour = match.group(1) if match else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
    cells = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / cells if cells else 100.0
    limit = float(settings["SLVT_LIMIT_PCT"])
    report.check("slvt_share", cells > 0 and "other" not in counts and share <= limit,
                 f"{counts.get('SL', 0)} SLVT of {cells} logic cells ({share:.1f}%), limit {limit:.0f}%"
                 + (f"; {counts['other']} cells of no known flavour" if "other" in counts else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan and the placed design to the flow's settings.")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--floorplan", help="database after the floorplan and the pins, default RESULTS_DIR/2_pins.odb")
    parser.add_argument("--placed", help="placed or routed database, default RESULTS_DIR/5_scan.odb")
    parser.add_argument("overrides", nargs="*", help="NAME=VALUE settings that replace the file's")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings, arguments.overrides)
    results = settings.get("RESULTS_DIR", "build/btb")
    report = Report()

    floorplan = load(arguments.floorplan or f"{results}/2_pins.odb")
    check_outline(report, floorplan, settings)
    check_line_bus(report, floorplan, "floorplan")
    check_pin_order(report, floorplan, "floorplan")

    placed = load(arguments.placed or f"{results}/5_scan.odb")
    check_macros(report, placed, settings)
    check_keepouts(report, placed, settings)
    check_pins(report, placed, settings)
    check_line_bus(report, placed, "placed")
    check_pin_order(report, placed, "placed")
    check_layers(report, placed, settings)
    check_chains(report, placed, settings)
    check_flavours(report, placed, settings)

    print(f"{report.failed} failed" if report.failed else "floorplan and scan targets met", flush=True)
    # openroad -python turns SystemExit into a failure, whatever its code.
    os._exit(1 if report.failed else 0)


main()
