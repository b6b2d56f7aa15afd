Unit interfaces
===============

These are the boundaries between the RTL units, the reference model and the
testbench. A change to any of them is agreed here first.

Conventions
-----------

- Every flop has an asynchronous, active-high reset named ``rst`` (or
  ``rst_<domain>``), asserted asynchronously and released synchronously by
  the reset block of its domain. A unit never accepts a transfer while the
  logic behind it is in reset.
- Configuration inputs of a unit are quasi-static and arrive already in the
  unit's own clock domain. The host block (hub and stations) owns every
  configuration crossing.
- Events that are counted leave a unit as one-cycle pulses in its own clock
  domain (``ev_<name>``). The host's statistics block counts them.
- Times are 64-bit counts of nanoseconds, always even (whole UIs).
- Shared constants are in ``rtl/roe_pkg.sv``.

Words and characters
--------------------

A 32-bit radio word holds four characters. Character 0 is sent first on the
line and sits in bits 7:0, character 3 in bits 31:24. Within a character the
8b/10b code group is sent bit ``a`` first. Lane nibbles carry bit 0 first
(``IDDRX2F`` Q0, ``ODDRX2F`` D0).

A hyperframe is 64 basic frames of 16 words (1,024 words, 81,920 ns). Word 0
of every basic frame is a control word:

==================  ===================================================
basic frame         control word
==================  ===================================================
0                   sync word: char 0 K28.5, char 1 HFN bits 7:0,
                    char 2 HFN bits 15:8, char 3 0x00
1 to 31             vendor control words, carried unchanged
32 to 63            management channel, 32 words per hyperframe
==================  ===================================================

K28.5 is the only K character on the line. On the packet side it travels as
the data byte 0xBC and is restored by position (basic frame 0, word 0,
character 0). An idle word is 0x00000000, and the transmitter still restores
K28.5 in it by position.

Packet stream
-------------

The packet core uses one 64-bit stream format everywhere in ``clk_packet``:

===========  =====  ==================================================
signal       width  meaning
===========  =====  ==================================================
``data``     64     frame byte 8n+i in bits 8i+7:8i
``keep``     8      byte i valid (only the last beat may be partial)
``last``     1      last beat of the frame
``valid``    1      beat valid
``ready``    1      beat taken when valid and ready are both high
===========  =====  ==================================================

A frame on this stream starts at the destination MAC address and ends before
the FCS. A source asserts ``valid`` for the first beat only when the whole
frame is available, and then sends every beat without gaps, so a frame never
underruns a MAC.

A radio frame is 1,056 bytes (132 beats). Multi-byte header fields are big
endian on the wire:

======  =====  =====================================================
byte    size   field
======  =====  =====================================================
0       6      destination MAC
6       6      source MAC
12      2      EtherType 0x88B5
14      1      version and type, 0x10
15      1      flow number
16      4      sequence number
20      8      presentation time, ns
28      2      hyperframe number of the first basic frame
30      1      first basic frame: 0, 16, 32 or 48, any other value
               misdirected
31      1      flags: bit 0 link down, bit 1 holdover, bit 2 fill,
               bits 7:3 sent as 0 and not checked
32      1,024  payload: 256 radio words, word w in bytes 32+4w to 35+4w,
               character c of the word in byte 32+4w+c
======  =====  =====================================================

Lane I/O (top level)
--------------------

The top level owns ``DELAYF``, ``IDDRX2F`` and ``ODDRX2F`` for every lane and
the mesochronous FIFO of the right bank. Units see every lane in
``clk_radio``.

=====================  ===  =====  ==========================================
signal                 dir  width  meaning
=====================  ===  =====  ==========================================
``rx_bits``            out  4      received nibble, bit 0 earliest
``tx_bits``            in   4      nibble to send, bit 0 first
``delay_load_n``       in   1      DELAYF LOADN (back to the default tap)
``delay_move``         in   1      DELAYF MOVE (one tap per rising edge)
``delay_direction``    in   1      DELAYF DIRECTION (0 more delay)
``delay_limit``        out  1      DELAYF CFLAG
=====================  ===  =====  ==========================================

link_rx (clk_radio)
-------------------

===================  ===  =====  ============================================
signal               dir  width  meaning
===================  ===  =====  ============================================
``rx_bits``          in   4      lane nibble
``time_ns``          in   64     time counter of this cycle
``relink``           in   1      soft reset from the host (level)
``delay_*``          out         DELAYF control, as above
``word``             out  32     decoded word
``word_valid``       out  1      one cycle per word
``word_index``       out  4      word within the basic frame
``bf_index``         out  6      basic frame within the hyperframe
``hfn``              out  16     hyperframe number from the sync word
``word_time``        out  64     arrival time of the word's first bit at the
                                 pin, as the time counter would read it
