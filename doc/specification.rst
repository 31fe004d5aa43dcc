LDPC decoder specification
==========================

``ldpc_decoder`` is one LDPC decoder of an octal 10GBASE-T PHY. It takes
equalized DSQ128 symbols on the west edge, demaps them to channel LLRs,
decodes the (2048,1723) code with layered offset min-sum, recovers the
uncoded bits and sends the 3,259 bits of each frame out on the east edge.
Each port of the PHY deals its frames round-robin to four decoders, so every
decoder receives one frame every 1,280 ns, which is 1,408 cycles of the
1.1 GHz core clock. The block is flat and has 64 check lanes. Its first
synthesis counted 44,369 cells, 0.89 times the 50,000 first planned, so the
planned size is taken as that count and the lanes stay at 64.

The ports, register map and interface timing are in the interface
description. This document gives the function, the data formats and the
micro-architecture that the reference model and the RTL share bit for bit.

Frame
-----

A frame is 512 DSQ128 symbols, sent as 256 input beats of two symbols. Symbol
``s`` carries four coded bits ``c[4s]`` to ``c[4s+3]`` of the 2048-bit
codeword and three uncoded bits ``u[3s]`` to ``u[3s+2]``.

Codeword bit ``n`` lies in block column ``j = n / 64`` at position
``x = n mod 64``. Block column ``j`` therefore holds exactly the coded bits of
symbols ``16j`` to ``16j+15``, which arrive in input beats ``8j`` to ``8j+7``.
Block column ``j`` carries ``k[j]`` information bits in its positions 0 to
``k[j] - 1`` and parity in the positions above them:

================ ========
block column j   k[j]
================ ========
0 to 7           64
8                62
9 to 19          61
20 to 24         57
25               50
26               41
27               34
28, 29           33
30               2
31               0
================ ========

These are 1,723 information bits and 325 parity bits, so a frame carries
1,723 + 1,536 = 3,259 bits. Parity cannot sit in one run at the end of the
codeword, because any two whole block columns of H are linearly dependent.

The output bit stream lists, for ``j`` from 0 to 31, the ``k[j]`` information
bits of block column ``j`` followed by the 48 uncoded bits ``u[48j]`` to
``u[48j+47]``. Bit ``b`` of the stream is bit ``b mod 64`` of output beat
``b / 64``. The frame takes 51 beats, and the last one carries 59 bits in its
low end, with zeros above.

Code
----

Arithmetic is in GF(64) built on the primitive polynomial
``X^6 + X + 1`` with ``alpha = X``. An element is written as the 6-bit
integer of its coefficients in the polynomial basis (``alpha^6`` is 3).

The parity-check matrix H has six layers of 64 checks and 32 block columns of
64 bits. Block ``(i, j)`` is a 64 x 64 permutation: check ``beta`` of layer
``i`` is connected to position ``x = A[j] * beta + B[i][j]`` of block column
``j``. ``A`` and ``B`` come from the (32,2,31) shortened Reed-Solomon code
over GF(64) with six cosets, as in Djurdjevic, Xu, Abdel-Ghaffar and Lin,
"A class of low-density parity-check codes constructed based on Reed-Solomon
codes with two information symbols" (section on the construction). The
location vector of an element has its one at the element's integer, and
checks are numbered the same way. The derivation of ``A`` and ``B``, the
block column order, the information layout ``k[j]`` and the acceptance checks
(column weight 6, row weight 32, no 4-cycle, GF(2) rank 325, and 325
independent parity columns) are given in the code derivation section of the
reference model's documentation.

This derivation of H, with its choice of cosets, the block column order and
the information layout ``k[j]`` are this specification's own. Their
conformance with IEEE 802.3 clause 55 has not been checked, so frames
encoded by another 10GBASE-T PHY are not known to decode.

DSQ128 mapping
--------------

A coordinate is an 8-bit two's complement value ``v``. The 16 ideal levels
are ``v = 16a - 120`` for ``a = 0`` to 15, and a DSQ128 point ``(ax, ay)``
has ``ax + ay`` even. With ``r = ax mod 4``, ``s = ay mod 4``,
``t = ((ax >> 2) + (ay >> 2)) mod 2``, ``i = ax >> 2`` and ``k = ay >> 2``,
the seven bits of the point are:

========== =================================
bit        value
========== =================================
c0         ``r[0]`` (equal to ``s[0]``)
c1         ``r[1]``
c2         ``s[1]``
c3         ``t``
u0, u1     ``i[0]``, ``i[1]``
u2         ``k[1]``
========== =================================

The four coded bits name one of 16 cosets of eight points. Points of one coset
are at least 4 sqrt(2) level steps apart, four times the distance of the
constellation.

This labelling is this specification's own. Its conformance with the DSQ128
labelling of IEEE 802.3 clause 55 has not been checked.

Demapper
--------

Each lane demaps one symbol. For each coordinate and each residue
``m = 0 .. 7`` the nearer of ``a = m`` and ``a = m + 8`` is chosen (``m + 8``
only when ``v > 16m - 56``), and ``d[m] = (v - (16a - 120))^2``. The distance
to coset ``(r, s, t)`` is
``D = min over e in {0, 1} of dx[r + 4e] + dy[s + 4(e xor t)]``. The LLR of
coded bit ``b`` is ``(min of D over cosets with bit b = 1) - (min of D over
cosets with bit b = 0)``, shifted right arithmetically by 5 and saturated to
-31 .. +31. It has one fractional bit, and a positive value favours 0.

The stored copy of a symbol is ``{qy, qx}``, 10 bits, with
``q = (v + 128) >> 3`` for each coordinate.

Recovery
--------

The decoded coded bits of a symbol name its coset ``(r, s, t)``. For each
coordinate and each residue ``m`` the candidate is ``a = m + 8`` when
``q >= 2m + 9`` and ``a = m`` otherwise, with distance ``(2q - 4a - 1)^2``.
The coset point is the candidate pair ``e = 0`` or ``e = 1`` (as in the
demapper) with the smaller sum, ``e = 0`` on a tie, and ``u0, u1, u2`` are
then read from its ``ax`` and ``ay``.

Decoding
--------

Messages are fixed point with one fractional bit. Channel LLRs have 6 bits,
variable-to-check messages ``Q`` 7 bits, check magnitudes 5 bits. Every sum
saturates symmetrically (to -63 .. +63 for 7 bits), magnitudes saturate to
31, and a hard decision is 1 exactly when its value is negative. The offset
``o`` is 0 to 3 LSB and is taken at the start of each frame, with the
iteration ceiling ``N`` and the early-stop enable.

The message memory holds, for each block column, the 64 messages ``Q`` and 64
hard decisions ``h``, in the lane order of the layer that they were last sent
to. Lane ``beta`` of layer ``i`` holds the bit at position
``A[j] * beta + B[i][j]``. A frame is loaded in natural order (position
``x`` in lane ``x``) with ``Q = LLR`` and ``h`` its sign.

A layer update is a *slot* of 32 beats, one for each block column. Slot ``k``
(``k = 0`` to ``6N - 1``) goes from layer ``f`` to layer ``g = k mod 6``,
where ``f = (k - 1) mod 6``, and slot 0 goes from natural order to layer 0.
For block column ``j`` every lane computes:

#. ``R_new`` from the check state of layer ``f`` made by slot ``k - 1``
   (zero in slot 0): magnitude ``max(0, M - o)`` where ``M`` is ``min2`` if
   ``idx = j`` and ``min1`` otherwise, sign ``rowsign xor (Q < 0)``.
#. ``L = sat(Q + R_new)``, and a sign change if ``(L < 0) != h``.
#. The permutation of ``L`` into layer-``g`` lane order by table row ``T``
   (below): ``L'[a * beta xor b] = L[beta]``.
#. ``R_old`` from the check state of layer ``g`` made by slot ``k - 6``
   (zero while ``k < 6``), with the sign of the ``Q'`` that slot ``k - 6``
   wrote to this lane (kept in the sign memory).
#. ``Q' = sat(L' - R_old)``, written back with ``h' = (L' < 0)``.
#. The check update of lane ``beta``: with ``m = min(|Q'|, 31)``, if
   ``m < min1`` then ``min2 = min1``, ``min1 = m``, ``idx = j``, else if
   ``m < min2`` then ``min2 = m``. ``rowsign`` accumulates the XOR of the
   signs of ``Q'`` and ``parity`` the XOR of ``h'``. A slot starts from
   ``min1 = min2 = 31``, ``idx = 0`` and zero signs.

