# ============================================================================
#  test_model.py    Reference model and case file tests
# ============================================================================

import pathlib
import random
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(CASES))

import brecon  # noqa: E402
import gen_cases  # noqa: E402

# Generator of A Study & VHDL Implementation of Reed Solomon Error Correcting
# Codes, section 2.2, equation (3), highest power first.
STUDY_GENERATOR = [1, 59, 13, 104, 189, 68, 209, 30, 8, 163, 65, 41, 229, 98, 50, 36, 59]

# Field polynomial as printed in the same study, x^8+x^4+x^3+x^2+x+1.
MISPRINTED_POLYNOMIAL = 0x11F

WORD_TIME = 24

# words per tile and slot, TIMEOUT maximum
DEPTHS   = [(24, 21), (32, 16), (40, 12)]
MAXIMUMS = [(24, 1600), (32, 2240), (40, 2880)]


# ============================================================================
#  Helpers
# ============================================================================

def fragment(start, tile, timestamp, hits, spacing=WORD_TIME, count=None, trailer_timestamp=None):
    words = [brecon.header_word(timestamp)]
    words += [brecon.hit_word((tile << 20) | (timestamp << 8) | index) for index in range(hits)]
    words.append(brecon.trailer_word(hits if count is None else count,
                                     timestamp if trailer_timestamp is None else trailer_timestamp))
    return [(start + spacing * position, tile, word) for position, word in enumerate(words)]


def build(arrivals, **settings):
    ordered = sorted(arrivals, key=lambda arrival: (arrival[0], arrival[1]))
    return brecon.build(ordered, **settings)


def tile_words(event):
    return {(word >> 26) & 7: word for word in event.words if word >> 29 == brecon.TILE_MARKER}


def header_mask(event):
    return (event.words[0] >> 20) & 0xFF


def timed_out(event):
    return bool((event.words[0] >> 28) & 1)


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        values.append(int(line, 16))
    return values


# ============================================================================
#  Reed-Solomon code
# ============================================================================

def test_generator_matches_study():
    assert brecon.GENERATOR == STUDY_GENERATOR


def test_misprinted_field_polynomial_gives_other_generator():
    assert brecon.generator_polynomial(MISPRINTED_POLYNOMIAL) != STUDY_GENERATOR


def test_encoded_blocks_are_codewords():
    generator = random.Random(7)
    for _ in range(20):
        data = [generator.getrandbits(8) for _ in range(brecon.BLOCK_DATA)]
        codeword = data + brecon.rs_parity(data)
        assert brecon.syndromes(codeword) == [0] * 16

        codeword[generator.randrange(len(codeword))] ^= 1 + generator.getrandbits(7)
        assert brecon.syndromes(codeword) != [0] * 16


def test_frame_layout():
    block = list(range(brecon.BLOCK_DATA))
    words = brecon.frame_words(block)
    parity = brecon.rs_parity(block)

    assert len(words) == 128
    assert words[0] == (0xB8 << 8) | 0
    assert words[1] == (1 << 8) | 2
    assert words[-1] == (parity[-2] << 8) | parity[-1]


def test_fill_bytes_close_a_block():
    framer = brecon.Framer()
    framer.word(0xA0000001)
    framer.flush()

    assert len(framer.blocks) == 1
    assert framer.blocks[0][:4] == [0xA0, 0x00, 0x00, 0x01]
    assert framer.blocks[0][4:] == [0] * (brecon.BLOCK_DATA - 4)


# ============================================================================
#  Link receiver
# ============================================================================

def receive(nibbles):
    receiver = brecon.LinkReceiver()
    words = []
    for value in nibbles:
        words += receiver.nibble(value)
    return receiver, words


def test_idle_has_no_self_rotation():
    assert all(brecon.rotate_nibbles(brecon.IDLE, count) != brecon.IDLE for count in range(1, 8))


def test_lock_needs_four_idle_words():
    header = brecon.header_word(5)

    _, words = receive(brecon.serialize([(3, header)]))
    assert words == []

    _, words = receive(brecon.serialize([(4, header)]))
    assert words == [header]

    # word boundary found at an odd nibble phase
    _, words = receive([0x7, 0x3, 0x1] + brecon.serialize([(4, header)]))
    assert words == [header]


def test_grammar_violations():
    header = brecon.header_word(9)
    other = brecon.header_word(10)
    hit = brecon.hit_word(3)
    trailer = brecon.trailer_word(1, 9)

    receiver, words = receive(brecon.serialize([(4, header), (0, hit), (0, other), (0, trailer)]))
    assert words == [header, hit, brecon.ABORT, other, trailer]
    assert receiver.malformed == 1

    receiver, words = receive(brecon.serialize([(4, header), (1, other)]))
    assert words == [header, brecon.ABORT, other]
    assert receiver.malformed == 1

    receiver, words = receive(brecon.serialize([(4, hit), (1, header)]))
    assert words == [header]
    assert receiver.malformed == 1
    assert receiver.locked


