=============
Specification
=============

The mapper carries eight 500 Mb/s radio links over four RGMII gigabit ports
and back. Each link's decoded character stream is cut into packets of 1,024
payload bytes, stamped with a presentation time and sent two links to a
port. The far end writes the packets into a playout ring by sequence number
and releases them when its time counter reaches their presentation time, so
the latency from near-end pin to far-end pin is set by a register and does
not depend on the network. The image is built for the LFE5U-85F in the
CABGA381 package, speed grade 8 first and grade 7 second.

The formats at the unit boundaries are given in *Unit interfaces* and what
is seen at the pins and registers in *Interface*. Neither is repeated here.

Formats and load
================

Words, basic frames, hyperframes, the packet layout and the 64-bit packet
stream are as given in *Unit interfaces* (sections *Words and characters*
and *Packet stream*). A packet carries 16 basic frames (20.48 us) and starts
at basic frame 0, 16, 32 or 48 of a hyperframe.

Port load
---------

A radio frame costs 1,080 bytes on the wire:

======================  =====
item                    bytes
======================  =====
preamble and SFD        8
Ethernet header         14
mapper header           18
payload                 1,024
FCS                     4
interframe gap          12
**total**               1,080
======================  =====

A link sends 50 MB/s / 1,024 B = 48,828.125 packets per second. Two links on
one port need 2 x 48,828.125 x 8,640 bits = 843.75 Mb/s, which leaves 15.6 %
of the port spare.

The requirement asks for "about a sixth" spare (16.7 %), which would allow at
most 833.3 Mb/s, or 1,066.7 wire bytes per packet and a payload of no more
than 1,010 bytes. The two figures contradict each other. We keep the
external figure, the 1,024-byte payload, and record 15.6 % spare. The later
second timestamp adds 8 header bytes, giving 850.0 Mb/s and 15.0 % spare with
the payload still 8-byte aligned on byte 40.

The packet core moves 132 beats of 64 bits per packet. Eight links in one
direction need 8 x 48,828.125 x 132 = 51.6 million beats per second against
100 million, so each direction of the core is 52 % busy.

Host frames use what the radio frames leave. At full radio load a port has
1,000 - 843.75 = 156.25 Mb/s spare, enough for 12,700 host frames per second
of the longest size (1,538 wire bytes) or 232,500 of the shortest (84 wire
bytes). The scheduler starts a host frame only after both mappers and on an
idle wire, so a radio frame waits behind at most one host frame at any host
rate (see J below). More host traffic than the port carries waits in the
host's own buffer and never delays radio frames further.

Each host frame leaves the wire idle while it moves into the MAC, and the
wire estimate keeps a margin, so a port carries somewhat less than the
spare. The scheduler's testbench measured 77 % of it with frames of the
longest size at full radio load, about 9,800 frames per second.

Time
====

Time is a 64-bit count of nanoseconds that only ever holds whole UIs (even
values). The master copy is kept in ``clk_ref`` and advances 40 ns per
cycle. An 80 ns phase marker runs beside it, cleared by every PPS, so the
marker has a fixed phase to PPS and to the 25 MHz reference.

- Steering. A signed 32-bit fraction (2^-32 UI per 80 ns) is added to a
  phase accumulator once per marker period. When the accumulator crosses a
  UI, that marker period's first step is 38 or 42 ns instead of 40 ns. The
  counter therefore stays on the UI grid, and the radio copy sees at most
  one step of 6 or 10 ns per 80 ns.
- Radio copy. At the start of every marker period ``clk_radio`` loads the
  snapshot taken on that marker edge and then counts 8 ns per cycle. The
  snapshot is stable for 80 ns and is used three cycles after the marker
  moves. The slot length of the playouts (*Release*) crosses beside it.
  The radio count is reloaded the same way after every radio reset,
  and the ``clk_ref`` copy is kept through it, so a radio reset moves no
  time.
- PPS capture. PPS is sampled in ``clk_ref`` through two flops and loads
  the armed time of the next second 80 ns after the pin edge. PPS is
  assumed to have a fixed phase to the 25 MHz reference, so this delay is
  the same every second. This is an external assumption.
- Divider phase. After each divider restart the phase of each CLKDIVF
  output is measured against the toggle of ``clk_rgmii_tx`` (a PLL output
  locked to ``clk_ref``) over windows of 64 cycles. Four agreeing windows
  fix the reading, and the divider is slipped (ALIGNWD) until it reads the
  target phase, at most six slips. A search that has not finished after
  210 us restarts from the edge-clock stop.
- PPS monitor and holdover. A PPS interval counts as good when it lies
  within 1 s +/- 100 ppm (2,500 reference cycles), which covers the
  reference's own tolerance. Without a PPS for 1.1 s the time base enters
  holdover. Holdover ends at the fifth good interval in a row, about 5 s
  after PPS returns. The holdover flag is shown in STATUS and in bit 1 of
  every packet's flags. In ``clk_ctrl`` the flag is also raised when no
  PPS measurement has arrived for 1.1 s, which covers a reference that
  stops while ``clk_ctrl`` still runs.

Phase detector
--------------

At every PPS the time at the pulse is divided by the length of a second
(10^9 ns, or PPS_PERIOD reference periods in a build with another
PPS_PERIOD) in ``clk_ref``, one quotient bit per cycle, and the remainder
less the 80 ns capture delay is folded to the nearest whole second. The signed error in ns is ready 66
reference cycles after the pulse. It crosses to ``clk_ctrl`` together with
the PPS time and the interval length in reference cycles, and these values
then stay put until the next pulse has been measured. PPS is sampled in
``clk_ref``, so the error has a resolution of one reference period (40 ns)
unless PPS keeps its assumed fixed phase to the reference.

Servo
-----

The servo in ``clk_ctrl`` is a PI loop that updates the steering term once
per PPS, from the error e in ns:

    I = I - e * gain_i,    P = e * gain_p,    term = I - P

I is held with 8 fraction bits, and both gains are in 2^-8 term units per
ns. The reset gains 10,995 and 687 are loop gains of 1/4 and 1/64 per
second. Both closed-loop poles are then real (0.91 and 0.82), and the loop
settles with a time constant of about 11 s. Each product takes two
MULT18X18D, because the error is 22 bits wide.

An update uses a measurement only when its interval was good, PPS is
qualified (no holdover) and the error lies within the capture range.
Any other measurement leaves I alone as the term. The limits are:

=====================  ======================  ===================================================
limit                  value                   effect
=====================  ======================  ===================================================
capture range          +/- 2^20 ns (1.05 ms)   beyond it the term holds at I and the host must
                                               load the time through NEXT_PPS
proportional part      2^17 units (0.76 ppm)   phase is slewed by at most 763 ns per second
integral               2^24 units (97.7 ppm)   covers the +/- 50 ppm reference
lock window            +/- 2^8 ns              STATUS bit 7 after a tracking update inside it
=====================  ======================  ===================================================

The servo never loads the counter. It only moves the term, and the term
stays within 98.4 ppm, so the counter keeps its whole-UI steps and at most
one step of 6 or 10 ns in 20 us. A large error at start-up is removed by a
NEXT_PPS load of a whole second, which steps the time once. The host must
therefore load the time before it enables the servo.

When the proportional part reaches its limit, I is set from the measured
PPS interval instead of being integrated (one reference cycle in a second
is 0.04 ppm). I does not wind up while the phase slews, and a reference
that moved during holdover is followed at once. The phase then closes at
the slew limit less the interval's 0.04 ppm, at least 720 ns per second.

While the servo is disabled, STEER is the term. It is taken on every write
and sent again at every PPS, so a ref reset gets it back within a second.
Enabling the servo starts I from STEER, which leaves the frequency
unchanged, and STEER writes are then ignored. Disabling the servo returns
to STEER. A ctrl reset clears the servo and STEER, so the term becomes zero
at the next PPS.

Holdover
--------

On entering holdover the term falls back to I alone. I is the loop's own
average of the frequency over its time constant, and P is a phase
correction that must not go on without measurements. The term then stays
frozen until PPS has qualified again, and the servo resumes through the
slew limit, so PPS returning never steps the time.

We assume that the reference frequency moves by no more than 0.1 ppm during
holdover (A). Time then drifts by at most 100 ns per second of holdover. An
outage of up to 2.9 hours stays within the capture range, and its error is
slewed out within 25 minutes of PPS qualifying again. A longer outage needs
a new NEXT_PPS load.

The time base testbench runs the loop against a reference model with a
second shortened to 4 ms (PPS_PERIOD 100,000), so 1 ppm moves the phase
4 ns a second. The gains are scaled to the same loop gains, and the slew
limit is raised to 2^22 units (98 ns a second). It checks these bounds:

