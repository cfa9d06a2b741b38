import pytest

import run_board

FAST = ["base"]
MISSES = {}
SLOW = [pytest.param(name, marks=pytest.mark.xfail(strict=True, reason=MISSES[name])) if name in MISSES else name
        for name in run_board.SCENARIOS if name not in FAST]


def check(name):
    passed, failed, summary, text = run_board.run(name)
    failures = "\n".join(line for line in text.splitlines() if line.startswith(("FAIL", "group", "%Error")))
    print(summary)
    print(failures)
    assert passed > 0 and failed == 0, f"{summary}\n{failures[-6000:]}"


@pytest.mark.parametrize("name", FAST)
def test_board(name):
    check(name)


@pytest.mark.slow
@pytest.mark.parametrize("name", SLOW)
def test_board_slow(name):
    check(name)
