import argparse
import re
import sys

import odb

# TARGETS
# Starting utilization, layers and channel limit from the specification,
# pin sides and scan chains from the plan.
TARGETS = {
    "lta_lane": {
        "utilization": 0.54,
        "aspect": 2.0,
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": {"scan_in[0]": "scan_out[0]", "scan_in[1]": "scan_out[1]"},
    },
    "lta_top": {
        "utilization": 0.52,
        "max_routing_layer": "M7",
        "supply_pin_layer": "M7",
        "max_channel": 12.0,
        "chains": {f"scan_in[{n}]": f"scan_out[{n}]" for n in range(16, 20)},
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# Macros are moved by less than one track pitch (48 nm) to put their pins
# on tracks, and no row or cell fits in such a gap.
TOLERANCE_UM = 0.05

failures = []


def report(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_settings(path):
    """The 'set NAME VALUE' lines of a flow settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            value = value.strip("{}")
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, width, height):
    return microns(block, width) * microns(block, height)


def edge_of(block, box):
    """The die edge that a pin box sits on."""
    die = block.getDieArea()
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def expected_edge(level, name):
    """The edge that the plan gives a pin."""
    if level == "lta_lane":
        return "south" if re.match(r"rx_(clk|rst_n|data|valid)", name) else "north"
    if re.match(r"rx_(clk|rst_n|data|valid)_\d", name):
        return "south"
    if re.match(r"trace_|core_clk|core_rst_n", name):
        return "north"
    return "west"


def check_settings(level, settings, target):
    report("settings utilization", abs(settings["utilization"] - target["utilization"]) < 1e-6,
           f"{settings['utilization']} against {target['utilization']}")
    report("settings routing layer", settings["max_routing_layer"] == target["max_routing_layer"],
           f"{settings['max_routing_layer']} against {target['max_routing_layer']}")
    report("settings supply layer", settings["supply_pin_layer"] == target["supply_pin_layer"],
           f"{settings['supply_pin_layer']} against {target['supply_pin_layer']}")
    if level == "lta_lane":
        report("settings aspect", abs(settings["aspect"] - target["aspect"]) < 1e-6,
               f"{settings['aspect']} against {target['aspect']}")
    else:
        report("settings channel", settings["lane_channel"] <= target["max_channel"],
               f"{settings['lane_channel']} um against at most {target['max_channel']} um")


def check_outline(level, block, settings):
    core = block.getCoreArea()
    core_area = area_um2(block, core.dx(), core.dy())
    cells = odb.dbDoubleProperty.find(block, "synth_cell_area")
    macros = odb.dbDoubleProperty.find(block, "synth_macro_area")
    if cells is None or macros is None:
        report("utilization", False, "the floorplan stage left no synthesized area")
        return
    starting = (cells.getValue() + macros.getValue()) / core_area
    report("utilization", abs(starting - settings["utilization"]) < 0.01,
           f"{starting:.3f} of a {core_area:.0f} um2 core at the floorplan, setting {settings['utilization']}")

    # The top counts its cells, its SRAMs and the eight lanes as placed.
    if level == "lta_top":
        blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        lanes = [inst for inst in blocks if inst.getMaster().getName() == "lta_lane"]
        lane_area = sum(area_um2(block, lane.getBBox().getDX(), lane.getBBox().getDY()) for lane in lanes)
        sram_area = sum(area_um2(block, inst.getBBox().getDX(), inst.getBBox().getDY())
                        for inst in blocks if inst not in lanes)
        top = (cells.getValue() + sram_area + lane_area) / core_area
        report("top utilization", len(lanes) == 8 and abs(top - settings["utilization"]) < 0.01,
               f"{top:.3f}: cells {cells.getValue():.1f} um2, SRAMs {sram_area:.1f} um2, "
               f"{len(lanes)} lanes {lane_area:.1f} um2, core {core_area:.1f} um2")

    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        placed += area_um2(block, master.getWidth(), master.getHeight())
    print(f"INFO placed utilization {placed / core_area:.3f} (scan, taps and repair included)")

    if level == "lta_lane":
        aspect = core.dy() / core.dx()
        report("aspect", abs(aspect - settings["aspect"]) < 0.02,
               f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, height over width {aspect:.3f}")


def check_macros(level, block, settings, target):
    core = block.getCoreArea()
    keepout = int(round(settings["macro_keepout"] * block.getDbUnitsPerMicron()))
    tolerance = int(TOLERANCE_UM * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macros present", len(macros) > 0, f"{len(macros)} macros")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for macro in macros:
        name = macro.getName()
        box = box_of(macro)
        orient = macro.getOrient()
        report(f"macro {name} orientation", orient in ("R0", "MY"), orient)
        report(f"macro {name} fixed", macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
               macro.getPlacementStatus())
        flush = {
            "west": abs(box.xMin() - core.xMin()) <= tolerance,
            "east": abs(box.xMax() - core.xMax()) <= tolerance,
            "south": abs(box.yMin() - core.yMin()) <= tolerance,
            "north": abs(box.yMax() - core.yMax()) <= tolerance,
        }
        # The lanes stand on the port strip, which the lane row check below
        # covers.
        if macro.getMaster().getName() != "lta_lane":
            report(f"macro {name} flush", any(flush.values()),
                   "against " + (", ".join(edge for edge, hit in flush.items() if hit) or "no core edge"))
        inside = (box.xMin() >= core.xMin() - tolerance and box.xMax() <= core.xMax() + tolerance
                  and box.yMin() >= core.yMin() - tolerance and box.yMax() <= core.yMax() + tolerance)
        report(f"macro {name} inside core", inside, "within the core" if inside else "crosses the core edge")

        # An SRAM's pins are on its west side in R0 and its east side in
        # MY; they must face the logic, not the core edge.
        if macro.getMaster().getName().startswith("fake"):
            pin_side = "west" if orient == "R0" else "east"
            report(f"macro {name} pins", not flush[pin_side], f"pins on the {pin_side} side")

        halo = odb.Rect(box.xMin() - keepout, box.yMin() - keepout, box.xMax() + keepout, box.yMax() + keepout)
        intruders = [cell.getName() for cell in cells
                     if cell.isPlaced() and _strict_overlap(halo, box_of(cell))]
        report(f"macro {name} keep-out", not intruders,
               f"{len(intruders)} cells within {settings['macro_keepout']} um" +
               (f" ({', '.join(intruders[:3])})" if intruders else ""))

    if level == "lta_top":
        lanes = sorted((m for m in macros if m.getMaster().getName() == "lta_lane"),
                       key=lambda inst: inst.getBBox().xMin())
        report("lanes", len(lanes) == 8, f"{len(lanes)} lane partitions")
        # The lane row stands on the port strip and the lanes' keep-out.
        row_height = list(block.getRows())[0].getSite().getHeight()
        lane_bottom = (core.yMin() + int(settings["port_strip_rows"]) * row_height
                       + int(round(settings["macro_keepout"] * block.getDbUnitsPerMicron())))
        for lane in lanes:
            offset = microns(block, lane.getBBox().yMin() - core.yMin())
            report(f"lane {lane.getName()} south", abs(lane.getBBox().yMin() - lane_bottom) <= tolerance,
                   f"{offset:.2f} um above the south core edge, on the port strip")
        for left, right in zip(lanes, lanes[1:]):
            channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
            report(f"channel {left.getName()} {right.getName()}",
                   channel <= target["max_channel"] and abs(channel - settings["lane_channel"]) < 0.06,
                   f"{channel:.2f} um (limit {target['max_channel']:g} um), setting {settings['lane_channel']} um")

            # A plain channel holds no cell beside the lanes.
            gap = odb.Rect(left.getBBox().xMax(), min(left.getBBox().yMin(), right.getBBox().yMin()),
                           right.getBBox().xMin(), max(left.getBBox().yMax(), right.getBBox().yMax()))
            inside = [cell.getName() for cell in cells if cell.isPlaced() and _strict_overlap(gap, box_of(cell))]
            report(f"channel {left.getName()} {right.getName()} plain", not inside,
                   f"{len(inside)} cells" + (f" ({', '.join(inside[:3])})" if inside else ""))


def box_of(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def _strict_overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def check_pins(level, block, settings):
    lanes = {}
    if level == "lta_top":
        for inst in block.getInsts():
            if inst.getMaster().getName() == "lta_lane":
                match = re.search(r"(\d+)$", inst.getName())
                lanes[match.group(1)] = box_of(inst)
    wrong = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = bterm.getBBox()
        for pin in pins:
            for pin_box in pin.getBoxes():
                layers.add(pin_box.getTechLayer().getName())
        edge = edge_of(block, box)
        want = expected_edge(level, name)
        if edge != want:
            wrong.append(f"{name} on {edge}, not {want}")
        lane = re.match(r"rx_(?:clk|rst_n|data|valid)_(\d)", name)
        if lane and lane.group(1) in lanes:
            span = lanes[lane.group(1)]
            if not span.xMin() <= (box.xMin() + box.xMax()) // 2 <= span.xMax():
                wrong.append(f"{name} not under lane {lane.group(1)}")
    report("pin sides", not wrong, "; ".join(wrong[:5]) if wrong else "every pin on its planned edge")
    allowed = set(settings["pin_layers"].split())
    report("pin layers", layers <= allowed, f"{sorted(layers)} within {sorted(allowed)}")


def check_layers(level, block, settings, target):
    top_layer = LAYER_ORDER.index(target["max_routing_layer"])
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply_layers.add(wire.getTechLayer().getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply_layers.add(f"pin:{box.getTechLayer().getName()}")
    wires = {layer for layer in supply_layers if not layer.startswith("pin:")}
    pins = {layer[4:] for layer in supply_layers if layer.startswith("pin:")}
    highest = max((LAYER_ORDER.index(layer) for layer in wires), default=-1)
    report("grid layers", highest == top_layer,
           f"grid reaches {LAYER_ORDER[highest] if highest >= 0 else 'nothing'}, target {target['max_routing_layer']}")
    if level == "lta_lane":
        report("supply pins", pins == {target["supply_pin_layer"]},
               f"supply pins on {sorted(pins) or 'no layer'}")
    for net in block.getNets():
        for wire_layer in _signal_layers(net):
            if LAYER_ORDER.index(wire_layer) > top_layer:
                report("signal layers", False, f"net {net.getName()} on {wire_layer}")
                return
    report("signal layers", True, f"no signal wire above {target['max_routing_layer']}")


def _signal_layers(net):
    if net.getSigType() in ("POWER", "GROUND"):
        return set()
    wire = net.getWire()
    if wire is None:
        return set()
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def scan_fanout(net):
    """Scan loads and ports that a net reaches, through the buffers and
    inverters that repair may have put on a chain link."""
    loads, ports, seen, pending = [], [], set(), [net]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and master.startswith("SDFH"):
                loads.append(inst)
            elif pin == "D" and inst.getName().startswith("scan_lockup_"):
                loads.append(inst)
            elif re.match(r"(BUF|INV|HB)", master) or (inst.getName().startswith("scan_out_gate_") and pin == "A"):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return loads, ports


def check_scan(level, block, target):
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    for scan_in, scan_out in target["chains"].items():
        bterm = block.findBTerm(scan_in)
        net = bterm.getNet() if bterm else None
        flops = []
        last = None
        reached = False
        head = None
        while net is not None:
            loads, ports = scan_fanout(net)
            if len(loads) != 1:
                reached = scan_out in ports and not loads
                break
            inst = loads[0]
            if head is None:
                head = inst.getMaster().getName()
            if inst.getName().startswith("scan_lockup_"):
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getName() in seen or inst.getName() in flops:
                break
            flops.append(inst.getName())
            last = inst
            net = inst.findITerm("QN").getNet()
        report(f"chain {scan_in}", bool(flops) and reached,
               f"{len(flops)} flops, {'ends at ' + scan_out if reached else 'does not reach ' + scan_out}")
        report(f"chain {scan_in} head latch", bool(head) and head.startswith("DHL"),
               f"first cell {head}")
        if last is not None:
            report(f"chain {scan_in} end", not re.search(r"/stage1(\\?\[|\$|$)", last.getName()),
                   f"last flop {last.getName()}")
        seen.update(flops)
    missing = scan_flops - seen
    report("chains complete", not missing and bool(scan_flops),
           f"{len(seen)} of {len(scan_flops)} scan flops on a chain"
           + (f", missing {sorted(missing)[:3]}" if missing else ""))
    async_on_chain = [name for name in seen if "reset_sync" in name and "/stage" in name]
    report("reset synchronizers off chains", not async_on_chain, f"{len(async_on_chain)} on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--max-channel", type=float, help="a tighter channel limit in um (top)")
    args = parser.parse_args()

    target = dict(TARGETS[args.level])
    if args.max_channel is not None:
        target["max_channel"] = min(args.max_channel, target.get("max_channel", args.max_channel))
    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    check_settings(args.level, settings, target)
    check_outline(args.level, block, settings)
    check_macros(args.level, block, settings, target)
    check_pins(args.level, block, settings)
    check_layers(args.level, block, settings, target)
    check_scan(args.level, block, target)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the targets missed")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
