Isaac-LTA interface
===================

Isaac-LTA taps two USB4 links in both directions, two lanes each, and turns the eight lane streams into time-stamped trace records. This note gives what is seen at the ports and in the registers, fully enough to build a testbench from. The derivations behind the numbers are in the specification.

Conventions
-----------

- Bit 0 of a word is the first bit in time on the lane. Byte 0 of a word is bits 7:0.
- Every reset is active low. Each domain's reset synchronizer asserts the domain's synchronous reset two clock edges after the raw reset falls and releases it four edges after the raw reset rises. Its asynchronous first stages give the in-reset status of a domain whose clock is stopped.
- A cycle means a cycle of the clock that the port or register belongs to.
- Fields marked reserved read 0 and ignore writes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - reset
     - what runs on it
   * - ``rx_clk_N`` (lane ``rx_clk``)
     - 644.53 MHz (Gen3), 322.27 MHz (Gen2)
     - ``rx_rst_n_N``
     - lane N decode, filters, elastic-buffer write side
   * - ``core_clk``
     - 1.125 GHz
     - ``core_rst_n``
     - lane configuration and read side, deskew, link state, sequencer, formatter write side, timestamp
   * - ``trace_clk``
     - 800 MHz
     - ``trace_rst_n``
     - trace FIFO read side and trace port
   * - ``pclk``
     - 200 MHz
     - ``presetn``
     - APB slave
   * - ``scan_clk``
     - 100 MHz
     - none
     - every domain in shift mode

All functional clocks are asynchronous to each other. A clock may stop, but ``rx_clk_N`` may stop only after 18 consecutive rx_clk cycles with ``rx_valid_N`` low (lane N is then in electrical idle and unlocked) or while ``rx_rst_n_N`` is low. A domain whose clock is stopped is held in reset while its raw reset is low.

