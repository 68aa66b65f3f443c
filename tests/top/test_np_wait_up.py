"""Completions passing a peer-to-peer read that waits for a tracker entry."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_np_wait_up(core_mhz):
    run(core_mhz, "np_wait_up", module="np_wait_tests")
