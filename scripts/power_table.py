#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys


class TableError(Exception):
    pass


# READERS
def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise TableError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise TableError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: unreadable power") from None
            instances[plain(fields[0])] = (fields[1], *values)
    if not instances:
        raise TableError(f"{path}: no instance")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # the table ends where the code that applies it begins
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise TableError(f"{path}:{number}: unparsed line")
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise TableError(f"{path}: no activity")
    return activity


def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            raise TableError(f"{path}: no figure {key}")
    return figures


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                net = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                cells[plain(fields[1])] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    nets[net] = []
                    header = True
                if net is None or not header:
                    continue
                text = stripped.split("+", 1)[0]
                for instance, pin in CONNECTION.findall(text):
                    nets[net].append((plain(instance), pin))
                if "+" in stripped or stripped.endswith(";"):
                    header = False
    if not cells or not nets:
        raise TableError(f"{path}: no components or nets")
    return cells, nets


# CELL KINDS
def is_flop(cell):
    return cell.startswith("sg13g2_sdfr") or cell.startswith("sg13g2_dfr")


def is_memory(cell):
    return cell.startswith("RM_IHPSG13")


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
OUTPUT_PINS = {"X", "Y", "GCLK"}


# CLOCK NETWORK
# Each domain is walked from its root net through buffers, inverters and gates to the clock pins of registers
# and memories. The test input of a clock mux (A1) belongs to shift mode and is not followed.
def clock_network(cells, nets, ports):
    loads = collections.defaultdict(list)
    drives = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            cell = cells.get(instance)
            if cell is None:
                raise TableError(f"net {net}: unknown instance {instance}")
            if pin in OUTPUT_PINS or pin == "Q" or pin.endswith("DOUT"):
                drives[(instance, pin)] = net
            else:
                loads[net].append((instance, pin))

    muxes = {}
    for instance, cell in cells.items():
        match = re.match(r"u_clocks\.u_(\w+)_mux\.u_cell$", instance)
        if match:
            muxes[instance] = match.group(1)
    roots = {"ref": ports["ref_clk"]}
    for mux, name in muxes.items():
        roots[name] = drives[(mux, "X")]

    domains = {}
    for domain, root in roots.items():
        tree = {}        # buffer: (level, parent buffer)
        sinks = {}       # register or memory: parent buffer
        ports_reached = []
        frontier = [(root, None, 0)]
        while frontier:
            net, parent, level = frontier.pop()
            if net in ports.values():
                ports_reached.extend(port for port, port_net in ports.items() if port_net == net and net != root)
            for instance, pin in loads.get(net, []):
                cell = cells[instance]
                if instance in muxes:
                    continue
                if is_flop(cell) or is_memory(cell):
                    if pin in CLOCK_PINS:
                        sinks.setdefault(instance, parent)
                    continue
                if is_buffer(cell) or is_gate(cell):
                    if pin not in ("A", "CLK"):
                        continue
                    tree[instance] = (level + 1, parent)
                    for output in OUTPUT_PINS:
                        if (instance, output) in drives:
                            frontier.append((drives[(instance, output)], instance, level + 1))
        domains[domain] = {"root": root, "tree": tree, "sinks": sinks, "ports": sorted(ports_reached)}
    return domains, muxes


def tree_levels(domain):
    tree = domain["tree"]
    children = collections.Counter(parent for parent in domain["sinks"].values())
    padding = [name for name in tree if "root_delay" in name]
    depth_of_padding = max((tree[name][0] for name in padding), default=0)
    levels = collections.Counter()
    for name, (level, _) in tree.items():
        if "root_delay" in name:
            continue
        levels[level - depth_of_padding] += 1
    leaves = sum(1 for name in tree if children[name] > 0)
    return padding, levels, leaves


