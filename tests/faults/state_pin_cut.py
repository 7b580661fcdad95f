# Run inside openroad -python. Copies a routed database with the wire of the
# net on the first state macro's first signal pin destroyed, so that one pin
# of the kit's abstract is left without contact.
import sys

import odb

source, output = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
rams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_2048x39"),
              key=lambda inst: inst.getName())
iterm = rams[0].findITerm("rd_out[0]")
net = iterm.getNet()
if net.getWire() is None:
    sys.exit(f"{net.getName()} has no wire to destroy")
odb.dbWire_destroy(net.getWire())
odb.write_db(db, output)
print(f"destroyed the wire of {net.getName()} on {rams[0].getName()}/rd_out[0]")
