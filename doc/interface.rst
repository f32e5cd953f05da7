Wasp-SSE interface
==================

You connect Wasp-SSE to the SoC through a sample stream in, a sample stream
out, an APB3 slave with an interrupt, two clocks with their resets, and the
scan ports. This document gives what is seen at the ports and in the registers,
fully enough to verify the block from. The model and its arithmetic are in the
Wasp-SSE specification.

The derivative Wasp-SSE 16 (top ``wasp_sse16``) has the same ports and
registers. It has four weight banks instead of six, and the few figures
that follow from that are given for both products where they appear.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Input sample valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - Input sample accepted when high with ``in_valid``
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - Input sample, two's complement
   * - ``in_stream``
     - in
     - 3
     - ``clk``
     - Stream number of the input sample
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Output sample valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - Output sample taken when high with ``out_valid``
   * - ``out_data``
     - out
     - 32
     - ``clk``
     - Output sample, two's complement
   * - ``out_stream``
     - out
     - 3
     - ``clk``
     - Stream number of the output sample
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Access completes
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Access failed, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Error interrupt, level, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 1 to shift and 0 to capture
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``pclk``
     - Scan chain inputs, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``pclk``
     - Scan chain outputs, chain 15 on ``pclk``

``test_mode`` and ``scan_en`` are 0 in normal operation.

Sample streams
--------------

Both streams follow the usual valid/ready rules. A transfer happens in a cycle
in which valid and ready are both high at the rising edge of ``clk``. Once
``out_valid`` is high, it stays high with ``out_data`` and ``out_stream``
unchanged until the transfer. ``in_ready`` never depends on ``in_valid``,
``in_data`` or ``in_stream``.

``in_ready`` is low while the core is not ready (during and after a core
reset, until the state banks are filled), while any stream holds two complete
chunks that the engine has not yet started, and for a few cycles after each
accepted sample while the framer stores it (up to 7 cycles for a
read-modify-write). It is also low while the engine, or a clear zeroing its
stream's words, uses the state bank of the sample's stream: for at most 7
cycles for the engine's stores and loads, and for at most 120 cycles for a
clear of the other stream on that bank (its 96 writes, and up to 18 engine
accesses that go first). A sample of a stream whose clear is pending is
accepted and discarded.

Each stream's samples are processed in chunks of 16, and each chunk gives 16
output samples of that stream, in order. Chunks are processed in the order in
which they complete at the input, so the outputs of different streams come in
that order. The first output sample of a stream after a reset or clear belongs
to the overlap-add of its first frame (see the specification, section Mask,
decoder and overlap-add). The engine runs only while ``CTRL.RUN`` is 1. When
``out_ready`` stays low the engine stalls at its next output sample and the
input backs up.

APB
---

The slave follows APB3 with wait states. Accesses to the ``ID`` register are
answered in the ``pclk`` domain with no wait state. Every other register lives
in the ``clk`` domain, and an access to it waits for the request and
acknowledge to cross, typically 4 to 6 cycles of ``pclk``. A write to a
``clk``-domain register takes effect at one edge of ``clk`` while its access
is under way. Reads of write-only bits return 0. An access to an address that holds no register
completes with ``pslverr`` and has no effect.

An access to a ``clk``-domain register while the core is not ready completes
at once with ``pslverr``, raises no request and has no effect. The core is
ready once ``rst_n`` is released and the state banks are filled.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57535345
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``, bit 1 ``FILL`` (write 1 to start, reads 0)
   * - 0x008
     - ``STATUS``
     - RO, bits 3:2 W1C (from release 1.3)
     - 0x1
     - bit 0 ``STOPPED``, bit 1 ``FILL_BUSY``, bit 2 ``DOUBLE``,
       bit 3 ``SINGLE``. Releases 1.0 to 1.2 ignore every write
   * - 0x00C
     - ``SHIFT``
     - RW
     - 0
     - bits 4:0 ``IN_SHIFT``, bits 11:8 ``OUT_SHIFT``. A new ``OUT_SHIFT``
       applies to the samples that enter the output registers after it takes
       effect. A sample waiting for ``out_ready`` keeps its value
   * - 0x010
     - ``WADDR``
     - RW
     - 0
     - bits 10:0 ``ADDR``, bits 18:16 ``BANK``
   * - 0x014
     - ``WDATA``
     - RW
     - 
     - Weight word data, bits 31:0
   * - 0x018
     - ``WCHECK``
     - RO
     - 0
     - bits 6:0 stored check and parity bits of the last ``WDATA`` read,
       bit 8 single error, bit 9 double error in that read
   * - 0x01C
     - ``INJECT_DATA``
     - RW
     - 0
     - XOR mask on data bits 31:0 of every ``WDATA`` write
   * - 0x020
     - ``INJECT_CHECK``
     - RW
     - 0
     - bits 6:0 XOR mask on stored bits 38:32 of every ``WDATA`` write
   * - 0x024
     - ``ECC_COUNT``
     - RO, write clears
     - 0
     - bits 15:0 corrected single errors, bits 31:16 double errors
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 enables ``irq`` on ``STATUS.DOUBLE``, bit 1 enables ``irq`` on
       ``STATUS.SINGLE`` (from release 1.1)
   * - 0x02C
     - ``CLEAR``
     - RW
     - 0
     - Write 1 to bit ``s`` to clear stream ``s``. A bit reads 1 while
       that clear is pending
   * - 0x030
     - ``CHUNKS``
     - RO
     - 0
     - bits 31:0, chunks that the engine has finished (their last output
       sample in the output holding register), wrapping. Chunks dropped by a
       clear do not count

