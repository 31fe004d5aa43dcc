Design review
=============

The plan was reviewed twice, from the requirements and the plan alone, by
working concrete cases through it: once before design work (findings 1 to
8) and once after the first full layout pass (findings 9 to 13). Each fault
below was shown with a failing case and led to a change of the plan or the
specification. The last column names the test, run or check that covers it,
and the verification document gives each run's result.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The flush formed ``Q + R_new`` of layer 5 after the last checked slot.
       A frame that passed every check with no sign change in its window could
       still flip two bits of one layer-5 row in the flush (``L = +1``,
       ``R_old = +6``, ``Q = -5`` on one bit, ``Q = +2`` on another, offset 1),
       so the word sent failed 10 checks with ``dec_fail`` clear.
     - high
     - The flush sends the stored hard decisions, which are the word the stop
       rule checked, through the layer-5-to-natural permutation.
       ``dec_fail`` is clear only when that word passed the window.
     - The model's directed case and the bench run ``directed1``. Every frame
       of every run is compared with the model, and the model checks all 384
       checks of every word that it sends with ``dec_fail`` clear.
   * - 2
     - A clock-gated register group with a synchronous reset never saw its
       reset while its enable was low (the input beat counter's gate is closed
       while ``sym_ready`` is low), so it left reset unknown.
     - high
     - Every gate of a group with a reset has the synchronized reset in its
       enable.
     - The four-state run from an unknown start, in which no control output
       may be unknown after reset. Gate-level runs from random starts.
   * - 3
     - The five check state macros could not stand in a row with their pins
       toward the lanes, because all their pins are on one vertical M4 edge,
       the placer refuses a 90-degree turn and abutted macros bury four pin
       edges.
     - high
     - Two facing pairs and one single macro in R0 and MY, each pin edge on a
       channel of about 10 um that opens toward the lanes.
     - The floorplan check (macro orientation, pin sides, channel width) in
       CI, and the placement picture.
   * - 4
     - The kit's model of the 256x64 symbol macro ORs each write into the old
       word, so the fourth frame, which reuses a symbol slot, read back a mix
       of two frames.
     - medium
     - The project has its own model of all three macros, with a plain
       overwrite.
     - The bench run ``slots``, with more than eight frames, so every
       symbol and message slot is reused.
   * - 5
     - Reset assertion passed through two clocked stages, so ``rvalid``,
       ``bvalid`` and ``sym_ready`` stayed live for up to three edges with the
       reset pin low, and a domain whose clock stops in reset was never reset.
     - medium
     - A reset lasts at least three cycles of its clock with the clock
       running, and the synchronized reset forces the port handshakes low.
       The first fix, synchronizers that assert at once, was replaced after
       finding 10: the handshakes now fall two edges after the pin, as the
       interface description states.
     - The bench runs ``reset_core`` and ``reset_axi``, which check the
       handshakes during the reset and an access in the first cycle after it.
   * - 6
     - With no frame marker, a core reset in mid-frame made the block take
       the sender's next beat as beat 0, so every later frame was misaligned.
     - medium
     - ``sym_last`` marks the 256th beat. A frame with an early or late
       ``sym_last`` is dropped and counted, and the block realigns on the next
       boundary.
     - The bench runs ``reset_core`` and ``last``.
   * - 7
     - The stored check state had no row sign, so the sign of ``R_old`` could
       not be formed from one column's stored sign.
     - low
     - The minima memory stores 16 bits a lane: ``min1``, ``min2``, ``idx``
       and the row sign.
     - Bit-exact comparison with the model over frames of several iterations
       (every bench run).
   * - 8
     - A 32-lane build is not a parameter change, because the affine
       permutations mix the two halves of a column.
     - low
     - 64 lanes. A 32-lane schedule is planned only if the first cell count
       is more than 1.5 times the estimate.
     - The cell count of the first synthesis, in the runs record.
   * - 9
     - The plan did not place the 1,723 information bits in the codeword. Any
       two whole block columns of H sum to a codeword (each check has one bit
       in each block), so a word of ones in block columns 30 and 31 is a
       codeword whose first 1,723 bits are zero. Sending the first (or last)
       1,723 codeword bits would map two messages to one output.
     - high
     - The specification gives each block column's information count
       ``k[j]``, chosen so that the 325 remaining columns of H are linearly
       independent, and the output order of information and uncoded bits.
       This was in place before the review.
     - The model's acceptance checks (parity columns of rank 325, which fail
       on the first 1,723 positions as information), its test of the
       two-column codeword, the round trip from message to message, and the
       bench's check of the transmitted information bits in every frame sent
       with ``dec_fail`` clear.
   * - 10
     - Reset assertion reached running logic asynchronously. With ``rst_n``
       falling just before a ``clk`` edge, ``dec_valid`` fell inside the
       downstream block's setup window, and inside the block a CONFIG
       register could take some bits of its reset value and not others at
       the edge where the core sampled it. Neither the timing analysis nor a
       zero-delay simulation shows it.
     - high
     - Both reset pins pass two plain flops of their clock, so assertion and
       release are synchronized. The handshake gating and every register's
       reset come from the second flop and are timed like any register path.
     - The bench check that no output changes away from a rising edge of its
       clock, seen to fail with the old synchronizer. Sign-off timing of
       every path from the synchronizer outputs.
   * - 11
     - Early stopping let a later frame leave before an earlier one. Two
       frames decoding side by side, the older one noisy and the newer one
       clean, would end in the wrong order, and nothing in the output tells
       frames apart. The planned workload decodes frames one at a time with
       early stop off, so it never sees this.
     - high
     - Frames leave in the order in which their first beats were accepted. A
       frame that ends first keeps its slots until the older frame has been
       sent. The RTL queued frames in order before the review.
     - The bench run ``order``: noisy and clean frames back to back with
       early stop on, in which later frames finish decoding first.
   * - 12
     - The skew between the two clock pins had no budget. Both clocks are
       created with ideal coincident edges and hold was closed with 8 ps of
       uncertainty, so a chip that delivers ``s_axi_aclk`` 40 ps after
       ``clk`` breaks hold on the paths from the core to the AXI registers,
       which the block's Liberty view does not show.
     - medium
     - The interface allows 30 ps of skew at the pins in either direction.
       The constraints add it to the setup and hold uncertainty of every path
       between the clocks in both directions, and the integration notes
       require the chip to keep it.
     - Sign-off timing in both modes with the added uncertainty.
   * - 13
     - A dropped frame left no output, so a port that deals frames to four
       decoders and collects them in turn was one frame off from then on. A
       core reset lost up to four frames, not the one that the plan promised.
     - medium
     - A dropped frame keeps its place and leaves as a blank frame: 51 zero
       beats with ``dec_fail``. The specification states that a core reset
       loses every frame held and that the port must restart its dealing and
       collecting order.
     - The bench runs ``last`` (blank frames in order, and the counters) and
       ``reset_core`` (no frame from before a reset comes out).

