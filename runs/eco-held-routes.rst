ECO with held routes
====================

The timing ECO (``flow/eco.tcl``) edits the routed database and reroutes the nets that its edits
touch. Its detailed route took as long as the first one, because the detailed router routed every
net again. Track assignment read the same amount of work in both: on the top of the build with
region clock trees (the record 'Build with region clock trees'), the route stage assigned 301,560 vertical wires,
and an ECO that had touched 984 nets assigned 307,022. The router keeps no regular net's wires as
fixed. It routes every net that has a guide, and every net keeps the guide of the first route, so
the first iteration starts from nothing across the whole block. At the top that is about 24
minutes an iteration and most of two hours in all.

Holding the routes
------------------

Before its detailed route, the ECO now makes every untouched routed net special for the duration
of the route (``eco_hold_routes``). Each such net's wires are copied into special wires, which the
router treats as fixed shapes like the supply grid, its own wire is detached and kept, and its
guides are dropped. After the route the special wires are destroyed and each wire is attached
again. Three things were needed besides:

* A held net with a guide stops the router (DRT-0218, guide not connected to the design), so the
  guides are dropped and kept in the script.
* The router crashed with signal 11 at its very end, in ``updateDbAccessPoints``, while writing pin
  access points over the stored ones. The stored access points are destroyed before each route.
