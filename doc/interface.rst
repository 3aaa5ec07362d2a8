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
predictor). Figures that depend on ``TAPS`` are given for ``TAPS`` = 8, the value built.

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
smp_gate set. Word positions count from 0 at the first word of the run. They
are 12 bits wide and wrap after 4,095, so a sector must not be longer than
4,096 words. Two sectors must be separated by at least one word with smp_gate
clear, because only a rising gate starts a sector. The gate decides sectors
whatever smp_valid and parity say.

smp_data, smp_valid and smp_gate are registered at the pins, so the word on
the pins in clk_smp cycle p is stored in cycle p + 1. The reader presents the
word's history address ``OFFSET`` cycles after it was stored (stage 0), and
two cycles later the word meets its bits (acceptance). A word on the pins in
cycle p is therefore accepted in cycle p + ``OFFSET`` + 3, and if its
position updates the taps, the eqw write is in cycle p + ``OFFSET`` + 14.
Bits that have not reached the block by acceptance are too late, and the
word is skipped.

Equalizer coefficient writes
----------------------------

The block exports the coefficient list fA[0..TAPS-1], fB[0..TAPS-1], g[0..4]
in that order, 2 x TAPS + 5 entries of 16 bits (two's complement). Word k of
the list holds entries 4k to 4k+3, entry 4k+i in bits 16i+15 to 16i, with
zeros past the end. There are ceil((2 x TAPS + 5) / 4) words, which is 6 for
``TAPS`` = 8 or 9, 7 for 10 or 11 and 8 for 12.

.. list-table:: eqw words for TAPS = 8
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
     - fB[0]
     - fB[1]
     - fB[2]
     - fB[3]
   * - 3
     - fB[4]
     - fB[5]
     - fB[6]
     - fB[7]
   * - 4
     - g[0]
     - g[1]
     - g[2]
     - g[3]
   * - 5
     - g[4]
     - 0
     - 0
     - 0

Every tap update writes one word. eqw_valid is high for one clk_smp cycle,
eqw_addr is the word number and eqw_data holds that word as the taps stand
after the update. The word number is 0 after a clk_smp reset and advances by
one for each update, wrapping after the last word, so in sustained operation
you see one write per cycle with eqw_addr running 0 to 5 and again. The port
has no handshake. While eqw_valid is low, eqw_addr and eqw_data hold the
last write. Both are zero after a clk_smp reset.

Stages count clk_smp cycles from the cycle in which the reader presents a
word's history address (stage 0). Acceptance is at stage 2. An updating
position changes the taps at the end of stage 11, 9 cycles after acceptance
and 10 after the earliest bit that it uses (its context holds two bits of the
previous word). The eqw port registers are loaded from the taps at the end of
stage 12, so eqw_valid is high while the position would be in stage 13. A bit
crosses the link in at most 6 clk_smp cycles when the reader is waiting for
it, so a bit that arrives just in time changes the equalizer taps within 17
clk_smp cycles of its vb handshake, and the eqw write follows one cycle later.

Validated bits and configuration bytes
--------------------------------------

The vb port follows the usual valid/ready rule. The block takes vb_data and
vb_type on a clk_dec edge at which vb_valid and vb_ready are both high. Once
vb_valid is high, vb_valid, vb_type and vb_data must hold until taken.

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
number, then bits transfers in word order. Send a sector start only for a run
of words that smp_gate marks on the pins. The first bits transfer after a
sector start holds word positions 0 and 1, the next 2 and 3, and so on. The
reader takes the next number at each sector start (see `Pairing bits with
words`_), so consecutive sectors must carry consecutive numbers, modulo 256.

The receiver splits each bits transfer into two bit-buffer entries, each
holding one word's four bits with its sector number and 12-bit word position.
The bit buffer holds 32 entries. A bits transfer enters it only when two
entries are free, and every later transfer waits behind it in order, so the
receive queue (8 entries) fills and vb_ready falls. Do not rely on that
depth. Configuration bytes share the queue, so a packet behind bits waits
while the bit buffer is full.

After a reset of either domain, bits transfers that arrive before the first
sector-start transfer are dropped without being counted. Entries cleared by a
reset are not counted as dropped either.

Pairing bits with words
-----------------------

The reader finds a sector start at a word with smp_gate set whose
predecessor, read in the previous cycle from the previous address, had it
clear. The first word read after the reader starts, or after an ``OFFSET``
write, therefore cannot be a sector start. The reader is in a sector from a
start that it has seen until a word with smp_gate clear. After a clk_smp reset
or an ``OFFSET`` write, gated words that it reads before the next start belong
to no sector. Outside a sector, at words with smp_gate clear, the reader is
between sectors.

The reader holds the current sector number, or none. A reset of either domain
or an ``OFFSET`` write clears it. At a sector start the reader takes the last
number plus 1, modulo 256, when it has one. When it has none, it adopts the
number of the head entry if that entry is at position 0, and takes its bits.
Otherwise the sector is not adapted. Between sectors the reader keeps its
number and counts as past every position of the sector that it left.

At acceptance the reader compares the word's sector number and position with
the two oldest entries of the bit buffer. When the table below drops the
oldest, the second is handled by the same table in the same cycle, so up to
two entries leave per cycle. Otherwise the oldest alone is handled. Earlier
means that the reader's number minus the entry's number, modulo 256, is 1 to
127.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Reader
     - Entry
     - Action
   * - has a number, in a sector
     - same number and position
     - the bits are taken
   * - has a number
     - earlier number, or same number and earlier position
     - dropped, counted in ``DROPPED_BITS``
   * - has a number
     - any other entry, or the buffer is empty
     - nothing, the entry waits
   * - has no number, at a sector start
     - position 0
     - the bits are taken and the entry's number adopted
   * - has no number, between sectors, or in a sector that it entered with a
       number that a clk_dec reset then cleared
     - position 0
     - nothing, the entry waits
   * - has no number, any other case
     - any
     - dropped, counted in ``DROPPED_BITS``

Without a number, the reader therefore starts to adapt only at a sector start
that it finds with a position-0 entry at the head. While it reads gated words
that belong to no sector, every entry is dropped, so the bits of a sector
whose start it never saw (after a reset or an ``OFFSET`` write) are not paired
with the next sector. After a clk_dec reset the receiver drops bits up to the
next sector-start transfer, so an entry that waits in a sector under way
belongs to a later sector.

These are the rules of releases 1.0 to 1.6, and they fail when your
detector's bits run more than one sector gap ahead of the reader, as they do
with ``OFFSET`` set for its latency. After an ``OFFSET`` write or a clk_dec
reset, no later sector is adapted until both resets are asserted. After a
clk_smp reset, every later sector can be adapted with the bits of the sector
before it, and no counter shows it. Releases 1.7 and 1.8 mend this, as the
next section gives.

A word in a sector whose bits are not taken in its cycle is skipped and
counted in ``SKIPPED_WORDS``, also in a sector that is not adapted. Words
read before the first start after a clk_smp reset or an ``OFFSET`` write are
in no sector and are not counted. Because stale entries leave two per cycle,
the reader catches up by one entry per cycle after late bits, as fast as the
link delivers them.

A sector with an odd number of words leaves one entry past its end, from
vb_data[7:4] of its last bits transfer, whatever that holds. The entry is
dropped and counted in ``DROPPED_BITS`` once the reader has left the sector.

Sector numbering in releases 1.7 and 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.7 on, the block counts the sector starts at the west port,
also while the clk_smp domain is in reset, and stores the count's low 6 bits
with every word. The receiver learns once the difference between your
detector's sector numbers and that count, and gives every entry its sector's
count in place of the number. The reader compares the entry's count with the
word's, by the rows for a reader that has a number in the table above, so it
never has to find a number again. Outside a sector, the entries of the
word's own sector are dropped. The count and the difference are kept through
a reset of either domain alone and through ``OFFSET`` writes, and only both
resets asserted together clear them. Release 1.8 differs from release 1.7
only in how the receiver places each sector-start transfer against the
count. The last column of the table and the end of this section give what
that changes.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Event
     - What release 1.8 does
     - Where release 1.7 differs
   * - ``OFFSET`` write mid-sector
     - The next sector start that the reader finds at the new distance is
       adapted. With the same or a smaller ``OFFSET`` the rest of the cut
       sector is not adapted. With a larger one the reader can find the cut
       sector's start again and adapt it from the first position whose bits
       are still in the bit buffer.
     - None
   * - rst_dec_n alone
     - A sector whose sector-start transfer the reset cleared from the queue
       or the bit buffer is not adapted, and neither is a sector whose bits
       arrive after its words were read. The first sector whose bits reach
       the block in time after the backlog is adapted with its own bits, and
       so is every later sector.
     - The same while fewer than 64 sectors start during the reset. With 64
       or more, the receiver learns the difference again from a transfer
       that the reset held back, and later sectors are adapted with another
       sector's bits until both resets.
   * - rst_smp_n alone
     - The sectors that started before the reset ended are not adapted, and
       the receiver drops their transfers as they arrive, without counting
       them. The first sector whose bits reach the block in time after the
       backlog is adapted with its own bits, and so is every later sector.
     - As for rst_dec_n alone.
   * - either reset alone, with 65,536 sectors or more
     - The two rows above hold while fewer than 65,536 sectors begin at the
       west port from the sector of the last sector-start transfer that left
       the receive queue before the reset (or from the release of both
       resets, if none has left since) until the first one leaves the queue
       after the reset. After more, the receiver drops every sector-start
       transfer with its bits, and no sector is adapted until both resets.
     - As for rst_dec_n alone.
   * - both resets together
     - The difference is learned again from the first sector-start transfer,
       which must belong to the first sector that starts after the release.
       A reset of either domain alone before that transfer has left the
       receive queue changes nothing of this, because the receiver counts
       the transfers that the reset clears.
     - A reset of either domain alone before the first transfer has left the
       receive queue moves the boundary to the end of that reset, so the
       transfer must then belong to the first sector that starts after it.

Each of these holds for every detector latency up to ``OFFSET``, as long as
each transfer reaches the block by the acceptance of its word and your
detector holds its transfers while vb_ready is low. After late bits the
reader catches up one entry a cycle and pairs again from the word at which
it catches up. Your system must keep to these rules:

* Number every sector consecutively, modulo 256, through a reset of either
  domain alone, also a sector that starts and ends while rst_smp_n is
  asserted. Keep smp_gate marking the sectors while rst_smp_n alone is
  asserted.
* Let fewer than 64 sectors start in any ``OFFSET`` + 3 consecutive clk_smp
  cycles, so that 6 stored bits identify a word's sector. Otherwise words
  take the count of a later sector and are skipped.
* At power-up, and whenever your detector restarts its numbering, assert
  both resets together for at least the minimum reset length. Keep smp_gate
  low for at least 16 clk_smp cycles after the later release, and send a
  sector start for every sector that starts after that and none for an
  earlier one.
* In release 1.8, either keep the two resets apart or let them overlap for
  at least the minimum reset length. The block takes an overlap as both
  resets, so your detector must then restart its numbering, drop every
  transfer that it holds and keep to the rule above for both resets.
* In release 1.8, after both resets are released, keep each reset released
  through at least 3 rising edges of its own clock before you assert it
  again alone. A shorter release may not be seen, and the block then takes
  the reset that follows for part of both resets.

The receiver places each sector-start transfer by the difference between its
number and the number of the last transfer that left the receive queue, and
it counts the sectors that begin at the west port in between. It therefore
knows how far below the present count a transfer's sector lies, however long
a reset held the link.

* A transfer placed 64 or more sectors below the present count is dropped
  with its bits, without counting them, since its sector can no longer be
  adapted. A transfer that a reset held back lands there, and the receiver
  keeps the difference, so the next transfer is placed after it.
* A transfer whose number breaks the rules above is taken as the sector
  after the last one when it lands more than 64 sectors above the present
  count, or when its number repeats or falls back from the last one and it
  lands 64 or more sectors below. The difference follows its number from
  then on. If your detector numbers consecutively from there, that sector
  and the later ones are adapted with their own bits.
* A transfer whose number breaks the rules by less is placed by its number.
  Up to 64 sectors above the present count it is kept, and its entries wait
  at the head of the bit buffer, holding the link, until the reader reaches
  that sector. In an earlier sector, up to 63 below the present count, or in
  the last transfer's sector for a repeated number, its bits are dropped as
  late. Until both resets, later sectors are then adapted with another
  sector's bits.

In release 1.7, a sector-start transfer whose count comes out 64 or more
sectors below the present count, or 65 or more above it, makes the receiver
drop it with its bits, without counting them, forget the difference and
learn it again from the next transfer, as after both resets. That is right
only when the next transfer belongs to the first sector that starts after
the dropped one arrived. A reset of either domain alone during which 64 or
more sectors start sends such a transfer from its backlog.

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
previous cycles. Each position samples ``CONTROL`` at acceptance, so a
position in flight finishes with the enables that it started with.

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
`Resets`_). While pc_valid is low, pc_data and pc_ctx hold the last word
taken. They are zero after a clk_dec reset and after a clk_smp reset that
withdraws a word not taken. Any other clk_smp reset leaves the last word
taken.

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
captured into it and the context becomes clean. When export is enabled, the
pipeline holds no position and the export register is free, the dirty context
with the lowest number is read, captured and made clean. ``EXPORTS`` counts
captures.

