Integration notes
=================

``ldpc_decoder`` is a flat hard block for ASAP7 with the metal stack cut to
M1 to M7. The chip carries 32 copies, four for each port of the octal PHY,
and each copy takes one frame every 1,280 ns, 1,408 cycles of the 1.1 GHz
core clock. This page lists what you need to place, connect, power, time
and test the block at the chip level. Ports, registers and frame formats are
in the interface description. Release 1.5 hands off the database of run
045, signed off with the core clock at 1.25 GHz and again at 1.1 GHz, so you
can run it at either clock. It replaces release 1.4 in the chip: the
outline, pins, supply bumps, grid, port budgets and scan chains are the
same, and the ``clk`` pin drives one buffer again, but every insertion delay
and timing arc of the views changed. Every figure on this page is release
1.5's, and the release notes give those of the earlier releases.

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
``clk``         SS       133.1 ps         234.9 ps         211.3 ps
``clk``         TT       103.5 ps         188.2 ps         163.6 ps
``clk``         FF       86.4 ps          163.7 ps         138.8 ps
``s_axi_aclk``  SS       204.8 ps         214.4 ps         209.4 ps
``s_axi_aclk``  TT       154.3 ps         162.1 ps         155.8 ps
``s_axi_aclk``  FF       125.2 ps         132.3 ps         125.9 ps
=============== ======== ================ ================ ================

The ``clk`` pin drives the tree's root buffer alone and loads 2.52 fF at SS
(3.02 fF at FF), against 44.5 fF in release 1.4, whose tree stage fed three
memories' clock buffers from the port net (design review, finding 36).
``make clock-pin-load`` holds it to 5 fF and one pin. Balance the chip's
tree to the insertion delays above, which are the same at either core
clock.

Both clocks run at 100 MHz, in phase, in scan shift. For the 1.25 GHz grade
``s_axi_aclk`` runs at 625 MHz, still divided by two from ``clk``.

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
clock arrival at the block's own registers. The chip must keep within them
at either clock. The symbol, decoded and AXI budgets are times, so they
take a larger share of the faster clock's period. The numeric SDC files of
the hand-off views give each delay as a number against that arrival at each
corner.

=============== ====================== ============= ============= =============================================
interface       external delay         share at      share at      note
                                       1.1 GHz       1.25 GHz
=============== ====================== ============= ============= =============================================
symbol input    590 ps in, 590 ps out  65%           74%           the port's dealer drives four decoders, so the input is registered right behind the west pins, and from release 1.2 ``sym_valid`` also enables the data register's clock gate there
decoded output  410 ps in, 410 ps out  45%           51%
AXI4-Lite       910 ps in and out      50%           57%           of the AXI period
other ports     50% of their period    50%           50%           resets bounded only by their synchronizers' first stage, within one period of their clock
=============== ====================== ============= ============= =============================================

Power
-----

The block draws 43.2 mW at TT on the workload at 1.1 GHz and 46.5 mW at
1.25 GHz (43.202 and 46.529 mW in run 045, against 42.981 mW in release 1.4
at 1.1 GHz). The ten memories take 18.9 mW of it at either clock, the
specification's figure for them at 1.1 GHz, since the kit's memory views
carry only a placeholder; at 1.25 GHz they may draw up to 1,250/1,100 of it,
21.3 mW, which sign-off does not add but the drop estimate below does. Every
supply current returns through VSS, so both rails carry 62 mA at 1.1 GHz and
66 mA at 1.25 GHz at 0.7 V. The workload keeps the decoder busy: it offers
frames at the 1,408-cycle period and then back to back, which the block takes
one every 1,312 cycles, so a chip whose ports carry less traffic draws less,
since the gated stages then stop.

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
is 1.85% on VDD and 2.21% on VSS at 1.25 GHz (2.01% at worst at 1.1 GHz),
against the limit of 3% for each rail. With the memories' power scaled to
1.25 GHz, the project's own estimate gives 1.98% and 2.32%.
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
0, 3, 6, 9 and 12         785    inverted  ``clk`` (785)
nine others of 1 to 13    786    true      ``clk`` (786)
14                        786    true      ``clk`` (771), lockup latch, ``s_axi_aclk`` (15)
15                        786    true      ``clk`` (742), lockup latch, ``s_axi_aclk`` (44)
========================= ====== ========= ===========================================

Release 1.5's chains have release 1.4's number, lengths, output
polarities and clock domain split, but hold other flops, since the block
was built again. A chip's test program for release 1.4 must take release
1.5's scan description. The 42 spare flops are on no chain.

