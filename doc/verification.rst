Verification
============

``ldpc_decoder`` is verified at its ports by the self-checking testbench
``ldpc_decoder_tb``. It is written from the interface description and the
specification, not from the RTL. It plays the PHY port that deals frames to
the block, the sink of the decoded frames and the AXI4-Lite controller, and
it compares every output beat with the reference model's vectors. A second,
small testbench checks that no control output is unknown after reset in
four-state simulation.

Testbench
---------

The bench drives ``clk`` at ``+period_ns`` (0.909 ns unless you give another
value) and ``s_axi_aclk`` at twice that period, with its rising edges on
every second rising edge of ``clk``. Inputs change at the falling edge of
``clk``, and outputs are judged a quarter period later, so no check races a
clock edge in RTL or in a netlist. The reset pins change at the falling edge
of ``clk`` too, never at a rising edge of either clock. Both resets are held
low for six AXI cycles at the start of every run.

Frames come from the vector sets in ``tests/cases``, which the reference
model writes (see the reference model's documentation, section Test
vectors). The first line of ``NAME_meta.hex`` is the CONFIG value that the
bench programs over AXI before the set's frames are offered. The bench reads
the file lengths and fails when a set is missing or its four files disagree
on the number of frames.

Every run applies these checks all the time:

================== ==========================================================================
check              rule
================== ==========================================================================
output data        every beat taken equals the model's word, ``dec_last`` is high on the 51st beat only, ``dec_fail`` with ``dec_last`` equals the model's; a blank frame has zero data and ``dec_fail`` set
information bits   a frame sent with ``dec_fail`` clear carries the 1,723 information bits of the transmitted word
order              the bench applies the framing rules (early and late ``sym_last``) to the beats it sees accepted and expects one output frame for each run of them that ends with ``sym_last``, in the order of their first beats: the whole frame, or a blank frame in place of a dropped one, and no beat beyond them
hold               while ``dec_valid`` is high and ``dec_ready`` low, ``dec_data``, ``dec_last`` and ``dec_fail`` hold
core reset         while the core is in reset by the synchronizer model (below), ``sym_ready`` and ``dec_valid`` are low, and a beat offered in the first cycle after the reset is taken
AXI reset          while the AXI domain is in reset by the synchronizer model, the five AXI handshakes are low, and a request offered in the first cycle after the reset is accepted
output timing      every output changes only within a quarter period after a rising edge of its own clock, also when a reset asserts (``clk`` for the core outputs, ``s_axi_aclk`` for the AXI outputs; ``scan_out`` has no clock and is left to the scan shift simulation)
AXI transfers      every response is OKAY, follows one cycle after its request takes effect, and holds while its ready is low; no response comes without a request, and no address or data is accepted while the previous response or read data waits
counters           at the end of the run the four counters, read over AXI, equal the frames that the bench saw offered, failed and dropped and the iterations that the model gives for them (none for a blank frame)
unknown values     from the fourth AXI cycle of the first reset on, no control output is unknown (this acts only in the four-state simulator)
watchdog           a run fails when its cycle budget is spent, or when nothing moves for 12,000 cycles while frames are pending
================== ==========================================================================

The bench follows each reset pin through a model of its two-stage
synchronizer. A domain enters its reset just after the second rising edge of
its clock at which the pin is seen low, and it leaves the reset just after
the second edge at which the pin is seen high. Transfers at the edges before
the entry count as completed, so a beat taken there is tracked and an output
beat taken there is checked. At the entry of a core reset the bench drops
every frame it expects, with no blank frame for them, and a frame whose
output had begun ends without ``dec_last``. Nothing is judged before the
first reset has acted, because the synchronizer flops start at random
values in gate-level runs.

A run ends with ``BENCH PASS`` as its last line only when every check
passed. Otherwise it prints ``BENCH FAIL`` with the first error and raises
an error. Random patterns come from the bench's own generator, seeded by
``+seed`` (1 by default), so a run gives the same stimulus in every
simulator.

Runs
----

``+test=NAME`` selects the run. design.json lists the twelve runs that the
sign-off command makes.

