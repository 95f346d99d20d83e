#!/usr/bin/env python3
# ==============================================================================
# scan_break.py    Deliberate test bug: one scan flop bypassed
# ==============================================================================

# Connects the scan input of one flop in the middle of chain 3 to the scan
# input of the flop before it, so that the chain is one flop short and the
# shift flush must fail. Run it on a copy of the placed database.

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init",
                           os.path.abspath(__file__)] + sys.argv[1:])

CHAIN = 3
POSITION = 1000


def scan_load(net):
    """The scan flop whose SI the net reaches, through hold buffers."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            return inst
        if inst.getMaster().getName().startswith(("BUF", "HB")):
            found = scan_load(inst.getFirstOutput().getNet())
            if found is not None:
                return found
    return None


path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# Walk the chain from its scan input
net = block.findBTerm(f"scan_in[{CHAIN}]").getNet()
for _ in range(POSITION):
    net = scan_load(net).findITerm("QN").getNet()
skipped = scan_load(net)
following = scan_load(skipped.findITerm("QN").getNet())

# Bypass
following.findITerm("SI").disconnect()
following.findITerm("SI").connect(skipped.findITerm("SI").getNet())
print(f"chain {CHAIN}: {skipped.getName()} bypassed")
odb.write_db(db, path)
