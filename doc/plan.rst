Aragats-SDM design specification
================================

Aragats-SDM is the MMSE-IRC MIMO detector and shaped 1024-QAM soft demapper of a
microwave backhaul modem. It takes one OFDM tone of four received antennas every two
cycles, multiplies it by its tone group's 4x4 complex weights to get four stream
estimates, and turns the I and Q axis of each stream into five max-log LLRs that
include the shaping prior of the stream's profile. The modem carries two instances,
one for each pair of aggregated carriers.

The block is one flat level, ``aragats_sdm``. The datapath runs on ``clk`` at
1.35 GHz (740.7 ps), and registers and prior tables are reached over APB3 on ``pclk``
(100 MHz, asynchronous to ``clk``). It is laid out on ASAP7 with seven metal layers
(M1 to M7) in an L-shaped outline, beside the weight-compute engine, which sits in the
notch.

This document is the specification that the RTL, the reference model (``model/``) and
the testbench are written from. The ports, registers and access rules are in the
interface specification (``doc/interface.rst``).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - tone ingest
     - ``tone_ingest``
     - input register, tone and group counters, bank select, ``tone_ready``
   * - weight store
     - ``weight_store``
     - two banks of six 256x64 SRAMs, write port, bank swap, the 384-bit weight register
   * - weight apply
     - ``weight_apply``
     - sample register, 16 complex (64 real) products a tone in three stages, rounding to z
   * - demapper lane (LANES copies)
     - ``demap_lane``
     - entrance register, u = rho z, prior terms c_j, 32 candidate metrics, ten minimum
       searches, LLR scaling
   * - prior table (one a lane)
     - ``prior_table``
     - one 64x256 SRAM, read every cycle in traffic, read-merge-write from APB
   * - LLR output
     - ``llr_output``
     - output buffer in one slice a lane, credits, skid, ``llr_valid``
   * - control
     - ``apb_regs``, ``cfg_sync``
     - APB3 slave, registers, four-phase request to the ``clk`` domain, prior access
   * - clocking and test
     - ``reset_sync``, ``clock_gate``, ``sync_2ff``
     - reset synchronizers and their delay stages, clock gates, synchronizers

The sizing parameter ``LANES`` is 4 (planned) or 2. A value of 3 stops elaboration,
because a tone's eight PAM axes do not divide among three lanes without a
rate-matching buffer.

Pipeline
--------

At ``LANES = 4`` a tone takes two cycles in the product trees: streams 0 and 1 in
the first (the first half), streams 2 and 3 in the second. Lane 0 takes the I axis and
lane 1 the Q axis of the even stream of a half, lanes 2 and 3 the I and Q axis of the
odd stream. At ``LANES = 2`` a tone takes four cycles, one stream a cycle, and lane 0
takes the I axis and lane 1 the Q axis of that stream.

