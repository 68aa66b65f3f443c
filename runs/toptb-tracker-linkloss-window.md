# Tracker release, NEXT_INDEX, link-loss accounting, host Cpl window, bridge configuration

Top-level runs for five open items, all with Verilator 5.046 and cocotb 2.1 at
90 MHz unless a line says 75 MHz, on one shared build per clock (`misc_90`,
`misc_75`). The figures come from the RTL of 5688278 (the results files under
`build/toptb/results`), and the runs before a fix from a copy of the tree with
the old lines put back.

## QRELEASE against a reused entry (f1e3153)

Cause. QRELEASE named an entry by index only. Read A times out, its late
completion frees the entry, and read B takes the same entry and times out
too. A release written for A then freed B, and B's late completion could
match the next request on the entry.

Fix. QRELEASE takes the generation in bits 14:12, as the request's frame
header carried it, and the tracker releases only a quarantined entry of that
generation. `late_release` reached the reuse after 512 reads (entry 0, A with
generation 0, B with 1).

    index only: release of A's generation freed B
                release of A counted 1 releases
                0 releases counted for B
    fixed:      passes (B stays quarantined, its own release counts 1, its late completion 1 stale)

## NEXT_INDEX halves (f1e3153)

The high half is latched by a low-half read, as for `TIMESTAMP`.
`next_index_halves` sets the count six below a carry through the simulator,
reads the low half, lets traced writes carry it over and reads the high half.

    live high half: high half 1 read after the carry, not the one latched with the low half
    fixed:          high 0 after the carry, the next pair reads the count after it

## Link-loss accounting and the upstream receiving FIFO (18646aa)

Counter 18 now counts posted TLPs and completions for the SoC dropped ahead of
the downstream queue: both receiving FIFOs (a new `ev_dropped` output) and the
downstream dispatch (`dn_event[7]`), merged one event per cycle. Its old
meaning, a Cpl credit stall toward the SoC, could never occur. No script
generates a table from the register map (the generated tables are the pin,
crossing and region tables of the hand-off), so the register map and the
testbench's counter names were edited by hand.

`linkloss_accounting` fills one port's posted pool, its receiving FIFO and
the host RX FIFO behind a withheld SoC credit, declares the SoC link down and
sends 10 writes and 12 reads after it.

| Clock | Writes | At the SoC | Counter 9 | Counter 18 | After the loss | URs checked at 8 cycles |
|---|---|---|---|---|---|---|
| 90 MHz | 598 | 8 | 448 | 142 | 0 | 12 of 12 |
| 75 MHz | 630 | 8 | 448 | 174 | 0 | 12 of 12 |

The planted run below gave the same 90 MHz row, with the check's figure as
its only failure.

`vsw_tb_ur_delay` in the top-level testbench matches each write into the
local completion queue with its header's handshake at the host RX FIFO by
requester ID and tag and requires 8 cycles, the figure behind `NP_NEAR` and
`NP_FAR`. The test fails if the check saw no UR. With `VSW_UR_DELAY_EXPECT=7`
it fails:

    RX FIFO to local queue at 90 MHz: {'checked': 12, 'errors': 12, 'expected': 7, 'shortest': 8, 'longest': 8}
    AssertionError: 1 problems, first: dispatch UR delay: 12 of 12 not 7 cycles

`upstream_inbox_at_loss` holds 180 SoC reads behind withheld host NP credit:
32 reach the host and the upstream queue's NP pool and its receiving FIFO (16
headers) fill. After the declaration the host raises its limit in steps of
50, every held read is drained and counted in counter 8, and none reaches the
host (148 drained and counted, 32 at the host before the loss, 0 after it).
It passes.

A fault found on the way and not fixed: the upstream queue charges host credit
for each SoC TLP it grants, and the arbiter drains those it grants while
`drop_soc` is asserted without sending them, so the host never counts them.
`upstream_credit_after_drain` (strict expected failure) withholds a 32-header
P window with 72 SoC writes waiting, declares the SoC link down, returns the
credit and brings the link back:

    host P window 32: 32 writes before the loss, 0 of 32 new writes at the host after it

A first version with only 8 writes over the window passed, because the
host's sliding window still let traffic through 8 credits short. The fix
needs a credit return from the arbiter into the upstream queue, which is
outside the tracker.

## Smallest host Cpl window (5688278)

The four headers and data credits that the arbiter reserves cannot be handed
back, so the design states 5 headers and 20 data credits as its smallest
window, and `vsw_cpl_window` sets tracker `STATUS` bit 3 when the host's first
Cpl limit after reset is smaller.

| Test | Window | STATUS | Result |
|---|---|---|---|
| `cpl_window_smallest` | 5 / 20 | 0x0 | 24 256-byte SoC reads and 24 configuration reads done, none beyond the limit |
| `cpl_window_below` | 4 / 1,024 | 0x8 | configuration read answered, SoC read still waiting after 40 us |

The unit test of `vsw_cpl_window` failed on a planted `MAX_CPL_DATA` of 15
(window 5 / 19 not reported) and passes on 16.

## Bridge configuration at the top level (947be2b)

`pcie_capability_dwords` and `topology_commit_refusals` were written from the
configuration chapters and pass. The refusals seen:

    overrun: STATUS 0x8, INDEX 600: reason 2, parent_dp on DP 0: reason 1 at 0,
    END with a device number given twice: reason 8 at DP 1, ABORT: 13,
    17th commit: 3, DP 511 on an absent UP: reason 6 at 511

Line coverage of `vsw_bridge_cfg` was measured on a `--coverage-line` build
of the same tree (`VSW_COVERAGE=1`, `test_top.run` with the shared build name,
then `scripts/coverage_report.py` on the runs' `coverage.dat` files), with
`smoke` alone and with the two new tests beside it. The full `make coverage`
was not run, so the second figure is a lower bound for the whole suite, which
reached 81.1 % on 6c5c649.

| Runs | Lines | Hit | % |
|---|---|---|---|
| `smoke` | 546 | 407 | 74.5 |
| `smoke`, `pcie_capability_dwords`, `topology_commit_refusals` | 546 | 531 | 97.3 |

Still unreached: reads of INDEX, MASK and WRITE_GEN, the Bridge Control
staging write, the orphaned-UP refusal (reason 12), two busy releases and the
state machine's default arms.

## Regression

On the final tree, `pytest -n 3` of `test_top.py`, `test_counters.py` and the
four new files: 12 passed and 1 expected failure in 14 min 30 s, on a machine
shared with several place-and-route runs. The unit tests of the tracker (with
the Cpl window check), register unit, trace unit, route unit and bridge
configuration pass, as do `make lint`, `tests/test_docs.py`,
`tests/test_handoff_tables.py` and `make boundary` (0 findings not in
`flow/boundary_known.txt`).

## Not run

The full `make coverage` over every top-level file was not run. The long
configuration, `make toptb-resets` and the netlist smoke test were not run on
these commits. The UR delay check is read only by `linkloss_accounting`, so
floods (where the local queue can push back) were not checked against it.
