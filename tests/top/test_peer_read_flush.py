"""A peer-to-peer read flushed at SoC link loss (peer_tracker_tests)."""
import pytest

from test_passing import GRADES, run

UR_TO_HOST = pytest.mark.xfail(
    strict=True,
    reason='the flush UR of a peer-to-peer read goes to the host (README, known issues)')


@UR_TO_HOST
@pytest.mark.parametrize("core_mhz", GRADES)
def test_peer_read_flush(core_mhz):
    run(core_mhz, "peer_read_flush", module="peer_tracker_tests")
