Split clock leaves and estimated ECO wire
=========================================

This record follows the two causes that the record 'Top ECO and sign-off of the repeater build'
left open at the top, the changes made for them, the trials that judged the changes on that
build's databases, and the build that took them (the repeater build's folder, restarted at commit
bdac084 and later, 8 threads).

Causes
------

The result skid's port registers. On the routed top of commit e9ce3c5, the read pointer copies
``u_result_stage.u_output.gen_read[0..4,6,7].read_pointer_q`` hung on one clock leaf net, driven
by the last buffer of a balancing chain (``clk_group_0_2_226``) that stood at the first pin's place
(613.98, 13.50) um. The leaf's sinks ran along the east edge from y = 13.8 to 92.9 um, so the far
copies came late and with slow edges. The ECO then buffered the two clock pins over its 55 ps
limit at SS (``Buffered 2 clock pins of clk_group_0_2_226_018871/Y``), which added one more
BUFx12f (37.8 ps at FF) in front of read pointers 6 and 7. In sign-off those copies sat 70 to 78
ps after the port registers' mean arrival (the port skew miss) and set the hold misses from
``res_ready``, whose minimum budget of 0 ps counts from a register at the mean.

The ECO's slew repeaters. In the trial of commit 783358d on the same routed top, the 20 pins over
the slew limit at SS after the ECO were, but for one, at the ends of new nets of the ECO's own slew
repair: a BUFx2 repeater (``wire26946`` and its like) driving 88 to 91 um to one load, read 360 to
467 ps at SS. The repair timed its new nets with no wire, since sign-off's parasitics cover only
the routed nets and the ECO had no estimate for the others (EST-0027).

Changes
-------

- Commit 50a6c3d, with the span moved into the tree stage by the next commit: after the tree
  builder and before the balancing, ``flow/cts_top.tcl`` cuts every clock leaf net whose sinks
  span more than 40 um in either direction into clusters within that span, each behind a BUFx12f at
  its centre, and puts each balancing chain at the centre of its loads rather than at its first
  pin. On the repeater build's tree database the cut split 13 of 1,172 leaf nets behind 38
  buffers and left none wider than 40 um.
- Commit bdac084 (after b8a5bcd, below): where the level's ECO settings set
  ``eco_estimate_new_nets`` (the top alone), the ECO puts a placement estimate under sign-off's
  parasitics before its slew repair (``flow/eco_estimate.tcl``), so that new and changed nets are
  timed on estimated wire while every routed net keeps sign-off's parasitics.
- Commit b8a5bcd had put the estimate in for both levels. The lane's ECO then stopped on EST-0104
  (inconsistent parasitics state) at the first buffer inserted after its clock leaf drivers were
  resized in place: a cell swapped in place leaves its nets waiting for a new estimate, and the
  next insertion or repair stops on it. The lane keeps the ECO of commit 783358d; the top's hold
  pin cells are sized by inserting and removing each size instead of swapping in place, and the
  estimate is made again after any clock gate swap.
- Commit 39447b6: estimating every net again and rereading sign-off's files puts the old routed
  wire back on every net that the ECO has changed (probe P read 437 ps on nets that the slew
  repair had just buffered), so the top's ECO no longer does that after a clock gate swap; it
  swaps its slow clock gates on the routed timing before the estimate instead. After its slew
  repair it buffers, with a BUFx6f beside each, the drivers of the pins that the repair leaves
  over the limit: on the repeater build's routed top the slew repair left eight pins 0.5 to 2.6%
  over the limit, also in a second pass, counting each as repaired with nothing changed, and
  buffers at their five drivers cleared all eight in the ECO's timing (probe P).

Trials
------

Each trial ran in a scratch folder on databases of the repeater build, which were copied before
the build's make overwrote them: its top's placed and stitched database, its routed top (commit
e9ce3c5) and sign-off's extraction of that routed top, and its lane's views (commit 391ddfc).