The messages do not depend on the column order within a slot. On a tie for
the minimum, ``idx`` depends on the order, but then ``min1 = min2`` and every
``R`` is the same. At the end of
slot ``k`` the state is kept as the state of layer ``g`` of this frame, and
the slot's checks were satisfied when every lane's ``parity`` is 0.

Iteration ``n`` is slots ``6n`` to ``6n + 5``. After its last slot the window
has passed when every slot of the iteration had all checks satisfied and no
sign change. The stored hard decisions are then the word that was checked.
Decoding stops after iteration ``n`` when the window passed and early stop is
enabled, or when ``n = N - 1``. ``dec_fail`` is the negation of the last
window's result.

The *flush* pass then reads each block column, sends the stored ``h``
(layer-5 order) through table row 7 into natural order and writes it back in
place. The recovery reads these words.

Permutation table
-----------------

Every transition is ``y = a * x xor b``. The table holds 12-bit entries
``{s, b}`` with ``a = alpha^s`` (``s`` from 0 to 62) at address
``{T, j}``:

====== ================================================
row T  transition
====== ================================================
0      natural order to layer 0 (slot 0)
1 .. 5 layer ``T - 1`` to layer ``T``
6      layer 5 to layer 0
7      layer 5 to natural order (flush)
====== ================================================

Rows 1 to 6 always have ``s = 0``, because ``A[j]`` is common to all layers,
so only the load and the flush multiply. An entry holds ``s`` in bits 11:6
and ``b`` in bits 5:0. The table is generated by the reference model as the
localparam ``PERM_TABLE_ROM`` (entry ``{T, j}`` at index ``32T + j``), and the
model also proves that it reproduces H.

Micro-architecture
------------------

Check lanes and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The decoder issues at most one beat a cycle. A beat is one block column of
one slot, and it passes these stages:

===== ============================================================
stage work
===== ============================================================
C0    issue: frame context, column, table entry, message address to the macro pins
C1    message read (the macro registers the address at the end of C0), read register, ``R_new`` magnitude
C2    ``L``, hard decision, sign change
C3    network stage 1 (multiply), sign memory read address
C4    network stage 2 (add), sign word registered
C5    ``R_old`` and ``Q'``
C6    check update (the only one-cycle recurrence), write register
C7    message and sign memory write
===== ============================================================

Each check lane keeps the running state of the current slot, the final
state of the last slot of each of the two decoding frames (the ``R_new``
source) and two prefetched states for ``R_old``, one for the current slot and
one for the next. A slot's state goes to the minima memory after the slot
ends, and the next slot's ``R_old`` state is read from it during the current
slot.

The network is two stages of six 2:1 mux levels on 64 lanes of 7 bits. The
first rotates the 63 nonzero lanes in power order by ``s``, between fixed
wirings from and to polynomial order, and the second swaps lanes by the bits
of ``b``.

Message memory banks
~~~~~~~~~~~~~~~~~~~~

The message memory has two banks by column parity. A beat issued in cycle
``t`` reads at the end of ``t`` and writes at the end of ``t + 7``, so every
beat must have column parity ``t mod 2``. At any edge one bank can be read
and the other written, and the two never meet.

The decoder therefore issues in *pairs*: an even cycle takes an even column
and the next odd cycle an odd one. At every even cycle the issue logic gives
the pair to one of these, in order:

#. Memory operations: a load write or an unload read, one of each parity. An
   operation uses the read slot of its bank (edge at the end of its issue
   cycle), so it never meets a decoder write.
#. The next two beats of the current slot.
#. Nothing.

A slot of a frame may start only when its previous slot's last beat was
issued at least seven cycles before, so a frame that decodes alone leaves a
gap of six cycles between its slots. After the last slot of an iteration the
gap is ten cycles, because the next slot (the next iteration or the flush)
waits for the stop decision, which needs the parity of that slot. Two
decoding frames alternate slots and need no gap.

Frame slots and flow
~~~~~~~~~~~~~~~~~~~~

