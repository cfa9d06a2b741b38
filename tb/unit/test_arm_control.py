import pytest

from simulate import BUILD, absent_mark, build, rtl, simulate

SOURCES = rtl("core/arm_control.v")


@pytest.mark.parametrize("unit", [pytest.param("arm_control", marks=absent_mark(SOURCES))])
def test_arm_control(unit):
    command = build(unit, "tb_arm_control", SOURCES)
    simulate(command, BUILD / unit / "hold")
