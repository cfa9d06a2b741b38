import pytest

from simulate import BUILD, absent_mark, build, rtl, simulate

UNIT_SOURCES = rtl("ctrl/regbus.v")
SOURCES = UNIT_SOURCES + rtl("ctrl/weight_check.v", "ctrl/core_regs.v", "core/arm_control.v", "common/handshake.v",
                             "common/sync_bits.v", "common/reset_sync.v", "common/reset_copy.v")


@pytest.mark.parametrize("scenario", ["eth_copies", "core_entry", "core_release"])
@pytest.mark.parametrize("unit", [pytest.param("regbus", marks=absent_mark(UNIT_SOURCES))])
def test_regbus(unit, scenario):
    command = build(unit, "tb_regbus", SOURCES)
    simulate(command, BUILD / unit / scenario, [f"scenario={scenario}"])
