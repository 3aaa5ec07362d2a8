Rancocas-TAE specification
==========================

Rancocas-TAE is the target adaptation engine of one actuator's read channel.
Two readers fly over one track. The front end sends four 6-bit samples per
head on every clk_smp cycle, and the block stores every sample in a history
buffer. Several hundred cycles later the detector returns the validated bits
of those samples. The block then reads the samples back, recomputes a joint
two-input equalizer at one position in four, and adapts the equalizer taps,
a shared five-tap target, a five-tap expected response per head and a
two-dimensional noise predictor of 64 contexts. Adapted equalizer taps go
back to the front end on the eqw port, and predictor contexts go to the
detector on the pc port. The SoC carries two copies of the block, one per
actuator.

The block is hardened as one flat level named ``tae`` on ASAP7 and closes at
1.0625 GHz in functional, scan-shift and at-speed capture modes.

The sizing parameter ``TAPS`` is the number of equalizer taps per head. It
accepts 8 to 12 and is set to 8, the value whose placed instance count
comes nearest 50,000 (runs/taps.rst). Every figure below that depends on it
is given for ``TAPS`` = 8.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - clk_smp
     - west pin, read-channel PLL through the front end
     - 941.176 ps
     - history, window, equalizer, error, LMS, predictor, export, configuration,
       the clk_smp ends of both link queues
   * - clk_dec
     - east pin, detector
     - 1250 ps
     - the clk_dec ends of both link queues and the east port registers
   * - scan_clk
     - south pin
     - 10 ns
     - every scan flip-flop of both domains, shift only

clk_smp and clk_dec are asynchronous to each other.

Each domain has its own active-low reset, rst_smp_n and rst_dec_n. Both are
asynchronous inputs. Inside the block each one is sampled by a two-stage
synchronizer in its own clock and by another one in the other clock, and
every register behind it is reset synchronously. Both clocks must run while
either reset is asserted.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_smp_n
     - Both link queues are emptied. vb_ready and pc_valid fall on a clk_dec
       edge before any clk_smp register is reset. Then every clk_smp register
       takes its reset value, those of the adapt branch on the next edge it
       receives. These include the equalizer, target and response taps, the
       configuration registers, the status counters and the eqw port, which
       is on the adapt branch. From release 1.7 on, the sector count and the
       numbering are kept (see `Sector numbering in releases 1.7 and 1.8`_).
       No sample is stored while the domain is in reset. After release the
       predictor sweep writes all 64 contexts (see `Noise predictor`_) and
       the reader starts as `History buffer`_ gives.
   * - rst_dec_n
     - vb_ready and pc_valid fall on the next clk_dec edges. Both link queues
       are emptied, the bit buffer is cleared, a partly received configuration
       packet is dropped, a context export in progress is abandoned, and its
       context and every context with beats in the emptied transmit queue are
       marked dirty again. Taps, predictor contents, configuration
       registers and status counters keep their values, and positions already
       accepted complete their updates.

In releases 1.0 to 1.6, after a reset of either domain the reader has no
sector number, so words and bits are dropped until the next sector start
(see `Pairing bits with words`_). From release 1.7 on, the numbering is kept,
and the sectors that started before a clk_smp reset ended are dropped (see
`Sector numbering in releases 1.7 and 1.8`_).

The minimum reset length is 32 cycles of the reset's own clock. It holds for
every assertion of each reset, at power-up too, alone or together with the
other, however soon the assertion follows a release. After power-up the
state and the outputs are undefined until both resets have been asserted
for their minimum length, each counted from the first rising edge of its
clock. The handshake that the length covers is as follows (n is the reset's
two-stage synchronizer):

1. The reset's synchronizer in its own domain asserts (2 cycles). That
   domain's link end stops pushing and popping (link hold).
2. The other domain's synchronizer sees it (2 of its cycles, plus one for its
   own flip-flop). It enters link hold too and closes the east ports.
3. Each side clears its queue pointers only once it sees the other side in
   link hold (2 more cycles of the clearing side).
4. For rst_smp_n, the clk_smp registers are reset only after clk_dec has
   acknowledged step 2 (2 clk_smp cycles), so that no transfer is accepted
   for logic that is in reset.

After rst_dec_n falls, a vb or pc handshake can still complete on the next
three clk_dec edges, and vb_ready and pc_valid are low from the fourth edge
until the reset has ended. After rst_smp_n falls, handshakes can complete
for up to 3 clk_smp cycles plus 3 clk_dec edges, and the clk_smp registers
are reset on the clk_smp edge that `Latest clk_smp reset`_ derives. Samples
presented before that edge are still stored, and eqw writes can still occur
up to that edge. Transfers taken in these windows are lost with the queues.

Steps 1 to 4 clear the pointers of both ends within 11.3 ns of the reset's
fall, or within 16.3 ns when either reset was released less than 10 ns
before the fall. These figures hold for every release and at both clk_smp
periods, and the minimum lengths (30.1 ns for rst_smp_n, 28.4 ns at
888.889 ps, and 40 ns for rst_dec_n) cover them. After both resets are
released vb_ready rises within 8 clk_dec cycles when the queue has room.

Latest clk_smp reset
~~~~~~~~~~~~~~~~~~~~

The clk_smp registers are reset one clk_smp edge after the controller raises
the clk_smp reset, and the controller raises it once clk_smp has seen
clk_dec's acknowledge of step 2. In the controller, clk_smp raises closing
and clk_dec answers with closed. Edges below are counted from the fall of
rst_smp_n, and edge 1 is the first clk_smp edge after it.

Each crossing passes a two-stage synchronizer, and the register behind it
acts on the third edge of the receiving clock after the change. At the worst
phase that edge comes almost three cycles after the change. When clk_dec acts
on a change of clk_smp edge E, the first clk_smp edge after it is therefore
E + c at the latest, where c is the number of clk_smp edges that can fall
within three clk_dec cycles. c is 4 at 941.176 ps and 5 at 888.889 ps, the
clk_smp period of the 1.125 GHz grade.

.. list-table:: rst_smp_n asserted with no release in the last c + 3 clk_smp cycles
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Latest clk_smp edge
   * - clk_dec sees the fall and raises closed on its third edge after it
     - followed by c + 1
   * - clk_smp sees closed two edges later
     - c + 2
   * - the clk_smp reset rises
     - c + 3
   * - the clk_smp registers are reset
     - c + 4

rst_smp_n can be asserted again soon after a release. Say the fall follows
clk_smp edge k after the release. closing falls on the third clk_smp edge
after the release, and reopening is set with it. While reopening is set,
closing may rise again only once clk_smp has seen closed low, so that the
reset answers the new assertion and not the one before. clk_dec first
withdraws its last answer and then gives the new one.

