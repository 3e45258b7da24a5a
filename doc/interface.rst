Saddleback-SFG interface
========================

Saddleback-SFG (level ``sfg``) takes 3840 x 2160 frames from the frame buffer,
filters every pixel with a 13-tap diamond kernel whose coefficients depend on
the pixel's subframe phase, writes the four 1920 x 1080 subframes back to the
frame buffer, fetches them again in display order and sends them to the mirror
formatter, two pixels per mirror clock, at start tokens that a phase-locked NCO
derives from the actuator's position samples.

This document gives everything that can be seen at the ports and registers.
A testbench or a reference model can be written from it alone.

.. contents::
   :local:
   :depth: 1


Clocks and ports
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Relation
   * - ``clk_core``
     - 1200 MHz
     - 833.33 ps
     - system PLL
   * - ``clk_mir``
     - 600 MHz
     - 1666.67 ps
     - asynchronous to all others
   * - ``clk_apb``
     - 100 MHz
     - 10 ns
     - asynchronous to all others
   * - ``clk_act``
     - 25 MHz
     - 40 ns
     - asynchronous to all others

Every port is sampled or driven on the rising edge of its clock.

The core clock above is the 1200 MHz speed grade of release 3.0. Release 2.0
is the 1062.5 MHz grade (941.18 ps). Both transfer the same beats in the same
order on every stream. The filter of release 3.0 takes one more core cycle,
so after the same inputs a beat on ``fbo_`` can leave one or more core cycles
later than in release 2.0, and ``fbi_ready`` can rise later at a frame end or
fall later while ``fbo_ready`` is low. A configuration change that takes
effect at the output frame boundary, and the status that reports it, can come
correspondingly later. The frame-buffer streams (``fbi_``, ``fbo_``,
``fbr_``) leave 45% of the core period outside the block in both grades
(375 ps and 424 ps).

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rst_core_n``, ``rst_mir_n``, ``rst_apb_n``, ``rst_act_n``
     - in
     - 1
     - none
     - Active-low reset of each domain, asynchronous at the pin
   * - ``fbi_valid``, ``fbi_ready``
     - in, out
     - 1
     - core
     - Frame input stream handshake
   * - ``fbi_data``
     - in
     - 128
     - core
     - Four input pixels
   * - ``fbi_sof``
     - in
     - 1
     - core
     - First beat of a frame
   * - ``fbi_eol``
     - in
     - 1
     - core
     - Last beat of a row
   * - ``fbo_valid``, ``fbo_ready``
     - out, in
     - 1
     - core
     - Subframe output stream handshake
   * - ``fbo_data``
     - out
     - 128
     - core
     - Four filtered pixels of one subframe, and the end-of-subframe mark
   * - ``fbo_sub``
     - out
     - 2
     - core
     - Subframe index of the beat
   * - ``fbo_sof``, ``fbo_eol``
     - out
     - 1
     - core
     - First beat of a subframe, last beat of a subframe line
   * - ``fbr_valid``, ``fbr_ready``
     - in, out
     - 1
     - core
     - Readout fetch stream handshake
   * - ``fbr_data``
     - in
     - 128
     - core
     - Four subframe pixels, as the output stream wrote them
   * - ``fbr_sub``, ``fbr_sof``, ``fbr_eol``
     - in
     - 2, 1, 1
     - core
     - Subframe index, first beat of a subframe, last beat of a line
   * - ``mir_valid``
     - out
     - 1
     - mir
     - A pixel pair is on ``mir_data``
   * - ``mir_data``
     - out
     - 60
     - mir
     - Two pixels, the left one in bits 29 to 0
   * - ``mir_sol``, ``mir_sof``
     - out
     - 1
     - mir
     - First pair of a line, first pair of a subframe
   * - ``mir_sub``
     - out
     - 2
     - mir
     - Index of the subframe being shown
   * - ``act_valid``, ``act_pos``
     - in
     - 1, 16
     - act
     - Actuator position sample
   * - ``apb_*``
     - 
     - 
     - apb
     - AMBA APB3 completer: ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]`` in; ``prdata[31:0]``, ``pready``, ``pslverr`` out
   * - ``apb_irq``
     - out
     - 1
     - apb
     - Interrupt, active high, level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - none
     - Scan shift enable and scan mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - shift
     - Scan chain ends (chains 0 to 12 on ``clk_core``, 13 ``clk_mir``,
       14 ``clk_apb``, 15 ``clk_act``)