With pc_ready held high and the pipeline busy, the export register is free
again at most 6 clk_smp cycles after a capture, so a context goes out at the
first of its write-backs that finds the register free. Once the pipeline is
idle, every dirty context leaves within 64 x 8 clk_smp cycles. A beat that
you receive therefore equals the context's state at one of its write-backs,
and after an idle flush the last beats of each context equal its final state.

The sweep after a clk_smp reset is not a write-back. It leaves every context
clean, so nothing is exported until the first predictor update.

Read answers
~~~~~~~~~~~~

A read answer has kind 1 and beat number 0, the register address in bits
23:16 and the value in bits 15:0. Bits 55:24 and pc_ctx are zero. The value
is the register as it stands in the clk_smp cycle after the address byte
leaves the receive queue.

Transmit queue
~~~~~~~~~~~~~~

Beats and read answers share a transmit queue of 8 entries. Beats enter while
fewer than 7 entries are in use, and answers while fewer than 8. An answer
therefore never waits behind beats, and it waits only while all 8 entries are
in use. The link stops until it enters, and the receive queue then fills and
vb_ready falls.

An answer may enter between two beats of one context, and when a beat and an
answer are ready in the same cycle the answer enters first. Beats and answers
leave in the order in which they entered the queue.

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
     - ignored, together with its bytes up to the next header

