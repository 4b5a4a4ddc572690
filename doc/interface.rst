Caisson-SMA interface
=====================

This document gives everything that you can see at the ports and ring registers of
``sma_top`` and of the lane partition ``sma_lane``. It is written so that you can build a
sender, a receiver and a testbench from it alone. Constants named here are defined once in
``rtl/sma_pkg.sv``.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 0.937 ns
     - core logic, SRAMs and MBIST
   * - ``ring_clk``
     - 5.0 ns
     - register ring, asynchronous to ``clk``
   * - ``scan_clk``
     - 10.0 ns
     - scan shift, asynchronous to both

Every row, credit, result and overflow port is sampled and driven on the rising edge of
``clk``. Ring ports are sampled and driven on the rising edge of ``ring_clk``. Inputs must
be stable for the input budget of the port group and outputs are valid after the output
budget (see the port table). Both ends of every handshake are registered inside the unit, so
no output depends combinationally on an input.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, selected for both domains while ``test_mode`` is high
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - scan configuration: clock muxes select ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``mbist_mode``
     - in
     - 1
     - static
     - memory BIST configuration
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - ``scan_clk``
     - scan chain outputs
   * - ``row_valid``
     - in
     - 8
     - ``clk``
     - bit ``p`` marks a row on port ``p``
   * - ``row_data``
     - in
     - 512
     - ``clk``
     - row of port ``p`` on ``row_data[64p+63:64p]`` as ``{key[31:0], x[15:0], y[15:0]}``
   * - ``row_credit``
     - out
     - 8
     - ``clk``
     - bit ``p`` pulses high for one cycle to return one credit to port ``p``
   * - ``row_up``
     - out
     - 1
     - ``clk``
     - high while the core logic is out of reset and rows may be sent
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat on ``res_data``
   * - ``res_data``
     - out
     - 288
     - ``clk``
     - result beat, formats below
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver accepts the result beat
   * - ``ovf_valid``
     - out
     - 1
     - ``clk``
     - overflow row on ``ovf_data``
   * - ``ovf_data``
     - out
     - 64
     - ``clk``
     - the row unchanged, ``{key, x, y}``
   * - ``ovf_ready``
     - in
     - 1
     - ``clk``
     - the receiver accepts the overflow row
   * - ``ring_in``
     - in
     - 48
     - ``ring_clk``
     - ring frame into the unit
   * - ``ring_out``
     - out
     - 48
     - ``ring_clk``
     - ring frame out of the unit

``SCAN_CHAINS`` is ``LANE_COUNT * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS``. Chain ``c`` of lane
``l`` is top chain ``l * LANE_SCAN_CHAINS + c``, and the top's own chains follow the lanes'.
In the RTL the scan outputs are driven low; the chains are stitched by the flow.

Row ports
---------

Each of the eight row ports is credit based. The sender keeps a credit count for each port.

1. While ``row_up`` is low the sender sets every credit count to zero and sends nothing.
2. Each cycle in which ``row_credit[p]`` is high adds one credit to port ``p``.
3. The sender may assert ``row_valid[p]`` in a cycle only when it holds a credit for port
   ``p``, and each row sent uses one credit. ``row_data`` for a port is ignored while its
   ``row_valid`` bit is low.

After ``row_up`` rises the unit returns one credit per cycle on each port until the sender
holds ``INGRESS_DEPTH`` credits for it. A credit is returned for every row that leaves its
port's ingress buffer position, bypassed rows included, with at most one pulse per port per
cycle. The unit never drops a row that was sent with a credit.

``row_up`` is low while ``rst_n`` is low and until every synchroniser and distribution
stage of the core reset has released. It is also low while ``ring_rst_n`` is in effect only
if the core logic is in reset; a ring reset alone leaves ``row_up`` high.

Hash and lane choice
--------------------

The key is mixed by an invertible linear function over GF(2):

.. code-block:: text

   a = key ^ (key << 13)
   b = a ^ (a >> 17)
   h = b ^ (b << 5)            all shifts are 32-bit logical shifts

