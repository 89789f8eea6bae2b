# probe_span.py  span of the ECO's nets over their cells' centres, in two databases
# Probe used for runs/eco_clamp_trial.rst, section 15; not part of the flow
# or of any check. Usage: A=first.odb C=second.odb NETS=list openroad -python
# -exit scripts/probe/probe_span.py (diodes left out)
import os

import odb


def span(net):
    xs = []
    ys = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if "diode" in inst.getMaster().getName():
            continue
        box = inst.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2000.0)
        ys.append((box.yMin() + box.yMax()) / 2000.0)
    return (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0


with open(os.environ["NETS"]) as handle:
    names = [line.strip() for line in handle if line.strip()]
for tag in ("A", "C"):
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ[tag])
    block = db.getChip().getBlock()
    spans = [span(net) for net in (block.findNet(name) for name in names) if net is not None]
    print("%s: %d nets, span %.0f um in all, %d over 200 um" % (tag, len(spans), sum(spans),
                                                             sum(value > 200 for value in spans)))
