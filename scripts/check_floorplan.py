import os
import re
import shlex
import sys

import odb

# PLAN
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
MIN_CHANNEL_UM = 40.0
ALLOWED_ORIENTS = ("R0", "MX")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
STRAP_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
RING_LAYERS = {"TopMetal1", "TopMetal2"}

MACROS = {
    "u_core.g_tile[0].u_acc.u_macro": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_core.g_tile[1].u_acc.u_macro": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_core.g_tile[2].u_acc.u_macro": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_core.g_tile[3].u_acc.u_macro": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_core.u_detector.u_noise.u_macro": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_core.u_detector.u_profile.u_macro": "RM_IHPSG13_1P_256x16_c2_bm_bist",
}
# The plan allows a fifth hypothesis, and with it a fifth lane macro.
OPTIONAL_MACROS = {
    "u_core.g_tile[4].u_acc.u_macro": "RM_IHPSG13_2P_512x32_c2_bm_bist",
}

# Pads in order: south and north run west to east, west and east south to north.
# A bus runs from its most significant bit in the same direction.
PADS = {
    "south": ["IOVDD", "afe_gain[2]", "afe_gain[1]", "afe_gain[0]", "afe_run", "afe_conv_clk", "VDD"]
    + [f"afe_data[{bit}]" for bit in range(11, 5, -1)]
    + ["afe_clk", "VSS"]
    + [f"afe_data[{bit}]" for bit in range(5, -1, -1)]
    + ["afe_frame", "afe_valid", "IOVSS"],
    "west": ["IOVSS", "VSS", "VDD", "rst_n", "osc_clk", "test_mode", "scan_en"]
    + [f"scan_in[{bit}]" for bit in range(3, -1, -1)]
    + [f"scan_out[{bit}]" for bit in range(3, -1, -1)]
    + ["VDD", "VSS", "IOVDD"],
    "north": ["IOVDD", "VDD", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n",
              "bist_start", "bist_done", "bist_fail", "VSS", "IOVSS"],
    "east": ["VDD", "VSS", "IOVDD", "IOVSS", "VDD", "VSS"],
}
SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
# Logic must spread over the core: no empty square wider than this outside the
# macros, their halos and the channel blockages.
MAX_EMPTY_SQUARE_UM = 300.0
EMPTY_BIN_UM = 10.0
SCAN_CHAINS = 4
SCAN_BALANCE = 2
LOCKUP_MASTER = "sg13g2_dllrq_1"
CHAIN_BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
OUTPUTS = ("afe_conv_clk", "afe_run", "afe_gain", "spi_miso", "irq_n", "scan_out", "bist_done", "bist_fail")

failures = []


def check(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"export (\w+)=(.*)$", line.strip())
            if match:
                value = shlex.split(match.group(2))
                settings[match.group(1)] = " ".join(value)
    return settings


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def check_die_and_core(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    width = die[2] - die[0]
    height = die[3] - die[1]
    check(abs(width - height) < 0.01, f"die is square ({width:.2f} x {height:.2f} um)")
    # Rows start on whole sites across and whole rows up from the die origin,
    # so the core can only be centred to within one site and one row.
    site = block.getRows()[0].getSite()
    site_width = site.getWidth() / dbu
    row_height = site.getHeight() / dbu
    margins = [core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3]]
    check(abs(margins[0] - margins[1]) <= site_width + 1e-3 and abs(margins[2] - margins[3]) <= row_height + 1e-3,
          "core is centred (margins west, east, south, north: "
          + ", ".join(f"{margin:.2f}" for margin in margins) + " um)")
    return core


def check_utilization(block, dbu, core):
    # Utilization as the plan defines it: (standard-cell area + macro area) / core area.
    # Pads, fillers and cells outside the core do not count.
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.isCore() and not master.isFiller():
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"utilization {utilization:.1f}% within {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f} "
          f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")


