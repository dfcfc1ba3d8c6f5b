#!/usr/bin/env python3
"""What a metal-only ECO changed between two DEF files: cells, nets and layers.

Fails if a cell was added, removed, moved, turned or given another master, or if a wire or via
of a kept layer (the supply mesh) differs.
"""
import argparse
import re
import sys


class DefError(Exception):
    pass


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END " + name, text, re.S | re.M)
        if not match:
            raise DefError(f"{path}: no {name} section")
        found[name] = match.group(1)
    return found


def records(section):
    """Statements starting with '- ' up to their ';'."""
    return [record.strip() for record in re.split(r";\s*\n", section) if record.strip().startswith("-")]


def via_layers(section, routing_layers):
    layers = {}
    for record in records(section):
        name = record.split()[1]
        cuts = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", record)
        if cuts:
            layers[name] = cuts.group(2)
        else:
            rects = [layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", record)
                     if layer not in routing_layers]
            layers[name] = rects[0] if rects else name
    return layers


def components(section):
    placed = {}
    for record in records(section):
        fields = record.split()
        name, master = fields[1], fields[2]
        where = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", record)
        placed[name] = (master, where.groups()[1:] if where else None)
    return placed


def wiring(section, vias):
    """Per net: its connections and its wiring as a set of (layer, statement)."""
    nets = {}
    for record in records(section):
        name = record.split()[1]
        body = record.split("+", 1)
        connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])))
        items = set()
        if len(body) > 1:
            routed = re.sub(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", " NEW ", body[1])
            for statement in routed.split(" NEW "):
                statement = " ".join(statement.split())
                if not statement or statement.startswith(("USE", "SOURCE", "WEIGHT", "SHAPE", "+ USE")):
                    statement = re.sub(r"^\+?\s*(USE|SOURCE|WEIGHT)\s+\S+\s*", "", statement)
                    if not statement:
                        continue
                statement = re.sub(r"\+\s*(USE|SOURCE|WEIGHT)\s+\S+", "", statement).strip()
                if not statement:
                    continue
                layer = statement.split()[0]
                items.add((layer, statement))
                for via in re.findall(r"\)\s+([A-Za-z]\S*)", statement):
                    if via in ("RECT", "MASK", "VIRTUAL"):
                        continue
                    tech = re.match(r"^VIA(\d)\d", via)
                    layer = vias.get(via, f"V{tech.group(1)}" if tech else via)
                    items.add((layer, statement + " #via"))
        nets[name] = (connections, items)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--keep", nargs="*", default=[], help="layers that must not change")
    args = parser.parse_args()
    failures = 0
    try:
        base = sections(args.base)
        eco = sections(args.eco)
    except DefError as error:
        print(f"FAIL: {error}")
        return 1
    routing = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"}
    vias = via_layers(base["VIAS"], routing)
    vias.update(via_layers(eco["VIAS"], routing))

    # cells
    base_cells = components(base["COMPONENTS"])
    eco_cells = components(eco["COMPONENTS"])
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name][1] != eco_cells[name][1])
    print(f"cells: {len(base_cells)} in the base, added {len(added)}, removed {len(removed)}, "
          f"resized {len(resized)}, moved or turned {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"FAIL: cells {label}, such as {names[0]}")
            failures += 1

    # signal nets
    base_nets = wiring(base["NETS"], vias)
    eco_nets = wiring(eco["NETS"], vias)
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    reconnected = []
    rerouted = []
    layers = {}
    for name in sorted(set(base_nets) | set(eco_nets)):
        before = base_nets.get(name, ((), set()))
        after = eco_nets.get(name, ((), set()))
        if before[0] != after[0]:
            reconnected.append(name)
        difference = before[1] ^ after[1]
        if difference:
            rerouted.append(name)
            for layer, _ in difference:
                layers[layer] = layers.get(layer, 0) + 1
    print(f"signal nets: {len(base_nets)} in the base, new {len(new_nets)}, gone {len(gone_nets)}, "
          f"connections changed {len(reconnected)}, wiring changed {len(rerouted)}")
    for name in reconnected:
        print(f"  connections changed: {name}")
    print("layers with changed signal wiring (nets): " +
          (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"))

    # supply nets, layer by layer
    base_supply = wiring(base["SPECIALNETS"], vias)
    eco_supply = wiring(eco["SPECIALNETS"], vias)
    supply_layers = {}
    for name in set(base_supply) | set(eco_supply):
        before = base_supply.get(name, ((), set()))[1]
        after = eco_supply.get(name, ((), set()))[1]
        for layer, _ in before ^ after:
            supply_layers[layer] = supply_layers.get(layer, 0) + 1
    print("layers with changed supply wiring (shapes): " +
          (", ".join(f"{layer} {count}" for layer, count in sorted(supply_layers.items())) or "none"))

    for layer in args.keep:
        if layers.get(layer) or supply_layers.get(layer):
            print(f"FAIL: layer {layer} changed")
            failures += 1
    if failures:
        print(f"eco layers: FAIL ({failures})")
        return 1
    print("eco layers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