A register changes only when the last byte of its write packet has arrived.
Bits and sector-start transfers may come between the bytes of a packet and
leave it open. A header that arrives before a packet is complete drops that
packet and starts a new one. Bytes with no packet open are dropped, and so
are bytes after the last one of a packet. After a reset of either domain the
decoder drops bytes until it sees a header. Writes to read-only or unlisted
addresses are ignored, and reads of unlisted addresses answer 0.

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
     - 0x7A08 for ``TAPS`` = 8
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
   * - 0x08
     - UPDATES
     - read, write clears
     - 0
     - tap updates
   * - 0x09
     - DROPPED_BITS
     - read, write clears
     - 0
     - bit-buffer entries dropped
   * - 0x0A
     - SKIPPED_WORDS
     - read, write clears
     - 0
     - words in a sector whose bits were not taken
   * - 0x0B
     - PARITY_ERRORS
     - read, write clears
     - 0
     - words read with a parity mismatch
   * - 0x0C
     - EXPORTS
     - read, write clears
     - 0
     - contexts captured for export
   * - 0x0D
     - PREDICTOR_UPDATES
     - read, write clears
     - 0
     - predictor updates
   * - 0x0E
     - REVISION
     - read
     - 0x0001
     - release of the register map, 0x0001 for release 1.1
   * - 0x11
     - PARITY_INJECT
     - read/write
     - 0
     - from release 1.6 on: bit 0 stores sample A0 with wrong parity