Pixels and beats
----------------

A pixel is 30 bits: blue in bits 9 to 0, green in bits 19 to 10 and red in bits
29 to 20, each an unsigned 10-bit value.
A beat on any of the three streams carries four pixels, pixel k in bits
30k+29 to 30k, and pixel 0 is the leftmost.
On ``fbi_data`` bits 127 to 120 are ignored.
On ``fbo_data`` bit 120 is the end-of-subframe mark (1 on the last beat of a
subframe) and bits 127 to 121 are 0.
The frame buffer must return each beat on the fetch stream with all 128 bits as
they were written, because the readout uses bit 120 to find the end of a
subframe.

A transfer takes place on a rising edge at which both valid and ready are 1.
A source must hold valid and its data until the transfer, and ready may rise and
fall freely.
Every stream port is registered inside the block, and no input reaches an
output without a register in between.


Geometry
--------

The input frame is ``WIDTH`` pixels by ``HEIGHT`` rows (3840 x 2160 after
reset).
``WIDTH`` is a multiple of 8 from 16 to 4096 and ``HEIGHT`` is even, from 4 to
4094.
A row is ``WIDTH/4`` beats.
Position (x, y) is column x of row y, counted from the top left corner at
(0, 0).

The subframe phase of pixel (x, y) is ``p = 2*(y mod 2) + (x mod 2)``.
Subframe p holds the filtered pixels of phase p, so each subframe is
``WIDTH/2`` by ``HEIGHT/2``, and its pixel (i, j) is the filtered input pixel
(2i + (p mod 2), 2j + p/2).


Frame input stream
------------------

After reset, and after each frame, the line-store writer waits for a beat with
``fbi_sof`` = 1.
Beats that arrive before it are accepted and discarded, and each discarded beat
counts as an input framing error.
The beat with ``fbi_sof`` starts a frame of ``HEIGHT`` rows of ``WIDTH/4`` beats,
counted by the geometry in force for that frame.
``fbi_eol`` must be 1 on the last beat of each row and only there, and
``fbi_sof`` only on the first beat.
A beat that breaks either rule, or both, is used as data and counts as one
input framing error.

After the last row of a frame, ``fbi_ready`` stays 0 for two row times while the
writer runs two flush rows, in which the bottom row is replicated.
It then stays 0 until the filter has emitted the last pixel of the frame, and
applies a pending commit (see Configuration commit) before it starts the next
frame.
The ``fbi_sof`` beat of the next frame may already be held in the input
register slice by then.
Within a frame the writer takes one beat every four core cycles on average,
because the filter consumes one pixel per core cycle.
The derivative ``sfg_w256`` takes its beats in pairs instead (section
Level sfg_w256).

Throughput
~~~~~~~~~~

With ``fbi_valid`` and ``fbo_ready`` held at 1, the filter takes exactly one
pixel per core cycle inside a frame, line ends included.
The testbench measures this over four consecutive whole lines as the figure
``filter_mpix_per_s``, which must be at least 1199.9 at the 833.33 ps period.


Filter
------

Taps
~~~~

Every output pixel (x, y) is a weighted sum of the 13 input pixels at
``|dx| + |dy| <= 2`` around (x, y).
The taps are numbered as follows.

