040: Release 1.4
================

``make signoff SIGNOFF_RECORD=--record`` at commit f7db524 took the routed database of run 039's step 4,
unchanged (``make final`` had nothing to do), ran the parasitics run and the ECO stage, now in two steps,
which found nothing to mend, and then the whole sign-off and the project's own checks: SIGNOFF PASS with 28
checks passed and every goal met, and the nine own checks passed. make exited 0 after 62 minutes.

::

    eco: setup step, setup 71.4 ps, hold 9.0 ps, 0 slew or capacitance violations
    eco: setup step, nothing to mend, the database is written unchanged
    eco: hold step, setup 178.7 ps, hold 12.2 ps, 0 slew or capacitance violations
    eco: hold step, nothing to mend, the database is written unchanged
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hold_census: PASS 2 targets met in 7_eco
    check_spares: PASS
    9 passed, 0 failed, 0 skipped

The setup step's 9.0 ps of hold is the two-corner session's reading of the symbol input paths, which the
hold step, at FF alone, reads at 12.2 ps, and sign-off at 11.7 ps.

Clock
-----

``make clock-arrivals`` against sign-off's parasitics of the final database:

::

    change from 7_eco_spef to 4_cts_estimate at FF:  12585 pins  min    -4.2  5%    -1.3  mean     0.2  95%     1.8  max     4.0
    change from 7_eco_spef to 5_1_grt_global_routing at FF:  12585 pins  min    -8.4  5%    -4.0  mean    -2.6  95%    -0.8  max     1.1
    7_eco_spef     SS  clk         12524 pins  min   185.4  5%   290.9  mean   296.5  95%   303.6  max   310.4
    7_eco_spef     SS  s_axi_aclk     61 pins  min   287.9  5%   288.1  mean   289.0  95%   289.9  max   289.9

The AXI tree's mean arrives 7.5 ps before the core tree's at SS and 7.8 ps before it at FF. The tree stage
fed three memories' clock buffers from the ``clk`` port net itself, since their inputs' hold was held to the
margin plus the 20 ps routing allowance of release 1.3, which the old estimate needed (design review,
finding 36). The port net then runs from the pin at the south edge to the message memories at the north
edge, and the views' ``clk`` pin capacitance rose from 2.6 fF to 44.5 fF at SS.

Hold buffers
------------

By class (``make hold-targets``, the census of the final database), against releases 1.2 and 1.3.1:

===================================== ========== ========== ========== ==========
class                                 run 029    run 032    tree stage run 040
===================================== ========== ========== ========== ==========
memory inputs                         582        0          0          0
register from a memory                0          152        0          0
register to register                  1,064      3,063      306        424
scan links                            445        616        216        269
ports                                 215        245        179        182
all                                   2,306      4,076      701        875
===================================== ========== ========== ========== ==========

Run 032's figures are release 1.3's, whose census release 1.3.1 kept. Global route added 174 buffers and the
ECO stage none.

The LLR packer's row-to-column class is still the largest: 330 of the 424 register-to-register buffers
(736 in run 031), 322 of them on ``row_llr`` to ``column_llr``, 251 added at the tree stage. Each column
register copies a row register through one inverter. The rows hang on their own clock gates' leaves and the
columns on the column gate's, whose clock comes later: on the worst pair 32 ps, 21 ps after reconvergence,
against launch-to-capture skews of 3.8 ps in the median over all 327 pairs. Without its buffer that copy
reads 6.9 ps of hold at FF, under the 15 ps repair margin. Clocking the columns from the rows' branch, or a
packer that does not copy register to register in one step, would take the class away; release 1.4 keeps
it, since the targets are met with it.

Results
-------

=================================== ================== =================== ==================
figure                              release 1.2 (029)  release 1.3.1 (034) release 1.4
=================================== ================== =================== ==================
setup at SS, functional mode        +43.9 ps           +30.4 ps            +79.7 ps
setup at TT and FF                  n/a                n/a                 +147.4, +178.8 ps
hold at FF, both modes              +14.1 ps           +16.7 ps            +11.7 ps
scan shift setup at SS              +4,409.6 ps        +4,204 ps           +4,331.1 ps
power at TT on the workload         43.709 mW          43.326 mW           42.981 mW
clock power                         n/a                n/a                 4.200 mW
placed cells                        51,091             52,451              51,517
cell area                           8,731.4 um2        n/a                 8,743.0 um2
spares                              none               660                 645 (1.25%)
static drop, VDD and VSS            1.91% worst        1.73%, 2.01%        1.73%, 1.95%
SLVT share                          n/a                2.8%                4.9%
wire length                         n/a                468,133 um          465,587 um
=================================== ================== =================== ==================

The own drop estimate (``make ir-final``) reads 1.75% on VDD and 2.02% on VSS. The grid's track shares
stay release 1.3's (M5 13.35%, M6 18.90%, M7 16.60%). Sign-off's ``rtl`` check rests 16 of its 39,857 compare
points, in demapper lane 0, on 20,000 random cycles rather than a proof, as in release 1.3.1.

Views
-----

``make views RUN=040`` wrote the views, ``make views-compare`` found 276 arcs and 0 failures against the
block's own timing, ``make views-timing`` read hold within 0.5 ps and setup within 1.1 ps of sign-off's at each corner,
``make abstract-compare`` found no difference from release 1.3.1's abstract in 241 pins, and ``make
views-release-compare`` found the same pins, arcs, SDC ports and 16 scan chains as release 1.3.1's views,
with every value changed: the ``clk`` insertion delay at SS falls from 179.8 to 349.2 ps (earliest to
latest) to 119.3 to 242.6 ps, and 14 chains change their length by one to three flops, each with its
output polarity. The integration notes give the changes.