Register stages for one tone at ``LANES = 4``, counted in ``clk`` edges after the edge
that accepts it (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Captured
   * - 0
     - tone in the input register beside the pins, with a registered copy of the
       acceptance; the tone index, group address and bank select follow in cycle 0
       from counters that step at edge 1
   * - 1
     - weight macros sample the group address
   * - 2
     - 384-bit weight word in the weight register, the tone's samples, Booth encoded, in
       the sample register
   * - 3
     - partial products of each stream of the first half, reduced to three carry-save
       rows an antenna
   * - 4
     - the four antennas and the rounding half step reduced to a carry-save pair;
       each stream's reload strobe, from its fields against the tags
   * - 5
     - z of the first half, shifted and saturated; on a reload, the stream's prior
       macros sample its profile index
   * - 6
     - the Booth digits of ``|z|``, its sign, rho and ``3 rho`` in each lane's entrance
       register; on a reload, the lane's half of the prior word and rho in its prior
       word register
   * - 7
     - ``|u|`` and ``3 |u|``; on a reload, the lane's eight prior terms c_j in the
       half's held set
   * - 8
     - 32 candidate metrics a lane
   * - 9, 10
     - ten minimum searches, in two stages
   * - 11
     - LLRs scaled and saturated to 6 bits
   * - 12
     - first beat (streams 0 and 1) presented on ``llr_data``
   * - 13
     - second beat (streams 2 and 3) presented

The second half runs one edge behind the first. The latency, from the edge that
accepts a tone to the edge after which its last beat is presented, is 13 cycles at
``LANES = 4``. At ``LANES = 2`` the fourth stream enters two cycles later, so the
latency is 15 cycles. The limit is 16 cycles at both sizes. A stage added at
``LANES = 4`` costs the same at ``LANES = 2``, so the reserve is one stage.

Every stage advances on its valid bit and nothing inside the pipeline stalls. The weight
and sample registers load together at edge 2 and hold for the cycles that the product
trees read them. Each half carries its own rho fields and profile indices down the
pipeline beside its data, because the weight register already holds the next tone's
word when the prior macros are read and u and c_j are made. Weight apply compares each
stream's rho and profile with its tags as they leave the product stage and registers
the result, the reload strobe, at edge 4 + h (see Held prior terms). Only on a reload
do the stream's two prior macros sample its profile index, at edge 5 + h. At edge
6 + h each lane registers its half of the word, 128 bits that hold its eight terms, in
its prior word register beside the entrance register, with the half's rho. The term
stage subtracts each stored log-prior from its scaled rho and loads the result into
the half's held set at edge 7 + h, and the metric stage chooses the set of its half.
The registered ``tone_ready`` is low for one cycle after
each acceptance at ``LANES = 4`` (three cycles at ``LANES = 2``), so a tone is never
accepted while the product trees still need the one before. That gives the planned
throughput of one tone every two cycles (every four at ``LANES = 2``).

Up to release 1.2 a 256-bit word register in each prior table took the macro's output
one edge after the read, and the term stage read that register. At full load it loaded
on every cycle, and its 1,024 flip-flops drew 2.68 mW, with another 0.86 mW in their four
clock gates and trees, out of the 89.8 mW of the block's own cells (run ``power-1.2``).
Release 2.0 removed it, and the term stage's prior input started at the macro's clock
to output (240 ps at SS with the typical view's derate). Release 2.2 times the macros by
their corner views, 346.8 ps at SS, and brings a narrower register back: each lane
keeps only its own 128 bits and loads them only on a reload, in 512 flip-flops that
stay still at full load between reloads (see Release 2.2 SRAM read stages).

Arithmetic
----------

All quantities are two's complement integers unless called unsigned. The reference
model is bit-exact to this section, and every rounding and saturation point is listed
here.

Samples and weights
~~~~~~~~~~~~~~~~~~~

``tone_data`` holds four antennas. Antenna ``a`` (0 to 3) takes bits
``[24a+23:24a]``, with the I sample ``y_I[a]`` in ``[24a+11:24a]`` and the Q sample
``y_Q[a]`` in ``[24a+23:24a+12]``, both 12-bit signed.

A tone group's record is 384 bits, written as six 64-bit words. Word ``k`` is bits
``[64k+63:64k]`` of the record and is held in macro ``k`` of a bank, at the group's
address.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - ``[20e+9:20e]``, e = 4s + a, e = 0 to 15
     - real part of the weight W[s][a] of stream s and antenna a, 10-bit signed
   * - ``[20e+19:20e+10]``
     - imaginary part of W[s][a], 10-bit signed
   * - ``[320+16s+9:320+16s]``, s = 0 to 3
     - noise scale rho of stream s, 10-bit unsigned
   * - ``[320+16s+15:320+16s+10]``
     - shaping-profile index of stream s, 6-bit unsigned

Weights are in units of 1/256, so a weight of 256 is 1.0.

Weight apply
~~~~~~~~~~~~

For stream ``s`` the two sums are exact (25 bits are enough):

.. code-block:: none

   acc_I[s] = sum over a of ( Wr[s][a] * y_I[a] - Wi[s][a] * y_Q[a] )
   acc_Q[s] = sum over a of ( Wr[s][a] * y_Q[a] + Wi[s][a] * y_I[a] )

Each is rounded half up and saturated to a 10-bit estimate in units of 1/8 of a level
step:

.. code-block:: none

   z = clamp( (acc + 16) >>> 5, -512, 511 )

where ``>>>`` is an arithmetic shift (a floor division by 32). The constellation
levels of one axis are ``a_i = 2i - 31`` for ``i = 0`` to ``31`` in units of z / 8, so
a noiseless symbol at level ``a`` gives ``z = 8a``.

Candidate metrics
~~~~~~~~~~~~~~~~~

For one axis with estimate ``z``, noise scale ``rho`` and the prior word of the
stream's profile, the metric of level ``i`` is, up to a term common to all levels,

.. code-block:: none

   4 rho (z/8 - a_i)^2 - lambda_j     with j = (|a_i| - 1) / 2

where ``lambda_j`` is the stored log-prior of amplitude ``2j + 1``. Dropping
``4 rho (z/8)^2`` leaves the exact integer form that the hardware computes:

.. code-block:: none

   u    = rho * z                          (20-bit signed)
   c_j  = 4 * rho * (2j + 1)^2 - lambda_j  (j = 0 to 15, 24-bit signed)
   m_i  = c_j(i) - a_i * u                 (i = 0 to 31, 26-bit signed)

A likelier amplitude has a larger (less negative) ``lambda_j`` and so a smaller
metric. ``lambda_j`` is therefore a natural log-prior scaled to the metric units, which
are those of ``4 rho`` times a squared distance in level steps. The weight-compute engine
chooses rho, and the prior loader scales the log-priors to match: with a noise
variance ``sigma^2`` per axis in level steps, ``rho = K / (2 sigma^2)`` and
``lambda_j = 4 K ln P(j)`` for the same scale ``K``, so that a metric is ``4 K`` times
the negative log-likelihood of the level. For example ``sigma^2 = 1`` and ``K = 8``
give ``rho = 4`` and 32 metric units a nat. A table entry is 16-bit signed
and must not be positive; the hardware does not check that.

Labels and LLRs
~~~~~~~~~~~~~~~

Level ``i`` carries a 5-bit label: a sign bit ``b0 = 1`` for a negative level
(``i <= 15``) and 0 for a positive one, and four amplitude bits ``b1`` to ``b4``, the
binary-reflected Gray code of ``j``, most significant bit first
(``g = j ^ (j >> 1)``, ``b1 = g[3]``, ``b4 = g[0]``). The sign is the parity bit and the
amplitude the shaped part, as in probabilistic amplitude shaping, and neighbouring
levels differ in one bit.

For each bit ``k`` of the axis:

.. code-block:: none

   raw_k = min{ m_i : label bit k of i is 1 } - min{ m_i : label bit k of i is 0 }
   llr_k = clamp( (raw_k + h) >>> LLR_SHIFT, -31, 31 ),  h = 2^(LLR_SHIFT-1), or 0 when LLR_SHIFT = 0

Each minimum is the exact minimum over its sixteen levels. ``raw_k`` fits 25 bits
signed for a table without positive entries (its magnitude stays below 12,900,000),
and the rounding is done at full width, so every LLR is 0 for ``LLR_SHIFT`` of 26 or
more. The hardware keeps 27 bits, so a positive entry gives the exact result too. A positive LLR means that 0
is the likelier value. The closed-form shortcut of uniform Gray demapping is not used,
because it is wrong with shaped priors. ``LLR_SHIFT`` is a field of ``CFG``.

LLR beat
~~~~~~~~

A beat holds the LLRs of two streams, the even stream ``s = 2h`` and the odd stream
``s = 2h + 1`` of half ``h``. LLR ``n`` (0 to 19) of the beat is
``llr_data[6n+5:6n]``, with ``n = 10 p + 5 x + k`` for the stream's place ``p`` in the
beat (0 even, 1 odd), the axis ``x`` (0 for I, 1 for Q) and the label bit ``k``. A tone
gives two beats, streams 0 and 1 then streams 2 and 3, at both sizes. ``llr_sof`` is high
with the first beat of a tone that came with ``tone_sof``.

Worked example
~~~~~~~~~~~~~~

One axis with ``z = 16`` (two level steps above zero), ``rho = 1`` and
``LLR_SHIFT = 0``, with a prior word whose first two entries are
``lambda_0 = -21`` (amplitude 1) and ``lambda_1 = -23`` (amplitude 3), and
``lambda_j = -100`` for every other amplitude. Then ``u = 16``, and levels 1 and 3 have
the same distance to z (one step), so the prior decides between them.

.. list-table::
   :header-rows: 1

   * - Level a
     - j
     - label b0..b4
     - c_j
     - m = c_j - a u
   * - +1
     - 0
     - 0 0000
     - 4 + 21 = 25
     - 9
   * - +3
     - 1
     - 0 0001
     - 36 + 23 = 59
     - 11
   * - -1
     - 0
     - 1 0000
     - 25
     - 41
   * - +5
     - 2
     - 0 0011
     - 100 + 100 = 200
     - 120
   * - -3
     - 1
     - 1 0001
     - 59
     - 107

Every other level has a metric above 120. The minimum metric is 9 at level +1. Its
closest rivals are level +3 for bit b4 and level -1 for the sign, so
``raw_0 = 41 - 9 = 32`` and ``raw_4 = 11 - 9 = 2``. For b1, b2 and b3 the best levels
with the bit at 1 are +17, +9 and +5 (j = 8, 4 and 2, labels 0 1100, 0 0110 and
0 0011). With ``c_8 = 4 * 289 + 100 = 1256`` and ``c_4 = 4 * 81 + 100 = 424`` that gives
``raw_1 = 1256 - 17 * 16 - 9 = 975``, ``raw_2 = 424 - 9 * 16 - 9 = 271`` and
``raw_3 = 120 - 9 = 111``.

.. list-table::
   :header-rows: 1

   * - LLR_SHIFT
     - llr_0
     - llr_1
     - llr_2
     - llr_3
     - llr_4
   * - 0
     - 31
     - 31
     - 31
     - 31
     - 2
   * - 3
     - 4
     - 31
     - 31
     - 14
     - 0

With uniform priors (every ``lambda_j`` equal) level +3 would tie with +1 and give
``llr_4 = 0``, and with ``lambda_0`` and ``lambda_1`` added with the wrong sign it
would give -2. The
testbench checks this case against these hand-worked figures, apart from the model.

Weight banks, groups and frame start
------------------------------------

The weight store has two banks, each of six ``fakeram_256x64`` macros. After a
``clk``-domain reset bank 0 is active and bank 1 is the shadow.

A frame starts with a tone that comes with ``tone_sof``. The banks swap at the edge that
accepts that tone: it and every later tone read the new active bank, and every weight
write accepted at that edge or later goes to the new shadow bank. A tone's read and a
write both reach the macros exactly one edge after their acceptance, each on the bank
chosen at its own acceptance edge, so a read and a write never meet on one macro.
``wgt_swap`` is high for one cycle, from the edge after the swap edge, because the
register that drives it sits at the notch, far from the tone pins. Tones accepted before the
first frame start after a reset read bank 0 as it stands.

A record must not straddle a frame start. The write port keeps one open-record flag:
word 0 of any group opens a record and word 5 of any group closes it. Records must
therefore be written one at a time, words 0 to 5 in order. If a swap sets SPLIT at the
edge where an APB write clears it, SPLIT stays set.
If a swap edge falls after the edge that accepted a record's word 0 and at or before the
edge that accepts its word 5, ``STATUS.SPLIT`` is set and stays set until it is cleared over APB, because
that group then holds words from two frames. Word 0 accepted at the swap edge itself
opens a record in the new shadow bank and is not split. A write to word 6 or 7 is
accepted and has no effect.

Release 1.2 also flags a record that is abandoned. A word 0 accepted while a record is
open sets ``STATUS.INCOMPLETE``, because the open record's group then holds words of two
records, and the word 0 opens its own record as usual. The flag is a register beside the
open-record flag, set one edge after the word 0 is accepted (at the edge that writes it
to its macro), from the open-record flag as it stood before that word. It is cleared by
an APB write of 1 to bit 9, taken straight from the check state of the ``clk``-domain
command, and by a ``clk``-domain reset. A set wins over a clear at the same edge, as for
SPLIT. Release 1.2 is a metal-only change of release 1.1 (see Metal-only ECO), so the
flag and its read path are wired from spare cells.

The tone index counts the tones of one OFDM symbol. It is 0 for the first tone after a
reset, for a tone that comes with ``tone_sof``, for the first tone after a ``CFG``
write, and for the tone after the last tone of a symbol, which is tone
``SYMBOL_M1`` of the symbol (``CFG.SYMBOL_M1`` is the number of tones in a symbol less
one). A frame may hold several symbols, and the banks swap only at ``tone_sof``. Stopping
and restarting with ``CTRL.ENABLE`` keeps the tone index, so a symbol paused in the
middle goes on where it stopped. The
group index of a tone is its tone index divided by the group size
(``CFG.GROUP_M1 + 1``), held at 255 once the quotient reaches 255.

Backpressure
------------

The pipeline never stalls. The LLR output holds 16 beats (13 buffer entries, the two-entry skid and the port
register) and keeps a credit for each. A tone is accepted only when at least two credits are free, counting
the beats of every tone in flight, so a beat never finds the buffer full. While
``llr_ready`` stays high the block runs at full rate, and when the buffer is empty a
beat leaves in the cycle after it is made (edges 12 and 13 above). ``llr_ready`` is
registered before it reaches the buffer pointers, and a two-entry skid register at the
outputs takes the beat already on its way when ``llr_ready`` falls. Beats leave in the
order their tones were accepted, and no beat is lost or repeated while ``llr_ready``
is low for any length of time.

A tone's two credits are counted from the cycle after the edge that accepts it, and
come back one at a time through a registered copy of each transfer
(``llr_valid`` and ``llr_ready`` high at an edge). The registered ``tone_ready`` sees
the returned credit at the edge after the transfer. The second beat leaves at edge 14
at the earliest, so a tone's credits can serve a new tone at edge 16, and at one tone
every two cycles ``2 x 16 / 2 = 16`` slots are exactly enough. A longer loop, such as a
third register on the return or a reserve stage used in the pipeline, needs two more
slots (18), because 16 then give about 2.125 cycles a tone. The buffer can only grow
while the three output slots are full, so it never holds more than 13 beats.
The buffer is built as one slice a lane, each of ``120 / LANES`` bits, placed beside
its lane and its pins, with shared pointers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - ``clk``
     - 740.7 ps
     - 10 ns
     - 22 ps, 8 ps
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - 250 ps, 8 ps

The clocks are asynchronous. Every crossing is bounded by a maximum delay of one
``clk`` period that ignores clock latency, with its hold check removed, and there are
no clock groups. The crossings are:

* ``CTRL.ENABLE``, and each domain's reset state, through two-flop synchronizers
  (``sync_2ff``);
* a four-phase request and acknowledge for every APB access that needs the ``clk``
  domain (``CFG``, ``STATUS`` and the prior tables). The request synchronizer
  qualifies the held address and write data, and the acknowledge synchronizer the read
  data and error flag.

Data registers on a crossing are never reset, so a reset of the sending side cannot
change data under a request in flight.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are
asynchronous at the pins. Each enters a reset synchronizer in its own domain (two
flip-flops S1 and S2 with an asynchronous clear, which assert at once and release after
two edges). ASAP7 has no scan flip-flop with an asynchronous reset, so every other
register has a synchronous reset, and the synchronizer's output passes three plain
stages D1, D2 and D3 on its own clock before it resets anything. D1 and D2 make the
assertion synchronous as well, so no register sees its reset change close to its clock
edge. In the ``clk`` domain the ready and valid port registers (``tone_ready``,
``wgt_ready``, ``llr_valid``) take the reset from D2, and the logic behind them from D3,
one edge later. The ports are plain register outputs.

So when ``rst_n`` falls between edges E0 and E1, D2 is low after E2 and the port
registers clear at E3 (E4 if D1 goes metastable at E1). Transfers at E1, E2 and E3 are
taken by logic that is not yet in reset, and the logic resets at E4 (E5). When ``rst_n``
rises, S2 rises after two edges, the ports can come up one edge before the logic is
released, and the first transfer that they allow meets logic out of reset. No port
accepts a transfer while the logic behind it is in reset. The ``pclk`` domain uses the
same chain, with D2 for the APB outputs (``pready``, ``pslverr``, ``prdata``) and D3 for
the rest. A ``CFG`` write or a SPLIT clear that completes at the edge where the reset
acts reports success and is then undone by the reset. ``CTRL.ENABLE`` may rise during a
prior read-merge-write, which is safe because the first prior read of traffic comes at
least seven edges after the ``clk`` domain sees ENABLE, and the write ends two edges
after the idle check.

A reset of the ``clk`` domain alone flushes the pipeline and the output buffer, returns
the active bank to 0, clears ``STATUS.SPLIT``, ``STATUS.INCOMPLETE`` (release 1.2) and the
open record, sets ``CFG`` to its
reset value, and holds ``tone_ready``, ``wgt_ready`` and ``llr_valid`` low until it
ends. After it, the ``clk`` domain takes no tone until it has seen ``CTRL.ENABLE`` low
and then high again, because its configuration is back at the reset values while the
``pclk`` domain may still hold ENABLE high. ``STATUS.ENABLED`` reads 0 until then. A weight write accepted before the ports went low reaches its macro. The SRAM
contents are kept. An APB access that needs the ``clk`` domain during that reset
ends with ``pslverr`` (``doc/interface.rst`` gives the windows).

A reset of the ``pclk`` domain alone clears ``CTRL.ENABLE`` one edge after D3 falls, so the
datapath stops accepting tones two to three ``clk`` edges after that (a tone is taken
whole in one cycle, so it stops at a tone boundary) and finishes the tones in flight. ``pready`` is low while the ``pclk`` domain is in reset.

A master that is reset by ``presetn``, as the bridge that masters an APB bus normally
is, drops its access when the pin falls and starts the next one at the first edge after
the pin rises, while D2 and D3 take the reset only from the third and fourth edges after
the fall, and a pulse between two edges can end before any edge samples it. So the APB
sequencer notes whether the master has left the access that it serves: ``psel`` or
``penable`` low at any edge while it waits in ``WAIT_LOW`` or ``WAIT_ACK``. The response of
an access so left never reaches the bus. In ``WAIT_LOW`` it raises no request and returns
to ``IDLE``; in ``WAIT_ACK`` it completes the handshake that it began, with the
acknowledge or the abort, without raising ``pready``. The next access then starts from
``IDLE`` as a new access, and a master that holds its access phase through the reset is
served as before.

Each side sees the other's reset through a synchronizer and treats it as an abort.
After its own reset a side ignores a request until it has seen it low once. The
request and acknowledge synchronizers and the held data are not reset, so a
synchronizer never shows its reset value as a request that was seen low. The abort
flag that the ``clk`` side sends is "in reset, or out of reset with the request not yet
seen low", so it stays up until the ``pclk`` side has aborted and dropped its request,
whatever the length of the reset pulse.

Test
~~~~

Modes are ``func`` and ``shift``. Every flip-flop is a scan flip-flop except the two
stages of each reset synchronizer. There are 32 chains at 100 MHz. Chain 31 holds the
``pclk`` domain and chains 0 to 30 the ``clk`` domain, balanced by length, so no chain
mixes the clocks. ``scan_en`` drives the test enable of every clock gate, and
``test_mode`` takes the reset synchronizers out of the path so that the pins control
reset in test. The scan ports are declared in the RTL, with ``scan_out`` tied low there.
Flip-flops are swapped to scan flip-flops after the floorplan and stitched by location
after the first global placement. No chain ends on a synchronizer's first stage.

Pipeline registers are clock gated by their valid bits through the ``clock_gate``
wrapper of the kit's integrated clock gate. The port registers sit on leaves of equal
depth, so that their clock arrivals stay within the port skew window.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
   * - ``fakeram_256x64``
     - 12
     - weight banks, six each, word k of the record in macro k
     - 16.72 x 42.0
   * - ``fakeram7_64x256``
     - 4 (2 at ``LANES = 2``)
     - prior tables, one a lane, word = profile
     - 33.25 x 46.8

Each macro stands behind its own wrapper (``sram_256x64``, ``sram_64x256``). A macro's
output is used only in the cycle after its read, because the output is unknown in any
cycle without a read. The weight register, the lanes' prior word registers and the
prior read-back registers load from it at the next edge, and a prior write merges into
it in that cycle. The kit's model of ``fakeram_256x64`` ORs a
write into the old word and ``fakeram7_64x256`` ships no model, so the project writes
its own behavioural model of both.

A prior table word holds one profile: ``lambda_j`` of amplitude ``2j + 1`` is in bits
``[16j+15:16j]``.

SRAM timing views
~~~~~~~~~~~~~~~~~

The kit gives both macros one timing view, at the typical corner (0.7 V, 25 C): 218 ps
clock to output and 50 ps of setup and of hold. Every step that times the macros
(synthesis, the layout's slow and fast corners, the hold report, the hand-off timing
models and both sign-off configurations) reads three views of each that the build
writes from the kit's own (``scripts/sram_corner_views``, ``make sram-views``):

- slow: the typical view with every delay, output transition, setup and hold value
  multiplied by k_SS, the largest SS-to-TT ratio over every entry of the
  clock-to-output tables (rise and fall) of the kit's LVT ``DFFHQNx1`` and ``SDFHx1``;
- fast: the typical view with every delay and output transition multiplied by k_FF,
  the smallest FF-to-TT ratio over the same tables, its setup values as typical, and
  each hold value raised by the largest TT-to-FF rise over the hold tables of the same
  two flip-flops, because a faster corner is not taken to shorten a hold time;
- typical: the kit's view.

Pin capacitances and the minimum clock period (157 ps) stay as typical. The script
takes the ratios from the installed Liberty on each run, writes them into the views'
first line and stops when it cannot find or read a view, a cell, a table or a ratio.
Every view leaves out the kit's placeholder power tables, because sign-off adds the
SRAM power of the specification to each macro. The installed kit gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Set by
   * - k_SS
     - 1.5150
     - ``DFFHQNx1`` clock to ``QN``, rise
   * - k_FF
     - 0.7028
     - the same entry
   * - hold rise TT to FF
     - 11.42 ps
     - ``SDFHx1`` scan enable, rise
   * - clock to output, SS / FF
     - 330.3 / 153.2 ps
     -
   * - setup, SS / FF
     - 75.8 / 50.0 ps
     -
   * - hold, SS / FF
     - 75.8 / 61.4 ps
     -

The macros take the design's 5% derates like every cell, so sign-off times a read at
346.8 ps late at SS and 145.6 ps early at FF. These views are the project's own
modelling, not the memory vendor's, so every figure of a path through an SRAM is an
estimate. Up to release 2.1 the typical view served every corner with a 10% derate,
240 ps clock to output and 55 ps setup.

A ``PRIOR`` access is served by the ``clk`` domain's sequencer, which steps through
CHECK, READ, WORD and MERGE, and then REPLY for a read. Every copy's macro samples the
profile at the end of READ, and its output stands on the read pins during WORD. A write
replaces its 32 bits in that output and writes the word back at the end of WORD, in
every copy at the same edge. A read registers its pair in the lane's read-back register
at that edge, and the response takes the pair at the end of REPLY. MERGE leaves the
macros alone. It is kept so that every access takes the same number of cycles as in
release 1.2.

Floorplan
---------

The outline is an L in a bounding box of 1.6:1, with the north-east corner (40% of the
width and 45% of the height) left for the weight-compute engine. Utilization is
standard cells, taps and macros over the L-shaped core, 56% at the start. The outline
is fixed at RTL freeze from the synthesized area. The plan's estimate (about
11,300 um2 of cells and 14,650 um2 of macros) gave a box of about 300 x 188 um with a
notch of 120 x 85 um. RTL freeze is at commit ``35cba24``, whose synthesized netlist has
77,824 cells (16 of them SRAMs) and 25,743 um2 of Liberty area, 11,092 um2 of standard
cells and 14,651 um2 of SRAMs. The outline comes from that netlist: 11,239 um2
of cells (LEF sizes), 14,651 um2 of macros and about 205 um2 of taps, so 26,096 um2 in
all, need a core L of 46,600 um2 at 56%. With the core 1.08 um inside the die, a box of
1.6:1 and the notch at 40% x 45%, that is a box of 304.992 x 190.620 um (5,648 sites by
706 rows). The weight-compute engine's corner then begins at x = 0.60 W = 182.995 um
and y = 0.55 H = 104.841 um, and the notch holds all of it. Its inner edges go on the
site and row grid at least 1 um from the centres of the chip grid's M6 and M7 straps,
so the grid does not lose one of them at the notch: the west edge at x = 181.980 um,
1.02 um west of the VDD strap at x = 183 um, and the south edge at y = 103.950 um,
1.05 um south of the VSS strap at y = 105 um. The notch is 123.012 x 86.670 um (40.33%
x 45.47%), the core's L 46,410 um2. ``flow/outline.tcl`` holds these figures, and the
floorplan check fails a notch smaller than 40% x 45% of the box.
On the placed design of the frozen netlist the floorplan check read 56.4% of the L core
at the start and 61.1% after routing (runs ``signoff-3`` and ``signoff-4``), and on
release 2.3's layout, with the notch of 123.012 um, it reads 57.7% and 61.6% (run
``signoff-12``).

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Reason
   * - ingest, APB, test control
     - west strip, about 35 um wide
     - next to their pins
   * - weight store
     - north of the west arm, bank 0 row on top and bank 1 under it, six columns in
       facing pairs, ending 12 um short of the notch's west edge
     - write data enters from the notch, and the 384-bit word leaves south
   * - write port
     - the 12 um column between the store and the notch's west edge
     - room for the ``wgt_data`` pins and the write register
   * - weight apply
     - band under the weight store
     - shortest fan-out of the weight word; tone data arrives from the west
   * - lanes 0 and 1
     - south of the west arm
     - z from the apply band, LLRs to the south pins
   * - lanes 2 and 3
     - the south-east arm
     - keeps wide lane buses away from the notch's inner corner
   * - prior macros
     - one beside each lane, pins facing the lane
     - c_j stays inside the lane

