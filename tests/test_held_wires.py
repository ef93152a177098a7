"""The routing ECO's check of held wires passes on equal wires and fails on
a changed, missing or unreadable one (scripts/held_wires.py)."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "held_wires.py"

BEFORE = """a 5 15 288 08d08f3af502a5eb8c3b33bc9f519215
b 14 37 599 670147701945c69305e4eefe2eafe8a0
c unrouted
d unrouted
"""
AFTER = """a 5 15 288 08d08f3af502a5eb8c3b33bc9f519215
b 14 37 599 670147701945c69305e4eefe2eafe8a0
c 13 39 100 dac16a3f49cd17a8327bf505074adb2f
d unrouted
"""


def run(tmp_path, before, after, released=None, rerouting=False):
    (tmp_path / "before.txt").write_text(before)
    (tmp_path / "after.txt").write_text(after)
    command = [sys.executable, str(SCRIPT), "--before", str(tmp_path / "before.txt"),
               "--after", str(tmp_path / "after.txt")]
    if released is not None:
        (tmp_path / "released.txt").write_text(released)
        command += ["--released", str(tmp_path / "released.txt")]
    if rerouting:
        command.append("--rerouting-allowed")
    return subprocess.run(command, capture_output=True, text=True)


def test_equal_held_wires_pass(tmp_path):
    result = run(tmp_path, BEFORE, AFTER)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 held nets unchanged, 1 nets routed, 0 released" in result.stdout


def test_changed_held_wire_fails(tmp_path):
    result = run(tmp_path, BEFORE, AFTER.replace("599 670147701945", "598 670147701945"))
    assert result.returncode == 1
    assert "held net b changed" in result.stdout


def test_held_wire_removed_fails(tmp_path):
    result = run(tmp_path, BEFORE, AFTER.replace("b 14 37 599 670147701945c69305e4eefe2eafe8a0", "b unrouted"))
    assert result.returncode == 1


def test_missing_net_fails(tmp_path):
    result = run(tmp_path, BEFORE, "".join(AFTER.splitlines(keepends=True)[:3]))
    assert result.returncode == 1
    assert "net d is only in the input" in result.stdout


def test_unreadable_line_fails(tmp_path):
    result = run(tmp_path, BEFORE, AFTER + "garbage line x\n")
    assert result.returncode == 1
    assert "not understood" in result.stderr


def test_empty_file_fails(tmp_path):
    result = run(tmp_path, BEFORE, "")
    assert result.returncode == 1


def test_released_net_may_change(tmp_path):
    result = run(tmp_path, BEFORE, AFTER.replace("599 670147701945", "598 670147701945"), "b\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 held nets unchanged, 1 nets routed, 1 released" in result.stdout


def test_released_net_left_unrouted_fails(tmp_path):
    result = run(tmp_path, BEFORE, AFTER.replace("b 14 37 599 670147701945c69305e4eefe2eafe8a0", "b unrouted"), "b\n")
    assert result.returncode == 1
    assert "released net b is not routed in the result" in result.stdout


def test_released_net_not_routed_before_fails(tmp_path):
    result = run(tmp_path, BEFORE, AFTER, "d\n")
    assert result.returncode == 1
    assert "released net d is not routed in the input" in result.stdout


def test_unreadable_released_list_fails(tmp_path):
    result = run(tmp_path, BEFORE, AFTER, "b c\n")
    assert result.returncode == 1
    assert "not understood" in result.stderr


def test_rerouted_net_counted_with_rerouting_allowed(tmp_path):
    result = run(tmp_path, BEFORE, AFTER.replace("599 670147701945", "598 670147701945"), rerouting=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 routed nets unchanged, 1 rerouted by the router, 1 nets routed" in result.stdout


def test_net_left_unrouted_fails_with_rerouting_allowed(tmp_path):
    result = run(tmp_path, BEFORE, AFTER.replace("b 14 37 599 670147701945c69305e4eefe2eafe8a0", "b unrouted"),
                 rerouting=True)
    assert result.returncode == 1
    assert "net b is routed in the input and unrouted in the result" in result.stdout


def test_missing_net_fails_with_rerouting_allowed(tmp_path):
    result = run(tmp_path, BEFORE, "".join(AFTER.splitlines(keepends=True)[:3]), rerouting=True)
    assert result.returncode == 1
