#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys

STORE = "fakeram_256x64"
PEER = "fakeram_32x46"
SINE = "fakeram7_256x32"
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIP = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
        if not match:
            continue
        name, text = match.groups()
        if text.startswith("{"):
            values[name] = text.strip("{}").split()
            continue
        if text.startswith("[expr"):
            expression = re.sub(r"\$(\w+)", lambda m: repr(values[m.group(1)]), text[6:-2].strip("{} "))
            values[name] = eval(expression, {"__builtins__": {}}, {})
            continue
        try:
            values[name] = float(text) if re.search(r"[.eE]", text) else int(text)
        except ValueError:
            values[name] = text
    return values


def read_lefs(lef_dir):
    macros = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": set()}
            elif name and words[0] == "SIZE" and macros[name]["size"] is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                macros[name]["pins"].add(words[1])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|ROWS?)\b.*?$", text, re.M):
        key = match.group(1)
        if key in ("ROW", "ROWS"):
            continue
        end = text.find("END " + key, match.end())
        if end < 0:
            raise SystemExit("DEF section %s has no end" % key)
        found[key] = text[match.end():end]
    return found


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    parts = sections(text)
    for key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if key not in parts:
            raise SystemExit("DEF has no %s section" % key)

    components = {}
    for item in statements(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            name, master = item.split()[1:3]
            components[name] = {"master": master, "placed": False}
            continue
        name, master, status, x, y, orient = match.groups()
        components[name] = {"master": master, "placed": True, "status": status,
                            "x": int(x), "y": int(y), "orient": FLIP.get(orient, orient)}

    pins = {}
    for item in statements(parts["PINS"]):
        name = item.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pins[name] = {"net": net.group(1) if net else None, "layer": layer.group(1) if layer else None,
                      "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
                      "use": use.group(1) if use else "SIGNAL"}

    nets = {}
    for item in statements(parts["NETS"]):
        name = item.split()[1]
        head = item.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", item))
        nets[name] = {"pins": connections, "layers": layers}

    vias = read_vias(parts.get("VIAS", ""))
    shapes = special_shapes(parts["SPECIALNETS"], vias)
    blockages = [(layer, [int(v) for v in box]) for layer, *box in re.findall(
        r"LAYER\s+(\S+)\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        parts.get("BLOCKAGES", ""))]
    return {"units": units, "die": die, "components": components, "pins": pins,
            "nets": nets, "shapes": shapes, "blockages": blockages}


def read_vias(body):
    vias = {}
    for item in statements(body):
        name = item.split()[1]
        rects = collections.defaultdict(list)
        for layer, *box in re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            rects[layer].append([int(v) for v in box])
        rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        if rule:
            bottom, cut, top = rule.groups()
            cut_w, cut_h = [int(v) for v in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", item).groups()]
            space_x, space_y = [int(v) for v in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", item).groups()]
            enclosure = [int(v) for v in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item).groups()]
            rows, columns = [int(v) for v in re.search(r"ROWCOL\s+(\d+)\s+(\d+)", item).groups()] \
                if "ROWCOL" in item else (1, 1)
            width = columns * cut_w + (columns - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            offset = [int(v) for v in re.search(r"OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item).groups()] \
                if "OFFSET" in item else [0, 0, 0, 0]
            for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                          (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                rects[layer].append([-width // 2 - ex + ox, -height // 2 - ey + oy,
                                     width // 2 + ex + ox, height // 2 + ey + oy])
        vias[name] = rects
    return vias


def special_shapes(body, vias):
    """Every M7 rectangle of the supply nets: wires and via pads."""
    shapes = []
    for item in statements(body):
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", item)[1:]:
            words = segment.split()
            if len(words) < 2:
                continue
            layer, width = words[0], words[1]
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", segment)]
            via = words[-1] if words[-1] in vias else None
            if via:
                x, y = points[-1]
                for via_layer, boxes in vias[via].items():
                    for box in boxes:
                        shapes.append((via_layer, [x + box[0], y + box[1], x + box[2], y + box[3]]))
            elif len(points) >= 2 and width.isdigit():
                half = int(width) // 2
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                shapes.append((layer, [min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half]))
    return shapes


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan rules on a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--target", type=float, help="utilization target in place of the settings' (final revision)")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="placed layouts are held to the target less the growth to routing")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = read_lefs(args.lef_dir)
    design = read_def(args.def_path)
    failures = Failures()
    dbu = design["units"]
    um = lambda value: value / dbu

    # UTILIZATION
    core = [settings["core_x0"], settings["core_y0"], settings["core_x1"], settings["core_y1"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    cells = 0
    boxes = {}
    for name, component in design["components"].items():
        lef = lefs.get(component["master"])
        if not failures.check(lef is not None, "no LEF for %s" % component["master"]):
            continue
        failures.check(component["placed"], "%s is not placed" % name)
        width, height = lef["size"]
        if component["placed"] and component["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        if component["placed"]:
            x, y = um(component["x"]), um(component["y"])
            boxes[name] = (x, y, x + width, y + height)
        if lef["class"].startswith("BLOCK"):
            macro_area += width * height
        elif not NOT_LOGIC.match(component["master"]) and "WELLTAP" not in lef["class"] \
                and "ENDCAP" not in lef["class"]:
            cell_area += width * height
            cells += 1
    utilization = cell_area / (core_area - macro_area)
    target = settings["target_utilization"] if args.target is None else args.target
    if args.stage == "placed":
        target -= settings["placed_growth"]
    low = target - settings["utilization_under"]
    high = target + settings["utilization_over"]
    print("core %.2f x %.2f um, macros %.1f um2, standard cells %d with %.1f um2" %
          (core[2] - core[0], core[3] - core[1], macro_area, cells, cell_area))
    print("utilization %.1f%% (%s, %.1f%% to %.1f%%)" % (100 * utilization, args.stage, 100 * low, 100 * high))
    failures.check(low <= utilization <= high,
                   "utilization %.1f%% outside %.1f%% to %.1f%% when %s" % (100 * utilization, 100 * low, 100 * high, args.stage))

    # MACROS
    macros = {name: c for name, c in design["components"].items()
              if lefs.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    counts = collections.Counter(c["master"] for c in macros.values())
    failures.check(counts == {STORE: 18, PEER: 2, SINE: 1}, "macro count %s" % dict(counts))
    channel = settings["channel_width"]
    tolerance = 0.001
    rows = {"north": [], "south": []}
    for name, macro in macros.items():
        if not macro["placed"]:
            continue
        x0, y0, x1, y1 = boxes[name]
        failures.check(x0 >= core[0] - tolerance and x1 <= core[2] + tolerance and
                       y0 >= core[1] - tolerance and y1 <= core[3] + tolerance, "%s leaves the core" % name)
        if macro["master"] == STORE:
            if abs(y1 - core[3]) < tolerance:
                rows["north"].append((x0, name))
            elif abs(y0 - core[1]) < tolerance:
                rows["south"].append((x0, name))
            else:
                failures.check(False, "%s is flush with neither core edge" % name)
        else:
            failures.check(macro["orient"] == "MY", "%s is %s, its pins do not face east" % (name, macro["orient"]))
            band_low = core[1] + lefs[STORE]["size"][1]
            band_high = core[3] - lefs[STORE]["size"][1]
            failures.check(y0 >= band_low and y1 <= band_high and x1 < (core[0] + core[2]) / 2,
                           "%s is not at the west end of the central band" % name)

    for row, expected in (("north", ("R0", "MY")), ("south", ("MX", "R180"))):
        members = sorted(rows[row])
        failures.check(len(members) == 9, "%s row holds %d store macros" % (row, len(members)))
        orients = [macros[name]["orient"] for _, name in members]
        wanted = [expected[i % 2] for i in range(len(members))]
        failures.check(orients == wanted, "%s row orientations %s, expected %s" % (row, orients, wanted))
        print("%s row: %s" % (row, " ".join(orients)))
        # Every pin edge needs a free channel in front of it
        edges = [core[0]] + [value for _, name in members for value in (boxes[name][0], boxes[name][2])] + [core[2]]
        for index, (_, name) in enumerate(members):
            x0, _, x1, _ = boxes[name]
            if macros[name]["orient"] in ("R0", "MX"):
                gap = x0 - edges[2 * index]
            else:
                gap = edges[2 * index + 3] - x1
            failures.check(gap >= channel - tolerance, "%s faces a channel of %.2f um" % (name, gap))

    # Halo: no standard cell inside a macro's keep-out
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    keep_outs = [(boxes[n][0] - halo_x, boxes[n][1] - halo_y, boxes[n][2] + halo_x, boxes[n][3] + halo_y, n)
                 for n in macros if n in boxes]
    intruders = []
    for name, box in boxes.items():
        if name in macros:
            continue
        for kx0, ky0, kx1, ky1, macro in keep_outs:
            if box[0] < kx1 - tolerance and box[2] > kx0 + tolerance and \
                    box[1] < ky1 - tolerance and box[3] > ky0 + tolerance:
                intruders.append("%s in the halo of %s" % (name, macro))
    failures.check(not intruders, "%d cells in macro halos, such as %s" % (len(intruders), intruders[:3]))

    # PINS
    die = [um(v) for v in design["die"]]
    sides = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not failures.check(pin["x"] is not None, "pin %s is not placed" % name):
            continue
        x, y = um(pin["x"]), um(pin["y"])
        side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                   (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        wanted = "west" if name.startswith("in_") else "east" if name.startswith("out_") else "north"
        failures.check(side == wanted, "pin %s is on the %s edge, not %s" % (name, side, wanted))
        sides[side].append((x, y, name))
        layer = pin["layer"]
        failures.check(layer in LAYER_ORDER and LAYER_ORDER.index(layer) <= LAYER_ORDER.index(settings["max_routing_layer"]),
                       "signal pin %s on %s" % (name, layer))
    for side, members in sides.items():
        along = 0 if side in ("north", "south") else 1
        buses = collections.defaultdict(list)
        for member in members:
            base, bit = bus_key(member[2])
            if bit is not None:
                buses[base].append((bit, member[along]))
        for base, bits in buses.items():
            positions = [position for _, position in sorted(bits)]
            ordered = positions == sorted(positions) or positions == sorted(positions, reverse=True)
            failures.check(ordered, "bus %s is out of bit order on the %s edge" % (base, side))
    print("pins: %s" % ", ".join("%s %d" % (side, len(m)) for side, m in sorted(sides.items())))

    # SCAN CHAINS
    net_of = {}
    loads = collections.defaultdict(list)
    for net_name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = net_name
            loads[net_name].append((inst, pin))
    scan_flops = {name for name, c in design["components"].items()
                  if {"SI", "SE", "QN"} <= lefs.get(c["master"], {"pins": set()})["pins"]}

    def next_links(net_name):
        """Scan inputs and scan outputs reached from a net through buffers."""
        found, seen, queue = [], set(), [net_name]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif inst in scan_flops and pin == "SI":
                    found.append((inst, pin))
                elif BUFFER.match(design["components"].get(inst, {}).get("master", "")):
                    output = net_of.get((inst, "Y"))
                    if output and pin == "A":
                        queue.append(output)
        return found

    chained = set()
    lengths = []
    for n in range(settings["scan_chains"]):
        port = "scan_in[%d]" % n
        net_name = design["pins"].get(port, {}).get("net")
        if not failures.check(net_name in design["nets"], "%s drives no net" % port):
            continue
        length, end = 0, None
        while True:
            links = next_links(net_name)
            if not failures.check(len(links) == 1, "chain %d: %d links after %d flops" % (n, len(links), length)):
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if not failures.check(inst not in chained, "chain %d loops at %s" % (n, inst)):
                break
            chained.add(inst)
            length += 1
            net_name = net_of.get((inst, "QN"))
            if not failures.check(net_name is not None, "chain %d: %s has no QN net" % (n, inst)):
                break
        failures.check(end == "scan_out[%d]" % n, "chain %d ends at %s" % (n, end))
        lengths.append(length)
    print("scan chains: %s" % " ".join(str(v) for v in lengths))
    failures.check(lengths and max(lengths) - min(lengths) <= 1, "chains unbalanced: %s" % lengths)
    failures.check(chained == scan_flops, "%d scan flops on no chain" % len(scan_flops - chained))
    plain = [n for n, c in design["components"].items() if re.match(r"^DFF", c["master"])]
    failures.check(not plain, "%d flip-flops without scan, such as %s" % (len(plain), plain[:3]))

    # ROUTING LAYERS
    top = settings["max_routing_layer"]
    failures.check(LAYER_ORDER.index(top) <= LAYER_ORDER.index("M7"), "signal routing reaches %s" % top)
    high = [name for name, net in design["nets"].items()
            if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7") for layer in net["layers"] if layer in LAYER_ORDER)]
    failures.check(not high, "%d signal nets routed above M7, such as %s" % (len(high), high[:3]))

    # RESERVED M7 TRACKS
    # A shape must keep the minimum spacing to a minimum-width wire on each
    # reserved track.
    pitch = round(settings["m7_track_pitch"] * dbu)
    offset = round(settings["m7_track_offset"] * dbu)
    period = pitch * settings["m7_reserve_every"]
    first = offset + settings["m7_reserve_phase"] * pitch
    keep = round(settings["m7_min_width"] * dbu / 2) + round(settings["m7_min_width"] * dbu)
    m7_shapes = [box for layer, box in design["shapes"] if layer == "M7"]
    m7_shapes += [box for layer, box in design["blockages"] if layer == "M7" and box[2] - box[0] > 2 * keep]
    blocked = []
    for box in m7_shapes:
        low = math.ceil((box[0] - keep - first) / period)
        high = math.floor((box[2] + keep - first) / period)
        for track in range(low, high + 1):
            centre = first + track * period
            if box[0] < centre + keep and box[2] > centre - keep:
                blocked.append((um(centre), [um(v) for v in box]))
    reserved_blockages = sum(1 for layer, box in design["blockages"] if layer == "M7")
    print("M7: %d supply shapes, %d reserved-track blockages" % (len(m7_shapes), reserved_blockages))
    failures.check(reserved_blockages >= (die[2] - die[0]) / um(period) - 1,
                   "only %d reserved M7 tracks are blocked" % reserved_blockages)
    failures.check(not blocked, "%d M7 shapes crowd a reserved track, such as %s" % (len(blocked), blocked[:2]))

    if failures.items:
        for item in failures.items:
            print("FAIL " + item)
        print("floorplan check: %d failures" % len(failures.items))
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
