Interface and behaviour
=======================

The receiver takes eight complex sub-bands on a 32-bit sample bus, despreads up to 64 users and sends one 32-bit report per despread symbol on a 16-bit output port. A host controls it over APB. This document fixes every port, register and record field, and the outcome wherever two requests can meet on one address or resource. The arithmetic of the despreader is given in full, since the testbench checks the symbol reports bit for bit.

Top-level ports
---------------

All ports are on pads, in the order given by the pad order document (Pad order).

========================  =====  =======  ====================================================
Port                      Dir    Clock    Function
========================  =====  =======  ====================================================
``smp_clk``               in     --       forwarded sample clock, 51.2 MHz
``smp_frame``             in     smp_clk  high on the beat that carries sub-bands 0 and 1
``smp_data[31:0]``        in     smp_clk  one beat: two complex samples (see below)
``sym_clk``               out    --       forwarded output clock, ``clk`` divided by two
``sym_valid``             out    sym_clk  high on both beats of a report
``sym_data[15:0]``        out    sym_clk  report bits 31:16, then bits 15:0
``pclk``                  in     --       APB clock, 25 MHz
``presetn``               in     async    APB reset, active low
``psel``, ``penable``     in     pclk     APB
``pwrite``                in     pclk     APB
``paddr[11:2]``           in     pclk     APB word address
``pwdata[31:0]``          in     pclk     APB
``prdata[31:0]``          out    pclk     APB
``pready``, ``pslverr``   out    pclk     APB
``irq``                   out    pclk     interrupt, active high, level
``clk``                   in     --       core clock, 102.4 MHz (25 MHz in shift mode)
``rst_n``                 in     async    core reset, active low
``test_mode``             in     static   selects ``clk`` for every flop and the test resets
``scan_en``               in     static   scan shift enable
========================  =====  =======  ====================================================

In test mode the eight scan chains use ``smp_data[7:0]`` as scan inputs and ``sym_data[7:0]`` as scan outputs.

Sample input
~~~~~~~~~~~~

One beat carries sub-bands ``2p`` and ``2p+1`` of one sample time, where ``p`` is the pair index 0 to 3. Four beats make one sample time of all eight sub-bands, so each sub-band gets 12.8 Msps.

==============  ======================
Bits            Content
==============  ======================
7:0             I of sub-band ``2p``
15:8            Q of sub-band ``2p``
23:16           I of sub-band ``2p+1``
31:24           Q of sub-band ``2p+1``
==============  ======================

The bus is taken on the rising edge of ``smp_clk``. It holds a beat for at least 1.0 ns after a rising edge and carries the next beat from 8.8 ns after it, and it is undefined in between. The receiver uses no falling edge of ``smp_clk``, whose high phase may last from 40% to 60% of the period.

Samples are two's complement. ``smp_frame`` is high on pair 0. The capture logic counts pairs itself and realigns to ``smp_frame``. A frame bit on any other pair, or a missing one on pair 0, increments ``FRAME_SLIPS``, and a frame bit sets the pair count to 0 at that beat. The first beat taken after reset is the one sampled at the fourth rising edge of ``smp_clk`` after ``rst_n`` rises, or at the fifth if ``rst_n`` rises too close to the first edge, and earlier beats are dropped. The pair count starts at 0 with that beat, so beats before the first frame bit are judged against that count. Every fourth of them adds a slip, and so does the first frame bit unless it falls where the count expects pair 0.

Every beat is written, as a ring word, to the sample rings of all eight lanes and to the preamble history. The word address is ``{T[7:0], p[1:0]}``, where ``T`` is the sample time index. ``T`` starts at 0 with the first beat taken and increments on every beat that follows a beat of pair 3. A frame bit on another pair sets the pair to 0 without incrementing ``T``.

Symbol output
~~~~~~~~~~~~~

Each report is sent as two beats on consecutive rising edges of ``sym_clk``, bits 31:16 first, with ``sym_valid`` high on both. ``sym_valid`` is low while no report is being sent, and reports sent back to back keep it high, so beats pair up from the first beat after ``sym_valid`` rises. The port has no back-pressure. Data and ``sym_valid`` change on the rising edge of the forwarded ``sym_clk`` and are to be sampled by the board on the next rising edge.

=======  ==========================================================================
Bits     Symbol report field
=======  ==========================================================================
31:26    slot
25:16    soft I: prompt I sum shifted right by 8 (arithmetic)
15:6     soft Q: prompt Q sum shifted right by 8
5        partial: the symbol began before a handoff, so its sums are incomplete
4        carrier lock: ``|PI| > 2 |PQ|``
3        code lock: ``env(P) > env(E)`` and ``env(P) > env(L)``
2:0      symbol count, bits 2:0, of this symbol
=======  ==========================================================================

