031: Spare cells and memory hold at its cause
=============================================

Release 1.3 adds spare cell clusters to release 1.2 for metal-only ECOs, and fixes the hold buffers of two
message memories' data inputs where their margin was lost. ``make signoff SIGNOFF_RECORD=--record`` at commit
537b4f9 rebuilt the block from release 1.2's synthesized netlist, which is unchanged, to the ECO stage and ran
the whole sign-off in 66 minutes. It ended SIGNOFF FAIL on one goal, hold at FF, and every other check
passed. Run 032 is the same flow with the ECO stage mending hold.

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail hold_slack_ns: 0.007875 (at least 0.01)
    SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, ...

Spare cells
-----------

The first trial created the clusters at the end of the floorplan stage, fixed in place before global
placement. Global placement then worked around them (HPWL 378,933 um against 376,817 um), and the clock tree
builder, whose sink clustering follows the register placement closely, built a different tree: 576 buffers
where release 1.2 had 700, and the gated branches came out differently. Hold endpoints under the 15 ps
margin before the tree stage's repair rose from 626 to 2,740, mostly the check lanes' min and index
registers into the R_new registers, whose gate's branch was now 25 ps late at FF. The routed design had 5,903
hold buffers. The same trial without dont_touch on the spares showed why it is needed: repair cloned the
tie cells, one for each spare input (1,554 in all). A trial with dont_touch lifted for the tree builder alone
built the same 576-buffer tree, so the placement and not dont_touch changed it.

The clusters now take free sites after detailed placement (``flow/spares.tcl``), so no logic cell moves for
them. The tree builder then sees release 1.2's placement with 660 fixed cells more: it built 633 buffers, and
661 endpoints were under the margin before repair. The spare check of the placed design:

::

    check_spares: 40 of 40 clusters complete, 20 with a clock gate (at least 10)
    check_spares: 660 spares among 48789 placed standard cells (fill and taps left out): 1.35 % of cells, 0.95 % of cell area
    check_spares: reach 26.68 um (limit 30 um) from u_msg_mem.write_q_q\[198\]$_DFF_P_ to cluster c21, 0 of 48129 logic cells beyond
    check_spares: PASS

Thirty-two clusters stand on the pattern, eight of them moved off a keep-out, and eight more were added for
logic cells that the pattern left more than 27 um from a whole cluster, in the channels between the check
state memories and along the south edge. The spares draw 0.08 uW in sign-off's power run, since none
switches.

Memory hold
-----------

Release 1.2's census showed 345 hold buffers on ``u_msg_mem.gen_bank[0].u_east``'s data inputs and 215 on
``gen_bank[1].u_west``'s. The clock tree stage feeds each memory from higher in the tree until its inputs meet
the margin, one memory after the other. Its own log left ``gen_bank[0].u_east`` at 17.7 ps, but the hold
endpoints written at the end of the same stage gave 1.4 ps: a later memory's buffer, moved onto a tree net
that both share, had taken 16 ps back. ``gen_bank[1].u_west`` was left at 16.4 ps, and global routing took
it under 15 ps. A first fix with a 10 ps routing allowance left ``gen_bank[1].u_west`` at 24.7 ps, and global
routing still needed 357 buffers there, so routing takes more than 10 ps from these inputs.

The stage now visits the memories again until a pass moves none, and aims at the margin plus a 20 ps
allowance (``HOLD_ROUTE_ALLOWANCE``). Every memory ends at 28.7 ps or more at FF, its data inputs need no
hold buffer, and the least setup slack into a memory at SS is 56.1 ps. The memories' earlier clock costs 152
buffers on paths from their read data into registers.

Register paths
--------------

The class that grew is register to register, now 1,926 buffers (1,547 of them at global route) against
1,064 in release 1.2. Timing the clock tree stage's database with global-route parasitics in place of the
placement estimate moved the registers' clock arrival at FF by 1.6 to 23.2 ps (mean 10.6 ps, 5% to 95%
from 3.5 to 19.3 ps), and endpoints under 15 ps went from 37 to 527. The latest are the LLR packer's column
registers beside the message memories, whose row to column paths took 736 buffers. The margin is lost to
the clock wires' estimate before routing, not to a branch of the tree, so a fix at the tree stage would need
that estimate.

Two attempts were judged at the clock tree stage and dropped:

* Feeding each gated branch from higher in the tree while that lowered the hold shortfall of the paths
  between its registers and the rest: with the spares placed before global placement it took the endpoints
  under the margin from 2,740 to 1,971, but on release 1.2's placement it raised them from 626 to 1,439 and
  left setup at -12.4 ps after the stage's repair. An earlier form that judged by the worst slack alone
  made both worse.
* A 25 ps hold margin for the clock tree stage's repair, to cover the loss at routing: 6,656 hold buffers in
  all, 3,266 of them on scan links within one leaf.

Results
-------

=================================== ================== ==================
figure                              release 1.2 (029)  run 031
=================================== ================== ==================
power at TT on the workload         43.709 mW          43.293 mW
logic (without the memories)        24.82 mW           24.40 mW
setup at SS, functional mode        +43.9 ps           +30.4 ps
hold at FF, both modes              +14.1 ps           +7.9 ps
scan shift setup at SS              +4,409.6 ps        +4,328.2 ps
placed cells                        51,091             51,131
cell area                           8,731.4 um2        8,785.9 um2
utilization                         n/a                48.3%
spare cells, clusters               none               660, 40
hold buffers                        2,306              2,756
memory data inputs                  560                0
clock skew                          61.4 ps            37.1 ps
static drop, worst rail             1.91%              2.01%
=================================== ================== ==================

The worst setup path runs from ``sym_data[31]`` into the symbol data register. The worst hold path is the
port path from ``dec_ready`` to ``u_frame_ctrl.output_first`` at 7.9 ps. Sign-off counts the port's budget
from the early arrival at one register near the mean (164.6 ps at FF), and the capture register's leaf comes
27 ps later. The flow's own timing of the same database, which counts from the mean arrival, read 10.5 ps
there, so the ECO stage, which acts only on a miss, left the database unchanged. Run 032 gives the stage
margins at the goals, 10 ps for setup and 14 ps for hold.

Not checked in this run: the views, which are written from run 032's database.
