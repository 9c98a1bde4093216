signoff-5: release run of a clean checkout
==========================================

Commit ``60ef5dd`` was cloned into an empty folder and built with
``make signoff SIGNOFF_FLAGS=--record``, with an empty ``HOME``, a bare
``PATH`` and an empty build folder. Make synthesized and laid out both
levels, signed off the partition and then the top, and ran every check of
our own, in 87 minutes. ``--record`` wrote this run's main figures into
``runs/signoff.csv``, which was then committed, so the hand-off index of the
run names the commit as modified. A fresh clone of the same commit also ran
``.ci/run``: ``22 passed, 0 failed`` in 36 minutes, at the same time as this
run. The layout tool repeated the stages of run closure-3 from the same
inputs, so the layouts and their figures are those of closure-3.

A first attempt of this run, at commit ``eb92971``, was stopped after the
partition's design check failed on the share run as a thirteenth bench run::

  FAIL  design       13 of 14 items passed
          fail bench/runs: 13 runs (at most 12)

The share run's phases now end the rowhits run (commit ``e1c54e5``).

Verdicts::

  SIGNOFF OPEN qos_channel (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN trencin_qos (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the reports::

  qos_channel  OPEN  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  qos_channel  PASS  ir       VDD 0.31 %, VSS 0.34 % (at most 0.5)
  trencin_qos  PASS  ir       VDD 1.48 % at u_cpl_fifo2.u_ram.g_macro.u_macro, VSS 1.04 % (at most 1.5)
  trencin_qos  PASS  mutants  27 of 30 and 18 of 20 caught
  qos_channel  PASS  bench    note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
  trencin_qos  PASS  bench    note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``qos_channel``
     - ``trencin_qos``
   * - setup, worst mode, SS
     - +16.9 ps
     - +21.3 ps
   * - hold, worst mode, FF
     - +12.9 ps
     - +10.0 ps
   * - static IR drop, VDD / VSS
     - 0.31% / 0.34% (limit 0.5%)
     - 1.48% / 1.04% (limit 1.5%)
   * - power on the workload, TT
     - 36.7 mW
     - 196.9 mW with the partitions
   * - lines / branches covered
     - 99.8% / 97.4%
     - 99.8% / 97.6%
   * - mutants caught, all / control
     - 23 of 30 / 14 of 20
     - 27 of 30 / 18 of 20
   * - cells after synthesis / registers
     - 77,901 / 10,627
     - 16,963 / 4,567
   * - die area (locked limit)
     - 19,265 um2 (19,500)
     - 114,113 um2 (115,300)
   * - flow after the ECO: setup / hold / router markers
     - +17.4 / +13.4 ps / 0
     - +3.0 / +10.3 ps / 0

Our own checks, in the order make ran them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets and final layout (both levels)
     - pass; partition 64.0% utilization, channels 10.4 um, SLVT 14.1% and 4.8%
   * - ``make flat-timing``
     - pass in all four modes at SS and FF: setup +3.0 ps, hold +10.3 ps,
       late budgets +10.7 ps, early budgets +28.1 ps (SS) and +8.5 ps (FF)
   * - ``make scan-sim-trencin_qos``
     - pass: 36 chains, 47,075 flops, 2,786 cycles
   * - ``make scan-capture-qos_channel`` and ``scan-capture-trencin_qos``
     - pass: both payload macros, and the top's six macros with the
       partitions as stand-ins
   * - ``make bist-gate``
     - pass: 2,584 cycles, and the faulted macro reported
   * - ``make reset-sim``
     - pass: 11 control outputs known for 400 cycles
   * - ``make equiv-route-qos_channel``, ``equiv-route-trencin_qos``
     - pass
   * - ``make check-views``
     - pass: at most 0.40 ps pessimistic on the clock ports' arcs
   * - ``make bist-faults``, ``bist-modes``
     - pass: every macro fails exactly when faulted
   * - ``make handoff``
     - pass
   * - ``make queue-share``
     - pass: every count of the three phases within 2.4 commands of its share

Against closure-3, the share run's third phase caught two more partition
mutants (bit 3 of queue 27's round, and the reset value of the quanta), and
the set drawn is the same. Seven survive: three in the queue choice and its
view (the view of one place of a group, one bit of the deficit in the round's
sum, one node of the positive-queue search), which the share run's three
phases do not catch, one that gives slot 75's turnaround column command the
capped rank, so that it is served after every other slot but within the age
bound, and three that reach no port (``tb/README.rst``). At the top, two
survivors sit in ``u_chan3``'s queue choice, which the share run on channel
0 does not reach, and one in a BIST status bit.

Not run: ``signoff run --release``, since items are open.