The counters are 16 bits wide and stop at 0xFFFF. ``DROPPED_BITS`` counts
two when both entries of a cycle are dropped, so from 0xFFFE it also stops at
0xFFFF. A write packet to a counter's address clears that counter, and its
value bytes are ignored. The clear acts in the cycle in which the last byte
leaves the receive queue, one cycle before other writes take effect, so a
counter read after the write completes shows only events counted from that
cycle on.

A clear and an event can meet in one clk_smp cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - In the cycle the last byte leaves the queue
     - Counter value in the next cycle
   * - no event
     - 0
   * - one event
     - 1
   * - two dropped entries (``DROPPED_BITS``)
     - 2
   * - no clear, counter at 0xFFFF, any event
     - 0xFFFF
   * - no clear, ``DROPPED_BITS`` at 0xFFFE, two dropped entries
     - 0xFFFF

No event is lost to a clear. A clear as the first packet after a reset leaves
the counter at that cycle's count, as at any other time.

Release 1.0 answers 0 at address 0x0E, ignores writes to the counters, and
its counters wrap from 0xFFFF to 0. ``REVISION`` reads 0x0002 in releases
1.4 and 1.5, 0x0003 in release 1.6, 0x0004 in release 1.7 and 0x0005 in
release 1.8. Address 0x11 is unlisted before release 1.6, and `Parity error
injection`_ describes it. Releases 1.7 and 1.8 pair bits with words as
`Sector numbering in releases 1.7 and 1.8`_ gives. Nothing else in the
register map or at the ports differs between the releases. Every register
takes its reset value at a clk_smp reset. ``OFFSET`` bit 0 reads as 1, so
the distance is odd, 1 to 1,023. ``ALIGN``, ``STEP`` and ``STEP2`` read back
the written value, whether it is still pending or not. Bits outside the
listed fields are ignored on write and read as 0. A ``MAIN_TAP`` of 5 to 7
holds no target tap, so all five adapt.

