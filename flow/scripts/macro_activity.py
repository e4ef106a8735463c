import argparse
import glob
import json
import os
import re
import sys

MACROS = 12
ENABLES = ("MEN", "REN", "WEN")
POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# the sign-off's table must add up to its own total
TOTAL_TOLERANCE = 1e-3


def cannot_run(reason):
    print(f"FAIL: {reason}")
    sys.exit(2)


def number(text):
    return float(text.strip('"'))


def span(low, high):
    return f"{low:.3f}" if abs(high - low) < 5e-4 else f"{low:.3f} to {high:.3f}"


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, flags=re.M)
    if len(cells) != 1:
        cannot_run(f"{path}: {len(cells)} cells, expected one")
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"?([\d.eE+-]+)\s*(m?V)"?', text)
    farads = {"ff": 1e-15, "pf": 1e-12}
    if load is None or load.group(2).lower() not in farads or volts is None:
        cannot_run(f"{path}: capacitive_load_unit or voltage_unit not read")
    volt = float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)
    energy_unit = float(load.group(1)) * farads[load.group(2).lower()] * volt * volt

    starts = [(match.start(), match.group(1)) for match in
              re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', text)]
    pins = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        pins[name] = text[start:end]
    ports = sorted(name[0] for name in pins if re.fullmatch(r"[A-Z]_MEN", name))
    if not ports:
        cannot_run(f"{path}: no pin X_MEN")

    # clock pin energy per cycle in the read and in the write state, from the when groups
    state = re.compile(r'when\s*:\s*"([^"]*)"\s*;?\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*("?[\d.eE+-]+"?)'
                       r'\s*\)\s*;?\s*\}\s*fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*("?[\d.eE+-]+"?)')
    energy = {}
    for port in ports:
        for pin in (f"{port}_CLK",) + tuple(f"{port}_{enable}" for enable in ENABLES):
            if pin not in pins:
                cannot_run(f"{path}: no pin {pin}")
        states = {re.sub(r"[\s()]", "", when): (number(rise) + number(fall)) * energy_unit
                  for when, rise, fall in state.findall(pins[f"{port}_CLK"])}
        read = f"{port}_MEN&!{port}_WEN&{port}_REN"
        write = f"{port}_MEN&{port}_WEN&!{port}_REN"
        for key in (read, write):
            if key not in states:
                cannot_run(f"{path}: pin({port}_CLK) has no internal power when \"{key}\"")
        energy[port] = (states[read], states[write])
    return cells[0], ports, energy


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            if not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if match is None:
                cannot_run(f"{path}:{line_number}: line not read: {line[:120]}")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                cannot_run(f"{path}:{line_number}: line not read: {line[:120]}")
            if density < 0.0 or not 0.0 <= duty <= 1.0:
                cannot_run(f"{path}:{line_number}: density or duty out of range: {line[:120]}")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            activity[name] = (density, duty)
    if not activity:
        cannot_run(f"no activity lines in {path}")
    return activity


def read_power(path, macro_cells):
    macros = {}
    block_w = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in POWER_COLUMNS:
            if column not in header:
                cannot_run(f"{path} has no column '{column}'")
        index = {column: header.index(column) for column in POWER_COLUMNS}
        rows = 0
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = {column: float(fields[index[column]]) for column in POWER_COLUMNS[2:]}
            except ValueError:
                cannot_run(f"{path}:{line_number}: line not read: {line.strip()[:120]}")
            rows += 1
            block_w += values["total_w"]
            cell = fields[index["cell"]]
            if cell in macro_cells:
                instance = fields[index["instance"]]
                if instance in macros:
                    cannot_run(f"{path}:{line_number}: instance {instance} listed twice")
                macros[instance] = (cell, values)
    if rows == 0:
        cannot_run(f"{path} has no instances")
    return macros, block_w


def power_check_text(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks")
    power = checks.get("power") if isinstance(checks, dict) else None
    if power is None:
        cannot_run(f"{path} has no power check")
    figures = power.get("figures", {})
    if "power_mw" not in figures:
        cannot_run(f"{path}: power check has no power_mw")
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    return figures["power_mw"]["value"], total[0] if total else "", power.get("status")


def main():
    parser = argparse.ArgumentParser(usage="python3 macro_activity.py SIGNOFF_FOLDER [--macros 12]")
    parser.add_argument("folder")
    parser.add_argument("--macros", type=int, default=MACROS)
    try:
        arguments = parser.parse_args()
    except SystemExit:
        cannot_run("wrong arguments")

    folder = arguments.folder
    power_table = os.path.join(folder, "power", "instances.tsv")
    activity_file = os.path.join(folder, "activity", "activity.tcl")
    report_file = os.path.join(folder, "report.json")
    libraries = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    for path, what in ((power_table, "power table"), (activity_file, "activity"), (report_file, "report")):
        if not os.path.isfile(path):
            cannot_run(f"{what} not found: {path}")
    if not libraries:
        cannot_run(f"no macro Liberty of the power check in {os.path.join(folder, 'power')}")

    cells = {}
    for path in libraries:
        cell, ports, energy = read_liberty(path)
        cells[cell] = (ports, energy, path)
    signoff_mw, signoff_text, signoff_status = power_check_text(report_file)
    macros, block_w = read_power(power_table, cells)
    if len(macros) != arguments.macros:
        cannot_run(f"{len(macros)} macros in {power_table}, expected {arguments.macros}")
    block_mw = block_w * 1e3
    if abs(block_mw - signoff_mw) > TOTAL_TOLERANCE * signoff_mw:
        cannot_run(f"power table sums to {block_mw:.3f} mW, the power check to {signoff_mw:.3f} mW")
    activity = read_activity(activity_file)

    out = []
    out.append(f"signoff_folder {folder}")
    out.append(f"power_check {signoff_status}, {signoff_text}")
    out.append(f"activity {activity_file}")
    for cell, (ports, energy, path) in sorted(cells.items()):
        for port in ports:
            out.append(f"clock_energy {cell} port {port} read {energy[port][0] * 1e12:.4f} pJ "
                       f"write {energy[port][1] * 1e12:.4f} pJ ({os.path.basename(path)})")

    # activity per port
    out.append("")
    out.append(f"{'instance':<38} {'port':>4} {'clock':>8} {'MEN duty':>9} {'MEN tgl':>8} {'REN duty':>9} {'REN tgl':>8} "
               f"{'WEN duty':>9} {'WEN tgl':>8} {'access':>7} {'read':>7} {'write':>7}")
    out.append(f"{'':<38} {'':>4} {'MHz':>8} {'%':>9} {'/kcyc':>8} {'%':>9} {'/kcyc':>8} {'%':>9} {'/kcyc':>8} "
               f"{'/kcyc':>7} {'/kcyc':>7} {'/kcyc':>7}")
    results = {}
    for instance in sorted(macros):
        cell, power = macros[instance]
        ports, energy, _ = cells[cell]
        prefix = instance.replace("/", ".") + "."
        accesses_total = 0.0
        low_w = high_w = 0.0
        for port in ports:
            figures = {}
            for pin in ("CLK",) + ENABLES:
                key = f"{prefix}{port}_{pin}"
                if key not in activity:
                    cannot_run(f"no activity for {instance}/{port}_{pin}")
                figures[pin] = activity[key]
            clock_hz = figures["CLK"][0] / 2.0
            if clock_hz <= 0.0:
                cannot_run(f"clock pin {instance}/{port}_CLK does not toggle")
            accesses = 1000.0 * figures["MEN"][1]
            read_only = figures["WEN"] == (0.0, 0.0)
            write_only = figures["REN"] == (0.0, 0.0)
            reads = accesses if read_only else (0.0 if write_only else None)
            writes = accesses if write_only else (0.0 if read_only else None)
            accesses_total += accesses
            read_j, write_j = energy[port]
            cycles_hz = clock_hz / 1000.0
            # a port that both reads and writes gives a range
            if reads is not None:
                low_w += (reads * read_j + writes * write_j) * cycles_hz
                high_w += (reads * read_j + writes * write_j) * cycles_hz
            else:
                low_w += accesses * min(read_j, write_j) * cycles_hz
                high_w += accesses * max(read_j, write_j) * cycles_hz
            columns = []
            for pin in ENABLES:
                columns.append(f"{100.0 * figures[pin][1]:9.2f}")
                columns.append(f"{1000.0 * figures[pin][0] / clock_hz:8.1f}")
            split = "".join(f" {value:7.1f}" if value is not None else f" {'-':>7}" for value in (reads, writes))
            out.append(f"{instance:<38} {port:>4} {clock_hz * 1e-6:8.3f} {' '.join(columns)} {accesses:7.1f}{split}")
        results[instance] = (cell, power, accesses_total, low_w, high_w)

    # power per macro
    out.append("")
    out.append(f"{'instance':<38} {'cell':<32} {'access':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} "
               f"{'clock pin at accesses':>22}")
    out.append(f"{'':<38} {'':<32} {'/kcyc':>7} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8} {'mW':>22}")
    macro_mw = 0.0
    by_cell = {}
    for instance in sorted(results):
        cell, power, accesses_total, low_w, high_w = results[instance]
        total_mw = power["total_w"] * 1e3
        macro_mw += total_mw
        group = by_cell.setdefault(cell, [0, 0.0, 0.0, 0.0])
        group[0] += 1
        group[1] += total_mw
        group[2] += low_w * 1e3
        group[3] += high_w * 1e3
        access_mw = span(low_w * 1e3, high_w * 1e3)
        out.append(f"{instance:<38} {cell:<32} {accesses_total:7.1f} {power['internal_w'] * 1e3:9.3f} "
                   f"{power['switching_w'] * 1e3:9.3f} {power['leakage_w'] * 1e3:8.4f} {total_mw:8.3f} {access_mw:>22}")

    out.append("")
    for cell, (count, total_mw, low_mw, high_mw) in sorted(by_cell.items()):
        out.append(f"macro_power_{cell} {total_mw:.3f} mW ({count} macros)")
        out.append(f"clock_pin_at_accesses_{cell} {span(low_mw, high_mw)} mW ({count} macros)")
    low_mw = sum(group[2] for group in by_cell.values())
    high_mw = sum(group[3] for group in by_cell.values())
    out.append(f"clock_pin_at_accesses {span(low_mw, high_mw)} mW ({len(results)} macros)")
    out.append(f"macro_power {macro_mw:.3f} mW ({len(results)} macros)")
    out.append(f"block_power {block_mw:.3f} mW")
    out.append(f"macro_share {100.0 * macro_mw / block_mw:.2f} %")
    print("\n".join(out))
    print(f"PASS: {len(results)} macros, activity and power of each found")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
