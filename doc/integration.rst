Integration notes
=================

``ldpc_decoder`` is a flat hard block for ASAP7 with the metal stack cut to
M1 to M7. The chip carries 32 copies, four for each port of the octal PHY,
and each copy takes one frame every 1,408 cycles of its 1.1 GHz core clock.
This page lists what you need to place, connect, power, time and test the
block at the chip level. Ports, registers and frame formats are in the
interface description. Release 1.4 hands off the database of run 040,
release 1.3.1's function built again from the RTL in every layer. It
replaces release 1.3.1 in the chip: the outline, pins, supply bumps, grid
and port budgets are the same, but the clock pin's load, every insertion
delay and timing arc of the views and the scan chains' contents changed.
Every figure on this page is release 1.4's, and the release notes give those
of the earlier releases.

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
``clk``         SS       119.3 ps         242.6 ps         274.4 ps
``clk``         TT       93.9 ps          195.5 ps         202.7 ps
``clk``         FF       77.6 ps          172.8 ps         169.6 ps
``s_axi_aclk``  SS       267.3 ps         276.6 ps         271.4 ps
``s_axi_aclk``  TT       198.1 ps         204.7 ps         198.8 ps
``s_axi_aclk``  FF       158.6 ps         164.4 ps         158.2 ps
=============== ======== ================ ================ ================

The ``clk`` pin loads 44.5 fF at SS (46.3 fF at FF), against 2.6 fF in
release 1.3.1, because the clock tree stage feeds three memories' clock
buffers, at the north edge and beside the check state memories, from the
port net itself (design review, finding 36). The mean arrivals count from
the SDC's driving cell, a ``BUFx4``, whose delay into that load lies in
them and not in the Liberty's clock tree paths, so the latest path at SS
reads less than the mean. Size the chip's clock driver at each copy's pin
for that load, and balance its tree to the new insertion delays, which at
SS are 60 to 107 ps shorter than release 1.3.1's.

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

The block draws 43.0 mW at TT on the workload (42.981 mW in run 040,
against 43.326 mW in release 1.3.1, 43.709 mW in release 1.2 and 46.98 mW in
releases 1.0 and 1.1), of which the ten memories take 18.9 mW, the
specification's figure for them, since the kit's memory views carry only a
placeholder. Every supply current returns through VSS, so both rails carry
the same 61 mA at 0.7 V. The workload keeps the decoder busy, with a frame
every 1,302 cycles, so a chip whose ports carry less traffic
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
is 1.73% on VDD and 1.95% on VSS, against the limit of 3% for each rail.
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

Release 1.4's chains keep the number of chains and the clock domain split
of the earlier releases, but hold other flops, and 14 of them change their
length by one to three flops and with it their output polarity against
release 1.3.1's. A chip's test program for release 1.3.1 must take release
1.4's scan description. The 39 spare flops are on no chain.

``ldpc_decoder_scan.txt`` and ``.json`` in the hand-off views give every
chain, and the JSON file every element in shift order.

Spare cells
-----------

Release 1.4 carries 39 clusters of spare cells, 645 cells in all (1.25% of
the 51,517 placed cells and 0.90% of their area), for metal-only ECOs on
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

