=========================
Tartan-TRG interface
=========================

This manual gives what is seen at the ports and registers of ``trg_top`` and of the lane tile ``trg_tile``. Every rule that a testbench needs is stated here once. Cycle numbers count sample clock cycles, and "cycle c" is the cycle at whose end a rising edge of ``smp_clk`` registers the values presented during it.

Conventions
===========

Samples and symbols
-------------------

A lane word holds 96 unsigned 8-bit samples. Sample i is on bits 8i+7 to 8i of ``laneN_data``, and sample 0 is the earliest in time. The word is taken when ``laneN_valid`` is high in that cycle.

Each sample is sliced to a level from 0 to 3 against the lane's three thresholds t0, t1 and t2:

``level = [x >= t0] + [x >= t1] + [x >= t2]``

where a bracket is 1 when its comparison holds. The transmitter Gray-codes each pair of link bits to a level (bits 00, 01, 11, 10 to levels 0, 1, 2, 3) and then precodes, so the receiver inverts the precoder first and Gray-decodes the result:

``g[i] = (level[i] + level[i-1]) mod 4``

``symbol[i] = {g[i][1], g[i][1] ^ g[i][0]}``

Level[-1] is the level of sample 95 of the previous valid word. After a tile reset it is 0. A symbol is the 2-bit value of the link's bit pair, with the first bit on the air as its most significant bit. For example, received levels 1 then 1 give g = 2 and symbol 3 (bits 11).

A window of 32 symbols is written as 64 bits, with symbol k of the window on bits 2k+1 to 2k and symbol 0 the earliest. Markers, term patterns and term masks use this order.

Frames
------

Symbols are numbered in the order in which they arrive on valid words. The frame position of a symbol counts from 0 at the first symbol of the marker, so the marker occupies positions 0 to 31, and runs modulo the lane's frame length L (128 to 4,096 symbols).

Timing terms
------------

The trigger latency is the number of cycles from the start of the cycle in which a word is presented at the ports to the edge that registers its event word in ``trg_top`` (T10). A word presented in cycle c has its event word on ``evt_*`` during cycle c+11, so the latency is 11 cycles on every lane and in every mode.

The loop latency is the number of cycles from the start of the cycle in which a word is presented to the edge that registers the thresholds that it updates (T7). A word presented in cycle c updates the thresholds registered at the end of cycle c+7, so the loop latency is 8 cycles. At the ports this shows as follows: the word presented in cycle c+7 is the first that is sliced with thresholds that include the word of cycle c.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - side
     - clock
     - use
   * - ``smp_clk``
     - 1
     - in
     - west, centre
     - 
     - sample clock, 1.107 GHz
   * - ``smp_rst_n``
     - 1
     - in
     - west, centre
     - asynchronous
     - sample domain reset, low
   * - ``lane0_data`` to ``lane7_data``
     - 768 each
     - in
     - west, at that tile's rows
     - ``smp_clk``
     - lane words
   * - ``lane0_valid`` to ``lane7_valid``
     - 1 each
     - in
     - west, at that tile's rows
     - ``smp_clk``
     - word valid
   * - ``evt_data``
     - 128
     - out
     - east, centre
     - ``smp_clk``
     - event word
   * - ``evt_valid``
     - 1
     - out
     - east, centre
     - ``smp_clk``
     - event word valid
   * - ``apb_pclk``
     - 1
     - in
     - east, centre
     - 
     - APB clock, 100 MHz, asynchronous to ``smp_clk``
   * - ``apb_presetn``
     - 1
     - in
     - east, centre
     - asynchronous
     - APB domain reset, low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - east, centre
     - ``apb_pclk``
     - APB4 control
   * - ``apb_paddr``
     - 12
     - in
     - east, centre
     - ``apb_pclk``
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - 32
     - in
     - east, centre
     - ``apb_pclk``
     - write data
   * - ``apb_pstrb``
     - 4
     - in
     - east, centre
     - ``apb_pclk``
     - byte strobes of a write
   * - ``apb_pprot``
     - 3
     - in
     - east, centre
     - ``apb_pclk``
     - ignored
   * - ``apb_prdata``
     - 32
     - out
     - east, centre
     - ``apb_pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - east, centre
     - ``apb_pclk``
     - transfer end and error
   * - ``test_clk``
     - 1
     - in
     - north
     - 
     - test clock, 800 MHz, shift mode only
   * - ``test_mode``
     - 1
     - in
     - north
     - static
     - 1 in shift mode
   * - ``scan_en``
     - 1
     - in
     - north
     - static
     - 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - 80 each
     - in, out
     - north
     - shift phases
     - tile i on bits 8i+7 to 8i, the top's own chains on bits 79 to 64
   * - ``shift_clk0_out``
     - 1
     - out
     - north
     - 
     - shift phase 0, forwarded

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output loads 4 fF. In func mode the lane inputs have an input delay of 400 ps, the event outputs an output delay of 450 ps and the APB ports 5.5 ns each way. These budgets count from the mean arrival of the clock at the block's port registers, so the interpolator's and the controller's port registers must be clocked at that insertion delay (see the specification, section Integration).

