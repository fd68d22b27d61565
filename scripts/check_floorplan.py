#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys

# Targets of the specification's floorplan
DIE_AREA_UM = (0.0, 0.0, 3153.115, 2108.85)
CORE_AREA_UM = (10.12, 10.88, 3142.72, 2097.12)
DIE_AREA_MAX_UM2 = 6650000.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
SRAM_ROWS = 2
SRAM_GAP_MIN_UM = 59.5
OUTER_STRIP_MIN_UM = 45.0
BAND_MIN_UM = 800.0
SRAM_TOP_GRID_UM = 6.9
SRAM_TOP_OFFSET_UM = 0.8
# Clock pins are placed after global placement, and the flops move after that. Pins also have
# to keep clear of the APB pin group, which takes 119 um of the middle gap.
CLOCK_PIN_TOLERANCE_UM = 120.0
SCAN_CHAINS = 8
ROUTING_LAYERS = ("met1", "met5")
SUPPLY_LAYERS = {"met1", "met4", "met5"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

SOUTH_PORTS = re.compile(r"^(apb_.*|\w+_clk|\w+_rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$")
CLOCKS = ("core_clk", "nand_clk", "apb_clk", "scan_clk")

# Cells that pass a clock on, by input and output pin
CLOCK_THROUGH = (
    (re.compile(r"__(clk)?(buf|inv|dlygate|clkdlybuf)"), ("A",), ("X", "Y")),
    (re.compile(r"__mux2"), ("A0", "A1"), ("X",)),
    (re.compile(r"__s?dlclkp"), ("CLK",), ("GCLK",)),
)
CLOCK_SINK = re.compile(r"__(s?df|s?ed)")

# Scan flops, the flops of the clock controllers that stay off the chains, and synchroniser first stages
SCAN_FLOP = re.compile(r"__s(ed)?df")
CONTROLLER_FLOP = re.compile(r"^u_(core|nand)_occ\.")
FIRST_STAGE = re.compile(r"sync\.stage\\\[0\\\]")
DOMAIN_CLOCKS = ("core_clk", "nand_clk", "apb_clk")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, verdict, name, text):
        if verdict == "FAIL":
            self.failed += 1
        print(f"{verdict:4s}  {name:14s} {text}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, flags=re.MULTILINE | re.DOTALL)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}, "rows": [], "supply_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if die:
        design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, flags=re.MULTILINE):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + max(count_y, 1) * max(step_y, 2720)) / scale))
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, flags=re.DOTALL)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orientation)
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if layer and placed:
            design["pins"][name] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, layer.group(1))
    for statement in statements(text, "SPECIALNETS"):
        # A segment with two points is a wire, one with a single point is a via. The grid
        # generator also leaves short fill patches on met2 and met3 at via stacks.
        for layer, shape, points in re.findall(r"(?:ROUTED|NEW) (met\d) \d+ ?(?:\+ SHAPE (\w+))?[^()]*((?:\( [^)]* \) ?)+)", statement):
            if points.count("(") >= 2 and shape != "DRCFILL":
                design["supply_layers"].add(layer)
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    return design


def merge_pins(design, path):
    # A fragment moves the pins that it names and leaves the others where the flow put them.
    fragment = read_def(path)
    design["pins"].update(fragment["pins"])


