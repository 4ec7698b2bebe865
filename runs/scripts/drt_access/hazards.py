# truncated wire ends on gcell lines that lie on a same-net pin shape
import odb, sys, bisect, collections
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
grid = block.getGCellGrid()
xs = grid.getGridX(); ys = grid.getGridY()
xset = {x: i for i, x in enumerate(xs)}; yset = {y: i for i, y in enumerate(ys)}
tech = db.getTech()
pitch3, off3 = 36, 9

def tracks_between(lo, hi):
    k = -(-(lo - off3) // pitch3)
    return off3 + k * pitch3 <= hi

def pin_shapes(iterm, layer):
    inst = iterm.getInst(); t = inst.getTransform(); out = []
    for mp in iterm.getMTerm().getMPins():
        for g in mp.getGeometry():
            if g.getTechLayer() is None or g.getTechLayer().getName() != layer: continue
            p1 = odb.Point(g.xMin(), g.yMin()); p2 = odb.Point(g.xMax(), g.yMax()); t.apply(p1); t.apply(p2)
            out.append((min(p1.x(), p2.x()), min(p1.y(), p2.y()), max(p1.x(), p2.x()), max(p1.y(), p2.y())))
    return out

hits = []
count_trunc = 0
for net in block.getNets():
    if net.isSpecial(): continue
    wire = net.getWire()
    if wire is None: continue
    dec = odb.dbWireDecoder(); dec.begin(wire)
    layer = None; pts = []
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE: break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = dec.getLayer().getName()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            if ext == 0:
                count_trunc += 1
                if x in xset or y in yset:
                    pts.append((layer, x, y))
    if not pts: continue
    for layer, x, y in pts:
        for it in net.getITerms():
            for (xl, yl, xh, yh) in pin_shapes(it, layer):
                if not (xl <= x <= xh and yl <= y <= yh): continue
                inst = it.getInst()
                if x in xset:
                    k = xset[x]
                    east_ap = tracks_between(x, xh)   # a track at or east of the line on the shape
                    west_ap = tracks_between(xl, x)
                    hits.append((k % 7, 'x', k, x, y, layer, net.getName(), inst.getName(), inst.getMaster().getName(), it.getMTerm().getName(), west_ap, east_ap, (xl, xh), net.getSigType()))
                if y in yset:
                    k = yset[y]
                    hits.append((k % 7, 'y', k, x, y, layer, net.getName(), inst.getName(), inst.getMaster().getName(), it.getMTerm().getName(), None, None, (yl, yh), net.getSigType()))
print("truncated wire ends", count_trunc)
print("truncated ends on a gcell line and on a same-net pin shape:", len(hits))
by = collections.Counter((h[0], h[1], h[10], h[11]) for h in hits)
for key in sorted(by, key=str): print("  class(line mod 7)=%s dir=%s ap_west=%s ap_east=%s : %d" % (key + (by[key],)))
for h in hits:
    if h[1] == 'x' and not (h[10] and h[11]):
        print("HAZARD class %d line %d x=%.3f y=%.3f %s net %s pin %s/%s (%s) shape x %.3f-%.3f ap_west %s ap_east %s %s" % (h[0], h[2], h[3]/1000, h[4]/1000, h[5], h[6], h[7], h[9], h[8], h[12][0]/1000, h[12][1]/1000, h[10], h[11], h[13]))
