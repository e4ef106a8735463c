import argparse
import bisect
import csv
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

import measure_current
from measure_current import cannot_run, read_tech_lef

RAIL_LAYER = "Metal1"
FEED_LAYER = "Metal2"
CLOSURE_FLOOR_A = 2e-6
CLOSURE_SHARE = 0.02
LISTED_NAMES = 5
# the solver writes currents with four digits, so a balanced node is within a part in a thousand
ROUNDING = 1e-3
MAX_NODE_EDGES = 14
SOURCE_LAYER = "TopMetal1"
# a source node lies within 20 um of its point (node coordinates in 0.1 nm)
SOURCE_REACH = 200000


class Rails:
    def __init__(self, boxes):
        by_y = {}
        for y0, y1, x0, x1 in boxes:
            by_y.setdefault((y0, y1), []).append((x0, x1))
        self.rails = []
        for (y0, y1), spans in sorted(by_y.items()):
            spans.sort()
            merged = [list(spans[0])]
            for x0, x1 in spans[1:]:
                if x0 <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], x1)
                else:
                    merged.append([x0, x1])
            for x0, x1 in merged:
                self.rails.append({"y0": y0, "y1": y1, "x0": x0, "x1": x1, "events": [], "cell_a": 0.0,
                                   "feed_a": 0.0})
        self.starts = [rail["y0"] for rail in self.rails]
        self.tallest = max((rail["y1"] - rail["y0"] for rail in self.rails), default=0)

    def near(self, y0, y1):
        first = bisect.bisect_left(self.starts, y0 - self.tallest)
        last = bisect.bisect_right(self.starts, y1)
        return self.rails[first:last]

    def at(self, x, y):
        return [rail for rail in self.near(y, y)
                if rail["y0"] <= y <= rail["y1"] and rail["x0"] <= x <= rail["x1"]]

    def touching(self, x0, y0, x1, y1):
        return [rail for rail in self.near(y0, y1)
                if rail["y0"] < y1 and y0 < rail["y1"] and rail["x0"] < x1 and x0 < rail["x1"]]


def rail_name(net_name, rail, units):
    return (f"{net_name} y {(rail['y0'] + rail['y1']) / 2 / units:.3f} um x {rail['x0'] / units:.3f} "
            f"to {rail['x1'] / units:.3f} um")


def read_power(path, volts):
    if not os.path.isfile(path):
        cannot_run(f"power table not found: {path}")
    exact = {}
    plain = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            cannot_run(f"{path} is empty")
        header = [name.strip() for name in header]
        for name in ("instance", "total_w"):
            if name not in header:
                cannot_run(f"{path} has no column '{name}'")
        instance_column = header.index("instance")
        total_column = header.index("total_w")
        for number, row in enumerate(reader, 2):
            try:
                name = row[instance_column].strip()
                amperes = float(row[total_column]) / volts
            except (IndexError, ValueError):
                cannot_run(f"{path}:{number}: line not read: {' '.join(row)}")
            exact[name] = amperes
            plain[name.replace("\\", "")] = amperes
    if not exact:
        cannot_run(f"{path} has no instances")
    return exact, plain


def rail_boxes(net, units):
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != RAIL_LAYER or box.getDX() <= box.getDY():
                continue
            boxes.append((box.yMin(), box.yMax(), box.xMin(), box.xMax()))
    return boxes


def pin_boxes(iterm):
    transform = iterm.getInst().getTransform()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None or layer.getName() != RAIL_LAYER:
                continue
            low = odb.Point(geometry.xMin(), geometry.yMin())
            high = odb.Point(geometry.xMax(), geometry.yMax())
            transform.apply(low)
            transform.apply(high)
            boxes.append((min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()),
                          max(low.y(), high.y())))
    return boxes


def node_key(layer, x, y):
    return (layer, round(float(x) * 10000), round(float(y) * 10000))


