"""Link-loss accounting with the RX FIFO to local queue check at both core
clocks, and the upstream receiving FIFO at the loss (linkloss_count_tests).
``VSW_UR_DELAY_EXPECT`` plants a wrong figure in the check, which must then
fail. The 90 MHz build is shared with the other misc_90 files."""
import pytest

import test_top as top


def run(core_mhz, test):
    total, failed = top.run(core_mhz, [test], name=f"misc_{core_mhz}",
                            module="linkloss_count_tests")
    assert total == 1, f"{test} did not run"
    assert failed == 0, f"{test} failed at {core_mhz} MHz"


@pytest.mark.parametrize("core_mhz", [90, 75])
def test_linkloss_accounting(core_mhz):
    run(core_mhz, "linkloss_accounting")


def test_upstream_inbox_at_loss():
    run(90, "upstream_inbox_at_loss")


def test_upstream_credit_after_drain():
    run(90, "upstream_credit_after_drain")
