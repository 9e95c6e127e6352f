Corer-SMX design review
=======================

The plan was reviewed twice before the RTL was written. Each finding below
gives the failing case, its severity, the fix in the plan (or the reason for
none) and the test or run that covers it. Test runs are those of the top-level
testbench (``tb/smx_tb.sv``), named by their plusargs and described in the
Verification document. Runs of the flow are named by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A backward block of four beats is 32 pairs, so tiles read the log-sum-exp of another segment
     - serious
     - A block is 64 rows in every pass, eight beats of pairs in backward and gradient
     - ``test=review seed=1`` (cross_tiles)
   * - R2
     - The merge advanced one segment a cycle, about 5 values a cycle for four-row segments
     - serious
     - Per-tile FIFOs, up to four fragments a cycle in stream order, one combine in the carry loop, four finalizers
     - ``test=workload``, ``test=review seed=1`` (aligned_four, unaligned_four), placement timing of the merge
   * - R3
     - A block of four-row segments after a 6-row one touches 17 segments, one more than the slots
     - serious
     - A shared fifth slot on the fragment and statistics buses
     - ``test=review seed=1`` (unaligned_four)
   * - R4
     - The first block of a later pass read statistics that had not reached its tile
     - serious
     - in_ready is held before the first data beat of each later pass until the results are in
     - ``test=review seed=2`` (one_block, blocks_4k1, long_segment back to back)
   * - R5
     - Half pairs of an odd count were never written
     - serious
     - The last value of a pass is followed by an end marker, and half pairs are written with minus infinity or zero
     - ``test=review seed=1`` (odd_count, last LSE and DOT read back)
   * - R6
     - 1,024 segments touch up to 1,024 per tile, against 256 cache entries
     - serious
     - Rings modulo 256 with refills from the result banks
     - ``test=refill`` (refill_1024)
   * - R7
     - Row 0 of a block lacked its statistics word in the cycle it entered S1
     - serious
     - A prefetch queue runs ahead of the lanes in local order
     - ``test=latency`` and the latency check of every run
   * - R8
     - A beat was accepted at the edge after reset asserted
     - serious
     - in_ready and cfg_ack are ANDed with the asynchronously asserted synchronizer outputs
     - ``test=resets``
   * - R9
     - The macro row left too few tracks for the crossings
     - serious
     - Macros upright in one row along the south edge, pins facing the store and cache logic, and a band of at least 61 um above them. Turned macros left their M4 pins without router access.
     - tile floorplan and placement, router pin access on the upright floorplan (First pass after placement), CI floorplan check
   * - R10
     - The input bus closed only in LVT
     - minor
     - One-hot tile tag shifted by wiring, port register placed to balance the crossing
     - flat timing of the placed levels (``make flat-timing``)
   * - R11
     - A fifth early header deadlocked the input
     - minor
     - At most four outstanding headers, a fifth is flagged and dropped
     - ``test=illegal``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Refills in normalize overwrite entries 0 to 43, which backward reads first
     - serious
     - Backward and gradient also refill locals 0 to R - 1, where R is T - 256 rounded up to an even number
     - ``test=refill`` (refill_1024)
   * - S2
     - A refilled pair split between two header beats waits for its second half and hangs the input
     - serious
     - The prefetch queue takes a refilled value straight from the refill stream
     - ``test=refill`` (refill_split_pair)
   * - S3
     - A run of empty segments at the start needs more than four header beats before one data beat
     - serious
     - Offsets that fall in the next data beat are folded at once, freeing their headers
     - ``test=review seed=2`` (empty_runs)
   * - S4
     - Header beats between data beats take input cycles, so long windows of short segments miss 16 values a cycle
     - serious
     - Open. Holding every offset of a window ahead of its data needs two more 256x64 macros, an architecture change that has not been reviewed
     - ``test=workload`` prints the rate of a 31-segment window, whose headers all precede its data
   * - S5
     - A data beat accepted right after its header waits and leaves later than 20 cycles
     - serious
     - Data beats never wait, and in_ready stays low for two cycles after each header beat
     - ``test=latency`` and the latency check of every run
   * - S6
     - The end flag that writes a tile's last half pair may never reach that tile
     - serious
     - The end marker goes to all four tiles after the last value of each pass
     - ``test=review seed=2`` (last_empty)