# FLOP GROUPS
# The first pattern that matches a register's name gives its group.
GROUPS = [
    ("accumulator delay line", r"u_accumulator\.u_line\."),
    ("slot channel entries", r"u_accumulator\.g_slot\[\d\]\.u_slot\.(vector|g_entry)\["),
    ("slot sums, flags and entry read", r"u_accumulator\.g_slot\[\d\]\.u_slot\."),
    ("record writer", r"u_accumulator\.u_writer\."),
    ("accumulator pipeline", r"u_accumulator\."),
    ("shape stage", r"u_segmenter\.u_shape\."),
    ("segmenter", r"u_segmenter\."),
    ("ring bridge", r"u_ring\.u_bridge\."),
    ("ring chain", r"u_ring\.u_chain\."),
    ("queues (4)", r"g_link\[\d\]\.u_queue\."),
    ("link ingest (4)", r"g_link\[\d\]\.u_ingest\."),
    ("merge", r"u_merge\."),
    ("histogram pipeline and sums", r"u_histogram\."),
    ("parameterizer", r"u_parameterizer\."),
    ("readout and record FIFO", r"u_(readout|record_fifo)\."),
    ("trigger", r"u_trigger\."),
    ("timebase", r"u_timebase\."),
    ("clocks and resets", r"u_clocks\."),
]


def flop_group(name):
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            return label
    raise TableError(f"register {name} is in no group")


MEMORY_NAMES = [
    ("histogram SRAM, bank 0", r"u_histogram\.u_bank0\."),
    ("histogram SRAM, bank 1", r"u_histogram\.u_bank1\."),
    ("queue SRAMs (4)", r"g_link\[\d\]\.u_queue\."),
    ("record FIFO SRAM", r"u_record_fifo\."),
    ("geometry SRAM", r"u_accumulator\."),
]


def memory_label(name):
    for label, pattern in MEMORY_NAMES:
        if re.match(pattern, name):
            return label
    raise TableError(f"memory {name} is in no group")


# LOAD CONDITIONS
# Each group's load condition as the register that holds it, or a register whose toggles count it. "duty" is
# the fraction of its clock's cycles in which the register is high, "events" the register's toggles a cycle (a
# pointer's lowest bit toggles once a write, an acknowledge toggle once a transfer), "port" the duty of an input.
LOAD_CONDITIONS = [
    ("accumulator delay line", "shift, every cycle", "always", []),
    ("slot channel entries", "add, each slot (s4_add)", "duty",
     ["u_accumulator.s4_add[0]", "u_accumulator.s4_add[1]"]),
    ("slot channel entries", "clear, each slot", "duty",
     ["u_accumulator.u_writer.clear[0]", "u_accumulator.u_writer.clear[1]"]),
    ("slot sums, flags and entry read", "moment add, each slot (s6_add)", "duty",
     ["u_accumulator.s6_add[0]", "u_accumulator.s6_add[1]"]),
    ("accumulator pipeline", "valid entry at the output register of the gated line", "duty",
     ["u_accumulator.u_line.out_control[5]"]),
    ("record writer", "writer active", "duty", ["u_accumulator.u_writer.active"]),
    ("shape stage", "evaluate (tick or counted pulse)", "duty", ["u_segmenter.evaluate_r9"]),
    ("segmenter", "evaluate (tick or counted pulse)", "duty", ["u_segmenter.evaluate_r9"]),
    ("segmenter", "pulse valid", "duty", ["u_segmenter.valid_r9"]),
    ("queues (4)", "write, each queue", "events", [f"g_link[{link}].u_queue.write_address[0]" for link in range(4)]),
    ("queues (4)", "read landing (fetch register), each queue", "duty",
     [f"g_link[{link}].u_queue.landing" for link in range(4)]),
    ("link ingest (4)", "word captured, each link", "duty", [f"g_link[{link}].u_ingest.in_valid" for link in range(4)]),
    ("merge", "merged pulse", "duty", ["u_merge.out_valid"]),
    ("histogram pipeline and sums", "pulse valid (r5)", "duty", ["u_histogram.valid_r5"]),
    ("histogram pipeline and sums", "expiry read (r1)", "duty", ["u_histogram.expiry_r1"]),
    ("histogram pipeline and sums", "clear sweep", "duty", ["u_histogram.sweeping"]),
    ("ring bridge", "configuration load", "events", ["u_ring.u_bridge.config_ack"]),
    ("ring bridge", "geometry transfer", "events", ["u_ring.u_bridge.geometry_ack"]),
    ("ring bridge", "status snapshot", "events", ["u_ring.u_bridge.status_ack"]),
    ("ring chain", "frame shift, every cycle", "always", []),
    ("ring chain", "ring load (shadow)", "port", ["ring_load"]),
    ("ring chain", "ring capture (status copy)", "port", ["ring_capture"]),
    ("parameterizer", "divider busy", "duty", ["u_parameterizer.u_divider.busy"]),
    ("parameterizer", "square root busy", "duty", ["u_parameterizer.u_sqrt.busy"]),
    ("readout and record FIFO", "readout word valid", "duty", ["u_readout.rd_valid"]),
]

