import sys

import odb

# Utilization of the ECO'd chip, measured as the base measures its own: the
# placed database's cells and macros over the core, here with the cell area
# that the ECO adds to the final database on top.
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0


def areas(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.isCore() and not master.isFiller():
            cells += area
    core = block.getCoreArea()
    return cells, macros, core.dx() * core.dy() / dbu / dbu


def main():
    if len(sys.argv) != 4:
        print("usage: eco_utilization.py BASE_PLACED.odb BASE_FINAL.odb ECO_FINAL.odb")
        sys.exit(2)
    placed_cells, macros, core = areas(sys.argv[1])
    base_cells, _, _ = areas(sys.argv[2])
    eco_cells, eco_macros, eco_core = areas(sys.argv[3])
    if eco_macros != macros or eco_core != core:
        print("FAIL  utilization: the ECO'd database has other macros or another core than the base")
        sys.exit(1)
    added = eco_cells - base_cells
    utilization = 100.0 * (placed_cells + added + macros) / core
    verdict = "PASS" if abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT else "FAIL"
    print(f"{verdict}  utilization {utilization:.1f}% within {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f} "
          f"(placed cells {placed_cells:.0f} um2, ECO adds {added:+.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
