# firethorn-roe

Production FPGA image of an eight-link radio-over-Ethernet fronthaul mapper,
written in SystemVerilog for the Lattice LFE5U-85F in the CABGA381 package.
Eight 500 Mb/s 8b/10b LVDS radio links are cut into sequenced, timestamped
Ethernet packets of 1,024 payload bytes and carried two links to a port over
four RGMII gigabit ports. At the far end each packet waits in a playout ring
and is released onto the link transmitter when the time counter reaches its
presentation time, so every word arrives bit-exact at a latency set by a
register. A 25 MHz reference with PPS gives the time, and the board
controller reaches the registers over SPI.

The design is described in `doc/`:

| document | contents |
|---|---|
| `doc/specification.rst` | formats, time and servo, latency budget, playout rules, training, clocks and resets, crossings, pins, I/O budgets |
| `doc/interface.rst` | what is seen at the pins and registers, the outcome where requests meet, and the package pin table |
| `doc/registers.rst` | SPI frame and register map |
| `doc/units.rst` | unit boundaries and the model and testbench file formats |
| `doc/floorplan.rst` | device grid, placement regions and the crossings between them |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/guide.rst` | the board team's guide: power-up, building and programming the image, bring-up, alarms, statistics, relink and the limits of use |

## Running

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It lints the design and the testbench, runs the unit testbenches,
the reference model's tests, the top-level testbench on the CI cases, the
four-state run in Icarus, the planted-fault check and the pin and clock
checks, synthesizes the whole design and packs it for the device
(`nextpnr-ecp5 --pack-only`), and checks that netlist for flops that
sample logic another clock's reset clears (`make resets`). Checks run side by side through
`flow/ci.py`. A failing check fails CI unless it is listed in
`tests/known_misses.txt` with its reason, and every listed miss is also in
the known issues below.

| target | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make flow` | full-size synthesis with the merged-flop check, place and route at grade 8 on the committed seed with the floorplan (stopped after 40 minutes, then not routed), timing (hold included), clock-route and pin checks, the routed crossing check and its self-test, placement and congestion pictures and bitstream |
| `make release` | from a clean checkout: synthesis, place and route of the committed seed and three others side by side, every check of `make flow` on the committed seed, and the timing, crossing and clock-route checks on every other seed that routes. The bitstream and its SHA-256 are written from the committed seed only if all of its checks pass and another seed also meets every clock, hold included. All four seeds are reported in `build/release/report.txt`. A seed already in the build cache under the same key is taken from there, and `RELEASE_JOBS` (4) sets how many seeds run at once |
| `make pnr-seeds` | the committed seed and three others, each with its timing, clock-route and pin checks |
| `make crossings`, `make crossings-selftest` | every clock-domain crossing of a routed design (`CROSSINGS_PNR=<folder>`) against its bound, and the same check on a planted long route and a planted pointer skew, which it must name |
| `make resets` | every flop that samples a flop cleared by another clock's reset, on the synthesized netlist (`RESETS_NETLIST=<file>`), in CI after the pack check and in `make flow` and the release |
| `make unit-table` | cells and control sets by unit from a netlist that keeps every unit as a module |
| `make timing-selftest`, `make pins-selftest` | the timing report and the pin check run on planted bad inputs and must fail on each |
| `make sim-long`, `make sim-pair`, `make sim-full` | the long top-level cases, the two-box runs (one with the references 0.1 ppm apart) and the release run, outside CI |
| `make sim-host` | the top-level cases of management words, host frames and MDIO, a full host receive ring, the register map and a management request across a relink, outside CI |
| `make coverage` | line coverage of `rtl/` over the CI and host cases, table in `build/coverage/coverage.txt`; fails under 90 % or on missing or unparsed data (`COVERAGE_UNITS=1` merges the unit testbenches, `make coverage-selftest` plants bad data) |
| `make sim-netlist`, `make sim-netlist-flow`, `make netlist-ram` | the synthesized netlist under the top-level testbench (simulation dwell, steady case), the release netlist itself (hwdwell case), and the block RAM forms against their RTL |
| `make ooc-<unit>` | one unit placed alone with its clocks a third above target |
| `make model` | the Murphi models of the playout slot protocol (needs `rumur`) |
| `make cases`, `make cases-release` | the reference model's case folders |
| `make model-stats` | loss statistics from the model alone |
| `make sim-<case>` | one top-level testbench case |

