================================
Protocol models of the TSR block
================================

1 Design
========

The tag, credit and slot protocol and the return-bus access rules are checked
by two explicit-state models written in Murphi and run with Rumur. The message
model treats every transfer between the sequencer, the block and the sampler
as one atomic message. The pipeline model follows the return path from the
return input register to the register-file write port one core clock edge at a
time, with the register names and edge numbers of the specification's cycle
timing. Both models are in ``protocol/`` and run with ``make model``. The
variants with a rule removed run with ``make model-weak``, which passes only
when every variant finds its counterexample.

A model is generated into C, compiled with ``-O2 -mcx16`` and run with four
threads and a limit of 300 s. A state in which no rule is enabled is reported
as a deadlock.

2 Message model
===============

2.1 Contents
------------

The model contains the intake with its in-order issue queue, the packetizer,
the tag table, the request credit counter, the return FIFO with its credits,
the return lookup and a sampler that returns the quads it holds in any order.
The sampler can also send malformed beats. A core reset clears the block, the
sampler, the sequencer and every message in flight in one step.

The sizes below are the smallest at which two instructions, two packets of one
instruction and two tags compete for every resource.

.. table::

   =============================  ======  =====================================
   Quantity                       Value   Full size
   =============================  ======  =====================================
   Slots (and staging entries)    2       64 (2)
   Tag values, tag limit          3, 2    128, 128
   Quads per instruction          0 to 3  0 to 16
   Quads per packet               1 or 2  1 to 4
   Request credit limit           2       16
   Return FIFO depth and credits  2       8
   Issue and packet queues        2 each  not fixed
   Core resets per run            1       any
   =============================  ======  =====================================

2.2 Checks
----------

The model fails on an assertion that a receiver makes about a message it does
not expect, and on the invariants below.

.. table::

   ==========================================  ==================================================
   Check                                       Form
   ==========================================  ==================================================
   Tag held by one packet                      every good beat in flight matches its tag entry
   Return counted for the owning slot          lookup assertion
   Slot completes when all its quads returned  per-quad record of counted returns
   Request credits conserved                   block credits + sampler held + in flight = 2
   Return credits conserved                    sampler credits + FIFO + in flight = 2
   Dropped beat in the right class             injected class equals the lookup's class
   Source pulses in acceptance order           ticket per accepted instruction
   Done pulse after the source pulse           lookup assertion
   Request beat with no free sampler entry     sampler assertion
   Return beat with no free FIFO entry         FIFO assertion
   Credit with none outstanding                block and sampler assertions
   Every accepted instruction completes        liveness: an idle state is reachable
   ==========================================  ==================================================

The sampler sends a repeat or a bad position only while some position of that
packet is still held by the sampler, so the tag cannot be freed before the
beat reaches the lookup. An unknown tag is sent as tag value 2, which the block
never allocates at a tag limit of 2.

2.3 Decisions
-------------

The model settles these points, and the RTL must follow them.

* The lookup classifies a beat in the order unknown tag, bad position, repeat.
  A dropped beat changes no table.
* A good beat is counted in its slot and marked in its tag entry in the same
  cycle. The tag is freed in that cycle if the beat was the packet's last
  outstanding position, whatever its position number. The count update and the
  free take effect together at the lookup register, and the freed tag can be
  taken by the packetizer from the next cycle.
* A beat leaves the FIFO and returns its credit whether it is counted or
  dropped.
* An instruction with an empty active mask or channel mask waits in the issue
  queue and gives its source and done pulses when it reaches the head, never at
  intake (counterexample M1).
* A core reset clears tags, slots, credits and the FIFO. The sampler is reset
  with the block, so no return for a tag that the reset freed can reach the
  lookup. A beat that arrives while either side is in reset is outside the
  protocol.
* A stray beat whose tag has been freed and taken by a newer packet is counted
  for the newer packet. The block cannot detect it, and the sampler must never
  send one.

2.4 Left out
------------

The model does not contain data, coordinates, the register-file reads or the
return bus, which the pipeline model covers. The sampler returns a request
credit when it sends the return, not earlier. The block always takes the
lowest free slot and tag. Credit and tag limits do not change during a run.
The release of the core reset is one step for both sides, so a skew between
the block's and the sampler's release is not modelled. Unknown tags are
injected only as a value that the block never uses.

3 Return pipeline model
=======================

3.1 Contents
------------

The model contains, per clock edge, the return input register, the lookup with
its slot counts, the completion queue and scheduler, the return broadcast and
capture registers, each slice's SRAM pairs with their hold registers, the
pair A and B read outputs, the write-back buffer, the second information
register and the write-back channel sequence. Texels are tracked as the slot
and instance that wrote them, in every SRAM word, hold register, read output
and buffer lane. A word is undefined until written and again once read, which
bounds the state and turns a read before its write into an error.

The sampler may present one return per cycle for any outstanding quad, in any
order, and the sequencer may fill any free slot in any cycle. The scheduler
reads the head slot in the first beat that rules 1 to 7 of the return bus
allow.