Macros are placed R0 or MY only, because their M4 pins are on a vertical edge. Facing
pin edges get a channel of about 10 um, and macros on the boundary sit flush with the
core edge. The notch holds no row, cell, wire or pin shape.

Pins are on M4 (vertical edges) and M5 (horizontal edges). The west edge carries, from
south to north, the test pins, the tone port, ``clk`` and ``rst_n`` near its middle,
then APB. The south edge carries the LLR pins, each lane's bits under that lane, with
``llr_valid``, ``llr_ready`` and ``llr_sof`` in the middle. At ``LANES = 2`` a lane's
LLRs are two groups of the bus (axis l of both streams), and the pin script places them
by query for the size built. ``wgt_data`` is on the
notch's west edge, and ``wgt_valid``, ``wgt_ready``, ``wgt_addr`` and ``wgt_swap`` on
its south edge near the inner corner. The north and east edges carry no signal pins.

Planned size
------------

The specification planned about 84,000 placed cells. At ``LANES = 4`` synthesis gives
77,872 standard cells and 16 SRAMs, and the layout of run ``signoff-4`` places 89,581
standard cells, 15% more, of which 1,276 are spare cells and revision ties. A
derivative should be planned from this breakdown of the placed cells by origin
(``scripts/cell_breakdown`` on the final DEF, with the release 1.0 layout of run
``signoff-3`` beside it):

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells, ``signoff-4``
     - Cells, ``signoff-3``
   * - synthesis, as the layout keeps it (repair resizes, remaps or removes the rest)
     - 76,455
     - 75,721
   * - logic that repair rebuilt
     - 1,137
     - 1,720
   * - repair buffers (slew, load and setup)
     - 7,626
     - 9,677
   * - hold buffers
     - 1,283
     - 1,126
   * - clock trees, the SRAMs' included
     - 962
     - 945
   * - port buffers
     - 382
     - 383
   * - scan enable tree and scan port buffers
     - 453
     - 495
   * - delay on the test-mode reset path
     - 7
     - 6
   * - spare cells in groups
     - 1,260
     - none
   * - revision ties and their opposites
     - 16
     - none
   * - placed standard cells
     - 89,581
     - 90,073
   * - taps, end caps, fill and decaps (physical only, apart)
     - 127,742
     - 125,244

A lane is about 14,400 of the cells from synthesis, so ``LANES = 2`` places roughly
30,000 fewer. The repair buffers vary most from one layout to the next (4,900 to 9,700
in the trials of runs ``hold-1`` and ``ir-2``, and 7,000 to 14,800 in the trials of the
spare groups). The hold buffers were the largest addition that the flow controls:
5,511 in run ``signoff-2``, three quarters of them on scan hops between flip-flops of
different clock gates and most of the rest on paths that the repair padded beyond its
margin. With the scan chains ordered by clock gate and hold repair that pads nothing
(run ``hold-1``), 1,126 remain, mostly at the input ports with a minimum delay of 0.

Power at full load
------------------

The workload run of the testbench loads the prior tables and the weights first and
then sends tones at full rate. It prints the edges of its steady window as
``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns``, from the seventeenth tone of the
traffic to the last one accepted, and the sign-off's power and IR checks count pin
activity over that window alone, so their figures are those of full load. For the
release 1.2 layout the window runs from 8,070 to 12,597 ns of the 12,623 ns run. Over
the whole run the same layout drew 86.0 mW (35.5 mW without the SRAMs, run
``signoff-5``), because the datapath idles for the first 8 us. Over the window it draws
141.0 mW, 89.8 mW of it in its own cells (run ``power-1.2``).

The tables below come from ``scripts/power_breakdown`` on that run (``make
power-breakdown``). A cell that the layout flow added, such as a repair or clock
buffer, counts in the unit of all the cells it drives, and in top when it drives cells
of several units.

.. include:: power/release_1.2.rst

Four lanes take 63.4 mW, 71% of the block's own power, and weight apply 11.7 mW. The
clock trees and clock gates take 11.7 mW and the registers 35.1 mW, of which about
19.9 mW is the internal power of their clock pins, so about 35% of own power is spent
on the clock itself. SLVT cells are 17% of the logic cells but leak 63% of the 184 uW.

At full load a tone is accepted every second cycle and each half of it moves down the
pipeline on its own cycle, so most stages load every cycle. The gates of all six lane
stages (``demap_lane``), of the prior word register (``prior_table``, removed in
release 2.0), of the product, sum and round stages of weight apply and of the LLR port
register (``llr_output``) are enabled for the whole window. Their 35 gates clock 11,071 registers, which with the
trees behind the gates take 41.7 mW, and gating cannot save any of it at this load. Only
the stages that hold a whole tone load on alternate cycles: the input register
(``tone_ingest``), the sample register (``weight_apply``) and the six 64-bit weight
registers (``weight_store``), 624 registers in all, at 50%. The write register of the
weight store loads on 49.8% of the cycles, because the workload writes the shadow bank
in one stretch with ``wgt_valid`` high for about 2.25 us of the window. The gates of
the prior read-back registers, of the APB side, and of the LLR buffer entries and skids
stay closed, because ``llr_ready`` is held high in the workload and every beat bypasses
the buffer.

