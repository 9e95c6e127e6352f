Corer-SMX design review
=======================

The plan was reviewed twice before the RTL was written. Each finding below
gives the failing case, its severity, the fix in the plan (or the reason for
none) and the test or run that covers it. Test runs are those of the top-level
testbench (``tb/smx_tb.sv``), named by their plusargs, and are described in
the Verification document.

First review
------------

==== ================================================ ======== ============================================ ===========================
Item Failing case                                     Severity Fix                                          Covered by
==== ================================================ ======== ============================================ ===========================
R1   A backward block of four beats is 32 pairs, so   serious  A block is 64 rows in every pass, eight      ``test=review`` (cross_tiles)
     tiles read the log-sum-exp of another segment             beats of pairs in backward and gradient
R2   The merge advanced one segment a cycle, about    serious  Per-tile FIFOs, up to four fragments a        ``test=workload``,
     5 values a cycle for four-row segments                    cycle in stream order, one combine in the     placement timing of the
                                                               carry loop, four finalizers                   merge
R3   A block of four-row segments after a 6-row one   serious  A shared fifth slot on the fragment and       ``test=review``
     touches 17 segments, one more than the slots              statistics buses                              (unaligned_four)
R4   The first block of a later pass read statistics  serious  in_ready is held before the first data beat   ``test=review`` (one_block,
     that had not reached its tile                             of each later pass until the results are in   blocks_4k1, long_segment)
R5   Half pairs of an odd count were never written    serious  The last value of a pass is followed by an    ``test=review`` (odd_count)
                                                               end marker, and half pairs are written with
                                                               minus infinity or zero
R6   1,024 segments touch up to 1,024 per tile,       serious  Rings modulo 256 with refills from the        ``test=review``
     against 256 cache entries                                 result banks                                  (refill cases)
R7   Row 0 of a block lacked its statistics word in   serious  A prefetch queue runs ahead of the lanes in   ``test=latency``
     the cycle it entered S1                                   local order
R8   A beat was accepted at the edge after reset      serious  in_ready and cfg_ack are ANDed with the       ``test=resets``
     asserted                                                  asynchronously asserted synchronizer outputs
R9   The macro row left too few tracks for the        serious  Cache turned pins north, fragment banks       tile floorplan and
     crossings                                                 stacked, a band of at least 61 um             placement run, CI
                                                                                                             floorplan check
R10  The input bus closed only in LVT                 minor    One-hot tile tag shifted by wiring, port      placed slow-corner timing
                                                               register placed to balance the crossing       of the input bus
R11  A fifth early header deadlocked the input        minor    At most four outstanding headers, a fifth is  ``test=illegal``
                                                               flagged and dropped
==== ================================================ ======== ============================================ ===========================

Second review
-------------

==== ================================================ ======== ============================================ ===========================
Item Failing case                                     Severity Fix                                          Covered by
==== ================================================ ======== ============================================ ===========================
S1   Refills in normalize overwrite entries 0 to 43,  serious  Backward and gradient also refill locals 0    ``test=review``
     which backward reads first                                to R - 1, where R is T - 256 rounded up to   (refill cases)
                                                               an even number
S2   A refilled pair split between two header beats  serious  The prefetch queue takes a refilled value     ``test=review``
     waits for its second half and hangs the input             straight from the refill stream               (refill_split_pair)
S3   A run of empty segments at the start needs more  serious  Offsets that fall in the next data beat are  ``test=review``
     than four header beats before one data beat               folded at once, freeing their headers         (empty_runs)
S4   Header beats between data beats take input       serious  Open. Holding every offset of a window ahead  ``test=workload`` prints
     cycles, so long windows of short segments miss            of its data needs two more 256x64 macros,     the rate of a 31-segment
     16 values a cycle                                         an architecture change that has not been      window
                                                               reviewed
S5   A data beat accepted right after its header      serious  Data beats never wait, and in_ready stays     ``test=latency``
     waits and leaves later than 20 cycles                     low after a header until it is decoded
S6   The end flag that writes a tile's last half      serious  The end marker goes to all four tiles after   ``test=review``
     pair may never reach that tile                            the last value of each pass                   (last_empty)
==== ================================================ ======== ============================================ ===========================
