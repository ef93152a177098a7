#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check.py  Hand-off views present, filled and in shape
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def head(path, size=1 << 20):
    with open(path, "rb") as handle:
        return handle.read(size).decode(errors="replace")


def holds(path, word, chunk=1 << 23):
    word = word.encode()
    tail = b""
    with open(path, "rb") as handle:
        while True:
            block = handle.read(chunk)
            if not block:
                return False
            if word in tail + block:
                return True
            tail = block[-len(word):]


def check_lef(text, faults):
    if not re.search(r"^MACRO sge$", text, re.M):
        faults.append("lef: no MACRO sge")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}$", text, re.M | re.S)
        if not pin:
            faults.append(f"lef: no supply pin {net}")
            continue
        if f"USE {use} ;" not in pin.group(1):
            faults.append(f"lef: {net} is not USE {use}")
        m9 = re.search(r"LAYER M9 ;\n((?:\s+RECT [^\n]*\n)+)", pin.group(1))
        if not m9:
            faults.append(f"lef: {net} has no M9 shape")
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layers = re.findall(r"LAYER (\w+) ;", obstruction.group(1)) if obstruction else []
    if layers != SIGNAL_LAYERS:
        faults.append(f"lef: obstructions on {layers or 'no layer'}, expected {SIGNAL_LAYERS}")


def check_liberty(text, corner, faults):
    if f"library (sge_{corner})" not in text:
        faults.append(f"lib {corner}: no library sge_{corner}")
    if 'cell ("sge")' not in text:
        faults.append(f"lib {corner}: no cell sge")
    if "timing_type : setup_rising" not in text or "timing_type : rising_edge" not in text:
        faults.append(f"lib {corner}: no setup or clock-to-output arc")


def check_sdc(text, name, faults):
    if "create_clock" not in text:
        faults.append(f"{name}: no create_clock")
    for word in ("source", "at_mean_arrival", "mean_clock_arrival"):
        if re.search(rf"^\s*{word}\b", text, re.M) or f"[{word}" in text:
            faults.append(f"{name}: still uses {word}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    folder = parser.parse_args().views

    expected = [Path("gds/sge.gds"), Path("lef/sge.lef"), Path("verilog/sge.v"), Path("verilog/sge_supply.v"),
                Path("lib/sge_func_model.sdc")]
    expected += [Path(f"lib/sge_{corner}.lib") for corner in CORNERS]
    expected += [Path(f"spef/sge_{corner}.spef") for corner in CORNERS]
    expected += [Path(f"sdc/sge_{mode}.sdc") for mode in MODES]
    expected += [Path(f"reports/arcs_{corner}.txt") for corner in CORNERS]

    faults = []
    present = {}
    for name in expected:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name}: empty")
        else:
            present[name] = path

    def text(name, whole=True):
        path = present.get(Path(name))
        if path is None:
            return None
        return path.read_text(errors="replace") if whole else head(path)

    gds = present.get(Path("gds/sge.gds"))
    if gds and open(gds, "rb").read(4) != b"\x00\x06\x00\x02":
        faults.append("gds/sge.gds: no GDSII header")
    lef = text("lef/sge.lef")
    if lef is not None:
        check_lef(lef, faults)
    for corner in CORNERS:
        liberty = text(f"lib/sge_{corner}.lib")
        if liberty is not None:
            check_liberty(liberty, corner, faults)
        spef = present.get(Path(f"spef/sge_{corner}.spef"))
        if spef is not None and not holds(spef, "\n*D_NET "):
            faults.append(f"spef/sge_{corner}.spef: no *D_NET")
    for mode in MODES:
        sdc = text(f"sdc/sge_{mode}.sdc")
        if sdc is not None:
            check_sdc(sdc, f"sdc/sge_{mode}.sdc", faults)
    model = text("lib/sge_func_model.sdc")
    if model is not None:
        check_sdc(model, "lib/sge_func_model.sdc", faults)
        if re.search(r"^set_driving_cell", model, re.M):
            faults.append("lib/sge_func_model.sdc: still sets a driving cell")
    for name, port in (("verilog/sge.v", "inout VDD"), ("verilog/sge_supply.v", "inout VDD")):
        netlist = text(name, whole=False)
        if netlist is None:
            continue
        if not netlist.startswith("module sge "):
            faults.append(f"{name}: does not start with module sge")
        if (port in netlist) != name.endswith("_supply.v"):
            faults.append(f"{name}: supply ports {'missing' if name.endswith('_supply.v') else 'present'}")

    for fault in faults:
        print(f"views: {fault}", file=sys.stderr)
    if faults:
        sys.exit(f"views: {len(faults)} fault(s) in {folder}")
    print(f"views: {len(expected)} files in {folder}, all present and in shape")


if __name__ == "__main__":
    main()