.. list-table:: rst_smp_n asserted again k clk_smp cycles after its release
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Latest clk_smp edge
   * - closing falls and reopening is set
     - 3 - k
   * - clk_dec sees this and drops closed on its third edge after it
     - followed by c + 3 - k
   * - clk_smp sees closed low two edges later
     - c + 4 - k
   * - reopening clears
     - c + 5 - k
   * - clk_dec sees this and raises closed on its third edge after it
     - followed by 2c + 5 - k
   * - clk_smp sees closed two edges later, and the clk_smp reset rises
     - 2c + 7 - k
   * - the clk_smp registers are reset
     - 2c + 8 - k

The registers are reset on the later of the two last edges, so the second
table sets the figure for k up to c + 3, and the figure no longer changes
from k = c + 4 on.

rst_dec_n can be asserted as well. Say it falls after clk_smp edge j of the
fall of rst_smp_n, with j = 0 if it is already asserted or falls before
edge 1. Its synchronizer in clk_smp shows it by edge j + 2, and closing then
rises on edge j + 3 whether reopening is set or not, because clk_dec closes
the east ports for its own reset. In releases 1.0 to 1.3 clk_dec raises
closed through closing on its third edge after that at the latest, so the
registers are reset by edge j + c + 6, or earlier where rst_smp_n alone
gives an earlier edge.

.. list-table:: Releases 1.0 to 1.3, latest clk_smp edge on which the clk_smp registers are reset
   :header-rows: 1

   * - rst_smp_n asserted
     - Edge
     - At 941.176 ps
     - At 888.889 ps
   * - with no release in the last c + 3 cycles
     - c + 4
     - 8
     - 9
   * - k cycles after its release, for k up to c + 3
     - 2c + 8 - k
     - 16 - k
     - 18 - k
   * - with rst_dec_n falling after edge j
     - j + c + 6 at most
     - j + 10
     - j + 11

The latest edge of all comes at k = 1, 14.1 ns after the fall at 941.176 ps
and 15.1 ns at 888.889 ps, so the minimum reset length covers it at both
periods.

Releases 1.0 to 1.3 miss the last row when k + j is at most c. closed
then still holds the answer to the assertion before when closing rises on
edge j + 3. The clk_smp reset rises on edge j + 4, falls for a few cycles
when that answer is withdrawn, and rises again within the figure. The
clk_smp registers leave reset for those cycles, and at 888.889 ps vb_ready
and pc_valid can fall after the clk_smp registers are first reset
(doc/verification.rst). Release 1.4 removes this miss, as the next section
shows.

Latest clk_smp reset in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 has the RTL of release 1.4, so this section holds for it too.

Release 1.4 changes the controller in three places:

* clk_dec withdraws closed while it sees reopening, also when closing has
  risen again for rst_dec_n.
* The clk_smp reset rises only while reopening is clear, and it then stays
  high until smp_own falls.
* reopening also clears 12 clk_smp cycles into an assertion of rst_smp_n,
  counted while smp_own is high. The count never blocks the setting of
  reopening at a release.

reopening clears only once clk_smp has seen closed low, so a closed_seen
that is high while reopening is clear is clk_dec's answer to the present
assertion. For rst_smp_n alone the steps and figures are those of the two
tables above. With rst_dec_n, closing still rises on edge j + 3, but it can
no longer reset the clk_smp registers early:

.. list-table:: Release 1.4, rst_smp_n asserted again k clk_smp cycles after its release, rst_dec_n asserted or falling after edge j
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Latest clk_smp edge
   * - closing falls and reopening is set
     - 3 - k
   * - clk_dec sees reopening and drops closed on its third edge after it,
       whether closing has risen again or not
     - followed by c + 3 - k
   * - clk_smp sees closed low two edges later
     - c + 4 - k
   * - reopening clears
     - c + 5 - k
   * - clk_dec sees this and raises closed on its third edge after it,
       through smp_in_dec
     - followed by 2c + 5 - k
   * - clk_smp sees closed two edges later, and the clk_smp reset rises
     - 2c + 7 - k
   * - the clk_smp registers are reset
     - 2c + 8 - k

rst_dec_n therefore neither advances nor delays the reset, and the edge is
the same for every j. The count clears reopening on edge 15 at the
earliest (smp_own on edge 2, then 12 edges of the count). That is later
than edge c + 4, where reopening clears for k = 1, so the count never
shortens a withdrawal.

In a four-state simulation of the power-up, reopening, closed and
closed_seen start unknown, and their loop keeps them so. With rst_smp_n
asserted from time 0 the count clears reopening on edge 15, and the steps
above then reset the clk_smp registers by edge c + 18.

.. list-table:: Release 1.4, latest clk_smp edge on which the clk_smp registers are reset
   :header-rows: 1

   * - rst_smp_n asserted
     - Edge
     - At 941.176 ps
     - At 888.889 ps
   * - with no release in the last c + 3 cycles
     - c + 4
     - 8
     - 9
   * - k cycles after its release, for k up to c + 3, with or without
       rst_dec_n
     - 2c + 8 - k
     - 16 - k
     - 18 - k
   * - from time 0 at power-up
     - c + 18
     - 22
     - 23

The latest edge after a release is again that of k = 1, 14.1 ns after the
fall at 941.176 ps and 15.1 ns at 888.889 ps, and the power-up edge comes
within 20.7 ns and 20.4 ns. The minimum length of rst_smp_n, 30.1 ns and
28.4 ns, covers all of them.

Ports
-----

.. list-table::
   :header-rows: 1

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
     - sample clock, its reset (asynchronous, active low)
   * - West
     - smp_data
     - in
     - 48
     - clk_smp
     - four samples per head, interleaved A0 B0 A1 B1 A2 B2 A3 B3 from bit 0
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
     - detector clock, its reset (asynchronous, active low)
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
     - the block takes vb_data on an edge where vb_valid and vb_ready are high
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
     - the detector takes pc_data on an edge where pc_valid and pc_ready are high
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
     - scan chains; scan_out is low unless scan_en is high
   * - South
     - test_smp_pulses, test_dec_pulses
     - in
     - 2, 2
     -
     - capture pulse counts, set while shifting

Sample k of head A is ``smp_data[12k+5:12k]`` and sample k of head B is
``smp_data[12k+11:12k+6]``, for k = 0 to 3, each a two's-complement value.
Sample k is the earlier in time for the smaller k.

