Protocol and pick-loop models
=============================

We model-check two parts of the scheduler in Murphi before their RTL: the
request, completion and credit protocol of a channel, and the pick loop of a
partition. Both models are checked with Rumur, and ``make model`` builds and
runs them in ``build/model``. The Python reference model beside them gives the
address mapping, the DRAM timing rules, the statistics, DevLoad, the bandwidth
meter and the register map, and it writes the decoder test cases for the
testbench.

Request, completion and credit protocol
---------------------------------------

``model/murphi/protocol.m`` follows one channel message by message. The
ingress is modelled cycle by cycle, with its three pipeline registers, its slot
credit counter and the registered ``req_ready`` rule of the interface
specification (section Slot life). Everything after it is a message that
arrives at any later time: the request transport into the partition, the RD or
WR to the data path, completions in any order, records into a completion FIFO
guarded by record credits, the response held in the merger's output register
until ``rsp_ready`` takes it, the free message back to the partition and the
slot credit back to the ingress. The data path may also send stray
completions: stale ones that were in flight at a core reset, repeats of a
completion already delivered, and completions naming any other slot and
generation. A core reset can happen in any state. Any message that its
receiver does not expect stops the check with an assertion.

The checked properties are these.

* A request arrives only at a partition with a free slot, and an accepted
  request never waits for a slot credit.
* Slot credits in the ingress, in the ingress pipeline and transport, in use
  in the partition and in flight back always add up to the slot count, and
  record credits likewise add up to the FIFO depth.
* Every outstanding request keeps its slot and generation until it is
  answered. Its response carries its own tag, write bit and error bit, and a
  read response finds the data of its own RD under its channel, slot and
  generation. No two outstanding reads share a slot and generation.
* Two requests to the same line issue their column commands in arrival order.
* A stray completion is never accepted in place of a real one.
* From every state the channel can drain. We check this with a drain mode
  that stops new requests, strays and resets, together with the verifier's
  deadlock check. Every rule left in a drain moves a request or credit
  forward, so a drain that is never stuck empties the channel.

The model has three slots, four tags, two lines, two record credits and a
one-bit generation. Requests collide at two slots, where two requests to one
line are queued together, and a stray collides with a real completion at one
slot with both generation values in use.

It leaves out ACT, PRE and DRAM timing (a request issues one column command),
the other three channels and the merger's round robin, DevLoad, statistics,
configuration and BIST. A core reset acts on every unit in the same step, and
the completion status is not modelled.

Pick loop
---------

``model/murphi/pick_loop.m`` follows one channel cycle by cycle. Each
subchannel picks every second cycle and the two are one cycle apart. A pick
comes from the eligibility registered in the cycle before, and it reaches the
slot table, the bank state and the timers one cycle after the pick. The
eligibility of the next pick is therefore computed from state that does not
yet hold the previous pick. Only the previous-pick bypass of the
implementation plan (section Partition) covers the gap: the bank of the
previous pick is busy, a column command blocks the next column command, an
ACT blocks the next ACT, and the slot just picked is not eligible. The slot
table holds each request's subchannel, bank group, row, direction and
same-line order count, which is set at allocation and decremented by each
column command of an older slot of the same line.

Each subchannel has two bank groups of one bank and two rows. Timing is
counted in picks of one subchannel (two cycles). tRCD, tRP, tCCD_S and tRRD
are 2 picks, and tCCD_L, write to read and tRFCsb are 3. A rule of two picks
needs the bypass, and a rule of three must also be held by the registered
state. A refresh comes due at any pick of subchannel 0 while fewer than four
are owed, and four owed must be paid within 8 picks, before the next one can
come due. At four owed only the REFsb and the PREs it needs are eligible, and
in the model the REFsb followed within three picks. The model checks this
rule, which is stricter than the design's: there, commands to the other banks
go on while four are owed (the interface specification, DRAM timing). The picker takes any
eligible command, which covers every order that deficit round robin and the
caps can choose.

The checked properties are these.

* Every command meets the bank state and timing rules, checked on the state
  that holds every earlier pick.
