import os
import re

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["FTNR_DB"])
block = database.getChip().getBlock()
m2 = database.getTech().findLayer("M2")
tracks = sorted(set(block.findTrackGrid(m2).getGridY()))

# FIRST UNUSED SPARE BY NAME
victim = None
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    match = re.match(r"^(spare_\d+_\d+)_([a-z0-9]+)$", inst.getName())
    if match is None or match.group(2) == "tie":
        continue
    tie_net = None
    for iterm in block.findInst(match.group(1) + "_tie").getITerms():
        if iterm.isOutputSignal():
            tie_net = iterm.getNet()
    output = None
    used = False
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            output = iterm
            used |= net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1
        elif net is not None:
            used |= tie_net is None or net.getName() != tie_net.getName()
    if not used:
        victim = output
        break
if victim is None:
    raise SystemExit("spare track fault: no unused spare")

# M2 ACROSS THE OUTPUT PIN
# One wire on a new net runs along every M2 track that crosses the pin,
# 100 nm past its ends, so no window over the pin stays free.
box = victim.getBBox()
net = odb.dbNet.create(block, "spare_track_fault")
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
covered = 0
for track in tracks:
    if box.yMin() <= track <= box.yMax():
        encoder.newPath(m2, "ROUTED")
        encoder.addPoint(box.xMin() - 100, track)
        encoder.addPoint(box.xMax() + 100, track)
        covered += 1
encoder.end()

odb.write_db(database, os.environ["FTNR_DB_OUT"])
print(f"spare track fault: {victim.getInst().getName()}/{victim.getMTerm().getName()}"
      f" under {covered} M2 wires of net spare_track_fault", flush=True)
