import json
import os
from collections import Counter

from .constants import LINKS, PACKET_NS, PORTS, WORDS_PER_PACKET, flow_of_link, port_of_link
from .network import ACTIONS, Impairments
from .scenario import (EVENT_KINDS, HOST_FATES, CaseError, HostFrame, LinkSetup, Rng, Setup, check_framing,
                       make_variants, management_channel, simulate)
from .scenario import PATH_NS, disturbances

# LOCK BAND
# Lock of a simulated receiver after its radio unit starts or its link
# restarts, from the training steps of the specification (Link training).
# The tap grading always runs, so it alone is the earliest lock. The latest
# finds no comma at the default tap, searches again half a UI away, sweeps
# and then waits a hyperframe for the comma it syncs on, after the power-up
# of the design. Grading runs at the simulation's dwell of 32 cycles a tap.
# The tap moves do not scale with the dwell, so they are what the
# specification's 0.54 ms sweep leaves after its grading at 512 cycles.
TAPS = 128
SIMULATION_DWELL_CYCLES = 32
RADIO_CYCLE_NS = 8
GRADING_NS = TAPS * SIMULATION_DWELL_CYCLES * RADIO_CYCLE_NS
MOVES_NS = 540000 - TAPS * 512 * RADIO_CYCLE_NS
COMMA_SEARCH_NS = 86000         # one hyperframe and 5 %
HYPERFRAME_SYNC_NS = 82000      # the next comma
POWER_UP_NS = 30000
DEFAULT_LOCK_NS = (GRADING_NS,
                   POWER_UP_NS + 2 * COMMA_SEARCH_NS + GRADING_NS + MOVES_NS + HYPERFRAME_SYNC_NS)
DEFAULT_VARIANTS = 40
DEFAULT_MARGIN_NS = 5000

# Statuses of link<n>_expect.txt. "any" marks a packet whose fate depends on
# when the RTL locks or on its in-box delays; it may be missing, idle or data,
# and when it is released it must still be exact.
STATUS_ANY = "any"

# STEERING
# A case may steer the time counter through STEER (2^-32 UI per 80 ns) from
# before any link locks. The model keeps nominal time, which holds only as
# long as every ring follows the steered stamps, so the value stays within
# the 50 ppm that the specification covers (Specification, *Release*).
STEER_LIMIT = 50 * 2 ** 32 * 80 // (2 * 10 ** 6)

# A packet that a transmit-side reset can cut for any lock up to the latest
# one is never settled, because its sequence number names different words
# for each lock, also in a case that narrows its own band.
LATEST_LOCK_NS = DEFAULT_LOCK_NS[1]


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    case.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    return case


def random_links(rng, overrides):
    links = []
    for link in range(LINKS):
        setup = LinkSetup(link=link,
                          start_ns=rng.even(1000, 3000),
                          first_pos=rng.randint(0, 1023),
                          first_hfn=rng.randint(0, 0xFFFF),
                          phase_ps=rng.randint(0, 1999),
                          wander_ps=rng.randint(100, 400))
        for name, value in overrides.get(str(link), {}).items():
            setattr(setup, name, value)
        links.append(setup)
    return links


def shuffled_delays(rng, count, delay_max_ns):
    """Per-packet delays that reorder freely but keep each link's deliveries one packet time apart.

    Packet k is delivered at grid slot j, offset + (j - k) x 20,480 ns after
    it was sent, with every slot from the first used once. The offset is drawn
    so that the largest delay comes within one slot of delay_max_ns. Delivery starts
    half the reach after the first packet, so about that many packets wait at
    any time. A slot takes the packet whose last allowed slot it is, or else a
    random waiting one. Each link then reaches its far-end port at the packet
    rate, so the two links of a port never bunch up there by more than one
    frame, whatever their lock times. Independent draws would queue for tens of
    microseconds on the port, and that wait would add to the delay variation.
    """
    reach = delay_max_ns // PACKET_NS
    offset = rng.even(0, delay_max_ns - reach * PACKET_NS)
    delays = [0] * count
    waiting = []
    slot = 0
    while slot < count + reach:
        if slot < count:
            waiting.append(slot)
        if slot >= reach // 2 and waiting:
            forced = [seq for seq in waiting if seq + reach <= slot]
            seq = forced[0] if forced else waiting[rng.randint(0, len(waiting) - 1)]
            waiting.remove(seq)
            delays[seq] = offset + (slot - seq) * PACKET_NS
        slot += 1
    return delays