===========================================  =============================  ==========
check                                        bound                          measured
===========================================  =============================  ==========
error after 45 s, reference 30 ppm fast      true and reported +/- 120 ns   6 ns
term after 45 s                              -30 ppm +/- 1 ppm              -30.15 ppm
holdover after the last PPS                  1.1 s to 1.1 s + 8 cycles      4.400 ms
term in holdover                             I alone                        -29.65 ppm
term while PPS requalifies                   unchanged                      unchanged
holdover ends                                at the fifth good interval     fifth
error move per second after the return,      slew limit + 80 ns             100 ns
reference moved to 50 ppm fast in holdover   (178 ns)
error 35 s after the return                  +/- 120 ns                     47 ns
counter steps                                40, 38 or 42 ns, never two     met
                                             odd steps in a row
reference stopped                            loss flagged in ``clk_osc``,   met
                                             holdover in ``clk_ctrl``
===========================================  =============================  ==========

Latency
=======

The latency register L is the time from a word's first bit at the near-end
receive pin to the same bit at the far-end transmit pin. The near end stamps
each packet with the arrival time of its first word plus L, and the far end
places that word on its pin when its own counter reads the stamp.

Movement through resets and relinks
-----------------------------------

The bound of 8 ns is on how far the latency moves, not on its value. Each
term is either a constant of the design, absorbed by the playout buffer, or
bounded as follows:

==================================  ============================  ===========
term                                why it does not move          movement
==================================  ============================  ===========
PPS capture in ``clk_ref``          fixed phase to 25 MHz         0 (assumed)
``clk_ref`` to radio count          marker taken on fixed edges   0
divider phase                       measured and slipped          0
arrival stamp (``RX_OFFSET_NS``)    constant of ``link_rx``       0
DELAYF tap choice                   residue below one UI          < 2 ns
network, scheduler, FIFOs           absorbed by the buffer        0
release placement                   serializer restarted on the   0
                                    exact UI (``TX_OFFSET_NS``)
right-bank lane crossing            fixed-offset FIFO, set once   0
**total per box pair**                                            < 2 ns
==================================  ============================  ===========

The stamp centres the tap residue on zero, so a retrain moves the latency by
less than one UI. Paired links share the time counter and their gearing bank
(port p carries links 2p and 2p+1), so their skew is the difference of two
tap residues and a constant of the board, under 2 ns plus that constant and
well within 8 ns.

External constant offsets are taken up in L and are not part of the bound:
the offset of each timing module's PPS to true time, the phase of PPS to its
25 MHz, the board traces to the link pins, and the radio units' own delays.

Minimum and range of L
----------------------

J is the in-box delay variation between a packet being complete at the near
end and its last byte leaving the port:

- Port contention. Port p is shared in whole frames by links 2p and 2p+1,
  so a radio frame can wait behind one frame of the other link, 8.64 us on
  the wire.
- Far-end merge. The classifier merges the four ports in whole frames of up
  to 190 beats (1,518 bytes), so a frame can wait behind three others,
  5.70 us at 100 MHz.
- Host frames. A host frame can be on the wire ahead of a radio frame, but
  never two, because the next one waits for an idle wire. The longest is
  1,538 wire bytes, 12.30 us. The MAC sends a frame only once it holds all
  of it, so the wire also idles while the host frame's 190 beats move in
  (1.90 us). The radio frame's own 132 beats (1.32 us) move during the host
  frame instead of ahead of the wire, so the host adds 12.30 + 1.90 - 1.32
  = 12.88 us.
- Crossings and arbitration add under 1 us.

That sums to 28.2 us. We budget J = 30 us, the figure the minimum-latency
testbench case also uses, which leaves 1.8 us. The scheduler's testbench
runs every link at full radio load against a model of the MAC's FIFO and
wire, and times each radio frame from complete at the mapper to its last
byte on the wire. The fixed terms (its own 132 beats and 8.64 us on the
wire) are in both the figures and the bounds:

=================================  ===============  ==========
case (seed 1)                      longest delay    bound
=================================  ===============  ==========
radio frames only                  18.63 us         19.00 us
host sending longest frames        30.89 us         31.88 us
back to back
=================================  ===============  ==========

With d_min the network's shortest delay, from a frame's last bit at the
near-end transmit pins to its last bit at the far-end receive pins, and
200 us of network delay variation:

    L_min = 20.48 + J + d_min + 200 + 8.64 + T = d_min + 262.568 us

20.48 us fills the packet, 8.64 us is the far-end store-and-forward of one
frame, and T covers the egress transfer (132 beats, 1.32 us), the commit
crossing and check (0.08 us) and the start lead of 2.048 us
(2^11 ns), the nearest to the counter that an unaligned ring accepts a
commit. A running ring starts each slot less than 2.048 us ahead of its
time, so the same lead covers it:

    T = 1.32 + 0.08 + 2.048 = 3.448 us

Every packet within the allowance then arrives before its slot is started.

The upper end is set by the accept window. While the ring runs, the window
ends 8 ns before 15 slots (307.192 us) after the next slot to start, which is
never behind the counter. A packet that meets the shortest delays arrives no
earlier than 20.48 + 8.64 + 1.32 + d_min = d_min + 30.44 us after its first
word, so

    L_max = d_min + 30.44 + 307.192 = d_min + 337.632 us

L may be set anywhere from d_min + 262.568 us to d_min + 337.632 us. At
L_min a packet waits at most 262.568 - 30.44 = 232.128 us in the ring
(11.3 slots) besides the slot being read. The register's reset value of
300,000 ns fits a d_min of up to 300 - 262.568 = 37.432 us.

The host path stays inside the budget of J, so L_min, L_max and the ring
are unchanged. The ring's 327.68 us still meets the 320 us of buffer
against the 200 us allowance.

Playout
=======

Each link has a ring of 16 slots of 128 beats (2,048 x 72 bits with
SECDED), addressed by sequence number modulo 16. The ring covers
327.68 us.

Write and commit
----------------

- The header is checked for EtherType 0x88B5, version 0x10, the ring's own
  receive flow and a first basic frame (byte 30) with bits 7:6 and 3:0
  clear. The flags' bits 7:3 are not checked. A frame that fails, or does
  not end on exactly its 132nd beat with all bytes valid, is dropped and
  counted as misdirected.
- The frame takes its slot only while the slot is empty in ``clk_packet``'s
  view (fill toggle equal to the synchronized free toggle). Otherwise it is
  dropped and counted as a duplicate.
- A frame that fails several checks is counted once, under the first in
  this order: the header fields (misdirected, also for a frame that ends
  within the header), the slot taken (duplicate), then the length and end
  (misdirected).
- The payload is written one beat per cycle. One cycle after the last beat
  the fill toggle and a commit toggle flip, and the slot, presentation time
  and quarter are held for ``clk_radio``. The hold lasts until the next
  frame's commit, at least 132 cycles.
- In ``clk_radio`` the commit is checked against the running position
  (``ahead_time``, the time of the next slot to start). It is accepted when
  the presentation time lies from 8 ns before ``ahead_time`` to 8 ns before
  ``ahead_time`` plus 15 slots and the fetch is not reading that slot's
  data. While the ring is not aligned the time must be at least 2,048 ns
  and less than 307,200 ns ahead of the counter. An accepted commit marks
  the slot valid. A refused one flips the free toggle back and is counted
  as late, early or duplicate in ``clk_packet``.
- The refusal of a commit onto a slot whose data is being read is a guard.
  Such a frame already fails the header check, because the slot turns free
  in ``clk_packet``'s view only after its last beat has been fetched.
- A commit onto the slot just started as idle fill is accepted like any
  other. Its time cannot fit that slot's next turn, which lies outside the
  window, so the ring realigns when the slot comes round and the stream is
  picked up one ring later. Refusing such commits instead would lock out a
  restarted stream whose packets each arrive during their own slot's turn,
  because nothing else would trigger a realignment.

Release
-------

- While aligned, each slot is started in turn. An empty slot is released
  as idle words (zero, with K28.5 restored by position in ``link_tx``) and
  counted, so a loss never moves the words after it.
- A packet that the mapper cut, on a loss of lock (flag bit 0, link down)
  or a word out of position (flag bit 2, fill), is completed with zero
  words and sent on time. The playout finds the last non-zero word of such
  a packet as it writes the slot and releases every word after it as an
  idle word, counted one by one (fill word). The mapper counts the same
  words, so a lost tail is counted at both ends. A zero data word just
  before the cut is counted with the fill, because the two are the same on
  the line.
- A valid slot starts when its presentation time is within 8 ns (one
  counter step) of the running position and its quarter matches. Otherwise
  the ring realigns and counts it.
- The running position follows the slots it starts. After a slot with data
  it is that slot's time plus the slot length, and after an idle slot it
  moves on by the slot length. The position is kept to 1/32 ns.
- The slot length is the counter time in which ``link_tx`` sends one
  slot, 20,480 x (1 + rate) ns on a counter steered by that rate. The time
  base derives it from the steering term in use (``fraction``, 2^-32 UI
  per 80 ns) as 655,360 + term / 2^18 in 1/32 ns, rounded half up, and
  takes a new term at the next time load (every 80 ns). It reaches each
  link's time copy on the load wires two cycles after the time. It holds
  from the first start after a reset or relink, so no stamps need to be
  seen first.
