# Content listing of an OpenROAD database, for scripts/compare_builds/compare_builds.py
#
#     openroad -no_init -python -exit dump_db.py DATABASE LISTING
#
# One line for each instance (name, master, place, orientation, status, the preferred access points of its pins)
# and for each net (name, signal type, its pins in order, its wire's length and encoding, its routing guides), in the
# database's own order, then 'end' with the counts. Two databases with equal listings hold the same design, the
# same placement and the same routing, whatever order their tables have in the file.

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def box(shape):
    return "%d,%d,%d,%d" % (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


with open(sys.argv[2], "w") as out:
    instances = 0
    for inst in block.getInsts():
        instances += 1
        x, y = inst.getLocation()
        points = []
        for iterm in inst.getITerms():
            for point in iterm.getPrefAccessPoints():
                points.append("%s:%s:%s" % (iterm.getMTerm().getName(), point.getPoint(),
                                            point.getLayer().getName()))
        out.write("inst %s %s %d %d %s %s %s\n" % (inst.getName(), inst.getMaster().getName(), x, y,
                                                  inst.getOrient(), inst.getPlacementStatus(), " ".join(points)))
    nets = 0
    for net in block.getNets():
        nets += 1
        pins = [iterm.getInst().getName() + "/" + iterm.getMTerm().getName() for iterm in net.getITerms()]
        pins += [bterm.getName() for bterm in net.getBTerms()]
        wire = net.getWire()
        shapes = []
        length = 0
        if wire is not None:
            length = wire.length()
            # The wire's encoding, entry by entry: opcodes with their points, layers and vias
            for index in range(wire.count()):
                shapes.append("%d:%d" % (wire.getOpcode(index), wire.getData(index)))
        guides = ["%s:%s" % (guide.getLayer().getName(), box(guide.getBox())) for guide in net.getGuides()]
        out.write("net %s %s pins %s wire %d %s guides %s\n" % (net.getName(), net.getSigType(), " ".join(pins),
                                                               length, " ".join(shapes), " ".join(guides)))
    out.write("end %d instances %d nets\n" % (instances, nets))