Event word
==========

One event word leaves on ``evt_data`` in each cycle in which ``evt_valid`` is high. ``evt_data`` is 0 whenever ``evt_valid`` is low. For the words presented in cycle c, ``evt_valid`` is high in cycle c+11 when the merge is enabled and at least one running lane presented a valid word in cycle c. A ``MERGE`` write takes effect from the words presented six sample cycles before the APB edge that ends it, within one sample cycle. A lane runs while it is armed and its restart has ended (see Arm, disarm and restart).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - 63:0
     - ``timestamp``
     - value of the timestamp counter in cycle c
   * - 103:64
     - ``hit``
     - hit of term t of lane l on bit 64 + 5l + t; 0 for a lane that does not run and for t at or above TERMS
   * - 111:104
     - ``lock``
     - bit 104 + l is 1 when lane l runs and is locked
   * - 112
     - ``a_match``
     - some hit in this word is selected by the A mask
   * - 113
     - ``b_match``
     - some hit in this word is selected by the B mask
   * - 114
     - ``trigger``
     - an A-then-B sequence completes in this word
   * - 115
     - ``a_pending``
     - the sequencer holds an A after this word
   * - 122:116
     - ``b_index``
     - latest symbol index of a B hit in this word; 0 without one
   * - 127:123
     -
     - 0

The timestamp counter is 0 in the first cycle in which the sample domain is out of reset and counts up by one every cycle.

A and B sequencing
------------------

A hit of lane l's term t is an A hit when bit 5l + t of the A mask is set, and a B hit when that bit of the B mask is set. A hit can be both. Hits within one word are ordered by their symbol index, since the lanes share symbol timing. At an equal index a B hit is taken before an A hit, so an A and a B at one index form no sequence and the A stays pending.

For each word let a_first and a_last be the lowest and highest index of its A hits and b_last the highest index of its B hits. With p the pending flag before the word:

``trigger = b_match & (p | (a_match & a_first < b_last))``

``p_next = (a_match & (~b_match | a_last >= b_last)) | (p & ~b_match)``

So the sequencer re-arms after each trigger: an A that follows the last B of a word stays pending for a B in a later word. p is cleared while the sample domain is in reset and while the merge is disabled, under the limit on writes in Requests that meet. At most one trigger is reported a word.

Lane behaviour
==============

Threshold loop
--------------

Each lane keeps four running means m0 to m3, unsigned, with 8 integer and 8 fraction bits. A reset or restart sets mean k to the lane's nominal level k with a zero fraction. For each valid word, with S the sum of the samples sliced to level k and N their count:

``e = 256 S - N m``

``m_next = clamp(m + floor(e / 2^gain), 0, 65535)``

Each threshold is the integer part of the midpoint of adjacent means, ``t_j = (m_j + m_(j+1)) >> 9``. The word presented in cycle c is sliced with the thresholds that include every valid word presented up to cycle c-7 and no later one.

Frame lock
----------

A marker match at index i of a word means that the 32 symbols ending with symbol i of that word, reaching back into the previous valid word, equal the lane's marker. After a reset the symbols before the first word are 0.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - on each valid word
   * - hunt
     - 0
     - on a match at any index, take the lowest index i, give symbol i frame position 31, and go to confirm with no confirmations counted
   * - confirm
     - 1
     - where this word holds frame position 31, a match at that index counts a confirmation, and a miss returns to hunt; the lane locks when the count reaches ``lock_count`` (0 acts as 1), with no misses counted
   * - locked
     - 2
     - where this word holds frame position 31, a match clears the miss count and a miss counts one; the lane returns to hunt when the count reaches ``loss_count`` (0 acts as 1)

The frame position advances by 96 modulo L on each valid word. A word is judged by the state in which it starts: its hits and its lock bit use the state left by the previous valid word. A word that returns the lane to hunt is therefore not searched for a new marker, and the hunt starts with the next valid word. In a cycle without a valid word the tile's ``evt_lock`` shows the state left by the last valid word, and it is 0 after a reset.