def random_impairments(rng, spec, setup):
    """Per-packet impairments drawn for every sequence number a run can reach."""
    lines = []
    count = setup.run_ns // PACKET_NS + 2
    for link in range(LINKS):
        flow = flow_of_link(link)
        delays = shuffled_delays(rng, count, spec.get("delay_max_ns", 0))
        for seq in range(count):
            if rng.chance(spec.get("drop", 0.0)):
                lines.append((flow, seq, "drop", 0))
                continue
            if delays[seq]:
                lines.append((flow, seq, "delay", delays[seq]))
            # A copy stays inside the delay allowance, or it would be counted late
            if rng.chance(spec.get("dup", 0.0)):
                room = max(0, spec.get("delay_max_ns", 0) - delays[seq])
                lines.append((flow, seq, "dup", rng.even(0, min(room, spec.get("dup_delay_max_ns", 10000)))))
            elif rng.chance(spec.get("badfcs", 0.0)):
                lines.append((flow, seq, "badfcs", 0))
    return lines


def make_setup(case):
    rng = Rng(case["seed"])
    links = random_links(rng, case.get("links", {}))
    for pair in case.get("pairs", []):
        first, second = pair
        links[second].start_ns = links[first].start_ns
        links[second].first_pos = links[first].first_pos
        links[second].first_hfn = links[first].first_hfn
    port_ppm = [rng.randint(-100, 100) for _ in range(PORTS)]
    for port, ppm in case.get("port_ppm", {}).items():
        port_ppm[int(port)] = ppm
    events = [(int(time_ns), what, str(arg)) for time_ns, what, arg in case.get("events", [])]
    for _, what, _ in events:
        if what not in EVENT_KINDS:
            raise CaseError("unknown event %r" % what)
    setup = Setup(name=case["name"], seed=case["seed"], latency_ns=case["latency_ns"],
                  run_ns=case["run_ns"], pps_ns=case.get("pps_ns", 10000),
                  lock_ns=tuple(case.get("lock_ns", DEFAULT_LOCK_NS)), links=links,
                  port_ppm=port_ppm, impairments=Impairments(), events=events,
                  realign_rule=case.get("realign_rule", "discard_passed"))
    lines = []
    for link, seq, action, value in case.get("impair", []):
        if action not in ACTIONS:
            raise CaseError("unknown impairment action %r" % action)
        lines.append((flow_of_link(link), seq, action, value))
    if "random_impair" in case:
        lines += random_impairments(Rng(case["seed"] ^ 0x1A2B3C), case["random_impair"], setup)
    setup.impairments = Impairments(lines)
    setup.mgmt = management_channels(case, setup)
    setup.host_frames = host_frames(case, setup)
    setup.mdio_ns = case.get("mdio_ns")
    setup.registers_ns = case.get("registers_ns")
    setup.steer = case.get("steer", 0)
    if not isinstance(setup.steer, int) or abs(setup.steer) > STEER_LIMIT:
        raise CaseError("steer %r is not a STEER value within 50 ppm (%d)" % (setup.steer, STEER_LIMIT))
    return setup


def management_channels(case, setup):
    """Channels that the host sends (mgmt_tx) and captures (mgmt_rx), each [link, after_ns]."""
    rng = Rng(case["seed"] ^ 0x4D474D54)
    channels = []
    for key, send in (("mgmt_tx", True), ("mgmt_rx", False)):
        for link, after_ns in case.get(key, []):
            if not 0 <= link < LINKS:
                raise CaseError("%s names link %r" % (key, link))
            channel = management_channel(setup.radio(link), link, send, after_ns, setup.latency_ns, rng)
            if not send and channel.earliest_ns < setup.links[link].start_ns + setup.lock_ns[1]:
                raise CaseError("mgmt_rx on link %d is armed before the link can be locked" % link)
            channels.append(channel)
    return channels


