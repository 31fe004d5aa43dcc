Integration notes
=================

``ldpc_decoder`` is a flat hard block for ASAP7 with the metal stack cut to
M1 to M7. The chip carries 32 copies, four for each port of the octal PHY,
and each copy takes one frame every 1,408 cycles of its 1.1 GHz core clock.
This page lists what you need to place, connect, power, time and test the
block at the chip level. Ports, registers and frame formats are in the
interface description. Release 1.3 hands off the database of run 032,
release 1.2's function laid out again with spare cells for metal-only
ECOs on the production masks. It replaces release 1.2 in the chip as it stands:
the outline, pins, supply bumps, grid and port budgets are the same. Every
figure on this page is release 1.3's, and the release notes give those of
the earlier releases.

Outline and placement
---------------------

The die is 242.838 x 153.900 um (37,373 um2), with a core of 238.518 x
149.580 um inset by 2.16 um on every side. The core is 1.6:1 and was sized
for 46% utilization at the floorplan from the first netlists. The outline
has stayed fixed since, and release 1.3's netlist fills 46.4% of the core
at the floorplan.

Place the block in its own orientation (R0) on the package's bump lattice,
so that the die centre lies at the centre of a lattice cell. The lattice
columns are then at x = 21.419 + 40i um (i = 0 to 5) and the rows at
y = 16.95 + 40j um (j = 0 to 3) from the die's south-west corner. The bumps
alternate VDD and VSS in a checkerboard, with VDD where i + j is even, which
gives 12 feed points for each net. Each lattice column and row carries a VDD
and a VSS strap pair on M7 and M6, and the redistribution layer must join
each bump to the crossing of its own net's straps, 0.36 to 0.41 um west and
south of the lattice point for VDD and east and north of it for VSS.

Pins
----

Signal pins lie on three edges. The north edge has no pins, and the ten
memories line the north and south edges inside the core.

=============== ====== ======= ===== ===========================================================
interface       edge   layer   pins  ports
=============== ====== ======= ===== ===========================================================
symbol input    west   M4      35    ``sym_data[31:0]``, ``sym_valid``, ``sym_last``, ``sym_ready``
decoded output  east   M4      68    ``dec_data[63:0]``, ``dec_valid``, ``dec_last``, ``dec_fail``, ``dec_ready``
control         south  M5      98    the AXI4-Lite slave ``s_axi_*`` except its clock and reset
clocks, resets  south  M5      4     ``clk``, ``s_axi_aclk``, ``rst_n``, ``s_axi_aresetn``
test            south  M5      34    ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
supplies        top    M7      2     ``VDD`` and ``VSS``, each on its 36 vertical M7 straps
=============== ====== ======= ===== ===========================================================

Routing over the block
----------------------

The block's grid and pins end at M7, which is the top metal layer of the
chip. The only layer above it is the package's redistribution layer with its
bumps, and the block's M7 and M6 straps are laid out for the bump lattice
given in Outline and placement.

The block's signal routes use every layer from M2 to M7 and its supply straps
take part of M5, M6 and M7. The LEF abstract gives their shapes as
obstructions and leaves no channel between them, so the chip must place no
cells and route no wires over the block on M1 to M7. Route chip nets around
the block and reach its pins from outside the outline on their own layers.

The lattice points over the block are its 24 supply bumps, 12 for VDD and 12
for VSS. A via from the redistribution layer may land on the block only where
it joins one of these bumps to the crossing of its own net's straps.

Clocks
------

``s_axi_aclk`` must be divided by two from the core clock outside the block,
with its rising edges on every second rising edge of ``clk``. The block
times the two clocks together and has no synchronizer between them. It was
closed with 30 ps of skew between the two pins in either direction added to
the uncertainty of every path between the clocks, so the chip must keep the
skew between the rising edges of ``s_axi_aclk`` and ``clk`` at the block's
pins within 30 ps at every corner, and check it in its own timing. The
block's Liberty views do not show its inner paths between the two clocks,
so timing the views alone does not cover this rule.

Each Liberty view carries the insertion delay from the clock pin to the
block's registers as its minimum and maximum clock tree paths. The table
gives them for a rising edge with a 20 ps transition at the pin, and the
mean arrival at the registers, halfway between their early and late
arrival, from which the numeric SDC files count the port delays. The
earliest ``clk`` sinks are the memories, which are clocked ahead of the
registers to meet their hold requirement.

