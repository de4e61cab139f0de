import json
import re
import sys

GROUP_BITS = 8
UNITS = ("u_ctrl", "u_input", "u_search", "u_fit", "u_warp", "u_mosaic", "u_regs",
         "u_frame_store", "u_kernel_store", "u_mosaic_store")


def fail(message):
    sys.exit(f"activity: FAIL {message}")


def instance_of(cell_name):
    if not cell_name.startswith("$flatten"):
        return ""
    tokens = re.split(r"\.(?=[\\$])", cell_name[len("$flatten"):])
    return ".".join(token.lstrip("\\") for token in tokens[:-1])


def unit_of(path):
    first = path.split(".")[0]
    return first if first in UNITS else "top"


def runs(indices):
    indices = sorted(indices)
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            yield start, previous
            start = index
        previous = index
    yield start, previous


def block_of(cell):
    found = re.match(r"[^:]*:\d+", cell["attributes"].get("src", ""))
    return found.group(0) if found else "unknown"


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    return default if value is None else int(value, 2)


def extract(netlist_path, top_name):
    with open(netlist_path) as source:
        top = json.load(source)["modules"].get(top_name)
    if top is None:
        fail(f"no module {top_name} in {netlist_path}")

    # public names of every bit, with their scope
    names = {}
    widths = {}
    for name, net in top["netnames"].items():
        if net["hide_name"] or "hdlname" not in net["attributes"]:
            continue
        path = net["attributes"]["hdlname"].split(" ")
        widths[".".join(path)] = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((".".join(path[:-1]), ".".join(path), index))

    ports = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name

    gates = {}
    gate_outputs = {}
    for name, cell in top["cells"].items():
        if cell["type"].startswith("efov_clock_gate"):
            connections = cell["connections"]
            gates[name] = {"clock": connections["clk"][0], "enable": connections["enable"][0]}
            gate_outputs[connections["gclk"][0]] = name
    if not gates:
        fail("no instance of efov_clock_gate in the design")

    def clock_of(bit, what):
        if bit in gate_outputs:
            return gate_outputs[bit]
        if bit in ports:
            return ports[bit]
        fail(f"the clock of {what} comes from neither a port nor a clock gate")

    for name, gate in gates.items():
        gate["parent"] = clock_of(gate["clock"], name)
    for name, gate in gates.items():
        root = name
        while root in gates:
            root = gates[root]["parent"]
        gate["root"] = root
        unit_gate = name
        while gates[unit_gate]["parent"] in gates:
            unit_gate = gates[unit_gate]["parent"]
        gate["unit_gate"] = unit_gate

    def public(bit, scope):
        for candidate_scope, wire, index in names.get(bit, []):
            if candidate_scope == scope:
                return wire, index
        return None

    # a name that holds register bits alone, each once, is preferred to a port or a sign extension of it
    register_bits = set()
    for cell in top["cells"].values():
        if re.fullmatch(r"\$a?l?s?dff[a-z]*", cell["type"]):
            register_bits.update(bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int))
    pure = set()
    for name, net in top["netnames"].items():
        bits = net["bits"]
        if "hdlname" in net["attributes"] and len(set(map(str, bits))) == len(bits) \
                and all(bit in register_bits for bit in bits):
            pure.add(".".join(net["attributes"]["hdlname"].split(" ")))

    slices = []
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind.startswith("$memwr"):
            wire = cell["parameters"]["MEMID"].lstrip("\\")
            if any(entry["wire"] == wire for entry in slices):
                continue
            path = wire.rsplit(".", 1)[0] if "." in wire else ""
            declared = top["memories"].get(wire)
            if declared is None:
                fail(f"no memory {wire} in the netlist")
            slices.append({"wire": wire, "memory": True, "bits": declared["width"] * declared["size"],
                           "width": declared["width"], "size": declared["size"],
                           "instance": path, "clock": clock_of(cell["connections"]["CLK"][0], wire),
                           "block": block_of(cell)})
            continue
        if not re.fullmatch(r"\$a?l?s?dff[a-z]*", kind) or "Q" not in cell["connections"]:
            continue
        instance = instance_of(cell_name)
        clock = clock_of(cell["connections"]["CLK"][0], cell_name)
        enable = None
        if "EN" in cell["connections"]:
            bit = cell["connections"]["EN"][0]
            named = public(bit, instance) if isinstance(bit, int) else None
            if named:
                enable = {"wire": named[0], "index": named[1], "level": parameter(cell, "EN_POLARITY", 1)}
        # each run of a register's bits becomes one slice, named by the register that holds most of them
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        owners = {}
        for bit in bits:
            candidates = [entry for entry in names.get(bit, []) if entry[0] == instance] \
                or [entry for entry in names.get(bit, []) if entry[0].startswith(instance)] \
                or names.get(bit, [])
            for scope, wire, index in candidates:
                owners.setdefault(wire, {})[bit] = index
        unnamed = set(bits)
        for wire in sorted(owners, key=lambda wire: (-len(owners[wire]), wire not in pure, -widths[wire], wire)):
            mine = [owners[wire][bit] for bit in bits if bit in unnamed and bit in owners[wire]]
            unnamed -= set(owners[wire])
            for low, high in runs(mine) if mine else []:
                slices.append({"wire": wire, "memory": False, "low": low, "high": high, "bits": high - low + 1,
                               "instance": instance, "clock": clock, "enable": enable,
                               "block": block_of(cell)})
        if unnamed:
            fail(f"{len(unnamed)} bits of {cell_name} have no public name")

    # registers of eight or more bits are groups of their own, narrower ones join their always block's group
    bits_of = {}
    for entry in slices:
        bits_of[entry["wire"]] = bits_of.get(entry["wire"], 0) + entry["bits"]
    groups = {}
    for entry in slices:
        if bits_of[entry["wire"]] >= GROUP_BITS:
            key = entry["wire"]
        else:
            key = f"{entry['instance'] or '(top)'} block {entry['block']}"
        group = groups.setdefault(key, {"name": key, "unit": unit_of(entry["wire"]), "registers": []})
        if entry["wire"] not in group["registers"]:
            group["registers"].append(entry["wire"])
        entry["group"] = key
    return {"top": top_name, "gates": gates, "slices": slices, "groups": groups, "widths": widths,
            "ports": sorted(set(ports.values()))}


