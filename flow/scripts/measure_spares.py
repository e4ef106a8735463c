import math
import os
import re
import sys

import numpy
import odb

SPARE_PATTERN = re.compile(r"^spare_([0-9]+)_([a-z][a-z0-9]*)_([0-9]+)$")
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
AREA_LOW_PCT = 1.5
AREA_HIGH_PCT = 3.0
DISTANCE_LIMIT_UM = 150.0
SAMPLE_STEP_UM = 10.0


def cannot_run(reason):
    print(f"FAIL: {reason}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        cannot_run(f"database not found: {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        cannot_run(f"no block in {path}")
    return chip.getBlock()


def row_points(block, units):
    points = []
    for row in block.getRows():
        box = row.getBBox()
        x0 = box.xMin() / units
        x1 = box.xMax() / units
        y = (box.yMin() + box.yMax()) / 2 / units
        steps = max(1, math.ceil((x1 - x0) / SAMPLE_STEP_UM))
        for index in range(steps + 1):
            points.append((x0 + (x1 - x0) * index / steps, y))
    return numpy.array(points)


def tie_problem(iterm):
    net = iterm.getNet()
    if net is None:
        return "floating"
    if net.getSigType() in ("POWER", "GROUND"):
        return None
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    if any(bterm.getIoType() in ("INPUT", "INOUT") for bterm in net.getBTerms()):
        return f"driven by port on net {net.getName()}"
    if not drivers:
        return f"undriven net {net.getName()}"
    for driver in drivers:
        if not driver.getInst().getMaster().getName().startswith(TIE_MASTERS):
            return f"driven by {driver.getInst().getName()} on net {net.getName()}"
    return None


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit measure_spares.py DATABASE.odb")
        cannot_run("wrong arguments")
    block = load(sys.argv[1])
    units = block.getDbUnitsPerMicron()

    # spare groups by name
    groups = {}
    cell_area = 0.0
    spare_area = 0.0
    spare_cells = 0
    unplaced = []
    bad_names = []
    tie_misses = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        area = master.getWidth() * master.getHeight() / units**2
        cell_area += area
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE_PATTERN.match(name)
        if match is None:
            bad_names.append(name)
            continue
        spare_cells += 1
        spare_area += area
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
            unplaced.append(name)
            continue
        box = inst.getBBox()
        groups.setdefault(match.group(1), []).append(box)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or not iterm.isInputSignal():
                continue
            problem = tie_problem(iterm)
            if problem is not None:
                tie_misses.append(f"{name}/{iterm.getMTerm().getName()} {problem}")
    if bad_names:
        cannot_run(f"{len(bad_names)} instance names start with spare_ but do not match "
                   f"spare_GROUP_KIND_INDEX, first {bad_names[0]}")
    if cell_area <= 0:
        cannot_run("no standard cells in the database")

    centres = []
    for boxes in groups.values():
        x0 = min(box.xMin() for box in boxes)
        y0 = min(box.yMin() for box in boxes)
        x1 = max(box.xMax() for box in boxes)
        y1 = max(box.yMax() for box in boxes)
        centres.append(((x0 + x1) / 2 / units, (y0 + y1) / 2 / units))

    points = row_points(block, units)
    if len(points) == 0:
        cannot_run("no placement rows in the database")
    worst = math.inf
    worst_point = (0.0, 0.0)
    if centres:
        centre_array = numpy.array(centres)
        nearest = numpy.full(len(points), numpy.inf)
        for start in range(0, len(centre_array), 64):
            chunk = centre_array[start:start + 64]
            distance = numpy.hypot(points[:, 0:1] - chunk[:, 0], points[:, 1:2] - chunk[:, 1]).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        index = int(nearest.argmax())
        worst = float(nearest[index])
        worst_point = (float(points[index, 0]), float(points[index, 1]))

    area_pct = 100.0 * spare_area / cell_area
    print(f"spare_groups {len(groups)} groups")
    print(f"spare_cells {spare_cells} cells")
    print(f"spare_area {spare_area:.2f} um2")
    print(f"cell_area {cell_area:.2f} um2")
    print(f"spare_area_pct {area_pct:.3f} %")
    print(f"row_points {len(points)} points")
    print(f"max_distance {worst:.2f} um")
    print(f"max_distance_x {worst_point[0]:.2f} um")
    print(f"max_distance_y {worst_point[1]:.2f} um")
    print(f"untied_inputs {len(tie_misses)} pins")
    print(f"unplaced_spares {len(unplaced)} cells")
    for miss in tie_misses[:20]:
        print(f"untied {miss}")

    reasons = []
    if not groups:
        reasons.append("no spare groups")
    if not AREA_LOW_PCT <= area_pct <= AREA_HIGH_PCT:
        reasons.append(f"spare area {area_pct:.3f}% outside {AREA_LOW_PCT}% to {AREA_HIGH_PCT}%")
    if centres and worst > DISTANCE_LIMIT_UM:
        reasons.append(f"row point ({worst_point[0]:.2f}, {worst_point[1]:.2f}) is {worst:.2f} um from the nearest group, "
                       f"limit {DISTANCE_LIMIT_UM} um")
    if tie_misses:
        reasons.append(f"{len(tie_misses)} spare inputs not tied")
    if unplaced:
        reasons.append(f"{len(unplaced)} spare cells not placed")
    if reasons:
        print("FAIL: " + "; ".join(reasons))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
