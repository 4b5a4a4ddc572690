ECO that routes a stopping flop's nets anew
============================================

Clean ``make -j2 signoff`` runs of commits 2ffbfb7 and deca3e9 stopped in the top's timing ECO:
in every run of the stage the detailed route met a pin without an access point (DRT-1231), so the
make gave no sign-off of the top. Build C of the record 'Clean build at the pinned thread counts'
(commit deca3e9) stopped in all six runs on the scan enable of
``gen_station[3].u_station.u_gather.u_skid.entry_data[49]``, with the edit kept 1.5 to 7.5 rows
clear of the flop. This record covers the cause as far as it was measured, the change of commit
c9953ec, and the same build carried on from its routed top with that change.

Where the router stops
----------------------

Both flops that stopped an ECO here are SDFHx1 cells, and both stops were on the scan enable. The
pin's M2 shape runs along the cell's lower edge from 0.211 to 1.229 um, with M1 stubs at each end.

.. list-table::
   :header-rows: 1

   * - stop
     - flop origin (nm)
     - SE shape starts at (nm)
     - nearest 570 nm routing cell edge
     - router iteration
   * - lane, ``u_pipeline.result[70]``
     - 40,824
     - 41,035
     - 41,040 (5 nm inside the shape)
     - third
   * - top, ``gen_station[3]...entry_data[49]``
     - 498,528
     - 498,739
     - 498,750 (11 nm inside the shape)
     - first

The routing cell grid is the one the router reports (GCELLGRID, step 570 nm from 0, at both
levels). The lane flop's stored access point for SE lies at x = 41,049 nm, 9 nm right of that
edge. So in both stops the pin reaches a few nanometres into a routing cell that holds none of its
access points. The route stage routed both flops, at the same places, without a stop, and the
guides of the top flop's five nets within 1.2 um of it were the same in the routed top and in
the ECO's edit. Why the
ECO's route, and not the route stage's, takes the pin into that cell was not found: the router's
source is not on this machine.

Probes
------

Each probe ran the ECO's detailed route, as ``flow/eco.tcl`` calls it, on the placed edit that
the top's sixth ECO run of build C had written, at 6 threads, after one change:

.. list-table::
   :header-rows: 1

   * - change before the detailed route
     - result
   * - ``-or_seed 7 -or_k 3``
     - stopped on the same pin, first iteration
   * - wires of the flop's five nets destroyed, guides kept
     - passed the point where every run had stopped; first iteration ended with 8,469 markers
   * - flop flipped to MY in place, wires of its five nets destroyed
     - passed the point where every run had stopped (stopped by hand at 50%)

A probe with every signal wire destroyed had passed 40% of its first iteration, with 5,299
markers, when the previous session ended; it was not run to the end.

The change (commit c9953ec)
---------------------------

The ECO still records the instance that each stop names, and the next run keeps its edit 1.5 rows
clear of every recorded instance (the margin no longer grows). An instance recorded twice or more
also has the wires of all its nets destroyed, guides kept, just before the detailed route. The
lane's stop is mended in its second run by the keep-clear margin alone, in every recorded lane
build, so its path does not change. In the clean build of commit c9953ec below, the lane's ECO
stopped once on ``u_pipeline.result[70]``, routed with 0 violations in its second run, and wrote
a database byte for byte equal to build C's.

Build C carried on from its routed top
--------------------------------------

In build C's folder, with the checkout moved to commit c9953ec,
``make -o build/sma_lane/eco.odb -j2 signoff`` ran the lane's sign-off, the top's ECO, final
stage, GDS and sign-off. ``-o`` kept the lane's ECO, whose stamp the new ``flow/eco.tcl`` changes,
from running again, since a new lane database would have rebuilt the top from its clock tree.
``own-checks`` calls make again without ``-o``, and its first run started to rebuild the lane's
ECO, so it was stopped, and the own checks and ``make handoff`` were run as targets of the same
``make -o build/sma_lane/eco.odb`` instead.

The top's ECO stopped twice more on the same flop (first iteration, at 40%, as before). Its third
run destroyed the wires of the flop's five nets and routed:

.. list-table::
   :header-rows: 1

   * - step of the third run
     - figure
   * - on sign-off's extraction of the routed top: setup at SS; hold at FF
     - -112.6 ps; -79.7 ps
   * - after the repair, its own timing: setup at SS; hold at FF
     - +3.6 ps; -3.8 ps
   * - detailed route markers after iterations 1 to 7
     - 8,469; 617; 347; 21; 6; 6; 0 (13 min 19 s at 12 threads)
   * - the stage, three runs
     - 2,648 s, 17.0 GB peak
   * - final stage, its own extraction: setup at SS; hold at FF
     - -104.0 ps; -5.3 ps

Sign-off of the top (``signoff run signoff/sma_top.toml -j 12 --record``) read SIGNOFF FAIL:

* PASS: size, placement, structure, grid, crossings, equiv, design, bench, coverage, macros,
  parasitics, corners, lvs, power, ir, gatesim, rtl, mutants, exceptions, clocks, constrained,
  sdc, goals;
