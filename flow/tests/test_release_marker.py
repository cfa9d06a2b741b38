"""A release seed that misses timing leaves no marker, even where an earlier run left one."""
import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# nextpnr that fails as a timing miss does, writing only its log
FAILING_PNR = """#!/bin/sh
log=""
while [ $# -gt 0 ]; do
    [ "$1" = "--log" ] && log=$2
    shift
done
echo "ERROR: Max frequency for clock '$core_clk': 90.00 MHz (FAIL at 100.00 MHz)" > "$log"
exit 1
"""


def test_failed_seed_removes_stale_marker(tmp_path):
    tools = tmp_path / "tools"
    tools.mkdir()
    fake = tools / "nextpnr-ecp5"
    fake.write_text(FAILING_PNR)
    fake.chmod(0o755)

    top = tmp_path / "build" / "top"
    top.mkdir(parents=True)
    (top / "bf_top.json").write_text("{}\n")
    marker = top / "pnr_s8_seed3.checked"
    marker.touch()

    environment = dict(os.environ, PATH=f"{tools}:{os.environ['PATH']}")
    result = subprocess.run(["make", "-C", str(ROOT), f"BUILD={tmp_path / 'build'}", "TOP_SPEED=8",
                             "-o", str(top / "bf_top.json"), "release-seed-3"],
                            capture_output=True, text=True, timeout=300, env=environment)
    output = result.stdout[-3000:] + result.stderr[-3000:]
    assert result.returncode != 0, output
    assert "90.00 MHz" in (top / "pnr_s8_seed3.log").read_text(), output
    assert not marker.exists(), "a seed that missed timing kept the marker of an earlier run\n" + output