``locked``           out  1      word and hyperframe aligned, words valid
``tap``              out  7      chosen DELAYF tap
``ev_code_error``    out  1      8b/10b code error, or a K character other
                                 than K28.5
``ev_disp_error``    out  1      running disparity error
``ev_retrain``       out  1      training restarted
===================  ===  =====  ============================================

``word_time`` includes a fixed pin-to-stamp offset ``RX_OFFSET_NS`` that is a
constant of the design, so arrival time is exact to the UI.

mapper (clk_radio to clk_packet)
--------------------------------

Radio side: the link_rx word outputs above plus ``latency_ns`` (32),
``flow`` (8), ``holdover`` (1), ``ev_overflow``, ``ev_fill_word``. Packet
side: ``dst_mac`` (48) and ``src_mac`` (48) in, one packet stream out
(``out_*``) with whole frames of 132 beats, ``ev_packet``,
``ev_ecc_corrected``, ``ev_ecc_uncorrected``. The two addresses are taken
as a frame's first beat leaves the issue stage and held until its last beat. A packet
starts at word 0 of basic frame 0, 16, 32 or 48 with sequence 0 after
reset, relink or retrain and counts up by one. The presentation time is the
``word_time`` of its first word plus ``latency_ns``. A packet cut by a loss
of lock (flag bits 0 and 2) or a word out of position (flag bit 2) is
completed with zero words, and ``ev_fill_word`` pulses once for each word
after its last non-zero word.
Disabling the link (FLOW bit 16) counts as a loss of lock and cuts the
packet in progress in the same way. A bit error in the HFN characters of a
sync word is carried into that hyperframe's packets, unflagged.

scheduler (clk_packet)
----------------------

Eight mapper streams and the host stream in, four port streams out. Links
2p and 2p+1 share port p in round robin of whole frames. The host stream is
a packet stream with frames of 60 to 1,514 bytes for every port:

================  ===  =====  ==============================================
signal            dir  width  meaning
================  ===  =====  ==============================================
``host_data``     in   64     packet stream data
``host_keep``     in   8      packet stream byte valid
``host_last``     in   1      last beat of the frame
``host_valid``    in   1      beat valid
``host_ready``    out  1      beat taken, only by the port ``host_port``
                              names
``host_port``     in   2      port of the frame, stable from its first beat
                              to its last
``ev_host_sent``  out  4      pulse per host frame handed to port p's MAC
================  ===  =====  ==============================================

The mappers always win. A host frame starts only when neither mapper of its
port offers a frame and the port's wire is estimated idle. Once started, a
frame is sent whole. A frame for a port that is busy holds back the host
frames behind it.

The estimate counts the bytes handed to the MAC and not yet on the wire.
Each frame is charged from its last beat, because the MAC sends nothing of
a frame before it holds all of it. The charge is 8 bytes per beat, at least
8 beats to cover padding, plus 48 bytes for preamble, FCS, gap and the
MAC's commit delay. The estimate drains 5 bytes every 4 cycles, which is
the wire rate, because ``clk_rgmii_tx`` and ``clk_packet`` come from one
PLL. It never reaches zero before the wire is idle, so at most one host
frame is ever queued ahead of a radio frame.

``port_down[p]`` means that port's transmit side is in reset. Frames for a
port that is down, host frames included, are taken and discarded whole
(``ev_discard[p]``), so no source stalls on it.

mac (clk_rgmii_rx, clk_packet, clk_rgmii_tx)
--------------------------------------------

Pins: ``rgmii_rxc``, ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``, ``rgmii_txc``,
``rgmii_txd[3:0]``, ``rgmii_tx_ctl``. The MAC owns its ``IDDRX1F``,
``ODDRX1F`` and ``DELAYG`` cells.

- Transmit: packet stream in (``tx_*``), preamble, FCS and minimum padding
  added, 12-byte gap. ``tx_down`` (clk_packet) is high while the transmit
  side is in reset.
- Receive: FCS checked bytewise as the receive FIFO is written in
  ``clk_rgmii_rx``. Only whole, good frames are committed. The packet stream
  out (``rx_*``) carries frames without preamble and FCS.
