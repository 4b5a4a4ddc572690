Top first route
===============

The top was taken from its rebuilt clock tree (the record 'Top clock tree') into the routing stage
at commit 213e704, with the lane views of the final lane after its timing ECO. The run was
stopped in the repair after global routing, so the top has no routed database, GDS or whole
sign-off run yet.

Tree stage
----------

The tree stage's repair (``flow/cts_repair.tcl``) took 32 minutes. Setup repair stopped after
150 moves (577 threshold-voltage swaps), and hold repair found 6,939 endpoints short of
its 12 ps margin, the worst of them scan inputs, and inserted 124 buffers::

    worst setup slack at slow: -202.6
    worst hold slack at fast: -34.8
    setup tns: -76800.7
    hold tns: -46.3

The worst setup paths are clock-gate enables: from a port's epoch register into the west end's
gates (-202.6 ps, 15 cells) and from ``res_ready`` into station 3's gather gates (-199.6 ps).

Global route
------------

With eight rerouting rounds (fifty had reached the twelfth after 23 minutes), global routing ended
with 10,230 overflowing tiles::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              288477        187936           65.15%             6 /  0 / 12399
    M4              468328        272580           58.20%             7 /  0 / 18700
    M6              911243        765488           84.00%             8 /  0 / 162623
    M7             1688315        349845           20.72%             1 /  3 / 202

Of the tiles, 10,000 overflow horizontally, and 16,211 of the overflow units lie over the
lanes, where M6 is the only horizontal layer that the top may use, against 2,660 in the spine.
They are densest from x = 50 to 350 um, where the drain, transport and overflow buses of all
four stations run along the strip. The 9.72 um spine carries only a small part of these buses on
M2 and M4, and M6 over the lanes also carries the supply mesh (0.288 um straps in pairs every
10.8 um) with a global-route capacity adjustment of 0.2.

Timing on the global routes read -396.6 ps setup and -235.5 ps hold at SS (-232.3 ps at FF).
The repair after global routing then spent 18 minutes in its first pass of slew repair over
55,413 nets, and the run was stopped there.

A second global route on the same database with the M6 and M7 capacity adjustments at zero
(eight rounds, 606 s on 6 threads, outside the flow) cut the total overflow from 194,083 to 79,406
(M6 from 162,623 to 71,682, M4 from 18,700 to 4,277, M2 from 12,399 to 3,398), but still left
10,007 overflowing tiles, most of them from x = 100 to 350 um. The adjustment alone therefore
does not make the top routable, and the horizontal demand along the strip must come down too.
On the tree-stage database, 1,535 signal nets have pins on both sides of x = 150 um and 1,217 of
x = 250 um, against 2,151 M6 tracks over the strip's height, of which the supply mesh takes about
7%. Most of them are buffered nets with generated names, so the buses they carry were not
identified.

Next
----

* Give the spine buses room on M6: drop the M6 capacity adjustment, move the M6 supply straps
  over the lanes to a wider pitch, since the lanes carry their own grid on M5, and find which
  buses make up the horizontal demand from x = 100 to 350 um.
* Judge the change at global route, and route in detail only without overflow.
* Reduce the balancing buffers and the clock latency of the top's tree (about 2,800 buffers and
  864 ps), which the hold misses on the global routes also point to.

Own checks on the tree-stage netlist
------------------------------------

With the final lane netlist and the top's netlist written from ``cts.odb``, the own checks pass:
scan shift through all 224 chains (40,699 flops), flat MBIST of all 40 macros in 1,403 cycles
with a planted fault in lane 0's tag store, lane 3's data store 1 and lane 6's data store 3 each
named alone, and the four-state reset with every control output known. The floorplan check
passes on the stitched databases. Flat timing was not run, because it needs the top's extracted
parasitics.

Sign-off checks on the tree-stage database
------------------------------------------

A sign-off run of some groups on ``cts.odb`` (``-D stage=cts``) passed equivalence with the 108
clock gate copies, crossings, placement and the supply grid. Structure passed once the reserved
result bits 280 to 287 were listed as constant outputs. The macros check found that the LEF
written from the final lane differs from the one the top was floorplanned with in 11 obstruction
layers, because the top's floorplan and placement predate the lane's ECO. The top must be rebuilt
from its floorplan before its whole sign-off run.
