Hold repair, tree balance and scan ports
========================================

These runs worked on the routed lane and top of the build of the two-entry skid RTL
(the record 'Build of the two-entry skid RTL', commit 093bca2), each on a copy of that build at 4 threads, to decide the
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

The ECO of commit 6e9c9d2 was run on the skid build's routed top with sign-off's parasitics, at 4
threads beside other runs. It repaired 193 slew violations and the one setup endpoint, and with a
10 ps margin it found 156 hold endpoints. After its repair it read +0.6 ps setup at SS and +9.5 ps
hold at FF (+18.1 ps at SS). It rerouted 650 touched nets and 2,648 more with wires over changed
cells, against 1,937 and 6,456 at the 15 ps margin, and held 50,987. Its pin access took 11
minutes, and its first detailed-route iteration had not ended after 23 minutes, when it was
stopped. The first iteration of the held-route ECO thus costs about as much as the route stage's
own, whatever the number of freed nets, and the top's ECO route remains the longest step of a
build.

Neither change has been through a whole build yet.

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

Build of these changes
----------------------

A clean clone of commit 288459f was started with ``make -j2 signoff THREADS=12`` into an empty
build folder. The lane went through synthesis (72.6 s), placement, scan (ring chain on port 1,
72 flops; 24 chains, longest 170), the tree and routing (891 s) as before. Its ECO stopped the
build four times, and each fix was pulled into the clone, which then rebuilt only the ECO:

#. The router stopped with DRT-1231 on ``u_pipeline.result[70]``'s scan enable (commit 288459f).
   The retry searched the error message, which holds only the code, for an older wording.
#. With the router's log searched and the stored access points dropped before the route
   (commit 6e9c9d2), the retry found no instance, because the stored instance name keeps its
   escapes.
#. With the name found (commit 80d454c), the second route, after the scan enable net's wires
   were destroyed, ran all 64 iterations and ended with 62 violations: M2 shorts and end-of-line
   keep-outs between the nets of new delay cells and their neighbours' pins.
#. Padding the delay cells by master (commit 8f8df9d) also padded the locked delay cells of the
   tree stage, and the legalizer's padding check failed on 2,121 of them (DPL-0033).

With only the new delay cells padded by one site (commit b426169), the ECO made 909, 39 and 19
pin delay cells in three rounds, and hold repair 50 buffers, which left +14.2 ps setup at SS and
+20.0 ps hold at FF on its own timing. It rerouted 1,993 nets, met DRT-1231 on the same pin twice,
and ended with 57 violations (18 shorts, 21 end-of-line keep-outs, 12 metal spacing, 4 end-of-line
spacing, 2 cut spacing), again around new delay cells. Run apart on the same routed lane with the
access points kept for the first route, the ECO stopped on the same pin three times. On the skid
build's lane the same pin-first step had routed with no violation, so the cause lies in this
lane's ECO placement near that flop and in the density of new delay cells, and it is not found
yet. In the ECO's final database the flop stands in a row of fillers, under
``u_pipeline.result[69]`` and directly above a new HB1 (``eco_hold_pin5723``, which delays
``u_pipeline.operand_4[70]``'s scan input). One-site padding keeps neighbours in a row apart but
not a cell above or below. Whether that cell takes the pin's access is not checked yet. The ECO now writes its placed edit
(``eco_placed.odb``) before its detailed route, so that the next failure can be inspected.

The lane's final stage, GDS and views were written from this ECO, and its sign-off and the top's
stages were still running when this record was written, so none of their figures is recorded
here.

The lane's sign-off of that build then ran on its final lane, and the top's placement was stopped
to leave the machine to the integration run. Sign-off read:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, setup at SS (func and mbist)
     - -8.0 ps, ``ovf_ready`` into ``u_overflow_buffer.read_pointer[2]`` through two new HB1 cells
       (1 of 8,275 endpoints), where the ECO's own timing had read +14.2 ps as the worst
   * - slack, hold at FF
     - +6.1 ps in func and mbist; -8.7 ps in shift, ``scan_in[1]`` into the ring chain's first
       flop ``ring_reset_n`` (2 endpoints)
   * - clocks
     - every item passes
   * - electrical, constrained, exceptions, crossings, sdc
     - pass
   * - DRC on 36 of 98 windows
     - the 30 M4.S.2 markers of the 'tool:' row alone, none of the router's 57 violations

The setup miss is a port path on which the pin-first step put two delay cells, whose new wires the
ECO could not time. The shift miss is the ring chain's scan input, now timed against ``ring_clk``
at its own port.