.. list-table:: Tap numbers and offsets (dx, dy), dy positive downward
   :header-rows: 1

   * - Tap
     - (dx, dy)
     - Tap
     - (dx, dy)
   * - 0
     - (0, -2)
     - 7
     - (1, 0)
   * - 1
     - (-1, -1)
     - 8
     - (2, 0)
   * - 2
     - (0, -1)
     - 9
     - (-1, 1)
   * - 3
     - (1, -1)
     - 10
     - (0, 1)
   * - 4
     - (-2, 0)
     - 11
     - (1, 1)
   * - 5
     - (-1, 0)
     - 12
     - (0, 2)
   * - 6
     - (0, 0)
     -
     -

Taps k and 12 - k mirror each other through the centre.
At the frame edges the pixel of the nearest row and column inside the frame is
used: a tap reads input pixel (clamp(x + dx, 0, WIDTH-1), clamp(y + dy, 0,
HEIGHT-1)).

Arithmetic
~~~~~~~~~~

Each colour is filtered on its own.
A coefficient is a 12-bit two's complement number with 10 fraction bits
(-2.0 to +1.9990).
For colour c of pixel (x, y) with phase p:

::

   sum    = SUM over k of pixel_k[c] * coef[p][c][index(k)]    (exact)
   q      = floor(sum / 1024)
   result = q + 1 when sum mod 1024 > 512,
            or when sum mod 1024 = 512 and q is odd; else q
   result limited to 0 .. 1023

The result is sum / 1024 rounded to the nearest integer, and a value exactly
halfway between two integers goes to the even one (2.5 gives 2 and 3.5
gives 4).
The limit is applied after rounding, so 1023.5 gives 1023 and -0.5 gives 0.
``sum mod 1024`` lies in 0 .. 1023 for a negative sum as well (-1536 mod 1024
is 512).

``index(k)`` is k when k < ``NCOEF`` and 12 - k otherwise.
``NCOEF`` is a parameter of the design from 7 to 13.
With 13 every tap has its own coefficient, and below 13 the mirrored taps from
the outside in share one, so the register map holds ``NCOEF`` coefficients for
each colour and phase.


Subframe output stream
----------------------

Output row y of the frame gives beats to subframes ``2*(y mod 2)`` and
``2*(y mod 2) + 1``.
The filtered pixels of a row are taken in groups of eight, x = 8g to 8g + 7,
and each group gives two beats in this order:

1. subframe ``2*(y mod 2)``: pixels x = 8g, 8g+2, 8g+4, 8g+6 as pixels 0 to 3;
2. subframe ``2*(y mod 2) + 1``: pixels x = 8g+1, 8g+3, 8g+5, 8g+7.

Rows leave in order from 0 to ``HEIGHT - 1``, so the stream interleaves the
subframes beat by beat within a row and alternates between the pairs (0, 1)
and (2, 3) from row to row.

.. list-table:: Sideband of a beat
   :header-rows: 1

   * - Signal
     - Value
   * - ``fbo_sub``
     - the subframe index
   * - ``fbo_sof``
     - 1 on group 0 of rows 0 and 1 (the first beat of each subframe)
   * - ``fbo_eol``
     - 1 on the last group of each row (the last beat of each subframe line)
   * - ``fbo_data[120]``
     - 1 on the last group of rows ``HEIGHT - 2`` and ``HEIGHT - 1`` (the last
       beat of each subframe)

``fbo_valid`` may stay 0 for any number of cycles between beats.
``fbo_sub``, ``fbo_sof`` and ``fbo_eol`` are 0 while ``fbo_valid`` is 0.
When ``fbo_ready`` is held at 0, the filter stops and ``fbi_ready`` falls until
the output stream moves again, and no pixel is lost.
After ``fbo_ready`` falls, the writer takes at most 13 more beats, not counting
beats of a frame's first two rows, which give no output, so at most
``WIDTH/2`` + 13 beats in all.


Readout
-------

Fetch side
~~~~~~~~~~

