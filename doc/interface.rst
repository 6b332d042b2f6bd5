Epsomite-ACQ interface and behaviour
====================================

Epsomite-ACQ captures a 2-bit snapshot of the received band and searches it for bursts that start with a known
two-block pilot preamble. For every delay, Doppler and Doppler-rate hypothesis of a search it forms the noncoherent
power of the preamble, and it reports each burst that it finds with its interpolated delay and Doppler and the 48-bit
ID word carried on the preamble. This page specifies what you see at the ports of ``acq_top`` and ``acq_part`` and
the arithmetic behind every reported value, fully enough to write a bit-accurate model and a self-checking bench.
The floorplan and clocking are in the plan (``doc/plan.rst``).

The reference model in ``model/`` follows this page. Where the two disagree, this page is right and the model is
wrong.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk_core``
     - 120 MHz (8.333 ns). Everything except the stream receiver and the write side of the stream FIFO.
   * - ``clk_fe``
     - 30.72 MHz (32.552 ns), asynchronous to ``clk_core``. Stream receiver and FIFO write side.
   * - ``rst_core_n``
     - Active low, asserted asynchronously, released through a two-flop synchronizer in ``clk_core``.
   * - ``rst_fe_n``
     - Active low, asserted asynchronously, released through a two-flop synchronizer in ``clk_fe``.

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 40 ns. With ``test_mode`` = 1 every reset
synchronizer passes its raw reset straight through, so the scan test controls every asynchronous reset from the
pins.

A reset of one domain alone may be of any width, as long as it is free of glitches. It has these effects.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_core_n`` low
     - The whole ``clk_core`` domain and the four partitions return to their reset state: a running or waiting search
       is abandoned without a done word, the report FIFO is emptied, the configuration registers return to their
       reset values, the held-word count returns to 0 and the decimator restarts. ``rpt_valid`` and ``pt_out_valid``
       are low. The stream FIFO is emptied on both sides and ``fe_ready`` is low.
   * - ``rst_fe_n`` low
     - The stream receiver and the stream FIFO are emptied and ``fe_ready`` is low. In ``clk_core`` the packet parser
       returns to idle, and if it was inside a packet the cut-packet count is incremented. If the ring is not frozen,
       capture restarts: the held-word count returns to 0, the partly assembled ring word is discarded and the
       decimator restarts. The ring counts as frozen from its freeze point in the stream (section Start rule) on, so a
       stream reset seen after that point does not restart capture. A running search, the configuration registers, the
       report FIFO and the pass-through are not affected. A waiting search keeps waiting.
   * - Release of either reset
     - ``fe_ready`` rises only when both domains are out of reset and their synchronizers have released, and the FIFO
       accepts a word in the first cycle in which ``fe_ready`` is high. The first pass of a search never starts
       earlier than 8 ``clk_core`` cycles after the release of ``rst_core_n``. The partitions synchronize
       ``rst_core_n`` themselves.

No port accepts a transfer while the logic behind it is in reset: ``fe_ready`` is low while either domain is in
reset, and ``rpt_valid`` and ``pt_out_valid`` are low while ``rst_core_n`` is asserted.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``fe_data[15:0]``
     - in
     - ``clk_fe``
     - Stream word: I in ``[15:8]``, Q in ``[7:0]``, both two's complement.
   * - ``fe_valid``, ``fe_ready``
     - in, out
     - ``clk_fe``
     - A word is transferred on each rising edge of ``clk_fe`` with both high. ``fe_ready`` stays high while both
       domains are out of reset, so the stream accepts one word per ``clk_fe`` cycle.
   * - ``rpt_data[31:0]``, ``rpt_valid``
     - out
     - ``clk_core``
     - Report words. ``rpt_valid`` stays high and ``rpt_data`` is held until the word is transferred.
   * - ``rpt_ready``
     - in
     - ``clk_core``
     - A report word is transferred on each rising edge with ``rpt_valid`` and ``rpt_ready`` high.
   * - ``pt_in_data[95:0]``, ``pt_in_valid``
     - in
     - ``clk_core``
     - Neighbour's bus, passed through.
   * - ``pt_out_data[95:0]``, ``pt_out_valid``
     - out
     - ``clk_core``
     - Valid words of the pass-through bus, exactly two ``clk_core`` cycles after ``pt_in_*``.
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan enable and test mode. Both are 0 in functional operation.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     -
     - Scan chains 0 to 3 are the top's, 4 to 19 the partitions' (four each, in the order nw, ne, sw, se).
       ``scan_out`` is 0 in the RTL and is connected when the chains are stitched.

