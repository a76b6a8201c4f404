#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import os
import re
import sys

UNITS = ["u_ingress", "u_cfg", "u_store", "u_peer", "u_datapath", "u_egress", "u_rsrp"]
TOP = "top level"

LEFT_OUT_MASTER = re.compile(r"^(TAPCELL|TIEHI|TIELO|DECAP|FILLER)")
LEFT_OUT_NAME = re.compile(r"^PHY_EDGE_ROW")
SCAN_PINS = ("SI", "SE")

# Cells added by the flow, by the prefix of their names
HOLD = re.compile(r"^hold")
ADDED = [
    ("clock", re.compile(r"^(clkbuf|clknet)")),
    ("hold", HOLD),
    ("rebuffer", re.compile(r"^rebuffer")),
    ("remap", re.compile(r"^remap")),
    ("load_slew", re.compile(r"^load_slew")),
    ("port_buffer", re.compile(r"^port_buffer")),
]

# Rows that count changed cells rather than cells of their own
CHANGES = ("scan", "resized")

# A chain that feeds several kinds of pin counts once, under the first of these.
HOLD_PRIORITY = ["macro", "scan", "register", "port", "logic"]
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")

GROUPS = [
    ("Synthesized logic by unit (flip-flops unscanned)", None),
    ("Scan", [("scan", "scan flip-flops, over the plain flop")]),
    ("Clock tree", [("clock", "tree buffers (clkbuf, clknet)")]),
    ("Spare cells", [("spare", "spare groups, tie cells included (spare)")]),
    ("Hold buffers, by what their chain feeds", [
        ("hold:macro", "macro inputs"),
        ("hold:scan", "scan inputs (SI, SE)"),
        ("hold:register", "register and clock-gate inputs"),
        ("hold:logic", "other logic"),
        ("hold:port", "output ports"),
    ]),
    ("Repairs", [
        ("rebuffer", "setup repair buffers (rebuffer)"),
        ("remap", "remapped logic (remap)"),
        ("removed", "synthesized cells taken out"),
        ("load_slew", "slew and load buffers (load_slew)"),
        ("port_buffer", "port buffers (port_buffer)"),
        ("resized", "resizing of synthesized cells"),
        ("other", "other cells added by the flow"),
    ]),
]


def fail(message):
    sys.exit("area classes: " + message)