* A held wire on M1 to M3 can cover a pin of a new or resized cell. In the first trial one such
  short (a held M2 wire over a new clock buffer's pin) stayed through all 64 iterations. Nets with
  a wire over a changed cell's outline, grown by 0.2 um, are now rerouted with the touched nets.
  Clock nets are never freed this way, so the tree's wires stay as they are. A violation that a
  held net still takes part in after the last iteration frees that net, with its guides restored,
  for one more route.

Lane trials
-----------

Each trial repeated the lane's ECO on a routed lane with sign-off's parasitics of that lane, at 4
threads (3 for the last) on a loaded machine.

.. list-table::
   :header-rows: 1

   * - routed lane
     - routes
     - nets routed
     - track assignment (vertical wires)
     - violations after the last iteration
     - stage time
   * - region-tree build
     - all rerouted
     - all
     - 103,978
     - 0
     - 776 s
   * - region-tree build
     - held, first trial
     - 213
     - 1,222
     - 1 (short against a held wire)
     - 790 s
   * - region-tree build
     - held, with wires over changed cells freed
     - 1,237
     - 12,957
     - 0
     - 1,239 s

In the lane the held route is no faster. The router needs many more iterations around wires it
cannot move, and the full reroute of a lane takes only a few minutes of detailed routing. The lane
therefore reroutes every net (``eco_hold_routes`` 0).

Holding the routes did not make the lane's hold more predictable either. On the lane of the build
of the two-entry skid RTL, the ECO read +12.0 ps of hold at FF on the route's parasitics. Sign-off then
read -7.1 ps after the full reroute and -8.5 ps after the held one. In the held trial the capture
clock of the worst path (``u_pipeline.operand_4[221]``) arrived through a leaf whose parent net the
ECO had rerouted, because a sibling leaf was resized for clock-pin slew.

Top trial
---------

The top's ECO ran once on the routed top of the clean build at commit 093bca2
(the record 'Build of the two-entry skid RTL'), at 8 threads, with the routes held, 15 ps of hold margin, and sign-off's
parasitics of that routed top (404 s to extract at 6 jobs). On those parasitics the routed top
read -7.6 ps of setup at SS and -56.4 ps of hold at SS (-55.2 ps at FF).

.. code-block:: text

   RSZ-0034 Found 193 slew violations. ... Inserted 121 buffers in 152 nets.
   RSZ-0046 Found 806 endpoints with hold violations.
   final |  0 | 714 | 0 | +0.1% | -20.464 | -21.563 | u_overflow_stage.u_output.skid_valid_q/D
   RSZ-0064 Unable to repair all hold checks within margin.
   Hold delay round 1: 10 of 10 pins within the margin delayed
   worst setup slack at slow: -7.6   worst hold slack at slow: 21.1
   worst setup slack at fast: 225.7  worst hold slack at fast: 9.5

The hold repair's own stop (RSZ-0064) left ten pins under the margin, and the per-pin delay cells
took eight of them over it, so on the route's parasitics every hold check passes with at least
9.5 ps. Setup repair is off at the top, and the one setup miss stays. The edits touched 1,937 nets,
and 6,456 more ran over changed cells, so 46,545 nets were held. Track assignment then took 79,341
vertical wires instead of the first route's 301,560, but the first iteration still ran about 20
minutes, and the violations fell more slowly than in the first route (18,800, 4,217, 3,842, 326,
120, 112 after the first six iterations against 20,355, 2,836, 2,134, 104, 1, 0).
The first detailed route ended after its 16 iterations with 4 violations, in 96.6 minutes
against the first route's 87 minutes for its whole stage. The ECO then freed the 2 held nets that
took part in them and started its second route, which had not finished at this commit, so the
routed top's timing after the ECO has not been seen. At the top the held route kept the
untouched wires but saved no time in this trial, because the 714 hold buffers spread over the
whole strip freed nets everywhere.

Lane ECO settings
-----------------

The lane of the build of the two-entry skid RTL (the record 'Build of the two-entry skid RTL', 8 threads) missed hold by 7.3
ps at FF on ``ovf_ready`` into ``ovf_valid`` and clock-pin slew by 1.7 ps at TT on
``u_pipeline.operand_4[154]``, although its ECO had read +12.0 ps of hold on the route's parasitics.
Five ECO trials on that routed lane, each followed by sign-off's parasitics, slack and clocks
checks, found three causes.

* The reroute costs up to 19 ps of hold that the ECO cannot see. The lane's hold margin goes from
  12 to 20 ps, which takes about 1,020 hold buffers instead of 88.
* Resizing a far sink's leaf does not bring its edge under 60 ps, and the reroute makes it worse.
  A sink that is still over the limit after the resize now gets a buffer beside its pin, and the
  ECO aims at 55 ps at SS (``eco_clock_slew_ps``). The first version of this placed the buffer at
  the sink cell's origin. For an SRAM that is far from its clock pin, and that buffer delayed the
  SRAM clock by 53 ps and broke hold at its inputs, so SRAM clock pins are now left to their own
  tree and the buffer goes beside the pin.
* The flow gives crossings between ``clk`` and ``ring_clk`` no hold check, but in shift mode both
  trees carry ``scan_clk``, and sign-off read -0.06 to -5.7 ps there on the status synchroniser's
  first stage. The ECO now keeps those hold checks (``eco_crossing_hold`` in the timing
  constraints). Timed that way in an ECO session, the path read exactly sign-off's shift figure.

.. list-table::
   :header-rows: 1

   * - ECO on the clean build's routed lane
     - hold buffers
     - setup at SS (ps)
     - worst hold (ps)
     - clock-pin slew at TT (ps)
     - stage time
   * - clean build (all rerouted, margin 12)
     - 88
     - +2.7
     - -7.3 (shift, FF)
     - 61.7
     - 512 s
   * - routes held, margin 12
     - 88
     - +0.7
     - -8.5 (FF)
     - 79.0
     - 1,234 s
   * - routes held, margin 20
     - 1,012
     - +5.0
     - -5.7 (shift crossing, FF)
     - 69.0
     - 1,707 s
   * - all rerouted, margin 20
     - 1,012
     - +3.8
     - -0.06 (shift crossing, FF)
     - 64.3
     - 1,218 s
   * - and crossings, slew aim 50 ps, buffer at the cell
     - 1,016
     - +0.5
     - -9.6 (SRAM input, FF)
     - 65.6
     - 876 s
   * - and buffer at the pin, SRAM clocks left, aim 55 ps
     - 1,030
     - -0.7
     - +6.2
     - passes
     - 884 s

The last trial passes hold and clock slew and misses setup by 0.7 ps at SS on one path into data
store 2's write data. The ECO's setup repair stopped at -1.4 ps on its own figures (RSZ-0062).
These trials ran on a lane placed from the old constraints. The next build places the lane again,
so its figures will differ.
