Reference model
===============

The reference model is the Python package ``model/``. It derives the code from
the Reed-Solomon construction, builds the permutation table and proves it
against H, and decodes frames exactly as the specification's Decoding section
describes, slot by slot, with the stored ``Q`` and ``h``, the compressed check
state, the window stop rule and the flush through table row 7. It works in
integers only, and the RTL must match it bit for bit. It needs Python 3.11
and NumPy, and you run it from the repository root.

==================================== ===================================================================
command                              result
==================================== ===================================================================
``python3 -m model check``           derives H, runs the acceptance checks and proves the table
``python3 -m model generate``        writes ``rtl/perm_table_rom.svh``, ``model/code_tables.json`` and ``tests/cases/``
``python3 -m model verify``          re-decodes every vector set and checks every decoded frame
``python3 -m model directed``        prints the lanes of the directed flush case
``python3 -m model search-directed`` searches noise trials for a directed flush case
``python3 -m model lanes``           prints the windows of the directed parity frames (``--config`` for another CONFIG)
``python3 -m model llr-shift``       compares LLR scalings by simulation (about a minute)
``python3 tests/test_model.py``      runs the model tests (about 15 s)
==================================== ===================================================================

Each command exits with 1 and prints ``FAILED`` when a check fails.

================= ============================================================
module            contents
================= ============================================================
``galois``        GF(64) on ``X^6 + X + 1``, ``alpha = X`` (element 2)
``code``          Reed-Solomon code, H, acceptance checks, layout search, encoder
``table``         table entries, network model, proof against H, ROM text
``dsq128``        mapping, labelling, demapper, recovery
``decoder``       transition-form decoder and textbook layered min-sum
``frame``         input beats to output words, test transmitter
``vectors``       vector sets, their files, the full check, the directed case
================= ============================================================

Code derivation
---------------

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The generator polynomial ``g(X) = (X + alpha)(X + alpha^2) ... (X + alpha^30)``
has degree 30 and generates the cyclic (63,33,31) Reed-Solomon code. Its
codewords of degree below 32 form the shortened (32,2,31) code, which is
spanned by ``g(X)`` and ``X g(X)``. A codeword is the vector of its 32
coefficients, and symbol ``r`` is the coefficient of ``X^r``. The
coefficients ``g_0`` to ``g_30`` are::

    17 36 42 36 2 50 37 13 46 27 49 5 39 59 33 31 37 53 38 20 9 29 14 21 16 43 27 47 28 29 1

Generator row and cosets
~~~~~~~~~~~~~~~~~~~~~~~~

The generator row must have no zero symbol, which holds for 2,079 of the
4,095 nonzero codewords. The model takes ``b = g(X) + u X g(X)`` with the
smallest such ``u``. That is ``u = 1``, so ``b = (1 + X) g(X)``::

    17 53 14 14 38 48 23 40 35 53 42 52 34 28 26 62 58 16 19 50 29 20 19 27 5 59 48 52 51 1 28 1

The subcode ``{beta b}`` has 64 cosets ``{beta b + d g(X)}``, one for each
``d`` in GF(64). Layer ``i`` is the coset of ``d[i]``, and check ``beta`` of
layer ``i`` is the codeword ``beta b + d[i] g(X)``, whose 32 symbols give the
location vectors of its row. The leaders are ``d = 0, 1, alpha, alpha^2,
alpha^3, alpha^4`` (integers 0, 1, 2, 4, 8, 16). Two codewords of one coset
differ in every symbol and two of different cosets agree in at most one, so
every block is a permutation and H has no 4-cycle.

With block column ``j`` taken from RS position ``order[j]``:

* ``A[j] = b[order[j]]``
* ``B[i][j] = d[i] * g[order[j]]``

``B[0][j]`` is 0 for every ``j``, and ``B[i][31]`` is 0 for every layer because
``g_31`` is 0. The generated file ``model/code_tables.json`` holds ``A``,
``B``, the order and ``k[j]`` for other tools.