def reference(path):
    return "bench.dut." + path


def monitor(netlist_path, top_name, map_path, monitor_path):
    design = extract(netlist_path, top_name)
    slices = design["slices"]
    gates = sorted(design["gates"])
    widths = design["widths"]
    roots = sorted({entry["clock"] for entry in slices if entry["clock"] not in design["gates"]}
                   | {design["gates"][gate]["root"] for gate in gates})

    values = {}
    for entry in slices:
        if not entry["memory"]:
            values.setdefault(entry["wire"], len(values))
        if entry.get("enable"):
            values.setdefault(entry["enable"]["wire"], len(values))

    lines = ["`timescale 1ns/1ps", "", "module efov_activity_top;", "", "  efov_tb bench ();", ""]
    lines += ["  real from_ns;", "  real to_ns;", "  logic window = 1'b0;"]
    lines += [f"  longint unsigned cycles [{len(roots)}];",
              f"  longint unsigned opens [{len(gates)}];",
              f"  longint unsigned changes [{len(slices)}];",
              f"  longint unsigned loads [{len(slices)}];", ""]
    for wire, number in values.items():
        width = widths[wire]
        lines.append(f"  logic [{width - 1}:0] value_{number};")
        lines.append(f"  logic [{width - 1}:0] last_{number};")
        # a stream reads an unpacked array as one vector, and a packed one as it is
        lines.append(f"  assign value_{number} = {{>>{{{reference(wire)}}}}};")
    for number, entry in enumerate(slices):
        if entry["memory"]:
            lines.append(f"  logic [{entry['width'] - 1}:0] memory_{number} [{entry['size']}];")
    lines.append("")

    lines += ["  initial begin",
              "    foreach (cycles[i]) cycles[i] = 0;",
              "    foreach (opens[i]) opens[i] = 0;",
              "    foreach (changes[i]) changes[i] = 0;",
              "    foreach (loads[i]) loads[i] = 0;",
              "    if ($value$plusargs(\"window_from_ns=%f\", from_ns) && $value$plusargs(\"window_to_ns=%f\", to_ns)) begin",
              "      #(from_ns);",
              "      window = 1'b1;",
              "      #(to_ns - from_ns);",
              "      window = 1'b0;",
              "      $display(\"activity: window %.1f to %.1f ns\", from_ns, to_ns);",
              "      foreach (cycles[i]) $display(\"activity: cycles %0d %0d\", i, cycles[i]);",
              "      foreach (opens[i]) $display(\"activity: gate %0d %0d\", i, opens[i]);",
              "      foreach (changes[i]) $display(\"activity: slice %0d %0d %0d\", i, changes[i], loads[i]);",
              "      $finish;",
              "    end",
              "  end", ""]

    # value changes, sampled on the root clock of each register
    for number, root in enumerate(roots):
        lines.append(f"  always @(posedge {reference(root)}) begin")
        lines.append(f"    if (window) cycles[{number}] <= cycles[{number}] + 1;")
        mine = [index for index, entry in enumerate(slices)
                if (design["gates"][entry["clock"]]["root"] if entry["clock"] in design["gates"] else entry["clock"]) == root]
        for index in mine:
            entry = slices[index]
            if entry["memory"]:
                condition = f"{reference(entry['wire'])} != memory_{index}"
            else:
                number_value = values[entry["wire"]]
                part = f"[{entry['high']}:{entry['low']}]"
                condition = f"value_{number_value}{part} != last_{number_value}{part}"
            lines.append(f"    if (window && {condition}) changes[{index}] <= changes[{index}] + 1;")
        for index in mine:
            entry = slices[index]
            if entry["memory"]:
                lines.append(f"    memory_{index} <= {reference(entry['wire'])};")
        lines.append("  end")
        lines.append("")
    wires_by_root = {}
    for entry in slices:
        if not entry["memory"]:
            root = design["gates"][entry["clock"]]["root"] if entry["clock"] in design["gates"] else entry["clock"]
            wires_by_root.setdefault(root, set()).add(values[entry["wire"]])
    for root, numbers in sorted(wires_by_root.items()):
        lines.append(f"  always @(posedge {reference(root)}) begin")
        for number_value in sorted(numbers):
            lines.append(f"    last_{number_value} <= value_{number_value};")
        lines.append("  end")
        lines.append("")

    # gate openings and enabled loads, on each register's own clock
    clocks = sorted({entry["clock"] for entry in slices} | set(gates))
    for clock in clocks:
        signal = reference(clock + ".gclk") if clock in design["gates"] else reference(clock)
        body = []
        if clock in design["gates"]:
            body.append(f"    if (window) opens[{gates.index(clock)}] <= opens[{gates.index(clock)}] + 1;")
        for index, entry in enumerate(slices):
            enable = entry.get("enable")
            if entry["clock"] == clock and enable:
                bit = f"value_{values[enable['wire']]}[{enable['index']}]"
                body.append(f"    if (window && {bit} == 1'b{enable['level']}) loads[{index}] <= loads[{index}] + 1;")
        if body:
            lines += [f"  always @(posedge {signal}) begin"] + body + ["  end", ""]
    lines.append("endmodule")

    with open(monitor_path, "w") as target:
        target.write("\n".join(lines) + "\n")
    design["roots"] = roots
    design["gate_order"] = gates
    with open(map_path, "w") as target:
        json.dump(design, target, indent=1)
    bits = sum(entry["bits"] for entry in slices)
    print(f"activity: {len(slices)} slices of {bits} register bits in {len(design['groups'])} groups, "
          f"{len(gates)} clock gates, roots {' '.join(roots)}")