def test_two_violations_lose_lock():
    header = brecon.header_word(9)
    hit = brecon.hit_word(3)

    receiver, words = receive(brecon.serialize([(4, header), (0, header), (0, header), (0, hit)]))
    assert words == [header, brecon.ABORT, header, brecon.ABORT]
    assert receiver.malformed == 2
    assert receiver.lock_losses == 1
    assert not receiver.locked


# ============================================================================
#  Event building
# ============================================================================

def test_one_timestamp_on_several_lanes_gives_one_event():
    arrivals = []
    for tile in range(brecon.TILES):
        arrivals += fragment(100 + tile % 5, tile, 40, tile)
    result = build(arrivals)

    assert len(result.events) == 1
    assert header_mask(result.events[0]) == 0xFF
    assert not timed_out(result.events[0])


def test_first_header_at_3000_is_accepted():
    arrivals = []
    for tile in range(brecon.TILES):
        arrivals += fragment(50, tile, 3000, 2)
    result = build(arrivals)

    assert [event.timestamp for event in result.events] == [3000]
    assert result.counters["late"] == 0


def test_late_fragment_is_dropped():
    arrivals = []
    for tile in range(brecon.TILES):
        arrivals += fragment(0, tile, 100, 1)
        arrivals += fragment(500, tile, 101, 0)
    arrivals += fragment(200, 3, 60, 4)
    result = build(arrivals)

    assert [event.timestamp for event in result.events] == [100, 101]
    assert result.counters["late"] == 1
    assert result.counters["dropped"] == 0


def test_late_window_edges():
    arrivals = []
    for tile in range(brecon.TILES):
        arrivals += fragment(0, tile, 100, 0)
    arrivals += fragment(200, 0, 100, 0)
    arrivals += fragment(300, 1, 2149, 0)
    arrivals += fragment(400, 2, 2148, 0)
    result = build(arrivals)

    assert result.counters["late"] == 2
    assert [event.timestamp for event in result.events] == [100, 2148]


def test_reference_expires_after_timeout():
    arrivals = []
    for tile in range(brecon.TILES):
        arrivals += fragment(0, tile, 100, 1)
        arrivals += fragment(4000, tile, 60, 0)
    result = build(arrivals, timeout=1000)

    assert [event.timestamp for event in result.events] == [100, 60]
    assert result.counters["late"] == 0


@pytest.mark.parametrize("slots, timeout", MAXIMUMS[:2])
def test_silent_tile_becomes_absent_after_four_misses(slots, timeout):
    arrivals = []
    for event in range(6):
        for tile in range(7):
            arrivals += fragment(3000 * event, tile, 10 * event, 1)
    result = build(arrivals, slots=slots)

    flags = [timed_out(event) for event in result.events]
    assert flags == [True, True, True, True, False, False]

    absent = [bool((tile_words(event)[7] >> 24) & 1) for event in result.events]
    assert absent == [False, False, False, False, True, True]

    for event in result.events[:4]:
        assert event.start_time == event.alloc_time + timeout
    assert result.counters["timeouts"] == 4


def test_absent_tile_is_expected_again_after_its_header():
    arrivals = []
    for event in range(5):
        for tile in range(7):
            arrivals += fragment(3000 * event, tile, 10 * event, 0)
    for tile in range(brecon.TILES):
        arrivals += fragment(15000, tile, 50, 0)
    arrivals += fragment(18000, 0, 60, 0)
    result = build(arrivals)

    assert [event.timestamp for event in result.events] == [0, 10, 20, 30, 40, 50, 60]
    assert header_mask(result.events[5]) == 0xFF
    assert not timed_out(result.events[5])
    assert timed_out(result.events[6])


def test_late_header_makes_absent_tile_expected_again():
    arrivals = []
    for event in range(22):
        for tile in range(brecon.TILES):
            if tile == 1 and 6 <= event < 10:
                continue
            start = 3000 * event + (152 if tile == 1 else 0)
            arrivals += fragment(start, tile, 10 * event, 1)
    result = build(arrivals)

    masks = [header_mask(event) for event in result.events]
    assert masks == [0xFF] * 6 + [0xFD] * 5 + [0xFF] * 11
    assert [timed_out(event) for event in result.events[10:]] == [False] * 12
    assert bool((tile_words(result.events[10])[1] >> 24) & 1)
    assert not any((tile_words(event)[1] >> 24) & 1 for event in result.events[11:])
    assert result.counters["late"] == 1


