"""Tracker entries of completed peer-to-peer reads (np_wait_tests)."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_peer_read_entry(core_mhz):
    run(core_mhz, "peer_read_entry", module="np_wait_tests")
