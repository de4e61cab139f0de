import collections
import os
import sys

UNITS = ["u_ctrl", "u_input", "u_search", "u_fit", "u_warp", "u_mosaic", "u_regs",
         "u_frame_store", "u_kernel_store", "u_mosaic_store"]
ROWS = UNITS + ["clock tree (top)", "spares", "other"]
GROUPS = ["clock tree above the leaves", "leaf nets and register clock pins", "register data", "logic", "macros"]
WINDOWS = ["busy", "idle"]
NOTES = [
    "Groups. The clock network is traced from the clock ports through buffers, inverters and clock gates.",
    "A buffer or gate whose output net reaches a register or macro clock pin is a leaf, every other one stands",
    "above the leaves, and each carries its own internal power and the switching of the net that it drives.",
    "A register's clock-pin part is its internal power in a second pass with every other pin held at its duty",
    "and still, which leaves only the clock pin's table, and the rest of the register is register data",
    "(data and scan pin internal power, clock-to-output energy of Q changes, switching of Q, leakage).",
    "Macros are the SRAMs whole, clock pin included. Logic is every other cell. Units go by instance name, and",
    "cells named by synthesis or repair take the unit of the cells that they drive (else of their drivers).",
    "Not separated: the clock energy of a register edge that changes Q, which Liberty puts in the",
    "clock-to-output arcs, so it counts as register data. The clock port's own net has no driving cell and",
    "no power. The timer adds the clock pin's unconditional table to the state-dependent ones.",
]


def fail(message):
    sys.exit(f"power: FAIL {message}")


