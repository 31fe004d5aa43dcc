Interface
=========

The block has three interfaces. Symbols enter on the west edge and decoded
frames leave on the east edge, both on the core clock ``clk``. The AXI4-Lite
control slave on the south edge runs on ``s_axi_aclk``. Frame formats and
bit orders are in the specification.

Ports
-----

================== ===== ====== ========== ==========================================================
port               dir   width  clock      function
================== ===== ====== ========== ==========================================================
``clk``            in    1                 core clock, 909 ps
``rst_n``          in    1      async      core reset, active low
``sym_data``       in    32     clk        two symbols, symbol ``2b`` in bits 15:0 (x in 7:0, y in 15:8), symbol ``2b+1`` in bits 31:16
``sym_valid``      in    1      clk        beat offered
``sym_last``       in    1      clk        marks the 256th beat of a frame
``sym_ready``      out   1      clk        beat accepted when high with ``sym_valid``
``dec_data``       out   64     clk        output beat, stream bit ``64w + i`` in bit ``i``
``dec_valid``      out   1      clk        beat offered
``dec_last``       out   1      clk        marks the 51st beat of a frame
``dec_fail``       out   1      clk        with ``dec_last``: the frame was not seen to satisfy every check
``dec_ready``      in    1      clk        beat taken when high with ``dec_valid``
``s_axi_aclk``     in    1                 AXI clock, 1,818 ps, rising edges on every second ``clk`` rising edge, within 30 ps of it
``s_axi_aresetn``  in    1      async      AXI reset, active low
``s_axi_aw*``      both         s_axi_aclk ``awaddr[7:0]``, ``awvalid``, ``awready``
``s_axi_w*``       both         s_axi_aclk ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``
``s_axi_b*``       both         s_axi_aclk ``bresp[1:0]`` (OKAY or, from release 1.1, SLVERR), ``bvalid``, ``bready``
``s_axi_ar*``      both         s_axi_aclk ``araddr[7:0]``, ``arvalid``, ``arready``
``s_axi_r*``       both         s_axi_aclk ``rdata[31:0]``, ``rresp[1:0]`` (OKAY or, from release 1.1, SLVERR), ``rvalid``, ``rready``
``scan_en``        in    1                 scan shift enable, opens every clock gate, 0 in functional mode
``test_mode``      in    1                 test mode, bypasses the reset synchronizers and opens every clock gate, 0 in functional mode
``scan_in``        in    16                scan chain inputs
``scan_out``       out   16                scan chain outputs
================== ===== ====== ========== ==========================================================

Symbol input
------------

A beat is transferred at a rising edge of ``clk`` where ``sym_valid`` and
``sym_ready`` are both high. ``sym_data`` and ``sym_last`` are sampled with
it. ``sym_ready`` is a registered output. It is low while the core is in
reset, and it falls when no message slot or symbol slot is free for a new
frame or when the demapper is still busy with earlier beats. The beat right
after one with an early ``sym_last``, or with the ``sym_last`` that ends a
discard, can be accepted while no slot is free. It then waits in the block,
with ``sym_ready`` low, until a slot frees. The sender may hold
``sym_valid`` low between any two beats. The sender may also lower
``sym_valid`` before its beat is taken.

A frame is 256 beats, the last with ``sym_last``. A frame with ``sym_last``
on an earlier beat is dropped, and the following beat starts a new frame. A
frame whose 256th beat lacks ``sym_last`` is dropped, and the beats that
follow are discarded up to and including the next one with ``sym_last``.
Each dropped frame adds one to ``FRAMES_DROPPED``, and a blank frame takes
its place at the output (below), so each run of accepted beats that ends
with ``sym_last`` gives one output frame.

Decoded output
--------------

A beat is taken at a rising edge of ``clk`` where ``dec_valid`` and
``dec_ready`` are both high. While ``dec_valid`` is high and ``dec_ready``
low, ``dec_data``, ``dec_last`` and ``dec_fail`` hold. ``dec_valid`` is low
while the core is in reset. ``dec_valid`` can be low between the beats of a
frame. Frames leave in the order in which their first
input beats were accepted, 51 beats each, also when a later frame stops
early and ends its decoding first, and the decoder stalls once its memories
are full while the output is held. ``dec_fail`` is valid only with
``dec_last``.

