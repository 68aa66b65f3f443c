"""Host Cpl window at the smallest supported size and one header below it
(cpl_window_tests), on the shared misc_90 build."""
import pytest

import test_top as top


@pytest.mark.parametrize("test", ["cpl_window_smallest", "cpl_window_below"])
def test_cpl_window(test):
    total, failed = top.run(90, [test], name="misc_90", module="cpl_window_tests")
    assert total == 1, f"{test} did not run"
    assert failed == 0, f"{test} failed"