Both handshakes on the east edge follow the usual valid/ready rule. vb_valid,
vb_type and vb_data must hold until taken. pc_valid and pc_data/pc_ctx hold until
taken. vb_ready and pc_valid are driven by clk_dec flip-flops, so they change
only on clk_dec edges, also when a reset is applied.

Data flow
---------

One word is the four samples per head of one clk_smp cycle. Word w holds
sample positions 4w to 4w+3. The detector returns one bit per sample
position, so four bits per word. One position in four is adapted: for word
w it is position n = 4w+3, the last of the word.

History buffer
~~~~~~~~~~~~~~

The history holds the last 1,024 words. It is addressed by clk_smp cycle: a
10-bit write pointer advances on every cycle out of reset and the word of
that cycle is written there, whatever smp_valid is. Writes never stall.

.. list-table:: History word
   :header-rows: 1

   * - Bits
     - Content
   * - 47:0
     - smp_data
   * - 48
     - smp_valid
   * - 49
     - smp_gate
   * - 57:50
     - even parity of each sample, bit 50 for A0, 51 for B0, and so on
   * - 63:58
     - zero in releases 1.0 to 1.6, and from release 1.7 on the low 6 bits
       of the sector count (see `Sector numbering in releases 1.7 and 1.8`_)

The store is four 256 x 64 single-port SRAMs in two banks by word parity.
Address bit 0 selects the bank (bank 0 even words, bank 1 odd words), bit 9
selects the lower or upper SRAM of the bank, and bits 8:1 are the SRAM
address.

smp_data, smp_valid and smp_gate are registered at the pins, so the word on
the pins in clk_smp cycle p is written in cycle p+1. Words are counted from
0, the first word stored after a clk_smp reset. That word is the one on the
pins two or three cycles after rst_smp_n rises (the synchronizer's
uncertainty). In releases 1.0 to 1.6 a front end keeps smp_gate low for at
least 8 cycles after the release. From release 1.7 on, smp_gate goes on
marking the sectors through a release of rst_smp_n alone, since holding it
low inside a sector adds a sector to the count (see `Sector numbering in
releases 1.7 and 1.8`_, which also covers the release of both resets). A
sector that starts in the first 8 cycles after the release may not be
adapted.

