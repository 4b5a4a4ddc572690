# Caisson-SMA

Caisson-SMA is the grouped-statistics aggregation unit of the analytics accelerator, one per
DDR5-8533 channel. Rows of a 32-bit group key and two signed 16-bit values arrive on eight
credit-based ports at 1.067 GHz. A hash of the key picks one of eight lanes, and each lane keeps
the exact count, sums, sums of squares and cross product of up to 128 groups in five two-port
SRAMs. On drain, every group and a grand total leave on a 288-bit result port. Rows of a full set
leave on an overflow port. A register ring on its own clock carries configuration, status and
memory BIST. The unit is built in the ASAP7 kit as two levels: the lane partition `sma_lane`,
hardened once and placed eight times in mirrored pairs, and the top `sma_top`, which holds the
spine.

![Routed lane: five SRAMs along the outer edge, pins and FIFO along the spine edge at the top](runs/images/sma_lane_final.png)

The design is **not signed off**. The RTL, its testbench, coverage and mutants pass. The lane has
been routed to GDS and signed off whole, and it is OPEN: the misses below stand in
`signoff/pending`. The top has been placed and scan-stitched with the committed flow, and its
clock tree balances the lanes as designed, but setup after the tree reads -769 ps (scan inputs of
the far lanes and the clock-gate enables of the west end, runs/first-full-pass.rst). The top is
not routed and has no GDS or whole sign-off run, and the own checks have not run on final flat
netlists.

## Targets

Lane figures come from the lane's second whole sign-off run (runs/first-full-pass.rst), on the
database built by the flow at commit 5db251c. Bench figures come from `signoff run` at commit
5a7b9b7. Top figures are from placement at commit e3d3d69 (-107.8 ps WNS, all on scan inputs of the far
lanes), shown below.

![Placed top: eight lanes in mirrored pairs around the spine, ports in the west](runs/images/sma_top_place.png)

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.937 ns | lane setup -16.4 ps on 10 endpoints | open | runs/first-full-pass.rst |
| hold at FF | 8 ps uncertainty | lane -6.5 ps on 2 endpoints (func), -103 ps on one ring scan port path (shift) | open | runs/first-full-pass.rst |
| sustained rows | at least 7.99 per cycle | 8.00, and 8.00 after one and two colliding cycles and after a drain | met | bench `+test=workload`, `+test=collision` |
| drain | at least 0.99 groups per cycle | 1.00 | met | bench `+test=drain_rate` |
| MBIST of 40 macros | at most 2,000 cycles | 1,403 | met in RTL simulation | bench `+test=mbist` |
| MBIST fault naming | only the faulty macro | lane 5 data store 2 and lane 0 tag store named alone | met in RTL simulation, open on the lane's netlists | bench, `signoff/pending` |
| outline | 4.5:1 | 619.9 x 137.7 um, 4.502:1 | met | `make check-floorplan` |
| lane utilization | 53% | 52.2% placed, 57.5% routed | met at placement | runs/first-placement.rst |
| gaps between lanes | at most 10 um | 5.184 um in a row, 9.720 um spine | met | `make check-floorplan` |
| SLVT share | at most 28% of cells | lane 19.3%, top 12.4% synthesized | met | synthesis logs |
| routing layers | lanes M1 to M5, top to M7, M8 and M9 for power | lane M2 to M5 routed, top mesh on M8 and M9 built | lane met | lane sign-off |
| static IR drop | 2.5% per rail, 0.8% lane and 1.7% top | lane 0.58% | lane met, top not measured | runs/first-full-pass.rst |
| clock-pin slew at TT | 60 ps | lane 104 ps on 16 of 3,918 pins | open | lane sign-off |
| DRC | no class beyond a stock block's | lane 30 M4.S.2 markers | open | lane sign-off |
| scan chains | at most 300 flip-flops | longest 169 in the lane, 297 at the top | met | scan stage reports |
| cells | 25,000 a lane, 17,000 top | 19,529 a lane, 34,130 top synthesized | recorded | synthesis logs |
| coverage | 90% lines and branches | 99.7% and 99.7% | met | `make ci` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | met, one survivor listed below | `make ci` |

Every open item stands in `signoff/pending` with its figure.

The default mutant draw leaves one survivor, `hit_3` stuck at 1 in lane 3's pipeline. It only
reloads the L4 operand register in cycles whose value is never used, so no test at the ports can
catch it. The bench reaches the count limit of 2^20 - 1 rows only in the lane-level test, and it
never raises `test_mode` or `scan_en`.

The timing ECO stage (`make lane-eco`) is not part of the flow yet: its detailed routing on the
routed lane crashed, so the lane's last setup, hold and slew misses have no ECO.

RTL freeze is declared at commit 5db251c. The frozen design has 19,529 cells a lane and 34,130
at the top after synthesis (170,362 in all), a lane of 134.784 x 62.910 um and a strip of
619.92 x 137.70 um. Later RTL changes need a reason from a report, a review or a failing test.

## Testing

The test command is

    make ci

It runs `signoff lock`, the reference model's self-test, the lane-level count-limit test
(`tests/unit/run_count_limit.sh`) and `signoff run signoff/sma_top.toml --only
lock,design,bench,coverage,mutants`. Beside them it takes the lane through global placement and
runs `signoff run --early` on it, places the lane, stitches its scan chains and simulates shift
through every chain, places the top with lane views written from the placed lane and runs
`signoff run --early` on the placed top, and ends with `make check-floorplan`.

## Building

    make place            # both levels from RTL through detailed placement
    make lane-gds         # the lane through scan, clock tree, routing, final stage and GDS
    make lane-abstract    # the lane's LEF and one Liberty view per corner, from the final lane
    make top-gds          # the top, balanced against the final lane, to GDS
    make handoff          # GDS, LEF, Liberty, netlists, SPEF and SDC under build/handoff
    make signoff          # all of the above, sign-off of both levels and the own checks
    make own-checks       # flat scan shift, flat MBIST, four-state reset, flat timing, floorplan
    make check-floorplan  # utilization, outline, gaps, macros, pins, layers, SLVT share

Each stage writes a database under `build/` and a log with its run time. `THREADS` (default 4)
sets the OpenROAD thread count. `build/` may be a link to a cache folder.

## Tools

The project needs these installed tools where they lie: the `signoff` command, which is the
project's sign-off, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, KLayout, GNU make
and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `sma_pkg.sv`, wrappers in `common/`, the lane in `lane/`, the top in `top/` |
| `tb/` | top-level testbench and the project's own SRAM models (`tb/models/`) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases and the lane-level count-limit test |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the own checks: floorplan, scan shift, flat MBIST, four-state reset, flat timing, bump feed points |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and register map, design review table |
| `runs/` | table of runs and their records |
