# -----------------------------------------------------------------------------
# check_floorplan.py  Placed design and flow settings against floorplan targets
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

import odb

UTILIZATION       = 0.56
UTILIZATION_SLACK = 0.01
ASPECT            = 1.2
ASPECT_SLACK      = 0.01
SLVT_SHARE        = 0.28
SIGNAL_LAYERS     = ("M2", "M7")
POWER_LAYERS      = {"M8", "M9"}

# Pin sides by interface
#   patterns                                     side
PIN_SIDES = [
    (["clk", "rst_n", "tile_*", "desc_*"],         "west"),
    (["res_*"],                                    "east"),
    (["ring_*", "test_mode", "scan_*"],            "south"),
]

# Bank rows, west to east
BANK_ORIENTATIONS = {0: "MY", 1: "R0", 2: "MY", 3: "R0"}
META_ORIENTATION  = "R0"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def read_block(path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan: {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain_name(instance):
    return instance.getName().replace("\\", "")


def utilization(block):
    core = block.getCoreArea()
    used = sum(instance.getMaster().getWidth() * instance.getMaster().getHeight()
               for instance in block.getInsts())
    return used / (core.dx() * core.dy())


def check_outline(report, floorplan):
    core = floorplan.getCoreArea()
    share = utilization(floorplan)
    report.check(abs(share - UTILIZATION) <= UTILIZATION_SLACK,
                 f"utilization at the floorplan {100 * share:.2f}% (target {100 * UTILIZATION:.0f} +- "
                 f"{100 * UTILIZATION_SLACK:.0f})")
    aspect = core.dx() / core.dy()
    report.check(abs(aspect - ASPECT) <= ASPECT_SLACK,
                 f"core {microns(floorplan, core.dx()):.2f} x {microns(floorplan, core.dy()):.2f} um, "
                 f"aspect {aspect:.3f} (target {ASPECT})")


def check_macros(report, block, settings, legalized):
    core = block.getCoreArea()
    banks = {}
    metas = []
    problems = []
    for instance in block.getInsts():
        name = plain_name(instance)
        master = instance.getMaster().getName()
        if master == "fakeram_256x64":
            match = re.search(r"u_opbuf_([ab])\W.*gen_bank\[(\d)\]", name)
            if match:
                banks[(match.group(1), int(match.group(2)))] = instance
            else:
                problems.append(f"bank {name} has no buffer and slice in its name")
        elif master == "fakeregfile_64x64":
            metas.append(instance)
        elif instance.getMaster().isBlock():
            problems.append(f"unexpected macro {name} of {master}")
    report.check(len(banks) == 8 and len(metas) == 2, f"{len(banks)} banks and {len(metas)} transpose macros")

    # Bank rows
    track = round(0.048 * block.getDbUnitsPerMicron())
    rows_east = core.xMin()
    for (buffer, slice_index), instance in sorted(banks.items()):
        box = instance.getBBox()
        wanted = BANK_ORIENTATIONS[slice_index]
        if instance.getOrient() != wanted:
            problems.append(f"buffer {buffer} slice {slice_index} is {instance.getOrient()}, not {wanted}")
        if buffer == "a" and core.yMax() - box.yMax() >= track:
            problems.append(f"buffer a slice {slice_index} is not flush with the north edge")
        if buffer == "b" and box.yMin() != core.yMin():
            problems.append(f"buffer b slice {slice_index} is not flush with the south edge")
        rows_east = max(rows_east, box.xMax())
    for buffer in "ab":
        if (buffer, 0) in banks and banks[(buffer, 0)].getBBox().xMin() != core.xMin():
            problems.append(f"buffer {buffer} slice 0 is not flush with the west edge")
        for west, east in ((0, 1), (2, 3)):
            if (buffer, west) in banks and (buffer, east) in banks:
                channel = microns(block, banks[(buffer, east)].getBBox().xMin() - banks[(buffer, west)].getBBox().xMax())
                if not 13.0 <= channel <= 15.0:
                    problems.append(f"buffer {buffer} channel {west}-{east} is {channel:.2f} um")
    rows_width = microns(block, rows_east - core.xMin())
    if rows_width > 96.0:
        problems.append(f"bank rows end {rows_width:.1f} um from the west edge")

    # Transpose macros
    middle = (core.yMin() + core.yMax()) / 2
    for instance in metas:
        box = instance.getBBox()
        if instance.getOrient() != META_ORIENTATION:
            problems.append(f"{plain_name(instance)} is {instance.getOrient()}, not {META_ORIENTATION}")
        if box.xMin() < rows_east or abs((box.yMin() + box.yMax()) / 2 - middle) >= core.dy() / 4:
            problems.append(f"{plain_name(instance)} is not east of the rows near mid-height")

    for text in problems[:10]:
        print(f"check_floorplan:       {text}")
    report.check(not problems, f"bank rows ({rows_width:.1f} um, S0 MY, S1 R0, S2 MY, S3 R0) and transpose "
                               f"macros placed as planned, {len(problems)} deviations")

    # Halos: no row inside one, and once legalized no cell either
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron())
    halos = []
    for macro in list(banks.values()) + metas:
        box = macro.getBBox()
        halos.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y,
                      plain_name(macro)))

    def in_halo(box):
        for left, bottom, right, top, name in halos:
            if box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax():
                return name
        return None

    rows = [row.getName() for row in block.getRows() if in_halo(row.getBBox())]
    report.check(not rows, f"macro halos of {halo_x / block.getDbUnitsPerMicron():.2f} x "
                           f"{halo_y / block.getDbUnitsPerMicron():.2f} um hold {len(rows)} placement rows")
    if legalized:
        intruders = []
        for instance in block.getInsts():
            if instance.getMaster().isBlock() or not instance.isPlaced():
                continue
            name = in_halo(instance.getBBox())
            if name:
                intruders.append(f"{plain_name(instance)} in the halo of {name}")
        for text in intruders[:10]:
            print(f"check_floorplan:       {text}")
        report.check(not intruders, f"macro halos hold {len(intruders)} legalized cells")
    return banks