The reader reads on every cycle exactly ``OFFSET`` words behind the writer,
at write pointer minus ``OFFSET``. In the cycle that writes word i, the
reader presents the address of word i - ``OFFSET`` once i is at least
``OFFSET`` and at least 64 (the sweep's length). The lowest bit of ``OFFSET`` is held at 1,
so the read and the write of a cycle are always in opposite banks, and no
SRAM ever gets a read and a write in the same cycle. The reader never reads a word that has not been written since the reset,
because the SRAMs are not cleared. A word whose parity does not
match is treated as invalid and counted in ``PARITY_ERRORS``.

A word is valid when its smp_valid bit is set and its parity matches.

Adaptation pipeline
~~~~~~~~~~~~~~~~~~~

Stages count clk_smp cycles from the cycle that presents the read address.
A value computed in stage s is registered at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - history read address presented
   * - 1
     - SRAM access
   * - 2
     - word registered into the window; position, sector and bit pairing;
       bits taken from the bit buffer (acceptance)
   * - 3
     - head B shifted by ``ALIGN`` samples
   * - 4, 5
     - 2 x TAPS products of sample and tap, then partial sums
   * - 6, 7
     - adder tree, per-head outputs yA and yB
   * - 8
     - ideal output d, error e, per-head expected responses dA and dB, noise
       samples vA and vB
   * - 9, 10
     - LMS deltas of the equalizer, target and response taps
   * - 11
     - equalizer, target and response taps updated (visible from stage 12)
   * - 5
     - predictor state read presented (context known from stage 2)
   * - 7
     - predictor state copy registered
   * - 8, 9
     - prediction of vA and vB from the three previous positions' noise
   * - 10
     - prediction errors
   * - 11
     - predictor deltas and noise-power terms
   * - 12
     - accumulate; the new state is registered at the end of stage 12 and
       written to the regfile at the end of stage 13

One position is taken per cycle at most, so one equalizer, target and
context update completes per clk_smp cycle in sustained operation.

The adaptation loop is counted from acceptance. A context also holds two
bits of the previous word, which were taken one cycle earlier. Equalizer,
target and response taps change at the end of stage 11, 9 cycles after
acceptance and 10 after the earliest bit that they use. Predictor state is
registered at the end of stage 12, 10 and 11 cycles after. Both are inside
the bound of 16 cycles. From the vb handshake, a bit crosses the link in at
most 6 clk_smp cycles when the reader is waiting for it, so a bit that
arrives just in time updates the equalizer taps within 17 clk_smp cycles of
its handshake and the eqw write follows one cycle later.

Window and equalizer
~~~~~~~~~~~~~~~~~~~~

The window holds the last seven words read, w-6 to w, per head, with a valid
flag per word. It shifts on every cycle. Let a[m] and b[m] be head A's and
head B's samples at position m, and let ``ALIGN`` (0 to 15) be the head B
delay. With fA[k] and fB[k] the equalizer taps (16-bit signed, k = 0 to
TAPS-1):

* sA = sum over k of fA[k] * a[n-k]
* sB = sum over k of fB[k] * b[n-k-ALIGN]
* yA = sA >>> 8, yB = sB >>> 8, y = yA + yB

``>>>`` is an arithmetic shift right (a floor). All the samples that these
sums use lie in words w-6 to w for every ``TAPS`` up to 12 and every
``ALIGN``.

Error, target and expected responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

x[m] is +1 for a validated bit 1 and -1 for a bit 0. The target g[j] and the
expected responses rA[j] and rB[j] have five 16-bit signed taps each, j = 0
to 4. sat16 clamps to -32768..32767.

* d = sum over j of g[j] * x[n-j]
* e = sat16(d - y)
* dA = sum over j of rA[j] * x[n-j], vA = sat16(yA - dA)
* dB = sum over j of rB[j] * x[n-j], vB = sat16(yB - dB)

vA and vB are the per-head noise samples. Each head's expected response
follows that head's own partial output, so a head that the joint equalizer
leaves at zero output gives noise, not data, to the predictor.

LMS update
~~~~~~~~~~

For an updating position, with step shifts from ``STEP``:

* fA[k] += (e * a[n-k]) >>> MU_EQ and fB[k] += (e * b[n-k-ALIGN]) >>> MU_EQ
* g[j] -= (e >>> MU_T) * x[n-j], for every j except ``MAIN_TAP``
* rA[j] += (vA >>> MU_R) * x[n-j] and rB[j] += (vB >>> MU_R) * x[n-j]

Every sum is clamped with sat16. The main target tap is held so that the
equalizer and the target cannot adapt together toward zero.

The taps that a position uses are those registered at the stage where it
reads them. Stage 4 reads fA and fB, so they hold the updates of all
positions taken at least 8 cycles earlier. Stage 8 reads g, rA and rB, so
they hold those of positions taken at least 4 cycles earlier. Every update
is added to the current taps at stage 11, so none is lost.

.. list-table:: Tap reset values
   :header-rows: 1

   * - Taps
     - Reset value
   * - fA
     - 0x1000 at k = 2, 0 elsewhere
   * - fB
     - 0
   * - g
     - 0x0100, 0x0200, 0x0100, 0, 0 (j = 0 to 4)
   * - rA, rB
     - 0x0080, 0x0100, 0x0080, 0, 0

Equalizer coefficient writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exported coefficient list is fA[0..TAPS-1], fB[0..TAPS-1], g[0..4], in
that order, 2 x TAPS + 5 entries. Word k of the list holds entries 4k to
4k+3, entry 4k in bits 15:0, with zeros past the end. There are
ceil((2 x TAPS + 5) / 4) words (6 for ``TAPS`` = 8).

After each equalizer update one word is written on eqw. The eqw port
registers are loaded from the tap registers at the end of stage 12, so
eqw_valid is high for one cycle while the updating position would be in
stage 13, eqw_addr is the word number and eqw_data holds the word as the taps
stand after that update. The word number starts at 0 after reset and
advances by one for each update, wrapping after the last word. While
eqw_valid is low, eqw_addr and eqw_data hold the last write (zero after
reset).

Pairing bits with words
~~~~~~~~~~~~~~~~~~~~~~~

The detector sends a sector's bits after a sector-start transfer that
carries the sector's 8-bit wrapping number. Every later bits transfer
carries the bits of two words, positions counting from 0 at the sector
start. After a reset of either domain, bits transfers before the first sector-start
transfer are dropped without being counted. The link receiver splits each
bits transfer into two bit-buffer entries, each holding one word's four bits with its sector number and
12-bit position. The bit buffer holds 32 entries. A bits transfer enters only when two
entries are free, and every later transfer waits behind it in order, so the
link queue (8 entries) fills and vb_ready falls. The detector must not rely
on that depth. Entries cleared by a reset are not counted as dropped.

On the word side, a sector is the run of words whose smp_gate bit is set.
A sector starts at a word with the gate bit set whose predecessor, read in
the previous cycle from the previous address, has it clear. Positions count
from 0 at the start word. Positions are 12 bits wide and wrap after 4,095,
so sectors longer than 4,096 words are not supported.

The reader is in a sector from a sector start that it has seen until a word
with the gate bit clear, and between sectors while it reads words with the
gate bit clear. After a clk_smp reset or an ``OFFSET`` write, words with the
gate bit set that it reads before it sees a start belong to no sector, and
the reader is then neither in a sector nor between sectors.

The reader holds the current sector number, or none. At a sector start it
takes the last number plus 1 (modulo 256) when it has one. With none, it
adopts the number of the head entry when that entry is at position 0, and
takes its bits. Otherwise the sector is not adapted. Between sectors the
reader keeps its number and counts as past every position of that sector.

In stage 2 the reader compares the word's sector and position with the two
oldest entries of the bit buffer. When the oldest is to be dropped by the
table below, it is dropped and the second is then handled by the same table
in the same cycle, so up to two entries leave per cycle. Otherwise the
oldest alone is handled. For each entry handled the reader does exactly one
of these:

.. list-table::
   :header-rows: 1

   * - Reader
     - Head entry
     - Action
   * - has a number, in a sector
     - same number and position
     - the bits are taken (acceptance)
   * - has a number
     - earlier number (by 1 to 127 modulo 256), or same number and earlier
       position
     - the entry is dropped and counted in ``DROPPED_BITS``
   * - has no number, at a sector start
     - position 0
     - the bits are taken and the entry's number adopted
   * - has no number, between sectors, or in a sector that it entered with
       a number that a clk_dec reset then cleared
     - position 0
     - nothing; it waits
   * - has no number, any other case
     - any
     - the entry is dropped and counted
   * - has a number
     - any other entry, or the buffer is empty
     - nothing; it waits

So without a number, only a sector-start transfer that reaches the head
while the reader is between sectors, or in a sector that was under way when
a clk_dec reset cleared the number, can start adaptation, and every other
entry is dropped. After a clk_dec reset the receiver drops bits up to the
next sector-start transfer, so the entry that waits there belongs to a later
sector.

These rules are those of releases 1.0 to 1.6, and they fail when the
detector's bits run more than one sector gap ahead of the reader, as they
do with ``OFFSET`` set for the detector's latency. After an ``OFFSET`` write
or a clk_dec reset, the next sector's position-0 entry then reaches the
head while the reader is inside a sector and is dropped, and no later
sector is adapted until a reset of both domains. After a clk_smp reset the
first sector-start transfer can belong to a sector whose words were never
stored, and it is then taken for the next sector found, so every later
sector is adapted with the bits of the sector before it. Releases 1.7 and
1.8 replace these rules (see `Sector numbering in releases 1.7 and 1.8`_).

A word in a sector whose bits are not taken in its cycle is skipped and
counted in ``SKIPPED_WORDS``, also in a sector that is not adapted. Since
stale entries leave two per cycle, the reader catches up one entry per
cycle after late bits, as fast as the link delivers them. Words
read before the first start after a reset or an ``OFFSET`` write are not
in a sector and are not counted. The gate bit decides sectors whatever
smp_valid and parity say. A sector with an odd number of
words leaves one entry past its end, which is dropped and counted once the
reader has left that sector.

``CONTROL`` is sampled when a position is accepted, so a position in flight
finishes with the enables that it started with. A position updates the
equalizer, target and response taps when all of these hold: adaptation is enabled (``CONTROL`` bit 0), its word and the previous
word belong to the same sector and both had their bits taken, and all seven
window words are valid. It updates the predictor when predictor updates are
enabled (``CONTROL`` bit 1), it updates the taps, and the three previous
positions (words w-1, w-2, w-3) updated the taps in the three previous
cycles. A word stored with smp_valid low therefore makes no update and
blocks the updates that would read it.

Offset, alignment and step-size changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``ALIGN``, ``STEP`` or ``STEP2`` is held pending and applies from
the next sector start that the reader finds, also a start found in the cycle
in which the write takes effect; each position carries the values it started
with through the pipeline.

A write of ``OFFSET`` applies at once. The reader moves to the new distance,
drops its sector and, in releases 1.0 to 1.6, its sector number, marks the
window invalid, and
resumes at the next sector start found between two words that it reads in
consecutive cycles. Words already read at the old distance reach stage 2 as
invalid words outside any sector. Writing the current value behaves the
same way. Pending ``ALIGN``, ``STEP`` and ``STEP2`` values apply at every
sector start that the reader finds, adapted or not, from the start word on.

Noise predictor
~~~~~~~~~~~~~~~

The context of position n is the six validated bits n-5 to n, bit n-5 in
context bit 0. Each of the 64 contexts holds 224 bits of state as 14 16-bit
words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0 to 2
     - 47:0
     - pAA[1..3], head A from its own noise at lags 4, 8, 12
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

The state is kept in four 64 x 64 1R1W regfiles, regfile k holding bits
56k+55 to 56k of each context at the context's address (bits 63:56 are
written as zero).

