Build on one commit
===================

This record covers the first ``make signoff`` that ran from the top's synthesis to both levels'
whole sign-off runs and the own checks without a stage run by hand, and the three trials of the
repair after the top's global route that led to it. Every stage of the build ran on 8 threads,
the trials on 6.

What ran
--------

``make -j2 signoff THREADS=8 SIGNOFF_CORES=12 LANE_SIGNOFF_CORES=6`` in a fresh clone. The top's
stages from synthesis to the tree's repair ran at commit d26de71, and its routing, ECO, final and
GDS stages at commit 46bc3e4. The commits between them change only the routing stage and its
settings, which the earlier stages do not read. The route stage was started once at 85357f4 with
the repair after global routing off, and stopped about 25 minutes in, when the third trial below
had shown that the repair works; the make was then started again. Later, a ``make flat-timing``
in that clone began to rebuild the top's floorplan, grid and placement, because a pull had
renewed the constraints' dates; it was stopped, and the routed, final and GDS files of the build
were not touched. Flat timing was then run by its script alone.

The lane's stages were not run again. They were taken from the clean build (the record 'Clean build'),
whose lane was built at commit aa12808 with its final stage run again at 400fcc5, and marked up to
date with ``make -t``. Between those commits and 46bc3e4 the lane's scripts changed only in code
that the lane does not take: the grid stage's new stripes are the top's alone; the ECO's skip of
setup repair and its hold buffer limit are set only in the top's settings; the incremental global
routes now pass the stage's rounds, which for the lane are the default of 50, and leave to
overflow, which matters only where overflow is left and the lane's routes have none; and the
wider legalizer window is set only for the top. The lane's whole sign-off run in this make gave
the same figures as the clean build's to the last digit. This was reasoned and compared, not
rebuilt: a lane built from these scripts has not been compared with it.

Scan outputs in the top's constraints
-------------------------------------

The scan outputs' cross-clock bound moved from the ECO's constraints into the top's timing
constraints (commit d26de71). The tree's repair then started from -98.9 ps on registers, where it
had started from -427.6 ps on ``scan_out`` paths in the clean build, and ended at -61.0 ps setup
and TNS -33.5 ns on placement parasitics (clean build: -422.6 ps, -121.6 ns). Its hold repair found
7,030 endpoints at -141.4 ps, resized 172 cells, inserted one buffer and stopped at -46.2 ps
(RSZ-0064); the clean build's inserted 6,499 buffers and reached +12.0 ps. Why the repair stopped
so early was not found.

Repair after the top's global route
-----------------------------------

The three trials ran the route stage on the clean build's tree (the top's ``cts.odb`` of that
build) with this commit's constraints, on 6 threads, and stopped before detailed routing. On
global routes that tree read -254.1 ps setup at SS and -181.0 ps hold at FF, with 389 overflow
markers.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - outcome
   * - 1
     - slew, setup and hold repair with hold buffers up to 15% of the cells
     - slew: 53 pins, 41 buffers, in about a minute; setup: 2,330 endpoints, -224.1 to -186.3 ps
       with 445 Vt swaps in about ten minutes; hold: 3,691 endpoints at -181.0 ps, no progress
       line in 20 minutes, stopped. A stack sample showed the hold repair inside the global
       router's overflow count, rerouting the nets of each buffer as it was inserted.
   * - 2
     - the same without hold repair
     - legalization failed on one slew buffer, ``wire24996`` (DPL-0036)
   * - 3
     - the legalizer's window widened to 2,000 sites and 400 rows
     - legalized, the buffer moved 53.5 um; after the incremental route, -171.8 ps setup at SS,
       -86.4 ps hold at FF and 5 slew pins over the limit (worst 358.5 ps)

The incremental global routes now take the stage's rounds (8 at the top) and leave to overflow.
Without the option a call runs up to 50 rounds and allows no overflow; the ECO of the clean build
spent about 95 minutes in its call for 9,720 nets, and whether the rounds were the whole cause was
not measured.

In the build, global routing left 450 overflow markers, with -203.1 ps setup at SS and -146.3 ps
hold at FF. Slew repair buffered 166 nets (221 buffers) and setup repair made 536 Vt swaps
(-152.4 to -113.3 ps on its own estimate); after legalization (63.8 um at most) and the
incremental route, global routes read -104.4 ps setup at SS, TNS -87.3 ns, -108.0 ps hold at FF,
and 51 pins over the slew limit (worst 501.7 ps).

The top's ECO passes the routed database through (``eco_pass_through``), because its detailed
route repeats the whole top's, about 24 minutes an iteration however few nets changed, and its
setup repair on sign-off's parasitics made fewer than 10 moves in 25 minutes in the clean build.

Detailed routing took eight iterations to 0 violations (21,986 after the first); the route stage ran 5,366 s, the final
stage 203 s and GDS 22 s. The flow's final report read -127.9 ps setup at SS and -132.8 ps hold
at FF.

Sign-off
--------

The lane's whole run (``signoff run signoff/sma_lane.toml -j 6 --record``, beside the top's build)
gave the clean build's figures to the last digit: OPEN on slack (hold -0.665 ps at FF on
``u_pipeline.result[128]`` into ``u_pipeline.operand_4[128]``, in every mode; setup +11.5 ps) and
on DRC, whose 'tool:' row was tried again with signoff 1.6d and gave the same 30 M4.S.2 markers on
the kit macro's own shapes. Everything else passed.

The top's whole run (``-j 12 --record``, 3,062 s for its longest check) ended FAIL:

.. list-table::
   :header-rows: 1

   * - check
     - this build
     - clean build, routed top before its ECO
   * - setup at SS, registers
     - -127.9 ps, 2,237 of 20,004 endpoints, -101.5 ns in all (station 2's gather source register
       into ``gather_data[830]``)
     - -281.4 ps, 2,155 endpoints (port 2's head epoch into station 2's transport row)
   * - setup at TT
     - +15.4 ps
     - -20.4 ps
   * - scan outputs at SS (sign-off's output check)
     - -76.6 ps, 9 of 627 (lane 6's chain into ``scan_out[155]``)
     - -546.1 ps, 190 of 627
   * - hold at FF
     - -132.8 ps, 412 endpoints (station 3's transport row into its ``go_out`` scan input)
     - -174.1 ps, 2,902 endpoints (lane 1's ``res_group`` into station 0's gather skid)
   * - hold at SS
     - -64.1 ps from ``ovf_ready`` (55 endpoints); shift -120.2 ps on the control acknowledge
       synchroniser
     - -153.2 ps
   * - slew at SS, TT, FF
     - 336, 58 and 37 pins over 320 ps, worst 530.4 ps; no capacitance miss
     - 165, 37 and 28 pins, worst 988 ps; one net at 58.1 fF
   * - clock-pin slew at TT
     - 192.8 ps, 27 of 9,355 pins
     - 311.5 ps, 45 pins
   * - port register skew
     - 116.4 ps at FF (23 of 1,558)
     - 96.7 ps at FF (14 of 1,553)
   * - exceptions
     - FAIL: the two scan-output bounds of the timing constraints cover no path in any mode
     - pass (the bounds were in the ECO's constraints alone)
   * - IR drop, VDD and VSS
     - 1.48% and 1.43%
     - 1.48% and 1.43%
   * - power at TT
     - 451.1 mW
     - 445.2 mW
   * - DRC
     - 28 M4.S.2 markers inside lane 5's data store 3 ('tool:' row), 174 of 868 windows
     - the same

Routing (0 opens, shorts or rule violations), LVS, equivalence, crossings, constraints, the SDC
check, coverage (99.7% lines and branches), mutants (30 of 30, 19 of 20), IR and power passed.
The levels check is open because the lane's run is.

The sign-off audit's coverage table gave 9 and 215 endpoints to the scan inputs' two bounds and 0
to each scan-output bound, and the count of excepted endpoints stayed at 2,300, as in the clean
build without them. Yet the bounds change timed paths. Without them, the ring chains' scan outputs
fall under the general 937 ps bounds between ``clk`` and ``ring_clk``: sign-off's own table gives
``scan_out[155]`` a setup slack of +3.32 ns against the 5 ns bound in this run, and flat timing
sessions that read constraints without the bounds (commit e1c2e09, which moved them into the
flow's constraints alone and was reverted) gave -254.0 ps at TT in the path-delay group, on a path
from lane 6 into ``scan_out[155]``, where the same netlist with the bounds gives -63.9 ps in both func and mbist (at FF, -136.3
without and +76.4 ps with). The
audit appears to count an exception only where it changes a path's kind, not its limit (a
reading of its script, not confirmed). The bounds
stay in the top's timing constraints, and the miss stands as a 'tool:' row in
``signoff/pending``.

Own checks
----------

``make own-checks`` ran on the final lane netlist and this build's final top netlist:

- flat scan shift: 224 chains, 40,699 flops, every chain passes;
- flat MBIST: 1,403 cycles, and faults in lane 0's tag store, lane 3's data store 1 and lane 6's
  data store 3 each named alone;
- four-state reset: row_credit, row_up, res_valid, ovf_valid and ring_out known after reset;
- floorplan check: all items pass (top SLVT 7.4% of 41,823 cells, longest chain 298 flops);
- macro spacing: every M4.S.2 marker of both levels lies on the SRAMs' own shapes;
- flat timing fails in every mode and corner. The first run read constraints from two commits,
  because a pull during the run changed them, so it was run again alone at commit 94770e9:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - -275.4 / -82.4
     - -63.9 / -110.3
     - +76.4 / -132.8
   * - mbist
     - -275.4 / -82.4
     - -63.9 / -110.3
     - +76.4 / -132.8
   * - shift
     - +826.5 / -120.1
     - +862.2 / -97.9
     - +880.4 / -116.2

  The worst setup path at SS runs from ``scan_in[105]`` into lane 4's FIFO, which the flat netlist
  times through the lane's own wires to the flop and sign-off times at the lane's pin through its
  view; the worst hold path at FF is the one sign-off reports, station 3's transport row into its
  ``go_out`` scan input.

What this build shows
---------------------

- The worst setup paths now end on the gather registers and the stations' transport rows, and
  TT setup passes. The hold misses sit on station 3's transport rows and skids, the overflow port
  and the ring's synchronisers; no hold repair ran after the tree's (which stopped at -46.2 ps
  on placement parasitics with one buffer) or after global routing.
- The clock tree's leaf nets are wide: after the tree stage, 78 clock nets span more than 60 um,
  among them leaf nets of 10 to 12 loads over 110 to 122 um along the spine, whose heads are the
  balancing chains placed at the clock gates they delay. In the clean build's extraction one such
  net added 168 ps at FF ahead of station 0's gather skid, against a much smaller estimate
  before routing; the global routes of the tree stage moved clock arrivals by 17.5 to 147.7 ps
  (median 94.2 ps). This is the next thing to change for hold and port skew.
- The top's ECO cannot close these misses in one session while its detailed route repeats the
  whole top's. A repair before detailed routing or an ECO that routes only its own nets is needed.