Stream words and configuration packets
--------------------------------------

A stream word whose I byte is ``0x80`` is a packet word. Every other word is a sample (I and Q from -127 to 127,
and a Q of -128 is taken as is). The words of one configuration packet are:

.. list-table::
   :header-rows: 1

   * - Word
     - I byte
     - Q byte
   * - 0 (header)
     - ``0x80``
     - bit 7 = 1 (start flag), bits 6:0 = register address
   * - 1
     - ``0x80``
     - bit 7 = 0, bits 6:0 = value bits 20:14
   * - 2
     - ``0x80``
     - bit 7 = 0, bits 6:0 = value bits 13:7
   * - 3
     - ``0x80``
     - bit 7 = 0, bits 6:0 = value bits 6:0

The parser takes the register write when word 3 arrives. Sample words between the words of a packet are treated as
samples and do not affect the packet. A packet word without the start flag that reaches an idle parser is discarded,
so that the tail of a packet cut by a reset is never taken as a new packet. A header that arrives inside a packet cuts
that packet (the cut-packet count is incremented) and starts a new one. A write to an address that is not listed is
discarded.

The parser takes a stream word in the ``clk_core`` cycle that ends 7 to 9 rising edges after the ``clk_fe`` edge that
transfers it, and holds the stream for up to 2 cycles after a search request's word 3. It sees an assertion of
``rst_fe_n`` in the cycle that ends 3 or 4 edges after it.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x01
     - ``SEARCH_PASSES``
     - 12
     - 16
     - Passes P of a search, eight delays each. Values 1 to 2048; 0 is taken as 1, and values above 2048 as 2048.
   * - 0x02
     - ``THRESHOLD``
     - 21
     - 0x000100
     - Detection threshold T. A peak is declared only if its power is at least T x 2048.
   * - 0x03
     - ``PILOT_SEED``
     - 15
     - 0x33DB
     - Start state of the pilot code generator. 0 is taken as 1.
   * - 0x04
     - ``ID_SEED``
     - 15
     - 0x02DE
     - Start state of the ID code generator. 0 is taken as 1.
   * - 0x05
     - ``RATE_BASE``
     - 16
     - 0
     - Doppler rate of hypothesis 0, in units of 2^-16 turn per segment squared.
   * - 0x06
     - ``RATE_STEP``
     - 16
     - 0
     - Step between rate hypotheses, same unit.
   * - 0x07
     - ``REQUANT_LEVEL``
     - 16
     - 2048
     - Magnitude threshold of the requantizer, in units of the decimator's full-precision output.
   * - 0x08
     - ``COMMAND``
     - 2
     - 0
     - Writing a value with bit 0 set requests a search, and one with bit 1 set (STOP) stops the search that is
       waiting or running. Nothing is stored.

Bits of a written value above a register's width are ignored. A register holds the bits as written; the clamps of
``SEARCH_PASSES`` and the seeds apply to the search's copy. A write takes effect in the cycle after word 3 is
parsed. A new ``REQUANT_LEVEL`` applies to every decimator output whose last sample word leaves the parser after
word 3 of its packet. The other settings are copied when a search request is accepted,
and a running or waiting search uses only its copies, so writes during a search take effect at the next one. A search
request is accepted only when no search is running or waiting; otherwise it is ignored.

Capture
-------

Capture turns the sample words into 2-bit samples at half the stream rate and writes them to the snapshot ring.
Sample words that arrive while the ring is frozen are accepted, discarded and counted as dropped; they never reach the
decimator.