def check_macros(block, dbu, core):
    found = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    planned = dict(MACROS, **{name: cell for name, cell in OPTIONAL_MACROS.items() if name in found})
    check(sorted(found) == sorted(planned), f"memory macros are the planned ones ({len(found)} found)")
    boxes = {}
    for name, inst in sorted(found.items()):
        master = inst.getMaster().getName()
        box = box_um(inst.getBBox(), dbu)
        boxes[name] = (box, inst.getOrient())
        check(planned.get(name) == master, f"{name} is a {master}")
        check(inst.getOrient() in ALLOWED_ORIENTS, f"{name} orientation {inst.getOrient()} is R0 or MX")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed in place")
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 \
            and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        check(inside, f"{name} lies inside the core at ({box[0]:.2f}, {box[1]:.2f})")

    # Pins sit on the bottom edge of the cell, so R0 faces them down and MX up.
    # They must face open core up to the next macro or the core edge.
    for name, (box, orient) in boxes.items():
        facing = [other for other, _ in boxes.values() if other[0] < box[2] and box[0] < other[2]]
        if orient == "R0":
            room = box[1] - max([core[1]] + [other[3] for other in facing if other[3] <= box[1]])
        else:
            room = min([core[3]] + [other[1] for other in facing if other[1] >= box[3]]) - box[3]
        check(room >= MIN_CHANNEL_UM, f"{name} pins face {room:.1f} um of open core")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = boxes[first][0]
            b = boxes[second][0]
            x_gap = max(b[0] - a[2], a[0] - b[2])
            y_gap = max(b[1] - a[3], a[1] - b[3])
            if x_gap < 0 and y_gap < 0:
                check(False, f"{first} and {second} overlap")
            elif y_gap < 0:
                check(x_gap >= MIN_CHANNEL_UM, f"channel {x_gap:.1f} um between {first} and {second}")
            elif x_gap < 0:
                check(y_gap >= MIN_CHANNEL_UM, f"channel {y_gap:.1f} um between {first} and {second}")


