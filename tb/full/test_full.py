import copy

import pytest

import run_full


def record(length=195_313, second=22):
    counts = run_full.stated(200, length)
    counts = dict(counts, products=[counts["products"], 0], valid_products=[counts["valid_products"], 0])
    return {"name": "even", "mode": 200, "second": second, "length": length, "whole": True, "passed": 10,
            "failed": 0, "seconds": {str(second): counts}}


def test_stated_counts_pass():
    assert run_full.judge(record()) == []


@pytest.mark.parametrize("key, change", [
    ("fb_frames", lambda v: [v[0], v[1] - 1]),
    ("ring_frames", lambda v: v + 1),
    ("packets", lambda v: [v[0] - 1, v[1]]),
    ("payload_bytes", lambda v: [v[0], v[1] - 384]),
    ("products", lambda v: [v[0] - 12, 12]),
    ("subband_blocks", lambda v: v - 1),
    ("beamlet_blocks", lambda v: v - 1),
    ("latency_blocks", lambda v: [v[0], v[1] + 1]),
])
def test_a_count_off_its_stated_value_fails(key, change):
    bad = copy.deepcopy(record())
    counts = bad["seconds"]["22"]
    counts[key] = change(counts[key])
    assert run_full.judge(bad)


def test_failed_or_partial_runs_fail():
    assert run_full.judge(dict(record(), failed=1))
    assert run_full.judge(dict(record(), whole=False))
    assert run_full.judge(dict(record(), seconds={}))


# About three minutes: a build with seconds of 401 and 2,600 blocks and the
# whole flow of the even run with a fault planted in each expectation.
def test_planted_faults_are_caught():
    passed, failed, summary, text = run_full.run("even", short=(401, 2600), planted=True)
    lines = [line for line in text.splitlines() if line.startswith("FAIL")]
    assert failed == 3, summary
    assert any("ring frame" in line and "word 100" in line for line in lines)
    assert any("port 0 packet" in line and "byte" in line for line in lines)
    checks = (run_full.BUILD / "runs" / "even_401_2600" / "checks.txt").read_text()
    assert "FAIL bank 22: 4607 of 4608" in checks