Release 1.2 clock gating
------------------------

Release 1.2 gates the symbol data register, the demapper, the recovery's
group and candidate stages and each lane stage C1 to C6 by the valid bit of
the data that they take (specification, section Clock gating and scan).
This change of the clock architecture was reviewed once more, from the
requirements, the specification and the RTL change alone, by working each
gated register's consumers through cycle by cycle, including unload reads,
the flush pass, a first beat that waits for its slots, dropped frames and
both resets. No serious fault was found. The review's hand-made faults of
the new enables (the unload read left out of gate C1, the demapper gate
without its second stage, the candidate gate on the group stage's enable,
gates C2, C4 and C6 on the wrong stage, and the data gate on ``sym_valid``
alone) each failed the bench: all twelve runs for the first six, and the
run ``last`` for the data gate, which covers the first beat that waits for
its slots.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The specification said that the symbol data register loads while
       ``sym_ready`` is high. It loads on the input ready register, which
       is also set during a core reset, when ``sym_ready`` is low. Nothing
       reads the value then, because no beat is processed in reset.
     - low
     - The specification names the ready register and states the reset case.
     - The bench run ``reset_core`` (a beat taken in the first cycle after a
       core reset).
   * - 15
     - The specification's account of release 1.1 left out that the shared
       lane gate also opened for an unload read, and that the symbol data
       register loaded only while ready.
     - low
     - The text was corrected.
     - Documentation.
   * - 16
     - ``sym_valid`` now reaches a clock gate's enable, which takes its clock
       ahead of the registers and needs more setup than a flop, and the
       documents did not say so.
     - low
     - The specification and the integration notes state it. The path is
       held to the symbol input budget of 590 ps.
     - Sign-off slack at SS, and the hand-off views' setup arc of
       ``sym_valid``.
   * - 17
     - The input gate now clocks only ``input_valid`` and ``input_last``, two
       bits, where the other gates clock eight or more.
     - none
     - None. It costs one gate and keeps both registers' load condition as
       it was.
     - None needed.


