#!/usr/bin/env python3
"""Logic cells per unit of a synthesized hierarchical netlist."""

import argparse
import json
import re
import sys
from collections import defaultdict

EXCLUDED = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo|fill_\d+|decap_\d+)$")
FLOP = re.compile(r"^sg13g2_(s?dfr|sdfbb|dl[hl])")
MACRO = re.compile(r"^RM_IHPSG13_")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(
    r"\s+"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<identifier>[A-Za-z_$][A-Za-z0-9_$]*)"
    r"|(?P<string>\"(?:[^\"\\]|\\.)*\")"
    r"|(?P<symbol>[()\[\]{};,.:#=?~&|^+\-*/!<>%@'])"
)


class ParseError(Exception):
    pass


def strip_comments(text):
    """Blank out comments and attributes, keeping line numbers."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", blank, text)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ParseError(f"line {line}: cannot read {text[position:position + 20]!r}")
        if match.lastgroup is not None:
            tokens.append((match.group(0), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(tokens):
    """Split tokens into statements: 'module ... ;', 'endmodule', or '... ;'."""
    current = []
    for token in tokens:
        if token[0] == "endmodule" and not current:
            yield [token]
            continue
        current.append(token)
        if token[0] == ";":
            yield current
            current = []
    if current:
        raise ParseError(f"line {current[0][1]}: statement without ';' at the end of the file")


def read_verilog(path):
    """Return {module: {cell type: count}}."""
    with open(path, encoding="utf-8") as stream:
        text = strip_comments(stream.read())
    modules = {}
    cells = None
    for statement in statements(tokenize(text)):
        words = [token[0] for token in statement]
        line = statement[0][1]
        if words[0] == "module":
            if cells is not None:
                raise ParseError(f"line {line}: module inside module")
            cells = defaultdict(int)
            modules[plain(words[1])] = cells
        elif words[0] == "endmodule":
            if cells is None:
                raise ParseError(f"line {line}: endmodule without module")
            cells = None
        elif cells is None:
            raise ParseError(f"line {line}: statement outside a module: {' '.join(words[:4])}")
        elif words[0] in DECLARATIONS:
            continue
        elif is_instance(words):
            cells[plain(words[0])] += 1
        else:
            raise ParseError(f"line {line}: cannot parse: {' '.join(words[:6])}")
    if cells is not None:
        raise ParseError("end of file inside a module")
    return modules


def is_instance(words):
    """TYPE [#( ... )] NAME ( ... ) ;"""
    if len(words) < 5 or words[-1] != ";" or words[-2] != ")":
        return False
    index = 1
    if words[index] == "#":
        depth = 0
        for index in range(2, len(words)):
            depth += {"(": 1, ")": -1}.get(words[index], 0)
            if depth == 0:
                break
        index += 1
    if index + 1 >= len(words) or words[index + 1] != "(":
        return False
    depth = 0
    for word in words[index + 1:-1]:
        depth += {"(": 1, ")": -1}.get(word, 0)
        if depth < 0:
            return False
    return depth == 0 and re.match(r"^(\\\S+|[A-Za-z_$][\w$]*)$", words[0]) is not None


def read_stat_json(path):
    with open(path, encoding="utf-8") as stream:
        data = json.load(stream)
    if "modules" not in data:
        raise ParseError("no 'modules' in the JSON")
    modules = {}
    for name, entry in data["modules"].items():
        if "num_cells_by_type" not in entry:
            raise ParseError(f"module {name} has no num_cells_by_type")
        modules[plain(name)] = {plain(cell): int(count) for cell, count in entry["num_cells_by_type"].items()}
    return modules


def instance_counts(modules, top):
    counts = defaultdict(int)
    counts[top] = 1
    order = []
    visiting = set()

    def visit(name):
        if name in order:
            return
        if name in visiting:
            raise ParseError(f"module {name} instantiates itself")
        visiting.add(name)
        for cell in modules[name]:
            if cell in modules:
                visit(cell)
        visiting.discard(name)
        order.append(name)

    visit(top)
    for name in reversed(order):
        for cell, count in modules[name].items():
            if cell in modules:
                counts[cell] += counts[name] * count
    return counts


def unit_of(module):
    return module.split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="1_2_yosys.v, or the JSON of yosys 'stat -json'")
    parser.add_argument("--top", default="spc_top")
    arguments = parser.parse_args()

    try:
        if arguments.netlist.endswith(".json"):
            modules = read_stat_json(arguments.netlist)
        else:
            modules = read_verilog(arguments.netlist)
        if arguments.top not in modules:
            raise ParseError(f"top module {arguments.top} not found")
        counts = instance_counts(modules, arguments.top)
    except (OSError, ValueError, ParseError) as error:
        print(f"cell_count: {arguments.netlist}: {error}", file=sys.stderr)
        return 2

    rows = defaultdict(lambda: defaultdict(int))
    for name, cells in modules.items():
        if counts[name] == 0:
            continue
        row = rows[unit_of(name) if unit_of(name).startswith("spc_") else "other"]
        row["instances"] += counts[name]
        for cell, count in cells.items():
            total = count * counts[name]
            if cell in modules:
                continue
            if cell.startswith("$"):
                print(f"cell_count: {arguments.netlist}: unmapped cell {cell} in {name}", file=sys.stderr)
                return 2
            if MACRO.match(cell):
                row["macros"] += total
            elif EXCLUDED.match(cell):
                row["excluded"] += total
            else:
                row["logic"] += total
                if FLOP.match(cell):
                    row["flops"] += total

    columns = ("instances", "logic", "flops", "excluded", "macros")
    print(f"{'unit':<20}" + "".join(f"{column:>11}" for column in columns))
    for unit in sorted(rows, key=lambda unit: (unit == "other", unit)):
        print(f"{unit:<20}" + "".join(f"{rows[unit][column]:>11}" for column in columns))
    totals = {column: sum(row[column] for row in rows.values()) for column in columns[1:]}
    print(f"{'total':<20}{'':>11}" + "".join(f"{totals[column]:>11}" for column in columns[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