- Each slot's first word takes its slot's time as ``word_time``. An idle
  slot takes the next slot's position less 20,480 ns, so it ends where the
  next slot is due, and ``link_tx``, which takes a word up to 8 ns off the
  one before as continuing the line, sees the next packet exactly as far
  off as the start test. A counter steered by up to 50 ppm (1.02 ns a
  slot) therefore causes no realignment, discard or slip.
- A stamp lies up to one UI (2 ns) after the time it stands for, and the
  rounded length is within 1/64 ns of the exact one. The time of a data
  slot m slots after the last one therefore lies within 2 + m/64 ns of the
  running position, and within 3 + m/64 ns of its integer part, which the
  start test reads. A servo update moves the proportional part of the
  term by at most 2^18 units (1.53 ppm), and the slots in the ring were
  stamped under the term before, which adds under 0.6 ns over the 16
  slots of a ring.
  The sum stays inside the 8 ns window for m up to 280, so a run of lost
  packets costs only its own slots, from the first start on and wherever
  the run falls. This covers any loss of the whole ring (16).
- Realignment waits until the output pipeline is empty and then scans all
  16 slots. A valid slot less than 1,024 ns (2^10 ns) ahead of the counter
  (already passed, or too close to start on time) is discarded and counted.
- Only a slot whose packet starts at basic frame 0 (first-basic-frame field
  0) can become the start, so the first released word is the sync word and
  carries K28.5. The earliest such slot becomes the start once its time is
  at least 1,024 ns and less than 2,048 ns (2^11 ns) ahead, and release
  begins exactly on its time. A slot at basic frame 16, 32 or 48 less than
  4,096 ns (2^12 ns) ahead can no longer follow a start, so it is discarded
  and counted too. Up to three packets (61.44 us) ahead of a start are lost
  this way.
- The rule holds for the first start after a reset or relink and for every
  counted realignment. A radio unit aligns on commas alone, and from any
  other start it would read every word up to the next comma in the framing
  it had before, which is wrong data with no error to show it.
- We apply the rule even when the new start continues the framing of the
  last release exactly. The ring sees only presentation times, and a
  counter step, a time loaded at PPS or a near-end retrain (one UI) moves
  them against the line without changing the grid they imply, so a start
  that looks like a continuation can still move the line framing. The cost
  is at most three packets of idle after an event that already loses data,
  and the latency does not move.
- The 4,096 ns margin is longer than the start lead and one scan pass
  (2,048 + 704 ns), so a slot off basic frame 0 that lies before a start is
  gone when the start is made. It is shorter than one packet, so no slot
  after the start on its own grid is touched.
- The 1,024 ns stale margin covers the transmit lead (``TX_LEAD_CYCLES``,
  40 cycles) and the 16-cycle output pipeline at the longest counter step
  of 10 ns, 560 ns in all. ``link_tx`` needs 160 ns from the offer of an
  aligning word when it is empty and 312 ns with two words queued. A scan
  pass takes 5 cycles a slot and 3 for the alignment test, 83 cycles
  (664 ns), and at most one commit of 5 cycles falls into it, so the
  1,024 ns between the two margins is longer than one pass (704 ns) and
  every slot is tested at least once inside the start range.
- A word that has passed by more than two word times, or lies more than one
  slot ahead of the counter (the counter stepped back), flushes the output
  and realigns.
- A time load, which is every load that moves the counter by other than a
  normal or steered step (the time counter jump event), flushes the output
  of a running ring and realigns it. Every slot written before the load is
  dropped by the next scan and counted as discarded, whatever its 32-bit
  time reads against the new count.
- A late packet whose time lies less than one slot (less 8 ns) before the
  running position is off the running grid, and the ring realigns on it.
  Without this rule a stream moved by a time load or a restart, whose
  packets arrive less than a slot ahead of the running position, would be
  refused as late for good.
- After a time load under traffic the ring starts again as after a reset.
  For a load of 307.2 us or more either way, no packet stamped before it
  fits the window, so the load costs one realignment and every packet
  stamped after it is released at L from the first one at basic frame 0,
  at most three packets into the new stamps. After a smaller load, packets
  stamped before it and still in flight are taken as if stamped under the
  new time. Where one of them starts the ring, the first packet stamped
  after the load realigns it once more, and release continues at L from
  the next packet at basic frame 0. The rest of them lie off the running
  grid. While the ring releases data it sweeps its slots and drops each
  one whose time has passed by more than a slot, so such a packet never
  holds the slot of a packet stamped after the load. The sweep pauses
  while idle slots go out, so that a restarted stream still realigns the
  ring when its first slot comes round. A ref reset and the reload that follows
  it are two loads. A NEXT_PPS load of the time the counter already holds
  is no time load and leaves the rings alone.
- The presentation time is released to the UI: ``link_tx`` restarts its
  serializer so that the aligning word's first bit leaves the pin at
  ``word_time``. The counter may step 6 or 10 ns in the start cycle, so
  the start test is made ahead for every reading that cycle can have and
  its own reading picks one. A 10 ns step can skip the reading of
  ``word_time``, and the word then leaves one UI later, on the first
  reading past it. That start is on time and is not counted as a slip.

Counters
--------

Each playout event is a one-cycle pulse counted in the domain given below.
The counter addresses are in *Register map*.

=====================  ==============  =========================================================
event                  domain          counted when
=====================  ==============  =========================================================
accepted               ``clk_packet``  a commit is accepted and its slot marked valid
late                   ``clk_packet``  the commit is refused, its time below the window
early                  ``clk_packet``  the commit is refused, its time at or beyond the window end
duplicate              ``clk_packet``  the header finds its slot not free, or the commit lands
                                       on a slot whose data the fetch is reading
misdirected            ``clk_packet``  a header with the wrong EtherType, version, flow or
                                       first basic frame, or a frame that does not end on
                                       exactly its 132nd beat with all bytes valid
ECC corrected,         ``clk_packet``  one per 64-bit beat of a data slot read out, through a
uncorrected                            pulse handshake from ``clk_radio``
idle slot              ``clk_radio``   an empty slot is started as idle fill
fill word              ``clk_radio``   a fill word of a cut packet is taken by ``link_tx``
realignment            ``clk_radio``   a valid slot off the running time or quarter comes up,
                                       including one whose commit landed on the slot just
                                       started as idle fill, a late commit falls less than one
                                       slot before the running position, the output word is
                                       stale, or a time load flushes a running ring
discarded              ``clk_radio``   a scan drops a valid slot less than 1,024 ns ahead, one
                                       off basic frame 0 less than 4,096 ns ahead, or one
                                       written before a time load, a running ring's sweep
                                       drops a slot more than one slot past, or a flush drops
                                       a slot in the fetch or a slot end still queued (two
                                       events in one flush at most)
=====================  ==============  =========================================================

A restart whose commits each land on the slot just started as idle fill
therefore shows as accepted packets, one realignment a ring later, a
discard for every slot whose time has passed by then and for up to three
more ahead of the next basic frame 0, and no duplicates.

A frame whose last beat entered a ring but whose commit had no answer when
the ring's radio side was reset is dropped and not counted.

Murphi findings
---------------

The slot protocol was model-checked in two Murphi models (``make model``),
recorded in the run record *Playout slot protocol in Murphi*:

- The message model (four slots, sequence numbers modulo 8, loss,
  duplication, reordering, late arrival, near-end restarts and frames of
  another flow) reproduced design review case S1. A packet
  whose time is inside the window can sit in a slot the pointer reaches
  after that time. Starting on "reached or passed" then releases late for
  good. The rule above (discard what has passed, start on a time still
  ahead) passes with 1.27 million states, with the slot written before the
  decision as in the built playout.
- The same model showed that a window on time alone does not protect a
  slot, because after a restart a packet's time and its slot can disagree
  by many slots. The built pipeline closes this by writing before the
  decision and never fetching a slot as data before its commit.
- The earlier rule, which refused every commit onto the slot just started
  even when it had gone out as idle fill, locks out a restarted stream
  whose packets each arrive during their own slot's turn. Nothing then
  triggers a realignment and the link plays idle until it is relinked.
  With the near end limited to two streams, the last one never stopping,
  the message model fails its liveness property under that rule (35-step
  trace) and passes under the current one, which refuses a commit only
  while the fetch reads that slot's data.
- Order holds within one near-end stream. A restarted stream whose slots
  land exactly on the running position is released without realignment.
- The pipeline model (two slots, cycle by cycle in both clocks, every
  synchronizer one edge late at will) passes with 1.29 million states
  under both refusal rules, since it has no restart. It
  fails when frames are shorter than the commit crossing, because the held
  slot and time would change before ``clk_radio`` loads them. Real frames
  are 132 beats against about ten cycles, and the pipeline model keeps its
  frames apart by rule.

Left out of the models: the basic frame of a packet (the start on basic
frame 0 is covered by the reference model and the playout testbench
instead), a lockout that needs a third near-end stream, word
backpressure from ``link_tx``, ECC, the 64-bit time arithmetic, the scan at
cycle level, a second valid slot waiting behind another at cycle level (the
three-slot pipeline run passes with 27.4 million states but takes 8 minutes)
and back-to-back frames at cycle level.

