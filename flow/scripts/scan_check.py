import collections
import os
import re
import sys

import odb

ENABLE_PORT = "scan_en"
FAULTS_SHOWN = 20

kinds = {}


def master_kind(master):
    name = master.getName()
    if name in kinds:
        return kinds[name]
    kind = "other"
    if master.isBlock():
        kind = "macro"
    else:
        pins = set()
        inputs = 0
        outputs = 0
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins.add(mterm.getName())
            if mterm.getIoType() == "INPUT":
                inputs += 1
            elif mterm.getIoType() == "OUTPUT":
                outputs += 1
        if {"CLK", "Q", "SCD", "SCE"} <= pins:
            kind = "scan"
        elif {"CLK", "Q", "D"} <= pins:
            kind = "plain"
        elif {"CLK", "GCLK"} <= pins:
            kind = "gate"
        elif inputs == 0 and outputs == 1:
            kind = "tie"
        elif inputs == 1 and outputs == 1:
            kind = "buffer"
    kinds[name] = kind
    return kind


def kind_of(inst):
    return master_kind(inst.getMaster())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def source(net):
    """The port, flop or tie that drives a net, seen through buffers."""
    for _ in range(64):
        if net is None:
            return ("none", None)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        iterm = driver(net)
        if iterm is None:
            return ("none", None)
        inst = iterm.getInst()
        kind = kind_of(inst)
        if kind != "buffer":
            return (kind, inst)
        net = input_net(inst)
    return ("none", None)


def clock_source(net):
    """The input port reached upstream through clock gates, buffers and inverters, and the active edge."""
    edge = "rise"
    for _ in range(64):
        if net is None:
            return (None, None)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return (bterm.getName(), edge)
        iterm = driver(net)
        if iterm is None:
            return (None, None)
        inst = iterm.getInst()
        kind = kind_of(inst)
        if kind == "gate":
            net = inst.findITerm("CLK").getNet()
        elif kind == "buffer":
            if "_inv_" in inst.getMaster().getName():
                edge = "fall" if edge == "rise" else "rise"
            net = input_net(inst)
        else:
            return (None, None)
    return (None, None)


def loads(net):
    """Input pins and output ports reached from a net through buffers: (iterms, bterms)."""
    pins = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if kind_of(inst) == "buffer":
                pending.append(output_net(inst))
            else:
                pins.append(iterm)
    return pins, ports