# HISTOGRAM SRAM PORTS
# A port's enable is its macro's MEN pin. Its accesses come from the expiry pipeline, one read and one clear
# of each bank a tick, and from the merged pulses, each read and written in one bank. The expiry registers
# carry the same duty as the expiry strobe that they delay.
BANKS = ["u_histogram.u_bank0.u_sram.u_macro", "u_histogram.u_bank1.u_sram.u_macro"]
EXPIRY_READ = "u_histogram.expiry_r1"
EXPIRY_CLEAR = "u_histogram.expiry_r2"
SWEEP = "u_histogram.sweeping"
UPDATE_READ = "u_histogram.valid_r5"
UPDATE_WRITE = "u_histogram.valid_r6"
UPDATE_LATE = "u_histogram.late_r6"

# Internal energy of a flop's Q, D and SCD pins a transition, taken at most 0.03 pJ from the kit's typical
# Liberty (sdfrbpq, functional mode, slews below 0.33 ns). Whatever internal power those transitions cannot
# explain is drawn at the clock pin.
DATA_PIN_ENERGY_J = 0.03e-12
DATA_PINS = ("Q", "D", "SCD")


# RUN
class Run:
    def __init__(self, folder):
        self.folder = folder
        self.instances = read_instances(f"{folder}/power/instances.tsv")
        self.activity = read_activity(f"{folder}/activity/activity.tcl")
        self.figures = read_figures(f"{folder}/report.json")

    def pin(self, name):
        if name not in self.activity:
            raise TableError(f"{self.folder}: no activity for {name}")
        return self.activity[name]

    def power(self, name):
        if name not in self.instances:
            raise TableError(f"{self.folder}: no power for {name}")
        return self.instances[name][4]


def register_instances(cells):
    registers = {}
    for name, cell in cells.items():
        if is_flop(cell):
            registers[re.sub(r"\$_.*$", "", name)] = name
    return registers


def clock_hz(run, instance):
    return run.pin(f"{instance}.CLK")[0] / 2.0


def condition_value(run, registers, kind, names):
    if kind == "always":
        return 1.0
    if kind != "port" and any(name not in registers for name in names):
        return None
    values = []
    for name in names:
        if kind == "port":
            values.append(run.pin(name)[1])
            continue
        instance = registers[name]
        rate, duty = run.pin(f"{instance}.Q")
        values.append(duty if kind == "duty" else rate / clock_hz(run, instance))
    return sum(values) / len(values)


# ANALYSIS
def analyse(run, cells, domains):
    tree = {}
    for domain in domains.values():
        tree.update(domain["tree"])
    kinds = collections.defaultdict(lambda: [0, 0.0])
    groups = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "clock_mw": 0.0, "toggles": 0.0, "hz": []})
    memories = collections.defaultdict(lambda: [0, 0.0])
    flop_parts = collections.Counter()
    total = 0.0
    for name, cell in cells.items():
        if name not in run.instances:
            if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
                continue
            raise TableError(f"{run.folder}: no power for {name}")
    for name, (cell, internal, switching, leakage, power) in run.instances.items():
        if name not in cells:
            raise TableError(f"{run.folder}: {name} is not in the layout")
        total += power
        if is_flop(cell):
            data = sum(run.pin(f"{name}.{pin}")[0] for pin in DATA_PINS) * DATA_PIN_ENERGY_J
            data = min(data, internal)
            flop_parts["clock"] += internal - data
            flop_parts["data"] += data
            flop_parts["switching"] += switching
            flop_parts["leakage"] += leakage
            kinds["flops"][0] += 1
            kinds["flops"][1] += power
            group = groups[flop_group(name)]
            group["flops"] += 1
            group["mw"] += power * 1e3
            group["clock_mw"] += (internal - data) * 1e3
            hz = clock_hz(run, name)
            group["toggles"] += run.pin(f"{name}.Q")[0] / hz if hz else 0.0
            group["hz"].append(hz)
        elif is_gate(cell):
            kinds["gates"][0] += 1
            kinds["gates"][1] += power
        elif is_memory(cell):
            memories[memory_label(name)][0] += 1
            memories[memory_label(name)][1] += power
        elif name in tree or re.match(r"u_clocks\.u_\w+_(mux|buffer)\.u_cell$", name) or name.startswith("clkbuf_"):
            kind = "leaf" if is_leaf(name, domains) else "upper"
            kinds[f"tree {kind}"][0] += 1
            kinds[f"tree {kind}"][1] += power
        else:
            kinds["other"][0] += not cell.startswith("sg13g2_fill")
            kinds["other"][1] += power
    shares = tree_shares(run, domains, cells)
    return {"total": total, "kinds": kinds, "flop_parts": flop_parts, "groups": groups, "memories": memories,
            "shares": shares}


