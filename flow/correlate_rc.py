"""Per-layer wire resistance and capacitance correlated with an extraction.

Reads the routed DEF of a run and a SPEF extracted from the same layout, measures each signal net's
routed length on every layer, and fits the net's total capacitance and total resistance in the SPEF
as a sum over layers of length times a per-micron value (least squares, no intercept). Writes a Tcl
file of set_layer_rc commands, in the Liberty's units (pF and kilohm) for the placement, clock-tree and global-route estimates, with the fit's
quality in its header.

    python3 flow/correlate_rc.py --def build/flow/10_final.def --spef OUT/parasitics/ss_100C_1v60.spef \
        --run signoff-01 --out flow/layer_rc.tcl
"""

import argparse
import re
import sys

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
# single-cut vias of the router, one column each in the resistance fit
VIAS = ["L1M1_PR_MR", "M1M2_PR", "M2M3_PR", "M3M4_PR"]
VIA_AT_END = re.compile(r"\)\s+(\w+)\s*;?$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_lengths(path):
    """Routed length in microns per layer for each net of the DEF's NETS section."""
    lengths = {}
    units = None
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                lengths[name] = dict.fromkeys(LAYERS + VIAS, 0.0)
            words = text.split()
            via = VIA_AT_END.search(text)
            if name is not None and via and via.group(1) in VIAS:
                lengths[name][via.group(1)] += 1
            for key in ("ROUTED", "NEW", "FIXED"):
                if key in words:
                    index = words.index(key)
                    layer = words[index + 1]
                    points = POINT.findall(text[text.index(layer, text.index(key)):])
                    if layer in LAYERS and len(points) >= 2:
                        x0, y0 = points[0]
                        for x1, y1 in points[1:]:
                            x1 = x0 if x1 == "*" else x1
                            y1 = y0 if y1 == "*" else y1
                            lengths[name][layer] += abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                            x0, y0 = x1, y1
    if units is None:
        sys.exit("correlate_rc: no UNITS in the DEF")
    for name in lengths:
        for layer in LAYERS:
            lengths[name][layer] /= units
    return lengths


def spef_totals(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net in the SPEF."""
    names = {}
    caps = {}
    res = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("*C_UNIT") and not text.endswith("PF"):
                sys.exit("correlate_rc: capacitance unit is not PF")
            if text.startswith("*R_UNIT") and not text.endswith("OHM"):
                sys.exit("correlate_rc: resistance unit is not OHM")
            if text.startswith("*NAME_MAP"):
                section = "map"
                continue
            if text.startswith("*D_NET"):
                _, key, total = text.split()[:3]
                net = names.get(key, key).replace("\\", "")
                caps[net] = float(total)
                res[net] = 0.0
                section = None
                continue
            if text.startswith("*RES"):
                section = "res"
                continue
            if text.startswith("*CAP") or text.startswith("*CONN") or text.startswith("*END"):
                section = None
                continue
            if section == "map" and re.match(r"\*\d+\s", text):
                key, value = text.split()[:2]
                names[key] = value
            elif section == "map" and text.startswith("*"):
                section = None
            elif section == "res" and text and net is not None:
                res[net] += float(text.split()[3])
    return caps, res


def fit(rows, values):
    matrix = numpy.array(rows)
    target = numpy.array(values)
    solution, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ solution
    ratio = target / numpy.maximum(predicted, 1e-30)
    return solution, float(numpy.median(ratio)), float(numpy.percentile(ratio, 10)), float(numpy.percentile(ratio, 90))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-length", type=float, default=50.0)
    args = parser.parse_args()

    lengths = def_lengths(args.def_file)
    caps, res = spef_totals(args.spef)
    rows, res_rows, cap_values, res_values = [], [], [], []
    for name, layers in lengths.items():
        total = sum(layers[layer] for layer in LAYERS)
        if total < args.min_length or name not in caps:
            continue
        rows.append([layers[layer] for layer in LAYERS])
        res_rows.append([layers[layer] for layer in LAYERS + VIAS])
        cap_values.append(caps[name])
        res_values.append(res[name])
    if len(rows) < 1000:
        sys.exit(f"correlate_rc: only {len(rows)} nets of {args.min_length} um or more matched the SPEF")
    cap, cap_median, cap_p10, cap_p90 = fit(rows, cap_values)
    res_fit, res_median, res_p10, res_p90 = fit(res_rows, res_values)
    resistance = res_fit[:len(LAYERS)]
    via_ohms = res_fit[len(LAYERS):]
    if (cap <= 0).any() or (resistance <= 0).any():
        sys.exit(f"correlate_rc: a fitted value is not positive: c {cap}, r {resistance}")

    with open(args.out, "w") as out:
        out.write("# per-layer wire values for the estimates before routing\n")
        out.write(f"# generated by flow/correlate_rc.py from the routed DEF and the {args.spef.split('/')[-1]} extraction\n")
        out.write(f"# of run {args.run}, over {len(rows)} signal nets of {args.min_length:.0f} um or more; do not edit\n")
        out.write(f"# capacitance fit: measured over fitted, median {cap_median:.3f}, 10% {cap_p10:.3f}, 90% {cap_p90:.3f}\n")
        out.write(f"# resistance fit with a column for each via: median {res_median:.3f}, 10% {res_p10:.3f}, 90% {res_p90:.3f}\n")
        out.write("# fitted via resistance, ohm: " + ", ".join(f"{v} {r:.2f}" for v, r in zip(VIAS, via_ohms)) + "\n")
        out.write("# units: the Liberty's, pF and kilohm per micron\n")
        for layer, c, r in zip(LAYERS, cap, resistance):
            out.write(f"set_layer_rc -layer {layer} -capacitance {c:.4e} -resistance {r / 1000.0:.4e}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