def port_index(name, prefix):
    match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit flow/scripts/scan_check.py DB")
        sys.exit(2)
    if not os.path.isfile(sys.argv[1]):
        print(f"SCAN CHECK FAIL: database not found: {sys.argv[1]}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    faults = []

    flops = {}
    plain = []
    for inst in block.getInsts():
        kind = kind_of(inst)
        if kind == "scan":
            flops[inst.getName()] = inst
        elif kind == "plain":
            plain.append(inst.getName())
    for name in plain:
        faults.append(f"plain flop {name}")
    if not flops:
        faults.append("no scan flop in the database")

    clocks = {}
    edges = {}
    for name, inst in flops.items():
        root, edge = clock_source(inst.findITerm("CLK").getNet())
        clocks[name] = root
        edges[name] = edge
        if root is None:
            faults.append(f"no clock port found upstream of {name}")
        kind, enable = source(inst.findITerm("SCE").getNet())
        if kind != "port" or enable != ENABLE_PORT:
            faults.append(f"SCE of {name} is not on {ENABLE_PORT}")

    # synchronizer first stages, found as scan.tcl finds them
    second_of = {}
    for name, inst in flops.items():
        q_net = inst.findITerm("Q").getNet()
        if q_net is None:
            continue
        pins, ports = loads(q_net)
        pins = [pin for pin in pins if pin.getMTerm().getName() != "SCD"]
        if ports or len(pins) != 1:
            continue
        load = pins[0]
        second = load.getInst()
        if load.getMTerm().getName() != "D" or kind_of(second) != "scan":
            continue
        if clocks.get(second.getName()) != clocks[name]:
            continue
        kind, origin = source(inst.findITerm("D").getNet())
        reset = inst.findITerm("RESET_B")
        if kind == "scan" and clocks.get(origin.getName()) != clocks[name]:
            second_of[name] = second.getName()
        elif kind == "tie" and reset is not None and source(reset.getNet())[0] == "port":
            second_of[name] = second.getName()

    in_ports = {}
    out_ports = {}
    for bterm in block.getBTerms():
        index = port_index(bterm.getName(), "scan_in")
        if index is not None:
            in_ports[index] = bterm
        index = port_index(bterm.getName(), "scan_out")
        if index is not None:
            out_ports[index] = bterm
    if not in_ports or sorted(in_ports) != sorted(out_ports):
        faults.append("scan_in and scan_out ports do not pair up")

    # trace each chain
    chain_of = collections.defaultdict(list)
    chains = {}
    for index in sorted(in_ports):
        members = []
        pins, ports = loads(in_ports[index].getNet())
        scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SCD" and kind_of(pin.getInst()) == "scan"]
        if len(scan_pins) != 1 or ports:
            faults.append(f"chain {index}: scan_in[{index}] reaches {len(scan_pins)} SCD pins and {len(ports)} ports")
            chains[index] = members
            continue
        current = scan_pins[0].getInst()
        ended = False
        while True:
            name = current.getName()
            if name in members:
                faults.append(f"chain {index}: loop at {name}")
                break
            members.append(name)
            chain_of[name].append(index)
            q_net = current.findITerm("Q").getNet()
            if q_net is None:
                faults.append(f"chain {index}: Q of {name} is open")
                break
            pins, ports = loads(q_net)
            scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SCD" and kind_of(pin.getInst()) == "scan"]
            scan_ports = [port.getName() for port in ports if port_index(port.getName(), "scan_out") is not None]
            if len(scan_pins) + len(scan_ports) != 1:
                faults.append(f"chain {index}: {name} feeds {len(scan_pins)} SCD pins and ports {scan_ports}")
                break
            if scan_ports:
                if scan_ports[0] != f"scan_out[{index}]":
                    faults.append(f"chain {index}: ends on {scan_ports[0]}")
                ended = True
                break
            current = scan_pins[0].getInst()
        chains[index] = members
        if ended and members[-1] in second_of:
            faults.append(f"chain {index}: ends on synchronizer first stage {members[-1]}")

    for name in flops:
        count = len(chain_of.get(name, []))
        if count != 1:
            faults.append(f"{name} is on {count} chains")
    for first, second in second_of.items():
        for index in chain_of.get(first, []):
            members = chains[index]
            position = members.index(first)
            if position + 1 >= len(members) or members[position + 1] != second:
                faults.append(f"chain {index}: synchronizer first stage {first} is not followed by {second}")

    lengths = collections.defaultdict(list)
    for index, members in sorted(chains.items()):
        roots = sorted({str(clocks.get(name)) for name in members})
        if len(roots) > 1:
            faults.append(f"chain {index}: mixes clocks {' '.join(roots)}")
        clock = roots[0] if roots else "none"
        edge_order = [edges.get(name) for name in members]
        if "rise" in edge_order and "fall" in edge_order[edge_order.index("rise"):]:
            faults.append(f"chain {index}: a falling-edge flop follows a rising-edge flop")
        lengths[clock].append(len(members))
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        print(f"chain {index} {clock} {len(members)} {first} {last} {edge_order.count('fall')}")
    for clock, values in sorted(lengths.items()):
        if max(values) - min(values) > 1:
            faults.append(f"chains of {clock} differ in length: {values}")
    for first, second in sorted(second_of.items()):
        print(f"synchronizer {first} -> {second}")
    print(f"scan flops {len(flops)}, chains {len(chains)}, synchronizer pairs {len(second_of)}")

    if faults:
        for fault in faults[:FAULTS_SHOWN]:
            print(f"fault: {fault}")
        if len(faults) > FAULTS_SHOWN:
            print(f"... {len(faults) - FAULTS_SHOWN} more faults")
        print(f"SCAN CHECK FAIL: {len(faults)} faults")
        sys.exit(1)
    print("SCAN CHECK PASS")


if __name__ == "__main__":
    main()
