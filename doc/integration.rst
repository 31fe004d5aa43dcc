Integration notes
=================

``ldpc_decoder`` is a flat hard block for ASAP7 with the metal stack cut to
M1 to M7. The chip carries 32 copies, four for each port of the octal PHY,
and each copy takes one frame every 1,408 cycles of its 1.1 GHz core clock.
This page lists what you need to place, connect and time the block at the
chip level. Ports, registers and frame formats are in the interface
description.

Outline and pins
----------------

The die is 242.838 x 153.900 um (37,373 um2), with a core of 238.518 x
149.580 um inset by 2.16 um on every side. The core is 1.6:1 and was sized
for 46% utilization at the floorplan from the first netlists. The outline
stays fixed since, and the current netlist fills 45.9% of the core at the
floorplan.

=============== ====== ======= ===========================================================
interface       edge   layer   ports
=============== ====== ======= ===========================================================
symbol input    west   M4      ``sym_data[31:0]``, ``sym_valid``, ``sym_last``, ``sym_ready``
decoded output  east   M4      ``dec_data[63:0]``, ``dec_valid``, ``dec_last``, ``dec_fail``, ``dec_ready``
control         south  M5      the AXI4-Lite slave ``s_axi_*``
clocks, resets  south  M5      ``clk``, ``s_axi_aclk``, ``rst_n``, ``s_axi_aresetn``
test            south  M5      ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
=============== ====== ======= ===========================================================

Nothing of the block lies above M7. Over-the-block routing at the chip level
is limited to what the block's M7 power straps leave free.

Clocks
------

``s_axi_aclk`` must be divided by two from the core clock outside the block,
with its rising edges on every second rising edge of ``clk``. The block
times the two clocks together and has no synchronizer between them, so the
divided clock must arrive at the block's pin with the same insertion delay
as ``clk``. The block was closed with 30 ps of skew between the two pins in
either direction added to the uncertainty of every path between the clocks,
so the chip must keep the skew between the rising edges of ``s_axi_aclk``
and ``clk`` at the block's pins within 30 ps at every corner, and check it in
its own timing. The block's Liberty view does not show its inner paths
between the two clocks, so the chip's timing of the view alone does not
cover this. Both clocks run at 100 MHz, in phase, in scan shift.

Timing budgets
--------------

The block was closed against these external delays, counted from the mean
clock arrival at the block's own registers. The chip must keep within them.

=============== ====================== =============================================
interface       external delay         note
=============== ====================== =============================================
symbol input    590 ps in, 590 ps out  the port's dealer drives four decoders, so the input is registered right behind the west pins
decoded output  410 ps in, 410 ps out
AXI4-Lite       910 ps in and out      half of the AXI period
other ports     50% of their period
=============== ====================== =============================================

``rst_n`` and ``s_axi_aresetn`` are asynchronous. Each must be held low for
at least three cycles of its clock with the clock running. The block
synchronizes each pin in both directions, so its outputs change only after
clock edges, also when a reset asserts. A core reset loses every frame that
the block holds, so the port that deals frames to the block must restart its
dealing and collecting order after it.

Power
-----

The grid has rails on M1 and M2 and straps on M5, M6 and M7, and uses at most
20% of the tracks of any layer from M3 up (M5 13.4%, M6 18.9%, M7 16.6%). The
package redistribution layer feeds the M7 straps at points on a 40 um
lattice.

Place the block on the bump lattice so that the die centre lies at the centre
of a lattice cell. The lattice columns are then at x = 21.419 + 40i um
(i = 0 to 5) and the rows at y = 16.95 + 40j um (j = 0 to 3) from the die's
south-west corner. The bumps alternate VDD and VSS in a checkerboard, with VDD
where i + j is even, which gives 12 feed points for each net, the most that a
40 um lattice puts on this core. Each lattice column and row carries a VDD and
a VSS strap pair on M7 and M6, and the redistribution layer must join each
bump to the crossing of its own net's straps, 0.36 to 0.41 um west and south
of the lattice point for VDD and east and north of it for VSS.

The static drop limit of 3% per rail is the block's own share of the chip's
budget, and the chip's drop from the bumps to the block adds to it. With the
specification's memory power the block's own drop is 1.77% on VDD and 2.01%
on VSS at sign-off (run 017).

Test
----

Every flop except those of the two reset synchronizers is a scan flop on one
of 16 chains, ``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan flop has only
an inverting output, so a chain can invert its data. The run records give
each chain's length and inversion. Set ``test_mode`` high for scan, which
also bypasses the reset synchronizers and opens every clock gate while
``scan_en`` is high.

Hand-off views
--------------

``make views`` writes the views of the signed-off database, the ECO stage,
to ``build/views/``. Run it after ``make signoff``, and give the sign-off
run's number as ``RUN`` (``make views RUN=nnn``) so that the manifest names
it. Every view is timed on the parasitics that sign-off extracted, which go
out with it, and each Liberty view comes from a layout session of its own.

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
same. The memories have abstract, typical-only views in the kit, so every
figure that depends on their timing or power is an estimate.