The readout fetches subframes on the fetch stream into a ping-pong buffer of
two halves of 128 beats (512 pixels) each.
The fetch side keeps the number of accepted subframes whose start tokens have
not yet come.
A subframe is accepted at its ``fbr_sof`` beat when ``fbr_sub`` equals the index
of the next start token plus that number, modulo 4, judged in the cycle of the
beat's transfer.
The number rises by one at each accepted ``fbr_sof`` transfer and falls by one
at each token while it is above 0, because the oldest accepted subframe has that
token's index and is then either shown or lost.
A beat transferred at the first core edge after the top two phase bits change
is judged after the token's fall, and against the index of the token that
follows.
The number stays at 4 or below unless the frame buffer ends subframes early, and
it is kept modulo 8.
Any other ``fbr_sof`` beat starts a subframe that is dropped: its beats are
accepted with ``fbr_ready`` = 1 and discarded up to the next ``fbr_sof``, and
the fetch drop count rises by one.
Beats without ``fbr_sof`` while no subframe is being accepted are discarded in
the same way, without a count.

An accepted subframe fills the halves in turn.
A half is handed to the mirror side when it is full, or at the beat with
``fbr_data[120]`` = 1, which ends the subframe.
The next subframe always starts in a new half.
A beat with ``fbr_sof`` that arrives while a subframe is still being accepted
ends that subframe, and the beat is then judged as a new ``fbr_sof``.
If a half of the ended subframe has already been handed over, its partly filled
half is discarded without a count.
Otherwise that half is handed to the mirror side as an empty half, which stands
for the subframe until its token.
``fbr_ready`` is 0 only while the writer has a beat to store and both halves
are held by the mirror side, in the core cycle after that hold ends, and in the
core cycle after a half is handed over empty.
``fbr_eol`` marks the last beat of each line; only it decides where the mirror
lines end.

Start token
~~~~~~~~~~~

The start token is the core-clock cycle at which the top two bits of the NCO
phase change; the new value of those bits is the token's index (see Timing
generator).

Mirror side
~~~~~~~~~~~

Halves reach the mirror side in the order of their subframes' tokens, and every
accepted subframe that the fetch side does not abandon is handed over as its
first half or as an empty half.
So a first half with another index than the token's belongs to a subframe whose
token has passed.
At each token the mirror side checks the oldest half that it holds.

* If it is the first half of a subframe whose index equals the token's, the
  subframe is shown: the mirror formatter samples the first pixel pair, with
  ``mir_valid`` = 1, ``mir_sof`` = 1 and ``mir_sol`` = 1, at or before the
  seventh ``clk_mir`` rising edge after the first ``clk_mir`` edge that
  follows the core-clock edge of the token.
* If it is the empty half of a subframe whose index equals the token's, the
  half is returned and the token is missed as below.
* If its oldest half does not match (a half that continues a subframe, or the
  first or empty half of a subframe with another index), that half is dropped,
  and the check is repeated on the next one in the following cycle. When no
  half is left, the token is missed as below.
* If it holds none, the token is missed: the token miss count rises by one,
  and the fetch side abandons the subframe of the token's index if it is
  accepting one (its remaining beats up to the next ``fbr_sof`` are discarded
  and counted as one fetch drop).

A token that arrives while a subframe is still being shown cuts it: the rest of
that subframe is dropped, the cut count rises by one, and the token is then
handled as above.
The fetch side is not told of a cut, and the remaining halves of the cut
subframe are dropped as they arrive.
Between tokens, when the oldest held half is neither a first half nor an empty
half, it is dropped at once.
When the mirror side, showing a subframe, finds the first or empty half of
another subframe where the next half should be (the frame buffer ended the subframe
early), it stops there with ``mir_valid`` = 0, and the next token counts the
subframe as cut.

