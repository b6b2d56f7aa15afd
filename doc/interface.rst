=========
Interface
=========

The mapper is seen through its eight lanes in each direction, four RGMII
ports, the reference and PPS inputs, and an SPI register port with an
interrupt. The rates, windows and budgets behind what is seen here are
derived in *Specification*.

Pins
====

The exact sites, banks and I/O standards are in the constraints file under
``constraints/``. The behaviour at each pin is:

======================  ===  =====  ==========  ===========================================================
pin                     dir  count  standard    behaviour
======================  ===  =====  ==========  ===========================================================
``clk_ref``             in   1      LVCMOS33    25 MHz reference, runs the PLLs and the time of day
``pps``                 in   1      LVCMOS33    pulse per second, rising edge used, fixed phase to
                                                ``clk_ref`` assumed
``link_rx[7:0]``        in   8      LVDS        500 Mb/s 8b/10b lanes, 100 ohm termination in the pad
``link_tx[7:0]``        out  8      LVDS        500 Mb/s 8b/10b lanes, held low while the link or the
                                                radio domain is in reset, then idle hyperframes until
                                                the first aligned word
``rgmii_rxc[3:0]``      in   4      LVCMOS25    PHY receive clocks, 125 MHz, RGMII-ID timing
``rgmii_rx_ctl[3:0]``   in   4      LVCMOS25    receive control, DDR
``rgmii_rxd[15:0]``     in   16     LVCMOS25    receive data, bits 4p+3 to 4p for port p, DDR
``rgmii_txc[3:0]``      out  4      LVCMOS25    125 MHz, edge-aligned with the data
``rgmii_tx_ctl[3:0]``   out  4      LVCMOS25    transmit control, DDR
``rgmii_txd[15:0]``     out  16     LVCMOS25    transmit data, bits 4p+3 to 4p for port p, DDR
``mdc[1:0]``            out  2      LVCMOS25    PHY management clock, bus 0 left and 1 right,
                                                2.08 MHz during an MDIO frame, low otherwise
``mdio[1:0]``           i/o  2      LVCMOS25    clause 22 data with pull-up, driven by the FPGA
                                                except in a read from its turnaround on
``phy_reset_n[1:0]``    out  2      LVCMOS25    low while the ctrl domain is in reset
``spi_sck``             in   1      LVCMOS33    SPI clock, mode 0, up to 10 MHz
``spi_cs_n``            in   1      LVCMOS33    chip select, pull-up
``spi_mosi``            in   1      LVCMOS33    data in
``spi_miso``            out  1      LVCMOS33    data out, high impedance except during a read's data
``irq_n``               out  1      LVCMOS33    low while a STICKY bit and its enable are both set
======================  ===  =====  ==========  ===========================================================

Links
-----

Each link carries hyperframes of 64 basic frames of 16 words, with K28.5 as
the first character of basic frame 0 and no other K character. The word and
character order is as in *Unit interfaces*. A receive link trains and locks
on its own, and the far end releases every word at exactly the latency that
the near end's LATENCY register set for the link. A lost packet is sent as idle words (0x00000000) with K28.5
still restored at basic frame 0, word 0, character 0.

After a reset or relink of the transmit side the lane is held low, then
carries idle hyperframes on a framing of their own until the first released
word, which puts the framing back on the UI it had before the reset. The
packet being released when the reset begins is cut there, and its remaining
words are not sent.

Release starts, after a reset or relink and after every realignment, only
on a packet that begins at basic frame 0. The first released word is then
word 0 of basic frame 0 and carries K28.5, so a radio unit that aligns on
commas alone takes up the restored framing on that word. Up to three
packets ahead of it are discarded and counted.

A management send (MGMT_TX) replaces the far end's 32 management words of
one hyperframe on the link with the host's buffer. This is the one case in
which the released stream differs from the stream that the far end
received.

Ports
-----

Port p carries links 2p and 2p+1. A radio frame is 1,056 bytes plus FCS,
sent as Ethernet II with EtherType 0x88B5, version and type 0x10 and the
mapper header given in *Unit interfaces*. The transmitter adds preamble and
FCS and leaves a 12-byte gap. The receiver drops a frame with a length
error, a bad FCS, RX_ER on any byte after its SFD or no room in its FIFO,
and counts it once, as the first of length error, FCS error (RX_ER
included) and overflow. Frames that are not radio frames of an enabled link's flow
are dropped and counted. A packet or port reset empties the receive FIFO,
and each frame it held that the classifier had not taken whole is counted
as flushed in the packet domain.

Package pins
============

Every package pin of the design has one row below. Its ball and I/O standard
must match the constraints file and the routed design, its bank is that of
the ball in the device database, and its direction is that of the top-level
port. ``make pins`` checks the constraints against this table, and the timing
step of the flow checks the routed design. An LVDS port is listed by the ball
of its true side, and the complement ball of its pair is taken with it.

