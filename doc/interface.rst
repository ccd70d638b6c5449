Aragats-SDM interface specification
===================================

This is what is seen at the ports and registers of ``aragats_sdm``, with enough detail
to verify the block from. Number formats, the pipeline and the LLR arithmetic are in the
design specification (``doc/plan.rst``).

Ports
-----

Every port is on ``clk`` unless the table says otherwise. All valid/ready ports
transfer at a rising edge of their clock where both are high. Outputs are driven
straight from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - main clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asynchronous
   * - ``tone_valid``
     - in
     - 1
     - a tone is offered
   * - ``tone_ready``
     - out
     - 1
     - the block takes a tone at this edge if ``tone_valid`` is high
   * - ``tone_sof``
     - in
     - 1
     - the tone is the first of a frame; the weight banks swap when it is taken
   * - ``tone_data``
     - in
     - 96
     - four antennas of 12-bit I and Q, antenna a in ``[24a+23:24a]``, Q above I
   * - ``wgt_valid``
     - in
     - 1
     - a weight word is offered
   * - ``wgt_ready``
     - out
     - 1
     - the block takes a weight word; high whenever the ``clk`` domain is out of reset
   * - ``wgt_addr``
     - in
     - 11
     - ``[10:3]`` tone group, ``[2:0]`` word 0 to 5 of its record
   * - ``wgt_data``
     - in
     - 64
     - the record word
   * - ``wgt_swap``
     - out
     - 1
     - high for one cycle, from the edge after the edge at which the banks swapped
   * - ``llr_valid``
     - out
     - 1
     - a beat is presented
   * - ``llr_ready``
     - in
     - 1
     - the decoder takes the beat at this edge
   * - ``llr_sof``
     - out
     - 1
     - the beat is the first beat of a frame
   * - ``llr_data``
     - out
     - 120
     - 20 LLRs of 6 bits, LLR n in ``[6n+5:6n]``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk`` domain reset, active low, asynchronous
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 on ``pclk``
   * - ``paddr``
     - in
     - 14
     - byte address; ``paddr[1:0]`` are ignored
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, valid with ``pready``; 0 after an error
   * - ``pready``
     - out
     - 1
     - the access ends at this edge
   * - ``pslverr``
     - out
     - 1
     - the access that ends at this edge failed; it changed nothing, except after an
       ``rst_n`` abort (see below)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - takes the reset synchronizers out of the path, so the reset pins act directly
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs; chain 31 is the ``pclk`` domain
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs; tied low in the RTL and connected when the chains are stitched

In functional use ``scan_en`` and ``test_mode`` are held low.

Tone port
~~~~~~~~~

``tone_ready`` is a register output. It is high when the ``clk`` domain is out of
reset, STATUS.ENABLED is high (the ``clk`` domain has seen ``CTRL.ENABLE`` high, and
after its own reset has seen it low first), at least two beats of the output buffer are
free counting every tone in flight, and no tone was taken in the last cycle (last three
cycles at ``LANES = 2``). A tone is taken whole at one edge, so ``tone_valid`` may be
held high for any time, and the block takes one tone every two cycles (four at
``LANES = 2``) while credits last. ``tone_valid`` may fall again before a tone is
taken. ``tone_data`` and ``tone_sof`` are read only at the edge that takes a tone.

Weight port
~~~~~~~~~~~

``wgt_ready`` is a register output, high whenever the ``clk`` domain is out of reset. A
word taken at an edge is written one edge later into macro ``wgt_addr[2:0]`` of the
shadow bank that was current at that edge, at address ``wgt_addr[10:3]``. A word with
``wgt_addr[2:0]`` of 6 or 7 is taken and has no effect. Writes do not depend on
``CTRL.ENABLE``.

LLR port
~~~~~~~~

``llr_valid`` is a register output. A presented beat stays on ``llr_data`` and
``llr_sof`` unchanged until the edge at which ``llr_ready`` is high. Beats leave in the
order of their tones, two a tone, streams 0 and 1 first. Latency from the edge that
takes a tone to the edge after which its second beat is presented is 13 cycles at
``LANES = 4`` and 15 at ``LANES = 2``, when ``llr_ready`` was high at the four edges up
to the one after which the beat is presented, and every earlier beat had been taken by
then.

APB registers
-------------

