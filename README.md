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

![Placed top: eight lanes in mirrored pairs around the spine, ports in the west](runs/images/sma_top_place.png)

The design is **not signed off**. The RTL and its testbench pass, and both levels are placed
within the period at SS. Scan chains are stitched after placement. The lane has been routed to GDS once, with no router
violations, by an earlier version of its clock-tree and routing stages (runs/first-lane-route.rst).
The top's clock tree and routing, the power mesh and the full sign-off runs are the next steps.

## Targets

Figures come from the runs named in the last column, at commit 20932eb for the flow and 2196816
for the checks. Timing is after placement, with ideal clocks.

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.937 ns | lane WNS +17.8 ps, top +44.5 ps | met at placement | runs/first-placement.rst |
| hold at FF | 8 ps uncertainty | -9.8 ps lane, -10.0 ps top | open, no hold repair before the clock tree | runs/first-placement.rst |
| sustained rows | at least 7.99 per cycle | 8.00 | met | bench `+test=workload` |
| drain | at least 0.99 groups per cycle | 1.00 | met | bench `+test=drain_rate` |
| MBIST of 40 macros | at most 2,000 cycles | 1,398 | met | bench `+test=mbist` |
| MBIST fault naming | only the faulty macro | lane 5 data store 2, lane 0 tag store | met | bench `+test=mbist +sram_fault=...` |
| outline | 4.5:1 | 619.9 x 137.7 um, 4.502:1 | met | runs/first-placement.rst |
| lane utilization | 53% | 52.2% placed | met at placement | runs/first-placement.rst |
| gaps between lanes | at most 10 um | 5.184 um in a row, 9.720 um spine | met | `make check-floorplan` |
| SLVT share | at most 28% of cells | lane 15.1%, top 5.3% | met at placement | `make check-floorplan` |
| routing layers | lanes M1 to M5, top to M7, M8 and M9 for power | set in the flow | not routed yet | |
| static IR drop | 2.5% per rail, 0.8% lane and 1.7% top | not measured | open, no M8/M9 mesh yet | |
| scan chains | at most 300 flip-flops | longest 169 in the lane, 255 at the top | met on the placed netlists | `make lane-scan-shift`, `make check-floorplan` |
| cells | 25,000 a lane, 17,000 top | 19,460 a lane, 31,340 top placed | recorded | runs/first-synthesis.rst |
| coverage | 90% lines and branches | 99.7% and 99.7% | met | `make ci` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | met, one survivor listed below | `make ci` |

Every open item stands in `signoff/pending` with its figure.

The default mutant draw leaves one survivor, `hit_3` stuck at 1 in lane 3's pipeline. It only
reloads the L4 operand register in cycles whose value is never used, so no test at the ports can
catch it. A k-induction proof (sby) on a scratch copy of the pipeline with the property added
showed that every use of that register follows a load by the unmutated enable; the copy is not
kept in the repository, so the proof is not repeatable from it.
The bench reaches the count limit of 2^20 - 1 rows only in the lane-level test, and it never raises `test_mode` or `scan_en`.

## Testing

The test command is

    make ci

It runs `signoff lock`, the reference model's self-test, the lane-level count-limit test
(`tests/unit/run_count_limit.sh`) and `signoff run signoff/sma_top.toml --only
lock,design,bench,coverage,mutants`. Beside them it takes the lane through global placement and
runs `signoff run --early` on it, places the lane, stitches its scan chains and simulates shift
through every chain, places the top and runs `signoff run --early` on
the placed top, and ends with `make check-floorplan`. A clean run took 15 minutes on 8 cores.

## Building

    make place            # both levels from RTL through detailed placement
    make lane-place       # the lane alone; lane-synth, lane-floorplan, lane-pdn stop earlier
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
| `scripts/` | the floorplan and scan check, and the scan shift simulation |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and register map, design review table |
| `runs/` | table of runs and their records |
