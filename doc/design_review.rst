Caisson-SMA design review
=========================

The plan was reviewed before design work by working concrete cases through it. Findings R1 to R9
come from the design review. Findings R10 to R16 were found while the sizes, budgets and loops of
the specification were worked out, and R17 to R20 come from a second review of the plan. R21 to
R23 come from the top's sign-off timing in the build on one commit, and their fixes were reviewed by
reading before they were merged. Each row names the test or run that covers it, or says that none
does yet.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1. Tag word read on the edge that writes it
     - Row A allocates way 0 of a set, and row C two behind it, of the group in way 1, reads the
       tag word on the edge of A's write. C misses its group or stores it twice.
     - serious
     - Each allocation in flight carries the merged set word, and rows one and two behind take
       it, the newest winning.
     - ``+test=stim +case=review`` (distances 1, 2 and 3, and two and three new keys of one set
       back to back)
   * - R2. Drain visits every entry, not every group
     - 1,024 keys over 512 sets fill about 747 entries. Walking all 1,024 entries gives 0.73
       groups per cycle.
     - serious
     - Each lane sends only valid entries through a find-first and reports its count, so the
       top starts the next lane early.
     - ``+test=drain_rate`` (partly filled table with some lanes empty)
   * - R3. Drain waits on the overflow port
     - ``ovf_ready`` stays low while rows for a full set arrive, so the lane never empties and
       an environment that waits for the grand total deadlocks.
     - serious
     - The environment must take overflow rows without waiting for the result port.
     - ``+test=stim +case=review`` (``ovf_ready`` held low across a drain, ``res_ready`` low while
       rows arrive)
   * - R4. A core reset alone leaves the sender holding credits
     - After a core reset alone the unit returns the full depth again, so the sender holds more
       credits than there are positions, and rows are lost.
     - serious
     - ``row_up`` is low while the core logic is in reset, and the sender clears its credits.
     - ``+test=stim +case=resets +power_up_min`` (core reset alone in mid-traffic, then a row in
       the first cycle that credits allow)
   * - R5. A crossing repeats a command after one domain's reset
     - A core reset alone clears the core half of the drain handshake while the ring half still
       requests, so the drain runs twice.
     - serious
     - Either reset clears both halves, and a half arms only after it has seen the other idle.
     - ``+test=ring``, which ends with the crossing sequence (each reset alone and both together at
       every cycle offset of a DRAIN write, and across a SCRATCH write)
   * - R6. Lane outline misses 53% or the strip ratio
     - A 154 x 65 um lane is at 48.5%, and at 53% with that width the strip is 4.73:1.
     - serious
     - Lane reshaped, and the outline recomputed from synthesis.
     - ``scripts/check_floorplan.tcl`` (utilization and strip ratio) on every placed run.
   * - R7. Count limit cannot be decided at L1
     - A group at 2^20 - 2 rows takes two rows back to back. Both pass L1, and the second wraps
       the count to zero through the L4 forward.
     - minor
     - The limit is checked at L4 on the selected operand.
     - The lane-level test ``tests/unit/run_count_limit.sh`` fills four groups to the limit
       and sends their next rows at distances 1, 2 and 3, and checks the drained counts, the
       records and every refused row on the overflow port.
   * - R8. No credit for a bypassed row
     - In a steady stream every row bypasses the empty buffer, no position frees, and the sender
       stops.
     - minor
     - A credit is owed for every row that leaves its position, bypassed or not.
     - ``+test=workload`` (``FIGURE rows_per_cycle`` at least 7.99)
   * - R9. Spine wider than the channel limit
     - A 20 um spine between the lanes of a pair fails a check of every gap between lanes.
     - minor
     - Every gap, the spine included, is at most 10 um.
     - ``scripts/check_floorplan.tcl`` (every gap, north to south and east to west).
   * - R10. Strip size does not add up
     - Two 63 um lanes and a 10 um spine make 136 um, not 141 um, so the plan's strip of
       635 x 136 um is 4.67:1. The plan's 634 x 141 um needs margins it never states.
     - minor
     - The strip is derived from the lane outline, a 9.72 um spine and 1.08 um margins.
     - ``scripts/check_floorplan.tcl`` (outline).
   * - R11. Utilization is sized at synthesis but measured on the routed lane
     - The lane synthesizes to 2,623 um² of cells. The scan swap adds 290 um² and placement about
       3% more, so an outline sized from the synthesized area at 53% holds 59% after placement.
     - minor
     - The outline is sized with every flip-flop at scan size and 3% of growth.
     - ``scripts/check_floorplan.tcl`` on the placed lane.
   * - R12. Ends too narrow for the west-end logic
     - At the plan's lane ratio of 2.30 the ends come to 19.0 um (2,524 um²). The ports, ingress
       buffers and crossbar synthesize to 2,050 um² with scan-size flip-flops, about 2,110 um²
       after placement, 84% of the west end. At the first placement of the top, with that end,
       the placer moved about 40% of it into the spine.
     - serious
     - The lane ratio is lowered to 2.18 and the west end takes three quarters of the end width,
       49.2 um at 31%.
     - ``scripts/check_floorplan.tcl`` and the placement of the top.
   * - R13. Top share of IR drop with a thin mesh or an odd bump count
     - M8 and M9 straps of 0.288 um at 10.8 um give 15 ohm per square per net and about 7.6% in
       the mesh. A checkerboard of 15 bump columns leaves one net without corner bumps, at about
       1.87% in the mesh.
     - serious
     - Straps of 2.0 um at 10.8 um per net and 16 by 3 bumps bring the estimate to 1.54%.
     - ``ir`` check of the top at 1.7%.
   * - R14. Scatter reached the lane FIFO in six cycles
     - The lane registered its input pins and wrote the FIFO from that register, so a row
       reached the lane in five cycles but its FIFO in six.
     - minor
     - Fixed. The FIFO entries are the lane's input registers and are written straight from
       the pins, so a row reaches the farthest lane's FIFO in five cycles.
     - No test at the ports, because the FIFO write is not visible there. The lane RTL shows
       the path (the FIFO's push comes from the ``in_valid`` pin).
   * - R15. Lane straps can miss a macro
     - The macros' M4 supply stripes span 8.26 um. With the lane's M5 straps of one net 10.8 um
       apart, a macro can stand in the 10.5 um gap between two of them and gets no connection to
       that net.
     - serious
     - Lane M5 straps at most 7.9 um apart for each net, 2.7 um since the first routed lane's
       IR drop.
     - ``check_power_grid`` in the lane flow, and the ``grid`` check of the lane.
   * - R16. Grant loop back to the port heads
     - A granted head is replaced in the same cycle, so the path runs from one port's head through
       the lane arbiters to another port's head-load select. At the first placement of the top,
       with the west-end logic spilling into the spine, it arrived at 1,497 ps against 865 ps
       required (-632 ps), about 40% of it in wire buffers.
     - serious
     - The wider west end of R12 keeps the loop together. At the next placement the top's worst
       setup slack was +7.7 ps with ideal clocks, on another path. The loop stays to be watched
       after clock tree synthesis and routing.
     - Setup at SS in the ``timing`` check of the top, and flat timing.
   * - R17. Rows accepted before a drain command left out of its drain
     - Every ingress buffer holds four rows for lane 3 when the drain command reaches the
       core. The arbiter stops at once, so about 17 rows that were sent before the command stay
       in the buffers and are counted into the next epoch, and both epochs' totals are wrong.
     - serious
     - Fixed. Each row carries an epoch bit from its port register. The arbiter goes on granting
       the old epoch's heads and holds the new one's, and the drain waits until no port holds an
       old row.
     - ``+test=stim +case=review`` (buffers full of rows for one lane, the same held back by the
       overflow port) and ``+test=collision`` (rows sent through the drain write, cut in one
       cycle on every port)
   * - R18. Overflow rows left after their epoch's grand total
     - The last rows of an epoch hit full sets while ``ovf_ready`` is low and wait in the spine's
       overflow nodes. The drain starts because the lanes are idle, and the rows leave after the
       grand total, next to the following epoch's overflow rows, with no field to tell them apart.
     - serious
     - Fixed. A flag sweeps the overflow chain east and back after the lanes are idle, and the
       drain starts only once it returns with every node and the output register empty.
     - ``+test=stim +case=review`` (full-set rows held by ``ovf_ready`` across a drain), and the
       overflow order check of every run
   * - R19. One lost grant holds the rate below eight rows per cycle
     - Port 1 loses lane 0 to port 0 once. With round-robin, its delayed row then collides with
       another port's current row in most cycles, the delay passes from port to port, and a cycle
       model fell from 8 to about 5.6 rows per cycle and stayed there.
     - serious
     - Fixed. Each lane grants the head that has waited longest, so the delayed ports fall into
       step one row behind, and ``INGRESS_DEPTH`` is 6 to hold that backlog for two lost
       grants in a row.
     - ``+test=collision`` and ``+test=collision +late_credit`` (rate after one and two colliding
       cycles and after a drain, with the bench's sender and with the latest sender that the
       specification allows)
   * - R20. A core reset during a drain joins two result sets
     - A drain of 1,000 groups has sent 300 beats when ``rst_n`` alone is asserted. The next
       epoch's drain then completes the set, so the consumer sees 500 groups and a total of 200.
     - serious
     - Fixed. Bit 279 marks the first beat of every drain, the first total beat when the store is
       empty, and the consumer discards an unfinished set on that mark.
     - ``+test=stim +case=review`` (drains cut by a core reset), and the first-mark check of every
       run
   * - R21. A downstream ready selects every data bit of a skid
     - Station 2's gather node takes beats from upstream, so its ``up_ready`` rises. Through station
       1's skid, ``out_ready || !out_valid_q`` selects new or held data for all 278 bits of its
       output register, after about 137 um of wire. This was the routed top's worst setup path
       (-127.9 ps at SS).
     - serious
     - Every skid is a two-entry buffer. Its data registers are loaded only when written, under a
       registered write pointer, and its output is taken through a multiplexer driven by a
       registered read pointer, copied once for every 32 data bits. A ready reaches only the
       pointer and the two occupancy flags.
     - A formal equivalence check of the old and new buffer at every width in use (``test_mode``
       low), the top's bench, coverage and mutants. Routed timing has not been run.
   * - R22. ``res_ready`` and ``ovf_ready`` reach the chains
     - Each port ready ran through its output register's ``in_ready`` into the result stage or the
       overflow stage and on into the last station's nodes, selecting a few hundred data bits
       there, against a 50% input budget (about -116 ps at SS).
     - serious
     - The result and overflow ports end in a two-entry skid buffer, so the port ready reaches only
       that buffer's pointer and flags. Beats at the ports are unchanged, and a drain ends one
       cycle later.
     - A side-by-side simulation of the old and new stages over random ready patterns, drains and
       core resets, and the top's bench, coverage and mutants (``+test=drain_rate`` at 1.00 groups
       per cycle). Routed timing has not been run.
   * - R23. One select register drives the whole gather multiplexer
     - Each gather node decoded its two-bit source register into the multiplexer of all 278 chain
       bits, about 280 loads behind each register after synthesis.
     - minor
     - The select is registered one-hot and copied once for every 32 data bits, and each copy is
       kept through synthesis. The top's worst path runs on into the next station's skid, which
       R21 fixes.
     - A formal equivalence check of the old and new node for stations 0 and 2, the top's bench,
       coverage and mutants. Routed timing has not been run.
