Register map
============

The board controller reads and writes the host block through an SPI port.
Every register is 32 bits wide at a 15-bit word address. Bits that a table
does not list read as 0 and ignore writes, and so do unlisted addresses.

The host block is a hub in the middle of the die and two stations, one on
each side. The hub holds the SPI port and the global registers. Each station
holds the host logic of the four links on its side: their staged LATENCY
and transmit flows, a copy of the relink bits, the configuration crossing
into ``clk_radio``, the per-link counters of both radio and packet
domains, and the management word buffers. The hub and the
stations meet only through a register bus and a few status levels, all in
``clk_ctrl`` and registered at both ends.

SPI frame
---------

The port runs in SPI mode 0 (SCK idles low, MOSI and MISO are sampled on the
rising edge). A frame is 56 bits, sent most significant bit first while
CS_N is low:

=======  =====  ==========================================================
bits     width  content
=======  =====  ==========================================================
1        1      read (1) or write (0)
2-16     15     word address
17-24    8      turnaround, MOSI ignored
25-56    32     data, on MOSI for a write and on MISO for a read
=======  =====  ==========================================================

The port samples SCK, CS_N and MOSI in ``clk_ctrl`` (50 MHz).

- SCK may run at up to 10 MHz. Its high and low times must each be at least
  45 ns, because an edge is seen through two sampling stages. For the same
  reason CS_N must fall at least 45 ns before the first rising SCK edge,
  rise at least 45 ns after the last one and stay high for at least 45 ns
  between frames.
- MISO is driven (``spi_miso_oe`` high) from the 24th rising SCK edge of a
  read until CS_N rises. Each data bit appears within 80 ns after the rising
  edge before the one on which the controller samples it, so at 10 MHz it is
  stable for at least 20 ns before that edge, less the board delays.
- A write takes effect when its 56th bit arrives. A frame that ends earlier
  is dropped, and bits after the 56th are ignored.
- A read returns a hub register as it was three ``clk_ctrl`` cycles after
  the 16th bit, and a station register or buffer one cycle later. The busy,
  pending and done bits that a station reports reach the hub two cycles
  after they change in the station, and a write reaches a station two
  cycles after the hub. Both delays are far shorter than the 16 SCK periods
  between a write's last bit and the next frame's 16th bit.
- A frame whose CS_N fell while the ctrl reset was asserted is ignored. A
  frame that starts in the first cycle after the reset ends is served.

Hub and stations
----------------

The hub registers every request and sends it to both stations, which
register it again on arrival. Every write goes to both stations. A station
acts on the link registers of its own links and takes from the global
registers what its links need (COMMIT, SNAPSHOT bits 0 and 1, MGMT_RX,
MGMT_TX, RELINK, RELINK_RX and RELINK_TX). For a read each part drives zero
outside what it answers, and the hub returns the OR of the three words:

=====================================  ===============================================
address                                answered by
=====================================  ===============================================
LATENCY of link n                      station of link n
FLOW of link n, bits 7:0               station of link n
FLOW of link n, bits 16:8              hub
counters of link n, domains 0 and 1    station of link n
management buffers of link n           station of link n
everything else                        hub
=====================================  ===============================================

Links 0 to 3 are served by the left station and links 4 to 7 by the right
one. The enable bit of FLOW is held in both, because both crossings carry
it. A read takes six ``clk_ctrl`` cycles from the request to the SPI port,
well inside the eight turnaround bits.

Global registers
----------------

==========  ===============  ======  ======  =============  ================================================
address     name             bits    access  reset          description
==========  ===============  ======  ======  =============  ================================================
0x0000      ID               31:0    RO      0x524F4501     block identifier
0x0001      SCRATCH          31:0    RW      0              no function
0x0002      STATUS           0       RO      input          PPS seen (``pps_seen``)
\           \                1       RO      input          time base in holdover
\           \                3:2     RO      input          PLL lock, right and left
\           \                4       RO      input          time counter valid (``time_valid``)
\           \                5       RO      input          dividers aligned to the reference
\           \                6       RO      input          divider alignment failed
\           \                7       RO      input          time base servo locked (``servo_locked``)
\           \                15:8    RO      input          link n locked, bit 8+n
0x0003      STICKY           0       R/W1C   0              reference clock lost
\           \                1       R/W1C   0              left PLL lost lock
\           \                2       R/W1C   0              right PLL lost lock
\           \                3       R/W1C   0              PPS lost, set when ``pps_seen`` falls. A clear
                                                            wins even while PPS stays away
