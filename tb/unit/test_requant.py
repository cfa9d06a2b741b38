import numpy as np
import pytest

from bfmodel.arith import requantize_fine
from requant_vectors import MANTISSAS, SUM_LIMIT, RequantCase, beamlet, boundary_sums, random_sums
from simulate import BUILD, absent_mark, build, rtl, simulate

SOURCES = rtl("eth/requant.v")


@pytest.mark.parametrize("unit", [pytest.param("requant", marks=absent_mark(SOURCES))])
def test_requant(unit):
    workdir = BUILD / unit / "codes"
    workdir.mkdir(parents=True, exist_ok=True)
    vectors = workdir / "requant.vec"
    RequantCase(str(vectors)).run()
    command = build(unit, "tb_requant", SOURCES)
    simulate(command, workdir, [f"vectors={vectors}"])


# The testbench reference is written from the formula alone, so it is held
# against the model's requantizer on the same sums.
def test_reference_matches_model():
    rng = np.random.default_rng(5)
    compared = 0
    for shift in range(16):
        for exponent in range(16):
            for mantissa in MANTISSAS + (int(rng.integers(128, 256)),):
                sums = boundary_sums(exponent, mantissa, shift) + random_sums(rng, 8)
                sums += [int(v) for v in rng.integers(-SUM_LIMIT, SUM_LIMIT + 1, 4)]
                model_i, _, _ = requantize_fine(sums, sums, shift, exponent, mantissa)
                ours = [beamlet(total, exponent, mantissa, shift) for total in sums]
                assert list(model_i) == ours, (shift, exponent, mantissa)
                compared += len(sums)
    assert compared > 0
