#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from power_table import TableError, list_table, plain, read_activity


# PACKAGE
PARAMETER = re.compile(r"^\s*parameter\s+int\s+(\w+)\s*=\s*([^;]+);")


def read_package(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = PARAMETER.match(line)
            if not match:
                continue
            name, expression = match.groups()
            for known, value in values.items():
                expression = re.sub(rf"\b{known}\b", str(value), expression)
            if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
                raise TableError(f"{path}: cannot evaluate {name} = {expression}")
            values[name] = eval(expression.replace("/", "//"))
    for name in ("CHANNELS", "DELAY_CYCLES"):
        if name not in values:
            raise TableError(f"{path}: no parameter {name}")
    return values


def read_components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside and stripped.startswith("- "):
                fields = stripped.split()
                cells[plain(fields[1])] = fields[2]
    if not cells:
        raise TableError(f"{path}: no components")
    return cells


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")


def is_flop(cell):
    return cell.startswith("sg13g2_sdfr") or cell.startswith("sg13g2_dfr")


# ACTIVITY
# A figure is either the static probability of a pin (the share of the run in which it is 1) or its toggles a
# second, which become events a cycle of the gate's own clock.
class Signals:
    def __init__(self, activity, cells):
        self.activity = activity
        self.registers = collections.defaultdict(list)
        for name, cell in cells.items():
            if is_flop(cell):
                self.registers[re.sub(r"\$_.*$", "", name)].append(name)

    def pin(self, name):
        if name not in self.activity:
            raise TableError(f"no activity for {name}")
        return self.activity[name]

    def register(self, name, pin="Q"):
        instances = self.registers.get(name)
        if not instances or len(instances) != 1:
            raise TableError(f"no single register {name} in the layout")
        return self.pin(f"{instances[0]}.{pin}")

    def duty(self, name):
        return self.register(name)[1]

    def toggles(self, name):
        return self.register(name)[0]

    def port(self, name):
        return self.pin(name)[1]

    def bits(self, prefix):
        names = sorted(name for name in self.registers if name.startswith(prefix + "["))
        if not names:
            raise TableError(f"no register {prefix} in the layout")
        return names


# BOUNDS
# Each rule takes the gates whose instance name matches its pattern and gives the largest share of the gate's
# clock cycles in which its enable may be 1 on the workload, from the gate's load condition (specification,
# section Power). The pattern's first group, where it has one, is the slot.
HIT_SPACING_CYCLES = 32          # one pulse a channel in 16 ticks of two reference cycles


def row_bound(signals, design, match, clock_hz):
    reset = 1.0 - signals.register("u_accumulator.u_line.pointer[0]", "RESET_B")[1]
    return 1.0 / (design["DELAY_CYCLES"] - 1) + reset


def entry_bound(signals, design, match, clock_hz):
    return 1.0 / HIT_SPACING_CYCLES + signals.duty(f"u_accumulator.u_writer.clear[{match.group(1)}]")


def sums_bound(signals, design, match, clock_hz):
    return signals.duty("u_merge.out_valid") + signals.duty(f"u_accumulator.u_writer.clear[{match.group(1)}]")


def pipeline_bound(signals, design, match, clock_hz):
    return signals.duty("u_merge.out_valid") + signals.toggles("u_ring.u_chain.geometry_request") / clock_hz


def singlet_bound(signals, design, match, clock_hz):
    return sum(signals.duty(name) for name in signals.bits("u_segmenter.out_close"))


def writer_bound(signals, design, match, clock_hz):
    words = 2 ** len(signals.bits("u_accumulator.u_writer.word"))
    return words * sum(signals.duty(name) for name in signals.bits("u_segmenter.out_dump"))


def toggle_bound(register):
    return lambda signals, design, match, clock_hz: signals.toggles(register) / clock_hz


def load_bound(signals, design, match, clock_hz):
    return signals.port("ring_load")


def parameterizer_bound(signals, design, match, clock_hz):
    return sum(signals.duty(name) for name in signals.bits("u_parameterizer.state"))


RULES = [
    ("delay-line rows", r"u_accumulator\.u_line\.g_row\[\d+\]\.", "its row in the write pointer's turn",
     "1 / (DELAY_CYCLES - 1), and the core reset, which holds the pointer at row 0", row_bound),
    ("slot channel entries", r"u_accumulator\.g_slot\[(\d+)\]\.u_slot\.g_entry\[\d+\]\.",
     "an add to its channel, or the slot's clear",
     "1 / 32 (hit spacing), and the slot's clear", entry_bound),
    ("slot sums and entry read", r"u_accumulator\.g_slot\[(\d+)\]\.u_slot\.u_\w+_gate\.",
     "the slot's add, or its clear", "merged pulses, and the slot's clear", sums_bound),
    ("pipeline stages", r"u_accumulator\.u_(s\d|geometry)_gate\.", "a pulse or a geometry access in the stage",
     "merged pulses and geometry requests", pipeline_bound),
    ("singlet stages", r"u_accumulator\.u_s\d_singlet_gate\.", "a close marker, then the decision",
     "close markers", singlet_bound),
    ("record writer", r"u_accumulator\.u_writer\.", "a record being written",
     "record words times dump markers", writer_bound),
    ("ring bridge, configuration copy", r"u_ring\.u_bridge\.u_config_gate\.", "a configuration load",
     "configuration requests", toggle_bound("u_ring.u_chain.config_request")),
    ("ring bridge, geometry request", r"u_ring\.u_bridge\.u_geometry_gate\.", "a geometry access",
     "geometry requests", toggle_bound("u_ring.u_chain.geometry_request")),
    ("ring bridge, read word", r"u_ring\.u_bridge\.u_read_gate\.", "a finished geometry read",
     "geometry requests", toggle_bound("u_ring.u_chain.geometry_request")),
    ("ring bridge, status snapshot", r"u_ring\.u_bridge\.u_snapshot_gate\.", "a status request",
     "status requests", toggle_bound("u_ring.u_chain.status_request")),
    ("ring chain, shadow", r"u_ring\.u_chain\.u_shadow_gate\.", "an accepted load",
     "``ring_load`` high", load_bound),
    ("ring chain, request words", r"u_ring\.u_chain\.u_request_gate\.", "an accepted geometry access",
     "``ring_load`` high", load_bound),
    ("ring chain, status copy", r"u_ring\.u_chain\.u_status_gate\.", "a finished status transfer",
     "status acknowledges", toggle_bound("u_ring.u_bridge.status_ack")),
    ("ring chain, read copy", r"u_ring\.u_chain\.u_read_gate\.", "a finished geometry read",
     "geometry acknowledges", toggle_bound("u_ring.u_bridge.geometry_ack")),
    ("parameterizer", r"u_parameterizer\.", "a flash being computed or sent",
     "state not idle", parameterizer_bound),
]

# The activity file rounds to six digits, and an enable that equals its bound must still pass.
TOLERANCE = 1e-3


# CHECK
def evaluate(activity, cells, design):
    signals = Signals(activity, cells)
    gates = sorted(name for name, cell in cells.items() if is_gate(cell))
    if not gates:
        raise TableError("the layout holds no clock gate")
    members = collections.defaultdict(list)
    failures = []
    for gate in gates:
        for index, (_, pattern, _, _, bound) in enumerate(RULES):
            match = re.match(pattern, gate)
            if match:
                break
        else:
            raise TableError(f"gate {gate} is in no group")
        clock_rate = signals.pin(f"{gate}.CLK")[0]
        if clock_rate <= 0:
            raise TableError(f"gate {gate}: its clock does not toggle")
        fraction = signals.pin(f"{gate}.GATE")[1]
        limit = bound(signals, design, match, clock_rate / 2.0)
        members[index].append((gate, fraction, limit))
        if fraction > limit * (1 + TOLERANCE) + 1e-6:
            failures.append(f"{gate}: open {fraction:.6f} of the cycles, bound {limit:.6f}")

    row_gates = len(members[0])
    entry_gates = len(members[1])
    slots = {re.match(RULES[1][1], gate).group(1) for gate, _, _ in members[1]}
    if row_gates != design["DELAY_CYCLES"] - 1:
        raise TableError(f"{row_gates} delay-line row gates, the package gives {design['DELAY_CYCLES'] - 1}")
    if entry_gates != len(slots) * design["CHANNELS"]:
        raise TableError(f"{entry_gates} slot entry gates, the package gives {len(slots)} x {design['CHANNELS']}")
    for index, rule in enumerate(RULES):
        if not members[index]:
            raise TableError(f"no gate of {rule[0]} in the layout")

    table = []
    for index, (label, _, condition, bound_text, _) in enumerate(RULES):
        entries = members[index]
        widest = max(entries, key=lambda entry: entry[1])
        over = sum(1 for _, fraction, limit in entries if fraction > limit * (1 + TOLERANCE) + 1e-6)
        table.append({"group": label, "gates": len(entries), "condition": condition, "bound_text": bound_text,
                      "largest": widest[1], "largest_gate": widest[0], "bound": widest[2],
                      "over": over})
    return {"gates": len(gates), "rows": table, "failures": failures}


def write_section(lines, result, run):
    lines += ["Gate open fractions", "-------------------", ""]
    lines.append(f"Share of its clock's cycles in which each gate's enable is 1 on the workload of {run}, read "
                 "from the static probability of the gate cell's GATE pin, against the bound of its group "
                 f"(specification, section Power). All {result['gates']} gates were read. Each row gives the "
                 "largest fraction of its group, the bound of that gate, and how many gates of the group are "
                 "over their own bound.")
    lines.append("")
    rows = []
    for row in result["rows"]:
        rows.append([row["group"], str(row["gates"]), row["condition"], row["bound_text"], f"{row['largest']:.6f}",
                     f"{row['bound']:.6f}", str(row["over"])])
    list_table(lines, ["group", "gates", "load condition", "bound from", "largest", "bound", "over"], rows,
               [24, 6, 24, 26, 8, 8, 6])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="sign-off output folder of the workload's power run")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same build")
    parser.add_argument("--package", required=True, help="the package that the build was made from")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = read_package(arguments.package)
    cells = read_components(arguments.layout)
    activity = read_activity(f"{arguments.workload}/activity/activity.tcl")
    result = evaluate(activity, cells, design)

    lines = [f".. Generated by scripts/gating_table.py for {arguments.run}. Do not edit.", ""]
    write_section(lines, result, arguments.run)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))

    print(f"gate open fractions: {result['gates']} gates, CHANNELS {design['CHANNELS']}, "
          f"DELAY_CYCLES {design['DELAY_CYCLES']}")
    for row in result["rows"]:
        print(f"{row['group']:34} {row['gates']:4} largest {row['largest']:.6f} bound {row['bound']:.6f} "
              f"over {row['over']}")
    for failure in result["failures"]:
        print(f"over its bound: {failure}")
    if result["failures"]:
        print(f"GATING CHECK FAIL: gates over their bound: {len(result['failures'])}")
        sys.exit(1)
    print("GATING CHECK PASS")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"GATING CHECK FAIL: {error}")
        sys.exit(1)
