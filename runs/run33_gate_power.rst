Run 33: the gate balance and idle power
======================================

Run 32 failed the idle power check at 15.7% of full load (11.87 of 75.45 mW, limit 15%). Summed by instance from its
idle power run, the gate balance's 1,459 chain cells took 3.20 mW, and on the free-tree leaves of ``clk_core`` the
corrected balance had added up to ten ``sg13g2_buf_1`` a leaf. Those leaves clock in every cycle, idle or not. Run 33
takes run 32's scan database (``4_scan.odb``, run 31's placement) through the tree stage twice with 8 threads, once
for each change to ``flow/gate_balance.tcl``, and judges each with ``flow/power_estimate.tcl`` on the trimmed tree
(``5_2_cts_trim.odb``), with run 32's idle and workload activity from its sign-off power runs. The estimate uses
placement parasitics at the typical corner, so its totals differ a little from the check's.

The first change composes each chain from ``sg13g2_dlygate4sd3_1`` for the bulk, at most two
``sg13g2_dlygate4sd1_1`` and at most two buffers, with the steps scaled by what the trial measured. At Liberty's
typical corner the long delay cell takes about 55 fJ for each ns of delay, the short one 80 and ``sg13g2_buf_1`` 140.

The second change follows from the tree itself. Every free-tree register of ``clk_core`` hangs below one tree buffer,
``clkbuf_regs_0_clk_core``, whose subtree drives no clock gate, so a chain ahead of a subtree moves all its leaves at
once. The leaves below each highest buffer whose subtree holds registers only now share one chain ahead of that
buffer. A leaf of at most 8 registers whose launch paths lack the setup slack for the full move (the same test as
before, run before any chain is built) keeps a chain of its own, and its neighbors then share chains lower down. The
trial made 43 shared chains, and 14 leaves of ``clk_core`` kept their own.

================================  ===========  ===========  ==========  ==========  =========  ============
Tree stage of run 32's placement  chain cells  chains idle  std. idle   std. load   idle/load  tree setup
================================  ===========  ===========  ==========  ==========  =========  ============
run 32 (c08637b)                  1,459        3.193 mW     11.681 mW   75.596 mW   15.5%      0.000 ns
delay cells first                 806          2.501 mW     10.991 mW   74.821 mW   14.7%      0.000 ns
shared chains (357c31a)           556          1.286 mW     9.886 mW    73.726 mW   13.4%      -0.058 ns
================================  ===========  ===========  ==========  ==========  =========  ============

The tree setup column is the flow's ``5_1_cts`` line at the slow corner, after the tree stage's repair. Its hold at
the slow corner read -0.701 ns in run 32 and in the first trial, and 0.000 ns with the shared chains. The shared chains
leave a subtree's own skew as the tree builder made it. In the first trial the chains of the leaves still ended up to
0.82 ns past the clock's mean (run 32: 0.97 ns), so the step of a chain cell that drives a leaf's own buffer is still
not well predicted.

Not checked: neither trial went on to global route or routing, so the setup cost of the shared chains after repair
and the idle figure on a routed database are not known from this run. The closing run of the round (run 34) carries
both changes.
