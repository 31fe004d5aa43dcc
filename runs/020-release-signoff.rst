020: Release layout, whole sign-off and census
==============================================

``make signoff SIGNOFF_RECORD=--record`` at commit 2b748c1 synthesized the RTL of commit fc14470, laid it out
with the flow of run 019 (chains reordered by leaf, memories clocked earlier), mended nothing in the ECO stage
and signed off its database in both modes at SS, TT and FF. It ended SIGNOFF PASS, and its figures are in
``runs/signoff.csv``. This database is the one that release 1.0 hands off.

RTL change
----------

The project's equivalence proof had let unknown values of the RTL take any value. Each demapper lane read an
11-entry table of reduced squares with a 4-bit offset, and synthesis warned that the index could run past the
table's end, where the RTL gives an unknown value. The table now has an entry for each of the 16 offset values.
``make demap-unit`` compared the lane with the model at all 65,536 coordinate pairs (0 mismatches, and exactly
one on a table with one wrong entry), and the bench, coverage (100% of lines and branches) and mutants (30 of 30
and 19 of 20) passed on the new RTL. Synthesis gave 45,827 cells, 1,317 more than before, with the gate mix
changed over the whole netlist, while the lane alone synthesizes to 9 cells fewer.

The equivalence job now holds unknown values of the RTL strict, so none of them can be filled to suit the
netlist. Both proofs, of the synthesized and of the placed netlist, passed with the scan enable and test mode
held at 0, registers matched without a one-to-one pairing, and the ten memories compared at their pins.
Glitches on clocks and resets went unchecked, since the timing sign-off covers them. The tools' log excerpts
give the verdict and the setting.

The strict job also proved the placed netlist of the earlier RTL (the placement of run 018), so the read past
the table's end never reached an output there either. With the full table no proof has to show that, and the
synthesis warning is gone.

Sign-off report
---------------

::

    PASS  equiv        6 of 6 items passed, 137 s
    PASS  slack        36 of 36 items passed, 763 s
    PASS  power        4 of 4 items passed, 1037 s
    PASS  clocks       16 of 16 items passed, 1195 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  gatesim      24 of 24 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 2129 s
    PASS  mutants      2 of 2 items passed, 2151 s
            note: survivor 95 (control): rtl/decode_context.sv:76: u_frame_ctrl.gen_context[0].u_context.rst_n
              stuck at 1 in 'if (!rst_n) begin', in the logic of u_frame_ctrl.gen_context[1].u_context.flush
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=2499 bench_frame_interval_cycles=1302 synth_cells=45827 die_area_um2=37373
      core_area_um2=35678 cell_area_um2=8651.4 wire_length_um=4.5796e+05 power_mw=46.976 period_ns=0.909
      setup_slack_ns=0.049522 hold_slack_ns=0.010324
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same database: the scan shift through all 16 reordered chains, the
four-state run, the SLVT share (2.5%), the grid's track share, the stack check, the floorplan check, the bench
figures and the drop estimate with the specification's memory power (1.79% on VDD, 2.05% on VSS).

Hold buffers and figures against run 018
----------------------------------------

``make hold-census HOLD_STAGE=7_eco`` on this run's database:

============================================  ===========  ==========  ======  ======  =====
class                                         under 15 ps  worst (ps)  at CTS  at GRT  final
============================================  ===========  ==========  ======  ======  =====
memory, message banks, data                   0            17.2        8       4       12
memory, sign 0 to 2, data                     2            10.4        18      52      70
memory, minima 0 and 1, data                  0            29.9        0       3       3
memory, symbols, data                         0            27.4        0       0       0
memory, every address and enable              0            23.3        0       0       0
scan, across a lockup latch                   0            51.7        0       0       0
scan, both flops on one leaf net              83           6.4         43      1       44
scan, flops on two leaf nets                  117          -19.2       132     72      204
functional register paths                     96           -23.1       92      474     566
ports, inputs                                 65           -30.3       158     21      179
ports, outputs                                1            14.6        2       2       4
all                                           364                      453     629     1,082
============================================  ===========  ==========  ======  ======  =====

=====================================================  ================  ================
figure                                                 run 018           run 020
=====================================================  ================  ================
hold buffers in the final database                     7,935             1,082
of them memory inputs                                  1,789             85
of them scan links                                     4,801             248
of them functional register paths                      1,163             566
of them ports                                          182               183
synthesized cells                                      44,510            45,827
placed cells, final                                    56,408            50,813
cell area, final                                       9,103.0 um2       8,651.4 um2
utilization of the core, final                         49.2%             48.0%
power at TT on the workload                            47.33 mW          46.98 mW
of it memories (the specification's figure)            18.89 mW          18.90 mW
setup at SS, functional                                +61.0 ps          +49.5 ps
hold at FF, both modes                                 +10.8 ps          +10.3 ps
static drop, VDD and VSS                               1.77%, 2.01%      1.75%, 1.96%
clock-pin slew                                         31.8 ps           35.7 ps
port registers from their mean, SS (at most 45.5 ps)   18.5 ps           35.1 ps
clock skew at the registers                            42.0 ps           68.6 ps
=====================================================  ================  ================

The hold buffers fell to 14% of run 018's, and the cell area by 5%. Power fell by 0.35 mW. The clock skew rose
because the memories are clocked up to 100 ps ahead of the registers, and the port registers spread further
from the mean, within their limit.

Setup at SS is 11.5 ps lower than in run 018 and 7.5 ps higher than in run 019. The worst paths now run from
the recovery's candidate registers to its uncoded-bit registers. Hold at FF is set by a scan input path into the
recovery's candidate registers, 4.7 ps under the 15 ps margin of the flow's repair, as the margin allows.

Numeric SDC against sign-off
----------------------------

``make views RUN=020`` wrote the hand-off views of this database, and ``make views-timing`` timed it in the
layout tool with each corner's numeric functional SDC and the handed-off SPEF:

=======  ================  ===========  ================  ===========
corner   setup, views      sign-off     hold, views       sign-off
=======  ================  ===========  ================  ===========
SS       +49.27 ps         +49.52 ps    +25.17 ps         +26.17 ps
TT       +141.77 ps        +143.00 ps   +15.39 ps         +16.08 ps
FF       +177.67 ps        +177.99 ps   +10.05 ps         +10.32 ps
=======  ================  ===========  ================  ===========

The numeric SDC gives sign-off's worst slack within 1.3 ps in every case. The rest is the layout tool's own
delay calculation: on the database of run 018, the same SDC files timed in OpenROAD, the timer that sign-off
runs, on sign-off's export of the database gave sign-off's hold exactly at every corner and its setup exactly
at SS, within 0.05 ps at TT and 0.35 ps at FF. Those two setup figures are port paths. Sign-off counts a
budget from the late or early arrival of the one register nearest the mean, and the SDC from the mean of all
late or early arrivals. Between the two clocks, the worst hold at FF is +17.6 ps (``clk`` to ``s_axi_aclk``)
and the worst setup +120.3 ps at SS (``s_axi_aclk`` to ``clk``), with the 30 ps pin skew in the uncertainty.

Open
----

Functional register paths and the input ports are now the largest hold classes. The memories' figures rest
on their typical-only views.
