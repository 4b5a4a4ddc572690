Top ECO and sign-off of the repeater build
==========================================

This record takes the routed top of the build of commit e9ce3c5 (the record 'Build with
repeaters and a restarted lane ECO') through its timing ECO, final stage, GDS and sign-off. The
top's routed database and sign-off's extraction of it are the same in every run below: the ECO
rule renamed 550 nets that shared their cells' names, and sign-off extracted the routed top in
538 to 678 s.

ECO repair trials
-----------------

Each trial ran the ECO's repair (``flow/eco.tcl`` up to its report after repair, before
legalization and routing) on that routed top with sign-off's parasitics, at 2 threads. Both start
from the same reading: -2.1 ps of setup at SS, -49.0 ps of hold at SS and -47.8 ps at FF, 113 slew
violations and 218 hold endpoints. Figures are the ECO's own timing after its repair, in which the
new and changed nets keep their old parasitics or none.

.. list-table::
   :header-rows: 1

   * - trial
     - hold repair
     - setup at SS
     - hold at FF
   * - A (settings of commit 3ff7345)
     - hold repair alone: 188 buffers, then 15 delay cells on their own pins
     - +8.3 ps after setup repair, -14.1 ps after hold repair (3 endpoints, TNS -34.3 ps)
     - -3.2 ps (3 endpoints, TNS -7.1 ps)
   * - B (commit 22b1bf7)
     - delay cells on their own pins first, each keeping 15 ps of setup at SS per cell on its
       pin (215, 38 and 0 pins in three rounds), then 2 hold buffers and 6 delay cells
     - +5.0 ps (TNS 0)
     - -6.7 ps (8 endpoints, TNS -28.0 ps)

In both trials every endpoint left is a register of the result or overflow output skid that takes
``res_ready`` or ``ovf_ready``: ``res_valid``, the skids' ``skid_valid_q`` and the copies of the
read pointers (``gen_read[*].read_pointer_q``). In trial A the hold buffers that hold repair shares
between a driver's loads put 76 ps at SS on ``res_ready`` into read pointer 8 (HB3), which then
missed setup by 14.1 ps. The same build had started its ECO with the settings of trial A and was
stopped in its detailed route, so that the build could take trial B's settings.

These registers' clocks arrive 8 to 51 ps after the mean arrival of the port registers at SS
(863.8 ps) and 16 to 48 ps after it at FF (573.4 ps); the port budgets count from a register at
the mean (``gen_port[2].u_ingress.head_q[46]``), which shares only the tree's root with them.
With 5% OCV on the roughly 870 ps of tree that the two do not share, the window between the
setup budget (469 ps at SS) and the hold budget (0 ps at FF) left for the path from the port is
smaller than the smallest delay cell's spread between SS and FF (HB1: 28 ps at SS, 15 ps at FF)
on these endpoints. The fix at the cause is the tree: the skid registers on the result and
overflow ports' own subtree, at the mean arrival. That needs the top's tree stage again and is not
in this build.

Trial B's reading of the repaired top also lists 17 pins over the 320 ps slew limit at SS, four
of them at 426 ps on the net of station 1's ``go_mask_out[0]``, which the repair had buffered
(``wire26981``). On new and changed nets these figures are estimates, so only sign-off's
extraction of the routed result decides them.

ECO with held routes (commit 22b1bf7)
-------------------------------------

The build's make, started again at commit 22b1bf7 at 8 threads, repeated trial B's repair to the
last digit, legalized 372 cells, rerouted 670 touched nets globally and held 52,865 routed nets,
rerouting 2,618 more that ran over changed cells. The detailed route's violations after each of
its 16 iterations were 12,685, 3,870, 3,406, 1,016, 555, 356, 226, 182, 147, 125, 58, 32, 29,
29, 10 and 6 (78 minutes; three M2 shorts, one M3 short and two M2 spacing markers against lane
2's and lane 3's abstracts, all near x = 192 to 196 um). After its summary (DRT-0267) the router
stopped:

.. code-block:: text

   [INFO DRT-0267] cpu time = 08:14:05, elapsed time = 01:17:52, memory = 15081.11 (MB), peak = 15998.23 (MB)
   double free or corruption (!prev)
   Signal 6 received

The process then hung without writing a database, and it was ended. The ECO's route with held
nets has so far never finished at the top: the first one ran its second route past that commit's
landing (the record 'ECO with held routes'), and this one aborted. The top's ECO now reroutes every
net, as the lane's does (commit f27c884), and the build's make was started again from the ECO.

ECO rerouting every net (commit f27c884)
----------------------------------------

