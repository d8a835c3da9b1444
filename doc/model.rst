Reference model and schedule compiler
=====================================

The engine holds no matrix logic. For each extended source-block size K' the host
compiles, once, the row operations that turn the engine's rows D into the intermediate
symbols C of RFC 6330, and the engine replays that list over every block of that K'.
The reference model in ``model/`` is that compiler. It takes the constraint matrix A of
RFC 6330 section 5.3.3.4.2 from the ``raptorq`` crate (version 2.0.1, pinned in
``model/matrix/Cargo.lock``), compiles and orders the schedule of every K' that fits the
engine, checks each one against the crate, and writes the testbench cases to
``tests/cases/``.

Running the model
-----------------

Two commands cover everything:

* ``python3 model/compile.py --cases tests/cases`` compiles every schedule, prints the
  report below and writes the cases.
* ``python3 model/compile.py --check`` compiles every schedule again, checks it, and
  compares the files in ``tests/cases/`` (or a directory given after ``--check``) with a
  fresh generation. It prints ``PASS`` and exits with 0 only when every check passed,
  and it takes about 20 seconds.

The model needs Python 3.11 with NumPy, and a Rust toolchain. The first run builds the
small program in ``model/matrix/`` with ``cargo build --release --locked -j 2``, which
fetches the crate from crates.io into ``build/model/cargo-home`` unless ``CARGO_HOME``
is set. Build products stay in ``build/model/``. Sizes, field positions and opcodes are
read from ``rtl/fec_pkg.sv``, so the model and the RTL cannot drift apart on them.

The program prints JSON. ``raptorq-matrix table`` lists the K' values of the crate's
table, ``raptorq-matrix matrix K'`` gives S, H, W, P, L and the L x L matrix A (the HDPC
rows of the crate in rows S to S+H-1), and ``raptorq-matrix solve K' FILE`` gives the
crate's own intermediate symbols for the source symbols in FILE (one hex symbol a line,
byte 0 first, ``-`` for stdin). The solution comes from the crate's
``IntermediateSymbolDecoder``, which its ``benchmarking`` feature exposes. The crate
keeps W private, so the program finds it from the identity block I_S in the LDPC rows.

The system to solve
-------------------

Row i of D starts in physical row i. Rows 0 to S+H-1 are zero, rows S+H to S+H+K-1 hold
the K source stripes and the rows up to L-1 are zero padding when K < K'. The schedule
computes C = A\ :sup:`-1` D in place. Row swaps are never executed. The compiler tracks
which physical row holds which symbol, and the schedule ends with L EMITs that name the
rows holding C[0], C[1], ..., C[L-1] in that order. Every EMIT comes after the last row
operation, so a granted output packet streams without gaps.

XOR is used wherever the coefficient is 1, and zero coefficients are skipped. The
compiler tracks M, the current rows written as combinations of C (M starts as A), and
applies every operation it emits to M as well. At the end M must be a permutation, or
the compiler stops with an error.

For K' = 280 (S = 29, H = 10, W = 293, P = 26, L = 319) the four phases below emit
these row operations:

=======  ==============  ==========================================
phase    row operations  what it does
=======  ==============  ==========================================
sparse   1,845           peels the LDPC and LT rows
HDPC     798             reduces the ten HDPC rows
dense    709             solves the 37 inactive columns
back     1,778           clears the inactive part of the pivot rows
=======  ==============  ==========================================

With the 319 EMITs that is 5,449 of the 5,632 operations a bank set holds.

Sparse phase
~~~~~~~~~~~~

This is the first phase of RFC 6330 section 5.4.2.2 on the LDPC and LT rows. The P PI
columns start inactive. We take a row with exactly one active column, the row with the
fewest nonzeros first, and add it to every other unused row that holds that column.
Such a pivot row holds its pivot column and otherwise only inactive columns, so the
active part never fills in. When no row has a single active column, one of the eight
most used columns is inactivated, the one after which the most pivots follow. At
K' = 280 this stops with 282 pivots, 11 columns inactivated on top of the 26 PI
columns, and 27 LDPC and LT rows left over.

HDPC rows
~~~~~~~~~

Reducing ten dense HDPC rows against 282 pivot rows directly would take 2,820
operations. RFC 6330 section 5.3.3.3 builds them as G_HDPC = MT * GAMMA, where
GAMMA[a][b] = alpha\ :sup:`a-b` for a >= b and every column of MT has two ones except
the last, which holds alpha\ :sup:`h`. The compiler recovers MT from A as G_HDPC *
GAMMA\ :sup:`-1`. Row h must gain the sum over pivot columns b of G[h][b] x_b, where
x_b is the pivot row of column b. That sum equals the sum over a of MT[h][a] alpha\
:sup:`a` T_a with the running accumulator T_a = sum over b <= a of alpha\ :sup:`-b` x_b,
so one accumulator serves all rows.