With vA(i) and vB(i) the noise samples of the position i words earlier:

* pred_A = sat16((sum over i = 1..3 of pAA[i] * vA(i) + pAB[i] * vB(i)) >>> 12)
* epsA = sat16(vA - pred_A)
* pAA[i] += (epsA * vA(i)) >>> (12 + MU_P), pAB[i] += (epsA * vB(i)) >>> (12 + MU_P)
* sqA = min((epsA * epsA) >>> 8, 0xFFFF)
* PA += (sqA - PA) >>> MU_W, computed in 18-bit signed and stored unsigned.
  The PA on the right is the accumulate's own base at stage 12, which holds
  every earlier update, so PA stays within 0 to 0xFFFF.

Head B is the same with A and B exchanged. Tap sums are clamped with sat16.

The state is read at stage 5 and a copy is registered at stage 7. Every
write-back from the edge at which the regfile samples the read address
onward reaches that copy:

* The two write-backs that land at the read edge and in the next cycle are
  held in a two-entry write-back history. The copy is loaded from the newest
  matching entry ahead of the regfile data.
* In stages 7 to 11, a stage whose context equals the write-back's takes the
  write-back value.
* In stage 12 the accumulate uses the write-back of the position one cycle
  ahead when its context matches (a one-cycle forward).

The design never relies on the regfile's result for a read and write of one
address in one cycle. Every context compare is computed a cycle early and
kept in one flip-flop per 56-bit slice.

So a position's prediction (stage 8) uses the state with the updates of all
positions of its context taken at least 6 cycles earlier, and its
accumulate uses all earlier updates.

After each clk_smp reset a sweep writes every context in 64 cycles with zero
taps and both noise powers at 0x0100, and the reader starts after it. The
sweep is not a write-back: it leaves every context clean and exports
nothing.

Coefficient export
~~~~~~~~~~~~~~~~~~

A position writes its context back only when it updates the predictor.
A context becomes dirty when it is written back. When export is enabled
(``CONTROL`` bit 2) and the 224-bit export register is free, a write-back
is captured into it and the context is clean. When export is enabled, the
adaptation pipeline holds no position and the export register is free, a
dirty context (the lowest number) is read through the read port, captured
and made clean.

A captured context leaves as four beats on pc, beat b carrying state bits
56b+55 to 56b, in order 0 to 3, with pc_ctx the context number. Each pc word
has a header in pc_data[63:56]:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 63:62
     - kind: 0 coefficient beat, 1 register read answer
   * - 61:58
     - zero
   * - 57:56
     - beat number (0 for a read answer)
   * - 55:0
     - payload

A read answer carries the register address in bits 23:16 and its value in
bits 15:0, as the register stands in the cycle after the address byte
leaves the queue. Bits 55:24 and pc_ctx are zero.

The transmit queue holds 8 entries. Beats enter while fewer than 7 entries
are in use, and answers while fewer than 8. An answer therefore never waits
behind beats, and it waits only while all 8 entries are in use. The link
stops until it enters. A beat and a read answer leave in the order in which
they entered the queue. An answer may enter between two beats of one
context, and enters first when both are ready in one cycle.

While pc_valid is low, pc_data and pc_ctx hold the last transfer taken. They
are zero after a clk_dec reset and after a clk_smp reset that withdraws a
word not taken. Any other clk_smp reset leaves the last word taken.

With pc_ready held high and the pipeline busy, the export register is free
again 6 clk_smp cycles after a capture at most, so a context is exported at
the first of its write-backs that finds the register free. Once the
pipeline is idle every dirty context leaves within 64 x 8 clk_smp cycles.

Link and configuration
----------------------

Both directions use an asynchronous queue with Gray-coded pointers:
10-bit entries (vb_data and vb_type) from clk_dec to clk_smp, and 70-bit
entries (pc_ctx and pc_data) from clk_smp to clk_dec.

.. list-table:: vb_type
   :header-rows: 1

   * - Value
     - Transfer
   * - 0
     - bits of two words: vb_data[3:0] for the earlier word, bit i for
       position 4w+i, vb_data[7:4] for the next word
   * - 1
     - sector start: vb_data is the sector number; the next bits transfer
       holds positions 0 and 1
   * - 2
     - packet header: vb_data is the command
   * - 3
     - packet byte

A configuration packet is a header and its bytes, in clk_smp:

.. list-table::
   :header-rows: 1

   * - Command
     - Packet
   * - 0x01
     - write: header, register address, value bits 7:0, value bits 15:8
   * - 0x02
     - read: header, register address; the answer goes out on pc
   * - other
     - ignored, with its bytes

A register changes only when the last byte of its write packet has arrived.
Bits and sector-start transfers may come between the bytes of a packet and
leave it open. A header with an unknown command opens a packet whose bytes
are ignored until the next header.
A header that arrives before a packet is complete drops that packet and
starts a new one. Packet bytes with no packet open are dropped. After a
reset of either domain the decoder drops bytes until it sees a header.
Writes to read-only or unlisted addresses are ignored, and reads of unlisted
addresses answer 0.

A configuration write takes effect in the clk_smp cycle after its last byte
leaves the queue, in order with the bits around it. Writes of ``CONTROL``
take effect at once, and so does ``OFFSET`` as described above.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read
     - 0x7A00 + TAPS
     -
   * - 0x01
     - CONTROL
     - read/write
     - 0x0007
     - bit 0 adapt taps, bit 1 adapt predictor, bit 2 export
   * - 0x02
     - OFFSET
     - read/write
     - 401
     - bits 9:0 read distance in words; bit 0 reads as 1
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
     - words in a sector without their bits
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
     - release of the register map

