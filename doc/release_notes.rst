Release notes
=============

Each release of ``ldpc_decoder`` is one commit, and ``make signoff`` at that commit rebuilds its database from
a clean checkout and signs it off. Check out the commit, make ``build/`` a folder or a link of its own, and run
``make signoff``, then ``make views RUN=nnn`` for its hand-off views. Releases 1.1 and 1.3.1 need ``make
eco-views RUN=nnn`` for their views instead, since their databases are those of releases 1.0 and 1.3 with an
ECO laid in.

The frame interval is the mean spacing of frame ends that more frames follow, back to back. Every release's
RTL, from 1.0 to 1.5, gives 1,312 cycles by that measure (run 048's record).

======= ======== ============================================================== ================
release commit   change                                                         signed off in
======= ======== ============================================================== ================
1.5     51b82f5  1.25 GHz grade of release 1.4, clock pin on one buffer         runs 045, 047
1.4     a8a68ba  release 1.3.1 built again, hold buffers cut, spares by AXI     runs 040, 041
1.3.1   1aa5fe8  STATUS register, as a metal-only ECO on release 1.3's spares   runs 034, 036
1.3     3bbace7  spare cells for metal-only ECOs, memory hold at its cause      runs 032, 033
1.2     953f48a  clock gating by valid data, logic power cut by 12%             runs 029, 030
1.1     952dce8  SLVERR responses, as a functional ECO on release 1.0           runs 023, 026
1.0     39e90ff  first release                                                  runs 020, 021
======= ======== ============================================================== ================

Release 1.5
-----------

Release 1.5 is the block's 1.25 GHz speed grade: release 1.4's function, pins, outline and cycle behaviour,
closed with ``clk`` at 800 ps and ``s_axi_aclk`` at 1,600 ps. The same database signs off at the
specification's 1.1 GHz, so the chip can take it at either clock. ``constraints/func.sdc`` takes the period
from ``CLK_PERIOD_PS`` (800 by default), and ``make signoff`` signs the layout off twice, with
``signoff/ldpc_decoder.toml`` at 1.25 GHz and ``signoff/ldpc_decoder_1g1.toml`` at 1.1 GHz. The port budgets
keep their absolute values; the other ports' budgets and the reset bounds follow the period.

Release 1.4's database timed at 800 ps failed on 82 ends (run 043): the symbol inputs (-29.4 ps), the recovery
sums, the frame counter and one demapper parity. Synthesis and repair at 800 ps met all but the symbol inputs.
Their hold at FF needs some 52 ps of delay, of which the 5% clock derates ask about half, within 141 ps at SS,
and an RVT buffer costs 2.45 times its FF delay at SS. Nine attempts (run 044) moved the register's clock,
changed its clock gate or replaced it by a select, and padded hold in SLVT; what closed the class was SLVT for
every buffer of the flow (2.1 times), a 12 ps hold repair margin where the 15 ps of release 1.4 was sized for
the old estimate, and ECO steps that each time one corner, as sign-off does.

Other changes: ``sym_ready``'s reset mask gets a select cell of its own off the core's reset net; each 48-bit
slice of the LLR packer's column register gets a clock gate of its own, which took the LLR packer's
row-to-column hold buffers from 322 to 41; no memory clock climbs above the tree's root buffer and their
routing allowance falls from 20 to 5 ps, so the ``clk`` pin drives the root buffer alone (design review,
finding 36); the ECO stage's last session reports SS setup after its hold step. The views' numeric SDC files
are written with numbers for the period's variables, and the release comparison reports a changed period as a
value.

=================================== =================== =================== ===================
figure                              release 1.4 (040)   release 1.5, 1.1    release 1.5,
                                                        GHz (045)           1.25 GHz (045)
=================================== =================== =================== ===================
setup at SS, functional mode        +79.7 ps            +130.6 ps           +21.6 ps
hold at FF, both modes              +11.7 ps            +11.6 ps            +11.6 ps
power at TT on the workload         42.981 mW           43.202 mW           46.529 mW
logic, without the memories         24.08 mW            24.31 mW            27.61 mW
clock network                       4.200 mW            4.432 mW            5.032 mW
static drop, VDD and VSS            1.73%, 1.95%        2.01% worst         1.85%, 2.21%
placed cells                        51,517              52,102              52,102
SLVT share                          4.9%                9.5%                9.5%
hold buffers, register to register  424                 151                 151
hold buffers in all                 875                 542                 542
``clk`` pin load at SS              44.5 fF             2.52 fF             2.52 fF
spares, reach                       645, 29.05 um       693, 27.70 um       693, 27.70 um
=================================== =================== =================== ===================

The faster grade costs the base product 0.22 mW at 1.1 GHz, about what its clock network draws more (4.432 mW
against 4.200 mW). ``make signoff`` at commit f17aeee, with ``--record`` (run 045), ended SIGNOFF PASS in both
configurations with 28 checks each and every goal met; the own checks passed but for the clock pin load
check's fault test, which caught its planted fault by the pin count while it expected the capacitance, and
whose expectation was mended at f648f5b. ``signoff run --release`` on run 045's database ended SIGNOFF PASS in
both configurations with 29 checks passed. From a clean checkout of fa80c2d, ``make signoff`` built run 045's
final DEF byte for byte and passed at 1.25 GHz with every own check, but never started the 1.1 GHz run, whose
log folder did not exist yet (run 046). Commit 51b82f5 makes the folder first; from a clean checkout of it ``make signoff`` exited 0 after 43 minutes with
SIGNOFF PASS at both clocks, all eleven own checks passed, every figure equal to run 045's and the final DEF
byte for byte run 045's (run 047). CI passed its 14 steps at the same commit.

The views keep release 1.4's pins, arcs, SDC ports and scan chains (``make views-release-compare``); the
scan chains keep their lengths and polarities. The abstract matches release 1.3.1's pin for pin.

Release 1.4
-----------

Release 1.4 is release 1.3.1's function, built again from the RTL in every layer. Its RTL and bench are
release 1.3.1's patched sources, folded into ``rtl/`` and ``tb/``, so the STATUS register is synthesized like
the rest of the block: its flops hang on clock tree leaves, its reset comes from the core domain's
synchronizer and its flops are on the scan chains from stitching. It is a drop-in replacement for release
1.3.1 in the chip, with the same outline, pins, bumps, port budgets, frame interval and latency.

Releases 1.3 and 1.3.1 lost setup margin and gained hold buffers because the flow's timing before the
detailed route put the registers' clock 4 to 33 ps later than sign-off's extraction of the routed block, by
amounts that differ from branch to branch (run 037). Neither the placement estimate nor global route read the
extraction rules that sign-off extracts with. Every stage now reads them (``tools/parasitics.tcl``), and the
flow's clock arrivals at the tree stage and global route lie within a few ps of sign-off's. Global route
then adds hold buffers only where the routed block needs them. The ECO stage repairs hold to 11 ps at FF
alone and setup to 41 ps on both corners, and the tree stage and global route repair setup to 45 ps.

The spare clusters are of release 1.3's two kinds, but a greedy cover places them where the logic cells are
(``scripts/spare_cover.py``): twelve within reach of the AXI register block first, then each next one where
it brings the most logic cells within 29 um of a whole cluster. So 12 spare flops and 156 spare gates lie
within 40 um of the AXI block, where releases 1.1 and 1.3.1 both made their register fixes, and the 645
spares take 1.25% of the placed cells.

=================================== ================== =================== ===================
figure                              release 1.2 (029)  release 1.3.1 (034) release 1.4 (040)
=================================== ================== =================== ===================
setup at SS, functional mode        +43.9 ps           +30.4 ps            +79.7 ps
hold at FF, both modes              +14.1 ps           +16.7 ps            +11.7 ps
power at TT on the workload         43.709 mW          43.326 mW           42.981 mW
placed cells                        51,091             52,451              51,517
hold buffers, register to register  1,064              3,063               424
hold buffers in all                 2,306              4,076               875
spare cells                         none               660, 618 unused     645
static drop, worst rail             1.91%              2.01%               1.95%
=================================== ================== =================== ===================

The scan chains keep their number and their clock domain split, but hold other flops, and their lengths
and polarities are those of the views' scan description. A test program for release 1.3.1 must take release
1.4's. The views differ from release 1.3.1's in their values, not their pins or arcs: the integration notes
give the changes. Power fell by 0.345 mW against release 1.3.1, and the block carries 3,201 fewer hold
buffers.

The tree stage feeds three memories' clock buffers from the ``clk`` port net, since it still holds their
inputs' hold to a routing allowance that the old estimate needed, so the views' ``clk`` pin loads 44.5 fF at
SS against 2.6 fF, and the ``clk`` insertion delay at SS falls from 179.8 to 349.2 ps to 119.3 to 242.6 ps. A
chip that held release 1.3.1 must size its clock driver for the new load and balance its tree to the new
views.

Sign-off of the release database ended SIGNOFF PASS with every goal met, and the project's own checks passed
(run 040). A clean checkout of a8a68ba with an empty home folder, on a machine that held none of the earlier
builds, rebuilt it with ``make signoff`` and matched every recorded figure, the hold and spare censuses and
the views (run 041); run 040's DEF was not kept, so the two DEFs were not compared byte for byte. ``signoff
run --release`` on run 041's database, in the project checkout, ended SIGNOFF PASS with 29 checks passed, the
lock and the record among them. A clean checkout of 2e73fe1 built run 041's final DEF byte for byte (run 042).
CI failed at a8a68ba in its placed-design fault test, which ran the layout command without a shell; commit
2e73fe1 mends the test alone, and CI passes there.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with a STATUS register at offset 0x04: two sticky flags, DROPPED and FAILED,
set by the events that the counters FRAMES_DROPPED and FRAMES_FAILED count and cleared by a write of ones, so
that the chip's firmware learns in one read per decoder whether any frame was dropped or failed since it last
looked (interface, section STATUS). Reads and writes of 0x04 get OKAY, where release 1.3 answered SLVERR.
CONFIG, the counters, the data path and every other response are release 1.3's.

The change lies in the metal layers alone. Release 1.3's base layers, every cell, fill and tap in its place,
are taken as made: 42 of its 660 spare cells, in seven clusters near the AXI pins, carry the new logic, six of
them flops that join scan chains 11, 13 and 15 by rewiring. Release 1.3's 93 changed nets are routed again on
M2 to M5, so the masks of M6, M7, V5 and V6 are release 1.3's and only those from M1 to V4 are new. The
release is a drop-in replacement for release 1.3 in the chip, with the same outline, pins, bumps, port
budgets, frame interval and latency, but its scan chains 11, 13 and 15 are longer and chains 13 and 15
change their output polarity, so a test program must take release 1.3.1's scan description.

Its RTL and bench are patches on release 1.3's (``eco/rtl.patch``, ``eco/tb.patch``), and ``make signoff``
rebuilds release 1.3's database byte for byte before the ECO stage lays the fix in. The bench's new checks
fail on release 1.3's RTL in all 12 runs. Sign-off proves the final netlist equal to the patched RTL and to
its synthesis, runs the bench on it, and holds it to release 1.3's base layers, pins, outline, ports and
upper masks with no cell added, removed, moved or resized (run 034). Power rose by 0.012 mW to 43.326 mW,
setup fell by 0.3 ps to +30.4 ps, and hold stayed +16.7 ps.

At commit 1aa5fe8, ``make signoff`` from a clean checkout with an empty home folder exited 0 after 58 minutes
with SIGNOFF PASS, release 1.3's DEF and release 1.3.1's final DEF byte for byte those of run 034, every
recorded figure matched and the project's own checks passed (run 036). ``make eco-views RUN=034`` writes
its views, which agree with the block's own timing within 0.46 ps for setup and hold and 1.01 ps for delays,
and whose abstract keeps release 1.1's outline and pins.

Release 1.3
-----------

Release 1.3 is release 1.2 with 40 clusters of spare cells in the base layers, so that a fault found after
the production masks' base layers are made can be fixed in M1 to M7 and their vias alone. Its RTL and bench
are release 1.2's, unchanged, and it is a drop-in replacement for release 1.2 in the chip: the same outline,
pins, supply bumps, grid and port budgets, and the same frame interval and latency.

Each cluster holds 16 cells (two inverters, NAND2, NOR2, AOI22, OAI22, AO32, OA22, OR2, AO21, XOR2, XNOR2, a
buffer, a scan flop and a tie-low and tie-high cell), and every other one a clock gate as well, 660 cells in
all. They stand on a staggered pattern over the standard-cell area, in free sites that detailed placement
left, so that every placed logic cell has a whole cluster within 26.7 um, against the specification's 30 um.
Every spare input is tied low in its own cluster, every spare output is open, the spares are fixed and kept
from every repair step, and the spare flops are on no scan chain. The integration notes give the mix, the
places and what a metal-only ECO may change.

The clock tree stage now clocks the memories early enough for hold with an allowance for what routing takes,
so that the 560 hold buffers on two message memories' data inputs in release 1.2 are gone. The ECO stage now
mends hold up to the 10 ps goal with 4 ps to spare, since sign-off reads port paths' hold lower than the
flow does (runs 031, 032).

At commit 3bbace7, ``make signoff`` from a clean checkout exited 0 after 65 minutes with SIGNOFF PASS, every
recorded figure matched and the project's own checks passed (run 033), and ``signoff run --release`` on run
032's database ended SIGNOFF PASS with 29 checks passed.

=================================== ============================ ============================
figure                              release 1.2 (run 029)        release 1.3 (run 032)
=================================== ============================ ============================
power at TT on the workload         43.709 mW                    43.314 mW
logic, without the memories         24.82 mW                     24.42 mW
setup at SS, functional mode        +43.9 ps                     +30.7 ps
hold at FF, both modes              +14.06 ps                    +16.73 ps
static drop, worst rail             1.91%                        2.01%
spare cells, clusters               none                         660, 40
hold buffers                        2,306                        4,076
placed cells, cell area             51,091, 8,731 um2            52,451, 8,859 um2
scan flops, chains                  12,565 on 16                 12,565 on 16, 40 spare flops off them
frame interval, latency             1,312, 2,499 cycles          1,312, 2,499 cycles
bench, coverage, mutants            pass; 100%; 30/30, 19/20     pass; 100%; 30/30, 19/20
=================================== ============================ ============================

The scan chains keep their lengths, but the clock tree stage reorders them by leaf, so their order differs
from release 1.2's (integration notes, section Test).

Release 1.2's layout picture by unit showed cells of the demapper's colour beside the north-east and
north-west message memories, some 200 um from the symbol pins. They are the LLR packer's row and column
registers (``u_llr_pack``, 720 registers and their gates), which the picture grouped with the demapper. They
assemble the demapper's 48-bit beats into the 448-bit words that the message memories write, and the placer
puts them at the memories that they load, so that a 48-bit bus crosses the die in place of the word. No
register is far from its logic, and the picture now gives the LLR packer a colour of its own.

Release 1.2
-----------

Release 1.2 is release 1.1's function with 3.4 mW less power, 43.709 mW at TT on the workload, a drop-in
replacement for release 1.1 in the chip. Its RTL carries release 1.1's SLVERR change in the RTL proper, and
its bench is release 1.1's. It was laid out whole with release 1.0's flow, unchanged, so it is a new database,
not an ECO of release 1.1's.

The power comes from clock gating by valid data (specification, section Clock gating and scan). The symbol
data register takes the pins only with ``sym_valid``, so that the data that the pins carry between beats no
longer switches through the demapper. The demapper's lanes, the recovery's group and candidate stages and
each of the lane stages C1 to C6 are clocked only while they hold data. Power recovery in the flow was tried
and not kept, since it spent most of the setup margin kept for later ECOs (run 028).

=================================== ============================ ============================
figure                              release 1.1 (run 023)        release 1.2 (run 029)
=================================== ============================ ============================
power at TT on the workload         46.978 mW                    43.709 mW
logic, without the memories         28.08 mW                     24.82 mW
setup at SS, functional mode        +49.5 ps                     +43.9 ps
hold at FF, both modes              +10.14 ps                    +14.06 ps
static drop, VDD and VSS            1.75%, 1.96%                 1.73%, 1.91%
synthesized cells, clock gates      45,837, 66                   44,634, 75
hold buffers                        1,082                        2,306
scan flops, chains                  12,565 on 16                 12,565 on 16
frame interval, latency             1,312, 2,499 cycles          1,312, 2,499 cycles
bench, coverage, mutants            pass; 100%; 30/30, 19/20     pass; 100%; 30/30, 19/20
=================================== ============================ ============================

The outline, pins, supply bumps and grid are release 1.1's: ``make abstract-compare`` compares the views' LEF
abstract with a table taken from release 1.1's abstract, and fails on any moved, added, removed or renamed
pin. The scan chains were stitched anew, so their lengths and order differ from release 1.1's (integration
notes, section Test). Runs 027 to 029 record the baseline, the power work and the sign-off.

