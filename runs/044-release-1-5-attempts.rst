044: Release 1.5 attempts at 800 ps
===================================

Each step is release 1.4's flow with the release 1.5 SDC (800 ps) and the changes so far, built from the
RTL. Steps were judged at global route (the flow's global-route parasitics) and, where that was near the
targets, after detailed route and the ECO stage on sign-off's parasitics, one corner a session, with
``scripts/setup_classes.tcl``. None was signed off in full. Setup is at SS, hold at FF, both in the
functional mode.

Steps
-----

==== ==================================================== =============== ==================================
step change                                               judged at       worst setup, worst hold (ps)
==== ==================================================== =============== ==================================
1    the grade's SDC; repair margins +15/+11; memories    global route    -20.4 (sym_ready from the reset
     below the root buffer, routing allowance 5 ps                        synchronizer), +7.4
2    a copy of the synchronizer's second stage for        ECO, sign-off   -5.7 (symbol data, 28 ends under
     sym_ready; the LLR packer's column gates by row      parasitics      +10), +10.6
3    the symbol data gate behind the input gate with      ECO, sign-off   -54.2 (symbol data, after the ECO
     sym_valid alone as enable; the input gate fed from   parasitics      hold step), -12.0 before it
     higher in the tree; a select cell for sym_ready
4    a select on ready && sym_valid in place of the gate  global route    -5.7 (sym_valid through the
                                                                          select), +1.9
5    the register behind the input gate, select on        global route    +24.4, -14.6 (symbol data)
     sym_valid alone, with the tree climb
6    release 1.4's gate, kept as a plain ICGx5, with the  global route    +14.8 (the gate's enable), +3.6
     tree climb
7    release 1.4's gate; ECO hold buffers in SLVT         ECO, sign-off   -53.4 (symbol data), hold -20.7
                                                          parasitics      before the ECO hold step
8    every buffer of the flow in SLVT                     ECO, sign-off   +8.0 (symbol data), +13.7
                                                          parasitics
9    hold repair margin 12 ps; each ECO step on one       ECO, sign-off   over +20, +11.3 (AXI write data)
     corner                                               parasitics
==== ==================================================== =============== ==================================

Step 9 is release 1.5 (run 045).

What each step showed
---------------------

Step 1 closed every class of run 043 but the symbol port: synthesis and repair at 800 ps met the recovery
sums, the frame counter and the demapper. ``sym_ready``'s reset mask came from the synchronizer's second
stage through the core's reset net, a buffer tree over the whole core, and the memories' clock buffers all
hung below the root buffer, so the ``clk`` port drives that buffer alone.

Step 2's copy of the second stage gave the first stage two loads, which sign-off's crossing check refuses,
and scan insertion took the copy into a chain (design review, finding 38). From step 3 on, the one second
stage drives a select cell of its own for the mask. The LLR packer's column gates cut the tree stage's hold ends
under the margin from 436 to 288. The symbol data register kept setup and hold in balance only because that
tree happened to clock it 25 ps after the mean at SS: the ECO stage's hold step, which times FF alone,
padded it to +10.6 ps and took its setup to -5.7 ps.

Steps 3 to 6 moved the symbol register's clock or took its gate away. Behind the input gate the register
came 24 ps after the mean at FF, one gate and one tree buffer later, and one step up the tree gave back
only part of it. Without a gate, the register hung on ungated leaves that came 37.6 ps after the mean at SS
and 16.2 ps at FF, so hold still needed delay, and ``sym_valid``'s path through the select to 32 flops
missed setup. A plain gate asks 42 ps of setup where the DC gate that repair picks asks 71 ps, but it took
65 ps to drive its 32 flops where the DC gate took 28. The tree climb was refused in steps 5 and 6, since
the guard reads setup before repair.

Step 7 showed how much the tree moves the class from run to run: with release 1.4's structure the tree
clocked the register so that global route left hold at -18.2 ps, and the ECO stage then took setup to
-53.4 ps.

The cause is the price of hold delay. On these paths the 5% clock derates alone take some 28 ps at SS and
ask some 27 ps more at FF, so the input needs about 52 ps of delay at FF within 141 ps at SS. RVT buffers
cost 2.45 times their FF delay at SS, which closes the window, and SLVT buffers 2.1 times (step 6 at
global route: ``hold7895``, a BUFx2_R, 34.3 ps at SS and 14.3 ps at FF). Step 8 barred RVT and LVT
buffers in every stage: global route then met hold everywhere (+14.1 ps) with +7.3 ps of setup on the
symbol data. After the ECO stage sign-off's parasitics gave +8.0 ps and +13.7 ps, and the ECO setup step,
which timed both corners in one session, read 22.0 ps where a session of SS alone reads 8.3 ps, so it mended
nothing.

Step 9 set hold repair to 12 ps, since hold slack moved by -1.5 ps or less on 95% of the endpoints within
25 ps of a miss from global route to sign-off (-4.5 ps at worst, which the ECO stage mends), and runs each
ECO step on one corner. The ECO log::

    eco: setup step, setup 17.6 ps, hold 24.3 ps, 0 slew or capacitance violations
    eco: setup step, nothing to mend, the database is written unchanged
    eco: hold step, setup 73.5 ps, hold 9.8 ps, 0 slew or capacitance violations
    eco: check step, setup 16.2 ps at SS after the hold step

On sign-off's parasitics no end is under +20 ps of setup, and the worst hold is +11.3 ps on the AXI write
strobes.

Not done
--------

Step 1 was not routed, since step 2's RTL replaced it. Steps 4 to 6 stopped at global route. No step was
signed off in full; power, drop and the other checks were first judged on release 1.5 (run 045).