def host_frames(case, setup):
    """Host frames, each [time_ns, port, length, fate], with their bytes drawn from the seed.

    A frame for the host has a local experimental EtherType that is not the
    radio one, so it comes back to the host. A dropped frame is one for the
    host that the case sends while the host's receive ring is nearly full, so
    the classifier drops it whole and counts it. An unknown_flow frame is a radio
    header with flow 0xA5, which no link owns. An ignored frame has a length
    that HOST_TX refuses, so it must never leave.
    """
    rng = Rng(case["seed"] ^ 0x484F5354)
    frames = []
    for time_ns, port, length, fate in case.get("host_frames", []):
        if fate not in HOST_FATES or not 0 <= port < PORTS:
            raise CaseError("host frame %r" % ([time_ns, port, length, fate],))
        if (fate == "ignored") == (60 <= length <= 1514):
            raise CaseError("host frame of %d bytes cannot be %s" % (length, fate))
        data = bytearray(rng.randint(0, 255) for _ in range(max(length, 0)))
        if fate != "ignored":
            data[0:6] = bytes([0x02, 0x48, 0x4F, 0x53, 0x54, port])
            data[6:12] = bytes.fromhex("02524f450010")
            data[12:14] = (0x88B5 if fate == "unknown_flow" else 0x88B6).to_bytes(2, "big")
        if fate == "unknown_flow":
            data[14] = 0x10
            data[15] = 0xA5
        frames.append(HostFrame(int(time_ns), port, length, fate, bytes(data)))
    frames.sort(key=lambda frame: frame.time_ns)
    return frames


class CaseOutcome:
    """Results that every variant of a case agrees on."""

    def __init__(self, setup, results):
        self.setup = setup
        self.results = results
        self.nominal = results[0]
        self.cut = {link: cut_packets(setup, link) for link in range(LINKS)}
        for link in range(LINKS):
            self.cut[link] |= disturbed_packets(setup, link)
        self.leading = {link: set().union(*(leading_packets(result, link) for result in results))
                        for link in range(LINKS)}
        self.expect = {link: self._expect(link) for link in range(LINKS)}
        self.stats = self._stats()

    def _expect(self, link):
        keys = set()
        for result in self.results:
            keys.update(packet.key for packet in result.sent[link])
        epochs = sorted({epoch for _, epoch, _ in keys})
        lines = []
        for epoch in epochs:
            seqs = sorted(seq for _, key_epoch, seq in keys if key_epoch == epoch)
            last_epoch = epoch == epochs[-1]
            for seq in seqs:
                key = (link, epoch, seq)
                values = [result.status.get(key, "absent") for result in self.results]
                if last_epoch and None in values:
                    break
                if (epoch, seq) in self.cut[link]:
                    lines.append((epoch, seq, STATUS_ANY))
                elif len(set(values)) == 1 and values[0] in ("data", "idle"):
                    lines.append((epoch, seq, values[0]))
                else:
                    lines.append((epoch, seq, STATUS_ANY))
        return lines

    def _stats(self):
        # Names of the register map, as the testbench reads them
        names = set()
        for result in self.results:
            names.update(result.counters)
        names.update("link%d_%s" % (link, name) for link in range(LINKS)
                     for name in ("late", "early", "duplicate", "misdirected", "idle_slot",
                                  "realign", "slot_discarded", "dest_down"))
        names.update("port%d_rx_fcs_error" % port for port in range(PORTS))
        if any(channel.send for channel in self.setup.mgmt):
            names.update("link%d_mgmt_sent" % link for link in range(LINKS))
        if self.setup.host_frames:
            names.update(("host_sent", "host_received", "host_dropped", "not_radio", "unknown_flow"))
        stats = {}
        for name in sorted(names):
            values = {result.counters.get(name, 0) for result in self.results}
            if len(values) == 1:
                stats[name] = values.pop()
        for links, ports, _, _, _ in disturbances(self.setup):
            prefixes = tuple("link%d_" % link for link in links) + tuple("port%d_" % port for port in ports)
            stats = {name: value for name, value in stats.items() if not name.startswith(prefixes)}
        return stats

    def undetermined(self):
        return {link: [line for line in lines if line[2] == STATUS_ANY] for link, lines in self.expect.items()
                if any(line[2] == STATUS_ANY for line in lines)}


