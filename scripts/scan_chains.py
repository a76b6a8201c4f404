#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import threading

CHAINS = 8
FLOP_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")
PASS_PREFIXES = ("BUF", "HB", "INV", "CKINV")
INVERTING_PREFIXES = ("INV", "CKINV")
MACRO_OUTPUTS = {"rd_out"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# CELL PINS

def cell_outputs(cell_dir):
    outputs = {}
    for path in sorted(glob.glob(os.path.join(cell_dir, "*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)endmodule", text, re.S | re.M):
            names = set()
            for decl in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]", "", decl.group(1))
                names.update(n for n in re.findall(r"\w+", body) if n not in ("reg", "wire", "logic"))
            outputs[match.group(1)] = names
    return outputs


def base_cell(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


# NETLIST

TOKEN = re.compile(r"\\\S+|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*(?:\[\d+\])?|[(){},.;=]|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


# Bits of one port expression, most significant first, and the position after it
def parse_expression(tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            bits += part
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(digits, base)
        return ["1'b%d" % ((number >> b) & 1) for b in reversed(range(int(width)))], position + 1
    return [net_name(token)], position + 1


class Netlist:
    def __init__(self, path):
        self.instances = {}   # name -> (cell, {pin: [bits]})
        self.aliases = []     # (left, right) of assign statements
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        self._parse(tokens)

    def _parse(self, tokens):
        position = tokens.index(";") + 1  # past the module header
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            end = tokens.index(";", position)
            if word in ("input", "output", "wire"):
                self._declare(word, tokens[position + 1:end])
            elif word == "assign":
                right = parse_expression(tokens, position + 3)[0]
                self.aliases.append((net_name(tokens[position + 1]), right[0] if len(right) == 1 else None))
            else:
                self._instance(tokens, position, end)
            position = end + 1

    def _declare(self, kind, words):
        width = None
        names = []
        index = 0
        while index < len(words):
            if words[index] == "[":
                close = words.index("]", index)
                span = "".join(words[index:close + 1])
                msb, lsb = (int(v) for v in re.findall(r"\d+", span))
                width = (msb, lsb)
                index = close + 1
                continue
            if words[index] != ",":
                names.append(net_name(words[index]))
            index += 1
        if kind == "wire":
            return
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if width:
                low, high = min(width), max(width)
                target.update("%s[%d]" % (name, b) for b in range(low, high + 1))
            else:
                target.add(name)

    def _instance(self, tokens, position, end):
        cell, name = tokens[position], net_name(tokens[position + 1])
        pins = {}
        index = position + 3
        while index < end:
            if tokens[index] == ".":
                pin = tokens[index + 1]
                bits, index = parse_expression(tokens, index + 3)
                pins[pin] = bits
            index += 1
        self.instances[name] = (cell, pins)


# GRAPH

class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.input_pins = {}
        self.unknown_cells = set()
        for name, (cell, pins) in netlist.instances.items():
            known = outputs.get(base_cell(cell))
            if known is None:
                known = MACRO_OUTPUTS if cell.startswith("fakeram") else None
            if known is None:
                self.unknown_cells.add(cell)
                continue
            self.input_pins[name] = [pin for pin in pins if pin not in known]
            for pin, bits in pins.items():
                for net in bits:
                    if net.startswith("1'b"):
                        continue
                    if pin in known:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        # assign left = right: a zero-delay buffer from right to left
        for left, right in netlist.aliases:
            if right is None:
                continue
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return bits[0] if bits else None

    def is_flop(self, instance):
        return instance != "assign" and self.cell(instance).startswith(FLOP_PREFIXES)

    def is_pass(self, instance):
        return instance != "assign" and self.cell(instance).startswith(PASS_PREFIXES)

    def output_net(self, instance):
        cell, pins = self.netlist.instances[instance]
        for pin, bits in pins.items():
            if self.driver.get(bits[0] if bits else None) == (instance, pin):
                return bits[0]
        return None

    # SI pins and scan ports that a net reaches through buffers and inverters
    def scan_loads(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.netlist.outputs and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for instance, pin in self.loads.get(current, []):
                if instance == "assign":
                    stack.append((pin, inverted))
                elif pin == "SI" and self.is_flop(instance):
                    found.append(("flop", instance, inverted))
                elif self.is_pass(instance):
                    out = self.output_net(instance)
                    if out is not None:
                        stack.append((out, inverted ^ self.cell(instance).startswith(INVERTING_PREFIXES)))
        return found

    def source_port(self, net, limit=64):
        inverted = 0
        for _ in range(limit):
            if net in self.netlist.inputs:
                return net, inverted
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            if not self.is_pass(instance):
                return None, inverted
            inverted ^= self.cell(instance).startswith(INVERTING_PREFIXES)
            net = self.pin_net(instance, "A")
        return None, inverted


# CHAINS

def trace(graph, chain):
    errors = []
    order = []
    entry = []   # inversions from scan_in to each flop's SI
    on_chain = set()
    parity = 0
    net = "scan_in[%d]" % chain
    while True:
        loads = graph.scan_loads(net)
        if len(loads) != 1:
            where = order[-1] if order else "scan_in[%d]" % chain
            what = "ends" if not loads else "forks to %s" % ", ".join(n for _, n, _ in loads[:4])
            errors.append("chain %d %s after %s (position %d)" % (chain, what, where, len(order)))
            return order, entry, parity, errors
        kind, name, inverted = loads[0]
        parity ^= inverted
        if kind == "port":
            if name != "scan_out[%d]" % chain:
                errors.append("chain %d leaves at %s" % (chain, name))
            return order, entry, parity, errors
        if name in on_chain:
            errors.append("chain %d passes %s twice" % (chain, name))
            return order, entry, parity, errors
        on_chain.add(name)
        order.append(name)
        entry.append(parity)
        parity ^= 1  # QN
        net = graph.pin_net(name, "QN")
        if net is None:
            errors.append("chain %d: %s has no QN net" % (chain, name))
            return order, entry, parity, errors


# CAPTURE CONES

# A capture may be unknown where the cone of D, or of the enable of the clock
# gate in front of the flop, reaches a macro output, a flop off the chains or an
# undriven net.  Macro outputs count as unknown because a store macro that was
# never read holds X on its read port.
class Cones:
    def __init__(self, graph, chained):
        self.graph = graph
        self.chained = chained
        self.memo = {}

    def net_unknown(self, net):
        if net is None:
            return True
        if net.startswith("1'b") or net in self.graph.netlist.inputs:
            return False
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = False  # loop guard
        driver = self.graph.driver.get(net)
        if driver is None:
            result = True
        else:
            instance, pin = driver
            if instance == "assign":
                result = self.net_unknown(pin)
            else:
                cell = self.graph.cell(instance)
                if cell.startswith("fakeram"):
                    result = True
                elif self.graph.is_flop(instance):
                    result = instance not in self.chained
                elif cell.startswith("ICG"):
                    result = self.gate_unknown(instance)
                else:
                    pins = self.graph.netlist.instances[instance][1]
                    result = any(self.net_unknown(bits[0]) for name in self.graph.input_pins[instance]
                                 for bits in [pins[name]] if bits)
        self.memo[net] = result
        return result

    def gate_unknown(self, instance):
        graph = self.graph
        return (self.net_unknown(graph.pin_net(instance, "ENA")) or self.net_unknown(graph.pin_net(instance, "SE"))
                or self.net_unknown(graph.pin_net(instance, "CLK")))

    def flop_unknown(self, instance):
        graph = self.graph
        return (self.net_unknown(graph.pin_net(instance, "D")) or self.net_unknown(graph.pin_net(instance, "CLK"))
                or self.net_unknown(graph.pin_net(instance, "SE")))


# MEMORY CLOCK GATES
# A memory's clock gate may tie SE low because its GCLK reaches only memory
# clk pins, through buffers and inverters.
def constant_low(graph, net, limit=16):
    inverted = 0
    for _ in range(limit):
        if net in ("1'b0", "1'b1"):
            return (net == "1'b1") == bool(inverted)
        driver = graph.driver.get(net)
        if driver is None:
            return False
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        cell = graph.cell(instance)
        if cell.startswith(("TIELO", "TIEHI")):
            return cell.startswith("TIEHI") == bool(inverted)
        if not graph.is_pass(instance):
            return False
        inverted ^= cell.startswith(INVERTING_PREFIXES)
        net = graph.pin_net(instance, "A")
    return False


def macro_clock_gate(graph, instance):
    if not constant_low(graph, graph.pin_net(instance, "SE")):
        return False
    clocked = 0
    stack = [graph.pin_net(instance, "GCLK")]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in graph.loads.get(net, []):
            if load == "assign":
                stack.append(pin)
            elif graph.cell(load).startswith("fakeram") and pin == "clk":
                clocked += 1
            elif graph.is_pass(load):
                stack.append(graph.output_net(load))
            else:
                return False
    return clocked > 0


# MACRO ENABLES

ENABLE_PINS = ("ce_in", "we_in")
BLOCK_PORTS = {"rst_n", "test_mode"}
MACRO_ROLES = {"fakeram_32x46": "peer table", "fakeram7_256x32": "sine table", "fakeram_256x64": "store"}


# Flops, input ports and other sources from which a net is reached through
# gates only
class Fanin:
    def __init__(self, graph):
        self.graph = graph
        self.memo = {}

    def sources(self, net):
        graph = self.graph
        if net is None or net.startswith("1'b"):
            return frozenset()
        if net in graph.netlist.inputs:
            return frozenset([("port", net)])
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()  # loop guard
        driver = graph.driver.get(net)
        if driver is None:
            result = frozenset([("undriven", net)])
        else:
            instance, pin = driver
            if instance == "assign":
                result = self.sources(pin)
            elif graph.cell(instance).startswith("fakeram"):
                result = frozenset([("macro", instance)])
            elif graph.is_flop(instance):
                result = frozenset([("flop", instance)])
            elif graph.cell(instance).startswith("ICG"):
                result = frozenset([("clock gate", instance)])
            else:
                pins = graph.netlist.instances[instance][1]
                result = frozenset().union(*(self.sources(pins[name][0]) for name in graph.input_pins[instance]
                                             if pins[name]))
        self.memo[net] = result
        return result


# Enable registers drive a macro's chip or write enable through gates.  Reset
# registers hold a copy of rst_n: their D reaches that port alone, or another
# reset register alone, as in a synchronizer.
def macro_enables(graph):
    fanin = Fanin(graph)
    errors = []
    roles = {role: {"macros": [], "flops": set(), "ports": set()} for role in MACRO_ROLES.values()}
    pin_flops = {}   # (macro, pin) -> flops that reach the pin through gates
    for name, (cell, _) in sorted(graph.netlist.instances.items()):
        if not cell.startswith("fakeram"):
            continue
        role = roles.setdefault(MACRO_ROLES.get(cell, cell), {"macros": [], "flops": set(), "ports": set()})
        role["macros"].append(name)
        for pin in ENABLE_PINS:
            sources = fanin.sources(graph.pin_net(name, pin))
            ports = {source for kind, source in sources if kind == "port"}
            others = sorted("%s %s" % pair for pair in sources if pair[0] not in ("port", "flop"))
            if not BLOCK_PORTS <= ports:
                errors.append("%s %s is not blocked by %s" % (name, pin, " and ".join(sorted(BLOCK_PORTS - ports))))
            if others:
                errors.append("%s %s is reached from %s" % (name, pin, ", ".join(others[:4])))
            pin_flops[name, pin] = {source for kind, source in sources if kind == "flop"}
            role["flops"] |= pin_flops[name, pin]
            role["ports"] |= ports
    flops = [name for name in graph.netlist.instances if graph.is_flop(name)]
    single = {}
    for name in flops:
        sources = fanin.sources(graph.pin_net(name, "D"))
        if len(sources) == 1:
            single[name] = next(iter(sources))
    resets = set()
    found = {("port", "rst_n")}
    while found:
        found = {name for name, source in single.items() if name not in resets and source in found}
        resets |= found
        found = {("flop", name) for name in found}
    return roles, sorted(resets), pin_flops, errors


# EXIT LOADS
# Each memory's write enable is decoded from the registers below. The table
# opcodes and the store's buffer and macro pairs exclude each other, so nine
# loads run in turn (load n from 0 sets buffer n / 3 and macro n % 3, and the
# low table when n is even).
PEER_OPCODES = (("lo", 0x1), ("hi", 0x2))
STORE_BUFFERS = 3
STORE_MACROS = 3

# The write report's groups, by wrapper: every memory falls in one.
MEMORY_GROUPS = (("peer table lo", "u_peer.u_table_lo"), ("peer table hi", "u_peer.u_table_hi"),
                 ("sine table", "u_datapath.u_ramp.u_sine"), ("store", "u_store.g_buf["))
MACRO_SUFFIX = ".u_macro"


def field(register, msb, lsb, value):
    return {"%s[%d]" % (register, b): (value >> (b - lsb)) & 1 for b in range(lsb, msb + 1)}


def exit_loads():
    loads = []
    for number in range(STORE_BUFFERS * STORE_MACROS):
        buffer, macro = divmod(number, STORE_MACROS)
        half, opcode = PEER_OPCODES[number % 2]
        registers = {"u_peer.r3_cfg": 1}
        registers.update(field("u_peer.r3_a1", 31, 28, opcode))
        registers["u_datapath.u_ramp.sine_we6"] = 1
        registers["u_store.wr_valid"] = 1
        registers.update(field("u_store.wr_buf", 1, 0, buffer))
        registers.update(field("u_store.wr_word", 9, 8, macro))
        targets = ["u_peer.u_table_%s" % half, "u_datapath.u_ramp.u_sine"]
        targets += ["u_store.g_buf[%d].g_macro[%d].u_sram_%s" % (buffer, macro, a) for a in ("a0", "a1")]
        summary = "r3_cfg 1, r3_a1[31:28] %X, sine_we6 1, wr_valid 1, wr_buf %d, wr_word[9:8] %d" % (opcode, buffer, macro)
        loads.append({"registers": registers, "targets": targets, "summary": summary})
    return loads


def memory_wrappers(graph):
    memories = {}
    errors = []
    for name, (cell, _) in sorted(graph.netlist.instances.items()):
        if not cell.startswith("fakeram"):
            continue
        if not name.endswith(MACRO_SUFFIX):
            errors.append("memory %s is not a wrapper's %s" % (name, MACRO_SUFFIX[1:]))
            continue
        wrapper = name[:-len(MACRO_SUFFIX)]
        groups = [index for index, (_, prefix) in enumerate(MEMORY_GROUPS)
                  if wrapper == prefix or (prefix.endswith("[") and wrapper.startswith(prefix))]
        if len(groups) != 1:
            errors.append("memory %s is in no group of the write report" % wrapper)
            continue
        memories[wrapper] = (name, groups[0])
    for index, (group, _) in enumerate(MEMORY_GROUPS):
        if not any(g == index for _, g in memories.values()):
            errors.append("no memory is a %s" % group)
    return memories, errors


# Flop values of each load, by the register names that the routed netlist
# keeps (a name up to its $ suffix).  Each named register must reach the
# we_in pin of a memory that its load targets, and each target's we_in must
# be reached from named registers only, so that the decode is the netlist's.
def resolve_loads(graph, pin_flops, memories, loads):
    errors = []
    by_register = {}
    for name in graph.netlist.instances:
        if graph.is_flop(name):
            by_register.setdefault(name.split("$", 1)[0], []).append(name)
    covered = set()
    for number, load in enumerate(loads, 1):
        values = {}
        for register, value in load["registers"].items():
            flops = by_register.get(register)
            if not flops:
                errors.append("exit load %d: no flop %s in the netlist" % (number, register))
            for flop in flops or []:
                values[flop] = value
        reached = set()
        for target in load["targets"]:
            if target not in memories:
                errors.append("exit load %d: no memory %s in the netlist" % (number, target))
                continue
            flops = pin_flops[memories[target][0], "we_in"]
            reached |= flops
            others = sorted(flops - set(values))
            if others:
                errors.append("exit load %d: %s we_in is reached from %s, which the load does not name"
                              % (number, target, ", ".join(others[:4])))
            covered.add(target)
        for flop in sorted(set(values) - reached):
            errors.append("exit load %d: %s reaches the write enable of none of its memories" % (number, flop))
        load["values"] = values
    for wrapper in sorted(set(memories) - covered):
        errors.append("no exit load sets the write enable of %s" % wrapper)
    return errors


# OUTPUT

def verilog_name(name):
    return "\\%s " % name


def sv_list(items, per_line, indent):
    lines = []
    for index in range(0, len(items), per_line):
        lines.append(indent + ", ".join(items[index:index + per_line]))
    return ",\n".join(lines)


def write_files(out_dir, chains, masks, memories, loads, loaded):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "chains.f"), "w") as f:
        for number, (order, _, parity) in enumerate(chains):
            f.write("+chain_length%d=%d\n+chain_invert%d=%d\n" % (number, len(order), number, parity))
        f.write("+capture_known=%s\n" % os.path.join(out_dir, "capture_known.bin"))
        f.write("+exit_load=%s\n+exit_loads=%d\n+exit_loaded=%d\n"
                % (os.path.join(out_dir, "exit_load.bin"), len(loads), len(loaded)))

    # One line a shift cycle after capture, bit n for chain n: 1 where scan_out must be known.
    longest = max(len(order) for order, _, _ in chains)
    with open(os.path.join(out_dir, "capture_known.bin"), "w") as f:
        for cycle in range(longest):
            bits = 0
            for number, (order, _, _) in enumerate(chains):
                position = len(order) - 1 - cycle
                if position >= 0 and masks[number][position]:
                    bits |= 1 << number
            f.write("%s\n" % format(bits, "08b"))

    # For each load in turn, the last longest cycles of the shift before its
    # exit, one line a cycle: the chains that take a loaded bit, then the
    # scan_in value that loads it.
    def value(flop, load):
        return load["values"].get(flop, 1)

    with open(os.path.join(out_dir, "exit_load.bin"), "w") as f:
        for load in loads:
            for cycle in range(longest):
                position = longest - 1 - cycle
                mask = bits = 0
                for number, (order, entry, _) in enumerate(chains):
                    if position < len(order) and order[position] in loaded:
                        mask |= 1 << number
                        bits |= (value(order[position], load) ^ entry[position]) << number
                f.write("%s%s\n" % (format(mask, "08b"), format(bits, "08b")))

    # chain, position, kind, the flop's value in each load (the first load first), name
    with open(os.path.join(out_dir, "exit_flops.txt"), "w") as f:
        for number, (order, _, _) in enumerate(chains):
            for position, name in enumerate(order):
                if name in loaded:
                    f.write("%d %d %s %s %s\n" % (number, position, loaded[name],
                                                   "".join(str(value(name, load)) for load in loads), name))

    # Peeks into the netlist for the testbench: a flop holding 1 has QN low.
    groups = [group for group, _ in MEMORY_GROUPS]
    wrappers = sorted(memories)
    flops = sorted(loaded)
    dut = "sloc_scan_exit_tb.dut."
    lines = ["module sloc_scan_peek;", "",
             "    localparam int Roles    = %d;" % len(groups),
             "    localparam int Memories = %d;" % len(wrappers),
             "    localparam int Loads    = %d;" % len(loads),
             "    localparam int Loaded   = %d;" % len(flops), "",
             "    string role_name [Roles] = '{%s};" % ", ".join('"%s"' % g for g in groups),
             "    string memory_name [Memories] = '{",
             sv_list(['"%s"' % w for w in wrappers], 2, "        "), "    };",
             "    int    memory_role [Memories] = '{%s};" % ", ".join(str(memories[w][1]) for w in wrappers),
             "    string load_summary [Loads] = '{",
             sv_list(['"%s"' % load["summary"] for load in loads], 1, "        "), "    };",
             "    // The memories whose write enable each load sets, bit m for memory m",
             "    logic [Memories-1:0] load_targets [Loads] = '{",
             sv_list(["%d'b%s" % (len(wrappers), "".join("1" if w in load["targets"] else "0"
                                                         for w in reversed(wrappers))) for load in loads],
                     3, "        "), "    };",
             "    // Each loaded flop's value, bit n for load n",
             "    string flop_name [Loaded] = '{",
             sv_list(['"%s"' % name.replace("\\", "\\\\") for name in flops], 2, "        "), "    };",
             "    logic [Loads-1:0] flop_value [Loaded] = '{",
             sv_list(["%d'b%s" % (len(loads), "".join(str(value(name, load)) for load in reversed(loads)))
                      for name in flops], 6, "        "), "    };",
             "    int    writes [Roles];", "",
             "    // Loaded flops that do not hold the value of the load, and the first names",
             "    function automatic int loaded_wrong(int load, output string first);",
             "        logic [Loaded-1:0] qn;",
             "        int count;"]
    for index, name in enumerate(flops):
        lines.append("        qn[%d] = %s%s.QN;" % (index, dut, verilog_name(name)))
    lines += ["        count = 0;",
              "        first = \"\";",
              "        for (int i = 0; i < Loaded; i++)",
              "            if (qn[i] !== ~flop_value[i][load]) begin",
              "                if (count < 3)",
              "                    first = {first, count == 0 ? \"\" : \", \", flop_name[i]};",
              "                count++;",
              "            end",
              "        return count;",
              "    endfunction", "",
              "    // Chip enable and write enable together at each memory's pins, bit m for memory m",
              "    function automatic logic [Memories-1:0] write_enables();",
              "        logic [Memories-1:0] on;"]
    for index, wrapper in enumerate(wrappers):
        macro = dut + verilog_name(memories[wrapper][0])
        lines.append("        on[%d] = %s.ce_in & %s.we_in;" % (index, macro, macro))
    lines += ["        return on;", "    endfunction", "",
              "    // An unknown enable counts as a write.",
              "    function automatic void sample_writes();"]
    for wrapper in wrappers:
        macro, group = memories[wrapper]
        pins = ["%s%s.%s !== 1'b0" % (dut, verilog_name(macro), pin) for pin in ENABLE_PINS]
        lines.append("        if (%s) writes[%d]++;" % (" && ".join(pins), group))
    lines += ["    endfunction", "", "endmodule"]
    with open(os.path.join(out_dir, "exit_peek.sv"), "w") as f:
        f.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", help="folder for chains.f, capture_known.bin and the exit loads")
    parser.add_argument("--order", help="write every chain's flops in shift order to this file")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print("FAIL: no netlist %s" % args.netlist)
        return 1
    outputs = cell_outputs(args.cells)
    if not outputs:
        print("FAIL: no cell models in %s" % args.cells)
        return 1
    graph = Graph(Netlist(args.netlist), outputs)
    errors = []
    if graph.unknown_cells:
        errors.append("cells without a model: %s" % ", ".join(sorted(graph.unknown_cells)))

    flops = sorted(name for name in graph.netlist.instances if graph.is_flop(name))
    chains = []
    for number in range(CHAINS):
        order, entry, parity, chain_errors = trace(graph, number)
        chains.append((order, entry, parity))
        errors += chain_errors

    # every flop exactly once
    seen = {}
    for number, (order, _, _) in enumerate(chains):
        for name in order:
            if name in seen:
                errors.append("%s is on chains %d and %d" % (name, seen[name], number))
            seen[name] = number
    missing = [name for name in flops if name not in seen]
    for name in missing:
        errors.append("not on a chain: %s (%s)" % (name, graph.cell(name)))

    # scan enables, memory clock gates excepted
    macro_gates = 0
    for name, (cell, _) in sorted(graph.netlist.instances.items()):
        if cell.startswith(("SDF", "ICG")) and graph.source_port(graph.pin_net(name, "SE")) != ("scan_en", 0):
            if cell.startswith("ICG") and macro_clock_gate(graph, name):
                macro_gates += 1
            else:
                errors.append("%s: SE is not driven from scan_en" % name)

    lengths = [len(order) for order, _, _ in chains]
    if max(lengths) - min(lengths) > 1:
        errors.append("chains differ by %d flops" % (max(lengths) - min(lengths)))

    cones = Cones(graph, set(seen))
    masks = [[not cones.flop_unknown(name) for name in order] for order, _, _ in chains]

    print("%-6s %7s %9s %10s  %-40s %s" % ("chain", "flops", "inverts", "capture X", "first", "last"))
    for number, (order, _, parity) in enumerate(chains):
        print("%-6d %7d %9s %10d  %-40s %s" % (number, len(order), "yes" if parity else "no",
                                               masks[number].count(False),
                                               order[0] if order else "-", order[-1] if order else "-"))
    print("%d flops, %d on chains, %d not on a chain" % (len(flops), len(seen), len(missing)))
    if macro_gates:
        print("%d memory clock gates with SE held low, each clocking memories alone" % macro_gates)

    # flops set before the exit
    roles, resets, pin_flops, enable_errors = macro_enables(graph)
    errors += enable_errors
    loaded = {}
    print("%-12s %7s %14s  %s" % ("macros", "count", "enable flops", "ports through gates"))
    for name, role in roles.items():
        print("%-12s %7d %14d  %s" % (name, len(role["macros"]), len(role["flops"]), " ".join(sorted(role["ports"]))))
        for flop in role["flops"]:
            loaded.setdefault(flop, "enable")
    enables = len(loaded)
    for flop in resets:
        loaded.setdefault(flop, "reset")
    print("%d macro enable flops, %d reset registers (copies of rst_n)%s" % (enables, len(resets),
          ": " + ", ".join(resets[:4]) if resets else ""))

    # exit loads, one after another
    memories, memory_errors = memory_wrappers(graph)
    errors += memory_errors
    loads = exit_loads()
    errors += resolve_loads(graph, pin_flops, memories, loads)
    for load in loads:
        for flop in load["values"]:
            loaded.setdefault(flop, "decode")
    print("%d exit loads, each with the %d flops above at 1 but for:" % (len(loads), len(loaded)))
    for number, load in enumerate(loads, 1):
        print("  %d: %s; write enable of %s" % (number, load["summary"], ", ".join(load["targets"])))

    if args.order:
        with open(args.order, "w") as f:
            for number, (order, _, _) in enumerate(chains):
                for position, name in enumerate(order):
                    f.write("%d %d %s\n" % (number, position, name))

    if errors:
        for line in errors[:50]:
            print("ERROR: %s" % line)
        if len(errors) > 50:
            print("ERROR: %d more" % (len(errors) - 50))
        print("FAIL: %d errors" % len(errors))
        return 1
    if args.out:
        write_files(args.out, chains, masks, memories, loads, loaded)
    print("PASS")
    return 0


if __name__ == "__main__":
    # The cone walk recurses once a gate level.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
