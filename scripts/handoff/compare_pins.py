"""Compares the macro size and every pin (direction, use, layers and shapes) of two abstract LEF views."""
import re
import sys


def pins_of(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_pins: no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes.append((layer, words[0], tuple(round(float(value), 4) for value in words[1:] if value != ";")))
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        sys.exit(f"compare_pins: no PIN in {path}")
    return size.groups(), pins


def main(reference_path, candidate_path):
    reference_size, reference = pins_of(reference_path)
    candidate_size, candidate = pins_of(candidate_path)
    differences = []
    if reference_size != candidate_size:
        differences.append(f"size {' x '.join(reference_size)} against {' x '.join(candidate_size)}")
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            differences.append(f"{name}: missing")
        elif name not in reference:
            differences.append(f"{name}: not in {reference_path}")
        elif reference[name] != candidate[name]:
            differences.append(f"{name}: {reference[name]} against {candidate[name]}")
    shapes = sum(len(pin[2]) for pin in reference.values())
    if differences:
        print("\n".join(differences[:20]))
        print(f"compare_pins: FAIL, {len(differences)} differences between {reference_path} and {candidate_path}")
        return 1
    print(f"compare_pins: {len(reference)} pins with {shapes} shapes and the size {' x '.join(reference_size)} are equal")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pins.py REFERENCE.lef CANDIDATE.lef")
    sys.exit(main(sys.argv[1], sys.argv[2]))
