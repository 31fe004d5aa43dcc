045: Release 1.5
================

``make signoff SIGNOFF_RECORD=--record`` at commit f17aeee rebuilt the layout from the clock tree stage on
(run 044's step 9, with a comment of ``constraints/flow.sdc`` changed), ran the parasitics run and the ECO
stage, and signed the database off at 1.25 GHz and then at 1.1 GHz, each with ``--record``: SIGNOFF PASS
with 28 checks passed and every goal met in both. Of the eleven own checks ten passed and the clock pin load
check's fault test failed (below). ``signoff run --release`` on this database afterwards ended SIGNOFF PASS
in both configurations with 29 checks passed, the lock and the record (17 of 17) among them.

::

    eco: setup step, setup 17.6 ps, hold 24.3 ps, 0 slew or capacitance violations
    eco: setup step, nothing to mend, the database is written unchanged
    eco: hold step, setup 73.5 ps, hold 9.8 ps, 0 slew or capacitance violations
    eco: check step, setup 16.2 ps at SS after the hold step
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_decoder_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hold_census: PASS 2 targets met in 7_eco
    clock_pin_load: PASS 2.52 fF and 1 input pin(s) on clk
    ir_estimate: memory powers fakeram7_64x256 2.84, fakeregfile_128x64 1.70, fakeram_256x64 1.36 mW (scaled by 1.1364)
    ir_estimate: VDD drop 13.9 mV, 1.98% of 0.70 V, at u_check_mem.gen_sign\[0\].u_sign.u_macro (124.0060, 19.1040), fed at 12 points
    ir_estimate: VSS drop 16.3 mV, 2.32% of 0.70 V, at clkbuf_memory_2 (129.8700, 34.5600), fed at 12 points

Figures
-------

=================================== =================== =================== ===================
figure                              release 1.4 (040)   1.1 GHz             1.25 GHz
=================================== =================== =================== ===================
setup at SS, functional mode        +79.7 ps            +130.6 ps           +21.6 ps
setup at TT and FF                  +147.4, +178.8 ps   +173.5, +196.6 ps   +64.5, +87.6 ps
hold at FF, both modes              +11.7 ps            +11.6 ps            +11.6 ps
power at TT on the workload         42.981 mW           43.202 mW           46.529 mW
static drop by sign-off             1.73%, 1.95%        2.01% at worst      1.85%, 2.21%
port register skew                  8.1 ps              12.4 ps             12.4 ps
=================================== =================== =================== ===================

Placed cells 52,102 with 10 macros (limit 54,000), cell area 8,717.6 um2, SLVT 9.5% of cells (4,973), wire
465,587 um in release 1.4 and 473,374 um now. The grid takes M5 13.35%, M6 18.90% and M7 16.60% of their
tracks, as before.

Worst paths
-----------

``scripts/setup_classes.tcl`` on sign-off's parasitics of the final database, one corner a session, at 800 ps.
Its SS figures read up to 4 ps under sign-off's (17.6 ps against 21.6 ps), which counts the port budgets from
one register near the mean arrival where the script counts from the reference that the SDC sets in its own
session. Setup at SS, the ten worst::

    17.6 ps  sym_data[25] -> u_sym_in.beat_data[25]$_DFF_P_/D  (depth 5)
    17.7 ps  sym_data[3] -> u_sym_in.beat_data[3]$_DFF_P_/D  (depth 6)
    17.8 ps  sym_data[5] -> u_sym_in.beat_data[5]$_DFF_P_/D  (depth 6)
    17.9 ps  sym_valid -> u_sym_in.u_data_gate.u_cell/ENA  (depth 2)
    18.0 ps  sym_data[6] -> u_sym_in.beat_data[6]$_DFF_P_/D  (depth 6)
    18.2 ps  sym_data[7] -> u_sym_in.beat_data[7]$_DFF_P_/D  (depth 6)
    18.3 ps  sym_data[4] -> u_sym_in.beat_data[4]$_DFF_P_/D  (depth 6)
    19.9 ps  sym_data[2] -> u_sym_in.beat_data[2]$_DFF_P_/D  (depth 5)
    20.3 ps  sym_last -> u_sym_in.input_last$_DFF_P_/D  (depth 4)
    20.4 ps  sym_data[17] -> u_sym_in.beat_data[17]$_DFF_P_/D  (depth 6)

Only the symbol port and one check lane path lie under +40 ps. Hold at FF, the ten worst::

    11.3 ps  s_axi_wstrb[0] -> u_axi_regs.data_strobes[0]$_DFF_P_/D  (depth 3)
    11.6 ps  s_axi_wdata[9] -> u_axi_regs.data_fields[3]$_DFF_P_/D  (depth 3)
    11.6 ps  s_axi_wstrb[2] -> u_axi_regs.data_strobes[2]$_DFF_P_/D  (depth 3)
    11.6 ps  s_axi_wdata[10] -> u_axi_regs.data_fields[4]$_DFF_P_/D  (depth 3)
    11.7 ps  u_recovery.candidates[3][0][0][3]$_DFF_P_/QN -> u_recovery.candidates[3][0][0][0]$_DFF_P_/SI  (scan)
    12.4 ps  gen_lane[15].u_check_lane.message[0]$_DFF_P_/QN -> gen_lane[15].u_check_lane.message[4]$_DFF_P_/SI
    12.5 ps  s_axi_wstrb[1] -> u_axi_regs.data_strobes[1]$_DFF_P_/D  (depth 3)
    12.6 ps  u_sym_in.captured$_DFF_P_/QN -> u_recovery.read_address[6]$_DFF_P_/SI
    12.7 ps  u_sym_in.count[6]$_DFFE_PP_/QN -> u_sym_in.count[5]$_DFFE_PP_/SI
    12.8 ps  u_msg_mem.read_q[433]$_DFF_P_/QN -> gen_lane[61].u_check_lane.rnew_rowsign$_DFF_P_/SI

Clock
-----

``make clock-arrivals``: the tree stage's estimate lies within -2.3 to +3.5 ps (5% to 95%) of sign-off's
arrivals at SS and -2.1 to +2.1 ps at FF; global route within -3.7 to +1.6 ps and -3.1 to +0.8 ps. The
registers' mean arrival is 228.5 ps at SS and 128.2 ps at FF on ``clk``, and the AXI tree's mean comes 4.6
ps before the core's at SS. The ``clk`` port drives ``clkbuf_0_clk`` alone (2.52 fF at SS), and every memory
clock buffer hangs below it: the tree stage fed them from ``clknet_1_0__f_clk`` and lower nets, with their
inputs' hold at 18.7 to 41.1 ps at the fast corner against the 17 ps target (the 12 ps margin and the 5 ps
allowance).