Tree (trial T, commit 50a6c3d, 8 threads). The top's tree stage on the repeater build's stitched
top and lane views cut 16 of 1,181 leaf nets behind 46 buffers (widest 125.3 um before, 38.4 um
after). The balanced trees on global routes put the core clock's flops from 825.8 to 911.1 ps (5%
to 95%: 855.1 to 889.1 ps), where the repeater build's tree had them from 808.0 to 877.3 ps (828.0
to 866.3 ps). A short script (not committed) that times the port registers on placement
parasitics, as the tree stage sees them, read the result skid's registers 10.9 ps before to 13.1
ps after the port registers' mean (769.1 to 793.5 ps in all) on this tree, and 19.6 ps before to
24.3 ps after it (767.8 to 811.7 ps) on the repeater build's tree. The repair after the tree read
setup -74.5 ps at SS and hold -14.6 ps at FF, against -71.1 ps and -7.2 ps on the repeater
build's tree.

Estimate under sign-off's parasitics (probe P). The ECO's steps up to its slew repair, with
``estimate_parasitics -placement`` before sign-off's files were read, on the routed top: the
routed slacks read as without the estimate (setup -2.1 ps at SS and 213.0 ps at FF, hold -49.0 ps
at SS and -47.8 ps at FF), so sign-off's parasitics replace the estimate on every routed net, and
EST-0027 was gone. The slew repair inserted 94 buffers in 104 nets, as before, but 79 BUFx12f, 8
BUFx16f, 4 BUFx6f and 2 BUFx4f where the ECO without the estimate had put in 90 BUFx2. Eight pins
stayed over the limit in the ECO's own timing, the worst 328.3 ps at the D pin of station 0's
overflow skid ``entry_data[114]``; the slew repair leaves them without a change, and they were
over the limit before the ECO as well.

ECO with the estimate (trial P2, commit bdac084, 6 threads). The whole ECO stage, the final stage
and ``signoff run --only parasitics,slack,electrical,clocks`` at ``-j 4`` on the same routed top.
The hold pins took 209 of 218, 25 of 41 and 0 of 17 delay cells in three rounds, hold repair 2
buffers and the last round 5 cells; the ECO's own timing after repair read setup +5.0 ps at SS,
hold -5.5 ps at FF. Its detailed route rerouted every net and ended with 0 violations. Sign-off:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 9 pins over; worst eco_hold_pin27035/A 0.4551 ns (at most 0.32), gen_station[0].u_station.u_overflow.u_skid.entry_data[114]$_DFF_P_/D 0.3288 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst eco_hold_pin27035/A 0.4113 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst eco_hold_pin27035/A 0.3898 ns (at most 0.32)
   OPEN  slack        40 of 45 items passed
           fail setup/func/SS: -0.000102 ns (at least 0), res_ready to u_result_stage.u_output.skid_valid_q$_SDFFE_PP0P_/D; 1 of 20847 endpoints miss
           fail hold/func/FF: -0.029898 ns (at least 0), res_ready to u_result_stage.u_output.gen_read[6].read_pointer_q$_SDFF_PN0_/D; 7 of 21071 endpoints miss
           fail hold/shift/FF: -0.031527 ns (at least 0), res_ready to u_result_stage.u_output.gen_read[6].read_pointer_q$_SDFF_PN0_/D; 9 of 21071 endpoints miss

Against the ECO without the estimate on the same routed top (the trial of commit 783358d), the
pins over the slew limit at SS fell from 20 to 9 and capacitance still passes; slack is unchanged,
since this routed top keeps the repeater build's tree. Eight of the nine slew pins are the ones
that the slew repair leaves (above). The ninth, ``eco_hold_pin27035/A``, is the input of an
HB4xp67 that the hold pin step put at station 1's ``done_in`` D pin, at the end of a BUFx2's 107
um wire: before the ECO that pin read 235.9 ps on sign-off's parasitics and the ECO's estimate of
the new cell's input read 155.4 ps, but after the ECO rerouted every net sign-off read 455.1 ps,
so the ECO could not have seen it (probe P3, the ECO up to its report after repair with a print of
both edges).

The build
---------