Flow table
==========

Each link has a transmit flow, stamped by its mapper, and a receive flow,
which the classifier routes on and the playout checks again at the header.
Both sit in the staged FLOW register and change only at a COMMIT. The
packet domain takes the whole receive table in one cycle from the host hub,
so no table ever has two links on one flow. The radio domain takes the
transmit flows of each side's four links in one cycle from that side's
station, and the two sides in cycles of their own. Both domains take a
commit within 1 us of the write.

A commit does not reach the frames already on their way. A mapper takes the
flow with the rest of a packet's header when the packet's first word
arrives, so after a swap of two flows the frames stamped earlier carry the
old numbers and reach the far end under the new table. Without more, the
link that now owns a flow would accept the other link's frames. Before the
hold below, the top-level case flowswap released one packet of each link on
the other.

We therefore hold every link whose receive flow changes. In the cycle that
the classifier takes a table in which an enabled link has a receive flow
other than the one it last had while enabled, that link's hold starts, and
for 65,535 cycles of ``clk_packet`` (655.35 us) every frame routed to it is
dropped whole at the decision and counted as destination down. The length
follows from the acceptance rule of the ring:

- A frame stamped before its link's side of the radio domain took the commit
  at time C_r has a presentation time below C_r + L.
- A ring accepts a commit only for a time no more than 8 ns behind its
  running position, which is never behind the counter. The classifier
  decides at least 132 beats (1.32 us) before that check, so such a frame
  can be accepted only if it is decided before C_r + L - 1.31 us.
- C_r lies within 1 us of C_p, the time the classifier took the table, so
  every such frame is decided before C_p + L - 0.31 us.

The hold therefore covers every L up to 655.6 us. With the largest L of the
range above, d_min + 337.632 us, that is any network with d_min up to
317 us. Beyond that, two links must be disabled for L before their flows
are exchanged.

Other rules of the hold:

- The first table after a packet reset starts no hold. Until that table
  arrives every link is disabled, and the classifier keeps no earlier flow.
- A COMMIT written while the packet domain is in reset can reach it after
  the first table, and then starts a hold on every link whose receive flow
  it changes.
- A link that takes a new flow while disabled starts its hold when it is
  enabled again. One enabled for the first time since the packet reset
  starts without a hold.
- A relink or transmit relink does not end a hold, because the classifier is
  reset only with the packet domain. A ctrl reset returns the table to its
  reset values, which starts a hold on every link whose flow changes.
- A frame that the classifier routed under the old table and whose ring
  checks it under the new one is dropped by the ring and counted as
  misdirected.

The hold also drops the links' new traffic until it ends, so each link of a
swap loses about 32 packets. Those slots go out as idle words and are
counted as idle slots, the rings stay aligned, and the latency does not
move. Each box holds only its own receive flows, so between two boxes the
receive flows are committed in both boxes first and the transmit flows no
later than 655 us - L after that.

Link training
=============

After lock loss or a relink the receiver loads the default DELAYF tap and
looks for K28.5 for one hyperframe and 5 % (86 us). If none is found it
moves 40 taps (half a UI at 25 ps a tap) and looks again. The comma sets
the character boundary and the running disparity.

Each of the 128 taps is then graded for 512 cycles (4.1 us) by counting code
and disparity errors at the comma's boundary and one bit either side,
because sweeping the delay slides the data by up to 1.6 UI and a comma
caught on a transition can be one bit off. The widest clean run of taps at
any of the three boundaries wins, if it is at least 8 taps, and its middle
tap is taken with its boundary. This is the fix for design review case S3,
a default tap sampling on the bit transitions.

The range holds two eyes of neighbouring boundaries, one UI apart, and both
can run past its ends. The widest run is then cut off, and its middle lies
half the cut-off part from the eye centre, up to 200 ps for an eye of a
whole UI. Such a run keeps only its inner edge. We take its other edge
from the inner edge of the neighbouring boundary's run across the same
transition, moved by one UI of taps, and use the tap halfway between the
two edges when it lies inside the run. Otherwise the middle of the run is
kept. The moved edge rests on the nominal tap step, so a tap step a tenth
away from 25 ps moves that centre by 4 taps.

A link retrains alone when it sees 16 characters with a code or disparity
error within one fixed window of 1,024 cycles, or misses three commas in a
row. A character with both errors counts once for this rule and in both
counters.

Once locked, the receiver expects K28.5 only at character 0 of basic frame
0, word 0 (the sync position). A sync position without it is a missed comma,
and its hyperframe number is not taken. Any other K character is counted as
a code error, because a single bit error turns D28.y into K28.y. A K28.5
with correct disparity anywhere else, or at another bit boundary, is taken
as a framing move. The lock then drops without a retrain, its word is not
delivered, and the mapper cuts and flags the packet. The next K28.5, one
hyperframe later, sets the new framing and the lock returns. A bit error
that makes a K28.5 (D28.5 at RD-, for example) costs up to the same
hyperframe of words and no retrain.

===================================  ==========
step                                 time
===================================  ==========
comma at the default tap             <= 86 us
comma half a UI away                 <= 86 us
tap sweep, 128 x 4.1 us with moves   0.54 ms
hyperframe sync on the next comma    <= 82 us
**relock**                           < 0.8 ms
===================================  ==========

The relock is well inside the 2 ms allowed.

Port relock
-----------

RXC loss is flagged in STICKY after 1,024 ``clk_osc`` cycles without an
edge of bit 7 of a divider in the RXC domain (about 106 us). The receive
domain is not reset by the loss. When RXC returns, the frame cut by the loss
fails its FCS and is dropped, and the MAC takes the next whole good frame,
at most 12.3 us later. A port therefore relocks within microseconds of its
clock's return, and no other port's domain is touched. Meanwhile a snapshot
of that domain times out and marks only its counters stale.

Reference loss
--------------

The reference monitor divides ``clk_ref`` in its own domain and watches bit
4 in ``clk_osc``. Each level of that bit lasts 16 reference cycles (640 ns).
The loss is declared after 128 ``clk_osc`` cycles without a change of the
bit, and the flag is held in STICKY. We size the window for any ``clk_osc``
from 2.06 to 71.3 MHz. That is the OSCG range of 310 MHz divided by 128 down
to 5 (2.4 to 62 MHz), widened by the oscillator's spread, which we take as
+/- 15 % (A). The spread is assumed and has not been checked against the
*ECP5 and ECP5-5G Family Data Sheet*.

- A level (640 ns) outlasts the slowest ``clk_osc`` period (486 ns), so the
  samples of a running reference never alias onto one level.
- While the reference runs, the sampled bit changes at least every 640 ns
  plus one ``clk_osc`` period. The window is never shorter than 128 x 14.0 ns
  = 1.80 us, 2.7 times that gap at 71.3 MHz, so a running reference is not
  flagged.
- After a stop the last change came before the stop, and the flag follows
  within the window plus four cycles of synchronizer and compare, 132
  ``clk_osc`` periods.

=========  ===========================  ========  ==================  =================
clk_osc    longest change gap, running  window    flag after a stop   measured in the
                                                  at most             host unit testbench
=========  ===========================  ========  ==================  =================
2.06 MHz   1.13 us                      62.1 us   64.1 us             63.3 us
2.4 MHz    1.06 us                      53.3 us   55.0 us             54.8 us
9.7 MHz    0.74 us                      13.2 us   13.6 us             13.4 us
62 MHz     0.66 us                      2.06 us   2.13 us             2.02 us
71.3 MHz   0.65 us                      1.80 us   1.85 us             1.22 us
=========  ===========================  ========  ==================  =================

A reference stop of 100 us (design review case R9) is therefore flagged at
every setting with at least 35 us to spare, and so is any stop longer than
65 us. The top-level case refstop reads the flag as set after the relock.

The reset sequencer has a detector of its own, built in the same way on
bit 4 of its own divider with the same window of 128 cycles. It therefore
never takes a running reference for lost at any of these settings. It
declares the reference lost at most 132 ``clk_osc`` periods after its last
edge and then holds every domain, ref included, in reset until the
reference returns, which it sees within two levels and four periods. Its
four receive clock detectors watch bit 7 of a divider in each RXC (1.02 us
a level) with the same window, and drive no register. The sequencer's unit
testbench (``make unit-resets``) runs five copies, one at each setting of
the table, against a reference that runs for 500 us, stops for 200 us and
returns. Every copy reached its running state before the stop, waited for
the reference during it and ran again after the return, with no loss
flagged while the reference ran:

=========  ========================  ==================  ======================  ==================
clk_osc    loss after the last edge  bound               seen after the return   bound
=========  ========================  ==================  ======================  ==================
2.06 MHz   63.08 us                  64.08 us            1.89 us                 3.22 us
2.42 MHz   53.86 us                  54.55 us            1.37 us                 2.93 us
9.69 MHz   13.09 us                  13.62 us            0.48 us                 1.69 us
62 MHz     1.87 us                   2.13 us             0.40 us                 1.34 us
71.3 MHz   1.48 us                   1.85 us             0.28 us                 1.34 us
=========  ========================  ==================  ======================  ==================

