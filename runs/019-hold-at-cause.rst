019: Hold repair at its cause
=============================

Run 018 ended with 7,935 hold buffers in its final database, 14.1% of its 56,408 logic cells. This run took
the same netlist (44,510 cells, RTL of 7e2fbe8) and die through a clock tree stage whose completion hook
(``flow/cts_post.tcl``) reorders the scan chains by clock leaf and clocks each memory earlier until its inputs
meet hold, both before timing repair. It was rebuilt from the floorplan, routed, mended by the ECO stage on
sign-off's parasitics (nothing to mend) and judged with
``signoff run --only slack,electrical,parasitics,clocks``. The whole sign-off of this flow follows in run 020,
on the RTL of commit fc14470.

Census
------

Repair names every hold buffer ``hold`` and a number, in the flow and in the ECO alike, and no other cell
carries that name. ``make hold-census HOLD_STAGE=7_eco`` (``scripts/hold_census.tcl`` and ``.py``) counts each
buffer under the worst fast-corner hold path through it and classes the path by its ends: a memory input (by
macro and pin group), a scan input or lockup latch (both flops on one leaf net, on two, or across a latch), a
functional path between registers, or a port. A buffer is dated by the first stage that holds it. The clock
tree hook writes each endpoint within 100 ps of a hold miss at FF before repair, and the census gives each
class's count under the 15 ps margin and its worst slack from that report.

Run 018, final database. The first two columns are the endpoints' FF hold slack before repair at the clock
tree, on the flow's estimates.

============================================  ===========  ==========  ======  ======  =====
class                                         under 15 ps  worst (ps)  at CTS  at GRT  final
============================================  ===========  ==========  ======  ======  =====
memory, message bank 0 east, data             157          0.0         340     7       347
memory, message bank 0 west, data             250          -8.1        330     0       330
memory, message bank 1 east, data             135          1.1         240     6       246
memory, message bank 1 west, data             256          -13.3       751     3       754
memory, message banks, address and enables    0            60.2        0       0       0
memory, sign 0 to 2, data                     20           -6.5        38      37      75
memory, sign and minima, address and enables  22           5.8         26      2       28
memory, minima 0 and 1, data                  0            24.3        0       7       7
memory, symbols, all pins                     0            20.6        0       0       0
scan, across a lockup latch                   0            39.4        0       0       0
scan, both flops on one leaf net              65           6.7         6       0       6
scan, flops on two leaf nets                  3,968        -23.2       3,908   887     4,795
functional register paths                     430          -17.0       344     819     1,163
ports, inputs                                 62           -34.8       168     9       177
ports, outputs                                1            10.4        2       3       5
all                                           5,366                    6,153   1,782   7,935
============================================  ===========  ==========  ======  ======  =====

Causes and fixes
----------------

Scan links on two leaf nets were 60% of the buffers. The stitching runs each chain up and down its strip of
the die in placement order, so 7,544 of the 12,549 links joined flops on different leaf nets. Such a link is a
bare QN-to-SI wire with about 40 ps of clock-to-output at FF, which must cover the skew between the two leaves
with the derates on their uncommon paths, the 8 ps uncertainty and the margin. The hook now deals each
domain's flops to the chains by leaf net, west to east, so that each chain keeps its flops in each domain (785
or 786 in all), its domain order and its lockup latches. Inside a chain the leaves run north on the west side
and south on the east, and inside a leaf each next flop is the nearest one left. Links between leaves fell to
471, and the scan wire grew from 27.2 to 28.9 mm. A first try that ordered each leaf by y alone needed 420 and
1,205 buffers, but its scan wire grew to 48.5 mm and setup at sign-off fell to +35.6 ps, so it was dropped.
The placed order is kept in ``scan_chains_3_place.tsv`` for the placed netlist's shift test.

The message memories' data pins were 21%. The memory views ask for 50 ps of hold at every corner, and at FF a
register's clock to QN and one mux (about 57 ps) cannot cover that with the uncertainty and the margin when
the memory is clocked with the registers. Feeding a memory's clock buffer from one net higher in the tree
takes 15 to 25 ps off its clock at FF and costs its input paths up to twice that in setup at SS, which its read
paths gain (bank 1 west, on placement estimates before repair):

