import pytest

from correlator_vectors import CorrelatorCase, RestartCase
from simulate import BUILD, absent_mark, build, rtl, simulate

SOURCES = rtl("corr/correlator.v", "corr/own_store.v", "corr/fanout.v", "corr/corr_cell.v")


# Icarus needs about 90 s for one position, so the correlator runs in Verilator.
@pytest.mark.parametrize("position", [0, 3, 6])
@pytest.mark.parametrize("unit", [pytest.param("correlator", marks=absent_mark(SOURCES))])
def test_correlator(unit, position):
    workdir = BUILD / unit / f"position_{position}"
    workdir.mkdir(parents=True, exist_ok=True)
    CorrelatorCase(position, str(workdir / "correlator.vec")).run()
    command = build(unit, "tb_correlator", SOURCES, simulator="verilator")
    simulate(command, workdir, [f"vectors={workdir / 'correlator.vec'}"])


# Entries on W lines carry the restart flag of their block.
@pytest.mark.parametrize("unit", [pytest.param("correlator", marks=absent_mark(SOURCES))])
def test_correlator_restart(unit):
    workdir = BUILD / unit / "restart"
    workdir.mkdir(parents=True, exist_ok=True)
    RestartCase(3, str(workdir / "correlator.vec")).run()
    command = build(unit, "tb_correlator", SOURCES, simulator="verilator")
    simulate(command, workdir, [f"vectors={workdir / 'correlator.vec'}"])