Bits outside the listed fields read 0 and ignore writes.

Engine control
~~~~~~~~~~~~~~

Writing ``CTRL.RUN`` to 1 lets the sequencer take complete chunks. Writing it
to 0 requests a stop, which takes effect at the next chunk boundary. The
chunk in process finishes, with all its output samples delivered to the
output holding register. ``STATUS.STOPPED`` is 1 while ``RUN`` is 0 and no
chunk is in process. The framer keeps accepting samples while the engine is
stopped, until the queues are full.

Weight access
~~~~~~~~~~~~~

Weights are written and read through ``WADDR`` and ``WDATA`` only while
``STATUS.STOPPED`` is 1 and ``STATUS.FILL_BUSY`` is 0. A write of ``WDATA``
encodes the data with its check bits, applies the two injection masks and
writes the word to bank ``BANK`` at ``ADDR``. A read of ``WDATA`` returns the
corrected data of that word, records its stored check bits and flags in
``WCHECK``, and counts its error like an engine read. After either access
``ADDR`` increments by one and wraps from 2047 to 0, and ``BANK`` is unchanged.
``WADDR`` can be written and read at any time.

A ``WDATA`` access while the engine is not stopped, while a fill is busy, or
with ``BANK`` beyond the last bank (above 5 in ``wasp_sse``, above 3 in
``wasp_sse16``) completes with ``pslverr``, does not touch the bank and
does not advance ``ADDR``. A write of ``CTRL`` with ``FILL`` at 1 while the
engine is not stopped completes with ``pslverr`` and is ignored as a whole.

Writing ``CTRL.FILL`` while stopped writes zero data with valid check bits
(all zero) into all 2,048 words of every weight bank (six in ``wasp_sse``,
four in ``wasp_sse16``) in 2,048 cycles, with
``STATUS.FILL_BUSY`` high meanwhile. ``RUN`` writes are accepted during a fill,
but the engine starts only after it.

Error reporting
~~~~~~~~~~~~~~~

Every word that the engine or ``WDATA`` reads is checked. A single error sets
``STATUS.SINGLE`` and counts in ``ECC_COUNT[15:0]``. A double error sets
``STATUS.DOUBLE`` and counts in ``ECC_COUNT[31:16]``. The weight banks are
read in the same cycles, so one cycle can count up to one error of each kind
a bank (six in ``wasp_sse``, four in ``wasp_sse16``).
Both counters saturate at 0xFFFF. A write of any value to ``ECC_COUNT`` clears
both counters and both sticky bits, and so drops ``irq``. ``irq`` is high
while ``STATUS.DOUBLE`` and ``IRQ_ENABLE[0]`` are both 1, or ``STATUS.SINGLE``
and ``IRQ_ENABLE[1]`` are both 1. It follows them through a synchronizer, two
or three cycles of ``pclk`` later. The level is one ``clk``-domain register
that drives the synchronizer directly, so a condition that holds for less
than one ``pclk`` period may or may not reach ``irq``.

From release 1.3 on, you can also clear each sticky bit alone by writing 1 to
it in ``STATUS``. Bit 2 clears ``STATUS.DOUBLE`` and bit 3 clears
``STATUS.SINGLE``. A bit written with 0 keeps its value, bits 0 and 1 ignore
writes, and neither counter changes. ``irq`` follows the sticky bits by the
rule above, so it falls once no enabled bit is left at 1.

In the table of section Where requests meet, the cycle in which a read
finds an error is the ``clk`` cycle at whose end the counters and sticky bits
take that error. A write of ``ECC_COUNT``, ``STATUS`` or ``IRQ_ENABLE`` meets
the error when it takes effect on the same edge.

