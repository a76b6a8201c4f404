Interface
=========

The block ``sloc`` has one clock, ``clk``, and one synchronous, active-low reset, ``rst_n``.
Every input is sampled on the rising edge of ``clk``, and every output comes straight from a register, except ``scan_out`` after stitching.
A cycle is the time between two rising edges.
"In cycle t" means presented on the ports during cycle t and sampled at the edge that ends it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - west
     - ``in_valid``
     - in
     - 1
     - a beat is present
   * - west
     - ``in_cfg``
     - in
     - 1
     - 1 for a configuration beat, 0 for a bin
   * - west
     - ``in_sos``
     - in
     - 1
     - first bin of a symbol
   * - west
     - ``in_idx``
     - in
     - 11
     - bin index, 0 to 1271; address field of a configuration beat
   * - west
     - ``in_exp0``, ``in_exp1``
     - in
     - 4 each
     - block exponent of the symbol, antenna 0 and 1, held for every bin of the symbol
   * - west
     - ``in_a0``, ``in_a1``
     - in
     - 32 each
     - bin of antenna 0 and 1 (I in [15:0], Q in [31:16], two's complement); command on a configuration beat
   * - east
     - ``out_valid``
     - out
     - 1
     - a beat is offered
   * - east
     - ``out_ready``
     - in
     - 1
     - the equalizer takes the beat
   * - east
     - ``out_live``
     - out
     - 1
     - a pass-through symbol is in flight (see `Backpressure`_)
   * - east
     - ``out_cfg``
     - out
     - 1
     - 1 for a response beat, 0 for a bin
   * - east
     - ``out_sym``
     - out
     - 4
     - symbol number in the slot
   * - east
     - ``out_peer``
     - out
     - 5
     - peer 0 to 15 in [3:0]; 0x10 means the bin's resource block has no peer
   * - east
     - ``out_idx``
     - out
     - 11
     - bin index; address field of a response
   * - east
     - ``out_a0``, ``out_a1``
     - out
     - 32 each
     - corrected bin of antenna 0 and 1; response data
   * - north
     - ``clk``
     - in
     - 1
     - core clock, 1.0625 GHz; scan shift clock, 200 MHz
   * - north
     - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - north
     - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - north
     - ``test_mode``
     - in
     - 1
     - scan test; 0 in functional operation
   * - north
     - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - north
     - ``scan_out``
     - out
     - 8
     - scan chain outputs (low until the chains are stitched)

A transfer on the east edge happens in a cycle in which ``out_valid`` and ``out_ready`` are both high.
Once ``out_valid`` is high, the beat and ``out_valid`` hold until the transfer.
The west edge has no ready: the block takes every beat.

Bin stream
----------

A symbol is 1,272 bins on consecutive cycles, in ascending index from 0, with ``in_sos`` on bin 0.
Both antennas share ``in_valid``, ``in_sos`` and ``in_idx``.
``in_exp0`` and ``in_exp1`` hold one value for the whole symbol and are taken from bin 0.

Configuration beats (``in_cfg`` = 1) come only between symbols, that is when no symbol is open.
A symbol is open from its bin 0 until its bin 1,271 or a protocol error.

Protocol errors
~~~~~~~~~~~~~~~

Each of these is a protocol error.
The error is counted once (register ``PROTOCOL_ERRORS``), the event bit ``protocol`` is set, and the symbol, if one is open, is closed.
Bins without ``in_sos`` are then ignored until the next ``in_sos``.

* a cycle without a beat, or with a configuration beat, while a symbol is open;
* a bin whose index is not the previous index plus one while a symbol is open;
* ``in_sos`` with an index other than 0;
* a bin without ``in_sos`` while no symbol is open (counted once; later such bins are ignored until the next ``in_sos``);
* ``in_sos`` while a symbol is open (the open symbol is closed as broken; the new symbol starts normally).

A beat that breaks several rules counts once.
After an error, bins without ``in_sos`` are ignored without further counting until the next ``in_sos``.
An ``in_sos`` with an index other than 0 starts no symbol.
A configuration beat inside a symbol is not executed.
The bins of a broken pass-through symbol that arrived before the error are corrected and sent, with every bin beyond the last good one taken as zero.
A broken symbol that was being captured frees its buffer at once (see `Symbol store`_).

Configuration beats
-------------------

A configuration beat carries an opcode, an address and 60 bits of data.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - opcode
     - ``in_a1[31:28]``
   * - address
     - ``in_idx[10:0]``
   * - data
     - ``{in_a1[27:0], in_a0[31:0]}``, called ``data[59:0]`` below

``in_sos``, ``in_exp0`` and ``in_exp1`` are ignored on a configuration beat.
Address and data bits that a command does not use are ignored.

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Name
     - Address
     - Data
     - Action
   * - 0x0
     - ``NOP``
     -
     -
     - none, and no response
   * - 0x1
     - ``WR_PEER_LO``
     - [4] page, [3:0] peer
     - [45:0]
     - write bits [45:0] of the peer entry
   * - 0x2
     - ``WR_PEER_HI``
     - [4] page, [3:0] peer
     - [45:0]
     - write bits [91:46] of the peer entry
   * - 0x3
     - ``WR_SINE``
     - [7:0] entry
     - [31:0]
     - write a sine-table entry
   * - 0x4
     - ``WR_MAP``
     - [7] page, [6:0] resource block
     - [4] mapped, [3:0] peer
     - write a subchannel-map entry; a resource block above 105 is refused
   * - 0x5
     - ``SET_EXP``
     - [0] page
     - [3:0]
     - set the page's slot exponent
   * - 0x6
     - ``SLOT_START``
     -
     -
     - clear estimates-ready, set the symbol counter to 0, discard every full buffer
   * - 0x7
     - ``EST_READY``
     - [0] live page
     -
     - set estimates-ready and the live page
   * - 0x8
     - ``DRAIN``
     - [2] page, [1:0] buffer
     -
     - drain a full buffer through the lanes with the given page
   * - 0x9
     - ``DISCARD``
     -
     -
     - discard every full buffer
   * - 0xA
     - ``READ``
     - [3:0] register
     -
     - send the register in a ``READ_DATA`` response
   * - 0xB, 0xC
     - reserved
     -
     -
     - received-power commands of the final revision; refused in the base
   * - 0xD to 0xF
     - unknown
     -
     -
     - refused

A refused command has no effect and gets an ``ERROR`` response.
``DRAIN`` is refused, with reason 3, when a drain is running, when the buffer number is 3, or when the buffer is not full.
``ERROR`` carries the command's whole 11-bit address in ``out_idx``; ``READ_DATA`` carries the register number, address bits [3:0].
``READ`` of a register number above 0xB is refused.

A command acts on the beats that follow it in the stream and on none before it.
A bin that entered the block before a table write is corrected with the old contents, and every bin after it with the new.
This holds for live bins and for the slot exponent.
A drained bin uses a table as it stands when that bin passes the table; a write to the page that a running drain uses therefore reaches some of its bins and not others, and the controller must not make one.

Responses
---------

A response beat has ``out_cfg`` = 1, the response code in ``out_a1[31:28]``, data in ``{out_a1[27:0], out_a0[31:0]}`` and ``out_peer`` = 0.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - ``out_idx``
     - ``out_sym``
     - Data
   * - 0x1
     - ``READ_DATA``
     - register number
     - 0
     - [31:0] register value
   * - 0x2
     - ``DRAIN_DONE``
     - [1:0] buffer
     - symbol number of the drained symbol
     - 0
   * - 0x3
     - ``EVENT``
     - 0
     - symbol number in ``LAST_STORE_SYMBOL``
     - [6:0] event bits
   * - 0xE
     - ``ERROR``
     - address of the refused command
     - 0
     - [3:0] opcode, [7:4] reason: 1 reserved or unknown opcode, 2 address out of range, 3 drain refused

``READ_DATA`` and ``ERROR`` responses wait in a response queue of four entries.
The controller must have at most four such commands unanswered.
A command whose response finds the queue full is executed, its response is dropped, ``RESPONSES_DROPPED`` counts it and the event bit ``response_dropped`` is set.

Events are not queued.
Each event sets its bit in a pending mask; while the mask is not zero, one ``EVENT`` beat carries the whole mask and clears it.
Events that occur after that beat is offered go into the next one.
A drain's ``DRAIN_DONE`` is held the same way, as a pending flag, and is offered after the drain's last bin has been transferred.

.. list-table:: Event bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``symbol_dropped``
     - a symbol to be captured finds no empty buffer
   * - 1
     - ``buffers_discarded``
     - ``SLOT_START`` or ``DISCARD`` frees at least one full buffer
   * - 2
     - ``capture_aborted``
     - a protocol error breaks a symbol that was being captured
   * - 3
     - ``protocol``
     - a protocol error
   * - 4
     - ``live_late``
     - a live bin is transferred more than 16 cycles after it arrived
   * - 5
     - ``live_dropped``
     - a live bin finds the live queue full
   * - 6
     - ``response_dropped``
     - a response finds the response queue full

Registers
---------

Counters are 16 bits wide, stop at 0xFFFF and are cleared only by reset.
A register is read as bits [31:0] of the ``READ_DATA`` data, with unused bits 0.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Contents
   * - 0x0
     - ``ID``
     - 0x534C0001 (base revision)
   * - 0x1
     - ``STATUS``
     - [0] estimates-ready, [1] live page, [3:2], [5:4], [7:6] state of buffers 0, 1, 2 (0 empty, 1 filling, 2 full, 3 draining), [8] drain running, [10:9] drained buffer, [11] drain page, [15:12] symbol counter, [19:16] slot exponent of page 0, [23:20] of page 1
   * - 0x2
     - ``PROTOCOL_ERRORS``
     - protocol errors
   * - 0x3
     - ``SYMBOLS_DROPPED``
     - symbols that found no empty buffer
   * - 0x4
     - ``BUFFERS_DISCARDED``
     - full buffers freed by ``SLOT_START`` or ``DISCARD``
   * - 0x5
     - ``CAPTURES_ABORTED``
     - captures broken by a protocol error
   * - 0x6
     - ``SATURATED_A0``
     - bins of antenna 0 with I or Q saturated, counted as they leave the lanes (live bins dropped later included)
   * - 0x7
     - ``SATURATED_A1``
     - bins of antenna 1 with I or Q saturated, counted as they leave the lanes (live bins dropped later included)
   * - 0x8
     - ``LIVE_LATE``
     - live bins transferred more than 16 cycles after arrival
   * - 0x9
     - ``LIVE_DROPPED``
     - live bins dropped at a full live queue
   * - 0xA
     - ``RESPONSES_DROPPED``
     - responses dropped at a full response queue
   * - 0xB
     - ``LAST_STORE_SYMBOL``
     - [3:0] symbol number of the last symbol dropped or aborted in capture

A read returns the register as it stands when the ``READ`` beat reaches the command stage, one cycle after it is sampled.
Counter updates caused by earlier beats that are still in the pipeline may come later.
``SET_EXP`` writes the slot exponent two cycles after its command stage, so a ``READ`` of ``STATUS`` sampled one or two cycles after ``SET_EXP`` returns the old exponent and one sampled from the third cycle on returns the new one.

The symbol counter counts every ``in_sos`` with index 0 since ``SLOT_START`` or reset, modulo 16, whether that symbol is captured, dropped, passed through or later broken.
A symbol carries the counter's value from before its own ``in_sos``, so the first symbol after ``SLOT_START`` or reset is number 0.
STATUS bits [10:9] and [11] keep the buffer and page of the last accepted drain, and reset clears them to 0.

Output beats
------------

A bin beat has ``out_cfg`` = 0, the bin index in ``out_idx``, the symbol number in ``out_sym``, the peer in ``out_peer`` and the corrected bins in ``out_a0`` and ``out_a1``.
Live bins and drained bins look the same; ``out_sym`` tells them apart.

Three kinds of beat share the east edge, each in its own order: live bins, drained bins and responses.
Within a kind the order is that of the stream.
Between kinds the order is free, with these rules:

* a live bin waiting in the block is offered before any other beat;
* a ``DRAIN_DONE`` comes after the last bin of its drain;
* ``READ_DATA`` and ``ERROR`` come in the order of their commands.

Backpressure
------------

With ``out_ready`` high, a live bin is offered 13 cycles after the cycle in which it arrived, and it is transferred in that cycle.
``out_live`` rises in the cycle after the bin 0 of a pass-through symbol arrives, and falls in the cycle after that symbol's last bin has been transferred or dropped.
The equalizer must hold ``out_ready`` high from the third cycle after ``out_live`` rises until ``out_live`` falls.
Every live bin then leaves within 16 cycles of its arrival, even if a drained bin or a response was held with ``out_ready`` low when the symbol began.

A cycle in which ``out_ready`` is low while live bins wait delays every later live bin of the symbol by one cycle.
Live bins that wait beyond the live queue are dropped.
The live queue holds 8 bins besides the output register.
A live bin transferred more than 16 cycles after its arrival is counted in ``LIVE_LATE``; a dropped one in ``LIVE_DROPPED``.

Drained bins and responses never delay a live bin beyond the cycle that the output register already holds.
A drain issues a bin only when the drained-bin queue has room for it and for every drained bin in flight, so no drained bin is lost.

Symbol store
------------

After ``SLOT_START``, estimates-ready is clear.
While it is clear, every symbol is captured into the lowest-numbered empty buffer and produces no bin beats.
A buffer keeps the symbol number and both exponents.
A symbol that finds no empty buffer is dropped: ``SYMBOLS_DROPPED`` counts it, ``LAST_STORE_SYMBOL`` takes its number and the event bit ``symbol_dropped`` is set.
A symbol broken during capture frees its buffer at once: ``CAPTURES_ABORTED`` counts it, ``LAST_STORE_SYMBOL`` takes its number, and the next symbol is captured into the same buffer.

After ``EST_READY``, every symbol passes through the lanes with the live page.

``DRAIN`` sends the buffer's 1,272 bins through the lanes, with the page that the command names, exactly once each and in ascending index.
Their beats carry the stored symbol number, and their exponents are the stored ones.
The drain runs only in cycles when no beat arrives and no symbol is open, so live bins and configuration beats take precedence; the drain pauses and resumes on its own.
When the last drained bin has been transferred, ``DRAIN_DONE`` is sent, and the buffer is empty and the drain ended for beats sampled from the second cycle after that transfer.
A ``DRAIN`` sampled in the cycle right after it is refused with reason 3, and a symbol whose ``in_sos`` comes then is captured into another empty buffer or dropped.
Each pause costs the drain NTAPS bins that must be sent again and NTAPS bins of context, so a run of q quiet cycles advances it by about q - 2 NTAPS bins.
A controller that sends a beat every two or three cycles stops the drain's progress; configuration should come in bursts.

``SLOT_START`` and ``DISCARD`` free every full buffer, not the one being drained; ``BUFFERS_DISCARDED`` counts them.
A running drain continues across ``SLOT_START`` with its own page, whose map and slot exponent are its own.

Reset
-----

``rst_n`` low at a rising edge puts the block in reset at that edge.
It must stay low for at least two cycles.
While it is low, no beat is taken on the west edge and no macro is written, and ``out_valid`` and ``out_live`` are low from the first edge with ``rst_n`` low.

Reset clears the control state: estimates-ready (live page 0), every buffer to empty, any drain, the symbol counter, the open symbol, every queue and beat in flight, the pending events, every counter and ``LAST_STORE_SYMBOL``.
A table write in flight is lost too: a ``WR_MAP`` or ``SET_EXP`` sampled in one of the two cycles before ``rst_n`` first goes low, a ``WR_PEER_LO`` or ``WR_PEER_HI`` in one of the three cycles before, and a ``WR_SINE`` in one of the six cycles before.
A symbol cut by a reset is not a protocol error.
It keeps the peer table, the sine table, the subchannel maps and the slot exponents, whose contents are undefined after power-up.
A beat in the first cycle after the last cycle with ``rst_n`` low is taken normally.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` are low.
``test_mode`` high forces every macro's chip enable and write enable low, as ``rst_n`` low does.
To leave scan test, ``rst_n`` goes low before ``test_mode`` falls and stays low for at least two cycles after it; the peer and sine tables then keep their contents.
There are eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``, balanced within one flip-flop.
Their flip-flops have only an inverting output, so each chain may invert the data that it shifts.

Fast grade
----------

The fast grade runs ``clk`` at up to 1.2 GHz (833 ps) in functional operation; the scan shift clock stays at 200 MHz.
Its ports, pins, beats, commands, responses, registers, cycle counts and reset and scan rules are the base's exactly, so a top built for the base takes either grade.
The input and output budgets keep their values in ps (Integration notes, section Ports and budgets).

Low-power version
-----------------

The low-power version gates each memory's clock by its own access inside the block.
Its ports, pins, beats, commands, responses, registers, cycle counts, reset and scan rules and port budgets are the base's exactly, so a top built for the base takes it unchanged.
What a bench sees at the ports and in every register is the base's.

Received power (final revision)
-------------------------------

The final revision adds a per-peer received-power measurement (SL-RSRP) on the corrected DMRS bins.
It has the same ports.
In the base revision the two commands below are refused with reason 1, as reserved opcodes.

.. list-table:: Commands of the final revision
   :header-rows: 1

   * - Opcode
     - Name
     - Address
     - Data
     - Action
   * - 0xB
     - ``RSRP_CFG``
     -
     - [13:0] DMRS symbol mask, [15:14] comb
     - set which symbols and bins are measured; a comb of 3 is refused with reason 2
   * - 0xC
     - ``RSRP_READ``
     - [3:0] peer
     -
     - send the peer's accumulator in an ``RSRP_DATA`` response and clear it

A bin is measured when it leaves the lanes, live or drained, before the output queues, so a live bin dropped at the east edge is still measured.
It is measured when bit ``out_sym`` of the symbol mask is set (symbols 14 and 15 never are), its resource block has a peer, and its index suits the comb: 0 every bin, 1 even indices, 2 odd indices.
Its energy is I0² + Q0² + I1² + Q1² of the corrected 16-bit output values, after saturation.
Each of the 16 peers has an accumulator with a 40-bit energy sum and a 16-bit bin count; both stop at their largest value.
In the final revision the measurement does not look at the page, so the controller reads the accumulators between slots that use one peer number for different vehicles.
The ECO revision adds a page filter for this case (see `Page filter (ECO revision)`_).

.. list-table:: Response of the final revision
   :header-rows: 1

   * - Code
     - Name
     - ``out_idx``
     - ``out_sym``
     - Data
   * - 0x4
     - ``RSRP_DATA``
     - peer
     - 0
     - [39:0] energy sum, [55:40] bin count

``RSRP_DATA`` waits in the response queue and counts as an unanswered command, like ``READ_DATA``.
``RSRP_READ`` returns the accumulator as it stands when the command reaches the command stage, and clears it; bins that leave the lanes from two cycles before that cycle on go into the next measurement, so a live bin is in the read only if it arrived at least 14 cycles before the ``RSRP_READ`` was sampled.
A bin reaches the accumulator 3 cycles after it leaves the lanes, so the controller leaves 20 cycles between a symbol's last bin and the read that must include it.
Reset clears the accumulators and the symbol mask (no symbol is measured).
``ID`` reads 0x534C0002 in the final revision.

Page filter (ECO revision)
--------------------------

The ECO revision adds a page filter to the received-power measurement, with the same ports, commands and responses.
In the final revision a drain that continues across ``SLOT_START`` with its own page passes the lanes while the next slot's live symbols pass with the other page.
With a DMRS symbol of each in the mask, bins of two vehicles that share a peer number then go into one accumulator, and no read timing separates them.
The filter lets the controller measure the bins of one page only.

.. list-table:: ``RSRP_CFG`` data in the ECO revision
   :header-rows: 1

   * - Bits
     - Field
   * - [13:0]
     - DMRS symbol mask
   * - [15:14]
     - comb
   * - [16]
     - page
   * - [17]
     - page filter enable

With the filter enabled, a bin is measured when the rules of section `Received power (final revision)`_ select it and it was corrected with the configured page.
A live bin is corrected with the live page and a drained bin with the drain's own page.
With the filter disabled the page bit is ignored and every bin is judged as in the final revision.

The filter is applied where the symbol mask and comb are, in stream order, so an ``RSRP_CFG`` reaches the bins behind it in the stream and none ahead of it.
An ``RSRP_CFG`` with a comb of 3 is refused with reason 2 and leaves the mask, comb, page and filter enable as they were.
Reset clears the page and the filter enable (filter off) along with the symbol mask.
``ID`` reads 0x534C0003 in the ECO revision.
The section `Received power (final revision)`_ otherwise holds for the ECO revision.

Low-power received-power revision
---------------------------------

The low-power received-power revision (``final-lp``) is the ECO revision with each memory's clock gated by its own access inside the block, as in the low-power version.
Its ports, beats, commands, responses, registers, cycle counts and ``ID`` (0x534C0003) are exactly the ECO revision's, so nothing at the ports differs from the ECO revision, and its abstract equals the base's.
