import argparse
import fnmatch
import os
import sys
import tomllib

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="hold a placed block and its flow settings to the floorplan and scan targets")
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--utilization", type=float, help="starting utilization in percent")
parser.add_argument("--utilization-ceiling", type=float, default=70.0, help="placed utilization in percent")
parser.add_argument("--aspect-ratio", type=float, help="width over height of the outline, where the level has a target")
parser.add_argument("--aspect-tolerance", type=float, default=0.05)
parser.add_argument("--pins", action="append", required=True, help="SIDE:PATTERN, the first that matches a pin binds")
parser.add_argument("--macro-masters", default="RM_IHPSG13_*")
parser.add_argument("--macro-orientation", default="R0", help="orientations allowed, separated by commas")
parser.add_argument("--macro-pins-face", default="south", choices=["south", "north", "west", "east"])
parser.add_argument("--partition", action="append", default=[], help="MASTER:ORIENTATION of a hardened block")
parser.add_argument("--no-settings", action="store_true", help="a level without the flow's settings, such as the top")
parser.add_argument("--macro-row", nargs="*", default=[], help="instance prefixes of a row along the north edge, west to east")
parser.add_argument("--min-halo", type=float, default=5.0)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--first-chain", type=int, default=0, help="index of the first chain in the scan port names")
parser.add_argument("--chain-length", type=int, required=True)
parser.add_argument("--scan-in", default="scan_in[{}]")
parser.add_argument("--scan-out", default="scan_out[{}]")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--scan-pins", default="SCD SCE CLK Q", help="scan data, scan enable, clock and output pins of a scan flop")
parser.add_argument("--first-stages", nargs="*", default=["*.meta*"], help="synchroniser first stages, which no chain may end on")
parser.add_argument("--pending", default="tb/pending")
args = parser.parse_args()

failures = []
settings = os.environ


def report(item, passed, text):
    key = f"{args.level}.{item}"
    if passed:
        print(f"PASS {key}: {text}")
        return
    reason = pending.get(key)
    if reason is None:
        failures.append(key)
        print(f"FAIL {key}: {text}")
    else:
        print(f"FAIL {key}: {text} (pending: {reason})")


def setting(name):
    if args.no_settings:
        print(f"SKIP {args.level}.{name.lower()}: this level has no flow setting {name}")
        return None
    if name not in settings or not settings[name].strip():
        report("settings", False, f"{name} is not set")
        return None
    return settings[name]


pending = {}
if os.path.exists(args.pending):
    with open(args.pending) as file:
        for line in file:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

with open(args.limits, "rb") as file:
    routing = tomllib.load(file).get("routing", {})

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]


def microns(value):
    return value / dbu


def name_of(inst):
    return inst.getName().replace("\\", "")


def edges(box):
    return box if isinstance(box, tuple) else (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    a, b = edges(a), edges(b)
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


macros = [inst for inst in block.getInsts()
          if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getMaster().getName(), args.macro_masters)]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# utilization
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP"))
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in blocks)
placed = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
start = setting("CORE_UTILIZATION")
if args.no_settings:
    report("utilization", placed <= args.utilization_ceiling,
           f"placed {placed:.1f}% (ceiling {args.utilization_ceiling:g}%)")
if start is not None:
    report("utilization", float(start) == args.utilization and placed <= args.utilization_ceiling,
           f"start {float(start):g}% (target {args.utilization:g}%), placed {placed:.1f}% (ceiling {args.utilization_ceiling:g}%)")

# aspect ratio of the outline
ratio = die.dx() / die.dy()
outline = f"{ratio:.2f}:1, {microns(die.dx()):.2f} x {microns(die.dy()):.2f} um"
if args.aspect_ratio is None:
    print(f"INFO {args.level}.aspect_ratio: {outline}, no target at this level")
else:
    report("aspect_ratio", abs(ratio - args.aspect_ratio) <= args.aspect_tolerance * args.aspect_ratio,
           f"{outline} (target {args.aspect_ratio:g}:1)")

# macros: orientation, pin edge, one row along the north edge
orientation = setting("MACRO_ORIENTATION")
allowed = args.macro_orientation.split(",")
if orientation is not None:
    report("macro_orientation_setting", orientation in allowed,
           f"MACRO_ORIENTATION {orientation} (target {args.macro_orientation})")
