# Quantization tests

import numpy as np
import pytest

from hilc import quantize
from hilc.errors import CompileError


def test_shift_is_the_largest_that_fits():
    print("shift selection at the 18-bit boundary")
    assert quantize.choose_shift(np.array([7.99])) == 0
    assert quantize.choose_shift(np.array([1.0])) == 2
    assert quantize.choose_shift(np.array([0.99999])) == 3
    assert quantize.choose_shift(np.array([-1.0])) == 3
    assert quantize.choose_shift(np.array([1e-6])) == 15
    assert quantize.choose_shift(np.zeros(3)) == 0
    assert quantize.choose_shift(np.array([8.0])) is None


def test_mantissas_round_to_nearest_half_up():
    print("rounding half up, as the hardware does")
    assert quantize.round_half_up([0.5, 1.5, -0.5, -1.5, 2.49]).tolist() == [1, 2, 0, -1, 2]


def test_row_error_is_reported():
    print("per-row relative rounding error")
    row = np.array([0.5, 1e-3, 3.3e-5])
    result = quantize.quantize_row(row)
    scale = 2.0 ** (14 + result["shift"])
    assert np.all(np.abs(result["mantissas"]) <= 131071)
    assert result["mantissa_error_max"] == pytest.approx(np.max(np.abs(result["mantissas"] / scale - row) / row))


def test_overflow_names_the_row():
    print("negative: a coefficient of 9 full scales cannot be stored")
    with pytest.raises(CompileError, match="row vout"):
        quantize.quantize_rows(np.array([[9.0]]), [1.0], [1.0], ["vout"], "case.cir", "output")


def test_signal_values_clamp():
    assert quantize.signal_value(1.0, 2.0) == 65536
    assert quantize.signal_value(5.0, 2.0) == 131071
    assert quantize.signal_value(-5.0, 2.0) == -131072