================================  ===============  ===============  ================
feed of the memory's buffer       input hold, FF   input setup, SS  read setup, SS
================================  ===============  ===============  ================
``clknet_4_0__f_clk`` (run 018)    -13.3 ps         +89.9 ps         +400.1 ps
``clknet_3_0_0_clk``               +0.9 ps          +74.4 ps         +419.6 ps
``clknet_leaf_0_clk`` (chosen)     +23.5 ps         +32.0 ps         +468.7 ps
``clknet_1_0__f_clk``              +57.9 ps         -21.8 ps         +532.7 ps
================================  ===============  ===============  ================

Delay cells on a data pin cost the same setup on every path through the pin, while the earlier clock also
gives setup to the read paths. The hook therefore steps each memory up the tree until its inputs meet the hold
margin, and takes back a step that would leave their setup under the setup margin (5 ps) before repair. In
the final database the message memories' data setup at SS rose from 132 to 207 ps to 195 to 264 ps, and
their read setup from 360 to 456 ps to 429 to 487 ps.

``HOLD_SLACK_MARGIN`` stays at 15 ps. The flow's last hold repair is at global routing, on its own estimates.
Over runs 009 to 018 sign-off's worst hold came out 4 to 6 ps under the margin (+9.2, +11.1, +10.6 and
+10.8 ps), and endpoint by endpoint the extracted FF hold slack fell up to 8.3 ps under the global-route
estimate near the margin, and 8 to 9 ps at the first percentile of all endpoints. Timing the block flat in a
top costs a further 4 to 6 ps. The data do not support a smaller margin.

Results
-------

::

    PASS  electrical   13 of 13 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  slack        36 of 36 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 624 s
    figures: period_ns=0.909 setup_slack_ns=0.042016 hold_slack_ns=0.013332
      setup/func/SS  0.042016 ns  u_demapper.u_lane0.eighth[1][1][0][0]$_DFF_P_/QN to u_demapper.u_lane0.partial_c3[1][0][7]$_DFF_P_/D
      hold/func/FF   0.013332 ns  gen_lane[53].u_check_lane.gen_rold[1].state[14]$_DFF_P_/QN to gen_lane[61]...state[13]$_DFF_P_/SI

====================================================  ================  ==============
figure                                                run 018           run 019
====================================================  ================  ==============
hold buffers at the clock tree, global route, ECO     6,153, 1,782, 0   547, 1,484, 0
hold buffers in the final database                    7,935             2,031
of them memory inputs                                 1,789             11
of them scan links                                    4,801             316
of them functional register paths                     1,163             1,510
of them ports                                         182               194
endpoints under 15 ps before repair (FF)              5,366             503
logic cells, final                                    56,408            50,440
cell area, final                                      9,103.0 um2       8,637.2 um2
hold buffer area                                      627.4 um2         160.5 um2
setup at SS, sign-off                                 +61.0 ps          +42.0 ps
hold at FF, sign-off                                  +10.8 ps          +13.3 ps
hold between the clocks at FF                         +15.4 ps          +17.7 ps
port registers from their mean, SS (at most 45.5 ps)  18.5 ps           23.8 ps
clock-pin slew, TT (at most 60 ps)                    31.8 ps           32.5 ps
====================================================  ================  ==============

Setup at SS fell by 19 ps, on the demapper path of run 018. The clocks of the worst 408 endpoints moved by
3 ps, but their data paths are 54 ps slower on average. Repair sized the design differently, resized 8,127
cells at global routing against 3,898, and left fewer SLVT cells (1.4% against 2.3%). The cell area outside the
hold buffers is the same. The register tree's mean arrival moved 5 ps later at SS, because the memory buffers
now load nets higher in the tree.

The scan shift passed on 6_final and 7_eco through all 16 reordered chains, and the floorplan check passed.
Power, the static drop, DRC, LVS, the equivalence proofs and the gate-level runs were not run on this layout.
Functional register paths are now the largest class: most run from a check lane's ``min1``, ``min2`` and
``index`` behind the state clock gate to its ``gen_rnew`` registers behind two other gates, whose branches
split at the second level of the tree. The input ports' class (``sym_data`` to ``u_sym_in.beat_data``) was not
looked at.
