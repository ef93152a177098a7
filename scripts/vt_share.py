# -----------------------------------------------------------------------------
# vt_share.py  Threshold-voltage share of the placed cells
# -----------------------------------------------------------------------------
# Run as: openroad -exit -no_init -no_splash -python scripts/vt_share.py --odb DB
import argparse
import re
import sys
from collections import Counter

import odb

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master.getName())
    return FLAVOURS[match.group(1)] if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None:
        sys.exit(f"vt_share: cannot read {arguments.odb}")
    block = database.getChip().getBlock()

    # Logic cells only: taps, fill and decap carry no function
    counts = Counter()
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        flavour = flavour_of(master)
        if flavour is None:
            sys.exit(f"vt_share: no threshold flavour in cell {master.getName()}")
        counts[flavour] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_share: no logic cells in the database")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total:8d}")
    if share > arguments.limit:
        sys.exit(f"vt_share: FAIL, SLVT share {share:.2f}% is over {arguments.limit:.2f}%")
    print(f"vt_share: PASS, SLVT share {share:.2f}% within {arguments.limit:.2f}%")


main()
