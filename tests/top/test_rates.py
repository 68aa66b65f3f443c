"""Full-rate top-level runs, only with VSW_RATES=1 (`make rates`)."""
import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
if HERE not in sys.path:
    sys.path.insert(0, HERE)

from test_top import run  # noqa: E402

RATES = os.environ.get('VSW_RATES', '0') == '1'


@pytest.mark.skipif(not RATES, reason='full-rate runs need VSW_RATES=1')
@pytest.mark.parametrize('core_mhz,test', [
    (90, 'max_writes'), (90, 'side_channel'),
    (90, 'min_completions'),
    (75, 'max_writes'), (75, 'side_channel'),
    (75, 'min_completions')])
def test_rates(core_mhz, test):
    total, failed = run(core_mhz, [test], name=f'rates_{core_mhz}', module='rate_tests')
    assert total == 1, f'{total} of 1 tests ran'
    assert failed == 0, f'{test} failed'


# One-DW TLPs back to back at the link rate. A single port takes one TLP per
# four core cycles under the queue's issue hold (design review row Q10), which
# at 75 MHz is 53.3 ns against the link's 50.0 ns.
ONE_PORT_75 = pytest.mark.xfail(
    strict=True, reason='Q10: a port with a backlog takes one TLP per four core cycles, '
    '53.3 ns at 75 MHz against one-DW frames every 50.0 ns')
ONE_DW_CASES = [pytest.param(core_mhz, test, marks=ONE_PORT_75 if core_mhz == 75 and
                             test.endswith('one_port') else ())
                for core_mhz in (90, 75)
                for test in ('one_dw_writes_two_ports', 'one_dw_writes_one_port',
                             'one_dw_completions_two_ports', 'one_dw_completions_one_port')]


@pytest.mark.skipif(not RATES, reason='full-rate runs need VSW_RATES=1')
@pytest.mark.parametrize('core_mhz,test', ONE_DW_CASES)
def test_one_dw_rates(core_mhz, test):
    total, failed = run(core_mhz, [test], name=f'rates_{core_mhz}', module='rate_tests')
    assert total == 1, f'{total} of 1 tests ran'
    assert failed == 0, f'{test} failed'