def is_leaf(name, domains):
    for domain in domains.values():
        if name in domain["tree"]:
            return name in domain["leaves"]
    return False


def tree_shares(run, domains, cells):
    # Each buffer's power is shared equally by the sinks below it, and a leaf buffer's by the sinks it drives.
    leaf = collections.Counter()
    whole = collections.Counter()
    for domain in domains.values():
        below = collections.defaultdict(list)
        for sink, parent in domain["sinks"].items():
            node = parent
            while node is not None:
                below[node].append(sink)
                node = domain["tree"][node][1]
        for node, sinks in below.items():
            power = run.power(node) * 1e3 / len(sinks)
            for sink in sinks:
                label = flop_group(sink) if is_flop(cells[sink]) else "SRAM clock pins"
                whole[label] += power
                if node in domain["leaves"]:
                    leaf[label] += power
    return {"leaf": leaf, "whole": whole}


def bank_ports(run, registers):
    def duty(name):
        if name not in registers:
            raise TableError(f"no register {name} for the histogram port check")
        return run.pin(f"{registers[name]}.Q")[1]

    rows = []
    for index, bank in enumerate(BANKS):
        for port, expiry in (("A", duty(EXPIRY_READ)), ("B", duty(EXPIRY_CLEAR) + duty(SWEEP))):
            rate, enable = run.pin(f"{bank}.{port}_MEN")
            clock = run.pin(f"{bank}.{port}_CLK")[0] / 2.0
            rows.append({"bank": index, "port": port, "enable": enable, "toggles": rate / clock, "expiry": expiry})
    reads = duty(UPDATE_READ)
    writes = duty(UPDATE_WRITE) - duty(UPDATE_LATE)
    return rows, reads, writes


# OUTPUT
def mw(value):
    return f"{value:.2f}"


def duty_text(value):
    if value is None:
        return "register not in this build"
    if value == 0:
        return "0"
    if value >= 0.01:
        return f"{100 * value:.1f} %"
    return f"{100 * value:.3f} %"


def list_table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {cell}")
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="sign-off output folder of the workload's power run")
    parser.add_argument("--idle", required=True, help="sign-off output folder of the idle window's power run")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same build")
    parser.add_argument("--package", required=True, help="the package that the build was made from")
    parser.add_argument("--run", required=True, help="what the tables come from, such as 'run R10'")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells, nets = read_def(arguments.layout)
    ports = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                ports[pin] = net
    for port in ("ref_clk", "cfg_clk"):
        if port not in ports:
            raise TableError(f"{arguments.layout}: no port {port}")
    domains, _ = clock_network(cells, nets, ports)
    for domain in domains.values():
        parents = collections.Counter(domain["sinks"].values())
        domain["leaves"] = {node for node in domain["tree"] if parents[node] > 0}
        if not domain["sinks"]:
            raise TableError(f"clock domain {domain['root']} reaches no register")
    registers = register_instances(cells)

    runs = {"workload": Run(arguments.workload), "idle": Run(arguments.idle)}
    results = {}
    for key, run in runs.items():
        result = analyse(run, cells, domains)
        reported = run.figures["power_mw"]
        if abs(result["total"] * 1e3 - reported) > 0.005 * reported:
            raise TableError(f"{run.folder}: instances add up to {result['total'] * 1e3:.3f} mW, "
                             f"sign-off reports {reported:.3f} mW")
        results[key] = result

    import gating_table
    try:
        design = gating_table.read_package(arguments.package)
        gating = gating_table.evaluate(runs["workload"].activity, cells, design)
    except gating_table.TableError as error:
        raise TableError(str(error)) from None
    if gating["failures"]:
        raise TableError("gates over their bound: " + "; ".join(gating["failures"]))
    gating_lines = []
    gating_table.write_section(gating_lines, gating, arguments.run)

    write_tables(arguments, cells, domains, registers, runs, results, gating_lines)


