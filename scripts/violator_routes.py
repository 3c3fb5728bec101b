"""Routed length of the nets behind sign-off's slew and capacitance violators, in each stage's database.

Run with `openroad -python scripts/violator_routes.py BUILD_DIR REPORT... `: every VIOLATED pin of the given
max_slew.rpt and max_capacitance.rpt files is traced to its net, and each net is printed with its pins' half
perimeter and its routed length in route.odb, eco1.odb and final.odb of BUILD_DIR. A net routed longer than twice its
half perimeter plus 40 um counts as detoured.
"""
import sys

import odb

build, reports = sys.argv[1], sys.argv[2:]
stages = ("route", "eco1", "final")
blocks = {}
for stage in stages:
    database = odb.dbDatabase.create()
    odb.read_db(database, f"{build}/{stage}.odb")
    blocks[stage] = database.getChip().getBlock()
decoder_ops = odb.dbWireDecoder


def routed_length(net):
    if net is None or net.getWire() is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    total, previous = 0, None
    while True:
        op = decoder.next()
        if op == decoder_ops.END_DECODE:
            return total / 1000
        if op in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT, decoder_ops.VWIRE):
            previous = None
        elif op in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint() if op == decoder_ops.POINT else decoder.getPoint_ext()
            if previous is not None:
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point


pins_by_net = {}
for report in reports:
    with open(report) as handle:
        for line in handle:
            if "VIOLATED" not in line:
                continue
            pin = line.split()[0]
            instance, terminal = pin.rsplit("/", 1)
            inst = blocks["final"].findInst(instance.replace("[", "\\[").replace("]", "\\]"))
            if inst is None:
                sys.exit(f"violator_routes: no cell {instance} in final.odb")
            net = inst.findITerm(terminal).getNet()
            pins_by_net.setdefault(net.getName(), set()).add(pin)
if not pins_by_net:
    sys.exit("violator_routes: no VIOLATED pin in the reports")

detoured = new_detours = 0
for name, pins in sorted(pins_by_net.items(), key=lambda item: -len(item[1])):
    net = blocks["final"].findNet(name)
    xs = [iterm.getInst().getBBox().xMin() / 1000 for iterm in net.getITerms()]
    ys = [iterm.getInst().getBBox().yMin() / 1000 for iterm in net.getITerms()]
    span = max(xs) - min(xs) + max(ys) - min(ys)
    lengths = {stage: routed_length(blocks[stage].findNet(name)) for stage in stages}
    is_detour = lengths["final"] is not None and lengths["final"] > 2 * span + 40
    was_detour = lengths["route"] is not None and lengths["route"] > 2 * span + 40
    detoured += is_detour
    new_detours += is_detour and not was_detour
    shown = "  ".join(f"{stage} {'-' if length is None else f'{length:.1f}'}" for stage, length in lengths.items())
    print(f"{name:28s} {len(pins):3d} pins  span {span:6.1f} um  routed: {shown}{'  detoured' if is_detour else ''}")
print(f"{len(pins_by_net)} nets, {sum(len(p) for p in pins_by_net.values())} pins; {detoured} nets detoured in "
      f"final.odb, {new_detours} of them not in route.odb")
