#!/usr/bin/env python3
# Compares the next state of every register of two flat gate-level netlists by simulation: the released
# one (scan flops, repair buffers) and the patched synthesis. Both are driven with the same random values
# on every register output, input port and macro output, and the registers are matched by name (or by
# output net where synthesis numbered them). Prints the registers that are new, changed or left over.
import argparse
import random
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+)\s*;", re.M)
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
        if match and cell and pin and "IQ" not in match.group(1):
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# a Liberty function as a Python function of its input pins, on words of random bits
def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    body = re.sub(r"[A-Za-z_]\w*", lambda match: "p_" + match.group(0), text)
    body = body.replace("!", "~").replace("*", "&").replace("+", "|")
    body = re.sub(r"\b1\b", "mask", body)
    code = "lambda %s: (%s) & mask" % (", ".join(["mask"] + ["p_" + name for name in names]), body)
    return names, eval(code)


def read_netlist(path):
    text = open(path).read()
    inputs = []
    for first, last, name in INPUT.findall(text):
        name = plain(name)
        if first:
            low, high = sorted((int(first), int(last)))
            inputs.extend("%s[%d]" % (name, bit) for bit in range(low, high + 1))
        else:
            inputs.append(name)
    cells = {}
    for master, name, body in CELL.findall(text):
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(body)})
    return inputs, cells


class Netlist:
    def __init__(self, path, functions):
        self.inputs, self.cells = read_netlist(path)
        self.registers = {}
        self.gates = []
        self.sources = {}
        drivers = {}
        for name, (master, pins) in self.cells.items():
            if FLOP.match(master):
                key = name
                if re.match(r"^_\d+_$", name) and "Q" in pins:
                    key = pins["Q"]
                self.registers[key] = name
                if "Q" in pins:
                    self.sources[pins["Q"]] = "register " + key
                continue
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs:
                    names, function = compile_function(outputs[pin])
                    self.gates.append((net, [pins.get(input_pin) for input_pin in names], function))
                    drivers[net] = len(self.gates) - 1
                elif master.startswith("RM_") and pin.startswith("A_DOUT") or pin == "GCLK":
                    self.sources[net] = "pin %s/%s" % (name, pin)
        for port in self.inputs:
            self.sources.setdefault(port, "port " + port)
        self.order = self.sort(drivers)

    # gates in an order where every input is computed first
    def sort(self, drivers):
        waiting = {}
        count = []
        ready = []
        for index, (net, inputs, function) in enumerate(self.gates):
            pending = 0
            for input_net in inputs:
                if input_net in drivers and input_net not in self.sources:
                    waiting.setdefault(input_net, []).append(index)
                    pending += 1
            count.append(pending)
            if not pending:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for follower in waiting.get(self.gates[index][0], []):
                count[follower] -= 1
                if not count[follower]:
                    ready.append(follower)
        if len(order) != len(self.gates):
            sys.exit("eco2_change: FAIL %d gates of %s lie on a combinational loop" % (len(self.gates) - len(order), path))
        return order

    def simulate(self, width, round_index, held):
        mask = (1 << width) - 1
        values = {}
        for net, source in self.sources.items():
            key = source.split(" ", 1)[1]
            if source.startswith("port ") and key in held:
                values[net] = mask if held[key] else 0
            else:
                values[net] = random.Random("%s:%d" % (key, round_index)).getrandbits(width)
        for index in self.order:
            net, inputs, function = self.gates[index]
            values[net] = function(mask, *[values.get(input_net, 0) if input_net else 0 for input_net in inputs])
        state = {}
        for key, name in self.registers.items():
            master, pins = self.cells[name]
            data = values.get(pins.get("D"), 0)
            if "SCE" in pins:
                enable = values.get(pins["SCE"], 0)
                data = (enable & values.get(pins.get("SCD"), 0)) | (~enable & data & mask)
            state[key] = data
        return state


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0 or PORT=1 held in every vector")
    parser.add_argument("--vectors", type=int, default=4096)
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    released = Netlist(args.released, functions)
    patched = Netlist(args.patched, functions)
    print("eco2_change: %d registers in %s, %d in %s" % (len(released.registers), args.released,
                                                         len(patched.registers), args.patched))

    width = 1024
    changed = set()
    for round_index in range(max(1, args.vectors // width)):
        old = released.simulate(width, round_index, held)
        new = patched.simulate(width, round_index, held)
        changed.update(key for key in old if key in new and old[key] != new[key])
    for key in sorted(set(patched.registers) - set(released.registers)):
        print("eco2_change: new %s" % key)
    for key in sorted(changed):
        print("eco2_change: changed %s" % key)
    for key in sorted(set(released.registers) - set(patched.registers)):
        print("eco2_change: released only %s" % key)


if __name__ == "__main__":
    main()
