# cut the routed top down to a window around the three cells that DRT-1231 named
import odb, sys
src, dst, shift, opened = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
db = odb.dbDatabase.create()
odb.read_db(db, src)
block = db.getChip().getBlock()
W = (42000, 722000, 64000, 790000)
M = 3000
def overlaps(b, w):
    return b.xMax() > w[0] and b.xMin() < w[2] and b.yMax() > w[1] and b.yMin() < w[3]

for net in block.getNets():
    net.setDoNotTouch(False)
for inst in block.getInsts():
    inst.setDoNotTouch(False)
removed = 0
for inst in list(block.getInsts()):
    if not overlaps(inst.getBBox(), W):
        odb.dbInst.destroy(inst); removed += 1
print("instances removed", removed, "kept", len(block.getInsts()))

bgone = 0
for bt in list(block.getBTerms()):
    inside = False
    for bp in bt.getBPins():
        for bx in bp.getBoxes():
            if overlaps(bx, W): inside = True
    if not inside:
        odb.dbBTerm.destroy(bt); bgone += 1
print("ports removed", bgone)
touched = set()
kept_wires = cut_wires = nets_gone = 0
for net in list(block.getNets()):
    if net.isSpecial(): continue
    its = list(net.getITerms()); bts = list(net.getBTerms())
    if len(its) + len(bts) < 2:
        odb.dbNet.destroy(net); nets_gone += 1; continue
    wire = net.getWire()
    if wire is None: continue
    # a net that lost a pin, or reaches a port, or leaves the window, is routed again
    leave = len(bts) > 0
    # the wire's own extent, decoded
    dec = odb.dbWireDecoder(); dec.begin(wire); xs=[]; ys=[]
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE: break
        if op == odb.dbWireDecoder.POINT: x, y = dec.getPoint(); xs.append(x); ys.append(y)
        elif op == odb.dbWireDecoder.POINT_EXT: x, y, e = dec.getPoint_ext(); xs.append(x); ys.append(y)
    out = xs and (min(xs) < W[0] or max(xs) > W[2] or min(ys) < W[1] or max(ys) > W[3])
    if out or leave or net.getName() in opened:
        odb.dbWire.destroy(wire); cut_wires += 1
    else:
        kept_wires += 1
print("nets removed", nets_gone, "wires kept", kept_wires, "wires destroyed", cut_wires)

# power shapes far from the window go, to keep the router's workers light
sgone = 0
B = (W[0]-M, W[1]-M, W[2]+M, W[3]+M)
for net in block.getNets():
    if not net.isSpecial(): continue
    for sw in net.getSWires():
        for box in list(sw.getWires()):
            if not overlaps(box, B):
                odb.dbSBox.destroy(box); sgone += 1
print("power shapes removed", sgone)

if shift:
    grid = block.getGCellGrid()
    xs = grid.getGridX(); ys = grid.getGridY()
    step = xs[1] - xs[0]
    grid.resetGrid()
    grid.addGridPatternX(xs[0] + shift * step, len(xs) - shift, step)
    grid.addGridPatternY(ys[0], len(ys), ys[1] - ys[0])
    print("gcell x grid shifted by", shift, "gcells: first lines", grid.getGridX()[:3])
odb.write_db(db, dst)