A dropped frame leaves in its turn as a blank frame: 51 beats of zero data,
with ``dec_last`` on the 51st and ``dec_fail`` set with it.

Throughput and latency
----------------------

At six iterations without early stop and without backpressure, the block
takes one frame every 1,408 cycles, and the last output beat of a frame
leaves at most 2,750 cycles after its first input beat was accepted, for
frames whose first beats are offered 1,408 cycles apart. Early stop
shortens both. Offered back to back at six iterations, frames are taken one
every 1,312 cycles.

Register map
------------

Offsets are byte addresses, and an access matches a register only when all
eight address bits equal its offset. Every access is 32 bits wide. A write
to CONFIG, a write to STATUS and a read of a listed offset get an OKAY
response (``2'b00``). Before release 1.3.1, offset 0x04 was unlisted and
answered SLVERR.

From release 1.1, a write to any other offset, the read-only counters
included, gets a SLVERR response (``2'b10``) on ``s_axi_bresp`` and changes
nothing. A read of an unlisted offset gets SLVERR on ``s_axi_rresp`` with
``s_axi_rdata`` zero. The chip's register fabric can then report an access
to a wrong address as a bus fault. In release 1.0 every access gets OKAY,
reads of unlisted offsets return zero, and writes to them and to read-only
registers are ignored.

====== ================ ====== ============ ====================================================
offset name             access reset        fields
====== ================ ====== ============ ====================================================
0x00   CONFIG           RW     0x0001_0601  bits 1:0 OFFSET (offset in LSB of 0.5), bits 11:8 MAX_ITER (iteration ceiling, 0 acts as 1), bit 16 EARLY_STOP
0x04   STATUS           RW1C   0 (core)     bit 0 DROPPED (a frame was dropped), bit 1 FAILED (a frame was sent failed), from release 1.3.1
0x10   FRAMES_OUT       RO     0            frames sent
0x14   FRAMES_FAILED    RO     0            frames sent with ``dec_fail``
0x18   FRAMES_DROPPED   RO     0            frames dropped at the input
0x1C   ITERATIONS       RO     0            iterations run by the frames sent
====== ================ ====== ============ ====================================================

Other bits of CONFIG and STATUS read as zero. ``wstrb`` selects the bytes of CONFIG that
a write changes. The counters wrap at 2^32. A frame takes CONFIG after its
last input beat is accepted and before its first output beat is offered, so
a write that takes effect no later than the edge of a frame's last input
beat applies to that frame.

A frame counts in FRAMES_OUT, FRAMES_FAILED and ITERATIONS at the first
``clk`` edge at which ``dec_valid`` is high with its first beat. A blank
frame counts in FRAMES_OUT and FRAMES_FAILED and adds nothing to
ITERATIONS. FRAMES_DROPPED counts a dropped frame at most eight cycles after
the beat that decides the drop is accepted (the beat with the early
``sym_last``, or the 256th beat without one), or, for a beat that waited for
a slot, at most eight cycles after ``sym_ready`` is next high.

STATUS
------

STATUS gives, in one read, whether any frame was dropped or failed since its
flags were last cleared, so you need not difference the counters. DROPPED is
set at each ``clk`` edge where FRAMES_DROPPED counts one in functional mode,
and FAILED at each edge where FRAMES_FAILED counts one, a blank frame
included. These are the flags' events. A flag stays set until a write to
STATUS with ``wstrb[0]`` high and a 1 in its bit clears it. A 0 in the bit,
or ``wstrb[0]`` low, leaves it as it is, and the other bits and strobes are
ignored.

The flags live in the core domain. A clearing write takes effect at the edge
where the second of its address and data is accepted, and the flags clear at
the next ``clk`` edge, half an ``s_axi_aclk`` period later. An event at that
``clk`` edge or after it leaves its flag set, and an event at the write's own
edge or before it is cleared. A write clears a flag at one ``clk`` edge only,
so an event at the next edge stays set.

A read returns the flags from just before the edge where its address is
accepted, so an event at that edge is not in the read. A read accepted at the
same edge as a clearing write therefore returns the flags from before the
clear, and a read accepted at the next ``s_axi_aclk`` edge returns them after
it, with any event of the ``clk`` edge between. To clear exactly the flags
that you have seen, write back the value that you read after the read's
response. A clearing write that takes effect at the edge of a read also
clears an event of that edge, which the read did not show.

Both flags clear with the core reset, as the counters do. A clearing write
during a core reset has no effect. A clearing write accepted before the AXI
domain entered reset still clears. While ``test_mode`` is high the flags can
take any value, so clear them with a core reset afterwards. The registers
that carry a clear request from the AXI domain have no reset of their own
and are cleared by the first AXI clock edge in reset, so at power-up reset
the AXI domain no later than the core.

AXI4-Lite transfers
-------------------

The write address and write data channels are independent. Each is accepted
when its ready is high, in either order or together, and the write takes
effect at the edge where the second of them is accepted. The response
follows one cycle later. A new write address or data beat is not accepted
until the response has been taken.

A read address is accepted when ``arready`` is high, and the data follows one
cycle later. A new read address is not accepted until the data has been
taken.

``s_axi_bresp`` is valid with ``s_axi_bvalid`` and ``s_axi_rresp`` with
``s_axi_rvalid``. Each response is decided by the address of its own access,
at the edge where the write takes effect or where the read address is
accepted, so responses change neither the order of the channels nor their
timing (release 1.1). An erroneous write and a read of CONFIG at the same
edge leave CONFIG unchanged, and the read gets OKAY.

When a read and a write of CONFIG take effect at the same edge, the read
returns the value from before the write. Reads of a counter return its value
at the edge where the read address is accepted.

Resets
------

Both reset pins are asynchronous inputs, and the block synchronizes each to
its clock in both directions. A domain enters reset just after the second
rising edge of its clock at which its pin is seen low, and leaves it just
after the second rising edge at which the pin is seen high again. A pin that
changes within the set-up window of an edge may be seen at that edge or at
the next one. No output changes between clock edges, also when a reset
asserts. A reset must last at least three cycles of its clock with the clock
running. During a core reset ``sym_ready`` and ``dec_valid`` are low. During
an AXI reset ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A transfer completed at an
edge before the domain entered reset counts as completed: an input beat or
an AXI request taken there is then lost with the reset, and an output beat
taken there has been delivered.

================== ================================================================================
reset              effect
================== ================================================================================
core alone         every frame held is lost (up to four, and the first beat of a fifth that waits for a slot), and a frame being sent stops without ``dec_last``; counters and STATUS clear, CONFIG keeps its value; the first beat accepted after the release starts a frame. The sender must restart its dealing and collecting order
AXI alone          CONFIG returns to its reset value and an access in progress is dropped; decoding goes on, and STATUS and the counters keep their values. From release 1.1 the first access after the release gets the response of its own address
================== ================================================================================

Reads of the counters and of STATUS during a core reset return zero with OKAY, and a core
reset changes no response. Every port accepts a transfer in the first cycle
after its reset ends.

Test mode
---------

Hold ``test_mode`` and ``scan_en`` low in functional mode. While
``test_mode`` is high, each reset follows its pin without the synchronizer,
and every clock gate is open, so every gated register loads at each edge of
its clock whatever its enable. For each ``clk`` edge with ``test_mode``
high, FRAMES_OUT, FRAMES_FAILED and FRAMES_DROPPED count one and ITERATIONS
adds the count of a stored frame. ``dec_data``, ``dec_last`` and
``dec_fail`` can change while ``dec_valid`` is high and ``dec_ready`` low,
and the rest of the frame being sent no longer matches its decoding. An AXI
access in progress can write or return other data, and CONFIG keeps its
value. After ``test_mode`` falls, reset both domains with ``rst_n`` and
``s_axi_aresetn`` before you send frames or access registers again, since a
scan shift can leave the AXI slave holding half of a write.

Clock skew at the pins
----------------------

The rising edges of ``s_axi_aclk`` may reach the block's pin up to 30 ps
before or after the matching rising edges of ``clk``, at every corner. The
block's constraints add this skew to the setup and hold uncertainty of every
path between the two clocks, in both directions. A chip that cannot keep the
skew within 30 ps at the pins must not use the block as it is.