- Events: ``ev_tx_frame``, ``ev_rx_frame``, ``ev_rx_fcs_error``,
  ``ev_rx_overflow``, ``ev_rx_length_error`` in their own domains, and
  ``ev_rx_flushed`` in ``clk_packet``, one pulse for each committed frame
  that a packet or port reset empties from the receive FIFO before the
  classifier has taken it whole (*Specification*, *Reset plan*).

classifier (clk_packet)
-----------------------

Four MAC receive streams in, merged in round robin of whole frames into one
stream. A radio frame has EtherType 0x88B5 and version 0x10. One whose flow
number matches ``link_flow[n]`` of an enabled link goes to playout n, and
one with no match is dropped and counted (``ev_unknown_flow``). A frame for
a playout in reset is discarded whole and counted (``ev_dest_down[n]``), and
so is a frame for a link in its flow hold. The hold starts when a link is
enabled with a receive flow other than the one it last had while enabled,
and lasts 2^HOLD_LOG2 - 1 cycles (parameter ``HOLD_LOG2``, 16).

Every other frame, including one too short to hold the header, is counted
(``ev_not_radio``) and goes to the host or is dropped whole. The choice
follows ``host_space`` in the cycle after the frame's first beat is taken
from its port, and is counted as ``ev_host_frame`` or ``ev_host_drop``.

=================  ===  =====  ==============================================
signal             dir  width  meaning
=================  ===  =====  ==============================================
``host_data``      out  64     packet stream data, shared with the playouts
``host_keep``      out  8      packet stream byte valid
``host_last``      out  1      last beat of the frame
``host_valid``     out  1      beat valid, every beat of a frame in
                               consecutive cycles
``host_port``      out  2      port the frame came from, stable over the
                               frame
``host_space``     in   1      the host can take a whole frame of 1,518
                               bytes
``ev_host_frame``  out  1      frame handed to the host
``ev_host_drop``   out  1      frame for the host dropped
=================  ===  =====  ==============================================

The shared stream never waits. The playout and host streams have no
``ready``, so a playout or the host takes one beat per cycle.

playout (clk_packet to clk_radio)
---------------------------------

Packet side: ``in_data``, ``in_keep``, ``in_last``, ``in_valid`` (whole frame
from byte 0), ``flow`` (8), ``in_down`` out (high while either side is in
reset). Events: ``ev_accept``, ``ev_late``, ``ev_early``, ``ev_duplicate``,
``ev_misdirected``, ``ev_ecc_corrected``, ``ev_ecc_uncorrected``.

Radio side, towards link_tx:

=================  ===  =====  ==============================================
signal             dir  width  meaning
=================  ===  =====  ==============================================
``time_ns``        in   64     time counter
``time_jump``      in   1      the counter was loaded off its count (time
                               counter jump event)
``word``           out  32     next word (0 when idle)
``word_idle``      out  1      word is idle fill
``word_bf``        out  6      basic frame of the word
``word_index``     out  4      word within the basic frame
``word_time``      out  64     time at which the word's first bit must
                               leave the pin
``word_align``     out  1      first word after an (re)alignment
``word_valid``     out  1
``word_ready``     in   1      link_tx takes the word
``ev_idle_slot``   out  1      a slot released as idle fill
``ev_realign``     out  1      realignment forced
``ev_discard``     out  1      a valid slot discarded at realignment
``ev_fill_word``   out  1      a fill word of a cut packet taken as idle
=================  ===  =====  ==============================================

The playout presents an aligning word at least ``TX_LEAD_CYCLES`` cycles
before its ``word_time``. Every later word follows back to back
(``word_time`` 80 ns apart), except that the first word of each slot takes
its slot's time, up to 8 ns off.

Only the playout's commit test works on all 64 bits of a time, against the
counter. The ring's slot times, its running position and every window test
keep the low 32 bits, because every time in the ring lies within a
millisecond of the counter. A commit is accepted at most 307.2 us ahead of
it, a slot is started or dropped within a ring turn (327.68 us) of the
counter passing its time, and a time load (``time_jump``) drops every slot
written before it. ``word_time`` keeps its 64 bits at the port.

link_tx (clk_radio)
-------------------