Information layout
~~~~~~~~~~~~~~~~~~

Contiguous parity in bits 1723 to 2047 cannot be reached by any block column
order. Every row of a layer has exactly one 1 in each block, so the 64
columns of any block column add up to the all-ones vector and any two whole
block columns are dependent. The dependency goes further: the last five
block columns have rank 247, and bits 1723 to 2047 have rank 252 instead of
325.

The smallest change keeps everything that the hardware sees (the bits of a
symbol, the block column of a symbol, the natural lane order) and keeps each
block column systematic, with its information bits at the bottom and its
parity at the top. Only the number ``k[j]`` of information bits per block
column changes, and the specification's Frame section lists it. The layout is
found while the block column order is chosen:

#. Start from block column 31 with an empty set of parity columns.
#. For each unplaced RS position, count its run of top positions (63, 62,
   and so on) that stay linearly independent of the set.
#. Place the RS position with the longest run (the highest RS position on a
   tie) in the current block column, and add its run to the set.
#. Go on with the next lower block column until the set holds 325 columns,
   then fill the remaining block columns with the remaining RS positions in
   increasing order.

The two candidate coset sets both pass every acceptance check. The model
keeps the one that leaves fewer parity bits below bit 1723:

====================================== ====== ============================= ============================
cosets ``d``                           rank   block columns holding parity  parity bits below bit 1723
====================================== ====== ============================= ============================
0, 1, 2, 3, 4, 5                       325    22                            125
0, 1, alpha, alpha^2, alpha^3, alpha^4 325    24                            102
====================================== ====== ============================= ============================

The block column order (RS position of block columns 0 to 31) is::

    0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 18 20 21 19 22 23 25 26 24 17 27 28 30 29 31

The model tests hold the derived ``k[j]`` to the specification's table. The
word with ones in all of block columns 30 and 31 is a codeword, and under
this layout two of its information bits are set, so it is told apart from
the all-zero word. A layout with the first 1,723 positions as information
reads it as all zero, and the acceptance check fails on that layout with
parity columns of rank 252. A round trip sends random messages through the
encoder, noiseless symbols and the block model, and reads the same 1,723
information bits and 1,536 uncoded bits back from the output stream.

``Block.run_stream`` applies the specification's framing rules to a list of
accepted beats, each with its ``sym_last``, and returns the output frames in
the order of their first beats: the decoded frame for a whole frame, and a
blank frame (51 zero words, ``dec_fail`` set, no iterations) for a frame
dropped by an early or a late ``sym_last``. A test feeds it whole frames with
an early and a late ``sym_last`` between them and checks the five frames
that come out.

Acceptance checks
~~~~~~~~~~~~~~~~~

``python3 -m model check`` measures these figures, and it fails on any
difference:

====================================================== ========== ==========
check                                                  required   measured
====================================================== ========== ==========
column weight                                          6          6
row weight                                             32         32
largest overlap of two rows                            1          1
GF(2) rank of H                                        325        325
rank of the 325 parity columns                         325        325
H from ``A`` and ``B`` against H from location vectors equal      equal
====================================================== ========== ==========

The encoder of the test frames places the information bits and solves
``H_P p = H_I u`` for the parity, with the inverse of the parity columns
computed once.

Permutation table
-----------------

Lane ``beta`` of layer ``i`` holds position ``A[j] beta + B[i][j]``, so every
transition ``y = a x xor b`` of block column ``j`` follows from ``A`` and
``B``:

====== ====================== ================================================
row    ``a``                  ``b``
====== ====================== ================================================
0      ``A[j]^-1``            ``A[j]^-1 B[0][j]`` (0 with this code)
1 .. 5 1                      ``A[j]^-1 (B[T-1][j] + B[T][j])``
6      1                      ``A[j]^-1 (B[5][j] + B[0][j])``
7      ``A[j]``               ``B[5][j]``
====== ====================== ================================================