================== ================== ===================================================================================
run                sets               what it covers
================== ================== ===================================================================================
``workload``       workload           13 frames at the 1,408-cycle period, then 9 back to back, with ``dec_ready`` high; both figures and the activity for power
``noisy``          noisy              early stop; ``sym_valid`` low in 30% of cycles and ``dec_ready`` low in 40%, at random; FRAMES_OUT and ITERATIONS read during traffic and bounded by what the bench saw before and after each read
``noisy +seed=2``  noisy              the same with another random pattern
``backpressure``   noisy              ``dec_ready`` low for 100 to 600 cycles at a time between random stretches, with the input always offered
``gaps``           clean              ``sym_valid`` in bursts of 1 to 64 beats, gaps of 1 to 20 cycles and idle stretches of 100 to 300 cycles
``axi``            offsets, offset0   the AXI transfers below, then a CONFIG change between two sets
``reset_core``     workload, clean    a core reset in mid-frame at both ports with counter reads on both sides of its entry, resets while two frames decode, while each is flushed and while each is unloaded, a reset with four frames held, and one ``clk`` edge in test mode with the output held
``reset_axi``      workload, noisy    an AXI reset in mid-traffic, with read data taken at the last edge before it acts
``last``           clean, noisy       early and late ``sym_last``, with blank frames between whole frames, in a row, behind a frame of six iterations and behind a held output
``order``          noisy, clean       frames of 4 to 6 iterations alternating with frames of 1 or 2, back to back with early stop, so that later frames end their decoding first
``slots``          clean              12 frames with the output held until every slot is full, so every message and symbol slot is reused
``directed1``      directed1, lanes   the flush case of the design review, then 16 frames that fail only on the parity of one check lane each, with the output paused before beat 21 and before the last beat
================== ================== ===================================================================================

The ``axi`` run reads every register at its reset value and reads seven
unmapped offsets as zero. It writes CONFIG with the address first, with the
data first and with both together, with each of the 16 ``wstrb`` values,
and with ones in every bit, and reads the result back. Writes to unmapped
offsets and to the four counters must change nothing. It holds ``bready``
for 20 cycles while a second write waits, holds ``rready`` for 3 and 20
cycles, and sends reads back to back. It offers a write address to CONFIG
whose data follows 12 cycles later, with a second address offered behind
it, and the second address must not be accepted before the first response
has been taken. It then writes each of the 63 other aligned offsets with the
address ahead of the data. Every value differs from the others and from
CONFIG in every field bit, and after each write CONFIG must read unchanged
and the offset must read zero. A read and a write of CONFIG are made
to meet at one edge in four arrangements (all channels together, or the
data first), and such a read must return the value from before the write.
It then decodes the offsets set, writes the CONFIG of offset0 200 cycles
after the last offsets frame could start decoding (in the run, before the
last two offsets frames have left), and decodes the offset0 frames. Both
sets must match their own model results, which shows that a frame keeps
the CONFIG that it took (interface description, Register map). Every frame
of both sets is decoded here, so no other run is needed for them.

The ``reset_core`` run uses the workload set, whose CONFIG differs from the
reset value. It pauses the input after beat 127 of frame 3 and holds the
output at beat 20 of a frame. It then drives ``rst_n`` low at the falling
edge after an AXI edge, so that the core enters its reset just after the
next AXI edge, and it offers a read of FRAMES_OUT at once with a second read
behind it. The first read is accepted at the edge of entry and must return
the count from before the reset (2 in the run). The second falls inside the
reset and must return zero. The four counters read zero during the reset
and after it, and CONFIG keeps its value. Beat 128 is offered from the first
cycle in reset and must be taken in the first cycle after it ends. The rest
of frame 3 then ends early and is dropped, so a blank frame leaves in its
place, followed by frames 4 to 7, with FRAMES_DROPPED at 1 and FRAMES_OUT
at 5.

The run then switches to the clean set and times a pass of two frames that
are offered four cycles after ``rst_n`` rises. The second frame starts
while the first decodes, so the pass uses both decoding contexts. The bench
notes when the first output beat of each frame is offered (1,000 and 1,284
cycles after the rise), and because every pass starts at the same distance
from a release, the pass repeats cycle for cycle. It is then repeated five
times, and each time ``rst_n`` falls at one of these points, which on the
RTL fall in the states shown. The core enters its reset two cycles later.

============= =============================================== ======================
reset cycle   placed                                          state of the pass
============= =============================================== ======================
750           250 cycles before the first frame's output      both frames decoding
980           20 cycles before the first frame's output       first frame flushed
1,264         20 cycles before the second frame's output      second frame flushed
1,024         24 cycles after the first frame's output began  first frame unloaded
1,308         24 cycles after the second frame's output began second frame unloaded
============= =============================================== ======================

The beats not yet taken are withdrawn one cycle after ``rst_n`` falls, so a
beat taken at the first edge with the pin low is lost with its frame. In the
last two passes ``dec_ready`` stays high, and the eight beats taken before
the entry are checked as delivered. The counters must read zero after the
reset, and the next two clean frames must then come out alone, with no
blank frame for the frames lost.

Last, the run offers six more clean frames and holds the output three beats
before the end of the first of them. After 3,000 cycles the block must hold
exactly four whole frames, the first of them partly sent. The bench then
resets the core, the frame being sent stops without ``dec_last``, and the
next two frames must again come out alone.

