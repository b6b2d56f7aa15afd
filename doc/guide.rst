===========
Board guide
===========

The mapper starts itself from the 25 MHz reference. An internal oscillator
runs a reset sequencer that brings up both PLLs, aligns the radio clock
dividers to the reference and then releases the clock domains one by one.
From then on the board controller owns the image through the SPI register
port. It loads the time of day at a PPS, starts the servo, sets the latency
and flows of each link and commits them, and the links then train and carry
traffic on their own. Alarms are held in the oscillator domain and drive
``irq_n``, so they survive the restart of every other domain.

This note covers what the board and its controller must do. The registers
are defined in *Interface* (section *Register map*) and the rules behind
them in *Specification*, and we refer to both rather than repeat them.

Power-up and clocking
=====================

The image needs the following at power-up:

- the bank supplies of *Specification*, section *I/O plan*,
- the 25 MHz reference on ``clk_ref``, within the tolerance of
  *Specification*, section *PPS and reference*,
- PPS on ``pps`` at a fixed phase to the reference (the same section),
- both PHYs strapped or set up for RGMII-ID, with their own delays on
  receive and transmit (*Specification*, section *RGMII receive*),
- the board controller on the SPI pins and ``irq_n``.

The link receive pairs are terminated in the pad (*Interface*, section
*Pins*), so the board needs no termination of its own. There is no reset
pin. The sequencer starts from its own power-on count on ``clk_osc``, the
internal oscillator, which needs no pin.

The sequencer steps through the states below and returns to the first one
whenever the reference disappears. A PLL that loses lock later sends it
back to the PLL reset.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - step
     - waits for
     - on failure
   * - reference
     - ``clk_ref`` toggling, seen from ``clk_osc``
     - waits, with the PLLs held in reset
   * - PLL lock
     - both PLLs locked and stable
     - PLL reset again after the lock limit of *Specification*, section
       *Reset plan*
   * - divider restart
     - edge clocks stopped, both CLKDIVF restarted, edge clocks running
     - none
   * - divider phase
     - both dividers slipped to the reference phase (*Specification*,
       section *Time*)
     - edge clocks stopped and the restart repeated
   * - lanes
     - gearing and right-bank lane FIFO out of reset
     - none
   * - run
     - radio domain released
     - none

The ctrl, packet and transmit domains leave reset as soon as the PLLs are
locked, so the register port answers before the dividers are aligned.
``phy_reset_n`` rises with the ctrl domain, and each port's receive domain
leaves reset on its PHY's RXC. The radio domain and the lanes follow when
the phase search has finished. ``link_tx`` holds each lane low until then.

Building the image
==================

The image is built from a clean checkout with Yosys (with ``read_slang``
built in), nextpnr-ecp5, ecppack, Verilator and Python 3:

.. code-block:: sh

   git clone <repository> firethorn-roe
   cd firethorn-roe
   make sim-steady
   make release

``make sim-steady`` is a first check of the tools and the checkout. It
runs the reference model to write the case, builds the top-level testbench
with Verilator and runs all eight links through the image with its ports
looped back, and it ends with a line starting ``PASS``. The case list is in
``sim/sim.mk``.

``make release`` synthesizes the design, places and routes it with the
floorplan on the committed seed and three others side by side (each run
stopped after 40 minutes), runs every check and writes these files in
``build/release/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``report.txt``
     - commit, device, the four seeds with every clock's target and
       achieved frequency and hold for each that routed, the result of
       each check and the checksum
   * - ``firethorn.bit``
     - the compressed bitstream, written only when every check passed
   * - ``firethorn.bit.sha256``
     - its SHA-256, in the format of ``sha256sum``
   * - one ``.txt`` file per check
     - that check's own output

The checks are: a source tree that matches its commit, synthesis, the
merged-flop check, the reset-capture check, and for each seed that routed
the timing report (every clock at its target, no hold violation), the
clock-domain crossing check and the clock routes, with the crossing
self-test and the pins on the committed seed. The bitstream comes from the
committed seed, and only when every one of its checks passed and another
seed also met every clock; otherwise the report ends with ``result
FAIL``. A flow setting given on the command line or in the environment
stops the target before it starts. While timing is not closed (README,
*Known issues*) no bitstream is written. On commit ``f1fdd50`` a run from
a fresh clone took 47 minutes and failed at the timing check: seeds 6 and
14 routed, seeds 1 and 2 did not within their 40 minutes, and no seed met
clk_radio.