Inputs: the playout word stream above, ``time_ns`` and ``time_low_next``,
the low byte that ``time_ns`` will have in the next cycle, which the time
copy gives. Output: ``tx_bits``. The start logic reads the low byte from
flops of its own loaded from ``time_low_next``, so that the route from the
time copy is a register-to-register path.
On ``word_align`` the serializer is restarted so that the word's first bit
leaves the pin exactly at ``word_time`` (fixed offset ``TX_OFFSET_NS``
included), or one UI later where a 10 ns counter step skips that reading.
Later words must continue the running position within 8 ns. A word that
does not is counted (``ev_slip``) and treated as aligning. The transmitter
reads only the low 32 bits of ``word_time`` and ``time_ns`` and takes their
difference as signed, which holds because the playout realigns any word more
than one slot from the counter. An aligning word more than 32 us from the
counter either way, which only a time load leaves behind, starts at once
and is counted. Before the first aligned word the transmitter sends idle
hyperframes on a free-running position. K28.5 is sent at basic frame 0, word 0, character 0.

timebase (clk_ref, clk_radio, clk_ctrl)
---------------------------------------

``pps`` in (pin, captured in clk_ref), ``time_ns`` out in clk_radio,
``next_pps_time`` (64, clk_ctrl) loaded at the next PPS, ``pps_seen``.
The counter advances 8 ns per ``clk_radio`` cycle. A copy of the count in
``clk_ref`` is kept through radio resets, and the radio counter is reloaded
from it at a fixed phase after every radio reset. The load pulse and its
time (``time_load``, ``time_load_value``) go to every link's time copy.
The value sent already includes the 8 ns step of the cycle between the
pulse and the load, and every copy loads it unchanged two cycles after the
pulse, as the master does.

The servo's control-domain ports carry its enable and gains
(``servo_enable``, ``servo_gain_p``, ``servo_gain_i``) in, and its last
phase error, the frequency term in use, its lock flag and the last PPS
interval in ``clk_ref`` cycles (``servo_phase_error``,
``servo_frequency``, ``servo_locked``, ``pps_interval``) out.

host (clk_ctrl, clk_osc)
------------------------

SPI mode 0 pins (``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``) and
``irq_n``. A transaction is 56 bits while ``spi_cs_n`` is low: a read bit
(1 read), a 15-bit word address, 8 turnaround bits and 32 data bits, most
significant bit first. The register map is in ``doc/registers.rst``.

The host is one hub (``host``, instance ``registers``) and two stations
(``host_station``, instances ``g_side[s].station``), station 0 for links 0
to 3 and station 1 for links 4 to 7. The hub has the SPI port, the global
registers, the packet configuration word of all links with the MAC
addresses that every mapper takes in clk_packet, the counters that
belong to no link, TIME and LINK, and these groups of ports:

- PHY management in clk_ctrl: ``mdc``, ``mdio_out``, ``mdio_oe`` and
  ``mdio_in`` for the two buses, made a bidirectional pin at the top level.
- Host frames in clk_packet: a packet stream to the scheduler
  (``host_tx_*``, with ``host_tx_port``) and one from the classifier
  (``host_rx_*``, with ``host_rx_port`` and ``host_rx_space``).
- The register bus to the stations and their status levels in clk_ctrl.

Each station has the radio configuration word of its links, their counters
in clk_radio and clk_packet, the capture of their management channels and
the release stream in clk_radio between each playout and its ``link_tx``
(``release_word``, ``release_idle``, ``release_bf``, ``release_index``,
``release_take`` in, ``link_tx_word`` and ``link_tx_idle`` out), where
``host_mgmt_tx`` substitutes a management channel.

========================  ===  =====  ==========================================
bus signal (clk_ctrl)     dir  width  meaning
========================  ===  =====  ==========================================
``bus_write``             in   1      write request, one cycle
``bus_read``              in   1      read request, one cycle
``bus_address``           in   15     register address
``bus_data``              in   32     write data
``bus_read_data``         out  32     answer two cycles after arrival, else 0
``commit_busy``           out  1      radio word of a commit not yet delivered
``snap_busy``             out  2      snapshot busy, radio [0] and packet [1]
``snap_stale``            out  2      last snapshot timed out
``snap_fresh``            out  2      a snapshot completed since ctrl reset
``mgmt_rx_busy``          out  4      capture pending, per link
``mgmt_rx_done``          out  4      capture complete, per link
``mgmt_tx_pending``       out  4      send pending, per link
``mgmt_tx_sent``          out  4      channel sent, per link
========================  ===  =====  ==========================================

Directions are the station's. Every station output is registered, and the
hub registers each again on arrival.

async_fifo (wr_clk, rd_clk)
---------------------------