``env(x) = |xI| + |xQ|``. ``E`` and ``L`` are the taps half a chip early and half a chip late.

The output stage can send one report every two ``sym_clk`` cycles, 25.6 M reports/s. 64 users at the shortest symbol (64 chips at up to one chip per sample, so at least 64 samples) make at most 12.8 M reports/s, so the port is at most half loaded. Reports wait in the 256-entry symbol queue. The top takes at most one report per core cycle from the partitions, in round-robin order starting with the partition after the one last taken, so reports offered in the same cycle enter the queue one after another. Reports of different slots leave in no specified order, and the reports of one slot leave in order. A report that finds the queue full is dropped and counted in ``QUEUE_DROPS``. Fullness is judged against the read pointer as it stood one core cycle earlier, so a report can be dropped in the cycle in which an entry leaves.

APB
~~~

APB3 with ``pready`` and ``pslverr``. Every access to a register in the core (``clk``) domain crosses by a request and acknowledge handshake and completes after five wait states, or six for a narrow range of phase between ``pclk`` and ``clk``. A write to ``CMD`` or ``DIR_ADDR`` can also wait in the core, for at most two more ``pclk`` cycles, and a write to ``REC_CTRL`` for at most three more, plus the time that its record access waits in the partition for an external cycle of the bank (Block schedule). ``ID`` and ``SCRATCH`` live in the ``pclk`` domain and answer in one wait state.

While the core is in reset (as seen through its synchronizer in the ``pclk`` domain), an access to a core register completes after one wait state with ``pslverr`` and has no effect. An access that is open when the core enters reset completes the same way. The core acts on a request only after it has seen the request line low following its own reset.

A ``presetn`` reset alone clears the APB slave and ``SCRATCH``. An access that is open at that moment gets no response. Its effect in the core (a register write, a command, or the load of ``REC_LO``, ``REC_HI``, ``DIR_LO`` and ``DIR_HI`` by a record or directory read) may or may not take place, and the order is free. Once the core has taken the request, it completes the access and drops the response. A core access in the first two ``pclk`` cycles after ``presetn`` rises waits and then completes normally.

After a core reset the directory is cleared over 64 cycles, and core accesses wait until that is done. Writes to read-only registers are ignored without ``pslverr``, and write-only registers read 0.

Clocks and resets
-----------------

=============  =====================  ================================================
Clock          Period                 Contents
=============  =====================  ================================================
``clk``        9.765625 ns            core, partitions
``smp_clk``    19.53125 ns            input registers, FIFO write side
``sym_clk``    19.53125 ns            symbol queue read side, output stage
``pclk``       40 ns                  APB slave, ``ID``, ``SCRATCH``
=============  =====================  ================================================

``smp_clk`` and ``pclk`` are asynchronous to ``clk``. ``sym_clk`` is ``clk`` divided by two in the clock wrapper. ``rst_n`` resets the ``clk``, ``smp_clk`` and ``sym_clk`` domains, each through its own synchronizer, and ``presetn`` the ``pclk`` domain. Assertion is asynchronous and release is synchronous.

Reset of one domain alone:

* ``rst_n`` alone: the slot map returns to all free, counters and core registers to their reset values, the partitions restart their block count, the FIFO and the symbol queue empty. The APB slave keeps running and answers core accesses with ``pslverr`` until the core is out of reset.
* ``presetn`` alone: as above under APB. Core state is kept.
* The sample FIFO takes no beat while either side is in reset. The write side waits until it sees the read side out of reset through a synchronizer.

In test mode every domain's reset comes straight from the ``rst_n`` pad, so a value shifted through a synchronizer never resets a domain in the middle of a shift.

Slots
-----

There are 64 slots. Slot ``k`` is record ``k % 8`` of global lane ``k / 8``. Global lane ``g`` is lane ``g % 2`` of partition ``g / 2``, so the slot number is ``{partition[1:0], lane, record[2:0]}``.

Each slot is free, staged or live in the slot map. The first-free search takes the lowest-numbered free slot, looked up every cycle from the map as it will be after this cycle's changes, so requests in consecutive cycles get different slots.

==========================  ==============  =========================================
Event                       State change    Source
==========================  ==============  =========================================
arrival claim               free to live    detector report
reserve                     free to staged  APB ``CMD`` reserve
activate                    staged to live  APB ``CMD`` activate
handoff                     staged to live  boundary report with a link to the slot
release                     live to free    boundary report with a null link
free                        any to free     APB ``CMD`` free
==========================  ==============  =========================================

When requests meet:

