#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bad_inputs.py  Broken netlist and chain list copies for the checks
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


def instance_block(text, name):
    """Start and end of the instance statement of a named cell."""
    escaped = re.escape(name)
    match = re.search(rf"(?m)^\s*\w+\s+\\?{escaped}\s*\(", text)
    if not match:
        sys.exit(f"bad_inputs: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(block, pin):
    match = re.search(rf"\.{pin}\((.*?)\)", block)
    if not match:
        sys.exit(f"bad_inputs: no pin {pin} in {block[:80]}")
    return match


def chain_flops(path, index):
    for chain in json.loads(Path(path).read_text())["chains"]:
        if chain["index"] == index:
            return [name.replace("\\", "") for name in chain["flops"]]
    sys.exit(f"bad_inputs: no chain {index} in {path}")


# A flop's SI takes the net before its predecessor, so the chain skips one flop.
def bypass_flop(arguments):
    text = Path(arguments.netlist).read_text()
    flops = chain_flops(arguments.chains, arguments.chain)
    if not 1 <= arguments.position < len(flops):
        sys.exit(f"bad_inputs: position {arguments.position} outside chain {arguments.chain}")

    start, end = instance_block(text, flops[arguments.position - 1])
    before = pin_net(text[start:end], "SI").group(1)
    start, end = instance_block(text, flops[arguments.position])
    block = text[start:end]
    current = pin_net(block, "SI")
    block = block[:current.start(1)] + before + block[current.end(1):]
    Path(arguments.output).write_text(text[:start] + block + text[end:])
    print(f"bad_inputs: chain {arguments.chain}, SI of {flops[arguments.position]} moved "
          f"from {current.group(1).strip()} to {before.strip()}")


# A flop's SI is left undriven, so X enters the chain there.
def float_si(arguments):
    text = Path(arguments.netlist).read_text()
    flops = chain_flops(arguments.chains, arguments.chain)
    if not 0 <= arguments.position < len(flops):
        sys.exit(f"bad_inputs: position {arguments.position} outside chain {arguments.chain}")

    start, end = instance_block(text, flops[arguments.position])
    block = text[start:end]
    current = pin_net(block, "SI")
    block = block[:current.start(1)] + "scan_floating_net" + block[current.end(1):]
    Path(arguments.output).write_text(text[:start] + block + text[end:])
    print(f"bad_inputs: chain {arguments.chain}, SI of {flops[arguments.position]} moved "
          f"from {current.group(1).strip()} to an undriven net")


def wrong_length(arguments):
    chains = json.loads(Path(arguments.chains).read_text())
    for chain in chains["chains"]:
        if chain["index"] == arguments.chain:
            chain["length"] += arguments.delta
            print(f"bad_inputs: chain {arguments.chain} length set to {chain['length']}")
    Path(arguments.output).write_text(json.dumps(chains))


# The asynchronous reset pin of the matching flops is tied inactive.
def cut_reset(arguments):
    text = Path(arguments.netlist).read_text()
    pattern = re.compile(r"(?m)^\s*DFFASRHQN\w+\s+(\\\S+|\w+)\s*\(")
    names = [match.group(1).lstrip("\\") for match in pattern.finditer(text)]
    chosen = [name for name in names if fnmatch.fnmatchcase(name, arguments.instances)]
    if not chosen:
        sys.exit(f"bad_inputs: no DFFASRHQN flop matches {arguments.instances} among {names}")
    for name in chosen:
        start, end = instance_block(text, name)
        block = text[start:end]
        current = pin_net(block, "RESETN")
        block = block[:current.start(1)] + "1'b1" + block[current.end(1):]
        text = text[:start] + block + text[end:]
        print(f"bad_inputs: RESETN of {name} tied to 1 (was {current.group(1).strip()})")
    Path(arguments.output).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Broken netlist and chain list copies for the checks")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("bypass-flop")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True, help="flop index from scan_in, 1 or more")
    command.add_argument("--output", required=True)
    command.set_defaults(action=bypass_flop)

    command = commands.add_parser("float-si")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True, help="flop index from scan_in")
    command.add_argument("--output", required=True)
    command.set_defaults(action=float_si)

    command = commands.add_parser("wrong-length")
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--delta", type=int, default=1)
    command.add_argument("--output", required=True)
    command.set_defaults(action=wrong_length)

    command = commands.add_parser("cut-reset")
    command.add_argument("--netlist", required=True)
    command.add_argument("--instances", required=True, help="glob on the instance name")
    command.add_argument("--output", required=True)
    command.set_defaults(action=cut_reset)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
