import pytest

from simulate import BUILD, SIM_MODELS, absent_mark, build, rtl, simulate

UNIT_SOURCES = rtl("core/grid_codes.v")
SOURCES = UNIT_SOURCES + rtl("common/ebr_ram.v") + [SIM_MODELS / "dp16kd.v"]


@pytest.mark.parametrize("unit", [pytest.param("grid_codes", marks=absent_mark(UNIT_SOURCES))])
def test_grid_codes(unit):
    command = build(unit, "tb_grid_codes", SOURCES)
    simulate(command, BUILD / unit / "codes")