A subframe is shown in fetch order, two pixels a pair: pixels 0 and 1 of a
beat, then pixels 2 and 3.
``mir_sol`` is 1 on the first pair of each line (the first pair of the
subframe and the first pair after a beat with ``fbr_eol``).
``mir_sub`` holds the index of the subframe being shown, and changes only with
``mir_sof``.
The subframe ends after the pair that holds pixel 3 of the beat with
``fbr_data[120]`` = 1.
If the next half is not yet there, ``mir_valid`` stays 0 until it arrives;
the order of pairs is never broken.
A half is there from the third ``clk_mir`` edge after the core edge that stores
its last beat, and its first pair can be driven at the fifth.
Unless it waits for a free half, a beat is stored at the third core edge after
its transfer.
Beats that waited because both halves were held are stored one per core cycle
from the fourth core edge after the ``clk_mir`` edge that drives the last pair
of the half that is freed.
``mir_valid`` is 0 between subframes, and there is at least one cycle with
``mir_valid`` = 0 before every ``mir_sof``.
``mir_sol`` and ``mir_sof`` are 0 whenever ``mir_valid`` is 0, and ``mir_data``
then holds its last value (0 after a mirror reset).


Timing generator
----------------

The NCO is a 48-bit phase accumulator in the core domain.
In every core cycle the phase advances by the increment ``inc``, and the phase
never moves backward.

Actuator samples arrive on ``act_pos`` in each ``clk_act`` cycle with
``act_valid`` = 1.
Each sample is compared with the phase at the core cycle at which it is taken
into the core domain (two to four core cycles after its ``clk_act`` edge), and
the loop runs once per sample:

::

   err   = signed16(act_pos - phase[47:32])                  (modulo 2^16)
   integ = sat32(integ + (err << KI))                         (signed)
   corr  = sat32((err << KP) + integ)                         (signed)
   inc   = max(min(INC_NOM + corr, INC_MAX), INC_MIN)          (unsigned 32-bit)

``sat32`` limits to the signed 32-bit range.
The new increment takes effect within 8 core cycles of the sample's arrival.
``INC_NOM + corr`` is computed without wrapping, so a negative sum gives
``INC_MIN``.
Until the first sample after a core reset ``corr`` is 0.
With ``LOOP_EN`` = 0 the integrator and ``corr`` are held at 0 and ``inc`` is
``INC_NOM`` itself, without the limits, so ``INC_NOM`` = 0 stops the NCO.
The increment is recomputed in every cycle from the last correction and the
settings in force, so new limits act without waiting for a sample.
Because ``INC_MIN`` is at least 1, every forward crossing of a quarter-turn
boundary is exactly one token, and a correction can never make the phase step
back across one.

After a core reset the phase and the integrator are 0, so the first token has
index 1.


Registers
---------

