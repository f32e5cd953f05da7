Wasp-SSE specification
======================

Wasp-SSE separates the front talker from cabin noise on eight seat-zone audio
streams. Samples of all eight streams arrive at 48 kHz each on one 32-bit
valid/ready stream, tagged by stream number. A dual-path LSTM model with fixed
structure and loadable weights processes each stream in chunks of 16 frames,
and the separated samples leave on an identical outgoing stream.

The block is one flat hard macro named ``wasp_sse`` in ASAP7. It runs at
1.0 GHz, or at 1.1 GHz in the premium speed grade, at the SS corner
(0.63 V, 100 C) with a 4% aging derate on cell delays, and holds hold timing
at FF. The aging derate multiplies the 5% OCV
derate, which is the stricter reading of "4% on top of OCV": late cell
delays at SS take 1.05 x 1.04 = 1.092, and the SRAMs, whose typical-only
views carry 10%, take 1.10 x 1.04 = 1.144. It contains about 48,000 standard cells,
six weight banks of 2048 x 39 bits and four state banks of 256 x 256 bits.

The derivative Wasp-SSE 16 is the same engine at ``LANES = 16``, laid out as
a hard macro of its own named ``wasp_sse16``. Section Wasp-SSE 16 gives what
differs. The model's structure, the number formats, the ports, registers,
clocks, resets, modes and timing rules of this document hold for both
products. Where a figure follows from the lane count, the text gives it at
``LANES = 24``.

The ports and registers are given in the Wasp-SSE interface document. This
document gives the model, its arithmetic, the schedule, the memories, the
clocks and resets, and the physical plan.

Model
-----

The model is fixed in hardware and sized by the parameter ``LANES``. The
weight banks number ``LANES / 4`` and the LSTM hidden size ``H`` equals
``LANES``. The values below hold at ``LANES = 24``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Frame
     - 2 samples at a hop of 1 sample
   * - Chunk
     - 16 frames, not overlapping
   * - Features ``N``
     - 32 INT8 values
   * - Hidden units ``H``
     - 24 per LSTM direction
   * - Dual-path blocks
     - 2
   * - Encoder
     - 2 to 32, bias, ReLU
   * - Each block
     - Bidirectional intra-chunk LSTM (32 to 24 per direction), projection
       48 to 32 with residual, causal inter-chunk LSTM (32 to 24),
       projection 24 to 32 with residual
   * - Mask
     - 32 to 32, bias, sigmoid, multiplied into the encoder output
   * - Decoder
     - 32 to 2, bias, then overlap-add at a hop of 1

Number formats
~~~~~~~~~~~~~~

Every value is an integer. The scale in the table is what the integer means
when the model is trained, and the hardware never uses it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Activation, hidden value, sample after narrowing
     - 8-bit signed
     - 2^-7
   * - Weight
     - 8-bit signed
     - 2^-6
   * - Product, accumulator
     - 16-bit, 32-bit signed
     - 2^-13
   * - Lane result ``v`` (pre-activation)
     - 16-bit signed
     - 2^-12
   * - Cell state ``c``
     - 16-bit signed
     - 2^-12
   * - Gate value (sigmoid, tanh)
     - 16-bit signed, in [-16384, 16384]
     - 2^-14

In the formulas below, ``>>>`` is an arithmetic shift right, which rounds
toward minus infinity. ``sat8``, ``sat16`` and ``sat32`` clamp to the signed
range of that width.

Input narrowing
~~~~~~~~~~~~~~~

An accepted sample ``in_data`` of stream ``s`` becomes
``q = sat8(in_data >>> IN_SHIFT)``, with ``IN_SHIFT`` from the ``SHIFT``
register.

Framing
~~~~~~~

Each stream has its own chunk of 17 INT8 values ``q[0..16]``. ``q[0]`` is the
last sample of the stream's previous chunk, or 0 after a core reset or a
clear of the stream, and ``q[1..16]`` are the stream's next 16 samples. Frame
``t`` of the chunk, for ``t = 0..15``, is ``(q[t], q[t+1])``.

Lane arithmetic
~~~~~~~~~~~~~~~

