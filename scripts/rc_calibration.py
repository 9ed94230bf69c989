#!/usr/bin/env python3
"""Per-layer wire RC fitted to an extracted SPEF.

Reads the nominal SPEF of the extract stage and the routed lengths written by
rc_calibration.tcl, and fits capacitance per um of each layer and resistance
per um and per via by least squares over the nets longer than 200 um. The
figures in flow/scripts/wire_rc.tcl were written from its output.
"""
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM_CAP = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}
PLATFORM_RES = {"Metal2": 2.53519, "Metal3": 1.54329, "Metal4": 0.631424, "Metal5": 0.684051}


def read_spef(path):
    names, cap, res = {}, {}, {}
    net = None
    section = None
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * scale[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                cap[net] = float(total) * units["C"]
                res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    sys.exit("rc_calibration: unparsed resistor line: " + line.strip())
                res[net] += float(fields[3]) * units["R"]
    return cap, res


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rc_calibration.py NOMINAL.spef LENGTHS.txt")
    cap, res = read_spef(sys.argv[1])
    rows, caps, resistances = [], [], []
    with open(sys.argv[2]) as lengths:
        for line in lengths:
            fields = line.split()
            name, vias = fields[0], int(fields[1])
            by_layer = {layer: int(length) / 1000.0 for layer, length in zip(fields[2::2], fields[3::2])}
            if name not in cap or sum(by_layer.get(layer, 0.0) for layer in LAYERS) < 200.0:
                continue
            rows.append([by_layer.get(layer, 0.0) for layer in LAYERS] + [vias])
            caps.append(cap[name])
            resistances.append(res[name])
    if len(rows) < 100:
        sys.exit(f"rc_calibration: only {len(rows)} nets over 200 um matched the SPEF")
    lengths = np.array(rows)
    caps = np.array(caps)
    resistances = np.array(resistances)
    cap_fit = np.linalg.lstsq(lengths[:, :4], caps, rcond=None)[0]
    res_fit = np.linalg.lstsq(lengths, resistances, rcond=None)[0]
    print(f"{len(rows)} nets over 200 um")
    print("layer    cap fF/um  platform   res ohm/um  platform")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {cap_fit[index]:9.4f} {PLATFORM_CAP[layer]:9.4f} {res_fit[index]:11.3f} {PLATFORM_RES[layer]:9.3f}")
    print(f"via      {res_fit[4]:.2f} ohm")
    platform = lengths[:, :4] @ np.array([PLATFORM_CAP[layer] for layer in LAYERS])
    for label, estimate in (("platform", platform), ("fitted", lengths[:, :4] @ cap_fit)):
        ratio = caps / estimate
        print(f"extracted over {label} capacitance: median {np.median(ratio):.3f}, "
              f"10% {np.percentile(ratio, 10):.3f}, 90% {np.percentile(ratio, 90):.3f}")


if __name__ == "__main__":
    main()
