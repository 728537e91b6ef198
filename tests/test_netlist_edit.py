import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "netlist_edit.py"

BASE = """module top (clk, a, b, scan_out, y);
 input clk;
 input a;
 input b;
 output scan_out;
 output y;
 wire n1;
 wire q1;
 wire q2;
 AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
 DFFHQNx1_ASAP7_75t_R \\u_unit.flag[0]$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1));
 DFFHQNx1_ASAP7_75t_R \\u_unit.flag[1]$_DFF_P_  (.CLK(clk), .D(q1), .QN(q2));
 TIELOx1_ASAP7_75t_R \\u_unit.flag[0]$_DFF_P__7  (.L(scan_out));
 BUFx2_ASAP7_75t_R _2_ (.A(q2), .Y(y));
endmodule
"""

NEW = BASE.replace(" BUFx2", " DFFHQNx1_ASAP7_75t_R \\u_unit.extra$_DFF_P_  (.CLK(clk), .D(a), .QN(q3));\n BUFx2")

CLONED = BASE.replace(" BUFx2", " DFFHQNx1_ASAP7_75t_R \\u_unit.flag[0]$_DFF_P__9  (.CLK(clk), .D(n1), .QN(q4));\n BUFx2")


def run(tmp_path, base, candidate, points, *extra):
    (tmp_path / "base.v").write_text(base)
    (tmp_path / "candidate.v").write_text(candidate)
    (tmp_path / "points.txt").write_text("\n".join(points) + "\n")
    return subprocess.run([sys.executable, str(SCRIPT), "cut", "--points", str(tmp_path / "points.txt"),
                           "--base", str(tmp_path / "base.v"), "--candidate", str(tmp_path / "candidate.v"),
                           "--base-out", str(tmp_path / "base_cut.v"), "--candidate-out", str(tmp_path / "eco_cut.v"),
                           *extra], capture_output=True, text=True)


def test_cut_in_both(tmp_path):
    result = run(tmp_path, BASE, BASE, ["u_unit.flag[0]"], "--remove-output", "scan_out")
    assert result.returncode == 0, result.stderr
    for name in ("base_cut.v", "eco_cut.v"):
        text = (tmp_path / name).read_text()
        assert ".D(\\u_unit.flag[0] )" in text
        assert " input \\u_unit.flag[0] ;" in text
        assert "wire scan_out;" in text and "scan_out," not in text
        assert ".D(q1)" in text


def test_new_register_taken_out(tmp_path):
    result = run(tmp_path, BASE, NEW, ["u_unit.extra"])
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "eco_cut.v").read_text()
    assert "u_unit.extra$_DFF_P_" not in text
    assert "assign q3 = ~\\u_unit.extra ;" in text
    assert " input \\u_unit.extra ;" in (tmp_path / "base_cut.v").read_text()


@pytest.mark.parametrize("base, candidate, points, message", [
    (BASE, BASE, ["u_unit.missing"], "missing from both"),
    (NEW, BASE, ["u_unit.extra"], "missing from"),
    (BASE, CLONED, ["u_unit.flag[0]"], "ambiguous"),
    (BASE, BASE, ["u_unit.flag"], "missing from both"),
    (BASE, BASE, ["u_unit.flag[0]", "u_unit.flag[0]"], "listed twice"),
])
def test_fails_loudly(tmp_path, base, candidate, points, message):
    result = run(tmp_path, base, candidate, points)
    assert result.returncode == 1
    assert message in result.stderr
