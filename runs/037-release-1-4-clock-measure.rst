037: Where the clock margin went
================================

Release 1.3.1's database was rebuilt on this machine from its commit (e921942, with ``make final``, the
parasitics run, ``make eco`` and ``make eco-layout``; ``eco/release_1_3.sha256`` matched the release DEF), and
the release 1.4 RTL was laid out once with release 1.3's flow as a baseline. Both were measured with
``scripts/clock_arrivals.tcl``, which times each stage's database at one corner a session and writes every
register's clock arrival, and ``scripts/clock_arrivals.py``, which compares them.

Clock arrival by stage
----------------------

Against sign-off's extraction of the routed block (``6_final`` with the parasitics run's SPEF), the flow's
own timing put the registers' clock later at both earlier stages, and by amounts that differ from branch to
branch. Release 1.3.1, at FF:

::

    change from final to est_old at FF:  12579 pins  min     6.3  5%     7.5  mean     9.6  95%    15.2  max    20.2
    change from final to grt_old at FF:  12579 pins  min     4.3  5%    15.1  mean    20.9  95%    29.5  max    33.0

Inside one leaf the change spreads by 4.2 ps at most, and the leaf nets' own wire delay moves by under 2 ps.
The latest branch, a message memory read register's, moved +23.4 ps from the tree stage to global route, 14
ps of it on three trunk nets: ``clknet_0_clk`` (+2.2 ps), the level-1 net ``clknet_1_0__f_clk`` (+8.2 ps,
slew 83 to 108 ps at FF) and the output of one of the frame controller's stage gates, ``_013997_`` (+4.0 ps),
and 5 ps more in the cells behind them through the slew. The trunks are routed 47% on M6 and 28% on M7
(final DEF), so their layers do not explain it. Their parasitics do:

================================ ==================== ==================== ====================
net                              estimate             global route         sign-off's extraction
================================ ==================== ==================== ====================
``clknet_1_0__f_clk``            65.6 fF, 7.28 kOhm   71.4 fF, 9.05 kOhm   60.3 fF, 7.03 kOhm
``clknet_0__014006_``            25.1 fF, 2.68 kOhm   34.4 fF, 3.41 kOhm   25.8 fF, 2.50 kOhm
``_013997_``                     18.2 fF, 2.05 kOhm   26.1 fF, 2.32 kOhm   19.3 fF, 1.89 kOhm
``clknet_leaf_25__013997_``      5.1 fF, 1.39 kOhm    6.0 fF, 2.60 kOhm    4.1 fF, 2.41 kOhm
================================ ==================== ==================== ====================

Neither of the flow's estimates read the extraction rules that sign-off extracts with (the resistance is the
sum over the net's resistors, the capacitance the net's total). The router's estimates foretell extraction
once the rules are read (``set_extraction_rules_file``). Timing the same three databases with them:

::

    change from final to est_rules at FF:  12579 pins  min    -4.4  5%    -2.2  mean    -0.6  95%     1.0  max     2.4
    change from final to grt_rules at FF:  12579 pins  min    -4.9  5%    -2.6  mean    -0.9  95%     1.2  max     3.0
    change from final to est_rules_m5 at FF:  12579 pins  min     6.3  5%     7.5  mean     9.6  95%    15.2  max    20.2

The last line keeps the tree stage's M5 pricing of clock wires (``set_wire_rc -clock -layer M5``) on top of
the rules, which overrides them for the clock. The flow now reads the rules at every stage
(``tools/parasitics.tcl``) and sets no clock wire value.

The baseline
------------

The release 1.4 RTL (release 1.3.1's function, with STATUS synthesized) through release 1.3's flow gave the
same picture, and at global route the hold census by class (``make hold-census HOLD_STAGE=5_1_grt``):

=========================== ============ ============ ============
class                       tree stage   global route total
=========================== ============ ============ ============
scan, one leaf              26           2            28
scan, two leaves            250          195          445
register from a memory      192          70           262
register to register        598          1,901        2,499
port input                  162          22           184
port output                 1            2            3
all                         1,229        2,193        3,422
=========================== ============ ============ ============

Global route repaired 1,901 register-to-register endpoints on a clock that routing does not give.

Not checked in this run: sign-off of the baseline, which was not routed.