Programming
===========

We check the bitstream against its checksum first:

.. code-block:: sh

   cd build/release && sha256sum -c firethorn.bit.sha256

The usual open tools load it over the device's JTAG port. openFPGALoader
works with most JTAG cables and ecpprog with FTDI-based ones:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - command
   * - SRAM, lost at power-off
     - ``openFPGALoader -c <cable> firethorn.bit`` or
       ``ecpprog -S firethorn.bit``
   * - SPI flash, loaded at every power-up
     - ``openFPGALoader -c <cable> -f firethorn.bit`` or
       ``ecpprog firethorn.bit``
   * - check the chain
     - ``openFPGALoader -c <cable> --detect``, which must show the
       LFE5U-85F

Both tools write the flash through the FPGA, so the flash needs no
connector of its own. The same file serves both targets. Packed from the
routed configuration of commit ``3c65a41`` on seed 1, which missed timing
and is no release, the bitstream was 1,490,634 bytes, and 2,194,295 bytes
without compression. A 32 Mbit flash therefore holds the image whatever
its compression. For the device
to load from flash, its configuration mode pins must select master SPI
(*ECP5 and ECP5-5G sysCONFIG Usage Guide*). The release does not set
ecppack's SPI clock or mode options, so the device reads the flash at its
default master clock.

Bring-up
========

