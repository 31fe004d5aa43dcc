023: Release 1.1, the SLVERR responses as a functional ECO
==========================================================

``make eco-signoff SIGNOFF_RECORD=--record`` at commit 81617eb laid release 1.1's change into the signed-off
database of release 1.0 (run 020) and signed off the result. It ended SIGNOFF PASS with 29 checks passed, and
its figures are in ``runs/signoff.csv`` under ``ldpc_decoder_eco``. The project's own checks passed on the same
database. This database is the one that release 1.1 hands off.

The change
----------

From release 1.1 the AXI slave answers a write to any offset but CONFIG, and a read outside the register map,
with SLVERR. ``eco/rtl.patch`` adds two registers to ``axi_regs``: ``write_error``, loaded where a write takes
effect, and ``read_error``, loaded where a read address is accepted. Both are cleared by the AXI reset, and
bit 1 of ``s_axi_bresp`` and ``s_axi_rresp`` follows them. ``eco/tb.patch`` adds the bench's checks
(verification document, section Release 1.1 bench). ``make eco-source`` applies both patches to a copy of the
sources in ``build/eco/source``, and rtl/ and tb/ stay those of release 1.0.

``make eco-tests-first`` ran the new bench on release 1.0's RTL. The three runs with the new checks failed
there, each first on a response, and the other nine passed:

::

    tests_first: test=axi FAIL as expected ERROR cycle 52: read of 0x04: rresp 00, expected 10
    tests_first: test=reset_axi FAIL as expected ERROR cycle 4360: write to 0x40: bresp 00, expected 10
    tests_first: test=reset_core FAIL as expected ERROR cycle 3180: write to 0x10: bresp 00, expected 10
    tests_first: PASS, 12 runs

On the patched RTL the bench, coverage (100% of lines and branches) and mutants (30 of 30 and 19 of 20, with
mutant 95 the only survivor) passed.

The patch of the database
-------------------------

Synthesis of the patched RTL gave 45,420 cells against release 1.0's 45,837, with the gate mix changed all over
the netlist, so the ECO takes from it only what changed. ``scripts/functional_eco.py`` compares every register,
clock gate and memory input and every output port of the new netlist with the released database by random
simulation of 4,096 patterns. Four endpoints differ: the data pins of the two new registers and the ports
``s_axi_bresp[1]`` and ``s_axi_rresp[1]``. Their cones are copied into the database down to nets that the
release already has. A released net is taken only where it depends on the same leaves, at most 16 of them, and
equals the new net under every assignment of those leaves. 14 released nets serve so: the AXI reset, the read
handshake, buffered bits 0 to 4 of ``s_axi_araddr`` and the decode of bits 5 to 7.

====================================  ============================================================================
What                                  Count
====================================  ============================================================================
cells added                           18: two SDFHx1 registers, 16 gates (AND5 x2, AND4 x2, OR5, OR3, AO32, AND2,
                                      NAND2 x2, NOR2, INV x5)