``h[2:0]`` selects the lane, ``h[8:3]`` the set inside that lane, and ``h[31:9]`` is the
23-bit tag. The top rebuilds the key from ``{tag, set, lane}`` by the inverse function. A
group is identified by its key, and two rows belong to one group exactly when their keys are
equal.

Group store and overflow
------------------------

Each lane holds 64 sets of two ways, so 128 groups. A row whose key is stored in its set
updates that group. A row with a new key takes the lower free way of its set. The row leaves on
the overflow port unchanged in two cases, and no record is written for it:

* Set full: both ways of its set hold other keys.
* Count limit: its group already holds ``2^20 - 1`` rows.

Each record is exact. For the rows ``(x_i, y_i)`` accepted into a group:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - value
   * - ``count``
     - 20
     - number of rows
   * - ``sum_x``, ``sum_y``
     - 36 each
     - two's complement sums of ``x_i`` and ``y_i``
   * - ``sum_xx``, ``sum_yy``, ``sum_xy``
     - 51 each
     - two's complement sums of ``x_i*x_i``, ``y_i*y_i`` and ``x_i*y_i``

``x`` and ``y`` are signed 16-bit values. Which of two rows of a full set overflows, when
they arrive in one cycle on different ports, is decided by the arbitration order and is
free: a receiver must accept any outcome in which each row appears exactly once, either in
its group's record or on the overflow port, and an overflowed row either found its set full
of two other keys or found its group at the count limit. Rows of one port for one lane keep
their order.

Drain and the result port
-------------------------

A drain is started by writing 1 to ``CONTROL.DRAIN`` of node 0. The rows of one epoch are
the rows that were at the pins up to and including the cycle after the command reaches the
core domain. That cycle lies after the ``ring_clk`` edge that takes the write frame at
``ring_in`` and before ``STATUS`` shows drain busy, so every row sent before the write belongs
to the epoch being drained and every row sent after you have read drain busy as 1 belongs to
the next. On every port the rows of the drained
epoch are a prefix of the rows sent, and all ports are cut in the same cycle. Rows of the next
epoch wait in the ingress buffers and take no credit back until their buffer position frees.
When every row of the epoch has left the lanes, into a group or onto the overflow port, and
the overflow port has accepted every overflow row of the epoch, the unit sends:

1. one group beat for every stored group, lanes 0 to 7 in order, and inside a lane in
   ascending entry index ``2*set + way``;
2. two grand-total beats, the sums over every group beat of this drain, the second marked
   last.

The first beat of every drain carries the first mark (bit 279), which is the first grand-total
beat when the store is empty. The lanes' stores are then empty and rows of the next epoch are
accepted into the lanes once the last beat has been taken. A drain write while a drain runs is
ignored. Whether a kept ``DRAIN`` write finds the drain that it waited for still running is
free, so ``DRAIN`` writes in consecutive frames give one or two result sets.

A core reset abandons a drain that is running, so the result set that it started has no last
beat. When you receive a beat with the first mark, discard any result set that has not ended.

While ``res_ready`` is high the unit sends one beat per cycle, so a drain of ``G`` groups
takes ``G + 2`` cycles from the first group beat to the last grand-total beat, plus the
hand-over cycles between lanes, which the unit hides. A lane that holds rows of a full set
cannot empty while ``ovf_ready`` is low, so the first result beat can wait for the overflow
port. The receiver must accept overflow rows without waiting for the result port.

Result beats (bits not listed are zero):

