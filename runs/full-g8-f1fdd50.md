Full design at grade 8, commit f1fdd50, and the release run
===========================================================

The RTL of ``4dd2fb1`` takes the playout's slot length from the steering
term in use instead of measuring it from the stamps (Specification,
*Release*). Before it, a ring that lost about nine packets in a row right
after a start, under a counter steered by 45 to 50 ppm, realigned on the
next packet and dropped it. The time base now derives the length in
``clk_ref`` and sends it to every link's time copy on the load wires, and
the playout's span logic is gone. ``f1fdd50`` changes only the committed
seed and the three others.

Size
----

Flat synthesis and nextpnr's packing, against the release run of
``90dc37a`` (``runs/full-g8-90dc37a.md``):

================  ==========  ==========
cells             90dc37a     4dd2fb1
================  ==========  ==========
LUT4              43,729      43,340
CCU2C             7,227       7,122
TRELLIS_FF        53,865      53,282
DP16KD            123         123
TRELLIS_COMB      65,856      65,197
================  ==========  ==========

Netlists on the way
-------------------

The first form of the repair gave the slot length a 21-bit bus of its own
from the time base to the eight time copies. Its netlist (43,393 LUT4,
7,115 CCU2C) was placed and routed on seeds 1 to 20 side by side. Only
seed 9 routed (968 s, clk_radio 82.49 and clk_packet 93.31 MHz). The
others reached a least overuse of 16 to 1,549 wires and then rose, most into
the thousands. router2's heatmap of seed 7 put most of the overuse
between columns 64 and 100 and rows 24 and 64. In the routed seed 9,
columns 64 to 96 and rows 24 to 60 hold 5,010 of the
8,229 cells of the right-hand mappers, 2,369 of the side stations, 2,151
of the host hub and 1,465 of the time base, whose load value is among the
nets that stalled earlier netlists. The length therefore moved onto the
load wires (``4dd2fb1``), in the cycle after the time, so the repair adds
no long wire.

Seeds of 4dd2fb1
----------------

The netlist of ``4dd2fb1`` on seeds 1 to 26, fourteen or twelve side by
side. "After place" is nextpnr's estimate before routing. Seeds 1 and 5
ran to the 40-minute limit; the others that did not route were stopped by
hand once rising in the thousands.

====  ===========  ===========  ==============  ===========================
seed  after place  after place  least overuse   result
      clk_radio    clk_packet
====  ===========  ===========  ==============  ===========================
1     98.36        90.10        8 at 322        limit, 4,416 at 528
2     80.37        80.33        204 at 60       stopped, 10,807 at 120
3     96.48        84.88        372 at 38       stopped, 10,027 at 93
4     90.26        76.85        195 at 63       stopped, 16,313 at 115
5     103.21       85.89        36 at 155       limit, 4,929 at 388
6     109.73       91.75        0 at 103        routed: 102.50 / 105.79 MHz
7     84.58        82.80        594 at 32       stopped, 12,200 at 83
8     88.77        78.34        361 at 44       stopped, 9,895 at 93
9     94.22        80.61        660 at 29       stopped, 11,968 at 73
10    94.44        86.17        135 at 55       stopped, 7,771 at 148
11    99.45        90.21        287 at 39       stopped, 12,253 at 103
12    85.84        89.21        68 at 139       stopped, 11,542 at 224
13    94.99        80.29        1,214 at 26     stopped, 10,809 at 60
14    91.28        84.54        0 at 383        routed: 92.12 / 92.33 MHz
15    108.99       83.49        468 at 36       stopped, 10,381 at 89
16    97.23        79.89        287 at 38       stopped, 8,406 at 113
17    96.70        85.79        410 at 36       stopped, 10,834 at 90
18    97.17        85.39        1,516 at 22     stopped, 11,687 at 58
19    91.70        94.33        15 at 162       stopped, 2,247 at 407
20    103.59       85.80        106 at 65       stopped, 9,839 at 143
21    101.00       97.74        247 at 53       stopped, 11,224 at 103
22    83.66        83.66        479 at 42       stopped, 10,541 at 88
23    96.70        84.58        336 at 47       stopped, 9,652 at 90
24    104.61       82.22        44 at 238       stopped, 3,516 at 368
25    104.94       83.58        657 at 44       stopped, 8,732 at 102
26    114.48       90.52        14 at 139       stopped, 1,401 at 627
====  ===========  ===========  ==============  ===========================