\           \                7:4     R/W1C   0              RXC of port p lost, bit 4+p
\           \                8       R/W1C   0              divider alignment failed
\           \                9       R/W1C   0              reference frequency out of range
0x0004      IRQ_ENABLE       9:0     RW      0              ``irq_n`` is asserted while a STICKY bit and its
                                                            enable are both set
0x0005      COMMIT           0       W1      \              apply every staged register at once
\           \                0       RO      0              a commit is still on its way to a clock domain
0x0006      SNAPSHOT         6:0     W1      \              start a snapshot of counter domain d, bit d
\           \                6:0     RO      0              snapshot of domain d busy
\           \                14:8    RO      0              last snapshot of domain d timed out (stale)
\           \                22:16   RO      0              domain d holds a snapshot taken since the
                                                            ctrl reset
0x0007      MGMT_RX          7:0     W1      \              capture the next management channel of link n
\           \                15:8    W1      \              cancel the capture of link n
\           \                7:0     RO      0              capture of link n pending
\           \                15:8    RO      0              capture of link n complete
0x0008      PORT_RESET       3:0     RW      0              port p held in reset while set
0x0009      RELINK           7:0     RW      0              link n held in relink while set, both
                                                            directions
0x000A      DST_MAC_HI       15:0    RW, S   0              destination MAC address bits 47:32
0x000B      DST_MAC_LO       31:0    RW, S   0              destination MAC address bits 31:0
0x000C      SRC_MAC_HI       15:0    RW, S   0              source MAC address bits 47:32
0x000D      SRC_MAC_LO       31:0    RW, S   0              source MAC address bits 31:0
0x000E      NEXT_PPS_LO      31:0    RW      0              time of the next PPS, ns, bits 31:0
0x000F      NEXT_PPS_HI      31:0    RW      0              time of the next PPS, ns, bits 63:32. The write
                                                            passes both halves to the time base together
0x0010      TIME_LO          31:0    RO      undefined      time counter at the last radio snapshot, bits 31:0
0x0011      TIME_HI          31:0    RO      undefined      time counter at the last radio snapshot, bits 63:32
0x0012      PPS_TIME_LO      31:0    RO      input          time at the last PPS, bits 31:0. The read holds
                                                            bits 63:32 for the next PPS_TIME_HI read
0x0013      PPS_TIME_HI      31:0    RO      0              time at the last PPS, bits 63:32, as held
0x0014      PPS_COUNT        31:0    RO      0              PPS edges seen by the time base, wrapping
0x0015      STEER            31:0    RW      0              fractional frequency term of the time counter
                                                            (signed, 2^-32 UI per 80 ns), loaded on write
0x0016      RELINK_RX        7:0     RW      0              receive side of link n (link_rx and mapper)
                                                            held in relink while set
0x0017      RELINK_TX        7:0     RW      0              transmit side of link n (playout and link_tx)
                                                            held in relink while set
0x0018      SOFT_RESET       0       RW      0              radio domain held in reset while set
\           \                1       RW      0              packet domain held in reset while set
\           \                2       RW      0              ref domain held in reset while set
0x0019      SERVO_CTRL       0       RW      0              servo enabled (``servo_enable``)
0x001A      SERVO_GAIN       15:0    RW      10,995         proportional gain (``servo_gain_p``)
\           \                31:16   RW      687            integral gain (``servo_gain_i``)
0x001B      SERVO_ERROR      31:0    RO      input          phase error at the last PPS, signed ns
0x001C      SERVO_FREQ       31:0    RO      input          frequency term in use, in STEER's format
0x001D      PPS_INTERVAL     31:0    RO      input          ``clk_ref`` cycles of the last PPS interval
0x001E      MGMT_TX          7:0     W1      \              send the buffer in the next management
                                                            channel of link n
\           \                15:8    W1      \              cancel the send on link n
\           \                7:0     RO      0              send on link n pending
\           \                15:8    RO      0              link n sent its channel since the last request
0x001F      MDIO             4:0     W       \              PHY register address
\           \                9:5     W       \              PHY address
\           \                10      W       \              bus: 0 left (PHYs 0 and 1), 1 right (PHYs 2
                                                            and 3)
\           \                11      W       \              read (1) or write (0)
\           \                31:16   W       \              data to write. The write starts a frame
\           \                15:0    RO      0              data of the last read
\           \                16      RO      0              frame in progress
\           \                17      RO      0              the PHY did not drive the turnaround bit of the
                                                            last read low (no PHY at that address)
0x0052      REF_FREQ         23:0    RO      0              offset of ``clk_ref`` from 25 MHz against the
                                                            nominal ``clk_osc``, signed ppm
