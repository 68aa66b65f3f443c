"""UR completions sent back to the SoC return no SoC-link Cpl credit
(credit_class_tests). Each case has its own file, so that CI runs them side by
side."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_ur_cpl_credit_soc(core_mhz):
    run(core_mhz, "ur_cpl_credit_soc", module="credit_class_tests")
