Ilchester-EFOV specification
============================

The Ilchester-EFOV engine builds an extended-field-of-view (panoramic) mosaic
from the B-mode frames of a freehand ultrasound sweep. Each 128 x 128 frame
is stored, 32 kernels of the previous frame are matched against it, and the
motion vectors are fitted to a small-angle rigid transform. The transform is
composed with the accumulated frame-to-mosaic transform, and the frame is
then warped into a 256 x 128 mosaic window and blended with what is already
there. Tile columns that the sweep leaves behind are streamed out.

The block is one flat level, ``efov``, in IHP SG13G2, with ten single-port
SRAM macros, a 100 MHz core clock ``clk`` and a 50 MHz register clock
``reg_clk``. The ports and registers are specified in the interface
document (:doc:`interface`). This document fixes the function bit by bit,
so that the reference model in ``model/`` and the RTL give identical
results, and derives the sizes, budgets and floorplan. The function is
release 2.1's, which release 3.0 keeps, and the release history is in
:doc:`releases`. Release 3.0 adds the clock gating described under Clock
gating, and release 4.0 adds the memory self-test described under Memory
self-test. Release 4.1 gives the motion vectors a fraction in 1/8 pixel
from an equiangular fit (Motion vector), and its register port no longer
serves a request a second time across a reset (Resets).

Coordinates and numbers
-----------------------

A frame pixel is ``F(x, y)``, with ``x`` the lateral column (0 to 127, left
to right) and ``y`` the axial row (0 to 127, from the transducer down).
Pixels are unsigned 8-bit values. Frame coordinates relative to the frame
center are ``X = x - 64`` and ``Y = y - 64``.

The mosaic is addressed in global coordinates ``(u, v)``. ``u`` is the
lateral position (0 to 2^19 - 1) and ``v`` the axial row (0 to 127). The
mosaic window covers ``u`` from ``32 W`` to ``32 W + 255``, where ``W`` is
the window origin, a global tile column of 14 bits. A mosaic byte of 0
marks an empty pixel.

All arithmetic below is on integers of unlimited width unless a width is
given. ``a >> n`` is an arithmetic shift (floor division by 2^n).
``sdiv(a, b)`` with ``b > 0`` is ``a / b`` truncated toward zero.
``clamp(a, lo, hi)`` limits ``a`` to the closed range.

Frame sequence
--------------

The sequencer ``u_ctrl`` runs one frame at a time through these steps.

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - work
     - cycles
   * - wait
     - ``u_ctrl``
     - idle, only the sequencer, registers and bridge clocked
     - until ``in_valid``
   * - wake
     - ``u_ctrl``
     - enables the input unit, then raises ``in_ready``
     - 2
   * - input
     - ``u_input``
     - 4,096 beats of four pixels into the frame banks
     - 4,096 or more, at the source's rate
   * - search
     - ``u_search``
     - ``32 (2A + 1)`` row tasks, ``SEARCH_ROWS`` at a time, then the compare drain
     - ``256 N + 17 k + 10`` and up to 15 more, for ``N = ceil(32 (2A + 1) / SEARCH_ROWS)`` steps with ``k`` tasks in the last
   * - copy
     - ``u_input``
     - kernel copy for the next frame, beside the fit
     - 513 and a few
   * - fit
     - ``u_fit``
     - fit, outlier pass, refit, composition and warp coefficients
     - at most 1,500
   * - move
     - ``u_mosaic``
     - window moves that the new footprint forces, and any pending column
     - 0, or 641 a column
   * - warp
     - ``u_warp``
     - the footprint, one mosaic word every two cycles
     - about 7,600 at the angle limit, at most 9,400
   * - done
     - ``u_ctrl``
     - post-warp window advance, ``irq``, frame count
     - 1

The first frame after a core reset, a sweep start or a memory self-test
has no kernels. It skips
the search, its fit step only computes the warp coefficients from the
transform registers, its motion is zero, and it is copied for the next
frame. The copy starts when the search ends (or, on a first frame, when the
input ends). The fit starts together with the copy. The warp starts only
when both are done, because the copy and the warp both read the frame
banks.

``frame_cycles`` is the number of rising ``clk`` edges after the edge that
accepts the last input beat of a frame, up to and including the edge that
sets ``IRQ_STATUS.frame_done``. It must stay under 36,000. It is the sum of
the steps from the search to the done step and one cycle more, the last of
the input step. The input phase is left out because its rate is the scan
converter's. The last value is readable in ``FRAME_CYCLES``.

Cycle budget
~~~~~~~~~~~~

With the full axial range (``A = 4``) there are 288 row tasks. A step of
``SEARCH_ROWS`` tasks takes 256 cycles, and the compare reads the dumps of
a step, 17 sums a task, while the next step runs. After the last step it
therefore drains in about 17 cycles for each of that step's ``k`` tasks,
which gives ``256 N + 17 k + 10`` cycles for ``N`` steps. At ``A = 4``,
``k`` is 4 with four rows and 3 with three or five.

.. list-table::
   :header-rows: 1

   * - ``SEARCH_ROWS``
     - elements
     - search
     - copy, fit
     - move
     - warp
     - ``frame_cycles``
   * - 3
     - 51
     - 24,637
     - 1,500
     - 641
     - 7,600
     - 34,380
   * - 4
     - 68
     - 18,510
     - 1,500
     - 641
     - 7,600
     - 28,253
   * - 5
     - 85
     - 14,909
     - 1,500
     - 641
     - 7,600
     - 24,652

The search can end up to 15 cycles later than the table gives, because its
done waits for a free-running four-bit counter of ``u_search`` whose phase
at the start of the search depends on how long the search clock ran before.
The move column allows one forced window move, and the warp column is its
figure at the angle limit. The ``frame_cycles`` column adds two cycles to
the others, the done step and the last input cycle. Each further column
adds 641 cycles, and a ``tile_ready`` held low adds its own time. With
three rows, a warp at its worst-case bound (9,400 cycles) together with a
forced move would exceed 36,000 cycles. With two rows the search alone
would take 36,908 cycles, so ``SEARCH_ROWS`` is 3, 4 or 5.

Memories
--------