The register file sits on ``clk_apb``.
An access completes in two cycles, with ``apb_pready`` = 1 in its access phase.
While ``clk_apb``'s domain is in reset ``apb_pready`` is 0.
An access that is in progress in the last cycle of a reset, in its setup
phase or waiting in its access phase, is answered after the reset ends:
``apb_pready`` is 0 in its first cycle out of reset and 1 in the next, and the
access then completes like any other.
Outside reset and outside such a wait, ``apb_pready`` is 1.
``paddr[1:0]`` are ignored.
An access to an address that is not listed below gets ``apb_pslverr`` = 1;
a read then returns 0, and a write changes nothing.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x53464700 + ``NCOEF`` (0x5346470D for 13); 0x53465700 + ``NCOEF``
       on the derivative ``sfg_w256``
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``COMMIT``: write 1 to commit the shadow registers; reads 1
       while a commit is pending
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0: commit pending
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - bit 0 input framing error, bit 1 fetch drop, bit 2 token miss, bit 3
       subframe cut, bit 4 commit done, bit 5 write refused
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - the same bits; ``apb_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - 0x014
     - ``COUNTS``
     - RO
     - bits 7:0 input framing errors, 15:8 fetch drops, 23:16 token misses,
       31:24 subframe cuts; each wraps at 256
   * - 0x020
     - ``WIDTH``
     - shadow
     - bits 12:0, reset 3840
   * - 0x024
     - ``HEIGHT``
     - shadow
     - bits 12:0, reset 2160
   * - 0x028
     - ``LOOP``
     - shadow
     - bit 0 ``LOOP_EN``, bits 11:8 ``KP``, bits 19:16 ``KI``; reset 0
   * - 0x02C
     - ``INC_NOM``
     - shadow
     - bits 31:0, reset 0x01E51423 (one turn per 120 Hz frame at 1062.5 MHz, which is 135.5 Hz at 1200 MHz, so software sets 0x01AD7F2A for 120 Hz at 1200 MHz)
   * - 0x030
     - ``INC_MIN``
     - shadow
     - bits 31:0, reset 1
   * - 0x034
     - ``INC_MAX``
     - shadow
     - bits 31:0, reset 0xFFFFFFFF
   * - 0x100 + 4n
     - ``COEF``
     - shadow
     - bits 11:0, read sign-extended to 32 bits; n = 16*(3p + c) + j for
       phase p, colour c (0 blue, 1 green, 2 red) and coefficient j < ``NCOEF``;
       reset 1024 (1.0) for j = 6 and 0 otherwise

Unused bits read 0 and ignore writes, bits 31:6 of ``IRQ_STATUS`` and
``IRQ_ENABLE`` among them.

Release 3.2 adds ``WRITE_REFUSED`` and its enable. ``ID`` is the same as in
release 3.1, so software tells the two apart by writing 1 to ``IRQ_ENABLE``
bit 5 and reading it back: release 3.2 returns 1 and release 3.1 returns 0.
The write loads bits 4:0 too, and on release 3.2 it enables a
``WRITE_REFUSED`` that may already be set. To leave the status and the
interrupt as they were, read ``IRQ_STATUS`` first: bit 5 set means release
3.2. Otherwise read ``IRQ_ENABLE``, write the value read with bit 5 set,
read it back, and write the value read at first again.

A shadow register read returns the value last written to it, not the one in
force.

A write is refused with ``apb_pslverr`` = 1, and changes nothing, when:

* it goes to a shadow register while a commit is pending;
* it writes 1 to ``COMMIT`` while a commit is pending;
* it goes to a read-only register;
* it writes ``WIDTH`` outside 16 to 4096 or not a multiple of 8, ``HEIGHT``
  outside 4 to 4094 or odd, or ``INC_MIN`` = 0 (the geometry checks apply to
  bits 12:0, and the ``INC_MIN`` check to all 32 bits).

Every write that completes with ``apb_pslverr`` = 1, whatever the reason,
also sets ``WRITE_REFUSED`` (``IRQ_STATUS`` bit 5), so that software behind a
bridge that drops the slave error still learns of the loss.
A read that completes with ``apb_pslverr`` = 1 leaves it unchanged.

``INC_MIN`` greater than ``INC_MAX`` is allowed; ``inc`` is then ``INC_MIN``.

Status events
~~~~~~~~~~~~~

