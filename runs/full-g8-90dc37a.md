Full design at grade 8, commit 90dc37a, and the release run
===========================================================

This commit carries the playout's measured slot length (idle slots move
the running position on by the length the stamps show), the mappers'
header records without the MAC addresses, the time copies without their
load adder, link_tx's local copy of the low time byte, and three path
fixes found in the routed runs below. It is the first netlist since
``01029d0`` that routes, and it routes on two of the eight seeds tried.

Size
----

Flat synthesis and nextpnr's packing, against the release run of
``c6922ac`` (``runs/full-g8-c6922ac.md``):

================  ==========  ==========
cells             c6922ac     90dc37a
================  ==========  ==========
LUT4              43,116      43,729
CCU2C             7,625       7,227
TRELLIS_DPR16X4   808         600
TRELLIS_FF        51,878      53,865
DP16KD            122         123
TRELLIS_COMB      67,283      65,856
================  ==========  ==========

TRELLIS_COMB counts the LUTs of carry and RAM cells, the two LUT places
that each RAMW blocks (1,200 here) and the CCU2C that nextpnr adds to
feed and bring out the carry of a compare. In the placed netlist of
``c6922ac`` those added CCU2C were 2,032 (4,064 logic cells, 1,016 chains).

Netlists on the way
-------------------

Each line is one netlist, placed with the static placer and routed with
router2 side by side on the seeds named, one core each. "Least" is the
lowest number of overused wires and the iteration where it was seen.

===========  ======  =====  ==========================================
netlist      logic   seeds  result
             cells
===========  ======  =====  ==========================================
0a1634b      66,703  1, 4   seed 4 routed in 936 s (clk_radio 83.96,
                            clk_packet 88.75 MHz, no hold violation);
                            seed 1 least 206 at 42, then rising
723431f      62,966  1-4    none; least 175 to 2,564, then rising
2fe0840      63,678  1-4    none; least 513 to 1,535, then rising
d4fefb3      65,856  1-8    seeds 3 and 7 routed (974 and 897 s)
===========  ======  =====  ==========================================

``723431f`` added the stations' statistics with pending counts as shift
registers and a block-RAM decode, the hub's statistics RAMs in block RAM
and a map of narrow compares against a constant onto LUTs. It was smaller
by 3,700 logic cells and routed on no seed. router2's heatmaps put the
overuse in the middle of the die (columns 40 to 63, rows 48 to 80), led by
the hub's register-bus nets (``status_sync``, ``wr_data``, the write
decodes, the register read), the time base's load value and servo, and
the hub's host frames. The placer had put all 22 of the hub's block RAMs
on one block-RAM row (y = 70) from column 28 to 116. ``2fe0840`` put the
hub's RAMs back in LUTs. It still routed on no seed, with the overuse at
columns 32 to 48, rows 48 to 72 and the same nets in the lead, now with
the hub's 96-bit MAC bus to the mappers among them.

Three variants of ``2fe0840`` were then placed on seeds 1 to 3 each:

==================================================  ======  =============
variant                                             logic   least
                                                    cells   overuse
==================================================  ======  =============
compare map taken out                               64,119  403, 616, 435
stations' statistics of ``33511b2``                  65,523  188, 170, 417
both                                                65,890  181, 100, 0
==================================================  ======  =============

Only the last one routed (seed 3, 722 s, clk_radio 109.89 and clk_packet
97.90 MHz, no hold violation), and ``0a1634b``, which had neither change,
had routed too. Both were taken out (``d4fefb3``). The evidence is three
seeds a variant, so which of the two mattered more is not settled; total
logic cells clearly are not what decides it here.

A placement of the netlist of ``c6922ac`` with the heap placer at a
maximum density of 0.8 and of 0.7 (``--placer-heap-beta``) stayed in the
main analytical placer for 40 minutes without a legal placement and was
stopped, as the heap placer had done on this image before.

Paths mended
------------

- clk_packet, ``0a1634b`` seed 4: a port's transmit-down flag through
  the scheduler's ready and a mapper's advance into the clock enables of
  the 96 flops that hold a frame's MAC addresses (10.15 ns of routing in
  11.27 ns). The enable now comes from flops alone (``b1be1cb``).
- clk_radio, ``0a1634b`` seed 4: the playout's position time through
  link_tx's continuity compare and two more LUTs into ``ev_slip``
  (11.91 ns). The slip is counted from the held flag a cycle later
  (``723431f``).
- clk_packet, ``d4fefb3``'s variant seed 3: the playout's search for the
  last non-zero word of a cut packet, from ``write_data`` through two
  32-bit zero tests and the address increment (9.10 ns of routing in
  10.21 ns). The tests are registered with the RAM write (``d4fefb3``).

Seeds of d4fefb3
----------------

The netlist of ``d4fefb3`` on seeds 1 to 8, side by side while the long
top-level cases ran:

====  ===========  ===========  ==============  ==========================
seed  after place  after place  least overuse   result
      clk_radio    clk_packet
