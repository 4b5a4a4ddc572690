Build of the two-entry skid RTL
===============================

Both levels were built and signed off by one ``make -j2 signoff`` in a fresh clone of commit
093bca2 with an empty build folder, at 8 threads. The commit carries the RTL in which every skid
is a two-entry buffer selected by a registered read pointer (design review R21 to R23), 36 top
scan chains, and the top's clock tree by region. The top's route stage repaired no hold, and its
ECO passed the routed top through (``eco_pass_through`` 1 at that commit).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - place and scan
     - tree and its repair
     - route
     - ECO
     - final and GDS
   * - lane
     - 54 s
     - 237 s
     - 389 s
     - 1,183 s
     - 512 s
     - 111 s
   * - top
     - 78 s
     - 910 s
     - 2,842 s
     - 5,243 s
     - 2 s (passed through)
     - 231 s

Lane
----

The lane's whole sign-off run ended FAIL on slack and clocks, with DRC open on the 'tool:' row.

.. code-block:: text

   FAIL  slack   hold/shift/FF: -0.00733 ns, ovf_ready to ovf_valid$_SDFFE_PN0P_/D; 12 of 8275 endpoints miss
   FAIL  clocks  slew/func/TT: 61.667 ps (at most 60), u_pipeline.operand_4[154]$_SDFF_PP0_/CLK; 1 of 3918 pins over
   OPEN  drc     rule/M4.S.2: 30 markers inside data store 3

Setup is +2.7 ps at SS. The lane's RTL and flow are those of the build with region clock trees
(the record 'Build with region clock trees'), which passed hold by 0.3 ps at 4 threads. At 8 threads the ECO again
read +12.0 ps of hold on the route's parasitics, and sign-off read -7.3 ps after its reroute. The
ECO trials on this routed lane are in the record 'ECO with held routes'.

Top
---

The tree's repair fixed 6,869 hold endpoints to -2.7 ps (RSZ-0064 on the last), and setup stood at
0.0 ps after it. The first global route left 268 overflow markers, and setup at SS went from -97.1
to -46.3 ps in the repair after it. Detailed routing ended with no violation.

The top's whole sign-off run, on the routed top that its ECO passed through:

.. code-block:: text

   FAIL  crossings    unlisted/func, unlisted/mbist: 192 crossings with no [[crossing]] entry:
                      scan_in[169] (asynchronous) to gen_lane[7].u_lane.scan_in[1] (ring_clk), ...
   OPEN  electrical   slew/func/SS: 139 pins over; worst place16283/A 0.5222 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.007612 ns, gen_station[3].u_station.lane_rst_n to
                      credit_return[7]; 1 of 20844 endpoints miss
                      hold/shift/FF: -0.056771 ns, ovf_ready to
                      u_overflow_stage.u_output.skid_valid_q/D; 33 of 21068 endpoints miss
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       fail pending/*: nothing fails under the pending row sma_top:clocks
   FAIL  constrained  crossings/func: clk to ring_clk: no bound on the paths to
                      gen_lane[0].u_lane/scan_in[1] and 8 more; ring_clk to clk: 219 pins

Setup reads +172.7 ps at TT and +226.0 ps at FF. Against the build with region clock trees, setup
at SS went from -108.3 ps on 1,005 endpoints to -7.6 ps on one, which is what the skid and gather
select changes of the RTL were for. Hold is still missed by about 56 ps at every corner on the
overflow port's ready, now into the overflow stage's own skid, because nothing repairs hold after
the global route at that commit. The clock checks pass: clock-pin slew at TT and the port
registers' skew are within their limits on every pin, so the region tree closed item 1 of the
closure. The exceptions audit passes with the scan ports' setup false paths in place of the four
cross-clock bounds, so its 'tool:' row is removed.

Two failures are new. The scan inputs' setup false paths leave those inputs asynchronous to the
crossing check in func and mbist, which then found 192 unlisted crossings into the lanes' chains.
They are listed as static crossings since commit 23ff4c0, and the crossing check passes 9 of 9 on
this build's final top with that entry. The constrained check finds no bound on the clock pairs
into the lanes' scan inputs that come from each scan input's delays against both clocks. That is
open (``sma_top:constrained``).

DRC stays open on the 28 M4.S.2 markers inside lane 5's data store 3 (the 'tool:' row), and the
levels check is open because the lane's own run fails. Mutants (30 of 30, 19 of 20 control),
coverage (99.7% of lines and branches), IR drop (1.48% VDD, 1.43% VSS) and the area goal (85,363
um² against 85,500) pass. Clock-pin slew at TT is at most 57.6 ps and the port registers' skew 41.8
ps. The run ended:

.. code-block:: text

   SIGNOFF FAIL sma_top (not signed off): 21 passed; failed: crossings, clocks, constrained;
   open: drc, slack, electrical, levels

The own checks then ran on the final netlists. Flat scan shift passed through all 228 chains
(41,236 scan flip-flops). Flat MBIST passed
in 1,403 cycles, with the faults in lane 0's tag store, lane 3's data store 1 and lane 6's data
store 3 each named alone, and the four-state reset passed all six of its checks. The floorplan check passed, and every
M4.S.2 marker of both levels lies on an edge of an SRAM's own shapes (``make macro-spacing``, 30
and 28 of them). Flat timing of the final netlists with extracted parasitics failed in every mode
and corner on hold:

.. code-block:: text

   mode   corner     setup/ps     tns/ps    hold/ps     tns/ps
   func   slow           -7.6       -7.6      -71.2     -366.0
   shift  slow          836.1        0.0      -83.5    -4428.3
   func   typical       157.3        0.0      -64.2     -441.9
   func   fast          214.6        0.0      -63.5     -790.6
   shift  fast          884.0        0.0      -66.6    -5602.8

Setup matches the top's own sign-off. The worst hold in func is ``ovf_ready`` into the overflow
stage's skid, as at the top. In shift it is lane 6's status synchroniser, whose request crosses
from the ring tree to the core tree. Flat, the lane's two clock pins are fed by the top's ring
and core trees, so any difference between those trees at the lane adds to the lane's own figure.
The lane ECO's crossing check sees only the lane's side of it, and the top's trees were not
compared at the lanes' pins in this build.
