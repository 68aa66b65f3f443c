"""Tracker entries of completed peer-to-peer reads (np_wait_tests)."""
import pytest

from test_passing import GRADES, run

# The last completion of a peer-to-peer read leaves through the SoC link,
# whose release reports are not connected, so the entry stays LAST.
ENTRY_KEPT = pytest.mark.xfail(
    strict=True,
    reason='a completed peer-to-peer read keeps its tracker entry (README, known issues)')


@ENTRY_KEPT
@pytest.mark.parametrize("core_mhz", GRADES)
def test_peer_read_entry(core_mhz):
    run(core_mhz, "peer_read_entry", module="np_wait_tests")