The detector of commit ``3c65a41``, on bit 3 with a window of 16 cycles,
fails this test at 62 and 71.3 MHz, where the window is shorter than a
level of the bit. It flagged the running reference as lost about every
0.32 us (14,995 times at 71.3 MHz), and its sequencer never reached the
running state.

Reference frequency
-------------------

The time base counts ``clk_ref`` cycles over a gate of 387,500 ``clk_osc``
cycles. At 25 MHz and the nominal 310 MHz / 32 (9.6875 MHz) the gate lasts
40 ms and holds exactly 10^6 reference cycles, so the count less 10^6 is the
reference's offset in ppm, one count a ppm.

- The count crosses into ``clk_osc`` as an 8-bit Gray count, sampled in
  every ``clk_osc`` cycle, and the steps between samples are summed over the
  gate. A sample taken while the count moves is one step off at most and
  the error does not build up, so a reading is the mean offset over the
  gate to within +/- 1 ppm, the resolution.
- Eight bits hold the reference cycles of one ``clk_osc`` cycle for any
  reference below 500 MHz at the slowest ``clk_osc``.
- The first gate after power-on starts before the count leaves reset and is
  dropped, so the first reading comes at the end of the second gate (80 ms
  at the nominal setting).
- At another OSCG divider the gate is 12,400,000 / DIV cycles (96,875 at 128
  and 2,480,000 at 5), set by the time base's ``REF_GATE_CYCLES``.

The offset is taken against the nominal ``clk_osc``, so the oscillator's own
error enters it one for one: a reading is (1 + e_ref) / (1 + e_osc) - 1. It
resolves 1 ppm, but it measures the reference only to within the OSCG
spread (+/- 15 %, assumed above). The reference is therefore flagged out of
range only beyond +/- 200,000 ppm. With the oscillator anywhere within its
spread, that gives:

=======================================  ====================
reference                                out-of-range flag
=======================================  ====================
23.0 to 25.5 MHz (-8 % to +2 %)          never set
below 17.0 MHz or above 34.5 MHz         always set
between those bands                      depends on ``clk_osc``
=======================================  ====================

The flag catches a wrong or failed source, not a drift in ppm. It is a
level in ``clk_osc``, set or cleared at the end of every gate, and the host
holds it in STICKY as it holds the loss. A stopped reference reads
-1,000,000 ppm and is flagged at the end of the first gate that the stop
covers whole, at most two gates after the stop.

====================== ======  ===========  ===================================================
time base port         width   clock        meaning
====================== ======  ===========  ===================================================
``ref_offset_ppm``     24      ``clk_osc``  offset of the last gate, signed ppm, held for a gate
``ref_offset_toggle``  1       ``clk_osc``  flips one cycle after ``ref_offset_ppm`` is written
``ref_measured``       1       ``clk_osc``  a reading has been made since power-on
``ref_out_of_range``   1       ``clk_osc``  offset of the last gate beyond +/- 200,000 ppm
====================== ======  ===========  ===================================================

The offset is held for a whole gate, so the host can take it into
``clk_ctrl`` on its toggle through two flops, and the bus settles long
before the toggle is seen. The unit testbench (``make -C sim/unit/top
reference``) runs the monitor at 310 MHz / 128, / 32 and / 5
with the gate of each setting, and at / 32 with the oscillator 15 % fast
and 15 % slow. The reference runs at 25 MHz, 50 ppm fast, 100 ppm slow, at
32 MHz and 19.2 MHz, stopped and at 25 MHz again, 110 ms each. Every reading
was within 1.5 counts of the count expected from the simulated periods, and
the flag was set exactly where that count is beyond 200,000 ppm. The
simulated periods are whole picoseconds, so the 62 MHz oscillator runs 62
ppm slow and its readings are 60 ppm higher. Readings at the end of four
of the phases, with (flag) where the out-of-range flag was set:

==================  ==============  =================  ================  ===================
``clk_osc``         25 MHz +50 ppm  32 MHz             19.2 MHz          reference stopped
==================  ==============  =================  ================  ===================
2.42 MHz            52              280,003 (flag)     -230,768 (flag)   -1,000,000 (flag)
9.69 MHz            52              280,002 (flag)     -230,768 (flag)   -1,000,000 (flag)
62.0 MHz            110             280,076 (flag)     -230,723 (flag)   -1,000,000 (flag)
11.14 MHz (+15 %)   -130,387        113,049            -331,101 (flag)   -1,000,000 (flag)
8.23 MHz (-15 %)    176,547         505,905 (flag)     -95,009           -1,000,000 (flag)
==================  ==============  =================  ================  ===================

Clocks and resets
=================

====================  ==========  ======================================  ===================================
clock                 MHz         source                                  use
====================  ==========  ======================================  ===================================
``clk_ref``           25          bank 0 pin                              PLL input, PPS, time of day
``clk_edge_left``     250         left PLL CLKOP via ECLKSYNCB            left lane DDR cells
``clk_edge_right``    250         right PLL CLKOP via ECLKSYNCB           right lane DDR cells
``clk_radio``         125         left CLKDIVF, divide by 2               radio core, time counter
``clk_lane_right``    125         right CLKDIVF, divide by 2              right lane gearing only
``clk_rgmii_tx``      125         left PLL CLKOS                          MAC transmit, TXC, phase reference
``clk_packet``        100         left PLL CLKOS2                         packet core
``clk_ctrl``          50          left PLL CLKOS3                         SPI, registers, statistics
``clk_rgmii_rx0-3``   125         PHY RXC pins                            MAC receive
``clk_osc``           about 9.7   OSCG, 310 MHz / 32                      sequencer, loss detection, sticky
====================  ==========  ======================================  ===================================

Both PLLs run their VCO at 500 MHz from the 25 MHz reference. The right
PLL's other outputs are free for the grade-7 radio clock. ``clk_osc`` is
constrained at 11.2 MHz as its fastest.

Reset plan
----------

Every domain reset is asserted asynchronously and released on its own clock.
The MACs are the exception. Each samples its port's rgmii_rx and rgmii_tx
resets through two flops of the port clock and then synchronizes them
again, because the reset block sits across the die from the pins. A port
reset therefore takes effect two port-clock cycles late and only while that
clock runs. A frame cut by it still cannot be committed, because a frame
needs four cycles from its last byte to its commit.
A sequencer on ``clk_osc`` waits for the reference, resets the PLLs, waits
for lock (27 ms limit), stops the edge clocks, restarts the dividers, runs
the phase search and then starts the lanes. It detects the reference as in
*Reference loss*.

Every flop of the sequencer, and the SOFT_RESET and PORT_RESET bits of the
host, is declared with its reset value as its start value. That is the
value the device gives each flop at configuration, and Yosys keeps it as the
flop's initial value. A simulation then releases the domains as the device
does. In the top-level case ppsloss the ref domain leaves reset 7.86 us
after power-on at simulator seeds 1, 2, 3 and 7, before the first PPS at
10 us. Without the start values the host's bits would hold a random
value until the first ``clk_ctrl`` edge, because ``rst_ctrl`` is asserted
from time zero and gives no edge, and could keep the ref domain in reset
past the first pulse.

=================  =====================================  ==================================  ===========================================
reset              clears                                 keeps                               neighbours see
=================  =====================================  ==================================  ===========================================
PLL relock         every domain but ``clk_osc`` and ref,  sticky flags, IRQ_ENABLE, the       all links and ports down, then a full start
                   and ref too when the reference is      time of day while the reference
                   lost                                   runs
ref                time of day, marker, PPS monitor       steering term in ``clk_ctrl``       radio count reloads the cleared time
                                                                                              (a jump), holdover until PPS qualifies
radio              link_rx, link_tx, mapper radio side,   ``clk_ref`` time copy               every playout ``in_down``, classifier
                   every playout on both sides, radio                                         discards (``ev_dest_down``), mappers
                   counters                                                                   restart at sequence 0, time reloads,
                                                                                              lanes held low, then idle hyperframes
packet             classifier, scheduler, every playout   link_rx, link_tx, radio counters,   FIFOs read empty and write full, MAC
                   on both sides, every mapper (radio     MAC line sides and transmit         receive counts overflow and flushed
                   side restarts at sequence 0), MAC      buffers                             frames, link_tx sends idle words, no
                   input stages, packet counters                                              idle slot is counted meanwhile
ctrl               registers, register bus and            STICKY, IRQ_ENABLE (``clk_osc``),   destinations receive reset values,
                   statistics snapshots of the host hub   counters in their domains           SPI frames started in reset ignored
                   and both stations
rgmii_tx           all four MAC transmit sides            receive sides                       scheduler discards whole frames for every
                                                                                              port (``ev_discard``)
rgmii_rx p         port p receive side and FIFO write     other ports                         classifier gets no frames from port p
link relink n      link_rx n (retrain), mapper n radio    other links, time, mapper n packet  classifier discards frames for playout n,
                   side (sequence 0), playout n, link_tx  side (drains its frame whole)       lane n held low, then idle hyperframes
                   n
