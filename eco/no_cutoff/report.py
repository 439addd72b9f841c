"""Spare cells used and metal changed by the patch on the release 1.3 base.

Reads the DEF of the base's final layout and the DEF of the patched one, as the final
stage writes them, and writes:
  spares.tsv  each spare cell with a pin on another net than in the base: kind, group,
              place, and the distance from its origin to the origins of the cells that it now
              connects with (the drivers of its changed inputs' nets, the loads of its changed
              output's net; tie nets left out), nearest and farthest
  layers.tsv  wire length by layer of the nets whose connections changed, before and after,
              and of the nets whose connections stayed but whose wires changed
  nets.tsv    each changed net with its pins before and after and its wire length

It fails on a missing file, a section that is absent, a routing statement that it cannot
read, or a patch that joins no spare cell.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

# Output pins of the cells that the patch can meet
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def fail(message):
    print(f"eco-report: FAIL {message}")
    sys.exit(1)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"no {name} section")
    return text[start.end():end.start()]


def statements(body):
    """Split a DEF section into its '- name ... ;' statements, as token lists."""
    tokens = TOKEN.findall(body)
    current = None
    result = []
    for token in tokens:
        if token == "-" and current is None:
            current = []
            continue
        if current is None:
            fail(f"token '{token}' outside a statement")
        if token == ";":
            result.append(current)
            current = None
            continue
        current.append(token)
    if current is not None:
        fail("the last statement has no ';'")
    return result


def read_def(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    if not units:
        fail(f"{path}: no UNITS line")
    scale = float(units.group(1))

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        name, master = statement[0], statement[1]
        place = None
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                place = (int(statement[index + 2]) / scale, int(statement[index + 3]) / scale)
        if place is None:
            fail(f"{path}: component {name} has no place")
        components[name] = (master, place)

    nets = {}
    for statement in statements(section(text, "NETS")):
        name = statement[0]
        pins = []
        index = 1
        while index < len(statement) and statement[index] == "(":
            if statement[index + 3] != ")":
                fail(f"{path}: net {name}: unreadable connection")
            pins.append((statement[index + 1], statement[index + 2]))
            index += 4
        lengths = defaultdict(float)
        segments = []
        routing = []
        while index < len(statement):
            token = statement[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                index = read_path(statement, index + 1, lengths, segments, scale, path, name)
                routing.append(token)
                continue
            index += 1
        nets[name] = {"pins": sorted(pins), "lengths": dict(lengths), "segments": segments,
                      "routing": " ".join(statement[len(pins) * 4 + 1:])}
    return components, nets


def read_path(statement, index, lengths, segments, scale, path, name):
    """Read one routed path from its layer name on, adding its segments' lengths."""
    layer = statement[index]
    index += 1
    last = None
    while index < len(statement):
        token = statement[index]
        if token in ("NEW", "+", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            return index
        if token == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{path}: net {name}: unreadable point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            if values[1] == "*":
                if last is None:
                    fail(f"{path}: net {name}: '*' on the first point")
                y = last[1]
            else:
                y = int(values[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                segments.append((layer, last[0] / scale, last[1] / scale, x / scale, y / scale))
            last = (x, y)
            index = close + 1
            continue
        if token == "RECT":
            close = statement.index(")", index)
            index = close + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        # A via name, or a wire width after the layer
        index += 1
    return index


def group_of(name):
    match = re.match(r"^(spare_g\d+)_", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the base's final layout")
    parser.add_argument("--eco", required=True, help="DEF of the patched final layout")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--boxes", help="append the changed nets' wires as boxes for flow/image.py")
    args = parser.parse_args()

    base_components, base_nets = read_def(args.base)
    eco_components, eco_nets = read_def(args.eco)
    print(f"eco-report: {len(base_components)} cells, {len(base_nets)} nets in {args.base}")
    print(f"eco-report: {len(eco_components)} cells, {len(eco_nets)} nets in {args.eco}")

    # Nets whose connections changed, and nets whose connections stayed but whose wires changed
    changed = sorted(name for name in set(base_nets) | set(eco_nets)
                     if name not in base_nets or name not in eco_nets
                     or base_nets[name]["pins"] != eco_nets[name]["pins"])
    rerouted = sorted(name for name in set(base_nets) & set(eco_nets)
                      if name not in changed and base_nets[name]["routing"] != eco_nets[name]["routing"])

    # Spare cells with a pin on another net than in the base, and the nets of those pins
    def pin_nets(nets):
        result = {}
        for name, net in nets.items():
            for inst, pin in net["pins"]:
                result[(inst, pin)] = name
        return result

    base_pins = pin_nets(base_nets)
    eco_pins = pin_nets(eco_nets)
    joined = defaultdict(set)
    for (inst, pin), name in eco_pins.items():
        if group_of(inst) and base_pins.get((inst, pin)) != name:
            joined[inst].add(name)
    for (inst, pin), name in base_pins.items():
        if group_of(inst) and (inst, pin) not in eco_pins:
            fail(f"{inst}/{pin} lost its net")
    ties = {name for name, net in eco_nets.items()
            if any(eco_components.get(inst, ("",))[0].startswith("TIE") for inst, _ in net["pins"])}
    used = sorted(inst for inst in joined if not eco_components[inst][0].startswith("TIE"))
    if not used:
        fail("the patch joins no spare cell")

    # Distance from each spare cell to the cells that it now connects with: the driver of
    # each net that one of its changed inputs joined, and the loads of its changed output
    os.makedirs(args.out, exist_ok=True)
    rows = []
    for inst in used:
        master, (x, y) = eco_components[inst]
        partners = set()
        for (cell, pin), name in eco_pins.items():
            if cell != inst or name not in joined[inst] or name in ties:
                continue
            output = pin in OUTPUT_PINS
            for other, other_pin in eco_nets[name]["pins"]:
                if other in ("PIN", inst):
                    continue
                if output or other_pin in OUTPUT_PINS:
                    partners.add(other)
        distances = sorted(abs(eco_components[other][1][0] - x) + abs(eco_components[other][1][1] - y)
                           for other in partners)
        logic = sum(1 for other in partners if not group_of(other))
        kind = re.sub(r"_ASAP7_75t_.*$", "", master)
        rows.append([inst, kind, group_of(inst), f"{x:.2f}", f"{y:.2f}", str(len(partners)), str(logic),
                     f"{distances[0]:.1f}" if distances else "-", f"{distances[-1]:.1f}" if distances else "-"])
    with open(os.path.join(args.out, "spares.tsv"), "w") as handle:
        handle.write("cell\tkind\tgroup\tx_um\ty_um\tjoined_cells\tlogic_cells\tnearest_um\tfarthest_um\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    kinds = defaultdict(int)
    for row in rows:
        kinds[row[1]] += 1
    groups = sorted({row[2] for row in rows})
    farthest = max(float(row[8]) for row in rows if row[8] != "-")
    print(f"eco-report: {len(rows)} spare cells in {len(groups)} groups: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"eco-report: farthest cell that a spare now connects with: {farthest:.1f} um")

    # Wire length by layer
    layers = sorted({layer for nets in (base_nets, eco_nets) for net in nets.values() for layer in net["lengths"]},
                    key=lambda layer: (len(layer), layer))

    def total(nets, names, layer):
        return sum(nets[name]["lengths"].get(layer, 0.0) for name in names if name in nets)

    with open(os.path.join(args.out, "layers.tsv"), "w") as handle:
        handle.write("layer\tchanged_before_um\tchanged_after_um\trerouted_before_um\trerouted_after_um\n")
        for layer in layers:
            values = [total(base_nets, changed, layer), total(eco_nets, changed, layer),
                      total(base_nets, rerouted, layer), total(eco_nets, rerouted, layer)]
            handle.write(layer + "\t" + "\t".join(f"{value:.1f}" for value in values) + "\n")
            if any(values):
                print(f"eco-report: {layer}: changed nets {values[0]:.1f} -> {values[1]:.1f} um, "
                      f"rerouted nets {values[2]:.1f} -> {values[3]:.1f} um")

    with open(os.path.join(args.out, "nets.tsv"), "w") as handle:
        handle.write("net\tpins_before\tpins_after\tlength_before_um\tlength_after_um\n")
        for name in changed:
            before = base_nets.get(name)
            after = eco_nets.get(name)
            handle.write("\t".join([
                name,
                str(len(before["pins"])) if before else "-",
                str(len(after["pins"])) if after else "-",
                f"{sum(before['lengths'].values()):.1f}" if before else "-",
                f"{sum(after['lengths'].values()):.1f}" if after else "-"]) + "\n")
    if args.boxes:
        count = 0
        with open(args.boxes, "a") as handle:
            for name in changed:
                for layer, x1, y1, x2, y2 in eco_nets.get(name, {}).get("segments", []):
                    handle.write(f"patch_wires {min(x1, x2) - 0.15:.3f} {min(y1, y2) - 0.15:.3f} "
                                 f"{max(x1, x2) + 0.15:.3f} {max(y1, y2) + 0.15:.3f}\n")
                    count += 1
        print(f"eco-report: appended {count} wire boxes to {args.boxes}")

    new = sum(1 for name in changed if name not in base_nets)
    gone = sum(1 for name in changed if name not in eco_nets)
    print(f"eco-report: {len(changed)} nets with changed connections ({new} new, {gone} gone), "
          f"{len(rerouted)} other nets with changed wires")
    print(f"eco-report: wrote spares.tsv, layers.tsv and nets.tsv in {args.out}")


if __name__ == "__main__":
    main()
