"""The first route map after a board reset (first_map_tests)."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_first_map_board_reset(core_mhz):
    run(core_mhz, "first_map_board_reset", module="first_map_tests")
