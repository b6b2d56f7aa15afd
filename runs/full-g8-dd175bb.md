Full design at grade 8, commits dd175bb and e290cfd
===================================================

The playout and link_tx now keep only the low 32 bits of their times
(``dd175bb``). Synthesis gave 45,631 flops, 35,985 LUT4, 6,057 CCU2C and
752 TRELLIS_DPR16X4, against 48,239, 37,496, 6,382 and 816 for
``925fd0b``, which brought the design back to the size of ``a552505``.
We placed it on four seeds with the two overlapping halves.

Overuse fell faster than for ``4425a9b`` at first, then rose again on
every seed. Seed 4 came down to 81 overused wires at iteration 84, the
closest yet, and was above 1,000 by iteration 130.

================  ==========  ==========  ==========  ===========
iteration         seed 1      seed 2      seed 3      seed 4
================  ==========  ==========  ==========  ===========
12                1,492       1,641       1,795       1,524
30                385         484         480         292
48                261         542         426         162
72                304         --          1,822       85
last (iteration)  1,211 (99)  2,180 (70)  2,566 (75)  1,873 (136)
================  ==========  ==========  ==========  ===========

Seed 4 was run again with router2's congestion maps. At iteration 111 the
overused tiles (470 in all) lay in columns 48 to 72 and rows 32 to 48, the
middle of the overlap. The nets with most overuse were the servo, the
host's frame logic, its management-word logic for every link
(``registers.mgmt_tx``, ``registers.mgmt_rx[n]``), the register address
and write data, and the receive words and hyperframe numbers of the links
(``link_word``, ``link_hfn``), which run from each receiver to the host's
management capture.

Two fixes followed. The ctrl reset (2,214 flops) went onto a global
network like the packet and radio resets (``e290cfd``), and the host's
per-link management logic was constrained to its link's half
(``9f0ca72``). Seeds 3 and 4 of that combination came down to 377 and 216
overused wires at iteration 40 and rose from iteration 50, earlier than
without them, so the change did not help. Which of the two made it worse
was not separated. The final netlist was placed both ways (record of
``0145aae``).

No routed design came out of these runs, so there are no timing figures
and no placement picture.