The run then checks test mode as the specification describes it in the
section Clock gating and scan. The bench sends one more clean frame and
holds ``dec_ready`` low from beat 29 on. After 400 cycles the output
register, the spare and the stream are full, and the uncoded bits of block
column 18 (beat 32, bits 47:0) wait in their buffer. The bench raises
``test_mode`` for one ``clk`` edge, from which the output checks are off
until the next core reset. FRAMES_OUT, FRAMES_FAILED and FRAMES_DROPPED must
then read one more than the bench counted. When ``dec_ready`` rises, the
first three beats taken must be beats 30, 31 and 31 of the frame, since the
output register and the spare took the next beats at that edge. In the
fourth, the four 12-bit groups of column 18's uncoded bits must be alike,
because at that edge every group took the bits that the recovery formed
then. The frame's own groups differ (0xc31, 0x457, 0xca3 and 0xfd5, against
0x690 four times after the edge). A core reset then clears the block, the
counters read zero, and the next two frames must come out alone.

The ``reset_axi`` run decodes three workload frames under their own CONFIG.
Once the last of them has started to leave, it leaves a write address
accepted without its data and read data waiting with ``rready`` low. It then
drives ``s_axi_aresetn`` low, starts the noisy frames and raises ``rready``
one AXI cycle later, so that the data is taken at the second edge with the
pin low, the last edge before the domain enters its reset. That read must
deliver the workload CONFIG. The write address is lost with the reset. After
the release the bench offers a write to an unmapped offset and a read of
CONFIG in the first cycle, which must both be accepted. CONFIG must read its
reset value, which equals the noisy set's, so the noisy frames decode
correctly only if the block took the reset value. A write that completed
the lost address would show in CONFIG.

The ``last`` run sends clean frames with ``sym_last`` at beat 100, at beat 0
and at beat 200, and one with no ``sym_last`` at beat 255 followed by 20
more beats, the last with ``sym_last``, between whole frames and with
``dec_ready`` low at random. It then sends a noisy frame that decodes for
six iterations with two dropped frames right behind it, whose blank frames
are ready long before it and must wait for it. Last, it holds the output and
offers eight frames of one beat each. ``sym_ready`` must fall while they
wait, because each blank frame keeps its slots (the block took four of them
before ``sym_ready`` fell). The 14 dropped frames are counted, and each leaves as a blank frame
in its place among the six whole frames.

The ``order`` run picks, by the model's iteration counts, noisy frames that
take 4 to 6 iterations and clean frames that take 1 or 2. Both sets have the
same CONFIG, with early stop. It sends six of each back to back, in
alternation, and every frame must come out in the order of its first beat,
with the model's data. No port shows when a decoding ends, so after the
traffic the bench estimates the decoding schedule from the iteration counts
and the edges at which the last beat of each frame was taken:

* A frame may start 16 cycles after its last beat, in order, in one of two
  contexts.
* Each iteration is six slots of 32 issue cycles, and the flush is one more.
* A frame waits 6 cycles after each of its slots and 10 after the last slot
  of an iteration, and the slot allowed first goes next, so two decoding
  frames alternate.
* Loads and unloads are left out.

The run prints how many frames a later frame overtakes by at least two
slots and fails when there is none. It finds four of the twelve: noisy
frames 0, 2, 4 and 8, each overtaken by the clean frame right behind it. A
separate build that printed when the RTL's contexts start and finish their
frames showed the same four frames overtaken.

The ``directed1`` run decodes the directed flush frame, whose ``dec_fail``
must be clear, and then the lanes set under its own CONFIG. Each of these
frames fails every window on the six checks of one lane alone (lanes 2 to 62
in steps of 4), as the reference model's documentation explains in the
section Directed cases of the check parity. A lane whose parity is lost lets
its frame out after one iteration with ``dec_fail`` clear. During these
frames the bench holds ``dec_ready`` low for 12 cycles once beat 20 and once
beat 49 of each frame is offered. Beat 21, and then the last beat with
``dec_fail`` set, must wait in the block behind the held beat and leave
unchanged.

Figures
-------

The ``workload`` run prints both figures. Frames at the period are offered
at fixed cycles, each frame's 256 beats back to back. The run also fails
when one of them is not taken within its own period.

========================== ======= ======= ==================================================================
figure                     value   limit   measured as
========================== ======= ======= ==================================================================
``latency_cycles``         2,499   2,750   worst time from first input beat taken to last output beat taken, over the first 12 frames at the period
``frame_interval_cycles``  1,312   1,408   mean spacing of frame ends 14 to 18 (frames counted from 0), the second to the sixth frame back to back, rounded up
========================== ======= ======= ==================================================================

The latency of frames at the period settles at 2,435 to 2,471 cycles after
about eight frames. The worst value belongs to the last of them, whose
successors arrive back to back. Back to back, the frames finish in pairs,
736 and 1,888 cycles apart, 1,312 cycles a frame. The last pair finishes
early, since no frame follows it, so the window ends three frames before the
last. Both figures are cycle counts of the RTL with
the project's macro models and do not depend on macro timing.

