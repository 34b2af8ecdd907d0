#!/usr/bin/env python3
# Per-layer RC fit from extraction

import argparse
import math
import re
import sys

import numpy


def fail(message):
    print(f"fit_rc: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return {net: (total C in fF, total R in kohm)}."""
    cap_scale = {"FF": 1.0, "PF": 1e3}
    res_scale = {"OHM": 1e-3, "KOHM": 1.0}
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    resistance = 0.0
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * res_scale[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if cap_unit is None or res_unit is None:
                    fail(f"{path} has no C or R unit ahead of its nets")
                net = plain(names.get(words[1], words[1]))
                total_cap = float(words[2]) * cap_unit
                resistance = 0.0
                section = "net"
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = "net"
            elif key == "*END":
                if net is None:
                    fail(f"{path}: *END outside a net")
                nets[net] = (total_cap, resistance * res_unit)
                net = None
                section = None
            elif section == "map" and re.fullmatch(r"\*\d+", key):
                names[key] = words[1]
            elif key.startswith("*") and section == "map":
                section = None
            elif section == "res":
                resistance += float(words[3])
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_wires(path):
    """Return layer names and {net: [length by layer in um]}."""
    with open(path) as table:
        header = table.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            fail(f"{path}: header not understood")
        layers = [word[:-3] for word in header[5:] if word.endswith("_wl")]
        nets = {}
        for number, line in enumerate(table, 2):
            words = line.split()
            if len(words) != 5 + len(layers):
                fail(f"{path}:{number}: line not understood")
            nets[plain(words[1])] = [float(word) for word in words[5:]]
    return layers, nets


def read_estimates(path, layers):
    """Return {net: [estimated length by layer in um]} in the order of layers."""
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["net"]:
            fail(f"{path}: header not understood")
        columns = [header[1:].index(name) if name in header[1:] else None for name in layers]
        nets = {}
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail(f"{path}:{number}: line not understood")
            values = [float(word) for word in words[1:]]
            nets[plain(words[0])] = [0.0 if column is None else values[column] for column in columns]
    return nets


def read_vias(path):
    """Return cut layer names and {net: (type, [vias by cut layer])}."""
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "type"]:
            fail(f"{path}: header not understood")
        cuts = header[2:]
        nets = {}
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 2 + len(cuts):
                fail(f"{path}:{number}: line not understood")
            nets[plain(words[0])] = (words[1], [int(word) for word in words[2:]])
    return cuts, nets


def read_platform(path):
    """Return {layer: (R, C)} and {via: R} of the platform's set_layer_rc lines."""
    layers = {}
    vias = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
            if not match:
                continue
            options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
            if match.group(1) == "layer":
                layers[match.group(2)] = (float(options["resistance"]), float(options["capacitance"]))
            else:
                vias[match.group(2)] = float(options["resistance"])
    return layers, vias


def nnls(matrix, target, iterations=200):
    """Least squares with non-negative coefficients (Lawson and Hanson)."""
    rows, columns = matrix.shape
    solution = numpy.zeros(columns)
    active = numpy.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-10 * numpy.abs(matrix).max() * max(numpy.abs(target).max(), 1e-30) * rows
    for _ in range(iterations):
        free = ~active
        if not free.any() or gradient[free].max() <= tolerance:
            break
        candidate = numpy.where(free, gradient, -numpy.inf).argmax()
        active[candidate] = True
        while True:
            trial = numpy.zeros(columns)
            trial[active] = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)[0]
            if trial[active].min() > 0:
                solution = trial
                break
            negative = active & (trial <= 0)
            step = numpy.min(solution[negative] / (solution[negative] - trial[negative]))
            solution = solution + step * (trial - solution)
            active &= solution > 1e-15
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def quality(predicted, measured, lengths, long_net):
    error = predicted - measured
    relative = numpy.abs(error[lengths >= long_net]) / measured[lengths >= long_net]
    total = 1.0 - (error @ error) / ((measured - measured.mean()) @ (measured - measured.mean()))
    return {
        "r2": total,
        "sum_ratio": predicted.sum() / measured.sum(),
        "long_nets": int(relative.size),
        "median": float(numpy.median(relative)) if relative.size else math.nan,
        "p95": float(numpy.percentile(relative, 95)) if relative.size else math.nan,
    }


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer R and C to extracted nets")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--wires", required=True)
    parser.add_argument("--vias", required=True)
    parser.add_argument("--estimates", help="estimated wire length by net and layer; without it, "
                        "capacitance is fitted to the routed lengths")
    parser.add_argument("--platform", required=True, help="platform set_layer_rc script")
    parser.add_argument("--table", required=True, help="set_layer_rc script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--min-share", type=float, default=0.01,
                        help="least share of the wire (or of the vias) for a layer to be fitted")
    parser.add_argument("--long-net", type=float, default=20.0,
                        help="length in um from which relative errors are quoted")
    parser.add_argument("--max-detour", type=float, default=2.0,
                        help="ratio of routed to estimated length, either way, beyond which a long net "
                        "is left out of the capacitance fit")
    parser.add_argument("--min-r2", type=float, default=0.9,
                        help="least R^2 of the signal nets' C and R that passes")
    arguments = parser.parse_args()

    # Read the three tables and the platform values
    print(f"fit_rc: reading {arguments.spef}")
    extracted = read_spef(arguments.spef)
    layers, wires = read_wires(arguments.wires)
    cuts, vias = read_vias(arguments.vias)
    platform_layers, platform_vias = read_platform(arguments.platform)
    print(f"fit_rc: {len(extracted)} extracted nets, {len(wires)} measured, {len(vias)} with vias")

    # Pair the nets
    names = sorted(name for name in vias if name in wires and name in extracted)
    missing = [name for name in vias if name not in wires or name not in extracted]
    if len(missing) > 0.01 * len(vias):
        fail(f"{len(missing)} of {len(vias)} routed nets lack a length or parasitics, e.g. {missing[:3]}")
    lengths = numpy.array([wires[name] for name in names])
    counts = numpy.array([vias[name][1] for name in names], dtype=float)
    clock = numpy.array([vias[name][0] == "CLOCK" for name in names])
    cap = numpy.array([extracted[name][0] for name in names])
    res = numpy.array([extracted[name][1] for name in names])
    total_length = lengths.sum(axis=1)
    routed = total_length > 0
    signal = routed & ~clock
    if signal.sum() < 100:
        fail(f"only {int(signal.sum())} routed signal nets")

    # Choose the layers that carry enough wire
    layer_share = lengths[signal].sum(axis=0) / lengths[signal].sum()
    via_share = counts[signal].sum(axis=0) / max(counts[signal].sum(), 1)
    fit_layers = [index for index, share in enumerate(layer_share) if share >= arguments.min_share]
    fit_cuts = [index for index, share in enumerate(via_share) if share >= arguments.min_share]
    for index in fit_layers:
        if layers[index] not in platform_layers:
            fail(f"layer {layers[index]} has no platform value")

    # Fit capacitance by layer and resistance by layer and cut
    # Wire on the layers that are not fitted is priced at the platform's values
    # and taken off the extracted figures first.
    other_layers = [index for index in range(len(layers)) if index not in fit_layers]
    other_cuts = [index for index in range(len(cuts)) if index not in fit_cuts]
    other_r = numpy.array([platform_layers.get(layers[index], (0.0, 0.0))[0] for index in other_layers])
    other_c = numpy.array([platform_layers.get(layers[index], (0.0, 0.0))[1] for index in other_layers])
    other_via = numpy.array([platform_vias.get(cuts[index], 0.0) for index in other_cuts])
    cap_rest = cap[signal] - lengths[signal][:, other_layers] @ other_c
    res_rest = res[signal] - lengths[signal][:, other_layers] @ other_r - counts[signal][:, other_cuts] @ other_via
    cap_fit = nnls(lengths[signal][:, fit_layers], cap_rest)
    res_matrix = numpy.hstack([lengths[signal][:, fit_layers], counts[signal][:, fit_cuts]])
    res_fit = nnls(res_matrix, res_rest)
    layer_values = {name: list(values) + ["platform"] for name, values in platform_layers.items()}
    for position, index in enumerate(fit_layers):
        layer_values[layers[index]] = [res_fit[position], cap_fit[position], "fitted"]
    via_values = {name: [value, "platform"] for name, value in platform_vias.items()}
    for position, index in enumerate(fit_cuts):
        via_values[cuts[index]] = [res_fit[len(fit_layers) + position], "fitted"]
    routed_c = numpy.array([layer_values.get(name, [0.0, 0.0])[1] for name in layers])

    # Fit capacitance again to the lengths that the estimate gives
    # The estimate prices its own routes, whose length by layer departs from
    # the routed one, so capacitance is fitted to those lengths. Nets routed
    # far longer or shorter than their estimate are left out: their global
    # routes no longer describe the wire.
    if arguments.estimates:
        estimated = read_estimates(arguments.estimates, layers)
        missing = [name for name in names if name not in estimated]
        if len(missing) > 0.01 * len(names):
            fail(f"{len(missing)} of {len(names)} routed nets lack an estimated length, e.g. {missing[:3]}")
        estimate_lengths = numpy.array([estimated.get(name, [0.0] * len(layers)) for name in names])
        estimate_total = estimate_lengths.sum(axis=1)
        long_routed = signal & (total_length >= arguments.long_net) & (estimate_total > 0)
        if long_routed.sum() == 0:
            fail("no long signal net has an estimated length")
        # A median far from 1 means lengths in other units or of another database
        length_ratio = float(numpy.median(total_length[long_routed] / estimate_total[long_routed]))
        if not 0.8 <= length_ratio <= 1.25:
            fail(f"routed nets are {length_ratio:.2f} times their estimated length in the median")
        longer = numpy.maximum(total_length, estimate_total)
        shorter = numpy.minimum(total_length, estimate_total)
        detour = signal & (longer >= arguments.long_net) & (longer > arguments.max_detour * shorter)
        kept = signal & ~detour
        detoured = int(detour.sum())
        routed_cap_fit = cap_fit
        cap_rest = cap[kept] - estimate_lengths[kept][:, other_layers] @ other_c
        cap_fit = nnls(estimate_lengths[kept][:, fit_layers], cap_rest)
        for position, index in enumerate(fit_layers):
            layer_values[layers[index]][1] = cap_fit[position]
        cap_lengths = estimate_lengths
    else:
        cap_lengths = lengths
        routed_cap_fit = cap_fit
    zero = [layers[index] for position, index in enumerate(fit_layers)
            if min(cap_fit[position], routed_cap_fit[position], res_fit[position]) <= 0]

    # Rate the fit on every routed net
    layer_r = numpy.array([layer_values.get(name, [0.0, 0.0])[0] for name in layers])
    layer_c = numpy.array([layer_values.get(name, [0.0, 0.0])[1] for name in layers])
    via_r = numpy.array([via_values.get(name, [0.0])[0] for name in cuts])
    cap_model = cap_lengths @ layer_c
    res_model = lengths @ layer_r + counts @ via_r
    rows = []
    for label, subset in (("signal", signal), ("clock", routed & clock)):
        if subset.sum() == 0:
            continue
        for quantity, model, measured in (("C", cap_model, cap), ("R", res_model, res)):
            rows.append((label, quantity, int(subset.sum()),
                         quality(model[subset], measured[subset], total_length[subset], arguments.long_net)))

    # Length-weighted figures for estimates from placement
    # These price routed length, so capacitance is taken from the fit to it.
    def wire_figure(subset):
        length = lengths[subset].sum()
        return ((lengths[subset].sum(axis=0) @ layer_r + counts[subset].sum(axis=0) @ via_r) / length,
                (lengths[subset].sum(axis=0) @ routed_c) / length)

    signal_wire = wire_figure(signal)
    clock_wire = wire_figure(routed & clock) if (routed & clock).any() else signal_wire

    # Write the report
    order = sorted(layer_values, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    with open(arguments.report, "w") as report:
        report.write(f"RC fit of {arguments.level}\n\n")
        report.write(f"Routed signal nets fitted: {int(signal.sum())}, clock nets rated: {int((routed & clock).sum())}\n")
        report.write(f"Extraction: {arguments.spef}\n")
        if arguments.estimates:
            report.write(f"Capacitance fitted to estimated lengths: {arguments.estimates}\n")
            report.write(f"Routed to estimated length, median of long nets: {length_ratio:.3f}\n")
            report.write(f"Long signal nets left out, routed over {arguments.max_detour:g} times longer or "
                         f"shorter than estimated: {detoured}\n")
        report.write("\n")
        report.write("layer  share   R kohm/um   C fF/um     platform R  platform C  origin\n")
        for name in order:
            resistance, capacitance, origin = layer_values[name]
            share = layer_share[layers.index(name)] if name in layers else 0.0
            base = platform_layers.get(name, (math.nan, math.nan))
            report.write(f"{name:<6} {share:6.1%}  {resistance:.4e}  {capacitance:.4e}  "
                         f"{base[0]:.4e}  {base[1]:.4e}  {origin}\n")
        report.write("\ncut    share   R kohm      platform R  origin\n")
        for name in sorted(via_values, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            share = via_share[cuts.index(name)] if name in cuts else 0.0
            report.write(f"{name:<6} {share:6.1%}  {via_values[name][0]:.4e}  "
                         f"{platform_vias.get(name, math.nan):.4e}  {via_values[name][1]}\n")
        report.write(f"\nResiduals (relative errors over nets of {arguments.long_net:g} um and longer)\n")
        if arguments.estimates:
            report.write("C is rated on the estimated lengths, R on the routed wires.\n")
        report.write("\n")
        report.write("nets    quantity  count   R^2     sum ratio  long nets  median  95th pct\n")
        for label, quantity, count, figures in rows:
            report.write(f"{label:<7} {quantity:<9} {count:<7} {figures['r2']:.4f}  {figures['sum_ratio']:.4f}     "
                         f"{figures['long_nets']:<9}  {figures['median']:6.2%}  {figures['p95']:6.2%}\n")
        report.write(f"\nset_wire_rc -signal: {signal_wire[0]:.4e} kohm/um, {signal_wire[1]:.4e} fF/um\n")
        report.write(f"set_wire_rc -clock: {clock_wire[0]:.4e} kohm/um, {clock_wire[1]:.4e} fF/um\n")
    print(f"fit_rc: wrote {arguments.report}")
    for label, quantity, count, figures in rows:
        print(f"fit_rc: {label} {quantity}: R^2 {figures['r2']:.4f}, median error {figures['median']:.2%}, "
              f"95th percentile {figures['p95']:.2%} over {figures['long_nets']} long nets")

    # Judge the fit
    if zero:
        fail(f"layers {' '.join(zero)} fitted to zero")
    for label, quantity, count, figures in rows:
        if label == "signal" and not figures["r2"] >= arguments.min_r2:
            fail(f"R^2 {figures['r2']:.4f} of signal {quantity} is below {arguments.min_r2}")

    # Write the table only for a fit that passes
    with open(arguments.table, "w") as table:
        table.write(f"# Layer RC fitted to the extracted {arguments.level}\n")
        table.write(f"# Generated by scripts/fit_rc.py (make fit-rc); do not edit.\n")
        table.write("# Units are kohm and fF per um, and kohm a via. Layers and cuts that the\n"
                    "# routed level hardly uses keep the platform's value.\n")
        if arguments.estimates:
            table.write("# Layer capacitance is fitted to the wire lengths that estimates from the\n"
                        "# global routes give, resistance to the routed wires.\n")
        table.write("# Clock nets take the same layer values. Estimates from placement also price\n"
                    "# clock wires by their routing layers, so the clock wire figure below is kept\n"
                    "# only for timers that read it.\n\n")
        table.write("# Routing layers\n")
        for name in order:
            resistance, capacitance, origin = layer_values[name]
            table.write(f"set_layer_rc -layer {name} -resistance {resistance:.5e} "
                        f"-capacitance {capacitance:.5e}\n")
        table.write("\n# Cut layers\n")
        for name in sorted(via_values, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            table.write(f"set_layer_rc -via {name} -resistance {via_values[name][0]:.5e}\n")
        table.write("\n# Wire figures for estimates from placement, vias folded in\n")
        table.write(f"set_wire_rc -signal -resistance {signal_wire[0]:.5e} -capacitance {signal_wire[1]:.5e}\n")
        table.write(f"set_wire_rc -clock -resistance {clock_wire[0]:.5e} -capacitance {clock_wire[1]:.5e}\n")
    print(f"fit_rc: wrote {arguments.table}")
    print("fit_rc: pass")


if __name__ == "__main__":
    main()
