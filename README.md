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

The lane of the build of commit 391ddfc (the record 'Build with repeaters and a restarted lane
ECO'), one `make -j2 signoff` from a clean clone at 8 threads with the ECO's fixes pulled in before
its ECO ran, passes every sign-off check but DRC: setup +16.7 ps at SS and hold +4.8 ps at FF in
every mode, clocks, electrical, crossings and the constraint checks. DRC stays open on 30 M4.S.2
markers inside one SRAM's outline, where the kit's macro abstract puts signal pins 24 nm from its own
supply stripes (a 'tool:' row; `make macro-spacing` places every marker on the macro's shapes), so
the lane's run is not PASS on that row alone. Its ECO's detailed route stopped once on a pin without
access (DRT-1231) and routed clean in its second run, which keeps its edit clear of that pin.

The top of that build (commit e9ce3c5, whose lane inputs equal 391ddfc's) routed with no router
violation, after a repair at global routing that left -15.5 ps of setup at SS on global-route
parasitics and put 551 port hold delay cells in place; its ECO and sign-off had not run when this
was written. So the top and flat figures
still come from the build of the two-entry skid RTL (the record 'Build of the
two-entry skid RTL', commit 093bca2). There the top missed setup by 7.6 ps at SS on one endpoint
and hold by 56.4 ps from `ovf_ready`, 139 pins exceeded the slew limit at SS, and flat timing failed
hold in every mode. Since then the route stage delays the top's input-port paths that lack hold,
the top's ECO repairs register hold on sign-off's parasitics with its untouched routes held, and
the top puts repeaters at most 130 um apart on long nets from placement on, at a spacing that the
specification derives from M2's resistance and capacitance (the skid build's scan inputs ran 477 um
on one port buffer). None of these has been through a whole build of the top yet.

## Targets

Lane figures come from the lane's whole sign-off run in the build of commit 391ddfc (the record
'Build with repeaters and a restarted lane ECO'). Top and flat figures come from the build of the
two-entry skid RTL (the record 'Build of the two-entry skid RTL'), one `make -j2 signoff` from a
clean clone of commit 093bca2 at 8 threads, whose lane missed hold by 7.3 ps.
Flat scan shift, flat MBIST, the four-state reset, the floorplan check and the macro-spacing check
passed on that build's final netlists, and flat timing failed on hold in every mode and corner. Bench figures come from the function
checks of the same build. The routed top is shown below: the lanes' abstracts and the top's filled
rows in the west end and the spine.

![Routed top: eight lanes in mirrored pairs around the spine, ports in the west and results in the east](runs/images/sma_top_final.png)

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.937 ns | lane +16.7 ps, +122.5 ps at TT, +174.9 ps at FF (391ddfc); top -7.6 ps (1 of 20,844 endpoints), +172.7 ps at TT, +226.0 ps at FF; flat -7.6 ps, +157.3 ps at TT (093bca2) | lane met, top open | the records 'Build with repeaters and a restarted lane ECO' and 'Build of the two-entry skid RTL' |
| hold at FF | 8 ps uncertainty | lane +4.8 ps in func and mbist, +5.7 ps in shift (391ddfc); top -56.8 ps in shift, -54.9 ps in func (`ovf_ready`, up to 33 endpoints); flat -63.5 ps in func, -66.6 ps in shift (lane 6's status synchroniser) (093bca2) | lane met, top open | the records 'Build with repeaters and a restarted lane ECO' and 'Build of the two-entry skid RTL' |
| sustained rows | at least 7.99 per cycle | 8.00, and 8.00 after one and two colliding cycles and after a drain | met | bench `+test=workload`, `+test=collision` |
| drain | at least 0.99 groups per cycle | 1.00 | met | bench `+test=drain_rate` |
| MBIST of 40 macros | at most 2,000 cycles | 1,403 | met in RTL and on the flat final netlist | bench `+test=mbist`, `scripts/flat_mbist` |
| MBIST fault naming | only the faulty macro | faults in lane 0's tag store, lane 3's data store 1 and lane 6's data store 3 each named alone | met in RTL, on the lane's netlists and on the flat final netlist | lane sign-off, `scripts/flat_mbist` |
| outline | 4.5:1 | 619.9 x 137.7 um, 4.502:1 | met | `make check-floorplan` |
| lane utilization | 53% | 52.1% after scan stitching | met at placement | `make check-floorplan` |
| gaps between lanes | at most 10 um | 2.592 um in a row, 9.720 um spine | met | `make check-floorplan` |
| SLVT share | at most 28% of cells | lane 14.6%, top 9.7% after placement (CI, commit b806b2b) | met | `make check-floorplan`, synthesis logs |
| routing layers | lanes M1 to M5, top to M7, M8 and M9 for power | lane M2 to M5, top M2 to M7, routed with no router violation (global overflow 268 markers at the build's reserve, 7 with the reserve now set) | met | sign-off routing check, the record 'Top global-route congestion' |
| static IR drop | 2.5% per rail, 0.8% lane and 1.7% top | lane 0.58%; top 1.48% VDD, 1.43% VSS | met | sign-off |
| clock-pin slew at TT | 60 ps | lane 44.0 ps (391ddfc); top 57.6 ps (093bca2) | met | sign-off |
| port register skew | 46.85 ps at SS, TT and FF | top 41.8 ps | met | sign-off |
| DRC | no class beyond a stock block's | lane 30 M4.S.2 markers inside data store 3's outline; top 28 M4.S.2 markers inside lane 5's data store 3 (174 of 868 windows), all on the kit macro's own shapes | open ('tool:' rows) | sign-off, `make macro-spacing` |
| scan chains | at most 300 flip-flops | longest 170 in the lane and 279 at the top (36 top chains, 228 in all); flat shift passes through all 228 chains (41,236 flops) | met | `make check-floorplan`, `scripts/scan_shift` |
| cells | 25,000 a lane, 17,000 top | 19,529 a lane after synthesis (23,670 placed); top 36,568 after synthesis (49,847 placed) | recorded | sign-off size check |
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
the two clocks as shift mode sees them, and reroutes what it changed. The lane reroutes every net.
The top holds its untouched routes fixed, but its detailed route still takes about as long as the
route stage's (the record 'ECO with held routes'). The top's tree stage stops its setup repair after a
fixed number of moves, and its routing stage repairs slew and setup after global routing and
delays the input ports' paths for hold, leaving hold between registers to the ECO. Outside the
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
flip-flops, and it has 36 scan chains of its own instead of 32. Later RTL changes need a reason from
a report, a review or a failing test.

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

Each stage writes a database under `build/` and a log with its run time. `THREADS` (default 8)
sets the OpenROAD thread count. A run repeats exactly only at the same thread count. The recorded
builds up to the skid build use 8, and the build of commit 288459f uses 12. `build/` may be a link to a cache folder.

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
