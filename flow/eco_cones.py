import argparse
import fnmatch
import json
import random
import re
import sys


# LIBERTY
def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);|(\})')
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        group, argument, key, value, close = match.groups()
        if close:
            kind = stack.pop() if stack else None
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            continue
        if group:
            stack.append(group)
            name = argument.strip().strip('"')
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "sequential": False})
            elif group == "pin" and cell is not None and stack.count("pin") == 1:
                pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
            continue
        if pin is not None and stack and stack[-1] == "pin":
            value = value.strip().strip('"')
            if key == "direction":
                pin["direction"] = value
            elif key == "function":
                pin["function"] = value
            elif key == "clock" and value == "true":
                pin["clock"] = True
    return cells


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression, function, "eval")


# NETLIST
# A plain assignment is read as a buffer of its own kind.
ASSIGN = "assign"
ASSIGN_CELL = {"pins": {"A": {"direction": "input", "function": None, "clock": False},
                        "X": {"direction": "output", "function": "A", "clock": False}}, "sequential": False}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    design = {"inputs": [], "outputs": [], "instances": {}}
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    statements = re.findall(r"((?:\\\S+\s|[^;\\])+);", body)
    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            if direction not in ("input", "output"):
                continue
            for name in re.findall(r"\\\S+|[^\s,]+", names):
                name = clean(name)
                if high is None:
                    design[direction + "s"].append(name)
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for index in range(int(low), int(high) + step, step):
                        design[direction + "s"].append("%s[%d]" % (name, index))
            continue
        assignment = re.match(r"assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*$", statement)
        if assignment:
            target, source = (clean(name) for name in assignment.groups())
            design["instances"]["assign " + target] = {"master": ASSIGN, "pins": {"A": source, "X": target}}
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit("%s: cannot read statement: %s" % (path, statement[:80]))
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif net:
                pins[pin] = clean(net)
        design["instances"][clean(name)] = {"master": master, "pins": pins}
    return design