def report(map_path, log_path, report_path, table_path):
    with open(map_path) as source:
        design = json.load(source)
    with open(log_path) as source:
        log = source.read()
    slices = design["slices"]
    gates = design["gate_order"]
    roots = design["roots"]

    cycles = {}
    opens = {}
    counts = {}
    for line in log.splitlines():
        words = line.split()
        if line.startswith("activity: cycles "):
            cycles[roots[int(words[2])]] = int(words[3])
        elif line.startswith("activity: gate "):
            opens[gates[int(words[2])]] = int(words[3])
        elif line.startswith("activity: slice "):
            counts[int(words[2])] = (int(words[3]), int(words[4]))
    if len(counts) != len(slices) or len(opens) != len(gates) or len(cycles) != len(roots):
        fail(f"the run reports {len(counts)} of {len(slices)} slices, {len(opens)} of {len(gates)} gates")
    core = cycles.get("clk", 0)
    if core == 0:
        fail("no core clock cycle in the window")

    def clocked(clock):
        return opens[clock] if clock in opens else cycles[clock]

    def unit_gate_cycles(clock):
        return opens[design["gates"][clock]["unit_gate"]] if clock in opens else cycles[clock]

    def root_cycles(clock):
        return cycles[design["gates"][clock]["root"]] if clock in opens else cycles[clock]

    groups = {}
    free = unit = actual = loaded = 0
    for index, entry in enumerate(slices):
        changes, loads = counts[index]
        enabled = bool(entry.get("enable"))
        load = loads if enabled else changes
        load = min(load, clocked(entry["clock"]))
        free += entry["bits"] * root_cycles(entry["clock"])
        unit += entry["bits"] * unit_gate_cycles(entry["clock"])
        actual += entry["bits"] * clocked(entry["clock"])
        loaded += entry["bits"] * load
        group = groups.setdefault(entry["group"], {
            "name": entry["group"], "unit": design["groups"][entry["group"]]["unit"], "bits": 0, "clocked": 0,
            "loads": 0, "changes": 0, "enabled_bits": 0, "clocks": set()})
        group["bits"] += entry["bits"]
        group["clocked"] += entry["bits"] * clocked(entry["clock"])
        group["loads"] += entry["bits"] * load
        group["changes"] += entry["bits"] * min(changes, clocked(entry["clock"]))
        group["enabled_bits"] += entry["bits"] if enabled else 0
        group["clocks"].add(entry["clock"])

    rows = []
    for group in groups.values():
        if group["bits"] < GROUP_BITS:
            continue
        bits = group["bits"]
        rows.append({
            "unit": group["unit"], "group": group["name"], "bits": bits,
            "clocked": group["clocked"] / bits / core, "load": group["loads"] / bits / core,
            "changes": group["changes"] / bits / core,
            "method": "enable" if group["enabled_bits"] == bits else ("changes" if group["enabled_bits"] == 0 else "mixed"),
            "removable": (group["clocked"] - group["loads"]) / core,
            "clock": " ".join(sorted(group["clocks"]))})
    rows.sort(key=lambda row: -row["removable"])

    lines = [f"activity: busy window {core} core cycles"
             + "".join(f", {cycles[root]} {root} cycles" for root in roots if root != "clk")]
    lines.append("")
    lines.append("clock gates: open share of busy core cycles, register bits on the gated clock")
    for gate in gates:
        parent = design["gates"][gate]["parent"]
        bits = sum(entry["bits"] for entry in slices if entry["clock"] == gate)
        lines.append(f"  {gate:<28} {100.0 * opens[gate] / core:6.2f}%  {bits:5d} bits  under {parent}")
    for root in roots:
        bits = sum(entry["bits"] for entry in slices if entry["clock"] == root)
        lines.append(f"  {root + ' (no gate)':<28} {100.0 * cycles[root] / core:6.2f}%  {bits:5d} bits")
    lines.append("")
    lines.append("register clock-pin cycles in the busy window, per busy cycle")
    lines.append(f"  every register every cycle of its root clock  {free / core:10.1f}")
    lines.append(f"  every register under its unit gate             {unit / core:10.1f}")
    lines.append(f"  as gated                                        {actual / core:10.1f}")
    lines.append(f"  loads                                           {loaded / core:10.1f}")
    lines.append(f"  removed by all gates {100.0 * (1 - actual / free):.1f}% of the free-running count, "
                 f"by leaf gates {100.0 * (1 - actual / unit):.1f}% of the unit-gate count")
    lines.append(f"  clocked without a load {100.0 * (actual - loaded) / actual:.1f}% of the clock-pin cycles as gated")
    lines.append("")
    lines.append("register groups of 8 bits or more by removable clock-pin cycles per busy cycle "
                 "(bits x (clocked share - load share))")
    lines.append(f"  {'unit':<14} {'bits':>5} {'clocked':>8} {'load':>8} {'method':<8} {'removable':>9}  group")
    for row in rows:
        lines.append(f"  {row['unit']:<14} {row['bits']:5d} {100 * row['clocked']:7.2f}% {100 * row['load']:7.2f}% "
                     f"{row['method']:<8} {row['removable']:9.1f}  {row['group']}")
    with open(report_path, "w") as target:
        target.write("\n".join(lines) + "\n")
    with open(table_path, "w") as target:
        target.write("unit\tgroup\tbits\tclock\tclocked_share\tload_share\tchanges_share\tmethod\tremovable_per_cycle\n")
        for row in rows:
            target.write(f"{row['unit']}\t{row['group']}\t{row['bits']}\t{row['clock']}\t{row['clocked']:.5f}\t"
                         f"{row['load']:.5f}\t{row['changes']:.5f}\t{row['method']}\t{row['removable']:.2f}\n")
    print("\n".join(lines[:lines.index("") + len(gates) + len(roots) + 10]))
    print(f"activity: {len(rows)} register groups of {GROUP_BITS} bits or more in {report_path}")
    print("activity: PASS")


if __name__ == "__main__":
    commands = {"monitor": (monitor, 4), "report": (report, 4)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        sys.exit("usage: activity.py monitor NETLIST_JSON TOP MAP MONITOR_SV | report MAP LOG REPORT TABLE")
    commands[sys.argv[1]][0](*sys.argv[2:])
