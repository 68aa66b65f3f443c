"""Tracker release against a reused entry and NEXT_INDEX across a carry
(release_tests), on the shared misc_90 build."""
import pytest

import test_top as top


@pytest.mark.parametrize("test", ["late_release", "next_index_halves"])
def test_release(test):
    total, failed = top.run(90, [test], name="misc_90", module="release_tests")
    assert total == 1, f"{test} did not run"
    assert failed == 0, f"{test} failed"
