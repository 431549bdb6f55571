#!/usr/bin/env python3
"""Supply taps and the grid's entry points of a DEF against a reference DEF: the ports of the supply pins, and the
special wiring and vias on the strap layers."""

import argparse
import re
import sys
from collections import Counter

STRAP_LAYERS = ("TopMetal1", "Metal5")
SEGMENT_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SEGMENT_KEYS = {"SHAPE", "STYLE", "MASK"}
SHOWN = 6


class CheckError(Exception):
    pass


def read_sections(path, names):
    """Each wanted section as its list of statements, each statement as its words."""
    sections = {}
    current = None
    declared = {}
    statement = []
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise CheckError(f"DEF {path!r} cannot be read: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    declared[current] = int(words[1])
                    sections[current] = []
                continue
            if words == ["END", current]:
                if statement:
                    raise CheckError(f"{path}: {current} ends inside a statement")
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                sections[current].append(statement)
                statement = []
    if current is not None:
        raise CheckError(f"{path}: section {current} has no end")
    for name in names:
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")
        if len(sections[name]) != declared[name]:
            raise CheckError(f"{path}: {name} declares {declared[name]} and holds {len(sections[name])}")
    return sections


def supply_ports(path, statements):
    """Pin name to its sorted ports (net, layer, box, x, y, orientation) for every pin of USE POWER or GROUND."""
    pins = {}
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: cannot read pin {' '.join(words[:6])!r}")
        text = " ".join(words)
        use = re.search(r"\+ USE (\w+)", text)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        net = re.search(r"\+ NET (\S+)", text)
        ports = []
        for part in re.split(r"\+ PORT\b", text)[1:] or [text]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", part)
            if not layer or not place:
                raise CheckError(f"{path}: supply pin {words[1]} has a port without a layer shape or a place")
            ports.append((net.group(1) if net else words[1], layer.group(1), tuple(int(v) for v in layer.groups()[1:]),
                          int(place.group(1)), int(place.group(2)), place.group(3)))
        pins[words[1]] = sorted(ports)
    return pins


def wiring(path, statements, layers):
    """Counter of the special wiring segments on the given layers, as (net, layer, words) with every point absolute."""
    segments = Counter()
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: cannot read special net {' '.join(words[:6])!r}")
        net = words[1]
        index = 2
        current = None
        while index < len(words):
            word = words[index]
            starts = word == "NEW" or (word in SEGMENT_STARTS and words[index - 1] == "+")
            ends = word == ";" or (word == "+" and index + 1 < len(words) and words[index + 1] not in SEGMENT_KEYS
                                   and words[index + 1] not in SEGMENT_STARTS)
            if (starts or ends) and current:
                if current[0] in layers:
                    segments[(net, current[0], normalize(path, net, current[1:]))] += 1
                current = None
            if starts:
                current = []
            elif current is not None and not (word == "+" and words[index + 1] in SEGMENT_STARTS):
                current.append(word)
            index += 1
    return segments


def normalize(path, net, words):
    """Segment words with '*' in a point replaced by the value of the point before."""
    out = []
    point = None
    index = 0
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                raise CheckError(f"{path}: special net {net} has a point that cannot be read: {' '.join(words[index:close + 1])}")
            x = point[0] if values[0] == "*" else values[0]
            y = point[1] if values[1] == "*" else values[1]
            point = (x, y)
            out += ["(", x, y, *values[2:], ")"]
            index = close + 1
        else:
            out.append(words[index])
            index += 1
    return " ".join(out)


def via_definitions(statements):
    return {words[1]: " ".join(words[2:]) for words in statements if len(words) > 2 and words[0] == "-"}


def used_vias(segments, definitions):
    names = set()
    for _, _, text in segments:
        names.update(word for word in text.split() if word in definitions)
    return names


def describe_port(port):
    net, layer, box, x, y, orient = port
    return f"{net} {layer} ({' '.join(map(str, box))}) at ({x} {y}) {orient}"


def check(def_path, reference_path, layers, results):
    names = ("PINS", "SPECIALNETS", "VIAS")
    final = read_sections(def_path, names)
    reference = read_sections(reference_path, names)

    # Tap pins
    ours = supply_ports(def_path, final["PINS"])
    theirs = supply_ports(reference_path, reference["PINS"])
    if not theirs:
        raise CheckError(f"{reference_path} has no supply pin")
    faults = [f"{name} is missing" for name in sorted(set(theirs) - set(ours))]
    faults += [f"{name} is not in the reference" for name in sorted(set(ours) - set(theirs))]
    for name in sorted(set(ours) & set(theirs)):
        if len(ours[name]) != len(theirs[name]):
            faults.append(f"{name} has {len(ours[name])} ports, the reference {len(theirs[name])}")
            continue
        for number, (port, other) in enumerate(zip(ours[name], theirs[name]), 1):
            if port != other:
                faults.append(f"{name} port {number} is {describe_port(port)}, the reference has {describe_port(other)}")
    for fault in faults[:SHOWN]:
        results.fail(f"tap pins: {fault}")
    results.figure("supply_pins", len(ours))
    results.figure("tap_ports", sum(len(ports) for ports in ours.values()))
    results.figure("tap_ports_differing", len(faults))

    # Strap wiring on the tap layers
    segments = wiring(def_path, final["SPECIALNETS"], layers)
    reference_segments = wiring(reference_path, reference["SPECIALNETS"], layers)
    differing = 0
    for layer in layers:
        mine = Counter({key: count for key, count in segments.items() if key[1] == layer})
        other = Counter({key: count for key, count in reference_segments.items() if key[1] == layer})
        if not other:
            raise CheckError(f"{reference_path} has no special wiring on {layer}")
        missing = other - mine
        extra = mine - other
        differing += sum(missing.values()) + sum(extra.values())
        if missing:
            net, _, text = sorted(missing)[0]
            results.fail(f"straps: {sum(missing.values())} {layer} segments of the reference are missing, such as {net} {text}")
        if extra:
            net, _, text = sorted(extra)[0]
            results.fail(f"straps: {sum(extra.values())} {layer} segments are not in the reference, such as {net} {text}")
        results.figure(f"strap_segments_{layer}", sum(mine.values()))

    # Vias that those segments place
    definitions = via_definitions(final["VIAS"])
    reference_definitions = via_definitions(reference["VIAS"])
    vias = used_vias(segments, definitions) | used_vias(reference_segments, reference_definitions)
    changed = sorted(name for name in vias if definitions.get(name) != reference_definitions.get(name))
    for name in changed[:SHOWN]:
        results.fail(f"vias: {name} is defined differently or only in one DEF")
    results.figure("vias_compared", len(vias))
    results.figure("strap_segments_differing", differing)
    return sum(len(ports) for ports in ours.values()), sum(segments.values())


class Results:
    def __init__(self):
        self.figures = []
        self.failures = []

    def figure(self, name, value):
        self.figures.append((name, value))

    def fail(self, text):
        self.failures.append(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF to check")
    parser.add_argument("--reference", required=True, help="DEF whose taps and straps must be kept")
    parser.add_argument("--layers", nargs="+", default=list(STRAP_LAYERS), help="layers whose special wiring is compared")
    args = parser.parse_args()
    results = Results()
    summary = None
    try:
        summary = check(args.def_file, args.reference, args.layers, results)
    except CheckError as error:
        results.fail(f"check: {error}")
    except Exception as error:
        results.fail(f"check: {type(error).__name__}: {error}")
    for name, value in results.figures:
        print(f"FIGURE {name} {value}")
    for text in results.failures:
        print(f"FAIL {text}")
    if results.failures or summary is None:
        return 1
    ports, segments = summary
    print(f"PASS taps: {ports} tap ports and {segments} segments on {', '.join(args.layers)} as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