The make, started again at commit f27c884 at 8 threads, repeated the same repair (trial B's
figures), legalized 372 cells and rerouted 670 touched nets globally. The detailed router then
routed every net, starting from the routed top's wires. Its violations after each of its 16
iterations were 7,468, 482, 254, 18, 15, 14, 14 and 1 from the eighth on, in 45.5 minutes:
faster than the held route, and without its abort. The one marker left is an M2 spacing marker
between ``net26995`` and lane 2's abstract at (196.115, 54.180) um; the held route's six markers
lay at x = 191.6 to 196.1 um as well. The whole ECO stage took 3,531 s, with a peak of 16.6 GB.

Sign-off of the routed top before its ECO
-----------------------------------------

As a fallback while the ECO ran, the routed top was taken through the final stage on its own
(``FINAL_SOURCE=route``, 4 threads) and GDS in a separate folder, and sign-off ran on it at
``-j 4``. That run was stopped after 50 minutes, when the ECO's top was ready, before its DRC,
clock and mutant checks had finished; its gate-level simulation stopped on a missing synthesis
netlist in that folder. What it finished:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 92 pins over; worst _34530_/B 0.461 ns (at most 0.32), place16102/A 0.461 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst place15124/A 0.3315 ns (at most 0.32), _34530_/B 0.3238 ns (at most 0.32)
   OPEN  slack        34 of 45 items passed
           fail setup/func/SS: -0.002146 ns (at least 0), gen_port[3].u_ingress.epoch_q$_DFF_P_/QN to gen_station[3].u_station.gen_transport[1].u_row.data_in[17]$_DFF_P_/D; 3 of 20847 endpoints miss, by 0.003013 ns in all
           fail hold/func/FF: -0.029558 ns (at least 0), gen_station[2].u_station.done_in$_SDFF_PN0_/QN to gen_station[1].u_station.done_in$_SDFF_PN0_/D; 73 of 21071 endpoints miss, by 0.7523 ns in all
           fail hold/shift/SS: -0.048954 ns (at least 0), control_request$_SDFFE_PN0P_/QN to u_control_receive.u_request_sync.first_stage$_SDFF_PN0_/D; 8 of 21071 endpoints miss, by 0.11 ns in all
           fail hold/shift/FF: -0.047773 ns (at least 0), control_request$_SDFFE_PN0P_/QN to u_control_receive.u_request_sync.first_stage$_SDFF_PN0_/D; 78 of 21071 endpoints miss, by 0.9169 ns in all
   PASS  placement, structure, grid, design, crossings, macros, lvs, parasitics, corners,
         coverage, bench, power, routing, ir

Hold in ``func`` also missed at SS (-8.3 ps, 4 endpoints) and TT (-17.5 ps, 7 endpoints), on
scan links from station 3's gather skid into the result skid.

Sign-off of the top after its ECO
---------------------------------

Sign-off ran on the build's final top (commit f27c884) at ``-j 8`` with ``--record`` in 3,984 s:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:gen_lane[2].u_lane and net26995 at 196.121 54.189 um
   FAIL  clocks       15 of 21 items passed
           fail port_skew/func/SS/clk: 0.078235 ns (at most 0.04685), u_result_stage.u_output.gen_read[7].read_pointer_q$_SDFF_PN0_/CLK at 0.941, mean 0.8628; 2 of 1232 port registers over
           fail port_skew/func/FF/clk: 0.070438 ns (at most 0.04685), ...; 3 of 1232 port registers over
   OPEN  electrical   1 of 19 items passed
           fail slew/func/SS: 191 pins over; worst place14359/A 1.119 ns (at most 0.32), wire27021/Y 1.055 ns (at most 0.32)
           fail capacitance/func/SS: 69 pins over; worst wire27021/Y 43.96 fF (at most 23.04), wire26979/Y 41.08 fF (at most 23.04)
   OPEN  slack        40 of 45 items passed
           fail setup/func/SS: -0.17962 ns (at least 0), gen_station[1].u_station.u_overflow.u_skid.gen_read[0].read_pointer_q$_SDFF_PN0_/QN to gen_station[2].u_station.u_overflow.u_skid.entry_data[73]$_DFF_P_/D; 107 of 20847 endpoints miss, by 7.274 ns in all
           fail hold/func/FF: -0.0312 ns (at least 0), res_ready to u_result_stage.u_output.gen_read[6].read_pointer_q$_SDFF_PN0_/D; 8 of 21071 endpoints miss, by 0.07751 ns in all
           fail hold/shift/FF: -0.033016 ns (at least 0), res_ready to u_result_stage.u_output.gen_read[6].read_pointer_q$_SDFF_PN0_/D; 9 of 21071 endpoints miss, by 0.09215 ns in all
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
   OPEN  levels       0 of 1 items passed
   PASS  size, placement, structure, design, grid, crossings, equiv, bench, macros, coverage,
         lvs, parasitics, corners, power, ir, gatesim, rtl, exceptions, constrained, sdc,
         mutants, goals
   SIGNOFF FAIL sma_top (not signed off): 22 passed; failed: routing, clocks; open: drc, slack, electrical, levels

