#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan_top.py  Top floorplan targets on a placed database
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# =============================================================================
# Targets
# =============================================================================

# From the floorplan section of the specification's plan
ASPECT = 1.2
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 10.0
CORNER_MAX_UM = 5.0
REFERENCE_MAX_UM = 10.0
CHANNELS = 8

SIGNAL_LAYERS = ("M2", "M7")
STRAP_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
CORE_SUPPLIES = {"VDD", "VSS"}

APB_PORTS = re.compile(r"^(pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr)$")
TEST_PORTS = re.compile(r"^(rst_n|scan_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
SOUTH_PORTS = re.compile(r"^(adc(\d)_(sample|valid|dither)(\[\d+\])?|adc_frame|clk_south)$")
NORTH_PORTS = re.compile(r"^(ser(\d)_(data|valid)(\[\d+\])?|clk_north)$")


# =============================================================================
# Report
# =============================================================================

class Report:
    def __init__(self):
        self.misses = 0

    def passed(self, item, detail):
        print(f"PASS  {item:<16} {detail}")

    def missed(self, item, detail):
        print(f"MISS  {item:<16} {detail}")
        self.misses += 1

    def verdict(self, item, problems, detail):
        if problems:
            self.missed(item, f"{len(problems)} found: " + "; ".join(problems[:5]))
        else:
            self.passed(item, detail)


# =============================================================================
# Inputs
# =============================================================================

def read_settings(flow):
    settings = {}
    if not os.path.isfile(os.path.join(flow, "floorplan.mk")):
        raise OSError(f"cannot read {flow}/floorplan.mk")
    for name in ("config.mk", "floorplan.mk", "place.mk"):
        if not os.path.isfile(os.path.join(flow, name)):
            continue
        with open(os.path.join(flow, name)) as text:
            for line in text:
                found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def read_database(path, lefs):
    import odb

    if not os.path.isfile(path):
        raise OSError(f"cannot read {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            if not os.path.isfile(lef):
                raise OSError(f"cannot read {lef}")
            odb.read_lef(database, lef)
        technology = database.getTech()
        if technology is None:
            raise OSError("no technology LEF among " + ", ".join(lefs))
        chip = odb.read_def(technology, path)
    else:
        chip = odb.read_db(database, path).getChip()
    if chip is None or chip.getBlock() is None:
        raise OSError(f"no design in {path}")
    return chip.getBlock()


# =============================================================================
# Geometry
# =============================================================================

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, x_min, y_min, x_max, y_max):
    return box.xMin() < x_max and box.xMax() > x_min and box.yMin() < y_max and box.yMax() > y_min


def covers(box, x_min, y_min, x_max, y_max):
    return box.xMin() <= x_min and box.yMin() <= y_min and box.xMax() >= x_max and box.yMax() >= y_max


def pin_edges(block, bterm):
    die = block.getDieArea()
    edges = set()
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if shape.yMin() == die.yMin():
                edges.add("south")
            elif shape.yMax() == die.yMax():
                edges.add("north")
            elif shape.xMin() == die.xMin():
                edges.add("west")
            elif shape.xMax() == die.xMax():
                edges.add("east")
            else:
                edges.add("inside")
    return edges


def pin_centre(bterm):
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            return (shape.xMin() + shape.xMax()) / 2, (shape.yMin() + shape.yMax()) / 2
    return None


# =============================================================================
# Checks
# =============================================================================

def check_settings(report, settings):
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != SIGNAL_LAYERS:
        report.missed("signal_layers", f"flow routes {layers[0]} to {layers[1]}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    else:
        report.passed("signal_layers", f"flow routes {layers[0]} to {layers[1]}")


def check_outline(report, block):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    aspect = width / height
    detail = f"{width:.1f} x {height:.1f} um, {aspect:.3f}:1"
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        report.missed("outline", f"{detail}, target {ASPECT}:1 with the long side south")
    else:
        report.passed("outline", f"{detail}, long side south")


def check_placed(report, block):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.verdict("placed", [f"{name} unplaced" for name in unplaced], f"{len(block.getInsts())} instances placed")


def find_partitions(report, block):
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "dsc_channel":
            found = re.match(r"^u_ch(\d)$", inst.getName())
            if found:
                partitions[int(found.group(1))] = inst
    if sorted(partitions) != list(range(CHANNELS)):
        report.missed("partitions", f"found {sorted(partitions)}, expected u_ch0 to u_ch{CHANNELS - 1} of dsc_channel")
        return None
    return partitions


def check_partitions(report, block, partitions):
    problems = []
    for channel, inst in sorted(partitions.items()):
        if inst.getOrient() != "R0":
            problems.append(f"u_ch{channel} in {inst.getOrient()}")
        if not inst.isFixed():
            problems.append(f"u_ch{channel} is {inst.getPlacementStatus()}")

    # Column c holds channel 2c below and 2c+1 above, columns west to east
    for column in range(CHANNELS // 2):
        lower = partitions[2 * column].getBBox()
        upper = partitions[2 * column + 1].getBBox()
        if lower.xMin() != upper.xMin():
            problems.append(f"column {column} is not aligned")
        if upper.yMin() < lower.yMax():
            problems.append(f"u_ch{2 * column + 1} is not above u_ch{2 * column}")
        if column > 0 and lower.xMin() <= partitions[2 * column - 2].getBBox().xMin():
            problems.append(f"column {column} is not east of column {column - 1}")
    report.verdict("partitions", problems, f"{CHANNELS} partitions in R0, fixed, column c holds channels 2c and 2c+1")


def check_channels(report, block, partitions):
    problems = []
    widths = []
    for column in range(1, CHANNELS // 2):
        for row in (0, 1):
            west = partitions[2 * (column - 1) + row].getBBox()
            east = partitions[2 * column + row].getBBox()
            width = microns(block, east.xMin() - west.xMax())
            widths.append(width)
            if width < 0 or width > CHANNEL_MAX_UM:
                problems.append(f"u_ch{2 * (column - 1) + row} to u_ch{2 * column + row} {width:.3f} um")
    detail = f"channels {min(widths):.3f} to {max(widths):.3f} um, at most {CHANNEL_MAX_UM} um" if widths else ""
    report.verdict("channels", problems, detail)


def check_pll(report, block):
    pll = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dsc_pll"]
    if len(pll) != 1:
        report.missed("pll_place", f"expected one dsc_pll, found {len(pll)}")
        return None
    pll = pll[0]
    die = block.getDieArea()
    box = pll.getBBox()
    east = microns(block, die.xMax() - box.xMax())
    south = microns(block, box.yMin() - die.yMin())
    detail = f"{pll.getName()} {east:.3f} um from the east edge, {south:.3f} um from the south edge"
    if east > CORNER_MAX_UM or south > CORNER_MAX_UM or not pll.isFixed():
        report.missed("pll_place", f"{detail}, {pll.getPlacementStatus()}, target the south-east corner")
    else:
        report.passed("pll_place", detail)
    return pll


def keepout_box(block, pll):
    die = block.getDieArea()
    box = pll.getBBox()
    margin = round(KEEPOUT_UM * block.getDbUnitsPerMicron())
    return (max(die.xMin(), box.xMin() - margin), max(die.yMin(), box.yMin() - margin),
            min(die.xMax(), box.xMax() + margin), min(die.yMax(), box.yMax() + margin))


def keepout_reach(block, pll, keepout):
    """Reach of the keep-out inside the die on each side of the PLL, and the
    part of the 10 um beyond the die, which the chip keeps"""
    box = pll.getBBox()
    inside = {"west": box.xMin() - keepout[0], "south": box.yMin() - keepout[1],
              "east": keepout[2] - box.xMax(), "north": keepout[3] - box.yMax()}
    inside = {side: microns(block, value) for side, value in inside.items()}
    full = [side for side in inside if inside[side] >= KEEPOUT_UM - 1e-6]
    cut = [f"{side} {inside[side]:.3f} um to the die edge, the chip keeping {KEEPOUT_UM - inside[side]:.3f} um beyond it"
           for side in inside if inside[side] < KEEPOUT_UM - 1e-6]
    text = f"{KEEPOUT_UM} um {' and '.join(full)}" if full else f"no side at {KEEPOUT_UM} um"
    return "; ".join([text] + cut)


def check_keepout(report, block, pll, keepout):
    problems = []
    if not any(not blockage.isSoft() and covers(blockage.getBBox(), *keepout) for blockage in block.getBlockages()):
        problems.append("no hard placement blockage covers it")
    for inst in block.getInsts():
        if inst != pll and overlaps(inst.getBBox(), *keepout):
            problems.append(f"cell {inst.getName()}")
    for row in block.getRows():
        if overlaps(row.getBBox(), *keepout):
            problems.append(f"row {row.getName()}")
    report.verdict("pll_keepout", problems, f"the keep-out of {pll.getName()} inside the die holds no cell and no row "
                   f"({keepout_reach(block, pll, keepout)})")


def check_blockages(report, block, keepout):
    problems = []
    blocked = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is not None and covers(shape, *keepout):
            blocked[shape.getTechLayer().getName()] = True
    for layer in BLOCKED_LAYERS:
        if layer not in blocked:
            problems.append(f"{layer} open")
    if "M7" in blocked:
        problems.append("M7 blocked, so no signal can cross")
    report.verdict("pll_blockages", problems, f"{', '.join(BLOCKED_LAYERS)} blocked over the PLL and the keep-out inside the die, M7 open")


def strap_layer(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getBlockVia()
        return None if via is None else via.getTopLayer().getName()
    return shape.getTechLayer().getName()


def check_straps(report, block, keepout):
    inside = []
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = strap_layer(shape)
                if not shape.isVia() and shape.getWireShapeType() != "DRCFILL" and net.getName() in CORE_SUPPLIES:
                    layers.add(layer)
                if net.getName() in CORE_SUPPLIES and overlaps(shape, *keepout):
                    inside.append(f"{net.getName()} on {layer}")
    report.verdict("pll_straps", sorted(set(inside)), "no core strap or via in the PLL keep-out inside the die")

    problems = [f"core straps on {layer}" for layer in sorted(layers - STRAP_LAYERS)]
    problems += [f"no core straps on {layer}" for layer in ("M8", "M9") if layer not in layers]
    report.verdict("power_layers", problems, f"core straps on {', '.join(sorted(layers))}")


def check_pll_supply(report, block, pll):
    problems = []
    supplies = []
    for iterm in pll.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if net is None:
            problems.append(f"{pin} unconnected")
        elif net.getName() in CORE_SUPPLIES:
            problems.append(f"{pin} on the core supply {net.getName()}")
        elif not net.getBTerms():
            problems.append(f"{pin} on {net.getName()}, which has no port")
        else:
            supplies.append(f"{pin} on {net.getName()}")
    if not supplies and not problems:
        problems.append("no supply pins")
    report.verdict("pll_supply", problems, ", ".join(supplies) + ", each with its own port")


def check_pins(report, block, partitions, pll, keepout):
    problems = []
    spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() != "SIGNAL":
            continue
        edges = pin_edges(block, bterm)
        south = SOUTH_PORTS.match(name)
        north = NORTH_PORTS.match(name)
        if south:
            expected = "south"
        elif north:
            expected = "north"
        elif APB_PORTS.match(name) or TEST_PORTS.match(name):
            expected = "west"
        elif name == "ref_clk":
            expected = "east"
        else:
            problems.append(f"{name} is not on the pin plan")
            continue
        if edges != {expected}:
            problems.append(f"{name} on {', '.join(sorted(edges)) or 'no pin'}, expected {expected}")
            continue
        channel = (south or north).group(2) if (south or north) else None
        if channel is not None:
            x = pin_centre(bterm)[0]
            low, high = spans.get((expected, int(channel)), (x, x))
            spans[(expected, int(channel))] = (min(low, x), max(high, x))

    # Channel order west to east, each channel's pins beside its column
    for edge in ("south", "north"):
        previous = None
        for channel in range(CHANNELS):
            if (edge, channel) not in spans:
                problems.append(f"no {edge} pins of channel {channel}")
                continue
            low, high = spans[(edge, channel)]
            if previous is not None and low <= previous:
                problems.append(f"channel {channel} {edge} pins not east of channel {channel - 1}")
            previous = high
            if partitions:
                column = partitions[channel].getBBox()
                slack = round(CHANNEL_MAX_UM * block.getDbUnitsPerMicron())
                if low < column.xMin() - slack or high > column.xMax() + slack:
                    problems.append(f"channel {channel} {edge} pins outside its column")

    # The PLL reference enters from the east beside the PLL
    reference = block.findBTerm("ref_clk")
    if reference is not None and pll is not None and pin_edges(block, reference) == {"east"}:
        y = pin_centre(reference)[1]
        reach = round(REFERENCE_MAX_UM * block.getDbUnitsPerMicron())
        if y < pll.getBBox().yMin() or y > keepout[3] + reach:
            problems.append(f"ref_clk {microns(block, y):.3f} um up the east edge, not beside the PLL")
    report.verdict("pins", problems, "converters south and serializer north in channel order, APB and test west, ref_clk east beside the PLL")


def wire_layers(wire):
    import odb

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            yield decoder.getLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            yield decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            yield decoder.getVia().getTopLayer()
        opcode = decoder.next()


def check_signal_wires(report, block):
    top = block.getTech().findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    high = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        for layer in wire_layers(net.getWire()):
            if layer.getRoutingLevel() > top:
                high.add(f"{net.getName()} on {layer.getName()}")
    report.verdict("signal_wires", sorted(high), f"{routed} routed nets, none above {SIGNAL_LAYERS[1]}")


def run_checks(arguments):
    report = Report()
    try:
        settings = read_settings(arguments.flow)
        block = read_database(arguments.db, arguments.lef)
    except Exception as error:
        report.missed("inputs", str(error))
        return 1

    print(f"Checking {block.getName()} in {arguments.db}")
    check_settings(report, settings)
    check_outline(report, block)
    check_placed(report, block)
    partitions = find_partitions(report, block)
    if partitions:
        check_partitions(report, block, partitions)
        check_channels(report, block, partitions)
    pll = check_pll(report, block)
    keepout = None
    if pll is not None:
        keepout = keepout_box(block, pll)
        check_keepout(report, block, pll, keepout)
        check_blockages(report, block, keepout)
        check_straps(report, block, keepout)
        check_pll_supply(report, block, pll)
    check_pins(report, block, partitions, pll, keepout)
    check_signal_wires(report, block)

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold the placed top to its floorplan targets.")
    parser.add_argument("--flow", default="flow/avezzano_dsc", help="the top's flow settings")
    parser.add_argument("--db", default="build/avezzano_dsc/results/asap7/avezzano_dsc/base/3_place.odb",
                        help="placed database, or a DEF with --lef")
    parser.add_argument("--lef", action="append", default=[], help="technology and macro LEFs for a DEF")

    # The database reader is OpenROAD's own Python, so the check reruns itself there
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
        environment = dict(os.environ, CHECK_FLOORPLAN_TOP_ARGS="\x1f".join(sys.argv[1:]))
        try:
            return subprocess.run(command, env=environment).returncode or 0
        except OSError as error:
            print(f"MISS  {'inputs':<16} cannot start openroad: {error}")
            return 1

    given = os.environ.get("CHECK_FLOORPLAN_TOP_ARGS")
    arguments = parser.parse_args(given.split("\x1f") if given else [])
    return run_checks(arguments)


if __name__ == "__main__":
    sys.exit(main())