Release 1.0 has only ``IRQ_ENABLE[0]``. Its bit 1 reads 0 and ignores writes,
so its ``irq`` follows double errors alone. From release 1.1 on, bit 1 is a
read/write field with reset value 0. Release 1.0 software that writes 0 to
bit 1 sees no change in release 1.1. Software that writes 1 there, for
example by writing all ones, gets ``irq`` on single errors too. The other
bits of ``IRQ_ENABLE`` read 0 in every release.

Releases 1.0 to 1.2 ignore every write of ``STATUS``. Software that never
writes ``STATUS``, or writes 0 to bits 2 and 3, sees no change in release 1.3.
Software that writes 1 there now clears those sticky bits. That includes
writing all ones, and writing back a value read from ``STATUS``, as a
read-modify-write of another field or a save and restore of the registers
does, which clears exactly the errors that were pending.

A word with a stored error is read many times per chunk, so its sticky bit
sets again within a chunk of each clear. A single error is corrected each
time, and you mask it while the word is found and written again. A double
error is not corrected, so you stop the engine first. From release 1.3 on,
an interrupt handler for single errors runs these steps:

#. Read ``STATUS``. If ``STATUS.DOUBLE`` is 1, handle the double error as
   well.
#. Write ``IRQ_ENABLE`` with bit 1 at 0 and bit 0 unchanged.
#. Write 0x8 to ``STATUS``, which clears ``STATUS.SINGLE`` alone.

Later, while the engine is stopped, you find the word through ``WDATA`` and
``WCHECK`` and write it again. The reads of that search set
``STATUS.SINGLE`` again, so you write 0x8 to ``STATUS`` once more before you
set ``IRQ_ENABLE[1]`` again.

For a double error you run these steps:

#. Read ``STATUS``, which shows ``STATUS.DOUBLE`` at 1, and ``ECC_COUNT``
   if you keep the number of errors.
#. Write ``CTRL.RUN`` to 0 and wait until ``STATUS.STOPPED`` is 1.
#. Find the word through ``WDATA`` and ``WCHECK`` (bit 9) and write it again
   from your own copy of the weights.
#. Write 0x4 to ``STATUS``, which clears ``STATUS.DOUBLE`` alone. The clear
   comes after the search because its reads set the bit again.
#. Write ``CTRL.RUN`` to 1.

Neither sequence touches ``ECC_COUNT`` or the other sticky bit, so an error
of the other kind that is taken meanwhile keeps its bit, its count and its
``irq``.

In releases 1.0 to 1.2 the only clear is a write of ``ECC_COUNT``, which
clears both counters and both sticky bits. A double error taken after the
handler has read ``STATUS`` and before its write of ``ECC_COUNT`` takes
effect is then lost. ``STATUS.DOUBLE`` and its count clear, and ``irq`` falls
even with ``IRQ_ENABLE[0]`` at 1. The write crosses from ``pclk`` to ``clk``,
so this window lasts tens of nanoseconds. In every release you must
therefore write ``ECC_COUNT`` only while ``STATUS.STOPPED`` is 1 and after
your last ``WDATA`` read has completed, because no word is read then, and
read ``STATUS`` and ``ECC_COUNT`` just before that write. Software for
releases 1.1 and 1.2 clears ``IRQ_ENABLE[1]`` in its handler for single
errors and leaves ``ECC_COUNT`` alone. It writes ``ECC_COUNT`` once the word
has been written again while the engine is stopped, and then sets
``IRQ_ENABLE[1]`` again.

Stream clear
~~~~~~~~~~~~

