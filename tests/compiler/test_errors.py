# Bad-input tests

import pytest

from hilc.__main__ import main

BASE = """Boost
V1 in 0 dc 48
L1 in sw 1m
X1 boost sw out 0 gate=0
C1 out 0 100u
R1 out 0 20
.pwm gate=0 carrier=10k duty=0.5
.end
"""


def replace(old, new):
    assert old in BASE
    return BASE.replace(old, new)


def legs(count, kind="diode"):
    lines = ["Many legs", "V1 p 0 dc 100"]
    for k in range(count):
        lines += [f"X{k} diode o{k} p 0", f"L{k} o{k} s{k} 1m", f"R{k} s{k} 0 10"]
    return "\n".join(lines + [".end"]) + "\n"


def states(count):
    lines = ["Many states", "V1 a0 0 dc 1"]
    for k in range(count):
        lines += [f"R{k} a{k} a{k + 1} 1", f"C{k} a{k + 1} 0 1u"]
    return "\n".join(lines + [".end"]) + "\n"


def sources(count):
    lines = ["Many sources"] + [f"V{k} a{k} 0 dc {k + 1}\nR{k} a{k} b 10" for k in range(count)]
    return "\n".join(lines + ["C1 b 0 1u", ".end"]) + "\n"


def outputs(count):
    return BASE.replace(".end", "".join(f".output y{k} v(out)\n" for k in range(count)) + ".end")


SPLIT = """Split
V1 in 0 dc 10
R1 in a 1
C1 a 0 1u
R2 a b 1
C2 b 0 1u
.partition A V1 R1 C1
.partition B R2 C2
{couple}
.end
"""

CASES = {
    "bad value": (replace("L1 in sw 1m", "L1 in sw 1x"), 3, "bad value '1x'"),
    "unknown element": (replace("R1 out 0 20", "Q1 out 0 20"), 6, "unknown element 'Q1'"),
    "unknown directive": (replace(".end", ".tran 1u 1m\n.end"), 8, "unknown directive"),
    "missing end": (replace(".end\n", ""), None, "missing .end"),
    "gate range": (replace("gate=0 carrier", "gate=40 carrier"), 7, "out of range"),
    "field count": (replace("R1 out 0 20", "R1 out 0"), 6, "expected"),
    "duplicate": (replace("R1 out 0 20", "R1 out 0 20\nR1 out 0 30"), 7, "defined twice"),
    "no partition": (replace(".pwm", ".partition A V1 L1 X1 C1\n.pwm"), 6, "in no partition"),
    "couple non-state": (SPLIT.format(couple=".couple R2"), 9, "not a state"),
    "couple unused": (SPLIT.replace("R2 a b 1", "R2 c b 1").replace("C2 b 0 1u", "C2 b c 1u").format(couple=".couple C1"), 9, "touches no node"),
    "shared node": (SPLIT.format(couple=""), 2, "node 0 is used by both partitions"),
    "leg output": (replace("R1 out 0 20", "R1 out 0 20\nR2 sw 0 5"), 4, "exactly one inductor"),
    "voltage loop": (replace("R1 out 0 20", "R1 out 0 20\nV2 out 0 dc 10"), 7, "loop of capacitors and voltage sources through C1, V2;"),
    "cut set": ("Cut\nI1 a 0 dc 1\nL1 a b 1m\nR1 b c 1\nC1 c b 1u\n.end\n", 2, "cut set"),
    "rails": (replace("C1 out 0 100u", "C1 out 0 100u\nL2 out p2 1m\nR3 p2 0 5").replace("boost sw out 0", "boost sw p2 0"), 4, "not tied"),
    "states": (states(17), None, "17 states"),
    "legs": (legs(13), 39, "13 legs"),
    "inputs": (sources(9), None, "9 external inputs, 8 are available (--inputs 12"),
    "outputs": (outputs(13), None, "13 output rows"),
    "gate reuse": (replace("R1 out 0 20", "R1 out 0 20\nL2 in sw2 1m\nX2 boost sw2 out 0 gate=0"), 8, "already used"),
    "fullscale name": (replace(".end", ".fullscale L9 10\n.end"), 8, "no state named L9"),
    "initial condition": (replace("L1 in sw 1m", "L1 in sw 1m ic=2"), 3, "initial condition"),
    "source type": (replace("V1 in 0 dc 48", "V1 in 0 pulse 0 48"), 2, "unsupported source type"),
    "pwm": (replace("duty=0.5", "duty=0.5 sine=0.5,50,0"), 7, "exactly one of duty= and sine="),
    "title": ("\nV1 a 0 dc 1\n.end\n", 1, "title"),
    "output node": (replace(".end", ".output y v(nowhere)\n.end"), 8, "no node nowhere"),
    "machines": ("Two machines\nM1 a b c induction rs=1 rr=1 ls=0.2 lr=0.2 lm=0.19 poles=4 j=0.1 kf=0 tload=0\n"
                 "M2 d e f induction rs=1 rr=1 ls=0.2 lr=0.2 lm=0.19 poles=4 j=0.1 kf=0 tload=0\n.end\n", 3, "only one machine"),
    "overflow": (replace(".end", ".output y v(in) fs=1\n.end"), None, "does not fit an 18-bit mantissa"),
}


@pytest.mark.parametrize("name", sorted(CASES))
def test_bad_input_fails_clearly(name, tmp_path, capsys):
    text, line, fragment = CASES[name]
    path = tmp_path / "case.cir"
    path.write_text(text)
    out = tmp_path / "out"
    print(f"bad input: {name}")
    code = main([str(path), "-o", str(out), "--duration", "200u"])
    error = capsys.readouterr().err
    assert code == 1
    prefix = f"{path}:{line}: error: " if line else f"{path}"
    assert error.startswith(prefix), error
    assert fragment in error, error
    assert not out.exists() or not any(out.iterdir()), "files written on error"


def test_twelve_inputs_are_accepted_when_asked(tmp_path, capsys):
    path = tmp_path / "case.cir"
    path.write_text(sources(9))
    assert main([str(path), "-o", str(tmp_path / "out"), "--duration", "200u", "--inputs", "12"]) == 0


def test_good_input_writes_three_files(tmp_path, capsys):
    path = tmp_path / "case.cir"
    path.write_text(BASE)
    assert main([str(path), "-o", str(tmp_path / "out"), "--duration", "200u"]) == 0
    assert sorted(p.name for p in (tmp_path / "out").iterdir()) == ["case.img", "case.meta.json", "case.stim"]
