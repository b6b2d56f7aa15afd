import os
import shutil
from collections import Counter

import pytest

from roe_model import RadioUnit, run_case, write_case
from roe_model.packet import Packet
from roe_model.scenario import CaseError, HostFrame, Rng, host_schedule, management_channel

BUILD = os.path.join(os.path.dirname(__file__), "..", "..", "build", "modeltest")

CASE = {
    "name": "hostwork",
    "seed": 5,
    "latency_ns": 80000,
    "run_ns": 600000,
    "variants": 3,
    "mgmt_tx": [[2, 420000]],
    "mgmt_rx": [[5, 300000]],
    "host_frames": [[200000, 1, 61, "host"], [300000, 3, 64, "unknown_flow"], [320000, 0, 59, "ignored"]],
    "mdio_ns": 40000,
}


def test_send_channel_is_word_0_of_basic_frames_32_to_63():
    radio = RadioUnit(5, 2, 1500, 700, 9)
    channel = management_channel(radio, 2, True, 400000, 80000, Rng(1))
    first = channel.indices[0]
    assert radio.position(first) == 32 * 16
    assert [radio.position(index) for index in channel.indices] == [(32 + k) * 16 for k in range(32)]
    assert radio.hfn(first) == channel.hfn
    assert channel.request_ns == radio.arrival_ns(first - 24 * 16) + 80000 >= 400000
    assert channel.earliest_ns < channel.request_ns < channel.latest_ns < radio.arrival_ns(first) + 80000
    assert all(word != radio.word(index) and word != 0 for index, word in zip(channel.indices, channel.words))


def test_capture_channel_holds_the_radio_words():
    radio = RadioUnit(5, 4, 1500, 100, 9)
    channel = management_channel(radio, 4, False, 300000, 80000, Rng(1))
    assert channel.words == [radio.word(index) for index in channel.indices]
    assert channel.request_ns == radio.arrival_ns(channel.indices[0] - 24 * 16) >= 300000


def test_host_frame_waits_for_the_wire_and_the_mappers():
    frame = HostFrame(0, 0, 60, "host", bytes(60))

    # The radio frame ready at the same time goes first, and the host frame
    # takes the idle wire before the next one is ready
    radio = [Packet(0, 0, 0, 0, 0, 0, 0, ready_ns=1000), Packet(1, 0, 0, 0, 0, 0, 0, ready_ns=20000)]
    counters = Counter()
    hosts, starts = host_schedule(radio, [(1000, frame)], 100000, counters, 0)
    assert starts == [1000, 20000]
    assert hosts[0][0] == 1000 + 8640
    assert counters["host_sent"] == 1 and counters["port0_tx_frame"] == 3

    # A radio frame that is waiting when the wire frees goes ahead of it
    radio[1].ready_ns = 9000
    hosts, starts = host_schedule(radio, [(1000, frame)], 100000, Counter(), 0)
    assert starts == [1000, 1000 + 8640]
    assert hosts[0][0] == 1000 + 2 * 8640


def test_files_and_counters():
    path = os.path.join(BUILD, "cases", CASE["name"])
    shutil.rmtree(path, ignore_errors=True)
    outcome = run_case(dict(CASE))
    write_case(outcome, path)
    stats = outcome.stats
    assert stats["link2_mgmt_sent"] == 1 and stats["link5_mgmt_sent"] == 0
    assert (stats["host_sent"], stats["host_received"], stats["not_radio"], stats["unknown_flow"]) == (2, 1, 1, 1)
    with open(os.path.join(path, "mgmt.txt")) as handle:
        lines = handle.read().splitlines()
    assert [line.split()[0] for line in lines[::33]] == ["send", "capture"] and len(lines) == 66
    with open(os.path.join(path, "host_frames.txt")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "200000 1 61 host" and len(lines) == 1 + 16 + 1 + 16 + 1 + 15
    with open(os.path.join(path, "config.txt")) as handle:
        config = handle.read().splitlines()
    assert {"mgmt_channels 2", "host_frames 3", "mdio_ns 40000"} <= set(config)


def test_a_refused_length_must_be_marked_ignored():
    with pytest.raises(CaseError, match="cannot be host"):
        run_case(dict(CASE, host_frames=[[200000, 1, 40, "host"]]))
