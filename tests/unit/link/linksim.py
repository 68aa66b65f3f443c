"""Shared helpers for the link-layer tests: CRC reference and simulator runs."""
import os
import shutil
import subprocess
import zlib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(os.environ.get("VSW_BUILD", os.path.join(ROOT, "build")), "link")

LINK_RTL = [
    "rtl/common/vsw_sync2.v",
    "rtl/common/vsw_pulse_sync.v",
    "rtl/common/vsw_reset_sync.v",
    "rtl/common/vsw_afifo.v",
    "rtl/link/vsw_crc32_d32.v",
    "rtl/link/vsw_link_rx.v",
    "rtl/link/vsw_link_tx.v",
    "rtl/link/vsw_link_side.v",
    "rtl/link/vsw_link_credit.v",
    "rtl/link/vsw_link_fwft.v",
    "rtl/link/vsw_link_prefetch.v",
    "rtl/link/vsw_link_ram.v",
    "rtl/link/vsw_link.v",
]


def _reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def crc32_words(words):
    """Link CRC over DWs sent MSB first: the non-reflected CRC-32 (BZIP2 form).

    zlib computes the reflected form, so the bytes go in bit-reversed and the
    result comes out bit-reversed.
    """
    data = b"".join(w.to_bytes(4, "big") for w in words)
    mirrored = bytes(_reverse_bits(b, 8) for b in data)
    return _reverse_bits(zlib.crc32(mirrored), 32)


def crc32_bitwise(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


def run_iverilog(name, sources, top, workdir, defines=(), plusargs=(), timeout=600):
    """Compile and run one testbench, returning its stdout. A tool failure raises."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise RuntimeError("iverilog or vvp is not installed")
    os.makedirs(workdir, exist_ok=True)
    image = os.path.join(workdir, name + ".vvp")
    command = ["iverilog", "-g2012", "-Wall", "-I", os.path.join(ROOT, "rtl", "include"),
               "-s", top, "-o", image]
    command += ["-D" + d for d in defines]
    command += [os.path.join(ROOT, s) for s in sources]
    subprocess.run(command, check=True, cwd=workdir, capture_output=True, text=True)
    result = subprocess.run(["vvp", "-n", image] + list(plusargs), cwd=workdir,
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"vvp failed: {result.stderr[-2000:]}")
    return result.stdout