Release 1.1
-----------

Release 1.1 answers SLVERR to a write to any offset but CONFIG and to a read outside the register map, so that
the chip's register fabric can report an access to a wrong address as a bus fault, and is otherwise release
1.0. It was made as a functional ECO on release 1.0's signed-off database (run 023): the patched RTL was
synthesized anew, the cones of the two new response registers and of the two response ports were copied into
the database, and only their 18 cells were placed, clocked, stitched into scan chain 15 and routed, beside the
AXI registers. No released cell moved or changed size.

At commit 952dce8, ``make signoff`` rebuilds release 1.0's database, signs it off, lays the ECO into it and
signs that off with its own configuration (``signoff/ldpc_decoder_eco.toml``), whose frozen table names what
the ECO adds, removes or changes. From a clean checkout make exited 0 after 119 minutes, with SIGNOFF PASS for
both databases and both record checks matched (run 026). ``signoff run --release`` on run 025's databases
ended SIGNOFF PASS for both, with 29 and 30 checks passed.

=================================== ============================ ============================
figure                              release 1.0 (run 020)        release 1.1 (run 023)
=================================== ============================ ============================
setup at SS, functional mode        +49.5 ps                     +49.5 ps
hold at FF, both modes              +10.32 ps                    +10.14 ps
power at TT on the workload         46.976 mW                    46.978 mW
static drop, VDD and VSS            1.75%, 1.96%                 1.75%, 1.96%
cells added, removed, resized       none                         18, 2 tie cells, 0
nets rerouted                       none                         36
scan flops, length of chain 15      12,563, 786                  12,565, 788
bench, coverage, mutants            pass; 100%; 30/30, 19/20     pass; 100%; 30/30, 19/20
=================================== ============================ ============================