The repeater build's folder (the record 'Top ECO and sign-off of the repeater build') was taken
on at commit bdac084 with ``make -j2 signoff THREADS=8``. Every stage's stamp holds the checksums
of its files, so the make reran the stages whose files had changed in content: the lane's ECO
(commit 783358d's code), and through the lane's new views the whole top from its floorplan. The
make had first been started at commit b8a5bcd and stopped when the lane's ECO stopped on EST-0104
(above).

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - lane ECO (1,234 s)
     - its own timing after repair: setup +14.2 ps at SS, hold +20.0 ps at FF; hold pins 957 of
       958, 53 of 55 and 19 of 21 in three rounds; the first detailed route stopped on DRT-1231
       (``u_pipeline.result[70]``) and the second routed clean, as in the repeater build
   * - lane sign-off (``-j 4 --record``)
     - SIGNOFF OPEN: 26 checks pass, DRC open on its 'tool:' row alone; setup +16.7 ps at SS,
       hold +5.1 ps at FF
   * - top placement (900 s) and scan
     - as the repeater build's, on the new lane views
   * - top tree (1,762 s)
     - 15 of 1,181 leaf nets cut behind 44 buffers (widest 128.0 um before, 39.7 um after); on
       global routes the core clock's flops from 808.2 to 900.5 ps (5% to 95%: 844.0 to 880.7 ps,
       median 866.9 ps); the port register script read the result skid's registers 11.5 to 35.4
       ps before the port registers' mean (765.4 to 816.3 ps in all) on placement parasitics
   * - repair after the tree (1,014 s)
     - hold from -184.0 ps (7,172 endpoints, the worst a scan link into
       ``gen_port[0].u_ingress.port_data_q[36]``) to -7.7 ps at FF; setup -77.8 ps at SS on
       placement parasitics
   * - route (6,508 s)
     - 101 global overflow markers; after the repair after global routing setup -71.6 ps at SS
       (TNS -12.7 ns), hold -12.1 ps at FF on global-route parasitics; detailed route 20,654,
       3,332, 2,465, 77, 5, 5 and 0 violations after its first seven iterations; 1,032,386 um of
       wire

The repair after global routing read setup -98.9 ps before it and -67.0 ps after its 150 moves
(483 cells resized, all but one to a faster threshold voltage), while the total negative slack
grew from -4.4 to -10.4 ns on 876 endpoints, the worst at the end ``row_data`` into
``gen_port[3].u_ingress.port_data_q[57]``. The repeater build's route stage had read -107.5 ps
before the same repair and -15.5 ps after legalization and rerouting.

When the route was done and the make had begun the top's ECO, the make was stopped to take
commit 39447b6, whose ECO changes reach the lane's ECO code only by moving it into a procedure.
That lane ECO, rerun at 8 threads in a scratch folder from the build's routed lane and sign-off's
extraction of it, wrote a database byte-equal to the build's (``cmp``), as did the code of commit
bdac084 before it. The lane's ECO stamp was therefore dated back (``touch -d @0``, as ``make
adopt-build`` does for every stamp) rather than run again, and the make went on with ``make
top-gds THREADS=8``.

The routed top on sign-off's parasitics
---------------------------------------

The ECO rule renamed the shared nets and sign-off extracted the routed top; on those parasitics the
ECO read the routed top as follows (its own timing, which also keeps the hold checks between the
two clocks for the shift mode):

.. code-block:: text

   == routed
   worst setup slack at slow: -78.3
   worst hold slack at slow: -51.9
   worst setup slack at fast: 218.6
   worst hold slack at fast: -69.6
   setup tns: -13419.2
   hold tns: -246.8

