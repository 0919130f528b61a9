# ----------------------------------------------------------------------------
# test_flat_spef.py: the SPEF stitcher on a two-level toy design
# ----------------------------------------------------------------------------
#
# The top's net n_out runs from partition pin u_p/y to u_load/A; inside the
# partition, port y is driven by sub/inv. The stitched SPEF must hold one
# net with both halves joined at one node, the partition's names under its
# instance path with their dividers escaped, and coupling as ground
# capacitance. A partition that the top does not hold, and a partition
# SPEF in other units, must fail.

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "scripts" / "flat_spef.py"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "0"
*VENDOR "toy"
*PROGRAM "toy"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 {cap_unit}
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""

TOP = HEADER.format(design="top", cap_unit="PF") + """
*NAME_MAP
*1 n_out
*2 u_p
*3 u_load
*4 n_other

*PORTS
a I

*D_NET *1 0.003
*CONN
*I *2:y O *D part
*I *3:A I *D INVx1
*CAP
1 *2:y 0.001
2 *1:1 0.001
3 *3:A *4:2 0.001
*RES
1 *2:y *1:1 10
2 *1:1 *3:A 20
*END

*D_NET *4 0.001
*CONN
*P a I
*I *3:B I *D INVx1
*CAP
1 a 0.0005
2 *4:2 0.0005
*RES
1 a *4:2 1
2 *4:2 *3:B 1
*END
"""

PART = HEADER.format(design="part", cap_unit="{unit}") + """
*NAME_MAP
*1 y
*2 sub/inv
*3 n_in

*PORTS
y O

*D_NET *1 0.002
*CONN
*P y O
*I *2:Y O *D INVx1
*CAP
1 y 0.001
2 *2:Y 0.0005
3 *1:1 *3:4 0.0005
*RES
1 *2:Y *1:1 5
2 *1:1 y 6
*END

*D_NET *3 0.001
*CONN
*I *2:A I *D INVx1
*CAP
1 *2:A 0.001
*RES
*END
"""


def run(tmp_path, instance="u_p", unit="PF"):
    top = tmp_path / "top.spef"
    part = tmp_path / "part.spef"
    out = tmp_path / "flat.spef"
    top.write_text(TOP)
    part.write_text(PART.replace("{unit}", unit))
    result = subprocess.run([sys.executable, str(SCRIPT), str(top), str(part), "part",
                             str(out), instance], capture_output=True, text=True)
    return result, out


def nets(text):
    found = {}
    for block in text.split("*D_NET ")[1:]:
        name = block.split()[0]
        found[name] = block
    return found


def test_crossing_net_is_one_net(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "1 stitched" in result.stdout
    text = out.read_text()
    assert '*PROGRAM "flat_spef.py"' in text
    found = nets(text)
    assert set(found) == {"n_out", "n_other", "u_p/n_in"}
    stitched = found["n_out"]
    assert stitched.split()[1] == "0.005"
    assert "*I u_p/sub\\/inv:Y O *D INVx1" in stitched
    assert "*I u_load:A I" in stitched
    assert "u_p:y" not in stitched and "*P" not in stitched
    # Both halves meet at one junction node, on two resistors
    junctions = [word for word in stitched.split() if word.startswith("n_out:9")]
    assert len(set(junctions)) == 1 and len(junctions) == 4
    # Coupling is ground capacitance on the net's own node
    assert "*4:2" not in stitched and "n_other" not in stitched
    assert "u_load:A 0.001" in stitched
    assert found["u_p/n_in"].count("u_p/sub\\/inv:A") == 2


def test_missing_partition_fails(tmp_path):
    result, _ = run(tmp_path, instance="u_nowhere")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_other_units_fail(tmp_path):
    result, _ = run(tmp_path, unit="FF")
    assert result.returncode == 1
    assert "units differ" in result.stdout
