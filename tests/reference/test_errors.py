import pathlib
import subprocess
import sys

import pytest

import hilref

ROOT = pathlib.Path(__file__).resolve().parents[2]

GOOD = """good circuit
V1 in 0 dc 10
L1 in sw 1m ic=0.5
X1 halfbridge sw top 0 gates=0,1
C1 top 0 100u
R1 top 0 10
.output vtop v(top) fs=50
.fullscale vtop 60
.fullscale L1 5
.end
"""

# each entry replaces one line of the good circuit and names the expected message
BAD = {
    "unknown_element": ("R1 top 0 10", "Q1 top 0 10", "unknown element 'Q1'"),
    "bad_number": ("R1 top 0 10", "R1 top 0 1x0", "'1x0' is not a number"),
    "negative_value": ("R1 top 0 10", "R1 top 0 -10", "R1 must have a positive value"),
    "missing_value": ("R1 top 0 10", "R1 top 0", "R1 needs two nodes and a value"),
    "unknown_directive": (".end", ".tran 1u 1m", "unknown directive '.tran'"),
    "gate_out_of_range": ("gates=0,1", "gates=0,32", "gate '32' is not a number from 0 to 31"),
    "unknown_leg": ("halfbridge sw", "fullbridge sw", "unknown leg kind 'fullbridge'"),
    "capacitor_loop": ("R1 top 0 10", "C2 in 0 1u", "closes a loop of capacitors and voltage sources"),
    "inductor_cut_set": ("R1 top 0 10", "R1 top 0 10\nL2 top far 1m\nI1 far 0 dc 1",
                         "form a cut set of inductors and current sources"),
    "leg_without_inductor": ("L1 in sw 1m ic=0.5", "R2 in sw 1", "must be the current of exactly one inductor"),
    "output_unknown_node": (".output vtop v(top)", ".output vtop v(nowhere)", "unknown node 'nowhere'"),
    "duplicate_name": ("R1 top 0 10", "R1 top 0 10\nR1 in 0 5", "'R1' is defined twice"),
    "partition_unknown": (".end", ".partition A R9\n.end", "unknown element 'R9'"),
    "fullscale_unknown": (".end", ".fullscale L9 20\n.end", "unknown state or output 'L9'"),
    "dangling_continuation": ("V1 in 0 dc 10", "+ V1 in 0 dc 10", "continuation without a line"),
}


def test_good_circuit_parses():
    circuit = hilref.parse_netlist(GOOD, "good.cir")
    assert sorted(circuit.elements) == ["C1", "L1", "R1", "V1"]
    assert circuit.legs["X1"].gates == [0, 1]


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_netlist_fails_clearly(case):
    old, new, message = BAD[case]
    assert old in GOOD
    text = GOOD.replace(old, new, 1)
    with pytest.raises(hilref.NetlistError) as failure:
        hilref.parse_netlist(text, "bad.cir")
    print(f"{case}: {failure.value}")
    assert message in str(failure.value)
    assert str(failure.value).startswith("bad.cir")


def test_bad_stimulus_fails_clearly():
    for text, message in (("0 00000000\n", "first line must be"),
                          ("# aventurine stimulus 1\n10 1\n10 0\n", "does not increase"),
                          ("# aventurine stimulus 1\n10 zz\n", "cannot read")):
        with pytest.raises(hilref.StimulusError) as failure:
            hilref.parse_stimulus(text, "bad.stim")
        print(failure.value)
        assert message in str(failure.value)


def test_command_line_reports_bad_netlist(tmp_path):
    netlist = tmp_path / "bad.cir"
    netlist.write_text(GOOD.replace("R1 top 0 10", "Q1 top 0 10"))
    stimulus = tmp_path / "none.stim"
    stimulus.write_text("# aventurine stimulus 1\n0 00000000\n")
    trace = tmp_path / "trace.csv"
    result = subprocess.run([sys.executable, "-m", "hilref", str(netlist), str(stimulus), "--steps", "10",
                             "--trace", str(trace)], capture_output=True, text=True,
                            env={"PYTHONPATH": str(ROOT / "reference")})
    print(result.stderr)
    assert result.returncode == 1
    assert "unknown element 'Q1'" in result.stderr


def test_command_line_runs_good_netlist(tmp_path):
    netlist = tmp_path / "good.cir"
    netlist.write_text(GOOD)
    stimulus = tmp_path / "gates.stim"
    stimulus.write_text("# aventurine stimulus 1\n0 00000001\n300 00000000\n450 00000002\n")
    trace = tmp_path / "trace.csv"
    result = subprocess.run([sys.executable, "-m", "hilref", str(netlist), str(stimulus), "--steps", "10",
                             "--trace", str(trace)], capture_output=True, text=True,
                            env={"PYTHONPATH": str(ROOT / "reference")})
    print(result.stdout)
    assert result.returncode == 0
    lines = trace.read_text().splitlines()
    assert lines[0] == "step,time,L1,C1,vtop"
    assert len(lines) == 11
