First full pass
===============

Both levels were taken from synthesis through the clock tree, routing and GDS, and the lane was
signed off whole, on the RTL with the review fixes of R17 to R20 (commits 88eab66 to 5db251c).
The flow ran at 8 threads. This record covers the runs that changed the flow, in order.

Lane to global routing
----------------------

With port buffers added at placement, the first lane run reached global routing at -171.9 ps of
setup and stopped after repair at -55.6 ps, beyond the 20 ps that the route stage allowed. The
worst paths started at the L4 forward select ``take_result_4``, which drove all 245 operand muxes
through five buffers (about 300 ps) before the accumulate, and a net of 97 loads on one BUFx12f
read 387 ps of slew. The select was split into one copy per record field and the flow SDC gained
a fanout limit of 32. Placement now repairs setup with 40 ps of margin and the tree stage with
50 ps, because placement parasitics read 100 to 170 ps better than global routing here.

The second run met at the tree (+7.2 ps) and read -64.7 ps after repair at global routing::

   Startpoint: u_pipeline.take_result_4[0]$_SDFF_PN0_
   Endpoint: u_pipeline.u_result.u_clock_gate.u_cell
                         329.1  329.1   clock network delay (propagated)
                         119.1 1056.1   clock network delay (propagated)
                                -64.7   slack (VIOLATED)

The result register's clock gate sat 210 ps ahead of its launch flop in the tree, and the count
limit lay in its enable. The BIST collar select ``bist_active`` reached the 320 collar muxes
through a hold buffer and BUFx2 chains. The result register now loads on every row of a stored
group (a result without a write is never forwarded), and the collar select has one copy per
macro. The third run read -18.9 ps after repair at global routing, routed with no violation and
ended at -13.8 ps of setup (SS) and -12.8 ps of hold (FF) in the flow's own final report.

Lane sign-off
-------------

The first whole sign-off run of that lane read 0.92% (VDD) and 1.0% (VSS) of static IR drop
against the lane's 0.8%, in the M1 and M2 rails between M5 straps 5.4 um apart, among the hold
buffers in the middle of the lane at 52 mW. The straps were moved to 2.7 um, which also doubles
the via stacks that the top drops into each lane. The second run of the routed lane (this GDS)
gave:

.. list-table::
   :header-rows: 1

   * - figure
     - first run (straps 5.4 um)
     - second run (straps 2.7 um)
   * - IR drop, worst rail
     - 1.00%
     - 0.58%
   * - setup, SS, func
     - -13.6 ps, 1 endpoint
     - -16.4 ps, 10 endpoints
   * - hold, FF, func
     - -12.8 ps, 4 endpoints
     - -6.5 ps, 2 endpoints
   * - hold, shift, SS
     - -111.3 ps
     - -103.3 ps
   * - clock-pin slew, TT
     - 102 ps on 11 pins
     - 104 ps on 16 pins
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - not kept
     - 23,503 cells, 3,391.5 um²
   * - power in the workload
     - 51.7 mW
     - 51.7 mW

Placement, macros, grid, routing, LVS by tracing, equivalence, the RTL checks, structure,
constraints, exceptions, corners, parasitics, power, IR, bench, coverage and mutants passed. The
shift-mode hold miss is the ring chain's port path: the flow times ``scan_in`` on ``clk``, so the
path into the ring chain's first flop is a crossing with no hold check until both trees carry
``scan_clk``. The DRC deck found 30 M4 spacing markers beside data store 3's pins, which the
router did not report.

The timing ECO
--------------

A scripted ECO on the routed lane (``flow/eco.tcl``) buffered the scan input, repaired slew,
setup and hold on the extracted wires with the scan ports also timed against the ring clock, and
rerouted the 45 touched nets. Its detailed routing met 768,412 markers in the first pass and
stopped with a crash (signal 11). The stage is kept out of the chain to the final stage, and the
lane's last misses stay open in the pending list.

Top placement and clock tree
----------------------------

The review fixes put the drain state into the grant loop, and the first placement of the top
read -271 ps from the drain controller's state register across the west end to the crossbar.
Each port now registers its own copy of the drain state and epoch bit, and placement read
-35.3 ps. The rest was the crossbar output registers, which the spread placement had left beside
the stations that they feed, so that the long hop lay inside the loop. Holding them at the gate
that drives their input during placement for timing brought the loop to +16.8 ps, and a
register on the lanes' idle at the drain controller took the last path off the west-to-east
wire.

The first tree of the top had a minimum insertion of 918 ps. The core clock mux stood far from
its pin, and three wire buffers and the mux driving a long net put 335 ps ahead of the tree. The
muxes are now held beside their pins. The first balance of the lane trunks also delayed the
trunks with the top's tree, because the tool had appended a number to the trunk buffer's name,
so the script finds that buffer from its loads.

The placement repair had also cloned the ring clock mux and buffered the clock ports, which
split the ring tree into several trees. The nets at the mux clock pins are now held from repair
during placement. The last top run (commit e3d3d69) placed at -107.8 ps, all of it on the scan
input ports that feed the lanes of the far pairs. Its tree stage balanced the trunks as
designed::

   trees balanced, clk: flop median 1134.5 ps, lane pins 752.7 829.6 823.2 827.0 ps, lane flops at about 1136.1 ps
   trees balanced, ring_clk: flop median 1028.1 ps, lane pins 649.2 726.2 803.3 823.9 ps, lane flops at about 1138.3 ps

but setup after the tree read -769.3 ps. The worst paths are of two kinds::

   -769.3      6     0  scan_in[145] -> gen_lane[6].u_lane/scan_in[1]
   -389.2     15    11  gen_port[4].u_ingress.head_epoch$_DFF_P_ -> u_scatter.gen_lane[7].u_row.u_clock_gate.u_cell/ENA

The scan inputs of the ring chains reach the far lanes on long wires and are timed against the
lane's ring tree, and the clock gates of the west end sit high in a tree of about 1.1 ns, so
the grant loop's enables lose several hundred ps to the gates' early clock. The top's stock tree
spends about 270 ps on delay buffers that balance the gated branches. The top was stopped in its
tree stage's repair, and is not routed.

Not done in this pass
---------------------

The lane's timing ECO, the top's routing, GDS and sign-off, and the flat checks on final
netlists remain. The next top run needs a tree that clocks the west end's gates close to their
flops (smaller gated branches, or gates cloned to their flop clusters) and a decision on timing
the scan inputs of ring chains against the ring tree.
