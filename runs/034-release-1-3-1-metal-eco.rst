034: Release 1.3.1, the STATUS register as a metal-only ECO
===========================================================

``make eco-signoff SIGNOFF_RECORD=--record`` at commit f7df55a started from release 1.3's database, rebuilt on
this machine by ``make final``, the parasitics run and ``make eco`` (the release stage's log reads ``eco: setup
21.6 ps, hold 10.5 ps``, as in run 032), and held its final DEF to ``eco/release_1_3.sha256``. It then laid
release 1.3.1's STATUS register into release 1.3's spare cells and signed the result off with
``signoff/ldpc_decoder_eco.toml``: SIGNOFF PASS with 29 checks passed, and the project's own ten checks
passed. The own checks ran after commit e7835d5, which names the spare flops in the equivalence proof's copy
of the netlist; the ECO stage that it remade wrote a byte-identical DEF. Sign-off took 2,358 s and the own
checks 352 s, and make exited 0.

::

    build/flow/results/asap7/ldpc_decoder/base/7_eco.def: OK
    spare_eco: 14624 endpoints compared over 4096 random patterns, 0 differ
    spare_eco: 10 of 10 fix endpoints equal exhaustively
    spare_eco: 170 pins moved, 42 new nets, 93 nets changed, 42 spares used in 7 clusters
    route_changed: 0 violations after detailed route
    metal_eco: new paths: setup 73.7 ps, hold 23.1 ps (margins 10 and 14 ps)
    PASS  frozen       8 of 8 items passed, 184 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS ldpc_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    10 passed, 0 failed, 0 skipped

The change
----------

``eco/rtl.patch`` adds STATUS to release 1.3's RTL (interface, section STATUS): the flags and the register
that marks a clear request as seen in ``frame_ctrl``, beside the counters, and the STATUS address register,
the two clear request registers and the OKAY responses in ``axi_regs``. The fix itself is
``eco/status_fix.txt``: 36 gates and six flops written against the nets of release 1.3's final netlist.
``scripts/spare_eco.py`` took a spare for each in the cluster that keeps the wires shortest, with wire beyond
45 um weighted ten times, let an ``AOI22x1``, ``OAI22x1``, ``AO32x1`` or ``XNOR2x1`` stand in for a NOR2,
NAND2, AO21 or inverter where its own kind was taken, and compared the patched netlist with the synthesis of
the patched RTL. The six new flops entered chains 11, 13 and 15 ahead of the nearest flop of their clock
domain. ``hold_nets.py`` made every other net a special net in a scratch DEF, the router routed the 93
changed nets on M2 to M5 in 7 s, and ``splice_routes.py`` put their wiring into the patched DEF, every other
line unchanged.

=========================================== ====================================================================
item                                        figure
=========================================== ====================================================================
spares used                                 42 in 7 clusters: 6 flops, 2 buffers, 34 gates (interface notes)
nets rerouted                               93 (sign-off's figure): 42 new, 51 that gain or lose a pin
layers of the new wiring                    M1 to M5 and V1 to V4; every M6, M7, V5 and V6 shape unchanged
cells added, removed, moved, resized        0, 0, 0, 0 ([frozen] base_layers, pins, outline, ports: 0 changes)
wire length                                 468,133 um (release 1.3: 466,029 um)
spares left                                 618; 33 whole clusters, reach 66.0 um (not judged)
=========================================== ====================================================================

New paths
---------

The ECO stage's own timing (OpenRCX with the kit's rules, both corners in one session) of the three kinds of
new path, worst path of each:

================================ ================================================ =========== ===========
path                             worst, setup and hold                            setup SS    hold FF
================================ ================================================ =========== ===========
event to flag                    clock gate enables of the counters to the flags  +172.3 ps   +90.0 ps
clearing write across to clk     clear request registers to the flags, and to     +195.4 ps   +26.5 ps
                                 the seen register
flag to read data                flags to ``s_axi_rdata[1:0]``                    +256.3 ps   +113.3 ps
any path through a new net       ``s_axi_araddr[7]`` to ``s_axi_rdata[1]``, and   +73.7 ps    +23.1 ps
                                 a new AXI flop's scan link
================================ ================================================ =========== ===========

Sign-off's worst paths are release 1.3's: setup +30.4 ps on ``sym_data[31]`` at SS and hold +16.7 ps at FF.
The new ``clk`` flops hang on the leaves of the flops that follow them in their chains (``clknet_leaf_73``,
``_74`` and ``_85``). Every ``s_axi_aclk`` leaf is wired on M6, so the three new AXI flops hang on
``spare_c01_buf``, fed from ``clknet_1_0_0_s_axi_aclk``. Their clocks arrive 157.3 to 161.2 ps after the pin
at FF, against release 1.3's earliest AXI register at 169.1 ps, and the latest AXI register's arrival at SS
moves from 366.6 to 372.2 ps. The ``clk`` tree's arrivals stay 161.4 to 380.4 ps.