Writes take effect as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Effect of a write
   * - CONTROL
     - at once, for positions accepted from then on
   * - OFFSET
     - at once, see `Offset write`_
   * - ALIGN, STEP, STEP2
     - held pending and applied from the start word of the next sector that
       the reader finds, adapted or not, also a start found in the cycle in
       which the write takes effect. A second write before it replaces the
       first.

Every position carries the ``CONTROL``, ``ALIGN`` and step values that it
started with through the pipeline.

Offset write
~~~~~~~~~~~~

A write of ``OFFSET`` applies at once, also when it writes the current value.
The reader moves to the new distance, drops its sector and, in releases 1.0
to 1.6, its sector number, and marks the window invalid. Words already read at the old distance reach
stage 2 as invalid words outside any sector. The reader resumes at the next
sector start found between two words read in consecutive cycles. In
releases 1.0 to 1.6 it has no number until then, a position-0 entry waits at
the head while the reader reads words with smp_gate clear, and every other
entry is dropped and counted. From release 1.7 on it keeps the numbering,
so the entries of the cut sector are dropped and those of later sectors
wait. With the window invalid, the first six words read at the new distance
make no update.

Parity error injection
~~~~~~~~~~~~~~~~~~~~~~

From release 1.6 on. While ``PARITY_INJECT`` bit 0 is set, every word written
into the history has the parity bit of sample A0 inverted. The bit is set
and cleared by configuration writes, which take effect like any other, and
a clk_smp reset clears it. A clk_dec reset alone leaves it set.

Each affected word is read ``OFFSET`` cycles after it was written. The reader
counts it in ``PARITY_ERRORS`` and treats it as invalid, so it makes no update
and blocks the updates of every position whose window holds it. Sectors,
pairing, ``SKIPPED_WORDS`` and ``DROPPED_BITS`` go on as usual, because the
gate bit decides sectors whatever the parity says.

The words written from the cycle in which the setting write takes effect up
to the cycle before the clearing write takes effect are affected. At the
pins, the configuration queue's crossing makes each end uncertain by one
word. With ``OFFSET`` unchanged, every affected word is read exactly once,
so firmware can test the parity check and its counter as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - Write ``PARITY_ERRORS`` to clear it.
   * - 2
     - Write 1 to ``PARITY_INJECT``, wait N clk_smp cycles, and write 0.
   * - 3
     - Wait at least ``OFFSET`` + 8 clk_smp cycles.
   * - 4
     - Read ``PARITY_ERRORS``. It must read the number of clk_smp cycles
       between the two writes taking effect, N plus or minus 1 when the two
       writes reach the block N cycles apart, and never more than 0xFFFF.
   * - 5
     - Read ``PARITY_INJECT``, which must read 0, and clear ``PARITY_ERRORS``.

Run the sequence outside a sector that must adapt, because each affected word
stops the updates around it.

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
     - vb_ready and pc_valid fall on a clk_dec edge before any clk_smp
       register is reset, and both link queues are emptied. Then every
       clk_smp register takes its reset value, those of the adapt branch on
       the next edge it receives. These include the taps, the configuration
       registers, the counters and the eqw port. From release 1.7 on, the
       sector count and the numbering are kept. No sample is
       stored while the domain is in reset. After release the sweep writes all
       64 contexts with zero taps and both noise powers at 0x0100, and the
       reader starts as given below.
   * - rst_dec_n
     - vb_ready and pc_valid fall on clk_dec edges. Both link queues are
       emptied, the bit buffer is cleared, a partly received packet is
       dropped, a context export in progress is abandoned, and its context
       and every context with beats in the emptied transmit queue are marked
       dirty again. Taps, predictor contents, configuration registers
       and counters keep their values, and positions already accepted
       complete their updates. The reader keeps its place in or out of a
       sector and, in releases 1.0 to 1.6, loses only its sector number.

