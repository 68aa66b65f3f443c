"""Bridge configuration's PCI Express capability and the topology commit's
refusals at the top level (bridge_cfg_tests), on the shared misc_90 build."""
import pytest

import test_top as top


@pytest.mark.parametrize("test", ["pcie_capability_dwords", "topology_commit_refusals"])
def test_bridge_cfg(test):
    total, failed = top.run(90, [test], name="misc_90", module="bridge_cfg_tests")
    assert total == 1, f"{test} did not run"
    assert failed == 0, f"{test} failed"
