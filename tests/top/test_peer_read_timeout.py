"""Timeout UR of a peer-to-peer read (peer_tracker_tests)."""
import pytest

from test_passing import GRADES, run

UR_TO_HOST = pytest.mark.xfail(
    strict=True,
    reason='the UR of a timed-out peer-to-peer read goes to the host (README, known issues)')


@UR_TO_HOST
@pytest.mark.parametrize("core_mhz", GRADES)
def test_peer_read_timeout(core_mhz):
    run(core_mhz, "peer_read_timeout", module="peer_tracker_tests")