The entry holds ``s = log a``. The proof models the network itself. For each
block column it pushes the lane labels 0 to 63 through rows 0, 1 to 5, 6, 1 to
5 and 7, where each row rotates the 63 nonzero lanes in power order by ``s``
(lane 0 stays) and then moves lane ``y`` to ``y xor b``. After every row the
label in lane ``beta`` must be the position of check ``beta`` in that layer,
the matrix rebuilt from the labels must equal the location-vector H, and row
7 must return lane ``x`` to label ``x``.

``rtl/perm_table_rom.svh`` holds one SystemVerilog localparam,
``PERM_TABLE_ROM [256]``, with entry ``{T, j}`` at index ``32T + j`` and entry 0
first. Its first line says that it is generated.

DSQ128 and LLR scaling
----------------------

The model uses the labelling of the specification's DSQ128 mapping section.
The mapper inverts it with ``r = c0 + 2c1``, ``s = c0 + 2c2``, ``t = c3``,
``i = u0 + 2u1``, ``k = (u0 xor t) + 2u2``, ``ax = 4i + r`` and ``ay = 4k + s``.
The test checks all 128 points through mapping, labelling, demapping and
recovery.

The LLR shift is 5, not 6. With one fractional bit, ``(D1 - D0) >> 5`` stands
for ``(D1 - D0) / 64``, which is the max-log LLR for Gaussian noise of
standard deviation ``sqrt(32)``, about 5.7 in units of ``v`` per coordinate.
That is just above the noise at which the code stops decoding (about 5). A
shift of 6 matches a noise of 8, where no frame decodes, so it halves every
LLR and doubles the weight of the offset against the messages. The reference
document on quantization, "LDPC decoder hardware for 5G NR: an overview"
(section on algorithmic and arithmetic optimizations), gives 6 to 8 bits for
channel LLRs and a typical offset of 0.5, which is 1 LSB here. These are the
figures of ``python3 -m model llr-shift`` (offset 1, ceiling 6, early stop on,
100 frames a point):

====== ====== ============ ================= ==============
noise  shift  frame errors mean iterations   saturated LLRs
====== ====== ============ ================= ==============
4.75   4      4            2.99              34%
4.75   5      0            2.98              9%
4.75   6      0            3.45              1%
4.75   7      100          6.00              0%
5.00   4      24           4.14              33%
5.00   5      13           3.95              9%
5.00   6      29           4.85              1%
5.00   7      100          6.00              0%
====== ====== ============ ================= ==============

With offset 2 (``--shift 5 6 --offset 2``), shift 6 failed nearly every
frame at these noise levels while shift 5 still decoded, so more of the range
of the OFFSET field stays useful with shift 5.

Decoder
-------

``TransitionDecoder`` follows the Decoding section step by step. A slot
processes block columns 0 to 31 in order, and the model keeps for each layer
the state of its last slot and the signs of its ``Q'`` per block column. With
``trace`` it also records the posterior ``L`` of every slot, the lane values
of the last slot and the word that a flush of ``Q + R_new`` would have sent.

``TextbookDecoder`` is plain layered offset min-sum. It keeps the posterior of
every bit in natural order and the full check-to-variable message of every
edge. A layer update forms ``Q = sat(P - R)``, the offset minima, and
``P = sat(Q + R_new)``. The tests apply the window rule to its posteriors and
compare with the transition form:

* With the same saturations, the posterior ``L`` of slot ``k`` equals the
  textbook posterior after the layer update of slot ``k - 1`` in every bit and
  every slot, and the word, ``dec_fail`` and the iteration count are equal.
  This holds over six frames at noise 5.0 for four settings of offset,
  ceiling and early stop.
* Without any saturation, 40 frames at noise 5.0 and six iterations give the
  same decisions, although 35 of them saturate somewhere. The test accepts a
  difference only in a frame that saturated.

