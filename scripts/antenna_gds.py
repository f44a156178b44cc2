# Antenna check on a GDS, macros' metal and gates included
#
# check_antennas reads the routed database and takes each pin's gate and diffusion areas from the LEF:
# of a macro it sees only what the LEF states, not the SRAMs' and the partition's metal and gates behind
# their pins, and it counts whatever gate area a LEF gives a pin, such as the kit's 0.4347 um2 on the
# diode's pin, whose layout has no gate. This check reads the GDS with its whole hierarchy, as the wafer
# is built: for each metal layer from li1 to met5 it joins the shapes through that layer and the ones
# below it, and for every net that holds a gate it divides the layer's side area (perimeter times the
# technology LEF's THICKNESS) by the net's gate area (poly over diffusion). The limit is the technology
# LEF's ANTENNADIFFSIDEAREARATIO at the diffusion area (source, drain and diode diffusion) that the same
# layers join to the net, so a driver or diode counts only from the layer that joins it.
#
# Usage: $PYTHON_EXE scripts/antenna_gds.py GDS TOP_CELL TECH_LEF REPORT [THREADS]
# Exit 0: no violation. Exit 1: violations, listed in REPORT. Exit 2: the check could not run.
#
# Layers are the kit's GDS numbers for drawing and pin shapes. For the metals the technology LEF states
# side-area rules alone. The cut layers' area rules (mcon to via4) are not checked here; check_antennas
# checks them on the routed database.

import sys
import time

import klayout.db as kdb

DRAWING = {
    "diff": [(65, 20)], "tap": [(65, 44)], "poly": [(66, 20), (66, 16)], "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16)], "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16)], "via": [(68, 44)],
    "met2": [(69, 20), (69, 16)], "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16)], "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16)], "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16)],
}
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_BELOW = {"li1": "licon", "met1": "mcon", "met2": "via", "met3": "via2", "met4": "via3", "met5": "via4"}


def fail(message):
    print(f"antenna_gds: {message}")
    sys.exit(2)


def read_tech_rules(path):
    """THICKNESS and ANTENNADIFFSIDEAREARATIO PWL of each metal layer in the technology LEF."""
    rules = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer in METALS and words[0] == "THICKNESS":
                rules.setdefault(layer, {})["thickness"] = float(words[1])
            elif layer in METALS and words[0] == "ANTENNADIFFSIDEAREARATIO":
                if words[1] != "PWL":
                    fail(f"{layer}: ANTENNADIFFSIDEAREARATIO is not a PWL: {line.strip()}")
                numbers = [float(w) for w in words[2:] if w not in ("(", ")", ";")]
                rules.setdefault(layer, {})["pwl"] = list(zip(numbers[0::2], numbers[1::2]))
    for metal in METALS:
        if "thickness" not in rules.get(metal, {}) or "pwl" not in rules.get(metal, {}):
            fail(f"{metal}: no THICKNESS or ANTENNADIFFSIDEAREARATIO in {path}")
    return rules


def pwl_limit(pwl, diffusion):
    """The LEF's piecewise linear limit at a diffusion area, extended past its last point."""
    if diffusion <= pwl[0][0]:
        return pwl[0][1]
    for (x0, y0), (x1, y1) in zip(pwl, pwl[1:]):
        if diffusion <= x1:
            return y0 + (diffusion - x0) * (y1 - y0) / (x1 - x0)
    (x0, y0), (x1, y1) = pwl[-2], pwl[-1]
    return y1 + (diffusion - x1) * (y1 - y0) / (x1 - x0)