``rtl/common/async_fifo.sv`` is a dual-clock FIFO of 2^DEPTH_LOG2 words of
``WIDTH`` bits with Gray-coded pointers. Write side: ``wr_rst``, ``wr_en``,
``wr_data``, ``wr_full``, ``wr_level``. Read side: ``rd_rst``, ``rd_en``,
``rd_data``, ``rd_empty``, ``rd_level``. The image does not instantiate it.

- ``rd_level`` counts every word the reader can take, the two in its output
  stage included.
- ``wr_level`` counts the words in the RAM only and saturates at
  2^DEPTH_LOG2, where ``wr_full`` is set. With the reader stopped the FIFO
  therefore holds 2^DEPTH_LOG2 + 2 words.
- The first word falls through to ``rd_data``, and ``rd_empty`` can stay
  high for two read cycles after ``rd_level`` shows a word.
- A reset of either side empties the FIFO, and each side reads full or
  empty until both have left reset.

Model and testbench files
-------------------------

The reference model writes one folder per case, ``build/cases/<case>/``:

======================  ======================================================
file                    contents
======================  ======================================================
``config.txt``          ``key value`` lines: ``latency_ns``, ``run_ns``,
                        ``seed``, ``pps_ns``, and per link
                        ``link<n>_start_ns``, ``link<n>_first_pos``,
                        ``link<n>_phase_ps``, ``link<n>_wander_ps``, per port
                        ``port<p>_ppm``, plus scheduled events
                        (``event <time_ns> <what> <arg>``), and
                        ``mdio_ns`` where the host reads and writes a
                        register of every PHY from that time
``link<n>_rx.hex``      the words the radio unit sends on link n, one 8-digit
                        hex word per line, back to back from
                        ``link<n>_start_ns``; ``link<n>_first_pos`` is the
                        hyperframe position (0 to 1023) of the first word
``port<p>_impair.txt``  ``flow seq action value`` lines, action one of
                        ``drop``, ``dup``, ``delay`` (value ns),
                        ``badfcs``, ``flipseq`` (value is the bit)
``link<n>_expect.txt``  ``seq status`` lines in send order, status ``data``,
                        ``idle`` or ``any``; ``any`` marks a packet whose
                        fate depends on the lock time (it may be missing,
                        idle or data, and if released it must be exact); a
                        drop back to a lower sequence marks a restart
``stats.txt``           ``counter value`` lines the testbench compares with
                        the registers at the end of the run
``mgmt.txt``            one record per management channel (``mgmt_channels``
                        in ``config.txt``): a line ``send`` or ``capture``,
                        link, earliest and latest request time in ns at the
                        pin and hyperframe number, then 32 lines of radio
                        stream index and word, in channel order
``host_frames.txt``     one record per host frame (``host_frames`` in
                        ``config.txt``): a line of HOST_TX time in ns, port,
                        length and fate (``host``, ``unknown_flow`` or
                        ``ignored``), then the frame as 32-bit words in
                        register window order
======================  ======================================================

Impairment actions count from the moment the frame starts to leave the
near-end port. ``dup v`` sends a copy ``v`` ns after the original, and
``badfcs`` and ``flipseq`` corrupt the last copy without recomputing the FCS.
The flow number equals the link number in every case. The model writes
lines up to the highest sequence number that the run can reach. Every line
at or below the highest number that its flow actually sent must meet its
frame, and lines above it are counted and left unused.

Scheduled events are ``reset_on`` and ``reset_off`` with a domain name,
``relink_on`` and ``relink_off`` with a link (the whole link),
``relink_rx_on`` and ``relink_rx_off`` (receiver and mapper only, a near-end
restart) and ``relink_tx_on`` and ``relink_tx_off`` (playout and transmitter
only, a far-end reset).

The testbench checks every released word against the radio-unit word that
reached the receive pins ``latency_ns`` plus the design's fixed offset
earlier, and every packet's status against ``link<n>_expect.txt``. Where
the host sends a management channel, the far end must see the host's word
in place of the radio word at each index of ``mgmt.txt``. A request is
placed on basic frame 8 of the hyperframe whose channel it must reach, at
the far-end pin for a send and at the near-end pin for a capture. It must
land between basic frames 1 and 28 of that hyperframe, so that it reaches
exactly that channel.

A transmit-side reset can hold a lane low inside the last character of a
word, which may still decode as another value. That word belongs to the
packet that the reset cuts, so its value is undetermined. The testbench
excuses one such word per link and hold, and only where the packet is listed
as ``any``, the first three characters are exact and the line stays low
from the word's last bit on for longer than any run of the line code. A
second such word in the same hold fails.
