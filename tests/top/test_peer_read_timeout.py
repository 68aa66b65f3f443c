"""Timeout UR of a peer-to-peer read (peer_tracker_tests)."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_peer_read_timeout(core_mhz):
    run(core_mhz, "peer_read_timeout", module="peer_tracker_tests")
