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

The design is **not signed off**. The RTL, its testbench, coverage and mutants pass.

The latest figures come from build C of the record 'ECO that routes a stopping flop's nets anew':
a clean `make -j2 signoff` of commit deca3e9 (lane 8 threads, top 12), carried on from its routed
top at commit c9953ec with `make -o build/sma_lane/eco.odb -j2 signoff`, which ran the top's ECO,
final stage, GDS and both sign-offs; the own checks and `make handoff` ran as targets of the same
command. Clean builds of commits 2ffbfb7 and deca3e9 stopped in the top's ECO on a pin without
access (DRT-1231) in every run of the stage, and gave no sign-off of the top. From commit c9953ec
the ECO destroys the wires of all nets of an instance that has stopped two runs, and in build C
the top's ECO stopped twice on the scan enable of
`gen_station[3].u_station.u_gather.u_skid.entry_data[49]` and then routed with 0 violations in its
third run. The cause inside the router is not found, so each instance that stops costs two runs,
and the stage's six runs mend at most two. A clean `make -j2 signoff` of commit c9953ec (build D of
the same record) then ran through the top's ECO in one run, with no pin without access, and
reached the top's sign-off: SIGNOFF OPEN, setup -58.8 ps on the same `lanes_idle_q` path, hold
-21.0 ps and -22.8 ps from `ovf_ready`, 10 pins over the slew limit (worst 383.3 ps), one M2
routing marker against lane 3, and DRC and levels open as below. The figures below are build C's,
and `runs/signoff.csv` holds them.

