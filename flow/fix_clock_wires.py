"""The top's wide clock nets' wires re-encoded as FIXED.

usage: openroad -python -exit -no_splash flow/fix_clock_wires.py IN.odb OUT.odb

The clock route (flow/clock_route_mlse_top.tcl) routes the nets on the
wide rule (the trunk, tree and tap nets) and leaves their wires ROUTED, as
the detailed router writes them. The detailed router takes a
net whose wire is FIXED as fixed and never rips it up, so that the later
routes of the signal nets keep the clock wires as they are. The wire type is
carried in the operations that open each path of a wire; every clock net's
wire is decoded and encoded again, path by path, with the FIXED type, and the
new wire must match the old one operation for operation and operand for
operand, the type bits aside. The net's own wire type stays ROUTED, which the
global router reads as a net routed in detail, whose tracks it counts as used
and which it does not route again.
"""

import sys

import odb

# the bits of an operation code that carry the wire type
WIRE_TYPE_MASK = 0xE0
OPENS_PATH = ("PATH", "JUNCTION", "SHORT", "VWIRE")


def raw(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def decode(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == decoder.END_DECODE:
            return ops
        if op == decoder.PATH:
            ops.append(("PATH", decoder.getLayer()))
        elif op == decoder.JUNCTION:
            ops.append(("JUNCTION", decoder.getJunctionValue()))
        elif op == decoder.SHORT:
            ops.append(("SHORT", decoder.getJunctionValue(), decoder.getLayer()))
        elif op == decoder.VWIRE:
            ops.append(("VWIRE", decoder.getJunctionValue(), decoder.getLayer()))
        elif op == decoder.RULE:
            ops.append(("RULE", decoder.getRule()))
        elif op == decoder.POINT:
            ops.append(("POINT", *decoder.getPoint()))
        elif op == decoder.POINT_EXT:
            ops.append(("POINT_EXT", *decoder.getPoint_ext()))
        elif op == decoder.VIA:
            ops.append(("VIA", decoder.getVia()))
        elif op == decoder.TECH_VIA:
            ops.append(("TECH_VIA", decoder.getTechVia()))
        elif op == decoder.RECT:
            # the bindings give no rectangle; its four operands follow the
            # operation's own index
            first = decoder.getJunctionId()
            ops.append(("RECT", *[wire.getData(first + k) for k in range(4)]))
        elif op == decoder.ITERM:
            ops.append(("ITERM", decoder.getITerm()))
        elif op == decoder.BTERM:
            ops.append(("BTERM", decoder.getBTerm()))
        else:
            raise RuntimeError(f"unknown wire operation {op}")


def encode(wire, ops, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    i = 0
    while i < len(ops):
        op = ops[i]
        kind = op[0]
        rule = []
        if kind in OPENS_PATH and i + 1 < len(ops) and ops[i + 1][0] == "RULE":
            rule = [ops[i + 1][1]]
            i += 1
        if kind == "PATH":
            encoder.newPath(op[1], wire_type, *rule)
        elif kind == "JUNCTION":
            # a branch that opens with an extension at the junction point
            if i + 1 < len(ops) and ops[i + 1][0] == "POINT_EXT":
                encoder.newPathExt(op[1], ops[i + 1][3], wire_type, *rule)
                i += 1
            else:
                encoder.newPath(op[1], wire_type, *rule)
        elif kind == "SHORT":
            encoder.newPathShort(op[1], op[2], wire_type, *rule)
        elif kind == "VWIRE":
            encoder.newPathVirtualWire(op[1], op[2], wire_type, *rule)
        elif kind == "POINT":
            encoder.addPoint(op[1], op[2])
        elif kind == "POINT_EXT":
            encoder.addPoint(op[1], op[2], op[3])
        elif kind == "VIA":
            encoder.addVia(op[1])
        elif kind == "TECH_VIA":
            encoder.addTechVia(op[1])
        elif kind == "RECT":
            encoder.addRect(op[1], op[2], op[3], op[4])
        elif kind == "ITERM":
            encoder.addITerm(op[1])
        elif kind == "BTERM":
            encoder.addBTerm(op[1])
        else:
            raise RuntimeError(f"unexpected {kind}")
        i += 1
    encoder.end()


def difference(before, after):
    if len(after) != len(before):
        return f"{len(before)} operations, now {len(after)}"
    for k, ((op0, data0), (op1, data1)) in enumerate(zip(before, after)):
        if data0 != data1 or (op0 & ~WIRE_TYPE_MASK) != (op1 & ~WIRE_TYPE_MASK):
            return f"operation {k}: ({op0}, {data0}) now ({op1}, {data1})"
    return None


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    fixed = 0
    for net in block.getNets():
        wire = net.getWire()
        wide = net.getNonDefaultRule() is not None
        if wire is None:
            if wide:
                raise SystemExit(f"net {net.getName()} on a wide rule has no wire")
            continue
        if not wide:
            raise SystemExit(f"net {net.getName()} has a wire but no wide rule")
        before = raw(wire)
        encode(wire, decode(wire), "FIXED")
        problem = difference(before, raw(wire))
        if problem:
            raise SystemExit(f"net {net.getName()}: wire not encoded again exactly: {problem}")
        fixed += 1
    if fixed == 0:
        raise SystemExit("no wide clock wires")
    print(f"fixed wires: {fixed} nets on the wide rule")
    odb.write_db(db, target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