def write_tables(arguments, cells, domains, registers, runs, results, gating_lines):
    workload = results["workload"]
    idle = results["idle"]
    lines = [f".. Generated by scripts/power_table.py for {arguments.run}. Do not edit.", ""]
    windows = {key: run.figures["workload_ns"] for key, run in runs.items()}

    # KINDS
    lines += ["Power by kind", "-------------", ""]
    lines.append(f"Typical corner, workload run over {windows['workload'] / 1000:.1f} us and idle window over "
                 f"{windows['idle'] / 1000:.1f} us, in mW.")
    lines.append("")
    rows = []

    def kind_row(label, count, key_workload, key_idle):
        rows.append([label, count, mw(key_workload), mw(key_idle)])

    flops = workload["kinds"]["flops"]
    kind_row("flops", f"{flops[0]:,}", flops[1] * 1e3, idle["kinds"]["flops"][1] * 1e3)
    parts = [("clock", "internal power at the clock pin"), ("data", "internal power of data transitions (at most)"),
             ("switching", "switching of their outputs"), ("leakage", "leakage")]
    for key, label in parts:
        kind_row(f"flops, {label}", "", workload["flop_parts"][key] * 1e3, idle["flop_parts"][key] * 1e3)
    leaf = workload["kinds"]["tree leaf"]
    upper = workload["kinds"]["tree upper"]
    kind_row("clock tree", f"{leaf[0] + upper[0]:,}", (leaf[1] + upper[1]) * 1e3,
             (idle["kinds"]["tree leaf"][1] + idle["kinds"]["tree upper"][1]) * 1e3)
    kind_row("clock tree, leaf buffers", f"{leaf[0]:,}", leaf[1] * 1e3, idle["kinds"]["tree leaf"][1] * 1e3)
    kind_row("clock tree, upper levels, root delays, clock muxes and output buffers", f"{upper[0]:,}", upper[1] * 1e3,
             idle["kinds"]["tree upper"][1] * 1e3)
    gates = workload["kinds"]["gates"]
    kind_row("clock gates", f"{gates[0]:,}", gates[1] * 1e3, idle["kinds"]["gates"][1] * 1e3)
    memory_total = sum(value[1] for value in workload["memories"].values())
    kind_row("SRAMs", f"{sum(value[0] for value in workload['memories'].values())}", memory_total * 1e3,
             sum(value[1] for value in idle["memories"].values()) * 1e3)
    for label, _ in MEMORY_NAMES:
        kind_row(label, workload["memories"][label][0], workload["memories"][label][1] * 1e3,
                 idle["memories"][label][1] * 1e3)
    other = workload["kinds"]["other"]
    kind_row("other logic", f"{other[0]:,}", other[1] * 1e3, idle["kinds"]["other"][1] * 1e3)
    kind_row("total", "", workload["total"] * 1e3, idle["total"] * 1e3)
    rows.append(["sign-off's power_mw", "", f"{runs['workload'].figures['power_mw']:.2f}",
                 f"{runs['idle'].figures['power_mw']:.2f}"])
    list_table(lines, ["kind", "instances", "workload", "idle"], rows, [50, 12, 12, 12])

    # GROUPS
    lines += ["Power by register group", "-----------------------", ""]
    lines.append("Flop power of each group, its clock-pin part, and the clock tree's power shared out over the "
                 "sinks (leaf buffers by the sinks they drive, every buffer by the sinks below it), in mW. "
                 "Toggles are Q transitions a flop and clock cycle on the workload.")
    lines.append("")
    rows = []
    labels = [label for label, _ in GROUPS] + ["SRAM clock pins"]
    for label in labels:
        group = workload["groups"].get(label)
        idle_group = idle["groups"].get(label)
        if group:
            hz = collections.Counter(round(value / 1e6) for value in group["hz"]).most_common(1)[0][0]
            rows.append([label, f"{group['flops']:,}", f"{hz}", mw(group["mw"]), mw(group["clock_mw"]),
                         mw(workload["shares"]["leaf"][label]), mw(workload["shares"]["whole"][label]),
                         mw(idle_group["mw"]), f"{group['toggles'] / group['flops']:.4f}"])
        else:
            rows.append([label, "", "", "", "", mw(workload["shares"]["leaf"][label]),
                         mw(workload["shares"]["whole"][label]), "", ""])
    totals = [sum(workload["groups"][label][key] for label in workload["groups"]) for key in ("flops", "mw", "clock_mw")]
    rows.append(["all", f"{totals[0]:,}", "", mw(totals[1]), mw(totals[2]), mw(sum(workload["shares"]["leaf"].values())),
                 mw(sum(workload["shares"]["whole"].values())),
                 mw(sum(group["mw"] for group in idle["groups"].values())), ""])
    list_table(lines, ["group", "flops", "MHz", "flops, workload", "of which clock pin", "leaf buffers",
                       "whole tree", "flops, idle", "toggles"], rows, [30, 8, 6, 10, 10, 10, 10, 10, 8])

    # LOAD CONDITIONS
    lines += ["Load conditions", "---------------", ""]
    lines.append("Fraction of the group's clock cycles in which its load condition holds, from the activity of "
                 "the register named.")
    lines.append("")
    rows = []
    for group, label, kind, names in LOAD_CONDITIONS:
        values = [condition_value(runs[key], registers, kind, names) for key in ("workload", "idle")]
        where = ", ".join(f"``{name}``" for name in names) if names else ""
        rows.append([group, label, where, duty_text(values[0]), duty_text(values[1])])
    list_table(lines, ["group", "load condition", "register", "workload", "idle"], rows, [22, 28, 34, 8, 8])

    # GATES
    lines += gating_lines

    # HISTOGRAM SRAM PORTS
    lines += ["Histogram SRAM ports", "--------------------", ""]
    lines.append("Duty of each port's enable (MEN) against the accesses that the expiry pipeline and the merged "
                 "pulses make. Port A reads, port B writes. The pulse accesses of both banks together come from "
                 "the histogram's pulse registers and must equal the enables less the expiry accesses.")
    lines.append("")
    rows = []
    checks = []
    for key in ("workload", "idle"):
        ports_rows, reads, writes = bank_ports(runs[key], registers)
        for row in ports_rows:
            rows.append([key, f"bank {row['bank']}, port {row['port']}", duty_text(row["enable"]),
                         f"{row['toggles']:.3f}", duty_text(row["expiry"]), duty_text(row["enable"] - row["expiry"]),
                         mw(results[key]["memories"][f"histogram SRAM, bank {row['bank']}"][1] * 1e3)
                         if row["port"] == "A" else ""])
        for port, pulses in (("A", reads), ("B", writes)):
            left = sum(row["enable"] - row["expiry"] for row in ports_rows if row["port"] == port)
            checks.append(f"{key}, port {port}, both banks: enables less expiry and clear accesses "
                          f"{100 * left:.3f} %, pulse accesses {100 * pulses:.3f} %")
            # a stuck or early enable in one cycle of 5,000 would show
            if abs(left - pulses) > 0.0002:
                raise TableError(f"{key}: histogram port {port} enables less expiry are {left:.5f} of the cycles, "
                                 f"the pulse accesses {pulses:.5f}")
    list_table(lines, ["run", "port", "enable duty", "enable toggles a cycle", "expiry and clear accesses",
                       "pulse accesses", "bank power (mW)"], rows, [10, 18, 10, 10, 10, 10, 10])
    lines += [f"- {check}" for check in checks]
    lines.append("")

    # CLOCK TREE
    lines += ["Clock tree", "----------", ""]
    lines.append("Buffers of each domain's tree in the routed layout, from its root net (the reference pin, or "
                 "the test mux of a divided or ring clock) to the register and SRAM clock pins. Levels count "
                 "from the root, below the root delay chain.")
    lines.append("")
    rows = []
    names = {"ref": "ref_clk", "smp": "smp_clk", "rdo": "rdo_clk", "ring": "cfg_clk (ring)"}
    for key, domain in domains.items():
        padding, levels, leaves = tree_levels(domain)
        power = sum(runs["workload"].power(node) for node in domain["tree"]) * 1e3
        rows.append([names.get(key, key), f"{len(domain['sinks']):,}", str(len(padding)),
                     ", ".join(str(levels[level]) for level in sorted(levels)), f"{leaves:,}",
                     f"{len(domain['tree']):,}", ", ".join(domain["ports"]) or "", mw(power)])
    list_table(lines, ["domain", "sinks", "root delay buffers", "buffers by level", "leaf buffers",
                       "all buffers", "output ports", "workload mW"], rows, [14, 8, 8, 30, 8, 8, 14, 8])

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, KeyError) as error:
        print(f"POWER TABLE FAIL: {error}", file=sys.stderr)
        sys.exit(1)