Halfband decimator
~~~~~~~~~~~~~~~~~~

Number the samples that reach the decimator since the last capture restart x[0], x[1], ... with x[n] = 0 for n < 0.
I and Q are filtered alike. After every odd-numbered sample x[2m+1] the decimator gives the output

    v[m] = sum over k = 0..10 of h[k] x[2m+1-k]

with the coefficients h = (2, 0, -8, 0, 38, 64, 38, 0, -8, 0, 2) in units of 1/128. This is the 11-tap halfband of
unity DC gain; its polyphase form applies taps 2, -8, 38, 38, -8, 2 to the odd-numbered samples and the centre tap 64
to x[2m-4]. Each nonzero coefficient has a canonic signed-digit form of at most three digits (38 = 32 + 8 - 2), so the
filter needs only shifts and adds, as in "A 100 uW Decimator for a 16 bit 24 kHz bandwidth Audio Delta-Sigma
Modulator", Section IV.A. v[m] is kept at full precision (16 bits signed, |v| at most 20,464, reached with a Q of
-128).

Requantizer
~~~~~~~~~~~

Each decimated component v becomes a 2-bit sample: the sign bit is 1 when v < 0, and the magnitude bit is 1 when |v|
is at least ``REQUANT_LEVEL``. The sample's value is +1, +3, -1 or -3 for sign and magnitude 00, 01, 10 and 11.

Snapshot ring
~~~~~~~~~~~~~

Sixteen consecutive decimated samples form one 64-bit ring word. Sample i of the word (i = 0 first) sits in bits
4i+3 to 4i:

.. list-table::
   :header-rows: 1

   * - Bit
     - 4i+3
     - 4i+2
     - 4i+1
     - 4i
   * - Content
     - I sign
     - I magnitude
     - Q sign
     - Q magnitude

Counting from each capture restart, samples 16w to 16w+15 form
word w. Words are written to ring addresses 0 to 1,535 in turn and the address wraps; the write address is not reset
by a capture restart. Ring address a is row a mod 512 of snapshot memory a / 512 (three memories of 512 words).
Ring addresses are 11 bits wide, and addresses 1,536 to 2,047 name no word. Only a scan load can set one. A read there
gives the word 0 and a write there is dropped. The address then steps on as from any other and wraps from 2,047 to 0.

The held-word count counts words written since the last capture restart and saturates at 1,536. A capture restart
happens at the release of ``rst_core_n``, at the end of every search, and at a ``rst_fe_n`` reset seen in
``clk_core`` while the ring is not frozen. A restart clears the decimator's history and phase, discards the partly
assembled word and sets the held-word count to 0.

Search
------

Start rule
~~~~~~~~~~

An accepted search request makes the search wait. A search of P passes covers D = 8P delays and needs
W = ceil(P/2) + 512 ring words (513 for P = 1, 520 for P = 16, 1,536 for P = 2048). It starts once the held-word
count is at least W, the report FIFO has a free entry and at least 8 cycles have passed since the release of
``rst_core_n``: 6 cycles after the cycle in which its freezing word is parsed (the request's word 3 when enough words
are held, otherwise the sample word that completes word W), or 3 cycles after the ``rpt_ready`` transfer that frees the
entry it waits for. Cycle 0 of pass 0 is the second cycle after the start. At its start the ring is frozen at a word
boundary: the window is the last W words written, and delay 0 is the first sample of the oldest of them. The ring
stays frozen until the done word of the search has been written to the report FIFO.

The freeze is ordered with the stream. When enough words are already held, it applies to every sample word that
leaves the parser after the word that completes the search request. Otherwise it applies to every sample word after
the one that completes word W. Every ring word completed before that point is written, so the window depends only on
the order of the stream words, not on their timing. Sample words before that point that do not complete a ring word
are discarded with the partly assembled word at the next capture restart and are not counted as dropped. Capture freezes at that point even when the report FIFO has no free entry or
the 8 cycles after reset have not passed; the first pass then waits for them.

Stopping a search
~~~~~~~~~~~~~~~~~

