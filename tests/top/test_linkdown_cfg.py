"""Bridge configuration reads mixed with SoC reads after the SoC link is declared
down (linkdown_cfg_tests), on the misc builds."""
import json
import os

import pytest

import test_top as top

CLOCKS = [90, 75] if top.LONG else [90]


@pytest.mark.parametrize("core_mhz", CLOCKS)
def test_cfg_reads_linkdown(core_mhz):
    figures_path = os.path.join(top.BUILD, "results", f"cfg_reads_linkdown_{core_mhz}.json")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    total, failed = top.run(core_mhz, ["cfg_reads_linkdown"], name=f"misc_{core_mhz}",
                            module="linkdown_cfg_tests")
    assert total == 1, "cfg_reads_linkdown did not run"
    if not failed:
        return
    assert os.path.exists(figures_path), \
        f"cfg_reads_linkdown failed at {core_mhz} MHz without figures"
    with open(figures_path) as handle:
        figures = json.load(handle)
    problems = {kind: texts for kind, texts in figures["problems"].items() if texts}
    raise AssertionError(f"cfg_reads_linkdown failed at {core_mhz} MHz: {problems}")