cells removed                         2: the tie cells that held ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` low
released cells moved or resized       0
nets rerouted                         36: 17 new, 3 laid anew (the two response ports and the scan link into
                                      ``s_axi_rdata[2]``), 16 released nets extended to new loads
fill                                  807 cells cleared around the new cells, 786 put back, 21 displaced, 39 new
====================================  ============================================================================

The layout stage (``flow/functional_eco.tcl``) reads the released database and sign-off's parasitics of run
020. Every released cell is locked while the new cells are legalized, each within 4.2 um of the mean of the
pins that it connects, beside the AXI registers. Both registers hang on the nearest leaf of the ungated
``s_axi_aclk`` tree (``clknet_leaf_2`` and ``clknet_leaf_3``), and both enter chain 15 between
``u_axi_regs.config_max_iter[2]`` and ``u_axi_regs.s_axi_rdata[2]``, where they add 2.2 um of scan wire.
Chain 15 grows from 786 to 788 flops and stays true, and no scan output port changes its driver. The new data
and scan pins met hold with the flow's 15 ps margin without padding. The changed nets were then routed
incrementally, the fill restored, and the GDS streamed. The stage took 7 s, synthesis 69 s and the patch 26 s.

::

    eco: released database on its own extraction, setup 41.5 ps, hold 7.0 ps
    eco: u_axi_regs.read_error$_DFFE_PP_ stitched into chain 15 between u_axi_regs.config_max_iter[2]$_DFFE_PP_ and u_axi_regs.s_axi_rdata[2]$_DFF_P_, 2.2 um of wire added
    eco: 786 fill cells put back, 21 displaced
    eco: 0 antenna violations after routing
    eco: after the ECO on its own extraction, setup 41.5 ps (released 41.5), hold 7.0 ps (released 7.0)

Sign-off
--------

The configuration ``signoff/ldpc_decoder_eco.toml`` includes the same locked limits. Its frozen table starts
from release 1.0's final DEF and names exactly the new cells (``eco_cell_*`` and the two registers), the two
tie cells, the two ports and the scan input of ``s_axi_rdata[2]``. Its goals hold the ECO to 24 added cells,
2 removed, none resized or moved, 40 rerouted nets, release 1.0's setup and hold within 2 ps, and 47.08 mW.

::

    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  drc          3 of 3 items passed, 2272 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... power_mw=46.978 period_ns=0.909 setup_slack_ns=0.049522 hold_slack_ns=0.010139
    SIGNOFF PASS ldpc_decoder_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole run took 39 minutes at four threads, and the project's own checks 160 s: the tests-first run, the
equivalence proof of the ECO's netlist with the patched RTL, the scan shift through all 16 chains with their new
lengths and polarity, the four-state run, the SLVT, grid share and stack checks, the floorplan and chain check,
the bench figures and the drop estimate (1.79% on VDD, 2.05% on VSS).

=====================================  ======================  ======================
Figure                                 Release 1.0 (run 020)   Release 1.1 (run 023)
=====================================  ======================  ======================
setup, func at SS                      +49.5 ps                +49.5 ps
hold, func and shift at FF             +10.32 ps               +10.14 ps
hold, func and shift at TT             +16.08 ps               +14.31 ps
setup, shift at SS                     +4,397.9 ps             +4,390.8 ps
clock skew, port skew at SS            68.6 ps, 35.1 ps        68.6 ps, 35.1 ps
power at TT on the workload            46.976 mW               46.978 mW
static drop, VDD and VSS               1.75%, 1.96%            1.75%, 1.96%
placed cells, cell area                50,813, 8,651.4 um2     50,829, 8,653.4 um2
wire length                            457,962 um              458,088 um
=====================================  ======================  ======================

The worst hold at FF and TT moved to ``s_axi_rready`` into ``u_axi_regs.rvalid``, 0.19 ps and 1.8 ps under
release 1.0's worst, because the two AXI leaf nets that took the new registers arrive slightly later. The shift
mode's setup loses 7 ps on ``s_axi_araddr[7]`` into the read data, since the released decode of address bits 5
to 7 now drives the new cones too.

Hand-off views
--------------

``make eco-views RUN=023`` wrote release 1.1's 18 views from this database, with the reset pins taken out of
the Liberty views' input constraints (run 022). The scan description gives chain 15 with 788 flops, true, 749 on
``clk`` and 39 on ``s_axi_aclk`` behind its lockup latch, and the other chains as in release 1.0.
``make eco-views-compare`` compared 184 arcs at SS and FF, now with ``s_axi_bresp[1]`` and ``s_axi_rresp[1]``,
whose clock-to-output arcs are new, and found no difference over 3 ps in the views' own convention. Both reset
pins have no arcs in the new views. ``make eco-views-timing`` timed the database with each corner's numeric SDC
within 1.3 ps of sign-off's worst setup and hold:

======  =========================  =========================
Corner  numeric SDC (ps)           sign-off (ps)
======  =========================  =========================
SS      setup 49.27, hold 25.17    setup 49.52, hold 26.17
TT      setup 141.77, hold 14.65   setup 143.00, hold 14.31
FF      setup 177.67, hold 10.01   setup 177.99, hold 10.14
======  =========================  =========================

What failed on the way
----------------------

- The first patch matched released nets by their random-simulation signature alone, with 512 patterns. It took
  a net of the counter read multiplexer for the ITERATIONS address decode, since both were true on the same few
  patterns. The project's equivalence proof of that layout ended NOT-EQUIVALENT at ``s_axi_rresp[1]``. Every
  reused net is now checked over all assignments of its leaves.
- Appending the new registers at the ends of chains 14 and 15 put their QN on the path to ``scan_out``, which
  the functional mode times against ``clk``. The ECO stage's own timing fell from +41.5 to +27.8 ps. Stitching
  them inside the ``s_axi_aclk`` part of a chain kept the ports' drivers and the slack.
- A sign-off run of the first database failed DRC and LVS with 1,164,811 missing shapes. The GDS had been
  streamed from ``build/eco/results``, two levels shallower than the release's results, and the layout
  technology file's relative LEF paths missed, so the vias were lost. The ECO's results now lie beside the
  release's. The same run failed ``electrical`` because the patch reached bits 0 to 4 of ``s_axi_araddr`` at
  the ports themselves. Only nets driven by cells are matched now, so the patch takes the ports' buffers.

Not checked: the new data pins' hold was judged on placement estimates in the stage, and on extracted
parasitics only by sign-off.
