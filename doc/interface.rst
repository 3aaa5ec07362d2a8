Rancocas-TAE interface
======================

Rancocas-TAE stores every sample that the front end sends on the west edge,
pairs the stored samples with the validated bits that the detector returns on
the east edge, and adapts the equalizer, the target, an expected response per
head and the noise predictor. You see the adapted equalizer taps as writes on
the eqw port and the predictor contexts as beats on the pc port. Configuration
packets travel on the same link as the bits, and register reads are answered
on pc.

This document gives what you see at the ports and registers. The arithmetic of
the adaptation, the tap reset values and the pipeline are given in the
Rancocas-TAE specification (sections Adaptation pipeline, Window and
equalizer, Error, target and expected responses, LMS update and Noise
predictor). Figures that depend on ``TAPS`` are given for ``TAPS`` = 10.

Paragraphs that start with **To be settled** mark rules that are not fixed
yet. Do not build a check on them until they are replaced.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Pin
     - Period
     - Ports timed by it
   * - clk_smp
     - west
     - 941.176 ps
     - smp_data, smp_valid, smp_gate, eqw_data, eqw_addr, eqw_valid
   * - clk_dec
     - east
     - 1250 ps
     - vb_data, vb_type, vb_valid, vb_ready, pc_data, pc_ctx, pc_valid,
       pc_ready
   * - scan_clk
     - south
     - 10 ns
     - scan_in, scan_out, in shift only

clk_smp and clk_dec are asynchronous to each other. One clk_smp cycle is one
word of samples.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 10 10 34

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - West
     - clk_smp, rst_smp_n
     - in
     - 1, 1
     -
     - sample clock and its reset (asynchronous, active low)
   * - West
     - smp_data
     - in
     - 48
     - clk_smp
     - four samples per head
   * - West
     - smp_valid, smp_gate
     - in
     - 1, 1
     - clk_smp
     - samples valid, sector gate
   * - West
     - eqw_data, eqw_addr, eqw_valid
     - out
     - 64, 5, 1
     - clk_smp
     - equalizer coefficient writes
   * - East
     - clk_dec, rst_dec_n
     - in
     - 1, 1
     -
     - detector clock and its reset (asynchronous, active low)
   * - East
     - vb_data, vb_type, vb_valid
     - in
     - 8, 2, 1
     - clk_dec
     - validated bits, sector starts and configuration bytes
   * - East
     - vb_ready
     - out
     - 1
     - clk_dec
     - the block can take a transfer
   * - East
     - pc_data, pc_ctx, pc_valid
     - out
     - 64, 6, 1
     - clk_dec
     - predictor coefficient beats and register read answers
   * - East
     - pc_ready
     - in
     - 1
     - clk_dec
     - the detector can take a pc word
   * - South
     - scan_clk, scan_en, test_mode
     - in
     - 1, 1, 1
     -
     - test clock and controls, static in each mode
   * - South
     - scan_in, scan_out
     - in, out
     - 16, 16
     - scan_clk
     - scan chains
   * - South
     - test_smp_pulses, test_dec_pulses
     - in
     - 2, 2
     -
     - capture pulse counts, set while shifting

Samples
-------

The front end presents one word on every clk_smp cycle. A word holds four
6-bit two's-complement samples per head, interleaved from bit 0 as A0 B0 A1
B1 A2 B2 A3 B3. Sample k of head A is ``smp_data[12k+5:12k]`` and sample k of
head B is ``smp_data[12k+11:12k+6]``. Sample 0 is the earliest. Word w holds
sample positions 4w to 4w+3, and the detector returns one bit per position.

The port has no handshake and never stalls. The block stores the word of
every clk_smp cycle out of reset, whatever smp_valid is, and keeps the last
1,024 words. smp_valid marks the samples as usable. A word stored with
smp_valid low makes no update, and it blocks every update whose window holds
it (see `Update conditions`_).

smp_gate marks the words of a sector. A sector is a run of words with
smp_gate set, and it may hold up to 4,096 words. Word positions count from 0
at the first word of the run. Two sectors must be separated by at least one
word with smp_gate clear, because only a rising gate starts a sector.

**To be settled (Q8).** What the block does with a run of gated words longer
than 4,096 is not fixed.