@pytest.mark.parametrize("new_hits", [0, 1, 3])
def test_restarted_fragment_shows_its_own_hits_only(new_hits):
    first = fragment(0, 6, 30, 4)[:5]
    second = fragment(5 * WORD_TIME, 6, 30, new_hits)
    arrivals = first + second
    for tile in range(brecon.TILES):
        if tile != 6:
            arrivals += fragment(0, tile, 30, 0)
    result = build(arrivals)
    event = result.events[0]
    word = tile_words(event)[6]

    assert (word & 0xFF) == new_hits
    assert (word >> 25) & 1
    assert header_mask(event) == 0xFF
    hits = [entry for entry in event.words[1:] if entry >> 30 == 2]
    assert hits == [word for _, _, word in second[1:1 + new_hits]]


@pytest.mark.parametrize("slots, depth", DEPTHS[:2])
def test_hits_beyond_depth_are_dropped_and_flagged(slots, depth):
    arrivals = []
    for tile in range(brecon.TILES):
        hits = {2: depth + 1, 3: depth}.get(tile, 1)
        arrivals += fragment(0, tile, 7, hits)
    result = build(arrivals, slots=slots)
    event = result.events[0]

    assert (tile_words(event)[2] & 0xFF) == depth
    assert (tile_words(event)[2] >> 25) & 1
    assert (tile_words(event)[3] & 0xFF) == depth
    assert not (tile_words(event)[3] >> 25) & 1
    assert header_mask(event) == 0xFF
    assert result.counters["dropped"] == 1
    assert len(event.words) == 1 + 8 + 2 * depth + 6


@pytest.mark.parametrize("slots, depth", DEPTHS)
def test_depth_follows_slot_count(slots, depth):
    arrivals = []
    for tile in range(brecon.TILES):
        arrivals += fragment(0, tile, 7, 23)
    result = build(arrivals, slots=slots)

    assert brecon.slot_depth(slots) == depth
    assert all((word & 0xFF) == depth for word in tile_words(result.events[0]).values())
    assert result.counters["dropped"] == 8 * (23 - depth)


def test_base_ordering_while_reference_invalid():
    enable = 0b10000011
    arrivals = []
    arrivals += fragment(0, 0, 100, 0)
    arrivals += fragment(100, 0, 101, 0)
    arrivals += fragment(10, 7, 100, 12)
    arrivals += fragment(200, 1, 99, 0)
    arrivals += fragment(340, 7, 99, 0)
    arrivals += fragment(320, 0, 99, 0)
    arrivals += fragment(400, 1, 100, 0)
    arrivals += fragment(450, 1, 101, 0)
    arrivals += fragment(460, 7, 101, 0)
    result = build(arrivals, tile_enable=enable)

    assert [event.timestamp for event in result.events] == [99, 100, 101]
    assert not any(timed_out(event) for event in result.events)


def test_bad_trailer_closes_fragment_as_truncated():
    arrivals = []
    for tile in range(brecon.TILES):
        if tile == 4:
            arrivals += fragment(0, tile, 30, 3, count=2)
        elif tile == 5:
            arrivals += fragment(0, tile, 30, 0, trailer_timestamp=31)
        else:
            arrivals += fragment(0, tile, 30, 1)
    result = build(arrivals)
    event = result.events[0]

    assert header_mask(event) == 0xCF
    assert (tile_words(event)[4] >> 25) & 1
    assert (tile_words(event)[5] >> 25) & 1
    assert timed_out(event)
    assert result.counters["malformed"] == 2


def test_abort_cuts_fragment():
    arrivals = fragment(0, 0, 30, 2)[:3] + [(72, 0, brecon.ABORT)]
    for tile in range(1, brecon.TILES):
        arrivals += fragment(0, tile, 30, 0)
    result = build(arrivals)
    word = tile_words(result.events[0])[0]

    assert (word & 0xFF) == 2
    assert (word >> 25) & 1
    assert timed_out(result.events[0])


@pytest.mark.parametrize("slots, maximum", MAXIMUMS)
def test_timeout_clamp(slots, maximum):
    assert brecon.timeout_maximum(slots) == maximum
    assert brecon.clamp_timeout(4095, slots) == maximum
    assert brecon.clamp_timeout(maximum + 1, slots) == maximum
    assert brecon.clamp_timeout(maximum - 1, slots) == maximum - 1
    assert brecon.clamp_timeout(0, slots) == 8
    assert brecon.clamp_timeout(7, slots) == 8
    assert brecon.clamp_timeout(100, slots) == 100