* FAIL routing, on its pending row alone: the route has no marker, so the row (the M2 marker of
  build A) failed as stale; ``--only routing,slack,electrical`` run again without it read routing
  PASS (6 of 6), slack and electrical OPEN as above (the row now describes build D's marker);
* OPEN slack: setup -104.0 ps at SS in func and mbist (7 of 20,843 endpoints, -193.8 ps in all),
  from ``gen_station[3].u_station.idle_q[0]`` to ``u_drain_control.lanes_idle_q``, whose D pin
  takes a 358 ps edge from the repeater ``place13475`` (BUFx3) into 47.1 fF; hold -7.9 ps at FF
  in func and mbist (2 endpoints) and -9.9 ps in shift (2 endpoints), from ``ovf_ready`` into
  ``u_overflow_stage.u_output.skid_valid_q``;
* OPEN electrical: that D pin, 358.0 ps at SS and 328.1 ps at TT against 320 ps, in every mode;
* OPEN drc: 28 M4.S.2 markers inside lane 5's data store 3, on the 'tool:' row;
* OPEN levels: the lane is SIGNOFF OPEN on its own DRC 'tool:' row.

The lane's sign-off in the same make repeated the recorded lane (SIGNOFF OPEN on DRC alone, setup
+16.7 ps, hold +5.1 ps, 30 M4.S.2 markers). ``runs/signoff.csv`` holds the top's new figures.

The own checks, run as make targets on the final netlists and databases: the flat scan shift (229
of 229), flat MBIST (4 of 4, 1,403 cycles), four-state reset (6 of 6), floorplan check and macro
spacing check (30 lane and 28 top markers, each on the SRAM's own shapes) pass. Flat timing fails:
setup -104.0 ps at SS in func and mbist (+145.1 ps at TT, +230.9 ps at FF); hold -26.0 ps at FF
and -6.6 ps at TT in func and mbist, -21.4 ps at FF and -0.7 ps at TT in shift, worst from
``ovf_ready`` into ``u_overflow_stage.u_output.skid_valid_q``; shift passes at SS.
``make handoff`` wrote the views of both levels: 64 load checks pass, and the top's slow view gives
the top's own port slacks within 18.74 ps (2% of the period) of the layout's, the largest
difference +7.9 ps in setup (``row_data[127]``) and -9.4 ps in hold (``scan_in[40]``).

A clean build of commit c9953ec
-------------------------------

Build D is ``make -j2 signoff`` of commit c9953ec from an empty build folder, started while build
C's own checks ran. Its lane repeated build C's: the ECO stopped once on ``u_pipeline.result[70]``
and wrote a database equal to build C's, and the lane's sign-off read SIGNOFF OPEN on its DRC
'tool:' row alone. The top's floorplan database equals build C's; its global route left 105
overflow markers (99 in build C), and its route stage ended with one M2 marker after 16
iterations (4,095 s). Its ECO read -192.9 ps and -43.0 ps on sign-off's extraction and +3.3 ps and
-23.2 ps after its repair, rerouted 1,356 nets and made one run, with no pin without access; its
detailed route went from 8,646 markers to 1 in six iterations and kept that one to the end (1,301
s for the stage). Its final stage read -58.8 ps and -21.7 ps.

The top's sign-off in the make (``-j 12 --record``) read SIGNOFF OPEN (23 passed):

* OPEN routing: one M2 metal spacing marker at (196.121, 94.185) um between lane 3's abstract and
  ``net15437``, against the pending row of build A's marker at the same x;
* OPEN slack: setup -58.8 ps at SS in func and mbist (2 endpoints, -95.1 ps in all), from
  ``gen_station[3].u_station.idle_q[0]`` to ``u_drain_control.lanes_idle_q``; hold -21.0 ps at FF
  in func and mbist (9 endpoints) and -22.8 ps in shift (9 endpoints), from ``ovf_ready``;
* OPEN electrical: 10 pins over 320 ps at SS and TT and 9 at FF, worst ``_46138_/A2`` at 383.3 ps
  at SS (380.4 ps at FF), and ``lanes_idle_q``'s D pin at 359.2 ps at SS;
* OPEN drc on the 'tool:' row (the same 28 M4.S.2 markers) and levels on the lane's verdict.

Its own checks in the make: the flat scan shift (229 of 229), flat MBIST (4 of 4), four-state
reset (6 of 6), floorplan check and macro spacing check (30 and 28 markers) pass; flat timing
fails, setup -58.8 ps at SS in func and mbist, hold -30.5 ps at FF and -1.9 ps at TT in func and
mbist and -28.1 ps at FF in shift. ``make handoff`` wrote the views; its 64 load checks pass and the
top's slow view gives its port slacks within 18.74 ps. Both sign-off runs exited 0 (OPEN), and the
make ended with "Error 1" on its signoff target after every part had run, on the failing flat
timing check. ``runs/signoff.csv`` holds build C's figures, not build D's.

Open
----

* The cause inside the router is not found, so the change mends the stop after it has happened
  twice on an instance: each instance that stops costs two runs, about 12 minutes each at the top,
  and the six runs allowed mend at most two instances.
* The top's global route does not repeat at a fixed thread count (99, 102 and 103 markers in
  three builds at 12 threads), so a clean build may stop on other pins.
* The setup, hold and slew misses above remain.
