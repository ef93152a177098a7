"""Signature of the routed wires of a database, one line a signal net.

Usage: openroad -python scripts/wire_signature.py --odb FILE --output FILE

Each line gives the net's name, the count of wire shapes, the length of its
wire encoding, its routed length in database units and an MD5 digest of the
encoding. Two databases have the same wires if and only if their files are
equal. The timing ECO by threshold-voltage swaps must leave every wire as
routed; the Makefile compares the signature of its result with that of the
routed database and stops on any difference.
"""
import argparse
import hashlib
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None:
        sys.exit(f"wire_signature: cannot read {arguments.odb}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"wire_signature: no block in {arguments.odb}")
    block = chip.getBlock()
    nets = 0
    routed = 0
    with open(arguments.output, "w") as output:
        for net in block.getNets():
            if net.isSpecial():
                continue
            nets += 1
            wire = net.getWire()
            if wire is None:
                output.write(f"{net.getName()} unrouted\n")
                continue
            routed += 1
            size = wire.length()
            encoding = [(wire.getOpcode(i), wire.getData(i)) for i in range(size)]
            digest = hashlib.md5(repr(encoding).encode()).hexdigest()
            output.write(f"{net.getName()} {wire.count()} {size} {wire.getLength()} {digest}\n")
    if routed == 0:
        sys.exit(f"wire_signature: no routed net in {arguments.odb}")
    print(f"wire_signature: {nets} signal nets, {routed} routed, in {arguments.odb}")


if __name__ == "__main__":
    main()
