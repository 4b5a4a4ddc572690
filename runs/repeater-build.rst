Build with repeaters and a restarted lane ECO
=============================================

This record covers the fixes to the lane's timing ECO that its sign-off misses of commit 288459f
called for (the record 'Hold repair, tree balance and scan ports'), the top's repeaters and slew
margin, a tree builder abort that the repeaters brought out, and the build of commit 391ddfc
that carries them.

Lane ECO trials
---------------

Each trial repeated the lane's ECO (``flow/eco.tcl``) on the routed lane of commit 288459f with
sign-off's parasitics of that lane, at 6 threads. The lane's routed database of the build below,
made at 8 threads, gave the same ECO figures to the last digit.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ECO's own figures
     - detailed route
   * - A
     - ring inputs' minimum delay moved by the difference of the two trees' mean arrivals
       (-17.2 ps); no padding of the delay cells; stored access points kept for the first route
     - 912, 38 and 19 pin delay cells, 17 hold buffers; +14.2 ps setup at SS, +20.0 ps hold at FF
     - DRT-1231 on ``u_pipeline.result[70]``'s scan enable in the third iteration; stopped
   * - B
     - ring inputs counted from the mean early arrival over all registers less the ring
       registers' mean late arrival (-49.7 ps); the n-th delay cell on a pin keeps n times 15 ps
       of setup; cells of the edit beside the failing pin moved away in the same session
     - 957, 53 and 19 pin delay cells, 17 hold buffers; +14.2 ps and +20.0 ps
     - DRT-1231 on the same pin; the move stopped on a locked cell (ODB-0359)
   * - C
     - as B, with the move fixed
     - as B
     - DRT-1231 on the same pin; two delay cells moved 2 um away, and the second route in the same
       session started at 6,570 violations and ended at 66
   * - D
     - on DRT-1231 the stage records the instance and exits with status 3, and
       ``flow/eco_attempts.sh`` runs it again from the routed lane, with the edit legalized clear
       of that instance (a placement blockage a row and a half around it)
     - as B in both runs
     - first run stopped on the same pin; the second routed 2,109 nets with 0 violations
       (1,238 s for both runs)

