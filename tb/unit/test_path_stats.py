import pytest

from path_stats_vectors import SCENARIOS, PathStatsCase
from simulate import BUILD, build, rtl, simulate

SOURCES = rtl("stats/path_stats.v")
SHORT_SCENARIOS = [scenario for scenario in SCENARIOS if scenario != "limits"]


def prepare(scenario):
    workdir = BUILD / "path_stats" / scenario
    workdir.mkdir(parents=True, exist_ok=True)
    vectors = workdir / "path_stats.vec"
    PathStatsCase(scenario, str(vectors)).run()
    return workdir, vectors


@pytest.mark.parametrize("scenario", SHORT_SCENARIOS)
def test_path_stats(scenario):
    workdir, vectors = prepare(scenario)
    command = build("path_stats", "tb_path_stats", SOURCES)
    simulate(command, workdir, [f"vectors={vectors}"])


# The longest second, 195,313 blocks of 384 issue cycles, takes 75 million
# core cycles, so it runs in Verilator.
def test_path_stats_limits():
    workdir, vectors = prepare("limits")
    command = build("path_stats", "tb_path_stats", SOURCES, simulator="verilator")
    simulate(command, workdir, [f"vectors={vectors}"], timeout=240)