receive relink n   link_rx n (retrain), mapper n radio    playout n, link_tx n                far end sees a near-end restart at
                   side (sequence 0)                                                          sequence 0
transmit relink n  playout n, link_tx n                   link_rx n, mapper n                 classifier discards frames for playout n,
                                                                                              lane n held low, then idle hyperframes
port reset p       port p transmit and receive sides,     other ports, frames sent on port p  scheduler discards frames for port p,
                   its receive counters (domain 3 + p)    (domain 2)                          links 2p and 2p+1 lose those packets,
                                                                                              port p counts flushed frames. The
                                                                                              frame on the wire and every frame
                                                                                              whole in the transmit buffer when the
                                                                                              reset begins are lost and not counted
=================  =====================================  ==================================  ===========================================

A packet reset does not cut a frame on either side of a MAC. The transmit
buffer, its reader and the framing follow the port's transmit reset alone,
so the frame on the wire is finished with its FCS and frames already whole
in the buffer are still sent. A frame that the MAC was still taking in or
padding is dropped, because it was never committed. The receive framing
runs on and counts as an overflow every otherwise good frame that finds the
FIFO closed at any point from its 13th byte to its end. The receive
FIFO is emptied without a pointer jump under the framing and opens again
13 port-clock cycles after the MAC's packet-side reset ends.

Frames committed to the receive FIFO but not yet taken whole by the
classifier are lost in that restart, a frame that the classifier had taken
in part included. Each is counted once on ``ev_rx_flushed`` in
``clk_packet``, so every frame counted as received on a port is later either
taken whole or counted as flushed. The packet side cannot keep this count,
because the reset clears its state and, in a reset of the whole domain, the
packet counters as well. The receive side runs on through the reset and
keeps it instead. It adds each commit and subtracts each frame whose last
beat the classifier took. The packet side counts those in Gray code, so the
count crosses whole even while the receive clock is stopped. When the FIFO
reopens, the remainder is the number of frames flushed, and the MAC
gives one pulse per frame from then on, at most one every four receive-clock
cycles. A reset of the whole packet domain has ended by then, so its pulses
are counted from zero together with the other packet counters. Pulses still
due when a further reset of the whole domain begins are lost with the
counts it clears.

Inside a MAC, the logic that runs on through a packet reset samples logic
that the reset clears asynchronously at a few points only. Each is a flop
that drives nothing but one further flop, directly or through one LUT, so it
has a whole cycle to settle like the first flop of a synchronizer, and
either value it settles to is correct. These are ``b_valid`` and the word
registers of the transmit input stage, and the receive FIFO's room, clear
and reopen samples and the sample of each last beat taken. The structure
check of the MAC unit tests finds every flop that samples a flop cleared by
``rst_packet`` in its own clock and fails on any other form.

The transmit reset reaches the MAC's buffer side through two flops of
``clk_packet`` and is asserted there on a clock edge, so ``in_ready`` and
``tx_down`` change only with that clock, because the scheduler, the mappers
and the host run on through it. The buffer side therefore goes down two to
three cycles after the framing, which waits for it before it runs again.
The word FIFO's write side takes the framing's reset through two flops as
well, and its read side is held until the write side has left reset.

The host reaches the radio, packet and ref domain resets through SOFT_RESET,
a whole link through RELINK, one direction of a link through RELINK_RX and
RELINK_TX, and a port through PORT_RESET. The ctrl, rgmii_tx and rgmii_rx
domains are reset only by the sequencer. A relink acts on the mapper's
radio side only, so the frame that its packet side is sending leaves whole
and the other link on the port is not held up. The gearing resets and the
right-bank lane FIFO are reset only by the sequencer, during each divider
restart.

Through every reset in the table except ref, the time of day in ``clk_ref``
is untouched and the radio count reloads from it, so the latency comes back
within the bound above. A PLL relock keeps the ref domain unless the
reference itself was lost. A ref reset loses the time of day, and the
latency is right again only after the next PPS has loaded a time armed
through NEXT_PPS.

A reset of a link's transmit side (radio reset, relink or transmit relink)
stops its release in the cycle it begins. The words of the packet being
released that were due before that point have left the pin, and the rest
are never sent. That packet is neither delivered whole nor counted as an
idle slot, so the reference model lists it as undetermined for every lock
time up to the latest relock, because its sequence number names different
words for each lock.

After the hold, ``link_tx`` sends idle hyperframes on a free-running
position, and only idle words go out on that framing. The first aligned word
restarts the serializer exactly on its presentation time, which puts the
data framing and every later comma back on the UI they had before the reset.
The far end therefore sees the framing move twice, onto the idle framing
after the hold and back at the first aligned word. The playout starts only
on basic frame 0 (*Playout*, *Release*), so that word is a sync word and
carries K28.5. A receiver that aligns on commas alone follows the move on
the first word of the restored framing and reads no data word in the idle
framing. One running disparity is kept through idle fill and coded words.
An aligned word placed on the word grid of the word before it, as after
every underrun, continues the line with no code or disparity error.

No block accepts a transfer while the logic behind it is in reset. A FIFO
whose other side is in reset reads empty and writes full, a playout in reset
shows ``in_down`` and the classifier discards its frames whole without
holding the shared stream, and the scheduler takes and discards frames for a
port whose transmit side is down. A frame for a destination in reset is
counted and dropped from its first beat to its last, including a frame
already in progress when the reset begins.

A reset of one domain must not reach a flop that runs on through it,
in its own clock or another, except through a synchronizer. A playout's
radio side therefore takes a packet-side reset through two flops and one
more, and ``word_valid`` is low from the cycle before that clear, because
``link_tx`` and the management substitution run on through a packet reset.
The classifier synchronizes each ``in_down``, whose assertion can come from
the radio side, so it sees a ring go down two cycles late, inside the
ring's own reset. A ring's frame tracking restarts with that reset, because
the classifier sends a ring only whole frames from their first beat.

The time base holds its ``clk_ctrl`` crossings in reset while the lanes are
down, which covers every stop of ``clk_ctrl``. That reset reaches
``clk_ref`` through two flops and one more, and an arm or steering load is
ignored while the second flop is high, because the armed PPS time and the
steering fraction run on through it. The arm strobe passes one extra flop
on its way, so a request that a stopping ``clk_ctrl`` raises as the reset
begins still finds the load ignored.

The reset check (``make resets``) reads the synthesized netlist. It names
every flop that takes, directly or through logic, the output of a flop
cleared by a reset that another clock launches, unless the taking flop is
cleared by that same reset, is the first flop of a synchronizer, drives
nothing but one further flop (directly or through one LUT), or is listed in
the check with its reason. Flops without a reset are counted and not
checked.

The right lanes run on the divided ``clk_lane_right``. At the boundary they
are handed to ``clk_radio`` through the fixed-offset FIFO, whose offset is
set once after both dividers have been aligned, so every unit sees its lanes
on ``clk_radio`` with the same phase after every reset.

Clock-domain crossings
======================

Every crossing is built from a few kinds of synchronizer, and each kind has
one routed bound. nextpnr times no path between two clocks and ignores false
paths, so ``make crossings`` checks these bounds on the routed design and is
the only timing of these paths.

=============================  ====================  ==========================================  =====
from, to                       what                  synchronizer                                kind
=============================  ====================  ==========================================  =====
``clk_ref`` to                 80 ns marker          two flops, the first on the falling edge    phase
``clk_rgmii_tx``
``clk_rgmii_tx`` to            marker                two flops                                   phase
``clk_radio``
``clk_rgmii_tx`` to            lane start            two flops on each side                      phase
``clk_radio`` and
``clk_lane_right``
``clk_rgmii_tx`` to the        divider phase         rising and falling samples, retimed         level
divided clocks
``clk_ref`` to ``clk_radio``   time snapshot, 64 b   held 80 ns, used after the marker           data
``clk_ref`` to ``clk_radio``   slot length, 21 b     held 80 ns, used after the marker           data
``clk_ctrl`` to ``clk_ref``    next PPS time         strobe handshake, data quasi-static         data
``clk_ctrl`` to ``clk_ref``    steering term         four-phase handshake, word held             data
``clk_ref`` to ``clk_ctrl``    PPS time, phase       strobe handshake, PPS time held 1 s, phase  data
                               error, interval       values held from 66 cycles after the pulse