Writing 1 to bit ``s`` of ``CLEAR`` starts a clear of stream ``s``. From the
write on, samples of stream ``s`` are accepted and discarded. When no chunk of
stream ``s`` is in process, the clear drops its staged samples and its queued
chunks, zeroes its 96 inter-state words, its last-sample register and its
overlap-add carry, and then drops bit ``s`` of ``CLEAR``. From then on the
stream starts afresh as after a core reset. Output samples of a chunk that
was already in process are still delivered. A clear of other streams, and the
engine's work on them, go on meanwhile.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``WDATA`` access or ``FILL`` while the engine runs
     - ``pslverr``, no effect. Software stops the engine and waits for
       ``STATUS.STOPPED`` first
   * - ``WDATA`` access during a fill
     - ``pslverr``, no effect
   * - Framer read-modify-write and engine access on one state bank
     - The engine goes first. The framer waits, holding ``in_ready`` low for
       at most 7 cycles
   * - Clear of a stream whose chunk is in process
     - The chunk finishes and its outputs are delivered, then the clear acts
   * - Clear of a stream with queued chunks
     - The queued chunks are dropped and never processed
   * - Two clears, or a clear written again while pending
     - Each stream's clear acts once. Order between streams is free
   * - Access to a ``clk``-domain register while the core is not ready
     - ``pslverr`` at once, no request
   * - ``RUN`` written 0 and 1 again before the stop took effect
     - The engine goes on without stopping
   * - ``FILL`` written again during a fill
     - The fill starts again and ends 2,048 cycles after the last command
   * - Write to ``ECC_COUNT`` in a cycle in which a read finds an error
     - The counters and sticky bits clear, and keep that cycle's error. With
       a single error and ``IRQ_ENABLE[1]`` at 1, ``irq`` stays high without
       a gap, or rises
   * - Write to ``IRQ_ENABLE`` in a cycle in which a read finds a single
       error
     - Both take effect. ``STATUS.SINGLE`` is set, ``IRQ_ENABLE`` takes the
       written value, and ``irq`` then follows the rule of section Error
       reporting (release 1.1)
   * - Write of 1 to ``STATUS`` bit 2 or 3 in a cycle in which a read finds
       an error of the same kind
     - The bit stays set, or sets, and the error counts. With the bit's
       enable at 1, ``irq`` stays high without a gap, or rises (release 1.3)
   * - Write of 1 to ``STATUS`` bit 2 or 3 in a cycle in which a read finds
       an error of the other kind
     - Both take effect. The written bit clears, the other bit sets and its
       error counts, and ``irq`` then follows the rule of section Error
       reporting (release 1.3)
   * - Write to a read-only register or field
     - Completes without ``pslverr`` and changes nothing
   * - ``WDATA`` access cut off by ``presetn``
     - A write that has reached the ``clk`` domain takes effect. A read that
       has reached the ``clk`` domain counts its error, and advances ``ADDR``
       and records ``WCHECK`` if it completed there before the reset acted.
       Read ``WADDR`` back after ``presetn`` to tell which
   * - Write to another ``clk``-domain register, such as ``IRQ_ENABLE`` or
       ``ECC_COUNT``, cut off by ``presetn``
     - The write takes effect if it has reached the ``clk`` domain, and
       otherwise has no effect. Software reads the register back after
       ``presetn`` to tell which. A ``CLEAR`` write is written again instead
   * - Write of 1 to ``STATUS`` bit 2 or 3 cut off by ``presetn``
     - The clear takes effect if the write has reached the ``clk`` domain,
       and otherwise has no effect. Software reads ``STATUS`` back after
       ``presetn`` and handles a bit that reads 1 as a pending error
       (release 1.3)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Resets every ``clk``-domain register, the engine, the framer, the
       queues, the overlap-add carries and the ``clk`` end of the APB
       handshake, then zero-fills the state banks. The weight banks keep their
       contents. A fill under way stops. Words that it has not reached keep
       their contents and ``FILL_BUSY`` reads 0, so you write ``FILL`` again.
       The ``pclk`` end of the handshake is reset too. An APB access in
       flight to a ``clk``-domain register completes with ``pslverr``. A
       ``WDATA`` write in flight may have written its word, so you write it
       again
   * - ``presetn`` alone
     - Resets the APB slave, ``irq``'s register and both ends of the APB
       handshake. ``IRQ_ENABLE``, the counters and the sticky bits are kept,
       so ``irq`` returns at the fourth to sixth rising edge of ``pclk`` after
       ``presetn`` rises, if its condition still holds. Every ``clk``-domain
       register, the engine and the streams keep running, and no access is
       repeated or made up. An access that completes after ``presetn`` falls,
       before the reset acts, can complete with ``pslverr``. Its effect is
       then that of an access cut off by ``presetn``
   * - Both
     - Every register is reset and the state banks are zero-filled

Each reset must be held low for at least 4 cycles of ``clk`` and 4 cycles of
``pclk``, with both clocks running. Each is taken by a two-flop synchronizer
in each domain, so it acts two or three cycles after the pin falls and is
released two or three cycles after the pin rises. No port accepts a transfer
while the logic behind it is in reset. ``in_ready`` is low in every cycle in
which the core reset is asserted in the ``clk`` domain, so no sample is taken
at the edge at which the reset acts, and it stays low until the state banks
are filled. In test mode it falls as soon as ``rst_n`` falls. ``pready`` is
low in every cycle in which ``presetn`` is asserted in the ``pclk`` domain.

After ``rst_n`` rises, ``in_ready`` can rise within 300 cycles of ``clk``
(release, then the 256-cycle fill). APB accesses to ``clk``-domain registers
succeed once the ready level has crossed, within 300 cycles of ``clk`` and 4
cycles of ``pclk``. After ``presetn`` rises alone, the setup phase of the
first access may be sampled at the fourth rising edge of ``pclk`` after
``presetn`` rises.
