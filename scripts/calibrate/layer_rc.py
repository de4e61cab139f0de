#!/usr/bin/env python3
import argparse
import re
import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
LONG_UM = 200.0

# platform values, kohm/um and pF/um
STOCK = {
    "Metal1": (8.54576e-03, 1e-10),
    "Metal2": (2.53519e-03, 1.69121e-04),
    "Metal3": (1.54329e-03, 1.82832e-04),
    "Metal4": (6.31424e-04, 1.66454e-04),
    "Metal5": (6.84051e-04, 8.57431e-05),
}
# via resistance of the sign-off's extraction, kohm a cut
VIA_RESISTANCE = {"Via1": 20e-3, "Via2": 20e-3, "Via3": 20e-3, "Via4": 20e-3, "TopVia1": 4e-3}
STOCK_SIGNAL = (2.07259e-03, 1.73072e-04)
STOCK_CLOCK = (2.48603e-03, 1.44812e-04)


def read_table(path):
    nets = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            for key in header[1:]:
                row[key] = float(row[key])
            row["total"] = row["pin_cap"] + row["wire_cap"]
            row["length"] = sum(row[layer] for layer in ["Metal1"] + LAYERS)
            nets[row["net"]] = row
    return nets


def read_placement(path, route):
    nets = read_table(path)
    for name, row in nets.items():
        if name in route:
            row["length"] = route[name]["length"]
    return nets


def net_resistance(path):
    names = {}
    totals = {}
    net = None
    scale = 1.0
    in_names = in_res = False
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_names = True
                continue
            if in_names:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split()
                    names[key] = name.replace("\\", "")
                    continue
                if line.strip():
                    in_names = False
            if line.startswith("*R_UNIT"):
                scale = float(line.split()[1]) * {"OHM": 1e-3, "KOHM": 1.0}[line.split()[2]]
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, key).replace("\\", "")
                totals[net] = 0.0
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_res = False
            elif in_res and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net] += float(fields[3]) * scale
    return totals


def summary(ratios):
    ratios = numpy.array(ratios)
    if len(ratios) == 0:
        return "n 0"
    return "n %d, mean %.3f, median %.3f, std %.3f, p5 %.3f, p95 %.3f" % (
        len(ratios), ratios.mean(), numpy.median(ratios), ratios.std(),
        numpy.percentile(ratios, 5), numpy.percentile(ratios, 95))


def length_class(length):
    for limit in (20, 50, 100, 200, 500, 1000):
        if length <= limit:
            return "<= %d um" % limit
    return "> 1000 um"


def dominant_layer(row):
    layer = max(LAYERS, key=lambda name: row[name])
    share = row[layer] / max(row["length"], 1e-9)
    return "%s%s" % (layer, "" if share >= 0.6 else " mixed")


def compare(title, estimate, extracted, report, key="total"):
    common = [name for name in estimate if name in extracted and extracted[name][key] > 0]
    report.append("")
    report.append(title)
    groups = {}
    for name in common:
        row = estimate[name]
        ratio = row[key] / extracted[name][key]
        kind = "clock" if row["clock"] or extracted[name]["clock"] else "signal"
        groups.setdefault(("all", kind), []).append(ratio)
        groups.setdefault(("length " + length_class(row["length"] or row["hpwl"]), kind), []).append(ratio)
        if (row["length"] or row["hpwl"]) > LONG_UM:
            groups.setdefault(("long, " + dominant_layer(row), kind), []).append(ratio)
            groups.setdefault(("long > 200 um", kind), []).append(ratio)
    for group in sorted(groups):
        report.append("  %-28s %-6s %s" % (group[0], group[1], summary(groups[group])))
    return groups


def worst(estimate, extracted, count=20):
    rows = []
    for name, row in estimate.items():
        if name not in extracted or row["clock"] or row["length"] <= LONG_UM:
            continue
        rows.append((row["total"] / extracted[name]["total"], name))
    rows.sort()
    return [name for _, name in rows[:count]]


