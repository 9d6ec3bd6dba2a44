.. ==========================================================================
.. specification.rst : Ebro-FEC functional and physical specification
.. ==========================================================================

==========================================
Ebro-FEC zipper-code decoder specification
==========================================

1. Design
=========

Ebro-FEC decodes a zipper code built on an extended BCH(256,239) component
code with two-error correction over GF(2^8). It accepts 256 soft bits per
cycle of the 1.0625 GHz core clock and returns 256 decoded bits per cycle
after a fixed delay of ``SLOTS`` chunks (14 at three decoders, 16 at four).
It is built in ASAP7 from four identical lane partitions (``ebro_lane``,
instances ``u_lane0`` to ``u_lane3``), one Chase partition (``ebro_chase``,
instance ``u_chase``) and the top level (``ebro_fec``). The ports and
registers are listed in the interface document (doc/interface.rst). This
document gives the function, the timing of every pipeline, the resets, the
floorplan and the clocking.

The sizing parameter ``DECODERS`` in ``ebro_pkg`` sets the number of decoders
per lane (3 or 4). It is 3, the value whose lane comes nearest the planned
21,000 cells at the first synthesis (54,524 cells against 59,869 at four
decoders, runs/004-decoders.rst). The derived sizes are given in the table
below.

.. table:: Sizes derived from DECODERS

   =====================  ==================  =========  =========
   Name                   Rule                D = 4      D = 3
   =====================  ==================  =========  =========
   ``W``                  2 x DECODERS        8          6
   ``SLOTS``              W + 8               16         14
   syndrome rows a lane   8 x SLOTS           128        112
   output delay (chunks)  SLOTS               16         14
   stall pass (``w``)     W - 3               5          3
   =====================  ==================  =========  =========


2. Code
=======

2.1 Component code
------------------

A row has 256 positions. Positions 0 to 127 are its virtual half and
positions 128 to 255 its real half, so real column ``c`` is position
``128 + c``. Positions 0 to 254 are the positions of a BCH(255,239) code
whose parity-check column for position ``p`` is ``(alpha^p, alpha^3p)``.
Position 255 is the extended parity bit. GF(2^8) is built on the primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) with ``alpha`` = 0x02.

The syndrome of a row is 17 bits, laid out as shown below. The contribution
``h(p)`` of a set bit at position ``p`` is ``{1, alpha^3p, alpha^p}`` for
``p < 255`` and ``{1, 0, 0}`` for ``p = 255``. A row's syndrome is the XOR
of ``h(p)`` over its set bits.

.. table:: Syndrome layout

   ==========  ======  =========================================
   Bits        Name    Content
   ==========  ======  =========================================
   [7:0]       S1      sum of alpha^p over set bits, p < 255
   [15:8]      S3      sum of alpha^3p over set bits, p < 255
   [16]        P       XOR of all 256 bits
   ==========  ======  =========================================

The encoder is systematic. Positions 0 to 238 carry information, and the 17
parity bits are positions 239 to 255 (real columns 111 to 127). A line row
therefore holds 111 information bits in 128 line bits, for 15.3% overhead.

2.2 Syndrome decoding
---------------------

Every decoder of the block, in the lanes and in the Chase partition, decodes
a syndrome ``(S1, S3, P)`` by the rules below and gives zero, one or two
positions, or a failure. The first matching row applies.

.. table:: Decoding rules

   ==========================  =====  ===========================================
   Condition                   P      Result
   ==========================  =====  ===========================================
   S1 = 0, S3 = 0              0      no error
   S1 = 0, S3 = 0              1      one error at 255
   S1 = 0, S3 /= 0             any    failure
   S1 /= 0, S3 = S1^3          1      one error at log(S1)
   S1 /= 0, S3 = S1^3          0      two errors, log(S1) and 255
   S1 /= 0, S3 /= S1^3         1      failure
   S1 /= 0, S3 /= S1^3         0      two errors at log(X1), log(X2), or failure
   ==========================  =====  ===========================================

