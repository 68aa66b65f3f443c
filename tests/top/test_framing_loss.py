"""Link counters across a framing loss on each link at both core clocks
(link_resume_tests)."""
import pytest

from test_link_resume import run


@pytest.mark.parametrize("core_mhz", [90, 75])
def test_framing_loss_counts(core_mhz):
    run(core_mhz, "framing_loss_counts")