=============== ======== ================ ================ ================
clock           corner   earliest         latest           mean
=============== ======== ================ ================ ================
``clk``         SS       179.8 ps         349.1 ps         321.9 ps
``clk``         TT       129.1 ps         254.7 ps         229.9 ps
``clk``         FF       100.7 ps         201.0 ps         178.9 ps
``s_axi_aclk``  SS       334.0 ps         348.7 ps         340.9 ps
``s_axi_aclk``  TT       237.9 ps         249.7 ps         241.2 ps
``s_axi_aclk``  FF       181.5 ps         192.3 ps         184.0 ps
=============== ======== ================ ================ ================

Both clocks run at 100 MHz, in phase, in scan shift.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous, active low. Each must be
held low for at least three cycles of its clock with the clock running. The
block synchronizes each pin in both directions, so its outputs change only
after clock edges, also when a reset asserts. A core reset loses every frame
that the block holds, so the port that deals frames to the block must
restart its dealing and collecting order after it. An AXI reset alone
returns CONFIG to its reset value and leaves decoding running.

Timing budgets
--------------

The block was closed against these external delays, counted from the mean
clock arrival at the block's own registers. The chip must keep within them.
The numeric SDC files of the hand-off views give each delay as a number
against that arrival at each corner.

=============== ====================== =============================================
interface       external delay         note
=============== ====================== =============================================
symbol input    590 ps in, 590 ps out  the port's dealer drives four decoders, so the input is registered right behind the west pins, and from release 1.2 ``sym_valid`` also enables the data register's clock gate there
decoded output  410 ps in, 410 ps out
AXI4-Lite       910 ps in and out      half of the AXI period
other ports     50% of their period    resets bounded only by their synchronizers' first stage
=============== ====================== =============================================

Power
-----

The block draws 43.3 mW at TT on the workload (43.314 mW in run 032,
against 43.709 mW in release 1.2 and 46.98 mW in releases 1.0 and 1.1), of
which the ten memories take
18.9 mW, the specification's figure for them, since the kit's memory views
carry only a placeholder. Every supply current returns through VSS, so both
rails carry the same 62 mA at 0.7 V. The workload keeps the decoder busy,
with a frame every 1,302 cycles, so a chip whose ports carry less traffic
draws less, since the gated stages then stop.

The grid has rails on M1 and M2 and straps on M5, M6 and M7. It takes these
shares of each layer's tracks from M3 up, against the limit of 20%:

===== ========== ============
layer direction  grid share
===== ========== ============
M3    vertical   0.63%
M4    horizontal 0.00%
M5    vertical   13.35%
M6    horizontal 18.90%
M7    vertical   16.60%
===== ========== ============

With the 12 bumps of each net as ideal sources, the block's own static drop
is 1.73% on VDD and 2.01% on VSS, against the limit of 3% for each rail.
That limit is the block's share of the chip's budget, so the chip's own drop
from its supply to the bumps adds to these figures.

Test
----

Every functional flop except those of the two reset synchronizers is a scan
flop on one of 16 chains, ``scan_in[i]`` to ``scan_out[i]``. To shift, hold
``test_mode`` and ``scan_en`` high and run both clocks at 100 MHz in phase.
``test_mode`` bypasses the reset synchronizers, so each reset follows its
pin, and it opens every clock gate. For capture, lower ``scan_en`` and keep
``test_mode`` high. Hold both resets high in shift and capture. After test
mode, reset the core before frames are sent again.

Chains 0 to 13 are on ``clk`` alone. Chains 14 and 15 begin on ``clk`` and
end on ``s_axi_aclk``, with one lockup latch between the two parts. ASAP7's
scan flop has only an inverting output, so a chain with an odd number of
flops inverts its data.

========================= ====== ========= ===========================================
chains                    length output    clock domains in chain order
========================= ====== ========= ===========================================
3, 6, 9, 12 and 13        786    true      ``clk`` (786)
eight others of 0 to 12   785    inverted  ``clk`` (785)
11                        787    inverted  ``clk`` (787)
14                        785    inverted  ``clk`` (772), lockup latch, ``s_axi_aclk`` (13)
15                        789    inverted  ``clk`` (743), lockup latch, ``s_axi_aclk`` (46)
========================= ====== ========= ===========================================

