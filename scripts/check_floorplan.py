import os
import re
import sys
import tomllib
from pathlib import Path

import odb

# TARGETS
# Utilization, pin sides, layers and chain counts are the specification's.
UTILIZATION = 54.0
UTILIZATION_CEILING = 70.0
ASPECT = 1.2
ROUTING_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M8", "M9")
CHAINS = 16
FABRIC_CHAINS = 1
LIMITS = Path(__file__).resolve().parents[1] / "signoff" / "crimper_bpp.limits.toml"
PIN_RULES = [
    # port pattern, edge, layers, part of the edge (fractions from west or south)
    (r"chan_(valid|data\[\d+\])", "west", {"M4", "M6"}, (0.2, 0.8)),
    (r"core_(clk|rst_n)", "west", {"M4", "M6"}, (0.4, 0.6)),
    (r"rpt_\w+(\[\d+\])?", "east", {"M4", "M6"}, (0.0, 1.0)),
    (r"fab_out_\w+(\[\d+\])?", "north", {"M5", "M7"}, (0.5, 1.0)),
    (r"fab_\w+(\[\d+\])?", "north", {"M5", "M7"}, (0.0, 1.0)),
    (r"scan_\w+(\[\d+\])?", "south", {"M5", "M7"}, (0.0, 1.0)),
]

failures = []


def fail(check, message):
    failures.append(f"{check}: {message}")


def um(value):
    return value / block.getDbUnitsPerMicron()


def clean(name):
    return name.replace("\\", "")


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CHECK_ODB"])
block = database.getChip().getBlock()
core = block.getCoreArea()
die = block.getDieArea()
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]

# FLOW SETTINGS
settings = {
    "FLOORPLAN_UTILIZATION": str(UTILIZATION).rstrip("0").rstrip("."),
    "FLOORPLAN_ASPECT": str(ASPECT),
    "MIN_ROUTING_LAYER": ROUTING_LAYERS[0],
    "MAX_ROUTING_LAYER": ROUTING_LAYERS[1],
    "SCAN_CHAINS": str(CHAINS),
    "SCAN_FABRIC_CHAINS": str(FABRIC_CHAINS),
}
for name, expected in settings.items():
    value = os.environ.get(name, "")
    if value.strip() != expected:
        fail("settings", f"{name} is '{value}', expected '{expected}'")

# UTILIZATION AND OUTLINE
# The ratio holds for the die. Its width is the core's, on the site grid, plus
# the margin, so it may miss the ratio by half a site.
width = um(core.dx())
height = um(core.dy())
site_width = block.getRows()[0].getSite().getWidth()
die_width = um(die.dx())
die_height = um(die.dy())
if abs(die.dx() - ASPECT * die.dy()) > site_width / 2:
    fail("outline", f"die is {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.4f}:1), "
         f"not {ASPECT}:1")
with open(LIMITS, "rb") as limits_file:
    goals = [goal for goal in tomllib.load(limits_file).get("goal", []) if goal.get("figure") == "die_area_um2"]
if len(goals) != 1 or "max" not in goals[0]:
    fail("outline", f"no die_area_um2 ceiling in {LIMITS.name}")
elif die_width * die_height > goals[0]["max"]:
    fail("outline", f"die is {die_width * die_height:.1f} um2, over {goals[0]['max']} um2")

# Fill and decap cells, added after routing, occupy the free rows and are left out.
placed = [inst for inst in instances if not inst.getMaster().isFiller()
          and not inst.getMaster().getName().startswith("DECAP")]
area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in placed)
utilization = 100.0 * area / (width * height)
if not UTILIZATION - 1.0 <= utilization <= UTILIZATION_CEILING:
    fail("utilization", f"{utilization:.1f}% of the core, outside {UTILIZATION - 1.0}..{UTILIZATION_CEILING}%")

# MACROS: ORIENTATION AND ROW ORDER
lanes = int(os.environ.get("LANES", "4"))
samples = {}
reference = None
for inst in macros:
    name = clean(inst.getName())
    match = re.fullmatch(r"g_sample\[(\d+)\]\.u_sram\.u_macro", name)
    if match:
        samples[int(match.group(1))] = inst
    elif name == "u_sram_ref.u_macro":
        reference = inst
if len(samples) != 8 or reference is None or len(macros) != 9:
    fail("macros", f"found {len(samples)} sample and {int(reference is not None)} reference memories")
else:
    groups = [[samples[k] for k in range(lane, 8, lanes)] for lane in range(lanes)]
    counts = [0]
    for group in groups:
        counts.append(counts[-1] + len(group))
    split = min(range(lanes + 1), key=lambda index: abs(2 * counts[index] - 8))
    groups.insert(split, [reference])
    expected = []
    for group in groups:
        for index in range(0, len(group), 2):
            expected.append((group[index], "MY"))
            if index + 1 < len(group):
                expected.append((group[index + 1], "R0"))
    placed = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    for (inst, orient), actual in zip(expected, placed):
        if inst.getName() != actual.getName():
            fail("macros", f"{clean(actual.getName())} is where {clean(inst.getName())} belongs")
        if inst.getOrient() != orient:
            fail("macros", f"{clean(inst.getName())} is {inst.getOrient()}, expected {orient}")
        if inst.getBBox().yMin() != core.yMin():
            fail("macros", f"{clean(inst.getName())} is not flush with the core's south edge")
    channel = float(os.environ.get("MEMORY_CHANNEL", "10"))
    for left, right in zip(placed, placed[1:]):
        gap = um(right.getBBox().xMin() - left.getBBox().xMax())
        if left.getOrient() == "MY" and right.getOrient() == "R0" and not channel <= gap < channel + 0.2:
            fail("macros", f"pin channel right of {clean(left.getName())} is {gap:.3f} um")
    # A spread row has the reference memory on the core's centre line.
    if float(os.environ.get("MEMORY_ROW_SPAN", "0")) > 0:
        box = reference.getBBox()
        offset = (box.xMin() + box.xMax()) / 2 - (core.xMin() + core.xMax()) / 2
        if abs(offset) > site_width:
            fail("macros", f"reference memory is {um(offset):.3f} um off the core's centre line")

