"""Completions and posted writes passing SoC reads that fill the upstream NP
path."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_np_full_up(core_mhz):
    run(core_mhz, "np_full_up")