\           \                31      RO      0              bits 23:0 hold a reading taken since the ctrl
                                                            reset
==========  ===============  ======  ======  =============  ================================================

Access RW, S marks a staged register. It reads back the value written, and
the value reaches its clock domain only on the next COMMIT write.

The servo registers connect the time base's servo in ``clk_ctrl``. Their
values are read as they stand, and the gains are passed on as written.

REF_FREQ counts ``clk_ref`` over a gate of 387,500 ``clk_osc`` cycles (40 ms
at the nominal oscillator) and is taken into ``clk_ctrl`` after each gate.
Its resolution is 1 ppm and its accuracy that of the oscillator, so it
tells a wrong or failed reference apart, not ppm drift (*Specification*,
section *Reference frequency*). STICKY bit 9 is set while a reading lies
beyond 200,000 ppm either way. After a ctrl reset REF_FREQ reads 0 until
the next gate ends.

Link registers
--------------

Link n (0 to 7) has one register in each of three pages.

==========  ===============  ======  ======  =============  ================================================
address     name             bits    access  reset          description
==========  ===============  ======  ======  =============  ================================================
0x0020+n    LATENCY          31:0    RW, S   300,000        presentation latency of the mapper, ns
0x0030+n    FLOW             7:0     RW, S   n              flow number sent by the mapper
\           \                15:8    RW, S   n              flow number accepted by the classifier and playout
\           \                16      RW, S   1              link enabled
0x0040+n    LINK             6:0     RO      undefined      DELAYF tap at the last radio snapshot
\           \                7       RO      undefined      locked at the last radio snapshot
==========  ===============  ======  ======  =============  ================================================

Configuration delivery
----------------------

The staged registers, the three relink registers and PORT_RESET are carried
into their clock domains by handshakes that repeat as soon as they complete.
The hub sends one word to ``clk_packet`` (receive flow and enable of all
eight links, transmit relink, port reset, MAC addresses), so that domain
takes the whole flow table in one cycle and a flow swap never shows a table
with both links on one flow. Each station sends one word to ``clk_radio``
for its own four links (latency, transmit flow, enable, relinks). A commit is
therefore seen by each side's links either completely or not at all, and
paired links (2p and 2p+1) sit on one side and take a new latency in the
same cycle. The two sides take a commit in different ``clk_radio`` cycles,
which is harmless because nothing in ``clk_radio`` compares the two sides.
A commit that gives an enabled link a receive flow other than the one it
last had while enabled starts that link's flow hold of 655.35 us, during
which the classifier drops and counts every frame for the link
(*Specification*, *Flow table*).

A mapper takes both MAC addresses from the packet word as the first beat
of a frame leaves its issue stage and keeps them until the frame's last beat, so a
header never mixes two pairs. A committed pair is carried by every frame
that starts after the packet word of that commit has arrived. Latency and
transmit flow are taken earlier, when a packet's first word arrives in
``clk_radio``, so a packet that waited in the mapper's buffer across a
commit (at most four per link) can carry the new addresses with the old
latency and flow.

A commit never restarts a round in progress. Each crossing marks the next
word it takes as the commit's own and waits for that word to arrive. COMMIT
reads 1 until the packet word and both stations' radio words sent after the
commit have arrived. A COMMIT, relink or PORT_RESET write reaches every
domain within 1 us.

Each direction of a link is held while either RELINK or its own register
(RELINK_RX or RELINK_TX) has the link's bit set. SOFT_RESET acts directly
from ``clk_ctrl`` on the reset block, which asserts the domain's reset at
once and releases it on the domain's own clock after the bit is cleared.

After a reset of ``clk_radio`` or ``clk_packet`` the domain keeps every
relink (and in ``clk_packet`` every port reset) asserted and every link
disabled until its first word has arrived, within 1 us of the reset's end. A ctrl reset returns
every register held in ``clk_ctrl`` to its reset value, and the
destinations then receive those values. STICKY and IRQ_ENABLE are held in
``clk_osc`` and keep their values through a ctrl reset, so ``irq_n`` still
works while ``clk_ctrl`` is stopped.

A STICKY flag is set while its condition is present and stays set until a
1 is written to it. A clear loses to a condition that is still present.
RXC loss is declared after 1,024 ``clk_osc`` cycles without an edge of bit 7
of a divider in that clock, and reference loss after 128 cycles without an
edge of bit 4 (*Specification*, section *Reference loss*).

Statistics
----------

Counters are 32 bits and wrap, so software takes differences modulo 2^32.
They are never cleared by a read, only by the reset of their own clock
domain. A counter is read from the snapshot of its domain, at

    0x1000 + 0x100 * domain + slot