Results
-------

Every run passes in Verilator and in the four-state simulator. The times
are wall-clock seconds on the build machine of run 048, without the build,
with four threads for the four-state simulator.

================== ====== ======== =========== ============
run                frames cycles   Verilator   four-state
================== ====== ======== =========== ============
``workload``       22     31,121   0.8         1.5
``noisy``          16     16,811   0.5         0.9
``noisy +seed=2``  16     16,597   0.3         0.9
``backpressure``   16     17,321   0.4         1.0
``gaps``           8      6,069    0.1         0.6
``axi``            129    40,187   0.5         1.1
``reset_core``     24     33,315   0.5         1.2
``reset_axi``      19     20,817   0.4         0.7
``last``           20     8,329    0.1         0.6
``order``          12     10,295   0.2         0.7
``slots``          12     10,381   0.2         0.7
``directed1``      17     10,585   0.2         0.7
all                                  4.1         10.5
================== ====== ======== =========== ============

Every run also passes in Verilator from three random starting states and
from all ones (``--x-initial unique`` with ``+verilator+rand+reset``), as the
gate-level runs of the sign-off command start. The bench sets each of its
own variables at time zero for that reason.

The bench was seen to fail on copies of the RTL with one fault each: the output advancing under backpressure, ``dec_fail`` inverted, a
wrong ITERATIONS increment, the counters read without the core reset's
gating, ``arready`` or ``awready`` high while a response waits, a wrong
CONFIG reset value, a ``wstrb`` byte written by another strobe, the late
``sym_last`` discard removed, ``sym_ready`` low out of reset, and the
``dec_fail`` of the beat that waits behind a held one stuck at 0 (only
``directed1`` sees this one). It also failed on copies with a blank frame
that sends the stale words of its slot (``last`` and ``reset_core``) and with
a blank frame whose ``dec_fail`` is clear. The ``order`` run failed with
``no frame was overtaken`` on a copy of the bench that sent clean frames in
place of the noisy ones.

The output timing check was seen to fail on the RTL built with the previous
reset synchronizer, whose two flops were cleared as soon as the pin fell. In
``reset_core``, ``sym_ready`` and ``dec_valid`` changed at 2,852.078 ns,
0.454 ns after the rising edge of ``clk`` (cycle 3,137, at the falling edge
where ``rst_n`` fell), and this was the first error of the run. The counter
read at the edge of entry then returned 0 instead of 2. In ``reset_axi``,
``s_axi_wready`` and ``s_axi_rvalid`` changed in the same way at cycle 4,341,
and the read data waiting for the last edge before the reset was never
taken. The runs without a reset in mid-traffic passed on that copy.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in the
control logic, and it runs the bench on each of them. The draw depends only
on the RTL, so it stays the same while only the bench changes, and the RTL
of blank frames and of the synchronized resets gave a new draw. The
demapper lane's full-range table changed the RTL again, and the table gives
the result on the RTL of release 1.0 (run 020), in which mutants 6 and 95
are drawn as before. A mutant that changes only idle
memory pins is set aside by rule and replaced by another.

============== ======= ======= ========= ========
draw           drawn   caught  set aside survived
============== ======= ======= ========= ========
all modules    30      30      1         0
control logic  20      19      1         1
============== ======= ======= ========= ========

Mutants 12, 96, 30 and 6 survived earlier versions of the bench. The table
gives them with the survivor and what answers each:

====== ============================================================ =========================================================================
mutant change                                                       answer
====== ============================================================ =========================================================================
12     ``awready`` ignores a write address that waits for its data  ``axi``: an address held without its data, with a second address behind it
96     the write target stays CONFIG when the address comes first   ``axi``: address-first writes to the 63 other offsets
30     the parity of check lane 58 stuck at 0                       ``directed1``: the lanes frame of lane 58 leaves with ``dec_fail`` clear
6      the test enable of the gate of uncoded group 2 of the even   ``reset_core``: one ``clk`` edge in test mode with the output held at beat
       columns stuck at 0                                           29, after which the four uncoded groups of column 18 must be alike
95     the flush flag of decoding context 1 kept through a reset    survives because it cannot change an output (below)
====== ============================================================ =========================================================================

The new draw holds one mutant in the reset synchronizers (5, the second
stage of the core synchronizer stuck at 1), which ``last`` caught.

Mutant 6 used to show only in scan mode. In ``reset_core`` its group keeps
the bits of column 18 (0xca3) while the other three take 0x690, and the run
fails with ``uncoded groups of column 18 after test mode 690 690 ca3 690,
expected four alike``.