The HDPC rows are zero in D, so any combination of them costs nothing. We replace one
HDPC row by the sum of all ten. Because every MT column but the last has two ones, the
sum row is G[b] = c0 alpha\ :sup:`-b` for one constant c0 (the compiler checks this), so
it can be the accumulator itself: it accumulates c0 alpha\ :sup:`-b` x_b column by column
and ends exactly reduced. The other nine rows each take one SCALE_ADD from it per run of
columns in which their MT row is nonzero. The row that becomes the sum is chosen to
make these runs fewest. At K' = 280 that is 282 accumulations and 516 scatters.

Dense phase
~~~~~~~~~~~

The 27 left-over sparse rows and the ten reduced HDPC rows form a 37 x 37 system on the
inactive columns. It is solved by elimination with Markowitz pivoting, then back
substitution, and each solved row is scaled to hold exactly one C[j].

Back phase
~~~~~~~~~~

Pivot row j now holds x_j = C[j] + Q_j C_U, where C_U are the solved inactive symbols and
Q_j has filled in during the sparse phase. Clearing Q_j directly costs one XOR per
nonzero. Two tricks cut that. First, for a set T of earlier pivot rows, row j adds x_k
(k in T) while those rows still hold x_k, is cleared of the inactive part of the sum,
and adds C[k] once row k is done. That costs two operations per member of T plus the
weight of the sum, and T is grown greedily from the empty set and from the rows that
eliminated row j. Second, where many rows need both C[a] and C[b], solved row b is added
into solved row a, those rows take one operation instead of two, and row a is restored
at the end.

Issue order and cycle model
---------------------------

The compiled list is reordered to hide the write-back latency. The dependencies are the
row hazards (read after write, write after read and write after write on a row), and
every EMIT also depends on the EMIT before it and on every older row operation. Only
operations without a hazard between them change places, so the result is unchanged, and
the check confirms that every hazard pair keeps its order. The row operations are
list-scheduled by their longest remaining path in a model of the engine with four units,
and the EMITs follow in order.

The cycle model issues, in each cycle, the oldest ready operation of a 16-entry window,
which holds the oldest 16 unissued operations. An operation is ready when every older
operation it depends on issued at least 7 cycles earlier (its result row is written 6
cycles after issue), when one of the U units is free (a unit takes one operation every
4 cycles) and when its bank slots are free. An operation issued at cycle 0 uses bank(src
low) at 1, bank(src high) at 2, bank(dst low) at 3 and 5 and bank(dst high) at 4 and 6,
where row r keeps its halves in banks 2(r mod 4) and 2(r mod 4)+1. SCALE uses only the
dst slots, and an EMIT uses dst low at 3 and dst high at 4 and no unit. The rate is
counted as the engine's replay counters count it, from the first row operation's issue
to the last one's write-back.

The issue order matters. At K' = 280 and U = 4 the compiled order gives 0.505 row
operations a cycle and the issue order 0.684.

Results
-------

Every K' of the crate's table up to 280 fits both limits, and 280 is the largest
supported K'. The next one, 295, needs L = 334 rows. The table gives the operation
counts (EMITs included in the total) and the predicted row operations per cycle, as
printed by ``python3 model/compile.py --cases tests/cases``.

=====  ===  =======  =====  =====  =====  =====  =====
K'     L    row ops  EMITs  total  U=2    U=3    U=4
=====  ===  =======  =====  =====  =====  =====  =====
10     27   299      27     326    0.396  0.468  0.497
12     29   324      29     353    0.418  0.509  0.548
18     39   443      39     482    0.410  0.510  0.561
20     41   513      41     554    0.422  0.531  0.584
26     47   582      47     629    0.423  0.538  0.587
30     51   594      51     645    0.406  0.506  0.560
32     53   685      53     738    0.419  0.530  0.592
36     57   746      57     803    0.421  0.544  0.616
42     63   839      63     902    0.426  0.555  0.630
46     69   823      69     892    0.416  0.527  0.595
48     71   876      71     947    0.414  0.529  0.598
49     72   968      72     1040   0.424  0.547  0.623
55     78   1043     78     1121   0.418  0.534  0.607
60     83   1183     83     1266   0.435  0.570  0.664
62     85   1100     85     1185   0.422  0.543  0.623
69     92   1218     92     1310   0.425  0.545  0.620
75     102  1334     102    1436   0.417  0.531  0.601
84     111  1483     111    1594   0.423  0.544  0.622
88     115  1585     115    1700   0.427  0.556  0.644
91     118  1591     118    1709   0.418  0.538  0.615
95     122  1829     122    1951   0.442  0.584  0.686
97     124  1863     124    1987   0.432  0.567  0.661
101    128  1673     128    1801   0.412  0.526  0.600
114    143  2054     143    2197   0.425  0.549  0.640
119    148  2140     148    2288   0.431  0.566  0.668
125    154  2237     154    2391   0.434  0.566  0.660
127    156  2335     156    2491   0.436  0.578  0.683
138    167  2383     167    2550   0.426  0.552  0.645
140    169  2501     169    2670   0.430  0.563  0.661
149    182  2702     182    2884   0.431  0.563  0.656
153    186  2832     186    3018   0.434  0.567  0.667
160    193  3050     193    3243   0.435  0.577  0.687
166    199  2862     199    3061   0.425  0.552  0.643
168    201  2983     201    3184   0.434  0.572  0.674
179    212  3098     212    3310   0.432  0.565  0.663
181    214  3379     214    3593   0.431  0.564  0.661
185    218  3335     218    3553   0.426  0.553  0.641
187    220  3236     220    3456   0.435  0.571  0.670
200    233  3556     233    3789   0.434  0.570  0.669
213    246  3978     246    4224   0.437  0.582  0.694
217    256  3899     256    4155   0.429  0.561  0.663
225    264  4062     264    4326   0.431  0.567  0.668
236    275  4274     275    4549   0.431  0.565  0.667
242    281  4546     281    4827   0.439  0.578  0.678
248    287  4444     287    4731   0.437  0.574  0.677
257    296  4713     296    5009   0.435  0.572  0.676
263    302  4802     302    5104   0.436  0.573  0.679
269    308  4896     308    5204   0.434  0.570  0.674
280    319  5130     319    5449   0.436  0.576  0.684
=====  ===  =======  =====  =====  =====  =====  =====

