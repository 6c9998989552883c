"""Compares the port timing arcs of two Liberty timing models of the block, a reference and a candidate.

usage: compare_arcs.py REFERENCE.lib CANDIDATE.lib [--top N]

For each pin it takes the worst value of each kind of arc against the clocks: setup and hold constraints of inputs,
and clock-to-output delays of outputs (the largest entry of the rise and fall tables, in the models' time unit).
It prints, for each port group (the name up to its first underscore), the worst of each kind in both models and the
largest change, then the ports that changed most. It stops with an error on a file that it cannot read, on a model
without arcs, and on a pin or an arc kind that one model has and the other lacks.
"""
import re
import sys

ARC_KINDS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "rising_edge": "clock_to_output",
    "falling_edge": "clock_to_output",
}
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def fail(message):
    sys.exit(f"compare_arcs: {message}")


def tokens(text, path):
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                fail(f"{path}: cannot read at character {position}: {rest[:40]!r}")
            return
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        yield string if string is not None else (punctuation or word)


def parse(path):
    """Returns the top group as (name, args, attributes, children)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    stream = list(tokens(text, path))
    index = 0

    def group_body():
        nonlocal index
        attributes, children = {}, []
        while index < len(stream) and stream[index] != "}":
            name = stream[index]
            index += 1
            if index >= len(stream):
                fail(f"{path}: ends inside {name}")
            if stream[index] == ":":
                index += 1
                value = []
                while index < len(stream) and stream[index] != ";":
                    value.append(stream[index])
                    index += 1
                index += 1
                attributes[name] = " ".join(value).strip('"')
            elif stream[index] == "(":
                index += 1
                args = []
                while index < len(stream) and stream[index] != ")":
                    if stream[index] != ",":
                        args.append(stream[index].strip('"'))
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    sub_attributes, sub_children = group_body()
                    if index >= len(stream) or stream[index] != "}":
                        fail(f"{path}: group {name} is not closed")
                    index += 1
                    children.append((name, args, sub_attributes, sub_children))
                else:
                    if index < len(stream) and stream[index] == ";":
                        index += 1
                    children.append((name, args, {}, []))
            else:
                fail(f"{path}: unexpected {stream[index]!r} after {name}")
        return attributes, children

    attributes, children = group_body()
    libraries = [child for child in children if child[0] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def table_worst(group):
    values = []
    for name, args, attributes, children in group[3]:
        if name == "values":
            for row in args:
                for value in row.split(","):
                    value = value.strip()
                    if value:
                        try:
                            values.append(float(value))
                        except ValueError:
                            fail(f"value {value!r} in {group[0]} is not a number")
    if not values:
        fail(f"table {group[0]} without values")
    return max(values)


def arcs_of(path):
    library = parse(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    pins = {}

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                for name in child[1]:
                    pins[name] = child
            elif child[0] == "bus" or child[0] == "bundle":
                walk(child)

    walk(cells[0])
    arcs = {}
    for name, pin in pins.items():
        for child in pin[3]:
            if child[0] != "timing":
                continue
            kind = ARC_KINDS.get(child[2].get("timing_type", "combinational"))
            if kind is None:
                continue
            worst = [table_worst(table) for table in child[3] if table[0] in TABLES]
            if not worst:
                fail(f"{path}: pin {name} has a {kind} arc without a table")
            key = (name, kind)
            arcs[key] = max(arcs.get(key, float("-inf")), max(worst))
    if not arcs:
        fail(f"{path}: no setup, hold or clock-to-output arc")
    unit = library[2].get("time_unit", "?")
    return arcs, unit


def group_of(pin):
    return pin.split("_")[0] if "_" in pin else pin


def main(argv):
    top = 8
    if "--top" in argv:
        at = argv.index("--top")
        top = int(argv[at + 1])
        argv = argv[:at] + argv[at + 2:]
    if len(argv) != 2:
        fail("usage: compare_arcs.py REFERENCE.lib CANDIDATE.lib [--top N]")
    reference, reference_unit = arcs_of(argv[0])
    candidate, candidate_unit = arcs_of(argv[1])
    if reference_unit != candidate_unit:
        fail(f"time units differ: {reference_unit} against {candidate_unit}")
    only_reference = sorted(set(reference) - set(candidate))
    only_candidate = sorted(set(candidate) - set(reference))
    if only_reference or only_candidate:
        listed = [f"{pin} {kind} only in {argv[0]}" for pin, kind in only_reference[:5]]
        listed += [f"{pin} {kind} only in {argv[1]}" for pin, kind in only_candidate[:5]]
        fail("arcs differ in kind: " + "; ".join(listed))
    print(f"compare_arcs: {len(reference)} arcs on {len({pin for pin, _ in reference})} pins, times in "
          f"{reference_unit}")
    print(f"{'group':10} {'arc':16} {'ports':>5} {'reference':>10} {'candidate':>10} {'largest change':>15}")
    groups = sorted({(group_of(pin), kind) for pin, kind in reference})
    for group, kind in groups:
        keys = [key for key in reference if group_of(key[0]) == group and key[1] == kind]
        change = max((candidate[key] - reference[key] for key in keys), key=abs)
        print(f"{group:10} {kind:16} {len(keys):5} {max(reference[key] for key in keys):10.4f} "
              f"{max(candidate[key] for key in keys):10.4f} {change:+15.4f}")
    ranked = sorted(reference, key=lambda key: -abs(candidate[key] - reference[key]))
    print(f"largest changes:")
    for pin, kind in ranked[:top]:
        print(f"  {pin:24} {kind:16} {reference[(pin, kind)]:10.4f} -> {candidate[(pin, kind)]:10.4f}")


if __name__ == "__main__":
    main(sys.argv[1:])