Mutant 95 leaves the flush flag of context 1 out of the core reset. A
context that has finished a frame keeps its flag high until its next frame
starts, so after a reset the flag of an idle context 1 is often high where
the RTL has it low. The flag acts on a slot only while its context decodes,
and context 1 decodes only after a frame start, which clears the flag.
Before that start, the flag still reaches the slot registers, because they
load during the reset from context 1, and the flush bit and table row of
the empty beats in the pipeline then differ until the next slot begins.
Every memory write, sign memory access, slot end and R_new update is
qualified by the valid flag of its stage, so these beats change only the
check lanes' pipeline registers, which also run while a blank frame is
unloaded before any slot, and through them the message memory's write data
while no write is enabled. No output changes.

The bench cannot show what no output shows. ``reset_core`` resets while
each context flushes and starts both contexts again after every reset, and
the mutant passes it. A one-off simulation, whose harness is not part of
the repository and which no target repeats, ran the RTL and a copy with the
mutant side by side for 8 million cycles of random symbols, frame lengths,
backpressure and CONFIG writes, with 1,412 core resets. No output differed
in any cycle, while the flag differed in 14 to 19% of the cycles and the
message memory's write data in 4 to 7%, never in a cycle with a write
enabled. A sequential equivalence proof of the two from reset, with both
clocks, ended without an answer at its 20-minute budget. It compares the
memories at their pins, where the write data do differ, so it could not
pass in that form. The proof of the sign-off command also leaves the mutant
undecided, so it counts as a survivor.

Four-state check
----------------

``ldpc_decoder_xcheck_tb`` starts with every input and register unknown,
asserts both resets after two cycles and holds them for six AXI cycles. From
the sixth ``clk`` edge after the pins fall (the third ``s_axi_aclk`` edge),
when both domains are in reset by the synchronized timing, to the end of the
run it checks at every sample that ``sym_ready``, ``dec_valid``,
``dec_last``, ``dec_fail``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are known. After the release it writes CONFIG (two
iterations), sends one frame of random symbols, reads the counters, and
drives ``dec_ready`` at random until the frame has left. It passes on the
RTL in 0.2 s, and it needed no change for the synchronized reset.

It was seen to fail on a copy of the RTL in which the reset of the AXI
write response flag (``bvalid`` in ``axi_regs``) was removed:
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_bvalid`` stayed unknown
after the release, the first write never completed, and the watchdog ended
the run with ``BENCH FAIL``.

Running
-------

Run these from the repository root. Each prints one line per run and fails
when a run fails. The logs go to ``build/bench/``.

=============================================== ==================================================
command                                         does
=============================================== ==================================================
``make -f tools/sim.mk bench-verilator``        builds the bench in Verilator (``--binary --timing``) and makes every run
``make -f tools/sim.mk bench-sim``              makes every run in the four-state simulator
``make -f tools/sim.mk bench-xcheck``           the four-state check
``make -f tools/sim.mk bench``                  all three
=============================================== ==================================================

To repeat one run, give its plusargs to the Verilator binary, for example
``build/bench/verilator/obj/ldpc_decoder_tb +test=axi +period_ns=0.909``.

Known limits
------------

The parity bits never leave the block, so the bench cannot form the
syndrome of a decoded word. It relies on equality with the model, whose own
check confirms all 384 checks of every word sent with ``dec_fail`` clear,
and on equality with the transmitted information bits.

The bench shows only that a CONFIG write lands between frames. It waits 200
cycles after the last frame of the old setting could start decoding, and it
assumes that the decoder starts a loaded frame within that time when a
context is free. The exact edge at which a counter counts is bounded only
by the reads around it, not pinned to the edge.

The bench changes a reset pin only at a falling edge of ``clk``, so a pin
that changes within the set-up window of an edge, which the block may see at
that edge or the next, is not simulated. No port shows when a decoding ends,
so the frames that the ``order`` run counts as overtaken come from the
bench's estimate of the schedule, and only the output order itself is
checked on the block.

The counters do not reach their wrap at 2^32. The release 1.0 bench uses
no unaligned AXI address, and the release 1.1 bench reads a few as unlisted
offsets. ``scan_en`` is held at 0, and ``test_mode`` is high only for the
one edge in ``reset_core``, which shows at the ports the test enables of the
three frame counters' gates, the output and spare registers' gates and the
four gates of the even columns' uncoded bits. The test enables of the other
gates and the scan chains are left to the scan shift simulation.

Release 1.1 bench
-----------------

Release 1.1 answers SLVERR to a write to any offset but CONFIG and to a read
outside the register map. Release 1.1 carried its bench as a patch, applied
to a copy of the sources beside the unchanged release 1.0 bench. From
release 1.2 that bench is ``tb/`` itself, and the RTL proper answers SLVERR.