# LEF
def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        fail("no LEF files in %s" % lef_dir)
    masters = {}
    sites = {}
    for path in paths:
        kind = name = pin = None
        properties = False
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
                kind, name = words[0], words[1]
                entry = {"size": None, "class": "", "pins": {}}
            elif kind and words[0] == "SIZE" and entry["size"] is None:
                try:
                    entry["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail("%s:%d: can't read SIZE" % (path, number))
            elif kind == "MACRO" and words[0] == "CLASS" and not entry["class"] and pin is None:
                entry["class"] = words[1].rstrip(";")
            elif kind == "MACRO" and words[0] == "PIN":
                pin = words[1]
                entry["pins"][pin] = {"direction": "", "clock": False}
            elif pin and words[0] == "DIRECTION":
                entry["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE" and words[1] == "CLOCK":
                entry["pins"][pin]["clock"] = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if entry["size"] is None:
                    fail("%s: %s has no SIZE" % (path, name))
                table = masters if kind == "MACRO" else sites
                if name in table and table[name]["size"] != entry["size"]:
                    fail("%s: %s again with another size" % (path, name))
                table.setdefault(name, entry)
                kind = name = pin = None
    for entry in masters.values():
        width, height = entry["size"]
        entry["area"] = width * height
        entry["block"] = entry["class"] == "BLOCK"
        entry["sequential"] = entry["block"] or any(pin["clock"] for pin in entry["pins"].values())
    return masters, sites


def master_of(masters, name, where):
    if name not in masters:
        fail("cell master %s (%s) is in none of the LEFs" % (name, where))
    return masters[name]


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 4096))
        tail = handle.read().decode(errors="replace").split()
    if tail[-2:] != ["END", "DESIGN"]:
        fail("%s does not end with END DESIGN (truncated?)" % path)

    units = None
    rows = []
    components = {}
    expected = None
    statement = ""
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if expected is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["ROW"]:
                    match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$",
                                     " ".join(words))
                    if not match:
                        fail("%s:%d: can't parse the row" % (path, number))
                    site, x, y, columns, lines, step_x, step_y = match.groups()
                    rows.append((site, int(x), int(y), int(columns), int(lines), int(step_x), int(step_y)))
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        fail("%s:%d: can't parse the COMPONENTS line" % (path, number))
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    fail("%s:%d: component statement not closed" % (path, start))
                break
            if not words:
                continue
            if not statement:
                start = number
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^;]*)?)\s*;$", statement)
            placed = match and re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+", match.group(3))
            if not match:
                fail("%s:%d: can't parse the component" % (path, start))
            if not placed:
                fail("%s:%d: component %s is not placed" % (path, start, match.group(1)))
            components[unescape(match.group(1))] = match.group(2)
            statement = ""
        else:
            fail("%s: no COMPONENTS section or no END COMPONENTS" % path)
    if len(components) != expected:
        fail("%s: %d components read, the header gives %d" % (path, len(components), expected))
    if units is None or not rows:
        fail("%s: no UNITS or no ROW lines" % path)
    return units, rows, components


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+) |
    (?P<symbol>[()\[\]{},;:.=]) | (?P<bad>.)""", re.X | re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.error(match.start(), "unexpected character %r" % match.group())
            value = match.group()
            if kind == "name" and value.startswith("\\"):
                value = value[1:]
            self.tokens.append((kind, value, match.start()))
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.parse()
        del self.text, self.tokens

    def error(self, offset, message):
        fail("%s:%d: %s" % (self.path, self.text.count("\n", 0, offset) + 1, message))

    def peek(self):
        if self.position >= len(self.tokens):
            self.error(len(self.text), "netlist ends early")
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.error(token[2], "expected %s, found %r" % (value or kind, token[1]))
        self.position += 1
        return token[1]

    def parse(self):
        self.take("module")
        self.take(kind="name")
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, word, offset = self.peek()
            if word == "endmodule":
                self.position += 1
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.position += 1
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error(offset, "assign of unequal widths")
                self.aliases.extend(zip(left, right))
            elif kind == "name":
                self.instance()
            else:
                self.error(offset, "can't parse the statement at %r" % word)
        if self.position != len(self.tokens):
            self.error(self.tokens[self.position][2], "more than one module")

    def declaration(self):
        direction = self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number"))
            self.take(":")
            low = int(self.take(kind="number"))
            self.take("]")
            bits = list(range(high, low - 1, -1) if high >= low else range(high, low + 1))
        while True:
            name = self.take(kind="name")
            if bits is not None:
                self.ranges[name] = bits
            if direction != "wire":
                for bit in ([name] if bits is None else ["%s[%d]" % (name, index) for index in bits]):
                    self.ports[bit] = direction
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        kind, word, offset = self.peek()
        if word == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.position += 1
            return [None]
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.take("[")
            index = int(self.take(kind="number"))
            self.take("]")
            return ["%s[%d]" % (name, index)]
        if name in self.ranges:
            return ["%s[%d]" % (name, index) for index in self.ranges[name]]
        return [name]

    def instance(self):
        master = self.take(kind="name")
        name = self.take(kind="name")
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            pins.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((name, master, pins))


class Graph:
    def __init__(self, netlist, masters):
        self.masters = masters
        self.master = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)

        for name, master, pins in netlist.instances:
            if name in self.master:
                fail("%s: instance %s twice" % (netlist.path, name))
            self.master[name] = master
            cell = master_of(masters, master, name)
            for pin, bits in pins:
                if len(bits) == 1 and pin not in cell["pins"] and pin + "[0]" in cell["pins"]:
                    names = [pin + "[0]"]
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = ["%s[%d]" % (pin, index) for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    entry = cell["pins"].get(pin_bit)
                    if entry is None:
                        fail("%s: pin %s of %s is not in the LEF of %s" % (netlist.path, pin_bit, name, master))
                    if net is None:
                        continue
                    net = root(net)
                    if entry["direction"] == "OUTPUT":
                        self.outputs[name].append(net)
                        self.drivers[net].append(name)
                    else:
                        self.inputs[name].append((pin_bit, net, entry["clock"]))
                        self.loads[net].append((name, pin_bit))
        self.output_ports = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.output_ports[root(port)].append(port)


# UNITS OF THE SYNTHESIZED CELLS
def unit_of_name(name):
    head = name.split(".", 1)[0] if "." in name else None
    return head if head and head.startswith("u_") else TOP


def attribute(graph, units):
    """Unit of every synthesized instance.

    Registers, clock gates and macros go by their hierarchical names. A
    combinational cell goes to the unit with the most endpoints in its
    fan-out cone (data and enable pins of registers, clock gates and macros),
    ties to the first unit in the list. A cell whose fan-out reaches only
    output ports, or nothing, goes the same way by the register and macro
    outputs in its fan-in cone, and to the top level if there are none.
    """
    order = {unit: index for index, unit in enumerate(units)}
    sequential = {name for name, master in graph.master.items() if graph.masters[master]["sequential"]}

    endpoint_units = []
    endpoint_bit = {}
    for name in sorted(sequential):
        for pin, net, clock in graph.inputs[name]:
            if not clock:
                endpoint_bit[(name, pin)] = len(endpoint_units)
                endpoint_units.append(unit_of_name(name))
    port_bits = {}
    for net, ports in graph.output_ports.items():
        for port in ports:
            port_bits.setdefault(net, []).append(len(endpoint_units))
            endpoint_units.append(None)
    masks = collections.defaultdict(int)
    for index, unit in enumerate(endpoint_units):
        if unit is not None:
            masks[unit] |= 1 << index

    def fanout_items(name):
        items = []
        for net in graph.outputs[name]:
            items += port_bits.get(net, [])
            for load, pin in graph.loads[net]:
                items.append(endpoint_bit.get((load, pin)) if load in sequential else load)
        return items

    fanout = cones(graph, sequential, fanout_items, "fan-out")

    startpoint_units = []
    start_bits = collections.defaultdict(list)
    for name in sorted(sequential):
        for net in graph.outputs[name]:
            start_bits[net].append(len(startpoint_units))
            startpoint_units.append(unit_of_name(name))
    start_masks = collections.defaultdict(int)
    for index, unit in enumerate(startpoint_units):
        start_masks[unit] |= 1 << index

    def fanin_items(name):
        items = []
        for pin, net, clock in graph.inputs[name]:
            if net in start_bits:
                items += start_bits[net]
            else:
                items += [driver for driver in graph.drivers[net] if driver not in sequential]
        return items

    fanin = cones(graph, sequential, fanin_items, "fan-in")

    def majority(cone, unit_masks):
        counts = [(-(cone & unit_masks[unit]).bit_count(), order[unit], unit) for unit in unit_masks]
        best = min(counts, default=(0, 0, None))
        return best[2] if best[0] < 0 else None, sum(1 for count in counts if count[0] < 0)

    result = {}
    shared = set()
    by_fanin = set()
    for name in graph.master:
        if name in sequential:
            result[name] = unit_of_name(name)
            continue
        unit, reached = majority(fanout[name], masks)
        if unit is None:
            by_fanin.add(name)
            unit, reached = majority(fanin[name], start_masks)
        if reached > 1:
            shared.add(name)
        result[name] = unit or TOP
    return result, shared, by_fanin


def cones(graph, sequential, successors, what):
    """Bit mask of the endpoints reached from every combinational cell.

    successors(name) gives endpoint bits (int) and further cells (str).
    """
    cone = {}
    for start in graph.master:
        if start in sequential or start in cone:
            continue
        path = {start}
        stack = [(start, [item for item in successors(start) if item is not None], 0)]
        while stack:
            name, items, index = stack[-1]
            while index < len(items) and (not isinstance(items[index], str) or items[index] in cone):
                index += 1
            if index < len(items):
                item = items[index]
                if item in path:
                    fail("combinational loop through %s in the %s cone" % (item, what))
                stack[-1] = (name, items, index + 1)
                path.add(item)
                stack.append((item, [entry for entry in successors(item) if entry is not None], 0))
                continue
            mask = 0
            for item in items:
                mask |= (1 << item) if isinstance(item, int) else cone[item]
            cone[name] = mask
            path.discard(name)
            stack.pop()
    return cone


# HOLD BUFFERS
def hold_ends(graph, is_hold, masters):
    """Kinds of pins at the end of each hold buffer's chain.

    The chain runs on through buffers and inverters of any origin, so a hold
    buffer in front of a repair inverter is counted by what the inverter feeds.
    """
    ends = {}
    for name in graph.master:
        if not is_hold(name):
            continue
        kinds = set()
        seen = {name}
        stack = [name]
        while stack:
            current = stack.pop()
            for net in graph.outputs[current]:
                if net in graph.output_ports:
                    kinds.add("port")
                for load, pin in graph.loads[net]:
                    master = graph.master[load]
                    cell = masters[master]
                    if BUFFER.match(master):
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    elif cell["block"]:
                        kinds.add("macro")
                    elif cell["sequential"] and pin in SCAN_PINS:
                        kinds.add("scan")
                    elif cell["sequential"]:
                        kinds.add("register")
                    else:
                        kinds.add("logic")
        ends[name] = kinds
    return ends


# CLASSES
def classify(args, units):
    masters, sites = read_lefs(args.lef_dir)
    synthesized = Graph(Netlist(args.synth), masters)
    dbu, rows, routed = read_def(args.def_file)
    connected = Graph(Netlist(args.netlist), masters)

    # The routed netlist leaves out the cells with supply pins only.
    for name, master in routed.items():
        signals = [pin for pin in master_of(masters, master, name)["pins"].values() if pin["direction"] != "INOUT"]
        if name in connected.master:
            if connected.master[name] != master:
                fail("%s is %s in the DEF and %s in the routed netlist" % (name, master, connected.master[name]))
        elif signals:
            fail("%s (%s) is in the DEF but not in the routed netlist" % (name, master))
    for name in connected.master:
        if name not in routed:
            fail("%s is in the routed netlist but not in the DEF" % name)

    def left_out(name, master):
        return LEFT_OUT_MASTER.match(master) or LEFT_OUT_NAME.match(name)

    found = {unit_of_name(name) for name in synthesized.master} - set(units) - {TOP}
    units.extend(sorted(found))
    units.append(TOP)
    unit_of, shared, by_fanin = attribute(synthesized, units)
    ends = hold_ends(connected, lambda name: HOLD.match(name) and name not in synthesized.master, masters)

    rows_out = collections.OrderedDict()

    def add(key, count, area):
        entry = rows_out.setdefault(key, [0, 0.0])
        entry[0] += count
        entry[1] += area

    for unit in units:
        rows_out[unit] = [0, 0.0]
    for group, members in GROUPS[1:]:
        for key, label in members:
            rows_out[key] = [0, 0.0]
    left = [0, 0.0]
    shared_area = 0.0
    fanin_area = 0.0
    split_holds = 0
    other_names = collections.Counter()
    synthesized_area = 0.0
    synthesized_count = 0

    # Synthesized cells at their synthesized size
    for name, master in synthesized.master.items():
        cell = masters[master]
        if cell["block"] or left_out(name, master):
            continue
        synthesized_area += cell["area"]
        synthesized_count += 1
        add(unit_of[name], 1, cell["area"])
        if name in shared:
            shared_area += cell["area"]
        if name in by_fanin:
            fanin_area += cell["area"]
        if name not in routed:
            add("removed", -1, -cell["area"])
            continue
        final = masters[routed[name]]
        if final["area"] == cell["area"]:
            continue
        scan = "SI" in final["pins"] and "SI" not in cell["pins"]
        if scan:
            plain = re.sub(r"x\d+(p\d+)?(?=_)", "x1", routed[name], count=1)
            reference = masters.get(plain, final)["area"]
            add("scan", 1, reference - cell["area"])
            if final["area"] != reference:
                add("resized", 1, final["area"] - reference)
        else:
            add("resized", 1, final["area"] - cell["area"])

    # Cells added by the flow
    for name, master in routed.items():
        cell = masters[master]
        if cell["block"]:
            continue
        if name.startswith("spare"):
            add("spare", 1, cell["area"])
            continue
        if left_out(name, master):
            left[0] += 1
            left[1] += cell["area"]
            continue
        if name in synthesized.master:
            continue
        key = next((key for key, pattern in ADDED if pattern.match(name)), "other")
        if key == "hold":
            kinds = ends.get(name) or {"logic"}
            key = "hold:" + next(kind for kind in HOLD_PRIORITY if kind in kinds)
            split_holds += len(kinds) > 1
        if key == "other":
            other_names[re.sub(r"\d+", "#", name)] += 1
        add(key, 1, cell["area"])

    routed_cells = [(name, master) for name, master in routed.items()
                    if not masters[master]["block"] and (name.startswith("spare") or not left_out(name, master))]
    routed_area = sum(masters[master]["area"] for name, master in routed_cells)
    total_count = sum(entry[0] for key, entry in rows_out.items() if key not in CHANGES)
    total_area = sum(entry[1] for entry in rows_out.values())
    if total_count != len(routed_cells) or abs(total_area - routed_area) > 0.005:
        fail("classes sum to %d cells, %.3f um2, the routed layout has %d cells, %.3f um2" %
             (total_count, total_area, len(routed_cells), routed_area))

    # Core from the rows, less the macros
    site = sites.get(rows[0][0])
    if site is None:
        fail("site %s is in none of the LEFs" % rows[0][0])
    height = site["size"][1] * dbu
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[1] + (row[3] - 1) * row[5] + site["size"][0] * dbu for row in rows)
    y1 = max(row[2] + (row[4] - 1) * row[6] + height for row in rows)
    macro_area = sum(masters[master]["area"] for master in routed.values() if masters[master]["block"])
    available = (x1 - x0) * (y1 - y0) / dbu / dbu - macro_area

    return {
        "rows": rows_out,
        "left": left,
        "routed": (len(routed_cells), routed_area),
        "synthesized": (synthesized_count, synthesized_area),
        "available": available,
        "shared": (len(shared), shared_area),
        "fanin": (len(by_fanin), fanin_area),
        "split_holds": split_holds,
        "other": other_names,
    }


# REPORT
def labels(units):
    yield None, GROUPS[0][0]
    for unit in units:
        yield unit, unit
    for group, members in GROUPS[1:]:
        yield None, group
        for key, label in members:
            yield key, label


def report(result, units, args):
    rows = result["rows"]
    available = result["available"]
    lines = []
    width = 44
    lines.append("Routed standard-cell area by class, %s" % args.revision)
    lines.append("synthesized netlist %s" % args.synth)
    lines.append("routed layout       %s, %s" % (args.def_file, args.netlist))
    lines.append("core less macros    %.1f um2" % available)
    lines.append("")
    lines.append("%-*s %7s %10s %8s" % (width, "Class", "Cells", "Area um2", "Points"))
    for key, label in labels(units):
        if key is None:
            lines.append(label)
            continue
        count, area = rows[key]
        lines.append("  %-*s %7d %10.2f %8.2f" % (width - 2, label, count, area, 100 * area / available))
    count, area = result["routed"]
    lines.append("%-*s %7d %10.2f %8.2f" % (width, "Total, routed standard cells", count, area, 100 * area / available))
    count, area = result["synthesized"]
    lines.append("%-*s %7d %10.2f %8.2f" % (width, "Synthesized standard cells", count, area, 100 * area / available))
    lines.append("%-*s %18.3f" % (width, "Routed over synthesized area", result["routed"][1] / area))
    lines.append("")
    lines.append("The scan and resizing rows count changed cells, which the total leaves out.")
    count, area = result["left"]
    lines.append("Left out of every class: tap, tie, boundary and fill cells (%d cells, %.2f um2)." % (count, area))
    count, area = result["shared"]
    lines.append("Synthesized cells whose cone reaches more than one unit: %d (%.2f um2)." % (count, area))
    count, area = result["fanin"]
    lines.append("Synthesized cells given a unit by their fan-in (fan-out reaches ports only): %d (%.2f um2)." % (count, area))
    lines.append("Hold buffers whose chain feeds more than one kind of pin: %d." % result["split_holds"])
    if result["other"]:
        lines.append("Other added cells: " + ", ".join("%s %d" % item for item in sorted(result["other"].items())))
    print("\n".join(lines))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["revision", "class", "cells", "area_um2", "points"])
            for key, label in labels(units):
                if key is not None:
                    count, area = rows[key]
                    writer.writerow([args.revision, key, count, "%.3f" % area, "%.3f" % (100 * area / available)])
            count, area = result["routed"]
            writer.writerow([args.revision, "total", count, "%.3f" % area, "%.3f" % (100 * area / available)])
            count, area = result["synthesized"]
            writer.writerow([args.revision, "synthesized", count, "%.3f" % area, "%.3f" % (100 * area / available)])


def main():
    parser = argparse.ArgumentParser(description="Routed standard-cell area of one revision, by class.")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--revision", default="base")
    parser.add_argument("--csv", help="also write the table as CSV")
    args = parser.parse_args()
    for path in (args.synth, args.def_file, args.netlist):
        if not os.path.isfile(path):
            fail("no file %s" % path)

    units = list(UNITS)
    result = classify(args, units)
    report(result, units, args)


if __name__ == "__main__":
    main()