A write to ``COMMAND`` with bit 1 set (STOP) ends a search early. The search control registers the stop one cycle
after the write takes effect and judges it against the state of the search in that cycle. Number the cycles of pass k
from 0, the first cycle of the pass, to 1,023. The ``pass_start`` pulse of pass k, with its ``pass_first`` and
``pass_last`` flags, is decided in cycle 271 of the pass.

.. list-table::
   :header-rows: 1

   * - Search state when the stop is registered
     - Outcome
   * - Idle (no search waiting or running)
     - Ignored.
   * - Waiting (request accepted, no pass started)
     - The search ends without a pass. It ends in the first cycle in which the report FIFO has a free entry, and its
       done word is written in the next cycle.
   * - Running, write taking effect in cycle 269 of pass k or earlier
     - Pass k is the last pass. Its pulse carries ``pass_last``.
   * - Running, write taking effect in cycle 270 of pass k (k < P-1) or later
     - Pass k+1 is the last pass.
   * - Running, after the pulse of the last pass
     - Ignored. The search ends as usual.

A stop in the cycle in which a waiting search starts finds it running, so pass 0 becomes the last pass. Between the
start and the first cycle of pass 0, the stop also makes pass 0 the last.

A stopped search ends exactly as a search of the shortened pass count with the search's own settings would. Every
pass that ran is screened, merged and reported, lane 7 of the last pass has no upper delay neighbour, the last
detection is despread, and then the done word is written and the ring is released. ``pass_last`` never changes between
a pass's pulse and its last cycle. The done word of a search that a stop shortened, or ended while it waited, has the
type 0xE and the same fields as the type 0xF. A stop that shortens nothing, such as one before the pulse of the last
pass, leaves the search unchanged and its done word is 0xF.

A write with bits 0 and 1 both set while the block is idle is a search request, and its stop is ignored, because the
block is idle when the stop is registered. A host that writes all ones to start a search therefore still gets a full
search. The same write to a running search stops it, and its request is ignored. A second stop, or a request, during a
stopped search is ignored. A stop changes no register: ``SEARCH_PASSES`` and the other settings apply to the next
search as written. While the report FIFO is full, a stopped waiting search goes on as a waiting search until an entry
frees: capture still freezes at word W, and later sample words are dropped and counted in its done word. The end of
a stopped waiting search restarts capture exactly as the end of any search does.

Let y[n] be the n-th sample of the window (n = 0 at delay 0), as a complex value with I and Q from {-3, -1, 1, 3}.

Code generators
~~~~~~~~~~~~~~~

The pilot code p[c] and the ID code q[c] come from two 15-bit linear feedback shift registers of the same form. The
state s starts at the seed (0 taken as 1). Chip c is +1 when bit 0 of the state after c steps is 0, and -1 when it is
1. One step is

    s = (s >> 1) | ((s[0] xor s[1]) << 14)

The pilot uses chips 0 to 8,191 (block A is chips 0 to 4,095, block B chips 4,096 to 8,191); the ID code uses chips 0
to 6,143.

Matched filter
~~~~~~~~~~~~~~

Pass k (k = 0 to P-1) covers delays 8k to 8k+7, one lane l (0 to 7) each. For block b (0 or 1) and segment s (0 to
15) it forms the segment sum

    S[k][l][b][s] = sum over c = 0..255 of y[8k + l + 4096b + 256s + c] x p[4096b + 256s + c]

separately for I and Q. Each component lies within -768 to 768. A pass reads the 513 consecutive ring words that
start at word k/2 (rounded down) of the window, one per cycle.

The top broadcasts every segment sum of pass k to all four partitions on ``ss_*``, with
``ss_addr`` = {k mod 2, b, s[3:0], l[2:0]} and ``ss_data`` = {I[15:0], Q[15:0]} (I in bits 31:16, sign-extended).

Dechirp
~~~~~~~

Partition n (``cfg_part_id`` = n; nw 0, ne 1, sw 2, se 3) owns rate hypotheses r = 4n + j for j = 0 to 3. Its rate is

    R[r] = (RATE_BASE + r x RATE_STEP) mod 2^16

