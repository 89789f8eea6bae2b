# probe_wirelength.py  base nets whose routed wire changed in an ECO database
# Probe used for runs/eco_clamp_trial.rst, section 15; not part of the flow
# or of any check. Usage: BASE=base.odb NEW=eco.odb openroad -python -exit
# scripts/probe/probe_wirelength.py
import os

import odb


def lengths(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    result = {}
    for net in db.getChip().getBlock().getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        result[net.getName()] = wire.getLength()
    return result


base = lengths(os.environ["BASE"])
eco = lengths(os.environ["NEW"])
changed = [((eco[name] - base[name]) / 1000.0, name, base[name] / 1000.0, eco[name] / 1000.0)
           for name in eco if name in base and eco[name] != base[name]]
print("base nets whose wire changed: %d, length added %.0f um" % (len(changed), sum(item[0] for item in changed)))
print("longer by more than 50 um: %d, by more than 200 um: %d; shorter: %d"
      % (sum(item[0] > 50 for item in changed), sum(item[0] > 200 for item in changed),
         sum(item[0] < 0 for item in changed)))
for item in sorted(changed, reverse=True)[:15]:
    print("%8.1f um  %s  (%.1f -> %.1f)" % item)
new = [name for name in eco if name not in base]
print("new nets with wires: %d, %.0f um in all" % (len(new), sum(eco[name] for name in new) / 1000.0))
