# -----------------------------------------------------------------------------
# placement_picture.py  Placement picture with cells coloured by unit
# -----------------------------------------------------------------------------
# Run as: openroad -exit -no_init -no_splash -python scripts/placement_picture.py \
#         --odb DB --png OUT.png [--table OUT.txt]
import argparse
import re
import struct
import sys
import zlib

import odb

UNITS = [
    ("window",        r"^u_intersect/u_window/",                 (230, 40, 40)),
    ("picker select", r"^u_intersect/gen_lane.*u_picker/gen_row_select", (255, 150, 40)),
    ("picker",        r"^u_intersect/gen_lane.*u_picker/",       (250, 210, 40)),
    ("column",        r"^u_intersect/gen_lane.*u_column/",       (150, 90, 200)),
    ("intersect",     r"^u_intersect/",                          (240, 120, 200)),
    ("lanes",         r"^gen_lane",                              (40, 170, 60)),
    ("packer",        r"^u_packer/",                             (40, 190, 190)),
    ("operand A",     r"^u_opbuf_a/",                            (60, 90, 230)),
    ("operand B",     r"^u_opbuf_b/",                            (100, 150, 255)),
    ("transpose",     r"^u_transpose/",                          (150, 110, 60)),
    ("loader",        r"^u_loader/",                             (130, 200, 110)),
    ("ring",          r"^u_ring/",                               (200, 200, 200)),
    ("scheduler",     r"^u_sched/",                              (120, 120, 120)),
    ("clock tree",    r"^(clkbuf|clkload|clknet)",               (255, 255, 255)),
    ("other",         r"",                                       (90, 60, 60)),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--table")
    parser.add_argument("--pixels_per_um", type=float, default=3.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"placement_picture: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = args.pixels_per_um / dbu
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    pixels = bytearray([20, 20, 30] * width * height)
    patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in UNITS]
    area = {name: 0.0 for name, _, _ in UNITS}
    boxes = {name: [None, None, None, None] for name, _, _ in UNITS}

    def fill(box, colour, outline=False):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(width, x1)):
                if outline and y0 < y < y1 - 1 and x0 < x < x1 - 1:
                    continue
                offset = 3 * (y * width + x)
                pixels[offset:offset + 3] = bytes(colour)

    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            fill(box, (160, 160, 160), outline=True)
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = inst.getName().replace("\\", "")
        for unit, pattern, colour in patterns:
            if pattern.search(name):
                break
        placed += 1
        area[unit] += master.getWidth() * master.getHeight() / dbu / dbu
        edges = boxes[unit]
        edges[0] = box.xMin() if edges[0] is None else min(edges[0], box.xMin())
        edges[1] = box.yMin() if edges[1] is None else min(edges[1], box.yMin())
        edges[2] = box.xMax() if edges[2] is None else max(edges[2], box.xMax())
        edges[3] = box.yMax() if edges[3] is None else max(edges[3], box.yMax())
        fill(box, colour)
    if placed == 0:
        sys.exit("placement_picture: no standard cells in the database")
    write_png(args.png, width, height, pixels)

    lines = [f"{'unit':<14} {'colour':<13} {'area_um2':>9}  extent_um"]
    for unit, _, colour in UNITS:
        if area[unit] == 0:
            continue
        x0, y0, x1, y1 = (value / dbu for value in boxes[unit])
        lines.append(f"{unit:<14} {'#%02x%02x%02x' % colour:<13} {area[unit]:9.1f}  x {x0:.0f}-{x1:.0f}, y {y0:.0f}-{y1:.0f}")
    text = "\n".join(lines)
    print(text)
    if args.table:
        with open(args.table, "w") as out:
            out.write(text + "\n")


main()