Note that the word sent is the hard decision after the layer-4 update of the
last iteration, because the layer-5 update of the last slot is never flushed.

Frame level
-----------

``Block.run(beats, config)`` takes the 256 ``sym_data`` words of a frame and
the CONFIG register value, and returns the 51 output words, ``dec_fail`` and
the iteration count. MAX_ITER 0 acts as 1.

The test transmitter draws the information and uncoded bits from Python's
``random.Random(seed).random()``. The noise on each coordinate is the sum of
12 uniform draws minus 6, times the noise level, rounded half up and clipped
to -128 .. 127. Only additions of floating-point numbers are involved, so the
vectors come out the same on every platform.

Test vectors
------------

Each set NAME in ``tests/cases/`` has four files. Every file begins with one
comment line, which ``$readmemh`` skips.

==================== ===================================================================
file                 contents
==================== ===================================================================
``NAME_in.hex``      ``sym_data`` words, 8 hex digits, 256 lines per frame
``NAME_out.hex``     expected ``dec_data`` words, 16 hex digits, 51 lines per frame
``NAME_meta.hex``    the CONFIG value, then one line per frame: bit 8 ``dec_fail``, bits 3:0 the iterations
``NAME_sent.hex``    the transmitted stream, in the format of ``NAME_out.hex``
==================== ===================================================================

A testbench compares every word with ``NAME_out.hex``. In these sets every
frame with ``dec_fail`` clear also equals ``NAME_sent.hex`` in every bit, and
some failed frames do too, because only their window failed.

=========== ====== ====== ============ ===== =================================== ========
set         frames noise  CONFIG       seed  iterations                          failures
=========== ====== ====== ============ ===== =================================== ========
clean       8      3.5    0x00010601   101   1 (5 frames), 2 (3)                 0
noisy       16     5.0    0x00010601   102   3 (4), 4 (7), 5 (2), 6 (3)          3
workload    10     5.0    0x00000601   103   6 (10)                              2
offsets     8      4.5    0x00010303   104   3 (8)                               2
offset0     4      4.5    0x00000200   105   2 (4)                               2
directed1   1      16     0x00010601   2024  3 (1)                               0
lanes       16     0      0x00010202   106   2 (16)                              16
=========== ====== ====== ============ ===== =================================== ========

Every failure runs to the ceiling. The generator fails when a set misses its
purpose: noisy must have most frames stop after 1 to 4 iterations, some after
5 or 6, and at least two failures, a set without early stop must run every
frame to its ceiling, and the directed frames must behave as described below.

Run ``python3 -m model generate`` after any change to the model, and commit
the files with it. The test regenerates everything into ``build/model/`` and
fails when a committed file differs.

``python3 -m model verify`` is the full check of the files. It decodes every
frame of ``NAME_in.hex`` with the CONFIG of ``NAME_meta.hex`` and compares the
words, ``dec_fail`` and the iterations. For every frame with ``dec_fail``
clear (38 of 63) it also checks that the flushed 2,048-bit word satisfies all
384 checks and that the information bits read back from the stream re-encode
to exactly that word.

Directed case of the flush
--------------------------

A flush that formed ``Q + R_new`` of layer 5 after the last checked slot could
send a word that fails checks although the window passed. The set
``directed1`` holds one such frame. Random noise seldom makes one, because a
frame that passes its window is nearly always saturated. The frame is
therefore built from a noiseless frame (seed 2024) with noise of level 16 on
the 16 symbols of a weight-64 codeword in block columns 0 and 9. Every check that meets this codeword meets it twice,
so the noisy bits keep small messages among themselves.
``python3 -m model search-directed`` lists the trials of that noise whose
flawed flush fails, and trial 9138 was taken because its few flipped bits
carry no zero message and follow the mechanism of finding 1 of the design
review.

