import glob
import json
import os

from roe_model import constants
from roe_model.case import DEFAULT_LOCK_NS, make_setup, write_case, run_case
from roe_model.scenario import make_variants, simulate

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
BUILD = os.path.join(ROOT, "build", "modeltest")

# Training steps of the specification (Link training), with the grading at
# the simulation's dwell of 32 cycles a tap and the tap moves that the 0.54 ms
# sweep leaves after its grading at 512 cycles. Power-up is the design's
# start before its first search.
GRADING_NS = 128 * 32 * 8
MOVES_NS = 540000 - 128 * 512 * 8
COMMA_SEARCH_NS = 86000
HYPERFRAME_SYNC_NS = 82000
POWER_UP_NS = 30000

CASE = {"name": "band", "seed": 5, "latency_ns": 80000, "run_ns": 700000, "variants": 2}


def test_default_band_covers_training():
    latest = POWER_UP_NS + 2 * COMMA_SEARCH_NS + GRADING_NS + MOVES_NS + HYPERFRAME_SYNC_NS
    assert DEFAULT_LOCK_NS[0] <= GRADING_NS
    assert DEFAULT_LOCK_NS[1] >= latest


def first_packet(radio, lock_ns):
    index = radio.index_at(lock_ns)
    return index + (-radio.position(index)) % constants.WORDS_PER_PACKET


def test_no_case_narrows_the_band_off_a_sync_word():
    for path in glob.glob(os.path.join(ROOT, "tests", "cases", "*.json")):
        with open(path) as handle:
            case = json.load(handle)
        # A case may move its band later, as one at the hardware dwell does.
        # It may cut its band only to locks that all put sequence 0 of a link
        # on the same sync word, on every link, because the testbench then
        # checks that each link's first packet is that word.
        band = case.get("lock_ns", DEFAULT_LOCK_NS)
        if band[1] >= DEFAULT_LOCK_NS[1]:
            continue
        assert band[1] - band[0] < constants.PACKET_NS, path
        setup = make_setup(dict(case, name=os.path.basename(path)))
        for link in range(constants.LINKS):
            radio = setup.radio(link)
            firsts = {first_packet(radio, radio.start_ns + lock) for lock in band}
            assert len(firsts) == 1, (path, link)
            assert radio.position(firsts.pop()) == 0, (path, link)


def test_variants_lock_at_both_ends_of_the_band():
    setup = make_setup(dict(CASE))
    assert setup.lock_ns == DEFAULT_LOCK_NS
    early, late = make_variants(setup, 2)
    for variant, lock in ((early, DEFAULT_LOCK_NS[0]), (late, DEFAULT_LOCK_NS[1])):
        result = simulate(setup, variant)
        for link in range(constants.LINKS):
            radio = setup.radio(link)
            first = radio.arrival_ns(result.sent[link][0].first_index)
            assert radio.start_ns + lock <= first < radio.start_ns + lock + constants.PACKET_NS


def test_config_carries_the_band():
    folder = os.path.join(BUILD, "cases", CASE["name"])
    write_case(run_case(dict(CASE)), folder)
    with open(os.path.join(folder, "config.txt")) as handle:
        values = dict(line.split()[:2] for line in handle if not line.startswith("event"))
    assert int(values["lock_earliest_ns"]) == DEFAULT_LOCK_NS[0]
    assert int(values["lock_latest_ns"]) == DEFAULT_LOCK_NS[1]