Every product of the model is a pass of one array of ``LANES``
multiply-accumulate lanes. In each cycle of a pass one activation byte
``a`` is broadcast to every lane, and each lane ``l`` multiplies it by its own
weight byte ``w[l]`` and adds the product to its accumulator. The first column
of a pass starts a new sum. At the end of the pass each lane narrows its sum:

.. code-block:: text

   acc[l] = sum over columns k of w[l][k] * a[k]        (32-bit, cannot overflow)
   v[l]   = sat16(acc[l] >>> 1)

The last column of every pass is the bias column, whose broadcast value is the
constant +127, so that a bias reaches the size of a full product.

Piecewise-linear functions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sigmoid takes a 16-bit ``v`` (scale 2^-12) and gives a gate value (scale
2^-14). ``a = |v|`` is computed in 17 bits.

.. code-block:: text

   if   a <  4096:  y = 8192  + a
   elif a <  9728:  y = 10240 + (a >> 1)
   elif a < 20480:  y = 13824 + (a >> 3)
   else:            y = 16384
   sig(v) = y if v >= 0 else 16384 - y

The hyperbolic tangent is ``tanh(v) = 2 * sig(sat16(2 * v)) - 16384``.

LSTM step
~~~~~~~~~

An LSTM step takes the input ``x`` (32 bytes), the previous hidden vector
``h`` (``H`` bytes) and the previous cell vector ``c`` (``H`` values of 16
bits). Hidden unit ``j`` has four gate rows in the order input ``i``, forget
``f``, cell candidate ``g`` and output ``o``. Their pre-activations come from
passes over the column vector ``[x; h; 127]``, so each row has ``N + H + 1``
weights. For each unit:

.. code-block:: text

   i  = sig(v_i)       f = sig(v_f)       g = tanh(v_g)       o = sig(v_o)
   c' = sat16(((f * c) >>> 14) + ((i * g) >>> 16))
   h' = sat8((o * tanh(c')) >>> 21)

The products are formed in 32 bits and each is shifted on its own before the
sum.

Linear layers
~~~~~~~~~~~~~

A linear layer of ``R`` output rows runs ``ceil(R / LANES)`` passes over its
column vector, with the bias column last. Row ``r`` gives ``v_r`` and then:

.. list-table::
   :header-rows: 1

   * - Layer
     - Columns
     - Output byte
   * - Encoder, ``R = 32``
     - ``[q[t]; q[t+1]; 127]``
     - ``e_r = sat8(max(v_r, 0) >>> 5)``
   * - Intra projection, ``R = 32``
     - ``[hf_t; hb_t; 127]``
     - ``y_r = sat8((v_r >>> 5) + u_r)``, with ``u`` the block's input
   * - Inter projection, ``R = 32``
     - ``[hi_t; 127]``
     - ``z_r = sat8((v_r >>> 5) + y_r)``
   * - Mask, ``R = 32``
     - ``[z; 127]`` of the second block
     - ``m_r = sat8((sig(v_r) * e_r) >>> 14)``
   * - Decoder, ``R = 2``
     - ``[m; 127]``
     - ``d_r = v_r`` (16 bits)

The sums ``(v_r >>> 5) + u_r`` and ``(v_r >>> 5) + y_r`` are formed in 12
bits before saturation.

Dual-path block
~~~~~~~~~~~~~~~

Block ``k`` (``k = 0, 1``) takes 16 input vectors ``u_t`` (the encoder output
``e_t`` for block 0, the output ``z_t`` of block 0 for block 1) and works as
follows.

#. The forward intra LSTM runs ``t = 0..15`` from ``h = 0`` and ``c = 0`` and
   gives ``hf_t``. The backward intra LSTM, with its own weights, runs
   ``t = 15..0`` from zero state and gives ``hb_t``.
#. The intra projection gives ``y_t`` for each frame.
#. The inter LSTM runs one step at each position ``t`` with input ``y_t``,
   from the state ``(h, c)`` that the same stream left at the same block and
   position in its previous chunk (zero after a core reset or a clear). It
   gives ``hi_t`` and stores the new state for the next chunk.
#. The inter projection gives the block output ``z_t``.

