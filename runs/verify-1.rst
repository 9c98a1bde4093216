verify-1: faults of release 1.4 found from the specification, and their mends
=============================================================================

Verification of release 1.4 from the interface specification found seven
faults, each with an input that showed it (design review, V1 to V7). This run
record gives the causes as traced, the tests added, what each gave on release
1.4 and on the mended RTL, and the layout and timing of the mended RTL before
the release run (signoff-9). The bench figures come from
``tb/run_bench.sh`` with ``RTL_ROOT`` on the mended RTL and on the RTL of
release 1.4, at 128 slots and with ``SLOTS=48``, on the commits of the tests
(``dff4aa9``, ``6ea3b00``) and the mends (``5303a3a`` to ``65dde68``).

Causes and fixes
----------------

* **Slot counts below 128 (V1).** ``chan_index_tree`` built its tree only for
  a power-of-two width, so at 48 slots the last level had no node and no
  free slot was ever found. Behind it, the record packed a 6-bit slot, so its
  generation and arrival moved a bit, the picker's upper half started at slot
  32 for 24, a completion for slot s + 64 was compared after truncation and
  taken for slot s, the allocation lines rounded ``NUM_SLOTS / 8`` down, and
  the partition's March walked 128 words of 64-word macros. Every slot field
  is now 7 bits, the tree pads to a power of two, the picker's halves split
  any count, and the March follows the payload depth. At 128 slots synthesis
  gave the same netlist as release 1.4.
* **BIST start in the clear pass (V2).** The controller began a run on
  ``!busy && start && !abort``, and busy fell with the run's end, an edge
  before the clear pass began. It now also takes the statistics unit's
  clearing flag.
* **Queue view (V3).** The picker's view of the queues renewed each group of
  eight on two visits of a subchannel every 16 cycles, from the slots'
  momentary eligibility. Under row hits a bank group's column turn fell on
  every fourth visit in a fixed phase to that look, so a queue whose reads
  lay in one bank group was never seen. The view now counts waiting slots at
  order count zero, every 8 cycles, and the pick ranks capped slots below
  every uncapped one.
* **Age bound (V4).** Ages saturate at 63 ticks, and the urgent slot was the
  largest age with the lowest slot number on a tie, so once every age had
  saturated the low slots won each tie. Ties now go in slot order from the
  one after the last urgent slot.
* **Row-hit column turns (V5).** An owed refresh that was not forced
  precharged its bank index in idle picks without holding its slots, and
  the requests re-opened the same row; a forced refresh took column turns;
  and the bank table kept no open row. A refresh is now forced from its
  first PRE and gives way to column commands and the urgent slot, the
  subchannels take turns at refresh, and builds of 64 slots or fewer keep the
  open row of every bank.
* **Statistics in the clear pass (V6).** The pass issued a step only in
  cycles with no update, so each taken response stretched it, and an update
  of a word not yet cleared was zeroed when the pass reached it. Each word
  now carries a cleared flag, and the pass takes exactly 64 cycles.
* **Top views (V7).** The top's views were timed from the flow constraints
  without ``SIGNOFF_MODE``, whose layout-only cut left ``scan_en``,
  ``test_mode`` and ``scan_in[35:0]`` with hold arcs only.

Tests and results
-----------------

