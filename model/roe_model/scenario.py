import heapq
from collections import Counter
from dataclasses import dataclass, field

from .constants import (LINKS, PACKET_NS, PORTS, WIRE_NS, WORDS_PER_BF, WORDS_PER_HF, WORDS_PER_PACKET,
                        flow_of_link)
from .crc import fcs_good
from .network import Impairments
from .packet import corrupt_fcs, flip_seq_bit, packet_frame, packet_starts, parse_frame
from .playout import FRAME_WRITE_NS, START_LEAD_NS, LinkTransmitter, Playout, SlotEntry
from .radio import RadioUnit, mix64

# UNCERTAINTY BANDS
# The model cannot know the in-box delays of the RTL to the nanosecond, so each
# case is run over these bands, and over the lock time, and a result is written
# only when every run agrees. The min and max runs also go 5 us beyond the
# bands, so a delayed packet that passes is either plainly in time or plainly
# late. While running, the ring starts a slot as soon as its output pipeline
# has room, which is less than the 2,048 ns start lead, and at an alignment
# from 1,024 ns to just under 2,048 ns ahead.
MAPPER_NS = (300, 2000)     # last word in to frame ready at the scheduler
FAR_NS = (1000, 16000)      # far-end port to playout write, store and forward in the loopback included
LEAD_NS = (0, START_LEAD_NS)    # slot start ahead of the slot time while running
COMMIT_NS = (0, 2000)       # flow swap event to the table taken in a clock domain

# A link whose receive flow changes drops every frame that the classifier
# routes to it for 65,535 cycles of clk_packet.
FLOW_HOLD_NS = 65535 * 10
HOST_NS = (500, 40000)      # HOST_TX time to the frame on its port, SPI and scheduler waits included

# Events of config.txt. A radio reset holds the whole radio domain. A relink
# holds link n in both directions, relink_rx only its receiver and mapper (a
# near-end restart) and relink_tx only its playout and transmitter (a far-end
# reset), which a loopback testbench needs to show either end alone.
EVENT_KINDS = {
    "reset_on": ("radio", True), "reset_off": ("radio", False),
    "relink_on": ("relink", True), "relink_off": ("relink", False),
    "relink_rx_on": ("relink_rx", True), "relink_rx_off": ("relink_rx", False),
    "relink_tx_on": ("relink_tx", True), "relink_tx_off": ("relink_tx", False),
}

# Events that the model does not follow cycle by cycle. A lost lane signal
# restarts the mapper as a receive relink does, and a stopped reference
# restarts every domain as a radio reset does. The rest only disturb the
# packet path (a domain reset other than radio, a port reset, a stopped RXC,
# a flow swap) or the time base (PPS), so packets around them are left
# unsettled and the counters of the links and ports they reach are not
# compared (see disturbances below). A flow swap is also followed through
# the mappers, the classifier's table and hold, and the rings' own flows.
EVENT_KINDS.update({
    "signal_off": ("relink_rx", True), "signal_on": ("relink_rx", False),
    "ref_off": ("radio", True), "ref_on": ("radio", False),
    "domain_reset_on": ("domain", True), "domain_reset_off": ("domain", False),
    "port_reset_on": ("port", True), "port_reset_off": ("port", False),
    "rxc_off": ("rxc", True), "rxc_on": ("rxc", False),
    "pps_off": ("pps", True), "pps_on": ("pps", False),
    "flow_swap": ("swap", True),
})


class CaseError(Exception):
    pass


