"""The shared async FIFO against its pointer model, and planted faults that the model must catch."""
import os
import re
import shutil
import subprocess

import pytest

import linksim

TB = os.path.join(linksim.ROOT, "tests", "unit", "link", "tb_afifo.v")
FIFO = os.path.join(linksim.ROOT, "rtl", "common", "vsw_afifo.v")
SYNC = os.path.join(linksim.ROOT, "rtl", "common", "vsw_sync2.v")
RAM = os.path.join(linksim.ROOT, "rtl", "link", "vsw_link_ram.v")
EBR_MODEL = os.path.join(linksim.ROOT, "tests", "unit", "link", "dp16kd_model.v")
WORK = os.path.join(linksim.BUILD, "afifo")

# (DEPTH_LOG2, COMMIT, RD_DECODE_REG, RD_OUTREG, EBR): every user's setting and a
# one-entry-pair corner. EBR=1 compiles the synthesis branch of vsw_link_ram
# against the DP16KD model, at both mapped depths.
CONFIGS = [(1, 1, 1, 0, 0), (2, 0, 1, 0, 0), (3, 0, 0, 0, 0), (4, 1, 0, 0, 0), (4, 1, 1, 0, 0),
           (9, 1, 0, 0, 0), (9, 0, 1, 0, 0), (9, 0, 1, 1, 0), (9, 0, 1, 1, 1), (10, 1, 0, 1, 1)]

# Each fault is a text change in a copy of the FIFO, with the configuration that shows it.
FAULTS = {
    "full_flag_a_write_early": ("full_flag <= full_if_no_write;",
                                "full_flag <= full_if_write;", (4, 1, 0, 0, 0)),
    "free_ignores_the_write": ("wr_free <= wr_take ? free_after : free_now;",
                               "wr_free <= free_now;", (4, 0, 1, 0, 0)),
    "rollback_keeps_successor": ("wr_ptr_plus1  <= pub_ptr_plus1;",
                                 "wr_ptr_plus1  <= wr_ptr_plus1;", (4, 1, 0, 0, 0)),
    "registered_empty_one_ahead": ("empty_flag <= rd_take ? empty_if_take : empty_if_hold;",
                                   "empty_flag <= empty_if_hold;", (4, 1, 1, 0, 0)),
    "read_gray_successor_stale": ("rd_gray_plus1 <= bin2gray(rd_after_two);",
                                  "rd_gray_plus1 <= bin2gray(rd_ptr_plus1);", (3, 0, 0, 0, 0)),
}

# Faults in the block RAM wrapper, which is swapped for its copy in the same way.
RAM_FAULTS = {
    "ebr_byte_lane_not_written": ("14'h000F : 14'h0003", "14'h000E : 14'h0003", (9, 0, 1, 1, 1)),
    "ebr_narrow_reads_port_a": ("read_bus[b*18 +: 18] = dout[35:18];", "read_bus[b*18 +: 18] = dout[17:0];",
                                (10, 1, 0, 1, 1)),
    "model_read_a_cycle_early": ("assign rd_data = read_reg;", "assign rd_data = read_latch;", (9, 0, 1, 1, 0)),
}


def simulate(name, fifo_source, config, ram_source=RAM):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise RuntimeError("iverilog or vvp is not installed")
    depth_log2, commit, rd_decode_reg, rd_outreg, ebr = config
    os.makedirs(WORK, exist_ok=True)
    image = os.path.join(WORK, name + ".vvp")
    command = ["iverilog", "-g2012", "-Wall", "-s", "tb_afifo", "-o", image,
               f"-Ptb_afifo.DEPTH_LOG2={depth_log2}", f"-Ptb_afifo.COMMIT={commit}",
               f"-Ptb_afifo.RD_DECODE_REG={rd_decode_reg}", f"-Ptb_afifo.RD_OUTREG={rd_outreg}",
               TB, fifo_source, SYNC, ram_source]
    if ebr:
        command[1:1] = ["-DSYNTHESIS"]
        command.append(EBR_MODEL)
    subprocess.run(command, check=True, capture_output=True, text=True)
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise RuntimeError(f"vvp failed: {result.stderr[-2000:]}")
    summary = re.search(r"^SUMMARY .*errors=(\d+)$", result.stdout, re.MULTILINE)
    assert summary, result.stdout[-2000:]
    return result.stdout, summary


@pytest.mark.parametrize("config", CONFIGS, ids=["d{}_c{}_r{}_o{}_e{}".format(*c) for c in CONFIGS])
def test_fifo_model(config):
    out, summary = simulate("d{}_c{}_r{}_o{}_e{}".format(*config), FIFO, config)
    assert int(summary.group(1)) == 0 and "PASS" in out.splitlines(), out[-2000:]

    # the run must have reached full, empty and, with COMMIT, rollbacks
    counts = dict(re.findall(r"(\w+)=(\d+)", summary.group(0)))
    assert int(counts["full"]) > 0 and int(counts["empty"]) > 0 and int(counts["resets"]) > 0
    if config[1]:
        assert int(counts["rollbacks"]) > 0


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault_is_caught(fault):
    good, bad, config = FAULTS[fault]
    text = open(FIFO).read()
    assert text.count(good) == 1, f"fault site for {fault} not found once in vsw_afifo.v"
    os.makedirs(WORK, exist_ok=True)
    copy = os.path.join(WORK, f"vsw_afifo_{fault}.v")
    with open(copy, "w") as handle:
        handle.write(text.replace(good, bad))
    out, summary = simulate("fault_" + fault, copy, config)
    assert int(summary.group(1)) > 0, f"planted fault {fault} was not caught:\n{out[-1500:]}"


@pytest.mark.parametrize("fault", sorted(RAM_FAULTS))
def test_planted_ram_fault_is_caught(fault):
    good, bad, config = RAM_FAULTS[fault]
    text = open(RAM).read()
    assert text.count(good) == 1, f"fault site for {fault} not found once in vsw_link_ram.v"
    os.makedirs(WORK, exist_ok=True)
    copy = os.path.join(WORK, f"vsw_link_ram_{fault}.v")
    with open(copy, "w") as handle:
        handle.write(text.replace(good, bad))
    out, summary = simulate("ram_fault_" + fault, FIFO, config, ram_source=copy)
    assert int(summary.group(1)) > 0, f"planted fault {fault} was not caught:\n{out[-1500:]}"