The six counters are 16 bits wide and stop at 0xFFFF. ``DROPPED_BITS``
can count two in one cycle, and from 0xFFFE it then stops at 0xFFFF too. A
write packet to a counter's address clears the counter in the cycle in which
its last byte leaves the queue, one cycle before other writes take effect,
and its value bytes are ignored. An event counted in that same clk_smp cycle
is kept: the counter then holds that cycle's count (0, 1 or 2) instead of 0,
so no event is lost. ``REVISION`` reads 0x0001, 0x0002 in releases 1.4 and
1.5, 0x0003 in release 1.6, 0x0004 in release 1.7 and 0x0005 in release
1.8.

Release 1.0 differs in these registers only. Its counters wrap from 0xFFFF
to 0, a write to a counter is ignored, and address 0x0E is unlisted and reads
0.

``ALIGN``, ``STEP`` and ``STEP2`` read back the written value, pending or
not. Bits outside the listed fields are ignored on write and read as 0. A
``MAIN_TAP`` of 5 to 7 holds no target tap, so all five adapt. ``OFFSET`` bit 0 is held at 1, so the distance is odd, 1 to 1,023.

Parity error injection from release 1.6 on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 adds one register, kept in releases 1.7 and 1.8, which lets you
exercise the history's parity check and ``PARITY_ERRORS`` from the ports. ``REVISION`` reads 0x0003 in
release 1.6. Nothing else in the register map changes, and address 0x11 is
unlisted in releases 1.0 to 1.5.

.. list-table:: Release 1.6 register
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x11
     - PARITY_INJECT
     - read/write
     - 0
     - bit 0 stores sample A0 with wrong parity

Bits 15:1 are ignored on write and read as 0. The bit takes its reset value
at a clk_smp reset. A clk_dec reset alone leaves it as it is.

While the bit is set, every word written into the history has bit 50, the
parity of sample A0, inverted. The data, valid and gate bits and the other
seven parity bits are stored as usual. A word's parity is settled when it is
stored, so the bit acts on the write side only. A write of 1 takes effect in
the clk_smp cycle after its last byte leaves the queue, as every
configuration write does. The words written from that cycle up to the cycle
before a write of 0 takes effect carry wrong parity. If the last byte of the
setting write leaves the queue in cycle t, the word written in cycle t + 1
(the one on the pins in cycle t) is the first such word.

The reader meets each of these words ``OFFSET`` cycles after it was written
and treats it as any word whose parity does not match:

* it counts the word in ``PARITY_ERRORS`` in the word's stage 2, whether the
  word is in a sector or not, and also when an ``OFFSET`` write has made the
  read stale;
* the word is invalid, so it makes no update and blocks the tap and
  predictor updates of every position whose window holds it, as a word
  stored with smp_valid low does;
* the gate bit still decides sectors, so sector starts, pairing,
  ``SKIPPED_WORDS`` and ``DROPPED_BITS`` are unchanged.

With ``OFFSET`` left alone, each word written is read once, so
``PARITY_ERRORS`` rises by exactly the number of clk_smp cycles between the
two writes taking effect. It stops at 0xFFFF, like the other counters. Words
written before a clk_smp reset are never read after it.

Sector numbering in releases 1.7 and 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.6 the reader loses its sector number at a reset of
either domain and at an ``OFFSET`` write, and it finds a number again only in
a position-0 entry at a sector start that it finds. When the detector's bits
run more than one sector gap ahead of the reader, the next sector's
position-0 entry reaches the head while the reader is still inside a sector
and is dropped, so after an ``OFFSET`` write or a clk_dec reset no sector is
adapted again. After a clk_smp reset the first entry can belong to a sector
whose words were never stored, and every later sector is then adapted with
the bits of the one before. Release 1.7 numbers the sectors on the word side
instead, and the receiver gives each entry the word side's number of its
sector, so the reader never has to find a number. Release 1.8 is release 1.7
with one change, in how the receiver places each sector start against the
count (see `Placing a start`_). ``REVISION`` reads 0x0004 in release 1.7
and 0x0005 in release 1.8.

Sector count
^^^^^^^^^^^^

The block counts sector starts at its west port. The 8-bit count rises by
one in each clk_smp cycle in which the registered smp_gate is set and was
clear in the cycle before. It counts while the clk_smp domain is in reset
too, and it is cleared only while both resets are asserted together. Every
word written into the history carries the low 6 bits of the count in bits
63:58, so a sector's words and the gate-clear words that follow it carry
that sector's count.

In stage 2 the reader rebuilds the word's 8-bit count from the stored bits
and the present count, taking the latest value at or below the present
count with those low bits. This is exact while fewer than 64 sectors start
in any ``OFFSET`` + 3 consecutive clk_smp cycles. Otherwise words get the
count of a later sector and are skipped.

Numbering at the receiver
^^^^^^^^^^^^^^^^^^^^^^^^^

The receiver holds the numbering, the relation between the detector's sector
numbers and the count, once it has learned it from the first sector-start
transfer after both resets. When a start leaves the receive queue, the
receiver gives it a sector count, and the entries of the bits that follow
carry that count in place of the number. The numbering is kept through a
reset of either domain alone and through every ``OFFSET`` write. It is
cleared only while both resets are asserted together.

Placing a start
^^^^^^^^^^^^^^^

The receiver counts in ``behind`` the sectors begun at the port since the
sector of the last start that left the receive queue. ``behind`` is 17 bits
wide and signed, and it stops at 65,535. When a start leaves the queue, its
step is its number less the number of the last start that left, taken as a
signed 8-bit difference (-128 to 127), and its age is ``behind`` less the
step. The start is placed as follows:

* The first start after both resets has no last start. It takes a step of
  1, which makes it the first sector after the boundary.
* A start whose age is below -64 (more than 64 sectors ahead of the count),
  or whose step is 0 or below with an age of 64 or more, carries a number
  that broke the rules below. It also takes a step of 1, as the next sector
  after the last start, and the numbering follows its number from then on.
* Every other start is placed by its step. A step of 0 places it in the last
  start's sector, and a negative step in an earlier one, whose bits are
  dropped as late.

The start's sector count is the present count less its age, modulo 256, and
``behind`` takes the age, plus one if a sector begins at the port in the
same cycle. The numbering moves on to every start that leaves the queue,
dropped or kept.

