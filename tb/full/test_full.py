import copy
import json

import numpy as np
import pytest

import run_full


def record(length=195_313, second=22, name="even", dc_slot=255):
    counts = run_full.stated(200, length)
    counts = dict(counts, products=[counts["products"], 0], valid_products=[counts["valid_products"], 0])
    stats = {"dc_slot": dc_slot, "blocks": [length, length], "sets": 0x0303, "overflow": [0] * 12,
             "dc_i": [0] * 12, "dc_q": [0] * 12, "dc_slot_written": dc_slot, "weight_set": 3}
    for path in run_full.RUNS[name][2]:
        stats["overflow"][path] = 192 * length
        stats["dc_i"][path] = stats["dc_q"][path] = -2048 * length
    return {"name": name, "mode": 200, "second": second, "length": length, "whole": True, "passed": 10,
            "failed": 0, "seconds": {str(second): counts}, "path_stats": stats}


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


def test_limit_stated_values():
    good = record(name="limit", dc_slot=140)
    assert run_full.judge(good) == []
    assert good["path_stats"]["overflow"][9] == 37_500_096
    assert good["path_stats"]["dc_i"][9] == -400_001_024


@pytest.mark.parametrize("key, index, change", [
    ("overflow", 9, -1),
    ("dc_i", 9, 1),
    ("dc_q", 9, -1),
    ("blocks", 1, -1),
    ("dc_slot", None, 1),
    ("sets", None, 1 << 16),
])
def test_a_path_statistic_off_its_stated_value_fails(key, index, change):
    bad = copy.deepcopy(record(name="limit", dc_slot=140))
    stats = bad["path_stats"]
    if index is None:
        stats[key] += change
    else:
        stats[key][index] += change
    assert run_full.judge(bad)


def test_dc_sums_without_a_slot_must_be_zero():
    bad = copy.deepcopy(record())
    bad["path_stats"]["dc_q"][4] = 1
    assert run_full.judge(bad)
    assert run_full.judge(dict(record(), path_stats={}))


def test_failed_or_partial_runs_fail():
    assert run_full.judge(dict(record(), failed=1))
    assert run_full.judge(dict(record(), whole=False))
    assert run_full.judge(dict(record(), seconds={}))


# About three minutes each: a build with seconds of 401 and 2,600 blocks and
# the whole flow of the run with a fault planted in each expectation.
@pytest.mark.parametrize("name", ["even", "limit"])
def test_planted_faults_are_caught(name):
    passed, failed, summary, text = run_full.run(name, short=(401, 2600), planted=True)
    lines = [line for line in text.splitlines() if line.startswith("FAIL")]
    assert failed == 4, summary
    assert any("ring frame" in line and "word 100" in line for line in lines)
    assert any("port 0 packet" in line and "byte" in line for line in lines)
    assert any("host line" in line and "readout_22" in line for line in lines)
    checks = (run_full.BUILD / "runs" / f"{name}_401_2600" / "checks.txt").read_text()
    assert "FAIL bank 22: 4607 of 4608" in checks


# The fine run puts codes with U above 128 on both polarizations, which the
# even run, without codes, does not.
@pytest.mark.parametrize("name, fine", [("fine", True), ("even", False)])
def test_fine_run_codes(name, fine):
    case = run_full.normalize(json.loads((run_full.CASES / run_full.RUNS[name][0]).read_text()))
    _, mantissa = run_full.set_codes(case["weights"], run_full.POSITION, case)
    mantissa = np.broadcast_to(np.asarray(mantissa), (192, 2))
    assert bool((mantissa[:, 0] > 128).any() and (mantissa[:, 1] > 128).any()) == fine