# directions of the solver's segments off Metal1 by Kirchhoff's current law, from the sources outwards.
# the file gives no sign; at a node without injection exactly one choice of signs must balance. Metal1
# nodes are left out (their segments do not balance), and each rail stands as one node that feeds its
# cells. nodes that no choice balances are left out too: the sources, found by their place, and the
# macro supply pins
def segment_directions(path, index, sources, ground, via_rails, rail_cells):
    edges = []
    around = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for row in reader:
            layer0 = row[index["layer0"]].strip()
            layer1 = row[index["layer1"]].strip()
            if layer0 == RAIL_LAYER and layer1 == RAIL_LAYER:
                continue
            a = node_key(layer0, row[index["x0"]], row[index["y0"]])
            b = node_key(layer1, row[index["x1"]], row[index["y1"]])
            if (a, b) in via_rails:
                rail = ("rail", via_rails[(a, b)])
                a, b = (rail, b) if a[0] == RAIL_LAYER else (a, rail)
            number = len(edges)
            edges.append((a, b, abs(float(row[index["current"]]))))
            around.setdefault(a, []).append(number)
            around.setdefault(b, []).append(number)

    # known current into a node from outside the file: the cells of a rail
    def load(node):
        if node[0] != "rail":
            return 0.0
        return rail_cells[node[1]] if ground else -rail_cells[node[1]]

    def tolerance(node):
        if node[0] == "rail":
            return max(CLOSURE_FLOOR_A, CLOSURE_SHARE * rail_cells[node[1]])
        return ROUNDING * sum(edges[number][2] for number in around[node]) + 1e-12

    # sign choices of the unknown segments that balance a node, as bit masks (bit set: into the node)
    def choices(node, unknown, known):
        found = []
        for mask in range(1 << len(unknown)):
            total = known
            for bit, number in enumerate(unknown):
                total += edges[number][2] if mask >> bit & 1 else -edges[number][2]
            if abs(total) <= tolerance(node):
                found.append(mask)
        return found

    injection = set()
    for node, numbers in around.items():
        if node[0] == RAIL_LAYER or node[0] == "rail":
            continue
        if len(numbers) > MAX_NODE_EDGES or not choices(node, numbers, 0.0):
            injection.add(node)
    source_nodes = {node for node in injection if node[0] == SOURCE_LAYER and any(
        abs(node[1] - x) <= SOURCE_REACH and abs(node[2] - y) <= SOURCE_REACH for x, y in sources)}
    if not source_nodes:
        cannot_run(f"no node of {path} at a source")

    # flow of each segment: +1 from its first node to its second
    flow = [0] * len(edges)
    queue = []
    for node in source_nodes:
        for number in around[node]:
            a, b, _ = edges[number]
            if a in source_nodes and b in source_nodes:
                continue
            outwards = 1 if a == node else -1
            flow[number] = -outwards if ground else outwards
            queue.extend((a, b))
    while queue:
        node = queue.pop()
        if node[0] == RAIL_LAYER or node in injection:
            continue
        known = load(node)
        unknown = []
        for number in around[node]:
            a, b, amperes = edges[number]
            if flow[number] == 0:
                unknown.append(number)
            else:
                known += amperes * (flow[number] if b == node else -flow[number])
        if not unknown or len(unknown) > MAX_NODE_EDGES:
            continue
        found = choices(node, unknown, known)
        for bit, number in enumerate(unknown):
            into = {mask >> bit & 1 for mask in found}
            if len(into) != 1 or edges[number][2] == 0.0:
                continue
            a, b, _ = edges[number]
            flow[number] = 1 if (into.pop() == 1) == (b == node) else -1
            queue.extend((a, b))

    # into the rail: +1, out of it: -1, not found: 0
    directions = {}
    for number, (a, b, _) in enumerate(edges):
        if a[0] == "rail" or b[0] == "rail":
            into_rail = 0 if flow[number] == 0 else (1 if (flow[number] == 1) == (b[0] == "rail") else -1)
            directions[(a, b) if a[0] == "rail" else (b, a)] = into_rail
    return directions


def read_feeds(path, rails, units, sources, ground):
    if not os.path.isfile(path):
        cannot_run(f"current file not found: {path}")
    at_via = 0
    off_rail = []
    vias = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        index = measure_current.column_index(reader, path)
        for number, row in enumerate(reader, 2):
            try:
                layers = (row[index["layer0"]].strip(), row[index["layer1"]].strip())
                values = {key: float(row[index[key]]) for key in ("x0", "y0", "x1", "y1", "current")}
            except (IndexError, ValueError):
                cannot_run(f"{path}:{number}: line not read: {','.join(row)}")
            if sorted(layers) != [RAIL_LAYER, FEED_LAYER]:
                continue
            rail_side, via_side = ("0", "1") if layers[0] == RAIL_LAYER else ("1", "0")
            x = round(values["x" + rail_side] * units)
            y = round(values["y" + rail_side] * units)
            via_x = round(values["x" + via_side] * units)
            via_y = round(values["y" + via_side] * units)
            found = rails.at(x, y)
            # the solver ties some vias to a node on a cell's supply pin beside the rail, so such a via is
            # placed by its Metal2 node, which stands on the rail
            if not found:
                found = rails.at(via_x, via_y)
                if not found:
                    off_rail.append(f"{number} ({x / units:.3f}, {y / units:.3f})")
                    continue
                x = via_x
                at_via += 1
            key = (node_key(layers[0], row[index["x0"]], row[index["y0"]]),
                   node_key(layers[1], row[index["x1"]], row[index["y1"]]))
            vias.append((key, x, abs(values["current"]), found[0]))
    if off_rail:
        cannot_run(f"{len(off_rail)} Via1 segments of {path} on no {RAIL_LAYER} rail, first at lines "
                   f"{', '.join(off_rail[:LISTED_NAMES])}")
    if not vias:
        cannot_run(f"{path} has no Via1 segments")

    number_of = {id(rail): number for number, rail in enumerate(rails.rails)}
    via_rails = {key: number_of[id(rail)] for key, _, _, rail in vias}
    directions = segment_directions(path, index, sources, ground, via_rails,
                                    [rail["cell_a"] for rail in rails.rails])
    outwards = [0, 0.0]
    for (a, b), x, amperes, rail in vias:
        super_node = ("rail", number_of[id(rail)])
        direction = directions[(super_node, b) if a[0] == RAIL_LAYER else (super_node, a)]
        if direction == 0 and amperes > 0.0:
            rail["events"].append((x, amperes, True))
            continue
        if direction == (1 if ground else -1) and amperes > 0.0:
            outwards[0] += 1
            outwards[1] += amperes
        # a ground rail gives its current up the vias, so into the rail counts against its flow
        into = -direction if ground else direction
        rail["events"].append((x, amperes * into, False))
        rail["feed_a"] += amperes * into
    return len(vias), at_via, outwards


