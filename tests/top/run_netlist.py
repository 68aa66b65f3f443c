#!/usr/bin/env python3
"""Top-level smoke test on the synthesized netlist of vsw_top, after yosys has
turned the mapped cells into generic logic with its ECP5 models. Exits 0 only
if it passes. Arguments: the netlist, the tests to run from netlist_tests
(smoke, or quick_traffic), and --name for a build of its own."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import test_top as top  # noqa: E402

SHARE = "/usr/local/share/yosys"


def main():
    args = sys.argv[1:]
    name = "netlist_90"
    if "--name" in args:
        at = args.index("--name")
        name = args[at + 1]
        del args[at:at + 2]
    netlist = args[0]
    tests = args[1:] or ["smoke"]
    # test_top takes every .v under its RTL root, so the netlist and the cell
    # models are given one root of their own. Files are rewritten only when
    # they change, because Verilator rebuilds on a new timestamp.
    root = os.path.join(top.BUILD, name.rsplit("_", 1)[0] + "_src")
    os.makedirs(root, exist_ok=True)

    # The bench sets CORE_MHZ on vsw_top. The netlist was synthesized at
    # 90 MHz and has no parameters left, so it gets an unused one.
    with open(netlist) as handle:
        text = handle.read()
    header = "module vsw_top("
    if text.count(header) != 1:
        print(f"{netlist} does not define vsw_top once")
        return 2
    files = {"vsw_top.v": text.replace(header, "module vsw_top #(parameter CORE_MHZ = 90) (")}

    # $_TBUF_ for the SDRAM data bus, and the block RAM that yosys leaves as a box
    with open(os.path.join(SHARE, "simcells.v")) as handle:
        files["simcells.v"] = handle.read()
    with open(os.path.join(top.ROOT, "sim", "cells", "DP16KD.v")) as handle:
        files["DP16KD.v"] = handle.read()
    for file_name, content in files.items():
        path = os.path.join(root, file_name)
        if os.path.exists(path):
            with open(path) as handle:
                if handle.read() == content:
                    continue
        with open(path, "w") as handle:
            handle.write(content)

    # Only the bench is public, so that Verilator can fold the netlist's LUT
    # and carry logic. With every net public the C++ ran to hundreds of MB.
    public = os.path.join(top.HERE, "hdl", "netlist_public.vlt")
    # The bench's own modules take their field positions from the RTL's
    # defines, which the netlist root does not hold.
    total, failed = top.run(90, tests, rtl_root=root, name=name, module="netlist_tests",
                            includes=[os.path.join(top.ROOT, "rtl", "include")],
                            extra_build_args=["--no-public-flat-rw", "-DVSW_NETLIST", public])
    print(f"netlist smoke ({', '.join(tests)}): {failed} of {total} tests failed")
    return 0 if total == len(tests) and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