and the dechirp phase of segment index t = 16b + s (t runs from 0 to 31 across both blocks, so that the quadratic
phase continues into block B) is

    phi = (R[r] x t x t) mod 2^16, in units of 2^-16 turn.

The phase selects entry e = ((phi + 128) >> 8) mod 256 of a table with C[e] = round(511 cos(2 pi e / 256)) and
S[e] = round(511 sin(2 pi e / 256)) (round half away from zero). The dechirped sum is

    u_I = (S_I C[e] + S_Q S[e]) >>> 9
    u_Q = (S_Q C[e] - S_I S[e]) >>> 9

where >>> is an arithmetic shift (rounding toward minus infinity). Each component fits 12 bits signed.

FFT
~~~

For each (k, l, b, j) the 16 dechirped sums u[s], s = 0 to 15, are transformed by a 16-point FFT built as two
radix-4 stages (radix-2 squared) with one twiddle multiply between them. With s = 4 s1 + s2 and bin f = f1 + 4 f2
(s1, s2, f1, f2 from 0 to 3):

    A[s2][f1] = sum over s1 of u[4 s1 + s2] x (-j)^(s1 f1)                      (exact)
    B[s2][f1] = A[s2][f1] x W(s2 f1)                                            (rounded)
    X[f1 + 4 f2] = sum over s2 of B[s2][f1] x (-j)^(s2 f2)                       (exact)

The twiddle W(m) for m = s2 f1 uses Wc = round(1024 cos(2 pi m / 16)) and Ws = round(1024 sin(2 pi m / 16)):

    B_I = (A_I Wc + A_Q Ws) >>> 10
    B_Q = (A_Q Wc - A_I Ws) >>> 10

For m = 0 and m = 4 this is exact. Each component of X fits 16 bits signed. Bin f is a Doppler of f x 9.766 Hz for f
below 8, and (f - 16) x 9.766 Hz from 8 on.

Power and grid
~~~~~~~~~~~~~~

The power of a point is X_I^2 + X_Q^2 (unsigned, below 2^31). The grid of pass k holds 512 cells, one for each lane
l, local rate j and bin f, at address {l[2:0], j[1:0], f[3:0]}:

    G[k][l][j][f] = power of block 0 + power of block 1

which is below 2^32 and is kept at 32 bits. The partition processes one point per cycle, 1,024 points a pass: block 0
of all lanes and rates, then block 1, in lane order 0 to 7 and rate order 0 to 3 within each block. Block 0 writes
each cell; block 1 reads it, adds and writes it back. Grids of even passes use one grid memory and grids of odd passes
the other.

Screen and records
~~~~~~~~~~~~~~~~~~

After block 1 of pass k the screen holds the partition's strongest cell of G[k]. Cells are ordered by power; on equal
power the higher lane wins, then the lower rate, then the lower bin. It then gathers the cell's neighbours:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Cell
     - Missing when
   * - lower delay
     - lane l-1 of the same pass, same rate and bin; for l = 0, lane 7 of pass k-1
     - k = 0 and l = 0
   * - upper delay
     - lane l+1 of the same pass, same rate and bin; for l = 7, lane 0 of pass k+1
     - k = P-1 and l = 7
   * - lower Doppler
     - bin (f - 1) mod 16, same lane and rate
     - never
   * - upper Doppler
     - bin (f + 1) mod 16, same lane and rate
     - never

A missing neighbour has power 0. The lower delay neighbour of lane 0 is read from the other grid memory before pass
k+1 overwrites its lane 7. The upper delay neighbour of lane 7 is taken when block 1 of pass k+1 writes the cell back.
So the record of pass k leaves during pass k+1, and the record of the last pass leaves as soon as its neighbours have
been read.

Each partition sends one record a pass on ``cand_data`` as six words on six consecutive cycles with ``cand_valid``
high:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - bits 3:0 bin f, 5:4 local rate j, 8:6 lane l, 9 lower delay neighbour missing, 10 upper delay neighbour
       missing, 31:11 zero
   * - 1
     - peak power
   * - 2
     - lower delay neighbour power
   * - 3
     - upper delay neighbour power
   * - 4
     - lower Doppler neighbour power
   * - 5
     - upper Doppler neighbour power

