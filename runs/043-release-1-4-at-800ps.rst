043: Release 1.4 at 800 ps
==========================

Release 1.4's routed database (run 041, a clean build of a8a68ba) was timed with ``clk`` at 800 ps and
``s_axi_aclk`` at 1,600 ps before any change, on sign-off's SS parasitics of that database, by
``scripts/setup_classes.tcl`` with the release 1.5 SDC. ``scripts/setup_classes.py`` sorts the paths by
class. 82 endpoints fail, worst -29.4 ps.

Setup at SS by class
--------------------

Each class's worst path and the endpoints under 0 ps. Depth counts the cells after the launching register or
port, and the wire share is the part of the data path's delay that lies on wires.

======================= ========= ========== ======= ===========
class                   failing   worst (ps) depth   wire share
======================= ========= ========== ======= ===========
ports (symbol inputs)   36        -29.4      2-5     1.1%
recovery                44        -12.6      12-18   1.8%
frame control (counter) 1         -6.4       25      0.4%
demapper                1         -2.2       17      0.5%
check lanes             0         +13.2      2-19
memory inputs           0         +21.2      0-7
check lane recurrence   0         +26.5      3-14
permutation network     0         +61.3      5-10
LLR packer              0         +62.9      2-10
memory outputs, AXI     0         over +300
======================= ========= ========== ======= ===========

The ten worst paths all end at the symbol input register::

    -29.4 ps  sym_data[3] -> u_sym_in.beat_data[3]$_DFF_P_/D  (depth 4)
    -29.3 ps  sym_data[6] -> u_sym_in.beat_data[6]$_DFF_P_/D  (depth 4)
    -28.9 ps  sym_data[12] -> u_sym_in.beat_data[12]$_DFF_P_/D  (depth 5)
    -28.5 ps  sym_data[5] -> u_sym_in.beat_data[5]$_DFF_P_/D  (depth 4)
    -28.1 ps  sym_data[22] -> u_sym_in.beat_data[22]$_DFF_P_/D  (depth 5)
    -27.2 ps  sym_valid -> u_sym_in.input_valid$_DFF_P_/D  (depth 4)
    -27.2 ps  sym_data[23] -> u_sym_in.beat_data[23]$_DFF_P_/D  (depth 4)
    -26.5 ps  sym_data[21] -> u_sym_in.beat_data[21]$_DFF_P_/D  (depth 5)
    -26.5 ps  sym_data[0] -> u_sym_in.beat_data[0]$_DFF_P_/D  (depth 5)
    -26.2 ps  sym_data[14] -> u_sym_in.beat_data[14]$_DFF_P_/D  (depth 4)

Hold at FF does not depend on the period: the worst end is a scan link at +12.2 ps, and the symbol inputs
hold by +13.3 ps or more.

Cause
-----

The symbol paths are not deep: the worst one is the input buffer and three hold buffers (155 ps at SS),
which its hold at FF needs. Only 183 ps of the 800 lie inside the block before the register's setup, and the
budget counts from the registers' mean clock arrival. The 5% derates on the clock paths take some 28 ps of
it at SS and ask for some 27 ps more data delay at FF, and an RVT buffer costs about 2.45 times its FF delay
at SS. The recovery paths are 12 to 18 cells of full adders behind the candidate registers, the frame counter
is a 32-bit increment, and the demapper's worst path is a parity of 17 cells; synthesis and repair at 800 ps
meet all three (run 044). ``sym_ready`` fails by 16.0 ps from the ready register.