``clk_ref`` to ``clk_ctrl``    PPS seen, holdover    two flops                                   level
``clk_lane_right`` to          right lanes, both     fixed-offset FIFO, offset 2                 phase
``clk_radio``                  directions
``clk_radio`` to               mapper packets        dual-clock EBR, written count in Gray code  ram,
``clk_packet``                                       through three flops, released count back    gray
``clk_packet`` to              playout commit        toggle, two flops, data held 132 cycles     level,
``clk_radio``                                                                                    data
``clk_radio`` to               free toggles, result  two flops per slot, toggle                  level
``clk_packet``
``clk_radio`` to               playout ECC events    pulse handshake                             level
``clk_packet``
``clk_rgmii_rx[p]`` to         receive frames        dual-clock EBR, Gray read pointer, frame    ram,
``clk_packet``                                       ends by request and acknowledge             gray
``clk_packet`` to              frames taken whole    7-bit Gray count, two flops                 gray
``clk_rgmii_rx[p]``
``clk_rgmii_rx[p]`` to         flushed frames        toggle, two flops, four receive cycles      level
``clk_packet``                                       apart
``clk_packet`` to              transmit words        four-word LUT RAM FIFO with Gray pointers,  data,
``clk_rgmii_tx``                                     port down level through two flops           gray
``clk_ctrl`` to ``clk_radio``  configuration word    repeating handshake, word held, one per     data
                               of a side's links     station (172 bits)
``clk_ctrl`` to                receive flow table,   repeating handshake, word held, in the hub  data
``clk_packet``                 port resets, MAC      (180 bits)
                               addresses
any domain to ``clk_ctrl``     statistics snapshot   toggle request and done, 1,024-cycle        data
                                                     timeout
``clk_radio`` to ``clk_ctrl``  management words      dual-clock EBR, capture flag                ram
``clk_ctrl`` to ``clk_radio``  management words to   dual-clock EBR, request and acknowledge     ram
                               send                  through two flops
``clk_ctrl`` to                host transmit frame   dual-clock EBR, request and acknowledge,    ram
``clk_packet``                                       length and port held
``clk_packet`` to              host receive frames   dual-clock EBR, descriptor count and        ram,
``clk_ctrl``                                         released pointer in Gray code               gray
``mdio`` pins to ``clk_ctrl``  MDIO data             two flops                                   level
``clk_ref`` to ``clk_osc``     reference count       8-bit Gray code, two flops                  gray
``clk_osc`` to ``clk_ctrl``    reference reading     toggle, two flops, reading held 40 ms       level,
                                                                                                 data
any domain to ``clk_osc``      loss and lock flags   two flops                                   level
every reset release            domain resets         two flops (``reset_sync``)                  reset
=============================  ====================  ==========================================  =====

Bounds
------

A routed delay runs from the launching clock edge to the capturing
register's input, setup included: clock to output, every routed net and
every logic cell of the longest path. The net delays are nextpnr's own for
the routed design, read through its Python interface
(``flow/crossing_routes.py``). The cell delays are those of the device
timing database for the speed grade, from which nextpnr's models are built.
nextpnr gives one delay corner, so no minimum delay is checked.

=====  ================================================  ==============================================
kind   first capture                                     routed bound
=====  ================================================  ==============================================
gray   one bit of a synchronized Gray pointer or count   every bit, and the spread between the bits,
                                                         within one period of the faster clock
level  first flop of a synchronizer of a level, toggle,  one period of the destination clock
       request or acknowledge
reset  asynchronous reset input driven from another      one period of the destination clock
       clock
data   register that takes a bus or RAM output from      before the qualifier time below
       another clock
ram    read port of a dual-clock block RAM               write-port setup before the qualifier time
phase  capture on a fixed edge of a related clock        nominal window less 2 ns (A)
=====  ================================================  ==============================================

The qualifier of a data capture is the synchronizer from the data's clock
whose output reaches the capture's enable, select or data input first,
through logic and registers of the destination clock. Its time is the
routed delay of its first flop plus one destination period for each
register after that flop, up to the one that drives the capture. A capture
gated this way must have its data one period after the qualifier time. A
register that samples freely and is used k registers further on must have
it k - 1 periods earlier. Where no synchronizer reaches the capture within
six registers, the qualifier is a synchronizer from the data's clock in the
instance that holds the source, and the data must arrive within its routed
delay plus its stages. This covers the statistics shadow RAMs, which the
host reads only after the snapshot has completed. The check takes every
data word to be launched no later than its flag, as each handshake here is
written. That order is a property of the RTL and is not checked by the
flow.

A synchronized bus is taken as a Gray pointer when the RTL connects a
register named as a Gray code to its ``sync_bit``. Every other synchronized
bit is a level. The spread bound cannot fail unless the delay bound does,
because both are one period.

The phase windows follow from the clock plan (*Clocks and resets*).
``clk_rgmii_tx`` lags ``CLKOP`` by one VCO period, 2 ns, so its rising edges
sit 2 ns after the aligned divided clocks' edges and 6 ns before the next
ones, and nominally 2 ns after the reference edges that ``CLKOP`` is
locked to. A capture from ``clk_rgmii_tx`` into a divided clock, and the
marker capture on the falling edge of ``clk_rgmii_tx``, therefore have
6 ns. The meso FIFO
reads an entry 2 cycles (16 ns) after writing it. The 2 ns (A) covers the
static phase error of the PLLs, the ECLKSYNCB and CLKDIVF delay of the
divided clocks and the difference in clock insertion, which nextpnr models
as zero. Hold on these paths is met by construction and not measured. The
edge before the intended one comes before the launch for the two-flop
captures, and a meso FIFO entry stays for 16 ns after it is read.

Results
-------

``make crossings`` on the two routed designs of ``01029d0`` (seed 1, the
release run, and seed 4) found the same 3,693 crossing inputs on both
seeds, each of one kind:

=====  ======================  ==================  ==================
kind   crossings               worst margin (ns)   worst margin (ns)
                                seed 1              seed 4
=====  ======================  ==================  ==================
gray   144 bits in 32 buses    6.22                6.19
level  370                     4.32                5.23
reset  216                     3.51                3.89
data   2,819                   12.18               11.99
ram    108                     24.61               24.73
phase  36                      2.60                1.89
=====  ======================  ==================  ==================

The largest spread within a Gray pointer is 0.72 ns on seed 1, in link 4's
written pointer, and 0.89 ns on seed 4, in port 0's transmit write
pointer. The tightest phase crossing is the marker into ``clk_rgmii_tx``
on seed 1 and the marker into ``clk_radio`` on seed 4.

nextpnr keeps no wires for the six nets that leave a DCCA (``clk_radio``,
``clk_packet``, ``clk_ctrl`` and the three resets on global buffers) and
times them without delay, as it models every clock tree. Each mapper's
radio-side reset and the host's two frame-ring resets combine
``rst_packet`` or ``rst_ctrl`` with another reset in a LUT, so 10 crossing
inputs are reached from a global net. The check gives them the same zero
tree delay and names them per net in its output. The statistics shadows
of the side stations are block RAMs, read at any time and trusted after
the snapshot acknowledge of their own instance has crossed, which the
check takes as their qualifier.

Another 67 synchronizer first flops take a signal of their own clock or a
constant, such as the domain reset synchronizers fed by resets of their own
clock and the MACs' resampled port resets. The check counts them and
writes their names into its figures file beside the crossings.

``make crossings-selftest`` plants a long route on a passing synchronizer
and a late bit on a passing Gray pointer, each in a copy of the routed
delays, and passes only if the check names each fault. It passed on both
routed designs of ``01029d0`` and runs in ``make flow``.

Related clocks
--------------

Both PLLs run from ``clk_ref``, so every clock but ``clk_osc`` and the four
RXC is related to it. Each pair of related clocks is timed as follows:

=========================================  ================================================
clocks                                     timing
=========================================  ================================================
``clk_edge_left`` to ``clk_radio``,        IDDRX2F and ODDRX2F gearing, timed by the device.
``clk_edge_right`` to ``clk_lane_right``   The check confirms that each of the 16 gearboxes
                                           takes its slow clock from the CLKDIVF of its own
                                           edge clock.
``clk_lane_right`` and ``clk_radio``       meso FIFO, phase
``clk_rgmii_tx`` to the divided clocks     marker and lane start, phase; divider phase
                                           detectors, level
``clk_ref`` to ``clk_rgmii_tx``            marker, phase
``clk_ref`` to ``clk_radio``               snapshot and slot length, data behind the marker;
                                           holdover, level
``clk_radio``, ``clk_lane_right``,         synchronized, checked as asynchronous crossings
``clk_rgmii_tx``, ``clk_packet``,
``clk_ctrl`` and ``clk_ref`` otherwise
=========================================  ================================================

No path inside one clock is declared multicycle or false. The constraints
give clock frequencies only, so nextpnr times every path within a clock to
one period, including the quasi-static configuration words once they have
crossed.

Not checked:

- Inputs of device primitives that no clock samples carry no bound and are
  only listed by the check: CLKDIVF ALIGNWD from each divided clock and RST,
  ECLKSYNCB STOP and EHXPLLL RST from ``clk_osc``, and DELAYF LOADN, MOVE
  and DIRECTION from ``clk_radio``, also on the right bank, whose gearing
  runs on ``clk_lane_right``.
- Five first flops take their input through logic: the two inverted PLL
  lock flags, the sequencer's combined lock, and the host's combined divider
  alignment and failure flags. They are checked as levels, and a glitch of
  that logic is not ruled out by the check.

Host register bus
-----------------