===================  ====  ====  ========  =========
port                 ball  bank  standard  direction
===================  ====  ====  ========  =========
``clk_ref``          B11   0     LVCMOS33  in
``pps``              D10   0     LVCMOS33  in
``spi_sck``          E10   0     LVCMOS33  in
``spi_cs_n``         B9    0     LVCMOS33  in
``spi_mosi``         C10   0     LVCMOS33  in
``spi_miso``         E9    0     LVCMOS33  out
``irq_n``            D9    0     LVCMOS33  out
``link_rx[0]``       A4    7     LVDS      in
``link_rx[1]``       E4    7     LVDS      in
``link_rx[2]``       A2    7     LVDS      in
``link_rx[3]``       H4    7     LVDS      in
``link_rx[4]``       C18   2     LVDS      in
``link_rx[5]``       F17   2     LVDS      in
``link_rx[6]``       K16   2     LVDS      in
``link_rx[7]``       E20   2     LVDS      in
``link_tx[0]``       C4    7     LVDS      out
``link_tx[1]``       F4    7     LVDS      out
``link_tx[2]``       C1    7     LVDS      out
``link_tx[3]``       G3    7     LVDS      out
``link_tx[4]``       D18   2     LVDS      out
``link_tx[5]``       H18   2     LVDS      out
``link_tx[6]``       C20   2     LVDS      out
``link_tx[7]``       G19   2     LVDS      out
``rgmii_rxc[0]``     H2    6     LVCMOS25  in
``rgmii_rxc[1]``     G2    6     LVCMOS25  in
``rgmii_rxc[2]``     L19   3     LVCMOS25  in
``rgmii_rxc[3]``     L20   3     LVCMOS25  in
``rgmii_rxd[0]``     J4    6     LVCMOS25  in
``rgmii_rxd[1]``     J5    6     LVCMOS25  in
``rgmii_rxd[2]``     J3    6     LVCMOS25  in
``rgmii_rxd[3]``     K3    6     LVCMOS25  in
``rgmii_rxd[4]``     L5    6     LVCMOS25  in
``rgmii_rxd[5]``     M5    6     LVCMOS25  in
``rgmii_rxd[6]``     M4    6     LVCMOS25  in
``rgmii_rxd[7]``     N5    6     LVCMOS25  in
``rgmii_rxd[8]``     L16   3     LVCMOS25  in
``rgmii_rxd[9]``     L17   3     LVCMOS25  in
``rgmii_rxd[10]``    L18   3     LVCMOS25  in
``rgmii_rxd[11]``    M18   3     LVCMOS25  in
``rgmii_rxd[12]``    R17   3     LVCMOS25  in
``rgmii_rxd[13]``    T16   3     LVCMOS25  in
``rgmii_rxd[14]``    N19   3     LVCMOS25  in
``rgmii_rxd[15]``    N20   3     LVCMOS25  in
``rgmii_rx_ctl[0]``  G1    6     LVCMOS25  in
``rgmii_rx_ctl[1]``  F1    6     LVCMOS25  in
``rgmii_rx_ctl[2]``  M19   3     LVCMOS25  in
``rgmii_rx_ctl[3]``  M20   3     LVCMOS25  in
``rgmii_txc[0]``     K2    6     LVCMOS25  out
``rgmii_txc[1]``     N4    6     LVCMOS25  out
``rgmii_txc[2]``     N16   3     LVCMOS25  out
``rgmii_txc[3]``     P19   3     LVCMOS25  out
``rgmii_txd[0]``     H1    6     LVCMOS25  out
``rgmii_txd[1]``     K1    6     LVCMOS25  out
``rgmii_txd[2]``     K4    6     LVCMOS25  out
``rgmii_txd[3]``     L4    6     LVCMOS25  out
``rgmii_txd[4]``     N3    6     LVCMOS25  out
``rgmii_txd[5]``     M3    6     LVCMOS25  out
``rgmii_txd[6]``     L3    6     LVCMOS25  out
``rgmii_txd[7]``     L2    6     LVCMOS25  out
``rgmii_txd[8]``     N18   3     LVCMOS25  out
``rgmii_txd[9]``     P17   3     LVCMOS25  out
``rgmii_txd[10]``    N17   3     LVCMOS25  out
``rgmii_txd[11]``    R16   3     LVCMOS25  out
``rgmii_txd[12]``    P20   3     LVCMOS25  out
``rgmii_txd[13]``    R20   3     LVCMOS25  out
``rgmii_txd[14]``    T20   3     LVCMOS25  out
``rgmii_txd[15]``    U20   3     LVCMOS25  out
``rgmii_tx_ctl[0]``  J1    6     LVCMOS25  out
``rgmii_tx_ctl[1]``  P5    6     LVCMOS25  out
``rgmii_tx_ctl[2]``  M17   3     LVCMOS25  out
``rgmii_tx_ctl[3]``  P18   3     LVCMOS25  out
``mdc[0]``           N2    6     LVCMOS25  out
``mdc[1]``           T19   3     LVCMOS25  out
``mdio[0]``          M1    6     LVCMOS25  i/o
``mdio[1]``          R18   3     LVCMOS25  i/o
``phy_reset_n[0]``   L1    6     LVCMOS25  out
``phy_reset_n[1]``   U19   3     LVCMOS25  out
===================  ====  ====  ========  =========