* Same-line column commands issue in arrival order.
* Refresh debt never exceeds four.
* The slot just picked is not picked again at the next pick.
* Every order count equals the number of older same-line slots still queued.
  With timers that always run down and refresh that always finishes, an
  order count that no older slot can decrement is the only state in which a
  queued request can wait for ever, so this invariant is our check that every
  queued request can still issue.

The model has two slots, shared by both subchannels, which is the smallest
table in which two requests collide on a line or on a subchannel.

It leaves out the age bound and urgent slots, the quanta and caps, tRAS, tRTP,
write recovery, read to write, tCCD_L_WR, tRRD_L (each group has one bank) and
tFAW, which the timing table makes redundant (16 cycles is four times tRRD_S).
A slot is freed at its column command, so completions do not appear. Refresh
comes due on subchannel 0 only, since dues on both subchannels took the
search past five minutes. Rumur's liveness property is not used in either
model: on the three-slot protocol model its proof after the search advanced at
about 8,000 states a second, far too slowly for millions of states.

Results
-------

Each full model ran with four threads, and the whole of ``make model`` took
3 minutes 55 seconds with compilation. Each variant turns one constant of a
model false, runs on one thread so that it stops on the same error every time,
and must stop on the error given. ``make model`` runs all eight.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - protocol
     - 5,383,552
     - 33,737,608
     - 76 s
     - no error
   * - pick loop
     - 3,588,106
     - 13,292,803
     - 101 s
     - no error
   * - protocol, strays arrive at any time
     - 24,587
     - 83,624
     - 1 s
     - stray completion accepted
   * - pick loop, no bank busy
     - 1,946
     - 3,554
     - 0 s
     - REFsb with no refresh owed
   * - pick loop, no column block
     - 133,360
     - 229,253
     - 6 s
     - tCCD or write to read broken
   * - pick loop, no ACT block
     - 2,444
     - 4,658
     - 1 s
     - tRRD broken
   * - pick loop, REFsb busy in one group
     - 2,747
     - 4,646
     - 0 s
     - tRP or tRFCsb broken
   * - pick loop, no allocation bypass
     - 7,975
     - 15,043
     - 0 s
     - order count invariant broken

The pick loop without the slot rule alone passed with the same 3,588,106
states in 98 s, because the bank-busy rule already keeps the slot's next
command out of the next pick. We also seeded faults into the protocol model
by hand to see its other checks fail.

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Check that stopped it
   * - ``req_ready`` rule without the plus one
     - accepted request waits for a slot credit
   * - order count always zero
     - same-line column commands out of arrival order
   * - record credit never returned
     - record credits conserved
   * - generation not toggled at allocation
     - stray completion accepted
   * - record sent only while two completed slots wait
     - deadlock in a drain

Decisions for the specification
-------------------------------

The models needed the following decisions, which the interface specification
does not yet state.

#. A slot's generation resets to 0 on a core reset and toggles at each
   allocation, and the request carries the new value. The first request in a
   slot after a reset therefore has generation 1.
#. The generation is one bit, so a stray completion is dropped only inside a
   window. A completion of a command issued before a core reset must arrive
   before its slot is allocated again, which holds when it arrives within 64
   cycles after ``rst_n`` rises, since ``req_ready`` stays low for the clear
   pass. A repeated completion must arrive before its slot has been
   allocated twice more, and a completion naming any other slot and
   generation before the next RD or WR that names them. Later it is accepted
   as the completion of another request.
#. Completions cannot stall but records wait for record credits, so responses
   leave a channel in completion order only if the partition queues its
   completed slots, up to ``NUM_SLOTS`` of them, and records them in that
   order. A decoder miss joins that queue when it is allocated.
#. The bank that a REFsb in the pick register makes busy is bank b of every
   bank group. The command fields name bank group zero, and a bypass that
   takes the bank from them lets an ACT to another group follow within
   tRFCsb.
#. A new slot's order count must not count a same-line slot whose column
   command is in its subchannel's pick register, because that slot leaves the
   table at the edge that writes the new slot and never decrements it.
   Counting the decrement into the new slot works as well.
#. While four refreshes are owed, no request command goes to the bank of the
   next REFsb in any bank group, and that REFsb and its PREs come before the
   other ACTs and PREs of the subchannel. A REFsb is issued only when one is
   owed. The pick-loop model checks the stricter rule that only the REFsb and
   its PREs are issued.