The message memory holds four frames (loading, two decoding, one done) and
the symbol memory three. Besides them, the first beat of a fifth frame can
wait in the input register for a slot (interface description, Symbol
input). A frame is given a message slot and a symbol slot,
and its place in the output order, when its first beat is accepted. It is
then loaded, waits for one of the two decoding contexts, decodes, is flushed
and waits to be unloaded. Frames are unloaded and sent in the order in which
their first beats were accepted, whatever order their decoding ends in. A
frame that stops early behind an older frame that still decodes keeps its
message and symbol slots until the older frame has been unloaded and its own
turn comes.

Early and late ``sym_last``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose ``sym_last`` comes before its 256th beat is dropped, and the
next beat starts a new frame. A frame whose 256th beat has no ``sym_last`` is
dropped, and later beats are discarded up to and including the next beat with
``sym_last``. Each dropped frame is counted.

A dropped frame keeps its place in the output order. It holds its message and
symbol slots like any other frame, skips decoding when its turn to start
comes, and is unloaded in its turn as a *blank frame*: 51 beats whose data
are all zero, with ``dec_fail`` set on the last. So every run of input beats
that ends with ``sym_last`` gives exactly one output frame, and a receiver
that deals frames to several decoders and collects them in turn stays
aligned. A blank frame counts in FRAMES_OUT and FRAMES_FAILED at the first
``clk`` edge at which ``dec_valid`` is high with its first beat, and adds no
iterations. The reference model applies the same
framing rules to a stream of accepted beats and gives the same frames, blank
ones included, in the same order.

Memories
--------

============ ====================== ========================================
memory       macros                 word layout
============ ====================== ========================================
message      4 x fakeram7_64x256    bank ``j mod 2``, address ``{F, j[4:1]}`` for frame slot ``F``; west macro lanes 0 to 31, east macro lanes 32 to 63; lane ``l`` of a macro in bits ``7l+6 .. 7l`` (``Q``) and ``224 + l`` (``h``)
signs        3 x fakeregfile_128x64 macro ``g >> 1`` for layer ``g``, address ``{context, g[0], j}``, bit ``beta`` the sign of ``Q'`` of lane ``beta``
minima       2 x fakeregfile_128x64 128-bit words across both macros, address ``{context, g, w}`` for ``w = 0`` to 7; lane ``8w + l`` in bits ``16l+15 .. 16l`` as ``{rowsign, idx, min2, min1}``
symbols      1 x fakeram_256x64     address ``80S + w`` for symbol slot ``S``; symbol ``s`` of a frame in bits ``10s+9 .. 10s`` of the 5,120-bit frame record
============ ====================== ========================================

The kit ships no usable simulation model of these macros, so the project has
its own, with a plain overwrite on write and the read word held while the
macro is not enabled. All macro timing rests on abstract, typical-only views,
and figures that depend on it are estimates.

The views ask for 50 ps of hold on every memory input at every corner, which
a register's fast clock-to-output does not give when the memory is clocked
with the registers. Each memory therefore has a clock buffer of its own, fed
from higher in the core clock tree until its inputs meet hold, as long as
their setup still holds at SS. The memories are clocked up to about 100 ps
ahead of the registers' mean, which also gives their read paths more time.

Clocks and resets
-----------------

The core runs on ``clk`` (909 ps, 1.1 GHz). The AXI4-Lite slave runs on
``s_axi_aclk`` (1,818 ps), which is divided from the core clock outside the
block with its rising edges on every second ``clk`` edge. From release 1.5
the block also closes at 1.25 GHz (see Speed grades). The two clocks are
timed together, and no signal between them needs a synchronizer.
Configuration registers live in the AXI domain. A frame takes CONFIG after
its last input beat is accepted and before its first output beat is
offered, so a write that takes effect no later than the edge of a frame's
last input beat applies to that frame. Counters live in the core domain.

From release 1.1 the AXI slave answers a write to any offset but CONFIG, and
a read of an unlisted offset, with SLVERR, as the interface description's
register map states. Two registers of the AXI domain hold the write and the
read response. Each is cleared by the AXI reset and loaded at the edge where
its access takes effect, so the response is known from the first access
after a reset and comes with the same timing as in release 1.0. From release
1.3.1 writes to STATUS and reads of it get OKAY as well.

