=========================
Tororo-CORR design review
=========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: ordinary operation, limits and mode
changes, and budgets. A second review of the plan added three cases. Each
fault that could be shown is listed below with its fix and the test or run
that covers it. The test names are the testbench runs of *Tororo-CORR
verification*, section 3, those named without a level being the top's.
Runs P24 and T24 are the partition and top of the ``make signoff`` of
commit fec5905. In it, sign-off's bench check passed every run of the
top's testbench (15 of 15 items) and every run of the partition's but
``short_frames`` (14 of 15).

1. Findings
===========

The table lists every finding, with the fix now in the specification.

.. table:: Review findings

   ====  ========  ==========================================  ==========================================  ================================================
   Id    Severity  Failing case                                Fix                                         Test or run
   ====  ========  ==========================================  ==========================================  ================================================
   R1    high      A gate change at t3 of one pair puts its    The last write of every word is kept: a     Bench run ``gate_edges`` (edges at t3, t5, t6
                   extra read in the cycle of the previous     displaced write waits in a two-entry queue  then t1, t7 then t2, dumps against the model),
                   pair's final write-back, and that sample    (specification, section 4.2).               passing in run T24. The 15-cycle
                   is lost. About one bin crossing in four                                                 assertion in ``part_accum`` in every run
                   loses a sample.                                                                         (11 cycles, 15 with a queued write). It fails
                                                                                                           in the partition bench's ``short_frames``
                                                                                                           on the frozen RTL (16 cycles, no sample lost).
                                                                                                           ECO 1's RTL passes it, the latest write in
                                                                                                           cycle 15 (``make check-write-age``).
   R2    high      Configuration activates a slot while the    Sample blocks are blanked and counted, and  Bench runs ``reset`` (seeds 1 and 2), passing in
                   512-cycle clear sweep still runs; sweep     dumps held, until every sweep is done and   runs T24 and P24 (its own bench).
                   and samples fight for the port.             a slot is active (interface, 4.5).
   R3    high      A dump's blanking ends in the middle of a   Blanking ends only at a block boundary      Bench run ``stalls``, passing in run T24.
                   block, and a lone sample lands on a word    after the dump's last transfer (interface,
                   already dumped and cleared.                 4.5).
   R4    high      At 1,700 x 950 um the partition misses 53%  Outline from the scan-flop area of the      Floorplan check in CI and on the routed
                   utilization once scan flops are counted.    first synthesis (specification, 7.1).       partition, which reads 53.0% (run P24, passes;
                                                                                                           52.9% in run P19).
   R5    medium    A frame cut short in pair 0's run and a     Every segment start takes the newest        Bench run ``frames``, passing in run T24.
                   new frame at once: the read misses the old  pending sum of its address (specification,
                   run's pending write-backs.                  4.2).
   R6    medium    Clock gates enabled only by write strobes   Every clock gate's enable includes the      Four-state simulation after reset
                   keep gated registers out of reset.          reset term.                                 (tests/fourstate), passing in run T24.
                                                                                                           Bench runs ``reset``.
   R7    medium    One skid buffer in the merge cannot keep    Two 768-bit stages; the next address is     Bench runs ``workload`` (``bench_dump_cycles``
                   12 cycles per address and hold a stall.     requested only when the capture stage will  6,144 in run T24) and ``stalls``.
                                                               be free (specification, section 5).
   R8    medium    Top chains threading several partitions     32 top chains each thread one partition     Floorplan and scan check in CI and on run P24 (8
                   exceed 500 flops.                           chain; 34 top chains in all.                partition chains of 403 to 404 flops). Top
                                                                                                           chains 34, the longest 474 flops (run T24).
                                                                                                           Scan shift simulation (tests/scan_shift) passing
                                                                                                           at both levels in run T24.
   R9    medium    Accumulator macro inputs need up to         Hold repair at both corners, delay cells    Sign-off timing of the routed partition (run
                   1.05 ns of hold at the slow corner.         counted in the outline.                     P24: hold +0.057 ns, passes).
   S1    high      After a truncated frame, the read for the   The accumulate stage is compared and        Bench run ``frames``, passing in run T24.
                   next frame's first run misses the sum       forwarded too, and a running sum that is
                   still in the accumulate stage; that sample  replaced before it was written is queued
                   is lost, and its write may be dropped.      (specification, 4.2).
   S2    medium    Clock insertion had only an upper bound,    Insertion window 4.4 to 5.1 ns, and port    Port budgets in the SDC and the flat timing
                   so port timing can pass against matched     budgets carry the 0.7 ns mismatch           check (runs P24 and T24: 0 of 2,848 and 2,856
                   trees and fail against neighbours at        (specification, 8.1).                       port checks worse than the budget). Insertion
                   5.1 ns.                                                                                 and skew check across both levels (runs P24 and
                                                                                                           T24: 4.459 to 5.075 ns, skew 0.616 ns).
   S3    medium    Dump and status requests during a dump had  Status packets leave only between dumps,    Bench run ``order``, passing in run T24.
                   no defined outcome.                         one request may wait; dump requests during
                                                               a dump are refused and counted (interface,
                                                               section 6).
   ====  ========  ==========================================  ==========================================  ================================================

Cases worked and found sound include the input slicing and block structure,
the phase table and accumulator addressing, the phase table read ahead
across headers, the predictor stepping, the accumulator and phase table read
paths at the slow corner, the accumulate loop in one cycle, the pin counts
of the edges and the neck, and the IR drop split.