The slave is APB3 with wait states. ``paddr[1:0]`` are ignored. Accesses to the
registers of the ``pclk`` domain (``ID``, ``PARAM``, ``CTRL``) end in the access phase's
second cycle, after one wait state. The others need the ``clk`` domain, and end with ``pready`` after a
four-phase request and acknowledge, within 8 ``pclk`` cycles of the first cycle of
the access phase whatever ``rst_n`` does.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - pclk
     - read
     - ``[31:8]`` ``0x5344_4D``, ``[7:0]`` REVISION
   * - ``0x0004``
     - ``PARAM``
     - pclk
     - read
     - ``[2:0]`` LANES
   * - ``0x0008``
     - ``CTRL``
     - pclk
     - read, write
     - ``[0]`` ENABLE (reset 0)
   * - ``0x000C``
     - ``CFG``
     - clk
     - read, write when idle
     - ``[7:0]`` GROUP_M1 (reset 3), ``[19:8]`` SYMBOL_M1 (reset 1023),
       ``[28:24]`` LLR_SHIFT (reset 8)
   * - ``0x0010``
     - ``STATUS``
     - clk
     - read, write 1 to clear
     - ``[0]`` ENABLED, ``[1]`` BUSY, ``[2]`` PENDING, ``[3]`` BANK, ``[8]`` SPLIT,
       ``[9]`` INCOMPLETE (release 1.2)
   * - ``0x2000`` to ``0x3FFC``
     - ``PRIOR``
     - clk
     - read, write when idle
     - ``[15:0]`` entry 2q, ``[31:16]`` entry 2q+1 of one profile

Unlisted bits read as 0 and ignore writes. An access to any other address, a write to
``ID`` or ``PARAM``, and a read of a prior-table copy that does not exist end with
``pslverr``, ``prdata`` of 0 and no effect.

``ID`` reads ``0x5344_4D02`` in this release, as in every release from 1.2 on; release
1.1 read ``0x5344_4D01``. Bits 31:8 are fixed. Each bit of
REVISION is driven by a tie cell of its own rather than by logic, so a later revision
can be set by a change of metal alone, by moving a bit's net to a tie cell of the other
polarity placed beside it.

``CTRL.ENABLE`` lets the datapath take tones. A ``CTRL`` write sets ENABLE at the edge
that ends the first cycle of its access phase, one ``pclk`` edge before the access ends.
The ``clk`` domain sees a change two to three ``clk`` cycles later. After a reset of the ``clk`` domain it takes no tone until
it has seen ENABLE low and then high, so software clears ENABLE, writes ``CFG`` again
and sets ENABLE. The tone index is kept when ENABLE falls and rises, and restarts at 0
after a ``CFG`` write.

``CFG`` fields: GROUP_M1 is the number of tones in a group less one (1 to 256),
SYMBOL_M1 the number of tones in an OFDM symbol less one (1 to 4096), and LLR_SHIFT the
right shift applied to each raw LLR before saturation.

``STATUS`` fields: ENABLED is the ``clk`` domain's view of ``CTRL.ENABLE``, held at 0
after a ``clk``-domain reset until ENABLE has been seen low. BUSY is
high while any tone is between the edge that took it and the edge that writes its last
beat into the output buffer. PENDING is high while any beat waits to be taken, on ``llr_data``, in the skid or in
the buffer.
BANK is the active bank. SPLIT is set when a swap falls inside a record (see the design
specification) and is cleared by writing 1 to bit 8; the write has no other effect and
is allowed whenever the ``clk`` domain is out of reset. A swap that sets SPLIT at the
edge where the clear arrives leaves it set.

INCOMPLETE (release 1.2) is set when word 0 of any group is accepted while a record is
open, that is, after an edge that accepted a word 0 and before any edge that accepted a
word 5. The open record was abandoned, so its group holds words of two records. The
word 0 itself opens a new record as usual. INCOMPLETE is cleared by writing 1 to bit 9,
a write that has no other effect and is allowed whenever the ``clk`` domain is out of
reset. A word 0 that sets INCOMPLETE at the edge where the clear arrives leaves it set.
Writing 1 to bits 8 and 9 together clears both flags. A ``clk``-domain reset clears
INCOMPLETE and the open record, and a ``pclk``-domain reset alone keeps it. Release 1.1
has no INCOMPLETE flag, and bit 9 reads 0 there.

SPLIT and INCOMPLETE are independent. A word 0 accepted at a swap edge while a record is
open sets both, because the swap falls inside the open record and the word 0 abandons
it. A record written whole, words 0 to 5 in order, sets neither, whatever the gaps
between its words and between records.

The block is *idle* when ENABLED and BUSY are both low. Beats waiting in the output
buffer do not count.

Prior tables
~~~~~~~~~~~~