class Rng:
    """Counter-based generator on mix64, so a case gives the same draws on every Python."""

    def __init__(self, seed):
        self.state = mix64(seed & ((1 << 64) - 1))

    def next64(self):
        self.state = (self.state + 1) & ((1 << 64) - 1)
        return mix64(self.state)

    def randint(self, low, high):
        return low + self.next64() % (high - low + 1)

    def even(self, low, high):
        return self.randint(low // 2, high // 2) * 2

    def chance(self, probability):
        return self.next64() < probability * (1 << 64)


@dataclass
class LinkSetup:
    link: int
    start_ns: int
    first_pos: int
    first_hfn: int
    phase_ps: int
    wander_ps: int


@dataclass
class Setup:
    name: str
    seed: int
    latency_ns: int
    run_ns: int
    pps_ns: int
    lock_ns: tuple
    links: list
    port_ppm: list
    impairments: Impairments
    events: list = field(default_factory=list)
    realign_rule: str = "discard_passed"
    mgmt: list = field(default_factory=list)          # Channel, sent and captured
    host_frames: list = field(default_factory=list)   # HostFrame in request order
    mdio_ns: object = None                            # start of the PHY register accesses
    registers_ns: object = None                       # start of the register map pass
    steer: int = 0                                    # STEER value written before any link locks

    def radio(self, link):
        setup = self.links[link]
        return RadioUnit(self.seed, link, setup.start_ns, setup.first_pos, setup.first_hfn)

    def down_intervals(self, link, kinds):
        """Merged (start, end) intervals in which the given resets hold this link."""
        intervals = []
        open_at = {}
        for time_ns, what, arg in sorted(self.events, key=lambda event: event[0]):
            kind, on = EVENT_KINDS[what]
            if kind not in kinds:
                continue
            if kind != "radio" and int(arg) != link:
                continue
            if on:
                open_at.setdefault(kind, time_ns)
            elif kind in open_at:
                intervals.append((open_at.pop(kind), time_ns))
        for start in open_at.values():
            intervals.append((start, self.run_ns))
        intervals.sort()
        merged = []
        for start, end in intervals:
            if merged and start <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(end, merged[-1][1]))
            else:
                merged.append((start, end))
        return merged


# MANAGEMENT CHANNELS
# A request is placed on word 0 of basic frame 8 of the hyperframe whose
# channel (word 0 of basic frames 32 to 63) it must reach, at the far-end pin
# for a send and at the near-end pin for a capture. Anywhere from basic frame
# 1 to 28 still picks that channel, which leaves room for the SPI frame, the
# crossing and the transmit lead, so the testbench checks that window.
REQUEST_BF = 8
WINDOW_BF = (1, 28)
CHANNEL_BF = 32
CHANNEL_WORDS = 32


@dataclass
class Channel:
    link: int
    send: bool            # host to far end (MGMT_TX), else radio unit to host (MGMT_RX)
    request_ns: int
    earliest_ns: int
    latest_ns: int
    hfn: int
    indices: list         # radio stream index of each channel word
    words: list           # words the far end or the host must see, in channel order
    end_ns: int = 0       # last channel word at its pin


def management_channel(radio, link, send, after_ns, latency_ns, rng):
    """The first channel of the link whose request time lies at or after after_ns."""
    offset = latency_ns if send else 0
    index = radio.index_at(max(after_ns - offset, radio.start_ns))
    index += (REQUEST_BF * WORDS_PER_BF - radio.position(index)) % WORDS_PER_HF
    first = index + (CHANNEL_BF - REQUEST_BF) * WORDS_PER_BF
    indices = [first + k * WORDS_PER_BF for k in range(CHANNEL_WORDS)]
    if send:
        words = []
        for position in indices:
            word = rng.randint(1, 0xFFFFFFFF)
            while word == radio.word(position):
                word = rng.randint(1, 0xFFFFFFFF)
            words.append(word)
    else:
        words = [radio.word(position) for position in indices]
    return Channel(link=link, send=send,
                   request_ns=radio.arrival_ns(index) + offset,
                   earliest_ns=radio.arrival_ns(index - (REQUEST_BF - WINDOW_BF[0]) * WORDS_PER_BF) + offset,
                   latest_ns=radio.arrival_ns(index + (WINDOW_BF[1] - REQUEST_BF) * WORDS_PER_BF) + offset,
                   hfn=radio.hfn(first), indices=indices, words=words,
                   end_ns=radio.arrival_ns(indices[-1]) + offset + 80)