* Arrival claim and reserve in the same cycle: the arrival gets the first free slot and the reserve the next one. With one free slot left, the arrival gets it and the reserve returns "none".
* An arrival with no free slot is dropped and counted in ``ARRIVAL_DROPS``.
* A handoff whose link names a slot that is not staged frees the old slot, does nothing else and counts in ``LINK_ERRORS``. The linked slot turns live in the cycle that its first handed word is sent to its partition, and it is checked for the staged state in that cycle.
* The allocator acts on a release or handoff report only while the slot has a reload outstanding. The mark is set when a ``CMD`` reload for the live slot is sent to its partition, and cleared when the allocator takes a report for the slot or the slot is freed by ``free``. A report for a slot without the mark frees nothing, sends no handed words and is not counted in ``LINK_ERRORS``. A report that reaches the allocator in the same cycle as ``free`` is taken.
* A slot's bit on ``rec_live`` rises only in the cycle in which its arrival header, activation or first handoff word enters the top's boundary register toward its partition, so the partition sees the live bit and the word in the same cycle.
* On a partition's record port an arrival header goes first, then a handoff word. Activations, host record accesses and boundary requests wait while an arrival header is sent to the partition or a handoff word is due for it, even one that an arrival holds back.
* A release or handoff and a claim or reserve in the same cycle: the search is taken from the map before the release, so a slot freed in this cycle is claimed or reserved at the earliest in the next. The same holds for a slot freed by ``free``.
* ``free`` of a free slot in the cycle in which an arrival claims it: the claim wins and the slot turns live.
* Boundary reports from several partitions in the same cycle are all judged by the allocator in that cycle. Their handoffs wait in a two-entry queue per partition and are sent one at a time, from the lowest-numbered partition first.
* ``free`` of the linked slot in the cycle in which its first handed word is sent: the free wins and the slot ends free. Both handed words are still written into its record, and ``LINK_ERRORS`` does not count. A ``free`` in the next cycle also frees the slot after the first word, and the second word is still written.
* An activation of the linked slot before its first handed word is sent makes the link fail as above.
* A ``CMD`` activate, reload or rewrite and a record access check the slot's state in every cycle until the record port grants them, and fail with ``pslverr`` as soon as the state does not allow them. A slot that changes state while the access waits (for example a free slot claimed by an arrival) therefore fails the access, and nothing is sent.
* A ``CMD`` reload of a slot granted in the cycle in which the allocator takes the report of an earlier reload of the same slot has no effect: the earlier report frees the slot and clears the mark.
* ``free`` on a live slot stops it at its next block: the lane serves a block only if the slot is live at the block's start.

Records
-------

Each lane's context bank is a single-port 64x64 memory that holds eight records of eight 64-bit words. Word ``w`` of record ``r`` is at address ``{r, w}``. The table gives the writers of each word while its slot is live.

=====  ============  ==============================================================
Word   Writer        Content
=====  ============  ==============================================================
0      arrival,      header: [2:0] sub-band, [10:3] start time index, [15:11] code
       lane (header  phase, [18:16] carrier octant, [24:19] code index, [27:25]
       rewrite)      spreading select, [63:28] zero
1      loop filter   [31:0] carrier rate, [63:32] carrier integrator (both signed)
2      loop filter   [24:0] code rate, [31:25] zero, [63:32] code integrator (signed)
3      handoff,      [31:0] carrier phase, [39:32] time index, [40] sums valid,
       lane          [41] partial, [55:48] symbol count, others zero
4      handoff,      [9:0] G1, [19:10] G2, [29:20] chip count, [53:30] code
       lane          fraction, [54] previous chip, others zero
5..7   lane          correlator sums: over ``{w7, w6, w5}``, tap ``k`` has I at bits
                     ``36k + 17 : 36k`` and Q at ``36k + 35 : 36k + 18`` (18 bits each)
=====  ============  ==============================================================

The spreading factor is ``SF = 64 << sel`` chips, with ``sel`` from 0 to 4 (5 to 7 act as 4). The host writes words of free or staged slots only. A record write to a live slot completes with ``pslverr``. The one change a host can make to a live record is the header rewrite, a boundary request. A record read is allowed in every state.

When the host meets the partition's own writers:

* A host write waits in the partition for an external cycle. If an arrival header, activation or handoff word for the same record enters the partition while the write still waits, the write is dropped and the access completes with ``pslverr``, so the bank, like the directory, ends with the new owner's words. A write that reaches the bank first is as one made before the claim or handoff.
* A record read of a live record returns the word as the bank holds it in the external cycle that serves the read, after the writes that the port serves ahead of it. Words read one at a time can therefore come from different blocks.

Block schedule
--------------

Each partition counts core cycles 0 to 511 from its reset, a frame of eight 64-cycle blocks. In block ``b`` (cycles ``64b`` to ``64b + 63``) each lane serves record ``b``. The context bank port is used as follows, with ``c`` the cycle within the block:

=====================  ==================================================================
Cycles                 Owner
=====================  ==================================================================
``c % 4 == 0``,        lane: fetch words 0 to 7 of record ``b + 1`` at ``c`` = 0, 4 ... 28,
``c`` < 32             into the fetch buffer
``c % 4 == 0``,        lane: write-back of the changed words of record ``b - 1`` at
``c`` >= 32            ``c`` = 32, 36 ... 60, in the order 3, 4, 5, 6, 7, then 0
``c % 4 != 0``         external port, by priority: arrival header, handoff word, loop
                       filter, host
=====================  ==================================================================

A record is written back only if it was served in its block and no arrival header, activation or handoff word for it has been in the partition's input register since cycle 0 of that block. Each word of a write-back is written only in a cycle in which the slot's live bit, as held in the partition's input register, is set. Words 5 to 7 are written only as far as ``TAPS`` needs them (5 and 6 at three taps), and word 0 only when a header rewrite was applied. A record that is released or handed over is not written back.

At the start of block ``b`` the lane serves record ``b`` only if all of these hold:

* the slot's live bit, as held in the partition's input register, is set in cycle 0 of the block;
* no arrival header, handoff word or activation for the record was in the partition's input register in any cycle from cycle 0 of block ``b - 1`` to cycle 0 of block ``b``, nor was one still queued at cycle 0 of block ``b - 1``;
* its lag ``(W - t) mod 256`` is at least 64, where ``t`` is the record's time index and ``W`` is the time index of the last ring word that the partition wrote before cycle 0 of the block.

Otherwise it is held: nothing is read from the ring, no state changes and nothing is written back. A held new record is served in a later frame. The lag rule keeps every sample that a block reads written and not yet overwritten: a block reads 64 sample times while 8 arrive, and the ring keeps 256. A user's lag then stays fixed from frame to frame, between 64 and 255 sample times.

The lane keeps, per record, a fresh flag, set by an arrival header or an activation and cleared when the record is first served or when either handoff word for it enters the partition's input register. A fresh record is initialised from its header when served, as below. The loop filter then writes its rate words, so they hold valid values by its next fetch. A fresh record reads none of words 1 to 7, and the fresh flag, pending requests and links are held in the partition rather than in the record, so nothing that a previous user or power-up left in the bank reaches a new user.

Despreading
-----------

The lane processes one sample per cycle. For a served block of record ``r`` with sub-band ``s``, time index ``t`` and ``TAPS`` taps, the lane runs the steps below for ``i`` = 0 to 63 on the sample of sub-band ``s`` at time ``(t + i) mod 256``. All arithmetic is two's complement with the stated widths, and ``>>>`` is an arithmetic shift.

Initial state of a fresh record, from its header: carrier phase ``octant << 29``, time index from the header, G1 = ``10'h3FF``, G2 = ``{code index, 4'b1111}``, chip count 0, code fraction 0, previous chip 0, symbol count 0, sums 0, partial 0. For that first block the lane uses carrier rate 0 and code rate ``CODE_NOMINAL`` = ``24'hF00000``, and both integrators are taken as 0. Otherwise the state comes from words 1 to 4, and the sums from words 5 to 7 if ``sums valid`` is set, else 0. Every write-back sets ``sums valid``, and a handoff clears it.

1. Carrier mix. With ``k`` the carrier phase bits 31:27, ``mI = (I COS[k] + Q SIN[k]) >>> 8`` and ``mQ = (Q COS[k] - I SIN[k]) >>> 8``, both 8 bits. ``COS[k]`` and ``SIN[k]`` are ``round(127 cos(2 pi k / 32))`` and ``round(127 sin(2 pi k / 32))``.
2. Chips. The current chip is ``G1[9] ^ G2[9]``, the next ``G1[8] ^ G2[8]``, the previous one is held in the state, and ``h`` is code fraction bit 23. Tap ``j`` sits ``d = (TAPS - 1) / 2 - j`` half chips early and uses: at ``d = 0`` the current chip; ``d = 1``, ``h ? next : current``; ``d = 2``, the next chip; ``d = -1``, ``h ? current : previous``; ``d = -2``, the previous chip. A chip of 0 counts as +1 and 1 as -1.
3. Correlate. Each tap adds ``+mI`` or ``-mI`` to its 18-bit I sum and ``+mQ`` or ``-mQ`` to its Q sum, by its chip.
4. Carrier NCO. The carrier phase adds the carrier rate, modulo ``2^32``.
5. Code NCO. ``{carry, fraction} = fraction + rate`` over 25 bits. On a carry: previous chip takes the current chip, G1 shifts to ``{G1[8:0], G1[2] ^ G1[9]}``, G2 to ``{G2[8:0], G2[1] ^ G2[2] ^ G2[5] ^ G2[7] ^ G2[8] ^ G2[9]}``, and the chip count increments.
6. Symbol end. When the chip count reaches ``SF``, the lane dumps the sums of this sample included, clears them, sets the chip count to 0, G1 to ``10'h3FF`` and G2 to ``{code index, 4'b1111}``, and increments the symbol count after the report takes its value. The report's partial bit is the state's, which is then cleared.