def affine_tail(pwl):
    """Intercept and slope of the PWL's last segment, and the diffusion area where it starts."""
    (x0, y0), (x1, y1) = pwl[-2], pwl[-1]
    slope = (y1 - y0) / (x1 - x0)
    return y0 - slope * x0, slope, x0


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: antenna_gds.py GDS TOP_CELL TECH_LEF REPORT [THREADS]")
    gds, top_name, tech_lef, report_path = sys.argv[1:5]
    threads = int(sys.argv[5]) if len(sys.argv) == 6 else 4
    rules = read_tech_rules(tech_lef)
    for metal in METALS:
        pwl = rules[metal]["pwl"]
        intercept, slope, start = affine_tail(pwl)
        # Between no diffusion and the tail's first point the limit is read as the lower of the two:
        # the tail's value only applies from its first point's diffusion area, and any source, drain or
        # diode of the kit is larger than that.
        rules[metal]["tail"] = (intercept, slope, start)
    started = time.time()

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")

    # A block routed below met5 has no shape on the layers above its last: those are read as empty and
    # named in the report. The layers up to met1 must be there.
    absent = [name for name, pairs in DRAWING.items()
              if all(layout.find_layer(number, datatype) is None for number, datatype in pairs)]
    required = ["diff", "poly", "licon", "li1", "mcon", "met1"]
    if any(name in absent for name in required):
        fail(f"layers {', '.join(n for n in absent if n in required)} are not in {gds}")
    for name in absent:
        number, datatype = DRAWING[name][0]
        layout.layer(number, datatype)
    if absent:
        print(f"antenna_gds: no shapes on {', '.join(absent)}, read as empty")

    violations = []
    layers_done = []
    gate_count = 0
    for metal in METALS:
        intercept, slope, start = rules[metal]["tail"]
        floor = rules[metal]["pwl"][0][1]
        thickness = rules[metal]["thickness"]

        layer_l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
        layer_l2n.threads = threads
        # Each layer's pass joins the shapes anew, up to that layer.
        local = {}
        for name, pairs in DRAWING.items():
            region = None
            for number, datatype in pairs:
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                part = layer_l2n.make_layer(index, f"{name}_{number}_{datatype}")
                region = part if region is None else region + part
            local[name] = region
        local_gate = local["poly"] & local["diff"]
        local_sd = local["diff"] - local["poly"]
        local_poly = local["poly"] - local_gate
        layer_l2n.register(local_gate, "gate")
        layer_l2n.register(local_sd, "source_drain")
        layer_l2n.register(local_poly, "poly_wire")
        gate_count = local_gate.count()
        if gate_count == 0:
            fail(f"no gate (poly over diffusion) in {top_name}")
        # Shapes of one layer join where they touch only once the layer is declared on its own.
        for region in [local_gate, local_poly, local_sd, local["licon"], local["li1"]]:
            layer_l2n.connect(region)
        for upper in METALS[1:METALS.index(metal) + 1]:
            layer_l2n.connect(local[CUT_BELOW[upper]])
            layer_l2n.connect(local[upper])
        layer_l2n.connect(local_gate, local_poly)
        layer_l2n.connect(local_poly, local["licon"])
        layer_l2n.connect(local_sd, local["licon"])
        layer_l2n.connect(local["licon"], local["li1"])
        below = "li1"
        for upper in METALS[1:METALS.index(metal) + 1]:
            layer_l2n.connect(local[below], local[CUT_BELOW[upper]])
            layer_l2n.connect(local[CUT_BELOW[upper]], local[upper])
            below = upper
        layer_l2n.extract_netlist()
        metal_region = local[metal]
        # No diffusion on the net: the LEF's first value. With diffusion: the PWL's last segment,
        # intercept plus slope times the diffusion area, which KLayout adds to the ratio per diode area.
        # KLayout raises the ratio by the factor times the net's diode area, and annotates each error
        # with its figures.
        bare_texts = kdb.Texts()
        protected_texts = kdb.Texts()
        bare = layer_l2n.antenna_check(local_gate, 1.0, 0.0, metal_region, 0.0, thickness, floor, [local_sd],
                                       bare_texts)
        protected = layer_l2n.antenna_check(local_gate, 1.0, 0.0, metal_region, 0.0, thickness, intercept,
                                            [[local_sd, slope]], protected_texts)
        count = 0
        for errors, texts in ((bare, bare_texts), (protected, protected_texts)):
            # The error shapes are the metal of each failing net, one annotation a net.
            boxes = [polygon.bbox() for polygon in errors.each()]
            if (len(boxes) == 0) != (texts.count() == 0) or texts.count() > len(boxes):
                fail(f"{metal}: {len(boxes)} error shapes against {texts.count()} annotations")
            for text in texts.each():
                figures = {}
                for item in text.string.split(", "):
                    key, _, value = item.partition(": ")
                    figures[key] = value.strip("()")
                try:
                    gate_area = float(figures["agate"])
                    ratio = float(figures["ratio"])
                    limit = float(figures.get("max_ratio_eff", figures["max_ratio"]))
                    diffusion = float(figures.get("adiodes", "0") or 0)
                    side = float(figures["ametal_eff"])
                except (KeyError, ValueError):
                    fail(f"{metal}: annotation not understood: {text.string}")
                # The computed limit must be the LEF's at that diffusion area
                expected = floor if diffusion < start else intercept + slope * diffusion
                if abs(expected - limit) > 1e-3 * expected:
                    fail(f"{metal}: limit {limit} where the LEF gives {expected}: {text.string}")
                point = text.position()
                box = next((b for b in boxes if b.contains(point)), None)
                if box is None:
                    fail(f"{metal}: annotation at {point} lies on no error shape")
                violations.append({
                    "layer": metal, "ratio": ratio, "limit": limit, "gate_area": gate_area,
                    "diffusion": diffusion, "side_area": side,
                    "metal_box": [box.left * layout.dbu, box.bottom * layout.dbu,
                                  box.right * layout.dbu, box.top * layout.dbu],
                })
                count += 1
        layers_done.append((metal, count, time.time() - started))
        print(f"antenna_gds: {metal}: {count} nets over the limit ({time.time() - started:.0f} s)", flush=True)

    with open(report_path, "w") as report:
        report.write(f"# antenna check on {gds}, cell {top_name}, limits from {tech_lef}\n")
        report.write(f"# layers without shapes, read as empty: {', '.join(absent) or 'none'}\n")
        report.write("# violation layer ratio limit side_area_um2 gate_area_um2 diffusion_um2 "
                     "metal_box_um (one error shape of the net on that layer)\n")
        for metal, count, seconds in layers_done:
            report.write(f"layer {metal} violations {count}\n")
        for item in sorted(violations, key=lambda v: -v["ratio"] / v["limit"]):
            report.write("violation {layer} {ratio:.1f} {limit:.1f} {side_area:.3f} {gate_area:.4f} "
                         "{diffusion:.4f} {mb}\n".format(
                             mb=",".join(f"{v:.3f}" for v in item["metal_box"]), **item))
        report.write(f"total {len(violations)}\n")
    print(f"antenna_gds: {len(violations)} violations on {len(METALS)} layers, report {report_path}")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