The repeater build's routed top had read -2.1 ps of setup at SS on the same kind of extraction.
All of the 40 worst setup endpoints at SS are ingress registers that take ``row_data`` directly
(``gen_port[*].u_ingress.port_data_q`` and ``gen_entry[0].u_entry.data_in``). The worst path,
``row_data[450]`` into ``gen_port[7].u_ingress.gen_entry[0].u_entry.data_in[2]``, passes three
HB4xp67 hold cells (119.5, 140.9 and 117.2 ps at SS), all three from the hold repair after the
tree (the route stage's port hold cells are named ``hold_delay``, and its own hold repair is off),
and its capture clock arrives 56 ps before
the reference register of the port budgets (a register of station 0's overflow skid, the nearest
to the mean of all registers, behind one of the new leaf buffers). The report of the tree stage
already listed ``row_data`` paths into those registers at -26.2 ps after its hold repair, and a
scan link from ``gen_port[1]``'s ingress to the result skid at the east end at -77.8 ps. So at
the tree stage the input paths' hold budget (0 ps against the reference register) asked for
hold cells that the routed top's setup budget (375 ps) cannot carry; why the tree stage saw those
registers late enough to need about 190 ps at FF is not yet found.

The top's ECO (commit 39447b6, 8 threads) swapped no clock gates, buffered eight slew drivers
after its slew repair and then stopped in its first move of setup repair:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -78.287 |   -11722.3 |   -13413.5 |    653 | gen_port\[7\].u_ingress.gen_entry\[0\].u_entry.data_in\[2\]$_DFF_P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 284 GRT-0703

In the trials on the repeater build's routed top the same setup repair made only five cell
swaps, and the first move of its sequence here is buffer removal (UnbufferMove), on a path whose
only buffers are the input buffer and its hold cells. The build's top has no ECO database, final
stage or sign-off at this commit.

Setup repair without buffer removal (probe Q3, commit 39447b6 with ``-skip_buffer_removal``)
-----------------------------------------------------------------------------------------------

The top's ECO up to its setup repair, with that option added, on the build's routed top and the
same extraction in a scratch folder at 4 threads:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [INFO RSZ-0094] Found 653 endpoints with setup violations.
       final |       0 |     451 |       11 |      2 |     5 |    +0.0% |    5.071 |        0.0 |        0.0 |      0 | gen_port\[0\].u_ingress.port_data_q\[58\]$_DFF_P_/D
   worst setup slack at slow: 5.1
   worst hold slack at slow: -51.9
   worst hold slack at fast: -69.6

The repair ran to the end (451 cells resized, 445 of them to a faster threshold voltage, 11
buffers, 2 clones, 5 pin swaps), so commit 0f3889b keeps every buffer in the top ECO's setup
repair. The hold steps, legalization and routing after it were not run in this probe.

The top's ECO at commit 0f3889b
-------------------------------

The lane's ECO at commit 0f3889b, rerun at 8 threads in the scratch folder, again wrote a database
byte-equal to the build's, so the lane's ECO stamp was dated back once more and ``make top-gds
THREADS=8`` went on with the top's ECO. Its repair, on sign-off's extraction of the routed top:

.. code-block:: text

   Buffered 1 clock pins of clk_group_0_0_24_318570/Y
   [INFO RSZ-0038] Inserted 97 buffers in 115 nets.
   Buffered the slew driver place13747/Y for 1 loads      (and seven more)
       final |       0 |     451 |       11 |      2 |     5 |    +0.0% |    5.071 |        0.0 |        0.0 |      0 | gen_port\[0\].u_ingress.port_data_q\[58\]$_DFF_P_/D
   Hold pin round 1: 283 of 284 pins within the margin delayed, 0 left to hold repair
   Hold pin round 2: 12 of 13 pins within the margin delayed, 0 left to hold repair
   Hold pin round 3: 1 of 2 pins within the margin delayed, 0 left to hold repair
   == repair
   worst setup slack at slow: 5.1
   worst hold slack at slow: 22.9
   worst setup slack at fast: 213.8
   worst hold slack at fast: 10.0

Its own timing after the repair listed no pin over the slew, capacitance or fanout limit. These are the
ECO's figures, in which the new and changed nets carry estimates; only sign-off's extraction of
the rerouted top decides them.

Open causes
-----------

- The budgets' reference register. ``at_mean_arrival`` picks the register nearest the mean clock
  arrival when the constraints are read, and the repair after the tree reads them before it sets
  the wire parasitics and estimates them (``flow/cts_repair.tcl``), as the route stage reads them
  before its global route. On the build's tree database the reference is station 2's overflow
  skid (``entry_data[32]``) when the constraints are read first and the result skid
  (``entry_data[180]``) when they are read after the estimate. Which register the ports' hold
  budget counts from then depends on timing without wires, which may be what asked for the input
  ports' hold cells; this is not yet measured.
- A scan link from ``gen_port[1]``'s ingress to the result skid at the east end, listed at -77.8
  ps after the tree.
- The nine slew pins of trial P2, one of them a net whose edge the ECO's reroute made worse than
  any estimate (235.9 ps routed before, 455.1 ps after).

The first run of the stage then legalized the edit, rerouted 1,704 nets globally and stopped in
its detailed route on a pin without access (DRT-1231 on the scan enable of station 1's gather skid
``entry_data[271]``); the stage recorded the instance and began its second run, which keeps its
edit clear of it, as the lane's ECO has done since the repeater build. The second run repeated the repair to the
same figures (+5.1 ps of setup at SS, +10.0 ps of hold at FF) and was in its detailed route when
the session's work was handed in, and it was stopped: the build's top has no
ECO database, final stage or sign-off yet. The make can go on from the top's ECO at this commit,
since every earlier stage of both levels is up to date by its stamps.
