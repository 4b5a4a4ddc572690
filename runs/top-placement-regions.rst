Top placement regions
=====================

The top's first route (the record 'Top first route') overflowed on M6 over the lanes. This record
follows the cause into the placement and into the global router's view of the lanes, and gives the
floorplan and placement of commit 0c2a58a. All runs here were placement and global-route trials
on 8 and 7 threads in a build folder of their own, on the final lane's views, except the last
section, which is the flow's own rebuild of the top at commit 9f60f81.

Where the horizontal demand came from
-------------------------------------

On the old placement, the signal nets with pins on both sides of a cut were traced back through
buffers to the cell that drives them. At x = 150 um, 1,505 nets crossed; their sources were::

    657  unnamed gates
    280  ingress head registers (gen_port[*].u_ingress.head_q)
    192  lane scan outputs
    144  scan input ports
     96  lane ring outputs
     87  crossbar output registers

The ingress registers of port 6 stood at x = 125 um and crossbar gates at x = 185 um, in the gap
between the first two lane columns. Station 0's registers spread from x = 61 to 327 um (median
289), station 3's from 209 to 608. The top is synthesized flat, so the placer saw no modules: it
spread the west end's logic along the spine and the gaps, and each of the 512 head row bits then
ran to crossbar gates far from its register. The cell area by place was 2,937 um² in the west end
(45% of it), 2,090 um² in the spine and 576 um² in the gaps.

Regions
-------

``flow/place_regions.tcl`` gives every register the region of its module for the first global
placement: the west end, one spine segment for each station from its pair to the next pair, and
the east end. Every other cell takes the region of the nearest named register over nets of at most
24 pins. Three things had to be found on the way:

* The crossbar's output registers carry the station's net names, because synthesis names a
  register after the net it drives. Assigned by name, they pulled half the crossbar east (351 nets
  still crossed x = 150 um from them). They are now found through the crossbar's clock gates.
* The placer bounds a region by its outline, so a station region of spine and gap became a box
  over a whole lane column. Each region is one rectangle now.
* Cells left to the placer's own region went into the gaps between the lane columns, 130 to 400 um
  from the ports: the west end's arbiter then ran through gaps at x = 185, 325 and 465 um and
  placement read -791 ps. Placement blockages over the gaps did not serve, because the placer
  counted each blockage into the area of every region (GPL-0301, 412% in the east end). Every cell
  now has a region, and the gaps stay empty.

The timing-driven placement runs without the regions, from the region placement. With them, the
buffers of its repair had no region, went to the gaps, and the repair after legalization inserted
32,411 buffers; with the regions also held for that placement, the placer diverged (GPL-0305)
because the west end needed 70% of its area.

Floorplan
---------

Once every west-end cell stays in the west end, they fill 57 to 60% of its 6,675 um² before the
timing repair and 70% after it. The gaps between lane columns, which hold no cells now, went from
5.184 to 2.592 um, and the west end's share of the two ends from three quarters to four fifths:
the west end is 58.752 um wide (7,963 um²) and the east end 14.256 um. The strip stays
619.92 x 137.70 um (4.502:1). The placement density is 0.66.

Result of the placement (floorplan and placement of commit 0c2a58a, before the M5 change below)::

    == detailed placement
    worst slack max 26.32
    worst slack min 6.49
    Design area 74222 um^2 88% utilization.

Nets crossing each cut, against 2,151 M6 tracks over the strip's height::

    x (um)      100    150    200    250    350    450
    old        1230   1505      -   1189    908    980
    regions     887   1100   1107    982    866    748

Of those at x = 150 um, 336 are scan chains and 96 the register ring, all of which the
requirements bring to the west end, 351 are the crossbar's rows to stations 1 to 3 and 232 the
gather link from station 0.

The global router's view of M6 over the lanes
---------------------------------------------

Global routing of this placement (eight rounds) still overflowed::

    adjustment M6, M7   M6 usage   M6 overflow   total overflow
    0.2                 64.1%      58,863        70,872
    0                   50.9%      14,141        15,844

The router's grid showed M6 at x = 150 um in use in 2,015 of 2,152 tracks, but at x = 194.8 um,
in the gap between two columns with the same nets passing, in 996. Over a lane, about four of the
nine tracks of each tile were taken before any net was routed. The lane abstract has no M6
shapes; it obstructs M5 over the whole lane, as its top layer. Without the supply grid, the
router's M6 resources were::

    lanes as placed                                   1,308,492
    lanes taken out                                   2,337,072
    lane M5 obstruction only on a 1 um pin strip,
      rest of M5 obstructed in the top's database     2,318,112

So the router charges a block's whole-area obstruction of its top layer to the layer above as
well. ``flow/lane_abstract_copy.tcl`` now writes a run-time copy of the lane abstract whose M5
obstruction covers only the 1 um strip along the pin edge, and the top floorplan puts an M5
obstruction of its own over the rest of each lane, mirrored with it. M5 stays covered over every
lane. The hand-off abstract is the lane's own, and the sign-off configuration names the copy, since
it is the view in the top's database.

Rebuild through the tree
------------------------

The flow rebuilt the top from its floorplan at commit 9f60f81 (8 threads). Placement gave the same
+26.3 ps. The floorplan check passes on the stitched top (gaps 2.592 um, SLVT 9.8% of 37,756
cells, longest chain 298 flops). The clock tree stage took 451 s, against 1,381 s before: the
stations' gates now lie near their flops, so only 42 clock gate copies were needed (108 before),
and balancing took 898 delay buffers (2,818 before)::

    Added 42 clock gate copies to 99 gates
    clk, round 2: 199 groups from 755.7 to 779.2 ps
    ring_clk, round 2: 19 groups from 520.7 to 546.3 ps
    == clock tree
    worst slack max -205.65

The latest flop group of the core clock is at 779 ps, against 864 ps before. Setup before the
tree's repair reads -205.7 ps, against -246.7 ps.

Global route trial on the rebuilt placement
-------------------------------------------

The placed database of that rebuild was globally routed outside the flow, with the flow's layer
adjustments (0.2 on M4 to M7) and eight rounds, on 6 threads (417 s)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              288234        133690           46.38%             1 /  0 / 12
    M4              463261        206201           44.51%             6 /  0 / 43
    M6             1673562        640255           38.26%             8 /  0 / 2249
    M7             1688315        295691           17.51%             0 /  2 / 45
    Total          5088790       1599716           31.44%            15 /  4 / 2363

M6 resources rose from 906,630 to 1,673,562 with the lane's M5 obstruction moved into the top's
database. The congestion report lists 145 overflowing tiles (10,230 in the first route), nearly all
in the spine from x = 175 to 225 um, where station 0 hands over to station 1 beside the gap
between the first two lane columns.

Not yet run
-----------

At the time of this record, the tree's repair was running, and the flow's own route stage had not
run on the rebuilt top. The overflow left at the station 0 to 1 hand-over is the next thing to
judge at global route, before detailed routing.
