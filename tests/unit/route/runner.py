"""Builds and runs the route unit's cocotb testbenches."""

import os

from cocotb_tools.runner import get_runner

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
HERE = os.path.dirname(os.path.abspath(__file__))

ROUTE_RTL = [
    'rtl/route/vsw_route_sort.v',
    'rtl/route/vsw_route_compiler.v',
    'rtl/route/vsw_route_ram.v',
    'rtl/route/vsw_route_sdp.v',
    'rtl/route/vsw_route_walk.v',
    'rtl/route/vsw_route_map.v',
    'rtl/route/vsw_route_fifo.v',
    'rtl/route/vsw_route_inbox.v',
    'rtl/route/vsw_route_lanes.v',
    'rtl/route/vsw_route_head_fifo.v',
    'rtl/common/vsw_skid.v',
    'rtl/common/vsw_relay.v',
    'rtl/common/vsw_credit_count.v',
    'rtl/common/vsw_credit_return.v',
    'rtl/route/vsw_route_down.v',
    'rtl/route/vsw_route_up.v',
    'rtl/route/vsw_route.v',
    'rtl/tracker/vsw_req_bytes.v',
]


def run(top, module, sources=None, parameters=None, simulator=None, extra_env=None,
        build_name=None):
    simulator = simulator or os.environ.get('SIM', 'icarus')
    # ROUTE_RTL_ROOT points the RTL at another tree, such as a copy with a planted fault
    rtl_root = os.environ.get('ROUTE_RTL_ROOT', ROOT)
    sources = [os.path.join(rtl_root if s.startswith('rtl/') else ROOT, s)
               for s in (sources or ROUTE_RTL)]
    build_root = os.environ.get('ROUTE_BUILD', os.path.join(ROOT, 'build', 'route'))
    build_dir = os.path.join(build_root, build_name or f'{top}_{simulator}')
    runner = get_runner(simulator)
    build_args = ['-Wno-fatal'] if simulator == 'verilator' else []
    runner.build(sources=sources, hdl_toplevel=top,
                 includes=[os.path.join(rtl_root, 'rtl', 'include')],
                 parameters=parameters or {}, defines={'VSW_ASSERT': 1},
                 build_dir=build_dir, always=True,
                 build_args=build_args, timescale=('1ns', '1ps'))
    if extra_env:
        os.environ.update(extra_env)
    results = runner.test(hdl_toplevel=top, test_module=module, test_dir=HERE,
                          build_dir=build_dir, extra_env=extra_env or {},
                          results_xml=os.path.join(build_dir, 'results.xml'))
    return results