Trigger terms
-------------

Term t hits in a word when all of the following hold: the lane is locked at the start of the word, its offset O is below L, the word holds the symbol at frame position (O + 31) mod L at index i, and the 32 symbols ending with symbol i equal the pattern on every bit that the mask sets. The hit reports index i. A mask of 0 matches any window.

Registers
=========

The address is a byte address. Lane l's registers start at l x 0x100, and the global registers at 0x800. Reserved, read-only and status addresses ignore writes without an error, apart from the refused writes below, and reserved addresses read as 0. Writes honour ``apb_pstrb``.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
   * - 0x00
     - ``LEVEL``
     - nominal0 7:0, nominal1 15:8, nominal2 23:16, nominal3 31:24
     - RW
     - 0xE0A06020
   * - 0x04
     - ``LOOP``
     - gain 3:0
     - RW
     - 0x00000008
   * - 0x08
     - ``FRAME``
     - length 12:0, lock_count 19:16, loss_count 27:24
     - RW
     - 0x03031000
   * - 0x10
     - ``MARKER0``
     - marker symbols 15 to 0
     - RW
     - 0
   * - 0x14
     - ``MARKER1``
     - marker symbols 31 to 16
     - RW
     - 0
   * - 0x20 + 0x20t
     - ``TERMt_PATTERN0``
     - pattern symbols 15 to 0
     - RW
     - 0
   * - 0x24 + 0x20t
     - ``TERMt_PATTERN1``
     - pattern symbols 31 to 16
     - RW
     - 0
   * - 0x28 + 0x20t
     - ``TERMt_MASK0``
     - mask bits 31:0
     - RW
     - 0
   * - 0x2C + 0x20t
     - ``TERMt_MASK1``
     - mask bits 63:32
     - RW
     - 0
   * - 0x30 + 0x20t
     - ``TERMt_OFFSET``
     - offset 11:0
     - RW
     - 0
   * - 0xE0
     - ``STATE``
     - lock state 1:0
     - RO, status
     - 
   * - 0xE4
     - ``MEAN01``
     - mean0 15:0, mean1 31:16
     - RO, status
     - 
   * - 0xE8
     - ``MEAN23``
     - mean2 15:0, mean3 31:16
     - RO, status
     - 
   * - 0xEC
     - ``THRESHOLD``
     - t0 7:0, t1 15:8, t2 23:16
     - RO, status
     - 

Term registers exist for t from 0 to TERMS-1. Unnamed bits read as 0.

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
   * - 0x800
     - ``ARM``
     - arm of lane l on bit l
     - RW
     - 0
   * - 0x804
     - ``MERGE``
     - enable 0
     - RW
     - 0
   * - 0x808
     - ``AMASK0``
     - A mask bits 31:0
     - RW
     - 0
   * - 0x80C
     - ``AMASK1``
     - A mask bits 39:32 on 7:0
     - RW
     - 0
   * - 0x810
     - ``BMASK0``
     - B mask bits 31:0
     - RW
     - 0
   * - 0x814
     - ``BMASK1``
     - B mask bits 39:32 on 7:0
     - RW
     - 0
   * - 0x818
     - ``INFO``
     - TERMS 3:0, lanes 7:4 (8)
     - RO
     - 
   * - 0x81C
     - ``STATUS``
     - sample domain in reset 0
     - RO
     - 

Mask bits of terms at or above TERMS read as 0 and ignore writes.

APB transfers
=============

The slave follows APB4. It starts a transfer on any cycle in which ``apb_psel`` is high and it is idle and out of reset, so a transfer whose setup phase fell in the slave's reset completes late. It has no use for ``apb_penable``, since a compliant master holds ``apb_psel`` from the setup phase until ``apb_pready``, nor for ``apb_pprot`` or address bits 1 and 0. Every output comes from a flip-flop.

.. list-table::
   :header-rows: 1

   * - transfer
     - wait states
     - outcome
   * - write
     - 0
     - the write takes effect at the end of the access phase
   * - read of a configuration, global or reserved address
     - 1
     - ``apb_prdata`` holds the register
   * - read of a lane status register
     - until the sample domain answers, at most 32 APB cycles from the setup phase
     - the value captured for that read (see Status reads)
   * - refused write
     - 0
     - ``apb_pslverr`` with no effect
   * - failed status read
     - at most 32
     - ``apb_pslverr`` with ``apb_prdata`` 0

``apb_prdata`` is 0 in every cycle in which it does not return read data.

Refused writes
--------------

