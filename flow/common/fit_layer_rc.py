#!/usr/bin/env python3
"""Layer RC from a routed DEF and its extracted SPEF.

Fits one capacitance and one resistance per unit length for each routing layer, by least
squares over the signal nets, and prints them beside the platform's estimate values.
Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef
"""

import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PLATFORM_RC = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}


def read_def_lengths(path):
    """Return routed length per layer (um) and via count for each net."""
    lengths = {}
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):]
    nets = nets[:nets.index("END NETS")]
    for record in nets.split(";"):
        match = re.search(r"^\s*-\s+(\S+)", record, re.M)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        per_layer = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*?)(?=\n\s*(?:NEW|\+|$))", record, re.S):
            layer = segment.group(1)
            body = segment.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None and layer in per_layer:
                    per_layer[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            tail = body.split(")")[-1].strip()
            if tail and not tail.startswith("("):
                vias += 1
        lengths[name] = (per_layer, vias)
    return lengths


def read_spef_totals(path):
    """Return total capacitance (fF) and summed resistance (ohm) for each net."""
    totals = {}
    names = {}
    with open(path) as source:
        text = source.read()
    unit = re.search(r"\*C_UNIT\s+(\S+)\s+(\S+)", text)
    cap_scale = float(unit.group(1)) * {"PF": 1000.0, "FF": 1.0}[unit.group(2).upper()]
    unit = re.search(r"\*R_UNIT\s+(\S+)\s+(\S+)", text)
    res_scale = float(unit.group(1)) * {"OHM": 1.0, "KOHM": 1000.0}[unit.group(2).upper()]
    name_map = text.find("*NAME_MAP")
    if name_map >= 0:
        for match in re.finditer(r"^\*(\d+)\s+(\S+)$", text[name_map:text.find("*PORTS")], re.M):
            names["*" + match.group(1)] = match.group(2).replace("\\", "")
    for block in text.split("*D_NET")[1:]:
        head = block.split("\n", 1)[0].split()
        name = names.get(head[0], head[0].replace("\\", ""))
        total = float(head[1]) * cap_scale
        resistance = 0.0
        res_section = block.find("*RES")
        if res_section >= 0:
            for line in block[res_section:block.find("*END")].splitlines()[1:]:
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3]) * res_scale
        totals[name] = (total, resistance)
    return totals


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef")
    print("fit: reading", sys.argv[1], flush=True)
    lengths = read_def_lengths(sys.argv[1])
    print("fit: reading", sys.argv[2], flush=True)
    totals = read_spef_totals(sys.argv[2])
    rows_c = []
    rows_r = []
    caps = []
    resistances = []
    for name, (per_layer, vias) in lengths.items():
        if name not in totals:
            continue
        wire = sum(per_layer.values())
        if wire < 5.0:
            continue
        total, resistance = totals[name]
        rows_c.append([per_layer[layer] for layer in LAYERS])
        caps.append(total)
        rows_r.append([per_layer[layer] for layer in LAYERS] + [vias])
        resistances.append(resistance)
    if len(caps) < 100:
        sys.exit(f"fit: only {len(caps)} nets matched between the DEF and the SPEF")
    matrix = numpy.array(rows_c)
    used = [index for index in range(len(LAYERS)) if matrix[:, index].sum() > 1000.0]
    # One constant per net takes up what does not scale with length (pin shapes, vias)
    cap_matrix = numpy.hstack([matrix[:, used], numpy.ones((len(caps), 1))])
    cap_fit, *_ = numpy.linalg.lstsq(cap_matrix, numpy.array(caps), rcond=None)
    matrix_r = numpy.array(rows_r)
    used_r = used + [len(LAYERS)]
    res_fit, *_ = numpy.linalg.lstsq(matrix_r[:, used_r], numpy.array(resistances), rcond=None)
    print(f"fit: {len(caps)} nets, routed length by layer (um):",
          ", ".join(f"{LAYERS[index]} {matrix[:, index].sum():.0f}" for index in range(len(LAYERS))))
    print("layer  R fitted  R platform (kohm/um)  C fitted  C platform (fF/um)")
    for position, index in enumerate(used):
        layer = LAYERS[index]
        platform_r, platform_c = PLATFORM_RC[layer]
        print(f"{layer:5}  {res_fit[position] / 1000:.5f}   {platform_r:.5f}              "
              f"{cap_fit[position]:.4f}    {platform_c:.4f}")
    print(f"via    {res_fit[-1]:.2f} ohm a via on average, {cap_fit[-1]:.3f} fF a net besides its length")


if __name__ == "__main__":
    main()