From release 1.3.1 STATUS holds two sticky flags, DROPPED and FAILED, in
the core domain beside the counters whose events set them. They take the
core's synchronized reset like the counters. A write that clears them is
decided in the AXI domain at the edge where it takes effect, and two AXI
registers (one for each flag) hold the request for the next AXI cycle. The
core clears a flag at the first ``clk`` edge where it sees the request, and
a core register that holds whether a request was seen at the edge before
keeps the second ``clk`` edge of the same request from clearing again. This
is exact because a request never lasts two AXI cycles in a row: a new write
is not accepted until the response of the last has been taken. An event at
the ``clk`` edge where the flag clears, half an AXI cycle after the write,
sets it. The flags cross to the AXI read data like
the counters, and a read during a core reset returns zero. The AXI domain
also registers whether an accepted write address was STATUS's, as it does
for CONFIG, for writes whose data comes later.

The rising edges of ``s_axi_aclk`` may reach the block's pin up to 30 ps
before or after the matching edges of ``clk``. The constraints add these
30 ps to the setup and the hold uncertainty of every path between the two
clocks, in both directions, so the crossings hold within that skew, and chip
integration must keep the skew at the pins within it at every corner.

Each reset pin passes a two-stage ``reset_sync``: two flops of its domain's
clock, without an asynchronous clear, so the reset is synchronized both when
it asserts and when it releases. The domain is in reset from the second
rising edge at which the pin is seen low (the flops' output then falls) to
the second rising edge at which it is seen high. Every other register takes
the synchronized reset synchronously, and the synchronized reset also forces
the domain's port handshakes low. A signal that leaves the block or crosses
to the other domain therefore changes only just after a rising edge of its
own clock, also when a reset asserts, and every path from the synchronized
reset is timed like any other register path. A reset must last at least
three cycles of its clock, with the clock running. In test mode the
synchronizer output is bypassed from the pin.

A reset of the core alone empties the decoder. Every frame that the block
holds is lost, up to four: the one loading, the two decoding and the one
that waits or is being sent, whose output then stops without ``dec_last``,
and the first beat of a fifth that waits for a slot.
No blank frame stands in for them. ``sym_ready`` and ``dec_valid`` are low
during the reset, the counters return to zero and the configuration
registers keep their values. The block then accepts the next beat as the
first beat of a frame. If that beat is not the first of a sender's frame,
the partial frame ends early and is dropped, and a blank frame stands in for
it. A sender that deals frames to several decoders must restart its dealing
and its collecting order after a core reset of any of them, for instance by
resetting the port's decoders together.

A reset of the AXI domain alone returns the configuration registers to their
reset values and drops an access in progress. Decoding goes on, and a frame
whose last input beat is accepted after the reset uses the reset values.

Speed grades
------------

From release 1.5 one layout serves two grades. The base grade runs ``clk``
at 909 ps, as above. The fast grade runs it at 800 ps (1.25 GHz) with
``s_axi_aclk`` at 1,600 ps, still divided by two. The block behaves the
same cycle for cycle at either clock. Offered back to back, frames are taken
one every 1,312 cycles, so decoding keeps up with a port (a frame every
1,280 ns, 1,408 cycles at 1.1 GHz and 1,600 at 1.25 GHz) with 6.8% of the
time to spare at 1.1 GHz and 18% at 1.25 GHz. Both grades are timed at SS
(0.63 V, 100 C) for setup and at FF for hold, with 27 ps of setup and 8 ps
of hold uncertainty and 5% derates early and late, 10% on the memories,
which have a typical view only.

The port budgets are times, not shares of the period, since the wires
outside the block do not get faster with the clock:

=================== ========== ============================ ===========================
ports               outside    inside at 909 ps             inside at 800 ps
=================== ========== ============================ ===========================
``sym_*``           590 ps     292 ps (35%)                 183 ps (23%)
``dec_*``           410 ps     472 ps (52%)                 363 ps (45%)
``s_axi_*``         910 ps     881 ps of 1,818 ps (48%)     663 ps of 1,600 ps (41%)
other ports         half       half, less 27 ps             half, less 27 ps
=================== ========== ============================ ===========================

The inside figures take the setup uncertainty off. The symbol inputs are the
tightest. Their 183 ps at 800 ps must hold the input buffer, the hold delay
that the same input needs at FF and the capture register's setup, and they
count from the mean clock arrival at the registers, so a register that is
clocked after the mean gains setup time at SS and loses it again as hold
delay at FF. A delay cell costs about twice its FF delay at SS, so the symbol data
register hangs on an ungated leaf, with the registers' mean (see Clock
gating and scan).

