#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import time

DESIGN = "spc_top"
CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0},
    "typ": {"voltage": 1.20, "temperature": 25.0},
    "fast": {"voltage": 1.32, "temperature": -40.0},
}
# the LEF and the database agree to the nanometre; 0.01 um covers the LEF's rounding and is two steps of the
# kit's 5 nm manufacturing grid
SIZE_TOLERANCE_UM = 0.01
# the model is written by the same timer from the same netlist and parasitics as the flat run, so a check arc
# differs only by the five decimals of the liberty file; an output table holds the port's own arrivals at loads
# of 5 and 20 fF beyond the port net, so at 10 fF it differs by the interpolation between them. 5 ps is a tenth
# of the 50 ps hold uncertainty, both ways: an early output arc hides setup misses at the chip, a late one hold
# misses
ARC_TOLERANCE_NS = 0.005
# load on every output in the flat run and in the model's table: the 10 fF of the block's constraints
OUTPUT_LOAD_PF = 0.010
FLAT_TIMEOUT_S = 3600
# the block's routing and grid layers, closed over the whole die for the chip's router
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GROUPS = [("host ingress", r"hi_"), ("drive-read", r"dr_"), ("flush egress", r"eg_"),
          ("AXI4-Lite", r"(s_axi_|irq$)"), ("JTAG", r"(tms|tdi|tdo|trst_n)$"), ("scan", r"scan_(in|out)\["),
          ("reset", r"rst_n$"), ("test control", r"(scan_en|test_mode)$")]


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if low >= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_ports(path):
    """Port bits of the top module and the net behind each port that an assign names."""
    text = path.read_text()
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path.name}: no module {DESIGN}")
    body = module.group(2)
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            for bit in expand(name, int(high) if high else None, int(low) if low else None):
                ports[bit] = direction
    if not ports:
        raise ValueError(f"{path.name}: module {DESIGN} declares no port")
    assigned = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        assigned[left.lstrip("\\")] = right.lstrip("\\")
    connected = {net.strip().lstrip("\\") for net in re.findall(r"\.\w+\s*\(([^()]*)\)", body)}
    return ports, assigned, connected


def lef_macro(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path.name}: no MACRO {DESIGN}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path.name}: MACRO {DESIGN} has no SIZE")
    pins = {}
    pin_layers = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        pins[name] = use.group(1) if use else "SIGNAL"
        pin_layers[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin_body, re.M))
    obstructions = {}
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(numbers) < 4:
                    raise ValueError(f"{path.name}: unparsed obstruction line {line.strip()}")
                obstructions.setdefault(layer, []).append(tuple(numbers[-4:]))
            elif words:
                raise ValueError(f"{path.name}: unparsed obstruction line {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), pins, pin_layers, obstructions


def liberty_model(path):
    text = path.read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if not library:
        raise ValueError(f"{path.name}: no library group")
    cell = re.search(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    figures = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        figures[key] = float(found.group(1)) if found else None
    types = {}
    for name, body in re.findall(r"^\s*type\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{(.*?)\}", text, re.S | re.M):
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        if high and low:
            types[name] = (int(high.group(1)), int(low.group(1)))
    pins = set()
    cell_text = text[cell.end():] if cell else ""
    for kind, name, body in re.findall(
            r"^\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{((?:[^{}]|\{[^{}]*\})*?bus_type[^;]*;)?", cell_text, re.M):
        if kind == "pin":
            pins.add(name)
            continue
        bus_type = re.search(r"bus_type\s*:\s*\"?([^\s\";]+)", body or "")
        if not bus_type or bus_type.group(1) not in types:
            raise ValueError(f"{path.name}: bus {name} has no known bus_type")
        pins.update(expand(name, *types[bus_type.group(1)]))
    return library.group(1), cell.group(1) if cell else None, figures, pins


def spef_nets(path):
    names = {}
    nets = set()
    in_map = False
    with path.open() as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1]
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) < 2:
                    raise ValueError(f"{path.name}: unparsed line {line.strip()}")
                nets.add(names.get(parts[1], parts[1]).replace("\\", ""))
    return nets


