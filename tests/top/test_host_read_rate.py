"""Host reads on an idle link against the router's NP credit."""
import pytest

from test_passing import run


@pytest.mark.parametrize("core_mhz", [90, 75])
def test_host_read_rate(core_mhz):
    run(core_mhz, "host_read_rate", module="np_wait_tests")