Release 1.3.1 STATUS register
-----------------------------

Release 1.3.1 adds STATUS, two sticky flags in the core domain that the AXI
slave reads and clears, as a metal-only change on release 1.3's spare
cells (interface, section STATUS). The change was reviewed from the
specification, the interface description and the planned logic before the
RTL, by working the edges cycle by cycle: an event at the clear's edge and
the edges around it, back-to-back writes, address and data in either
order, a read and a clear at the same edge, byte strobes, both resets
around a pending request, scan shift and power-up. The planned logic held
in every such case on a small four-state bench of its own. The faults found
are those of the spare-cell implementation and of the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Hold from the AXI clear request registers into the ``clk`` register
       that marks a request as seen. With the request registers early in the
       ``s_axi_aclk`` tree and one NAND2 between, the path was estimated at
       -24 ps against the 38 ps hold uncertainty between the clocks. A miss
       lets the seen register take the request at the write's own edge, so no
       write ever clears.
     - high
     - Two spare buffers delay the path. The new AXI registers hang on a
       spare buffer of their own, fed from ahead of the tree's leaves.
     - The ECO stage's path report and sign-off hold at FF (run 034), the
       bench run ``axi`` (clear timing sweep) on the final netlist in
       sign-off's gate simulation.
   * - 19
     - Hold from the flags into ``s_axi_rdata[1:0]``. The new gate sat after
       the three hold buffers of the read data, which the counters' paths
       need, for an estimated -13 ps. A miss lets a read see the event of its
       own edge.
     - medium
     - The flags join the read data ahead of its hold buffers.
     - The ECO stage's path report and sign-off hold at FF (run 034).
   * - 20
     - The scan description step stopped on any spare flop on a chain, so
       release 1.3.1's views could not be written. The floorplan check failed
       the same way.
     - medium
     - Both scripts take the fix record, and its spare flops count as
       functional flops. Without the record both still fail.
     - ``make eco-views`` and ``make eco-check-floorplan`` (run 034).
   * - 21
     - The integration notes kept new registers off the scan chains and gave
       release 1.3's chain lengths. Leaving the new flops off the chains
       would feed unknown values into the captures of the response and read
       data registers.
     - medium
     - The new flops join chains 10, 11, 13 and 15 by rewiring in metal; the
       notes give release 1.3.1's chains and polarities.
     - ``make eco-scan-shift`` through all 16 chains.
   * - 22
     - A clearing write that takes effect at the edge of a read also clears an
       event of that edge, which the read did not show.
     - low
     - None in the logic. The interface description says so and tells you to
       clear after the read's response.
     - Documentation.
   * - 23
     - The clear request registers have no reset, so a flag set before the
       AXI domain was ever reset can become unknown.
     - low
     - The interface description asks for the AXI reset no later than the
       core's at power-up.
     - Documentation.
   * - 24
     - A scan shift can leave the AXI slave holding half of a write, which the
       next write would complete with the held address.
     - low
     - After test mode, both domains must be reset (interface, section Test
       mode).
     - Documentation.
   * - 25
     - The documents could be read two ways on the clearing edge, on what a
       read returns at its own edge, and on whether each write clears both
       flags.
     - low
     - The wording was fixed before the bench was written.
     - The bench's clear timing sweep, which was seen to fail with the clear
       one edge early, one edge late, and with a read that sees its own
       edge's event.


