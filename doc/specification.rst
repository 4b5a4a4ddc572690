Caisson-SMA specification
=========================

Caisson-SMA computes grouped statistics over the rows of one DDR5-8533 channel. A row holds a 32-bit
group key and two signed 16-bit values, x and y. For every group the unit keeps the exact row count,
the sums of x and y, the sums of their squares and the sum of their products, and it sends every
group and a grand total when you start a drain. The channel delivers 68.3 GB/s, which is eight
8-byte rows in each cycle of a 1.067 GHz clock, so the unit accepts up to eight rows per cycle on
eight ports.

The design has two levels. The lane partition ``sma_lane`` keeps 128 groups in five two-port SRAMs
and is hardened once and placed eight times. The top ``sma_top`` holds everything between the lanes:
the row ports, hash and scatter crossbar at the west end, four spine stations along the strip, and
the result and overflow outputs at the east end. The ports, ring registers, hash, result formats and
the effect of each reset are specified in the Caisson-SMA interface document, and this document does
not repeat them. Constants named here are defined in ``rtl/sma_pkg.sv``.

Data format
-----------

The top hashes each key with the invertible function given in the interface document (section "Hash
and lane choice"). The three low hash bits select the lane, the next six the set, and the upper 23
bits form the tag. Because the function can be inverted, a lane stores only the tag, and the east
end rebuilds the key from ``{tag, set, lane}``. A row therefore travels to its lane in 61 bits (tag,
set, x and y), and the two tags of a set use 46 bits of one 64-bit tag-store word.

The record widths follow from the largest group. A group accepts at most 2^20 - 1 rows, and any
further row of that group leaves on the overflow port, so no field can wrap.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - largest magnitude
   * - count
     - 20
     - 2^20 - 1 rows
   * - ``sum_x``, ``sum_y``
     - 36
     - (2^20 - 1) × 2^15, below 2^35, signed
   * - ``sum_xx``, ``sum_yy``, ``sum_xy``
     - 51
     - (2^20 - 1) × 2^30, below 2^50, signed (x² reaches 2^30 at x = -2^15)

A record is 245 bits, so one entry is one address across the four 64-bit data-store macros (256
bits). A group beat adds the 2-bit kind and the 32-bit key, 279 bits in all. The grand total adds up
at most 1,024 groups (eight lanes of 128), which needs 10 more bits per field: 46 bits for the sums,
61 bits for the squares and the cross product, and 30 bits for the count, which is carried in 31
bits. These 306 bits do not fit one beat, so the total is sent as two.

Clocks and crossings
--------------------

The unit has three clocks, whose periods are given in the interface document (section "Clocks and
timing"). ``clk`` runs the core logic, the SRAMs and MBIST. ``ring_clk`` runs the register ring and
is asynchronous to ``clk``. ``scan_clk`` is used only for scan shift and is asynchronous to both.

Two scan clock muxes (``sma_clock_mux``) stand at the west end of the top, one for the core tree and
one for the ring tree. While ``test_mode`` is high both select ``scan_clk``, so every flip-flop of
the unit, the lanes included, shifts on one clock and no chain crosses a clock domain. The lanes
have no clock mux of their own. Their ``clk`` and ``ring_clk`` pins carry the mux outputs, and the
lane's ``shift`` constraints define ``scan_clk`` on those two ports. ``test_mode``, ``mbist_mode``
and, in the ``shift`` mode, ``scan_en`` are static and are set by case analysis:

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``mbist_mode``
     - ``scan_en``
     - clocks timed
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, ``ring_clk``
   * - ``mbist``
     - 0
     - 1
     - 0
     - ``clk``, ``ring_clk``
   * - ``shift``
     - 1
     - 0
     - 1
     - ``scan_clk``

Every signal that passes between ``clk`` and ``ring_clk`` uses one of the schemes below. The rows,
credits, results and overflow never cross, because all of them run on ``clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - ``rst_n``, ``ring_rst_n``
     - pin to both domains
     - two-flop reset synchroniser in each domain (``sma_reset_sync``)
   * - ``CONTROL.DRAIN``, ``CONTROL.BIST``
     - ring to core
     - four-phase request and acknowledge, data held while the request is high
   * - top ``STATUS`` bits
     - core to ring
     - two-flop synchroniser for each bit, the bits being independent
   * - lane ``STATUS`` and ``BIST``
     - core to ring
     - toggle handshake with held data, repeated continuously

Both halves of every handshake are cleared by a reset of either domain. The core half is cleared by
``cross_rst_n`` and the ring half by ``ring_cross_rst_n``, and each of these is low while either
reset is in effect. After it is cleared, a half ignores the far side for three cycles (the
synchroniser depth plus one), and then arms only once it has seen the far side idle. A sending half
issues a command only while it is armed, has no request open and sees the acknowledge low, and a
receiving half acts on each request once. A reset of either domain alone therefore drops a command
in flight and never repeats it. The lanes' status copies follow the same rule, because their core
half parks its request low until the ring half has armed.

Commands wait in the sending half until they can be issued, and only the sending domain's own reset
clears them. A core reset reaches the core half of the ``CONTROL`` crossing within four ``clk``
cycles, but the ring half only four ``ring_clk`` edges after the pin falls. The ring half therefore
also holds its commands while its own synchroniser of ``rst_n`` (in ``sma_reset_root``) shows the
reset, which it does two edges after the fall, so a write that node 0 takes from the second edge on
is kept and carried out after the reset.

Every path between the two clocks, and from each reset pin to its first synchroniser stage, is
bounded to one core period (937 ps) without clock latency and has no hold check. The bound keeps the
wire into a synchroniser short enough to leave the synchroniser its full resolution time, and it
keeps held data settled before the request that qualifies it has passed two stages.

Top pipeline
------------

Scatter path
~~~~~~~~~~~~

A row that arrives at the pins in cycle t is in its lane's FIFO at the end of cycle t+4, whichever
lane it targets, when no other row competes for that lane. The FIFO entries are the lane's input
registers and are written straight from the lane pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - placed in
   * - t
     - port register
     - west end
   * - t+1
     - hash, then write into the port's ingress buffer or bypass into its head register
     - west end
   * - t+2
     - grant for each lane to the port head that has waited longest among those that target
       it, while the lane has a credit, then the 8x8 crossbar and its output register
     - west end
   * - t+3
     - transport register
     - station beside the target lane's pair
   * - t+4
     - lane FIFO entry
     - lane, at its spine edge

The crossbar output register stands at the west end, and the hop from it to the transport register
of the easternmost station is the longest wire on this path (about three lane pitches). Each lane
sees the same five stages, so the credit accounting below is the same for all eight. Rows of one
port for one lane keep their order, because each port has one head and each lane grants at most one
row per cycle.

A head that is granted is replaced in the same cycle, by the next row from the buffer or by the row
that bypasses it. The loop from the eight heads through the eight arbiters and back to the heads
therefore closes in one cycle and spans every port of the west end. It is the longest path of the
top, so the west end is made wide enough that this logic does not spill into the spine.

Row credits
~~~~~~~~~~~

Each port has an ingress buffer of ``INGRESS_DEPTH`` positions, and the sender holds one credit per
position. A credit is owed for every row that leaves its position, bypassed rows included, and an
owed-credit counter for each port sends at most one ``row_credit`` pulse per cycle. The counter
starts at ``INGRESS_DEPTH`` when the core logic leaves reset, so after ``row_up`` rises the unit
returns one credit per cycle until the sender holds the full depth.

A port keeps sending one row per cycle only while every credit comes back before the sender runs
out. The loop runs through these registers:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - what happens
   * - 0
     - sender's output register
     - the row is at the pins in the next cycle
   * - 1
     - port register
     - the row is hashed in the next cycle
   * - 2
     - ingress stage, grant and credit output register
     - the row leaves its position for the head register, the owed-credit counter counts it
       and the credit register is loaded on the same edge
   * - 3
     - sender's credit input register
     - the sender may spend the credit in the next cycle
   * - 4
     - sender's output register
     - the next row that uses the credit is loaded

The head register is the grant stage. While the heads of a port are granted every cycle, each row
finds its head free and bypasses the buffer, so it leaves its position at the ingress stage and does
not wait for its own grant. The owed-credit counter feeds the credit register in the same cycle
rather than through a register of its own. A credit spent at edge 0 is spent again at edge 4, so
four credits keep a port busy. With a separate grant stage and a registered counter the loop would
be six cycles.

A row that loses arbitration stays in the head register and the next row goes into the buffer, so
the port runs one row behind the others. Every row behind it then needs one more credit for as long
as the port stays behind, which lasts until a gap of the sender lets the buffer empty.
``INGRESS_DEPTH`` is 6, four positions for the loop and two for a port that has fallen up to two
rows behind. A sender at the latest credit timing below therefore keeps up through two lost grants
between gaps, and a third leaves the rate below eight rows per cycle (see "Arbitration order").

The depth holds only for a sender that meets these assumptions:

* It drives ``row_valid`` and ``row_data`` from registers and captures ``row_credit`` in a
  register.
* It spends a returned credit no later than the cycle after the pulse lands in its credit
  register, which is two cycles after the pulse is at the pins.
* It keeps a credit count for each port, sends only with a credit, and clears every count while
  ``row_up`` is low.

A sender with more latency in its loop needs more credits than it is given, so it sends fewer than
eight rows per cycle. A sender that spends a credit in the cycle right after the pulse, as the
testbench does, has a loop of three cycles and one spare credit, so it keeps up through three lost
grants between gaps.

Arbitration order
~~~~~~~~~~~~~~~~~

Each head carries its wait, the number of cycles that its row has spent beyond the bypass path,
counted from the cycle in which the row was written into the buffer and saturating at 3. Each lane
grants the head with the largest wait among those that target it, and round-robin among heads of
equal wait. The order matters after a lost grant even when every later cycle's rows hash to distinct
lanes. The losing port then offers the previous cycle's row against the current rows of the other
ports, and with plain round-robin the delay passes from port to port and a lane slot is lost in
most cycles. A cycle model of the ingress stage fell from 8 to about 5.6 rows per cycle after a
single colliding cycle and never recovered. With the oldest row first, a delayed row always wins,
so every port that loses to it falls behind by the same row. After a few cycles all ports run one
row behind in step, and the rate is eight rows per cycle again.

Each lost grant leaves every port one row further behind until the sender leaves a gap in which the
buffers empty, even when the lost grants come hundreds of cycles apart. At the latest credit timing
the two spare positions hold two such rows between gaps, and a third lost grant leaves the rate
below eight until the next gap. This was measured with eight rows in every cycle on distinct lanes
in a new random order, except that ports 0 and 1 sent to one lane once every 300 cycles, and with
every port sending whenever it held a credit. Over the 200 cycles after each colliding cycle, a
sender at the latest credit timing of "Row credits" sent 8.00 rows per cycle after the first and the
second colliding cycle, 7.06 after the third, about 5.6 after the fourth and 5.5 after the fifth. A
sender that spends a credit in the cycle right after the pulse sent 8.00 after the third and about
5.6 after the fourth. After three colliding cycles, a gap of one cycle on every port brought the
sender at the latest timing back to 8.00. After four, a gap of eight cycles did so in every trial
with either sender, and gaps of one to three cycles mostly did not. A sender that holds every port
until all of them have a credit pauses them together, which acts as such a gap, and sent 7.96 after
the third, fourth and fifth colliding cycle at the latest credit timing.

Lane credits
~~~~~~~~~~~~

The arbiter keeps one credit counter per lane, which starts at ``LANE_FIFO_DEPTH``. A grant for the
lane takes a credit, and each ``in_credit`` pulse, which the lane sends for every FIFO pop, returns
one through the credit register of the lane's station. The loop is six cycles: grant, transport
register, FIFO write, FIFO pop and ``in_credit`` register, station credit register, and the counter
update, after which the credit can be granted again. A lane takes at most one row per cycle and its
pipeline never stalls, so a FIFO depth of six sustains one row per cycle. The remaining entries (ten
at the depth of 16 set in ``rtl/sma_pkg.sv``, six at the planned depth of 12, two at the smallest
accepted depth of 8) hold rows while the lane stops its FIFO head
because its overflow buffer is full.

Spine stations
~~~~~~~~~~~~~~

Stations 0 to 3 stand in the spine from west to east, and station k is placed beside lanes 2k and
2k+1. Each station contains:

* the scatter transport registers for its two lanes, and the registers that carry
  ``drain_start`` and ``bist_start`` to them
* the credit, idle and group-count return registers
* one node of the drain gather chain
* one node of the overflow merge chain
* the distribution registers for the four lane resets

Each chain is a single valid/ready path that flows east, with a two-entry skid buffer at every node. The
gather chain carries a group beat with its lane number and a last flag, and the overflow chain
carries a 61-bit lane row with its lane number. One bus therefore runs the length of the strip in
place of eight. A gather node passes upstream beats first and inserts its own lanes' beats only
after the beats of every lower-numbered lane have passed it, which keeps the result port in lane
order. An overflow node gives the rows from upstream one slot for each lane west of it and each of
its own two lanes one slot, in turn, and passes a slot on when its source has no row, so the chain
moves one row per cycle and every lane gets an equal share when all of them overflow.

Drain
~~~~~

You start a drain by writing ``CONTROL.DRAIN`` on the ring. The command crosses into the core
domain, and in the cycle in which it arrives the drain controller toggles its epoch bit. Each port
keeps a registered copy of the bit and of the drain state, which keeps the controller's wires out of
the grant loop, and stamps every row with its copy when the port register takes the row. Every row
that was at the pins up to the cycle after the command's arrival therefore belongs to the epoch
being drained, wherever it waits. The arbiter goes on granting heads of the old epoch and holds
every head of the new one until the drain has finished.
Because the rows of one port stay in order, the old rows of a port are always ahead of its new
ones, and a port holds none once neither its head nor its port register carries the old bit.

The drain begins once no port holds an old row, every lane credit has come home and every lane
reports ``idle``, all for four cycles in a row. Every row of the epoch has then left the lanes, into
a group or onto the overflow chain. The wait covers the lane's ``idle`` output, which passes the
station's return register and a register in the drain controller and can reach the controller up to
three cycles after the credit of the lane's last row. A sweep then checks that the overflow chain is empty. A
flag leaves the drain controller once the wait is over and passes east through one register per
station, each of which clears it while its overflow node holds a row. The east end clears it while
its overflow stage holds a row and sends it back west through the stations. The drain
starts when the flag comes back set. Because a row moves at most one node east per cycle and the
flag passes each node one cycle after the node west of it, a row in the chain cannot slip past the
flag, and no new row enters the chain once the lanes are idle. Every overflow row of the epoch has
therefore been accepted at the overflow port before the first result beat of its drain.

The start then passes east through one register per station, and every lane that holds groups
receives ``drain_start`` and fills its output buffer. Each lane sends only its valid entries,
picking the next one every cycle with a find-first over its 128 valid flip-flops, and its beats
enter the gather chain as soon as the lanes ahead of it have finished. A lane with no groups is
skipped by its ``group_count``. A gather node switches to its next source on the edge that takes the
current source's last beat. Every lane has its first beat ready before its turn, so the hand-over
from one lane to the next costs no cycle, and the result port carries one group per cycle while
``res_ready`` is high, however full or sparse the table is. The two grand-total beats follow the
last group, the lanes' valid bits are then all clear, and granting resumes.

A lane with rows for a full set cannot empty while ``ovf_ready`` is low, so the first result beat
can wait for the overflow port. The environment must accept overflow rows without waiting for the
result port.

East end
~~~~~~~~

The east end holds the inverse hash, which rebuilds each key from the tag, set and lane number, the
grand-total adders, and the output stages of the result and overflow ports. Each output stage is a
two-entry skid buffer whose ready toward the chain comes from a register. Beats are written into
its two registers in turn and leave through a multiplexer driven by a registered read pointer, so
``res_ready`` and ``ovf_ready`` reach only the read pointer and the two occupancy flags, never a
data bit. A beat that is not accepted stays in its register, and the beat already on its way takes
the other one. A flag set by the drain start marks the first beat
that enters the result stage, the first grand-total beat when the store is empty, and is cleared as
that beat enters. The drain ends in the cycle after the result stage has emptied.

Lane pipeline
-------------

A lane accepts one row per cycle from its FIFO and never stalls inside its pipeline.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - FIFO head issues, tag-store read at the set
   * - L1
     - tag word from the read data or from a forwarded set word, compare with both ways, decide
       hit, allocate or set full
   * - L2
     - data-store read at ``{set, way}`` for a hit, tag-store write for an allocation, the
       products x², y² and x·y start (two stages)
   * - L3
     - operand registered: zero for a new group, the write that landed on the edge of the read,
       or the read data, and the entry compared with the row one ahead
   * - L4
     - operand select (forwarded result of the row one ahead, or the L3 operand), count-limit
       check, six adders, data-store write

Set-word forwarding
~~~~~~~~~~~~~~~~~~~

Both ways of a set share one tag word, so every allocation is a read-modify-write of that word. A
row that allocates at L1 in cycle t writes the tag word at the end of cycle t+1. The row one behind
it read the word before that write, and the row two behind it read the word on the edge that writes
it, which returns corrupted data in the SRAM model. Each allocation in flight therefore carries the
whole merged set word, and a row of the same set at distance 1 or 2 takes the forwarded word in
place of its read data, the newest writer winning. A key allocated in cycle t is then a hit for the
same key in cycles t+1 and t+2, and an occupied way for a new key of that set, so no group is stored
twice, no way is handed out twice and no tag is lost.

Data-store forwarding
~~~~~~~~~~~~~~~~~~~~~

A group hit on consecutive cycles updates without a stall. The row one behind a write reaches L4 in
the next cycle, so the L4 result feeds its operand directly. The row two behind read the entry on
the edge that writes it, so the result of that write is held for one more cycle and selected at L3.
The forward select, the six adders and the BIST collar's write-data mux in front of the data-store
write port all close in this one cycle.

Overflow and the count limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A full set (both ways valid, no tag match) is found at L1. A count at 2^20 - 1 is found at L4 from
the selected operand, because only there does it include the rows just ahead. Either sends the row
unchanged to the lane's overflow buffer, and no record is written. The buffer holds seven rows,
its output register included. A row
is counted from the cycle it issues until it retires with a write or leaves the overflow port, and
the FIFO head issues only while fewer than seven rows are counted. Five rows can be in the pipeline,
and two more cycles pass before a row taken at the port is counted out. A row that overflows
therefore always finds room, however many of the rows ahead of it overflow too.

Drain of a lane
~~~~~~~~~~~~~~~

On ``drain_start`` the lane reads its valid entries in ascending entry index (``2*set + way``). A
find-first over the 128 valid flip-flops picks the next entry every cycle, so a lane holding G
groups sends them in G cycles while its output is ready. Each valid bit is cleared as its beat
leaves, and ``group_count`` is 0 after the last beat. The valid bits are flip-flops, so a reset or a
drain clears them without touching the SRAMs, and the memory contents never need initialising.

Memory BIST
~~~~~~~~~~~

Every SRAM sits behind a wrapper with a BIST collar on both ports. While ``mbist_mode`` is high, a
ring write of ``CONTROL.BIST`` crosses into the core domain and is broadcast to every lane's
``bist_start`` through registers of equal latency, so all 40 macros start together. Each collar runs
March C-, one read or write per cycle:

.. code-block:: text

   up-or-down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up-or-down (r0)

These are 10 operations per word, so a macro of N words takes 10N cycles: 1,280 cycles for a
128-word data store and 640 for the 64-word tag store, which runs in the lower half of the same
address walk. The data stores set the length. The start and the read-out over the ring add to it.
The testbench counts from the edge that launches the start frame to the response that first shows
every lane done, while it reads one lane's ``BIST`` register in every ``ring_clk`` cycle (5.34 core
cycles):

.. list-table::
   :header-rows: 1

   * - part
     - core cycles
   * - start frame through node 0 and into the handshake, two ``ring_clk`` cycles
     - 11
   * - synchroniser, command register, broadcast and lane input registers
     - 8
   * - March C- on the 128-word macros
     - 1,280
   * - last compare, done and fail bits set
     - 2
   * - status copy into the ring domain, three to ``STATUS_LAG`` = 9 ``ring_clk`` cycles
     - 16 to 48
   * - next read of the lane passing its node, up to eight ``ring_clk`` cycles
     - 0 to 43
   * - rest of the way to ``ring_out``, up to nine ``ring_clk`` cycles for lane 0
     - up to 48
   * - total, an estimate
     - about 1,320 to 1,440

Even the longest case leaves about 560 cycles under the limit of 2,000. Each lane reports done and
one fail bit per macro in its ``BIST`` register, and a fail bit is set only for the macro whose
reads returned a wrong value.

Floorplan
---------

The unit is a strip at 4.5:1 with the rows entering at the west end and the results leaving at the
east end. The spine runs along the centre line, and the lanes stand in four pairs on either side of
it. The southern lane of each pair (lane 2k) is placed in R0 and the northern one (lane 2k+1) in MX.
Mirroring about the x axis keeps the order of the pins along x, so every lane has its pins on the
edge that faces the spine in the same order, and each station connects to its two lanes at the same
x positions.

Lane outline
~~~~~~~~~~~~

The lane is placed at 53% utilization, counted as standard cells (taps included, fill and decap
excluded) plus macros over the core area of the routed lane. Placement adds taps, the scan swap and
repair buffers, so the outline is sized from the synthesized cell area with every flip-flop counted
at its scan size, grown by 3%, plus the taps. The synthesis of the lane at a FIFO depth of 16 gives
the figures below. They replace the plan's estimate of 3,500 um² of cells, and they will move with
the RTL.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis, 19,412 cells
     - 2,623 um²
   * - 3,975 flip-flops counted at the size of ``SDFHx1``
     - 2,913 um²
   * - grown by 3% for placement and repair
     - 3,000 um²
   * - taps
     - about 49 um²
   * - macros, 8.36 x 28.0 um plus four of 8.36 x 33.6 um
     - 1,358 um²
   * - core area at 53%
     - 8,315 um²
   * - core at a width-to-height ratio of 2.18, 312 steps of 0.432 um by 229 rows of 0.27 um
     - 134.78 x 61.83 um
   * - outline with a 0.54 um margin north and south, which keeps the edge rails inside
     - 134.78 x 62.91 um

The width step of 0.432 um is a multiple of both the site width and the M5 pitch. Rounding up to the
grid leaves the planned utilization at 52.9%.

Strip
~~~~~

Every gap between lanes is at most 10 um, the spine between the two rows included. With the lane
above:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - gap between the lanes of a row
     - 2.592 um
   * - spine
     - 9.72 um
   * - margin between a lane and the north or south edge
     - 1.08 um
   * - strip height, 2 x 62.91 + 9.72 + 2 x 1.08
     - 137.70 um
   * - strip width at 4.5:1, on the 0.432 um grid
     - 619.92 um
   * - both ends together, after four lanes and three gaps
     - 73.01 um
   * - west end, about four fifths of that
     - 58.75 um
   * - east end
     - 14.26 um

The lane's ratio of 2.18 is chosen so that the ends are wide enough for the west end's logic, which
holds the port registers, the ingress buffers and the crossbar of all eight ports. A synthesis of
those modules alone gives about 3,770 flip-flops and 2,050 um² of cells with the flip-flops at scan
size, about 2,110 um² after placement. At the plan's ratio of 2.30 the same lane area gives ends of
about 19 um, and the west end would then be filled to about 84%.

The top is placed with each module in a region of its own (below), and every west-end cell then
stays in the west end: with the gates that follow its registers, the port buffers and the repair
of the spread placement, it fills 60 to 70% of a 49.25 um west end. The gaps between lane columns
hold no cells, since each station sits in the spine, so they were halved to 2.592 um, and the west
end takes four fifths of the two ends. It is 58.75 um wide (7,963 um²). The east end, with the
result stage, the inverse hash and the grand-total adders, keeps 14.26 um.

Placement regions
~~~~~~~~~~~~~~~~~

The top is synthesized flat, so only registers and clock gates keep their module's names. The first
global placement puts each register in the region of its module: the west end, one spine segment
for each station, from its pair to the next, and the east end. Every other cell joins the region of
the nearest named register in the netlist. The crossbar's output registers, which synthesis names
after the stations' nets, are found through the crossbar's clock gates and stay in the west end.
The placement for timing starts from that placement without the regions. Placed without them, the
west end's logic spread along the spine and into the gaps, and 1,505 signal nets crossed one lane
column; with them, at most 1,107 do, against 2,151 M6 tracks over the strip's height.

The top reads a run-time copy of the lane abstract. Its M5 obstruction covers only a 1 um strip along
the pin edge, and the top's own database obstructs M5 over the rest of each lane. The global router
charges a block's whole-area obstruction of its top layer to the layer above as well, and left 46%
of M6 over the lanes with the abstract as written. The hand-off abstract is the lane's own.

Inside the lane
~~~~~~~~~~~~~~~

The five macros stand in a row along the outer edge of the lane, away from the spine, with the tag
store in the middle. Their pins lie on one vertical edge on M4, so each data store is oriented to
face the middle of the lane, where the accumulate datapath sits. The lane FIFO sits under the pins
on the spine edge. Each macro keeps a 2 um halo. The macro LEF allows mirroring in x and y, so the
mirrored lanes keep every macro legal.

Pins and layers
~~~~~~~~~~~~~~~

All lane signal pins lie on the spine edge. That edge runs along x, so the pins are on M5, the
lane's highest layer and a vertical one. M4 runs along the edge and cannot carry pins there. The
edge offers 134.78 / 0.048 = 2,808 M5 tracks for 571 signal pins, so one pin on every other track
uses 41% of it. From west to east the pins are grouped as follows: the scan, ring, clock, test and
reset inputs with the drain and BIST starts, then the row input with its credit, the result bus, the
overflow bus, and last the ring and scan outputs.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - lane
     - M1 to M5
     - pins on M5
   * - top
     - up to M7, long buses on M6 over the lanes
     - M8 and M9 mesh

The top's pins lie on M4 and M6 along the west and east edges. The west edge carries 1,089 pins
(rows, credits, ring, scan, clocks, resets and test) against 2,868 M4 and 2,151 M6 tracks of the
137.70 um edge, and the east edge carries 356.

Repeaters
~~~~~~~~~

A long top net gets repeaters from placement on, so that the repair after routing is small: every
net longer than 130 um is split when its slew is repaired, at placement and after the tree. The
repair after global routing, which reroutes each net that it changes, keeps to the slew limit
alone. The spacing follows from the slew limit of 320 ps at SS, of which 20% is kept for the
detailed routes and extraction, so a segment may reach 256 ps. A ``BUFx4_ASAP7_75t_R``'s output
transition at SS rises by 3.58 ps per fF (172.3 to 337.1 ps between 46 and 92 fF), a drive
resistance of 3.58 / 2.2 = 1.63 kOhm for a 10 to 90% edge of 2.2 time constants. A wire of length L
with resistance r and capacitance c per um then has a time constant of 1.63 kOhm x c L + r c L^2 / 2,
which may reach 256 / 2.2 = 116 ps. With the platform's layer values:

.. list-table::
   :header-rows: 1

   * - layer
     - r (Ohm/um)
     - c (fF/um)
     - longest segment
   * - M2
     - 46.2
     - 0.185
     - 133 um
   * - M4
     - 20.3
     - 0.189
     - 179 um
   * - M6
     - 11.9
     - 0.176
     - 224 um

The spine's horizontal nets run on M2, M4 and M6, and the global router moves them down where the
spine is crowded, so the spacing is set under M2's, at 130 um. Without repeaters the scan inputs ran
477 um from the west edge to lanes 6 and 7 on one ``BUFx4`` and read up to 434 ps at SS in the
sign-off of the two-entry skid build.

Port budgets
------------

The top's outside world takes the following shares of the period, counted from the mean clock
arrival at the port registers in the ``func`` and ``mbist`` modes. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - input
     - output
     - clock
   * - ``row_valid``, ``row_data``, ``row_credit``, ``row_up``
     - 40%
     - 40%
     - ``clk``
   * - ``res_*``, ``ovf_*``
     - 50%
     - 50%
     - ``clk``
   * - ``ring_in``, ``ring_out``
     - 45%
     - 45%
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 10%
     - 10%
     - the clock of the port's chain
   * - ``scan_in``, ``scan_out`` in the ``shift`` mode
     - 40%
     - 40%
     - ``scan_clk``

Scan data is used only in the ``shift`` mode, where every port is timed against ``scan_clk`` at
40%. In the ``func`` and ``mbist`` modes ``scan_en`` is held at 0, so a scan input reaches only the
scan pins of its chain's first flops, whose value they never take, and a scan output is read only
in ``shift``. Setup from a scan input and to a scan output is therefore false in those modes. The
ports keep their delays (10% of the period of their chain's clock, as the section on ring chains
fixes by port) for the hold check. Timed for setup, the
far lanes' chains, which start 600 um from the west end pins, missed the core period by up to
275 ps at SS in flat timing of the one-commit build, although they carry no data in these modes.

Every lane port except the clocks, the static test inputs and the scan chains is registered on the
lane side, and each station is placed beside its pair, so one budget holds for all eight placements.
The longest wire from a station register to a pin of either of its lanes runs along the spine to the
pin's column and across half the spine, about 150 um. The outside part of a lane port path is then
the station register's clock-to-output (about 110 ps for a scan flip-flop at SS with a light load),
about 100 ps for that wire with one buffer, and up to 60 ps of skew between the top's clock tree and
the lane's. These 270 ps are estimates. The station side is given 55% of the period (515 ps), which
leaves it about 245 ps of margin. The lane keeps 45% (422 ps, of which 28 ps are uncertainty) for
one buffered hop between the pin and its edge register. The minimum delays are zero, so the lane
meets hold against a station that launches at the mean clock arrival through no wire.

.. list-table::
   :header-rows: 1

   * - lane ports
     - input
     - output
     - clock
   * - ``rst_n``, ``cross_rst_n``, ``in_valid``, ``in_row``, ``ovf_ready``, ``drain_start``,
       ``res_ready``, ``bist_start``
     - 55%
     -
     - ``clk``
   * - ``in_credit``, ``idle``, ``ovf_valid``, ``ovf_row``, ``group_count``, ``res_valid``,
       ``res_group``, ``res_last``
     -
     - 55%
     - ``clk``
   * - ``ring_rst_n``, ``ring_cross_rst_n``, ``ring_in``, ``node_id``
     - 45%
     -
     - ``ring_clk``
   * - ``ring_out``
     -
     - 45%
     - ``ring_clk``
   * - ``scan_in``, ``scan_out`` in the ``shift`` mode
     - 40%
     - 40%
     - ``scan_clk``

Lane ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, because the top places a
buffer within about 40 um of every lane pin.

Clock trees
-----------

In the lane, the tree builder clocks the flops with LVT buffers (``BUFx8`` and ``BUFx12f``, leaves
of at most 12 sinks within 25 um). The SRAM clock pins are taken off the tree before it is built,
because the builder would give the five macros a tree of their own, clocked well ahead of the
flops. Each macro then gets a chain of ``BUFx12f`` from the nearest early enough ungated net, until
it is clocked 25 ps after the flop median, since the accumulate's write data is the longest path
into the macros. The ring tree is delayed to the core tree, because both carry ``scan_clk`` in the
``shift`` mode. The final lane's median flop latency at SS is 310 ps for ``clk`` and 316 ps for
``ring_clk``, and the top balances against these figures.

At the top, both clock muxes are held beside their pins, and a ``BUFx16f`` beside each drives the
mux output. One ``BUFx4`` between the muxes buffers the ``scan_clk`` port, which is a clock only in
the ``shift`` mode. A trunk of ``BUFx12f`` runs from there along the spine with a tap at each station,
and each tap drives the clock pins of both lanes of its pair, so a pair shares one arrival. The
top's own flops hang on a tree from the tree builder in which clock gates are clustered like flops,
and a clock gate whose flops spread over more than 40 um is first copied, one copy at the centre of
each cluster. The builder's own balancing buffers are removed, and every group of flops behind one
clock gate or on one leaf net gets a chain of ``BUFx12f`` until its median arrival meets the latest
group's. Each station's tap is then padded until its lanes' flops, a lane latency below the pins,
meet the top's flop median. At SS after the tree, the top's flops sit at a median of 864 ps and the
four pairs' flops between 855 and 870 ps.

In the ``shift`` mode both trees carry ``scan_clk``, and below the two clock muxes they share no
buffer. A lane's ``clk`` and ``ring_clk`` pins are balanced at SS on the tree stage's global route,
but the route stage's global route takes the trunk nets along other paths, and on the extracted
layout of the skid build lane 6's ``ring_clk`` pin saw the edge 35.5 ps after its ``clk`` pin at SS
(19.9 ps at FF). On-chip variation on the two unshared trees, about 1,050 ps of tree at SS, adds
about 50 ps. The lane therefore closes hold on every path between its two clocks with 100 ps of
hold uncertainty more than on other paths, which covers up to 45 ps between its two pins.

Power grid and IR drop
----------------------

The static IR drop limit is 2.5% of the supply per rail, taking 3 mW per SRAM macro. It is split as
0.8% inside a lane, from its M5 supply pins to its cells and macros, and 1.7% at the top, from the
bumps to the lanes' M5 pins and the top's own cells. At the typical corner (0.70 V) these are 5.6 mV
and 11.9 mV.

The top's mesh is fed from micro-bumps over the strip:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - array
     - 16 columns by 3 rows, 48 bumps
   * - columns
     - evenly spaced with the outer columns 12 um from the ends (39.7 um apart on a 620 um strip)
   * - rows
     - 48 um apart, centred on the strip
   * - pad
     - 24 um square on the pad layer, through V9 to M9
   * - nets
     - VDD and VSS alternate in a checkerboard, 24 bumps each, so each net has two corner bumps
       at one end and the middle bump at the other
   * - mesh
     - M9 straps (vertical) and M8 straps (horizontal), 2.0 um wide at 6.08 um for each net,
       VDD and VSS interleaved 1.04 um apart
   * - top grid
     - M7 straps at 5.4 um and M6 straps at 10.8 um for each net, 0.288 um wide, and one more M6
       pair across the middle of each row of lanes
   * - lane straps
     - M5, 0.12 um wide at 2.7 um for each net

The mesh straps are at the 2.0 um width limit of M8 and M9, and their long edges need 1 um of
spacing, so 6.08 um is the densest pitch for two nets. The first plan, with both mesh layers and
M7 at 10.8 um, read 5.5% on VDD and 4.0% on VSS at the lanes in a solver run with the sign-off
set-up (each lane at its own 51.7 mW, the top's cells at 31 mW spread by area). Two causes were
found in the segment currents:

* The analysis draws a lane's current from the middle of each of its M5 straps, and that middle
  lay up to 7.5 um from the nearest M6 stripe. At about 1.5 mA a strap and 3.9 ohm/um this alone
  was about 1.9%. The M6 pair across each lane row's middle puts a via within 0.2 um of it.
* The M7, M8 and M9 straps carried the lanes' current along the strip at half the density that
  the drop needs. The denser M7 and mesh took the drop from 3.3% to 1.2% at the cells between the
  lane columns.

With all three changes the same solver read 1.47% on VDD and 1.42% on VSS at the lanes, and under
0.9% at the top's cells. Sign-off then read 1.48% and 1.43% on the routed top. The two M6 pairs take about 24 of the 2,151 M6 tracks across the strip, and
the M7 straps 14% of M7, where few signals run.

Inside a lane the macros were expected to set the largest drop. A 3 mW macro draws 4.3 mA through
its 45 M4 supply stripes per net, so each V4 cut under an M5 strap carries about 0.1 mA (1.1 mV),
and a stripe fed from one end drops about 2 mV more along its 8.26 um, about 3 mV in all. The first
routed lane drew 52 mW in the workload, twice the estimate, and with straps at 5.4 um its largest
drop was 7.0 mV (1.0%) in the M1 and M2 rails midway between straps, among the hold buffers in the
middle of the lane. The straps are therefore 2.7 um apart, which halves the rail length that each
via stack feeds.

The M5 supply straps must cross every macro with both nets, because the macros' supply pins are M4
stripes that span 8.26 um of their 8.36 um width. The pitch of each net's straps must therefore be
at most 7.9 um, and the drop above sets 2.7 um. At 10.8 um a macro can sit entirely between two straps of one net
and is then left unconnected, and the top has half as many stacks into each lane, each dropping
twice as much.

In the spine the outermost rails lie 0.54 um from the lanes' edges, inside the lanes' halo. The
top's grid therefore keeps a halo of only 0.36 um above and below each lane, so that its M5 straps
reach those rails. With the full halo the straps stopped at the second rail, and the outer rails
were fed only along the strip from its ends (20.2% at a clock buffer on one of them).

Resets
------

What each reset clears, and what the other domain sees, is specified in the interface document
(section "Resets"). Each reset pin is synchronised once at the west end, into its own domain and
into the other one. The synchronised resets then pass a root register and one distribution register
in each station, and every lane registers its reset inputs once more, so all eight lanes leave reset
in the same cycle. The west end and node 0 take a copy of the root that is delayed by one register
to match. The flip-flops have no asynchronous reset, so a reset acts on the first clock edge at
which it reaches a register.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - reason
   * - ``RESET_MIN_CLK``
     - 3 ``clk`` cycles
     - The synchroniser samples the pin without a clear, so the pin must stay low across two
       sampling edges to pass a clean low. The third cycle makes up for an edge lost to
       metastability.
   * - ``RESET_MIN_RING``
     - 5 ``ring_clk`` cycles
     - The pin must also stay low until the reset has passed the ring domain's synchroniser,
       root and delayed west copy and cleared the ring half of every handshake, four edges in
       all, with a fifth for an edge lost to metastability. The core half sees the same pin
       through the faster clock and leaves its clear sooner, so a shorter pulse lets it sample a
       ring register that has not yet been cleared. A four-state simulation of the placed
       netlist showed that register unknown with a pulse of three cycles.
   * - ``RESET_RELEASE_CLK``
     - 5 ``clk`` cycles
     - Two synchroniser stages, the root register, the station's distribution register and the
       lane's input register. ``row_up`` rises from a register behind the delayed west copy in
       the same cycle.
   * - ``RESET_RELEASE_RING``
     - 5 ``ring_clk`` cycles
     - The same stages on ``ring_clk``.

Both minimum lengths apply to either reset, because each reset is also synchronised into the other
domain and must clear that domain's half of every crossing. A core reset alone therefore lasts at
least five ``ring_clk`` cycles, which is about 27 ``clk`` cycles. Every register that a reset
clears sees it for at least one edge, and the handshake halves hold off for three cycles after their
clear, so no pipeline or handshake needs a longer reset.

Scan
----

The top has ``SCAN_CHAINS`` scan inputs and outputs: ``LANE_SCAN_CHAINS`` (24) per lane and
``TOP_SCAN_CHAINS`` (36) for the top, 228 in all. A lane's chains run from its ``scan_in`` pins to
its ``scan_out`` pins and reach the top's ports directly, in the numbering of the interface
document. The chains follow these rules:

* At most 300 flip-flops per chain.
* Core and ring flip-flops are never in one chain.
* No chain ends on the first stage of a synchroniser.
* The ASAP7 scan flip-flops have no reset, so the logic uses synchronous resets only.

The synthesis at a FIFO depth of 16 gives the flip-flop counts below. The split between the domains
is taken from the elaborated RTL.

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops
     - chains needed at 300
     - chains
   * - ``sma_lane``
     - 3,975, of which about 250 are in the ring domain (72 scan flip-flops in the ring chain of
       the build on commit 288459f)
     - 13 core and 1 ring
     - 24
   * - ``sma_top``, lanes excluded
     - 9,892, of which 209 are in the ring domain
     - 33 core and 1 ring
     - 36

The lane's chains average about 165 flip-flops. The top's average about 275, so the top has two
chains to spare, and its count must be checked again after every synthesis.

Ring chains
~~~~~~~~~~~

Each level puts its ring flip-flops in one chain on a fixed port, and its core chains take every
other port. Stitching pairs each core cluster with the nearest free core port, so the flip-flops
behind a core port can change from build to build, but the clock of every port cannot.

.. list-table::
   :header-rows: 1

   * - chain
     - top ports
     - clock
   * - lane chain 1
     - 1, 25, 49, 73, 97, 121, 145 and 169 (``24 * l + 1`` for lane ``l``)
     - ``ring_clk``
   * - top chain 212
     - 212
     - ``ring_clk``
   * - every other chain
     - the other 219 ports
     - ``clk``

Stitching stops with an error when a level's ring flip-flops no longer fit one chain of 300. The
stitching script, the constraints of both levels and this table must then change together.

In the ``func`` and ``mbist`` modes every scan port is timed against the clock of its own chain,
so no scan path crosses between ``clk`` and ``ring_clk``. At the top the ports take 10% of that
clock's period, and in the lane 55%, the share of its other core ports.

.. list-table::
   :header-rows: 1

   * - ports
     - top delay
     - lane delay
     - clock
   * - ring chain ports
     - 500 ps
     - 2,750 ps
     - ``ring_clk``
   * - core chain ports
     - 94 ps
     - 515 ps
     - ``clk``

The top keeps only the hold checks of its scan ports in these modes. Its setup checks are false
paths, for these reasons:

* Stitching connects ``SE`` of every scan flip-flop to ``scan_en`` and stops if it finds one that
  is not. The ``func`` and ``mbist`` modes hold ``scan_en`` at 0, so every ``SDFH`` loads ``D``
  and the value at a scan input never reaches a register.
* A scan output is read only in the ``shift`` mode, as its clock in the interface document says.

Timed for setup, these paths would miss the core period on the far lanes, as the port budgets
record. The lane has no such false paths, and its scan ports keep their setup checks.

Sizes
-----

The plan is 25,000 cells per lane and 17,000 at the top, 217,000 in all. ``LANE_FIFO_DEPTH`` was
planned at 12, and any depth from 8 to 16 is accepted. It changes the lane's size the most, by 61
flip-flops per entry. Every accepted depth leaves the lane under its estimate, so
``rtl/sma_pkg.sv`` sets the deepest, 16, which comes nearest to it.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - placed cells, taps aside
     - run
   * - ``sma_lane``
     - 25,000
     - 19,609
     - 19,460
     - first synthesis and first placement in ``runs/``
   * - ``sma_top``, lanes excluded
     - 17,000
     - 29,549
     - 31,340
     - the same
   * - unit
     - 217,000
     - 186,421
     - 187,020
     - the same

The top holds about 9,900 flip-flops of required pipeline (ingress buffers, gather nodes,
crossbar and transport registers, output stages and totals), which is why it exceeds its
estimate.

Sign-off
--------

Setup and hold are checked in the ``func``, ``mbist`` and ``shift`` modes at the slow corner SS
(0.63 V, 100 C) and the fast corner FF (0.77 V, 0 C), with extracted parasitics, and power and IR
drop are taken at the typical corner TT (0.70 V, 25 C). Every clock carries 28 ps of setup and 8 ps
of hold uncertainty, and 5% on-chip variation applies early and late to cells and nets. The SRAMs
have only a typical timing view, so every path through them carries a 10% derate and every figure
that rests on them is an estimate. Flat timing across both levels is closed with extracted
parasitics.

The limits are held in ``signoff/sma_lane.limits.toml`` and ``signoff/sma_top.limits.toml``:
``period_ns``, ``uncertainty_ns``, the top's port budgets ``input_pct`` and ``output_pct`` with
their ``driver`` and ``load_ff``, ``ir_drop_pct`` (0.8 for the lane, 1.7 for the top), the routing
layers ``top_layer`` and ``top_supply_layer``, and the goals ``bench_rows_per_cycle`` (at least
7.99), ``bench_drain_groups_per_cycle`` (at least 0.99) and ``bench_mbist_cycles`` (at most 2,000).

The following targets are measured by the project's own scripts:

* scan shift through every chain of the flat netlist
* MBIST on the flat netlist
* a four-state reset check in which no control output is unknown after reset
* flat timing across both levels
* lane utilization (53%), every gap between lanes (at most 10 um) and the outline (4.5:1)
* SLVT cells at most 28% of all cells
* chain length (at most 300 flip-flops)

One more script shows that every M4.S.2 marker that sign-off's DRC finds lies between two shapes of
the kit's ``fakeregfile_128x64`` abstract, whose signal pins end 24 nm from its own M4 supply
stripes, so that no placement or routing of the design can remove it.

RTL freeze
----------

The RTL was frozen at the commit that lengthened the ring reset to five cycles, after the first
full pass of both levels. Later RTL changes need a reason from a report, a review or a failing
test.

One change followed, for a report: after the top's clock tree, every one of the ten worst setup
paths ended on a clock gate's enable that waited for the crossbar's grant or for ``res_ready`` or
``ovf_ready`` (-183.4 ps at SS). The ingress entries, the ingress head, the skid registers, the
result total and the output registers now take those signals as a select beside the held value,
or not at all, and their clock gates wait only for registered state. Behaviour at the ports is
unchanged. With it the top synthesizes to 38,342 cells (34,243 before), and the lane is
unchanged at 19,529 cells. The lane is 134.784 x 62.910 um and the strip 619.92 x 137.70 um
(4.502:1).

A second change followed, for the top's sign-off timing at SS in the build on one commit. The worst
setup path (-127.9 ps) ran from station 2's gather source register through its ``up_ready``,
across the 137 um between stations, into station 1's skid register, where the downstream ready
selected new or held data for all 278 bits, and ``res_ready`` and ``ovf_ready`` (about -116 ps)
reached a few hundred data selects through the output registers in the same way. Every skid
buffer is now a two-entry buffer whose data registers are loaded only when written and whose output
is selected by a registered read pointer, copied once for every 32 data bits, so a ready reaches only
the pointers and the two occupancy flags of each buffer. The
result and overflow ports end in such a buffer in place of their output registers, and a drain ends
one cycle later. Each gather node also registers its source one-hot and keeps one copy of the
select for every 32 data bits, where one select register drove about 280 multiplexer bits.
Behaviour at the ports is otherwise unchanged. The top synthesizes to 36,576 cells and 9,892
flip-flops, so ``TOP_SCAN_CHAINS`` went from 32 to 36 to keep every chain under 300 flip-flops.