====  ===========  ===========  ==============  ==========================
1     101.64       74.37        75 at 103       stopped at 187 (3,061)
2     99.14        87.19        49 at 138       stopped at 241 (1,742)
3     100.19       84.81        0 at 275        routed: 91.67 / 99.46 MHz
4     104.74       79.35        48 at 248       stopped at 315 (2,655)
5     101.51       85.84        745 at 33       stopped at 69 (10,997)
6     105.63       87.24        209 at 54       stopped at 108 (2,098)
7     101.51       87.18        0 at 161        routed: 108.27 / 102.10 MHz
8     103.27       82.76        243 at 40       stopped at 113 (5,352)
====  ===========  ===========  ==============  ==========================

The six seeds that did not route were stopped by hand after about 17
minutes, when the two that routed had finished and each of the six had
been rising for 30 iterations or more. The commit message of ``90dc37a``
gives their least overuse as 100 to 600 wires after 30 to 70 iterations;
the figures above are read from the logs.

Seed 7 meets clk_packet and every clock but clk_radio, with no hold
violation, and its clk_radio of 108.27 MHz is the best of any commit. It
became the committed seed, and the release takes seeds 1, 2 and 3 as the
three others (``90dc37a``). Its worst paths:

- clk_radio (9.24 ns): link 2's receiver, from a flop of its comma and
  retrain logic through two LUTs to the clock enables of ``word_low``,
  0.75 ns of logic, 4.47 ns of the routing in the last net.
- clk_packet (9.79 ns): port 0's transmit-down flag through the
  scheduler's last-beat logic and link 0's mapper advance into its issue
  pointer, 1.48 ns of logic.

Seed 3's worst clk_radio path is link 2's mapper, from a data flop through
the SECDED encoder (an 8.19 ns first net), and its worst clk_packet path
runs from port 2's transmit-down flag through the scheduler into the
host's frame sender.

Release run, 90dc37a
--------------------

``make release`` from a fresh clone of ``90dc37a``, home folder empty, the
four seeds side by side while the long top-level cases, coverage and the
units out of context shared the machine. It took 2,862 s. The netlist was
the same file as in the exploration above (same MD5), and seeds 3 and 7
gave the same results to the last digit. Its report, cut::

    seed 7, committed
      nextpnr            exit 1 wall 903 s
      clk_radio           125.00    108.27       -1.24 ns
      clk_packet          100.00    102.10        0.21 ns
      (every other clock met)
      hold violations: 0
      routed             pass
      timing             FAIL, exit 1
      crossings          pass
      clock-routes       pass
      resets             pass
      crossings-selftest pass
      pins               pass
      seed rule          not met
    seed 1
      nextpnr            exit 124 wall 2400 s
      routed             FAIL, exit 1
    seed 2
      nextpnr            exit 124 wall 2400 s
      routed             FAIL, exit 1
    seed 3
      nextpnr            exit 1 wall 956 s
      clk_radio           125.00     91.67       -2.91 ns
      clk_packet          100.00     99.46       -0.05 ns
      hold violations: 0
      routed             pass
      timing             FAIL, exit 1
      crossings          pass
      clock-routes       pass

    result     FAIL

Seeds 1 and 2 reached a least overuse of 75 wires (iteration 103) and 49
(iteration 138) and ended at 14,467 and 10,534 when the limit stopped
them. The crossing check found 3,507 crossings and 32 Gray buses within
their bounds on both routed seeds. The tightest margin on seed 7 is
1.72 ns, a reset synchronizer into port 0's receive clock, and on seed 3
2.31 ns, the time base's marker into the transmit clock; the largest
spread within a Gray bus is 1.43 ns. Both edge clocks come from their
PLLs on dedicated routes with 0.150 ns. The reset-capture check, the
crossing self-test (both planted faults named) and the pin check (77
ports) pass. No bitstream was written, because no seed meets clk_radio.

Pictures
--------

``full-g8-90dc37a-placement.png`` is the release's seed 7 by unit, and
``full-g8-90dc37a-congestion.png`` is router2's overuse of the release's
stalled seed 1 summed over its 203 iterations, darker red for more, with
its peak near column 58, row 45, between the hub and the time base.

What this leaves
----------------

Against the figures stated for ``01029d0`` before the repairs (clk_radio
93.26 MHz on seed 1 and 97.80 MHz on seed 4, clk_packet 101.98 MHz on
seed 1, no hold violation), the committed seed 7 reaches 108.27 and
102.10 MHz with no hold violation. The other seed that routed, 3, has no
hold violation but stays short of both figures, at 91.67 and 99.46 MHz,
so the aim of a second seed at those figures is not met. clk_radio
misses 125 MHz on every seed.

Routability is the limit. Two of eight seeds route, and the seeds that
stall do so in the middle of the die around the host hub and the servo,
not for lack of logic cells: a netlist 3,700 cells smaller routed on no
seed. The stations' new statistics and the compare map may be worth
another try once the hub's register bus is less crowded, for example
with its read and write paths pipelined near their registers.

Not run: ``make sim-netlist-flow`` on the release netlist, and the
clk_radio paths of seeds 1 and 2, which did not route.
