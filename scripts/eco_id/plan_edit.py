"""usage: openroad -python plan_edit.py --odb DB.odb --netlist DB.v --liberty LIB... --work DIR --out EDIT.json
                                     --report REPORT.txt [--bit 16]

Plans the ID revision's metal-only change on a routed database: the ID register's read data gains one set bit,
built from nets that the database already has and from placed spare gates, with no cell added, moved or resized.
Every net that the change relies on is found by its function and proved with Yosys, and so is the changed read
data bit.
"""

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import make_patch  # noqa: E402

ADDRESS_BITS = range(2, 12)
INDEX_BITS = range(2, 6)
WINDOW_BITS = range(6, 12)
PORTS = [f"ahb_haddr[{bit}]" for bit in ADDRESS_BITS] + [
    "ahb_hsel", "ahb_hready", "ahb_htrans[1]", "ahb_hwrite", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]",
    "ahb_hresetn"]


# STIMULUS

# Every combination of the AHB inputs that the read data decodes, once each, and random words for registers.
make_patch.WIDTH = 1 << len(PORTS)
MASK = (1 << make_patch.WIDTH) - 1


def port_words():
    words = {}
    for index, port in enumerate(PORTS):
        run = 1 << index
        word = ((1 << run) - 1) << run
        length = 2 * run
        while length < make_patch.WIDTH:
            word |= word << length
            length *= 2
        words[port] = word
    return words


WORDS = port_words()
RANDOM = make_patch.stimulus_source("eco_id")


def stimulus(key):
    if key[0] == "port" and key[1] in WORDS:
        return WORDS[key[1]]
    return RANDOM(key)


# SPECIFICATION

# Functions of the AHB inputs, as Python words and as Verilog over the leaf names of a proof.
def address(bit):
    return WORDS[f"ahb_haddr[{bit}]"]


def all_low(bits):
    word = MASK
    for bit in bits:
        word &= ~address(bit)
    return word & MASK


def read_select():
    access = WORDS["ahb_hsel"] & WORDS["ahb_hready"] & WORDS["ahb_htrans[1]"]
    word_size = ~WORDS["ahb_hsize[2]"] & WORDS["ahb_hsize[1]"] & ~WORDS["ahb_hsize[0]"]
    return access & ~WORDS["ahb_hwrite"] & word_size & MASK


def verilog_all_low(bits, leaf):
    return "(" + " & ".join(f"~{leaf(f'ahb_haddr[{bit}]')}" for bit in bits) + ")"


def verilog_load_select(leaf):
    access = f"{leaf('ahb_hsel')} & {leaf('ahb_hready')} & {leaf('ahb_htrans[1]')}"
    word_size = f"~{leaf('ahb_hsize[2]')} & {leaf('ahb_hsize[1]')} & ~{leaf('ahb_hsize[0]')}"
    return (f"({leaf('ahb_hresetn')} & {access} & ~{leaf('ahb_hwrite')} & {word_size} & "
            f"{verilog_all_low(WINDOW_BITS, leaf)} & {verilog_all_low(INDEX_BITS, leaf)})")


# PROOF

