Hold repair, tree balance and scan ports
========================================

These runs worked on the routed lane and top of the build of the two-entry skid RTL
(runs/skid-build.rst, commit 093bca2), each on a copy of that build at 4 threads, to decide the
changes that went into commits 313e4d9 to 288459f ahead of the next whole build.

Hold after the top's global route
---------------------------------

The route stage at the top skipped its hold repair (``route_hold_buffer_percent 0``), because it
had made no progress in 20 minutes in an earlier build. Run again on the skid build's tree with
10% of the cells allowed, it again printed no iteration in 16 minutes on 1,108 failing endpoints.
A stack taken from the running process shows why: every buffer that ``repair_timing -hold``
inserts calls ``updateDirtyRoutes``, and the global router maze-routes that buffer's nets through
the congested spine before the next buffer.

The global route also reads hold between registers far worse than sign-off does on the detailed
routes. The skid build's route stage read -43.6 ps at FF and -2.4 ns of negative hold slack after
its global route, and the same tree routed again with the present 10% reserve on M6 and M7 read
-48.4 ps and -13.1 ns, while sign-off of the routed top found 12 to 33 endpoints failing by
mode and corner, the worst from ``ovf_ready``. On sign-off's parasitics of that routed
top, with the crossing hold checks on, the hold endpoints fall as follows:

.. list-table::
   :header-rows: 1

   * - hold slack
     - endpoints
   * - below 0 ps
     - 33
   * - 0 to 5 ps
     - 27
   * - 5 to 10 ps
     - 96
   * - 10 to 15 ps
     - 651
   * - 15 to 20 ps
     - 2,051

The worst are ``u_overflow_stage.u_output.skid_valid_q`` (-56.4 ps), ``ovf_valid`` (-46.9 ps),
a row register of port 7 (-39.2 ps) and the overflow and result skids' read pointers, all behind
input ports, and the control acknowledge synchroniser's first stage (-30.0 ps), a crossing.

The route stage now gives delay cells only to the endpoints whose worst hold path starts at an
input port (``delay_hold_pins`` in flow/platform.tcl). It chooses every cell of a round before it
inserts any, so that one route update takes all their nets. On sign-off's parasitics of the
routed top it delayed 53 pins, then 7, in 4 s, and hold went from -56.4 to -16.3 ps at SS and
from -55.2 to -23.0 ps at FF, the rest being register paths. The register paths stay with the
ECO, whose margin goes from 15 to 10 ps: 156 endpoints lie under 10 ps and 807 under 15 ps, and
each buffer frees the routes around it. The ECO's setup repair is turned on with 50 moves, since
one endpoint failed setup (-7.6 ps, station 3's ``lane_rst_n`` into ``credit_return[7]``).

Neither change has been through a routed top yet.

The two trees at the lanes' pins
--------------------------------

The flat unit failed shift hold on lane 6's status synchroniser by 83.5 ps at SS, from
``u_status_sync.request`` on the core tree into the ring tree's first stage. The table gives
each pair's ``ring_clk`` pin arrival less its ``clk`` pin arrival at SS in ``shift`` (late
arrivals with derate; ``func`` agrees within 1 ps).

.. list-table::
   :header-rows: 1

   * - timing of the skid build's top
     - pair 0
     - pair 1
     - pair 2
     - pair 3
   * - tree stage, placement parasitics
     - -14.9
     - +2.6
     - +5.4
     - +2.6
   * - tree stage, its own global route
     - -22.6
     - -10.0
     - -2.9
     - -3.8
   * - route stage's global route
     - -10.7
     - -1.6
     - +10.2
     - +39.8
   * - routed top, sign-off's parasitics
     - -1.7
     - +0.9
     - +9.6
     - +35.5
   * - the tree routed again with the route stage's 8 rounds
     - -38.6
     - -7.0
     - +40.5
     - +17.9

The tree and its repeaters do not change after the tree stage. The balance moves with the global
route that the trunk nets get: the same tree routed twice gives pins up to 40 ps apart in either
direction. On the route stage's route the ring trunk's net before pair 3's tap took an 88 um detour
on M7 (18 to 24 fF, 1.8 to 2.3 kOhm) behind a ``BUFx5`` that ``repair_clock_nets`` had sized on
placement estimates, while the core trunk has a ``BUFx12f`` there. Extraction follows the route
stage's global route within about 5 ps, and the scan clock muxes differ by less than 1 ps.

A tree with ``BUFx12f`` repeaters at most 80 um apart on both trunks was tried on the same placed
top (1,957 s at 4 threads). Its flops sat at a median of 837 ps, against 855 ps, but its pins were
no better: +34.3 ps on pair 3 and -22.3 ps on pair 1 on a global route of 8 rounds, because the
ring trunk's centre net, which is not repeated, took a 30% heavier route. It was not adopted.
Keeping the trunk nets off detours, or balancing the two trees' pins against each other in finer
steps than one 17 ps buffer, is still to be tried.

Besides the pin skew, the two trees share no buffer below the scan clock muxes, so on-chip
variation on about 1,050 ps of unshared tree adds about 50 ps at SS to every crossing in shift.
The lane's ECO therefore now closes hold on every path between its two clocks with 100 ps more
uncertainty (constraints/sma_lane/eco.sdc), which covers up to 45 ps between its pins. That has
not been run yet.

Lane ECO on setup
-----------------

The ECO of commit c1a5428 left the skid build's routed lane at -0.7 ps setup at SS in sign-off
(``u_pipeline.result[174]`` into data store 2's ``wdata_in[53]``). Hold repair had buffered a
driver for all its hold loads: an HB4 of 111 ps at SS landed in front of a buffer that also feeds
data store 2's write data. The clock-sink changes were not the cause; they moved setup from -41.6
to -41.5 ps. Hold endpoints now first get a delay cell beside their own pin, in the largest size
that leaves 15 ps of setup at SS, and SRAM pins are left to hold repair.

.. list-table::
   :header-rows: 1

   * - trial
     - setup at SS
     - hold at FF
     - clock-pin slew at TT
   * - ECO of commit c1a5428
     - -0.7 ps
     - +6.2 ps
     - 47.5 ps
   * - pin cells first, SRAM pins included
     - -0.3 ps (data store 1, through an HB1 legalized away from its pin)
     - +6.0 ps
     - 50.5 ps
   * - pin cells first, SRAM pins left to hold repair
     - +3.2 ps (clock gate enable from ``res_ready``)
     - +6.0 ps
     - 51.3 ps

In the last trial sign-off's slack, clocks and electrical checks passed. Hold repair then took
127 buffers, against 1,030. The ECO ran 910 s at 4 threads on a loaded machine.

Scan ports
----------

Each level now keeps its ring flip-flops in one chain on a fixed port, and every scan port is timed
in ``func`` and ``mbist`` against the clock of its own chain (the specification's section on ring
chains). With these constraints, sign-off of the skid build's lane passes its crossings,
constrained and exceptions checks, and the top passes its crossings check. The chains of that
build were stitched before the change, so its ports do not all match the new assignment, and the
top's constrained and exceptions checks on a new build decide.

Hand-off
--------

``make handoff`` on the skid build stopped first on the ECO's crossing-hold guard in the
constraints, then in its load checks on relative paths after a change of folder. With both fixed
it wrote all 29 files and its manifest: 64 load checks passed, and the top's SS view gave every
port's slack within 7.9 ps of the top's own timing (tolerance 18.74 ps).