@pytest.mark.parametrize("slots, maximum", MAXIMUMS)
def test_timeout_reset_value_is_the_maximum(slots, maximum):
    assert brecon.EventBuilder(slots).timeout == maximum
    assert brecon.EventBuilder(slots, timeout=4095).timeout == maximum
    assert brecon.EventBuilder(slots, timeout=3).timeout == 8


def test_default_size_is_24_slots():
    assert brecon.N_SLOTS == 24
    assert brecon.EventBuilder().depth == 21
    assert brecon.EventBuilder().timeout == 1600


@pytest.mark.parametrize("slots", range(24, 41))
def test_storage_map_is_one_to_one(slots):
    depth = brecon.slot_depth(slots)
    locations = set()
    for slot in range(slots):
        banks = {brecon.storage_location(slot, tile, 0, slots)[0] for tile in range(brecon.TILES)}
        assert len(banks) == 8
        for tile in range(brecon.TILES):
            for index in range(depth):
                bank, address = brecon.storage_location(slot, tile, index, slots)
                assert address < 512
                locations.add((bank, address))
    assert len(locations) == slots * brecon.TILES * depth


# ============================================================================
#  Case files
# ============================================================================

def test_case_files_match_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    for name in ("order.links.hex", "order.frames.hex", "order.events.hex", "rs.blocks.hex"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def order_streams():
    streams = {}
    entries = read_hex(CASES / "order.links.hex")
    assert entries[-1] == 0
    for value in entries[:-1]:
        assert value >> 48 == 1
        link = (value >> 40) & 0xFF
        streams.setdefault(link, []).append(((value >> 32) & 0xFF, value & 0xFFFFFFFF))
    assert all(stream[0][0] >= 8 for stream in streams.values())
    return streams


def test_case_slot_count_is_the_default():
    assert gen_cases.SLOTS == brecon.N_SLOTS == 24


# The order case holds event and frame words for one slot count, so the
# RTL default must match it or the order run compares against other data.
def test_case_slot_count_matches_rtl_default():
    text = (ROOT / "rtl" / "brecon_core.sv").read_text()
    found = re.search(r"parameter\s+int\s+N_SLOTS\s*=\s*(\d+)", text)
    assert found, "no N_SLOTS parameter in brecon_core.sv"
    assert int(found.group(1)) == gen_cases.SLOTS


def test_order_case_replays_through_model():
    result = brecon.run(order_streams(), gen_cases.SLOTS)
    frames = read_hex(CASES / "order.frames.hex")
    events = read_hex(CASES / "order.events.hex")

    assert frames[-1] == 0 and events[-1] == 0
    assert [value & 0xFFFF for value in frames[:-1]] == [word for frame in result.frames for word in frame]
    assert [value & 0xFFFFFFFF for value in events[:-1]] == [word for event in result.events for word in event.words]
    assert len(result.events) == 24
    assert result.counters["timeouts"] == 0
    assert result.counters["late"] == 0
    assert result.counters["dropped"] == 1


def test_order_case_covers_depth_corners():
    depth = brecon.slot_depth(gen_cases.SLOTS)
    streams = order_streams()
    counts = [brecon.trailer_count(word) for stream in streams.values()
              for _, word in stream if brecon.word_type(word) == brecon.TYPE_TRAILER]
    result = brecon.run(streams, gen_cases.SLOTS)
    truncated = [word & 0xFF for event in result.events for word in tile_words(event).values()
                 if (word >> 25) & 1]

    assert max(counts) == depth + 1
    assert counts.count(depth + 1) == 1
    assert counts.count(depth) >= 2
    assert counts.count(0) >= 10
    assert truncated == [depth]


@pytest.mark.parametrize("byte_cycles, flush_cycles", gen_cases.TIMING_VARIANTS)
def test_order_case_is_latency_independent(byte_cycles, flush_cycles):
    arrivals, _ = brecon.lane_arrivals(order_streams())
    reference = brecon.build(arrivals, gen_cases.SLOTS)
    result = brecon.build(arrivals, gen_cases.SLOTS, byte_cycles=byte_cycles, flush_cycles=flush_cycles)
    ages = [event.start_time - event.alloc_time for event in result.events]

    assert result.blocks == reference.blocks
    assert result.counters["timeouts"] == 0
    assert max(ages) <= brecon.timeout_maximum(gen_cases.SLOTS) - gen_cases.AGE_MARGIN


def test_encoder_blocks_are_codewords():
    values = read_hex(CASES / "rs.blocks.hex")
    assert values[-1] == 0
    data = [value & 0xFF for value in values[:-1]]
    assert len(data) == 4 * 255
    for block in range(4):
        assert brecon.syndromes(data[255 * block:255 * (block + 1)]) == [0] * 16