Lane partition ports (``lta_lane``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``rx_data[31:0]``, ``rx_valid``
     - in
     - ``rx_clk``
     - one deserialized word per cycle while ``rx_valid`` is high
   * - ``lane_valid``, ``lane_data[31:0]``, ``lane_tag[31:0]``
     - out
     - ``core_clk``
     - one decoded word per cycle with its tag
   * - ``lane_event[7:0]``
     - out
     - ``core_clk``
     - ordered-set pulses and lane status levels (below)
   * - ``lane_idle``
     - out
     - ``core_clk``
     - high while the lane is in electrical idle and its elastic buffer is empty
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - ``core_clk``
     - configuration request (one-cycle pulse on ``cfg_req``)
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata[31:0]``
     - out
     - ``core_clk``
     - configuration response
   * - ``core_clk``, ``core_rst_n``, ``rx_clk``, ``rx_rst_n``
     - in
     -
     - clocks and resets
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - ``scan_clk``
     - scan (chain 0 holds the rx_clk flops, chain 1 the core_clk flops)

Every output is driven by a register and every ``core_clk`` input is registered before use.

Top-level ports (``lta_top``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``rx_clk_N``, ``rx_rst_n_N``, ``rx_data_N[31:0]``, ``rx_valid_N`` (N = 0 to 7)
     - in
     - ``rx_clk_N``
     - lane N input, passed to ``u_laneN``
   * - ``trace_data[127:0]``, ``trace_valid``
     - out
     - ``trace_clk``
     - one trace record per cycle in which ``trace_valid`` and ``trace_ready`` are high. ``trace_valid`` stays high and ``trace_data`` unchanged until ``trace_ready`` takes the record, unless a reset closes the port.
   * - ``trace_ready``
     - in
     - ``trace_clk``
     - the capture memory accepts a record
   * - ``trig_out``
     - out
     - ``core_clk``
     - high for ``trig_width`` + 1 cycles after each trigger (section Trigger output)
   * - ``arm_in``
     - in
     - ``core_clk``
     - a high level in any cycle arms the sequencer
   * - ``apb_*``
     - in/out
     - ``pclk``
     - APB3 slave with ``apb_pready`` and ``apb_pslverr``
   * - ``core_clk``, ``core_rst_n``, ``trace_clk``, ``trace_rst_n``, ``pclk``, ``presetn``
     - in
     -
     - clocks and resets
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - in/out
     - ``scan_clk``
     - scan: chain 2N+k is lane N chain k, chains 16 to 19 are the top's own

``test_mode`` is low in functional operation. ``scan_en`` has no functional effect.

Lane input format
-----------------

Words with ``rx_valid`` low carry no bits and are skipped. The valid words form a continuous bit stream of blocks. A block is a sync header followed by a scrambled payload.

.. list-table::
   :header-rows: 1

   * - encoding
     - header bits
     - data header (bit 0 first)
     - ordered-set header
     - payload
     - blocks per 33 words
   * - Gen2, 64b/66b (``LANE_CTRL.encoding`` = 0)
     - 2
     - 0, 1
     - 1, 0
     - 64 bits (2 words)
     - 16
   * - Gen3, 128b/132b (``LANE_CTRL.encoding`` = 1)
     - 4
     - 0, 1, 0, 1
     - 1, 0, 1, 0
     - 128 bits (4 words)
     - 8

Any other header is invalid. The payload is scrambled by the self-synchronizing scrambler G(x) = 1 + x^39 + x^58 over payload bits only, continuous across blocks (headers are not scrambled and do not enter the scrambler). The descrambled bit is d(n) = s(n) xor s(n-39) xor s(n-58), where s is the received payload bit stream. Payload word j of a block is payload bits 32j+31 to 32j.

Block lock
~~~~~~~~~~

- After reset, after an exit from electrical idle and after a loss of lock, the lane hunts. It tests the header at its current alignment at each block boundary. A valid header adds one to a count, and an invalid one clears the count and slips the alignment by one bit. The alignment and the bit stream run on across electrical idle, so the first header tested after an exit is the next one in that stream. It may have begun before the idle, and an invalid one slips the alignment.
- Lock is gained when 32 consecutive headers are valid.
- While locked, the lane counts invalid headers in consecutive windows of 64 blocks, the first starting with the first written block. The 16th invalid header in a window loses lock, its block is not written, and the lane hunts again.
- Words are written to the elastic buffer only while locked, starting with the block after the one whose header completes the 32. Codeword counting starts with the same block.
- While ``LANE_CTRL.enable`` is clear the lane slips on invalid headers but never locks.
- Any other block with an invalid header while locked is still written. Its words are data-kind words (``os_word`` clear), and ``data_only`` filters do not match them.

Ordered sets
~~~~~~~~~~~~

An ordered-set block has the ordered-set header. Byte 0 of its first payload word gives its type. The other bytes carry content that the design passes on unchanged.

.. list-table::
   :header-rows: 1

   * - type byte
     - ordered set
     - tag code
   * - 0x2D
     - SLOS
     - 1
   * - 0x33
     - TS1
     - 2
   * - 0x55
     - TS2
     - 3
   * - 0x66
     - TS3
     - 4
   * - 0x78
     - TS4
     - 5
   * - 0x1E
     - SKP
     - (stripped)
   * - any other
     - other ordered set
     - 6

SKP blocks are removed from the word stream when ``LANE_CTRL.strip_skp`` is set. They still count toward the FEC codeword and block lock. With ``strip_skp`` clear, a SKP block is passed with code 6 and pulses ``lane_event`` bit 5.

Reed-Solomon check
~~~~~~~~~~~~~~~~~~

The check runs on descrambled payload words. A codeword is 48 consecutive payload words (192 bytes) of RS(192,188) over GF(2^8) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 and primitive element alpha = 0x02. Codeword boundaries count payload words from the first block after lock is gained. Byte 0 of the first word is the highest-order coefficient r(191), and the last byte of the last word is r(0). The generator polynomial is g(x) = (x - 1)(x - alpha)(x - alpha^2)(x - alpha^3), so a valid codeword gives S(j) = r(alpha^j) = 0 for j = 0 to 3. A codeword with any nonzero syndrome is errored. The lane only checks and counts, it never corrects. A partial codeword at a loss of lock or at entry to electrical idle is not checked. Two errored codewords that end between the same two written words set one ``errored`` bit and count once.

Lane tag
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``flags``
     - bit i is set when filter i matched on this word (bits at and above ``NUM_FILTERS`` are 0)
   * - 15:12
     - ``capture_index``
     - lowest-numbered filter with capture enabled that matched
   * - 16
     - ``capture``
     - a filter with capture enabled matched
   * - 19:17
     - ``os_code``
     - ordered-set code of the block that this word starts, else 0
   * - 20
     - ``block_start``
     - first payload word of a block
   * - 21
     - ``os_word``
     - word of an ordered-set block
   * - 22
     - ``errored``
     - an errored codeword ended at or before this word and after the previous written word
   * - 23
     - ``drop``
     - one or more words were dropped at the elastic buffer before this word
   * - 24
     - ``break``
     - a break in the lane's word stream at this place: the end of a block lock, or the first cycle of a reset of the elastic buffer after a word was delivered. It comes for one cycle, with ``lane_valid`` low, or with the next word if the buffer was full
   * - 31:25
     - reserved
     - 0

``lane_data`` is valid only with ``lane_valid``. ``lane_tag`` reads 0 while ``lane_valid`` is low, except for the ``break`` bit.

Filters
~~~~~~~

Filter i (0 to ``NUM_FILTERS`` - 1) compares a 64-bit value and mask with a window of the descrambled word stream. The window holds the current word and the two before it, w = {word(n), word(n-1), word(n-2)} (96 bits, word(n-2) in bits 31:0). At byte alignment a (0 to 3) the compared bits are w[8a+63 : 8a]. Filter i matches on word n when it is enabled and, for some a whose bit is set in ``align_mask``, ((w[8a+63 : 8a] xor value) and mask) = 0. With ``data_only`` set it matches only on words of data blocks. The window holds only words written to the elastic buffer (SKP words and words before lock are not in it) and is cleared at lock.

Lane events
~~~~~~~~~~~

``lane_event`` is registered on ``core_clk``. Bits 5:0 are one-cycle pulses in the cycle that the starting word of an ordered-set block leaves the lane (with ``lane_valid``). Bits 7:6 are levels.

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - SLOS block start
   * - 1 to 4
     - TS1 to TS4 block start
   * - 5
     - other ordered-set block start
   * - 6
     - block lock (synchronized level)
   * - 7
     - electrical idle (synchronized level)

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds 64 entries of one word and its tag. The write side takes one word per ``rx_clk`` cycle and the read side delivers one per ``core_clk`` cycle, so the buffer stays near empty. A word that finds the buffer full, or that arrives while the read side is in reset, is dropped, and the next written word carries the ``drop`` bit. The order of words is kept. A dropped word has already entered the filter window but is not counted in ``FILTER_HITS``.

Electrical idle
~~~~~~~~~~~~~~~

The lane enters electrical idle after 16 consecutive ``rx_clk`` cycles with ``rx_valid`` low and leaves it with the first ``rx_valid`` high. Lock is lost on entry, and no word is lost on exit. While the rx domain is in reset the lane reads as unlocked and not in electrical idle (``LANE_STATUS`` bit 0 shows the reset), so the top sees a lock loss. ``lane_idle`` is high, because the rx clock may be stopped. From the end of the reset until the first ``rx_valid`` the lane reads as in electrical idle.

Lane registers
--------------

Addresses are word indices on ``cfg_addr``.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - fields (reset value)
   * - 0x00
     - ``LANE_CTRL``
     - RW
     - [0] ``enable`` (0), [1] ``encoding`` (0), [2] ``strip_skp`` (1)
   * - 0x01
     - ``LANE_STATUS``
     - RO
     - [0] rx domain in reset, [1] block lock, [2] electrical idle, [3] elastic buffer empty
   * - 0x02
     - ``ERRORED_COUNT``
     - RO, write clears
     - errored codewords, 32 bits, saturating
   * - 0x03
     - ``DROP_COUNT``
     - RO, write clears
     - words carrying the ``drop`` bit, 32 bits, saturating
   * - 0x04
     - ``WORD_COUNT``
     - RO, write clears
     - words delivered on ``lane_valid``, 32 bits, wrapping
   * - 0x10 + 8i
     - ``FILTER_CTRL`` i
     - RW
     - [0] ``enable`` (0), [4:1] ``align_mask`` (0), [5] ``capture`` (0), [6] ``data_only`` (0)
   * - 0x11 + 8i
     - ``FILTER_VALUE_LO`` i
     - RW
     - value bits 31:0 (0)
   * - 0x12 + 8i
     - ``FILTER_VALUE_HI`` i
     - RW
     - value bits 63:32 (0)
   * - 0x13 + 8i
     - ``FILTER_MASK_LO`` i
     - RW
     - mask bits 31:0 (0)
   * - 0x14 + 8i
     - ``FILTER_MASK_HI`` i
     - RW
     - mask bits 63:32 (0)
   * - 0x15 + 8i
     - ``FILTER_HITS`` i
     - RO, write clears
     - words on which filter i matched, 32 bits, saturating

The lane enables decoding when ``LANE_CTRL.enable`` is set. While it is clear no word is written to the elastic buffer and the lane hunts.

Configuration bus
~~~~~~~~~~~~~~~~~

- A request is a one-cycle pulse on ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The lane answers with a one-cycle pulse on ``cfg_ack`` exactly three cycles after the request cycle, with ``cfg_rdata`` (0 for a write) and ``cfg_err``. A new request may follow in the cycle after ``cfg_ack``.
- Requests must be at least one cycle apart after ``cfg_ack``. ``cfg_addr`` and ``cfg_wdata`` need not be held after the request cycle.
- A write to a read-only register is ignored without ``cfg_err``. ``cfg_rdata`` is 0 whenever ``cfg_err`` is set.
- ``cfg_err`` is set and nothing changes for: an index that is not in the table, a write to ``LANE_CTRL`` that changes ``encoding`` while ``enable`` is set and stays set, and a write to a filter's value or mask while that filter is enabled.
- Registers live on ``core_clk`` and are reset by ``core_rst_n`` only. An access never waits for ``rx_clk``, and works the same with ``rx_clk`` stopped (only after 18 consecutive rx_clk cycles with ``rx_valid`` low, or while ``rx_rst_n`` is low), while ``rx_rst_n`` is low, or while the lane is idle.
- A write to a counter clears it. If the counter is incremented in the same cycle, the clear wins.

Top-level APB map
-----------------

``apb_paddr[15:0]`` is a byte address. Bits 1:0 are ignored. Every access ends with ``apb_pready`` within 16 ``pclk`` cycles of the start of its access phase. The design takes at most 7 while ``core_clk`` runs. If ``core_clk`` has stopped, the access times out and ends with ``apb_pslverr`` in its 15th cycle. An access with ``apb_pslverr`` set reads 0. A timed-out access stays cancelled, so a core_clk that starts again later does not carry it out, but a write that the core_clk side had already taken up may have been carried out, as APB allows for a write with an error response. The same holds for a write in flight when ``core_rst_n`` falls, and only a table write outlasts that reset. Every other access with ``apb_pslverr`` writes nothing. A write to a read-only register is ignored without ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - range
     - contents
   * - 0x0000 to 0x0FFF
     - top registers (below)
   * - 0x1000 to 0x17FF
     - sequencer table 0, entry e at 0x1000 + 8e (bits 31:0) and 0x1004 + 8e (bits 63:32)
   * - 0x2000 to 0x27FF
     - sequencer table 1, entry e at 0x2000 + 8e and 0x2004 + 8e
   * - 0x4000 + 0x400 N to 0x43FF + 0x400 N (N = 0 to 7)
     - lane N registers, ``cfg_addr`` = ``apb_paddr[9:2]``
   * - anything else
     - ``apb_pslverr``

``apb_pslverr`` is also set for a lane access that the lane answers with ``cfg_err``, for a table access while the sequencer is armed, for a top register address that is not in the table below, and for any access while the core_clk domain is in reset. After a time-out, every access also ends with ``apb_pslverr`` in its first access cycle until the core_clk side has answered the timed-out access, which it does within four ``pclk`` cycles after ``core_clk`` runs again.

Table writes take two accesses. A write of the low word (offset 0) is held in the bridge, and a write of the high word (offset 4) writes both halves to the entry. A read of either word reads the entry from the table. One held low word serves both tables, so a low-word write followed by a write of another entry's high word stores the held low word in that entry. Reserved bits 63:31 are stored as 0. The held low word survives ``presetn`` and is cleared by ``core_rst_n``. The tables are not cleared by any reset, so software must write every entry that can be reached from ``start_state`` before arming.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x4C544131
   * - 0x004
     - ``SEQ_CTRL``
     - RW
     - [0] ``arm``: write 1 arms (ignored while armed), write 0 disarms, reads the armed state (0); [15:8] ``start_state`` (0), used at the next arming
   * - 0x008
     - ``SEQ_STATUS``
     - RO
     - [7:0] current state, [8] armed, [31:16] triggers since reset, including the latest (wrapping)
   * - 0x00C
     - ``RECORD_CTRL``
     - RW
     - record enables: [0] capture, [1] ordered-set event, [2] link state, [3] errored block (all 0). Trigger and overflow records are always enabled.
   * - 0x010
     - ``RECORD_DROPS``
     - RO, write clears
     - ordinary records dropped, 32 bits, saturating
   * - 0x014
     - ``DESKEW_CTRL``
     - RW
     - [3:0] deskew enable for pairs 0 to 3 (0)
   * - 0x018
     - ``DESKEW_STATUS``
     - RO, write 1 clears bits 7:4
     - [3:0] pair k aligned, [7:4] pair k pairing error (sticky)
   * - 0x01C
     - ``LINK_STATE``
     - RO
     - [4k+3:4k] state of link direction k
   * - 0x020
     - ``TIME_LO``
     - RO
     - timestamp bits 31:0; the read captures all 48 bits and holds bits 47:32 for ``TIME_HI``
   * - 0x024
     - ``TIME_HI``
     - RO
     - bits 47:32 held at the last ``TIME_LO`` read (0 before the first)
   * - 0x028
     - ``TRIG_CTRL``
     - RW
     - [3:0] ``trig_width`` (0): ``trig_out`` stays high for ``trig_width`` + 1 cycles after a trigger

``TRIG_CTRL`` exists from Release 1.2. Its bits 31:4 are reserved, and a write has no other effect.

Deskew
------

Pair k is lanes 2k and 2k+1. Link direction k follows pair k: link A down, link A up, link B down, link B up for k = 0 to 3.

A deskew marker is a lane word with ``block_start`` and ``os_word`` set. While ``DESKEW_CTRL`` bit k is set and the pair is not aligned, pair k waits for a marker on each lane. The lane whose marker arrives first at the top is the leading lane, and lane 2k leads when both arrive in the same cycle. The compare of the two markers takes one ``core_clk`` cycle, in which the pair becomes aligned and the deskew pointers are loaded. After that, word k of the leading lane (counted from its marker, which is word 0) is written to entry k mod 32 of the pair's buffer, and word k of the trailing lane is delayed eight cycles in registers and then read with entry k. The pair's output is the two words k side by side. A pairing error is flagged, and the pair returns to waiting for markers, when the trailing lane's word k leaves its delay and entry k is not yet written, when the leading lane runs 32 words ahead, or when the trailing marker does not arrive within 32 words of the leading one. Up to 24 ns of lane-to-lane skew is absorbed.

The ``break`` bit, or a word with the ``drop`` bit, on either lane is a break in the pair's word stream. A lane writes the end of a lock into its elastic buffer in its place among the words, so the break reaches the top after every word written before it, whatever the latency of the lock level (``lane_event`` bit 6), which plays no part in deskew. While the pair is aligned, or waits for its trailing marker, a break is a pairing error and sets the pair's bit in ``DESKEW_STATUS`` [7:4]. It takes effect in the cycle that it is at the top, and a word that comes with it is flushed with the rest. A break while the pair waits for markers on both lanes has no effect.

A pairing error, or clearing the pair's ``DESKEW_CTRL`` bit, flushes the words in flight and returns the pair to waiting for markers. Words of either lane before its marker are discarded.

Deskew output feeds capture records only. Match flags go to the sequencer from the top input registers, ahead of deskew.

The deskew entry holds the 32-bit word and a 14-bit tag: [2:0] ``os_code``, [3] ``os_word``, [4] ``block_start``, [5] ``errored``, [6] ``capture``, [10:7] ``capture_index``, [11] ``drop``, [13:12] reserved.

Link state
----------

Each link direction k has a state that follows the ordered sets of its pair. A lane "has shown" an ordered set when its tag code or lock event was seen since the last state change.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - entered when
   * - 0
     - ``DOWN``
     - reset, or either lane of the pair loses block lock
   * - 1
     - ``SLOS``
     - SLOS shown on either lane
   * - 2
     - ``TRAINING``
     - TS1 shown on both lanes
   * - 3
     - ``TS2``
     - TS2 shown on both lanes
   * - 4
     - ``BONDING``
     - TS3 shown on both lanes
   * - 5
     - ``BONDED``
     - TS4 shown on both lanes
   * - 6
     - ``ACTIVE`` (CL0)
     - from BONDED, a data word on both lanes
   * - 7
     - ``LOW_POWER`` (CL1 or CL2)
     - from ACTIVE, both lanes in electrical idle

From ``LOW_POWER`` a data word on both lanes returns the state to ``ACTIVE``. A lock loss that comes with electrical idle while ``ACTIVE`` is the entry to ``LOW_POWER``, not ``DOWN``. A lock loss of either lane enters ``DOWN`` whatever else holds, apart from this entry to ``LOW_POWER``. An ordered-set condition acts only in the cycle in which it is first met, and of conditions first met together the furthest state wins. Each change writes a link-state record when enabled.

Trigger sequencer
-----------------

Each state s (0 to 255) has two branches. Branch b of state s is entry s of table b.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - filter mask
   * - 19:12
     - lane mask
   * - 27:20
     - next state
   * - 28
     - trigger: taking the branch pulses ``trig_out`` and writes a trigger record
   * - 29
     - stop: taking the branch disarms the sequencer
   * - 30
     - valid
   * - 63:31
     - reserved (written 0, ignored)

- Arming (``SEQ_CTRL.arm`` written 1, or ``arm_in`` high) loads ``start_state``. When ``arm_in`` is high in cycle A, the flags at the top from cycle A on are evaluated. For a ``SEQ_CTRL`` write, A is the last cycle before the write loads ``start_state``. An arm request that meets a table access in flight waits until the access has ended, at most three ``core_clk`` cycles, and the flags that arrive in the meantime are not evaluated.
- While armed, in every cycle the flags of all eight lanes that arrived at the top are compared with both branches of the current state. Branch b matches when it is valid and, for some lane l in its lane mask, the flags of lane l and the filter mask share a set bit. Branch 0 wins when both match. The state moves to the next state of the matching branch in the next cycle, so a transition can happen in every cycle and no flag is lost.
- A flag is at the top in the cycle that its word leaves the lane. ``trig_out`` is launched at most 7 ``core_clk`` edges later (the design takes 4).
- Table accesses from APB while armed are refused with ``apb_pslverr``. ``SEQ_CTRL`` writes are accepted at any time. A disarm that meets a transition takes effect after it, so the transition and its trigger still happen.

Trigger output
~~~~~~~~~~~~~~

A trigger launches ``trig_out`` at one ``core_clk`` edge, its launch edge, with the latency given above. For each trigger, t is the cycle that follows its launch edge and w is its width, the value of ``TRIG_CTRL.trig_width`` in the cycle before the launch edge.

- In a cycle n, ``trig_out`` is high if the latest trigger since the last core_clk reset with t <= n has n <= t + w, and low otherwise.
- A lone trigger therefore gives a pulse in cycles t to t + w, and ``trig_out`` falls at the edge that ends cycle t + w. With w = 0 the pulse is one cycle long, and triggers in consecutive cycles keep ``trig_out`` high for as many cycles.
- A trigger during a pulse starts the count again with its own width. The pulse can end earlier than the earlier count would have if the width was lowered between the two triggers.
- A ``TRIG_CTRL`` write that loads the register at the launch edge or later applies from the next trigger, and a pulse keeps the width it started with. A write whose APB access has ended before the trigger's flag is at the top applies to that trigger, and one whose access starts after the launch edge does not.
- Each trigger, at any width, writes exactly one trigger record, stamped with cycle t, and adds one to the count in ``SEQ_STATUS``.
- A disarm (``SEQ_CTRL`` written 0 or a stop branch) or an arming (``SEQ_CTRL`` written 1 or ``arm_in``) does not shorten or restart a pulse. A stop branch with the trigger bit set launches its trigger like any other.
- ``core_rst_n`` ends a pulse. ``trig_out`` is low from the third ``core_clk`` edge after ``core_rst_n`` falls, the first edge of the domain's synchronous reset, and stays low until the first trigger after the release. ``TRIG_CTRL`` returns to 0. ``trace_rst_n`` and ``presetn`` alone do not touch ``trig_out`` or ``TRIG_CTRL``.
- The top's core_clk column gates stay open while ``trig_out`` is high, so a closing gate never holds it high.
- If ``core_clk`` stops during a pulse, ``trig_out`` keeps its level and the count goes on when the clock runs again.

Trace records
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - timestamp: ``core_clk`` cycles since core_clk reset release
   * - 51:48
     - record type
   * - 55:52
     - source: lane, pair or link direction number, else 0
   * - 127:56
     - payload

.. list-table::
   :header-rows: 1

   * - type
     - record
     - source
     - timestamp
     - payload
   * - 1
     - capture
     - pair
     - arrival at the top of the trailing lane's word
     - [87:56] word of lane 2k, [119:88] word of lane 2k+1, [123:120] ``capture_index`` (lane 2k's when both captured), [124] lane 2k captured, [125] lane 2k+1 captured
   * - 2
     - ordered-set event
     - lane
     - arrival of the block's first word at the top
     - [58:56] ``os_code``, [90:59] the word
   * - 3
     - link state
     - link direction
     - change
     - [59:56] new state, [63:60] old state
   * - 4
     - trigger
     - 0
     - the cycle after the trigger's launch edge (section Trigger output)
     - [63:56] state that fired, [71:64] next state, [87:72] trigger count (bits 15:0)
   * - 5
     - errored block
     - lane
     - arrival of the word carrying ``errored``
     - none
   * - 6
     - overflow
     - 0
     - write of the record
     - [79:56] records dropped in this gap (saturating at 2^24 - 1), [127:80] timestamp of the first drop

Arrival at the top is the cycle the word leaves the lane plus one (the top input register).

Record flow and overload
~~~~~~~~~~~~~~~~~~~~~~~~

- The trace FIFO holds 128 records. Each ordinary source (capture per pair, ordered-set event per lane, link state per link direction, errored block per lane) has a one-record holding register. In each ``core_clk`` cycle at most one record is written to the FIFO.
- Priority at the FIFO: a waiting trigger record first, then a waiting overflow record, then the ordinary holding registers in round-robin order.
- Ordinary records are written only while the FIFO holds fewer than 126 records. The last two entries are kept for trigger records.
- An ordinary record is dropped when it finds its holding register full or a gap open. A drop opens a gap if none is open and counts in ``RECORD_DROPS`` and in the gap's count. While the gap is open, ordinary records are dropped. The gap's overflow record is written once the FIFO holds at most 96 records, and the gap then closes.
- Trigger records wait in a two-record queue and are never dropped while the queue has room. A trigger that finds the queue full is lost, counted in ``RECORD_DROPS``, and opens or extends a gap like an ordinary record.
- The FIFO level used by these rules counts every record until the trace port has accepted it.
- The trace port sends one record per ``trace_clk`` cycle while records wait and ``trace_ready`` is high. Records leave in the order written.

Resets
------

Every crossing that holds state on both sides is reset when either side's raw reset is low. A port stays closed (no elastic-buffer write, ``lane_valid`` low, ``trace_valid`` low, ``apb_pslverr`` for an APB access) until both sides are out of reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps
     - seen as
   * - ``rx_rst_n_N``
     - lane N decode state, lock, filters' windows, lane N elastic buffer and its words
     - lane N registers and counters, everything else
     - ``LANE_STATUS`` bit 0, lock lost, ``lane_event`` bit 6 low
   * - ``core_rst_n``
     - all core_clk state: lane and top registers, counters, elastic buffers, deskew, link state, sequencer (disarmed), ``trig_out`` and its count, trace FIFO, timestamp; the APB access in flight ends with ``apb_pslverr``, unless the core_clk side answered it before its reset acted; then it ends normally with that answer
     - sequencer tables; the lanes lose lock soon after, because ``LANE_CTRL.enable`` resets to 0
     - ``SEQ_STATUS``, ``LANE_CTRL`` and counters read their reset values, timestamp restarts at 0
   * - ``trace_rst_n``
     - trace FIFO and its records, trace port
     - everything else; ordinary records made while it is low are dropped and counted, trigger records wait in their two-record queue and only a trigger that finds it full is dropped and counted, records still in holding registers survive, records in the FIFO are lost without a count
     - ``trace_valid`` low, ``RECORD_DROPS``, an overflow record after release
   * - ``presetn``
     - APB slave and bridge; an access in flight gets no answer, though a write that the core_clk side has already taken up is still carried out
     - all registers, the held table low word
     - ``apb_pready`` high, ``apb_prdata`` 0 until the next access

An access in the first cycle after any reset ends (the first cycle after the domain's synchronous reset is released) is handled normally.

The top's core_clk column gates stay open for 31 cycles after the last activity, which covers the path from a lane's output through deskew, link state and the formatter to the trace FIFO.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write or read while armed
     - refused with ``apb_pslverr``, table unchanged
   * - arm request (``arm_in`` or ``SEQ_CTRL``) while a table access is in flight
     - the access completes normally, arming waits until it has ended (at most three ``core_clk`` cycles)
   * - arm request (``arm_in`` or ``SEQ_CTRL``) and disarm write in the same cycle
     - disarm wins
   * - ``arm_in`` while armed
     - ignored
   * - counter write (clear) in the cycle of an increment
     - clear wins, the increment is lost
   * - filter value or mask write while the filter is enabled
     - refused with ``cfg_err``
   * - ``LANE_CTRL`` encoding change while enabled
     - refused with ``cfg_err``
   * - configuration access while ``rx_rst_n`` is low or ``rx_clk`` is stopped
     - completes normally
   * - any APB access while the core_clk domain is in reset
     - ``apb_pslverr``
   * - trace FIFO full for ordinary records
     - dropped and counted, overflow record later
   * - two ordinary records in one cycle
     - both held if their holding registers are free, written in round-robin order
   * - trigger records in consecutive cycles
     - all written, in order, ahead of ordinary records
   * - trigger while ``trig_out`` is high
     - count starts again with the width sampled at the new launch edge, one record per trigger
   * - disarm or stop branch while ``trig_out`` is high
     - pulse runs to its end
   * - arming (``SEQ_CTRL`` or ``arm_in``) while ``trig_out`` is high
     - pulse runs to its end, a trigger after the arming starts the count again
   * - ``SEQ_CTRL`` write
     - ``TRIG_CTRL`` unchanged
   * - ``TRIG_CTRL`` write that loads at a trigger's launch edge
     - that trigger keeps the previous width, the new one applies from the next trigger
   * - ``core_rst_n`` while ``trig_out`` is high
     - ``trig_out`` low from the third ``core_clk`` edge after ``core_rst_n`` falls
   * - column gates closing while ``trig_out`` is high
     - does not occur, the gates stay open until the pulse has ended
