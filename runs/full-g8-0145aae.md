Full design at grade 8, commit 0145aae
======================================

This netlist holds every fix made after ``4425a9b``: the 32-bit ring and
release times, the ctrl reset on a global network, the host's management
words read through a block RAM output register, the classifier's flow
hold, fill-word counting at both ends of a link and the MAC's packet-reset
fix. Synthesis gave 46,781 flops, 37,220 LUT4, 6,322 CCU2C, 776
TRELLIS_DPR16X4, 115 DP16KD and 4 MULT18X18D, with no flops merged across
links. It was placed four times with the committed floorplan (the two
halves and the host's per-link management logic on its link's side) and
twice with the two halves alone, then four times with wider anchoring.

=================  ===============  ===============  ===============  ===============
floorplan          seed 1           seed 2           seed 3           seed 4
=================  ===============  ===============  ===============  ===============
halves and mgmt    routed, 1,904 s  stopped, 1,285   stopped, 1,092   stopped, 1,850
                                    overused (152)   overused (136)   overused (96)
halves alone       stopped, 2,577   --               --               routed, 1,680 s
                   overused (73)
=================  ===============  ===============  ===============  ===============

Every routed run converged steadily (seed 1: 401 overused wires at
iteration 20, 39 at 50, 0 at 153). Every stopped one reached a low point of
85 to 378 wires and then rose again.

=============  ======  ===========================  ===========================
clock          target  halves and mgmt, seed 1      halves alone, seed 4
=============  ======  ===========================  ===========================
clk_radio      125     105.60 (-1.47 ns)            106.56 (-1.38 ns)
clk_rgmii_tx   125     118.93 (-0.41 ns)            145.96
clk_packet     100     103.10                       103.48
clk_ctrl       50      65.86                        82.80
RXC 0 to 3     125     187.8, 214.0, 200.4, 199.9   222.0, 245.0, 166.7, 207.3
other clocks           met                          met
hold                   0 violations                 0 violations
=============  ======  ===========================  ===========================

clk_radio at 106.56 MHz is the best so far (103.09 MHz on ``a552505``),
clk_packet and the receive clocks are met on both routed seeds, and the
edge clocks stay on their dedicated routes (0.150 ns).

Worst paths:

- clk_radio, seed 4: from a register of link 1's receiver at (32,33)
  through 4.61 ns of routing to a LUT at (64,45) and 3.43 ns more to a
  carry chain and register at (91,66), on the far side of the die. Both
  ends are in ``link_rx`` (``tap_correction`` into the word's stamp
  offset). The floorplan anchors only cells that drive a net of their own
  unit, so this logic was free to leave its half.
- clk_radio, seed 1: inside link 3's receiver, from (28,9) down to row 52
  and back to row 13 through four LUTs.
- clk_rgmii_tx, seed 1: port 1's transmit word FIFO, its write-pointer
  synchronizer and read enable into the head-word register, 2.1 to 2.7 ns
  per net.

We then anchored every logic cell named after its unit, not only the cells
that drive its nets (about 35,000 cells a half instead of 14,500), so that
logic like the receiver path above could not leave its half. Seeds 1 to 3
diverged early (4,130, 2,326 and 3,364 overused wires at iterations 54, 39
and 57). Seed 4 routed in 2,095 s, but clk_radio fell to 64.71 MHz: its
worst net, inside link 0's mapper, took 11.64 ns to cross three rows, a
detour around congestion that the denser halves had made. clk_packet held
at 100.14 MHz and the other clocks were met, hold 0. The wider anchoring
was not kept, and the committed floorplan stays as above.

``full-g8-0145aae-placement.png`` shows seed 4 of the halves alone by unit.