.. list-table::
   :header-rows: 1

   * - write
     - refused when
   * - any address of lane l
     - ``ARM`` bit l is 1
   * - ``AMASK0``, ``AMASK1``, ``BMASK0``, ``BMASK1``
     - ``MERGE`` enable is 1
   * - ``FRAME``
     - the length that would result lies outside 128 to 4,096

``ARM`` and ``MERGE`` are always written. Under the limit on writes in Requests that meet, the configuration is therefore static whenever the logic that reads it runs.

Status reads
------------

A read of ``STATE``, ``MEAN01``, ``MEAN23`` or ``THRESHOLD`` asks the sample domain to capture all of lane l's status in one cycle into a holding register, and returns the addressed part. The status of a disarmed lane is the value that it held when its clock stopped. If its configuration is written between the fall of ``smp_rst_n`` and the end of the restart after it, a disarmed lane's status is free until it is next armed; at the rated ``smp_clk`` that restart ends before ``STATUS`` bit 0 clears. The capture cycle falls between the read's setup phase and its end. ``STATE`` then includes the valid words presented up to five cycles before the capture cycle, ``MEAN01`` and ``MEAN23`` up to seven, and ``THRESHOLD`` up to eight. A status read ends at once with ``apb_pslverr`` when the sample domain is in reset as the APB domain sees it (``STATUS`` bit 0) at its start or at any cycle before it completes, and also ends with ``apb_pslverr`` when no answer has come 32 APB cycles after its setup phase, as when ``smp_clk`` is stopped. A read that finds ``STATUS`` bit 0 set at its setup phase ends with no wait state, and a timed-out read ends in the 32nd APB cycle after its setup phase. After a failed read the request to the sample domain stays raised until the sample domain answers it, and a new request is raised only once the previous answer has been withdrawn, so a late answer is never taken for a later read. The wait counts in the later read's time-out. The holding register has no reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to a lane's configuration while it is armed
     - refused
   * - write to ``ARM`` that disarms lane l, then a write to lane l
     - the second write is accepted; under the limit below, lane l's clock has stopped before it takes effect
   * - write to ``ARM`` that arms a lane
     - under the limit below, the lane restarts and then runs, with the configuration written before
   * - write to a mask while the merge is enabled
     - refused
   * - status read of an armed lane
     - the status of one sample cycle, coherent across all fields
   * - status read across a sample reset
     - ``apb_pslverr``
   * - status read with ``smp_clk`` stopped
     - ``apb_pslverr`` after 32 APB cycles
   * - an APB reset during a transfer
     - dropped without ``apb_pready``, unless it ends at one of the three rising edges of ``apb_pclk`` after ``apb_presetn`` falls: it then completes and a write takes effect, apart from a write to ``ARM`` or ``MERGE`` at the third edge, which the reset clears
   * - a transfer that starts in the first cycle after ``apb_presetn`` rises
     - completes, with added wait states until the slave leaves reset

The sample domain takes a write to ``ARM`` or ``MERGE`` at the third rising edge of ``smp_clk`` after the APB edge that ends it, or at the fourth if the first comes too soon for the synchroniser. A later write to ``ARM``, ``MERGE``, a mask or a lane's configuration must not end before the fifth such edge, which leaves a sample period for clock insertion delay. Every APB transfer meets this while ``smp_clk`` runs at 250 MHz or more. If ``smp_clk`` is stopped in between, the outcome is free.

Resets
======

Each reset input is synchronised in its domain. Registers take their reset values at every rising edge from the third after the input falls to the fourth after it rises, so what was registered at the second, such as an event word or ``apb_pready``, still appears in the cycle after it. The cycle that begins at the fourth rising edge after the rise is the first out of reset. The sample reset has a second synchroniser in the APB domain, read as ``STATUS`` bit 0.

.. list-table::
   :header-rows: 1

   * - reset asserted
     - effect
   * - ``smp_rst_n`` alone
     - every tile and the sample-domain logic of the top are reset with their clocks running; no event word leaves; status reads fail; the configuration, the masks, ``ARM`` and ``MERGE`` keep their values; if it falls before the second rising edge of ``apb_pclk`` after ``apb_presetn`` rises, the configuration and masks take their reset values, as for both
   * - ``apb_presetn`` alone
     - ``ARM`` and ``MERGE`` clear, so every lane stops and no event word leaves; the configuration and masks keep their values; if it falls before the second rising edge of ``apb_pclk`` after ``smp_rst_n`` rises, they take their reset values, as for both
   * - both
     - every register takes its reset value