The reader presents each word's history address ``OFFSET`` cycles after the
word was stored, and two cycles later the word meets its bits (acceptance).
Bits that have not reached the block by then are too late, and the word is
skipped.

**To be settled (Q2).** The number of clk_smp cycles from a word at the
smp_data pins to its acceptance, as a function of ``OFFSET``, is not fixed.

Equalizer coefficient writes
----------------------------

The block exports the coefficient list fA[0..TAPS-1], fB[0..TAPS-1], g[0..4]
in that order, 2 x TAPS + 5 entries of 16 bits (two's complement). Word k of
the list holds entries 4k to 4k+3, entry 4k+i in bits 16i+15 to 16i, with
zeros past the end. There are ceil((2 x TAPS + 5) / 4) words, which is 6 for
``TAPS`` = 8 or 9, 7 for 10 or 11 and 8 for 12.

.. list-table:: eqw words for TAPS = 10
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - eqw_addr
     - Bits 15:0
     - Bits 31:16
     - Bits 47:32
     - Bits 63:48
   * - 0
     - fA[0]
     - fA[1]
     - fA[2]
     - fA[3]
   * - 1
     - fA[4]
     - fA[5]
     - fA[6]
     - fA[7]
   * - 2
     - fA[8]
     - fA[9]
     - fB[0]
     - fB[1]
   * - 3
     - fB[2]
     - fB[3]
     - fB[4]
     - fB[5]
   * - 4
     - fB[6]
     - fB[7]
     - fB[8]
     - fB[9]
   * - 5
     - g[0]
     - g[1]
     - g[2]
     - g[3]
   * - 6
     - g[4]
     - 0
     - 0
     - 0

Every tap update writes one word. eqw_valid is high for one clk_smp cycle,
eqw_addr is the word number and eqw_data holds that word as the taps stand
after the update. The word number is 0 after a clk_smp reset and advances by
one for each update, wrapping after the last word, so in sustained operation
you see one write per cycle with eqw_addr running 0 to 6 and again. The port
has no handshake.

**To be settled (Q16).** The values of eqw_data and eqw_addr while eqw_valid
is low are not fixed.

Stages count clk_smp cycles from the cycle in which the reader presents a
word's history address (stage 0). Acceptance is at stage 2. An updating
position changes the taps at the end of stage 11, 9 cycles after acceptance
and 10 after the earliest bit that it uses (its context holds two bits of the
previous word). Its eqw write is in stage 12. A bit crosses the link in at
most 6 clk_smp cycles when the reader is waiting for it, so a bit that arrives
just in time changes the equalizer taps within 17 clk_smp cycles of its vb
handshake, and the eqw write follows one cycle later.

Validated bits and configuration bytes
--------------------------------------

The vb port follows the usual valid/ready rule. The block takes vb_data and
vb_type on a clk_dec edge at which vb_valid and vb_ready are both high. Once
vb_valid is high, vb_valid and vb_data must hold until taken.

**To be settled (Q15).** Whether vb_type must also hold until taken, whether
bits and sector-start transfers may come between the bytes of an open
configuration packet, and the depth of the receive queue are not fixed.

.. list-table:: vb_type
   :header-rows: 1
   :widths: 10 20 70

   * - vb_type
     - Transfer
     - vb_data
   * - 0
     - bits
     - bits of two words, vb_data[3:0] for the earlier word and vb_data[7:4]
       for the next, bit i for sample i of its word (position 4w+i)
   * - 1
     - sector start
     - the sector's number, 0 to 255
   * - 2
     - packet header
     - the command
   * - 3
     - packet byte
     - the byte

For each sector the detector sends a sector-start transfer with the sector's
number, then bits transfers in word order. The first bits transfer after a
sector start holds word positions 0 and 1, the next 2 and 3, and so on. The
reader takes the next number at each sector start (see `Pairing bits with
words`_), so consecutive sectors must carry consecutive numbers, modulo 256.

The receiver splits each bits transfer into two bit-buffer entries, each
holding one word's four bits with its sector number and 12-bit word position.
The bit buffer holds 32 entries. When it is full the receive queue stops, and
vb_ready falls once the queue is full. Configuration bytes share the queue,
so a packet behind bits waits while the bit buffer is full.

Pairing bits with words
-----------------------

The reader finds a sector start at a word with smp_gate set whose
predecessor, read in the previous cycle from the previous address, had it
clear. The first word read after the reader starts, or after an ``OFFSET``
write, therefore cannot be a sector start. The reader is in a sector from a
start that it has seen until a word with smp_gate clear, and between sectors
otherwise. After a reset or an ``OFFSET`` write it is between sectors until
it sees the next start.

The reader holds the current sector number, or none. At a sector start it
takes the last number plus 1, modulo 256, when it has one. When it has none,
it adopts the number of the first entry that it takes. Between sectors it
keeps its number and counts as past every position of the sector that it
left.

At acceptance the reader compares the word's sector number, and then its
position, with the head entry of the bit buffer, and does exactly one of
these. Earlier means that the reader's number minus the entry's number,
modulo 256, is 1 to 127.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Reader
     - Head entry
     - Action
   * - has a number, in a sector
     - same number and position
     - the bits are taken
   * - has a number
     - earlier number, or same number and earlier position
     - dropped, counted in ``DROPPED_BITS``
   * - has no number, in a sector
     - same position
     - the bits are taken and the entry's number adopted
   * - has no number, in a sector
     - earlier position
     - dropped, counted in ``DROPPED_BITS``
   * - has no number, between sectors
     - position other than 0
     - dropped, counted in ``DROPPED_BITS``
   * - any
     - any other entry, or the buffer is empty
     - nothing, the entry waits

A word in a sector whose bits are not taken in its cycle is skipped and
counted in ``SKIPPED_WORDS``. Words read between sectors are not counted. The
reader handles one head entry per cycle, so a run of stale entries in a
sector costs one word each.

A sector with an odd number of words leaves one entry past its end, from
vb_data[7:4] of its last bits transfer, whatever that holds. The entry is
dropped and counted in ``DROPPED_BITS`` once the reader has left the sector.

Update conditions
~~~~~~~~~~~~~~~~~

The reader keeps a window of the last seven words read, with a valid flag per
word. A word is valid when its smp_valid bit was set and its parity matches.
A position (the last sample of a word) updates the equalizer, target and
response taps when all of these hold:

* ``CONTROL`` bit 0 is set.
* The word and the previous word belong to the same sector and both had their
  bits taken.
* All seven window words are valid.

It also updates the predictor when ``CONTROL`` bit 1 is set and the three
previous positions (words w-1, w-2 and w-3) updated the taps in the three
previous cycles.

For example, in a sector of N words whose bits all arrive in time, where the
six words before the sector are valid too, positions 1 to N-1 update the taps
(N-1 updates) and positions 4 to N-1 update the predictor (N-4 updates). If
the words before the sector were stored with smp_valid low, the taps update
from position 6 (N-6 updates) and the predictor from position 9 (N-9
updates). ``UPDATES`` and ``PREDICTOR_UPDATES`` count these events.

Predictor coefficients and read answers
---------------------------------------

The pc port follows the usual valid/ready rule. The detector takes pc_data and
pc_ctx on a clk_dec edge at which pc_valid and pc_ready are both high.
pc_valid, pc_data and pc_ctx hold until taken, except at a reset (see
`Resets`_).

**To be settled (Q16).** The values of pc_data and pc_ctx while pc_valid is
low are not fixed.

Every pc word carries a header in its top byte:

.. list-table:: pc word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 63:62
     - kind, 0 for a coefficient beat and 1 for a register read answer
   * - 61:58
     - zero
   * - 57:56
     - beat number, 0 for a read answer
   * - 55:0
     - payload

Coefficient beats
~~~~~~~~~~~~~~~~~

The context of position n is the six validated bits n-5 to n, bit n-5 in
context bit 0. Each of the 64 contexts holds 224 bits of state.

.. list-table:: Context state
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Bits
     - Content
   * - 0 to 2
     - 47:0
     - pAA[1..3], head A from its own noise at lags 4, 8 and 12
   * - 3 to 5
     - 95:48
     - pAB[1..3], head A from head B's noise
   * - 6 to 8
     - 143:96
     - pBB[1..3], head B from its own noise
   * - 9 to 11
     - 191:144
     - pBA[1..3], head B from head A's noise
   * - 12
     - 207:192
     - PA, head A noise power (unsigned)
   * - 13
     - 223:208
     - PB, head B noise power (unsigned)

The taps are 16-bit two's complement. A captured context leaves as four beats
in order 0 to 3. Beat b carries state bits 56b+55 to 56b in pc_data[55:0], and
pc_ctx holds the context number in every beat.

A position writes its context back only when it updates the predictor, and
the context then becomes dirty. When export is enabled
(``CONTROL`` bit 2) and the 224-bit export register is free, a write-back is
captured into it and the context becomes clean. When the pipeline holds no
position and the export register is free, the dirty context with the lowest
number is read, captured and made clean. ``EXPORTS`` counts captures.

With pc_ready held high and the pipeline busy, the export register is free
again at most 6 clk_smp cycles after a capture, so a context goes out at the
first of its write-backs that finds the register free. Once the pipeline is
idle, every dirty context leaves within 64 x 8 clk_smp cycles. A beat that
you receive therefore equals the context's state at one of its write-backs,
and after an idle flush the last beats of each context equal its final state.

**To be settled (Q9).** Whether the 64 writes of the sweep after a clk_smp
reset make contexts dirty, and so are exported and counted in ``EXPORTS``, is
not fixed.

Read answers
~~~~~~~~~~~~

A read answer has kind 1 and beat number 0, the register address in bits
23:16 and the value in bits 15:0. pc_ctx is zero.

**To be settled (Q13).** The content of bits 55:24 of a read answer, and the
cycle whose register value it carries, are not fixed.

Transmit queue
~~~~~~~~~~~~~~

Beats and read answers share a transmit queue of 8 entries. Exports use at
most 7, so a read answer always has room and never waits behind exports that
wait for pc_ready. Beats and answers leave in the order in which they entered
the queue.

**To be settled (Q14).** Whether a read answer can enter between two beats of
one context, which enters first when a beat and an answer are ready in the
same cycle, and what happens to a second answer while the queue holds 7 beats
and an answer, are not fixed.

Configuration packets
---------------------

A packet is a header (vb_type 2) and its bytes (vb_type 3):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Packet
   * - 0x01
     - write: header, register address, value bits 7:0, value bits 15:8
   * - 0x02
     - read: header, register address, and the answer goes out on pc
   * - other
     - ignored, together with its bytes

A register changes only when the last byte of its write packet has arrived. A
header that arrives before a packet is complete drops that packet and starts
a new one. Bytes with no packet open are dropped, and so are bytes after the
last one of a packet. After a reset of either domain the decoder drops bytes
until it sees a header. Writes to read-only or unlisted addresses are ignored,
and reads of unlisted addresses answer 0.

A write takes effect in the clk_smp cycle after its last byte leaves the
receive queue, in order with the bits around it in the queue. Because bits
are buffered ahead of the reader, that cycle is not tied to the words being
read. Write configuration while the reader is idle when you need a result that
you can predict to the cycle.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 18 11 13 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - 0x7A00 + TAPS
     - 0x7A0A for ``TAPS`` = 10
   * - 0x01
     - CONTROL
     - read/write
     - 0x0007
     - bit 0 adapt taps, bit 1 adapt predictor, bit 2 export
   * - 0x02
     - OFFSET
     - read/write
     - 401
     - bits 9:0 read distance in words, bit 0 held at 1
   * - 0x03
     - ALIGN
     - read/write
     - 0
     - bits 3:0 head B delay in samples
   * - 0x04
     - STEP
     - read/write
     - 0x888A
     - MU_EQ 3:0, MU_T 7:4, MU_R 11:8, MU_P 15:12
   * - 0x05
     - STEP2
     - read/write
     - 0x0016
     - MU_W 3:0, MAIN_TAP 6:4 (0 to 4)
   * - 0x06
     - INIT_POWER
     - read/write
     - 0x0100
     - noise power written by the sweep
   * - 0x08
     - UPDATES
     - read
     - 0
     - tap updates
   * - 0x09
     - DROPPED_BITS
     - read
     - 0
     - bit-buffer entries dropped
   * - 0x0A
     - SKIPPED_WORDS
     - read
     - 0
     - words in a sector whose bits were not taken
   * - 0x0B
     - PARITY_ERRORS
     - read
     - 0
     - words read with a parity mismatch
   * - 0x0C
     - EXPORTS
     - read
     - 0
     - contexts captured for export
   * - 0x0D
     - PREDICTOR_UPDATES
     - read
     - 0
     - predictor updates

The counters are 16 bits wide and wrap. Every register takes its reset value
at a clk_smp reset. ``OFFSET`` bit 0 reads as 1, so the distance is odd, 1 to
1,023. ``ALIGN``, ``STEP`` and ``STEP2`` read back the written value, whether
it is still pending or not.

**To be settled (Q12).** What unlisted bits of the writable registers read
back, and what a ``MAIN_TAP`` of 5 to 7 does, are not fixed.

**To be settled (Q10).** ``INIT_POWER`` returns to 0x0100 at every clk_smp
reset, and the sweep runs only after one, so as the rules stand a written
value is never used. How a written value reaches the sweep is not fixed.

Writes take effect as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Effect of a write
   * - CONTROL
     - at once
   * - OFFSET
     - at once, see `Offset write`_
   * - ALIGN, STEP, STEP2
     - held pending and applied from the next sector start that the reader
       finds, and a second write before it replaces the first
   * - INIT_POWER
     - used by the sweep

Every position carries the ``ALIGN`` and step values that it started with
through the pipeline.

**To be settled (Q5).** Whether a ``CONTROL`` write applies to positions
already past acceptance or only to those accepted after it is not fixed.

Offset write
~~~~~~~~~~~~

A write of ``OFFSET`` applies at once. The reader moves to the new distance,
drops its sector and its sector number and marks the window invalid. It
resumes at the next sector start found between two words read in consecutive
cycles. Until then the reader is between sectors with no number, so head
entries at positions other than 0 are dropped and counted. In the next sector
it adopts the number of the first entry that it takes. With the window
invalid, the first six words after the write make no update.

Resets
------

Each domain has its own asynchronous, active-low reset. Both are synchronized
inside the block, and the registers behind them reset synchronously. Both
clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - rst_smp_n
     - vb_ready and pc_valid fall on a clk_dec edge, and both link queues are
       emptied. Then every clk_smp register takes its reset value, which
       includes the taps, the configuration registers, the counters and the
       eqw word number. No sample is stored while the domain is in reset.
       After release the sweep writes all 64 contexts with zero taps and both
       noise powers at ``INIT_POWER``, and the reader starts once the sweep is
       done and ``OFFSET`` words have been stored.
   * - rst_dec_n
     - vb_ready and pc_valid fall on clk_dec edges. Both link queues are
       emptied, the bit buffer is cleared, a partly received packet is
       dropped, and a context export in progress is abandoned and its context
       marked dirty again. Taps, predictor contents and configuration
       registers keep their values.

After a reset of either domain the reader has no sector number and is
between sectors until it sees the next sector start, so no word is adapted
before it.

**To be settled (Q1).** Whether the reader starts after exactly ``OFFSET``
or after more than ``OFFSET`` stored words, and which clk_smp cycle after
release stores the first word, are not fixed.

**To be settled (Q4).** Whether the counters keep their values at a clk_dec
reset, and whether positions accepted before a clk_dec reset complete their
updates, is not fixed.

Reset length and the east handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be asserted for at least 32 cycles of its own clock, whether
alone or together with the other. The length covers a handshake between the
domains. Each domain stops its end of the link queues, the other domain sees
this through its synchronizer and closes the east ports, and each side clears
its queue pointers only once it sees the other side stopped. For rst_smp_n
the clk_smp registers are reset only after clk_dec has closed the east ports,
so no transfer is taken for logic that is in reset. The handshake takes at
most 5 clk_smp and 5 clk_dec cycles.

vb_ready and pc_valid are driven by clk_dec flip-flops, so they change only
on clk_dec edges, also when a reset is applied. They stay low while either
reset is asserted. After both resets are released vb_ready rises within 8
clk_dec cycles when the queue has room, and pc_valid rises when the transmit
queue holds a word.

A reset is the one case in which pc_valid falls before its word is taken. The
word is lost with the queue. Bits taken before the ports close are lost with
the queue or the bit buffer. A write packet takes effect whole or not at all,
and a read whose answer had not been taken may be lost.

**To be settled (Q3).** The number of clk_dec edges after rst_dec_n or
rst_smp_n falls at which a vb or pc handshake can still complete, and the
number of clk_smp cycles after rst_smp_n falls in which samples are still
stored and eqw_valid can still pulse, are not fixed.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - test_mode
     - scan_en
     - Domain clocks
   * - func
     - 0
     - 0
     - clk_smp and clk_dec, free running
   * - shift
     - 1
     - 1
     - scan_clk in both domains
   * - capture
     - 1
     - 0
     - the programmed number of pulses of each fast clock

Only these three combinations are defined. test_mode, scan_en and the pulse
counts are static within a mode. scan_out is low unless scan_en is high.

Capture pulses
~~~~~~~~~~~~~~

Each fast domain has a clock controller whose own flip-flops run on the
ungated fast clock, so clk_smp and clk_dec must run through a capture. A
capture goes as follows:

1. While shifting, set test_smp_pulses and test_dec_pulses to 0, 1 or 2. The
   value 3 is reserved and gives no pulse.
2. Stop scan_clk low and lower scan_en.
3. Each controller samples scan_en through a two-stage synchronizer. Five fast
   cycles after the synchronizer shows scan_en low, the controller passes
   exactly its programmed number of fast-clock pulses to its domain. The gate
   then stays closed until scan_en has been high again.
4. Raise scan_en no earlier than 12 fast cycles after its fall, with scan_clk
   still low. Both controllers share scan_en, so wait 12 clk_dec cycles
   (15 ns), which also covers clk_smp.
5. Shift the result out with scan_clk.

**To be settled (Q17).** Whether both domains may be given pulses in the same
capture, and the required state of rst_smp_n and rst_dec_n in shift and
capture, are not fixed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - History read and write in one cycle
     - The writer and the reader access the history in every cycle. Their
       addresses differ by the odd ``OFFSET``, so they fall in opposite banks
       and no SRAM ever gets a read and a write in one cycle. Neither waits.
   * - Predictor read and write-back of one context
     - No update is lost. Every position's accumulate uses the state with the
       updates of all earlier positions, as if every write-back had completed
       before its read. Its prediction (stage 8) uses the state with the
       updates of all positions of the context taken at least 6 cycles
       earlier. The block never uses the regfile's result for a read and a
       write of one address in one cycle.
   * - Export capture from a write-back and an idle read for export
     - The idle read is made only while the pipeline holds no position, so it
       never meets a write-back or a position's read.
   * - Export beats and a read answer
     - One queue entry is kept for answers, so an answer never waits behind
       beats. Both leave in their order of entry (see `Transmit queue`_).
   * - Configuration write during adaptation
     - ``CONTROL`` and ``OFFSET`` apply at once. ``ALIGN``, ``STEP`` and
       ``STEP2`` apply from the next sector start that the reader finds.
   * - Configuration write and bits on the link
     - They keep their order in the receive queue. A packet behind bits
       waits while the bit buffer is full.
   * - Reset during a packet
     - The partly received packet is dropped and changes no register. Bytes
       after release are dropped until a header.
   * - Late bits at a sector boundary
     - The words whose bits are late are skipped and counted. Between sectors
       the reader counts as past every position of the sector that it left,
       so the late entries are dropped and counted, one per cycle. Entries
       still at the head when the next sector starts have an earlier number
       and are dropped in the same way, each costing one word of the new
       sector, which is skipped.
   * - Early bits at a sector boundary
     - The next sector's entries wait behind the current sector's in the bit
       buffer. Their number is later, so they wait at the head until the
       reader finds the next sector start and takes that number.
   * - Offset write mid-sector
     - The rest of the sector is not adapted. The reader resumes at the next
       sector start, as in `Offset write`_.

Predictor forwarding
~~~~~~~~~~~~~~~~~~~~

The state is read at stage 5 and a copy is registered at stage 7. Every
write-back from the edge at which the regfile samples the read address onward
reaches that copy. The two write-backs that land at the read edge and in the
next cycle are held in a two-entry history, and the copy is loaded from the
newest matching entry ahead of the regfile data. In stages 7 to 11 a stage
whose context equals the write-back's takes the write-back value. In stage 12
the accumulate takes the write-back of the position one cycle ahead when its
context matches. The new state is registered at the end of stage 12 and
written to the regfile at the end of stage 13.

**To be settled (Q11).** Which value of PA (and PB) the noise-power term
(sqA - PA) >>> MU_W uses, when a position of the same context is one to five
cycles ahead, is not fixed.