The frame passes its window after 3 iterations and ``dec_fail`` is clear. The
word sent satisfies all 384 checks, while the flawed flush would flip four
bits and fail 18 checks. These are the lanes that would flip (checks 54 and
11 of layer 5, offset 1):

====== ===== ======== ==== ======= ==== ======= ==============
column lane  position L    R_old   Q    R_new   ``Q + R_new``
====== ===== ======== ==== ======= ==== ======= ==============
4      54    63       19   30      -11  3       -8
6      54    56       34   30      4    -10     -6
9      11    4        -19  -30     11   -6      5
13     11    35       -37  -30     -7   8       1
====== ===== ======== ==== ======= ==== ======= ==============

Check 54 shows the mechanism. The bit in column 4 is held at ``L = 19`` by a
stale ``R_old = 30`` while its own ``Q`` is -11, so the row sign no longer
matches the parity of the decisions. Its
new message takes the magnitude of the weakest other bit (``Q = 4``, less the
offset), which cannot hold it, and that weak bit in turn receives -10. Both
bits flip, and each flip breaks its five other checks.

Directed cases of the check parity
----------------------------------

A window fails when any check of its slots is unsatisfied, so the parity of
one check lane decides a frame only when no decision changes in the window
and every unsatisfied check lies in that lane. A window with a single
unsatisfied check cannot occur. Every bit has exactly one check in each
layer, so while the decisions hold still, the number of unsatisfied checks
has the parity of the word's weight in all six layers at once. The smallest
case is therefore one unsatisfied check in each layer, all in one lane.

A single wrong bit in block column 31 gives that case. ``B[i][31]`` is 0 in
every layer and ``A[31]`` is 1, so position ``x`` of block column 31 sits in
lane ``x`` of every layer. For the decoder to leave the bit wrong, the other
bits of its checks must send it nothing, and the bits that it disturbs must
not move either. The set ``lanes`` builds this from a weight-64 codeword of
block columns ``L mod 31`` and 31 that holds position ``L`` of block column
31. Every check that meets such a codeword meets it twice. Each symbol that
carries a bit of the codeword is moved to the point whose four LLRs have the
signs of the sent bits and the smallest largest magnitude (2 at most), except
that the sign of the chosen bit is inverted. All other symbols are noiseless
and saturate. With offset 2, every message that leaves a bit of the codeword
is ``max(0, |Q| - 2) = 0``, so no bit moves, and each window fails exactly
the six checks of lane ``L``.

The set holds one noiseless frame of seed 106 for each lane ``L`` from 2 to
62 in steps of 4, and it runs under CONFIG 0x00010202 (offset 2, ceiling 2,
early stop). The model decodes every frame in two iterations with
``dec_fail`` set. A decoder that ignored the parity of lane ``L`` would pass
the first window and send the frame after one iteration with ``dec_fail``
clear. The generator rejects a frame that changes a decision or fails any
other check in a window. With offset 1 the messages are no longer zero and
the decoder corrects the bit, so the same frames are useless there.
``python3 -m model lanes`` prints the windows of every frame. The
construction works for every lane, at about 300 bench cycles a frame.

Model tests
-----------

``python3 tests/test_model.py`` prints each test as it runs and ends with a
line ``N passed, N failed``. Each check has a bad input that it must reject:

=================================== ==================================================
check                               bad input that must fail
=================================== ==================================================
column weight                       one bit of H flipped
no 4-cycle                          the same coset used twice
GF(2) rank 325                      cosets 11, 12, 26, 44, 57, 60 (rank 316)
independent parity columns          parity in bits 1723 to 2047
table reproduces H                  one table entry changed (three cases)
transition form equals textbook     textbook with another offset, and a changed table
vector files up to date             one changed digit in a regenerated file
full check of the vector files      one changed output bit
parity frames fail on their lane    another lane, and the frame under offset 1
=================================== ==================================================