After the sample domain leaves reset, every lane restarts (see below), and an armed lane then runs. No transfer is accepted at a port while the logic behind it is in reset: lane words are dropped, and APB transfers wait.

Arm, disarm and restart
-----------------------

Each ``ARM`` bit is synchronised into the sample domain by two flip-flops beside that lane's root clock gate. A restart holds the tile's reset for 16 cycles with its clock running. It runs in the 16 cycles after the sample domain leaves reset, and in the 16 cycles after each rise of the synchronised arm. A lane runs while its synchronised arm is high and no restart runs, and its tile's clock is stopped while it neither runs nor restarts. The merge ignores a lane's outputs while it does not run, so words that were in the tile when the lane was disarmed never reach the event word, and a re-armed lane hunts afresh.

A lane that runs takes the words presented from the cycle after its restart ends. Because the arm crosses from the APB domain, a lane starts or stops within one sample cycle of a fixed point after the ``ARM`` write; a testbench must not rely on the exact cycle.

Shift mode
==========

In shift mode (``test_mode`` and ``scan_en`` at 1) the top divides ``test_clk`` by four into the phases ``shift_clk0`` to ``shift_clk3``. The divider is cleared while ``test_mode`` is low. After ``test_mode`` rises, phase k rises at the (4n + k + 1)-th rising edge of ``test_clk``, for n = 0, 1 and so on, and falls two ``test_clk`` cycles later. Phase 0 leaves on ``shift_clk0_out``, and phases 1, 2 and 3 follow it by 1.25, 2.5 and 3.75 ns.

.. list-table::
   :header-rows: 1

   * - chains
     - scan ports
     - phase
   * - tiles 0 and 1
     - 15:0
     - 0
   * - tiles 2 and 3
     - 31:16
     - 1
   * - tiles 4 and 5
     - 47:32
     - 2
   * - tiles 6 and 7
     - 63:48
     - 3
   * - the top's own chains
     - 79:64
     - 0

Each chain shifts on the rising edge of its phase. Scan inputs are held to 2.0 ns before and outputs to 2.0 ns after the chain's phase at the port, timed from the rising edge of ``shift_clk0_out`` plus 1.25 ns for each phase step.

Tile ports
==========

``trg_tile`` is hardened once and placed eight times. TERMS is 3. The tile receives its clock, reset and configuration from the top.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - side
     - use
   * - ``clk``
     - 1
     - in
     - east, centre
     - gated root clock, or the tile's shift phase
   * - ``rst_n``
     - 1
     - in
     - east
     - synchronous reset, low
   * - ``smp_data``
     - 768
     - in
     - west
     - sample i on bits 8i+7 to 8i
   * - ``smp_valid``
     - 1
     - in
     - west
     - word valid
   * - ``cfg_nominal``
     - 32
     - in
     - east
     - nominal level k on bits 8k+7 to 8k
   * - ``cfg_gain``
     - 4
     - in
     - east
     - loop gain shift
   * - ``cfg_frame_length``
     - 13
     - in
     - east
     - frame length L
   * - ``cfg_lock_count``, ``cfg_loss_count``
     - 4 each
     - in
     - east
     - lock and loss counts
   * - ``cfg_marker``
     - 64
     - in
     - east
     - marker window
   * - ``cfg_term_pattern``, ``cfg_term_mask``
     - 64 x TERMS each
     - in
     - east
     - term t on bits 64t+63 to 64t
   * - ``cfg_term_offset``
     - 12 x TERMS
     - in
     - east
     - term t on bits 12t+11 to 12t
   * - ``evt_valid``
     - 1
     - out
     - east
     - the word at T6 was valid
   * - ``evt_lock``
     - 1
     - out
     - east
     - the lane was locked at the start of the word
   * - ``evt_hit``
     - TERMS
     - out
     - east
     - term hits
   * - ``evt_index``
     - 7 x TERMS
     - out
     - east
     - term t's index on bits 7t+6 to 7t; 0 without a hit
   * - ``sts_state``
     - 2
     - out
     - east
     - lock state
   * - ``sts_mean``
     - 64
     - out
     - east
     - mean k on bits 16k+15 to 16k
   * - ``sts_threshold``
     - 24
     - out
     - east
     - threshold j on bits 8j+7 to 8j
   * - ``scan_en``
     - 1
     - in
     - east
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - east
     - the tile's chains

A word presented at the tile's ports in cycle c is registered at T0 at the end of cycle c, and its event outputs are registered at T6 at the end of cycle c+6. The hit and index outputs are 0 while ``evt_valid`` is low.