Register map
============

.. include:: registers.rst
   :start-line: 3

Where requests meet
===================

Wherever two requests can meet on one address or resource, the outcome is as
follows.

=======================================  =====================================================================
case                                     outcome
=======================================  =====================================================================
host write to FLOW, LATENCY or a MAC     Nothing changes until COMMIT. The packet domain then takes the whole
address while traffic runs               table and both MAC addresses in one cycle, and each host station
                                         takes its four links' radio word in one cycle, all within 1 us. A
                                         mapper packet takes latency and flow together when its header is
                                         recorded, and both MAC addresses together when its first beat
                                         leaves the issue stage. Each packet therefore carries a latency and flow of one
                                         commit and an address pair of one commit. A packet that waited in
                                         the mapper's buffer across a commit can carry the new pair with the
                                         old latency and flow. The packet domain and the two stations' radio
                                         words land independently, and their order is free, so the two
                                         sides can take one commit in different radio cycles. Paired links
                                         share a station.
COMMIT while an earlier commit is        The later values win. COMMIT reads 1 until both domains have taken a
still travelling                         word sent after the last COMMIT write.
flow swap under traffic                  The classifier and the playouts take the receive flows in one cycle
                                         of ``clk_packet``, so no table ever has two links on one flow. Each
                                         link whose receive flow changed then drops every frame routed to it
                                         for 655.35 us, counted as classifier destination down, so a frame
                                         stamped under the old table is never released by the ring that now
                                         owns its flow. A frame routed under the old table and checked by its
                                         ring under the new one is dropped and counted as misdirected. The
                                         rings release idle words meanwhile, and the latency does not move.
counter read while it increments         The value comes from the snapshot. It counts every event up to the
                                         cycle before the pass visited that counter, so it lies between the
                                         count at the SNAPSHOT write and the count when the busy bit
                                         cleared.
SNAPSHOT write to a busy domain          The pass in flight completes, and a second pass follows it. Busy
                                         stays set until the second pass ends, so the bound above holds for
                                         the later write too. The write restarts the timeout.
snapshot of a domain whose clock has     The domain's parts time out and keep their last values, and the other
stopped or that is in reset              domains complete (*Register map*, *Statistics*).
management-buffer read and capture       A read after completion returns that capture. A read while a capture
on one entry                             is pending returns the old or the new word of each entry, order
                                         free. The buffer is stable from completion to the next request.
management-buffer write while its send   Each word goes out with its old or its new value, order free.
is pending
MGMT_TX cancel while the channel is      Words already sent stay sent, the rest come from the far end, and
being sent                               the channel is not counted.
management send and an alignment         The cut channel is sent again whole from the next basic frame 32,
                                         and it is counted once.
host frame write or HOST_TX while busy   Ignored. The frame in flight is sent as it was when HOST_TX was
                                         written.
host frame arriving while the receive    The classifier saw no room at the first beat and drops the frame
ring is nearly full                      whole. Frames already stored are kept.
release of the oldest frame while the    The next frame is shown once it is whole. A frame being written is
next one arrives                         never shown.
MDIO write while a frame is in progress  Ignored. The frame in progress completes.
packet for a slot being read             The payload is written only into a slot that is empty in the write
                                         side's view. A commit onto a slot whose data is being read is
                                         refused and counted as a duplicate, and the words released from
                                         that slot are never disturbed.
packet whose time and slot disagree      Accepted if its time is in the window. When the pointer reaches it,
(near-end restart)                       the ring realigns: passed slots, and those ahead of the next slot
                                         at basic frame 0, are discarded and counted, and release restarts
                                         on that slot.
two packets for one slot                 The first to take the slot keeps it. The second is dropped as a
                                         duplicate at its header, or refused at its commit if its time is
                                         outside the window.
frame for a playout in reset             The classifier discards it whole and counts it (classifier
                                         destination down of that link), also from the beat at which the
                                         playout goes down in mid-frame. The shared stream never waits.
frame for a port whose transmit side     The scheduler takes it and discards it whole, counted per port. The
is in reset                              mappers never stall.
packet or port reset while frames wait   Every such frame is lost, one that the classifier had taken in part
in a receive FIFO                        included, and each is counted once as flushed after the FIFO reopens.
                                         A frame whose last beat the classifier took before the reset counts
                                         as taken, not as flushed. The classifier releases a port whose valid
                                         falls inside a frame and ends that frame there. A playout drops the
                                         part it received and counts it as misdirected, but the host ring
                                         keeps it as a short frame.
SPI frame during or after the ctrl       A frame whose CS_N fell while the reset was asserted is ignored. A
reset                                    frame that starts in the first cycle after the reset is served.
STICKY clear while its condition holds   The clear loses, and the bit stays set, except for bit 3 (*Register
                                         map*, *Global registers*).
NEXT_PPS write as a PPS arrives          The time is loaded at this PPS or at the next one, order free.
                                         Write it at least 10 ms before the intended second.
=======================================  =====================================================================