Mask, decoder and overlap-add
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mask of frame ``t`` uses the second block's ``z_t`` and the encoder output
``e_t``, and the decoder turns the masked vector into ``d_t[0]`` and
``d_t[1]``. Each stream keeps a 16-bit overlap-add carry, 0 after a core reset
or a clear. For ``t = 0..15`` in order:

.. code-block:: text

   s          = sat16(carry + d_t[0])
   carry      = d_t[1]
   out_data   = sign_extend_32(s) << OUT_SHIFT

``OUT_SHIFT`` (0 to 15) comes from the ``SHIFT`` register, so the shift never
overflows. A chunk gives 16 output samples, tagged with its stream number.

Weight layout
-------------

Bank ``b`` (``b = 0 .. LANES/4 - 1``) feeds lanes ``4b`` to ``4b+3``. Byte
``k`` of a word's 32 data bits, bits ``8k+7:8k``, is the weight of lane
``4b+k``. Each pass reads one word from every bank in each cycle, all at the
same address ``base + pass * C + column``, where ``C`` is the layer's column
count.

In an LSTM pass ``p`` (``p = 0..3``), bank ``b`` serves hidden unit
``j = p * LANES/4 + b``, and lane ``4b+k`` computes gate ``k`` of that unit in
the order ``i``, ``f``, ``g``, ``o``. In a linear pass ``p``, lane ``l``
computes row ``r = p * LANES + l``. Lanes whose row is beyond ``R`` are
computed and discarded, and their weights should be zero.

.. list-table:: Weight map at ``LANES = 24``
   :header-rows: 1

   * - Layer
     - Base
     - Passes
     - Columns ``C``
     - Words
   * - Encoder
     - 0
     - 2
     - 3
     - 6
   * - Block 0 intra LSTM, forward
     - 6
     - 4
     - 57
     - 228
   * - Block 0 intra LSTM, backward
     - 234
     - 4
     - 57
     - 228
   * - Block 0 intra projection
     - 462
     - 2
     - 49
     - 98
   * - Block 0 inter LSTM
     - 560
     - 4
     - 57
     - 228
   * - Block 0 inter projection
     - 788
     - 2
     - 25
     - 50
   * - Block 1, same order
     - 838
     - 16
     -
     - 832
   * - Mask
     - 1670
     - 2
     - 33
     - 66
   * - Decoder
     - 1736
     - 1
     - 33
     - 33

The model uses 1,769 of the 2,048 words of each bank. The rest are never read
by the engine. At other values of ``LANES`` the bases follow from the same
order with ``C = N + LANES + 1`` for the LSTM layers and ``2 * LANES + 1`` for
the intra projection.

Each stored word has 39 bits: the data in bits 31:0, six Hamming check bits
in bits 37:32 and an overall parity bit in bit 38. Data bit ``d`` takes the
``d``-th position, counting from 0, among the positions 3, 5, 6, 7, 9, ... (the
numbers from 3 to 38 that are not powers of two). Check bit ``k`` is the XOR
of the data bits whose position has bit ``k`` set. The parity bit is the XOR
of the 32 data bits and the six check bits. On a read, the syndrome is the
recomputed check bits XOR the stored ones, and the overall check is the XOR of
all 39 stored bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Overall
     - Outcome
   * - 0
     - 0
     - No error
   * - any
     - 1
     - Single error. A syndrome that is a data position flips that data bit.
       Any other syndrome means the error is in a check or parity bit, and the
       data is used as read.
   * - not 0
     - 0
     - Double error. The data is used as read and the error is counted.

Schedule
--------

The engine sustains one frame per 2,048 cycles of ``clk``. One frame needs
1,769 cycles of passes, since every weight word is read exactly once a frame,
which leaves 279 cycles a frame for pipeline bubbles.

.. list-table:: Passes per frame at ``LANES = 24``
   :header-rows: 1

   * - Product
     - Passes
     - Cycles a pass
     - Cycles
   * - Encoder
     - 2
     - 3
     - 6
   * - Intra LSTM forward, each block
     - 4
     - 57
     - 228
   * - Intra LSTM backward, each block
     - 4
     - 57
     - 228
   * - Intra projection, each block
     - 2
     - 49
     - 98
   * - Inter LSTM, each block
     - 4
     - 57
     - 228
   * - Inter projection, each block
     - 2
     - 25
     - 50
   * - Mask
     - 2
     - 33
     - 66
   * - Decoder
     - 1
     - 33
     - 33
   * - Total, two blocks
     -
     -
     - 1,769