def check_empty_area(block, dbu, core, settings):
    columns = int((core[2] - core[0]) // EMPTY_BIN_UM)
    rows = int((core[3] - core[1]) // EMPTY_BIN_UM)
    used = [[False] * columns for _ in range(rows)]
    halo = float(settings["SRX_MACRO_HALO"])

    def mark(box, grow):
        first_column = max(0, int((box[0] - grow - core[0]) // EMPTY_BIN_UM))
        last_column = min(columns - 1, int((box[2] + grow - core[0]) // EMPTY_BIN_UM))
        first_row = max(0, int((box[1] - grow - core[1]) // EMPTY_BIN_UM))
        last_row = min(rows - 1, int((box[3] + grow - core[1]) // EMPTY_BIN_UM))
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                used[row][column] = True

    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            mark(box_um(inst.getBBox(), dbu), halo)
        elif master.isCore() and not master.isFiller() and inst.isPlaced():
            mark(box_um(inst.getBBox(), dbu), 0.0)
            cells += 1
    for blockage in block.getBlockages():
        mark(box_um(blockage.getBBox(), dbu), 0.0)
    if cells == 0:
        check(False, "placed standard cells exist for the empty-area measure")
        return

    # Largest square of empty bins, by the usual dynamic programme over the grid.
    side = [[0] * columns for _ in range(rows)]
    best = (0, 0, 0)
    for row in range(rows):
        for column in range(columns):
            if used[row][column]:
                continue
            if row == 0 or column == 0:
                side[row][column] = 1
            else:
                side[row][column] = 1 + min(side[row - 1][column], side[row][column - 1], side[row - 1][column - 1])
            if side[row][column] > best[0]:
                best = (side[row][column], row, column)
    size = best[0] * EMPTY_BIN_UM
    x_low = core[0] + (best[2] - best[0] + 1) * EMPTY_BIN_UM
    y_low = core[1] + (best[1] - best[0] + 1) * EMPTY_BIN_UM
    check(size <= MAX_EMPTY_SQUARE_UM,
          f"largest empty square {size:.0f} um at ({x_low:.0f}, {y_low:.0f}), limit {MAX_EMPTY_SQUARE_UM:.0f} um")


def pad_instance(entry, side, counts, seen):
    if entry in SUPPLY_MASTERS:
        index = seen.get(entry, 0)
        seen[entry] = index + 1
        suffix = f"_{index}" if counts[entry] > 1 else ""
        return f"u_pad_{entry.lower()}_{side}{suffix}"
    return "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", entry)


def check_pads(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    pad_count = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad"))
    check(pad_count == sum(len(entries) for entries in PADS.values()), f"{pad_count} pads in the ring")
    for side, entries in PADS.items():
        counts = {entry: entries.count(entry) for entry in SUPPLY_MASTERS}
        seen = {}
        positions = []
        for entry in entries:
            name = pad_instance(entry, side, counts, seen)
            inst = insts.get(name)
            if inst is None:
                check(False, f"pad {name} for {entry} exists")
                continue
            box = box_um(inst.getBBox(), dbu)
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            distances = {"south": centre_y - die[1], "north": die[3] - centre_y,
                         "west": centre_x - die[0], "east": die[2] - centre_x}
            actual = min(distances, key=distances.get)
            check(actual == side, f"{name} ({entry}) is on the {actual} side")
            positions.append(centre_x if side in ("south", "north") else centre_y)

            master = inst.getMaster().getName()
            base = entry.split("[")[0]
            if entry in SUPPLY_MASTERS:
                expected = SUPPLY_MASTERS[entry]
            elif base in OUTPUTS:
                expected = "sg13g2_IOPadOut16mA"
            else:
                expected = "sg13g2_IOPadIn"
            check(master == expected, f"{name} is a {expected}")
            if entry not in SUPPLY_MASTERS:
                net = inst.findITerm("pad").getNet()
                ports = [plain(bterm.getName()) for bterm in net.getBTerms()] if net else []
                check(ports == [entry], f"{name} drives port {entry}")
        check(positions == sorted(positions), f"{side} pads run in the planned order")


def check_routing(block, settings):
    tech_layers = {layer.getRoutingLevel(): layer.getName()
                   for layer in block.getTech().getLayers() if layer.getRoutingLevel() > 0}
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    check(top == "Metal5", f"MAX_ROUTING_LAYER is Metal5 ({top})")
    check(bottom in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER {bottom} is a signal layer")
    db_top = tech_layers.get(block.getMaxRoutingLayer())
    if db_top is not None:
        check(db_top == "Metal5", f"database routes signals up to {db_top}")


def check_power_grid(block, dbu):
    layers = {}
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            check(False, f"supply net {net_name} exists")
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                kind = sbox.getWireShapeType()
                layers.setdefault(kind, set()).add(sbox.getTechLayer().getName())
    stripes = layers.get("STRIPE", set())
    rings = layers.get("RING", set())
    rails = layers.get("FOLLOWPIN", set())
    check(stripes == STRAP_LAYERS, "straps on " + ", ".join(sorted(stripes)))
    check(rings == RING_LAYERS, "core ring on " + ", ".join(sorted(rings)))
    check(rails == {"Metal1"}, "cell rails on " + ", ".join(sorted(rails)))

    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if pin in ("VDD!", "VDDARRAY!", "VSS!"):
                net = iterm.getNet()
                expected = "VSS" if pin == "VSS!" else "VDD"
                check(net is not None and net.getName() == expected,
                      f"{plain(inst.getName())} {pin} on {expected}")


def scan_step(net, depth=0):
    """The scan flop or lockup latch that a chain net feeds, or the scan_out pad,
    looking through the buffers that repair puts on long chain nets."""
    steps = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SCD" or (pin == "D" and master == LOCKUP_MASTER) or (pin == "c2p" and "scan_out" in inst.getName()):
            steps.append(iterm)
        elif pin == "A" and CHAIN_BUFFER.match(master) and depth < 8:
            output = inst.findITerm("X")
            if output is not None and output.getNet() is not None:
                steps.extend(scan_step(output.getNet(), depth + 1))
    return steps


def check_scan(block):
    flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    lockups = 0
    lengths = []
    seen = set()
    for chain in range(SCAN_CHAINS):
        pad = block.findInst(f"u_pad_scan_in_{chain}")
        net = pad.findITerm("p2c").getNet() if pad else None
        length = 0
        ended = False
        while net is not None:
            steps = scan_step(net)
            if len(steps) != 1:
                break
            inst = steps[0].getInst()
            if steps[0].getMTerm().getName() == "c2p":
                ended = inst.getName() == f"u_pad_scan_out_{chain}"
                break
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            if inst.getMaster().getName() == LOCKUP_MASTER:
                lockups += 1
            else:
                length += 1
            net = inst.findITerm("Q").getNet()
        check(ended, f"scan chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({length} flops)")
        lengths.append(length)
    check(seen >= flops, f"every scan flop is on a chain ({len(flops - seen)} left out of {len(flops)})")
    check(max(lengths) - min(lengths) <= SCAN_BALANCE,
          f"chains balanced within {SCAN_BALANCE} flops ({min(lengths)} to {max(lengths)})")
    print(f"INFO  {lockups} lockup latches on the chains")


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python check_floorplan.py PLACED.odb VARS.sh")
        sys.exit(2)
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            print(f"check_floorplan: {path} does not exist")
            sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    settings = read_settings(sys.argv[2])

    core = check_die_and_core(block, dbu)
    check_utilization(block, dbu, core)
    check_macros(block, dbu, core)
    check_empty_area(block, dbu, core, settings)
    check_pads(block, dbu)
    check_routing(block, settings)
    check_power_grid(block, dbu)
    check_scan(block)

    if failures:
        print(f"check_floorplan: {len(failures)} check(s) failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


main()