The patch checks every response in every run. Whenever ``s_axi_bvalid`` or
``s_axi_rvalid`` is high, the bench compares the response with the one that
the address of that access predicts. It also checks the read data of CONFIG
against a copy of CONFIG kept from the writes seen before that edge, and the
data of unlisted reads and of counter reads during a core reset against
zero. Each run reports how many responses it checked and fails if there
were none.

================== ===================================================================================
run                release 1.1 cases
================== ===================================================================================
``axi``            writes to the four counters, to unlisted offsets, to all 63 offsets but CONFIG with the address first, and to the eight offsets one address bit away from CONFIG in all three channel orders, each with SLVERR and CONFIG and the counters read back unchanged; reads of unlisted offsets (0x01, 0x03, 0xFC, 0xFF and every offset one address bit away from a register) at reset and after traffic, each right after a read of its register; a refused write and a read of CONFIG at one edge, four times, the write with SLVERR and the read with OKAY and the old value
``reset_axi``      three AXI resets, each with a write and a read just before it and a write and a read in the first cycle after it, whose responses differ from the ones before the reset (SLVERR write, OKAY read; OKAY write, SLVERR read; SLVERR write, OKAY counter read)
``reset_core``     a refused write, an unlisted read and a CONFIG write during a core reset, each access kind in the first AXI cycle after two core releases, and a counter read at the AXI edge just after a core reset that starts between two AXI edges
================== ===================================================================================

Release 1.1's commit (952dce8) runs the new bench on a copy of release 1.0
as ``make eco-tests-first``. The three runs above must fail there with a
response error, and the other nine must pass. They fail first with
``read of 0x04: rresp 00, expected 10`` (``axi``), ``write to 0x40: bresp
00, expected 10`` (``reset_axi``) and ``write to 0x10: bresp 00, expected
10`` (``reset_core``). With the error limit raised, the new checks fired
435, 10 and 8 times. On the patched RTL every run passes in Verilator and in
the four-state simulator, and the four-state check passes.

On the patched RTL sign-off's mutants catch 30 of 30 and 19 of 20, with
mutant 95 the only survivor, and coverage is 100% of 833 lines and 387
branches. Both mutants drawn in ``axi_regs`` (read address bit 5 stuck, and
the write target stuck at CONFIG) were caught. Of ten hand-made faults in
the patched RTL the bench caught nine, among them a response decided from
the held instead of the live address, bit 7 left out of the read decode,
non-zero data on an error read, a refused write that still changes CONFIG
and SLVERR on reads during a core reset. It did not catch a write response
register that loads at every edge instead of only where a write takes
effect, which no port can show: while ``bvalid`` is high no write address
is accepted, so the register reloads the same answer. The last
``reset_core`` case was added because a copy of the RTL without the zeroing
of counter reads during a core reset passed the bench without it, a gap
that release 1.0's bench also had.

Release 1.2 clock gating
------------------------

Release 1.2 changes no function, so its bench is release 1.1's, unchanged.
On the gated RTL every run passes in Verilator and in the four-state
simulator with release 1.1's frame interval and latency, and the four-state
check passes. Sign-off's coverage is 100% of
834 lines and 387 branches, and its mutants catch 30 of 30 and 19 of 20,
with mutant 95 the only survivor. The review of the change made hand-made
faults of the new gate enables (design review, findings 14 to 17), and the
bench caught each: the unload read left out of the gate of stage C1, the
demapper's gate without its second stage, the candidate gate opened by the
group stage's enable, the gates of C2 and C6 opened a stage early, the
gate of C4 opened only for a beat in both C3 and C4, and the symbol data
gate on ``sym_valid`` alone, which only the run
``last`` shows. No run checks the new gates' test enables, which the scan
shift through every chain of the final netlist covers.

Release 1.3 spare cells
-----------------------

Release 1.3 changes neither the RTL nor the bench. Its netlists carry the
spare cells, whose inputs are tied low and whose outputs are open, so the
equivalence proof of the placed netlist with the RTL pairs the same
registers and needs no change: it proves the netlist with its 40 spare
flops equal. The scan shift through every chain of the placed and the final
netlist runs the 12,565 functional flops, and the floorplan check and the
views' scan description require every spare flop off the chains with D, SI,
SE and CLK on a tie-low net. A netlist with one spare flop's SE moved to
``scan_en`` fails the scan description, and a DEF with one spare flop's SE
on the scan enable net fails the floorplan check's test case.

``make spare-census`` holds the final DEF to the spare record that the flow
writes: the census by master and cluster, every spare in its place with its
master, inputs on its cluster's tie net, outputs open, and a whole cluster
within 30 um of every placed logic cell. Its test on small layouts fails on
a removed cluster, a resized, moved or flipped spare, an input on a logic
net, an output that drives a cell or a port, a logic cell out of reach, a
spare on a scan chain and a line that it cannot read. ``make spare-faults``
takes the final DEF and fails the check on a copy without one cluster and
on a copy with one spare flop resized to SDFHx2, and both run among
``make signoff``'s own checks.

