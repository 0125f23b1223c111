#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit"] + sys.argv)

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NOT_SCAN = re.compile(r"^sg13g2_(dfrbp|dfrbpq|sdfbbp|sdfrbp|dlhq|dlhr|dlhrq|dllr|dllrq)_\d+$")
SCAN = re.compile(r"^sg13g2_sdfrbpq_\d+$")

failures = []


def fail(check, message):
    failures.append(check)
    print(f"FAIL {check}: {message}")


def passed(check, message):
    print(f"check {check}: {message}")


def config_values(path):
    values = {}
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return values


def resolve(value, root):
    return value.replace("$(TRAC_ROOT)", root)


def port_order(document):
    with open(document) as handle:
        text = handle.read()
    match = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n[~=-]+\n", text, re.S)
    if not match:
        sys.exit(f"check_placed: no Ports section in {document}")
    rows = re.findall(r"\* - ``(\w+)(?:\[(\d+):(\d+)\])?``\s*\n\s*- (\w+)\s*\n\s*- (\d+)", match.group(1))
    if not rows:
        sys.exit(f"check_placed: no port rows in {document}")
    order = []
    for name, high, low, _direction, width in rows:
        if high:
            order += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        elif int(width) > 1:
            order += [f"{name}[{bit}]" for bit in range(int(width))]
        else:
            order.append(name)
    return order


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(args.config)))

    for path in (args.odb, args.config, args.interface):
        if not os.path.isfile(path):
            sys.exit(f"check_placed: {path} not found")
    config = config_values(args.config)
    try:
        utilization_target = float(config["CORE_UTILIZATION_TARGET"])
        aspect_target = float(config["DIE_ASPECT"])
        edge_gap = float(config["BANK_EDGE_GAP"])
        channel = float(config["BANK_CHANNEL"])
        halo = float(config["BANK_HALO"])
        bank_master = config["BANK_MASTER"]
        place_density = float(config["PLACE_DENSITY"])
    except (KeyError, ValueError) as error:
        sys.exit(f"check_placed: {args.config}: {error}")

    # flow settings against the floorplan and scan targets
    if utilization_target != 53 or aspect_target != 1.5:
        fail("settings", f"utilization {utilization_target}% and aspect {aspect_target}, expected 53% and 1.5")
    if not 55 <= channel <= 70:
        fail("settings", f"bank channel {channel} um, expected about 60")
    if halo <= 0 or edge_gap <= halo:
        fail("settings", f"halo {halo} um and edge gap {edge_gap} um leave no rows along the core edges")
    for name in ("MAX_ROUTING_LAYER", "PIN_LAYER"):
        if name in config and config[name] not in LAYERS[:5]:
            fail("settings", f"{name} is {config[name]}, above Metal5")
    fastroute = resolve(config.get("FASTROUTE_TCL", ""), root)
    if not os.path.isfile(fastroute):
        fail("settings", "FASTROUTE_TCL not found")
    else:
        with open(fastroute) as handle:
            match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", handle.read())
        if not match or match.group(2) not in LAYERS[:5]:
            fail("settings", f"signal routing in {fastroute} does not stop at Metal5")
    for name in ("PDN_TCL", "FASTROUTE_TCL", "POST_FLOORPLAN_TCL", "MACRO_PLACEMENT_TCL"):
        path = resolve(config.get(name, ""), root)
        if not (path and os.path.isfile(path)):
            continue
        code = [line.split("#")[0] for line in open(path)]
        if any("TopMetal2" in line for line in code):
            fail("settings", f"{name} ({path}) names TopMetal2")
    sdc = resolve(config.get("SDC_FILE", ""), root)
    if not os.path.isfile(sdc):
        fail("settings", f"flow SDC {sdc} not found")
    elif re.search(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+scan_en\]", open(sdc).read(), re.M):
        fail("settings", f"{sdc} holds scan_en by case analysis; the flow needs it free for shift hold repair")
    if config.get("CORNERS") != "slow fast" or "_slow_1p08V_125C" not in config.get("SLOW_LIB_FILES", "") \
            or "_fast_1p32V_m55C" not in config.get("FAST_LIB_FILES", ""):
        fail("settings", "CORNERS must be slow fast, with the banks' slow and fast views")
    if "settings" not in failures:
        passed("settings", f"{utilization_target:g}% at {aspect_target:g}:1, channel {channel:g} um, "
               f"halo {halo:g} um, signals up to Metal5, scan_en free in the flow SDC")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_placed: no design in {args.odb}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    row_height = 3.78

    def um(value):
        return value / dbu

    # outline
    width, height = um(die.dx()), um(die.dy())
    if width <= height or abs(width / height - aspect_target) > 0.01 * aspect_target:
        fail("outline", f"die {width:.2f} x {height:.2f} um is not {aspect_target}:1 with the long side south")
    else:
        passed("outline", f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, {width / height:.3f}:1")

    # utilization
    insts = list(block.getInsts())
    banks = [inst for inst in insts if inst.getMaster().getName() == bank_master]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    cell_area = sum(inst.getMaster().getArea() for inst in cells) / dbu / dbu
    macro_area = sum(inst.getMaster().getArea() for inst in insts if inst.getMaster().isBlock()) / dbu / dbu
    core_area = um(core.dx()) * um(core.dy())
    utilization = 100 * (cell_area + macro_area) / core_area
    if abs(utilization - utilization_target) > 3:
        fail("utilization", f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
             f"target {utilization_target:g}% within 3 points")
    else:
        passed("utilization", f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f} um2, "
               f"macros {macro_area:.0f} um2, {len(cells)} cells)")

    # banks by name, wings and orientation
    index_of = {}
    for inst in banks:
        match = re.search(r"bank[^0-9/]{0,3}(\d+)", plain(inst.getName()), re.I)
        if not match:
            fail("banks", f"no bank index in {plain(inst.getName())}")
            continue
        index = int(match.group(1))
        if index in index_of:
            fail("banks", f"bank {index} is both {plain(index_of[index].getName())} and {plain(inst.getName())}")
        index_of[index] = inst
    if sorted(index_of) != list(range(8)):
        fail("banks", f"expected banks 0 to 7 of {bank_master}, found {sorted(index_of)}")
    else:
        tolerance = 0.48
        first_top = um(core.yMax()) - edge_gap
        for index, inst in sorted(index_of.items()):
            box = inst.getBBox()
            name = plain(inst.getName())
            wing = "west" if index < 4 else "east"
            orient = "R0" if index < 4 else "MY"
            if inst.getOrient() != orient:
                fail("banks", f"bank {index} ({name}) is {inst.getOrient()}, expected {orient}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                fail("banks", f"bank {index} is {inst.getPlacementStatus()}, not fixed")
            if wing == "west":
                offset = um(box.xMin() - core.xMin()) - edge_gap
            else:
                offset = edge_gap - um(core.xMax() - box.xMax())
            if abs(offset) > tolerance:
                fail("banks", f"bank {index} is {offset:.2f} um off the {wing} wing's edge")
            slot = index % 4
            if slot == 0:
                top = um(box.yMax())
                if not first_top - row_height <= top <= first_top + 1e-6:
                    fail("banks", f"bank {index} top at {top:.2f} um, expected {edge_gap} um under the core's top")
            else:
                above = index_of[index - 1].getBBox()
                gap = um(above.yMin() - box.yMax())
                if not channel - 1e-6 <= gap <= channel + row_height:
                    fail("banks", f"channel above bank {index} is {gap:.2f} um, expected {channel:g} um")
            if index >= 4 and box.yMin() != index_of[index - 4].getBBox().yMin():
                fail("banks", f"bank {index} is not level with bank {index - 4}")
        lowest = min(inst.getBBox().yMin() for inst in banks)
        under = um(lowest - core.yMin())
        if "banks" not in failures:
            passed("banks", f"0-3 west R0, 4-7 east MY, stacked from the top with {channel:g}+ um channels, "
                   f"south band {under:.1f} um")

    # keep-outs: no row and no cell inside a bank or its halo
    halo_dbu = round(halo * dbu)
    rows_inside = 0
    for row in block.getRows():
        box = row.getBBox()
        for bank in banks:
            bank_box = bank.getBBox()
            if (box.xMin() < bank_box.xMax() + halo_dbu and bank_box.xMin() - halo_dbu < box.xMax()
                    and box.yMin() < bank_box.yMax() + halo_dbu and bank_box.yMin() - halo_dbu < box.yMax()):
                rows_inside += 1
    # global placement is not legalized, so cells near a bank may still sit
    # in its keep-out, where there are no rows; the legalizer moves them out
    deep = 0
    near = 0
    for inst in cells:
        if not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        master = inst.getMaster()
        cx, cy = x + master.getWidth() // 2, y + master.getHeight() // 2
        for bank in banks:
            bank_box = bank.getBBox()
            if (bank_box.xMin() + halo_dbu < cx < bank_box.xMax() - halo_dbu
                    and bank_box.yMin() + halo_dbu < cy < bank_box.yMax() - halo_dbu):
                deep += 1
                break
            if (bank_box.xMin() - halo_dbu < cx < bank_box.xMax() + halo_dbu
                    and bank_box.yMin() - halo_dbu < cy < bank_box.yMax() + halo_dbu):
                near += 1
                break
    if rows_inside or deep + near > 0.01 * len(cells):
        fail("keepout", f"{rows_inside} rows within {halo:g} um of a bank, {deep + near} cells over a bank "
             f"or its halo ({deep} deep inside), at most 1% before legalization")
    else:
        passed("keepout", f"no row within {halo:g} um of a bank, {deep + near} cells over a bank or its halo "
               f"({deep} deep inside) before legalization")

    # pins: south edge, order of the interface document, clk mid-south
    order = port_order(args.interface)
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = list(bterm.getBPins())
        if len(bpins) != 1 or bpins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            fail("pins", f"{bterm.getName()} has {len(bpins)} pins or is not placed")
            continue
        box = bpins[0].getBBox()
        layers = {shape.getTechLayer().getName() for shape in bpins[0].getBoxes()}
        if box.yMin() != die.yMin():
            fail("pins", f"{bterm.getName()} is not on the south edge")
        if not layers <= set(LAYERS[:5]):
            fail("pins", f"{bterm.getName()} is on {sorted(layers)}")
        pins.append(((box.xMin() + box.xMax()) / 2, bterm.getName()))
    placed = [name for _x, name in sorted(pins)]
    if sorted(placed) != sorted(order):
        fail("pins", f"ports differ from the interface document: "
             f"{sorted(set(placed) ^ set(order))[:8]}")
    elif placed != order:
        first = next(i for i, (a, b) in enumerate(zip(placed, order)) if a != b)
        fail("pins", f"order breaks at position {first}: {placed[first]} where the document has {order[first]}")
    else:
        clock_x = dict((name, x) for x, name in pins)["clk"]
        centre = (die.xMin() + die.xMax()) / 2
        if abs(clock_x - centre) > 0.01 * die.dx():
            fail("pins", f"clk at {um(clock_x):.1f} um, not mid-south ({um(centre):.1f} um)")
        else:
            passed("pins", f"{len(placed)} pins on the south edge in the document's order, clk at {um(clock_x):.1f} um")

    # layers: signals up to Metal5, supplies up to TopMetal1, nothing on TopMetal2
    top_layer = {}
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        limit = LAYERS.index("TopMetal1") if supply else LAYERS.index("Metal5")
        used = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    used.add(via.getTopLayer().getName())
                else:
                    used.add(wire.getTechLayer().getName())
        if net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    used.add(layer.getName())
        for layer in used:
            if layer in LAYERS and LAYERS.index(layer) > limit:
                top_layer[net.getName()] = layer
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
            if layers != {"TopMetal1"}:
                fail("layers", f"supply pin {bterm.getName()} on {sorted(layers) or 'nothing'}, expected TopMetal1")
    for supply in ("VDD", "VSS"):
        if block.findBTerm(supply) is None:
            fail("layers", f"no supply pin {supply}")
    if top_layer:
        fail("layers", f"{len(top_layer)} nets above their top layer, e.g. "
             + ", ".join(f"{net} on {layer}" for net, layer in list(top_layer.items())[:5]))
    elif "layers" not in failures:
        passed("layers", "signals within Metal1 to Metal5, supplies up to TopMetal1 with pins there, no TopMetal2")

    # scan: every register a scan flop with its enable from scan_en
    scan_en = block.findBTerm("scan_en")
    flops = [inst for inst in cells if SCAN.match(inst.getMaster().getName())]
    plain_registers = [inst for inst in cells if NOT_SCAN.match(inst.getMaster().getName())]
    if plain_registers:
        fail("scan", f"{len(plain_registers)} registers are not scan flops, e.g. "
             + ", ".join(f"{plain(inst.getName())} ({inst.getMaster().getName()})" for inst in plain_registers[:3]))
    if scan_en is None:
        fail("scan", "no scan_en port")
    elif not flops:
        fail("scan", "no scan flop found")
    else:
        reaches = {}

        def from_scan_en(net):
            seen = []
            while net is not None and net.getId() not in reaches:
                seen.append(net.getId())
                if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
                    result = True
                    break
                drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    result = False
                    break
                inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
                net = inputs[0].getNet() if len(inputs) == 1 else None
                if net is None:
                    result = False
                    break
            else:
                result = net is not None and reaches[net.getId()]
            for net_id in seen:
                reaches[net_id] = result
            return result

        loose = 0
        for inst in flops:
            enable = inst.findITerm("SCE")
            if enable is None or enable.getNet() is None or not from_scan_en(enable.getNet()):
                loose += 1
        if loose:
            fail("scan", f"{loose} of {len(flops)} scan flops have SCE not driven from scan_en")
        elif not plain_registers:
            passed("scan", f"{len(flops)} registers, all sg13g2_sdfrbpq with SCE from scan_en")

    # lane region: the centre column over the wings' height (design review R9)
    lanes = [inst for inst in cells
             if any(re.search(r"lane", part, re.I) for part in re.split(r"[./]", plain(inst.getName()))[:-1])]
    if len(index_of) == 8 and not lanes:
        print("note lanes: no instance with 'lane' in its hierarchy, lane-region density not judged")
    elif len(index_of) == 8:
        west = max(index_of[i].getBBox().xMax() for i in range(4)) + halo_dbu
        east = min(index_of[i].getBBox().xMin() for i in range(4, 8)) - halo_dbu
        bottom = min(inst.getBBox().yMin() for inst in banks) - round(channel * dbu)
        top = core.yMax()
        region_area = um(east - west) * um(top - bottom)
        inside_area = 0.0
        lane_area = 0.0
        lane_inside = 0.0
        lane_names = set()
        for inst in cells:
            x, y = inst.getLocation()
            master = inst.getMaster()
            cx, cy = x + master.getWidth() / 2, y + master.getHeight() / 2
            area = master.getArea() / dbu / dbu
            inside = west <= cx <= east and bottom <= cy <= top
            if inside:
                inside_area += area
        for inst in lanes:
            x, y = inst.getLocation()
            master = inst.getMaster()
            cx, cy = x + master.getWidth() / 2, y + master.getHeight() / 2
            area = master.getArea() / dbu / dbu
            lane_area += area
            if west <= cx <= east and bottom <= cy <= top:
                lane_inside += area
            parts = re.split(r"[./]", plain(inst.getName()))[:-1]
            lane_names.add(".".join(parts[:next(i for i, p in enumerate(parts) if re.search("lane", p, re.I)) + 1]))
        density = inside_area / region_area
        message = (f"region {um(east - west):.0f} x {um(top - bottom):.0f} um holds cells at {100 * density:.1f}% "
                   f"density; {len(lane_names)} lanes, {lane_area:.0f} um2, {100 * lane_inside / lane_area:.0f}% of it inside")
        if density > place_density + 0.10:
            fail("lanes", message + f", above the placement density {place_density:g} by more than 10 points")
        else:
            passed("lanes", message)

    if failures:
        print(f"check_placed: {len(failures)} failures in {', '.join(sorted(set(failures)))}")
        sys.exit(1)
    print("check_placed: all checks passed")


if __name__ == "__main__":
    main()