The four counts live in the domains that see the events: input framing errors
and fetch drops in the core domain, token misses and cuts in the mirror domain.
Each is an 8-bit Gray counter that ``COUNTS`` shows through a synchronizer, so
a read shows a value that the count really held within the last four cycles of
the slower clock.
An ``IRQ_STATUS`` bit is set when its count changes.
A count returns to 0 when its own domain is reset, and that change sets no
status bit.
A count change during an APB reset sets no status bit, unless it reaches the
APB domain in the last two ``clk_apb`` cycles of the reset, when its bit is set
after the reset.
``COUNTS`` shows both counts of a domain as 0 from the ``clk_apb`` cycle in which
the APB domain sees that domain's reset, through a two-flop synchronizer, until
it sees the reset end.
``COMMIT_DONE`` is set when a pending commit completes.
``rst_apb_n`` clears ``WRITE_REFUSED`` and its enable, like every other
status and enable bit. The core, mirror and actuator resets leave both
unchanged.
``WRITE_REFUSED`` is set at the end of the cycle in which a refused write
completes.
When a status bit is set and cleared by a write in the same cycle, it stays set.
That can't happen to ``WRITE_REFUSED``, because one access completes at a time.
The earliest write that can clear it is the next access, which completes two
``clk_apb`` cycles after the refused one (its setup and access phases). If
that access writes 1 to ``IRQ_STATUS`` bit 5, it clears the bit.
A read of ``IRQ_STATUS`` in the next access returns the bit set.
``apb_irq`` is a register: it follows ``IRQ_STATUS & IRQ_ENABLE`` one
``clk_apb`` cycle later.


Configuration commit
--------------------

You write geometry, loop settings and coefficients into the shadow registers,
then write 1 to ``COMMIT``.
The commit is then pending until the core domain has taken the values, and
every write to a shadow register in that time is refused.

The core domain takes the loop settings and the new increment limits as soon
as the request arrives, and the geometry and coefficients at the next output
frame boundary, that is, between the last output pixel of one frame and the
first of the next.
While the writer waits for the first ``fbi_sof`` after reset or between frames,
the boundary is immediate.
A frame is therefore filtered with one set of coefficients and one geometry
throughout, including its flush rows.
A commit applies to every frame whose ``fbi_sof`` beat is transferred after
``COMMIT_DONE`` is set, and never to a frame that gave an output pixel before
the ``COMMIT`` write; a frame in between may use either set.
When both parts are in force the commit completes and ``COMMIT_DONE`` is set.

If ``rst_core_n`` is asserted while a commit is pending, the commit stays
pending and is taken again after the core reset ends.
The register file learns of a core reset through two synchronizers, up to 3
``clk_core`` cycles and then 3 ``clk_apb`` cycles after the pin falls.
A core reset asserted less than that time before ``COMMIT_DONE`` is set can
therefore find the commit complete: ``COMMIT_DONE`` is set, and the core reset
returns the core's committed values to their reset values, as any core reset
after a commit does.
In either case ``COMMIT_DONE`` is set once for the commit.
To keep a commit across a core reset, wait for ``COMMIT_DONE`` before you
assert ``rst_core_n``, or commit again after the reset.
If ``rst_apb_n`` is asserted while a commit is pending, the loop settings of
that commit may already be in force, and the geometry and coefficients are
either taken whole or not at all; which one happens is free.
``COMMIT_DONE`` is not set for that commit.
The core domain's acknowledge falls within a reset of minimum length, so the
first access after the reset is accepted.


Resets
------

