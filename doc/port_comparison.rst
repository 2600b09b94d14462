Port comparison
===============

Both kits build from the one RTL tree in ``rtl/``. Only the wrappers in ``rtl/kit/ihp`` and ``rtl/kit/sky130`` differ, and they have the same module names and ports. The sky130 synthesis is the reference. ``make compare`` synthesizes both kits and runs ``scripts/port_compare.py`` on each level. It traces every register's and clock gate's clock pin back to a clock port, through clock gates, the clock muxes (with ``test_mode`` low) and the divider, counts the registers of each domain before scan, and checks that every logical memory maps to its kit's macros. The partition counts once for each of its four copies in the top's figures.

The figures below are from the whole sign-off run of release 1.0 (Release 1.0, in ``runs/``).

Registers per clock domain
--------------------------

=============  ===========  ===========  ===========  ===========
Domain         IHP, top     sky130, top  IHP, part    sky130, part
=============  ===========  ===========  ===========  ===========
``clk``        25,695       25,695       5,424        5,424
``smp_clk``    317          317          0            0
``pclk``       117          117          0            0
``sym_clk``    72           72           0            0
Total          26,201       26,201       5,424        5,424
Clock gates    3,487        2,007        865          495
=============  ===========  ===========  ===========  ===========

The register counts are equal in every domain. The clock gates are not, and need not be. Synthesis gives each enable of a register group its own gate and splits it by load, so that an IHP gate drives 5 or 6 registers and a sky130 gate 10 or 11 (counted on the synthesized partition). The IHP library's fanout limit is 8. The wrappers' own gates (lane gates, unit gates) are the same in both kits.

Memories
--------

=========================  =====  ==========================================  ============================================
Logical memory             Count  IHP                                         sky130
=========================  =====  ==========================================  ============================================
sample ring 1024x32 2P     8      1 x ``RM_IHPSG13_2P_1024x32_c2_bm_bist``    4 x ``sky130_sram_1kbyte_1rw1r_8x1024_8``
context bank 64x64 1P      8      1 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``      2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
preamble history 256x32    1      1 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``     1 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
user directory 64x64 1P    1      1 x ``RM_IHPSG13_1P_64x64_c2_bm_bist``      2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
symbol queue 256x32 2P     1      1 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``     1 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
Macros                            19                                          52
=========================  =====  ==========================================  ============================================

How the wrappers differ
-----------------------

* The sky130 ring is four 1024x8 macros side by side. Two 512x32 macros stacked in depth would need last cycle's address bit, held in a flop, to select the read data, and that flop would exist in one kit only.
* The sky130 bank and directory are each two 32x256 macros side by side for the 64-bit word, with only 64 of their 256 words used. The kit has no 64-bit macro.
* The two-port memories use the sky130 macro's write port 0 and read port 1, each with its own clock pin, so the symbol queue is written on ``clk`` and read on ``sym_clk`` in both kits.
* The IHP macros have their ``A_DLY`` and ``B_DLY`` pins tied to 1, as the datasheet asks, and their BIST inputs tied off. The sky130 macros have their write masks tied to all ones.
* The clock gate is ``sg13g2_slgcp_1`` on IHP and ``sky130_fd_sc_hd__sdlclkp_1`` on sky130, both latch-based with a test enable. The clock muxes are plain two-input muxes in both kits, and the divider is one resettable flop and an inverter.
* The IHP build places the kit's I/O cells (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA`` and the supply pads). The sky130 reference places no pad ring, so its pad wrappers are a buffer each and its supply pads are empty. Neither holds a register.
