.. ============================================================================
.. model_check.rst  --  list protocol model checks and results
.. ============================================================================

=====================================
ALMACH-CSW List Protocol Model Checks
=====================================

1 Models
========

The cell list protocol of the specification (Sections 4, 5 and 6) is checked
with two explicit-state Murphi models in ``model/murphi/``. Both run at the
smallest size at which requests collide: two inputs, two outputs, two classes
and two locations per input, so four lists and four locations. Each model
steps the frame timer one clock cycle at a time and places its two inputs and
two outputs on real lanes and ports, so every event falls in the phase that
the cycle table of Section 4.4 gives it.

``list_messages.m`` follows cells as messages between the adapters, the
ingress lanes, the queue manager, the cell SRAMs and the egress lanes. The
lists are plain reference queues, and the model checks the rules that the
adapters and the block share: grants, memory-full, stop and the ownership of
each location.

``queue_pipeline.m`` holds the queue manager's own tables and updates them
cycle by cycle as Section 5 states, with the pointer SRAM's read latency and
its same-cycle forwarding. The cells that it links and takes are compared
with reference queues kept beside the tables.

Each model is run at two placements, listed below with the meetings that
each one brings about.

============== ============ ============ ============================================
Check          Lanes        Ports        Meetings
============== ============ ============ ============================================
messages_low   0, 1         3, 7         both ports decide in phase 0, as the round
                                         ends and stop is sampled again, one cycle
                                         before lane 1's word is written
messages_high  6, 5         1, 6         lane 5 links in phase 0 of the next frame,
                                         and both ports read in the second half of
                                         the frame
pipeline_low   0, 1         0, 7         lane 0 links in port 0's pointer read cycle,
                                         port 7 frees in lane 0's allocation cycle,
                                         lane 1 allocates in port 0's cell read
                                         cycle, port 7 decides before lane 1's write
pipeline_high  5, 7         3, 4         lane 5 links in port 3's pointer read cycle,
                                         lane 7 links in the commit cycle, both lanes
                                         allocate in port 4's pointer read cycle
============== ============ ============ ============================================

2 Message Model
===============

2.1 Location ownership
----------------------

Every location is in one of five states, and each message to it must find the
state listed below. Any other message is an error, reported with the message
and the state it missed.

=========== ================ =========== ====================================
Message     Expected state   Next state  Sent in
=========== ================ =========== ====================================
ALLOC       FREE             ALLOCATED   allocation cycle of the lane
LINK        ALLOCATED        LINKED      link cycle of the lane
WRITE       LINKED           WRITTEN     write cycle of the lane, next frame
TAKE        WRITTEN          TAKEN       decision cycle of the output
RELEASE     TAKEN            FREE        pointer read cycle of the output
=========== ================ =========== ====================================

The specification frees a location in the pointer read cycle, which for
outputs 0 to 3 is one cycle before the cell SRAM read. A freed location can
therefore be allocated again before its old word is read. The word is
tracked apart from the owner state, with a one-bit generation per location,
and the read must find the word of the generation that was taken.

2.2 Adapters and egress
-----------------------

An input adapter starts a cell in phase 0 of a frame, to any list, only if
``mem_full`` of its input was low and ``grant`` of the output was high during
the previous frame, which is the reaction latency of the interface, Section
3.5. Grants and memory-full are registered at the end of phase 7 from the
counts held in that cycle. The output adapter drives ``stop`` in phase 0 of
every frame, and records the value sampled at the end of phase 0 for each
round. When a cell's first beat is due in phase 5 of the frame after its
round, the output adapter checks that stop was low for that round.

2.3 Checks
----------

The message model checks the following at every step.

* Ownership: every LINKED, WRITTEN or TAKEN location is in exactly one list,
  and every ALLOCATED location is held by exactly one lane.
* Data: a cell SRAM read returns the word written for the taken generation,
  and no word is written while a read of its location is pending.
* Order: a dequeue takes the front of its list.
* Flow control: an allocation always finds a free location, the free count
  equals the number of FREE locations, and each output's count equals the
  lengths of its lists.
* Stop: a cell begins at an output only if stop was low for its round.
* Progress: an output with a committed cell and stop low takes a cell in its
  decision cycle.

3 Pipeline Model
================

3.1 Tables
----------

The pipeline model holds the state below, with the names of Section 5.

===================== =========================================================
State                 Content
===================== =========================================================
Free bitmap and count one bit per location, one count per input
Head, tail            one location per list
Length, uncommitted   per list
Count                 per output
Next pointer          one entry per location, in the pointer SRAM
Pointer read register the entry read in the last cycle and its list
Take                  the list taken by an output of column 1, held from the
                      decision cycle to the pointer read cycle
