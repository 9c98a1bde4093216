signoff-8: release run of release 1.4
=====================================

Commit ``a97d73a`` was cloned into an empty folder and built with
``make signoff SIGNOFF_FLAGS=--record``, with an empty ``HOME``, a bare
``PATH`` and an empty build folder. Make synthesized and laid out both
levels, signed off the partition and then the top, and ran every check of
our own, in 87 minutes, and exited 0. Against release 1.3 (run signoff-7) it
carries the layout flow of runs area-1 and hold-1 and the power goals of run
power-1. The RTL, the bench and the constraints are those of release 1.3. The
ECO stage's DEFs of both levels are byte for byte those of the builds in
area-1, hold-1 and power-1. ``--record`` renewed ``runs/signoff.csv``, which was
committed next (``6d301ed``).

Verdicts::

  SIGNOFF PASS qos_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS trencin_qos: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the reports::

  qos_channel  PASS  slack    setup/func/SS 0.022396 ns (at least 0), u_queues.current_shift_q[0]$_SDFF_PP0_/QN to u_queues.other_choice_q[0]$_SDFF_PP0_/D
  qos_channel  PASS  ir       drop/VDD 0.35414 % (at most 0.5), 2.48 mV at _120619_ (102.411, 21.33)
  qos_channel  PASS  ir       drop/VSS 0.33614 % (at most 0.5), 2.35 mV at _094423_ (106.002, 110.16)
  qos_channel  PASS  mutants  all 86.667 % (at least 85), 26 of 30 caught; control 70 % (at least 70), 14 of 20 caught
  qos_channel  PASS  goals    die_area_um2 19265 (at most 19500), power_mw 36.544 (at most 36.7)
  qos_channel  PASS  bench    note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
  trencin_qos  PASS  slack    setup/func/SS 0.054192 ns (at least 0), rsp_ready to u_merger.out_response[4]$_DFFE_PP_/D
  trencin_qos  PASS  ir       drop/VDD 1.3854 % (at most 1.5), 9.7 mV at u_stats.u_bytes_ram.g_macro.u_macro_clkbuf (30.078, 188.19)
  trencin_qos  PASS  ir       drop/VSS 1.178 % (at most 1.5), 8.25 mV at u_stats.u_bytes_ram.g_macro.u_macro_clkbuf (30.078, 188.46)
  trencin_qos  PASS  mutants  all 90 %, 27 of 30 caught; control 90 %, 18 of 20 caught
  trencin_qos  PASS  goals    power_mw 196.12 (at most 197), die_area_um2 1.1411e+05 (at most 1.153e+05)
  trencin_qos  PASS  bench    note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
  trencin_qos  PASS  levels   qos_channel build/signoff/qos_channel/report.json says PASS

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``qos_channel``
     - ``trencin_qos``
     - Release 1.3 (signoff-7), partition / top
   * - setup, worst mode, SS
     - +22.4 ps
     - +54.2 ps
     - +16.9 / +12.4 ps
   * - hold, worst mode, FF
     - +8.2 ps
     - +8.2 ps
     - +12.9 / +9.7 ps
   * - static IR drop, VDD / VSS
     - 0.35% / 0.34% (limit 0.5%)
     - 1.39% / 1.18% (limit 1.5%)
     - 0.31% / 0.34%, 1.00% / 0.79%
   * - power on the workload, TT
     - 36.5 mW (goal 36.7)
     - 196.1 mW with the partitions (goal 197.0)
     - 36.7 / 197.0 mW
   * - cell area in sign-off
     - 11,675.9 um2
     - 3,491.1 um2
     - 11,981.5 / 3,666.2 um2
   * - cells after synthesis / placed
     - 77,901 / 88,177
     - 16,963 / 22,878
     - 77,901 / 92,808, 16,963 / 25,267
   * - lines / branches covered
     - 99.8% / 97.4%
     - 99.8% / 97.6%
     - the same
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 27 of 30 / 18 of 20
     - the same
   * - die area (locked limit)
     - 19,265 um2 (19,500)
     - 114,113 um2 (115,300)
     - the same
   * - flow after the ECO: setup / hold / router markers
     - +17.0 / +10.1 ps / 0
     - +49.9 / +10.1 ps / 0
     - +17.4 / +13.4, +0.1 / +10.3 ps

Hold is now thinner at both levels, +8.2 ps at FF, because hold repair pads
only the ends that miss its margin (run hold-1). Both levels keep the 5 ps
that the release asks for. The top's VDD drop rose from 1.00% to 1.39% of
its 1.5% share, at the clock buffer of the bytes statistics macro. We did not
trace that rise.

Our own checks, in the order make ran them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan targets and final layout (both levels)
     - pass, but for the partition's utilization: 62.9% against
       62 +/- 0.5%, listed in ``signoff/pending`` and printed as open;
       channels 10.4 um, SLVT 13.1% and 7.7%
   * - ``make flat-timing``
     - pass in all four modes at SS and FF: setup +17.0 ps, hold +10.1 ps,
       partition hold in place +10.1 ps, late budgets +4.8 ps, early budgets
       +5.2 ps (SS) and +9.4 ps (FF), crossings +85.8 ps setup (SS) and
       +10.8 ps hold (FF)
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
     - pass: at most 0.53 ps pessimistic, on the scan outputs' arcs
   * - ``make bist-faults``, ``bist-modes``
     - pass: every macro fails exactly when faulted
   * - ``make handoff``
     - pass; the index names commit ``a97d73a``, marked modified because
       ``--record`` had rewritten ``runs/signoff.csv`` by then
   * - ``make queue-share``
     - pass

The bench's twelve runs took 49 s and 55 s in sign-off's bench, which runs
them while other groups run. The aim of about 40 s stays open in
``signoff/pending``.

Release bars
------------

After the make, ``signoff run --release`` ran on each level in the same
checkout and build, with the same empty ``HOME`` and bare ``PATH``, in 71
minutes for both. It passed at both levels, with the record compared against
the renewed ``runs/signoff.csv``::

  SIGNOFF PASS qos_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS trencin_qos: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The pending list's two rows are aims of our own, which sign-off does not read.

A fresh clone of ``9858e9b``, with the documents of this release, then ran
``.ci/run`` with an empty ``HOME`` and a bare ``PATH``, alone on the machine:
22 passed, 0 failed, in 37 minutes.