# CONNECTIVITY
class Design:
    def __init__(self, path, cells):
        netlist = read_netlist(path)
        self.path = path
        self.cells = dict(cells)
        self.cells[ASSIGN] = ASSIGN_CELL
        cells = self.cells
        self.inputs = netlist["inputs"]
        self.outputs = netlist["outputs"]
        self.instances = netlist["instances"]
        self.driver = {}
        self.sinks = {}
        for port in self.inputs:
            self.driver[port] = ("port", port, None)
        for name, instance in self.instances.items():
            library = cells.get(instance["master"])
            for pin, net in instance["pins"].items():
                if library is None:
                    continue
                direction = library["pins"].get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[net] = ("instance", name, pin)
                elif direction == "input":
                    self.sinks.setdefault(net, []).append((name, pin))
        # Macro pins: a net that no cell or port drives is driven by the macro pin on it.
        for name, instance in self.instances.items():
            if instance["master"] in cells:
                continue
            for pin, net in instance["pins"].items():
                if net not in self.driver:
                    self.driver[net] = ("instance", name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def kind(self, name):
        master = self.instances[name]["master"]
        library = self.cells.get(master)
        if library is None:
            return "macro"
        if library["sequential"]:
            if any(pin.get("clock") for pin in library["pins"].values()) and "D" in library["pins"]:
                return "register"
            return "clock_gate"
        if master.startswith("sg13g2_tie"):
            return "constant"
        return "logic"

    def is_buffer(self, name, inverting=False):
        library = self.cells.get(self.instances[name]["master"])
        if library is None or library["sequential"]:
            return False
        inputs = [pin for pin, data in library["pins"].items() if data["direction"] == "input"]
        outputs = [data["function"] for data in library["pins"].values() if data["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = outputs[0].replace(" ", "")
        return function in (inputs[0], "(%s)" % inputs[0]) or (inverting and function in ("!%s" % inputs[0], "!(%s)" % inputs[0]))

    def output_pin(self, name):
        library = self.cells[self.instances[name]["master"]]
        return [pin for pin, data in library["pins"].items() if data["direction"] == "output"]

    def input_pins(self, name):
        library = self.cells[self.instances[name]["master"]]
        return [pin for pin, data in library["pins"].items() if data["direction"] == "input"]


# Register keys drop the cell-type suffix that synthesis appends, so that a register whose enable or reset
# form changes keeps its key.
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def source_of(design, net):
    """The port or cell output behind a net, through buffers and inverters, with the inversions counted."""
    inversions = 0
    seen = set()
    while net in design.driver and net not in seen:
        seen.add(net)
        kind, name, pin = design.driver[net]
        if kind == "port":
            return ("port", name, None), inversions
        if design.is_buffer(name, inverting=True):
            if not design.is_buffer(name):
                inversions += 1
            net = design.instances[name]["pins"][design.input_pins(name)[0]]
            continue
        if design.kind(name) == "constant":
            value = design.cells[design.instances[name]["master"]]["pins"][pin]["function"]
            return ("constant", value, None), inversions
        return ("instance", name, pin), inversions
    return ("undriven", net, None), inversions


def source_key(source):
    kind, name, pin = source
    if kind == "instance":
        return "%s/%s" % (name, pin)
    return "%s:%s" % (kind, name)


# RANDOM SIMULATION
# Words are drawn in five parts, with ones at 1/2, 1/4, 3/4, 1/16 and 15/16, so that wide gates and long
# comparisons also switch.
def biased_word(width):
    part = width // 5
    word = 0
    for depth, combine in ((1, None), (2, "and"), (2, "or"), (4, "and"), (4, "or")):
        value = random.getrandbits(part)
        for _ in range(depth - 1):
            other = random.getrandbits(part)
            value = value & other if combine == "and" else value | other
        word = (word << part) | value
    return word



# Both designs get the same random words on their ports and on the outputs of registers, clock gates and
# macros, keyed by name. A register whose inputs then differ has a changed next state.
class Simulation:
    def __init__(self, design, width, seed_words, keys=None):
        self.design = design
        self.keys = keys or {}
        self.mask = (1 << width) - 1
        self.seed_words = seed_words
        self.values = {}
        self.code = {}

    def leaf_value(self, key):
        if key not in self.seed_words:
            self.seed_words[key] = biased_word(self.mask.bit_length())
        return self.seed_words[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.values[current] = self.mask if current.endswith("'b1") else 0
                stack.pop()
                continue
            kind, name, pin = driver
            if kind == "port":
                self.values[current] = self.leaf_value("port:" + name)
                stack.pop()
                continue
            cell_kind = self.design.kind(name)
            if cell_kind == "register":
                word = self.leaf_value("register:" + self.keys.get(name, register_key(name)))
                self.values[current] = word if pin == "Q" else (~word & self.mask)
                stack.pop()
                continue
            if cell_kind in ("macro", "clock_gate"):
                self.values[current] = self.leaf_value("%s:%s/%s" % (cell_kind, name, pin))
                stack.pop()
                continue
            instance = self.design.instances[name]
            pending = [instance["pins"][p] for p in self.design.input_pins(name)
                       if p in instance["pins"] and instance["pins"][p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.design.cells[instance["master"]]["pins"][pin]["function"]
            if function not in self.code:
                self.code[function] = compile_function(function)
            arguments = {p: self.values.get(instance["pins"].get(p), 0) for p in self.design.input_pins(name)}
            arguments["MASK"] = self.mask
            self.values[current] = eval(self.code[function], {}, arguments) & self.mask
            stack.pop()
        return self.values[net]


def compare_points(design, skipped=(), keys=None):
    points = {}
    for name, instance in design.instances.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped):
            continue
        kind = design.kind(name)
        if kind in ("logic", "constant"):
            continue
        library = design.cells.get(instance["master"])
        for pin, net in instance["pins"].items():
            if library is not None:
                data = library["pins"].get(pin, {})
                if data.get("direction") != "input":
                    continue
                clock = data.get("clock", False)
            else:
                if design.driver.get(net) == ("instance", name, pin):
                    continue
                clock = "CLK" in pin
            owner = (keys or {}).get(name, register_key(name)) if kind == "register" else name
            points[(kind, owner, pin)] = (net, clock)
    for port in design.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped):
            points[("port", port, "")] = (port, False)
    return points


def find_cones(arguments):
    random.seed(arguments.seed)

    cells = read_liberty(arguments.liberty)
    base = Design(arguments.base, cells)
    patched = Design(arguments.patched, cells)
    errors = []

    # REGISTERS
    # The base is the layout's own netlist, whose gates may differ from its synthesis (inverter pairs and
    # buffers removed, gates resized), so that only its names are matched. Its spare cells and the outputs
    # that the layout adds (scan) stand apart.
    skipped = arguments.skip
    base_registers = {register_key(n): n for n in base.instances if base.kind(n) == "register"
                      and not any(fnmatch.fnmatchcase(n, pattern) for pattern in skipped)}
    patched_registers = {register_key(n): n for n in patched.instances if patched.kind(n) == "register"}
    new_keys = sorted(set(patched_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(patched_registers))
    if removed:
        errors.append("registers of the base that the patch removes: %s" % " ".join(removed[:10]))
    if set(base.inputs) != set(patched.inputs) or set(base.outputs) != set(patched.outputs):
        errors.append("the patch changes the ports of the block")

    # CHANGED NEXT STATE
    words = {}
    base_simulation = Simulation(base, arguments.width, words)
    patched_simulation = Simulation(patched, arguments.width, words)
    base_points = compare_points(base, skipped)
    patched_points = compare_points(patched, skipped)
    changed = set()
    for point, (net, clock) in sorted(patched_points.items()):
        if point not in base_points:
            continue
        base_net = base_points[point][0]
        if clock:
            base_source = source_of(base, base_net)
            patched_source = source_of(patched, net)
            if source_key(base_source[0]) != source_key(patched_source[0]) or base_source[1] != patched_source[1]:
                errors.append("the clock of %s %s/%s moves from %s to %s" % (point[0], point[1], point[2],
                              source_key(base_source[0]), source_key(patched_source[0])))
            continue
        if base_simulation.value(base_net) == patched_simulation.value(net):
            continue
        if point[0] == "register":
            changed.add(point[1])
        else:
            errors.append("the patch changes %s %s %s, which the ECO does not map" % point)

    # BASE SIGNALS
    # A net of the patched netlist whose random words equal those of a net of the base carries an existing
    # signal, so the cones stop there and read it in the layout. Equivalence at sign-off proves the match.
    mask = base_simulation.mask
    base_words = {}
    for net, driver in base.driver.items():
        base_words.setdefault(base_simulation.value(net), []).append(net)

    def base_sources(word):
        sources = []
        for net in base_words.get(word, []):
            kind, name, pin = base.driver[net]
            if kind == "port":
                rank = 0
            elif any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped):
                continue
            elif base.kind(name) == "register":
                rank = 1
            elif base.kind(name) in ("logic", "macro") and not base.is_buffer(name):
                rank = 2
            elif base.kind(name) == "logic":
                rank = 3
            else:
                continue
            sources.append((rank, [kind, name, pin or ""]))
        return [source for _, source in sorted(sources)]

    # A word with few ones or few zeros could match a different rare signal, so such a net is never matched.
    def informative(word):
        ones = bin(word).count("1")
        return min(ones, mask.bit_length() - ones) >= 16

    def reset_source(net):
        word = patched_simulation.value(net)
        if word == mask:
            return None
        if word == 0:
            return "held"
        return base_sources(word) or "unmatched"

    # TARGETS
    targets = []
    for key in new_keys + sorted(changed):
        name = patched_registers[key]
        instance = patched.instances[name]
        library = cells[instance["master"]]["pins"]
        if set(library) & {"SET_B", "S", "SET"}:
            errors.append("register %s has a set, which the spare flops lack" % name)
            continue
        record = {"key": key, "instance": name, "new": key in new_keys,
                  "base_instance": base_registers.get(key), "d": instance["pins"].get("D")}
        if record["new"]:
            record["q"] = instance["pins"].get("Q")
            if record["q"] is None or instance["pins"].get("Q_N"):
                errors.append("new register %s must drive its loads from Q alone" % name)
            clock, inversions = source_of(patched, instance["pins"]["CLK"])
            if inversions % 2:
                errors.append("new register %s is clocked on the falling edge" % name)
            if clock[0] == "instance" and clock[1] not in base.instances:
                errors.append("the clock of new register %s comes from %s, which the base lacks" % (name, clock[1]))
            record["clock"] = list(clock)
            record["reset"] = reset_source(instance["pins"]["RESET_B"]) if "RESET_B" in instance["pins"] else None
            if record["reset"] == "held":
                errors.append("new register %s is held in reset" % name)
            elif record["reset"] == "unmatched":
                errors.append("the reset of new register %s matches no net of the base" % name)
        targets.append(record)

    # CONES
    leaves = {}
    cone_cells = set()

    def add_leaf(net, leaf):
        leaf["port"] = "leaf_%d" % len(leaves)
        leaf["net"] = net
        leaves[net] = leaf

    stack = [target["d"] for target in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = patched.driver.get(net)
        if driver is None:
            errors.append("net %s in a cone has no driver" % net)
            continue
        kind, name, pin = driver
        if kind == "port":
            add_leaf(net, {"kind": "base", "inverted": False, "sources": [["port", name, ""]]})
            continue
        cell_kind = patched.kind(name)
        word = patched_simulation.value(net)
        if cell_kind == "register":
            key = register_key(name)
            if key in new_keys:
                if pin != "Q":
                    errors.append("a cone reads %s/%s of a new register" % (name, pin))
                add_leaf(net, {"kind": "new", "name": key})
            else:
                add_leaf(net, {"kind": "base", "inverted": False, "sources": [["instance", base_registers[key], pin]]})
        elif cell_kind == "macro":
            add_leaf(net, {"kind": "base", "inverted": False, "sources": [["instance", name, pin]]})
        elif cell_kind == "clock_gate":
            errors.append("a cone reads the clock gate output %s/%s" % (name, pin))
        elif not informative(word):
            cone_cells.add(name)
            for input_pin in patched.input_pins(name):
                if input_pin in patched.instances[name]["pins"]:
                    stack.append(patched.instances[name]["pins"][input_pin])
        elif base_sources(word):
            add_leaf(net, {"kind": "base", "inverted": False, "sources": base_sources(word)})
        elif base_sources(~word & mask):
            add_leaf(net, {"kind": "base", "inverted": True, "sources": base_sources(~word & mask)})
        else:
            cone_cells.add(name)
            for input_pin in patched.input_pins(name):
                if input_pin in patched.instances[name]["pins"]:
                    stack.append(patched.instances[name]["pins"][input_pin])

    if errors:
        for error in errors:
            print("eco cones: " + error, file=sys.stderr)
        sys.exit(1)

    # CONE MODULE
    # Leaves are inputs and register inputs are outputs. A leaf that carries the complement of a base signal
    # gets an inversion, which the mapping folds into the logic where it can.
    internal = {}

    def net_name(net):
        if net in leaves:
            leaf = leaves[net]
            return ("inverted_" if leaf.get("inverted") else "") + leaf["port"]
        if net not in internal:
            internal[net] = "wire_%d" % len(internal)
        return internal[net]

    for index, target in enumerate(targets):
        target["port"] = "target_%d" % index
    ordered = sorted(leaves.values(), key=lambda leaf: int(leaf["port"].split("_")[1]))
    body = []
    for leaf in ordered:
        if leaf.get("inverted"):
            body.append("  assign inverted_%s = ~%s;" % (leaf["port"], leaf["port"]))
    # Cells become their Liberty functions, since synthesis keeps a library cell that a source instantiates.
    for name in sorted(cone_cells):
        instance = patched.instances[name]
        for pin in patched.output_pin(name):
            if pin not in instance["pins"]:
                continue
            function = cells[instance["master"]]["pins"][pin]["function"]
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: net_name(instance["pins"][match.group(0)]), function)
            expression = expression.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
            body.append("  assign %s = %s;" % (net_name(instance["pins"][pin]), expression))
    for target in targets:
        body.append("  assign %s = %s;" % (target["port"], net_name(target["d"])))
    lines = ["module eco_cones (%s);" % ", ".join([leaf["port"] for leaf in ordered] + [t["port"] for t in targets])]
    lines += ["  input %s;" % leaf["port"] for leaf in ordered]
    lines += ["  output %s;" % target["port"] for target in targets]
    lines += ["  wire inverted_%s;" % leaf["port"] for leaf in ordered if leaf.get("inverted")]
    lines += ["  wire %s;" % wire for wire in sorted(internal.values())]
    lines += body + ["endmodule"]
    with open(arguments.out + "/cones.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.out + "/cones.json", "w") as handle:
        json.dump({"targets": targets, "leaves": ordered, "cells": len(cone_cells)}, handle, indent=1)

    print("eco cones: %d new registers, %d changed: %s" % (len(new_keys), len(changed), " ".join(sorted(changed))))
    print("eco cones: %d cells of the patched netlist in the cones, %d leaves" % (len(cone_cells), len(leaves)))


# VERIFY
# The final netlist against the patched synthesis, register by register, on the same random words. A taken
# spare flop stands for the register whose name its output net carries. Sign-off proves the same; this only
# stops a faulty layout before it is signed off.
def verify(arguments):
    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    patched = Design(arguments.patched, cells)
    final = Design(arguments.final, cells)
    skipped = arguments.skip
    outputs = {instance["pins"].get("Q"): register_key(name) for name, instance in patched.instances.items()
               if patched.kind(name) == "register"}
    keys = {}
    for name, instance in final.instances.items():
        if final.kind(name) == "register" and instance["pins"].get("Q") in outputs \
                and register_key(name) not in outputs.values():
            keys[name] = outputs[instance["pins"]["Q"]]
    words = {}
    patched_simulation = Simulation(patched, arguments.width, words)
    final_simulation = Simulation(final, arguments.width, words, keys)
    patched_points = compare_points(patched, skipped)
    final_points = compare_points(final, (), keys)
    missing = []
    differ = []
    for point, (net, clock) in sorted(patched_points.items()):
        if clock:
            continue
        if point not in final_points:
            missing.append("%s %s/%s" % point)
            continue
        if patched_simulation.value(net) != final_simulation.value(final_points[point][0]):
            differ.append("%s %s/%s" % point)
    print("eco verify: %d points of the patched netlist, %d missing, %d differ" % (len(patched_points), len(missing), len(differ)))
    for line in missing[:20]:
        print("eco verify: missing " + line)
    for line in differ[:20]:
        print("eco verify: differs " + line)
    if missing or differ:
        sys.exit(1)


# PLAN
# The mapped cones become Tcl lists for the layout script. Buffers of the mapping are dropped, because the
# layout places its own repeaters by distance.
def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = "" if value is None else str(value)
    return "{%s}" % text


def write_plan(arguments):
    cells = read_liberty(arguments.liberty)
    cones = json.load(open(arguments.cones))
    mapped = Design(arguments.mapped, cells)
    alias = {}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    gates = []
    for name, instance in sorted(mapped.instances.items()):
        if instance["master"] not in arguments.kinds.split() + [ASSIGN]:
            raise SystemExit("eco plan: the mapping used %s, which is no spare kind" % instance["master"])
        if mapped.is_buffer(name):
            output = mapped.output_pin(name)[0]
            alias[instance["pins"][output]] = instance["pins"][mapped.input_pins(name)[0]]
    for name, instance in sorted(mapped.instances.items()):
        if mapped.is_buffer(name):
            continue
        pins = []
        for pin, net in sorted(instance["pins"].items()):
            pins += [pin, resolve(net)]
        gates.append([name, instance["master"], pins])

    leaves = []
    for leaf in cones["leaves"]:
        if leaf["kind"] == "base":
            leaves.append([leaf["port"], "base", leaf["sources"]])
        elif leaf["kind"] == "new":
            leaves.append([leaf["port"], "new", leaf["name"]])
        else:
            leaves.append([leaf["port"], "constant", leaf["value"]])

    registers = []
    for target in cones["targets"]:
        net = resolve(target["port"])
        if target["new"]:
            reset = target["reset"] if target["reset"] else []
            registers.append([target["key"], "new", target["q"], net, target["clock"], reset])
        else:
            registers.append([target["key"], "changed", target["base_instance"], net, [], []])

    with open(arguments.out, "w") as handle:
        handle.write("set eco_gates {\n%s\n}\n" % "\n".join("  " + tcl(gate) for gate in gates))
        handle.write("set eco_leaves {\n%s\n}\n" % "\n".join("  " + tcl(leaf) for leaf in leaves))
        handle.write("set eco_registers {\n%s\n}\n" % "\n".join("  " + tcl(register) for register in registers))
    kinds = {}
    for gate in gates:
        kinds[gate[1]] = kinds.get(gate[1], 0) + 1
    print("eco plan: %d gates (%s), %d registers" % (len(gates),
          ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())), len(registers)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cones = commands.add_parser("cones")
    cones.add_argument("--liberty", required=True)
    cones.add_argument("--base", required=True)
    cones.add_argument("--patched", required=True)
    cones.add_argument("--out", required=True)
    cones.add_argument("--width", type=int, default=10240)
    cones.add_argument("--seed", type=int, default=1)
    cones.add_argument("--skip", action="append", default=[])
    plan = commands.add_parser("plan")
    plan.add_argument("--liberty", required=True)
    plan.add_argument("--cones", required=True)
    plan.add_argument("--mapped", required=True)
    plan.add_argument("--kinds", required=True)
    plan.add_argument("--out", required=True)
    check = commands.add_parser("verify")
    check.add_argument("--liberty", required=True)
    check.add_argument("--patched", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--width", type=int, default=10240)
    check.add_argument("--seed", type=int, default=2)
    check.add_argument("--skip", action="append", default=[])
    arguments = parser.parse_args()
    if arguments.command == "cones":
        find_cones(arguments)
    elif arguments.command == "verify":
        verify(arguments)
    else:
        write_plan(arguments)


if __name__ == "__main__":
    main()