Every placed logic cell has a whole cluster within 29.05 um (run 041; Manhattan, from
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
c00       190.6    40.1     yes     c20       189.9    108.4    yes
c01       206.1    7.2      no      c21       48.1     118.4    no
c02       162.2    12.4     yes     c22       36.1     34.2     yes
c03       226.1    36.5     no      c23       146.4    100.3    no
c04       184.2    34.3     yes     c24       126.3    42.4     yes
c05       158.1    6.9      no      c25       66.1     52.5     no
c06       234.1    10.5     yes     c26       104.3    102.3    yes
c07       184.1    8.5      no      c27       134.1    136.5    no
c08       218.1    18.4     yes     c28       102.2    14.3     yes
c09       196.1    20.4     no      c29       198.1    138.4    no
c10       208.1    30.5     yes     c30       174.3    67.0     yes
c11       222.2    7.2      no      c31       136.1    18.4     no
c12       138.2    82.2     yes     c32       22.1     78.3     yes
c13       100.1    68.3     no      c33       234.2    70.3     no
c14       116.2    112.5    yes     c34       204.1    82.3     yes
c15       171.9    74.5     no      c35       52.2     146.5    no
c16       32.5     82.6     yes     c36       98.1     142.6    yes
c17       144.3    46.4     no      c37       58.1     7.0      yes
c18       70.0     90.5     yes     c38       26.1     8.4      yes
c19       90.2     39.0     no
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
views with release 1.3.1's (``tools/views_release_1_3_1``) and writes the
changes to ``build/views/release_compare.rst``.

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
beyond the 3 ps tolerance for release 1.4 (run 040). Each corner's view is written in a session that loads that corner
alone. From release 1.1 the
views carry no arcs for ``rst_n`` and ``s_axi_aresetn``, because both are
asynchronous and enter their own synchronizers. Their rules are under
Resets, and the numeric SDC bounds their delay to the synchronizers.

Changes against release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins, their directions, the timing arcs, the SDC files' ports and the
16 scan chains with their ports and controls are release 1.3.1's. Every
value changed (run 040, ``make views-release-compare``), read at a 20 ps
transition and a 10 fF load:

========================= ================================= =================================
value                     release 1.3.1 to release 1.4, SS  FF
========================= ================================= =================================
``clk`` insertion delay   179.8 to 349.2 ps, now 119.3 to   100.7 to 201.0 ps, now 77.6 to
                          242.6 ps                          172.8 ps
``s_axi_aclk`` insertion  315.5 to 354.2 ps, now 267.3 to   168.5 to 195.0 ps, now 158.6 to
                          276.6 ps                          164.4 ps
clock-to-output           up to 139.4 ps shorter            up to 52.5 ps shorter, up to
                                                            4.7 ps longer
setup at the inputs       from 266.1 ps less to 127.8 ps    from 139.5 ps less to 48.7 ps
                          more (``s_axi_wdata[11]``)        more
hold at the inputs        from 116.2 ps less to 60.4 ps     from 43.1 ps less to 37.7 ps
                          more (``s_axi_awaddr[3]``)        more
``clk`` pin capacitance   2.6 fF, now 44.5 fF               3.0 fF, now 46.3 fF
mean arrival, early and    ``clk`` 43.2 and 52.1 ps, AXI     ``clk`` 8.7 and 10.1 ps, AXI
late, and with it every    68.8 and 80.1 ps earlier          25.7 and 30.1 ps earlier
numeric SDC port delay
========================= ================================= =================================

A chip that held release 1.3.1 must time the block again with release
1.4's views, balance its clocks to the new insertion delays and take the
new scan description. The port budgets themselves, counted from the mean
arrival, are unchanged.

Known limits
------------

The memories have abstract, typical-only views in the kit. Every figure that
depends on their timing or power is therefore an estimate: the memory paths'
slack at SS and FF, the memories' 50 ps hold requirement at every corner,
their 18.9 mW of power and the static drop that it causes. One mutant of
the RTL survives the testbench, a decoding context's flush flag kept
through a reset, and the verification document gives the argument that it
changes no output.

The ``clk`` pin's load of 44.5 fF comes from three memory clock buffers on
the port net (Clocks), a consequence of the memories' routing allowance in
the clock tree stage, to be set again in a later release. Every logic cell
has a whole spare cluster within 29.05 um, just inside the specification's
30 um, so a later ECO that places cells must keep to that. The spare flops
beside the AXI block can be clocked by a metal-only fix through the read
gate's leaf net alone, since every other ``s_axi_aclk`` net near them is
wired on M6.
