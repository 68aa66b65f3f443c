"""Malformed CplLk, CplDLk and 3DW message from the host: credit class and count."""
import pytest

from test_passing import GRADES, run


@pytest.mark.parametrize("core_mhz", GRADES)
def test_malformed_credit_host(core_mhz):
    run(core_mhz, "malformed_credit_host", module="credit_class_tests")
