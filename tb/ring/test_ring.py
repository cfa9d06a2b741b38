import pytest

import run_ring

# The quick case runs in CI through flow/run_suite.py, the others with the
# release, because each takes well over the CI budget.
FAST = ["quick"]
SLOW = [name for name in run_ring.SCENARIOS if name not in FAST]


def check(name):
    passed, failed, summary, text, evidence = run_ring.run(name)
    print(summary)
    print("\n".join(evidence))
    assert passed > 0 and failed == 0, summary + "\n" + "\n".join(evidence)


@pytest.mark.parametrize("name", FAST)
def test_ring(name):
    check(name)


@pytest.mark.slow
@pytest.mark.parametrize("name", SLOW)
def test_ring_slow(name):
    check(name)