Release 1.4 implementation plan
-------------------------------

Release 1.4 is release 1.3.1's function, built again from the RTL, in the
same outline with the same pins and port budgets. Every layer is new. The
plan was reviewed from the requirements, release 1.3.1's run records, the
flow and a first draft of this section before the first attempt. The
review's findings (26 to 35 below) changed the plan, and this section is
the plan as changed. Finding 36 came from release 1.4's own view
comparison.

Function and drop-in
~~~~~~~~~~~~~~~~~~~~

The RTL and bench are release 1.3.1's patched sources, so the STATUS
register is synthesized like the rest: its flops hang on leaves of the clock
trees, its reset comes from the core domain's synchronizer and its flops
join the scan chains at stitching. The floorplan, macro places, pin places
(``flow/pins.tcl``) and both SDC files' budgets stay as they are. The
abstract is compared pin for pin with release 1.3.1's, and the hand-off
views are written again and compared with the block's own timing and with
release 1.3.1's views, arc by arc.

Clock estimate
~~~~~~~~~~~~~~

Release 1.3.1's database, rebuilt from its commit, was timed at each stage
by ``scripts/clock_arrivals.tcl``, one corner a session. Against sign-off's
extraction of the routed block, the registers' clock arrives later in the
flow's own timing at both earlier stages, and by different amounts from
branch to branch:

======================================= ================ ================
registers' clock arrival at FF, against  the tree stage   global route
sign-off's extraction (ps)               (estimate)       (routes)
======================================= ================ ================
5% to 95%                                +7.5 to +15.2    +15.1 to +29.5
least to most                            +6.3 to +20.2    +4.3 to +33.0
======================================= ================ ================

The trunk nets' parasitics show why. Global route prices
``clknet_1_0__f_clk`` at 71.4 fF and 9.05 kOhm, where the extraction finds
60.3 fF and 7.03 kOhm, and the placement estimate prices clock wires on M5.
Neither uses the extraction rules that sign-off extracts with. The router
can make its estimates foretell extraction from those rules. With them read,
the same three databases give arrivals within -2.2 to +1.0 ps (5% to 95%)
of sign-off's at the tree stage and -2.6 to +1.2 ps at global route.

So every stage reads the extraction rules (``tools/parasitics.tcl``), and
the tree stage no longer prices its clock wires on M5. Global route then
repairs only what the routed block will miss, which is the cause of the
register-to-register hold buffers that global route added (1,547 in run
031). The LLR packer's row-to-column buffers belong to that class.

Hold repair order
~~~~~~~~~~~~~~~~~

The order stays: the clock tree stage repairs setup and hold, global route
repairs again on its routes, and the ECO stage repairs what sign-off's
parasitics of the routed design leave. Release 1.3's ECO stage added 1,320
hold buffers because its 14 ps hold margin covered every endpoint, where
only port paths need more than the 10 ps goal. The ECO stage now repairs
hold to 11 ps, and port paths 3 ps more, by a guard on their early budgets
that only the ECO stage sets. The margins of the tree stage and global route
(15 ps) and the memories' routing allowance (20 ps) were sized for the old
estimate. They are set again from the change of hold slack from global route
to sign-off that the first attempt measures.

Setup
~~~~~

The worst setup path of releases 1.2 to 1.3.1 is an input port path into
the symbol data register, whose slack follows its leaf's arrival against
the mean arrival that the budgets count from. The setup margins aim at the
40 ps goal: 45 ps for the tree stage and global route, whose timing has read
up to 5 ps over sign-off's on some endpoints, and 41 ps for the ECO stage.
The memories' clock moves stop at the same setup floor.