.. list-table::
   :header-rows: 1

   * - beat
     - ``res_data`` bits
     - content
   * - every beat
     - ``[279]``
     - first mark, 1 on the first beat of a drain
   * - group
     - ``[278:277]``
     - kind ``2'b01``
   * -
     - ``[276:245]``
     - key
   * -
     - ``[244:225]``
     - count
   * -
     - ``[224:189]``, ``[188:153]``
     - sum_x, sum_y
   * -
     - ``[152:102]``, ``[101:51]``, ``[50:0]``
     - sum_xx, sum_yy, sum_xy
   * - grand total, first
     - ``[278:277]``
     - kind ``2'b10``
   * -
     - ``[276:246]``
     - total count, 31 bits
   * -
     - ``[245:200]``, ``[199:154]``
     - total sum_x, sum_y, 46 bits each
   * -
     - ``[153:93]``
     - total sum_xx, 61 bits
   * - grand total, last
     - ``[278:277]``
     - kind ``2'b11``
   * -
     - ``[276:216]``, ``[215:155]``
     - total sum_yy, sum_xy, 61 bits each

Overflow port
-------------

``ovf_valid``, ``ovf_data`` and ``ovf_ready`` form a valid/ready port. A row moves in each
cycle in which both valid and ready are high, and the unit keeps ``ovf_valid`` high and
``ovf_data`` unchanged until the row is taken. The result port behaves the same way. The
order of overflow rows between lanes is free. Rows of one lane leave in the order in which
they reached that lane. While every lane holds rows in its overflow buffer, at most seven rows
of other lanes leave the port between two rows of one lane, whatever the pattern of
``ovf_ready``.

Register ring
-------------

The ring carries one 48-bit frame per ``ring_clk`` cycle:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[47]``
     - valid
     - the frame holds a request or a response
   * - ``[46]``
     - write
     - 1 for a write, 0 for a read
   * - ``[45]``
     - response
     - set by the addressed node
   * - ``[44]``
     - error
     - set with response when the address is not mapped or the register is read-only
   * - ``[43:40]``
     - node
     - 0 for the top, ``l + 1`` for lane ``l``
   * - ``[39:32]``
     - address
     - register address inside the node
   * - ``[31:0]``
     - data
     - write data, or read data in a response

A frame entered at ``ring_in`` passes the top (node 0), then lanes 0 to 7 (nodes 1 to 8),
each through one register stage, and leaves at ``ring_out`` after ``RING_LATENCY`` cycles
of ``ring_clk``. The addressed node turns a request into its response in place. For a read of
a mapped register it sets response and data, and for a write to a writable register it
performs the write and sets response with data unchanged. An error response carries the
request's data unchanged. A frame for a node that does not exist returns with response low.
Nodes pass every other frame unchanged, and a frame with valid low is passed as all zeros. You
may send one frame per cycle.

Node 0 (``sma_top``):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x00``
     - ``ID``
     - read
     - ``32'h534D_4131``
   * - ``0x01``
     - ``CONTROL``
     - write
     - bit 0 ``DRAIN``: 1 starts a drain. Bit 1 ``BIST``: 1 starts MBIST of every lane, only
       while ``mbist_mode`` is high. A ``BIST`` write while MBIST runs restarts the test of
       every macro. Reads return 0.
   * - ``0x02``
     - ``STATUS``
     - read
     - bit 0 drain busy, bit 1 MBIST busy (high for ``MBIST_BUSY_CYCLES`` ``clk`` cycles
       after the latest start), bit 2 ``row_up``
   * - ``0x03``
     - ``SCRATCH``
     - read and write
     - 32 bits, no effect on the unit

``CONTROL`` commands cross into the core domain one at a time. A ``CONTROL`` write that
arrives while the previous command is still crossing, or while a core reset holds the
crossing cleared, is kept and carried out afterwards. Counting the first rising ``ring_clk``
edge after ``rst_n`` falls as edge 1, a write taken at ``ring_in`` on edge 2 or later, up to
the end of the core reset, arrives during the reset and is kept. A write taken earlier may be
in flight, and is then carried out before the reset or dropped. No write is carried out
twice. Two kept writes of the same bit count as one. A ring reset drops a kept command.

Nodes 1 to 8 (``sma_lane``):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x00``
     - ``STATUS``
     - read
     - bits ``[7:0]`` number of valid groups, bit 8 lane idle (FIFO, pipeline and overflow
       buffer empty)
   * - ``0x01``
     - ``BIST``
     - read
     - bit 0 done, bit 1 busy, bit 2 tag store fail, bits 3 to 6 data store 0 to 3 fail