Read address          the head at the decision, held to the cell SRAM read
Written               whether the current cell's word is in its cell SRAM
Ingress lanes         header, location awaiting its link, location awaiting
                      its write
===================== =========================================================

3.2 Cycle
---------

Every cycle reads the registered state and writes the next state, in the
phases of Section 4.4. A link writes the next pointer of the tail, or the head
when the length is 0. A dequeue reads the next pointer of the head into the
pointer read register, forwarding the link's write of the same entry in that
cycle. In the next cycle the head takes the pointer read unless the length is
then 0. Length, count and free count are each written once a cycle, as the
old value plus the link (or free) less the dequeue (or allocation). The
uncommitted counts clear at the end of phase 1, and an arbiter sees a class
whose length exceeds its uncommitted count. No stall or bypass is modelled
beyond those that Section 5 states.

3.3 Checks
----------

The pipeline model checks the following.

* Ownership: every location is held exactly once, by the free bitmap, by a
  lane awaiting its link, or by one list.
* Lists: after every cycle the pointer chain of each list, from its head or
  from the pointer read register when the head update is due, equals the
  reference queue in link order, and each length and visible length match it.
* Data: a cell SRAM read finds the word of its current cell, and no word is
  written to a location with a read pending. A pointer entry that was never
  written in the location's current life is unknown, and any use of it as a
  head is an error.
* Head: for outputs 4 to 7 the head at the pointer read cycle equals the read
  address taken at the decision.
* Counts: each output's count equals the lengths of its lists (finding R6),
  and each free count equals the free bitmap.
* Memory-full: an allocation always finds a free slot.
* Progress: an output with a committed cell and stop low takes a cell in its
  decision cycle.

In both models the clock rule is enabled in every state, so no state is left
without a successor, and the checker's deadlock detection is kept on.

4 Decisions
===========

The specification is silent on the points below, and the models take the
reading given.

=========================================== ==================================
Point                                       Reading in the models
=========================================== ==================================
Free count when one input has a free and an written once, as count + free -
allocation in the same cycle                allocation (see Section 8)
Order of a write and a decision in one      the write lands first (message
cycle                                       model), since the read is in the
                                            next cycle and writes are never
                                            in odd cycles
Next pointer of a location after it is      unknown, so any use is an error
freed
Contents of a freed location until its read kept, and a new allocation does
                                            not disturb them
Start of checking                           an empty block in phase 0 whose
                                            adapters saw grant high and
                                            memory-full low, which admits more
                                            than the first frame after reset
=========================================== ==================================

5 Scope
=======

The models leave out the following, each of which is covered elsewhere or
does not bear on the list protocol.

* Weighted round robin. With two classes, class 1 is the only weighted class,
  so the arbiter is class 0 first, then class 1. Weights and the ``cur`` and
  ``left`` registers are not modelled.
* Thresholds and weights are constants (3 in the pipeline model, 2 in the
  message model), and ``cfg_apply`` is not modelled.
* Drops. An allocation that finds no slot is an error, since the adapters
  obey memory-full. Framing faults, parity, resets, the ring and the
  registers are not modelled.
* Beats. The cell SRAM words and the egress serializer are reduced to the
  first beat's cycle.
* Three locations per input. The pipeline model at three locations ran for
  1,532 s (53,728,354 states, 70,994,308 rules fired, no error), over the
  five-minute limit, so the checks use two. Memory-full at a free count below
  2 is exact at two locations, so its guarantee is checked at its limit.
* Lanes and ports other than those of the four placements in Section 1.

6 Results
=========

The checks are run by ``make -C model/murphi`` (the top-level ``make model``
calls it). The Makefile writes each variant into ``build/murphi``, compiles
the checker's C with ``cc -O2 -mcx16``, runs it on 4 threads with a 300 s
limit, and exits non-zero when a check fails, times out or cannot run. A
seeded fault passes only when its own message is reported. The results of
one run are listed below. For the seeded faults the counts depend on which
thread meets the error first and change from run to run.

========================= ================================== ======== ========== =======
Check                     Constants changed                  Result   States     Rules
========================= ================================== ======== ========== =======
messages_low              none                               pass     403,164    612,456
messages_high             lanes 6, 5, ports 1, 6             pass     396,007    564,696
messages_no_visibility    ``VISIBILITY`` false               found    2,559      2,558
messages_full_at_one      ``FULL_LIMIT`` 1                   found    10,542     17,670
messages_late_stop        ``STOP_PHASE`` 1                   found    19,960     27,324
pipeline_low              none                               pass     150,600    210,872
pipeline_high             lanes 5, 7, ports 3, 4             pass     150,460    209,504
pipeline_no_visibility    ``VISIBILITY`` false               found    595        802
pipeline_no_forwarding    ``FORWARDING`` false               found    6,286      10,373
pipeline_split_count      ``MERGED_COUNT`` false             found    679        907
========================= ================================== ======== ========== =======

