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

The design is **not signed off**. The RTL, its testbench, coverage and mutants pass. The lane is
routed to GDS with a timing ECO, and its third whole sign-off run is OPEN on DRC alone: 30 M4.S.2
markers inside one SRAM's outline, where the macro's abstract puts signal pins 24 nm from its
supply stripes (runs/lane-eco.rst). The top is placed, scan-stitched and has its designed clock
tree, but it is not routed. Its first global route overflowed on M6 over the lanes (10,230 tiles,
runs/top-first-route.rst), and setup after the tree read -202.6 ps. Two causes were found and
changed at commit 0c2a58a (runs/top-placement-regions.rst): the flat placement had spread the west
end and the stations along the strip, so the top is now placed with each module in a region, and
the global router charged the lane abstract's M5 obstruction to M6 as well, so the top now reads a
copy with that obstruction moved into its own database. The top has been rebuilt from its
floorplan on these changes through its clock tree (-205.7 ps before the tree's repair), and a
global route trial of the rebuilt placement overflows in 145 tiles (2,363 in all), nearly all in
the spine where station 0 hands over to station 1. The flow's route stage has not run on it. The
top has no GDS and no whole sign-off run. Flat scan shift, flat MBIST, the four-state reset and
the floorplan check pass on the final lane netlist with the top's tree-stage netlist; flat timing
has not run, because it needs the top's extracted parasitics.

## Targets

Lane figures come from the lane's third whole sign-off run (runs/lane-eco.rst), on the database
built by the flow at commit c1cc1c1. Bench figures come from that run. Top figures come from the
tree and global-route stages at commit 213e704 (runs/top-first-route.rst), and the own checks from
the final lane and that tree-stage top. The placed top is shown below (commit 9f60f81, placement
regions and the 58.75 um west end).

![Placed top: eight lanes in mirrored pairs around the spine, ports in the west](runs/images/sma_top_place.png)

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.937 ns | lane +2.0 ps; top -202.6 ps after the tree, -396.6 ps at global route | lane met, top open | runs/lane-eco.rst, runs/top-first-route.rst |
| hold at FF | 8 ps uncertainty | lane +1.1 ps in every mode; top -34.8 ps after the tree | lane met, top open | runs/lane-eco.rst, runs/top-first-route.rst |
| sustained rows | at least 7.99 per cycle | 8.00, and 8.00 after one and two colliding cycles and after a drain | met | bench `+test=workload`, `+test=collision` |
| drain | at least 0.99 groups per cycle | 1.00 | met | bench `+test=drain_rate` |
| MBIST of 40 macros | at most 2,000 cycles | 1,403 | met in RTL and on the flat netlist (tree-stage top) | bench `+test=mbist`, `scripts/flat_mbist` |
| MBIST fault naming | only the faulty macro | faults in lane 0's tag store, lane 3's data store 1 and lane 6's data store 3 each named alone | met in RTL, on the lane's netlists and on the flat netlist (tree-stage top) | lane sign-off, `scripts/flat_mbist` |
| outline | 4.5:1 | 619.9 x 137.7 um, 4.502:1 | met | `make check-floorplan` |
| lane utilization | 53% | 52.1% after scan stitching | met at placement | `make check-floorplan` |
| gaps between lanes | at most 10 um | 2.592 um in a row, 9.720 um spine (top rebuilt at commit 9f60f81) | met | `make check-floorplan` |
| SLVT share | at most 28% of cells | lane 14.6%, top 9.8% after scan stitching (top rebuilt at commit 9f60f81; 19.3% and 12.4% synthesized) | met | `make check-floorplan`, synthesis logs |
| routing layers | lanes M1 to M5, top to M7, M8 and M9 for power | lane M2 to M5 routed; top globally routed on M2 to M7 with overflow | lane met, top open | lane sign-off, runs/top-first-route.rst |
| static IR drop | 2.5% per rail, 0.8% lane and 1.7% top | lane 0.58% | lane met, top not measured | lane sign-off |
| clock-pin slew at TT | 60 ps | lane 51.5 ps | lane met, top not measured | lane sign-off |
| DRC | no class beyond a stock block's | lane 30 M4.S.2 markers inside data store 3's outline | open | lane sign-off |
| scan chains | at most 300 flip-flops | longest 170 in the lane, 298 at the top; shift passes through all 224 chains of the flat netlist | met | `make check-floorplan`, `scripts/scan_shift` |
| cells | 25,000 a lane, 17,000 top | 19,529 a lane, 34,130 top synthesized | recorded | synthesis logs |
| coverage | 90% lines and branches | 99.7% and 99.7% | met | `make ci` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | met, one survivor listed below | `make ci` |

Every open item stands in `signoff/pending` with its figure.

The default mutant draw leaves one survivor, `hit_3` stuck at 1 in lane 3's pipeline. It only
reloads the L4 operand register in cycles whose value is never used, so no test at the ports can
catch it. The bench reaches the count limit of 2^20 - 1 rows only in the lane-level test, and it
never raises `test_mode` or `scan_en`.

The lane's final stage takes the timing ECO's database (`make lane-eco`), whose parasitics come
from a sign-off extraction of the routed lane. The top's tree stage and routing stage stop their
setup repair after a fixed number of moves, and the top's routing records its overflow instead of
stopping, so that the first full pass reaches a layout.

The own checks of this pass ran as `scripts/README.rst` describes, with `LANE_NETLIST` set to the
final lane netlist and `TOP_NETLIST` to a netlist written from the top's `cts.odb`, because the
top has no final netlist yet. The `make` targets of the own checks build the final top first.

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