The four partitions run in lock step, so their records of one pass arrive on the same cycles.

Merge
~~~~~

The merge takes the four records of pass k and keeps the strongest, ordered as in the screen with the global rate r:
power, then the higher lane, then the lower r, then the lower bin. The pass holds a detection when all of these hold:

- the peak power is at least ``THRESHOLD`` x 2048;
- the peak is at least its lower delay neighbour and greater than its upper delay neighbour;
- it is not on lane 0 while pass k-1 declared a detection on lane 7 (one burst between two passes is reported once,
  even when its strongest bin or rate differs between them). A declared detection counts here even when the report
  FIFO then drops it.

When the strongest record fails these rules, the pass holds no detection: the other partitions' records are not
considered.

Interpolator
~~~~~~~~~~~~

For each detection the interpolator computes a parabolic offset from the peak P0 and its lower and upper neighbours
Pm and Pp, once in delay and once in Doppler:

    n = Pp - Pm
    d = 2 (2 P0 - Pm - Pp)
    offset = 0                                          if d <= 0
    offset = sign(n) x min(128, floor(256 |n| / d))     otherwise

The offset is in units of 1/256 cell, from -128 to 128 (half a cell). A sequential divider serves both offsets in
about 20 cycles.

Despreader
~~~~~~~~~~

The despreader reads the ring words that hold samples y[D0] to y[D0 + 6143] (385 words, of which the last is
unused when D0 is a multiple of 16), where D0 = 8k + l is the detected
integer delay, in cycles that the matched filter leaves free. It works on groups of 16 chips, g = 0 to 383, and
first correlates each group with both codes:

    GP[g] = sum over i = 0..15 of y[D0 + 16g + i] x p[16g + i]
    GQ[g] = sum over i = 0..15 of y[D0 + 16g + i] x q[16g + i]

It then derotates both group sums by the phase at the group's centre c = 16g + 8

    psi = (16 F c + (((Rs c^2) mod 2^32) >> 16)) mod 2^16, in units of 2^-16 turn,

where F is the detected bin as a signed value (-8 to 7) and Rs is R[r] read as a signed 16-bit value. It uses the
table of the dechirp, e = ((psi + 128) >> 8) mod 256, without a shift:

    zP_I = GP_I C[e] + GP_Q S[e]        zP_Q = GP_Q C[e] - GP_I S[e]

and alike for zQ from GQ. Holding the phase over a group costs at most 6 degrees at the largest Doppler and lets one
table lookup serve 16 chips. Bit i of the ID word (i = 0 to 47) spans groups 8i to 8i + 7:

    Pl = sum of zP over the bit's groups        Id = sum of zQ over the bit's groups

The bit is decided on Re(Id conj(Pl)) = Id_I Pl_I + Id_Q Pl_Q, because detection keeps only power and the carrier
phase is unknown: it is 1 when this is negative and 0 otherwise. Bit i = 0 is the first transmitted and is ID word
bit 47. A transmitter sends ID bit value v on the ID code with the sign (-1)^v, added to the pilot code.

Reports
-------

Each detection gives five report words, and each search ends with one done word. The top four bits name the word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - detection 0
     - 31:28 = 0x1, 27:14 integer delay D0 (0 to 16,383), 13:10 rate r, 9:5 bin F (signed), 4 lower delay
       neighbour missing, 3 upper delay neighbour missing, 2:0 zero
   * - detection 1
     - 31:28 = 0x2, 27:18 delay offset (signed), 17:8 Doppler offset (signed), 7:0 zero
   * - detection 2
     - 31:28 = 0x3, 27:0 peak power bits 31:4
   * - detection 3
     - 31:28 = 0x4, 27:24 zero, 23:0 ID bits 47:24
   * - detection 4
     - 31:28 = 0x5, 27:24 zero, 23:0 ID bits 23:0
   * - done
     - 31:28 = 0xF, or 0xE for a stopped search, 27:20 detections dropped, 19:8 sample words dropped, 7:0 cut
       packets