In the last row, ``c = 1 + S3 / S1^3``. If the trace of ``c`` is 1 there is
no root and the result is a failure. Otherwise ``y^2 + y = c`` has the roots
``y0`` and ``y0 + 1``, ``X1 = S1 y0`` and ``X2 = X1 + S1``. Both are nonzero
and distinct, so the two positions are distinct and below 255. The result
lists the lower position first. A result with positions is called a
correction, and a failure is called uncorrectable.

2.3 Interleaver
---------------

A chunk is 32 rows. The virtual bit ``j`` of row ``r`` in chunk ``i`` is the
real bit in column ``j`` of row ``(r + j) mod 32`` in chunk ``i - d(j)``,
where ``d(j) = max(1, floor(j / 16))``. The delay runs from 1 to 7 chunks.
Conversely, the real bit in column ``c`` of row ``r`` in chunk ``i`` is the
virtual bit ``c`` of row ``(r - c) mod 32`` in chunk ``i + d(c)``, its
partner row. Each bit lies in the real half of exactly one row, which stores
it, and in the virtual half of exactly one other row. Two rows share at most
one bit.

2.4 Line order and lanes
------------------------

Beat ``n`` (0 to 15) of a chunk carries rows ``2n`` and ``2n + 1``, real
columns 0 to 127. In ``soft_data``, bit ``128e + c`` is the sign (the hard
decision) of row ``2n + e``, column ``c``. Bits ``256 + 3k + 2`` down to
``256 + 3k`` hold the 3-bit magnitude of sign bit ``k``, where 0 is the
least reliable. ``dec_data`` uses the sign layout.

Row ``r`` belongs to lane ``r mod 4``, as local row ``floor(r / 4)``. Lanes 0
and 1 receive their rows on even beats (as ``e = 0`` and ``e = 1``), lanes 2
and 3 on odd beats. A beat that carries a row of lane ``L`` is an own-row
beat of that lane.

2.5 Window and buffer
---------------------

Chunks are numbered from 0 at the first beat after a core reset. Chunk
numbers travel modulo 32. The chunk period ``t`` is the time in which the
beats of chunk ``t`` arrive. In period ``t`` the decode window holds chunks
``t - W`` to ``t - 1``, and the syndrome array holds chunks ``t - W`` to
``t + 7``. The row of chunk ``c`` is at window position
``w = c - (t - W)``.

A chunk's stored bits can change while the chunk or any of its partner
chunks is in the window, that is up to period ``c + 7 + W``. The hard-bit
buffer therefore holds ``SLOTS = W + 8`` chunks, and chunk ``c`` is output in
period ``c + SLOTS``, beat by beat as chunk ``c + SLOTS`` arrives in the same
slot.


3. Top level
============

3.1 Input distribution
----------------------

``soft_valid`` and ``soft_data`` are registered at the west edge (stage I1)
and again in the distribution stage (I2). Neither stage has a reset. The
framing counters work on stage I2. They count valid beats 0 to 15 and
chunks modulo 32, and they give each beat the flags below. Every partition
receives the beat in its input register one cycle after I2 (stage A), so the
latency from the pin to stage A is three cycles for every partition.

.. table:: Beat flags made at stage I2

   =================  =====================================================
   Signal             Meaning
   =================  =====================================================
   ``soft_beat``      beat index 0 to 15 within the chunk
   ``soft_chunk``     chunk number modulo 32
   ``soft_complete``  the chunk is at least the seventh since reset (index
                      7 or more), so its rows have a whole virtual half
   =================  =====================================================

The lanes receive ``soft_sign[255:0]`` (bits 0 to 255 of ``soft_data``). The
Chase partition receives ``soft_mag[767:0]`` (bits 256 to 1023).

3.2 Flip network
----------------