A start placed at an age from -64 to 63 is kept, unless one of the drops
below applies. One that lies 1 to 64 sectors ahead of the count breaks the
rules too, and its entries wait at the head, holding the link, until the
reader reaches that count. A start placed 64 or more sectors below the count
is dropped with its bits, without counting them, since the reader could
never adapt its sector. With a step of 1 or more this is a start that a
reset held back, and the next start is placed after it.

If a sector begins while ``behind`` stands at 65,535, which is 65,536
sectors after the last start's sector without a start leaving the queue,
the receiver drops every start with its bits until both resets.

``behind`` is held at 0 from the cycle in which the clk_smp domain sees both
resets asserted together until the cycle after it sees neither. The
detector numbers no sector that starts before both resets are released,
such as one that starts between the two releases, so the first start that
leaves the queue afterwards belongs to the first sector after this boundary.

A reset of one domain alone clears the receive queue. In the first cycle of
the clear (``smp_link_clear``), while no start has left the queue since both
resets, ``behind`` is reduced by the number of sector-start transfers that
the queue held, so the next start that leaves is placed after the cleared
ones. Once a start has left, a cleared start only makes the next step
larger. This is exact while fewer than 127 starts are cleared between two
starts that leave the queue, because a step of 128 or more reads as a
negative one.

After a clk_smp reset the receiver also drops, with their bits, the starts
of sectors counted no later than the count in the last cycle in which the
clk_smp registers are held in reset (two or three cycles after rst_smp_n
rises), until the count is 64 past it. The reader could never adapt those
sectors, since it finds no sector start in the first word that it reads. The
receiver drops such transfers one a cycle as they arrive, without counting
them, so they do not hold back the next sector while the reader waits for
``OFFSET`` words to be written. Starts of those sectors that leave the queue
later are 64 or more sectors old and are dropped as above.

Release 1.7 places a start differently in three ways:

* It keeps the numbering as the difference between the detector's numbers
  and the count. It checks each start against the count c in the cycle in
  which the start leaves the queue. A start whose sector count s is 64 or
  more below c, or 65 or more above it (c - s modulo 256 from 64 to 191),
  makes it forget the numbering, note c, drop the start and its bits without
  counting them, and learn the numbering again from the next start, as the
  first sector counted after c. A reset of either domain alone during which
  64 or more sectors start makes the first held-back start such a start, and
  the next start of the backlog is then taken for a later sector.
* Without a numbering it notes the count in every cycle in which its link is
  held, so the boundary follows the count through a reset of either domain
  alone as well.
* It keeps no count of cleared starts.

The rules that the numbering relies on:

* The detector numbers every sector, consecutively modulo 256, through a
  reset of either domain alone.
* Fewer than 64 sectors start in any ``OFFSET`` + 3 consecutive clk_smp
  cycles.
* smp_gate marks the detector's sectors while rst_smp_n alone is asserted,
  as it does at any other time.
* At power-up, and whenever the detector restarts its numbering, both
  resets are asserted together for the minimum reset length. After they are
  released, smp_gate stays low for at least 16 clk_smp cycles after the
  later release, and the detector sends a sector start for every sector
  that starts after that and none for a sector that started before.
* In release 1.8, the two resets either do not overlap or overlap for at
  least the minimum reset length. An overlap counts as both resets. The
  detector then restarts its numbering and drops every transfer that it
  holds, and the rule above for both resets applies.
* In release 1.8, after both resets are released, each stays released
  through at least 3 rising edges of its own clock before it is asserted
  again alone. The reset synchronizer releases on the second edge, so the
  third keeps its output released for a whole cycle, which clk_smp samples
  (a clk_dec cycle is longer than a clk_smp one). A shorter release may
  never reach the clk_smp domain, so the block holds the boundary at the count through
  the reset that follows, as it does while both resets last.

Pairing
^^^^^^^

The reader handles each entry by the rows of `Pairing bits with words`_ for
a reader that has a number, with the word's count in place of that number
and the entry's count in place of the entry's number:

.. list-table::
   :header-rows: 1

   * - Reader
     - Entry
     - Action
   * - in a sector
     - same count and position
     - the bits are taken (acceptance)
   * - any word read
     - earlier count (by 1 to 127 modulo 256), or same count and earlier
       position, or same count outside a sector
     - the entry is dropped and counted in ``DROPPED_BITS``
   * - any word read
     - any other entry, or the buffer is empty
     - nothing; it waits

Outside a sector means between sectors, where the reader counts as past
every position of the sector that it left, and in the gated words that it
reads before it finds their start after a reset or an ``OFFSET`` write.
Such a sector is not adapted, and its entries are dropped as they reach the
head. A later sector's entries wait at the head until the reader finds that
sector's start. Stale entries leave two a cycle, so after late bits the
reader catches up one entry a cycle and pairs again from the word at which
it catches up.

So, for every detector latency up to ``OFFSET`` and as long as each transfer
reaches the block by the acceptance of its word:

* after an ``OFFSET`` write, the next sector start that the reader finds at
  the new distance is adapted. With the same or a smaller ``OFFSET`` the rest
  of the cut sector is not adapted. With a larger one the reader can find the
  cut sector's start again, and that sector is then adapted from the first
  position whose bits are still in the buffer;
* after a clk_dec reset alone, a sector whose sector-start transfer the reset
  cleared is not adapted, and neither is a sector whose bits come after its
  words were read;
* after a clk_smp reset alone, the sectors that started before its last
  cycle are not adapted;
* after a reset of either domain alone, with the detector holding its
  transfers while vb_ready is low, the first sector whose bits reach the
  block in time after the backlog is adapted with its own bits, and so is
  every later sector. This holds however long the reset, as long as no
  sector begins while ``behind`` is at its top. In release 1.7 it holds
  while fewer than 64 sectors start during the reset;
* a detector that renumbers so that its start lands more than 64 sectors
  ahead of the count, or falls back to 64 or more below it, has that start
  placed as the next sector after the last one. That sector and the later
  ones are adapted with their own bits if the detector numbers
  consecutively from there. Release 1.7 drops such a start and learns the
  numbering again from the next one, as the first sector counted after the
  dropped start left the queue;
* a detector that renumbers by less has its start placed by its number. Up
  to 64 sectors ahead its entries wait at the head, holding the link, until
  the reader reaches that count, and up to 63 below, or with a repeated
  number, its bits are dropped as late. Until both resets, later sectors are
  then adapted with another sector's bits;
* after both resets, the first sector that starts after the release is
  adapted, and every later one.

