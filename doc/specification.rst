Isaac-LTA specification
=======================

Isaac-LTA is the capture front end of a USB4 protocol analyzer in ASAP7. It taps two links in both directions with two lanes each, which gives eight lane streams, each on its own recovered clock. Each lane is decoded in a hardened lane partition, ``lta_lane``, which is placed eight times (``u_lane0`` to ``u_lane7``). The top level, ``lta_top``, deskews the bonded lane pairs, follows the link state of each direction, runs a trigger sequencer and writes time-stamped records to a 128-bit trace port. The main clock ``core_clk`` runs at 1.125 GHz (888.8 ps). Control is APB on ``pclk``.

What is seen at the ports and in the registers is given in Isaac-LTA interface and is not repeated here.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - cells in the locked limits
     - SRAM macros
   * - lane partition
     - ``lta_lane``
     - 8
     - 24,000
     - 48,000
     - one 64x64
   * - top
     - ``lta_top``
     - 1
     - 32,000 of its own
     - 32,000
     - four 32x46, two 256x64, two 128x64

The top was first planned at 16,000 cells of its own and synthesized to 31,660 (``top-route-3``), because the formatter's 128-bit records, its holding registers and the trace read stage take about 13,700 cells. Nothing was cut or added to meet the estimate, and the planned size is now 32,000 cells. The floorplan and hold-buffer estimates below were worked out with 16,000.

The lane is hardened once and placed from the same views eight times, with no parameter override. The parameter that moves size most is ``NUM_FILTERS`` in ``lta_pkg`` (8 planned, 4 to 12 accepted). It is set once after the first synthesis, to the value that brings the lane nearest 24,000 cells. Throughput does not depend on it, and the lane tag and the sequencer entries have room for 12 filters.

Lane partition
--------------

Data flows from the south edge to the north edge. The rx_clk pipeline takes one word in each cycle and has no stall, because the PHY cannot be stopped. Decoded words cross into core_clk through the elastic buffer and leave through registers beside the north pins.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``lane_intake``
     - rx_clk, ungated
     - input registers beside the south pins, electrical-idle detection, enable of the rx root gate
   * - ``lane_block_sync``
     - rx_clk
     - gearbox from 32-bit words to 66-bit or 132-bit blocks, header test at each block boundary, lock and loss of lock
   * - ``lane_descrambler``
     - rx_clk
     - descrambles 32 payload bits per cycle from a 58-bit history of received payload bits
   * - ``lane_fec_check``
     - rx_clk
     - four Reed-Solomon syndromes per codeword, errored flag
   * - ``lane_os_match``
     - rx_clk
     - type byte of each ordered-set block, tag code, SKP stripping
   * - ``lane_filter`` (``NUM_FILTERS``)
     - rx_clk
     - masked compare over a 96-bit window at four byte alignments, match flag, capture
   * - ``lane_eb``
     - rx_clk write, core_clk read
     - elastic buffer on one two-clock 64x64 (32 data bits, 32 tag bits), Gray pointers
   * - ``lane_regs``
     - core_clk, ungated branch
     - lane registers on the configuration bus, counters
   * - ``lane_out``
     - core_clk
     - output registers beside the north pins, ``lane_event``, ``lane_idle``

The gearbox delivers 32 payload words per 33 input words, since one word in 33 is spent on headers in both encodings (16 blocks of 66 bits or 8 blocks of 132 bits make 1,056 bits). The position of this empty cycle depends on the lane's block alignment, so it differs between lanes. The FEC check sits ahead of SKP stripping because SKP blocks count toward the codeword, and the filters sit after it because their window holds only written words. A Reed-Solomon syndrome is updated once per word by a Horner step over its four bytes, which is a fixed XOR network for each of the four roots. Each unit adds its own register stages, and no port figure depends on the length of this pipeline. Counts that start in rx_clk (errored codewords, drops, filter hits) are kept on the core side from the tag bits or crossed as Gray codes.

Lane format
~~~~~~~~~~~

The design decodes one lane format, given in Isaac-LTA interface, section Lane input format. Its encodings are the project's own choices. They are constants in ``lta_pkg``, and registers could make them programmable later.

.. list-table::
   :header-rows: 1

   * - item
     - choice
     - reason
   * - sync headers
     - 64b/66b data 01 and ordered set 10, 128b/132b data 0101 and ordered set 1010 (bit 0 first)
     - Each valid header holds as many ones as zeros, and a lane stuck at 0 or 1 cannot show one. The two headers of an encoding differ in all bits, and a single bit error cannot turn one kind of block into the other.
   * - block lock
     - 32 valid headers to lock, 16 invalid in a 64-block window to lose it
     - At a wrong alignment the scrambled payload looks like a valid header with probability 1/2 (64b/66b) or 1/8 (128b/132b). A false lock at one alignment therefore has a probability of 2^-32 or 2^-96.
   * - scrambler
     - self-synchronizing, G(x) = 1 + x^39 + x^58 over payload bits only, continuous across blocks, no seed
     - The analyzer joins a link at an arbitrary point and knows nothing of its state. A self-synchronizing descrambler is correct from the 59th received payload bit on, which is long before the 32 headers of lock have passed. A seeded scrambler would need its initial state per burst (compare "Efficient Implementations of WiMAX OFDM Functions on Reconfigurable Platforms", section 5.1.1). The cost is that one line bit error shows as three descrambled bit errors (n, n+39, n+58).
   * - FEC check
     - RS(192,188) over GF(2^8), field polynomial x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02, generator roots alpha^0 to alpha^3
     - The 48-word codeword is an integer number of blocks in both encodings (24 blocks of 64b/66b, 12 of 128b/132b), so codewords start on a block boundary after lock in both. The code is a shortened RS(255,251) code (see the same document, section 5.1.2.1, for shortened codes over GF(2^8)). Its minimum distance of 5 detects up to four errored bytes, which covers the three bytes that a single line error can touch after descrambling. The field polynomial is primitive with alpha = 0x02 of order 255, and the syndromes need only constant multipliers.
   * - ordered-set type bytes
     - SLOS 0x2D, TS1 0x33, TS2 0x55, TS3 0x66, TS4 0x78, SKP 0x1E
     - The six bytes are nonzero words of one linear [8,3,4] code. Each has four ones, none is 0x00 or 0xFF, and any two differ in four bits. Fewer than four bit errors cannot turn one type into another.