The sequencer takes one chunk of one stream at a time, in the order in which
chunks complete. For each chunk it runs the encoder on the 16 frames, then for
each block the intra LSTM (forward step at frame ``t`` and backward step at
frame ``15 - t`` alternately), the intra projection on 16 frames, the inter
LSTM at 16 positions and the inter projection on 16 positions. The mask on 16
frames and the decoder on 16 frames follow. A chunk takes
16 x 1,769 = 28,304 cycles of passes against 32,768 allowed. Each stream
completes a chunk every 333,333 cycles, so eight streams load the engine to
68% of the time and 79% of its allowance.

Datapath pipeline
~~~~~~~~~~~~~~~~~

A weight travels through the weight address register, the SRAM read, a
capture register at the macro's read-data pins, the SEC-DED decoder, the
corrected-weight register, the multiplier with its product register and the
accumulator. The capture register stands at the pins because the SRAM view
gives 218 ps from clock to output before its 10% derate for a typical-only
view. The broadcast byte is registered at the same stage as the corrected
weight.

At the end of a pass each lane copies its narrowed result into a shadow
register, so the next pass can accumulate at once. The copy of the next pass
waits until the shadow has drained. A 128-bit result bus carries eight 16-bit
results a cycle to the gate unit, so ``LANES = 24`` drain in three cycles. In
an LSTM pass these are the four gate values of two hidden units.

Hidden-state loop
~~~~~~~~~~~~~~~~~

The operand buffer holds a current and a next hidden register for each
direction and a cell register for each direction. A step broadcasts the
current register while the gate unit writes the next one. The two are
exchanged at the step boundary, after the last write-back of the step. Passes
of one step therefore never see a value of the step itself.

The gate unit writes each new hidden value into the next register within 16
cycles of the last accumulate of its pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Shadow copy and narrowing
     - 1
   * - Drain over the result bus and crossing to the hub
     - 4
   * - Gate unit
     - at most 8
   * - Write into the next register
     - 1
   * - Margin
     - 2
   * - Total
     - 16

Forward and backward steps alternate, so a whole step of the other direction
(228 cycles) lies between two dependent steps, and the loop never stalls the
array. An assertion in the RTL checks the 16-cycle bound for every hidden
value. It counts from the last accumulate of the lanes' channel, as the
lanes' own inputs show it, to the write into the next register. The write
comes 7 to 9 cycles after that accumulate.

The inter LSTM steps of different positions are independent within a chunk.
The carried state of a position is loaded only into registers whose previous
values have been written back, so late write-backs of one position never land
on the next position's values.

Memories
--------

Weight banks
~~~~~~~~~~~~

The six weight banks are ``fakeram7_2048x39`` macros. They are written only
over APB while the engine is stopped, through an auto-incrementing address
register, and read one word per bank per cycle during a frame. A single error
is corrected. A double error sets a sticky status bit, is counted and can
raise ``irq``. A core reset alone keeps their contents. From release 1.3 on,
software clears each sticky bit of ``STATUS`` alone by writing 1 to it, and
the counters keep their values. The interface document, section Error
reporting, gives the register and the handler sequences.

State banks
~~~~~~~~~~~

The four state banks are ``fakeram7_256x256`` macros, addressed by a 10-bit
word address whose bits 9:8 select the bank. The macro has no write mask, so
every write is a whole word. Unused bytes of a word are zero.