Test and clocking
-----------------

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast domain has an on-chip clock controller, u_occ_smp and u_occ_dec,
beside its clock pin. It holds an ICG that gates the fast clock and, behind
it, a stateless multiplexer selected by test_mode AND scan_en that passes
scan_clk while shifting. Its own flip-flops run on the ungated fast clock
and are not in a scan chain. The ICG's test enable is tied low.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Domain clock
   * - func
     - 0
     - 0
     - the fast clock, free running
   * - shift
     - 1
     - 1
     - scan_clk
   * - capture
     - 1
     - 0
     - the programmed number of fast-clock pulses

In capture, the controller samples scan_en through a two-stage synchronizer.
Five fast cycles after the synchronizer shows scan_en low it opens the ICG
for exactly test_smp_pulses (or test_dec_pulses) cycles: 0, 1 or 2. The
value 3 is reserved and gives no pulse. The ICG stays closed until scan_en
has been high again. The tester must keep scan_clk low while scan_en
changes and must not raise scan_en before 12 fast cycles after its fall.
Both resets are held high in shift and capture. Program one domain at a
time; pulses of two programmed domains are not ordered.
The wait gives scan_en's buffer tree four fast cycles to settle at every
flip-flop before the first pulse.

Clock gating
~~~~~~~~~~~~

Two root clock gates stop the datapath branches while they have no work.
The history writer, pointers, configuration, export and link stay on the
ungated branch. Root and inferred clock gates have their test enable on
scan_en.

The window branch runs while the reader reads and for a few cycles after it
stops, which happens only while the reader waits for its first word after a
clk_smp reset or an ``OFFSET`` write.

The adapt branch (equalizer, error, LMS and predictor) passes only these
clk_smp edges:

* the edges that end stages 3 to 13 of each taken position, 11 for each
  position,
* every edge from the one after the clk_smp registers are reset until the
  sweep has ended,
* two edges for each read of a dirty context for export.

Through a stretch of cycles without any of these the branch gets no edge,
and a position taken in stage 2 finds it running at the end of its stage 3.

Scan
~~~~

There is full scan in 16 chains. Each chain lies within one domain, and the
chain lengths within a domain differ by at most 5%. The chains are shared
out by flip-flop count, most to clk_smp and at least one to clk_dec. They
invert through the scan flip-flop's QN output. The controllers' own
flip-flops and the reset synchronizers are not in any chain, and no chain
ends on a synchronizer's first stage. scan_out is gated with scan_en.

Floorplan, power and clock trees
--------------------------------

The block is a 2:1 rectangle, twice as tall as it is wide, at 54%
utilization. Utilization is the cell area after the scan swap, taps
included and before repair buffers, plus the macro area, over the core area.
It is measured on the floorplan database and must lie within half a point
of 54%.

Data flows west to east. The four history SRAMs form a column near the west
edge, mirrored so that their pins face east into a channel that holds the
bank logic. The west pins route over them on M5 to M7. The window, aligner
and multipliers take the west half of the middle, with the tap registers
beside the multipliers they feed. The error, target and predictor datapath
take the east half. The four predictor regfiles form a column near the east
edge with their pins facing west, and the link and export logic sit beside
the east pins. Test pins are on the south edge.

Signals route on M2 to M7, since M1 holds the cells' own pins and the
followpins. The power grid has followpins on M1 and M2,
straps on M5 and M6 that cross the macros' M4 supply pins, and a mesh on M8
and M9 with the block's supply pins on M9. Static IR drop must stay within
3% per rail with 2.0 mW per 256 x 64 SRAM and 1.5 mW per 64 x 64 regfile.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Straps (width, pitch of each rail)
     - Purpose
   * - M1, M2
     - followpins
     - cell rails
   * - M5
     - 0.12 um, 2.16 um
     - cross the macros' M4 supply pins, at least three pairs a macro
   * - M6
     - 0.288 um, 8.64 um
     -
   * - M7
     - 0.544 um, 10.8 um
     - joins M6 to the mesh, about 10% of M7's tracks
   * - M8, M9
     - 1.6 um, 5.4 um
     - mesh over the whole core, M9 straps are the supply pins

The drop is judged with the block fed from the chip's bumps over it. They
lie on a 21.6 um checkerboard centred on the block, so each rail has a
16 um bump every 43.2 um, with VDD and VSS bumps 30.5 um apart on the
diagonals. A bump feeds every crossing of its rail's M8 and M9 straps under
its pad. Over the block this gives 15 VDD and 10 VSS bumps.

The compact derivative (release 1.3) keeps this arrangement, the macro
orientations, the pin sides and the grid, in a smaller outline. Its die must
not exceed 18,953 um2 in a 2:1 rectangle, which takes the place of the 54%
utilization for the derivative alone. That cap holds the 1.0 cells and
macros (7,618 um2 with taps, 3,745 um2 of macros) at 62% in a core of
95.742 x 191.430 um on the site grid, inside the same 1.08 um ring, for a
die of 97.902 x 193.590 um. The columns keep their size, so the core's
shorter sides come out of the middle.

.. list-table:: Compact outline
   :header-rows: 1

   * - Budget
     - Release 1.0
     - Derivative
   * - history column with halos, four SRAMs and the 10 um clock gap
     - 181.7 of 205.2 um
     - 181.7 of 191.4 um
   * - regfile column with halos
     - 125.7 of 205.2 um
     - 125.7 of 191.4 um
   * - middle between the columns and their channels
     - 65.3 um wide
     - 58.5 um wide, 17.6% less area
   * - eqw and pc pin groups, southern half of their edges
     - 1.37 and 1.35 um pitch
     - 1.27 and 1.25 um pitch

Since the block may sit at any offset to the bump checkerboard, the
derivative's drop is judged with the checkerboard centred and shifted by
21.6 um, half a rail's pitch, in x and in y. The worst of the three must
stay within 3% per rail.

Each fast clock's tree, from its pin through the controller and the root
gates to every flip-flop and macro clock pin, must stay within 350 ps of
insertion delay and 80 ps of skew in every mode. Every cell on a clock path
is SLVT, and SLVT cells are at most 32% of all cells. The SRAM clock pins
hang on the register tree.

.. list-table:: clk_smp insertion budget at SS
   :header-rows: 1

   * - Segment
     - Budget
   * - pin to controller
     - 15 ps
   * - controller multiplexer and gate
     - 65 ps
   * - root gate
     - 35 ps
   * - trunk to the tree's centre, about 50 um
     - 35 ps
   * - tree to about 8,000 sinks and eight macros
     - 150 ps
   * - margin
     - 50 ps

The macro views are typical only. Sign-off derates them by 10%, and every
figure that rests on them is an estimate.