Its lane repeats the lane of the build of commit bdac084 to the last figure and passes every
sign-off check but DRC: setup +16.7 ps at SS and hold +5.1 ps at FF in every mode, clocks,
electrical, crossings and the constraint checks. DRC stays open on 30 M4.S.2 markers inside one
SRAM's outline, where the kit's macro abstract puts signal pins 24 nm from its own supply stripes
(a 'tool:' row; `make macro-spacing` places every marker on the macro's shapes), so the lane's run
is SIGNOFF OPEN on that row alone.

Its top's sign-off reads setup -104.0 ps at SS in func and mbist on 7 endpoints, from
`gen_station[3].u_station.idle_q[0]` to `u_drain_control.lanes_idle_q`, whose D pin takes a 358 ps
edge from a BUFx3 repeater into 47.1 fF; that pin is also the one pin over the 320 ps slew limit
(358.0 ps at SS, 328.1 ps at TT). Hold reads -7.9 ps at FF in func and mbist and -9.9 ps in shift,
on 2 endpoints each, from `ovf_ready` into the overflow port's skid. The route has no marker: the run
failed routing only on the pending row of build A's marker, and a routing check run alone without
that row passed (the row now describes build D's marker); DRC is open on the lane's 'tool:' row (28
markers in lane 5), and levels on the lane's OPEN verdict. Parasitics, power, IR drop, LVS,
equivalence, crossings, gate-level simulation, coverage, bench, mutants and the corners pass.
The flat scan shift (229 of 229), flat MBIST (4 of 4, 1,403 cycles), four-state reset (6 of 6),
floorplan and macro spacing checks pass on the final netlists and databases. Flat timing fails:
setup -104.0 ps at SS, hold -26.0 ps at FF and -6.6 ps at TT in func and mbist, -21.4 ps at FF and
-0.7 ps at TT in shift, worst from `ovf_ready`. The build of commit 6c9c9b7 read setup -80.1 ps and hold -24.0 ps and -25.2 ps;
build A of the record 'Clean build at the pinned thread counts' read setup -68.4 ps and hold -21.8
ps and -24.6 ps, with one M2 routing marker.

In the build of commit 6c9c9b7 the setup miss ran from the west end's ingress (`head_epoch`) to
station 2's transport register, whose clock the check took 200 ps before the launching register's
at SS (806 ps early against 1,006 ps late, with 5% OCV). The hold miss ran from `ovf_ready` into
the overflow port's skid, as it does in build C, whose clock the check took 113 ps after the
budgets' reference register at FF (late against early, with no common path credit), where the ECO
found no delay cell that both budgets allow. On sign-off's extraction of that build the wire from
the tree's centre buffer to the west trunk buffer read 147 ps at SS, where the placement estimate
of the tree's database gave 53 ps. These clock figures are not measured on build C. The tree stage
balances its regions on global-route estimates, and whether those saw the routed trunk's delay is
not yet measured.

The changes of that build reached what they were made for. The tree's repair and the route stage
now pick the input ports' budget reference on a placement estimate (commit 00ef59e). They picked
a register of the result skid, as sign-off had done in the build of commit bdac084, while sign-off
of that build picked an ingress register of port 6 (at FF). The worst `row_data` path read -6.8 ps
after the tree, against -26.2 ps in that build, and no `row_data` path is among the sign-off
misses, where that build's routed top read -78.3 ps through up to three hold cells. The cut of wide clock leaves and the ECO's estimated wire (the record 'Split clock leaves
and estimated ECO wire') left one pin over the slew limit.

No release is named. 1.0 needs one `make signoff` from a clean checkout of the release commit and
`signoff run --release` passing at both levels. `signoff run --release` on the lane of the build of
commit 391ddfc failed on DRC alone (the 'tool:' row, which a release run does not take as open); at
the top it was not run, since the top's run fails. `make handoff` wrote the hand-off views of
build C (GDS, LEF, Liberty, netlists, SPEF and SDC of both levels): its 64 load checks pass, and
the top's slow view gives the top's own port slacks within 2% of the period (largest difference
+7.9 ps in setup, -9.4 ps in hold). They are views of a top that is not signed off.

## Targets

Figures come from the clean build at the pinned thread counts (the record 'Clean build at the
pinned thread counts') in the rows that name it: the lane's and the top's sign-off runs and the own
checks on its final netlists. The other rows come from the build of commit 6c9c9b7 (the record
'Build of the CONTROL reset mend'), whose lane this build repeats to the last figure. Bench figures
come from the function checks of the top's run. The routed top is shown below: the lanes' abstracts and the top's filled
rows in the west end and the spine.

![Routed top: eight lanes in mirrored pairs around the spine, ports in the west and results in the east](runs/images/sma_top_final.png)

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.937 ns | lane +16.7 ps, +123.6 ps at TT, +176.3 ps at FF; top -104.0 ps after its ECO (7 of 20,843 endpoints, from station 3's `idle_q[0]` to the drain control's `lanes_idle_q`), -112.6 ps on the routed top before it (the ECO's reading of sign-off's extraction); flat -104.0 ps, +145.1 ps at TT, +230.9 ps at FF | lane met, top open | the record 'ECO that routes a stopping flop's nets anew' |
| hold at FF | 8 ps uncertainty | lane +5.7 ps in func and mbist, +5.1 ps in shift; top -7.9 ps in func and mbist, -9.9 ps in shift (`ovf_ready` into the overflow port's skid, 2 endpoints each) after its ECO, -79.7 ps before it (the ECO's reading); flat -26.0 ps in func and mbist and -21.4 ps in shift, -6.6 ps at TT in func | lane met, top open | the record 'ECO that routes a stopping flop's nets anew' |
| sustained rows | at least 7.99 per cycle on distinct lanes | 8.00, and 8.00 after one and two colliding cycles and after a drain, with the bench's sender, which holds every port until all of them have a credit. With every port sending whenever it holds a credit and colliding cycles 300 cycles apart, 7.06 after the third and about 5.6 after the fourth at the latest credit timing, until a gap of up to eight cycles on every port (the specification, section 'Arbitration order') | met | bench `+test=workload`, `+test=collision`; for ports that send on their own, a probe variant of `+test=collision` that the bench does not keep |
| drain | at least 0.99 groups per cycle | 1.00 | met | bench `+test=drain_rate` |
| MBIST of 40 macros | at most 2,000 cycles | 1,403 | met in RTL and on the flat final netlist | bench `+test=mbist`, `scripts/flat_mbist` |
| MBIST fault naming | only the faulty macro | faults in lane 0's tag store, lane 3's data store 1 and lane 6's data store 3 each named alone | met in RTL, on the lane's netlists and on the flat final netlist | lane sign-off, `scripts/flat_mbist` |
| outline | 4.5:1 | 619.9 x 137.7 um, 4.502:1 | met | `make check-floorplan` |
| lane utilization | 53% | 52.1% after scan stitching | met at placement | `make check-floorplan` |
| gaps between lanes | at most 10 um | 2.592 um in a row, 9.720 um spine | met | `make check-floorplan` |
| SLVT share | at most 28% of cells | lane 14.6% of 19,831 cells after scan stitching; top 8.5% of 41,662 cells after scan stitching | met | `make check-floorplan`, synthesis logs |
| routing layers | lanes M1 to M5, top to M7, M8 and M9 for power | lane M2 to M5, top M2 to M7, both with no router violation and passing sign-off's routing check | met | sign-off routing check |
| static IR drop | 2.5% per rail, 0.8% lane and 1.7% top | lane 0.58%; top 1.48% VDD, 1.43% VSS | met | sign-off |
| clock-pin slew at TT | 60 ps | lane 44.0 ps; top 23.8 ps | met | sign-off |
| port register skew | 46.85 ps at SS, TT and FF | top 23.9 ps at SS, 22.8 ps at TT, 23.0 ps at FF, 0 of 1,232 port registers over; ring 10.4 ps | met | sign-off |
| DRC | no class beyond a stock block's | lane 30 M4.S.2 markers inside data store 3; top 28 M4.S.2 markers inside lane 5's data store 3 (174 of 868 windows), all on the kit macro's own shapes | open ('tool:' rows) | sign-off, `make macro-spacing` |
| scan chains | at most 300 flip-flops | longest 170 in the lane and 279 at the top (36 top chains, 228 in all); flat shift passes through all 228 chains (41,236 flops) | met | `make check-floorplan`, `scripts/scan_shift` |
| cells | 25,000 a lane, 17,000 top | 19,529 a lane after synthesis (23,670 placed); top 36,700 after synthesis, 33,730 without buffers and ties | recorded | sign-off size check |
| coverage | 90% lines and branches | lane 100% and 100%; top 99.7% and 99.7% | met | sign-off, `make ci` |
| mutants | 26 of 30, 14 of 20 control | lane 30 of 30, 19 of 20; top 30 of 30, 19 of 20 | met, survivors listed below | sign-off, `make ci` |

Every open item stands in `signoff/pending` with its figure.

The top's default mutant draw leaves one survivor, `hit_3` stuck at 1 in lane 3's pipeline. It
only reloads the L4 operand register in cycles whose value is never used, so no test at the ports
can catch it. The lane's draw leaves one, the status synchroniser's `capture` stuck at 1 as the
load condition of its held word (`rtl/lane/sma_lane_status_sync.sv`, line 64). The word is then
reloaded in every core cycle, but the handshake still decides when the ring side copies it, so each
lane `STATUS` and `BIST` copy arrives in the same ring cycle, whole and a few ring cycles younger,
which the interface allows. Only the settled word that the crossing needs in silicon is lost, and a
zero-delay simulation cannot show that, so no test at the ports can catch it. `bist_active` stuck
at 0 in the lane's issue logic (`rtl/lane/sma_lane.sv`, line 109) lets a lane issue rows while
MBIST holds its SRAMs, and `+test=mbist` catches it by starting MBIST with rows waiting in lane 3.
The bench reaches the count limit of 2^20 - 1 rows only in the lane-level test, and it never raises
`test_mode` or `scan_en`.

Each level's final stage takes its timing ECO's database. The ECO reads parasitics from a
sign-off extraction of the routed level (`make lane-eco`, `make top-eco`). It strengthens clock
leaves whose pins stay slow, repairs slew, setup and hold, including hold on the crossings between
the two clocks as shift mode sees them, and reroutes every net. When its detailed route stops on a pin
without access (DRT-1231), the stage runs again from the routed database, up to six runs, keeping
its edit 1.5 rows clear of each instance named; an instance named twice also has the wires of all
its nets destroyed before the next run's detailed route (`flow/eco_attempts.sh`). The top's ECO times the nets that
it makes on a placement estimate under sign-off's parasitics, and buffers the drivers that its slew
repair leaves over the limit (`flow/eco_estimate.tcl`). The top's tree stage cuts clock leaves
wider than 40 um into local clusters before it balances the trees, and stops its setup repair
after a fixed number of moves. Its routing stage repairs slew and setup after global routing and
delays the input ports' paths for hold, leaving hold between registers to the ECO. The tree's
repair and the routing stage read the constraints on a placement estimate, so that the input
ports' budgets refer to a register picked on wire, as sign-off picks it. Outside the
shift mode every scan port is timed against the clock of its own chain and keeps only its hold
check: `scan_en` is held at 0 there, so its setup paths carry no data, and the setup checks are
false paths with that reason beside them.

The own checks of this pass ran as the guide 'Scripts' describes, on the final lane netlist and
that top's final netlist and parasitics.

RTL freeze was declared at commit 5db251c. One change followed it, for a report: at commit cd1270b
the clock gates' enables stopped waiting for the crossbar's grant and the result ports' readies,
which the top's worst setup paths after its tree ended on (the record 'Top first routed'). The design
had 19,529 cells a lane and 38,334 at the top after synthesis (194,566 in all), a lane of
134.784 x 62.910 um and a strip of 619.92 x 137.70 um. A second change followed at commit b806b2b,
for the same report: every skid became a two-entry buffer whose output a registered read pointer
selects, and the result and overflow ports end in one, so that no ready signal reaches the data bits
of the chains (design review R21 to R23). The top now synthesizes to 36,576 cells and 9,892
flip-flops, and it has 36 scan chains of its own instead of 32. A third change followed at commit
6c9c9b7, for a failing test: a `CONTROL` write that node 0 takes in the first ring cycles of a
core reset is now kept until the reset has passed, where it used to be answered and lost (bench
`+test=reset_control`, the record 'Build of the CONTROL reset mend'). It changes node 0 and the
reset root alone, and the top then synthesized to 36,708 cells. Later RTL changes need a reason
from a report, a review or a failing test.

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
    make signoff          # all of the above, sign-off of both levels and the own checks;
                          # with -j2 the lane's sign-off runs beside the top's build
    make own-checks       # flat scan shift, flat MBIST, four-state reset, flat timing, floorplan
    make check-floorplan  # utilization, outline, gaps, macros, pins, layers, SLVT share

Each stage writes a database under `build/` and a log with its run time. `LANE_THREADS` (default
8) and `TOP_THREADS` (default 12) set each level's OpenROAD thread count, and `THREADS` sets both.
The lane's sign-off in `make signoff` runs `SIGNOFF_CORES` (default 4) checks at a time, since with
`-j2` it runs beside the top's build, and the top's sign-off runs `TOP_SIGNOFF_CORES` (default
`TOP_THREADS`). A run can repeat a recorded one only at the same thread count, and the defaults are
those of the build of commit 6c9c9b7. At those counts a clean build on another machine repeated
that build's lane to the last figure and its top up to the tree's repair, but not the top's global
route (the record 'Clean build at the pinned thread counts'). The recorded builds up to the skid
build use 8 for both levels, and the build of commit 288459f uses 12. The top's global route did not
repeat at 12 threads either (99, 102 and 103 markers in three builds), so two builds of one commit
may route the top differently. `build/` may be a link to a cache folder.

Settings are kept by level and stage: `flow/settings_<level>.tcl` for every stage,
`flow/settings_<level>_route.tcl` for routing and finishing, and `flow/settings_<level>_eco.tcl`
for the timing ECO alone. A stage depends on a stamp under `build/<level>/stamps/` that holds the
checksums of the files that the stage reads and the tool's version, so a fresh clone or a pull over an existing build
folder rebuilds only the stages whose files changed in content. A stage whose output comes out
byte-equal keeps that output's date, and nothing after it runs again. A build folder made before
the stamps existed is taken as built from the current files with `make adopt-build`, which you
should run only where that is known to be true.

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
| `doc/` | specification, interface and register map, integration guide for the chip team, design review table |
| `runs/` | table of runs and their records |
