#!/usr/bin/env python3
import argparse
import sys
from collections import Counter, defaultdict

TOLERANCE = 0.005
results = []


def report(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def parse(path):
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": None, "size": None, "pins": {}, "obs": defaultdict(list)}
                macros[words[1]] = macro
                pin = section = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and section is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [word for word in words[1:] if word != ";"]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                try:
                    rect = tuple(float(value) for value in numbers[:4])
                    if len(rect) != 4:
                        raise ValueError
                except ValueError:
                    report(False, "lef parse", f"line {number} not understood: {line.strip()}")
                    continue
                if section == "obs":
                    macro["obs"][layer].append(rect)
                elif pin is not None:
                    pin["rects"].append((layer, rect))
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
                section = None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
    return macros


def edges_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if abs(x0) < TOLERANCE:
        edges.append("west")
    if abs(x1 - width) < TOLERANCE:
        edges.append("east")
    if abs(y0) < TOLERANCE:
        edges.append("south")
    if abs(y1 - height) < TOLERANCE:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--ports", required=True, help="file of 'port NAME DIRECTION' lines from the netlist")
    parser.add_argument("--outline", nargs=2, type=float, required=True)
    parser.add_argument("--supply", action="append", default=[], help="NAME:USE, for example VDD:POWER")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        macros = parse(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        report(False, "lef read", str(error))
        return 1
    macro = macros.get("dunlin_fxu")
    if macro is None:
        report(False, "lef macro", f"no MACRO dunlin_fxu in {arguments.lef} (found {', '.join(macros) or 'none'})")
        return 1
    width, height = arguments.outline

    # OUTLINE
    size = macro["size"]
    report(macro["class"] == "BLOCK", "lef class", f"CLASS {macro['class']}")
    report(size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
           "lef size", f"SIZE {size[0]} BY {size[1]}, outline {width} BY {height}" if size else "no SIZE")

    # SIGNAL PINS
    ports = {}
    with open(arguments.ports) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 3 and words[0] == "port":
                ports[words[1]] = words[2]
    if not ports:
        report(False, "lef pins", f"no port list in {arguments.ports}")
    else:
        supplies = dict(item.split(":") for item in arguments.supply)
        missing = [name for name in ports if name not in macro["pins"]]
        extra = [name for name in macro["pins"] if name not in ports and name not in supplies]
        direction = {"input": "INPUT", "output": "OUTPUT", "bidirect": "INOUT"}
        wrong = [name for name, kind in ports.items()
                 if name in macro["pins"] and macro["pins"][name]["direction"] != direction.get(kind, kind)]
        shapeless = [name for name in ports if name in macro["pins"] and not macro["pins"][name]["rects"]]
        inside = [name for name in ports if name in macro["pins"] and macro["pins"][name]["rects"]
                  and not any(edges_of(rect, width, height) for _, rect in macro["pins"][name]["rects"])]
        per_edge = Counter()
        for name in ports:
            if name in macro["pins"] and macro["pins"][name]["rects"]:
                layer, rect = macro["pins"][name]["rects"][0]
                for edge in edges_of(rect, width, height)[:1]:
                    per_edge[edge, layer] += 1
        detail = ", ".join(f"{edge} {count} on {layer}" for (edge, layer), count in sorted(per_edge.items()))
        report(not missing and not extra, "lef pins",
               f"{len(ports) - len(missing)} of {len(ports)} ports" +
               (f"; missing {' '.join(missing[:5])}" if missing else "") +
               (f"; not in the netlist {' '.join(extra[:5])}" if extra else ""))
        report(not wrong, "lef directions",
               "as in the netlist" if not wrong else f"{len(wrong)} differ, first {wrong[0]}")
        report(not shapeless and not inside, "lef pin shapes",
               f"every pin on the outline ({detail})" if not shapeless and not inside else
               f"{len(shapeless)} without a shape, {len(inside)} off the outline, first {(shapeless + inside)[0]}")

    # SUPPLY PINS
    for item in arguments.supply:
        name, use = item.split(":")
        pin = macro["pins"].get(name)
        if pin is None:
            report(False, f"lef supply {name}", "no PIN")
            continue
        ends = defaultdict(set)
        for layer, rect in pin["rects"]:
            if layer != arguments.supply_layer:
                continue
            for edge in edges_of(rect, width, height):
                ends[edge].add((round(rect[0], 3), round(rect[2], 3)))
        good = pin["use"] == use and ends["north"] and ends["south"]
        report(bool(good), f"lef supply {name}",
               f"USE {pin['use']}, {len(ends['north'])} {arguments.supply_layer} ends on the north edge and "
               f"{len(ends['south'])} on the south edge")

    # OBSTRUCTIONS
    # Every routing layer of the block is covered over the whole outline, so
    # the chip routes around the block and never over it.
    for layer in arguments.obstruct:
        rects = macro["obs"].get(layer, [])
        whole = any(x0 <= TOLERANCE and y0 <= TOLERANCE and x1 >= width - TOLERANCE and y1 >= height - TOLERANCE
                    for x0, y0, x1, y1 in rects)
        report(whole, f"lef obs {layer}",
               "covers the outline" if whole else
               (f"{len(rects)} rectangles, none covering the outline" if rects else "no OBS on this layer"))
    others = sorted(set(macro["obs"]) - set(arguments.obstruct))
    print(f"lef obs on other layers: {' '.join(others) or 'none'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
