Full design at grade 8, commit 925fd0b, host control band
=========================================================

The netlist of ``4425a9b`` had stopped routing on every seed with the two
overlapping halves. We ran seed 1 of that netlist again with router2's
congestion maps (``--router2-heatmap``). Overuse fell steadily to about
25 wires by iteration 70 and then stayed between 19 and 30 up to
iteration 180, where the run was stopped. At iteration 180 there were 25
overused tiles. Eleven of them sat in columns 59 to 64, rows 31 to 40, in
the middle of the overlap, and the nets with the most overuse were the
host's read multiplexer (``registers.read_result``, ``register_value``),
the host frame receive logic, ``rst_ctrl`` and the register address and
write data.

We then gave the host's register file, read multiplexer, SPI, MDIO and
sticky flags a band of their own along the top (columns 30 to 96, rows 2
to 30, 924 anchor cells) and placed ``925fd0b`` on four seeds. Routing
became much worse. Overuse stopped falling after about 25 iterations and
then rose again on every seed, so the runs were stopped.

=========  ============  ============  ============  ============
iteration  seed 1        seed 2        seed 3        seed 4
=========  ============  ============  ============  ============
10         2,548         2,934         2,144         2,671
20         1,061         1,682         930           1,269
30         752           2,214         896           1,463
last       1,650 (47)    2,587 (34)    2,097 (54)    1,423 (31)
=========  ============  ============  ============  ============

For comparison, the halves alone with ``4425a9b`` stood at 593 after 20
iterations and at 124 after 40, and ``a552505`` routed on seed 4 after 131
iterations (615 at 20, 90 at 40).

The band was dropped. The next netlist keeps the halves alone and is
smaller instead: the playout and link_tx keep only the low 32 bits of
their times (``rtl/packet/playout.sv``, ``rtl/link/link_tx.sv``).