.. list-table:: State-bank map (``s`` = stream 0..7, ``k`` = block, ``p`` = position)
   :header-rows: 1

   * - Region
     - Bank
     - Rows
     - Content
   * - Inter state, hidden
     - ``s / 2``
     - ``96 (s mod 2) + 48k + 3p``
     - ``h`` unit ``j`` in byte ``j``
   * - Inter state, cell low
     - ``s / 2``
     - ``96 (s mod 2) + 48k + 3p + 1``
     - ``c`` units 0..15, unit ``j`` in bits ``16j+15:16j``
   * - Inter state, cell high
     - ``s / 2``
     - ``96 (s mod 2) + 48k + 3p + 2``
     - ``c`` units 16..23 in bits 127:0
   * - Input chunk queue
     - ``s / 2``
     - ``192 + 2 (s mod 2) + w``, ``w = 0, 1``
     - ``q[i]`` in byte ``i``, ``i = 0..16``
   * - Encoder output ``e_t``
     - 0
     - ``196 + t``
     - 32 bytes
   * - Intra projection output ``y_t``, later the masked vector
     - 1
     - ``196 + t``
     - 32 bytes
   * - Block output ``z_t``
     - 2
     - ``196 + t``
     - 32 bytes
   * - Forward hidden ``hf_t``, later ``hi_t``
     - 3
     - ``196 + t``
     - 24 bytes
   * - Backward hidden ``hb_t``
     - 3
     - ``212 + t``
     - 24 bytes

The map uses 864 of the 1,024 words. After every core reset the memory
initializer writes zero into every word of the four state banks, 256 cycles
with the banks in parallel, before the core becomes ready.

The framer stages each accepted sample into its stream's filling queue word.
The first sample of a chunk writes a fresh word, with ``q[0]`` from the
stream's last-sample register. Every later sample is a read-modify-write
through the framer's own 256-bit word register. A state bank is one port, so
the state port of each bank arbitrates between the engine and the framer, and
only ever writes a whole word that one of them has assembled. The engine's
partial results (a 32-byte output of two linear passes) are assembled in the
engine's own write-assembly register, so the framer can never write into it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns, or 0.909 ns in the 1.1 GHz grade
     - Engine, memories, registers
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and ``irq``

An APB access to a ``clk``-domain register crosses by a toggle request and a
toggle acknowledge, each through a two-flop synchronizer. Address, write data
and read data are held stable while the request is open. ``pready`` stays low
until the acknowledge returns.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
resets are asynchronous at the pins. Each passes through a reset synchronizer
in each clock domain, which synchronizes both its assertion and its release,
so no flip-flop, clock-gate enable or port output ever sees an edge of a raw
reset. Every flip-flop behind the synchronizers has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Both ends of the APB
handshake are reset by either reset, each in its own domain, so neither end
can see a stale toggle after a reset of the other side. The ``clock_gate``
wrapper ORs its domain's reset into the enable, so gated registers see the
reset. In ``test_mode`` each reset synchronizer passes its pin straight
through, so the tester controls the resets.

The effect of each reset, its minimum length and the time to ready are given
in the Wasp-SSE interface document.

Speed grades
~~~~~~~~~~~~

``clk`` runs in two speed grades, 1.0 GHz and the SoC's premium 1.1 GHz, and
one layout serves both. Only the period of ``clk`` and the goals below
differ between them. The corners and derates, the clock uncertainties, the
transition limits, the Vt mix, ``pclk``, the shift mode, the layers, the
IR-drop limit, the 2,048 cycles a frame and the 16-cycle bound of the
hidden-state loop hold for both. The stream port budgets keep their
absolute values, so the SoC's side keeps its time at 1.1 GHz and the 91 ps
come out of the block's share. The bounds on the crossings between ``clk``
and ``pclk`` and on the reset paths are one period of ``clk`` in each
grade.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Period of ``clk``
     - 1.000 ns
     - 0.909 ns
   * - Stream input and output delay, against ``clk``
     - 450 ps and 400 ps
     - 450 ps and 400 ps
   * - Time left inside the block for a stream input and output
     - 550 ps and 600 ps
     - 459 ps and 509 ps
   * - APB and ``irq`` input and output delay, against ``pclk`` (10 ns)
     - 4.5 ns
     - 4.5 ns
   * - Setup slack in ``func`` at SS
     - at least 20 ps
     - at least 10 ps
   * - Hold slack at FF
     - at least 3 ps
     - at least 3 ps
   * - Power on the workload at TT
     - at most 80.0 mW
     - at most 88.0 mW

The layout's own goals for both grades (clock latency and skew, cells, area
and Vt mix) are given in the Wasp-SSE physical plan, section Speed grades.

