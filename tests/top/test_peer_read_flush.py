"""A peer-to-peer read flushed at SoC link loss (peer_tracker_tests)."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_peer_read_flush(core_mhz):
    run(core_mhz, "peer_read_flush", module="peer_tracker_tests")