=======  ====================  =========================================================
domain   clock                 slots
=======  ====================  =========================================================
0        ``clk_radio``         16 * link + event, events below; 128 time counter jump
1        ``clk_packet``        16 * link + event, events below; 128 + p discard of port
                               p (scheduler); 132 unknown flow; 133 not radio; 134 host
                               frame sent; 135 host frame received; 136 host
                               frame dropped by the classifier, buffer full; 137 + p
                               receive frames of port p lost by a packet reset
2        ``clk_rgmii_tx``      p: frame sent on port p
3 + p    ``clk_rgmii_rx[p]``   0 frame received, 1 FCS error, 2 overflow, 3 length error
=======  ====================  =========================================================

=====  ===================================  =====================================
event  domain 0 (radio)                     domain 1 (packet)
=====  ===================================  =====================================
0      link_rx code error                   mapper packet
1      link_rx disparity error              mapper ECC corrected
2      link_rx retrain, a training the      mapper ECC uncorrected
       link starts itself (errors, missed
       commas, a sweep with no clean run
       of 8 taps, no comma at the chosen
       tap), not a relink
3      mapper overflow                      playout accepted
4      playout idle slot                    playout late
5      playout realignment                  playout early
6      playout slot discarded               playout duplicate
7      link_tx slip                         playout misdirected
8      management channel sent              playout ECC corrected
9      mapper fill word                     playout ECC uncorrected
10     playout fill word                    classifier destination down or held
=====  ===================================  =====================================

The fill words are those of a packet cut at the near end, after its last
non-zero word (*Specification*, section *Release*). Event 9 counts them
as the mapper completes the packet, and event 10 as the playout releases
them as idle words, so on a clean network the far end's count of a link
equals the near end's.

The time counter jump (domain 0, slot 128) is counted when the radio count
reloads to a time other than its own next reading (a step other than 6, 8
or 10 ns), as after a NEXT_PPS load that moves the time. The first reload
after a radio reset is not counted. A ref reset counts one or two, depending
on where in the 80 ns marker period it begins.

Slots without an event read 0. A domain's counters, TIME and LINK are
undefined until its first snapshot has completed (SNAPSHOT bit 16+d).

The counters of a domain sit in parts, each with its own pass:

======  ==============================  ==============  ================
domain  part                            slots           pass, cycles
======  ==============================  ==============  ================
0       left station, right station     16 * link + e   64 each
0       hub                             128 to 131      4
1       left station, right station     16 * link + e   64 each
1       hub                             128 to 140      13
2       hub                             0 to 3          4
3 + p   hub                             0 to 3          4
======  ==============================  ==============  ================

A write to SNAPSHOT starts one pass in every part of each selected domain.
A pass visits the part's counters in turn, one per cycle of the domain's
clock, and copies each into the snapshot as it is updated. Every event is
registered once on its way in, so a counter's snapshot value counts exactly
the events up to the cycle before its visit. The pass starts after the
request has crossed into the domain and ends before the part reports done,
so the value read lies between the count at the SNAPSHOT write and the
count when busy cleared. The parts of one domain run their passes
independently, so counters of different links are taken at different
times, as they always were within one pass. TIME and LINK are taken
together in the second cycle of the hub's radio pass.

A domain is busy while any of its parts is, stale while any part's last
pass timed out, and fresh once every part has completed a pass.

A domain whose clock has stopped, or that is held in reset, does not
answer. Each part gives up 1,024 ``clk_ctrl`` cycles after it has seen the
request, sets its stale bit, and the busy bit clears 1,025 cycles after the
SNAPSHOT write for domains 2 to 6 and 1,029 cycles after it for domains 0
and 1, whose station parts see the write and report back two cycles later
each. The other domains complete normally. The stale domain's snapshot
holds its last completed values, and these can change without notice when
the clock returns or the reset ends and the waiting pass runs, which also
clears the stale bit. If the clock returns just before the timeout, one
part of a domain can complete while another times out, so the domain reads
stale with some of its counters new.

Management words
----------------

A write of 1 to MGMT_RX bit n arms link n. The next management channel
received whole (word 0 of basic frames 32 to 63 of one hyperframe, with the
link locked throughout) is stored, and the capture then completes. Words
that arrive out of order or a loss of lock restart the capture at the next
basic frame 32.

===================  ======  =============================================
address              access  content
===================  ======  =============================================
0x2000+0x40*n+k      RO      k = 0 to 31: word 0 of basic frame 32+k
0x2000+0x40*n+32     RO      bits 15:0: hyperframe number of the capture
===================  ======  =============================================

