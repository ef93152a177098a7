"""Check that the routing ECO changed no wire of a net that it held.

Usage: python3 scripts/held_wires.py --before FILE --after FILE [--released FILE]
                                     [--rerouting-allowed]

Both files are written by scripts/wire_signature.py: BEFORE from the
database that flow/eco_route.tcl reads (the nets to route without wires),
AFTER from its result. Every net that is routed in BEFORE must have the same
line in AFTER, and both must list the same nets. Nets unrouted in BEFORE may
be routed in AFTER. RELEASED names, one a line, the routed nets that
flow/eco_route.tcl released for routing after a violation against a new
wire: each must be routed in BEFORE and in AFTER, and may change. With
--rerouting-allowed (the routing ECO's mode incremental, where the router may
reroute any net to mend a violation) a net routed in BEFORE may change but
must still be routed in AFTER, and the changed nets are counted. Exit
status 1 on any difference or unreadable line.
"""
import argparse
import sys


def read(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[1] == "unrouted":
                pass
            elif len(fields) == 5 and all(field.isdigit() for field in fields[1:4]):
                pass
            else:
                sys.exit(f"held_wires: {path}, line {number} not understood: {line.rstrip()}")
            if fields[0] in nets:
                sys.exit(f"held_wires: {path}, net {fields[0]} listed twice")
            nets[fields[0]] = line.rstrip("\n")
    if not nets:
        sys.exit(f"held_wires: {path} lists no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--released")
    parser.add_argument("--rerouting-allowed", action="store_true")
    arguments = parser.parse_args()
    before = read(arguments.before)
    after = read(arguments.after)
    errors = []
    released = set()
    if arguments.released:
        with open(arguments.released) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 1:
                    sys.exit(f"held_wires: {arguments.released}, line {number} not understood: {line.rstrip()}")
                released.add(fields[0])
    for name in sorted(released):
        if name not in before or before[name].endswith(" unrouted"):
            errors.append(f"released net {name} is not routed in the input")
        elif name not in after or after[name].endswith(" unrouted"):
            errors.append(f"released net {name} is not routed in the result")
    for name in sorted(set(before) ^ set(after)):
        errors.append(f"net {name} is only in {'the result' if name in after else 'the input'}")
    held = 0
    routed = 0
    rerouted = 0
    for name, line in before.items():
        if name not in after:
            continue
        if line.endswith(" unrouted"):
            if not after[name].endswith(" unrouted"):
                routed += 1
            continue
        if name in released:
            continue
        if after[name] == line:
            held += 1
        elif after[name].endswith(" unrouted"):
            errors.append(f"net {name} is routed in the input and unrouted in the result")
        elif arguments.rerouting_allowed:
            rerouted += 1
        else:
            errors.append(f"held net {name} changed: {line} -> {after[name]}")
    for error in errors[:20]:
        print(f"held_wires: {error}")
    if errors:
        sys.exit(f"held_wires: FAIL, {len(errors)} differences")
    if arguments.rerouting_allowed:
        print(f"held_wires: PASS, {held} routed nets unchanged, {rerouted} rerouted by the router, "
              f"{routed} nets routed, {len(released)} released nets routed again")
    else:
        print(f"held_wires: PASS, {held} held nets unchanged, {routed} nets routed, "
              f"{len(released)} released nets routed again")


if __name__ == "__main__":
    main()
