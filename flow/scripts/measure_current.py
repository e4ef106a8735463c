import argparse
import csv
import glob
import os
import re
import sys

import odb

COLUMNS = {
    "layer0": "Node0 Layer",
    "x0": "Node0 X location",
    "y0": "Node0 Y location",
    "layer1": "Node1 Layer",
    "x1": "Node1 X location",
    "y1": "Node1 Y location",
    "current": "Current",
}
# A node whose largest edge carries more than its other edges together, by more than any standard cell draws
# (63.5 uA on the workload run of eco_local_8), breaks Kirchhoff's current law unless a macro pin or a source
# sits on it. The count per layer is printed: the solver's Metal1 edges break it at some 1,500 nodes a net.
UNBALANCE_A = 70e-6
WORKLOAD_LIMIT_PCT = 56.0
SCALED_LIMIT_PCT = 70.0
BUCKET_UM = 20.0


def cannot_run(reason):
    print(f"FAIL: {reason}")
    sys.exit(2)


def read_tech_lef(path):
    if not os.path.isfile(path):
        cannot_run(f"technology LEF not found: {path}")
    layers = []
    current = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            match = re.match(r"^LAYER\s+(\S+)\s*$", text)
            if match and current is None:
                current = {"name": match.group(1), "type": None, "width": None, "density": None}
                continue
            if current is None:
                continue
            if text == f"END {current['name']}":
                layers.append(current)
                current = None
                continue
            fields = text.rstrip(";").split()
            if not fields:
                continue
            if fields[0] == "TYPE":
                current["type"] = fields[1]
            elif fields[0] == "WIDTH" and len(fields) == 2:
                current["width"] = float(fields[1])
            elif fields[0] == "DCCURRENTDENSITY":
                if len(fields) != 3 or fields[1] != "AVERAGE" or not text.endswith(";"):
                    cannot_run(f"{path}:{number}: DCCURRENTDENSITY form not read: {text}")
                current["density"] = float(fields[2])
    routing = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    if not routing:
        cannot_run(f"no routing or cut layers in {path}")
    return routing


