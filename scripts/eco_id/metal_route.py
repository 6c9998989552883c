"""usage: openroad -python metal_route.py apply  --odb START.odb --edit EDIT.json --out EDITED.odb --def EDITED.def
                                                --changed CHANGED.json
       openroad -python metal_route.py route  --lef LEF... --def EDITED.def --odb EDITED.odb --changed CHANGED.json
                                                --drc DRC.rpt --threads N [--nearby CHECK.json] --out ROUTED.odb
       openroad -python metal_route.py splice --odb EDITED.odb --routed ROUTED.odb --changed CHANGED.json
                                                --out RESULT.odb
       openroad -python metal_route.py check  --changed CHANGED.json --drc RULE_CHECK.rpt --baseline UNCHANGED.rpt
                                                --out CHECK.json

The ID revision's metal-only stage. apply reconnects placed cells as the edit says and takes the wires off the nets
whose pins changed. route loads that database from its DEF in a scratch session, turns every other net into
special wiring, which the routers keep and route around, and routes the changed nets alone. splice copies the new
wires of the changed nets, and of any other net that the router changed, into the edited database, so that every
other wire stays as it was. The router does not hold new wires to the corner spacing of special wiring, so check
reads the router's rule check of the spliced database (rule_check.tcl), leaves out the markers that the same check
finds in the unchanged database, and names the nets that a remaining marker finds against a new wire. Those keep
their own wires as signal nets in the next route, where the router sees them.
"""

import argparse
import json
import re
import sys

import odb


def instance(block, name):
    found = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        raise SystemExit(f"metal_route: no instance {name}")
    return found


# APPLY

def apply(arguments):
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    with open(arguments.edit) as handle:
        edit = json.load(handle)
    changed = set()
    for name in edit["new_nets"]:
        if block.findNet(name) is not None:
            raise SystemExit(f"metal_route: net {name} is already in the database")
        odb.dbNet_create(block, name)
    # A spare is dont_touch until it is used, as the 1.0 ECO left its own.
    for name in edit["spares"]:
        instance(block, name).setDoNotTouch(False)
    for instance_name, pin, net_name in edit["connect"]:
        iterm = instance(block, instance_name).findITerm(pin)
        if iterm is None:
            raise SystemExit(f"metal_route: {instance_name} has no pin {pin}")
        old = iterm.getNet()
        if old is not None:
            changed.add(old.getName())
            old.setDoNotTouch(False)
            iterm.disconnect()
        net = block.findNet(net_name)
        if net is None:
            raise SystemExit(f"metal_route: no net {net_name}")
        iterm.connect(net)
        changed.add(net_name)
    routed = []
    for name in sorted(changed):
        net = block.findNet(name)
        if net.isSpecial():
            raise SystemExit(f"metal_route: the edit changes the special net {name}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        pins = net.getITermCount() + net.getBTermCount()
        if pins > 1:
            routed.append(name)
        print(f"changed net {name}: {pins} pins{'' if pins > 1 else ', nothing to route'}")
    odb.write_db(database, arguments.out)
    odb.write_def(block, arguments.def_path)
    with open(arguments.changed, "w") as handle:
        json.dump({"changed": sorted(changed), "route": routed}, handle, indent=2)
        handle.write("\n")


# ROUTE

def hold_as_special(block, keep):
    """Copies each routed net's wire shapes into special wiring and makes the net special."""
    held = 0
    shapes = 0
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getName() in keep:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    return held, shapes


def wire_boxes(net):
    """(layer, box) of each segment and via of a net's wire, vias on their bottom and top layers."""
    boxes = []
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                boxes += [(via.getBottomLayer().getName(), box), (via.getTopLayer().getName(), box)]
            else:
                boxes.append((shape.getTechLayer().getName(), box))
    return boxes


def route(arguments):
    from openroad import Design, Tech

    tech = Tech()
    for path in arguments.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(arguments.def_path)
    block = design.getBlock()
    with open(arguments.changed) as handle:
        changed = json.load(handle)
    routed = changed["route"]
    near = []
    if arguments.nearby:
        with open(arguments.nearby) as handle:
            near = json.load(handle)["nearby"]
    held, shapes = hold_as_special(block, set(routed) | set(near))
    print(f"held {held} nets as special wiring ({shapes} shapes); routing {len(routed)} nets: {' '.join(routed)};"
          f" {len(near)} nearby nets keep their wires as signal nets")
    for name in routed + near:
        net = block.findNet(name)
        if net is None or net.isSpecial():
            raise SystemExit(f"metal_route: net {name} is not a signal net of the scratch database")
    design.evalTclString(f"set_thread_count {arguments.threads}")
    design.evalTclString("set_routing_layers -signal M2-M7")
    design.evalTclString("global_route -verbose")
    design.evalTclString(f"detailed_route -output_drc {arguments.drc} -droute_end_iter 64 -verbose 1")
    with open(arguments.drc) as handle:
        markers = handle.read().count("violation type:")
    print(f"detailed route: {markers} markers")
    if markers:
        raise SystemExit(f"metal_route: the changed nets route with {markers} markers, see {arguments.drc}")

    # Nearby nets whose wires the router changed are spliced too.
    original = odb.dbDatabase.create()
    odb.read_db(original, arguments.odb)
    original_block = original.getChip().getBlock()
    moved = []
    for name in near:
        wire = block.findNet(name).getWire()
        if wire is None:
            raise SystemExit(f"metal_route: the router left the nearby net {name} without a wire")
        if wire_codes(wire) != wire_codes(original_block.findNet(name).getWire()):
            moved.append(name)
    print(f"nearby nets rerouted: {len(moved)} {' '.join(moved)}")
    changed["rerouted_nearby"] = moved
    changed["splice"] = sorted(set(routed) | set(moved))
    with open(arguments.changed, "w") as handle:
        json.dump(changed, handle, indent=2)
        handle.write("\n")
    odb.write_db(block.getDb(), arguments.out)


# SPLICE

def wire_codes(wire):
    """The wire's codes, with layers, vias and pins by name and points by place."""
    codes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return codes
        entry = [code]
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            entry += [decoder.getLayer().getName(), decoder.getWireType()]
        if code in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            entry.append(decoder.getJunctionValue())
        elif code == odb.dbWireDecoder.POINT:
            entry += list(decoder.getPoint())
        elif code == odb.dbWireDecoder.POINT_EXT:
            entry += list(decoder.getPoint_ext())
        elif code == odb.dbWireDecoder.TECH_VIA:
            entry.append(decoder.getTechVia().getName())
        elif code == odb.dbWireDecoder.VIA:
            entry.append(decoder.getVia().getName())
        elif code in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise SystemExit("metal_route: a routed wire refers to a pin, which a copy between databases loses")
        codes.append(tuple(entry))


def copy_wire(source_net, target_net):
    """Copies the scratch wire's encoding onto the target net. Layers and vias are stored by number, so the copy
    is decoded again and must name the same layers and vias at the same points as the source."""
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    wire = odb.dbWire_create(target_net)
    wire.append(source_net.getWire())
    if wire_codes(wire) != wire_codes(source_net.getWire()):
        raise SystemExit(f"metal_route: the copy of {source_net.getName()} decodes differently from its source")


def splice(arguments):
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, arguments.routed)
    scratch_block = scratch.getChip().getBlock()
    with open(arguments.changed) as handle:
        changed = json.load(handle)
    routed = changed["splice"]
    for name in routed:
        source = scratch_block.findNet(name)
        target = block.findNet(name)
        if source is None or target is None or source.getWire() is None:
            raise SystemExit(f"metal_route: net {name} has no routed wire to copy")
        copy_wire(source, target)
        print(f"copied {name}: {target.getWire().getLength() / block.getDbUnitsPerMicron():.1f} um")

    # The box of the spliced wires, 2 um wider on each side, for the rule check
    boxes = [box for name in routed for _, box in wire_boxes(block.findNet(name))]
    margin = 2 * block.getDbUnitsPerMicron()
    changed["check_box"] = [min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin]
    with open(arguments.changed, "w") as handle:
        json.dump(changed, handle, indent=2)
        handle.write("\n")
    odb.write_db(database, arguments.out)


