import csv
import os
import re
import sys

import odb

# PAD CELLS
SIGNAL_CELLS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut16mA": "out"}
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("VDD", "power", "core supply"),
    "sg13g2_IOPadVss": ("VSS", "ground", "core ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power", "I/O supply"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground", "I/O ground"),
}
BOND_PREFIX = "IO_BOND_"
SIDES = ("south", "west", "north", "east")
COLUMNS = ["side", "order", "pad", "cell", "port", "direction", "clock", "bond_x_um", "bond_y_um", "function"]

errors = []


def fail(message):
    errors.append(message)
    print(f"pinout: {message}")


def read_ports(path):
    """Port rows of the Ports table in the interface document, one per bit."""
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not section:
        fail(f"{path} has no Ports section")
        return {}
    table = re.search(r"^\.\. list-table::\n((?:   .*\n|\n)*)", section.group(1), re.M)
    if not table:
        fail(f"the Ports section of {path} has no list-table")
        return {}
    rows = []
    for line in table.group(1).splitlines():
        match = re.match(r"^   (\*| ) - (.*)$", line)
        if match and match.group(1) == "*":
            rows.append([match.group(2).strip()])
        elif match and rows:
            rows[-1].append(match.group(2).strip())
        elif re.match(r"^       \S", line) and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.strip().startswith(":"):
            fail(f"cannot read this line of the Ports table: {line}")
    if len(rows) < 2 or rows[0] != ["Port", "Dir", "Clock", "Function"]:
        fail(f"the Ports table of {path} does not have the columns Port, Dir, Clock and Function")
        return {}

    ports = {}
    for row in rows[1:]:
        if len(row) != 4:
            fail(f"the Ports row {row[0].replace('``', '')} has {len(row)} cells")
            continue
        name, direction, clock, function = (cell.replace("``", "") for cell in row)
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{bus.group(1)}[{bit}]"] = (direction, clock, f"{function}, bit {bit}")
        elif re.fullmatch(r"\w+", name):
            ports[name] = (direction, clock, function)
        else:
            fail(f"cannot read the port name {name}")
    return ports


def side_of(x, y, die):
    distances = {"south": y - die.yMin(), "north": die.yMax() - y,
                 "west": x - die.xMin(), "east": die.xMax() - x}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 4:
        print("usage: pinout.py FINAL.odb INTERFACE.rst PINOUT.csv")
        sys.exit(2)
    odb_path, interface_path, out_path = sys.argv[1:]
    if os.path.exists(out_path):
        os.remove(out_path)
    ports = read_ports(interface_path)
    if errors:
        print(f"pinout: {len(errors)} error(s) in {interface_path}, {out_path} not written")
        sys.exit(1)

    db = odb.dbDatabase.create()
    if not os.path.isfile(odb_path) or odb.read_db(db, odb_path) is None:
        print(f"pinout: cannot read {odb_path}")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # BOND PADS
    bonds = {}
    for inst in block.getInsts():
        if inst.getName().startswith(BOND_PREFIX):
            nets = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet()]
            box = inst.getBBox()
            bonds[inst.getName()[len(BOND_PREFIX):]] = (nets, (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    # PADS
    rows = []
    served = {}
    for inst in block.getInsts():
        cell = inst.getMaster().getName()
        if cell not in SIGNAL_CELLS and cell not in SUPPLY_CELLS:
            if cell.startswith("sg13g2_IOPad"):
                fail(f"{inst.getName()} is a {cell}, which has no direction here")
            continue
        name = inst.getName()
        if name not in bonds:
            fail(f"{name} has no bond pad {BOND_PREFIX}{name}")
            continue
        bond_nets, x, y = bonds.pop(name)
        if len(bond_nets) != 1:
            fail(f"the bond pad of {name} is on {len(bond_nets)} nets")
            continue

        if cell in SUPPLY_CELLS:
            port, direction, function = SUPPLY_CELLS[cell]
            clock = ""
            if bond_nets[0] != port:
                fail(f"{name} ({cell}) bonds to {bond_nets[0]}, not {port}")
        else:
            pad_pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "pad"]
            net = pad_pins[0].getNet() if pad_pins else None
            bterms = [bterm.getName() for bterm in net.getBTerms()] if net else []
            if len(bterms) != 1 or bond_nets[0] != net.getName():
                fail(f"{name} is not on exactly one port through its bond pad ({bterms})")
                continue
            port = bterms[0]
            if port not in ports:
                fail(f"port {port} of {name} is not in the Ports table")
                continue
            direction, clock, function = ports[port]
            bterm = block.findBTerm(port)
            placed = {"INPUT": "in", "OUTPUT": "out"}.get(bterm.getIoType(), bterm.getIoType())
            if not direction == placed == SIGNAL_CELLS[cell]:
                fail(f"{port} is '{direction}' in the Ports table, {placed} in the database and has a {cell}")
            served[port] = served.get(port, 0) + 1

        side = side_of(x, y, die)
        rows.append({"side": side, "pad": name, "cell": cell, "port": port, "direction": direction,
                     "clock": clock, "bond_x_um": f"{(x - die.xMin()) / dbu:.3f}",
                     "bond_y_um": f"{(y - die.yMin()) / dbu:.3f}", "function": function,
                     "along": x if side in ("south", "north") else y})

    for name in bonds:
        fail(f"bond pad {BOND_PREFIX}{name} has no pad cell")
    for port in ports:
        if served.get(port, 0) != 1:
            fail(f"port {port} has {served.get(port, 0)} pads")
    for bterm in block.getBTerms():
        if bterm.getSigType() == "SIGNAL" and bterm.getName() not in ports:
            fail(f"port {bterm.getName()} of the database is not in the Ports table")
    if not rows:
        fail("no pads in the database")
    if errors:
        print(f"pinout: {len(errors)} error(s), {out_path} not written")
        sys.exit(1)

    # ORDER
    # South and north rows count west to east, west and east rows south to north.
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["along"]))
    counts = {side: 0 for side in SIDES}
    for row in rows:
        counts[row["side"]] += 1
        row["order"] = counts[row["side"]]
        del row["along"]
    with open(out_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    supplies = sum(row["cell"] in SUPPLY_CELLS for row in rows)
    print(f"pinout: {len(rows)} pads ({', '.join(f'{counts[side]} {side}' for side in SIDES)}), "
          f"{len(rows) - supplies} signals, {supplies} supplies, written to {out_path}")


main()