Test
----

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run in
phase at 100 MHz and ``test_mode`` is 1. ``scan_en`` is 1 while the 16 chains
shift and 0 in a capture cycle, which pulses one clock alone, and the mode
times both and the change of ``scan_en`` between them (from release 1.7).
Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``pclk`` domain, so
no chain crosses clocks. Scan flops are swapped in and stitched by location in the
flow. The scan ports stand in the RTL with ``scan_out`` tied low. Clock gates
take ``scan_en`` on their test enable.

Physical plan
-------------

The block is laid out from west to east in the order of the data flow. The
state stacks flank the hub channel, and each weight bank stands beside the
lane channel that it feeds, so the 192 bits of corrected weights travel only a
few microns. The Wasp-SSE physical plan document derives every size from the
first synthesis. Its main figures are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 263.574 x 189.000 um, width 1.395 times the height
   * - Core
     - 261.414 x 186.840 um, 1.08 um inside the die
   * - Starting utilization
     - 51.7% of the rows, none of the columns above 56% at the first global
       placement
   * - Macro halos
     - 1 um
   * - Reserved M7 bands
     - Six bands over the macro columns, 33.5% of the M7 tracks
   * - Power grid
     - M1 and M2 rails, M9 strap pairs as the supply pins, M8 ties in the
       south margin
   * - Clock
     - Trunk on M6 across the core and M5 along each channel, SRAM clock
       pins on their own earlier branch

The block is flat, so there is no flat-timing script across levels.

Wasp-SSE 16
-----------

Wasp-SSE 16 is built from the same RTL with the define ``WASP_SSE16``, which
sets ``LANES = 16`` and names the top module ``wasp_sse16``. It has 16 lanes
in four groups, four weight banks of 2048 x 39 bits, the same four state banks
and a hidden size ``H`` of 16. Its ports, registers, clocks, resets, modes,
timing targets and physical rules are those of ``wasp_sse`` at 1.0 GHz. It
has no 1.1 GHz grade.

.. list-table:: Model and schedule at ``LANES = 16``
   :header-rows: 1

   * - Item
     - ``wasp_sse``
     - ``wasp_sse16``
   * - Hidden units ``H`` per LSTM direction
     - 24
     - 16
   * - Weight banks, lane channels of eight
     - 6, 3
     - 4, 2
   * - Columns of an LSTM pass, intra projection, inter projection
     - 57, 49, 25
     - 49, 33, 17
   * - Weight words a bank reads each frame
     - 1,769
     - 1,481
   * - Cycles of passes a chunk, of the 32,768 allowed
     - 28,304
     - 23,696
   * - Drain cycles of a full pass
     - 3
     - 2

.. list-table:: Weight map at ``LANES = 16``
   :header-rows: 1

   * - Layer
     - Base
     - Passes
     - Columns ``C``
     - Words
   * - Encoder
     - 0
     - 2
     - 3
     - 6
   * - Block 0 intra LSTM, forward
     - 6
     - 4
     - 49
     - 196
   * - Block 0 intra LSTM, backward
     - 202
     - 4
     - 49
     - 196
   * - Block 0 intra projection
     - 398
     - 2
     - 33
     - 66
   * - Block 0 inter LSTM
     - 464
     - 4
     - 49
     - 196
   * - Block 0 inter projection
     - 660
     - 2
     - 17
     - 34
   * - Block 1, same order
     - 694
     - 16
     -
     - 688
   * - Mask
     - 1382
     - 2
     - 33
     - 66
   * - Decoder
     - 1448
     - 1
     - 33
     - 33

The model uses 1,481 of the 2,048 words of each bank. Eight streams load the
engine to 57% of the time. The hidden values take bytes 0 to 15 of their
state-bank words, all 16 cell values stand in the cell-low word, and the
cell-high word is written as zero. Weight bank numbers 4 to 7 do not exist,
so a ``WDATA`` access to them completes with ``pslverr`` (see the interface
document, section Weight access).

The hidden-state loop drains in two cycles instead of three, so drain and
crossing take 3 cycles of the 16 and the margin is 3. The write into the
next register comes 7 or 8 cycles after the last accumulate, and a step of
the other direction takes 196 cycles.

