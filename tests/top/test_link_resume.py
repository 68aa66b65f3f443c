"""The first frames after a resume on each link at both core clocks
(link_resume_tests)."""
import pytest

import test_top as top


def run(core_mhz, test):
    total, failed = top.run(core_mhz, [test], module="link_resume_tests",
                            name=f"top_{core_mhz}")
    assert total == 1, f"{test} did not run"
    assert failed == 0, f"{test} failed at {core_mhz} MHz"


@pytest.mark.parametrize("link", ["host", "soc"])
@pytest.mark.parametrize("core_mhz", [90, 75])
def test_replay_first_after_resume(core_mhz, link):
    run(core_mhz, f"replay_first_{link}")