.. table::

   ============================  ==================  ==========
   Quantity                      Value               Full size
   ============================  ==================  ==========
   Slices                        1                   8
   Pairs per slice               2                   2
   Quads per wave                2 (all active)      16
   Slots                         3                   64
   Enabled channels per slot     1 or 4              1 to 4
   ============================  ==================  ==========

Three slots are needed to hold one slot under read while two others write the
same pair in consecutive beats. The first run at two slices, two pairs and two
slots, with channel counts 1 to 4 and a scheduler free to delay its reads,
passed 12 million states without finishing in 300 s, so the model was cut to
the sizes above.

3.2 Checks
----------

.. table::

   ==================================  ====================================================
   Check                               Failing condition
   ==================================  ====================================================
   Data of every write-back beat       a buffer lane or pair B output holds another instance
   Order of reads and writes           a read finds its word unwritten or stale
   No lost data                        a write finds its word still unread
   SRAM port                           a pair read meets a draining hold register
   Hold register                       a write needs a hold register that cannot take it
   One full hold register at a time    invariant
   Write-back sequence                 channel 0 of a slot while the previous slot has channels left
   Deadlock                            head slot waits 6 edges or more for a read
   ==================================  ====================================================

A write goes to the SRAM two edges after its beat, or three when held, and is
never delayed otherwise, so the hold register check also bounds the return
latency at six cycles. The head slot waits at most two edges to settle, two
for the buffer spacing and one for each held write of a run, so a wait of six
edges means the scheduler is stuck.

3.3 Decisions
-------------

* A hold register is written in the cycle it drains when the next beat writes
  the same pair of the same slice. Without this the model fails
  (counterexample P2).
* The next slot's first read enters the bus at least max(N-1, 1) beats after
  the current slot's second read, where N is the current slot's enabled
  channel count. Without this the model fails (counterexample P1).
* The scheduler tracks the one hold register that the previous beat filled,
  including a reload, and sends no read of that pair in the next beat.
* A slot may be filled again in the cycle after its second read enters the
  bus. Its new writes cannot reach the SRAM before the old reads.

3.4 Left out
------------

One slice is modelled. Reads go to every slice at the same depth, so a second
slice adds only a second hold register to track, which rule 3 already treats
as one. Active masks are full, the scheduler always reads at the first legal
beat, and the request side, tags and FIFO are abstracted to one return per
cycle for a known slot. Channel counts of 2 and 3 are left out, and 4 stands
for both in the spacing rule. The layout for four lanes per slice is not
modelled.

4 Results
=========

The table gives the runs of ``make model`` and ``make model-weak`` on four
threads. A weakened run stops at its first error, so its state count is the
part explored by then.

.. table::

   =================================  ==========  ===========  =======  ======================================
   Model                              States      Rules fired  Time     Result
   =================================  ==========  ===========  =======  ======================================
   Message                            798,768     3,767,166    16 s     no error, liveness proved
   Return pipeline                    5,614,544   22,775,696   64 s     no error
   Message, empty at intake           12          12           0 s      source pulses out of acceptance order
   Return pipeline, no buffer rule    492,619     1,167,719    2 s      write-back beat carries another slot's texels
   Return pipeline, no hold reload    116,072     238,794      1 s      hold register full when a write needs it
   =================================  ==========  ===========  =======  ======================================

The message model first ran with four sequencer wave numbers as ghost state.
It passed 9,425,432 states in 192 s. Each done pulse is now checked against
its own slot, which gave the count above.

5 Counterexamples
=================

Each counterexample below is replayed as a directed testbench case with the
same name. The edges of the pipeline cases count from the first edge of the
trace.

5.1 M1, empty instruction retired at intake
-------------------------------------------

A one-quad instruction is accepted, and an empty one is accepted in the next
cycle. Retired at intake, the empty one gives its source pulse first, so the
sequencer may overwrite the coordinate registers of the first before they are
read. The specification now keeps empty instructions in the issue queue.

5.2 P1, write-back buffer overwritten
-------------------------------------

Slot 2 (four channels) completes, and slot 0 (one channel) completes two
beats later. The trace gives these beats:

.. table::

   ====  ======================================  ====================================
   Edge  Return bus beat                          Write-back
   ====  ======================================  ====================================
   8     write slot 0 quad 1, read A slot 2
   9     read B slot 2, 4 channels
   10    read A slot 0
   11    read B slot 0, 1 channel
   12                                            channel 0 of slot 2
   13                                            channel 1, buffer A loaded with slot 0
   14                                            channel 2 carries slot 0 in lanes 0 to 3
   ====  ======================================  ====================================

The rule of max(N-1, 1) beats moves slot 0's first read to edge 12.

5.3 P2, hold register cannot reload
-----------------------------------

Slot 1 completes while slots 2 and 0 still return quad 0 (pair A).

.. table::

   ====  ====================================  ===================================
   Edge  Return bus beat                        Pair A SRAM
   ====  ====================================  ===================================
   8     write slot 2 quad 0, read A slot 1
   9     write slot 0 quad 0, read B slot 1
   10                                          read slot 1, slot 2's write held
   11                                          hold drains, slot 0's write arrives
   ====  ====================================  ===================================

At edge 11 the plan as first written needed a second hold register or a
delayed write. The specification now reloads the hold register as it drains.