The controller brings the image from reset to traffic in the order below.
Every register named here is described in *Interface*, section *Register
map*. We hold every link in relink from the first register access, so
that the links carry no traffic with the reset values while the time and
the configuration change, and no ring has to realign after the time is
loaded.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - step
     - register
     - action
   * - 1
     - ID
     - Read until it returns the block identifier.
   * - 2
     - RELINK
     - Write 0xFF to hold every link.
   * - 3
     - STATUS
     - Read until both PLLs are locked, the dividers are aligned and the
       time counter is valid. Divider alignment failed must be clear.
   * - 4
     - MDIO
     - Set up the PHYs where their straps do not already give RGMII-ID.
   * - 5
     - STICKY, IRQ_ENABLE
     - Write ones to STICKY, read it back as zero and then enable the
       flags that should raise ``irq_n``.
   * - 6
     - NEXT_PPS_LO, NEXT_PPS_HI
     - Once STATUS shows PPS seen, write the time of the next pulse, low
       half first.
   * - 7
     - PPS_TIME_LO, PPS_TIME_HI, SERVO_ERROR
     - After that pulse, check the loaded time and an error close to zero.
   * - 8
     - SERVO_CTRL
     - Enable the servo (its gains reset to the specification's).
   * - 9
     - STATUS
     - Wait until holdover is clear and the servo is locked.
   * - 10
     - LATENCY, FLOW, DST_MAC, SRC_MAC
     - Write the staged values of every link.
   * - 11
     - COMMIT
     - Write 1 and read until it returns 0.
   * - 12
     - RELINK
     - Write 0. Each link trains and its lock bit in STATUS rises.
   * - 13
     - SCRATCH
     - Write a value other than zero as a mark of this configuration.
   * - 14
     - SNAPSHOT
     - Take the first snapshot, which later ones are compared with.

Time
----

The time is a count of nanoseconds, and both boxes of a link must load the
same time for the same pulse, because the far end releases a packet when its
own counter reaches the time that the near end stamped. NEXT_PPS must be
written early enough before the pulse (*Interface*, section *Where requests
meet*). The loaded value is taken at the next pulse only, so a late write
takes effect a second later. PPS_TIME then reads the loaded time plus the
capture delay of *Specification*, section *Time*.

Servo
-----

The servo is enabled only after the time has been loaded, because it
corrects a limited error and never steps the counter (*Specification*,
section *Servo*). It updates only while PPS is qualified, so the lock bit
rises some seconds after PPS first appears. Where the reference's offset is
known, it can be written to STEER before the servo is enabled, and the
servo then starts from it.

SERVO_GAIN resets to the gains of *Specification*, section *Servo*, so the
servo needs no gain writes unless the loop is retuned.

Latency
-------

LATENCY sets L, the time from a word's arrival at this box to its release
at the far box, in nanoseconds. Every time in the design is a whole number
of UIs, so L is written as an even number. L must lie in the range given
by *Specification*, section *Minimum and range of L*, which depends on the
network's shortest one-way delay d_min between the two boxes.

For example, a network whose shortest delay is 50 us allows L from
312,568 ns to 387,632 ns. The low end gives the shortest latency. A higher
L tolerates a d_min that was estimated too low, and the middle of the
range tolerates an error of half the range's width either way. The image
does not measure d_min, so it has to come from the network plan or a
measurement outside the box.

The two links of a pair (2p and 2p+1) feed one radio, so each box gives
both the same L to keep their skew within the bound of *Specification*,
section *Movement through resets and relinks*.

Flows
-----

FLOW holds each link's transmit flow, its receive flow and its enable. The
transmit flow of a link in one box must equal the receive flow of the link
that should take its traffic in the other box. The reset values pair link
n with link n. The classifier routes on the EtherType and the flow
number and does not check the MAC addresses, so DST_MAC and SRC_MAC
matter only to the network between the boxes.

A flow change under traffic holds the links whose receive flow changed, and
between two boxes the receive flows are committed first (*Specification*,
section *Flow table*).

Alarms and status
=================

In normal running STATUS reads 0xFFBD: PPS seen, both PLLs locked, time
valid, dividers aligned, servo locked and all eight links locked, with
holdover and divider alignment failed clear.

STICKY keeps each loss until a 1 is written to its bit, and a clear loses
while the condition is still present. At power-up it shows the PLL flags
of the start itself, and the RXC flags of PHYs that were still held in
reset, which is why step 5 clears it. STICKY and IRQ_ENABLE are kept in
``clk_osc``, so ``irq_n`` works and the flags are kept while every other
domain restarts. ``irq_n`` is driven both high and
low, so it cannot share a wired-OR line.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - STICKY bit
     - condition
     - what follows and what the controller does
   * - 0
     - reference lost
     - The sequencer waits for the reference and restarts every domain,
       the time of day included. We repeat the whole bring-up.
   * - 1, 2
     - left or right PLL lost lock
     - Every domain but the time of day restarts. We repeat the bring-up
       without the time load (steps 1 to 5 and 8 to 14).
   * - 3
     - PPS lost
     - The time base enters holdover and packets carry the holdover flag.
       No action, unless the outage is longer than *Specification*,
       section *Holdover* allows, in which case we load the time again.
   * - 7:4
     - RXC of port p lost
     - Packets arriving on the port are lost, so links 2p and 2p+1
       release idle words. The port picks up again when its clock returns
       (*Specification*, section *Port relock*). We check the PHY through
       MDIO.
   * - 8
     - divider alignment failed
     - The sequencer repeats the divider restart on its own. A repeated
       flag points at the reference.

A ctrl reset, which every PLL relock includes, returns all registers in
``clk_ctrl`` to their reset values and disables the servo. SCRATCH then
reads zero, which tells the controller that the configuration has to be
written again.

Statistics and snapshots
========================

Counters are read from snapshots (*Interface*, section *Register map*,
subsection *Statistics*):

1. Write SNAPSHOT with a bit for each domain wanted (0x7F for all seven).
2. Read SNAPSHOT until its busy bits are clear.
3. Check its stale bits. A stale domain keeps its last values, which
   happens when a port's RXC has stopped.
4. Read the counters and take differences modulo 2^32 from the previous
   snapshot.

A reset of a domain clears its counters. The bring-up itself counts some
events (each ring discards up to three packets before its first start at
basic frame 0), so the reference snapshot is taken once traffic runs. On a
clean network the counters below show the state of the box.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - grows steadily
     - stays still
   * - mapper packet, playout accepted, frame sent and frame received of
       every port in use
     - link_rx code and disparity errors and retrain, mapper overflow,
       playout idle slot, realignment, discarded, late, early, duplicate
       and misdirected, ECC uncorrected, link_tx slip, classifier
       destination down, unknown flow and not radio, port discard, FCS
       error, overflow and length error, time counter jump

Late packets mean that L is too small for the network, and early packets
that it is too large.

Relink and recovery
===================

Most losses recover without the controller:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - event
     - what the mapper does
     - controller
   * - a radio unit's signal lost or noisy
     - The link retrains alone and relocks within the time of
       *Specification*, section *Link training*. The far end sends idle
       words meanwhile and for up to one ring (327.68 us) after the relock,
       while its ring realigns on the restarted stream. The latency does
       not move.
     - none
   * - a port's RXC stopped
     - As STICKY bits 7:4 above.
     - check the PHY
   * - PPS lost
     - holdover, then requalification when PPS returns
     - none, within the holdover limit
   * - reference lost, PLL lock lost
     - full restart
     - bring-up again, as above
   * - a far box restarted
     - The ring realigns on the new stream and counts it.
     - none

The controller can also restart parts of the image by hand. Each of these
registers holds its part in reset while the bit is set, so we set the bit
and clear it again after at least the delivery time of *Interface*, section
*Register map*, subsection *Configuration delivery*.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - register
     - restarts
   * - RELINK
     - both directions of one link, the receiver retraining
   * - RELINK_RX, RELINK_TX
     - one direction of one link
   * - PORT_RESET
     - one port, both directions
   * - SOFT_RESET
     - the radio, packet or ref domain. A ref reset loses the time of day,
       so the time is loaded again afterwards.

What each of them clears and keeps is in the reset table of
*Specification*, section *Reset plan*.

Limits of use
=============

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - quantity
     - limit
     - beyond the limit
   * - reference frequency and jitter
     - *Specification*, *PPS and reference*
     - the servo may not follow PPS within its term limit
   * - PPS phase to the reference
     - fixed, with the margin of *Specification*, *PPS and reference*
     - the latency can move by one reference period
   * - network delay variation
     - the allowance of *Specification*, *Minimum and range of L*
     - late packets, released as counted idle words
   * - latency L
     - *Specification*, *Minimum and range of L*
     - late packets below the range, early ones above it
   * - flow change under traffic
     - L within the hold of *Specification*, *Flow table*
     - the links must be disabled for L before their flows are exchanged
   * - PPS outage
     - *Specification*, *Holdover*
     - the time must be loaded again
   * - SPI clock
     - *Interface*, *Register map*, *SPI frame*
     - frames are lost or misread
   * - host frames
     - *Specification*, *Port load*
     - frames wait in the host buffer, radio frames are not delayed

Every link is frequency-locked to a shared reference, so two boxes see
their references differ only by what a timing module in holdover allows
(0.1 ppm, *Specification*, *Holdover*). At that offset the latency moves by
100 ps a millisecond and no realignment falls due, as the two-box case
``pairdrift`` shows over 1.3 ms. A longer run, in which each box's servo
holds its counter to its own PPS, has not been simulated.

What has been run
=================

We followed *Building the image* on a fresh clone of commit ``01029d0``
with an empty home folder. ``make release`` ran every stage and failed at
the timing check, as *Building the image* describes while timing is not
closed; on ``c6922ac`` it failed because no seed routed, and on
``90dc37a`` and ``f1fdd50`` again at the timing check, with two seeds
routed. ``make
sim-steady`` then passed in 612 s on a busy machine,
including the model and the testbench build. Each link released 4,872 to 5,703
data words, all matching the model, and no idle word. ``make ci`` needs
pytest and docutils as well, which ``.ci/run`` installs.

The bring-up sequence follows the register map and has not been run as a
whole. The top-level testbench writes only LATENCY and COMMIT before
traffic. The two-box testbench (``make sim-pair``) also loads the time
through NEXT_PPS and checks PPS_TIME. The servo is exercised by the time
base's unit testbench alone, and the relink hold of steps 2 and 12 by no
test.
