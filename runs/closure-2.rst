closure-2: early port budgets, scan capture, queue choice, mutants
==================================================================

This round took the misses that run signoff-3 and closure-1 left open. Each
change was judged on layouts that make builds from the changed tree, with
our own checks or with sign-off groups run alone into folders of their own.
A rehearsal of ``make signoff`` in a worktree of commit ``fe25d8e`` ran every
sign-off group and our own checks. The release run of a clean checkout is
run signoff-4.

Early port budgets
------------------

Flat timing of the closure-1 layouts missed two early budgets. The top's
transport register for ``u_chan0`` ``rec_data[13]`` is clocked 28 ps after
``u_chan0``'s mean arrival (476.3 against 448.2 ps at SS), while the budget
let the partition's output change 8 ps after that arrival::

  FAIL the early output budget of rec_* on u_chan0 is exceeded by 7.7 ps at rec_data[13]
  func FF ... budget early -0.5 (u_chan3 rst_n)

The real hold on that path was +102.7 ps, so only the split between the
levels was wrong. Every partition output leaves a register through an
inverter and an output buffer, and every input lands on a register near its
pin, so the partition now holds its outputs 20 ps after its mean arrival and
accepts inputs that change 10 ps before it (``-min`` port delays of -20 and
-10 ps in its constraints, derived in the plan's Port budgets section). The
partition's flow repairs hold against them, its sign-off checks them, and
the flat timing script holds the top to the same figures.

.. list-table:: make flat-timing, worst early budget margin, every mode
   :header-rows: 1

   * - Layouts
     - SS
     - FF
   * - closure-1
     - -7.7 ps
     - -0.5 ps
   * - layouts of ``44ac8ad``
     - +8.0 ps
     - +15.1 ps

Late budgets kept +33.6 ps, and flat setup and hold stayed positive in all
four modes (+3.8 ps and +9.2 ps, the setup figure on the ``ctrl_clk`` to
``clk`` crossing into the register file).

Scan capture through the payload macros
---------------------------------------

``make scan-capture-qos_channel`` failed on ``u_payload_a``: synthesis had
removed bits 6 and 15 of its bypass register, because the partition reads
none of the read bits that they stand in for, so ten of the macro's inputs
were folded into no flop. The collar now keeps every bypass bit (``(* keep
*)``). Such a bit still has no read side, so the capture table accepts it
once it has shown that the read data bits it stands in for reach only the
collar's own BIST compare, and the chain observes the bit itself::

  PASS macro u_payload_a (fakeregfile_128x64): 80 inputs toggled, 16 bypass bits, 20 read-side flop changes,
       ..., no read side (read bits unused) for bypass_q[6] bypass_q[15]
  PASS macro u_payload_b (fakeregfile_128x64): 80 inputs toggled, 16 bypass bits, 70 read-side flop changes, ...
  PASS scan capture: 2 macros

The partition's run takes 22 patterns and about 12 s and is now part of
``make signoff`` and CI, with its case. The top's run over all 14 macros was
stopped by its 60 minute limit after base pattern 5 of at least 8: the
four-state simulator runs the whole top on one thread at about one pattern
a minute. The top's six macros are therefore not shown, and
``signoff/pending`` lists it.

Queue choice
------------

The bench's weighted-share check in the rowhits run uses quanta of 16 and
more, and passed. A stricter run, written from the interface
specification's deficit round robin rule, keeps three queues of quanta 1, 2
and 4 backlogged in the partition on both subchannels and holds each queue
within its quantum plus two commands of its share (``tb/run_share.sh``, rule
and derivation in ``tb/README.rst``). On the queue choice of ``fe25d8e`` it
served 52, 50 and 98 of 200 column commands against 28.5, 57.1 and 114.3.
Reading ``chan_queues`` gave the cause: with no eligible queue positive, the
choice stayed on the queue just served and every quantum was added once per
pick, so with quanta far below the 16 that a column command costs, most
picks went to whichever queue was current, and its deficit ran into the
floor.

Commit ``90b3c41`` added every quantum times the smallest power of two that
makes a queue of the class positive, and served only such queues. On that RTL
the share run met the quanta within the bound on one subchannel in seven of
eight phases (28, 57 and 115 of 200), but the other subchannel missed by up
to 22 commands, so the run still failed, and the cause was not found. The
twelve bench runs passed on it, and its routed partition had +10.4 ps setup
and +13.2 ps hold in the flow (+21.7 and +12.6 ps before), its worst path in
the queue choice.

The first release run of that commit then stopped the change: the partition's
floorplan follows the cell area, and its die came out at 20,015 um2 against
the locked 19,500 um2, with the IR drop at a payload macro over its share::

  fail drop/VDD: 0.54229 % (at most 0.5), 3.8 mV at u_payload_b.g_macro.u_macro_clkbuf (117.396, 151.47)
  fail drop/VSS: 0.60929 % (at most 0.5), 4.26 mV at u_payload_b.g_macro.u_macro_clkbuf (117.396, 151.74)
  fail die_area_um2: 20015 (at most 19500)

With the share run failing either way, we reverted the change (``21c0d59``)
rather than redraw the floorplan at the last step. The share run stays in
the repository as ``make queue-share`` and is listed as open.

Mutants
-------

.. list-table:: signoff run qos_channel.toml --only bench,mutants
   :header-rows: 1

   * - RTL and bench
     - All modules
     - Control
   * - signoff-3 (``0d30db6``)
     - 23 of 30 (76.7%)
     - 15 of 20
   * - revised queue choice, bench of ``c52fabd``
     - 25 of 30 (83.3%)
     - 15 of 20
   * - revised queue choice, bench with the slot-125 case
     - 25 of 30 (83.3%)
     - 15 of 20

The revised queue choice drew a new set in which the choice mutants were
caught, and left slot 125 out of the eligible-queue view (a row miss placed
in slot 125 behind a capped queue is served in 22 cycles with and without
it), the quantum's reset value (rewritten by the update bus before any
request) and three that reach no port (``tb/README.rst``). With the change
reverted, the partition's set is that of signoff-3 again. The top's score
stayed at 26 of 30 in the rehearsal.

Rehearsal
---------

``make signoff`` of ``fe25d8e`` in a worktree that shared the build folder:
the partition passed every group but mutants (open) and record (its wire
length had moved), the top every group but levels (the partition's verdict)
and record. Sign-off figures: partition setup +28.3 ps, hold +12.5 ps, IR
0.46% (VDD, at ``clkbuf_leaf_2_clk``) and 0.47% (VSS), 36.0 mW; top setup
+21.5 ps, hold +8.9 ps, IR 1.49%, 194.2 mW. The partition's IR rose from
0.32% / 0.35% in signoff-3 on the same grid, now worst at clock leaf
buffers in the middle of the core; we did not trace why. The own checks
failed only in the hand-off: the partition's repair had put a
``CKINVDCx20`` into the ``scan_en`` tree, which the scan netlist reader did
not take as an inverter (fixed in ``191eb6b``). The run also rebuilt the
partition's layout halfway, because a make in another tree had rewritten the
shared build folder's stamps. Runs that share a build folder must share the
tree.