def sram_size(lef_path):
    text = open(lef_path).read()
    match = re.search(rf"MACRO {SRAM}.*?SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.DOTALL)
    return float(match.group(1)), float(match.group(2))


def core_area(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def check_settings(report, settings):
    for name, target in (("DIE_AREA", DIE_AREA_UM), ("CORE_AREA", CORE_AREA_UM)):
        try:
            box = tuple(float(value) for value in settings.get(name, "").split())
        except ValueError:
            box = ()
        verdict = "PASS" if len(box) == 4 and all(abs(a - b) < 0.001 for a, b in zip(box, target)) else "FAIL"
        report.item(verdict, "settings", f"{name} {' '.join(f'{v:g}' for v in box) or 'not set'} (target {' '.join(f'{v:g}' for v in target)})")
    for name in ("CORE_UTILIZATION", "CORE_ASPECT_RATIO"):
        if name in settings:
            report.item("FAIL", "settings", f"{name} is set, so the outline would follow the netlist")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    verdict = "PASS" if layers == ROUTING_LAYERS else "FAIL"
    report.item(verdict, "layers", f"signal routing {layers[0]} to {layers[1]} (target {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]})")


def check_outline(report, design, synth_area):
    left, bottom, right, top = core_area(design)
    width, height = right - left, top - bottom
    ratio = width / height
    verdict = "PASS" if abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE else "FAIL"
    report.item(verdict, "aspect", f"core {width:.1f} x {height:.1f} um, width/height {ratio:.3f}")
    if synth_area is None:
        report.item("FAIL", "utilization", "no synthesis area given, so the starting utilization is unknown")
        return
    utilization = 100.0 * synth_area / (width * height)
    report.item("INFO", "utilization", f"starting {utilization:.2f}% ({synth_area:.0f} um2 of cells and SRAMs in {width * height:.0f} um2)")
    die_left, die_bottom, die_right, die_top = design["die"]
    die_area = (die_right - die_left) * (die_top - die_bottom)
    verdict = "PASS" if die_area <= DIE_AREA_MAX_UM2 else "FAIL"
    report.item(verdict, "outline", f"die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um, {die_area:.0f} um2 (at most {DIE_AREA_MAX_UM2:.0f})")


def check_supply_layers(report, design):
    layers = design["supply_layers"]
    verdict = "PASS" if layers and layers <= SUPPLY_LAYERS and {"met4", "met5"} <= layers else "FAIL"
    report.item(verdict, "layers", f"power grid on {' '.join(sorted(layers)) or 'nothing'} (met1 rails, met4 and met5 straps)")


def check_macros(report, design, size, planes):
    sram_width, sram_height = size
    left, bottom, right, top = core_area(design)
    srams = sorted((x, y, orientation, name) for name, (master, x, y, orientation) in design["components"].items() if master == SRAM)
    verdict = "PASS" if len(srams) == planes else "FAIL"
    report.item(verdict, "macros", f"{len(srams)} SRAMs for {planes} planes")

    row_bottoms = sorted({round(y, 3) for x, y, orientation, name in srams})
    faults = []
    if len(row_bottoms) != SRAM_ROWS:
        faults.append(f"{len(row_bottoms)} rows of SRAMs, not {SRAM_ROWS}")
    for x, y, orientation, name in srams:
        row = row_bottoms.index(round(y, 3))
        expected = "N" if row == 0 else "FS"
        if orientation != expected:
            faults.append(f"{name} in row {row} is {orientation}, not {expected}")
        offset = (y + sram_height - SRAM_TOP_OFFSET_UM) / SRAM_TOP_GRID_UM
        if abs(offset - round(offset)) * SRAM_TOP_GRID_UM > 0.005:
            faults.append(f"{name} top edge {y + sram_height:.3f} um is off the 6.9 um grid plus 0.8 um")
        if row == 0 and y - bottom < OUTER_STRIP_MIN_UM:
            faults.append(f"{name} leaves {y - bottom:.1f} um to the south core edge")
        if row == len(row_bottoms) - 1 and top - y - sram_height < OUTER_STRIP_MIN_UM:
            faults.append(f"{name} leaves {top - y - sram_height:.1f} um to the north core edge")
    for row_bottom in row_bottoms:
        lefts = sorted(x for x, y, orientation, name in srams if round(y, 3) == row_bottom)
        edges = [left] + [edge for x in lefts for edge in (x, x + sram_width)] + [right]
        for first, second in zip(edges[0::2], edges[1::2]):
            if second - first < SRAM_GAP_MIN_UM:
                faults.append(f"gap of {second - first:.1f} um at x = {first:.1f} um in the row at y = {row_bottom:.1f} um")
    if len(row_bottoms) == SRAM_ROWS:
        band = row_bottoms[1] - row_bottoms[0] - sram_height
        if band < BAND_MIN_UM:
            faults.append(f"logic band of {band:.1f} um between the rows")
    for index, (x, y, orientation, name) in enumerate(srams):
        for other_x, other_y, other_orientation, other in srams[index + 1:]:
            if abs(x - other_x) < sram_width and abs(y - other_y) < sram_height:
                faults.append(f"{name} overlaps {other}")
    report.item("FAIL" if faults else "PASS", "macros",
                f"{len(row_bottoms)} rows along the south and north edges, R0 south and MX north, gaps and strips" +
                ("" if not faults else ": " + "; ".join(faults)))


def pin_edge(design, name):
    x, y, layer = design["pins"][name]
    die_left, die_bottom, die_right, die_top = design["die"]
    distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
    return min(distances, key=distances.get)


def check_pins(report, design):
    die_left, die_bottom, die_right, die_top = design["die"]
    middle = (die_bottom + die_top) / 2
    groups = {"phy_*": ("west", True), "axi_*": ("east", True)}
    for prefix, (side, centred) in groups.items():
        names = [name for name in design["pins"] if name.startswith(prefix[:-1])]
        wrong = [f"{name} on the {pin_edge(design, name)} edge" for name in names if pin_edge(design, name) != side]
        centre = sum(design["pins"][name][1] for name in names) / max(len(names), 1)
        off_middle = abs(centre - middle) > 0.1 * (die_top - die_bottom)
        text = f"{len(names)} pins on the {side} edge, centred at y = {centre:.0f} um (middle {middle:.0f} um)"
        if wrong or off_middle or not names:
            report.item("FAIL", "pins", text + ("; " + ", ".join(wrong[:5]) if wrong else "") + ("; off the middle" if off_middle else ""))
        else:
            report.item("PASS", "pins", text)
    south = [name for name in design["pins"] if SOUTH_PORTS.match(name)]
    wrong = [f"{name} on the {pin_edge(design, name)} edge" for name in south if pin_edge(design, name) != "south"]
    report.item("FAIL" if wrong or not south else "PASS", "pins",
                f"{len(south)} APB, clock, reset, test and scan pins on the south edge" + ("; " + ", ".join(wrong[:5]) if wrong else ""))


def clock_sinks(design, clock):
    # Each instance pin on a net, and the nets that leave each instance
    loads = design["nets"]
    outputs = {}
    for net, pins in loads.items():
        for instance, pin in pins:
            outputs.setdefault(instance, {})[pin] = net
    seen = set()
    sinks = set()
    pending = [net for net, pins in loads.items() if ("PIN", clock) in pins]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PIN" or instance not in design["components"]:
                continue
            master = design["components"][instance][0]
            if CLOCK_SINK.search(master) and pin == "CLK" or master == SRAM:
                sinks.add(instance)
                continue
            for pattern, inputs, outputs_of_cell in CLOCK_THROUGH:
                if pattern.search(master) and pin in inputs:
                    pending.extend(outputs[instance][output] for output in outputs_of_cell if output in outputs.get(instance, {}))
    return sinks


def south_gaps(design, sram_width):
    """Intervals of the south edge that no SRAM of the south row covers."""
    left, bottom, right, top = core_area(design)
    srams = [(x, y) for master, x, y, orientation in design["components"].values() if master == SRAM]
    if not srams:
        return [(left, right)]
    south = min(y for x, y in srams)
    lefts = sorted(x for x, y in srams if abs(y - south) < 0.001)
    edges = [left] + [edge for x in lefts for edge in (x, x + sram_width)] + [right]
    return list(zip(edges[0::2], edges[1::2]))


def check_clock_pins(report, design, sram_width):
    # A clock pin sits in a gap of the south SRAM row, as near the middle of its sinks' x range as a gap allows.
    gaps = south_gaps(design, sram_width)
    for clock in CLOCKS:
        if clock not in design["pins"]:
            report.item("FAIL", "clock pins", f"{clock} has no pin")
            continue
        sinks = clock_sinks(design, clock)
        if not sinks:
            report.item("FAIL", "clock pins", f"{clock} reaches no flop through buffers, gates and muxes")
            continue
        xs = sorted(design["components"][sink][1] for sink in sinks)
        middle = (xs[0] + xs[-1]) / 2
        x = design["pins"][clock][0]
        nearest = min(max(first - middle, 0.0, middle - second) for first, second in gaps)
        in_gap = any(first <= x <= second for first, second in gaps)
        verdict = "PASS" if in_gap and abs(x - middle) <= nearest + CLOCK_PIN_TOLERANCE_UM and pin_edge(design, clock) == "south" else "FAIL"
        report.item(verdict, "clock pins", f"{clock} at x = {x:.0f} um, middle of {len(sinks)} sinks at x = {middle:.0f} um, nearest gap {nearest:.0f} um from it" +
                    ("" if in_gap else ", pin under an SRAM"))


def scan_loads(design, outputs, net, end_pin):
    """SCD pins and the scan output reached from a net, through buffers and delay cells."""
    flops = []
    reaches_end = False
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            master = design["components"].get(instance, ("",))[0]
            if instance == "PIN" and pin == end_pin:
                reaches_end = True
            elif pin == "SCD":
                flops.append(instance)
            elif pin == "A" and CLOCK_THROUGH[0][0].search(master) and "X" in outputs.get(instance, {}):
                pending.append(outputs[instance]["X"])
    return flops, reaches_end


def chain_walk(design, outputs, net, end_pin):
    """Scan flops from a net to the scan output, in chain order."""
    flops = []
    seen = set()
    while True:
        following, reaches_end = scan_loads(design, outputs, net, end_pin)
        if reaches_end and not following:
            return flops, None
        if len(following) != 1 or reaches_end:
            return flops, f"{len(following)} scan loads on net {net}" + (" beside the scan output" if reaches_end else "")
        flop = following[0]
        if flop in seen:
            return flops, f"loop at {flop}"
        seen.add(flop)
        flops.append(flop)
        net = outputs.get(flop, {}).get("Q")
        if net is None:
            return flops, f"{flop} has no Q net"


def check_scan(report, design, settings):
    outputs = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            outputs.setdefault(instance, {})[pin] = net
    scan_flops = {instance for instance, (master, *_) in design["components"].items() if SCAN_FLOP.search(master)}
    if not any(pin == "SCD" for pins in design["nets"].values() for instance, pin in pins):
        report.item("FAIL", "scan", "no scan flop has its SCD connected, so no chain is stitched")
        return
    domain_of = {}
    for clock in DOMAIN_CLOCKS:
        for sink in clock_sinks(design, clock):
            domain_of.setdefault(sink, set()).add(clock)

    chains = {}
    for index in range(SCAN_CHAINS):
        start = next((net for net, pins in design["nets"].items() if ("PIN", f"scan_in[{index}]") in pins), None)
        if start is None:
            report.item("FAIL", "scan", f"scan_in[{index}] drives nothing")
            continue
        flops, fault = chain_walk(design, outputs, start, f"scan_out[{index}]")
        if fault:
            report.item("FAIL", "scan", f"chain {index} broken after {len(flops)} flops: {fault}")
            continue
        domains = set().union(*(domain_of.get(flop, {"none"}) for flop in flops)) if flops else {"none"}
        verdict = "PASS" if len(domains) == 1 and "none" not in domains else "FAIL"
        report.item(verdict, "scan", f"chain {index}: {len(flops)} flops, {' and '.join(sorted(domains))}")
        if flops and FIRST_STAGE.search(flops[-1]):
            report.item("FAIL", "scan", f"chain {index} ends on the synchroniser first stage {flops[-1]}")
        chains[index] = (flops, domains)

    chained = {flop for flops, _ in chains.values() for flop in flops}
    left_out = sorted(flop for flop in scan_flops - chained if not CONTROLLER_FLOP.search(flop))
    verdict = "PASS" if not left_out and len(chains) == SCAN_CHAINS else "FAIL"
    report.item(verdict, "scan", f"{len(chains)} chains of {SCAN_CHAINS}, {len(chained)} flops chained, "
                f"{len(left_out)} scan flops off every chain" + (f", first {left_out[0]}" if left_out else ""))
    for clock in DOMAIN_CLOCKS:
        lengths = [len(flops) for flops, domains in chains.values() if domains == {clock}]
        if lengths:
            verdict = "PASS" if max(lengths) - min(lengths) <= 1 else "FAIL"
            report.item(verdict, "scan", f"{clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


def synthesis_area(path):
    if not path:
        return None
    match = re.search(r"Chip area for top module '\\?sapote_nfe': ([\d.]+)", open(path).read())
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", required=True, help="SRAM LEF")
    parser.add_argument("--synth-stat", help="Yosys statistics of the synthesised netlist")
    parser.add_argument("--pins", help="DEF fragment whose pins replace the placed ones")
    parser.add_argument("--planes", type=int, default=8)
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.config)
    design = read_def(args.def_file)
    if args.pins:
        merge_pins(design, args.pins)

    check_settings(report, settings)
    check_outline(report, design, synthesis_area(args.synth_stat))
    check_supply_layers(report, design)
    check_macros(report, design, sram_size(args.lef), args.planes)
    check_pins(report, design)
    check_clock_pins(report, design, sram_size(args.lef)[0])
    check_scan(report, design, settings)

    print(f"floorplan check: {'FAIL' if report.failed else 'PASS'}, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