def prove(model, claims, liberty, folder, tag, extra=()):
    """Proves each claim (name, nets, expression) with Yosys's SAT solver. The database's cone of each net is
    instantiated from the Liberty cells, with registers and other leaves as free inputs. An expression is built
    from a leaf namer for ports and the Verilog names of the claim's nets; extra cells (cell, {pin: net}) are
    instantiated as well, with new nets named as they are."""
    leaf_names = {}

    def leaf_name(leaf):
        if leaf[0] == "constant":
            return f"1'b{leaf[1]}"
        if leaf[0] == "undriven":
            return "1'b0"
        return leaf_names.setdefault(leaf, f"leaf_{len(leaf_names)}")

    def port_leaf(port):
        return leaf_name(("port", port))

    names = {}

    def net_name(net):
        if net in model.driver or net.startswith("1'b"):
            leaf = model.leaf(net)
            if leaf is not None:
                return leaf_name(leaf)
        return names.setdefault(net, f"w_{len(names)}")

    lines = []
    nets = sorted({net for claim in claims for net in claim[1]} |
                  {net for _, pins in extra for net in pins.values() if net in model.driver})
    for index, instance in enumerate(sorted(make_patch.cone_cells(model, nets))):
        cell, pins = model.netlist.instances[instance]
        connections = ", ".join(f".{pin}({net_name(model.netlist.resolve(bits[0]))})"
                                for pin, bits in sorted(pins.items()) if bits)
        lines.append(f"  {cell} cell_{index} ({connections});")
    for index, (cell, pins) in enumerate(extra):
        connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} extra_{index} ({connections});")
    for index, (name, claim_nets, expression) in enumerate(claims):
        lines.append(f"  assign claim_{index} = {expression(port_leaf, [net_name(net) for net in claim_nets])};")
    outputs = [f"claim_{index}" for index in range(len(claims))]
    inputs = sorted(leaf_names.values())
    wires = sorted(names.values())
    source = os.path.join(folder, f"{tag}.v")
    with open(source, "w") as handle:
        handle.write(f"module claims ({', '.join(outputs + inputs)});\n")
        handle.write("".join(f"  output {name};\n" for name in outputs))
        handle.write("".join(f"  input {name};\n" for name in inputs))
        if wires:
            handle.write(f"  wire {', '.join(wires)};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    script = os.path.join(folder, f"{tag}.ys")
    log = os.path.join(folder, f"{tag}.log")
    with open(script, "w") as handle:
        for path in liberty:
            if "fakeregfile" not in path and "_SEQ_" not in path:
                handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n")
        handle.write(f"read_verilog {source}\nhierarchy -top claims\nflatten\nopt_clean\n")
        handle.write("sat -verify " + " ".join(f"-prove {name} 1" for name in outputs) + " claims\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    text = open(log).read() if os.path.exists(log) else ""
    if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS!" not in text:
        raise SystemExit(f"plan_edit: the proof {script} failed or did not run, see {log}")


# SEARCH

def signatures(model, nets):
    values = {}
    for net in nets:
        try:
            values[net] = model.value(net)
        except SystemExit:
            continue
    return values


def pick(candidates, place, target):
    return min(candidates, key=lambda net: distance(place(net), target))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True, help="the database's Verilog netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bit", type=int, default=16, help="the ID bit that the revision sets")
    parser.add_argument("--exclude", nargs="*", default=[], help="spares that an earlier plan could not route")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    import odb

    paths = []
    for pattern in arguments.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit(f"plan_edit: no Liberty file matches {pattern}")
        paths += found
    cells = make_patch.read_liberty(paths)
    netlist = make_patch.Netlist(arguments.netlist)
    model = make_patch.Model(netlist, cells, stimulus, {})

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def centre(instance_name):
        # The database escapes the brackets of flattened names.
        instance = block.findInst(instance_name) or block.findInst(
            instance_name.replace("[", "\\[").replace("]", "\\]"))
        if instance is None:
            raise SystemExit(f"plan_edit: {instance_name} is not in the database")
        box = instance.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)

    def driver_place(net):
        source = model.driver.get(net)
        if source is None or source[0] == "port":
            raise SystemExit(f"plan_edit: net {net} has no cell driver")
        return centre(source[0])

    report = []

    # Target bit: the D input of the read data register, driven by a two-input AND.
    register = f"ahb_hrdata[{arguments.bit}]$_DFF_P_"
    if register not in model.registers:
        raise SystemExit(f"plan_edit: no register {register}")
    data_net = model.registers[register]["D"]
    and_instance, and_pin = model.driver[data_net]
    and_cell, and_pins = netlist.instances[and_instance]
    function = cells[and_cell]["outputs"][and_pin].replace(" ", "")
    if function not in ("(A*B)", "A*B"):
        raise SystemExit(f"plan_edit: {register} is driven by {and_cell} ({function}), not by a two-input AND")
    inputs = {pin: netlist.resolve(nets[0]) for pin, nets in and_pins.items() if pin in cells[and_cell]["inputs"]}

    # The load select: the AND input that, with the ID index decoded, is exactly a read of the ID register.
    index_zero = all_low(INDEX_BITS)
    id_read = WORDS["ahb_hresetn"] & read_select() & all_low(WINDOW_BITS) & index_zero
    values = signatures(model, inputs.values())
    selects = [pin for pin, net in inputs.items() if net in values and values[net] & index_zero == id_read]
    if len(selects) != 1:
        raise SystemExit(f"plan_edit: {and_instance} has {len(selects)} inputs that select an ID read, not one")
    select_pin = selects[0]
    data_pin = next(pin for pin in inputs if pin != select_pin)
    select_net, data_input = inputs[select_pin], inputs[data_pin]

    # The ID index from nets already decoded: one net that is two index bits low, and two nets of the others.
    pure = signatures(model, [net for net in model.driver if not net.startswith("1'b")
                              and model.driver[net][0] != "port"])
    pair_nets = {}
    bit_nets = {bit: [] for bit in INDEX_BITS}
    for net, value in pure.items():
        for bit in INDEX_BITS:
            if value == address(bit):
                bit_nets[bit].append(net)
        for first in INDEX_BITS:
            for second in INDEX_BITS:
                if first < second and value == all_low([first, second]):
                    pair_nets.setdefault((first, second), []).append(net)
    register_place = centre(register)
    plans = []
    for (first, second), candidates in sorted(pair_nets.items()):
        rest = [bit for bit in INDEX_BITS if bit not in (first, second)]
        if not all(bit_nets[bit] for bit in rest):
            continue
        pair = pick(candidates, driver_place, register_place)
        others = [pick(bit_nets[bit], driver_place, register_place) for bit in rest]
        plans.append(((first, second), pair, rest, others))
    if not plans:
        raise SystemExit("plan_edit: no decoded pair of index bits with nets for the other two")
    (first, second), pair_net, rest, other_nets = plans[0]

    # Proofs of every net that the change relies on.
    def equals(specification):
        return lambda leaf, names: f"{names[0]} == {specification(leaf)}"
    claims = [
        ("load select", [select_net],
         lambda leaf, names: f"({names[0]} & {verilog_all_low(INDEX_BITS, leaf)}) == {verilog_load_select(leaf)}"),
        (f"haddr[{first}] and haddr[{second}] low", [pair_net],
         equals(lambda leaf: verilog_all_low((first, second), leaf))),
        (f"haddr[{rest[0]}]", [other_nets[0]], equals(lambda leaf: leaf(f"ahb_haddr[{rest[0]}]"))),
        (f"haddr[{rest[1]}]", [other_nets[1]], equals(lambda leaf: leaf(f"ahb_haddr[{rest[1]}]"))),
    ]
    prove(model, claims, paths, arguments.work, "nets")

    # Spares: unused ones have every input on their own tie and nothing on the output.
    spares = {"NOR2": [], "AO22": []}
    for instance in block.getInsts():
        name = instance.getName()
        master = instance.getMaster().getName()
        if not name.startswith("spare_") or name.endswith("_tie") or name in arguments.exclude:
            continue
        kind = re.match(r"([A-Z0-9]+)x", master)
        if not kind or kind.group(1) not in spares:
            continue
        tie = block.findNet(f"{name}_low")
        used = False
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal() and (net is None or tie is None or net.getId() != tie.getId()):
                used = True
            if iterm.isOutputSignal() and net is not None and any(
                    other.getInst().getId() != instance.getId() for other in net.getITerms()):
                used = True
        if not used:
            spares[kind.group(1)].append(name)
    if not spares["NOR2"] or not spares["AO22"]:
        raise SystemExit(f"plan_edit: unused spares: {len(spares['NOR2'])} NOR2, {len(spares['AO22'])} AO22")

    # The pair of spares with the least wire: star estimate of every changed net.
    and_place = centre(and_instance)
    places = {net: driver_place(net) for net in [pair_net, data_input] + other_nets}
    best = None
    for nor in spares["NOR2"]:
        for gate in spares["AO22"]:
            nor_place, gate_place = centre(nor), centre(gate)
            wire = (distance(places[other_nets[0]], nor_place) + distance(places[other_nets[1]], nor_place)
                    + distance(nor_place, gate_place) + distance(places[pair_net], gate_place)
                    + distance(places[data_input], gate_place) + distance(gate_place, and_place))
            if best is None or wire < best[0]:
                best = (wire, nor, gate)
    wire, nor, gate = best

    # Proof of the changed bit: the spares and the AND in place, against the old bit or an ID read.
    nor_master = block.findInst(nor).getMaster().getName()
    gate_master = block.findInst(gate).getMaster().getName()
    changed = [
        (nor_master, {"A": other_nets[0], "B": other_nets[1], "Y": "new_index_low"}),
        (gate_master, {"A1": pair_net, "A2": "new_index_low", "B1": data_input, "B2": data_input,
                       "Y": "new_data"}),
        (and_cell, {select_pin: select_net, data_pin: "new_data", "Y": "new_d"}),
    ]
    prove(model, [("changed bit", ["new_d", data_net],
                   lambda leaf, names: f"{names[0]} == ({names[1]} | {verilog_load_select(leaf)})")],
          paths, arguments.work, "changed_bit", changed)

    # Registers' centre, for the distances in the report.
    points = [centre(instance.getName()) for instance in block.getInsts()
              if re.match(r"(ahb_hrdata|registers\.)", instance.getName().replace("\\", ""))
              and instance.getMaster().getName().startswith("SDFH")]
    registers_centre = (sum(point[0] for point in points) / len(points),
                        sum(point[1] for point in points) / len(points))

    index_net = f"eco_id_index_{rest[0]}_{rest[1]}_low"
    read_net = f"eco_id_hrdata_{arguments.bit}_data"
    edit = {
        "bit": arguments.bit,
        "register": register,
        "connect": [
            [nor, "A", other_nets[0]], [nor, "B", other_nets[1]], [nor, "Y", index_net],
            [gate, "A1", pair_net], [gate, "A2", index_net], [gate, "B1", data_input], [gate, "B2", data_input],
            [gate, "Y", read_net], [and_instance, data_pin, read_net],
        ],
        "new_nets": [index_net, read_net],
        "spares": [nor, gate],
    }
    with open(arguments.out, "w") as handle:
        json.dump(edit, handle, indent=2)
        handle.write("\n")

    def where(instance_name):
        x, y = centre(instance_name)
        return f"({x:.1f}, {y:.1f}) um, {distance((x, y), registers_centre):.0f} um from the registers' centre"

    report += [
        f"ID revision edit for {register} (read data bit {arguments.bit})",
        f"registers' centre: ({registers_centre[0]:.1f}, {registers_centre[1]:.1f}) um",
        f"{and_instance} ({and_cell}) drives D: {select_pin} = {select_net} (load select), {data_pin} = {data_input}",
        "proved with Yosys SAT, database cones with registers as free inputs:",
        f"  {select_net} & (haddr[5:2] == 0) == hresetn & read access & in window & haddr[5:2] == 0",
        f"  {pair_net} == ~haddr[{first}] & ~haddr[{second}]",
        f"  {other_nets[0]} == haddr[{rest[0]}], {other_nets[1]} == haddr[{rest[1]}]",
        f"new logic: {index_net} = NOR2({other_nets[0]}, {other_nets[1]});"
        f" {read_net} = AO22({pair_net}, {index_net}, {data_input}, {data_input});"
        f" {and_instance}.{data_pin} = {read_net}",
        f"so D = {select_net} & ({data_input} | haddr[5:2] == 0): the old bit, or 1 on a read of the ID register",
        f"proved with Yosys SAT, with the spares' and {and_cell}'s Liberty functions: new D == old D | ID read",
        f"spare {nor} ({block.findInst(nor).getMaster().getName()}) at {where(nor)}: the unused NOR2 of the pair with"
        f" the least wire",
        f"spare {gate} ({block.findInst(gate).getMaster().getName()}) at {where(gate)}: the unused AO22 of that pair",
        f"estimated wire of the changed nets: {wire:.0f} um (star estimate)",
        f"unused spares before the change: {len(spares['NOR2'])} NOR2, {len(spares['AO22'])} AO22"
        + (f", leaving out {' '.join(arguments.exclude)}" if arguments.exclude else ""),
    ]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