The report FIFO holds 16 words. A detection is admitted only whole, and only if at least six entries are free, so
that one entry always stays free for the done word. A detection that finds less room is dropped and counted, and the
search goes on. Detections dropped and sample words dropped count from the start of the search and saturate at 255
and 4,095. Reports leave in the order of their passes. The done word is written after the last detection of the
search has been written or dropped.

Cut packets count per search and saturate at 255. A done word counts the cuts from the cycle of the previous done
word on, that cycle included, or from the release of ``rst_core_n`` when no done word came since, up to and including
the cycle before its own. A cut is counted in the ``clk_core`` cycle in which the parser takes the header that cuts a packet, or in which
the parser, inside a packet, sees the stream reset (table above). The outcome where two events meet on the count:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - A cut in the cycle in which a done word is written
     - The done word does not count it. The count restarts at 1, so the next done word counts it.
   * - A cut while no search runs or waits
     - Counted in the done word of the next search.
   * - A search that a stop ends (done word 0xE)
     - Counted as for any done word, and the count restarts after it.
   * - ``rst_core_n`` low
     - The count returns to 0. A search that the reset abandons writes no done word, so its cuts are not reported.
   * - ``rst_fe_n`` low
     - The count is kept. The reset is itself a cut when the parser was inside a packet.
   * - More than 255 cuts between two done words
     - The count stays at 255 until the next done word, which reports 255.

This rule holds from release 2.2. Release 2.1 and earlier count cut packets from the release of ``rst_core_n`` and
saturate at 255 for as long as the core runs.

The FIFO is an output register in front of 15 entries. A word written to the report FIFO while it is empty is on
``rpt_data`` in the next cycle. Its read and write pointers are 4 bits wide and step from entry 14 back to entry 0.
Only a scan load can set a pointer to 15, which names no entry. A read at read pointer 15 gives the report word
0x00000000. A write at write pointer 15 is dropped, but the word still counts as held. Either pointer then goes to
entry 0.

Search time
~~~~~~~~~~~

A pass takes 1,024 cycles. The search time is measured at the ports, from the ``clk_fe`` edge that transfers the last
word of the search request, with enough words already held, to the first ``clk_core`` edge at which the done word is
on ``rpt_data`` with ``rpt_valid`` high, in ``clk_core`` cycles. For P = 16 (128 delays) it is 15 x 1,024 cycles
plus about 300 of fill (stream FIFO, start, block 0 of pass 0), about 1,100 for the last pass's block 1, screen and
merge, and about 450 for the last pass's despread when it holds a detection: about 16,700 to 17,200 cycles. The
bench's workload run prints it as ``FIGURE search_cycles N``, and the goal ``bench_search_cycles`` is at most
17,400.

A search that a stop cut to k+1 passes takes the time of a search of k+1 passes with the same window, since it ran
its first k+1 passes as that search would. The window still holds the W words of the full pass count, so the search
starts no earlier than that search would. A waiting search that is stopped ends within a cycle of the stop's
registration, or as soon as a report entry frees.

Pass-through
------------

``pt_out_valid`` equals ``pt_in_valid`` of two cycles earlier, and ``pt_out_data`` equals ``pt_in_data`` of two cycles
earlier whenever ``pt_out_valid`` is 1. Data registers of each stage load only when that stage's valid input is 1
(they are clock-gated by it), so ``pt_out_data`` holds the last valid data while ``pt_out_valid`` is 0. The valid
registers are never gated. A reset of ``rst_core_n`` clears both stages, valid and data, to 0.

Partition ports
---------------