The memories give their read data 218 ps after the clock at SS, 240 ps with
the 10% derate, which leaves 560 ps at 800 ps for the read paths. The
memories are clocked ahead of the registers (see Memories), which adds to
that. The check lanes' one-cycle recurrence (stage C6, the check update)
has the whole period for its comparison of the new magnitude with the
running minima and the write of the new state. Each reset pin must reach the
first flop of its synchronizer within one period of its own clock (800 or
1,600 ps in the fast grade), and the paths between the two clocks keep the
30 ps pin skew in both grades.

Clock gating and scan
---------------------

Register groups with an enable and eight or more bits are gated with the
``clock_gate`` wrapper, whose test enable is ``test_mode`` or ``scan_en``.
A gated group with a reset has the synchronized reset in its gate's enable.

From release 1.2, stages that carry data in only some cycles are gated by
the valid bit of the data that they take:

========================== ============================================ ==========================
group                      clocked at the end of a cycle with           bits
========================== ============================================ ==========================
symbol data register       ``sym_valid`` high and the input ready       32
(a select from release     register (behind ``sym_ready``) set
1.5)
demapper lanes and tags    a beat in the demapper's input or one of     2 x 288 and 12
                           its first two stages
recovery group stage       a group extracted from the head column       60
recovery candidate stage   a group in the group stage                   84
lane stage C1 to C6        a beat in that stage (C1 also an unload      see below
                           read)
========================== ============================================ ==========================

In release 1.1 the symbol data register loaded whenever the input ready
register was set, the demapper and recovery stages loaded at every edge,
and the stages C1 to C6 shared one gate that was open while any of them
held a beat or an unload read. Each of the stages C1 to C6 now has a clock
gate of its own:

===== ================================================================ =====
stage registers                                                         bits
===== ================================================================ =====
C1    message read register, ``R_new`` magnitude and row sign           896
C2    ``L``, sign change, table entry                                   524
C3    network product and addend                                        454
C4    permuted column, ``R_old`` magnitude and row sign, sign word      896
C5    ``Q'`` and decision                                               512
C6    message and sign write registers                                  576
===== ================================================================ =====

The symbol data pins may carry anything between beats, and the register
took them whenever it was ready, so that the demapper's logic switched on
data that no stage kept. Each of these groups holds its last value while its
gate is closed, and every stage's output is used only in the cycle after
the one in which its valid bit was set, so the decoded output is the same
as before. While the core is in reset the input ready register is set, so
the symbol data register can still take the pins, but no beat is processed
until the reset ends.

From release 1.5 the symbol data register is not gated. It takes the pins
through a select when ``sym_valid`` is high and the input ready register is
set, and holds its value otherwise, so the demapper sees the same data as
with a gate. At 800 ps a gate did not fit the symbol budget: its enable
needs about 70 ps of setup before the gate's clock edge, and the registers
behind a gate are clocked a gate's delay after the registers' mean, which
the pins' hold delay at FF has to pay for at SS.

Every flop except those of the reset synchronizers is replaced by a scan flop
after the floorplan and stitched into one of 16 chains by location. Once the
clock trees are built, the chains are reordered so that neighbouring flops
of a chain share a clock leaf buffer wherever they can. A link between two
leaves needs delay cells to hold against the skew between them, and one
within a leaf seldom does.

While ``test_mode`` or ``scan_en`` is high, every clock gate is open, so
every gated register loads at each edge of its clock whatever its enable. At
each such ``clk`` edge FRAMES_OUT, FRAMES_FAILED and FRAMES_DROPPED count one
and ITERATIONS adds a stored frame's count. The output register and its
spare take the data behind them even while ``dec_ready`` is low, and every
group of the uncoded-bit buffers takes the bits that the recovery forms in
that cycle. The frames that the block holds are therefore not kept, and the
core must be reset after both pins fall before frames are sent again.
In the AXI domain the write data and read data registers are gated, so an
access in progress can write or return other data. CONFIG has no clock gate
and keeps its value.
