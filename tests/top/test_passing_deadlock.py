"""A port that returns NP credit only after its own read of host memory."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_np_credit_after_read(core_mhz):
    run(core_mhz, "np_credit_after_read")