def main():
    parser = argparse.ArgumentParser(
        usage="openroad -python -exit measure_rail_current.py IR_FOLDER POWER_TSV TECH_LEF DATABASE.odb "
              "[--config signoff/spc.toml] [--volts 1.2] [--limit-pct 56]")
    parser.add_argument("ir_folder")
    parser.add_argument("power_tsv")
    parser.add_argument("tech_lef")
    parser.add_argument("database")
    parser.add_argument("--config", default="signoff/spc.toml")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=measure_current.WORKLOAD_LIMIT_PCT)
    try:
        arguments = parser.parse_args()
    except SystemExit:
        cannot_run("wrong arguments")
    if arguments.volts <= 0:
        cannot_run(f"supply voltage {arguments.volts:g} V is not positive")

    if not os.path.isfile(arguments.config):
        cannot_run(f"configuration not found: {arguments.config}")
    with open(arguments.config, "rb") as handle:
        try:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        except tomllib.TOMLDecodeError as error:
            cannot_run(f"{arguments.config}: {error}")

    layers = {layer["name"]: layer for layer in read_tech_lef(arguments.tech_lef)}
    if RAIL_LAYER not in layers or layers[RAIL_LAYER]["density"] is None:
        cannot_run(f"no DCCURRENTDENSITY for layer {RAIL_LAYER} in {arguments.tech_lef}")
    density = layers[RAIL_LAYER]["density"]
    exact, plain = read_power(arguments.power_tsv, arguments.volts)
    if not os.path.isdir(arguments.ir_folder):
        cannot_run(f"IR folder not found: {arguments.ir_folder}")
    block = measure_current.open_block(arguments.database)
    units = block.getDbUnitsPerMicron()
    nets = sorted((net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")),
                  key=lambda net: net.getName())
    if not nets:
        cannot_run(f"no supply nets in {arguments.database}")

    worst = [-1.0, ""]
    over = 0
    over_scaled = 0
    open_rails = []
    for net in nets:
        net_name = net.getName()
        rails = Rails(rail_boxes(net, units))
        if not rails.rails:
            cannot_run(f"net {net_name} has no {RAIL_LAYER} rails")

        # cells
        cells = 0
        macros = set()
        unpowered = 0
        two_rails = 0
        off_rail = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                macros.add(inst.getName())
                continue
            name = inst.getName()
            boxes = [(box, rail) for box in pin_boxes(iterm) for rail in rails.touching(*box)]
            if not boxes:
                off_rail.append(name)
                continue
            rail = boxes[0][1]
            if any(found is not rail for box, found in boxes):
                two_rails += 1
            shapes = [box for box, found in boxes if found is rail]
            x = (min(box[0] for box in shapes) + max(box[2] for box in shapes)) // 2
            amperes = exact.get(name)
            if amperes is None:
                amperes = plain.get(name.replace("\\", ""))
            if amperes is None:
                unpowered += 1
                amperes = 0.0
            rail["events"].append((x, -amperes, False))
            rail["cell_a"] += amperes
            cells += 1
        if off_rail:
            cannot_run(f"{len(off_rail)} instances of net {net_name} on no {RAIL_LAYER} rail: "
                       f"{' '.join(off_rail[:LISTED_NAMES])}")
        if cells == 0:
            cannot_run(f"net {net_name} has no standard cells")

        # feeds
        points = [(round(point[1] * 10000), round(point[2] * 10000)) for point in sources.get(net_name, [])
                  if point[0] == SOURCE_LAYER]
        if not points:
            cannot_run(f"no {SOURCE_LAYER} source of net {net_name} in {arguments.config}")
        feeds, at_via, outwards = read_feeds(os.path.join(arguments.ir_folder, f"{net_name}.current.csv"), rails, units,
                                   points, net.getSigType() == "GROUND")

        # walk each rail from both ends. a feed whose direction was not found counts against the limit
        # either way, and the larger of the two walks counts where the rail does not close
        worst_closure = [-1.0, ""]
        closure_total = 0.0
        undecided_rails = 0
        undecided_total = 0.0
        for rail in rails.rails:
            limit_ma = density * (rail["y1"] - rail["y0"]) / units
            events = sorted(rail["events"])
            known_total = sum(amperes for _, amperes, undecided in events if not undecided)
            undecided_sum = sum(amperes for _, amperes, undecided in events if undecided)
            west = 0.0
            west_undecided = 0.0
            for position, (x, amperes, undecided) in enumerate(events):
                if undecided:
                    west_undecided += amperes
                else:
                    west += amperes
                if position + 1 == len(events) or events[position + 1][0] == x:
                    continue
                amperes_bound = max(abs(west) + west_undecided,
                                    abs(known_total - west) + undecided_sum - west_undecided)
                milliamperes = amperes_bound * 1000.0
                ratio = 100.0 * milliamperes / limit_ma
                over += ratio > arguments.limit_pct
                over_scaled += ratio > measure_current.SCALED_LIMIT_PCT
                if ratio > worst[0]:
                    worst = [ratio, (f"{net_name} y {(rail['y0'] + rail['y1']) / 2 / units:.3f} um x "
                                     f"{x / units:.3f} to {events[position + 1][0] / units:.3f} um "
                                     f"{milliamperes:.4f} mA of {limit_ma:.4f} mA")]
            closure = abs(known_total)
            closure_total += closure
            if closure > worst_closure[0]:
                worst_closure = [closure, rail_name(net_name, rail, units)]
            undecided_rails += undecided_sum > 0.0
            undecided_total += undecided_sum

            # with every direction known, a rail must close: else the file and the cells do not agree
            if closure > max(CLOSURE_FLOOR_A, CLOSURE_SHARE * rail["cell_a"]) + undecided_sum:
                open_rails.append((closure, rail["cell_a"], rail_name(net_name, rail, units)))

        cell_total = sum(rail["cell_a"] for rail in rails.rails)
        feed_total = sum(rail["feed_a"] for rail in rails.rails)
        print(f"rails_{net_name} {len(rails.rails)} rails")
        print(f"cells_{net_name} {cells} cells")
        print(f"cells_without_power_{net_name} {unpowered} cells")
        print(f"cells_on_two_rails_{net_name} {two_rails} cells")
        print(f"macros_skipped_{net_name} {len(macros)} macros")
        print(f"feeds_{net_name} {feeds} segments")
        print(f"feeds_at_via_node_{net_name} {at_via} segments")
        print(f"feeds_against_supply_{net_name} {outwards[0]} segments {outwards[1] * 1000.0:.4f} mA")
        print(f"total_cell_current_mA_{net_name} {cell_total * 1000.0:.4f} mA")
        print(f"total_feed_current_mA_{net_name} {feed_total * 1000.0:.4f} mA")
        print(f"worst_closure_uA_{net_name} {worst_closure[0] * 1e6:.3f} uA at {worst_closure[1]}")
        print(f"closure_sum_uA_{net_name} {closure_total * 1e6:.3f} uA of {cell_total * 1e6:.3f} uA cell current")
        print(f"undecided_feeds_{net_name} {undecided_total * 1e6:.3f} uA on {undecided_rails} rails")

    print(f"worst_ratio {worst[0]:.3f} %")
    print(f"worst_place {worst[1]}")
    print(f"over_{arguments.limit_pct:g}_pct {over} segments")
    print(f"over_{measure_current.SCALED_LIMIT_PCT:g}_pct {over_scaled} segments")
    if open_rails:
        closure, cell_a, place = max(open_rails)
        cannot_run(f"closure of {len(open_rails)} rails over max({CLOSURE_FLOOR_A * 1e6:g} uA, "
                   f"{CLOSURE_SHARE * 100:g}% of the rail's cell current) and its undecided feeds, worst {closure * 1e6:.3f} uA against "
                   f"{cell_a * 1e6:.3f} uA of cells at {place}")
    if over:
        print(f"FAIL: {over} rail segments over {arguments.limit_pct:g}% of the LEF DC limit, worst "
              f"{worst[0]:.3f}% at {worst[1]}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
