# Power by clock branch

import collections
import json
import re

# Functional clock domains
DOMAINS = {"core_clk": "core_clk", "conv_clk": "conv_clk", "host_clk": "host_clk"}
ROOT_GATES = {
    "u_clock_reset.u_fft_gate.latch_gate": "fft",
    "u_clock_reset.u_work_gate.latch_gate": "work",
    "u_clock_reset.u_mac_gate.latch_gate": "mac",
    "u_clock_reset.u_fio_gate.latch_gate": "frame_io",
    "u_clock_reset.u_parser_gate.latch_gate": "parser",
    "u_clock_reset.u_lane_gate.latch_gate": "lane",
    "u_clock_reset.u_host_gate.latch_gate": "host",
    "u_clock_reset.u_pass_gate.latch_gate": "pass",
    "u_clock_reset.u_sine_gate.latch_gate": "sine",
}
# Clock pass-through pins
THROUGH = (
    (re.compile(r"sg13g2_(buf|dlygate|dlyb|clkbuf)"), ("A",), "X"),
    (re.compile(r"sg13g2_inv"), ("A",), "Y"),
    (re.compile(r"sg13g2_mux2"), ("A0", "A1"), "X"),
    (re.compile(r"sg13g2_s?lgcp"), ("CLK",), "GCLK"),
)
GATE = re.compile(r"sg13g2_s?lgcp")
SINK_PINS = ("CLK", "A_CLK", "B_CLK", "GATE")


class BranchError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


# Read a flat netlist
def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1] if ";" in text else text
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        instances[clean(name)] = (master, connections)
    if not instances:
        raise BranchError(f"no instances in {path}")
    return instances


def through_pins(master):
    for pattern, inputs, output in THROUGH:
        if pattern.match(master):
            return inputs, output
    return None


# Trace each functional clock
def trace_tree(instances):
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    tree = {}
    sinks = {}
    for port, domain in DOMAINS.items():
        if port not in loads:
            raise BranchError(f"clock port {port} drives nothing in the netlist")
        stack = [(port, (), ())]
        while stack:
            net, gates, path = stack.pop()
            for name, pin in loads[net]:
                master, pins = instances[name]
                passing = through_pins(master)
                if passing and pin in passing[0]:
                    if name in tree:
                        continue
                    own = gates + (name,) if GATE.match(master) else gates
                    tree[name] = {"domain": domain, "parent": gates[-1] if gates else None,
                                  "gate": bool(GATE.match(master))}
                    output = pins.get(passing[1])
                    if output:
                        stack.append((output, own, path + (name,)))
                elif pin in SINK_PINS:
                    sinks[f"{name}/{pin}"] = {"instance": name, "domain": domain, "gates": gates, "path": path}
    return tree, sinks


# Name an enable gate
def gate_label(name, instances, registers=None):
    if name in ROOT_GATES:
        return f"root {ROOT_GATES[name]}"
    names = [re.sub(r"(\[\d+\])?\$.*$", "", register) for register in (registers or {}).get(name, [])]
    if not names:
        return f"enable {instances[name][1].get('GATE', name)}"
    common = names[0]
    for other in names[1:]:
        while not other.startswith(common):
            common = common[:-1]
    common = common.rstrip("[._") or names[0]
    return f"enable {common}"


# Sum the power of each branch
def breakdown(instances, tree, sinks, power, activity):
    branches = collections.OrderedDict()

    def branch(domain, gate):
        key = (domain, gate)
        if key not in branches:
            branches[key] = {"domain": domain, "gate": gate, "registers": 0, "clocked": 0,
                             "register_w": 0.0, "tree_w": 0.0}
        return branches[key]

    # Split tree power by sink count
    below = collections.defaultdict(collections.Counter)
    for name, sink in sinks.items():
        chain = sink["gates"]
        for cell in sink["path"]:
            info = tree[cell]
            if info["gate"]:
                continue
            # The cell's share goes to the branch of the next gate below it on the sink's path, or to the
            # gate above it when the sink hangs straight below that gate (None: the ungated branch)
            parent = info["parent"]
            index = chain.index(parent) + 1 if parent else 0
            child = chain[index] if index < len(chain) else parent
            below[cell][(sink["domain"], child)] += 1
        branch(sink["domain"], chain[-1] if chain else None)

    for name, info in tree.items():
        watts = power.get(name, 0.0)
        if info["gate"]:
            branch(info["domain"], name)["tree_w"] += watts
            continue
        counts = below.get(name)
        if not counts:
            branch(info["domain"], info["parent"])["tree_w"] += watts
            continue
        total = sum(counts.values())
        for key, count in counts.items():
            branch(*key)["tree_w"] += watts * count / total

    registers = collections.defaultdict(list)
    for name, sink in sinks.items():
        gate = sink["gates"][-1] if sink["gates"] else None
        row = branch(sink["domain"], gate)
        row["registers"] += 1
        row["register_w"] += power.get(sink["instance"], 0.0)
        if activity.get(name, 0.0) > 0:
            row["clocked"] += 1
        registers[gate].append(sink["instance"])

    for row in branches.values():
        gate = row["gate"]
        row["label"] = "ungated" if gate is None else gate_label(gate, instances, registers)
        row["root"] = "ungated"
        if gate is not None:
            top = gate
            while tree[top]["parent"] is not None:
                top = tree[top]["parent"]
            row["root"] = gate_label(top, instances) if top in ROOT_GATES else "enable gates"
        row["total_w"] = row["register_w"] + row["tree_w"]
    return list(branches.values())


def read_power(path):
    # OpenROAD writes Tcl escapes into the names, which JSON does not allow
    text = open(path).read().replace("\\", "")
    return {item["name"]: item["total"] for item in json.loads(text)}


def read_activity(path):
    activity = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            raise BranchError(f"unparsed line in {path}: {line.strip()}")
        activity[fields[0].replace("\\", "")] = float(fields[1])
    return activity


# Group the branches by domain and root gate
def summary(rows):
    groups = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: (row["domain"], row["root"])):
        if row["gate"] is not None and row["root"] == "enable gates":
            label = "enable gates on the trunk"
        else:
            label = row["root"]
        key = (row["domain"], label)
        group = groups.setdefault(key, {"domain": row["domain"], "branch": label, "gates": 0, "registers": 0,
                                        "clocked": 0, "register_w": 0.0, "tree_w": 0.0, "total_w": 0.0})
        group["gates"] += row["gate"] is not None and not row["label"].startswith("root")
        for field in ("registers", "clocked", "register_w", "tree_w", "total_w"):
            group[field] += row[field]
    return list(groups.values())
