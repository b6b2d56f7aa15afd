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

## Running

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It lints the design and the testbench, runs the unit testbenches,
the reference model's tests, the top-level testbench on the CI cases, the
four-state run in Icarus, the planted-fault check and the pin and clock
checks, and synthesizes the whole design and packs it for the device
(`nextpnr-ecp5 --pack-only`). Checks run side by side through
`flow/ci.py`. A failing check fails CI unless it is listed in
`tests/known_misses.txt` with its reason, and every listed miss is also in
the known issues below.

| target | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make flow` | full-size synthesis with the merged-flop check, place and route at grade 8 on the committed seed with the floorplan, timing (hold included), clock-route and pin checks, placement pictures and bitstream |
| `make pnr-seeds` | the committed seed and three others |
| `make timing-selftest`, `make pins-selftest` | the timing report and the pin check run on planted bad inputs and must fail on each |
| `make sim-long`, `make sim-pair`, `make sim-full` | the long top-level cases, the two-box run and the release run, outside CI |
| `make sim-host` | the top-level cases of management words, host frames and MDIO, outside CI |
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
(Debian's `imagemagick`).

## Status

Place-and-route figures come from commit `a552505` with the floorplan of
`9e30a19` (four seeds, run record `runs/full-g8-a552505.md`). The later RTL
(the MAC's receive pipeline, events registered beside each link, the
mapper's record write) was placed and routed at `4425a9b`, where no seed
finished routing (`runs/full-g8-4425a9b.md`), so the last complete figures
are for `a552505`. Commits `1fff567` (one flag of the mapper's record
moved out of a register that synthesis merged across links) and
`7379b45` (the playout's read pipeline) are not in a full run either.
Out-of-context figures are for the RTL of `7379b45` unless a row says
otherwise, and test results come from the CI rehearsal of `7379b45` on a
clean clone with an empty HOME (1,124 s). Later commits change only
documents and run records. Earlier runs are recorded in `runs/`. No seed
meets every clock.

| item | state |
|---|---|
| all units at full size (8 links, 4 ports) in one top level with every pin | built, lints clean, synthesizes and packs in CI |
| flops merged across links or ports by synthesis | none (`make merges`, in CI; it fails on the netlist of `1f0bbb0`) |
| place and route, grade 8, static placer, router2, two overlapping halves | `a552505`: all four seeds route in 37 to 43 min on a shared machine; 55,496 LUT4 (66 %), 45,421 flops, 114 DP16KD, 4 MULT18X18D, 77 I/O. `4425a9b`: no seed finished routing |
| clk_radio 125 MHz | not met: best 103.09 MHz (`a552505` seed 4), 91.3 to 93.2 MHz on the other seeds |
| clk_packet 100 MHz | met on seeds 1 and 2 of `a552505` (107.84, 106.45 MHz); 94.6 and 94.7 MHz on seeds 3 and 4 |
| RXC 0 to 3, 125 MHz | met on seeds 2 and 4 of `a552505`; RXC 0 misses by 0.06 and 0.16 ns on seeds 1 and 3 |
| clk_rgmii_tx, clk_ctrl, clk_ref, clk_osc, clk_lane_right | met on every routed seed |
| hold | 0 violations on every routed seed (nextpnr's check within each clock, known issue 2) |
| edge clocks on dedicated PLL routes | met, both sides, 0.150 ns, no general routing (run of `b123631`) |
| units out of context, a third above each clock, grade 8, seed 1 | met: link_rx 185.6, link_tx 176.3, mapper 196.7 radio and 152.5 packet, classifier 172.8, scheduler 182.1, timebase 206.4 radio, 109.2 ctrl and 113.3 ref, mac_rx 275.2 RXC and 160.4 packet, mac_tx 175.0 and 151.1 MHz (the MAC figures from a one-MAC harness, before TX_CTL took its reset), playout 169.9, 176.5 and 173.8 radio and 161.0, 185.6 and 161.1 packet on seeds 1 to 3. Not met: host 159.7 MHz on clk_radio against 166.7 |
| unit testbenches (common, resets, clocking and servo, link, mapper and playout, MAC with structure check, classifier and scheduler, host) | pass |
| top-level testbench, 15 CI cases | 13 pass; packetreset and flowswap fail on design faults (known issues 4 and 5) |
| long top-level cases (`make sim-long`) | not run on this commit; during development, at seed 7 on a tree near `a552505` with uncommitted MAC and playout edits, refreset, refstop and ppsloss passed and linkloss1ms failed |
| two-box run (`make sim-pair`) | not run on this commit; on `341d5f0` it failed on one cut word (known issue 9) and passed with a cut-word excuse added to the checker |
| release run at the minimum latency, 5 ms (`make sim-full`) | on `b12337b`: 456,429 data words exact and within -1.00 to +0.86 ns of L, but the case fails on 70 unused impairment lines (known issue 9) |
| reference model tests | 215 pass |
| Murphi models of the playout slot protocol | pass, every must-fail variant fails (not rerun since the start rule changed; the models have no basic-frame field) |
| planted faults | 9 of 9 caught (one in the constraints), in CI |
| four-state run in Icarus | passes, no unknown control output after reset |

## Known issues

Each item says what is missed and why. Items marked CI are failing checks
that CI runs and lists in `tests/known_misses.txt`.

1. Timing at grade 8 is not closed. The best clk_radio is 103.09 MHz
   (`a552505` seed 4), and clk_packet and RXC 0 miss on two seeds of four.
   The worst clk_radio paths there were receivers stretched between their
   lane pins and the logic they feed, a receiver event routed through
   logic to the host's counters, and the mapper's record write enable;
   clk_packet missed at the classifier's flow compare and at a port's
   down flag through the scheduler into a mapper's ready. The events and
   the mapper were fixed in `4425a9b`, but that netlist, about 1,800 flops
   larger (the mappers' registered records, the MAC's receive pipeline and
   the event registers), did not finish routing on any seed, so these
   fixes are not yet measured at full size. Causes found and fixed on the
   way, each in a run record: flops merged across links by synthesis,
   relink bits ORed into reset pins across the die, the classifier's
   broadcast to the rings and its decision behind its register, the time
   load fanned out to every time copy, the MAC's receive commit and reset
   fan-out, events routed through logic to the host, and the mapper's
   record write enable.
2. Hold is checked only as nextpnr checks it: within each clock, with zero
   skew on the global clocks and one delay corner. Hold between clocks is
   not checked, and clocks derived through logic are timed with the wrong
   sign, so the timing report rejects them (`make timing-selftest` shows
   the report failing on a planted hold violation).
3. The floorplan routes only as two overlapping halves. Tighter regions
   (each side's links and MACs apart, halves that meet in the middle, or
   bands of rows for each link's lane logic) left 20 to 2,600 overused
   wires after many router iterations on most seeds.
4. Top-level case packetreset fails (CI). A packet-domain reset empties the
   MAC transmit FIFOs under the line sides, so the frame each port is
   sending leaves cut, with a bad FCS. The specification keeps the line
   sides through this reset.
5. Top-level case flowswap fails (CI). Frames stamped with the old flow
   numbers before a COMMIT meet the new table and are accepted by the
   other link's ring, whose flow now matches (257 wrong words each way,
   not counted as drops). The review's fix for R8 does not cover frames
   in flight.
6. Long case linkloss1ms failed: the link relocked in time, but about
   200 us later a bit error corrupted a packet and the link retrained. The
   cause is not found (the 32-cycle training dwell of the simulation and
   the lane wander are suspects).
7. When a lane is lost in mid-packet, the rest of that packet goes out as
   zero words and is not counted. The testbench accepts them as idle.
8. The reference-loss flag needs 1,024 `clk_osc` cycles (about 106 us), so
   the 100 us reference stop of review finding R9 never sets it; the PLL
   loss flags are set.
9. The two-box run fails on the one word cut when the far box's lanes drop
   at its radio reset, because the checker does not yet excuse a word that
   a lane hold cuts but that still decodes. The release run fails because the
   model writes impairment lines for packets beyond the 5 ms run (70
   unused lines), although every word checked was exact.
10. Management words and host frames have unit tests (substitution and
    its counter, frames both ways across the clocks, MDIO against a PHY
    model) but no top-level case yet, and the top-level testbench has no
    MDIO model connected.
11. A steered time counter drifts against the line rate, so two boxes whose
    references differ in frequency would force a realignment of the
    playout at every 8 ns of drift, about every 160 us at 50 ppm. Not
    tested.
12. link_tx can start an aligning word one UI late, counted as a slip, when
    a 6 or 10 ns counter step falls in its start cycle. The playout lead
    case runs the counter at a flat 8 ns to avoid it. The specification
    gives 312 ns for the transmit lead, and 288 ns was measured as enough.
13. The grade-7 image is not built: the 62.5 MHz radio core and its phase
    marker clocking are planned in the specification only.
14. The second header timestamp is not built.
15. The servo locks only after the host has loaded a whole second through
    NEXT_PPS, and a ctrl reset clears its term. The reference monitor
    shows presence only, not a frequency count. The time base (746 LUTs and
    778 carry LUTs) and the host (5,242 LUT4, 1,089 carry, 18 DP16KD)
    exceed their estimates of 800 and 2,500 LUTs and 16 block RAMs; the
    estimates are not targets.
16. The RGMII receive budget uses an FPGA figure of 0.52 ns for the centred
    DDR input that is assumed, not checked against the data sheet. A port
    reset reaches the MAC two port-clock cycles late and only while that
    clock runs.
17. The host misses the out-of-context target on clk_radio (159.7 MHz
    against 166.7): the management-word block RAM's clock-to-output into
    a register, with 2 ns of routing. The playout met it by reading its
    ring through the block RAM's output register, whose DP16KD blocks are
    instantiated by hand; their pin wiring was checked once by a script,
    and they are not simulated as a netlist (item 19).
18. Routed delays of the clock-domain crossings are not checked against
    their bounds by the flow.
19. The synthesized-netlist smoke test does not run: Verilator's compile of
    the netlist did not finish within an hour on two cores.
20. Line coverage of the testbench is not measured.
21. The flow step of synthesis takes about 10 minutes on this machine, and
    the fifteen top-level cases and the host testbench take most of the
    rest of the CI time aim.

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
