"""Per-layer wire resistance and capacitance of a routed top, fitted from its DEF and its SPEF.

usage: fit.py DEF SPEF
"""
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def def_lengths(path):
    """net -> (length per layer in um, vias per cut layer)"""
    nets = {}
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d)\s+(.*?)(?=\n\s*(?:NEW|\+|;)|;)", block, re.S):
            layer, rest = match.group(1), match.group(2)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None and layer in lengths:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
            vias += len(re.findall(r"\)\s+(?:VIA|V\d|\w+VIA\w*|[A-Za-z0-9_]+_[0-9_]+)\b", rest))
        nets[name] = (lengths, vias)
    return nets


def spef_totals(path):
    """net -> (total capacitance in fF, summed resistance in ohm)"""
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and re.match(r"\*\d+ ", line):
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, index, cap = line.split()[:3]
                net = names.get(index, index.lstrip("*"))
                totals[net] = [float(cap) * 1e3, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                parts = line.split()
                if len(parts) >= 4:
                    totals[net][1] += float(parts[3])
    return totals


def main():
    lengths = def_lengths(sys.argv[1])
    totals = spef_totals(sys.argv[2])
    rows, caps, ress = [], [], []
    for name, (per_layer, vias) in lengths.items():
        key = name.replace("\\", "")
        if key not in totals:
            continue
        length = sum(per_layer.values())
        if length < 20:
            continue
        rows.append([per_layer[layer] for layer in LAYERS] + [vias])
        caps.append(totals[key][0])
        ress.append(totals[key][1])
    a = np.array(rows)
    c_fit = np.linalg.lstsq(a[:, :-1], np.array(caps), rcond=None)[0]
    r_fit = np.linalg.lstsq(a, np.array(ress), rcond=None)[0]
    print(f"nets fitted: {len(rows)}")
    print("layer  length_um  C_fF_per_um  R_ohm_per_um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:5} {a[:, index].sum():10.0f} {c_fit[index]:12.4f} {r_fit[index]:13.3f}")
    print(f"via R (ohm, one per cut): {r_fit[-1]:.2f}")


if __name__ == "__main__":
    main()
