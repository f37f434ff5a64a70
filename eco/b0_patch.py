import glob
import gzip
import json
import os
import random
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

PLATFORM = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
WORDS = 128                      # segments of simulation patterns
WIDTH = 128                      # patterns per segment
BITS = WORDS * WIDTH
MASK = (1 << BITS) - 1
RARE = 48                        # fewest ones or zeros for a net to be reused
CHANCES = [0.02, 0.5, 0.98]      # chances of a one, drawn for each register and segment
GROUP_CHANCE = {}
CHANGED_UNITS = ("u_execute.u_picker.", "u_execute.u_sequencer.")
HELD_LOW = ("scan_en", "test_mode")


def fail(message):
    print(f"ERROR b0_patch: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
def liberty_cells():
    cells = {}
    paths = sorted(glob.glob(f"{PLATFORM}/asap7sc7p5t_*_TT_*.lib*"))
    paths += [f"{PLATFORM}/fakeregfile_64x64.lib", f"{PLATFORM}/fakeram7_64x256.lib"]
    for path in paths:
        if "_SRAM_" in path or "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                depth += char == "{"
                depth -= char == "}"
                index += 1
            cells[name] = parse_cell(name, text[start:index])
    return cells


def parse_cell(name, body):
    cell = {"inputs": [], "outputs": {}, "state": None, "clock_gate": False, "macro": False}
    if "clock_gating_integrated_cell" in body:
        cell["clock_gate"] = True
    if "memory" in body or name.startswith("fake"):
        cell["macro"] = True
    state = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{[^}]*?next_state\s*:\s*\"([^\"]+)\"", body)
    if state:
        cell["state"] = (state.group(1), state.group(2), state.group(3))
    for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
        head = body[pin.end():pin.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", head.split("timing")[0])
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin.group(2))
        else:
            cell["outputs"][pin.group(2)] = function.group(1) if function else None
    if name.startswith("TIEHI"):
        cell["outputs"] = {"H": "1"}
    if name.startswith("TIELO"):
        cell["outputs"] = {"L": "0"}
    return cell


def python_expression(function):
    if function.strip() in ("0", "1"):
        return "0" if function.strip() == "0" else "(-1)"
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def compile_functions(cells):
    for cell in cells.values():
        cell["code"] = {}
        for pin, function in cell["outputs"].items():
            if function is not None:
                cell["code"][pin] = compile(python_expression(function), "liberty", "eval")
        if cell["state"]:
            cell["next"] = compile(python_expression(cell["state"][2]), "liberty", "eval")


# NETLISTS
# A netlist is a dict of instances (name: master, {pin: net}) with the
# port nets, each name in the database's form.
def database_netlist(block):
    instances = {}
    locations = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in ("CORE", "BLOCK", "CORE_TIEHIGH", "CORE_TIELOW") \
                or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = net.getName()
        instances[inst.getName()] = (master.getName(), pins)
        locations[inst.getName()] = inst.getLocation()
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getNet() is not None and bterm.getSigType() not in ("POWER", "GROUND"):
            ports[bterm.getName()] = (bterm.getIoType(), bterm.getNet().getName())
    return instances, ports, locations


def database_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def verilog_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    widths = {}
    ports = {}
    instances = {}
    aliases = []
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(" + token + r")\s*$", statement)
        if declaration:
            name = database_name(declaration.group(5))
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                widths[name] = (high, low)
            if declaration.group(1) != "wire":
                for bit in expand_name(name, widths):
                    ports[bit] = ("INPUT" if declaration.group(1) == "input" else "OUTPUT", bit)
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
        if assign:
            left = expand(assign.group(1), widths)
            right = expand(assign.group(2), widths)
            aliases += list(zip(left, right))
            continue
        cell = re.match(r"(" + token + r")\s+(" + token + r")\s*\((.*)\)\s*$", statement, flags=re.S)
        if not cell:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", cell.group(3)):
            bits = expand(pin.group(2), widths)
            if len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
        instances[database_name(cell.group(2))] = (cell.group(1), pins)
    return instances, ports, aliases


def expand_name(name, widths):
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
    if constant:
        size = int(constant.group(1))
        value = int(constant.group(3).replace("x", "0").replace("z", "0"), 2 if constant.group(2) == "b" else 16)
        return [f"'{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    if not expression:
        return ["'open"]
    select = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]$", expression)
    if select and not expression.startswith("\\"):
        name, high = select.group(1), int(select.group(2))
        low = int(select.group(3)) if select.group(3) else high
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return expand_name(database_name(expression), widths)


def split_concatenation(text):
    return [part for part in re.split(r",\s*", text.strip()) if part]


# SIMULATION
class Model:
    """Bit-parallel simulation of one netlist from named register values."""

    def __init__(self, name, instances, ports, cells, sources, aliases=()):
        self.name = name
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.sources = sources
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        for inst, (master, pins) in instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{name}: no Liberty cell {master}")
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.input_nets = {net: port for port, (direction, net) in ports.items() if direction == "INPUT"}
        self.values = {}
        self.tainted = set()
        self.renamed = {}
        self.seeds = set()

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def flop(self, inst):
        return self.cells[self.instances[inst][0]]["state"] is not None

    def source_value(self, key):
        key = self.renamed.get(key, key)
        if key not in self.sources:
            self.sources[key] = random_value(key)
        return self.sources[key]

    def value(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("'"):
                self.values[current] = MASK if current == "'1" else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                port = self.input_nets.get(current)
                if port is None or port in HELD_LOW:
                    self.values[current] = 0
                else:
                    self.values[current] = self.source_value(("port", port))
                stack.pop()
                continue
            inst, pin = driver
            master, pins = self.instances[inst]
            cell = self.cells[master]
            if cell["state"] is not None or cell["macro"] or cell["clock_gate"]:
                self.values[current] = self.sequential_output(inst, pin)
                if current in self.seeds:
                    self.tainted.add(current)
                stack.pop()
                continue
            missing = [pins[name] for name in cell["inputs"] if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values[pins[name]] if name in pins else 0 for name in cell["inputs"]}
            self.values[current] = eval(cell["code"][pin], {}, {"v": inputs}) & MASK
            if any(pins.get(name) in self.tainted for name in cell["inputs"]):
                self.tainted.add(current)
            stack.pop()
        return self.values[net]

    def sequential_output(self, inst, pin):
        master, pins = self.instances[inst]
        cell = self.cells[master]
        if cell["macro"] or cell["clock_gate"]:
            return self.source_value(("macro", inst, pin))
        state = self.source_value(("flop", inst))
        variables = {name: 0 for name in cell["inputs"]}
        variables["D"] = state
        first = eval(cell["next"], {}, {"v": variables}) & MASK
        names = {cell["state"][0]: first, cell["state"][1]: ~first & MASK}
        return eval(cell["code"][pin], {}, {"v": names}) & MASK

    def fanout_endpoints(self, inst, limit=20000):
        """Register, macro and port inputs that a register's output reaches through logic."""
        reached = set()
        pins = self.instances[inst][1]
        cell = self.cells[self.instances[inst][0]]
        stack = [net for pin, net in pins.items() if pin in cell["outputs"]]
        seen = set()
        while stack and len(seen) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                load_cell = self.cells[self.instances[load][0]]
                if load_cell["state"] is not None or load_cell["macro"] or load_cell["clock_gate"]:
                    if pin not in ("SI", "SE", "CLK"):
                        reached.add((load, pin))
                    continue
                stack += [out for name, out in self.instances[load][1].items() if name in load_cell["outputs"]]
        return reached


def random_value(key):
    """Random values of one register bit, port or macro output.

    Each segment of patterns draws one chance of a one for every register
    (all its bits alike), so that in some segments a valid flag is mostly
    set while a whole reservation register is mostly clear, as a pick needs.
    """
    group = re.sub(r"\\\[\d+\\\]|\[\d+\]", "", key[1]).split("$")[0]
    value = 0
    for word in range(WORDS):
        if (group, word) not in GROUP_CHANCE:
            GROUP_CHANCE[(group, word)] = random.choice(CHANCES)
        chance = GROUP_CHANCE[(group, word)]
        bits = 0
        for bit in range(WIDTH):
            if random.random() < chance:
                bits |= 1 << bit
        value |= bits << (word * WIDTH)
    return value


def endpoints(model):
    """Register data inputs, macro and clock-gate inputs, and outputs."""
    result = {}
    for inst, (master, pins) in model.instances.items():
        cell = model.cells[master]
        if cell["state"] is not None:
            result[(inst, "D")] = pins.get("D")
        elif cell["macro"]:
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell["inputs"] and base not in ("rclk", "wclk", "clk"):
                    result[(inst, pin)] = net
        elif cell["clock_gate"]:
            result[(inst, "ENA")] = pins.get("ENA")
    for port, (direction, net) in model.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            result[("port", port)] = net
    return result


def signature_key(value):
    if value & 1:
        return (~value & MASK), True
    return value, False


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or BITS - ones < RARE


def build_pool(model):
    """A0 nets by function, each function with its nets, shortest name first."""
    pool = {}
    nets = list(model.driver) + [net for _, (direction, net) in model.ports.items() if direction == "INPUT"]
    for net in nets:
        value = model.value(net)
        if net in model.tainted or rare(value):
            continue
        master = model.instances[model.driver[net][0]][0] if net in model.driver else ""
        if master.startswith(("HB", "CKINV")) or "clknet" in net or net.startswith("clk"):
            continue
        key, inverted = signature_key(value)
        pool.setdefault(key, []).append((net, inverted))
    for entries in pool.values():
        entries.sort(key=lambda entry: (len(entry[0]), entry[0]))
    return pool


def pool_net(pool, value):
    key, inverted = signature_key(value)
    for net, net_inverted in pool.get(key, [])[:1]:
        return net, inverted != net_inverted
    return None


def cone_walk(b0, nets, pool, added, exact=()):
    """B0 gates behind the given nets, down to A0 nets of equal function.

    A net in exact is built from its B0 gates even where the patterns find
    an A0 net of equal function.
    """
    boundary = {}
    gates = {}
    queue = list(nets)
    while queue:
        net = b0.resolve(queue.pop())
        if net in boundary or net in gates or net.startswith("'"):
            continue
        value = b0.value(net)
        driver = b0.driver.get(net)
        if driver and driver[0] in added:
            boundary[net] = {"flop": driver[0], "pin": driver[1]}
            continue
        if value == 0 or value == MASK:
            boundary[net] = {"constant": 1 if value else 0}
            continue
        found = None if rare(value) or net in exact else pool_net(pool, value)
        if found:
            boundary[net] = {"net": found[0], "inverted": found[1]}
            continue
        if driver is None:
            fail(f"B0 net {net} has no driver and no A0 equal")
        inst, pin = driver
        master, pins = b0.instances[inst]
        cell = b0.cells[master]
        if cell["state"] is not None or cell["macro"] or cell["clock_gate"]:
            fail(f"B0 net {net} comes from {inst}, which has no A0 equal")
        gates[net] = (master, pin, {name: pins[name] for name in cell["inputs"] if name in pins})
        queue += [pins[name] for name in cell["inputs"] if name in pins]
    return boundary, gates


# CONE STEP
def load_models(input_path, synth_path, seed):
    random.seed(seed)
    cells = liberty_cells()
    compile_functions(cells)

    database = odb.dbDatabase.create()
    odb.read_db(database, input_path)
    block = database.getChip().getBlock()
    a0_instances, a0_ports, _ = database_netlist(block)
    b0_instances, b0_ports, b0_aliases = verilog_netlist(synth_path)

    sources = {}
    renamed = {}
    a0 = Model("A0", a0_instances, a0_ports, cells, sources)
    b0 = Model("B0", b0_instances, b0_ports, cells, sources, b0_aliases)

    a0_flops = {inst for inst in a0.instances if a0.flop(inst)}
    b0_flops = {inst for inst in b0.instances if b0.flop(inst)}
    removed = sorted(a0_flops - b0_flops)
    added = sorted(b0_flops - a0_flops)

    # MERGED REGISTERS
    # Synthesis merges registers of equal next state and keeps one of their
    # names, which can differ between A0 and B0. A B0 register of a new name
    # is the A0 register of an old name that feeds mostly the same inputs.
    a0_reach = {name: a0.fanout_endpoints(name) for name in removed}
    for name in list(added):
        reach = b0.fanout_endpoints(name)
        best, overlap = None, 0.0
        for old in removed:
            common = len(reach & a0_reach[old])
            score = common / max(len(reach | a0_reach[old]), 1)
            if score > overlap:
                best, overlap = old, score
        if best is not None and overlap >= 0.9:
            print(f"register {name} is A0's {best} ({overlap:.2f} of their loads shared)")
            b0.renamed[("flop", name)] = ("flop", best)
            renamed[name] = best
            added.remove(name)
            removed.remove(best)
    for name in removed + added:
        if not name.startswith(CHANGED_UNITS):
            fail(f"register {name} is in only one netlist and outside the changed units")
    for name in removed:
        a0.seeds.add(a0.instances[name][1].get("QN") or a0.instances[name][1].get("Q"))

    a0_macros = {inst for inst, (master, _) in a0.instances.items() if cells[master]["macro"]}
    b0_macros = {inst for inst, (master, _) in b0.instances.items() if cells[master]["macro"]}
    if a0_macros != b0_macros:
        fail(f"macros differ: {sorted(a0_macros ^ b0_macros)[:10]}")
    return cells, a0, b0, added, removed, renamed


def check_step(input_path, synth_path):
    """Fails when any register, macro or output input of the database differs from B0's."""
    cells, a0, b0, added, removed, renamed = load_models(input_path, synth_path, 7)
    if added or removed:
        fail(f"registers in only one netlist: {(added + removed)[:10]}")
    a0_ends = endpoints(a0)
    differ = []
    for key, b0_net in endpoints(b0).items():
        key = (renamed.get(key[0], key[0]), key[1])
        if key not in a0_ends:
            fail(f"endpoint {key} is not in the database")
        if a0.value(a0_ends[key]) != b0.value(b0_net):
            differ.append(key)
    for key in differ[:20]:
        print(f"  differs {key[0]} {key[1]}")
    if differ:
        fail(f"{len(differ)} of {len(a0_ends)} register, macro and output inputs differ from B0 over {BITS} random cycles")
    print(f"PASS b0_patch check: {len(a0_ends)} register, macro and output inputs equal B0 over {BITS} random cycles")


def cone_step(input_path, synth_path, work):
    cells, a0, b0, added, removed, renamed = load_models(input_path, synth_path, 20261221)

    # ENDPOINTS
    a0_ends = endpoints(a0)
    target = {}
    changed = {}
    # An input that reads a new register is changed whatever the patterns
    # show, because A0 has no such register. On build r7 the patterns missed
    # booking bits 29 and 31, and sign-off's proof found them.
    reads_new = set()
    for name in added:
        reads_new |= b0.fanout_endpoints(name)
    forced = set()
    for key, b0_net in endpoints(b0).items():
        if key[0] in added:
            changed[key] = b0_net
            continue
        if key in reads_new:
            forced.add((renamed.get(key[0], key[0]), key[1]))
        key = (renamed.get(key[0], key[0]), key[1])
        if key not in a0_ends:
            fail(f"endpoint {key} is not in the A0 database")
        target[key] = b0_net

    pool = build_pool(a0)
    for key, b0_net in target.items():
        if key in forced or a0.value(a0_ends[key]) != b0.value(b0_net):
            changed[key] = b0_net

    # B0 CONES
    exact = {b0.resolve(changed[key]) for key in forced if key in changed}
    boundary, gates = cone_walk(b0, list(changed.values()), pool, added, exact)
    for key, net in sorted(changed.items(), key=str):
        own = cone_walk(b0, [net], pool, added)[1]
        print(f"  cone {len(own):4d} {key[0]} {key[1]}")
    write_cone(work, cells, b0, changed, boundary, gates, removed, added, a0)


def clock_root(model, net):
    for _ in range(64):
        source = model.driver.get(model.resolve(net))
        if source is None:
            return net
        master, pins = model.instances[source[0]]
        if not master.startswith(("BUF", "CKINV", "INV", "HB")):
            return model.resolve(net)
        net = pins["A"]
    fail(f"clock net {net} has no root")


def write_cone(work, cells, b0, changed, boundary, gates, removed, added, a0):
    inputs = sorted({item["net"] for item in boundary.values() if "net" in item}
                    | {f"{item['flop']}/{item['pin']}" for item in boundary.values() if "flop" in item})
    port_of = {name: f"in_{index}" for index, name in enumerate(inputs)}
    outputs = sorted(changed, key=str)
    out_of = {key: f"out_{index}" for index, key in enumerate(outputs)}
    wire_of = {net: f"w_{index}" for index, net in enumerate(sorted(gates))}

    def operand(net):
        net = b0.resolve(net)
        if net.startswith("'"):
            return "1'b" + net[1]
        if net in gates:
            return wire_of[net]
        item = boundary[net]
        if "constant" in item:
            return f"1'b{item['constant']}"
        if "flop" in item:
            return port_of[f"{item['flop']}/{item['pin']}"]
        return ("~" if item["inverted"] else "") + port_of[item["net"]]

    lines = ["module b0_cone ("]
    lines.append(",\n".join([f"  input {port_of[name]}" for name in inputs]
                            + [f"  output {out_of[key]}" for key in outputs]))
    lines.append(");")
    for net, wire in wire_of.items():
        lines.append(f"  wire {wire};")
    for net, (master, pin, pins) in sorted(gates.items()):
        function = cells[master]["outputs"][pin]
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"({operand(pins[match.group(1)])})"
                      if match.group(1) in pins else "1'b0", text)
        lines.append(f"  assign {wire_of[net]} = {text};")
    for key in outputs:
        lines.append(f"  assign {out_of[key]} = {operand(changed[key])};")
    lines.append("endmodule")
    with open(f"{work}/b0_cone.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    added_flops = {}
    for name in added:
        master, pins = b0.instances[name]
        added_flops[name] = {"master": master, "clock_root": clock_root(b0, pins["CLK"]),
                             "outputs": {pin: f"{name}/{pin}" for pin in cells[master]["outputs"] if pin in pins}}
    description = {
        "inputs": {port_of[name]: name for name in inputs},
        "outputs": {out_of[key]: list(key) for key in outputs},
        "removed": removed,
        "added": added_flops,
        "gates": len(gates),
    }
    with open(f"{work}/b0_cone.json", "w") as handle:
        json.dump(description, handle, indent=1)
    print(f"endpoints changed  {len(changed)}")
    print(f"B0 gates copied    {len(gates)}")
    print(f"A0 nets reused     {len([item for item in boundary.values() if 'net' in item])}")
    print(f"registers removed  {len(removed)}")
    print(f"registers added    {len(added)}")
    for key in outputs[:400]:
        print(f"  changed {key[0]} {key[1]}")


# STEPS
# cone: the B0 gates behind every register, macro or output input that
# differs from A0, on A0 nets of equal function, as b0_cone.v for Yosys.
# edits: the mapped cone as database edits in b0_edits.tcl.
# check: a database simulated against the B0 netlist from fresh values.
# Net reuse rests on random simulation; sign-off's equivalence check proves
# the result.
if __name__ == "__main__":
    step = os.environ.get("B0_ECO_STEP", "cone")
    work = os.environ["B0_ECO_WORK"]
    if step == "cone":
        cone_step(os.environ["B0_ECO_INPUT"], os.environ["B0_ECO_SYNTH"], work)
    elif step == "check":
        check_step(os.environ["B0_ECO_INPUT"], os.environ["B0_ECO_SYNTH"])
    else:
        import b0_edits
        b0_edits.edits_step(os.environ["B0_ECO_INPUT"], work, os.environ.get("B0_ECO_REUSE", "1") == "1")