In releases 1.0 to 1.6, after a reset of either domain the reader has no
sector number, so words and bits are dropped until it finds a sector start
with a position-0 entry at the head (see `Pairing bits with words`_). From
release 1.7 on, the numbering is kept (see `Sector numbering in releases 1.7
and 1.8`_).

After a clk_smp reset, words are counted from 0, the first word stored. Word
0 is the word on the pins two or three clk_smp cycles after rst_smp_n rises,
depending on the synchronizer. In releases 1.0 to 1.6, keep smp_gate low for
at least 8 cycles after the release. From release 1.7 on, keep smp_gate
marking the sectors through the release of rst_smp_n alone, because holding
it low inside a sector adds a sector to the count. A sector that starts in
the first 8 cycles after the release may not be adapted. After both resets,
the rules in `Sector numbering in releases 1.7 and 1.8`_ apply. In the cycle
that stores word i, the reader presents the address of word i - ``OFFSET``
once i is at least ``OFFSET`` and at least 64 (the length of the sweep). At
the reset value of ``OFFSET``, the reader presents word 0 in the cycle that
stores word 401.

Reset length and the east handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be asserted for at least 32 cycles of its own clock (30.1 ns
for rst_smp_n, 40 ns for rst_dec_n), whether alone or together with the
other. The length covers a handshake between the domains. Each domain stops
its end of the link queues, the other domain sees this through its
synchronizer and closes the east ports, and each side clears its queue
pointers only once it sees the other side stopped. For rst_smp_n the clk_smp
registers are reset only after clk_dec has closed the east ports, so no
transfer is taken for logic that is in reset. In every release the pointers
of both ends are clear within 11.3 ns of the reset's fall, or within 16.3 ns
when either reset was released less than 10 ns before the fall.

The ports keep working for a short time after a reset falls:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - vb and pc handshakes can complete
     - Samples are stored and eqw writes occur
   * - rst_dec_n
     - on the next 3 clk_dec edges
     - throughout
   * - rst_smp_n
     - for up to 3 clk_smp cycles plus 3 clk_dec edges
     - until clk_smp edge M after the fall, on which the clk_smp registers are
       reset. Samples presented before edge M are stored. eqw writes can
       occur until edge M. eqw_valid is low from edge M, and eqw_addr and
       eqw_data are zero from edge M + 1 at the latest, because their
       registers are on the gated adapt branch.

Edges are counted from the fall of rst_smp_n, and edge 1 is the first
clk_smp edge after it. M is longer when rst_smp_n is asserted again soon
after a release, because the block first waits for clk_dec to withdraw its
answer to the assertion before. rst_dec_n asserted at the same time affects
M differently in releases 1.0 to 1.3 and in releases 1.4 and 1.5:

.. list-table::
   :header-rows: 1

   * - rst_smp_n asserted
     - Releases
     - M at 941.176 ps
     - M at 888.889 ps (1.125 GHz grade)
   * - k clk_smp cycles after its last release
     - all
     - 16 - k, from 15 at k = 1
     - 18 - k, from 17 at k = 1
   * - later than that, or for the first time
     - all
     - 8 (k of 8 or more)
     - 9 (k of 9 or more)
   * - k cycles after its last release, with rst_dec_n asserted or falling
       j clk_smp cycles after rst_smp_n
     - 1.0 to 1.3
     - the smaller of the above and 10 + j
     - the smaller of the above and 11 + j
   * - the same
     - 1.4, 1.5
     - as without rst_dec_n
     - as without rst_dec_n

Releases 1.0 to 1.3 have one exception, which doc/integration.rst
describes. If rst_smp_n is asserted again very soon after its release while
rst_dec_n is asserted, the clk_smp registers can leave reset again for a few
cycles before edge M. In releases 1.4 and 1.5 the clk_smp registers stay
in reset from their first reset edge until the release.

