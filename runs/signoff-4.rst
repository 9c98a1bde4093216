signoff-4: release run of a clean checkout
==========================================

Commit ``21c0d59`` was cloned into an empty folder and built with
``make signoff SIGNOFF_FLAGS=--record``, with an empty ``HOME``, a bare
``PATH`` and an empty build folder. Make synthesized and laid out both
levels, signed off the partition and then the top, and ran every check of
our own. The run took 90 minutes. ``--record`` wrote this run's main
figures into ``runs/signoff.csv``, which was then committed, so the
hand-off index of the run names the commit as modified. A fresh clone of the
same commit also ran ``.ci/run``: ``21 passed, 0 failed`` in 40 minutes, at the
same time as the later half of this run.

Verdicts::

  SIGNOFF OPEN qos_channel (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN trencin_qos (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the reports::

  qos_channel  OPEN  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  qos_channel  PASS  ir       0.46129 % (at most 0.5), 3.23 mV at clkbuf_leaf_2_clk (52.002, 69.39)
  qos_channel  PASS  ir       0.46514 % (at most 0.5), 3.26 mV at clkbuf_leaf_1_clk (41.202, 89.64)
  qos_channel  PASS  bench    note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
  trencin_qos  PASS  ir       1.4887 % (at most 1.5), 10.4 mV at u_stats.u_bytes_ram.g_macro.u_macro_clkbuf (30.078, 188.19)
  trencin_qos  PASS  ir       1.1819 % (at most 1.5), 8.27 mV at u_stats.u_bytes_ram.g_macro.u_macro_clkbuf (30.078, 188.46)
  trencin_qos  OPEN  levels   fail qos_channel: build/signoff/qos_channel/report.json says OPEN

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``qos_channel``
     - ``trencin_qos``
   * - setup, worst mode, SS
     - +28.3 ps
     - +21.5 ps
   * - hold, worst mode, FF
     - +12.5 ps
     - +8.9 ps
   * - static IR drop, VDD / VSS
     - 0.46% / 0.47% (limit 0.5%)
     - 1.49% / 1.18% (limit 1.5%)
   * - power on the workload, TT
     - 36.0 mW
     - 194.2 mW with the partitions
   * - lines / branches covered
     - 99.8% / 97.4%
     - 99.8% / 97.6%
   * - mutants caught, all / control
     - 23 of 30 / 15 of 20
     - 26 of 30 / 18 of 20
   * - cells after synthesis / registers
     - 75,617 / 10,604
     - 16,963 / 4,567
   * - die area (locked limit)
     - 19,265 um2 (19,500)
     - 114,113 um2 (115,300)
   * - flow after the ECO: setup / hold / router markers
     - +21.7 / +12.6 ps / 0
     - +3.8 / +8.8 ps / 0

The layouts are those of run closure-2 (same inputs, same results). Our own
checks, in the order make ran them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets and final layout (both levels)
     - pass; partition 62.1% utilization, channels 10.4 um, SLVT 9.4% and 10.4%
   * - ``make flat-timing``
     - pass in all four modes at SS and FF: setup +3.8 ps, hold +9.2 ps,
       late budgets +33.6 ps, early budgets +8.0 ps (SS) and +15.1 ps (FF)
   * - ``make scan-sim-trencin_qos``
     - pass: 36 chains, 46,983 flops, 2,780 cycles
   * - ``make scan-capture-qos_channel``
     - pass: both payload macros, bypass bits 6 and 15 of ``u_payload_a`` observed by the chain alone
   * - ``make bist-gate``
     - pass: fail bits 0000 and 0020, 2,584 cycles
   * - ``make reset-sim``
     - pass: 11 control outputs known for 400 cycles after a reset of 16
   * - ``make equiv-route-qos_channel``, ``equiv-route-trencin_qos``
     - pass: both routed netlists equivalent to the RTL
   * - ``make check-views``
     - pass: every arc within 1 ps optimistic and 8 ps pessimistic
   * - ``make bist-faults``, ``make bist-modes``
     - pass: every macro fails exactly when it is faulty; mode changes
   * - ``make handoff``
     - pass, with the pin list
   * - ``make queue-share``
     - fails as listed: 52, 50 and 98 of 200 column commands on subchannel 0 and 70, 45 and 85 on subchannel 1 against 28.5, 57.1 and 114.2 (seed 1)

Open after this run, each in ``signoff/pending``: the partition's mutant
score, the top's levels check, the share run, scan capture through the top's
six macros (not run here), and the bench's time. ``signoff run --release``
was not run, since items are open. The top's VDD drop leaves 0.01 points of
its share and the partition's 0.03.
