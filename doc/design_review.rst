Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements and the plan. Each finding below was shown by a failing case, and the plan was changed as stated. The last column names the test or run that covers the fix.

R11 to R16 come from a second reading of the plan and the requirements, and R17 from the first idle power measurement. R18 is the detector's rework for idle power, and R19 to R21 come from its review, which ran the old and the new detector in lockstep on full-scale, zero and random samples and planted nine faults in the new one. R22 to R26 come from a review of the fourth round on idle power, which planned a clock trunk for the top. R22 and R25 were shown by the round's measurements. R23, R24 and R26 are hazards that no run showed failing, and their rows name the runs that show them closed. Each was turned into a directed test and run on the design as built. Those that held only for the plan say so, and their tests stay in.

The ``preamble_once`` run also showed a fault of the RTL rather than the plan. The top granted a partition again in the cycle after a take, on a ``pq_valid`` that still showed the report just taken, and acknowledged the next report one cycle before it appeared, so that report was lost without a count. The top now waits two cycles, as the interface document states, and testbench run ``report_collection`` covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Arrival writes missed the six-cycle limit. External bank slots came every other cycle and a header took two words, so a report whose cycle 4 fell on a lane slot landed its second word at cycle 7. Two quick arrivals into one lane, or a pending handoff, pushed it to cycles 9 to 11.
     - high
     - One 64-bit header word. The next free slot is searched every cycle, so the claim register is the boundary register. Lane traffic only on ``c % 4 == 0``. Arrivals outrank handoff, loop and host writes. Worst case is cycle 4, and cycle 5 for a second report one cycle later.
     - RTL assertions at both levels on every arrival (claim in the next cycle, bank write within two cycles of the partition input register); testbench run ``arrivals`` with back-to-back arrivals into one lane at several block phases and a handoff pending in the same bank
   * - R2
     - The lane's eight-word write-back overwrote loop-filter updates and host rewrites, so a rate update landing between a word's fetch and its write-back was undone and the loops never moved the NCOs.
     - high
     - One writer per record word. The lane writes back only the words it changes, the loop filter alone writes the rate words, and host changes to a live record are boundary requests.
     - sequencer model in Murphi; testbench run ``workload`` (every report of 64 users checked against the model, which applies every loop update) and run ``link`` (header rewrite at 64 live users)
   * - R3
     - A staged replacement had no slot state. Left free, an arrival claimed it while the host was writing it. Marked live, the lane served and wrote back a half-written record.
     - high
     - Slot states free, staged and live. APB reserve through the same one-cycle search. The lane fetches a staged record but neither serves nor writes it back.
     - message model in Murphi (an arrival during staging); testbench run ``link`` (an arrival while a replacement is staged)
   * - R4
     - Each handoff added lag that nothing recovered. A replacement served one frame later added 64 sample times, so a late arrival and two handoffs overran the 256-sample ring.
     - medium
     - Built as a hold rule rather than by advancing the handed state. A record is served only when its lag is at least 64 sample times, and a replacement continues from the handed time index with no gap, so no sample is skipped or repeated. A handoff to one of the two records after the old one still adds 8 or 16 sample times, which R12 bounds.
     - testbench run ``link`` (repeated handoffs, checking the lag window and the report stream); partition case ``handoff``
   * - R5
     - With ``rst_n`` low and ``presetn`` high an APB access to core state never got ``pready``, and a request open across a core reset ran on the freshly reset state.
     - medium
     - The core's reset state is synchronized into ``pclk``. Core accesses complete with ``pslverr`` while the core is in reset, an open request ends the same way, and the core acts only on a request it has seen low after reset.
     - testbench runs ``reset_core`` and ``reset_apb``, each reset alone in mid-traffic with an access in the first cycle after it ends
   * - R6
     - The reset synchronizers are scan flops, so a 0 shifted through one reset a whole domain in the middle of a shift and cleared the chains.
     - medium
     - In test mode every domain's reset comes straight from the ``rst_n`` pad.
     - scan shift simulation through all eight chains on the netlist
   * - R7
     - The banks did not fit above the rings: 385.37 + 784.48 um of macros in a 1189 um partition leaves 19 um for two halos, and a bank covered about 35 of the ring's pins.
     - high
     - Each bank stands upright beside its ring on the south edge, with a 40 um channel.
     - partition floorplan and placement; floorplan check script (keep-outs, pin sides, orientation)
   * - R8
     - "Nothing else may sit on the SRAM paths" could not close hold: the ring's address hold is about 0.85 ns at the slow corner against a flop's 0.44 ns clock-to-output, on about 260 pins per partition.
     - medium
     - SRAM clock pins are taken about 0.6 ns ahead of their pin flops. Inputs may carry hold buffers, and the read-data path never does.
     - hold at the fast and slow corners in the partition's sign-off run
   * - R9
     - Metal5 straps cannot meet an upright bank's supply pins, which then run horizontally like Metal5, so up to 200 bank supply pins stayed unconnected.
     - medium
     - TopMetal1 straps with stacked vias cross the banks. Metal5 straps still cross the rings.
     - supply check in the CI placement run; the partition's sign-off grid check
   * - R10
     - 64 users at a short spreading factor overran the 25.6 M reports/s east port, which has no back-pressure. At 32 samples per symbol the port is full.
     - medium
     - At least 64 chips per symbol and at most one chip per sample, so the port is at most half loaded. A full queue drops and counts.
     - testbench run ``workload`` at 64 users and 64 chips per symbol, with no dropped report
   * - R11
     - A new user in a reused slot could inherit the old user's reload flag, link and rate words, and after power-up the random contents of the bank, while a simulation with zeroed memories passes.
     - high
     - None needed as built. Pending reloads, links and the fresh flag are held in the partition and dropped by the new user's header, and a fresh record reads none of words 1 to 7, so its first block runs at carrier rate 0 and the nominal code rate.
     - partition case ``reuse`` (every bank word random, a release then a claim, and a reload still pending at the free); testbench run ``slot_reuse``, also from a random start of every memory and flop
   * - R12
     - A handoff advanced the handed state to the replacement's block and skipped up to 64 samples without a flag. As built the handed state skips nothing, but a replacement at the next record is first served nine blocks after the old one, so a chain of such handoffs added 8 sample times of lag each until the lane read overwritten samples.
     - high
     - Link lag limit: a reload whose replacement would start at a lag above 247 sample times is dropped, and the user stays in its slot.
     - partition cases ``handoff`` (seven link positions, every read checked against the sample written at that time) and ``handoff_lag`` (54 handoffs on both sides of the limit)
   * - R13
     - One preamble could claim two or more slots. A user half a chip between two tested phases, or a phase tested again within the 128-sample preamble, gave a second report once ``HOLDOFF`` was 64 or less.
     - medium
     - The hold after a report is at least 160 sample times whatever ``HOLDOFF`` holds, which covers every window that overlaps one preamble.
     - testbench run ``preamble_once`` (users on a phase and half a chip late, ``HOLDOFF`` 256, 128, 64 and 16)
   * - R14
     - An arrival written while the lane fetched the record could be served with the previous user's header.
     - high
     - None needed as built. A header in the partition's input register at any cycle from cycle 0 of block ``b - 1`` holds the record at block ``b``, so the fetch that may have missed it is never used.
     - partition case ``arrival`` (the arrival at each of the 512 cycles of a frame, for three records, with an old header in place)
   * - R15
     - A staged slot whose handoff was abandoned, or whose reserve reply was lost to ``presetn``, could never be freed, and each such case took a slot until ``rst_n``.
     - medium
     - None needed as built. ``CMD`` free returns any slot to free, ``SLOT_MAP`` shows staged slots, and a handoff to a slot that is no longer staged frees the old slot and counts in ``LINK_ERRORS``.
     - testbench run ``staged_free`` (a freed replacement, ``presetn`` around a reserve, free before and after the handed words, then 64 arrivals)
   * - R16
     - A sky130 ring of two 512-word macros needs a bank select delayed by one cycle, which is a flop in the wrapper or an unequal flop count between the kits.
     - low
     - Not applicable as built. The sky130 ring is four 1024x8 macros side by side, one byte lane each, so there is no read mux and no select flop.
     - port comparison (equal flops per clock domain, every memory mapped)
   * - R17
     - Idle standard-cell power was 59.1% of the 64-user workload's (66.6 against 112.7 mW). Only the lane datapaths stopped: the sequencers fetched all eight records every block, and the top had no clock gates, so all of its flops and both levels' clock trees switched every cycle.
     - high
     - A clock gate through the kit's wrapper for every unit that can wait, open whenever one of its registers could change, in reset and in test mode. The sequencer fetches only live records, and data registers load only with their valid bits. The limit is still missed at 26.6%, which is listed as pending.
     - own idle power check on the routed layouts; every testbench run with the same port trace as before the change; partition equivalence and scan shift
   * - R18
     - The detector's 448 correlation sums were clocked every cycle. In the estimate on the synthesized netlists they drew 3.2 mW of idle's 11.1 mW, almost all of it in their clock pins.
     - high
     - The correlator takes the samples in pairs and keeps the window's total and, for each phase, the sum of the samples under a chip of 1. The correlation is the total less twice that sum, formed as the snapshot is read. A phase's sums are clocked only for a pair that holds a chip of 1 and at a pass's first pair, so the detector's flops load about 38% as often. Reports are unchanged in content and cycle.
     - review's lockstep run against the previous detector (no difference in reports, snapshots or magnitudes); testbench runs ``arrivals`` and ``preamble_once``; ``make unit-detect``; own idle power check
   * - R19
     - The window total (13 bits) and the phase sums (12 bits) reach their ranges only on full-scale windows, which no test drove. A total one bit narrower passed every testbench run.
     - medium
     - The detector's unit testbench adds windows of DC at -128 and at +127 with every pass reported. The narrower total then fails on 20 reports and a phase sum one bit narrower on 4.
     - ``make unit-detect`` (full-scale phase)
   * - R20
     - The widths hold only while ``PREAMBLE`` has at most 16 ones. With 17, a window of -128 overflows the phase sum.
     - low
     - None needed. ``PREAMBLE`` is fixed by the specification and has 15 ones.
     - ``make unit-detect`` (full-scale phase), which fails on an overflowing phase sum
   * - R21
     - A pass's first pair left out of every sum passed both top-level runs of the detector and was caught only by its unit testbench, which no make target ran.
     - low
     - The unit testbench runs in CI and in the own checks.
     - ``make unit-detect``
   * - R22
     - The trunk's saving was estimated from the tree's levels above the leaf buffers (2.7 mW) and booked as shared by both runs. Most of those levels belong to single groups below their gates, which a trunk does not replace.
     - medium
     - The trunk was judged on routed copies by the tree report and the power check, before and after. The cells above the groups fell from 1.78 to 1.30 to 1.46 mW, but the taps' balancing cells took more, and the flow keeps the tree builder's tree.
     - tree report and power check of the release layout and of three trunk copies (Idle power, fourth round)
   * - R23
     - With the gated trees starting at the taps, a gate whose enable is fed from a gated flop, or the APB request synchronizer on a gated branch, would leave ``pready`` low on a host access in idle.
     - high
     - Synchronizers and every flop that feeds a gate's enable stay on the tap's free branch. No gate was added to the RTL.
     - the power check's idle run on each routed netlist, trunk copies included, whose testbench writes ``CTRL`` and reads ``THRESHOLD``, ``ARRIVALS`` and ``STATUS`` with no user live and must end with ``BENCH PASS``
   * - R24
     - Equal taps would leave the top's flops 0.5 to 1.3 ns ahead of the partitions' flops, failing hold on ``rec_`` and ``lane_en`` at the fast corner and taking the output budget on ``pq_`` at the slow corner.
     - high
     - Every partition pin counts with its view's insertion delay in the taps' one depth target. On the trunk copy the pins led the top's flops by 1.20 to 1.73 ns, against 1.28 to 1.79 ns with the tree builder.
     - corner reports of the trunk copy (setup +0.923 ns slow, hold +0.108 ns fast); for the kept tree, flat timing and the sign-off's slack in both modes at both corners
   * - R25
     - The planned changes did not add up to the bar. The tree, the detector and the broadcast spend nearly as much in the workload as in idle, so their savings count only 82% toward it.
     - medium
     - One table keeps each change's estimate in both runs, how it was made and what was measured. The release is planned as a miss.
     - the estimates table (Idle power, fourth round)
   * - R26
     - The trunk's east-west segments on Metal5 could overflow the control region's west edge, where the horizontal layers keep no global-route reserve.
     - low
     - The arms take a double-width rule on Metal5 and TopMetal1 through a router hook.
     - global route of the trunk copy: about 1.9 mm of each arm on Metal5 and no gcell over capacity