The 505 flip-flops on no clock gate take 1.0 mW. The largest groups are the 140 spare
flip-flops (0.24 mW), which the ungated tree clocks although their data is tied, the
32 weight-select copies ``select_q`` of weight apply (0.21 mW), and the hundred
``shift_q`` copies of the LLR shift in the lanes (0.17 mW), which are static in traffic.
Of the registers clocked on every cycle, 1,060 see their data change on fewer than one
cycle in twenty (1.8 mW). So the levers at full load are the number of registers that
load every cycle and the clock power per register (clock pins, leaf buffers and their
wires), the logic (34.3 mW, and 7.5 mW of repair buffers), and for leakage the SLVT
cells. Gating on valid bits alone does not move the full-load figure.

The SRAMs count 50.0 mW as the specification states and 1.2 mW on their pins' nets. At
this activity the static IR drop of the release 1.2 layout is 3.54% (24.8 mV) on VDD,
worst at a leaf clock buffer of weight apply, and 3.63% (25.4 mV) on VSS, worst at the
SRAM clock tree, both over the 3% limit (run ``power-1.2``). The grid's margin given
under Power grid holds for the whole-run average only.

Levers of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 must bring own power at full load to at most 85% of release 1.2's 89.754 mW,
that is 76.29 mW, and leakage to at most 70% of 0.1839 mW, that is 0.1287 mW, while
every timing, IR and SLVT target is still met. Own power is the sign-off's power less
its macro power (``power_mw - macro_power_mw``), as the specification defines it. The
macro power holds the 50 mW stated for the SRAMs and also the switching power of the
nets that the SRAMs drive. Without the prior word register the prior macros' read data
drive the lanes' term logic directly, so the switching on those 1,024 nets now counts
as macro power. It was 1.2 mW in ``power-1.2`` and is 2.2 to 2.6 mW in the layouts
without the register. Own power therefore leaves out about 1.0 to 1.4 mW that the block
still spends, and a comparison of the whole block's power must add it back.

We tried each lever in a full layout of the folded RTL, followed by the sign-off's
power check over the steady window. The layouts form run ``power-2`` and are named
``power-2/<name>`` (``power-2/e7`` for instance). The table compares the runs that
separate a lever, each against the run before the change. Flow WNS is the worst setup
slack in the flow's final report. Its timer uses the same extraction as the timing
views, which must keep the 10 ps setup guard, so a flow WNS under 10 ps leaves the
views short of it.

.. list-table::
   :header-rows: 1

   * - Lever
     - Runs of ``power-2``
     - Own power (mW)
     - Leakage (mW)
     - Flow WNS (ps)
     - On main
   * - clock tree of BUFx4 to BUFx12
     - ``fold`` to ``e2``
     - 92.16 to 92.72
     - 0.1744 to 0.1777
     - 10.44 to 19.13
     - yes
   * - no buffers from setup repair on global routes
     - ``e2`` to ``e7``
     - 92.72 to 87.59
     - 0.1777 to 0.1771
     - 19.13 to 11.48
     - yes
   * - no SLVT from the tree's repair, SLVT priced at 0.3 in synthesis
     - ``e7`` to ``e8``
     - 87.59 to 87.53
     - 0.1771 to 0.1049
     - 11.48 to 11.17
     - the price only
   * - the same, on the RTL without the word register
     - ``c1`` to ``c3``
     - 80.85 to 82.06
     - 0.1347 to 0.0887
     - 13.86 to 12.96
     - the price only
   * - prior word register removed, with threshold voltages by slack and the denser
       supply mesh
     - ``e7`` to ``c1``
     - 87.59 to 80.85
     - 0.1771 to 0.1347
     - 11.48 to 13.86
     - yes
   * - power-weighted synthesis on the workload's port activity
     - ``c3`` to ``c6``
     - 82.06 to 80.57
     - 0.0887 to 0.0779
     - 12.96 to 12.18 (overflow 31 to 51)
     - no
   * - power-weighted synthesis on random activity
     - ``c2`` to ``e9``, and ``c3`` to ``c4``
     - 79.19 in ``e9``, ``c4`` not measured
     - 0.1091 in ``e9``
     - 13.86 in ``e9``, 2.59 in ``c4``
     - yes, with SLVT in the tree's repair
   * - soft placement blockage in front of the prior macros' pin edges
     - ``c3`` to ``c5``
     - 82.06 to 81.53
     - 0.0887 to 0.0917
     - 12.96 to 13.66 (overflow 31 to 16)
     - yes

The clock trees and gates drew 11.7 mW in ``power-1.2``, and the tree was built of
BUFx12 alone. The tree builder now picks each buffer from BUFx4 to BUFx12 and roots the
tree on BUFx12. We expected the smaller leaf buffers to cut the tree's own power, and
``power-2/e2`` took the clock power from 11.48 to 10.29 mW, a tenth, with the skew down
from 41 to 32 ps and the flow WNS up from 10.44 to 19.13 ps. Its own power still rose by 0.56 mW, because the buffers and
inverters outside the tree rose from 20.98 to 22.84 mW in the same run. The design area
in the flow's final report, macros included, grew by 230 um2 (0.8%).

Setup repair on global routes was free to add buffers, and in the first layouts of the
folded RTL it added some 6,700 of them to mend 96 endpoints. Repair buffers took 7.5 mW in
``power-1.2``, and all buffers and inverters outside the clock tree 21.0 mW in
``power-2/fold``. That repair now sizes cells, swaps pins and takes buffers out, but
adds none. In ``power-2/e7`` the buffers and inverters fell from 22.84 to 15.34 mW and
own power by 5.1 mW, the largest gain of any layout lever, while registers and other
logic rose by 2.4 mW. The price is flow WNS, down from 19.13 to 11.48 ps, about what the
new clock tree had gained. The design area fell by 830 um2.

SLVT cells were 17% of the logic cells of ``power-1.2`` and leaked 63% of its 184 uW.
Repair after the clock tree was free to use SLVT and swapped 20,000 to 35,000 cells to
leakier flavours. In these layouts repair after the tree used no SLVT, as on
global routes, and synthesis priced SLVT at 0.3 instead of 0.11. We expected
leakage to fall by about half. In ``power-2/e8`` SLVT fell to 5.4% of the cells (14.1% in
``power-2/e2``) and leakage from 0.1771 to 0.1049 mW (41%) at the same own power. In
``power-2/c3``, on the RTL without the word register, SLVT fell from 11.7% to 4.2% and
leakage by 34%, but own power rose by 1.2 mW, all of it in the logic outside the
clock tree and the registers. The lever costs 0.3 to 0.9 ps of flow WNS and
more global routing overflow (10 to 17 in ``e8``, 14 to 31 in ``c3``). The flow of
release 2.0 keeps the price of 0.3 but lets the tree's repair use SLVT again, because
with power-weighted synthesis (below) a repair without SLVT left 1.4 ps of setup slack
in a trial layout, and with it 14.0 ps, at 6.5% SLVT and 0.098 mW of leakage. Setup
repair on global routes still uses no SLVT.

After detailed routing, logic cells with setup slack to spare take the next higher
threshold voltage (SLVT to LVT, LVT to RVT), in batches from the most slack down, and a
batch's cells that leave a path under 15 ps of slack go back. Registers, clock gates,
clock-tree cells, port drivers and spares keep theirs. A probe on the layout of
``power-2/fold`` changed 27,786 cells and cut the leakage at SS by 8%, but the new input
capacitances took the worst slack from 10.44 to 9.86 ps, so the changed cells on or
beside the worst path now go back until it stands where it did before. The lever only
ever ran together with other changes (``power-2/e5``, ``power-2/c1``), so its own share
at full load was not separated, and the version with the give-back of the worst path
has not been through a full layout yet.

The prior word register loaded on every cycle of the steady window, and its 1,024
flip-flops and their gates and trees drew 3.5 mW in ``power-1.2`` (see Pipeline). In
``power-2/c1``, which also has the threshold voltages by slack and the denser mesh,
the registers fell from 35.86 to 32.50 mW and the clock tree from 10.28 to 9.53 mW
against ``power-2/e7``, 4.1 mW between them against the 3.5 mW expected. Own power
fell by 6.7 mW in all. Of that, 1.0 mW moved to the macro side (see above), so the
block as a whole gained about 5.7 mW. The flow WNS rose to 13.86 ps, so the prior
macro's clock to output did not become the worst path, and the area fell by 390 um2.
``power-2/e5`` kept the register for register accesses alone, idle in traffic, and
its registers drew about the same (32.70 mW against 32.50 mW).

Synthesis can weigh power beside area and timing, with the RTL's clock gates only.
On random activity it gave the lowest own power of the series in ``power-2/e9``,
79.19 mW with a leakage of 0.1091 mW, on ``power-2/c2`` (``c1`` with two M6 straps a
net), whose own power was not measured. On ``power-2/c3`` the same setting left a flow
WNS of 2.59 ps (``power-2/c4``), and that layout was dropped. With the workload's port
activity on main at ``b445ce6`` (``power-2/c6``), own power fell by 1.5 mW against
``power-2/c3`` and leakage to 0.0779 mW, but the global routing overflow rose from 31
to 51. Release 2.0 synthesizes with power weighed on random activity, with no clock
gates of synthesis's own (the RTL places every gate), and lets the tree's repair use
SLVT to keep the setup margin that ``power-2/c4`` lost. In trial layouts own power fell
from 81.9 to 79.5 mW with it, at a leakage of 0.098 mW.

Hold buffers took 0.43 mW in ``power-1.2`` and 0.21 mW (``power-2/c6``) to 0.36 mW
(``power-2/e8``) in the layouts of the series, so a looser hold repair has nothing
worth its risk to give.

Clock gating gives nothing more at full load. Every gate of the lanes is enabled for
the whole steady window, as are those of weight apply's product, sum and round stages
and of the LLR port register (the clock gate table above). A finer gate, or one that
closes earlier, still opens on every cycle at this load, so it saves only at part load,
which the target does not count.

Three levers were ruled out without a layout:

- Lanes 2p and 2p+1 compute the same prior terms, from the same stream, rho and profile.
  In ``power-2/c1`` a lane's term stage draws 0.96 mW in its logic and 1.14 mW in its
  384 registers, so one shared term stage a pair would save about 4.2 mW. But the two
  lanes' regions lie some 70 um apart, and the shared terms would have to cross that
  into stages with 10 to 30 ps of slack. This is the largest lever left.
- A lane that serves one stream for two cycles would hold its terms steady, but it
  needs one more cycle of latency, and the locked testbench checks the latency exactly
  (12 and 13 cycles).
- RVT flip-flops would save some 7% of the registers' internal power, but flip-flops
  and clock buffers stay LVT (see Timing budgets).

Every layout with the SLVT lever met the leakage target, the lowest at 0.0779 mW
(``power-2/c6``), 42% of release 1.2's. None met the own-power target. The lowest was
79.19 mW (``power-2/e9``), 11.8% below release 1.2's and 2.9 mW over the target. The
flow of ``power-2/c3`` measured 82.06 mW, 8.6% below. The flow of release 2.0 adds to
it the soft blockage of ``power-2/c5``, power-weighted synthesis and SLVT in the tree's
repair, which gave 79.5 to 80.3 mW in the second series of ``power-2`` (``c11`` to
``c20``). The IR limit, which release 1.2 missed at full load, took a denser supply
mesh (see Power grid).

