#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

DESIGN = "spc_top"
CORNERS = {
    "slow": {"voltage": 1.08, "temperature": 125.0},
    "typ": {"voltage": 1.20, "temperature": 25.0},
    "fast": {"voltage": 1.32, "temperature": -40.0},
}
SIZE_TOLERANCE_UM = 0.01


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
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        pins[name] = use.group(1) if use else "SIGNAL"
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    return (float(size.group(1)), float(size.group(2))), pins, layers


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


def die_size(odb):
    """The die's width and height in microns, from the database by openroad."""
    script = (f"read_db {{{odb}}}\n"
              "set block [ord::get_db_block]\n"
              "set die [$block getDieArea]\n"
              "set unit [$block getDbUnitsPerMicron]\n"
              "puts \"DIE [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]\"\n")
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
    return float(found.group(1)), float(found.group(2))


def check(views, odb, with_gds):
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
    (width, height), lef_pins, lef_layers = lef_macro(views / f"{DESIGN}.lef")
    die_width, die_height = die_size(odb)
    if abs(width - die_width) > SIZE_TOLERANCE_UM or abs(height - die_height) > SIZE_TOLERANCE_UM:
        problems.append(f"LEF SIZE {width} x {height} um, database die {die_width} x {die_height} um")
    if "TopMetal2" in lef_layers:
        problems.append("LEF holds TopMetal2 shapes, which belong to the chip")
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

    for corner, figures in CORNERS.items():
        path = views / f"{DESIGN}_{corner}.lib"
        library, cell, nominal, pins = liberty_model(path)
        if library != path.stem:
            problems.append(f"{path.name}: library {library}, expected {path.stem}")
        if cell != DESIGN:
            problems.append(f"{path.name}: cell {cell}, expected {DESIGN}")
        if nominal["nom_voltage"] is None or abs(nominal["nom_voltage"] - figures["voltage"]) > 1e-6:
            problems.append(f"{path.name}: nom_voltage {nominal['nom_voltage']}, corner {corner} is {figures['voltage']} V")
        if nominal["nom_temperature"] is None or abs(nominal["nom_temperature"] - figures["temperature"]) > 1e-6:
            problems.append(f"{path.name}: nom_temperature {nominal['nom_temperature']}, corner {corner} is {figures['temperature']} C")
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
    arguments = parser.parse_args()
    try:
        problems = check(arguments.views, arguments.odb, not arguments.no_gds)
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL views: {error}")
        return 1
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
