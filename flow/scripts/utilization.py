import os
import sys

import odb

PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")


def measure(path):
    if not os.path.isfile(path):
        raise SystemExit(f"ERROR: database not found: {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"ERROR: no block in {path}")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    if core_area <= 0:
        raise SystemExit(f"ERROR: no core area in {path}")

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units**2
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced += 1
        if master.isBlock():
            macro_area += area
            macros += 1
        elif not master.getName().startswith(PHYSICAL_ONLY):
            cell_area += area
            cells += 1
    if cells == 0:
        raise SystemExit(f"ERROR: no standard cells in {path}")
    return {
        "core_area_um2": core_area,
        "core_width_um": core.dx() / units,
        "core_height_um": core.dy() / units,
        "cells": cells,
        "cell_area_um2": cell_area,
        "macros": macros,
        "macro_area_um2": macro_area,
        "unplaced": unplaced,
        "utilization_pct": 100.0 * (cell_area + macro_area) / core_area,
        "cell_utilization_of_free_core_pct": 100.0 * cell_area / (core_area - macro_area),
    }


def main():
    arguments = sys.argv[1:]
    limit = None
    if len(arguments) == 3 and arguments[1] == "--limit-pct":
        try:
            limit = float(arguments[2])
        except ValueError:
            raise SystemExit(f"ERROR: not a number: {arguments[2]}")
        arguments = arguments[:1]
    if len(arguments) != 1:
        raise SystemExit("usage: openroad -python -exit utilization.py DATABASE.odb [--limit-pct 56]")
    figures = measure(arguments[0])
    print(f"database {arguments[0]}")
    for key, value in figures.items():
        if isinstance(value, float):
            print(f"{key} {value:.2f}")
        else:
            print(f"{key} {value}")
    if limit is not None:
        if figures["utilization_pct"] > limit:
            print(f"FAIL: utilization {figures['utilization_pct']:.2f}% of the core, limit {limit:g}%")
            sys.exit(1)
        print(f"PASS: utilization {figures['utilization_pct']:.2f}% of the core, limit {limit:g}%")


if __name__ == "__main__":
    main()