def database_figures(odb):
    """Die size and the inner edges of the TopMetal1 tap buses, in microns from the die's lower left."""
    script = (f"read_db {{{odb}}}\n"
              "set block [ord::get_db_block]\n"
              "set die [$block getDieArea]\n"
              "set unit [$block getDbUnitsPerMicron]\n"
              "puts \"DIE [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]\"\n"
              "puts \"DIE_DBU [$die dx] [$die dy] $unit\"\n"
              "set layer [[[ord::get_db] getTech] findLayer TopMetal1]\n"
              "foreach net {VDD VSS} {\n"
              "  foreach swire [[$block findNet $net] getSWires] {\n"
              "    foreach box [$swire getWires] {\n"
              "      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$die dx] / 2\n"
              "          && [$box getDY] < [$box getDX]} {\n"
              "        puts \"BUS $net [expr {double([$box yMin] - [$die yMin]) / $unit}]"
              " [expr {double([$box yMax] - [$die yMin]) / $unit}]\"\n"
              "      }\n"
              "    }\n"
              "  }\n"
              "}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", handle.name],
                                capture_output=True, text=True, timeout=600)
    finally:
        pathlib.Path(handle.name).unlink()
    found = re.search(r"^DIE ([\d.]+) ([\d.]+)$", result.stdout, re.M)
    if result.returncode != 0 or not found:
        raise ValueError(f"die size of {odb} not read (openroad exit {result.returncode})")
    width, height = float(found.group(1)), float(found.group(2))
    found = re.search(r"^DIE_DBU (\d+) (\d+) (\d+)$", result.stdout, re.M)
    if not found:
        raise ValueError(f"die size of {odb} in database units not read")
    die_dbu = tuple(int(value) for value in found.groups())
    buses = [(float(low), float(high)) for low, high in re.findall(r"^BUS \S+ ([-\d.]+) ([-\d.]+)$", result.stdout, re.M)]
    south = [high for low, high in buses if (low + high) / 2 < height / 2]
    north = [low for low, high in buses if (low + high) / 2 >= height / 2]
    if not south or not north:
        raise ValueError(f"{odb} has no TopMetal1 tap bus on the south or north edge")
    return {"width": width, "height": height, "south_top": max(south), "north_bottom": min(north),
            "width_dbu": die_dbu[0], "height_dbu": die_dbu[1], "unit": die_dbu[2]}


def topmetal2_clearance():
    """The kit's TM2.bR space, which the fill keeps to the strips over the tap buses."""
    rule_file = (pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" /
                 "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json")
    try:
        return float(json.loads(rule_file.read_text())["drc_rules"]["TM2_bR"])
    except (OSError, KeyError, ValueError) as error:
        raise ValueError(f"TM2_bR not read from {rule_file}: {error}")


def topmetal2_problems(pin_layers, obstructions, figures, clearance):
    problems = []
    for pin, layers in sorted(pin_layers.items()):
        if "TopMetal2" in layers:
            problems.append(f"LEF pin {pin} has a TopMetal2 shape, and TopMetal2 belongs to the chip")
    rects = obstructions.get("TopMetal2", [])
    width = figures["width"]
    low = figures["south_top"] + clearance
    high = figures["north_bottom"] - clearance
    if not rects:
        problems.append(f"LEF has no TopMetal2 obstruction over the fill, y {low:.3f} to {high:.3f} um")
    for x0, y0, x1, y1 in rects:
        if y0 < low - SIZE_TOLERANCE_UM:
            problems.append(f"LEF TopMetal2 obstruction {x0} {y0} {x1} {y1} reaches below y {low:.3f} um, "
                            f"into the south strip or its {clearance} um clearance")
        if y1 > high + SIZE_TOLERANCE_UM:
            problems.append(f"LEF TopMetal2 obstruction {x0} {y0} {x1} {y1} reaches above y {high:.3f} um, "
                            f"into the north strip or its {clearance} um clearance")
    if rects and not any(x0 <= SIZE_TOLERANCE_UM and x1 >= width - SIZE_TOLERANCE_UM
                         and y0 <= low + SIZE_TOLERANCE_UM and y1 >= high - SIZE_TOLERANCE_UM
                         for x0, y0, x1, y1 in rects):
        problems.append(f"LEF TopMetal2 obstruction does not cover the interior, x 0 to {width:.3f} um, "
                        f"y {low:.3f} to {high:.3f} um")
    return problems