Before and after
----------------

===================================== ================== ==================
figure                                release 1.3 (032)  release 1.3.1 (034)
===================================== ================== ==================
power at TT on the workload           43.314 mW          43.326 mW
setup at SS, functional mode          +30.7 ps           +30.4 ps
hold at FF, both modes                +16.7 ps           +16.7 ps
scan shift setup at SS                +4,302.9 ps        +4,203.6 ps
port register skew at SS              13.5 ps            27.0 ps, ``spare_c01_flop`` on the AXI clock (limit 90.9 ps)
static drop, VDD and VSS (sign-off)   1.73%, 2.01%       1.73%, 2.01%
own drop estimate, VDD and VSS        1.75%, 2.14%       1.75%, 2.15%
synthesized cells                     44,634             45,549 (patched RTL)
placed cells, cell area               52,451, 8,859 um2  52,451, 8,859 um2
bench frame interval, latency         1,302, 2,499       1,302, 2,499
coverage, lines and branches          100%, 100%         100% of 845, 100% of 394
mutants, all and control              30 of 30, 19 of 20 30 of 30, 19 of 20
===================================== ================== ==================

Checks
------

Sign-off's ``rtl`` proved the final netlist equal to the patched RTL (18 of 39,857 compare points, all in
the demapper's lanes, rest on random cycles, as the check notes), and ``equiv`` to the patched synthesis:
12,577 registers' next states and 109 outputs. Its gate simulation ran the bench on the final netlist. The
project's own checks: the bench's new checks on release 1.3's RTL (all 12 runs fail first on ``read of 0x04:
rresp 10, expected 00``), the equivalence proof of the named final netlist (EQUIVALENT), the scan shift
through all 16 chains (chain 11 787 flops, chain 13 786, chain 15 789), the four-state run, SLVT share, grid
share and stack, the floorplan check with the fix record, the spare census against the fix record and its
faults (a spare outside the record connected fails), the bench figures and the drop estimate.

Sign-off's mutant draw took no mutant in the new logic. Of 17 hand-made faults of the STATUS logic the bench
caught 15; the two survivors, a seen register fed by one request bit or by the AND of both, led to a further
check of the timing sweep (each flag cleared alone), which catches both (verification document, section
Release 1.3.1 STATUS bench). That check and a corrected comment in the RTL patch came after this run: the
synthesis of the patched RTL and the final DEF stayed byte for byte the same, and the release's commit was
signed off from a clean checkout with them.

Hand-off views
--------------

``make eco-views RUN=034`` wrote release 1.3.1's views from this database, its scan description with the six
new flops on chains 11, 13 and 15 from the fix record. ``make eco-views-compare`` compared 276 arcs at SS, TT
and FF with the block's own timing, setup and hold within 0.46 ps and delays within 1.01 ps, ``make eco-views-timing`` timed the
database with each corner's numeric SDC within 1.3 ps of sign-off's worst setup and hold (FF: setup 166.7,
hold 15.5 ps against 166.8 and 16.7 ps), and ``make eco-abstract-compare`` found the LEF abstract's 241 pins
and outline equal to release 1.1's.

What failed on the way
----------------------

- The first mapping took ``s_axi_wdata[0]`` from the first buffer of its hold chain, and the port's hold to
  the clear request register was 9.9 ps. It now takes the input buffer's output, behind the chain.
- Hung directly on ``clknet_2_0__f_s_axi_aclk``, the three AXI flops and their wire slowed the leaf buffers
  on that net: the hold of ``s_axi_bready`` to ``bvalid`` fell from 17.2 to 11.2 ps. Behind a spare buffer
  fed from the same net, the flops were clocked 10 to 15 ps after the others, and a scan link into one of them
  held only 5.0 ps. Fed from one level higher, the buffer clocks them about 10 ps early.
- Clocked early, the clear request registers gave the seen register 6.5 ps of hold across the clocks. One
  spare buffer gave 13.2 to 15.7 ps, two give 26.5 ps.
- The flags' read gate took the core reset from the last buffers of its tree, and the path to
  ``s_axi_rdata[0]`` kept 10.4 ps of setup through the read data's hold buffers. It takes the reset from a
  buffer early in the tree now (+73.7 ps worst through any new net).
- A first sign-off of an earlier layout failed ``design``, with 13 bench runs against the limit of 12 (the
  STATUS cases now end the run ``axi``), and ``electrical``, with four pins over the 320 ps slew limit
  (341 ps at ``spare_c11_inv_1/A``) on nets of up to 124 um driven by x1 spares. The assignment now weights
  wire beyond 45 um ten times, and the ECO stage fails on any slew or capacitance violation.
- The own equivalence proof of the final netlist ended undecided twice (no relation found between the
  registers) until the spare flops took the names of the registers that they stand for.

Not checked: the ECO stage's clock arrivals and path slacks come from its own extraction, with both corners
in one session; sign-off's figures are those of its own extraction, one corner at a time.
