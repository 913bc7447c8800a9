"""Wrong copies of the patched database for the proof's fault run.

Run under openroad -python with ECO_PATCHED, ECO_FAULT (function, driver or
port) and ECO_OUTPUT set.
"""

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_PATCHED"])
block = db.getChip().getBlock()
fault = os.environ["ECO_FAULT"]


def free_buffer():
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and "_buf_" in inst.getName() \
                and inst.findITerm("Y").getNet() is None:
            inst.setDoNotTouch(False)
            return inst
    sys.exit("no free spare buffer")


# Wrong function: the armed flop's AO22 takes its second address input
# from the data term as well
if fault == "function":
    gate = block.findInst("spare_41_ao22_0")
    gate.setDoNotTouch(False)
    pin = gate.findITerm("B2")
    net = gate.findITerm("A2").getNet()
    pin.disconnect()
    pin.connect(net)

# Second driver: a tied spare buffer onto the D net of a counter flop
elif fault == "driver":
    flop = [inst for inst in block.getInsts()
            if inst.getName().replace("\\", "").startswith("u_regfile/symbols[5]$")][0]
    net = flop.findITerm("D").getNet()
    net.setDoNotTouch(False)
    free_buffer().findITerm("Y").connect(net)

# Moved port: a read data output on a new net from a tied spare buffer
elif fault == "port":
    bterm = block.findBTerm("s_axil_rdata[5]")
    net = odb.dbNet_create(block, "eco_fault_rdata_5")
    bterm.connect(net)
    free_buffer().findITerm("Y").connect(net)

else:
    sys.exit(f"unknown fault {fault}")

odb.write_db(db, os.environ["ECO_OUTPUT"])
sys.stdout.flush()
os._exit(0)