Release 1.3.1 puts its six new registers on the chains by rewiring in
metal: two on chain 11, one on chain 13 and three in the ``s_axi_aclk``
part of chain 15. Chains 11, 13 and 15 are therefore longer than in release
1.3, and chains 13 and 15 change their output polarity. A chip's test
program for release 1.3 must take release 1.3.1's scan description.
Release 1.3's chains keep release 1.2's lengths, polarity and clock domain
split, but hold other flops than release 1.2's. The 34 spare flops that
release 1.3.1 leaves unused are on no chain.

``ldpc_decoder_scan.txt`` and ``.json`` in the hand-off views give every
chain, and the JSON file every element in shift order.

Spare cells
-----------

Release 1.3 carries 40 clusters of spare cells, 660 cells in all (1.26% of
the 52,451 placed cells and 0.90% of their area), for metal-only ECOs on
the production masks. Each cluster holds the kinds of cell that the block's
logic uses most, at its main threshold voltage (RVT, 85% of the
synthesized cells) and a small drive:

============== ===== ====================================================================
cell           count reason, from the synthesized netlist's 44,634 cells
============== ===== ====================================================================
``INVx1``      2     the most common gate (7,081 inverters)
``AO32x1``     1     the most common complex gate (6,469)
``OAI22x1``    1     1,868 in the netlist
``AOI22x1``    1     the basic AND-OR-invert, rare in the netlist (2) but general
``OR2x2``      1     1,676 (the library's smallest OR2)
``OA22x2``     1     1,515 (the smallest OA22)
``AO21x1``     1     1,135
``NAND2x1``    1     425, and the base of any small fix
``NOR2x1``     1     467
``XOR2x1``     1     841 XOR2 and 831 XNOR2 in the parity and sign logic
``XNOR2x1``    1
``BUFx2``      1     the repair steps' buffer, for a timing or hold fix
``SDFHx1``     1     the block's register (12,565 scan flops)
``TIELOx1``    1     holds every spare input of its cluster
``TIEHIx1``    1     a constant 1 for a fix, its output open
``ICGx1``      1     the block's clock gate (75 in the netlist), in every other cluster
============== ===== ====================================================================

Full adders (1,432 in the netlist) are left out, since a cluster's XOR2,
XNOR2 and AO gates build one. The clusters stand on a staggered pattern:
rows of clusters 21.6 um apart, clusters 43.2 um apart along a row, and
every other row shifted by 21.6 um, so that the pattern reaches any point
within 21.6 um of a cluster's centre. A cluster's cells take free sites
within 5 um of its place after detailed placement, so no logic cell moved
for them. No cluster stands in a memory's halo or within 3 um of a memory's
pin edge, where the router brings the wires to the memory pins. The
floorplan keeps no channel clear of logic: the channels between the memories
hold the logic at their pins, so they hold clusters too. Where the pattern
left a logic cell more than 27 um from a whole cluster, the flow added a
cluster beside it (8 clusters, mainly along the south edge and in the
channels between the check state memories).

Every placed logic cell has a whole cluster within 26.7 um (Manhattan, from
the cell's centre to the farthest cell of the cluster), against the
specification's 30 um. ``make spare-census`` gives the census by master and
by cluster and the reach, from the final DEF and the spare record that the
flow wrote, and fails on a missing, moved or resized spare, an input off its
cluster's tie net or an output that drives anything.

========= ======== ======== ======= ========= ======== ======== =======
cluster   x (um)   y (um)   gate    cluster   x (um)   y (um)   gate
========= ======== ======== ======= ========= ======== ======== =======
c00       56.6     12.2     yes     c20       56.6     98.4     yes
c01       186.2    12.0     no      c21       99.8     98.4     no
c02       229.4    12.2     yes     c22       143.0    98.7     yes
c03       35.1     33.9     no      c23       186.2    98.4     no
c04       78.4     33.8     yes     c24       229.4    98.5     yes
c05       207.8    33.6     no      c25       45.4     120.0    no
c06       121.4    39.1     yes     c26       121.3    119.7    yes
c07       164.6    37.9     no      c27       197.3    120.0    no
c08       13.4     55.4     yes     c28       50.1     141.6    yes
c09       56.6     55.2     no      c29       100.8    141.6    no
c10       100.3    55.2     yes     c30       142.0    141.8    yes
c11       142.9    55.5     no      c31       192.7    141.8    no
c12       186.2    54.8     yes     c32       208.6    4.2      yes
c13       229.4    55.2     no      c33       163.8    3.9      no
c14       35.0     77.0     yes     c34       136.5    16.9     yes
c15       78.2     77.0     no      c35       104.4    18.4     no
c16       121.0    77.0     yes     c36       122.7    149.0    yes
c17       164.7    77.1     no      c37       79.5     3.9      no
c18       207.8    77.0     yes     c38       146.3    120.7    yes
c19       13.4     98.4     no      c39       31.5     3.9      no
========= ======== ======== ======= ========= ======== ======== =======

The places are the centres of each cluster's cells, from the die's
south-west corner. Each spare is named ``spare_cNN_ROLE`` (for example
``spare_c07_nand2``, ``spare_c06_flop``), and each cluster's tie net is
``spare_cNN_low``. Every spare input is on its cluster's tie net and every
spare output is open, so no spare switches. The spare flops are on no scan
chain, with D, SI, SE and CLK tied low, and the scan figures under Test count
only the functional flops. Release 1.3.1 uses 42 of these spares (below),
and its six new registers count as functional flops.

Metal-only ECOs
---------------

A fix after the base layers are made may change only M1 to M7 and the vias
between them. No cell may be added, removed, moved, resized or swapped to
another threshold voltage, spares included. A fix takes the spare inputs
that it needs off their cluster's tie net, connects the spare outputs that
it uses, and leaves every other spare input tied. A new register takes a
cluster's ``SDFHx1`` with its CLK on a clock tree net near it, and joins a
scan chain of its clock domain by rewiring the scan input of the flop ahead
of which it stands, so that full scan holds. A new clock gate takes an
``ICGx1`` with its SE on ``test_mode``'s net, as the block's own clock gates
have it. The fixed cells, the tree and every unchanged net keep their place
and wiring, so the fix must be timed and signed off again on the routed
database.

Release 1.3.1 shows the method (``flow/metal_eco.mk``). The fix is written
gate by gate in ``eco/status_fix.txt`` against the nets of release 1.3's
final netlist. ``scripts/spare_eco.py`` takes a spare for each gate, in the
cluster that keeps its wires shortest, lets another spare stand in where it
gives the same function with its spare inputs tied (an ``AOI22x1`` with
paired inputs as a NOR2, say), and checks the patched netlist against the
synthesis of the patched RTL, the fix's registers under every assignment of
their inputs. Every changed net is then routed again on M2 to M5, with every
other net held as it was, so the M6 and M7 masks and the V5 and V6 via
masks stay those of release 1.3. A net that release 1.3 wires on M6 or M7
is not taken: the fix takes another net of the same function, or the net
ahead of a clock leaf's buffer.

Release 1.3.1 STATUS register
-----------------------------

Release 1.3.1 adds STATUS at offset 0x04 (interface, section STATUS) on 42
of release 1.3's 660 spares, in seven clusters by the AXI pins and between
them and the frame control. It changes 93 nets: 42 new ones and 51 of
release 1.3's that gain or lose a pin, each routed again on M2 to M5. No
other net changed, and every M6, M7, V5 and V6 shape is release 1.3's, so
only the masks from M1 to V4 are new.

======== ===== ==================================================================================
cluster  used  roles
======== ===== ==================================================================================
c01      9     STATUS address register and its decode, write data bit 0, write response, the
               new AXI registers' clock buffer
c05      3     read address decode, read data bit 0, read response
c07      6     clear request seen register and its second delay buffer, DROPPED clear and keep
c11      3     FAILED flag register, FAILED keep and read
c12      4     DROPPED flag register, DROPPED and FAILED next state, read data bit 1
c32      8     FAILED clear request register, write address decode, write data bit 1, read
               address decode, read response
c33      9     DROPPED clear request register, write address decode, write strobe, clear
               request, clear request seen and its first delay buffer
======== ===== ==================================================================================

``build/flow/results/asap7/ldpc_decoder/release_1_3_1/spare_fix.tsv`` gives
every used spare pin by pin, and ``make eco-spare-census`` holds the final
DEF to it and checks every other spare as before. Of the 618 spares left,
33 clusters are whole, and their reach is 66.0 um (run 034), against 26.7
um in release 1.3, since the seven clusters that the fix touched stand by
the AXI pins and at the frame control: a further fix there takes spares from clusters
farther off, or the cells that c01 to c33 leave.

The three new ``clk`` registers hang on the leaf nets of release 1.3's tree
that clock the flops ahead of which they stand in their chains. Every leaf
of the ``s_axi_aclk`` tree is wired on M6, so the three new AXI registers
hang on a spare buffer of their own (``spare_c01_buf``), fed from the net
ahead of the tree's second level. In the ECO stage's own timing their clocks
arrive 157.3 to 161.2 ps after the pin at FF, up to 11.8 ps before release 1.3's earliest AXI
register (169.1 ps), and the latest AXI register's arrival at SS moves from
366.6 to 372.2 ps. The ``clk`` tree's spread is unchanged (161.4 to 380.4
ps). Two spare buffers delay the path from the clear requests into the
``clk`` register that marks a request as seen, for hold between the clocks.

Hand-off views
--------------

``make eco-views`` writes release 1.3.1's views of the signed-off database
to ``build/eco/views/`` (``make views`` writes release 1.3's to
``build/views/``). Run it after ``make signoff``, and give the sign-off
run's number as ``RUN`` (``make eco-views RUN=nnn``) so that the manifest
names it. Every view is timed on the parasitics that sign-off extracted,
which go out with it, and each Liberty view comes from a layout session of
its own. ``make eco-abstract-compare`` then checks that the LEF abstract
keeps release 1.1's outline and pins.

============================== ==================================================================
file                           view
============================== ==================================================================
``ldpc_decoder.gds``           the signed-off layout on M1 to M7, with the memories as empty abstract cells
``ldpc_decoder.lef``           outline, signal pins on their edges and layers, VDD and VSS on the M7 straps, obstructions on M1 to M7
``ldpc_decoder_SS.lib``        functional-mode timing at SS, likewise ``_TT`` and ``_FF``
``ldpc_decoder.v``             netlist without taps, fillers and decaps, for timing and simulation
``ldpc_decoder_pg.v``          netlist of every cell with its supply connections, for chip LVS
``ldpc_decoder_SS.spef``       sign-off's parasitics at SS, likewise ``_TT`` and ``_FF``
``ldpc_decoder_func_SS.sdc``   functional constraints at SS with numeric port delays, likewise for ``shift`` and the other corners
``ldpc_decoder_scan.txt``      each chain's ports, length, output polarity, clock domains and lockup latches, and the scan controls in shift and capture
``ldpc_decoder_scan.json``     the same, with every chain element in shift order
``manifest.tsv``               each file with its checksum, stage, run, commit and whether the work tree was clean
============================== ==================================================================

The SDC files load in a timer without the sign-off helper. Each port delay
is its budget from Timing budgets, counted from the mean clock arrival at
the block's registers at that corner on that corner's parasitics. A -max
delay counts from the mean late arrival and a -min delay from the mean early
one, as sign-off counts from the late or early arrival of one register near
the mean, so a port path can differ from sign-off by about a picosecond.
Input delays add the arrival and output delays take it off, and the header
of each file gives the arrivals. Time each corner with its own SDC, Liberty
and SPEF.

The kit has one set of extraction rules, so the three SPEF files are the
same.

The Liberty views' setup and hold arcs include the block's derates (1.05
late, 0.95 early), while the clock-to-output and clock tree arcs do not
(run 022). Derate the delay arcs at the top as you derate your own cells,
and leave the setup and hold arcs as they are. Timed so, the views agree
with the block's own timing within 1 ps at SS, TT and FF (runs 022, 025,
029 and 032), and within 1.01 ps for release 1.3.1 (run 034). Each corner's view is written in a session that loads that corner
alone. From release 1.1 the
views carry no arcs for ``rst_n`` and ``s_axi_aresetn``, because both are
asynchronous and enter their own synchronizers. Their rules are under
Resets, and the numeric SDC bounds their delay to the synchronizers.

Known limits
------------

The memories have abstract, typical-only views in the kit. Every figure that
depends on their timing or power is therefore an estimate: the memory paths'
slack at SS and FF, the memories' 50 ps hold requirement at every corner,
their 18.9 mW of power and the static drop that it causes. One mutant of
the RTL survives the testbench, a decoding context's flush flag kept
through a reset, and the verification document gives the argument that it
changes no output.