On K' = 280 the prediction is 218, 192 and 171 row operations per 1,000 cycles per unit
for U = 2, 3 and 4, against the 125 required. The requirement applies to the largest
schedule. The smallest, K' = 10, predicts 0.497 at U = 4, just under U/8, because its
299 row operations leave little to overlap.

Test cases
----------

The cases are the largest K' and four smaller ones spread out for a mixed workload:
K' = 10, 69, 140, 213 and 280. The K' = 69 case has K = 63, one more than the K' below
it, so its six padding rows are exercised. The others have K = K'. Source stripe i of a
case is the SHA-256 digest of the text ``source K' i``, so a rerun gives the same
bytes. Each case has four files, all read by ``$readmemh``, whose first line names the
generator.

==================  ======================================================================
file                contents
==================  ======================================================================
``kNNNN_meta.hex``  five 32-bit words: K', K, L, operation count n (EMITs included, END
                    excluded), beats = ceil(n/8)
``kNNNN_ops.hex``   the operation words in issue order, one 32-bit word a line,
                    8 * beats lines, padded with END (0)
``kNNNN_src.hex``   K source stripes, one 256-bit stripe a line as 64 hex digits
``kNNNN_out.hex``   L stripes C[0] to C[L-1] in the same format
==================  ======================================================================

NNNN is K' in four digits. In a stripe line byte j of the sub-symbol is bits 8j+7:8j,
so the last two hex digits are byte 0.

Checks
------

For every supported K', ``--check`` checks that every word decodes back to its
operation with bits 2:0 zero and rows below L, that the schedule has at most 320 rows
and 5,632 operations, exactly L EMITs after the last row operation naming every row once,
and that the issue order keeps every hazard pair. It applies the schedule to random
stripes (32 bytes, fixed seed) and checks A*C = D over GF(256) and that C equals the
crate's solution. It fails when the largest schedule predicts less than U/8 row
operations a cycle for U = 2, 3 or 4. It regenerates the cases in a scratch folder,
compares them byte for byte with ``tests/cases/`` (missing or extra files included), and
replays each case file as the testbench reads it against the crate.

Each check was seen to fail on a bad input. A coefficient flipped in a copy of
``k0140_ops.hex`` failed the comparison and the replay, one changed byte in a copy of
``k0280_out.hex`` failed the comparison and the output check, and case files of an
older generation left in the folder were reported as extra. A flipped coefficient in a
compiled list failed A*C = D, an operation appended after the EMITs failed the EMIT
rule, and a producer swapped behind its consumer failed the order check. With the
write-back moved to 60 cycles after issue, the rate check failed on K' = 280 for every U.

What the model leaves out
-------------------------

* Fetch. The window refills at once, although fetch takes a bank only in a cycle that no
  issued operation reserved.
* The drain and egress. An EMIT issues a full write-back latency after the EMIT before
  it, where the engine needs two cycles, and never waits for buffer room or for a stalled
  output port. EMITs issue only after the last row operation has written back, so this
  does not change the rate.
* Loading. The cycle model starts with the rows and the schedule in place.
* Timing of the real pipeline. The cycle model counts cycles by the rules above and
  does not simulate the RTL, so the rates are predictions until the workload run of the
  testbench measures them.
* Optimality. The compiler is greedy throughout. The crate's own solver uses about 8,600
  additions at K' = 280, so the schedules are far below a plain elimination, but no
  lower bound is known.