Every partition input and output is registered at the partition boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - Clock and asynchronous reset; the partition synchronizes the reset itself.
   * - ``ss_data[31:0]``, ``ss_addr[8:0]``, ``ss_valid``
     - in
     - Segment sums, written to the segment buffer at ``ss_addr`` when ``ss_valid`` is 1.
   * - ``pass_start``, ``pass_first``, ``pass_last``
     - in
     - One-cycle pulse that starts the processing of a pass, with flags for the first and last pass of the search.
   * - ``cfg_rate_base[15:0]``, ``cfg_rate_step[15:0]``
     - in
     - The search's copies of ``RATE_BASE`` and ``RATE_STEP``, stable during a search.
   * - ``cfg_part_id[1:0]``
     - in
     - Partition number, tied at the top.
   * - ``cand_data[31:0]``, ``cand_valid``
     - out
     - Records, six words each.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan.

The top pulses ``pass_start`` for pass k at least two cycles after the last block-0 ``ss_valid`` of pass k at the
partition's ports, and every block-1 sum of pass k arrives less than 512 cycles after that pulse. ``pass_first`` and
``pass_last`` are read only in the cycle of the pulse. Pulses come exactly 1,024 cycles apart
within a search. ``pass_first`` marks pass 0, which uses half 0 of the segment buffer and has no lower delay
neighbour for lane 0; ``pass_last`` marks pass P-1, whose lane 7 has no upper delay neighbour. Both are 1 on a
search of one pass. The partition reads block 0 from the pulse on and block 1 from 512 cycles after it. The segment
buffer half k mod 2 is written by pass k and read until the partition has finished pass k (block 0 on edges 3 to 514
after pulse k, block 1 on edges 515 to 1,026), while pass k+1 writes the other half.

The partition uses bits 26:16 and 10:0 of ``ss_data``, which carry the whole range of a segment sum. ``cfg_*`` must be
stable from 3 cycles before a search's first ``pass_start`` to the end of the search. ``cand_data`` is 0 while
``cand_valid`` is 0. ``cand_valid`` of the record of pass k rises 608 cycles after pass k+1's ``pass_start`` reaches the
partition's port, and that of the last pass 1,064 cycles after its own. A search's first pulse comes at least 1,100
cycles after the previous search's last, which the capture of a new window always guarantees. After the release of
``rst_core_n`` a partition accepts ``ss_*`` and ``pass_start`` from the third rising edge on. With ``test_mode`` = 1
its synchronizer passes the pin straight through, and it accepts them from the first rising edge after the release.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Snapshot memories
     - Ring writes, matched-filter reads, despreader reads
     - The ring is frozen during a search, so writes never meet reads. In a pass the matched filter reads in cycles 0
       to 512 and the despreader reads only in cycles in which the matched filter does not.
   * - Segment buffer
     - Writes from ``ss_*`` and reads of the processing
     - Pass k writes half k mod 2 and the processing of pass k reads it; the other half is written by pass k+1.
       The two never meet on one address.
   * - Grid memories
     - Block 0 writes, block 1 read-modify-write, screen neighbour reads
     - Pass k uses grid k mod 2. The screen reads the lane-7 cell of grid k-1 before pass k+1 writes it, and takes the
       lane-0 cell of pass k+1 from the write-back of block 1. The order of these accesses is fixed by the schedule.
   * - Report FIFO
     - Detections and the done word
     - A detection is written whole or dropped and counted; one entry is always kept for the done word.
   * - Cut-packet count
     - A cut and the done word that restarts the count
     - From release 2.2, a cut in the done word's cycle is counted in the next done word (section Reports).
   * - Configuration registers
     - Writes during a search
     - The register changes; the running search keeps its copies.
   * - Stream during a search
     - Sample words
     - Accepted, discarded and counted. Packet words are parsed as usual.
   * - Search request during a search
     - ``COMMAND`` write
     - Ignored.
   * - Search control
     - ``COMMAND`` write with STOP, and the search's own progress
     - Judged in the cycle that registers the stop, as in "Stopping a search": ignored while idle or after the last
       pass's pulse, ends a waiting search once a report entry is free, and otherwise makes the pass whose pulse comes
       next the last one.
   * - Search control
     - ``COMMAND`` write with both bits set
     - Idle: a search request, and the stop is ignored. Waiting or running: a stop, and the request is ignored.
