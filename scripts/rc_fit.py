# Layer RC fit to OpenRCX extraction

import argparse
import json
import os
import sys

import numpy as np

# Limits of the specification's pre-route RC target
MIN_LENGTH = 100.0
TOLERANCE = 0.10
QUOTA = 0.95

CAPACITANCE_UNITS = {"F": 1.0, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
SECTIONS = {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*CONN", "*CAP", "*RES", "*INDUC"}

# The flow reads layer values in pF/um and kOhm/um, the units of the sky130hd Liberty
FARAD_PER_FLOW_UNIT = 1e-12
OHM_PER_FLOW_UNIT = 1e3


class Failure(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.node_capacitance = {}
        self.resistors = []

    def capacitance(self):
        return sum(self.node_capacitance.values())

    def resistance(self):
        return sum(value for _, _, value in self.resistors)


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Nets of a SPEF file by name, with networks for the nets in wanted only."""
    names = {}
    nets = {}
    farad = ohm = None
    section = None
    net = None
    keep = False

    def expand(token):
        if token.startswith("*"):
            index, colon, rest = token[1:].partition(":")
            if index not in names:
                raise Failure(f"{path}: name *{index} is not in the name map")
            return names[index] + colon + rest
        return unescape(token)

    def owned(node):
        return node in net.pins or node.startswith(net.name + ":")

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            try:
                if key in HEADER_KEYWORDS:
                    continue
                if key == "*C_UNIT":
                    farad = float(fields[1]) * CAPACITANCE_UNITS[fields[2].upper()]
                elif key == "*R_UNIT":
                    ohm = float(fields[1]) * RESISTANCE_UNITS[fields[2].upper()]
                elif key in SECTIONS:
                    section = key
                elif key == "*D_NET":
                    if farad is None or ohm is None:
                        raise Failure(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                    name = expand(fields[1])
                    if name in nets:
                        raise Failure(f"{path}:{number}: net {name} given twice")
                    float(fields[2])
                    net = nets[name] = Net(name)
                    keep = name in wanted
                    section = None
                elif key == "*END":
                    if net is None:
                        raise ValueError("*END outside a net")
                    net = None
                    section = None
                elif section == "*NAME_MAP":
                    names[key[1:]] = unescape(fields[1])
                elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    continue
                elif section == "*CONN" and key in ("*I", "*P"):
                    direction = fields[2]
                    if direction not in ("I", "O", "B"):
                        raise ValueError(f"direction {direction}")
                    # An input port drives its net and an output port loads it
                    if key == "*P":
                        direction = {"I": "O", "O": "I", "B": "B"}[direction]
                    net.pins[expand(fields[1])] = direction
                elif section == "*CONN" and key == "*N":
                    continue
                elif section == "*CAP" and len(fields) in (3, 4):
                    value = float(fields[-1]) * farad
                    if not keep:
                        continue
                    nodes = [expand(token) for token in fields[1:-1]]
                    node = next((node for node in nodes if owned(node)), None)
                    if node is None:
                        raise Failure(f"{path}:{number}: no node of net {net.name}: {line.strip()}")
                    # Coupling capacitance counts as grounded (Miller factor 1)
                    net.node_capacitance[node] = net.node_capacitance.get(node, 0.0) + value
                elif section == "*RES" and len(fields) == 4:
                    value = float(fields[3]) * ohm
                    if not keep:
                        continue
                    first, second = expand(fields[1]), expand(fields[2])
                    if not (owned(first) and owned(second)):
                        raise Failure(f"{path}:{number}: resistor leaves net {net.name}: {line.strip()}")
                    net.resistors.append((first, second, value))
                else:
                    raise ValueError("unknown line")
            except (IndexError, KeyError, ValueError, AttributeError) as error:
                raise Failure(f"{path}:{number}: cannot parse ({error}): {line.strip()}")
    if net is not None:
        raise Failure(f"{path}: net {net.name} has no *END")
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def elmore(net):
    """Driver pin and the Elmore delay in seconds at every load pin, driver resistance excluded."""
    drivers = [pin for pin, direction in net.pins.items() if direction == "O"]
    loads = [pin for pin, direction in net.pins.items() if direction == "I"]
    if len(drivers) != 1 or not loads:
        raise Failure(f"net {net.name}: {len(drivers)} drivers and {len(loads)} loads")
    driver = drivers[0]

    # Merge the ends of zero resistors
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for node in list(net.pins) + list(net.node_capacitance):
        find(node)
    branches = []
    for first, second, value in net.resistors:
        if value <= 0.0:
            parent[find(first)] = find(second)
        else:
            find(first)
            find(second)
            branches.append((first, second, value))
    index = {}
    for node in list(parent):
        index.setdefault(find(node), len(index))
    count = len(index)
    capacitance = np.zeros(count)
    for node, value in net.node_capacitance.items():
        capacitance[index[find(node)]] += value
    edges = [(index[find(first)], index[find(second)], value) for first, second, value in branches]
    edges = [edge for edge in edges if edge[0] != edge[1]]

    # Walk out from the driver
    neighbours = [[] for _ in range(count)]
    for first, second, value in edges:
        neighbours[first].append((second, value))
        neighbours[second].append((first, value))
    root = index[find(driver)]
    order = [root]
    up = {root: (None, 0.0)}
    for node in order:
        for other, value in neighbours[node]:
            if other not in up:
                up[other] = (node, value)
                order.append(other)
    missing = [pin for pin in loads if index[find(pin)] not in up]
    if missing:
        raise Failure(f"net {net.name}: load {missing[0]} is not connected to driver {driver}")

    delay = np.zeros(count)
    if len(edges) == len(order) - 1:
        downstream = capacitance.copy()
        for node in reversed(order[1:]):
            downstream[up[node][0]] += downstream[node]
        for node in order[1:]:
            above, value = up[node]
            delay[node] = delay[above] + value * downstream[node]
    else:
        # Solve for the first moment, because a network with loops is no tree
        position = {node: slot for slot, node in enumerate(order)}
        conductance = np.zeros((len(order), len(order)))
        for first, second, value in edges:
            if first in position:
                i, j = position[first], position[second]
                conductance[i, i] += 1.0 / value
                conductance[j, j] += 1.0 / value
                conductance[i, j] -= 1.0 / value
                conductance[j, i] -= 1.0 / value
        reached = np.array(order[1:])
        delay[reached] = np.linalg.solve(conductance[1:, 1:], capacitance[reached])
    return driver, {pin: float(delay[index[find(pin)]]) for pin in loads}


def read_routed(path):
    """Layers, cut layers, and the routed length (um) per layer and vias per cut layer of every net."""
    layers = []
    cuts = []
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "layer":
                    (layers if fields[2] == "routing" else cuts).append(fields[1])
                elif fields[0] == "net":
                    current = nets[unescape(fields[1])] = {"type": fields[2], "wire": {}, "cut": {}}
                elif fields[0] == "wire":
                    current["wire"][fields[1]] = float(fields[2])
                elif fields[0] == "cut":
                    current["cut"][fields[1]] = int(fields[2])
                else:
                    raise ValueError("unknown record")
            except (IndexError, ValueError, NameError) as error:
                raise Failure(f"{path}:{number}: cannot parse ({error}): {line.strip()}")
    if not nets:
        raise Failure(f"{path}: no routed nets")
    return layers, cuts, nets


def read_rc(path):
    """Layer and via values of a set_layer_rc file, in flow units."""
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "set_layer_rc":
                continue
            options = dict(zip(fields[1::2], fields[2::2]))
            name = options.get("-layer") or options.get("-via")
            if name is None or "-resistance" not in options:
                raise Failure(f"{path}: cannot read {line.strip()}")
            values[name] = {"resistance": float(options["-resistance"]),
                            "capacitance": float(options.get("-capacitance", 0.0))}
    if not values:
        raise Failure(f"{path}: no set_layer_rc lines")
    return values


def write_rc(path, values, layers, cuts, header=(), wire_rc=None):
    lines = list(header)
    lines.append("# Layers in pF/um and kOhm/um, vias in kOhm")
    for layer in layers:
        if layer in values:
            lines.append(f"set_layer_rc -layer {layer} -capacitance {values[layer]['capacitance']:.5e} "
                         f"-resistance {values[layer]['resistance']:.5e}")
    for cut in cuts:
        if cut in values:
            lines.append(f"set_layer_rc -via {cut} -resistance {values[cut]['resistance']:.5e}")
    if wire_rc:
        lines.append("")
        for kind in ("signal", "clock"):
            resistance, capacitance = wire_rc[kind]
            lines.append(f"set_wire_rc -{kind} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


def write_json(path, value):
    with open(path, "w") as handle:
        json.dump(value, handle, indent=1)


class Design:
    """Routed nets, the signal nets over the length limit and their extraction."""

    def __init__(self, args):
        self.layers, self.cuts, self.routed = read_routed(args.routed)
        self.names = sorted(name for name, net in self.routed.items()
                            if net["type"] == "SIGNAL" and sum(net["wire"].values()) > MIN_LENGTH)
        if not self.names:
            raise Failure(f"no signal net over {MIN_LENGTH:.0f} um in {args.routed}")
        self.extracted = self.summarize(args.extracted, args.routed)

    def summarize(self, spef, routed):
        # Keep the extracted figures beside the SPEF for the later steps
        cache = spef + ".json"
        key = [os.path.getsize(spef), os.path.getmtime(spef), os.path.getsize(routed), os.path.getmtime(routed),
               os.path.getmtime(__file__)]
        if os.path.isfile(cache):
            stored = read_json(cache)
            if stored["key"] == key:
                return stored["nets"]
        print(f"rc_fit:   reading the extraction {spef}")
        nets = read_spef(spef, set(self.names))
        missing = [name for name in self.names if name not in nets]
        if missing:
            raise Failure(f"{len(missing)} nets over {MIN_LENGTH:.0f} um are not extracted, such as {missing[0]}")
        summary = {}
        for name in self.names:
            driver, delays = elmore(nets[name])
            summary[name] = {"capacitance": nets[name].capacitance(), "resistance": nets[name].resistance(),
                             "driver": driver, "delays": delays}
        write_json(cache, {"key": key, "nets": summary})
        return summary

    def estimate(self, spef):
        """Capacitance and worst-load wire delay of every selected net in an estimate."""
        print(f"rc_fit:   reading {os.path.basename(spef)}")
        nets = read_spef(spef, set(self.names))
        result = {}
        for name in self.names:
            if name not in nets:
                raise Failure(f"{spef}: net {name} has no estimate")
            extracted = self.extracted[name]
            driver, delays = elmore(nets[name])
            if driver != extracted["driver"]:
                raise Failure(f"net {name}: driver {extracted['driver']} extracted, {driver} estimated")

            # Compare on the loads that both have, because antenna repair after detailed routing adds diodes
            common = [pin for pin in delays if pin in extracted["delays"]]
            if not common:
                raise Failure(f"net {name}: no load pin both extracted and estimated in {spef}")
            worst = max(common, key=lambda pin: extracted["delays"][pin])
            if extracted["delays"][worst] <= 0.0:
                raise Failure(f"net {name}: extracted wire delay is zero")
            result[name] = {"capacitance": nets[name].capacitance(),
                            "delay": max(delays[pin] for pin in common),
                            "extracted_delay": extracted["delays"][worst],
                            "delay_at_extracted_worst": delays[worst],
                            "loads_missing": len(extracted["delays"]) - len(common)}
        return result

    def column(self, values, field):
        return np.array([values[name][field] for name in self.names])

    def lengths(self, layer):
        return np.array([self.routed[name]["wire"].get(layer, 0.0) for name in self.names])

    def vias(self, cut):
        return np.array([float(self.routed[name]["cut"].get(cut, 0)) for name in self.names])

    def wire_rc(self, values):
        """Mean resistance and capacitance per um of routed signal and clock nets, for placement."""
        result = {}
        for kind in ("signal", "clock"):
            nets = [net for net in self.routed.values() if net["type"] == kind.upper()]
            length = sum(sum(net["wire"].values()) for net in nets)
            if length <= 0.0:
                raise Failure(f"no routed {kind} net for set_wire_rc -{kind}")
            resistance = sum(values[layer]["resistance"] * value
                             for net in nets for layer, value in net["wire"].items())
            resistance += sum(values[cut]["resistance"] * count for net in nets for cut, count in net["cut"].items())
            capacitance = sum(values[layer]["capacitance"] * value
                              for net in nets for layer, value in net["wire"].items())
            result[kind] = (resistance / length, capacitance / length)
            print(f"rc_fit:   set_wire_rc -{kind}: {result[kind][1]:.4e} pF/um, {result[kind][0]:.4e} kOhm/um "
                  f"over {len(nets)} routed nets")
        return result


def least_squares(columns, offset, target, start, label):
    """Parameter values that fit target with the least relative error.

    Nets off by more than the tolerance are weighted down (Huber), so that the few nets routed
    quite unlike their estimate do not pull the rest. A parameter under 1% of the target at its
    start value keeps that value, and so does one that comes out negative.
    """
    total = float(np.sum(target))
    free = [name for name in columns if float(np.sum(start[name] * columns[name])) >= 0.01 * total]
    values = dict(start)
    weights = np.ones(len(target))
    for _ in range(20):
        if not free:
            break
        rest = offset + sum(values[name] * columns[name] for name in columns if name not in free)
        scale = np.sqrt(weights) / target
        matrix = np.column_stack([columns[name] for name in free]) * scale[:, None]
        solution = np.linalg.lstsq(matrix, (target - rest) * scale, rcond=None)[0]
        negative = [name for name, value in zip(free, solution) if value <= 0.0]
        for name, value in zip(free, solution):
            values[name] = start[name] if name in negative else float(value)
        for name in negative:
            print(f"rc_fit:   {label}: {name} comes out negative and keeps {start[name]:.4g}")
            free.remove(name)
        residual = np.abs(offset + sum(values[name] * columns[name] for name in columns) - target) / target
        weights = np.minimum(1.0, TOLERANCE / np.maximum(residual, 1e-12))
    kept = [name for name in columns if name not in free]
    if kept:
        print(f"rc_fit:   {label}: start value kept for {', '.join(kept)}")
    residual = np.abs((offset + sum(values[name] * columns[name] for name in columns)) / target - 1.0)
    print(f"rc_fit:   {label}: median error {100 * np.median(residual):.1f}%, "
          f"95th percentile {100 * np.percentile(residual, 95):.1f}% over {len(target)} nets")
    return values


def show_values(layers, cuts, tables):
    print("rc_fit: capacitance (pF/um) and resistance (kOhm/um, kOhm per via)")
    print("rc_fit:   " + f"{'layer':8s}" + "".join(f"{name:>26s}" for name in tables))
    for layer in layers + cuts:
        if all(layer not in values for values in tables.values()):
            continue
        cells = []
        for values in tables.values():
            value = values.get(layer)
            if value is None:
                cells.append(" " * 26)
            elif layer in cuts:
                cells.append(f"{'':>13s}{value['resistance']:13.4e}")
            else:
                cells.append(f"{value['capacitance']:13.4e}{value['resistance']:13.4e}")
        print(f"rc_fit:   {layer:8s}" + "".join(cells))


def write_runs(work, prefix, runs, layers, cuts):
    """RC files that each keep one parameter and zero the others, and their list for rc_fit.tcl."""
    with open(os.path.join(work, f"{prefix}_runs.txt"), "w") as listing:
        for name, values in runs.items():
            path = os.path.join(work, f"{prefix}_{name}.tcl")
            write_rc(path, values, layers, cuts)
            listing.write(f"{prefix}_{name} {path}\n")


def command_check(args):
    design = Design(args)
    estimate = design.estimate(args.estimated)
    delay = design.column(estimate, "delay")
    extracted = design.column(estimate, "extracted_delay")
    errors = delay / extracted - 1.0
    spread = np.abs(errors)
    result = {"nets": len(errors), "within": float(np.mean(spread <= TOLERANCE)),
              "median": float(np.median(spread)), "p95": float(np.percentile(spread, 95)),
              "bias": float(np.median(errors))}
    print(f"rc_fit: {args.label}: {100 * result['within']:.1f}% of {result['nets']} nets within "
          f"{100 * TOLERANCE:.0f}%, median error {100 * result['median']:.1f}%, "
          f"95th percentile {100 * result['p95']:.1f}%, median bias {100 * result['bias']:+.1f}%")
    short = int(np.count_nonzero(design.column(estimate, "loads_missing")))
    if short:
        print(f"rc_fit:   {short} nets have extracted loads that the estimate lacks and are compared on the others")
    for slot in np.argsort(-spread)[:args.worst]:
        print(f"rc_fit:   {design.names[slot]}: extracted {extracted[slot] * 1e12:.2f} ps, "
              f"estimated {delay[slot] * 1e12:.2f} ps, {100 * errors[slot]:+.1f}%")
    if args.json:
        write_json(args.json, result)
    passed = result["within"] >= QUOTA
    print(f"rc_fit: {args.label}: {'PASS' if passed else 'FAIL'} "
          f"(needs {100 * QUOTA:.0f}% of nets within {100 * TOLERANCE:.0f}%)")
    return 0 if passed else 1


def command_physical(args):
    design = Design(args)
    platform = read_rc(args.platform)
    layers = [layer for layer in design.layers if np.any(design.lengths(layer) > 0.0)]
    cuts = [cut for cut in design.cuts if np.any(design.vias(cut) > 0.0)]
    for name in layers + cuts:
        if name not in platform:
            raise Failure(f"{args.platform} has no value for {name}")
    print(f"rc_fit: fitting {len(design.names)} signal nets over {MIN_LENGTH:.0f} um on "
          f"{', '.join(layers)} and {', '.join(cuts)}")

    # Fit capacitance and resistance to the routed lengths and vias, in F and ohm
    capacitance = least_squares({layer: design.lengths(layer) for layer in layers}, 0.0,
                                design.column(design.extracted, "capacitance"),
                                {layer: platform[layer]["capacitance"] * FARAD_PER_FLOW_UNIT for layer in layers},
                                "capacitance on routed length")
    resistance = least_squares({**{layer: design.lengths(layer) for layer in layers},
                                **{cut: design.vias(cut) for cut in cuts}}, 0.0,
                               design.column(design.extracted, "resistance"),
                               {name: platform[name]["resistance"] * OHM_PER_FLOW_UNIT for name in layers + cuts},
                               "resistance on routed length and vias")
    physical = {name: dict(value) for name, value in platform.items()}
    for layer in layers:
        physical[layer]["capacitance"] = capacitance[layer] / FARAD_PER_FLOW_UNIT
    for name in layers + cuts:
        physical[name]["resistance"] = resistance[name] / OHM_PER_FLOW_UNIT
    show_values(design.layers, design.cuts, {"platform": platform, "fit to routed length": physical})
    wire_rc = design.wire_rc(physical)
    write_json(os.path.join(args.work, "physical.json"),
               {"values": physical, "layers": layers, "cuts": cuts, "wire_rc": wire_rc})
    write_rc(os.path.join(args.work, "physical.tcl"), physical, design.layers, design.cuts, wire_rc=wire_rc)

    # Estimate with each layer's capacitance alone, and with the unfitted layers alone
    runs = {}
    for run in layers + ["rest"]:
        values = {name: dict(value) for name, value in physical.items()}
        for layer in design.layers:
            if layer in values:
                alone = layer == run if run != "rest" else layer not in layers
                values[layer]["capacitance"] = physical[layer]["capacitance"] if alone else 0.0
        runs[run] = values
    write_runs(args.work, "capacitance", runs, design.layers, design.cuts)
    return 0


def command_capacitance(args):
    design = Design(args)
    state = read_json(os.path.join(args.work, "physical.json"))
    physical, layers = state["values"], state["layers"]
    columns = {}
    for layer in layers:
        estimate = design.estimate(os.path.join(args.work, f"capacitance_{layer}.spef"))
        columns[layer] = design.column(estimate, "capacitance") / (physical[layer]["capacitance"] * FARAD_PER_FLOW_UNIT)
    offset = design.column(design.estimate(os.path.join(args.work, "capacitance_rest.spef")), "capacitance")

    # Fit capacitance to the extracted net capacitance over the estimated wires
    capacitance = least_squares(columns, offset, design.column(design.extracted, "capacitance"),
                                {layer: physical[layer]["capacitance"] * FARAD_PER_FLOW_UNIT for layer in layers},
                                "capacitance on estimated wires")
    fitted = {name: dict(value) for name, value in physical.items()}
    for layer in layers:
        fitted[layer]["capacitance"] = capacitance[layer] / FARAD_PER_FLOW_UNIT
    write_json(os.path.join(args.work, "capacitance.json"), {**state, "values": fitted})

    # Estimate with each layer's or via's resistance alone, and with the unfitted ones alone
    names = layers + state["cuts"]
    runs = {}
    for run in names + ["rest"]:
        values = {name: dict(value) for name, value in fitted.items()}
        for other in values:
            alone = other == run if run != "rest" else other not in names
            values[other]["resistance"] = fitted[other]["resistance"] if alone else 0.0
        runs[run] = values
    write_runs(args.work, "resistance", runs, design.layers, design.cuts)
    return 0


def command_resistance(args):
    design = Design(args)
    state = read_json(os.path.join(args.work, "capacitance.json"))
    fitted, names = state["values"], state["layers"] + state["cuts"]
    columns = {}
    for name in names:
        estimate = design.estimate(os.path.join(args.work, f"resistance_{name}.spef"))
        columns[name] = (design.column(estimate, "delay_at_extracted_worst")
                         / (fitted[name]["resistance"] * OHM_PER_FLOW_UNIT))
    rest = design.estimate(os.path.join(args.work, "resistance_rest.spef"))

    # Fit resistance to the extracted delay of each net's worst load
    resistance = least_squares(columns, design.column(rest, "delay_at_extracted_worst"),
                               design.column(rest, "extracted_delay"),
                               {name: fitted[name]["resistance"] * OHM_PER_FLOW_UNIT for name in names},
                               "resistance on estimated delay")
    for name in names:
        fitted[name]["resistance"] = resistance[name] / OHM_PER_FLOW_UNIT
    physical = read_json(os.path.join(args.work, "physical.json"))["values"]
    show_values(design.layers, design.cuts, {"platform": read_rc(args.platform),
                                             "fit to routed length": physical, "fit to estimate": fitted})
    wire_rc = design.wire_rc(fitted)
    write_json(os.path.join(args.work, "fitted.json"), {**state, "values": fitted, "wire_rc": wire_rc})
    write_rc(os.path.join(args.work, "fitted.tcl"), fitted, design.layers, design.cuts, wire_rc=wire_rc)
    return 0


def command_write(args):
    layers, cuts, _ = read_routed(args.routed)
    platform = read_json(os.path.join(args.work, "platform_check.json"))
    checks = {name: read_json(os.path.join(args.work, f"{name}_check.json")) for name in ("physical", "fitted")}
    chosen = max(("fitted", "physical"), key=lambda name: checks[name]["within"])
    if chosen == "physical":
        print("rc_fit: the fit to routed length does better than the fit to the estimate and is written")
    state = read_json(os.path.join(args.work, f"{chosen}.json"))
    result = checks[chosen]
    header = [f"# Layer RC of {args.design} fitted to OpenRCX",
              f"# Generated by scripts/rc_fit.tcl from {args.source}.",
              f"# The worst-load wire delay of {result['nets']} signal nets over {MIN_LENGTH:.0f} um is within "
              f"{100 * TOLERANCE:.0f}% of the extraction on {100 * result['within']:.1f}% of them "
              f"(platform values {100 * platform['within']:.1f}%).",
              ""]
    write_rc(args.out, state["values"], layers, cuts, header=header, wire_rc=state["wire_rc"])
    print(f"rc_fit: wrote {args.out}")
    return 0 if result["within"] >= QUOTA else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    handlers = {"check": command_check, "physical": command_physical, "capacitance": command_capacitance,
                "resistance": command_resistance, "write": command_write}
    for name in handlers:
        command = commands.add_parser(name)
        command.add_argument("--routed", required=True, help="routed lengths written by rc_fit.tcl")
        command.add_argument("--extracted", required=True, help="OpenRCX SPEF")
        command.add_argument("--work", help="folder of the fit's files")
        command.add_argument("--platform", help="platform set_layer_rc file")
        command.add_argument("--estimated", help="SPEF from estimate_parasitics")
        command.add_argument("--label", default="estimate")
        command.add_argument("--worst", type=int, default=0, help="nets to list, worst first")
        command.add_argument("--json", help="figures of the check")
        command.add_argument("--out", help="layer RC file to write")
        command.add_argument("--source", help="databases named in the written file")
        command.add_argument("--design", help="design named in the written file")
    args = parser.parse_args()
    try:
        return handlers[args.command](args)
    except (Failure, OSError, KeyError, ValueError, np.linalg.LinAlgError) as error:
        print(f"rc_fit: ERROR {args.command}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