Bits not listed in either register table read as zero.

Status values that come from the core domain are copies that are at most
``STATUS_LAG`` ring cycles old. ``BIST`` bits keep their value until the next MBIST start or
core reset. After either reset a lane's ``STATUS`` and ``BIST`` read 0 until the first copy
arrives. That copy is taken no sooner than ``RESET_RELEASE_RING + 2`` ``ring_clk`` cycles
after the reset pin rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - rows of one group on several ports in one cycle
     - every row is counted exactly once; the order in which they update the record is free
       and does not change it
   * - new keys for one set, in one cycle or back to back
     - they take free ways in arbitration order; once both ways are held, later new keys of
       that set overflow; which of them overflows is free (see "Group store and overflow")
   * - a row and a later row of the same group in consecutive cycles
     - both update the record without a stall
   * - a drain against arriving rows
     - rows at the pins up to the cycle after the command reaches the core belong to the
       drained epoch, wherever they wait; later rows belong to the next epoch
   * - the result port against the overflow port
     - every overflow row of an epoch is accepted before the first result beat of its drain,
       and no overflow row of the next epoch leaves before the last beat of that drain; the
       first result beat therefore waits for the overflow port
   * - a core reset against a running drain
     - the drain is abandoned without a last beat, and the next drain's first beat carries
       the first mark
   * - ring frames against core activity
     - frames never stall rows; status reads return a copy at most ``STATUS_LAG`` ring cycles
       old, and a ``CONTROL`` command takes effect when it has crossed into the core domain
   * - two ``CONTROL`` writes while one is crossing
     - see "Register ring"
   * - an MBIST start during a drain
     - not allowed; MBIST runs only while no rows are sent and no drain runs

Memory BIST
-----------

MBIST runs only while ``mbist_mode`` is high and no rows are sent. With ``mbist_mode`` high
and no MBIST running, rows, drains and the ring work as with it low. Writing 1 to
``CONTROL.BIST`` starts all 40 macros together. Each runs March C- over every word on both
ports, and the whole test ends within 2,000 ``clk`` cycles of the start. A macro's fail bit
is set exactly when one of its reads returned a value other than the one written. An MBIST
run clears every lane's valid groups, so the store is empty afterwards.

Resets
------

Both resets are asynchronous at the pins and are synchronised inside the unit.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - seen by the other domain
   * - ``rst_n``
     - every core-domain register: FIFOs, pipelines, valid groups, ingress buffers, credit
       counters, drain and MBIST state
     - the ring half of every crossing is cleared, so a ring command in flight is dropped
       and never repeated; ring registers keep their values
   * - ``ring_rst_n``
     - every ring-domain register: ring stages, ``SCRATCH`` and the ring halves of crossings
     - the core half of every crossing is cleared; stored groups, traffic and ``row_up``
       are not affected

A reset must be held low for at least ``RESET_MIN_CLK`` cycles of ``clk`` and at least
``RESET_MIN_RING`` cycles of ``ring_clk``, both clocks running. The core logic leaves reset
``RESET_RELEASE_CLK`` ``clk`` cycles after ``rst_n`` rises, and ``row_up`` rises in that
cycle. Counting the first rising ``ring_clk`` edge after ``ring_rst_n`` rises as edge 1, the
ring takes frames at ``ring_in`` from edge ``RESET_RELEASE_RING + 1`` and drops frames taken
earlier.

A core reset clears all the state that steers rows. Rows sent to the idle unit after a core
reset therefore leave the overflow port in the same lane order whatever the unit did before
the reset, as long as they are sent with the same spacing and meet the same ``ovf_ready``.

Lane partition ports
--------------------

