"""A flood of peer-to-peer reads through the tracker (peer_tracker_tests)."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_peer_read_flood(core_mhz):
    run(core_mhz, "peer_read_flood", module="peer_tracker_tests")