Each domain has its own reset.
Each reset pin passes through a two-stage synchronizer in its own domain, for
assertion as well as release.
A domain therefore enters reset on the second or third rising edge of its clock
after its reset pin falls, and leaves reset on the second or third rising edge
after the pin rises.
The clock must run throughout.
Port transfers at the edges before a domain enters reset complete normally, and
their data is then lost with the rest of the domain's state.
From the edge at which the domain enters reset until it leaves, its ready and
valid outputs are 0, so no port transfers anything.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 48 ``clk_core`` cycles and 4 ``clk_apb`` cycles
     - the mirror and APB domains must each see the core reset
   * - ``rst_mir_n``
     - 24 ``clk_mir`` cycles and 4 ``clk_apb`` cycles
     - the core and APB domains must each see the mirror reset
   * - ``rst_apb_n``
     - 4 ``clk_apb`` cycles
     - the core domain must see the commit request withdrawn
   * - ``rst_act_n``
     - 4 ``clk_act`` cycles
     - the core domain must see the sample crossing quiet

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - core
     - Everything on the core clock returns to its reset state: the writer
       waits for ``fbi_sof`` (discarding beats before it), the filter and the
       output FIFO are emptied, the NCO phase and integrator return to 0, the
       core's committed values return to their reset values, and its counts
       return to 0. The ping-pong buffer is emptied on both sides: the mirror
       side stops showing at once (``mir_valid`` falls) and drops what it
       holds, and the fetch side discards beats up to the next accepted
       ``fbr_sof``. No token, sample, count change or interrupt appears
       because of the reset. A pending commit is taken again afterwards.
       Until 7 ``clk_mir`` and then 2 ``clk_core`` cycles after the later of
       the two readout domains leaves reset (5 and 2 when the mirror domain
       leaves last), or one cycle of each clock later where a synchronizer
       resolves late, fetched beats are discarded without a count.
   * - mir
     - Every mirror output (``mir_data`` and ``mir_sub`` included) falls to 0 on
       the edge at which the domain enters reset, and its counts return to 0. The ping-pong
       buffer is emptied on both sides as for a core reset, and the fetch
       side's count of accepted subframes returns to 0. ``fbr_ready`` stays 1,
       and fetched beats are discarded without a count until the time given
       for a core reset. If both halves were held, ``fbr_ready`` rises at the
       third or fourth ``clk_core`` edge after the domain enters reset. A
       token is ignored without a miss when the first ``clk_mir`` edge after
       its core-clock edge comes no later than the second edge after the
       domain leaves reset. The NCO, the filter and both other streams go on.
   * - apb
     - Registers return to their reset values and ``apb_irq`` falls. The core
       keeps the values in force. A pending commit is taken whole or not at
       all.
   * - act
     - Samples stop. The loop keeps its increment and integrator until the
       next sample, and the reset itself gives no sample.

Several resets may overlap in any order; each then has the effect above, and
the domains start together once the last one has ended.


Scan
----

With ``scan_mode`` = 1 every reset synchronizer holds its domain out of reset,
and with ``scan_en`` = 1 the 16 chains shift on the rising edge of their
clocks.
The chains are built from scan flops with an inverted output, so a chain may
invert the data, and its length and inversion are given in the layout records.
In functional operation both inputs must be 0.


Level sfg_w256
--------------

The derivative ``sfg_w256`` is a second level built from 256 x 256 memories.
Its ports, clocks, modes, registers and function are those of ``sfg``, with
the differences below, and every other section of this document applies to it
as written.

.. list-table:: Differences of ``sfg_w256`` from ``sfg``
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``sfg``
     - ``sfg_w256``
   * - ``ID``
     - 0x53464700 + ``NCOEF`` ("SFG")
     - 0x53465700 + ``NCOEF`` ("SFW"), 0x5346570D for 13
   * - ``fbi_ready`` within a frame
     - one beat every four core cycles on average, taken as the input
       register slice frees an entry
     - beats are taken in pairs: with ``fbi_valid`` held at 1,
       ``fbi_ready`` is 1 in two of every eight advances of the filter
   * - Input framing errors
     - counted when the beat's pixels are taken (``COUNTS`` bits 7:0,
       ``IRQ_STATUS`` bit 0, ``apb_irq``)
     - counted up to four advances of the filter later than on ``sfg``
       (four core cycles while ``fbo_ready`` stays 1), since a word's first
       beat is judged after its last pixel is taken and its second beat when
       the word is stored

Every transfer of the three streams carries the same data, in the same order,
on both levels. With ``fbi_valid`` and ``fbo_ready`` held at 1, the two levels
take the same pixels in the same core cycles, so ``fbo_`` transfers, the
fetch stream and the mirror output keep the same cycles. An input source that
pauses, or an output that stalls, may shift the transfers of one level
against the other, but never their content. Both levels hold the next beat
some cycles ahead of its use, so a short pause of the source costs no
advance, and a longer one may cost each level a different number of
advances.