After the block the time index adds 64. The code rate never exceeds ``2^24``, one chip per sample, so a block holds at most one symbol end. Arrival headers and header rewrites write word 0 with bits 63:28 zero, and host writes are stored as given.

Loop filter
~~~~~~~~~~~

The partition's loop filter takes each dump, and each first serve of a fresh record, in order of arrival (in one cycle: lane 0's dump, lane 0's fresh record, lane 1's dump, lane 1's fresh record), and writes words 1 and 2 of that record through the external port. For a fresh record it writes carrier rate 0, code rate ``CODE_NOMINAL`` and both integrators 0. For a dump, with ``P``, ``E`` and ``L`` the prompt, early and late sums and ``IC``, ``ID`` the integrators that the lane used:

* ``ec = PI >= 0 ? PQ : -PQ`` (19 bits)
* ``IC' = IC + (ec << 2)``, and carrier rate ``IC' + (ec << 6)``, both modulo ``2^32``
* ``ed = env(E) - env(L)`` (20 bits)
* ``ID' = ID + ed``, modulo ``2^32``
* code rate ``CODE_NOMINAL + (ID' >>> 4) + 4 ed``, limited to ``2^23`` to ``2^24``

Its writes reach the bank within one block, well before the record's next fetch seven blocks later. They do not depend on the live bit, so the dump of a freed or released slot's last block still writes words 1 and 2. Because events are taken in order, these writes land before the loop filter's writes for the slot's next user.

Boundary requests, handoff and release
--------------------------------------

A boundary request names a live slot and is held in the partition until the end of the first block of that record that ends after the request enters the partition, when the lane applies it. That is the current block if the request arrives during it. A reload is applied only at the end of a block ``b`` that the lane began with the record's current state: the record's live bit was set in cycle 0 of the block, and no arrival header, handoff word or activation for the record was in the partition's input register from cycle 0 of block ``b - 1`` to cycle 0 of block ``b + 1``, nor still queued at cycle 0 of block ``b - 1``. At the end of any other block the reload stays pending for the record's next block. The handed state of a held block is its state at the start of the block, which for a fresh record is its initial state from the header. A request to a slot whose live bit is clear in cycle 0 of the next block is dropped. A later request of either kind replaces an unapplied one for the same record, and a new header rewrite anywhere in the lane replaces the lane's pending rewrite. An arrival header, activation or handoff word for a record drops the record's pending reload, the lane's pending header rewrite if it names the record, and every word of the record's write-back not yet written, from the cycle in which it is in the partition's input register. A request that enters the partition after it is kept.

* Reload with a link: the old slot's state (words 3 and 4 after the block, or at its start for a held block, with partial set and sums valid clear) is handed to the linked slot, which must be staged. The allocator frees the old slot, makes the linked one live and writes the two words into it. The replacement keeps its own staged words 0 to 2. The replacement is served from its next block position after the words have landed, so the user's samples follow on with no gap and no repeat. Its first report has the partial bit set.
* Reload with a null link: the old slot is released. The release report carries words 3 and 4 as well, and the top ignores them.
* Link lag limit: the replacement's lag at its first block must stay within the ring. When the reload is applied at the end of the old record's block ``b``, the lane takes the lag ``(W - t) mod 256`` at cycle 0 of block ``b + 1``, with ``t`` the handed time index, and adds 8 sample times for each block until the replacement's first block position. That position is 7 blocks later for the same record in another lane, 8 for the next record, 9 for the record after it (both are first served a frame later, because the handed words land after their fetch), and ``d - 1`` for a record ``d`` = 3 to 7 positions on. If the sum exceeds 247, the reload is dropped: no boundary report is sent, the old user stays live and is served and written back as before, and the linked slot stays staged. The host sees the drop in ``SLOT_MAP`` a frame later and can link to another slot. Without this limit, repeated handoffs to the next record add 8 sample times of lag each until the lane reads overwritten samples.
* Header rewrite: the lane writes the new word 0 with the record's write-back, after the state words, even after a held block. A rewrite applied to a record that is still fresh replaces the header that the record is initialised from, its start time index included. For any other record the new sub-band and spreading select take effect from the record's next block, and the new code index from the next symbol end, when G2 is reloaded. A smaller spreading select must not be written while the chip count exceeds the new length. Each lane holds one pending rewrite, and a newer one replaces it.

Arrivals
--------

The detector looks for a 32-chip preamble, ``PREAMBLE = 32'h52E6B438`` with chip ``n`` in bit ``n``, sent at one chip per sample and repeated four times (128 samples). It keeps the last 64 sample times of all sub-bands in the history memory and reads one word per cycle. A pass takes 32 cycles and tests one sub-band pair ``q`` and one phase group ``g`` (phases ``8g`` to ``8g + 7``) over the window of 32 sample times starting at ``tau0 = W - 40``, where ``W`` is ``T`` in the pass's first cycle, the time index of the last beat numbered before that cycle. For phase ``phi`` and each sub-band of the pair::

    C(phi) = sum over n = 0..31 of x(tau0 + n) * chip((n + phi) mod 32)

A chip of 0 counts as +1 and 1 as -1, as in the despreader.

Pass ``m`` starts in core cycle ``32 m`` after the core leaves reset and takes ``q = m % 4`` and ``g = (m / 4) % 4``, so 16 passes (512 cycles, 64 sample times) test every phase of every sub-band. For each sub-band the phase with the largest ``|CI| + |CQ|`` is taken, the lowest phase on a tie. If that value is at least ``THRESHOLD`` and the sub-band is not held off, the detector reports (sub-band, time index ``(tau0 + ((32 - phi) mod 32)) mod 256``, code phase ``phi``, carrier octant of ``C``). A reported sub-band is held off at every judgement before which ``T`` has advanced fewer than ``HOLDOFF`` times (160 if ``HOLDOFF`` is smaller) since the report, counting the advances in the cycles after the reporting judgement and before the current one. Every window that overlaps one preamble starts within 160 sample times of the first such window, so one preamble claims one slot whatever the host writes. Pass ``m`` is judged in cycle 13 of pass ``m + 1``, and its reports claim their slots in cycles 14 (lower sub-band) and 15 (higher sub-band). The detector reports from the first pass after reset whose window starts at ``T`` 0 or later (``W`` at least 40), or from the pass after it if ``T`` reached 40 only in that pass's first cycle.

The carrier octant ``o`` of ``(I, Q)``: with ``I > 0, Q >= 0``: ``Q < I ? 0 : 1``; with ``I <= 0, Q > 0``: ``-I < Q ? 2 : 3``; with ``I < 0, Q <= 0``: ``-Q < -I ? 4 : 5``; with ``I >= 0, Q < 0``: ``I < -Q ? 6 : 7``; and 0 for ``I = Q = 0``.

The detector reads ``CTRL[0]``, ``THRESHOLD`` and ``HOLDOFF`` in the cycle in which it judges a pass, so a write takes effect from the first judgement after it, which can be that of the pass in progress. Both sub-bands of a pass are judged in the same cycle, so the second report of a pass is sent even if ``CTRL[0]`` is cleared just after the first. A new ``HOLDOFF`` applies to holds that start after the write, and a running hold keeps its count.

A window that lies inside the preamble is tested for every phase within 64 sample times, so a preamble is reported at most 108 sample times (8.4 us) after its first sample reaches the pins. A window that only overlaps the preamble may also give a report. The header written into the claimed slot is the report with the code index set to the slot number and the spreading select from ``CTRL`` as it stands in the cycle of the claim.

An arrival's header reaches its bank within six core cycles of the report: claim and the top's boundary register in cycle 1, the partition's input register in cycle 2, and the bank write at the next external cycle, 3 or 4. A second report in the next cycle for the same bank lands at 4 or 5, since arrivals outrank every other external writer.

APB registers
-------------

Addresses are byte offsets. Reserved bits read 0. "Core" registers answer through the handshake and fail with ``pslverr`` while the core is in reset. The reset values are those after ``presetn`` for the ``pclk`` registers and after ``rst_n`` for the core registers.

=======  ==================  ====  ======  ==========  =========================================================
Offset   Name                Side  Access  Reset       Fields
=======  ==================  ====  ======  ==========  =========================================================
0x000    ``ID``              pclk  RO      0x44415231  [31:0] identification
0x004    ``SCRATCH``         pclk  RW      0           [31:0] any value
0x008    ``CTRL``            core  RW      0           [0] detector enable, [3:1] spreading select for arrivals,
                                                       [8] arrival interrupt enable, [9] drop interrupt enable
0x00C    ``STATUS``          core  RO      0x40        [6:0] free slots, [14:8] live slots
0x010    ``THRESHOLD``       core  RW      0x3FFF      [13:0] detection threshold
0x014    ``HOLDOFF``         core  RW      0x100       [9:0] sample times; a hold below 160 acts as 160
0x018    ``CMD``             core  WO      --          [2:0] command, [13:8] slot, [22:16] link, see below
0x01C    ``RESULT``          core  RO      0           [6] valid, [5:0] slot: result of the last reserve; the
                                                       slot field has no meaning while valid is clear
0x020    ``REC_ADDR``        core  RW      0           [5:0] slot, [10:8] word
0x024    ``REC_LO``          core  RW      0           [31:0] data bits 31:0 of a record access, loaded by a
                                                       record read
0x028    ``REC_HI``          core  RW      0           [31:0] data bits 63:32 of a record access, loaded by a
                                                       record read
0x02C    ``REC_CTRL``        core  WO      --          [0] 1: write ``REC_HI:REC_LO`` to the record word, 0: read
                                                       it into ``REC_HI:REC_LO``; completes once the word is
                                                       written or read
0x030    ``DIR_ADDR``        core  RW      0           [5:0] slot; a write loads ``DIR_LO`` and ``DIR_HI``
0x034    ``DIR_LO``          core  RO      undefined   [31:0] directory entry bits 31:0
0x038    ``DIR_HI``          core  RO      undefined   [31:0] directory entry bits 63:32
0x040    ``ARRIVALS``        core  RO      0           [15:0] arrivals claimed, wraps
0x044    ``ARRIVAL_DROPS``   core  RO      0           [15:0] arrivals dropped, saturates
0x048    ``QUEUE_DROPS``     core  RO      0           [15:0] reports dropped, saturates
0x04C    ``FRAME_SLIPS``     core  RO      0           [15:0] frame slips, saturates
0x050    ``LINK_ERRORS``     core  RO      0           [15:0] handoffs to a slot that is not staged, saturates
0x054    ``IRQ_STATUS``      core  RW1C    0           [0] arrival, [1] drop (arrival or queue)
0x060    ``SLOT_MAP0..3``    core  RO      0           16 slots each, slot ``16n + k`` of ``SLOT_MAPn`` in bits
                                                       ``2k+1:2k`` (0 free, 1 staged, 2 live)
=======  ==================  ====  ======  ==========  =========================================================

``irq`` is ``(IRQ_STATUS & CTRL[9:8]) != 0``, registered in the core and brought into the ``pclk`` domain by a synchronizer. An access to an unlisted address completes with ``pslverr``.

A read returns the register as it stands in the core cycle in which the core takes the request, before any change in that cycle. The counters can be cleared only by a core reset. An ``IRQ_STATUS`` bit is set by its event (bit 0 by an arrival claim, bit 1 by an arrival or queue drop) and cleared by writing 1 to it. When the clear and a new event meet in one cycle, the bit stays set.

``CMD`` commands:

====  ==============  =====================================================================
Code  Command         Effect
====  ==============  =====================================================================
0     reserve         a free slot becomes staged; ``RESULT`` holds it, or valid clear if none
1     activate        staged slot becomes live and fresh, initialised from its header;
                      ``pslverr`` if the slot is not staged
2     free            slot becomes free, whatever its state; completes at once
3     reload          boundary request: reload through link ``[22:16]`` (bit 22 valid, [21:16]
                      slot); a clear bit 22 is the null link; ``pslverr`` if the slot is not live
4     rewrite         boundary request: header rewrite with ``REC_LO[27:0]``; ``pslverr`` if the
                      slot is not live
====  ==============  =====================================================================

A record write to word 0 also writes the directory entry when its partition answers that the word was written, and a header rewrite does not. A dropped write leaves the entry as it was. If an arrival claims the slot between the grant of a word-0 write and its answer, the entry keeps the arrival's header, as the bank does. ``CMD`` codes 5 to 7 complete with ``pslverr``. ``STATUS`` follows the slot map two cycles late, and ``SLOT_MAP0..3`` read the map itself.

The directory entry holds the last header written to the slot (bits 27:0), by an arrival or the host, and bits 61:28 are zero. ``DIR_LO`` and bits 29:0 of ``DIR_HI`` hold the entry as loaded by the last ``DIR_ADDR`` write, and they are undefined until the first one after a core reset. Bits 63:62 are not stored. ``DIR_HI`` reads them from the map when ``DIR_HI`` itself is read, so they can show a later state than the rest of the entry. The directory has a single port, and its writes go first. A directory read waits one cycle for each pending write, an arrival's or the host's, and returns the entry as it stands when the read is served, so a read served in the cycle of a claim returns the entry from before the claim.

Partition ports
---------------

All partition ports are on ``clk``. The partition's data inputs and outputs are registered at its boundary, and ``lane_en``, ``rec_live``, ``bc_valid``, ``rec_wr_valid``, ``rec_rd_valid``, ``rec_req_valid``, ``pq_ready`` and ``rst_n`` also end at the enables of its clock gates. The partition does not know its own position: record slots on its ports are local, ``{lane, record[2:0]}``, and the top adds the partition number.

=========================  ====  ===================================================================
Port                       Dir   Function
=========================  ====  ===================================================================
``clk``, ``rst_n``         in    clock and synchronized reset
``bc_valid``               in    ring word write
``bc_addr[9:0]``           in    ``{T[7:0], pair}``
``bc_data[31:0]``          in    ring word
``lane_en[1:0]``           in    lane clock enables, one cycle ahead of need
``rec_live[15:0]``         in    live bit of each local slot
``rec_wr_valid``           in    record write or activation
``rec_wr_kind[1:0]``       in    0 arrival header, 1 handoff word, 2 host write, 3 activation
``rec_wr_slot[3:0]``       in    local slot
``rec_wr_word[2:0]``       in    word
``rec_wr_data[63:0]``      in    data
``rec_rd_valid``           in    host read of ``rec_wr_slot``, ``rec_wr_word``
``rec_req_valid``          in    boundary request
``rec_req_kind``           in    0 reload (link in ``rec_req_link``), 1 header rewrite (``rec_wr_data``)
``rec_req_link[6:0]``      in    [6] valid, [5:0] global slot
``rec_host_done``          out   host write or read done, one cycle
``rec_host_err``           out   with ``rec_host_done``: host write dropped, not written
``rec_rd_data[63:0]``      out   host read data, with ``rec_host_done``
``rec_rep_valid``          out   boundary report, one a cycle, lane 0 first
``rec_rep_slot[3:0]``      out   local slot released or handed over
``rec_rep_link[6:0]``      out   link as requested; [6] clear for a release
``rec_rep_state[127:0]``   out   words 4 and 3 handed over
``pq_valid``               out   symbol report
``pq_data[31:0]``          out   report, slot bits 31:30 zero
``pq_ready``               in    report taken
``test_mode``              in    test mode
``scan_en``                in    scan shift enable
``scan_in[1:0]``           in    scan inputs
``scan_out[1:0]``          out   scan outputs, tied low until the chains are stitched
=========================  ====  ===================================================================

The top sends a host write or read only when the previous one is done. ``pq_ready`` comes from a register of the top, and a report is taken in a cycle in which ``pq_valid`` and ``pq_ready`` are both high. The partition shows its next report, or ``pq_valid`` low, from the second cycle after. The top therefore leaves a partition out of its round robin for the two cycles after it gave it ``pq_ready``, since a grant on the ``pq_valid`` of the cycle after a take would acknowledge a report that appears a cycle later. Boundary reports leave in cycle 2 (lane 0) and cycle 3 (lane 1) of the next block. Symbol reports of both lanes from the same cycle leave lane 0 first. At most one of ``rec_wr_valid``, ``rec_rd_valid`` and ``rec_req_valid`` is high in a cycle. Arrival headers, handoff words and activations have no back-pressure: the external port has three cycles in four and at most two arrivals come per 32 cycles.

Model checking
--------------

The slot and record protocol is model-checked in Murphi (``make model``, outside CI) by two models, each at the smallest size at which requests collide. The message model holds three slots over two lanes with the top's claim register and the partition's input register as channels. The sequencer model follows one lane cycle by cycle with the bank schedule scaled down (blocks of eight cycles with one fetch, one write-back and six external cycles, which keeps three external cycles in four and each record's write-back ahead of its next fetch). They check ownership (one user per slot, no arrival into a staged slot), data (a served block uses its user's latest header and state), order (handed words land before the replacement is served, loop writes before the next fetch) and queue bounds.

As first written, this specification let a user's record be lost or corrupted in six orderings, and the models fail on each with its rule switched off:

* A reload of a record that has never been served handed over stale bank words. A reload is now applied only at the end of a block that began with the record's current state, and the handed state of a held block is its state at the start of the block.
* A slot turned live in the partition before its activation arrived. The top raises ``rec_live`` in the cycle that the slot's arrival header, activation or first handoff word enters its boundary register.
* A handed-over record that was still fresh was initialised from its header. A handoff word clears the fresh flag.
* A reload or rewrite still pending when the host freed a slot was applied to the slot's next user. An arrival header, activation or handoff word for a record drops that record's pending reload, the lane's pending rewrite if it is for that record, and the record's pending write-back.
* A boundary report that crossed a ``free`` freed the slot's next user. The allocator acts on a report only for a live slot with a reload outstanding, marked by ``CMD`` reload and cleared by the report, ``free`` or a release.
* A record freed in the last cycle of its block was written back into the slot after it was reserved again. The lane writes a record back only while its live bit is set.

The models bound each run to three ``CMD`` writes and two arrivals, model one partition, and leave out host reads, the directory, words 5 to 7 and the counters. They prove no liveness, because rumur's liveness search ran far past five minutes. They also differ from the RTL in three choices, which therefore rest on the unit testbenches and the top-level testbench alone: the models take a reload and a rewrite as independent, where the RTL lets either replace the other; they let a rewrite wait for a served block, where the RTL applies it after a held block too; and they let a reload of a fresh record wait for its first served block, where the RTL defers a reload until the end of a block that began with the record's current state.