def open_block(path):
    if not os.path.isfile(path):
        cannot_run(f"database not found: {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        cannot_run(f"no block in {path}")
    return db.getChip().getBlock()


# the columns of COLUMNS found by name in a CSV file's header
def column_index(reader, path):
    header = next(reader, None)
    if header is None:
        cannot_run(f"{path} is empty")
    header = [name.strip() for name in header]
    index = {}
    for key, name in COLUMNS.items():
        if name not in header:
            cannot_run(f"{path} has no column '{name}'")
        index[key] = header.index(name)
    return index


class Shapes:
    def __init__(self, units):
        self.units = units
        self.buckets = {}
        self.vias = 0

    def add(self, layer, box, cuts=1, via=None):
        entry = (box.xMin() / self.units, box.yMin() / self.units, box.xMax() / self.units, box.yMax() / self.units,
                 cuts, via)
        for bx in range(int(entry[0] // BUCKET_UM), int(entry[2] // BUCKET_UM) + 1):
            for by in range(int(entry[1] // BUCKET_UM), int(entry[3] // BUCKET_UM) + 1):
                self.buckets.setdefault((layer, bx, by), []).append(entry)

    def at(self, layer, x, y):
        key = (layer, int(x // BUCKET_UM), int(y // BUCKET_UM))
        return [entry for entry in self.buckets.get(key, ())
                if entry[0] <= x + 1e-6 and x - 1e-6 <= entry[2] and entry[1] <= y + 1e-6 and y - 1e-6 <= entry[3]]


def net_shapes(block, net, units):
    shapes = Shapes(units)
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                shapes.add(box.getTechLayer().getName(), box)
                continue
            via = box.getBlockVia()
            if via is not None and via.hasParams():
                params = via.getViaParams()
                cuts = params.getNumCutRows() * params.getNumCutCols()
            else:
                via = via if via is not None else box.getTechVia()
                cut_layer = via.getBottomLayer().getUpperLayer().getName()
                cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getName() == cut_layer)
            shapes.vias += 1
            shapes.add(via.getBottomLayer().getUpperLayer().getName(), box, max(cuts, 1), shapes.vias)
            # enclosures, approximated by the via's outline
            shapes.add(via.getBottomLayer().getName(), box)
            shapes.add(via.getTopLayer().getName(), box)
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None:
                    continue
                low = odb.Point(geometry.xMin(), geometry.yMin())
                high = odb.Point(geometry.xMax(), geometry.yMax())
                transform.apply(low)
                transform.apply(high)
                shapes.add(layer.getName(), odb.Rect(min(low.x(), high.x()), min(low.y(), high.y()),
                                                     max(low.x(), high.x()), max(low.y(), high.y())))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add(box.getTechLayer().getName(), box)
    return shapes


def main():
    parser = argparse.ArgumentParser(
        usage="openroad -python -exit measure_current.py IR_FOLDER TECH_LEF DATABASE.odb [--limit-pct 56]")
    parser.add_argument("ir_folder")
    parser.add_argument("tech_lef")
    parser.add_argument("database")
    parser.add_argument("--limit-pct", type=float, default=WORKLOAD_LIMIT_PCT)
    try:
        arguments = parser.parse_args()
    except SystemExit:
        cannot_run("wrong arguments")

    layers = read_tech_lef(arguments.tech_lef)
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]
    files = sorted(glob.glob(os.path.join(arguments.ir_folder, "*.current.csv")))
    if not files:
        cannot_run(f"no NET.current.csv in {arguments.ir_folder}")
    block = open_block(arguments.database)
    units = block.getDbUnitsPerMicron()

    def cut_between(lower, upper):
        if lower not in by_name or upper not in by_name:
            return None
        low, high = sorted((order.index(lower), order.index(upper)))
        between = order[low + 1:high]
        if len(between) != 1 or by_name[between[0]]["type"] != "CUT":
            return None
        return between[0]

    tally = {}
    worst = [-1.0, "", None]
    unbalanced_nodes = set()
    over_places = []

    def judge(net_name, layer, what, milliamperes, limit, x0, y0, x1, y1):
        ratio = 100.0 * milliamperes / limit
        counts = tally.setdefault(net_name, [0, 0, 0])
        counts[0] += 1
        if ratio > arguments.limit_pct:
            counts[1] += 1
            over_places.append((layer, x0, y0, x1, y1))
        if ratio > SCALED_LIMIT_PCT:
            counts[2] += 1
        if ratio > worst[0]:
            worst[0] = ratio
            worst[1] = (f"{net_name} {layer} {what} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) "
                        f"{milliamperes:.4f} mA of {limit:.4f} mA")
            worst[2] = (layer, x0, y0, x1, y1)

    no_shape = 0
    first_no_shape = None
    via_segments = []
    via_share = {}
    for path in files:
        net_name = os.path.basename(path)[:-len(".current.csv")]
        net = block.findNet(net_name)
        if net is None:
            cannot_run(f"net {net_name} of {path} not in the database")
        shapes = net_shapes(block, net, units)
        tally.setdefault(net_name, [0, 0, 0])
        node_edges = {}
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            index = column_index(reader, path)
            for number, row in enumerate(reader, 2):
                try:
                    layer0 = row[index["layer0"]].strip()
                    layer1 = row[index["layer1"]].strip()
                    x0, y0, x1, y1 = (float(row[index[key]]) for key in ("x0", "y0", "x1", "y1"))
                    amperes = abs(float(row[index["current"]]))
                except (IndexError, ValueError):
                    cannot_run(f"{path}:{number}: line not read: {','.join(row)}")
                milliamperes = amperes * 1000.0
                for node in ((layer0, x0, y0), (layer1, x1, y1)):
                    edges = node_edges.setdefault(node, [0.0, 0.0])
                    edges[0] = max(edges[0], amperes)
                    edges[1] += amperes
                if layer0 == layer1:
                    layer = layer0
                    if layer not in by_name or by_name[layer]["density"] is None:
                        cannot_run(f"{path}:{number}: no DCCURRENTDENSITY for layer {layer}")
                    candidates = shapes.at(layer, x0, y0) + shapes.at(layer, x1, y1)
                    if not candidates:
                        no_shape += 1
                        first_no_shape = first_no_shape or f"{net_name} {layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
                        width = by_name[layer]["width"]
                    elif y0 == y1 and x0 != x1:
                        width = min(entry[3] - entry[1] for entry in candidates)
                    elif x0 == x1 and y0 != y1:
                        width = min(entry[2] - entry[0] for entry in candidates)
                    else:
                        width = min(min(entry[2] - entry[0], entry[3] - entry[1]) for entry in candidates)
                    if width is None:
                        cannot_run(f"{path}:{number}: no WIDTH for layer {layer}")
                    limit = by_name[layer]["density"] * width
                    what = f"{width:.2f} um"
                else:
                    layer = cut_between(layer0, layer1)
                    if layer is None:
                        cannot_run(f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
                    if by_name[layer]["density"] is None:
                        cannot_run(f"{path}:{number}: no DCCURRENTDENSITY for layer {layer}")
                    first = shapes.at(layer, x0, y0)
                    second = shapes.at(layer, x1, y1)
                    both = [entry for entry in first if entry in second]
                    candidates = both or first or second
                    if not candidates:
                        no_shape += 1
                        first_no_shape = first_no_shape or f"{net_name} {layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
                        via_segments.append((net_name, layer, None, 1, milliamperes, x0, y0, x1, y1))
                    else:
                        entry = candidates[0]
                        via_share[(net_name, entry[5])] = via_share.get((net_name, entry[5]), 0) + 1
                        via_segments.append((net_name, layer, entry[5], entry[4], milliamperes, x0, y0, x1, y1))
                    continue
                judge(net_name, layer, what, milliamperes, limit, x0, y0, x1, y1)
        unbalanced = {}
        for (layer, _, _), (largest, total) in node_edges.items():
            if largest - (total - largest) > UNBALANCE_A:
                unbalanced[layer] = unbalanced.get(layer, 0) + 1
        for layer in order:
            if unbalanced.get(layer):
                print(f"unbalanced_nodes_{net_name}_{layer} {unbalanced[layer]} nodes")
        unbalanced_nodes.update(node for node, (largest, total) in node_edges.items()
                                if largest - (total - largest) > UNBALANCE_A)
        node_edges = None
        if tally[net_name][0] == 0 and not any(segment[0] == net_name for segment in via_segments):
            cannot_run(f"{path} has no segments")

    # a via array that the solver split shares its cuts among its segments
    for net_name, layer, via, cuts, milliamperes, x0, y0, x1, y1 in via_segments:
        share = cuts / via_share[(net_name, via)] if via is not None else 1.0
        judge(net_name, layer, f"{share:.2f} cuts", milliamperes, by_name[layer]["density"] * share, x0, y0, x1, y1)

    segments = sum(counts[0] for counts in tally.values())
    over = sum(counts[1] for counts in tally.values())
    over_scaled = sum(counts[2] for counts in tally.values())
    for net_name, counts in tally.items():
        print(f"segments_{net_name} {counts[0]} segments")
        print(f"over_limit_{net_name} {counts[1]} segments")
    print(f"segments {segments} segments")
    print(f"segments_without_shape {no_shape} segments")
    if first_no_shape:
        print(f"first_segment_without_shape {first_no_shape}")
    print(f"worst_ratio {worst[0]:.3f} %")
    print(f"worst_place {worst[1]}")
    # over-limit wire segments with an end where the solver's currents do not add up
    doubtful = sum(1 for layer, x0, y0, x1, y1 in over_places if by_name[layer]["type"] == "ROUTING"
                   and ((layer, x0, y0) in unbalanced_nodes or (layer, x1, y1) in unbalanced_nodes))
    print(f"over_limit_at_unbalanced_nodes {doubtful} of {len(over_places)} segments")
    print(f"over_{arguments.limit_pct:g}_pct {over} segments")
    print(f"over_{SCALED_LIMIT_PCT:g}_pct {over_scaled} segments")
    if over:
        print(f"FAIL: {over} segments over {arguments.limit_pct:g}% of the LEF DC limit, worst {worst[0]:.3f}% at {worst[1]}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