Each lane has eight record outputs, two for each destination lane (slot
``2 x dest + i``), itself included. A cycle's records take the two slots of
their destination in claimant order, and each claimant's in ascending
position order. The top carries them through one register stage to the
destination's input slot ``2 x source + i``. A record formed in a lane's
commit cycle ``tc`` is in the lane's output register in ``tc + 1``, in the
top register in ``tc + 2`` and in the destination's input register in
``tc + 3``. The destination prepares it there (race filter, target row,
``h(p)``, merging) and absorbs it in ``tc + 4``. The record latency ``R`` is
4 cycles for every pair of lanes, so a correction updates its partner row's
syndrome at the end of cycle ``tc + 4``, within the 5 cycles that the
specification allows.

Credit returns take the same path, also with a latency of 3 cycles from the
cycle in which the destination frees the entries to the cycle in which they
are in the source's input register, or 4 cycles for a credit kept over
(section 4.10). The source adds them to its counter at the end of that
cycle, so commits can use them from the next cycle on.

3.3 Stall arbitration
---------------------

Each lane offers at most one stall request a cycle. The top registers the
offers and passes one of them a cycle to the Chase partition, choosing
round-robin starting after the lane chosen last. The others are dropped. A
request offered by a lane in cycle ``tc`` (the lane's commit cycle) reaches
the Chase input register in cycle ``tc + 3``.

3.4 Commit scoreboard
---------------------

The scoreboard takes each Chase result into a register and checks that the
row's chunk is still in the window at a position ``w`` of 1 or more. A row at
``w = 0`` is in its last pass, and its flips can reach a chunk whose output
read is due within the record latency, so such a result is dropped. A result
that passes goes to the row's lane, where it is in the lane's ``chase_``
input register two cycles after it left the Chase partition. The lane
prepares its claim in that cycle and commits it in the next, or drops it
(section 4.8). The scoreboard judges ``w`` in the period of the cycle in
which the result is in its register. The scoreboard
keeps the longest stall-to-commit time that the lanes report in the
``CHASE_MAX`` status register.

3.5 Output assembly
-------------------

Each lane presents its outgoing row on ``dec_data`` two cycles after its
own-row beat was at stage A. The top places the rows of lanes ``2b`` and
``2b + 1`` (where ``b`` is the beat's parity) into ``dec_data`` as the
layout of section 2.4 gives, registers them once in the spine (O1) and
again at the east edge (O2). ``dec_valid`` is high for the beats of every
chunk whose index since reset is ``SLOTS`` or more. The latency from a beat
at the pins to the same beat's output, of the chunk ``SLOTS`` earlier, is 6
cycles.

3.6 Register block
------------------

The register block is an AHB-Lite subordinate on ``ahb_hclk``. Its registers
are in the interface document. ``CTRL`` may change at any time, by a write
or by a fabric reset. Its value crosses to the core clock through one
two-stage synchronizer into one register in each lane, so every lane takes
the new value of a bit in the same core cycle, at most four core cycles
after ``CTRL`` changes in the register block (at the end of the write, or
as the block enters its reset). Decodes, stall offers and Chase results
around that time use the old or the new value of each bit.

Counters and the ``CHASE_MAX`` register live in the core domain. A counter
takes in an event three core cycles after the cycle of the event (for a
beat, after the edge that takes it). They are read through a four-phase
request and acknowledge handshake, each side through a two-stage
synchronizer. The core side captures the addressed counter into a holding
register in the cycle in which it sees the request, and the fabric side
returns that value, so a read returns the count as it stands in one core
cycle between the address phase and the response. At the func clock periods
of section 8, a counter read or a write of ``CLEAR`` takes four to five wait
states, and five to six when its address phase ends with the data phase of
another one, because a new request waits until the previous acknowledge has
fallen back through both synchronizers.


4. Lane partition
=================

4.1 Pipeline
------------

A beat is in the lane's input register in cycle ``tA`` (stage A). The
contributions of the beat to the syndrome array are computed in ``tA`` and
registered, and the array absorbs them in ``tA + 1`` (stage B). The decoders
of the beat read the array in ``tA + 2`` (stage C).

The lane's chunk period starts in the cycle in which beat 0 is at stage B.
In that cycle every array row moves down by one chunk, the row of chunk
``t + 7`` is cleared, and every update of the cycle is addressed in the new
period's frame.

4.2 Arrival
-----------

On an own-row beat, the lane computes the real-half syndrome of its row (the
XOR of ``h(128 + c)`` over set sign bits) and adds it to the row of chunk
``t``. On every beat, each of the 256 signs that is the virtual bit of a row
of this lane adds ``h(j)`` to that row, in chunk ``t + d(j)``. A lane
therefore receives all 256 signs of each beat. Contributions for the same
row in one beat are added together.

4.3 Syndrome array
------------------

The array holds 17-bit syndromes for the ``8 x SLOTS`` rows of chunks
``t - W`` to ``t + 7``. It is addressed by window position ``q = c - (t - W)``
and local row. Every update that lands in one cycle is added in that cycle.
The sources of updates are the arrival of section 4.2, records from the flip
network, and commits of this lane, which clear the committed row. An update
addressed to a chunk outside ``t - W`` to ``t + 7`` is not applied, because
chunk ``t - W - 1`` shares its slot with chunk ``t + 7``.

4.4 Decode schedule
-------------------

On beat ``k`` of a chunk period, decoder ``d`` (0 to DECODERS - 1) takes decode
slot ``s = DECODERS x k + d``, that is window position ``floor(s / 8)`` and local
row ``s mod 8``, oldest chunk first. Each row of the window is decoded once
in every chunk period, so ``W`` times in all. Rows of a chunk whose
``soft_complete`` flag was low are not decoded. Decoders start only on beats
and pipelines already running go on.

The decoder reads the row in cycle ``tC`` into a register, decodes it in
``tC + 1`` and ``tC + 2``, prepares its claim in ``tC + 3`` (destinations,
slots and credits it needs) and commits in ``tC + 4``. The decoder depth
``DEC`` is 4 cycles.

4.5 Records
-----------

A commit clears the row's syndrome and produces, for each corrected
position, the actions in the table below. A record holds the destination
chunk (modulo 32), the destination local row and the position in the
destination row.

.. table:: Actions of one corrected position of row r, chunk i

   ================  =====================================================
   Position          Actions
   ================  =====================================================
   real, 128 + c     flip the stored bit here (a local flip); record to
                     row ``(r - c) mod 32`` of chunk ``i + d(c)``,
                     position ``c``, which updates the syndrome only
   virtual, j        record to row ``(r + j) mod 32`` of chunk
                     ``i - d(j)``, position ``128 + j``, which flips the
                     stored bit and updates the syndrome
   ================  =====================================================

A record with a position of 128 or more carries a flip, one below 128 only
a syndrome update. The destination derives ``h(p)`` from the position.

4.6 Commit rules
----------------

The claimants of a commit cycle are a Chase result first, if one was in the
``chase_`` input register in the cycle before (its claim is prepared there),
then the decoders of the beat in rotating order starting at decoder
``k mod DECODERS``, where ``k`` is the number of the current chunk counted
from the core reset. In that order each claimant commits
only if all of the following hold.

* Its row has not been updated from its read cycle to its commit cycle
  (both included). For a Chase result, the row has not been updated since
  its stall offer (section 4.8).
* Its records fit the remaining record slots, two for each destination lane
  in the cycle.
* Its local flips fit the remaining four local flip slots of the cycle.
* The lane holds a flip credit for each of its flips, for the queue of the
  lane that stores the bit.
* Decoding is enabled (``cfg_decode_enable``).

A claimant that fails a rule is cancelled. The row keeps its syndrome and
is tried again in its next pass. A decode cancelled for slots or credits is
counted as held. The rotation changes the order once a chunk period, so no
row is refused for ever.

4.7 Shared bits
---------------

Rows of adjacent chunks share a bit and can be decoded a few cycles apart,
so both may correct the bit before either sees the other's record. The lane
keeps its outgoing records of the last ``2R - 1 = 7`` cycles for each
destination. An incoming record for a bit is discarded, with
both its flip and its syndrome part, when the destination row itself
committed a correction of the same bit in one of those cycles, that is when
the lane sent the partner record of this bit in those cycles. The bit then
flips once and each row takes its own update once. The window follows from
the commit rules. Let row A commit the bit in cycle ``ta`` and the partner
row B in ``tb``, and let B's record reach A's lane in ``tr = tb + R``. A
commit is cancelled by any update from its read to its commit, so A's
commit stands and missed B's correction only if ``tr > ta``, and likewise
``ta + R > tb``. Both together give ``tr - 2R < ta < tr``. A record from a
commit of 2R or more cycles before is never a race, because the other row
read its syndrome after that commit's record had arrived, or was cancelled
by it. Discarded records are counted and do not count as updates for
section 4.6.

4.8 Stall requests and Chase results
------------------------------------

A decode in the row's third pass (window position ``w = W - 3``) that finds
its row uncorrectable offers ``{chunk, local row, syndrome}`` to the Chase
partition, if stalls are enabled (``cfg_chase_enable``) and the lane's stall
table has a free entry. A decode whose row was updated from its read to its
commit does not offer. Of several fresh ones in one cycle the lowest decoder
offers. The stall table has four entries. Each holds the row, an age counter
started at the offer and a flag set by any later update of the row. An entry
is freed when its result commits or is dropped, or when its age reaches 40
cycles.

A Chase result for a row with no entry, with its flag set, or that fails a
rule of section 4.6 is dropped. A committed result clears the row's
syndrome, and its positions act as in section 4.5, including the local
flips, the credits and the record history of section 4.7. The lane reports
the age of the entry at the commit, the stall-to-commit time, which can
never exceed 40 cycles.

4.9 Hard-bit buffer
-------------------

Two 128 x 64 two-port register files (``fakeregfile_128x64``) hold the hard
bits. The word address is ``{slot, local row}``, where ``slot`` is the chunk
number modulo ``SLOTS``. SRAM 0 holds columns 0 to 63 and SRAM 1 columns 64
to 127. On an own-row beat at stage A in cycle ``tA``, both SRAMs read the
outgoing row (chunk ``t - SLOTS``, same slot and row) in ``tA``, and write the
new row in ``tA + 2``. The outgoing row, with its queued flips merged, is in
the lane's ``dec_data`` register in ``tA + 2``.

4.10 Flip queue
---------------

Each lane has a flip queue of 32 entries, eight owned by each source lane
(``QUEUE_SHARE``), entry ``8 x source + k``. An entry holds the chunk,
local row and column of one flip and its source. A source starts with
eight credits for each destination, in a 4-bit counter, and takes one for
each flip at its commit. Network flips enter the queue in their absorption
cycle, local flips in the cycle after the commit.

In each cycle with no own-row beat at stage A, each SRAM may start a
read-modify-write. It picks the entry of its half with the oldest chunk (ties
to the lower entry), leaving out the row of the next outgoing read and words
that a read-modify-write started in either of the two cycles before. Every
entry of that word is taken at once, and the flips are merged by XOR. The
word is read in the start cycle ``t``, its new value is computed in
``t + 1`` and written in ``t + 2``.

The outgoing read merges every entry of its row that is in the queue at the
read cycle, and removes them. A flip that arrives in or after the outgoing
read cycle of its row is discarded and counted as late. An entry's credit
is freed in the cycle the entry leaves the queue (write start, outgoing
merge), and that of a discarded flip in its arrival cycle. The lane returns
at most 7 credits to a source in a cycle, on the source's 3-bit field of
``flip_out_credit``, and keeps the rest for the next cycle. With
``pending`` the credits kept for the source (0 after reset) and ``freed``
those freed for it in the cycle, it returns ``min(7, pending + freed)`` on
the path of section 3.2 and keeps the remainder. A source has at most eight
credits outstanding at one destination, so ``pending`` never exceeds 1. A
credit kept over is in the source's input register 4 cycles after it was
freed, one cycle later than section 3.2 gives.

At full rate the two SRAMs give 16 read-modify-writes a lane per chunk
period, and a lane stores about 1,024 bits of each chunk, so first
corrections alone would fill that bandwidth at an input bit error rate of
16 / 1,024 = 1.56%. Record slots and credits bind much earlier, because each
window position is decoded in consecutive beats and a credit comes back at
least four cycles after its flip leaves the queue. At three decoders the
reference model holds decodes from an input error rate of about 0.2%,
mostly for record slots below 0.39%, and for credits from about 0.3%
(doc/model.rst, section 7.3). The ``HELD`` counter reports them.


5. Chase partition
==================

5.1 Magnitude store
-------------------

Eight single-port 256 x 128 SRAMs (``fakeram_256x128``) hold the 3-bit
magnitudes of all ``SLOTS`` chunks. A row's 128 magnitudes fill three words
as one 384-bit field, column ``c`` at bits ``3c+2:3c`` of
``{word 2, word 1, word 0}``, so word ``v`` of row ``e`` is
``soft_mag[384e + 128v + 127 : 384e + 128v]``. A beat's six words
``u = 3e + v`` (row ``e``, word ``v``) go to banks
``(2 (n mod 4) + 2 + u) mod 8``, so the two banks ``2 (n mod 4)`` and
``2 (n mod 4) + 1`` are free in that beat and every bank is written in three
beats of four. The address is ``{slot, idx}``, with ``idx = 3 floor(n / 4)``
plus the number of earlier beats of the same group of four in which the bank
was written, 0 to 11. Every bank has a free cycle in any four consecutive
cycles.

5.2 Engine
----------

The engine starts at most one request every four cycles. A request that
arrives while the engine cannot start waits in a one-entry holding
register, and a request that arrives while that register is full is
dropped. In the four cycles from its start the engine reads the row's three
words, each in the first cycle in which its bank is free.

It then picks the four least reliable real positions (lowest magnitude, ties
to the lower column), forms the 16 test patterns (pattern ``m`` flips
selected position ``i`` where bit ``i`` of ``m`` is set, positions ordered
from least reliable), and decodes each pattern's adjusted syndrome on four
shared decoders, four patterns a cycle. A candidate's flips are the pattern's
positions XOR the decoder's. It is valid when the decoder does not fail, and
it costs the summed magnitudes of its real flips plus 8 for each virtual
flip. The cheapest valid candidate wins, ties to the lower pattern. The
result (at most six flips, in ascending position order) leaves the
partition exactly 16 cycles after the engine started. With no valid
candidate nothing is returned.

5.3 Why the search stays in the real half
-----------------------------------------

The customer's requirements ask for the four least reliable positions of
the whole 256-bit row, with magnitudes fetched from every lane. The search
built does not meet this (section 10). A row's 256 magnitudes lie in 128
different stored rows, and the banks' free slots give eight reads per four
cycles, so the virtual-half magnitudes cannot be gathered at this rate.
Every bit lies in the real half of exactly one row, so a bit is searched
only through the row that stores it, and only when that row stalls. A
stalled row with errors only at low-magnitude virtual positions and a clean
real half gets no valid candidate here.


6. Resets
=========

Each reset pin is asynchronous and active low, and has a two-flop
synchronizer in the top on its own clock. The fall of the pin clears the
synchronizer at once, and its release is synchronized, so the internal
reset ends two or three rising edges of that clock after the pin rises.
The logic behind the synchronizer uses synchronous reset. In ``test_mode``
the synchronizers are bypassed and the pins reset the logic directly. The
table below gives each reset's effect.

.. table:: Resets

   ===============  =========================  ==============================
   Item             ``rst_n`` (core)           ``ahb_hresetn`` (fabric)
   ===============  =========================  ==============================
   minimum length   16 ``clk`` cycles          8 ``ahb_hclk`` cycles
   clears           framing, partitions,       register block, settings to
                    counters, ``CHASE_MAX``,   their defaults, handshake
                    handshake core side        fabric side
   keeps            settings, SRAM contents    counters, all core state
                    (unused until rewritten)
   ===============  =========================  ==============================

The minimum lengths cover the synchronizer, the three-stage partition reset
path and the handshake, whose other side sees the reset after its own
synchronizer. They hold at the func clock periods of section 8. At longer
periods each reset must last at least 16 ``clk`` cycles and 8 ``ahb_hclk``
cycles.

6.1 Core reset and the soft input
---------------------------------

``dec_valid`` may stay high, with the outputs of beats taken before
``rst_n`` fell, up to the first rising edge of ``clk`` after the fall, and
is low from the second. The demapper holds ``soft_valid`` low while ``rst_n``
is low and for the first two rising edges after it rises. The first beat
after that is beat 0 of chunk 0, and it must be beat 0 of a line chunk. The
input stages I1 and I2 have no reset and are as deep as the synchronizer, so
a beat at the third edge is accepted. After a core reset alone with the line
running, the demapper restarts at a chunk boundary. Rows of chunks 0 to 6
after the reset have virtual halves from before it, so they are never
decoded or offered to the Chase. A bit of chunk ``c`` in column ``j`` lies
only in the row of chunk ``c`` that stores it and in the row of chunk
``c + d(j)``, so where ``c + d(j)`` is 6 or less the bit lies in no decoded
row and is output as received (all of chunk 0 except columns 112 to 127,
down to columns 0 to 31 of chunk 5). ``dec_valid`` rises with beat 0 of
chunk ``SLOTS``.

6.2 Fabric reset and AHB-Lite
-----------------------------

The register block is in reset from the fall of ``ahb_hresetn`` until two or
three rising edges of ``ahb_hclk`` after it rises. ``ahb_hreadyout`` is low
from the fall of the pin, without waiting for a clock edge, until the block
leaves reset, and high from the first ``ahb_hclk`` cycle after that, apart
from the ERROR response described below. With ``ahb_hready`` driven from
``ahb_hreadyout``, a transfer presented during the reset is held in its
address phase and carried out normally once the block leaves reset. This
differs from the AHB-Lite recommendation of a high ``HREADYOUT`` during
reset, and the system must drive ``ahb_hready`` from this output while no
other subordinate owns the data phase.

If another subordinate ends the address phase of a transfer to this block
while the block is in reset, the block answers that transfer at once with
the two-cycle ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low
for one cycle, then both high), whether or not the core is in reset.
``ahb_hreadyout`` is then high in the second cycle although the block can
still be in reset, and a transfer to this block whose address phase ends at
the close of that cycle is answered in the same way if the block is still in
reset at that edge. An address phase that ends at the edge at which the
block leaves reset still finds it in reset. A transfer so answered has no
effect. The two flops that give this response have no reset, so after
power-up ``ahb_hreadyout`` and ``ahb_hresp`` are unknown until the second
rising edge of ``ahb_hclk``, and from then on follow the rules above,
provided no transfer is presented to the block in the first cycle.

A transfer whose data phase is under way when ``ahb_hresetn`` falls ends
after the reset with an undefined response and read data, and a write of
``CTRL`` or ``CLEAR`` in it may or may not take effect.

A counter read or a write of ``CLEAR`` while the core is in reset ends
without the handshake and with no wait state, and reads 0. A read that is
waiting when the core enters reset completes with 0 once the fabric side
sees the reset. ``STATUS`` [0], and whether a counter read or ``CLEAR``
takes the handshake, follow either edge of ``rst_n`` within four ``clk``
cycles plus three ``ahb_hclk`` cycles. A counter read in that time returns
0 or a value that the counter held then.


7. Floorplan
============

The die is tall, 1.6 times as high as it is wide. Top-level signals cross a
partition only on M7, which runs north to south, so each partition spans the
die from the west strip to the east strip. The regions from north to south
are given below.

.. table:: First floorplan, north to south

   ==========================  ============================================
   Region                      Contents
   ==========================  ============================================
   north strip                 the 30 x 30 um keep-out, west edge at a third
                               of the die width; stall and result registers
   Chase                       eight banks in one row, pins facing the logic
   lane 0, lane 1              one row of two SRAMs each
   spine channel               flip network registers, scoreboard
   lane 2, lane 3              as lane 0 and lane 1
   south strip                 register block, reset synchronizers, test
   ==========================  ============================================

The keep-out blocks placement and M1 to M5. Lanes 0 and 3 lie one lane
farther from the spine than lanes 1 and 2, and the Chase partition is three
lanes from lane 3. Channels between partitions are at most 12 um.
Partition signals route on M2 to M6, top signals on M2 to M7, and M8 and
M9 carry power. The die size is derived from the first synthesis in
doc/floorplan.rst.


8. Clocks and scan
==================

The clocks are given in the table below.

.. table:: Clocks

   ===============  ============  ===========  ===========  =================
   Port             SDC clock     func         shift        Relation
   ===============  ============  ===========  ===========  =================
   ``clk``          core_clk      0.941 ns     8 ns         own tree per
                                                            partition
   ``ahb_hclk``     fabric_clk    2.5 ns       8 ns         asynchronous to
                                                            core_clk
   ===============  ============  ===========  ===========  =================

The minimum reset lengths of section 6 and the wait states of section 3.6
hold at the func periods of the table. ``ahb_hclk`` may stop while no
transfer to the block is in its data phase.

Scan is mux-D and covers every flop except the four of the two reset
synchronizers, whose asynchronous clear no scan flop has. There are eight
chains in each lane and in the Chase partition and four in the top (three on
core_clk, one on fabric_clk), 44 in all. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the reset
synchronizers. A chain never ends on the first stage of a synchronizer.


9. Power
========

The static drop limit of 3% per rail is shared out as 2.0% for the top and
1.0% for a partition, because the drops of the two levels add. The
partitions build their grids on M1 to M6 with supply pins on M6, and the
top's grid on M7 to M9 reaches those pins. IR analysis counts 2 mW for each
``fakeregfile_128x64`` and 4 mW for each ``fakeram_256x128`` on top of the
simulated power. The top's run takes each partition's power, SRAMs
included, from that partition's own sign-off run, drawn at its M6 supply
pins. A partition whose run is missing fails the top's levels check,
while an IR check run alone then takes no power for that partition.


10. Known limitations
=====================

The reference model and the runs found the limits below in the design.
They are properties of the function, not misses of sign-off. The Chase
search is also a miss against the customer's requirements.

* At three decoders decodes are held from an input error rate of about
  0.2%, mostly for record slots, and for credits from about 0.3%, since a
  lane that commits more than eight flips to one queue within a window
  position runs out of credits (doc/model.rst, section 7.3). Both lie far
  below the 1.56% at which the read-modify-write bandwidth would run out. A
  row held in its last pass leaves the window uncorrected.
* The decoded error rate against the input error rate is given in
  doc/model.rst, section 7.5.
* Most Chase results are dropped, so the Chase partition gains little.
* The Chase search does not meet the requirements. They have the Chase
  partition fetch the virtual row and try 16 test patterns on the four
  least reliable positions of the whole 256-bit row, with magnitudes
  fetched from every lane. The partition built picks the four least
  reliable of the row's 128 real positions only, from its own banks, and
  costs a virtual flip at 8 without a magnitude (sections 5.2 and 5.3).
  In the model's study of an idealized search over all 256 positions
  (doc/model.rst section 7.2, ``python3 model/studies.py error_rate``, 160
  chunks at seed 31, three decoders, eight credits) that search gives a
  decoded error rate of 5.55e-5 against 1.11e-5 for the real half at
  0.388% input, and is better only at 1.193% (8.02e-3 against 8.17e-3).
* The lane is more than twice its planned size of 21,000 cells, because
  the syndrome array absorbs eight records a cycle into every row.
