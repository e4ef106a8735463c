import argparse
import bisect
import os
import sys

import odb

DECAP_PREFIX = "sg13g2_decap_"
FILL_PREFIX = "sg13g2_fill_"
NARROWEST_DECAP = "sg13g2_decap_4"


def cannot_run(reason):
    print(f"FAIL: {reason}")
    sys.exit(2)


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def main():
    parser = argparse.ArgumentParser(usage="openroad -python -exit measure_decap.py DATABASE.odb [--bound-um2 AREA]")
    parser.add_argument("database")
    parser.add_argument("--bound-um2", type=float, default=None,
                        help="largest row area left without decap; default: only gaps narrower than sg13g2_decap_4")
    try:
        arguments = parser.parse_args()
    except SystemExit:
        cannot_run("wrong arguments")
    if not os.path.isfile(arguments.database):
        cannot_run(f"database not found: {arguments.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        cannot_run(f"no block in {arguments.database}")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    narrowest = db.findMaster(NARROWEST_DECAP)
    if narrowest is None:
        cannot_run(f"{NARROWEST_DECAP} not in the database's libraries")
    narrowest_width = narrowest.getWidth()

    rows = sorted(((row.getBBox().yMin(), row.getBBox().yMax(), row.getBBox().xMin(), row.getBBox().xMax())
                   for row in block.getRows()))
    if not rows:
        cannot_run("no placement rows in the database")
    row_bottoms = [row[0] for row in rows]
    row_height = max(row[1] - row[0] for row in rows)
    occupied = [[] for _ in rows]
    decap = [[] for _ in rows]
    fill = [[] for _ in rows]

    # instances by row
    unplaced = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        name = inst.getMaster().getName()
        # rows cut around macros share a y: start below every segment that can overlap the cell
        first = bisect.bisect_left(row_bottoms, box.yMin() - row_height)
        for index in range(first, len(rows)):
            y0, y1, x0, x1 = rows[index]
            if y0 >= box.yMax():
                break
            if y1 <= box.yMin() or box.xMax() <= x0 or box.xMin() >= x1:
                continue
            span = (max(x0, box.xMin()), min(x1, box.xMax()))
            if name.startswith(DECAP_PREFIX):
                decap[index].append(span)
            elif name.startswith(FILL_PREFIX):
                fill[index].append(span)
            else:
                occupied[index].append(span)

    # free runs: neither logic nor decap, fill counts as free
    row_area = 0.0
    empty_area = 0.0
    decap_area = 0.0
    fill_area = 0.0
    narrow_area = 0.0
    wide_area = 0.0
    wide_runs = 0
    worst_run = (0, None)
    for index, (y0, y1, x0, x1) in enumerate(rows):
        height = (y1 - y0) / units
        row_area += (x1 - x0) / units * height
        covered = merge(occupied[index] + decap[index] + fill[index])
        empty_area += ((x1 - x0) - sum(end - start for start, end in covered)) / units * height
        decap_area += sum(end - start for start, end in merge(decap[index])) / units * height
        fill_area += sum(end - start for start, end in merge(fill[index])) / units * height
        cursor = x0
        for start, end in merge(occupied[index] + decap[index]) + [[x1, x1]]:
            if start > cursor:
                width = start - cursor
                area = width / units * height
                if width < narrowest_width:
                    narrow_area += area
                else:
                    wide_area += area
                    wide_runs += 1
                    if width > worst_run[0]:
                        worst_run = (width, (cursor / units, y0 / units))
            cursor = max(cursor, end)

    free_area = empty_area + decap_area + fill_area
    undecapped = narrow_area + wide_area
    print(f"row_area {row_area:.2f} um2")
    print(f"free_row_area {free_area:.2f} um2")
    print(f"free_row_pct {100.0 * free_area / row_area:.3f} %")
    print(f"decap_area {decap_area:.2f} um2")
    print(f"decap_pct_of_free {100.0 * decap_area / free_area if free_area else 0.0:.3f} %")
    print(f"fill_area {fill_area:.2f} um2")
    print(f"fill_pct_of_free {100.0 * fill_area / free_area if free_area else 0.0:.3f} %")
    print(f"empty_area {empty_area:.2f} um2")
    print(f"empty_pct_of_free {100.0 * empty_area / free_area if free_area else 0.0:.3f} %")
    print(f"undecapped_area {undecapped:.2f} um2")
    print(f"narrow_gap_area {narrow_area:.2f} um2")
    print(f"wide_gap_area {wide_area:.2f} um2")
    print(f"wide_gaps {wide_runs} gaps")
    print(f"narrowest_decap_width {narrowest_width / units:.2f} um")
    print(f"unplaced_instances {unplaced} instances")
    if worst_run[1] is not None:
        print(f"widest_gap {worst_run[0] / units:.2f} um")
        print(f"widest_gap_x {worst_run[1][0]:.2f} um")
        print(f"widest_gap_y {worst_run[1][1]:.2f} um")

    reasons = []
    if unplaced:
        reasons.append(f"{unplaced} instances not placed")
    if arguments.bound_um2 is None:
        if wide_runs:
            reasons.append(f"{wide_runs} gaps of at least {narrowest_width / units:.2f} um without decap, "
                           f"{wide_area:.2f} um2")
    elif undecapped > arguments.bound_um2:
        reasons.append(f"{undecapped:.2f} um2 of free row space without decap, bound {arguments.bound_um2:.2f} um2")
    if reasons:
        print("FAIL: " + "; ".join(reasons))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