``ldpc_decoder_scan.txt`` and ``.json`` in the hand-off views give every
chain, and the JSON file every element in shift order.

Spare cells
-----------

Release 1.5 carries 42 clusters of spare cells, 693 cells in all (1.33% of
the 52,102 placed cells and 0.96% of their area), for metal-only ECOs on
the production masks. Each cluster holds the kinds of cell that the block's
logic uses most, at its main threshold voltage (RVT) and a small drive, as
in release 1.3:

============== ===== ====================================================================
cell           count reason, from release 1.3's synthesized netlist of 44,634 cells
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

Full adders are left out, since a cluster's XOR2, XNOR2 and AO gates build
one. The clusters stand where the logic cells are. Twelve stand within reach
of the AXI register block, the strip of its registers along the south edge
between x = 186 and 221 um, where releases 1.1 and 1.3.1 both made their
register fixes: 12 spare flops and 156 spare gates lie within 40 um of a
cell of the block. Each further cluster stands where it brings the most
logic cells within 29 um of a whole cluster, clusters that others make
needless were dropped, and a cluster's cells take free sites within 5 um of
its centre after detailed placement, so no logic cell moved for them. No
cluster stands in a memory's halo, within 3 um of a memory's pin edge or
within 4 um of the core's edges, under the pins. The floorplan keeps no
channel clear of logic, so the channels between the memories hold clusters
too.

Every placed logic cell has a whole cluster within 27.70 um (run 045; Manhattan, from
the cell's centre to the farthest cell of the cluster), against the
specification's 30 um. ``make spare-census`` gives the census by master and
by cluster, the reach and the spares beside the AXI block, from the final
DEF and the spare record that the flow wrote, and fails on a missing, moved
or resized spare, an input off its cluster's tie net or an output that
drives anything. The picture ``doc/images/spares.png`` shows the clusters,
the AXI block and the spares beside it.

========= ======== ======== ======= ========= ======== ======== =======
cluster   x (um)   y (um)   gate    cluster   x (um)   y (um)   gate
========= ======== ======== ======= ========= ======== ======== =======
c00       188.3    40.2     yes     c21       130.1    122.3    no
c01       162.2    14.3     no      c22       190.3    118.5    yes
c02       205.5    7.3      yes     c23       34.0     36.5     no
c03       224.1    34.4     no      c24       102.3    22.8     yes
c04       158.1    8.4      yes     c25       136.2    24.2     no
c05       234.1    10.4     no      c26       106.0    108.7    yes
c06       194.3    36.0     yes     c27       66.3     90.7     no
c07       184.1    10.4     no      c28       158.0    100.2    yes
c08       218.2    16.5     yes     c29       214.2    66.6     no
c09       208.1    28.5     no      c30       112.1    82.6     yes
c10       196.0    18.5     yes     c31       234.2    54.5     no
c11       228.2    22.5     no      c32       8.1      60.5     yes
c12       144.1    76.5     yes     c33       98.2     144.3    no
c13       120.2    104.4    no      c34       202.1    92.3     yes
c14       86.5     78.7     yes     c35       48.1     62.5     no
c15       114.2    54.4     no      c36       200.1    146.3    yes
c16       32.1     86.4     yes     c37       44.2     144.3    no
c17       176.2    80.3     no      c38       56.1     7.0      yes
c18       72.2     44.1     yes     c39       144.2    146.5    no
c19       156.2    48.5     no      c40       82.1     100.0    yes
c20       52.1     116.0    yes     c41       26.1     10.4     no
========= ======== ======== ======= ========= ======== ======== =======

The places are the centres of each cluster's cells, from the die's
south-west corner. Clusters c00 to c11 stand beside the AXI block.

Metal-only ECOs
---------------

A fix after the base layers are made may change only M1 to M7 and the vias
between them. It may connect spare cells and change nets, but no cell may be
added, removed, moved or resized, and no cell may change its master to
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

Release 1.3.1 showed the method on release 1.3, and its tools stay:
``scripts/spare_eco.py`` maps a fix written gate by gate against the final
netlist onto the spares, stitches new flops into the chains and compares
the patched netlist with the synthesis of the patched RTL, every changed
net is routed again on M2 to M5 with every other net held as it was
(``scripts/hold_nets.py``, ``tools/route_changed.tcl``,
``scripts/splice_routes.py``), so the M6 and M7 masks and the V5 and V6 via
masks stay, and ``scripts/check_spares.py --fix`` holds the result to the
fix record. ``make eco-tools-test`` runs the whole chain on a small layout
with clusters of release 1.4's kinds. A net wired on M6 or M7 is not taken:
the fix takes another net of the same function, or the net ahead of a clock
leaf's buffer. Most ``s_axi_aclk`` nets are wired on M6, but the leaf net of
the AXI read gate's clock pin (``clknet_leaf_1_s_axi_aclk``, at 212.2 um by
5.7 um) runs on M2 and M3 alone, beside the AXI block, and can feed a spare
buffer that clocks new AXI registers, as ``spare_c01_buf`` did in release
1.3.1.

