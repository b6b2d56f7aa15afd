Full design at grade 8, commit c6922ac, and the release run
===========================================================

This commit carries the repairs that verification asked for after
``01029d0``: the playout follows a steered counter and realigns at time
loads, drops slots written before a load and sweeps stale slots while it
runs, restarts its frame tracking with the ring, and takes a packet reset
into its radio side through a synchronizer; link_rx follows a framing
move by realigning and counts stray K characters as code errors; the MAC
transmit reset and the time base's hub reset reach running logic only
through synchronizers; two host register faults are mended. It is also the
first run of the release gate that places and routes four seeds.

Size
----

Synthesis gave 51,878 flops and 67,283 logic cells (80.4 % of the
device), against 50,866 and 64,113 (76.7 %) on ``01029d0``. By unit
(``make unit-table``, LUT eq counts a carry or distributed RAM cell as two
LUTs), against the table of ``81b4e91`` in ``runs/full-g8-81b4e91.md``:

============  ===  ==============  ==============  ============
unit          n    LUT eq before   LUT eq now      flops now
============  ===  ==============  ==============  ============
playout       8    1,501           1,866           1,473
link_rx       8    1,049           1,176           886
link_tx       8    691             765             555
mapper        8    950             944             966
mac           4    2,096           2,099           1,822
host          1    3,350           3,525           3,427
============  ===  ==============  ==============  ============

The playout grew most, to 1,134 LUT4 and 338 carry cells from 889 and
276 in ``runs/full-g8-units-3c65a41.md``. The slot time plus one slot, the
high word of the position, and the signed tests of a late commit inside
the current slot, of a slot more than a slot past and of an output word a
slot ahead each take a 32- or 33-bit chain, and the time-load marks, the
sweep and the start time add their muxes and enables.

First attempt, 352c3c2
----------------------

``make release`` from a fresh clone of ``352c3c2`` (the playout, link_rx
and host repairs, before the MAC and time-base reset changes; 67,269
logic cells) placed all four seeds in 216 to 324 s. None routed. Seed 4
reached 4 overused wires at iteration 200 and stayed between 4 and 97
until iteration 900, then diverged (4,773 at iteration 974, 42 minutes in).
Seeds 1 to 3 stayed above 13,000. The run had no time limit, so the
release never reached its report, and it was stopped by hand at 43
minutes. The flow now stops each run after 4,800 s (``c6922ac``).

============  ========================  ========================
seed          after place, clk_radio    after place, clk_packet
============  ========================  ========================
1             98.30                     81.45
2             71.95                     88.72
3             92.60                     93.22
4             81.14                     82.80
============  ========================  ========================

Release run, c6922ac
--------------------

``make release`` from a fresh clone of ``c6922ac``, home folder empty,
all four seeds side by side while CI, the long top-level cases and
coverage shared the machine.

======  ===========  ============  =========  ============================
seed    after place  after place   placement  routing
        clk_radio    clk_packet
======  ===========  ============  =========  ============================
1       91.18        83.62         358 s      least overuse 412 wires at
                                              iteration 36, then rising
2       85.89        87.18         350 s      727 at iteration 31
3       88.05        81.45         432 s      2,411 at iteration 21
4       92.07        76.07         402 s      2,741 at iteration 18
======  ===========  ============  =========  ============================

Every seed was stopped at the limit (``exit 124 wall 4800 s``), with
overuse between 23,000 and 37,000 wires and rising, and the release took
4,808 s. Its report, cut to the seed lines and the results::

    seed 1, committed
      nextpnr            exit 124 wall 4800 s
      not routed, so no clock is met and no check of this seed was run
      routed             FAIL, exit 1
      resets             pass
      crossings-selftest FAIL, exit 1
      pins               FAIL, exit 1
      seed rule          not met
    (seeds 2 to 4 alike, without the committed seed's checks)

    synthesis          pass
    merged-flops       pass
    place-and-route    pass
    seed-1             FAIL, exit 1
    second-seed        FAIL, exit 1
    report             pass
    bitstream          FAIL, exit 1

    result     FAIL

``place-and-route pass`` means only that the four runs were made; each
seed's own lines say whether it routed. No bitstream was written.

router2's heatmaps of seed 1 summed over its 116 iterations
(``full-g8-c6922ac-congestion.png``, darker red for more overuse) put the
overuse in the right half, where the floorplan holds links 4 to 7 and
ports 2 and 3, with a second, lighter patch in the left half. Which nets
lead it was not read out this time. No
seed wrote a placed design, so there is no placement picture.

Checks
------

The reset-capture check (``make resets``) passes on this netlist. It named
114 captures on the netlist of ``cd287ba`` and 79 on ``352c3c2``, so it is
seen to fail. With no seed routed, the timing, crossing, clock-route and
pin checks had nothing to read, and the report says so for each seed.

What this leaves
----------------

The image did not route on any seed since the repairs, where two of four
seeds routed on ``01029d0``. The added logic is about 3,200 logic cells,
most of it carry chains in the eight playouts, and it lands in the
congested regions that limited ``01029d0`` (the lower right and the
host). The repairs are needed for correct function and stay. Routing
room has to come from a smaller image: the mappers' code and record
buffers in block RAM, the host and its stations brought back under their
estimate, and the playout's new 32-bit compares folded onto the
differences the ring already keeps.