Spares near the AXI block
~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI register block is a strip of 34 by 7 um along the south edge, and
release 1.3's pattern puts 5 flops and 65 gates within 40 um of it. A
cluster holds one flop, 13 gates and two ties, and every other one a clock
gate, so the block needs twelve clusters within reach. With the pattern
kept, they cost some 116 cells against a budget of about 100 at 1.5% of the
placed cells, and the budget shrinks with every hold buffer saved. So the
clusters go where the logic cells are: twelve beside the block first, then
each next one where it brings the most logic cells within the 29 um reach
target, the cells left out get clusters of their own, and clusters that the
others make needless are dropped. The share is judged on the final
database. A spare flop beside the AXI block needs an ``s_axi_aclk`` net
below M6 to be clocked by a metal-only fix, as release 1.3.1's was.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The first draft blamed the clock's move on the trunks' layers. The
       routed trunks already lie 79% on M6 and M7, and
       ``clknet_1_0__f_clk`` is routed 446 um against a 471 um spanning
       tree, so neither layers nor detours explain +8.2 ps of delay.
     - high
     - A table of each trunk's capacitance and resistance from the
       estimate, global route and sign-off's extraction. It showed that both
       of the flow's estimates miss the extraction rules, which the flow now
       reads at every stage.
     - Run 037 (the table and the arrivals with and without the rules),
       ``make clock-arrivals`` in runs 038 and 039.
   * - 27
     - Pricing leaf nets on M2 and M3 cannot be set apart from the trunks'
       pricing, finds no support in the leaves' own change (under 2 ps), and
       would build more leaf buffers and clock power.
     - high
     - Dropped. No layout script sets a clock wire value, and the extraction
       rules price every clock wire.
     - Clock buffers and clock power against release 1.3.1 (runs 038 and
       039).
   * - 28
     - Routing trunks on M6 and M7 would put every ``s_axi_aclk`` net above
       M5, out of reach of the metal-only router (M2 to M5), so the spare
       flops beside the AXI block could not be clocked by a metal-only fix.
     - high
     - Dropped with finding 26: trunks keep the router's own layers. The run
       record lists the ``s_axi_aclk`` nets wired on M2 to M5 beside the
       AXI block.
     - Run 039's list of the AXI clock nets and their layers.
   * - 29
     - The plan did not aim at the +40 ps setup goal. The worst path of
       releases 1.2 to 1.3.1 is an input into the symbol data register, and
       the margins were 5 ps and 10 ps.
     - high
     - The tree stage and global route repair setup to 45 ps and the ECO
       stage to 41 ps, against the 40 ps goal. With 5 ps the second
       attempt's routed block read +18.4 ps and needed the ECO stage's setup
       repair.
     - Sign-off setup at SS in runs 038 to 040.
   * - 30
     - The ECO stage's 14 ps hold margin bought release 1.3's 1,320 ECO
       hold buffers on endpoints that already met the 10 ps goal. Only port
       paths need more.
     - high
     - 11 ps for every endpoint, and a 3 ps guard on the ports' early
       budgets that only the ECO stage sets.
     - Hold census of the final database (ECO class) and sign-off hold in
       runs 038 to 040.
   * - 31
     - The 15 ps repair margin and the memories' 20 ps routing allowance
       were sized for the old estimate, and hold repair on global-route
       parasitics may chase a clock that routing does not give.
     - medium
     - Measured before changing: from global route to sign-off's
       extraction, endpoint hold slack at FF changed by -8.0 ps at the 1st
       percentile and -4.1 ps at the 5th, and the routed block's worst hold
       was 11.6 ps. Both margins stay.
     - Run 038 (``scripts/endpoint_slacks.tcl`` at global route and on
       sign-off's parasitics).
   * - 32
     - Seven more clusters beside the AXI block cost about 116 cells, over
       1.5% of some 50,700 placed cells, and 1.5% of the placed design's
       48,900 is smaller still.
     - high
     - The regular pattern gave way to a greedy cover: twelve clusters
       beside the block first, then each next cluster where it brings the
       most logic cells within reach, with 29 um for the reach target, and
       clusters that the others make needless are dropped. The share is
       judged on the final database and reported at placement.
     - ``make spare-census`` in runs 039 and 040.
   * - 33
     - Clusters at the south edge stand under 136 AXI pins on M5, where pin
       access and port hold buffers need the rows.
     - low
     - Clusters keep the pin clearance (3 um) from every core edge.
     - Clean detailed route and the port class of the hold census, run 039.
   * - 34
     - A new tree moves the insertion delay that the chip sees, and with it
       every pin's arc and numeric SDC delay. The plan compared the views
       only with the block's own timing.
     - high
     - ``scripts/compare_releases.py`` compares the release 1.4 views with
       release 1.3.1's, arc by arc, and the integration notes give the
       changes.
     - Run 040's view comparison.
   * - 35
     - The AXI tree's mean came out 19.0 ps after the core tree's at SS in
       release 1.3, against the 12 ps that the tree stage aims at on its
       estimate.
     - medium
     - None in the tree. The gap is measured at each stage: in run 038 the
       AXI mean came 14.3 ps after the core's at the tree stage and 22.6 ps
       after it on sign-off's extraction at SS (5.0 ps at FF), as in
       release 1.3. Paths between the clocks carry the 30 ps pin skew on top.
     - ``make clock-arrivals`` and sign-off's slack between the clocks, runs
       038 to 040.
   * - 36
     - Found after release 1.4's sign-off by ``make views-release-compare``:
       the tree stage fed three memories' clock buffers from the ``clk``
       port net, since it still holds their inputs to the margin plus the
       20 ps routing allowance that the old estimate needed. The port net
       runs to the north edge, and the views' ``clk`` pin capacitance rose
       from 2.6 fF to 44.5 fF at SS.
     - medium
     - None in release 1.4, which meets its timing and drop targets with
       it. Release 1.5 sets the allowance to 5 ps, since release 1.4's
       memory inputs lost at most 4.7 ps of hold from the tree stage to
       sign-off, and keeps the memories below the tree's root buffer.
     - Run 040's view comparison; run 045: the ``clk`` pin loads 2.52 fF
       at SS and drives the root buffer alone (``make clock-pin-load``).


Release 1.5 implementation plan
-------------------------------

Release 1.5 is release 1.4's function closed with ``clk`` at 800 ps
(1.25 GHz) and ``s_axi_aclk`` at 1,600 ps, in the same outline with the
same pins and port budgets. The same routed database must also sign off
at 909 ps. The plan was reviewed from the requirements, release 1.4's
database timed at 800 ps and a first trial layout of the changed sources,
before the first recorded run. The review's findings (37 to 41 below)
changed it, and this section gives the plan as drafted, with the findings'
answers in the table.

Release 1.4 at 800 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's routed database (run 041, a clean build of its commit) was
timed at 800 ps on sign-off's SS parasitics by
``scripts/setup_classes.tcl``. 82 endpoints fail, worst -29.4 ps:

================================ ======= ======== ======= ===========
class                             ends    worst    depth   wire share
================================ ======= ======== ======= ===========
symbol port (inputs, sym_ready)   36      -29.4    2-5     under 2%
recovery (uncoded bit sums)       44      -12.6    12-18   1-3%
frame counter (32-bit count)      1       -6.4     25      under 1%
demapper parity                   1       -2.2     17      under 1%
================================ ======= ======== ======= ===========

No memory output, permutation network, check lane, LLR packer, AXI or
recovery-check (asynchronous) path fails. The symbol data inputs carry three
hold buffers each (data path 155 ps at SS), because their register's clock
comes 14.5 ps after the mean at FF and 10 ps before it at SS, and a hold
buffer costs 2.5 times at SS what it gives at FF.

Constraints
~~~~~~~~~~~

``constraints/func.sdc`` takes the period from ``CLK_PERIOD_PS`` (800 by
default, 909 for the 1.1 GHz sign-off). The symbol, decoded and AXI budgets
stay absolute (590, 410 and 910 ps). The other ports' budgets stay half of
their clock's period, and each reset's ``set_max_delay`` bound stays one
period of its own clock (800 and 1,600 ps), since each reset pin must reach
the first flop of its synchronizer within a cycle. The clocks stay one
synchronous pair with the 30 ps pin skew on every path between them.

Fixes at the cause
~~~~~~~~~~~~~~~~~~

- Clock root: release 1.4's memory inputs lost at most 4.7 ps of hold from
  the tree stage to sign-off. The routing allowance drops from 20 to 5 ps,
  and no memory climbs above the root buffer.
- ``sym_ready`` is masked by the core reset. The mask comes from the
  synchronizer's second stage through the reset net's buffer tree, which
  global route timed at -20.4 ps. A copy of the second stage (same input,
  same edge) drives the mask alone.
- The LLR packer's column register hangs on one gate of 384 flops, a buffer
  level below the rows' gates of 48 flops. Each row's slice of the column
  gets a gate of its own with the same enable.
- Setup repair aims at the 10 ps goal plus 5 ps in the tree stage and global
  route, and 1 ps in the ECO stage. Sizing and Vt swap take the recovery
  sums, the frame counter and the demapper, within the SLVT share.

Power, drop and hold
~~~~~~~~~~~~~~~~~~~~

Release 1.4's 39.1 pJ a cycle gives 48.8 mW at 1.25 GHz against the 50 mW
target, so the repairs have about 1 mW. The own drop estimate runs with
the memory powers scaled by 1,250/1,100. Faster cells shorten hold paths,
and the hold census of the final database is held to 1,100 register to
register and 2,306 in all.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - The plan had no fix for the symbol input class, the worst one at
       800 ps. Only 183 ps are left inside the block, and the 5% derates on
       the clock paths, which get no reconvergence credit against the mean
       reference, take some 28 ps of it at SS and ask some 27 ps more hold
       delay at FF. A delay cell on these paths costs about 2.45 times its
       FF delay at SS in RVT, so the window closed. In the trial the tree
       stage and global route stopped with hold unrepaired on the symbol
       data register.
     - high
     - Every buffer of the flow is SLVT (about 2.1 times), hold repair
       keeps 12 ps where it kept 15, and each ECO step times one corner, so
       that the setup step sees these paths as sign-off does. Moving the
       register's clock earlier was tried and taken back (run 044).
     - Run 044, steps 1 to 10, and sign-off's slack at 800 ps (run 045).
   * - 38
     - A copy of the reset synchronizer's second stage gave the first stage
       two loads, which the crossing check refuses, since two second stages
       can settle apart after a metastable first one. Scan insertion also
       took the copy into a chain.
     - high
     - One second stage. ``sym_ready``'s mask gets a select cell of its own
       on that stage, beside the one for the core's reset net.
     - Sign-off's crossings check and the chain record (run 045).
   * - 39
     - The bench takes its period from the design description (909 ps), so
       power at 1.25 GHz would be timed at the wrong clock and the drop
       check, which needs that power, could not run.
     - high
     - The 1.25 GHz configuration runs the workload with
       ``+period_ns=0.8``; the description keeps 909 ps for the 1.1 GHz
       one.
     - Sign-off's power and ir checks in both configurations (run 045).
   * - 40
     - The enable of the symbol data register's clock gate, ``ready &&
       sym_valid``, met 590 ps by 14.8 ps in the trial, and the DC gates
       that repair picks ask 60 to 70 ps of setup.
     - medium
     - A plain gate, a gate behind the input gate with ``sym_valid`` alone
       as its enable, and a select in place of the gate were each tried.
       The plain gate's longer delay ate its setup gain, and the other two
       put the register later or its select path over budget. The gate
       stays as in release 1.4.
     - Run 044, steps 3 to 7; the enable's slack at sign-off (run 045).
   * - 41
     - The ECO stage's hold step times FF alone and cannot see SS setup,
       so padding there can take the symbol inputs under the setup goal
       unseen.
     - medium
     - A check step times SS on the hold step's result and lists the ends
       under the margin in the stage's log.
     - The ECO log of run 045.