def read_table(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as source:
        return [line.rstrip("\n").split("\t") for line in source if line.strip()]


def unit_by_name(name):
    first = name.split(".")[0]
    if first in UNITS:
        return first
    if name.startswith("spare_"):
        return "spares"
    return None


def assign_units(classes, nets):
    # Cells that synthesis and repair named without a unit are given the unit of the cells that they
    # drive, nearest first, by majority. Cells that drive only ports take the unit of their drivers.
    units = {}
    for name, record in classes.items():
        if record["class"] in ("clock_upper", "clock_leaf"):
            units[name] = unit_by_name(name) or "clock tree (top)"
        else:
            units[name] = unit_by_name(name)
    loads = collections.defaultdict(set)
    drivers = collections.defaultdict(set)
    for fields in nets:
        driver, sinks = fields[0], fields[1:]
        for sink in sinks:
            if sink != driver:
                drivers[sink].add(driver)
                if driver != "port":
                    loads[driver].add(sink)
    open_cells = {name for name, unit in units.items() if unit is None}
    for neighbours in (loads, drivers):
        while True:
            found = {}
            for name in open_cells:
                votes = collections.Counter(units[other] for other in neighbours.get(name, ())
                                            if units.get(other) not in (None, "clock tree (top)"))
                if votes:
                    found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if not found:
                break
            units.update(found)
            open_cells -= set(found)
    for name in open_cells:
        units[name] = "other"
    return units, open_cells


def main(work):
    classes = {}
    for name, master, kind, branch, clock_pin in read_table(f"{work}/classes.tsv"):
        classes[name] = {"master": master, "class": kind, "branch": branch}
    units, unplaced = assign_units(classes, read_table(f"{work}/nets.tsv"))
    windows = {name: value for name, value in read_table(f"{work}/windows.tsv")}

    by_unit = {window: collections.defaultdict(float) for window in WINDOWS}
    by_group = {window: collections.defaultdict(float) for window in WINDOWS}
    matrix = {window: collections.defaultdict(float) for window in WINDOWS}
    branches = {window: collections.defaultdict(float) for window in WINDOWS}
    totals = {}
    unconditional = {}
    powered = set()
    for window in WINDOWS:
        clock_pins = {name: float(internal) for name, internal in read_table(f"{work}/{window}.clock_pins.tsv")}
        alone = {name: float(internal) for name, internal in read_table(f"{work}/{window}.clock_pins_unconditional.tsv")}
        unconditional[window] = [1e3 * sum(alone.get(name, value) for name, value in clock_pins.items()),
                                 1e3 * sum(clock_pins.values())]
        total = 0.0
        for name, internal, switching, leakage in read_table(f"{work}/{window}.power.tsv"):
            internal, switching, leakage = float(internal), float(switching), float(leakage)
            power = 1e3 * (internal + switching + leakage)
            record = classes.get(name)
            if record is None:
                fail(f"{name} has power in the {window} window but is not in the database")
            kind = record["class"]
            share = {}
            if kind == "clock_upper":
                share[GROUPS[0]] = power
            elif kind == "clock_leaf":
                share[GROUPS[1]] = power
            elif kind == "register":
                if name not in clock_pins:
                    fail(f"no clock-pin power of {name} in the {window} window")
                pin = 1e3 * clock_pins[name]
                if pin > 1e3 * internal * 1.001 + 1e-9:
                    fail(f"{name}: clock-pin power {pin:.6f} mW over its internal power in the {window} window")
                share[GROUPS[1]] = pin
                share[GROUPS[2]] = power - pin
            elif kind == "macro":
                share[GROUPS[4]] = power
            else:
                share[GROUPS[3]] = power
            unit = units[name]
            powered.add(name)
            for group, value in share.items():
                by_unit[window][unit] += value
                by_group[window][group] += value
                matrix[window][(unit, group)] += value
                if kind != "cell" and kind != "macro" and group != GROUPS[2]:
                    branches[window][record["branch"] or "root"] += value
            total += power
        totals[window] = total
        expected = float(windows[f"{window}_total_mw"])
        if abs(total - expected) > 1e-3 * expected:
            fail(f"the instances of the {window} window add up to {total:.4f} mW, the design to {expected:.4f} mW")

    def cells(window):
        return totals[window] - by_group[window][GROUPS[4]]

    lines = []
    lines.append(f"power: run {os.path.realpath(os.environ.get('POWER_RUN', '.'))}, typical corner, "
                 f"busy {windows['busy_from_ns']} to {windows['busy_to_ns']} ns, "
                 f"idle {windows['idle_from_ns']} to {windows['idle_to_ns']} ns")
    lines.append(f"power: pins annotated busy {float(windows['busy_annotated_pct']):.1f}%, "
                 f"idle {float(windows['idle_annotated_pct']):.1f}%; "
                 f"{len([name for name in unplaced if name in powered])} cells with power and no unit by name or connection")
    lines.append("")
    lines.append(f"{'unit':<34} {'busy mW':>9} {'idle mW':>9}")
    for row in ROWS:
        lines.append(f"{row:<34} {by_unit['busy'][row]:9.3f} {by_unit['idle'][row]:9.3f}")
    lines.append(f"{'total with macros':<34} {totals['busy']:9.3f} {totals['idle']:9.3f}")
    lines.append(f"{'standard cells':<34} {cells('busy'):9.3f} {cells('idle'):9.3f}")
    lines.append("")
    lines.append(f"{'group':<34} {'busy mW':>9} {'idle mW':>9}")
    for group in GROUPS:
        lines.append(f"{group:<34} {by_group['busy'][group]:9.3f} {by_group['idle'][group]:9.3f}")
    lines.append("")
    for window in WINDOWS:
        lines.append(f"{window} mW by unit and group: " + ", ".join(GROUPS))
        for row in ROWS:
            values = " ".join(f"{matrix[window][(row, group)]:8.3f}" for group in GROUPS)
            lines.append(f"  {row:<32} {values}")
        lines.append("")
    lines.append("clock network by branch (buffers, gates and register clock pins below each gate), busy and idle mW")
    for branch in sorted(set(branches["busy"]) | set(branches["idle"])):
        lines.append(f"  {branch:<32} {branches['busy'][branch]:8.3f} {branches['idle'][branch]:8.3f}")
    lines.append("")
    frame = float(windows["frame_cycles"])
    average = (cells("busy") * frame + cells("idle") * (400000 - frame)) / 400000
    lines.append(f"power: standard cells at 250 frames a second, busy for {frame:.0f} of 400000 cycles: {average:.3f} mW")
    lines.append(f"power: clock tree (above the leaves and leaf nets with register clock pins) "
                 f"busy {by_group['busy'][GROUPS[0]] + by_group['busy'][GROUPS[1]]:.3f} mW, "
                 f"idle {by_group['idle'][GROUPS[0]] + by_group['idle'][GROUPS[1]]:.3f} mW")
    lines.append("power: register clock pins busy {:.3f} mW, idle {:.3f} mW by the timer; {:.3f} and {:.3f} mW "
                 "by the clock pin's unconditional Liberty table alone".format(
                     unconditional["busy"][1], unconditional["idle"][1], unconditional["busy"][0], unconditional["idle"][0]))
    lines.append("")
    lines += NOTES
    with open(f"{work}/breakdown.txt", "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + lines[-3 - len(NOTES):-1 - len(NOTES)]))
    print("power: PASS")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: breakdown.py POWER_OUT")
    main(sys.argv[1])
