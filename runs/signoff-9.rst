signoff-9: release run of release 1.5
=====================================

Commit ``d5fe19c`` was cloned into an empty folder and built with
``make signoff SIGNOFF_FLAGS=--record``, with an empty ``HOME``, a bare
``PATH`` and an empty build folder. Make synthesized and laid out both
levels, signed off the partition and then the top, and ran the checks of our
own. Against release 1.4 (run signoff-8) it carries the RTL mends, bench tests
and views of run verify-1; the layout flow and the constraints are those of
release 1.4. The layouts of both levels are byte for byte those of the
build of the mended RTL in verify-1. ``--record`` renewed ``runs/signoff.csv``,
which was committed with this record.

Verdicts::

  SIGNOFF FAIL qos_channel (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL trencin_qos (not signed off): 26 passed; failed: mutants, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the reports::

  qos_channel  PASS  slack    setup/func/SS 0.027389 ns (at least 0), u_queues.current_shift_q[1]$_SDFF_PP0_/QN to u_queues.other_choice_q[1]$_SDFF_PP0_/D
  qos_channel  PASS  slack    hold/func/FF 0.00795 ns (at least 0), g_slot[50].u_slot.queue_index[1]$_DFF_P_/QN to g_slot[34].u_slot.queue_index[1]$_DFF_P_/SI
  qos_channel  PASS  ir       drop/VDD 0.36171 % (at most 0.5), 2.53 mV at clkbuf_leaf_115_clk (78.678, 131.49)
  qos_channel  PASS  ir       drop/VSS 0.373 % (at most 0.5), 2.61 mV at clkbuf_leaf_137_clk (100.71, 37.8)
  qos_channel  PASS  mutants  all 90 % (at least 85), 27 of 30 caught; control 75 % (at least 70), 15 of 20 caught
  qos_channel  FAIL  goals    power_mw 37.148 (at most 36.7)
  qos_channel  PASS  bench    note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
  trencin_qos  PASS  slack    setup/func/SS 0.044095 ns (at least 0), u_stats.u_latency_ram.g_macro.u_macro/rdata_out[0] to u_stats.u_latency_ram.g_macro.u_macro/wdata_in[14]
  trencin_qos  PASS  slack    hold/func/FF 0.007387 ns (at least 0), g_channel[1].u_transport.cmd_transport_data[6]$_DFF_P_/QN to g_channel[1].u_transport.cmd_pin_data[6]$_SDFF_PP0_/D
  trencin_qos  PASS  ir       drop/VDD 1.4621 % (at most 1.5), 10.2 mV at u_stats.u_bytes_ram.g_macro.u_macro_clkbuf (30.078, 188.19)
  trencin_qos  PASS  ir       drop/VSS 1.247 % (at most 1.5), 8.73 mV at u_stats.u_bytes_ram.g_macro.u_macro_clkbuf (30.078, 188.46)
  trencin_qos  FAIL  mutants  all 80 % (at least 85), 24 of 30 caught; control 80 % (at least 70), 16 of 20 caught
  trencin_qos  FAIL  goals    power_mw 198.96 (at most 197)
  trencin_qos  FAIL  levels   qos_channel build/signoff/qos_channel/report.json says FAIL

Flat timing (``make flat-timing``) failed on two late port budgets on the
top's side, at SS in func and bist, while setup (+21.2 ps) and hold passed in
every mode::

  FAIL the late output budget of cmd_* on u_chan0 is exceeded by 35.1 ps at cmd_data[18]
  FAIL the late output budget of mbist_* on u_chan3 is exceeded by 17.9 ps at mbist_out

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``qos_channel``
     - ``trencin_qos``
     - Release 1.4 (signoff-8), partition / top
   * - setup, worst mode, SS
     - +27.4 ps
     - +44.1 ps
     - +22.4 / +54.2 ps
   * - hold, worst mode, FF
     - +8.0 ps
     - +7.4 ps
     - +8.2 / +8.2 ps
   * - static IR drop, VDD / VSS
     - 0.36% / 0.37% (limit 0.5%)
     - 1.46% / 1.25% (limit 1.5%)
     - 0.35% / 0.34%, 1.39% / 1.18%
   * - power on the workload, TT
     - 37.1 mW (goal 36.7)
     - 199.0 mW with the partitions (goal 197.0)
     - 36.5 / 196.1 mW
   * - power of the partition by kind
     - clock 4.85, registers 10.27, combinational 8.83, macros 13.20,
       leakage 0.48 mW
     -
     - clock 4.70, registers 10.24, combinational 8.40, macros 13.20,
       leakage 0.45 mW
   * - cells after synthesis, registers
     - 79,483, 10,629
     - 17,399, 4,632
     - 77,901, 10,627 / 16,963, 4,567
   * - placed cells, cell area in sign-off
     - 90,151, 11,862.0 um2
     - 23,543, 3,559.6 um2
     - 88,177, 11,675.9 / 22,878, 3,491.1 um2
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 24 of 30, 16 of 20
     - 26 of 30, 14 of 20 / 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.8%, 97.5%
     - 99.8%, 97.7%
     - 99.8%, 97.4% / 99.8%, 97.6%
   * - bench runs together in sign-off's bench check
     - 65 s
     - 64 s
     - 49 s / 55 s

Causes of the failures, each listed in ``signoff/pending``:

* **Power.** The mends of verify-1 added 1,582 cells (2.0%) to the partition in
  synthesis. Against release 1.4 its combinational power rose 0.43 mW and its
  clock network 0.15 mW, and four partitions carry that to the top. The goals
  are release 1.3's figures, and no attempt to recover the power was made in
  this release.
* **Top mutants.** The draw changed with the new RTL. The six survivors lie
  in the partitions' queue choice, urgent select tree, a slot's row-hit rank
  and order count, and the BIST endpoint's status word, seen from the top.
  The partition's own draw catches 27 of 30.
* **Flat-timing budgets.** The top's register behind ``u_chan0``'s
  ``cmd_data[18]`` and the one behind ``u_chan3``'s ``mbist_out`` lie further
  from those pins in the new top placement. Not traced further in this run.
* **Levels.** The top's levels check needs the partition's report to pass.

The other checks of our own that make signoff ran passed: scan shift through
all 36 chains (47,148 flops), scan capture at both levels, the reset
simulation, BIST on the routed netlists (2,584 cycles) and with each macro
faulted in turn, the BIST mode changes, routed equivalence at both levels, the
partition's views against its routed timing (at most 0.49 ps pessimistic),
the arcs of both levels' views (``make check-view-arcs``), the hand-off and the
share run. Make took 102 minutes and exited non-zero on flat timing. The
case of the BIST mode test was not run by make signoff; the CI trial of the
release commit found it failing because it edited text that the 48-slot mend
had changed, and ``1ae384c`` mended the case.

The CI trial of ``5f534d2`` (the release commit with the pending rows, ``.ci/run``
from a fresh clone with an empty ``HOME``) gave 22 passed and 1 failed in 30
minutes, the failure being that case; after ``1ae384c`` the case passes on
the signoff-9 build (all 20 broken designs fail).