Clock-pin slew at TT is 42.8 ps at most (0 of 9,892 pins over 60 ps), IR drop 1.48% on VDD and 1.43%
on VSS, power 437.9 mW, mutants 30 of 30 and 19 of 20 (``hit_3`` in lane 3 survives, as before),
coverage 99.7% of lines and branches. The worst setup path passes ``wire26962``, an HB1xp67 that the
ECO put in as a slew repeater, whose output edge is 670 ps at SS with 27.9 fF. Of the 93 repeaters
of the ECO's slew repair that the final netlist holds, 92 are HB1xp67, because the ECO allowed the
hold delay cells from its start; all 69 capacitance misses are at their outputs. Commit 783358d
keeps those cells out of the slew and setup repairs (trial below).

The port skew misses are the result skid's read pointer copies, 70 to 78 ps after the port
registers' mean arrival, which the hold misses from ``res_ready`` also come from (see the trials
above).

The own checks on the final netlists of this build (lane of commit 391ddfc, top of f27c884):
flat scan shift passed (228 chains, 41,236 flops, longest 279, 343 cycles), flat MBIST passed
(1,403 cycles; faults in lane 0's tag store, lane 3's data store 1 and lane 6's data store 3 each
named alone), the four-state reset passed, the floorplan check passed (top SLVT 9.4% of 41,598
cells) and ``make macro-spacing`` placed all 30 lane and 28 top M4.S.2 markers on the kit
macro's shapes. Flat timing failed:

.. code-block:: text

   func   slow         -179.6    -7278.6       10.8        0.0  FAIL: negative setup slack
   mbist  slow         -179.6    -7278.6       10.8        0.0  FAIL: negative setup slack
   shift  slow          843.9        0.0       32.3        0.0  pass
   func   typical       137.6        0.0       -4.9       -6.5  FAIL: negative hold slack
   mbist  typical       137.6        0.0       -4.9       -6.5  FAIL: negative hold slack
   shift  typical       872.9        0.0        1.4        0.0  pass
   func   fast          193.3        0.0      -37.2     -385.2  FAIL: negative hold slack
   mbist  fast          193.3        0.0      -37.2     -385.2  FAIL: negative hold slack
   shift  fast          888.0        0.0      -31.7      -81.5  FAIL: negative hold slack

``make handoff`` was not run on this build, whose best routed top is the one before the ECO.

Trial of commit 783358d
-----------------------

The ECO of commit 783358d ran on the same routed top with the same parasitics in a separate
folder at 8 threads (``flow/eco_attempts.sh``, then the final stage), followed by
``signoff run --only parasitics,slack,electrical``. It is a trial, not a build: the make of that
commit would rebuild the lane's ECO first. Its slew repair made 94 buffers in 104 nets again, now
90 of them BUFx2 and none a hold cell; the repair's own figures were those of trial B. The detailed
route went 7,352, 494, 310, 33, 13, 13 and 0 violations (42.9 minutes).

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 20 pins over; worst _44256_/B1 0.4673 ns (at most 0.32), _39105_/C1 0.3648 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst _44256_/B1 0.4215 ns (at most 0.32), _44392_/B1 0.325 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst _44256_/B1 0.3992 ns (at most 0.32)
   OPEN  slack        40 of 45 items passed
           fail setup/func/SS: -0.000442 ns (at least 0), res_ready to u_result_stage.u_output.skid_valid_q$_SDFFE_PP0P_/D; 2 of 20847 endpoints miss, by 0.000624 ns in all
           fail hold/func/FF: -0.030269 ns (at least 0), res_ready to u_result_stage.u_output.gen_read[6].read_pointer_q$_SDFF_PN0_/D; 6 of 21071 endpoints miss, by 0.07109 ns in all
           fail hold/shift/FF: -0.031805 ns (at least 0), res_ready to u_result_stage.u_output.gen_read[6].read_pointer_q$_SDFF_PN0_/D; 8 of 21071 endpoints miss, by 0.0823 ns in all

Against the build's ECO this takes setup at SS from -179.6 to -0.4 ps, the capacitance misses from
69 to none and the slew misses at SS from 191 to 20, with 0 router violations. What is left of
slack is the result skid's window on ``res_ready`` (setup and hold both), which the tree has to
fix. The other checks were not run on this trial.