Each lane has its own copy of the 64 profiles. A ``PRIOR`` address is
``0x2000 + 0x800 L + 0x20 p + 4 q``, with the lane ``L`` (0 to 3), the profile ``p``
(0 to 63) and the pair ``q`` (0 to 7). A read returns entries ``2q`` and ``2q+1`` of
profile ``p`` from lane ``L``'s copy, and fails for ``L >= LANES``. A write sets those
two entries in every lane's copy, whatever ``L`` is, by reading the profile's word,
replacing the 32 bits and writing it back in each copy in the same cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a weight write and a ``tone_sof`` tone taken at one edge
     - the write goes to the new shadow bank (the bank that was active before)
   * - weight writes before, at and after a swap
     - before: the old shadow, which becomes active; at and after: the new shadow
   * - a record's word 0 before a swap and word 5 at or after it
     - words go to different banks, and ``STATUS.SPLIT`` is set
   * - word 0 of any group accepted while a record is open (release 1.2)
     - the word is written and opens a new record; ``STATUS.INCOMPLETE`` is set
   * - word 0 accepted at a swap edge while a record is open (release 1.2)
     - the word goes to the new shadow bank; ``STATUS.SPLIT`` and ``STATUS.INCOMPLETE``
       are both set
   * - records written whole, back to back or with gaps
     - neither SPLIT nor INCOMPLETE is set
   * - a tone and a weight write on the same group at one edge
     - never on one macro: the tone reads the active bank and the write goes to the
       shadow
   * - tones before the first ``tone_sof`` after a reset
     - read bank 0 as it stands, with groups counted from the reset
   * - ``CFG`` or ``PRIOR`` write, or ``PRIOR`` read, while not idle
     - ``pslverr``, nothing changes, and the LLRs of the traffic are unchanged
   * - ``CTRL`` write while running
     - takes effect; ENABLE low stops new tones within one edge after the ``clk`` domain
       sees it (one more tone may be taken at that edge, because ``tone_ready`` is a
       register), and the tones in flight finish
   * - ``STATUS`` read, or SPLIT or INCOMPLETE clear, while running
     - allowed
   * - INCOMPLETE clear at the edge where a word 0 sets it (release 1.2)
     - INCOMPLETE stays set
   * - ``STATUS`` write with bits 8 and 9 both 1 (release 1.2)
     - SPLIT and INCOMPLETE are both cleared; a flag that is set again at that edge
       stays set
   * - ``llr_ready`` low with the output buffer full
     - ``tone_ready`` stays low; tones in flight complete into their reserved slots;
       nothing is lost or repeated
   * - any access that needs the ``clk`` domain while ``rst_n`` is low or in the 4
       ``pclk`` edges after it rises
     - from the fourth ``pclk`` edge after ``rst_n`` falls until it rises, such an access
       ends with ``pslverr`` within 4 ``pclk`` cycles of the access phase; from the fall
       to that edge, and in the 4 edges after the rise, it may also be served normally
   * - ``rst_n`` asserted during such an access
     - it ends with ``pslverr``, or normally if the ``clk`` side finished it first;
       after ``pslverr`` from such an abort the access may or may not have taken
       effect (a ``PRIOR`` write is in every copy or in none; ``CFG`` and ``STATUS`` are
       reset anyway)
   * - ``ID``, ``PARAM`` and ``CTRL`` while ``rst_n`` is asserted
     - served normally
   * - any access from the fourth ``pclk`` edge after ``presetn`` falls until the
       ``pclk`` domain leaves reset
     - ``pready`` stays low; an access phase still held when the ``pclk`` domain leaves
       reset is served as a new access; accesses that end in the first three edges after
       ``presetn`` falls are served normally
   * - ``presetn`` during an access that needs the ``clk`` domain
     - the ``pclk`` side abandons it; the ``clk`` side finishes what it began. The master
       may drop the access when ``presetn`` falls or hold it through the reset; the next
       access is served normally either way
   * - ``rst_n`` with ``tone_valid`` and ``wgt_valid`` high
     - transfers continue for three or four edges after ``rst_n`` falls and are taken
       whole; the ports then go low; weight words taken before that reach their macros;
       tones in flight are flushed and give no beats
   * - ``presetn`` alone during traffic
     - ``CTRL.ENABLE`` clears at the fourth ``pclk`` edge after ``presetn`` falls and
       the ``clk`` domain stops taking tones two to three ``clk`` edges later; the tones
       taken until then finish and their beats leave normally
   * - first access after a reset ends
     - the first tone and weight word after ``rst_n`` ends complete as in steady
       operation (tones once ENABLE has been cleared and set again); the first APB access
       after ``presetn`` ends, and the first ``clk``-domain access from 4 ``pclk`` edges
       after ``rst_n`` rises, are served normally

Reset values
------------

After ``rst_n``: ``tone_ready``, ``wgt_ready``, ``llr_valid``, ``llr_sof`` and
``wgt_swap`` low; the pipeline and output buffer empty; bank 0 active; tone index 0;
``CFG`` at its reset value; SPLIT and INCOMPLETE clear, and no record open. The SRAM
contents are kept.

After ``presetn``: ``CTRL.ENABLE`` clear, ``pready``, ``pslverr`` and ``prdata`` low.
SPLIT, INCOMPLETE and the open record are kept.
