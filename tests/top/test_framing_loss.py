"""Link counters across a framing loss on each link at both core clocks
(link_resume_tests). The short configuration runs at 90 MHz, VSW_LONG=1
at both."""
import pytest

import test_top as top
from test_link_resume import run


@pytest.mark.parametrize("core_mhz", [90, 75] if top.LONG else [90])
def test_framing_loss_counts(core_mhz):
    run(core_mhz, "framing_loss_counts")
