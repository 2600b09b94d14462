Top port skew in shift mode
===========================

The top's sign-off missed the clock skew at its port registers in shift mode at the slow corner by 2.4 ps. We tried four changes to the clock structure and the shift-mode repair on copies of the top's layout, judged each with the sign-off command's ``clocks`` and ``slack`` checks and with ``make flat-timing``, and kept none of them. A fifth, an ECO on the routed design, closed the skew without moving anything else, and is now a stage of the top's flow (``8_eco``).

Cause
-----

In shift mode the clock muxes of ``smp_clk``, ``pclk`` and ``sym_clk`` take ``clk`` from a spur beside the root buffer, ahead of the ``clk`` tree. The ``pclk`` tree is shallow, so the APB registers are clocked about 1.2 ns before the other port registers::

    fail port_skew/shift/slow_1p08V_125C/clk: 1.2024 ns (at most 1.2), u_ctrl.u_apb.prdata[24]$_DFFE_PP0P_/CLK at 2.644, mean 3.846; 3 of 150 port registers over

The ``pclk`` registers arrive at 2.644 to 2.66 ns, and every other register of the top at 3.31 to 4.05 ns.

Delaying the ``pclk`` mux's test input closes the skew, but every such change to the tree moves the shift-mode hold repair, and that repair breaks functional paths. The kit's Liberty gives the setup and hold checks of a scan flop's D pin no condition on SCE, so sign-off times the D pins in shift mode too. The shift-mode stage repairs hold on them with a 0.4 ns margin (about 8,300 ends, 6,000 hold cells), and where the repair pads a driver, the cell also delays the functional loads of that net. The stage cannot see functional setup. Which functional path it hits changes with every change to the tree.

Attempts
--------

* A: two delay cells (``sg13g2_dlygate4sd3_1``, about 1.2 ns) on the ``pclk`` mux's test input after the tree. Port skew passed. Sign-off setup failed by 0.747 ns on 9 ends, worst ``u_symq.pq_ready[1]`` to ``u_symq.report[12]``, through a shift hold cell on the driver.
* B: A, with shift mode joined to functional mode as a second timing mode for the shift hold repair. The flow's final report gave -0.612 ns (``smp_data[5]`` to the capture store) and -0.590 ns (``rec_wr_data[64]``), with 6,975 hold cells. It was not taken to sign-off.
* C: A, with the shift repair at the functional margin of 0.1 ns and 0.3 ns more only at the ports, as tighter port delays. Shift hold ends fell from 8,334 to 130 and hold cells from 6,245 to 1,459, but flat timing failed functional setup by 0.634 ns (``second_word`` to ``rec_wr_data[66]``).
* D: one delay cell (``sg13g2_dlygate4sd1_1``, about 0.3 ns). Port skew passed. Sign-off setup failed by 0.243 ns (``u_symq.pq_ready[3]`` to ``u_symq.report[22]``) and shift hold by 0.145 ns (``paddr[2]``), and flat timing by 0.147 ns and 0.307 ns.

Try C also overflowed one gcell by one track at the control region's west edge, where every wire from the control block to the two western partitions leaves the region, and routed only with the horizontal layers' reserve taken off. Try B's second mode did not keep the hold repair off functional paths either.

Fix
---

The ECO stage reads the routed design, puts one ``sg13g2_buf_1`` on the ``pclk`` mux's test input and one ``sg13g2_dlygate4sd1_1`` after each of the 45 APB input pads, and routes the touched nets again in the router's incremental mode. The buffer moves the APB registers about 0.12 ns later in shift mode. The delay cells give the APB inputs that time back, since shift mode times them against ``clk`` and flat timing read their hold at +0.004 ns before the change and -0.102 ns with the buffer alone. Functional mode gives these inputs 22 ns. Because the stage follows the shift repair, no hold cell moves.

From ``signoff run signoff/dar_top.toml --only clocks,slack,electrical`` and ``make flat-timing`` on the layout with the ECO::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    fail pending/port_skew/shift/slow_1p08V_125C/clk: nothing fails under the pending row ... remove the row
    figures: period_ns=9.7656 setup_slack_ns=0.60404 hold_slack_ns=0.12445
    shift  slow    2.079      0.000      0.034     0.000     322    322      0       0     3        PASS

Setup and hold slack are those of the recorded sign-off run, and flat timing's shift-mode hold rose from +0.004 to +0.034 ns. The pending row was removed.

Shift repair
------------

The tries also show what a cleaner layout would need: a shift-mode hold repair that never pads a driver shared with functional loads. It would insert its delay cells before each failing scan input alone (``insert_buffer -load_pins``), and leave the D-pin ends that fail only in shift mode to a written exception with an assertion that ``scan_en`` selects the scan input in shift mode. Try C's margins show that such a repair would handle about 130 ends instead of 8,300. It would also remove most of the 6,000 shift hold cells, which draw about 1 mW in idle.

The figures of the tries come from ``signoff run signoff/dar_top.toml --only clocks,slack`` on each copy, the flow's own corner reports and ``make flat-timing``.