# CHECK

def read_markers(path):
    """(type, sources, box) of each marker in a rule check report; a line that doesn't parse fails."""
    with open(path) as handle:
        text = handle.read()
    markers = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
    if text.count("violation type:") != len(markers):
        raise SystemExit(f"metal_route: unread lines in the rule check report {path}")
    return markers


def check(arguments):
    """Reads the router's rule check of the spliced database (rule_check.tcl) and of the unchanged database in the
    same box. A marker that involves a spliced net counts unless the unchanged database has the same marker (type,
    nets and box): the rule check finds such markers on the signed-off database too, which sign-off's rule deck
    passed, so the change did not make them. The other nets in the counted markers are written out for the next
    pass."""
    with open(arguments.changed) as handle:
        spliced = set(json.load(handle)["splice"])
    if arguments.baseline is None:
        raise SystemExit("metal_route: check needs --baseline, the rule check of the unchanged database")
    markers = read_markers(arguments.drc)
    baseline = set(read_markers(arguments.baseline))
    involved = []
    known = 0
    others = set()
    for marker in markers:
        kind, sources, where = marker
        nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)}
        if not nets & spliced:
            continue
        if marker in baseline:
            known += 1
            continue
        involved.append(f"{kind}: {' '.join(sorted(nets))} {where}")
        others |= nets - spliced
    if arguments.nearby:
        with open(arguments.nearby) as handle:
            others |= set(json.load(handle)["nearby"])
    print(f"rule check: {len(markers)} markers around the spliced nets ({len(baseline)} in the unchanged database),"
          f" {len(involved)} new on a spliced net, {known} on a spliced net also in the unchanged database")
    for line in involved:
        print(f"  {line}")
    with open(arguments.out, "w") as handle:
        json.dump({"markers": len(involved), "known_markers": known, "nearby": sorted(others)}, handle, indent=2)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("apply", "route", "splice", "check"))
    parser.add_argument("--odb")
    parser.add_argument("--edit")
    parser.add_argument("--out")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--drc")
    parser.add_argument("--routed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--baseline", help="the rule check report of the unchanged database in the same box")
    parser.add_argument("--nearby", help="nets that the rule check found against the new wires, routed with them")
    arguments = parser.parse_args()
    {"apply": apply, "route": route, "splice": splice, "check": check}[arguments.step](arguments)


if __name__ == "__main__":
    main()