The stored access point of the failing pin was present in the routed lane and in the ECO's placed
edit, the flop kept its master and place, and pin access found every pin at the start of the
route (``#stdCellPinNoAp = 0``). The router lost the pin only when it ripped the scan enable net
up in its third iteration, after the edit had put new delay cells in the rows above and below the
flop. The cause inside the router is not found. A second route in the same session starts from
the first one's remains and did not converge, while a fresh run whose edit keeps clear of the
flop routed clean.

The padding of the delay cells (one site on each side) is dropped: it made the legalizer move
1,040 cells, and the router still left 57 violations.

Top repeaters and slew margin
-----------------------------

The skid build's sign-off read 139 pins over the 320 ps slew limit at SS, most of them port
buffers that drive scan inputs 477 um from the west edge to lanes 6 and 7 without a repeater. The
repair after global routing had left 30 and called its own estimate clean. The specification now
derives a repeater spacing of 130 um (section 'Repeaters'), which ``repair_design`` enforces at
placement, after the tree and after global routing, and the repair after global routing keeps 20%
of the slew and capacitance limits. The tool warns that the spacing is below the 173 um that it
would choose for delay (RSZ-0065).

Tree builder abort
------------------

With the repeaters, the top's tree stage aborted on a failed assertion in
``cts::SinkClustering::findBestMatching``. The last net it started on, station 1's head, clocked 11
clock gates and 96 registers, and the clock gates were clustered in groups of up to 12. Every
earlier build had at least 12 on each head. With a size of 11 the stage ran. The stage now cuts
the size to the fewest clock gates or lanes on any clock net that also clocks registers (commit
a2c28e4).

Top trial of these changes
--------------------------

The top was built on a copy of the lane of commit 288459f, through routing, at 7 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - +29.2 ps setup at SS after legalization (+23.2 ps in the skid build); repair_design put
       3,142 buffers in 900 nets (2,675 in 744)
   * - tree and repair
     - 7,170 hold buffers, -9.9 ps hold at FF (RSZ-0064); -6.7 ps setup at SS
   * - global route
     - 76 overflow markers, all of one track, in the spine between the lane rows and where it
       meets the west end; -144.1 ps setup at SS, -65.3 ps hold at FF before repair
   * - repair after global route, 20% slew margin and 130 um spacing
     - repair_design inside the incremental global route reported no progress after 36 minutes;
       stopped
   * - the same, 130 um spacing alone
     - no progress after 12 minutes; stopped
   * - the same, neither (commit e9ce3c5)
     - repair_design 37 nets, 57 buffers, in about a minute; setup repair -144.1 to -53.1 ps
       (252 cells swapped to a faster Vt); 94 and 2 port hold delay cells; after legalization
       and rerouting -17.0 ps setup at SS, -34.0 ps hold at FF (global-route parasitics, which
       read hold between registers far worse than sign-off does), 16 pins over the slew limit
       (worst 344.9 ps); the skid build read -46.3 ps and 30 pins there

The trial was stopped before its detailed route, to leave the cores to the build.

Build of commit 391ddfc
-----------------------

A clean clone of commit a2c28e4 was started with ``make -j2 signoff THREADS=8`` into an empty
build folder. Once the lane was routed, the make was stopped, commit 391ddfc (the ECO of trial D)
was pulled, and the make started again, which kept every finished stage and ran the ECO. The lane:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - route
     - 1,165 s at 8 threads
   * - ECO
     - as trial D: the first run stopped on DRT-1231 on the same pin, the second routed with 0
       violations
   * - sign-off
     - every check passes but DRC, which stays open on the 30 M4.S.2 markers of the 'tool:' row
       (all on the macro's own shapes by ``make macro-spacing``); slack passes in every mode and
       corner, setup +16.7 ps at SS and hold +4.8 ps at FF; clocks pass

.. code-block:: text

   PASS  clocks       21 of 21 items passed
   FAIL  slack        54 of 55 items passed
           fail pending/*: nothing fails under the pending row sma_lane:slack: remove the row
   figures: ... setup_slack_ns=0.0167 hold_slack_ns=0.004813 timed_endpoints=26085 ...

The top of that build was started with ``make top-gds THREADS=8`` on the built lane, first at
commit 391ddfc and then, after the top trial above, from its tree stage again at commit e9ce3c5
(the make was stopped twice at a stage boundary to pull the route settings, and kept every
finished stage):

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement (908 s)
     - +40.4 ps setup at SS after legalization
   * - tree (1,836 s) and repair (931 s)
     - clock gates clustered in groups of up to 11 (station 1's head); hold repair from -127.1 ps
       (6,786 endpoints) to -6.8 ps at FF. The tool reported 14 hold buffers inserted (RSZ-0032)
       with 1.0% more area, and the database holds 7,201 ``hold*`` cells, so the count in that
       message is not the number inserted. Setup -71.1 ps at SS on placement parasitics.
   * - global route
     - 89 overflow markers; -107.5 ps setup at SS, -55.4 ps hold at FF
   * - repair after global route
     - repair_design 35 nets, 50 buffers; setup repair to -78.8 ps (384 Vt swaps); 490 and 61
       port hold delay cells (5 pins left, whose setup would not take one); after legalization
       and rerouting -15.5 ps setup at SS and -33.2 ps hold at FF on global-route parasitics
   * - detailed route (route stage 6,799 s at 8 threads)
     - 19,839, 3,014, 2,138, 87, 12, 12 and 0 violations after its first seven iterations;
       1,030,583 um of wire

The top's ECO then stopped in its first step: sign-off's extraction of the routed top found no
parasitics on 467 nets, all of them nets of the route stage's port hold delay cells, which
``insert_buffer`` names like their cells (``hold_delay26386`` is both a cell and its output net).
The final stage has always renamed such nets, and the ECO rule now does so in the routed
database before the extraction (commit ae55c3c, 550 nets renamed). The make was started again
from there; the extraction then passed (538 s). On those parasitics the ECO read the routed top
at -2.1 ps of setup at SS, -49.0 ps of hold at SS and -47.8 ps at FF (its own timing, which also
keeps the hold checks between the two clocks for the shift mode), with 113 slew violations and
218 hold endpoints to repair. The ECO's result, the top's sign-off and the own checks of this
build were not reached at this commit.