def leading_packets(result, link):
    """(epoch, seq) of packets sent ahead of the first one released as data in their mapper run.

    The ring starts only on a packet at basic frame 0, so up to three packets
    before it are discarded, and which ones depends on the lock time.
    """
    first = {}
    for packet in result.sent[link]:
        if result.status.get(packet.key) == "data":
            first.setdefault(packet.epoch, packet.seq)
    return {(packet.epoch, packet.seq) for packet in result.sent[link]
            if packet.epoch in first and packet.seq < first[packet.epoch]}


def cut_packets(setup, link, margin_ns=DEFAULT_MARGIN_NS):
    """(epoch, seq) of packets whose release a transmit-side reset may cut.

    A radio reset, a relink or a transmit relink stops the release at its
    start, so the words of a packet due from then on are never sent, while
    the words before may have gone out. Which packet that is depends on the
    lock time of its epoch, so every lock from the band's start up to
    LATEST_LOCK_NS is tried, and the reset's start is widened by the margin
    for the register write and the reset crossing.
    """
    radio = setup.radio(link)
    cuts = [start for start, _ in setup.down_intervals(link, ("radio", "relink", "relink_tx"))]
    ups = []
    begin = radio.start_ns
    for start, end in setup.down_intervals(link, ("radio", "relink", "relink_rx")):
        ups.append((begin, start))
        begin = end
    ups.append((begin, setup.run_ns))
    marked = set()
    if not cuts:
        return marked
    for epoch, (begin, stop) in enumerate(ups):
        first = radio.index_at(begin + setup.lock_ns[0])
        last = radio.index_at(begin + max(setup.lock_ns[1], LATEST_LOCK_NS))
        first += (-radio.position(first)) % WORDS_PER_PACKET
        for start_index in range(first, last + 1, WORDS_PER_PACKET):
            index = start_index
            seq = 0
            while radio.arrival_ns(index) + PACKET_NS <= stop:
                release = radio.arrival_ns(index) + setup.latency_ns
                if any(release - margin_ns < cut < release + PACKET_NS + margin_ns for cut in cuts):
                    marked.add((epoch, seq))
                index += WORDS_PER_PACKET
                seq += 1
    return marked



def disturbed_packets(setup, link, margin_ns=DEFAULT_MARGIN_NS):
    """(epoch, seq) of packets in the box while a disturbance reaches the link.

    A packet is in the box from its first word at the near end to the end of
    its release, or to its crossing of the far-end port for a disturbance of
    the packet path alone. Its sequence number depends on the lock time of
    its epoch, so every lock in the band and up to LATEST_LOCK_NS is tried, as
    for the cut packets.
    """
    stretches = [(start - margin_ns, end + margin_ns, path_only)
                 for links, _, start, end, path_only in disturbances(setup) if link in links]
    marked = set()
    if not stretches:
        return marked
    radio = setup.radio(link)
    ups = []
    begin = radio.start_ns
    for start, end in setup.down_intervals(link, ("radio", "relink", "relink_rx")):
        ups.append((begin, start))
        begin = end
    ups.append((begin, setup.run_ns))
    for epoch, (begin, stop) in enumerate(ups):
        first = radio.index_at(begin + setup.lock_ns[0])
        last = radio.index_at(begin + max(setup.lock_ns[1], LATEST_LOCK_NS))
        first += (-radio.position(first)) % WORDS_PER_PACKET
        for start_index in range(first, last + 1, WORDS_PER_PACKET):
            index = start_index
            seq = 0
            while radio.arrival_ns(index) + PACKET_NS <= stop:
                arrival = radio.arrival_ns(index)
                for start, end, path_only in stretches:
                    leaves = arrival + PACKET_NS + (PATH_NS if path_only else setup.latency_ns)
                    if arrival < end and leaves > start:
                        marked.add((epoch, seq))
                index += WORDS_PER_PACKET
                seq += 1
    return marked