Release 1.1's views were compared at SS, TT and FF with the block's own timing (276 arcs, none more than 1 ps
apart, run 025). From release 1.1 the Liberty views carry no arcs for the two asynchronous reset pins. Release
1.1 also corrected the integration notes on routing over the block, since the stack ends at M7 under the
package's redistribution layer. Left open in release 1.1: the memories' typical-only views, mutant 95, a
hand-made fault of the write response register that no port shows, and the shift mode's numeric SDC, which
has no Liberty view to compare with the block's timing.

Release 1.0
-----------

The block takes 512 DSQ128 symbols a frame as 256 beats of two symbols, decodes up to the configured number
of iterations with early stop, and sends 51 beats of 64 bits a frame in the order in which the frames were
accepted, with ``dec_fail`` on the last beat. A dropped frame leaves as a blank frame in its turn. The
AXI4-Lite register CONFIG sets the iteration ceiling, the min-sum offset and early stop, and four counters give
the frames sent, failed and dropped and the iterations run.

``make signoff`` from a clean checkout of commit 39e90ff ended SIGNOFF PASS (run 021), with the same database
and figures as run 020, whose ``--record`` run at commit 2b748c1 wrote ``runs/signoff.csv``. ``signoff run
--release`` on it ended SIGNOFF PASS with 29 checks passed. Closed in release 1.0: timing in both modes at SS,
TT and FF, clocks, port budgets, the 30 ps skew between the clock pins, power and the static drop, DRC, LVS,
routing, the seven-layer stack, the die outline, equivalence of the netlist with the RTL with no unknown value
taken as free, the bench, coverage, mutants, gate-level runs, the scan shift through every chain and the
hand-off views. Open: mutant 95 survives, which the verification document argues changes no output, and every
figure that depends on the memories rests on their typical-only abstract views.
