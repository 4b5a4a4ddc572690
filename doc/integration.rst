Caisson-SMA integration
=======================

Caisson-SMA reaches the chip as one hard block, the strip ``sma_top``. It holds eight copies of the
lane partition ``sma_lane`` in four mirrored pairs around a spine that runs the length of the
strip. The strip lies between a DDR5 controller to the north and the hash-join unit to the south.
Rows and credits from the column reader enter at the west end, together with the register ring and
the clock, reset, scan and test pins. Results and overflow rows leave at the east end toward the
NoC stop. What is seen at the ports and registers is specified in the Caisson-SMA interface
document, and the derivation of the sizes and budgets below is in the Caisson-SMA specification.

The strip is not signed off. Its latest whole sign-off run, on the top of the build of commit
e9ce3c5 after its timing ECO of commit f27c884 (run record "Top ECO and sign-off of the repeater
build"), misses setup at SS by 179.6 ps on 107 endpoints, the worst through a slew repeater that the ECO
built from a hold delay cell, the slew limit on 191 pins at SS, and hold by 31.2 ps at FF
(33.0 ps in ``shift``) from ``res_ready`` into the result skid. The same routed top before its
ECO read -2.1 ps of setup at SS, -29.6 ps of hold at FF and 92 pins over the slew limit. IR drop,
LVS, crossings and power pass, and one router marker stays. The lane's own run passes every check but DRC, whose
markers all lie on the kit SRAM abstract's own shapes. Measured figures below name the run they
come from. Budgets and limits are the specification's, and each one that the strip does not yet
meet is marked as open.

Outline and pins
----------------

The strip is 619.92 x 137.70 um (4.502:1, 85,363 um²) and is built in R0. The west end is 58.75 um
wide and the east end 14.26 um. Between them the lanes stand in pairs from west to east, each
134.784 x 62.910 um, the even lane of a pair south of the spine in R0 and the odd lane north of it
in MX. The spine is 9.72 um high, and the lanes lie 1.08 um inside the north and south edges. The
strip therefore needs 137.70 um between the DDR5 controller and the hash-join unit.

Neither the north nor the south edge carries a pin, and neither neighbour connects to the strip.
The signal pins lie on the west and east edges, on M4 and M6 tracks, in port order and in bus bit
order from south to north. The pins are spread evenly between 2.0 um and 135.70 um along each edge,
and each is 0.384 um deep (0.024 um wide on M4, 0.032 um on M6). The positions below follow from
that spread, and the placed positions are in the strip's DEF and GDS.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from south to north
     - pins
     - position from the south edge
   * - west
     - ``clk``, ``ring_clk``, ``scan_clk``, ``rst_n``, ``ring_rst_n``, ``test_mode``,
       ``mbist_mode``, ``scan_en``
     - 8
     - about 2.1 to 2.9 um
   * - west
     - ``scan_in``, ``scan_out``
     - 456
     - about 3.0 to 58.9 um
   * - west
     - ``ring_in``, ``ring_out``
     - 96
     - about 59.0 to 70.7 um
   * - west
     - ``row_valid``, ``row_data``, ``row_credit``, ``row_up``
     - 529
     - about 70.8 to 135.7 um
   * - east
     - ``res_valid``, ``res_data``, ``res_ready``
     - 290
     - about 2.2 to 110.7 um
   * - east
     - ``ovf_valid``, ``ovf_data``, ``ovf_ready``
     - 66
     - about 111.1 to 135.5 um
   * - north, south
     - none
     -
     -

The clock and reset pins sit at the south end of the west edge, and the two clock muxes are held
beside them. The top routes signals on M2 to M7 over the whole strip, with its long buses on M6
over the lanes, and M8 and M9 carry the supply mesh everywhere. No layer over the strip is
therefore free for the chip's wiring. The top's M6 supply stripes stop 1.08 um inside the west and
east edges, and the strip has no supply pin on any edge.

Supplies and bumps
------------------

The strip has one supply pair, ``VDD`` and ``VSS``, in one voltage domain. Its timing corners are
SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The supplies enter only through
micro-bumps over the strip, which feed a mesh of M9 straps (vertical) and M8 straps (horizontal),
2.0 um wide at 6.08 um for each net, with VDD and VSS 1.04 um apart.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - array
     - 16 columns by 3 rows, 48 bumps, 24 for each net
   * - pad
     - 24 um square, reaching M9 through V9
   * - column centres
     - x = 12.0 + 39.728 c um for column c = 0 to 15
   * - row centres
     - y = 20.85, 68.85 and 116.85 um (rows 0 to 2 from the south)
   * - net
     - VDD where c + row is even and VSS elsewhere (the west column has VDD at both corners
       and VSS in the middle, and the east column the reverse)

The pads are not drawn in the strip's GDS. Sign-off's IR check feeds each bump on all M9 straps of
its net that lie under the pad, at the pad's centre and 10 um to either side of it. Your bump layer
must therefore put a pad of the right net over each of the 48 positions. With twelve strips, one
for each DDR5-8533 channel, the chip needs 576 of them.

The static IR drop limit is 2.5% of the supply per rail, taking 3 mW per SRAM macro. It is split
as 0.8% inside a lane, from the lane's M5 supply pins to its cells and macros, and 1.7% at the top,
from the bumps to the lanes' M5 pins and the top's own cells. At TT these are 5.6 mV and 11.9 mV.
The budget starts at the bumps, and whatever the package and the chip's supply network drop ahead
of the bumps is not part of it. Both levels meet their share in the sign-off runs of the build on
one commit:

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - power at TT
   * - ``sma_lane``
     - 0.8%
     - 0.58%
     - 0.57%
     - 51.7 mW a lane
   * - ``sma_top``
     - 1.7%
     - 1.48%
     - 1.43%
     - 451.1 mW the strip, lanes included

Clocks
------

The three clocks are asynchronous to each other. Each carries 28 ps of setup and 8 ps of hold
uncertainty, with 5% on-chip variation on cells and nets.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - insertion delay at SS, median of the flops
   * - ``clk``
     - 0.937 ns (1.067 GHz)
     - ``func``, ``mbist``
     - 927.8 ps (915.3 to 938.4 ps from 5% to 95% of the flops)
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - ``func``, ``mbist``
     - 925.4 ps (915.1 to 933.9 ps)
   * - ``scan_clk``
     - 10.0 ns (100 MHz)
     - ``shift``
     - not recorded

The insertion delays are the tree stage's figures on global routes in the run record "Top first
routed" (the new top, with the tree of commit 38e9fb1), which is the latest record that gives them.
The lanes' flops are balanced to the top's. The build on one commit records no insertion delay of
its own tree, only that its global routes moved clock arrivals by 17.5 to 147.7 ps (median 94.2 ps)
from the tree's estimates. Take the figures as approximate until a sign-off report of the final
strip gives them.

Two scan clock muxes (``u_core_clock_mux`` and ``u_ring_clock_mux``) stand at the west end beside
the clock pins, and a ``BUFx16f`` beside each drives the mux output into its tree. One ``BUFx4``
between them buffers the ``scan_clk`` pin. While ``test_mode`` is high both muxes select
``scan_clk``, and all flip-flops of the strip, the lanes included, shift on that one clock. Each
mux is a plain AND-OR cell (``AO22x2``) with no glitch protection, and ``test_mode`` is a static
input. Switch it only while ``clk``, ``ring_clk`` and ``scan_clk`` are stopped.

The port budgets below are counted from the mean clock arrival at the strip's port registers. Your
clock tree must therefore clock the neighbours' registers at that arrival, which lies one insertion
delay after the edge at the strip's clock pin.

Port budgets
------------

The outside world takes the following shares of each period, in the ``func`` and ``mbist`` modes
unless the table says otherwise. Inputs are driven by a ``BUFx4_ASAP7_75t_R``, outputs are loaded
with 10 fF, and all minimum delays are zero.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - share
     - delay outside the strip
   * - ``row_valid``, ``row_data``
     - in
     - ``clk``
     - 40%
     - 375 ps
   * - ``row_credit``, ``row_up``
     - out
     - ``clk``
     - 40%
     - 375 ps
   * - ``res_ready``, ``ovf_ready``
     - in
     - ``clk``
     - 50%
     - 469 ps
   * - ``res_valid``, ``res_data``, ``ovf_valid``, ``ovf_data``
     - out
     - ``clk``
     - 50%
     - 469 ps
   * - ``ring_in``
     - in
     - ``ring_clk``
     - 45%
     - 2,250 ps
   * - ``ring_out``
     - out
     - ``ring_clk``
     - 45%
     - 2,250 ps
   * - ``scan_in``, ``scan_out`` of ring chains (1, 25, 49, 73, 97, 121, 145, 169 and 212)
     - in, out
     - ``ring_clk``
     - 10%
     - 500 ps
   * - other ``scan_in``, ``scan_out``
     - in, out
     - ``clk``
     - 10%
     - 94 ps
   * - all data ports in the ``shift`` mode
     - in, out
     - ``scan_clk``
     - 40%
     - 4,000 ps
   * - ``rst_n``, ``ring_rst_n``
     - in
     - asynchronous
     -
     - none
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - static
     -
     - none

Each budget assumes the following of the neighbour:

* An input is launched from a register clocked at the mean arrival of the strip's port
  registers, and its clock-to-output and wire take no more than the input's share.
* An output's wire and the setup of the register that captures it take no more than the
  output's share, and the pin sees no more than 10 fF. Where the wire is longer, a buffer
  must stand near the pin.
* With minimum delays of zero, the neighbour adds no delay for hold on either side.
* The reset pins are asynchronous and have no budget outside the strip. Inside it, the path
  from each reset pin to its first synchroniser stage is bounded to one core period.
* The static inputs hold still in each mode.

The scan ports carry data only in the ``shift`` mode. Outside it ``scan_en`` is held at 0, so
their setup checks are false paths, and each port keeps a hold check against the clock of its own
chain. Chain 1 of every lane and the top's chain 212 hold the ring flops, and stitching keeps them
on those ports (specification, section "Ring chains").

None of these budgets is signed off yet. In the top's sign-off run after its ECO of commit f27c884
(run record "Top ECO and sign-off of the repeater build"), hold from ``res_ready`` misses by 31.2 ps
at FF on the result skid's registers, and the skew between port registers is 78.2 ps at SS against
sign-off's 46.85 ps, on the result skid's read pointer copies; the ring ports' skew is 6.5 ps.

Row sender
----------

Each of the eight row ports is credit based, and the strip never drops a row that was sent with a
credit. The sender must do the following:

* Drive ``row_valid`` and ``row_data`` from registers, and capture ``row_credit`` in a register.
* Keep a credit count for each port, add one for every cycle in which ``row_credit[p]`` is high,
  and send a row on port ``p`` only while it holds a credit for it. Each row uses one credit.
* Clear every count and send nothing while ``row_up`` is low. After ``row_up`` rises, the strip
  returns one credit per cycle on each port until the sender holds ``INGRESS_DEPTH`` (6).
* Spend a returned credit no later than the cycle after the pulse lands in its credit register,
  which is two cycles after the pulse is at the pins.

Six credits sustain eight rows per cycle only under the last rule. A sender with more latency in
its credit loop needs more credits than it is given and sends fewer rows. ``row_up`` falls with a
core reset, and a core reset of the strip alone therefore cannot leave the sender holding stale
credits. A ring reset alone leaves ``row_up`` high. The row format and the credit rules are
specified in the interface document (section "Row ports").

Result and overflow consumers
-----------------------------

Both outputs are valid/ready ports. A beat moves in each cycle in which valid and ready are both
high, and the strip holds its data while ready is low.

You start a drain by writing ``CONTROL.DRAIN`` on the register ring. The strip then sends one beat
for every stored group, lanes 0 to 7 in order, followed by two grand-total beats, of which the
second is marked last. Bit 279 of ``res_data`` marks the first beat of every drain, which is the
first grand-total beat when the store is empty. A core reset abandons a running drain without a
last beat, so when a beat with the first mark arrives, the consumer must discard any result set
that has not ended. Beat formats and the rows that belong to each drain are specified in the
interface document (section "Drain and the result port").

The overflow consumer must take overflow rows without waiting for the result port. Every overflow
row of an epoch is accepted before the first result beat of its drain, so a consumer that holds
``ovf_ready`` low until the results are through stalls the drain for good. If both ports feed one
path to the NoC stop, overflow rows must not queue behind result beats. A slow result consumer
slows the row ports as well as the drain, because rows of the next epoch wait in the ingress
buffers until the drain ends and return no credits while they wait.

Resets
------

Both resets are active low and asynchronous at the pins. Each pin is synchronised at the west end
into both clock domains and reaches the lanes through registered distribution, and all eight lanes
leave reset in the same cycle. Because the flip-flops have no asynchronous reset, ``clk`` and
``ring_clk`` must both run while a reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
     - release
   * - ``rst_n``
     - the core-domain registers and the ring half of each crossing
     - ``RESET_MIN_CLK`` (3) ``clk`` cycles and ``RESET_MIN_RING`` (5) ``ring_clk`` cycles
     - the core logic leaves reset ``RESET_RELEASE_CLK`` (5) ``clk`` cycles after the pin rises,
       and ``row_up`` rises in that cycle
   * - ``ring_rst_n``
     - the ring-domain registers and the core half of each crossing
     - the same as ``rst_n``
     - counting the first rising ``ring_clk`` edge after the pin rises as edge 1, the ring takes
       frames from edge ``RESET_RELEASE_RING + 1`` (6) and drops frames taken earlier

Both minimum lengths apply to each reset, because each also clears the other domain's half of each
crossing. A core reset alone therefore lasts at least five ``ring_clk`` cycles, about 27 ``clk``
cycles. Each reset can be asserted and released alone, and the interface document (section
"Resets") gives what the other domain sees. The two pins need no order of release. At power-up,
start both clocks, hold both resets low for at least five ``ring_clk`` cycles, which covers three
``clk`` cycles as well, and release them in either order.

Inside the strip, each released reset passes two synchroniser stages, a root register, a station's
distribution register and the lane's input register, which is the release time in the table. A
lane's ``STATUS`` and ``BIST`` registers read 0 until their first copy arrives, no sooner than
``RESET_RELEASE_RING`` + 2 ``ring_clk`` cycles after the reset pin rises. The four-state reset
check of the build on one commit found ``row_credit``, ``row_up``, ``res_valid``, ``ovf_valid`` and
``ring_out`` known after a reset of the final netlists at these lengths.

Register ring
-------------

The ring carries one 48-bit frame per ``ring_clk`` cycle, and you may send a frame in each cycle. A
frame entered at ``ring_in`` passes the top (node 0) and lanes 0 to 7 (nodes 1 to 8) and leaves at
``ring_out`` ``RING_LATENCY`` (11) ``ring_clk`` cycles later. The frame format and the register map
of each node are in the interface document (section "Register ring").

The node numbers are fixed inside the strip, and a node passes a frame that already carries a
response unchanged. On a ring through two strips the first would answer all requests, and each of
the twelve strips therefore needs a ring of its own.

Test modes
----------

The strip has three modes, ``func``, ``mbist`` and ``shift``, which ``test_mode``, ``mbist_mode``
and ``scan_en`` select as static inputs (specification, section "Clocks and crossings").

Scan
~~~~

The strip has 228 scan chains, ``SCAN_CHAINS`` in the interface document. Chains 0 to 191 pass
through the lanes, chain ``c`` of lane ``l`` being chain ``l * 24 + c``, and chains 192 to 227 are
the top's own. The specification limits a chain to 300 flip-flops. In the build of the two-entry
skid RTL the longest chain holds 279 at the top and 170 in a lane. The build on one commit, with 32
top chains, held 40,699 scan flip-flops in all. Because no chain mixes the core and ring domains, no
chain needs a lockup latch.

To shift, hold ``test_mode`` and ``scan_en`` high and ``mbist_mode`` low, and run ``scan_clk`` at
10 ns (100 MHz). A full load takes as many cycles as the longest chain holds, 298 in the build on
one commit, about 3 us. The kit's scan flip-flop has only
an inverted output, and a chain inverts its data once for each flip-flop. The scan stage writes
each chain's length and whether it inverts to ``reports/scan_chains.txt``, and the order of its
flip-flops to ``reports/scan_order.txt``, in the top's build folder. These reports are not among
the hand-off views. No capture mode is defined or timed.

Twelve strips bring 2,736 chains and 5,472 scan pins, which the chip's test access must reach.

The flat shift simulation on the final netlists of the top of commit f27c884 and the lane of commit
391ddfc passes through all 228 chains (41,236 flops, 343 cycles), without delays. Hold in the
``shift`` mode is open: the top's sign-off run reads -33.0 ps at FF from ``res_ready``, and flat
timing reads -31.7 ps at FF, with SS and TT passing (run record "Top ECO and sign-off of the
repeater build").

Memory BIST
~~~~~~~~~~~

MBIST tests all 40 SRAM macros at the core clock. The flat MBIST check runs this sequence on the
final netlists:

#. Hold ``mbist_mode`` high and ``test_mode`` and ``scan_en`` low, run ``clk`` and ``ring_clk``
   at their periods, and send no rows. MBIST must not start while a drain runs.
#. With both domains out of reset, write 1 to ``CONTROL.BIST`` of node 0. All 40 macros start
   together, and each runs March C- over all its words on both ports.
#. Read each lane's ``BIST`` register (node ``l + 1``) until it shows done. The test ends within
   2,000 ``clk`` cycles of the start, the specification's limit. Node 0's ``STATUS`` shows MBIST
   busy for ``MBIST_BUSY_CYCLES`` (2,000) ``clk`` cycles after the start.
#. A lane has passed when its ``BIST`` register shows done, not busy and no fail bit. A fail bit
   names one macro, the tag store or one of the four data stores, and keeps its value until the
   next MBIST start or core reset.

An MBIST run clears the stored groups of all lanes, and the store is empty afterwards. The register
fields are in the interface document (section "Register ring"), and each strip's MBIST is started
on its own ring.

Both the bench on the RTL and the flat check on the final netlists of the build on one commit
measure 1,403 ``clk`` cycles from the start frame to the read that shows every lane done. The flat
check names a planted fault in lane 0's tag store, lane 3's data store 1 and lane 6's data store 3,
each alone. It runs without delays, and the ``mbist`` mode's timing is open with the ``func``
mode's figures above.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff``, with a ``MANIFEST`` that names the commit
and each file with its checksum:

.. list-table::
   :header-rows: 1

   * - view
     - ``sma_top``
     - ``sma_lane``
   * - GDS
     - yes, with the lanes' GDS merged in
     - yes
   * - LEF
     - yes, with the M9 supply straps as pins under the bumps
     - yes, the abstract that the top reads
   * - Liberty at SS, TT and FF
     - a late and an early view per corner, with the strip's OCV in their arcs
     - one view per corner
   * - netlist and SPEF
     - yes
     - yes
   * - SDC by mode (``func``, ``mbist``, ``shift``)
     - yes
     - yes, one budget for all eight placements

Each Liberty view is written in a session with one corner loaded. The timing model that OpenROAD
writes ignores the derates, so the strip's views are shifted onto its own derated timing: read
``sma_top_CORNER.lib`` with ``read_liberty -max`` and ``sma_top_CORNER_min.lib`` with ``-min``, and
do not derate the strip again. The reset pins' arcs in these views carry no meaning, because their
bound ignores clock latency. At SS the views give every port's slack within 2% of the period of the
strip's own timing, which the hand-off checks. The SDC files have the files they source written
in, and each port budget names the register whose clock arrival it counts from, so they need no
procedure of the sign-off command.

The kit has no GDS of its SRAMs, and the macros stand in both GDS files as black boxes with their
LEF outline and pins. The kit gives the SRAMs only a typical timing view, and each timing figure
through them is an estimate with a 10% derate.