The host hub sits in the middle of the die under the SPI pins, and each
station on its links' side, about half the die away. The bus between them
stays in ``clk_ctrl`` and is registered at both ends, so each leg has a
whole 20 ns period to cross. The stations' request registers are primitive
flops, which synthesis never merges into one register for both sides.

==============  ============  ======  =============================================
signal          from          nets    content
==============  ============  ======  =============================================
request         hub           49      write, read, address (15), data (32)
read word       each station  2 x 32  answer to a read, zero otherwise
status levels   each station  2 x 23  commit in progress, snapshot busy, stale and
                                      fresh of domains 0 and 1, management busy,
                                      done, pending and sent of four links
==============  ============  ======  =============================================

Counted from ``rd_req`` of the SPI port, a read is registered by the hub
(cycle 1), arrives at the stations (2), reads their registers and RAMs (3)
and their word (4) comes back to the hub (5), which returns the OR of the
three words in cycle 6. The hub's own result is ready in cycle 3 and is
held. At 10 MHz the 24th rising SCK edge is seen at least 39 cycles after
the 16th, so 33 cycles of the turnaround remain.

A station's status level reaches the hub 5 cycles after the write that
changes it (hub request, station arrival, station logic, station output,
hub arrival). For COMMIT and for SNAPSHOT of domains 0 and 1 the hub's own
part is busy from cycle 1 until a packet handshake round, or a snapshot
request's crossing and answer, has completed, which takes longer than the
stations' levels, so those bits never read 0 in between. The unit
testbench checks on every cycle that neither reads 0 while a station's part
is still busy.

I/O plan
========

The pins and I/O standards are in the constraints file (``constraints/``),
which ``make pins`` checks against the top level. The banks are:

======  ======  =====  ================================================================
bank    side    VCCIO  contents
======  ======  =====  ================================================================
0       top     3.3 V  ``clk_ref``, ``pps``, SPI, ``irq_n`` (LVCMOS33)
1       top     3.3 V  spare
2       right   2.5 V  links 4 to 7, LVDS inputs with 100 ohm termination, LVDS outputs
3       right   2.5 V  PHY 2 and 3 RGMII, MDC, MDIO, PHY reset (LVCMOS25)
6       left    2.5 V  PHY 0 and 1 RGMII, MDC, MDIO, PHY reset (LVCMOS25)
7       left    2.5 V  links 0 to 3, as bank 2
======  ======  =====  ================================================================

True LVDS outputs exist only on the left and right banks, which is why the
links sit there. Each port's PHY is on the same side as its two links.

I/O timing budgets
==================

Figures marked (A) are assumptions, to be replaced by the part's data sheet
or a measurement. nextpnr models the global and edge clock trees without
delay. The routed designs of ``0145aae`` (seeds 4 and 1, ``make crossings``)
therefore show no clock skew between output registers and the same
0.100 ns from every lane, TXC, TX_CTL and TXD output register to its pad,
so skew between output pins comes from the device and the board and is
assumed.

500 Mb/s lanes
--------------

The two links of a pair leave from ODDRX2F cells of one bank, on one
ECLKSYNCB and one CLKDIVF (port p carries links 2p and 2p+1), and each word
is placed on its UI by the shared time counter. The right bank's pairs also
share the fixed-offset FIFO. Both links of a pair therefore leave on the
same edge-clock edge, and their skew at the pins is:

===============================================  =========
term                                             skew (ns)
===============================================  =========
UI placement, gearing and lane FIFO              0
routed register to pad, difference               0.000
edge clock skew within a bank (A)                0.1
LVDS output skew between pins of a bank (A)      0.2
**transmit skew of a pair at the pins**          **0.3**
===============================================  =========

That leaves 7.7 ns of the 8 ns paired-skew budget for the tap residues of
*Latency* and the board.

On receive, the UI is 2,000 ps and the DELAYF step 25 ps (A), so one UI is
80 taps and the 128 taps span 1.6 UI. The radio unit's transmit jitter is
taken as 300 ps peak to peak (A) and the FPGA input's setup and hold window
as 300 ps (A), which leaves an eye of 1,400 ps, or 56 taps. Training needs a
clean run of 8 taps and takes its middle, so the eye has 48 taps (1,200 ps)
to spare. Because the range is 1.6 UI, an eye can run past an end of the
range. Training then takes the missing edge from the clean run of the
neighbouring boundary, one UI away, and samples at the centre of the eye
that the two edges bound (*Link training*). The sweep measures the eye
directly, and slow wander is followed by retraining on errors.

RGMII receive
-------------

The PHYs run in RGMII-ID mode and delay RXC by 2 ns, so data is centre
aligned at the pins. RXC enters on a PCLK pin and drives a primary clock
net. RXD and RX_CTL pass through a DELAYG in SCLK_CENTERED mode into an
IDDRX1F on that clock. This is the generic DDRX1 input with clock and data
centred at the pin and the clock on a PCLK pin (GDDRX1_RX.SCLK.Centered) of
the *ECP5 and ECP5-5G Family Data Sheet*, section *External Switching
Characteristics*, and the *ECP5 and ECP5-5G High-Speed I/O Interface*
technical note constrains it by a setup and hold at the pins (section
*Receive Centered Interface*). The mode's fixed data delay matches the
clock insertion, so the budget is made at the pins. nextpnr does not time
these paths, so this budget is their only check.

=====================================  ==========  =========
term                                   setup (ns)  hold (ns)
=====================================  ==========  =========
PHY data valid around RXC (A)          1.2         1.2
board skew between RXC and data (A)    0.1         0.1
FPGA input requirement (A)             0.52        0.52
**margin**                             **0.58**    **0.58**
=====================================  ==========  =========

The PHY's window is the RGMII v2.0 figure for a transmitter with internal
delay. The FPGA requirement is meant to be the data sheet's setup and hold
for GDDRX1_RX.SCLK.Centered. That table has not been read for this budget,
so the figure stays assumed. The device timing database that nextpnr uses
gives the IDDRX1F register 0.305 ns of setup and 0.197 ns of hold at its own
clock pin, and the routed designs show 0.250 ns from the RXC pad to its
global buffer and 0.100 ns from each data pad to its register. With the
clock tree modeled without delay these do not give a window at the pins, so
they do not replace the data-sheet figure.

nextpnr sets 39 taps for SCLK_CENTERED, and the routed configuration must
show DELAY.DEL_VALUE 39 on every RXD and RX_CTL pin. Any number given as
DEL_VALUE replaces the mode's taps in nextpnr, the default 0 that synthesis
writes included, so the RTL gives it in the vendor's DELAY0 form, which
nextpnr ignores.

RGMII transmit
--------------

All four ports take their transmit side from the shared ``clk_rgmii_tx``,
and each port forwards its own TXC from an ODDRX1F beside its data, so a
port's TXC and data share one clock tree and one bank. Data leaves
edge-aligned with TXC. The PHYs run in RGMII-ID mode with the transmit clock
delay on, and each delays TXC by 2 ns inside, so it samples the data 2 ns
after each TXC edge. At that internal sample:

================================================  ==========  =========
term                                              setup (ns)  hold (ns)
================================================  ==========  =========
TXC delay in the PHY                              2.0         2.0
routed skew of TXC to data, register to pad       0.000       0.000
LVCMOS25 output skew between pins of a bank (A)   0.5         0.5
board skew between TXC and data (A)               0.1         0.1
PHY requirement at its internal sample (A)        1.0         0.8
**margin**                                        **0.4**     **0.6**
================================================  ==========  =========

SPI
---

SCK, CS_N and MOSI are oversampled at 50 MHz through two stages, which sets
the 45 ns minimum times of *Interface*, *Register map*, *SPI frame*. MISO
changes within 80 ns of a rising SCK edge, leaving 20 ns before the next
rising edge at 10 MHz, less the board and the controller's setup (A, 10 ns
together).

PPS and reference
-----------------

The reference is 25 MHz within +/-50 ppm with under 100 ps of period jitter
(A). PPS comes at a fixed phase to it with at least 5 ns of margin to the
sampling edge (A), so the two-flop capture takes the same cycle every
second. If the timing module cannot promise this, PPS capture alone can move
the latency by one reference period (40 ns). The reference also drives both
PLLs, and the marker and lane start rely on the PLL outputs keeping their
nominal phase to it, which is checked as phase crossings in *Clock-domain
crossings*.

Grade 7
=======

At grade 7 the 125 MHz radio domain does not close, so the radio core moves
to 62.5 MHz with 8-bit lane words after a thin 125 MHz gearing stage. The
62.5 MHz clock comes from the right PLL's free outputs. The pins, the 8 ns
bound and every rate stay as they are. None of this is built yet.

The 62.5 MHz phase cannot be fixed against the 25 MHz reference, because
one reference period is 2.5 radio periods, so phases 8 ns apart look the
same. Each box could then move by 8 ns and a link end to end by 16 ns. The
80 ns marker kept in ``clk_ref`` is five 62.5 MHz periods long, aligned to
PPS and kept through radio resets, so the 62.5 MHz phase is measured and
forced against that marker, as the dividers are at grade 8. The radio
counter already reloads on the marker at grade 8.