def uncovered(rects, width, height):
    """Rectangles of the die (0 0 width height) that no rectangle of the list covers, in the same units."""
    rects = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) for x0, y0, x1, y1 in rects]
    xs = sorted({0, width} | {min(max(x, 0), width) for x0, _, x1, _ in rects for x in (x0, x1)})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= left and x1 >= right)
        bottom = 0
        for y0, y1 in spans:
            if y0 > bottom:
                gaps.append((left, bottom, right, min(y0, height)))
            bottom = max(bottom, y1)
            if bottom >= height:
                break
        if bottom < height:
            gaps.append((left, bottom, right, height))
    merged = []
    for gap in sorted(gaps, key=lambda gap: (gap[1], gap[3], gap[0])):
        if merged and merged[-1][1] == gap[1] and merged[-1][3] == gap[3] and merged[-1][2] == gap[0]:
            merged[-1] = (merged[-1][0], gap[1], gap[2], gap[3])
        else:
            merged.append(gap)
    return [gap for gap in merged if gap[2] > gap[0] and gap[3] > gap[1]]


def obstruction_problems(obstructions, figures):
    """Every layer of the block must be closed over the whole die, in database units, so a gap of one unit counts."""
    problems = []
    unit = figures["unit"]
    width, height = figures["width_dbu"], figures["height_dbu"]
    for layer in BLOCK_LAYERS:
        rects = [tuple(round(value * unit) for value in rect) for rect in obstructions.get(layer, [])]
        gaps = uncovered(rects, width, height)
        if not gaps:
            continue
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in gaps) / unit ** 2
        listed = ", ".join(f"x {x0 / unit:.3f} to {x1 / unit:.3f}, y {y0 / unit:.3f} to {y1 / unit:.3f} um"
                           for x0, y0, x1, y1 in gaps[:5])
        more = f", {len(gaps) - 5} more" if len(gaps) > 5 else ""
        problems.append(f"LEF obstructions on {layer} leave {area:.3f} um2 of the die uncovered: {listed}{more}")
    return problems