``sma_lane`` is hardened once and placed eight times. Every input is captured by a register
at the lane's edge and every output comes from a register, except the clocks, the static
test inputs and the scan chains. The rows on ``in_valid`` and ``in_row`` are written straight
into the FIFO, whose entries and pointers are those registers. The lane's budgets are in the specification.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - core and ring clocks after the top's scan clock muxes
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, already synchronised and distributed, active low
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, already synchronised and distributed, active low
   * - ``cross_rst_n``
     - in
     - 1
     - ``clk``
     - low while either reset is in effect; clears the core half of every crossing
   * - ``ring_cross_rst_n``
     - in
     - 1
     - ``ring_clk``
     - low while either reset is in effect; clears the ring half of every crossing
   * - ``node_id``
     - in
     - 4
     - static
     - ring node number, strapped by the top to ``l + 1``
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1 each
     - static
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``LANE_SCAN_CHAINS``
     - ``clk``
     - scan chains
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a row for this lane's FIFO
   * - ``in_row``
     - in
     - 61
     - ``clk``
     - ``{tag[22:0], set[5:0], x[15:0], y[15:0]}``
   * - ``in_credit``
     - out
     - 1
     - ``clk``
     - one pulse for every FIFO pop
   * - ``idle``
     - out
     - 1
     - ``clk``
     - FIFO, pipeline and overflow buffer are empty. A row on ``in_valid`` in cycle ``c``
       holds it low from cycle ``c + 2``.
   * - ``ovf_valid``, ``ovf_row``, ``ovf_ready``
     - out, out, in
     - 1, 61, 1
     - ``clk``
     - overflow rows as ``{tag, set, x, y}``, valid/ready
   * - ``drain_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse: the lane starts reading its valid groups into its output buffer
   * - ``group_count``
     - out
     - 8
     - ``clk``
     - number of valid groups, 0 to 128; updated every cycle
   * - ``res_valid``, ``res_group``, ``res_last``, ``res_ready``
     - out, out, out, in
     - 1, 274, 1, 1
     - ``clk``
     - group beats as ``{tag[22:0], set[5:0], count, sum_x, sum_y, sum_xx, sum_yy,
       sum_xy}``, valid/ready; ``res_last`` marks the lane's last group
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse from the top's broadcast, equal latency to every lane
   * - ``ring_in``, ``ring_out``
     - in, out
     - 48
     - ``ring_clk``
     - ring frames

The lane's FIFO holds ``LANE_FIFO_DEPTH`` rows. The top never sends more rows than it holds
credits for, starting from ``LANE_FIFO_DEPTH`` after reset. A lane with no valid group
answers ``drain_start`` with no beat, and the top skips it by its ``group_count``. At a lane
that holds groups, ``in_valid`` stays low from ``drain_start`` until the beat with
``res_last`` has been taken, and may rise in the next cycle. Each group's valid bit is
cleared when its beat is read out, so ``group_count`` is 0 after the lane's last beat.

Each reset input passes one register inside the lane, and every lane register acts on that
copy. An input that is low at one rising edge of its clock therefore clears the registers that
it resets at the next edge. The top drives the four inputs from station registers. Each
follows the top's reset pins four edges of its own clock later (two synchroniser stages, the
root register and the station register), so it stays low for as many edges as the pins, give
or take an edge where a synchroniser resolves late.

.. list-table::
   :header-rows: 1

   * - reset at the top
     - ``rst_n``
     - ``cross_rst_n``
     - ``ring_rst_n``
     - ``ring_cross_rst_n``
   * - ``rst_n`` alone
     - low
     - low on the same edges as ``rst_n``
     - high
     - low
   * - ``ring_rst_n`` alone
     - high
     - low
     - low
     - low on the same edges as ``ring_rst_n``

The ``clk`` inputs of a reset fall and rise before its ``ring_clk`` inputs, because they pass
their four registers on the faster clock. Counting the first rising ``clk`` edge after
``rst_n`` rises as edge 1, the lane drops ``in_valid``, ``drain_start`` and ``bist_start``
taken at edge 1 and takes them from edge 2. Frames at ``ring_in`` follow the same rule on
``ring_clk`` after ``ring_rst_n`` rises.