Release 1.3.1 STATUS bench
--------------------------

Release 1.3.1 adds STATUS, and its bench and RTL are patches on release 1.3
(``eco/tb.patch`` and ``eco/rtl.patch``) that ``make eco-source`` applies to
a copy. The bench was written from the specification and the interface
description. Every run's counter check now reads STATUS too and compares it
with a model of the flags, exact at the idle points where the check runs,
every STATUS read must have bits 31:2 zero and be zero during a core reset,
and the response model expects OKAY for reads and writes of 0x04. The run
``axi`` ends with both resets and then the STATUS cases:

================================ ===================================================================================
part                             cases
================================ ===================================================================================
flags from frames                reset value 0; a decoded frame sets nothing; a failed frame sets FAILED alone, which stays through reads and later frames; a dropped frame sets DROPPED, and its blank frame FAILED
writes                           a write of 0, with ``wstrb[0]`` low, of ones above bit 1 and with no strobes leaves the flags; each flag cleared alone with other strobes and data bits set; every write OKAY, CONFIG unchanged; the address first and the data first
read and clear at one edge       the read returns the flags from before the clear, the next read zero
clear timing                     a one-beat dropped frame replayed about 110 times after a core reset: counter reads place each event on its ``clk`` edge, the core's reset and beat are shifted by one cycle so that events fall on an AXI edge and between two, and the clear is swept over four AXI edges in all three channel orders; an event at the clearing ``clk`` edge stays set, one at the write's own edge is cleared, one at the request's second edge stays set; each flag cleared alone just before an event on an odd ``clk`` edge stays set
core reset                       with both flags set, a read at the reset's entry edge returns 3 and reads inside it return 0 with OKAY, with every other access's response unchanged; a reset entered between two AXI edges; flags set again after it
AXI reset                        the flags keep their values, and a clear accepted at the reset's entry edge still clears
================================ ===================================================================================

``make eco-tests-first`` runs the patched bench on release 1.3's RTL. All 12
runs must fail there on a STATUS read or its response, and they do, each
first with ``read of 0x04: rresp 10, expected 00`` (``axi`` at cycle 52,
``workload`` at cycle 31,120). The clear timing sweep was seen to fail with
the expected clear one ``clk`` edge early, one edge late, and with a read
that sees its own edge's event. On the patched RTL all 12 runs pass in
Verilator and in the four-state simulator, and the four-state check passes.
The frame interval and latency stay release 1.3's.

Sign-off's random mutant draw took no mutant in the STATUS logic (30 of 30
and 19 of 20 caught, mutant 95 the survivor as before), so 17 hand-made
faults of the new RTL were each run through all 12 runs in Verilator. The
first bench caught 15. The two survivors were real gaps: a seen register
that takes only one request bit, or the AND of both, lets a clear of one
flag alone act at both ``clk`` edges and wipe an event of the first, and
every clear of the timing sweep wrote both bits. The sweep now also clears
each flag alone at the AXI edge before its event's odd ``clk`` edge and
expects the flag kept, and both faults fail in ``axi``.

==== ============================================================= =========================
#    fault                                                         caught by
==== ============================================================= =========================
1    clear without the seen term, acting at both ``clk`` edges      ``axi``
2    no seen register, the request taken one cycle late            ``axi``
3    clear at the second ``clk`` edge only                         ``axi``
4    clear request without ``wstrb[0]``                            ``axi``
5    clear request without the STATUS address                      ``reset_axi``
6    clear request without the write taking effect                 ``axi``
7    write data bits 0 and 1 swapped                               ``axi``
8    the two flags' events swapped                                 8 of 12 runs
9    a clear winning over an event at the same edge                ``axi``
10   flags kept through the core reset                             ``axi``, ``reset_core``
11   STATUS read not zero during a core reset                      ``axi``
12   read bits 0 and 1 swapped                                     8 of 12 runs
13   SLVERR still answered to a write of STATUS                    ``axi``
14   STATUS left out of the listed reads                           all 12 runs
15   STATUS address register loaded at every edge                  ``axi``
16   seen register from request bit 0 alone                        ``axi``, after the fix
17   seen register from the AND of both request bits               ``axi``, after the fix
==== ============================================================= =========================

Only ``reset_axi`` catches fault 5, through its writes of ones to other
offsets while FAILED is set. The faults ran in Verilator only, which starts
every flop at zero.

The new logic lies in the spare cells of the final layout, not in a netlist
of its own. ``scripts/spare_eco.py`` compares every register, clock gate and
memory input and every output of the patched netlist with the synthesis of
the patched RTL over 4,096 random patterns, and the fix's ten registers
(the six new ones and the four whose inputs it rewires) under every
assignment of their inputs, up to 2^21. Sign-off then proves the final
netlist equal to that synthesis and to the patched RTL, and runs the bench
on the final netlist.

