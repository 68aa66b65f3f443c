"""One-DW writes and completions to two SoC ports at the link rate at 75 MHz,
80 frames each (rate_tests). ``make rates`` runs 200 frames of every case at
both core clocks."""
import pytest

import test_top as top

FRAMES = "80"


@pytest.mark.parametrize("test", ["one_dw_writes_two_ports", "one_dw_completions_two_ports"])
def test_one_dw_rate(test):
    total, failed = top.run(75, [test], extra_env={"VSW_ONE_DW_FRAMES": FRAMES},
                            module="rate_tests", name="top_75")
    assert total == 1, f"{test} did not run"
    assert failed == 0, f"{test} failed at 75 MHz"