def run_case(case, variant_count=None, realign_rule=None):
    setup = make_setup(case)
    if realign_rule:
        setup.realign_rule = realign_rule
    count = variant_count or case.get("variants", DEFAULT_VARIANTS)
    margin = case.get("margin_ns", DEFAULT_MARGIN_NS)
    results = [simulate(setup, variant) for variant in make_variants(setup, count, margin)]
    outcome = CaseOutcome(setup, results)
    check_case(case, outcome)
    return outcome


def check_case(case, outcome):
    """The case's own demands on the model results. A failure stops generation."""
    expect = case.get("expect", {})
    failures = []

    latency = [(number, error) for number, result in enumerate(outcome.results)
               for error in result.latency_errors]
    if latency:
        number, (link, key, error) = latency[0]
        failures.append("%d slots released away from their presentation time, first on link %d, "
                        "run %d, seq %d, %+d ns in variant %d" % (len(latency), link, key[1], key[2], error, number))

    framing = check_framing(outcome.nominal)
    if framing:
        failures.append("framing errors on links %r" % framing)

    # Packets ahead of the first start of a run may be left unsettled and
    # discarded, because the lock time decides which of them precede basic frame 0.
    if expect.get("determinate", False):
        undetermined = {link: [line for line in lines if (line[0], line[1]) not in outcome.leading[link]]
                        for link, lines in outcome.undetermined().items()}
        undetermined = {link: lines for link, lines in undetermined.items() if lines}
        if undetermined:
            failures.append("outcome depends on in-box delays or lock time: %r"
                            % {link: lines[:4] for link, lines in undetermined.items()})

    for link in expect.get("lossless_links", []):
        for number, result in enumerate(outcome.results):
            leading = leading_packets(result, link)
            lost = [packet.seq for packet in result.sent[link]
                    if result.status[packet.key] == "idle" and (packet.epoch, packet.seq) not in leading]
            counted = {name: result.counters["link%d_%s" % (link, name)]
                       for name in ("late", "early", "duplicate", "idle_slot", "dest_down", "realign",
                                    "slot_discarded")
                       if result.counters["link%d_%s" % (link, name)]}
            if counted.get("slot_discarded", 0) <= len(leading):
                counted.pop("slot_discarded", None)
            if lost or counted:
                failures.append("link %d lost %r, counted %r in variant %d" % (link, lost[:8], counted, number))
                break

    if expect.get("loss_only_from_network", False):
        for number, result in enumerate(outcome.results):
            extra = [key for link in range(LINKS) for key in _lost_keys(result, link)
                     if not outcome.setup.impairments.destroys(flow_of_link(key[0]), key[2])
                     and key[1:] not in leading_packets(result, key[0])]
            if extra:
                failures.append("%d packets lost in the box in variant %d, first %r" % (len(extra), number, extra[0]))
                break

    limit = expect.get("max_network_delay_ns")
    if limit is not None:
        worst = max(result.losses["max_network_delay_ns"] for result in outcome.results)
        if worst > limit:
            failures.append("a frame spent %d ns between the ports, more than the allowance of %d ns"
                            % (worst, limit))

    for name, value in expect.get("stats", {}).items():
        if outcome.stats.get(name) != value:
            failures.append("%s is %r, the case expects %r" % (name, outcome.stats.get(name), value))

    minimum = expect.get("min_data_per_link", 0)
    minimum_last = expect.get("min_data_last_run", 0)
    for link, lines in outcome.expect.items():
        data = sum(1 for line in lines if line[2] == "data")
        if data < minimum:
            failures.append("link %d has %d settled data packets, the case needs %d" % (link, data, minimum))
        last_epoch = lines[-1][0] if lines else 0
        data = sum(1 for line in lines if line[2] == "data" and line[0] == last_epoch)
        if data < minimum_last:
            failures.append("link %d has %d settled data packets after its last restart, the case needs %d"
                            % (link, data, minimum_last))

    # A channel is sent only by a ring that releases, as data or idle fill
    for channel in outcome.setup.mgmt:
        if not channel.send:
            continue
        for number, result in enumerate(outcome.results):
            if not any(release.time_ns <= channel.earliest_ns for release in result.releases[channel.link]):
                failures.append("link %d releases nothing before its management request in variant %d"
                                % (channel.link, number))
                break

    if failures:
        raise CaseError("case %s: " % case["name"] + "; ".join(failures))


