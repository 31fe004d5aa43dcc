032: Release 1.3 signed off
===========================

``make signoff SIGNOFF_RECORD=--record`` at commit 9c49651 rebuilt run 031's database, whose flow it shares,
and ran the ECO stage with margins at the release's goals, 10 ps for setup and 14 ps for hold, on
sign-off's parasitics of the routed design. The stage added 1,320 hold buffers and resized 470 cells, and
rerouted 1,054 nets without a marker. The whole sign-off ended SIGNOFF PASS with 28 checks passed and wrote
``runs/signoff.csv``, and the project's own checks passed: the scan shift through all 16 chains of the final
netlist, the four-state run, SLVT share, grid share and stack, floorplan and chains, the spare census and
its faults, the bench figures and the drop estimate. make exited 0 after 59 minutes.

::

    eco: setup 21.6 ps, hold 10.5 ps, 0 slew or capacitance violations
    [INFO RSZ-0032] Inserted 1320 hold buffers.
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_spares: 40 of 40 clusters complete, 20 with a clock gate (at least 10)
    check_spares: 660 spares among 52451 placed standard cells (fill and taps left out): 1.26 % of cells, 0.90 % of cell area
    check_spares: reach 26.68 um (limit 30 um) from u_msg_mem.write_q_q\[198\]$_DFF_P_ to cluster c21, 0 of 51791 logic cells beyond
    steps: spare-faults passed in 21 s

Most of the endpoints that the stage mended lay between 10.5 and 14 ps on sign-off's parasitics: global
routing repairs hold to its 15 ps margin on its own estimate, and extraction takes 4 to 6 ps from some of
them, as in every release. A margin of 14 ps in the ECO stage is the cheapest place to buy that back, since
it mends only the paths that the extracted parasitics show short.

Before and after
----------------

===================================== ================== ================== ==================
figure                                release 1.2 (029)  run 031            release 1.3 (032)
===================================== ================== ================== ==================
power at TT on the workload           43.709 mW          43.293 mW          43.314 mW
logic (without the memories)          24.82 mW           24.40 mW           24.42 mW
setup at SS, functional mode          +43.9 ps           +30.4 ps           +30.7 ps
hold at FF, both modes                +14.1 ps           +7.9 ps            +16.7 ps
hold at TT                            n/a                +13.5 ps           +24.1 ps
scan shift setup at SS                +4,409.6 ps        +4,328.2 ps        +4,302.9 ps
synthesized cells                     44,634             44,634             44,634
placed cells                          51,091             51,131             52,451
cell area                             8,731.4 um2        8,785.9 um2        8,859.4 um2
utilization                           n/a                48.3%              48.5%
spare cells, clusters                 none               660, 40            660, 40
clock buffers of the core tree        700                633                633
hold buffers                          2,306              2,756              4,076
clock skew                            61.4 ps            37.1 ps            37.1 ps
port register skew                    17.5 ps            13.5 ps            13.5 ps
static drop, VDD and VSS              1.73%, 1.91%       2.01% (worst)      1.73%, 2.01%
SLVT share                            2.9%               n/a                2.8%
bench frame interval, latency         1,302, 2,499       1,302, 2,499       1,302, 2,499
===================================== ================== ================== ==================

Hold buffers by class (``make hold-census HOLD_STAGE=7_eco``), against release 1.2:

===================================== ========== ========== ==========
class                                 run 029    run 032    of which ECO
===================================== ========== ========== ==========
memory inputs                         582        0          0
register from a memory                0          152        0
register to register                  1,064      3,063      1,137
scan links                            445        616        176
ports                                 215        245        7
all                                   2,306      4,076      1,320
===================================== ========== ========== ==========

The power breakdown of the final database (``make power-breakdown``), against release 1.2's, in mW at TT:

===================================== ========== ========== ==========
class                                 run 029    run 032    change
===================================== ========== ========== ==========
clock network                         4.542      4.306      -0.236
register clock pins                   5.969      5.969      0.000
register data                         4.564      4.586      +0.022
combinational logic                   6.971      6.254      -0.717
repair buffers                        2.459      3.005      +0.546
hold buffers                          0.279      0.266      -0.013
leakage                               0.028      0.030      +0.002
logic                                 24.811     24.417     -0.394
===================================== ========== ========== ==========

===================================== ========== ========== ==========
unit                                  run 029    run 032    change
===================================== ========== ========== ==========
demapper and symbol store             0.868      0.956      +0.088
permutation network                   4.137      4.139      +0.002
check lanes                           8.068      7.992      -0.076
message and state memory interfaces   5.745      5.626      -0.119
recovery and output                   0.359      0.348      -0.011
frame control                         1.013      0.979      -0.034
AXI registers                         0.012      0.012      0.000
clock tree                            4.349      4.117      -0.232
not assigned                          0.261      0.249      -0.012
===================================== ========== ========== ==========

The new tree has 67 fewer buffers and costs 0.24 mW less. Repair moved power between combinational gates
and its own buffers, so those two classes are best read together (-0.17 mW). The spare cells draw 0.08 uW,
since none switches. The hold buffers draw 0.266 mW, against release 1.2's 0.279 mW for 1,770 fewer.
Release 1.2's 582 buffers on memory inputs, 560 of them on the data inputs of two message memories, are
gone.

Timing
------

The worst setup path at SS runs from ``sym_data[31]`` into the symbol data register (+30.7 ps), 13 ps less
than release 1.2's worst, also an input of that register. The worst hold path at FF runs from
``gen_lane[9].u_check_lane.rold_rowsign`` to ``u_check_mem.sign_word[9]`` (+16.7 ps). The memories' inputs
keep 29 ps of hold or more at FF at the clock tree stage and need no hold buffer after routing.

Hand-off views
--------------

``make views RUN=032`` wrote the 18 views from this database. ``make abstract-compare`` found the LEF
abstract's outline and all 241 pins (798 rows) equal to release 1.1's table, so release 1.3 keeps release
1.2's outline and pins, and ``make abstract-compare-fault`` saw the check fail on its faulty copies. ``make
views-compare`` timed the netlist at SS, TT and FF, one corner a session, on the views' own SDC and
parasitics: 276 arcs, 0 failures, the setup and hold arcs within 0.46 ps and the delay arcs within 1.01 ps.
``make views-timing`` read the numeric SDC's worst setup and hold within 1.2 ps of sign-off's at every
corner, and hold between the two clocks is at least +34.9 ps at FF with the 30 ps pin skew counted.

Nothing of the sign-off was left out in this run.
