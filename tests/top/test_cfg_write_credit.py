"""Configuration writes to a SoC function return their NP data credit
(credit_class_tests)."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_cfg_write_data_credit(core_mhz):
    run(core_mhz, "cfg_write_data_credit", module="credit_class_tests")