These encodings are not taken from the USB4 specification, which is not among the project's documents. A lane that carries another format will not lock, which ``LANE_STATUS`` shows.

Elastic buffer
~~~~~~~~~~~~~~

The write side takes at most one word per rx_clk cycle, 644.53 Mword/s at Gen3 and half that at Gen2. The read side can deliver one word per core_clk cycle, 1,125 Mword/s, and the top never holds it back. A backlog therefore drains at 1,125 - 644.5 = 480.5 Mword/s or more while the lane streams at full rate. The buffer only has to hold the words written while the read side is not yet reading.

.. list-table::
   :header-rows: 1

   * - cause
     - bound
     - entries
   * - pointer synchronizer (reader sees a write 2 to 3 core_clk cycles late)
     - 3 x 0.573 words, plus the word being written
     - 3
   * - core clock gate wake-up (allowance of 8 core_clk cycles)
     - 8 x 0.573 words
     - 5
   * - reset recovery (the two sides leave reset on their own clocks, up to 2 rx_clk and 3 core_clk edges apart)
     - 2 words plus 3 x 0.573 words
     - 4
   * - writer's stale view of the read pointer (2 to 3 rx_clk cycles, at 1,125 / 644.5 = 1.75 reads per rx_clk cycle)
     - 3 x 1.75 words
     - 6
   * - all at once
     -
     - 18

Here 0.573 is the number of rx words per core_clk cycle at Gen3 (0.8888 ns x 0.64453 word/ns). The wake-up allowance is generous, because a lane that leaves electrical idle must regain lock (32 blocks, at least 64 words) before its first write, and by then its core gate has long been open. The kit's two-clock register file for 64-bit entries is 64 deep, which leaves 46 entries spare. To fill them the read side would have to stop for 46 / 0.6445 = 71 ns (80 core_clk cycles) while the lane streams, and it has no reason to stop. Bursts need no extra room, because the write side cannot exceed one word per rx_clk cycle and the reader is faster. Overflow still has a defined outcome (a dropped word and the ``drop`` tag bit).

Lane configuration
~~~~~~~~~~~~~~~~~~

