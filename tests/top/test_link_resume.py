"""The first frames after a resume on each link at both core clocks
(link_resume_tests). The short configuration runs one link at each clock."""
import pytest

import test_top as top


def run(core_mhz, test):
    total, failed = top.run(core_mhz, [test], module="link_resume_tests",
                            name=f"top_{core_mhz}")
    assert total == 1, f"{test} did not run"
    assert failed == 0, f"{test} failed at {core_mhz} MHz"


# The short configuration takes one link at each core clock, VSW_LONG=1 all four.
CASES = ([(90, "host"), (90, "soc"), (75, "host"), (75, "soc")] if top.LONG
         else [(90, "host"), (75, "soc")])


@pytest.mark.parametrize("core_mhz,link", CASES)
def test_replay_first_after_resume(core_mhz, link):
    run(core_mhz, f"replay_first_{link}")
