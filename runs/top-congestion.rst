Top global-route congestion
===========================

The build with region clock trees (the record 'Build with region clock trees') left 190 overflow markers after the
top's first global route. The route stage was run again from that build's ``cts.odb`` at 4 threads,
stopped after the first global route, and reproduced the build exactly: the same route guide, 190
markers, setup -184.0 ps at SS and hold -66.1 ps at FF on global-route parasitics.

Note that the build's ``reports/congestion.rpt`` holds 398 markers. The repair's incremental route
wrote into the first route's report, so the figures below come from the rerun.

Where the overflow lies
-----------------------

The lane abstract obstructs M1 to M5 over 126 of the 135.5 um of core height, so over the lanes
the top has only M6 for horizontal wires and M7 for vertical ones. Most markers lie there, not in
the spine.

.. list-table::
   :header-rows: 1

   * - region
     - direction and layer
     - markers
     - tracks over
   * - over lanes 0 to 4, mostly lanes 0 and 2 at x 140 to 240 um
     - horizontal, M6
     - 143
     - 149
   * - over lanes 1 to 3
     - vertical, M7
     - 15
     - 19
   * - spine at stations 0 and 1
     - horizontal, M2, M4 and M6
     - 32
     - 42

138 of the 143 M6 markers are short by exactly one track. Signal nets make 95.3% of the passes
through marker tiles and clock nets 4.7%. A cut through station 1 at x 200 um is crossed by 1,181
nets: the gather chain (286), scan ports of lanes 2 to 7 (273), rows for stations 2 and 3 (248),
station 1's rows (127), the ring chain (97) and the overflow chain (66). On average M6 is about
62% used across that cut, so the excess is local.

Three things add to it. The 20% reserve keeps 7 of the 9 M6 tracks of a 0.57 um tile, far more
than the supply straps take (2.84% of M6). The legalizer puts 131 cells into the 2.592 um gap west
of lane 2, among them the output inverters of station 1's row registers for lane 2, whose nets
then cross lane 2 on M6 along one tile row (119 marker passes). Station 1's region heads and delay
chains put 82 large clock buffers into the spine at x 210 to 220, which fills it to 73% against 45
to 50% beside it and makes the column of spine markers at x 213.

Trials at global route
----------------------

Each trial started from the same ``cts.odb`` and stopped after the first global route. The gap
trials blocked the gaps after the tree and moved the gap cells into the spine, which stands in for
a placement change without placing again.

.. list-table::
   :header-rows: 1

   * - trial
     - markers
     - M6 overflow
     - setup at SS (ps)
     - hold at FF (ps)
   * - build's settings
     - 190
     - 1,334
     - -184.0
     - -66.1
   * - M6 and M7 reserve 0.1
     - 11
     - 592
     - -176.9
     - -69.0
   * - and gap cells moved into the spine
     - 39
     - 906
     - -145.7
     - -54.9
   * - and M4 reserve 0.1
     - 24
     - 1,108
     - -126.2
     - -39.9

The M6 and M7 reserve of 0.1 is in ``flow/settings_top.tcl``. Over the lanes neither layer has cell
pins below it, so the reserve only protects the detailed router's via access there. Keeping cells
out of the gaps gains 31 to 50 ps of setup, but the moved cells pack into station 1's spine beside
the clock buffers and raise the spine markers, so it waits for a placement run that places them
there from the start. A wider M6 strap pitch would free about 4% of M6 at a cost in IR margin, and
M8 and M9 carry the bump mesh, so neither was tried.

The reserve was tried again on the tree of the build of the two-entry skid RTL
(the record 'Build of the two-entry skid RTL'), whose own route used 0.2. The first global route left 7 markers instead of
268, and after the repair 56 instead of 559. Setup at SS after the repair went from -46.3 to +1.3
ps, and hold at FF from -44.9 to -69.2 ps. That build's tree was balanced on global routes made
with the old reserve, which may account for part of the hold loss, but that was not checked. Hold
after routing is repaired by the ECO.

A trial that kept cells out of the gaps during placement emptied the three gaps (119, 29 and 4
cells before) and left station 0's spine 48% full instead of 67%, but the scan stage's repair put
35 buffers back into them, and the tree stage then stopped on an assertion in the tree builder
while clustering station 1's clock gates, one of which the blockage had pushed into the spine's
part of the gap. The blockages are not used.

Not checked: no detailed route ran with the new reserve, so its effect on the detailed router's
run time and violations is unknown, and the repair after global route was not run in the trials.
