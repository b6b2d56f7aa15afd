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

Release 1.0 is not made, because no place-and-route run meets every clock
and, since the repairs of `c6922ac`, none routes (known issue 1). `make
release` was run from a fresh clone of `c6922ac` with an empty home
folder. It placed the committed seed and three others side by side, each
was stopped at the 80-minute limit without converging, and the release
failed with no bitstream written (4,808 s, `runs/full-g8-c6922ac.md`).

Place-and-route figures come from that release run of `c6922ac`, the last
commit that changed the RTL or the flow's place-and-route step; the
routed figures of the table (clocks, hold, crossings) are those of
`01029d0` (`runs/full-g8-01029d0.md`), the last commit that routed, and
each row names its commit. CI results come from the CI rehearsal of
`9927f77` on a clean clone with an empty HOME, which passed in 698 s. The runs outside CI
(long, host and two-box cases, the release simulation, coverage, the
netlist smoke test and the Murphi models) were made on the RTL of
`c6922ac`. The commits after it change documents and run records only.
Earlier runs are recorded in `runs/`.

| item | state |
|---|---|
| all units at full size (8 links, 4 ports) in one top level with every pin | built, lints clean, synthesizes and packs in CI |
| flops merged across links or ports by synthesis | none (`make merges`, in CI and in the release run) |
| place and route, grade 8, static placer, router2 | `c6922ac`: 67,283 TRELLIS_COMB (80 %), 51,878 flops, 122 DP16KD, 4 MULT18X18D, 77 I/O; no seed routed: the least overuse was 412, 727, 2,411 and 2,741 wires on seeds 1 to 4, each then rose and was stopped at 4,800 s. `01029d0`: 64,113 TRELLIS_COMB (77 %), routed on seeds 1 and 4 (2,787 and 2,788 s) |
| clk_radio 125 MHz | not met: `c6922ac` not routed, 85.89 to 92.07 MHz estimated after placement; `01029d0` 93.26 MHz on seed 1, 97.80 MHz on seed 4; the best of any commit is 106.56 MHz (`0145aae` seed 4) |
| clk_packet 100 MHz | not met on `c6922ac` (not routed, 76.07 to 87.18 MHz after placement); `01029d0` met on seed 1 (101.98 MHz), 77.18 MHz on seed 4 |
| RXC 0 to 3, 125 MHz | `01029d0`: met on both routed seeds (158.9 MHz and up) |
| clk_rgmii_tx 125 MHz | `01029d0`: met on both routed seeds (138.70, 142.15 MHz) |
| clk_ctrl, clk_ref, clk_osc, clk_lane_right | `01029d0`: met on both routed seeds |
| hold | `01029d0`: 0 violations on both routed seeds (nextpnr's check within each clock, known issue 2) |
| edge clocks on dedicated PLL routes | `01029d0`: met, both sides, 0.150 ns, no general routing (release run) |
| clock-domain crossings against their bounds in the routed delays (`make crossings`) | not run on `c6922ac` (no routed seed). `01029d0`: pass on both routed seeds: 3,693 crossings, the tightest a phase crossing with 1.89 ns to spare (seed 4) and a Gray pointer spread of at most 0.89 ns; `make crossings-selftest` catches the planted long route and pointer skew on both |
| units out of context, a third above each clock, grade 8, seed 1 | met: link_tx 192.90 (RTL of `33d395b`), link_rx 177.24 (`3e55f53`), playout 186.81 radio and 160.64 packet (`352c3c2`), mac_tx 200.24 RGMII transmit and 147.04 packet, time base 218.20 radio, 117.86 ctrl and 115.05 ref (these two on the RTL of `1f00df0`), classifier 169.03 (`3af3356`, not rerun since its ring-down synchronizer), host hub 115.06 ctrl, 176.34 packet and 263.92 radio (heap placer, RTL of `01029d0`, not rerun since the receive-window bound), side station 179.28 radio, 188.68 packet and 124.18 ctrl and mac_rx 252.14 RXC and 170.42 packet (RTL of `81b4e91`; the station's capture HFN has lost its reset since), mapper 181.4 radio and 158.9 packet, scheduler 182.1 (RTL unchanged since `0145aae`). Placed alone, a unit is not timed from its input ports, and the worst clk_radio paths of `01029d0` start at the time copy outside link_tx |
| unit testbenches (common, resets, clocking and servo, link, mapper and playout, MAC with structure check, classifier and scheduler, host and reference monitor) | pass, with the cases of a steered counter at +50 and -50 ppm, time steps back, large time loads, a frame cut by a ring reset, link_rx framing moves and bit-error K characters, a capture's HFN through a radio reset and the receive window's bound |
| top-level testbench, 15 CI cases | all pass |
| long top-level cases (`make sim-long`) | refreset, refstop, linkloss1ms and ppsloss pass (668 s, two at a time); ppsloss also passed at simulator seeds 1, 2, 3 and 7 on `5247d10` |
| host cases (`make sim-host`) | hostring, mgmtwords, hostframes, registers and mgmtrelink pass (802 s, two at a time) |
| two-box runs (`make sim-pair`) | pair and pairdrift pass (479 s, two at a time); with the far reference 0.1 ppm fast every link's latency moves by -100.0 ps a ms as due, over 794 samples, with no realignment |
| release run at the minimum latency, 5 ms (`make sim-full`) | fails (known issue 5): 456,429 data words and 2,560 idle words, every link within -1.000 to +0.860 ns of L, the same counts as the passing run on `84bcf8e`, but the first packet that link 5 releases (256 words from radio word 1,773, at 406.6 us) is one the model expects as idle |
| netlist smoke test (`make sim-netlist`) | passes (steady case and its packet check; synthesis 366 s, netlist 55 s, build 472 s, run 39 s); `make sim-netlist-flow` (the release netlist itself) passed on the tree of `4f762f0` and was not rerun |
| line coverage of `rtl/` by the top-level testbench (`make coverage`) | 93.3 % (3,332 of 3,571 lines, 92.4 % when every point of a line must run) over the 15 CI cases and the five host cases, no run failing, 1,889 s two at a time; meets the 90 % target. The lines missed most are in the host's global register writes and reads (47), the playout (38) and the servo loop (31), which only the time base's unit testbench runs |
| reference model tests | 228 pass |
| Murphi models of the playout slot protocol | pass, every must-fail variant fails; the models have no basic-frame field, flow hold, time-load marks or sweep |
| planted faults | 10 of 10 caught (one in the constraints), in CI; a line whose text occurs more than once is found by its neighbours |
| four-state run in Icarus | passes, no unknown control output after reset |
| captures of logic that another clock's reset clears (`make resets`) | none on the netlist of `c6922ac` (in CI); the check named 114 on the netlist of `cd287ba` and 79 on `352c3c2` |

## Known issues

Each item says what is missed and why. Items marked CI are failing checks
that CI runs and lists in `tests/known_misses.txt`; there are none at
present.

1. Timing at grade 8 is not closed, so release 1.0 is not made, and
   since the repairs of `c6922ac` the image does not route. None of the
   four seeds of the release run of `c6922ac` converged within 80 minutes
   (the least overuse was 412 wires, on seed 1), and after placement
   clk_radio was estimated at 85.89 to 92.07 MHz and clk_packet at 76.07
   to 87.18 MHz (`runs/full-g8-c6922ac.md`). The repairs grew the image
   from 64,113 to 67,283 logic cells (80 % of the device), most of it in
   the eight playouts. On `01029d0`, before them, clk_radio reached
   93.26 MHz (seed 1) and 97.80 MHz (seed 4) of 125, clk_packet missed
   on seed 4 (77.18 MHz), and seeds 2 and 3 did not route. The best
   clk_radio of any commit is 106.56 MHz (`0145aae` seed 4). Three kinds of attempt, each with its run record, left it
   short: cutting the routing demand (the host split into a hub and two
   side stations behind a registered bus, which took 30 % of the nets and
   half their length out of the middle but grew the image to 77 % of the
   logic cells, `runs/full-g8-81b4e91.md`), locality (whole units held to
   their halves or to one box per link, the stations held to their
   halves, `runs/full-g8-units-3c65a41.md` and `runs/full-g8-81b4e91.md`)
   and the placer and router comparison (the heap placer never legalizes
   the image, `--tmg-ripup` never finished its timing passes, same
   records and
   `runs/full-g8-01029d0.md`), besides the earlier floorplans and
   pipelining. The limiting clk_radio path is now each link transmitter's
   start test, fed from its time copy and spread over 40 rows along the
   lane pins (9.25 ns of routing in 10.72 ns), and the stopped runs fail
   in the congested lower right, among links 4 and 5's mappers and port
   2's MAC, and around the host. What would be needed: a start test that
   takes a registered time reading, the mappers' code and record buffers
   in block RAM instead of wide distributed-RAM buses, and a smaller
   image, with the playout's new 32-bit compares folded onto the
   differences the ring already keeps.
2. Hold is checked only as nextpnr checks it: within each clock, with zero
   skew on the global clocks and one delay corner. Hold between clocks is
   checked by `make crossings` only for the crossings it classifies, and
   nextpnr models the global and edge clock trees without delay, so the
   crossing check takes a zero tree delay for the 10 reset inputs that a
   global reset reaches through a LUT, as for every clock pin. Clocks
   derived through logic are timed with the wrong sign, so the timing
   report rejects them (`make timing-selftest` shows the report failing on
   a planted hold violation).
3. The floorplan routed only as two overlapping halves, and then not on
   every seed (two of four on `01029d0`, none on `c6922ac`). Tighter regions (each side's links and MACs apart, halves
   that meet in the middle, bands of rows for each link's lane logic, a
   band for the host, whole units by name, one box per link) left 20 to
   2,600 overused wires or could not be placed. Anchoring the host's two
   side stations to their halves left three of four seeds diverging
   (`runs/full-g8-81b4e91.md`), so the stations are left free.
4. The host split did not cut the design. On the netlist of `81b4e91`
   the hub and its two side stations take 9,714 LUT equivalents and 9,469
   flops against 7,800 and 7,917 for the single host, because each
   station keeps its own radio configuration crossing, statistics and
   management-word logic, and the registered bus adds stages. With the receiver's eye centring the image
   grew from 57,813 to 62,569 logic cells, and to 64,113 (77 % of the
   device) on `01029d0` with the link stages added back. The estimates of
   the requirements are not targets, but the host is 3.9 times its
   estimate and the time base with its eight replicas 4.2 times.
5. The release run (`make sim-full`, outside CI) fails on `c6922ac`, as on
   `01029d0`, with 256 errors: the first packet that link 5 releases, at 406.6 us, is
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
17. With no routed seed on `c6922ac`, the routed checks (timing, hold,
    crossings, clock routes and pins against the routed configuration)
    have not seen the new synchronizers of the playout, the MAC transmit
    side and the time base. The packet-reset clear into link_tx has no
    testbench case, because zero-delay simulation cannot show it; the
    reset-capture check is its evidence, failing before the repair and
    passing after it.
18. Limits of the playout repairs, stated in the specification: until the
    ring has measured the slot length after a reset (at the ninth slot
    after its first alignment, when that slot carries data), at 50 ppm
    more than three lost packets in a row can realign it; a time load of
    less than 307.2 us can cost two realignments; and at -50 ppm the end
    of the window lies within 8 ns of 15 slots, so the largest L of the
    specification is slightly optimistic there. The steered-loss cases
    lose their run after 11 released slots, so the first-measurement
    limit has no case of its own.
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