.. list-table:: Bench phases added, on release 1.4 and on the mended RTL
   :header-rows: 1

   * - Test
     - Release 1.4
     - Mended RTL
   * - every run at 48 slots (``make bench-slots48``)
     - every run stops: ``Assertion failed in tb.dut.u_chan0: request
       without a free slot``
     - nine runs pass; workload, rowhits and rowmiss miss their rates
       (below)
   * - latency run, completion for slot s + 64 (48 slots)
     - with only the tree mended: ``response tag 0030 ... before its
       completion``
     - dropped with ``STATUS.stale``, pass
   * - ``BIST_CYCLES`` with 64-word macros (48 slots)
     - ``BIST_STATUS 000202ff``, ``BIST_CYCLES 2584``
     - 1,304, no fail bit, pass
   * - bist run, start in the clear pass
     - ``BIST_STATUS 00010000 after a start written during the clear
       pass, 00020000 before it``
     - ignored, ``req_ready`` back 58 cycles after done was read, pass
   * - bist run, responses in the clear pass after an abort
     - ``req_ready back 116 cycles after an abort``, ``bytes counter 48 low
       half reads 832, expected 896``
     - back 65 cycles after the abort, every counter right, pass
   * - rowhits run, queue weights
     - ``queue 11 with quantum 1 got 35 of 132 RD while queue 4 with
       quantum 255 had a row hit ready``
     - 0, 0, 2 and 2 of about 100, pass
   * - capped run, queue cap
     - ``capped queue 11 got 34 of 116 RD while uncapped queue 4 had a row
       hit ready``
     - 0 in each of three passes, pass
   * - capped run, age bound under a backlog
     - ``slot 13 got an urgent turn while the read of tag 0fae ... was
       passed over, 141 slots on``
     - at most 123 slots on, longest wait 8,517 cycles, pass
   * - rowhits run, 16 banks, RD per 1,000-cycle window
     - 481 to 499 (aim 495)
     - worst 482, reported as a miss (below)
   * - workload run, every 1,000-cycle window
     - 1,000 and 1,000
     - 1,000 requests and 990 responses at worst, pass
   * - rowmiss run, peak phase, worst sliding window
     - 1,000 and 1,000 at 128 slots; at 48 slots the run stops
     - 1,000 and 1,000 at 128 slots, pass; 967 and 973 at 48 slots
   * - ``make check-view-arcs`` on the top's views
     - 114 failures: 38 inputs with hold arcs only in each of SS, TT and FF,
       such as ``scan_in[9] should have setup and hold, has hold_rising``
     - pass; the case with ``scan_in[5]``'s setup arcs removed fails on that
       port alone

At 128 slots all twelve runs pass on the mended RTL. The queue weights and
cap phases were run on the RTL with every mend and on the refresh mend alone,
where the weights failed; they were not run on the queue-view mend alone.

Two rates stay under their aims, and ``signoff/pending`` lists both with their
causes:

* The 16-bank phase fills channel 1. Its worst windows come where the waiting
  reads of one bank group of a subchannel have run out while the other group
  of that subchannel holds 30 to 40, so the subchannel issues at tCCD_L (6
  cycles) instead of alternating at tCCD_S (4). A dump of cycles 7,637 to
  8,637 of a trial showed bank group 1 of subchannel 0 at 0 to 3 waiting
  reads for about 800 cycles. An open-row table built at 128 slots on a trial
  copy removed the PREs of open rows but still gave windows of 481 to 498, so
  the bank-group balance is what remains. At 128 slots the table is not
  built, since its 1,152 flops would take the partition past its ceiling of
  10,800 (it has 10,629).
* At 48 slots one channel that random traffic loads more than the others
  fills its slots, its records wait for the merger's turns, and ``req_ready``
  falls for the whole port. A port trace of the peak phase showed bursts of
  about 300 cycles with ``req_ready`` low while one channel held about 45
  requests. The workload run then takes 989 requests and 988 responses per
  1,000 cycles (990 required), the rowhits run 480 column commands (495), and
  the peak phase 967 requests and 973 responses in its worst window (990).

Layout and timing of the mended RTL
-----------------------------------

The mended RTL was laid out at both levels by ``make final-trencin_qos`` in a
build of its own, and sign-off's ``slack`` and ``electrical`` groups were run
on it (``signoff run --only slack,electrical``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-8, flow figures from a rebuild of it)
     - Mended RTL
   * - partition cells after synthesis
     - 77,901
     - 79,485 (10,629 registers; 79,483 in sign-off's count)
   * - partition placed utilization
     - 62.9%
     - 63.8%
   * - flow setup / hold, partition
     - +17.0 / +10.1 ps
     - +21.2 / +9.2 ps
   * - flow setup / hold, top
     - +49.9 / +10.1 ps
     - +38.9 / +10.1 ps
   * - sign-off setup / hold, partition
     - +22.4 / +8.2 ps
     - +27.4 / +8.0 ps
   * - sign-off setup / hold, top
     - +54.2 / +8.2 ps
     - +44.1 / +7.4 ps

Not run here: the four-state simulator on the new phases, and synthesis or
layout at 48 slots, whose timing is not checked.