Release 2.0 at full load
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's layout is that of ``power-2/c19``, signed off in run ``signoff-6``. Over
the same steady window it compares with release 1.2 as follows. The three kinds of cell
add up to own power, and the SRAMs count the specification's 50 mW in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``power-1.2``)
     - Release 2.0 (``signoff-6``)
     - Change
   * - own power (mW)
     - 89.754
     - 80.266
     - -10.6%
   * - leakage (mW)
     - 0.1839
     - 0.1009
     - -45.2%
   * - whole block (mW)
     - 140.954
     - 132.823
     - -5.8%
   * - clock trees and clock gates (mW)
     - 11.713
     - 9.972
     - -14.9%
   * - registers, spare flip-flops included (mW)
     - 35.376
     - 32.984
     - -6.8%
   * - other logic (mW)
     - 42.665
     - 37.310
     - -12.6%
   * - SRAMs and the nets that they drive (mW)
     - 51.199
     - 52.557
     - +2.7%
   * - static IR drop, VDD
     - 3.542%
     - 2.920%
     - -0.62 points
   * - static IR drop, VSS
     - 3.627%
     - 2.898%
     - -0.73 points

Own power fell by 9.49 mW, 10.6% of release 1.2's. The goal was 15%, so release 2.0
misses it by 3.97 mW, and the goal of 76.291 mW stands in ``signoff/pending`` with its
reason. Leakage fell to 55% of release 1.2's, within the 70% goal. The macro figure rose by 1.36 mW, because the prior macros' read
data now drive the lanes' term logic (see Levers of release 2.0), so the whole block
saves 8.13 mW. The IR drop is within the 3% limit on both rails.

What each lever gave, from the runs that separate it:

.. list-table::
   :header-rows: 1

   * - Lever
     - What it gave
     - Runs
   * - clock tree of BUFx4 to BUFx12
     - clock power 11.48 to 10.29 mW, skew 41 to 32 ps, but 1.9 mW more in the other
       buffers and inverters
     - ``power-2/fold`` to ``e2``
   * - no buffers from setup repair on global routes
     - buffers and inverters 22.84 to 15.34 mW, own power 5.1 mW less, 7.7 ps of flow
       WNS given up
     - ``power-2/e2`` to ``e7``
   * - SLVT priced at 0.3 in synthesis, SLVT in the tree's repair again
     - leakage 34% to 41% lower where the repair took no SLVT, and release 2.0 ends at
       6.8% SLVT against 17.3%
     - ``power-2/e7`` to ``e8``, ``c1`` to ``c3``, ``signoff-6``
   * - threshold voltages by slack after routing
     - not separated, since it always ran with other changes
     - ``power-2/e5``, ``c1``
   * - prior word register removed
     - registers and clock tree 4.1 mW lower, of which about 1.0 mW reappears as macro
       power
     - ``power-2/e7`` to ``c1``
   * - power-weighted synthesis on random activity
     - own power 81.9 to 79.5 mW in trial layouts, leakage 0.098 mW
     - ``power-2/e9``, ``c11``
   * - soft placement blockage before the prior macros' pin edges
     - overflow 31 to 16 edges, own power 0.5 mW less
     - ``power-2/c3`` to ``c5``
   * - three M6 and eight M7 straps a net
     - IR at full load 3.54% and 3.63% to 2.92% and 2.90%, at one signal track
       between M7 straps
     - ``power-1.2``, ``power-2/c19``, ``signoff-6``

The tables below come from ``scripts/power_breakdown`` on run ``signoff-6``, in the
same form as release 1.2's above.

.. include:: power/release_2.0.rst

The four lanes take 59.7 mW, 74% of own power (63.4 mW in release 1.2), and weight
apply 11.3 mW. The prior tables fell from 5.4 to 2.0 mW without their word registers.
The registers take 32.8 mW, of which about 18.2 mW is the internal power of their clock
pins, and the clock trees and gates 9.4 mW more, so registers and their clock are still
more than half of own power. The 31 clock gates that stay enabled for the whole window
clock 10,047 registers, which with their trees take 37.7 mW (41.7 mW in release 1.2),
and the lanes' 24 of them alone 33.0 mW, two fifths of own power. Repair buffers fell
from 7.5 to 5.0 mW and the rest of the logic from 34.3 to 31.6 mW. SLVT cells are 6.8%
of the logic cells and leak 45% of the 101 uW, and LVT cells, the registers and clock
tree among them, 51%.

Held prior terms
~~~~~~~~~~~~~~~~

Release 2.0's power tables show every datapath clock gate enabled for the whole steady
window, so finer gating gives nothing at full load. What changes less often than it is
loaded is the term stage. A term c_j depends only on the stream's rho and the
log-priors of its profile, which a tone group fixes for all its tones (four in the
workload), yet each lane made and loaded its sixteen c_j on every cycle, because it
alternates between two streams. In release 2.0 that stage drew 9.2 mW of the 80.3 mW of
own power: 4.0 mW of term logic, 4.6 mW of term registers and 0.5 mW of rho copies
(``scripts/power_breakdown`` on ``signoff-6``). Lanes 2p and 2p + 1 serve the I and Q
axes of the same stream in the same cycle, so their c_j are also equal.

Release 2.1 holds the terms. Weight apply keeps a tag for each stream slot and half:
the profile and rho that the half's terms were made from, and a valid bit. When a half
reaches the sum stage with fields that differ from its tag, or with no valid tag, the
tag takes the new fields and the half is marked for a reload, which travels with it to
the lanes. A reload sets the prior table's traffic address, loads the lane's copies of
rho for the terms, and loads the half's set of terms at the term edge. From release 2.2
the tags are compared as the half leaves the product stage, the reload is a registered
read strobe, and the lane's prior word register takes the word with rho (see
Pipeline). The metric stage
chooses the set of its half. Every PRIOR write drops all tags, because it can change
the terms of any of them, and so does a reset of the ``clk`` domain, which can cut a
reload between its tag and its set. A reset of the ``pclk`` domain alone leaves them,
since it changes no table.

A lane pair shares its terms. Lane 2p makes and holds c_0 to c_7 from its own prior
table, lane 2p + 1 makes and holds c_8 to c_15 from its own, and each chooses the other
eight from its partner's sets. The sets change only at a reload, so the wires between
the lanes stay still at full load, and each prior macro still serves its lane in
traffic. In release 2.1 each macro was read in every cycle of traffic, at the address of
the last reload, so its output stayed still between reloads and the term logic with it.
From release 2.2 a macro is read only on a reload, and the prior word register holds
the term logic's input still in between.

A lane holds one set a half: two at ``LANES = 4`` and four at ``LANES = 2``, where a
lane serves one stream a cycle. A term lies between -2^15 and 4 (2j + 1)^2 1023 + 2^15,
so set j keeps 17 bits for j = 0 up to 23 bits from j = 11 on, 156 bits for c_0 to c_7
and 181 for c_8 to c_15. The copies of the LLR shift, which the tables showed clocked
on every cycle at a constant value (169 uW), now load only when the shift differs and
in reset.

Forms weighed
^^^^^^^^^^^^^

Two forms were weighed, each in a trial synthesis and a trial layout of the whole
flow, measured with the sign-off's power check at full load (run ``term-1``): (a) one
term stage for each I/Q lane pair, each lane making half of the terms from its own
table and taking the other half from its partner, and (b) held sets in every lane. Two
forms that join them followed. Start utilization is the floorplan check's figure from
the trial synthesis (the check allows 56% plus or minus 2), overflow counts gcell edges
over the layers' reserve after repairs on global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Own power (mW)
     - Leakage (mW)
     - Flow WNS (ps)
     - Overflow
     - Start utilization
   * - release 2.0 (``signoff-6``)
     - 80.266
     - 0.1009
     - +15.0
     - 19
     - 56.7%
   * - (a) terms shared by a pair (``term-1/a1``)
     - 78.082
     - 0.1000
     - +14.7
     - 16
     - 56.0%
   * - (b) held sets in each lane (``term-1/b1``)
     - 74.943
     - 0.1290
     - -13.1
     - 163
     - 58.5%
   * - (b) with each term in the bits it needs (``term-1/b2``)
     - 75.044
     - 0.1068
     - -16.9
     - 109
     - 58.0%
   * - (a) and (b), a lane's own terms chosen there and sent to the partner
       (``term-1/h1``)
     - 76.139
     - 0.1037
     - +14.6
     - 115
     - 56.8%
   * - (a) and (b), the partner's sets sent and chosen in each lane (``term-1/h2``)
     - 75.229
     - 0.0997
     - +14.5
     - 50
     - 57.1%

Form (a) saves 2.2 mW: half the term logic and registers go, but the terms that change
on every cycle then cross between the lanes, up to 100 um in the south-east arm. Form
(b) saves 5.3 mW, as much as the tables promised, but its 736 set flip-flops and their
selects do not fit the start utilization, it leaks more and its layout fails timing.
The select that chooses a set on every cycle costs 0.69 mW a lane in ``term-1/b1``,
more than the term registers it replaces, because its outputs switch as those
registers' did and its select lines switch on every cycle. ``h1`` and ``h2`` take both
forms: each lane holds only its own eight terms, so the sets cost no more area than
release 2.0's term registers, and the term logic halves again. ``h1`` sends the chosen
terms across and pays for wires that switch on every cycle; ``h2`` sends the sets, which
stay still, and chooses in each lane. Release 2.1 takes ``h2``.

Area, timing and group size
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 started at 56.7% of the L core, about 600 um2 under the check's 58%. Held
sets in every lane added 838 um2 at full width (58.5%) and 622 um2 with each term in
the bits it needs (58.0%), and a single rho copy for all sixteen terms made synthesis
grow each lane by 25 um2 more to drive it. The shared form adds 182 um2 (57.1%), of
which 55 um2 are the tags in weight apply.

The worst setup path of release 2.0 ran from lane 3's prior macro into its term
register at +13.1 ps. The budget of that stage is unchanged (Timing budgets), and the
held sets sit on the same net as that register did. In release 2.1 the stage ends at
the sets' D pins.

At one-tone groups (``GROUP_M1`` = 0) every half reloads on every use, at two-tone groups
every other use, and at the workload's four-tone groups one use in four. Sign-off's power
check takes the workload's steady window, which the limits fix. ``make power-groups``
runs the same check over the first frame of the testbench's backlog run, which takes a
tone every two cycles in groups of two, from a copy of the configuration that differs
only in run and window. No run of the testbench keeps one-tone groups at full load, so
the saving there is an estimate (Release 2.1 at full load).

Release 2.1 at full load
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's layout is the form ``h2`` of run ``term-1`` with the sets as registers of
their own, a scan-in delay buffer on one chain head, and the scan-enable tree in LVT,
signed off in run ``signoff-7``. Over the workload's steady window it compares with the
releases before it as follows. The three kinds of cell add up to own power, and the
SRAMs count the specification's 50 mW in each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``power-1.2``)
     - Release 2.0 (``signoff-6``)
     - Release 2.1 (``signoff-7``)
     - Change from 2.0
   * - own power (mW)
     - 89.754
     - 80.266
     - 74.584
     - -7.1%
   * - leakage (mW)
     - 0.1839
     - 0.1009
     - 0.1042
     - +3.3%
   * - whole block (mW)
     - 140.954
     - 132.823
     - 125.372
     - -5.6%
   * - clock trees and clock gates (mW)
     - 11.713
     - 9.972
     - 9.124
     - -8.5%
   * - registers, spare flip-flops included (mW)
     - 35.376
     - 32.984
     - 28.661
     - -13.1%
   * - other logic (mW)
     - 42.665
     - 37.310
     - 36.799
     - -1.4%
   * - SRAMs and the nets that they drive (mW)
     - 51.199
     - 52.557
     - 50.788
     - -3.4%
   * - static IR drop, VDD
     - 3.542%
     - 2.920%
     - 2.75%
     - -0.17 points
   * - static IR drop, VSS
     - 3.627%
     - 2.898%
     - 2.77%
     - -0.13 points

Own power fell by 5.68 mW from release 2.0 and by 15.17 mW, 16.9%, from release 1.2, so
release 2.1 meets the goal of 76.291 mW with 1.71 mW to spare, and ``signoff/pending``
is empty. Leakage is 57% of release 1.2's, within the 70% goal. The SRAMs' figure
fell by 1.77 mW as well, because each prior macro is now read at the address of the last
reload and its read data stay still between reloads, so the whole block saves
7.45 mW. The IR drop is within the 3% limit on both rails.

