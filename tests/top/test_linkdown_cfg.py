"""Bridge configuration reads mixed with SoC reads after the SoC link is declared
down (linkdown_cfg_tests), on the misc builds."""
import json
import os

import pytest

import test_top as top

CLOCKS = [90, 75] if top.LONG else [90]


class LateUr(AssertionError):
    pass


# The second configuration read of a pair waits at the head of the downstream
# dispatch while the bridge's previous completion is held back, and the reads
# behind it wait too, so their URs reach the local queue late as well. Only a
# run with late URs, no UR early into that queue and no other problem counts as
# this miss.
HELD_BEHIND_CONFIG = pytest.mark.xfail(
    strict=True, raises=LateUr,
    reason='URs behind a bridge configuration read that waits at the dispatch exceed 500 ns '
    'with the SoC link down')


@HELD_BEHIND_CONFIG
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
    early = figures["ur_delay"]["shortest"] < figures["ur_delay"]["expected"]
    if "late_ur" in problems and set(problems) <= {"late_ur", "ur_delay"} and not early:
        raise LateUr(f"at {core_mhz} MHz: {problems}")
    raise AssertionError(f"cfg_reads_linkdown failed at {core_mhz} MHz: {problems}")