Hand-off views
--------------

``make views`` writes the views of the signed-off database to
``build/views/``. Run it after ``make signoff``, and give the sign-off run's
number as ``RUN`` (``make views RUN=nnn``) so that the manifest names it.
Every view is timed on the parasitics that sign-off extracted, which go out
with it, and each Liberty view comes from a layout session of its own.
``make abstract-compare`` then checks that the LEF abstract keeps release
1.3.1's outline and pins, and ``make views-release-compare`` compares the
views with release 1.4's (``tools/views_release_1_4``) and writes the
changes to ``build/views/release_compare.rst``. The views are written for
the 1.25 GHz grade. The Liberty views and parasitics serve both grades;
for the numeric SDC files at 1.1 GHz, write the views again with
``CLK_PERIOD_PS=909`` in the environment.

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

The SDC files load in a timer without the sign-off command's SDC procedures. Each port delay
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
029 and 032), within 1.01 ps for release 1.3.1 (run 034), and with no arc
beyond the 3 ps tolerance for releases 1.4 and 1.5 (runs 040 and 045).
Each corner's view is written in a session that loads that corner alone. From release 1.1 the
views carry no arcs for ``rst_n`` and ``s_axi_aresetn``, because both are
asynchronous and enter their own synchronizers. Their rules are under
Resets, and the numeric SDC bounds their delay to the synchronizers.

Changes against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins, their directions, the timing arcs, the SDC files' ports and the
16 scan chains with their ports, controls, lengths and polarities are
release 1.4's. The clocks' periods, the bounds on the reset pins and the
half-period budgets of the other ports are those of the 1.25 GHz grade, and
every value changed (run 045, ``make views-release-compare``), read at a
20 ps transition and a 10 fF load:

========================== ================================== ==================================
value                      release 1.4 to release 1.5, SS     FF
========================== ================================== ==================================
``clk`` insertion delay    119.3 to 242.6 ps, now 133.1 to    77.6 to 172.8 ps, now 86.4 to
                           234.9 ps                           163.7 ps
``s_axi_aclk`` insertion   267.3 to 276.6 ps, now 204.8 to    158.6 to 164.4 ps, now 125.2 to
                           214.4 ps                           132.3 ps
clock-to-output            up to 147.2 ps shorter, up to      up to 67.3 ps shorter, up to
                           28.1 ps longer                     4.8 ps longer
setup at the inputs        from 165.8 ps less to 48.1 ps      from 57.1 ps less to 36.8 ps
                           more (``s_axi_wstrb[0]``)          more
hold at the inputs         from 56.4 ps less to 21.6 ps       up to 35.7 ps less
                           more (``sym_data[21]``)
``clk`` pin capacitance    44.5 fF, now 2.52 fF               46.3 fF, now 3.02 fF
``test_mode`` capacitance  15.2 fF, now 32.3 fF               15.7 fF, now 33.1 fF
========================== ================================== ==================================

The ``test_mode`` net now also reaches the select cell of ``sym_ready``'s
reset mask beside the symbol pins, so size the driver of ``test_mode``,
which is static in operation, for the new load. A chip that held release
1.4 must time the block again with release 1.5's views, balance its clocks
to the new insertion delays and take the new scan description. The port
budgets themselves, counted from the mean arrival, are unchanged.

Known limits
------------

The memories have abstract, typical-only views in the kit. Every figure that
depends on their timing or power is therefore an estimate: the memory paths'
slack at SS and FF, the memories' 50 ps hold requirement at every corner,
their 18.9 mW of power and the static drop that it causes. One mutant of
the RTL survives the testbench, a decoding context's flush flag kept
through a reset, and the verification document gives the argument that it
changes no output.

The symbol inputs keep the least setup margin of the block at 1.25 GHz,
+17.6 to +21.6 ps at SS, since their hold at FF needs delay within the same
590 ps budget. Every logic cell has a whole spare cluster within 27.70 um,
inside the specification's 30 um, so a later ECO that places cells must keep
to that. The spare flops
beside the AXI block can be clocked by a metal-only fix through the read
gate's leaf net alone, since every other ``s_axi_aclk`` net near them is
wired on M6.
