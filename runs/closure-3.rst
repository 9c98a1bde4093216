closure-3: queue choice, fixed partition outline, scan capture at the top
=========================================================================

This round took the misses that run signoff-4 left open: the share run, the
partition's mutant score and the top's scan capture. The layouts were built by
``make signoff`` in the working tree at the content of commit ``23d8a3b``
(RTL of ``2979173``, fixed outline), which signed off both levels and ran our
own checks. The bench and mutant figures with the final bench come from
``signoff run --only bench,coverage,mutants`` with the bench of commit ``99b626e``, into
folders of their own. The release run of a clean checkout is run signoff-5.

Queue choice
------------

A trace of the share run on the RTL of ``9f171e1`` (``$display`` of the
deficits, the choice and the eligible-queue view in a scratch copy of the
RTL) showed the quantum-1 queue sitting at the deficit floor of -256 and still
served::

  cur=30 d14=-248 d23=-78 d30=-44 ... rep=1 nc=14
  cur=14 d14=-247 d23=-18 d30=-20 ... rep=1 nc=30

With no eligible queue positive, the choice stayed on the next eligible queue
at or after the current one whatever its deficit, and every quantum was added
once per pick. With quanta of 1, 2 and 4 against a command's cost of 16, most
picks fell in such rounds, so the queue that happened to be current took
them. The reverted revision of ``90b3c41`` had fixed that much. Tracing it in
the same way showed why it still failed on one subchannel: the picker's view
of a group of eight queues was published after a single look on every second
pass, and under tCCD_S that look fell on an idle visit of subchannel 1 every
time, so the quantum-4 queue left the view 56 of 400 times in the window while
its deficit stood at the ceiling of 255, and the others' rounds went on
without it.

The queue choice of ``2979173`` serves only positive queues, and when none is
left it begins a round in the same cycle and chooses a queue that the round
makes positive. A round adds each quantum times the power of two that gives
the class's largest quantum at least two commands, found at the previous
visit, so that small quanta need no run of empty rounds. The view of a group
changes only at the second look, from both looks. With the view fixed, the
capped run's other LDs fell to 509 of 600 offered requests per 1,000 cycles
(floor 540): capped slots had waited for a choice that the stale view gave
them only by chance. The picker now takes a capped queue's eligible slot when
no other slot and no refresh is left, which is the specification's rule at
the pick, and the run gives 581.

The trace also found a fault in the share run's traffic. Reads of different
queues met on one line, and the order rule held the quantum-4 queue behind
the others (order counts of 1 and 2 on all its reads for 40 cycles at a
time). The bench now keeps each queue on bank groups and columns of its own,
fails a window with any ACT, and opens the window 600 cycles into a phase.

.. list-table:: tb/run_share.sh, column commands of 200 by queue (quanta 1, 2, 4, then 4, 2, 1)
   :header-rows: 1

   * - RTL
     - Seeds and channels
     - Worst count against its share
     - Result
   * - ``9f171e1``
     - seed 1, channels 0 and 1
     - 68 against 28.6 (bound 3)
     - fail
   * - ``2979173``
     - seeds 1 to 8, channels 0 and 1
     - within 1.9 commands (bounds 3 to 6)
     - pass

Fixed partition outline
-----------------------

The partition's floorplan had sized the die from the cell area, which moved
the outline with every RTL change (20,015 um2 in run closure-2). It now keeps
the outline at RTL freeze, 127.872 x 150.660 um, and reports the utilization
that the netlist gives in it. Synthesis of ``2979173`` gave 77,901 cells
(75,617 before) and a cell area 2.5% larger. The floorplan estimated 63.3%
placed utilization, placement measured 64.0%, at the edge of the target of
62 +/- 2%, and the die stayed at 19,265 um2.

Scan capture at the top
-----------------------

The top's run over all 14 macros had stopped at its 60-minute limit. The top's
run now simulates each partition as a stand-in that keeps its ports and its
chains as shift registers, after the capture table has checked in the netlist
that nothing of the top's six macros depends on a partition in capture. Two
bypass bits of the bytes statistics macro cancel in the write-back of the word
plus 64 and took both values only after about 2,000 random base loads, so the
top's limit is 5,000 bases. On the layout of this round::

  the inputs, read sides and clocks of all 6 macros pass through none of the 4 partitions, which are simulated as stand-ins
  simulated the capture of trencin_qos in 35 s
  PASS scan capture: 6 macros

Its case, which cuts the read side of ``bypass_q[9]`` of ``u_cpl_fifo1``,
fails on that bit alone (246 s).

Sign-off
--------

.. list-table:: make signoff at the content of 23d8a3b
   :header-rows: 1

   * - Figure
     - ``qos_channel``
     - ``trencin_qos``
   * - setup / hold, every mode and corner
     - +16.9 / +12.9 ps
     - +21.3 / +10.0 ps
   * - static IR drop, VDD / VSS
     - 0.34% / 0.34% (0.46% / 0.47% in signoff-4)
     - 1.48% / 1.04%, worst at ``u_cpl_fifo2``'s macro
   * - power on the workload
     - 36.7 mW
     - 196.9 mW
   * - flow after the ECO: setup / hold / markers
     - +17.4 / +13.4 ps / 0
     - +3.0 / +10.3 ps / 0
   * - verdict
     - open on mutants; record failed on the figures that the RTL changed
     - open on levels

Flat timing passed in every mode at SS and FF: setup +3.0 ps, hold +10.3 ps,
late budgets +10.7 ps (33.6 in signoff-4), early budgets +28.1 ps (SS) and
+8.5 ps (FF). The other own checks passed.

Mutants
-------

.. list-table:: signoff run --only bench,coverage,mutants
   :header-rows: 1

   * - RTL and bench
     - Partition, all / control
     - Top, all / control
   * - signoff-4 (``21c0d59``)
     - 23 of 30 / 15 of 20
     - 26 of 30 / 18 of 20
   * - ``2979173``, twelve runs (make signoff above)
     - 21 of 30 / 14 of 20
     - not run alone
   * - ``2979173`` with the bench of ``99b626e``, thirteen runs
     - 21 of 30 / 14 of 20
     - 27 of 30 / 18 of 20

The new RTL drew a new set at the partition. Four survivors sit in the new
queue choice and the view, each on queues that the share run does not use
(the view of one position of a group, bit 3 of queue 27's round, one bit of
the deficit in the round's sum, one node of the positive-queue search). One
gives a turnaround column command of slot 75 the capped rank, which the picker
now takes last instead of never, so the slot is served later but within the
age bound. Four reach no port (``tb/README.rst``). The top's survivors are two
queue-choice mutants of ``u_chan3``, which the share run on channel 0 does not
reach, and one BIST status bit.

Not done
--------

The top's IR margin is 0.02 points, now at a completion FIFO macro. The
bench's thirteen runs take about 50 s against the aim of about 40 s.