# HOST FRAMES
@dataclass
class HostFrame:
    time_ns: int          # HOST_TX write
    port: int
    length: int
    fate: str             # host (comes back to the host), dropped (no room in the host's ring),
                          # unknown_flow or ignored (length refused)
    data: bytes

    def wire_ns(self):
        return (8 + max(self.length, 60) + 4 + 12) * 8


HOST_FATES = ("host", "dropped", "unknown_flow", "ignored")


def host_schedule(radio_queue, host_queue, run_ns, counters, port):
    """Starts of the radio and host frames of one near-end port.

    A host frame starts only on an idle wire with no radio frame waiting, as
    the scheduler does. Returns the (start, frame) of each host frame and the
    start of each radio packet.
    """
    free = 0
    host_index = 0
    host_starts = []
    radio_starts = []

    def send_hosts(until):
        nonlocal free, host_index
        while host_index < len(host_queue):
            ready, frame = host_queue[host_index]
            start = max(ready, free)
            if until is not None and start >= until:
                return
            free = start + frame.wire_ns()
            host_starts.append((start, frame))
            if start <= run_ns:
                counters["host_sent"] += 1
            if free <= run_ns:
                counters["port%d_tx_frame" % port] += 1
            host_index += 1

    for packet in radio_queue:
        send_hosts(packet.ready_ns)
        start = max(packet.ready_ns, free)
        free = start + WIRE_NS
        if free <= run_ns:
            counters["port%d_tx_frame" % port] += 1
        radio_starts.append(start)
    send_hosts(None)
    return host_starts, radio_starts


@dataclass
class Variant:
    number: int
    mode: str             # min, max, mid or random position inside each band
    lead_ns: int
    lock_mode: str        # min, max or random
    rng: Rng
    bytes_path: bool = False
    margin_ns: int = 0    # min and max runs go this far beyond the band

    def draw(self, band):
        low, high = band
        if self.mode == "min":
            return max(0, low - self.margin_ns)
        if self.mode == "max":
            return high + self.margin_ns
        if self.mode == "mid":
            return (low + high) // 2 // 2 * 2
        return self.rng.even(low, high)

    def lock_delay(self, band):
        low, high = band
        if self.lock_mode == "min":
            return low
        if self.lock_mode == "max":
            return high
        return self.rng.even(low, high)