The minimum length of rst_smp_n, 30.1 ns at 941.176 ps and 28.4 ns at
888.889 ps, covers every figure of this section in every release. The
longest M is 15 edges (14.1 ns) at 941.176 ps and 17 edges (15.1 ns) at
888.889 ps, and the pointers are clear within 16.3 ns. In releases 1.4 and
1.5 the clk_smp registers are also reset at power-up, with rst_smp_n asserted from
time 0, by edge 22 (20.7 ns) at 941.176 ps and edge 23 (20.4 ns) at
888.889 ps.

Transfers taken in these windows are lost with the queues. Apart from the
windows, vb_ready and pc_valid are low while either reset is asserted. They
are driven by clk_dec flip-flops, so they change only on clk_dec edges, also
when a reset is applied. After both resets are released vb_ready rises within
8 clk_dec cycles when the queue has room, and pc_valid rises when the
transmit queue holds a word.

A reset is the one case in which pc_valid falls before its word is taken. The
word is lost with the queue. A write packet takes effect whole or not at all,
and a read whose answer had not been taken may be lost.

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
     - the programmed number of fast-clock pulses

Only these three combinations are defined. test_mode, scan_en and the pulse
counts are static within a mode. Hold rst_smp_n and rst_dec_n high in shift
and capture. scan_out is low unless scan_en is high.

Capture pulses
~~~~~~~~~~~~~~

Each fast domain has a clock controller whose own flip-flops run on the
ungated fast clock, so clk_smp and clk_dec must run through a capture. A
capture goes as follows:

1. While shifting, set the pulse count of the domain under test
   (test_smp_pulses or test_dec_pulses) to 0, 1 or 2 and the other to 0. The
   value 3 is reserved and gives no pulse. Program one domain at a time,
   because the pulses of two programmed domains are not ordered.
2. Stop scan_clk low and lower scan_en.
3. Each controller samples scan_en through a two-stage synchronizer. Five fast
   cycles after the synchronizer shows scan_en low, the controller passes
   exactly its programmed number of fast-clock pulses to its domain. The gate
   then stays closed until scan_en has been high again.
4. Raise scan_en no earlier than 12 fast cycles after its fall, with scan_clk
   still low. Both controllers share scan_en, so wait 12 clk_dec cycles
   (15 ns), which also covers clk_smp.
5. Shift the result out with scan_clk.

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
     - No update is lost. Every position's accumulate, noise-power terms
       included, uses the state with the updates of all earlier positions, as
       if every write-back had completed before its read. Its prediction
       (stage 8) uses the state with the updates of all positions of the
       context taken at least 6 cycles earlier. The block never uses the
       regfile's result for a read and a write of one address in one cycle.
   * - Export capture from a write-back and an idle read for export
     - The idle read is made only while the pipeline holds no position, so it
       never meets a write-back or a position's read.
   * - Export beats and a read answer
     - One queue entry is kept for answers, so an answer never waits behind
       beats. An answer may enter between two beats of a context and enters
       first when both are ready in one cycle (see `Transmit queue`_).
   * - Configuration write during adaptation
     - ``CONTROL`` applies to positions accepted after the write and
       ``OFFSET`` at once. ``ALIGN``, ``STEP`` and ``STEP2`` apply from the
       next sector start that the reader finds.
   * - Configuration write and bits on the link
     - They keep their order in the receive queue. A packet behind bits
       waits while the bit buffer is full.
   * - Reset during a packet
     - The partly received packet is dropped and changes no register. Bytes
       after release are dropped until a header.
   * - Late bits at a sector boundary
     - The words whose bits are late are skipped and counted. Once the late
       entries arrive they are stale and are dropped and counted, up to two
       per cycle, so the reader catches up by one entry per cycle and takes
       bits again once the head matches its word. Between sectors the
       reader counts as past every position of the sector that it left, and
       entries still at the head when the next sector starts have an earlier
       number, so they are dropped in the same way.
   * - Early bits at a sector boundary
     - The next sector's entries wait behind the current sector's in the bit
       buffer. Their number is later, so they wait at the head until the
       reader finds the next sector start and takes that number.
   * - Offset write mid-sector
     - The rest of the sector is not adapted. The reader resumes at the next
       sector start, as in `Offset write`_. From release 1.7 on, that start
       can be the cut sector's own, found again at a larger ``OFFSET``, as
       `Sector numbering in releases 1.7 and 1.8`_ gives.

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

The noise-power update PA += (sqA - PA) >>> MU_W (and the same for PB) uses
the accumulate's own PA at stage 12, which holds every earlier update, so PA
stays within 0 to 0xFFFF.
