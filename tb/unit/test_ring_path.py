import pytest

from ring_vectors import RingCase
from simulate import BUILD, SIM_MODELS, absent_mark, build, rtl, simulate

UNIT_SOURCES = rtl("ring/ring_deframer.v", "ring/ring_composer.v", "ring/ring_tx.v")
SOURCES = UNIT_SOURCES + rtl("bf/partial_delay.v", "common/crc32.v", "common/async_fifo.v", "common/sync_bits.v")
SOURCES += rtl("common/ebr_ram.v") + [SIM_MODELS / "oddrx2f.v", SIM_MODELS / "dp16kd.v"]


# Real seconds cross one second boundary of 195,313 blocks. Short seconds of
# 41 and 40 blocks bring rejoins and wrapped groups across boundaries.
@pytest.mark.parametrize("position, seconds", [(3, "real"), (0, "real"), (3, "short"), (7, "short")])
@pytest.mark.parametrize("unit", [pytest.param("ring_path", marks=absent_mark(UNIT_SOURCES))])
def test_ring_path(unit, position, seconds):
    workdir = BUILD / unit / f"position_{position}_{seconds}"
    workdir.mkdir(parents=True, exist_ok=True)
    RingCase(position, str(workdir), real_seconds=seconds == "real").run()
    parameters = () if seconds == "real" else ("SECOND_BLOCKS_EVEN=41", "SECOND_BLOCKS_ODD=40")
    command = build(unit, "tb_ring_path", SOURCES, parameters=parameters)
    simulate(command, workdir, [f"dir={workdir}"])
