#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage_key.py  Content keys and design facts for the flow
# -----------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import sys
from pathlib import Path

# Inputs of each stage
#   stage          previous        config sections            files
STAGES = {
    "kit":         (None,          [],                        ["scripts/kit_setup.py"]),
    "yosys":       ("kit",         ["Design", "Synthesis"],   ["scripts/kit_setup.py"]),
    "synth":       (None,          ["Design"],                ["constraints/func.sdc", "constraints/flow.sdc", "flow/post_synth.tcl",
                                                               "flow/check_constraints.tcl"]),
    "floorplan":   ("synth",       ["Floorplan"],             ["flow/floorplan.py", "flow/post_floorplan.tcl",
                                                               "flow/scan_swap.tcl"]),
    "macro":       ("floorplan",   [],                        ["flow/macro_place.tcl", "flow/post_macro_place.tcl",
                                                               "flow/place_guides.tcl", "flow/check_macros.tcl"]),
    "tapcell":     ("macro",       [],                        []),
    "pdn":         ("tapcell",     [],                        ["flow/pdn.tcl", "flow/check_supply.tcl"]),
    "gp_skip_io":  ("pdn",         ["Placement"],             []),
    "iop":         ("gp_skip_io",  [],                        ["flow/pin_place.tcl"]),
    "gp":          ("iop",         [],                        ["flow/check_timing_setup.tcl"]),
    "resize":      ("gp",          [],                        ["flow/pre_resize.tcl", "flow/scan_stitch.tcl"]),
    "dp":          ("resize",      [],                        ["flow/pre_detail_place.tcl", "flow/post_detail_place.tcl",
                                                               "flow/check_constraints.tcl"]),
    "cts":         ("dp",          ["Clock tree"],            ["flow/pre_cts.tcl", "flow/post_cts.tcl",
                                                               "flow/macro_clocks.tcl"]),
    "grt":         ("cts",         ["Routing"],               ["flow/pre_global_route.tcl",
                                                               "flow/post_global_route.tcl"]),
    "route":       ("grt",         ["Detailed routing"],      []),
    "eco_swaps":   ("route",       ["ECO"],                   ["flow/eco_vt.tcl", "flow/eco_common.tcl", "flow/extract.tcl",
                                                               "scripts/wire_signature.py"]),
    "eco_plan":    ("eco_swaps",   ["Routing ECO"],           ["flow/eco.tcl", "flow/eco_common.tcl"]),
    "eco_route":   ("eco_plan",    ["Routing ECO window"],    ["flow/eco_route.tcl", "flow/eco_route_check.tcl",
                                                               "flow/drc_report.tcl", "scripts/held_wires.py"]),
    # Second round of ECO=route: the swaps of the routed ECO, hold cells for
    # the endpoints under ECO_HOLD_MARGIN_PS, and their routing
    "eco_hold_swaps": ("eco_route", ["ECO"],               ["flow/eco_vt.tcl", "flow/eco_common.tcl", "flow/extract.tcl",
                                                               "scripts/wire_signature.py"]),
    "eco_hold":    ("eco_hold_swaps", ["Routing ECO", "Hold ECO"], ["flow/eco_hold.tcl", "flow/eco_common.tcl"]),
    "eco_hold_route": ("eco_hold", ["Routing ECO", "Routing ECO window"], ["flow/eco_route.tcl",
                                                               "flow/eco_route_check.tcl", "flow/drc_report.tcl",
                                                               "scripts/held_wires.py"]),
    # ECO=route: previous stage eco_hold_route (see key)
    "eco":         ("route",       ["ECO"],                   ["flow/eco_vt.tcl", "flow/eco_common.tcl", "flow/extract.tcl",
                                                               "scripts/wire_signature.py"]),
    "final":       ("eco",         ["Finishing"],             ["flow/layer_rc.tcl"]),
}


def design(path):
    with open(path) as handle:
        return json.load(handle)


def period(path):
    return round(design(path)["clocks"][0]["period_ns"] * 1000)


def config_sections(text):
    sections = {}
    title = "Header"
    lines = text.splitlines()
    for index, line in enumerate(lines):
        ruled = line.startswith("# ----")
        if ruled and index + 2 < len(lines) and lines[index + 2].startswith("# ----"):
            title = lines[index + 1].lstrip("# ").strip()
        sections.setdefault(title, []).append(line)
    return {name: "\n".join(body) for name, body in sections.items()}


# Lines that hold only a comment change no result, so they are left out of
# the keys of scripts, constraints and the flow configuration.
SCRIPT_SUFFIXES = {".tcl", ".sdc", ".py", ".mk"}


def without_comments(text):
    return "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))


def key(stage, arguments):
    previous, sections, files = STAGES[stage]
    if stage == "eco" and arguments.eco == "route":
        # The swaps run again on the routed result of the routing ECO's
        # second round
        previous = "eco_hold_route"
    digest = hashlib.sha256()
    digest.update(stage.encode())
    if previous:
        folder = "build/kit" if previous == "kit" else arguments.keys
        digest.update(Path(folder, f"{previous}.key").read_bytes())
    config = config_sections(Path("flow/config.mk").read_text())
    for name in sections:
        if name not in config:
            sys.exit(f"stage_key: flow/config.mk has no section {name}")
        digest.update(without_comments(config[name]).encode())
    inputs = list(files)
    if stage == "yosys":
        inputs += design(arguments.design)["files"]
        digest.update(str(period(arguments.design)).encode())
    if stage == "synth":
        # The netlist's content, not the synthesis inputs, decides whether later stages are redone.
        inputs.append(arguments.netlist)
    if stage == "kit":
        digest.update(os.environ.get("FLOW_HOME", "").encode())
    if stage == "eco":
        # Which timing ECO runs, or whether the routed database is taken as it is
        digest.update(f"eco={arguments.eco}".encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage_key: input {path} of stage {stage} is missing")
        digest.update(name.encode())
        if path.suffix in SCRIPT_SUFFIXES:
            digest.update(without_comments(path.read_text()).encode())
        else:
            digest.update(path.read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["files", "period", "top", "key"])
    parser.add_argument("stage", nargs="?")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--keys", default="build/flow/keys")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--eco", choices=["0", "vt", "route"], default="vt")
    arguments = parser.parse_args()
    if arguments.command == "files":
        print(" ".join(design(arguments.design)["files"]))
    elif arguments.command == "top":
        print(design(arguments.design)["top"])
    elif arguments.command == "period":
        print(period(arguments.design))
    else:
        print(key(arguments.stage, arguments))


if __name__ == "__main__":
    main()