The lane registers sit on the lane's ungated core_clk branch and are reset by ``core_rst_n`` only. A PHY reset or a stopped rx_clk loses no setting, and an access does not wait for rx_clk. Each register bank has its own write-enable clock gate and draws no clock power between writes. The bank gates hang behind one root gate that opens in the access cycle and while a filter's ``FILTER_CTRL`` handshake is busy, and the event counters' gates behind one that opens with a valid word or an access, so that in idle the ungated tree ends at these two gates and not at some eighty. The twelve handshakes' own gates also hang behind the bank root gate. The rx logic uses the fields as quasi-static levels. Fields that may change only while disabled (the encoding, a filter's value and mask) are protected by ``cfg_err``. The lane enable, the encoding and ``strip_skp`` cross into rx_clk as levels on their own synchronizers. A change of the synchronized encoding drops lock like a disable, because a disable and enable written while rx_clk is stopped never reach the rx side as a low enable. The seven ``FILTER_CTRL`` fields of a filter cross together as one word, so that every compared word meets either the old or the new setting as a whole. The core side keeps a held copy and a request toggle, and it launches the current register value whenever the rx side has acknowledged the previous word. The rx side loads the held copy once for each new toggle, and the held copy does not change until that load has been acknowledged. An access never waits for the handshake, a write made while rx_clk is stopped is taken when it runs, and the last write wins. A filter's enable also crosses on its own synchronizer and can only mask the loaded word, so a disable takes effect within two rx_clk edges, before a value or mask write can follow. This needs rx_clk running, and rx_clk may stop only after 18 consecutive rx_clk cycles with ``rx_valid`` low or while ``rx_rst_n`` is low, when the lane is unlocked and compares no written word until it has locked again. The rx root gate stays open for four cycles after a configuration write reaches rx_clk. A filter word that finds the gate closed is loaded in the third rx_clk cycle after the gate reopens, long before the 32 blocks that the lane needs to lock. Only ``core_rst_n`` resets the handshake, on both sides, the rx side through a synchronizer of its own. It clears the held and loaded copies to the registers' reset values, and a later write is launched as usual. A PHY reset leaves the loaded copy in place, so the first word after it is compared with the current settings without waiting for core_clk.

Top level
---------

The top receives the eight word streams in input registers placed above each lane's north pins. From there the words go to deskew, link state and the formatter, and the match flags go straight to the sequencer.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - clock
     - job
   * - ``top_apb``
     - 1
     - pclk, core_clk ungated
     - APB slave, top registers, request and acknowledge bridge into core_clk, configuration bus master
   * - ``top_deskew``
     - 4 (pair k is lanes 2k and 2k+1)
     - core_clk
     - marker compare, pointer load, leading lane through one 32x46, trailing lane through eight register stages
   * - ``top_link_state``
     - 4 (link A down, A up, B down, B up)
     - core_clk
     - training, bonding and CL state from both lanes' ordered-set events and lock levels
   * - ``top_sequencer``
     - 1
     - core_clk
     - trigger sequencer on two single-port 256x64 tables, ``arm_in``, ``trig_out``
   * - ``top_formatter``
     - 1
     - core_clk write, trace_clk read
     - holding registers, arbitration, 48-bit timestamp, trace FIFO on two 128x64, trace port

Deskew
~~~~~~

Deskew is word-indexed. When both lanes of a pair have shown a marker, the two markers are compared in one core_clk cycle, the pair becomes aligned and the pointers are loaded. The leading lane's word k is written to entry k mod 32. The trailing lane's word k passes eight register stages and is then read with entry k, but only when an occupancy count shows that entry k has been written. The rules and the pairing errors are in Isaac-LTA interface, section Deskew.

The trailing delay covers the largest time by which the leading lane's word k can arrive after the trailing lane's word k. At near-zero skew the lane whose marker came first may reach its empty gearbox cycle first, and at Gen2 that cycle lasts 3.10 ns, or 3.49 core_clk cycles, which is seen as a shift of up to 4 edges. The two elastic-buffer synchronizers add a spread of -1 to +2 cycles, and the register file needs one cycle between a write and the read of that entry. The delay must therefore be at least 4 + 2 + 1 = 7 cycles, and we use 8 to keep one cycle in hand.

The buffer holds the words that the leading lane writes before the trailing lane reads them. At Gen3 (the higher word rate) the leading lane's word k can be written up to 34.4 ns before entry k is read:

- 24 ns of lane-to-lane skew, which is 24 x 0.64453 = 15.5 words
- 1.55 ns when the trailing lane takes its empty cycle first
- 1.78 ns of synchronizer spread (2 core_clk cycles)
- 7.11 ns of trailing delay (8 x 0.8888 ns), which is 4.6 words

That is 34.4 x 0.64453 = 22.2 words, so at most 23 entries hold words (15.5 + 4.6 + 3 in round figures), and 9 of the 32 entries stay free. At Gen2 the same sum gives 12 entries. A read never meets a write to the same entry, since entry k is rewritten only 32 words later, and a pair that far apart has already flagged a pairing error. The entry holds the word and the 14-bit tag defined after deskew (Isaac-LTA interface, section Deskew). Match flags do not pass the buffer.

Link state
~~~~~~~~~~

Each link direction follows the ordered-set pulses and the lock and idle levels on ``lane_event`` of its pair. The states and their entry conditions are in Isaac-LTA interface, section Link state. Each change writes a link-state record when enabled.

Trigger sequencer
~~~~~~~~~~~~~~~~~

The table read is inside the state loop. In each cycle both tables are read at the address of the current state, and table b gives branch b of that state. The table outputs go straight to the comparison with the flags of all eight lanes, the winning branch selects the next state, and the selected state drives both the state register and the address pins of both tables. One transition can therefore be taken in each cycle, and no flag waits for a refill. The tables are read while armed and accessed from APB only while disarmed, which keeps the single port free of conflicts.

A flag is at the top in the cycle that its word leaves the lane. The pipeline to ``trig_out`` is:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - lane output register (the flag is at the top)
   * - 1
     - top input register above the lane
   * - 2
     - flag register at the sequencer, west end of the north band
   * - 3
     - state register and table address, action register (trigger, stop)
   * - 4
     - ``trig_out`` register and trigger pulse, trigger record into its queue
   * - 5 to 7
     - reserve

The limit is 7 edges and the design uses 4. The reserve allows one more routing stage between the lanes and the sequencer if the 400 um from lane 7 cannot be covered in one cycle.

The loop from table clock to table address must fit in one core_clk period. The table figures rest on the typical-only SRAM model and are estimates, derated by 10% as in sign-off.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - core_clk period
     - 888.8
   * - table clock to output, 218 x 1.1
     - -239.8
   * - table address setup, 50 x 1.1
     - -55.0
   * - setup uncertainty
     - -26.7
   * - left for compare and select
     - 567.3

The compare and select is an AND of each lane's flags with the filter mask, an OR over 12 bits and over 8 lanes under the lane mask, the priority of branch 0, and an 8-bit three-way select of the next state (branch 0, branch 1 or hold), which is about ten gate levels. The tables and the loop logic share one clock leaf and are placed facing each other at the west end (see Floorplan).

Trigger output
~~~~~~~~~~~~~~

``trig_out`` stays high for ``trig_width`` + 1 core_clk cycles after each trigger, so that a neighbour that samples it at a quarter of core_clk's rate does not miss a pulse of one cycle (0.89 ns). ``trig_width`` is the 4-bit field of ``TRIG_CTRL``, a register of its own from Release 1.2. It is not a field of ``SEQ_CTRL``, because every ``SEQ_CTRL`` write arms or disarms the sequencer and rewrites ``start_state``. The rules seen at the port are in Isaac-LTA interface, section Trigger output.

The action register (edge 3) feeds two registers at edge 4:

- the trigger pulse, one cycle per trigger, which writes the trigger record and counts the trigger in ``SEQ_STATUS``
- the ``trig_out`` port register, set by the action register or by a 4-bit down-counter that is still nonzero

Each trigger loads the counter with ``trig_width``, so a trigger during a pulse starts the count again, and a new width applies from the next trigger. Only ``core_rst_n`` clears the counter. A disarm or an arming, whether from ``SEQ_CTRL``, ``arm_in`` or a stop branch, leaves it alone. The stretch adds no register stage, so ``trig_out`` still leaves at edge 4, and with ``trig_width`` at 0 the port register equals the trigger pulse in every cycle.

The formatter takes the trigger pulse and not ``trig_out``. A stretched pulse would write ``trig_width`` + 1 trigger records per trigger, and with the trace FIFO near full it would count false drops.

Both registers sit beside the sequencer on the column 8 leaf of the top gate, not on the ungated branch. The gate therefore must not close while a pulse runs. While the sequencer is armed the column enable is high. After the edge at which the sequencer disarms (a ``SEQ_CTRL`` write of 0 or a stop branch), the enable stays high for the 31 cycles of ``HOLD_CYCLES`` in the column gate enable of ``lta_top``, plus two edges for its registered armed state and the enable register itself, so the column leaf receives the 33 edges that follow the disarm edge. A transition taken in the cycle of the disarm still fires, and its trigger launches ``trig_out`` at the next edge. At ``trig_width`` = 15 the pulse lasts 16 cycles, so ``trig_out`` falls at the 17th edge after the disarm edge, 16 edges before the gate can close. A pulse that meets ``core_rst_n`` therefore finds the gate open, and both registers clear at the first edge of the synchronous reset.

Record formatter
~~~~~~~~~~~~~~~~

Each ordinary source has a one-record holding register. In each core_clk cycle at most one record is written to the trace FIFO, with a waiting trigger record first, then a waiting overflow record, then the holding registers in round-robin order. The timestamp is a free-running 48-bit count of core_clk cycles on the ungated branch. A capture record is stamped with the arrival of the trailing lane's word, which the formatter obtains by subtracting the fixed deskew delay. The read side prefetches into a two-record output stage, so that ``trace_ready`` reaches only that stage's select and load enables, and one record leaves per trace_clk cycle while records wait and ``trace_ready`` is high. The overload rules are under Special cases.

Configuration bus
~~~~~~~~~~~~~~~~~

``top_apb`` drives the configuration bus east along the north band with one register stage above each pair, out and back. A lane access takes up to 3 core_clk cycles to cross from pclk, 4 stages out, the lane's 3 cycles, 4 stages back and 3 pclk cycles to cross back, which is 14 x 0.8888 + 3 x 5 = 27 ns, plus the two APB phases (10 ns). That is well inside the 16 pclk cycles (80 ns) in which every APB access must end.

Memories
--------

Each macro is an ASAP7 abstract with typical-only timing (218 ps clock to output, 50 ps setup and hold), derated by 10% in sign-off. Figures that rest on them are estimates. Each sits behind a wrapper with its own simulation model. Memories power up random, and the design acts only on words it has written.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - wrapper
     - count
     - size (um)
     - area (um2)
     - clocks
   * - lane elastic buffer
     - ``fakeregfile_64x64``
     - ``lta_ram_eb``
     - 8 (one per lane)
     - 8.36 x 28.0
     - 234.1
     - write rx_clk, read core_clk
   * - deskew
     - ``fakeregfile_32x46``
     - ``lta_ram_deskew``
     - 4
     - 6.08 x 16.8
     - 102.1
     - both core_clk
   * - sequencer tables
     - ``fakeram_256x64``
     - ``lta_ram_table``
     - 2
     - 16.72 x 42.0
     - 702.2
     - core_clk
   * - trace FIFO
     - ``fakeregfile_128x64``
     - ``lta_ram_trace``
     - 2
     - 8.36 x 33.6
     - 280.9
     - write core_clk, read trace_clk

Pins are on one edge on M4, so each macro is placed R0 or MY with its pin edge facing the logic it serves. The sequencer tables are not cleared by reset. Software writes every entry that can be reached from ``start_state`` before arming, because an entry that was never written may read as valid.

Clocks
------

All functional clocks are asynchronous to each other, and there are no divided or generated clocks. Hold uncertainty is 8 ps on all clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - source pin
     - tree
   * - ``core_clk``
     - 888.8 ps
     - 26.7 ps
     - top north edge, centre
     - designed trunk to nine taps, gated leaves
   * - ``rx_clk_N``
     - 1,551.5 ps (Gen2 runs at half rate)
     - 46.6 ps
     - top south edge under lane N, lane south edge
     - lane only, intake ungated, rest behind the rx root gate
   * - ``trace_clk``
     - 1,250 ps
     - 37.5 ps
     - top north edge beside the trace port
     - FIFO read side and port registers
   * - ``pclk``
     - 5,000 ps
     - 150 ps
     - top west edge
     - APB slave and bridge
   * - ``scan_clk``
     - 10,000 ps (shift only)
     - 300 ps
     - top west edge, lane north edge
     - all trees, through the scan muxes

core_clk tree
~~~~~~~~~~~~~

The top's core_clk tree is a designed trunk from the port at the north edge centre to nine taps of equal latency, one above each lane's clock pin and one at the west end. Each lane's core_clk pin hangs on its tap, and the top registers in the same column hang on a copy of the top root gate at that tap. Top and lane registers therefore see the same trunk, and the skew across the hierarchy is set by the two leaf trees rather than by distance.

The top's own loads at a tap (its column gate, other gates and the buffer of its ungated registers) hang behind one tap buffer, so that every trunk node drives the same load, two lane pins and two tap buffers, and the eight lane pins arrive together. The west tap's buffer hangs on the westmost node. Branches that arrive early are brought up to the latest mid-range of latency by pads, small buffers in front of their gate, buffer or lane pin. The pads run ungated in idle, so they are the smallest buffer that still gives the step of one pad, and a late lane pin raises every other branch and the insertion delay with it.

- Insertion delay must be at most 600 ps at any core_clk register. We plan the trunk (port, scan mux, trunk buffers to the tap) at up to 250 ps and each leaf tree (root gate and the tree below it) at up to 200 ps, so 450 ps. The remaining 150 ps covers the corners and any lengthening of the lane taps.
- Skew must be at most 80 ps within a lane and 100 ps across the hierarchy. We plan each leaf tree with a spread of at most 50 ps, the nine taps within 15 ps of each other, and the mean leaf latency of a lane and of a top column within 15 ps of each other (the boundary skew at FF). The worst pair across the hierarchy is then 15 + 15 + 50 = 80 ps, and a pair within a lane is at most 50 ps.
- The latency of a flip-flop is the arrival of the clock's rising edge at its clock pin, counted from the clock port's edge at one corner, on extracted wires, and taken midway between its early and its late arrival. Skew is the spread of latency over a group of flip-flops (a lane, or the whole hierarchy), and insertion delay is the largest latency. The 5% derates widen early and late arrival equally, so the midway figure is the arrival without them. We use it because the derates are margins that the timer adds to every path check, while the neighbours match the tree's own latency, and one figure serves both skew and insertion. Clock gates, SRAM clock pins and the scan lockup latches are not counted. A lockup latch launches and captures no functional data and is clocked on the falling edge, and its shift paths are checked by the timer. The flow's clock check and the flat timing check use this definition.
- The lane's core_clk latency is a hand-off figure of the lane, stated with its tolerance. If the levels must be matched, the lane taps are lengthened and the top is left alone.
- Registers at a port sit on one leaf of their clock, so that they arrive near the clock's mean arrival, against which sign-off counts the port budgets.

Clock gating
~~~~~~~~~~~~

- Lane core root gate. An ICG at each lane's core_clk pin, closed when the lane is in electrical idle, its elastic buffer is empty and no configuration access is open.
- Lane rx root gate. An ICG after ``lane_intake``, closed ten rx_clk cycles after the 16th cycle with ``rx_valid`` low, so that the end of the lock reaches the elastic buffer, and open while a configuration level is still crossing or the rx domain is in reset. The intake registers are ungated and deep enough to keep the words that arrive while the gate reopens.
- Top column gates. Nine copies of the top root gate, one at each tap, all driven by one registered enable. A column gate drives only the top registers above its lane, or at the west end. The enable is high when any lane is active, the sequencer is armed, the formatter holds a record or an open gap, a configuration or table access is open, or an arm request is pending, and for 31 cycles after the last of these.
- Every root gate is forced open while its domain is in reset and for four cycles after release, because the synchronous resets need clock edges. A gate's closing condition comes only from ungated registers with stated reset values. The lane's bank root gate is the exception: it also stays open while a filter's handshake is busy, a condition of the handshake registers behind it. Those registers change only while it is open, and the reset holds it open, so it closes only once every handshake is idle.
- In shift mode ``test_mode`` opens all gates through their test enables.

The ungated core_clk logic is the APB bridge's core side, the timestamp, the configuration registers behind their write-enable gates, the crossings' handshakes (in a lane, the filters' handshakes sit behind the bank root gate), the wake-up logic and the ``arm_in`` register. The APB bridge drives the tables or a gated register only once the gate is open.

Floorplan
---------

We take 0.105 um2 per placed cell until the first synthesis gives the real figure.

Lane outline
~~~~~~~~~~~~

The lane holds 24,000 x 0.105 = 2,520 um2 of cells and 234.1 um2 of macro. At 54% utilization that needs (2,520 + 234.1) / 0.54 = 5,100 um2. A 1:2 outline of width w has w x 2w = 5,100 um2, so w = 50.5 um and the lane is 50.5 x 101.0 um (935 sites of 0.054 um by 374 rows of 0.27 um).

- Lane input pins run along the south edge in bit order, and all core-side pins along the north edge.
- The rx_clk logic fills the south two thirds. The core_clk logic is a strip along the north edge, with each north pin's register beside the pin.
- The 64x64 sits in the upper half against the east edge (R0, pins facing west toward the centre), between the rx_clk logic and the core_clk strip.

Top outline
~~~~~~~~~~~

Top utilization counts all placed objects of the top over the top core, its cells, its SRAMs and the eight lanes, as the lane counts its SRAM.

  core area = (top cells x 0.105 + top SRAM area + 8 x lane area) / 0.52

With 16,000 x 0.105 = 1,680 um2 of cells, 4 x 102.1 + 2 x 702.2 + 2 x 280.9 = 2,374.9 um2 of SRAM and 8 x 5,100 = 40,801 um2 of lanes, the core needs 44,856 / 0.52 = 86,260 um2.

- The lanes stand in a row along the south edge, flush with the west and east core edges. Between neighbours there is a plain channel of 8 um (the limit is 12 um). The row is 8 x 50.5 + 7 x 8 = 460.0 um wide, which sets the core width.
- Under the lane row, a strip of four rows (1.08 um) runs along the south core edge, and the lanes stand one keep-out (2.16 um) above it. Sign-off wants a buffer at every port that switches, and each lane's input pins are right above its ports, so the strip holds the 34 port buffers of each lane (``rx_data``, ``rx_valid``, ``rx_rst_n``) and no other cell. ``rx_clk`` goes straight to the lane's clock mux.
- The core height is 86,260 / 460 = 187.5 um, rounded up to 695 rows, 187.7 um.
- The north band above the lanes is 187.7 - 3.2 - 101.0 = 83.5 um tall in this estimate. It holds the 42 um sequencer tables with 41 um of rows to spare, and all top logic and SRAMs. Its cells fill only about 4.5% of its rows, because the utilization rule counts the lanes. The room is used for the pipelined buses and the hold buffers.
- The channels hold no cells. A row shorter than 14 um gets no tap cell, and the channels also keep the lanes' edge shapes apart.

For the same reason a macro sits flush with a core edge, a lane or another macro, or leaves at least 14 um of row beside it.

::

     187.7 +-----------------------------------------------------------------------------+
           |T0 seq T1                          core_clk  F0 fmt F1  trace pins           |
           |apb, trigger                                                                 |
           |       D0                  D1                  D2                  D3        |
     101.0 +-------+ +-------+ +-------+ +-------+ +-------+ +-------+ +-------+ +-------+
           |lane 0 | |lane 1 | |lane 2 | |lane 3 | |lane 4 | |lane 5 | |lane 6 | |lane 7 |
       0.0 +-------+ +-------+ +-------+ +-------+ +-------+ +-------+ +-------+ +-------+
           x = 0                                                              460.0

.. list-table::
   :header-rows: 1

   * - object
     - place
     - orientation
   * - lane N
     - x = 58.5 N, y = 3.24 (the port strip and the keep-out below)
     - R0
   * - deskew k (32x46) and link state k
     - above the channel between lanes 2k and 2k+1 (x = 54.5 + 117 k at the channel centre), on the top edge of the lane row, link state beside it
     - pins toward the deskew logic
   * - sequencer tables T0 and T1 (256x64)
     - flush with the north edge at the west end, T0 also flush with the west edge, T1 20 um east of T0 with the loop logic between them
     - T0 MY, T1 R0 (pins facing each other)
   * - trace FIFO F0 and F1 (128x64)
     - flush with the north edge in the centre-east under the trace pins, 20 um apart with the formatter between them
     - F0 MY, F1 R0 (pins facing each other)
   * - ``top_apb``, ``trig_out`` and ``arm_in`` registers
     - west edge of the band, under the sequencer tables
     -
   * - configuration bus
     - east along the band, one register stage above each pair
     -

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level and edge
     - signal pins
     - layer and spread
   * - lane south
     - 35 (``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_valid``)
     - M5, 1.44 um apart in bit order
   * - lane north
     - 159 (word stream, status, configuration bus, clock, reset, scan)
     - M5, every sixth track (0.288 um), 45.8 um of the 50.5 um edge
   * - top south
     - 280 (35 under each lane)
     - directly below the lane pin they feed
   * - top north
     - 134 (trace port, ``core_clk``, ``core_rst_n``)
     - M5, trace port centre-east above the formatter, ``core_clk`` at the centre
   * - top west
     - 132 (APB 87, trigger 2, scan 43)
     - M4 and M6 within the north band's 86.7 um of west edge

Layers, power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes route on M1 to M6 and the top on M1 to M7. The lane's supply pins are M6 straps, onto which the top's M7 straps drop. Top signals that cross a lane use M7 only.

Static IR drop must be at most 3% per rail. The drops of the two levels add at a lane cell, so the limit is shared as 0.5% in the lane and 2.5% at the top (3.5 mV and 17.5 mV at 0.7 V). The lane's drop is taken from its M6 pins and the top's from the bumps up to those pins.

The first split, 1.0% in the lane and 2.0% at the top, was set before either grid existed. Release 1.0 measured 0.28% in the lane (``lane-signoff-12``, with three more release runs and a rebuild within 0.001%) and 2.11% at the top, on VSS at the deskew register files (``top-signoff-10``), so the shares were set again from those drops with the same sum:

- A lane cell sees the top's drop at its lane's M6 pins plus the lane's own, at most 2.5% + 0.5% = 3%. At Release 1.0 that sum was at most 2.11% + 0.28% = 2.39%, since no top node dropped more than the register files.
- A top cell sees the top's drop alone, at most 2.5%.
- The lane keeps 0.22% over its measured drop and the top 0.39%. The lane's grid has not changed since RTL freeze.

The deskew register files remain the top's worst point (2 mW on 102 um2 each, 33 um from the nearest VSS bump).

Macro power for IR is 3 mW per 64x64, 2 mW per 32x46 and 5 mW per 256x64 or 128x64, so 3 mW in each lane and 4 x 2 + 2 x 5 + 2 x 5 = 28 mW at the top (estimates).

The top is fed from the package's bumps, not from every strap. The package gives one bump of each rail per 2,500 um2. The bumps form a checkerboard laid from the die outline, 15 columns of 34.12 um by 6 rows of 36.18 um, with VDD where the column and row indices sum to an even number, so that every outer row and column holds both rails half a cell from the die edge. A bump feeds the M7 straps of its rail under its 16 um opening. ``scripts/bump_sources.tcl`` writes these feed points into the top's sign-off configuration from the power grid.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. Every minimum delay is 0, because the neighbours state no hold-side figure. Drivers are ``BUFx2_ASAP7_75t_R`` and loads 4 fF. The time left inside is the period less the budget and the setup uncertainty.

The lane's own rx inputs are the exception. They count from the lane's ``rx_clk`` pin, because the top sees the lane through its timing view and times these inputs against that pin, not against the lane's registers. The lane therefore covers its own rx_clk insertion delay (about 300 ps at SS to the intake registers) with hold buffers behind its port buffers, and the top needs none.

.. list-table::
   :header-rows: 1

   * - interface
     - clock and mode
     - budget
     - left inside
   * - lane inputs ``rx_data_N``, ``rx_valid_N`` (top)
     - rx_clk, func
     - 620 ps in
     - 1,551.5 - 620 - 46.6 = 884.9 ps
   * - lane inputs ``rx_data``, ``rx_valid`` (lane)
     - rx_clk, func
     - 650 ps in (620 ps plus 30 ps for the feed from the top's south edge)
     - 854.9 ps
   * - trace port ``trace_data``, ``trace_valid``, ``trace_ready``
     - trace_clk, func
     - 625 ps out and in
     - 1,250 - 625 - 37.5 = 587.5 ps
   * - ``trig_out``, ``arm_in``
     - core_clk, func
     - 400 ps out and in
     - 888.8 - 400 - 26.7 = 462.1 ps
   * - APB
     - pclk, func
     - 2.75 ns out and in
     - 5,000 - 2,750 - 150 = 2,100 ps
   * - ``scan_in``, ``scan_out`` (top)
     - scan_clk, shift
     - 3.0 ns out and in
     - 10,000 - 3,000 - 300 = 6,700 ps
   * - ``scan_in``, ``scan_out`` (lane)
     - scan_clk, shift
     - 3.3 ns (3.0 ns plus 0.3 ns for the top's route to the lane)
     - 6,400 ps

Lane boundary
~~~~~~~~~~~~~

Every core_clk pin on the lane's north edge is registered beside the pin on both sides, so a path across the boundary is register, wire, register. Of the 862.1 ps left after uncertainty, the lane keeps 312 ps for its register beside the pin, and the top gets 550 ps for its register, the wire to the pin and up to 100 ps of skew across the hierarchy. The lane's constraints state 550 ps input and output delays on these pins. Flat timing across the hierarchy is checked by the project's own script.

Hold at the lane boundary is judged by flat timing, which reads both levels' netlists and parasitics. The lane's timing views hold only the latest clock-to-output of each arc, so a hold check at the top through a view reads a lane output later than it is, by up to 25.8 ps at SS on Release 1.0 (``handoff-compare-1``), against the top's hold margin of a few picoseconds. The top's sign-off therefore passes hold at the boundary on the views, and flat timing must pass as well.

Crossings
~~~~~~~~~

Every path between asynchronous clocks ends in a two-flop synchronizer or is a quasi-static field qualified by one. Each is bounded by a maximum delay of one core_clk period (0.8888 ns) without clock latency, and has no hold check. The crossings are the elastic buffer and trace FIFO pointers (Gray), the APB bridge request and acknowledge, the configuration levels into rx_clk, the filter control handshakes, the lane status levels into core_clk, and the reset synchronizers.

Hold, power and threshold budgets
---------------------------------

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 8% of standard-cell area at each level, which is 0.08 x 2,520 = 202 um2 in a lane and 0.08 x 1,680 = 134 um2 at the top. The delay cells ``HB1xp67`` to ``HB4xp67`` are allowed for hold repair. ``HB4xp67`` gives about 40 ps at FF in 0.102 um2, against about 18 ps for a ``BUFx2`` in 0.073 um2. Each SRAM's driving and receiving registers sit on that macro's own clock leaf, and a chain starts with a lockup latch at its ``scan_in`` pin, so that the 0 ns minimum input delay at the pin needs no buffers on the chain.

An SRAM input needs about 55 + 8 - 38 + 10 = 35 ps at FF (derated hold, uncertainty, clock to output of the driving register, residual skew on the common leaf), which is one ``HB4xp67``.

.. list-table::
   :header-rows: 1

   * - term
     - lane estimate
     - lane allocation
     - top estimate
     - top allocation
   * - SRAM inputs (78 in a lane, 540 at the top, one ``HB4xp67`` each)
     - 8 um2, 0.3%
     - 0.5%
     - 55 um2, 3.3%
     - 4.0%
   * - ports with 0 ns minimum input delay (33 rx inputs in a lane, 51 APB inputs with ``arm_in`` and ``trace_ready`` at the top, two or three ``HB4xp67`` each)
     - 10 um2, 0.4%
     - 1.0%
     - 11 um2, 0.6%
     - 1.0%
   * - lane boundary (864 lane-to-top bits, 336 top-to-lane bits, 15 ps of skew at FF)
     - small
     - 1.0%
     - small
     - 1.0%
   * - scan
     - small
     - 1.0%
     - small
     - 1.0%
   * - unallocated
     -
     - 4.5%
     -
     - 1.0%

The SRAM terms rest on the typical-only hold figure and are estimates. The project's script reports the share at each level after routing, split into the SRAM, port, boundary and scan terms.

Idle power
~~~~~~~~~~

Idle is all lanes in electrical idle (``rx_valid`` low, data static, rx_clk running), the sequencer disarmed, no APB traffic, ``trace_ready`` high and all other clocks running. Full load is the sustained workload of the testbench, with all lanes streaming at once. The ratio of idle to full-load standard-cell power at TT must be at most 0.15 at each level. Leakage counts in both.

In idle the following stay clocked:

- in each lane, the rx_clk tree up to the rx root gate and the intake registers, and the core_clk branch up to the lane root gate
- at the top, the core_clk trunk and its balance pads to the nine closed column gates and the ungated branch (timestamp, enable and wake-up logic, handshakes, ``arm_in`` register)
- the trace_clk read side, whose output registers load only through their own enable gate, and the APB slave on pclk

Configuration registers draw no clock power behind their write-enable gates. The figure is measured by the project's script from two bench workloads on the final netlist with parasitics.

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells must be at most 25% of the cells at each level, and LVT is unrestricted. SLVT leaks most and leakage counts fully in the idle figure. We use SLVT only where setup repair needs it. The paths we expect to need it are the sequencer loop and the deskew marker compare. The project's script counts cells by threshold flavour at each level.

Special cases
-------------

Record overload
~~~~~~~~~~~~~~~

The record rate of eight lanes can exceed what the trace port drains. The port takes one record per trace_clk cycle, 800 / 1,125 = 0.711 records per core_clk cycle, while the formatter can write one per core_clk cycle. The rules are in Isaac-LTA interface, section Record flow and overload. Occupancy is counted on the write side from the synchronized read pointer, which lags, so the count can only overstate.

- Trigger reserve. Ordinary records are written only while the FIFO holds fewer than 126 records, so the last two entries are kept for trigger records. With the two-record trigger queue, at least four triggers survive a port held off by ``trace_ready``. Overflow records do not use the reserve.
- Low mark. A drop opens a gap, and the gap stays open until the FIFO holds at most 96 records. Its one overflow record is then written and ordinary records are admitted again. Under a sustained load of one ordinary record per core_clk cycle, the gap lasts while 30 records drain (30 / 0.711 = 42 core_clk cycles, 37.5 ns), and the FIFO then refills from 97 to 126 at 1 - 0.711 = 0.289 per cycle, which takes 100 cycles in which 100 ordinary records are written. Each period of about 142 cycles carries one overflow record per 100 ordinary records, and the port stays full with 99% ordinary records.

A gap that closed as soon as its overflow record found room would reopen at once next to a full FIFO, and the port would carry only overflow records for as long as the load lasted.

Deskew pairing errors
~~~~~~~~~~~~~~~~~~~~~

A pair whose lanes run apart by more than the buffer covers flags a pairing error and waits for markers again (Isaac-LTA interface, section Deskew). With the delay and depth above, skews up to 24 ns at either rate and any block alignment of the two lanes flag no error.

Resets
~~~~~~

Each domain has its own reset synchronizer (``lta_reset_sync``). The raw reset is asserted asynchronously and released two edges later, and the registers of the domain take a synchronous reset from it, because no ASAP7 scan flop has an asynchronous reset. Only the synchronizer flops are asynchronous, and they are not on a chain. In shift mode ``test_mode`` holds every synchronized reset inactive.

Every crossing that keeps state on both sides (the elastic buffer, the trace FIFO, the APB bridge) is reset from both domains. Each side's synchronizer takes the AND of both raw resets. Either reset then clears both pointers, both pointer synchronizers and both handshake states. The port in front of a crossing stays closed until both sides are out of reset, and a reader treats its buffer as empty while it sees the writer in reset. A domain whose clock is stopped is held in reset by the asynchronous output of its synchronizer.

The APB bridge is the exception to clearing both handshake states. Its pclk half takes only presetn, and it takes it only at pclk edges, so after a reset with pclk stopped it clears its request toggle once pclk runs. The core half holds while it is in reset itself or sees the pclk half in reset (the synchronous and asynchronous status, as in the trace FIFO). While it holds, it copies the synchronized request toggle into its answer toggle and answers a request still open with an error. It therefore carries out only a request that the pclk half launched after both halves left reset, and after ``core_rst_n`` alone the toggles stay as they are. The pclk half's status falls at least one pclk cycle ahead of the cleared toggle and rises at least one ahead of the next launch, which covers the synchronizers' one-cycle uncertainty because pclk (5 ns) is slower than core_clk.

A lane's ``FILTER_CTRL`` handshakes carry settings, not data, and both of their sides take ``core_rst_n`` alone (Lane configuration).

What each reset alone clears and keeps, and where it shows, is given in Isaac-LTA interface, section Resets. In short:

- ``rx_rst_n_N`` clears lane N's decode state and its elastic buffer. The lane registers and counters survive. The loss of lock flags a pairing error on an aligned pair, or on one that waits for its trailing marker, and takes the link direction to DOWN.
- ``core_rst_n`` clears all core_clk state, lane registers included, and the timestamp restarts at 0. The lanes keep lock, but no word is written while the elastic buffer is in reset, and an APB access in flight ends with ``apb_pslverr``, unless the core_clk side answered it before its reset acted; then it ends normally with that answer.
- ``trace_rst_n`` clears the trace FIFO and the port. Ordinary records made meanwhile are dropped and counted, trigger records wait in their queue while it has room, and an overflow record follows the release.
- ``presetn`` clears the APB slave and bridge and loses the access in flight. All registers survive.

Idle and wake-up
~~~~~~~~~~~~~~~~

After reset with no link, all lanes are idle and the top gate closes once the forced-open cycles have passed. A table or register access from APB opens the gate before the bridge drives the gated logic, and a one-cycle ``arm_in`` pulse is held in its ungated register until the gate is open. A lane that leaves electrical idle opens its rx gate at once, and the intake registers hold the words that arrive meanwhile. It opens its core gate long before its first word is written, since it must regain lock first.

Modes and scan
--------------

There are two modes, ``func`` and ``shift``, each with its own constraints. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, ``test_mode`` selects ``scan_clk`` (100 MHz) in every clock mux (core_clk, trace_clk and pclk at the top, rx_clk in each lane) and opens every clock gate through its test enable, and ``scan_en`` is 1. There is no capture mode.

- Each lane has two chains, chain 0 for its rx_clk registers and chain 1 for its core_clk registers. A lockup latch sits where a chain passes between a gated and an ungated branch.
- At the top, chains 0 to 15 are the lanes' chains wired pin to pin, chain 2N+k being lane N chain k. Chains 16 to 19 hold the top's own registers, one branch each: core_clk gated, core_clk ungated, trace_clk and pclk.
- Every chain starts with a lockup latch at its ``scan_in`` pin.
- Scan is inserted by the project's own script after the floorplan and stitched by location after global placement.

One scan clock runs through trees built for different functional clocks, so neighbours on a chain can see the full difference in insertion delay. Chains are therefore kept within one branch, and the lockup latches absorb the difference where they cannot be.

At the top, ``scan_clk`` has a tree of its own: a root buffer at the west edge port, repeaters to the core_clk and trace_clk muxes, the pclk mux beside the port, and an H-tree on the spine over the eight lanes' ``scan_clk`` pins. Each branch is padded so that, in shift, the registers behind every mux and in every lane see scan_clk near the mean arrival of the core_clk registers. The pads sit on scan_clk alone, which is stopped in functional mode, so they cost no functional power. The shift-mode port budgets count from that mean arrival.

Verification
------------

The reference model and this specification come before the RTL. The self-checking top-level testbench is written from this specification and Isaac-LTA interface, not from the RTL.

The reference model (Python) works at the ports. It encodes lane streams for stimulus, decodes them to words, tags, counters and events, deskews pairs, follows link state and predicts the trace records. The testbench compares record content and order with the model, and checks timestamps against the stated latencies. Each row below stays planned until its run exists.

.. list-table::
   :header-rows: 1

   * - bench run
     - what it checks
     - status
   * - sustained
     - all eight lanes streaming at once, figures ``lane_words_per_cycle`` and ``trace_records_per_cycle`` (both at least 1.0), full-load activity for power
     - planned
   * - lane format
     - lock, loss and slip at both encodings, Reed-Solomon errors, ordered-set codes, SKP stripping, filters at all alignments
     - planned
   * - lane configuration
     - every lane written and read after more than 16 idle cycles, with rx_clk stopped, while ``rx_rst_n`` is low and in the first cycle after its release
     - planned
   * - deskew
     - pair skews of 0, 0.3, 1 and 24 ns in both orders, unequal block alignment on the two lanes at Gen2 and Gen3, rx clocks some hundred ppm apart, occupancy at most 23, one-cycle marker compare
     - planned
   * - trigger
     - flags 0, 1 and 2 cycles apart on one lane and across a pair, runs of a transition in each cycle, ``trig_out`` at edge 4 (limit 7), arming and disarming
     - planned
   * - trigger width
     - ``trig_width`` 0, 1 and 15, a trigger during a pulse, a ``TRIG_CTRL`` write during a pulse, a disarm, a stop branch, an arming and ``core_rst_n`` during a pulse, one trigger record per trigger at width 15 with the trace FIFO near full
     - planned
   * - overload
     - sustained overload with triggers inside it, one overflow record per gap written at 96 or fewer, drop counts against the model, ``trace_ready`` held low
     - planned
   * - address map
     - first and last address of every window, an access outside every window, table accesses while armed
     - planned
   * - resets
     - each of ``rx_rst_n_N``, ``core_rst_n``, ``trace_rst_n`` and ``presetn`` alone in mid-traffic, and an access in the first cycle after each release
     - planned
   * - wake-up
     - from full idle, table writes and read-back, a one-cycle ``arm_in`` pulse, a trigger
     - planned
   * - idle
     - the idle workload for power
     - planned
   * - 12 filters
     - the bench with ``NUM_FILTERS`` = 12 as well as the chosen value
     - planned

The sign-off command also checks the testbench on the synthesized and final netlists from random starts, line and branch coverage (from RTL freeze), and mutants (from the first landing whose bench passes). Surviving mutants get better tests.

Targets that sign-off does not measure are covered by the project's own scripts.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
     - status
   * - utilization, channel width, keep-outs, pin sides, macro orientation, chains, routing layers
     - 54% lane, 52% top, channels at most 12 um
     - placement check in CI on the placed design and the flow settings
     - planned
   * - core_clk skew and insertion delay
     - 80 ps in a lane, 100 ps across the hierarchy, 600 ps at any register
     - clock script at SS, TT and FF on the routed design
     - planned
   * - flat timing across the hierarchy
     - no negative slack
     - flat timing script
     - planned
   * - hold-buffer share
     - under 8% of standard-cell area at each level
     - hold-buffer script, split by term
     - planned
   * - SLVT share
     - at most 25% of cells at each level
     - threshold count script
     - planned
   * - idle power ratio
     - at most 0.15 at TT at each level
     - idle power script, two workloads
     - planned
   * - scan shift
     - all chains shift end to end
     - scan shift simulation
     - planned
   * - reset of control outputs
     - no control output unknown after reset, all lanes idle and one rx_clk stopped
     - four-state simulation (Icarus)
     - planned
