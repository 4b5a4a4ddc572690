Build of the CONTROL reset mend
===============================

This record follows the build that takes the top's RTL change of commit 6c9c9b7 (a ``CONTROL``
write taken in the first ring cycles of a core reset is kept) and the top's change of commit
00ef59e (the tree's repair and the route stage read the constraints on a placement estimate). The
build machine had been replaced, so the build started from an empty folder: ``make
lane-abstract THREADS=8`` at commit 00ef59e, then ``make -j2 signoff THREADS=12`` at commit
6c9c9b7. The lane's files are the same at both commits.

The RTL change
--------------

The core half of the ``CONTROL`` crossing is cleared by ``cross_west_n`` four ``clk`` edges after
``rst_n`` falls, the ring half by ``ring_cross_rst_n`` only four ``ring_clk`` edges after it. A
write that node 0 took in between was issued to a receiver that was already cleared, emptied from
the sending half's pending register on the issue, and lost when the ring half's clear came, so its
frame was answered but no drain or MBIST followed. The sending half now also waits while the ring
domain's own synchroniser of ``rst_n`` shows the reset (``core_in_ring_n`` of the reset root). The
bench's ``+test=reset_control`` (commit 7ecb01d) sends a ``DRAIN`` write taken on each of the
eight ``ring_clk`` edges after the fall, at four phases of the fall and two reset lengths, and a
``BIST`` write on each edge with ``mbist_mode`` high:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=reset_control``
   * - commit 00ef59e
     - 16 errors: writes taken on edges 2 and 3 gave no result set and no MBIST run; edges 4 to
       8 gave one
   * - commit 6c9c9b7
     - passes: every write, edge 1 included, gave exactly one result set or MBIST run

With the test in the bench, ``signoff run signoff/sma_top.toml --only
lock,design,bench,coverage,mutants -j 4`` passed on commit 7ecb01d: bench 17 of 17, MBIST 1,403
cycles as before, and the same single surviving mutant in the draw (``hit_3`` stuck at 1 in lane
3's pipeline).

The lane
--------

The lane repeated the build of commit bdac084 (the record 'Split clock leaves and estimated ECO
wire') exactly. Its ECO read the same figures in its own timing (setup +14.2 ps at SS, hold +20.0
ps at FF after repair), and its sign-off run in the make (``-j 4``) gave SIGNOFF OPEN with DRC open
on its 'tool:' row alone (the same 30 M4.S.2 markers inside data store 3), setup +16.7 ps at SS and
hold +5.1 ps at FF, and wrote the same rows into ``runs/signoff.csv``. The whole lane, from
synthesis to its views, took 46 minutes at 8 threads.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 36,708 cells
   * - placement (863 s) and scan
     - setup +21.5 ps at SS on placement parasitics; 89% of the free area
   * - tree (1,235 s)
     - 16 of 1,178 leaf nets cut behind 47 buffers (widest 131.0 um before, 40.0 um after)
   * - repair after the tree (600 s)
     - setup -49.4 ps to -8.5 ps with 312 cells resized (310 threshold swaps); hold from -131.8 ps (6,884 endpoints,
       the worst a scan link into ``gen_port[2]``'s ingress) to -6.1 ps with 7,240 delay
       cells; after the hold repair setup -88.0 ps at SS (TNS -173 ps) and hold -8.2 ps at FF
   * - route (4,444 s)
     - global route with 102 overflow markers: setup -185.3 ps at SS (TNS -6.7 ns), hold -62.4 ps
       at FF; the repair after global routing reached -86.5 ps (448 threshold swaps), and after
       the input ports' delay cells (542 of 545 pins), legalization and rerouting -76.1 ps (TNS
       -7.4 ns), hold -34.9 ps at FF; detailed route 0 violations after four iterations (28
       minutes), 1,036,689 um of wire after the ECO
   * - ECO (1,473 s, one run)
     - on sign-off's extraction of the routed top: setup -112.7 ps at SS (TNS -4.4 ns), hold
       -74.0 ps at FF; after repair in its own timing setup +3.0 ps, hold -24.8 ps at FF (15
       endpoints that no delay cell could mend within both budgets); 98 slew buffers, 66 cells
       resized, 8 setup buffers, 321 hold pin cells; its detailed route ended with 0 violations

The budgets' reference register. A probe on the tree's database (the constraints read on a
placement estimate, as the route stage now reads them) picked
``u_result_stage.u_output.entry_data[190]`` for ``clk``, a register of the result skid, which is
also where sign-off's pick fell in the build of commit bdac084. Sign-off of this build picked
``gen_port[6].u_ingress.buffer_q[126]`` at FF (its hold report), so the picks on estimate and on
extraction still differ. The worst path from ``row_data``
read -6.8 ps at SS on placement parasitics (``row_data[376]`` into ``gen_port[5]``'s
``port_data_q[56]``), where the build of commit bdac084 had such paths at -26.2 ps after its tree
and at -78.3 ps on sign-off's extraction of its routed top.

The worst setup paths after the tree were scan links in the ``func`` mode: the ``SI`` pin of
the result skid's ``entry_data[2]`` at the east end, fed from ``gen_port[1]``'s
``port_data_q[62]`` at the west end through 16 repeaters (820 ps of path, -88.0 ps), and the
like from ``gen_port[2]`` (-68.6 ps). The top's chains reach the east end and return to the
west, where their ports are, so a chain that takes east-end flops has two links of about 600 um;
the longest chain runs 1,766 um. These links carry no data while ``scan_en`` is 0, but the kit's
scan flop has an unconditional setup arc on ``SI``, so every mode times them. None of them is
among the five worst of the nine setup misses at sign-off (below), which all end on ``D`` pins;
the other four were not listed in the report.

Sign-off of the top
-------------------

``signoff run signoff/sma_top.toml -j 4 --record`` in the make, on the top after its ECO and the
lane of this build:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst eco_hold_pin27512/A 0.3467 ns (at most 0.32)
   OPEN  slack        40 of 45 items passed
           fail setup/func/SS: -0.080148 ns (at least 0), gen_port[0].u_ingress.head_epoch$_DFFE_PP_/QN to gen_station[2].u_station.gen_transport[1].u_row.enable$_SDFF_PN0_/D; 9 of 20843 endpoints miss, by 0.1482 ns in all
           fail hold/func/FF: -0.024038 ns (at least 0), ovf_ready to u_overflow_stage.u_output.skid_valid_q$_SDFFE_PP0P_/D; 10 of 21067 endpoints miss, by 0.1128 ns in all
           fail hold/shift/FF: -0.025209 ns (at least 0), ovf_ready to u_overflow_stage.u_output.skid_valid_q$_SDFFE_PP0P_/D; 54 of 21067 endpoints miss, by 0.7363 ns in all
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row sma_top:routing: remove the row
   FAIL  clocks       21 of 22 items passed
           fail pending/*: nothing fails under the pending row sma_top:clocks: remove the row
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (204.44, 104.50) in sma_top, ...
   SIGNOFF FAIL sma_top (not signed off): 22 passed; failed: routing, clocks; open: drc, slack, electrical, levels

Routing and clocks failed only on their pending rows, which had nothing left to cover (the top of
the repeater build had an M2 spacing marker and 78.2 ps of port register skew): port register skew
now reads 33.7 ps at its worst against 46.85 ps, and clock-pin slew 25.0 ps at TT. Both rows are
removed from the pending list, and the slack, electrical and levels rows carry this build's
figures. A second whole run, ``signoff run signoff/sma_top.toml -j 10`` in a clean clone of commit
2cedbb9 linked to the same build folder, then gave ``SIGNOFF OPEN sma_top (not signed off): 25
passed; open: drc, slack, electrical, levels``. IR drop read 1.48% on VDD and 1.43% on VSS, the cells 36,700 after synthesis and 8,267 um²
of standard cells, and coverage 99.7% of lines and branches, mutants 30 of 30 and 19 of 20 control
(the same survivor).

.. list-table::
   :header-rows: 1

   * - top
     - setup at SS
     - hold at FF
     - slew pins at SS
     - port skew
   * - repeater build after its ECO (commit f27c884)
     - -179.6 ps, 107 endpoints
     - -31.2 ps; -33.0 ps in shift
     - 191
     - 78.2 ps
   * - this build after its ECO
     - -80.1 ps, 9 endpoints
     - -24.0 ps; -25.2 ps in shift
     - 1
     - 33.7 ps

The setup miss. The launching register ``gen_port[0].u_ingress.head_epoch`` sits behind an ingress
clock gate and its local tree in the west end; the capturing register in station 2 hangs
on that station's branch behind four balancing buffers. The check takes the launching clock at
1,006 ps (late, 5% OCV) and the capturing clock at 806 ps (early), with 38.6 ps of common path
credit, so the 792 ps data path, which ends in three repeaters, misses by 80.1 ps.
The launch passes the trunk buffer ``clk_trunk_118669``, whose input wire from the tree's centre
buffer (a net of six loads and 76.5 fF) reads 147.0 ps at SS here, where the placement estimate of
the tree's database gave 53.4 ps. The station branch's first delay buffer on the same net reads
120.8 ps.

The hold miss. ``ovf_ready`` enters through a hold cell of the route stage's port delay and the
ECO's ``eco_hold_delay27734``. The check launches it from the budgets' reference register, whose
early clock reads 565.9 ps at FF, and captures it at ``skid_valid_q`` with the late clock at 679.3
ps, with no common path credit; the clocks check puts the same register only 31.4 ps after the
port registers' mean at FF. The ECO's hold pin step delayed 321 pins but left these, since no
delay cell fits both the hold and the setup budget of the port.

Own checks
----------

The make ran the own checks on the final netlists after both sign-off runs:

.. code-block:: text

   scan shift: 41236 scan flops in the netlist, 41236 in chains, pass
   flat mbist: clean: pass, 1403 cycles (and lane0_tag, lane3_data1, lane6_data3: pass)
   reset four-state: summary pass, 0 of 6 checks failed, 600 cycles
   mode   corner     setup/ps     tns/ps    hold/ps     tns/ps  result
   func   slow          -80.1     -148.2       15.5        0.0  FAIL: negative setup slack
   shift  slow          825.6        0.0       35.7        0.0  pass
   func   typical       151.8        0.0      -11.0      -19.2  FAIL: negative hold slack
   shift  typical       860.6        0.0       -0.6       -0.6  FAIL: negative hold slack
   func   fast          213.6        0.0      -35.5     -895.5  FAIL: negative hold slack
   shift  fast          878.7        0.0      -25.6     -757.9  FAIL: negative hold slack
   check_floorplan: all passed (longest scan chain 279 flops, top SLVT share 8.5% of 41662)
   PASS every M4.S.2 marker edge lies on an edge of a shape of fakeregfile_64x64, fakeregfile_128x64

(``mbist`` reads as ``func`` at every corner.) Every worst flat hold path runs from ``ovf_ready``
into the overflow port's skid, as at the top, where flat timing reads it 11.5 ps worse than the
top's own sign-off at FF.

Not done
--------

- The causes of the two top misses are measured as above but not yet changed: the balancing of the
  tree against the routed trunk, and the hold budget of ``ovf_ready`` and ``res_ready`` against
  the east end's clock.
- The build is not one ``make signoff`` from a clean checkout of one commit: the lane came from
  commit 00ef59e, whose lane files are the same as at commit 6c9c9b7.
- No ``signoff run --release`` was run.

The make then wrote the hand-off views (``make handoff``): 64 load checks passed, and the port
slacks of the top's slow view matched the top's own timing within 18.74 ps (2% of the period) on
all 1,443 ports. The make ended with the top's sign-off status 1 and flat timing failed, as above.