The buffer is stable from the completion until the next request for the
link.

Each link also has a buffer of 32 words to send. A write of 1 to MGMT_TX
bit n arms link n. The next management channel that the link's playout
releases from its first word (word 0 of basic frame 32) then carries buffer
word k in place of word 0 of basic frame 32+k, and the send completes.
These words go out as data, also where the playout releases idle fill. A
channel cut by an alignment starts again at the next basic frame 32, so the
far end always receives the 32 words within one hyperframe. Each channel
sent is counted (radio domain, event 8 of the link).

===================  ======  =============================================
address              access  content
===================  ======  =============================================
0x2800+0x40*n+k      RW      k = 0 to 31: word for basic frame 32+k
===================  ======  =============================================

- A request that reaches the link less than 0.2 us before the first word
  of a channel can wait for the next hyperframe.
- Word 0 is read from the buffer when the request arrives and every later
  word one basic frame before it goes out, so the buffer should be written
  before the request.
- A request made while the link's send is pending is ignored.
- A request survives a transmit relink or a radio reset and is served after
  it. On a link that releases nothing it stays pending until it is
  cancelled.
- A cancel (bit 8+n) that arrives after the first word has gone leaves the
  channel partly replaced, and that channel is not counted.

Host frames
-----------

The host sends and receives whole Ethernet frames through the packet core.
A frame starts at the destination MAC address and ends before the FCS, as
on the packet stream of *Unit interfaces*. Byte 4k+i of a frame is bits
8i+7:8i of word k of its window.

==========  ===============  ======  ======  =============  ================================================
address     name             bits    access  reset          description
==========  ===============  ======  ======  =============  ================================================
0x0050      HOST_TX          10:0    W       \              frame length in bytes, 60 to 1,514
\           \                17:16   W       \              port. The write starts the send
\           \                0       RO      0              send in progress (busy)
0x0051      HOST_RX          10:0    RO      0              length of the oldest received frame in bytes
\           \                17:16   RO      0              port it arrived on
\           \                31      RO      0              a frame is waiting. Bits 17:0 read 0 without one
\           \                0       W1      \              release the oldest frame
0x3000+k    transmit window  31:0    W       \              k = 0 to 378: word k of the frame to send
0x3800+k    receive window   31:0    RO      undefined      k = 0 to 379: word k of the oldest frame
==========  ===============  ======  ======  =============  ================================================

To send, we write the frame into the transmit window and then HOST_TX. The
scheduler sends the frame on the port given and the MAC adds padding and
FCS. HOST_TX reads busy from the write until the scheduler has taken the
last beat. While busy, writes to the window and to HOST_TX are ignored, and
a length outside 60 to 1,514 bytes never starts a send. A packet reset
during a send repeats the whole frame after the reset. A ctrl reset lets the
frame in flight finish. Frames sent are counted (packet domain, slot 134).

Frames that the classifier gives to the host are stored in a ring of 512
beats (4 KB). A frame takes ceil(length / 8) beats, so the ring holds at
least two frames of 1,518 bytes. HOST_RX shows the oldest frame, its words
are read in the receive window, and a release shows the next frame. HOST_RX
bit 0 must be written only while bit 31 shows a frame, because a release
written without one can take a frame that becomes whole as it lands. Words
past the frame's length are undefined. The host
offers room to the classifier only while a 1,518-byte frame fits, so a frame
that arrives while the ring is nearly full is dropped whole by the
classifier and counted (packet domain, slot 136). Frames stored are counted (packet domain, slot 135).

- A frame longer than 1,518 bytes is dropped by the host and not counted.
- A reset of the packet or the ctrl domain empties the ring. The rest of a
  frame that was arriving is dropped, and the next frame is stored whole.

PHY management
--------------

The MDIO register runs one IEEE 802.3 clause 22 frame at a time on either
PHY bus: 32 preamble ones, start, opcode, PHY and register address,
turnaround and 16 data bits. A write to MDIO while a frame is in progress
is ignored. A frame takes 64 MDC periods (30.7 us), so the result of a read
is in bits 15:0 once bit 16 has cleared.

- MDC runs at 50 MHz / 24 (2.08 MHz, 480 ns) during a frame and is low
  otherwise. The other bus stays idle.
- MDIO changes with the falling edge of MDC, 240 ns from either rising
  edge.
- In a read, MDIO is released from the first turnaround bit. Each bit is
  taken from the pin 40 to 60 ns before the rising edge of MDC, so the PHY
  has 420 ns from the previous rising edge, less board delays (clause 22
  allows it 300 ns).