def _lost_keys(result, link):
    return [packet.key for packet in result.sent[link] if result.status[packet.key] == "idle"]


# OUTPUT FILES
def write_case(outcome, folder):
    setup = outcome.setup
    os.makedirs(folder, exist_ok=True)

    config = ["latency_ns %d" % setup.latency_ns, "run_ns %d" % setup.run_ns,
              "seed %d" % setup.seed, "pps_ns %d" % setup.pps_ns]
    for link in setup.links:
        config += ["link%d_start_ns %d" % (link.link, link.start_ns),
                   "link%d_first_pos %d" % (link.link, link.first_pos),
                   "link%d_phase_ps %d" % (link.link, link.phase_ps),
                   "link%d_wander_ps %d" % (link.link, link.wander_ps)]
    config += ["port%d_ppm %d" % (port, ppm) for port, ppm in enumerate(setup.port_ppm)]
    config += ["event %d %s %s" % event for event in sorted(setup.events, key=lambda event: event[0])]
    if setup.mgmt:
        config.append("mgmt_channels %d" % len(setup.mgmt))
    if setup.host_frames:
        config.append("host_frames %d" % len(setup.host_frames))
    if setup.mdio_ns is not None:
        config.append("mdio_ns %d" % setup.mdio_ns)
    if setup.registers_ns is not None:
        config.append("registers_ns %d" % setup.registers_ns)
    if setup.steer:
        config.append("steer %d" % setup.steer)
    config += ["lock_earliest_ns %d" % setup.lock_ns[0], "lock_latest_ns %d" % setup.lock_ns[1]]
    _write_lines(os.path.join(folder, "config.txt"), config)
    write_host_files(setup, folder)

    for link in range(LINKS):
        radio = setup.radio(link)
        count = (setup.run_ns - radio.start_ns) // 80
        _write_lines(os.path.join(folder, "link%d_rx.hex" % link),
                     ("%08x" % radio.word(index) for index in range(count)))
        _write_lines(os.path.join(folder, "link%d_expect.txt" % link),
                     ("%d %s" % (seq, status) for _, seq, status in outcome.expect[link]))

    impair = {port: [] for port in range(PORTS)}
    for flow, seq, action, value in setup.impairments.lines():
        impair[port_of_link(flow)].append("%d %d %s %d" % (flow, seq, action, value))
    for port in range(PORTS):
        _write_lines(os.path.join(folder, "port%d_impair.txt" % port), impair[port])

    _write_lines(os.path.join(folder, "stats.txt"),
                 ("%s %d" % (name, value) for name, value in sorted(outcome.stats.items())))


def write_host_files(setup, folder):
    """mgmt.txt and host_frames.txt, each record a head line and its words.

    mgmt.txt: "send" or "capture", link, request window (earliest and latest
    ns at the pin), hyperframe number, then 32 lines of radio stream index
    and word. host_frames.txt: time, port, length and fate, then the frame
    as 32-bit words in register window order (byte 4k+i in bits 8i+7:8i).
    """
    lines = []
    for channel in setup.mgmt:
        lines.append("%s %d %d %d %d" % ("send" if channel.send else "capture", channel.link,
                                         channel.earliest_ns, channel.latest_ns, channel.hfn))
        lines += ["%d %08x" % item for item in zip(channel.indices, channel.words)]
    for name in ("mgmt.txt", "host_frames.txt"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    if setup.mgmt:
        _write_lines(os.path.join(folder, "mgmt.txt"), lines)
    if setup.host_frames:
        lines = []
        for frame in setup.host_frames:
            lines.append("%d %d %d %s" % (frame.time_ns, frame.port, frame.length, frame.fate))
            padded = frame.data + bytes(-len(frame.data) % 4)
            lines += ["%08x" % int.from_bytes(padded[4 * k:4 * k + 4], "little") for k in range(len(padded) // 4)]
        _write_lines(os.path.join(folder, "host_frames.txt"), lines)


def _write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def loss_summary(result):
    losses = result.losses
    return Counter({name: losses.get(name, 0) for name in
                    ("lost_packets", "late", "early", "duplicate", "misdirected", "dest_down",
                     "fcs_error", "realign", "slot_discarded", "idle_words")})
