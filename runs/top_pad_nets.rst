Top with the pad nets' load in repair
=====================================

We rebuilt both levels on the RTL of commit 473960a (link lag limit, detector hold floor, report collection) and ran the project's flat timing on the routed top and the partition's final netlist and SPEF. It failed in two places that the top flow's own final report passed:

=========================  =======================================  =========  ===========
Session                    Worst path                               Flow       Flat timing
=========================  =======================================  =========  ===========
func, slow, setup          ``prdata[19]`` register to its pad       +0.104     -0.358
shift, slow, hold          ``pwdata[4]`` pad to ``scratch[4]``      n/a        -0.067
=========================  =======================================  =========  ===========

Both come from the pad nets. Extraction gives every net between a port, its bond pad and its pad cell 1.62 pF at nominal RC (``build/dar_top/final.spef``), which the placement and global-route estimates leave out. The specification's port driver, a ``sg13g2_buf_4``, then takes 2.1 ns to drive the ``pclk`` and ``clk`` pad nets instead of about 0.4 ns, so both clock trees start 1.7 ns later than the flow assumed, and every output pad drives 11.6 pF instead of 10. At global route the flow saw the ``prdata[19]`` path with +2.256 ns of slack and never repaired it, and in shift mode the late clock took the hold margin of the APB inputs.

The fix is in the top's flow alone. Before extraction, every input port is loaded with 1.8 pF and every output with 11.8 pF (the extracted value scaled to maximum RC), and setup repair keeps 0.3 ns, which is the gap between the flow's final report at nominal RC and flat timing at maximum RC on the reset path into the far partition. With the load in place, the same global-route database reads -0.141 ns on ``prdata[19]``, close to flat timing.

=========================  =========  =========
Flat timing, worst slack   Before     After
=========================  =========  =========
func, slow, setup          -0.358     +0.153
func, fast, hold           +0.092     +0.092
shift, slow, hold          -0.067     +0.185
shift, fast, hold          +0.092     +0.092
=========================  =========  =========

After the fix the worst setup path is still an APB read data output (``prdata[30]``, +0.153 ns), and the worst hold path in shift mode is the sample FIFO's write pointer into its synchronizer. The fast-corner hold figure is inside a partition. The flow's own final report reads +0.500 ns of setup and +0.250 ns of hold at the fast corner. Every path across the partition boundary meets setup and hold in both modes at both corners.