def make_variants(setup, count, margin_ns=0):
    """Runs over the bands. Run 0 is the nominal one and also carries every frame as bytes."""
    variants = [Variant(0, "mid", (LEAD_NS[0] + LEAD_NS[1]) // 2, "min", Rng(setup.seed), True)]
    modes = ("min", "max", "random", "random")
    for number in range(1, count):
        # The start lead is bounded by the ring itself, so it takes no margin
        lead = LEAD_NS[number % 2]
        lock_mode = "max" if number == 1 else "random"
        variants.append(Variant(number, modes[number % 4], lead, lock_mode,
                                Rng(setup.seed * 1000 + number), margin_ns=margin_ns))
    return variants


@dataclass
class RunResult:
    sent: dict              # link -> list of packets in send order
    status: dict            # key -> data, idle or None when not settled by the end of the run
    counters: Counter
    releases: dict          # link -> list of Release
    latency_errors: list
    losses: Counter
    network_delays: dict    # (flow, seq, copy) -> near-end port to far-end port, queueing included


def flow_table(commits, at_ns):
    """Flow of every link once the swaps committed by at_ns have been taken."""
    flows = [flow_of_link(link) for link in range(LINKS)]
    for time_ns, (first, second) in sorted(commits):
        if time_ns <= at_ns:
            flows[first], flows[second] = flows[second], flows[first]
    return flows


def simulate(setup, variant):
    """One run of the whole path for one draw of the uncertain delays."""
    counters = Counter()
    losses = Counter()
    run_ns = setup.run_ns
    radios = [setup.radio(link) for link in range(LINKS)]

    # FLOW SWAPS
    # The radio and packet domains take each commit independently.
    swaps = [(time_ns, tuple(int(part) for part in arg.split(",")))
             for time_ns, what, arg in setup.events if EVENT_KINDS[what][0] == "swap"]
    transmit_commits = [(time_ns + variant.draw(COMMIT_NS), links) for time_ns, links in swaps]
    receive_commits = [(time_ns + variant.draw(COMMIT_NS), links) for time_ns, links in swaps]
    hold_starts = {link: [time_ns for time_ns, links in receive_commits if link in links] for link in range(LINKS)}

    # MAPPERS
    sent = {}
    for link in range(LINKS):
        radio = radios[link]
        downs = setup.down_intervals(link, ("radio", "relink", "relink_rx"))
        ups = []
        begin = radio.start_ns
        for start, end in downs:
            ups.append((begin, start))
            begin = end
        ups.append((begin, run_ns))
        packets = []
        for epoch, (begin, stop) in enumerate(ups):
            lock = begin + variant.lock_delay(setup.lock_ns)
            for packet in packet_starts(radio, lock, stop, setup.latency_ns, epoch):
                packet.ready_ns += variant.draw(MAPPER_NS)
                if packet.ready_ns > stop:
                    break
                if transmit_commits:
                    packet.flow = flow_table(transmit_commits, packet.time_ns - setup.latency_ns)[link]
                packets.append(packet)
        sent[link] = packets
        counters["link%d_map_packet" % link] = sum(1 for packet in packets if packet.ready_ns <= run_ns)

    # NEAR-END PORTS AND NETWORK
    copies_by_port = {port: [] for port in range(PORTS)}
    hosts_by_port = {port: [] for port in range(PORTS)}
    for port in range(PORTS):
        queue = sorted((packet for link in (2 * port, 2 * port + 1) for packet in sent[link]),
                       key=lambda packet: (packet.ready_ns, packet.link))
        host_queue = [(frame.time_ns + variant.draw(HOST_NS), frame) for frame in setup.host_frames
                      if frame.port == port and frame.fate != "ignored"]
        hosts_by_port[port], starts = host_schedule(queue, host_queue, run_ns, counters, port)
        for packet, start in zip(queue, starts):
            copies_by_port[port].extend(setup.impairments.copies(packet, start))

    # FAR-END PORTS AND CLASSIFIER
    writes = {link: [] for link in range(LINKS)}
    network_delays = {}
    for port in range(PORTS):
        # Host frames come back through the loopback and take their turn on the port
        arrivals = list(copies_by_port[port]) + [frame for _, frame in hosts_by_port[port]]
        dues = [copy.due_ns for copy in copies_by_port[port]] + [start for start, _ in hosts_by_port[port]]
        order = sorted(range(len(arrivals)), key=lambda number: (dues[number], number))
        free = 0
        for number in order:
            copy = arrivals[number]
            start = max(dues[number], free)
            if isinstance(copy, HostFrame):
                free = start + copy.wire_ns()
                if free <= run_ns:
                    counters["port%d_rx_frame" % port] += 1
                    if copy.fate == "host":
                        counters["not_radio"] += 1
                        counters["host_received"] += 1
                    elif copy.fate == "dropped":
                        counters["not_radio"] += 1
                        counters["host_dropped"] += 1
                    else:
                        counters["unknown_flow"] += 1
                continue
            end = start + WIRE_NS
            free = end
            packet = copy.packet
            network_delay = start - copy.sent_ns
            delay_key = (packet.flow, packet.seq, copy.number)
            network_delays[delay_key] = max(network_delays.get(delay_key, 0), network_delay)
            if network_delay > losses["max_network_delay_ns"]:
                losses["max_network_delay_ns"] = network_delay
            if start - copy.due_ns > losses["max_port_wait_ns"]:
                losses["max_port_wait_ns"] = start - copy.due_ns
            entry = None
            if variant.bytes_path:
                frame = packet_frame(packet, radios[packet.link])
                if copy.corrupt == "badfcs":
                    frame = corrupt_fcs(frame)
                elif copy.corrupt is not None:
                    frame = flip_seq_bit(frame, copy.corrupt[1])
                good = fcs_good(frame)
                if good != (copy.corrupt is None):
                    raise CaseError("FCS check disagrees with the impairment on %r" % (packet.key,))
                if good:
                    parsed = parse_frame(frame)
                    entry = SlotEntry(packet.key, parsed.flow, parsed.seq, parsed.time_ns,
                                      parsed.first_bf, parsed.hfn, parsed.words)
            else:
                good = copy.corrupt is None
                if good:
                    entry = SlotEntry(packet.key, packet.flow, packet.seq, packet.time_ns,
                                      packet.first_bf, packet.hfn)
            if end <= run_ns:
                counters["port%d_%s" % (port, "rx_frame" if good else "rx_fcs_error")] += 1
            if not good:
                continue
            write_ns = end + variant.draw(FAR_NS)
            destination = packet.link
            if receive_commits:
                decision = write_ns - FRAME_WRITE_NS
                flows = flow_table(receive_commits, decision)
                if entry.flow not in flows:
                    if decision <= run_ns:
                        counters["unknown_flow"] += 1
                    continue
                destination = flows.index(entry.flow)
                if any(start <= decision < start + FLOW_HOLD_NS for start in hold_starts[destination]):
                    if decision <= run_ns:
                        counters["link%d_dest_down" % destination] += 1
                    continue
            writes[destination].append((write_ns, copy.number, entry))

    # PLAYOUTS
    releases = {}
    status = {}
    latency_errors = []
    for link in range(LINKS):
        playout = Playout(flow_of_link(link), variant.lead_ns, setup.realign_rule)
        downs = setup.down_intervals(link, ("radio", "relink", "relink_tx"))
        flows = [(time_ns, flow_table(receive_commits, time_ns)[link]) for time_ns in sorted(hold_starts[link])]
        run_playout(playout, sorted(writes[link], key=lambda item: (item[0], item[1])), downs, run_ns, flows)
        for name, value in playout.counters.items():
            counters["link%d_%s" % (link, name)] += value
        releases[link] = playout.releases

        # A slot counts as released only when it is read out whole
        cut_points = [start for start, _ in downs] + [run_ns]
        released = {}
        for release in playout.releases:
            end = release.time_ns + PACKET_NS
            if any(release.time_ns < cut < end for cut in cut_points):
                continue
            if release.idle:
                losses["idle_words"] += WORDS_PER_PACKET
                continue
            released[release.entry.key] = release
            if release.time_ns != release.entry.time_ns:
                latency_errors.append((link, release.entry.key, release.time_ns - release.entry.time_ns))
        for packet in sent[link]:
            if packet.time_ns + PACKET_NS > run_ns:
                status[packet.key] = None
            else:
                status[packet.key] = "data" if packet.key in released else "idle"
            if status[packet.key] == "idle":
                losses["lost_packets"] += 1

    for channel in setup.mgmt:
        if channel.send and channel.end_ns <= run_ns:
            counters["link%d_mgmt_sent" % channel.link] += 1

    for name in ("late", "early", "duplicate", "misdirected", "dest_down", "realign", "slot_discarded"):
        losses[name] = sum(counters["link%d_%s" % (link, name)] for link in range(LINKS))
    losses["fcs_error"] = sum(counters["port%d_rx_fcs_error" % port] for port in range(PORTS))
    return RunResult(sent, status, counters, releases, latency_errors, losses, network_delays)


def run_playout(playout, writes, downs, run_ns, flows=()):
    """Drive one playout with its writes, its resets, its flow changes and its own release decisions."""
    events = []
    for start, end in downs:
        heapq.heappush(events, (start, 0, "reset_on", None))
        heapq.heappush(events, (end, 1, "reset_off", None))
    for time_ns, flow in flows:
        heapq.heappush(events, (time_ns, 2, "flow", flow))
    index = 0
    clock = 0
    while True:
        decision = playout.next_decision()
        next_write = writes[index][0] if index < len(writes) else None
        next_event = events[0][0] if events else None
        candidates = [time for time in (decision, next_write, next_event) if time is not None]
        if not candidates:
            break
        now = max(clock, min(candidates))
        if now >= run_ns:
            break
        clock = now
        if next_event is not None and next_event <= now:
            _, _, what, value = heapq.heappop(events)
            if what == "reset_on":
                playout.enter_reset(now)
            elif what == "reset_off":
                playout.leave_reset(now)
            else:
                playout.flow = value
        elif next_write is not None and next_write <= now:
            playout.write(now, writes[index][2])
            index += 1
        else:
            playout.decide(now)


def check_framing(result):
    """Framing slips, alignments off basic frame 0 and line errors of the rebuilt link streams (needs the byte path)."""
    problems = {}
    for link, releases in result.releases.items():
        transmitter = LinkTransmitter(releases)
        slips = transmitter.slips()
        late = transmitter.late_commas()
        errors = transmitter.check_line()
        if slips or late or errors["code"] or errors["framing"]:
            problems[link] = (len(slips), len(late), dict(errors))
    return problems


# DISTURBANCES
# A disturbance of the packet path alone (a ctrl, rgmii_tx or rgmii_rx reset,
# a port reset, a stopped RXC, a flow swap) reaches a packet from its first
# word until it has crossed both ports, at most PATH_NS after its last word.
# A packet or ref reset reaches it until its release ends. A realignment
# after a disturbance picks up at the next packet at basic frame 0, so up to
# five packets after its end can still be lost. After a ref reset the time
# steps back, and packets stamped before the step can stay in their slots
# until the ring has turned twice. A stopped reference restarts every domain
# as a radio reset does, so it only keeps the counters from being compared.
SETTLE_NS = 5 * PACKET_NS
TIME_STEP_SETTLE_NS = 32 * PACKET_NS + SETTLE_NS
PATH_NS = 60000


def _reach(what, arg):
    """Links and ports that an event of kind what with argument arg reaches."""
    if what in ("port", "rxc"):
        port = int(arg)
        return [2 * port, 2 * port + 1], [port]
    if what == "swap":
        links = [int(part) for part in arg.split(",")]
        return links, sorted({link // 2 for link in links})
    if what == "domain" and arg.startswith("rgmii_rx"):
        port = int(arg[len("rgmii_rx"):])
        return [2 * port, 2 * port + 1], [port]
    return list(range(LINKS)), list(range(PORTS))


def disturbances(setup):
    """(links, ports, start_ns, end_ns, path_only) of every stretch in which the model does not settle packets."""
    found = []
    open_at = {}
    for time_ns, what, arg in sorted(setup.events, key=lambda event: event[0]):
        kind, on = EVENT_KINDS[what]
        if what in ("ref_off", "ref_on"):
            kind = "ref"
        if kind not in ("domain", "port", "rxc", "swap", "ref"):
            continue
        path_only = kind != "domain" or arg not in ("packet", "ref")
        settle = 0 if kind == "ref" else TIME_STEP_SETTLE_NS if arg == "ref" else SETTLE_NS
        links, ports = _reach(kind, arg)
        if kind == "swap":
            found.append((links, ports, time_ns, time_ns + settle, path_only))
        elif on:
            open_at.setdefault((kind, arg), (time_ns, path_only))
        elif (kind, arg) in open_at:
            start, path_only = open_at.pop((kind, arg))
            found.append((links, ports, start, time_ns + settle, path_only))
    for (kind, arg), (start, path_only) in open_at.items():
        links, ports = _reach(kind, arg)
        found.append((links, ports, start, setup.run_ns, path_only))
    return found