Hold buffers
------------

========================= ========== ========== ========== ==========
class                     run 040    tree stage global     final
                                                route
========================= ========== ========== ========== ==========
memory inputs             0          2          10         10
ports, in and out         182        198        222        223
register to register      424        53         151        151
scan links                269        82         158        158
all                       875        335        541        542
========================= ========== ========== ========== ==========

The LLR packer's row-to-column class fell from 322 buffers (run 040) to 41, of 58 on the LLR packer's paths,
since each slice of the column register now hangs on a gate of its own at the rows' depth. The ECO stage
added one hold buffer.

Power
-----

``make power-breakdown`` at each clock (mW, logic without the memories' 18.706 mW):

============================= ========= =========
unit                          1.1 GHz   1.25 GHz
============================= ========= =========
check lanes                   7.660     8.700
message and state interfaces  5.425     6.163
permutation network           4.050     4.602
clock tree                    4.270     4.849
demapper and symbol store     1.317     1.496
frame control                 0.948     1.076
recovery and output           0.337     0.382
AXI registers and others      0.297     0.337
logic in all                  24.305    27.605
============================= ========= =========

By class at 1.25 GHz: clock network 5.006, register clock pins 6.789, register data 4.932, combinational
7.556, repair buffers 3.116, hold buffers 0.125 and leakage 0.081 mW.

Spares
------

::

    check_spares: 42 of 42 clusters complete, 21 with a clock gate (at least 11)
    check_spares: 693 spares among 52102 placed standard cells (fill and taps left out): 1.33 % of cells, 0.96 % of cell area
    check_spares: 12 spare flops (at least 12) and 156 spare gates (at least 72) within 40 um of block u_axi_regs., from 12 clusters
    check_spares: reach 27.70 um (limit 30 um) from _075124_ to cluster c17, 0 of 51409 logic cells beyond, measured in 0.9 s

Views
-----

``make views RUN=045`` wrote the 1.25 GHz views. ``make views-compare``: 276 arcs, 0 failures within 3 ps.
``make views-timing``: SS setup 21.486 ps and hold 24.758 ps against sign-off's 21.622 and 25.087 ps, FF
hold 10.813 ps against 11.628 ps. ``make abstract-compare`` against release 1.3.1's abstract: PASS, 241
pins. ``make views-release-compare`` against release 1.4's views: the same structure, the 16 chains with
their lengths and polarities, 5,989 of 6,117 values changed and 12 constraint lines changed in their numbers
alone (the periods and the reset bounds); the integration notes give the changes. With ``CLK_PERIOD_PS=909``
the same target writes the numeric SDC files of the 1.1 GHz grade.

What failed
-----------

The clock pin load check's fault run (``make clock-pin-load-fault``) planted a memory clock buffer on the
``clk`` port's net and expected the capacitance limit to fail. The check failed on the pin count, since the
net's extracted wire stays as it was and the total read 4.70 fF. The test's expectation was mended at
f648f5b to accept either failure, and it then passed on this database. The first ``make views`` stopped
at the numeric SDC, whose writer could not read the period's variables, and the release comparison took the
changed periods for structural differences; both were mended at fa80c2d before the views above were
written.