Every macro is a single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` behind the
wrappers ``efov_sram_512x64`` and ``efov_sram_1024x64``. The wrappers tie
``A_DLY`` to 1, drive ``A_REN`` on a read and connect the BIST port to the
memory self-test. The 512x64 wrapper passes the bit mask through, so that the input unit writes
each beat as half a word. The 1024x64 wrapper ties it to all ones. Read data appears after the rising edge of the
access cycle and is captured by a flop in the next cycle, with no logic in
between. A word holds eight pixels, the leftmost (lowest ``x`` or ``u``) in
bits 7:0.

.. list-table::
   :header-rows: 1

   * - store
     - instance
     - macros
     - contents
     - addressing
   * - frame
     - ``u_frame_store``
     - 4 x 512x64
     - one frame
     - word column ``w = x >> 3``, bank ``(w + 2y) mod 4``, address ``4y + (w >> 2)``
   * - kernel
     - ``u_kernel_store``
     - 2 x 512x64
     - 32 kernels of 32 words
     - kernel ``k`` in bank ``k mod 2``, address ``32 (k >> 1) + 2r + h``
   * - mosaic
     - ``u_mosaic_store``
     - 4 x 1024x64
     - 8 tile slots of 4 tiles of 32 x 32
     - tile row ``t = v >> 5`` in bank ``t``, slot ``s = (u >> 5) mod 8``, address ``128 s + 4 (v mod 32) + ((u mod 32) >> 3)``

In a kernel, ``r`` is the kernel row (0 to 15) and ``h`` selects pixels 0
to 7 (``h = 0``) or 8 to 15 (``h = 1``) of the row.

With the frame interleave, the four words of one row that start on a
multiple of 32 pixels lie in four different banks, and so do the words that
hold a 2 x 2 neighborhood. One read of all four banks serves a search row or
a bilinear neighborhood.

Every bank allows at most one access a cycle. The sequencer's steps give
each store to one unit at a time, and the self-test uses the BIST port of
every macro:

.. list-table::
   :header-rows: 1

   * - store
     - input
     - search
     - copy
     - warp
     - move, stream-out, clear, flush
     - self-test
   * - frame
     - write
     - read
     - read
     - read
     -
     - read and write
   * - kernel
     -
     - read
     - write
     -
     -
     - read and write
   * - mosaic
     -
     -
     -
     - read and write
     - read and write
     - read and write

Input and kernel capture
------------------------

A frame is 128 lines of 32 beats. A beat carries four pixels, ``x = 4b`` to
``4b + 3`` for beat ``b`` of the line, the leftmost in bits 7:0 of
``in_data``. ``in_sof`` marks the first beat of a frame and ``in_eol`` the
last beat of each line. The input unit writes each beat into its half of a
frame word, under the bit mask.

A frame is complete when its 128th line ends, that is, on the beat with
``in_eol`` that ends line 127 or on the 32nd beat of line 127, whichever
comes first. Errors are handled as follows, and each sets
``STATUS.input_error``, and ``IRQ_STATUS.input_error`` while it is enabled
(see Registers and interrupt).

.. list-table::
   :header-rows: 1

   * - case
     - handling
   * - short line (``in_eol`` before the 32nd beat)
     - the line ends there; its missing pixels keep their old values
   * - long line (no ``in_eol`` on the 32nd beat)
     - the line ends after its 32nd beat; following beats are dropped up to and including the next beat with ``in_eol``
   * - missing start (first beat of a frame without ``in_sof``)
     - beats are dropped until a beat with ``in_sof``
   * - repeated start (``in_sof`` after the first beat)
     - the frame restarts at line 0 with this beat
   * - frame arriving early
     - not an error: ``in_ready`` is low and the beats wait at the port

A long line's 32nd beat is stored, and the line counts as ended, whether or
not the dropped beats that follow carry ``in_sof``. A beat with ``in_sof``
that is dropped during a long line's tail does not restart the frame.

The kernel grid is 4 lateral by 8 axial. Kernel ``k = 4j + i`` (``i`` 0
to 3, ``j`` 0 to 7) has its top left pixel at ``x0 = 8 + 32i``,
``y0 = 6 + 14j``, and is 16 x 16 pixels. Every kernel and its full search
area lie inside the frame, and every search row starts on a word boundary.

The copy step writes kernel ``k`` of the current frame,
``K(r, c) = F(x0 + c, y0 + r)``, to the kernel store for use on the next
frame. The two banks are written in parallel, the even kernel one word
behind the odd one, because word ``n`` of every kernel lies in the same
frame bank. The copy takes 513 cycles of bank access.

Search array
------------

The array has ``SEARCH_ROWS`` rows of 17 processing elements, one for each
lateral offset. A row task is one kernel at one axial offset. For each of
the kernel's 16 rows the task loads one search row of 32 pixels, starting at
``x0 - 8``, into the row's window register, which then shifts by one pixel
a cycle while the kernel pixel is broadcast to all 17 elements. Element
``l`` adds ``|window(l + 8 + c) - K(r, c)|`` to a 16-bit sum. Window and
kernel words are double-buffered, so tasks follow each other without a gap,
and the 17 sums are dumped into a holding register in the task's last cycle.

For kernel ``k``, axial offset ``a`` and lateral offset ``l``, the sum is

.. math::

   S(k, a, l) = \sum_{r=0}^{15} \sum_{c=0}^{15} |F(x_0 + l + c, y_0 + a + r) - K_k(r, c)|

which fits 16 bits (at most 256 x 255). ``a`` runs over ``-A`` to ``A``,
where ``A`` is ``SEARCH_RANGE.axial`` (0 to 4, larger values act as 4).
Lateral offsets with ``|l|`` greater than ``L = SEARCH_RANGE.lateral`` (0 to
8, larger values act as 8) are computed but masked out of the compare.

Task order
~~~~~~~~~~

Tasks are numbered kernel-major: task ``n`` is kernel ``n div (2A + 1)`` at
axial offset ``-A + n mod (2A + 1)``. Each step runs tasks ``n`` to
``n + SEARCH_ROWS - 1`` side by side, row ``i`` of the array taking task
``n + i``. Rows without a task in the last step idle. The compare reads the
dumps in task order, and within a dump in lateral order from -8 to +8.

Compare
~~~~~~~

The compare reduces each kernel's samples ``(a, l, S)``, in that order,
skipping masked lateral offsets, to a best sum ``Sb`` at ``(ab, lb)``, a
second-best sum ``S2``, and the four neighbour sums around the best.
``S2`` starts at 65,535 and the best at the first sample. Two offsets are
neighbours when they differ by at most 1 in both ``a`` and ``l``. For each
later sample:

* If ``S < Sb``, the sample becomes the best. The previous best then goes
  into ``S2`` (``S2 = min(S2, Sb_old)``) only if it is not a neighbour of
  the new best.
* Otherwise, if the sample is not a neighbour of the current best,
  ``S2 = min(S2, S)``.

A tie goes to the offset met first. Each sample is judged against the best
of the moment at which it is met. A sample that is then a neighbour of the
best enters ``S2`` only if it became the best and a later best that is not
its neighbour replaced it, and ``S2`` can hold a sample that is a neighbour
of the final best. Two nearly equal sums side by side, as a motion of half
a pixel gives, thus stay out of ``S2`` when the first is the best as the
second is met, and the match keeps its sharpness.

The neighbour sums are ``Sl- = S(ab, lb - 1)``, ``Sl+ = S(ab, lb + 1)``,
``Sa- = S(ab - 1, lb)`` and ``Sa+ = S(ab + 1, lb)``. A neighbour is
missing where its lateral offset is masked or its axial offset lies outside
``-A`` to ``A``.

Motion vector
~~~~~~~~~~~~~

The vector is in 1/8 pixel, ``dx = 8 lb + qx`` and ``dy = 8 ab + qy``,
where each fraction ``q`` comes from the minus and plus neighbours ``Sm``
and ``Sp`` of its axis:

* ``q = 0`` if either neighbour is missing;
* otherwise with ``e = Sm - Sp`` and ``m = max(Sm, Sp) - Sb``: ``q = 0``
  if ``m = 0``, and else ``q = sign(e) k``, where ``k`` (0 to 4) is the
  number of ``j`` from 1 to 4 with ``8 |e| >= (2 j - 1) m``.

A sum of absolute differences grows about linearly on each side of its
minimum, so the fraction is the crossing ``e / 2m`` of two lines of equal
and opposite slope through the three sums (an equiangular fit), rounded to
the nearest 1/8 pixel with halves away from zero. Since ``Sb`` is the
least of the three sums, ``|e| <= m`` and ``|q| <= 4``. For a shift of
``s`` pixel the crossing lies near ``s``, where a parabola through the
same sums would give about ``s / (2 (1 - s))``. A sweep of a tenth of a
pixel a frame therefore moves the mosaic at about its own speed, because
the fractions are fitted and accumulated. A sweep slower than about 1/16
pixel a frame rounds to zero in most vectors and is followed only in part.

The weight is ``w = min((S2 - Sb) >> 6, 255)``, or 0 where
``S2 - Sb`` is below ``SHARPNESS``. A vector is weighted when ``w > 0``.

Fit
---

``u_fit`` solves the weighted least-squares problem for a translation
``(tx, ty)`` and a small rotation ``theta`` that map the previous frame to
the current one: a point ``p`` of the previous frame (relative to the frame
center) is seen at ``p + t + theta (-Y, X)``. It uses one pipelined
multiplier that accepts a product every cycle and one sequential divider.

Kernel centers relative to the frame center, in quarter pixels, are
``Px = 4 x0 - 226`` (-194, -66, 62, 190) and ``Py = 4 y0 - 226`` (-202 to
190 in steps of 56). Over the weighted vectors:

.. list-table::
   :header-rows: 1

   * - sum
     - definition
   * - ``Sw``
     - sum of ``w``
   * - ``Sx``, ``Sy``
     - sums of ``w Px`` and ``w Py``
   * - ``Sr``
     - sum of ``w (Px^2 + Py^2)``
   * - ``Bu``, ``Bv``
     - sums of ``w dx`` and ``w dy``
   * - ``Bt``
     - sum of ``w (dy Px - dx Py)``

The determinant of the normal equations is ``Sw D`` with
``D = Sw Sr - Sx^2 - Sy^2``, and

* ``theta_q = clamp(sdiv(N 2^15, D), -16384, 16384)`` with ``N = Sw Bt + Sy Bu - Sx Bv``, in 2^-16 rad;
* ``tx_q = clamp(sdiv(Bu 2^15 + Sy theta_q, Sw 2^10), -32768, 32767)``, in 1/256 pixel;
* ``ty_q = clamp(sdiv(Bv 2^15 - Sx theta_q, Sw 2^10), -32768, 32767)``, in 1/256 pixel.

The shifts of 15 convert the vectors' 1/8 pixel against the centers'
quarter pixel.

A solve fails when fewer than four vectors are weighted or when
``D < DET_FLOOR 2^16``, with ``DET_FLOOR`` taken as unsigned.

The first solve uses every weighted vector. Then each weighted vector's
residual, in 1/256 pixel, is

* ``ex = 32 dx - tx_q + ((theta_q Py) >> 10)``,
* ``ey = 32 dy - ty_q - ((theta_q Px) >> 10)``,

and a vector with ``|ex| + |ey| > 64 OUTLIER`` gets weight 0. The system is
solved again with the remaining vectors. If either solve fails, the frame's
motion is zero and ``FIT_STATUS.failed`` is set, and
``IRQ_STATUS.fit_failed`` while it is enabled (see Registers and
interrupt). When the first solve fails there is no outlier pass, and the
count of kept vectors is 0. Otherwise the motion is
the refit's ``(theta_q, tx_q, ty_q)``. ``FIT_STATUS`` also gives the number
of weighted vectors and of vectors that were kept after the outlier pass.

Composition and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulated transform maps frame coordinates to mosaic coordinates:
``(u, v) = R(phi) (X, Y) + (Tx, Ty)``. It is held in ``TRANSFORM_ANGLE``
(``phi``, 2^-16 rad, within +/-16384, that is 0.25 rad) and
``TRANSFORM_X``, ``TRANSFORM_Y`` (``Tx``, ``Ty``, 1/256 pixel, signed 32
bits). The coefficients of an angle ``p`` (2^-16 rad) are

* ``p2 = (p p) >> 16``, ``p3 = (p2 p) >> 16``, ``p4 = (p2 p2) >> 16``,
* ``s = p - ((p3 10923) >> 16)``,
* ``c = 65536 - (p2 >> 1) + ((p4 2731) >> 16)``,

which are sine and cosine in 2^-16 with an error below 2^-12 up to 0.25
rad. A frame's motion composes with the transform as

* ``phi' = clamp(phi - theta_q, -16384, 16384)``,
* ``Tx' = Tx - ((c tx_q - s ty_q) >> 16)``,
* ``Ty' = Ty - ((s tx_q + c ty_q) >> 16)``,

with ``c`` and ``s`` of the old angle ``phi``, and all three results
wrapped to 32 bits. A frame with zero motion leaves the transform as it
is. The warp then uses the coefficients of ``phi'``.

Warp and blend
--------------

The warp inverse-maps every mosaic pixel of the window that the frame
covers. For a pixel ``(u, v)``, with ``c`` and ``s`` of the new angle,

* ``du = 256 u - Tx``, ``dv = 256 v - Ty``,
* ``xf = ((c du + s dv) >> 8) + 2^22``,
* ``yf = ((c dv - s du) >> 8) + 2^22``,

give the frame position in 2^-16 pixel. Along a row ``xf`` grows by ``c``
and ``yf`` falls by ``s`` from one pixel to the next, exactly, so the RTL
steps them by addition. The pixel is covered when
``0 <= xf < 127 2^16`` and ``0 <= yf < 127 2^16``.

For a covered pixel, with ``xi = xf >> 16``, ``fx = (xf >> 12) mod 16`` and
likewise ``yi``, ``fy``, the bilinear value is

* ``top = F(xi, yi) (16 - fx) + F(xi + 1, yi) fx``,
* ``bot = F(xi, yi + 1) (16 - fx) + F(xi + 1, yi + 1) fx``,
* ``val = (top (16 - fy) + bot fy + 128) >> 8``.

The feather weight rises with the distance to the frame edge,
``dist = min(xi, 126 - xi, yi, 126 - yi)`` and
``alpha = min((dist + 1) FEATHER, 64)``. With the stored byte ``old``, the
new byte is ``max(val, 1)`` if ``old = 0``, and otherwise
``max((val alpha + old (64 - alpha) + 32) >> 6, 1)``. Pixels that are not
covered keep their stored byte.

The warp visits the window's rows 0 to 127 and, on each row, only the
mosaic words that can hold a covered pixel. It steps four pixels a cycle.
The four source positions of a group span at most two word columns and at
most three frame rows, since ``3 sin(0.25) = 0.74``. A group whose
neighbourhoods need two rows reads all four frame banks once. A group that
needs three rows takes a second cycle, and then the whole pipeline stalls,
from the mosaic read through the write, so that each mosaic bank keeps its
alternation of one read and one write. Reads and writes of a bank fall on
alternate cycles, one word every two cycles, and a word is written back a
few slots after its read, in read order, with at most three reads
outstanding. Only the word columns that a pass needs are read from the
frame banks.

On a row ``v``, the covered pixels lie where ``0 <= xf < 127 2^16``, a
range of at most 132 pixels, so the warp visits at most 18 words, or 36
groups, a row. A group with no covered pixel takes one cycle and reads no
frame bank. The warp therefore takes at most 128 x 36 x 2 = 9,216 cycles,
a few cycles a row to refill its pipeline, and about 50 to 120 cycles
before the first row, while the row stepping forms the window offsets and
products at two cycles a step. At the angle limit about 74%
of the covered groups take two cycles, which gives about 7,600 cycles.

Mosaic manager
--------------

The mosaic window is 8 tile columns of 32 pixels, each in a slot of the
mosaic store. Global tile column ``C`` lives in slot ``C mod 8``. A slot is
dirty once the warp has written a covered pixel into it, and clean after it
has been streamed and cleared.

Footprint
~~~~~~~~~

After the fit step, the frame's lateral footprint is estimated from the new
transform as ``umin = (Tx >> 8) - h`` and ``umax = (Tx >> 8) + h`` with
``h = ((65 (c + |s|)) >> 16) + 1``. It contains every covered pixel.

Window moves
~~~~~~~~~~~~

Before the warp, the window is moved until it holds the footprint:

* while ``umax > 32 W + 255`` and ``W < 2^14 - 8``, it moves right by one column (``W`` grows by one), and column ``W`` (the old left edge) leaves;
* while ``umin < 32 W`` and ``W > 0``, it moves left by one column, and column ``W + 7`` (the old right edge) leaves.

A column that leaves during this step is streamed out, if dirty, and its
slot cleared before the next move. After the warp, the window moves ahead
of the sweep:

* if ``umax >= 32 W + 224`` and ``W < 2^14 - 8``, it moves right by one column;
* otherwise, if ``umin < 32 W + 32`` and ``W > 0``, it moves left by one column.

The column that leaves here becomes the pending column. It keeps its column
number with its slot until it has been streamed out, if dirty, and cleared.
Its stream-out starts right after the frame is done and runs on while the
block waits and during the next frame's input and search, when the mosaic
banks are idle. A slow ``tile_ready`` therefore does not delay the frame
unless it holds the pending column past the end of the next search. The
warp never starts while a column is pending, so it never blends into a
slot that still holds a leaving column. A flush streams the pending column
first.

A software write of ``WINDOW_ORIGIN`` (allowed only while the sequencer is
idle) sets ``W`` and does not stream anything. Columns that are dirty are
streamed under their slot's new column numbers from then on, so software
should write it only after a flush.

Stream-out
~~~~~~~~~~

A column streams as four tiles, tile rows 0 to 3. A tile is 128 beats:
rows 0 to 31, four words a row, left to right. ``tile_addr`` is the global
tile column in bits 15:2 and the tile row in bits 1:0, ``tile_last`` marks
the 128th beat of each tile. A zero byte means no pixel: a receiver that
already holds a tile of the same address must keep its stored byte where
the new tile has 0. This happens after a sweep reverses and a column that
had already left comes back.

Each tile is cleared behind its stream-out: while tile row ``t`` streams
from bank ``t``, bank ``t - 1`` is written with zeros. A column with all
four tiles takes 641 cycles when ``tile_ready`` stays high.

Flush
~~~~~

The flush command (``CTRL.flush``) streams out the pending column, then
every dirty column of the window from left to right, and clears them. It
runs only while the sequencer is idle. A flush written during a frame is
held and starts after the frame is done. While it runs, ``in_ready`` stays
low and a new frame waits at the port. Once any pending column has
streamed out, a flush takes about 20 cycles, and 641 more for each dirty
column while ``tile_ready`` stays high. Its end sets
``IRQ_STATUS.flush_done``.

Clear after reset
~~~~~~~~~~~~~~~~~

After a core reset, the manager writes zeros to all 1,024 words of the four
mosaic banks in parallel (1,024 cycles) before the sequencer accepts a
frame. ``in_valid`` is not answered until then. The same clear follows
every memory self-test.

Memory self-test
----------------

The memory self-test writes and reads back every word of the ten macros
through their BIST ports. Scan tests the logic alone, so without it a cell
that fails in the field would show only as a corrupted mosaic. The system
runs the test at power-up and at each service check, and the production
tester runs it over the register port. It is release 4.0's. The test is
March C- on all ten macros at once at the core clock, run by the sequencer
as a state of its own, and it is started and read through ``MBIST_CTRL``,
``MBIST_STATUS`` and ``MBIST_FAIL`` (:doc:`interface`).

The macro number ``m`` indexes the flip mask of ``MBIST_CTRL``, the fail
flags of ``MBIST_STATUS`` and the macro field of ``MBIST_FAIL``. The macro
instance names are release 3.0's and must not change, since the frozen
start of the floorplan names them.

.. list-table::
   :header-rows: 1

   * - ``m``
     - macro instance
     - words
     - channel stage
   * - 0, 1
     - ``u_frame_store.u_bank0.u_macro``, ``u_frame_store.u_bank1.u_macro``
     - 512
     - ``u_frame_store.u_mbist_channel0``
   * - 2, 3
     - ``u_frame_store.u_bank2.u_macro``, ``u_frame_store.u_bank3.u_macro``
     - 512
     - ``u_frame_store.u_mbist_channel1``
   * - 4, 5
     - ``u_kernel_store.u_bank0.u_macro``, ``u_kernel_store.u_bank1.u_macro``
     - 512
     - ``u_kernel_store.u_mbist_channel``
   * - 6, 7
     - ``u_mosaic_store.u_bank0.u_macro``, ``u_mosaic_store.u_bank1.u_macro``
     - 1024
     - ``u_mosaic_store.u_mbist_channel0``
   * - 8, 9
     - ``u_mosaic_store.u_bank2.u_macro``, ``u_mosaic_store.u_bank3.u_macro``
     - 1024
     - ``u_mosaic_store.u_mbist_channel1``

March C-
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations on each word
   * - 0
     - up
     - ``w0``
   * - 1
     - up
     - ``r0``, ``w1``
   * - 2
     - up
     - ``r1``, ``w0``
   * - 3
     - down
     - ``r0``, ``w1``
   * - 4
     - down
     - ``r1``, ``w0``
   * - 5
     - up
     - ``r0``

A word takes ten operations over the six elements, one operation a cycle.
Where an element reads and writes, the write follows the read at the same
address in the next cycle. One address counter serves every macro. It runs
from 0 to 1023 in an up element and from 1023 to 0 in a down element. A
512-word macro takes part only while address bit 9 is 0, because its
``A_BIST_MEN`` is held at 0 above 511, so it still sees every element in
order over its own words.

The March runs twice, with background 0 and then background 1. For an
operation with data value ``d`` (0 for ``w0`` and ``r0``, 1 for ``w1`` and
``r1``), bit ``i`` of the word at address ``a`` is ``d`` in background 0
(solid) and ``d ^ i[0] ^ a[0]`` in background 1 (checkerboard). A written
word therefore has one value on its even bits and one on its odd bits.

Every read is compared with the word that its background gives. A read
that differs in any bit sets its macro's fail flag and ``failed``. Both
stay set until the next test is taken or a core reset. The first failing read of a test
is recorded with its macro, address, its lowest failing data bit, its element (1 to
5, since element 0 only writes) and its background. When several macros
fail in the same read cycle, the lowest ``m`` is recorded.

Checker test
~~~~~~~~~~~~

A test taken with ``inject`` at 1 inverts the compare of data bit
``B(m) = 6m + 3`` at address ``W(m) = 0x0F0 + m`` in element 1 of
background 0, for each macro ``m`` whose ``flip`` bit is 1. No other read
is changed. ``W(m)`` lies below 512, so every macro can be flipped, and
several can be flipped in one test. A working block then reports exactly
the flipped macros as failed, and the fail record holds background 0,
element 1, macro ``m0``, data bit ``6 m0 + 3`` and address ``0x0F0 + m0``
for the lowest flipped macro ``m0``. The checker test shows on good arrays
that the compare, the fail flags and the fail record work. It is also the
way that the top-level testbench reaches each macro's fail path, since it
cannot reach inside the block. ``inject`` and ``flip`` are sampled when a
start is taken, and later writes do not change a running test.

Sequence and time
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - ``A_BIST_EN``
     - cycles
   * - start taken
     - 0
     - 1
   * - setup, no access
     - 0
     - 1
   * - quiet, no access on either port
     - 1
     - 2
   * - March, two backgrounds
     - 1
     - 2 x 10 x 1,024 = 20,480
   * - drain of the compare pipeline, no access
     - 1
     - 2
   * - quiet, no access on either port
     - 0
     - 3
   * - done
     - 0
     - 1

The steps are those of the controller's outputs. The channel stages delay
them by one cycle on the way to the macro pins, so at the pins
``A_BIST_EN`` changes two clock edges after the last access and two edges
before the first.

The test takes 20,489 core cycles from the cycle in which the start is
taken to the done event, 204.9 us at 100 MHz. The done event is a
one-cycle pulse. ``MBIST_STATUS.done`` reads 1 from the same cycle, and
``IRQ_STATUS.self_test_done`` is set on the next edge. The event ends the
test and returns the sequencer to its wait
state, where the clear of the mosaic banks (1,024 cycles) comes before any
frame.

The macro's datasheet forbids any access on either port in the cycle
before and in the cycle after a change of ``A_BIST_EN``, and the kit's
behavioural model does not check it. The controller therefore keeps at
least two cycles without access on each side of every change. An assertion
in each SRAM wrapper fails on an access on either port (``A_MEN`` with
``A_REN`` or ``A_WEN``, or ``A_BIST_MEN`` with ``A_BIST_REN`` or
``A_BIST_WEN``) at the clock edge before, at or after an edge at which the
sampled ``A_BIST_EN`` changes. It also fails on a functional access while
``A_BIST_EN`` is 1. The assertion is off while ``rst_n`` is low and starts
afresh on the first edge after, because a core reset is the one accepted
exception (see Reset during the test).

Start and end
~~~~~~~~~~~~~

A start written to ``MBIST_CTRL`` is held until the sequencer takes it. In
its wait state the sequencer serves, in this order, the clear of the
mosaic banks when they have not been cleared, a held ``CTRL.start``, a
held ``CTRL.flush``, a held self-test start and a frame on ``in_valid``. A
held self-test start is taken only when all of the following hold:

* the sequencer is in its wait state and no ``CTRL`` command is held,
* the mosaic banks have been cleared since the last core reset or test,
* the sequencer's own ``advance`` register is 0,
* ``mosaic_idle`` of ``u_mosaic`` is 1.

``mosaic_idle`` is a register of ``u_mosaic``. It is 1 when the manager's
mode is ``MODE_IDLE``, no stream is active or begins in that cycle, no
column is pending and no advance comes in that cycle. The manager decides
a leaving column's stream-out in the first wait cycle after a frame and
raises ``pending_column`` one edge later. A start taken on the sequencer's
state alone would then let the manager read the banks inside the test's
quiet cycles, against the datasheet's rule, and stream March data under a
real tile address (:doc:`design_review`, Release 4.0 review, T1). The unit
gate of ``u_mosaic`` stays open while a start is held, so that
``mosaic_idle`` is fresh. A start held during a frame thus waits until the
frame is done and the column that it leaves has streamed out and been
cleared, for as long as ``tile_ready`` takes. A start that cannot be taken
does not hold up a frame. The frame on ``in_valid`` is accepted and the
start stays held.

While the test runs the sequencer is in ``STATE_TEST``. ``STATUS.busy`` is
1, ``in_ready`` is 0, frame settings written then are ignored as while
busy, and the unit gates of the frame, kernel and mosaic stores are open.

The test leaves every macro's contents undefined. At the done event the
sequencer marks the mosaic as not cleared, so the manager clears all four
mosaic banks as after a core reset before ``in_ready`` can rise, and the
next frame is a first frame, which reads no kernel and writes the frame
banks before it reads them. The start of that clear also clears the
manager's dirty flags, so no cleared column streams later. The window
origin and ``TRANSFORM_*`` keep their values. Pixels of the window that
had not streamed out before the test are lost.

Reset during the test
~~~~~~~~~~~~~~~~~~~~~

A core reset ends the test. ``u_mbist`` and the channel stages reset
asynchronously, so ``A_BIST_EN`` falls at once, possibly during a BIST
access. This breaks the quiet-cycle rule and is accepted, because the
arrays are then undefined and are cleared or written again before they are
read. The self-test registers return to 0 (no start held, ``running``,
``done`` and ``failed`` at 0), and the clear after reset runs. A reset of
the register port alone lets the test run to its end, and its result is
read afterwards.

Implementation
~~~~~~~~~~~~~~

The controller ``u_mbist`` (``efov_mbist``) stands in the core domain next
to ``u_ctrl``. It holds the March state, the address counter, the
background, the fail flags and the fail record, and it delays the address,
element and background of each read to meet the fail flags that the
channel stages return. Its flops are clocked from ``clk`` through leaf
gates that are open from a start taken until done.

Each macro is driven through its own BIST port, which ``A_BIST_EN``
selects inside the macro. The functional address, data and enable pins
keep their drivers, so no functional macro path gains a multiplexer or any
delay. The SRAM wrappers connect the port as follows.

.. list-table::
   :header-rows: 1

   * - pin
     - connection
   * - ``A_BIST_CLK``
     - the net of ``A_CLK``, the store's gated clock
   * - ``A_BIST_EN``
     - the channel's enable AND NOT ``test_mode``
   * - ``A_BIST_MEN``
     - the channel's enable of this macro, 0 above address 511 on a 512-word macro
   * - ``A_BIST_WEN``, ``A_BIST_REN``
     - the channel's write and read strobes
   * - ``A_BIST_ADDR``
     - the channel's address, bits 8:0 on a 512-word macro
   * - ``A_BIST_DIN``
     - the channel's even-bit background on even bits and its odd-bit background on odd bits
   * - ``A_BIST_BM``
     - all ones

``A_BIST_CLK`` shares the leaf net of ``A_CLK``, so the macro's two clock
pins arrive together and the tree gains no branch. ``A_BIST_EN`` is 0
whenever ``test_mode`` is 1.

A channel stage (``efov_mbist_channel``) serves the two macros of one pin
channel and sits inside its store, clocked from the store's gated clock.
There are five, as the macro table lists. Each registers the controller's
enable, strobes, address and two background nets again next to its
macros' pins, as the functional inputs are, so no BIST pin is driven over
more than about 100 um. The hold repair at the macro inputs (up to 1.1 ns
at the slow corner) covers these pins too. The enable and strobe registers
reset asynchronously on the core reset.

The compare reads the units' existing read captures, which stand in the
channel next to the macro pins: ``u_search``'s frame and kernel captures
for banks 0 to 5 and ``u_mosaic``'s capture words for banks 6 to 9. Their
leaf gates take the controller's ``active`` as a further load condition,
and the search and mosaic unit gates are open while the sequencer is in
its test state, so the captures load on every edge of the test. ``A_DOUT``
therefore gains no load and passes through no new logic, and every
functional read path keeps its timing. The compare with the expected word
is the register stage after the capture, and the fail flag and failing
bit of each macro are registered there and returned to the controller.
The compare stands at its channel's mouth, beside the units' logic that
the capture outputs run to, and only the pin registers stand in the
channel. A first layout with a new capture flop for every read-data bit
put 640 more flops in the channels, and a second with the compare inside
each channel raised the frame channels from 41% to 51% of their rows. The
first global route of each went on past 100 rounds of extra iterations
and dropped the double-width rule of clock trunks at the west channel
mouths, where release 3.0 settled in 33 rounds.

``A_BIST_EN`` has no timing arc in the macro's Liberty. Its paths get a
maximum delay of one core period (10 ns) for that reason, so no endpoint
is left unconstrained.

The flops of the controller, the channel stages and their compare stages
are scan flops in the existing eight chains. They stand under leaf gates
that are closed outside the test, so they add no clock power while the
block waits or processes frames. Their gates are listed under Clock
gating.

Registers and interrupt
-----------------------

The register file ``u_regs`` is in the core domain, on the ungated branch
of ``clk``, and is reached through the bridge described under Clocks,
resets and modes. Its addresses and fields, and the outcome where
requests meet, are given in :doc:`interface`. Frame settings written while
the sequencer is busy are dropped, so that a frame runs with the values
it started with, and commands in ``CTRL`` are held until the sequencer
waits.

``IRQ_STATUS`` collects five interrupt causes and ``IRQ_ENABLE`` at 0x4C
enables each of them. Both are five bits wide, and ``IRQ_ENABLE`` resets
to 0x3. Each status bit stays set until a write of 1 clears it. ``irq`` is
a ``clk`` register, loaded at every edge from the values that
``IRQ_STATUS`` and ``IRQ_ENABLE`` take at the same edge, so a write or an
event shows at ``irq`` in the next cycle. It is the OR of bits 4:0 of
``IRQ_STATUS AND IRQ_ENABLE``. Where a write and an event meet in one
cycle, the outcome is given in :doc:`interface` (Requests that meet),
which also names the release that added each bit.

The done step sets ``frame_done`` (bit 0), the end of a flush sets
``flush_done`` (bit 1) and the end of a memory self-test sets
``self_test_done`` (bit 4), whatever their enables. The fit sets
``fit_failed`` (bit 2) in the cycle in which it writes ``FIT_STATUS`` with
``failed`` at 1, and the input unit sets ``input_error`` (bit 3) in the
cycle in which it reports an input error of any of the four cases under
Input and kernel capture, the event that also sets
``STATUS.input_error``. Bits 2 and 3 are set only if their
``IRQ_ENABLE`` bit is 1 in that cycle.

A first frame writes ``skipped`` and never sets ``fit_failed``.
``STATUS.input_error`` is set whatever the enable. ``IRQ_ENABLE`` is not a
frame setting, so a write to it is performed while busy. ``rst_n`` sets it
to 0x3, and ``reg_rst_n`` alone leaves it. At the reset value bits 2 and 3
are never set and bit 4 does not reach ``irq``, so without a self-test
``irq`` is the OR of ``IRQ_STATUS``.

The self-test has three registers of its own in the same file:
``MBIST_CTRL`` at 0x50 (start, checker test and flip mask),
``MBIST_STATUS`` at 0x54 (running, done, failed and a fail flag a macro)
and ``MBIST_FAIL`` at 0x58 (the first failing read). ``MBIST_CTRL`` is not
a frame setting, so a write to it is performed while busy. Addresses 0x5C
to 0xFC name no register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - 10 ns
     - 40 ns
     - everything but the register port's own side of the bridge
   * - ``reg_clk``
     - 20 ns
     - 40 ns
     - the register port and its half of the bridge

The clocks are asynchronous. The registers live in the core domain, behind
a four-phase bridge described in :doc:`interface`. The request and the
acknowledge each cross through a two-flop synchronizer, and the held
address, write flag, write data and read data cross as data qualified by
them. Every crossing and asynchronous input is bounded by a maximum delay
of 10 ns.

Resets
~~~~~~

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. It asserts asynchronously and is released
through a two-flop synchronizer, and it acts only on its own domain's
flops. Each reset is also synchronized, assertion and release, into the
other domain, where it clears that domain's half of the bridge
synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 160 ns
     - clears the sequencer, all units and registers; ends a memory self-test; the transform, window and configuration return to their reset values; the mosaic store is cleared afterwards; ``reg_ack`` falls within three ``reg_clk`` cycles and stays low until the reset has been released in both domains
   * - ``reg_rst_n``
     - 160 ns
     - clears the register port's side of the bridge; the core, its registers and the frame or self-test in progress are unaffected; an access that had reached the core completes there, and its result is dropped
   * - both
     - 160 ns
     - as ``rst_n``

The core domain leaves reset on the second rising ``clk`` edge after
``rst_n`` is released, and the clear of the mosaic store follows at once.
With ``in_valid`` at 1 from the release on, ``in_ready`` rises on the
1,031st rising ``clk`` edge after the release: two edges of the reset
synchronizer, 1,025 cycles of clear, one cycle in which the sequencer waits
and sees ``in_valid``, and the two cycles of the wake, with the edge that
loads ``in_ready`` itself.

The minimum length of 160 ns is eight ``reg_clk`` cycles. It covers the
reset synchronizer of each domain (two cycles), the synchronizer into the
other domain (three ``reg_clk`` cycles at most) and the bridge's clearing.

The held address, write flag and write data of the register side, and the
returned read data of the core side, are flops without reset. They are
loaded only while both halves of the bridge are out of reset and the other
half's synchronized reset is released, so a reset edge never reaches them
mid-transfer. A core register is written only by a complete request that
the core side sees after its own and the register side's reset have been
released.

A register-side flag without reset is set while ``reg_ack`` is 1 and
cleared on the first ``reg_clk`` edge that sees ``reg_req`` at 0, and a new
access starts only while it is 0. A request that was acknowledged before a
reset and is still held after it is therefore not taken again, since one
request is one access. The flag is 0 after the first ``reg_clk`` edge with
``reg_req`` at 0 after power-up.

Modes
~~~~~

``func`` is the mission mode, with ``scan_en`` and ``test_mode`` at 0. In
``shift``, both are 1, both clocks run at 25 MHz from the tester, every
clock gate is held open through its test enable and the reset synchronizers
are bypassed. Every clock gate is an ``efov_clock_gate`` on
``sg13g2_slgcp_1`` with ``SCE`` from ``scan_en``. Synthesis inserts no
clock gates of its own, because the kit's gate without a test pin would
close during shift. There are eight scan chains, ``scan_in[7:0]`` to
``scan_out[7:0]``, and no chain mixes the two clocks or ends on a
synchronizer's first stage. ``A_BIST_EN`` of every macro is 0 while
``test_mode`` is 1, so shift and capture never switch a macro to its BIST
port. A self-test started with ``test_mode`` at 1 reaches no array and
reports every macro failed (``MBIST_STATUS`` 0x03FF0006).

Clock gating
------------

The core tree is gated at two levels. Eight unit gates stand next to the
root buffer at the center of the logic region, one for each of
``u_input``, ``u_search``, ``u_fit``, ``u_warp`` and ``u_mosaic``, and one
each for the frame, kernel and mosaic stores. Their enables are registers
of ``u_ctrl`` loaded from the sequencer's next state, so a gate opens in
the cycle that carries its unit's start pulse and closes one edge after
the done pulse. Leaf gates in the units stop register groups that share an
enable. Release 2.0 has three: the read captures of ``u_input`` and of
``u_mosaic``, and the sequencer's frame statistics.

While the block waits for a frame, only the sequencer, the register file,
the bridge and the wake logic on ``in_valid`` are clocked. ``u_mosaic`` and
the mosaic store stay clocked while a column is pending or a flush runs,
because an unclocked stream-out would miss a beat that ``tile_ready``
accepts. ``u_mosaic`` also stays clocked while a self-test start is held.
The block counts as idle only after that. Idle standard-cell power
must be at most 15% of the power while a frame is processed.

Leaf gates of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 cuts the busy and idle power with leaf gates. A register group
of eight or more bits whose load enable is low in most busy cycles gets a
leaf gate on that enable, and its feedback multiplexer is removed. Such
groups are the kernel and pixel holding registers, the configuration
copies, the best-match registers, the fit's coefficient and result
registers, the warp's per-frame setup, the mosaic manager's tile
bookkeeping and the register file's core-side copies. The last of these
and the statistics registers load only on a write or an event, so their
gates also cut the idle tree.

The search fills about 70% of the busy window, and most of its registers
load in every cycle, so gating the holding groups alone saves only a few
mW. The search unit's own stores are therefore gated as well. The vector
ring holds its contents and loads on a write, instead of turning every
cycle, and the dump chain and the read captures are gated outside the
cycles in which they are used. Groups that load in every cycle of their
phase, such as the accumulators and the datapath pipeline stages, stay on
their unit gate alone.

A leaf gate's enable is the OR of every load condition of its group, so a
register write and an event in the same cycle both load. It comes from a
register or from shallow logic after one, because the gate must see it
settled earlier in the cycle than a register's data input.

``sg13g2_slgcp_1``, the kit's only gate with a test pin, has drive 1. With
eight register clock pins and their leaf wire it exceeds the sign-off's
150 ps limit on register clock pins at the typical corner, and at the slow
corner it is about 0.18 ns slower than the leaf buffer that it would
replace. A gate therefore never drives registers. As at the unit gates,
each leaf gate is followed by a buffer, which stands one level above the
leaf buffers and drives at most eight of them. A leaf buffer drives at
most eight registers, so one leaf gate clocks at most 64 registers. A
larger group takes more than one gate on the same enable, and a gated
group has at least one leaf cluster of its own. Under the grade's trunk
rule the gate's input is a trunk and the leaf buffers' nets are leaves.

The tree is balanced with each gate counted as a stage with its own delay,
so that gated and ungated registers under one tap arrive together. A trial
tree with the planned gates, on the placed database, gives skew, hold at
the fast corner in both modes and the window of the port registers before
the groups are fixed.

Gating changes no cycle, so ``frame_cycles`` stays at 30,229 on the
workload. Release 3.0 has the targets below beside every other target of
this specification, and they are judged on its release run.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - judged by
   * - busy power, ``power_mw`` (sign-off workload, typical corner, macros included)
     - at most 42.0 mW (release 2.0: 48.77 mW)
     - the sign-off, a goal in ``signoff/efov.toml``
   * - idle standard-cell power
     - at most 3.5 mW (release 2.0: 4.13 mW) and at most 15% of busy
     - own idle-power check
   * - average standard-cell power at 250 frames/s, busy for ``frame_cycles`` of each 400,000 cycles and idle for the rest
     - stated against release 2.0's
     - the release record
   * - clock-gating share, the register clock-pin cycles that the gates remove in the busy window
     - stated against release 2.0's
     - the release record
   * - placed cells, standard-cell area and gate count
     - stated against release 2.0's (68,987 placed cells, 11 gates)
     - the release record

The gates are listed below. Bits count the registers on each gate's own
clock. The share of busy cycles open is the share of the workload's busy
window (248,453 core cycles) in which the gate passes clock edges, from
``make power-activity`` on the RTL of commit ``24cc2e7``, which is release
3.0's RTL unchanged. The ``reg_clk``
gates count against the core cycles too. Gates that the workload never
opens in its busy window, such as the stream-out gates (no column leaves
the window there), show 0%. Release 4.0 adds the self-test terms to the
enables of ``u_cg_search``, ``u_cg_mosaic``, the three store gates and the
read captures of ``u_search`` and ``u_mosaic``, and the gates of the
last three rows, which open only on a write of ``MBIST_CTRL`` or for a
self-test and are not part of that measurement.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - unit
     - group
     - bits
     - enable
     - share of busy cycles open
   * - ``u_cg_input``
     - ``u_input``
     - the unit's registers outside its leaf gates
     - 100
     - input next, or the kernel copy running
     - 14.86%
   * - ``u_cg_search``
     - ``u_search``
     - the unit's registers outside its leaf gates (windows, kernel words, sums, fetch and compare pipeline)
     - 1,881
     - search next, the fit running on a frame with a search, or self-test next (release 4.0)
     - 72.26%
   * - ``u_cg_fit``
     - ``u_fit``
     - the unit's registers outside its leaf gates
     - 358
     - the fit running
     - 2.84%
   * - ``u_cg_warp``
     - ``u_warp``
     - the unit's registers outside its leaf gates
     - 1,677
     - warp next
     - 14.32%
   * - ``u_cg_mosaic``
     - ``u_mosaic``
     - the unit's registers outside its leaf gates
     - 85
     - clear, flush, window move or warp next, a pending column, the end of a frame and the cycle after it, a write of ``WINDOW_ORIGIN``, a held self-test start or self-test next (release 4.0)
     - 14.34%
   * - ``u_cg_frame``
     - ``u_frame_store``
     - clock pins of the four 512x64 macros
     - none
     - input, search, warp or self-test next, or the kernel copy running
     - 98.61%
   * - ``u_cg_kernel``
     - ``u_kernel_store``
     - clock pins of the two 512x64 macros
     - none
     - search or self-test next, or the kernel copy running
     - 71.09%
   * - ``u_cg_mstore``
     - ``u_mosaic_store``
     - clock pins of the four 1024x64 macros
     - none
     - clear, flush, window move, warp or self-test next, or a pending column
     - 14.33%
   * - ``u_ctrl.u_cg_statistics``
     - ``u_ctrl``
     - ``FRAME_CYCLES`` counter
     - 32
     - counting, or the end of input
     - 86.80%
   * - ``u_ctrl.u_cg_frame_figures``
     - ``u_ctrl``
     - ``FRAME_COUNT`` and ``FRAME_CYCLES`` copies
     - 64
     - frame end
     - 0%
   * - ``u_input.u_cg_copy``
     - ``u_input``
     - kernel copy counter and word tags
     - 64
     - copy start, copy running, or a read or capture tag valid
     - 1.66%
   * - ``u_input.g_capture[0..3].u_cg_capture``
     - ``u_input``
     - frame bank read captures, one bank each
     - 64 each
     - the copy's read data valid in the bank pair
     - 1.65%
   * - ``u_search.u_cg_configuration``
     - ``u_search``
     - search range and sharpness copies
     - 23
     - ``start``
     - 0%
   * - ``u_search.g_frame_capture[0..3].u_cg_frame_capture``
     - ``u_search``
     - frame bank read captures, one bank each
     - 64 each
     - the frame request, registered into its data cycle, or the self-test active (release 4.0)
     - 12.98%
   * - ``u_search.g_kernel_capture[0..1].u_cg_kernel_capture``
     - ``u_search``
     - kernel bank read captures, one bank each
     - 64 each
     - the bank's kernel request, registered into its data cycle, or the self-test active (release 4.0)
     - 12.98%
   * - ``u_search.g_row[0..2].u_row.g_held[0..3].u_cg_held``
     - ``u_search``
     - dump chain, four sums each
     - 64 each
     - ``stream_start`` or streaming
     - 14.06%
   * - ``u_search.u_cg_tail``
     - ``u_search``
     - dump chain tail
     - 16
     - ``stream_start`` or streaming
     - 14.06%
   * - ``u_search.u_compare.g_previous[0..4].u_cg_previous``
     - ``u_search``
     - previous dump for the axial neighbour
     - 272 in all
     - streaming
     - 13.79%
   * - ``u_search.u_compare.g_best[0..1].u_cg_best``
     - ``u_search``
     - best and second-best sums, best position, neighbour sums and their valid bits
     - 109 in all
     - a sample considered
     - 13.79%
   * - ``u_search.u_compare.g_vertex[0..1].u_cg_vertex``
     - ``u_search``
     - vertex stage: kernel, positions, margin, and each axis's slope and rise
     - 98 in all
     - ``finish``
     - 0.09%
   * - ``u_search.g_vector[0..31].u_cg_vector``
     - ``u_search``
     - motion vector store, one entry each
     - 25 each
     - a vector written for the entry's kernel
     - 0%
   * - ``u_fit.u_cg_vector``
     - ``u_fit``
     - vector capture: weight and displacement
     - 25
     - capture
     - 0.28%
   * - ``u_fit.u_cg_keep``
     - ``u_fit``
     - outlier flags
     - 32
     - capture in the refit, or the end of a residual slot
     - 0.18%
   * - ``u_fit.u_cg_sum_w``
     - ``u_fit``
     - sum of weights
     - 13
     - fetch, or the first step of a pass
     - 0.19%
   * - ``u_fit.u_cg_sum_x``
     - ``u_fit``
     - weighted sum of x
     - 22
     - fetch, or its product tag
     - 0.19%
   * - ``u_fit.u_cg_sum_y``
     - ``u_fit``
     - weighted sum of y
     - 22
     - fetch, or its product tag
     - 0.19%
   * - ``u_fit.u_cg_sum_r``
     - ``u_fit``
     - weighted sum of squared radius
     - 30
     - fetch, or its product tag
     - 0.19%
   * - ``u_fit.u_cg_sum_u``
     - ``u_fit``
     - weighted sum of dx
     - 22
     - fetch, or its product tag
     - 0.19%
   * - ``u_fit.u_cg_sum_v``
     - ``u_fit``
     - weighted sum of dy
     - 21
     - fetch, or its product tag
     - 0.19%
   * - ``u_fit.u_cg_sum_dy_px``
     - ``u_fit``
     - weighted cross sum dy x
     - 29
     - fetch, or its product tag
     - 0.19%
   * - ``u_fit.u_cg_sum_dx_py``
     - ``u_fit``
     - weighted cross sum dx y
     - 29
     - fetch, or its product tag
     - 0.19%
   * - ``u_fit.u_cg_accumulator_a``
     - ``u_fit``
     - solve accumulator A
     - 44
     - its product tag
     - 0.01%
   * - ``u_fit.u_cg_accumulator_b``
     - ``u_fit``
     - solve accumulator B
     - 44
     - its product tag
     - 0.01%
   * - ``u_fit.u_cg_error_x``
     - ``u_fit``
     - residual x
     - 17
     - its product tag
     - 0.18%
   * - ``u_fit.u_cg_error_y``
     - ``u_fit``
     - residual y
     - 17
     - its product tag
     - 0.09%
   * - ``u_fit.u_cg_theta``
     - ``u_fit``
     - fitted angle
     - 16
     - clear, or its division done
     - 0.01%
   * - ``u_fit.u_cg_tx``
     - ``u_fit``
     - fitted x translation
     - 16
     - clear, or its division done
     - 0.01%
   * - ``u_fit.u_cg_ty``
     - ``u_fit``
     - fitted y translation
     - 16
     - clear, or its division done
     - 0.01%
   * - ``u_fit.u_cg_angle``
     - ``u_fit``
     - accumulated angle
     - 18
     - start, or the compose step
     - 0.01%
   * - ``u_fit.u_cg_transform``
     - ``u_fit``
     - accumulated translations
     - 64
     - start, or the update step
     - 0.01%
   * - ``u_fit.u_cg_square``
     - ``u_fit``
     - angle squared
     - 13
     - its product tag
     - 0.01%
   * - ``u_fit.u_cg_sine``
     - ``u_fit``
     - sine coefficient
     - 18
     - its product tag
     - 0.01%
   * - ``u_fit.u_cg_cosine``
     - ``u_fit``
     - cosine coefficient
     - 18
     - its product tag
     - 0.01%
   * - ``u_fit.u_cg_footprint``
     - ``u_fit``
     - footprint bounds
     - 50
     - its product tag
     - 0%
   * - ``u_fit.u_divider.u_cg_step``
     - ``u_fit``
     - divider remainder and quotient
     - 59
     - start, or the second half of a step
     - 0.29%
   * - ``u_fit.u_divider.u_cg_difference``
     - ``u_fit``
     - divider low difference
     - 23
     - the first half of a step
     - 0.27%
   * - ``u_warp.u_cg_setup_cosine``
     - ``u_warp``
     - per-frame setup: c, 3c and the window
     - 52
     - a start while idle
     - 0%
   * - ``u_warp.u_cg_setup_sine``
     - ``u_warp``
     - per-frame setup: s, 3s and the feather
     - 45
     - a start while idle
     - 0%
   * - ``u_warp.u_blend.u_cg_saturation``
     - ``u_warp``
     - feather division
     - 15
     - frame start, or a division step
     - 0.02%
   * - ``u_warp.u_blend.g_capture[0..3].u_cg_capture``
     - ``u_warp``
     - mosaic bank read captures, one bank each
     - 64 each
     - read data landing from the bank
     - 1.73% to 1.74%
   * - ``u_warp.u_blend.u_cg_old_word``
     - ``u_warp``
     - stored mosaic word held for the blend
     - 64
     - ``landed``
     - 6.93%
   * - ``u_warp.u_blend.u_cg_first_half``
     - ``u_warp``
     - first half of a blended word
     - 33
     - running, outside the result's second half
     - 7.07%
   * - ``u_warp.u_blend.u_cg_write_data``
     - ``u_warp``
     - mosaic write data
     - 64
     - a write cycle
     - 6.93%
   * - ``u_mosaic.u_cg_wipe``
     - ``u_mosaic``
     - clear pointer of a wipe
     - 10
     - wipe, or a clear start while idle
     - 0%
   * - ``u_mosaic.u_cg_window``
     - ``u_mosaic``
     - window origin
     - 14
     - a write or a window move
     - 0%
   * - ``u_mosaic.u_cg_stream_column``
     - ``u_mosaic``
     - column being streamed
     - 14
     - stream start
     - 0%
   * - ``u_mosaic.u_cg_fetch_pointer``
     - ``u_mosaic``
     - stream fetch pointer
     - 10
     - stream start, or a fetch issued
     - 0%
   * - ``u_mosaic.u_cg_accept_count``
     - ``u_mosaic``
     - accepted beat count
     - 10
     - a beat accepted
     - 0%
   * - ``u_mosaic.u_cg_clear_pointer``
     - ``u_mosaic``
     - clear pointer of a streamed column
     - 10
     - a clear issued
     - 0%
   * - ``u_mosaic.u_cg_macro_pointer``
     - ``u_mosaic``
     - read pointer at the macros
     - 9
     - read data valid
     - 0%
   * - ``u_mosaic.u_cg_capture_pointer``
     - ``u_mosaic``
     - capture pointer
     - 9
     - a capture taken
     - 0%
   * - ``u_mosaic.u_cg_skid``
     - ``u_mosaic``
     - output skid word
     - 64
     - a word into the skid
     - 0%
   * - ``u_mosaic.u_cg_tile_data``
     - ``u_mosaic``
     - ``tile_data`` register
     - 64
     - a load of the output from the skid or a capture
     - 0%
   * - ``u_mosaic.u_cg_tile_address``
     - ``u_mosaic``
     - ``tile_addr`` and ``tile_last`` registers
     - 17
     - a load of the output from the skid or a capture
     - 0%
   * - ``u_mosaic.g_capture[0..3].u_cg_capture``
     - ``u_mosaic``
     - mosaic bank read captures, one bank each
     - 64 each
     - a capture taken, or the self-test active (release 4.0)
     - 0%
   * - ``u_regs.u_cg_range``
     - ``u_regs``
     - ``SEARCH_RANGE``, core-side copy
     - 8
     - a register write to its address
     - 0%
   * - ``u_regs.u_cg_sharpness``
     - ``u_regs``
     - ``SHARPNESS``, core-side copy
     - 16
     - a register write to its address
     - 0%
   * - ``u_regs.u_cg_outlier``
     - ``u_regs``
     - ``OUTLIER``, core-side copy
     - 8
     - a register write to its address
     - 0%
   * - ``u_regs.u_cg_det_floor``
     - ``u_regs``
     - ``DET_FLOOR``, core-side copy
     - 32
     - a register write to its address
     - 0%
   * - ``u_regs.u_cg_window``
     - ``u_regs``
     - ``WINDOW_ORIGIN``, core-side copy
     - 14
     - a register write to its address
     - 0%
   * - ``u_regs.u_cg_angle``
     - ``u_regs``
     - ``TRANSFORM_ANGLE``
     - 16
     - a transform update, or a register write to its address
     - 0%
   * - ``u_regs.u_cg_transform_x``
     - ``u_regs``
     - ``TRANSFORM_X``
     - 32
     - a transform update, or a register write to its address
     - 0%
   * - ``u_regs.u_cg_transform_y``
     - ``u_regs``
     - ``TRANSFORM_Y``
     - 32
     - a transform update, or a register write to its address
     - 0%
   * - ``u_regs.u_cg_motion``
     - ``u_regs``
     - ``MOTION_*`` and ``FIT_STATUS``
     - 64
     - a motion update
     - 0%
   * - ``u_regs.u_cg_mbist_ctrl``
     - ``u_regs``
     - ``MBIST_CTRL`` checker bit and flip mask
     - 11
     - a register write to its address
     - 0%
   * - ``u_mbist.u_cg_test``, ``u_cg_tag``, ``u_cg_status``
     - ``u_mbist``
     - March state, address counter and channel outputs; address, element and background of each read in flight; fail flags and fail record
     - 39, 56, 39
     - from a start taken until the cycle after done
     - 0%
   * - ``u_cg_channel`` of each channel stage (``u_mbist_channel*`` in the three stores)
     - stores
     - BIST pin registers and compare stage of two macros
     - 45
     - ``active``, from a start taken until the channel has dropped ``A_BIST_EN`` and ``A_BIST_MEN``
     - 0%
   * - ``u_regs.u_bridge.u_cg_request``
     - ``u_regs``
     - held request: write flag, address and data (on ``reg_clk``)
     - 41
     - the start of a request
     - 0.04%
   * - ``u_regs.u_bridge.u_cg_read_data``
     - ``u_regs``
     - ``reg_rdata`` (on ``reg_clk``)
     - 32
     - the synchronized acknowledge rising
     - 0.04%
   * - ``u_regs.u_bridge.u_cg_core_read_data``
     - ``u_regs``
     - read data held in the core for the bridge
     - 32
     - an access
     - 0.04%

Search rows
-----------

``SEARCH_ROWS`` is a parameter of the RTL, 3, 4 or 5, chosen after the first
synthesis as the allowed value whose placed cell count comes nearest the
first estimate of 32,000. The count includes the SRAM interface: about
1,400 macro input pins whose hold time (up to 1.1 ns at the slow corner)
needs delay cells or an earlier macro clock, and the tie cells of about
1,400 BIST pins.

The trial synthesis gave 49,521 cells at three rows, 53,076 at four and
56,631 at five, without the mapper's buffers, so every allowed value lies
far above the first estimate. The warp (about 15,000 cells) and the fit
(about 9,000) are larger than that estimate assumed. Three rows is also the
smallest count that meets the frame limit, so ``SEARCH_ROWS`` is 3 (51
elements), and the planned size is corrected to about 61,000 placed cells,
the trial's count once repair, ties, hold cells and the clock tree are in.
The size is neither padded nor cut to reach the first estimate.

.. list-table::
   :header-rows: 1

   * - count
     - cells
   * - first estimate, before synthesis
     - about 32,000 placed
   * - trial synthesis, three rows, without buffers
     - 49,521
   * - planned size, three rows, placed
     - about 61,000
   * - planned size of release 4.0, with the memory self-test, placed
     - about 67,000

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - 512x64 macro
     - 784.48 x 191.34 um, 0.150 mm2, pins on the bottom edge
   * - 1024x64 macro
     - 784.48 x 336.46 um, 0.264 mm2
   * - ten macros
     - 1.956 mm2
   * - standard cells (trial estimate)
     - about 0.6 mm2
   * - core at 52%
     - about 4.92 mm2, near 2,720 x 1,810 um at 3:2

The outline is fixed at RTL freeze (commit ``6a1339e``, three search rows)
from the synthesized netlist, with each flop counted as its scan twin.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - cells and macros at the floorplan
     - 937,613 um2 and 1,956,399 um2
   * - core, 52.0% at 3:2
     - 2,889.60 x 1,927.80 um
   * - die
     - 2,949.60 x 1,950.48 um

The die adds the routing corridor of 49.92 um on the west side, 10.08 um on
the east side and 11.34 um on the north and south sides. A later change of
the RTL needs a reason from a report, a review or a failing test.

The warp's row stepping was changed after freeze, because the sign-off of
the layout of commit ``0c28511`` missed setup at the slow corner by
0.044 ns on 16 endpoints of its accumulators. Every step of it now takes two
cycles. Both 14-bit halves of each sum are added in the first cycle, the high
half once for each carry that the low half can give, and the second cycle
picks one. The decode of the step and the selects of its operands are
registered a cycle ahead, from the next state.

The macros stand in two columns at the west and east core edges, with the
logic between them. Each column is built of facing pairs: the upper macro
unrotated with its pins on its lower edge, the lower one mirrored so that
its pins face up, and a pin channel between them, open at both ends. The
frame and kernel channels are 120 um high and the mosaic channels 180 um,
because each mosaic channel carries two banks' read data, write data and
address across its west mouth. Back-to-back macros are 20 um apart.

.. list-table::
   :header-rows: 1

   * - column
     - pairs, north to south
     - height
   * - west
     - kernel 0/1, frame 0/1, frame 2/3
     - 3 x (2 x 191.34 + 120) + 2 x 20 = 1,548 um
   * - east
     - mosaic 0/1, mosaic 2/3
     - 2 x (2 x 336.46 + 180) + 20 = 1,726 um

The two columns take 2 x 784.48 = 1,569 um of the core width, which leaves
about 1,150 um for the logic between them. Address and write-data registers
stand in the channels next to the macro pins. The flops that capture a frame
or kernel macro's read data stand just outside the east mouth of its
channel, since three units read each frame bank there. The frame input pins
sit at the west mouths of the frame channels, and the tile output pins at
the east mouths of the mosaic channels. A routing corridor of 50 um lies
between the die's west edge and the west column, outside the core, because
nets between the west ends of two channels cannot cross the macros. The search array and
the warp's crossbar stand against the frame channels' east mouths, the fit
and the sequencer in the middle, and the warp's blend loop and the mosaic
manager against the mosaic channels' west mouths. The register port enters
on the south edge.

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, which are also the block's supply pins. The Metal5 straps stand over
the macros, where they cross each macro's Metal4 supply pins. Over the logic
the rails connect straight to the TopMetal1 straps, because Metal5 straps
there would block the rails' via stacks. Nothing is drawn on TopMetal2, which belongs to
the chip. Signals use Metal2 to Metal5, and no signal crosses a macro.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the south edge and runs north on a trunk
to the root buffer and the unit gates at the center of the logic region.
Every clock net above the leaf buffers is a trunk, routed on Metal4 and
Metal5 at double width, and reaches the macro columns through the channels.
The trunks are routed before every other net, alone, with Metal4 as the
lowest routing layer, so that each of their pins is reached by a via
stack; every other net is then routed around them.
The trunks are built with strong buffers 500 to 1,000 um apart, because the
kit's default buffer distance would put too many stages on the 2,900 um
from the clock pin to the far end of the kernel channel.

.. list-table::
   :header-rows: 1

   * - segment, farthest sink, slow corner
     - insertion budget
   * - trunk from the pin to the root
     - 1.0 ns
   * - root buffer and unit gate
     - 0.3 ns
   * - branch to a macro channel
     - 0.6 ns
   * - leaf gate and leaf levels
     - 0.9 ns
   * - total, against the 3.0 ns limit
     - 2.8 ns

Skew must stay within 0.6 ns, clock slew within 0.4 ns and data slew
within 0.9 ns.

Timing budgets
--------------

Setup is closed at ``slow_1p08V_125C`` with 5% OCV on nets and cells, a
further 4% aging derate on late cell delays, and 0.3 ns setup uncertainty.
Hold is closed at the slow and fast corners with 50 ps uncertainty. The
1024x64 macro's clock-to-output is 7.35 ns at the slow corner, about 8.0 ns
with derates, which leaves about 1.6 ns for the wire and setup of its
capture flop. The 512x64 macro leaves about 2.3 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - delay outside the block
   * - frame input
     - west
     - ``clk``
     - 4.0 ns in and out
   * - tile output and ``irq``
     - east
     - ``clk``
     - 5.0 ns in and out
   * - register port
     - south
     - ``reg_clk``
     - 9.0 ns in and out
   * - every port in ``shift``
     -
     -
     - 10 ns in and out

Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF. Port
registers stand near their pins. The register port's inputs are registered
on ``reg_clk`` and ``reg_rdata`` comes from a ``reg_clk`` register, so the
port keeps its hold check.

Tape-out base
-------------

From release 2.0 on, the block is built as a tape-out base: from one RTL,
with release 1.3's die, core, ports, pin order and pin shapes, so that the
chip floorplan stays, and with spare cells, so that a change found after
tape-out can be made in the metal and via layers alone while the base
masks stay. Releases 3.0, 4.0, 4.1 and 4.2 also keep release 2.0's macro
places. The release run of a base writes a digest of its GDS layers and
placed components, which is committed, and ``make signoff`` compares every
later rebuild with it (``signoff/efov_release42.digest`` at the head, for
release 4.2). The releases are listed in :doc:`releases`.

Spare cells
~~~~~~~~~~~

Spare cells let a change found after tape-out be made in the metal layers
alone. Islands of spares stand in the standard-cell area on a staggered
lattice, rows 195 um apart and islands 390 um apart along a row, so that
every point of a standard-cell row outside the macro columns lies within
250 um (Manhattan) of an island's center. Each pin channel holds a group
of its own at the middle of its length, under the channel's density cap.

.. list-table::
   :header-rows: 1

   * - group
     - cells
   * - island
     - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xnor2_1``, ``mux2_1``, two ``inv_1``, ``buf_4``, ``buf_8``, ``dlygate4sd3_1``, two ``sdfrbpq_1``, three ``tielo`` and a ``tiehi``
   * - channel group
     - ``nand2_1``, ``nor2_1``, ``mux2_1``, two ``inv_1``, ``buf_4``, ``buf_8``, ``dlygate4sd3_1`` and two ``tielo``

Every spare is named ``spare_GROUP_KIND``, with ``GROUP`` ``iNN`` for an
island and ``cN`` for the channel group of channel N (west column north to
south, then east). Gate inputs are tied to the group's own tie cells, each
of which drives at most eight pins, and outputs are left open. A spare
flop's D, scan data and scan enable are tied low and its reset is tied
high. Its clock pin joins, before the clock tree is built, the clock net
that most of the 16 registers nearest its island use, so that the tree
gives it a leaf and every register clock pin carries a clock in both
modes. No spare flop is in a scan chain. The spares are placed after global
placement with placement status FIRM, so that no later stage moves them,
and the gates and ties are kept out of repair (``dont_touch``). Spare flops
are not, because a ``dont_touch`` flop stops the clock-tree builder. The
spares take 1% to 2% of the standard-cell area.

A spare flop at a corner of the core ends a long branch of its gate's
tree. The ECO round therefore moves any spare flop that the sign-off's
extraction clocks later than the skew limit allows onto the nearest leaf
net of ``clk`` with room under the fanout limit that is clocked early
enough to take the new wire.

The spare map is a hand-off view. It gives each spare's name, cell, group
and place, and for each group the distance to the nearest net with room
under the fanout limit of 8 of the ungated ``clk`` branch, of the core
reset and of ``scan_en``.

From release 3.0 on, the route stage keeps a Metal1 and a Metal2 access
point free at every spare pin, and the own spare check fails a spare pin
that has none after routing. 79 of release 2.0's 742 spare outputs had no
Metal2 landing left under its wiring, so a metal-only change could not use
them.

Metal-only change
~~~~~~~~~~~~~~~~~

A change in the metal and via layers alone is made on the base's final
database as ``make signoff`` rebuilds it, which must first match the base
digest. The new RTL is synthesized and compared with the base's netlist,
register by register, to find the change. Its logic is expressed in the
spare kinds, existing nets that already carry a needed term (an address
decode or a write strobe) are reused, and each gate goes to the spare
nearest the pins that it connects. A used input leaves its tie net. A new
read term is ORed into ``u_regs``' read data in front of the bridge's load
and write qualification, so that a write or a held address never reloads
the captured read data. No cell is added, removed, moved or resized.

Each used flop takes a leaf net of the ungated ``clk`` branch with room
under the fanout limit, chosen by its extracted arrival at every corner
against the skew limit, the core reset net of the registers that it joins,
and a place in their scan chain, so that the design keeps full scan. The
used spares are listed with their roles, and the own scan-chain and spare
checks read that list.

Only the nets whose pins changed are routed. Every other net is held as
special wiring in a scratch session from the DEF, the changed nets are
routed there, and their wiring is spliced into the changed database. The
change fails if any other net's wiring differs from the base's or if any
cell changed. Antennas are repaired by layer changes alone, because a
diode is a base-layer cell. The changed masks are the layers whose digest
differs from the base's, and they must be metal, via or fill layers.

Release 2.1 was made this way on release 2.0. Its mapping, route and mask
stages left the repository with release 3.0, which keeps the own checks
that read the list of used spares.

Placement of the channels
~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement holds the channel cells (capture flops, input flops, input
repeaters, mouth repeaters and their diodes) and blocks the channels to
other cells. The placer still lets cells into blocked and fully used bins
at its final overflow, and legalization takes them to the nearest rows,
some of them in the channels. No region holds the channels after global
placement, because later stages add cells there for the channels' own
flops (clock-tree leaves, hold and drive repair, antenna diodes) without a
group. Each legalization counts, per channel, the cells by kind, the cells
that it moved into the channel from outside, and the foreign cells, those
on no net that reaches a pin of the channel (its cells, its two macros'
pins or the ports at its outer end). Moving the placer's leftovers beside
the columns before legalization was tried and not kept, because it crowded
the channels' mouths (``runs/release-2.0-layout.rst``).

A repeater deep in a channel ends a mouth net that runs along the channel
on Metal3, and its small gate breaks the antenna ratio on the longest of
them. Each repeater more than 300 um from its mouth repeater therefore gets
an antenna diode beside its input when it is placed.

Timing in the flow
~~~~~~~~~~~~~~~~~~

The flow repairs on one set of constraints that times what both modes time:
the functional constraints with ``scan_en`` and ``test_mode`` left free, so
that both arcs of every scan and reset bypass multiplexer are timed. Every
path from ``test_mode`` is cut, because each mode holds it constant. The
flow still times ``scan_en`` as data at the core clock, although neither
mode times its change between shift and capture, so that repair buffers
its tree to the 8,894 scan enable pins like data.
Each stage then prints its setup and hold in ``func`` and ``shift`` at the
slow and fast corners with the modes' own constraints, on placement
estimates up to the clock tree, on the global routes' parasitics after
global routing and on the extraction after routing.