The passing checks took 11 s (message model) and 3 to 4 s (pipeline model),
and each seeded fault was found within 1 s. The whole run took 31 s with the
checkers already built and about a minute from a clean build folder.

7 Counterexamples
=================

The design as specified passes every check. Each seeded fault gives a
counterexample, described below as a directed test at the ports. Lanes and
outputs are those of the full block.

7.1 Read before write (finding R1)
----------------------------------

Without the commit at phase 1, both models fail on one cell. Input 1 sends a
cell to output 7 (or output 3) in frame n with every queue empty and stop
low. It is linked at phase 6 and would be taken at n+1, phase 0 and read at
phase 1, one cycle before the odd lane's word is written at phase 2. The
message model reports TAKE of a location that is not WRITTEN, and the
pipeline model a stale read.

Directed test: from an empty block, one cell from each input to each output
in turn, with a payload unlike the location's previous contents. The cell
must begin on ``out_data`` at n+2, phase 5 (21 cycles after its header),
with its own payload.

7.2 Link into a dequeue's pointer read
--------------------------------------

Without forwarding, the pipeline model loses a cell. Input 1 sends a cell to
output 0, class c, in frame n. It becomes visible at n+1, phase 2, the
pointer read cycle of output 0, which takes it. Input 0 sends a cell to the
same output and class in frame n+1, and lane 0 links it at n+1, phase 2. The
link writes the next pointer of the cell being taken while the dequeue reads
it, so the head must take the forwarded value.

Directed test: those two cells, then a third from input 0 in frame n+2. All
three must leave output 0 in frames n+2, n+3 and n+4 in that order, and
``OCCUPANCY`` of output 0 must read 0 afterwards.

7.3 Link and dequeue of one output's count (finding R6)
-------------------------------------------------------

With the count written by the link and the dequeue stages separately, the
pipeline model finds the count apart from the list lengths after two frames.
Input 0 sends to output 0 in frames n and n+1. At n+1, phase 2 lane 0 links
the second cell while output 0 takes the first, and one update is lost.

Directed test: input 0 streams to output 0 for 64 frames and stops. Once the
output is idle, ``OCCUPANCY`` of output 0 must read 0 and ``grant[0]`` must
be high, and ``IN_CELLS`` of input 0 and ``OUT_CELLS`` of output 0 must both
read 64.

7.4 Memory-full at one free location
------------------------------------

With ``mem_full`` raised at a free count below 1 instead of 2, the message
model finds an allocation with no free slot. Both inputs send a cell in every
frame that the adapters' rule allows, to outputs held by stop. The value
registered at the end of frame f-1 still shows one free location, the cell of
frame f takes it, and the cell of frame f+1, sent on that value, finds none.

Directed test: stop high on output o, input i sends a cell to o in every
frame that its ``mem_full`` allows. Exactly 32 cells must be accepted,
``mem_full[i]`` must be high from the frame after the free count falls below
2, and ``DROP`` of input i must stay 0. When stop falls, all 32 cells must
leave in order. A second run that ignores ``mem_full`` for one frame must set
``DROP`` and count one in ``DROPS``.

7.5 Stop sampled in the wrong phase
-----------------------------------

With stop sampled at the end of phase 1 instead of phase 0, the message
model sends a cell in a round for which stop was high. The output adapter
raised stop for the phase 0 edge of frame r and lowered it in phase 1.

Directed test: with a visible cell for output o, drive ``stop[o]`` high only
in phase 0 of frame r. No cell may begin on output o in frame r+1. In a
second frame drive it low only in phase 0 and high in every other phase. A
cell must then begin in frame r+1.

7.6 Reuse of a freed location
-----------------------------

Both models pass the case below, which the specification allows and a
directed test should hold. Input 1 sends a cell to output 0 in frame n, in
slot 0. Output 0 takes it at n+1, phase 2 and frees slot 0. Input 1 sends
its next cell in frame n+1, and lane 1 allocates slot 0 again at phase 3, in
the cycle in which the old word is read. The new word is written only at
n+2, phase 2. Both cells must leave with their own payloads.

8 Findings for the Specification
================================

The models found no fault in the protocol as specified. They found one rule
missing from Section 5.1. The free count of an input can see a free and an
allocation in one cycle (lane 0 allocates in phase 1, the pointer read cycle
of output 7, and the odd lanes allocate in phase 3, that of output 4), and
the specification states the merged update only for the output count. The
proposed rule is that each input's free count is written in one place, as the
count plus its free less its allocation in that cycle. A count with two
writers loses an update, so that ``mem_full`` rises early or fails to rise
and a cell is dropped.