Release 1.4 rebuild
-------------------

Release 1.4 takes release 1.3.1's patched RTL and bench as they stand: both
patches are folded into ``rtl/`` and ``tb/``, byte for byte the copy that
release 1.3.1's ``make eco-source`` made, and sign-off's lock check holds the
bench to that content. No test changed. The STATUS logic is now synthesized,
so sign-off's equivalence proofs take it in with the rest of the RTL, its
lines count in the coverage, and the bench runs on the final netlist in
sign-off's gate simulation. In run 040 the mutant draws caught 30 of 30 and 19 of 20 (mutant 95 the
survivor as before), coverage was 100% of lines and branches, and the bench
passed on the final netlist.

The checks that release 1.4 adds to ``make signoff`` and ``make test`` are
each seen to fail on a bad input in their own tests:

=========================== ========================================================= ==========================================
check                       what it holds                                             seen to fail on
=========================== ========================================================= ==========================================
``make hold-targets``       the final database's hold buffers: at most 1,100          a census over either bound, a class
                            register to register and 2,306 in all                     that does not exist, a census that cannot
                                                                                      be read (``tests/test_hold_census.py``)
``make spare-census``       12 spare flops and 72 spare gates within 40 um of the     too few flops or gates beside the block,
                            AXI register block, the spares at most 1.5% of the        no cell of the block, a share or a count
                            placed cells and the placed cells under release 1.3.1's   over its limit, unused spares alone
                            52,451, besides release 1.3's rules                       counted after a fix (small layouts)
``make eco-tools-test``     spare mapping, held routing, splicing and the census      a spare outside the fix record connected,
                            with a fix record on a small layout whose clusters are    a fix of the wrong function
                            those that the floorplan places
``views-release-compare``   the views against release 1.3.1's: the same pins, arcs,   a pin removed or turned, an arc or a
                            SDC ports and scan chains, with every value's change      chain missing, a worsened value beyond
                                                                                      ``--tolerance-ps``
=========================== ========================================================= ==========================================

The small-layout test of the ECO tools found ``scripts/spare_eco.py``
refusing a valid fix that rewires an input of a gate of the synthesized
netlist, since it compared every rewired instance exhaustively at a D pin.
Rewired gates are now compared through the registers that they feed.

Release 1.5 changes
-------------------

Release 1.5 changes the RTL in two places, neither visible at a port in any
cycle. ``sym_ready``'s reset mask comes from a select cell of its own on the
core synchronizer's second stage, which is the same signal as before by a
different cell, and each 48-bit slice of the LLR packer's column register
has a clock gate of its own with the column gate's enable. The bench is
held as it is, and sign-off's lock check holds it to release 1.3.1's
content. In run 045, at 1.25 GHz and at 1.1 GHz, the bench passed on the RTL
and on the final netlist, coverage was 100% of lines and branches, the
mutant draws caught 30 of 30 and 19 of 20 (mutant 95 the survivor as
before), the equivalence proofs of the synthesized and final netlists
passed, and sign-off's ``rtl`` check rests 18 of its 39,857 compare points
on 20,000 random cycles (16 in release 1.4).

The checks that release 1.5 adds are each seen to fail on a bad input:

=============================== ======================================================= ==========================================
check                           what it holds                                           seen to fail on
=============================== ======================================================= ==========================================
``make clock-pin-load``         the ``clk`` port's net at SS: one input pin and at      a memory clock buffer moved onto the port's
                                most 5 fF of pins and wire                              net (``make clock-pin-load-fault``, in
                                                                                        ``make signoff``); release 1.4's database
                                                                                        (44.55 fF, four pins)
``views-release-compare``       constraint lines whose numbers alone changed are        a clock moved to another port
                                reported as values, every other difference fails        (``tests/test_compare_releases.py``)
=============================== ======================================================= ==========================================

In run 045 the fault run of the clock pin load check found the planted
buffer by its pin count, while the test expected the capacitance limit: with
the buffer's input moved onto the port's net, the net's extracted wire stays
as it was and the total reads 4.70 fF. The test now accepts either failure
(commit f648f5b), and passed on run 045's database. The ECO stage's check
step and ``scripts/setup_classes.tcl`` report figures and judge nothing.

Demapper lane unit run
----------------------

``make demap-unit`` drives one demapper lane with every one of the 65,536
coordinate pairs and compares its stored copy and its four LLRs with the
model's, which ``python3 -m model demap-table`` writes for the run. The same
run on a copy of that table with one wrong entry must report exactly that
mismatch, which shows that the comparison is made. Each lane's table of
reduced squares has an entry for every value of its 4-bit offset, so no read
of the RTL can return an unknown value, and the equivalence proofs of the
synthesized and placed netlists take no unknown value of the RTL as free.
