"""Posted writes and a completion passing host reads that fill the downstream
NP path (passing_tests). Each case has its own file, so that CI runs them side
by side. The short configuration runs every case at 90 MHz, and VSW_LONG=1 runs
every case at both grades."""
import pytest

import test_top as top

GRADES = [90, 75] if top.LONG else [90]


def run(core_mhz, test, module="passing_tests"):
    total, failed = top.run(core_mhz, [test], module=module)
    assert total == 1, f"{test} did not run at {core_mhz} MHz"
    assert failed == 0, f"{test} failed at {core_mhz} MHz"


@pytest.mark.parametrize("core_mhz", GRADES)
def test_np_full_down(core_mhz):
    run(core_mhz, "np_full_down")
