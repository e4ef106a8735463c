import sys

import odb

DELAY_MASTER = "sg13g2_dlygate4sd3_1"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def remove_central_group(db, block):
    core = block.getCoreArea()
    centre = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    groups = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            groups.setdefault(name.split("_")[1], []).append(inst)
    reach = 250 * block.getDbUnitsPerMicron()
    removed = []
    for group, insts in groups.items():
        box = insts[0].getBBox()
        if abs(box.xMin() - centre[0]) < reach and abs(box.yMin() - centre[1]) < reach:
            removed.append(group)
            for inst in insts:
                odb.dbInst.destroy(inst)
    print(f"removed spare groups {' '.join(sorted(removed))} within 250 um of the core centre")


def untie_one(db, block):
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and "_nand2_" in inst.getName():
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    iterm.disconnect()
                    print(f"disconnected {inst.getName()}/{iterm.getMTerm().getName()}")
                    return
    raise SystemExit("no spare nand2 found")


def remove_decap_row(db, block):
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_decap_"):
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    y = max(rows, key=lambda key: len(rows[key]))
    for inst in rows[y]:
        odb.dbInst.destroy(inst)
    print(f"removed {len(rows[y])} decap cells from the row at y {y / block.getDbUnitsPerMicron():.2f} um")


def delay_pin(db, block, iterm, stages, label):
    master = db.findMaster(DELAY_MASTER)
    net = iterm.getNet()
    location = iterm.getBBox()
    iterm.disconnect()
    for stage in range(stages):
        inst = odb.dbInst.create(block, master, f"{label}_delay_{stage}")
        inst.setLocation(location.xMin(), location.yMin())
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        net = odb.dbNet.create(block, f"{label}_delay_net_{stage}")
        inst.findITerm("X").connect(net)
    iterm.connect(net)


def delay_macro_clock(db, block):
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("RM_IHPSG13_"):
            iterm = inst.findITerm("A_CLK")
            delay_pin(db, block, iterm, 6, "late_macro")
            print(f"six delay cells in front of {inst.getName()}/A_CLK")
            return
    raise SystemExit("no RM_IHPSG13_ macro found")


def delay_clock_root(db, block, clock, stages):
    net = block.findNet(clock)
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    master = db.findMaster(DELAY_MASTER)
    bterm = net.getBTerms()[0]
    box = bterm.getBBox()
    driver_net = net
    for stage in range(stages):
        inst = odb.dbInst.create(block, master, f"{clock}_root_delay_{stage}")
        inst.setLocation(box.xMin(), box.yMin())
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(driver_net)
        driver_net = odb.dbNet.create(block, f"{clock}_root_delay_net_{stage}")
        inst.findITerm("X").connect(driver_net)
    for iterm in sinks:
        iterm.disconnect()
        iterm.connect(driver_net)
    print(f"{stages} delay cells between the {clock} port and its {len(sinks)} sinks")


def main():
    action, source, target = sys.argv[1:4]
    db, block = load(source)
    if action == "remove-group":
        remove_central_group(db, block)
    elif action == "untie":
        untie_one(db, block)
    elif action == "remove-decap-row":
        remove_decap_row(db, block)
    elif action == "late-macro-clock":
        delay_macro_clock(db, block)
    elif action == "delay-root":
        for item in sys.argv[4:]:
            clock, stages = item.split("=")
            delay_clock_root(db, block, clock, int(stages))
    else:
        raise SystemExit(f"unknown action {action}")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
