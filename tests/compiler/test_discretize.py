# Discretization tests

import math

import numpy as np
import pytest
from conftest import compile_text

from hilc.discretize import zero_order_hold

RC = """RC charge
V1 in 0 dc 10
R1 in out 1k
C1 out 0 1u
.end
"""

RL = """RL with a series source
V1 in 0 dc 5
R1 in a 2
L1 a 0 1m
.end
"""


def check_first_order(Ad, Bd, tau, gain, step=1e-6):
    decay = math.exp(-step / tau)
    if abs(Ad[0, 0] - decay) > 1e-12 or abs(Bd[0, 0] - gain * (1 - decay)) > 1e-12:
        raise AssertionError(f"Ad {Ad[0, 0]!r} Bd {Bd[0, 0]!r}, expected {decay!r} and {gain * (1 - decay)!r}")


def test_rc_matches_the_analytic_step():
    print("RC: x(k+1) = exp(-h/RC) x + (1 - exp(-h/RC)) V")
    partition = compile_text(RC).partitions["A"]
    check_first_order(partition.Ad, partition.Bd, 1e-3, 1.0)


def test_rl_matches_the_analytic_step():
    print("RL: i(k+1) = exp(-hR/L) i + (1 - exp(-hR/L)) V/R")
    partition = compile_text(RL).partitions["A"]
    check_first_order(partition.Ad, partition.Bd, 0.5e-3, 0.5)


def test_check_rejects_forward_euler():
    print("negative: forward Euler is not the exact step")
    tau = 1e-3
    with pytest.raises(AssertionError):
        check_first_order(np.array([[1 - 1e-6 / tau]]), np.array([[1e-6 / tau]]), tau, 1.0)


def test_oscillator_is_a_rotation():
    print("undamped pair: Ad is a rotation by omega h")
    omega = 2 * math.pi * 50
    Ad, Bd = zero_order_hold(np.array([[0.0, -omega], [omega, 0.0]]), np.zeros((2, 1)))
    angle = omega * 1e-6
    expected = np.array([[math.cos(angle), -math.sin(angle)], [math.sin(angle), math.cos(angle)]])
    assert np.abs(Ad - expected).max() < 1e-14


def test_state_and_output_rows_use_the_delta_and_end_of_step_forms():
    print("state rows hold Ad - I, output rows C Ad and C Bd")
    text = RC.replace(".end", ".output vout v(out)\n.output vin v(in)\n.end")
    partition = compile_text(text).partitions["A"]
    decay = math.exp(-1.0)
    assert partition.state_rows[0, 0] == pytest.approx(partition.Ad[0, 0] - 1)
    assert partition.output_rows[0, 0] == pytest.approx(partition.Ad[0, 0])
    assert partition.output_rows[0, 1] == pytest.approx(partition.Bd[0, 0])
    # v(in) is the source itself, a direct term
    assert partition.output_rows[1, 1] == pytest.approx(1.0)
    assert partition.output_rows[1, 0] == pytest.approx(0.0)
    assert 0 < decay < 1
