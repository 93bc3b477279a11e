import csv
import math
import os
import re
import sys
from pathlib import Path

build_dir = Path(sys.argv[1])
compare_dir = build_dir / "rc_compare"
setrc_path = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/setRC.tcl"
slow_library = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]
CLASSES = ["long", "random", "sram", "clock"]
SLEW_LIMIT = 1.5                 # ns, the SDC's design limit
SLEW_FLOOR = 0.5                 # ns, nets below it do not set the slew margin


def plain(name):
    return name.replace("\\", "")


# SPEF
# Only the sampled nets are kept. Every line of a kept net and every header
# line must parse, or the run stops with the file and line number.
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def read_spef(path, wanted):
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = "header"
    current = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            def fail():
                raise SystemExit(f"{path}:{number}: cannot parse: {line.rstrip()}")

            if key == "*D_NET":
                name = plain(names.get(fields[1], fields[1]))
                current = None
                if name in wanted:
                    current = {"ground": 0.0, "coupling": 0.0, "res": 0.0,
                               "total": float(fields[2]) * cap_scale}
                    nets[name] = current
                section = "net"
            elif key == "*END":
                section = "nets"
            elif section == "net" or section in ("*CONN", "*CAP", "*RES"):
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif current is None:
                    continue
                elif section == "*CONN" and key in ("*P", "*I"):
                    pass
                elif section == "*CAP" and len(fields) == 3:
                    current["ground"] += float(fields[2]) * cap_scale
                elif section == "*CAP" and len(fields) == 4:
                    current["coupling"] += float(fields[3]) * cap_scale
                elif section == "*RES" and len(fields) == 4:
                    current["res"] += float(fields[3]) * res_scale
                else:
                    fail()
            elif key == "*C_UNIT" and fields[2] in CAP_UNITS:
                cap_scale = float(fields[1]) * CAP_UNITS[fields[2]]
            elif key == "*R_UNIT" and fields[2] in RES_UNITS:
                res_scale = float(fields[1]) * RES_UNITS[fields[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif section == "map" and re.fullmatch(r"\*\d+", key) and len(fields) == 2:
                names[key] = fields[1]
            elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                pass
            elif section == "header" and key in HEADER_KEYS:
                pass
            else:
                fail()
    missing = wanted - nets.keys()
    if missing:
        raise SystemExit(f"{path}: {len(missing)} sampled nets missing, first {sorted(missing)[0]}")
    return nets


def read_table(path):
    with open(path) as table:
        return {plain(row["net"]): row for row in csv.DictReader(table, delimiter="\t")}


# The router's report has no row for a net whose pins share one gcell.
def read_grt_lengths(path):
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        for line in report:
            fields = line.split()
            if fields[0] != "grt:" or len(fields) != len(header):
                raise SystemExit(f"{path}: cannot parse: {line.rstrip()}")
            row = dict(zip(header, fields))
            lengths[plain(row["net"])] = {layer: float(row[layer + "_wl"]) for layer in LAYERS}
    return lengths


# Antenna repair names its diodes ANTENNA_<n>, so their pins are counted
# apart.
def count_violators(path):
    counts = {"max slew": [0, 0], "max capacitance": [0, 0]}
    section = None
    for line in open(path):
        text = line.strip()
        if text in counts:
            section = text
        elif not text or text.startswith("Pin ") or set(text) == {"-"}:
            pass
        elif section and text.endswith("(VIOLATED)"):
            counts[section][text.startswith("ANTENNA_")] += 1
        else:
            raise SystemExit(f"{path}: cannot parse: {line.rstrip()}")
    return counts


def read_setrc(path):
    layers = {}
    vias = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -(layer|via) (\w+) (?:-capacitance (\S+) )?-resistance (\S+)", line)
        if match:
            kind, name, cap, res = match.groups()
            if kind == "layer":
                layers[name] = (float(cap), float(res) * 1e3)
            else:
                vias[name] = float(res) * 1e3
    if set(LAYERS) - layers.keys():
        raise SystemExit(f"{path}: no set_layer_rc for every one of {LAYERS}")
    return layers, vias


def diode_capacitance(path):
    text = open(path).read()
    match = re.search(r'cell \("sky130_fd_sc_hd__diode_2"\).*?pin \("DIODE"\)\s*\{[^}]*?\bcapacitance : ([\d.]+)', text, re.S)
    if not match:
        raise SystemExit(f"{path}: no DIODE pin capacitance for sky130_fd_sc_hd__diode_2")
    return float(match.group(1))


# STATISTICS
def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise SystemExit("least squares: singular system")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


# Least squares through the origin. Columns that are zero on every net are
# left out and get no coefficient.
def fit(columns, samples, targets):
    used = [c for c in range(len(columns)) if any(s[c] for s in samples)]
    normal = [[sum(s[a] * s[b] for s in samples) for b in used] for a in used]
    right = [sum(s[a] * t for s, t in zip(samples, targets)) for a in used]
    solution = solve(normal, right)
    coefficients = {columns[c]: value for c, value in zip(used, solution)}
    predicted = [sum(coefficients.get(columns[c], 0.0) * s[c] for c in range(len(columns))) for s in samples]
    residuals = [t - p for t, p in zip(targets, predicted)]
    relative = [abs(r) / t for r, t in zip(residuals, targets) if t > 0]
    summary = {
        "nets": len(samples),
        "rms": math.sqrt(sum(r * r for r in residuals) / len(residuals)),
        "median_rel": percentile(relative, 0.5),
        "p90_rel": percentile(relative, 0.9),
        "r2": 1 - sum(r * r for r in residuals) / sum((t - sum(targets) / len(targets)) ** 2 for t in targets),
    }
    return coefficients, summary


def table(headers, rows):
    widths = [max(len(str(x)) for x in [h] + [r[i] for r in rows]) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(str(x).ljust(w) for x, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def ratio(a, b):
    return a / b if b > 0 else math.nan


# NETS
# Each estimate session has a tag: platform for setRC.tcl, and one for each
# trial of layer files written below.
TRIALS = ["routed_fit", "grt_fit"]
routed = read_table(compare_dir / "routed.tsv")
wanted = set(routed)
tags = ["platform"] + [t for t in TRIALS if (compare_dir / f"{t}_estimate.tsv").exists()]
grt_lengths = read_grt_lengths(compare_dir / "platform_grt_length.csv")

spef = {
    "ext": read_spef(build_dir / "5_2_route_slow.spef", wanted),
    "ext_fast": read_spef(build_dir / "5_2_route_fast.spef", wanted),
}
estimates = {}
for tag in tags:
    estimates[tag] = read_table(compare_dir / f"{tag}_estimate.tsv")
    if set(estimates[tag]) != wanted:
        raise SystemExit(f"rc_compare: {tag}_estimate.tsv does not hold the routed sample")
    spef[f"{tag}_grt"] = read_spef(compare_dir / f"{tag}_grt_slow.spef", wanted)
    spef[f"{tag}_placement"] = read_spef(compare_dir / f"{tag}_placement_slow.spef", wanted)

nets = []
for name, row in routed.items():
    net = {"name": name, "class": row["class"], "fanout": int(row["fanout"]),
           "diodes": int(row["diodes"]), "hpwl": float(row["hpwl_um"])}
    net["length"] = {layer: float(row[layer + "_um"]) for layer in LAYERS}
    net["vias"] = {cut: int(row[cut + "_vias"]) for cut in CUTS}
    net["grt_length"] = grt_lengths.get(name, {layer: 0.0 for layer in LAYERS})
    net["wire"] = sum(net["length"].values())
    for key, values in spef.items():
        net[key + "_c"] = values[name]["ground"] + values[name]["coupling"]
        net[key + "_r"] = values[name]["res"]
    net["ext_coupling"] = spef["ext"][name]["coupling"]
    net["ext_total"] = spef["ext"][name]["total"]
    net["sta_ext_c"] = float(row["wire_c_slow_pf"])
    net["ext_load"] = float(row["wire_c_slow_pf"]) + float(row["pin_c_slow_pf"])
    net["ext_slew"] = row["slew_slow_ns"]
    for tag in tags:
        values = estimates[tag][name]
        net[f"{tag}_grt_load"] = float(values["grt_wire_c_slow_pf"]) + float(values["grt_pin_c_slow_pf"])
        net[f"{tag}_grt_slew"] = values["grt_slew_slow_ns"]
        net[f"{tag}_placement_slew"] = values["placement_slew_slow_ns"]
    nets.append(net)

slew_keys = ["ext_slew"] + [f"{t}_{s}_slew" for t in tags for s in ("grt", "placement")]
no_slew = sorted({n["name"] for n in nets for key in slew_keys if n[key] == "-"})
for net in nets:
    for key in slew_keys:
        net[key] = math.nan if net[key] == "-" else float(net[key])

# The timer's wire capacitance on the extracted parasitics must agree with
# the SPEF as read here.
disagree = [n["name"] for n in nets if abs(n["sta_ext_c"] - n["ext_c"]) > 0.01 * n["ext_c"] + 1e-5]
unequal_total = [n["name"] for n in nets if abs(n["ext_total"] - n["ext_c"]) > 0.01 * n["ext_c"] + 1e-5]

out = []
out.append(f"sample: {len(nets)} nets, " + ", ".join(
    f"{c} {sum(n['class'] == c for n in nets)}" for c in CLASSES))
out.append(f"nets without a load slew: {len(no_slew)} {' '.join(no_slew[:10])}")
out.append(f"nets without a global route: {sum(n['name'] not in grt_lengths for n in nets)}")
out.append(f"timer and SPEF disagree on extracted wire capacitance: {len(disagree)} {' '.join(disagree[:5])}")
out.append(f"SPEF total differs from ground plus coupling: {len(unequal_total)} {' '.join(unequal_total[:5])}")
for tag in ["routed"] + tags:
    slew, cap = count_violators(compare_dir / f"{tag}_violators.rpt").values()
    out.append(f"pins over their limit at ss, {tag}: slew {sum(slew)} ({slew[1]} of them diodes),"
               f" capacitance {sum(cap)} ({cap[1]} of them diodes)")

# TIMING
for tag, path in [("extracted", build_dir / "5_2_route_timing.rpt")] + \
        [(t, compare_dir / f"{t}_timing.rpt") for t in tags]:
    figures = dict(line.split() for line in open(path))
    out.append(f"timing, {tag}: " + ", ".join(f"{k} {v}" for k, v in figures.items()))


# BY CLASS
def class_table(tag):
    rows = []
    for cls in CLASSES + ["all"]:
        group = [n for n in nets if cls in (n["class"], "all")]

        def spread(values):
            values = [v for v in values if not math.isnan(v)]
            return f"{percentile(values, 0.5):.2f} / {percentile(values, 0.9):.2f}"

        grt_length = [sum(n["grt_length"].values()) for n in group]
        rows.append([cls, len(group),
                     spread([ratio(n["wire"], g) for n, g in zip(group, grt_length)]),
                     spread([ratio(n["ext_c"], n[f"{tag}_grt_c"]) for n in group]),
                     spread([ratio(n["ext_c"], n[f"{tag}_placement_c"]) for n in group]),
                     spread([ratio(n["ext_r"], n[f"{tag}_grt_r"]) for n in group]),
                     spread([ratio(n["ext_slew"], n[f"{tag}_grt_slew"]) for n in group]),
                     spread([ratio(n["ext_slew"], n[f"{tag}_placement_slew"]) for n in group]),
                     f"{percentile([n['ext_coupling'] / n['ext_c'] for n in group if n['ext_c'] > 0], 0.5):.2f}",
                     f"{sum(n[f'{tag}_grt_slew'] > SLEW_LIMIT for n in group)} / "
                     f"{sum(n['ext_slew'] > SLEW_LIMIT for n in group)}"])
    return table(["class", "nets", "length", "C grt", "C placement", "R grt", "slew grt", "slew placement",
                  "coupling", "over 1.5 ns est / ext"], rows)


for tag in tags:
    out.append(f"\nextraction (max) over estimate ({tag}), median / 90th percentile")
    out.append(class_table(tag))

# WORST NETS
worst = sorted((n for n in nets if not math.isnan(n["ext_slew"] - n["platform_grt_slew"])),
               key=lambda n: n["ext_slew"] - n["platform_grt_slew"], reverse=True)[:15]
rows = [[n["name"], n["class"], n["fanout"], n["diodes"], f"{n['hpwl']:.0f}", f"{n['wire']:.0f}",
         f"{n['platform_grt_c'] * 1e3:.1f}", f"{n['ext_c'] * 1e3:.1f}", f"{n['platform_grt_r']:.0f}",
         f"{n['ext_r']:.0f}", f"{n['platform_grt_slew']:.3f}", f"{n['ext_slew']:.3f}"] for n in worst]
out.append("\nworst 15 nets by load slew at ss, extraction less estimate (platform)")
out.append(table(["net", "class", "fanout", "diodes", "hpwl um", "routed um", "C est fF", "C ext fF",
                  "R est ohm", "R ext ohm", "slew est", "slew ext"], rows))

# LAYER FIT
# Capacitance is fitted on the layer lengths alone. Resistance is fitted on
# the layer lengths after the vias are taken off at the platform's
# resistance per cut, and a free fit of the cuts is shown beside it. The
# fits on the global-route lengths calibrate the estimate itself, since
# those are the lengths it multiplies.
setrc_layers, setrc_vias = read_setrc(setrc_path)


def via_resistance(net):
    return sum(setrc_vias[cut] * net["vias"][cut] for cut in CUTS)


fits = {}
for group_name, members in (("signal", ["long", "random", "sram"]), ("clock", ["clock"])):
    group = [n for n in nets if n["class"] in members]
    lengths = [[n["length"][layer] for layer in LAYERS] for n in group]
    grt = [[n["grt_length"][layer] for layer in LAYERS] for n in group]
    with_vias = [[n["length"][layer] for layer in LAYERS] + [n["vias"][cut] for cut in CUTS] for n in group]
    wire_r = [n["ext_r"] - via_resistance(n) for n in group]
    wire_r_fast = [n["ext_fast_r"] - via_resistance(n) for n in group]
    fits[group_name] = {
        "c_max": fit(LAYERS, lengths, [n["ext_c"] for n in group]),
        "c_min": fit(LAYERS, lengths, [n["ext_fast_c"] for n in group]),
        "c_grt_max": fit(LAYERS, grt, [n["ext_c"] for n in group]),
        "c_grt_min": fit(LAYERS, grt, [n["ext_fast_c"] for n in group]),
        "r_max": fit(LAYERS, lengths, wire_r),
        "r_min": fit(LAYERS, lengths, wire_r_fast),
        "r_grt_max": fit(LAYERS, grt, wire_r),
        "r_grt_min": fit(LAYERS, grt, wire_r_fast),
        "r_free": fit(LAYERS + CUTS, with_vias, [n["ext_r"] for n in group]),
    }


def coefficient(result, name, scale):
    value = result[0].get(name)
    return "-" if value is None else f"{value * scale:.3f}"


for group_name, result in fits.items():
    rows = []
    for layer in LAYERS:
        cap, res = setrc_layers[layer]
        rows.append([layer, f"{cap * 1e3:.3f}"] +
                    [coefficient(result[k], layer, 1e3) for k in ("c_max", "c_min", "c_grt_max", "c_grt_min")] +
                    [f"{res:.3f}"] +
                    [coefficient(result[k], layer, 1) for k in ("r_max", "r_min", "r_grt_max", "r_grt_min", "r_free")])
    for cut in CUTS:
        rows.append([cut] + [""] * 5 + [f"{setrc_vias[cut]:.3f}"] + [""] * 4 + [coefficient(result["r_free"], cut, 1)])
    out.append(f"\nper-layer fit, {group_name} nets: C in fF/um, R in ohm/um (cuts in ohm each)")
    out.append(table(["layer", "setRC C", "C max", "C min", "C max grt", "C min grt", "setRC R", "R max", "R min",
                      "R max grt", "R min grt", "free R max"], rows))
    rows = []
    for key, (coefficients, summary) in result.items():
        unit = 1e3 if key.startswith("c") else 1
        rows.append([key, summary["nets"], f"{summary['rms'] * unit:.2f}", f"{summary['median_rel']:.3f}",
                     f"{summary['p90_rel']:.3f}", f"{summary['r2']:.4f}"])
    out.append(table(["fit", "nets", "rms (fF or ohm)", "median |rel|", "p90 |rel|", "r2"], rows))

# WIRE RC FOR PLACEMENT AND THE CLOCK TREE
# The Steiner length of each net is read back from the placement estimate
# (its wire capacitance over set_wire_rc's capacitance per um), so the
# fitted value per Steiner um takes in the router's detours as well. The
# vias are taken off the resistance first. Each pin's via stack is in
# series with that pin alone, and spread over the wire it would load every
# path of a leaf net with the stacks of all its sinks.
wire_rc = {}
for group_name, members, layer in (("signal", ["long", "random", "sram"], "met1"), ("clock", ["clock"], "met3")):
    group = [n for n in nets if n["class"] in members]
    steiner = [[n["platform_placement_c"] / setrc_layers[layer][0]] for n in group]
    wire = sum(n["wire"] for n in group)
    wire_rc[group_name] = {
        "setrc": setrc_layers[layer],
        "c_max": fit(["steiner"], steiner, [n["ext_c"] for n in group])[0]["steiner"],
        "c_min": fit(["steiner"], steiner, [n["ext_fast_c"] for n in group])[0]["steiner"],
        "r_max": fit(["steiner"], steiner, [n["ext_r"] - via_resistance(n) for n in group])[0]["steiner"],
        "r_min": fit(["steiner"], steiner, [n["ext_fast_r"] - via_resistance(n) for n in group])[0]["steiner"],
        "detour": wire / sum(s[0] for s in steiner),
        "share": {l: sum(n["length"][l] for n in group) / wire for l in LAYERS},
    }
rows = [[g, f"{v['setrc'][0] * 1e3:.3f}", f"{v['c_max'] * 1e3:.3f}", f"{v['c_min'] * 1e3:.3f}",
         f"{v['setrc'][1]:.3f}", f"{v['r_max']:.3f}", f"{v['r_min']:.3f}", f"{v['detour']:.2f}",
         " ".join(f"{v['share'][l]:.2f}" for l in LAYERS)] for g, v in wire_rc.items()]
out.append("\nwire RC per Steiner um: C in fF/um, R in ohm/um")
out.append(table(["nets", "setRC C", "fit C max", "fit C min", "setRC R", "fit R max", "fit R min",
                  "routed / Steiner", "met1..met4 share"], rows))

# LAYER FILES
# One file for each trial, from the signal fit, max rules for the slow
# corner and min for the fast one. A coefficient the fit leaves at zero or
# below keeps the platform's figure, and the report says so. Clock wires
# keep met3, now at its fitted figures. The clock fit per Steiner um above
# spreads the met1 resistance of the leaf stubs over the trunks as well.
for trial, suffix in (("routed_fit", ""), ("grt_fit", "_grt")):
    lines = []
    kept = []
    for corner, rules in (("slow", "max"), ("fast", "min")):
        fitted = {}
        for layer in LAYERS:
            cap = fits["signal"][f"c{suffix}_{rules}"][0].get(layer, 0.0)
            res = fits["signal"][f"r{suffix}_{rules}"][0].get(layer, 0.0)
            if cap <= 0:
                cap = setrc_layers[layer][0]
                kept.append(f"{corner} {layer} capacitance")
            if res <= 0:
                res = setrc_layers[layer][1]
                kept.append(f"{corner} {layer} resistance")
            fitted[layer] = (cap, res)
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -capacitance {cap:.4e} -resistance {res / 1e3:.4e}")
        signal = wire_rc["signal"]
        lines.append(f"set_wire_rc -corner {corner} -signal -capacitance {signal['c_' + rules]:.4e}"
                     f" -resistance {signal['r_' + rules] / 1e3:.4e}")
        lines.append(f"set_wire_rc -corner {corner} -clock -capacitance {fitted['met3'][0]:.4e}"
                     f" -resistance {fitted['met3'][1] / 1e3:.4e}")
    (compare_dir / f"{trial}_rc.tcl").write_text("\n".join(lines) + "\n")
    out.append(f"\n{trial}_rc.tcl, platform figure kept for: " + (", ".join(kept) or "none"))
    out += lines

# DIODES
# Repair before detailed routing runs ahead of every antenna diode, so the
# load it sees lacks all the diodes of the routed database.
diode_c = diode_capacitance(slow_library)
for net in nets:
    net["diode_factor"] = net["ext_load"] / (net["ext_load"] - net["diodes"] * diode_c)
out.append(f"\ndiode pin capacitance at ss: {diode_c * 1e3:.3f} fF")

# MARGINS
# The slew margin is what the estimate must keep back so that the 95th
# percentile of extraction over estimate still meets the limit, on nets
# whose extracted slew is at least SLEW_FLOOR. The capacitance margin is
# the same on the whole load (wire and pins, diodes included).
rows = []
for tag in tags:
    for stage, diodes in (("grt", False), ("placement", False), ("grt", True)):
        group = [n for n in nets if n["ext_slew"] >= SLEW_FLOOR and n[f"{tag}_{stage}_slew"] > 0]
        slew = [n["ext_slew"] / n[f"{tag}_{stage}_slew"] * (n["diode_factor"] if diodes else 1) for n in group]
        load = [n["ext_load"] / n[f"{tag}_grt_load"] * (n["diode_factor"] if diodes else 1) for n in nets]
        load_text = ""
        if stage == "grt":
            load_text = (f"{percentile(load, 0.5):.2f} / {percentile(load, 0.95):.2f} / "
                         f"{100 * (1 - 1 / percentile(load, 0.95)):.0f}")
        rows.append([tag, stage + (", no diodes" if diodes else ""), len(slew), f"{percentile(slew, 0.5):.2f}",
                     f"{percentile(slew, 0.95):.2f}", f"{max(slew):.2f}",
                     f"{100 * (1 - 1 / percentile(slew, 0.95)):.0f}", load_text])
out.append(f"\nmargins: extraction over estimate on nets whose extracted slew is at least {SLEW_FLOOR} ns")
out.append(table(["RC", "estimate", "nets", "slew median", "slew p95", "slew max", "slew margin %",
                  "load median / p95 / margin %"], rows))

# NET TABLE
with open(compare_dir / "nets.tsv", "w") as channel:
    columns = ["class", "fanout", "diodes", "hpwl", "wire", "ext_c", "ext_coupling", "ext_fast_c", "ext_r",
               "ext_fast_r", "ext_slew"]
    for tag in tags:
        columns += [f"{tag}_{key}" for key in ("grt_c", "grt_r", "grt_slew", "placement_c", "placement_slew")]
    channel.write("\t".join(["net"] + columns + [f"{l}_um" for l in LAYERS] + [f"{l}_grt_um" for l in LAYERS]) + "\n")
    for n in nets:
        values = [n["name"]] + [n[c] for c in columns]
        values += [n["length"][l] for l in LAYERS] + [n["grt_length"][l] for l in LAYERS]
        channel.write("\t".join(f"{v:.6g}" if isinstance(v, float) else str(v) for v in values) + "\n")

report = "\n".join(out) + "\n"
(compare_dir / "report.txt").write_text(report)
print(report)