Stages of the flow are keyed by a hash of their inputs, so a restored build
cache is reused whatever the file dates. `build/` may be a link to a cache
folder. `rumur` is Debian's package; its C output is compiled with
`-O2 -mcx16`. The placement pictures are rendered by ImageMagick
(Debian's `imagemagick`), and the congestion picture sums router2's
heatmaps over its iterations.

## Status

Release 1.0 is not made, because clk_radio misses 125 MHz on every seed
(known issue 1). `make release` was run from a fresh clone of `f1fdd50`
with an empty home folder. Of its four seeds, the committed seed 6 and
seed 14 routed, seeds 1 and 2 were stopped at the 40-minute limit without
converging, and the release failed with no bitstream written, because no
seed meets every clock (2,779 s, `runs/full-g8-f1fdd50.md`).

Place-and-route figures come from that release run. `4dd2fb1` is the
last commit that changed the RTL, and `f1fdd50` only set the seeds. CI
results come from the CI rehearsal of `36d8ed0` on a clean clone with an
empty HOME, which passed in 781 s (and of `4dd2fb1` in 1,002 s while 14
place-and-route runs shared the machine). The long, host and two-box cases, coverage and the units out
of context were run on the RTL of `4dd2fb1`. The release simulation, the
netlist smoke test and the Murphi models were last run on the RTL of
`d4fefb3` and not since. Earlier runs are recorded in `runs/`.

| item | state |
|---|---|
| all units at full size (8 links, 4 ports) in one top level with every pin | built, lints clean, synthesizes and packs in CI |
| flops merged across links or ports by synthesis | none (`make merges`, in CI and in the release run) |
| place and route, grade 8, static placer, router2 | `f1fdd50`: 65,197 TRELLIS_COMB (77 %), 53,282 flops, 123 DP16KD, 4 MULT18X18D, 77 I/O; routed on seeds 6 (707 s) and 14 (1,098 s); seeds 1 and 2 stopped at 2,400 s, rising after a least overuse of 8 and 204 wires. Of seeds 1 to 26 placed before the release only 6 and 14 routed (known issue 3) |
| clk_radio 125 MHz | not met: `f1fdd50` 102.50 MHz on seed 6, 92.12 MHz on seed 14; the best of any commit is 108.27 MHz (`90dc37a`, seed 7) |
| clk_packet 100 MHz | `f1fdd50`: met on seed 6 (105.79 MHz), 92.33 MHz on seed 14 |
| RXC 0 to 3, 125 MHz | `f1fdd50`: met on both routed seeds (142.21 MHz and up) |
| clk_rgmii_tx 125 MHz | `f1fdd50`: met on both routed seeds (129.48, 140.63 MHz) |
| clk_ctrl, clk_ref, clk_osc, clk_lane_right | `f1fdd50`: met on both routed seeds |
| hold | `f1fdd50`: 0 violations on both routed seeds (nextpnr's check within each clock, known issue 2) |
| edge clocks on dedicated PLL routes | `f1fdd50`: met, both sides, 0.150 ns, no general routing, on both routed seeds (release run) |
| clock-domain crossings against their bounds in the routed delays (`make crossings`) | `f1fdd50`: pass on both routed seeds: 3,507 crossings and 32 Gray buses, the tightest the lane start into clk_lane_right with 2.27 ns to spare (seed 6) and a Gray bus spread of at most 1.17 ns; `make crossings-selftest` catches the planted long route and pointer skew |
| units out of context, a third above each clock, grade 8 | met, except the playout on seed 7: playout 189.47 radio and 172.56 packet on seed 6, 160.38 radio on seed 7 (known issue 22), time base 208.68 radio, 107.19 ctrl and 119.59 ref (RTL of `4dd2fb1`); on seed 7, link_tx 182.75, mapper 197.98 radio and 158.96 packet, host hub (heap placer) 265.82 radio, 255.62 RGMII transmit, 244.14 to 273.22 RXC, 166.44 packet and 106.19 ctrl, side station 189.79 radio, 189.61 packet and 121.18 ctrl (RTL of `d4fefb3`); on seed 1, link_rx 177.24 (`3e55f53`), mac_tx 200.24 RGMII transmit and 147.04 packet (`1f00df0`), classifier 169.03 (`3af3356`, not rerun since its ring-down synchronizer), mac_rx 252.14 RXC and 170.42 packet (`81b4e91`), scheduler 182.1 (RTL unchanged since `0145aae`). Placed alone, a unit is not timed from its input ports (known issue 14) |
| unit testbenches (common, resets, clocking and servo, link, mapper and playout, MAC with structure check, classifier and scheduler, host, statistics and reference monitor) | pass, with the cases of a steered counter at +50 and -50 ppm, runs of 6, 10 and 16 lost packets under it (from the slot after the first start, after a ring reset in mid traffic, or later) and a run over the ninth slot, the slot length against the steering term and the count, time steps back, large time loads, a frame cut by a ring reset, link_rx framing moves and bit-error K characters, a capture's HFN through a radio reset, the receive window's bound and MAC addresses changed mid traffic |
| top-level testbench, 15 CI cases | all pass |
| long top-level cases (`make sim-long`) | refreset, refstop, linkloss1ms, steerloss, steerstart, steerrelink and ppsloss pass on `4dd2fb1` (873 s, two at a time); steerloss loses ten packets of link 0 under a counter steered by -47 ppm, steerstart ten from the slot after the first start at +50 ppm and steerrelink ten from the first start after a transmit relink at -50 ppm; ppsloss also passed at simulator seeds 1, 2, 3 and 7 on `5247d10` |
| host cases (`make sim-host`) | hostring, mgmtwords, hostframes, registers and mgmtrelink pass on `4dd2fb1` (754 s, two at a time) |
| two-box runs (`make sim-pair`) | pair and pairdrift pass on `4dd2fb1` (409 s, two at a time); with the far reference 0.1 ppm fast every link's latency moves by -100.0 ps a ms as due, over 794 samples, with no realignment |
| release run at the minimum latency, 5 ms (`make sim-full`) | fails on `d4fefb3` (known issue 5), not rerun since: 456,429 data words and 2,560 idle words, every link within -1.000 to +0.860 ns of L, the same counts as the passing run on `84bcf8e`, but the first packet that link 5 releases (256 words from radio word 1,773, at 406.6 us) is one the model expects as idle |
| netlist smoke test (`make sim-netlist`) | passes on `d4fefb3`, not rerun since (steady case and its packet check; synthesis 300 s, netlist 44 s, build 383 s, run 35 s); `make sim-netlist-flow` (the release netlist itself) passed on the tree of `4f762f0` and was not rerun |
| line coverage of `rtl/` by the top-level testbench (`make coverage`) | `4dd2fb1`: 93.5 % (3,364 of 3,599 lines, 92.6 % when every point of a line must run) over the 15 CI cases and the five host cases, no run failing, 1,810 s two at a time; meets the 90 % target. The lines missed most are in the host's global register writes and reads (47), the playout (38) and the servo loop (31), which only the time base's unit testbench runs |
| reference model tests | 228 pass |
| Murphi models of the playout slot protocol | pass, every must-fail variant fails; the models have no basic-frame field, flow hold, time-load marks, sweep or slot length |
| planted faults | 10 of 10 caught (one in the constraints), in CI; a line whose text occurs more than once is found by its neighbours |
| four-state run in Icarus | passes, no unknown control output after reset |
| captures of logic that another clock's reset clears (`make resets`) | none on the netlist of `4dd2fb1` (release run, and in CI); the check named 114 on the netlist of `cd287ba` and 79 on `352c3c2` |

## Known issues

Each item says what is missed and why. Items marked CI are failing checks
that CI runs and lists in `tests/known_misses.txt`; there are none at
present.

1. Timing at grade 8 is not closed, so release 1.0 is not made.
   clk_radio reaches 102.50 MHz of 125 on the committed seed 6 of
   `f1fdd50` and 92.12 MHz on seed 14, the only other seed of the release
   that routed; clk_packet is met on seed 6 (105.79 MHz) and 7.7 % short
   on seed 14 (92.33 MHz). Both are below the figures of `90dc37a`
   (108.27 and 102.10 MHz on the committed seed, 91.67 and 99.46 MHz on
   the second), so the layout of `4dd2fb1`, which carries the playout's
   slot length from the steering term, misses the figures stated before
   on clk_radio of the committed seed and clk_packet of the second. Seed 6's worst clk_radio path is
   link 0's playout, from its ECC syndrome into the output queue, 0.75 ns
   of logic in 9.76 ns; seed 14's is the time base's load value into the
   master's own step subtraction over an 8.46 ns net that also feeds the
   eight time copies. Both are routing, not logic. Three kinds of attempt,
   each with its run record, left clk_radio short: cutting the routing
   demand (the host split into a hub and two side stations,
   `runs/full-g8-81b4e91.md`, the smaller image of `90dc37a` and the slot
   length moved onto the load wires, `runs/full-g8-f1fdd50.md`), locality
   (whole units held to their halves or to one box per link,
   `runs/full-g8-units-3c65a41.md`) and the placer and router comparison
   (the heap placer never legalizes the image, and did not within 40
   minutes at densities of 0.8 and 0.7, and `--tmg-ripup` never finished
   its timing passes, `runs/full-g8-01029d0.md`), besides the earlier
   floorplans and pipelining. The remaining paths are long nets through a
   die that is 77 % full, so what would be needed is a smaller image or a
   floorplan that keeps each link's receiver, mapper and encoder together
   without stalling the router (known issue 3).
2. Hold is checked only as nextpnr checks it: within each clock, with zero
   skew on the global clocks and one delay corner. Hold between clocks is
   checked by `make crossings` only for the crossings it classifies, and
   nextpnr models the global and edge clock trees without delay, so the
   crossing check takes a zero tree delay for the 10 reset inputs that a
   global reset reaches through a LUT, as for every clock pin. Clocks
   derived through logic are timed with the wrong sign, so the timing
   report rejects them (`make timing-selftest` shows the report failing on
   a planted hold violation).
3. The floorplan routes only as two overlapping halves, and then only on
   some seeds: two of four on `01029d0`, none on `c6922ac`, seeds 3 and 7
   of eight on the netlist of `90dc37a`, and seeds 6 and 14 of 26 on that
   of `4dd2fb1` (the others reached a least overuse of 8 to 1,516 wires
   and then diverged). The overuse that stalls a seed
   now lies in the middle of the die, led by the host hub's register-bus
   nets and the servo. Tighter regions (each side's links and MACs apart,
   halves that meet in the middle, bands of rows for each link's lane
   logic, a band for the host, whole units by name, one box per link)
   left 20 to 2,600 overused wires or could not be placed. Anchoring the
   host's two side stations to their halves left three of four seeds
   diverging (`runs/full-g8-81b4e91.md`), so the stations are left free.
   A smaller netlist is not by itself more routable: one 3,700 logic
   cells smaller (new statistics counters and a LUT map of narrow compares)
   routed on none of eight seeds and was taken back.
4. The host split did not cut the design. On the netlist of `81b4e91`
   the hub and its two side stations take 9,714 LUT equivalents and 9,469
   flops against 7,800 and 7,917 for the single host, because each
   station keeps its own radio configuration crossing, statistics and
   management-word logic, and the registered bus adds stages. With the receiver's eye centring the image
   grew from 57,813 to 62,569 logic cells, and to 64,113 (77 % of the
   device) on `01029d0` with the link stages added back. The estimates of
   the requirements are not targets, but the host is 3.9 times its
   estimate and the time base with its eight replicas 4.2 times.
5. The release run (`make sim-full`, outside CI) fails on the RTL of
   `d4fefb3`, as on `c6922ac` and `01029d0`, with 256 errors: the first packet that link 5 releases, at 406.6 us, is
   one that the reference model expects as idle. The design's counts are
   those of the passing run on `84bcf8e` (456,429 data and 2,560 idle
   words, every link within -1.0 to +0.9 ns of L), so the likely cause,
   found by comparing the counts and not traced, is the model's start
   rule after its lock band was set from the training range, not the
   RTL.
6. A port reset in mid-frame now releases the classifier and ends the
   frame at the cut. A cut radio frame is counted twice, as flushed by the
   MAC and as misdirected by its playout, and a cut host frame reaches the
   host ring as a short frame, because the host stream has no abort.
7. A change of a link's receive flow holds that link's frames for
   655.35 us, which covers L up to 655.6 us. Both links of a swap lose
   about 32 packets, counted as idle slots, and the held frames are
   counted with "destination down". Between two boxes the receive flows
   must be committed first, which is specified but not simulated, and the
   hold is not in the Murphi models.
8. The grade-7 image is not built: the 62.5 MHz radio core and its phase
   marker clocking are planned in the specification only.
9. The second header timestamp is not built.
10. The RGMII receive budget uses an FPGA input requirement of 0.52 ns that
   is assumed. The data sheet's table for the centred DDRX1 input
   (GDDRX1_RX.SCLK.Centered) was not among the references at hand, so the
   budget's margin of 0.58 ns rests on that assumption. A port reset reaches the
   MAC two port-clock cycles late and only while that clock runs.
11. Adding checks of REF_FREQ to the host unit testbench makes Verilator
    5.046 emit C++ that does not compile (an undeclared fork variable), so
    that register is checked by the reference-monitor and time-base
    testbenches and the registers case, not by the host testbench.
12. The scheduler's frame spacing allows 48 bytes of overhead per frame.
    56 would cover a VLAN tag, but breaks the down-port bound of the
    scheduler testbench, so it stays at 48.
13. The static placer never legalizes the host hub alone (its block RAMs
    stay overlapped), so `make ooc-host` places the hub with the heap
    placer and the other units with the static placer.
14. A unit placed alone (`make ooc-<unit>`) is timed between its own
    registers only, not from its input ports, so a path that starts
    outside it, such as the route from a time copy into link_tx's local
    copy of the low time byte, shows only in the full image.
15. The netlist smoke test simulates a netlist with the simulation training
    dwell; `make sim-netlist-flow` covers the release netlist at about 22
    minutes. Neither compares the counters.
16. The top-level simulation with the transport-delay DELAYF model is
    slower by about half again (not measured cleanly). The CI rehearsal
    of `9927f77` took 698 s, with each of the 15 top-level cases at 116 to
    222 s and the pack check at 389 s, while no other run shared the
    machine.
17. The packet-reset clear into link_tx has no testbench case, because
    zero-delay simulation cannot show it; the reset-capture check is its
    evidence, failing before the repair and passing after it.
18. Limits of the playout repairs, stated in the specification: a time
    load of less than 307.2 us can cost two realignments, and at -50 ppm
    the end of the window lies within 8 ns of 15 slots, so the largest L
    of the specification is slightly optimistic there.
19. A link_rx framing move costs one hyperframe (81.92 us) of words and a
    mapper restart at sequence 0, and so does a bit error that forms a
    K28.5 with correct disparity, without a retrain. The correction that
    counts an error in the last cycle of the retrain window has no case of
    its own.
20. A host frame that a ctrl reset empties from the receive ring after
    the classifier counted it as taken is not counted as dropped. The MAC
    word FIFO needs its read reset to last three write-clock cycles, which
    the transmit reset (microseconds) meets, and nothing checks it. The
    reset-capture check groups findings by the names and line numbers
    that synthesis gives, so an edit that moves a listed line fails the
    check until the list follows it. The playout case of a time step back
    passes without the repair when the testbench's own transmitter takes
    the words; only the build with link_tx shows the lock-out.
21. The MAC addresses reach the mappers from the hub in `clk_packet` and
    are taken per frame, while latency and transmit flow are taken per
    packet in `clk_radio`, so a packet that waited in a mapper's buffer
    across a commit can carry the new addresses with the old latency and
    flow (stated in the interface document). The top-level testbench never
    writes the MAC addresses, so the hub-to-mapper path is covered by the
    mapper and host unit testbenches only.
22. The playout placed alone reaches 160.38 MHz on clk_radio on seed 7,
    short of a third above 125 MHz, on its scan path from `scan_hot`
    through seven LUTs to `slot_stale`. On the committed seed 6 the same
    RTL reaches 189.47 MHz. The path was not changed by `4dd2fb1`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | design, by unit (`link`, `packet`, `mac`, `switch`, `host`, `top`, `common`) |
| `constraints/` | pin, I/O standard and clock constraints |
| `sim/` | top-level testbench, unit testbenches, ECP5 behavioural models and the netlist simulation (`sim/netlist/`) |
| `model/` | bit-exact Python reference model and case generator |
| `formal/` | Murphi models |
| `flow/` | synthesis, place and route, checks, CI runner and planted-fault script |
| `runs/` | records of the runs that decided something |
| `tests/cases/` | case definitions written by the project |
| `tests/model/` | the reference model's unit tests |
| `tests/mutants/` | the planted-fault table |