The lanes' prior-term stage, from ``scripts/power_breakdown`` on runs ``signoff-6`` and
``signoff-7``, with each part traced as the tables below say (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
   * - term logic
     - 3.989
     - 0.577
   * - term registers or held sets
     - 4.552
     - 0.542
   * - rho copies for the terms
     - 0.489
     - 0.085
   * - the sets' clock gates and their trees
     - none
     - 0.186
   * - select of a set
     - none
     - 1.372
   * - tags in weight apply
     - none
     - 0.102
   * - LLR-shift copies
     - 0.169
     - 0.000
   * - the stage in all
     - 9.199
     - 2.864

The stage draws 6.33 mW less, more than the 5.68 mW that own power fell. The lanes as a
whole fell by 4.6 mW (59.7 to 55.1 mW), so the rest of them drew about 1.6 mW more in
the new layout, which has not been traced further.
The select, which chooses a set on every cycle, is now the largest part
(1.37 mW), as run ``term-1`` foresaw.

Saving by group size
^^^^^^^^^^^^^^^^^^^^

A set is made again at each tone group's first tone, so the parts of the stage that
work only at a reload, the term logic, the held sets, the rho copies and the sets' clock
gates, draw in proportion to the reload rate: at groups of two (run ``groups-1``,
the backlog run's first frame) they drew 1.7 to 2.0 times as much as at the workload's
groups of four, while the select and the tags changed little. Release 2.0's stage
loads its terms on every cycle and drew the same at both sizes (9.14 and 9.20 mW).

.. list-table::
   :header-rows: 1

   * - ``GROUP_M1``
     - Release 2.0 own power (mW)
     - Release 2.1 own power (mW)
     - Saving (mW)
     - Basis
   * - 3 (four tones, the workload)
     - 80.266 (``signoff-6``)
     - 74.584 (``signoff-7``)
     - 5.68
     - measured
   * - 1 (two tones, the backlog run)
     - 80.614 (``groups-1``)
     - 76.940 (``groups-1``)
     - 3.67
     - measured
   * - 0 (one tone)
     - about 80.6
     - about 79.7
     - about 1.0
     - estimate

Groups of four and of two are measured by sign-off's power check. At one-tone groups
every use reloads, twice as often as at groups of two, so the reload parts
(2.71 mW at groups of two) are taken to double and the rest to stay; release 2.0 is
taken at its figure for groups of two. That leaves release 2.1 about 1.0 mW under
release 2.0 at one-tone groups, an estimate that no run has measured: no run of the
testbench keeps one-tone groups at full load.

The tables below come from ``scripts/power_breakdown`` on run ``signoff-7``, in the
same form as release 2.0's above.

.. include:: power/release_2.1.rst

The four lanes take 55.1 mW, 74% of own power (59.7 mW in release 2.0), and weight
apply 11.4 mW with its tags. The prior tables fell from 2.0 to 0.6 mW, as their profile
registers and macro addresses now change only at a reload. The registers take 28.4 mW,
of which about 15.6 mW is the internal power of their clock pins (18.2 mW in release
2.0), and the clock trees and gates 9.1 mW more. Repair buffers take 5.3 mW and the rest
of the logic 30.8 mW. SLVT cells are 6.5% of the logic cells and leak 46% of the
104 uW, and LVT cells, the registers, clock tree and scan-enable tree among them, 50%.

Power grid
----------

M1 and M2 follow the rails, and M5 straps join the rails to M6. M6 (horizontal) and M7
(vertical) straps, 0.544 um wide, run from edge to edge of the outline, stop at the
notch, and are the block's power pins. Nothing is drawn above M7.

The chip grid meets the block only at the ends of its straps, one strap a net every
12 um from the bounding-box origin, with VDD centred at 12k + 3 um and VSS at 12k + 9 um
on both layers. Current therefore enters only where those straps meet the outline. The
IR analysis feeds each net only at those strap ends (its sources are points at the
outline, never a whole strap, generated from ``flow/outline.tcl`` into
``signoff/aragats_sdm.power.toml``). The limit is 3% of the supply on each rail at
full-load activity from the testbench's workload, with 2.5 mW for each
``fakeram_256x64`` and 5 mW for each ``fakeram7_64x256``. The kit's SRAM views carry
placeholder power of their own (3.8 mW a macro in the workload), so sign-off reads
copies of them without power tables and the SRAMs count exactly these figures.

The strap widths are at the widest that the M6 and M7 width table allows, 0.544 um, so
the analysis sets the number and the places of the straps instead. At full load the
block draws about 130 to 140 mW, more than a third of it in the SRAMs, and since it is
fed only at its edges, the drop grows with the distance from them. The deepest point
is in the middle of the west arm, under the weight store. With only the chip grid's
straps the drop was 11.2% of VDD (run ``signoff-1``, averaged over the whole workload
run, with the SRAMs' placeholder power on top, about 6.5% without it). Each 12 um step
therefore carries straps of the block's own between the chip grid's. Release 2.0 has
three a net on M6 and eight on M7:

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD centres (um)
     - VSS centres (um)
     - Share of the layer
   * - M6
     - 12k + 3, 7, 11
     - 12k + 1, 5, 9
     - 27%
   * - M7
     - 12k + 0.75, 2.25, 3, 4.5, 6, 7.5, 9.75, 11.25
     - 12k + 0, 1.5, 3.75, 5.25, 6.75, 8.25, 9, 10.5
     - 73%

M7 takes most of the metal because its signal demand is low, while M6 carries the
lanes' buses. On M6 the two nets alternate 2 um apart. On M7 the straps stand 0.75 um
apart, which leaves one signal track between two of them, and the nets alternate
except beside the chip grid's straps (VDD at 2.25 and 3, VSS at 8.25 and 9). Straps
that would reach over the notch's edge end at the notch.

Up to release 1.2 the mesh had two straps a net on M6 (VDD at 12k + 3 and 7.5, VSS at
12k + 4.5 and 9) and six on M7. With two on M6 and four on M7 the drop was 3.21% (run
``ir-1``), and with six on M7, 2.97% (run ``signoff-2``), both averaged over the whole
workload run. At full load that mesh dropped 3.54% on VDD and 3.63% on VSS on the
release 1.2 layout (run ``power-1.2``) and 3.75% and 3.85% on the folded RTL
(``power-2/fold``). Power recovery alone could not close a gap of a fifth, so the mesh
had to grow. With three M6 and seven M7 straps a net every trial layout still missed
the limit on at least one rail, by 0.007% to 0.43% of the supply, whichever way the
edge straps below were placed (``power-2/e5`` to ``power-2/c18``). A fourth M6 strap a net met the limit
(2.78% and 2.82%, ``power-2/c13``) but took 22 ps of setup slack and doubled the global
routing overflow, because the lanes' buses run on M6. The drop is spread over the west
arm rather than made at a few points, so it follows the sheet resistance of the mesh,
and the eighth M7 strap, on the layer with tracks to spare, closed it: 2.92% on VDD and
2.90% on VSS in ``power-2/c19``, the layout of release 2.0, whose detailed routing
still ended without a violation. The two layers went from 18% and 54% of their area to
27% and 73%.

The current maps of ``signoff-2`` showed where the rest of the drop was. Each fed strap
end carries 2 to 4 mA into a single 0.544 um strap, 0.74 ohm/um on M7, and that strap
carries it alone until it meets a strap of its net on the other layer. With the M6
straps of a net bunched in pairs (VDD at 12k + 3 and 4.5), the south edge's VDD feeds
ran 2.7 um and the north edge's 5.8 um before their first M6 strap, and the VSS feeds on
the west and east edges 5.7 um before their first M7 strap. Those few microns took 7 to
13 mV of the 20.8 mV. So the straps of the two nets alternate, and three more M6 straps
lie along edges where the pattern leaves a net's feeds far from its first strap on the
other layer:

- VDD at 1.352 um, as close to the south edge as the core allows, and VSS at 2.25 um.
  The pattern's first VSS strap lies at 5 um, and without a VSS edge strap each VSS
  feed of that edge carried 3.7 mA over 4.5 um of its M7 strap, so that the denser mesh
  gained nothing on VSS (3.41% in ``power-2/c1``). The VSS strap stays at 2.25 um
  because moving it down to the least spacing took VSS from 3.05% to 2.91% but VDD
  from 2.97% to 3.06% (``power-2/c17`` and ``power-2/c18``).
- VDD at 188.25 um, 0.75 um under the chip grid's last VSS strap at the north edge,
  which the pattern leaves 3.6 um from the north edge's VDD feeds.

pdngen drops a strap that it cannot space from its neighbours, and says nothing, so
the edge straps keep well clear of the pattern's. Together the edge straps and the
feeds' first microns moved the drop by a few tenths of a percent at most. A VSS strap
along the notch's lower edge, tried in ``power-2/c15`` and ``power-2/c17``, is not in
the mesh.

The rows of a weight store pin channel end 1.08 um from the macros on each side, with
an end cap, and pdngen puts no rail via on an M5 strap that the macros' halo or an end
cap covers. With the M5 straps at 5.4 um, a 10 um channel's rows could then reach
their net's M5 at one place only, and the clock buffers that the tree puts there took
the deepest drop of the block, with 5 um of rail to their via (run ``ir-2``). A hook
after the grid (``flow/post_pdn.tcl``) adds VDD and VSS straps to each channel, with
vias to every rail and M6 strap of their net, until no point of a row is more than
3 um from a via of its net.

The rails are 18 nm wide, so between two M5 straps of its net a rail drops most where
strong cells crowd it. With a pair of M5 straps every 5.4 um, release 2.3's first layout
dropped 3.16% of VDD on the rows at the south mouth of the lower bank's middle channel,
which lie in the macros' halo and below the channel's own straps (run ``signoff-11``),
and, with those straps reaching the mouth, 3.01% of VSS under four clock buffers side by
side on one rail of weight apply (run ``ir-3``). From release 2.3 the M5 pairs stand
every 2.7 um, at the old places and one between each two; the deepest drop was then
2.52% on both rails, and the hook finds every channel row within 3 um of a via and adds
no strap.

.. list-table::
   :header-rows: 1

   * - Strap ends fed
     - VDD
     - VSS
     - Run
   * - outer edges and the notch's two inner edges (sign-off)
     - 2.34% (16.3 mV)
     - 2.38% (16.7 mV)
     - ``signoff-3``
   * - outer edges only (``make ir-outer``)
     - 3.26% (22.8 mV)
     - 2.99% (20.9 mV)
     - ``signoff-3``
   * - outer edges and the notch's two inner edges, with spare cells (sign-off)
     - 2.34% (16.4 mV)
     - 2.39% (16.8 mV)
     - ``signoff-4``
   * - outer edges only, with spare cells (``make ir-outer``)
     - 3.28% (22.9 mV)
     - 2.98% (20.9 mV)
     - ``signoff-4`` layout
   * - every strap end, release 1.2 at full load
     - 3.54% (24.8 mV)
     - 3.63% (25.4 mV)
     - ``power-1.2``
   * - every strap end, release 2.0 at full load (sign-off)
     - 2.92% (20.4 mV)
     - 2.90% (20.3 mV)
     - ``signoff-6``
   * - outer edges only, release 2.0 at full load (``make ir-outer``)
     - 3.91% (27.3 mV)
     - 3.80% (26.6 mV)
     - ``signoff-6`` layout

The first four rows average the whole workload run. On that activity release 1.2's
mesh left 0.6% of the supply on each rail, but at full load it missed the limit. Release
2.0's mesh leaves 0.08% on VDD and 0.10% on VSS at full load with the chip grid
fed at every strap end of the block, which is little: the top's own grid drop comes on
top of it. Fed at the outer edges alone, the drop goes well over the limit at full load,
deepest at lane 2's prior macro under the notch's lower edge, because the south-east arm
is then fed from its south edge only. The top level must therefore feed the strap ends
on the notch's edges (see the integration notes).

The technology set-up script writes a copy of the installed platform without M8, M9,
V7 and V8 into the build folder, and every step uses that copy.

Timing budgets
--------------

At SS (0.63 V, 100 C) a stage has 740.7 ps, less 22 ps of setup uncertainty, about
110 ps for a scan flip-flop's clock to output and setup, about 10 ps of clock OCV past
the common point, and 5% OCV on the rest, so about 570 ps of logic and wire. An SRAM
read stage has about 290 ps for the route after the macro (740.7 - 22 - 346.8 - 10 of
clock OCV - about 55 for the capturing flop's setup, less 5%). The clock tree clocks the
SRAMs about 35 ps ahead of the flip-flops' mean, which adds to it. A stage into a macro gives up the macro's 75.8 ps
setup in place of a flop's, and the lead. Every read stage ends at a register beside its
macro: the weight register, the lanes' prior word registers and the prior read-back
registers. A prior write's merge runs from the macro's output to its own write data in
one cycle, through one multiplexer (see Memories). Hold into a macro at FF is 61.4 ps
against a clock to output of 145.6 ps out of it, so the lead moves hold margin from the
macros' outputs to their inputs.

Every port budget holds for all the signals of its prefix in both directions, so
``tone_ready`` has 330 ps, ``wgt_ready`` and ``wgt_swap`` 260 ps and ``llr_ready``
400 ps. Port budgets count from the mean clock arrival of the registers, and sign-off lets a
port register sit up to 37 ps (5% of the period) from that mean. So the tone input leaves about
300 ps of its 410 ps (740.7 - 330) from pin to register, the weight input about
370 ps, and an LLR output about 175 ps from register to pin after the 400 ps output
delay, the flop's clock to output and the uncertainty. Port registers therefore sit
within about 30 um of their pins.

Flip-flops and clock buffers are LVT. SLVT goes only where a path needs it, at most 25%
of cells, and RVT may take non-critical logic. Hold is met at FF and SS with 8 ps of
uncertainty.

Release 2.2 SRAM read stages
----------------------------

With the corner views, a read out of an SRAM at SS costs 107 ps more than release 2.1
allowed (346.8 against 240 ps), a stage into one 21 ps more (75.8 against 55 ps of
setup), and hold into one at FF needs 61.4 ps. The first trial (run ``sram-1``) put
release 2.1's RTL and floorplan through the views. Its worst paths at sign-off, by
class:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - out of the weight macros, into the weight register
     - +121.8 ps
     - +104.9 ps
   * - out of the prior macros, into the held sets
     - +10.0 ps
     - +99.4 ps
   * - into any macro
     - +31.5 ps
     - +3.5 ps
   * - a ``PRIOR`` write's read, merge and write into the same macro
     - +53.2 ps
     - +103.1 ps

Only the prior read class was short. The layout's repair had closed it, but with the
10 ps guard and nothing more, by packing the held sets' subtracters at the macros' pin
edges, and global routing overflowed 91 gcell edges, most of them at lane 2's prior
macro. Hold needed 34 buffers at the SRAMs' inputs, all at the macros nearest the
notch.

Release 2.2 therefore changes the prior read alone:

- Each lane registers its own 128 bits of the prior word, with rho, in a prior word
  register that loads only on a reload (edge 6 + h), and the macro is read one cycle
  earlier (edge 5 + h), so that the latency stays 13 cycles at ``LANES = 4`` and 15
  at ``LANES = 2``, at every group size. Between reloads the register and the macro
  stay still, and the macro is now read only on a reload. The 512 flip-flops and their
  share of the existing rho clock gates draw 0.40 mW at full load.
- Weight apply compares the tags with the product stage's fields and registers the
  result as the read strobe at edge 4 + h. With the comparison driving the four macros'
  enables directly, placement had pulled it to the notch corner (run ``sram-2``).
- Lanes 2 and 3 hold their prior table's multiplexers in their placement regions.
  Left free, they went towards the register block, 25 to 50 um from their macros' pins,
  and their read and write data crossed lane 2's macro.

The weight read (+117 ps or more in every trial), the stages into the macros and the
merge kept their margins, so the SRAMs' clock lead stays at 35 ps, no stage follows the
weight read and the write-back stays in one cycle. A read of the weight word one cycle
earlier and a reload over two cycles were ruled out by the review (PR-13, PR-14).

On the closure run (``signoff-8``) every class keeps its margin: +206.8 ps out of the
prior macros, +141.7 ps out of the weight macros, +34.5 ps into a macro and +139.3 ps
for the merge at SS, and +12.5 ps of hold into a macro at FF. The block's worst setup
path, +21.0 ps, lies in a lane's LLR scaling, and the slow model's ``clk`` minimum period
is 726.25 ps. Global routing ends with 8 gcell edges over the reserve. Own power at full
load is 75.308 mW, 0.72 mW above release 2.1's and within the goal of 76.291 mW.
These figures rest on the project's SRAM views and are estimates wherever a path
touches an SRAM.

Spare cells
-----------

From release 1.1 the layout carries groups of spare cells, so that a functional fix
can later be made by a change of metal alone. The groups are added right after
global placement, once the scan chains are stitched (``flow/spares.tcl``), and the
metal-only ECO stage finds the cells by name. Every spare's name starts with
``spare_``, and a cell of a group is ``spare_g<NN>_<kind>_<i>``. All spares are LVT.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Typical use
   * - ``inv``
     - INVx2
     - 2
     - a sense turned round, or the select of the mux
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - a term added to or taken off an enable or a valid
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - a set or clear condition on a register's next state
   * - ``aoi22``
     - AOI22x1
     - 1
     - two qualified terms into one
   * - ``ao22``
     - AO22x1
     - 1
     - a 2:1 mux, with one of the group's inverters on the select, because the kit has
       no mux cell
   * - ``xor2``
     - XOR2x1
     - 1
     - a sign, a parity or an equality bit
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4
     - 1 each
     - drive or delay on a changed net
   * - ``sdfh``
     - SDFHx1
     - 2
     - a missing pipeline or state bit
   * - ``tielo``
     - TIELOx1
     - 3
     - hold the group's inputs low

The mix follows the fixes that this block is likely to need. The datapath is
arithmetic, compare and select, and an error there is a wrong width or a wrong
formula, which spares cannot mend. Control sits in the APB registers, the
configuration handshake, the bank swap, the credits and the valid pipeline, and a
fault there is most often a missing or inverted term in an enable, a valid or a
next state, a wrong select, or a stage too few. Hence the two-input gates, the
AOI/OAI pairs, the mux and the flip-flops. The buffers take the sizes that repair
uses. Of the 5,178 buffers that repair left in the final layout of release 1.0,
2,553 are BUFx2, 1,730 BUFx3, 526 BUFx6f, 183 BUFx5 and 130 BUFx4. BUFx3 is the
second most used, but a BUFx4 drives more (1.3 ps/fF at SS, against 1.7) with less
input capacitance (0.53 fF, against 0.61), so it serves wherever a BUFx3 would, and
halfway to a BUFx6f. The group keeps BUFx2 and BUFx4.

Each group has 34 tied inputs, on three TIELO cells of at most 12 loads each. The kit
gives the tie cells no capacitance limit and the constraints set no fanout limit, so
12 is our choice. A tie net then stays inside its group and carries about 13 fF
(its longest half-perimeter after routing is 4.8 um).

The spare flip-flops are clocked from ``clk`` on the ungated tree and are kept off
the scan chains, with D, SE and SI tied low and QN open. A flip-flop with its clock
pin tied low instead shows up in the timer's setup check as an unclocked register
pin, which sign-off's ``constrained`` check fails. Clocked, a spare also saves an ECO
the clock connection.

Reach
~~~~~

An ECO net is driven by a spare of x1 strength across the distance to the register
it serves. At SS an x1 spare's delay grows by about 5.2 ps for each fF of load
(SDFHx1 at QN 5.3, NAND2x1 5.1, the other gates 4.9, from 5.8 to 11.5 fF at a 20 ps
input slew), so we take a drive of 5.2 kOhm. Short ECO nets are routed on M2 and M3,
which the platform prices at 41 Ohm/um and 0.17 fF/um on average. A wire of length L
that ends at a pin of about 1 fF then adds

.. code-block:: none

   dt = Rd c L + r L (c L / 2 + Cpin)
      = 0.92 L + 0.0035 L^2     (ps, L in um)

We allow that wire 5% of the 740.7 ps stage, 37 ps, which gives L = 35 um. Routed
nets run about 20% longer than the distance in x plus y, so the largest distance
from a register to its nearest group is D = 30 um, measured from the centre of the
register's cell to the centre of the group.

Count and placement
~~~~~~~~~~~~~~~~~~~

The standard cells of the L have about 32,000 um2 (the core's 46,600 um2 less the
SRAMs), and a group covers a diamond of 2 D^2 = 1,800 um2 in x plus y. Reach alone
thus needs at least 18 groups, more with the arms and the channels. A spare share of
1% to 2% of the roughly 90,000 placed cells allows 50 to 100 groups of 18, so the
count sets the number and the reach only fills gaps.

The hook shares the placed registers out into 56 parts of equal count, by cutting
the longer side of each part at its median, so the groups follow the logic's density.
Each group goes to the clear place nearest to the mean of its part's registers. A
clear place lies on rows all along the group's 3.1 um width and three rows, which
keeps it off the notch, the macros, their halos and the placement blockages. Groups
are then added, one at a time at the register farthest from any group, until every
register is within 27 um of one, which leaves the detailed placer 3 um to move
registers and spares. Ties in the cuts are broken by name, so the same placement
gives the same groups. The added groups land where the registers are few: the weight
store's pin channels, the write port column and the west edge. On the layout of the
release 1.1 RTL, 14 groups were added to the 56, so 70 groups
of 18 and the eight revision opposites make 1,268 spare cells, 1.42% of the 89,581
placed standard cells and 153 um2 of cell area. The register farthest from a group
is 24.5 um from it. On the layout of release 2.0, 12 groups were added to the 56, so 68
groups and the revision opposites make 1,232 spare cells, 1.40% of 88,278 placed cells,
and the farthest register is 25.0 um from a group (run ``signoff-6``).

The number of shares was first 64, and then 72 was tried. With either, the repair
after the tree ended with one or two endpoints short of setup once hold repair was
done, and its second setup pass swapped about 21,000 cells to SLVT to mend them. The
tree stage ended at 31% and 34% SLVT and the final layouts at 27.1% and 32.5%, over
the specification's 25%. With 56 shares the tree stage ends at 19.1% and the final
layout at 17.3%, against 15.7% for the same netlist without spares. The spares
themselves need no SLVT cell. Any change of placement can send the repair down that
path, and the Vt check of the final layout (Project checks) is what catches it.

Cost
~~~~

The figures below compare release 1.0 with the layout of commit ``dce72ea`` (the
release 1.1 RTL with spares), both from sign-off's slack, clocks and electrical checks,
which the spare layout passed together with placement, structure, equiv and
constrained.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - With spares
   * - placed standard cells
     - 90,073
     - 89,581, of which 1,268 spares
   * - setup slack at SS (``func``)
     - +19.5 ps
     - +20.9 ps
   * - hold slack at FF
     - +3.4 ps
     - +4.8 ps
   * - hold slack at SS
     - +6.1 ps
     - +14.8 ps
   * - SLVT share
     - 15.2%
     - 17.3%

The differences in slack come from the repair's path through a changed placement,
not from the spares, whose inputs are constant and whose outputs are open. The 140
spare flip-flops cost clock power. Their clock pins take about 1.7 uW each at TT and
1.35 GHz (Liberty's internal power of SDFHx1 on CLK, with D, SE and SI low), 0.24 mW
in all. Of the tree's leaf buffers, 11 drive spare flip-flops alone and take 0.15 mW,
and the other 93 spare clock pins add about 0.03 mW to shared leaves. That is about
0.4 mW, or 0.5% of the 85.8 mW that release 1.0 draws in the workload. The tree
builder's buffer count itself moved by up to 230 between layouts with and without
spares, so it gives no figure of its own. These power figures are from the timer's
report on the extracted layout at TT, without the workload's activity, which the
clock does not need.

Protection
~~~~~~~~~~

After detailed placement nothing may move, resize, remove, buffer or use a spare or
a revision tie.

.. list-table::
   :header-rows: 1

   * - Step
     - What holds the spares
   * - global placement hook
     - gates, ties and tie nets get dont_touch once the group is wired, because a
       dont_touch cell refuses any new connection (ODB-0369)
   * - detailed placement hook (``flow/spares_lock.tcl``)
     - every spare and revision tie LOCKED, and written to ``spare_cells.tsv`` (name,
       master, place, orientation)
   * - clock tree
     - the tree builder moves the spare flip-flops' clock pins to its leaf nets, so they
       get dont_touch only in the post-tree hook
   * - repair, hold repair, fill, final
     - dont_touch and LOCKED

Every repair step reports the 210 spare ties as constant outputs with too many pins,
left so because of dont_touch (RSZ-9918), which is the intent. The spare check compares the
final DEF with the record (Project checks, Spare cells).

Revision bits
~~~~~~~~~~~~~

The revision byte of ``ID`` comes from eight tie cells in the RTL, one a bit
(``u_regs.g_revision[b].u_revision_tie``). Beside each of them the hook places
``spare_revision_<b>``, a tie of the opposite polarity with its output open, so that a
metal change alone can move the bit's net from one tie to the other. The hook stops
unless there are exactly eight revision ties, one for each bit.

Metal-only ECO
--------------

A later fix that must keep the base layers is made as a metal-only ECO on the routed
database of the release. The frozen RTL and scripts stay as they are, so ``make final``
rebuilds the base, and ``make eco ECO=NAME`` builds the change described in
``eco/NAME`` on top of it. Release 1.2 is the change ``eco/incomplete``, and
``eco/trial`` is the trial that the stage was first tried on. A change folder holds:

- patches (``*.patch``) against the repository: the RTL change, and for a change of
  function the testbench, reference model and design description that test it. Make
  applies them to a copy of ``rtl/``, ``tb/``, ``model/`` and ``design.json`` in
  ``build/eco/NAME/source`` (``make eco-source``), writes ``build/eco/NAME/design.json``
  naming the patched files, and synthesizes the copy. The netlist of that run is the
  reference of the sign-off's ``equiv`` check, and our own proof goes through it: the
  synthesized netlist is proved against the patched RTL, and the ECO layout's netlist
  against the synthesized netlist. ``make eco-sim`` runs the patched testbench on the
  patched RTL.
- ``changes.txt``, which says how the change is wired from spare cells and revision
  ties. Nothing else may be used.
- ``masks.txt``, the routing layers that the change redraws, which are the masks to
  remake.
- ``base``, for a change that builds on an earlier one, with that change's name. Its
  layout and patched copy are then the base, and all checks compare with them.

The stage reads ``6_final.odb`` of the base, takes the spares, rewires their pins and
lists every net whose pins changed. It then writes the design as DEF with the wires of
those nets removed. In a scratch session from that DEF, every other signal net becomes
a special net whose shapes are special wires, so the router has to route the touched
nets around them and cannot move them. Only the touched nets' new wiring is copied back
into the DEF. Because the router moves neighbouring wires, clock trunks included, to
make way for new ones, and a fixed wire status or ``dont_touch`` does not stop it, this
is the only way we found to keep every other wire exactly as it was. The result goes to a
flow variant of its own (``results/asap7/aragats_sdm/eco_NAME``), where the flow's final
report and GDS merge run on it as they do on the base.

The description has three statements, one a line, and ``#`` starts a comment:

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``spare NAME KIND``
     - take the nearest free spare of ``KIND`` (``inv``, ``nand2``, ``nor2``, ``aoi21``,
       ``oai21``, ``aoi22``, ``ao22``, ``xor2``, ``buf2``, ``buf4``, ``sdfh``) and call it
       ``NAME`` in this file
   * - ``connect NAME/PIN SOURCE``
     - move an input pin, of a taken spare or of the base, onto the net of ``SOURCE``
   * - ``revision BIT low|high``
     - drive bit ``BIT`` of the ``ID`` revision byte from the tie cell of that level

A pin of the base is named by its instance and pin, and a register by its RTL name
without the suffix that synthesis gives its cell, for example
``u_regs.u_cfg_sync.resp_rdata_q[4]/D``. Register names stay the same from one layout
to the next, while gate and net names do not. A ``SOURCE`` is such a pin, an output
of a taken spare (``waited/QN``), or ``port NAME``, which means the net inside the
port's buffer. A gate of the base may be named too (``u_wstore._1473_/Y``), but gate
names hold only for the layout that they were read from. That is fine for a change
that keeps one release's masks, and the description says which layout its names
come from. Sources are always read on the base before any change, so
``connect read_bit4/B1 u_regs.u_cfg_sync.resp_rdata_q[4]/D`` takes the net that
drove the D input in the base, even when a later line moves that pin. A spare is free
when none of its outputs drives anything. A spare input that the description does not
name stays on its group's tie.

Spares are chosen for the shortest change. A first pass takes them in the order of
their ``spare`` lines, each at the free cell of its kind nearest to the centre of the
base pins and chosen spares that it connects to. The stage then measures the change as
the half perimeter of every new net plus, for each spare input on a net of the base, the
distance to the nearest pin that stays on that net, counted twice because a branch on
a base net loads paths that were closed without it. It moves each spare in turn to the
free cell of its kind, or trades cells with a spare of the same kind, wherever that
shortens the total, until no move does. Ties go to the lower instance name, so the same
description always takes the same cells.

The choice cannot shorten a wire that the change itself needs. The trial's two gates
stay by the ``tone_valid`` and ``tone_ready`` ports at the west edge, 128 um from the
flip-flop that they feed (runs ``eco-trial-2`` and ``eco-trial-3``, 272.8 ps of slew
against the 320 ps limit), because moving them inward would hang the long wire on the
port nets, whose input budget is 330 ps. Such a wire needs a buffer in the description.
A buffer that takes a busy net of the base, such as a register output on a path with
little slack, belongs in the description as well, and the weight on base branches puts
it beside the register.

For example, the trial (run ``eco-trial-1``) reads its flag into bit 4 of ``STATUS`` with:

.. code-block:: text

   spare addr13_copy    buf2
   spare addr4_copy     buf2
   spare read_bit4      ao22
   spare status_waited  nor2
   connect addr13_copy/A    u_regs.u_cfg_sync.cmd_addr_q[13]/QN
   connect addr4_copy/A     u_regs.u_cfg_sync.cmd_addr_q[4]/QN
   connect status_waited/A  addr4_copy/Y
   connect status_waited/B  waited/QN
   connect read_bit4/A1     status_waited/Y
   connect read_bit4/A2     addr13_copy/Y
   connect read_bit4/B1     u_regs.u_cfg_sync.resp_rdata_q[4]/D
   connect read_bit4/B2     u_regs.u_cfg_sync.resp_rdata_q[4]/D
   connect u_regs.u_cfg_sync.resp_rdata_q[4]/D  read_bit4/Y

Our scan flip-flops have only ``QN``, so the logic has to be worked out from the
polarities in the base netlist. The spare groups have no OR gate, which is why an
``ao22`` with both B inputs on the same net serves as one here.

The change may redraw only what the router draws, that is the routing layers M2 to M7
and the vias V1 to V6. Every other layer of the GDS must equal the base's: wells, fins,
gates, gate cuts, active, the implant and threshold layers, the local interconnect
(LIG, LISD), V0 and M1. The router draws no wire on M1, and the M1 enclosure of a V1 lies
inside the pin that it lands on, so M1 is held as well. That way every mask below V1 is
reused. The stage reroutes every touched net whole, so a mask changes wherever a
touched net of the base had shapes, as well as where the new wiring runs. The routing
layers that differ from the base are the masks to remake, and the layer check holds
them to the list in ``masks.txt``. The checks of the stage are listed in the project
checks (``doc/checks.rst``).

``make eco-report`` lists every touched net with its routed length, its worst slew
and the worst setup and hold path through it at SS and FF, in functional mode with the
parasitics of the ECO's sign-off run. ``make eco-views`` writes the hand-off views of
the ECO layout, and ``make signoff-eco ECO=NAME`` signs a change off with its own
configuration. Release 2.0 carries release 1.2's change in its RTL, so ``make signoff``
signs off the base alone, and CI runs the trial on the base of release 2.0.

An ECO that uses a spare flip-flop must live with how it was built. Its clock pin is on
the ``clk`` tree, ungated, so it can only hold state of the ``clk`` domain that is
clocked every cycle. A register behind a clock gate needs its enable built into the D
logic (an ``ao22`` as a hold mux). A register of the ``pclk`` domain would need the clock
pin moved to a ``pclk`` leaf net, which the stage does not do, because the skew of a
hand-made tap on the tree would have to be timed by hand. It has no reset pin, so a reset comes into the D
logic from the reset of its domain (``u_clk_reset.delay3_q``, whose ``QN`` is high in
reset). Its ``SE`` and ``SI`` stay tied low. The flip-flop is therefore on no scan chain,
so its state can be neither loaded nor observed in test, and the logic around it is
covered by the functional tests alone. Stitching it into a chain would change the
chain order that the test patterns are built from, so we do not do that in an ECO.
Every ECO that uses a spare flip-flop states this in its run record.

Release 1.2
~~~~~~~~~~~

The change ``eco/incomplete`` adds ``STATUS.INCOMPLETE`` (see Weight banks, groups and
frame start) and moves the revision to ``0x02``. Its RTL patch adds the flag register
``incomplete_q`` to ``weight_store`` and the clear to ``cfg_sync``. The description
wires the same logic from eleven spares, with the flag in a spare flip-flop (``QN`` is
the flag inverted):

.. code-block:: text

   next  = !reset & (set | flag & !clear)
   set   = write_valid_q & (write_word_q == 0) & record_open_q
   clear = (state_q == CHECK) & is_status & cmd_write_q & cmd_wdata_q[9]
   resp_rdata_q[9].D = old D | is_status & flag

Most of the inputs are taken from gates of the base that already compute them
(``write_word_q != 0``, ``record_open_q``, ``state_q == CHECK``, ``is_status``), which is
why the description names gates of the release 1.1 layout. Bit 9 of the write data
comes from ``QN`` of its register through a buffer beside it, because the inverter on
the register's other output starts the prior tables' write data, whose path has little
slack. Without the buffer the view's own timing session found that path 0.3 ps short at
SS, with 256 ps of slew on the loaded net (run ``eco-incomplete-1``). Revision bits 0
and 1 move to their opposite ties.

The spare flip-flop is clocked from the ungated ``clk`` tree and takes its reset from
the ``clk`` domain's reset in the D logic, as the RTL register does. It is on no scan
chain, so ``INCOMPLETE`` can be neither loaded nor observed in scan test, and the
functional tests alone cover it.

The readback cuts the D net of ``resp_rdata_q[9]``, which the base routes on M3 to M7,
and every touched net is rerouted whole, so all twelve routing masks from V1 to M7 are
remade and the nineteen layers below V1 are reused. A stage that kept the base wiring
of a net and added only the new branch, or removed only the cut end, could save upper
masks. We have not built that, and this change taps four nets that the base routes up
to M6 as well.