# KEEP-OUTS
# No row comes within the halo of a memory, and every pin channel carries a
# partial blockage.
halo_x = float(os.environ.get("MACRO_ROWS_HALO_X", "1")) * block.getDbUnitsPerMicron()
halo_y = float(os.environ.get("MACRO_ROWS_HALO_Y", "1")) * block.getDbUnitsPerMicron()
for inst in macros:
    box = inst.getBBox()
    for row in block.getRows():
        row_box = row.getBBox()
        if (row_box.xMin() < box.xMax() + halo_x - 1 and box.xMin() - halo_x + 1 < row_box.xMax()
                and row_box.yMin() < box.yMax() + halo_y - 1 and box.yMin() < row_box.yMax()):
            fail("keep-outs", f"row {row.getName()} enters the halo of {clean(inst.getName())}")
            break
channels = sum(1 for inst in macros if inst.getOrient() == "MY")
blockages = [blockage for blockage in block.getBlockages() if blockage.getMaxDensity() > 0]
if len(blockages) != channels:
    fail("keep-outs", f"{len(blockages)} channel blockages for {channels} pin channels")

# PINS: SIDE, PART OF THE EDGE, LAYER
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = clean(bterm.getName())
    pins = list(bterm.getBPins())
    if len(pins) != 1 or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
        fail("pins", f"{name} has {len(pins)} pins or is not placed")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    edges = {
        "west": box.xMin() == die.xMin(),
        "east": box.xMax() == die.xMax(),
        "south": box.yMin() == die.yMin(),
        "north": box.yMax() == die.yMax(),
    }
    rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], name)), None)
    if rule is None:
        fail("pins", f"{name} has no pin rule")
        continue
    _, edge, layers, (low, high) = rule
    if not edges[edge]:
        fail("pins", f"{name} is not on the {edge} edge")
    if layer not in layers:
        fail("pins", f"{name} is on {layer}, not {' or '.join(sorted(layers))}")
    if edge in ("west", "east"):
        position = (box.yCenter() - die.yMin()) / die.dy()
    else:
        position = (box.xCenter() - die.xMin()) / die.dx()
    if not low <= position <= high:
        fail("pins", f"{name} is at {position:.2f} of the {edge} edge, outside {low}..{high}")

# ROUTING AND SUPPLY LAYERS
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                  if not box.isVia()}
        if not set(SUPPLY_LAYERS) <= layers:
            fail("layers", f"{net.getName()} has no straps on {' and '.join(SUPPLY_LAYERS)}")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        if pin_layers != {SUPPLY_LAYERS[-1]}:
            fail("layers", f"{net.getName()} has block pins on {sorted(pin_layers)}")
    else:
        for swire in net.getSWires():
            fail("layers", f"signal net {clean(net.getName())} has special wires")
            break

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, and buffers,
# to its scan_out port.
def follow(net, visited):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
            return inst
        if iterm.isInputSignal() and re.match(r"(BUF|HB)", master) and inst.getName() not in visited:
            visited.add(inst.getName())
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found = follow(output, visited)
                if found is not None:
                    return found
    return None


def reaches_port(net, port, visited):
    if any(clean(bterm.getName()) == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
            if inst.getName() in visited:
                continue
            visited.add(inst.getName())
            output = inst.findITerm("Y").getNet()
            if output is not None and reaches_port(output, port, visited):
                return True
    return False


scan_flops = {inst.getName() for inst in instances if inst.getMaster().getName().startswith("SDFH")}
lengths = []
chained = set()
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port is not None else None
    length = 0
    last = None
    while net is not None:
        flop = follow(net, set())
        if flop is None or flop.getName() in chained:
            break
        chained.add(flop.getName())
        length += 1
        last = flop
        net = flop.findITerm("QN").getNet()
    if last is None or net is None or not reaches_port(net, f"scan_out[{chain}]", set()):
        fail("chains", f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    elif "meta_q" in clean(last.getName()):
        fail("chains", f"chain {chain} ends on synchronizer stage {clean(last.getName())}")
    lengths.append(length)
if scan_flops - chained:
    fail("chains", f"{len(scan_flops - chained)} scan flops are on no chain")
core_lengths = lengths[:CHAINS - FABRIC_CHAINS]
if core_lengths and max(core_lengths) - min(core_lengths) > 1:
    fail("chains", f"core chains are not balanced: {core_lengths}")

# VERDICT
print(f"utilization {utilization:.1f}%, die {die_width:.3f} x {die_height:.3f} um, "
      f"core {width:.3f} x {height:.3f} um, "
      f"{len(macros)} macros, chains {lengths}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("PASS floorplan and scan targets")