def fit(estimate, extracted, key, clock):
    names = [name for name, row in estimate.items()
             if name in extracted and bool(row["clock"]) == clock and row["length"] > LONG_UM
             and extracted[name][key] > 0]
    lengths = numpy.array([[estimate[name][layer] for layer in LAYERS] for name in names])
    values = numpy.array([extracted[name][key] for name in names])
    weights = 1.0 / values
    solution, *_ = numpy.linalg.lstsq(lengths * weights[:, None], values * weights, rcond=None)
    return dict(zip(LAYERS, solution)), len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--placement")
    parser.add_argument("--global-route-spef")
    parser.add_argument("--extracted-spef")
    parser.add_argument("--after")
    parser.add_argument("--placement-after")
    parser.add_argument("--tcl")
    parser.add_argument("--previous")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    route = read_table(args.global_route)
    extracted = read_table(args.extracted)
    for name, row in extracted.items():
        if name in route:
            row["clock"] = route[name]["clock"]
            for layer in ["Metal1"] + LAYERS:
                row[layer] = route[name][layer]
            row["length"] = route[name]["length"]
    report = ["nets: global route %d, extracted %d, common %d" % (
        len(route), len(extracted), len(set(route) & set(extracted)))]

    compare("global route, stock RC, total capacitance / extracted", route, extracted, report)
    if args.placement:
        placement = read_placement(args.placement, route)
        compare("placement, stock RC, total capacitance / extracted", placement, extracted, report)
        long_names = [name for name, row in placement.items() if name in extracted and not row["clock"]
                      and row["length"] > LONG_UM and row["wire_cap"] > 0]
        placement_scale = numpy.mean([extracted[name]["wire_cap"] / placement[name]["wire_cap"]
                                      for name in long_names])
        report.append("placement, long signal nets (%d): extracted / estimated wire capacitance %.3f" % (
            len(long_names), placement_scale))

    capacitance, fitted = fit(route, extracted, "wire_cap", False)
    clock_capacitance, clock_fitted = fit(route, extracted, "wire_cap", True)
    capacitance = {layer: value * 1e12 for layer, value in capacitance.items()}
    clock_capacitance = {layer: value * 1e12 for layer, value in clock_capacitance.items()}
    report.append("")
    report.append("wire capacitance fit, long signal nets (%d), pF/um: %s" % (
        fitted, ", ".join("%s %.4e" % item for item in capacitance.items())))
    report.append("wire capacitance fit, clock nets (%d), pF/um: %s" % (
        clock_fitted, ", ".join("%s %.4e" % item for item in clock_capacitance.items())))

    resistance = {layer: STOCK[layer][0] for layer in LAYERS}
    if args.global_route_spef and args.extracted_spef:
        route_res = net_resistance(args.global_route_spef)
        extracted_res = net_resistance(args.extracted_spef)
        for name, value in route_res.items():
            if name in route:
                route[name]["resistance"] = value
        for name, value in extracted_res.items():
            if name in extracted:
                extracted[name]["resistance"] = value
        with_res = {name: row for name, row in route.items() if "resistance" in row}
        extracted_with_res = {name: row for name, row in extracted.items() if "resistance" in row}
        compare("global route, stock RC, total resistance / extracted", with_res, extracted_with_res, report,
                key="resistance")
        for name, row in extracted_with_res.items():
            if name in route:
                row["wire_resistance"] = row["resistance"] - VIA_RESISTANCE["Via1"] * route[name]["vias"]
        resistance, _ = fit(with_res, extracted_with_res, "wire_resistance", False)
        report.append("wire resistance fit, long signal nets, kohm/um: %s" % (
            ", ".join("%s %.4e" % item for item in resistance.items())))

    # a second pass takes the mean ratio of the first pass's estimate out of the layer capacitance,
    # because the global-route estimate is not exactly linear in the layer lengths
    if args.tcl and args.previous:
        previous = read_table(args.previous)
        names = [name for name, row in previous.items() if name in extracted and not row["clock"]
                 and route.get(name, row)["length"] > LONG_UM]
        low, high = 0.5, 2.0
        for _ in range(50):
            middle = (low + high) / 2
            ratio = numpy.mean([(previous[name]["pin_cap"] + middle * previous[name]["wire_cap"])
                                / extracted[name]["total"] for name in names])
            low, high = (middle, high) if ratio < 1.0 else (low, middle)
        report.append("second pass: layer capacitance scaled by %.3f" % low)
        capacitance = {layer: value * low for layer, value in capacitance.items()}

    if args.tcl:
        with open(args.tcl, "w") as file:
            file.write("# generated by scripts/calibrate/layer_rc.py from the slow-corner extraction "
                       "of the layout of record, fitted on global-route layer lengths of nets over 200 um\n")
            file.write("set_layer_rc -layer Metal1 -resistance %.5e -capacitance %.5e\n" % STOCK["Metal1"])
            for layer in LAYERS:
                file.write("set_layer_rc -layer %s -resistance %.5e -capacitance %.5e\n" % (
                    layer, resistance[layer], capacitance[layer]))
            for via, value in VIA_RESISTANCE.items():
                file.write("set_layer_rc -via %s -resistance %.1e\n" % (via, value))
            total = {layer: sum(route[name][layer] for name in route
                                if not route[name]["clock"] and route[name]["length"] > LONG_UM)
                     for layer in LAYERS}
            share = {layer: total[layer] / sum(total.values()) for layer in LAYERS}
            signal = (sum(share[layer] * resistance[layer] for layer in LAYERS),
                      STOCK_SIGNAL[1] * placement_scale)
            file.write("set_wire_rc -signal -resistance %.5e -capacitance %.5e\n" % signal)
            clock_layers = [layer for layer in ("Metal4", "Metal5") if clock_capacitance[layer] > 0]
            clock_total = {layer: sum(route[name][layer] for name in route if route[name]["clock"])
                           for layer in clock_layers}
            clock_cap = sum(clock_total[layer] * clock_capacitance[layer] for layer in clock_layers) / \
                sum(clock_total.values())
            clock_res = sum(clock_total[layer] * resistance[layer] for layer in clock_layers) / \
                sum(clock_total.values())
            file.write("set_wire_rc -clock -resistance %.5e -capacitance %.5e\n" % (clock_res, clock_cap))

    if args.after:
        after = read_table(args.after)
        compare("global route, calibrated RC, total capacitance / extracted", after, extracted, report)
        if args.placement_after:
            placement_after = read_placement(args.placement_after, route)
            compare("placement, calibrated RC, total capacitance / extracted", placement_after, extracted, report)
        report.append("")
        report.append("20 worst long signal nets at global route, total capacitance in fF")
        report.append("  %-40s %8s %8s %8s %8s" % ("net", "length", "stock", "after", "extract"))
        for name in worst(route, extracted):
            report.append("  %-40s %8.0f %8.1f %8.1f %8.1f" % (
                name, route[name]["length"], route[name]["total"] * 1e15,
                after[name]["total"] * 1e15 if name in after else float("nan"),
                extracted[name]["total"] * 1e15))

    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
