"""A flood of peer-to-peer reads through the tracker (peer_tracker_tests)."""
import pytest

from test_passing import GRADES, run

# Every peer-to-peer read keeps its entry, so the table fills after 508 of
# the 600 and the rest wait for good, with the host read behind them.
ENTRIES_KEPT = pytest.mark.xfail(
    strict=True,
    reason='a completed peer-to-peer read keeps its tracker entry (README, known issues)')


@ENTRIES_KEPT
@pytest.mark.parametrize("core_mhz", GRADES)
def test_peer_read_flood(core_mhz):
    run(core_mhz, "peer_read_flood", module="peer_tracker_tests")
