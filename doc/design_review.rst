Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements and the plan. Each finding below was shown by a failing case, and the plan was changed as stated. The last column names the test or run that covers the fix.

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
     - Built as a hold rule rather than by advancing the handed state. A record is served only when its lag is at least 64 sample times, and a replacement continues from the handed time index with no gap. A user's lag then never grows past the larger of its starting lag and 127 sample times, and no sample is skipped or repeated.
     - testbench run ``link`` (repeated handoffs to the worst record position, checking the lag window and the report stream)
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
