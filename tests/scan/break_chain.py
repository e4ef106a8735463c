# openroad -python -exit tests/scan/break_chain.py GOOD_DB BAD_DB [CHAIN] [POSITION]
# writes a copy of GOOD_DB in which chain CHAIN skips the flop at POSITION: the SCD pin of the
# flop after it is moved to the Q net of the flop before it
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
from scan_check import kind_of, loads  # noqa: E402


def chain_members(block, index):
    members = []
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        sys.exit(f"ERROR: scan_in[{index}] not found")
    net = bterm.getNet()
    while True:
        pins, _ = loads(net)
        scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SCD" and kind_of(pin.getInst()) == "scan"]
        if len(scan_pins) != 1:
            return members
        inst = scan_pins[0].getInst()
        members.append(inst)
        net = inst.findITerm("Q").getNet()


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: openroad -python -exit tests/scan/break_chain.py GOOD_DB BAD_DB [CHAIN] [POSITION]")
    good, bad = sys.argv[1], sys.argv[2]
    index = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    db = odb.dbDatabase.create()
    odb.read_db(db, good)
    block = db.getChip().getBlock()
    members = chain_members(block, index)
    if len(members) < 3:
        sys.exit(f"ERROR: chain {index} has {len(members)} flops")
    position = int(sys.argv[4]) if len(sys.argv) > 4 else len(members) // 2
    if not 1 <= position < len(members) - 1:
        sys.exit(f"ERROR: position {position} outside 1 to {len(members) - 2}")
    before, skipped, after = members[position - 1], members[position], members[position + 1]
    scan_pin = after.findITerm("SCD")
    scan_pin.disconnect()
    scan_pin.connect(before.findITerm("Q").getNet())
    odb.write_db(db, bad)
    print(f"chain {index}: {skipped.getName()} (position {position} of {len(members)}) skipped, {len(members) - 1} flops left")
    print(f"wrote {bad}")


if __name__ == "__main__":
    main()
