Clean build at the pinned thread counts
=======================================

A clean ``make -j2 signoff`` of commit 2ffbfb7, which ran both levels at the old default of 8
threads, was reported to stop in the top's timing ECO: its detailed route met a pin without access
(DRT-1231, the scan input of ``gen_station[3].u_station.u_gather.u_skid.entry_data[299]``) in all
three of the stage's runs, so the top had no sign-off. The figures that the README and
``runs/signoff.csv`` gave come from the build of commit 6c9c9b7 (the record 'Build of the CONTROL
reset mend'), whose lane ran at 8 threads and whose top ran at 12.

Commit cb6223a makes those counts the defaults (``LANE_THREADS`` 8, ``TOP_THREADS`` 12). Commit
174fb18 lets the ECO make up to six runs, and a run that stops again on an instance already
recorded keeps its edit clear of that instance by a row and a half more for each stop.

This record covers two builds on this machine, which had been replaced, so both started from an
empty build folder:

* build A, ``make -j2 signoff`` in the project's checkout from commit cb6223a, with the ECO
  change of commit 174fb18 pulled in before the top's ECO began;
* build B, ``make top-eco`` with the default of commit 2ffbfb7 (8 threads), at the lowest CPU
  priority, on a copy of build A's lane and top synthesis, to see the reported failure.

The lane
--------

Build A's lane, at 8 threads, repeated the recorded lane. Its ECO stopped in its first run on
DRT-1231 on ``u_pipeline.result[70]``'s scan enable, as in every lane build since the record
'Build with repeaters and a restarted lane ECO', and its second run routed with 0 violations. The
lane's sign-off in the make (``-j 4 --record``) read SIGNOFF OPEN with DRC open on its 'tool:' row
alone (30 M4.S.2 markers inside data store 3), setup +16.7 ps at SS and hold +5.1 ps at FF, and
wrote the same rows into ``runs/signoff.csv`` as before.

On a copy of the routed lane, the lane's ECO was run by hand at 4 threads with the failing flop
recorded twice: it kept its edit 3 rows clear of the flop and routed with 0 violations, which is
the path of a second stop on the same instance.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage (SS unless marked)
     - build of commit 6c9c9b7 (12 threads)
     - build A (12 threads)
     - build B (8 threads)
   * - tree, and its repair
     - 16 leaf nets cut behind 47 buffers; setup -88.0 ps and hold -8.2 ps at FF after
       7,240 delay cells
     - the same figures
     - the same figures
   * - global route: overflow markers; setup; hold at FF
     - 102; -185.3 ps; -62.4 ps
     - 103; -156.9 ps; -76.7 ps
     - 99; -175.8 ps; -67.3 ps
   * - input ports' delay cells after global routing (pins in three rounds)
     - 542 of 545 in the first
     - 847 of 849, 455 of 487, 24 of 99
     - 538 of 539, 154 of 156, 4 of 6
   * - after the repair, legalization and reroute: setup; hold at FF
     - -76.1 ps; -34.9 ps
     - -163.5 ps (TNS -39.7 ns); -29.0 ps
     - -60.5 ps; -26.3 ps
   * - detailed route
     - 0 violations after four iterations
     - 1 violation after 16 iterations (6,895 s for the stage)
     - 0 violations after 16 iterations
   * - ECO on sign-off's extraction of the routed top: setup; hold at FF
     - -112.7 ps; -74.0 ps
     - -139.6 ps; -68.5 ps
     - -112.6 ps; -79.7 ps
   * - ECO after repair, its own timing: setup; hold at FF
     - +3.0 ps; -24.8 ps
     - -2.8 ps; -23.8 ps (255, 24 and 0 hold pin cells in three rounds)
     - +3.6 ps; -3.8 ps
   * - ECO detailed route
     - 0 violations, one run
     - one run, no pin without access; 1 M2 spacing marker after 16 iterations
     - first run in its detailed route when the machine was replaced; its result is lost

Up to the tree's repair, both builds repeated the build of commit 6c9c9b7 to the last figure. The
global route then differed between the two thread counts, and at 12 threads it also differed from
the build of commit 6c9c9b7, so on this machine a run of the top's route stage does not repeat
that build even at its thread count. The cause is not found. Build A's route left 847 input port
pins short of hold margin where the earlier build left 545, and their delay cells took setup after
the reroute to -163.5 ps.

Build A's ECO left one M2 metal spacing marker at (196.121, 83.745) um, between lane 3's abstract
and net18002, the net of a repeater (wire18003, BUFx16f) into lane 3's ``scan_in[2]``. The route
stage had ended with one marker between lane 3 and the same net, at (196.12, 81.19) um. Its final
stage read setup -68.4 ps at SS and hold -22.7 ps at FF.

Build A's sign-off
------------------

The make's top sign-off at ``-j 4`` was stopped and the same command was run at ``-j 12 --record``
in its place, to fit the session. The machine was replaced before the run ended, so its verdict,
its ``runs/signoff.csv`` rows and the checks still running then (clocks, exceptions, constrained,
sdc, goals, drc, mutants and others) were not seen. The checks that had ended read:

* PASS: lock, size, placement, structure, design, grid, equiv, crossings, bench, coverage, macros,
  parasitics, corners, power, lvs, gatesim, ir, rtl;
* OPEN electrical: two pins at 320.1 ps against the 320 ps slew limit at SS in func, shift and
  mbist, the D pins of station 0's overflow skid ``entry_data[81]`` and ``entry_data[17]``;
* OPEN slack: setup -68.4 ps at SS in func and mbist (14 of 20,843 endpoints, -168.7 ps in all),
  from ``gen_port[2]``'s ingress ``head_epoch`` to station 2's ``gen_transport[1].u_row.enable``;
  hold -21.8 ps at FF in func and mbist (9 endpoints, -98.6 ps in all) and -24.6 ps in shift (52
  endpoints), from ``ovf_ready`` into ``u_overflow_stage.u_output.skid_valid_q``;
* FAIL routing: the M2 marker above.

The own checks ran by their scripts on the final netlists and databases: flat timing fails (setup
-68.4 ps at SS; hold -32.6 ps at FF and -8.6 ps at TT in func and mbist, -23.2 ps at FF and +1.1
ps at TT in shift; setup +161.9 ps at TT and +217.1 ps at FF); the floorplan check, the four-state
reset (6 of 6), the flat scan shift (229 of 229) and the flat MBIST (4 of 4, 1,403 cycles)
pass. The macro spacing check and ``make handoff`` did not run.

The build's folders were lost with the machine, so its databases can't be read again.

Build C: clean make of commit deca3e9
-------------------------------------

On the next machine, ``make -j2 signoff`` of commit deca3e9 from an empty build folder (lane 8
threads, top 12) repeated the recorded lane (sign-off SIGNOFF OPEN on its DRC 'tool:' row, setup
+16.7 ps, hold +5.1 ps, ``runs/signoff.csv`` unchanged). The top repeated build B, not build A:
global route 99 markers, -175.8 ps and -67.3 ps at FF; -60.5 ps and -26.3 ps after the repair;
detailed route 0 violations (4,392 s for the route stage). Its ECO read -112.6 ps and -79.7 ps on
sign-off's extraction and +3.6 ps and -3.8 ps after its repair, as build B did, and its detailed
route then stopped on DRT-1231 on the scan enable of
``gen_station[3].u_station.u_gather.u_skid.entry_data[49]`` in the first iteration, in all six
runs, with the edit kept 1.5, 3.0, 4.5, 6.0 and 7.5 rows clear of the flop (4,176 s for the
stage). The make exited with status 2 and gave no top sign-off. So the change of commit 174fb18
does not mend the reported failure. The flop's neighbours in the sixth run's placed edit were the
same cells, at the same places, as in the routed top, and all its nets kept their routed wires.

On the lane's first-run placed edit, which stops on ``u_pipeline.result[70]`` in the router's third
iteration, the stop repeated in a new session; with the delay cell under the flop moved 0.76 or
1.62 um aside; with ``-min_access_points 6``; and with the net order shuffled by ``-or_seed 3`` or
``4`` (``-or_k 3``). With ``-or_seed 7 -or_k 3`` the same edit routed with 0 violations. On the
top's sixth-run edit, a detailed route with ``-or_seed 7 -or_k 3`` stopped on the same pin, and
one with every signal wire removed first was still in its first iteration (40%) when the session
ended. The record 'ECO that routes a stopping flop's nets anew' follows the stop further and
carries this build on to its sign-off.