#. A decoder miss has class 0, and every DRAM field of its mapping is zero.
#. Responses with ``error`` set add neither bytes nor latency to the
   statistics, so a counter's latency divided by its bytes over 64 is the
   mean latency of its responses.
#. The high half of a counter returns the captured value only when the read
   just before it was the low half of the same counter. Any other read in
   between gives the live high half.

Counterexamples for the testbench
---------------------------------

Each counterexample below is a case that the testbench must cover. Cycles are
``clk`` cycles, and a pick is named by the cycle of its command.

Late stale completion (protocol)
   A read takes slot 0 with generation 1 and issues its RD. A core reset
   follows while its completion is still in the data path. After the reset a
   new read takes slot 0, again with generation 1, and issues its RD. The old
   completion then arrives and is accepted for the new read. The bench must
   deliver stale completions during the clear pass and see them dropped with
   ``STATUS.stale`` set.

Early stray completion (protocol)
   A completion naming slot 0 and the generation of the read queued in it
   arrives before that read issues its RD, and is dropped. Arriving after the
   RD it would be accepted. The bench must send wrong-generation completions,
   and completions for queued and free slots, and see each one dropped.

Same-line request at the retiring edge (pick loop)
   A read to a line has its RD picked at cycle t. At cycle t + 1 the pick
   lands in the slot table and a second request to the same line is
   allocated. The second request counts the first as still queued, gets order
   count 1, and is never issued. With empty queues and an open row this is a
   second request accepted 3 cycles after the first, and with a closed bank
   about 23 cycles after. The bench must sweep the gap between two same-line
   requests from 0 to 40 cycles, with the row open and closed, and see both
   answered.

Back-to-back column commands (pick loop, design review R6)
   Rows are open in bank groups 0 and 1 of one subchannel. A RD to group 1 is
   picked at cycle t and a RD to group 0 at t + 2, which breaks tCCD_S. The
   same gap after a WR breaks write to read. The bench's timing checker
   must see row-hit reads and writes spread over two bank groups of one
   subchannel.

Back-to-back ACTs (pick loop)
   Two requests to closed banks in different groups of one subchannel get
   their ACTs at t and t + 2, which breaks tRRD_S.

Repeated REFsb (pick loop)
   With one refresh owed a REFsb is picked, and two cycles later a second
   REFsb of the same bank, although nothing is owed. The bench's checker must
   hold the REFsb bank order and the refresh count.

ACT after REFsb in another group (pick loop)
   A REFsb of bank 0 is picked at t, and a request to bank 0 of a nonzero
   bank group gets its ACT at t + 2, inside tRFCsb. The bench must send
   requests to bank b of every group while REFsb of bank b are issued.

Reference model and test cases
------------------------------

``model/qos_model.py`` uses the Python standard library only. It holds the
decoder and address mapping, a DRAM timing checker that takes commands with
their cycle numbers and reports each broken rule, DevLoad, the bandwidth
meter's cap and quantum, the statistics counters with their read capture, and
the register map with addresses, reset values and access types.
``model/gen_cases.py`` writes two ``$readmemh`` files from a fixed seed.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``tests/cases/decoder_regs.hex``
     - 64
     - ``RANGE_BOUNDS`` then ``RANGE_MAP`` for each LD and range, in
       register address order
   * - ``tests/cases/mapping_vectors.hex``
     - 256
     - 128-bit vectors with the request's line address, LD and opcode and
       the expected miss, channel, subchannel, bank group, bank, row, column
       and class

The decoder image has LDs with two ranges of both classes, with overlapping
ranges, with one range, with an empty range and with none. The vectors hold
133 hits (77 of class 0, 56 of class 1) and 123 misses, including both bounds
of every range, one granule past each limit, host address bits 51:42 nonzero,
both reserved opcodes and unprogrammed LDs. ``gen_cases.py --check`` compares
the files with what it would write.

``tests/test_model.py`` runs under pytest and gave 72 passed. Every timing
rule is tested at its distance and one cycle short of it, and each other check
is shown rejecting a bad input.