def check_guides(report, block):
    # Partial blockages: cell density inside each must stay near its limit.
    boxes = []
    for instance in block.getInsts():
        if instance.isPlaced():
            box = instance.getBBox()
            boxes.append((instance.getMaster().isBlock(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for blockage in block.getBlockages():
        limit = blockage.getMaxDensity()
        if limit <= 0 or limit >= 100:
            continue
        area = blockage.getBBox()
        left, bottom, right, top = area.xMin(), area.yMin(), area.xMax(), area.yMax()
        free = (right - left) * (top - bottom)
        used = 0
        for is_macro, box in boxes:
            width = min(box[2], right) - max(box[0], left)
            height = min(box[3], top) - max(box[1], bottom)
            if width <= 0 or height <= 0:
                continue
            if is_macro:
                free -= width * height
            else:
                used += width * height
        density = 100 * used / free if free > 0 else 0
        report.check(density <= limit + 10,
                     f"density {density:.0f}% under the {limit:.0f}% guide at "
                     f"({microns(block, area.xMin()):.1f}, {microns(block, area.yMin()):.1f})")


def check_pins(report, block, banks):
    die = block.getDieArea()
    north_row_bottom = min((instance.getBBox().yMin() for (buffer, _), instance in banks.items() if buffer == "a"),
                           default=die.yMax())
    south_row_top = max((instance.getBBox().yMax() for (buffer, _), instance in banks.items() if buffer == "b"),
                        default=die.yMin())
    south_row_east = max((instance.getBBox().xMax() for (buffer, _), instance in banks.items() if buffer == "b"),
                         default=die.xMin())
    misplaced = []
    counted = 0
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        side = next((wanted for patterns, wanted in PIN_SIDES if any(fnmatch(name, p) for p in patterns)), None)
        if side is None:
            misplaced.append(f"{name} belongs to no interface")
            continue
        pins = list(port.getBPins())
        if not pins:
            misplaced.append(f"{name} has no pin")
            continue
        for pin in pins:
            box = pin.getBBox()
            sides = {
                "west": box.xMin() == die.xMin(),
                "east": box.xMax() == die.xMax(),
                "south": box.yMin() == die.yMin(),
                "north": box.yMax() == die.yMax(),
            }
            centre_x = (box.xMin() + box.xMax()) / 2
            centre_y = (box.yMin() + box.yMax()) / 2
            if not sides[side]:
                misplaced.append(f"{name} is not on the {side} edge")
            elif side == "west" and not south_row_top < centre_y < north_row_bottom:
                misplaced.append(f"{name} is not between the bank rows")
            elif side == "south" and centre_x <= south_row_east:
                misplaced.append(f"{name} is not east of the buffer B row")
            counted += 1
    for text in misplaced[:10]:
        print(f"check_floorplan:       {text}")
    report.check(not misplaced and counted > 0, f"{counted} pins on their interface's side, {len(misplaced)} not")


def check_layers(report, block, settings):
    layers = [f"M{index}" for index in range(1, 10)]

    def index(name):
        return layers.index(name) if name in layers else -1

    low, high = index(SIGNAL_LAYERS[0]), index(SIGNAL_LAYERS[1])
    report.check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0]
                 and settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[1],
                 f"signal routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} "
                 f"(wanted {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")
    pin_layers = (settings.get("IO_PLACER_H", "") + " " + settings.get("IO_PLACER_V", "")).split()
    report.check(bool(pin_layers) and all(low <= index(layer) <= high for layer in pin_layers),
                 f"pin layers {' '.join(pin_layers)} within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    wrong = []
    for port in block.getBTerms():
        supply = port.getSigType() in ("POWER", "GROUND")
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply and layer not in POWER_LAYERS:
                    wrong.append(f"supply pin {port.getName()} on {layer}")
                if not supply and not low <= index(layer) <= high:
                    wrong.append(f"signal pin {port.getName()} on {layer}")
    power_layers = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if supply:
                    power_layers.add(layer)
                elif layer in POWER_LAYERS or index(layer) > high:
                    wrong.append(f"signal net {net.getName()} has a special wire on {layer}")
    for text in wrong[:10]:
        print(f"check_floorplan:       {text}")
    report.check(not wrong, f"{len(wrong)} signal shapes outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]} "
                            f"and supply pins off M8/M9")
    report.check(POWER_LAYERS <= power_layers, f"power grid on {' '.join(sorted(power_layers))} reaches M8 and M9")


def check_cells(report, block):
    cells = 0
    slvt = 0
    plain = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        name = master.getName()
        if name.startswith("TAPCELL"):
            continue
        cells += 1
        slvt += name.endswith("_SL")
        if re.match(r"^DFF[HL]Q", name):
            plain.append(plain_name(instance))
    share = slvt / cells if cells else 1.0
    report.check(share <= SLVT_SHARE, f"SLVT {slvt} of {cells} cells, {100 * share:.1f}% (at most "
                                      f"{100 * SLVT_SHARE:.0f}%)")
    for name in plain[:10]:
        print(f"check_floorplan:       plain flop {name}")
    report.check(not plain, f"{len(plain)} plain flops left after the scan swap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--legalized", action="store_true", help="the database is detail placed")
    arguments = parser.parse_args()

    report = Report()
    settings = read_settings(arguments.config)
    check_outline(report, read_block(arguments.floorplan))
    block = read_block(arguments.odb)
    banks = check_macros(report, block, settings, arguments.legalized)
    check_guides(report, block)
    check_pins(report, block, banks)
    check_layers(report, block, settings)
    check_cells(report, block)

    if report.failures:
        sys.exit(f"check_floorplan: {report.failures} check(s) failed on {arguments.odb}")
    print(f"check_floorplan: all checks passed on {arguments.odb}")


main()