def groups(text, name):
    """Name and body of every group `name (...) { ... }` in the text, nested ones included."""
    for found in re.finditer(rf"\b{name}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = found.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"group {name} {found.group(1)} is not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield found.group(1), text[found.end():index - 1]


def interpolate(loads, values, load):
    index = 0
    while index < len(loads) - 2 and load > loads[index + 1]:
        index += 1
    return values[index] + (values[index + 1] - values[index]) * (load - loads[index]) / (loads[index + 1] - loads[index])


def liberty_arcs(path):
    """Port timing of the model, keyed (kind, port, clock, clock edge, data transition), in ns, the rising
    clock tree paths of each clock port, and the timing groups that the check does not know."""
    text = path.read_text()
    start = re.search(rf"^\s*cell\s*\(\s*\"?{DESIGN}\"?\s*\)", text, re.M)
    if not start:
        raise ValueError(f"{path.name}: no cell {DESIGN}")
    arcs = {}
    tree_paths = {}
    unexpected = []
    for pin, body in groups(text[start.end():], "pin"):
        # the chip's timer counts the pin capacitance of a model's output into the load of its net
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.]+)", body, re.M)
        load = OUTPUT_LOAD_PF + (float(capacitance.group(1)) if capacitance else 0.0)
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
            # clock tree paths have no related pin
            if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
                rise = re.search(r"cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", timing)
                if not rise:
                    unexpected.append(f"{kind.group(1)} of pin {pin} without a scalar cell_rise")
                    continue
                sense = re.search(r"timing_sense\s*:\s*(\w+)", timing)
                name = pin if not sense or sense.group(1) == "positive_unate" else f"{pin} ({sense.group(1)})"
                tree_paths.setdefault(name, {})[kind.group(1)[:3]] = float(rise.group(1))
                continue
            if not kind or not related:
                unexpected.append(f"timing group of pin {pin} without timing_type or related_pin")
                continue
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind.group(1))
            launch = re.fullmatch(r"(rising|falling)_edge", kind.group(1))
            if not check and not launch:
                unexpected.append(f"{kind.group(1)} arc of pin {pin} from {related.group(1)}")
                continue
            found = 0
            for transition in ("rise", "fall"):
                if check:
                    value = re.search(rf"{transition}_constraint\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"([^\"]+)\"", timing)
                    if value:
                        edge = "^" if check.group(2) == "rising" else "v"
                        arcs[(check.group(1), pin, related.group(1), edge, transition)] = float(value.group(1))
                        found += 1
                else:
                    table = re.search(rf"cell_{transition}\s*\([^)]*\)\s*\{{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;"
                                      rf"\s*values\s*\(\s*\"([^\"]+)\"", timing)
                    scalar = re.search(rf"cell_{transition}\s*\(\s*scalar\s*\)\s*\{{\s*values\s*\(\s*\"([^\"]+)\"", timing)
                    edge = "^" if launch.group(1) == "rising" else "v"
                    key = ("output", pin, related.group(1), edge, transition)
                    if table:
                        loads = [float(word) for word in table.group(1).split(",")]
                        values = [float(word) for word in table.group(2).split(",")]
                        if len(loads) < 2 or len(loads) != len(values):
                            raise ValueError(f"{path.name}: table of pin {pin} from {related.group(1)} not parsed")
                        arcs[key] = interpolate(loads, values, load)
                        found += 1
                    elif scalar:
                        arcs[key] = float(scalar.group(1))
                        found += 1
            if not found:
                unexpected.append(f"{kind.group(1)} arc of pin {pin} from {related.group(1)} without a parsed value")
    return arcs, tree_paths, unexpected


def file_key(path):
    status = path.resolve().stat()
    return [str(path.resolve()), status.st_size, status.st_mtime_ns]


def content_key(path):
    return [str(path.resolve()), hashlib.sha1(path.read_bytes()).hexdigest()]


def flat_table(views, corner, cache):
    """Port timing of the netlist with the corner's parasitics, by OpenSTA, or the kept table of the same files."""
    scripts = pathlib.Path(__file__).resolve().parent
    script = scripts / "views.tcl"
    root = scripts.parent.parent
    sdc = pathlib.Path(os.environ.get("SPC_SDC") or root / "flow" / "spc_func.sdc")
    # one table per netlist, parasitics, constraints, script and load, so that a broken copy never replaces
    # the table of the views and a changed script or constraint is timed again
    key = json.dumps({"netlist": file_key(views / f"{DESIGN}.v"), "spef": file_key(views / f"{DESIGN}_{corner}.spef"),
                      "scripts": [content_key(path) for path in (script, scripts / "common.tcl", sdc,
                                                                 root / "flow" / "spc_clocks.tcl")],
                      "load": OUTPUT_LOAD_PF})
    name = f"flat_{corner}_{hashlib.sha1(key.encode()).hexdigest()[:12]}"
    table = cache / f"{name}.txt"
    if not (table.is_file() and table.read_text().split("\n", 1)[0] == f"# {key}"):
        cache.mkdir(parents=True, exist_ok=True)
        written = (cache / f"{name}.new").resolve()
        environment = dict(os.environ, VIEWS_STEP="flat", VIEWS_CORNER=corner, VIEWS_DIR=str(views.resolve()),
                           VIEWS_FLAT_TABLE=str(written), VIEWS_FLAT_LOAD=str(OUTPUT_LOAD_PF))
        # views.tcl works from the project root, so every path it gets is absolute
        with open(cache / f"{name}.log", "w") as log:
            result = subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", str(script)], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=FLAT_TIMEOUT_S)
        if result.returncode != 0 or not written.is_file():
            log_text = (cache / f"{name}.log").read_text(errors="replace")
            errors = [line for line in log_text.splitlines() if line.startswith(("ERROR", "Error"))]
            raise ValueError(f"flat timing of corner {corner} failed (sta exit {result.returncode}"
                             + (f", {errors[-1]}" if errors else "") + f"), see {cache / f'{name}.log'}")
        table.write_text(f"# {key}\n" + written.read_text())
        written.unlink()
    figures = {}
    for line in table.read_text().splitlines():
        if line.startswith("#"):
            continue
        kind, port, clock, edge, transition, value = line.split()
        figures[(kind, port, clock, edge, transition)] = float(value)
    return figures


def port_group(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def timing_problems(views, cache, jobs):
    """The model's port timing of every corner against a flat run of the netlist with that corner's SPEF."""
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        flats = dict(zip(CORNERS, pool.map(lambda corner: flat_table(views, corner, cache), CORNERS)))
    print(f"{'corner':6} {'ports':14} {'figure':7} {'arcs':>5} {'model worst':>12} {'flat worst':>11} "
          f"{'difference':>11} {'output spread':>14}")
    totals = []
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.lib"
        model, tree_paths, unexpected = liberty_arcs(views / name)
        problems += [f"{name}: {arc}, which the check does not compare" for arc in unexpected[:20]]
        if len(unexpected) > 20:
            problems.append(f"{name}: {len(unexpected) - 20} more arcs that the check does not compare")
        flat = flats[corner]
        flat_checks = {key: value for key, value in flat.items() if key[0] in ("setup", "hold")}
        flat_outputs = {("output",) + key[1:]: value for key, value in flat.items() if key[0] == "output_max"}
        flat_early = {("output",) + key[1:]: value for key, value in flat.items() if key[0] == "output_min"}
        reference = {**flat_checks, **flat_outputs}
        found = []
        for key in sorted(set(model) | set(reference)):
            kind, port, clock, edge, transition = key
            arc = f"{kind} of {port} at {clock} {edge} ({transition})"
            if key not in reference:
                found.append(f"{name}: {arc} is {model[key]:.5f} ns, the flat netlist has no such path")
                continue
            if key not in model:
                found.append(f"{name} lacks the {arc}, {reference[key]:.5f} ns in the flat netlist")
                continue
            difference = model[key] - reference[key]
            if abs(difference) > ARC_TOLERANCE_NS + 1e-9:
                found.append(f"{name}: {arc} is {model[key]:.5f} ns, the flat netlist {reference[key]:.5f} ns")
        problems += found[:20]
        if len(found) > 20:
            problems.append(f"{name}: {len(found) - 20} more arcs differ from the flat netlist")

        summary = {}
        for key in set(model) & set(reference):
            entry = summary.setdefault((port_group(key[1]), key[0]), {"arcs": 0, "model": None, "flat": None,
                                                                      "difference": 0.0, "spread": 0.0})
            entry["arcs"] += 1
            entry["model"] = model[key] if entry["model"] is None else max(entry["model"], model[key])
            entry["flat"] = reference[key] if entry["flat"] is None else max(entry["flat"], reference[key])
            if abs(model[key] - reference[key]) > abs(entry["difference"]):
                entry["difference"] = model[key] - reference[key]
            if key in flat_early:
                entry["spread"] = max(entry["spread"], reference[key] - flat_early[key])
        order = [group for group, _ in GROUPS] + ["other"]
        for (group, kind), entry in sorted(summary.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            spread = f"{entry['spread']:14.3f}" if kind == "output" else f"{'':14}"
            print(f"{corner:6} {group:14} {kind:7} {entry['arcs']:5d} {entry['model']:12.3f} {entry['flat']:11.3f} "
                  f"{entry['difference']:11.4f} {spread}")

        differences = {"checks": [], "outputs": []}
        for key in set(model) & set(reference):
            differences["outputs" if key[0] == "output" else "checks"].append(model[key] - reference[key])
        figures = []
        for group, values in differences.items():
            if values:
                figures.append(f"{group} {len(values)} arcs, model minus flat {min(values) * 1000:+.1f} to "
                               f"{max(values) * 1000:+.1f} ps")
        totals.append(f"{corner}: " + ", ".join(figures))
        # insertion delays, for the chip; the flat run does not give them, so they are not compared
        for pin, values in sorted(tree_paths.items()):
            totals.append(f"{corner}: {pin} clock tree path (rise, not compared) min {values.get('min', float('nan')):.3f} "
                          f"max {values.get('max', float('nan')):.3f} ns")
    for line in totals:
        print(line)
    return problems


def check(views, odb, with_gds, timing, cache, jobs):
    problems = []
    names = [f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pg.v", f"{DESIGN}.sdc"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    if with_gds:
        names.append(f"{DESIGN}.gds")
    for name in names:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{name} missing or empty")
    if problems:
        return problems

    ports, assigned, connected = netlist_ports(views / f"{DESIGN}.v")
    supply_ports, _, _ = netlist_ports(views / f"{DESIGN}.pg.v")
    (width, height), lef_pins, pin_layers, obstructions = lef_macro(views / f"{DESIGN}.lef")
    figures = database_figures(odb)
    die_width, die_height = figures["width"], figures["height"]
    if abs(width - die_width) > SIZE_TOLERANCE_UM or abs(height - die_height) > SIZE_TOLERANCE_UM:
        problems.append(f"LEF SIZE {width} x {height} um, database die {die_width} x {die_height} um")
    problems += obstruction_problems(obstructions, figures)
    problems += topmetal2_problems(pin_layers, obstructions, figures, topmetal2_clearance())
    for port in sorted(set(ports) - set(lef_pins)):
        problems.append(f"LEF lacks pin {port} of the netlist")
    for pin, use in sorted(lef_pins.items()):
        if use in ("POWER", "GROUND"):
            if pin not in supply_ports:
                problems.append(f"netlist with supplies lacks the LEF's supply pin {pin}")
        elif pin not in ports:
            problems.append(f"netlist lacks pin {pin} of the LEF")
    for port in sorted(set(ports) - set(supply_ports)):
        problems.append(f"netlist with supplies lacks port {port}")

    for corner, condition in CORNERS.items():
        path = views / f"{DESIGN}_{corner}.lib"
        library, cell, nominal, pins = liberty_model(path)
        if library != path.stem:
            problems.append(f"{path.name}: library {library}, expected {path.stem}")
        if cell != DESIGN:
            problems.append(f"{path.name}: cell {cell}, expected {DESIGN}")
        if nominal["nom_voltage"] is None or abs(nominal["nom_voltage"] - condition["voltage"]) > 1e-6:
            problems.append(f"{path.name}: nom_voltage {nominal['nom_voltage']}, corner {corner} is {condition['voltage']} V")
        if nominal["nom_temperature"] is None or abs(nominal["nom_temperature"] - condition["temperature"]) > 1e-6:
            problems.append(f"{path.name}: nom_temperature {nominal['nom_temperature']}, corner {corner} is {condition['temperature']} C")
        for port in sorted(set(ports) - pins):
            problems.append(f"{path.name} lacks pin {port}")

        path = views / f"{DESIGN}_{corner}.spef"
        nets = spef_nets(path)
        for port in sorted(ports):
            net = port
            while net in assigned:
                net = assigned[net]
            if net not in nets and net in connected:
                problems.append(f"{path.name} lacks *D_NET {net} of port {port}")
    if timing and not problems:
        problems += timing_problems(views, cache, jobs)
    return problems


def unconnected_ports(views):
    ports, assigned, connected = netlist_ports(views / f"{DESIGN}.v")
    found = []
    for port in sorted(ports):
        net = port
        while net in assigned:
            net = assigned[net]
        if net not in connected:
            found.append(port)
    return found


def main():
    parser = argparse.ArgumentParser(description="hand-off views of spc_top against each other and the database")
    parser.add_argument("views", type=pathlib.Path, help="folder of the views")
    parser.add_argument("--odb", required=True, help="database the views were written from")
    parser.add_argument("--no-gds", action="store_true", help="a test database without a GDS")
    parser.add_argument("--no-timing", action="store_true", help="leave out the models against the flat netlist")
    parser.add_argument("--flat-dir", type=pathlib.Path, help="flat timing tables, kept for the same netlist and "
                        "parasitics (default: FOLDER/flat)")
    parser.add_argument("--jobs", type=int, default=min(len(CORNERS), int(os.environ.get("THREADS") or 1)),
                        help="corners timed at once, one thread each (default: THREADS, at most 3)")
    arguments = parser.parse_args()
    start = time.time()
    try:
        problems = check(arguments.views, arguments.odb, not arguments.no_gds, not arguments.no_timing,
                         arguments.flat_dir or arguments.views / "flat", max(1, arguments.jobs))
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL views: {error}")
        return 1
    print(f"checked in {time.time() - start:.0f} s" + ("" if not arguments.no_timing else ", models not timed"))
    for problem in problems:
        print(f"views: {problem}")
    if not problems:
        # a port that no cell pin reaches has no net to extract
        for port in unconnected_ports(arguments.views):
            print(f"note: port {port} reaches no cell pin in the netlist, so no *D_NET is asked for")
    if problems:
        print(f"FAIL views: {len(problems)} problems in {arguments.views}")
        return 1
    print(f"PASS views: {arguments.views} against {arguments.odb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
