"""Posted writes and a completion passing a host read that waits for a
tracker entry (np_wait_tests)."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_np_wait_down(core_mhz):
    run(core_mhz, "np_wait_down", module="np_wait_tests")