The derivative's outline, columns, bands and pins are given in the
Wasp-SSE 16 physical plan, and the reasons for them in the Wasp-SSE
physical plan, section Wasp-SSE 16. Its main figures are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 242.352 x 171.180 um, width 1.416 times the height
   * - Core
     - 240.192 x 169.020 um, 1.08 um inside the die
   * - Starting utilization
     - 52.2% of the rows at the first synthesis
   * - Macros
     - S0 and S1 side by side at the north edge, S2 under S3 in one stack,
       the four weight banks upright beside the two lane channels
   * - Reserved M7 bands
     - Six bands over the macro columns, 33.4% of the M7 tracks
   * - Pins
     - Stream ports on the west edge, APB, clock and resets on the south
       edge, test ports on the north edge

RTL freeze
----------

The RTL is frozen at the commit that first carried this section. It passes
every testbench run, covers 100% of the lines and 99.4% of the branches, and
catches all 30 drawn mutants and 19 of the 20 in control logic. From here on
every RTL change names its reason: a report, a review finding or a failing
test.

Release 1.1 changed the register block by a patch that the build applied
to a copy of the sources, as the Wasp-SSE release 1.1 change describes.
From release 1.2 on that change is part of ``rtl/``, ``tb/`` and ``model/``
themselves; its reason is release 1.1 (bit 1 of ``IRQ_ENABLE``, see the
interface document, section Error reporting). Releases 1.0 and 1.1 are
built from their own commits, which the README names.

Release 1.3 makes bits 2 and 3 of ``STATUS`` write-1-to-clear in the register
block. Its reason is that a write of ``ECC_COUNT`` clears both sticky bits, so
a single-error handler that writes it can lose a double error taken between
its read of ``STATUS`` and that write (see the interface document, section
Error reporting). Release 1.3 was a metal-only change on release 1.2's
spare cells, its RTL, model and testbench changes patches applied to a copy
of the sources, as the Wasp-SSE release 1.3 revision describes. From release
1.4 on the change is part of ``rtl/``, ``tb/`` and ``model/``; release 1.3 is
built from its own commit.

Release 1.4 changes two units for area and power, with no change at the
ports, each from a row of the growth and power analysis of release 1.2's
layout (Wasp-SSE release 1.4 revision, section Analysis of release 1.2's
layout):

- Each lane registers its channel's first flag itself for its accumulate
  stage, with the clock, reset and input of the channel copy in the operand
  buffer that it replaces, so that the flag drives only the lane's own
  adder. The channel copy drove 256 adder inputs in two columns.
- The data registers of each of the gate unit's four stages sit behind a
  clock gate that the stage before's valid bit opens; the valid bits stay
  on the free clock. The stage registers then change only with an item,
  and hold between items; every result that the gate unit hands on at a
  valid item is unchanged. On the workload the valid bits are set in 4.2%
  of the cycles.

Release 1.5 adds the 1.1 GHz grade and changes the lane's accumulate for
it, with no change at the ports or in any result. Release 1.4's layout at
909 ps missed setup by 65.6 ps, and half of its failing paths ran from a
lane's start flag through the 32-bit carry chain of the accumulate
(run 024). The start flag now selects after the adder. The adder is a
module of its own (``mac_lane_adder``), kept whole by synthesis so that the
select cannot fold back into the carry chain, and it chooses the high half
of the sum among the accumulator's high half and its two neighbours by the
low half's carry and the product's sign. ``make adder-proof`` proves it
equal to the plain sum.

Release 1.6 adds Wasp-SSE 16 (section Wasp-SSE 16), and its RTL changes
have that reason, with no change for ``wasp_sse``, whose netlist
synthesizes as before. The register block, the memory initializer and the
top level take their bank widths from ``BANKS``, where they had six banks
written in. The operand buffer stores the high cell word only where the
hidden size exceeds 16. The sequencer's prefetch lead becomes
``HIDDEN - 4``, which keeps its margin of 8 cycles at 16 lanes, where the
old lead of 20 left none (design review R5-10). The hidden-state loop
assertion moves to the top level and counts from the lanes' own last
accumulate (R5-9).

Release 1.8 closes ``in_ready`` in every cycle in which the core reset is
asserted, in both products. Its reason is the rule that no port accepts a
transfer while the logic behind it is in reset (interface document, section
Resets): the port's registers kept ``in_ready`` high until the edge at which
the reset acts, so a sample offered for that edge was taken and lost.
