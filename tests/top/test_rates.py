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