side = {"west": 0, "south": 1, "east": 2, "north": 3}[args.macro_pins_face]
for inst in macros:
    box = edges(inst.getBBox())
    facing = all(edges(iterm.getBBox())[side] == box[side] for iterm in inst.getITerms()
                 if iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"))
    report(f"macro_orientation.{name_of(inst)}", inst.getOrient() in allowed and facing,
           f"{inst.getOrient()}, signal pins {'on' if facing else 'off'} the {args.macro_pins_face} edge")
for rule in args.partition:
    master, wanted = rule.split(":")
    found = [inst for inst in blocks if inst.getMaster().getName() == master]
    report(f"partition_orientation.{master}", bool(found) and all(inst.getOrient() == wanted for inst in found),
           f"{len(found)} of {master}, " + ", ".join(f"{name_of(inst)} {inst.getOrient()}" for inst in found)
           + f" (target {wanted})")
if args.macro_row:
    tops = {inst.getBBox().yMax() for inst in macros}
    report("macro_row", tops == {core.yMax()} and len({inst.getBBox().yMin() for inst in macros}) == 1,
           f"{len(macros)} macros, tops at {sorted(microns(top) for top in tops)} um, core top {microns(core.yMax()):.2f} um")
    order = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    found = [next((prefix for prefix in args.macro_row if name_of(inst).startswith(prefix + ".")), "?") for inst in order]
    report("macro_order", found == args.macro_row, "west to east " + ", ".join(found))
clashes = [f"{name_of(first)} and {name_of(second)}" for first in macros for second in blocks
           if first != second and overlaps(first.getBBox(), second.getBBox())]
report("macro_overlap", bool(macros) and not clashes,
       f"{len(macros)} macros of {args.macro_masters}" + (f", {clashes[0]} overlap" if clashes else ", none overlapping"))

# keep-outs: halo setting, no cell and no row inside it
halo = setting("MACRO_HALO")
if halo is not None:
    halo_x, halo_y = (round(float(value) * dbu) for value in halo.split())
    intruders = []
    rows = []
    for inst in macros:
        box = inst.getBBox()
        keep_out = (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        intruders += [name_of(cell) for cell in cells if cell.isPlaced() and overlaps(cell.getBBox(), keep_out)]
        rows += [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keep_out)]
    report("keep_out", min(halo_x, halo_y) >= args.min_halo * dbu and not intruders and not rows,
           f"halo {microns(halo_x):g} x {microns(halo_y):g} um (least {args.min_halo:g}), "
           f"{len(intruders)} cells and {len(rows)} rows inside" + (f", first {intruders[0]}" if intruders else ""))

# pin sides and layers
rules = [rule.split(":", 1) for rule in args.pins]
top_layer = routing.get("top_layer")
misplaced = []
pin_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((rule_side for rule_side, pattern in rules if fnmatch.fnmatchcase(name, pattern)), None)
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        touching = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if wanted is None or not touching.get(wanted):
            misplaced.append(f"{name} ({wanted or 'no rule'})")
        pin_layers |= {shape.getTechLayer().getName() for shape in bpin.getBoxes()}
    if not bterm.getBPins():
        misplaced.append(f"{name} (not placed)")
report("pin_sides", not misplaced, ", ".join(args.pins) + (f"; {len(misplaced)} off their side, first {misplaced[0]}" if misplaced else ""))

# routing layers of signals and of the grid
if top_layer is None or "top_supply_layer" not in routing:
    report("routing_layers", False, f"{args.limits} has no [routing] top_layer and top_supply_layer")
else:
    supply_layer = routing["top_supply_layer"]
    lowest, highest = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
    if lowest and highest:
        legal = lowest in layers and highest in layers and layers.index(lowest) <= layers.index(highest) <= layers.index(top_layer)
        report("signal_layers", legal and all(layers.index(layer) <= layers.index(top_layer) for layer in pin_layers),
               f"{lowest} to {highest}, pins on {' '.join(sorted(pin_layers))} (top {top_layer})")
    rails, straps, macro_straps = setting("GRID_RAILS"), setting("GRID_STRAPS"), setting("GRID_MACRO_STRAPS")
    pin_layer = setting("GRID_PIN_LAYER")
    if rails and straps and macro_straps and pin_layer:
        wanted = {top_layer, supply_layer}
        strap_layers = {straps.split()[0], macro_straps.split()[0]}
        drawn = set()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                for swire in net.getSWires():
                    drawn |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
        supply_pins = {shape.getTechLayer().getName() for bterm in block.getBTerms()
                       if bterm.getSigType() in ("POWER", "GROUND") for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        report("grid_layers", rails.split()[0] == layers[0] and strap_layers == wanted and drawn == wanted | {layers[0]}
               and supply_pins == {supply_layer} == {pin_layer},
               f"rails on {rails.split()[0]}, straps on {' '.join(sorted(strap_layers))}, drawn on {' '.join(sorted(drawn))}, "
               f"supply pins on {' '.join(sorted(supply_pins)) or 'none'} (target straps on {' '.join(sorted(wanted))}, "
               f"pins on {supply_layer})")

# scan chains
scan_data, scan_enable_pin, clock_pin, output_pin = args.scan_pins.split()
flops = [inst for inst in cells if inst.getMaster().findMTerm(scan_data) and inst.getMaster().findMTerm(scan_enable_pin)]


def loads(net, seen=None):
    # pins that a net reaches through buffers
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        if master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")) and len(outputs) == 1 and len(inputs) == 1:
            if outputs[0].getNet():
                found += loads(outputs[0].getNet())
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def clock_root(inst):
    # the port at the root of a register's clock, through buffers and clock gates
    iterm = inst.findITerm(clock_pin)
    for _ in range(100):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        iterm = next((other for other in driver.getITerms()
                      if other.isInputSignal() and other.getMTerm().getSigType() == "CLOCK"), None)
        if iterm is None:
            iterm = next((other for other in driver.getITerms() if other.isInputSignal()), None)
    return None


def is_scan_load(load, index):
    if isinstance(load, odb.dbBTerm):
        return load.getName() == args.scan_out.format(index)
    return load.getMTerm().getName() == scan_data


stitched = set()
lengths = []
for index in range(args.first_chain, args.first_chain + args.chains):
    port = block.findBTerm(args.scan_in.format(index))
    if port is None or port.getNet() is None:
        report(f"chain{index}", False, f"{args.scan_in.format(index)} is missing or unconnected")
        continue
    chain = []
    problem = ""
    net = port.getNet()
    while True:
        targets = [load for load in loads(net) if is_scan_load(load, index)]
        if len(targets) != 1:
            problem = f"{len(targets)} scan loads after {name_of(chain[-1]) if chain else port.getName()}"
            break
        target = targets[0]
        if isinstance(target, odb.dbBTerm):
            break
        flop = target.getInst()
        if flop in stitched:
            problem = f"{name_of(flop)} is in two chains"
            break
        chain.append(flop)
        stitched.add(flop)
        net = flop.findITerm(output_pin).getNet()
        if net is None:
            problem = f"{name_of(flop)} drives nothing"
            break
    roots = {clock_root(flop) for flop in chain}
    last = name_of(chain[-1]) if chain else ""
    synchroniser = any(fnmatch.fnmatchcase(last, pattern) for pattern in args.first_stages)
    lengths.append(len(chain))
    report(f"chain{index}", not problem and 0 < len(chain) <= args.chain_length and len(roots) == 1 and None not in roots
           and not synchroniser,
           f"{len(chain)} flops (most {args.chain_length}), clock {' '.join(sorted(str(root) for root in roots))}, "
           f"last {last}" + (" is a synchroniser's first stage" if synchroniser else "") + (f"; {problem}" if problem else ""))

unstitched = [name_of(flop) for flop in flops if flop not in stitched]
report("chains", len(lengths) == args.chains and not unstitched,
       f"{len(lengths)} chains of {' '.join(map(str, lengths))} flops (target {args.chains}), "
       f"{len(unstitched)} scan flops outside them" + (f", first {unstitched[0]}" if unstitched else ""))

enable = block.findBTerm(args.scan_enable)
enabled = set()
if enable is not None and enable.getNet() is not None:
    enabled = {load.getInst() for load in loads(enable.getNet())
               if not isinstance(load, odb.dbBTerm) and load.getMTerm().getName() == scan_enable_pin}
loose = [name_of(flop) for flop in flops if flop not in enabled]
enabled &= set(flops)
report("scan_enable", enable is not None and not loose,
       f"{len(enabled)} flops on {args.scan_enable}" + (f", {len(loose)} elsewhere, first {loose[0]}" if loose else ""))

for setting_name, target in (("SCAN_CHAINS", args.chains), ("SCAN_MAX_LENGTH", args.chain_length)):
    value = setting(setting_name)
    if value is not None:
        report(f"scan_setting.{setting_name.lower()}", int(value) == target, f"{setting_name} {value} (target {target})")

print(f"check_floorplan {args.level}: {len(failures)} failed" + (f": {' '.join(failures)}" if failures else ""))
sys.stdout.flush()
os._exit(1 if failures else 0)