Seed 6 meets every clock but clk_radio, with no hold violation, and
became the committed seed. The release takes seeds 1, 2 and 14 beside it
(``f1fdd50``). Its worst paths:

- clk_radio (9.76 ns): link 0's playout, from the held syndrome of its
  ECC check through two LUTs into the output queue's RAM, 0.75 ns of
  logic. The first two nets take 4.57 and 3.77 ns over two and four
  tiles, which is routing around congestion.
- clk_packet (9.45 ns): link 2's playout, from its write data through
  the SECDED encoder into ``ram_write_code``, 1.84 ns of logic in eight
  LUTs and a 2.63 ns net inside one tile.

Seed 14's worst clk_radio path is the time base's own use of its load
value: bit 19 of ``reload_next`` reaches the master's step subtraction
over an 8.46 ns net, because the same net fans out to the eight time
copies across the die. A copy of that register for the master alone
would take the broadcast off this path. Its worst clk_packet path runs
from port 0's transmit-down flag through the scheduler into the mappers'
advance, as on earlier netlists.

Release run, f1fdd50
--------------------

``make release`` from a fresh clone of ``f1fdd50``, home folder empty,
the four seeds side by side while the long, two-box and host cases and
coverage shared the machine. It took 2,779 s. The netlist was the same
file as in the exploration (same MD5), and seeds 6 and 14 gave the same
figures. Its report, cut::

    seed 6, committed
      nextpnr            exit 1 wall 707 s
      clk_radio           125.00    102.50       -1.76 ns
      clk_packet          100.00    105.79        0.55 ns
      clk_rgmii_tx        125.00    129.48        0.28 ns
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
      nextpnr            exit 124 wall 2401 s
      routed             FAIL, exit 1
    seed 2
      nextpnr            exit 124 wall 2401 s
      routed             FAIL, exit 1
    seed 14
      nextpnr            exit 1 wall 1098 s
      clk_radio           125.00     92.12       -2.86 ns
      clk_packet          100.00     92.33       -0.83 ns
      hold violations: 0
      routed             pass
      timing             FAIL, exit 1
      crossings          pass
      clock-routes       pass

    result     FAIL

The crossing check found 3,507 crossings and 32 Gray buses within their
bounds on both routed seeds. The slot length adds no crossing of its own,
because the flops that take the snapshot take it as well. The tightest
margin on seed 6 is 2.27 ns, the lane start into ``clk_lane_right``
(phase), and on seed 14 2.81 ns, the lane start into ``clk_radio``; the
largest spread within a Gray bus is 1.17 ns. Both edge clocks come from
their PLLs on dedicated routes with 0.150 ns. The reset-capture check,
the crossing self-test (both planted faults named) and the pin check (77
ports) pass. No bitstream was written, because no seed meets clk_radio.

Pictures
--------

``full-g8-f1fdd50-placement.png`` is the release's seed 6 by unit, and
``full-g8-f1fdd50-congestion.png`` is router2's overuse of seed 1 of the
exploration summed over its 528 iterations, darker red for more, with its
peak near column 60, row 30, between the host hub and the time base.

What this leaves
----------------

Against the figures stated for ``90dc37a`` (clk_radio 108.27 MHz and
clk_packet 102.10 MHz on the committed seed, 91.67 and 99.46 MHz on the
other routed seed, no hold violation), the committed seed 6 reaches
102.50 and 105.79 MHz and seed 14 92.12 and 92.33 MHz, both without a
hold violation. clk_radio on the committed seed and clk_packet on the
second seed are below those figures, so the repair is not laid out at
the speed stated before. Two of 26 seeds route, against two of eight on
``90dc37a``, and the worst paths of both routed seeds are nets stretched
by congestion, not logic depth. The figure of 108.27 MHz came from one
seed of eight on a netlist that routed on two.

The playout placed alone on seed 7 (``make ooc-playout SEED=7``) reaches
160.38 MHz on clk_radio, short of a third above 125 MHz, on its scan path
from ``scan_hot`` through seven LUTs to ``slot_stale``. On the committed
seed 6 it reaches 189.47 MHz. The playout RTL is the same in both runs.

On the RTL of ``4dd2fb1`` the long cases (seven, 873 s), the two-box
and host cases and coverage (93.5 %) pass. Not run on it: the release
simulation, the netlist smoke test, ``make sim-netlist-flow`` on the
release netlist and the Murphi models.
