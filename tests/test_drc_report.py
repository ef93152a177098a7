"""The routing ECO's reading of the detailed router's violation report
(flow/drc_report.tcl): it splits violations by the names of the routed nets
and stops on a report it cannot read."""
import shutil
import subprocess
from pathlib import Path

import pytest

PROCS = Path(__file__).resolve().parent.parent / "flow" / "drc_report.tcl"

REPORT = """violation type: Metal Spacing
\tsrcs: net:clknet_0_clk inst:clkbuf_2_1__f_clk
\tbbox = (2.8480, 4.9050) - (2.8620, 4.9230) on Layer M1
violation type: Short
\tsrcs: net:u_a/gen_slot\\[5\\].value\\[2\\] net:eco_hold_net_3
\tbbox = (5.8720, 5.1750) - (5.8860, 5.1930) on Layer M2
violation type: Lef58EolKeepOut
\tsrcs: net:net124
\tbbox = (3.9600, 1.5170) - (3.9780, 1.5250) on Layer M3
"""


def run(tmp_path, report, names):
    (tmp_path / "drc.rpt").write_text(report)
    driver = tmp_path / "driver.tcl"
    keys = " ".join(f"{{{name}}} 1" for name in names)
    driver.write_text(f"""source {PROCS}
if {{ [catch {{
  lassign [split_violations [read_violations {tmp_path / 'drc.rpt'}] [dict create {keys}]] ours others
  puts "ours [llength $ours] others $others"
  foreach line $ours {{ puts "line $line" }}
}} message] }} {{
  puts "error $message"
}}
""")
    openroad = shutil.which("openroad")
    if openroad is None:
        pytest.fail("openroad is not on the PATH")
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(driver)],
                            capture_output=True, text=True, timeout=120)
    return result.stdout


def test_split_by_routed_names(tmp_path):
    out = run(tmp_path, REPORT, ["net:eco_hold_net_3"])
    assert "ours 1 others 2" in out
    assert "line Short on M2: net:u_a/gen_slot\\[5\\].value\\[2\\] net:eco_hold_net_3" in out


def test_escaped_names_match(tmp_path):
    out = run(tmp_path, REPORT, ["net:u_a/gen_slot\\[5\\].value\\[2\\]", "inst:clkbuf_2_1__f_clk"])
    assert "ours 2 others 1" in out


def test_unparsed_line_stops(tmp_path):
    out = run(tmp_path, REPORT + "something else\n", [])
    assert "error eco_route: unparsed line" in out


def test_bbox_out_of_order_stops(tmp_path):
    out = run(tmp_path, REPORT.replace("\tsrcs: net:net124\n", ""), [])
    assert "error eco_route: line of" in out and "out of order" in out


def test_truncated_report_stops(tmp_path):
    out = run(tmp_path, REPORT + "violation type: Short\n", [])
    assert "ends inside a violation" in out


def test_missing_report_stops(tmp_path):
    (tmp_path / "driver.tcl").write_text(f"source {PROCS}\nif {{ [catch {{ read_violations {tmp_path / 'none.rpt'} }} m] }} {{ puts \"error $m\" }}\n")
    result = subprocess.run([shutil.which("openroad"), "-no_init", "-no_splash", "-exit",
                             str(tmp_path / "driver.tcl")], capture_output=True, text=True, timeout=120)
    assert "wrote no report" in result.stdout
